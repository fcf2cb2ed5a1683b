# Lockstep check of the 1228.8 MHz grade's RTL against A0's in the simulator, for checks/checks.mk

LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_SELFTEST_DIR ?= $(BUILD)/lockstep_selftest
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_TIMEOUT ?= 900
# A run on one thread keeps about 1.35 cores busy, so three side by side stay
# within four.
LOCKSTEP_JOBS ?= 3
LOCKSTEP_FILES = $(PYTHON) -B checks/lockstep_files.py --a0-design design.json --grade-design design-1228.json \
	--kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LOCKSTEP_RUN = timeout $(LOCKSTEP_TIMEOUT) poppy sim --top fhrx_lockstep_tb --threads 1 --build-threads 1
LOCKSTEP_GRADE_INGRESS = $(RTL_1228)/fhrx_ingress.sv
LOCKSTEP_BROKEN = $(LOCKSTEP_SELFTEST_DIR)/fhrx_ingress.sv

# $(call lockstep_run,FOLDER): shell commands that run every seed on one
# thread, LOCKSTEP_JOBS of them side by side, on FOLDER/rtl/files.f, and give one
# verdict over their logs. A seed passes only with its own passed line and
# exit status 0.
define lockstep_run
	rm -f $(1)/seed_*.log $(1)/seed_*.status; \
	start=$$(date +%s); \
	printf '%s\n' $(LOCKSTEP_SEEDS) | xargs -P $(LOCKSTEP_JOBS) -I SEED sh -c \
		'$(LOCKSTEP_RUN) --seed SEED -f $(1)/rtl/files.f +seed=SEED +cycles=$(LOCKSTEP_CYCLES) \
			> $(1)/seed_SEED.log 2>&1; echo $$? > $(1)/seed_SEED.status' || true; \
	seconds=$$(( $$(date +%s) - start )); \
	failed=""; stopped=""; \
	for seed in $(LOCKSTEP_SEEDS); do \
		if grep -q "lockstep: failed, " $(1)/seed_$$seed.log; then failed="$$failed $$seed"; \
		elif ! grep -q "^lockstep: passed, " $(1)/seed_$$seed.log || [ "$$(cat $(1)/seed_$$seed.status)" != 0 ]; then \
			stopped="$$stopped $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then \
		grep -h "^lockstep: mismatch in output" $(1)/seed_*.log | head -10 || true; \
		grep -h "^lockstep: mismatch in ingress" $(1)/seed_*.log | head -5 || true; \
		totals=$$(grep -h "lockstep: failed, " $(1)/seed_*.log \
			| sed -E 's/.*: ([0-9]+) output and ([0-9]+) ingress mismatches.*/\1 \2/' \
			| awk '{ outputs += $$1; ingress += $$2 } END { print outputs " output and " ingress " ingress" }'); \
		echo "FAIL lockstep: $$totals mismatches in seeds$$failed (none may be)"; exit 1; fi; \
	if [ -n "$$stopped" ]; then \
		for seed in $$stopped; do tail -5 $(1)/seed_$$seed.log; done; \
		echo "FAIL lockstep: cannot run: seeds$$stopped stopped without passing"; exit 1; fi; \
	grep -h "^lockstep: passed, " $(1)/seed_*.log | sed -E 's/[^0-9]+/ /g' \
		| awk -v seconds=$$seconds '{ runs++; cycles += $$1; core += $$3; cfg += $$4; pulses += $$5; skipped += $$6; \
			head += $$7; skid += $$8 } \
			END { printf "PASS lockstep: every output equal in %d seeds, %d cycles, %d core and %d cfg resets, %d scan pulses (%d cycles not compared), %d head and %d skid loads with tvalid low, %d s\n", \
				runs, cycles, core, cfg, pulses, skipped, head, skid, seconds }'
endef

lockstep: rtl-1228
	@$(LOCKSTEP_FILES) --out $(LOCKSTEP_DIR)/rtl
	@$(call lockstep_run,$(LOCKSTEP_DIR))

# A grade copy whose skid buffer loads without s_axis_tready must fail with a
# mismatch at an output, not with a crash.
lockstep-selftest: rtl-1228
	@mkdir -p $(LOCKSTEP_SELFTEST_DIR)
	sed 's/\(assign skid_capture = .*\) & s_axis_tready;/\1;/' $(LOCKSTEP_GRADE_INGRESS) > $(LOCKSTEP_BROKEN)
	@if cmp -s $(LOCKSTEP_GRADE_INGRESS) $(LOCKSTEP_BROKEN); then \
		echo "lockstep self-test: the s_axis_tready term of skid_capture was not found"; exit 1; fi
	@$(LOCKSTEP_FILES) --out $(LOCKSTEP_SELFTEST_DIR)/rtl --replace-grade $(LOCKSTEP_GRADE_INGRESS)=$(LOCKSTEP_BROKEN)
	@if ( $(call lockstep_run,$(LOCKSTEP_SELFTEST_DIR)) ) > $(LOCKSTEP_SELFTEST_DIR)/verdict.log 2>&1; then \
		cat $(LOCKSTEP_SELFTEST_DIR)/verdict.log; echo "lockstep passed a grade whose skid buffer loads without s_axis_tready"; exit 1; fi
	@grep -q "^FAIL lockstep: [0-9]" $(LOCKSTEP_SELFTEST_DIR)/verdict.log \
		&& grep -q "^lockstep: mismatch in output [a-z_]* at cycle" $(LOCKSTEP_SELFTEST_DIR)/verdict.log \
		|| { tail -20 $(LOCKSTEP_SELFTEST_DIR)/verdict.log; echo "lockstep did not fail on a mismatch at an output"; exit 1; }
	@echo "lockstep fails the grade whose skid buffer loads without s_axis_tready: $$(grep -m 1 "^lockstep: mismatch in output" $(LOCKSTEP_SELFTEST_DIR)/verdict.log)"
	@grep "^FAIL lockstep:" $(LOCKSTEP_SELFTEST_DIR)/verdict.log

.PHONY: lockstep lockstep-selftest
