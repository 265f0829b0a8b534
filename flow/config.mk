# DESIGN
export DESIGN_NAME = bartin_lde
export DESIGN_NICKNAME = bartin_lde
export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export NUM_CORES = 8

# MACROS
export SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
# The kit's SRAM Liberty limits A_DOUT to 6.4e-14 pF, below any wire, where its tables reach
# 0.064 pF, so the flow reads copies that give the tables' range. The Makefile writes them.
export SRAM_LIB_DIR = $(WORK_HOME)/kit
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

# FLOORPLAN
export BLOCK_UTILIZATION = 0.46
export BLOCK_ASPECT = 1.4
export BLOCK_MARGIN = 20

# The outline was sized at RTL freeze by outline.tcl from the synthesized area and is fixed since,
# so a netlist made after the freeze keeps the released core and die, and with them every pin.
export DIE_AREA = 0 0 2120.64 1534.68
export CORE_AREA = 20.16 22.68 2100.48 1512.00
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 5
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 3.78
export MACRO_CHANNEL = 70
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SRAM_STRIPE_WIDTH = 2.0
export SRAM_STRIPE_SPACING = 2.0
export SRAM_STRIPE_PITCH = 28.0
export SRAM_STRIPE_OFFSET = 6.0
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export FS_STAGE_REACH = 120
export BANK_REGION_DEPTH = 40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_blockages.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# TIMING REPAIR
# Hold is repaired with a margin, which leaves room for the SRAM inputs and for a later rise of
# the hold uncertainty.
export HOLD_SLACK_MARGIN = 0.1
# Slews are held 25% under their limits, so that signal nets stay under 0.9 ns.
export SLEW_MARGIN = 25

# CLOCK TREE
# Leaves drive at most 8 pins, the kit's fanout limit. The SRAM clocks arrive early on purpose,
# which meets most of their input hold without delay cells and gives the read path the same time.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SRAM_CLOCK_LEAD = 0.8

# POST-TREE REPAIR
# The tree moves the mean clock arrival, which the port budgets count from, so the constraints
# are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func.sdc

# GLOBAL ROUTE
# Each input port gets a diode beside its pin, which guards the gates behind it against the chip's
# wire to the pin, and the repair after global routing estimates vias at the kit's resistance.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# ANTENNAS
# Diodes go in after global routing and again after detailed routing, and none may be left.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# POST-ROUTE REPAIR
# Slew and hold are repaired once more on extracted wires, at each corner's wire capacitance
# (WIRE_CAP_SLOW and WIRE_CAP_FAST, from the Makefile); the antenna check follows it.
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_DIR)/fill.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
