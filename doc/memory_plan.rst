=======================
Lirone-TOPO memory plan
=======================

The label tables were planned in the two-clock 128x64 masked register file
(fakeregfile_128x64, 8.36 x 33.6 um), one macro per table and event parity,
addressed by the whole 7-bit label. The current memory release withdraws that
macro. We split each label table into two banks of the 64x64 two-clock
register file (fakeregfile_64x64, 8.36 x 28 um), selected by label bit 6 and
addressed by label bits 5:0. Both macros register their read data on the clock
edge and write with a bit mask, so the pipelines keep their latency. The link
FIFO and the code table were already on 64x64 and 256x64 macros and do not
change.

Mapping
=======

For each event parity p (``EVENT_ID[0]``):

======================  =======================  ===========================================
Table                   Planned macro            Macros now (instance path contains)
======================  =======================  ===========================================
merge words             1 x fakeregfile_128x64   ``merge_b0_pP``, ``merge_b1_pP``
feature words A         1 x fakeregfile_128x64   ``feature_b0_pP_wa``, ``feature_b1_pP_wa``
feature words B         1 x fakeregfile_128x64   ``feature_b0_pP_wb``, ``feature_b1_pP_wb``
======================  =======================  ===========================================

Six planned macros per sector become twelve. Their area grows from 6 x 281 =
1,685 um2 to 12 x 234 = 2,809 um2 per sector, which the sector floorplan in
the specification includes.

A label is ``{a[0], a[6:1]}`` for allocation count ``a``. Label bit 6 selects
the bank, and bits 5:0 are the address in it. Consecutive labels therefore
fall in alternate banks. Allocations 4 and 5, for example, are labels 0x02 and
0x42, stored at address 2 of ``merge_b0_pP`` and of ``merge_b1_pP``.

The labeler reads and writes the set of the event it is labeling, and the
resolver reads the other set and writes its candidate words back into it. The
two use different macros and never meet.

Word layouts
============

Merge word:

=======  =============  ==============================================
Bits     Field          Meaning
=======  =============  ==============================================
[6:0]    PARENT         parent of this label
[13:7]   OTHER_PARENT   parent of the label at this address in the other bank
[23:14]  SEED           largest cell energy
[40:24]  CORE           sum of the seed cells' energies
[45:41]  RMIN           row minimum
[50:46]  RMAX           row maximum
[56:51]  CMIN           column minimum
[62:57]  CMAX           column maximum
[63]     OVF            overflow, sticky through folds
=======  =============  ==============================================

Feature word A holds E in [16:0], SX in [39:17] and SY in [61:40], with
[63:62] at 0. Feature word B holds SXX in [28:0], SYY in [55:29] and N in
[63:56].

Write masks
===========

The wrapper's mask writes a bit where the mask bit is 1. Only a link writes
the parent fields. All other writes mask both of them, a label's first write
included. A first write of label 0x02 must not erase the parent of label 0x42,
which bank 0 keeps at address 2.

=========================================  ===================================  ===============
Write                                      Merge word mask                      Feature words
=========================================  ===================================  ===============
link of loser L at address x in bank b     [6:0] in bank b and [13:7] in the    not written
                                           other bank, both at word x
flush, fold, first write of a label        [63:14]                              all 64 bits
resolver's candidate word                  not written                          all 64 bits
=========================================  ===================================  ===============

The link's two writes go to different macros in the same cycle.

Union read
==========

A union reads one word from each bank's merge macro in the same cycle. For
labels x and y in different banks, each bank reads its own label's word and
the PARENT field is used. For two labels in bank b, bank b reads x and takes
PARENT, and the other bank reads address y and takes OTHER_PARENT. Two labels
in one bank always have different addresses. A stored parent counts only while
the label's ``linked`` bit is set, otherwise the label is its own root. The
result then passes the forwarding mux for the unions in flight and the 7-bit
root compare.

Cycle 1 of the union loop must fit the macro's 218 ps access, the bank and
field mux (four ways of 7 bits), the ``linked`` select, the forwarding mux,
the compare and the flop setup into 1.111 - 0.033 = 1.078 ns. With the 10%
late derate that the constraints put on the macros, the access counts as 240
ps and leaves 0.84 ns. The read address must arrive 50 ps ahead of the edge. A
read and a write of one word on the same edge return the old word. The
read-modify-write paths therefore forward the writes in flight.

The Liberty views of both macros are typical-only (0.7 V, 25 C) with a flat
218 ps access and 50 ps setup and hold. The macro timing figures here are
therefore estimates for the SS corner.

Other tables
============

The link FIFO holds 64 words of 128 bits in two macros, bits 63:0 in one and
bits 127:64 in the other, written on ``link_clk`` with a full mask and read on
``core_clk``. The address is the low 6 bits of a 7-bit pointer, which crosses
to the other clock in Gray code. The floorplan tells the two halves apart by
tracing each macro's first write-data pin back to its ``link_data`` bit, and
puts the low half on the west, where the pins of ``link_data[63:0]`` are, and
the high half mirrored on the east. The instance names of the halves need no
particular order.

The code table is one single-port fakeram_256x64 without a write mask. The
address is the link word's INDEX and byte k holds the code of cell k. The
classifier reads it once per cell word, and configuration writes are staged in
quarters through ``CODE_DATA`` (see the interface specification).

Macros of one sector
====================

Macro instances inside the wrappers are named ``u_macro``, and the floorplan
finds each macro by the name fragment below in its instance path.

===  ===============================  =========================  ===================  =====================
#    Instance path contains           Wrapper                    Macro                Clocks (write, read)
===  ===============================  =========================  ===================  =====================
1    ``fifo`` (bits 63:0)             ``topo_sram_2clk_64x64``   fakeregfile_64x64    link_clk, core_clk
2    ``fifo`` (bits 127:64)           ``topo_sram_2clk_64x64``   fakeregfile_64x64    link_clk, core_clk
3    ``code_table``                   ``topo_sram_sp_256x64``    fakeram_256x64       core_clk
4    ``merge_b0_p0``                  ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
5    ``merge_b0_p1``                  ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
6    ``merge_b1_p0``                  ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
7    ``merge_b1_p1``                  ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
8    ``feature_b0_p0_wa``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
9    ``feature_b0_p0_wb``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
10   ``feature_b0_p1_wa``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
11   ``feature_b0_p1_wb``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
12   ``feature_b1_p0_wa``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
13   ``feature_b1_p0_wb``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
14   ``feature_b1_p1_wa``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
15   ``feature_b1_p1_wb``             ``topo_sram_2clk_64x64``   fakeregfile_64x64    core_clk, core_clk
===  ===============================  =========================  ===================  =====================

The ``core_clk`` macros run on the clock behind the sector's root gate. A
sector holds 14 fakeregfile_64x64 and one fakeram_256x64 (3,979 um2), and the
die holds 120 macros, 112 of the first and 8 of the second. The top has none.

The build takes a copy of the kit without fakeregfile_128x64, and a check
fails if any netlist holds it.
