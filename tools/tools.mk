# THREADS
# Every tool session takes the flow's NUM_CORES when make is given it, and 8 otherwise.
THREADS ?= $(or $(NUM_CORES),8)

# SYNTHESIS
SYNTH_NETLIST = $(BUILD)/synth/bartin_lde.v
SYNTH_STAGES = $(BUILD)/synth/stages

# $(1) output folder, $(2) RTL folder, $(3) constraints (the base's when left out)
define SYNTH_RUN
	mkdir -p $(1)
	SRAM=$(SRAM) timeout 1800 gatesyn tools/synth.tcl $(1) $(LANES) $(THREADS) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || (tail -20 $(1)/synth.log; exit 1)
	grep -A6 '^cells' $(1)/synth.log
endef

$(SYNTH_NETLIST): $(REVISION_A)/applied constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth,$(REVISION_A)/rtl)

# Revision C's RTL is the frozen RTL with its patch of eco/ applied, in a folder of its own.
C_SYNTH_NETLIST = $(BUILD)/synth_c/bartin_lde.v
C_SYNTH_STAGES = $(BUILD)/synth_c/stages

$(C_SYNTH_NETLIST): $(REVISION_C)/applied constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth_c,$(REVISION_C)/rtl)

# Revision D's RTL is revision C's with its own patch applied.
D_SYNTH_NETLIST = $(BUILD)/synth_d/bartin_lde.v
D_SYNTH_STAGES = $(BUILD)/synth_d/stages

$(D_SYNTH_NETLIST): $(REVISION_D)/applied constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth_d,$(REVISION_D)/rtl)

# Revision E's RTL is revision D's with its power patch, synthesized against revision B's
# constraints, whose targets it keeps.
E_SYNTH_NETLIST = $(BUILD)/synth_e/bartin_lde.v
E_SYNTH_STAGES = $(BUILD)/synth_e/stages

$(E_SYNTH_NETLIST): $(REVISION_E)/applied constraints/func_b.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth_e,$(REVISION_E)/rtl,constraints/func_b.sdc)

# The compact derivative is revision D's RTL synthesized against revision B's constraints, whose
# targets it ships on.
COMPACT_SYNTH_NETLIST = $(BUILD)/synth_compact/bartin_lde.v
COMPACT_SYNTH_STAGES = $(BUILD)/synth_compact/stages

$(COMPACT_SYNTH_NETLIST): $(REVISION_D)/applied constraints/func_b.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth_compact,$(REVISION_D)/rtl,constraints/func_b.sdc)

# Revision F is revision D's function on four 512x64 macros, synthesized against revision B's
# constraints. Its rules give SRAM as F's master, which the synthesis and equivalence runs read.
F_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
F_SYNTH_NETLIST = $(BUILD)/synth_f/bartin_lde.v
F_SYNTH_STAGES = $(BUILD)/synth_f/stages

$(F_SYNTH_NETLIST): SRAM = $(F_SRAM)
$(F_SYNTH_NETLIST): $(REVISION_F)/applied constraints/func_b.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth_f,$(REVISION_F)/rtl,constraints/func_b.sdc)

# The speed grade's netlist is the frozen RTL synthesized against its own 150 MHz constraints.
G150_SYNTH_NETLIST = $(BUILD)/synth_150/bartin_lde.v
G150_SYNTH_STAGES = $(BUILD)/synth_150/stages

$(G150_SYNTH_NETLIST): $(REVISION_A)/applied constraints/func_150.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/synth_150,$(REVISION_A)/rtl,constraints/func_150.sdc)

# PLACE AND ROUTE
PNR = /usr/local/bin/laypnr
PNR_RUN = timeout 3600 $(PNR) -exit -no_init -threads $(THREADS)
FLOW_TOOLS = OPENROAD_EXE=$(PNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) 'CTS_ARGS=$(CTS_ARGS)'

# The ECO of revision D keeps its nets to a layer range through a hook, since the router does it
# with a command of its own.
NET_LAYERS_TCL = $(CURDIR)/tools/net_layers.tcl

# CLOCK TREE
# CTS_ARGS replaces the flow's own tree settings, so the leaf fanout of 8 is given again. laypnr
# spends skew on data paths unless -max_skew bounds it, and builds the SRAM clock pins' latency
# (flow/cts.tcl) as skew only with -latency_as_skew.
CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2 -latency_as_skew

# PICTURES
# laypnr draws no picture and OpenROAD can't read its database, so OpenROAD draws from the DEF.
VIEWER = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit -threads $(THREADS)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs in in/. The reference and the netlist both lack the scan outputs.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_DIR = $(EQCHECK_DIR)
EQUIV_DIR_C = $(realpath $(BUILD))/eqcheck_c
EQUIV_DIR_D = $(realpath $(BUILD))/eqcheck_d
EQUIV_DIR_150 = $(realpath $(BUILD))/eqcheck_150
EQUIV_DIR_E = $(realpath $(BUILD))/eqcheck_e
EQUIV_DIR_COMPACT = $(realpath $(BUILD))/eqcheck_compact
EQUIV_DIR_F = $(realpath $(BUILD))/eqcheck_f
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# $(1) layout, $(2) RTL files, $(3) synthesis stages, $(4) work folder
define EQUIV_RUN
	rm -rf $(4) && mkdir -p $(4)/in
	LAYOUT_ODB=$(1) LAYOUT_NETLIST=$(4)/in/layout.v $(PNR_RUN) flow/write_netlist.tcl > $(4)/netlist.log
	python3 tools/eqcheck_netlist.py $(4)/in/layout.v $(4)/in/net.v scan_out
	gatesyn ref --top bartin_lde -G LANES=$(LANES) --lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib --remove-port scan_out --threads $(THREADS) \
	    --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1
	cp -r $(3) $(4)/in/st
	sed -e 's|PLATFORM|$(KIT)|g' -e 's|SRAM|$(SRAM)|g' tools/eqcheck_job.yaml > $(4)/job.yaml
	cd $(4) && status=0 && timeout 3000 eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -3 $(4)/run.log; exit $$status
endef
