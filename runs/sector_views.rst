Sector views for the top
========================

The top reads the placed sector as an abstract LEF and a Liberty model, one
corner per session, written from a copy of the constraints without
``set_driving_cell`` (the model would otherwise count the clock port's driver
into every arc).

The first top placement with these views reported a core_clk slack of
-49,380 ps. The path ran from one sector's scan output to the next sector's
scan input::

     0.0     0.0 ^ u_sector3/core_clk (topo_sector)
 49939.9 49939.9 ^ u_sector3/scan_out[4] (topo_sector)
   ...
 -49380.1   slack (VIOLATED)

The model had taken its clock arcs from the clock network as placed, where
one clock gate drives 19,300 flops. The outputs scan_out[4] to [7] got about 47 ns of
clock-to-output, and core_clk a minimum pulse width of 100 ns. The view script
now builds a clock tree in its own session (850 buffers, 6 levels), propagates
the clocks and then writes the model. The tree is never saved.

==========================  =================  ===============
Slow view                   without a tree     with a tree
==========================  =================  ===============
scan_out[4] clock-to-out    47,352 ps          421 to 671 ps
core_clk max tree path      0 ps               289 to 333 ps
core_clk min pulse width    99,851 ps          137 ps
==========================  =================  ===============

The sector's clock latency in the view is therefore an estimate from a tree
that the real flow will build again, and the top must balance against the
routed sector's views later. The fast view was written the same way and not
yet used.

This record describes the views of the placed sector. The views are now
written from the routed sector's database with its own clock tree
(``flow/scripts/write_views.tcl``), so the view script builds no tree.
