# DESIGN
TILE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_SCRIPTS = $(TILE_HOME)/flow/scripts

export DESIGN_NAME = rht_tile
export PLATFORM = asap7

export TILE_RTL = $(addprefix $(TILE_HOME)/rtl/, \
	rht_sync.v \
	rht_icg.v \
	rht_axi_regs.v \
	rht_config.v \
	rht_epoch_timer.v \
	rht_event_counters.v \
	rht_act_port.v \
	rht_tile.v)
export SDC_FILE = $(TILE_HOME)/constraints/rht_tile_func.sdc

# The partition is a hardened block, known to the tile only by its hand-off views.
export TILE_ABSTRACT ?= $(TILE_HOME)/build/handoff/rht_subch
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/rht_subch.lef

export ASAP7_USE_VT = RVT LVT

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/rht_subch_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/rht_subch_fast.lib
# Setup repair keeps 20 ps in hand: the event links across the partitions lost
# 33 ps from global route to the routed tile in run tile-route-2.
export SETUP_SLACK_MARGIN = 20
# Hold repair keeps 20 ps: before routing it reads the partition-pin paths with
# placement parasitics, and the routed tile read them 10 to 25 ps shorter at FF
# (run tile-route-3).
export HOLD_SLACK_MARGIN = 20

# SYNTHESIS
# The partition is a black box with the ports of its RTL, so the tile synthesizes
# without the partition's run. Its RTL, and the SRAM's Liberty cell that the RTL
# names, are read only to be dropped again.
export CORNER = WC
export TILE_PARTITION_RTL := $(addprefix $(TILE_HOME)/, $(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(TILE_HOME)/designs/rht_subch.json'))['files']))"))
export VERILOG_FILES = $(sort $(TILE_RTL) $(TILE_PARTITION_RTL))
export SYNTH_BLACKBOXES = rht_subch
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_HIERARCHICAL = 0
# The kit's adder map chains half adders through the 32-bit event counters. Without
# it, Yosys builds a carry-lookahead incrementer that ABC can map for delay.
export ADDER_MAP_FILE =
# These keep their hierarchy, so that every cell of theirs, not only the flops,
# carries the instance name that places it in the top-logic region.
export SYNTH_KEEP_MODULES = rht_axi_regs rht_epoch_timer rht_event_counters

# FLOORPLAN
export TILE_CHANNEL = 12
export TILE_LOGIC_MIN_WIDTH = 36
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.50
# Timing-driven global placement stops in its own rebuffering (RSZ-2008, wire step
# options empty) once the link regions exist. The regions and the pins already
# fix where the port registers go, and repair follows after placement.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/dfm_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_global_place.tcl
export PRE_RESIZE_TCL = $(TILE_SCRIPTS)/tile_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/dfm_padding.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/tile_place_repair.tcl

# CLOCK TREE
# tile_clock.tcl builds the whole tree and balances it against the partition's
# latency, and the stock tree builder then finds nothing left to do. Repair
# follows in the same session once the tree exists. ORFS unsets SDC_FILE after
# synthesis, so the repair reads the SDC under a name of its own.
export PRE_CTS_TCL = $(TILE_SCRIPTS)/tile_clock.tcl
# The partition's flops sit some way behind its clock pin (earliest and latest,
# ps at SS, midway between early and late arrival). partition_latency.tcl
# measures them on the partition's views and writes TILE_PARTITION_LATENCY_FILE,
# which rht_tile.mk passes; TILE_PARTITION_FLOP_LATENCY given on make's command
# line stands in for it with views that have no netlist (the early views).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_repair.tcl
export TILE_SDC_FILE = $(TILE_HOME)/constraints/rht_tile_func.sdc

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_route_layers.tcl
# The global router lays some trunk segments below M6 in spite of the layer
# range, and tile_trunk_guides.tcl moves their guides up before the guides are saved.
export POST_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_trunk_guides.tcl
# The kit's technology LEF has no antenna rules, and the repair loop spent a
# quarter of an hour finding nothing.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL
export PRE_FINAL_REPORT_TCL = $(TILE_SCRIPTS)/tile_final_report.tcl
# The partition's layout comes with its abstract. A stand-in abstract without
# one can only reach GDS with GDS_ALLOW_EMPTY naming rht_subch on the command line.
export ADDITIONAL_GDS = $(wildcard $(TILE_ABSTRACT)/rht_subch.gds)
