SUBCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SUBCH_CONFIG := $(SUBCH_ROOT)/flow/rht_subch/config.mk
SUBCH_BUILD := $(SUBCH_ROOT)/build/rht_subch
SUBCH_RESULTS := $(SUBCH_BUILD)/results/asap7/rht_subch/base
SUBCH_STAMPS := $(SUBCH_BUILD)/stamps
SUBCH_PLACED := $(SUBCH_BUILD)/rht_subch_placed.odb

SUBCH_NUM_CORES ?= 8
SUBCH_FLOW_HOME = $(or $(FLOW_HOME),$(error FLOW_HOME is not set: it must point at OpenROAD-flow-scripts/flow))

# CELL SELECTION
# The platform overwrites DONT_USE_CELLS, so both lists go on ORFS's command line.
# DFFHQx4 has no scan twin. SLVT is kept for repair only, and SDF* for the scan swap.
SUBCH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SUBCH_DONT_USE_SYNTH = $(SUBCH_DONT_USE) SDF* *_ASAP7_75t_SL

# A scratch netlist or RTL list can stand in for the committed one.
SUBCH_VERILOG_FILES ?=

# Runs from two checkouts or two shells share build/rht_subch, so each ORFS call
# takes a lock on it. ORFS's own steps must run in order, even under make -j.
SUBCH_ORFS = flock $(SUBCH_BUILD)/.lock $(MAKE) -j1 --no-print-directory -C $(SUBCH_BUILD) -f $(SUBCH_FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SUBCH_CONFIG) \
	WORK_HOME=$(SUBCH_BUILD) \
	NUM_CORES=$(SUBCH_NUM_CORES) \
	$(if $(SUBCH_VERILOG_FILES),VERILOG_FILES="$(abspath $(SUBCH_VERILOG_FILES))")

# The RTL list is read from config.mk, so that it is kept in one place.
SUBCH_RTL = $(or $(SUBCH_VERILOG_FILES),$(addprefix $(SUBCH_ROOT)/rtl/, \
	$(shell awk '/^export VERILOG_FILES/,!/\\$$/' $(SUBCH_CONFIG) | grep -o '[A-Za-z0-9_]*\.v')))

SUBCH_SCRIPTS = $(SUBCH_ROOT)/flow/scripts
SUBCH_SYNTH_INPUTS = $(sort $(SUBCH_RTL)) $(SUBCH_ROOT)/constraints/rht_subch_func.sdc
SUBCH_FLOORPLAN_INPUTS = $(addprefix $(SUBCH_SCRIPTS)/, subch_size.tcl subch_floorplan.tcl scan_swap.tcl subch_pdn.tcl)
SUBCH_PLACE_INPUTS = $(addprefix $(SUBCH_SCRIPTS)/, dfm_padding.tcl subch_global_place.tcl sram_pin_clearance.tcl scan_stitch.tcl check_setup.tcl)
SUBCH_CTS_INPUTS = $(addprefix $(SUBCH_SCRIPTS)/, subch_clock.tcl subch_cts_repair.tcl port_buffers.tcl) $(SUBCH_ROOT)/constraints/rht_subch_func.sdc
SUBCH_ROUTE_INPUTS = $(SUBCH_SCRIPTS)/subch_route_layers.tcl
SUBCH_ECO_INPUTS = $(addprefix $(SUBCH_SCRIPTS)/, subch_eco.tcl dfm_padding.tcl subch_route_layers.tcl port_buffers.tcl eco_route.tcl) $(SUBCH_ROOT)/constraints/rht_subch_func.sdc
SUBCH_ABSTRACT_INPUTS = $(SUBCH_SCRIPTS)/write_abstract.tcl

# STAGE STAMPS
# A stamp is rewritten only when the content of its stage's inputs changes: its
# files, the settings of config.mk up to its stage (comments aside), and the cell lists.
# $(1) stage, $(2) files, $(3) first config.mk section that the stage ignores
define SUBCH_STAMP
$(SUBCH_STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) && awk '/^# $(3)/ { exit } /^#/ || !NF { next } { print }' $(SUBCH_CONFIG) && \
	   echo '$(SUBCH_DONT_USE_SYNTH) $(SUBCH_VERILOG_FILES)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "subch: $(1) inputs changed"; fi
endef

$(eval $(call SUBCH_STAMP,synth,$(SUBCH_SYNTH_INPUTS),FLOORPLAN))
$(eval $(call SUBCH_STAMP,floorplan,$(SUBCH_FLOORPLAN_INPUTS),PLACEMENT))
$(eval $(call SUBCH_STAMP,place,$(SUBCH_PLACE_INPUTS),CLOCK TREE))
$(eval $(call SUBCH_STAMP,cts,$(SUBCH_CTS_INPUTS),ROUTING))
$(eval $(call SUBCH_STAMP,route,$(SUBCH_ROUTE_INPUTS),FINAL))
$(eval $(call SUBCH_STAMP,eco,$(SUBCH_ECO_INPUTS),NONE))
$(eval $(call SUBCH_STAMP,abstract,$(SUBCH_ABSTRACT_INPUTS),NONE))

# STAGES
$(SUBCH_RESULTS)/1_synth.odb: $(SUBCH_STAMPS)/synth.md5
	$(SUBCH_ORFS) clean_synth
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE_SYNTH)" synth

$(SUBCH_RESULTS)/2_floorplan.odb: $(SUBCH_RESULTS)/1_synth.odb $(SUBCH_STAMPS)/floorplan.md5
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-floorplan

$(SUBCH_RESULTS)/3_3_place_gp.odb: $(SUBCH_RESULTS)/2_floorplan.odb $(SUBCH_STAMPS)/place.md5
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SUBCH_RESULTS)/3_place.odb: $(SUBCH_RESULTS)/3_3_place_gp.odb
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SUBCH_RESULTS)/3_6_place_repair_timing.odb: $(SUBCH_RESULTS)/3_place.odb
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-3_6_place_repair_timing

$(SUBCH_PLACED): $(SUBCH_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

# The tree starts from the detailed placement, as in the stock flow. Its own
# repair runs once the tree is built.
$(SUBCH_RESULTS)/4_cts.odb: $(SUBCH_RESULTS)/3_place.odb $(SUBCH_STAMPS)/cts.md5
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-4_1_cts do-4_cts

$(SUBCH_RESULTS)/5_1_grt.odb: $(SUBCH_RESULTS)/4_cts.odb $(SUBCH_STAMPS)/route.md5
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-5_1_grt

$(SUBCH_RESULTS)/5_route.odb: $(SUBCH_RESULTS)/5_1_grt.odb
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SUBCH_RESULTS)/6_final.odb: $(SUBCH_RESULTS)/5_route.odb
	$(SUBCH_ORFS) DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-finish
	$(SUBCH_ORFS) do-gds

# ECO
# A scripted repair on the routed database, written as a variant of its own. The
# final report and GDS of the variant are then made by the stock steps.
SUBCH_ECO_RESULTS := $(SUBCH_BUILD)/results/asap7/rht_subch/eco
$(SUBCH_ECO_RESULTS)/6_final.odb: $(SUBCH_RESULTS)/6_final.odb $(SUBCH_STAMPS)/eco.md5
	mkdir -p $(SUBCH_ECO_RESULTS)
	cp $(SUBCH_RESULTS)/6_final.odb $(SUBCH_ECO_RESULTS)/6_eco_start.odb
	cp $(SUBCH_RESULTS)/6_final.sdc $(SUBCH_ECO_RESULTS)/6_eco_start.sdc
	cp $(SUBCH_RESULTS)/6_final.spef $(SUBCH_ECO_RESULTS)/6_eco_start.spef
	$(SUBCH_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(SUBCH_DONT_USE)" run \
		RUN_SCRIPT=$(SUBCH_SCRIPTS)/subch_eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(SUBCH_ECO_RESULTS)/6_1_fill.sdc $(SUBCH_ECO_RESULTS)/6_final.sdc
	$(SUBCH_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(SUBCH_DONT_USE)" do-6_report
	$(SUBCH_ORFS) FLOW_VARIANT=eco do-gds

# ABSTRACT
# The views are written from the signed-off database: the routed block of the
# stock steps (variant base), or the ECO's (SUBCH_FINAL_VARIANT=eco) when the
# routed block needs one. One session per corner, from the SDC without port drivers.
SUBCH_FINAL_VARIANT ?= eco
SUBCH_FINAL_RESULTS := $(SUBCH_BUILD)/results/asap7/rht_subch/$(SUBCH_FINAL_VARIANT)
$(SUBCH_FINAL_RESULTS)/rht_subch.lef: $(SUBCH_FINAL_RESULTS)/6_final.odb $(SUBCH_STAMPS)/abstract.md5
	$(foreach corner,slow fast typ,$(SUBCH_ORFS) FLOW_VARIANT=$(SUBCH_FINAL_VARIANT) run RUN_SCRIPT=$(SUBCH_SCRIPTS)/write_abstract.tcl \
		ABSTRACT_CORNER=$(corner) ABSTRACT_SDC_FILES=$(SUBCH_ROOT)/constraints/rht_subch_func.sdc ABSTRACT_TYP_LIBS= \
		RUN_LOG_NAME_STEM=7_abstract_$(corner) &&) true

# EARLY VIEWS
# Views of the partition after its clock tree, with placement parasitics, let the
# tile be judged at global route while the partition is routed. They go to a
# folder of their own and are never handed off.
SUBCH_EARLY = $(SUBCH_ROOT)/build/early/rht_subch
subch-early-abstract: $(SUBCH_RESULTS)/4_cts.odb
	mkdir -p $(SUBCH_EARLY)
	$(foreach corner,slow fast typ,$(SUBCH_ORFS) run RUN_SCRIPT=$(SUBCH_SCRIPTS)/write_abstract.tcl \
		ABSTRACT_CORNER=$(corner) ABSTRACT_STAGE=4_cts ABSTRACT_DIR=$(SUBCH_EARLY) \
		ABSTRACT_SDC_FILES=$(SUBCH_ROOT)/constraints/rht_subch_func.sdc ABSTRACT_TYP_LIBS= \
		RUN_LOG_NAME_STEM=7_early_$(corner) &&) true

# TARGETS
.PHONY: subch-early-abstract subch-synth subch-floorplan subch-gate subch-place subch-cts subch-grt subch-route subch-final subch-eco subch-abstract
.PHONY: subch-check-floorplan subch-clean FORCE
FORCE:

subch-synth: $(SUBCH_RESULTS)/1_synth.odb
subch-floorplan: $(SUBCH_RESULTS)/2_floorplan.odb
subch-gate: $(SUBCH_RESULTS)/3_3_place_gp.odb
subch-place: $(SUBCH_PLACED)
subch-cts: $(SUBCH_RESULTS)/4_cts.odb
subch-grt: $(SUBCH_RESULTS)/5_1_grt.odb
subch-route: $(SUBCH_RESULTS)/5_route.odb
subch-final: $(SUBCH_RESULTS)/6_final.odb
subch-eco: $(SUBCH_ECO_RESULTS)/6_final.odb
subch-abstract: $(SUBCH_FINAL_RESULTS)/rht_subch.lef

# Settings file and database may be swapped for another pair, as the bad case in tests/cases does.
SUBCH_CHECK_CONFIG ?= $(SUBCH_CONFIG)
SUBCH_CHECK_ODB ?= $(SUBCH_PLACED)
subch-check-floorplan: $(if $(filter $(SUBCH_PLACED),$(SUBCH_CHECK_ODB)),$(SUBCH_PLACED))
	SUBCH_CHECK_CONFIG=$(abspath $(SUBCH_CHECK_CONFIG)) SUBCH_CHECK_ODB=$(abspath $(SUBCH_CHECK_ODB)) \
	SUBCH_CHECK_SYNTH_AREA=$(SUBCH_BUILD)/reports/asap7/rht_subch/base/synth_stat.txt \
		openroad -no_init -no_splash -exit $(SUBCH_ROOT)/scripts/check_floorplan.tcl

subch-clean:
	rm -rf $(SUBCH_BUILD)
