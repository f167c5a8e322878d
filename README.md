# Lirone-TOPO

Lirone-TOPO is the topological-cluster tau identifier of an endcap calorimeter
trigger ASIC. Eight identical sector partitions (`topo_sector`) each label one
32 x 64 grid of trigger cells per event, eight cells a cycle, and measure every
cluster with one reciprocal. The top (`topo_top`) merges the sectors'
candidates along a spine, keeps the 16 most energetic and sends them east as
one frame per event. It is built in ASAP7 for 900 MHz at the SS corner, on a
memory release without fakeregfile_128x64: every label table lives in
fakeregfile_64x64, 120 macros in all.

![placed top](runs/images/topo_top_place.png)

The top after placement: sectors 0 to 3 in the north row, 4 to 7 mirrored in
the south row, the spine between them and the output pins on the east edge.

## Targets and results

Each figure names the run that gave it and the commit it was run on. Nothing
is routed yet, so no figure here is a sign-off figure. Placement slacks are at
the slow corner with ideal clocks, and paths through the typical-only SRAM
views are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core_clk, sector | 1.111 ns; placement within 55 ps | +86.5 ps WNS after setup repair on the legal placement | runs/timing_closure.rst (8b45fbe) |
| core_clk, top | 1.111 ns; placement within 55 ps | +71.9 ps WNS after setup repair on the legal placement | runs/timing_closure.rst (8b45fbe) |
| link_clk | 1.5625 ns | +406 ps sector, +340 ps top | runs/timing_closure.rst (3802682) |
| sector size | about 26,000 cells | 126,976 cells after synthesis: open | runs/timing_closure.rst (3802682) |
| top size | about 11,000 cells | 20,660 cells after synthesis | runs/timing_closure.rst (3802682) |
| CELLS_PER_CYCLE | 6 to 8 | 8 | runs/first_synthesis.rst (3934e92) |
| event period | 360 cycles | 262 cycles (sector and top sustained runs) | sign-off bench check, test=workload (038b2b5) |
| event latency | 600 cycles | 541 cycles (top sustained run) | sign-off bench check, test=workload (038b2b5) |
| SLVT share | at most 25% | 12.1% of sector cells after synthesis, 4.5% after placement | runs/timing_closure.rst (3802682) |
| sector utilization at start | 52% | 52% (58.3% after scan, taps and repair) | runs/timing_closure.rst (3802682) |
| top channels | at most 12 um | 10.8 um | runs/top_floorplan.rst (64ed23b) |
| withdrawn macro | in no netlist | none in the synthesized and placed netlists | make check-withdrawn |
| mutants | 26 of 30, 14 of 20 in control | sector 28 and 15; top 25 and 14, one short | sign-off mutation check (038b2b5) |
| idle power, IR drop, hold, routing | see the specification | not measured yet | |

## Status

Closed: the specification with its review table, the reference model, the
whole RTL at full size, both testbenches (11 sector runs and 12 top runs, all
passing), the mutation check at both levels, constraints by mode, synthesis,
equivalence of the placed sector with its RTL, and both levels placed on
their designed floorplans.

Open:

- The sector is 4.9 times its planned size, over the specification's ceiling
  of 52,000 cells. The labeler (59,700 cells) and the resolver (35,500) hold
  most of it (runs/timing_closure.rst, runs/first_synthesis.rst).
- Clock trees, routing, GDS, hand-off views, IR drop, the scan-shift and
  four-state simulations, idle power and the full sign-off run come next.
  The open items are listed in signoff/pending.

Each figure comes from the commit named beside it; the README is current at the commit that last changed it.

## Using it

The test command, which CI runs on every landing:

    make test

It runs sign-off's lock, design, bench and mutation checks at both levels,
synthesis, the sector through global placement with its layout gates, the
withdrawn-macro check, equivalence of the placed
sector with its RTL, the early sign-off runs of both levels and the
floorplan and scan check. `make help` lists the other targets.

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
