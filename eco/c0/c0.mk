# C0 stepping: symmetric saturation as an ECO on the routed B0 layout
# The RTL copy is rtl/ with the C0 patch, made like the grade's. The ECO works
# on B0's routed layout and never rebuilds it: the base files are named by
# their absolute paths, which no rule builds.

RTL_C0 := $(BUILD)/rtl_c0
C0_RESULTS := $(BUILD)/fhrx_c0
C0_PATCH := eco/c0/rtl.patch

$(addprefix $(RTL_C0)/,$(notdir $(RTL_SOURCES))) &: $(RTL_SOURCES) $(C0_PATCH)
	@mkdir -p $(RTL_C0)
	@copy=$$(mktemp -d $(RTL_C0).new.XXXXXX) && mkdir $$copy/rtl && cp $(RTL_SOURCES) $$copy/rtl/ \
		&& patch -p1 -s -d $$copy < $(C0_PATCH) \
		&& for file in $$copy/rtl/*.sv; do \
			cmp -s $$file $(RTL_C0)/$$(basename $$file) || cp $$file $(RTL_C0)/; done; \
		status=$$?; rm -rf $$copy; exit $$status

rtl-c0: $(addprefix $(RTL_C0)/,$(notdir $(RTL_SOURCES)))

# The C0 flow targets are the top's with GRADE=c0.
c0-%: rtl-c0
	$(MAKE) GRADE=c0 $*

.PHONY: rtl-c0

# ECO on the routed B0 layout
C0_BASE := $(abspath $(ECO_RESULTS))/7_eco
C0_INPUTS := eco/c0/eco.tcl eco/c0/patch.tcl tools/timing_extract.tcl eco/b0/fhrx_func.sdc eco/b0/fhrx_shift.sdc constraints/fhrx_func.sdc \
	constraints/fhrx_shift.sdc flow/settings.tcl flow/scenes.tcl

# One run of the script writes all four, so they are one grouped target.
$(C0_RESULTS)/8_eco.odb $(C0_RESULTS)/8_eco.def $(C0_RESULTS)/8_eco.v $(C0_RESULTS)/8_eco.spef \
		$(C0_RESULTS)/8_eco_joins.txt &: \
		$(C0_BASE).odb $(C0_INPUTS)
	@mkdir -p $(C0_RESULTS)/logs
	@echo "eco: C0"
	BASE_DIR=$(ECO_RESULTS) RESULTS_DIR=$(C0_RESULTS) SDC_FILE=constraints/fhrx_func.sdc \
		SHIFT_SDC_FILE=constraints/fhrx_shift.sdc GRADE_SETTINGS= $(PNR) eco/c0/eco.tcl > $(C0_RESULTS)/logs/8_eco.log 2>&1 \
		|| { tail -40 $(C0_RESULTS)/logs/8_eco.log; exit 1; }
	@cat $(C0_RESULTS)/reports/8_eco.txt

$(C0_RESULTS)/8_eco.gds: $(C0_RESULTS)/8_eco.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(C0_RESULTS)/logs/8_eco_gds.log 2>&1 \
		|| { tail -20 $(C0_RESULTS)/logs/8_eco_gds.log; exit 1; }
	@tail -1 $(C0_RESULTS)/logs/8_eco_gds.log

$(C0_RESULTS)/reports/8_eco.png: $(C0_RESULTS)/8_eco.gds flow/draw_layout.py
	klayout -zz -r flow/draw_layout.py -rd gds_file=$< -rd png_file=$@ > $(C0_RESULTS)/logs/8_eco_picture.log 2>&1 \
		|| { tail -20 $(C0_RESULTS)/logs/8_eco_picture.log; exit 1; }

# The equivalence proof's reference is A0's synthesized netlist with the same
# patch, since the resynthesized RTL differs from A0's synthesis throughout
# and leaves registers of the prefix network undecided against the layout.
C0_SYNTH_PATCHED := $(C0_RESULTS)/synth_patched.v

$(C0_SYNTH_PATCHED): $(BUILD)/synth/fhrx.v $(C0_RESULTS)/8_eco_joins.txt eco/c0/synth_patch.tcl eco/c0/patch.tcl \
		flow/settings.tcl flow/load.tcl
	@mkdir -p $(C0_RESULTS)/logs
	SYNTH_NETLIST=$(BUILD)/synth/fhrx.v JOINS_FILE=$(C0_RESULTS)/8_eco_joins.txt PATCHED_NETLIST=$@ RESULTS_DIR=$(C0_RESULTS) \
		$(PNR) eco/c0/synth_patch.tcl > $(C0_RESULTS)/logs/synth_patch.log 2>&1 \
		|| { tail -20 $(C0_RESULTS)/logs/synth_patch.log; exit 1; }
	@grep "^synth patch:" $(C0_RESULTS)/logs/synth_patch.log

c0-synth-patched: $(C0_SYNTH_PATCHED)

.PHONY: c0-synth-patched

# B0's scan chains, for the scan shift simulation of the C0 netlist
$(C0_RESULTS)/scan_chains.txt: $(A0_RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

c0-eco: $(C0_RESULTS)/8_eco.odb
c0-eco-gds: $(C0_RESULTS)/8_eco.gds $(C0_RESULTS)/reports/8_eco.png

# Everything the C0 sign-off reads: the layout, its GDS and picture, the
# patched RTL's synthesized netlist, the testbench copies.
c0-inputs: c0-eco-gds tb-c0 c0-synth-patched
	$(MAKE) c0-synth

# The C0 layout's own checks: the five of every layout, the ECO bounds
# against B0, and the scan shift through all 16 chains.
c0-own-checks: $(C0_RESULTS)/scan_chains.txt
	$(MAKE) c0-own-checks-layout
	$(MAKE) c0-scan-sim

c0-own-checks-layout: rtl-c0
	$(MAKE) GRADE=c0 own-checks CHECKS_DIR=$(C0_RESULTS)/checks

.PHONY: c0-eco c0-eco-gds c0-inputs c0-own-checks c0-own-checks-layout

# patch scope
# The RTL patch may change fhrx_expand.sv and nothing else: applied to a copy
# of rtl/, every other file must come out equal and no file may be added.
PATCH_SCOPE = bash eco/c0/patch_scope.sh
PATCH_SCOPE_BAD := $(BUILD)/patch_scope_bad

patch-scope:
	$(PATCH_SCOPE) $(C0_PATCH) rtl fhrx_expand.sv

# The check must fail on the C0 patch with one more hunk, in another file.
patch-scope-selftest:
	@rm -rf $(PATCH_SCOPE_BAD) && mkdir -p $(PATCH_SCOPE_BAD)/a/rtl $(PATCH_SCOPE_BAD)/b/rtl
	@cp rtl/fhrx_counters.sv $(PATCH_SCOPE_BAD)/a/rtl/
	@sed '0,/^module /s//\/\/ counters\n&/' rtl/fhrx_counters.sv > $(PATCH_SCOPE_BAD)/b/rtl/fhrx_counters.sv
	@cp $(C0_PATCH) $(PATCH_SCOPE_BAD)/wide.patch
	@cd $(PATCH_SCOPE_BAD) && { diff -u a/rtl/fhrx_counters.sv b/rtl/fhrx_counters.sv >> wide.patch || true; }
	@if $(PATCH_SCOPE) $(PATCH_SCOPE_BAD)/wide.patch rtl fhrx_expand.sv > $(PATCH_SCOPE_BAD)/check.txt 2>&1; then \
		cat $(PATCH_SCOPE_BAD)/check.txt; echo "patch scope passed a patch that touches fhrx_counters.sv"; exit 1; fi
	@grep -q "^FAIL patch_scope: .*fhrx_counters.sv" $(PATCH_SCOPE_BAD)/check.txt \
		|| { cat $(PATCH_SCOPE_BAD)/check.txt; echo "patch scope did not name fhrx_counters.sv"; exit 1; }
	@echo "patch scope fails a patch that also touches another file: $$(grep "^FAIL patch_scope:" $(PATCH_SCOPE_BAD)/check.txt)"

.PHONY: patch-scope patch-scope-selftest

# B0 against C0, register input by register input
include tools/c0_diff.mk

# The C0 proofs beyond the sign-off: the patch's scope, B0 against C0 at
# exactly the 50 register inputs, the layout netlist against the patched RTL,
# and C0's RTL in lockstep with A0's.
c0-proofs:
	$(MAKE) patch-scope
	$(MAKE) c0-diff
	$(MAKE) c0-equiv
	$(MAKE) c0-equiv EQUIV_NETLIST=$(C0_SYNTH_PATCHED) EQUIV_WORK=$(BUILD)/equiv_c0_reference
	$(MAKE) lockstep-c0

.PHONY: c0-proofs

# testbench, reference model and vectors
include eco/c0/bench.mk
