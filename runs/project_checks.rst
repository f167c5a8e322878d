Project checks of the final layout and flat timing
==================================================

The sign-off command does not measure four targets of the specification:
the SLVT share, utilization and channel widths, clock skew and insertion
delay per clock and corner, and timing across the hierarchy with the sectors
linked. Each now has a make target in ``scripts/checks.mk``. A target prints
one PASS or FAIL line per item, keeps its logs under ``build/checks/`` and
exits non-zero on a miss. Each was also run once on a bad input, which
failed.

Checks
------

=====================  ====================================  ===========================================  ==========================================
Target                 Script                                Reads                                        Bound
=====================  ====================================  ===========================================  ==========================================
``check-vt``           ``check_vt.tcl`` (openroad)           the final DEF of each level with the LEFs    SLVT at most 25% of the standard cells of
                                                                                                          each level, LVT unrestricted
``check-utilization``  ``check_utilization.tcl``             the final DEFs with the LEFs, the sector's   sector: netlist area at start within 1
                       (openroad)                            netlist at the floorplan (``1_2_yosys.v``)   point of ``CORE_UTILIZATION`` (52%) of the
                                                             and both layout configurations               final core; top: 10 channels of at most
                                                                                                          12 um with no cell inside
``check-clock-tree``   ``check_clock_tree.tcl`` (sta), then  the final netlist and SPEF of each level     skew of every clock at most 5% of its
                       ``check_clock_tree_table.tcl``        and its functional constraints, one corner   period or 30 ps, whichever is larger
                                                             a session
``check-flat-timing``  ``flat_timing.tcl`` (sta)             the top's final netlist with the sector's    no negative setup or hold slack
                                                             linked into all eight instances, each with
                                                             its own SPEF, both modes at SS and FF
=====================  ====================================  ===========================================  ==========================================

The Vt check counts cells, not area, by the suffix of the master (``_L``,
``_R``, ``_SL``). Fill, tap and decap cells are found by their LEF class and
left out with the macros, and the output gives their counts.

The utilization check follows ``check_floorplan.tcl``, which holds the
placed floorplan in CI. The core is the box of the rows, and the figure at
start is the synthesized cells and macros over the core. Here the core comes
from the final DEF, so the check fails if the routed database no longer
matches the netlist it was sized for. It also prints the final figure, which
counts standard cells, taps and macros and leaves out fill and decap cells.
At the top it measures the gaps along the spine between the four sectors of
each row and from the outer sectors to the core edge, and counts the cells
inside each gap.

The skew bound comes from the sign-off timing limits, which for ASAP7 hold
every register on a port path within 5% of the period or 30 ps of the mean
arrival. We read "or" as the larger of the two and apply it to the whole
spread (latest less earliest) of the standard-cell registers on the clock. A
spread within the bound puts every register within it of the mean, so a tree
that passes here cannot fail that limit, and the bound also covers the
internal paths. That gives 55.6 ps for ``core_clk`` and 78.1 ps for
``link_clk`` in the functional mode, whose periods are the shortest.
Arrivals are late arrivals of the rising edge with the constraints' derates.
SRAM and sector clock pins are listed but not judged. A falling-edge
register would fail the check as unmeasured (there are none). Each run
writes the generated table ``runs/clock_tree.rst``.

The flat check reads the top's functional and shift constraints unchanged.
They end at the sector pins, so the script restates the sector's own
exceptions for the linked sectors: 10% derates on the SRAM views, and 1.1 ns
with no hold check on the FIFO crossings into the first synchronizer stages.
From the raw reset ports to those stages it applies the specification's
whole 1.1 ns in place of the split of 900 and 200 ps between the levels. It
fails if a sector is not linked from its netlist, if a driver with loads has
no parasitics, or if a register has no clock. It prints setup and hold WNS
and failing endpoints per mode and corner, with the number of those
endpoints whose worst path crosses the hierarchy. The SPEFs are read with
``-reduce`` to save memory.

Inputs of this record
---------------------

No sign-off run has left ``final.v`` and SPEF at either level yet. Every
check ran on copies of the layout flow's results, taken into
``build/checks/`` while other runs went on in the shared build folder:

* the routed sector (``6_final.def``, ``6_final.v`` and the flow's own
  extraction ``6_final.spef``), written at 22:01 on 20 December by the flow
  of commit 8b45fbe, and the netlist it was floorplanned from;
* the routed top (the same three files), written at 22:35 with that
  sector's views, from the working tree at commit c33cc79. Its flow report
  was not copied, so its own slack figures are not quoted here.

The make variables point the checks at these copies::

    make check-clock-tree \
      CHECKS_SECTOR_NETLIST=build/checks/inputs/topo_sector_6_final.v \
      CHECKS_SECTOR_SPEF=build/checks/inputs/topo_sector_6_final.spef \
      CHECKS_TOP_NETLIST=build/checks/inputs2/topo_top_6_final.v \
      CHECKS_TOP_SPEF=build/checks/inputs2/topo_top_6_final.spef \
      CHECKS_SECTOR_VIEWS=build/checks/inputs2

The sector's SPEF is the flow's extraction with one RC set, so the same file
served all three corners. Without those variables the timing checks read the
sign-off runs' ``layout/final.v`` and ``parasitics/CORNER.spef``, and with
``CHECKS_TIMING=placed`` they write netlists and placement-estimated SPEF
from the placed DEFs (``flat_estimate.tcl``). That mode was used while the
scripts were written, and each output line says which parasitics it had.

Results
-------

Every run on the routed levels used the checks as they stand at commit
70cc4c3. The commits after it changed only comments, wording and the flat
check's bad input (1bacd20).

SLVT share and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels pass::

    PASS slvt_share topo_sector 3.89% SLVT (5638 of 144781 standard cells), 25% at most, LVT unrestricted
    check_vt: left out 69849 fill, 5462 tap and 75919 decap cells and 15 macros
    PASS slvt_share topo_top 2.84% SLVT (941 of 33146 standard cells), 25% at most, LVT unrestricted
    PASS start_utilization 52.04% (126976 cells and macros of topo_sector_1_2_yosys.v, 22311.3 um2, over the final core of 42869.7 um2), target 52% +- 1
    PASS channel u_sector0 to u_sector1 10.821 um, 12 at most, 0 cells inside
    PASS channel u_sector3 to core edge 0.021 um, 12 at most, 0 cells inside

======================  ================  ================  ==================
Figure                  sector, placed    sector, routed    top, routed
======================  ================  ================  ==================
standard cells          136,107           144,781           33,146
SLVT share              3.97%             3.89%             2.84%
SLVT registers          151               151               109
utilization at start    52.04%            52.04%            not a target
final utilization       57.83%            59.88%            8.90% of its rows
widest channel                                              10.82 um
======================  ================  ================  ==================

The placed sector is the DEF of the same run before the tree. The ten top
channels measure 10.82 um (sectors 0 to 1 and 4 to 5), 10.77 um (the other
four between sectors), 0 um from the core's west edge and 0.02 um to its
east edge.

Clock trees
~~~~~~~~~~~

The routed sector meets the bound at the typical and fast corners and
misses it at the slow corner on ``core_clk``::

    FAIL skew topo_sector SS core_clk: 66.6 ps over 25802 registers (earliest 304.0, latest 370.6, mean insertion 314.8), bound 55.6 ps
    check_clock_tree: topo_sector SS core_clk: 15 SRAM or sector clock pins from 346.1 to 421.3 ps (not judged)
    PASS skew topo_sector TT core_clk: 52.8 ps over 25802 registers (earliest 224.4, latest 277.3, mean insertion 234.1), bound 55.6 ps
    PASS skew topo_top SS core_clk: 53.7 ps over 5935 registers (earliest 623.6, latest 677.2, mean insertion 657.5), bound 55.6 ps

The sector's mean lies 11 ps above its earliest register and 56 ps below
its latest, so a small group of late registers sets the skew. The latest is
``u_engine.u_bank0.l_result[147]`` at every corner. The memories' clock pins
arrive later still, up to 421 ps at SS, which the bound does not cover. At
the top, ``core_clk`` reaches the sector pins at 328 to 353 ps, and with the
sector's own 315 ps the sectors' registers see it close to the top's mean of
658 ps, as the specification's balance to the sectors' insertion delay asks.
``link_clk`` passes at both levels, and the top has no ``link_clk``
registers of its own. The full table is ``runs/clock_tree.rst``.

The top's item on parasitics fails at every corner::

    FAIL parasitics topo_top SS: 2 drivers without parasitics, 2 of them with loads, 2 partly annotated

The two drivers are ``output136`` and ``output137``, the port buffers of
``scan_out[5]`` and ``scan_out[6]``. The netlist assigns those ports
straight from inner nets and hangs the port buffers and their hold buffers
(``hold12141``, ``hold13901``) on nets of their own, while the SPEF names
the buffers on the inner nets. The SPEF reader warns of it (STA 1651). The
top's netlist and extraction disagree at these two scan outputs, which needs
a look in the layout flow.

Flat timing
~~~~~~~~~~~

The flat runs had to use ideal clocks. With propagated clocks the first
session grew past 7.8 GB while the constraints computed the mean clock
arrival over the 214,000 registers of the linked design, and it was killed
(SIGKILL) before it reported, on a machine that other runs left short of
memory. With ideal clocks a session took 10 to 12 minutes and 7.4 GB on 4
threads. The functional session at SS was killed the same way twice more,
once in ``check-flat-timing`` and once as the first form of the bad input
(the top's SPEF with every capacitance 200 times larger), and a last try
was stopped to free the memory. That form, moved to FF, was killed too. The
functional mode at SS therefore has no flat result, and the bad input is
now a small committed case.

=====  ======  =================  ======================  =================  =====================
Mode   Corner  Setup WNS (ps)     Setup failing           Hold WNS (ps)      Hold failing
                                  endpoints                                  endpoints
=====  ======  =================  ======================  =================  =====================
func   SS      not measured       not measured            not measured       not measured
func   FF      +386.7             0                       +11.5              0
shift  SS      +387.4             0                       +41.0              0
shift  FF      +627.0             0                       +15.5              0
=====  ======  =================  ======================  =================  =====================

No path fails in the three sessions that reported, so none fails across
the hierarchy either. Which path sets each WNS was not reported, because the
script prints paths only on a miss. Because the clocks are ideal, these
slacks leave out the skew between a sector's registers and the top's, which
the clock check above measures apart. The item on parasitics fails in all
three sessions::

    FAIL parasitics 4196 drivers without parasitics, 28 of them with loads, 1303 partly annotated

Two of the 28 are the top's ``scan_out`` buffers above. The other 26 appear
only with the sectors linked (the sector alone has none and the top alone
two), and they were not traced.

Bad inputs
----------

Each case is a make target that builds or reads the bad input, runs the
check and fails if the check passes.

============================  ==============================================  ==========================================
Target                        Bad input                                       Result
============================  ==============================================  ==========================================
``check-vt-broken``           the top's routed DEF with every ``_R`` cell     ``FAIL slvt_share topo_top 90.87% SLVT``
                              made ``_SL``
``check-utilization-broken``  the top's routed DEF with ``u_sector1`` 1.5 um  ``FAIL channel u_sector0 to u_sector1
                              further east                                    12.321 um``
``check-clock-tree-broken``   ``tests/cases/clock_skew.v``: one register      ``FAIL skew clock_skew TT core_clk:
                              behind eight buffers, the other on the port     123.4 ps``
``check-flat-timing-broken``  ``tests/cases/flat_top.v`` and                  ``FAIL setup func FF: WNS -64.9 ps, 8
                              ``flat_sector.v``: one top flop feeds a         failing endpoints (8 on paths across the
                              register four buffers inside each of eight      hierarchy)``
                              linked sectors, with a 50 ps clock
============================  ==============================================  ==========================================

The flat case also fails its items on parasitics and hold, because its SPEFs
are written by hand for part of the nets and its input ``d`` reaches the
launch flop with no delay. The target looks for the setup line alone.

Not checked, and weaknesses
---------------------------

* Nothing here is a sign-off figure. The SPEFs are the layout flow's own
  extraction with one RC set for all corners, not the sign-off run's.
* The flat check has no result for the functional mode at SS, and its
  sessions ran with ideal clocks. A flat run of the routed levels with
  propagated clocks needs more memory than one session was given here, or
  a lighter way to the mean clock arrival than the constraints' own.
* The flat check's 28 loaded drivers without parasitics were traced only
  at the top (the two ``scan_out`` buffers).
* SRAM and sector clock pins are not judged by the skew check.
* The flat check restates the sector's exceptions in its own script, so a
  change to the sector's crossing constraints must be made there too. The
  top's ``set_max_delay 900`` to the sector reset pins names hierarchical
  pins, which are no endpoints once the sectors are linked, and draws 16
  warnings. The 1.1 ns restatement covers those paths.
* The routed sector holds 151 SLVT registers and the top 109, while
  synthesis bars SLVT from registers and the synthesized sector has none.
  The layout's repair brings them in, since the layout's dont-use list does
  not name them. The Vt check reports the count but does not judge it.
* The Vt share counts cells, not area or leakage.

On run R3's layouts
-------------------

The same checks ran again on the layouts of sign-off run R3 (e7bac7e),
with the sign-off runs' own netlists and extracted SPEFs. The memories now
have clock buffers of their own, and the sector's core_clk spread fell from
66.6 ps to 30.5 ps at SS:

============  ==========  ========  ========  ========
Level         Clock       SS        TT        FF
============  ==========  ========  ========  ========
topo_sector   core_clk    30.5 ps   25.4 ps   23.0 ps
topo_sector   link_clk    4.8 ps    4.5 ps    4.4 ps
topo_top      core_clk    49.0 ps   45.1 ps   42.5 ps
============  ==========  ========  ========  ========

All pass the 55.6 ps bound (78.1 ps on link_clk), and the bad input fails
at 123.4 ps. SLVT is 4.00% of the sector's cells and 2.38% of the top's,
the sector started at 52.04%, and the ten channels are 10.82 um at most
(runs/signoff.rst).
