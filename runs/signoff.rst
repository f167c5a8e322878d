Sign-off runs
=============

``make signoff`` was run on a clean clone of commit a5f6301, with an empty
home folder and ``build/`` linked to a fresh folder. It synthesized both
levels, laid out the sector to GDS on 8 threads, wrote its views one corner a
session, ran ``signoff run`` on the whole sector, laid out the top to GDS and
ran ``signoff run`` on the whole top, then the hand-off views and the
project's own checks. Both modes (``func`` and ``shift``) and the three
corners (SS, TT, FF) were checked at each level. This is run R1 below.

Sector, run R1 (a5f6301)
------------------------

The verdict was SIGNOFF FAIL, with 23 checks passed. What failed:

============  ===================================================================  ========================================
Check         Sign-off's line                                                      Cause and fix
============  ===================================================================  ========================================
size (open)   1.2598e+05 cells (at most 78000)                                     the labeler and resolver, listed in
                                                                                   signoff/pending since the trial netlist
ir            drop/VDD: 1.1449 % (at most 0.5), 8.01 mV at clkbuf_leaf_659         M5 straps every 5.4 um left 2.7 um of
                                                                                   rail to the nearest strap, and each
                                                                                   memory's 2 mW came up through a few vias:
                                                                                   M5 and M6 every 2.7 um and M5 over the
                                                                                   memories every 1.35 um (5014851)
clocks        slew/func/TT: 123.81 ps (at most 60) at u_engine.u_bank0.            memory clock pins hung on register leaves
              b_result[137]$_DFF_P_/CLK; 260 of 25972 pins over                    slowed those leaves: each memory gets its
                                                                                   own buffer from the net above (aef968b)
electrical    slew/func/SS: worst rebuffer1633/A 0.3202 ns (at most 0.32)          repair had no margin: 10% below the slew
                                                                                   and load limits (aef968b)
gatesim       synth/test=directed: BENCH FAIL: 1819.2 ns: response to read of      the bench reads CODE_DATA before the code
              08: data 30a3, expected 0000                                         table is written, which the interface
                                                                                   leaves undefined; the netlists start
                                                                                   from random memory contents
record        no runs/signoff.csv                                                  the figures are recorded with the run
                                                                                   after these fixes
============  ===================================================================  ========================================

Passed: lock, design, placement, structure, bench (15 of 15), grid,
crossings, equiv, coverage (4 of 4), macros, lvs, power, parasitics, slack
(36 of 36), corners, rtl, routing, drc, mutants, sdc and the rest. Figures:

=============================  ===========================
Figure                         R1
=============================  ===========================
setup slack, func, SS          +49.7 ps
setup slack, shift, SS         +122.2 ps
hold slack (worst, FF)         +11.1 ps
clock latency / skew           280 ps / 60.3 ps
clock slew at registers (TT)   123.8 ps (limit 60)
power at TT (workload)         148.8 mW, 101.0 mW of it in the memories
static drop                    1.19% (8.36 mV on VSS)
placed cells / utilization     142,140 / 59.3%
wire length / vias             909 mm / 1,462,833
mutants                        93.3%, 75% in control
bench_event_cycles             262
=============================  ===========================
