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

Each figure names the run that gave it and the commit it was run on. R4 is
`make signoff` on a clean clone of 4708fdd (runs/signoff.rst): both levels'
layouts taken over from an earlier build of the same sources (no stage ran
again but the top's GDS merge), the sign-off command in full on the sector
and on the top, the hand-off and the project's own checks. The routed
databases of R4 are the same as those of R3 (e7bac7e). Paths through the memories
rest on their typical-only views and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core_clk, sector | 1.111 ns at SS | +62.6 ps setup (SS), +8.0 ps hold, both modes, all corners | sign-off R4 (4708fdd) |
| core_clk, top | 1.111 ns at SS | +163.2 ps setup (SS), +10.0 ps hold, both modes, all corners | sign-off R4 (4708fdd) |
| link_clk | 1.5625 ns | met at both levels | sign-off R4 (4708fdd) |
| across the hierarchy | met, flat | no propagated-clock result; ideal clocks: +71.7 ps setup, +11.7 ps hold | make check-flat-timing on R3's sign-off netlists (8e4af29, ad4a2d3) |
| placed timing | within 55 ps | +86.5 ps sector, +71.9 ps top, after setup repair at placement | runs/timing_closure.rst (8b45fbe) |
| sector size | about 126,000 cells (corrected plan), ceiling 252,000 | 125,982 logic cells, 140,831 placed | sign-off R4 (4708fdd) |
| top size | about 11,000 cells | 19,657 logic cells, 30,499 placed | sign-off R4 (4708fdd) |
| all cells | about 219,000 placed | 1,027,513 over both levels | sign-off R4 (4708fdd) |
| outlines | sector 44,800 um2, top 435,000 um2 | 44,764 um2, 434,726 um2 | sign-off R4 (4708fdd) |
| CELLS_PER_CYCLE | 6 to 8 | 8 | runs/first_synthesis.rst (3934e92) |
| event period | 360 cycles | 262 cycles | sign-off bench, test=workload, R4 (4708fdd) |
| event latency | 600 cycles | 541 cycles | sign-off bench, test=workload, R4 (4708fdd) |
| DRC | no rule beyond stock | none at either level (top: 888 of 4,440 windows drawn) | sign-off R4 (4708fdd); top alone D1 |
| SLVT share | at most 25% | 4.0% sector, 2.4% top | make check-vt, R4 (4708fdd) |
| utilization at start | 52% | 52.0% (59.0% routed) | make check-utilization, sign-off R4 (4708fdd) |
| top channels | at most 12 um | 10.82 um | make check-utilization, R4 (4708fdd) |
| static IR, sector | 0.5% | 0.463% (3.24 mV) | sign-off R4 (4708fdd) |
| static IR, top | 2.0% | 0.754% VDD, 1.251% VSS with each sector's current over its pins; sign-off reads 3.95% with it on one node (tool row) | make check-top-ir and sign-off, R4 (4708fdd) |
| static IR, both levels | 2.5% | 1.19% VDD, 1.71% VSS | sign-off and make check-top-ir, R4 (4708fdd); runs/top_ir.rst |
| idle power | at most 15% of sustained | 1.4% of standard-cell power (chip, TT) | make check-idle-power, R4 (4708fdd) |
| scan shift, every chain | passes | passes at both levels | make check-scan, R4 (4708fdd) |
| four-state reset | no control output unknown | passes at both levels | make check-reset-x, R4 (4708fdd) |
| coverage | 90% lines and branches | sector 99.7% / 98.6%, top 99.0% / 97.4% | sign-off R4 (4708fdd) |
| mutants | 26 of 30, 14 of 20 in control | sector 28 and 15, top 26 and 14 | sign-off R4 (4708fdd) |
| withdrawn macro | in no netlist | none | make check-withdrawn, R4 (4708fdd) |
| hand-off views | read back clean | all but the Liberty's arcs: no arc on scan_en (fixed in the views' script at 1395bf9, not yet rebuilt) | make check-views on R3's views (2cf3be6); views rewritten from R4's databases (1395bf9, runs/handoff.rst) |

## Status

Signed off: the sector (`SIGNOFF PASS topo_sector`, 28 checks, R4).

Not signed off: the top (`SIGNOFF OPEN topo_top`, 28 checks passed, open on
`ir` under its tool row, R4), and so the design as a whole. signoff/pending
lists each open item with its figure and cause:

- The sign-off drop check lumps each sector's current on one node at its
  centre and reads 3.95% at the top; the project's own network check
  stands in (0.754% and 1.251%, 1.19% and 1.71% with the sector's own drop).
- Flat timing across the hierarchy has no result with propagated clocks:
  the linked design's constraints take over 20 minutes and 10 GB in sta, and
  both sessions that got past them crashed in the timer. With ideal
  clocks its functional sessions pass.
- The hand-off Liberty of R4's layouts has no arc on scan_en, so the view
  check fails its arc read at both levels. The views' script now leaves
  scan_en free (1395bf9), and views written so from R4's databases pass
  that read; the views and the top are rebuilt at the next layout run, and
  the next `make signoff` must show the whole check passing.
- Release 1.0 has not been made: it needs that run on a clean clone and
  `signoff run --release` at both levels.

Closed: the specification with its review table, the reference model, the
whole RTL at full size, both testbenches, coverage and mutants at both
levels, constraints by mode, both levels through clock trees and routing to
GDS with no router violation and no DRC rule beyond stock (the top's DRC ran
to its end, alone in 73 minutes, run D1, and again in R4), the hand-off
target and its read-back check (which passes every read but the Liberty's
arcs), the memory plan and integration notes, and the project's own checks
but flat timing and the view check. The RTL is frozen: after this
point an RTL change needs a reason from a report, a review or a failing
test. The sector's planned size is corrected to about 126,000 cells with a
ceiling of 252,000 (specification, Size: the labeler's record line and
flush window, the resolver pipeline and the inverters on the scan flops'
outputs), and area recovery is later work.

Each figure comes from the commit named beside it; the README is current at
the commit that last changed it.

## Using it

The test command, which CI runs on every landing:

    make test

It runs sign-off's lock, design, bench and mutation checks at both levels,
synthesis, the sector through global placement with its layout gates, the
withdrawn-macro check, equivalence of the placed sector with its RTL, the
early sign-off runs of both levels, the floorplan and scan check and the
view check's bad case.

`make signoff` builds both levels to GDS from the committed files, runs the
sign-off command on the sector and then on the top, collects the hand-off
and runs the project's own checks. Every layout stage is keyed on the
content of its inputs, so a new checkout whose `build/` holds an earlier
build of the same sources goes straight to the sign-off runs. Measured in
R4 on this machine (15 cores, 48 GB, `SIGNOFF_CORES=15`):

| part | time | run (commit) |
|---|---|---|
| layout stages taken over from the kept build | under a minute | R4 (4708fdd) |
| sector sign-off run | 56 min | R4 (4708fdd) |
| top sign-off run, DRC its longest check | 70 min | R4 (4708fdd) |
| top DRC alone (888 windows, 15 side by side) | 73 min | D1 (layout of 1c9b7b1) |
| hand-off, with the top's views | 1 min | R4 (4708fdd) |
| project checks, flat timing stopped at its start | 54 min | R4 (4708fdd) |
| whole `make signoff` | 181 min | R4 (4708fdd) |

From an empty `build/` synthesis and both levels' layouts are built first.
`make handoff` collects GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode and
pin order of both levels, and `make check-views` reads each back. `make
help` lists the other targets.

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
