ABSTRACT_MK := $(lastword $(MAKEFILE_LIST))
BANK_ABSTRACT_DIR := $(BANK_BUILD)/abstract
# the views come from the placed bank until the routed one exists (BANK_ABSTRACT_FROM = final)
BANK_ABSTRACT_FROM ?= place
BANK_ABSTRACT_ODB := $(if $(filter final,$(BANK_ABSTRACT_FROM)),$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/3_place.odb)
BANK_ABSTRACT_RC := $(if $(filter final,$(BANK_ABSTRACT_FROM)),ABSTRACT_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)
ABSTRACT_CORNERS := slow fast typical
ABSTRACT_TARGETS := $(addprefix bank-abstract-,$(ABSTRACT_CORNERS))

kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(sort $(wildcard \
	$(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(call kit_corner,$(1))_nldm_2*.lib*)))) \
	$(foreach macro,$(BANK_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

.PHONY: bank-abstract $(ABSTRACT_TARGETS)

bank-abstract: $(ABSTRACT_TARGETS)

# one corner loaded in each session, since with several the fast view takes the slow clock-to-output;
# the port driver goes from the constraints, since the view would count it into every arc;
# scan_en is left free so that the view keeps the shift arcs
$(ABSTRACT_TARGETS): bank-abstract-%: bank-derates
	$(call top_stage,abstract_$*,$(BANK_ABSTRACT_ODB) $(BANK_SDC) $(LLC_ROOT)/flow/common/abstract.tcl $(ABSTRACT_MK),,\
		mkdir -p $(BANK_ABSTRACT_DIR) && \
		sed '/^ *set_driving_cell /d' $(BANK_SDC) > $(BANK_ABSTRACT_DIR)/llc_bank_views_$*.sdc && \
		cd $(LLC_ROOT) && env ABSTRACT_LIBS="$(call corner_libs,$*)" ABSTRACT_ODB=$(BANK_ABSTRACT_ODB) \
			ABSTRACT_SDC=$(BANK_ABSTRACT_DIR)/llc_bank_views_$*.sdc ABSTRACT_LIBRARY=$(BANK_TOP)_$* $(BANK_ABSTRACT_RC) \
			ABSTRACT_LIB=$(BANK_ABSTRACT_DIR)/$(BANK_TOP)_$*.lib \
			ABSTRACT_LATENCY=$(BANK_ABSTRACT_DIR)/$(BANK_TOP)_latency_$*.txt \
			$(if $(filter slow,$*),ABSTRACT_LEF=$(BANK_ABSTRACT_DIR)/$(BANK_TOP).lef) \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LLC_DERATE_DIR=$(DERATE_DIR) \
			SIGNOFF_MODE=func SIGNOFF_ROLE=$* SCAN_EN_FREE=1 \
			$(OPENROAD_EXE) -no_init -threads 1 -exit $(LLC_ROOT)/flow/common/abstract.tcl \
			> $(BANK_ABSTRACT_DIR)/abstract_$*.log 2>&1 \
		|| { tail -20 $(BANK_ABSTRACT_DIR)/abstract_$*.log; exit 1; }; \
		! grep -E "^\[ERROR|^Error" $(BANK_ABSTRACT_DIR)/abstract_$*.log)
