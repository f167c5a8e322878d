Hand-off views and their read-back
==================================

``make handoff`` collects the views of both levels into ``build/handoff/``,
one folder a level, and ``make check-views`` reads each view back once
against the netlist or the pin order. Both were run on the views of sign-off
run R3 (e7bac7e). Every view reads back clean except the Liberty, which has
no arc on ``scan_en`` at either level.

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
``sdc_read``         sta, the netlist with the SDC of      no warning or error while reading, and at least
                     each mode at SS                       one clock
===================  ====================================  ================================================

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
same corner, and its SDC sessions the slow one.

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

The views are written under the functional constraints, which hold
``scan_en`` at 0 by case analysis, so the model keeps its capacitance and no
timing group. The shift constraints hold it at 1, so no mode of this project
times ``scan_en`` at all, and a chip that holds it the same way loses
nothing. The check still fails on it, because the rule is an arc on every
port. Two ways out are a view written with ``scan_en`` left free, or a rule
that excuses a port every mode holds constant. Neither change is made here.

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

Not checked
-----------

- The GDS check reads only the top cell's pin and label layers. Whether the
  sectors' shapes are merged into the top, and drawn once, is not read.
- The three SPEF files of a level are identical, so a corner's extraction is
  not told apart from another's. No delay, resistance or capacitance is
  judged.
- The top's flow extraction (``6_final.spef``) was said to leave the nets of
  two scan output buffers (``output136``, ``output137``) without parasitics.
  Neither name occurs in R3's top netlist, and read with ``6_final.v`` that
  file too annotated every loaded net, so the check never saw them. The
  hand-off does not use that file.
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
hold of ``scan_en`` to ``core_clk`` and to ``link_clk``. Since the sector's
views change, the top is laid out again at the next layout run, so the whole
check has yet to run on a hand-off built that way.
