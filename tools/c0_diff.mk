# B0's netlist against C0's in the equivalence checker, for eco/c0/c0.mk

C0_DIFF_BASE ?= build/fhrx_b0/7_eco.v
C0_DIFF_NETLIST ?= build/fhrx_c0/8_eco.v
C0_DIFF_POINTS := eco/c0/diff_points.txt
C0_DIFF_WORK ?= $(BUILD)/c0_diff
C0_DIFF_WALL ?= 1800
C0_DIFF = EQCHECK="$(EQUIV)" $(PYTHON) -B tools/c0_diff.py --points $(C0_DIFF_POINTS) \
	--threads $(THREADS) --wall $(C0_DIFF_WALL)

# The netlists are not prerequisites, so that a missing one fails the check
# instead of starting the ECO.
c0-diff:
	@start=$$(date +%s); \
	$(C0_DIFF) --base $(C0_DIFF_BASE) --netlist $(C0_DIFF_NETLIST) --work $(C0_DIFF_WORK); \
	echo "c0_diff: $(C0_DIFF_BASE) against $(C0_DIFF_NETLIST) in $$(( $$(date +%s) - start )) s"

# The check must fail on a C0 copy whose clamp also sets bit 1 of one value,
# naming that register input alone, on a C0 netlist equal to the base, and on
# a missing netlist. The bad copy is synthesized and compared with A0's
# synthesized netlist.
C0_DIFF_BAD := $(BUILD)/c0_diff_bad
C0_DIFF_FAULT := tests/faults/c0/diff_extra_bit.patch
C0_DIFF_FAULT_POINT := u_unpack.u_expand.data1[177]
C0_DIFF_A0 := $(BUILD)/synth/fhrx.v
C0_DIFF_BAD_RTL = $(addprefix $(C0_DIFF_BAD)/rtl/,$(notdir $(RTL_SOURCES)))

c0-diff-selftest: rtl-c0 $(C0_DIFF_A0)
	@rm -rf $(C0_DIFF_BAD) && mkdir -p $(C0_DIFF_BAD)/rtl $(C0_DIFF_BAD)/synth
	@cp $(RTL_C0)/*.sv $(C0_DIFF_BAD)/rtl/
	@patch -p1 -s -d $(C0_DIFF_BAD) < $(C0_DIFF_FAULT)
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/fhrx_func.sdc $(SYNTH) tools/synth.tcl $(C0_DIFF_BAD)/synth \
		$(PARAMETERS) $(C0_DIFF_BAD_RTL) > $(C0_DIFF_BAD)/synth/synth.log 2>&1 \
		|| { tail -20 $(C0_DIFF_BAD)/synth/synth.log; exit 1; }
	@if $(C0_DIFF) --base $(C0_DIFF_A0) --netlist $(C0_DIFF_BAD)/synth/fhrx.v --work $(C0_DIFF_BAD)/extra \
			> $(C0_DIFF_BAD)/extra.txt 2>&1; then \
		cat $(C0_DIFF_BAD)/extra.txt; echo "c0_diff passed a netlist with one more bit changed"; exit 1; fi
	@grep -qxF "FAIL c0_diff: 1 unexpected point differs: $(C0_DIFF_FAULT_POINT)" $(C0_DIFF_BAD)/extra.txt \
		&& [ "$$(grep -c "^FAIL" $(C0_DIFF_BAD)/extra.txt)" = 1 ] \
		|| { cat $(C0_DIFF_BAD)/extra.txt; echo "c0_diff did not name $(C0_DIFF_FAULT_POINT) alone"; exit 1; }
	@if $(C0_DIFF) --base $(C0_DIFF_A0) --netlist $(C0_DIFF_A0) --work $(C0_DIFF_BAD)/same \
			> $(C0_DIFF_BAD)/same.txt 2>&1; then \
		cat $(C0_DIFF_BAD)/same.txt; echo "c0_diff passed a C0 netlist equal to the base"; exit 1; fi
	@grep -q "^FAIL c0_diff: 50 expected points are equal" $(C0_DIFF_BAD)/same.txt \
		|| { cat $(C0_DIFF_BAD)/same.txt; echo "c0_diff did not fail on the 50 points left equal"; exit 1; }
	@if $(C0_DIFF) --base $(C0_DIFF_A0) --netlist $(C0_DIFF_BAD)/none.v --work $(C0_DIFF_BAD)/none \
			> $(C0_DIFF_BAD)/none.txt 2>&1; then \
		cat $(C0_DIFF_BAD)/none.txt; echo "c0_diff passed a missing netlist"; exit 1; fi
	@grep -q "^FAIL c0_diff: cannot run: no C0 netlist" $(C0_DIFF_BAD)/none.txt \
		|| { cat $(C0_DIFF_BAD)/none.txt; echo "c0_diff did not fail on a missing netlist"; exit 1; }
	@grep -h "^c0_diff: \|^FAIL" $(C0_DIFF_BAD)/extra.txt $(C0_DIFF_BAD)/same.txt $(C0_DIFF_BAD)/none.txt | cut -c 1-200
	@echo "c0_diff fails one more bit changed, the C0 change missing and a missing netlist"

.PHONY: c0-diff c0-diff-selftest
