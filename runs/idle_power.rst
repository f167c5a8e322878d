Idle power against sustained load
=================================

The specification limits standard-cell power with idle link words to 15% of
sustained full load. We measured both levels on their routed netlists with
activity from gate-level simulation, and the chip (eight sectors and the top)
idles at 1.4% of its sustained standard-cell power. The limit is met with a
wide margin, because each sector's root gate stops almost all of its 26,000
flops and of its clock tree.

The judged figures are at the typical corner (TT, 0.7 V, 25 C) and come
from this command at commit 16ded6d::

    make -j 4 check-idle-power check-idle-power-broken POWER_SIM_THREADS=1 \
      POWER_SECTOR_LAYOUT=build/power/inputs/topo_sector/6_final.v \
      POWER_TOP_LAYOUT=build/power/inputs/topo_top/6_final.v \
      POWER_SECTOR_VIEWS=build/power/inputs/views

That run lost the open-gate report. Three sector reports ran at once, took
about 21 GB, and one was killed for memory. The sector's reports now run one
at a time (80b9b04), and the open-gate report was made again at 23d1dbd. The
three commits compute the same figures. Each run took about 9 minutes.

How we measured
---------------

The netlists are the routed ones with their SPEF. The sector's (144,796
cells, 25,972 flops, 1 clock gate) was written by the layout flow while HEAD
was fee3ac7, and the top's (35,544 cells, 5,935 flops, 7 clock gates, the
sectors as blocks) while HEAD was da4f879. The working trees those runs used
were not recorded, so the netlists are tied to these commits only loosely.
Both were copied to ``build/power/inputs`` before the run, with
the sector's views that the top reads, because the layout runs rewrite them.
The defaults of the layout variables are the ``6_final.v`` files of the layout.

Each level's own bench ran on its netlist in the simulator, with cell models
that ``scripts/power_cells.py`` writes from the TT Liberty functions. At the
top the eight sectors are their RTL. The harness (``tests/power/harness.sv.in``)
dumps the nets of the netlist's own module and picks the windows by itself:

* sustained: 1,080 core cycles (three event periods of the link) from the
  fifth event start (the sector's ``event_start``, at the top sector 0's),
  in the workload run
* idle: 512 cycles that begin 64 cycles after every clock gate enable has
  fallen, after the first event, in the idle run

It counts the rising edges of every gated clock in the window.
``scripts/power_saif.py`` cuts the window out of the dump and writes SAIF on
the cells' pins, which ``report_power`` reads (``scripts/power_report.tcl``)
with the clocks propagated through the routed trees.
Every bench run passed on the netlist (``BENCH PASS``), the sector's workload
with all 20 events checked against the model and the top's with
``latency_cycles`` 541, as in RTL. No net was at x in any window.

=======  =====================  ===============  =====================  ============================
Level    Window                 Core cycles      Time (ns)              State in the window
=======  =====================  ===============  =====================  ============================
sector   sustained, workload    1,152 to 2,232   1,280.5 to 2,481.4     3 event starts
sector   idle, idle             590 to 1,102     655.5 to 1,224.9       root gate closed, 0 edges
top      sustained, workload    37,195 to        41,322.5 to            3 event starts of sector 0
                                38,275           42,522.4
top      idle, idle             1,056 to 1,568   1,172.1 to 1,740.9     7 of 7 gates closed, 0 edges
=======  =====================  ===============  =====================  ============================

The sector's idle window is the stretch of 600 cycles of idle words that the
bench sends after its first event. The top's is the beam gap after the first
two events, with ``beam_sync`` low, ``GAP_CYCLES`` at 40 and idle words on all
eight links, before the register read that wakes it.

Results
-------

Standard-cell power is the sequential, combinational and clock groups of the
report. The macros are shown apart, and at the top the sector blocks carry no
power in their Liberty view, so they read 0 there.

=======  ==========  ==========  =============  ======  ======  ======  ===========
Level    Window      Sequential  Combinational  Clock   Cells   Macros  Idle share
=======  ==========  ==========  =============  ======  ======  ======  ===========
sector   sustained   29.128      5.933          12.431  47.492  70.736
sector   idle        0.222       0.105          0.255   0.582   5.377   1.2%
top      sustained   6.531       0.560          4.163   11.254  0
top      idle        0.075       0.043          0.769   0.888   0       7.9%
=======  ==========  ==========  =============  ======  ======  ======  ===========

All figures are in mW. The chip's figure is eight sectors and the top:

=========  ===========  =============
Window     Cells (mW)   Share
=========  ===========  =============
sustained  391.188
idle       5.542        1.4% (limit 15%)
=========  ===========  =============

From the check's summary::

    sector idle: pins annotated from SAIF 613031, unannotated 303
    sector idle window: gates closed throughout 1 of 1
    top idle window: gates closed throughout 7 of 7
    chip (8 sectors and the top): sustained 391.188 mW, idle 5.542 mW, idle/sustained 1.4% (limit 15%)
    check-idle-power: PASS

What stays on in idle is what the design leaves ungated. In the sector that
is the root of the ``core_clk`` tree ahead of the gate, the ungated branch
and the whole ``link_clk`` domain, whose flops and the FIFO's write clock run
on idle words. At the top it is mostly the clock trees that carry
``core_clk`` and ``link_clk`` to the eight sector pins (0.769 of its 0.888 mW).
Leakage is about 0.13 mW a sector at this corner. The 303 pins without
activity are the unused outputs of full adders (``CON`` and ``SN``), which
are on no net.

The bad input
-------------

``check-idle-power-broken`` measures the sector's idle window on a copy of
the netlist whose gate enable is tied high, with the same window taken from
the gate's enable flop. The gate then gives 512 edges in the window, the
sector idles at 40.852 mW (86.0%) and the chip at 83.8%. The check fails on
both counts, and the target passes only because it fails on the limit::

    FAIL: sector: clock gates open in the idle window: u_clock.u_gate.u_icg
    FAIL: chip idle standard-cell power is 83.8% of sustained, over the 15% limit

The slow corner
---------------

For information we ran the same check at SS (0.63 V, 100 C) with
``POWER_CORNER=SS POWER=build/power/ss``, at 23d1dbd on the same netlists.
The windows and toggles were the same. Leakage grows to about 1.0 mW a
sector, and the chip idles at 3.8%, still within the limit.

=======  ==========  =======  =====  ============
Level    Window      Cells    Clock  Idle share
=======  ==========  =======  =====  ============
sector   sustained   38.405   9.840
sector   idle        1.385    0.261  3.6%
top      sustained   9.237    3.312
top      idle        1.037    0.639  11.2%
chip     sustained   316.480
chip     idle        12.115          3.8%
=======  ==========  =======  =====  ============

Figures are in mW, the macros (typical view only) as at TT.

Limits of this measurement
--------------------------

* The chip figure takes one sector from the sector bench eight times. Inside
  the top's runs the sectors are RTL, so their gate-level activity there was
  not measured. Each sector in the top's workload sees its own link at the
  same rate as the sector bench's workload.
* The simulation has no delays, so glitches are not counted. That lowers the
  sustained figure more than the idle one and makes the share pessimistic.
* Each window is one seed of one run, and the idle window is 0.57 us long.
  The state in it is steady (no gated clock moves), but longer gaps were not
  simulated.
* The judged corner is TT at 25 C. A hot corner raises leakage, which is a
  larger part of idle than of sustained power. The SS figures above show the
  effect and are not judged, and the fast corner was not run.
* The macros' power comes from the memory release's Liberty views, which are
  typical-only models. It is shown but not judged.
* The check is not part of ``make test``.
