# THREADS
# Every tool session takes the flow's NUM_CORES when make is given it, and 8 otherwise.
THREADS ?= $(or $(NUM_CORES),8)

# SYNTHESIS
SYNTH_NETLIST = $(BUILD)/synth/bartin_lde.v
SYNTH_STAGES = $(BUILD)/synth/stages

$(SYNTH_NETLIST): $(RTL) constraints/func.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth
	timeout 1800 gatesyn tools/synth.tcl $(BUILD)/synth $(LANES) $(THREADS) > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -A6 '^cells' $(BUILD)/synth/synth.log

# PLACE AND ROUTE
PNR = /usr/local/bin/laypnr
PNR_RUN = timeout 3600 $(PNR) -exit -no_init -threads $(THREADS)
FLOW_TOOLS = OPENROAD_EXE=$(PNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) 'CTS_ARGS=$(CTS_ARGS)'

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
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

define EQUIV_RUN
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	LAYOUT_ODB=$(1) LAYOUT_NETLIST=$(EQCHECK_DIR)/in/layout.v $(PNR_RUN) flow/write_netlist.tcl > $(EQCHECK_DIR)/netlist.log
	python3 tools/eqcheck_netlist.py $(EQCHECK_DIR)/in/layout.v $(EQCHECK_DIR)/in/net.v scan_out
	gatesyn ref --top bartin_lde -G LANES=$(LANES) --lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib --remove-port scan_out --threads $(THREADS) \
	    --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL) > $(EQCHECK_DIR)/ref.log 2>&1
	cp -r $(SYNTH_STAGES) $(EQCHECK_DIR)/in/st
	sed 's|PLATFORM|$(KIT)|g' tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && status=0 && timeout 3000 eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -3 $(EQCHECK_DIR)/run.log; exit $$status
endef
