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
``check-flat-timing``  ``flat_timing.tcl`` (the router's     the top's final netlist with the sector's    no negative setup or hold slack
                       timer)                                linked into all eight instances, each with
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

The flat check reads the top's functional and shift constraints as the
hand-off resolved them on the top's own layout, with the sectors' link_clk
pins renamed to the leaf pin behind them (see Flat timing below). They end
at the sector pins, so the script restates the sector's own
exceptions for the linked sectors: 10% derates on the SRAM views, and 1.1 ns
with no hold check on the FIFO crossings into the first synchronizer stages.
From the raw reset ports to those stages it applies the specification's
whole 1.1 ns in place of the split of 900 and 200 ps between the levels. It
fails if a sector is not linked from its netlist, if a driver with loads has
no parasitics, or if a register has no clock. It prints setup and hold WNS
and failing endpoints per mode and corner, with the number of those
endpoints whose worst path crosses the hierarchy, and the worst path
through each sector's pins. The sector's inner nets are read with
``-reduce`` to save memory. Delays are calculated as sign-off's timer
calculates them. The router's timer by default times the inputs of a gate
that carry one signal as switching together, and ``tools/flat_timing.mk``
turns that off (see On R9's layouts).

Inputs of this record
---------------------

When the first runs below were made, no sign-off run had left ``final.v``
and SPEF at either level. Those checks ran on copies of the layout flow's results, taken into
``build/checks/`` while other runs went on in the same build folder:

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

The first runs on the routed levels used the checks as they stood at commit
70cc4c3. The commits after it changed only comments, wording and the flat
check's bad input (1bacd20). The later sections name their own commits.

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
registers of its own. The full table is the generated clock-tree table
that the check writes.

The top's item on parasitics fails at every corner::

    FAIL parasitics topo_top SS: 2 drivers without parasitics, 2 of them with loads, 2 partly annotated

The two drivers are ``output136`` and ``output137``, the port buffers of
``scan_out[5]`` and ``scan_out[6]``. The netlist assigns those ports
straight from inner nets and hangs the port buffers and their hold buffers
(``hold12141``, ``hold13901``) on nets of their own, while the SPEF names
the buffers on the inner nets. The SPEF reader warns of it (STA 1651). The
top's netlist and extraction disagreed at these two scan outputs. The record
Scan-out port nets and the top's final SPEF gives the cause and the fix
(5115407), which R3 and later layouts carry.

Flat timing
~~~~~~~~~~~

On the flow's own extraction the flat runs had to use ideal clocks. With
propagated clocks the functional session at SS was killed for memory each
time, and with ideal clocks a session took 10 to 12 minutes and 7.4 GB on 4
threads:

=====  ======  =================  ======================  =================  =====================
Mode   Corner  Setup WNS (ps)     Setup failing           Hold WNS (ps)      Hold failing
                                  endpoints                                  endpoints
=====  ======  =================  ======================  =================  =====================
func   SS      not measured       not measured            not measured       not measured
func   FF      +386.7             0                       +11.5              0
shift  SS      +387.4             0                       +41.0              0
shift  FF      +627.0             0                       +15.5              0
=====  ======  =================  ======================  =================  =====================

Those sessions also failed the item on parasitics, for the reasons found on
run R3's netlists below.

The annotation on run R3's netlists
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On run R3's sign-off netlists and SPEFs the item failed::

    FAIL parasitics 2936 drivers without parasitics, 64 of them with loads, 1295 partly annotated

No name differs between the netlists and the SPEFs. Every net of the
sector's SPEF is found at its instance path, escaped names and bus bits
included, and a session that only links and reads the SPEFs names no
missing net. The failures are the nets that leave a sector. Each level
extracts its own half of such a net: the sector's SPEF runs from the driver
or load to the port (``*P event_id[1]``), and the top's from the instance pin
(``u_sector0:event_id[1]``) on. For ``u_sector0/event_id[1]`` the sector's
half holds 0.36 fF and the top's 3.88 fF.

The reader joins the two halves at the sector pin, but only while both are
full networks. The check read every SPEF with ``-reduce``, which reduces a
net to a driver model as soon as it is read, so each side lost the other's
pins. After the first reads 2,263 drivers were partly annotated:

=========================================  =======
Drivers                                    Count
=========================================  =======
sector output buffers (``outputN``)        904
sector scan-out buffers                    64
top hold buffers                           1,032
top rebuffers, slew and other buffers      225
top tie cells                              24
top clock leaf buffers                     14
=========================================  =======

Some lines of the annotation report, each driver with the load that its
model lacks::

     u_sector0/output1566/Y
      rebuffer1279/A
     u_sector0/scan_out_buffer_012052/Y
      load_slew10027/A
     hold4993/Y
      u_sector5/input1346/A
     rebuffer1000/Y
      u_sector7/load_slew12063/A
     u_sector0_38/L
      u_sector0/hold23957/A
     clkbuf_leaf_0_core_clk/Y
      u_sector4/clkbuf_0_core_clk/A

The script then read the top's SPEF a second time, after the constraints,
so that the port loads would be seen. That second read dropped the models of
the 968 sector outputs, which turned them from partly annotated into
drivers without parasitics (1,968 + 968 = 2,936 and 2,263 - 968 = 1,295).
The count of loaded drivers looked for loads on the driver's own net, which
for a sector output ends at the hierarchical pin. It found only the 64
scan-out buffers, whose nets also feed a ``load_slew`` buffer inside the
sector. Their 904 neighbours were counted as unloaded.

The check now splits the sector's SPEF into its 296 nets on ports, read in
full, and its 149,227 inner nets, read with ``-reduce``, each at the
instance path ``u_sector0`` to ``u_sector7``. The top's SPEF is read once and
in full, so the delay calculator sees the constraints' port loads without a
second read. A driver counts as loaded when the timing graph has a wire
from it to a pin or port at any level. The item now passes::

    PASS parasitics 1968 drivers without parasitics, 0 of them with loads, 0 partly annotated

The 1,968 are 246 per sector, all unconnected: 1,392 ``CON`` and 512 ``SN``
outputs of half adders and 64 ``rdata_out`` bits of the feature tables'
macros. R3's top netlist assigns ``scan_out[1]`` to ``scan_out[6]`` from the
nets of the top's own scan-out buffers (``assign scan_out[1] = _0023_;``), and
those nets are annotated too.

Propagated clocks
^^^^^^^^^^^^^^^^^

A session with propagated clocks does not fit in 10 GB, for two reasons
found in the R3 runs and in the sector alone. Neither is the timing of the
paths themselves.

Once ``::clock_tree_built`` is set, the constraints' ``at_mean_arrival`` times
the whole design and then walks every register's clock pin in Tcl, over all
registers for each of the two clocks and once more to rank ``core_clk``.
Each pin, edge and path that the walk touches stays behind as a Tcl object.
On the sector alone (25,987 registers) reading its functional constraints
took 60 s and 0.43 GB and left 678,000 such objects, about 26 per register.
The linked design has 213,831 registers.

Clock reconvergence pessimism removal, which the timer does by default and
only on propagated clocks, gives the data of every launching register path
tags of its own. On the sector alone the tags grew from 28 to about 104,000,
and the search took 76 s instead of 49 s and 0.45 GB more. It does not
change a clock arrival, so the check turns it off while the constraints are
read and back on for the analysis. The sector's setup WNS was +62.6 ps this
way, as in its sign-off.

The first R3 session in the functional mode at SS, with the removal on
throughout, was still growing at 45 MB/s inside the constraints' timing
when it was stopped at 9.7 GB, just under the budget. The second, with the
removal off while the constraints were read, went as follows until it was
stopped the same way:

==========================================  ========  ========
Step                                        Time      Memory
==========================================  ========  ========
sectors linked                              0:22      1.7 GB
SPEFs read (the sector's split once)        8:21      3.0 GB
annotation checked, timing graph built      9:03      6.3 GB
design timed inside the constraints         15:18     7.6 GB
register walk, stopped                      16:19     9.7 GB
==========================================  ========  ========

Scaled from the sector's figures, the walk adds about 3 GB on the linked
design and the removal about 4 GB in the final search, so a propagated
session needs about 14 GB. At that point no propagated session had run to
its end, and the flat check had no result with propagated clocks on run R3.

A third session at SS, run beside R4's top sign-off run with no other job, on 2 threads
(``make check-flat-timing CHECKS_THREADS=2 CHECKS_FLAT_RUNS=func_SS``, on
R3's sign-off netlists and SPEFs, at 1395bf9), got through the constraints
and the clock items and then crashed::

    flat_timing: constraints read after 20:44, 0 path tags, 10.0 GB, peak 10.0 GB
    PASS first_stages 160 first synchronizer stages inside the sectors
    PASS clocked 213831 of 213831 registers reached by a clock
    flat_timing: clocks checked after 20:49, 0 path tags, 10.0 GB, peak 10.0 GB
    /bin/bash: line 2: 28822 Segmentation fault      CHECK_PLATFORM=... sta ... scripts/flat_timing.tcl

The timer died 29.6 minutes in, in the search for the worst paths, with
about 26 GB of the machine free a minute later and no kill in the memory guard's log, so it was not stopped for memory. The check
failed as it must. No propagated session in sta had a result.

To see whether turning the removal off and on again was to blame, a fourth
session at SS ran with it on throughout (the check at 193b3f7 with that one
line taken out, in a scratch clone, 4 threads, nothing else on the machine).
It read the constraints in 22:40 at 17.2 GB, passed the clock items at
22:45 and crashed the same way 27.6 minutes in (``Segmentation fault``), so
the crash does not come from that switch. It comes after the clock items,
where the script restates the sectors' own exceptions and starts the search.

The router's own timer reads the same netlists and SPEFs far faster. With
the check run in it (``CHECKS_STA``, the timer variable at that commit, set to the router on 4 threads, the
script unchanged but for an optional tag count), the functional session at
SS had linked the sectors, read every SPEF and passed the annotation item
after 30 s at 3.1 GB. It then stopped on the constraints::

    [ERROR STA-3437] set_input_delay: no clock is timed at u_sector0/link_clk, a pin of a module.

The top's constraints time the link inputs from each sector's ``link_clk``
pin, which in the linked design is a pin of a module, and that timer takes
no reference pin there. The section The fix below names the leaf pin
behind it instead.

With ideal clocks
^^^^^^^^^^^^^^^^^

With ideal clocks the constraints skip the walk. The functional sessions
at SS and FF on R3's netlists and SPEFs ran to their end in about 17
minutes and 8.0 GB each on 4 threads, with the check as described here on
top of 7ab8203 (``make check-flat-timing CHECKS_FLAT_CLOCKS=ideal
CHECKS_FLAT_RUNS=func_SS``, then ``func_FF``, each failing as a partial
run). Every item passed, for example at SS::

    PASS parasitics 1968 drivers without parasitics, 0 of them with loads, 0 partly annotated
    PASS clocked 213831 of 213831 registers reached by a clock
    PASS setup func SS: WNS 71.7 ps, 0 failing endpoints (0 on paths across the hierarchy)
    PASS hold func SS: WNS 30.4 ps, 0 failing endpoints (0 on paths across the hierarchy)

======  ======  ====================  ==========  =========================================================
Corner  Check   Paths                 Slack (ps)  Start and end
======  ======  ====================  ==========  =========================================================
SS      setup   across the hierarchy  +242.2      ``g_column[3].u_stage.u_south_queue.ready_q`` to
                                                  ``u_sector7/u_cand.cand_data[2]``
SS      setup   inside a sector       +71.7       ``u_sector0/u_engine.u_resolver.operand[4][1][1]`` to
                                                  ``top_tile[4][0][15]``
SS      setup   inside the top        +359.0      ``core_rst_n`` to ``u_reset_sync.stage1``
SS      hold    across the hierarchy  +143.3      ``u_sector2/u_classifier.event_id[0]`` to
                                                  ``g_column[2].u_segment.north_id_q[0]``
SS      hold    inside a sector       +40.2       ``u_sector0/u_fifo.u_write_gray_sync.stage1[3]`` to
                                                  ``stage1[4]`` (scan input)
SS      hold    inside the top        +30.4       ``g_column[2].u_segment.silent_q[13]`` to
                                                  ``silent_q[1]`` (scan input)
FF      setup   across the hierarchy  +477.0      ``scan_in[7]`` to
                                                  ``u_sector0/u_engine.u_labeler.slot_line[14][13]`` (scan input)
FF      setup   inside a sector       +384.3      ``u_sector0/u_engine.u_tables.u_feature_b1_p0_wa.u_macro``
                                                  to ``u_sector0/u_engine.u_bank1.b_result[159]``
FF      setup   inside the top        +607.6      ``core_rst_n`` to ``u_reset_sync.stage1``
FF      hold    across the hierarchy  +63.5       ``u_sector2/u_up_queue.up_data[9]`` to
                                                  ``g_column[2].u_segment.north_packet_q[9]``
FF      hold    inside a sector       +14.4       ``u_sector0/u_engine.u_labeler.allocated[1][3]`` to
                                                  ``allocated[1][0]`` (scan input)
FF      hold    inside the top        +11.7       ``g_column[2].u_segment.silent_q[13]`` to
                                                  ``silent_q[1]`` (scan input)
======  ======  ====================  ==========  =========================================================

These slacks leave out clock skew and insertion delay, so they are no
stand-in for the propagated run. An earlier try at SS was killed at 7.9 GB
by the machine's memory guard while another job used most of the memory.
The shift sessions were not run.

The cause of the crash
^^^^^^^^^^^^^^^^^^^^^^

The functional session at SS was run once more under gdb, with the check,
constraints and netlists of the earlier sessions (a frozen copy of the check
at eb707e2 on R4's sign-off netlists and SPEFs, 4 threads, nothing else on
the machine). It read the constraints in 15:07 at 10.0 GB, passed the clock
items at 15:11 and died in the first search for the worst setup slack. The
timer's binary has no symbols, so the frames are addresses::

    Thread 4 "sta" received signal SIGSEGV, Segmentation fault.
    #0  0x0000555555784ad1 in ?? ()
    #1  0x0000555555785375 in ?? ()
    #2  0x0000555555788239 in ?? ()
    #3  0x000055555574bb46 in ?? ()
    #4  0x00005555557cf22e in ?? ()
    #5  0x00007ffff7ae1224 in ?? () from /lib/x86_64-linux-gnu/libstdc++.so.6
    #6  0x00007ffff789e8d1 in start_thread (...) at ./nptl/pthread_create.c:448

The main thread was inside the Tcl command that started the search
(``sta::worst_slack_cmd``), waiting for its workers. The last constraint
that the session read which the earlier, ideal-clock sessions never used
is the link inputs' reference pin, ``u_sectorN/link_clk``, which in the
linked design is a pin of a module. The router's timer refuses the same
line (STA-3437, see above).

``tests/cases/module_pin_reference.tcl`` is the small input: the flat
check's bad case (eight linked sectors of six cells), propagated clocks,
and one input delay whose reference pin is ``u_sector0/core_clk``. sta dies
with exit 139 in the timing update, with the same three top frames, on one
thread as on four. With ``u_sector0/capture/CLK``, a leaf pin on the same
net inside the sector, it times the design. A module pin has no timing node
of its own, and sign-off reads a layout flat, so a constraint must name
ports and leaf pins. The fault was in our constraints as the flat check
read them, not in the timer's handling of a correct input, although the
timer crashes where the router's timer stops with an error.

The fix
^^^^^^^

The check now changes two things in what it reads, both in its input and
neither in a constraint's meaning:

* With propagated clocks it reads the top's constraints as ``make handoff``
  resolved them on the top's own routed layout (``topo_top.MODE.resolved.sdc``,
  see the hand-off record). The port budgets then count from the register
  pins that the top's own session chose, as they do at the top's sign-off,
  and no mean arrival is taken over the 213,831 linked registers. A source
  SDC with propagated clocks is refused (``FAIL constraints``).
* Each ``-reference_pin`` on a sector's module pin is renamed to the one
  leaf load of that pin's net inside the sector. For ``link_clk`` that is
  ``clkbuf_0_link_clk/A``, the first buffer of the sector's tree, whose
  arrival is the pin's plus the sector's own wire to it. The check fails if
  the pin drives more or fewer than one leaf, or not the same leaf in every
  sector.

It now runs in the router's timer, which ``tools/flat_timing.mk`` names
(sta only without that include), and which reads
the linked design with its SPEFs in 30 s. With ideal clocks on R3's
netlists the two timers agree (func SS setup +71.6 ps against +71.7 ps in sta,
hold +30.4 ps in both). On the flat check's bad case they differ (setup
-86.0 ps against -64.9 ps), whose hand-written SPEFs hold only lumped
capacitances; both fail it as they must.

On R4's layouts
^^^^^^^^^^^^^^^

``make check-flat-timing`` at 59d9169, on R4's sign-off netlists and SPEFs
with the top's constraints resolved on R4's top (``HANDOFF`` pointed at a
copy), ran all four sessions with propagated clocks in 2 min 59 s, at most
4.6 GB, and passed every item::

    PASS reference_pins 9 reference pins on a sector's module pin, each named by the leaf load of its net: link_clk as clkbuf_0_link_clk/A
    PASS clocked 213831 of 213831 registers reached by a clock
    PASS setup func SS: WNS 58.9 ps, 0 failing endpoints (0 on paths across the hierarchy)
    PASS hold func FF: WNS 10.0 ps, 0 failing endpoints (0 on paths across the hierarchy)

=====  ======  ===============  ===============  ===============  ===============  ===============  ===============
Mode   Corner  Setup across     Setup inside a   Setup inside     Hold across      Hold inside a    Hold inside
                                sector           the top                           sector           the top
=====  ======  ===============  ===============  ===============  ===============  ===============  ===============
func   SS      +229.7           +58.9            +370.4           +75.9            +36.5            +26.5
func   FF      +473.1           +351.9           +609.8           +14.3            +12.9            +10.0
shift  SS      +357.0           +860.4           +370.4           +75.9            +36.5            +26.5
shift  FF      +686.8           +991.4           +609.8           +14.3            +12.9            +10.0
=====  ======  ===============  ===============  ===============  ===============  ===============  ===============

Slacks in ps. The worst hold across a sector's boundary is a link input at
FF (``link3_data[1]`` to ``u_sector3/u_link_rx.word_data[1]``, +14.3 ps), and
the worst setup inside a sector at SS is +58.9 ps in ``u_sector1``'s
resolver, 3.7 ps under the sector's own sign-off (+62.6 ps), where the
top's tree and wire feed the sector's clock pin. In the shift sessions the
worst hold inside a sector lies behind the sector's root clock gate
(``u_engine``), so the router's timer passes the clock through the gate with
``scan_en`` at 1, which sta does not do with the kit's Liberty (see the
hand-off record, section Resolved constraints).

In R5 (``make signoff`` at 5a1c221 from an empty build, the sign-off
record), whose routed layouts are R4's byte for byte, the four sessions took
3 min 16 s and gave every figure of the table above again, with the top's
constraints resolved by R5's own hand-off. The release run R6 (9e15dbb) gave
them once more, in 3 min 36 s.

The item ``reference_pins`` counts wrongly. It prints the length of the list
of regular-expression matches, which holds three entries a match, so "9
reference pins" means the three ``-reference_pin`` lines of the top's
constraints (the link loop and chain 0 in and out), which name 10 pins
once the loop has run. The count does not decide the item. Since 9e15dbb it
divides by three and prints 3.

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
``check-flat-timing-broken``  ``tests/cases/flat_top.v`` and                  ``FAIL setup func FF: WNS -86.0 ps, 8
                              ``flat_sector.v``: one top flop feeds a         failing endpoints (8 on paths across the
                              register four buffers inside each of eight      hierarchy)`` (-64.9 ps in sta)
                              linked sectors, with a 50 ps clock
                              the same case with propagated clocks and its    ``FAIL constraints flat_top.sdc is not
                              source constraints, not resolved on a layout    resolved on a routed layout``
============================  ==============================================  ==========================================

The flat case also fails its items on parasitics and hold, because its SPEFs
are written by hand for part of the nets and its input ``d`` reaches the
launch flop with no delay. The target looks for the setup line alone.

Not checked, and weaknesses
---------------------------

* The first runs read the layout flow's own extraction with one RC set for
  all corners. From R3 on, the checks read the sign-off runs' ``final.v``
  and SPEF, but their figures are still the project's own, not sign-off's.
* The flat check's budgets count from the registers that the top's own
  session chose at SS, in all four sessions. At FF the top's sign-off
  chooses another register of ``core_clk`` (the hand-off record, section
  Resolved constraints, names it).
* The reference pin of the links is the sector's first tree buffer, so the
  flat session adds the sector's few picoseconds of wire from its pin to
  that buffer to the link budget, which the top's own session with the
  sector's view does not.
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
* The flat check times the inputs of a gate one by one, as sign-off does.
  Timed as switching together, R9's resolver misses setup inside the
  sectors by 2.2 ps at SS (see On R9's layouts).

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
(the record Sign-off runs).

On R9's layouts
---------------

On R9's sign-off netlists and SPEFs the flat check failed setup at func SS
inside the sectors, while the sector's own sign-off met it with +99.8 ps on
the same SPEF and corner::

    FAIL setup func SS: WNS -2.2 ps, 21 failing endpoints (0 on paths across the hierarchy)
    flat_timing: setup func SS inside a sector: -2.2 ps, u_sector0/u_engine.u_resolver.quarter[0][3][0]$_DFF_P_/QN to u_sector0/u_engine.u_resolver.half[0][1][43]$_DFF_P_/D

Hold at func FF inside a sector read +2.1 ps against +12.5 ps alone. R8 saw
the same kind of gap (+9.8 ps flat against +181.9 ps alone, on full adders
that were 7 to 10 ps slower each), which fits the cause below, although
R8's layouts no longer exist to show it.

The flat session sees the sector exactly as a session of the sector alone
in the same timer does. With the sector's sign-off netlist, its SPEF read in
full and its constraints as resolved at SS, the router's timer gave the same
path -1.9 ps, with the same delay at every stage as in the flat report. So
the parasitics of the eight copies, the slews and loads at their pins, the
libraries, derates and constraints are not the cause. The clock is not
either: the flat launch and capture arrive at 683.1 and 597.2 ps with 57.9 ps
of reconvergence credit, alone at 384.0 and 330.9 ps with 25.0 ps, which is
28 ps of skew both ways. Reading the inner nets reduced changed nothing.

Sign-off's timer, reading the sector's routed database with the same SPEF
and constraints (WNS +99.8 ps, as at sign-off), gives that path +127.9 ps.
Stage by stage, along the same edges, the two differ only at gates with two
inputs that carry one signal: the majority gates and full adders of the
resolver's adders and a few gates behind them.

=========================  ===========  ==============  ====================
Stage                      Cell         Sign-off timer  Router's timer,
                                        (ps)            default (ps)
=========================  ===========  ==============  ====================
``_30153_/Y``              MAJx2        30.8            36.9
``_30154_/CON``            FAx1         24.6            28.9
``_30156_/CON``            FAx1         33.1            40.3
``_43683_/Y``              MAJx2        32.4            39.3
``_43707_/Y``              OR2x2        24.9            30.6
``_43710_/Y``              OAI21xp5     13.2            18.2
``half[0][1][43]/D``       arrival      1284.2          1369.4
=========================  ===========  ==============  ====================

The router's timer by default times such inputs as switching together. For
``_30153_`` its delay report gives the table's 29.3 ps plus 5.8 ps for the
joint switch, 36.9 ps with the 5% derate. Sign-off's timer takes each input
alone. The check is meant to time the design as sign-off does, so
``tools/flat_timing.mk`` now gives the session the timer's setting for
inputs one by one, which the script runs after linking. With it the sector
alone in the router's timer gives the figures of its sign-off: setup WNS
+99.9 ps at SS (sign-off +99.8 ps), the path above +127.8 ps, and hold WNS
+12.5 ps at FF (sign-off +12.5 ps).

The functional session at SS had a second fault. Its search for the worst
hold path inside one part needed 5,000 paths, met paths of two points (a
flop's output wired straight into the next scan input) and stopped with a
script error, so it wrote no result file. The router's timer gives the
points of such a path as bare path objects and refuses their pin property.
The script now asks those points for their pin directly. With R9's timer
setting the session then runs to its end and fails on setup alone.

``make check-flat-timing`` on R9's netlists, SPEFs and resolved
constraints ran the four sessions in 3 min 38 s on 4 threads, at most
3.7 GB, and passed every item:

=====  ======  ========================  ==============  ================  ==============
Mode   Corner  Setup WNS, R9 (ps)        Setup WNS now   Hold WNS, R9      Hold WNS now
                                         (ps)            (ps)              (ps)
=====  ======  ========================  ==============  ================  ==============
func   SS      -2.2 (21 endpoints)       +99.9           +19.5             +25.7
func   FF      +327.8                    +327.8          +2.1              +7.4
shift  SS      +364.0                    +364.0          +25.7             +25.7
shift  FF      +650.1                    +650.1          +7.4              +7.4
=====  ======  ========================  ==============  ================  ==============

The worst setup inside a sector is now the sector's own worst path, from the
feature table's macro to ``u_engine.u_bank0.b_result[76]`` (+99.9 ps in
``u_sector2``), and the worst hold inside a sector +12.5 ps at FF. The worst
hold of all is the top's own, +7.4 ps at FF, as at the top's sign-off. The
worst setup across the hierarchy is +213.1 ps at SS and the worst hold
+13.7 ps at FF (``link2_data[91]`` into ``u_sector2``). The bad case still
fails as it must (``FAIL setup func FF: WNS -86.0 ps, 8 failing endpoints
(8 on paths across the hierarchy)``), and the unresolved constraints are
still refused.

The design meets flat timing as sign-off times it. Timed with joint
switching, it would miss setup inside the sectors by 2.2 ps, which no
sign-off check asks for.
