Layout runs
===========

Every run stopped at placement, so hold, routing overflow and DRC are not
known yet. Slack is taken at the slow corner with ideal clocks, 5% derates
and the uncertainty of the constraints. "Global" means after global
placement and the scan stitch, before any repair, and "detailed" after the
flow's resize step and legalisation. Area is the standard-cell area without
the macros. Figures on the stand-in netlist, or on views from an unrouted
sector, are estimates.

=====================  ===========  ==================  ==================  ===========  =========  ==========================================
Run                    Stage        core_clk WNS / TNS  link_clk WNS        Overflow     Area um2   Record
=====================  ===========  ==================  ==================  ===========  =========  ==========================================
sector, stand-in       detailed     +15.7 / 0 ps        +468 ps             0.098 (gp)   3,412      Sector floorplan on a stand-in netlist
sector, Vt swap        detailed     -90.1 / -478.0 ps   +494 ps             0.099 (gp)   15,917     Vt swaps in the floorplan's timing repair
sector, no Vt swap     detailed     -17.0 / -77.5 ps    +469 ps             0.099 (gp)   15,937     Vt swaps in the floorplan's timing repair
sector, density 0.55   detailed     -78.9 / -1143 ps    +489 ps             0.099 (gp)   16,071     Placement density of the sector
sector, density 0.70   detailed     -17.1 / -41.8 ps    +471 ps             0.099 (gp)   16,067     Placement density of the sector
sector, later RTL      detailed     -94.3 / -1737 ps    +471 ps             0.099 (gp)   15,989     Placement density of the sector
top, first views       global       -49,380 ps          -293 ps             0.095 (gp)   4,134      Sector views for the top
top, density 0.50      detailed     -212.2 / -27,590    +442 ps             0.099 (gp)   3,880      Top floorplan and placement
top, density 0.80      detailed     -1.3 / -1.3 ps      +424 ps             0.099 (gp)   3,888      Top floorplan and placement
top, new netlist       detailed     -145.9 / -33,417    +427 ps             0.098 (gp)   3,861      Top floorplan and placement
top, later views       detailed     -30.6 / -142.5 ps   +105 ps             0.098 (gp)   3,824      Top floorplan and placement
sector, 3802682        detailed     -37.1 / -134.4 ps   +406 ps             n/a          20,999     Placed timing after the engine fixes
top, 3802682           detailed     -81.5 / -1,411 ps   +340 ps             n/a          4,051      Placed timing after the engine fixes
=====================  ===========  ==================  ==================  ===========  =========  ==========================================

The sector RTL changed between the Vt runs (95,837 cells), the density runs
(96,404 cells) and the last run (95,624 cells). The chain order
(the record Scan chain order after global placement) and the CI gates (the
record Layout gates of the CI run) have records of their own.
