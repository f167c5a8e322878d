# topo_sector: hardened sector partition
export DESIGN_NAME = topo_sector
export DESIGN_NICKNAME = topo_sector
export PLATFORM = asap7

FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Repair sees setup at the slow corner and hold at the fast one. The memories
# have a typical view only, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/sector_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
# The floorplan's timing repair may also swap Vt. On the sector it moved
# 88,000 cells to RVT in ten minutes and left placement 70 ps worse, so
# synthesis keeps its Vt choice.
export SKIP_VT_SWAP = 1

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/sector_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SECTOR_MACRO_CHANNEL = 19

# taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)/sector_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement: of densities 0.55 to 0.75, 0.70 gave the best slack
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/sector_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/sector_post_global_place.tcl
export SCAN_CHAINS = 8

# timing repair after placement, with margins below the slew and load
# limits. Sign-off read one input at 320.2 ps against 320 with no margin, and
# with the clock gates that synthesis adds 21 pins at up to 381 ps with 10%,
# where the flow's estimate after global routing had them within the limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# timing repair after placement
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# clock tree: memories join the register tree after it is built, and the
# constraints are read again before repair so that port budgets count from
# the registers' mean clock arrival
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# slew ECO on the routed sector
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_slew_eco.tcl
