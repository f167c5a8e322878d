Overload of the cluster engine
==============================

The Overload table of the specification says how much work one row of the
engine absorbs before it drops flushes or unions. Its figures came from a
bench that was not kept, and the review of the area changes asked for them
to be measured again for the 16-slot window, together with its cases C1, C2
and C4. The engine's load testbench (``tests/unit/engine``, top
``topo_engine_load_tb``) now does both. It first ran on the RTL of 12c30bd.
The runs below are of the RTL of aa918dc, in which a union waits while a flush
of its set sits in the drop zone and the next event's first word waits for the
last row's flush; the figures of 12c30bd are given beside them where they
differ.

The bench feeds the engine 8 cells a cycle and opens an event every 360
cycles, or right after the previous event for C1 and C4a. Each event is
checked against the reference model, and an event without RUN_DROP or
LABEL_OVF must match it exactly. Where every lost flush takes a whole cluster
(C4a) or one leg record of a comb (C4b and the stall case), the bench counts
the drops from the candidates and compares the count with RUNS_DROPPED. Stall
cycles are counted at the engine's cell port, from one row's first chunk to
the next, as the labeler counts them, and more than 3 in any row fails every
case. C1 and C2 also check that their race happened.

Runs
----

``make unit-engine-load`` (in ``make test``, 39 s on 4 cores) runs the six
cases and a few steps of each pattern in both simulators. Case light sends a
light pattern of 37 cells (and its 8-column-left shift) whose last rows raise
unions next to an older chain end. On 12c30bd it dropped runs in both events
(RUNS_DROPPED 4); on aa918dc:

.. code-block:: text

   CASE C1    PASS: 2 events, RUNS_DROPPED 0 in 0 events, worst row stall 3, the link met the next event's label
   CASE C2    PASS: 4 events, RUNS_DROPPED 0 in 0 events, worst row stall 3, the link met the loser's chain in the window
   CASE C4a   PASS: 2 events, RUNS_DROPPED 0 in 0 events, worst row stall 3
   CASE C4b   PASS: 1 events, RUNS_DROPPED 15 in 1 events, worst row stall 3
   CASE stall PASS: 1 events, RUNS_DROPPED 75 in 1 events, worst row stall 3, rows asked for more than the budget
   CASE light PASS: 2 events, RUNS_DROPPED 0 in 0 events, worst row stall 3
   CASE load  PASS: 11 steps, worst row stall 3
   BENCH PASS

``make -f tools/unit_engine.mk unit-engine-load-table`` (30 s, seed 1)
sweeps 88 steps and writes ``build/engine_load/overload_table.txt``. Every
event of every step was either exact or flagged, and no row stalled for
more than 3 cycles. Some of its lines:

.. code-block:: text

   pattern                   size  events  flushes  unions  dropped  flagged  LABEL_OVF  unflagged  stall  cycles
   unions in one row          23      20      640     460        0        0         0         0      1     257
   unions in one row          24      20      640     480       20       20         0         0      1     257
   unions in one row          31      20      640     620      120       20         0         0      3     259
   random cells, percent      20    1000   167657   11966        0        0      1000         0      3     290
   random cells, percent      21    1000   166835   13632        1        1      1000         0      3     289
   random cells, percent      25    1000   159877   21237        4        4      1000         0      3     295

   chain ends in one row    absorbed up to 32, none seen dropped
   unions in one row        absorbed up to 23, dropped from 24 (20 of 20 events, 20 runs dropped)
   random cells, percent    absorbed up to 20%, dropped from 21% (1 of 1000 events, 1 runs dropped)

=================================  =================================  ==========================================  ==========================================
Pattern                            Table before                       Measured on 12c30bd                         Measured on aa918dc
=================================  =================================  ==========================================  ==========================================
chain ends in one row              up to 32, none seen dropped        up to 32, none seen dropped                 up to 32, none seen dropped
unions in one row                  up to 13, the most tested          up to 23, dropped from 24 in every event    up to 23, dropped from 24 in every event
random cells                       up to 16%, from 17% (1 in 1,000)   up to 17%, from 18% (2 in 1,000), seed 1    up to 20%, from 21% (1 in 1,000), seed 1
C4a, stripes then 32 chain ends    drops flushes                      no drops, both events exact                 no drops, both events exact
C4b, 32 chains of one label        drops flushes                      15 of 32 dropped, counted and flagged       15 of 32 dropped, counted and flagged
light pattern (case light)         not measured                       dropped in both events                      no drops, both events exact
=================================  =================================  ==========================================  ==========================================

C4a runs clean because the next event's chain ends reach the window after
the stripes' flushes have left it, so the review's count for that pattern
was wrong. On 12c30bd the first random drop came at 15% to 18% across seeds
and the two simulators, always in 1 or 2 events of 1,000. On aa918dc seeds 1
to 4 put it at 21%, 15%, 18% and 11%, in 1 event of 1,000, and at 25% 3 to 8
events of 1,000 drop runs (27 on 12c30bd, seed 1). From 8% occupancy on, random
events start to need more than 128 labels, and from 13% on all of them do, so
those events were checked only for their flags.

The mutant of the stall count
-----------------------------

The sector's mutation draw left a survivor in the labeler's stall count,
which restarts only on a row's first chunk. ``make -f tools/unit_engine.mk
unit-engine-stall-mutant`` makes that count restart on every other chunk in
a scratch copy of the RTL, builds it without the RTL's own stall assertion,
and runs the stall case, which must fail. It does:

.. code-block:: text

   <       if (chunk_take && chunk_number == 4'd0) begin
   >       if (chunk_take && chunk_number != 4'd0) begin
   CASE stall FAIL: 1 events, RUNS_DROPPED 10 in 1 events, worst row stall 10, rows asked for more than the budget
     stall, five combs: row 5 stalls more than 3 cycles
   BENCH FAIL
   MUTANT KILLED: the stall case fails on a stall count that restarts inside the row

The script also fails when the edit does not apply or changes nothing. Three
more mutants were run once by hand and not kept: a label-line rewrite that
ignores parity fails C1, a flush window that does not take rewrites fails
C2 in three of its four events, and flush drops that are not counted fail
C4b and the stall case.

Arrangements
------------

The evenly spread patterns say little about a worst case, and the light
pattern dropped at loads far below them. Case arrangements
(``make -f tools/unit_engine.mk unit-engine-load-arrangements``, off by
default) places chain ends and unions at chosen chunks, packed at a row
boundary or at random, with chain ends of one label or of many and with and
without folds, and counts the loads from the engine's own signals. It checks
the bound that the specification's Overload section argues from the RTL
(loads A, B and C there). Four seeds on aa918dc, in the simulator at 4
threads:

====  ======================================  ======  ============  ===============  =====
Seed  Search                                  Events  Inside bound  Dropped inside   Time
====  ======================================  ======  ============  ===============  =====
1     default                                 3,068   762           0                12 s
2     unions 0 to 16, chain ends 0 to 6       12,761  1,811         0                47 s
3     unions 0 to 3, chain ends 0 to 3        9,587   4,923         0                31 s
4     one union a row, with folds             2,998   2,195         0                11 s
====  ======================================  ======  ============  ===============  =====

The smallest loads that dropped all meet at a row boundary: 6 chain ends of
one bank in the last chunks of row 15 and the first of row 16 with no union,
or 3 chain ends there with one union in each of the next two rows. Load C is
the thinnest part of the search, 302 events in all.

What is not covered
-------------------

Unions are spread evenly over the row in the table's pattern, and the
arrangement search covers placed ones only up to its four seeds. The bound of
the specification is argued and searched, not proved. A row holds at most 32 runs, so the
chain-end pattern ends at 32. The flushes and unions columns count what the
grids ask for, not what the engine saw. The stall count at the engine's port
cannot tell a stall from an event opening held back for its table set or for
the last row's flush of the event before. A union is asked once per column
pair that meets another label, not once per run, so a wide join takes
several queue entries. The locked sector and top
benches are unchanged, so their mutation draws still lack these cases.
