SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build/gse
THREADS ?= 8
PLACE_TIMING_DRIVEN ?= 1
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 scripts/design_files.py $(DESIGN_JSON))
SIGNOFF ?= signoff
export BUILD_DIR := $(BUILD)
export THREADS
export RTL_FILES

OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGE := scripts/stage.sh
FLOW_COMMON := flow/config.tcl flow/load.tcl flow/report.tcl constraints/gse_func.sdc
LOGS := $(BUILD)/logs

.PHONY: synth floorplan global-place place flow-ci early test checks check-cases model cases bumps picture

# FLOW STAGES
synth:
	$(STAGE) synth "$(RTL_FILES) flow/synth.tcl flow/abc.script flow/config.tcl" "$(BUILD)/1_synth.v $(BUILD)/reports/1_synth_stat.txt" $(LOGS)/1_synth.out \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 scripts/vt_mix.py $(BUILD)/1_synth.v --stage synth

floorplan: synth
	$(STAGE) floorplan "$(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.v $(BUILD)/reports/2_floorplan.rpt" $(LOGS)/2_floorplan.log \
	  $(OPENROAD) flow/floorplan.tcl
	python3 scripts/vt_mix.py $(BUILD)/2_floorplan.v --stage floorplan

global-place: floorplan
	$(STAGE) place "$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/3_place.odb $(BUILD)/3_place.v $(BUILD)/reports/3_place.rpt" $(LOGS)/3_place.log \
	  env PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) flow/place.tcl
	python3 scripts/vt_mix.py $(BUILD)/3_place.v --stage place

place: global-place
	$(STAGE) resize "$(BUILD)/3_place.odb flow/resize.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/3_resize.odb $(BUILD)/3_resize.v $(BUILD)/reports/3_resize.rpt" $(LOGS)/3_resize.log \
	  $(OPENROAD) flow/resize.tcl
	python3 scripts/vt_mix.py $(BUILD)/3_resize.v --stage resize

# CHECKS
checks: global-place
	CHECK_ODB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	python3 scripts/check_reports.py $(BUILD)

# Each check must fail on its bad input, with the failure it exists to catch.
check-cases:
	scripts/expect_failure.sh "SLVT 75.0% is over 28%" python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v --stage case
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	CHECK_ODB=$(BUILD)/cases/floorplan_faults.odb scripts/expect_failure.sh "bank 2 is R0, not MY" \
	  $(OPENROAD) scripts/check_floorplan.tcl
	scripts/expect_failure.sh "unconstrained" python3 scripts/check_reports.py tests/cases/reports_unconstrained

flow-ci: global-place checks check-cases

early: global-place
	$(SIGNOFF) run signoff/gse.toml --early $(BUILD)/3_place.odb

test:
	$(SIGNOFF) run signoff/gse.toml --only lock,design,bench,mutants -j $(THREADS)
	$(MAKE) flow-ci
	$(MAKE) early

# OTHER ENGINEERS' TARGETS
model:
	model/murphi/run.sh

cases:
	python3 model/gen_cases.py

# Generated feed points for the drop analysis, from the floorplan's M9 straps.
bumps: floorplan
	$(OPENROAD) scripts/bump_sources.tcl

# Layout picture of the repaired placement, committed in runs/
picture: place
	echo "read_db $(BUILD)/3_resize.odb\nwrite_def $(BUILD)/3_resize.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	python3 scripts/layout_picture.py $(BUILD)/3_resize.def runs/layout.png
