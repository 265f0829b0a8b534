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
