# Duduk-FHRX: synthesis, place and route, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS := 4
export THREADS

BUILD := build
RESULTS := $(BUILD)/fhrx
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports
export RESULTS_DIR := $(RESULTS)

SYNTH_NETLIST := $(BUILD)/synth/fhrx.v
EQUIV_NETLIST := $(RESULTS)/3_place.v
SETTINGS := flow/settings.tcl flow/load.tcl
CONSTRAINTS := constraints/fhrx_func.sdc

include tools/tools.mk
include checks/checks.mk

.PHONY: all ci ci-flow floorplan place cts route final pictures model bench model-test \
	check-floorplan check-floorplan-selftest early signoff clean FORCE

all: final gds scan-sim

# Each stage keeps a stamp of its inputs' checksums, rewritten only when they
# change, so that a build folder restored from a cache is not rebuilt for new
# dates alone. A stage's stamp takes in the stamp of the stage before it.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,SCRIPT): runs one flow script with its own log
define stage
	@mkdir -p $(LOGS)
	@echo "flow: $(notdir $@)"
	@start=$$(date +%s); \
	$(PNR) $(1) > $(LOGS)/$(basename $(notdir $@)).log 2>&1 \
		|| { tail -40 $(LOGS)/$(basename $(notdir $@)).log; exit 1; }; \
	echo "flow: $(notdir $@) in $$(( $$(date +%s) - start )) s"
endef

# synthesis
$(RESULTS)/1_synth.sum: $(SYNTH_NETLIST) FORCE
	$(stamp)

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.sum
	cp $(SYNTH_NETLIST) $@

# floorplan and power grid
$(RESULTS)/2_1_floorplan.sum: $(RESULTS)/1_synth.sum flow/floorplan.tcl $(wildcard flow/scan_swap.tcl) \
		$(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/1_synth.v
	$(stamp)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/2_1_floorplan.sum
	$(call stage,flow/floorplan.tcl)

$(RESULTS)/2_floorplan.sum: $(RESULTS)/2_1_floorplan.sum flow/pdn.tcl $(SETTINGS) FORCE | $(RESULTS)/2_1_floorplan.odb
	$(stamp)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.sum
	$(call stage,flow/pdn.tcl)

floorplan: $(RESULTS)/2_floorplan.odb

# placement
$(RESULTS)/3_1_global_place.sum: $(RESULTS)/2_floorplan.sum flow/global_place.tcl $(wildcard flow/scan_stitch.tcl) \
		$(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/2_floorplan.odb
	$(stamp)

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/3_1_global_place.sum
	$(call stage,flow/global_place.tcl)

$(RESULTS)/3_place.sum: $(RESULTS)/3_1_global_place.sum flow/place.tcl flow/crossings.tcl \
		$(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/3_1_global_place.odb
	$(stamp)

$(RESULTS)/3_place.odb: $(RESULTS)/3_place.sum
	$(call stage,flow/place.tcl)

$(RESULTS)/3_place.def $(RESULTS)/3_place.v: $(RESULTS)/3_place.odb

$(REPORTS)/3_place.png: $(RESULTS)/3_place.def flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/pictures.tcl \
		> $(LOGS)/3_place_pictures.log 2>&1 || { tail -20 $(LOGS)/3_place_pictures.log; exit 1; }

pictures: $(REPORTS)/3_place.png

place: $(RESULTS)/3_place.odb pictures check-floorplan
	@cat $(REPORTS)/3_place_summary.txt $(REPORTS)/3_place_crossings.txt

# clock trees, routing and the final layout
$(RESULTS)/4_cts.sum: $(RESULTS)/3_place.sum flow/cts.tcl $(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/3_place.odb
	$(stamp)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.sum
	$(call stage,flow/cts.tcl)

$(RESULTS)/5_route.sum: $(RESULTS)/4_cts.sum flow/route.tcl $(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/4_cts.odb
	$(stamp)

$(RESULTS)/5_route.odb: $(RESULTS)/5_route.sum
	$(call stage,flow/route.tcl)

$(RESULTS)/6_final.sum: $(RESULTS)/5_route.sum flow/final.tcl $(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/5_route.odb
	$(stamp)

$(RESULTS)/6_final.odb: $(RESULTS)/6_final.sum
	$(call stage,flow/final.tcl)

cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# Clock tree to GDS: inputs beyond the stage scripts, the GDS and its picture
$(RESULTS)/4_cts.sum $(RESULTS)/5_route.sum $(RESULTS)/6_final.sum: flow/scenes.tcl constraints/fhrx_shift.sdc

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/merge_gds.py
	@mkdir -p $(LOGS)
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(LOGS)/6_final_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/6_final_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_final_gds.log

$(REPORTS)/6_final.png: $(RESULTS)/6_final.gds flow/draw_layout.py
	klayout -zz -r flow/draw_layout.py -rd gds_file=$< -rd png_file=$@ > $(LOGS)/6_final_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/6_final_picture.log; exit 1; }

gds: $(RESULTS)/6_final.gds $(REPORTS)/6_final.png

.PHONY: gds

# hand-off views
# The views read the routed layout as it stands and never run the flow. Its
# files are named by their absolute paths, which no rule builds, so make only
# compares dates with them and stops if one is missing.
VIEWS := $(RESULTS)/views
VIEW_CORNERS := ss tt ff
LAYOUT := $(abspath $(RESULTS))/6_final
VIEW_FILES := $(addprefix $(VIEWS)/fhrx,.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

# $(call view,NAME): one session of the place-and-route tool for the abstract or a corner
define view
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: $(1)"
	@VIEW=$(1) $(PNR) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
		|| { tail -40 $(LOGS)/views_$(1).log; exit 1; }
endef

views: $(VIEW_FILES)

$(VIEWS)/fhrx.gds: $(LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fhrx.v: $(LAYOUT).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fhrx_%.sdc: constraints/fhrx_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fhrx.lef: $(LAYOUT).odb flow/views.tcl flow/settings.tcl
	$(call view,abstract)

$(VIEWS)/fhrx_%.lib $(VIEWS)/fhrx_%.spef: $(LAYOUT).odb flow/views.tcl flow/settings.tcl $(CONSTRAINTS)
	$(call view,$*)

.PHONY: views

# B0 ECO
# The ECO works on the signed-off A0 layout and never rebuilds it: the base
# files are named by their absolute paths, which no rule builds. Its results
# stay in their own folder.
ECO_RESULTS := $(BUILD)/fhrx_b0
ECO_BASE := $(abspath $(RESULTS))/6_final
ECO_INPUTS := eco/b0/eco.tcl eco/b0/fhrx_func.sdc eco/b0/fhrx_shift.sdc $(CONSTRAINTS) \
	constraints/fhrx_shift.sdc flow/settings.tcl flow/scenes.tcl

$(ECO_RESULTS)/7_eco.odb: $(ECO_BASE).odb $(ECO_INPUTS)
	@mkdir -p $(ECO_RESULTS)/logs
	@echo "eco: B0"
	RESULTS_DIR=$(ECO_RESULTS) $(PNR) eco/b0/eco.tcl > $(ECO_RESULTS)/logs/7_eco.log 2>&1 \
		|| { tail -40 $(ECO_RESULTS)/logs/7_eco.log; exit 1; }
	@cat $(ECO_RESULTS)/reports/7_eco.txt

$(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/7_eco.v: $(ECO_RESULTS)/7_eco.odb

$(ECO_RESULTS)/7_eco.gds: $(ECO_RESULTS)/7_eco.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(ECO_RESULTS)/logs/7_eco_gds.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/logs/7_eco_gds.log; exit 1; }
	@tail -1 $(ECO_RESULTS)/logs/7_eco_gds.log

eco: $(ECO_RESULTS)/7_eco.odb
eco-gds: $(ECO_RESULTS)/7_eco.gds

.PHONY: eco eco-gds
# end of B0 ECO

# floorplan and scan targets on a placed layout
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) --def $< --stage place

check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def --stage place \
			> $(BUILD)/floorplan_bad.txt 2>&1; then \
		cat $(BUILD)/floorplan_bad.txt; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@for rule in outline utilization keep-outs pin-sides macro-orientation channels chains routing-layers; do \
		grep -q "^FAIL $$rule" $(BUILD)/floorplan_bad.txt \
			|| { cat $(BUILD)/floorplan_bad.txt; echo "floorplan check missed $$rule"; exit 1; }; done
	@echo "floorplan check fails the bad floorplan on every rule"

# The CI's part of the flow stops at the placement, which is legalised for
# the checks on its DEF.
ci-flow: $(RESULTS)/3_place.odb check-floorplan

early: $(RESULTS)/3_place.def
	signoff run signoff/fhrx.toml --early $<

# sign-off of the sources alone: lock, design, testbench and mutants
bench:
	signoff run signoff/fhrx.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model

# The CI's steps, each a target of its own; .ci/run counts them.
CI_STEPS := bench model-test ci-flow equiv equiv-selftest early check-floorplan-selftest

ci: $(CI_STEPS)

# protocol models
model:
	bash model/run.sh

# The whole sign-off: the flow to GDS, the sign-off command, the project's own
# checks of the targets that the command does not measure, then the B0 ECO on
# the signed-off layout and its own sign-off.
signoff: all
	signoff run signoff/fhrx.toml
	$(MAKE) own-checks
	$(MAKE) eco-gds
	signoff run signoff/fhrx-b0.toml --out $(BUILD)/signoff/fhrx-b0
	$(MAKE) utilization hold-buffers vt-mix CHECK_DEF=$(BUILD)/fhrx_b0/7_eco.def

clean:
	rm -rf $(RESULTS)

FORCE:
