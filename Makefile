SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

LANES ?= 14
BUILD = build/flow
RTL = rtl/lde_pkg.sv $(filter-out rtl/lde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/base
LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/base
REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/base

include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) $(FLOW_TOOLS) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow equiv early clean-flow

# SYNTHESIS
# A new netlist restarts the layout from its first stage.
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

# LAYOUT
floorplan: synth
	$(FLOW) floorplan
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl
	LAYOUT_DEF=$(RESULTS)/2_floorplan.def LAYOUT_PICTURE=$(REPORTS)/floorplan.png \
	    DENSITY_PICTURE=$(REPORTS)/floorplan_density.png $(VIEWER) flow/picture.tcl > $(LOGS)/floorplan_picture.log

place: floorplan
	$(FLOW) place
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	    LAYOUT_ODB=$(RESULTS)/$$stage.odb LAYOUT_DEF=$(RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null; \
	done
	LAYOUT_ODB=$(RESULTS)/3_place.odb $(PNR_RUN) flow/report_place.tcl > $(REPORTS)/place_timing.rpt
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PICTURE=$(REPORTS)/place.png \
	    DENSITY_PICTURE=$(REPORTS)/place_density.png $(VIEWER) flow/picture.tcl > $(LOGS)/place_picture.log
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk --legal

# CHECKS
# The CI flow stops after global placement and holds it to its constraints, macros, supplies,
# floorplan and scan targets.
ci-flow: synth
	$(FLOW) $(RESULTS)/3_3_place_gp.odb
	LAYOUT_ODB=$(RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(RESULTS)/3_3_place_gp.def $(PNR_RUN) flow/write_def.tcl
	LAYOUT_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/func.sdc CHECK_REPORTS=$(REPORTS)/checks \
	    $(PNR_RUN) flow/ci_checks.tcl | tee $(LOGS)/ci_checks.log | grep '^CHECK'
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_3_place_gp.def --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk

equiv:
	test -f $(RESULTS)/3_3_place_gp.odb || (echo "no global placement: run make ci-flow first"; exit 1)
	$(call EQUIV_RUN,$(RESULTS)/3_3_place_gp.odb)

early:
	timeout 1800 signoff run signoff/bartin_lde.toml --early $(RESULTS)/3_place.def

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
