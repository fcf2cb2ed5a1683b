# The project's own checks of targets that the sign-off command does not measure.
# They read the routed layout as it stands in $(RESULTS) and build nothing.

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
# -B keeps compiled files of the layout reader out of checks/
CHECK_PYTHON = $(PYTHON) -B
CHECKS_DIR ?= $(RESULTS)/checks
CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_CORNERS = SS FF TT
BAD_LAYOUT = tests/cases/layout_bad.def
BAD_CLOCKS = tests/cases/clock_trees_bad.tsv

OWN_CHECKS = utilization hold-buffers vt-mix clock-trees xcheck

# $(call expect_fail,COMMAND,NAME,LOG): the check must fail on its bad input
# with its own FAIL line, not with a crash or a missing file.
define expect_fail
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(1) > $(CHECKS_DIR)/selftest/$(3) 2>&1; then \
		cat $(CHECKS_DIR)/selftest/$(3); echo "$(2) passed a bad input"; exit 1; fi
	@grep -q "^FAIL $(2): [0-9]" $(CHECKS_DIR)/selftest/$(3) \
		|| { cat $(CHECKS_DIR)/selftest/$(3); echo "$(2) did not fail on its figure"; exit 1; }
	@echo "$(2) fails the bad input: $$(grep "^FAIL $(2):" $(CHECKS_DIR)/selftest/$(3))"
endef

# layout figures
utilization:
	$(CHECK_PYTHON) checks/utilization.py $(CHECK_DEF)

utilization-selftest:
	$(call expect_fail,$(CHECK_PYTHON) checks/utilization.py $(BAD_LAYOUT),utilization,utilization.log)

hold-buffers:
	$(CHECK_PYTHON) checks/hold_buffers.py $(CHECK_DEF)

hold-buffers-selftest:
	$(call expect_fail,$(CHECK_PYTHON) checks/hold_buffers.py $(BAD_LAYOUT),hold_buffer_share,hold_buffers.log)

vt-mix:
	$(CHECK_PYTHON) checks/vt_mix.py $(CHECK_DEF)

vt-mix-selftest:
	$(call expect_fail,$(CHECK_PYTHON) checks/vt_mix.py $(BAD_LAYOUT),slvt_share,vt_mix.log)

# clock trees
# One timing run per corner, side by side on one thread each. Old
# tables go first, so that a run that fails leaves none to be judged.
CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),--table $(corner)=$(CHECKS_DIR)/clock_$(corner).tsv)

clock-trees:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_*.tsv
	@for file in $(CHECK_DEF) $(CHECK_SPEF); do \
		[ -f $$file ] || { echo "FAIL clock_trees: cannot run: no $$file"; exit 1; }; done
	@pids=""; \
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(CHECK_SPEF) \
		CLOCK_TABLE=$(CHECKS_DIR)/clock_$$corner.tsv \
			$(OPENROAD) -threads 1 -no_splash -exit checks/clock_trees.tcl \
			> $(CHECKS_DIR)/clock_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then \
		for corner in $(CLOCK_CORNERS); do grep -v "STA-1212" $(CHECKS_DIR)/clock_$$corner.log | tail -3; done; \
		echo "FAIL clock_trees: cannot run: a timing run failed"; exit 1; fi
	$(CHECK_PYTHON) checks/clock_trees.py $(CLOCK_TABLES)

clock-trees-selftest:
	$(call expect_fail,$(CHECK_PYTHON) checks/clock_trees.py --table SS=$(BAD_CLOCKS) --table FF=$(BAD_CLOCKS) \
		--table TT=$(BAD_CLOCKS),clock_insertion_gap,clock_trees.log)
	@grep -q "^FAIL clock_slew: [0-9]" $(CHECKS_DIR)/selftest/clock_trees.log \
		|| { cat $(CHECKS_DIR)/selftest/clock_trees.log; echo "clock_slew did not fail on its figure"; exit 1; }
	@echo "clock_slew fails the bad input: $$(grep "^FAIL clock_slew:" $(CHECKS_DIR)/selftest/clock_trees.log)"

# ECO bounds
# C0 is held to B0's bounds, counted against B0's routed layout, and moves no
# B0 cell.
ifeq ($(GRADE),c0)
ECO_START ?= $(BUILD)/fhrx_b0/7_eco.def
ECO_DEF ?= $(BUILD)/fhrx_c0/8_eco.def
ECO_BOUNDS_FLAGS ?= --no-moves
OWN_CHECKS += eco-bounds
endif
ECO_START ?=
ECO_DEF ?=
ECO_BOUNDS_FLAGS ?=

eco-bounds:
	@[ -n "$(ECO_START)" ] && [ -n "$(ECO_DEF)" ] \
		|| { echo "FAIL eco_bounds: cannot run: ECO_START and ECO_DEF must name the start and ECO layouts"; exit 1; }
	@for file in $(ECO_START) $(ECO_DEF); do \
		[ -f $$file ] || { echo "FAIL eco_bounds: cannot run: no $$file"; exit 1; }; done
	$(CHECK_PYTHON) checks/eco_bounds.py --start $(ECO_START) --def $(ECO_DEF) $(ECO_BOUNDS_FLAGS)

# The bad layouts are copies of B0's routed DEF with one change each, made
# and deleted one at a time, because each is as large as the layout.
ECO_BOUNDS_BASE ?= $(BUILD)/fhrx_b0/7_eco.def
ECO_BOUNDS_BAD = $(CHECKS_DIR)/eco_bounds_bad
ECO_BOUNDS = $(CHECK_PYTHON) checks/eco_bounds.py --start $(ECO_BOUNDS_BASE)

# $(call eco_bounds_case,CASE,FIGURE,FLAGS): the check must fail on the case
# with one FAIL line, the one of that figure.
define eco_bounds_case
	@$(CHECK_PYTHON) checks/eco_bounds_cases.py $(ECO_BOUNDS_BASE) $(1) $(ECO_BOUNDS_BAD)/$(1).def
	$(call expect_fail,$(ECO_BOUNDS) --def $(ECO_BOUNDS_BAD)/$(1).def $(3),eco_bounds,eco_bounds_$(1).log)
	@rm -f $(ECO_BOUNDS_BAD)/$(1).def
	@grep -q "^FAIL eco_bounds: [0-9.]* $(2)" $(CHECKS_DIR)/selftest/eco_bounds_$(1).log \
		&& [ $$(grep -c "^FAIL" $(CHECKS_DIR)/selftest/eco_bounds_$(1).log) -eq 1 ] \
		|| { cat $(CHECKS_DIR)/selftest/eco_bounds_$(1).log; echo "eco_bounds did not fail $(1) on its figure alone"; exit 1; }
endef

# $(call eco_bounds_cannot_run,COMMAND,LOG)
define eco_bounds_cannot_run
	@if $(1) > $(CHECKS_DIR)/selftest/$(2) 2>&1; then \
		cat $(CHECKS_DIR)/selftest/$(2); echo "eco_bounds passed without its layouts"; exit 1; fi
	@grep -q "^FAIL eco_bounds: cannot run" $(CHECKS_DIR)/selftest/$(2) \
		|| { cat $(CHECKS_DIR)/selftest/$(2); echo "eco_bounds did not say that it cannot run"; exit 1; }
	@echo "eco_bounds fails without its layouts: $$(grep "^FAIL eco_bounds:" $(CHECKS_DIR)/selftest/$(2))"
endef

eco-bounds-selftest:
	@[ -f $(ECO_BOUNDS_BASE) ] || { echo "FAIL eco_bounds: cannot run: no $(ECO_BOUNDS_BASE) to make the bad layouts from"; exit 1; }
	@mkdir -p $(ECO_BOUNDS_BAD) $(CHECKS_DIR)/selftest
	$(call eco_bounds_case,move_far,um farthest move,)
	$(call eco_bounds_case,move_many,cells added.* or moved,)
	$(call eco_bounds_case,move_one,start cells moved,--no-moves)
	$(call eco_bounds_case,flop_removed,flops removed,)
	$(call eco_bounds_case,flop_added,flops added,)
	$(call eco_bounds_case,remove_one,start cells removed,--no-moves)
	$(call eco_bounds_cannot_run,$(ECO_BOUNDS) --def $(ECO_BOUNDS_BAD)/missing.def,eco_bounds_missing.log)
	$(call eco_bounds_cannot_run,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-bounds ECO_START= ECO_DEF=,eco_bounds_empty.log)

# four-state reset simulation
include tools/xcheck.mk

# the grade's RTL against A0's, output by output
include tools/lockstep.mk

# Every check runs, and the target fails if any did, but for a check that
# tb/pending lists as open for this configuration (a row
# own-checks:CHECK:NAME). Such a check still runs and prints its figure, and
# a listed check that passes fails the target, so that its row is removed.
OWN_CHECKS_NAME ?= fhrx
OWN_CHECKS_OPEN := $(shell sed -n 's/^own-checks:\([a-z-]*\):$(OWN_CHECKS_NAME) .*/\1/p' tb/pending 2>/dev/null)

own-checks:
	@failed=""; open=""; listed=""; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			case " $(OWN_CHECKS_OPEN) " in *" $$check "*) listed="$$listed $$check";; esac; \
		else \
			case " $(OWN_CHECKS_OPEN) " in *" $$check "*) open="$$open $$check";; *) failed="$$failed $$check";; esac; \
		fi; done; \
	if [ -n "$$open" ]; then echo "own checks open, listed in tb/pending for $(OWN_CHECKS_NAME):$$open"; fi; \
	if [ -n "$$listed" ]; then echo "own checks listed in tb/pending for $(OWN_CHECKS_NAME) but passing:$$listed"; fi; \
	if [ -n "$$failed$$listed" ]; then echo "own checks failed:$$failed$$listed"; exit 1; fi; \
	echo "own checks passed: $(filter-out $(OWN_CHECKS_OPEN),$(OWN_CHECKS))"

own-checks-selftest:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-selftest || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "every own check fails its bad input: $(OWN_CHECKS)"

.PHONY: $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS)) own-checks own-checks-selftest \
	eco-bounds eco-bounds-selftest
