DROP_OUT ?= $(BUILD)/signoff_own/drop
DROP_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
DROP_POWER ?= $(POWER_OUT)
DROP_BANK_NETLIST ?= $(POWER_BANK_NETLIST)
DROP_BANK_VIEW ?= $(POWER_BANK_VIEW)
DROP_SOURCES ?= $(LLC_ROOT)/signoff/llc_slice.power.toml
DROP_THREADS := 3

DROP_ENV = DROP_LIBS="$(call corner_libs,typical) $(DROP_BANK_VIEW)" DROP_ODB=$(DROP_TOP_ODB) DROP_SDC=$(TOP_SDC) \
	DROP_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DROP_PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	DROP_VCD=$(DROP_POWER)/load.vcd DROP_SCOPE=llc_slice_tb/dut DROP_POWER_DIR=$(DROP_POWER) \
	DROP_BANK_NETLIST=$(DROP_BANK_NETLIST) LLC_DERATE_DIR=$(DERATE_DIR) SIGNOFF_MODE=func SIGNOFF_ROLE=typical

# arguments: output folder, environment
# a run passes only on exit 0 with a PASS line for each supply net
define drop_run
mkdir -p $(1) && rm -f $(1)/*.csv $(1)/drop.log && cd $(LLC_ROOT) && env $(DROP_ENV) DROP_OUT=$(1) $(2) \
		$(OPENROAD_EXE) -no_init -threads $(DROP_THREADS) -exit $(LLC_ROOT)/checks/top_drop.tcl > $(1)/drop.log 2>&1; \
	run_status=$$?; grep -E "^(FAIL|resistances|activity|macros|power of|feed points|centre|spread|u_bank|top_drop_pct)" $(1)/drop.log; \
	test $$run_status -eq 0 && test $$(grep -c -E "^top_drop_pct (VDD|VSS) \S+ limit \S+ PASS$$" $(1)/drop.log) -eq 2
endef

# arguments: case name, environment, pattern of the line that the failure must print
define drop_case
	status=0; ( $(call drop_run,$(DROP_OUT)/bad_$(1),$(2)) ) || status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '$(3)' $(DROP_OUT)/bad_$(1)/drop.log; then \
		echo "drop check failed on $(1) as it should"; \
	else \
		echo "drop check did not fail on $(1) as it should"; exit 1; \
	fi
endef

.PHONY: signoff-drop signoff-drop-bad

# the top's static drop with each bank's power spread over its supply pins, fed at the bump pads
signoff-drop:
	@$(call drop_run,$(DROP_OUT),DROP_SOURCES=$(DROP_SOURCES))

# one feed point on each rail must fail on the figure, and a bank without its power must fail as an input
signoff-drop-bad:
	@$(call drop_case,one_bump,DROP_SOURCES=$(LLC_ROOT)/tests/cases/drop_one_bump.toml,^top_drop_pct VDD \S+ limit \S+ FAIL$$)
	@mkdir -p $(DROP_OUT)/bad_no_power/power
	@$(call drop_case,no_power,DROP_SOURCES=$(DROP_SOURCES) DROP_POWER_DIR=$(DROP_OUT)/bad_no_power/power,^FAIL missing .*power_load_u_bank0.txt)
