include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SPEED GRADE
export SDC_FILE = $(PROJECT_DIR)/constraints/func_150.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func_150.sdc

# OUTLINE
# The grade takes the released block's place in the chip, so its core and die are the released
# ones and are not sized from its own netlist.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 2120.64 1534.68
export CORE_AREA = 20.16 22.68 2100.48 1512.00

# SPARE CELLS
# The grade is a base-layer database, so it carries its spare-cell islands from its first layout.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
