# ---------------------------------------------------------------------------
# checks.mk
# Project checks of targets that sign-off doesn't measure
# ---------------------------------------------------------------------------

# Each check has a negative case: a bad input built from the same database
# or RTL, on which the check must fail with the FAIL line named.

CHECKS          := $(BUILD)/checks
CHECK_CASES     := $(CHECKS)/cases
CHECK_LANE      := $(BUILD)/rrc_lane
CHECK_TOP       := $(BUILD)/gahnite_rrc

# The final layout of each level. An empty SPEF lets the clock report
# estimate parasitics from placement.
LANE_CHECK_DB      ?= $(CHECK_LANE)/7_final.odb
LANE_CHECK_NETLIST ?= $(CHECK_LANE)/7_final.v
LANE_CHECK_SPEF    ?= $(CHECK_LANE)/7_final.spef
TOP_CHECK_DB       ?= $(CHECK_TOP)/7_final.odb
TOP_CHECK_NETLIST  ?= $(CHECK_TOP)/7_final.v
TOP_CHECK_SPEF     ?= $(CHECK_TOP)/7_final.spef
TOP_CHECK_ARRIVALS ?= $(CHECK_TOP)/reports/7_arrivals_SS.tsv $(CHECK_TOP)/reports/7_arrivals_FF.tsv

# Banks, beam table and accumulator registers are clocked early on purpose
TOP_CLOCK_OFFSETS  := u_coef_bank_* u_beam_table.* u_phase_acc.*

OPENROAD_PYTHON := $(OPENROAD) -no_init -no_splash -exit -python
OPENROAD_CASE   := $(OPENROAD) -no_init -no_splash -exit
NO_SWIG_NOISE   := grep -v -e '^swig/python' -e '^\[INFO ODB-0' -e '^\[INFO ORD-0030'

SCAN_SHIFT_SIM    := $(PYTHON) scripts/scan_shift_sim.py
FOUR_STATE_SIM    := $(PYTHON) scripts/four_state_sim.py
CELL_USE          := $(OPENROAD_PYTHON) scripts/cell_use.py
CLOCK_REPORT      := $(OPENROAD_PYTHON) scripts/clock_report.py
FLOORPLAN_FIGURES := $(OPENROAD_PYTHON) scripts/floorplan_figures.py
ROOT_GATE_SIM     := $(PYTHON) scripts/root_gate_sim.py
ROOM_SIM          := $(PYTHON) scripts/room_sim.py
INTEGRATION_FIGURES := $(OPENROAD_PYTHON) scripts/integration_figures.py

LANE_CLOCK_FIGURES := $(CHECKS)/rrc_lane/clock_figures.txt

# $(1) case name, $(2) command, $(3) text of the FAIL line that must appear
define expect_failure
	@mkdir -p $(CHECK_CASES)
	@if $(2) > $(CHECK_CASES)/$(1).log 2>&1; then \
	  cat $(CHECK_CASES)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -q '$(3)' $(CHECK_CASES)/$(1).log \
	  || { tail -20 $(CHECK_CASES)/$(1).log; echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): fails with '$(3)' as it should"
endef

# $(1) case name, $(2) case script, $(3) input database, $(4) output file
define make_case
	@mkdir -p $(CHECK_CASES)
	@CASE_INPUT=$(3) CASE_OUTPUT=$(4) $(OPENROAD_CASE) $(2) > $(CHECK_CASES)/$(1).build.log 2>&1 \
	  || { tail $(CHECK_CASES)/$(1).build.log; echo "$(1): the case itself failed"; exit 1; }
endef

.PHONY: lane-checks top-checks four-state-checks
lane-checks: lane-scan lane-scan-case lane-four-state lane-cell-use lane-cell-use-case \
             lane-clock lane-clock-case lane-floorplan-figures lane-integration-figures
top-checks: top-scan top-four-state top-four-state-case top-cell-use top-clock \
            top-floorplan-figures top-floorplan-figures-case top-root-gates-netlist \
            top-integration-figures top-integration-figures-case

# The four-state runs need only the RTL, so they can run before any layout
four-state-checks: lane-four-state top-four-state top-four-state-case

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

.PHONY: lane-scan lane-scan-case top-scan
lane-scan: $(LANE_CHECK_NETLIST)
	$(SCAN_SHIFT_SIM) --work $(CHECKS)/rrc_lane/scan $(LANE_CHECK_NETLIST)

top-scan: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	$(SCAN_SHIFT_SIM) --work $(CHECKS)/gahnite_rrc/scan $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)

lane-scan-case: $(LANE_CHECK_DB)
	$(call make_case,scan_bad_enable,tests/cases/scan_bad_enable.tcl,$(LANE_CHECK_DB),$(CHECK_CASES)/scan_bad_enable.v)
	$(call expect_failure,scan_bad_enable,$(SCAN_SHIFT_SIM) --work $(CHECK_CASES)/scan $(CHECK_CASES)/scan_bad_enable.v,bits differ)

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

.PHONY: lane-four-state top-four-state top-four-state-case
lane-four-state:
	$(FOUR_STATE_SIM) lane --work $(CHECKS)/rrc_lane/four_state

top-four-state:
	$(FOUR_STATE_SIM) top --work $(CHECKS)/gahnite_rrc/four_state

# The patch is applied to a copy of the RTL
top-four-state-case:
	@rm -rf $(CHECK_CASES)/four_state_bad_reset
	@mkdir -p $(CHECK_CASES)/four_state_bad_reset
	@cp -r rtl $(CHECK_CASES)/four_state_bad_reset/
	@patch -s -p1 -d $(CHECK_CASES)/four_state_bad_reset < tests/cases/four_state_bad_reset.patch \
	  || { echo "four_state_bad_reset: the patch no longer applies"; exit 1; }
	$(call expect_failure,four_state_bad_reset,$(FOUR_STATE_SIM) top --source-root $(CHECK_CASES)/four_state_bad_reset \
	  --work $(CHECK_CASES)/four_state,UNKNOWN .* stat_dwell_active)

# ---------------------------------------------------------------------------
# Lane root gates
# ---------------------------------------------------------------------------

# Its bad input is the sign-off fault that inverts the gates' test enable
.PHONY: top-root-gates top-root-gates-netlist
top-root-gates:
	$(ROOT_GATE_SIM) rtl --work $(CHECKS)/gahnite_rrc/root_gates_rtl

top-root-gates-netlist: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	$(ROOT_GATE_SIM) netlist --work $(CHECKS)/gahnite_rrc/root_gates $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)

# ---------------------------------------------------------------------------
# Gearbox room
# ---------------------------------------------------------------------------

# Its bad inputs are the sign-off faults that count the room before a discard
.PHONY: top-room
top-room:
	$(ROOM_SIM) --work $(CHECKS)/gahnite_rrc/room

# ---------------------------------------------------------------------------
# Hold buffers and SLVT
# ---------------------------------------------------------------------------

.PHONY: lane-cell-use lane-cell-use-case top-cell-use
lane-cell-use: $(LANE_CHECK_DB)
	$(CELL_USE) $(LANE_CHECK_DB) 2>&1 | $(NO_SWIG_NOISE)

top-cell-use: $(TOP_CHECK_DB)
	$(CELL_USE) $(TOP_CHECK_DB) 2>&1 | $(NO_SWIG_NOISE)

lane-cell-use-case: $(LANE_CHECK_DB)
	$(call make_case,cell_use_bad,tests/cases/cell_use_bad.tcl,$(LANE_CHECK_DB),$(CHECK_CASES)/cell_use_bad.odb)
	$(call expect_failure,cell_use_bad_hold,$(CELL_USE) $(CHECK_CASES)/cell_use_bad.odb,FAIL hold_buffers)
	$(call expect_failure,cell_use_bad_slvt,$(CELL_USE) $(CHECK_CASES)/cell_use_bad.odb,FAIL slvt_cells)

# ---------------------------------------------------------------------------
# Clock insertion delay and skew
# ---------------------------------------------------------------------------

# The top counts the lane registers behind each lane's clock pin, from the
# arrivals that the lane's own report writes.
.PHONY: lane-clock lane-clock-case top-clock
lane-clock: $(LANE_CHECK_DB) $(LANE_CHECK_SPEF)
	@mkdir -p $(dir $(LANE_CLOCK_FIGURES))
	$(CLOCK_REPORT) lane $(LANE_CHECK_DB) $(if $(LANE_CHECK_SPEF),--spef $(LANE_CHECK_SPEF)) \
	  --figures $(LANE_CLOCK_FIGURES) 2>&1 | $(NO_SWIG_NOISE)

top-clock: lane-clock $(TOP_CHECK_DB) $(TOP_CHECK_SPEF) $(CHECK_LANE)/views/rrc_lane_SS.lib
	$(CLOCK_REPORT) top $(TOP_CHECK_DB) $(if $(TOP_CHECK_SPEF),--spef $(TOP_CHECK_SPEF)) \
	  --block $(LANE_CLOCK_FIGURES) $(foreach pattern,$(TOP_CLOCK_OFFSETS),--offset '$(pattern)') 2>&1 \
	  | $(NO_SWIG_NOISE)

lane-clock-case: $(LANE_CHECK_DB)
	$(call make_case,clock_bad_delay,tests/cases/clock_bad_delay.tcl,$(LANE_CHECK_DB),$(CHECK_CASES)/clock_bad_delay.odb)
	$(call expect_failure,clock_bad_insertion,$(CLOCK_REPORT) lane $(CHECK_CASES)/clock_bad_delay.odb,FAIL insertion_delay)
	$(call expect_failure,clock_bad_skew,$(CLOCK_REPORT) lane $(CHECK_CASES)/clock_bad_delay.odb,FAIL skew clk_lane)

# ---------------------------------------------------------------------------
# Utilization and channels
# ---------------------------------------------------------------------------

.PHONY: lane-floorplan-figures top-floorplan-figures top-floorplan-figures-case
lane-floorplan-figures: $(LANE_CHECK_DB)
	$(FLOORPLAN_FIGURES) $(LANE_CHECK_DB) 2>&1 | $(NO_SWIG_NOISE)

top-floorplan-figures: $(TOP_CHECK_DB)
	$(FLOORPLAN_FIGURES) $(TOP_CHECK_DB) 2>&1 | $(NO_SWIG_NOISE)

top-floorplan-figures-case: $(TOP_CHECK_DB)
	$(call make_case,channels_bad_spine,tests/cases/channels_bad_spine.tcl,$(TOP_CHECK_DB),$(CHECK_CASES)/channels_bad_spine.odb)
	$(call expect_failure,channels_bad_spine,$(FLOORPLAN_FIGURES) $(CHECK_CASES)/channels_bad_spine.odb,FAIL channels)

# ---------------------------------------------------------------------------
# Figures of the integration notes
# ---------------------------------------------------------------------------

# Pins, supply, keep-outs and macros as the final layout holds them, and the
# top's clock arrivals from the views stage. RUN names the run in the header
# of the output, which the integration notes are written from.
RUN ?=

.PHONY: lane-integration-figures top-integration-figures top-integration-figures-case
lane-integration-figures: $(LANE_CHECK_DB)
	@mkdir -p $(CHECKS)/rrc_lane
	$(INTEGRATION_FIGURES) $(LANE_CHECK_DB) $(if $(RUN),--run $(RUN)) \
	  --output $(CHECKS)/rrc_lane/integration_figures.txt 2>&1 | $(NO_SWIG_NOISE)

top-integration-figures: $(TOP_CHECK_DB) $(TOP_CHECK_ARRIVALS)
	@mkdir -p $(CHECKS)/gahnite_rrc
	$(INTEGRATION_FIGURES) $(TOP_CHECK_DB) $(if $(RUN),--run $(RUN)) $(foreach table,$(TOP_CHECK_ARRIVALS),--arrivals $(table)) \
	  --detail 'scan_*' --output $(CHECKS)/gahnite_rrc/integration_figures.txt 2>&1 | $(NO_SWIG_NOISE)

top-integration-figures-case: $(TOP_CHECK_DB)
	$(call make_case,integration_no_pins,tests/cases/integration_no_pins.tcl,$(TOP_CHECK_DB),$(CHECK_CASES)/integration_no_pins.odb)
	$(call expect_failure,integration_no_pins,$(INTEGRATION_FIGURES) $(CHECK_CASES)/integration_no_pins.odb,FAIL integration_figures: .* have no placed pin)
