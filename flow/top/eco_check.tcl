# ---------------------------------------------------------------------------
# eco_check.tcl
# Top misses on the finished route, one mode and corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Each mode and corner gets a session of its own, as in sign-off: with
# several corners loaded the lane clocks, generated at the root gates, take
# one corner's latency at the other.
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# The flow reads the lane at SS and FF only; sign-off also at TT
dict set lane_libs TT $lane_views/rrc_lane_TT.lib
open_top_checkpoint 7_2_finish [list $corner]
read_spef $build_dir/7_2_finish.spef
set ::clock_tree_built 1
read_constraints [list constraints/gahnite_rrc_$mode.sdc]

# Pins are written by their database names, which keep the escapes of
# bus brackets in register names.
proc db_pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc db_cell_name {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

file mkdir $build_dir/eco
set report $build_dir/eco/check_${mode}_$corner.tsv
set channel [open $report.partial w]

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# Hold is fixed to 8 ps, which covers the change that routing the fixes
# brings to their neighbours. The delay of one hold buffer at this corner is
# read from the buffers already placed.
set hold_target_ps 8.0
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    set in [get_property [get_pins [$inst getName]/A] arrival_min_rise]
    set out [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
    if {$in ne "" && $out ne "" && $out > $in} {
      lappend delays [expr {$out - $in}]
    }
  }
  if {[llength $delays] >= 200} break
}
if {![llength $delays]} {
  flow_error "no hold buffer to measure at $corner"
}
set buffer_ps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts $channel [format "buffer\tBUFx2_ASAP7_75t_L\t%.2f" $buffer_ps]

set hold_count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target_ps] {
  set pin [db_pin_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set buffers [expr {int(ceil(($hold_target_ps - $slack) / $buffer_ps))}]
  puts $channel [format "hold\t%s\t%.2f\t%d" $pin $slack $buffers]
  incr hold_count
}

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# Endpoints within 3 ps of a miss, with the cells of the path. Every
# endpoint within 100 ps is listed as well, so that a hold fix elsewhere
# can be kept off a path with no room.
set setup_count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 3.0] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [db_cell_name $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  puts $channel [format "setup\t%s\t%.2f\t%s" [db_pin_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] [join $cells " "]]
  incr setup_count
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 100.0] {
  puts $channel [format "room\t%s\t%.2f" [db_pin_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# ---------------------------------------------------------------------------
# Electrical
# ---------------------------------------------------------------------------

# Pins over Liberty's or the SDC's slew and capacitance limits, as
# report_check_types lists them
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
set electrical_count 0
foreach {line name limit value} [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $text] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    flow_error "pin $name of the electrical report not found"
  }
  puts $channel [format "electrical\t%s\t%s\t%s" [db_pin_name $pin] $limit $value]
  incr electrical_count
}

# Clock pins of standard cells over 55 ps at TT, against the 60 ps limit.
# The SRAM clock pins are left to the schedule, since a larger leaf would
# move their arrival.
set clock_count 0
if {$corner eq "TT"} {
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55.0} {
      puts $channel [format "clock\t%s\t%.2f" [db_pin_name $pin] $slew]
      incr clock_count
    }
  }
}

close $channel
file rename -force $report.partial $report
puts [format "ECO check %s %s: %d hold, %d setup, %d electrical, %d clock pins; hold buffer %.1f ps" \
  $mode $corner $hold_count $setup_count $electrical_count $clock_count $buffer_ps]
