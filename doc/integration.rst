=============================
Lirone-TOPO integration notes
=============================

Lirone-TOPO is delivered as one hard block, ``topo_top``, which contains eight
instances of the hardened sector ``topo_sector``. The chip sees only the
top's ports, which the interface specification lists. These notes give what
the chip must provide around the block and what it may rely on. Unless a
figure names another run, it comes from sign-off run R12, on the RTL of
b736559 with the top's skew aim and clock ECO (the record Sign-off runs). Release 1.0 was
built by R6 (9e15dbb) on a larger sector and die, and its figures are in
that record.

The block
=========

``topo_sector`` is hardened once and placed eight times, as ``u_sector0`` to
``u_sector3`` in the north row (west to east, orientation R0) and
``u_sector4`` to ``u_sector7`` in the south row, mirrored about the x axis
(MX). Column c holds sectors c and c + 4, and the spine of top logic runs
between the rows.

======  ==============  ========================  ==========================================
Level   Die (um)        Routing                   Supply pins
======  ==============  ========================  ==========================================
sector  240.0 x 151.6   M1 to M6                  55 horizontal M6 straps per net, 2.7 um
                                                  apart, across the whole core
top     970.7 x 344.2   signals to M7, power      89 (VDD) or 90 (VSS) vertical M9 straps, 10.8 um
                        grid on M7 to M9          apart, across the whole core
======  ==============  ========================  ==========================================

The specification derives both dies (section Floorplan). Sectors route up to
M6. The top routes signals up to M7 and carries its power grid on M7 to M9,
with M7 straps over the whole die that join each sector's M6 supply pins. The
block therefore uses every routing layer up to M9 over its whole area, so the
chip must not route over it.

Clocks
======

``core_clk`` and ``link_clk`` are asynchronous to each other, and all eight
links share ``link_clk``. In operation both clocks must run continuously, in
idle and in reset as well, because the reset synchronizers, the FIFO reset
handshake, the beam-gap wake logic and each sector's FIFO occupancy compare
work on the ungated clocks.

============  ====================  ==========  ===============  ===============
Clock         Functional mode       Shift mode  Setup            Hold
                                                uncertainty      uncertainty
============  ====================  ==========  ===============  ===============
``core_clk``  900 MHz (1.111 ns)    100 MHz     33 ps            8 ps
``link_clk``  640 MHz (1.5625 ns)   100 MHz     50 ps            8 ps
============  ====================  ==========  ===============  ===============

Both clocks enter in the channel between columns 1 and 2, so their trees
start at equal distance from every sector. The top's trees add these delays
from the clock pins, in the routed layouts of R12 (``make check-clock-tree``):

================================================  =============  =============  =============
Arrival after the top's clock pin                 SS             TT             FF
================================================  =============  =============  =============
``core_clk`` at the top's registers (mean)        635 ps         478 ps         388 ps
``core_clk`` at the eight sectors' pins           292 to 334 ps  225 to 261 ps  186 to 218 ps
``link_clk`` at the eight sectors' pins           410 to 443 ps  316 to 345 ps  261 to 287 ps
``link_clk`` on to a sector's registers (mean)    +102 ps        +73 ps         +57 ps
================================================  =============  =============  =============

The first row is the clock-tree check's mean over the top's 8,567
registers, each taken at its late arrival with the 5% derate. The sign-off
command's own mean arrival, from which the port budgets count, is its
``clock_arrival`` figure, 596.9 ps at SS in R12.

Aligning the link SerDes
------------------------

The SerDes must be aligned to ``link_clk`` as each sector's link registers
see it, and those registers sit inside the sectors. The top has no register
of its own on ``link_clk``. Once the clock tree is built, the constraints
therefore time each link's inputs from its own sector's ``link_clk`` pin
(``u_sectorN/link_clk`` for ``linkN_valid`` and ``linkN_data``), and the
sector's timing view adds the way on to its registers. A link word may change
at the top's pins from the edge at that sector pin until 700 ps after it, and
must then hold until the next edge reaches the pin.

At SS the edge reaches the sector pins 410 to 443 ps after the top's
``link_clk`` pin, first at ``u_sector4`` and last at ``u_sector3``. A SerDes
launched from the edge at the top's pin would therefore change its word about
420 ps too early, inside the hold window of the sector's registers. The chip
must delay each SerDes launch to the edge at its own sector's pin, for
example by clocking the SerDes from a branch balanced to that pin. For link 3
at SS, the words may then change between 443 and 1,143 ps after the edge at
the top's pin.

A launch that lags the edge at the pin costs setup slack, of which every link
has more than 417 ps at SS in R12. A launch that leads it costs hold
slack, of which every link has little at FF (+13.9 ps on ``link3_data``, at
most +21.2 ps). The eight pins lie within 34 ps of each other at SS and 26 ps
at FF, and the latest is ``u_sector3`` at both. One common branch can therefore
serve all eight links only if it is balanced to the latest pin at each
corner, and not if it is balanced to an earlier one.

The constraints count from the sector pins because, counted from the ideal
edge at the top's pin, every link input needed up to 24 hold buffers for the
420 ps of the top's tree (the specification, section Modes and constraints).

Ports and their budgets
=======================

Every port is driven through a BUFx2 and loaded with 5 fF in the constraints.
The ``core_clk`` budgets count from the mean arrival at the top's registers
(596.9 ps at SS), and the link budgets from each sector's ``link_clk`` pin. The
output port has no back-pressure, so the readout must accept a word in any
cycle. ``beam_sync`` is not synchronized inside and must come from the
``core_clk`` domain.

================================  ==============================  ====================  =========================
Port                              Clock reference                 Outside the top       R12 worst slack (setup at
                                                                  (max, min)            SS, hold at FF)
================================  ==============================  ====================  =========================
``linkN_valid``, ``linkN_data``   ``link_clk`` at                 input 700 ps, 0 ps    +417.8 ps, +13.9 ps
                                  ``u_sectorN/link_clk``
``beam_sync``                     ``core_clk``, top registers     input 500 ps, 0 ps    +165.5 ps, +110.9 ps
``out_valid``, ``out_data``       ``core_clk``, top registers     output 450 ps, 0 ps   +159.8 ps, +62.9 ps
``scan_in``, functional mode      chain 0 ``link_clk`` at         input 400 ps, 0 ps    +208.0 ps, +34.7 ps
                                  ``u_sector0/link_clk``, chains
                                  1 to 7 ``core_clk``
``scan_out``, functional mode     chain 0 ``link_clk`` at         output 400 ps, 0 ps   +275.8 ps, +85.6 ps
                                  ``u_sector4/link_clk``, chains
                                  1 to 7 ``core_clk``
``scan_in``, ``scan_out``, shift  as above, at 100 MHz            4.0 ns each way       met
``core_rst_n``, ``link_rst_n``    none                            900 ps to the         +371.7 ps
                                                                  sector pins and the
                                                                  top's synchronizer
``scan_en``                       none, held by case analysis     not timed
================================  ==============================  ====================  =========================

The scan ports stay timed in the functional mode, because a flop's scan
input is checked whatever ``scan_en`` holds. ``scan_en`` itself is held at 0
in the functional mode and at 1 in the shift mode, so the constraints time
no path from it. The Liberty views are written with ``scan_en`` free, so they
carry its setup and hold against both clocks, and a chip that drives it
while the clocks run must meet those arcs. A tester can instead change it
with margin, for example while the clocks are stopped.

Inside the block the top gives each sector these budgets, which the sector's
own constraints carry and flat timing across the hierarchy checks:

==============================  =================================================
Sector ports                    Outside the sector
==============================  =================================================
link inputs                     800 ps on ``link_clk`` (the top's 700 ps, its
                                buffer and wire)
spine inputs and outputs        333 ps on ``core_clk`` (0.3 of the period)
scan ports                      667 ps in the functional mode, 5.5 ns in shift
raw resets                      200 ps from the pin to the first synchronizer
                                stage
==============================  =================================================

Resets
======

``core_rst_n`` and ``link_rst_n`` are active low and may be asserted and
released at any time, in any order. Each is synchronized in its own domain by
two plain flops and used as a synchronous reset, and no flop has an
asynchronous set or reset. A reset therefore acts only while its clock runs,
and a reset of either domain also resets the FIFO from both sides through a
request and acknowledge pair, which needs the other clock as well. The chip
must keep both clocks running through every reset. The resets must be free
of glitches, because a glitch that meets a clock edge is taken as a reset.

The ports close by the fifth rising edge of their clock after a reset input
falls. A reset pulse is seen only when it spans a rising edge at the first
synchronizer flop, so it should cover at least two edges of its own clock.
At power-up the top-level testbench holds both resets low for 24 core cycles
with both clocks running, releases ``link_rst_n`` and then ``core_rst_n``, and
waits 24 core cycles before the first link word. The sector bench releases
both together after 16 cycles. The four-state reset check of R12 holds both
for 32 core cycles, and no control output is unknown after it at either
level.

The top's own logic leaves reset four cycles after its synchronizer releases,
and its clock gates are held open four cycles more, so the top starts a few
cycles after the sectors. Link words that arrive before the FIFO reset
handshake has ended are dropped (the interface specification gives the first
edge at which a word is surely taken). The first status word of each sector after any core
reset carries RESET_DISCARD, whether or not an event was lost, so the first
frame after power-up shows RESET_DISCARD for every sector that sent one.

A reset of one domain alone does the following (the interface specification
has the port-level detail):

======================  =========================================  =========================================
Reset                   Each sector                                Top and output port
======================  =========================================  =========================================
``core_rst_n`` alone    core logic, registers and counters to      top logic, ``GAP_CYCLES``, ``FRAMES`` and
                        their reset values, FIFO cleared from      ``LATE_FRAMES`` to reset values, frames,
                        both sides, the event in flight and the    responses and the router's packet in
                        up queue lost, code table kept             flight lost. The first frame belongs to
                                                                   the first event started after the reset.
``link_rst_n`` alone    link receiver and FIFO cleared from both   the discarded event's frame carries
                        sides, an event whose last word is still   RESET_DISCARD and no candidates for
                        in the FIFO discarded with a status word   each sector that discarded it
                        (RESET_DISCARD, ``RESET_DISCARDS``
                        counted) unless a later discarded event
                        replaces it, an event already read out
                        completed, core registers kept
======================  =========================================  =========================================

Power
=====

The static drop limit is 2.5% of 0.7 V on each rail, split between the
levels. The drops of the two levels add, and the top carries the current of
the whole die.

=================  ======  =========  =============================================  =========================
Level              Share   Limit      R12                                            Checked by
=================  ======  =========  =============================================  =========================
sector             0.5%    3.5 mV     0.358% (2.50 mV), fed at all its M6 pins       sign-off
top                2.0%    14.0 mV    1.657% on VDD (11.60 mV at ``u_sector3``),     the project's network
                                      1.628% on VSS (11.40 mV at ``u_sector4``)      check of the top grid
both, worst case   2.5%    17.5 mV    2.00% (14.0 mV)                                sum of the two
=================  ======  =========  =============================================  =========================

The sign-off command's own drop row for the top reads 3.95% on VDD and 4.34%
on VSS, because it puts each sector's whole current on the sector's pins
along the line through its centre, where no M7 strap of the top runs. In
silicon a sector draws its current through every via where a top M7 strap
crosses one of its M6 supply pins (9,570 crossings on each net over the
die), and the project's network check spreads it there. That row
stays open in the pending list.

The figures assume these feed points, which the chip's bumps must provide:

- A 38 um grid of bumps for each supply net. VDD bumps stand at x = 19 + 38i
  and y = 19 + 38j um, and VSS bumps half a pitch off, at x = 38 + 38i and
  y = 38 + 38j um (i = 0 to 24, j = 0 to 8 for both), 225 bumps a net. The
  last VSS row lies 1.7 um inside the north edge, beyond the ends of the M9
  straps, so its pads feed the straps only at their lower points.
- Each bump is a 16 um pad landing on the top's M9 straps. It feeds every M9
  strap of its net under the pad at three points 6.5 um apart along the
  strap, where the strap runs, 999 feed points on VDD and 925 on VSS.
- The load is each sector's workload power at TT (139.0 mW, 199 mA
  at 0.7 V) and the top's own cells (the top's sign-off power less the eight
  sectors), 1,617 mA a net in all.

The bumps, the package and the chip's own grid are outside these figures, so
their drop must come out of the chip's budget, not the block's. The 38 um
pitch follows from the specification's scaling of one measured case (section
Power grid and IR drop). A feed grid with one bump in four instead fails the
top's share, at 3.67% on VDD and 3.78% on VSS (R8, with 140 mW a sector).

Scan
====

The block has full scan with eight chains, and no chain mixes clocks. Chain 0
holds the ``link_clk`` flops and chains 1 to 7 the ``core_clk`` flops. Chain
k enters at ``scan_in[k]``, threads chain k of sectors 0, 1, 2, 3, 7, 6, 5
and 4 in that order, then the top's own flops (chains 1 to 7 only), and
leaves at ``scan_out[k]``. Both ends are at the west end of the spine.

============  ==========  ==================  ==========  ======================
Chain         Clock       Flops per sector    Top flops   Length at the top
============  ==========  ==================  ==========  ======================
0             link_clk    170                 0           1,360
1 to 6        core_clk    3,193               1,224       26,768
7             core_clk    3,192               1,223       26,759
============  ==========  ==================  ==========  ======================

The chains are stitched by placement after the first global placement, so
the order inside a sector or the top follows the layout, not the RTL. Each
flop passes its inverted output to the next, so a bit is inverted once for
every flop it passes. Shift runs both clocks at 100 MHz with ``scan_en`` at
1, which opens every clock gate. A full load of the longest chain takes
26,768 shift cycles, about 268 us. In R12 the scan shift check passes every
chain at both levels, with both clocks shifting in reset and with each clock
alone out of reset, where the chains of the other clock hold.

Beam-gap idle
=============

The top goes idle when ``beam_sync`` has been low for ``GAP_CYCLES`` cycles
(top register 0x01, 64 after reset), all eight ``sector_idle`` are 1, and the
column stages, sorter, router, formatter and response queue are empty. Idle
closes the clock gates of the top's logic. A falling ``sector_idle``, a
rising ``beam_sync`` or a ``cfg_up_valid`` wakes it, and its gates open in the
next cycle. A sector closes its own root gate whenever nothing is in flight,
whatever ``beam_sync`` does. Idle changes no word at any port, so the chip
needs no handshake around it, but both clocks must keep running for the wake
logic. During a gap the links may keep sending idle words or packets. In R12
the chip idles at 2.1% of its sustained standard-cell power (TT), against a
limit of 15% (1.4% in release 1.0).

Configuration access
====================

There is no separate configuration port. A packet rides in the header bits
of a link word (PKT_VALID, PKT_WRITE, PKT_DEST, PKT_ADDR and PKT_DATA), in a
data word or in a word without event data, on any link. The top's router
takes one packet at a time from the eight sectors, round robin, and serves it
from the top registers or sends it down to one or all sectors. Each request
gets one response (a broadcast write one from each sector), which leaves on
``out_data`` as kind 3 between frames.

A few rules matter to the chip's software:

- One packet is in flight over the whole die, which allows about one access
  per round trip of about 20 cycles. Each sector queues at most 4 packets,
  and a packet that finds its queue full is dropped and flagged with
  CFG_DROP.
- Register values are sampled when an event opens, so a write applies to the
  first event that opens after its response is sent.
- The code table is loaded with one ``CODE_ADDR`` write of 0 and 1,024
  ``CODE_DATA`` writes, from one link at a time, because the staging of its
  quarters belongs to the sector and not to the link. Codes meant for whole
  events must be written between events or with CODE_ENABLE at 0.
- Packets in words that never enter a FIFO (FIFO full, or a reset) are lost
  without a count.

Pin order
=========

``make handoff`` writes the pin order of each level into ``pin_order.txt``
beside its views, one line per pin shape with its edge, name, layer,
direction, use and centre in um. Lines are sorted by edge and then along the
edge, west to east or south to north, and the supply straps are listed shape
by shape. The positions below are those of the final layouts of R12.

The top's signal pins are 0.192 um long and stand on the die edge:

=====  =====  =======================================================================
Edge   Layer  Pins, in order along the edge
=====  =====  =======================================================================
north  M5     for each of ``link0`` to ``link3``, ``data[0]`` to ``data[63]``, then
              ``valid``, then ``data[64]`` to ``data[127]``, 0.384 um apart, each on
              the M5 track of its sector's pin, and ``core_clk`` at x = 485.292 um,
              in the channel between columns 1 and 2
south  M5     the same for ``link4`` to ``link7``, at the x of ``link0`` to
              ``link3``, and ``link_clk`` at x = 485.292 um with ``link_rst_n``
              0.384 um east of it
east   M4     ``out_valid``, then ``out_data[0]`` to ``out_data[65]``, 0.192 um
              apart from y = 165.564 um, at the east end of the spine
west   M4     ``core_rst_n``, ``beam_sync``, ``scan_en``, ``scan_in[0]`` to
              ``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]``, 0.192 um
              apart from y = 170.172 um, at the west end of the spine
=====  =====  =======================================================================

Link 0, for example, has ``link0_data[0]`` at x = 85.020 um, ``link0_valid``
at 109.596 um and ``link0_data[127]`` at 157.692 um. The 23 um gap between
the two halves of a link lines up with the sector's FIFO pair. The VDD and VSS
pins are the M9 straps.

A sector has its link pins on its north edge and all others on its south
edge, which faces the spine. In the south row the mirrored sectors face the
die's south edge with their link pins. All sector pins are on M5, 0.384 um
apart:

=====  =======================================================================
Edge   Pins, west to east
=====  =======================================================================
north  ``link_data[0]`` to ``link_data[63]`` from x = 82.908 um, ``link_valid``,
       ``link_rst_n``, ``link_clk``, then ``link_data[64]`` to
       ``link_data[127]`` from x = 131.340 um, east of the FIFO pair
south  ``scan_in``, ``scan_en``, ``cfg_dn_valid``, ``cfg_dn_ready``,
       ``cfg_dn_data``, ``cfg_up_valid``, ``cfg_up_ready``, ``cfg_up_data``,
       ``core_clk`` (x = 119.964 um), ``core_rst_n``, ``cand_valid``,
       ``cand_ready``, ``cand_data``, ``event_start``, ``event_id``,
       ``sector_idle``, ``sector_id``, ``scan_out``, each bus from bit 0, from
       x = 92.700 to 155.676 um
=====  =======================================================================

Hand-off views
==============

``make handoff`` collects, for the sector and for the top:

- the final GDS (the top's merged with the sectors')
- the final netlist and its SPEF
- the LEF abstract and Liberty timing views for each corner
- the constraints of each mode (``func`` and ``shift``): the source
  (``NAME.MODE.sdc``) and a resolved copy for each corner
  (``NAME.MODE.CORNER.resolved.sdc``, with CORNER one of SS, TT and FF)
- the pin order

The sector's abstract and timing views are written from the routed sector,
with its own clock tree, and the top reads those.

Which constraints the chip reads
--------------------------------

The chip's timer reads the resolved copy of the mode and corner that it
times, for example ``topo_top.func.FF.resolved.sdc`` in the functional mode
at FF. The source constraints are the ones the layout and the sign-off runs
read. They take each port budget from the clock's mean arrival on the
layout, through a procedure file that the sign-off command provides and that
they source near their top. The chip's timer has neither the file nor the
routed level's own session, so ``make handoff`` reads the source constraints
once more on each level's routed netlist, at each corner with that corner's
parasitics and Liberty, as sign-off reads them after the tree (the cells
with their LEF, so that the memories and the sectors are no sinks of the
tree), and writes a copy for each corner (``scripts/resolve_sdc.tcl``) in
which:

- each mean-arrival reference is the register clock pin that the procedure
  chose at that corner, named in a ``-reference_pin``, and a clock that
  reaches no register of the level keeps its bare edge (``link_clk`` at the
  top, whose links are timed from each sector's ``link_clk`` pin);
- no file is sourced, and the first command sets ``::clock_tree_built``, so
  the branches written for the routed layout are taken;
- the clocks are propagated at the point where the procedure propagated them;
- every other line is the source's.

The procedure picks the register nearest the mean at the one corner loaded,
and sign-off times each corner in a session of its own, so the reference
register changes with the corner. Each copy names the register of its own
corner, which is the one that sign-off's session at that corner chose (its
``effective.sdc``). These are the choices on the layouts of R12, the same in
both modes, with sign-off's mean arrival at each corner:

======  ============  ======  ============  ===========================================================
Level   Clock         Corner  Mean arrival  Reference register
======  ============  ======  ============  ===========================================================
sector  ``core_clk``  SS      285.2 ps      ``u_engine.u_labeler.slot_line[7][5]$_DFFE_PP_``
sector  ``core_clk``  TT      211.8 ps      ``u_engine.u_resolver.half[4][1][42]$_DFF_P_``
sector  ``core_clk``  FF      170.4 ps      ``u_cand.skid_data[30]$_DFFE_PP_``
sector  ``link_clk``  SS      94.2 ps       ``u_link_rx.word_data[51]$_DFFE_PP_``
sector  ``link_clk``  TT      67.6 ps       ``u_link_rx.word_data[56]$_DFFE_PP_``
sector  ``link_clk``  FF      52.6 ps       ``u_link_rx.word_data[8]$_DFFE_PP_``
top     ``core_clk``  SS      596.9 ps      ``g_column[3].u_stage.g_west.u_west_queue.u_queue.entry_q[1][74]$_DFFE_PP_``
top     ``core_clk``  TT      449.6 ps      ``u_sorter.buffer_payload_q[14][42]$_DFF_P_``
top     ``core_clk``  FF      365.2 ps      ``u_formatter.slot_cut_q[2][0]$_DFFE_PP_``
======  ============  ======  ============  ===========================================================

In R6 the SS register lay within 1.5 ps of the mean at every corner, which
is how far the budgets would move if the SS copy were used at every corner.
That was not measured again in R12.

``make check-views`` reads each resolved copy without the procedure, fails on
one that still sources a file or calls the procedure, and compares the worst
slack per clock and per port group with the source's at the copy's corner,
on the same netlist, parasitics and Liberty. In R12 every one of the twelve
comparisons agrees in all its figures (48 at the sector, 56 at the top), with
these worst slacks:

======  =====  ====================  ====================  ====================
Level   Mode   SS (setup, hold)      TT (setup, hold)      FF (setup, hold)
======  =====  ====================  ====================  ====================
sector  func   +59.1 ps, +25.7 ps    +154.5 ps, +18.6 ps   +162.4 ps, +11.7 ps
sector  shift  +133.0 ps, +25.7 ps   +154.5 ps, +18.6 ps   +162.4 ps, +11.7 ps
top     func   +68.8 ps, +24.7 ps    +270.7 ps, +14.9 ps   +331.3 ps, +8.2 ps
top     shift  +371.7 ps, +24.7 ps   +534.7 ps, +14.9 ps   +620.3 ps, +8.2 ps
======  =====  ====================  ====================  ====================

The comparison does catch a copy of the wrong corner. In R6, read at TT and
FF in the functional mode, the SS copy differed from the source in 31 of the
sector's 48 figures and 11 of the top's 56, by up to 1.1 ps at the sector
and 1.7 ps at the top.

The flat timing check reads the copy of its session's corner, so its FF
budgets count from the FF register.

The sector's core runs on one root clock gate (ICGx1), whose clock arc to
GCLK in the kit's Liberty holds only when ``(ENA) + (!ENA * SE)``. With
``scan_en`` held at 1 in the shift mode, OpenSTA leaves that condition
undecided and passes no edge, so every register behind the gate has no clock
and the shift mode's budgets and checks lose most of the sector. The
resolved copies were written and compared with that condition taken off the
gate's arcs, as sign-off takes it off. A chip timer must do the same, or
time the shift mode with another way through the gate. The macros' Liberty views
are typical only, so every path through a memory is an estimate at SS and FF
(see the memory plan).

Withdrawn macro
===============

The block uses no fakeregfile_128x64. The label tables are in
fakeregfile_64x64 and the code table in fakeram_256x64, 120 macros in all,
whose instance names the memory plan lists. The build removes the withdrawn
macro from its copy of the kit, and a check fails if any netlist holds it. In
R12 no netlist does.

Status
======

In R12, on the RTL of b736559 with the top's skew aim and clock ECO, the
sector signs off, and the top is open only on the sign-off drop check under
a tool row. That check puts each sector's current on the line through its
centre, and the project's network check stands in for it (1.657% on VDD and
1.628% on VSS at the top, 2.00% and 1.99% with the sector's own drop,
against 2.5%).
Release 1.0 (R6, 9e15dbb) signed off its sector and was open on the top's
drop check alone.

Flat timing of the linked sign-off netlists with propagated clocks meets
every path at SS and FF in both modes, with the budgets above resolved on
the top's own layout: the worst hold across a sector's boundary is +70.3 ps
at SS and +13.9 ps at FF, both on link inputs, the worst hold anywhere
+8.3 ps at FF, and the worst setup across a boundary +138.8 ps at SS, with
+59.0 ps the worst anywhere (inside a sector). The hand-off's Liberty views
carry arcs on ``scan_en``, and every view reads back clean (80 of 80).
