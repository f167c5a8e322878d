Scan chain order after global placement
=======================================

The chains are stitched by location right after global placement. In the
first version each core_clk chain was a serpentine through one vertical slice
of the sector, from whichever end the sort gave. At the top the same slices
ran across the whole spine.

At the top this put the last flop of a chain up to 600 um from its scan_out
pin on the west edge. The worst path at global placement was then a scan
output::

    Startpoint: u_formatter.u_input_queue.u_queue.entry_q[1][4]$_DFFE_PP_
    Endpoint: scan_out[7] (output port clocked by core_clk)
     490.5  490.5 ^ ...entry_q[1][4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     667.5 1157.9 ^ scan_out[7] (out)
            -479.9   slack (VIOLATED)

The chains stay timed in the functional mode (scan inputs are checked whatever
scan_en holds), so this is a real path. Two changes followed:

- Every chain now runs towards its scan_out pin (it is reversed when its first
  flop is the nearer one).
- At the top, where both ends of every chain are at the west end of the spine
  (sector 4's scan outputs and the top's scan pins), each chain is a
  horizontal band of the spine that runs east in its lower half and back west
  in its upper half.

=====================  =======================  =======================
Global placement       before                   after
=====================  =======================  =======================
sector core_clk        -41.1 ps, TNS -95.1      -19.1 ps, TNS -35.9
top core_clk           -479.9 ps, TNS -2549.4   -15.7 ps, TNS -267.3
=====================  =======================  =======================

Both rows are on the stand-in sector and a first top netlist, with the
project's functional constraints. No chain ends on a synchronizer's first
stage. Such a flop is moved one place back, and the floorplan check fails a
chain that ends on one.
