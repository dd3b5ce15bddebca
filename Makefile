SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ============================================================================
# FLOW: synthesis (ORFS), then the project's own OpenROAD stages
# ============================================================================
# Each stage writes one database under $(BUILD). A stage reruns when the
# content of its scripts, constraints or sources changes (see STAMPS), or
# when the database before it is rebuilt.

FLOW_VARIANT  = base
THREADS      ?= 4
BUILD        ?= build/kakapo_iwu
ORFS_RESULTS  = $(BUILD)/orfs/results/ihp-sg13g2/kakapo_iwu/$(FLOW_VARIANT)
ORFS_REPORTS  = $(BUILD)/orfs/reports/ihp-sg13g2/kakapo_iwu/$(FLOW_VARIANT)

PYTHON   ?= python3
RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_ALL   = flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/environment.sdc flow/sdc/crossings.sdc flow/sdc/scan_ports.sdc
SETUP     = flow/scripts/setup.tcl flow/scripts/query.tcl
ORFS      = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) WORK_HOME=$(CURDIR)/$(BUILD)/orfs
OPENROAD  = BUILD_DIR=$(BUILD) SDC=flow/sdc/func.sdc openroad -no_init -threads $(THREADS) -exit

.PHONY: synth floorplan macros pins scan pdn global chains place images flow-ci check-floorplan early FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
macros:    $(BUILD)/2_2_macros.odb
pins:      $(BUILD)/2_3_pins.odb
scan:      $(BUILD)/2_4_scan.odb
pdn:       $(BUILD)/2_5_pdn.odb
global:    $(BUILD)/3_1_global.odb
chains:    $(BUILD)/3_2_chains.odb
place:     $(BUILD)/3_3_place.odb

# STAMPS
# A stamp holds the checksums of a stage's source files and is rewritten
# only when one of them changes, so a touched but unchanged file reruns
# nothing.
define stamp
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: $(RTL) flow/config.mk FORCE ; $(stamp)
$(BUILD)/stamps/floorplan: flow/scripts/floorplan.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/stamps/macros: flow/scripts/macros.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/stamps/pins: flow/scripts/pins.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/stamps/scan: flow/scripts/scan.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/stamps/pdn: flow/scripts/pdn.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/stamps/global: flow/scripts/global.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/chains: flow/scripts/chains.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/place: flow/scripts/place.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)

# SYNTHESIS
# ORFS through Yosys only. The netlist is copied when its content changes.
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $@ || cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OPENROAD STAGES
$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb $(BUILD)/stamps/macros
	$(OPENROAD) flow/scripts/macros.tcl 2>&1 | tee $(BUILD)/2_2_macros.log

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(BUILD)/stamps/pins
	$(OPENROAD) flow/scripts/pins.tcl 2>&1 | tee $(BUILD)/2_3_pins.log

$(BUILD)/2_4_scan.odb: $(BUILD)/2_3_pins.odb $(BUILD)/stamps/scan
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(BUILD)/2_4_scan.log

$(BUILD)/2_5_pdn.odb: $(BUILD)/2_4_scan.odb $(BUILD)/stamps/pdn
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/2_5_pdn.log

$(BUILD)/3_1_global.odb: $(BUILD)/2_5_pdn.odb $(BUILD)/stamps/global
	$(OPENROAD) flow/scripts/global.tcl 2>&1 | tee $(BUILD)/3_1_global.log

$(BUILD)/3_2_chains.odb: $(BUILD)/3_1_global.odb $(BUILD)/stamps/chains
	$(OPENROAD) flow/scripts/chains.tcl 2>&1 | tee $(BUILD)/3_2_chains.log

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_chains.odb $(BUILD)/stamps/place
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/3_3_place.log
	DB=$@ $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(BUILD)/3_3_place_report.log

# PICTURES
# The GUI draws headless.
images: $(BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen DB=$(BUILD)/3_3_place.odb IMAGE=$(BUILD)/3_3_place.png $(OPENROAD) flow/scripts/image.tcl

# CHECKS ON THE PLACED DESIGN
check-floorplan: $(BUILD)/3_3_place.odb
	PLACED=$(BUILD)/3_3_place.odb $(OPENROAD) scripts/check_floorplan

early: $(BUILD)/3_3_place.odb
	signoff run signoff/kakapo_iwu.toml --early $(BUILD)/3_3_place.odb --out build/so_early

# The flow's part of CI: through global placement and legalization, then
# the floorplan checks and the early sign-off run.
flow-ci: place check-floorplan early

# ============================================================================
# TESTS: the README's test command, run by CI on every landing
# ============================================================================
# The functional checks need only the sources and run beside the flow.

.PHONY: test test-function xcheck cases

test:
	$(MAKE) -j2 test-function flow-ci

test-function: xcheck
	signoff run signoff/kakapo_iwu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

xcheck:
	scripts/xcheck.sh

# Regenerates the bench's inputs in tests/cases from the reference model.
cases:
	$(PYTHON) model/gen_cases.py
