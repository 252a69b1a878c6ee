SHELL := /bin/bash
.DEFAULT_GOAL := help

# Pinned so that runs repeat exactly
NUM_CORES ?= 8
export NUM_CORES

SIGNOFF ?= signoff

-include flow/rht_subch.mk
-include flow/rht_tile.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/flat.mk

.PHONY: handoff handoff-subch handoff-tile signoff-subch own-checks-subch signoff-tile own-checks-tile
.PHONY: help ci ci-function ci-function-tile ci-function-subch ci-subch ci-tile ci-fourstate model fourstate bench

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench on the RTL (signoff bench check, both levels)"
	@echo "make model       Murphi models of the refresh protocol and the sub-bank pipeline"
	@echo "make fourstate   four-state Icarus run of the tile"
	@echo "make signoff-subch  partition to GDS and views, then signoff run"
	@echo "make signoff-tile   tile to GDS and views, then signoff run (after signoff-subch)"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and compliance in build/handoff"

# FUNCTION
bench:
	$(SIGNOFF) run signoff/rht_tile.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff-bench/rht_tile

ci-function: ci-function-tile ci-function-subch

# Coverage runs from the RTL freeze on.
ci-function-tile:
	$(SIGNOFF) run signoff/rht_tile.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff-ci/rht_tile

ci-function-subch:
	$(SIGNOFF) run signoff/rht_subch.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-ci/rht_subch

fourstate ci-fourstate:
	scripts/fourstate.sh

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# PLACEMENT CHECKS
# The partition is judged after global placement, the tile on its netlist.
SUBCH_GATE_ODB = $(SUBCH_RESULTS)/3_3_place_gp.odb

ci-subch: subch-gate
	$(MAKE) --no-print-directory subch-check-floorplan SUBCH_CHECK_ODB=$(SUBCH_GATE_ODB)
	$(SIGNOFF) run signoff/rht_subch.toml -j 2 --early $(SUBCH_GATE_ODB) --out build/signoff-ci/rht_subch.early

ci-tile: tile-synth
	$(SIGNOFF) run signoff/rht_tile.toml -j 2 --early $(TILE_RESULTS)/1_2_yosys.v --out build/signoff-ci/rht_tile.early

ci:
	$(MAKE) --no-print-directory -k -j 5 --output-sync=target ci-function-tile ci-function-subch ci-fourstate ci-subch ci-tile

# SIGN-OFF
# The full run of a level takes about 35 minutes at 8 threads on the partition.
signoff-subch: subch-abstract
	$(SIGNOFF) run signoff/rht_subch.toml -j $(NUM_CORES)

own-checks-subch: subch-abstract
	$(MAKE) --no-print-directory -k check-dfm-subch check-slvt-subch scan-shift-subch

# The tile's run needs the partition's own run, which its levels check reads.
signoff-tile: tile-abstract handoff-subch
	$(SIGNOFF) run signoff/rht_tile.toml -j $(NUM_CORES)

own-checks-tile: tile-abstract
	$(MAKE) --no-print-directory -k check-tile-floorplan check-dfm-tile check-slvt-tile scan-shift-tile check-ir-sum flat-timing

# HAND-OFF VIEWS
# Timing views come one corner a session from the SDC without port drivers. The
# partition's set is also what the tile flow reads.
HANDOFF = $(CURDIR)/build/handoff
handoff: handoff-subch handoff-tile
handoff-subch: $(HANDOFF)/rht_subch/rht_subch.lef
handoff-tile: $(HANDOFF)/rht_tile/rht_tile.lef

# $(1) results folder, $(2) design, $(3) hand-off folder
define HANDOFF_COPY
	mkdir -p $(3)
	cp $(1)/6_final.gds $(3)/$(2).gds
	cp $(1)/6_final.v $(3)/$(2).v
	cp $(1)/6_final.spef $(3)/$(2).spef
	cp $(addprefix $(1)/$(2)_, slow.lib fast.lib typ.lib) $(3)/
	cp constraints/$(2)_func.sdc constraints/$(2)_scan.sdc $(3)/
	PIN_ORDER_ODB=$(1)/6_final.odb PIN_ORDER_OUT=$(3)/$(2)_pins.csv \
		openroad -no_init -no_splash -exit scripts/pin_order.tcl
	$(call HANDOFF_COMPLIANCE,$(1),$(2),$(3),$(4))
	cp $(1)/$(2).lef $(3)/
endef

# The DFM compliance report goes with the views whatever its verdict, which
# signoff/pending carries. It must have run to its last line.
# $(1) results folder, $(2) design, $(3) hand-off folder, $(4) level
define HANDOFF_COMPLIANCE
	$(call CHECKS_DFM,$(1)/6_final.odb,$(4),$(3)/$(2)_compliance.tsv) > $(3)/$(2)_compliance.txt 2>&1 || true
	grep -E '^check_dfm: (all items passed|[0-9]+ items failed)' $(3)/$(2)_compliance.txt
endef

$(HANDOFF)/rht_subch/rht_subch.lef: $(SUBCH_FINAL_RESULTS)/rht_subch.lef
	$(call HANDOFF_COPY,$(SUBCH_FINAL_RESULTS),rht_subch,$(@D),partition)

$(HANDOFF)/rht_tile/rht_tile.lef: $(TILE_FINAL_RESULTS)/rht_tile.lef
	$(call HANDOFF_COPY,$(TILE_FINAL_RESULTS),rht_tile,$(@D),tile)
