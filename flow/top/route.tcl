# ---------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing on M1 to M7
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

open_top_checkpoint 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Over the lanes only M6 and M7 are free, and the buses to the lanes
# crowd M6 between its straps, so M6 and M7 keep their full capacity. With
# 0.25 below and 0.10 on M6 and M7, 154 gcells overflowed, 113 of them on
# M6 over the lane rows and 30 on M4.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/6_congestion.rpt \
  -verbose

# ---------------------------------------------------------------------------
# Timing repair on global route parasitics
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
apply_vt_policy timing

# Global-route estimates read the window nets to the lanes up to 20% faster
# than sign-off's extraction at SS, where 57 pins stood 1 to 61 ps over the
# 320 ps slew limit (the top's sign-off, run T9), so the repair keeps 20%
# in hand.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp

global_route -start_incremental
global_connect
detailed_placement -max_displacement $legalise_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 6_1_global_route
save_checkpoint 6_1_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The first pass of run T10 reached one metal spacing violation by its
# eighth iteration and kept it through the fiftieth, between a window net's
# M3 wire and the M3 blockage of u_lane_1's abstract, which runs flush to
# the lane's edge along the spine. Routing that net again alone brought it
# back to the same spot twice. Iterations now stop at 16, and each net in a
# violation is routed again together with every net whose guides pass
# within 2 um of it. From the second round on, the spot itself is blocked
# on its layer for the signal router.
proc route_violations {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $names {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  set boxes {}
  foreach {match x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1 $layer]
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [dict keys $nets] $boxes]
}

# Nets whose global-route guides reach within margin um of a box
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach item $boxes {
        lassign $item x0 y0 x1 y1
        if {[$box xMin] <= ($x1 + $margin) * $units && [$box xMax] >= ($x0 - $margin) * $units
            && [$box yMin] <= ($y1 + $margin) * $units && [$box yMax] >= ($y0 - $margin) * $units} {
          dict set found [$net getName] 1
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return [dict keys $found]
}

set drc_report $build_dir/reports/6_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -output_maze $build_dir/logs/6_route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 16 \
  -verbose 1
lassign [route_violations $drc_report] violations offenders boxes
puts "Detailed route: $violations violations"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
for {set round 1} {$violations && $round <= 3} {incr round} {
  if {![llength $offenders]} break
  if {$round > 1} {
    foreach item $boxes {
      lassign $item x0 y0 x1 y1 layer_name
      set layer [[$block getTech] findLayer $layer_name]
      odb::dbObstruction_create $block $layer \
        [expr {round(($x0 - 0.05) * $units)}] [expr {round(($y0 - 0.05) * $units)}] \
        [expr {round(($x1 + 0.05) * $units)}] [expr {round(($y1 + 0.05) * $units)}]
    }
  }
  set rerouted [lsort -unique [concat $offenders [nets_near $boxes 2.0]]]
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Detailed route, round $round: routing [llength $rerouted] nets again, around [join $offenders {, }]"
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 16 \
    -verbose 1
  lassign [route_violations $drc_report] violations offenders boxes
  puts "Detailed route, round $round: $violations violations"
}
if {$violations} {
  write_db $build_dir/6_route_failed.odb
  flow_error "detailed route left $violations violations (see reports/6_route_drc.rpt)"
}

# The kit gives no antenna rules, so this check finds nothing by design. It
# runs to show that no rule was read.
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt

save_checkpoint 6_route

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extracted after the database is saved, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
