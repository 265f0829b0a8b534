include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# REVISION E
# Revision E keeps the B stepping's targets, so it is laid out against revision B's constraints.
export SDC_FILE = $(PROJECT_DIR)/constraints/func_b.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func_b.sdc

# OUTLINE
# Revision E drops into the released block's place in the chip, so its core and die are the
# released ones and are not sized from its own netlist.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 2120.64 1534.68
export CORE_AREA = 20.16 22.68 2100.48 1512.00

# SPARE CELLS
# Revision E is a base-layer database, so it carries its spare-cell islands from its first layout.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# PORT BUFFERS
# A load left on an input port's net beside its buffer is moved behind the buffer before the
# diodes are added and the port's net is frozen.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/port_buffers.tcl
