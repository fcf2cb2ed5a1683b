# Scan shift simulation of the routed netlist, for the top Makefile

FLOW_HOME ?= /opt/orfs/flow
SCAN_SIM_DIR = $(RESULTS)/scan_sim
SCAN_SIM_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SIM_CUT_CHAIN ?= 5
SCAN_SIM_INPUTS = $(PYTHON) flow/scan_sim.py --chains $(RESULTS)/scan_chains.txt \
	--sram-model tb/fakeram_256x128.sv --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit's models run with their specify blocks off, from an unknown state.
SCAN_SIM_RUN = poppy sim --top scan_tb -nospecify --seed 1 --threads $(THREADS)

scan-sim: $(SCAN_SIM_NETLIST) $(RESULTS)/scan_chains.txt flow/scan_sim.py
	$(SCAN_SIM_INPUTS) --netlist $(SCAN_SIM_NETLIST) --out $(SCAN_SIM_DIR)/routed
	$(SCAN_SIM_RUN) -f $(SCAN_SIM_DIR)/routed/files.f > $(SCAN_SIM_DIR)/routed.log 2>&1 \
		|| { grep -v "declared twice" $(SCAN_SIM_DIR)/routed.log | tail -30; exit 1; }
	@grep -q "^scan shift: 16 chains .* passed" $(SCAN_SIM_DIR)/routed.log \
		|| { tail -30 $(SCAN_SIM_DIR)/routed.log; echo "scan shift gave no verdict"; exit 1; }
	@grep "^scan shift:" $(SCAN_SIM_DIR)/routed.log

# The same simulation must fail on a copy of the netlist with one link of one
# chain tied low, and name that chain alone.
scan-sim-selftest: $(SCAN_SIM_NETLIST) $(RESULTS)/scan_chains.txt flow/scan_sim.py
	$(SCAN_SIM_INPUTS) --netlist $(SCAN_SIM_NETLIST) --out $(SCAN_SIM_DIR)/cut --cut-chain $(SCAN_SIM_CUT_CHAIN)
	@if $(SCAN_SIM_RUN) -f $(SCAN_SIM_DIR)/cut/files.f > $(SCAN_SIM_DIR)/cut.log 2>&1; then \
		tail -5 $(SCAN_SIM_DIR)/cut.log; echo "scan shift passed a cut chain"; exit 1; fi
	@grep -q "^scan chain $(SCAN_SIM_CUT_CHAIN) broken" $(SCAN_SIM_DIR)/cut.log \
		|| { tail -30 $(SCAN_SIM_DIR)/cut.log; echo "scan shift missed the cut in chain $(SCAN_SIM_CUT_CHAIN)"; exit 1; }
	@if grep "^scan chain [0-9]* broken" $(SCAN_SIM_DIR)/cut.log | grep -vq "^scan chain $(SCAN_SIM_CUT_CHAIN) broken"; then \
		grep "^scan chain" $(SCAN_SIM_DIR)/cut.log; echo "scan shift blamed another chain"; exit 1; fi
	@echo "scan shift fails the netlist with chain $(SCAN_SIM_CUT_CHAIN) cut"

.PHONY: scan-sim scan-sim-selftest
