# topo_top: eight sectors in two rows along a central spine
export DESIGN_NAME = topo_top
export DESIGN_NICKNAME = topo_top
export PLATFORM = asap7

FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

# libraries, with the placed sector's abstract and slow timing view
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(LAYOUT_VIEWS)/topo_sector.lef
export ADDITIONAL_LIBS = $(LAYOUT_VIEWS)/topo_sector_slow.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(LAYOUT_SECTOR_GDS)

# Repair sees setup at the slow corner and hold at the fast one, each with
# the sector's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LAYOUT_VIEWS)/topo_sector_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LAYOUT_VIEWS)/topo_sector_fast.lib

# floorplan: four sectors a row and two rows about a spine, sized in the
# specification's Top floorplan section. A channel keeps the two sectors'
# row halos apart and carries only the clock trunks. The edge strips hold
# four rows for the link inputs' hold buffers beyond a sector's row halo.
SECTOR_SIZE := $(shell awk '/^ *SIZE / { print $$2, $$4; exit }' $(LAYOUT_VIEWS)/topo_sector.lef)
export TOP_CHANNEL = 2.16
export TOP_SPINE = 32.4
export TOP_EDGE = 2.16
export TOP_MARGIN = 2.16
export DIE_AREA := $(shell echo $(SECTOR_SIZE) | awk '{ \
  print 0, 0, 4 * $$1 + 3 * $(TOP_CHANNEL) + 2 * $(TOP_MARGIN), 2 * $$2 + $(TOP_SPINE) + 2 * $(TOP_EDGE) + 2 * $(TOP_MARGIN) }')
export CORE_AREA := $(shell echo $(SECTOR_SIZE) | awk '{ \
  print $(TOP_MARGIN), $(TOP_MARGIN), 4 * $$1 + 3 * $(TOP_CHANNEL) + $(TOP_MARGIN), 2 * $$2 + $(TOP_SPINE) + 2 * $(TOP_EDGE) + $(TOP_MARGIN) }')
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
# The floorplan's timing repair may also swap Vt. On the sector it moved
# 88,000 cells to RVT in ten minutes and left placement 70 ps worse, so
# synthesis keeps its Vt choice.
export SKIP_VT_SWAP = 1

# sectors, then the pins over them, both in the floorplan step
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# routing layers: signals to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# Rows exist only in the spine, so an input buffer for a link port would sit
# up to 150 um from both its pin and the sector pin 2 um below it. Only the
# outputs, at the east end of the spine, get port buffers.
export BUFFER_PORTS_ARGS = -outputs
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
# The sorter's sixteen entries spread along the spine at 0.50; from 0.80 up
# they pack at the east end, and higher densities gained no more than the
# spread between placement seeds
export PLACE_DENSITY = 0.80
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS = 8
export SCAN_THROUGH_SECTORS = 1

# timing repair after placement, with 10% kept below the slew and load
# limits: sign-off read one input at 320.2 ps against 320
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# timing repair after placement
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree: the constraints are read again before repair so that port
# budgets count from the registers' mean clock arrival
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder's own skew aim is looser than the 5% bound, and it
# balances the branches behind the clock gates only coarsely
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_clock_pins.tcl

# M8 and M9 carry no resistance in the platform, so the flow's own drop
# analysis stops; the grid's drop is judged at sign-off with the bumps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
