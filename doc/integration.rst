=============================
Lirone-TOPO integration notes
=============================

Lirone-TOPO is delivered as one hard block, ``topo_top``, which contains eight
instances of the hardened sector ``topo_sector``. The chip sees only the top's
ports, listed in the interface specification.

Levels
======

``topo_sector`` is hardened once and placed eight times, as ``u_sector0`` to
``u_sector3`` in the north row (west to east, orientation R0) and
``u_sector4`` to ``u_sector7`` in the south row, mirrored about the x axis
(MX).

===========  ===================  =====================================================
Block        Die (um)             Derived from
===========  ===================  =====================================================
sector       238.5 x 150.7        synthesized netlist at 52% utilization, 1.6:1, 2.16 um
                                  margin
top          990.7 x 327.3        four sectors a row, 10.8 um channels, 21.6 um spine,
                                  2.16 um margin (3.03:1)
===========  ===================  =====================================================

The specification derives both. Both dies were sized from a sector netlist of
about 96,000 cells. The sector now synthesizes to about 125,000 cells, 4.8
times its planned count, and its size is open. The sector's die is sized
again from the netlist of that work, and the top's die follows the sector's
abstract.

Sectors route M1 to M6. The top routes signals up to M7 and carries its power
grid on M7 to M9. The block therefore uses all routing layers up to M9 over
its whole area.

Views
=====

``make`` builds, for the sector and for the top:

* GDS (the top's merged with the sectors')
* the synthesized and the final netlist
* LEF, Liberty timing views per corner and SPEF
* the constraints of each mode (``func`` and ``shift``)
* the pin order

So far the sector's abstract and its slow and fast timing views are written
at placement, from a session with its own clock tree that is not kept. Their
figures are estimates until the routed sector writes them again. The memory
plan maps each table from the withdrawn macro to the macros in use.

Clocks and resets
=================

``core_clk`` (900 MHz) and ``link_clk`` (640 MHz) are asynchronous to each
other, and all eight links share ``link_clk``. The chip must align the link
SerDes to that one clock, with the link words valid 700 ps after its edge at
the pins. ``beam_sync`` is sampled on ``core_clk`` with 500 ps of input delay.
``out_valid`` and ``out_data`` leave 450 ps before the next edge at the
neighbor, and the output port has no back-pressure. The readout must accept a
word in any cycle.

``core_rst_n`` and ``link_rst_n`` are active low and may be asserted and
released at any time. The block synchronizes each in its own domain. A reset
of either domain alone is allowed and its effect at the ports is given in the
interface specification. In the ``shift`` mode both clocks run at 100 MHz
with ``scan_en`` at 1, through eight chains from ``scan_in`` to ``scan_out``.

Pin sides
=========

The pins stand as placed in the top floorplan:

==========  ===============================================================
Edge        Pins
==========  ===============================================================
north       ``link0_*`` to ``link3_*``, each on the M5 track of its sector's
            pin, and ``core_clk`` in the channel between columns 1 and 2
south       ``link4_*`` to ``link7_*``, each on the M5 track of its sector's
            pin, and ``link_clk`` with ``link_rst_n`` in the channel between
            columns 1 and 2
east        ``out_valid`` and ``out_data``, on the spine
west        ``core_rst_n``, ``beam_sync``, ``scan_en``, ``scan_in`` and
            ``scan_out``, on the spine
==========  ===============================================================

Both clocks enter in the middle channel, so their trees start at equal
distance from every sector. ``link_rst_n`` stands beside ``link_clk`` on the
south edge, and the other reset is on the west edge. The scan chains start at
sector 0 and end at sector 4, both at the west end of the spine.

A sector has its link pins on its north edge, with ``link_data[63:0]``,
``link_valid``, ``link_rst_n`` and ``link_clk`` west of the FIFO pair and
``link_data[127:64]`` east of it. All other pins are on its south edge, which
faces the spine, with ``core_clk`` near the middle. In the south row the
mirrored sectors face the die's south edge with their link pins.

Power
=====

The static IR-drop limit of 2.5% is split into 0.5% inside each sector and
2.0% in the top. The top's grid is to be fed from bumps on a 38 um grid per
supply net, landing on strap crossings. The derivation is in the
specification. As placed, the top has M7, M8 and M9 straps at a 10.8 um pitch
over the whole die, and the M7 straps join each sector's M6 supply pins. IR
analysis takes 2 mW for each 64x64 macro and 3 mW for the 256x64, and it has
not run at either level.

Withdrawn macro
===============

The block uses no fakeregfile_128x64. The label tables are in
fakeregfile_64x64 and the code table in fakeram_256x64, 120 macros in all. The
build removes the withdrawn macro from its copy of the kit, and a check fails
if any netlist holds it. The macros' Liberty views are typical-only, and the
macro timing figures are estimates until SS views of the macros are available.

Status
======

All runs of the sector bench and the top bench pass on the current RTL (see
the design review). Both levels are synthesized and placed, and nothing is
routed yet. Hold, routing congestion, DRC, IR drop and the final views are not
known, and neither level is signed off. The record of placed timing after the
engine fixes gives the last placements: the sector at -37.1 ps on
``core_clk`` with 12 failing endpoints, and the top at -81.5 ps with 48, both
before the clock tree and timing repair. The top's misses are its output
register against the 450 ps output budget, the sorter's compare flops and the
sectors' scan ports, which functional mode still times. The sector
synthesizes to 126,976 cells, 4.9 times the plan, and reducing it is the next
work on the RTL.
