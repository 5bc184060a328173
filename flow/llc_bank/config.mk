export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank
export PLATFORM = asap7

LLC_BANK_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
LLC_COMMON_FLOW := $(abspath $(LLC_BANK_FLOW)/../common)
LLC_BANK_FLOW := $(abspath $(LLC_BANK_FLOW))
LLC_ROOT := $(abspath $(LLC_BANK_FLOW)/../..)

# inputs
export SDC_FILE = $(LLC_ROOT)/constraints/llc_bank.sdc
export LLC_MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(LLC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LLC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# timing view of the flow
export SIGNOFF_MODE = func
export SIGNOFF_ROLE = slow
export SIGNOFF_CORNER = SS
export SCAN_EN_FREE = 1
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.8036
export CORE_MARGIN = 1.08
export LLC_STRIP_DEPTH = 50.22
export LLC_DATA_ROW = 84
export LLC_TAG_COLUMN = 42
export LLC_TAG_LIFT = 2.7
export LLC_META_COLUMN = 18
export LLC_CHECK_COLUMN = 10
export POST_FLOORPLAN_TCL = $(LLC_COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LLC_BANK_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LLC_BANK_FLOW)/tapcell.tcl
export PDN_TCL = $(LLC_BANK_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# pins and scan
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(LLC_BANK_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LLC_COMMON_FLOW)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LLC_COMMON_FLOW)/dont_use.tcl
