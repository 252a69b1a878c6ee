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

.PHONY: signoff handoff handoff-subch handoff-tile signoff-subch own-checks-subch signoff-tile own-checks-tile
.PHONY: check-bad-scan-list
.PHONY: help ci ci-function ci-function-tile ci-function-subch ci-subch ci-tile ci-fourstate model fourstate bench

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench on the RTL (signoff bench check, both levels)"
	@echo "make model       Murphi models of the refresh protocol and the sub-bank pipeline"
	@echo "make fourstate   four-state Icarus run of the tile"
	@echo "make signoff     every level rebuilt and signed off, our own scripts, then build/signoff/summary.txt"
	@echo "make signoff-subch  partition to GDS and views, then signoff run"
	@echo "make signoff-tile   tile to GDS and views, then signoff run (after signoff-subch)"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, compliance, scan chains and manifest in build/handoff"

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
# Each level is judged on its signed-off variant, base or eco.
SIGNOFF_OUT = $(CURDIR)/build/signoff
# A run that moves the main figures on purpose writes them to runs/signoff.csv
# (make signoff SIGNOFF_RECORD=--record), and the file is then committed; every
# other run checks the figures against it.
SIGNOFF_RECORD ?=
SIGNOFF_SUBCH = $(SIGNOFF) run signoff/rht_subch.toml -j $(NUM_CORES) --out build/signoff/rht_subch -D variant=$(SUBCH_FINAL_VARIANT) $(SIGNOFF_RECORD)
# The tile's run has the machine to itself, and its DRC windows take most of it.
SIGNOFF_TILE_JOBS ?= 12
SIGNOFF_TILE = $(SIGNOFF) run signoff/rht_tile.toml -j $(SIGNOFF_TILE_JOBS) --out build/signoff/rht_tile -D variant=$(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD)

# Our own scripts read the same variants as the runs of the levels.
SIGNOFF_OWN_VARS = CHECKS_TILE_ODB=$(TILE_FINAL_RESULTS)/6_final.odb SCAN_TILE_NETLIST=$(TILE_FINAL_RESULTS)/6_final.v \
	FLAT_SUBCH_RESULTS=$(SUBCH_FINAL_RESULTS) FLAT_TILE_RESULTS=$(TILE_FINAL_RESULTS)

signoff-subch: subch-abstract
	$(SIGNOFF_SUBCH)

own-checks-subch: subch-abstract
	$(MAKE) --no-print-directory -k check-dfm-subch check-slvt-subch scan-shift-subch

# The tile's run needs the partition's own run, which its levels check reads.
signoff-tile: tile-abstract handoff-subch
	$(SIGNOFF_TILE)

own-checks-tile: tile-abstract
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_VARS) \
		check-tile-floorplan check-dfm-tile check-slvt-tile scan-shift-tile check-ir-sum flat-timing

# FULL SIGN-OFF
# The builds, the runs of both levels and our own scripts go in this order, and
# each goes on when an earlier one failed. Only a failed build stops what reads
# its database. The tile is built while the partition's run goes on, and our
# own scripts then run one at a time. The summary holds every result against
# signoff/pending.
SIGNOFF_OWN = check-dfm-subch check-slvt-subch scan-shift-subch subch-check-floorplan fourstate \
	check-dfm-tile check-slvt-tile scan-shift-tile check-tile-floorplan flat-timing check-ir-sum
SIGNOFF_OWN_STATUS = $(patsubst %,$(SIGNOFF_OUT)/own/%.status,$(SIGNOFF_OWN))
SIGNOFF_STEPS = $(SIGNOFF_OUT)/rht_subch.status $(SIGNOFF_OUT)/rht_tile.status $(SIGNOFF_OWN_STATUS)

signoff:
	mkdir -p $(SIGNOFF_OUT)/own
	rm -f $(SIGNOFF_OUT)/*.status $(SIGNOFF_OUT)/*.log $(SIGNOFF_OUT)/own/*.status $(SIGNOFF_OUT)/own/*.log $(SIGNOFF_OUT)/summary.txt
	touch $(SIGNOFF_OUT)/own/.start
	-$(MAKE) --no-print-directory -k -j2 $(SIGNOFF_STEPS)
	scripts/signoff_summary.py --out $(SIGNOFF_OUT) --pending signoff/pending --own "$(SIGNOFF_OWN)"

# Each script waits for the one before it, the first for the partition's run,
# since their own make calls retake the partition's stage stamps.
$(firstword $(SIGNOFF_OWN_STATUS)): | $(SIGNOFF_OUT)/rht_subch.status
$(foreach i,$(wordlist 2,$(words $(SIGNOFF_OWN_STATUS)),$(shell seq $(words $(SIGNOFF_OWN_STATUS)))), \
	$(eval $(word $(i),$(SIGNOFF_OWN_STATUS)): | $(word $(shell expr $(i) - 1),$(SIGNOFF_OWN_STATUS))))

# A level's status file holds the exit code of its run.
# $(1) level, $(2) run command
define SIGNOFF_LEVEL
	mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; status=0; $(2) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log || status=$$?; echo $$status > $(SIGNOFF_OUT)/$(1).status
endef

$(SIGNOFF_OUT)/rht_subch.status: subch-abstract FORCE
	$(call SIGNOFF_LEVEL,rht_subch,$(SIGNOFF_SUBCH))

$(SIGNOFF_OUT)/rht_tile.status: tile-abstract handoff-subch $(SIGNOFF_OUT)/rht_subch.status FORCE
	$(call SIGNOFF_LEVEL,rht_tile,$(SIGNOFF_TILE))

# Under make -n the script's own target is listed in place of the logged call,
# so that the dry run shows every command of the chain.
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

$(SIGNOFF_OUT)/own/%.status: FORCE
ifeq ($(SIGNOFF_DRY_RUN),)
	status=0; $(MAKE) --no-print-directory $(SIGNOFF_OWN_VARS) $* > $(@D)/$*.log 2>&1 || status=$$?; \
		echo $$status > $@; tail -n 3 $(@D)/$*.log
else
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_VARS) $*
endif

# What a script reads must have been built in this run.
$(patsubst %,$(SIGNOFF_OUT)/own/%.status,check-dfm-subch check-slvt-subch scan-shift-subch): subch-abstract
$(patsubst %,$(SIGNOFF_OUT)/own/%.status,check-dfm-tile check-slvt-tile scan-shift-tile): subch-abstract tile-abstract
$(patsubst %,$(SIGNOFF_OUT)/own/%.status,flat-timing check-ir-sum): $(SIGNOFF_OUT)/rht_subch.status $(SIGNOFF_OUT)/rht_tile.status
$(SIGNOFF_OUT)/own/subch-check-floorplan.status: $(SUBCH_PLACED)
$(SIGNOFF_OUT)/own/check-tile-floorplan.status: $(TILE_RESULTS)/3_place.odb

# HAND-OFF VIEWS
# Timing views come one corner a session from the SDC without port drivers. The
# partition's set is also what the tile flow reads.
HANDOFF = $(CURDIR)/build/handoff
handoff: handoff-subch handoff-tile
handoff-subch: $(HANDOFF)/rht_subch/MANIFEST.txt
handoff-tile: $(HANDOFF)/rht_tile/MANIFEST.txt

# $(1) results folder, $(2) design, $(3) hand-off folder, $(4) level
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

# SCAN CHAINS
# The tile's chains 0 to 31 run through the partitions, whose lengths come from
# the list of the partition set that the tile was built with.
# $(1) database, $(2) list, $(3) partition's list
SCAN_CHAIN_LIST = SCAN_LIST_ODB=$(1) SCAN_LIST_OUT=$(2) SCAN_LIST_PARTITION=$(3) \
	openroad -no_init -no_splash -threads 1 -exit scripts/scan_chain_list.tcl

$(HANDOFF)/rht_subch/rht_subch_scan_chains.tsv: $(HANDOFF)/rht_subch/rht_subch.lef scripts/scan_chain_list.tcl
	$(call SCAN_CHAIN_LIST,$(SUBCH_FINAL_RESULTS)/6_final.odb,$@,)

$(HANDOFF)/rht_tile/rht_tile_scan_chains.tsv: $(HANDOFF)/rht_tile/rht_tile.lef $(abspath $(TILE_ABSTRACT))/rht_subch_scan_chains.tsv \
		scripts/scan_chain_list.tcl
	$(call SCAN_CHAIN_LIST,$(TILE_FINAL_RESULTS)/6_final.odb,$@,$(abspath $(TILE_ABSTRACT))/rht_subch_scan_chains.tsv)

# MANIFEST
# The commit is the checkout's at hand-off, marked dirty when any file differs
# from it or is untracked.
# $(1) results folder, $(2) hand-off folder
define HANDOFF_MANIFEST
	set -e; commit=$$(git rev-parse HEAD); changed=$$(git status --porcelain | wc -l); \
	{ echo "run folder $(patsubst $(CURDIR)/%,%,$(1))"; \
	  if [ $$changed = 0 ]; then echo "commit $$commit"; else echo "commit $$commit, tree dirty ($$changed files changed or untracked)"; fi; \
	  echo "files (sha256)"; cd $(2) && sha256sum $$(ls | grep -vE '^MANIFEST\.txt'); } > $(2)/MANIFEST.txt.new
	mv $(2)/MANIFEST.txt.new $(2)/MANIFEST.txt
endef

$(HANDOFF)/rht_subch/MANIFEST.txt: $(HANDOFF)/rht_subch/rht_subch.lef $(HANDOFF)/rht_subch/rht_subch_scan_chains.tsv
	$(call HANDOFF_MANIFEST,$(SUBCH_FINAL_RESULTS),$(@D))

$(HANDOFF)/rht_tile/MANIFEST.txt: $(HANDOFF)/rht_tile/rht_tile.lef $(HANDOFF)/rht_tile/rht_tile_scan_chains.tsv
	$(call HANDOFF_MANIFEST,$(TILE_FINAL_RESULTS),$(@D))

# BAD CASE OF THE CHAIN LIST
# One hop of a copy of the final partition is cut, and the list must fail on it.
SCAN_LIST_CASE_ODB ?= $(SUBCH_FINAL_RESULTS)/6_final.odb
SCAN_LIST_CASE = $(CURDIR)/build/checks/cases/scan_list_open_hop

check-bad-scan-list:
	@test -s $(SCAN_LIST_CASE_ODB) || { echo "$@: $(SCAN_LIST_CASE_ODB) is missing"; exit 1; }
	@mkdir -p $(dir $(SCAN_LIST_CASE))
	CASE_INPUT=$(abspath $(SCAN_LIST_CASE_ODB)) CASE_OUTPUT=$(SCAN_LIST_CASE).odb \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_list_open_hop.tcl
	$(call CHECKS_EXPECT_FAIL,$(call SCAN_CHAIN_LIST,$(SCAN_LIST_CASE).odb,$(SCAN_LIST_CASE).tsv,),$(SCAN_LIST_CASE).log,open after)
