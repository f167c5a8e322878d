Overload of the cluster engine
==============================

The Overload table of the specification says how much work one row of the
engine absorbs before it drops flushes or unions. Its figures came from a
bench that was not kept, and the review of the area changes asked for them
to be measured again for the 16-slot window, together with its cases C1, C2
and C4. The engine's load testbench (``tests/unit/engine``, top
``topo_engine_load_tb``) now does both. It ran on the RTL of 12c30bd, which is
unchanged up to this record.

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

``make unit-engine-load`` (in ``make test``, 39 s on 4 cores) runs the five
cases and a few steps of each pattern in both simulators:

.. code-block:: text

   CASE C1    PASS: 2 events, RUNS_DROPPED 0 in 0 events, worst row stall 3, the link met the next event's label
   CASE C2    PASS: 4 events, RUNS_DROPPED 0 in 0 events, worst row stall 3, the link met the loser's chain in the window
   CASE C4a   PASS: 2 events, RUNS_DROPPED 0 in 0 events, worst row stall 3
   CASE C4b   PASS: 1 events, RUNS_DROPPED 15 in 1 events, worst row stall 3
   CASE stall PASS: 1 events, RUNS_DROPPED 75 in 1 events, worst row stall 3, rows asked for more than the budget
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
   random cells, percent      25    1000   159877   21237       29       27      1000         0      3     296

   chain ends in one row    absorbed up to 32, none seen dropped
   unions in one row        absorbed up to 23, dropped from 24 (20 of 20 events, 20 runs dropped)
   random cells, percent    absorbed up to 17%, dropped from 18% (2 of 1000 events, 2 runs dropped)

=================================  ===============================  ========================================
Pattern                            Table before                     Measured
=================================  ===============================  ========================================
chain ends in one row              up to 32, none seen dropped      up to 32, none seen dropped
unions in one row                  up to 13, the most tested        up to 23, dropped from 24 in every event
random cells                       up to 16%, from 17% (1 in 1,000) up to 17%, from 18% (2 in 1,000), seed 1
C4a, stripes then 32 chain ends    drops flushes                    no drops, both events exact
C4b, 32 chains of one label        drops flushes                    15 of 32 dropped, counted and flagged
=================================  ===============================  ========================================

C4a runs clean because the next event's chain ends reach the window after
the stripes' flushes have left it, so the review's count for that pattern
was wrong. Across seeds and the two simulators the first random drop came at
15% to 18%, always in 1 or 2 events of 1,000. From 8% occupancy on, random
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

What is not covered
-------------------

Unions are spread evenly over the row only, and grouped into a row's first
chunks they would probably drop earlier. A row holds at most 32 runs, so the
chain-end pattern ends at 32. The flushes and unions columns count what the
grids ask for, not what the engine saw. The stall count at the engine's port
cannot tell a stall from an event opening held back because its table set is
still busy, which did not happen at this spacing. The locked sector and top
benches are unchanged, so their mutation draws still lack these cases.
