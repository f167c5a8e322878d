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

The routed top of sign-off run R12 (layout T24, RTL of b736559): sectors 0
to 3 in the north row, 4 to 7 mirrored in the south row, the spine of top
logic between them, four rows along each long edge for the link inputs, and
the output pins on the east edge. The routed sector is in
runs/images/topo_sector_route.png, and release 1.0's layouts in the same
folder with the suffix `_r6`.

## Targets and results

R12 is the last sign-off run, on the RTL of b736559 (the sector's RTL is
that of 97ce9c3), from an empty build on a new machine: the sector of
97ce9c3 and the top of e4724b1, whose layout adds the tree's skew aim and
the clock ECO of 32496fe, all with `--record`, so that `runs/signoff.csv`
holds its figures (the record Sign-off runs, section Run R12). R11 (RTL of
6ec9d33) and release 1.0 (R6, 9e15dbb) are beside it. Paths through the
memories rest on their typical-only views and are estimates.

| target | specification or limit | R12 (sector 97ce9c3, top e4724b1) | R11 (sector 8a6cc28, top dd3d69b) | release 1.0, R6 (9e15dbb) | measured by |
|---|---|---|---|---|---|
| core_clk, sector | 1.111 ns at SS | +59.1 ps setup (func, SS), +11.7 ps hold (FF) | +76.4 ps, +11.4 ps | +62.6 ps, +8.0 ps | sign-off |
| core_clk, top | 1.111 ns at SS | +68.8 ps setup (func, SS), +8.2 ps hold (FF) | +73.7 ps, +7.9 ps | +163.2 ps, +10.0 ps | sign-off |
| link_clk | 1.5625 ns | sector +139.7 ps setup (SS), +14.0 ps hold (FF); top +371.7 ps (func, SS), +13.9 ps (FF) | sector +139.3 ps, +13.9 ps; top +351.7 ps, +16.2 ps | +139.5 ps, +14.6 ps; +406.3 ps, +14.4 ps | make check-views |
| across the hierarchy | met, flat | met on R12's layouts: worst setup +59.0 ps (func SS), +138.8 ps across a sector boundary, worst hold +8.3 ps (FF), +24.8 ps at SS | +73.7 ps, +166.2 ps across, +7.9 ps hold | +58.9 ps, +229.7 ps, +10.0 ps | make check-flat-timing |
| placed timing | within about 5% of the period | +50.6 ps sector (S13), +61.1 ps top (T24), flow, routed | +69.4 ps, +56.5 ps | +86.5 ps, +71.9 ps placed | the flow's reports |
| sector size | about 26,000 cells planned; bar for 1.1: 95,000 | 94,458 logic cells, 117,826 placed | 94,764, 119,021 | 125,982, 140,831 | sign-off |
| top size | about 11,000 cells of its own planned, 22,000 in the limits (sign-off's bar 33,000) | 32,095 logic cells, 51,035 placed | 25,240, 42,122 | 19,657, 30,499 | sign-off |
| all cells | about 219,000 (plan) | 787,759 logic cells over both levels | 783,352 | 1,027,513 | sign-off |
| outlines | sector 44,800 um2, top 435,000 um2 | 36,370 um2 (239.9 x 151.6 um), 334,065 um2 (970.5 x 344.2 um, 2.82:1) | 36,380, 334,155 | 44,764, 434,726 | sign-off |
| CELLS_PER_CYCLE | 6 to 8 | 8 | 8 | 8 | the first synthesis record (3934e92) |
| event period | 360 cycles | 260 cycles (sector bench 262) | 260 | 262 | sign-off bench, test=workload |
| event latency | 600 cycles | 477 cycles | 539 | 541 | sign-off bench, test=workload |
| DRC | no rule beyond stock | none at either level | none | none | sign-off |
| SLVT share | at most 25% | 10.73% sector, 4.08% top | 10.79%, 2.44% | 4.0%, 2.4% | make check-vt |
| utilization at start | 52% | 52.04% (63.0% routed) | 52.06% | 52.0% | make check-utilization and sign-off |
| top channels | at most 12 um | 2.18 um | 2.19 um | 10.82 um | make check-utilization |
| clock skew | 5% of the period or 30 ps | sector core_clk 54.9 ps, top 40.5 ps at SS (bound 55.6 ps), the top with its skew aim and clock ECO (76.5 ps on T22 without) | 44.8 ps, 51.5 ps | 30.5 ps, 49.0 ps | make check-clock-tree |
| static IR, sector | 0.5% | 0.358% (2.50 mV) | 0.357% | 0.463% | sign-off |
| static IR, top | 2.0% | 1.657% VDD, 1.628% VSS with each sector's current over its pins; sign-off reads 3.95% and 4.34% with it on one terminal at the sector's centre (tool row) | 1.657%, 1.627% | 0.754%, 1.251% | make check-top-ir; sign-off's own check is open (tool row) |
| static IR, both levels | 2.5% | 2.00% VDD, 1.99% VSS | 2.00%, 1.98% | 1.19%, 1.71% | sign-off and make check-top-ir |
| idle power | at most 15% of sustained | 2.1% of standard-cell power (chip at TT: 6.9 of 321.9 mW) | 2.1% | 1.4% | make check-idle-power |
| scan shift, every chain | passes | both levels pass on R12's netlists (top in 113 s, chains of 1,360 to 26,768 flops) | passes | passes | make check-scan |
| four-state reset | no control output unknown | passes at both levels, gates and RTL | passes | passes | make check-reset-x |
| coverage | 90% lines and branches (sign-off limit) | sector 99.8% / 98.6%, top 99.4% / 97.9% | 98.8% / 97.5%, 99.3% / 97.8% | 99.7% / 98.6%, 99.0% / 97.4% | sign-off |
| mutants | 85% caught, 70% in control (sign-off limits) | sector 26 of 30 and 15 of 20, top 27 of 30 and 14 of 20 | 26 and 14, 26 and 16 | 28 and 15, 26 and 14 | sign-off |
| withdrawn macro | in no netlist | none | none | none | make check-withdrawn |
| crossing bounds | only crossings | 20 paths into the sector's first stages and 17 into the top's bounded reset pins, none inside one clock, both modes | 20 and 17 paths | not checked | make check-crossing-bounds |
| hand-off views | read back clean | 80 of 80 reads pass at both levels (LEF, GDS, Liberty at three corners, SPEF, constraints); the resolved constraints give the source's worst slack per clock and port group at every corner | 80 of 80 | 48 of 48 | make check-views |

## Status at this commit

Both levels of the RTL of b736559 went through the sign-off command in run
R12. The sector passes (`SIGNOFF PASS topo_sector`, 28 checks). The top ends
`SIGNOFF OPEN topo_top` with 28 checks passed, open only on the static drop
check, whose tool row in `signoff/pending` stays: the command puts each
sector's whole current on one terminal at its centre, where no M7 strap
runs, and reads 3.95% and 4.34%. `make check-top-ir` stands in with the
current spread over the sector's supply pins (1.657% and 1.628%, 2.00% and
1.99% with the sector's own drop, against 2.5%). Only SIGNOFF PASS counts,
so the top, and with it the design, is not signed off, and that tool row is
the one item between it and a pass. Every project check passes on R12's
layouts with its bad input failing.

97ce9c3 and b736559 mend the loss of complete events after runs of cut
events and where links disagree. In the sector a truncated event gives up
its table set in the cycle after the abort (its records are dropped, its
stale union, fold and bank writes run with the set's flags held clear), and
its status waits in the pending queue whatever the candidate port does, so
a run of cut events costs a cycle a word and a cycle an abort. At the top,
status words of every event pass the column stages at once and a sector's
end words are taken at its stage, so a held merge no longer stops a
sector's port; an event that every sector cut short is framed as soon as
the top knows it, ahead of older events; each held event brings the
deadline of those ahead of it forward by 18 cycles an event; a stage goes
on with the following event right after the named one's merged end word;
frames are read from a buffer, so the sorter takes the next event's
candidates at once; and a full sorter starts the frame. The top bench's
cut_run, cut_latency, cut_stairs and lone_whole cases and the sector bench's
backpressure case failed on the RTL of 6ec9d33 and 5fbed75 and pass now
(also in the sequence run, which holds them for sign-off), with every older
run: event period 260, latency 477 (was 539). The top's layout T24 takes a
skew aim of 30 ps for its tree (32496fe) and a clock ECO in its final stage
(flow/scripts/top_clock_branches.tcl, hooked in by e4724b1) that puts the
clock gates of columns 0 and 1, their leaf buffers and column 0's buffers
above them on RVT; the ECO finds them by query. The clock ECO of T21
(flow/scripts/top_clock_eco.tcl, which names two buffers of that layout)
stays in the tree and runs only in the build of dd3d69b. `.ci/run` on a
clean clone of bb87958 (empty home folder, empty `build/`) passed every step
in 10 minutes; the commits after it change only the README.

Weaknesses that stay open:

- The top has 32,095 logic cells, 1.5 times the 22,000 that the limits name
  as its plan and 905 under sign-off's bar of 33,000. This round added about
  6,900 (status flags of eight held events, the following event on the
  spine, an EVENT_ID field on the stream between stages, a frame buffer of
  15 entries and the effective deadlines).
- A FIFO backlog delays the `event_start` of every event behind it by about
  1.4 cycles a word, and the frame deadline counts from it, so the latency
  bound holds at the deadline only up to a backlog of 3 words. A run of N
  events cut after one word each leaves about 0.3 N words, and a sector
  whose start comes more than 64 cycles late (about 45 words) falls outside
  the mask. No bench sends such runs (review B1, B4).
- The stages judge earlier and later by EVENT_ID, so an event that opens
  after a higher EVENT_ID (links that skip events and start out of order,
  review B5) is framed without the late sector's candidates. Links whose
  EVENT_ID steps backwards (the sequence run's cut_then_whole does this) are
  framed in start order.
- Limits that no bench reaches: with eight events at once that some link
  may have sent whole, a new start waits, and its mask window shrinks by its
  wait; a status that reaches the formatter before its event's slot opens
  is dropped; a start that waits is dropped when its sector starts again; a
  late start of a replaced event opens it anew. Eight early frames back to
  back can hold the response queue full (review B10).
- Two whole events that open within 17 cycles of each other share the
  output: the older one's frame starts up to 18 cycles before its own
  deadline, which lowers the root count for which it is exact below 123.
- Mutation survivors without a test (R12's draws): at the sector the next
  event's word held as not waiting (0), link forwarding to queued unions
  (6), the union read address (17), a feature macro's write clock (26,
  likely equivalent), the gearbox's clear (92), the labeler's stall count
  restart (93), the configuration response take (95), a saturation constant
  of the LABEL_OVF count (100) and the labeling sequence's reset value
  (102); at the top an unreachable count bit (2), the fold queue's head
  discard (6), the idle gap (27) and five labeler and table survivors
  (92, 98, 101, 105, 106, 108). The top's proofs on its survivors were
  stopped for memory, so they rest on simulation alone.
- The loads that the labeler absorbs in any arrangement are small (the
  specification, section Overload), searched in 12,283 events on 5fbed75,
  not proved, with the link idle after each event. When the next event
  follows at once, the flush after an event gets no more than a row's 3
  stall cycles, and more than 9 chains of one bank that end in rows 30 and 31
  can drop runs (RUN_DROP). Events of 32 full-height stripes with 23 joins
  in one row drop for this reason, because 31 of the 32 chains that end in
  their last row go to one bank. The repository's load testbench leaves the
  link idle after each event and does not measure these drops.
- The engine's load testbench holds the next event's first word to 11
  cycles, where the specification and the RTL's assertion allow 12. Only
  events sent back to back reach 12, which that testbench does not send.
- The sector's skew at SS is 54.9 ps against the bound of 55.6 ps (R11 44.8
  ps); it passes with 0.7 ps to spare.
- The flat check times a gate's inputs one at a time, as sign-off does.
  Timed with joint switching, R9's resolver missed by 2.2 ps inside a sector.
- The top's drop with the sectors' current on their pins is 1.657% on VDD in
  R12, near the east edge of sectors 3 and 7.
- Both levels' global routing ends with several hundred tracks over (861 in
  the sector, 908 in the top), which the detailed router closes without a
  violation.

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
steps that go with them, the outlines, the mends of aa918dc and 5fbed75 with
their bench cases, the top's events kept apart by EVENT_ID (6ec9d33), the
mends for runs of cut events and links that disagree (97ce9c3, b736559), the
top's skew aim and clock ECO, the engine's load testbench, the crossing-bound check,
coverage in CI, and the records of this work.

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
R7). `.ci/run` on a clean clone of bb87958 with an empty home folder and an
empty `build/`, alone on a 15-core, 48 GB machine, passed every step in 10
min: the sector's function checks with coverage 382 s and the load
testbench 170 s, the top's function checks with coverage 460 s and its early
run 77 s, the build lane 319 s. Beside the top's sign-off run of R12, the
same on e4724b1 took 15 min.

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
| sector synthesis and layout to GDS, 8 threads | 7 min | R9 (614fadc) |
| top synthesis and layout to GDS, 8 threads | 4 min | R9 (614fadc) |
| sector sign-off run, 12 threads (rtl check 58 min) | 58 min | R9 (614fadc) |
| top sign-off run, 12 threads (DRC last, at 96 min) | 97 min | R9 (614fadc) |
| hand-off and project checks, four lanes | about 25 min | R9 (614fadc) |
| sector synthesis and layout to GDS, 8 threads | 10 min | R12 (97ce9c3) |
| sector sign-off run, 8 threads | 35 min | R12 (97ce9c3) |
| top synthesis and layout to GDS, 8 threads | 8 min | R12 (e4724b1) |
| top sign-off run, 12 threads (DRC 46 min of it) | 60 min | R12 (e4724b1) |
| hand-off and project checks, four lanes | about 40 min | R12 (e4724b1) |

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
