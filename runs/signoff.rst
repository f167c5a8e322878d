Sign-off runs
=============

``make signoff`` was run on a clean clone of commit a5f6301, with an empty
home folder and ``build/`` linked to a fresh folder. It synthesized both
levels, laid out the sector to GDS on 8 threads, wrote its views one corner a
session, ran ``signoff run`` on the whole sector, laid out the top to GDS and
ran ``signoff run`` on the whole top. Both modes (``func`` and ``shift``) and
the three corners (SS, TT, FF) were checked at each level. This is run R1.

R1 did not finish. The top's DRC reads the die in 888 windows, and after 25
minutes it had done 40 of them, so it would have taken about nine hours.
The run was stopped there, before the top's DRC, record and levels checks
and before the hand-off views and the project's own checks, which had run
on the same flow's layouts beforehand (their records give the commits). The
sector's sign-off run of the same clone had finished.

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

Top, run R1 (a5f6301)
---------------------

Every check but DRC reported before the run was stopped. What failed:

============  ===================================================================  ========================================
Check         Sign-off's line                                                      Cause and fix
============  ===================================================================  ========================================
electrical    slew/func/SS: 32 pins over; worst load_slew10090/A 0.3583 ns,         the held scan enable's tree: the flow
              u_router_gate.u_icg/SE 0.3579 ns (at most 0.32)                      now leaves scan_en free, so repair
                                                                                   buffers it (bcf85de)
gatesim       synth/test=workload: topo_best.sv:71: Assertion failed ...           the sectors run as RTL from random
              keep flag 1 is stale, at time 0, in all 24 runs                      contents, and their assertions were
                                                                                   checked before any reset; the top bench
                                                                                   now turns assertions on after reset
ir            drop/VDD: 5.999 % (at most 2), 42 mV at u_sector2 (689.58, 302.89)   tool row: the whole sector's current on
                                                                                   one node; ``make check-top-ir`` reads
                                                                                   0.79% and 1.29% with it spread
mutants       pending/all: nothing fails under the pending row                     the row was removed after the coverage
                                                                                   work, whose draw reached 26 of 30
============  ===================================================================  ========================================

Passed: lock, size, structure, design, equiv, parasitics, slack (36 of 36),
corners, crossings, placement, grid, rtl, macros, bench (16 of 16),
coverage, routing, power, clocks, exceptions, constrained, sdc and lvs.
Setup slack was +320.5 ps at SS and hold +9.5 ps at FF, the same in both
modes. The hold figures of the sectors' views include their own trees, since
the views were written from the routed sector.

Run R2 (43bf6d2), stopped
-------------------------

R2 took the fixes that R1 called for on a clean clone of 43bf6d2. One of
them left ``scan_en`` free in the layout flow, with an input delay on both
clocks, so that repair would buffer its tree. That made the scan-enable pin
of every flop a crossing from the other clock, which the flow then tried to
meet: its routed sector read -374.4 ps on core_clk with 27,718 failing
endpoints and 159,492 cells, and the top -467.0 ps. The sector's sign-off
run of R2 was also killed by the machine running out of memory, with two
sign-off runs side by side. R2 was stopped and the change reverted
(e7bac7e). The top's 32 slews on the held enable's tree are listed as open
until a run shows them gone.

Run R3 (e7bac7e, top bench of 05cd3b8)
--------------------------------------

R3 is a clean clone of e7bac7e, which holds every fix that R1 called for
except the scan enable change. Its steps ran one at a time, so that no two
sign-off runs shared the machine: the sector to GDS and its views, the
sector's sign-off run in full with ``--record``, the top to GDS, and the
top's sign-off run. The top bench's assertion change (05cd3b8) was pulled
into the clone after the sector's run had started and before the top's. The
top's run left out DRC, which would take about nine hours at this die size
(R1), and the mutation draw, which the coverage record ran on the same RTL
and benches at 5014851 (26 of 30, 14 of 20); both stand in the pending list.

The sector's verdict was SIGNOFF OPEN, with 27 checks passed and only its
size open:

=============================  ===========================  ===========================
Figure                         R1 (a5f6301)                 R3 (e7bac7e)
=============================  ===========================  ===========================
setup slack, func, SS          +49.7 ps                     +62.6 ps
setup slack, shift, SS         +122.2 ps                    +122.5 ps
hold slack (worst)             +11.1 ps                     +8.0 ps
clock latency / skew           280 ps / 60.3 ps             282 ps / 28.1 ps
clock slew at registers (TT)   123.8 ps (limit 60): fail    34.0 ps
worst slew                     320.2 ps (limit 320): fail   within the limit
static drop                    1.19%: fail                  0.463% (3.24 mV, limit 0.5%)
gate simulation                20 of 22                     22 of 22
power at TT (workload)         148.8 mW                     148.9 mW, 101.1 of it in the memories
placed cells / utilization     142,140 / 59.3%              140,831 / 59.0%
wire length / vias             909 mm / 1,462,833           911 mm / 1,471,921
mutants                        93.3%, 75% in control        93.3%, 75% in control
=============================  ===========================  ===========================

The top's run ended SIGNOFF PARTIAL, with 25 checks passed, ``ir`` open
under its tool row, ``levels`` open because the sector's run is open (on its
size), and DRC and mutants not run:

=============================  ===========================  ===========================
Figure                         R1 (a5f6301)                 R3 (e7bac7e)
=============================  ===========================  ===========================
setup slack, func, SS          +320.5 ps                    +163.2 ps
setup slack, shift, SS         +320.5 ps                    +370.5 ps
hold slack (worst)             +9.5 ps                      +10.0 ps
clock latency / skew           n/a                          561 ps / 46.7 ps
worst slew                     358.3 ps (limit 320): fail   within the limit
gate simulation                0 of 24                      24 of 24
static drop (sign-off)         6.0% at a sector's centre    3.95% at a sector's centre
power at TT (workload)         n/a                          1,201.8 mW with the sectors
placed cells / utilization     33,146 / 84.7%               30,499 / 84.7%
wire length / vias             n/a                          416 mm / 300,220
all levels' cells              n/a                          1,027,513
latency / event period         541 / 262 cycles             541 / 262 cycles
=============================  ===========================  ===========================

The project's own checks on R3's layouts, run in the same clone
(``make`` targets of the same names, each with its bad input, which failed
as it must). check-top-ir ran before the top's sign-off run had ended, the
others after it:

=======================  ===============================================================
Check                    R3
=======================  ===============================================================
check-vt                 SLVT 4.00% of the sector's 140,831 cells, 2.38% of the top's
check-utilization        sector started at 52.04%; ten top channels of 10.82 um at most
check-top-ir             0.754% on VDD, 1.251% on VSS, sector current spread (limit 2.0%)
check-scan               every chain of both levels shifts, lengths as the layout reports
check-reset-x            no control output unknown after reset, gates and RTL, both levels
check-idle-power         chip idle at 1.4% of sustained standard-cell power (TT, limit 15%)
check-withdrawn          no netlist holds fakeregfile_128x64
=======================  ===============================================================

Closure runs
============

Top DRC alone, D1 (1c9b7b1 layout)
----------------------------------

The top's DRC had never run to its end: R1 did 40 of its 888 windows in
25 minutes while the top's other checks shared the machine, about nine
hours in all, and R3 left it out. Two things made it slow. Every window is
checked flat by the kit's KLayout deck on one core, about 95 to 125 s for a
10 um window of the spine's dense logic. And the top's merged GDS drew every
standard cell twice, because the merge read the cell libraries and then the
sector's whole GDS, and added the sector's copy of each library cell and
via to the cell of the same name (INVx1: 51 shapes in the library, 102 in
R3's top GDS). One R1 window took 126 s as drawn and 96 s with the doubles
removed. The merge now reads a copy of the sector's GDS with its library
cells empty and its vias renamed (``flow/scripts/sector_merge_gds.py``),
and the merged GDS holds each cell once.

D1 ran ``signoff run signoff/topo_top.toml --only drc -j 15`` on the routed
top rebuilt with that merge. Nothing else of sign-off ran beside it, but
the project's own flat timing and view scripts (about four cores) did.

=================================  ==============================
Step                               D1
=================================  ==============================
reading the layout, cutting 888    20 min (04:10 to 04:30)
windows
888 windows, 15 side by side       53 min, about 1,000 an hour
whole check                        72.6 min (4,357 s in the check)
rules beyond stock                 none (drc_violations 0)
stock markers, not judged          796,060 in 15 rules
=================================  ==============================

Sign-off's lines::

    pass gds/wires | 0 wires, vias or pins of the database are missing from the GDS
    pass gds/cells | 0 cells differ between the GDS and the database
    pass deck | ran 258 rules; markers in .../topo_top-drc/drc/violations.txt
    note: the deck ran on 888 of the die's 4440 windows; --seed draws others
    note: 796060 markers lie in 15 rules that stock blocks break too, and are not judged

The run failed only on its pending row (``nothing fails under the pending
row topo_top:drc: remove the row``), which is removed. The windows' own
reports also hold GCUT.AUX.1, M4.W.5, M2.A.1 and V1.M2.EN.2 markers, as the
sector's do; they lie outside the windows themselves, in the margin that
each cut carries, and sign-off does not count them.
Only a fifth of the windows is drawn, so the other 3,552 are unchecked.

Run R4 (4708fdd), make signoff
------------------------------

R4 is ``make signoff SIGNOFF_CORES=15 SIGNOFF_FLAGS=--record`` on a clean
clone of 4708fdd, whose build folder was a copy of R3's. The stages are
keyed on their inputs' content, so no layout stage ran again except the
top's final one, which merged the sector's GDS anew; the sector's sign-off
run started 9 s in. The routed DEFs of both levels are the same as
R3's. The changes since R3 that the run saw are the corrected planned size
of a sector in the locked limits, the top's GDS merge and the removal of the
``size`` and ``topo_top:drc`` rows from the pending list.

The sector's verdict was SIGNOFF PASS, with 28 checks passed, in a run of
56 minutes on 15 cores::

    PASS  size         2 of 2 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1908 s
    SIGNOFF PASS topo_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are R3's, since the layout is the same: setup +62.6 ps (func,
SS), hold +8.0 ps (FF), drop 0.463%, clock slew 34.0 ps, skew 28.1 ps,
148.9 mW, 140,831 placed cells at 59.0%, 125,982 logic cells against the
size check's 1.5 times 252,000.

The sector's hold of +8.0 ps at FF is the input path from ``cfg_dn_data[17]``
to ``u_config_port.access_data[14]``. Its margin comes from the flow's hold
repair after the clock tree, which aims at 15 ps (``HOLD_SLACK_MARGIN`` in
the sector's settings). Routing takes some of it back: the flow's own timing
of the final database reads +8.4 ps worst hold
(``6_final.timing.txt``), and sign-off +8.0 ps.

The top's run ended SIGNOFF OPEN in 70 minutes, with 28 checks passed and
only ``ir`` open under its tool row. Its DRC and mutation draw ran in full
this time, and ``levels`` passed now that the sector's run passes::

    PASS  mutants      2 of 2 items passed, 999 s
    PASS  drc          3 of 3 items passed, 4184 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN topo_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

    open ir: drop/VDD 3.9519 % (at most 2), 27.7 mV at u_sector2 (689.58, 302.89)
             drop/VSS 3.83 % (at most 2), 26.8 mV at u_sector3 (966.684, 302.506)

=============================  ===========================  ===========================
Figure                         R3 (e7bac7e)                 R4 (4708fdd)
=============================  ===========================  ===========================
verdict                        PARTIAL (drc, mutants not    OPEN (ir, tool row)
                               run; ir, levels open)
setup slack, func / shift, SS  +163.2 / +370.5 ps           +163.2 / +370.5 ps
hold slack (worst)             +10.0 ps                     +10.0 ps
clock latency / skew / slew    561 / 46.7 / 32.8 ps         561 / 46.7 / 32.8 ps
DRC                            not run                      0 beyond stock (796,060
                                                            stock markers, 888 windows)
mutants                        not run (26 of 30, 14 of     26 of 30, 14 of 20 in control
                               20 in the coverage record)
static drop (sign-off)         3.95% at a sector's centre   3.95% at a sector's centre
power at TT (workload)         1,201.8 mW                   1,201.8 mW
latency / event period         541 / 262 cycles             541 / 262 cycles
=============================  ===========================  ===========================

``--record`` wrote the figures of both runs to ``runs/signoff.csv``, where
they equal R3's, so the file is unchanged. ``make handoff`` then collected
both levels' views in under a minute, with the top's three Liberty views
written for the first time (R4 ran the hand-off target of 4708fdd, before
the SPEF of each corner and the view check were added).

R4 then ran the project's own checks on the same layouts, each with its
bad input, which failed as it must:

=======================  ===============================================================
Check                    R4
=======================  ===============================================================
check-withdrawn          no netlist holds fakeregfile_128x64
check-scan               every chain of both levels shifts (top lengths 1,360 and 30,336
                         or 30,335)
check-reset-x            no control output unknown after reset, gates and RTL
check-top-ir             0.754% on VDD, 1.251% on VSS, sector current spread (limit 2.0%)
check-vt                 SLVT 4.00% of the sector's cells, 2.38% of the top's
check-utilization        sector started at 52.04%; top channels of 10.82 um at most
check-clock-tree         every skew within its bound at SS, TT and FF (sector core_clk
                         30.5 ps at SS, top 49.0 ps)
check-flat-timing        stopped as it started: the script at 4708fdd still had
                         the annotation fault, and a propagated session takes over 30
                         minutes, so the step failed (``Terminated``); its bad case
                         failed as it must
check-idle-power         chip idle at 1.4% of sustained standard-cell power (TT, limit 15%)
=======================  ===============================================================

``make signoff`` took 181 minutes and ended with ``signoff: failed:
check-flat-timing``, the one step that did not pass. Its parts: 9 s before
the sector's sign-off run began, 56 minutes for that run, 70 for the top's
(its DRC was the longest check, 70 minutes of windows and cutting beside the
others), under a minute for the hand-off, and 54 minutes for the project's
checks, of which the idle power check took 33.

Release run R5 (5a1c221)
------------------------

R5 is the release run: ``make signoff SIGNOFF_CORES=15 SIGNOFF_FLAGS=--record``
on a clean clone of 5a1c221, with an empty home folder and ``build/`` linked
to an empty folder, alone on the machine. It synthesized both levels, laid
them out to GDS, wrote the views, ran the sign-off command in full on the
sector and then on the top, collected the hand-off and ran every project
check. The layout stages took minutes. (An earlier version of this record
put that down to a cache of the router's results outside ``build/``. There
is none: R6 below laid both levels out as fast on a new machine.) The sector's views changed since R4 (their
Liberty now has arcs on ``scan_en``), so the top was laid out again on them.
Its routed DEF came out the same as R4's byte for byte, because the top's
layout holds ``scan_en`` by case analysis. The sector's DEF is R4's as well.

==================================  ========  ==========
Part                                Start     Time
==================================  ========  ==========
sector synthesis and layout to GDS  10:49:42  5 min 15 s
sector views, one corner a session  10:54:57  43 s
sector sign-off run                 10:55:40  44 min 16 s
top layout to GDS                   11:39:56  2 min 45 s
top sign-off run                    11:42:41  59 min 11 s
hand-off with resolved constraints  12:41:52  3 min 39 s
project checks                      12:45:31  59 min 3 s
whole ``make signoff``              10:49:42  174 min 52 s
==================================  ========  ==========

The sector signs off again::

    PASS  slack        36 of 36 items passed, 940 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  ir           2 of 2 items passed, 2207 s
    SIGNOFF PASS topo_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top ends open on its drop check alone, under its tool row::

    OPEN  ir           0 of 2 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 3541 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN topo_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

With both layouts unchanged, every figure of both runs equals R4's: sector
setup +62.6 ps (func, SS), hold +8.0 ps (FF), drop 0.463%, 125,982 logic
cells; top setup +163.2 ps, hold +10.0 ps, drop 3.95% at a sector's centre
(tool row), 26 of 30 mutants and 14 of 20 in control, latency 541 cycles
and event period 262 cycles, no DRC rule beyond stock (796,060 stock
markers). The top's DRC took 59 minutes in place of R4's 70. ``--record``
wrote both levels' figures to ``runs/signoff.csv``, unchanged.

``make handoff`` collected both levels' views and wrote the four resolved
constraint files; each resolved reference is sign-off's own choice at SS
(the hand-off record). The project checks then ran, each with its bad
input, which failed as it must, and ``make signoff`` ended ``signoff: every
step passed``:

=======================  ===============================================================
Check                    R5
=======================  ===============================================================
check-withdrawn          no netlist holds fakeregfile_128x64
check-scan               every chain of both levels shifts
check-reset-x            no control output unknown after reset, gates and RTL
check-top-ir             0.754% on VDD, 1.251% on VSS, sector current spread (limit 2.0%)
check-vt                 SLVT 4.00% of the sector's cells, 2.38% of the top's
check-utilization        sector started at 52.04%; top channels of 10.82 um at most
check-clock-tree         every skew within its bound at SS, TT and FF (sector core_clk
                         30.5 ps at SS, top 49.0 ps), 13 min 40 s
check-flat-timing        all four sessions with propagated clocks pass (func SS setup
                         +58.9 ps, hold at FF +10.0 ps, +14.3 ps across a sector's
                         boundary), 3 min 16 s
check-idle-power         chip idle at 1.4% of sustained standard-cell power (5.4 of
                         398.8 mW at TT, limit 15%), 18 min 55 s
check-views              48 of 48 reads pass at both levels, with the Liberty's arcs
                         on ``scan_en`` and the resolved constraints' slacks equal to
                         the source's, 10 min 43 s
=======================  ===============================================================

The flat sessions' figures are in the project checks record (section On
R4's layouts, whose layouts R5 repeats): every figure there recurs in R5.

R5 did not reach ``signoff run --release``: its machine was shut down during
the sector's release run, and the build went with it. The release is
therefore made again, whole, as R6.

Release run R6 (9e15dbb)
------------------------

R6 is the release run of 1.0: ``make signoff SIGNOFF_CORES=15
SIGNOFF_FLAGS=--record`` on a clean clone of 9e15dbb, with an empty home
folder and ``build/`` linked to an empty folder, on a new machine with
nothing left of earlier runs, alone on it, started at 14:03:18. Then, on the
same build, the layout pictures and ``signoff run signoff/NAME.toml
--release`` at the sector and then at the top. Since 5a1c221 the commits
changed a count that flat timing prints, the tool-presence list and
comments, so R6 repeats R5 in everything that is judged.

==================================  ========  ===========
Part                                Start     Time
==================================  ========  ===========
sector synthesis and layout to GDS  14:03:19  5 min 25 s
sector views, one corner a session  14:08:44  43 s
sector sign-off run                 14:09:27  55 min 46 s
top layout to GDS                   15:05:13  3 min 20 s
top sign-off run                    15:08:33  65 min 8 s
hand-off with resolved constraints  16:13:41  3 min 19 s
project checks                      16:17:00  70 min 44 s
whole ``make signoff``              14:03:18  204 min 26 s
layout pictures                     17:27:44  45 s
``--release``, sector               17:28:29  49 min 48 s
``--release``, top                  18:18:17  61 min 54 s
==================================  ========  ===========

The layout stages took as long as in R5 on a machine with no earlier result,
so nothing of the router's is kept between runs. The sign-off runs and the
project checks took 10 to 26% longer than in R5 for the same work and the
same figures (sector run 55.8 against 44.3 minutes, top run 65.1 against
59.2, project checks 70.7 against 59.1). The cause was not looked into.

The sector signs off::

    PASS  drc          3 of 3 items passed, 1316 s
    PASS  slack        36 of 36 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 2014 s
    SIGNOFF PASS topo_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top ends open on its drop check alone, under its tool row. The check
still puts each sector's current on one terminal, as it did in R3 to R5::

    OPEN  ir           0 of 2 items passed, 1483 s
            fail drop/VDD: 3.9519 % (at most 2), 27.7 mV at u_sector2 (689.58, 302.89) [open: tool: ...]
            fail drop/VSS: 3.83 % (at most 2), 26.8 mV at u_sector3 (966.684, 302.506) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3899 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN topo_top (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of both runs equals R5's (and so R4's): sector setup +62.6 ps
(func, SS), hold +8.0 ps (FF), drop 0.463% (3.24 mV), 125,982 logic cells
and 140,831 placed, 28 of 30 mutants and 15 of 20 in control, coverage
99.7% of lines and 98.6% of branches; top setup +163.2 ps, hold +10.0 ps,
19,657 logic cells and 30,499 placed, 26 of 30 mutants and 14 of 20 in
control, coverage 99.0% and 97.4%, latency 541 cycles and event period 262
cycles, no DRC rule beyond stock (66,240 stock markers in the sector,
796,060 in the top). ``--record`` wrote 14 figures of the sector and 17 of
the top to ``runs/signoff.csv``, unchanged.

The hand-off and the project checks gave R5's figures, each bad input
failing as it must, and ``make signoff`` ended ``signoff: every step
passed``:

=======================  ===============================================================
Check                    R6
=======================  ===============================================================
check-withdrawn          no netlist holds fakeregfile_128x64
check-scan               every chain of both levels shifts
check-reset-x            no control output unknown after reset, gates and RTL
check-top-ir             0.754% on VDD, 1.251% on VSS, sector current spread (limit 2.0%)
check-vt                 SLVT 4.00% of the sector's cells, 2.38% of the top's
check-utilization        sector started at 52.04%; top channels of 10.82 um at most
check-clock-tree         every skew within its bound at SS, TT and FF (sector core_clk
                         30.5 ps at SS, top 49.0 ps), 14 min 12 s
check-flat-timing        all four sessions with propagated clocks pass (func SS setup
                         +58.9 ps, hold at FF +10.0 ps, +14.3 ps across a sector's
                         boundary), 3 reference pins now counted once, 3 min 36 s
check-idle-power         chip idle at 1.4% of sustained standard-cell power (5.4 of
                         398.8 mW at TT, limit 15%), 21 min 51 s
check-views              48 of 48 reads pass at both levels, the resolved constraints'
                         slacks equal to the source's, 17 min 19 s
=======================  ===============================================================

``signoff run --release`` at the sector passed every check, the record
check among them (its main figures within 2% of ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS topo_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the top it failed on the drop check and on nothing else. Under
``--release`` no item may stay open, so the tool row no longer holds it::

    FAIL  ir           0 of 2 items passed, 1466 s
            fail drop/VDD: 3.9519 % (at most 2), 27.7 mV at u_sector2 (689.58, 302.89) [open: tool: ...]
            fail drop/VSS: 3.83 % (at most 2), 26.8 mV at u_sector3 (966.684, 302.506) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3704 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL topo_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

What ``--release`` lists is therefore the one open row of ``signoff/pending``.

In both of the top's runs the mutation check passed (26 of 30, 14 of 20 in
control), but its follow-up on the survivors did not run. The check notes
that the survivors were not tried for equivalence, nor for differences that
no output uses, because yosys exited with -9, and the kernel's log shows it
killed for memory at 17 to 36 GB while the rest of the run shared the
machine. The draw's figures rest on simulation alone, as they did before;
the follow-up was not tried again with fewer jobs. The sector's runs show no
such note.

Sector run R7 (a985d5c), area changes
-------------------------------------

R7 is the sector's sign-off run on the RTL and flow of the area work (the
record Area recovery of the sector): ``make synth-sector layout-sector-views
signoff-sector SIGNOFF_CORES=12`` on the working build of a985d5c, the top
not run. It took 30 minutes for the sign-off run, beside the CI steps of a
clean clone. Two earlier starts on dcb4568 and 1e87cc3 are not counted: the
first was stopped by the kernel for memory during its rtl check while a CI
run and a layout shared the machine, and the second read -71.4 ps in the
labeler's first stage after ``scan_en`` was timed in placement, which
a985d5c undid.

The sector ends open on the record check alone, because ``runs/signoff.csv``
still holds release 1.0's figures (a row in ``signoff/pending``)::

    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1192 s
    PASS  rtl          7 of 7 items passed, 1782 s
    SIGNOFF OPEN topo_sector (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ====================  ====================
Figure                     R6 (9e15dbb)          R7 (a985d5c)
=========================  ====================  ====================
logic cells                125,982               93,857
placed cells               140,831               119,250
registers                  25,972                22,446
die                        266.3 x 168.1 um      239.5 x 151.3 um
setup, func SS             +62.6 ps              +109.0 ps
hold, FF                   +8.0 ps               +12.2 ps
static drop                0.463%                0.354% (2.48 mV)
power (TT, workload)       148.9 mW              139.8 mW
mutants                    28 of 30, 15 of 20    27 of 30, 14 of 20
coverage, lines/branches   99.7% / 98.6%         99.9% / 99.0%
event period (bench)       262 cycles            262 cycles
DRC beyond stock           none                  none
=========================  ====================  ====================

The top was laid out on the sector of dcb4568 (T10 in the first pass
record, die 994.8 x 361.0 um) but not signed off in this work, so its
levels, latency and drop figures stay those of R6.

The top's mutation check was run again on the RTL of a985d5c alone on the
machine with three jobs (``signoff run signoff/topo_top.toml -j 3 --only
mutants``, 24 minutes), to give its follow-up on the survivors the memory it
had lacked in R6. It passes at 26 of 30 and 14 of 20 in control, but the
follow-up was stopped by the kernel again: the check starts its two proofs
side by side whatever the job count, and they reached about 30 GB and 24 GB
of the machine's 48. The survivors therefore still rest on simulation alone.
Among the control survivors are three of the new labeler code (the label
line's write, a window label bit and the carried label's rewrite), which the
top's bench does not reach in its draw; the sector's bench, whose draw holds
other mutants, is the one that exercises the labeler.

Run R8, the area sector and the resized top
-------------------------------------------

R8 takes both levels of main through the sign-off command and the project's
checks, as a rehearsal of the 1.1 release run: the sector of S9 (the DEF of
R7 again, byte for byte) and the top on its derived outline (T16 in the
first pass record, the record Top outline of release 1.1). It ran on the
working build of a new machine whose cache had been emptied, so every level
was built again from the committed files of 19b1762 and of the commits that
followed, one part at a time, not by one ``make signoff`` on a clean clone.

=====================================  =========  ========  ==========================================
Part                                   Threads    Time      Verdict
=====================================  =========  ========  ==========================================
sector sign-off, first                 8          25 min    OPEN, on the record row alone
top sign-off, first                    10         40 min    FAIL: levels, record; ir open
sector sign-off (R8)                   12         23 min    OPEN, on the record row alone
top sign-off (R8)                      14         35 min    OPEN: ir (tool row), levels, record
hand-off and project checks            4 to 6     about     every check passes (below)
                                                  45 min
=====================================  =========  ========  ==========================================

The first top run failed its levels check (``no run of its own has judged
this GDS``): the sector had been laid out again after its first run, with
the same DEF but a new GDS, whose timestamps differ. Without a judged
sector the top counted none of the sectors' power (10.3 mW for the die),
so its drop check read 0.37% on VDD and stopped on VSS at a feed point that
lay beyond the ends of the M9 straps (``power.sources: ['M9', 36.56,
342.0] lies on no wire of VSS``). The feed points are now kept to where
each strap runs (bb0e063). The sector was then run again on its final GDS
and the top after it, which is R8.

The sector ends as R7 did::

    PASS  ir           2 of 2 items passed, 859 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  rtl          7 of 7 items passed, 1405 s
    OPEN  record       8 of 16 items passed, 0 s
    SIGNOFF OPEN topo_sector (not signed off): 28 passed; open: record; not applicable: frozen, antenna,
      rebuilt, levels, faults

The top is open on three checks, each listed::

    PASS  drc          3 of 3 items passed, 1891 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail topo_sector: build/signoff/topo_sector/report.json says OPEN
    OPEN  ir           0 of 2 items passed, 573 s
            fail drop/VDD: 4.1793 % (at most 2), 29.3 mV at u_sector6 (605.265, 79.679) [open: tool: ...]
            fail drop/VSS: 4.3201 % (at most 2), 30.2 mV at u_sector5 (363.585, 80.063) [open: tool: ...]
    OPEN  record       13 of 19 items passed, 0 s
    SIGNOFF OPEN topo_top (not signed off): 27 passed; open: ir, levels, record; not applicable: frozen,
      antenna, rebuilt, faults

Levels is open because the sector's own run is open on its record row, and
it closes with it. The drop check was tried again with this version of the
sign-off command (1.6d) and still puts each sector's whole current on one
terminal at the sector's centre; ``make check-top-ir`` stands in.

=========================  ====================  ====================
Figure, top                R6 (9e15dbb)          R8
=========================  ====================  ====================
logic cells                19,657                19,814
placed cells               30,499                33,463
die                        1102.0 x 394.5 um     968.9 x 343.7 um
setup, func SS             +163.2 ps             +123.9 ps
hold, FF                   +10.0 ps              +8.8 ps
power (TT, workload)       1,201.8 mW            1,128.5 mW
event latency (bench)      541 cycles            541 cycles
mutants                    26 of 30, 14 of 20    26 of 30, 14 of 20
coverage, lines/branches   99.0% / 97.4%         99.3% / 98.1%
DRC beyond stock           none                  none (679 of 3,395 windows)
all cells, both levels     1,027,513             770,670
=========================  ====================  ====================

The sector's figures are R7's (the record's R7 table): 93,857 logic cells,
+109.0 ps setup, +12.2 ps hold, 0.354% drop, 139.8 mW. The top's mutation
check passes, but its follow-up on the survivors was again stopped by the
kernel for memory (``yosys exited with -9``), so the survivors rest on
simulation alone.

Project checks on R8's layouts
------------------------------

=============================  ==============================================================
Check                          R8
=============================  ==============================================================
check-vt                       10.18% SLVT in the sector, 1.23% in the top
check-utilization              52.05% at the start, 63.6% routed; channels 2.07 to 2.17 um;
                               the top's rows 15.65% used
check-crossing-bounds          20 paths into 20 first stages, 17 into the top's 17 bounded
                               pins, none inside one clock, both modes at both levels
check-clock-tree               core_clk skew at SS 40.9 ps in the sector, 33.9 ps in the top
                               (bound 55.6 ps); link_clk 3.9 ps
check-flat-timing              four sessions met; worst setup +9.8 ps (func SS, inside a
                               sector), worst hold +4.3 ps (func FF, inside a sector)
check-idle-power               2.1% (sector 1.9%, top 7.2%, limit 15%)
check-top-ir                   1.023% on VDD, 1.653% on VSS (limit 2.0%)
check-scan                     every chain shifts at both levels (top: 1,360 and 26,271 to
                               26,312 flops a chain)
check-reset-x                  no control output unknown 48 cycles after reset, at both levels,
                               on the routed netlists and the RTL
check-views                    80 of 80 reads pass; the resolved constraints agree with the
                               source in every figure at every corner
=============================  ==============================================================

Each check's bad input failed as it must. Three checks needed a fix first,
each at its cause: the utilization check's bad case moved a sector by
1.5 um, which left a 2.16 um channel under 12 um, so it passed (it now
moves it 12 um, 211a006); the idle power window waited for all 836 clock
gates of the sector, the 835 that synthesis inferred among them, to be off
at once, which never happened (it now waits for the RTL's own gates,
dc8a9dc); and the top's drop check took release 1.0's sector power (it now
takes the sector's report, 5b84b72). The clock-tree, crossing-bound,
utilization, idle-power and flat-timing checks read the first top run's
outputs, on the same top DEF as R8.

Flat timing's worst setup inside a sector, +9.8 ps on
``u_engine.u_resolver.tile[4][3][0][8]`` to ``quarter[4][3][35]`` in
``u_sector3``, reads +181.9 ps in the sector alone with the sector's full
SPEF and its resolved constraints at SS. In the flat session each full adder
on the path is 7 to 10 ps slower (the data path takes 1,035 ps against
864 ps). The flat session reads the sector's inner nets reduced, which is
the likely cause; it was not traced further.
