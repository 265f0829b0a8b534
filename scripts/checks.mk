# OWN CHECKS
# Checks of the final layout that sign-off does not make. Each reads the flow's files, writes
# under build/checks and fails on a miss or on anything it cannot read.
CHECKS ?= build/checks
CHECK_LAYOUT ?= build/flow/results/ihp-sg13g2/bartin_lde/base
CHECK_NETLIST ?= $(CHECK_LAYOUT)/6_final.v
CHECK_PLACED ?= $(CHECK_LAYOUT)/3_place.odb
CHECK_DEF ?= $(CHECK_LAYOUT)/6_final.def
CHECK_GDS ?= $(CHECK_LAYOUT)/6_final.gds
CHECK_SYNTH ?= build/flow/synth/bartin_lde.v
CHECK_SDC_DIR ?= constraints
CHECK_SDC_SUFFIX ?=
CHECK_CONFIG ?= flow/config.mk
CHECK_RTL ?= $(A_RTL)
CHECK_THREADS ?= 3
CHECK_ID ?= 4c440001
CHECK_OPENROAD = timeout 1200 openroad -no_init -exit -threads $(CHECK_THREADS)
export CHECK_THREADS CHECK_ID

OWN_CHECKS = scan-shift reset-x clock-slew topmetal2-spacing layout-figures

.PHONY: own-checks $(OWN_CHECKS) layer-density

# Every check runs, one after another, and the list of those that failed ends the run.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# SCAN SHIFT
# The routed netlist is shifted once it exists, the placed one before.
scan-shift:
	mkdir -p $(CHECKS)/scan_shift
	set -e; \
	if [ -s $(CHECK_NETLIST) ]; then \
	    netlist=$(CHECK_NETLIST); \
	else \
	    test -s $(CHECK_PLACED) || (echo "SCAN SHIFT FAIL: neither $(CHECK_NETLIST) nor $(CHECK_PLACED)"; exit 1); \
	    netlist=$(CHECKS)/scan_shift/placed.v; \
	    LAYOUT_ODB=$(CHECK_PLACED) LAYOUT_NETLIST=$$netlist timeout 600 $(PNR) -exit -no_init \
	        -threads $(CHECK_THREADS) flow/write_netlist.tcl > $(CHECKS)/scan_shift/placed.log; \
	fi; \
	echo "SCAN SHIFT netlist $$netlist"; \
	tools/scan_shift.sh $$netlist $(CHECKS)/scan_shift

# UNKNOWN OUTPUTS AFTER RESET
reset-x:
	status=0; \
	tools/reset_x.sh $(CHECKS)/reset_x/rtl $(CHECK_RTL) || status=1; \
	if [ -s $(CHECK_SYNTH) ]; then \
	    tools/reset_x.sh $(CHECKS)/reset_x/netlist $(CHECK_SYNTH) || status=1; \
	else \
	    echo "RESET X FAIL: no netlist $(CHECK_SYNTH)"; \
	    status=1; \
	fi; \
	exit $$status

# PARASITICS
# Both checks of the clock tree read the same extraction of each corner.
$(CHECKS)/parasitics/%.spef: $(CHECK_DEF) scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$* CHECK_SPEF=$@.partial \
	    $(CHECK_OPENROAD) scripts/extract_parasitics.tcl > $(@D)/$*.log || (tail -3 $(@D)/$*.log; exit 1)
	grep '^EXTRACT' $(@D)/$*.log
	mv $@.partial $@

# CLOCK-PATH SLEW
clock-slew: $(CHECKS)/parasitics/slow.spef $(CHECKS)/parasitics/fast.spef
	mkdir -p $(CHECKS)/clock_slew
	status=0; \
	for corner in slow fast; do \
	    for mode in func shift; do \
	        CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/$${mode}$(CHECK_SDC_SUFFIX).sdc \
	            CHECK_SPEF=$(CHECKS)/parasitics/$$corner.spef \
	            $(CHECK_OPENROAD) scripts/clock_slew.tcl > $(CHECKS)/clock_slew/$${corner}_$$mode.log || status=1; \
	        grep '^CLOCK SLEW' $(CHECKS)/clock_slew/$${corner}_$$mode.log \
	            || (tail -3 $(CHECKS)/clock_slew/$${corner}_$$mode.log; exit 1) || status=1; \
	    done; \
	done; \
	exit $$status

# TOPMETAL2 SPACING
topmetal2-spacing:
	mkdir -p $(CHECKS)/topmetal2
	timeout 600 $(PYTHON_EXE) scripts/topmetal2_spacing.py $(CHECK_GDS) --report $(CHECKS)/topmetal2/tm2_br.lyrdb

# UTILIZATION, SKEW AND INSERTION
layout-figures: $(CHECKS)/parasitics/slow.spef
	mkdir -p $(CHECKS)/figures
	CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC=$(CHECK_SDC_DIR)/func$(CHECK_SDC_SUFFIX).sdc \
	    CHECK_SPEF=$(CHECKS)/parasitics/slow.spef CHECK_CONFIG=$(CHECK_CONFIG) \
	    $(CHECK_OPENROAD) scripts/layout_figures.tcl > $(CHECKS)/figures/figures.log \
	    || (grep '^FIGURES' $(CHECKS)/figures/figures.log || tail -3 $(CHECKS)/figures/figures.log; exit 1)
	grep '^FIGURE' $(CHECKS)/figures/figures.log
	test $$(grep -c '^FIGURE ' $(CHECKS)/figures/figures.log) -eq 3

# LAYER DENSITY
# The covered fraction of the die on each layer that the kit's density rules count, for the
# final GDS of every revision. The figures feed the integration notes, and no limit is applied here.
DENSITY_RESULTS ?= build/flow/results/ihp-sg13g2/bartin_lde

layer-density:
	mkdir -p $(CHECKS)/density
	status=0; \
	for revision in base eco eco_c eco_d; do \
	    echo "DENSITY revision $$revision, $(DENSITY_RESULTS)/$$revision/6_final.gds"; \
	    timeout 900 $(PYTHON_EXE) scripts/layer_density.py $(DENSITY_RESULTS)/$$revision/6_final.gds \
	        | tee $(CHECKS)/density/$$revision.log || status=1; \
	done; \
	exit $$status

# STRICT ANTENNA DECK
# The kit's antenna deck lets a diode guard every layer of its net, also those below the metal that
# joins it. A copy made at run time counts a diode only from that metal up, as a chip's wire to one
# of the block's pins sees it. A ratio up to 10% over its rule's limit may stand (220 on metal).
# The copy must take all four edits, or the check fails, because the kit's own deck passes these
# nets.
ANTENNA_GDS ?= $(CHECK_GDS)
ANTENNA_DIR ?= $(CHECKS)/antenna_strict
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4

# With ANTENNA_CHIP_WIRE set (um), the deck reads a copy of the GDS in which every input pin has a
# wire of that length on its own metal, as a chip's router might draw. The block's own GDS holds no
# wire long enough to show what the input diodes guard against.
ANTENNA_CHIP_WIRE ?=
ANTENNA_DEF ?= $(CHECK_DEF)
ANTENNA_INPUT = $(if $(ANTENNA_CHIP_WIRE),$(ANTENNA_DIR)/chip.gds,$(ANTENNA_GDS))
ANTENNA_TOP = $(if $(ANTENNA_CHIP_WIRE),chip,bartin_lde)

.PHONY: antenna-strict

antenna-strict:
	test -s $(ANTENNA_GDS) || (echo "ANTENNA FAIL: no GDS $(ANTENNA_GDS)"; exit 1)
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4 \
	    || (echo "ANTENNA FAIL: the kit's antenna deck no longer takes the strict edits"; exit 1)
	$(if $(ANTENNA_CHIP_WIRE),timeout 600 $(PYTHON_EXE) scripts/chip_wires.py $(ANTENNA_GDS) --def $(ANTENNA_DEF) \
	    --length $(ANTENNA_CHIP_WIRE) -o $(ANTENNA_DIR)/chip.gds)
	timeout 7200 klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_INPUT)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1 \
	    || (tail -3 $(ANTENNA_DIR)/antenna.log; echo "ANTENNA FAIL: the deck did not finish"; exit 1)
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --allow 1.1 > $(ANTENNA_DIR)/markers.txt \
	    || (tail -25 $(ANTENNA_DIR)/markers.txt; exit 1)
	tail -20 $(ANTENNA_DIR)/markers.txt
