POWER_OUT ?= $(BUILD)/signoff_own/power
POWER_BANK_NETLIST ?= $(BANK_FINAL)/llc_bank.v
POWER_TOP_NETLIST ?= $(TOP_BUILD)/final/llc_slice.v
POWER_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
POWER_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
POWER_BANK_VIEW ?= $(BANK_ABSTRACT_DIR)/llc_bank_typical.lib
POWER_CLOCK_NS := 1.25
POWER_SEED ?= 1
# a bench log that gives the windows in place of the netlist's own workload run
POWER_WINDOWS_LOG ?=
# a sed script applied to a copy of the bank netlist before simulation
POWER_BANK_EDIT ?=

POWER_SIM = poppy sim -nospecify --threads 1 --build-threads 1 --top llc_slice_tb \
	$(LLC_ROOT)/tb/llc_ref_pkg.sv $(LLC_ROOT)/tb/llc_slice_tb.sv $(POWER_TOP_NETLIST) $(POWER_OUT)/llc_bank.v \
	$(wildcard $(LLC_ROOT)/tb/models/*.v) $(POWER_OUT)/cells/*.v \
	+test=workload +seed=$(POWER_SEED) +period_ns=$(POWER_CLOCK_NS)
POWER_ENV = POWER_LIBS="$(call corner_libs,typical) $(POWER_BANK_VIEW)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	POWER_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules LLC_DERATE_DIR=$(DERATE_DIR) \
	SIGNOFF_MODE=func SIGNOFF_ROLE=typical
POWER_SESSIONS = $(foreach window,load idle,$(foreach instance,top u_bank0 u_bank1 u_bank2 u_bank3,$(window)_$(instance)))

.PHONY: signoff-power signoff-power-bad signoff-power-bad-windows signoff-power-bad-gate power-sessions

# the workload on the final netlists, its two windows dumped, then standard-cell power at the typical corner
signoff-power:
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	@for input in $(POWER_TOP_NETLIST) $(POWER_BANK_NETLIST) $(POWER_TOP_ODB) $(POWER_BANK_ODB) $(POWER_BANK_VIEW) \
		$(POWER_WINDOWS_LOG) $(POWER_BANK_EDIT); do \
		test -s $$input || { echo "FAIL missing $$input"; exit 1; }; \
	done
	@$(TCLSH) $(LLC_ROOT)/tb/gate/cell_models.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(LLC_ROOT)/tb/models \
		$(POWER_OUT)/cells
	@if [ -n "$(POWER_BANK_EDIT)" ]; then \
		sed -f $(POWER_BANK_EDIT) $(POWER_BANK_NETLIST) > $(POWER_OUT)/llc_bank.v; \
		! cmp -s $(POWER_BANK_NETLIST) $(POWER_OUT)/llc_bank.v || { echo "FAIL $(POWER_BANK_EDIT) changed nothing"; exit 1; }; \
	else \
		cp $(POWER_BANK_NETLIST) $(POWER_OUT)/llc_bank.v; \
	fi
	@start=$$(date +%s); \
	cd $(POWER_OUT) && $(POWER_SIM) > bench.log 2>&1 || { grep -v warning bench.log | tail; exit 1; }; \
	echo "workload on the netlists: $$(( $$(date +%s) - start )) s"
	@$(TCLSH) $(LLC_ROOT)/tb/gate_power/windows.tcl $(or $(POWER_WINDOWS_LOG),$(POWER_OUT)/bench.log) \
		$(POWER_CLOCK_NS) $(POWER_OUT)/windows.txt
	@start=$$(date +%s); \
	cd $(POWER_OUT) && for window in load idle; do \
		set -- $$(grep "^$$window " windows.txt); \
		$(POWER_SIM) $(LLC_ROOT)/tb/gate_power/power_dump.sv --top power_dump \
			+dump_from_ns=$$2 +dump_file=$$window.vcd -timeout $$5 --status $$window.status --status-ended \
			> $$window.log 2>&1 & \
	done; \
	wait; \
	echo "window dumps: $$(( $$(date +%s) - start )) s, $$(du -ch load.vcd idle.vcd | tail -1 | cut -f1)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 POWER_OUT=$(POWER_OUT) power-sessions || exit 1; \
	echo "power analysis: $$(( $$(date +%s) - start )) s"
	@$(TCLSH) $(LLC_ROOT)/checks/idle_power_verdict.tcl $(POWER_OUT) $(POWER_CLOCK_NS) > $(POWER_OUT)/verdict.txt; \
	status=$$?; cat $(POWER_OUT)/verdict.txt; exit $$status

# one session for each window and instance, two at a time; a session's own failure shows as a missing result
power-sessions: $(foreach session,$(POWER_SESSIONS),$(POWER_OUT)/power_$(session).txt)

$(POWER_OUT)/power_%.txt:
	@window=$$(echo $* | cut -d_ -f1); instance=$$(echo $* | cut -d_ -f2-); \
	if [ $$instance = top ]; then \
		set -- llc_slice $(POWER_TOP_ODB) $(TOP_SDC) llc_slice_tb/dut; \
	else \
		set -- llc_bank $(POWER_BANK_ODB) $(BANK_SDC) llc_slice_tb/dut/$$instance; \
	fi; \
	cd $(LLC_ROOT) && env $(POWER_ENV) POWER_LEVEL=$$1 POWER_ODB=$$2 POWER_SDC=$$3 POWER_SCOPE=$$4 \
		POWER_WINDOW=$$window POWER_DUMP=$(POWER_OUT)/$$window.vcd POWER_SPEF=$(POWER_OUT)/$*.spef POWER_RESULT=$@ \
		$(OPENROAD_EXE) -no_init -threads 1 -exit $(LLC_ROOT)/checks/idle_power.tcl > $(POWER_OUT)/power_$*.log 2>&1; \
	status=$$?; cat $@ 2>/dev/null || echo "FAIL no power for $* (exit $$status)"; \
	rm -f $(POWER_OUT)/$*.spef

# each bad input must make the check fail on the idle figure itself
POWER_BAD_RECIPE = \
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-power POWER_OUT=$(POWER_OUT)_bad_$(1) $(2) || status=$$?; \
	test $$status -ne 0 && awk '$$1 == "idle_power_pct" && $$2 > $$4 && $$5 == "FAIL" {found = 1} END {exit !found}' \
		$(POWER_OUT)_bad_$(1)/verdict.txt && echo "power check failed on $(1) as it should"

signoff-power-bad: signoff-power-bad-windows signoff-power-bad-gate

signoff-power-bad-windows:
	@$(call POWER_BAD_RECIPE,windows,POWER_WINDOWS_LOG=$(LLC_ROOT)/tests/cases/power_idle_in_load.log)

signoff-power-bad-gate:
	@$(call POWER_BAD_RECIPE,gate,POWER_BANK_EDIT=$(LLC_ROOT)/tests/cases/power_bank_gate_on.sed)
