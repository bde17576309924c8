# ---------------------------------------------------------------------------
# Makefile
# Gahnite-RRC implementation flow
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD        := build
YOSYS        ?= yosys
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
PYTHON       ?= python3
THREADS      := 4

export FLOW_HOME

# build/ may be a link into the cache whose folder is not there yet
$(shell mkdir -p "$$(readlink -f $(BUILD))")

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage depends on the hashes of its inputs, not on their dates. Each
# hash file is rewritten only when the content changes, so a checkout laid
# anew over a kept build/ reruns nothing.
STAMPS := $(BUILD)/stamps
stamps = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Of a design description only the entries that the flow reads count, so a
# change to the bench's runs leaves the layout alone.
flow_entries = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps([d["top"], d["files"], d["flow"]]))' $(1)

$(STAMPS)/%.json.flow.md5: %.json FORCE
	@mkdir -p $(@D)
	@$(call flow_entries,$<) | md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ---------------------------------------------------------------------------
# Stage commands
# ---------------------------------------------------------------------------

# $(1) level, $(2) build folder, $(3) script, $(4) log name, $(5) more variables
define openroad_run
	@mkdir -p $(2)/logs $(2)/reports
	@echo "openroad $(3) -> $(2)/logs/$(4).log"
	@$(5) LEVEL=$(1) BUILD_DIR=$(2) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(3) \
	  > $(2)/logs/$(4).log 2>&1 || { tail -30 $(2)/logs/$(4).log; exit 1; }
endef

# $(1) level, $(2) build folder, $(3) RTL files
define yosys_run
	@mkdir -p $(2)/logs $(2)/reports
	@echo "yosys flow/synth.tcl -> $(2)/logs/1_synth.log"
	@LEVEL=$(1) BUILD_DIR=$(2) RTL_FILES="$(3)" $(YOSYS) -c flow/synth.tcl \
	  > $(2)/logs/1_synth.log 2>&1 || { tail -30 $(2)/logs/1_synth.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------

LANE         := $(BUILD)/rrc_lane
LANE_JSON    := designs/rrc_lane.json
LANE_RTL     := $(call json_files,$(LANE_JSON))
LANE_SDC     := constraints/rrc_lane_func.sdc
LANE_COMMON  := flow/common.tcl flow/lane/settings.tcl
LANE_VIEWS   := $(LANE)/views/rrc_lane.lef $(LANE)/views/rrc_lane_SS.lib $(LANE)/views/rrc_lane_FF.lib

LANE_DESIGN  := $(STAMPS)/$(LANE_JSON).flow.md5

$(LANE)/1_synth.v: $(call stamps,$(LANE_RTL) flow/synth.tcl $(LANE_COMMON)) $(LANE_DESIGN)
	$(call yosys_run,lane,$(LANE),$(LANE_RTL))

$(LANE)/2_floorplan.odb: $(call stamps,$(LANE)/1_synth.v flow/lane/floorplan.tcl $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/lane/floorplan.tcl,2_floorplan)

$(LANE)/3_pdn.odb: $(call stamps,$(LANE)/2_floorplan.odb flow/lane/pdn.tcl $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/lane/pdn.tcl,3_pdn)

$(LANE)/4_place.odb: $(call stamps,$(LANE)/3_pdn.odb flow/lane/place.tcl $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/lane/place.tcl,4_place)

$(LANE)/5_cts.odb: $(call stamps,$(LANE)/4_place.odb flow/lane/cts.tcl $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/lane/cts.tcl,5_cts)

$(LANE)/6_route.odb $(LANE)/6_route.spef &: $(call stamps,$(LANE)/5_cts.odb flow/lane/route.tcl $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/lane/route.tcl,6_route)

# The finishing run writes the database, DEF, netlist, SPEF, GDS and picture
LANE_FINAL   := $(LANE)/7_final.odb $(LANE)/7_final.def $(LANE)/7_final.v $(LANE)/7_final.spef \
                $(LANE)/7_final.gds $(LANE)/7_final.png

$(LANE_FINAL) &: $(call stamps,$(LANE)/6_route.odb $(LANE)/6_route.spef flow/lane/finish.tcl $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/lane/finish.tcl,7_final)

LANE_VIEW_INPUTS = $(call stamps,$(LANE)/7_final.odb $(LANE)/7_final.spef flow/lane/views.tcl flow/timing_view.tcl \
                     $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)

$(LANE)/views/rrc_lane.lef: $(LANE_VIEW_INPUTS)
	$(call openroad_run,lane,$(LANE),flow/lane/views.tcl,8_views_lef,VIEW=lef)

$(LANE)/views/rrc_lane_%.lib: $(LANE_VIEW_INPUTS)
	$(call openroad_run,lane,$(LANE),flow/lane/views.tcl,8_views_$*,VIEW=$*)

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route lane-finish lane-views
lane: $(LANE_FINAL) $(LANE_VIEWS)
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-cts: $(LANE)/5_cts.odb
lane-route: $(LANE)/6_route.odb
lane-finish: $(LANE_FINAL)
lane-views: $(LANE_VIEWS)

# The view writer must stop where its recheck of the model's paths, without
# derates, does not give the model's own values
.PHONY: lane-views-case
lane-views-case: $(LANE_FINAL) tests/cases/timing_view_bad_model.tcl flow/timing_view.tcl
	$(call expect_failure,timing_view_bad_model,LEVEL=lane BUILD_DIR=$(LANE) CASE_OUTPUT=$(CHECK_CASES)/timing_view_bad_model.lib \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit tests/cases/timing_view_bad_model.tcl,FLOW ERROR: timing view: .* in the model and)

lane-checks: lane-views-case

# What the lane views leave out (input and clock slews at the pins, the
# earliest path to each output), measured on the lane's final layout at SS
# and FF. A measurement for the integration notes, not a check, and not part
# of make signoff. RUN names the layout on the table's first line.
LANE_VIEW_SLEWS := $(CHECKS)/rrc_lane/view_slews
.PHONY: lane-view-slews
lane-view-slews: $(LANE_VIEW_SLEWS)/rrc_lane_view_slews.txt
	@cat $<

$(LANE_VIEW_SLEWS)/rrc_lane_view_slews.txt: $(LANE_VIEW_INPUTS) scripts/lane_view_slews.tcl
	@mkdir -p $(@D)
	$(call openroad_run,lane,$(LANE),scripts/lane_view_slews.tcl,9_view_slews_SS,\
	  SLEW_CORNER=SS SLEW_LAYOUT="$(or $(RUN),$(LANE))" SLEW_OUTPUT=$(@D)/SS.txt)
	$(call openroad_run,lane,$(LANE),scripts/lane_view_slews.tcl,9_view_slews_FF,\
	  SLEW_CORNER=FF SLEW_LAYOUT="$(or $(RUN),$(LANE))" SLEW_OUTPUT=$(@D)/FF.txt)
	@cat $(@D)/SS.txt $(@D)/FF.txt > $@

# ---------------------------------------------------------------------------
# Lane checks
# ---------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py

# The placed lane must pass, and each bad case must fail on the check that
# its name gives (floorplan_bad_pins fails "pins").
.PHONY: lane-check-floorplan lane-check-floorplan-cases
lane-check-floorplan: $(LANE)/4_place.odb lane-check-floorplan-cases
	$(CHECK_FLOORPLAN) lane $(LANE)/4_place.odb 2>&1 | grep -v '^swig/python'

LANE_BAD_CASES := $(wildcard tests/cases/floorplan_bad_*.tcl)

lane-check-floorplan-cases: $(LANE)/4_place.odb
	@test -n "$(LANE_BAD_CASES)" || { echo "no floorplan_bad_* cases in tests/cases"; exit 1; }
	@mkdir -p $(LANE)/cases
	@for case in $(LANE_BAD_CASES); do \
	  name=$$(basename $$case .tcl); check=$${name#floorplan_bad_}; \
	  CASE_INPUT=$(LANE)/4_place.odb CASE_OUTPUT=$(LANE)/cases/$$name.odb \
	    $(OPENROAD) -no_init -no_splash -exit $$case > $(LANE)/cases/$$name.log 2>&1 \
	    || { echo "$$name: the case itself failed"; tail $(LANE)/cases/$$name.log; exit 1; }; \
	  if $(CHECK_FLOORPLAN) lane $(LANE)/cases/$$name.odb > $(LANE)/cases/$$name.check 2>&1; then \
	    echo "$$name: check_floorplan passed a bad database"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$check:" $(LANE)/cases/$$name.check \
	    || { echo "$$name: check_floorplan failed, but not on $$check"; cat $(LANE)/cases/$$name.check; exit 1; }; \
	  echo "$$name: fails $$check as it should"; \
	done

# Constraints and taps before routing
.PHONY: lane-early
lane-early: $(LANE)/4_place.odb
	$(SIGNOFF) run -j $(THREADS) signoff/rrc_lane.toml --early $(LANE)/4_place.odb

# Whole sign-off of the final layout. Its report stays in the default
# folder, where the top's check of its levels looks for it.
.PHONY: lane-signoff
lane-signoff: $(LANE_FINAL)
	$(SIGNOFF) run -j $(THREADS) signoff/rrc_lane.toml

# ---------------------------------------------------------------------------
# Whole flow and CI
# ---------------------------------------------------------------------------

.PHONY: all ci clean-lane
all: lane

ci: lane-place lane-early lane-check-floorplan

clean-lane:
	rm -rf $(LANE) $(STAMPS)/$(LANE)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Layout, netlist with scan, parasitics, abstract, timing models and
# constraints of both levels for chip integration, from the final layouts.
# An OpenROAD process of the top takes up to 2.6 GB, and make without -j
# runs one at a time.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

# The file behind the first prerequisite's content stamp
handoff_source = $(patsubst $(STAMPS)/%.md5,%,$<)

define handoff_copy
	@mkdir -p $(@D)
	cp $(handoff_source) $@
endef

# ASAP7 has one extraction rule set, so the slow corner with maximum RC,
# the typical one and the fast one with minimum RC share one extraction.
# Each corner gets a file of its own name, which says so in its first line.
define handoff_spef
	@mkdir -p $(@D)
	{ echo "// Corner $*: ASAP7 has one extraction rule set, so SS, TT and FF share these parasitics"; \
	  cat $(handoff_source); } > $@
endef

# ---------------------------------------------------------------------------
# Lane hand-off
# ---------------------------------------------------------------------------

LANE_HANDOFF := $(HANDOFF)/rrc_lane

$(LANE_HANDOFF)/rrc_lane.gds: $(call stamps,$(LANE)/7_final.gds)
	$(handoff_copy)

$(LANE_HANDOFF)/rrc_lane.v: $(call stamps,$(LANE)/7_final.v)
	$(handoff_copy)

$(LANE_HANDOFF)/rrc_lane.lef: $(call stamps,$(LANE)/views/rrc_lane.lef)
	$(handoff_copy)

$(LANE_HANDOFF)/rrc_lane_%.spef: $(call stamps,$(LANE)/7_final.spef)
	$(handoff_spef)

# The top is timed with the lane's functional views. In shift mode scan_clk
# enters the lane at clk_lane too, and the shift-mode views, written only to
# be compared, carry the same arcs, so one view per corner serves both
# modes. The scan arc table fails where a shift-mode view adds anything.
LANE_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/rrc_lane_$(corner).lib)

$(LANE_HANDOFF_LIBS): $(LANE_HANDOFF)/rrc_lane_%.lib: $(call stamps,$(LANE)/views/rrc_lane_%.lib)
	$(handoff_copy)

LANE_SHIFT_SDC  := constraints/rrc_lane_shift.sdc
LANE_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/compare/rrc_lane_shift_$(corner).lib)

$(LANE_SHIFT_LIBS): $(HANDOFF)/compare/rrc_lane_shift_%.lib: $(call stamps,$(LANE)/7_final.odb $(LANE)/7_final.spef flow/handoff.tcl flow/timing_view.tcl \
                  $(LANE_SHIFT_SDC) $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/handoff.tcl,9_handoff_shift_$*,VIEW=timing CORNER=$* MODE_SDC=$(LANE_SHIFT_SDC) OUTPUT=$@)

LANE_FUNCTIONAL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/rrc_lane_$(corner).lib)

$(LANE_HANDOFF)/rrc_lane_scan_arcs.txt: $(call stamps,$(LANE_FUNCTIONAL_LIBS) $(LANE_SHIFT_LIBS) scripts/scan_arcs.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_arcs.py --corners $(HANDOFF_CORNERS) \
	  --functional $(LANE_FUNCTIONAL_LIBS) --shift $(LANE_SHIFT_LIBS) > $@ || { cat $@; exit 1; }

# Port budgets resolved on the final layout, then read back on the netlist
LANE_HANDOFF_SDC := $(LANE_HANDOFF)/rrc_lane_func.sdc $(LANE_HANDOFF)/rrc_lane_shift.sdc

$(LANE_HANDOFF_SDC): $(LANE_HANDOFF)/rrc_lane_%.sdc: $(call stamps,$(LANE)/7_final.odb $(LANE)/7_final.spef $(LANE)/7_final.v \
                  flow/handoff.tcl constraints/rrc_lane_%.sdc $(LANE_COMMON)) $(LANE_DESIGN)
	$(call openroad_run,lane,$(LANE),flow/handoff.tcl,9_handoff_$*_sdc,VIEW=sdc MODE_SDC=constraints/rrc_lane_$*.sdc OUTPUT=$@)
	$(call openroad_run,lane,$(LANE),flow/handoff.tcl,9_handoff_$*_readback,VIEW=readback MODE_SDC=constraints/rrc_lane_$*.sdc OUTPUT=$@)

LANE_HANDOFF_FILES := $(addprefix $(LANE_HANDOFF)/rrc_lane,.gds .v .lef _scan_arcs.txt \
                        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) \
                      $(LANE_HANDOFF_LIBS) $(LANE_HANDOFF_SDC)

.PHONY: handoff lane-handoff
lane-handoff: $(LANE_HANDOFF_FILES)
handoff: lane-handoff top-handoff

# ---------------------------------------------------------------------------
# Top level and the project's own checks
# ---------------------------------------------------------------------------

include flow/top/top.mk
include scripts/checks.mk
include scripts/flat.mk

# ---------------------------------------------------------------------------
# Function checks at both levels
# ---------------------------------------------------------------------------

# Testbenches, coverage and mutants, each level in its own folder
.PHONY: lane-function top-function model-test
lane-function:
	$(SIGNOFF) run -j $(THREADS) signoff/rrc_lane.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_lane_function

top-function:
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_top_function

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

ci: lane-function top-function four-state-checks top-room
	$(PYTHON) -m pytest -q model/test_model.py

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Every level from its RTL to GDS, the sign-off command at each level (the
# lane first, because the top's levels check reads the lane's report), and
# the project's own scripts. It takes hours and runs outside CI. The
# idle-ratio simulation needs only the final netlists, so it is listed ahead
# of the top's sign-off and starts beside it.
.PHONY: signoff
signoff: lane-signoff lane-checks idle-ratio-simulate top-signoff top-checks top-skew-schedule flat-checks
