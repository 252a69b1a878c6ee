TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_CONFIG := $(TILE_ROOT)/flow/rht_tile/config.mk
TILE_BUILD := $(TILE_ROOT)/build/rht_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/rht_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps

TILE_NUM_CORES ?= 8
TILE_FLOW_HOME = $(or $(FLOW_HOME),$(error FLOW_HOME is not set: it must point at OpenROAD-flow-scripts/flow))

# CELL SELECTION
# The platform overwrites DONT_USE_CELLS, so the lists go on ORFS's command line.
# DFFHQx4 has no scan twin, and SDF* stays out of synthesis until the scan swap.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
TILE_DONT_USE_SYNTH = $(TILE_DONT_USE) SDF*

# The partition's views are its hand-off set (make handoff-subch). Another set, or
# a scratch RTL list, can stand in for the committed inputs.
TILE_ABSTRACT ?= $(TILE_ROOT)/build/handoff/rht_subch
TILE_VERILOG_FILES ?=

# ORFS's own steps must run in order, even under make -j: at -j2 the fill step
# started beside detailed routing and found no routed database.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(TILE_BUILD) -f $(TILE_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD) \
	NUM_CORES=$(TILE_NUM_CORES) \
	TILE_ABSTRACT=$(abspath $(TILE_ABSTRACT)) \
	TILE_PARTITION_LATENCY_FILE=$(TILE_LATENCY_INPUT) \
	$(if $(TILE_PARTITION_FLOP_LATENCY),TILE_PARTITION_FLOP_LATENCY="$(TILE_PARTITION_FLOP_LATENCY)") \
	$(if $(TILE_VERILOG_FILES),VERILOG_FILES="$(abspath $(TILE_VERILOG_FILES))")

# Every RTL file counts, since the partition's RTL gives the black box its ports.
TILE_RTL = $(or $(TILE_VERILOG_FILES),$(wildcard $(TILE_ROOT)/rtl/*.v) $(TILE_ROOT)/designs/rht_subch.json)

TILE_SCRIPTS = $(TILE_ROOT)/flow/scripts
TILE_SYNTH_INPUTS = $(sort $(TILE_RTL)) $(TILE_ROOT)/constraints/rht_tile_func.sdc
TILE_FLOORPLAN_INPUTS = $(addprefix $(TILE_ABSTRACT)/, rht_subch.lef rht_subch_slow.lib rht_subch_fast.lib) \
	$(addprefix $(TILE_SCRIPTS)/, tile_outline.tcl tile_floorplan.tcl scan_swap.tcl reserve_tracks.tcl tile_pdn.tcl)
TILE_PLACE_INPUTS = $(addprefix $(TILE_SCRIPTS)/, dfm_padding.tcl tile_resize.tcl tile_global_place.tcl tile_scan_stitch.tcl tile_place_repair.tcl)
TILE_CTS_INPUTS = $(addprefix $(TILE_SCRIPTS)/, dfm_padding.tcl tile_clock.tcl tile_cts_repair.tcl tile_channels.tcl port_buffers.tcl) \
	$(TILE_ROOT)/constraints/rht_tile_func.sdc $(TILE_ABSTRACT)/rht_subch_slow.lib $(TILE_LATENCY_INPUT)

# PARTITION LATENCY
# The tree is balanced against the latency of the partition's flops behind its
# clock pin, measured on the views that the tile is built with, so that a rebuilt
# partition cannot leave a stale figure. A pair given as TILE_PARTITION_FLOP_LATENCY
# on the command line stands in for views without a netlist and parasitics.
TILE_PARTITION_FLOP_LATENCY ?=
TILE_LATENCY_FILE = $(TILE_BUILD)/partition_latency.txt
TILE_LATENCY_INPUT = $(if $(TILE_PARTITION_FLOP_LATENCY),,$(TILE_LATENCY_FILE))
# The hand-off set writes its LEF last, after the netlist, parasitics and SDC.
$(TILE_LATENCY_FILE): $(TILE_ABSTRACT)/rht_subch.lef $(TILE_ROOT)/scripts/partition_latency.tcl
	mkdir -p $(@D)
	PARTITION_VIEWS=$(abspath $(TILE_ABSTRACT)) PARTITION_LIB_DIR=$(TILE_FLOW_HOME)/platforms/asap7/lib/NLDM \
		PARTITION_LATENCY_FILE=$@ sta -no_init -no_splash -exit $(TILE_ROOT)/scripts/partition_latency.tcl
TILE_GRT_INPUTS = $(addprefix $(TILE_SCRIPTS)/, dfm_padding.tcl tile_route_layers.tcl tile_trunk_guides.tcl)
TILE_FINAL_INPUTS = $(TILE_SCRIPTS)/tile_final_report.tcl
TILE_ECO_INPUTS = $(addprefix $(TILE_SCRIPTS)/, dfm_padding.tcl tile_route_layers.tcl tile_eco.tcl eco_route.tcl)
TILE_TRIM_INPUTS = $(TILE_SCRIPTS)/tile_clock_trim.tcl $(TILE_LATENCY_INPUT)

# STAGE STAMPS
# A stamp changes only when the content of its stage's inputs does: its files
# (by content and file name, so that a copy of the partition's views elsewhere
# counts as the same input), config.mk up to the first section that the stage
# ignores, and the cell lists.
# $(1) stage, $(2) files, $(3) first config.mk section after the stage
define TILE_STAMP
$(TILE_STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { md5sum $(2) | sed 's|  .*/|  |' && awk '/^# $(3)/ { exit } { print }' $(TILE_CONFIG) && \
	   echo '$(TILE_DONT_USE_SYNTH) $(TILE_VERILOG_FILES)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tile: $(1) inputs changed"; fi
endef

$(eval $(call TILE_STAMP,synth,$(TILE_SYNTH_INPUTS),FLOORPLAN))
$(eval $(call TILE_STAMP,floorplan,$(TILE_FLOORPLAN_INPUTS),PLACEMENT))
# Without views the stamps can't be taken: the default set is the partition's hand-off.
$(TILE_STAMPS)/floorplan.md5 $(TILE_STAMPS)/cts.md5: $(TILE_ABSTRACT)/rht_subch.lef
$(TILE_STAMPS)/cts.md5: $(TILE_LATENCY_INPUT)
$(eval $(call TILE_STAMP,place,$(TILE_PLACE_INPUTS),CLOCK TREE))
$(eval $(call TILE_STAMP,cts,$(TILE_CTS_INPUTS),GLOBAL ROUTE))
$(eval $(call TILE_STAMP,grt,$(TILE_GRT_INPUTS),DETAILED ROUTE))
$(eval $(call TILE_STAMP,route,/dev/null,FINAL))
$(eval $(call TILE_STAMP,final,$(TILE_FINAL_INPUTS),ECO))
$(eval $(call TILE_STAMP,eco,$(TILE_ECO_INPUTS),NONE))
$(eval $(call TILE_STAMP,trim,$(TILE_TRIM_INPUTS),NONE))

# STAGES
# Synthesis needs no partition abstract, only the partition's RTL for its ports.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_STAMPS)/synth.md5
	mkdir -p $(TILE_BUILD)
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE_SYNTH)" $@

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_STAMPS)/floorplan.md5
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-1_synth do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.md5
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree is built by the hooks of the stock step, which then finds the clock
# nets buffered already.
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.md5
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-4_1_cts do-4_cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/grt.md5
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAMPS)/route.md5
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_STAMPS)/final.md5
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-finish
	$(TILE_ORFS) do-gds

# ECO
# A scripted round on the routed database, written as the 6_1 database of its
# own variant, which then gets the final report and GDS again.
TILE_ECO_RESULTS := $(TILE_BUILD)/results/asap7/rht_tile/eco
$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.gds $(TILE_STAMPS)/eco.md5
	mkdir -p $(TILE_ECO_RESULTS)
	$(TILE_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(TILE_DONT_USE)" run \
		RUN_SCRIPT=$(TILE_SCRIPTS)/tile_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TILE_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(TILE_DONT_USE)" do-6_report
	$(TILE_ORFS) FLOW_VARIANT=eco do-gds

# SECOND ECO ROUND
# The same script on the first round's routed database and its own extracted
# parasitics. The first round's slew repair rebuffers nets whose routed
# parasitics it then keeps for the hold repair, so a register whose data net lost
# its long wire reads slower than it is: in run signoff-7 the scan path
# u_event_counters/stage1_events[45] to [47] read at least +10 ps at FF in the
# round and -16.5 ps once routed and extracted again.
TILE_ECO2_RESULTS := $(TILE_BUILD)/results/asap7/rht_tile/eco2
$(TILE_ECO2_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_final.gds $(TILE_STAMPS)/eco.md5
	mkdir -p $(TILE_ECO2_RESULTS)
	$(TILE_ORFS) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(TILE_DONT_USE)" run \
		RUN_SCRIPT=$(TILE_SCRIPTS)/tile_eco.tcl TILE_ECO_FROM=eco RUN_LOG_NAME_STEM=6_eco
	$(TILE_ORFS) FLOW_VARIANT=eco2 DONT_USE_CELLS="$(TILE_DONT_USE)" do-6_report
	$(TILE_ORFS) FLOW_VARIANT=eco2 do-gds

# CLOCK TRIM
# The tree is balanced on placement parasitics, and the routed trunks of the
# tile's own registers come out faster than that estimate. On the second
# round's routed database and its extracted parasitics, each leaf that clocks a
# register too early for the flat skew limit moves from LVT to the RVT cell of
# the same footprint, so that no cell moves and no wire changes.
TILE_ECO3_RESULTS := $(TILE_BUILD)/results/asap7/rht_tile/eco3
$(TILE_ECO3_RESULTS)/6_final.gds: $(TILE_ECO2_RESULTS)/6_final.gds $(TILE_STAMPS)/trim.md5
	mkdir -p $(TILE_ECO3_RESULTS)
	$(TILE_ORFS) FLOW_VARIANT=eco3 DONT_USE_CELLS="$(TILE_DONT_USE)" run \
		RUN_SCRIPT=$(TILE_SCRIPTS)/tile_clock_trim.tcl TILE_TRIM_FROM=eco2 RUN_LOG_NAME_STEM=6_trim
	$(TILE_ORFS) FLOW_VARIANT=eco3 DONT_USE_CELLS="$(TILE_DONT_USE)" do-6_report
	$(TILE_ORFS) FLOW_VARIANT=eco3 do-gds

# ABSTRACT
# The tile's views for the SoC, from the signed-off database (base, or eco, eco2
# and eco3 when the routed tile needs its ECO rounds and its clock trim), one
# corner a session, from the SDC without port drivers.
TILE_FINAL_VARIANT ?= eco3
TILE_FINAL_RESULTS := $(TILE_BUILD)/results/asap7/rht_tile/$(TILE_FINAL_VARIANT)
$(TILE_FINAL_RESULTS)/rht_tile.lef: $(TILE_FINAL_RESULTS)/6_final.gds $(TILE_SCRIPTS)/write_abstract.tcl
	$(foreach corner,slow fast typ,$(TILE_ORFS) FLOW_VARIANT=$(TILE_FINAL_VARIANT) run RUN_SCRIPT=$(TILE_SCRIPTS)/write_abstract.tcl \
		ABSTRACT_CORNER=$(corner) ABSTRACT_SDC_FILES=$(TILE_ROOT)/constraints/rht_tile_func.sdc \
		ABSTRACT_TYP_LIBS=$(TILE_ABSTRACT)/rht_subch_typ.lib RUN_LOG_NAME_STEM=7_abstract_$(corner) &&) true

# POWER SOURCES FOR SIGN-OFF
# The bumps are modelled as points on the M9 straps that the floorplan's grid
# puts under each pad, so the points follow the grid.
$(TILE_ROOT)/signoff/rht_tile.power.toml: $(TILE_RESULTS)/2_floorplan.odb $(TILE_SCRIPTS)/tile_power_sources.tcl
	TILE_POWER_ODB=$< TILE_POWER_TOML=$@ openroad -no_init -no_splash -exit $(TILE_SCRIPTS)/tile_power_sources.tcl

# TARGETS
.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-final tile-eco tile-trim tile-abstract tile-power-sources
.PHONY: tile-clean FORCE
FORCE:

tile-synth: $(TILE_RESULTS)/1_2_yosys.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gpl: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-eco: $(TILE_ECO2_RESULTS)/6_final.gds
tile-trim: $(TILE_ECO3_RESULTS)/6_final.gds
tile-abstract: $(TILE_FINAL_RESULTS)/rht_tile.lef
tile-power-sources: $(TILE_ROOT)/signoff/rht_tile.power.toml

tile-clean:
	rm -rf $(TILE_BUILD)
