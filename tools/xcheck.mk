# Four-state reset check of the RTL in the simulator, for checks/checks.mk

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_DESIGN ?= design.json
XCHECK_FILES = $(PYTHON) checks/xcheck_files.py --design $(XCHECK_DESIGN) \
	--kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RUN = poppy sim --top fhrx_xcheck_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS)
XCHECK_DOCTORED = $(XCHECK_DIR)/doctored/fhrx_tile_ctrl.sv

xcheck:
	@$(XCHECK_FILES) --out $(XCHECK_DIR)/rtl
	@if ! $(XCHECK_RUN) -f $(XCHECK_DIR)/rtl/files.f > $(XCHECK_DIR)/rtl.log 2>&1; then \
		grep -E "^(ERROR|xcheck:)" $(XCHECK_DIR)/rtl.log | head -20; \
		unknown=$$(grep -c " unknown in " $(XCHECK_DIR)/rtl.log || true); \
		if [ "$$unknown" -gt 0 ]; then echo "FAIL xcheck: $$unknown control outputs unknown after reset (none may be)"; \
		else tail -5 $(XCHECK_DIR)/rtl.log; echo "FAIL xcheck: cannot run: the simulation stopped"; fi; \
		exit 1; fi
	@grep -q "^xcheck: passed" $(XCHECK_DIR)/rtl.log \
		|| { tail -20 $(XCHECK_DIR)/rtl.log; echo "FAIL xcheck: cannot run: no verdict"; exit 1; }
	@echo "PASS xcheck: $$(sed -n 's/^xcheck: passed, //p' $(XCHECK_DIR)/rtl.log)"

# A copy of the RTL whose tile-ready flops have lost their reset must fail,
# naming det_req_ready.
xcheck-selftest:
	@mkdir -p $(dir $(XCHECK_DOCTORED))
	sed 's/assign tile_ready_next = rst_n_pin & ~rst & /assign tile_ready_next = /' \
		rtl/fhrx_tile_ctrl.sv > $(XCHECK_DOCTORED)
	@if cmp -s rtl/fhrx_tile_ctrl.sv $(XCHECK_DOCTORED); then \
		echo "xcheck self-test: the reset term of tile_ready_next was not found"; exit 1; fi
	@$(XCHECK_FILES) --out $(XCHECK_DIR)/doctored --replace rtl/fhrx_tile_ctrl.sv=$(XCHECK_DOCTORED)
	@if $(XCHECK_RUN) -f $(XCHECK_DIR)/doctored/files.f > $(XCHECK_DIR)/doctored.log 2>&1; then \
		tail -5 $(XCHECK_DIR)/doctored.log; echo "xcheck passed RTL whose tile-ready flops have no reset"; exit 1; fi
	@grep -q "^xcheck: det_req_ready unknown in" $(XCHECK_DIR)/doctored.log \
		|| { tail -20 $(XCHECK_DIR)/doctored.log; echo "xcheck missed the unknown det_req_ready"; exit 1; }
	@echo "xcheck fails the RTL whose tile-ready flops have no reset: $$(grep "^xcheck: det_req_ready unknown in" $(XCHECK_DIR)/doctored.log)"
