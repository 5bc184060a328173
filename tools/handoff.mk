HANDOFF_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_BANK_GDS ?= $(BANK_FINAL)/$(BANK_TOP).gds
HANDOFF_TOP_GDS ?= $(TOP_FINAL)/$(TOP_TOP).gds
HANDOFF_BANK_VIEWS ?= $(BANK_ABSTRACT_DIR)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= 2
# the layout runs that made the databases, for the manifest (bank_route_4 top_route_4, say)
HANDOFF_RUNS ?=
HANDOFF_RULES ?= $(TIMING_RULES)

HANDOFF_MODES := func func_aged shift shift_aged
HANDOFF_ROLES := slow fast
HANDOFF_CORNERS := slow fast typical
HANDOFF_TOOL = $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS := $(LLC_ROOT)/flow/common
HANDOFF_CHECK = $(TCLSH) $(HANDOFF_SCRIPTS)/handoff_check.tcl
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_FAILED = $(HANDOFF_WORK)/failed.txt
HANDOFF_TOP_LEFS = $(PLATFORM_LEFS) $(HANDOFF_OUT)/abstract/$(BANK_TOP).lef

# arguments: step name, environment, script
# a step that ends without exit 0 or prints an error is listed as failed, and the later steps still run
define handoff_step
	@start=$$(date +%s); cd $(LLC_ROOT) && env $(2) $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/$(3) > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; if grep -q -E "^\[ERROR|^Error" $(HANDOFF_LOGS)/$(1).log; then status=1; fi; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/times.txt; \
	if [ $$status -ne 0 ]; then grep -E "^(\[ERROR|Error|FAIL)" $(HANDOFF_LOGS)/$(1).log | head -5; \
		echo "$(1): exit $$status, see $(HANDOFF_LOGS)/$(1).log" >> $(HANDOFF_FAILED); fi

endef

# arguments: name of the check, check command
define handoff_verify
	@$(2) > $(HANDOFF_LOGS)/check_$(1).log 2>&1 || echo "check $(1): see $(HANDOFF_LOGS)/check_$(1).log" >> $(HANDOFF_FAILED)
	@grep -E "^(FAIL|check|liberty)" $(HANDOFF_LOGS)/check_$(1).log | head -20

endef

# arguments: folder of the bank's views, file for the faults
# the views must come from the routed database, and the timer must have seen its extraction (LPN-0014 says
# that a plain extract_parasitics reached no timing, so the arcs carry no wire delay unless a parasitics
# file written from it is read after it)
define handoff_views_origin
	for corner in $(HANDOFF_CORNERS); do \
		log=$(1)/abstract_$$corner.log; \
		if [ ! -s $$log ]; then echo "bank views $$corner: no log $$log" >> $(2); continue; fi; \
		grep -q -E "^read \S+/6_final\.odb" $$log || echo "bank views $$corner: not written from a 6_final.odb" >> $(2); \
		if ! awk '/LPN-0014|STA-9772/ {bad = 1} /^read [^ ]+\.spef / {bad = 0} END {exit bad}' $$log; then \
			echo "bank views $$corner: timed without the wires of the extraction (LPN-0014 in $$log)" >> $(2); fi; \
	done

endef

# arguments: level, database, extra libraries, constraints, mode, role
# the session reads the level's own SPEF, so that the reference pins are chosen on the parasitics handed over
define handoff_sdc
$(call handoff_step,sdc_$(1)_$(5)_$(6),HANDOFF_LIBS="$(call corner_libs,$(6)) $(3)" HANDOFF_ODB=$(2) \
	HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(1)_$(6).spef HANDOFF_SDC=$(4) HANDOFF_SDC_OUT=$(HANDOFF_OUT)/sdc/$(1)_$(5)_$(6).sdc \
	SIGNOFF_MODE=$(5) SIGNOFF_ROLE=$(6) LLC_DERATE_DIR=$(DERATE_DIR),handoff_sdc.tcl)
endef

# arguments: corner
# one corner in each session, with the port drivers taken out and scan_en free, as for the bank's views
define handoff_abstract
	@sed '/^ *set_driving_cell /d' $(TOP_SDC) > $(HANDOFF_WORK)/$(TOP_TOP)_views_$(1).sdc
$(call handoff_step,abstract_$(TOP_TOP)_$(1),HANDOFF_LIBS="$(call corner_libs,$(1)) $(HANDOFF_OUT)/abstract/$(BANK_TOP)_$(1).lib" \
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(TOP_TOP)_$(1).spef \
	HANDOFF_SDC=$(HANDOFF_WORK)/$(TOP_TOP)_views_$(1).sdc \
	HANDOFF_LIBRARY=$(TOP_TOP)_$(1) HANDOFF_LIB=$(HANDOFF_OUT)/abstract/$(TOP_TOP)_$(1).lib \
	$(if $(filter slow,$(1)),HANDOFF_LEF=$(HANDOFF_OUT)/abstract/$(TOP_TOP).lef \
		HANDOFF_UNLOADED=$(HANDOFF_OUT)/abstract/$(TOP_TOP)_unloaded_inputs.txt) \
	SIGNOFF_MODE=func SIGNOFF_ROLE=$(1) SCAN_EN_FREE=1 LLC_DERATE_DIR=$(DERATE_DIR),handoff_abstract.tcl)
endef

HANDOFF_LEVELS := $(BANK_TOP) $(TOP_TOP)
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds netlist/$(level).v netlist/$(level)_physical.v \
		$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef abstract/$(level)_$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),sdc/$(level)_$(mode)_$(role).sdc)) \
		abstract/$(level).lef scan/$(level)_scan.txt) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),sdc/$(BANK_TOP)_budgets_$(mode)_$(role).txt))
HANDOFF_SOURCES = $(HANDOFF_BANK_ODB) $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_GDS) $(HANDOFF_TOP_GDS) \
	$(HANDOFF_BANK_VIEWS)/$(BANK_TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/$(BANK_TOP)_$(corner).lib)

.PHONY: handoff handoff-bad

# the hand-off views of both levels from their final databases, in one folder with a manifest; every step
# runs, and the target fails at the end if a step failed or a view is missing, empty or fails its check
handoff:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF_OUT)/,gds netlist spef sdc abstract scan) $(HANDOFF_LOGS)
	touch $(HANDOFF_FAILED) $(HANDOFF_WORK)/times.txt
	@$(HANDOFF_CHECK) present $(HANDOFF_SOURCES) > $(HANDOFF_LOGS)/check_sources.log 2>&1 \
		|| { cat $(HANDOFF_LOGS)/check_sources.log; echo "sources: missing or empty" >> $(HANDOFF_FAILED); }

	@echo "gds and the bank's views"
	-cp $(HANDOFF_BANK_GDS) $(HANDOFF_OUT)/gds/$(BANK_TOP).gds
	-cp $(HANDOFF_TOP_GDS) $(HANDOFF_OUT)/gds/$(TOP_TOP).gds
	-cp $(HANDOFF_BANK_VIEWS)/$(BANK_TOP).lef $(HANDOFF_OUT)/abstract/
	-cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/$(BANK_TOP)_$(corner).lib) $(HANDOFF_OUT)/abstract/
	@$(call handoff_views_origin,$(HANDOFF_BANK_VIEWS),$(HANDOFF_FAILED))

	@echo "netlists and parasitics"
	$(call handoff_step,level_$(BANK_TOP),HANDOFF_ODB=$(HANDOFF_BANK_ODB) HANDOFF_LEVEL=$(BANK_TOP) \
		HANDOFF_NETLIST_DIR=$(HANDOFF_OUT)/netlist HANDOFF_RC_RULES=$(HANDOFF_RULES) \
		HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(BANK_TOP)_slow.spef,handoff_level.tcl)
	$(call handoff_step,level_$(TOP_TOP),HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LEVEL=$(TOP_TOP) \
		HANDOFF_NETLIST_DIR=$(HANDOFF_OUT)/netlist HANDOFF_RC_RULES=$(HANDOFF_RULES) \
		HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(TOP_TOP)_slow.spef,handoff_level.tcl)
	-for level in $(HANDOFF_LEVELS); do for corner in fast typical; do \
		cp $(HANDOFF_OUT)/spef/$${level}_slow.spef $(HANDOFF_OUT)/spef/$${level}_$$corner.spef; done; done

	@echo "constraints of each mode and corner, and the bank's budgets"
	$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),\
		$(call handoff_sdc,$(BANK_TOP),$(HANDOFF_BANK_ODB),,$(BANK_SDC),$(mode),$(role))))
	$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),\
		$(call handoff_sdc,$(TOP_TOP),$(HANDOFF_TOP_ODB),$(HANDOFF_OUT)/abstract/$(BANK_TOP)_$(role).lib,$(TOP_SDC),$(mode),$(role))))
	@for mode in $(HANDOFF_MODES); do for role in $(HANDOFF_ROLES); do \
		$(TCLSH) $(HANDOFF_SCRIPTS)/handoff_budgets.tcl $(HANDOFF_OUT)/sdc/$(BANK_TOP)_$${mode}_$${role}.sdc \
			$(HANDOFF_OUT)/sdc/$(BANK_TOP)_budgets_$${mode}_$${role}.txt >> $(HANDOFF_LOGS)/budgets.log 2>&1 \
		|| echo "budgets $$mode $$role: see $(HANDOFF_LOGS)/budgets.log" >> $(HANDOFF_FAILED); done; done

	@echo "the slice's timing views and abstract"
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_abstract,$(corner)))

	@echo "scan chains"
	$(call handoff_step,scan_$(BANK_TOP),SCAN_LEFS="$(PLATFORM_LEFS)" SCAN_NETLIST=$(HANDOFF_OUT)/netlist/$(BANK_TOP).v \
		SCAN_TOP=$(BANK_TOP) SCAN_TABLE=$(HANDOFF_OUT)/scan/$(BANK_TOP)_scan.txt,handoff_scan.tcl)
	$(call handoff_step,scan_$(TOP_TOP),SCAN_LEFS="$(HANDOFF_TOP_LEFS)" SCAN_NETLIST=$(HANDOFF_OUT)/netlist/$(TOP_TOP).v \
		SCAN_TOP=$(TOP_TOP) SCAN_TABLE=$(HANDOFF_OUT)/scan/$(TOP_TOP)_scan.txt \
		SCAN_PARTITION_TABLE=$(HANDOFF_OUT)/scan/$(BANK_TOP)_scan.txt,handoff_scan.tcl)
	@grep -h "^scan " $(HANDOFF_LOGS)/scan_*.log

	@echo "checks of the views"
	$(call handoff_verify,present,$(HANDOFF_CHECK) present $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS)))
	$(call handoff_verify,sdc,$(HANDOFF_CHECK) sdc $(addprefix $(HANDOFF_OUT)/,$(filter %.sdc,$(HANDOFF_VIEWS))))
	$(call handoff_verify,liberty_$(BANK_TOP),$(HANDOFF_CHECK) liberty \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/abstract/$(BANK_TOP)_$(corner).lib))
	$(call handoff_verify,liberty_$(TOP_TOP),$(HANDOFF_CHECK) liberty \
		-unloaded $(HANDOFF_OUT)/abstract/$(TOP_TOP)_unloaded_inputs.txt \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/abstract/$(TOP_TOP)_$(corner).lib))

	@echo "notes and manifest"
	@$(TCLSH) $(HANDOFF_SCRIPTS)/handoff_notes.tcl $(HANDOFF_OUT)/NOTES.txt $(HANDOFF_RULES) $(HANDOFF_FAILED) \
		$(HANDOFF_BANK_ODB) $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_VIEWS)
	@cd $(HANDOFF_OUT) && { \
		echo "commit $$(git -C $(LLC_ROOT) describe --always --dirty)"; \
		echo "runs $(if $(HANDOFF_RUNS),$(HANDOFF_RUNS),not named)"; \
		echo "layout tool $(notdir $(OPENROAD_EXE)) $$($(OPENROAD_EXE) -version 2>/dev/null | head -1)"; \
		echo; echo "sources"; \
		for file in $(HANDOFF_SOURCES); do \
			if [ -f $$file ]; then echo "$$(stat -L -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $$file"; \
			else echo "missing $$file"; fi; done; \
		echo; echo "views"; \
		find . -type f ! -name MANIFEST.txt | LC_ALL=C sort | while read -r file; do \
			echo "$$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $${file#./}"; done; \
		} > MANIFEST.txt
	@cat $(HANDOFF_WORK)/times.txt | awk '{sum += $$(NF-1)} END {print "layout sessions: " NR ", " sum " s"}'
	@if [ -s $(HANDOFF_FAILED) ]; then echo "hand-off views incomplete or failed:"; cat $(HANDOFF_FAILED); exit 1; fi
	@echo "hand-off views: all written and checked, in $(HANDOFF_OUT)"

# each check of the views on a bad input must fail: a chain opened in the bank's netlist, constraints that
# still source a script, a timing view without clock arcs, a missing and an empty view, and bank views that
# name the placed database or were timed without the extraction
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_CASES := $(LLC_ROOT)/tests/cases

# arguments: case name, command, pattern that its output must hold
define handoff_case
	@$(2) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '$(3)' $(HANDOFF_BAD)/$(1).log; then echo "$(1): failed as expected"; \
	else echo "$(1): exit $$status, not as expected" | tee -a $(HANDOFF_BAD)/unexpected.txt; fi

endef

handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views/placed $(HANDOFF_BAD)/views/unextracted
	touch $(HANDOFF_BAD)/unexpected.txt
	cd $(LLC_ROOT) && env EDIT_LEFS="$(PLATFORM_LEFS)" EDIT_NETLISTS=$(HANDOFF_OUT)/netlist/$(BANK_TOP).v EDIT_TOP=$(BANK_TOP) \
		EDIT_OUT=$(HANDOFF_BAD)/$(BANK_TOP)_si_open.v EDIT_CHAIN=5 EDIT_DEPTH=200 \
		$(HANDOFF_TOOL) $(HANDOFF_CASES)/sim_scan_si_open.tcl > $(HANDOFF_BAD)/si_open_edit.log 2>&1
	$(call handoff_case,scan_si_open,env SCAN_LEFS="$(PLATFORM_LEFS)" SCAN_NETLIST=$(HANDOFF_BAD)/$(BANK_TOP)_si_open.v \
		SCAN_TOP=$(BANK_TOP) SCAN_TABLE=$(HANDOFF_BAD)/si_open_scan.txt $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_scan.tcl,^FAIL chain 5: )
	@grep -q -E "^5 +scan_in\[5\] +scan_out\[5\] +clk +199 +\S+ +open$$" $(HANDOFF_BAD)/si_open_scan.txt \
		|| echo "scan_si_open: chain 5 not listed as open after 199 flops" | tee -a $(HANDOFF_BAD)/unexpected.txt
	$(call handoff_case,sdc_sourced,$(HANDOFF_CHECK) sdc $(HANDOFF_CASES)/handoff_sourced.sdc,depends on a script or the environment)
	$(call handoff_case,budgets_sourced,$(TCLSH) $(HANDOFF_SCRIPTS)/handoff_budgets.tcl $(HANDOFF_CASES)/handoff_sourced.sdc \
		$(HANDOFF_BAD)/budgets.txt,not understood)
	$(call handoff_case,liberty_no_arcs,$(HANDOFF_CHECK) liberty $(HANDOFF_CASES)/handoff_no_arcs.lib,output \S+ has no arc from a clock)
	@: > $(HANDOFF_BAD)/empty.v
	$(call handoff_case,views_absent,$(HANDOFF_CHECK) present $(HANDOFF_BAD)/absent.v,absent.v: missing)
	$(call handoff_case,views_empty,$(HANDOFF_CHECK) present $(HANDOFF_BAD)/empty.v,empty.v: empty)
	@for corner in $(HANDOFF_CORNERS); do \
		sed -e 's|/6_final\.odb|/3_place.odb|' -e '/LPN-0014/d' $(HANDOFF_BANK_VIEWS)/abstract_$$corner.log \
			> $(HANDOFF_BAD)/views/placed/abstract_$$corner.log; \
		{ sed '/LPN-0014/d' $(HANDOFF_BANK_VIEWS)/abstract_$$corner.log; \
			echo "[INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction."; \
		} > $(HANDOFF_BAD)/views/unextracted/abstract_$$corner.log; done
	@$(call handoff_views_origin,$(HANDOFF_BAD)/views/placed,$(HANDOFF_BAD)/views_placed.txt)
	@$(call handoff_views_origin,$(HANDOFF_BAD)/views/unextracted,$(HANDOFF_BAD)/views_unextracted.txt)
	@test "$$(grep -c "not written from a 6_final.odb$$" $(HANDOFF_BAD)/views_placed.txt)" = 3 \
		-a "$$(wc -l < $(HANDOFF_BAD)/views_placed.txt)" = 3 \
		&& echo "views_placed: failed as expected" \
		|| echo "views_placed: not as expected" | tee -a $(HANDOFF_BAD)/unexpected.txt
	@test "$$(grep -c "timed without the wires" $(HANDOFF_BAD)/views_unextracted.txt)" = 3 \
		-a "$$(wc -l < $(HANDOFF_BAD)/views_unextracted.txt)" = 3 \
		&& echo "views_unextracted: failed as expected" \
		|| echo "views_unextracted: not as expected" | tee -a $(HANDOFF_BAD)/unexpected.txt
	@if [ -s $(HANDOFF_BAD)/unexpected.txt ]; then cat $(HANDOFF_BAD)/unexpected.txt; exit 1; fi
	@echo "bad inputs: every check of the views failed as expected"
