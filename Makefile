# Duduk-FHRX: synthesis, place and route, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS := 4
export THREADS

BUILD := build
A0_RESULTS := $(BUILD)/fhrx

# GRADE=1228 builds the 1228.8 MHz grade in folders of its own, from a copy of
# the RTL with the grade's patch, with its own constraints and settings.
# GRADE=2to1 builds the 2:1 outline derivative in a folder of its own, from
# A0's synthesized netlist, with its own constraints, settings, floorplan and
# pins.
GRADE ?=
ifeq ($(GRADE),)
SIGNOFF_CONFIG := signoff/fhrx.toml
RESULTS := $(A0_RESULTS)
SYNTH_DIR := $(BUILD)/synth
CONSTRAINTS := constraints/fhrx_func.sdc
SHIFT_CONSTRAINTS := constraints/fhrx_shift.sdc
GRADE_SETTINGS :=
GRADE_FLOW_FILES :=
else ifeq ($(GRADE),2to1)
SIGNOFF_CONFIG := signoff/fhrx-2to1.toml
RESULTS := $(BUILD)/fhrx_2to1
SYNTH_DIR := $(BUILD)/synth
SYNTH_CONSTRAINTS := constraints/fhrx_func.sdc
CONSTRAINTS := constraints/fhrx_2to1_func.sdc constraints/fhrx_func.sdc
SHIFT_CONSTRAINTS := constraints/fhrx_2to1_shift.sdc constraints/fhrx_shift.sdc
GRADE_SETTINGS := flow/settings_2to1.tcl
GRADE_FLOW_FILES := flow/settings_2to1.tcl flow/port_buffers_2to1.tcl flow/crossings_2to1.tcl
FLOORPLAN_SCRIPT := flow/floorplan_2to1.tcl
FLOORPLAN_FILES := flow/floorplan_2to1.tcl flow/pins_2to1.tcl
EQUIV_WORK := $(BUILD)/equiv_2to1
OWN_CHECKS_NAME := fhrx-2to1
XCHECK_DIR := $(BUILD)/xcheck_2to1
else ifeq ($(GRADE),1228)
SIGNOFF_CONFIG := signoff/fhrx-1228.toml
RESULTS := $(BUILD)/fhrx_1228
SYNTH_DIR := $(BUILD)/synth_1228
GRADE_RTL := $(BUILD)/rtl_1228
RTL_FILES := $(addprefix $(GRADE_RTL)/,$(notdir $(sort $(wildcard rtl/*.sv))))
CONSTRAINTS := constraints/fhrx_1228_func.sdc constraints/fhrx_func.sdc
SHIFT_CONSTRAINTS := constraints/fhrx_1228_shift.sdc constraints/fhrx_shift.sdc
GRADE_SETTINGS := flow/settings_1228.tcl
GRADE_FLOW_FILES := flow/settings_1228.tcl flow/pins_1228.tcl
EQUIV_WORK := $(BUILD)/equiv_1228
XCHECK_DESIGN := design-1228.json
OWN_CHECKS_NAME := fhrx-1228
XCHECK_DIR := $(BUILD)/xcheck_1228
else ifeq ($(GRADE),c0)
SIGNOFF_CONFIG := signoff/fhrx-c0.toml
RESULTS := $(BUILD)/fhrx_c0
SYNTH_DIR := $(BUILD)/synth_c0
RTL_FILES := $(addprefix $(BUILD)/rtl_c0/,$(notdir $(sort $(wildcard rtl/*.sv))))
SYNTH_CONSTRAINTS := constraints/fhrx_func.sdc
CONSTRAINTS := eco/b0/fhrx_func.sdc constraints/fhrx_func.sdc
SHIFT_CONSTRAINTS := eco/b0/fhrx_shift.sdc constraints/fhrx_shift.sdc
EQUIV_WORK := $(BUILD)/equiv_c0
EQUIV_NETLIST := $(BUILD)/fhrx_c0/8_eco.v
XCHECK_DESIGN := design-c0.json
OWN_CHECKS_NAME := fhrx-c0
XCHECK_DIR := $(BUILD)/xcheck_c0
CHECK_DEF := $(BUILD)/fhrx_c0/8_eco.def
CHECK_SPEF := $(BUILD)/fhrx_c0/8_eco.spef
SCAN_SIM_NETLIST := $(BUILD)/fhrx_c0/8_eco.v
else
$(error GRADE is empty for A0, 1228, 2to1 or c0)
endif

# A0's floorplan, pins and synthesis constraints unless the build names its own
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_FILES ?= flow/floorplan.tcl flow/pins.tcl
SYNTH_CONSTRAINTS ?= $(CONSTRAINTS)

LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports
export RESULTS_DIR := $(RESULTS)
export SDC_FILE := $(firstword $(CONSTRAINTS))
export SHIFT_SDC_FILE := $(firstword $(SHIFT_CONSTRAINTS))
export GRADE_SETTINGS
SYNTH_SDC := $(firstword $(SYNTH_CONSTRAINTS))
SYNTH_SDC_SOURCED := $(wordlist 2,9,$(SYNTH_CONSTRAINTS))

SYNTH_NETLIST := $(SYNTH_DIR)/fhrx.v
EQUIV_NETLIST ?= $(RESULTS)/3_place.v
SETTINGS := flow/settings.tcl flow/load.tcl $(GRADE_FLOW_FILES)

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
$(RESULTS)/2_1_floorplan.sum: $(RESULTS)/1_synth.sum $(FLOORPLAN_FILES) flow/floorplan_common.tcl $(wildcard flow/scan_swap.tcl) \
		$(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/1_synth.v
	$(stamp)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/2_1_floorplan.sum
	$(call stage,$(FLOORPLAN_SCRIPT))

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

# The scan chains are stitched in global placement, which writes their list.
ifneq ($(GRADE),c0)
$(RESULTS)/scan_chains.txt: $(RESULTS)/3_1_global_place.odb ;
endif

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

# worst setup at SS by path class, on placement wires, global routes and extracted wires
$(REPORTS)/3_place_classes.txt: $(RESULTS)/3_place.odb flow/stage_classes.tcl
	CLASS_ODB=$< CLASS_SDC=$(SDC_FILE) CLASS_STAGE=place CLASS_OUT=$@ \
		$(PNR) flow/stage_classes.tcl > $(LOGS)/3_place_classes.log 2>&1 || { tail -20 $(LOGS)/3_place_classes.log; exit 1; }

$(REPORTS)/5_1_global_route_classes.txt: $(RESULTS)/5_route.odb flow/stage_classes.tcl
	CLASS_ODB=$(RESULTS)/5_1_global_route.odb CLASS_SDC=$(SDC_FILE) CLASS_STAGE=route CLASS_OUT=$@ \
		$(PNR) flow/stage_classes.tcl > $(LOGS)/5_1_global_route_classes.log 2>&1 \
		|| { tail -20 $(LOGS)/5_1_global_route_classes.log; exit 1; }

$(REPORTS)/6_final_classes.txt: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/stage_classes.tcl
	CLASS_ODB=$< CLASS_SPEF=$(RESULTS)/6_final.spef CLASS_SDC=$(SDC_FILE) CLASS_STAGE=final CLASS_OUT=$@ \
		$(PNR) flow/stage_classes.tcl > $(LOGS)/6_final_classes.log 2>&1 || { tail -20 $(LOGS)/6_final_classes.log; exit 1; }

stage-classes: $(REPORTS)/3_place_classes.txt $(REPORTS)/5_1_global_route_classes.txt $(REPORTS)/6_final_classes.txt
	@cat $^

.PHONY: stage-classes

place: $(RESULTS)/3_place.odb pictures check-floorplan
	@cat $(REPORTS)/3_place_summary.txt $(REPORTS)/3_place_crossings.txt

# clock trees, routing and the final layout
$(RESULTS)/4_cts.sum: $(RESULTS)/3_place.sum flow/cts.tcl $(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/3_place.odb
	$(stamp)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.sum
	$(call stage,flow/cts.tcl)

$(RESULTS)/5_route.sum: $(RESULTS)/4_cts.sum flow/route.tcl tools/routed_repair.tcl $(SETTINGS) $(CONSTRAINTS) FORCE | $(RESULTS)/4_cts.odb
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
$(RESULTS)/4_cts.sum $(RESULTS)/5_route.sum $(RESULTS)/6_final.sum: flow/scenes.tcl $(SHIFT_CONSTRAINTS)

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

# B0 ECO
# The ECO works on the signed-off A0 layout and never rebuilds it: the base
# files are named by their absolute paths, which no rule builds. Its results
# stay in their own folder.
ECO_RESULTS := $(BUILD)/fhrx_b0
ECO_BASE := $(abspath $(A0_RESULTS))/6_final
ECO_INPUTS := eco/b0/eco.tcl tools/timing_extract.tcl eco/b0/fhrx_func.sdc eco/b0/fhrx_shift.sdc constraints/fhrx_func.sdc \
	constraints/fhrx_shift.sdc flow/settings.tcl flow/scenes.tcl

# One run of the script writes all four, so they are one grouped target and
# make sees the new DEF when it judges the GDS.
$(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/7_eco.v $(ECO_RESULTS)/7_eco.spef &: \
		$(ECO_BASE).odb $(ECO_INPUTS)
	@mkdir -p $(ECO_RESULTS)/logs
	@echo "eco: B0"
	BASE_DIR=$(A0_RESULTS) RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=constraints/fhrx_func.sdc \
		SHIFT_SDC_FILE=constraints/fhrx_shift.sdc GRADE_SETTINGS= $(PNR) eco/b0/eco.tcl > $(ECO_RESULTS)/logs/7_eco.log 2>&1 \
		|| { tail -40 $(ECO_RESULTS)/logs/7_eco.log; exit 1; }
	@cat $(ECO_RESULTS)/reports/7_eco.txt

$(ECO_RESULTS)/7_eco.gds: $(ECO_RESULTS)/7_eco.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(ECO_RESULTS)/logs/7_eco_gds.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/logs/7_eco_gds.log; exit 1; }
	@tail -1 $(ECO_RESULTS)/logs/7_eco_gds.log

eco: $(ECO_RESULTS)/7_eco.odb
eco-gds: $(ECO_RESULTS)/7_eco.gds

.PHONY: eco eco-gds
# end of B0 ECO

# 1228.8 MHz grade
# Its RTL is a copy of rtl/ with the grade's patch, so that A0's sources stay
# as released. A file is replaced only when its content changes, so that
# synthesis is not redone for new dates alone. The copy is made again at each
# call, in a folder of its own, so that two calls can run side by side.
RTL_1228 := $(BUILD)/rtl_1228
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

$(addprefix $(RTL_1228)/,$(notdir $(RTL_SOURCES))) &: $(RTL_SOURCES) grade/1228/rtl.patch
	@mkdir -p $(RTL_1228)
	@copy=$$(mktemp -d $(RTL_1228).new.XXXXXX) && mkdir $$copy/rtl && cp $(RTL_SOURCES) $$copy/rtl/ \
		&& patch -p1 -s -d $$copy < grade/1228/rtl.patch \
		&& for file in $$copy/rtl/*.sv; do \
			cmp -s $$file $(RTL_1228)/$$(basename $$file) || cp $$file $(RTL_1228)/; done; \
		status=$$?; rm -rf $$copy; exit $$status

rtl-1228: $(addprefix $(RTL_1228)/,$(notdir $(RTL_SOURCES)))

# The grade's flow, checks and targets are the top's with GRADE=1228.
grade-%: rtl-1228
	$(MAKE) GRADE=1228 $*

.PHONY: rtl-1228

include eco/c0/c0.mk

# 2:1 outline derivative
# Its flow, checks and targets are the top's with GRADE=2to1, on A0's
# synthesized netlist.
2to1-%:
	$(MAKE) GRADE=2to1 $*

# hand-off views
# A0's views come from the signed-off layout and B0's from the ECO, each in a
# folder of its own with the same file names. The layouts are named by their
# absolute paths, which no rule builds, so make only compares dates with them
# and stops if one is missing.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEWS_A0 := $(A0_RESULTS)/views
VIEWS_B0 := $(ECO_RESULTS)/views

# $(call view_files,FOLDER)
view_files = $(addprefix $(1)/fhrx,.gds .lef .v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(VIEW_MODES),_$(mode)_$(corner).sdc)))

# The parasitics come from OpenROAD's extraction, as the sign-off's do. The
# router's own extraction reads about 12% more capacitance, which put A0's
# worst setup at SS 7 ps below the sign-off's.
EXTRACT = openroad -threads $(THREADS) -no_splash -exit
STA = sta -threads $(THREADS) -no_splash -exit

# $(call view_session,LOG,TOOL,SCRIPT,VARIABLES): one session with its own log
define view_session
	@mkdir -p $(@D) $(dir $(1))
	@echo "views: $@"
	@start=$$(date +%s); \
	$(4) $(2) $(3) > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
	echo "views: $@ in $$(( $$(date +%s) - start )) s"
endef

# $(call views,STEPPING,FOLDER,LAYOUT,FUNC_SDCS,SHIFT_SDCS,LIBRARY,LOGS)
# The first SDC of each mode is read, and the others are files that it sources.
define views
# A GDS older than its DEF is of an earlier layout.
$(2)/fhrx.gds: $(3).gds $(3).def
	@if [ $(3).gds -ot $(3).def ]; then echo "views: $(3).gds is older than its DEF"; exit 1; fi
	@mkdir -p $$(@D)
	cp $(3).gds $$@

$(2)/fhrx.v: $(3).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/fhrx.lef: $(3).odb flow/views.tcl flow/settings.tcl
	$$(call view_session,$(7)/views_abstract.log,$$(PNR),flow/views.tcl,\
		VIEW=abstract VIEW_DATABASE=$(3).odb VIEW_DIR=$(2))

$(foreach corner,$(VIEW_CORNERS),$(2)/fhrx_$(corner).spef) &: $(3).def flow/views_extract.tcl flow/settings.tcl
	$$(call view_session,$(7)/views_extract.log,$$(EXTRACT),flow/views_extract.tcl,\
		VIEW_DEF=$(3).def VIEW_DIR=$(2) VIEW_CORNERS="$(VIEW_CORNERS)")

$(2)/fhrx_func_%.sdc: $(3).odb $(2)/fhrx_%.spef $(4) flow/views_sdc.tcl flow/settings.tcl
	$$(call view_session,$(7)/views_func_$$*.log,$$(PNR),flow/views_sdc.tcl,\
		VIEW_STEPPING=$(1) VIEW_MODE=func VIEW_CORNER=$$* VIEW_SDC=$(firstword $(4)) \
		VIEW_DATABASE=$(3).odb VIEW_DIR=$(2))

$(2)/fhrx_shift_%.sdc: $(3).odb $(2)/fhrx_%.spef $(5) flow/views_sdc.tcl flow/settings.tcl
	$$(call view_session,$(7)/views_shift_$$*.log,$$(PNR),flow/views_sdc.tcl,\
		VIEW_STEPPING=$(1) VIEW_MODE=shift VIEW_CORNER=$$* VIEW_SDC=$(firstword $(5)) \
		VIEW_DATABASE=$(3).odb VIEW_DIR=$(2))

$(2)/fhrx_%.lib: $(3).odb $(2)/fhrx_%.spef $(2)/fhrx_func_%.sdc flow/views.tcl flow/settings.tcl
	$$(call view_session,$(7)/views_model_$$*.log,$$(PNR),flow/views.tcl,\
		VIEW=model VIEW_CORNER=$$* VIEW_LIBRARY=$(strip $(6)) VIEW_DATABASE=$(3).odb VIEW_DIR=$(2))
endef

$(eval $(call views,A0,$(VIEWS_A0),$(abspath $(A0_RESULTS))/6_final,\
	constraints/fhrx_func.sdc,constraints/fhrx_shift.sdc,fhrx,$(A0_RESULTS)/logs))
$(eval $(call views,B0,$(VIEWS_B0),$(abspath $(ECO_RESULTS))/7_eco,\
	eco/b0/fhrx_func.sdc constraints/fhrx_func.sdc,eco/b0/fhrx_shift.sdc constraints/fhrx_shift.sdc,\
	fhrx_b0,$(ECO_RESULTS)/logs))

# C0's views come from its ECO, whichever GRADE make runs with.
VIEWS_C0 := $(C0_RESULTS)/views
$(eval $(call views,C0,$(VIEWS_C0),$(abspath $(C0_RESULTS))/8_eco,\
	eco/b0/fhrx_func.sdc constraints/fhrx_func.sdc,eco/b0/fhrx_shift.sdc constraints/fhrx_shift.sdc,\
	fhrx_c0,$(C0_RESULTS)/logs))

# The grade's views come from its own layout, whichever GRADE make runs with.
GRADE_1228_RESULTS := $(BUILD)/fhrx_1228
VIEWS_1228 := $(GRADE_1228_RESULTS)/views
$(eval $(call views,grade-1228,$(VIEWS_1228),$(abspath $(GRADE_1228_RESULTS))/6_final,\
	constraints/fhrx_1228_func.sdc constraints/fhrx_func.sdc,constraints/fhrx_1228_shift.sdc constraints/fhrx_shift.sdc,\
	fhrx_1228,$(GRADE_1228_RESULTS)/logs))

# The derivative's views come from its own layout, whichever GRADE make runs with.
DERIVATIVE_RESULTS := $(BUILD)/fhrx_2to1
VIEWS_2TO1 := $(DERIVATIVE_RESULTS)/views
$(eval $(call views,2to1,$(VIEWS_2TO1),$(abspath $(DERIVATIVE_RESULTS))/6_final,\
	constraints/fhrx_2to1_func.sdc constraints/fhrx_func.sdc,constraints/fhrx_2to1_shift.sdc constraints/fhrx_shift.sdc,\
	fhrx_2to1,$(DERIVATIVE_RESULTS)/logs))

views-a0: $(call view_files,$(VIEWS_A0))
views-b0: $(call view_files,$(VIEWS_B0))
views-c0: $(call view_files,$(VIEWS_C0))
views-1228: $(call view_files,$(VIEWS_1228))
views-2to1: $(call view_files,$(VIEWS_2TO1))
views: views-a0 views-b0 views-c0 views-1228 views-2to1

# Each corner and mode of the views is timed by OpenSTA alone and compared
# with the sign-off's worst slacks of the same layout.
VIEWS_TOLERANCE_PS := 5
VIEWS_CHECK = $(PYTHON) checks/views_check.py --sta "$(STA)" --tolerance-ps $(VIEWS_TOLERANCE_PS) --jobs 3

views-check-a0: views-a0
	$(VIEWS_CHECK) --stepping A0 --views $(VIEWS_A0) --layout $(A0_RESULTS)/6_final.def \
		--report $(BUILD)/signoff/fhrx/report.json --out $(A0_RESULTS)/views_check

views-check-b0: views-b0
	$(VIEWS_CHECK) --stepping B0 --views $(VIEWS_B0) --layout $(ECO_RESULTS)/7_eco.def \
		--report $(BUILD)/signoff/fhrx-b0/report.json --out $(ECO_RESULTS)/views_check

views-check-c0: views-c0
	$(VIEWS_CHECK) --stepping C0 --views $(VIEWS_C0) --layout $(C0_RESULTS)/8_eco.def \
		--report $(BUILD)/signoff/fhrx-c0/report.json --out $(C0_RESULTS)/views_check

views-check-1228: views-1228
	$(VIEWS_CHECK) --stepping grade-1228 --views $(VIEWS_1228) --layout $(GRADE_1228_RESULTS)/6_final.def \
		--report $(BUILD)/signoff/fhrx-1228/report.json --out $(GRADE_1228_RESULTS)/views_check

views-check-2to1: views-2to1
	$(VIEWS_CHECK) --stepping 2to1 --views $(VIEWS_2TO1) --layout $(DERIVATIVE_RESULTS)/6_final.def \
		--report $(BUILD)/signoff/fhrx-2to1/report.json --out $(DERIVATIVE_RESULTS)/views_check

views-check: views-check-a0 views-check-b0 views-check-c0 views-check-1228 views-check-2to1

# The check must fail on A0's views with the ingress budget 100 ps later, with
# a view missing, with a sign-off figure that is not a number, and with a
# netlist cut short, from which the timer gives no figure.
VIEWS_BAD := $(BUILD)/views_bad

views-check-selftest: views-a0
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/views $(VIEWS_BAD)/views_cut
	@for file in $(abspath $(call view_files,$(VIEWS_A0))); do \
		ln -s $$file $(VIEWS_BAD)/views/; ln -s $$file $(VIEWS_BAD)/views_cut/; done
	@rm $(VIEWS_BAD)/views/fhrx_func_ss.sdc $(VIEWS_BAD)/views/fhrx_tt.spef $(VIEWS_BAD)/views_cut/fhrx.v
	@head -c 100000 $(VIEWS_A0)/fhrx.v > $(VIEWS_BAD)/views_cut/fhrx.v
	@awk '/^set_input_delay/ && /s_axis_tvalid/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) += 100 } { print }' \
		$(VIEWS_A0)/fhrx_func_ss.sdc > $(VIEWS_BAD)/views/fhrx_func_ss.sdc
	@cmp -s $(VIEWS_A0)/fhrx_func_ss.sdc $(VIEWS_BAD)/views/fhrx_func_ss.sdc \
		&& { echo "views check self-test: no budget was changed"; exit 1; } || true
	@sed 's/"hold_slack_shift_FF_ns": [-0-9][-0-9.e]*/"hold_slack_shift_FF_ns": "pending"/' \
		$(BUILD)/signoff/fhrx/report.json > $(VIEWS_BAD)/report.json
	@if $(VIEWS_CHECK) --stepping A0 --views $(VIEWS_BAD)/views --layout $(A0_RESULTS)/6_final.def \
			--report $(VIEWS_BAD)/report.json --out $(VIEWS_BAD)/check --corners "ss tt" --modes func \
			> $(VIEWS_BAD)/check.txt 2>&1; then \
		cat $(VIEWS_BAD)/check.txt; echo "views check passed bad views"; exit 1; fi
	@if $(VIEWS_CHECK) --stepping A0 --views $(VIEWS_BAD)/views --layout $(A0_RESULTS)/6_final.def \
			--report $(VIEWS_BAD)/report.json --out $(VIEWS_BAD)/check_figure --corners ff --modes shift \
			>> $(VIEWS_BAD)/check.txt 2>&1; then \
		cat $(VIEWS_BAD)/check.txt; echo "views check passed a sign-off figure that is not a number"; exit 1; fi
	@if $(VIEWS_CHECK) --stepping A0 --views $(VIEWS_BAD)/views_cut --layout $(A0_RESULTS)/6_final.def \
			--report $(BUILD)/signoff/fhrx/report.json --out $(VIEWS_BAD)/check_cut --corners ff --modes func \
			>> $(VIEWS_BAD)/check.txt 2>&1; then \
		cat $(VIEWS_BAD)/check.txt; echo "views check passed a netlist cut short"; exit 1; fi
	@for miss in "func SS setup: views" "func TT: missing view" "shift FF: sign-off figure" "func FF setup: no worst slack"; do \
		grep -q "^FAIL A0 $$miss" $(VIEWS_BAD)/check.txt \
			|| { cat $(VIEWS_BAD)/check.txt; echo "views check missed: $$miss"; exit 1; }; done
	@grep "^FAIL" $(VIEWS_BAD)/check.txt
	@echo "views check fails a moved budget, a missing view, a sign-off figure that is not a number and a timer without figures"

.PHONY: views views-a0 views-b0 views-c0 views-1228 views-2to1 views-check views-check-a0 views-check-b0 \
	views-check-c0 views-check-1228 \
	views-check-2to1 views-check-selftest

# floorplan and scan targets on a placed layout
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) --def $< --stage place

# The bad floorplans are checked against their own outline's settings,
# whichever GRADE make runs with.
check-floorplan-selftest: check-floorplan-2to1-selftest
	@mkdir -p $(BUILD)
	@if GRADE_SETTINGS= $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def --stage place \
			> $(BUILD)/floorplan_bad.txt 2>&1; then \
		cat $(BUILD)/floorplan_bad.txt; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@for rule in outline utilization keep-outs pin-sides macro-orientation channels chains routing-layers; do \
		grep -q "^FAIL $$rule" $(BUILD)/floorplan_bad.txt \
			|| { cat $(BUILD)/floorplan_bad.txt; echo "floorplan check missed $$rule"; exit 1; }; done
	@echo "floorplan check fails the bad floorplan on every rule"

check-floorplan-2to1-selftest:
	@mkdir -p $(BUILD)
	@if GRADE_SETTINGS=flow/settings_2to1.tcl $(CHECK_FLOORPLAN) --def tests/cases/floorplan_2to1_bad.def --stage place \
			> $(BUILD)/floorplan_2to1_bad.txt 2>&1; then \
		cat $(BUILD)/floorplan_2to1_bad.txt; echo "floorplan check passed a bad 2:1 floorplan"; exit 1; fi
	@for rule in outline keep-outs pin-sides pin-order macro-orientation channels; do \
		grep -q "^FAIL $$rule" $(BUILD)/floorplan_2to1_bad.txt \
			|| { cat $(BUILD)/floorplan_2to1_bad.txt; echo "floorplan check missed $$rule on the 2:1 outline"; exit 1; }; done
	@grep "^FAIL" $(BUILD)/floorplan_2to1_bad.txt
	@echo "floorplan check fails the bad 2:1 floorplan on outline, keep-outs, pin sides, pin order, SRAM row and channels"

.PHONY: check-floorplan-2to1-selftest

# The CI's part of the flow stops at the placement, which is legalised for
# the checks on its DEF.
ci-flow: $(RESULTS)/3_place.odb check-floorplan

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# sign-off of the sources alone: lock, design, testbench and mutants
bench:
	signoff run signoff/fhrx.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model

# The CI's steps, each a target of its own; .ci/run counts them.
CI_STEPS := bench model-test ci-flow equiv equiv-selftest early check-floorplan-selftest \
	grade-ci-flow grade-early lockstep lockstep-selftest 2to1-ci-flow 2to1-early \
	patch-scope patch-scope-selftest model-test-c0 bench-c0-short bench-c0-b0-fails lockstep-c0 lockstep-c0-selftest

ci: $(CI_STEPS)

# protocol models
model:
	bash model/run.sh

# The whole sign-off: the flow to GDS, the sign-off command, the project's own
# checks of the targets that the command does not measure, then the B0 ECO on
# the signed-off layout, its own sign-off and own checks, then the C0 ECO on
# B0's layout, its sign-off, own checks and proofs against B0 and A0, then the 1228.8 MHz
# grade's layout, sign-off and own checks, the 2:1 outline derivative's
# layout, sign-off and own checks, and the hand-off views of all five with
# their plain timing check. SIGNOFF_FLAGS passes --release or --record to
# every sign-off run.
SIGNOFF_FLAGS ?=

# Each planted fault builds the testbench on its own, at about 3 GB a
# compiler, and sixteen side by side ran 47 GB out of memory, so the sign-off
# gets six cores.
SIGNOFF_JOBS ?= 6

# The stepping chain A0, B0, C0 and the grade and derivative chain share no
# build folder, so make -j2 runs them side by side after A0's flow.
signoff: signoff-a0 signoff-b0 signoff-c0 signoff-1228 signoff-2to1
	$(MAKE) views-check

signoff-a0: all
	signoff run signoff/fhrx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

signoff-b0: signoff-a0
	$(MAKE) eco-gds
	signoff run signoff/fhrx-b0.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fhrx-b0 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks CHECK_DEF=$(ECO_RESULTS)/7_eco.def CHECK_SPEF=$(ECO_RESULTS)/7_eco.spef \
		CHECKS_DIR=$(ECO_RESULTS)/checks

signoff-c0: signoff-b0
	$(MAKE) c0-inputs
	signoff run signoff/fhrx-c0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) c0-own-checks
	$(MAKE) c0-proofs

signoff-1228: all
	$(MAKE) grade-all
	signoff run signoff/fhrx-1228.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) grade-own-checks
	$(MAKE) lockstep

signoff-2to1: signoff-1228
	$(MAKE) 2to1-all
	signoff run signoff/fhrx-2to1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) 2to1-own-checks

.PHONY: signoff-a0 signoff-b0 signoff-c0 signoff-1228 signoff-2to1

clean:
	rm -rf $(RESULTS)

FORCE:
