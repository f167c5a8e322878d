# Lirone-TOPO

Lirone-TOPO is the topological-cluster tau identifier of an endcap calorimeter
trigger ASIC. Eight identical sector partitions (`topo_sector`) each label one
32 x 64 grid of trigger cells per event, eight cells a cycle, and measure every
cluster with one reciprocal. The top (`topo_top`) merges the sectors'
candidates along a spine, keeps the 16 most energetic and sends them east as
one frame per event. It is built in ASAP7 for 900 MHz at the SS corner, on a
memory release without fakeregfile_128x64: every label table lives in
fakeregfile_64x64, and the die holds 120 macros in all.

![routed top](runs/images/topo_top_route.png)

The routed top of the release run R6: sectors 0 to 3 in the north row, 4 to 7
mirrored in the south row, the spine of top logic between them, a strip of
rows along each long edge for the link clock, and the output pins on the
east edge. The routed sector is in runs/images/topo_sector_route.png.

## Targets and results

R6 is the release run: `make signoff` on a clean clone of 9e15dbb with
`build/` linked to an empty folder on a new machine, alone on it, then
`signoff run --release` at both levels on the same build (the record Sign-off
runs, section Release run R6). It built both levels from the committed files,
ran the sign-off command in full on the sector and the top, collected the
hand-off and ran every project check. Paths through the memories rest on
their typical-only views and are estimates.

| target | specification or limit | measured | run (commit) |
|---|---|---|---|
| core_clk, sector | 1.111 ns at SS | +62.6 ps setup (func, SS), +8.0 ps hold (FF), both modes, all corners | sign-off, R6 (9e15dbb) |
| core_clk, top | 1.111 ns at SS | +163.2 ps setup (func, SS), +10.0 ps hold (FF), both modes, all corners | sign-off, R6 (9e15dbb) |
| link_clk | 1.5625 ns | sector +139.5 ps setup (SS), +14.6 ps hold (FF); top, into the sectors' views, +406.3 ps setup (SS), +14.4 ps hold (FF) | make check-views, R6 (9e15dbb) |
| across the hierarchy | met, flat | all four sessions met with propagated clocks; worst setup +58.9 ps (func, SS, inside a sector), worst hold +10.0 ps (FF, inside the top), across a sector boundary +229.7 ps setup and +14.3 ps hold | make check-flat-timing, R6 (9e15dbb) |
| placed timing | within 55 ps | +86.5 ps sector, +71.9 ps top, after setup repair at placement | the record Placed timing after the engine fixes (8b45fbe) |
| sector size | about 126,000 cells (corrected plan), ceiling 252,000 | 125,982 logic cells, 140,831 placed | sign-off, R6 (9e15dbb) |
| top size | about 11,000 cells of its own planned, ceiling 22,000 | 19,657 logic cells, 30,499 placed | sign-off, R6 (9e15dbb) |
| all cells | about 1.03 million logic cells (corrected plan) | 1,027,513 logic cells over both levels | sign-off, R6 (9e15dbb) |
| outlines | sector 44,800 um2, top 435,000 um2 | 44,764 um2, 434,726 um2 | sign-off, R6 (9e15dbb) |
| CELLS_PER_CYCLE | 6 to 8 | 8 | the first synthesis record (3934e92) |
| event period | 360 cycles | 262 cycles | sign-off bench, test=workload, R6 (9e15dbb) |
| event latency | 600 cycles | 541 cycles | sign-off bench, test=workload, R6 (9e15dbb) |
| DRC | no rule beyond stock | none at either level (top: 888 of 4,440 windows drawn) | sign-off, R6 (9e15dbb) |
| SLVT share | at most 25% | 4.0% sector, 2.4% top | make check-vt, R6 (9e15dbb) |
| utilization at start | 52% | 52.0% (59.0% routed) | make check-utilization and sign-off, R6 (9e15dbb) |
| top channels | at most 12 um | 10.82 um | make check-utilization, R6 (9e15dbb) |
| clock skew | 5% of the period or 30 ps | sector core_clk 30.5 ps, top 49.0 ps at SS (bound 55.6 ps) | make check-clock-tree, R6 (9e15dbb) |
| static IR, sector | 0.5% | 0.463% (3.24 mV) | sign-off, R6 (9e15dbb) |
| static IR, top | 2.0% | 0.754% VDD, 1.251% VSS with each sector's current over its pins; sign-off reads 3.95% with it on one terminal at the sector's centre (tool row) | make check-top-ir and sign-off, R6 (9e15dbb) |
| static IR, both levels | 2.5% | 1.19% VDD, 1.71% VSS | sign-off and make check-top-ir, R6 (9e15dbb) |
| idle power | at most 15% of sustained | 1.4% of standard-cell power (chip at TT: 5.4 of 398.8 mW) | make check-idle-power, R6 (9e15dbb) |
| scan shift, every chain | passes | passes at both levels | make check-scan, R6 (9e15dbb) |
| four-state reset | no control output unknown | passes at both levels | make check-reset-x, R6 (9e15dbb) |
| coverage | 90% lines and branches (sign-off limit) | sector 99.7% / 98.6%, top 99.0% / 97.4% | sign-off, R6 (9e15dbb) |
| mutants | 85% caught, 70% in control (sign-off limits) | sector 28 of 30 and 15 of 20, top 26 of 30 and 14 of 20 | sign-off, R6 (9e15dbb) |
| withdrawn macro | in no netlist | none | make check-withdrawn, R6 (9e15dbb) |
| hand-off views | read back clean | 48 of 48 reads pass at both levels; the resolved constraints give the source's worst slack per clock and port group | make check-views, R6 (9e15dbb) |

## Release 1.0

Release 1.0 is the design as built by R6 on commit 9e15dbb, and
`git checkout 9e15dbb` followed by `make signoff` rebuilds it. Main has since
moved on toward release 1.1 (next section), so its RTL, synthesis and layout
are no longer those of 1.0.

Signed off: the sector. R6's sign-off run gives `SIGNOFF PASS topo_sector`
(28 checks), and its `--release` run the same (29 checks, the record
among them).

Not signed off: the top, and so the design as a whole. Its sign-off run
ends `SIGNOFF OPEN topo_top` (28 checks passed) and its `--release` run
`SIGNOFF FAIL topo_top` (29 passed), each on the static drop check alone,
which is the one failure that `--release` lists. The check puts each
hardened sector's whole current (213 mA) on one terminal at the sector's
centre, on a line where no M7 strap of the top runs, and reads 3.95% on VDD
and 3.83% on VSS. In the layout a sector draws through 1,464 or 1,525
crossings of the top's M7 straps on each net. The project's network check,
with the current spread over them, reads 0.754% and 1.251% at the top, and
1.19% and 1.71% with the sector's own drop, against 2.5% (the record Static
drop of the top's grid with the sectors' current on their pins).
signoff/pending holds that row alone, as a fault of the tool.

One weakness shows in the top's runs: the mutation check passes, but its
follow-up on its survivors (equivalence, differences no output uses)
was stopped by the kernel for memory, so the survivors rest on simulation
alone (the record Sign-off runs, section Release run R6).

In the sustained workload of the top's testbench the die takes an event every
262 cycles (specification: 360) and sends each frame 541 cycles after
its event starts (specification: 600).

Closed: the specification with its review table, the reference model, the
whole RTL at full size, both testbenches, coverage and mutants at both
levels, constraints by mode, both levels through clock trees and routing to
GDS with no router violation and no DRC rule beyond stock, flat timing with
propagated clocks at SS and FF in both modes, the hand-off with its resolved
constraints and its read-back, the memory plan and integration notes, and
every project check. At 9e15dbb the sector's planned size was corrected to
about 126,000 cells (specification, Size).

## Toward release 1.1

Release 1.1 takes the sector back toward its planned size with the same
function, clocks, throughput and latency, on smaller outlines. The work so
far (the record Area recovery of the sector):

- Where the cells are: `make census` counts a synthesized netlist by group
  and kind. R6's sector held 126,976 cells, 61,142 in the labeler and
  35,494 in the resolver, with 20,571 inverters on register outputs.
- Synthesis turns the sector's register enables of 16 bits or more into
  clock gates (not in the link receiver, not at the top), and layout ties
  their test enable to `scan_en`, leaves `scan_en` free from the clock tree
  on so that its tree gets slew repair, and moves the drivers of nets near
  the slew limit to SLVT before the final database: 108,087 cells on the
  unchanged RTL.
- The RTL changes for area (commit 12c30bd), written into the specification
  first and reviewed (findings C1 to C7 in the review table): saturating
  partial records, line slots without labels, a 16-slot flush window whose
  stall may fall on any chunk, pair sums at their width, and a resolver that
  reads each root twice and keeps only E and the label in its list. Both
  locked benches pass unchanged, with an event every 262 cycles and frames
  541 cycles after the event starts, as in 1.0.
- Storing register complements (the free register policy) would save about
  14,000 cells more, but sign-off's register check then fails on most of the
  sector, so it is not used.

| figure | release 1.0 (R6, 9e15dbb) | main so far | run (commit) |
|---|---|---|---|
| sector cells from synthesis | 126,976 | 94,414 | synthesis, R7 (a985d5c) |
| sector logic cells (sign-off size) | 125,982 | 93,857 (bar 95,000) | sign-off, R7 (a985d5c) |
| sector placed cells | 140,831 | 119,250 | sign-off, R7 (a985d5c) |
| sector die | 266.3 x 168.1 um (44,764 um2) | 239.5 x 151.3 um (36,242 um2) | sign-off, R7 (a985d5c) |
| sector core_clk | +62.6 ps setup (func, SS), +8.0 ps hold (FF) | +109.0 ps setup, +12.2 ps hold | sign-off, R7 (a985d5c) |
| sector static drop | 0.463% | 0.354% | sign-off, R7 (a985d5c) |
| sector power, TT workload | 148.9 mW | 139.8 mW | sign-off, R7 (a985d5c) |
| sector mutants | 28 of 30, 15 of 20 | 27 of 30, 14 of 20 | sign-off, R7 (a985d5c) |
| top die, from the sector and the 1.0 channels | 1102.0 x 394.5 um | 994.8 x 361.0 um | layout, T10 (dcb4568) |
| top core_clk, flow after routing | +145.0 ps setup, +9.6 ps hold (T6) | +127.2 ps setup, +8.1 ps hold | layout, T10 (dcb4568) |

R7, the sector's sign-off run on a985d5c, passes 28 checks and is open only
on the record check, because `runs/signoff.csv` holds 1.0's figures until the
1.1 release run renews it (a row in `signoff/pending`). The routed sector of
R7 is in runs/images/topo_sector_route_r7.png. The top has been laid out on
the new sector (T10 in the first pass record) but not signed off, so the
targets table above keeps R6's top figures.

Open for 1.1: the outlines derived in the specification (the sector still
starts at 52% of the flow's own sizing, and the top takes its die from the
sector), the top's sign-off on the new sector, and the release run with
`--release` at both levels. Until then the design's release is 1.0.
The top's mutation check on the new RTL, run alone, passes (26 of 30, 14 of
20), but its follow-up on the survivors still runs out of memory: its two
proofs take about 54 GB together (the record Sign-off runs, R7).

## Using it

The test command, which CI runs on every landing:

    make test

It runs sign-off's lock, design, bench and mutation checks at both levels,
synthesis, the sector through global placement with its layout gates, the
withdrawn-macro check, equivalence of the placed sector with its RTL, the
early sign-off runs of both levels, the floorplan and scan check and the
view check's bad case. The steps run in three lanes side by side, 15
threads in all: the build of the sector with the checks that read it, the
sector's function checks, and the top's function checks with its early run.
Each step writes its own log under `build/test`, and the logs are printed
in order at the end with the list of steps that failed. The top's mutation
check holds each of its processes to 8 GB, so its two proofs on the
survivors, which need more memory than the machine has, stop within two
minutes and the survivors rest on simulation alone. It gives the same
verdict and survivors as the run without a limit (the record Sign-off runs,
R7). On a clean clone of 265b8fb with this Makefile and an empty `build/`,
alone on a 15-core, 48 GB machine, `make test` took 6 min (the sector's
function checks 353 s, the top's 226 s, the build lane 267 s), where the
steps one after another had taken 55 min on 8bc7b89.

`make signoff` builds both levels to GDS from the committed files, runs the
sign-off command on the sector and then on the top, collects the hand-off
and runs the project's own checks. Every layout stage is keyed on the
content of its inputs, so a new checkout whose `build/` holds an earlier
build of the same sources goes straight to the sign-off runs. Measured in
the release run R6 from an empty `build/` on a new machine (15 cores,
48 GB, `SIGNOFF_CORES=15`):

| part | time | run (commit) |
|---|---|---|
| sector synthesis and layout to GDS | 5 min | R6 (9e15dbb) |
| sector views, one corner a session | 43 s | R6 (9e15dbb) |
| sector sign-off run | 56 min | R6 (9e15dbb) |
| top layout to GDS | 3 min | R6 (9e15dbb) |
| top sign-off run (DRC 65 min of it) | 65 min | R6 (9e15dbb) |
| hand-off, with the resolved constraints | 3 min | R6 (9e15dbb) |
| project checks (idle power 22 min, views 17, clock trees 14, flat timing 4) | 71 min | R6 (9e15dbb) |
| whole `make signoff` | 204 min | R6 (9e15dbb) |
| `signoff run --release`, sector | 50 min | R6 (9e15dbb) |
| `signoff run --release`, top | 62 min | R6 (9e15dbb) |

`make handoff` collects the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner, the constraints of each mode as written and as
resolved on the routed layout, and the pin order of both levels. `make help`
lists the main targets. The project's own checks, each with a bad input
that must fail (`make NAME-broken`), and the records that explain them:

| target | checks | record |
|---|---|---|
| check-withdrawn | no netlist holds fakeregfile_128x64 | Sign-off runs |
| check-scan | a shift through every chain of both levels | Gate-level scan shift and reset simulations |
| check-reset-x | no control output unknown after reset, gates and RTL | Gate-level scan shift and reset simulations |
| check-top-ir | the top's drop with each sector's current on its pins | Static drop of the top's grid with the sectors' current on their pins |
| check-vt, check-utilization | SLVT share, start utilization and top channels | Project checks of the final layout and flat timing |
| check-clock-tree | skew at SS, TT and FF on the routed trees | Project checks of the final layout and flat timing |
| check-flat-timing | the top with its eight sectors linked, four propagated sessions | Project checks of the final layout and flat timing |
| check-idle-power | idle against sustained power | Idle power against sustained load |
| check-views | every hand-off view read back, resolved constraints against the source | Hand-off views and their read-back |

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. The EDA tools that each step uses, with
their versions, are in tools/README.rst. The layout pictures need
ImageMagick (Debian's imagemagick). `build/` holds every result and is
rebuilt from the committed files.

| folder | holds |
|---|---|
| rtl/ | the RTL: common wrappers and package, the sector, the top |
| model/, tb/ | the reference model and the sector and top testbenches |
| tests/ | directed cases and the units' own tests |
| constraints/ | constraints of each level by mode |
| flow/ | layout settings and scripts of each level |
| scripts/ | the project's own checks and their scripts |
| tools/ | what names the EDA tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, memory plan, review table, integration notes |
| runs/ | run records and layout pictures |
