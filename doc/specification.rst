=========================
Lirone-TOPO specification
=========================

Lirone-TOPO finds topological clusters of calorimeter trigger cells and flags
the ones that look like taus. Eight identical sector partitions
(``topo_sector``, instances ``u_sector0`` to ``u_sector7``) each take one
45-degree sector of the endcap, a grid of 32 rows by 64 cells, label it once
per event and measure its clusters. The top (``topo_top``) merges the sectors'
candidates into one sorted stream, keeps the 16 most energetic and sends them
east as one frame per event. We build it in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C). It holds about 219,000 placed cells (26,000 in each sector
and 11,000 in the top, estimates until the first synthesis) and 120 SRAM
macros.

The label tables were first planned in the two-clock 128x64 masked macro
(fakeregfile_128x64), which the current memory release withdraws. The label
tables now live in the 64x64 two-clock macro, split into two banks, at the
original latency. The mapping is in doc/memory_plan.rst. Ports, words and
registers are in doc/interface.rst, and the review findings with their tests
are in doc/design_review.rst.

Function
========

Each link word carries eight 10-bit cell energies of one row (see
doc/interface.rst for the word). Each cell has an 8-bit code, with the seed
code ``s`` in bits 3:0 and the neighbor code ``n`` in bits 7:4. The codes come
from the code table when ``CONTROL.CODE_ENABLE`` is set and are 0 otherwise. A
cell is a member when its energy is not zero and reaches ``NBR_THR[n]``, and a
member is a seed when its energy also reaches ``SEED_THR[s]``.

A cluster is an 8-connected component of member cells (cells touch when their
rows and columns each differ by at most one) that contains at least one seed.
Components without a seed are dropped. For each cluster we keep the sums
below, each saturating at the all-ones value of its field.

=====  ====  ===========================  =================================  ===========  =========
Field  Bits  Definition                   Worst case at 128 cells            Field limit  Fails at
=====  ====  ===========================  =================================  ===========  =========
E      17    sum of the energies          128 x 1023 = 130,944               131,071      129 cells
N      8     number of cells              128                                255          saturates
SX     23    sum of energy x column       128 x 1023 x 63 = 8,249,472        8,388,607    131 cells
SY     22    sum of energy x row          128 x 1023 x 31 = 4,059,264        4,194,303    133 cells
SXX    29    sum of energy x column^2     128 x 1023 x 63^2 = 519,716,736    536,870,911  133 cells
SYY    27    sum of energy x row^2        128 x 1023 x 31^2 = 125,837,184    134,217,727  137 cells
SEED   10    largest cell energy          1023                               1023         never
CORE   17    sum of the seed energies     128 x 1023 = 130,944               131,071      129 cells
box    22    row min and max (5 + 5),     31 and 63                          31 and 63    never
             column min and max (6 + 6)
OVF    1     N > 128
=====  ====  ===========================  =================================  ===========  =========

Note that CORE is not zero exactly when the component holds a seed. The
resolver uses this to tell a cluster from a seedless component.

The resolver turns the sums into a candidate with one reciprocal per cluster.
All divisions round down, and the results are bit exact::

    R  = (2^32 - 1) / max(E, 1)                         32 bits
    cx = min(1023, SX * R / 2^28)                       column centroid x16
    cy = min(511,  SY * R / 2^28)                       row centroid x16
    wx = clamp(SXX * R / 2^29 - cx * cx / 32, 0, 127)   column variance x8
    wy = clamp(SYY * R / 2^29 - cy * cy / 32, 0, 127)   row variance x8
    cf = min(255, CORE * R / 2^24)                      core fraction x256

A cluster is a tau when it has not overflowed, ``E >= TAU_EMIN``,
``SEED >= TAU_SEED_MIN``, ``cf >= TAU_CORE_MIN``, both widths are at most
``TAU_WIDTH_MAX`` and both box sides (max - min + 1) are at most
``TAU_BOX_MAX``. All clusters are candidates, tau or not.

A cluster's position is the raster index (row x 64 + column) of its first cell
in raster order. A sector sends its 16 largest clusters by E, ties going to
the earlier position, in that order. Across the die the order is E descending,
then sector number ascending, then the sector's own order, and the frame
carries the first 16 candidates of that order. Centroids stay weighted sums
until the resolver divides them once, as in the light-spot position paper on
component labeling and centre of gravity (Section IV, Fig. 9).

Sector pipeline
===============

Data flows from the link edge to the spine edge. The link receiver registers
each word on ``link_clk`` and writes the words that carry event data or a
packet into a 64-word FIFO of two 64x64 macros, read on ``core_clk``. The
header unpack checks the word sequence and takes out the packet. The
classifier marks members and seeds with codes from a 256x64 single-port table.
The run labeler takes ``CELLS_PER_CYCLE`` cells a cycle and keeps partial
records of run chains. The merge unit (four 64x64 macros) and the feature
accumulators (eight 64x64 macros) hold the labels' records, and the resolver
turns each cluster into a candidate word for the candidate port.

Labels and banks
----------------

A label is 7 bits. Bit 6 selects the bank and bits 5:0 the address. The
allocation count ``a`` of an event gives the label ``{a[0], a[6:1]}``, which
makes consecutive labels alternate between the banks and spreads table traffic
over both. For example, allocations 4 and 5 become labels 0x02 and 0x42, at
address 2 of bank 0 and of bank 1. Labels are allocated in raster order of
each cluster's first cell, which is the order of positions above. The 129th
label of an event is not allocated and the runs that need it are dropped.

Each event uses six tables (one merge word and two feature words per label in
each bank), chosen by the event parity ``EVENT_ID[0]``. The labeler fills one
set while the resolver reads the other, as the light-spot position paper
alternates its tables between frames (Fig. 9). Two flop vectors per parity,
``written`` and ``linked`` (128 bits each), are cleared when an event of that
parity opens, and the tables themselves are never cleared. A label's first
write stores whole sums, and a stored parent counts only while ``linked`` is
set. Otherwise the label is its own root. Words left from two events earlier
are therefore never read as data.

Runs, chains and the record pool
--------------------------------

The labeler codes each row as runs, at most 32 a row, and compares them with
the runs of the row above. This is the run-based labeling of *A Low-Power
Vision System With Adaptive Background Subtraction and Image Segmentation for
Unusual Event Detection* (Section III.B). A run that continues one run of the
row above takes over its label and its partial record (sums, count, seed
maximum, core, box). Runs that join add their records in flops, and a split
starts the extra runs with empty records. The tables are written only when a
chain ends (a flush into the label's root) and at a union. A straight cluster
or a stripe therefore costs one flush for all its rows.

A partial record is 176 bits. One in each entry of both run buffers would take
2 x 32 x 176 = 11,264 flops, about 12,500 with the run fields. That is 4,560
um2 of scan flops (0.3645 um2 each) against 3,250 um2 for all of a sector's
logic. The run buffers therefore hold only a pointer into one pool of about 34
record slots, enough for the 32 runs a row can hold and the records being
handed to the queues. The pool is about 6,000 flops. We recount the cells of
each unit after the first synthesis and size the floorplan from that count.

Merge unit
----------

The merge word holds the label's parent, the parent of the label at the same
address in the other bank (OTHER_PARENT), SEED, CORE, the box and OVF. With
the second parent field, one cycle can read the parents of any two labels, one
from each macro, even when both labels are in one bank.

The union loop takes exactly 3 cycles. In cycle 1 both words are read, the
bank and field are selected, and the 7-bit roots are compared into a flop. In
cycle 2 the older root wins, which keeps each parent older than its child. In
cycle 3 the loser's parent is written into both banks at its address with the
bit mask, and ``linked`` is set. When the roots are already equal, nothing is
written. Only a link writes the two parent fields. Flushes and folds mask
both, a label's first write included, because a first write of label 0x02 must
not erase the parent of label 0x42 that bank 0 keeps at address 2.

Unions in flight are forwarded to younger unions and to the run buffers, whose
labels are rewritten to the winner. Each union also queues a fold of the
loser's stored record into the winner's. Folds run in the order of their
unions, and each root holds its whole cluster when the event closes. Each bank
has a short queue for flushes, unions and folds and takes one
read-modify-write a cycle.

Feature accumulators and resolver
---------------------------------

Feature word A holds E, SX and SY, and word B holds SXX, SYY and N. The
read-modify-write paths (flush and fold) forward the writes still in flight.
Back-to-back updates of one label are thus exact without stalls. A sum that
saturates sets OVF, which folds carry to the root.

When the event closes, the last chains are flushed and the fold queue drains.
The resolver then walks the roots (``written`` and not ``linked``) in
allocation order, one a cycle, and drops those without a seed (CORE of zero).
Each cluster goes through one pipelined reciprocal and the products above. It
writes each candidate word back into the root's feature words and keeps the
keys (E and label) of the 16 largest in flops. After the walk it sends the
status word, the candidates in the sector's order and the end word. An
overflowed cluster keeps its saturated E for sorting, has its tau flag cleared
and is counted in the status word.

Top
===

Column c (0 to 3) holds sector c in the north row and sector c + 4 in the
south row. Stage c merges these two sectors' streams with the stream from
stage c - 1, and stage 3 feeds the sorter and the formatter at the east end.
Each stage has one output register and passes one word a cycle. Responses go
first, then status words. A candidate goes only when every input shows a
candidate or an end word of the event, and then the one with the largest key
goes. The stream that reaches the sorter is thus in the die order, and a cut
at the frame deadline removes only the weakest candidates. The sorter does not
need to tell the sectors its lowest key, because any candidate after its 16th
is known to be lower. It is taken and discarded. The full stage rule is in
doc/interface.rst.

The sorter has 16 entries and takes one candidate a cycle with the key
``{E, ~sector}``. A new entry goes after entries with an equal key. The
formatter sends one frame per event (a header and 16 slot words) and sends
configuration responses between frames.

Each sector has registered ``event_start`` and ``event_id`` outputs.
``event_start`` pulses when word 0 of an event leaves the sector's FIFO, and
``event_id`` carries that event's number. For each event parity the top keeps
the cycle of the first ``event_start`` and the ``event_id`` that came with it.
The frame starts when the merged end word of the event reaches the sorter, or
``FRAME_DELAY`` cycles after that first ``event_start``, whichever is first. A
frame started at the deadline sets LATE. ``FRAME_DELAY`` is bounded under
Latency.

Each sector forwards the packets of its link word headers on its ``cfg_up``
port, straight to the configuration router and apart from the candidate
streams. The router takes one packet at a time, round robin over the eight
ports, and serves it from the top registers or sends it down on one or all
``cfg_dn`` ports. It takes the next packet only after all responses of the
current one have reached the formatter's response queue. Responses travel on
the candidate path, which never waits for the router. Requests and responses
therefore cannot block each other. One packet in flight limits the die to
about one access per round trip of about 20 cycles.

The beam-gap detector puts the top in idle after ``GAP_CYCLES`` cycles of
``beam_sync`` low, with all sectors idle and the top's own pipeline empty (see
doc/interface.rst). Its wake logic is on the ungated branch.

Throughput
==========

The link delivers one word per ``link_clk`` cycle (1.5625 ns, 1.406 core
cycles). A row of eight words therefore arrives every 11.25 core cycles, and
an event of 256 words takes 400 ns, which is 360 core cycles or 16 bunch
crossings of 25 ns. The labeler takes ``ceil(64 / CELLS_PER_CYCLE)`` cycles a
row plus at most 3 stall cycles at each of the 32 row boundaries.

=========  ========  =====  ===========  ====================  ======
Cells a    Row       Stall  Labeling,    Event period          Margin
cycle      cycles    bound  cycles       (crossings, cycles)   cycles
=========  ========  =====  ===========  ====================  ======
8          8         3      352          16, 360               8
7          10        3      416          19, 427.5             11.5
6          11        3      448          20, 450               2
=========  ========  =====  ===========  ====================  ======

At 8 the labeler needs at most 11 cycles a row against the link's 11.25 and
keeps pace, and the FIFO holds only a few words. At 7 and 6 it is slower than
the link within an event. When the last word of an event arrives, 360 x 8 / 13
= 222 words have been labeled at 7 and 360 x 8 / 14 = 206 at 6. The FIFO then
holds 35 and 51 words, plus about 3 words of read-pointer synchronizer lag
seen from the write side, within its 64. The link must leave the longer period
between events.

The specification's limit on ``event_cycles`` is 360 and only the setting of 8
meets it. ``CELLS_PER_CYCLE`` is therefore 8, and the other rows show what a
fallback to 7 or 6 would cost.

The resolver of event n holds its table set until its list has left, at most
about 190 cycles after the event closes. The labeler needs that set again for
event n + 2, 720 cycles after event n opens at 8 (900 at 6). It does not wait
for it at link rate, and the engine asserts this.

Latency
=======

Latency counts core cycles from the event's first link word at the top's pins
to the last word of its frame, and the specification's limit is 600.

=============================================================  =====  =====  =====
Step (cumulative cycle at the end of the step)                 at 8   at 7   at 6
=============================================================  =====  =====  =====
link register, FIFO write, pointer synchronizer, FIFO read     8      8      8
``event_start`` at the sector pin                              9      9      9
rest of the event (link-paced at 8, labeler-paced at 7 and 6)  367    424    456
last row, final flushes (up to 32, two a cycle), fold drain    397    454    486
reciprocal pipeline                                            407    464    496
sector pin flop, top input register, 4 column stages, sorter   414    471    503
frame deadline, 9 + ``FRAME_DELAY``                            577    577    577
room for the root walk and the merged candidates               163    106    74
=============================================================  =====  =====  =====

``FRAME_DELAY`` counts from the ``event_start`` pulse at the sector pin. The
pulse reaches the formatter from column 0 in 6 cycles, and the formatter
counts the remaining 562. Pulses from the other columns arrive sooner and only
make the deadline earlier. The first link word reaches ``event_start`` in
about 9 cycles, and we budget 14 for the synchronizer's phase. A frame is 17
words and can start one cycle late when a waiting response takes its turn. It
therefore ends at most 18 cycles after its deadline, and ``FRAME_DELAY`` must
be at most 600 - 14 - 18 = 568. The RTL uses 568, which ends the frame by
cycle 595 on the nominal path and by 600 at the budget. The room does not
depend on the FIFO path, because the deadline and the sector's work both start
when word 0 leaves the FIFO.

The frame is exact when the sorter holds the first 16 candidates of the die
order at the deadline. After the walks start that takes about R + 25 cycles,
where R is the largest root count of any sector (one status word per sector
ahead of 16 candidates, and one cycle to read back the first candidate). The
frame is exact for up to 138 roots at 8, 81 at 7 and 49 at 6. At 8 that covers
every event, because a sector has at most 128 labels. It starts early, without
LATE, when the whole merged stream (8 status words, every candidate and the
end word) fits as well. A LATE frame with 16 filled slots is still exact. In
the worst case of the final flushes, 32 chains left in one bank take 16 cycles
more, which leaves 122 roots at 8.

Field widths
============

Each field in the table under Function is exact for a cluster of at most 128
cells, with any energies and anywhere in the sector. E and CORE set the bound,
because 129 cells of 1023 overflow 17 bits while 128 do not, and the moments
have a few cells of headroom. A cluster of more than 128 cells sets OVF, which
clears its tau flag. All clusters that the tau test can accept are therefore
exact. The 16 x 16 block of 1023 in the review (256 cells) is such an
overflowed cluster, with E saturated at 131,071.

The merge word (PARENT 7, OTHER_PARENT 7, SEED 10, CORE 17, box 22, OVF 1)
fills 64 bits. The feature record is 128 bits in two words, with E, SX and SY
in word A (62 bits and 2 spare) and SXX, SYY and N in word B (64 bits). A
partial record in the labeler holds the same fields without the parents, 176
bits. The products in the resolver are at most 61 bits (SXX x R). For an exact
cluster cx is at most 63 x 16 = 1008 and cy at most 31 x 16 = 496, and the
clamps only guard rounding.

Overload
========

The link has no back-pressure. Each overload is therefore bounded and flagged,
never stalled past the budget. Each case sets a bit in the status word (see
doc/interface.rst), and the frame header carries the flags of all sectors.

*FIFO.* A word that finds the FIFO full is dropped. When the read side sees
the broken index sequence it discards the event with FIFO_OVF.

*Labels.* The 129th label is not allocated and its runs are dropped with
LABEL_OVF.

*Flushes and unions.* A row boundary never stalls the labeler for more than 3
cycles. Each bank retires one queued operation a cycle, which gives each bank
T = 8 + 3 = 11 slots per row at 8 cells a cycle (14 at 6). A row drops work
when the flushes, unions and folds it puts on one bank exceed T plus the free
entries of that bank's queue (depth Q) at the row start. Over many rows the
limit is 11.25 operations per bank and row, the link's row time. Labels
alternate between banks, and an even pattern splits its work. A row can
therefore end about 2 x (T + Q) chains or unions without a drop, for example
about 30 with a 4-entry queue. The excess is dropped, counted in RUNS_DROPPED
and flagged with RUN_DROP. The occupancy at which drops begin is measured by
the dense-pattern runs of the sector bench (random occupancy and
checkerboard), which report RUNS_DROPPED.

*Spine.* Words of an event that reach the top after its frame started are
discarded. The frame still carries the 16 best candidates when they arrived in
time (see Latency).

*Configuration.* Packets beyond one per round trip wait in the 4-entry up
queue of their sector and are dropped when it is full (CFG_DROP). A code table
access waits for a cycle without a classifier read. The classifier leaves at
least 3 such cycles a row, and an access completes within one row time (about
12 cycles) during an event and at once between events.

Floorplan
=========

Sector floorplan
----------------

================================  ======  ==========
Item                              Count   Area (um2)
================================  ======  ==========
fakeregfile_64x64 (8.36 x 28 um)  14      3,277
fakeram_256x64 (16.72 x 42 um)    1       702
standard cells (0.125 um2 each)   26,000  3,250
total                                     7,229
================================  ======  ==========

At 52% utilization the core needs 13,900 um2, which at 1.6:1 is 149 x 93 um.
We take 150 x 94 um (14,100 um2, 51.3%) with the long side on the link edge.
The cell count is an estimate, and the record pool alone is about 2,200 um2 of
scan flops. If the first synthesis gives 40,000 cells, the core grows to
17,300 um2 (166 x 104 um) and the die to about 705 x 230 um, still about 3:1.

The FIFO pair sits back to back at the middle of the link edge with the code
table below it. The twelve label macros stand in two groups of six, bank 0 at
the west corner and bank 1 at the east, each as two columns of three (merge,
feature A, feature B) with parity 0 at the core edge and parity 1 inside. A
channel of 18 um between the columns holds the logic of the outer column, and
the pins of the label macros face the labeler. The three macros of a column
take 84 um of the 94 um height. The resolver and the spine pins are at the
spine edge, with ``core_clk`` near its middle beside the root clock gate. Each
macro has a 2 um halo, and no row sliver narrower than 14 um is left beside a
macro.

Top floorplan
-------------

Sectors 0 to 3 form the north row (west to east) and 4 to 7 the south row,
mirrored about the x axis. All link edges are then on the die edge, and all
spine edges face the spine. Four sectors and three channels of 12 um make 636
um, and two rows of 94 um with a 20 um spine make 208 um. With the edge margin
the die is about 640 x 215 um (0.138 mm2, 3:1). Each sector's link ports on
the top sit directly over its link pins. The top's logic is in the spine, with
the sorter, router and formatter at its east end next to the output pins on
the east edge.

Sectors route M1 to M6 with their supply pins on M6. The top routes signals up
to M7, and M8 and M9 carry its power grid.

Clocks, resets and scan
=======================

``core_clk`` runs at 900 MHz and ``link_clk`` at 640 MHz, asynchronous to each
other. All eight links share one ``link_clk``. The top's ``core_clk`` trunk
runs along the spine to the eight sector clock pins, balanced to the sectors'
insertion delay, and ``link_clk`` runs to the link edges.

Each sector has one root gate on ``core_clk`` next to its clock pin. Its
enable comes from a flop and is set while the FIFO holds words, an event or
its resolution is in flight, a candidate-port word is waiting, or a
configuration access is pending. A short ungated branch ahead of the gate
carries the flops that must see the clock while the sector sleeps. These are
the enable flop, the reset synchronizer, the FIFO write-pointer synchronizer
with the occupancy compare, and the ``cfg_dn`` pin flops with
``cfg_dn_ready``. Units that idle for long stretches inside an event, such as
the resolver, have their own gates below the root gate. The ``link_valid``
flop is ungated and only the link data register is gated by it.

Each gate enable is forced on while either domain's synchronized reset or the
FIFO reset request is asserted and for 4 cycles after, to make a reset reach
the flops behind a closed gate. ``scan_en`` opens all gates through its test
enable. Enables come from flops and close at 900 MHz without SLVT cells. The
top gates its column stages, sorter, router and formatter in idle under the
same rules. Clock gates, synchronizers and SRAMs sit behind the wrappers
``topo_clock_gate``, ``topo_sync`` and ``topo_sram_*``.

``core_rst_n`` and ``link_rst_n`` are active low and may be asserted at any
time. Each is synchronized in its own domain by two plain flops on the ungated
branch, and the synchronized level is used as a synchronous reset. No flop has
an asynchronous set or reset. A reset of either domain alone also resets the
FIFO from both sides through a synchronized request. What each reset does at
the ports is in doc/interface.rst.

The design has full scan with eight chains, and no chain mixes clocks. In a
sector chain 0 holds the ``link_clk`` flops and chains 1 to 7 the ``core_clk``
flops. At the top, chain k threads chain k of sectors 0, 1, 2, 3, 7, 6, 5 and
4, which starts and ends it on the west edge. The top's own flops join chains
1 to 7 only. Shift runs both clocks at 100 MHz.

Power grid and IR drop
======================

The specification allows 2.5% static drop per rail, and the drops of the two
levels add. The top carries the current of the whole die, and we give it 2.0%
and each sector 0.5%. In the measured case below, a block's own drop was about
0.2%, which leaves room in the 0.5%.

The density is set by the sectors. Each draws 31 mW in its macros (14 x 2 mW
and 3 mW, the figures the specification sets for IR analysis) plus its logic,
about 56 mW in 0.0141 mm2 or 4 W/mm2. The logic share (about 25 mW) is an
estimate until the power check runs on the sustained workload.

The one measured case on this kit read 1.3% at 1.6 W/mm2, with feed points on
the straps under 16 um pads at a bump pitch of 50 um. Static drop scales about
with power density times the square of the pitch. At 4 W/mm2 and 50 um the
drop would be 1.3 x 4 / 1.6 = 3.25%. For 2.0% the pitch must be at most 50 x
sqrt(2.0 / 3.25) = 39 um. We place the feed points of each supply net on a 38
um grid, which gives 3.25 x (38 / 50)^2 = 1.88%. The die average is lower than
the sectors' 4 W/mm2, which adds margin.

The scaling holds only if the top's M8 and M9 straps keep the metal share of
the measured case, which keeps the grid's sheet resistance, and each bump
lands on a strap crossing. We therefore run M9 straps vertically and M8 straps
horizontally at 19 um, half the bump pitch, with the bumps aligned to the
crossings. The IR check uses 2 mW for each 64x64 macro and 3 mW for the
256x64.

Modes and constraints
=====================

=================  =============  =============  ============  =========
Mode               core_clk       link_clk       ``scan_en``   Checked
=================  =============  =============  ============  =========
``func``           1.111 ns       1.5625 ns      0             setup and hold
``shift``          10 ns          10 ns          1             setup and hold
=================  =============  =============  ============  =========

Setup uncertainty is 33 ps on ``core_clk`` and 50 ps on ``link_clk``, and hold
uncertainty is 8 ps. Cells and wires are derated by 5% either way, and the
macros by 10% because their views are typical-only. The two clocks are
asynchronous. Paths between them exist only through the FIFO's Gray pointers
and reset requests into the first synchronizer stage. Each is bounded by a
maximum delay of 1.1 ns, just under the faster period, which keeps the bits of
a pointer within one capture edge of each other. A raw reset reaches all first
stages within the same 1.1 ns (500 ps in the top and 600 ps behind the sector
pin).

At the top the link inputs have 700 ps of input delay on ``link_clk`` (SerDes
at the die edge), ``beam_sync`` 500 ps on ``core_clk``, and ``out_valid`` and
``out_data`` 450 ps of output delay. In shift, the scan ports have 4.0 ns each
way. Each port is driven by a BUFx2 and loaded with 5 fF. The spine ports of a
sector are flops at the pin, and so are the top flops facing a sector. The
sector's constraints give the outside of each spine port 333 ps (0.3 of the
period, for the top flop and about 150 ps of wire) and its link inputs 800 ps
(the top's 700 ps plus its buffer and wire). In shift, a sector's scan ports
have 667 ps outside. Flat timing across the hierarchy checks these budgets.

SLVT cells are at most 25% of the cells and LVT is unrestricted. Each timing
exception has a written reason in the constraints.

Verification
============

A SystemVerilog reference model (``topo_model_pkg``) computes what each sector
must send for an event and the frame of the die. A sector bench and a top
bench, written from this specification by someone other than the RTL's author,
check each output word against the model. Each bench drives the link words,
the configuration packets and the resets, and prints its figures.

=======================  ====================================================  =====
Figure                   Meaning                                               Bound
=======================  ====================================================  =====
``event_cycles``         largest EVENT_CYCLES of the sustained run             360
``latency_cycles``       largest time from an event's first link word at the   600
                         top's pins to the last word of its frame
=======================  ====================================================  =====

The runs cover the sustained workload (which also gives the activity for
power), idle and wake, the dense and worst-case patterns, configuration
traffic, and each reset alone in mid-traffic and with the clocks gated, with
an access in the first cycle after it. doc/design_review.rst names the run
that covers each finding.

The RTL asserts that the union loop takes exactly 3 cycles, that no row
boundary stalls the labeler for more than 3 cycles, and that the labeler never
waits for a table set the resolver still holds. These assertions are active in
all runs.

The sign-off command checks the benches on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes at both
corners, electrical rules, the power grid, static IR drop, DRC and LVS. The
project's own scripts measure the rest:

* idle standard-cell power against sustained power (at most 15%)
* the SLVT share (at most 25% of cells)
* utilization, keep-outs, pin sides, macro orientation, chains and routing layers
* flat timing across the hierarchy
* a scan shift simulation through every chain
* a short four-state simulation in which no control output is unknown after reset
* that no netlist holds fakeregfile_128x64

The first synthesis records the cell count of each unit in runs/. Nothing is
synthesized or placed yet, and figures that rest on the macros' typical-only
models are estimates.
