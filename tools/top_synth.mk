TOP_SYNTH_MK := $(lastword $(MAKEFILE_LIST))
TOP_SYNTH_DIR := $(BUILD)/flow_top/synth
TOP_STAMPS := $(BUILD)/flow_top/stamps
TOP_SYNTH_SCRIPT ?= $(LLC_ROOT)/tools/synth.tcl
TOP_MACROS := fakeram7_64x256 fakeram7_256x32

# the bank's own modules stay out, its port list is read for the black box
TOP_RTL ?= $(filter-out $(LLC_ROOT)/rtl/llc_bank_%.v $(LLC_ROOT)/rtl/llc_sram_256x128.v,$(wildcard $(LLC_ROOT)/rtl/*.v))

# as bank_stage, with the top's stamps
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@key=$$( { cat $(if $(3),$(3)) /dev/null; cat $(2) | sha256sum; } | sha256sum | cut -c1-64 ); \
	if [ -f $(TOP_STAMPS)/$(1).key ] && [ "$$(cat $(TOP_STAMPS)/$(1).key)" = "$$key" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(TOP_STAMPS)/$(1).key; \
		start=$$(date +%s); \
		( $(4) ) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
		echo $$key > $(TOP_STAMPS)/$(1).key; \
	fi
endef

.PHONY: top-synth

# read_rtl takes the black box option among the file words
top-synth: bank-derates
	$(call top_stage,synth,$(TOP_RTL) $(TOP_SYNTH_SCRIPT) $(TOP_SDC) $(TOP_SYNTH_MK),$(BANK_STAMPS)/derates.key,\
		mkdir -p $(TOP_SYNTH_DIR) && cd $(LLC_ROOT) && \
		env SYNTH_TOP=$(TOP_TOP) SYNTH_OUT_DIR=$(TOP_SYNTH_DIR) SYNTH_LIB_DIR=$(KIT_LIB_DIR) \
			SYNTH_MACROS="$(TOP_MACROS)" SYNTH_RTL="-blackbox $(BANK_TOP) $(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
			LLC_DERATE_DIR=$(DERATE_DIR) NUM_CORES=$(NUM_CORES) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
			$(GATESYN) $(TOP_SYNTH_SCRIPT) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }; \
		grep -E "FLOW-040|slvt share" $(TOP_SYNTH_DIR)/synth.log; \
		! grep -q "^module $(BANK_TOP)\b" $(TOP_SYNTH_DIR)/$(TOP_TOP).v)
