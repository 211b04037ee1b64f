# HAND-OFF VIEWS
# The views are built from the leakage ECO's final database. VIEW_DB and its neighbours
# may point at another final build, for example VIEW_DB=build/gse/6_final.odb.
VIEW_DB ?= build/gse-leak/6_final.odb
VIEW_GDS ?= $(VIEW_DB:.odb=.gds)
VIEWS ?= build/views
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEW_STAGE = BUILD_DIR=$(VIEWS) $(STAGE)
VIEW_RUN = env VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEWS)
STA = sta -exit -no_init -threads $(THREADS)
VIEW_FILES := gse.lef gse.v gse.gds $(foreach corner,$(VIEW_CORNERS),gse_$(corner).lib gse_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),gse_$(mode).sdc) model/gse_model.py
upper = $(shell echo $(1) | tr a-z A-Z)
views_present = @for file in $(VIEW_FILES); do \
	  [ -s $(VIEWS)/$$file ] || { echo "views: $(VIEWS)/$$file is missing or empty"; exit 1; }; \
	done; echo "views: all $(words $(VIEW_FILES)) views present in $(VIEWS)"

.PHONY: views views-present views-cases views-always

# Every view's rule runs each time, and the stage script rebuilds it only when the
# content of its inputs or its command has changed. Timestamps alone would keep the
# views of one database when VIEW_DB names an older one.
views-always:

# The abstract and the netlist come from one session, with the list of ports that the
# read-back check compares them with.
$(VIEWS)/gse.lef $(VIEWS)/gse.v $(VIEWS)/work/gse_ports.txt &: $(VIEW_DB) flow/views_lef.tcl views-always
	$(VIEW_STAGE) views-lef "$(VIEW_DB) flow/views_lef.tcl flow/load.tcl flow/config.tcl" \
	  "$(VIEWS)/gse.lef $(VIEWS)/gse.v $(VIEWS)/work/gse_ports.txt" $(VIEWS)/logs/views_lef.log \
	  $(VIEW_RUN) CORNERS=SS $(OPENROAD) flow/views_lef.tcl

$(VIEWS)/gse_%.spef: $(VIEW_DB) flow/views_spef.tcl views-always
	$(VIEW_STAGE) views-spef-$* "$(VIEW_DB) flow/views_spef.tcl $(FLOW_COMMON)" "$@" $(VIEWS)/logs/views_spef_$*.log \
	  $(VIEW_RUN) CORNERS=$(call upper,$*) $(OPENROAD) flow/views_spef.tcl

# One corner a session, from the SPEF of that corner
$(VIEWS)/gse_%.lib: $(VIEWS)/gse_%.spef flow/views_liberty.tcl constraints/gse_func.sdc views-always
	$(VIEW_STAGE) views-liberty-$* "$(VIEW_DB) $< flow/views_liberty.tcl $(FLOW_COMMON)" "$@" $(VIEWS)/logs/views_liberty_$*.log \
	  $(VIEW_RUN) CORNERS=$(call upper,$*) $(OPENROAD) flow/views_liberty.tcl

$(VIEWS)/gse_func.sdc $(VIEWS)/gse_shift.sdc: $(VIEWS)/gse_%.sdc: $(VIEWS)/gse_ss.spef flow/views_sdc.tcl constraints/gse_%.sdc views-always
	$(VIEW_STAGE) views-sdc-$* "$(VIEW_DB) $< flow/views_sdc.tcl constraints/gse_$*.sdc $(FLOW_COMMON)" "$@" \
	  $(VIEWS)/logs/views_sdc_$*.log $(VIEW_RUN) VIEW_MODE=$* CORNERS=SS $(OPENROAD) flow/views_sdc.tcl

$(VIEWS)/gse.gds: $(VIEW_GDS) views-always
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/model/gse_model.py: model/gse_model.py views-always
	mkdir -p $(VIEWS)/model
	cp $< $@

# READ-BACK
# Each view is read by the tool that consumes it: the abstract and the timing model by
# openroad under a small top, the netlist with each SPEF and each mode's SDC by sta,
# the GDS by KLayout, and the model runs two of the test cases.
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(views_present)
	$(foreach corner,$(VIEW_CORNERS),VIEW_DIR=$(VIEWS) VIEW_CORNER=$(corner) $(OPENROAD) flow/views_check_abstract.tcl \
	  | tee $(VIEWS)/logs/views_check_abstract_$(corner).log &&) true
	$(foreach mode,$(VIEW_MODES),VIEW_DIR=$(VIEWS) VIEW_CORNER=ss VIEW_MODE=$(mode) $(STA) flow/views_check_netlist.tcl \
	  | tee $(VIEWS)/logs/views_check_netlist_$(mode).log &&) true
	VIEW_DIR=$(VIEWS) VIEW_CORNER=ff $(STA) flow/views_check_netlist.tcl | tee $(VIEWS)/logs/views_check_netlist_ff.log
	$(PYTHON_EXE) flow/views_check_gds.py $(VIEWS)/gse.gds $(VIEWS)/work/gse_ports.txt
	python3 $(VIEWS)/model/gse_model.py tests/cases/small_0 tests/cases/single

views-present:
	$(views_present)

# Each read-back must fail on its bad input, and the timing model on a session with
# both corners loaded.
views-cases: $(VIEWS)/gse.lef $(VIEWS)/gse.v $(VIEWS)/work/gse_ports.txt
	scripts/expect_failure.sh "is missing or empty" \
	  $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) views-present VIEWS=tests/cases
	VIEW_DIR=$(VIEWS) VIEW_CORNER=ss CHECK_LEF=tests/cases/views_missing_ports.lef scripts/expect_failure.sh \
	  "ports missing from the abstract" $(OPENROAD) flow/views_check_abstract.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=ss CHECK_LIB=tests/cases/views_missing_ports.lib scripts/expect_failure.sh \
	  "ports missing from the timing model" $(OPENROAD) flow/views_check_abstract.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=ss CHECK_SPEF=tests/cases/views_unrouted.spef scripts/expect_failure.sh \
	  "drivers unannotated" $(STA) flow/views_check_netlist.tcl
	scripts/expect_failure.sh "is not a GDS stream" \
	  $(PYTHON_EXE) flow/views_check_gds.py tests/cases/views_missing_ports.lef $(VIEWS)/work/gse_ports.txt
	$(VIEW_RUN) CORNERS="SS FF" scripts/expect_failure.sh "needs one corner a session" $(OPENROAD) flow/views_liberty.tcl
