Gate-level scan shift and reset simulations
============================================

The specification asks for two simulations of our own: a scan shift through
every chain, and a short four-state run in which no control output is unknown
after reset. Both run on the gate-level netlists of the sector and of the top,
where the top carries eight copies of the sector's netlist as its hardened
blocks. The four-state run also covers the RTL.

========================  ==========================================================
Target                    What it runs
========================  ==========================================================
``check-scan``            scan shift, sector and top
``check-reset-x``         four-state reset, sector, top and the RTL of both
``check-scan-broken``     three broken netlists, each of which must fail the shift
``check-reset-x-broken``  two broken netlists, each of which must fail the reset run
========================  ==========================================================

``GATE_SECTOR_NETLIST`` and ``GATE_TOP_NETLIST`` default to the routed
``6_final.v`` of each level and also take a DEF, which is converted first.
A target passes only when the simulator exits 0 and the bench ends with its
PASS line. A broken netlist passes its target only when the bench itself
reports FAIL, so a crash or a time-out counts against it.

Netlists and models
-------------------

The figures below come from commit e75f9dd with the default netlists, run
on 20 December. The netlists were written by layout runs in the same build folder from the RTL of 2c9ecba (the last RTL change). Their flow settings were
not all committed at the time, so no single commit reproduces them.

=======  =======================  ===========  ==========  ==============================
Level    Netlist                  Instances    Scan flops  Chain report
=======  =======================  ===========  ==========  ==============================
sector   ``6_final.v``, 22:01     144,796      25,972      ``scan_chains.txt``, 22:25
top      ``6_final.v``, 22:35     33,154       5,935       ``scan_chains.txt``, 22:34
=======  =======================  ===========  ==========  ==============================

The top run therefore holds about 1.19 million instances. The sector's chain
report was written by a placement run three minutes after its route, but it
names the same lengths and end flops as the routed netlist, and the shift
through that netlist matched it at every tap.

The kit ships Verilog for its RVT cells only. ``scripts/gate_cells.sh``
writes the combinational models under the L and SL names as well. The flops
are our own models (``tests/gate/asap7_flops.sv``), with QN = !(SE ? SI : D)
as the kit's Liberty gives it, updated in the nonblocking region. The kit's
flop primitives update in the active region, and behind a clock tree in zero
delay they can take their neighbour's new value in the same step. The clock
gate is our own too (``tests/gate/asap7_icg.sv``): the latch and AND of the
project's model, built from a user-defined primitive and a gate primitive,
which the simulator runs about five times faster (see Scan shift on R9's
netlists). The two memories use the project's models in ``models/``. Every
run is zero delay with timing checks off.

Scan shift
----------

``scripts/scan_chain_map.py`` reads the layout's chain reports, fails on a
chain of the wrong clock, a missing or extra chain, an end flop that is not
a scan flop of the netlist, or a flop count that differs from the sum of the
lengths, and writes the bench's taps. A tap is a signal that must carry its
chain's scan_in stream a fixed number of shift edges later, inverted once per
flop passed. At the sector the taps are each chain's first and last flop and
``scan_out``. At the top each chain also has a tap at both scan pins and both
end flops of every sector, in the order 0, 1, 2, 3, 7, 6, 5, 4, and at the
ends of the top's own segment. Chain 0 has no top segment.

The bench (``tests/gate/scan_shift_tb.sv``) holds ``scan_en`` at 1, runs the
clocks at 100 MHz in phase and shifts random bits into all eight chains at
once, for the longest chain's length plus 64 edges. It makes three passes:

#. both clocks, with ``core_rst_n`` and ``link_rst_n`` asserted. No flop has
   an asynchronous reset, so the chains must shift as if the resets were
   released.
#. ``core_clk`` alone, resets released. Chain 0 must hold every tap.
#. ``link_clk`` alone, resets released. Chains 1 to 7 must hold.

A flop of the wrong clock in a chain stops or moves that chain in one of the
single-clock passes. The clock gates' enable flops and the reset synchronizers
hold scan data too, so the gates stay open only through their test enable,
which ``scan_en`` drives. When ``scan_out`` misses, the bench searches 64 lengths
either side of the reported one for a length that fits.

=======  ==========================================  =====  ======  ========
Level    Chain lengths (report and simulation)       Taps   Result  Time
=======  ==========================================  =====  ======  ========
sector   170, then 3686 for chains 1 to 7            24     pass    7 s
top      1360, 30336 for chains 1 to 6, 30335        278    pass    69 s
=======  ==========================================  =====  ======  ========

Every chain had at least 65 bits checked at ``scan_out`` in each pass in which
it ran, with no mismatch at any tap and no tap moving in a pass with its
clock stopped. The top run took 56 s and 1.4 GB alone on two threads. The
times in the table were taken with the machine loaded to about 20 of its 15
cores.

Before the routed netlists existed we ran the same targets on the placed DEFs
of an earlier layout run (19,453 scan flops a sector, top chains of 22,873).
Both levels passed, in 4 s and 36 to 46 s.

Four-state reset
----------------

The bench (``tests/gate/reset_x_tb.sv``) starts with every flop and memory
unknown, runs ``core_clk`` at 900 MHz and ``link_clk`` at 640 MHz for 8 core
cycles, then asserts both resets together for 32 core cycles and releases them
together. All other inputs are idle (``cand_ready`` and ``cfg_up_ready`` at 1,
no link words, no accesses, ``scan_en`` at 0). It checks these control outputs
of the interface, at the sector's pins and at every sector's pins inside the
top:

=========  ==============================================================
Level      Control outputs
=========  ==============================================================
sector     ``cand_valid``, ``cfg_up_valid``, ``cfg_dn_ready``,
           ``event_start``, ``sector_idle``
top        ``out_valid``, and the five above at each of the eight sectors
=========  ==============================================================

From the fifth rising edge of ``core_clk`` after the resets fall, every one
must be 0 until release, because the interface holds the four handshake
outputs and ``sector_idle`` at 0 in reset. After release every one must be 0
or 1 in each of 48 cycles. The run fails as well if no control output was
unknown before the reset, which would mean it had not started from X. The
RTL's own assertions read the unknown state before the reset holds (72 of
them fired in the sector's first run), so the bench turns assertions off
until the fifth edge of the reset and back on from there.

=============  ================================  ======  ======
Run            Unknown before the reset          Result  Time
=============  ================================  ======  ======
sector, gates  5 of 5                            pass    1 s
top, gates     41 of 41                          pass    5 s
sector, RTL    3 of 5                            pass    0 s
top, RTL       41 of 41                          pass    0 s
=============  ================================  ======  ======

After 48 cycles every sector reads ``cand_valid`` 0, ``cfg_up_valid`` 0,
``cfg_dn_ready`` 1, ``event_start`` 0 and ``sector_idle`` 1, and the top's
``out_valid`` reads 0.

Broken netlists
---------------

``scripts/gate_break.py`` makes each copy from the netlist under test.

====================  ==================================================  ===================================
Copy                  Change                                              Bench verdict
====================  ==================================================  ===================================
sector, open SI       SI of chain 2's last flop left open                 FAIL, 65 misses at scan_out in each
                                                                          shifting pass, no length fits
sector, head swap     chain 4's first two flops swapped                   FAIL, scan_out clean, 1845 and 1901
                                                                          misses at the first flop
top, thread swap      sectors 2 and 3 swapped in chain 3                  FAIL, scan_out clean, 84,478 misses
                                                                          at the sector taps in pass 1
sector, open D        D of the flop behind ``event_start`` left open      FAIL, unknown in 76 cycles
top, open D           D of the flop behind ``out_valid`` left open        FAIL, unknown in 76 cycles
====================  ==================================================  ===================================

The two swaps keep every chain's length, so ``scan_out`` alone cannot see
them. Only the taps at the end flops and at the sector pins do::

    SCAN A both clocks, resets asserted: chain 3 (core_clk) length 30336, 65 bits checked at scan_out, 0 mismatches there, 84478 at other taps
    SCAN A both clocks, resets asserted: u_sector2.scan_in[3] is x after 7372 edges, expected 1

Scan shift on R9's netlists
---------------------------

On R9's routed netlists the top's shift (chains of 1,360 and 26,347 to
26,401 flops) ran past the 900 s time-out three times, while the sector
passed. The bench had not changed since the runs above. Its log ends after
the first pass with every tap clean, so no chain was lost and nothing waited
for a pattern. The bench makes a fixed 54,357 shift edges (26,466 in each of
the first two passes, 1,425 in the third), and the run was simply slow.

The cause is the clock gates. Synthesis now gates the sector's register
enables of 16 bits or more, so each sector holds 838 gates and the top 6,704,
where the netlists of the first runs had only the RTL's own. The project's
model of the gate keeps its enable in a procedural latch, and the simulator
runs that slowly. We measured it with runs of the top that end at a set time
(2 threads, with the machine loaded to 7 to 11 of its 15 cores):

=============================================  ===========  ===========  ========
Clock gate model                               1,000 edges  4,000 edges  Per edge
=============================================  ===========  ===========  ========
procedural latch (the project's model)         43.0 s       167.2 s      41.4 ms
primitive latch (``tests/gate/asap7_icg.sv``)  10.0 s       35.9 s       8.6 ms
=============================================  ===========  ===========  ========

At 41 ms an edge the top needs about 37 minutes, which fits the three
time-outs and a fourth try that had not ended after 30 minutes. The sector
alone showed the same ratio (7.6 ms against 1.6 ms an edge, and 1.35 ms with
a plain AND gate that drops the latch). A sector run of 1,000 edges toggled
64 million nets, nearly all of them flop clock pins, so an edge costs the
tree and its gates rather than the data. Starting the flops from 0 instead
of X was no faster, and on the loaded machine 4 threads were slower than 2.

The gate-level runs now use our own model, the same latch (transparent
while the clock is low) and AND built from primitives. The latch also goes
unknown when the clock is unknown and the enable differs from the held
value. The simulator also compiled in threads of its own beside each run,
up to 4.5 cores while the run asked for 1 or 2, so its build threads are now
held to ``GATE_THREADS`` too.

========================  =============================  =================================================================
Target                    R9                             Now, on R9's netlists
========================  =============================  =================================================================
``check-scan-sector``     pass                           pass, 11 s
``check-scan-top``        FAIL, past the 900 s time-out  pass, 341 s
``check-scan-broken``     stopped before it ended        each copy fails (open SI 10 s, head swap 15 s, thread swap 336 s)
``check-reset-x``         pass                           pass, logs unchanged
``check-reset-x-broken``  both copies fail               both copies fail
========================  =============================  =================================================================

Every chain had at least 65 bits checked at ``scan_out`` in each pass that
ran it, with no mismatch and no tap moving while its clock was stopped. The
thread swap failed at the sector taps only, as before::

    SCAN A both clocks, resets asserted: chain 3 (core_clk) length 26401, 65 bits checked at scan_out, 0 mismatches there, 73980 at other taps

The work of an edge did grow with the gates: the top now takes about 6 ms
an edge against 0.9 ms in the first runs (56 s for 62,227 edges), so the
900 s time-out is kept and leaves about 2.6 times the 341 s. R8's shift,
with the same gates, took 12 minutes for the whole check. None of R8's
netlists remain and the load on its machine is not known, so that figure
was not reproduced.

Weaknesses and what was not checked
-----------------------------------

* The runs are zero delay, so they say nothing about hold or setup in shift.
  The shift-mode constraints cover that in timing, which these runs did not
  do. Sign-off times the shift mode at both levels (the sign-off record).
* The chain reports name only the ends of each chain. Two flops swapped in
  the middle of a chain keep its length and ends, and no shift test can see
  them. Test patterns need the full chain order, which the layout does not
  write yet.
* The clocks shift in phase in pass 1. A chain crossing clocks is caught in
  the single-clock passes, not by a phase offset.
* We simulated the top with the sector's routed netlist of 22:01. We did not
  confirm that the sector views used in the top's layout came from that run.
* The reset run asserts both resets together. Neither reset alone, traffic
  during the reset, the data outputs (``cand_data``, ``cfg_up_data``,
  ``event_id``, ``out_data``) and ``scan_out`` are not checked. The interface
  gives no minimum reset length, and 32 core cycles is our choice.
* The RTL run has the RTL's own X semantics, which are kinder than the
  gates', and its assertions are off until the fifth edge of the reset.
* The L and SL cell models are the RVT text under other names, on the
  assumption that the three libraries have the same functions.
* One run of the top's thread-swap copy on four threads, with the machine
  loaded to about 15 cores, stalled until the 30-minute time-out and failed.
  Reruns took 39 to 59 s. The targets now use two threads and a 900 s
  time-out, and the simulator's own build threads are held to the same count.
* The placed top DEF holds nets named ``scan_out[1]`` to ``scan_out[7]``
  that are no longer on those ports (the scan stitch reuses the port's old
  net at the start of the top's segment). OpenROAD's Verilog writer prints
  them as the port bits, which shorts each segment's start to its end, and
  such a copy of the placed top failed the shift with 44,399 misses.
  ``scripts/gate_netlist.tcl`` renames these nets before writing. The routed
  ``6_final.v`` is not affected, because its writer renamed them
  (``net_scan_out_5_``).
