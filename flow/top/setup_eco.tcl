# ---------------------------------------------------------------------------
# setup_eco.tcl
# Top skew schedule on the routed database, at the slow corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] .. .. scripts skew_schedule.tcl]

# The branches were tuned at the clock stage with placement parasitics and
# the clock wires estimated on M5. Extracted after routing, the register
# tree came out 45 ps faster and every branch of clk_core 15 to 59 ps late
# at SS (run T9), which cost the accumulator its 60 ps lead and left setup
# at -52.1 ps from the accumulator into the window registers. Delay buffers
# are taken out of the late branches here, one at a time, on the extracted
# wires. repair_timing on this database stopped with a segmentation fault
# in its setup repair (run T9), so setup is not repaired here.
open_top_checkpoint 6_route {SS}
read_spef $build_dir/6_route.spef
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Setup on extracted parasitics at SS: worst %.1f ps" $worst_setup]

set branches [concat [schedule_branches $schedule_groups] [schedule_branches $symbol_branch]]
proc current_errors {} {
  global branches lane_libs
  unset_timing_derate
  sta::worst_slack_cmd max
  return [schedule_errors $branches [dict get $lane_libs SS]]
}

# OpenSTA drops the extracted parasitics of every net whose pins change,
# so a change judged on the extraction reads the changed nets as bare
# pins. In run T10 the ECO read the FIFO read clocks 44.0 ps early after
# changes to other branches, and the sign-off of that layout (run T11)
# found them 35.6 ps late.
# Each change is therefore judged by its effect on an estimate of every
# net, placement wires with the clock wires on M6 as in the clock stage,
# added to the routed figure: error = routed + (estimate now - estimate
# before any change).
set routed_base [current_errors]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set estimate_base [current_errors]

proc routed_errors {} {
  global routed_base estimate_base
  estimate_parasitics -placement
  set errors {}
  dict for {name estimate} [current_errors] {
    dict set errors $name [expr {[dict get $routed_base $name] + $estimate - [dict get $estimate_base $name]}]
  }
  return $errors
}
proc report_routed {title} {
  set means [domain_means]
  puts [format "Schedule, %s: clk_core mean %.1f ps, clk_sym mean %.1f ps (estimated)" $title \
    [dict get $means core] [dict get $means sym]]
  dict for {name error} [routed_errors] {
    puts [format "  %-40s %+7.1f ps to its target" $name $error]
  }
}
report_routed "routed"

# A branch's delay buffers, latest first
proc branch_pads {name} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Pads from 100 up level a clustered branch's subtrees and stay
    if {[regexp "^${name}_pad(\\d+)\$" [$inst getName] -> index] && $index < 100} {
      lappend pads [list $index $inst]
    }
  }
  set sorted {}
  foreach item [lsort -integer -decreasing -index 0 $pads] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc pad_delay {inst} {
  set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  return [expr {$out - $in}]
}

# A net that the branch built for itself. The branches start from nets of
# the register tree and from the lane trunk, and an ECO that changes the
# pins of such a net has it routed again from scratch: in run T9 the tree's
# first net, rerouted around the spine, came back 85 um longer and made
# every ordinary register 37 ps later than the schedule had assumed.
proc own_net {name net} {
  return [regexp "^${name}_(net|leafnet|midnet|pad\\d+_net|padeco\\d+_net)\\d*\$" [$net getName]]
}

# A pad whose input is a tree net can still come out when that net's pins
# lie close together, so that it routes again in place. In run T23 the
# accumulator's first pad hung on the branch root net, whose pins lie within
# 1 x 3.5 um, and the branch stayed 29.3 ps late with it.
set compact_net_span 5.0
proc removable_pad {name net} {
  if {[own_net $name $net]} {
    return 1
  }
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      return 0
    }
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu) <= $::compact_net_span}]
}

# Takes a buffer out, moving its loads to its input net, whose wire is
# routed again
set removed 0
set touched {}
proc remove_pad {inst} {
  global touched removed
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set touched [$input_net getName] 1
  incr removed
}

for {set round 0} {$round < 6} {incr round} {
  set changed 0
  set errors [routed_errors]
  foreach branch $branches {
    set name [lindex $branch 0]
    set error [dict get $errors $name]
    if {$error >= -$branch_tolerance} continue
    set pad NULL
    foreach candidate [branch_pads $name] {
      if {[removable_pad $name [[$candidate findITerm A] getNet]]} {
        set pad $candidate
        break
      }
    }
    if {$pad eq "NULL"} continue
    if {abs($error + [pad_delay $pad]) >= abs($error)} continue
    remove_pad $pad
    incr changed
  }
  if {!$changed} break
}

# A branch left early by more than the tolerance gets one delay buffer at
# its head, of the master that brings it nearest its target, if that is
# nearer than without it. One BUFx2 at RVT alone took the accumulator from
# 16.7 ps early to 15.0 ps late, and coefficient banks 2 and 6 from 13 ps
# early to 10 ps late (run T16, routed figure plus estimate).
set pad_masters {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
}

# The pin in front of which a branch's delay buffer goes, on a net of the
# branch's own: the one load of its head, or for a lane the clock pin of
# its root gate behind the lane's last delay buffer. Run T16's lanes 1, 2,
# 5 and 6, in the trunk's inner columns, came 12.9 to 20.0 ps early on the
# extracted wires with their root gates at ICGx2, the smallest, and a
# smaller delay buffer moved none of them by 2 ps (probe on T16's final
# layout), so an early lane gets one more delay buffer.
proc early_pad_pin {name} {
  set block [ord::get_db_block]
  if {[regexp {^lanes_u_lane_(\d+)$} $name -> lane]} {
    set gate [$block findInst u_root_gate_$lane.u_icg]
    if {$gate eq "NULL"} {
      return ""
    }
    set pin [$gate findITerm CLK]
    return [expr {[own_net $name [$pin getNet]] ? $pin : ""}]
  }
  set head [$block findInst ${name}_stage0]
  if {$head eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[[$head findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set added 0
set errors [routed_errors]
foreach branch $branches {
  lassign $branch name measured driven
  set error [dict get $errors $name]
  if {$error <= $branch_tolerance} continue
  set before_pad $error
  set pin [early_pad_pin $name]
  if {$pin eq ""} {
    puts [format "Schedule ECO: %s is %+.1f ps early and has no pin for a delay buffer" $name $error]
    continue
  }
  insert_delay $pin ${name}_padeco$added [lindex $pad_masters 0]
  set pad [[ord::get_db_block] findInst ${name}_padeco$added]
  set best [list "" $before_pad]
  foreach master $pad_masters {
    $pad swapMaster [[ord::get_db] findMaster $master]
    set trial [dict get [routed_errors] $name]
    puts [format "  %s with %s at its head: %+.1f ps" $name $master $trial]
    if {abs($trial) < abs([lindex $best 1])} {
      set best [list $master $trial]
    }
  }
  if {[lindex $best 0] eq ""} {
    remove_pad $pad
    incr removed -1
    continue
  }
  $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "Schedule ECO: %s from %+.1f to %+.1f ps with %s" $name $before_pad [lindex $best 1] [lindex $best 0]]
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  incr added
}
report_routed "after $removed delay buffers taken out and $added put in"
read_constraints [design_entry {flow sdc}]
estimate_parasitics -placement
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Setup after the schedule ECO on placement estimates (not the routed figure): worst %.1f ps" $worst_setup]

# Only new and resized cells may move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
global_connect
detailed_placement
unlock_cells
check_placement

set touched [signal_nets $changed $touched]
# A net listed when a delay buffer came out is gone if the buffer before it
# came out later.
set listed {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend listed $name
  }
}
write_net_list $build_dir/7_0_setup_eco.nets $listed
puts "Schedule ECO: $removed delay buffers out, $added in, [llength $changed] cells new or resized, [llength $listed] nets to route"
save_checkpoint 7_0_setup_eco
