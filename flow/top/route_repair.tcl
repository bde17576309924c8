# ---------------------------------------------------------------------------
# route_repair.tcl
# Top detailed-route repair in a fresh session, and extraction
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

open_top_checkpoint 6_2_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Nets left in a violation are routed again with every net whose guides
# pass within 2 um of them. This needs a session of its own: within the
# routing session, a second detailed_route kept the destroyed wires in its
# own copy of the design and reported the same three M3 violations in
# three rounds (run T10), while the same nets routed clean in a new one.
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
lassign [route_violations $drc_report] violations offenders boxes
puts "Detailed route: $violations violations"
if {$violations && [llength $offenders]} {
  set block [ord::get_db_block]
  set rerouted [lsort -unique [concat $offenders [nets_near $boxes 2.0]]]

  # With the neighbours' wires kept, lane pins lose their access points
  # (DRT-1231 on u_lane_4 and u_lane_5 in the first trial of this repair),
  # so every net on a lane pin is routed again too, as in the finishing run.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_module} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend rerouted [$net getName]
      }
    }
  }
  set rerouted [lsort -unique $rerouted]
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Detailed route repair: routing [llength $rerouted] nets again, around [join $offenders {, }]"
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 16 \
    -verbose 1
  lassign [route_violations $drc_report] violations offenders boxes
  puts "Detailed route repair: $violations violations"
}
stop_on_route_violations $violations 6_route

save_checkpoint 6_route

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extracted after the database is saved, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
