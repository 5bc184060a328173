TOP_PNR_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_TOP := llc_slice
TOP_BUILD ?= $(BUILD)/flow_top
TOP_CONFIG := $(LLC_ROOT)/flow/llc_slice/config.mk
TOP_SDC := $(LLC_ROOT)/constraints/llc_slice.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP_TOP).v
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/$(TOP_TOP)/base
TOP_LOGS := $(TOP_ORFS)/logs/asap7/$(TOP_TOP)/base
TOP_CHECKS := $(TOP_BUILD)/checks

# the top's layout stages run on six threads, which fit beside the bank's sign-off at eight
TOP_NUM_CORES ?= 6
TOP_ORFS_MAKE = $(MAKE) --no-print-directory -C $(LLC_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_NUM_CORES) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	BANK_ABSTRACT_DIR=$(BANK_ABSTRACT_DIR) LLC_DERATE_DIR=$(DERATE_DIR) \
	LLC_NET_LAYERS_TCL=$(LLC_ROOT)/tools/route_net_layers.tcl

TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	$(BANK_ABSTRACT_DIR)/llc_bank.lef
TOP_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(TOP_CONFIG))
TOP_BAND_HEIGHT := $(shell sed -n 's/^export LLC_BAND_HEIGHT = //p' $(TOP_CONFIG))
TOP_CHECK_ENV = MAX_ROUTING_LAYER=$(TOP_MAX_LAYER)

.PHONY: top-place top-report top-cts top-picture top-check top-check-case

TOP_HOOKS = $(addprefix $(LLC_ROOT)/flow/llc_slice/,geometry.tcl floorplan.tcl pins.tcl macros.tcl regions.tcl \
	lift_regions.tcl tapcell.tcl pdn.tcl supply.tcl scan_swap.tcl scan_stitch.tcl) \
	$(addprefix $(LLC_ROOT)/flow/common/,scan_swap.tcl dont_use.tcl)
TOP_VIEWS = $(BANK_ABSTRACT_DIR)/llc_bank.lef $(foreach corner,slow fast,$(BANK_ABSTRACT_DIR)/llc_bank_$(corner).lib \
	$(BANK_ABSTRACT_DIR)/llc_bank_latency_$(corner).txt)

# floorplan, grid and placement from the synthesized netlist, each stage saved by the flow
top-place: top-synth bank-abstract
	$(call top_stage,place,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_VIEWS) $(TOP_PNR_MK),$(TOP_STAMPS)/synth.key,\
		mkdir -p $(TOP_RESULTS) $(TOP_LOGS) && \
		cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
		cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
		$(TOP_ORFS_MAKE) do-1_synth do-floorplan do-place do-3_6_place_repair_timing && \
		cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && \
		cd $(TOP_RESULTS) && $(OPENROAD_EXE) -no_init -exit $(LLC_ROOT)/flow/common/write_def.tcl \
			> $(TOP_LOGS)/3_write_def.log 2>&1 || { tail $(TOP_LOGS)/3_write_def.log; exit 1; })

TOP_SS_LIBS = $(call corner_libs,slow) $(BANK_ABSTRACT_DIR)/llc_bank_slow.lib
TOP_FF_LIBS = $(call corner_libs,fast) $(BANK_ABSTRACT_DIR)/llc_bank_fast.lib
TOP_REPORT_ENV = REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_SDC) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LLC_DERATE_DIR=$(DERATE_DIR) SIGNOFF_MODE=func

# placed timing in func with scan_en and scan_mode at 0, setup at the slow corner and hold at the fast one,
# then the band's fill and the congestion of a short global route
top-report: top-place
	mkdir -p $(TOP_CHECKS)
	cd $(LLC_ROOT) && env $(TOP_REPORT_ENV) REPORT_LIBS="$(TOP_FF_LIBS)" SIGNOFF_ROLE=fast \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LLC_ROOT)/flow/common/report_timing.tcl \
		> $(TOP_CHECKS)/place_timing_func_fast.txt 2>&1
	cd $(LLC_ROOT) && env $(TOP_REPORT_ENV) REPORT_LIBS="$(TOP_SS_LIBS)" SIGNOFF_ROLE=slow \
		REPORTS_DIR=$(TOP_CHECKS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
		MIN_CLK_ROUTING_LAYER=M4 LLC_BAND_HEIGHT=$(TOP_BAND_HEIGHT) \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LLC_ROOT)/flow/llc_slice/report_placement.tcl \
		> $(TOP_CHECKS)/place_report_func_slow.txt 2>&1
	grep -A3 "^== slack" $(TOP_CHECKS)/place_timing_func_fast.txt
	grep -E "^band|^region|^wns|^tns|^worst|GRT-0096|^Total" $(TOP_CHECKS)/place_report_func_slow.txt

# clock tree with the top's repair hook, then its timing in func at both corners
top-cts: top-place
	$(call top_stage,cts,$(TOP_CONFIG) $(addprefix $(LLC_ROOT)/flow/llc_slice/,cts_prepare.tcl partition_trunk.tcl clock_balance.tcl cts_repair.tcl),$(TOP_STAMPS)/place.key,\
		$(TOP_ORFS_MAKE) do-cts)
	mkdir -p $(TOP_CHECKS)
	cd $(LLC_ROOT) && env $(TOP_REPORT_ENV) REPORT_ODB=$(TOP_RESULTS)/4_cts.odb REPORT_LIBS="$(TOP_SS_LIBS)" \
		SIGNOFF_ROLE=slow $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LLC_ROOT)/flow/llc_slice/report_cts.tcl \
		> $(TOP_CHECKS)/cts_timing_func_slow.txt 2>&1
	cd $(LLC_ROOT) && env $(TOP_REPORT_ENV) REPORT_ODB=$(TOP_RESULTS)/4_cts.odb REPORT_LIBS="$(TOP_FF_LIBS)" \
		SIGNOFF_ROLE=fast $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LLC_ROOT)/flow/llc_slice/report_cts.tcl \
		> $(TOP_CHECKS)/cts_timing_func_fast.txt 2>&1
	grep -A3 "^== slack" $(TOP_CHECKS)/cts_timing_func_slow.txt $(TOP_CHECKS)/cts_timing_func_fast.txt

TOP_FINAL := $(TOP_BUILD)/final
TOP_ROUTE_HOOKS = $(addprefix $(LLC_ROOT)/flow/,llc_slice/route_layers.tcl llc_slice/grt_repair.tcl llc_slice/route_trunk.tcl \
	common/port_buffers.tcl common/trunk_nets.tcl common/route_finish.tcl) $(LLC_ROOT)/tools/route_net_layers.tcl

.PHONY: top-grt top-route top-eco top-final

# global route on its own, judged before the detailed route; the last congestion report must show no overflow
top-grt: top-cts
	$(call top_stage,grt,$(TOP_CONFIG) $(TOP_ROUTE_HOOKS),$(TOP_STAMPS)/cts.key,\
		$(TOP_ORFS_MAKE) do-5_1_grt && \
		overflow=$$(awk '/^Total  / {total = $$NF} END {print total}' $(TOP_LOGS)/5_1_grt.log) && \
		echo "global route overflow: $$overflow" && test "$$overflow" = 0)

# the detailed route, then fill cells; a violation left by the router's last pass fails the stage
top-route: top-grt
	$(call top_stage,route,$(TOP_CONFIG),$(TOP_STAMPS)/grt.key,\
		$(TOP_ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
		grep -E "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1 | tee /dev/stderr | \
			grep -q -E "Number of violations = 0\.$$")

TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_SPEF ?= $(TOP_ECO)/5_4_eco.spef
TOP_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(TOP_CONFIG))
TOP_MIN_CLK_LAYER := $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER = //p' $(TOP_CONFIG))
TOP_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(TOP_CONFIG))
TOP_ECO_ENV = ECO_ODB=$(TOP_RESULTS)/5_3_fillcell.odb ECO_ODB_OUT=$(TOP_RESULTS)/5_4_eco.odb ECO_SDC=$(TOP_SDC) \
	ECO_SLOW_LIBS="$(TOP_SS_LIBS)" ECO_FAST_LIBS="$(TOP_FF_LIBS)" ECO_SPEF=$(TOP_ECO_SPEF) \
	ECO_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LLC_DERATE_DIR=$(DERATE_DIR) REPORTS_DIR=$(TOP_ECO) \
	MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_LAYER) \
	HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) LLC_NET_LAYERS_TCL=$(LLC_ROOT)/tools/route_net_layers.tcl \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

TOP_ECO_SCRIPTS = $(addprefix $(LLC_ROOT)/flow/,llc_slice/eco.tcl llc_slice/route_layers.tcl llc_slice/route_trunk.tcl \
	common/trunk_nets.tcl common/route_finish.tcl) $(LLC_ROOT)/tools/route_net_layers.tcl

# slew repair on the extracted routed layout with scan_en free, as an ECO on the router's database after
# fill; its result, 5_4_eco.odb, goes to the further rounds below, and a scan-enable pin over the
# slew limit or a violation left by the router fails the stage
top-eco: top-route
	$(call top_stage,eco,$(TOP_ECO_SCRIPTS) $(TOP_SDC) $(TOP_VIEWS),$(TOP_STAMPS)/route.key,\
		mkdir -p $(TOP_ECO) && \
		cd $(LLC_ROOT) && env $(TOP_ECO_ENV) $(OPENROAD_EXE) -no_init -threads $(TOP_NUM_CORES) -exit \
			$(LLC_ROOT)/flow/llc_slice/eco.tcl > $(TOP_LOGS)/5_4_eco.log 2>&1; status=$$?; \
		grep -E "^eco (summary|step|cells|failed)" $(TOP_LOGS)/5_4_eco.log; \
		test $$status -eq 0 && grep -q "^eco summary router violations: 0$$" $(TOP_LOGS)/5_4_eco.log)

# further correction rounds of the ECO on its own routed database, with its procedures; the result,
# 5_5_eco_resume.odb, goes to the closing stage below, and the stage fails as the ECO stage does
TOP_ECO_RESUME := $(TOP_BUILD)/eco_resume
TOP_ECO_RESUME_ENV = $(subst ECO_ODB=$(TOP_RESULTS)/5_3_fillcell.odb,ECO_ODB=$(TOP_RESULTS)/5_4_eco.odb,\
	$(subst ECO_ODB_OUT=$(TOP_RESULTS)/5_4_eco.odb,ECO_ODB_OUT=$(TOP_RESULTS)/5_5_eco_resume.odb,\
	$(subst ECO_SPEF=$(TOP_ECO_SPEF),ECO_SPEF=$(TOP_ECO_RESUME)/5_5_eco_resume.spef,\
	$(subst REPORTS_DIR=$(TOP_ECO),REPORTS_DIR=$(TOP_ECO_RESUME),$(TOP_ECO_ENV)))))

top-eco-resume: top-eco
	$(call top_stage,eco_resume,$(LLC_ROOT)/flow/llc_slice/eco_resume.tcl,$(TOP_STAMPS)/eco.key,\
		mkdir -p $(TOP_ECO_RESUME) && \
		cd $(LLC_ROOT) && env $(TOP_ECO_RESUME_ENV) $(OPENROAD_EXE) -no_init -threads $(TOP_NUM_CORES) -exit \
			$(LLC_ROOT)/flow/llc_slice/eco_resume.tcl > $(TOP_LOGS)/5_5_eco_resume.log 2>&1; status=$$?; \
		grep -E "^eco (summary|step|cells|failed)" $(TOP_LOGS)/5_5_eco_resume.log; \
		test $$status -eq 0 && grep -q "^eco summary router violations: 0$$" $(TOP_LOGS)/5_5_eco_resume.log)

# the router's own closing of routed timing on the database of the further rounds, with the ECO's
# procedures; the result is the copy 5_route.odb that the finish reads, and the stage fails as the ECO
# stage does
TOP_ECO_FINISH := $(TOP_BUILD)/eco_finish
TOP_ECO_FINISH_ENV = $(subst ECO_ODB=$(TOP_RESULTS)/5_3_fillcell.odb,ECO_ODB=$(TOP_RESULTS)/5_5_eco_resume.odb,\
	$(subst ECO_ODB_OUT=$(TOP_RESULTS)/5_4_eco.odb,ECO_ODB_OUT=$(TOP_RESULTS)/5_route.odb,\
	$(subst ECO_SPEF=$(TOP_ECO_SPEF),ECO_SPEF=$(TOP_ECO_FINISH)/5_6_eco_finish.spef,\
	$(subst REPORTS_DIR=$(TOP_ECO),REPORTS_DIR=$(TOP_ECO_FINISH),$(TOP_ECO_ENV))))) \
	LLC_ROUTED_TIMING_TCL=$(LLC_ROOT)/tools/routed_timing.tcl

.PHONY: top-eco-finish
top-eco-finish: top-eco-resume
	$(call top_stage,eco_finish,$(LLC_ROOT)/flow/llc_slice/eco_finish.tcl $(LLC_ROOT)/tools/routed_timing.tcl,$(TOP_STAMPS)/eco_resume.key,\
		mkdir -p $(TOP_ECO_FINISH) && \
		cd $(LLC_ROOT) && env $(TOP_ECO_FINISH_ENV) $(OPENROAD_EXE) -no_init -threads $(TOP_NUM_CORES) -exit \
			$(LLC_ROOT)/flow/llc_slice/eco_finish.tcl > $(TOP_LOGS)/5_6_eco_finish.log 2>&1; status=$$?; \
		grep -E "^eco (summary|step|finish|failed)|RCX-09(1[0-2]|70)" $(TOP_LOGS)/5_6_eco_finish.log; \
		test $$status -eq 0 && grep -q "^eco summary router violations: 0$$" $(TOP_LOGS)/5_6_eco_finish.log)

# the final views, with the bank's layout merged into the top's
top-final: top-eco-finish bank-final
	$(call top_stage,final,$(TOP_CONFIG) $(LLC_ROOT)/flow/llc_slice/final_report.tcl $(BANK_FINAL)/$(BANK_TOP).gds,$(TOP_STAMPS)/eco_finish.key,\
		$(TOP_ORFS_MAKE) BANK_LAYOUT_DIR=$(BANK_FINAL) do-finish do-gds && \
		mkdir -p $(TOP_FINAL) && \
		cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/$(TOP_TOP).def && \
		cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/$(TOP_TOP).gds && \
		cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/$(TOP_TOP).v)

# layout picture of the placed top for the documents
top-picture: top-place
	mkdir -p $(TOP_CHECKS) $(LLC_ROOT)/doc/images
	cd $(LLC_ROOT) && env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_place.def \
		PICTURE_PNG=$(TOP_CHECKS)/top_placed.png PICTURE_WIDTH=900 \
		$(OPENROAD) -no_init -no_splash -exit $(LLC_ROOT)/flow/common/picture.tcl > $(TOP_CHECKS)/picture.log 2>&1
	cp $(TOP_CHECKS)/top_placed.png $(LLC_ROOT)/doc/images/top_placed.png

# floorplan targets on the placed design
top-check:
	mkdir -p $(TOP_CHECKS)
	cd $(LLC_ROOT) && env CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS="$(TOP_LEFS)" $(TOP_CHECK_ENV) \
		$(OPENROAD) -no_init -no_splash -exit $(LLC_ROOT)/flow/llc_slice/check_floorplan.tcl \
		> $(TOP_CHECKS)/check_floorplan.log 2>&1 || { grep -E "FAIL|Error" $(TOP_CHECKS)/check_floorplan.log; exit 1; }
	grep -E "^PASS|^floorplan" $(TOP_CHECKS)/check_floorplan.log

# the floorplan check seen to fail on its bad input
top-check-case:
	mkdir -p $(TOP_CHECKS)
	cd $(LLC_ROOT) && env CHECK_DEF=$(LLC_ROOT)/tests/cases/flow_top_floorplan_bad/placed.def \
		CHECK_LEFS="$(TOP_LEFS)" $(TOP_CHECK_ENV) \
		$(OPENROAD) -no_init -no_splash -exit $(LLC_ROOT)/flow/llc_slice/check_floorplan.tcl \
		> $(TOP_CHECKS)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(TOP_CHECKS)/check_floorplan_bad.log | cut -d: -f1 | sort > $(TOP_CHECKS)/check_floorplan_bad.seen
	diff $(LLC_ROOT)/tests/cases/flow_top_floorplan_bad/expected.txt $(TOP_CHECKS)/check_floorplan_bad.seen

include $(LLC_ROOT)/tools/top_synth.mk
include $(LLC_ROOT)/tools/abstract.mk
