# ---------------------------------------------------------------------------
# hold_trim.tcl
# Last hold misses on the routed ECO database, by threshold-voltage swaps
# ---------------------------------------------------------------------------

# The ECO stage routes its own changes, and the new wires and clock buffers
# move the hold of nearby endpoints by a few picoseconds. On run T23's
# layout sign-off read three scan inputs 0.7 to 3.8 ps short of hold at FF
# after the ECO stage. A swap between threshold-voltage flavours keeps each
# cell's footprint and pins, so this stage changes no wire and needs no
# routing: the extracted parasitics of the ECO stage stay valid.
#
# Steps, each a session of its own (TRIM_STEP):
#   fix   at FF with the functional SDC: for each endpoint under the target,
#         data-path cells go one flavour slower (SLVT to LVT, LVT to RVT),
#         from the endpoint back, registers left alone; then, if still
#         short, the buffer that clocks the capturing register goes one
#         flavour faster (RVT to LVT). A swap stays only where it raises the
#         endpoint and keeps the worst hold of the corner at or above the
#         lower of the target and its value before the swap.
#   check one mode and corner (TRIM_MODE, TRIM_CORNER): worst setup and
#         hold of the swapped database; the stage stops on a negative one.
#   final database, DEF, netlist, parasitics, GDS and picture.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

set step $::env(TRIM_STEP)
set hold_target_ps 0.1
set swap_file $build_dir/eco/hold_trim_swaps.tsv

# The flow reads the lane at SS and FF only; sign-off also at TT
dict set lane_libs TT $lane_views/rrc_lane_TT.lib

proc db_pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
}

# The next flavour in the given direction, or "" where there is none
proc flavour {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {slower {SL L L R R ""} faster {R L L SL SL ""}} $direction]
  set to [dict get $next $vt]
  if {$to eq ""} {
    return ""
  }
  set name ${base}_ASAP7_75t_$to
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Pin by its full name; bus brackets in register names are not patterns
proc pin_by_name {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    flow_error "hold trim: pin $name not found"
  }
  return $pin
}

proc endpoint_slack {pin} {
  set ends [find_timing_paths -to [pin_by_name $pin] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    flow_error "hold trim: no path to $pin"
  }
  return [get_property [lindex $ends 0] slack]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Swaps inst to master and keeps it only where the endpoint rises and the
# corner's worst hold stays at or above floor. Returns 1 if kept.
proc try_swap {inst master pin floor} {
  global swaps
  set old [[$inst getMaster] getName]
  set before [endpoint_slack $pin]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set after [endpoint_slack $pin]
  set worst [worst_hold]
  if {$after > $before && $worst >= $floor} {
    puts [format "Hold trim: %s %s -> %s, %s %.2f -> %.2f ps, worst hold %.2f ps" \
            [$inst getName] $old $master $pin $before $after $worst]
    lappend swaps [list [$inst getName] $old $master $pin $before $after]
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $old]
  puts [format "Hold trim: %s %s -> %s undone (%s %.2f -> %.2f ps, worst hold %.2f ps)" \
          [$inst getName] $old $master $pin $before $after $worst]
  return 0
}

# The instance that drives a register's clock pin
proc clock_driver {pin} {
  set inst [[sta::sta_to_db_pin [pin_by_name $pin]] getInst]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

if {$step eq "fix"} {
  open_top_checkpoint 7_3_eco {FF}
  read_spef $build_dir/7_3_eco.spef
  set ::clock_tree_built 1
  read_constraints [list constraints/gahnite_rrc_func.sdc]
  set block [ord::get_db_block]
  set swaps {}

  set start_worst [worst_hold]
  puts [format "Hold trim: worst hold at FF before %.2f ps" $start_worst]
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $hold_target_ps]
  set pins {}
  foreach path_end $ends {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  puts "Hold trim: [llength $pins] endpoints under $hold_target_ps ps"
  if {[llength $pins] > 50} {
    flow_error "hold trim: [llength $pins] endpoints under the target; this stage is for the last few"
  }

  foreach pin $pins {
    set floor [expr {min($hold_target_ps, [worst_hold])}]
    # Data path, from the endpoint back; the launching register stays
    set points [get_property [lindex [find_timing_paths -to [pin_by_name $pin] -path_delay min -group_path_count 1] 0] points]
    set cells {}
    foreach point $points {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      set inst [[sta::sta_to_db_pin $point_pin] getInst]
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    foreach inst [lreverse $cells] {
      if {[endpoint_slack $pin] >= $hold_target_ps} break
      set master [[$inst getMaster] getName]
      if {[is_register $master] || [[$inst getMaster] isBlock]} continue
      while {[endpoint_slack $pin] < $hold_target_ps} {
        set slower [flavour [[$inst getMaster] getName] slower]
        if {$slower eq "" || ![try_swap $inst $slower $pin $floor]} break
      }
    }
    # The capturing register's clock buffer
    if {[endpoint_slack $pin] < $hold_target_ps} {
      set driver [clock_driver $pin]
      if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set faster [flavour [[$driver getMaster] getName] faster]
        if {$faster ne ""} {
          try_swap $driver $faster $pin $floor
        }
      }
    }
  }

  set short {}
  foreach pin $pins {
    set slack [endpoint_slack $pin]
    if {$slack < 0} {
      lappend short [format "%s %.2f ps" $pin $slack]
    }
  }
  file mkdir $build_dir/eco
  set channel [open $swap_file w]
  foreach swap $swaps {
    puts $channel [join $swap \t]
  }
  close $channel
  puts [format "Hold trim: %d swaps, worst hold at FF %.2f ps (before %.2f ps)" [llength $swaps] [worst_hold] $start_worst]
  if {[llength $short]} {
    flow_error "hold trim: still short of hold at FF: [join $short {, }]"
  }
  save_checkpoint 7_4_hold_trim
  exit
}

if {$step eq "check"} {
  set mode $::env(TRIM_MODE)
  set corner $::env(TRIM_CORNER)
  open_top_checkpoint 7_4_hold_trim [list $corner]
  read_spef $build_dir/7_3_eco.spef
  set ::clock_tree_built 1
  # The shift SDC holds scan_en at 1 as sign-off reads it, so the lanes'
  # scan inputs are not timed here (see eco_check.tcl); sign-off times them.
  read_constraints [list constraints/gahnite_rrc_$mode.sdc]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [worst_hold]
  set line [format "Hold trim check %s %s: worst setup %.2f ps, worst hold %.2f ps" $mode $corner $setup $hold]
  puts $line
  file mkdir $build_dir/reports
  set channel [open $build_dir/reports/7_4_check_${mode}_$corner.txt w]
  puts $channel $line
  close $channel
  if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -digits 1
    flow_error "hold trim: $mode $corner misses after the swaps"
  }
  exit
}

if {$step eq "final"} {
  open_top_checkpoint 7_4_hold_trim {SS}
  write_final_layout
  file copy -force $build_dir/7_3_eco.spef $build_dir/7_final.spef
  report_vt_mix

  set lane_gds build/rrc_lane/7_final.gds
  if {![file exists $lane_gds]} {
    flow_error "$lane_gds is missing, so the top GDS would have empty lanes"
  }
  set macro_lefs {}
  foreach macro $kit_macros {
    lappend macro_lefs $platform_dir/lef/$macro.lef
  }
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  write_final_gds [concat $macro_lefs [file normalize $lane_lef]] [list [file normalize $lane_gds]]
  write_picture {20 0xb0b0b0 40 0xe09030 60 0x3aa050 70 0x4a78d0} 1000 506
  exit
}

flow_error "hold trim: unknown TRIM_STEP $step"
