Top floorplan and placement
===========================

The top is sized from the placed sector's abstract, with four sectors a row,
channels of 10.8 um, a spine of 21.6 um between the rows and 2.16 um of margin.
With the sector at 238.901 x 150.933 um the die is 992.3 x 327.8 um (3.03:1).
The north row holds sectors 0 to 3 (R0) and the south row sectors 4 to 7 (MX),
so every link edge lies on the die edge and every spine edge faces the spine.
Each top link pin stands on the M5 track of its sector's pin, 2.16 um above
(or below) it. Rows exist only in the spine. The channel rows are under 14 um
and are removed before the taps go in.

Power grid
----------

The first grid had M5 and M6 straps in the spine and M8 and M9 over the whole
die, joined M6 to M8. It failed at once::

    [WARNING PDN-0178] Remaining channel (2.1600, 94.3290) - (635.3640, 122.0010) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east-west, so they never cross and get no vias. M7 straps
(0.544 um, 10.8 um pitch) now run over the whole die. They join M6 in the
spine and each sector's M6 supply pins, and M8 above. M6 to M7 uses a cut pitch
of 0.078 um and M8 to M9 one of 0.114 um, as the kit's deck needs. The grid's
IR drop against the top's 2.0% share is not analysed yet.

Placement
---------

Three problems showed in the first placements, each with its change:

============================  ===================================  ==================================
Seen at global placement      Cause                                Change
============================  ===================================  ==================================
sorter, router and formatter  nothing pulls them east              inclusive region over the spine
at 0.48 to 0.54 of the width                                       beside column 3 (top_regions.tcl)
link inputs -293 ps           port buffers placed in the spine,    only outputs get port buffers
                              150 um from pin and sector pin
sector scan arcs of 47 ns     sector view without a clock tree     view written behind a tree
============================  ===================================  ==================================

After them the three units sit at 0.89 (sorter), 0.77 (router) and 0.85
(formatter) of the die width, and link_clk meets with 442 ps to spare. Most
core_clk failures then ran from the formatter's insert registers into the
sorter's 16 entries, whose cells the placer spread along the spine at the
density of 0.50. Denser placement packs them at the east end:

=========  =========================  =========================
Density    core_clk after detailed    failing endpoints
=========  =========================  =========================
0.50       -212.2 ps, TNS -27,590     578
0.65       -96.5 ps, TNS -2,777       96
0.80       -1.3 ps, TNS -1.3          1
0.80 (*)   -95.2 ps, TNS -6,462       130
0.85       -57.2 ps, TNS -8,147       296
0.90       +15.2 ps                   0
0.90 (*)   -74.5 ps, TNS -9,107       316
=========  =========================  =========================

(*) another placement seed (``-random_seed 7``).

From 0.80 up the spread between two seeds (about 90 ps) is larger than any
gain from density, so the top places at 0.80, which leaves the spine more
room for routing than 0.90.

A later synthesis of the top (18,212 cells, against 17,965 before) places at
-145.9 ps with 636 failing endpoints at the same density. 579 of them are
paths from the formatter's insert registers (``insert_payload_q``,
``insert_sector_q``) into the sorter entries' ``payload_q``. Each insert bit
feeds all 16 entries, and before the tree only slew and load are repaired on
those nets. The timing repair after the tree, or insert registers copied per
group of entries in the RTL, has to close them. With the views of the last
sector run the same top netlist placed at -30.6 ps (8 failing endpoints) and
link_clk at +105 ps, which shows how much these figures still move between
runs.

These figures are before the clock tree and before timing repair, with ideal
clocks and the sector's slow view from placement. The top netlist came from
the RTL of the day and the sectors' views from the sector RTL of the day, both
unfinished. Routing, hold, IR drop and the final views are not checked.
