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
ROUTE_THREADS ?= 8
BUILD        ?= build/kakapo_iwu
ORFS_RESULTS  = $(BUILD)/orfs/results/ihp-sg13g2/kakapo_iwu/$(FLOW_VARIANT)
ORFS_REPORTS  = $(BUILD)/orfs/reports/ihp-sg13g2/kakapo_iwu/$(FLOW_VARIANT)

PYTHON   ?= python3
RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_ALL   = flow/sdc/func.sdc flow/sdc/shift.sdc flow/sdc/environment.sdc flow/sdc/crossings.sdc flow/sdc/scan_ports.sdc
SETUP     = flow/scripts/setup.tcl flow/scripts/query.tcl flow/scripts/rc.tcl
ORFS      = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) WORK_HOME=$(CURDIR)/$(BUILD)/orfs
OPENROAD  = BUILD_DIR=$(BUILD) SDC=flow/sdc/func.sdc openroad -no_init -threads $(THREADS) -exit
OPENROAD_ROUTE = BUILD_DIR=$(BUILD) SDC=flow/sdc/func.sdc openroad -no_init -threads $(ROUTE_THREADS) -exit

.PHONY: synth floorplan macros pins scan pdn regions spares global chains place cts balance grt route drt gds images flow-ci correlation early FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
macros:    $(BUILD)/2_2_macros.odb
pins:      $(BUILD)/2_3_pins.odb
scan:      $(BUILD)/2_4_scan.odb
pdn:       $(BUILD)/2_5_pdn.odb
regions:   $(BUILD)/2_6_regions.odb
spares:    $(BUILD)/2_7_spares.odb
global:    $(BUILD)/3_1_global.odb
chains:    $(BUILD)/3_2_chains.odb
place:     $(BUILD)/3_3_place.odb
cts:       $(BUILD)/4_1_cts.odb
balance:   $(BUILD)/4_2_balance.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_2_route.odb
drt:       $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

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
$(BUILD)/stamps/regions: flow/scripts/regions.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/spares: flow/scripts/spares.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/global: flow/scripts/global.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/chains: flow/scripts/chains.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/place: flow/scripts/place.tcl flow/scripts/diodes.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/cts: flow/scripts/cts.tcl flow/scripts/leaves.tcl flow/scripts/clock_slew.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/balance: flow/scripts/clock_balance.tcl flow/scripts/balance.tcl flow/scripts/leaves.tcl flow/scripts/clock_slew.tcl flow/scripts/rc_clock.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/grt: flow/scripts/grt.tcl flow/scripts/diodes.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/drt: flow/scripts/drt.tcl flow/scripts/report.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/route_repair: flow/scripts/route_repair.tcl flow/scripts/diodes.tcl flow/scripts/balance.tcl flow/scripts/leaves.tcl flow/scripts/clock_slew.tcl flow/scripts/report.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(BUILD)/stamps/gds: flow/scripts/gds.py FORCE ; $(stamp)

# SYNTHESIS
# ORFS through Yosys only. The netlist is copied when its content changes,
# and the stamp takes the netlist's date, so an unchanged netlist is not
# synthesized again and rebuilds nothing.
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $@ || cp $(ORFS_RESULTS)/1_2_yosys.v $@
	touch -r $@ $<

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

$(BUILD)/2_6_regions.odb: $(BUILD)/2_5_pdn.odb $(BUILD)/stamps/regions
	$(OPENROAD) flow/scripts/regions.tcl 2>&1 | tee $(BUILD)/2_6_regions.log

# Spare cells stand fixed before global placement, so that the placer
# leaves room for them everywhere.
$(BUILD)/2_7_spares.odb: $(BUILD)/2_6_regions.odb $(BUILD)/stamps/spares
	$(OPENROAD) flow/scripts/spares.tcl 2>&1 | tee $(BUILD)/2_7_spares.log

$(BUILD)/3_1_global.odb: $(BUILD)/2_7_spares.odb $(BUILD)/stamps/global
	$(OPENROAD) flow/scripts/global.tcl 2>&1 | tee $(BUILD)/3_1_global.log

$(BUILD)/3_2_chains.odb: $(BUILD)/3_1_global.odb $(BUILD)/stamps/chains
	$(OPENROAD) flow/scripts/chains.tcl 2>&1 | tee $(BUILD)/3_2_chains.log

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_chains.odb $(BUILD)/stamps/place
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/3_3_place.log
	DB=$@ $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(BUILD)/3_3_place_report.log

$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_place.odb $(BUILD)/stamps/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/4_1_cts.log
	DB=$@ $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(BUILD)/4_1_cts_report.log

$(BUILD)/4_2_balance.odb: $(BUILD)/4_1_cts.odb $(BUILD)/stamps/balance
	$(OPENROAD) flow/scripts/clock_balance.tcl 2>&1 | tee $(BUILD)/4_2_balance.log

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_balance.odb $(BUILD)/stamps/grt
	$(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(BUILD)/5_1_grt.log

# Detailed routing is the long stage and gets twice the threads. The
# report extracts the routed database and writes the SPEF that the
# repair after routing reads.
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/stamps/drt
	$(OPENROAD_ROUTE) flow/scripts/drt.tcl 2>&1 | tee $(BUILD)/5_2_drt.log
	DB=$@ $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(BUILD)/5_2_route_report.log

# Two rounds of repair on extracted parasitics. The first buffers the
# nets that detour round the macro rows, and the second mends the hold
# that those buffers cost. Each report writes the SPEF of the next round.
$(BUILD)/5_3_repair.odb: $(BUILD)/5_2_route.odb $(BUILD)/stamps/route_repair
	REPAIR_FROM=5_2_route REPAIR_TO=5_3_repair $(OPENROAD_ROUTE) flow/scripts/route_repair.tcl 2>&1 | tee $(BUILD)/5_3_repair.log
	DB=$@ $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(BUILD)/5_3_repair_report.log

$(BUILD)/final.odb: $(BUILD)/5_3_repair.odb
	REPAIR_FROM=5_3_repair REPAIR_TO=final $(OPENROAD_ROUTE) flow/scripts/route_repair.tcl 2>&1 | tee $(BUILD)/5_4_repair.log
	DB=$@ $(OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(BUILD)/final_report.log

# KLayout streams the routed DEF with the kit's cell and SRAM layouts.
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/stamps/gds
	BUILD_DIR=$(BUILD) klayout -b -zz -r flow/scripts/gds.py 2>&1 | tee $(BUILD)/final_gds.log

# PICTURES
# The GUI draws headless.
images: $(BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen DB=$(BUILD)/3_3_place.odb IMAGE=$(BUILD)/3_3_place.png $(OPENROAD) flow/scripts/image.tcl

# Setup slack of the worst endpoints and of the one-cycle loops at
# placement, global route and detailed route, before the repair after
# routing.
correlation: $(BUILD)/5_2_route.odb
	DB=$(BUILD)/3_3_place.odb STAGE=place OUT=$(BUILD)/correlation_place.txt $(OPENROAD) flow/scripts/correlate.tcl
	DB=$(BUILD)/5_1_grt.odb STAGE=grt OUT=$(BUILD)/correlation_grt.txt $(OPENROAD) flow/scripts/correlate.tcl
	DB=$(BUILD)/5_2_route.odb STAGE=route OUT=$(BUILD)/correlation_route.txt $(OPENROAD) flow/scripts/correlate.tcl
	scripts/correlation $(BUILD) | tee $(BUILD)/correlation.txt

early: $(BUILD)/3_3_place.odb
	$(SIGNOFF_CMD) run signoff/kakapo_iwu.toml --early $(BUILD)/3_3_place.odb --out build/so_early

# The flow's part of CI: through global placement and legalization, then
# the floorplan checks and the early sign-off run.
flow-ci: place
	$(MAKE) check-floorplan early

# ============================================================================
# OWN CHECKS: on the files of $(BUILD), for CI, make signoff and the faults
# ============================================================================
# A check builds nothing and fails on a missing file, so that it can judge
# a copied or damaged build.

.PHONY: check-floorplan check-clocks check-tm2 check-antennas check-antennas-cases scan-shift scan-capture b0-budgets check-models

check-floorplan:
	PLACED=$(BUILD)/3_3_place.odb $(OPENROAD) scripts/check_floorplan

# Each corner's parasitics are the flow's own (the nominal extraction for
# typ) unless CLOCK_SPEFS names others. A file that is named but missing
# fails the check. clock_spefs gives the files of a sign-off run's folder.
CLOCK_SPEFS ?= slow=$(BUILD)/final_slow.spef typ=$(BUILD)/final.spef fast=$(BUILD)/final_fast.spef
clock_spefs  = slow=$(1)/parasitics/*slow*.spef typ=$(1)/parasitics/*typ*.spef fast=$(1)/parasitics/*fast*.spef

check-clocks:
	DB=$(BUILD)/final.odb CLOCK_SPEFS='$(CLOCK_SPEFS)' $(OPENROAD) scripts/check_clocks

check-tm2:
	$(PYTHON_EXE) scripts/check_tm2 $(BUILD)/final.gds

# The kit's antenna rules on the GDS, SRAMs included, with a driver or
# diode counted only from the metal that joins it (scripts/check_antennas);
# over half an hour on the block. The cases are three small layouts that
# it must pass, fail and pass.
check-antennas:
	scripts/check_antennas $(BUILD)/final.gds kakapo_iwu $(BUILD)/antennas 2>&1 | tee $(BUILD)/check_antennas.log

check-antennas-cases:
	tests/antenna/run.sh build/antenna_cases

scan-shift:
	scripts/scan_shift $(BUILD)/final.v $(BUILD)/3_2_chains.log

# The synthesized netlist, without scan, gives the expected capture.
scan-capture:
	scripts/scan_capture $(BUILD)/final.v $(BUILD)/3_2_chains.log $(BUILD)/synth.v

# The routed A0 database's port paths with the B0 budgets.
b0-budgets:
	DB=$(BUILD)/final.odb $(OPENROAD) flow/scripts/b0_budgets.tcl 2>&1 | tee $(BUILD)/b0_budgets.log

# The timing models in $(BUILD)/views against flat timing of the database
# that they were written from, one corner a session, without derates.
MODEL_CORNERS ?= slow typ fast

check-models:
	status=0; \
	for corner in $(MODEL_CORNERS); do \
	    THREADS=$(THREADS) scripts/check_models $(BUILD) $$corner 2>&1 | tee $(BUILD)/check_models_$$corner.log || status=1; \
	done; \
	exit $$status

# ============================================================================
# HAND-OFF VIEWS: make views REV=a0, or REV=b0 with the B0 build and SDC
# ============================================================================
# The views are written from the build's final database and GDS as they
# stand, which make does not rebuild here. A checksum of those and of the
# scripts and constraints decides what is written again. The LEF and the
# Liberty files are committed under views/REV (make views-commit) and the
# sign-off's rebuilt check compares them with a new build.

REV         ?= a0
FUNC_SDC    ?= flow/sdc/func.sdc
SHIFT_SDC   ?= flow/sdc/shift.sdc
B0_BUILD    ?= build/kakapo_iwu_b0
VIEWS        = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_ENV     = BUILD_DIR=$(BUILD) REV=$(REV)
VIEW_FILES   = $(VIEWS)/kakapo_iwu.gds $(VIEWS)/kakapo_iwu.lef $(VIEWS)/kakapo_iwu.v $(VIEWS)/kakapo_iwu_pg.v \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kakapo_iwu_$(corner).lib) \
               $(VIEWS)/kakapo_iwu_func.sdc $(VIEWS)/kakapo_iwu_shift.sdc

.PHONY: views views-b0 views-commit

views: $(VIEW_FILES)
	$(VIEW_ENV) openroad -no_init -threads $(THREADS) -exit scripts/check_views 2>&1 | tee $(BUILD)/views_check.log

views-b0:
	$(MAKE) views REV=b0 BUILD=$(B0_BUILD) FUNC_SDC=eco/b0/func.sdc

views-commit: views
	mkdir -p views/$(REV)
	cp $(VIEWS)/kakapo_iwu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kakapo_iwu_$(corner).lib) views/$(REV)/

$(VIEWS)/sources: flow/scripts/views.tcl flow/scripts/timing_model.tcl flow/scripts/mode_sdc.tcl scripts/model_sdc \
                  $(FUNC_SDC) $(SHIFT_SDC) $(SDC_ALL) FORCE
	@test -f $(BUILD)/final.odb -a -f $(BUILD)/final.gds || { echo "no final.odb and final.gds in $(BUILD)"; exit 1; }
	@mkdir -p $(VIEWS)
	@echo "$(REV)" > $@.new
	@sha1sum $(BUILD)/final.odb $(BUILD)/final.gds $(filter-out FORCE,$^) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/kakapo_iwu.gds: $(VIEWS)/sources
	cp $(BUILD)/final.gds $@

$(VIEWS)/kakapo_iwu.lef $(VIEWS)/kakapo_iwu.v $(VIEWS)/kakapo_iwu_pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kakapo_iwu_$(corner).spef) &: $(VIEWS)/sources
	$(VIEW_ENV) openroad -no_init -threads $(THREADS) -exit flow/scripts/views.tcl 2>&1 | tee $(BUILD)/views_layout.log \
	    || { rm -f $(VIEWS)/kakapo_iwu.lef $(VIEWS)/kakapo_iwu*.v $(VIEWS)/kakapo_iwu_*.spef; exit 1; }

$(BUILD)/views_model.sdc: $(VIEWS)/sources
	scripts/model_sdc $(FUNC_SDC) $@

# One session for each corner.
$(VIEWS)/kakapo_iwu_%.lib: $(VIEWS)/kakapo_iwu_%.spef $(BUILD)/views_model.sdc
	$(VIEW_ENV) CORNER=$* MODEL_SDC=$(BUILD)/views_model.sdc openroad -no_init -threads $(THREADS) -exit \
	    flow/scripts/timing_model.tcl 2>&1 | tee $(BUILD)/views_model_$*.log || { rm -f $@; exit 1; }

$(VIEWS)/kakapo_iwu_func.sdc: $(VIEWS)/kakapo_iwu_slow.spef
	BUILD_DIR=$(BUILD) SDC=$(FUNC_SDC) MODE=func openroad -no_init -threads $(THREADS) -exit flow/scripts/mode_sdc.tcl \
	    2>&1 | tee $(BUILD)/views_func.log || { rm -f $@; exit 1; }

$(VIEWS)/kakapo_iwu_shift.sdc: $(VIEWS)/kakapo_iwu_slow.spef
	BUILD_DIR=$(BUILD) SDC=$(SHIFT_SDC) MODE=shift openroad -no_init -threads $(THREADS) -exit flow/scripts/mode_sdc.tcl \
	    2>&1 | tee $(BUILD)/views_shift.log || { rm -f $@; exit 1; }

# ============================================================================
# B0 ECO: a script on the routed A0 database
# ============================================================================
# B0 starts from B0_START, a folder that holds the routed A0 (final.odb)
# and the corner SPEFs that the A0 report wrote beside it. The ECO writes
# the B0 database, netlists and DEF; the report extracts the B0 corner
# SPEFs, and the GDS is streamed as for A0.

B0_START ?= $(BUILD)
B0_BUILD ?= build/kakapo_iwu_b0
B0_SDC    = eco/b0/func.sdc
B0_ENV    = BUILD_DIR=$(B0_BUILD) SDC=$(B0_SDC) START_DIR=$(B0_START)
B0_OPENROAD       = $(B0_ENV) openroad -no_init -threads $(THREADS) -exit
B0_OPENROAD_ROUTE = $(B0_ENV) openroad -no_init -threads $(ROUTE_THREADS) -exit

.PHONY: b0 signoff-b0

b0: $(B0_BUILD)/final.gds $(B0_BUILD)/b0_budgets.log

$(B0_BUILD)/stamps/eco: eco/b0/eco.tcl flow/scripts/diodes.tcl $(B0_SDC) flow/scripts/report.tcl $(SETUP) $(SDC_ALL) FORCE ; $(stamp)
$(B0_BUILD)/stamps/gds: flow/scripts/gds.py FORCE ; $(stamp)

$(B0_BUILD)/final.odb: $(B0_START)/final.odb $(B0_BUILD)/stamps/eco
	$(B0_OPENROAD_ROUTE) eco/b0/eco.tcl 2>&1 | tee $(B0_BUILD)/eco.log
	DB=$@ $(B0_OPENROAD) flow/scripts/report.tcl 2>&1 | tee $(B0_BUILD)/final_report.log

$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb $(B0_BUILD)/stamps/gds
	BUILD_DIR=$(B0_BUILD) klayout -b -zz -r flow/scripts/gds.py 2>&1 | tee $(B0_BUILD)/final_gds.log

$(B0_BUILD)/b0_budgets.log: $(B0_BUILD)/final.odb
	DB=$< $(B0_OPENROAD) flow/scripts/b0_budgets.tcl 2>&1 | tee $@

# B0 SIGN-OFF
# The command judges the B0 build with its own configuration, then the
# project's own checks run on it: the change against A0, the clock tree,
# TopMetal2, the GDS antennas and the scan shift through A0's chains,
# which B0 keeps.
SIGNOFF_B0_OUT = build/signoff/b0

signoff-b0:
	status=0; \
	$(SIGNOFF_CMD) run signoff/kakapo_iwu_b0.toml -D build=$(B0_BUILD) -D start=$(B0_START) --out $(SIGNOFF_B0_OUT) $(RECORD) || status=1; \
	START_DB=$(B0_START)/final.odb DB=$(B0_BUILD)/final.odb $(B0_OPENROAD) scripts/check_eco || status=1; \
	DB=$(B0_BUILD)/final.odb CLOCK_SPEFS='$(call clock_spefs,$(SIGNOFF_B0_OUT))' \
	    $(B0_OPENROAD) scripts/check_clocks || status=1; \
	$(PYTHON_EXE) scripts/check_tm2 $(B0_BUILD)/final.gds || status=1; \
	scripts/check_antennas $(B0_BUILD)/final.gds kakapo_iwu $(B0_BUILD)/antennas 2>&1 | tee $(B0_BUILD)/check_antennas.log || status=1; \
	scripts/scan_shift $(B0_BUILD)/final.v $(B0_START)/3_2_chains.log || status=1; \
	scripts/scan_capture $(B0_BUILD)/final.v $(B0_START)/3_2_chains.log $(B0_START)/synth.v || status=1; \
	$(MAKE) check-models BUILD=$(B0_BUILD) || status=1; \
	exit $$status

# ============================================================================
# TESTS: the README's test command, run by CI on every landing
# ============================================================================
# The functional checks need only the sources and run beside the flow.

.PHONY: test test-function xcheck long-timeout cases

test:
	$(MAKE) -j2 test-function flow-ci check-antennas-cases

test-function: xcheck long-timeout
	$(SIGNOFF_CMD) run signoff/kakapo_iwu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

xcheck:
	scripts/xcheck.sh

# The bench's run of REASM_TIMEOUT 0xFFFE and 0xFFFF, about 8.4 million
# core cycles, which is too long for the runs of design.json.
long-timeout:
	scripts/long_timeout.sh

# Regenerates the bench's inputs in tests/cases from the reference model.
cases:
	$(PYTHON) model/gen_cases.py

# ============================================================================
# SIGN-OFF: outside CI, several hours
# ============================================================================
# The whole A0 flow is rebuilt from nothing in a folder of its own. Then two
# chains run side by side: A0's hand-off views, sign-off run and own checks,
# one after the other, and the B0 ECO on that A0 with its hand-off views,
# its own sign-off run and checks. Every check runs even after another has failed (make -k), and
# the target fails if any did. check_clocks reads the command's parasitics
# of each corner. After a change that moves the main figures, RECORD=--record
# renews runs/signoff.csv from the run.

SIGNOFF_BUILD    = build/signoff/kakapo_iwu
SIGNOFF_B0_BUILD = build/signoff/kakapo_iwu_b0
SIGNOFF_OUT      = build/signoff/full
SIGNOFF_CHECKS   = views check-models signoff-run xcheck long-timeout check-floorplan check-clocks-signoff check-tm2 check-antennas scan-shift scan-capture b0-budgets
RECORD          ?=

# The command's own commands (the faults' make check-clocks BUILD=...)
# run as from a shell: a variable that make gave on its command line
# would reach them through MAKEFLAGS and the environment and override
# their own settings, such as the parasitics (CLOCK_SPEFS) that the
# faults' check_clocks reads from the fault's build.
SIGNOFF_CMD = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD -u CLOCK_SPEFS -u B0_BUILD -u B0_START signoff

.PHONY: signoff signoff-run signoff-a0-chain signoff-b0-chain check-clocks-signoff

signoff:
	rm -rf $(SIGNOFF_BUILD) $(SIGNOFF_B0_BUILD)
	$(MAKE) BUILD=$(SIGNOFF_BUILD) gds
	$(MAKE) -k -j2 signoff-a0-chain signoff-b0-chain

signoff-a0-chain:
	$(MAKE) -k -j1 BUILD=$(SIGNOFF_BUILD) $(SIGNOFF_CHECKS)

# check_clocks on the command's parasitics of each corner.
check-clocks-signoff:
	$(MAKE) check-clocks CLOCK_SPEFS='$(call clock_spefs,$(SIGNOFF_OUT))'

signoff-b0-chain:
	$(MAKE) B0_START=$(SIGNOFF_BUILD) B0_BUILD=$(SIGNOFF_B0_BUILD) b0
	$(MAKE) B0_BUILD=$(SIGNOFF_B0_BUILD) views-b0
	$(MAKE) B0_START=$(SIGNOFF_BUILD) B0_BUILD=$(SIGNOFF_B0_BUILD) signoff-b0

signoff-run:
	$(SIGNOFF_CMD) run signoff/kakapo_iwu.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) $(RECORD)
