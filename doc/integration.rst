=============================
Lirone-TOPO integration notes
=============================

Lirone-TOPO is delivered as one hard block, ``topo_top``, which contains eight
instances of the hardened sector ``topo_sector``. The chip sees only the top's
ports, listed in doc/interface.rst.

Levels
======

``topo_sector`` is hardened once and placed eight times, as ``u_sector0`` to
``u_sector3`` in the north row (west to east, orientation R0) and
``u_sector4`` to ``u_sector7`` in the south row, mirrored about the x axis.
The top is about 640 x 215 um. Sectors route M1 to M6. The top routes signals
up to M7 and carries its power grid on M8 and M9. The block therefore uses all
routing layers up to M9 over its whole area.

Views
=====

``make`` builds, for the sector and for the top:

* GDS (the top's merged with the sectors')
* the synthesized and the final netlist
* LEF, Liberty timing views per corner and SPEF
* the constraints of each mode (``func`` and ``shift``)
* the pin order

The memory plan (doc/memory_plan.rst) maps each table from the withdrawn macro
to the macros in use.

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
of either domain alone is allowed and its effect at the ports is given in
doc/interface.rst. In the ``shift`` mode both clocks run at 100 MHz with
``scan_en`` at 1, through eight chains from ``scan_in`` to ``scan_out``.

Pin sides
=========

==========  ===============================================================
Edge        Pins
==========  ===============================================================
north       ``link0_*`` to ``link3_*``, each over its sector
south       ``link4_*`` to ``link7_*``, each under its sector
east        ``out_valid``, ``out_data``, ``beam_sync``
west        ``core_clk``, ``link_clk``, ``core_rst_n``, ``link_rst_n``,
            ``scan_en``, ``scan_in``, ``scan_out``
==========  ===============================================================

The scan chains start at sector 0 and end at sector 4, both on the west end.

Power
=====

The static IR-drop limit of 2.5% is split into 0.5% inside each sector and
2.0% in the top. The top's grid is fed from bumps on a 38 um grid per supply
net, landing on M8 and M9 strap crossings. The derivation is in
doc/specification.rst. IR analysis takes 2 mW for each 64x64 macro and 3 mW
for the 256x64.

Withdrawn macro
===============

The block uses no fakeregfile_128x64. The label tables are in
fakeregfile_64x64 and the code table in fakeram_256x64, 120 macros in all. The
build removes the withdrawn macro from its copy of the kit, and a check fails
if any netlist holds it. The macros' Liberty views are typical-only, and the
macro timing figures are estimates until SS views of the macros are available.

Status
======

The RTL, the benches and the layout scripts are being written. Nothing is
synthesized, placed or routed yet, and neither level is signed off. The
sizes, margins and power figures in these documents are derived from
estimates, and each will be replaced by its measured figure from the runs
recorded in runs/.
