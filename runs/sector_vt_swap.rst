Vt swaps in the floorplan's timing repair
=========================================

The first run on the sector RTL (95,837 cells, 19,331 registers, 17,702.6 um2
from synthesis) spent ten minutes in the floorplan step. The flow's floorplan
script runs a setup repair to undo synthesis buffering, and the repair of our
place-and-route tool also swaps Vt by slack. It moved nearly every cell to
RVT::

    [INFO RSZ-0051] Resized 88993 instances: 930 up, 0 up match, 0 down, 88063 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 612 seconds: repair_timing ... -sequence unbuffer,sizeup,swap,vt_swap

Synthesis had mapped to LVT with 13.5% SLVT. After the swap the floorplan held
18,824 LVT, 79,192 RVT and 2,999 SLVT cells, and placement was slower than
synthesis had planned.

With ``SKIP_VT_SWAP = 1`` synthesis keeps its Vt choice:

==========================  ========================  ========================
Sector RTL, same netlist    Vt swap (default)         ``SKIP_VT_SWAP = 1``
==========================  ========================  ========================
floorplan repair            612 s                     4.6 s
core_clk, global            -108.8 ps, TNS -1020.6    -20.9 ps, TNS -238.9
core_clk, detailed          -90.1 ps, TNS -478.0      -17.0 ps, TNS -77.5
failing endpoints           16                        10
SLVT share of cells         9.7%                      9.4%
==========================  ========================  ========================

Both runs had a placement density of 0.55. The setting is in both levels'
configurations. The RTL was still being written. The labeler's synthesis log
names undriven bits, and the cell count is near twice the planned 26,000 and
over the specification's ceiling of 52,000 cells.
