Top outline of release 1.1
==========================

Release 1.0 sized the top from a sector of 266.3 x 168.1 um with channels of
10.8 um, a spine of 43.2 um and edge strips of 5.4 um (1102.0 x 394.5 um).
On the area sector (239.5 x 151.3 um) those figures gave 994.8 x 361.0 um, and
the top's cells used 8.5% of its rows in 1.0. The outline is now derived from
what each part holds (the specification's Top floorplan section), and the
trials below chose the spine. Each ran the top from floorplan to GDS on the
sector of run S9, whose DEF is the one that sign-off run R8 read, on 8
threads in about two minutes. ``scripts/top_outline_figures.py`` measured
the cells and wires by zone from each routed DEF.

What the old outline held
-------------------------

T11 is the old outline on the area sector. Its figures, with those of the
final outline in brackets:

=====================  ===========================  ===========================
Zone                   Cells                        Nets along, worst cut
=====================  ===========================  ===========================
south strip, 5.4 um    2,213 cells, 212 um2         M2 5, M4 1, M6 2
                       (2,236, 206 um2 in 2.16 um)
spine, 43.2 um         28,964 cells, 4,327 um2      M2 154, M4 303, M6 198
                       (28,993, 4,318 um2 in 32.4)  (M2 175, M4 304, M6 187)
north strip, 5.4 um    2,220 cells, 212 um2         M2 4, M4 1, M6 2
channels, 10.8 um      none                         at most 2 nets (clock trunks)
=====================  ===========================  ===========================

The strips hold almost nothing but the hold buffers of the link inputs
(1,679 BUFx4 and 518 BUFx2 in the south strip) and a few ``link_clk``
buffers. The spine's cells would fill 5.6 um of rows at the placer's
density, so its height is set by the 650 to 670 nets that run along it at
its busiest cut, near the east end where the sorter sits.

Trials
------

=====  ===========  =======  ======  ==========  ==========  ==========  ========  =====
Run    Spine        Channel  Strip   Placed      Routed      Hold        Overflow  DRC
=====  ===========  =======  ======  ==========  ==========  ==========  ========  =====
T11    43.2         10.8     5.4     +122.3 ps   +144.6 ps   +6.6 ps     3         0
T12    21.6         2.16     2.16    +107.5 ps   +124.4 ps   +8.3 ps     26        0
T13    27.0         2.16     2.16    +117.7 ps   +126.4 ps   +3.8 ps     1         0
T14    27.0         3.487    2.16    +62.5 ps    +125.0 ps   +4.4 ps     3         0
T15    27.0         2.16     2.16    +117.7 ps   +127.9 ps   +4.7 ps     3         0
T16    32.4         2.16     2.16    +88.6 ps    +106.5 ps   +8.3 ps     1         0
T17    32.4         2.16     2.16    +146.9 ps   +140.1 ps   +6.1 ps     3         0
=====  ===========  =======  ======  ==========  ==========  ==========  ========  =====

Slacks are the flow's own at SS (setup) and FF (hold) on ``core_clk``,
overflow the tracks over at the end of global routing, and DRC the detailed
router's violations. T14 made the column pitch a multiple of the spine's
5.4 um strap pitch and put the M5 straps midway between the sectors'
clock pins; T15 and later runs keep tree nets that end on a sector pin on
the default rule; T17 placed at a density of 0.70 instead of 0.80.

At 21.6 um (T12) global routing ended 26 tracks over, horizontally on M2,
M4 and M6 between x = 700 and 820 um, where the stage of column 3, the
router and the sorter meet. At 27.0 um (T13) one track was left, vertical,
at the mouth of sector 0's ``core_clk`` pin:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_2250_ net:clknet_leaf_0_core_clk
       comment: capacity:4 usage:4 congestion:1
       bbox = (121.4100, 181.8300) - (121.9800, 182.4000) on Layer -

T11, on the old outline, had the same track over at the same pin. An M5
strap pair stood 0.5 um from the pin, but moving the pairs midway between
the clock pins (T14) left it in place and added one at sector 2's pin with a
capacity of 1 and a usage of 3. The cause is the tree's non-default rule:
a leaf net with double spacing counts three tracks where it enters the pin,
and the sector's abstract leaves one track there. With those 14 nets on the
default rule (``top_clock_pins.tcl`` before global routing, T15) the pin
overflow was gone, and T14's strap change was dropped. What was left in T15
were three tracks on M2 in the stage of column 2 (x = 596 um), crowding of
the spine itself. At 32.4 um (T16) one of them is left, on M2 at
x = 612 um, and detailed routing routes it without a violation. A lower
placement density (T17) spread the stage but left three tracks, so the top
keeps 0.80.

T16 is the outline of release 1.1: 968.9 x 343.7 um (0.333 mm2, 2.82:1), its
rows 15.7% used by the top's cells (``make check-utilization``), channels of
2.17 um. Placed, with scan, clock gates, OCV and uncertainty, it has +88.6 ps
of setup slack at SS, and routed +106.5 ps setup and +8.3 ps hold in the
flow. Sign-off run R8 read it.

Not met
-------

The outline does not route with zero overflow in global routing: one track
is left over on M2 in the stage of column 2, which the detailed router
closes. The hold slack of the trials moved between +3.8 and +8.3 ps in the
flow with the spine's height, and the sign-off figure is in the record
Sign-off runs (R8).
