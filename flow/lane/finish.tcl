# ---------------------------------------------------------------------------
# finish.tcl
# Lane hold fix, fill, checks, parasitics, netlist and GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_checkpoint 6_route
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy timing

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hold on extracted parasitics
# ---------------------------------------------------------------------------

# The estimates before routing place the tree's skew a few picoseconds away
# from the extraction, so hold is checked again on the extracted wires. The
# last hold buffers go in with every other cell locked, and only their nets
# are routed again.
set hold_margin_ps 6
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold on extracted parasitics: worst %.1f ps" $worst_hold]

if {$worst_hold < $hold_margin_ps} {
  # Lock every placed cell
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  set_global_routing_layer_adjustment M2-M5 0.25
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin_ps
  global_connect
  detailed_placement

  # Nets of the new buffers lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Hold: [expr {[llength [$block getInsts]] - [dict size $before]}] buffers, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_hold.rpt

  detailed_route \
    -output_drc $build_dir/reports/7_hold_drc.rpt \
    -output_maze $build_dir/logs/7_hold_maze.log \
    -verbose 1

  # Router's own violation count
  set channel [open $build_dir/reports/7_hold_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Detailed route after hold fix: $violations violations"
  if {$violations} {
    write_db $build_dir/7_hold_failed.odb
    flow_error "detailed route after the hold fix left $violations violations (see reports/7_hold_drc.rpt)"
  }
  check_antennas -report_file $build_dir/reports/7_hold_antennas.rpt
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# wires that are already routed. The placer fills each gap with the
# threshold voltage of its neighbours, so every flavour is offered.
set fillers {}
foreach vt $flow_vts {
  set tag [dict get $vt_lef_tag $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------

check_placement -verbose

# Every row must be filled from end to end, so that each n-well reaches a tap
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict incr occupied [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  if {![dict exists $occupied [$box yMin]] || [dict get $occupied [$box yMin]] != $width} {
    incr gaps
  }
}
if {$gaps} {
  flow_error "$gaps rows are not filled end to end"
}

check_stage final 1

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_checkpoint 7_final
write_def $build_dir/7_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/7_final.v

# ---------------------------------------------------------------------------
# Parasitics and final timing
# ---------------------------------------------------------------------------

# Extraction annotates one corner, so the SPEF is read back for both
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_final.spef
}

# Reference register chosen again on the final wires
read_constraints [design_entry {flow sdc}]
report_stage 7_final

# ---------------------------------------------------------------------------
# Clock, area and Vt figures
# ---------------------------------------------------------------------------

# Latency and skew are reported without the OCV derates, which would
# otherwise widen every spread by 10% of the latency
unset_timing_derate
set figures $build_dir/reports/7_final_figures.rpt
file delete $figures
foreach corner {SS FF} {
  tee -quiet -append -file $figures [list report_clock_latency -scenes $corner -digits 1]
  tee -quiet -append -file $figures [list report_clock_skew -scenes $corner -digits 1]
}

# Cells are counted without fill and taps
set square_microns [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $square_microns}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square_microns}]
set channel [open $figures a]
puts $channel [format "Cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
puts $channel [format "Hold buffers %d, %.1f um2, %.2f%% of cell area" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $channel [format "SLVT cells %d of %d, %.1f%%" \
  $slvt_cells $cells [expr {100.0 * $slvt_cells / $cells}]]
close $channel
puts [exec cat $figures]

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The platform's technology file names its LEF files relative to the kit.
# A copy with full paths is written beside the DEF, because KLayout reads
# LEF paths from the DEF's folder and drops the vias of a LEF it can't find.
set channel [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set lef_entries "<lef-files>$tech_lef</lef-files>"
foreach vt $flow_vts {
  append lef_entries "<lef-files>[kit_lef $vt]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set channel [open $build_dir/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach vt $flow_vts {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_220121a.gds
}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build_dir/7_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/7_final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  > $build_dir/logs/7_stream.log 2>@1

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# Signal layers M2 to M5 in solid colours on white
set picture {
import sys
import klayout.lay as lay
gds, png = sys.argv[1:]
view = lay.LayoutView()
view.load_layout(gds)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, color in ((20, 0x4a78d0), (30, 0x3aa050), (40, 0xe09030), (50, 0xc03030)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 500, 846)
}
exec $::env(PYTHON_EXE) -c $picture $build_dir/7_final.gds $build_dir/7_final.png 2>@1
