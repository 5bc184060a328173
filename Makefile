BUILD := $(abspath build)
SIGNOFF ?= signoff
CI_OUT := build/ci

include tools/flow.mk
include tools/top_pnr.mk
include tools/checks_timing.mk
include tools/checks_layout.mk
include tools/checks_sim.mk
include tools/checks_power.mk
include tools/checks_drop.mk
include tools/handoff.mk
include model/model.mk

.PHONY: all bench ci ci-flow ci-function ci-early-bank ci-early-top signoff pictures clean

all: ci

# testbench on the rtl, with the lock and the design description
bench:
	$(SIGNOFF) run signoff/llc_slice.toml --only lock,design,bench --out $(CI_OUT)/bench

# continuous integration: the function checks with mutants, the bank through placement with its checks
# and equivalence, and the constraints of both levels before routing
# the two halves run side by side as serial makes, because the layout flow's own makefile must not run
# its stages in parallel
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_job=$$!; \
	flow_status=0; $(MAKE) --no-print-directory ci-flow || flow_status=$$?; \
	function_status=0; wait $$function_job || function_status=$$?; \
	cat $(CI_OUT)/function.log; \
	echo "function checks: exit $$function_status, layout chain: exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0

ci-flow: ci-bank-place ci-early-bank ci-early-top

ci-function:
	$(SIGNOFF) run signoff/llc_slice.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/llc_bank.toml --only lock,design --out $(CI_OUT)/bank_function

ci-early-bank: bank-place
	$(SIGNOFF) run signoff/llc_bank.toml -j $(NUM_CORES) --early $(BANK_RESULTS)/3_place.def --out $(CI_OUT)/bank_early

# the top's early run reads the bank's views, written from its placed database
ci-early-top: bank-place
	$(MAKE) --no-print-directory bank-abstract top-synth
	$(SIGNOFF) run signoff/llc_slice.toml -j $(NUM_CORES) --early $(TOP_NETLIST) --out $(CI_OUT)/top_early

# sign-off from a clean checkout: the bank to its layout and views, the top on the routed bank's views, the
# sign-off command on each level in every mode, then the project's own checks and their bad inputs; every
# part runs, and the target fails if any part failed. The bank's sign-off (about 1 h 45 min) runs beside
# the top's flow (about 1 h 20 min) and the own checks (about 35 min), which read only the bank's layout
# and views; the top's sign-off waits for both, since its levels item reads the bank's report, and has
# the machine to itself. SIGNOFF_FLAGS=--release runs both levels against the release bars.
SIGNOFF_BANK_CORES ?= 8
SIGNOFF_TOP_CORES ?= 12
SIGNOFF_FLAGS ?=
OWN_CHECKS := signoff-timing derate-reports signoff-layout trunk-listing signoff-placement signoff-routing signoff-scan signoff-reset \
	signoff-power signoff-drop
OWN_BAD_CASES := signoff-timing-bad signoff-layout-bad signoff-placement-bad signoff-routing-bad signoff-sim-bad signoff-power-bad signoff-drop-bad
signoff:
	status=0; \
	$(MAKE) --no-print-directory bank-final || status=1; \
	rm -f $(BUILD)/signoff_llc_bank.rc; \
	{ $(SIGNOFF) run signoff/llc_bank.toml -j $(SIGNOFF_BANK_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_llc_bank.log 2>&1; \
		echo $$? > $(BUILD)/signoff_llc_bank.rc; } & \
	$(MAKE) --no-print-directory BANK_ABSTRACT_FROM=final top-final || status=1; \
	for target in $(OWN_CHECKS) $(OWN_BAD_CASES); do \
		$(MAKE) --no-print-directory BANK_ABSTRACT_FROM=final $$target || { echo "$$target failed"; status=1; }; \
	done; \
	wait; cat $(BUILD)/signoff_llc_bank.log; \
	test "$$(cat $(BUILD)/signoff_llc_bank.rc 2>/dev/null)" = 0 || status=1; \
	$(SIGNOFF) run signoff/llc_slice.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/ci $(BUILD)/flow_bank $(BUILD)/flow_top $(BUILD)/model $(BUILD)/signoff_own $(BUILD)/handoff $(BUILD)/handoff_work

# layout pictures for the documents, from the placed and the final DEF of each level
PICTURE_LEFS = $(PLATFORM_LEFS)
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl
pictures:
	mkdir -p doc/images
	env PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BANK_RESULTS)/3_place.def \
		PICTURE_PNG=doc/images/bank_placed.png PICTURE_WIDTH=600 $(PICTURE_RUN)
	env PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BANK_FINAL)/$(BANK_TOP).def \
		PICTURE_PNG=doc/images/bank_routed.png PICTURE_WIDTH=600 $(PICTURE_RUN)
	env PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_FINAL)/$(TOP_TOP).def \
		PICTURE_PNG=doc/images/top_routed.png PICTURE_WIDTH=900 $(PICTURE_RUN)
