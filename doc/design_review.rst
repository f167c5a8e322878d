=========================
Lirone-TOPO design review
=========================

The architecture plan, now the specification, was reviewed against the
requirements before any design work. Each
finding below comes with the case that broke the plan and the change it led
to. Findings R1 to R11 came from the first reading, and R12 to R17 from a
second reading of the fixed plan. A1 and A2 came up during the design work,
and both amended the specification. C1 to C7 and B1 to B12 came from
reviews of later changes. Each high and medium finding has a test or a run,
except B1, B4 and B5, which are limits without a fix and are listed as such
in the README.

The tests are runs of the sector bench, runs of the top bench, and the unit
tests of the front end, the cluster engine and the top (``tests/unit/front``,
``tests/unit/engine``, ``tests/unit/top``). The sector bench cases and the
top-level testbench runs list what each run sends. All 11 sector bench runs
and all 12 top bench runs (workload, idle, hot7, roots100, config, core_reset,
link_reset, random with three seeds, shapes and sequence) pass on the current
RTL. R17 is closed by the corrected planned size. The four-state
simulation of R1 and the scan shift simulation of R10 pass at both levels on
the routed netlists (the gate simulation record). The IR check of R11 runs
in sign-off with the top fed from bumps on a 38 um grid (the sign-off
record). It passes at the sector; at the top sign-off's drop check is open
under its tool row, and make check-top-ir stands in (the record of the
top's drop).

The mutation check runs each bench against single faults put into the RTL.
Both benches reach the pass mark of 26 and 14 (the coverage record):

=============  ==============  =======================
Bench          Mutants caught  Caught in control logic
=============  ==============  =======================
sector bench   28 of 30        15 of 20
top bench      26 of 30        14 of 20
=============  ==============  =======================

The bridge events added to the top's shapes run catch the labeler's pair
index. The top's four survivors are an unreachable counter bit (OVF_CLUSTERS
bit 7, since a sector holds at most 15 clusters of over 128 cells), column
1's tie compare (two keys of one sector never meet there), and the idle
gating of the top and of sector 3's clock, which changes nothing at the pins.
None is proved redundant, because the check's own proofs ran out of memory.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At power-up, or after a ``core_rst_n`` pulse in a beam gap, the root
       gate stays closed, so the reset never reaches the flops behind it and
       a frozen ``cfg_dn_ready`` takes a packet in reset. Link words in a gap
       never wake the sector because the write-pointer synchronizer is gated.
     - high
     - Ungated branch for the enable flop, reset synchronizer, write-pointer
       synchronizer, occupancy compare and ``cfg_dn`` pin flops. Every enable
       forced on in any reset and 4 cycles after, and by ``scan_en``. The
       ``link_valid`` flop is ungated.
     - Sector bench, runs core_reset and link_reset (each reset alone in
       traffic and gated, then an access and an event) and idle (wake by
       link words, a ``cfg_dn`` access and a packet-only word). Top bench,
       runs core_reset, link_reset and idle. Four-state simulation after
       reset at both levels, gates and RTL (make check-reset-x, R4 at
       4708fdd).
   * - R2
     - Twelve 2-cell vertical bars over all 32 rows put 12 table reads a row
       on bank 0 against 8 + 3 cycles, and 32 one-cell stripes need 32, so
       runs drop in every event.
     - high
     - Run chains carry partial records, and the tables are written only at
       chain ends and unions. Labels alternate between banks. Chain ends wait
       in a 16-slot flush window. The density at which drops begin is
       measured with the engine's load testbench and given in the
       specification.
     - Engine load testbench (the Overload table of the specification). Sector
       bench, run dense (bars, stripes, also with the next event at once,
       random occupancy of 10 to 25%, checkerboards).
   * - R3
     - Event 0 links label 5 under 2, leaving parent 2 in bank 1 word 5.
       Event 2 on the same tables unions labels 3 and 5, reads the stale
       parent and merges a new cluster into an unrelated one. Unread sums
       likewise add onto event n + 2.
     - high
     - ``written`` and ``linked`` vectors per parity, cleared when the event
       opens. A stored parent counts only while ``linked`` is set, and a first
       write stores whole sums.
     - Sector bench, runs review (stale parent) and dense (ordinary events
       two after a dense one).
   * - R4
     - A tau in rows 0 to 3 takes label 0 and four combs take labels 1 to
       120. A walk from the highest label that folds children at up to 2
       cycles a label stops at its 176-cycle deadline near label 19, so the
       tau is never sent.
     - high
     - Folds move to union time, queued in the order the unions were made.
       The resolver walks only roots, one a cycle, and the frame deadline
       replaces the walk deadline.
     - Sector bench, run review (tau as label 0, combs up to label 120 and
       past 128).
   * - R5
     - All sectors resolve together. Under fixed west-first priority the
       frame ends near cycle 610, and sector 7's hottest candidate never
       leaves.
     - high
     - Each sector sends at most its 16 best in descending order. Column
       stages merge in key order (R14), the frame is timed from
       ``event_start`` (R15), and late words are dropped and flagged.
     - Top bench, runs hot7 and workload (``latency_cycles``, 539
       measured).
   * - R6
     - At 6 cells a cycle labeling ends near cycle 456 and the frame near
       670. At 7 an event misses the 360-cycle period.
     - medium
     - Latency worked at 6, 7 and 8 against a frame deadline. Periods of 19
       and 20 crossings at 7 and 6. We build at 8, the only setting that meets
       the specification's 360 cycles.
     - Sector bench, run workload (``event_cycles``, 262 measured). Top
       bench, run workload (``latency_cycles``, 539 measured, and
       ``event_cycles`` from MAX_EVENT_CYCLES, 259 to 260 across the
       sectors).
   * - R7
     - Label 4 is folded into label 3 in one bank. The fold's write lands on
       the edge of the next read of word 3, which returns the record without
       label 4's cells. Two folds into one parent collide the same way.
     - medium
     - Every read-modify-write path forwards the writes in flight.
     - Sector bench, run review (teeth folded into one bar in consecutive
       cycles, teeth of one label ending on one row, stored records folded
       into a union's winner in both banks and parities, bridges that join
       a label with a stored record at each column pair of a chunk). Top
       bench, run shapes (bridges in two sectors an event, every sector in
       events of both parities).
   * - R8
     - The last sector goes idle after ``beam_sync`` has been low longer than
       the gap, and the top's gate closes with a 17-word frame inside. It
       leaves at the next fill, mixed with that fill's first frame.
     - medium
     - Idle also needs the top's own pipeline empty. A falling
       ``sector_idle``, a rising ``beam_sync`` or a packet wakes the top.
     - Top bench, run idle (idle due with a frame inside the top). Top unit
       test (idle with a frame in flight).
   * - R9
     - A 16 x 16 block of 1023 in rows 16 to 31, columns 48 to 63 needs 132
       bits of record, and 72 seed cells of 1023 saturate a 16-bit core, so
       the core fraction reads 0.89 for 1.00 and feeds the tau test
       unflagged.
     - medium
     - Widths exact for 128 cells (E and CORE 17 bits), a sticky overflow
       flag carried through folds, and a defined result for a flagged
       cluster.
     - Sector bench, run review (16 x 16 block, 72-cell seed block, 128 and
       129 cells of 1023).
   * - R10
     - Top scan chain 0 threads the sectors' ``link_clk`` chains and then
       top flops on ``core_clk``.
     - medium
     - Top flops join chains 1 to 7 only.
     - Scan shift simulation through every chain at both levels (make
       check-scan, R4 at 4708fdd).
   * - R11
     - The die draws about 4 W/mm2. The one measured case in the sign-off
       command's notes on closing (section asap7), 1.3% at
       1.6 W/mm2 with 50 um bumps, scales past a 1.5% share for the top.
     - medium
     - Split 0.5% per sector and 2.0% for the top. Bump pitch of 38 um and
       M8 and M9 straps derived from the budget.
     - Sign-off's drop check at the sector (0.463%, R4 at 4708fdd) and
       make check-top-ir at the top (0.754% VDD, 1.251% VSS, R4).
   * - R12
     - All eight links send reads to sector 0. On one common stream each
       response waits behind requests, and the configuration router cannot
       send the next read, so configuration and candidates stop.
     - high, because it blocks the candidate stream too
     - Requests go from each sector's ``cfg_up`` straight to the router. The
       router holds one packet in flight and takes the next after all its
       responses reach the response queue. Responses use the candidate path,
       which never waits for the router.
     - Top bench, run config (all eight links read sector 0 at once).
   * - R13
     - Allocations 4 and 5 are labels 0x02 and 0x42, and 0x42 unions with
       0x41 and 0x43. The chain of 0x02 ends and its first flush rewrites
       bank 0 word 2, so the second union reads a wrong parent and merges
       0x43 into label 0.
     - high, because clusters merge silently
     - Only a link writes the two parent fields. Every flush and fold, a
       label's first write included, masks both.
     - Sector bench, run review (labels 0x02 and 0x42 as allocations 4 and
       5).
   * - R14
     - Every sector has 100 roots, sector 0's candidates at 2000 and all
       others at 500. Round-robin merging lets about two of the 2000s reach
       the sorter before the deadline.
     - high, because the frame loses the strongest candidates
     - Each column stage forwards the candidate with the largest key once
       every input shows a candidate or its end word. The merged stream is
       sorted, so a frame cut at its deadline holds a prefix of the die
       order, which is empty while a started sector has sent nothing.
     - Top bench, run roots100.
   * - R15
     - The top first learns of an event from its first candidate or status
       word, near cycles 415 to 534, so it cannot start the frame by cycle
       578.
     - high, because the latency bound cannot be met
     - Registered ``event_start`` and ``event_id`` outputs. The frame starts
       ``FRAME_DELAY`` (at most 568) after the first ``event_start``, or
       earlier at the merged end word or at a status or end word of a later
       event that the top holds. No lowest-key port is needed, because
       every candidate after the sorter's 16th is lower.
     - Top bench, run workload (``latency_cycles``, 539 measured). Top unit
       test (a sector that loses the event, header 569 cycles after the first
       start).
   * - R16
     - A packet in every link word during sustained traffic asks for code
       table accesses faster than the single port can take them, with an
       undefined outcome.
     - medium, because only a flood of configuration traffic triggers it
     - One packet in flight limits the die to about one access per 20
       cycles. An access waits for a cycle without a classifier read (at
       least 3 a row). Excess packets wait in the 4-entry up queue, then are
       dropped, counted (``CFG_DROPS``) and flagged (CFG_DROP).
     - Sector bench, run config (a packet burst that overflows the up
       queue). Top bench, run config (twelve reads per link back to back,
       code table reads while events stream).
   * - R17
     - Partial records in both run buffers need about 12,500 flops, about
       4,560 um2 of scan flops against 3,250 um2 for all of a sector's logic.
     - medium, because it breaks the floorplan, not the function
     - Records ride a line of 32 column-pair slots that shifts with the
       row, with a 16-slot flush window, in place of the planned pool of 34
       slots. The floorplan is sized from the synthesized netlist.
     - Closed by a corrected plan. The sector synthesizes to about 126,000
       cells (125,982 in sign-off run R3, 26,032 registers), about 53,500 in
       the labeler and about 26,000 in the resolver before its reciprocal and
       best list, 4.8 times the first plan. The planned size is now about
       126,000 cells a sector and the ceiling 252,000 (specification, Size).
       Sign-off's size check passes in run R4 (4708fdd). Area recovery is
       later work.
   * - A1
     - A sector whose link is dead or idle never starts the event. Its input
       to the column stages shows nothing, every candidate behind it waits
       for the deadline, and the frame goes out empty with LATE.
     - high
     - Fixed. A mask per held event of the sectors that started within 64
       cycles of the first start. An input with no sector in the mask counts
       as ended, words from a sector outside it are dropped, and the sector
       gets NO_STATUS.
     - Top bench, run idle (two dead links). Top unit test (each sector
       silent in turn, and pairs).
   * - A2
     - The truncated reciprocal and the centroid at 1/16 cell make the width
       depend on the cluster's column. A lone cell at column 63 reads
       wx = 62, and a 16 x 8 block reads 101 for a true 42, so the tau test
       depends on where a cluster sits.
     - medium
     - Fixed. R rounded up and means at 1/4096 cell for the widths, in the
       model and in the resolver.
     - Sector bench, run directed (hand-worked corner cell and pair), and
       run review (the 16 x 8 block of 1023, whose widths the self-test
       works out by hand).

Review of the area changes
--------------------------

The changes for area (saturating partial records, slots without labels, a
16-slot flush window whose stall may fall on any chunk, a resolver that reads
each root twice and keeps only E and the label in its list, and clock gates
from synthesis) were written into the specification first. A reviewer who had
no part in them read only the requirements and the changed specification and
worked the cases below through it. C1 to C7 are the faults found. The sector
and top benches and the reference model stay locked, so the cases that they
lack run in the engine's load testbench (``tests/unit/engine``), which checks
each event against the reference model and the status flags.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Event n joins labels 0x00 and 0x40 in its last row while event n+1
       opens at once and gives its first two runs the same labels. The
       union's rewrite reaches the label line, turns event n+1's 0x40 into
       0x00, and two clusters leave as one, unflagged.
     - high as written
     - The text left out the event parity that each label-line entry
       carries. A rewrite changes only labels of the union's own parity, as
       in the RTL. The specification now says so.
     - Engine load testbench, case C1 (the record Overload of the cluster
       engine). Event n links 0x40 under 0x00 behind eleven other unions of
       its last row while event n+1, sent back to back, holds its own 0x00
       and 0x40 in the label line. Both events match the reference model
       without a flag.
   * - C2
     - A chain of the losing label moves into the flush window before its
       union resolves, keeps the loser's label, and is flushed after the
       loser's fold, so its cells are lost unflagged.
     - medium as written
     - The window's labels take every union rewrite, as in the RTL, so such
       a chain is flushed into the winner. The specification now says so.
     - Engine load testbench, case C2. In two of its four events the
       loser's ended chain waits in the flush window, not yet taken, when its
       union links. All four events match the reference model without a
       flag.
   * - C3
     - The new word layout moved SEED and the box out of the merge macros
       and SY into them, against the requirements' split of the merge unit
       and the feature accumulators.
     - medium
     - The layout stays as released. The resolver reads word A first and
       the merge word and word B 16 cycles later, which keeps the two reads
       on different macros with the released layout, at a cost of about
       1,600 cells (a 53-bit delay line in place of 14 bits).
     - Memory plan, word layouts. Both benches pass on the RTL.
   * - C4
     - 32 stripes ending in the last row followed by an event whose first
       row ends 32 chains, or 32 chains of one label ending together in one
       bank, drop flushes that the text counted as clean.
     - low
     - The Overload section states the measured limits. The drops are
       counted and flagged, which the load testbench checks against the lost
       energy.
     - Engine load testbench, cases C4a and C4b. The stripes followed at
       once by 32 chain ends drop nothing, and both events match the
       reference model, so the first pattern was counted wrong in the review.
       The 32 chains of one label drop 15 flushes, RUNS_DROPPED reads 15 and
       RUN_DROP is set.
   * - C5
     - The Size section still named the 20-slot window, and the Overload
       table was not measured for 16 slots.
     - low
     - Both rewritten, the table measured again (see Overload).
     - The record Overload of the cluster engine (``make -f tools/unit_engine.mk
       unit-engine-load-table``).
   * - C6
     - The delay line was given as 14 bits, and the text did not say how E
       reaches the list.
     - low
     - With the released layout the line carries a valid bit, the label, SX
       and SY (53 bits), and E rides with the reciprocal.
     - Specification, Feature accumulators and resolver.
   * - C7
     - The text gated every set of four bits at both levels, where the flow
       gates sets of 16 bits in the sector alone.
     - low
     - Text corrected to the flow.
     - Specification, Clocks, resets and scan.

The reviewer also worked these cases without finding a fault: the stall
budget (11 cycles a row against the link's 11.25, 352 against 360 an event),
the saturating records (the 16 x 16 block of 1023, 129 cells of 1023),
back-to-back flushes of one label, the 129th label, both resets in
mid-event and between the resolver's two reads, the table ports of the walk,
the write-back before the next event of the same parity, the latency room,
and scan and reset through the synthesis clock gates. For the last, the scan
shift simulation must run on the netlist after layout, because synthesis ties
the gates' test enable low. The load testbench's case stall holds the stall
budget: five rows that each ask for far more than 3 stall cycles after their
first chunk stall for at most 3, measured at the engine's ready, and their 75
dropped flushes are counted and flagged. On a scratch copy of the labeler
whose stall count restarts inside the row, the survivor of the sector's
mutation draw, the case fails with 10 stall cycles in one row
(``make -f tools/unit_engine.mk unit-engine-stall-mutant``).


Review of the cut-event changes
-------------------------------

The changes that let a truncated event give up its table set at once, pass
status words through the column stages at once and frame events that every
sector cut short ahead of older ones were written into the specification and
the interface specification first. A reviewer who had no part in them read
only the requirements and the changed documents, and worked the cases below
through them. B1 to B12 are the faults found; B9 turned out not to be one.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - After a run of about 100 events cut after one word, the FIFO still
       holds a backlog when the next whole event comes. Its
       ``event_start``, and with it the frame deadline, comes about 72
       cycles late, so a frame at the deadline ends after 600 cycles.
     - high
     - None in the RTL. The specification (Throughput) gives the backlog
       of such runs (0.30 words an event) and the 3 words that the latency
       budget covers, and the README lists it as a limit.
     - None. No bench sends such a run.
   * - B2
     - The first status word after a core reset has RESET_DISCARD even for
       a whole event, so an early frame judged by RESET_DISCARD would frame
       that event empty and drop its candidates.
     - high
     - Fixed. RESET_DISCARD counts only with CANDIDATES = 0.
     - Top bench, runs core_reset, workload and idle.
   * - B3
     - Two whole events that open a few cycles apart: the older one framed
       at its own deadline leaves the younger 17 cycles short of 600.
     - high
     - Fixed. Each held event brings the deadline of those ahead of it
       forward by 18 cycles an event, and early frames wait while they
       would push any held event past it. With the following event merged
       behind the named one and a frame buffer, the younger event's
       candidates are in the sorter soon after the older frame starts.
     - Top bench, run cut_latency (in the sequence run).
   * - B4
     - A FIFO backlog of about 45 words makes a sector start an event more
       than 64 cycles after the others, outside the start mask.
     - medium
     - None. It needs a run of about 150 one-word cuts on one link; listed
       as a limit with B1.
     - None.
   * - B5
     - Links 1 to 7 skip event A and start B with 100 roots, while link 0
       starts A five cycles later. B is named first, and sector 0's
       candidates of A are dropped as earlier by EVENT_ID.
     - medium
     - None. The stages judge earlier and later by EVENT_ID, so events that
       open out of EVENT_ID order are framed without the late sector's
       candidates. Listed as a limit in the README.
     - None.
   * - B6
     - An event opened again under its own EVENT_ID sends a second status
       word, which made the input count as not ended and merged the
       reopened copy's candidates into the frame.
     - medium
     - Fixed. An input that has ended the named event stays ended, the
       candidates after a second status word of one event are dropped, and
       the formatter keeps the first status word.
     - A scratch bench case during the RTL work (one link, every link, and
       behind a slow event). No committed bench case sends a reopened copy
       under load.
   * - B7
     - An aborted event's union still in the 3-cycle loop rewrites labels
       in the lines, where the next event in the same set may already hold
       the same labels.
     - medium
     - Fixed. The links of an aborted event's stale work rewrite no label.
     - Engine unit test (aborts in mid-event), sector bench, top bench
       cut_run.
   * - B8
     - A late start of an event framed early or dropped, more than two
       frames back, opened it again.
     - low
     - Fixed. The last eight events framed or dropped are kept, and a start
       of one of them opens nothing.
     - Top bench, runs split_cuts (links 0 and 3) and cut_stairs.
   * - B9
     - CFG_DROP would be lost with a replaced status.
     - none
     - None needed. The flag is set at the candidate port when a status
       word leaves, not in the pending queue.
     - None.
   * - B10
     - Eight early frames back to back hold the 8-entry response queue
       while two broadcasts return 16 responses.
     - low
     - None. A full response queue holds the spine's responses back, as
       before; listed as a limit.
     - None.
   * - B11
     - A pending status queued in the cycle in which the other set's end
       word leaves could wait for that word for ever.
     - low
     - The queue entry takes its wait only if that end word has not left in
       the same cycle, so the case does not arise.
     - Engine unit test, sector bench.
   * - B12
     - The Throughput arithmetic counted 0.42 words a one-word cut event
       where a run leaves 0.30, and the X1 to X4 example's figures.
     - low
     - Corrected in the specification.
     - None.

The reviewer also worked these cases without finding a fault: the pending
queue's order with statuses that go at once and statuses that wait, stage
deadlocks with the new rules (a replaced status, a later candidate on the
west input, stages that learn the named event at different times), stale
table writes over a chain of one-word cut events, the early frame against
the named event's deadline, and the waits for a table set at link rate.
