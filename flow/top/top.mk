# ---------------------------------------------------------------------------
# top.mk
# Top-level flow targets, included by the Makefile
# ---------------------------------------------------------------------------

TOP          := $(BUILD)/gahnite_rrc
TOP_JSON     := design.json
TOP_RTL      := $(call json_files,$(TOP_JSON))
TOP_SDC      := constraints/gahnite_rrc_func.sdc
TOP_SDC_ALL  := $(TOP_SDC) constraints/gahnite_rrc_shift.sdc
TOP_COMMON   := flow/common.tcl flow/top/settings.tcl flow/top/macros.tcl
TOP_DESIGN   := $(STAMPS)/$(TOP_JSON).flow.md5
TOP_CONFIG   := signoff/gahnite_rrc.toml

# Every top stage reads the lane's placed abstract and timing views
TOP_LANE     := $(call stamps,$(LANE_VIEWS))

# Sign-off and the ECO checks read the lane's typical view too
TOP_LANE_TT  := $(LANE)/views/rrc_lane_TT.lib

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The top's own synthesis script reads the SRAM views and keeps the lane a
# black box.
$(TOP)/1_synth.v: $(call stamps,$(TOP_RTL) flow/top/synth.tcl $(TOP_COMMON)) $(TOP_DESIGN)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "yosys flow/top/synth.tcl -> $(TOP)/logs/1_synth.log"
	@LEVEL=top BUILD_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/top/synth.tcl \
	  > $(TOP)/logs/1_synth.log 2>&1 || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }

$(TOP)/2_floorplan.odb: $(call stamps,$(TOP)/1_synth.v flow/top/floorplan.tcl $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/floorplan.tcl,2_floorplan)

$(TOP)/3_pdn.odb: $(call stamps,$(TOP)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/pdn.tcl,3_pdn)

$(TOP)/4_place.odb: $(call stamps,$(TOP)/3_pdn.odb flow/top/place.tcl flow/top/scan.tcl scripts/skew_schedule.tcl $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/place.tcl,4_place)

# The clock stage builds the scheduled branches, so it also follows the
# schedule's script
$(TOP)/5_cts.odb: $(call stamps,$(TOP)/4_place.odb flow/top/cts.tcl scripts/skew_schedule.tcl $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/cts.tcl,5_cts)

# Detailed-route repair needs a session of its own (route_repair.tcl)
$(TOP)/6_route.odb $(TOP)/6_route.spef &: $(call stamps,$(TOP)/5_cts.odb flow/top/route.tcl flow/top/route_repair.tcl \
                  $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/route.tcl,6_route)
	$(call openroad_run,top,$(TOP),flow/top/route_repair.tcl,6_2_route_repair)

# Setup is repaired at SS on the routed database, in a session of its own;
# the finishing run routes the changed nets.
$(TOP)/7_0_setup_eco.odb $(TOP)/7_0_setup_eco.nets &: $(call stamps,$(TOP)/6_route.odb $(TOP)/6_route.spef \
                  flow/top/setup_eco.tcl flow/top/eco_route.tcl $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/setup_eco.tcl,7_0_setup_eco)

# Shift mode gets its own session on the routed database, in which hold
# is repaired in shift mode. The new cells are routed by the finishing run.
TOP_SHIFT_SDC := constraints/gahnite_rrc_shift.sdc

# It runs at FF, then at SS on the result, one corner a session.
$(TOP)/7_1_shift_hold_FF.odb $(TOP)/7_1_shift_hold_FF.nets &: $(call stamps,$(TOP)/7_0_setup_eco.odb $(TOP)/7_0_setup_eco.nets $(TOP)/6_route.spef \
                  flow/top/shift_hold.tcl flow/top/eco_route.tcl scripts/skew_schedule.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/shift_hold.tcl,7_1_shift_hold_FF,SHIFT_CORNER=FF)

$(TOP)/7_1_shift_hold.odb $(TOP)/7_1_shift_hold.nets &: $(call stamps,$(TOP)/7_1_shift_hold_FF.odb $(TOP)/7_1_shift_hold_FF.nets $(TOP)/6_route.spef \
                  flow/top/shift_hold.tcl flow/top/eco_route.tcl scripts/skew_schedule.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/shift_hold.tcl,7_1_shift_hold,SHIFT_CORNER=SS)

# The finishing run repairs func-mode hold and routes the new cells of
# both modes. Like the ECO run below, it runs again when its detailed
# route stops on a pin without an access point.
$(TOP)/7_2_finish.odb $(TOP)/7_2_finish.spef &: $(call stamps,$(TOP)/7_1_shift_hold.odb $(TOP)/7_1_shift_hold.nets $(TOP)/6_route.spef \
                  flow/top/finish.tcl flow/top/eco_route.tcl $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	@rm -f $(TOP)/eco/finish_access_pins.txt
	@for attempt in 1 2 3; do \
	  $(MAKE) --no-print-directory top-finish-run && exit 0; \
	  grep -q 'DRT-1231' $(TOP)/logs/7_2_finish.log || exit 1; \
	  cp $(TOP)/logs/7_2_finish.log $(TOP)/logs/7_2_finish_attempt$$attempt.log; \
	done; exit 1

# One run of the finishing stage; DRT-1231 lists its pins for the next run
.PHONY: top-finish-run
top-finish-run:
	$(call openroad_run,top,$(TOP),flow/top/finish.tcl,7_2_finish)

# The misses left after it are read in one session for each mode and
# corner, and the ECO run fixes them, routes the changes, fills, and
# writes the database, DEF, netlist, SPEF, GDS with the lanes' layout
# merged, and the picture.
TOP_ECO_CHECKS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP)/eco/check_$(mode)_$(corner).tsv))

$(TOP_ECO_CHECKS): $(TOP)/eco/check_%.tsv: $(call stamps,$(TOP)/7_2_finish.odb $(TOP)/7_2_finish.spef flow/top/eco_check.tcl \
                  $(TOP_SDC_ALL) $(TOP_COMMON) $(TOP_LANE_TT)) $(TOP_DESIGN) $(TOP_LANE)
	$(call openroad_run,top,$(TOP),flow/top/eco_check.tcl,7_3_check_$*,ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)))

TOP_FINAL    := $(TOP)/7_final.odb $(TOP)/7_final.def $(TOP)/7_final.v $(TOP)/7_final.spef \
                $(TOP)/7_final.gds $(TOP)/7_final.png

# The ECO stage writes the final layout's files; its database and
# parasitics are kept as 7_3_eco for the hold trim, and the rest, which the
# trim writes again, are taken away.
TOP_ECO      := $(TOP)/7_3_eco.odb $(TOP)/7_3_eco.spef

$(TOP_ECO) &: $(call stamps,$(TOP)/7_2_finish.odb $(TOP)/7_2_finish.spef $(TOP_ECO_CHECKS) \
                  flow/top/eco.tcl flow/top/eco_route.tcl \
                  $(LANE)/7_final.gds $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)
	@rm -f $(TOP)/eco/access_pins.txt
	@for attempt in 1 2 3; do \
	  $(MAKE) --no-print-directory top-eco-run && break; \
	  grep -q 'DRT-1231' $(TOP)/logs/7_final.log || exit 1; \
	  cp $(TOP)/logs/7_final.log $(TOP)/logs/7_final_attempt$$attempt.log; \
	  test $$attempt -lt 3 || exit 1; \
	done
	mv $(TOP)/logs/7_final.log $(TOP)/logs/7_3_eco.log
	mv $(TOP)/reports/7_final.rpt $(TOP)/reports/7_3_eco.rpt
	mv $(TOP)/reports/7_final_figures.rpt $(TOP)/reports/7_3_eco_figures.rpt
	mv $(TOP)/7_final.spef $(TOP)/7_3_eco.spef
	mv $(TOP)/7_final.odb $(TOP)/7_3_eco.odb
	rm -f $(TOP)/7_final.def $(TOP)/7_final.v $(TOP)/7_final.gds $(TOP)/7_final.png

# The last hold misses, by threshold-voltage swaps that change no wire: the
# swaps at FF, a check of every mode and corner, then the final files
$(TOP_FINAL) &: $(call stamps,$(TOP_ECO) flow/top/hold_trim.tcl $(LANE)/7_final.gds \
                  $(TOP_SDC_ALL) $(TOP_COMMON) $(TOP_LANE_TT)) $(TOP_DESIGN) $(TOP_LANE)
	@rm -f $(TOP)/7_4_hold_trim.odb
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_hold_trim,TRIM_STEP=fix)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_check_func_SS,TRIM_STEP=check TRIM_MODE=func TRIM_CORNER=SS)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_check_func_TT,TRIM_STEP=check TRIM_MODE=func TRIM_CORNER=TT)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_check_func_FF,TRIM_STEP=check TRIM_MODE=func TRIM_CORNER=FF)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_check_shift_SS,TRIM_STEP=check TRIM_MODE=shift TRIM_CORNER=SS)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_check_shift_TT,TRIM_STEP=check TRIM_MODE=shift TRIM_CORNER=TT)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_4_check_shift_FF,TRIM_STEP=check TRIM_MODE=shift TRIM_CORNER=FF)
	$(call openroad_run,top,$(TOP),flow/top/hold_trim.tcl,7_final,TRIM_STEP=final)
	@# The SPEF is copied from the ECO stage with its date, which is older
	@# than the stamps above, so make would run the trim again every time.
	@touch $(TOP)/7_final.spef

# One run of the ECO stage; DRT-1231 lists its pins for the next run
.PHONY: top-eco-run
top-eco-run:
	$(call openroad_run,top,$(TOP),flow/top/eco.tcl,7_final)

# Views for chip integration. Each timing view also writes the clock
# arrivals at its corner for the schedule table.
TOP_VIEWS    := $(TOP)/views/gahnite_rrc.lef $(TOP)/views/gahnite_rrc_SS.lib $(TOP)/views/gahnite_rrc_FF.lib
TOP_VIEW_INPUTS = $(call stamps,$(TOP)/7_final.odb $(TOP)/7_final.spef flow/top/views.tcl flow/timing_view.tcl scripts/skew_schedule.tcl \
                    $(TOP_SDC) $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)

$(TOP)/views/gahnite_rrc.lef: $(TOP_VIEW_INPUTS)
	$(call openroad_run,top,$(TOP),flow/top/views.tcl,8_views_lef,VIEW=lef)

$(TOP)/views/gahnite_rrc_%.lib $(TOP)/reports/7_arrivals_%.tsv: $(TOP_VIEW_INPUTS)
	$(call openroad_run,top,$(TOP),flow/top/views.tcl,8_views_$*,VIEW=$*)

runs/gahnite_rrc_layout.png: $(TOP)/7_final.png
	cp $< $@

.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-route top-setup-eco top-shift-hold top-finish top-eco-checks top-eco top-views
top: $(TOP_FINAL) $(TOP_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/6_route.odb
top-setup-eco: $(TOP)/7_0_setup_eco.odb
top-shift-hold: $(TOP)/7_1_shift_hold.odb
top-finish: $(TOP)/7_2_finish.odb
top-eco-checks: $(TOP_ECO_CHECKS)
top-eco: $(TOP_FINAL)
top-views: $(TOP_VIEWS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: top-design top-early top-early-synth top-check-floorplan clean-top
top-design:
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --only lock,design --out $(BUILD)/signoff_top_design

# Both modes' constraints and the taps on the placed database
top-early: $(TOP)/4_place.odb $(TOP_LANE_TT) $(call stamps,$(TOP_SDC_ALL))
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --early $(TOP)/4_place.odb

# The same on the synthesized netlist, with views of the placed lane, so
# that CI can check the top's constraints before the lane is routed
TOP_EARLY_VIEWS := $(TOP)/lane_early
TOP_EARLY_LIBS  := $(foreach corner,SS FF TT,$(TOP_EARLY_VIEWS)/rrc_lane_$(corner).lib)
TOP_EARLY_INPUTS = $(call stamps,$(LANE)/4_place.odb flow/top/lane_views.tcl $(LANE_SDC) $(LANE_COMMON)) $(LANE_DESIGN)

$(TOP_EARLY_VIEWS)/rrc_lane.lef: $(TOP_EARLY_INPUTS)
	$(call openroad_run,lane,$(TOP_EARLY_VIEWS),flow/top/lane_views.tcl,views_lef,VIEW=lef LANE_DB=$(LANE)/4_place.odb)

$(TOP_EARLY_VIEWS)/rrc_lane_%.lib: $(TOP_EARLY_INPUTS)
	$(call openroad_run,lane,$(TOP_EARLY_VIEWS),flow/top/lane_views.tcl,views_$*,VIEW=$* LANE_DB=$(LANE)/4_place.odb)

top-early-synth: $(TOP)/1_synth.v $(TOP_EARLY_VIEWS)/rrc_lane.lef $(TOP_EARLY_LIBS) $(call stamps,$(TOP_SDC_ALL))
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --early $(TOP)/1_synth.v -D lane_views=$(TOP_EARLY_VIEWS)

top-check-floorplan: $(TOP)/4_place.odb
	$(CHECK_FLOORPLAN) top $(TOP)/4_place.odb 2>&1 | grep -v '^swig/python'

# Skew schedule table at SS and FF. The bad case must fail first, so that a
# check that passes everything is caught.
.PHONY: top-skew-schedule top-signoff
top-skew-schedule: $(TOP)/reports/7_arrivals_SS.tsv $(TOP)/reports/7_arrivals_FF.tsv
	@if $(PYTHON) scripts/skew_schedule.py tests/cases/skew_schedule_bad.tsv > $(TOP)/reports/skew_schedule_bad.txt; then \
	  echo "skew_schedule passed tests/cases/skew_schedule_bad.tsv"; exit 1; fi
	@grep -q '^coef_banks .*FAIL' $(TOP)/reports/skew_schedule_bad.txt \
	  || { echo "skew_schedule failed the bad case, but not on coef_banks"; exit 1; }
	@echo "skew_schedule_bad: fails coef_banks as it should"
	$(PYTHON) scripts/skew_schedule.py $^ | tee $(TOP)/reports/skew_schedule.txt

# Whole sign-off of the final layout, with the lane's report in its default
# folder
top-signoff: $(TOP_FINAL) $(TOP_LANE_TT)
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --out $(BUILD)/signoff_top_full

all: top
ci: top-early-synth

clean-top:
	rm -rf $(TOP) $(STAMPS)/$(TOP)

# Placement picture of the top, committed under runs/
$(TOP)/4_place.json: $(TOP)/4_place.odb scripts/placement_dump.py
	$(OPENROAD) -no_init -no_splash -exit -python scripts/placement_dump.py $< $@ 2>&1 | grep -v '^swig/python' || true
	@test -s $@

runs/gahnite_rrc_placement.png: $(TOP)/4_place.json scripts/placement_draw.py
	klayout -zz -rd src=$< -rd dst=$@ -r scripts/placement_draw.py

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

TOP_HANDOFF  := $(BUILD)/handoff/gahnite_rrc

# The GDS already holds the lanes' layout
$(TOP_HANDOFF)/gahnite_rrc.gds: $(call stamps,$(TOP)/7_final.gds)
	$(handoff_copy)

$(TOP_HANDOFF)/gahnite_rrc.v: $(call stamps,$(TOP)/7_final.v)
	$(handoff_copy)

$(TOP_HANDOFF)/gahnite_rrc.lef: $(call stamps,$(TOP)/views/gahnite_rrc.lef)
	$(handoff_copy)

$(TOP_HANDOFF)/gahnite_rrc_%.spef: $(call stamps,$(TOP)/7_final.spef)
	$(handoff_spef)

# Timing models of each mode at each corner, one OpenROAD process each.
# Shift mode clocks the top from scan_clk, so its models differ from the
# functional ones and are handed over beside them.
TOP_HANDOFF_INPUTS = $(call stamps,$(TOP)/7_final.odb $(TOP)/7_final.spef flow/handoff.tcl flow/timing_view.tcl $(TOP_LANE_TT) \
                       $(TOP_COMMON)) $(TOP_DESIGN) $(TOP_LANE)

$(TOP_HANDOFF)/gahnite_rrc_func_%.lib: $(TOP_HANDOFF_INPUTS) $(call stamps,$(TOP_SDC))
	$(call openroad_run,top,$(TOP),flow/handoff.tcl,9_handoff_func_$*,VIEW=timing CORNER=$* MODE_SDC=$(TOP_SDC) OUTPUT=$@)

$(TOP_HANDOFF)/gahnite_rrc_shift_%.lib: $(TOP_HANDOFF_INPUTS) $(call stamps,$(TOP_SHIFT_SDC))
	$(call openroad_run,top,$(TOP),flow/handoff.tcl,9_handoff_shift_$*,VIEW=timing CORNER=$* MODE_SDC=$(TOP_SHIFT_SDC) OUTPUT=$@)

# Port budgets resolved on the final layout, then read back on the netlist
TOP_HANDOFF_SDC := $(TOP_HANDOFF)/gahnite_rrc_func.sdc $(TOP_HANDOFF)/gahnite_rrc_shift.sdc

$(TOP_HANDOFF_SDC): $(TOP_HANDOFF)/gahnite_rrc_%.sdc: $(TOP_HANDOFF_INPUTS) $(call stamps,$(TOP)/7_final.v constraints/gahnite_rrc_%.sdc)
	$(call openroad_run,top,$(TOP),flow/handoff.tcl,9_handoff_$*_sdc,VIEW=sdc MODE_SDC=constraints/gahnite_rrc_$*.sdc OUTPUT=$@)
	$(call openroad_run,top,$(TOP),flow/handoff.tcl,9_handoff_$*_readback,VIEW=readback MODE_SDC=constraints/gahnite_rrc_$*.sdc OUTPUT=$@)

# The table goes out with its verdicts. A group off its offset is a miss
# for sign-off (top-skew-schedule), so only a table that the script could
# not finish stops the hand-off.
TOP_ARRIVALS := $(TOP)/reports/7_arrivals_SS.tsv $(TOP)/reports/7_arrivals_FF.tsv

$(TOP_HANDOFF)/gahnite_rrc_skew_schedule.txt: $(call stamps,$(TOP_ARRIVALS) scripts/skew_schedule.py)
	@mkdir -p $(@D)
	@echo "# Generated by scripts/skew_schedule.py from the final layout's clock arrivals at SS and FF" > $@
	$(PYTHON) scripts/skew_schedule.py $(TOP_ARRIVALS) >> $@ || true
	@tail -1 $@ | grep -Eq '^(PASS|FAIL):' || { cat $@; exit 1; }

TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/gahnite_rrc,.gds .v .lef _skew_schedule.txt \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _func_$(corner).lib _shift_$(corner).lib)) \
                     $(TOP_HANDOFF_SDC)

.PHONY: top-handoff
top-handoff: $(TOP_HANDOFF_FILES)
