Static drop of the top's grid with the sectors' current on their pins
=====================================================================

The sign-off command's drop check at the top puts each sector's whole power
(about 149 mW, 213 mA at 0.7 V) into one node at the sector's centre. That
read 6.0% (42 mV at u_sector2, 689.58, 302.89), while the top's own cells
saw at most 1.98%. In silicon a sector draws its current through every via
where one of the top's M7 straps crosses one of its M6 supply pins, and there
are hundreds of those per sector. The command cannot spread a block's
current, so ``make check-top-ir`` (in ``scripts/top_ir.mk``, solved by
``scripts/top_ir.py``) models the top's VDD and VSS grids with the current
spread over the pins. It fails when the worst drop at any load point of
either net is above the top's share in the specification's "Power grid and
IR drop" section, 2.0% of 0.7 V (14.0 mV), which it reads from the top's
sign-off limits.

What the check models
---------------------

The script parses the routed top DEF itself (``VIAS``, the sector
instances in ``COMPONENTS`` and ``SPECIALNETS``); it does not use openroad.

* Straps: every special wire of the net on M5 to M9, cut at each via, feed
  point and load point on it. A piece is sheet resistance times length over
  width, with the sign-off's sheet values (M5 0.463, M6 0.38, M7 to M9 0.401
  ohm per square).
* Vias: per-cut resistance (V5 11.8, V6 8.2, V7 8.2, V8 6.3 ohm) over the
  cut count of the via's definition in the DEF: 2 cuts for V5, 28 (or 8 at
  a pin's edge) for V6, 147 for V7 and 196 for V8.
* Feed points: those of the bumps file, each tapped on its M9 strap and
  held at 0.7 V on VDD and 0 V on VSS. The bumps and package have no
  resistance here.
* Sectors: the M6 pins of the sector's abstract, placed and mirrored as
  each instance sits in the DEF. Wherever an M7 strap of the net overlaps a
  pin, the V6 via the DEF has there gets an equal share of the sector's
  current on its M6 side. The pins are not tied to each other, since the
  sector's own grid belongs to its 0.5%.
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

Run
---

We ran ``make check-top-ir`` and ``make check-top-ir-broken`` at commit
43bf6d2 on the routed top written at 22:35 UTC on 20 December, the one
named in "Project checks of the final layout and flat timing", section
"Inputs of this record". There is no sign-off report of the top in the
build folder, so the top's own cells took the 20 mW default. No sign-off
run was made for this record. Each run took about 10 s on 4 threads and
under 300 MB.

=====  ======  =======  ==========================================  ==================  ======  ========  ========
Net    Worst   Share    Where                                       Nodes / resistors   Steps   Residual  Verdict
=====  ======  =======  ==========================================  ==================  ======  ========  ========
VDD    5.53    0.790%   u_sector0 pin crossing (263.160, 378.490)   53,638 / 63,271     473     9.9e-10   PASS
VSS    9.00    1.285%   u_sector4 pin crossing (13.960, 21.764)     53,480 / 63,047     683     9.9e-10   PASS
=====  ======  =======  ==========================================  ==================  ======  ========  ========

Drops are in mV; steps and residual are the solver's. Both nets had 6,014 pin crossings, every one with a via,
and 15,504 rail stacks in the spine. The feed points delivered the whole
1731.43 mA on each net. Sectors 3 and 7 on VDD and sectors 1 and 5 on VSS
have 775 crossings rather than 744, because an M7 strap there overlaps the
pins' end by part of its width. A run with the residual taken down to 1e-13
gave the same drops to 0.01 mV.

The generated table "Static drop of the top's grid", which the target
rewrites on every run, gives the worst and mean drop for each sector and for
the spine. At u_sector2 the worst VDD drop is 5.04 mV (0.72%), against the
42 mV the sign-off command read with the sector's current on one node.

VSS is the tighter net. Its bumps sit half a pitch off those of VDD, so the
first column is 38 um from the west edge, and the worst point is near the
die's south-west corner, in u_sector4.

The bad input
-------------

``make check-top-ir-broken`` writes a copy of the bumps file that keeps one
bump in four (the even columns and even rows of each net's grid, 390 VDD and
375 VSS feed points) and runs the same check on it. It exits 0 only if the
check fails on the drop:

=====  ========  =======  ==========================================  ========
Net    Worst     Share    Where                                       Verdict
=====  ========  =======  ==========================================  ========
VDD    36.48     5.211%   u_sector0 pin crossing (133.560, 378.490)   FAIL
VSS    25.20     3.600%   u_sector0 pin crossing (154.360, 378.106)   FAIL
=====  ========  =======  ==========================================  ========

We also ran the real bumps once by hand with ten times the sector power
(``TOP_IR_SECTOR_MW=1490``). It failed at 55.33 mV on VDD and 89.91 mV on
VSS, about ten times the figures above, as a linear network should.
