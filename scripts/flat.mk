# ---------------------------------------------------------------------------
# flat.mk
# Flat timing and idle power across both levels
# ---------------------------------------------------------------------------

FLAT            := $(BUILD)/flat
FLAT_TOP_DIR    := $(BUILD)/gahnite_rrc
FLAT_LANE_DIR   := $(BUILD)/rrc_lane
STA             ?= sta

# Each level is read at a stage of its flow. At 7_final the routed netlist
# and the extracted SPEF are read. At an earlier stage the netlist is written
# from that stage's database and its parasitics are estimated from placement.
FLAT_TOP_STAGE  ?= 7_final
FLAT_LANE_STAGE ?= 7_final

# $(1) level folder, $(2) design, $(3) stage, $(4) file type
flat_file = $(if $(filter 7_final,$(3)),$(1)/7_final.$(4),$(FLAT)/estimate/$(2)_$(3).$(4))

FLAT_TOP_NETLIST  := $(call flat_file,$(FLAT_TOP_DIR),gahnite_rrc,$(FLAT_TOP_STAGE),v)
FLAT_TOP_SPEF     := $(call flat_file,$(FLAT_TOP_DIR),gahnite_rrc,$(FLAT_TOP_STAGE),spef)
FLAT_LANE_NETLIST := $(call flat_file,$(FLAT_LANE_DIR),rrc_lane,$(FLAT_LANE_STAGE),v)
FLAT_LANE_SPEF    := $(call flat_file,$(FLAT_LANE_DIR),rrc_lane,$(FLAT_LANE_STAGE),spef)
FLAT_INPUTS       := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)

# Before the top's clock tree is built its clocks are timed ideal
FLAT_CLOCKS     ?= $(if $(filter 1_% 2_% 3_% 4_%,$(FLAT_TOP_STAGE)),ideal,propagated)

# Results of one pair of stages stay apart from those of another
FLAT_RUN        := $(FLAT)/top_$(FLAT_TOP_STAGE)-lane_$(FLAT_LANE_STAGE)

FLAT_DESIGN     := scripts/flat_timing_design.tcl flow/common.tcl flow/top/settings.tcl

# ---------------------------------------------------------------------------
# Estimates from an unrouted database
# ---------------------------------------------------------------------------

# $(1) level, $(2) database, $(3) netlist, $(4) SPEF
define flat_estimate
	@mkdir -p $(FLAT)/estimate
	@echo "openroad scripts/flat_timing_estimate.tcl -> $(3)"
	@LEVEL=$(1) ESTIMATE_DB=$(2) ESTIMATE_NETLIST=$(3) ESTIMATE_SPEF=$(4) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing_estimate.tcl \
	  > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
endef

$(FLAT)/estimate/gahnite_rrc_%.v $(FLAT)/estimate/gahnite_rrc_%.spef: \
    $(FLAT_TOP_DIR)/%.odb scripts/flat_timing_estimate.tcl
	$(call flat_estimate,top,$<,$(FLAT)/estimate/gahnite_rrc_$*.v,$(FLAT)/estimate/gahnite_rrc_$*.spef)

$(FLAT)/estimate/rrc_lane_%.v $(FLAT)/estimate/rrc_lane_%.spef: \
    $(FLAT_LANE_DIR)/%.odb scripts/flat_timing_estimate.tcl
	$(call flat_estimate,lane,$<,$(FLAT)/estimate/rrc_lane_$*.v,$(FLAT)/estimate/rrc_lane_$*.spef)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

FLAT_TIMING_RUNS ?= func_SS func_FF shift_SS shift_FF
FLAT_TIMING      := $(FLAT_RUN)/timing
FLAT_SDC_FILES   := constraints/gahnite_rrc_func.sdc constraints/gahnite_rrc_shift.sdc

# $(1) mode, $(2) corner, $(3) work folder, $(4) SDC in place of the mode's own,
# $(5) lane SPEF
define flat_timing_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_WORK=$(3) $(if $(4),FLAT_SDC=$(strip $(4))) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(strip $(5)) \
  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl
endef

# Each session's result lines are kept, PASS or FAIL, so that every mode and
# corner is reported before flat-timing judges them together. A failed
# result is removed once it has been reported, so that the next run repeats
# that session.
$(FLAT_TIMING)/%.result: $(FLAT_INPUTS) $(FLAT_SDC_FILES) scripts/flat_timing.tcl $(FLAT_DESIGN)
	@mkdir -p $(@D)
	@echo "sta scripts/flat_timing.tcl, $* -> $(@D)/$*.log"
	@status=0; \
	  $(call flat_timing_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),,$(FLAT_LANE_SPEF)) \
	  > $(@D)/$*.log 2>&1 || status=$$?; \
	  grep -E '^(note:|FIGURE|PASS|FAIL)' $(@D)/$*.log > $@.partial || true; \
	  if ! grep -qE '^(PASS|FAIL) ' $@.partial; then \
	    tail -20 $(@D)/$*.log; echo "FAIL flat_timing $*: the session ended with status $$status and no result"; \
	    rm -f $@.partial; exit 1; \
	  fi
	@mv $@.partial $@

.PHONY: flat-timing
flat-timing: $(patsubst %,$(FLAT_TIMING)/%.result,$(FLAT_TIMING_RUNS))
	@cat $^
	@failed=$$(grep -l '^FAIL' $^ || true); rm -f $$failed; test -z "$$failed"

# Three bad inputs: an SDC whose exception names objects that the flat design
# does not have, the top's SPEF read as the lane's, and an SDC whose
# transition limit every pin of the design breaks
.PHONY: flat-timing-cases
flat-timing-cases idle-ratio-case: CHECK_CASES := $(FLAT)/cases
flat-timing-cases: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_DESIGN) tests/cases/flat_timing_bad_names.sdc \
    tests/cases/flat_timing_slew_limit.sdc
	$(call expect_failure,flat_timing_bad_names,$(call flat_timing_session,func,SS,$(FLAT)/cases/flat_timing_bad_names,\
	  tests/cases/flat_timing_bad_names.sdc,$(FLAT_LANE_SPEF)),FAIL flat_timing func_SS: .* matched nothing)
	$(call expect_failure,flat_timing_bad_spef,$(call flat_timing_session,func,SS,$(FLAT)/cases/flat_timing_bad_spef,,\
	  $(FLAT_TOP_SPEF)),FAIL flat_timing func_SS: .* warnings while reading the SPEF)
	$(call expect_failure,flat_timing_slew_limit,$(call flat_timing_session,func,SS,$(FLAT)/cases/flat_timing_slew_limit,\
	  tests/cases/flat_timing_slew_limit.sdc,$(FLAT_LANE_SPEF)),FAIL flat_timing func_SS: .* pins over their slew, capacitance or fanout limit)

# ---------------------------------------------------------------------------
# Lane timing views against flat timing
# ---------------------------------------------------------------------------

# Each mode and corner of flat-timing is read twice, with the lanes as
# macros of their timing views and flat. LANE_VIEW_LAYOUT names the layout
# on the table's first line.
LANE_VIEW_DIR     ?= $(FLAT_LANE_DIR)/views
LANE_VIEW_LAYOUT  ?= the top's $(FLAT_TOP_STAGE) and the lane's $(FLAT_LANE_STAGE) in $(dir $(FLAT_TOP_DIR))
LANE_VIEW_COMPARE := $(FLAT_RUN)/lane_views
LANE_VIEW_TABLE   ?= $(LANE_VIEW_COMPARE)/lane_views.txt
LANE_VIEW_RUNS    := $(foreach run,$(FLAT_TIMING_RUNS),view_$(run) flat_$(run))
LANE_VIEW_PY      := $(PYTHON) scripts/lane_view_compare.py

# $(1) model, $(2) mode, $(3) corner, $(4) work folder, $(5) lane view
define lane_view_session
COMPARE_MODEL=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_WORK=$(strip $(4)) COMPARE_LANE_VIEW=$(strip $(5)) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  $(STA) -no_init -no_splash -exit scripts/lane_view_compare.tcl
endef

$(LANE_VIEW_COMPARE)/%.tsv: $(FLAT_INPUTS) $(LANE_VIEW_DIR)/rrc_lane_SS.lib $(LANE_VIEW_DIR)/rrc_lane_FF.lib \
    $(FLAT_SDC_FILES) scripts/lane_view_compare.tcl $(FLAT_DESIGN)
	@mkdir -p $(@D)
	@echo "sta scripts/lane_view_compare.tcl, $* -> $(@D)/$*.log"
	@$(call lane_view_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(@D),\
	  $(LANE_VIEW_DIR)/rrc_lane_$(word 3,$(subst _, ,$*)).lib) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@tail -1 $(@D)/$*.log

$(LANE_VIEW_TABLE): $(patsubst %,$(LANE_VIEW_COMPARE)/%.tsv,$(LANE_VIEW_RUNS)) scripts/lane_view_compare.py
	$(LANE_VIEW_PY) --layout "$(LANE_VIEW_LAYOUT)" --output $@ $(filter %.tsv,$^)

.PHONY: lane-view-compare lane-view-compare-case
lane-view-compare: $(LANE_VIEW_TABLE)

# A lane view without its scan_out arcs, read against the flat session
LANE_VIEW_CASE    := $(FLAT)/cases/lane_view_no_scan_out_arcs
LANE_VIEW_CASE_PY := $(LANE_VIEW_PY) --layout case --modes func --corners SS --output $(LANE_VIEW_CASE).txt

lane-view-compare-case: CHECK_CASES := $(FLAT)/cases
lane-view-compare-case: $(LANE_VIEW_COMPARE)/flat_func_SS.tsv $(LANE_VIEW_DIR)/rrc_lane_SS.lib \
    tests/cases/lane_view_no_scan_out_arcs.tcl
	$(call make_case,lane_view_no_scan_out_arcs,tests/cases/lane_view_no_scan_out_arcs.tcl,$(LANE_VIEW_DIR)/rrc_lane_SS.lib,$(LANE_VIEW_CASE).lib)
	@$(call lane_view_session,view,func,SS,$(LANE_VIEW_CASE),$(LANE_VIEW_CASE).lib) > $(LANE_VIEW_CASE).session.log 2>&1 \
	  || { tail -20 $(LANE_VIEW_CASE).session.log; exit 1; }
	$(call expect_failure,lane_view_no_scan_out_arcs,$(LANE_VIEW_CASE_PY) $(LANE_VIEW_COMPARE)/flat_func_SS.tsv \
	  $(LANE_VIEW_CASE)/view_func_SS.tsv,FAIL lane_view_compare: .* class scan_out is timed in both)

# ---------------------------------------------------------------------------
# Idle power ratio
# ---------------------------------------------------------------------------

IDLE_RATIO      := $(PYTHON) scripts/idle_ratio.py
FLAT_POWER      := $(FLAT_RUN)/power
FLAT_VCDS       := $(FLAT_POWER)/workload.vcd $(FLAT_POWER)/idle.vcd
FLAT_SIM_INPUTS := tests/power/gahnite_rrc_power_tb.sv tb/gahnite_rrc_tb.sv tests/cases/asap7_icg_model.sv \
                   $(wildcard tb/models/*.sv) $(wildcard tests/cases/workload/*.hex tests/cases/idle/*.hex) \
                   tests/cases/common/config.hex

# The workload and idle runs of the top testbench on the flat netlist
$(FLAT_VCDS) &: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_SIM_INPUTS) scripts/idle_ratio.py
	$(IDLE_RATIO) simulate --work $(FLAT_POWER) $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)

.PHONY: idle-ratio idle-ratio-simulate idle-ratio-case
idle-ratio-simulate: $(FLAT_VCDS)

idle-ratio: $(FLAT_VCDS) $(FLAT_INPUTS) scripts/idle_ratio.tcl $(FLAT_DESIGN)
	$(IDLE_RATIO) power --work $(FLAT_POWER) --workload-vcd $(FLAT_POWER)/workload.vcd \
	  --idle-vcd $(FLAT_POWER)/idle.vcd $(FLAT_INPUTS)

# A dump in which nothing changes, read as the workload
idle-ratio-case: tests/cases/idle_ratio_no_activity.vcd
	$(call expect_failure,idle_ratio_no_activity,$(IDLE_RATIO) power --work $(FLAT)/cases/idle_ratio \
	  --workload-vcd tests/cases/idle_ratio_no_activity.vcd --idle-vcd tests/cases/idle_ratio_no_activity.vcd \
	  $(FLAT_INPUTS),FAIL idle_ratio: .* changes 0 times)

# ---------------------------------------------------------------------------
# Both checks
# ---------------------------------------------------------------------------

.PHONY: flat-checks
flat-checks: flat-timing flat-timing-cases idle-ratio idle-ratio-case lane-view-compare lane-view-compare-case
