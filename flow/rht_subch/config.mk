# DESIGN
SUBCH_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SUBCH_SCRIPTS = $(SUBCH_HOME)/flow/scripts

export DESIGN_NAME = rht_subch
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(SUBCH_HOME)/rtl/, \
	rht_icg.v \
	rht_sram_256x64.v \
	rht_epoch_bits.v \
	rht_set_update.v \
	rht_subbank.v \
	rht_router.v \
	rht_victim_table.v \
	rht_subch.v)
export SDC_FILE = $(SUBCH_HOME)/constraints/rht_subch_func.sdc

# ORFS unsets SDC_FILE after synthesis, so hooks that read the SDC again use this name.
# The functional SDC leaves scan_en switching when SUBCH_SCAN_EN_FREE is set.
export SUBCH_SDC_FILE = $(SDC_FILE)
export SUBCH_SCAN_EN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SLVT libraries are loaded for repair. Synthesis keeps them out through DONT_USE_CELLS.
export ASAP7_USE_VT = RVT LVT SLVT

# LIBRARIES AND CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# subch_size.tcl derives DIE_AREA and CORE_AREA from the synthesized netlist.
export PRE_FLOORPLAN_TCL = $(SUBCH_SCRIPTS)/subch_size.tcl
export SUBCH_UTILIZATION = 52
export SUBCH_ASPECT_RATIO = 1.25
export SUBCH_CORE_MARGIN = 1.08
export SUBCH_CHANNEL_MIN = 20.16
export FOOTPRINT_TCL = $(SUBCH_SCRIPTS)/subch_floorplan.tcl
export POST_FLOORPLAN_TCL = $(SUBCH_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SUBCH_SCRIPTS)/subch_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Routability mode left 0.4% of the tiles overflowed over six rounds and took half
# of global placement, so it is off.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(SUBCH_SCRIPTS)/dfm_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(SUBCH_SCRIPTS)/subch_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SUBCH_SCRIPTS)/dfm_padding.tcl
# Hold inside the partition reads a few ps worse in the tile's flat timing.
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# subch_clock.tcl takes the SRAM clock pins off the net, and subch_cts_repair.tcl
# hangs them on the register tree and repairs timing against the built tree.
export PRE_CTS_TCL = $(SUBCH_SCRIPTS)/subch_clock.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SUBCH_SCRIPTS)/subch_cts_repair.tcl
# Setup repair after the tree and after global routing keeps 25 ps in hand. In run
# route-1 the worst path lost 11 ps from global route to the routed block in the
# flow's view, and sign-off's extraction read it 5 ps slower again.
export SETUP_SLACK_MARGIN = 25

# ROUTING
# The clock trunks, from the clock pin to the clock gates, stay on M5 and M6.
export PRE_GLOBAL_ROUTE_TCL = $(SUBCH_SCRIPTS)/subch_route_layers.tcl

# FINAL
