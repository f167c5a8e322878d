Layout gates of the CI run
==========================

CI takes the sector through global placement (``make layout-ci``) and must
fail on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro placement or an unconnected supply, and on the floorplan and
scan targets. Each gate was run once on a faulty input made for it in
``build/check_cases`` and failed as it must.

==============================  =================================================  ========
Faulty input                    What the gate printed                              Exit
==============================  =================================================  ========
SDC with a false path to a      ``pin 'no_such_cell/D' not found``, then           2
pin that does not exist         ``layout: a constraint matches nothing``
SDC without the spine output    ``GATE: unconstrained endpoint cand_data[0]`` and  2
delays                          more
code table moved to (0, 0) and  lies outside the core, overlaps                    2
a macro's VDD pin disconnected  u_feature_b0_p0_wa.u_macro, u_merge_b0_p0.
                                u_macro/VDD is not on a POWER net
placed DEF with link_data[5]    FAIL pin_sides 296 signal pins, 1 on a wrong       1
moved to the south edge         edge {link_data[5]:south}
==============================  =================================================  ========

The last case is rebuilt from the placed DEF by ``make check-floorplan-broken``
whenever it is run.

One false alarm had to be handled. check_setup lists the first stages of the
two reset synchronizers as unconstrained endpoints, although the
``set_max_delay`` from the raw reset ports bounds them::

    Warning: There are 2 unconstrained endpoints.
      u_core_rst_sync.stage1$_DFF_P_/D
      u_link_rst_sync.stage1$_DFF_P_/D
    ...
    Path Group: path delay
      600.0  600.0   max_delay
      510.5   slack (MET)

The gate script now looks up every endpoint that check_setup lists and counts
it as unconstrained only when no path to it is timed.

The supply grid is checked on the floorplan database, where only macros, taps
and end caps stand. Before detailed placement the cells are off the rows, and
the grid check reports each of them as cut off.

Sign-off's early run on the same placed DEF (``make early-sector``) passed the
tap rule on 105,013 of 105,908 cells that lie on a row, and the constrained
and exceptions items. Its sdc item failed only because the sign-off
configuration then gave no port budgets for the shift mode. The sector's
configuration has given them for every port since, and the early runs in
``make test`` pass.
