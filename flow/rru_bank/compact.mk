# Hash bank, compact derivative (flow variant compact): release 1.1's RTL laid out again at 70%
# utilization in a smaller outline

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
# Release 1.1's RTL is the frozen RTL with the ECO's patch, in the patched tree beside the
# project (make eco-tree). Its netlist is the ECO's synthesis of that tree at 1.176 ns.
COMPACT_TREE ?= $(PROJECT_DIR)/build/eco/tree
export VERILOG_FILES = $(sort $(wildcard $(COMPACT_TREE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(COMPACT_TREE)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rru_bank_compact.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export COMPACT_CONFIG = $(BANK_FLOW_DIR)/compact.mk

# Floorplan
# The outline comes from the netlist, as in the release, at the derivative's utilization.
export BANK_UTILIZATION = 0.70

# Macros
# The release's arrangement, with channels sized by the pin edges that open into them, the hold
# room sized from the hold cells that the release placed at the macro pins, and guide regions
# for the compare halves.
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/compact_macros.tcl
export HOOK_HELPERS = $(BANK_FLOW_DIR)/macro_place.tcl

# Placement
# Macros and halos do not shrink, so the rows left hold the cells at 55.5% at global placement
# (37.6% in the release), and repair brought them to 60.2% at global route in the first compact
# placement. The target density is set just above that figure, so global placement spreads the
# cells as evenly as they will stand after repair, and the guided groups may gather to it.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rru_top/release_regions.tcl
