Hand-off views and their read-back
==================================

``make handoff`` collects the views of both levels into ``build/handoff/``,
one folder a level, and ``make check-views`` reads each view back once
against the netlist or the pin order. Both were first run on the views of
sign-off run R3 (e7bac7e), where every view read back clean except the
Liberty, which had no arc on ``scan_en`` at either level. In R5 and in the
release run R6 every read passes (Results on the release run R5 below).

What the hand-off holds
-----------------------

======================================  ==================================================================
File (NAME is topo_sector or topo_top)  Source
======================================  ==================================================================
``NAME.gds``                            final GDS of the layout, the top's with the sectors' GDS merged
``NAME.lef``                            abstract of the routed level
``NAME_slow.lib``, ``_typical.lib``,    timing models at SS, TT and FF, one corner a session
``_fast.lib``
``NAME.v``                              the netlist that the sign-off run exported from the final DEF and
                                        timed
``NAME_SS.spef``, ``_TT.spef``,         the sign-off run's extraction, ``parasitics/CORNER.spef``
``_FF.spef``
``NAME.func.sdc``, ``NAME.shift.sdc``   constraints of each mode, unchanged
``NAME.func.resolved.sdc``,             the same, resolved on the routed level (below): what the chip's
``NAME.shift.resolved.sdc``             timer reads
``pin_order.txt``                       pin order written by ``scripts/pin_order.tcl`` from the final DEF
``SHA256SUMS``                          checksums of all the above
======================================  ==================================================================

A full sign-off run writes all three SPEF files at both levels. In R3 the
three files of a level are byte for byte the same, because sign-off extracts
once with the kit's one RC set and writes that file for each corner. The
netlist is taken from the sign-off run as well, since that is the netlist its
SPEF annotates. The target therefore needs ``make signoff-sector`` and
``make signoff-top`` to have run. It lists every missing input and stops
before copying anything. With the FF files taken away it printed::

    handoff: .../signoff/topo_sector/parasitics/FF.spef is missing
    handoff: .../signoff/topo_top/parasitics/FF.spef is missing

==========================  ==================================  ==========================================
Item                        Before                              Now
==========================  ==================================  ==========================================
SPEF                        the flow's ``6_final.spef``, once   sign-off's extraction, one file per corner
netlist                     the flow's ``6_final.v``            sign-off's ``final.v``, which that SPEF
                                                                annotates
top's LEF and Liberty       copied by wildcard                  named, and the target fails without them
a missing input             ``cp`` stops at the first           every missing file listed, then a failure
read-back                   none                                ``make check-views``
==========================  ==================================  ==========================================

The view check
--------------

Each read prints one PASS or FAIL line and keeps its log in
``build/checks/views/``. A missing or unreadable file, a line the script
cannot parse, a link with a black box, or a session that ends without its
result lines is a failure.

===================  ====================================  ================================================
Result               Reads                                 Passes when
===================  ====================================  ================================================
``lef_pins``,        LEF against ``pin_order.txt``         every shape of every pin is on the same edge and
``lef_order``                                              layer, with the same direction, and the pins
                                                           follow the same order along each edge
``gds_pins``,        pin and label layers of the GDS's     every pin is labelled on a pin shape of the same
``gds_order``        top cell, named by the kit's KLayout  edge and layer, each layer has as many pin
                     layer map                             shapes as the pin order, and the order along
                                                           each edge is the same
``liberty_ports``,   the netlist's top module against      the same ports with the same directions, and an
``liberty_arcs``     each Liberty view                     arc on every port that is not a clock
``spef_read``,       sta, the netlist with the SPEF of     no warning while reading, and every net with a
``spef_nets``        each corner                           driver and a load annotated, none partly
``sdc_read``         openroad, the netlist with its SS     no warning or error while reading each mode's
                     SPEF and the cells' LEF               source and resolved SDC
``sdc_alone``        the resolved SDC's text               no line that sources a file or calls the
                                                           mean-arrival procedure
``sdc_same``         the worst setup and hold slack per    the same at SS under the source and the
                     clock and per port bus, from both     resolved SDC, each figure to 0.1 ps
                     sessions
===================  ====================================  ================================================

The source SDC is also timed at FF in each mode, and each session prints
the worst setup and hold of the paths into each clock (``check_views: ...
at FF, paths to link_clk: ...``).

The edge of a shape is the nearest die edge, with ties broken as in
``scripts/pin_order.tcl``. The GDS labels a supply once, not on each of its
straps, so supplies are matched by their label and by the count of pin
shapes on each layer.

An arc, for an input, is a setup, hold, recovery, removal or no-change
timing group on the pin, or the pin named as ``related_pin`` of a
combinational, edge or three-state group on an output. For an output it is
a rising-edge, falling-edge, combinational, three-state, preset or clear
group. Pulse width, period and clock tree path groups do not count. The
clocks are the ports that either mode's SDC names in ``create_clock``
(``core_clk`` and ``link_clk``).

A driver whose net has no load, or no net at all (an unused carry output,
say), has no wire, so the SPEF may leave it out. Such drivers are counted in
the ``spef_nets`` line. The top reads the sector's hand-off Liberty of the
same corner, its SDC sessions at SS the slow one, and its FF session the
fast one.

Results on R3
-------------

At each level 15 of the 18 results pass, and the three that fail are the
same item in each Liberty view. The sector::

    PASS lef_pins topo_sector: 298 pins, 418 shapes; 0 missing, 0 extra, 0 on another side or layer, 0 of another direction
    PASS gds_pins topo_sector: 298 labelled pins, 418 pin shapes (296 on M5, 122 on M6); 0 missing, 0 extra, 0 on another side or layer, 0 labels off a pin shape, shape counts as in the pin order
    PASS liberty_ports topo_sector topo_sector_slow.lib: 296 ports in the netlist, 296 in the Liberty; 0 missing, 0 extra, 0 of another direction
    FAIL liberty_arcs topo_sector topo_sector_slow.lib: 584 arcs on 294 non-clock ports (clocks core_clk link_clk); 1 without an arc (scan_en)
    PASS spef_nets topo_sector SS: 0 loaded nets unannotated, 0 partly annotated, of 149523 loaded nets (246 drivers without a load or a net left out)
    PASS sdc_read topo_sector topo_sector.shift.sdc: 0 warnings or errors, 2 clocks

The top::

    PASS gds_pins topo_top: 1123 labelled pins, 1325 pin shapes (86 on M4, 1035 on M5, 204 on M9); 0 missing, 0 extra, 0 on another side or layer, 0 labels off a pin shape, shape counts as in the pin order
    FAIL liberty_arcs topo_top topo_top_slow.lib: 2234 arcs on 1119 non-clock ports (clocks core_clk link_clk); 1 without an arc (scan_en)
    PASS spef_nets topo_top SS: 0 loaded nets unannotated, 0 partly annotated, of 32513 loaded nets (0 drivers without a load or a net left out)

==================  =====================  =====================
Read                topo_sector            topo_top
==================  =====================  =====================
LEF pins and order  pass                   pass
GDS pins and order  pass                   pass
Liberty ports       pass, 3 views          pass, 3 views
Liberty arcs        fail, 3 views          fail, 3 views
SPEF                pass, SS, TT and FF    pass, SS, TT and FF
SDC                 pass, func and shift   pass, func and shift
==================  =====================  =====================

The same lines come for the typical and fast views and for the other
corners and mode. The whole check took 7 min 31 s, one thread a session,
and the sector's SPEF sessions peaked at 1.8 GB.

No arc on scan_en
~~~~~~~~~~~~~~~~~

R3's views were written under the functional constraints, which hold
``scan_en`` at 0 by case analysis, so the model keeps its capacitance and no
timing group. The shift constraints hold it at 1, so no mode of this project
times ``scan_en`` at all, and a chip that holds it the same way loses
nothing. The check still fails on it, because the rule is an arc on every
port. Two ways out are a view written with ``scan_en`` left free, or a rule
that excuses a port every mode holds constant. The first was made later (see
Views with scan_en free below).

The bad case
------------

``make check-views-broken`` runs every read on ``tests/cases/views_case.*``,
a flop and three gates with one fault planted in each view, and requires
each read to fail for its fault. It passes::

    FAIL lef_pins views_case: 5 pins, 5 shapes; 0 missing, 0 extra, 1 on another side or layer, 0 of another direction
    FAIL lef_order views_case: east position 1: q in the pin order, y here; west position 2: d in the pin order, en here
    FAIL gds_pins views_case: 5 labelled pins, 5 pin shapes (4 on M4, 1 on M5); 0 missing, 0 extra, 1 on another side or layer, 0 labels off a pin shape, shape counts differ: M4 4 for 5; M5 1 for 0
    FAIL liberty_ports views_case views_case.lib: 5 ports in the netlist, 4 in the Liberty; 1 missing (y), 0 extra, 0 of another direction
    FAIL liberty_arcs views_case views_case.lib: 3 arcs on 3 non-clock ports (clocks clk); 1 without an arc (en)
    check_views: views_case TT net without parasitics: gated
    FAIL spef_nets views_case TT: 1 loaded nets unannotated, 0 partly annotated, of 7 loaded nets (0 drivers without a load or a net left out)
    check_views: Warning 366: views_case.sdc line 5, port 'scan_in' not found.
    check_views: Warning 363: views_case.sdc line 7, pin 'missing/D' not found.
    FAIL sdc_read views_case views_case.sdc: 3 warnings or errors, 1 clocks

The GDS of the case is kept in KLayout's GDS2 text form, which the check
reads like binary GDS.

Inputs of this record
---------------------

The views are those of R3's build folder, a clean clone of e7bac7e: both
final layouts, the sector's views, and the sign-off runs' ``final.v`` and
SPEF. The top's GDS was the one in that folder while the top's merge was
being changed so that the sector's standard cells are drawn once, and
whether it already had that change was not checked. R3 wrote no views of the
top, so they were written from R3's routed top by the commands of the top's
view rule, in a folder of their own, from the working tree at 8081c0f. The
view rule and its script are the same at 4708fdd.
The make variables point both targets at such a folder::

    make handoff HANDOFF_INPUTS= HANDOFF=$OUT/handoff HANDOFF_SIGNOFF=$R3/signoff \
      HANDOFF_BUILD=$OUT SECTOR_FINAL=... TOP_FINAL=... PLATFORM_COPY=$R3/platform/asap7
    make check-views VIEWS_HANDOFF=$OUT/handoff VIEWS_BUILD=$OUT/checks PLATFORM_COPY=$R3/platform/asap7

Resolved constraints
--------------------

The source SDC of each mode takes every port budget from the clock's mean
arrival on the layout (``at_mean_arrival``), through a procedure file of the
sign-off command that its first line sources. The chip's timer has neither
that file nor the level's session, so ``make handoff`` writes a resolved
copy of each (``scripts/resolve_sdc.tcl``, openroad). The session reads the
hand-off netlist with its SS SPEF, the cells' LEF (so that the procedure knows
the memories and the sectors as macros and leaves their clock pins out of
the mean, as sign-off does) and the SS Liberty with the clock gates' arcs
from CLK to GCLK taken unconditionally. Without that last change the shift
mode, which holds ``scan_en`` at 1, left every register behind the sector's
clock gate without a clock, and the procedure chose ``u_config_port.access_data[0]``
where sign-off chose ``u_cand.skid_data[6]``. The copy replaces each
``[at_mean_arrival CLOCK]`` by the register pin that the procedure chose,
drops the ``source`` line, sets ``::clock_tree_built`` first and propagates
the clocks where the procedure did.

On R4's layouts (a copy of its sign-off netlists and SPEFs, at 633608b) the
choices were sign-off's own at SS, as its ``timing/MODE/SS/effective.sdc``
names them:

===========  ======  ============  ===============================================
Level        Mode    Clock         Reference pin
===========  ======  ============  ===============================================
topo_sector  both    ``core_clk``  ``u_cand.skid_data[6]$_DFFE_PP_/CLK``
topo_sector  both    ``link_clk``  ``u_fifo.u_read_gray_sync.stage2[2]$_DFF_P_/CLK``
topo_top     both    ``core_clk``  ``u_sorter.payload_q[5][37]$_DFFE_PP_/CLK``
topo_top     both    ``link_clk``  none: the top has no register on it, so its
                                   budgets count from the clock's edge
===========  ======  ============  ===============================================

At TT and FF sign-off's sessions chose other ``core_clk`` registers (the
sector ``u_engine.u_resolver.u_best.entry[330]`` at TT and
``u_engine.u_labeler.slot_line[22][176]`` at FF, the top
``u_sorter.pending_payload_q[44]`` and ``u_sorter.payload_q[7][29]``); the
resolved copy keeps the SS register at every corner.

The resolved copies gave the source's worst slack per clock and per port
bus at SS in every case::

    PASS sdc_same topo_sector func: 48 worst slacks per clock and port group, 40 timed, 0 differ (worst setup +62.6 ps, worst hold +31.2 ps)
    PASS sdc_same topo_sector shift: 48 worst slacks per clock and port group, 40 timed, 0 differ (worst setup +122.5 ps, worst hold +31.2 ps)
    PASS sdc_same topo_top func: 56 worst slacks per clock and port group, 48 timed, 0 differ (worst setup +163.2 ps, worst hold +26.5 ps)
    PASS sdc_same topo_top shift: 56 worst slacks per clock and port group, 48 timed, 0 differ (worst setup +370.5 ps, worst hold +26.5 ps)

The untimed groups are the clock ports, ``scan_en`` and the resets' hold.
At FF the source gave the hold that sign-off gave (sector +8.0 ps, top
+10.0 ps). The whole check, with the six sessions of a level side by side,
took 12 min 10 s there. Its bad case now also holds a resolved SDC that
sources the procedure, and two slack tables that differ in one figure and one
row::

    FAIL sdc_alone views_case views_case.resolved.sdc: 2 lines source a file or call the mean-arrival helper
    check_views: views_case func input d max: 598.2 ps with the source, 597.2 ps resolved
    FAIL sdc_same views_case func: 5 worst slacks per clock and port group, 5 timed, 2 differ (worst setup +598.2 ps, worst hold +35.0 ps)

Results on the release run R5
-----------------------------

In the release run R5 (5a1c221) the views were written with ``scan_en``
free and the top laid out again on the sector's new views (its routed DEF
came out as R4's). ``make check-views`` passed all 48 reads, 24 a level, in
10 min 43 s. The release run R6 (9e15dbb) passed the same 48 reads with the
same figures, in 17 min 19 s::

    PASS liberty_arcs topo_sector topo_sector_slow.lib: 588 arcs on 294 non-clock ports (clocks core_clk link_clk); 0 without an arc
    PASS liberty_arcs topo_top topo_top_slow.lib: 2238 arcs on 1119 non-clock ports (clocks core_clk link_clk); 0 without an arc
    PASS sdc_same topo_sector func: 48 worst slacks per clock and port group, 40 timed, 0 differ (worst setup +62.6 ps, worst hold +31.2 ps)
    PASS sdc_same topo_top shift: 56 worst slacks per clock and port group, 48 timed, 0 differ (worst setup +370.5 ps, worst hold +26.5 ps)

The resolved references were the ones in the table above, and the worst
slack of the paths into each clock was:

===========  ========  ===================  ===================
Level        Clock     Setup at SS (func)   Hold at FF (func)
===========  ========  ===================  ===================
topo_sector  core_clk  +62.6 ps             +8.0 ps
topo_sector  link_clk  +139.5 ps            +14.6 ps
topo_top     core_clk  +163.2 ps            +10.0 ps
topo_top     link_clk  +406.3 ps            +14.4 ps
===========  ========  ===================  ===================

At the top the paths into ``link_clk`` are the link inputs into the sectors'
views.

Not checked
-----------

- The GDS check reads only the top cell's pin and label layers. Whether the
  sectors' shapes are merged into the top, and drawn once, is not read.
- The three SPEF files of a level are identical, so a corner's extraction is
  not told apart from another's. No delay, resistance or capacitance is
  judged.
- The project checks record found that the top's flow extraction
  (``6_final.spef``) of an older top left the nets of two scan output
  buffers (``output136``, ``output137``) without parasitics.
  Neither name occurs in R3's top netlist, and read with ``6_final.v`` that
  file too annotated every loaded net, so the check never saw them. The
  hand-off does not use that file.
- The resolved SDC is compared with the source at SS only. Its budgets at
  TT and FF count from the SS register, not from the one that sign-off's
  session at that corner chooses.
- The pin order comes from the same DEF as the LEF and GDS, so the pin
  check finds views that drift from the layout, not a pin order that is
  wrong for the chip. The integration notes give the intended order.

Views with scan_en free
-----------------------

The views are now written from a copy of the constraints that drops the
case analysis on ``scan_en`` as well as ``set_driving_cell``
(``flow/scripts/write_views.tcl``, 1395bf9). Written that way from R4's
routed databases (the same as R3's) into a scratch folder, all six views
pass the Liberty reads::

    PASS liberty_arcs topo_sector topo_sector_slow.lib: 588 arcs on 294 non-clock ports (clocks core_clk link_clk); 0 without an arc
    PASS liberty_arcs topo_top topo_top_slow.lib: 2238 arcs on 1119 non-clock ports (clocks core_clk link_clk); 0 without an arc

and likewise at TT and FF. The four new arcs of the sector are the setup and
hold of ``scan_en`` to ``core_clk`` and to ``link_clk``. The whole check on
a hand-off built that way is in the section on the release run above.
