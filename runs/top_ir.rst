Static drop of the top's grid with the sectors' current on their pins
=====================================================================

Each of the eight sectors draws about 149 mW (213 mA at 0.7 V) from the top.
It takes that current through its 61 VDD and 61 VSS pins on M6, and the top's
M7 straps cross every pin at a 10.8 um pitch with a V6 via at each crossing.
In the routed top of run R3 (commit e7bac7e) that makes 1,464 crossings per
sector and net (1,525 for four of the sixteen). The sign-off command's drop
check at the top cannot spread a block's current over them. In R3 it read
3.95% on VDD and 3.83% on VSS, at the centres of u_sector2 and u_sector3,
against the top's share of 2.0%.

``make check-top-ir`` (in ``scripts/top_ir.mk``, solved by
``scripts/top_ir.py``) stands in for it. It models the top's VDD and VSS grids
with each sector's current spread over its crossings, and fails when the
worst drop at any load point of either net is above the top's share in the
"Lirone-TOPO specification", section "Power grid and IR drop", which is 2.0%
of 0.7 V (14.0 mV). It reads that limit from the top's sign-off limits. In R3
it read 0.754% on VDD and 1.251% on VSS.

What the sign-off check does with a sector
------------------------------------------

The sign-off check gives each sector instance its whole power and solves the
sector as one terminal at its centre. Its voltage file has one row per sector,
and the eight rows are the lowest in the file (sign-off's ir folder of run R3
for the top, file VDD.voltage.csv)::

    Instance,Terminal,Layer,X location,Y location,Voltage
    u_sector0,VDD,M1,135.3240,302.8900,0.680048
    u_sector1,VDD,M1,412.4760,302.8900,0.675896
    u_sector2,VDD,M1,689.5800,302.8900,0.672337
    u_sector3,VDD,M1,966.6840,302.8900,0.678444
    u_sector4,VDD,M1,135.3240,91.5800,0.680654
    u_sector5,VDD,M1,412.4760,91.5800,0.676575
    u_sector6,VDD,M1,689.5800,91.5800,0.673123
    u_sector7,VDD,M1,966.6840,91.5800,0.679122

u_sector2 is placed at (556.416, 218.833) and is 266.331 by 168.077 um, so
its centre is (689.58, 302.87). The log in the same folder (file VDD.log)
gives the worst drop, which is the u_sector2 row above::

    Total power      : 1.20e+00 W
    Supply voltage   : 7.00e-01 V
    Worstcase voltage: 6.72e-01 V
    Worstcase IR drop: 2.77e-02 V
    Percentage drop  : 3.95 %

On VSS (files VSS.log and VSS.voltage.csv) the worst is 26.8 mV (3.83%) at
``u_sector3,VSS,M1,966.6840,302.5060,0.026810``.

The current file shows how that terminal meets the grid. Every M6 pin of the
net gets a node at the sector's centre x (689.58 um for u_sector2), where no
M7 strap runs, and the two pieces of the pin on either side of that node carry
current away from it (file VDD.current.csv, header first)::

    Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
    M6,684.3600,221.8900,M6,689.5800,221.8900,2.303e-03
    M6,689.5800,221.8900,M6,695.1600,221.8900,2.480e-03
    M6,684.3600,302.8900,M6,689.5800,302.8900,1.365e-03
    M6,689.5800,302.8900,M6,695.1600,302.8900,1.614e-03

Summed over the 61 pins, these pieces carry 212.68 mA out of the centre
nodes, which is the sector's 148.87 mW at 0.7 V. Every sector on both nets
shows the same, with 61 nodes and 212.67 to 212.68 mA. The whole current
therefore enters the top's grid on one line down the middle of the sector, at
2.6 to 4.8 mA a pin, and most of it goes up through the M7 straps on either
side of that line. Along the pin at y = 302.89 um the V6 vias of u_sector2
read::

    M6,662.7600,302.8900,M7,662.7600,302.8900,1.948e-04
    M6,673.5600,302.8900,M7,673.5600,302.8900,2.191e-04
    M6,684.3600,302.8900,M7,684.3600,302.8900,8.004e-04
    M6,695.1600,302.8900,M7,695.1600,302.8900,9.947e-04
    M6,705.9600,302.8900,M7,705.9600,302.8900,3.873e-04
    M6,716.7600,302.8900,M7,716.7600,302.8900,1.252e-04

The vias at the ends of the same pin (x = 565.56 and 813.96 um) carry about
1 uA. Over the whole of u_sector2:

=====  ============  =============  ==========================  ===========  ===========
Net    V6 vias       Their current  On the two straps beside    Largest via  Even share
                                    the centre line
=====  ============  =============  ==========================  ===========  ===========
VDD    1,464         214.8 mA       147.0 mA (68%)              2.212 mA     0.145 mA
VSS    1,464         216.0 mA       162.2 mA (75%)              2.626 mA     0.145 mA
=====  ============  =============  ==========================  ===========  ===========

So the files bear out the cause in the pending row, with one refinement. The
sector's current is one terminal at its centre, but in the grid it is tied to
all 61 pins at the centre's x rather than to a single node. The effect is the
one the row describes: the current comes up in the middle of the sector
instead of over its 1,464 crossings. The row then gave some 750 crossings,
the count of the routed top checked at commit 43bf6d2 (744 a sector); it
now gives 1,464, the count of both the current file and ``make
check-top-ir`` in R3, and the line through the centre.

In run R1 (a5f6301) the same check read 6.0% (42 mV at u_sector2), and the
top's own cells saw at most 1.98%.

What the check models
---------------------

The script parses the routed top DEF itself (``VIAS``, the sector
instances in ``COMPONENTS`` and ``SPECIALNETS``). It does not use openroad.

* Straps: every special wire of the net on M5 to M9, cut at each via, feed
  point and load point on it. A piece is sheet resistance times length over
  width, with the sign-off's sheet values (M5 0.463, M6 0.38, M7 to M9 0.401
  ohm per square).
* Vias: per-cut resistance (V5 11.8, V6 8.2, V7 8.2, V8 6.3 ohm) over the
  cut count of the via's definition in the DEF. That is 2 cuts for V5, 28 (or
  8 at a pin's edge) for V6, 147 for V7 and 196 for V8.
* Feed points: those of the bumps file, each tapped on its M9 strap and
  held at 0.7 V on VDD and 0 V on VSS. These are the same 1,290 VDD and 1,260
  VSS points that the sign-off check holds ideal. The bumps and package have
  no resistance here.
* Sectors: the M6 pins of the sector's abstract, placed and mirrored as
  each instance sits in the DEF. Wherever an M7 strap of the net overlaps a
  pin, the V6 via the DEF has there gets an equal share of the sector's
  current on its M6 side. In R3 that is 24 straps over 61 pins, 1,464 vias of
  0.145 mA each. Sectors 3 and 7 on VDD and sectors 1 and 5 on VSS have
  1,525 of 0.140 mA, because a 25th strap there overlaps the pins' ends by
  part of its width. The pins are not tied to each other, since the sector's
  own grid belongs to its 0.5%.
* The top's own cells: the M1 and M2 rails and their stacks up to M5 are
  lumped. The current is split evenly over the points where those stacks
  land on the M5 straps of the spine, between the two rows of sectors.

Each net is solved on its own with a conjugate gradient in NumPy (diagonal
preconditioner) down to a relative residual of 1e-9. The check fails,
rather than passes, on a missing or unparsed input, a via that is not
defined, a feed point off its strap, a sector with no crossing, a load with
no path to a feed point, or a solve that does not converge. It also prints
the current the feed points deliver, which must equal the load.

What it leaves out: the rails' own resistance and lateral conduction (they
would tie the spine's M5 straps together, so leaving them out raises the
spine's figure a little), the V1 to V4 stacks, the cells in the bands above
and below the sector rows (about 15% of the top's cells, counted into the
spine here), an uneven draw inside a sector (the memories draw more per
area than the logic), the bumps and the package, and anything dynamic.

Run R3
------

``make check-top-ir`` and ``make check-top-ir-broken`` ran in the clean clone
of e7bac7e on R3's routed top (DEF written at 00:58 UTC on 21 December). They
ran at 01:08 UTC, before the top's sign-off run had written its report, so
the top's own cells took the 20 mW default. That report later gave the top
1,201.8 mW, of which the check takes 1,192.0 mW for the sectors (149.0 mW
each), which leaves 9.8 mW for the top's own cells. The default is therefore
on the high side, and later runs take the 9.8 mW from the report. The check's
verdict lines were::

    PASS drop/VDD: 5.28 mV (0.754%, at most 2.0%) at u_sector0 pin crossing (263.160, 378.490)
    PASS drop/VSS: 8.76 mV (1.251%, at most 2.0%) at u_sector4 pin crossing (13.960, 19.064)

=====  ======  =======  ==========================================  ==================  =====  ========  =======
Net    Worst   Share    Where                                       Nodes / resistors   Steps  Residual  Verdict
=====  ======  =======  ==========================================  ==================  =====  ========  =======
VDD    5.28    0.754%   u_sector0 pin crossing (263.160, 378.490)   65,278 / 74,911     498    9.6e-10   PASS
VSS    8.76    1.251%   u_sector4 pin crossing (13.960, 19.064)     65,120 / 74,687     709    9.3e-10   PASS
=====  ======  =======  ==========================================  ==================  =====  ========  =======

Drops are in mV, and steps and residual are the solver's. Both nets had
11,834 pin crossings, every one with a via, and 15,504 rail stacks in the
spine. The feed points delivered the whole 1,731.43 mA on each net. The
generated table "Static drop of the top's grid" gives the worst and mean drop
for each sector and for the spine.

VSS is the tighter net. Its feed points sit half a pitch off those of VDD, so
its first column lies 36.6 um from the west edge (17.6 um on VDD), and the
worst point is near the die's south-west corner, in u_sector4.

The same top with the current lumped and with it spread:

================  =====================================  ===============================
Figure            Sign-off check, current at the centre  check-top-ir, current spread
================  =====================================  ===============================
VDD, worst        27.66 mV (3.95%) at u_sector2          5.28 mV (0.754%) at u_sector0
VSS, worst        26.81 mV (3.83%) at u_sector3          8.76 mV (1.251%) at u_sector4
VDD, u_sector2    27.66 mV                               4.77 mV
VSS, u_sector3    26.81 mV                               3.90 mV
================  =====================================  ===============================

The rows for u_sector2 and u_sector3 come from the generated table, which
was made at commit 05cd3b8 from the same DEF and gives the same worst figures.

Before R3 the check ran at commit 43bf6d2 on the top routed at 22:35 UTC on
20 December, which had 744 crossings a sector (775 for the four sector and
net pairs named above). It read 5.53 mV (0.790%) on VDD and 9.00 mV (1.285%)
on VSS. On that layout a run with the residual taken down to 1e-13 gave the
same drops to 0.01 mV, and each run took about 10 s on 4 threads and under
300 MB.

Both levels against the budget
------------------------------

The specification allows 2.5% static drop per rail, with 0.5% for a sector's
own grid and 2.0% for the top's. The sector's figures come from sign-off's
ir folder of run R3 for the sector (files VDD.log and VSS.log), where the
sector is fed ideally at its 61 pins on each net::

    Net              : VSS
    Total power      : 1.49e-01 W
    Worstcase IR drop: 3.24e-03 V
    Percentage drop  : 0.46 %

Its worst points are memory_clock_buffer20546 on VDD (3.04 mV, 0.434%) and
memory_clock_buffer20548 on VSS (3.24 mV, 0.463%), both at x = 225.882 um in
the sector.

=====  ====================  ====================  ====================  ============
Rail   Sector (share 0.5%)   Top (share 2.0%)      Sum                   Budget
=====  ====================  ====================  ====================  ============
VDD    0.434% (3.04 mV)      0.754% (5.28 mV)      1.188% (8.32 mV)      2.5% (17.5 mV)
VSS    0.463% (3.24 mV)      1.251% (8.76 mV)      1.714% (12.00 mV)     2.5% (17.5 mV)
=====  ====================  ====================  ====================  ============

Both levels are within their own shares, and the sum is within 2.5% on both
rails. Adding the two worst figures is on the safe side for the grids as
modelled. A point inside a sector sees its drop with ideal pins plus a
weighted mean of its pins' drops, and that mean is at most the top's worst.
The top's worst points are pin crossings at a sector's edge and the
sector's are memory clock buffers, so they do not fall at the same place.

The bad input
-------------

``make check-top-ir-broken`` writes a copy of the bumps file that keeps one
bump in four (the even columns and even rows of each net's grid, 390 VDD and
375 VSS feed points) and runs the same check on it. It exits 0 only if the
check fails on the drop. In R3:

=====  ========  =======  ==========================================  ========
Net    Worst     Share    Where                                       Verdict
=====  ========  =======  ==========================================  ========
VDD    36.04     5.149%   u_sector0 pin crossing (133.560, 381.190)   FAIL
VSS    24.78     3.540%   u_sector0 pin crossing (154.360, 378.106)   FAIL
=====  ========  =======  ==========================================  ========

On the layout of commit 43bf6d2 we also ran the real bumps once by hand with
ten times the sector power (``TOP_IR_SECTOR_MW=1490``). It failed at
55.33 mV on VDD and 89.91 mV on VSS, about ten times that layout's figures,
as a linear network should.

What stays unchecked
--------------------

* The M6 pin between two crossings. The sector's check holds the whole pin
  at the supply, and the top's check stops at the via, so the pin's own
  resistance between straps 10.8 um apart is in neither figure.
* The top's own cells in the edge strips. The check counts their current
  into the spine and has no load point there. With the sectors lumped, the
  sign-off check read its worst top cells in those strips, in line with the
  centre lines of u_sector7 and u_sector1. On VSS 162 filler cells, all
  within x = 960.4 to 973.5 um and y = 2.2 to 6.5 um, read above 14.0 mV
  (at most 14.72 mV, 2.10%), and the worst logic cell was
  clkbuf_leaf_4_link_clk at 13.63 mV (1.95%). On VDD the worst was 11.78 mV
  (1.68%) at (413.91, 391.77). These figures carry the lumped current, and
  there is no figure for the strips with the current spread.
* The script has not been run with the sign-off check's centre-line loading
  to see whether it reproduces the 27.7 mV, so the two solvers are compared
  only through their inputs (the same feed points, sheet and via values).
