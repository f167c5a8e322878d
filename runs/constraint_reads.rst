Constraints as layout and sign-off read them
============================================

Two questions about the exceptions of the constraints were open after R7:
why layout logged that pins named by the synchronizers' exceptions were
gone, and whether the crossing bounds into the first stages cover crossings
only. Both were answered on the layouts of this record's runs (the sector of
S9, the top of T16).

Pins that were gone
-------------------

The warnings come from the floorplan stage of both layouts, which
``make signoff`` runs ahead of the sign-off command. The sign-off command's
own logs of R8 hold no such line. The sector's
floorplan printed three:

.. code-block:: text

   set_max_delay -from {clock core_clk} -to {u_core_reset.u_sync.stage1$_DFF_P_/D ...} is dropped:
     pin u_link_reset.u_sync.stage1$_DFF_P_/D is gone, and -to names nothing else.
   set_max_delay -from {clock link_clk} -to {...} is dropped: ...
   set_false_path -hold -from {clock core_clk clock link_clk} -to {...} is dropped: ...
   write_sdc: 2 exception(s) are written to the objects that were made again under their names.
   write_sdc: 1 exception(s) are left out: all objects of one of their lists are gone.

Each is one of the crossing bounds (``set first_stages [get_pins
-hierarchical *stage1*/D]`` and the four statements after it). The names are
right: every one of the 20 pins is in the netlist that sign-off reads. The
cause is the scan swap after the floorplan, which destroys each plain flop
and creates its scan twin under the same name, so the timer drops every
exception that names a pin of the old flop. The floorplan's written
constraints then kept both maximum delays, rebound to the new pins, but left
out the hold exception, so placement up to the clock tree ran without it.
From the tree on, ``cts_repair.tcl`` reads the source constraints again, and
the routed layout and sign-off were not affected.

The swap now takes the exceptions off the flops it is about to replace and
reads the constraints again once every flop is swapped (f287636). The
floorplan's log holds none of the warnings, its written constraints hold
all 5 exceptions of the source, and the routed sector of S9 has the same DEF
as before the change, byte for byte. The layout's constraint gate now also
reads the floorplan's log and fails on a written exception that was dropped
or rebound. It failed on the floorplan log from before the fix.

Crossing bounds
---------------

``make check-crossing-bounds`` (``scripts/crossing_bounds.tcl``) loads each
level's routed netlist and constraints in the timer, finds every pin that
the bounds name, and lists every path into it with its launch and capture
clock. It also compares each pin's startpoints from its fan-in with those
of the search, so that no exception can hide a path. A path that launches
and captures on one clock fails the check. Its bad case, a ``core_clk``
register feeding a first stage on ``core_clk``, fails as it must
(``make check-crossing-bounds-broken``).

On the sector the functional and shift modes give the same table, 20 paths
into 20 pins, each a crossing or a raw reset:

=======================================  =========  ==============  ========  =====
Synchronizer                             Capture    Launch          Class     Pins
=======================================  =========  ==============  ========  =====
``u_core_reset.u_sync``                  core_clk   ``core_rst_n``  port      1
``u_link_reset.u_sync``                  link_clk   ``link_rst_n``  port      1
``u_fifo.u_core_reset`` request, ack     core_clk   link_clk        crossing  2
``u_fifo.u_link_reset`` request, ack     link_clk   core_clk        crossing  2
``u_fifo.u_read_gray_sync``              link_clk   core_clk        crossing  7
``u_fifo.u_write_gray_sync``             core_clk   link_clk        crossing  7
=======================================  =========  ==============  ========  =====

The top has no clock-to-clock bound. Its bounds cover the raw resets, and in
both modes its own reset synchronizer and the sixteen sector reset pins are
reached from the reset ports only (17 paths into 17 pins).

Reset pins of the sectors
-------------------------

The top's constraints said that the sectors' reset pins have no timing arc
in their views. That is no longer so: the views check each reset pin
against the sector's clock, with a setup time of about -259 ps on
``core_rst_n`` at SS, which is the sector's own way to its first stage less
its clock insertion. Against that check the top's bound of 900 ps holds the
pin at about 1.16 ns (required time 1,159.4 ps at ``u_sector3/core_rst_n``,
929.3 ps at ``u_sector0/link_rst_n``), and the arrivals there are 285 to
336 ps without parasitics, so nothing fails. The whole way from the port
to each first stage is held in flat timing, where the top's bound from the
reset ports covers it in one path. The comment in the top's constraints now
says so.
