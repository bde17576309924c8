# ---------------------------------------------------------------------------
# finish.tcl
# Top hold ECO, fill, checks and GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

# One corner only, the fast one. With both loaded, OpenSTA gives the lane
# clocks, which are generated at the root gates, the fast corner's latency
# at the slow corner too, and hold repair then chased 3,345 false misses of
# up to 240 ps at the lane pins.
open_top_checkpoint 7_1_shift_hold {FF}
read_spef $build_dir/6_route.spef
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy timing

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}

# ---------------------------------------------------------------------------
# Hold on extracted parasitics
# ---------------------------------------------------------------------------

# The margin covers the change between the route's extraction and the
# final one, after the ECO nets are routed: with 6 ps, one path from the
# accumulator group into lane_phase missed by 24.9 ps at FF in sign-off
# (run T9).
set hold_margin_ps 20
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold on extracted parasitics: worst %.1f ps" $worst_hold]

# New cells go in with every other cell locked, and only the nets that they
# touch are routed again.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
global_route -start_incremental

# The earlier sessions' new cells have no wires yet. The global router
# routes in its incremental window only nets made or changed inside it, and
# a net that is only reconnected there got no guides, which left 2,291 hold
# buffer outputs open in the GDS (run T9, first finishing run). Each listed
# net is therefore made anew inside the window, with its pins moved over.
set channel [open $build_dir/7_1_shift_hold.nets r]
set shift_nets [split [string trim [read $channel]] \n]
close $channel
foreach name $shift_nets {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_error "net $name of the earlier sessions is missing"
  }
  set fresh [odb::dbNet_create $block ${name}__eco]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  dict set touched $name $fresh
}
if {$worst_hold < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
}
global_connect

# Hold buffers at the lane pins can land on a lane, further from a free row
# than repair buffers do, so they are legalised without a limit.
detailed_placement

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
  incr added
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
puts "ECO: $added cells added, [dict size $touched] nets routed again"

# The first ECO route of run T9 stopped with DRT-1231 at a lane pin whose
# net had not been touched (u_lane_4/win_data[153]): with their neighbours'
# wires kept, the lane pins lost their access points. Every net on a lane
# pin is therefore routed again too, along its old guides.
set lane_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_module} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr lane_nets
    }
  }
}
puts "ECO: $lane_nets nets on lane pins routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_eco.rpt

# Every net to be routed again must have guides, or detailed routing skips
# it without a word.
set unguided 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  flow_error "$unguided nets to be routed again have no global route"
}

if {[dict size $touched]} {
  detailed_route \
    -output_drc $build_dir/reports/7_eco_drc.rpt \
    -output_maze $build_dir/logs/7_eco_maze.log \
    -verbose 1

  set channel [open $build_dir/reports/7_eco_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Detailed route after the ECO: $violations violations"
  if {$violations} {
    write_db $build_dir/7_eco_failed.odb
    flow_error "detailed route after the ECO left $violations violations (see reports/7_eco_drc.rpt)"
  }
  check_antennas -report_file $build_dir/reports/7_eco_antennas.rpt
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only, since decap cells carry M1 shapes that can break
# spacing to wires already routed.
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

# Every row must be filled from end to end, so that each n-well reaches a
# tap. Rows are cut around the macros, so each row is measured by itself.
set gaps 0
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$row getName] [$box xMin] [$box xMax] [$box yMin]]
}
set by_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach span $row_spans {
  lassign $span name x0 x1 y
  set covered 0
  if {[dict exists $by_y $y]} {
    foreach cell [dict get $by_y $y] {
      lassign $cell a b
      set covered [expr {$covered + max(0, min($b, $x1) - max($a, $x0))}]
    }
  }
  if {$covered != $x1 - $x0} {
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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef $build_dir/7_final.spef
read_constraints [design_entry {flow sdc}]
report_stage 7_final

# ---------------------------------------------------------------------------
# Clock, area and Vt figures
# ---------------------------------------------------------------------------

# The schedule table is written at each corner by the views, one corner a
# session.
unset_timing_derate
set figures $build_dir/reports/7_final_figures.rpt
file delete $figures
tee -quiet -append -file $figures [list report_clock_skew -digits 1]

# Standard cells are counted without fill and taps; utilization counts the
# macros and lanes as well, as OpenROAD reports it.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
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
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set channel [open $figures a]
puts $channel [format "Cell area %.1f um2, macros and lanes %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "Hold buffers %d, %.1f um2, %.2f%% of cell area" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $channel [format "SLVT cells %d of %d, %.1f%%" \
  $slvt_cells $cells [expr {100.0 * $slvt_cells / $cells}]]
close $channel
puts [exec cat $figures]

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The lane's layout is merged from its own GDS. The kit's SRAMs have no
# layout, so they stay empty cells, as the sign-off decks expect.
set lane_gds build/rrc_lane/7_final.gds
if {![file exists $lane_gds]} {
  flow_error "$lane_gds is missing, so the top GDS would have empty lanes"
}

# KLayout reads LEF paths from the DEF's folder, so a technology file with
# full paths is written beside the DEF.
set channel [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set lef_entries "<lef-files>$tech_lef</lef-files>"
foreach vt $flow_vts {
  append lef_entries "<lef-files>[kit_lef $vt]</lef-files>"
}
foreach macro $kit_macros {
  append lef_entries "<lef-files>$platform_dir/lef/$macro.lef</lef-files>"
}
append lef_entries "<lef-files>[file normalize $lane_lef]</lef-files>"
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set channel [open $build_dir/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach vt $flow_vts {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_220121a.gds
}
lappend cell_gds [file normalize $lane_gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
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

# M2, M4, M6 and M7 in solid colours on white. The SRAMs have no layout and
# show as gaps.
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
for layer, color in ((20, 0xb0b0b0), (40, 0xe09030), (60, 0x3aa050), (70, 0x4a78d0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 1000, 506)
}
exec $::env(PYTHON_EXE) -c $picture $build_dir/7_final.gds $build_dir/7_final.png 2>@1
