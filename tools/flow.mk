LLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(LLC_ROOT)/build
BANK_BUILD ?= $(BUILD)/flow_bank
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
OPENROAD_EXE ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
TCLSH ?= tclsh

BANK_TOP := llc_bank
BANK_RTL ?= $(filter-out $(LLC_ROOT)/rtl/llc_slice%.v,$(wildcard $(LLC_ROOT)/rtl/*.v))
BANK_SDC := $(LLC_ROOT)/constraints/llc_bank.sdc
BANK_CONFIG := $(LLC_ROOT)/flow/llc_bank/config.mk
BANK_MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_256x32
FLOORPLAN_HOOKS := $(addprefix $(LLC_ROOT)/flow/,llc_bank/macro_place.tcl llc_bank/tapcell.tcl llc_bank/pdn.tcl common/scan_swap.tcl)
PLACE_HOOKS := $(addprefix $(LLC_ROOT)/flow/,llc_bank/pins.tcl common/scan_stitch.tcl common/write_def.tcl common/dont_use.tcl)

DERATE_DIR := $(BANK_BUILD)/derates
BANK_SYNTH := $(BANK_BUILD)/synth
BANK_ORFS := $(BANK_BUILD)/orfs
BANK_RESULTS := $(BANK_ORFS)/results/asap7/llc_bank/base
BANK_LOGS := $(BANK_ORFS)/logs/asap7/llc_bank/base
BANK_REPORTS := $(BANK_ORFS)/reports/asap7/llc_bank/base
BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_CHECKS := $(BANK_BUILD)/checks

FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

BANK_ORFS_MAKE = $(MAKE) --no-print-directory -C $(LLC_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_ORFS) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(BANK_SYNTH)/$(BANK_TOP).v DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	LLC_DERATE_DIR=$(DERATE_DIR) LLC_NET_LAYERS_TCL=$(LLC_ROOT)/tools/route_net_layers.tcl

# a stage runs again only when the content of its inputs or the key of the stage before has changed
# arguments: stage, input files, stage before, commands
define bank_stage
	@mkdir -p $(BANK_STAMPS)
	@key=$$( { cat $(if $(3),$(BANK_STAMPS)/$(3).key) /dev/null; cat $(2) | sha256sum; } | sha256sum | cut -c1-64 ); \
	if [ -f $(BANK_STAMPS)/$(1).key ] && [ "$$(cat $(BANK_STAMPS)/$(1).key)" = "$$key" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BANK_STAMPS)/$(1).key; \
		start=$$(date +%s); \
		( $(4) ) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
		echo $$key > $(BANK_STAMPS)/$(1).key; \
	fi
endef

.PHONY: bank-derates bank-synth bank-floorplan bank-place bank-timing bank-check bank-check-case bank-eqcheck ci-bank-place

bank-derates:
	$(call bank_stage,derates,$(LLC_ROOT)/constraints/derates.tcl $(wildcard $(KIT_LIB_DIR)/*FF_nldm* $(KIT_LIB_DIR)/fake*.lib),,\
		$(TCLSH) $(LLC_ROOT)/constraints/derates.tcl $(KIT_LIB_DIR) $(DERATE_DIR))

bank-synth: bank-derates
	$(call bank_stage,synth,$(BANK_RTL) $(LLC_ROOT)/tools/synth.tcl $(BANK_SDC),derates,\
		mkdir -p $(BANK_SYNTH) && cd $(LLC_ROOT) && \
		env SYNTH_TOP=$(BANK_TOP) SYNTH_OUT_DIR=$(BANK_SYNTH) SYNTH_LIB_DIR=$(KIT_LIB_DIR) \
			SYNTH_MACROS="$(BANK_MACROS)" SYNTH_RTL="$(BANK_RTL)" SYNTH_SDC=$(BANK_SDC) \
			LLC_DERATE_DIR=$(DERATE_DIR) NUM_CORES=$(NUM_CORES) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
			$(GATESYN) $(LLC_ROOT)/tools/synth.tcl > $(BANK_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(BANK_SYNTH)/synth.log; exit 1; }; \
		grep -E "FLOW-040|slvt share" $(BANK_SYNTH)/synth.log)

bank-floorplan: bank-synth
	$(call bank_stage,floorplan,$(BANK_SYNTH)/$(BANK_TOP).v $(BANK_CONFIG) $(BANK_SDC) $(FLOORPLAN_HOOKS),synth,\
		mkdir -p $(BANK_RESULTS) && \
		cp $(BANK_SYNTH)/$(BANK_TOP).v $(BANK_RESULTS)/1_2_yosys.v && \
		cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc && \
		$(BANK_ORFS_MAKE) do-1_synth do-floorplan)

bank-place: bank-floorplan
	$(call bank_stage,place,$(BANK_CONFIG) $(PLACE_HOOKS),floorplan,\
		$(BANK_ORFS_MAKE) do-place do-3_6_place_repair_timing && \
		cp $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_RESULTS)/3_place.odb && \
		cd $(BANK_RESULTS) && $(OPENROAD_EXE) -no_init -exit $(LLC_ROOT)/flow/common/write_def.tcl \
			> $(BANK_LOGS)/3_write_def.log 2>&1 || { tail $(BANK_LOGS)/3_write_def.log; exit 1; })

BANK_CTS_CONFIG := $(LLC_ROOT)/flow/llc_bank/cts.mk
BANK_ROUTE_CONFIG := $(LLC_ROOT)/flow/llc_bank/route.mk
CTS_HOOKS := $(addprefix $(LLC_ROOT)/flow/,llc_bank/cts_prepare.tcl llc_bank/cts_repair.tcl common/port_buffers.tcl)
ROUTE_HOOKS := $(addprefix $(LLC_ROOT)/flow/,llc_bank/route_layers.tcl llc_bank/route_trunk.tcl common/trunk_nets.tcl common/route_finish.tcl) \
	$(LLC_ROOT)/tools/route_net_layers.tcl
BANK_FINAL := $(BANK_BUILD)/final
BANK_CTS_MAKE = $(BANK_ORFS_MAKE) DESIGN_CONFIG=$(BANK_CTS_CONFIG)
BANK_ROUTE_MAKE = $(BANK_ORFS_MAKE) DESIGN_CONFIG=$(BANK_ROUTE_CONFIG)

.PHONY: bank-cts bank-grt bank-route bank-final

bank-cts: bank-place
	$(call bank_stage,cts,$(BANK_CTS_CONFIG) $(BANK_CONFIG) $(BANK_SDC) $(CTS_HOOKS),place,\
		$(BANK_CTS_MAKE) do-cts)

# global route on its own, so that a change is judged before the detailed route; the last
# congestion report must show no overflow
bank-grt: bank-cts
	$(call bank_stage,grt,$(BANK_ROUTE_CONFIG) $(ROUTE_HOOKS),cts,\
		$(BANK_ROUTE_MAKE) do-5_1_grt && \
		overflow=$$(awk '/^Total  / {total = $$NF} END {print total}' $(BANK_LOGS)/5_1_grt.log) && \
		echo "global route overflow: $$overflow" && test "$$overflow" = 0)

# the detailed route, then fill cells; a violation left by the router's last pass fails the stage
bank-route: bank-grt
	$(call bank_stage,route,$(BANK_ROUTE_CONFIG),grt,\
		$(BANK_ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
		grep -E "Number of violations" $(BANK_LOGS)/5_2_route.log | tail -1 | tee /dev/stderr | \
			grep -q -E "Number of violations = 0\.$$")

bank-final: bank-route
	$(call bank_stage,final,$(BANK_ROUTE_CONFIG),route,\
		$(BANK_ROUTE_MAKE) do-finish do-gds && \
		mkdir -p $(BANK_FINAL) && \
		cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL)/$(BANK_TOP).def && \
		cp $(BANK_RESULTS)/6_final.gds $(BANK_FINAL)/$(BANK_TOP).gds && \
		cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL)/$(BANK_TOP).v)

SS_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(BANK_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BANK_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CHECK_ENV = CORE_UTILIZATION=54 MAX_ROUTING_LAYER=M6 MACRO_ROWS_HALO_X=2 MACRO_ROWS_HALO_Y=2 \
	LLC_STRIP_DEPTH=50.22 LLC_TAG_LIFT=2.7 SCAN_CHAINS=16 SCAN_CHAIN_MIN=400 SCAN_CHAIN_MAX=700
BANK_DEF ?= $(BANK_RESULTS)/3_place.def

# placed timing in func at the slow corner, the constraints as signoff reads them
bank-timing: bank-place
	mkdir -p $(BANK_CHECKS)
	cd $(LLC_ROOT) && env REPORT_LIBS="$(SS_LIBS)" REPORT_ODB=$(BANK_RESULTS)/3_place.odb REPORT_SDC=$(BANK_SDC) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LLC_DERATE_DIR=$(DERATE_DIR) \
		SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LLC_ROOT)/flow/common/report_timing.tcl \
		> $(BANK_CHECKS)/place_timing_func_slow.txt 2>&1
	grep -A3 "^== slack" $(BANK_CHECKS)/place_timing_func_slow.txt

# legality, supplies and constraints of the placed design; a line that the parser does not know fails
bank-check: bank-place
	mkdir -p $(BANK_CHECKS)
	cd $(LLC_ROOT) && env CHECK_LIBS="$(SS_LIBS)" CHECK_ODB=$(BANK_RESULTS)/3_place.odb CHECK_SDC=$(BANK_SDC) \
		LLC_DERATE_DIR=$(DERATE_DIR) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LLC_ROOT)/flow/common/ci_check.tcl \
		> $(BANK_CHECKS)/ci_check.log 2>&1
	$(TCLSH) $(LLC_ROOT)/flow/common/ci_parse.tcl $(BANK_CHECKS)/ci_check.log
	! grep -n -E "^\[ERROR|^Error:" $(BANK_LOGS)/[123]_*.log
	cd $(LLC_ROOT) && env CHECK_DEF=$(BANK_DEF) CHECK_LEFS="$(PLATFORM_LEFS)" $(CHECK_ENV) \
		$(OPENROAD) -no_init -no_splash -exit $(LLC_ROOT)/flow/llc_bank/check_floorplan.tcl \
		> $(BANK_CHECKS)/check_floorplan.log 2>&1 || { grep -E "FAIL|Error" $(BANK_CHECKS)/check_floorplan.log; exit 1; }
	grep -E "^(die|channel|tag|pins|scan|floorplan)" $(BANK_CHECKS)/check_floorplan.log

# the floorplan check and the log parser seen to fail on their bad inputs
bank-check-case:
	mkdir -p $(BANK_CHECKS)
	cd $(LLC_ROOT) && env CHECK_DEF=$(LLC_ROOT)/tests/cases/flow_bank_floorplan_bad/placed.def \
		CHECK_LEFS="$(PLATFORM_LEFS)" $(CHECK_ENV) \
		$(OPENROAD) -no_init -no_splash -exit $(LLC_ROOT)/flow/llc_bank/check_floorplan.tcl \
		> $(BANK_CHECKS)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(BANK_CHECKS)/check_floorplan_bad.log | sort > $(BANK_CHECKS)/check_floorplan_bad.seen
	diff $(LLC_ROOT)/tests/cases/flow_bank_floorplan_bad/expected.txt $(BANK_CHECKS)/check_floorplan_bad.seen
	$(TCLSH) $(LLC_ROOT)/flow/common/ci_parse.tcl $(LLC_ROOT)/tests/cases/flow_bank_ci_log_bad/ci_check.log \
		> $(BANK_CHECKS)/ci_log_bad.seen; test $$? -eq 1
	diff $(LLC_ROOT)/tests/cases/flow_bank_ci_log_bad/expected.txt $(BANK_CHECKS)/ci_log_bad.seen

# the placed netlist against the rtl, scan held off and the scan outputs taken away
EQ_DIR := $(BANK_BUILD)/eqcheck
bank-eqcheck: bank-place
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(BANK_RESULTS) && $(OPENROAD_EXE) -no_init -exit $(LLC_ROOT)/flow/common/write_netlist.tcl \
		> $(EQ_DIR)/write_netlist.log 2>&1
	sed -e '/^module $(BANK_TOP)/,/);/s/scan_out,//' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(BANK_RESULTS)/3_place.v > $(EQ_DIR)/in/net.v
	cd $(LLC_ROOT) && $(GATESYN) ref --top $(BANK_TOP) $(addprefix --lib ,$(SS_LIBS)) \
		--remove-port scan_out \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(BANK_RTL) > $(EQ_DIR)/ref.log 2>&1
	cp -r $(BANK_SYNTH)/hints $(EQ_DIR)/in/hints
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(BANK_TOP)" \
		"verilog_design2_top: $(BANK_TOP)" \
		"liberty_files: [$(shell echo $(SS_LIBS) | sed -e "s/^/'/" -e "s/ /', '/g" -e "s/$$/'/")]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk]" \
		"constants: {scan_en: 0}" \
		"ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]" \
		"clock_gates: as_enables" \
		"hints: ['in/hints']" \
		"threads: $(NUM_CORES)" \
		"budget_wall_s: 1200" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status

ci-bank-place: bank-place bank-check bank-check-case bank-timing bank-eqcheck
