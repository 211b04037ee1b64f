# LEAKAGE RECOVERY
# The ECO works on the closed database and writes into a folder of its own, so the
# frozen design's stages stay as make builds them. Each stage runs again only when the
# content of its inputs changes, with its stamps in that folder.
ECO_BUILD ?= build/gse-leak
ECO_START ?= $(BUILD)/6_final.odb
ECO_SPEF ?= $(BUILD)/6_final.spef
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAGE := BUILD_DIR=$(ECO_BUILD) $(STAGE)
LEAKAGE_CORNERS := TT SS
TIMING_MODES := func shift

.PHONY: eco-swap eco-route eco-finish eco-gds eco-timing leakage-report leakage-cases eco-signoff

eco-swap: finish
	$(ECO_STAGE) swap "$(ECO_START) $(ECO_SPEF) eco/leakage.tcl $(FLOW_COMMON)" \
	  "$(ECO_BUILD)/5_3_swap.odb $(ECO_BUILD)/5_3_swap.v $(ECO_BUILD)/5_3_swap_nets.txt $(ECO_BUILD)/reports/5_3_swap.rpt" \
	  $(ECO_LOGS)/5_3_swap.log env ECO_START=$(ECO_START) ECO_SPEF=$(ECO_SPEF) $(OPENROAD) eco/leakage.tcl
	python3 scripts/vt_mix.py $(ECO_BUILD)/5_3_swap.v --stage leakage-swap

# A flavour swap keeps every route. The stage passes the database on, and stops on a
# routed one if a swap changed pins.
eco-route: eco-swap
	$(ECO_STAGE) route "$(ECO_BUILD)/5_3_swap.odb $(ECO_BUILD)/5_3_swap_nets.txt eco/route.tcl $(FLOW_COMMON)" \
	  "$(ECO_BUILD)/5_3_eco.odb $(ECO_BUILD)/5_3_eco.v" $(ECO_LOGS)/5_3_eco.log $(OPENROAD) eco/route.tcl

# The flow's own finish stage, on the ECO's folder
eco-finish: eco-route
	$(ECO_STAGE) finish "$(ECO_BUILD)/5_3_eco.odb flow/finish.tcl $(FLOW_COMMON)" \
	  "$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/reports/6_final.rpt" \
	  $(ECO_LOGS)/6_final.log $(OPENROAD) flow/finish.tcl
	python3 scripts/vt_mix.py $(ECO_BUILD)/6_final.v --stage leakage-final --min-rvt 32

# Streamed as the gds target streams the closed database
eco-gds: eco-finish
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ECO_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(ECO_BUILD)/klayout_tech.lef $(KLAYOUT_LEFS) --reference-dir $(ECO_BUILD)
	$(ECO_STAGE) gds "$(ECO_BUILD)/6_final.def $(ECO_BUILD)/klayout.lyt" "$(ECO_BUILD)/6_final.gds" $(ECO_LOGS)/6_gds.log \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gse -rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$(ECO_BUILD)/6_final.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# Standard-cell leakage of the closed and the ECO database, one corner a session
leakage-report: eco-finish
	mkdir -p $(ECO_BUILD)/reports
	for corner in $(LEAKAGE_CORNERS); do \
	  LEAKAGE_DESIGN=$(ECO_START) LEAKAGE_CORNER=$$corner $(OPENROAD) scripts/leakage_report.tcl \
	    | tee $(ECO_BUILD)/reports/leakage_start_$$corner.txt || exit 1; \
	  LEAKAGE_DESIGN=$(ECO_BUILD)/6_final.odb LEAKAGE_CORNER=$$corner $(OPENROAD) scripts/leakage_report.tcl \
	    | tee $(ECO_BUILD)/reports/leakage_eco_$$corner.txt || exit 1; \
	done
	for corner in $(LEAKAGE_CORNERS); do \
	  start=$$(awk '$$1 == "leakage_uW" {print $$3}' $(ECO_BUILD)/reports/leakage_start_$$corner.txt); \
	  eco=$$(awk '$$1 == "leakage_uW" {print $$3}' $(ECO_BUILD)/reports/leakage_eco_$$corner.txt); \
	  awk -v corner=$$corner -v start=$$start -v eco=$$eco \
	    'BEGIN {printf "leakage %s: %.2f uW closed, %.2f uW after the ECO (%+.1f%%)\n", corner, start, eco, 100 * (eco - start) / start}'; \
	done

# Setup and hold of both modes at SS and FF, on the closed and the ECO database
eco-timing: eco-finish
	for mode in $(TIMING_MODES); do \
	  TIMING_ODB=$(ECO_START) TIMING_SPEF=$(ECO_SPEF) TIMING_MODE=$$mode $(OPENROAD) eco/timing.tcl \
	    | tee $(ECO_BUILD)/reports/timing_start_$$mode.txt || exit 1; \
	  TIMING_ODB=$(ECO_BUILD)/6_final.odb TIMING_SPEF=$(ECO_BUILD)/6_final.spef TIMING_MODE=$$mode $(OPENROAD) eco/timing.tcl \
	    | tee $(ECO_BUILD)/reports/timing_eco_$$mode.txt || exit 1; \
	done

# The leakage report must fail on a corner without Liberty and on a netlist without
# cells, and the route stage on a routed database whose swap list names a net. The
# first case links the kit's TT files alone into the build folder.
leakage-cases: eco-swap
	rm -rf $(BUILD)/cases/leakage_tt_only
	mkdir -p $(BUILD)/cases/leakage_tt_only
	ln -s $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_TT_* $(BUILD)/cases/leakage_tt_only/
	LEAKAGE_LIB_DIR=$(BUILD)/cases/leakage_tt_only LEAKAGE_DESIGN=tests/cases/leakage_no_cells.v LEAKAGE_CORNER=SS \
	  scripts/expect_failure.sh "missing Liberty for SS" $(OPENROAD) scripts/leakage_report.tcl
	LEAKAGE_DESIGN=tests/cases/leakage_no_cells.v LEAKAGE_CORNER=TT \
	  scripts/expect_failure.sh "no standard cells in tests/cases/leakage_no_cells.v" $(OPENROAD) scripts/leakage_report.tcl
	rm -rf $(BUILD)/cases/eco_changed_pins
	mkdir -p $(BUILD)/cases/eco_changed_pins
	ln -s $(abspath $(ECO_BUILD)/5_3_swap.odb) $(BUILD)/cases/eco_changed_pins/5_3_swap.odb
	cp tests/cases/eco_changed_pins.txt $(BUILD)/cases/eco_changed_pins/5_3_swap_nets.txt
	BUILD_DIR=$(BUILD)/cases/eco_changed_pins scripts/expect_failure.sh "with changed pins, such as force_valid" \
	  $(OPENROAD) eco/route.tcl

eco-signoff: eco-gds
	$(SIGNOFF) run signoff/gse_leak.toml -j $(THREADS) $(SIGNOFF_FLAGS)
