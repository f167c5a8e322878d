Placement density of the sector
===============================

The sector RTL of 96,404 cells missed the placement target with the first
density of 0.55. Its worst path at detailed placement runs through the
labeler's run buffers (``u_engine.u_labeler.slot_line`` to ``p2_range``) with
inverters that drive long wires. The core stays at 52% of the synthesized area,
so the density only sets how closely global placement packs the logic
around its macros and pins. We tried five densities on the same netlist and
floorplan.

=========  ======================  =======================  ========
Density    core_clk, global (ps)   core_clk, detailed (ps)  failing
=========  ======================  =======================  ========
0.55       -92.2, TNS -2025.3      -78.9, TNS -1143.0       43
0.60       -119.6, TNS -3110.6     -110.2, TNS -2316.8      68
0.65       -76.0, TNS -865.4       -55.2, TNS -585.4        23
0.70       -30.1, TNS -213.1       -17.1, TNS -41.8         11
0.70 (*)   -37.3, TNS -261.6       -20.2, TNS -117.3        17
0.75       -126.6, TNS -2433.9     -56.3, TNS -335.5        18
=========  ======================  =======================  ========

(*) another placement seed (``-random_seed 7``).

The final overflow of global placement was 0.099 in every run. The spread
between neighbouring densities is larger than the spread between two seeds
at 0.70, which both stay well inside the target of -55 ps, so the sector now
places at 0.70. Routing congestion at this density is not yet known, because
the runs stop before global routing.

A later synthesis of the sector RTL (95,624 cells) places at -94.3 ps with
107 failing endpoints at the same density. Its worst path is no placement
matter. The resolver's ``pending`` vector is searched by a ripple of about 25
AO331/OA331 stages (840 ps) that ends at the read enable of
``u_merge_b0_p0``, and the wire to the macro adds 250 ps on top. That path
needs a shallower search in the RTL.
