Sector floorplan on a stand-in netlist
======================================

Before the sector RTL existed we built the floorplan, grid, scan swap and
placement scripts on a stand-in: the real ports of ``topo_sector``, the 15
memory wrappers with the instance names of the memory plan, and plain
pipelined logic between them. Synthesis gave 20,456 cells and 6,836.8 um2
including the macros (3,979.4 um2). The stand-in and its netlist stay in
``build/layout_stub``; nothing of it is in the repository.

Floorplan
---------

The core is sized by the flow at 52% of the netlist's area with an aspect of
1.6 (``CORE_UTILIZATION``, ``CORE_ASPECT_RATIO = 0.625``). All 15 macros stand
along the link edge, so the logic has one unbroken region below them:

- the FIFO pair back to back at the middle of the link edge, the low word with
  its pins west and the high word (MY) with its pins east
- the code table in the same 16.7 um column right below the pair, pins east
- each bank as two columns of three (merge, feature A, feature B), parity 0
  at the core edge and parity 1 inside, pins towards the middle (bank 0 MY,
  bank 1 R0), with a 19 um logic channel between the columns

The code table could not stand beside the pair on the link edge. At 145 um
of core width the pair, the table and two pin channels of 18 um do not fit
between the banks. Every gap beside a macro is either under two halos (no
rows at all) or at least 14 um of rows plus the halos, so no row is left
without taps. The tap script also removes any row segment under 14 um that
is left, and reported none here.

First placement
---------------

============================  ==================  ==================
Figure                        stand-in SDC        project func SDC
============================  ==================  ==================
die (um)                      150.214 x 95.504    150.214 x 95.504
core (um)                     145.854 x 90.990    145.854 x 90.990
utilization at start          52.1%               52.1%
after scan, ties and taps     55.7%               55.7%
cells placed                  25,536              25,579
global placement overflow     0.099               0.098
core_clk WNS / TNS, global    -151.0 / -828.3 ps  -41.1 / -95.1 ps
core_clk WNS, detailed        +11.3 ps            +15.7 ps
link_clk WNS, detailed        +468 ps             +468 ps
whole run                     50 s, 0.54 GB       50 s, 0.54 GB
============================  ==================  ==================

The global-placement figures are before any repair. The detailed figures are
after the flow's resize step and legalisation, with scan flops, the clock gate,
5% derates and the uncertainty of the constraints, at the slow corner.

Not checked here: routing, the power grid's IR drop and the grid's DRC.
