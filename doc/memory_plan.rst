=======================
Lirone-TOPO memory plan
=======================

A sector keeps its label tables, its link FIFO and its code table in SRAM
macros. The label tables were planned in the two-clock 128x64 masked register
file (fakeregfile_128x64), one macro per table and event parity, addressed by
the whole 7-bit label. The current memory release withdraws that macro, so we
split each label table into two banks of the 64x64 two-clock register file
(fakeregfile_64x64), selected by label bit 6 and addressed by label bits 5:0.
Both register files register their read data and write through a bit mask,
so the pipelines keep the latency of the plan. The link FIFO and the code
table were on 64x64 and 256x64 macros from the start and did not change.

A sector holds 15 macros and the die 120. The instance names below are those
of the routed netlists of sign-off run R8, the area sector and the resized
top. They are the names of release 1.0 (R3 to R6) too, since the area
changes kept every table.

Macros
======

=====================  ================  ===========================================  ============================
Macro                  Size (um)         Ports                                        Used for
=====================  ================  ===========================================  ============================
fakeregfile_64x64      8.36 x 28         one masked write port on ``wclk``, one       link FIFO, label tables
                                         read port on ``rclk``, 64 words of 64 bits
fakeram_256x64         16.72 x 42        one port on ``clk``, no write mask,          code table
                                         256 words of 64 bits
fakeregfile_128x64     8.36 x 33.6       as the 64x64 macro, 128 words                the plan's label tables,
                                                                                      withdrawn
=====================  ================  ===========================================  ============================

The RTL reaches each macro through a wrapper, and the macro inside is always
named ``u_macro``. Ports of ``topo_sram_2clk_64x64``:

===========  ===  =====  ====================================================
Port         Dir  Width  Meaning
===========  ===  =====  ====================================================
``wr_clk``   in   1      write clock
``wr_en``    in   1      write the word at ``wr_addr`` on this edge
``wr_addr``  in   6      write address
``wr_data``  in   64     write data
``wr_mask``  in   64     a bit is written where its mask bit is 1
``rd_clk``   in   1      read clock
``rd_en``    in   1      read the word at ``rd_addr`` on this edge
``rd_addr``  in   6      read address
``rd_data``  out  64     word read on the last enabled edge, held otherwise
===========  ===  =====  ====================================================

``topo_sram_sp_256x64`` has ``clk``, ``enable``, ``write``, ``addr`` (8 bits),
``wr_data`` and ``rd_data``. A write returns the old word on ``rd_data``.

Read data leaves the macro on the edge after the address, so every reader
takes its data one cycle after it asks. A read and a write of the same word on
the same edge return the old word. The read-modify-write paths therefore
forward the writes still in flight instead of reading them back.

The Liberty views of both macros are typical only (0.7 V, 25 C), with a flat
218 ps access and 50 ps of setup and hold. The constraints derate the macros
by 10% either way in place of slow and fast views. Every macro timing figure
here is therefore an estimate for the SS corner.

Label tables
============

Each event uses one set of label tables, chosen by its event parity ``p``
(``EVENT_ID[0]``). The union unit and the two bank pipelines (flushes and
folds) write the set of the event they belong to, and the resolver reads the
set of a closed event. While one event is labeled in its set, the last
flushes and folds of the event before it drain into the other set, and the
resolver then reads that set. An event's set is never cleared. Instead the ``written`` and ``linked`` vectors of its parity
(128 flops each) are cleared when the event opens. A label's first write
stores whole sums, and a stored parent counts only while the label is linked,
so a word left from two events earlier is never read as data.

For each parity ``p`` the three planned macros map as follows:

===============  ========================  ================================  ================================
Table            Planned, address label    Now, label bit 6 = 0              Now, label bit 6 = 1
===============  ========================  ================================  ================================
merge words      1 x fakeregfile_128x64    ``u_merge_b0_pP``                 ``u_merge_b1_pP``
feature words A  1 x fakeregfile_128x64    ``u_feature_b0_pP_wa``            ``u_feature_b1_pP_wa``
feature words B  1 x fakeregfile_128x64    ``u_feature_b0_pP_wb``            ``u_feature_b1_pP_wb``
===============  ========================  ================================  ================================

In every new macro the address is label bits 5:0. Six planned macros per
sector become twelve, and their area grows from 6 x 281 = 1,685 um2 to
12 x 234 = 2,809 um2, which the sector floorplan of the specification
includes.

A label is ``{a[0], a[6:1]}`` for allocation count ``a``, so consecutive
labels fall in alternate banks and the table traffic spreads over both. For
example, allocations 4 and 5 become labels 0x02 and 0x42. Both are stored at
address 2, the first in ``u_merge_b0_pP`` and the second in
``u_merge_b1_pP``, and likewise in the feature macros.

Word layouts
------------

Merge word:

=======  =============  =================================================
Bits     Field          Meaning
=======  =============  =================================================
[6:0]    PARENT         parent of the label at this address in this bank
[13:7]   OTHER_PARENT   parent of the label at this address in the other
                        bank
[23:14]  SEED           largest cell energy
[40:24]  CORE           sum of the seed cells' energies
[45:41]  RMIN           row minimum
[50:46]  RMAX           row maximum
[56:51]  CMIN           column minimum
[62:57]  CMAX           column maximum
[63]     OVF            more than 128 cells, sticky through folds
=======  =============  =================================================

Feature words:

=====  =======  =====  ======================
Word   Bits     Field  Meaning
=====  =======  =====  ======================
A      [16:0]   E      energy sum
A      [39:17]  SX     column moment
A      [61:40]  SY     row moment
A      [63:62]         0
B      [28:0]   SXX    column second moment
B      [55:29]  SYY    row second moment
B      [63:56]  N      cell count
=====  =======  =====  ======================

Writes and masks
----------------

The merge macros have two writers, the union unit's link and the bank
pipelines, and the feature macros two, the bank pipelines and, for word A of
a closed event, the resolver. A bank pipeline writes the two feature words of
a label together, at the same address and with a full mask.

========================  ==============  ==========================================  ===============
Write                     From            Merge word                                  Feature words
========================  ==============  ==========================================  ===============
link of loser L           union unit,     at ``L[5:0]`` in both banks, mask [6:0] in  not written
                          cycle 3         bank ``L[6]`` and [13:7] in the other, the
                                          winner in both fields
flush or fold into L      bank pipeline   at ``L[5:0]`` in bank ``L[6]``, mask        all 64 bits
                          ``L[6]``        [63:14]
fold read of a loser      bank pipeline   read only                                   read only
candidate of root L       resolver, 25    read only                                   word A at
                          cycles after                                                ``L[5:0]`` in
                          its first read                                              bank ``L[6]``,
                                                                                      all 64 bits
========================  ==============  ==========================================  ===============

A flush into a label whose ``written`` bit is clear is the label's first
write, which starts from an empty record instead of the stale word. Only a
link writes the parent fields. Every other write masks both of them, a
label's first write included, because bank 0 keeps the parent of label 0x42
at address 2 and a first write of label 0x02 must not erase it. The link's two
writes go to different macros in the same cycle. The feature masks are tied
to all ones in the RTL.

The resolver writes the candidate fields of each root with a seed into its
word A, over E, SX and SY, once the walk has read that word for the last time
(bits 42:0: CF, WY, WX, CY, CX, OVF and TAU, as ``topo_resolver`` packs them,
and zeros above). The word is read back when the list is sent. The next event
of that parity writes the label afresh at its first write, which starts from
an empty record whatever the word holds. An engine assertion checks that no
bank pipeline writes the same macro in the same cycle.

Read ports and the read multiplexer
-----------------------------------

Each macro has one read port. The engine schedules its readers so that two of
them never want the same macro in one cycle. A union takes both merge macros
of its parity for its read and their write ports for its link in cycle 3, so
no bank operation of that parity starts in the union's read cycle, and none
that writes starts in the cycle after. The resolver reads only a closed
event, whose unions, flushes and folds have all drained. Should two
requests meet anyway, the read port goes to the union unit, then to the bank
pipeline, then to the resolver, and the write port of a merge macro to the
link.

==================  =========================================  ==========================================
Reader              Macros and address                         Data select, from flops of the read cycle
==================  =========================================  ==========================================
union unit          both merge macros of its parity, the       parity, then bank of the first label,
                    first label's own bank at its address      then PARENT or OTHER_PARENT, then the
                    and the other bank at the second label's   ``linked`` bit (eight 7-bit sources for
                    address                                    each root)
bank pipeline b     merge, A and B of bank b, at the label's   parity of the operation
                    address
resolver, first     A of bank ``L[6]`` of the closed event's   bank and parity, four ways of 64 bits
read                parity, at ``L[5:0]``
resolver, second    merge and B of bank ``M[6]``, at           bank and parity, four ways of 128 bits
read                ``M[5:0]``, for the root M issued 16
                    cycles earlier
resolver, list      A of the listed root's bank, one cycle     as the first read
read-back           ahead of the candidate port
==================  =========================================  ==========================================

The two reads of the walk use different macros, A for the first and merge and
B for the second, so two roots in flight never want the same macro whatever
their banks. The list is read back through word A's port after the walk's
last write-back.

A union reads one word from each bank's merge macro in the same cycle. The
first label always comes from its own bank and uses PARENT. The second label
is read from the other bank, as its own word with PARENT when it lives there,
or as the word at its address with OTHER_PARENT when both labels share a
bank. For example, a union of 0x02
and 0x42 reads address 2 of both banks and takes PARENT from each. A union of
0x02 and 0x05, both in bank 0, reads address 2 of bank 0 for 0x02 and address
5 of bank 1, whose OTHER_PARENT is the parent of 0x05. Two labels of one bank
always have different addresses, so one cycle is enough. A stored parent
counts only while the label's ``linked`` bit is set, otherwise the label is
its own root. The root then passes the forwarding of the unions in flight and
the 7-bit compare.

Cycle 1 of the union loop must fit the macro's access, the select above, the
forwarding and the compare into 1.111 - 0.033 = 1.078 ns. With the 10% late
derate the access counts as 240 ps, which leaves 0.84 ns, and the read
address must arrive 50 ps ahead of the edge. In sign-off run R3 the paths
around the label macros close at SS in the functional mode as follows, against
+62.6 ps for the whole sector:

=====================================================  ============
Path                                                   Setup slack
=====================================================  ============
read address into a merge macro                        +121.3 ps
merge macro read data into a bank pipeline             +73.9 ps
union cycle 1, into the root compare flops             +101.9 ps
feature macro read data into the resolver              +288.2 ps
=====================================================  ============

Other tables
============

Link FIFO
---------

The link FIFO holds 64 words of 128 bits in two macros, bits 63:0 in
``u_fifo.u_ram_lo`` and bits 127:64 in ``u_fifo.u_ram_hi``. Both are written
on ``link_clk`` with a full mask and read on the gated ``core_clk``. The
address is the low 6 bits of a 7-bit pointer, which crosses to the other
clock in Gray code. A word is read only once the synchronized write pointer
shows it, so it has settled in the macro.

The floorplan tells the halves apart by tracing each macro's first
write-data pin back to its ``link_data`` bit, not by name. It puts the low
half on the west, facing the pins of ``link_data[63:0]``, and the high half
mirrored on the east, facing those of ``link_data[127:64]``.

Code table
----------

The code table is one single-port fakeram_256x64 without a write mask, on the
gated ``core_clk``. The address is the link word's INDEX, and byte k holds
the code of cell k. The classifier reads one word for every cell word, and a
configuration access takes the port only in a cycle without such a read.
Configuration writes are staged in four 16-bit quarters through
``CODE_DATA``, and the fourth writes the whole word (see the interface
specification). The contents are not reset.

Macros of one sector
====================

The sector's final netlist is flat, so each instance name below is one
escaped identifier with the hierarchy kept as dots, for example
``\u_fifo.u_ram_lo.u_macro``. The floorplan finds each macro by a fragment of
that name. All ``core_clk`` pins are on the clock behind the sector's root
gate. Clocks are given as write and read clock, and the place is the
lower-left corner in the sector of run R8, in um, with the orientation.

===  ==================================================  =================  ==========  ====================
#    Instance in the sector's final netlist (R8)         Table              Clocks      Place (x, y, orient)
===  ==================================================  =================  ==========  ====================
1    ``u_fifo.u_ram_lo.u_macro``                         FIFO, bits 63:0    link, core  111.385, 121.008, R0
2    ``u_fifo.u_ram_hi.u_macro``                         FIFO, bits 127:64  link, core  119.745, 121.008, MY
3    ``u_classifier.u_code_table.u_macro``               code table         core        111.385, 78.912, MY
4    ``u_engine.u_tables.u_merge_b0_p0.u_macro``         merge, b0, p0      core, core  2.160, 121.008, MY
5    ``u_engine.u_tables.u_merge_b0_p1.u_macro``         merge, b0, p1      core, core  29.520, 121.008, MY
6    ``u_engine.u_tables.u_merge_b1_p0.u_macro``         merge, b1, p0      core, core  228.970, 121.008, R0
7    ``u_engine.u_tables.u_merge_b1_p1.u_macro``         merge, b1, p1      core, core  201.610, 121.008, R0
8    ``u_engine.u_tables.u_feature_b0_p0_wa.u_macro``    feature A, b0, p0  core, core  2.160, 92.928, MY
9    ``u_engine.u_tables.u_feature_b0_p0_wb.u_macro``    feature B, b0, p0  core, core  2.160, 64.848, MY
10   ``u_engine.u_tables.u_feature_b0_p1_wa.u_macro``    feature A, b0, p1  core, core  29.520, 92.928, MY
11   ``u_engine.u_tables.u_feature_b0_p1_wb.u_macro``    feature B, b0, p1  core, core  29.520, 64.848, MY
12   ``u_engine.u_tables.u_feature_b1_p0_wa.u_macro``    feature A, b1, p0  core, core  228.970, 92.928, R0
13   ``u_engine.u_tables.u_feature_b1_p0_wb.u_macro``    feature B, b1, p0  core, core  228.970, 64.848, R0
14   ``u_engine.u_tables.u_feature_b1_p1_wa.u_macro``    feature A, b1, p1  core, core  201.610, 92.928, R0
15   ``u_engine.u_tables.u_feature_b1_p1_wb.u_macro``    feature B, b1, p1  core, core  201.610, 64.848, R0
===  ==================================================  =================  ==========  ====================

A sector thus holds 14 fakeregfile_64x64 and one fakeram_256x64, 3,979 um2
of macros. Bank 0 stands at the west corner and bank 1 at the east, each as
two columns of merge, feature A and feature B hanging from the link edge,
with parity 0 at the core edge and a 19 um channel to the parity 1 column.

Macros of the die
=================

The top holds no macro of its own. Its final netlist instantiates the
hardened sector eight times, as ``u_sector0`` to ``u_sector7``, so the die
holds 8 x 15 = 120 macros, 112 fakeregfile_64x64 and 8 fakeram_256x64. A
macro's path in the die is the sector instance followed by its name in the
sector, for example ``u_sector6/u_engine.u_tables.u_feature_b1_p0_wb.u_macro``.

=========  =========  ===========  ======================
Sector     Row        Orientation  Lower left in top (um)
=========  =========  ===========  ======================
u_sector0  north      R0           2.160, 218.833
u_sector1  north      R0           279.312, 218.833
u_sector2  north      R0           556.416, 218.833
u_sector3  north      R0           833.520, 218.833
u_sector4  south      MX           2.160, 7.560
u_sector5  south      MX           279.312, 7.560
u_sector6  south      MX           556.416, 7.560
u_sector7  south      MX           833.520, 7.560
=========  =========  ===========  ======================

The 120 instances, sector by sector in the order of the table above:

.. code-block:: text

   u_sector0/u_fifo.u_ram_lo.u_macro
   u_sector0/u_fifo.u_ram_hi.u_macro
   u_sector0/u_classifier.u_code_table.u_macro
   u_sector0/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector0/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector0/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector0/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector0/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector0/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector0/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector0/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector0/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector0/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector0/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector0/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector1/u_fifo.u_ram_lo.u_macro
   u_sector1/u_fifo.u_ram_hi.u_macro
   u_sector1/u_classifier.u_code_table.u_macro
   u_sector1/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector1/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector1/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector1/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector1/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector1/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector1/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector1/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector1/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector1/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector1/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector1/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector2/u_fifo.u_ram_lo.u_macro
   u_sector2/u_fifo.u_ram_hi.u_macro
   u_sector2/u_classifier.u_code_table.u_macro
   u_sector2/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector2/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector2/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector2/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector2/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector2/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector2/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector2/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector2/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector2/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector2/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector2/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector3/u_fifo.u_ram_lo.u_macro
   u_sector3/u_fifo.u_ram_hi.u_macro
   u_sector3/u_classifier.u_code_table.u_macro
   u_sector3/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector3/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector3/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector3/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector3/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector3/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector3/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector3/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector3/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector3/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector3/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector3/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector4/u_fifo.u_ram_lo.u_macro
   u_sector4/u_fifo.u_ram_hi.u_macro
   u_sector4/u_classifier.u_code_table.u_macro
   u_sector4/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector4/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector4/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector4/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector4/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector4/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector4/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector4/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector4/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector4/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector4/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector4/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector5/u_fifo.u_ram_lo.u_macro
   u_sector5/u_fifo.u_ram_hi.u_macro
   u_sector5/u_classifier.u_code_table.u_macro
   u_sector5/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector5/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector5/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector5/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector5/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector5/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector5/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector5/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector5/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector5/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector5/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector5/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector6/u_fifo.u_ram_lo.u_macro
   u_sector6/u_fifo.u_ram_hi.u_macro
   u_sector6/u_classifier.u_code_table.u_macro
   u_sector6/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector6/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector6/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector6/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector6/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector6/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector6/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector6/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector6/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector6/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector6/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector6/u_engine.u_tables.u_feature_b1_p1_wb.u_macro
   u_sector7/u_fifo.u_ram_lo.u_macro
   u_sector7/u_fifo.u_ram_hi.u_macro
   u_sector7/u_classifier.u_code_table.u_macro
   u_sector7/u_engine.u_tables.u_merge_b0_p0.u_macro
   u_sector7/u_engine.u_tables.u_merge_b0_p1.u_macro
   u_sector7/u_engine.u_tables.u_merge_b1_p0.u_macro
   u_sector7/u_engine.u_tables.u_merge_b1_p1.u_macro
   u_sector7/u_engine.u_tables.u_feature_b0_p0_wa.u_macro
   u_sector7/u_engine.u_tables.u_feature_b0_p0_wb.u_macro
   u_sector7/u_engine.u_tables.u_feature_b0_p1_wa.u_macro
   u_sector7/u_engine.u_tables.u_feature_b0_p1_wb.u_macro
   u_sector7/u_engine.u_tables.u_feature_b1_p0_wa.u_macro
   u_sector7/u_engine.u_tables.u_feature_b1_p0_wb.u_macro
   u_sector7/u_engine.u_tables.u_feature_b1_p1_wa.u_macro
   u_sector7/u_engine.u_tables.u_feature_b1_p1_wb.u_macro

The build takes a copy of the kit without fakeregfile_128x64, and a check
fails if any netlist holds it. In run R3 neither final netlist does.

