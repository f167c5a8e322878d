Placed timing after the engine fixes
====================================

Once both benches passed, the sector's netlist no longer met the placed
timing target (core_clk WNS no worse than -55 ps at the slow corner, ideal
clocks, 5% derates, 33 ps of setup uncertainty). Each run below took the
committed RTL through synthesis and ``make layout-sector-place`` in a clean
checkout, read the worst path, and fixed its cause in the RTL or the
synthesis settings before the next run.

Sector
------

=========  ===========================================  ========  =====================  =========
Commit     Change before the run                        Cells     Detailed WNS / TNS     Failing
=========  ===========================================  ========  =====================  =========
9a4777e    new resolver formulas, registered root       n/a       -122.2 / -1151.9 ps    31
           search
cab0713    labeler faults fixed, 20-slot flush window   106,442   -103.0 ps              n/a
ffea98d    resolver pipeline deepened, labeler          124,972   -60.4 / -1048.3 ps     33
           sequence compare a cycle early
2c9ecba    resolver tile sums in one add                124,113   -68.2 / -2372.8 ps     81
3802682    12% derate between registers in synthesis    126,976   -37.1 / -134.4 ps      12
=========  ===========================================  ========  =====================  =========

The worst paths, in order: quotient copies of the reciprocal fanning out to
the product tiles; the labeler's sequence compare feeding hundreds of loads
into the segment ranges; then two runs whose worst path was a product tile
add that synthesis had built as a ripple of 30 full adders::

    u_engine.u_resolver.tile[1][3][0][8] -> 22 x FAx1 (CON) -> ... -> quarter[1][3][36]
    arrival 1073 ps, required 1036 ps, slack -68.2 ps

Synthesis sizes arithmetic against its own estimate of the layout, which ran
about 100 ps kinder than placement on these adders, so the last fix was a
setting: ``derate 0.12`` between registers in the synthesis script. It cost
2.3% more cells and brought the sector within the target, at -37.1 ps with
12 failing endpoints before clock tree synthesis and repair. Utilization at
the start was 52%, and 58.3% after the scan swap, taps and repair.

Top
---

The top was placed with the views of the sector run of 3802682.

=================================  ======================  =========
Run                                Detailed WNS / TNS      Failing
=================================  ======================  =========
sector of 2c9ecba, sorter split    -213.3 / -10,901.9 ps   109
sector of 3802682, derate          -81.5 / -1,411.2 ps     48
output register region (dropped)   -322.0 / -22,030.5 ps   81
=================================  ======================  =========

The top misses the -55 ps target. Of the 48 failing endpoints after the
derate, 35 are ``out_data`` outputs (worst -63.4 ps against the
specification's 450 ps outside the die), 9 are the sorter's new compare
flops, and 3 are scan ports of the sectors that functional mode still times
through the scan flops' SI pins (worst -81.5 ps, from ``u_sector3/scan_out[7]``
across the spine to ``u_sector7/scan_in[7]``). A region that held the output
register within 12 um of the east edge made it worse (-322 ps), because the
logic feeding that register stayed in the wider region, and was dropped.

Setup repair on the legal placement
-----------------------------------

Both levels had stopped after the flow's placement stages, which buffer for
slew and load but size nothing for slack before the clock tree. The missing
step was a setup repair on the legal placement (``flow/scripts/place_repair.tcl``,
ideal clocks, 10 ps setup margin, no Vt swap), followed by detailed placement.
It runs on the same netlists as the table above (RTL of 502405f), with the
repair corners (slow for setup, fast for hold) loaded, at commit 8b45fbe.

=========  ==============================  ==============================
Level      Before the repair               After the repair
=========  ==============================  ==============================
sector     -42.5 ps, TNS -788.2, 47 ends   +86.5 ps, 0 failing
top        35 failing endpoints            +71.9 ps, 0 failing
=========  ==============================  ==============================

At the sector the repair sized 54,637 cells (39,194 up), rebuilt 1,896 cones
and moved 2,768 buffers, for 0.6% less cell area. The top's output register,
whose ``QN`` drove the port through a weak inverter, was upsized along with
its buffers, and the scan ports between sectors were buffered. The top ran
with the sector's views from its placed database, since the routed sector did
not exist yet. These are still ideal-clock figures; the routed figures are in
the record First pass through clock trees and routing.

Not done
--------

The figures above are estimates at placement. The register files and the
code table have typical views only, so their paths are estimates too.
