# Tool commands, synthesis and the equivalence check, for the top Makefile

THREADS ?= 4
# Empty keeps the RTL's own REPLAY_DEPTH; set it only to try another depth.
REPLAY_DEPTH ?=
PARAMETERS = $(if $(REPLAY_DEPTH),REPLAY_DEPTH=$(REPLAY_DEPTH))
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# tools
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck
PYTHON ?= python3

# synthesis
# A grade of the block names its own folder, RTL copy and constraints.
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/fhrx_func.sdc
SYNTH_SDC_SOURCED ?=

synth: $(SYNTH_DIR)/fhrx.v

$(SYNTH_DIR)/fhrx.v: $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SDC_SOURCED) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(PARAMETERS) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

# equivalence
# EQUIV_NETLIST is the last netlist of the flow through global placement; the
# synthesized netlist stands in until the Makefile names it.
EQUIV_NETLIST ?= $(SYNTH_DIR)/fhrx.v
EQUIV_WALL ?= 1800
EQUIV_WORK ?= build/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/fhrx.v
	GATESYN="$(SYNTH)" EQCHECK="$(EQUIV)" $(PYTHON) tools/equiv.py --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) \
		--stages $(SYNTH_DIR)/stages $(addprefix --param ,$(PARAMETERS)) \
		--threads $(THREADS) --wall $(EQUIV_WALL) $(RTL_FILES)

# The proof must fail on a netlist with one gate changed.
equiv-selftest: $(SYNTH_DIR)/fhrx.v
	@mkdir -p build/equiv_bad
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $< > build/equiv_bad/fhrx.v
	@if GATESYN="$(SYNTH)" EQCHECK="$(EQUIV)" $(PYTHON) tools/equiv.py --netlist build/equiv_bad/fhrx.v \
			--work build/equiv_bad/job $(addprefix --param ,$(PARAMETERS)) --threads $(THREADS) \
			--wall $(EQUIV_WALL) $(RTL_FILES) > build/equiv_bad/equiv.log 2>&1; then \
		tail -5 build/equiv_bad/equiv.log; echo "equivalence passed a changed netlist"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" build/equiv_bad/job/eqcheck.log \
		|| { tail -5 build/equiv_bad/equiv.log; echo "equivalence gave no verdict on a changed netlist"; exit 1; }
	@echo "equivalence fails a changed netlist"

.PHONY: synth equiv equiv-selftest

include tools/scan_sim.mk
