Code coverage and the top's mutation draw
=========================================

Sign-off's coverage check runs every bench run in Verilator and counts the
RTL's lines and branches (both arms of each ``if`` and ``?:``, each case
item), with the eight sector instances counted once. The target is 90% of
each at each level. We measured both levels first, extended the two benches
where the reports showed holes that an input can reach, and then ran the
bench check and the top's mutation check again.

Coverage
--------

Both levels were already above the target before this work, so the changes
below close holes rather than lift a failing figure.

======  ========  ===========================  ===========================
Level   Commit    Lines                        Branches
======  ========  ===========================  ===========================
sector  502405f   99.737 % (1515 of 1519)      98.469 % (579 of 588)
sector  e9d8c88   99.736 % (1513 of 1517)      98.635 % (578 of 586)
top     502405f   98.667 % (2072 of 2100)      96.472 % (793 of 822)
top     e9d8c88   98.951 % (2076 of 2098)      97.439 % (799 of 820)
======  ========  ===========================  ===========================

Each figure is from ``signoff run signoff/<level>.toml --only coverage -j 4``
on the commit named. The sector's line figure drops by a hair because the
exclusion below also takes two covered lines out of the count.

The top bench gained the cases below, in existing runs. Each is checked
against the reference model or the register map of the interface
specification.

* The config run writes TAU_SEED_MIN and TAU_CORE_MIN ahead of its streamed
  events. While the events stream it reads CODE_DATA of sector 4, an access
  that waits for a cycle without a classifier read, and sends broadcast
  writes of the value in force, one at a time, while frames leave.
* The hot7 run adds an event with 140 lone roots in sector 2, which must
  raise LABEL_OVF for that sector alone. The bench checks that the model
  needs more than 128 labels, and reads LABEL_OVFS afterwards.
* The idle run sets GAP_CYCLES to 0xFFFF and holds ``beam_sync`` low for
  66,000 cycles, which runs the gap counter to its end, then wakes the top
  by ``beam_sync`` for one event.
* The shapes run sends eight bridge events (see the mutation draw below).

The labeler's wait counter is left out at both levels, as the one
``[[coverage.exclude]]`` entry in each configuration:

=====================  ======================  ===================================================
Module                 Text                    Reason
=====================  ======================  ===================================================
topo_cluster_engine    ``wait_run != 3'd7``    the counter exists only for the assertion that cells
                                               never wait 3 cycles for the labeler, so it can reach
                                               7 only after that assertion has failed
=====================  ======================  ===================================================

What is still not reached, and why:

=================================================  ==============================================================
Place                                              Reason
=================================================  ==============================================================
``topo_cand.sv:155``, saturating counter           CFG_DROPS would need 65,535 dropped packets
``topo_cluster_engine.sv:690``                     RUNS_DROPPED saturates only above 255 drops in one event
``topo_resolver.sv:390-391``, centroid clamps      the specification says they only guard rounding, and no run
                                                   reaches them
``topo_resolver.sv:445-454``, wide spreads         not tried
``topo_union_unit.sv:151-152``, stored parent      never taken in either bench (see Weaknesses)
``topo_config_router.sv:193``, ``default``         states 6 and 7 are never entered. It is not excluded,
                                                   because its text matches a reachable ``default`` as well
``topo_config_router.sv:177, 189``                 a full response queue ahead of the router; not reached even
                                                   with broadcast writes while frames leave
other places, top only                             the labeler's late label overflow, owner and flush-drop
                                                   arms, run drops, an abort clear and a full union queue,
                                                   which only the sector bench reaches
=================================================  ==============================================================

After these changes ``signoff run ... --only bench`` passed at both levels
on 70cc4c3, whose RTL and benches are those of e9d8c88. The sector passed 15
of 15 items in 1.2 s of simulation and the top 16 of 16 in 23.1 s. The top's
``latency_cycles`` (541) and both levels' ``event_cycles`` (262) are as
before.

Top mutation draw
-----------------

Each run below is ``signoff run signoff/topo_top.toml --only mutants -j 4``.
The second ran on 5014851, whose RTL, benches and configuration are those of
e9d8c88.

=========  ====================  ========================  =====================
Commit     Over all modules      In control logic          Verdict
           (26 needed)           (14 needed)
=========  ====================  ========================  =====================
502405f    25 of 30              14 of 20                  open, one short
5014851    26 of 30              14 of 20                  both bars met
=========  ====================  ========================  =====================

The second run failed only its pending item ("nothing fails under the
pending row topo_top:mutants:all: remove the row"), and the row is now gone
from the pending list. In both runs the check's own proofs were killed for
memory (``yosys exited with -9``), so no survivor was tried for equivalence or
for differences that no output uses.

The draw over all modules left five survivors before and four after:

======  ===============================  =====================================================  ==========
Mutant  Place                            Change and reach                                       After
======  ===============================  =====================================================  ==========
0       ``topo_labeler.sv:463``,         the union search at column pair 1 compares the label   caught by
        sector 3                         of pair 3 of the row above                             shapes
1       ``topo_resolver.sv:502``,        OVF_CLUSTERS bit 7 stuck at 0. An overflowed cluster   survived
        sector 1                         has at least 129 cells, so a sector of 2,048 cells
                                         holds at most 15 of them
24      ``topo_column_stage.sv:186``,    equality of key bits 3 to 0 stuck at 0 in the          survived
        column 1                         west-over-north compare. It only feeds the equality
                                         of the whole key, which needs both keys to carry the
                                         same sector, and the west input of column 1 carries
                                         sectors 0 and 4 against sector 1 on the north input
25      ``topo_sector.sv:155``,          ``header_busy`` stuck at 1, so sector 3's gate never   survived
        sector 3                         closes and the top never idles
26      ``topo_idle_control.sv:79``      the gap compare stuck at 1, so the top idles as soon   survived
                                         as ``beam_sync`` falls with everything empty
======  ===============================  =====================================================  ==========

No input reaches 1 or 24, as far as we can tell from the RTL, but neither is
proved. Mutants 25 and 26 change only when the top sleeps, and the interface
specification says that idle changes no word at any port, so a bench cannot
tell them apart from the design.

Mutant 0 is the one we could answer. The labeler finds a union at a column
pair when the run coming from the left already carries a label and the row
above holds another label at that pair. The mutant reads the other label from
the wrong pair, so the union is missed when that wrong pair happens to hold
the carried label. Even then the miss stays hidden while the younger label's
cells still ride in the partial record, because the record is flushed into
the carried label's root anyway. Only a younger label that has already
stored a record in the tables is left behind as a root of its own.

The bridge pattern makes exactly that case. A bar with an arm down each end
takes the older label, and a younger shape between the arms forks into two
legs. One leg ends and stores its record, and the other is joined by a run
from the left arm seven rows below the bar, while the right arm still holds
the older label in the row above. Eight bridges a grid, in random chunks,
put the join at each column pair of a chunk with an arm at each pair that
differs from it in one index bit. The top's shapes run sends eight bridge
events, two sectors each, so that every sector sees them in both event
parities, and the sector's review run sends two bridge grids.

Before the second run we compiled the first run's mutated netlist with the
new bench and ran the drawn mutants ourselves. Mutant 0 failed the shapes
run (event 1023, slots 8 to 12 differ from the model), and every other
mutant kept its verdict. At the sector level, a copy of the labeler with each
of the eight single-bit flips of the pair index failed the review run every
time, six of them only in the bridge events.

The six survivors in control logic are the same in both runs: the flush
window's bank pick (92), a label line register (97), the merge table's link
write address (99), the carried label's rewrite (101), the fold add enable
(104) and the idle force count (108). We did not work on them, because that
bar was already met.

The sector's own mutation check (``signoff run signoff/topo_sector.toml
--only mutants -j 4``), run again on 20d52bd with the bridge events in its
review run, still catches 28 of 30 and 15 of 20, with two more proved
equivalent, as before. Its RTL, bench and configuration there are those of
e9d8c88.

Weaknesses and gaps
-------------------

* The top draw passes with no margin, at 26 and 14.
* No run of either bench reaches the union unit's read of a stored parent
  (``topo_union_unit.sv:151-152``). The review run's union bursts were meant
  to reach it. Survivors 99, 101 and 104 sit on the same parent and fold
  paths.
* ``roots100`` takes 13 s of the top bench's 23 s of simulation.
* The mutation check was not run again in this record's work. The sign-off
  runs R4 and R5 ran it in full at the top and drew 26 of 30 and 14 of 20
  again (the sign-off record), and the review table, the specification and
  the README give those figures.
