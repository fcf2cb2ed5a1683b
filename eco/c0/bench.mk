# C0 testbench, reference model and vectors, for eco/c0/c0.mk
# The testbench and the model are copies of tb/ and model/ with the C0
# patches, made like the RTL copy. A file is replaced only when its content
# changes, so that the sign-off is not redone for new dates alone.

TB_C0 := $(BUILD)/tb_c0
MODEL_C0 := $(BUILD)/model_c0
CASES_C0 := $(BUILD)/cases_c0
TB_C0_PATCH := eco/c0/tb.patch
MODEL_C0_PATCH := eco/c0/model.patch
TB_C0_SOURCES := tb/fhrx_tb_pkg.sv tb/fhrx_tb.sv
MODEL_C0_SOURCES := model/fhrx_ref.py model/test_fhrx_ref.py
CASES_C0_FILES := $(foreach name,examples mixed,$(foreach kind,beats records tiles,$(CASES_C0)/$(name).$(kind).hex))

# $(call patched_copy,FOLDER,SOURCES,PATCH,COPY)
define patched_copy
	@mkdir -p $(4)
	@copy=$$(mktemp -d $(4).new.XXXXXX) && mkdir $$copy/$(1) && cp $(2) $$copy/$(1)/ \
		&& patch -p1 -s -d $$copy < $(3) \
		&& for file in $(notdir $(2)); do \
			cmp -s $$copy/$(1)/$$file $(4)/$$file || cp $$copy/$(1)/$$file $(4)/; done; \
		status=$$?; rm -rf $$copy; exit $$status
endef

$(addprefix $(TB_C0)/,$(notdir $(TB_C0_SOURCES))) &: $(TB_C0_SOURCES) $(TB_C0_PATCH)
	$(call patched_copy,tb,$(TB_C0_SOURCES),$(TB_C0_PATCH),$(TB_C0))

$(addprefix $(MODEL_C0)/,$(notdir $(MODEL_C0_SOURCES))) &: $(MODEL_C0_SOURCES) $(MODEL_C0_PATCH)
	$(call patched_copy,model,$(MODEL_C0_SOURCES),$(MODEL_C0_PATCH),$(MODEL_C0))

# The released vectors hold products of exactly -32768 (the examples give
# every exponent m = -256, -128, -64 and -1), so C0 writes its own.
$(CASES_C0_FILES) &: $(MODEL_C0)/fhrx_ref.py
	@mkdir -p $(CASES_C0)
	@copy=$$(mktemp -d $(CASES_C0).new.XXXXXX) && $(PYTHON) -B $(MODEL_C0)/fhrx_ref.py cases --out $$copy > /dev/null \
		&& for file in $(notdir $(CASES_C0_FILES)); do \
			cmp -s $$copy/$$file $(CASES_C0)/$$file || cp $$copy/$$file $(CASES_C0)/; done; \
		status=$$?; rm -rf $$copy; exit $$status

tb-c0: $(addprefix $(TB_C0)/,$(notdir $(TB_C0_SOURCES))) $(addprefix $(MODEL_C0)/,$(notdir $(MODEL_C0_SOURCES))) \
	$(CASES_C0_FILES)

model-test-c0: tb-c0
	$(PYTHON) -B -m pytest -q -p no:cacheprovider $(MODEL_C0)

# Test faults of the C0 testbench, for the sign-off's fault copies only. The
# C0 copy of the RTL gets the released expansion, with C0_FAULT (a patch on
# rtl/fhrx_expand.sv) applied when it is given. The file is dated 1970, so
# that the next rtl-c0 puts the patched expansion back.
C0_FAULT ?=

c0-fault: rtl-c0 tb-c0
	@if [ -n "$(C0_FAULT)" ]; then patch -s -o - rtl/fhrx_expand.sv $(C0_FAULT) > $(RTL_C0)/fhrx_expand.sv; \
		else cp rtl/fhrx_expand.sv $(RTL_C0)/fhrx_expand.sv; fi
	@touch -d @0 $(RTL_C0)/fhrx_expand.sv
	@echo "c0 fault: $(RTL_C0)/fhrx_expand.sv is the released expansion$(if $(C0_FAULT), with $(C0_FAULT))"

.PHONY: tb-c0 model-test-c0 c0-fault

include tools/bench_c0.mk
