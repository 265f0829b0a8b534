include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# COMPACT DERIVATIVE
# The derivative ships on the B stepping's targets, so it is laid out against revision B's
# constraints.
export SDC_FILE = $(PROJECT_DIR)/constraints/func_b.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func_b.sdc

# OUTLINE
# The die is the slot that the chip gives the derivative. The core keeps A's ring margins on the
# west and south sides and is snapped inward to the site and row grid on the others, so the
# floorplan script derives gaps, channels and the centre band from the slot.
export PRE_FLOORPLAN_TCL =
export SLOT = 2060.00 1360.00
export DIE_AREA = 0 0 2060.00 1360.00
export CORE_AREA = 20.16 22.68 2039.52 1334.34
# The synthesized cells and macros fill 53.7% of that core (specification, Compact derivative).
export SLOT_UTILIZATION = 0.537

# SPARE CELLS
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# PORT BUFFERS
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/port_buffers.tcl

# FRAME-STORE STAGES
# Each bus bit stands at one level, beside the outer row or beside the inner row, in both stages
# and in the middle gap (run 21).
export FS_STAGE_LEVELS = 1
# The repeater drives the far half of its bit, about 900 um, within the transition margin of the B
# stepping's 0.9 ns limit, so the repair adds no buffer over the macros, which the legalizer would
# move into the north channel (run 22).
export FS_BUS_REPEATER = sg13g2_buf_8
