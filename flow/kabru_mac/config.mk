# DESIGN
KABRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KABRU_FLOW := $(KABRU_ROOT)/flow/kabru_mac

export DESIGN_NAME     = kabru_mac
export DESIGN_NICKNAME = kabru_mac
export PLATFORM        = asap7

export VERILOG_FILES ?= $(addprefix $(KABRU_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(KABRU_ROOT)/designs/kabru_mac.json))
export SDC_FILE       = $(KABRU_ROOT)/constraints/kabru_mac_func.sdc

# ORFS forgets SDC_FILE after synthesis, so the clock tree hook reads it under this name.
export KABRU_FLOW_SDC = $(SDC_FILE)

# Threshold-voltage plan. LVT comes first, so flops, clock buffers, ties and taps are LVT.
# RVT serves logic off the critical paths, and SLVT only the paths that need it. The specification allows at most 35% SLVT cells, which flow/common/place_checks.tcl
# reports at every stage from placement on.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis is timed at the slow corner, and the sign-off corners are loaded from the floorplan on.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
export PWR_NETS_VOLTAGES = VDD_MAC 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow corner, so adders
# go through the Kogge-Stone map and ABC maps the rest for delay.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# FLOORPLAN
# 114.8 um by 90.2 um outline, 1.28 times as wide as tall, with 1.08 um (four rows) between die
# and core on every side. The synthesized lanes and their scan flops (5,350 um2 at the floorplan)
# fill 54% of the 112.6 um by 88.0 um core.
export DIE_AREA  = 0 0 114.804 90.18
export CORE_AREA = 1.08 1.08 113.724 89.1

export FOOTPRINT_TCL      = $(KABRU_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(KABRU_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL            = $(KABRU_FLOW)/pdn.tcl

# The partition holds no synchronizer, so every flop joins a chain.
export KABRU_SCAN_SKIP =

# PLACEMENT
# Signals stay on M2 to M6, and M7 carries only the supply straps that the top joins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Above the 54% of the core that the cells fill, so each lane stays compact.
export PLACE_DENSITY       = 0.62
export POST_GLOBAL_PLACE_TCL  = $(KABRU_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(KABRU_ROOT)/flow/common/place_checks.tcl
export KABRU_SCAN_CHAINS   = 4

# CLOCK TREE
# The port budgets count from the tree's mean arrival, so timing repair waits for the hook,
# which reads the constraints again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KABRU_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ECO
# The ECO also times sign-off's typical corner, whose views the flow does not otherwise load.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
