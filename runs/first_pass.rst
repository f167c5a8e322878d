First pass through clock trees and routing
==========================================

The placed design of the trial netlist went on through clock tree
synthesis, global and detailed routing and the final database with its GDS,
at both levels, with the layout stages in ``tools/layout.mk``. The sector is
hardened first, its abstract and timing views are written from its routed
database one corner a session, and the top is then built with those views
and the sector's GDS. Slacks in the table are the flow's own, at the slow
corner for setup and the fast corner for hold, from ``report_stage.tcl``:
placement estimates up to the tree, global-route estimates after it, and
extraction read back as SPEF once routed. The sign-off figures are in
the record Sign-off runs.

Runs
----

=====  =======  ============  ===============  ==========  =========  ===========  ========  =====  ============
Run    Level    Stage         WNS core_clk     TNS         Hold WNS   Overflow     DRC       Area   Commit
=====  =======  ============  ===============  ==========  =========  ===========  ========  =====  ============
S1     sector   GDS           +60.0 ps         0           +2.9 ps    0            0         59.9%  8b45fbe
T1     top      global route  n/a              n/a         n/a        14,456       n/a       91.5%  8b45fbe
T2     top      GDS merge     n/a              n/a         n/a        0            n/a       84.9%  25ffaf9
T3     top      GDS merge     -163.3 ps        -5,644.4    -4.2 ps    0            0         84.8%  6e36e22
T4     top      placement     -600.8 ps        -685,092    +10.7 ps   n/a          n/a       84.5%  6e36e22
T5     top      GDS           -215.0 ps        -8,417.6    +1.1 ps    0            0         84.8%  c33cc79 (*)
T6     top      GDS           +145.0 ps        0           +9.6 ps    5            0         84.7%  d85febc
S2     sector   GDS           +19.5 ps         0           +11.7 ps   n/a          0         n/a    (1)
S3     sector   GDS           +58.5 ps         0           +8.9 ps    n/a          0         65.4%  (2)
T7     top      GDS           +133.7 ps        0           -99.9 ps   0            0         n/a    (3)
S4     sector   GDS           +49.8 ps         0           +12.7 ps   n/a          2         n/a    (4)
T8     top      GDS           +110.9 ps        0           -57.6 ps   0            0         n/a    (5)
T9     top      GDS           +126.8 ps        0           +7.2 ps    0            0         84.2%  (6)
S5     sector   GDS           +61.7 ps         0           +11.7 ps   n/a          0         n/a    db1aa29
S6     sector   GDS           +52.8 ps         0           +12.3 ps   n/a          0         61.0%  (7)
S7     sector   GDS           +61.3 ps         0           +11.8 ps   n/a          0         61.2%  (8)
S8     sector   GDS           +66.2 ps         0           +8.8 ps    n/a          0         62.7%  dcb4568
T10    top      GDS           +127.2 ps        0           +8.1 ps    0            0         83.5%  dcb4568
S9     sector   GDS           +102.6 ps        0           +12.3 ps   832          0         63.6%  f287636
T11    top      GDS           +144.6 ps        0           +6.6 ps    3            0         83.5%  (9)
T12    top      GDS           +124.4 ps        0           +8.3 ps    26           0         93.1%  (9)
T13    top      GDS           +126.4 ps        0           +3.8 ps    1            0         91.6%  (9)
T14    top      GDS           +125.0 ps        0           +4.4 ps    3            0         91.2%  (9)
T15    top      GDS           +127.9 ps        0           +4.7 ps    3            0         91.6%  (9)
T16    top      GDS           +106.5 ps        0           +8.3 ps    1            0         90.1%  cceca23
T17    top      GDS           +140.1 ps        0           +6.1 ps    3            0         n/a    (9)
S10    sector   GDS           +95.0 ps         0           +12.6 ps   726          0         63.4%  aa918dc
T18    top      GDS           +122.7 ps        0           +6.6 ps    0            0         90.1%  aa918dc
S11    sector   GDS           +70.8 ps         0           +11.2 ps   1,189        0         63.3%  5fbed75
T19    top      GDS           +70.0 ps         0           +9.5 ps    3            0         90.2%  5fbed75
S12    sector   GDS           +69.4 ps         0           +11.5 ps   1,068        0         63.0%  5d65b27
T20    top      GDS           +56.5 ps         0           +7.9 ps    77           0         90.4%  6ec9d33
T21    top      GDS           +56.5 ps         0           +7.9 ps    77           0         90.4%  dd3d69b
S13    sector   GDS           +50.6 ps         0           +12.1 ps   861          0         63.0%  97ce9c3
T22    top      GDS           +71.5 ps         0           n/a        176          n/a       n/a    b6be491
T23    top      GDS           +74.8 ps         0           n/a        n/a          n/a       n/a    b736559
T24    top      GDS           +61.1 ps         0           +4.0 ps    908          0         90.9%  e4724b1
=====  =======  ============  ===============  ==========  =========  ===========  ========  =====  ============

(*) T5 ran with the change of d85febc's port buffers but without its
region change. S2 to S8 and T7 to T9 are the area recovery runs (the record
Area recovery of the sector), on the RTL of 8bc7b89 up to S5 and with the
area changes from S6: (1) clock gates of four bits or more; (2) the same
with the free register policy; (3) the top of S2, its own enables gated as
well; (4) gates of 16 bits, not in the link receiver, slew margin 10%; (5)
the top of S4, gated; (6) the top of S4, not gated; (7) the area RTL with
the table relayout, flow of db1aa29; (8) the same with scan_en free in
layout; (9) the outline trials of the record Top outline of release 1.1,
on the sector of S9 (T16 is the outline kept). S9's overflow is the global
router's, which detailed routing closes with no violation, and so is S10's.
S10 and T18 are the layouts of sign-off run R9, on the RTL of aa918dc (the
mends of the last row's flush, the table sets of truncated events, the
formatter's pending start and the union hold), built from an empty build on
a clean clone of 614fadc. S11 and T19 are the layouts of run R10, on the
RTL of 5fbed75 (clean clone of 5fbed75), and S12 is the sector of 5d65b27,
whose only change gives core_rst_n its port buffer back. Run R11 built S12
again from an empty build (clean clone of 8a6cc28), with the same figures.
T20 is R11's top on the RTL of 6ec9d33, whose formatter, column stages and
spine keep events apart by EVENT_ID, and T21 is T20 with the clock ECO of
879d3e1 (two leaf buffers of the tree on RVT), which the flow's report does
not tell apart. S13 and T24 are the layouts of sign-off run R12: the
sector of 97ce9c3, whose truncated events give up their table set at once,
and the top of b736559 (status words through the stages at once, early
frames of events cut everywhere, the following event merged behind the
named one, a frame buffer) with the tree's skew aim of 30 ps and the clock
ECO of 32496fe. T22 is the top of b6be491 and T23 that of b736559, both with
the stock skew aim; sign-off read T22's skew as 76.5 ps at SS, and the
flow's own reading of T23 was 84.2 ps before its ECO and 61.2 ps after, so
neither went on. Area is the
utilization of the core by cells and macros,
fill left out. The top's runs used the views of S1. Overflow is in tracks
at the end of global routing, DRC the detailed router's violation count.

Sector
------

S1 reached GDS in 6 minutes 48 seconds on 8 threads, from floorplan to
GDS. The tree has 760 buffers on ``core_clk`` (25,802 sinks, 10 levels) and
6 on ``link_clk``. Its memories are taken off the clock net before the tree
is built and put on the nearest register leaf afterwards
(``cts_macro_clocks.tcl``, ``cts_repair.tcl``): all 29 memory clock pins
went onto leaves. Repair after the tree inserted 5,042 hold buffers at the
fast corner. The detailed router ended with no violation.

The first report of the routed sector read a hold miss of -44.4 ps at the
``cfg_dn`` inputs. The extraction had not reached the timer: this tool
times a routed database by its extraction only once the SPEF is written and
read back, so the report had timed every wire at zero. With the SPEF read
back the same path holds by +2.9 ps, and the views are written the same way.
The ungated branch of ``core_clk`` (the ``cfg_dn`` pin flops and the other
flops that run while the sector sleeps) is 36 ps later than the gated tree
at the fast corner, since the tree builder matched it to its own estimate
of the gated tree with a chain of eight single-fanout buffers.

Top
---

T1 overflowed in global routing by 14,456 tracks, nearly all on horizontal
layers in the spine between x = 700 and 850 um, where the sorter, router
and formatter sit at a density of 0.80 in a 21.6 um spine. Its ``link_clk``
ran unbuffered along the die edge to the sectors' link edges, since the top
had rows only in the spine, and reached them with 556 ps of slew. The spine
was widened to 43.2 um and a strip of rows 5.4 um high was added along the
north and south edges (25ffaf9). The die is now 1102.0 x 394.5 um (2.79:1).

T2 routed, but every link input carried up to 24 hold buffers (the top's
cells went from 23,190 to 40,267), and hold still failed by 178 ps at the
slow corner. The link inputs were timed from the ideal ``link_clk`` edge,
since the top has no register on ``link_clk`` for the mean arrival to
count from, while the sectors' link registers see the clock 420 ps later.
The SerDes are aligned to ``link_clk`` as the link registers see it, so
each link is now timed from its own sector's ``link_clk`` pin, and the
sector's view adds the way to its registers (6e36e22). The GDS merge also
failed, because the sector's GDS was not passed to it.

T3 met ``link_clk`` and hold within 5 ps, but ``out_data`` missed by up to
163 ps: the output buffers sat 270 um west of their pins, and the wire ran
through the south strip. T4 tried a region for the formatter within 64.8 um
of the east edge, and the formatter's ``ready`` then crossed to column 3's
queue through 780 ps of wire (-600.8 ps at placement), so it was dropped.
T5 moved the port buffers next to their pins and held them there, and the
repair buffers in between still went through the south strip.

The cause was the placement region of the sorter, router and formatter.
In this placer an inclusive region also keeps every other cell out, so the
repair and port buffers were legalized west of the region or in the strips.
The region now pulls its units east during global placement and is removed
right after it (``post_global_place.tcl``), and the port buffers stay beside
their pins (d85febc). T6 met every target of the flow: core_clk +145.0 ps,
link_clk +383.9 ps, hold +9.6 ps, no router violation. The ``core_clk``
tree reaches the sectors' clock pins 340 ps before the top's registers,
which is the sectors' own insertion delay in their views; link_clk reaches
the eight sectors within 20 ps.

Not done in this pass
---------------------

The sector was not rebuilt with the changes of d85febc before the sign-off
run of S1 started, so the top of T6 and the sector of S1 differ in their
flow by the port buffers and the root gate's region. Both are rebuilt
together for the next sign-off run.
