LAYOUT_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
LAYOUT_BANK_FLOORPLAN ?= $(BANK_RESULTS)/2_floorplan.odb
LAYOUT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
LAYOUT_OUT ?= $(BUILD)/signoff_own/layout
LAYOUT_BAD := $(LAYOUT_OUT)/bad
LAYOUT_CHECKS := $(LLC_ROOT)/checks
LAYOUT_CASES := $(LLC_ROOT)/tests/cases

# the checks are single-threaded scripts on the database, so the thread count is pinned
LAYOUT_RUN = $(OPENROAD_EXE) -no_init -threads 1 -exit
LAYOUT_ENV = PARTITION_MASTER=llc_bank CHECK_LIBS="$(SS_LIBS)"
BANK_TRUNK_ENV = TRUNK_BOTTOM_LAYER=M5 TRUNK_TOP_LAYER=M6 CLOCK_PORT=clk
TOP_TRUNK_ENV = TRUNK_BOTTOM_LAYER=M6 TRUNK_TOP_LAYER=M7 CLOCK_PORT="clk pclk"

# arguments: run name, environment, check script
# a run passes only on exit 0 with a last line that ends in PASS
define layout_check
	@cd $(LLC_ROOT) && env $(LAYOUT_ENV) $(2) $(LAYOUT_RUN) $(LAYOUT_CHECKS)/$(3) > $(LAYOUT_OUT)/$(1).log 2>&1; \
	status=$$?; grep -v -E "^(read |generated-by|\[INFO|\[WARNING|  )" $(LAYOUT_OUT)/$(1).log; \
	if [ $$status -ne 0 ] || ! tail -1 $(LAYOUT_OUT)/$(1).log | grep -q -E " PASS$$"; then \
		echo "$(1): exit $$status" >> $(LAYOUT_OUT)/failed.txt; fi
endef

.PHONY: signoff-layout signoff-layout-bad signoff-placement signoff-placement-bad trunk-listing

signoff-layout:
	mkdir -p $(LAYOUT_OUT) && rm -f $(LAYOUT_OUT)/*.log $(LAYOUT_OUT)/*.txt $(LAYOUT_OUT)/*.figures
	touch $(LAYOUT_OUT)/failed.txt
	$(call layout_check,slvt_llc_bank,CHECK_ODB=$(LAYOUT_BANK_ODB) SLVT_FIGURES=$(LAYOUT_OUT)/slvt_llc_bank.figures,slvt_share.tcl)
	$(call layout_check,slvt_llc_slice,CHECK_ODB=$(LAYOUT_TOP_ODB) PARTITION_FIGURES=$(LAYOUT_OUT)/slvt_llc_bank.figures,slvt_share.tcl)
	$(call layout_check,hold_llc_bank,CHECK_ODB=$(LAYOUT_BANK_ODB),hold_buffers.tcl)
	$(call layout_check,hold_llc_slice,CHECK_ODB=$(LAYOUT_TOP_ODB),hold_buffers.tcl)
	$(call layout_check,floorplan_llc_bank_start,CHECK_ODB=$(LAYOUT_BANK_FLOORPLAN) CHECK_STAGE=start,floorplan_figures.tcl)
	$(call layout_check,floorplan_llc_bank_final,CHECK_ODB=$(LAYOUT_BANK_ODB) CHECK_STAGE=final,floorplan_figures.tcl)
	$(call layout_check,floorplan_llc_slice_final,CHECK_ODB=$(LAYOUT_TOP_ODB) CHECK_STAGE=final,floorplan_figures.tcl)
	$(call layout_check,clock_trunk_llc_bank,CHECK_ODB=$(LAYOUT_BANK_ODB) $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_OUT)/clock_trunk_llc_bank.txt,clock_trunk.tcl)
	$(call layout_check,clock_trunk_llc_slice,CHECK_ODB=$(LAYOUT_TOP_ODB) $(TOP_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_OUT)/clock_trunk_llc_slice.txt,clock_trunk.tcl)
	@if [ -s $(LAYOUT_OUT)/failed.txt ]; then echo "layout checks failed:"; cat $(LAYOUT_OUT)/failed.txt; exit 1; fi
	@echo "layout checks: all passed"

# clock-trunk listing of both levels
TRUNK_LISTING_OUT ?= $(BUILD)/signoff_own/trunk_listing

# arguments: level, database, trunk layers
define trunk_listing_level
	cd $(LLC_ROOT) && env $(LAYOUT_ENV) CHECK_ODB=$(2) $(3) TRUNK_LISTING=$(TRUNK_LISTING_OUT)/$(1).txt \
		TRUNK_TOTALS=$(TRUNK_LISTING_OUT)/totals.txt $(LAYOUT_RUN) $(LAYOUT_CHECKS)/clock_trunk.tcl \
		> $(TRUNK_LISTING_OUT)/$(1).log 2>&1; \
	status=$$?; grep -E "^(FAIL|clock_trunk) " $(TRUNK_LISTING_OUT)/$(1).log; \
	if [ $$status -ne 0 ] || ! tail -1 $(TRUNK_LISTING_OUT)/$(1).log | grep -q -E " PASS$$"; then \
		echo "$(1): exit $$status" >> $(TRUNK_LISTING_OUT)/failed.txt; fi
endef

trunk-listing:
	rm -rf $(TRUNK_LISTING_OUT) && mkdir -p $(TRUNK_LISTING_OUT) && touch $(TRUNK_LISTING_OUT)/failed.txt
	@$(call trunk_listing_level,llc_bank,$(LAYOUT_BANK_ODB),$(BANK_TRUNK_ENV))
	@$(call trunk_listing_level,llc_slice,$(LAYOUT_TOP_ODB),$(TOP_TRUNK_ENV))
	@cat $(TRUNK_LISTING_OUT)/totals.txt
	@if [ -s $(TRUNK_LISTING_OUT)/failed.txt ]; then echo "trunk listing failed:"; cat $(TRUNK_LISTING_OUT)/failed.txt; exit 1; fi
	@echo "trunk listing: both levels passed"

# arguments: case name, input database, edit script, environment of the edit
define layout_derive
	@cd $(LLC_ROOT) && env CASE_IN=$(2) CASE_OUT=$(LAYOUT_BAD)/$(1).odb $(4) $(LAYOUT_RUN) $(LAYOUT_CASES)/$(3) \
		> $(LAYOUT_BAD)/$(1)_derive.log 2>&1 || { tail -5 $(LAYOUT_BAD)/$(1)_derive.log; exit 1; }
endef

# arguments: case name, environment, check script, expected exit status, pattern of the expected last line
define layout_case
	@cd $(LLC_ROOT) && env $(LAYOUT_ENV) $(2) $(LAYOUT_RUN) $(LAYOUT_CHECKS)/$(3) > $(LAYOUT_BAD)/$(1).log 2>&1; \
	status=$$?; last=$$(tail -1 $(LAYOUT_BAD)/$(1).log); \
	if [ $$status -eq $(4) ] && echo "$$last" | grep -q -E '$(5)'; then echo "$(1): exit $$status as expected: $$last"; \
	else echo "$(1): exit $$status, not as expected: $$last" | tee -a $(LAYOUT_BAD)/unexpected.txt; fi
endef

# arguments: case name; the net that the edit moved must have a row in the off-layer column
define trunk_net_listed_off
	@net=$$(sed -n 's/^case net: //p' $(LAYOUT_BAD)/$(1)_derive.log); \
	awk -v net="$$net" '$$1 == net && $$9 != "-" {found = 1} END {exit !found}' $(LAYOUT_BAD)/$(1).txt \
		&& echo "$(1): net $$net listed off its layers" \
		|| echo "$(1): net '$$net' not listed off its layers" | tee -a $(LAYOUT_BAD)/unexpected.txt
endef

# arguments: case name, net of the clock pin; the edited gate must be the one gate reported as not reached
define trunk_gate_missed
	@gate=$$(sed -n 's/^case gate: //p' $(LAYOUT_BAD)/$(1)_derive.log); \
	count=$$(grep -c "^clock gate not reached: " $(LAYOUT_BAD)/$(1).log); \
	if [ -n "$$gate" ] && [ $$count -eq 1 ] && grep -F "clock gate not reached: $$gate (" $(LAYOUT_BAD)/$(1).log \
		| grep -q -E "clock pin on $(2)\)$$"; then echo "$(1): gate $$gate reported as not reached"; \
	else echo "$(1): gate '$$gate' not the one gate reported, $$count reported" | tee -a $(LAYOUT_BAD)/unexpected.txt; fi
endef

signoff-layout-bad:
	rm -rf $(LAYOUT_BAD) && mkdir -p $(LAYOUT_BAD) && touch $(LAYOUT_BAD)/unexpected.txt
	$(call layout_derive,slvt_swap,$(LAYOUT_BANK_ODB),layout_slvt_swap.tcl)
	$(call layout_derive,hold_rename,$(LAYOUT_BANK_ODB),layout_hold_rename.tcl)
	$(call layout_derive,start_core,$(LAYOUT_BANK_FLOORPLAN),layout_start_core.tcl)
	$(call layout_derive,channel_move,$(LAYOUT_TOP_ODB),layout_channel_move.tcl)
	$(call layout_derive,trunk_clean,$(LAYOUT_BANK_ODB),layout_trunk_rewire.tcl,CASE_KIND=clean CASE_TRUNK_LAYER=M5)
	$(call layout_derive,trunk_stray,$(LAYOUT_BANK_ODB),layout_trunk_rewire.tcl,CASE_KIND=stray CASE_TRUNK_LAYER=M5)
	$(call layout_derive,trunk_unrouted,$(LAYOUT_BANK_ODB),layout_trunk_rewire.tcl,CASE_KIND=unrouted CASE_TRUNK_LAYER=M5)
	$(call layout_derive,top_trunk_clean,$(LAYOUT_TOP_ODB),layout_trunk_rewire.tcl,CASE_KIND=clean CASE_TRUNK_LAYER=M6)
	$(call layout_derive,top_trunk_stray,$(LAYOUT_TOP_ODB),layout_trunk_rewire.tcl,CASE_KIND=stray CASE_TRUNK_LAYER=M6)
	$(call layout_derive,top_pclk_stray,$(LAYOUT_TOP_ODB),layout_trunk_rewire.tcl,CASE_KIND=stray CASE_TRUNK_LAYER=M6 CASE_CLOCK=pclk)
	$(call layout_derive,trunk_mixed,$(LAYOUT_BANK_ODB),layout_trunk_rewire.tcl,CASE_KIND=mixed CASE_TRUNK_LAYER=M5)
	$(call layout_derive,top_trunk_mixed,$(LAYOUT_TOP_ODB),layout_trunk_rewire.tcl,CASE_KIND=mixed CASE_TRUNK_LAYER=M6)
	$(call layout_derive,trunk_detached,$(LAYOUT_BANK_ODB),layout_trunk_rewire.tcl,CASE_KIND=detached CASE_TRUNK_LAYER=M5)
	$(call layout_derive,top_trunk_hidden,$(LAYOUT_TOP_ODB),layout_trunk_rewire.tcl,CASE_KIND=hidden CASE_TRUNK_LAYER=M6)
	$(call layout_case,slvt_swap,CHECK_ODB=$(LAYOUT_BAD)/slvt_swap.odb,slvt_share.tcl,1,^slvt_share_pct llc_bank [0-9.]+ limit 25 FAIL$$)
	$(call layout_case,slvt_figures,CHECK_ODB=$(LAYOUT_TOP_ODB) \
		PARTITION_FIGURES=$(LAYOUT_CASES)/layout_slvt_figures.txt,slvt_share.tcl,1,^slvt_share_pct whole unknown limit 25 FAIL$$)
	$(call layout_case,hold_rename,CHECK_ODB=$(LAYOUT_BAD)/hold_rename.odb,hold_buffers.tcl,1,^hold_buffer_area_pct llc_bank [0-9.]+ limit 10 FAIL$$)
	$(call layout_case,start_core,CHECK_ODB=$(LAYOUT_BAD)/start_core.odb \
		CHECK_STAGE=start,floorplan_figures.tcl,1,^start_utilization_pct llc_bank [0-9.]+ plan 54 tolerance 2 FAIL$$)
	$(call layout_case,channel_move,CHECK_ODB=$(LAYOUT_BAD)/channel_move.odb \
		CHECK_STAGE=final,floorplan_figures.tcl,1,^floorplan llc_slice final FAIL$$)
	@grep -q -E "^channel_um north [0-9.]+ between .* FAIL$$" $(LAYOUT_BAD)/channel_move.log || echo "channel_move: north channel not failed" >> $(LAYOUT_BAD)/unexpected.txt
	@grep -q -E "^channel_um south [0-9.]+ between .* PASS$$" $(LAYOUT_BAD)/channel_move.log || echo "channel_move: south channel not passed" >> $(LAYOUT_BAD)/unexpected.txt
	@grep -q -E "^aspect llc_slice [0-9.]+ limit 0.9 to 1.1 FAIL$$" $(LAYOUT_BAD)/channel_move.log || echo "channel_move: aspect not failed" >> $(LAYOUT_BAD)/unexpected.txt
	$(call layout_case,trunk_clean,CHECK_ODB=$(LAYOUT_BAD)/trunk_clean.odb $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/trunk_clean.txt,clock_trunk.tcl,0,gates_reached ([0-9]+) of \1 off_segments 0 unrouted_nets 0 PASS$$)
	$(call layout_case,trunk_stray,CHECK_ODB=$(LAYOUT_BAD)/trunk_stray.odb $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/trunk_stray.txt,clock_trunk.tcl,1,gates_reached ([0-9]+) of \1 off_segments 1 unrouted_nets 0 FAIL$$)
	$(call layout_case,trunk_unrouted,CHECK_ODB=$(LAYOUT_BAD)/trunk_unrouted.odb $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/trunk_unrouted.txt,clock_trunk.tcl,1,gates_reached ([0-9]+) of \1 off_segments 0 unrouted_nets 1 FAIL$$)
	$(call layout_case,top_trunk_clean,CHECK_ODB=$(LAYOUT_BAD)/top_trunk_clean.odb $(TOP_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/top_trunk_clean.txt,clock_trunk.tcl,0,gates_reached ([0-9]+) of \1 off_segments 0 unrouted_nets 0 PASS$$)
	$(call layout_case,top_trunk_stray,CHECK_ODB=$(LAYOUT_BAD)/top_trunk_stray.odb $(TOP_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/top_trunk_stray.txt,clock_trunk.tcl,1,gates_reached ([0-9]+) of \1 off_segments 1 unrouted_nets 0 FAIL$$)
	$(call layout_case,top_pclk_stray,CHECK_ODB=$(LAYOUT_BAD)/top_pclk_stray.odb $(TOP_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/top_pclk_stray.txt,clock_trunk.tcl,1,gates_reached ([0-9]+) of \1 off_segments 1 unrouted_nets 0 FAIL$$)
	$(call layout_case,trunk_mixed,CHECK_ODB=$(LAYOUT_BAD)/trunk_mixed.odb $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/trunk_mixed.txt,clock_trunk.tcl,1,gates_reached ([0-9]+) of \1 off_segments 1 unrouted_nets 0 FAIL$$)
	$(call trunk_net_listed_off,trunk_mixed)
	$(call layout_case,top_trunk_mixed,CHECK_ODB=$(LAYOUT_BAD)/top_trunk_mixed.odb $(TOP_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/top_trunk_mixed.txt,clock_trunk.tcl,1,gates_reached ([0-9]+) of \1 off_segments 1 unrouted_nets 0 FAIL$$)
	$(call trunk_net_listed_off,top_trunk_mixed)
	$(call layout_case,trunk_detached,CHECK_ODB=$(LAYOUT_BAD)/trunk_detached.odb $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/trunk_detached.txt,clock_trunk.tcl,1,gates_reached [0-9]+ of [0-9]+ off_segments 0 unrouted_nets 0 FAIL$$)
	$(call trunk_gate_missed,trunk_detached,no net)
	$(call layout_case,top_trunk_hidden,CHECK_ODB=$(LAYOUT_BAD)/top_trunk_hidden.odb $(TOP_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/top_trunk_hidden.txt,clock_trunk.tcl,1,gates_reached [0-9]+ of [0-9]+ off_segments 0 unrouted_nets 0 FAIL$$)
	$(call trunk_gate_missed,top_trunk_hidden,case_clock_and_out)
	$(call layout_case,missing_slvt,CHECK_ODB=$(LAYOUT_BAD)/missing.odb,slvt_share.tcl,1,FAIL$$)
	$(call layout_case,missing_hold,CHECK_ODB=$(LAYOUT_BAD)/missing.odb,hold_buffers.tcl,1,FAIL$$)
	$(call layout_case,missing_floorplan,CHECK_ODB=$(LAYOUT_BAD)/missing.odb CHECK_STAGE=final,floorplan_figures.tcl,1,FAIL$$)
	$(call layout_case,missing_trunk,CHECK_ODB=$(LAYOUT_BAD)/missing.odb $(BANK_TRUNK_ENV) \
		TRUNK_LISTING=$(LAYOUT_BAD)/missing.txt,clock_trunk.tcl,1,FAIL$$)
	@if [ -s $(LAYOUT_BAD)/unexpected.txt ]; then echo "bad-input cases not as expected:"; cat $(LAYOUT_BAD)/unexpected.txt; exit 1; fi
	@echo "bad-input cases: every check failed as expected"

# the router's own design-rule check over each level's whole final layout, where the sign-off command's
# routing item on the top reports markers that depend on its area (the case below); a short laid into
# the bank's database must fail it, and so must a missing database
.PHONY: signoff-routing signoff-routing-bad
signoff-routing:
	mkdir -p $(LAYOUT_OUT) && rm -f $(LAYOUT_OUT)/failed.txt && touch $(LAYOUT_OUT)/failed.txt
	$(call layout_check,route_drc_llc_bank,CHECK_ODB=$(LAYOUT_BANK_ODB) CHECK_REPORT=$(LAYOUT_OUT)/route_drc_llc_bank.rpt,route_drc.tcl)
	$(call layout_check,route_drc_llc_slice,CHECK_ODB=$(LAYOUT_TOP_ODB) CHECK_REPORT=$(LAYOUT_OUT)/route_drc_llc_slice.rpt,route_drc.tcl)
	@if [ -s $(LAYOUT_OUT)/failed.txt ]; then cat $(LAYOUT_OUT)/failed.txt; exit 1; fi

signoff-routing-bad:
	mkdir -p $(LAYOUT_BAD) && rm -f $(LAYOUT_BAD)/unexpected.txt && touch $(LAYOUT_BAD)/unexpected.txt
	$(call layout_case,route_drc_short,CHECK_ODB=$(LAYOUT_BANK_ODB) CHECK_SHORT=1 \
		CHECK_REPORT=$(LAYOUT_BAD)/route_drc_short.rpt,route_drc.tcl,1,^route_drc llc_bank FAIL$$)
	$(call layout_case,route_drc_missing,CHECK_ODB=$(LAYOUT_BAD)/missing.odb \
		CHECK_REPORT=$(LAYOUT_BAD)/route_drc_missing.rpt,route_drc.tcl,1,FAIL$$)
	@if [ -s $(LAYOUT_BAD)/unexpected.txt ]; then cat $(LAYOUT_BAD)/unexpected.txt; exit 1; fi

# legality of each level's final placement, where the sign-off command's own item stops
signoff-placement:
	mkdir -p $(LAYOUT_OUT) && rm -f $(LAYOUT_OUT)/failed.txt && touch $(LAYOUT_OUT)/failed.txt
	$(call layout_check,legal_llc_bank,CHECK_ODB=$(LAYOUT_BANK_ODB),placement_legal.tcl)
	$(call layout_check,legal_llc_slice,CHECK_ODB=$(LAYOUT_TOP_ODB),placement_legal.tcl)
	@if [ -s $(LAYOUT_OUT)/failed.txt ]; then cat $(LAYOUT_OUT)/failed.txt; exit 1; fi

signoff-placement-bad:
	mkdir -p $(LAYOUT_BAD) && rm -f $(LAYOUT_BAD)/unexpected.txt && touch $(LAYOUT_BAD)/unexpected.txt
	$(call layout_case,legal_overlap,CHECK_ODB=$(LAYOUT_BANK_ODB) CHECK_OVERLAP=1,placement_legal.tcl,1,^placement_legal llc_bank FAIL$$)
	$(call layout_case,legal_missing,CHECK_ODB=$(LAYOUT_BAD)/missing.odb,placement_legal.tcl,1,FAIL$$)
	@if [ -s $(LAYOUT_BAD)/unexpected.txt ]; then cat $(LAYOUT_BAD)/unexpected.txt; exit 1; fi

# the placement check's fault on a fence member above a gap between rows, reproduced on a small case and
# its variants, with the timer that the sign-off command calls (openroad on the path) and with the router;
# a table of results, and a failure only where a run gives no result line
REPRODUCE_CASE := $(LAYOUT_CASES)/placement_fence_row_gap
REPRODUCE_OUT := $(LAYOUT_OUT)/reproduce
OPEN_TIMER_EXE ?= openroad
.PHONY: placement-reproduce
placement-reproduce:
	rm -rf $(REPRODUCE_OUT) && mkdir -p $(REPRODUCE_OUT)
	grep -v "^#" $(REPRODUCE_CASE)/fence_gap.def > $(REPRODUCE_OUT)/fence_gap.def
	sed '/^REGIONS/,/^END REGIONS/d;/^GROUPS/,/^END GROUPS/d' $(REPRODUCE_OUT)/fence_gap.def > $(REPRODUCE_OUT)/no_fence.def
	awk '/^ROW row_3 /{print; for (k = 4; k < 10; k++) printf "ROW row_%d asap7sc7p5t 0 %d %s DO 200 BY 1 STEP 54 0 ;\n", k, k * 270, (k % 2) ? "FS" : "N"; next} 1' \
		$(REPRODUCE_OUT)/fence_gap.def > $(REPRODUCE_OUT)/no_gap.def
	sed 's/PLACED ( 1080 2700 )/PLACED ( 7020 2700 )/' $(REPRODUCE_OUT)/no_gap.def > $(REPRODUCE_OUT)/outside_fence.def
	awk '/^ROW row_3 /{print; for (k = 4; k < 10; k++) if (k < 6 || k > 8) printf "ROW row_%d asap7sc7p5t 0 %d %s DO 200 BY 1 STEP 54 0 ;\n", k, k * 270, (k % 2) ? "FS" : "N"; next} 1' \
		$(REPRODUCE_OUT)/fence_gap.def > $(REPRODUCE_OUT)/short_gap.def
	awk '/^ROW row_3 /{print; for (k = 4; k < 10; k++) printf "ROW row_%d asap7sc7p5t 5400 %d %s DO 100 BY 1 STEP 54 0 ;\n", k, k * 270, (k % 2) ? "FS" : "N"; next} 1' \
		$(REPRODUCE_OUT)/fence_gap.def > $(REPRODUCE_OUT)/gap_elsewhere.def
	@cd $(REPRODUCE_OUT) && missing=0; \
	for case in fence_gap no_fence no_gap short_gap gap_elsewhere outside_fence; do \
		for tool in $(OPEN_TIMER_EXE) $(OPENROAD_EXE); do \
			log=$${case}_$$(basename $$tool).log; \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CASE_DEF=$$case.def timeout 300 \
				$$tool -no_splash -no_init -threads 1 -exit $(REPRODUCE_CASE)/check_placement.tcl > $$log 2>&1; \
			status=$$?; result=$$(grep "^RESULT" $$log); \
			if [ -z "$$result" ]; then result="no result (exit $$status)"; missing=1; fi; \
			printf "%-14s %-8s %s\n" $$case $$(basename $$tool) "$$result" | tee -a table.txt; \
		done; \
	done; \
	exit $$missing

# the routing check's markers on the top, reproduced on a window cut from the routed top of run
# top_route_12: two nets whose M3, from a via of one cut to a via of the next, is one rectangle. The
# checker of the timer that the sign-off command calls (openroad on the path) and that of the router are
# each run over a wide area and over a narrow one inside it that holds both nets; a table of results,
# and a failure only where a run gives no result line
ROUTE_REPRODUCE_CASE := $(LAYOUT_CASES)/route_checker_window
ROUTE_REPRODUCE_OUT := $(LAYOUT_OUT)/route_reproduce
.PHONY: routing-reproduce
routing-reproduce:
	rm -rf $(ROUTE_REPRODUCE_OUT) && mkdir -p $(ROUTE_REPRODUCE_OUT)
	@cd $(ROUTE_REPRODUCE_OUT) && missing=0; \
	for box in "wide 112000 315000 116000 320000" "narrow 113400 315900 114600 318900"; do \
		set -- $$box; name=$$1; shift; \
		for tool in $(OPEN_TIMER_EXE) $(OPENROAD_EXE); do \
			log=$${name}_$$(basename $$tool).log; \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CASE_DEF=$(ROUTE_REPRODUCE_CASE)/window.def CASE_BOX="$$*" \
				CASE_REPORT=$${name}_$$(basename $$tool).rpt timeout 300 \
				$$tool -no_splash -no_init -threads 1 -exit $(ROUTE_REPRODUCE_CASE)/check_route.tcl > $$log 2>&1; \
			status=$$?; result=$$(grep "^RESULT" $$log); \
			if [ -z "$$result" ]; then result="no result (exit $$status)"; missing=1; fi; \
			printf "%-7s %-8s %s\n" $$name $$(basename $$tool) "$$result" | tee -a table.txt; \
		done; \
	done; \
	exit $$missing
