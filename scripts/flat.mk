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

# Two bad inputs: an SDC whose exception names objects that the flat design
# does not have, and the top's SPEF read as the lane's
.PHONY: flat-timing-cases
flat-timing-cases idle-ratio-case: CHECK_CASES := $(FLAT)/cases
flat-timing-cases: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_DESIGN) tests/cases/flat_timing_bad_names.sdc
	$(call expect_failure,flat_timing_bad_names,$(call flat_timing_session,func,SS,$(FLAT)/cases/flat_timing_bad_names,\
	  tests/cases/flat_timing_bad_names.sdc,$(FLAT_LANE_SPEF)),FAIL flat_timing func_SS: .* matched nothing)
	$(call expect_failure,flat_timing_bad_spef,$(call flat_timing_session,func,SS,$(FLAT)/cases/flat_timing_bad_spef,,\
	  $(FLAT_TOP_SPEF)),FAIL flat_timing func_SS: .* warnings while reading the SPEF)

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
flat-checks: flat-timing flat-timing-cases idle-ratio idle-ratio-case
