TIMING_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
TIMING_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TIMING_OUT ?= $(BUILD)/signoff_own/timing
TIMING_BAD ?= $(BUILD)/signoff_own/timing_bad
TIMING_THREADS ?= $(NUM_CORES)
# extract, extract_over_faults (layout faults kept) or estimate (a layout without routes), and only a clean
# extraction at both levels lets the flat timing pass
TIMING_BANK_WIRES ?= extract
TIMING_TOP_WIRES ?= extract

TIMING_MODES := func func_aged shift shift_aged
TIMING_ROLES := slow fast
TIMING_CHECKS := flat_timing derate_report clock_tree
TIMING_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
TIMING_RUN = $(OPENROAD_EXE) -no_init -threads $(TIMING_THREADS) -exit
TIMING_SCRIPTS := $(LLC_ROOT)/checks
TIMING_CASES := $(LLC_ROOT)/tests/cases
TIMING_BANK_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3

# arguments: output folder, database, level name, wires
define timing_parasitics
	mkdir -p $(1)
	cd $(LLC_ROOT) && env PARASITICS_ODB=$(2) PARASITICS_NETLIST=$(1)/$(3).v PARASITICS_SPEF=$(1)/$(3).spef \
		PARASITICS_FROM=$(4) PARASITICS_RULES=$(TIMING_RULES) PARASITICS_LIBS="$(call corner_libs,slow)" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(TIMING_RUN) $(TIMING_SCRIPTS)/write_parasitics.tcl > $(1)/$(3).log 2>&1 \
		|| { grep -v "RCX-0572" $(1)/$(3).log | tail -5; exit 1; }
	grep -E "^(nets with|parasitics)" $(1)/$(3).log
endef

# arguments: log file without extension, environment (last, so that a bad input can replace the libraries),
# mode, role, checks, derate folder
# the derate report expects the factors of the derate folder that bank-derates wrote, whichever folder
# the constraints read
define timing_session
	cd $(LLC_ROOT) && env SIGNOFF_MODE=$(3) SIGNOFF_ROLE=$(4) TIMING_LIBS="$(call corner_libs,$(4))" \
		LLC_DERATE_DIR=$(6) TIMING_DERATE_REFERENCE=$(DERATE_DIR) TIMING_CHECKS="$(5)" TIMING_REPORT_DIR=$(dir $(1)) \
		$(2) $(TIMING_RUN) $(TIMING_SCRIPTS)/run_timing.tcl > $(1).log 2>&1; \
	echo "$$?" > $(1).status

endef

# arguments: parasitics folder
timing_flat_env = TIMING_TOP=llc_slice TIMING_SDC=$(TOP_SDC) TIMING_CLOCK_LIMITS=1 \
	TIMING_NETLISTS="$(1)/llc_slice.v $(1)/llc_bank.v" \
	TIMING_SPEF=$(1)/llc_slice.spef TIMING_BLOCK_SPEF=$(1)/llc_bank.spef \
	TIMING_BLOCK_INSTANCES="$(TIMING_BANK_INSTANCES)"
timing_bank_env = TIMING_TOP=llc_bank TIMING_SDC=$(BANK_SDC) TIMING_CLOCK_LIMITS=0 \
	TIMING_NETLISTS=$(1)/llc_bank.v TIMING_SPEF=$(1)/llc_bank.spef
# arguments: parasitics folder, role
timing_views_env = TIMING_TOP=llc_slice TIMING_SDC=$(TOP_SDC) TIMING_CLOCK_LIMITS=0 \
	TIMING_NETLISTS=$(1)/llc_slice.v TIMING_SPEF=$(1)/llc_slice.spef \
	TIMING_BLOCK_LIBS=$(BANK_ABSTRACT_DIR)/$(BANK_TOP)_$(2).lib

TIMING_PARASITICS = $(TIMING_OUT)/parasitics
TIMING_FLAT_ENV = $(call timing_flat_env,$(TIMING_PARASITICS))
TIMING_BANK_ENV = $(call timing_bank_env,$(TIMING_PARASITICS))

# arguments: mode, role
define timing_pair
$(call timing_session,$(TIMING_OUT)/llc_slice/$(1)_$(2),$(TIMING_FLAT_ENV),$(1),$(2),$(TIMING_CHECKS),$(DERATE_DIR))
$(call timing_session,$(TIMING_OUT)/llc_bank/$(1)_$(2),$(TIMING_BANK_ENV),$(1),$(2),$(TIMING_CHECKS),$(DERATE_DIR))
endef
TIMING_SESSIONS := $(words $(foreach level,llc_slice llc_bank,$(foreach mode,$(TIMING_MODES),$(TIMING_ROLES))))

.PHONY: signoff-timing signoff-timing-bad derate-reports

# the slice flat across both levels in every mode at both corners, then the bank alone for its own
# clock tree and derate reports, and a session that ends without exit 0 fails the target
signoff-timing: bank-derates
	rm -rf $(TIMING_OUT) && mkdir -p $(TIMING_OUT)/llc_slice $(TIMING_OUT)/llc_bank
	$(call timing_parasitics,$(TIMING_PARASITICS),$(TIMING_BANK_ODB),llc_bank,$(TIMING_BANK_WIRES))
	$(call timing_parasitics,$(TIMING_PARASITICS),$(TIMING_TOP_ODB),llc_slice,$(TIMING_TOP_WIRES))
	$(foreach mode,$(TIMING_MODES),$(foreach role,$(TIMING_ROLES),$(call timing_pair,$(mode),$(role))))
	cd $(TIMING_OUT) && grep -h -E "^(FAIL|[a-z_]+ .* (PASS|FAIL)|[a-z_]+ .*no limit.*)" */*.log | tee verdicts.txt
	@cd $(TIMING_OUT) && failed=$$(grep -L -x 0 */*.status); \
	if [ -n "$$failed" ]; then echo "timing checks failed in: $$failed"; exit 1; fi; \
	if [ $$(ls */*.status | wc -l) -ne $(TIMING_SESSIONS) ]; then echo "timing checks: sessions missing"; exit 1; fi; \
	echo "timing checks: all passed"

# derate reports of the slice flat, the bank alone and the top on the bank's timing views, in every mode at
# both corners; a report that is missing or empty, or a derate not in force, fails the target
DERATE_REPORTS ?= $(BUILD)/signoff_own/derate_reports
DERATE_REPORT_PARASITICS = $(DERATE_REPORTS)/parasitics
DERATE_REPORT_LEVELS := llc_slice llc_bank llc_slice_views

# arguments: mode, role
define derate_report_set
$(call timing_session,$(DERATE_REPORTS)/llc_slice/$(1)_$(2),$(call timing_flat_env,$(DERATE_REPORT_PARASITICS)),$(1),$(2),derate_report,$(DERATE_DIR))
$(call timing_session,$(DERATE_REPORTS)/llc_bank/$(1)_$(2),$(call timing_bank_env,$(DERATE_REPORT_PARASITICS)),$(1),$(2),derate_report,$(DERATE_DIR))
$(call timing_session,$(DERATE_REPORTS)/llc_slice_views/$(1)_$(2),$(call timing_views_env,$(DERATE_REPORT_PARASITICS),$(2)),$(1),$(2),derate_report,$(DERATE_DIR))
endef

derate-reports: bank-derates
	rm -rf $(DERATE_REPORTS) && mkdir -p $(addprefix $(DERATE_REPORTS)/,$(DERATE_REPORT_LEVELS))
	$(call timing_parasitics,$(DERATE_REPORT_PARASITICS),$(TIMING_BANK_ODB),llc_bank,$(TIMING_BANK_WIRES))
	$(call timing_parasitics,$(DERATE_REPORT_PARASITICS),$(TIMING_TOP_ODB),llc_slice,$(TIMING_TOP_WIRES))
	$(foreach mode,$(TIMING_MODES),$(foreach role,$(TIMING_ROLES),$(call derate_report_set,$(mode),$(role))))
	cd $(DERATE_REPORTS) && grep -h -E "^derates_in_force|^FAIL" $(addsuffix /*.log,$(DERATE_REPORT_LEVELS)) | tee verdicts.txt
	@cd $(DERATE_REPORTS) && status=0; \
	for level in $(DERATE_REPORT_LEVELS); do for mode in $(TIMING_MODES); do for role in $(TIMING_ROLES); do \
		session=$$level/$${mode}_$${role}; \
		if [ ! -s $$level/derates_$${mode}_$${role}.rpt ]; then echo "derate report of $$session missing or empty"; status=1; fi; \
		if [ "$$(cat $$session.status 2>/dev/null)" != 0 ]; then echo "derate report of $$session failed"; status=1; fi; \
	done; done; done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "derate reports: $$(ls */derates_*.rpt | wc -l) written, every derate in force"

# the checks on the bank with bad inputs, each of which must end in exit 1 with the FAIL lines that
# tests/cases/checks_timing/expected.txt lists for it
TIMING_BAD_PARASITICS = $(TIMING_BAD)/parasitics
TIMING_BAD_ENV = TIMING_TOP=llc_bank TIMING_SDC=$(BANK_SDC) TIMING_CLOCK_LIMITS=1 \
	TIMING_NETLISTS=$(TIMING_BAD_PARASITICS)/llc_bank.v TIMING_SPEF=$(TIMING_BAD_PARASITICS)/llc_bank.spef
TIMING_BAD_CASES = $(TIMING_CASES)/checks_timing

signoff-timing-bad: bank-derates
	rm -rf $(TIMING_BAD) && mkdir -p $(TIMING_BAD)/no_origin
	$(call timing_parasitics,$(TIMING_BAD_PARASITICS),$(TIMING_BANK_ODB),llc_bank,$(TIMING_BANK_WIRES))
	$(call timing_parasitics,$(TIMING_BAD)/estimated,$(TIMING_BANK_ODB),llc_bank,estimate)
	ln -s $(TIMING_BAD_PARASITICS)/llc_bank.spef $(TIMING_BAD)/no_origin/llc_bank.spef
	$(call timing_session,$(TIMING_BAD)/setup_derate,$(TIMING_BAD_ENV),func,slow,flat_timing,$(TIMING_BAD_CASES)/setup_derate)
	$(call timing_session,$(TIMING_BAD)/hold_uncertainty_fast,$(TIMING_BAD_ENV) \
		TIMING_SDC=$(TIMING_BAD_CASES)/hold_uncertainty.sdc,func,fast,flat_timing,$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/hold_uncertainty_slow,$(TIMING_BAD_ENV) \
		TIMING_SDC=$(TIMING_BAD_CASES)/hold_uncertainty.sdc,func,slow,flat_timing,$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/setup_uncertainty_fast,$(TIMING_BAD_ENV) \
		TIMING_SDC=$(TIMING_BAD_CASES)/setup_uncertainty.sdc,func,fast,flat_timing,$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/no_hold_paths,$(TIMING_BAD_ENV) \
		TIMING_SDC=$(TIMING_BAD_CASES)/no_hold_paths.sdc,func,fast,flat_timing,$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/estimated,$(TIMING_BAD_ENV) TIMING_NETLISTS=$(TIMING_BAD)/estimated/llc_bank.v \
		TIMING_SPEF=$(TIMING_BAD)/estimated/llc_bank.spef,func,slow,flat_timing,$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/absent_spef,$(TIMING_BAD_ENV) \
		TIMING_SPEF=$(TIMING_BAD)/absent/llc_bank.spef,func,slow,$(TIMING_CHECKS),$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/no_origin,$(TIMING_BAD_ENV) \
		TIMING_SPEF=$(TIMING_BAD)/no_origin/llc_bank.spef,func,slow,$(TIMING_CHECKS),$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/no_macro_view,$(TIMING_BAD_ENV) \
		TIMING_LIBS="$(filter-out %/fakeram_256x128.lib,$(call corner_libs,slow))",func,slow,$(TIMING_CHECKS),$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/absent_derates,$(TIMING_BAD_ENV),func,slow,$(TIMING_CHECKS),$(TIMING_BAD)/absent)
	$(call timing_session,$(TIMING_BAD)/no_aging_slow,$(TIMING_BAD_ENV),func,slow,derate_report,$(TIMING_BAD_CASES)/no_aging)
	$(call timing_session,$(TIMING_BAD)/no_aging_fast,$(TIMING_BAD_ENV),func_aged,fast,derate_report,$(TIMING_BAD_CASES)/no_aging)
	$(call timing_session,$(TIMING_BAD)/slow_clock_pin,$(TIMING_BAD_ENV) \
		TIMING_SDC=$(TIMING_BAD_CASES)/slow_clock_pin.sdc,func,slow,clock_tree,$(DERATE_DIR))
	$(call timing_session,$(TIMING_BAD)/source_latency,$(TIMING_BAD_ENV) \
		TIMING_SDC=$(TIMING_BAD_CASES)/source_latency.sdc,func,slow,clock_tree,$(DERATE_DIR))
	cd $(TIMING_BAD) && for log in *.log; do \
		name=$${log%.log}; \
		if [ ! -f $$name.status ]; then continue; fi; \
		if [ "$$(cat $$name.status)" != 1 ]; then echo "$$name exit $$(cat $$name.status)" >> unexpected.txt; fi; \
		grep -h -E "^FAIL |FAIL$$" $$log | awk -v name=$$name \
			'$$1 == "FAIL" { sub(":", "", $$2); print name, $$2; next } \
			 $$1 == "parasitics" { print name, "parasitics_" $$3; next } \
			 { print name, $$1 }'; \
	done | LC_ALL=C sort -u > seen.txt
	LC_ALL=C comm -23 $(TIMING_BAD_CASES)/expected.txt $(TIMING_BAD)/seen.txt | sed 's/^/not seen: /' >> $(TIMING_BAD)/unexpected.txt
	cat $(TIMING_BAD)/seen.txt
	@if [ -s $(TIMING_BAD)/unexpected.txt ]; then cat $(TIMING_BAD)/unexpected.txt; exit 1; fi
	@echo "timing checks: every bad input failed as expected"
