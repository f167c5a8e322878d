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

The routed top of sign-off run R8 on main: sectors 0 to 3 in the north row,
4 to 7 mirrored in the south row, the spine of top logic between them, four
rows along each long edge for the link inputs, and the output pins on the
east edge. The routed sector is in runs/images/topo_sector_route.png, and
release 1.0's layouts in the same folder with the suffix `_r6`.

## Targets and results

R8 is the sign-off run of main for release 1.1: the area sector and the top
on its derived outline, each through the sign-off command in full, then the
hand-off and every project check, on the working build of dc8a9dc with the pending rows of 43d9910 (the
record Sign-off runs, section Run R8). It is a rehearsal, not the release
run, which builds from an empty folder on a clean clone. Release 1.0 (R6,
9e15dbb) is beside it. Paths through the memories rest on their
typical-only views and are estimates.

| target | specification or limit | main, R8 | release 1.0, R6 (9e15dbb) | measured by |
|---|---|---|---|---|
| core_clk, sector | 1.111 ns at SS | +109.0 ps setup (func, SS), +12.2 ps hold (FF) | +62.6 ps, +8.0 ps | sign-off |
| core_clk, top | 1.111 ns at SS | +123.9 ps setup (func, SS), +8.8 ps hold (FF) | +163.2 ps, +10.0 ps | sign-off |
| link_clk | 1.5625 ns | sector +140.1 ps setup (SS), +14.7 ps hold (FF); top, into the sectors' views, +439.2 ps setup (SS), +12.9 ps hold (FF) | +139.5 ps, +14.6 ps; +406.3 ps, +14.4 ps | make check-views |
| across the hierarchy | met, flat | all four sessions met with propagated clocks; worst setup +9.8 ps (func, SS, inside a sector), worst hold +4.3 ps (FF, inside a sector); across a sector boundary +205.8 ps setup and +12.3 ps hold | +58.9 ps, +10.0 ps; +229.7 ps, +14.3 ps | make check-flat-timing |
| placed timing | within about 5% of the period | +102.6 ps sector (flow, routed), +88.6 ps top placed | +86.5 ps, +71.9 ps placed | the flow's reports (S9, T16) |
| sector size | about 26,000 cells planned; bar for 1.1: 95,000 | 93,857 logic cells, 119,250 placed | 125,982, 140,831 | sign-off |
| top size | about 11,000 cells of its own planned, ceiling 22,000 | 19,814 logic cells, 33,463 placed | 19,657, 30,499 | sign-off |
| all cells | about 219,000 (plan) | 770,670 logic cells over both levels | 1,027,513 | sign-off |
| outlines | sector 44,800 um2, top 435,000 um2 | 36,242 um2 (239.5 x 151.3 um), 332,967 um2 (968.9 x 343.7 um, 2.82:1) | 44,764, 434,726 | sign-off |
| CELLS_PER_CYCLE | 6 to 8 | 8 | 8 | the first synthesis record (3934e92) |
| event period | 360 cycles | 262 cycles | 262 | sign-off bench, test=workload |
| event latency | 600 cycles | 541 cycles | 541 | sign-off bench, test=workload |
| DRC | no rule beyond stock | none at either level (top: 679 of 3,395 windows drawn) | none | sign-off |
| SLVT share | at most 25% | 10.2% sector, 1.2% top | 4.0%, 2.4% | make check-vt |
| utilization at start | 52% | 52.05% (63.6% routed) | 52.0% (59.0%) | make check-utilization and sign-off |
| top channels | at most 12 um | 2.17 um | 10.82 um | make check-utilization |
| clock skew | 5% of the period or 30 ps | sector core_clk 40.9 ps, top 33.9 ps at SS (bound 55.6 ps) | 30.5 ps, 49.0 ps | make check-clock-tree |
| static IR, sector | 0.5% | 0.354% (2.48 mV) | 0.463% | sign-off |
| static IR, top | 2.0% | 1.023% VDD, 1.653% VSS with each sector's current over its pins; sign-off reads 4.18% and 4.32% with it on one terminal at the sector's centre (tool row) | 0.754% VDD, 1.251% VSS | make check-top-ir; sign-off's own check is open (tool row) |
| static IR, both levels | 2.5% | 1.37% VDD, 2.01% VSS | 1.19% VDD, 1.71% VSS | sign-off and make check-top-ir |
| idle power | at most 15% of sustained | 2.1% of standard-cell power (chip at TT: 6.8 of 326.5 mW) | 1.4% | make check-idle-power |
| scan shift, every chain | passes | passes at both levels (top chains of 1,360 and 26,271 to 26,312 flops) | passes | make check-scan |
| four-state reset | no control output unknown | passes at both levels, gates and RTL | passes | make check-reset-x |
| coverage | 90% lines and branches (sign-off limit) | sector 99.9% / 99.0%, top 99.3% / 98.1% | 99.7% / 98.6%, 99.0% / 97.4% | sign-off |
| mutants | 85% caught, 70% in control (sign-off limits) | sector 27 of 30 and 14 of 20, top 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20, 26 of 30 and 14 of 20 | sign-off |
| withdrawn macro | in no netlist | none | none | make check-withdrawn |
| crossing bounds | only crossings | 20 paths into the sector's first stages and 17 into the top's bounded reset pins, none inside one clock, both modes | not checked | make check-crossing-bounds |
| hand-off views | read back clean | 80 of 80 reads pass at both levels (LEF, GDS, Liberty at three corners, SPEF, constraints); the resolved constraints give the source's worst slack per clock and port group at every corner | 48 of 48 | make check-views |

## Status at this commit

Nothing on main is signed off yet. The sector's sign-off run ends
`SIGNOFF OPEN topo_sector` (28 checks passed), open only on the record
check: `runs/signoff.csv` holds release 1.0's figures until the 1.1 release
run renews it with `--record` (the row `topo_sector:record` in
`signoff/pending`). The top's run ends `SIGNOFF OPEN topo_top` (27 passed),
open on the same record row (`topo_top:record`), on its levels check, which
waits for the sector's own run to say PASS, and on the static drop under its
tool row. That check still puts each sector's whole current on one terminal
at the sector's centre, where no M7 strap of the top runs, and reads
4.18% on VDD and 4.32% on VSS. `make check-top-ir` stands in, with the
current spread over the sectors' supply pins.

Closed for release 1.1 at this commit: the area RTL (reviewed, findings C1
to C7), the sector at 93,857 logic cells, the sector's and the top's
outlines derived in the specification and built, both levels through the
sign-off command, the hand-off, every project check, the engine's load
testbench with the review's cases, and the crossing-bound check. Open: the
release run itself (`make signoff` from an empty build on a clean clone,
then `--release` at both levels), which renews `runs/signoff.csv`.

Weaknesses that stay open:

- The top's mutation check passes, but its follow-up on the survivors was
  stopped by the kernel for memory (R7 measured its two proofs at about 30
  and 24 GB side by side), so the survivors rest on simulation alone.
- Global routing of the top ends one track over on M2 in the stage of
  column 2, which the detailed router closes without a violation (the record
  Top outline of release 1.1). The sector's global routing ends 832 tracks
  over, also closed by the detailed router.
- Flat timing reads +9.8 ps on a resolver path inside a sector that reads
  +181.9 ps in the sector alone with its full parasitics: in the flat session
  each full adder on it is 7 to 10 ps slower. The cause is not traced; the
  flat session reads the sector's inner nets reduced.

## Release 1.0

Release 1.0 is the design as built by R6 on commit 9e15dbb, and
`git checkout 9e15dbb` followed by `make signoff` rebuilds it. In R6 the
sector signs off (`SIGNOFF PASS topo_sector`, 28 checks, and the same with
`--release`), and the top ends `SIGNOFF OPEN topo_top` (28 passed) and
`SIGNOFF FAIL topo_top` with `--release`, each on the static drop check
alone under its tool row. Its sector had 125,982 logic cells on a
266.3 x 168.1 um die, and its top a 1102.0 x 394.5 um die.

Main differs from 1.0 in the sector's RTL for area (the record Area
recovery of the sector), synthesis clock gates in the sector, the layout
steps that go with them, the outlines, the engine's load testbench, the
crossing-bound check, and the records of this work.

## Using it

The test command, which CI runs on every landing:

    make test

It runs sign-off's lock, design, bench, coverage and mutation checks at both levels,
synthesis, the sector through global placement with its layout gates, the
withdrawn-macro check, equivalence of the placed sector with its RTL, the
early sign-off runs of both levels, the floorplan and scan check, the bad
cases of the view and crossing-bound checks, and the engine's load
testbench with the review's cases. The steps run in three lanes side by side, 15
threads in all: the build of the sector with the checks that read it, the
sector's function checks with the engine's load testbench, and the top's
function checks with its early run.
Each step writes its own log under `build/test`, and the logs are printed
in order at the end with the list of steps that failed. The top's mutation
check holds each of its processes to 8 GB, so its two proofs on the
survivors, which need more memory than the machine has, stop within two
minutes and the survivors rest on simulation alone. It gives the same
verdict and survivors as the run without a limit (the record Sign-off runs,
R7). `.ci/run` on a clean clone of 988dfa9 with an empty home folder and an
empty `build/`, alone on a 15-core, 48 GB machine, passed every step in
7 min (the sector's function checks 384 s and the load testbench 39 s, the
top's function checks 239 s and its early run 61 s, the build lane about
290 s), where the steps one after another had taken 55 min on 8bc7b89.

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
| sector synthesis and layout to GDS, 8 threads | 5 min | R8 |
| top layout to GDS, 8 threads | 2 min | R8 |
| sector sign-off run, 12 threads | 23 min | R8 |
| top sign-off run, 14 threads (DRC 32 min of it) | 35 min | R8 |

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
| check-crossing-bounds | every path that a crossing bound covers is a crossing or a raw reset | Constraints as layout and sign-off read them |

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
