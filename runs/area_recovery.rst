Area recovery of the sector
===========================

Release 1.0 (run R6, commit 9e15dbb) has a sector of 125,982 logic cells
against the planned 26,000. This record first counts where the cells sit in
R6's netlist, then measures each lever on its own against that count. Every
figure below comes from the RTL of 9e15dbb, which is unchanged up to commit
8bc7b89 where these runs started.

Census of the release netlist
-----------------------------

``scripts/cell_census.py`` reads the synthesized netlist of R6 (126,976 cells
with buffers and ties, the netlist that sign-off's size check counts as
125,982 logic cells) and puts every cell into one group. Registers, memories
and clock gates go by their instance name (``scripts/cell_census_groups.txt``).
A gate goes to the group whose registers, memory pins or ports its output
reaches. A gate that reaches several groups goes to the group with the most
endpoints, which was the case for 7,118 gates. The kinds are registers,
inverters driven directly by a register output, other inverters and buffers,
select and hold gates (the kit's AND-OR and OR-AND cells, which is where the
multiplexers land, since no MUX cell is used), adders and compares (FA, HA,
MAJ, XOR, XNOR), and other gates.

=============================  ======  =========  =======  ======  ======  ======  =======
Group                          Regs    Reg. inv.  Inv/buf  Select  Adders  Other   Total
=============================  ======  =========  =======  ======  ======  ======  =======
labeler record line            5,968   5,808      1,067    7,987   522     675     22,027
labeler flush window           3,920   3,172      380      6,715   127     88      14,402
labeler chunk stages           2,736   2,093      2,999    5,997   4,658   6,104   24,587
labeler step control           23      9          10       56      4       24      126
gearbox                        285     129        181      352     206     253     1,406
union unit                     299     303        386      1,619   210     378     3,195
fold queue and fold path       324     182        80       989     57      193     1,825
feature banks and tables       1,125   893        1,135    4,745   378     1,540   9,816
engine control and result      761     556        289      1,543   39      707     3,895
resolver delay line            1,818   1,812      22       104     17      26      3,799
resolver reciprocal            1,653   1,262      213      691     565     192     4,576
resolver products and moments  3,379   1,734      3,725    4,433   4,560   3,240   21,071
resolver best-16 list          981     557        491      1,723   9       547     4,308
resolver walk and control      352     133        108      746     0       401     1,740
front end                      1,048   1,200      171      2,667   41      634     5,761
configuration                  1,023   552        160      1,319   3       286     3,343
candidate port                 246     160        101      395     10      101     1,013
clocks and resets              31      16         14       4       0       21      86
total                          25,972  20,571     11,532   42,085  11,406  15,410  126,976
=============================  ======  =========  =======  ======  ======  ======  =======

The labeler holds 61,142 cells of the groups above and the resolver 35,494.
Two kinds dominate: 20,571 inverters sit directly on a register output (16%
of the sector), and 42,085 select and hold gates sit mostly in front of
registers that load under an enable. The record line and the flush window are
9,888 flops, and each of them costs about three cells: the flop, its hold
gate and the inverter on its output. The line has 5,616 kept bits of
``slot_line`` (slots 28 to 31 carry no record bits, which synthesis reports
as undriven and drops).

The top's own logic counts 19,659 cells in the same way
(``scripts/cell_census_top_groups.txt``, the eight sectors left out): the
spine queues 8,445, the insertion sorter 5,284, the output formatter 2,247,
the spine segments 1,684, the column stages 1,012 and the rest 987. It has
2,110 register inverters.

Where the inverters come from
-----------------------------

Every flop of the kit with a scan twin (DFFHQN, SDFH) gives only an inverted
output. A register that loads under an enable is built as a hold gate in front
of the flop, and that gate reads the register's own value through an inverter
(an AO332 or AO32 fed by an inverter on QN is the commonest pair: 5,366 of the
inverters feed an AO332 alone). An inverting hold gate would take QN as it
is, but the kit has most AOI and OAI cells of three or more inputs only at
fractional drive (the ``xp`` cells), which both synthesis and layout bar.
Where the gate could read QN directly, the register would have to store its
complement, which synthesis does only under its free register policy.

Levers, each measured on its own
--------------------------------

Every run below synthesizes the same RTL with the release settings and one
change. Cells are those of the written netlist, with buffers and ties.

====================================  =======  =======  =========  =========  ======
Synthesis settings                    Cells    Change   Reg. inv.  Slack      Regs
====================================  =======  =======  =========  =========  ======
release (keep policy, same polarity)  126,976  0        20,571     +31.1 ps   25,972
no same-polarity rule, keep policy    126,976  0        20,571     +31.1 ps   25,972
free policy, registers kept           133,669  +6,693   20,327     n/a        25,972
free policy                           126,062  -914     17,727     n/a        25,461
fractional drives allowed             118,106  -8,870   8,120      -860.5 ps  25,972
xp5 and xp67 drives allowed           129,352  +2,376   17,333     -114.8 ps  25,972
clock gating                          109,322  -17,654  18,584     +8.1 ps    25,972
clock gating and free policy          94,524   -32,452  8,624      +5.5 ps    25,461
====================================  =======  =======  =========  =========  ======

Under the keep policy the netlist holds every register in its source polarity
whatever the same-polarity rule says, so that rule alone changes nothing. The
free policy lets synthesis store a register's complement: alone it stored
5,222 of 25,461 registers inverted and saved 914 cells, mostly along the
resolver's delay line, where it alternates the polarity from stage to stage.
It also drops 511 registers more than the keep policy (constant or equal
ones from reset on). Fractional drives remove the inverters but leave
synthesis 115 to 860 ps short of the clock, because the weak cells end up on
wide nets. Clock gating replaces the hold gate of every register set of four
or more bits that shares an enable by one integrated clock gate (2,416 gates
over 16,482 bits): the hold gates and the inverters that fed them go. With
the hold gates gone, the free policy stores 10,062 registers inverted and
takes another 14,800 cells, so the two together reach 94,524 cells.

Clock gating through layout
---------------------------

Clock gating passed sign-off's equivalence, rtl, gatesim, crossings and clocks
checks on the unchanged RTL, so it is the synthesis lever taken. The free
register policy is not: sign-off's rtl check pairs registers by name and
stored value, and on the routed build with both settings 19,317 of 24,350
registers differed from the RTL (the complemented ones and every register
that reads one), although our equivalence job proved the whole netlist equal
in about four minutes. Listing the registers under ``[[retimed]]`` would take
nearly every module of the sector, so the polarity lever stays out (see
Open below).

The first gated builds showed four faults, each fixed before the next run:

==========================================  ===============================================  ============================================
Seen                                        Cause                                            Fix
==========================================  ===============================================  ============================================
test enable of a gate at 344 ps (limit      both modes hold ``scan_en`` constant, so the     the scan_en tree is repaired once after the
320) in sign-off's electrical check         flow's repair saw no slew on its tree (279 ps    clock tree with the constant lifted
                                            with the constant, 371 ps without)
21 pins at up to 381 ps after that fix      the flow's estimate after global routing runs    slew margin 25% in the sector (was 10%)
                                            below sign-off's extraction
top hold repair out of buffers (1,975       the sector's gated link receiver moved the link  no gates in the link receiver, none at the
endpoints, limit 5,213), link inputs        registers' clock 25 to 50 ps later, and the      top, and 16 bits at least behind a gate
failing hold                                top's own 629 gates added hold endpoints
two router violations (EOL keep-out, M2)    placement at the 10% margin                      gone at the 25% margin
==========================================  ===============================================  ============================================

A gate needs four register bits at least in the first builds. Fewer, larger
sets save nearly as much and deepen the tree less:

============  ===========  ==========  ===========  ================
Bits a gate   Gates        Cells       Slack        core_clk tree
============  ===========  ==========  ===========  ================
4             2,416        109,322     +8.1 ps      324 to 367 ps
16            970          108,087     +48.9 ps     337 to 368 ps
32            483          110,876     +85.6 ps     334 to 365 ps
============  ===========  ==========  ===========  ================

(Cells and slack of 16 and 32 without the link receiver; the tree latency of
32 comes from the build with it, and is the tree builder's figure at SS,
against 282 to 292 ps in R6.) With 16 bits, the link receiver left out and
the 25% margin, the sector on the unchanged RTL routes clean (flow: +61.7 ps
setup, +11.7 ps hold) and sign-off reads 107,549 logic cells with size,
routing, electrical and slack passing. On the build before the margin change,
with the same netlist, the whole sign-off run passed every other check (rtl,
equiv, gatesim, clocks, crossings, drc, lvs, ir, power, mutants and the
rest) but the record, whose figures are still those of release 1.0. The top, synthesized without gates against that sector's views, routes
clean with +126.8 ps setup and +7.2 ps hold in the flow.

RTL levers
----------

Each lever was first built alone in a scratch copy of the RTL of 8bc7b89 and
synthesized with the release settings (no clock gates), then in
combinations. The savings are whole-sector differences from R6's 126,976
cells. Figures of modules that a lever does not touch move by up to about
1,000 cells between builds, so a few hundred cells are noise.

=====================================================  ========  =========  ============================
Lever                                                  Cells     Flops      Locked benches
=====================================================  ========  =========  ============================
flush window of 16 slots, stall on any chunk where a   -5,834    -784       both pass
record would drop (12 slots: -10,843)
E, N and CORE saturate in the partial record            -4,633    -780       sector runs pass, table
(187 to 175 bits)                                                           writes equal to R6's
resolver reads each root twice, list of E and label,   -4,402    n/a        both pass
candidate words written back (released table layout)
resolver as above with the table words laid out anew   -5,381    -2,206     both pass; withdrawn (C3)
line slots take their label from the label line         -3,451    -252       sector runs pass
first segment's sum picked from the range sums         -3,251    0          both pass (combined)
pair sums registered at their own width                 -1,689    -216       both pass (combined)
one multiply stage per operand part                     -3,538    -1,272     not taken: +33 ps, latest path
joined records picked in the first stage               -1,835    n/a        not taken: +151 with gates
=====================================================  ========  =========  ============================

The release 1.1 RTL (commit 12c30bd) takes the first three, with the released
table layout, and the next three. With the clock gates of the synthesis
lever it synthesizes to 94,414 cells (22,446 registers, 835 gates over 13,056
bits) against 108,087 for the unchanged RTL under the same settings. Both
locked benches pass unchanged on it with ``event_cycles`` 262 and
``latency_cycles`` 541, as in R6, and the sector's mutation check reads
26 of 30 and 15 of 20 (R6: 28 and 15).

=============================  ==========  ===========
Group                          R6          1.1 RTL
=============================  ==========  ===========
labeler record line            22,027      13,047
labeler flush window           14,402      6,382
labeler chunk stages           24,587      16,611
resolver delay line            3,799       1,599
resolver best-16 list          4,308       1,620
resolver products and moments  21,071      21,192
feature banks and tables       9,816       9,124
everything else                26,966      24,839
total                          126,976     94,414
=============================  ==========  ===========

(``make census`` on both netlists; the labeler's step control now holds the
clock gates of the line and the window.)

Scan enable and the slew ECO
----------------------------

With the RTL changes the routed sector failed sign-off's electrical check
again on the ``scan_en`` tree (18 pins, up to 488 ps), although the tree had
been repaired after the clock tree. Later repairs still saw the net as a
constant. The fixes that followed, each measured on the sector's sign-off
run or a part of it:

==============================================  ==========================================  =============================
Change                                          Seen                                        Then
==============================================  ==========================================  =============================
``scan_en`` free in layout from the floorplan   electrical, slack and routing pass (S7)     the CI gate found 23,282 test
on                                                                                          enables unconstrained
the other scan ports' 667 ps on ``scan_en``     CI gate passes                              24,000 test enables missed
until the tree is built                                                                     setup in placement; sign-off
                                                                                            -71.4 ps in the labeler
half a core period either way                   placement still 980 ps short on the test    dropped
                                                enables
free and without a budget from the clock tree   see the record Sign-off runs, R7
on, held before
slew ECO before the final database: the driver  three pins at 321.8 ps become none (20      electrical passes on S8's
of each net within 10% of the limit on its      drivers on SLVT, same footprint, no wire    layout with routing, DRC,
SLVT twin                                       moved)                                      LVS and slack
==============================================  ==========================================  =============================

The routed sector of the release 1.1 RTL (``runs/images/topo_sector_route_r7.png``,
run R7) keeps the floorplan of 1.0 on a core sized by the flow at 52%.

Where the bar stands and what is left
-------------------------------------

The bar is 95,000 logic cells in the sector's sign-off run, and the sector
of dcb4568 has 93,857 there (run R7 in the record Sign-off runs). The aim,
the planned 26,000, is not reached. What is left, with its figure:

- Register complements (the free register policy): about 14,700 cells on
  the unchanged RTL with the clock gates (108,839 to 94,123 logic cells), not
  taken because sign-off's rtl check compares stored values and failed on
  19,317 of 24,350 registers. Synthesizing the labeler and the resolver
  apart with that policy, and listing only those two modules under
  ``[[retimed]]`` for our equivalence job to prove, is the next attempt; it
  needs the two modules' port budgets, which do not exist yet.
- A 12-slot flush window with the movable stall: about 5,000 cells more in
  the study, passing both benches, but the stripes then stay clean only up
  to a core period of 1.30 ns against 1.40 ns at 16 slots, and the review's
  worst cases (C4) drop more.
- One multiply stage per operand part: about 3,500 cells, on the latest
  path of the sector by the synthesis estimate (+33 ps), not taken before a
  layout shows it.
- The resolver's products and moments (21,192 cells) and the labeler's chunk
  stages (16,611) are the largest groups left. Both are arithmetic that one
  event's cells need at full rate, 8 a cycle, and no lever of this study
  shrinks them without a slower walk or a longer event.

The mutation check of the new RTL reads 26 of 30 and 15 of 20 in a function
run and 27 of 30 and 14 of 20 in R7 (R6: 28 and 15), both above the bars of
26 and 14. The survivors of the function run that the locked bench cannot catch, with the check it
lacks:

- the labeler's stall count restarted on a chunk other than a row's first
  (``topo_labeler``, stall_count), new in this draw: the bench has no
  pattern that needs more than 3 stall cycles in one row after the first
  chunk, so the engine's new assertion on row stalls never fires under it;
- a rewrite compare of the union unit and a feature-bank record bit stuck at
  1, also new in the draw, on lines that did not change; why the bench
  misses them was not traced;
- the union unit's address bit, a macro's write clock inverted, the
  gearbox's clear, the configuration phase, a counter constant and the
  labeling flag's reset value survived in R6's draw as well.
