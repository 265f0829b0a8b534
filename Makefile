SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

LANES ?= 12
BUILD = build/flow
RTL = rtl/lde_pkg.sv $(filter-out rtl/lde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/base
LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/base
REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/base
REVISION_A = build/revision_a
REVISION_C = build/revision_c
REVISION_D = build/revision_d
REVISION_E = build/revision_e
REVISION_F = build/revision_f

include tools/tools.mk
include scripts/checks.mk

# Sign-off extracts the slow corner at 12% more and the fast corner at 12% less wire capacitance
# than nominal. The flow's repair after routing and its final reports do the same.
WIRE_CAP = WIRE_CAP_SLOW=1.12 WIRE_CAP_FAST=0.88

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) $(FLOW_TOOLS) $(WIRE_CAP) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final gds doc-picture views eco eco-views ci-flow equiv early clean-flow bench ci signoff \
    revision-a revision-c synth-c eco-c eco-c-views revision-d synth-d eco-d eco-d-views mask-compare mask-probe revision-e \
    revision-f bench-f

# SRAM VIEWS
# The flow reads copies of the SRAM's Liberty in which A_DOUT may drive the range of its tables.
KIT_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/kit/$(SRAM)_$(corner).lib)

$(BUILD)/kit/%.lib: $(KIT)/lib/%.lib
	mkdir -p $(@D)
	sed '/bus(A_DOUT)/,/pin(A_DOUT/ s/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	grep -q 'max_capacitance : "0.064"' $@

# SYNTHESIS
# A new netlist restarts the layout from its first stage.
synth: $(RESULTS)/1_2_yosys.v $(KIT_LIBS)

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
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
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_SDC=constraints/func.sdc $(PNR_RUN) flow/report_place.tcl \
	    > $(REPORTS)/place_timing.rpt
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PICTURE=$(REPORTS)/place.png \
	    DENSITY_PICTURE=$(REPORTS)/place_density.png $(VIEWER) flow/picture.tcl > $(LOGS)/place_picture.log
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk --legal

CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func.sdc LAYOUT_ODB=$(RESULTS)/$(1).odb SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

# CLOCK TREE
# The tree is reported one corner a session, as sign-off reads it.
cts: place
	$(FLOW) cts
	LAYOUT_ODB=$(RESULTS)/4_cts.odb LAYOUT_DEF=$(RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	for corner in slow fast typ; do \
	    $(call CORNER_REPORT,4_cts) LAYOUT_CORNER=$$corner $(PNR_RUN) flow/report_tree.tcl > $(REPORTS)/cts_tree_$$corner.rpt; \
	done
	grep -h '^TREE' $(REPORTS)/cts_tree_*.rpt
	grep -A3 '^tns' $(LOGS)/4_1_cts.log

# ROUTING
# Global route is judged from its congestion table, timing and picture before detailed routing.
route: cts
	$(FLOW) $(RESULTS)/5_1_grt.odb
	LAYOUT_ODB=$(RESULTS)/5_1_grt.odb LAYOUT_DEF=$(RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DEF=$(RESULTS)/5_1_grt.def LAYOUT_PICTURE=$(REPORTS)/global_route.png \
	    DENSITY_PICTURE=$(REPORTS)/global_route_density.png CONGESTION_PICTURE=$(REPORTS)/global_route_congestion.png \
	    $(VIEWER) flow/picture.tcl > $(LOGS)/global_route_picture.log
	grep -A9 'Final congestion report' $(LOGS)/5_1_grt.log
	grep -A5 '^wns' $(LOGS)/5_1_grt.log
	$(FLOW) route

# FINAL
# Timing, the tree and the hold and slew histograms are read one corner a session, each from its
# own corner's extraction.
final: route
	$(FLOW) finish
	LAYOUT_ODB=$(RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PICTURE=$(REPORTS)/final.png \
	    DENSITY_PICTURE=$(REPORTS)/final_density.png $(VIEWER) flow/picture.tcl > $(LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(call CORNER_REPORT,6_final) LAYOUT_SPEF=$(RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h -A5 '^TIMING' $(REPORTS)/final_timing_*.rpt
	grep -h '^TREE' $(REPORTS)/final_tree_*.rpt
	grep -h '^FINAL' $(LOGS)/6_report.log

gds: final

# README PICTURE
# The small layout picture of the README is drawn from the base's final DEF, with the cells
# coloured by unit.
doc-picture: final
	timeout 600 $(PYTHON_EXE) scripts/unit_picture.py $(RESULTS)/6_final.def doc/layout.png \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef | tee $(LOGS)/doc_picture.log

# HAND-OFF VIEWS
# Each revision's set comes from its final database. The constraints of each mode are written as
# sign-off reads them, with the mode's case analysis and resolved port budgets. Each timing model
# is written in a session of its own corner, from those constraints without the driving cell,
# which the model would otherwise count into every arc.
VIEWS = $(BUILD)/views
STA_RUN = timeout 1800 sta -no_init -exit
VIEW_MODELS = func:slow func:typ func:fast shift:slow shift:fast

# $(1) revision, $(2) results, $(3) logs, $(4) views folder, $(5) suffix of the constraint files
define VIEWS_RUN
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2)/6_final.gds $(4)/bartin_lde_$(1).gds
	for corner in slow typ fast; do cp $(2)/6_final_$$corner.spef $(4)/bartin_lde_$(1)_$$corner.spef; done
	LAYOUT_ODB=$(2)/6_final.odb LAYOUT_NETLIST=$(CURDIR)/$(4)/bartin_lde_$(1).v \
	    $(PNR_RUN) flow/view_netlist.tcl > $(3)/views_netlist.log
	for mode in func shift; do \
	    VIEW_NETLIST=$(CURDIR)/$(4)/bartin_lde_$(1).v LAYOUT_SPEF_STEM=$(2)/6_final SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit \
	        VIEW_MODE=$$mode VIEW_MODE_SDC=$(CURDIR)/constraints/$${mode}$(5).sdc \
	        VIEW_SDC=$(CURDIR)/$(4)/bartin_lde_$(1)_$$mode.sdc \
	        $(STA_RUN) flow/view_constraints.tcl > $(3)/views_$${mode}_sdc.log; \
	    grep -v '^set_driving_cell' $(4)/bartin_lde_$(1)_$$mode.sdc > $(2)/6_final_$${mode}_model.sdc; \
	done
	for model in $(VIEW_MODELS); do \
	    mode=$${model%:*}; corner=$${model#*:}; \
	    abstract=; [ $$model = func:slow ] && abstract=$(2)/6_final_abstract.lef; \
	    LAYOUT_SDC=$(2)/6_final_$${mode}_model.sdc LAYOUT_ODB=$(2)/6_final.odb SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit \
	        LAYOUT_SPEF=$(2)/6_final_$$corner.spef LAYOUT_CORNER=$$corner VIEW_LIBRARY=bartin_lde_$(1)_$${mode}_$$corner \
	        VIEW_LIB=$(CURDIR)/$(4)/bartin_lde_$(1)_$${mode}_$$corner.lib VIEW_ABSTRACT=$$abstract \
	        $(PNR_RUN) flow/views.tcl > $(3)/views_$${mode}_$$corner.log; \
	done
	$(call VIEW_LEF,$(2)/6_final_abstract.lef,$(2)/6_final.def,$(4)/bartin_lde_$(1).lef)
	ls -l $(4)
	python3 scripts/check_views.py --views $(4) --revision $(1) \
	    --constraints constraints/func$(5).sdc constraints/shift$(5).sdc --layout $(2) \
	    --sram-lib-dir $(CURDIR)/$(BUILD)/kit --layout-timer "$(PNR_RUN)" --work $(BUILD)/views_check_$(1)
endef

# ABSTRACT
# The raw abstract of the final database becomes the hand-off LEF in a step of its own, which gives
# each pin the gate and diffusion areas behind it, from the final DEF and the cells' own LEF, so
# that the chip's router can see them.
define VIEW_LEF
	python3 scripts/lef_antenna.py --lef $(1) --def $(2) \
	    --cell-lef $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef -o $(3) \
	    | tail -1
endef

views: final
	$(call VIEWS_RUN,a,$(RESULTS),$(LOGS),$(VIEWS),)

# REVISION B ECO
# The ECO starts from the base's routed database, which is built first if it is missing, and
# writes a flow variant of its own. The final report and the GDS are the flow's own steps.
ECO_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/eco
ECO_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/eco
ECO_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco
ECO_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

# A repaired net's routed slew came out up to 9% over the repair's estimate, so slews are repaired
# 20% under the 0.9 ns limit. Hold is repaired with no margin beyond the revision's uncertainty,
# because the base already repairs hold to 0.1 ns on extracted wires at 40 ps of uncertainty, and
# the flow's final hold figures now read within 5 ps of sign-off's at the fast corner.
ECO_SLEW_MARGIN = 20
ECO_HOLD_MARGIN = 0

# Own targets of the revision that sign-off can't state.
ECO_HOLD_UNCERTAINTY = 0.060
ECO_MAX_TRANSITION = 0.9
ECO_CHANGED_PCT = 4
ECO_HOLD_PCT = 8

$(RESULTS)/6_final.odb:
	$(MAKE) final

eco: $(RESULTS)/6_final.odb
	python3 scripts/revision_b_constraints.py --hold $(ECO_HOLD_UNCERTAINTY) --transition $(ECO_MAX_TRANSITION) \
	    constraints/func.sdc constraints/func_b.sdc constraints/shift.sdc constraints/shift_b.sdc
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(RESULTS)/6_final ECO_SDC=$(CURDIR)/constraints/func_b.sdc \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    timeout 3600 $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	timeout 1800 $(ECO_FLOW) do-6_report
	timeout 1800 $(ECO_FLOW) do-gds
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(ECO_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(ECO_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_PICTURE=$(ECO_REPORTS)/final.png \
	    DENSITY_PICTURE=$(ECO_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl > $(ECO_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(ECO_CORNER_REPORT) LAYOUT_SPEF=$(ECO_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(ECO_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^ECO' $(ECO_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(ECO_REPORTS)/final_timing_*.rpt
	grep -h '^FINAL' $(ECO_LOGS)/6_report.log
	python3 scripts/eco_budget.py --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef \
	    --changed-pct $(ECO_CHANGED_PCT) --hold-pct $(ECO_HOLD_PCT)

# Hand-off views of the ECO, made as those of the base from revision B's constraints.
ECO_VIEWS = $(BUILD)/views_eco

eco-views: eco
	$(call VIEWS_RUN,b,$(ECO_RESULTS),$(ECO_LOGS),$(ECO_VIEWS),_b)

# IMAGE COUNT
# Every level's sources end with the image count's patch, which makes IMAGE_COUNT advance when a
# header is built and adds its test to the testbench. A revision's own patch applies to the sources
# of the revision before it with that patch taken back, so that each patch meets the text it was
# made on. A's patch serves A, B and the grade, C's patch C, D, the compact derivative and F, and
# E's patch E, whose count has a clock gate.
COUNT_PATCH_A = eco/image_count_a.patch
COUNT_PATCH_C = eco/image_count_c.patch
COUNT_PATCH_E = eco/image_count_e.patch
PATCH = patch -p1 --no-backup-if-mismatch --forward --fuzz 0

# REVISION A
# The frozen RTL, model and testbench with the image count's patch, in a folder of their own.
$(REVISION_A)/applied: $(COUNT_PATCH_A) $(RTL) model/lde_model.sv tb/lde_tb.sv tb/lde_tb_pkg.sv
	rm -rf $(REVISION_A)
	mkdir -p $(REVISION_A)
	cp -r rtl model tb $(REVISION_A)/
	$(PATCH) -d $(REVISION_A) < $(COUNT_PATCH_A)
	touch $@

revision-a: $(REVISION_A)/applied

A_RTL = $(patsubst rtl/%,$(REVISION_A)/rtl/%,$(RTL))

# REVISION C
# Revision C changes the function by a patch of the frozen RTL, model and testbench, applied to a
# copy of them.
REVISION_C_PATCH = eco/revision_c.patch

$(REVISION_C)/applied: $(REVISION_C_PATCH) $(COUNT_PATCH_C) $(RTL) model/lde_model.sv tb/lde_tb.sv tb/lde_tb_pkg.sv
	rm -rf $(REVISION_C)
	mkdir -p $(REVISION_C)
	cp -r rtl model tb $(REVISION_C)/
	$(PATCH) -d $(REVISION_C) < $(REVISION_C_PATCH)
	$(PATCH) -d $(REVISION_C) < $(COUNT_PATCH_C)
	touch $@

revision-c: $(REVISION_C)/applied

synth-c: $(C_SYNTH_NETLIST)

# The ECO on revision B's routed database copies the cones of the registers that the patch
# changes from revision C's netlist, adds the spare-cell islands, and routes what it touched.
ECO_C_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/eco_c
ECO_C_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/eco_c
ECO_C_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/eco_c
ECO_C_FLOW = $(FLOW) FLOW_VARIANT=eco_c
ECO_C_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(ECO_C_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit
C_RTL = $(patsubst rtl/%,$(REVISION_C)/rtl/%,$(RTL))

$(ECO_RESULTS)/6_final.odb:
	$(MAKE) eco

eco-c: $(ECO_RESULTS)/6_final.odb $(C_SYNTH_NETLIST)
	rm -rf $(ECO_C_RESULTS) $(ECO_C_LOGS) $(ECO_C_REPORTS)
	mkdir -p $(ECO_C_RESULTS) $(ECO_C_LOGS) $(ECO_C_REPORTS)
	python3 scripts/functional_patch.py --signature-reuse --old $(SYNTH_NETLIST) --new $(C_SYNTH_NETLIST) \
	    --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib \
	    --placed $(ECO_RESULTS)/6_final.def -o $(ECO_C_RESULTS)/patch.tcl | tee $(ECO_C_LOGS)/patch.log
	ECO_BASE=$(ECO_RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(ECO_RESULTS)/6_final ECO_SDC=$(CURDIR)/constraints/func_b.sdc \
	    ECO_PATCH=$(ECO_C_RESULTS)/patch.tcl ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    timeout 3600 $(ECO_C_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/revision_c.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(ECO_C_RESULTS)/6_1_fill.sdc $(ECO_C_RESULTS)/6_final.sdc
	timeout 1800 $(ECO_C_FLOW) do-6_report
	timeout 1800 $(ECO_C_FLOW) do-gds
	LAYOUT_ODB=$(ECO_C_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(ECO_C_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(ECO_C_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(ECO_C_RESULTS)/6_final.def LAYOUT_PICTURE=$(ECO_C_REPORTS)/final.png \
	    DENSITY_PICTURE=$(ECO_C_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl > $(ECO_C_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(ECO_C_CORNER_REPORT) LAYOUT_SPEF=$(ECO_C_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(ECO_C_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^ECO' $(ECO_C_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(ECO_C_REPORTS)/final_timing_*.rpt
	grep -h '^FINAL' $(ECO_C_LOGS)/6_report.log
	python3 scripts/eco_budget.py --base $(ECO_RESULTS)/6_final.def --eco $(ECO_C_RESULTS)/6_final.def \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef \
	    --changed-pct $(ECO_CHANGED_PCT) --hold-pct $(ECO_HOLD_PCT)
	$(call EQUIV_RUN,$(ECO_C_RESULTS)/6_final.odb,$(C_RTL),$(C_SYNTH_STAGES),$(EQUIV_DIR_C))

# Hand-off views of revision C, made as those of revision B, whose constraints it keeps.
ECO_C_VIEWS = $(BUILD)/views_eco_c

eco-c-views: eco-c
	$(call VIEWS_RUN,c,$(ECO_C_RESULTS),$(ECO_C_LOGS),$(ECO_C_VIEWS),_b)

# REVISION D
# Revision D's sources are revision C's with a second patch applied, in a folder of their own.
REVISION_D_PATCH = eco/revision_d.patch

$(REVISION_D)/applied: $(REVISION_C)/applied $(REVISION_D_PATCH)
	rm -rf $(REVISION_D)
	mkdir -p $(REVISION_D)
	cp -r $(REVISION_C)/rtl $(REVISION_C)/model $(REVISION_C)/tb $(REVISION_D)/
	$(PATCH) -d $(REVISION_D) -R < $(COUNT_PATCH_C)
	$(PATCH) -d $(REVISION_D) < $(REVISION_D_PATCH)
	$(PATCH) -d $(REVISION_D) < $(COUNT_PATCH_C)
	touch $@

revision-d: $(REVISION_D)/applied

synth-d: $(D_SYNTH_NETLIST)

# The metal-only ECO on revision C's routed database wires spare cells of C into the read-data
# register of the stepping's bit and routes only the nets that it touched.
ECO_D_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/eco_d
ECO_D_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/eco_d
ECO_D_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/eco_d
ECO_D_FLOW = $(FLOW) FLOW_VARIANT=eco_d
ECO_D_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(ECO_D_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit
D_RTL = $(patsubst rtl/%,$(REVISION_D)/rtl/%,$(RTL))

$(ECO_C_RESULTS)/6_final.odb:
	$(MAKE) eco-c

eco-d: $(ECO_C_RESULTS)/6_final.odb $(D_SYNTH_NETLIST) $(C_SYNTH_NETLIST)
	rm -rf $(ECO_D_RESULTS) $(ECO_D_LOGS) $(ECO_D_REPORTS)
	mkdir -p $(ECO_D_RESULTS) $(ECO_D_LOGS) $(ECO_D_REPORTS)
	python3 scripts/stepping_taps.py --old $(C_SYNTH_NETLIST) --new $(D_SYNTH_NETLIST) --layout $(ECO_C_RESULTS)/6_final.v \
	    --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib \
	    -o $(ECO_D_RESULTS)/taps.tcl | tee $(ECO_D_LOGS)/taps.log
	ECO_BASE=$(ECO_C_RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(ECO_C_RESULTS)/6_final ECO_SDC=$(CURDIR)/constraints/func_b.sdc \
	    ECO_TAPS=$(ECO_D_RESULTS)/taps.tcl NET_LAYERS_TCL=$(NET_LAYERS_TCL) \
	    timeout 3600 $(ECO_D_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/revision_d.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(ECO_D_RESULTS)/6_1_fill.sdc $(ECO_D_RESULTS)/6_final.sdc
	timeout 1800 $(ECO_D_FLOW) do-6_report
	timeout 1800 $(ECO_D_FLOW) do-gds
	LAYOUT_ODB=$(ECO_D_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(ECO_D_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(ECO_D_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(ECO_D_RESULTS)/6_final.def LAYOUT_PICTURE=$(ECO_D_REPORTS)/final.png \
	    DENSITY_PICTURE=$(ECO_D_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl > $(ECO_D_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(ECO_D_CORNER_REPORT) LAYOUT_SPEF=$(ECO_D_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(ECO_D_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^ECO' $(ECO_D_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(ECO_D_REPORTS)/final_timing_*.rpt
	grep -h '^FINAL' $(ECO_D_LOGS)/6_report.log
	$(call EQUIV_RUN,$(ECO_D_RESULTS)/6_final.odb,$(D_RTL),$(D_SYNTH_STAGES),$(EQUIV_DIR_D))
	$(MAKE) --no-print-directory mask-compare

# CHANGED MASKS
# Revision D's GDS is compared with C's layer by layer. The comparison lists every layer with a
# difference and fails on any base layer. The probe shows it failing on a copy of D's GDS with
# one cell moved.
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

mask-compare:
	timeout 1800 $(PYTHON_EXE) scripts/mask_xor.py $(ECO_C_RESULTS)/6_final.gds $(ECO_D_RESULTS)/6_final.gds \
	    --layers $(KIT_LAYERS) --threads $(THREADS) | tee $(ECO_D_REPORTS)/masks.txt

mask-probe:
	mkdir -p $(ECO_D_REPORTS)/mask_probe
	timeout 600 $(PYTHON_EXE) scripts/moved_cell_gds.py $(ECO_D_RESULTS)/6_final.gds -o $(ECO_D_REPORTS)/mask_probe/moved.gds
	if timeout 1800 $(PYTHON_EXE) scripts/mask_xor.py $(ECO_C_RESULTS)/6_final.gds $(ECO_D_REPORTS)/mask_probe/moved.gds \
	    --layers $(KIT_LAYERS) --threads $(THREADS) > $(ECO_D_REPORTS)/mask_probe/masks.txt; then \
	    echo "MASK PROBE FAIL: the comparison passed a GDS with a moved cell"; exit 1; \
	fi
	grep -E 'BASE|FAIL' $(ECO_D_REPORTS)/mask_probe/masks.txt
	echo "MASK PROBE PASS: the comparison failed on the moved cell"

# Hand-off views of revision D, made as those of revision C, whose constraints it keeps.
ECO_D_VIEWS = $(BUILD)/views_eco_d

eco-d-views: eco-d
	$(call VIEWS_RUN,d,$(ECO_D_RESULTS),$(ECO_D_LOGS),$(ECO_D_VIEWS),_b)

# REVISION E
# Revision E's sources are revision D's with the power patch applied, in a folder of their own.
REVISION_E_PATCH = eco/revision_e.patch
E_RTL = $(patsubst rtl/%,$(REVISION_E)/rtl/%,$(RTL))

$(REVISION_E)/applied: $(REVISION_D)/applied $(REVISION_E_PATCH) $(COUNT_PATCH_E)
	rm -rf $(REVISION_E)
	mkdir -p $(REVISION_E)
	cp -r $(REVISION_D)/rtl $(REVISION_D)/model $(REVISION_D)/tb $(REVISION_E)/
	$(PATCH) -d $(REVISION_E) -R < $(COUNT_PATCH_C)
	$(PATCH) -d $(REVISION_E) < $(REVISION_E_PATCH)
	$(PATCH) -d $(REVISION_E) < $(COUNT_PATCH_E)
	touch $@

revision-e: $(REVISION_E)/applied

# REVISION F
# Revision F's sources are revision D's with the four-bank patch applied, in a folder of their own.
# The patch replaces the 256x64 wrapper with the 512x64 one.
REVISION_F_PATCH = eco/revision_f.patch
F_RTL = $(patsubst rtl/%,$(REVISION_F)/rtl/%,$(subst lde_sram_256x64,lde_sram_512x64,$(RTL)))

$(REVISION_F)/applied: $(REVISION_D)/applied $(REVISION_F_PATCH)
	rm -rf $(REVISION_F)
	mkdir -p $(REVISION_F)
	cp -r $(REVISION_D)/rtl $(REVISION_D)/model $(REVISION_D)/tb $(REVISION_F)/
	$(PATCH) -d $(REVISION_F) -R < $(COUNT_PATCH_C)
	$(PATCH) -d $(REVISION_F) < $(REVISION_F_PATCH)
	$(PATCH) -d $(REVISION_F) < $(COUNT_PATCH_C)
	touch $@

revision-f: $(REVISION_F)/applied

# LOAD RATES
# The share of the workload's cycles in which each register group of revision D loads, and in
# which the gate planned for it would be open (specification, Revision E).
.PHONY: load-rates

load-rates: $(REVISION_D)/applied
	mkdir -p build/load_rates
	tools/load_rates.sh eco/revision_d.json build/load_rates | tee build/load_rates/rates.txt

# BANK CONFLICTS
# Cycles in which the arbiter holds a lane with a bank request, in the workload and engine runs and
# eight seeds of the random run of revisions D and F, with each image's time (specification,
# Revision F).
.PHONY: bank-conflicts

BANK_CONFLICT_SEEDS = 1 2 3 4 5 6 7 8

bank-conflicts: $(REVISION_D)/applied $(REVISION_F)/applied
	rm -rf build/bank_conflicts
	mkdir -p build/bank_conflicts
	RANDOM_SEEDS="$(BANK_CONFLICT_SEEDS)" tools/bank_conflicts.sh eco/revision_d.json build/bank_conflicts/d \
	    | tee build/bank_conflicts/d.txt
	RANDOM_SEEDS="$(BANK_CONFLICT_SEEDS)" SRAM=$(F_SRAM) tools/bank_conflicts.sh eco/revision_f.json build/bank_conflicts/f \
	    | tee build/bank_conflicts/f.txt

# SPEED GRADE
# The 150 MHz grade is A's RTL synthesized against its own constraints and laid out anew
# as a flow variant of its own, in the released outline with the released pins.
G150_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/g150
G150_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/g150
G150_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/g150
G150_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_150.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=g150 \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(G150_SYNTH_NETLIST)) $(WIRE_CAP) \
    -o $(G150_RESULTS)/1_2_yosys.v -o $(G150_RESULTS)/1_2_yosys.sdc
G150_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_150.sdc LAYOUT_ODB=$(G150_RESULTS)/$(1).odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

.PHONY: g150-synth g150-floorplan g150-place g150-cts g150-route g150-final g150-eco g150-views g150-clean g150-classes g150-pins g150-pin-probe g150-picture

g150-synth: $(G150_RESULTS)/1_2_yosys.v $(KIT_LIBS)

$(G150_RESULTS)/1_2_yosys.v: $(G150_SYNTH_NETLIST)
	mkdir -p $(G150_RESULTS)
	rm -f $(G150_RESULTS)/1_synth.* $(G150_RESULTS)/[2-6]_*
	cp $(G150_SYNTH_NETLIST) $(G150_RESULTS)/1_2_yosys.v
	cp constraints/func_150.sdc $(G150_RESULTS)/1_2_yosys.sdc

g150-floorplan: g150-synth
	$(G150_FLOW) floorplan
	LAYOUT_ODB=$(G150_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(G150_RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

# The outline and pins are the released block's: the floorplan check reads A's netlist for the
# starting utilization.
g150-place: g150-floorplan
	$(G150_FLOW) place
	for stage in 3_3_place_gp 3_place; do \
	    LAYOUT_ODB=$(G150_RESULTS)/$$stage.odb LAYOUT_DEF=$(G150_RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null; \
	done
	grep -h '^SPARES' $(G150_LOGS)/3_3_place_gp.log
	LAYOUT_ODB=$(G150_RESULTS)/3_place.odb LAYOUT_SDC=constraints/func_150.sdc $(PNR_RUN) flow/report_place.tcl \
	    > $(G150_REPORTS)/place_timing.rpt
	LAYOUT_DEF=$(G150_RESULTS)/3_place.def LAYOUT_PICTURE=$(G150_REPORTS)/place.png \
	    DENSITY_PICTURE=$(G150_REPORTS)/place_density.png $(VIEWER) flow/picture.tcl > $(G150_LOGS)/place_picture.log
	python3 scripts/check_floorplan.py --def $(G150_RESULTS)/3_place.def --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk flow/config_150.mk --legal

g150-cts: g150-place
	$(G150_FLOW) cts
	LAYOUT_ODB=$(G150_RESULTS)/4_cts.odb LAYOUT_DEF=$(G150_RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	for corner in slow fast typ; do \
	    $(call G150_CORNER_REPORT,4_cts) LAYOUT_CORNER=$$corner $(PNR_RUN) flow/report_tree.tcl > $(G150_REPORTS)/cts_tree_$$corner.rpt; \
	done
	grep -h '^TREE' $(G150_REPORTS)/cts_tree_*.rpt
	grep -A3 '^tns' $(G150_LOGS)/4_1_cts.log

g150-route: g150-cts
	$(G150_FLOW) $(G150_RESULTS)/5_1_grt.odb
	LAYOUT_ODB=$(G150_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(G150_RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DEF=$(G150_RESULTS)/5_1_grt.def LAYOUT_PICTURE=$(G150_REPORTS)/global_route.png \
	    DENSITY_PICTURE=$(G150_REPORTS)/global_route_density.png CONGESTION_PICTURE=$(G150_REPORTS)/global_route_congestion.png \
	    $(VIEWER) flow/picture.tcl > $(G150_LOGS)/global_route_picture.log
	grep -A9 'Final congestion report' $(G150_LOGS)/5_1_grt.log
	grep -A5 '^wns' $(G150_LOGS)/5_1_grt.log
	$(G150_FLOW) route

g150-final: g150-route
	$(G150_FLOW) finish
	LAYOUT_ODB=$(G150_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(G150_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(G150_LOGS)/6_extract_corners.log
	for corner in slow fast; do \
	    $(call G150_CORNER_REPORT,6_final) LAYOUT_SPEF=$(G150_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	        $(PNR_RUN) flow/report_timing.tcl > $(G150_REPORTS)/final_timing_$$corner.rpt; \
	done
	grep -h -A5 '^TIMING' $(G150_REPORTS)/final_timing_*.rpt

# TIMING ECO OF THE GRADE
# The last violations are repaired on the routed database's extracted wires, in a flow variant of
# its own, which is the grade's final layout. The final report and the GDS are the flow's own steps.
G150_ECO_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/g150_eco
G150_ECO_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/g150_eco
G150_ECO_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/g150_eco
G150_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_150.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=g150_eco \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(G150_SYNTH_NETLIST)) $(WIRE_CAP)
G150_ECO_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_150.sdc LAYOUT_ODB=$(G150_ECO_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

# Setup keeps 0.1 ns in hand for the wires that the repair reroutes, and slews are repaired 20%
# under the 0.9 ns limit, as in revision B's ECO. The hold margin covers the flow's largest
# optimism against sign-off at the fast corner, 19 ps on frame-store inputs of run 16 (specification,
# 150 MHz speed grade).
G150_ECO_SETUP_MARGIN = 0.1
G150_ECO_HOLD_MARGIN = 0.02
G150_ECO_SLEW_MARGIN = 20

$(G150_RESULTS)/6_final.odb:
	$(MAKE) g150-final

g150-eco: $(G150_RESULTS)/6_final.odb
	rm -rf $(G150_ECO_RESULTS) $(G150_ECO_LOGS) $(G150_ECO_REPORTS)
	mkdir -p $(G150_ECO_RESULTS) $(G150_ECO_LOGS) $(G150_ECO_REPORTS)
	ECO_BASE=$(G150_RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(G150_RESULTS)/6_final ECO_SDC=$(CURDIR)/constraints/func_150.sdc \
	    ECO_SETUP_MARGIN=$(G150_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(G150_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(G150_ECO_SLEW_MARGIN) \
	    timeout 3600 $(G150_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(G150_ECO_RESULTS)/6_1_fill.sdc $(G150_ECO_RESULTS)/6_final.sdc
	timeout 1800 $(G150_ECO_FLOW) do-6_report
	timeout 1800 $(G150_ECO_FLOW) do-gds
	LAYOUT_ODB=$(G150_ECO_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(G150_ECO_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(G150_ECO_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(G150_ECO_RESULTS)/6_final.def LAYOUT_PICTURE=$(G150_ECO_REPORTS)/final.png \
	    DENSITY_PICTURE=$(G150_ECO_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl > $(G150_ECO_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(call G150_ECO_CORNER_REPORT) LAYOUT_SPEF=$(G150_ECO_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(G150_ECO_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^TIMING ECO [0-9]' $(G150_ECO_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(G150_ECO_REPORTS)/final_timing_*.rpt
	grep -h '^TREE' $(G150_ECO_REPORTS)/final_tree_*.rpt
	grep -h '^FINAL' $(G150_ECO_LOGS)/6_report.log
	$(call EQUIV_RUN,$(G150_ECO_RESULTS)/6_final.odb,$(A_RTL),$(G150_SYNTH_STAGES),$(EQUIV_DIR_150))

# WORST PATH OF EACH CLASS
# Each stage of the grade at the slow corner: placement with ideal clocks, the tree and global
# route on estimated wires, the routed layout and its ECO on extracted wires.
g150-classes:
	LAYOUT_ODB=$(G150_RESULTS)/3_place.odb LAYOUT_IDEAL_CLOCKS=1 $(call G150_CLASSES,place)
	LAYOUT_ODB=$(G150_RESULTS)/4_cts.odb $(call G150_CLASSES,cts)
	LAYOUT_ODB=$(G150_RESULTS)/5_1_grt.odb $(call G150_CLASSES,global_route)
	LAYOUT_ODB=$(G150_RESULTS)/6_final.odb LAYOUT_SPEF=$(G150_RESULTS)/6_final_slow.spef $(call G150_CLASSES,final)
	LAYOUT_ODB=$(G150_ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(G150_ECO_RESULTS)/6_final_slow.spef $(call G150_CLASSES,eco)
	grep -h '^CLASS' $(G150_REPORTS)/classes_*.rpt $(G150_ECO_REPORTS)/classes_eco.rpt

# $(1) stage
G150_CLASSES = LAYOUT_SDC=$(CURDIR)/constraints/func_150.sdc SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit LAYOUT_CORNER=slow \
    $(PNR_RUN) flow/report_classes.tcl > $(if $(filter eco,$(1)),$(G150_ECO_REPORTS),$(G150_REPORTS))/classes_$(1).rpt

# The flow redoes no stage whose database exists, so a changed setting or hook starts from a
# clean variant.
g150-clean:
	rm -rf $(G150_RESULTS) $(G150_LOGS) $(G150_REPORTS) $(G150_ECO_RESULTS) $(G150_ECO_LOGS) $(G150_ECO_REPORTS)

# Hand-off views of the grade, made as those of A from the grade's constraints.
G150_VIEWS = $(BUILD)/views_150

g150-views: g150-eco
	$(call VIEWS_RUN,150,$(G150_ECO_RESULTS),$(G150_ECO_LOGS),$(G150_VIEWS),_150)

# PICTURE OF THE GRADE
# The grade's layout picture in the documents, with the cells coloured by unit, from its final DEF.
g150-picture:
	timeout 600 $(PYTHON_EXE) scripts/unit_picture.py $(G150_ECO_RESULTS)/6_final.def doc/layout_150.png \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef | tee $(G150_ECO_LOGS)/doc_picture.log

# PINS OF THE GRADE
# The grade's abstract must have every pin where A's has it: outline, layer, shape, position and
# order along each edge. The probe shows the comparison failing on a copy with one pin moved.
g150-pins:
	python3 scripts/compare_pins.py $(VIEWS)/bartin_lde_a.lef $(G150_VIEWS)/bartin_lde_150.lef \
	    | tee $(G150_ECO_REPORTS)/pins.txt

g150-pin-probe:
	mkdir -p $(G150_ECO_REPORTS)/pin_probe
	python3 scripts/moved_pin_lef.py $(G150_VIEWS)/bartin_lde_150.lef -o $(G150_ECO_REPORTS)/pin_probe/moved.lef
	if python3 scripts/compare_pins.py $(VIEWS)/bartin_lde_a.lef $(G150_ECO_REPORTS)/pin_probe/moved.lef \
	    > $(G150_ECO_REPORTS)/pin_probe/pins.txt; then \
	    echo "PIN PROBE FAIL: the comparison passed an abstract with a moved pin"; exit 1; \
	fi
	grep -E 'DIFFER|FAIL' $(G150_ECO_REPORTS)/pin_probe/pins.txt
	echo "PIN PROBE PASS: the comparison failed on the moved pin"

# REVISION E
# Revision E is its patched RTL synthesized against revision B's constraints and laid out anew as
# a flow variant of its own, in the released outline with the released pins.
E_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/e
E_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/e
E_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/e
E_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_e.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=e \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(E_SYNTH_NETLIST)) $(WIRE_CAP) \
    -o $(E_RESULTS)/1_2_yosys.v -o $(E_RESULTS)/1_2_yosys.sdc
E_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(E_RESULTS)/$(1).odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

.PHONY: e-synth e-floorplan e-place e-cts e-route e-final e-eco e-views e-clean e-classes e-pins e-pin-probe e-picture

e-synth: $(E_RESULTS)/1_2_yosys.v $(KIT_LIBS)

$(E_RESULTS)/1_2_yosys.v: $(E_SYNTH_NETLIST)
	mkdir -p $(E_RESULTS)
	rm -f $(E_RESULTS)/1_synth.* $(E_RESULTS)/[2-6]_*
	cp $(E_SYNTH_NETLIST) $(E_RESULTS)/1_2_yosys.v
	cp constraints/func_b.sdc $(E_RESULTS)/1_2_yosys.sdc

e-floorplan: e-synth
	$(E_FLOW) floorplan
	LAYOUT_ODB=$(E_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(E_RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

# The outline and pins are the released block's: the floorplan check reads A's netlist for the
# starting utilization.
e-place: e-floorplan
	$(E_FLOW) place
	for stage in 3_3_place_gp 3_place; do \
	    LAYOUT_ODB=$(E_RESULTS)/$$stage.odb LAYOUT_DEF=$(E_RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null; \
	done
	grep -h '^SPARES' $(E_LOGS)/3_3_place_gp.log
	LAYOUT_ODB=$(E_RESULTS)/3_place.odb LAYOUT_SDC=constraints/func_b.sdc $(PNR_RUN) flow/report_place.tcl \
	    > $(E_REPORTS)/place_timing.rpt
	LAYOUT_DEF=$(E_RESULTS)/3_place.def LAYOUT_PICTURE=$(E_REPORTS)/place.png \
	    DENSITY_PICTURE=$(E_REPORTS)/place_density.png $(VIEWER) flow/picture.tcl > $(E_LOGS)/place_picture.log
	python3 scripts/check_floorplan.py --def $(E_RESULTS)/3_place.def --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk flow/config_e.mk --legal

e-cts: e-place
	$(E_FLOW) cts
	LAYOUT_ODB=$(E_RESULTS)/4_cts.odb LAYOUT_DEF=$(E_RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	for corner in slow fast typ; do \
	    $(call E_CORNER_REPORT,4_cts) LAYOUT_CORNER=$$corner $(PNR_RUN) flow/report_tree.tcl > $(E_REPORTS)/cts_tree_$$corner.rpt; \
	done
	grep -h '^TREE' $(E_REPORTS)/cts_tree_*.rpt
	grep -A3 '^tns' $(E_LOGS)/4_1_cts.log

e-route: e-cts
	$(E_FLOW) $(E_RESULTS)/5_1_grt.odb
	LAYOUT_ODB=$(E_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(E_RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DEF=$(E_RESULTS)/5_1_grt.def LAYOUT_PICTURE=$(E_REPORTS)/global_route.png \
	    DENSITY_PICTURE=$(E_REPORTS)/global_route_density.png CONGESTION_PICTURE=$(E_REPORTS)/global_route_congestion.png \
	    $(VIEWER) flow/picture.tcl > $(E_LOGS)/global_route_picture.log
	grep -A9 'Final congestion report' $(E_LOGS)/5_1_grt.log
	grep -A5 '^wns' $(E_LOGS)/5_1_grt.log
	$(E_FLOW) route

e-final: e-route
	$(E_FLOW) finish
	LAYOUT_ODB=$(E_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(E_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(E_LOGS)/6_extract_corners.log
	for corner in slow fast; do \
	    $(call E_CORNER_REPORT,6_final) LAYOUT_SPEF=$(E_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	        $(PNR_RUN) flow/report_timing.tcl > $(E_REPORTS)/final_timing_$$corner.rpt; \
	done
	grep -h -A5 '^TIMING' $(E_REPORTS)/final_timing_*.rpt

# TIMING ECO OF REVISION E
# The last violations are repaired on the routed database's extracted wires, in a flow variant of
# its own, which is revision E's final layout. The final report and the GDS are the flow's own steps.
E_ECO_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/e_eco
E_ECO_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/e_eco
E_ECO_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/e_eco
E_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_e.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=e_eco \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(E_SYNTH_NETLIST)) $(WIRE_CAP)
E_ECO_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(E_ECO_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

# Setup keeps 0.1 ns in hand for the wires that the repair reroutes, and slews are repaired 20%
# under the 0.9 ns limit, as in the grade's ECO. The hold margin covers the flow's largest
# optimism against sign-off at the fast corner (specification, Revision E).
E_ECO_SETUP_MARGIN = 0.1
E_ECO_HOLD_MARGIN = 0.02
E_ECO_SLEW_MARGIN = 20

$(E_RESULTS)/6_final.odb:
	$(MAKE) e-final

e-eco: $(E_RESULTS)/6_final.odb
	rm -rf $(E_ECO_RESULTS) $(E_ECO_LOGS) $(E_ECO_REPORTS)
	mkdir -p $(E_ECO_RESULTS) $(E_ECO_LOGS) $(E_ECO_REPORTS)
	ECO_BASE=$(E_RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(E_RESULTS)/6_final ECO_SDC=$(CURDIR)/constraints/func_b.sdc \
	    ECO_SETUP_MARGIN=$(E_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(E_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(E_ECO_SLEW_MARGIN) \
	    timeout 3600 $(E_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(E_ECO_RESULTS)/6_1_fill.sdc $(E_ECO_RESULTS)/6_final.sdc
	timeout 1800 $(E_ECO_FLOW) do-6_report
	timeout 1800 $(E_ECO_FLOW) do-gds
	LAYOUT_ODB=$(E_ECO_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(E_ECO_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(E_ECO_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(E_ECO_RESULTS)/6_final.def LAYOUT_PICTURE=$(E_ECO_REPORTS)/final.png \
	    DENSITY_PICTURE=$(E_ECO_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl > $(E_ECO_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(call E_ECO_CORNER_REPORT) LAYOUT_SPEF=$(E_ECO_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(E_ECO_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^TIMING ECO [0-9]' $(E_ECO_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(E_ECO_REPORTS)/final_timing_*.rpt
	grep -h '^TREE' $(E_ECO_REPORTS)/final_tree_*.rpt
	grep -h '^FINAL' $(E_ECO_LOGS)/6_report.log
	$(call EQUIV_RUN,$(E_ECO_RESULTS)/6_final.odb,$(E_RTL),$(E_SYNTH_STAGES),$(EQUIV_DIR_E))

# WORST PATH OF EACH CLASS
# Each stage of revision E at the slow corner: placement with ideal clocks, the tree and global
# route on estimated wires, the routed layout and its ECO on extracted wires.
e-classes:
	LAYOUT_ODB=$(E_RESULTS)/3_place.odb LAYOUT_IDEAL_CLOCKS=1 $(call E_CLASSES,place)
	LAYOUT_ODB=$(E_RESULTS)/4_cts.odb $(call E_CLASSES,cts)
	LAYOUT_ODB=$(E_RESULTS)/5_1_grt.odb $(call E_CLASSES,global_route)
	LAYOUT_ODB=$(E_RESULTS)/6_final.odb LAYOUT_SPEF=$(E_RESULTS)/6_final_slow.spef $(call E_CLASSES,final)
	LAYOUT_ODB=$(E_ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(E_ECO_RESULTS)/6_final_slow.spef $(call E_CLASSES,eco)
	grep -h '^CLASS' $(E_REPORTS)/classes_*.rpt $(E_ECO_REPORTS)/classes_eco.rpt

# $(1) stage
E_CLASSES = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit LAYOUT_CORNER=slow \
    $(PNR_RUN) flow/report_classes.tcl > $(if $(filter eco,$(1)),$(E_ECO_REPORTS),$(E_REPORTS))/classes_$(1).rpt

# The flow redoes no stage whose database exists, so a changed setting or hook starts from a
# clean variant.
e-clean:
	rm -rf $(E_RESULTS) $(E_LOGS) $(E_REPORTS) $(E_ECO_RESULTS) $(E_ECO_LOGS) $(E_ECO_REPORTS)

# Hand-off views of revision E, made as those of B from B's constraints.
E_VIEWS = $(BUILD)/views_e

e-views: e-eco
	$(call VIEWS_RUN,e,$(E_ECO_RESULTS),$(E_ECO_LOGS),$(E_VIEWS),_b)

# PICTURE OF REVISION E
# Revision E's layout picture in the documents, with the cells coloured by unit, from its final DEF.
e-picture:
	timeout 600 $(PYTHON_EXE) scripts/unit_picture.py $(E_ECO_RESULTS)/6_final.def doc/layout_e.png \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef | tee $(E_ECO_LOGS)/doc_picture.log

# PINS OF REVISION E
# Revision E's abstract must have every pin where A's has it: outline, layer, shape, position and
# order along each edge. The probe shows the comparison failing on a copy with one pin moved.
e-pins:
	python3 scripts/compare_pins.py $(VIEWS)/bartin_lde_a.lef $(E_VIEWS)/bartin_lde_e.lef \
	    | tee $(E_ECO_REPORTS)/pins.txt

e-pin-probe:
	mkdir -p $(E_ECO_REPORTS)/pin_probe
	python3 scripts/moved_pin_lef.py $(E_VIEWS)/bartin_lde_e.lef -o $(E_ECO_REPORTS)/pin_probe/moved.lef
	if python3 scripts/compare_pins.py $(VIEWS)/bartin_lde_a.lef $(E_ECO_REPORTS)/pin_probe/moved.lef \
	    > $(E_ECO_REPORTS)/pin_probe/pins.txt; then \
	    echo "PIN PROBE FAIL: the comparison passed an abstract with a moved pin"; exit 1; \
	fi
	grep -E 'DIFFER|FAIL' $(E_ECO_REPORTS)/pin_probe/pins.txt
	echo "PIN PROBE PASS: the comparison failed on the moved pin"

# COMPACT DERIVATIVE
# Revision D's function synthesized against revision B's constraints and laid out anew as a flow
# variant of its own, in the chip's smaller slot with A's pin sides and order.
COMPACT_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/compact
COMPACT_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/compact
COMPACT_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/compact
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_compact.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=compact \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(COMPACT_SYNTH_NETLIST)) $(WIRE_CAP) \
    -o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc
COMPACT_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(COMPACT_RESULTS)/$(1).odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --netlist $(COMPACT_SYNTH_NETLIST) \
    --config flow/config.mk flow/config_compact.mk

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-eco \
    compact-views compact-clean compact-classes compact-hold-correlation compact-units compact-pin-table compact-pins compact-pin-probe compact-floorplan-probe \
    compact-picture

compact-synth: $(COMPACT_RESULTS)/1_2_yosys.v $(KIT_LIBS)

$(COMPACT_RESULTS)/1_2_yosys.v: $(COMPACT_SYNTH_NETLIST)
	mkdir -p $(COMPACT_RESULTS)
	rm -f $(COMPACT_RESULTS)/1_synth.* $(COMPACT_RESULTS)/[2-6]_*
	cp $(COMPACT_SYNTH_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v
	cp constraints/func_b.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc

compact-floorplan: compact-synth
	$(COMPACT_FLOW) floorplan
	grep -h '^FLOORPLAN' $(COMPACT_LOGS)/2_1_floorplan.log
	LAYOUT_ODB=$(COMPACT_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(COMPACT_RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

compact-place: compact-floorplan
	$(COMPACT_FLOW) place
	for stage in 3_3_place_gp 3_place; do \
	    LAYOUT_ODB=$(COMPACT_RESULTS)/$$stage.odb LAYOUT_DEF=$(COMPACT_RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null; \
	done
	grep -h '^SPARES' $(COMPACT_LOGS)/3_3_place_gp.log
	LAYOUT_ODB=$(COMPACT_RESULTS)/3_place.odb LAYOUT_SDC=constraints/func_b.sdc $(PNR_RUN) flow/report_place.tcl \
	    > $(COMPACT_REPORTS)/place_timing.rpt
	LAYOUT_DEF=$(COMPACT_RESULTS)/3_place.def LAYOUT_PICTURE=$(COMPACT_REPORTS)/place.png \
	    DENSITY_PICTURE=$(COMPACT_REPORTS)/place_density.png $(VIEWER) flow/picture.tcl > $(COMPACT_LOGS)/place_picture.log
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_RESULTS)/3_place.def --legal

compact-cts: compact-place
	$(COMPACT_FLOW) cts
	LAYOUT_ODB=$(COMPACT_RESULTS)/4_cts.odb LAYOUT_DEF=$(COMPACT_RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	for corner in slow fast typ; do \
	    $(call COMPACT_CORNER_REPORT,4_cts) LAYOUT_CORNER=$$corner $(PNR_RUN) flow/report_tree.tcl \
	        > $(COMPACT_REPORTS)/cts_tree_$$corner.rpt; \
	done
	grep -h '^TREE' $(COMPACT_REPORTS)/cts_tree_*.rpt
	grep -A3 '^tns' $(COMPACT_LOGS)/4_1_cts.log

compact-route: compact-cts
	$(COMPACT_FLOW) $(COMPACT_RESULTS)/5_1_grt.odb
	LAYOUT_ODB=$(COMPACT_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(COMPACT_RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DEF=$(COMPACT_RESULTS)/5_1_grt.def LAYOUT_PICTURE=$(COMPACT_REPORTS)/global_route.png \
	    DENSITY_PICTURE=$(COMPACT_REPORTS)/global_route_density.png \
	    CONGESTION_PICTURE=$(COMPACT_REPORTS)/global_route_congestion.png \
	    $(VIEWER) flow/picture.tcl > $(COMPACT_LOGS)/global_route_picture.log
	grep -A9 'Final congestion report' $(COMPACT_LOGS)/5_1_grt.log
	grep -A5 '^wns' $(COMPACT_LOGS)/5_1_grt.log
	$(COMPACT_FLOW) route

compact-final: compact-route
	$(COMPACT_FLOW) finish
	LAYOUT_ODB=$(COMPACT_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(COMPACT_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(COMPACT_LOGS)/6_extract_corners.log
	for corner in slow fast; do \
	    $(call COMPACT_CORNER_REPORT,6_final) LAYOUT_SPEF=$(COMPACT_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	        $(PNR_RUN) flow/report_timing.tcl > $(COMPACT_REPORTS)/final_timing_$$corner.rpt; \
	done
	grep -h -A5 '^TIMING' $(COMPACT_REPORTS)/final_timing_*.rpt

# TIMING ECO OF THE COMPACT DERIVATIVE
# The last violations are repaired on the routed database's extracted wires, in a flow variant of
# its own, which is the derivative's final layout.
COMPACT_ECO_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/compact_eco
COMPACT_ECO_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/compact_eco
COMPACT_ECO_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/compact_eco
COMPACT_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_compact.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=compact_eco \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(COMPACT_SYNTH_NETLIST)) $(WIRE_CAP)
COMPACT_ECO_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(COMPACT_ECO_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

# Setup keeps 0.1 ns in hand for the wires that the repair reroutes, and slews are repaired 20%
# under the 0.9 ns limit, as in E's ECO. The hold margin covers the flow's largest optimism
# against sign-off at the fast corner on the derivative's own layout (specification, Compact
# derivative).
COMPACT_ECO_SETUP_MARGIN = 0.1
COMPACT_ECO_HOLD_MARGIN = 0.02
COMPACT_ECO_SLEW_MARGIN = 20

$(COMPACT_RESULTS)/6_final.odb:
	$(MAKE) compact-final

compact-eco: $(COMPACT_RESULTS)/6_final.odb
	rm -rf $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_LOGS) $(COMPACT_ECO_REPORTS)
	mkdir -p $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_LOGS) $(COMPACT_ECO_REPORTS)
	ECO_BASE=$(COMPACT_RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(COMPACT_RESULTS)/6_final \
	    ECO_SDC=$(CURDIR)/constraints/func_b.sdc ECO_SETUP_MARGIN=$(COMPACT_ECO_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(COMPACT_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(COMPACT_ECO_SLEW_MARGIN) \
	    timeout 3600 $(COMPACT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(COMPACT_ECO_RESULTS)/6_1_fill.sdc $(COMPACT_ECO_RESULTS)/6_final.sdc
	timeout 1800 $(COMPACT_ECO_FLOW) do-6_report
	timeout 1800 $(COMPACT_ECO_FLOW) do-gds
	LAYOUT_ODB=$(COMPACT_ECO_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(COMPACT_ECO_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(COMPACT_ECO_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(COMPACT_ECO_RESULTS)/6_final.def LAYOUT_PICTURE=$(COMPACT_ECO_REPORTS)/final.png \
	    DENSITY_PICTURE=$(COMPACT_ECO_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl \
	    > $(COMPACT_ECO_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(call COMPACT_ECO_CORNER_REPORT) LAYOUT_SPEF=$(COMPACT_ECO_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(COMPACT_ECO_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^TIMING ECO [0-9]' $(COMPACT_ECO_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(COMPACT_ECO_REPORTS)/final_timing_*.rpt
	grep -h '^TREE' $(COMPACT_ECO_REPORTS)/final_tree_*.rpt
	grep -h '^FINAL' $(COMPACT_ECO_LOGS)/6_report.log
	$(call EQUIV_RUN,$(COMPACT_ECO_RESULTS)/6_final.odb,$(D_RTL),$(COMPACT_SYNTH_STAGES),$(EQUIV_DIR_COMPACT))

# WORST PATH OF EACH CLASS
# Each stage of the derivative at the slow corner: placement with ideal clocks, the tree and global
# route on estimated wires, the routed layout and its ECO on extracted wires.
compact-classes:
	LAYOUT_ODB=$(COMPACT_RESULTS)/3_place.odb LAYOUT_IDEAL_CLOCKS=1 $(call COMPACT_CLASSES,place)
	LAYOUT_ODB=$(COMPACT_RESULTS)/4_cts.odb $(call COMPACT_CLASSES,cts)
	LAYOUT_ODB=$(COMPACT_RESULTS)/5_1_grt.odb $(call COMPACT_CLASSES,global_route)
	LAYOUT_ODB=$(COMPACT_RESULTS)/6_final.odb LAYOUT_SPEF=$(COMPACT_RESULTS)/6_final_slow.spef $(call COMPACT_CLASSES,final)
	LAYOUT_ODB=$(COMPACT_ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(COMPACT_ECO_RESULTS)/6_final_slow.spef \
	    $(call COMPACT_CLASSES,eco)
	grep -h '^CLASS' $(COMPACT_REPORTS)/classes_*.rpt $(COMPACT_ECO_REPORTS)/classes_eco.rpt

# $(1) stage
COMPACT_CLASSES = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit LAYOUT_CORNER=slow \
    $(PNR_RUN) flow/report_classes.tcl \
    > $(if $(filter eco,$(1)),$(COMPACT_ECO_REPORTS),$(COMPACT_REPORTS))/classes_$(1).rpt

# FLOW AGAINST SIGN-OFF
# The flow's hold slack at the fast corner, end by end, against sign-off's on the same layout. The
# ECO's hold margin covers the largest optimism of the flow seen here.
CORRELATION_SIGNOFF ?= build/signoff/bartin_lde_compact

compact-hold-correlation:
	$(COMPACT_ECO_CORNER_REPORT) LAYOUT_SPEF=$(COMPACT_ECO_RESULTS)/6_final_fast.spef LAYOUT_CORNER=fast \
	    $(PNR_RUN) flow/report_hold_ends.tcl > $(COMPACT_ECO_REPORTS)/hold_ends_fast.rpt
	python3 scripts/hold_correlation.py $(COMPACT_ECO_REPORTS)/hold_ends_fast.rpt \
	    $(CORRELATION_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv | tee $(COMPACT_ECO_REPORTS)/hold_correlation.txt

# PLACED DENSITY BY UNIT
# Each unit's cell area, bounding box and density in the placed layout, against the centre band's
# budget (specification, Compact derivative).
COMPACT_UNITS_STAGE ?= 3_place

compact-units:
	$(PYTHON_EXE) scripts/unit_density.py $(COMPACT_RESULTS)/$(COMPACT_UNITS_STAGE).def \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef \
	    | tee $(COMPACT_REPORTS)/units_$(COMPACT_UNITS_STAGE).txt

compact-clean:
	rm -rf $(COMPACT_RESULTS) $(COMPACT_LOGS) $(COMPACT_REPORTS) $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_LOGS) \
	    $(COMPACT_ECO_REPORTS)

# Hand-off views of the derivative, from revision B's constraints.
COMPACT_VIEWS = $(BUILD)/views_compact

compact-views: compact-eco
	$(call VIEWS_RUN,compact,$(COMPACT_ECO_RESULTS),$(COMPACT_ECO_LOGS),$(COMPACT_VIEWS),_b)

compact-picture:
	timeout 600 $(PYTHON_EXE) scripts/unit_picture.py $(COMPACT_ECO_RESULTS)/6_final.def doc/layout_compact.png \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef | tee $(COMPACT_ECO_LOGS)/doc_picture.log

# PINS OF THE COMPACT DERIVATIVE
# The derivative's abstract against its pin table in the integration notes: each pin's edge, span,
# order and position, and the frame-store pins' equal heights. The probe shows the check failing
# on a copy with one pin moved across its edge, and on one with a frame-store bit moved a track up
# at both ends, and the floorplan probe shows the floorplan check failing on a placed DEF with one
# pin on the wrong side.
COMPACT_PIN_TABLE = doc/pins_compact.csv

# The frame-store groups' positions in the table are written from the north row's macro edges and
# the SRAM stripe settings (specification, Compact derivative, Pins).
compact-pin-table:
	python3 scripts/bus_pin_positions.py $(COMPACT_PIN_TABLE) --row 1213.38 1332.16 --stripes 6 2 2 28 \
	    -o $(COMPACT_PIN_TABLE)

compact-pins:
	python3 scripts/check_pin_table.py $(COMPACT_PIN_TABLE) $(COMPACT_VIEWS)/bartin_lde_compact.lef \
	    | tee $(COMPACT_ECO_REPORTS)/pins.txt

compact-pin-probe:
	mkdir -p $(COMPACT_ECO_REPORTS)/pin_probe
	python3 scripts/moved_pin_lef.py $(COMPACT_VIEWS)/bartin_lde_compact.lef -o $(COMPACT_ECO_REPORTS)/pin_probe/moved.lef
	if python3 scripts/check_pin_table.py $(COMPACT_PIN_TABLE) $(COMPACT_ECO_REPORTS)/pin_probe/moved.lef \
	    > $(COMPACT_ECO_REPORTS)/pin_probe/pins.txt; then \
	    echo "PIN PROBE FAIL: the pin table check passed an abstract with a moved pin"; exit 1; \
	fi
	grep -E 'FAIL' $(COMPACT_ECO_REPORTS)/pin_probe/pins.txt
	python3 scripts/moved_pin_lef.py $(COMPACT_VIEWS)/bartin_lde_compact.lef --pin 'fs_in_data[77]' 'fs_out_data[77]' \
	    --step 0.42 --upright -o $(COMPACT_ECO_REPORTS)/pin_probe/moved_bus.lef
	if python3 scripts/check_pin_table.py $(COMPACT_PIN_TABLE) $(COMPACT_ECO_REPORTS)/pin_probe/moved_bus.lef \
	    > $(COMPACT_ECO_REPORTS)/pin_probe/pins_bus.txt; then \
	    echo "PIN PROBE FAIL: the pin table check passed an abstract with a frame-store bit moved"; exit 1; \
	fi
	grep -E 'FAIL' $(COMPACT_ECO_REPORTS)/pin_probe/pins_bus.txt
	echo "PIN PROBE PASS: the pin table check failed on the moved pin and on the moved frame-store bit"

compact-floorplan-probe:
	mkdir -p $(COMPACT_REPORTS)/floorplan_probe
	python3 scripts/wrong_side_pin_def.py $(COMPACT_RESULTS)/3_place.def res_ready north \
	    -o $(COMPACT_REPORTS)/floorplan_probe/wrong_side.def
	if $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_REPORTS)/floorplan_probe/wrong_side.def \
	    > $(COMPACT_REPORTS)/floorplan_probe/check.txt; then \
	    echo "FLOORPLAN PROBE FAIL: the floorplan check passed a pin on the wrong side"; exit 1; \
	fi
	grep '^FAIL' $(COMPACT_REPORTS)/floorplan_probe/check.txt
	echo "FLOORPLAN PROBE PASS: the floorplan check failed on the pin on the wrong side"

# REVISION F
# Revision D's function on four 512x64 macros, synthesized against revision B's constraints and
# laid out anew as a flow variant of its own, in its own slot with A's pin sides and order. Every
# target of F runs its scripts with F's macro master.
F_KIT_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/kit/$(F_SRAM)_$(corner).lib)

f-%: export SRAM = $(F_SRAM)

F_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/f
F_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/f
F_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/f
F_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_f.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=f \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(F_SYNTH_NETLIST)) $(WIRE_CAP) \
    -o $(F_RESULTS)/1_2_yosys.v -o $(F_RESULTS)/1_2_yosys.sdc
F_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(F_RESULTS)/$(1).odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit
F_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --netlist $(F_SYNTH_NETLIST) \
    --config flow/config.mk flow/config_f.mk

.PHONY: f-synth f-floorplan f-place f-cts f-global-route f-route f-final f-eco \
    f-views f-clean f-classes f-hold-correlation f-units f-pin-table f-pins f-pin-probe f-floorplan-probe \
    f-picture

f-synth: $(F_RESULTS)/1_2_yosys.v $(F_KIT_LIBS)

$(F_RESULTS)/1_2_yosys.v: $(F_SYNTH_NETLIST)
	mkdir -p $(F_RESULTS)
	rm -f $(F_RESULTS)/1_synth.* $(F_RESULTS)/[2-6]_*
	cp $(F_SYNTH_NETLIST) $(F_RESULTS)/1_2_yosys.v
	cp constraints/func_b.sdc $(F_RESULTS)/1_2_yosys.sdc

f-floorplan: f-synth
	$(F_FLOW) floorplan
	grep -h '^FLOORPLAN' $(F_LOGS)/2_1_floorplan.log
	LAYOUT_ODB=$(F_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(F_RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

f-place: f-floorplan
	$(F_FLOW) place
	for stage in 3_3_place_gp 3_place; do \
	    LAYOUT_ODB=$(F_RESULTS)/$$stage.odb LAYOUT_DEF=$(F_RESULTS)/$$stage.def $(PNR_RUN) flow/write_def.tcl > /dev/null; \
	done
	grep -h '^SPARES' $(F_LOGS)/3_3_place_gp.log
	LAYOUT_ODB=$(F_RESULTS)/3_place.odb LAYOUT_SDC=constraints/func_b.sdc $(PNR_RUN) flow/report_place.tcl \
	    > $(F_REPORTS)/place_timing.rpt
	LAYOUT_DEF=$(F_RESULTS)/3_place.def LAYOUT_PICTURE=$(F_REPORTS)/place.png \
	    DENSITY_PICTURE=$(F_REPORTS)/place_density.png $(VIEWER) flow/picture.tcl > $(F_LOGS)/place_picture.log
	$(F_FLOORPLAN_CHECK) --def $(F_RESULTS)/3_place.def --legal

f-cts: f-place
	$(F_FLOW) cts
	LAYOUT_ODB=$(F_RESULTS)/4_cts.odb LAYOUT_DEF=$(F_RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	for corner in slow fast typ; do \
	    $(call F_CORNER_REPORT,4_cts) LAYOUT_CORNER=$$corner $(PNR_RUN) flow/report_tree.tcl \
	        > $(F_REPORTS)/cts_tree_$$corner.rpt; \
	done
	grep -h '^TREE' $(F_REPORTS)/cts_tree_*.rpt
	grep -A3 '^tns' $(F_LOGS)/4_1_cts.log

f-global-route: f-cts
	$(F_FLOW) $(F_RESULTS)/5_1_grt.odb
	LAYOUT_ODB=$(F_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(F_RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DEF=$(F_RESULTS)/5_1_grt.def LAYOUT_PICTURE=$(F_REPORTS)/global_route.png \
	    DENSITY_PICTURE=$(F_REPORTS)/global_route_density.png \
	    CONGESTION_PICTURE=$(F_REPORTS)/global_route_congestion.png \
	    $(VIEWER) flow/picture.tcl > $(F_LOGS)/global_route_picture.log
	grep -A9 'Final congestion report' $(F_LOGS)/5_1_grt.log
	grep -A5 '^wns' $(F_LOGS)/5_1_grt.log
	if [ -e $(F_REPORTS)/congestion.rpt ]; then \
	    $(PYTHON_EXE) scripts/congestion_regions.py $(F_REPORTS)/congestion.rpt $(F_RESULTS)/5_1_grt.def; \
	else \
	    grep -A9 'Final congestion report' $(F_LOGS)/5_1_grt.log | grep -Eq '^Total .* 0 / +0 / +0$$' \
	        && echo "REGIONS no gcell edge over capacity"; \
	fi

f-route: f-global-route
	$(F_FLOW) route

f-final: f-route
	$(F_FLOW) finish
	LAYOUT_ODB=$(F_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(F_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(F_LOGS)/6_extract_corners.log
	for corner in slow fast; do \
	    $(call F_CORNER_REPORT,6_final) LAYOUT_SPEF=$(F_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	        $(PNR_RUN) flow/report_timing.tcl > $(F_REPORTS)/final_timing_$$corner.rpt; \
	done
	grep -h -A5 '^TIMING' $(F_REPORTS)/final_timing_*.rpt

# TIMING ECO OF REVISION F
# The last violations are repaired on the routed database's extracted wires, in a flow variant of
# its own, which is F's final layout.
F_ECO_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/f_eco
F_ECO_LOGS = $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/f_eco
F_ECO_REPORTS = $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/f_eco
F_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_f.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=f_eco \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(F_SYNTH_NETLIST)) $(WIRE_CAP)
F_ECO_CORNER_REPORT = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc LAYOUT_ODB=$(F_ECO_RESULTS)/6_final.odb \
    SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit

# Setup keeps 0.1 ns in hand for the wires that the repair reroutes, and slews are repaired 20%
# under the 0.9 ns limit, as in E's ECO. The hold margin covers the flow's largest optimism
# against sign-off at the fast corner on F's own layout (specification, Revision F).
F_ECO_SETUP_MARGIN = 0.1
F_ECO_HOLD_MARGIN = 0.02
F_ECO_SLEW_MARGIN = 20

$(F_RESULTS)/6_final.odb:
	$(MAKE) f-final

f-eco: $(F_RESULTS)/6_final.odb
	rm -rf $(F_ECO_RESULTS) $(F_ECO_LOGS) $(F_ECO_REPORTS)
	mkdir -p $(F_ECO_RESULTS) $(F_ECO_LOGS) $(F_ECO_REPORTS)
	ECO_BASE=$(F_RESULTS)/6_final.odb ECO_BASE_SPEF_STEM=$(F_RESULTS)/6_final \
	    ECO_SDC=$(CURDIR)/constraints/func_b.sdc ECO_SETUP_MARGIN=$(F_ECO_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(F_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(F_ECO_SLEW_MARGIN) \
	    timeout 3600 $(F_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	cp $(F_ECO_RESULTS)/6_1_fill.sdc $(F_ECO_RESULTS)/6_final.sdc
	timeout 1800 $(F_ECO_FLOW) do-6_report
	timeout 1800 $(F_ECO_FLOW) do-gds
	LAYOUT_ODB=$(F_ECO_RESULTS)/6_final.odb LAYOUT_SPEF_STEM=$(F_ECO_RESULTS)/6_final $(WIRE_CAP) \
	    $(PNR_RUN) flow/extract_corners.tcl > $(F_ECO_LOGS)/6_extract_corners.log
	LAYOUT_DEF=$(F_ECO_RESULTS)/6_final.def LAYOUT_PICTURE=$(F_ECO_REPORTS)/final.png \
	    DENSITY_PICTURE=$(F_ECO_REPORTS)/final_density.png $(VIEWER) flow/picture.tcl \
	    > $(F_ECO_LOGS)/final_picture.log
	for corner in slow fast typ; do \
	    for report in report_timing report_tree histograms; do \
	        $(call F_ECO_CORNER_REPORT) LAYOUT_SPEF=$(F_ECO_RESULTS)/6_final_$$corner.spef LAYOUT_CORNER=$$corner \
	            $(PNR_RUN) flow/$$report.tcl > $(F_ECO_REPORTS)/final_$${report#report_}_$$corner.rpt; \
	    done; \
	done
	grep -h '^TIMING ECO [0-9]' $(F_ECO_LOGS)/6_0_eco.log
	grep -h -A5 '^TIMING' $(F_ECO_REPORTS)/final_timing_*.rpt
	grep -h '^TREE' $(F_ECO_REPORTS)/final_tree_*.rpt
	grep -h '^FINAL' $(F_ECO_LOGS)/6_report.log
	$(call EQUIV_RUN,$(F_ECO_RESULTS)/6_final.odb,$(F_RTL),$(F_SYNTH_STAGES),$(EQUIV_DIR_F))

# WORST PATH OF EACH CLASS
# Each stage of F at the slow corner: placement with ideal clocks, the tree and global
# route on estimated wires, the routed layout and its ECO on extracted wires.
f-classes:
	LAYOUT_ODB=$(F_RESULTS)/3_place.odb LAYOUT_IDEAL_CLOCKS=1 $(call F_CLASSES,place)
	LAYOUT_ODB=$(F_RESULTS)/4_cts.odb $(call F_CLASSES,cts)
	LAYOUT_ODB=$(F_RESULTS)/5_1_grt.odb $(call F_CLASSES,global_route)
	LAYOUT_ODB=$(F_RESULTS)/6_final.odb LAYOUT_SPEF=$(F_RESULTS)/6_final_slow.spef $(call F_CLASSES,final)
	LAYOUT_ODB=$(F_ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(F_ECO_RESULTS)/6_final_slow.spef \
	    $(call F_CLASSES,eco)
	grep -h '^CLASS' $(F_REPORTS)/classes_*.rpt $(F_ECO_REPORTS)/classes_eco.rpt

# $(1) stage
F_CLASSES = LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit LAYOUT_CORNER=slow \
    $(PNR_RUN) flow/report_classes.tcl \
    > $(if $(filter eco,$(1)),$(F_ECO_REPORTS),$(F_REPORTS))/classes_$(1).rpt

# FLOW AGAINST SIGN-OFF
# The flow's hold slack at the fast corner, end by end, against sign-off's on the same layout. The
# ECO's hold margin covers the largest optimism of the flow seen here.
F_CORRELATION_SIGNOFF ?= build/signoff/bartin_lde_f

f-hold-correlation:
	$(F_ECO_CORNER_REPORT) LAYOUT_SPEF=$(F_ECO_RESULTS)/6_final_fast.spef LAYOUT_CORNER=fast \
	    $(PNR_RUN) flow/report_hold_ends.tcl > $(F_ECO_REPORTS)/hold_ends_fast.rpt
	python3 scripts/hold_correlation.py $(F_ECO_REPORTS)/hold_ends_fast.rpt \
	    $(F_CORRELATION_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv | tee $(F_ECO_REPORTS)/hold_correlation.txt

# PLACED DENSITY BY UNIT
# Each unit's cell area, bounding box and density in the placed layout, against the centre band's
# budget (specification, Revision F).
F_UNITS_STAGE ?= 3_place

f-units:
	$(PYTHON_EXE) scripts/unit_density.py $(F_RESULTS)/$(F_UNITS_STAGE).def \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef \
	    | tee $(F_REPORTS)/units_$(F_UNITS_STAGE).txt

f-clean:
	rm -rf $(F_RESULTS) $(F_LOGS) $(F_REPORTS) $(F_ECO_RESULTS) $(F_ECO_LOGS) \
	    $(F_ECO_REPORTS)

# Hand-off views of F, from revision B's constraints.
F_VIEWS = $(BUILD)/views_f

f-views: f-eco
	$(call VIEWS_RUN,f,$(F_ECO_RESULTS),$(F_ECO_LOGS),$(F_VIEWS),_b)

f-picture:
	timeout 600 $(PYTHON_EXE) scripts/unit_picture.py $(F_ECO_RESULTS)/6_final.def doc/layout_f.png \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef --lef $(KIT)/lef/$(SRAM).lef | tee $(F_ECO_LOGS)/doc_picture.log

# PINS OF REVISION F
# F's abstract against its pin table in the integration notes: each pin's edge, span, order and
# position, and the frame-store pins' equal heights. The probes are the derivative's, and the
# floorplan probe shows the floorplan check failing on a placed DEF with a macro turned over.
F_PIN_TABLE = doc/pins_f.csv

# The frame-store groups' positions in the table are written from the north row's macro edges and
# the SRAM stripe settings (specification, Revision F, Pins).
f-pin-table:
	python3 scripts/bus_pin_positions.py $(F_PIN_TABLE) --row 941.22 1132.56 --stripes 6 2 2 28 -o $(F_PIN_TABLE)

f-pins:
	python3 scripts/check_pin_table.py $(F_PIN_TABLE) $(F_VIEWS)/bartin_lde_f.lef \
	    | tee $(F_ECO_REPORTS)/pins.txt

f-pin-probe:
	mkdir -p $(F_ECO_REPORTS)/pin_probe
	python3 scripts/moved_pin_lef.py $(F_VIEWS)/bartin_lde_f.lef -o $(F_ECO_REPORTS)/pin_probe/moved.lef
	if python3 scripts/check_pin_table.py $(F_PIN_TABLE) $(F_ECO_REPORTS)/pin_probe/moved.lef \
	    > $(F_ECO_REPORTS)/pin_probe/pins.txt; then \
	    echo "PIN PROBE FAIL: the pin table check passed an abstract with a moved pin"; exit 1; \
	fi
	grep -E 'FAIL' $(F_ECO_REPORTS)/pin_probe/pins.txt
	python3 scripts/moved_pin_lef.py $(F_VIEWS)/bartin_lde_f.lef --pin 'fs_in_data[77]' 'fs_out_data[77]' \
	    --step 0.42 --upright -o $(F_ECO_REPORTS)/pin_probe/moved_bus.lef
	if python3 scripts/check_pin_table.py $(F_PIN_TABLE) $(F_ECO_REPORTS)/pin_probe/moved_bus.lef \
	    > $(F_ECO_REPORTS)/pin_probe/pins_bus.txt; then \
	    echo "PIN PROBE FAIL: the pin table check passed an abstract with a frame-store bit moved"; exit 1; \
	fi
	grep -E 'FAIL' $(F_ECO_REPORTS)/pin_probe/pins_bus.txt
	echo "PIN PROBE PASS: the pin table check failed on the moved pin and on the moved frame-store bit"

f-floorplan-probe:
	mkdir -p $(F_REPORTS)/floorplan_probe
	python3 scripts/turned_macro_def.py $(F_RESULTS)/3_place.def 2 N \
	    -o $(F_REPORTS)/floorplan_probe/turned.def
	if $(F_FLOORPLAN_CHECK) --def $(F_REPORTS)/floorplan_probe/turned.def \
	    > $(F_REPORTS)/floorplan_probe/check.txt; then \
	    echo "FLOORPLAN PROBE FAIL: the floorplan check passed a macro in the wrong orientation"; exit 1; \
	fi
	grep '^FAIL' $(F_REPORTS)/floorplan_probe/check.txt
	echo "FLOORPLAN PROBE PASS: the floorplan check failed on the macro in the wrong orientation"

# POWER AT A STAGE
# The workload runs on the stage's own netlist in the simulator, traced as SAIF, and every pin of
# the netlist gets the activity of its net. The report is made in OpenROAD from the stage's DEF,
# which prices the flops as sign-off does. POWER_RTL names the RTL folder, whose model and bench
# sit beside it. POWER_MODE=rtl gives the former report instead: the RTL's SAIF on the registers,
# clock gate enables and inputs of the stage's database, the rest propagated by the layout tool.
POWER = build/power
POWER_MODE ?= gates
POWER_RTL ?= $(REVISION_A)/rtl
POWER_PERIOD ?= 7.518
POWER_CLOCK_PORTS = clk fs_clk
POWER_SOURCES = $(patsubst %rtl,%,$(POWER_RTL))
POWER_ACTIVITY_DIR = $(POWER)/activity/$(subst /,_,$(POWER_RTL))
POWER_SAIF = $(POWER_ACTIVITY_DIR)/workload.saif
POWER_KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAM_MODELS = $(POWER_KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v \
    $(POWER_KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DESIGN_FILES = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_FILES = $(patsubst $(REVISION_A)/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
POWER_BENCH_FILES = $(addprefix $(POWER_SOURCES),$(BENCH_FILES)) scripts/workload_dump.sv
POWER_SIM_FILES = $(addprefix $(POWER_RTL)/,$(DESIGN_FILES)) $(POWER_SRAM_MODELS) \
    -v $(POWER_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(POWER_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_BENCH_FILES)
POWER_VERILATOR = timeout 1800 verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint \
    -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL --top-module lde_tb -j $(THREADS)

# $(1) log of the workload run
define POWER_BENCH_PASS
	grep -E '^FIGURE|errors,' $(1)
	[ "$$(grep -v -e '^- ' -e '^$$' $(1) | tail -1)" = "BENCH PASS" ] \
	    || (echo "ACTIVITY FAIL: the workload run did not end with BENCH PASS, see $(1)"; exit 1)
endef

# The placement's leaf slew for ideal clocks is the mean at the registers of A's tree at the
# typical corner (0.060 ns).
POWER_CLOCK_SLEW = 0.06
POWER_SDC ?= constraints/func.sdc
POWER_STAGE = $(basename $(notdir $(POWER_ODB)))
POWER_OUT ?= $(POWER)/$(POWER_STAGE)
POWER_REPORT_ENV = LAYOUT_SDC=$(abspath $(POWER_SDC)) LAYOUT_CORNER=typ \
    $(if $(POWER_SPEF),LAYOUT_SPEF=$(abspath $(POWER_SPEF))) SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit \
    POWER_ACTIVITY=$(abspath $(POWER_OUT))/activity.tcl POWER_TABLE=$(abspath $(POWER_OUT))/instances.tsv \
    POWER_UNANNOTATED=$(abspath $(POWER_OUT))/unannotated_pins.txt POWER_CLOCK_SLEW=$(POWER_CLOCK_SLEW)
POWER_OPENROAD = timeout 3600 openroad -no_init -no_splash -exit -threads $(THREADS)

# CELL MODELS
# The cells are modelled from the kit's Liberty, the clock gate by scripts/clock_gate_model.v and
# the SRAM by the kit's behavioral model.
POWER_CELLS = $(POWER)/models/cells.v

$(POWER_CELLS):
	mkdir -p $(dir $@)
	timeout 300 yosys -q -p "read_liberty -ignore_miss_func $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $@"

.PHONY: power-activity power-report power-report-gates power-report-rtl power-a power-probe

power-activity: $(POWER_SAIF)

$(POWER_SAIF): $(filter-out -v,$(POWER_SIM_FILES)) design.json
	rm -rf $(POWER_ACTIVITY_DIR)
	mkdir -p $(POWER_ACTIVITY_DIR)
	$(POWER_VERILATOR) -Mdir $(POWER_ACTIVITY_DIR)/obj $(POWER_SIM_FILES) > $(POWER_ACTIVITY_DIR)/build.log 2>&1 \
	    || (tail -20 $(POWER_ACTIVITY_DIR)/build.log; exit 1)
	timeout 900 $(POWER_ACTIVITY_DIR)/obj/Vlde_tb +test=workload +period_ns=$(POWER_PERIOD) \
	    +activity_file=$(POWER_ACTIVITY_DIR)/run.saif > $(POWER_ACTIVITY_DIR)/run.log 2>&1 \
	    || (tail -20 $(POWER_ACTIVITY_DIR)/run.log; exit 1)
	$(call POWER_BENCH_PASS,$(POWER_ACTIVITY_DIR)/run.log)
	mv $(POWER_ACTIVITY_DIR)/run.saif $@

power-report: power-report-$(POWER_MODE)

# Only the netlist's own nets are traced (scripts/power_trace.vlt), which keeps the run to a few
# minutes. The bench drops both resets shortly after time 0, so every asynchronous reset sees an
# edge from any start; the flops start at zero as in the RTL run, which keeps the workload's
# figures equal to the RTL's.
power-report-gates: $(POWER_CELLS) $(filter-out -v,$(POWER_BENCH_FILES) $(POWER_SRAM_MODELS))
	test -f "$(POWER_ODB)" || (echo "POWER FAIL: give POWER_ODB, the stage's database"; exit 1)
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)/sim
	LAYOUT_ODB=$(abspath $(POWER_ODB)) LAYOUT_NETLIST=$(abspath $(POWER_OUT))/netlist.v \
	    $(PNR_RUN) flow/write_netlist.tcl > $(POWER_OUT)/netlist.log
	LAYOUT_ODB=$(abspath $(POWER_ODB)) LAYOUT_DEF=$(abspath $(POWER_OUT))/$(POWER_STAGE).def \
	    $(PNR_RUN) flow/write_def.tcl > $(POWER_OUT)/def.log
	$(POWER_VERILATOR) --x-initial unique -Mdir $(POWER_OUT)/sim/obj scripts/power_trace.vlt $(POWER_OUT)/netlist.v \
	    $(POWER_CELLS) scripts/clock_gate_model.v $(POWER_SRAM_MODELS) $(POWER_BENCH_FILES) \
	    > $(POWER_OUT)/sim/build.log 2>&1 || (tail -20 $(POWER_OUT)/sim/build.log; exit 1)
	timeout 900 $(POWER_OUT)/sim/obj/Vlde_tb +verilator+rand+reset+0 +test=workload +period_ns=$(POWER_PERIOD) \
	    +activity_file=$(POWER_OUT)/sim/workload.saif > $(POWER_OUT)/sim/run.log 2>&1 \
	    || (tail -20 $(POWER_OUT)/sim/run.log; exit 1)
	$(call POWER_BENCH_PASS,$(POWER_OUT)/sim/run.log)
	rm -rf $(POWER_OUT)/sim/obj
	echo "SIMULATION build $$(grep -o 'Walltime [0-9.]*' $(POWER_OUT)/sim/build.log | cut -d' ' -f2) s," \
	    "run $$(grep -o 'walltime [0-9.]*' $(POWER_OUT)/sim/run.log | cut -d' ' -f2) s"
	python3 scripts/saif_activity.py --gates --saif $(POWER_OUT)/sim/workload.saif --netlist $(POWER_OUT)/netlist.v \
	    --scope lde_tb/dut --period $(POWER_PERIOD) --unannotated $(POWER_OUT)/unannotated.txt \
	    -o $(POWER_OUT)/activity.tcl | tee $(POWER_OUT)/activity.log
	$(POWER_REPORT_ENV) LAYOUT_DEF=$(abspath $(POWER_OUT))/$(POWER_STAGE).def \
	    $(POWER_OPENROAD) flow/report_power.tcl > $(POWER_OUT)/power.rpt || (tail -20 $(POWER_OUT)/power.rpt; exit 1)
	grep '^POWER' $(POWER_OUT)/power.rpt
	python3 scripts/power_groups.py $(POWER_STAGE)=$(POWER_OUT)/instances.tsv | tee $(POWER_OUT)/groups.txt

# The stage's own netlist names its registers, scan flops included.
power-report-rtl: $(POWER_SAIF)
	test -f "$(POWER_ODB)" || (echo "POWER FAIL: give POWER_ODB, the stage's database"; exit 1)
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
	LAYOUT_ODB=$(abspath $(POWER_ODB)) LAYOUT_NETLIST=$(abspath $(POWER_OUT))/netlist.v \
	    $(PNR_RUN) flow/write_netlist.tcl > $(POWER_OUT)/netlist.log
	python3 scripts/saif_activity.py --saif $(POWER_SAIF) --netlist $(POWER_OUT)/netlist.v --scope lde_tb/dut \
	    --period $(POWER_PERIOD) --clock-ports $(POWER_CLOCK_PORTS) --unannotated $(POWER_OUT)/unannotated.txt \
	    -o $(POWER_OUT)/activity.tcl | tee $(POWER_OUT)/activity.log
	$(POWER_REPORT_ENV) LAYOUT_ODB=$(abspath $(POWER_ODB)) $(PNR_RUN) flow/report_power.tcl > $(POWER_OUT)/power.rpt
	grep '^POWER' $(POWER_OUT)/power.rpt
	python3 scripts/power_groups.py $(POWER_STAGE)=$(POWER_OUT)/instances.tsv | tee $(POWER_OUT)/groups.txt

# A's placement and tree on estimated wires, and its final layout on extracted ones.
power-a:
	$(MAKE) --no-print-directory power-report POWER_ODB=$(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory power-report POWER_ODB=$(RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory power-report POWER_ODB=$(RESULTS)/6_final.odb POWER_SPEF=$(RESULTS)/6_final_typ.spef

# The converter must refuse a truncated SAIF, a scope that is not the design's, and the RTL's SAIF,
# whose nets are not the netlist's.
POWER_PROBE_STAGE = $(POWER)/6_final

power-probe: $(POWER_SAIF)
	test -f $(POWER_PROBE_STAGE)/sim/workload.saif || $(MAKE) --no-print-directory power-report \
	    POWER_ODB=$(RESULTS)/6_final.odb POWER_SPEF=$(RESULTS)/6_final_typ.spef
	rm -rf $(POWER)/probe
	mkdir -p $(POWER)/probe
	head -c 1000000 $(POWER_PROBE_STAGE)/sim/workload.saif > $(POWER)/probe/truncated.saif
	cp $(POWER_SAIF) $(POWER)/probe/rtl.saif
	ln -s $(abspath $(POWER_PROBE_STAGE))/sim/workload.saif $(POWER)/probe/wrong_scope.saif
	for probe in truncated:lde_tb/dut wrong_scope:lde_tb/dut/u_peaks rtl:lde_tb/dut; do \
	    name=$${probe%:*}; \
	    if python3 scripts/saif_activity.py --gates --saif $(POWER)/probe/$$name.saif --netlist $(POWER_PROBE_STAGE)/netlist.v \
	        --scope $${probe#*:} --period $(POWER_PERIOD) -o $(POWER)/probe/activity.tcl > $(POWER)/probe/$$name.log; then \
	        echo "POWER PROBE FAIL: the converter passed $$name"; exit 1; \
	    fi; \
	    grep 'ACTIVITY FAIL' $(POWER)/probe/$$name.log; \
	done
	echo "POWER PROBE PASS: the converter failed on all three"

# POWER OF EACH CHANGE
# Revision D's sources, then one more unit's gates at a time up to revision E (scripts/power_steps.py).
# Each step is synthesized and laid out through the clock tree in revision E's flow, and reported
# there with its own workload activity, so that each change is judged before routing.
POWER_STEPS = build/power_steps
POWER_STEP_NAMES = 0_before 1_lanes 2_peaks 3_writer 4_regs 5_sender
POWER_STEP_RESULTS = $(CURDIR)/$(BUILD)/results/ihp-sg13g2/bartin_lde/step_$(POWER_STEP)
POWER_STEP_NETLIST = $(POWER_STEPS)/$(POWER_STEP)/synth/bartin_lde.v
POWER_STEP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_e.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=step_$(POWER_STEP) \
    $(FLOW_TOOLS) SYNTH_NETLIST_FILES=$(abspath $(POWER_STEP_NETLIST)) $(WIRE_CAP) \
    -o $(POWER_STEP_RESULTS)/1_2_yosys.v -o $(POWER_STEP_RESULTS)/1_2_yosys.sdc

.PHONY: power-steps power-step

power-steps: $(REVISION_E)/applied $(KIT_LIBS)
	python3 scripts/power_steps.py --before $(REVISION_D) --after $(REVISION_E) --out $(POWER_STEPS)
	rm -rf $(POWER_STEPS)/0_before
	mkdir -p $(POWER_STEPS)/0_before
	cp -r $(REVISION_D)/rtl $(REVISION_D)/model $(REVISION_D)/tb $(POWER_STEPS)/0_before/
	for step in $(POWER_STEP_NAMES); do $(MAKE) --no-print-directory power-step POWER_STEP=$$step || exit 1; done
	cat $(POWER_STEPS)/*/step.txt

power-step:
	rm -rf $(POWER_STEPS)/$(POWER_STEP)/synth $(POWER_STEPS)/$(POWER_STEP)/power
	$(call SYNTH_RUN,$(POWER_STEPS)/$(POWER_STEP)/synth,$(POWER_STEPS)/$(POWER_STEP)/rtl,constraints/func_b.sdc)
	rm -rf $(POWER_STEP_RESULTS) $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/bartin_lde/step_$(POWER_STEP) \
	    $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/bartin_lde/step_$(POWER_STEP)
	mkdir -p $(POWER_STEP_RESULTS)
	cp $(POWER_STEP_NETLIST) $(POWER_STEP_RESULTS)/1_2_yosys.v
	cp constraints/func_b.sdc $(POWER_STEP_RESULTS)/1_2_yosys.sdc
	$(POWER_STEP_FLOW) cts > $(POWER_STEPS)/$(POWER_STEP)/flow.log 2>&1 || (tail -20 $(POWER_STEPS)/$(POWER_STEP)/flow.log; exit 1)
	$(MAKE) --no-print-directory power-report POWER_RTL=$(POWER_STEPS)/$(POWER_STEP)/rtl \
	    POWER_ODB=$(POWER_STEP_RESULTS)/4_cts.odb POWER_SDC=constraints/func_b.sdc POWER_OUT=$(POWER_STEPS)/$(POWER_STEP)/power \
	    > $(POWER_STEPS)/$(POWER_STEP)/power.log 2>&1 || (tail -20 $(POWER_STEPS)/$(POWER_STEP)/power.log; exit 1)
	(echo "POWER STEP $(POWER_STEP)"; grep -h '^POWER 4_cts' $(POWER_STEPS)/$(POWER_STEP)/power/power.rpt; \
	    grep -A6 '^POWER GROUPS' $(POWER_STEPS)/$(POWER_STEP)/power/groups.txt) > $(POWER_STEPS)/$(POWER_STEP)/step.txt
	cat $(POWER_STEPS)/$(POWER_STEP)/step.txt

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
	$(call EQUIV_RUN,$(RESULTS)/3_3_place_gp.odb,$(A_RTL),$(SYNTH_STAGES),$(EQUIV_DIR))

early:
	timeout 1800 signoff run signoff/bartin_lde.toml --early $(RESULTS)/3_place.def

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# TESTBENCH
# Every run of design.json in the project's own simulator, four-state, on A's sources.
bench: revision-a
	tools/run_bench.sh build/bench_runs

# Revision F's runs in the same simulator, on the patched copy as it stands (make revision-f first).
# An out-of-range bank select reads X there, where sign-off's two-state build truncates the index.
bench-f:
	SRAM=$(F_SRAM) tools/run_bench.sh build/bench_runs_f 1 eco/revision_f.json

# CONTINUOUS INTEGRATION
# The function checks of sign-off (with coverage since the RTL freeze) for the RTL of
# revisions A and B and for the patched RTL of revisions C and D, the design file and bench runs of
# the 150 MHz grade, then the flow through global placement, the equivalence of its netlist with
# the RTL and the early sign-off of its constraints on the placed DEF. The grade is placed too, and
# its constraints are judged early on its placed DEF.
SIGNOFF = timeout 5400 signoff run signoff/bartin_lde.toml
SIGNOFF_B = timeout 5400 signoff run signoff/bartin_lde_b.toml
SIGNOFF_C = timeout 5400 signoff run signoff/bartin_lde_c.toml
SIGNOFF_D = timeout 5400 signoff run signoff/bartin_lde_d.toml
SIGNOFF_150 = timeout 5400 signoff run signoff/bartin_lde_150.toml
SIGNOFF_E = timeout 5400 signoff run signoff/bartin_lde_e.toml
SIGNOFF_COMPACT = timeout 5400 signoff run signoff/bartin_lde_compact.toml
SIGNOFF_F = timeout 5400 signoff run signoff/bartin_lde_f.toml

ci: revision-a revision-c revision-d revision-e revision-f
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
	$(SIGNOFF_C) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_c
	$(SIGNOFF_D) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_d
	$(SIGNOFF_150) --only lock,design,bench -j 8 --out build/signoff/ci_function_150
	$(SIGNOFF_E) --only lock,design,bench -j 8 --out build/signoff/ci_function_e
	$(SIGNOFF_COMPACT) --only lock,design -j 8 --out build/signoff/ci_function_compact
	$(SIGNOFF_F) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_f
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.def
	$(MAKE) g150-place
	$(SIGNOFF_150) --early $(G150_RESULTS)/3_place.def
	$(MAKE) e-place
	$(SIGNOFF_E) --early $(E_RESULTS)/3_place.def
	$(MAKE) compact-place
	$(SIGNOFF_COMPACT) --early $(COMPACT_RESULTS)/3_place.def
	$(MAKE) f-place
	$(MAKE) f-floorplan-probe
	$(SIGNOFF_F) --early $(F_RESULTS)/3_place.def

# SIGN-OFF
# All four revisions and the 150 MHz grade from the committed files: the base layout, its hold and
# slew ECO (B), its functional ECO (C), the metal-only ECO on C (D) and the grade, with their
# views, then the sign-off command at the release bars on each, the grade's pin comparison with A,
# the power of A and the grade by group, the own checks on each and the strict antenna deck on D's
# and the grade's GDS. Every step after the views runs, and the list of those that failed ends the
# run. The record of figures is written by a run of its own (--record), which --release does not
# take.
SIGNOFF_STEPS = signoff-a signoff-b signoff-c signoff-d signoff-150 signoff-e signoff-compact signoff-f g150-pins e-pins \
    compact-pins compact-pin-probe f-pins f-pin-probe power-groups checks-a checks-b checks-c checks-d checks-150 checks-e \
    checks-compact checks-f antenna-d antenna-150 antenna-e antenna-compact antenna-f
G150_CHECK_LAYOUT = build/flow/results/ihp-sg13g2/bartin_lde/g150_eco
E_CHECK_LAYOUT = build/flow/results/ihp-sg13g2/bartin_lde/e_eco
COMPACT_CHECK_LAYOUT = build/flow/results/ihp-sg13g2/bartin_lde/compact_eco
F_CHECK_LAYOUT = build/flow/results/ihp-sg13g2/bartin_lde/f_eco

.PHONY: $(SIGNOFF_STEPS)

signoff:
	$(MAKE) views
	$(MAKE) eco-views
	$(MAKE) eco-c-views
	$(MAKE) eco-d-views
	$(MAKE) g150-views
	$(MAKE) e-views
	$(MAKE) compact-views
	$(MAKE) f-views
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "SIGNOFF STEP $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF RUN FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF RUN PASS"

signoff-a:
	$(SIGNOFF) --release -j 14

signoff-b:
	$(SIGNOFF_B) --release -j 14

signoff-c:
	$(SIGNOFF_C) --release -j 14

signoff-d:
	$(SIGNOFF_D) --release -j 14

signoff-150:
	$(SIGNOFF_150) --release -j 14

signoff-e:
	$(SIGNOFF_E) --release -j 14

signoff-compact:
	$(SIGNOFF_COMPACT) --release -j 14

signoff-f:
	$(SIGNOFF_F) --release -j 14

checks-a:
	$(MAKE) own-checks

checks-b:
	$(MAKE) own-checks CHECKS=build/checks_b CHECK_LAYOUT=build/flow/results/ihp-sg13g2/bartin_lde/eco

checks-c:
	$(MAKE) own-checks CHECKS=build/checks_c CHECK_LAYOUT=build/flow/results/ihp-sg13g2/bartin_lde/eco_c \
	    CHECK_SYNTH=$(C_SYNTH_NETLIST) CHECK_RTL="$(C_RTL)"

checks-d:
	$(MAKE) own-checks CHECKS=build/checks_d CHECK_LAYOUT=build/flow/results/ihp-sg13g2/bartin_lde/eco_d \
	    CHECK_SYNTH=$(D_SYNTH_NETLIST) CHECK_RTL="$(D_RTL)" CHECK_ID=4c440101

checks-150:
	$(MAKE) own-checks CHECKS=build/checks_150 CHECK_LAYOUT=$(G150_CHECK_LAYOUT) \
	    CHECK_SYNTH=$(G150_SYNTH_NETLIST) CHECK_SDC_SUFFIX=_150

checks-e:
	$(MAKE) own-checks CHECKS=build/checks_e CHECK_LAYOUT=$(E_CHECK_LAYOUT) \
	    CHECK_SYNTH=$(E_SYNTH_NETLIST) CHECK_RTL="$(E_RTL)" CHECK_ID=4c440201 CHECK_SDC_SUFFIX=_b

# The derivative's own checks add the hold cells' share of the cell area, against the routed
# database before its timing ECO, and the whole RC network of every loaded net in the flow's
# extraction at each corner, which stands in for sign-off's parasitics check (signoff/pending).
checks-compact:
	status=0; \
	$(MAKE) own-checks CHECKS=build/checks_compact CHECK_LAYOUT=$(COMPACT_CHECK_LAYOUT) \
	    CHECK_SYNTH=$(COMPACT_SYNTH_NETLIST) CHECK_RTL="$(D_RTL)" CHECK_ID=4c440101 CHECK_SDC_SUFFIX=_b \
	    CHECK_CONFIG=flow/config_compact.mk || status=1; \
	python3 scripts/eco_budget.py --base $(COMPACT_RESULTS)/6_final.def --eco $(COMPACT_CHECK_LAYOUT)/6_final.def \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef --changed-pct 4 --hold-pct 8 || status=1; \
	for corner in slow typ fast; do \
	    LAYOUT_ODB=$(CURDIR)/$(COMPACT_CHECK_LAYOUT)/6_final.odb LAYOUT_SPEF=$(CURDIR)/$(COMPACT_CHECK_LAYOUT)/6_final_$$corner.spef \
	        LAYOUT_CORNER=$$corner LAYOUT_SDC=$(CURDIR)/constraints/func_b.sdc SRAM_LIB_DIR=$(CURDIR)/$(BUILD)/kit \
	        $(PNR_RUN) flow/report_annotation.tcl > build/checks_compact/annotation_$$corner.log || status=1; \
	    grep -h '^ANNOTATION' build/checks_compact/annotation_$$corner.log || status=1; \
	done; \
	exit $$status

# F's own checks run with its macro master, and add the hold cells' share as the derivative's do.
checks-f:
	status=0; \
	$(MAKE) own-checks CHECKS=build/checks_f CHECK_LAYOUT=$(F_CHECK_LAYOUT) SRAM=$(F_SRAM) CHECK_BANKS=4 \
	    CHECK_SYNTH=$(F_SYNTH_NETLIST) CHECK_RTL="$(F_RTL)" CHECK_ID=4c440301 CHECK_SDC_SUFFIX=_b \
	    CHECK_CONFIG=flow/config_f.mk || status=1; \
	python3 scripts/eco_budget.py --base $(F_RESULTS)/6_final.def --eco $(F_CHECK_LAYOUT)/6_final.def \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(F_SRAM).lef --changed-pct 4 --hold-pct 8 || status=1; \
	exit $$status

# Power of A, the grade, D and E by group and by unit, from the workload power of each one's
# sign-off run.
power-groups:
	python3 scripts/power_groups.py --units A=build/signoff/bartin_lde/power/instances.tsv \
	    grade=build/signoff/bartin_lde_150/power/instances.tsv D=build/signoff/bartin_lde_d/power/instances.tsv \
	    E=build/signoff/bartin_lde_e/power/instances.tsv compact=build/signoff/bartin_lde_compact/power/instances.tsv \
	    F=build/signoff/bartin_lde_f/power/instances.tsv

antenna-d:
	$(MAKE) antenna-strict CHECKS=build/checks_d CHECK_LAYOUT=build/flow/results/ihp-sg13g2/bartin_lde/eco_d

antenna-150:
	$(MAKE) antenna-strict CHECKS=build/checks_150 CHECK_LAYOUT=$(G150_CHECK_LAYOUT)

antenna-e:
	$(MAKE) antenna-strict CHECKS=build/checks_e CHECK_LAYOUT=$(E_CHECK_LAYOUT)

antenna-compact:
	$(MAKE) antenna-strict CHECKS=build/checks_compact CHECK_LAYOUT=$(COMPACT_CHECK_LAYOUT)

antenna-f:
	$(MAKE) antenna-strict CHECKS=build/checks_f CHECK_LAYOUT=$(F_CHECK_LAYOUT)
