# The C0 testbench's own tests in the simulator, for eco/c0/bench.mk

BENCH_C0_DIR ?= $(BUILD)/bench_c0
BENCH_C0_TESTS ?= sat_values sat_stall sat_reset case
BENCH_C0_RUN = poppy sim --top fhrx_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS)

# $(call bench_c0_files,DESIGN,FOLDER): the four-state check's file list of
# DESIGN's RTL, with the kit cells that it names and the SRAM model, and the
# C0 testbench in place of that check's own
define bench_c0_files
	@$(PYTHON) -B checks/xcheck_files.py --design $(1) --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		--out $(2) > /dev/null
	@sed -i '/\/fhrx_xcheck_tb\.sv$$/d' $(2)/files.f
	@echo $(abspath $(TB_C0)/fhrx_tb_pkg.sv $(TB_C0)/fhrx_tb.sv) | tr " " "\n" >> $(2)/files.f
endef

# Each test runs alone on the C0 RTL and passes with the bench's pass line and
# exit status 0.
bench-c0-short: rtl-c0 tb-c0
	$(call bench_c0_files,design-c0.json,$(BENCH_C0_DIR)/c0)
	@start=$$(date +%s); failed=""; \
	for test in $(BENCH_C0_TESTS); do \
		log=$(BENCH_C0_DIR)/c0/$$test.log; \
		if $(BENCH_C0_RUN) -f $(BENCH_C0_DIR)/c0/files.f +test=$$test > $$log 2>&1 \
				&& grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
			grep "^$$test: " $$log; \
		else \
			grep -m 5 " ERROR " $$log || tail -5 $$log; failed="$$failed $$test"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "FAIL bench_c0: tests$$failed failed on the C0 RTL, in $$seconds s"; exit 1; fi; \
	echo "PASS bench_c0: $(words $(BENCH_C0_TESTS)) tests passed on the C0 RTL, in $$seconds s"

# The same tests on the released RTL, which has B0's clamp, must each fail
# with the bench's own failure line. A run that ends without it, such as one
# that does not compile, fails the target.
bench-c0-b0-fails: tb-c0
	$(call bench_c0_files,design.json,$(BENCH_C0_DIR)/b0)
	@passed=""; stopped=""; \
	for test in $(BENCH_C0_TESTS); do \
		log=$(BENCH_C0_DIR)/b0/$$test.log; \
		$(BENCH_C0_RUN) -f $(BENCH_C0_DIR)/b0/files.f +test=$$test > $$log 2>&1 || true; \
		if grep -q "^BENCH PASS" $$log; then passed="$$passed $$test"; \
		elif grep -q "^BENCH FAIL: " $$log; then \
			echo "$$test: $$(grep -m 1 "^BENCH FAIL: " $$log); first: $$(grep -m 1 " ERROR " $$log | sed 's/.* ERROR //')"; \
		else tail -5 $$log; stopped="$$stopped $$test"; fi; \
	done; \
	if [ -n "$$passed" ]; then echo "FAIL bench_c0_b0: tests$$passed passed on the released RTL"; exit 1; fi; \
	if [ -n "$$stopped" ]; then echo "FAIL bench_c0_b0: cannot run: tests$$stopped ended without the bench's verdict"; exit 1; fi; \
	echo "PASS bench_c0_b0: all $(words $(BENCH_C0_TESTS)) tests fail on the released RTL with the bench's own message"

.PHONY: bench-c0-short bench-c0-b0-fails
