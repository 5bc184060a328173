SIM ?= poppy
SIM_THREADS ?= 2
SIM_OUT ?= $(BUILD)/signoff_own/sim
SIM_BANK_NETLIST ?= $(BANK_FINAL)/llc_bank.v
SIM_TOP_NETLIST ?= $(TOP_BUILD)/final/llc_slice.v
SIM_TOP_NETLISTS ?= $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST)
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_OUT)/cells
SIM_TB := $(LLC_ROOT)/tb/gate
SIM_CASES := $(LLC_ROOT)/tests/cases
SIM_MODELS = $(wildcard $(LLC_ROOT)/tb/models/*.v)
SIM_LIBRARY = $(SIM_CELLS)/*.v $(SIM_MODELS)

# four states from X, cells without their timing
SIM_TIMEOUT ?= 1800
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads 1

.PHONY: signoff-scan signoff-scan-bank signoff-scan-top signoff-reset signoff-reset-bank signoff-reset-top
.PHONY: signoff-reset-rtl signoff-sim-bad sim-cells

# run-time copies of the kit's cell models, one for each threshold voltage
sim-cells:
	rm -rf $(SIM_CELLS)
	$(TCLSH) $(SIM_TB)/cell_models.tcl $(SIM_KIT_MODELS) $(LLC_ROOT)/tb/models $(SIM_CELLS)

# arguments: output folder, top module, netlists, chain count, testbench, instances that hold 16 chains each
define sim_scan
	@rm -rf $(1) && mkdir -p $(1)
	@for netlist in $(3); do test -s $$netlist || { echo "FAIL no netlist $$netlist"; exit 1; }; done
	@start=$$(date +%s); \
	env TRACE_LEFS="$(PLATFORM_LEFS)" TRACE_NETLISTS="$(3)" TRACE_TOP=$(2) TRACE_OUT=$(1)/chains.txt \
		TRACE_INSTANCES="$(6)" TRACE_INSTANCE_CHAINS=16 \
		TRACE_CHAINS="$$(seq -s ' ' 0 $$(( $(4) - 1 )))" \
		$(OPENROAD_EXE) -no_init -threads $(SIM_THREADS) -exit $(SIM_TB)/trace_chains.tcl > $(1)/trace.log 2>&1; \
	trace_status=$$?; \
	grep -E "^(FAIL chain|FAIL clock gate|scan flops|trace:)" $(1)/trace.log; \
	cd $(1) && $(SIM_RUN) --top $(5) $(SIM_TB)/$(5).sv $(SIM_TB)/scan_shift_check.sv $(3) $(SIM_LIBRARY) \
		+chains=$(1)/chains.txt > $(1)/sim.log 2>&1; \
	sim_status=$$?; \
	grep -E "^(FAIL|scan shift:)" $(1)/sim.log | head -40; \
	echo "$(2) scan: trace exit $$trace_status, simulation exit $$sim_status, $$(( $$(date +%s) - start )) s"; \
	test $$trace_status -eq 0 -a $$sim_status -eq 0 && grep -q "^trace: PASS" $(1)/trace.log && \
		grep -q "^scan shift: PASS" $(1)/sim.log
endef

# arguments: output folder, netlists, testbench
define sim_reset
	@rm -rf $(1) && mkdir -p $(1)
	@for netlist in $(2); do test -s $$netlist || { echo "FAIL no netlist $$netlist"; exit 1; }; done
	@start=$$(date +%s); \
	cd $(1) && $(SIM_RUN) --top $(3) $(SIM_TB)/$(3).sv $(2) $(SIM_LIBRARY) > $(1)/sim.log 2>&1; \
	sim_status=$$?; \
	grep -E "^(FAIL|sweep|control|reset:)" $(1)/sim.log; \
	echo "$(3): simulation exit $$sim_status, $$(( $$(date +%s) - start )) s"; \
	test $$sim_status -eq 0 && grep -q "^reset: PASS" $(1)/sim.log
endef

# every chain of the bank, then the top's own chains and the banks' chains through the top
signoff-scan: signoff-scan-bank signoff-scan-top

signoff-scan-bank: sim-cells
	$(call sim_scan,$(SIM_OUT)/scan_bank,llc_bank,$(abspath $(SIM_BANK_NETLIST)),16,bank_scan_tb)

signoff-scan-top: sim-cells
	$(call sim_scan,$(SIM_OUT)/scan_top,llc_slice,$(abspath $(SIM_TOP_NETLISTS)),76,slice_scan_tb,u_bank0 u_bank1 u_bank2 u_bank3)

# no control output unknown after the resets, on the bank alone and on the top with its banks
signoff-reset: signoff-reset-bank signoff-reset-top

signoff-reset-bank: sim-cells
	$(call sim_reset,$(SIM_OUT)/reset_bank,$(abspath $(SIM_BANK_NETLIST)),bank_reset_tb)

signoff-reset-top: sim-cells
	$(call sim_reset,$(SIM_OUT)/reset_top,$(abspath $(SIM_TOP_NETLISTS)),slice_reset_tb)

# the same reset check on the RTL, for a quick look before a layout exists
signoff-reset-rtl: sim-cells
	$(call sim_reset,$(SIM_OUT)/reset_rtl,$(wildcard $(LLC_ROOT)/rtl/*.v),slice_reset_tb)

# each bad netlist is made from a copy of the good one, and its check must fail on the named line
SIM_BAD := $(SIM_OUT)/bad
SIM_MAKE = $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))

# arguments: netlists, top module, edited netlist, case, its settings
define sim_edit
	env EDIT_LEFS="$(PLATFORM_LEFS)" EDIT_NETLISTS="$(1)" EDIT_TOP=$(2) EDIT_OUT=$(SIM_BAD)/$(3).v $(5) \
		$(OPENROAD_EXE) -no_init -threads $(SIM_THREADS) -exit $(SIM_CASES)/$(4).tcl > $(SIM_BAD)/$(3).log 2>&1
endef

signoff-sim-bad: sim-cells
	rm -rf $(SIM_BAD) && mkdir -p $(SIM_BAD)
	$(call sim_edit,$(abspath $(SIM_BANK_NETLIST)),llc_bank,bank_si_open,sim_scan_si_open,EDIT_CHAIN=5 EDIT_DEPTH=200)
	$(call sim_edit,$(abspath $(SIM_BANK_NETLIST)),llc_bank,bank_gate_enable_open,sim_scan_gate_enable_open)
	$(call sim_edit,$(abspath $(SIM_BANK_NETLIST)),llc_bank,bank_valid_unreset,sim_reset_valid_unreset,EDIT_PORT=rsp_valid)
	$(call sim_edit,$(abspath $(SIM_TOP_NETLISTS)),llc_slice,top_si_open,sim_scan_si_open,EDIT_CHAIN=75 EDIT_DEPTH=100)
	$(call sim_edit,$(abspath $(SIM_TOP_NETLISTS)),llc_slice,top_valid_unreset,sim_reset_valid_unreset,EDIT_PORT=mesh_rsp_valid)
	grep -h "^edit:" $(SIM_BAD)/*.log
	! $(SIM_MAKE) signoff-scan-bank SIM_BANK_NETLIST=$(SIM_BAD)/bank_si_open.v SIM_OUT=$(SIM_BAD)/si_open
	test "$$(grep "^FAIL chain" $(SIM_BAD)/si_open/scan_bank/sim.log | cut -d: -f1)" = "FAIL chain 5"
	! $(SIM_MAKE) signoff-scan-top SIM_TOP_NETLISTS=$(SIM_BAD)/top_si_open.v SIM_OUT=$(SIM_BAD)/si_open
	test "$$(grep "^FAIL chain" $(SIM_BAD)/si_open/scan_top/sim.log | cut -d: -f1)" = "FAIL chain 75"
	! $(SIM_MAKE) signoff-scan-bank SIM_BANK_NETLIST=$(SIM_BAD)/bank_gate_enable_open.v \
		SIM_OUT=$(SIM_BAD)/gate_enable_open
	grep -q "^FAIL clock gate" $(SIM_BAD)/gate_enable_open/scan_bank/trace.log
	grep -q "^FAIL chain" $(SIM_BAD)/gate_enable_open/scan_bank/sim.log
	! $(SIM_MAKE) signoff-reset-bank SIM_BANK_NETLIST=$(SIM_BAD)/bank_valid_unreset.v \
		SIM_OUT=$(SIM_BAD)/valid_unreset
	grep -q "^FAIL rsp_valid is x" $(SIM_BAD)/valid_unreset/reset_bank/sim.log
	! $(SIM_MAKE) signoff-reset-top SIM_TOP_NETLISTS=$(SIM_BAD)/top_valid_unreset.v \
		SIM_OUT=$(SIM_BAD)/valid_unreset
	grep -q "^FAIL mesh_rsp_valid is x" $(SIM_BAD)/valid_unreset/reset_top/sim.log
	@echo "bad inputs: every case failed its check"
