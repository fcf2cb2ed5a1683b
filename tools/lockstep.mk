# Lockstep checks of the 1228.8 MHz grade's RTL and of C0's against A0's in the simulator, for checks/checks.mk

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

# The figures of the passed lines, summed over the seeds
define LOCKSTEP_GRADE_SUMMARY
	grep -h "^lockstep: passed, " $(1)/seed_*.log | sed -E 's/[^0-9]+/ /g' \
		| awk -v seconds=$$seconds '{ runs++; cycles += $$1; core += $$3; cfg += $$4; pulses += $$5; skipped += $$6; \
			head += $$7; skid += $$8 } \
			END { printf "PASS lockstep: every output equal in %d seeds, %d cycles, %d core and %d cfg resets, %d scan pulses (%d cycles not compared), %d head and %d skid loads with tvalid low, %d s\n", \
				runs, cycles, core, cfg, pulses, skipped, head, skid, seconds }'
endef

# $(call lockstep_run,FOLDER,SUMMARY): shell commands that run every seed on
# one thread, LOCKSTEP_JOBS of them side by side, on FOLDER/rtl/files.f, and
# give one verdict over their logs. A seed passes only with its own passed
# line and exit status 0. SUMMARY names the variable that sums the passed
# lines and may fail on them.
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
	$($(2))
endef

lockstep: rtl-1228
	@$(LOCKSTEP_FILES) --out $(LOCKSTEP_DIR)/rtl
	@$(call lockstep_run,$(LOCKSTEP_DIR),LOCKSTEP_GRADE_SUMMARY)

# A grade copy whose skid buffer loads without s_axis_tready must fail with a
# mismatch at an output, not with a crash.
lockstep-selftest: rtl-1228
	@mkdir -p $(LOCKSTEP_SELFTEST_DIR)
	sed 's/\(assign skid_capture = .*\) & s_axis_tready;/\1;/' $(LOCKSTEP_GRADE_INGRESS) > $(LOCKSTEP_BROKEN)
	@if cmp -s $(LOCKSTEP_GRADE_INGRESS) $(LOCKSTEP_BROKEN); then \
		echo "lockstep self-test: the s_axis_tready term of skid_capture was not found"; exit 1; fi
	@$(LOCKSTEP_FILES) --out $(LOCKSTEP_SELFTEST_DIR)/rtl --replace-grade $(LOCKSTEP_GRADE_INGRESS)=$(LOCKSTEP_BROKEN)
	@if ( $(call lockstep_run,$(LOCKSTEP_SELFTEST_DIR),LOCKSTEP_GRADE_SUMMARY) ) > $(LOCKSTEP_SELFTEST_DIR)/verdict.log 2>&1; then \
		cat $(LOCKSTEP_SELFTEST_DIR)/verdict.log; echo "lockstep passed a grade whose skid buffer loads without s_axis_tready"; exit 1; fi
	@grep -q "^FAIL lockstep: [0-9]" $(LOCKSTEP_SELFTEST_DIR)/verdict.log \
		&& grep -q "^lockstep: mismatch in output [a-z_]* at cycle" $(LOCKSTEP_SELFTEST_DIR)/verdict.log \
		|| { tail -20 $(LOCKSTEP_SELFTEST_DIR)/verdict.log; echo "lockstep did not fail on a mismatch at an output"; exit 1; }
	@echo "lockstep fails the grade whose skid buffer loads without s_axis_tready: $$(grep -m 1 "^lockstep: mismatch in output" $(LOCKSTEP_SELFTEST_DIR)/verdict.log)"
	@grep "^FAIL lockstep:" $(LOCKSTEP_SELFTEST_DIR)/verdict.log

# C0 against A0
# Every output must be equal but for two exceptions of the stepping: a value
# of det_rsp_data that A0 returns as 0x8000 must come back as 0x8001, and the
# data of SAT_COUNT reads is not compared. The testbench's C0 stimulus aims at
# the clamp, and every seed must use both exceptions and expand products of
# exactly -32768 and below it. The runs are as long as the grade's: the four
# seeds took 26 s.
LOCKSTEP_C0_DIR ?= $(BUILD)/lockstep_c0
LOCKSTEP_C0_SELFTEST_DIR ?= $(BUILD)/lockstep_c0_selftest
LOCKSTEP_C0_FILES = $(PYTHON) -B checks/lockstep_files.py --a0-design design.json --grade-design design-c0.json \
	--define LOCKSTEP_C0 --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LOCKSTEP_C0_EXPAND = $(RTL_C0)/fhrx_expand.sv
LOCKSTEP_C0_BROKEN = $(LOCKSTEP_C0_SELFTEST_DIR)/fhrx_expand.sv

define LOCKSTEP_C0_SUMMARY
	grep -h "^lockstep: passed, " $(1)/seed_*.log \
		| awk -v seconds=$$seconds 'function count(label) { \
				if (match($$0, "[0-9]+ " label)) return substr($$0, RSTART, RLENGTH) + 0; \
				missing = label; exit 1 } \
			{ runs++; match($$0, "seed [0-9]+"); seed = substr($$0, RSTART + 5, RLENGTH - 5); \
				cycles += count("cycles,"); core += count("core resets"); cfg += count("cfg resets"); \
				pulses += count("scan pulses"); skipped += count("cycles not compared"); \
				exact = count("products of exactly"); below = count("below it expanded"); \
				substituted = count("values returned as"); reads = count("SAT_COUNT reads excepted"); \
				differing += count("of them differing"); \
				all_exact += exact; all_below += below; all_substituted += substituted; all_reads += reads; \
				if (!exact || !below || !substituted || !reads) unused = unused " " seed } \
			END { if (missing != "") { print "FAIL lockstep: cannot run: a passed line without " missing; exit 1 } \
				if (!runs) { print "FAIL lockstep: cannot run: no passed line"; exit 1 } \
				if (unused != "") { printf "FAIL lockstep: the C0 exceptions went unused in seeds%s (no product of -32768 or none below, no 0x8000 value returned or no SAT_COUNT read)\n", unused; exit 1 } \
				printf "PASS lockstep: every output equal but for the C0 exceptions in %d seeds, %d cycles, %d core and %d cfg resets, %d scan pulses (%d cycles not compared), %d products of exactly -32768 and %d below it, %d values returned as 0x8001 where A0 gives 0x8000, %d SAT_COUNT reads excepted (%d of them differing), %d s\n", \
					runs, cycles, core, cfg, pulses, skipped, all_exact, all_below, all_substituted, all_reads, differing, seconds }'
endef

lockstep-c0: rtl-c0
	@$(LOCKSTEP_C0_FILES) --out $(LOCKSTEP_C0_DIR)/rtl
	@$(call lockstep_run,$(LOCKSTEP_C0_DIR),LOCKSTEP_C0_SUMMARY)

# A C0 copy whose detect reads the upper byte alone, so that values from
# 0x8000 to 0x80FF all get bit 0, must fail with a mismatch at an output. A
# run of 100 cycles, which ends before any tile is read, must fail for
# exceptions left unused.
lockstep-c0-selftest: rtl-c0
	@mkdir -p $(LOCKSTEP_C0_SELFTEST_DIR)
	sed "s/most_negative = (value == 16'h8000);/most_negative = (value[15:8] == 8'h80);/" \
		$(LOCKSTEP_C0_EXPAND) > $(LOCKSTEP_C0_BROKEN)
	@if cmp -s $(LOCKSTEP_C0_EXPAND) $(LOCKSTEP_C0_BROKEN); then \
		echo "lockstep self-test: the detect of 0x8000 was not found"; exit 1; fi
	@$(LOCKSTEP_C0_FILES) --out $(LOCKSTEP_C0_SELFTEST_DIR)/rtl --replace-grade $(LOCKSTEP_C0_EXPAND)=$(LOCKSTEP_C0_BROKEN)
	@if ( $(call lockstep_run,$(LOCKSTEP_C0_SELFTEST_DIR),LOCKSTEP_C0_SUMMARY) ) > $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log 2>&1; then \
		cat $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log; echo "lockstep passed a C0 copy that sets bit 0 of 0x8002 to 0x80FF"; exit 1; fi
	@grep -q "^FAIL lockstep: [0-9]" $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log \
		&& grep -q "^lockstep: mismatch in output [a-z_]* at cycle" $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log \
		|| { tail -20 $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log; echo "lockstep did not fail on a mismatch at an output"; exit 1; }
	@echo "lockstep fails the C0 copy that sets bit 0 of 0x8002 to 0x80FF: $$(grep -m 1 "^lockstep: mismatch in output" $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log)"
	@grep "^FAIL lockstep:" $(LOCKSTEP_C0_SELFTEST_DIR)/verdict.log
	@if $(MAKE) --no-print-directory lockstep-c0 LOCKSTEP_CYCLES=100 LOCKSTEP_C0_DIR=$(LOCKSTEP_C0_SELFTEST_DIR)/short \
			> $(LOCKSTEP_C0_SELFTEST_DIR)/short.log 2>&1; then \
		cat $(LOCKSTEP_C0_SELFTEST_DIR)/short.log; echo "lockstep passed a run that used no C0 exception"; exit 1; fi
	@grep "^FAIL lockstep: the C0 exceptions went unused" $(LOCKSTEP_C0_SELFTEST_DIR)/short.log \
		|| { tail -20 $(LOCKSTEP_C0_SELFTEST_DIR)/short.log; echo "lockstep did not fail on unused exceptions"; exit 1; }
	@echo "lockstep fails the C0 copy with one more change and a run that used no C0 exception"

.PHONY: lockstep lockstep-selftest lockstep-c0 lockstep-c0-selftest
