# Lirone-TOPO

Lirone-TOPO is the topological-cluster tau identifier of an endcap calorimeter
trigger ASIC. Eight identical sector partitions (`topo_sector`) each label one
32 x 64 grid of trigger cells per event, eight cells a cycle, and measure every
cluster with one reciprocal. The top (`topo_top`) merges the sectors'
candidates along a spine, keeps the 16 most energetic and sends them east as
one frame per event. It is built in ASAP7 for 900 MHz at the SS corner, on a
memory release without fakeregfile_128x64: every label table lives in
fakeregfile_64x64, 120 macros in all.

![routed top](runs/images/topo_top_route.png)

The routed top: sectors 0 to 3 in the north row, 4 to 7 mirrored in the
south row, the spine of top logic between them, a strip of rows along each
long edge for the link clock, and the output pins on the east edge. The
routed sector is in runs/images/topo_sector_route.png.

## Targets and results

Each figure names the run that gave it and the commit it was run on. R1 is
the `make signoff` run on a clean clone of a5f6301 (runs/signoff.rst): both
levels to GDS, the sign-off command in full on each, then the project's own
checks. The fixes that R1 asked for are committed after it, and their own
figures name the runs that measured them. Paths through the memories rest on
their typical-only views and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core_clk, sector | 1.111 ns at SS | +49.7 ps setup (SS), +11.1 ps hold (FF), both modes, all corners | sign-off R1 (a5f6301) |
| core_clk, top | 1.111 ns at SS | +320.5 ps setup (SS), +9.5 ps hold (FF), both modes, all corners | sign-off R1 (a5f6301) |
| link_clk | 1.5625 ns | met at both levels in R1 | sign-off R1 (a5f6301) |
| placed timing | within 55 ps | +86.5 ps sector, +71.9 ps top, after setup repair at placement | runs/timing_closure.rst (8b45fbe) |
| sector size | about 26,000 cells; check allows 78,000 | 125,982 logic cells, 142,140 placed: open | sign-off R1 (a5f6301) |
| top size | about 11,000 cells | 33,146 placed cells (routed) | runs/project_checks.rst (routed top of d85febc) |
| CELLS_PER_CYCLE | 6 to 8 | 8 | runs/first_synthesis.rst (3934e92) |
| event period | 360 cycles | 262 cycles | sign-off bench, test=workload, R1 (a5f6301) |
| event latency | 600 cycles | 541 cycles (top sustained run) | sign-off bench check, test=workload (038b2b5) |
| SLVT share | at most 25% | 3.9% sector, 2.8% top | runs/project_checks.rst (70cc4c3) |
| utilization at start | 52% | 52.0% (59.9% routed) | runs/project_checks.rst (70cc4c3) |
| top channels | at most 12 um | 10.8 um | runs/project_checks.rst (70cc4c3) |
| static IR, sector | 0.5% | 1.19% in R1: missed; the denser grid of 5014851 is not yet measured | sign-off R1 (a5f6301) |
| static IR, top | 2.0% | 6.0% at a sector's centre in sign-off (its whole current on one node: tool row); 0.79% VDD, 1.29% VSS with the sectors' current spread over their pins | sign-off R1; runs/top_ir.rst (43bf6d2) |
| idle power | at most 15% of sustained | 1.4% of standard-cell power (chip, TT) | runs/idle_power.rst (7a18a34) |
| scan shift, every chain | passes | passes at both levels, 8 chains | runs/gate_simulation.rst (e75f9dd) |
| four-state reset | no control output unknown | passes at both levels | runs/gate_simulation.rst (e75f9dd) |
| coverage | 90% lines and branches | sector 99.7% / 98.6%, top 99.0% / 97.4% | runs/coverage.rst (e9d8c88) |
| mutants | 26 of 30, 14 of 20 in control | sector 28 and 15; top 26 and 14 | runs/coverage.rst (5014851) |
| withdrawn macro | in no netlist | none in the synthesized, placed and routed netlists | make check-withdrawn |

## Status

Closed: the specification with its review table, the reference model, the
whole RTL at full size, both testbenches, coverage and mutants at both
levels, constraints by mode, both levels through clock trees and routing to
GDS with no router violation, the hand-off views, the full sign-off runs at
both levels, and the project's own checks (scan shift, four-state reset,
idle power, Vt share, utilization, clock trees, flat timing, the top's drop
with spread sector current). The RTL is frozen: after this point an RTL change
needs a reason from a report, a review or a failing test.

Not signed off. Open (signoff/pending lists each with its figure):

- The sector is 4.9 times its planned size, over the specification's ceiling
  of 52,000 cells. The labeler and the resolver hold most of it.
- R1 missed, and commits after it address: the sector's drop (1.19% against
  0.5%), its clock slew at 260 register pins beside memories (124 ps against
  60 ps at TT), one slew of 320.2 ps against 320 ps, 32 slews on the top's
  scan enable tree, and the gate simulations (a bench read of an unwritten
  code-table word at the sector, and assertions checked before reset at the
  top). The second `make signoff` run on the fixed commit was started and its
  result is in runs/signoff.rst as far as it had come.
- The sign-off drop check lumps each sector's current on one node at the
  top, which reads 6.0%; the project's own network check stands in.
- The project's skew check reads 66.6 ps on the sector's core_clk at SS
  against its own 55.6 ps bound (sign-off's clock checks pass).

Each figure comes from the commit named beside it; the README is current at the commit that last changed it.

## Using it

The test command, which CI runs on every landing:

    make test

It runs sign-off's lock, design, bench and mutation checks at both levels,
synthesis, the sector through global placement with its layout gates, the
withdrawn-macro check, equivalence of the placed sector with its RTL, the
early sign-off runs of both levels and the floorplan and scan check.
`make signoff` rebuilds both levels to GDS from the committed files and runs
the sign-off command and the project's own checks (about two and a half
hours on 15 cores), and `make handoff` collects GDS, LEF, Liberty, netlist,
SPEF, SDC and pin order of both levels. `make help` lists the other
targets.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. The EDA tools that each step uses, with
their versions, are in tools/README.rst. `build/` holds every result and is
rebuilt from the committed files.

| folder | holds |
|---|---|
| rtl/ | the RTL: common wrappers and package, the sector, the top |
| model/, tb/ | the reference model and the sector and top testbenches |
| tests/ | directed cases and the units' own tests |
| constraints/ | constraints of each level by mode |
| flow/ | layout settings and scripts of each level |
| scripts/ | the project's own checks and helpers |
| tools/ | what names the EDA tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, memory plan, review table, integration notes |
| runs/ | run records and layout pictures |
