SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build/gse
THREADS ?= 8
# Global placement is timing-driven. make test turns it off, since it judges only the
# floorplan, constraints and taps of the placement, and the trial repair costs 20 minutes.
PLACE_TIMING_DRIVEN ?= 1
ROUTE_END_ITERATION ?= 64
# The detailed router takes most of the machine's memory on this block: 46.3 GB on 14
# threads (run second-full-pass), 44.7 GB on 12 (run third-full-pass). ROUTE_THREADS sets
# its threads apart from the other stages.
ROUTE_THREADS ?= $(THREADS)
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

.PHONY: synth floorplan global-place place setup cts hold global-route route route-eco finish gds clock-report clock-cases scan-sim signoff final-clock final-scan final-xcheck final-floorplan final-signoff final-views flow-ci early test checks check-cases model cases bumps picture route-picture placement-picture

# FLOW STAGES
synth:
	$(STAGE) synth "$(RTL_FILES) flow/synth.tcl flow/abc.script flow/config.tcl" "$(BUILD)/1_synth.v $(BUILD)/reports/1_synth_stat.txt" $(LOGS)/1_synth.out \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 scripts/vt_mix.py $(BUILD)/1_synth.v --stage synth

floorplan: synth
	$(STAGE) floorplan "$(BUILD)/1_synth.v flow/floorplan.tcl flow/regions.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.v $(BUILD)/reports/2_floorplan.rpt" $(LOGS)/2_floorplan.log \
	  $(OPENROAD) flow/floorplan.tcl
	python3 scripts/vt_mix.py $(BUILD)/2_floorplan.v --stage floorplan

global-place: floorplan
	$(STAGE) place "$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/3_place.odb $(BUILD)/3_place.v $(BUILD)/reports/3_place.rpt" $(LOGS)/3_place.log \
	  env PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) flow/place.tcl
	python3 scripts/vt_mix.py $(BUILD)/3_place.v --stage place

place: global-place
	$(STAGE) resize "$(BUILD)/3_place.odb flow/resize.tcl flow/scan.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/3_resize.odb $(BUILD)/3_resize.v $(BUILD)/reports/3_resize.rpt" $(LOGS)/3_resize.log \
	  $(OPENROAD) flow/resize.tcl
	python3 scripts/vt_mix.py $(BUILD)/3_resize.v --stage resize

# Setup repair loads SS alone, because with both corners it barely moved.
setup: place
	$(STAGE) setup "$(BUILD)/3_resize.odb flow/setup.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/3_setup.odb $(BUILD)/3_setup.v $(BUILD)/reports/3_setup.rpt" $(LOGS)/3_setup.log \
	  env CORNERS=SS $(OPENROAD) flow/setup.tcl
	python3 scripts/vt_mix.py $(BUILD)/3_setup.v --stage setup

# The tree stage repairs setup at SS alone, and the hold stage loads both corners.
cts: setup
	$(STAGE) cts "$(BUILD)/3_setup.odb flow/cts.tcl flow/clock.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/4_cts.odb $(BUILD)/4_cts.v $(BUILD)/reports/4_cts.rpt" $(LOGS)/4_cts.log \
	  env CORNERS=SS $(OPENROAD) flow/cts.tcl
	python3 scripts/vt_mix.py $(BUILD)/4_cts.v --stage cts

hold: cts
	$(STAGE) hold "$(BUILD)/4_cts.odb flow/hold.tcl flow/clock.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/4_hold.odb $(BUILD)/4_hold.v $(BUILD)/reports/4_hold.rpt" $(LOGS)/4_hold.log \
	  $(OPENROAD) flow/hold.tcl
	python3 scripts/vt_mix.py $(BUILD)/4_hold.v --stage hold

global-route: hold
	$(STAGE) grt "$(BUILD)/4_hold.odb flow/grt.tcl flow/clock.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/5_1_grt.odb $(BUILD)/5_1_grt.v $(BUILD)/reports/5_1_grt.rpt" $(LOGS)/5_1_grt.log \
	  $(OPENROAD) flow/grt.tcl
	python3 scripts/vt_mix.py $(BUILD)/5_1_grt.v --stage grt

# Detailed routing starts only from a global route without overflow.
route: global-route
	python3 scripts/check_overflow.py $(BUILD)/logs/5_1_grt.log
	$(STAGE) drt "$(BUILD)/5_1_grt.odb flow/drt.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/5_2_route.odb" $(LOGS)/5_2_route.log \
	  env ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/drt.tcl

# The routed database is repaired on extracted parasitics by flavour swaps alone, which
# keep every route.
# Sign-off judges hold at TT as well, where a scan link of run capacitance-margin
# missed by 0.65 ps while it met at SS and FF, so the route ECO loads all three corners.
route-eco: route
	$(STAGE) eco "$(BUILD)/5_2_route.odb flow/route_eco.tcl flow/route_eco_apply.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.v $(BUILD)/5_3_eco_swaps.txt $(BUILD)/5_3_eco_removals.txt $(BUILD)/reports/5_3_eco.rpt" $(LOGS)/5_3_eco.log \
	  env CORNERS="SS TT FF" sh -c '$(OPENROAD) flow/route_eco.tcl && $(OPENROAD) flow/route_eco_apply.tcl'
	python3 scripts/vt_mix.py $(BUILD)/5_3_eco.v --stage eco

finish: route-eco
	$(STAGE) finish "$(BUILD)/5_3_eco.odb flow/finish.tcl $(FLOW_COMMON)" \
	  "$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/reports/6_final.rpt" \
	  $(LOGS)/6_final.log $(OPENROAD) flow/finish.tcl
	python3 scripts/vt_mix.py $(BUILD)/6_final.v --stage final

# The layout is streamed by the flow's own DEF-to-GDS script, with a technology file
# generated beside the DEF so that its LEF paths resolve. The kit's fakerams come with
# a LEF and no layout, so their cells stay empty in the GDS.
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
KLAYOUT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: finish
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(BUILD)/klayout_tech.lef $(KLAYOUT_LEFS) --reference-dir $(BUILD)
	$(STAGE) gds "$(BUILD)/6_final.def $(BUILD)/klayout.lyt" "$(BUILD)/6_final.gds" $(LOGS)/6_gds.log \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gse -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# Skew, insertion delay and the SRAM clock offset, one corner a session
clock-report: hold
	CORNERS=SS CHECK_ODB=$(BUILD)/4_hold.odb $(OPENROAD) scripts/clock_report.tcl | tee $(BUILD)/reports/4_hold_clock_SS.txt
	CORNERS=FF CHECK_ODB=$(BUILD)/4_hold.odb $(OPENROAD) scripts/clock_report.tcl | tee $(BUILD)/reports/4_hold_clock_FF.txt

# SIGN-OFF
# Everything from a clean checkout to GDS, the project's own scripts on the final
# database and netlist, and the sign-off command, then the leakage ECO on the final
# database with its own sign-off, its leakage and timing reports and the hand-off
# views. It takes hours. Run it as
# make -k signoff, so that a failing script does not keep the others from running.
signoff: final-clock final-scan final-xcheck final-floorplan final-signoff eco-signoff eco-timing leakage-report \
  leakage-cases final-views

final-clock: gds
	CORNERS=SS CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  | tee $(BUILD)/reports/6_final_clock_SS.txt
	CORNERS=FF CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  | tee $(BUILD)/reports/6_final_clock_FF.txt

final-scan: gds
	scripts/scan_shift.sh $(BUILD)/6_final.v

final-xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh --expect-fail tests/cases/xcheck_unreset.patch

final-floorplan: gds clock-cases
	CHECK_ODB=$(BUILD)/5_2_route.odb $(OPENROAD) scripts/check_floorplan.tcl

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from this run, after a change that
# moves the figures.
final-signoff: gds
	$(SIGNOFF) run signoff/gse.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The hand-off views of the leakage ECO's database, and their read-back checks on bad
# inputs
final-views: eco-gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-cases

# The clock report must fail on a tree whose bank 0 SRAM is clocked at a leaf.
clock-cases: cts
	$(OPENROAD) tests/cases/clock_offset_fault.tcl
	CORNERS=FF CHECK_ODB=$(BUILD)/cases/clock_offset_fault.odb scripts/expect_failure.sh "SRAM clock offsets under" \
	  $(OPENROAD) scripts/clock_report.tcl

# CHECKS
checks: global-place
	CHECK_ODB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	python3 scripts/check_reports.py $(BUILD)

scan-sim: global-place
	scripts/scan_shift.sh $(BUILD)/3_place.v

# Each check must fail on its bad input, with the failure it exists to catch.
check-cases: global-place
	scripts/expect_failure.sh "SLVT 75.0% is over 28%" python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v --stage case
	scripts/expect_failure.sh "RVT 25.0% is under 32%" python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v --stage case --max-slvt 100 --min-rvt 32
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	CHECK_ODB=$(BUILD)/cases/floorplan_faults.odb scripts/expect_failure.sh "bank 2 is R0, not MY" \
	  $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(BUILD)/cases/floorplan_faults.odb scripts/expect_failure.sh "u_value_table.u_macro closes the middle band" \
	  $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) tests/cases/spare_faults.tcl
	CHECK_ODB=$(BUILD)/cases/spare_faults.odb scripts/expect_failure.sh "region east holds no spare cells" \
	  $(OPENROAD) scripts/check_floorplan.tcl
	scripts/expect_failure.sh "unconstrained" python3 scripts/check_reports.py tests/cases/reports_unconstrained
	scripts/expect_failure.sh "15 global-route overflows" python3 scripts/check_overflow.py tests/cases/grt_overflow.log
	SCAN_DIR=$(BUILD)/cases/scan_broken_link scripts/expect_failure.sh "is broken after" \
	  scripts/scan_shift.sh --edit tests/cases/scan_broken_link.py $(BUILD)/3_place.v

flow-ci: global-place checks check-cases

early: global-place
	$(SIGNOFF) run signoff/gse.toml --early $(BUILD)/3_place.odb

# The function checks read only the sources, so they run beside the flow, in a report
# folder of their own because the early run empties the default one. The flow's checks,
# the bad-input cases and the early run share one make, which builds every stage once,
# and run side by side after global placement.
test:
	$(SIGNOFF) run signoff/gse.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/gse-function & function=$$!; \
	$(MAKE) -j 3 --output-sync=target flow-ci early PLACE_TIMING_DRIVEN=0; flow=$$?; \
	wait $$function && [ $$flow -eq 0 ]

# OTHER ENGINEERS' TARGETS
model:
	model/murphi/run.sh

cases:
	python3 model/gen_cases.py

# Generated feed points for the drop analysis, from the floorplan's M9 straps.
bumps: floorplan
	$(OPENROAD) scripts/bump_sources.tcl

# Layout pictures committed in runs/: the final database's cells coloured by unit, with
# the macros, and the repaired placement. route-picture draws the routed layers (M3 to
# M7) from the GDS into the build folder.
picture: finish
	python3 scripts/layout_picture.py $(BUILD)/6_final.def runs/layout.png

route-picture: gds
	$(PYTHON_EXE) scripts/route_picture.py $(BUILD)/6_final.gds $(BUILD)/route.png

placement-picture: place
	echo "read_db $(BUILD)/3_resize.odb\nwrite_def $(BUILD)/3_resize.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	python3 scripts/layout_picture.py $(BUILD)/3_resize.def runs/placement.png

# LEAKAGE RECOVERY AND HAND-OFF VIEWS
include eco/eco.mk
include flow/views.mk
