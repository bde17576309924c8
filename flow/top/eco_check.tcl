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

# In shift mode the SDC holds scan_en at 1, and with the kit's Liberty
# OpenSTA then disables the clock arc of each lane's root gate (ICGx2, whose
# arc carries a condition on its enables), so that the lanes' scan inputs
# read as unclocked here while sign-off times them. In run T12 sign-off
# found two of them 4.3 ps short of hold at SS. The check releases scan_en,
# which times both of each scan flop's inputs, as sign-off does for hold.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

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
# read from the hold buffers already placed, or from design repair's
# BUFx2 cells where there are none yet.
set hold_target_ps 8.0
set delays {}
foreach prefix {hold place} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      set in [get_property [get_pins [$inst getName]/A] arrival_min_rise]
      set out [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
      if {$in ne "" && $out ne "" && $out > $in} {
        lappend delays [expr {$out - $in}]
      }
    }
    if {[llength $delays] >= 200} break
  }
  if {[llength $delays]} break
}
if {![llength $delays]} {
  flow_error "no BUFx2 to measure at $corner"
}
set buffer_ps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts $channel [format "buffer\tBUFx2_ASAP7_75t_L\t%.2f" $buffer_ps]

# In shift mode the lanes' scan inputs are held to 32 ps more, and are
# judged without the wire into the lane's pin. Flat timing, with the routed
# lanes' own netlist and parasitics, read u_lane_4/coef_r[1]/SI 6.6 ps
# short of hold at SS on run T16's final layout, where the lane's timing
# view read +5.5 ps; on run T16b's, u_lane_7/coef_r[1]/SI 17.7 ps short
# where the view read -0.3 ps. In run T16b this check read
# u_lane_7/scan_in[0] at +10.2 ps at SS with 55.0 ps of it on the wire from
# the input buffer to the lane's pin (184 ps of slew); the ECO's hold
# buffer, placed at the pin, took that wire's delay off, and sign-off read
# -0.3 ps behind it. The lane's timing views now carry the lane's derates
# in their check arcs, which made 10.3 to 11.4 ps of that gap at the scan
# inputs at SS; the 32 ps stay until flat timing on a layout built with
# those views shows what is left.
set lane_scan_extra_ps 32.0

set hold_count 0
proc list_hold {pin slack target} {
  global channel buffer_ps hold_count
  if {$slack >= $target} return
  set buffers [expr {int(ceil(($target - $slack) / $buffer_ps))}]
  puts $channel [format "hold\t%s\t%.2f\t%d" $pin $slack $buffers]
  incr hold_count
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target_ps] {
  set pin [db_pin_name [get_property $path_end endpoint]]

  # scan_en is released above only to clock the lanes, and is held at 1
  # in shift mode, so its own paths to the scan enables are not checked
  if {$mode eq "shift" && [string match */SE $pin]} continue
  if {$mode eq "shift" && [string match {u_lane_*/scan_in*} $pin]} continue
  list_hold $pin [get_property $path_end slack] $hold_target_ps
}
if {$mode eq "shift"} {
  set lane_scan_pins [get_pins -quiet u_lane_*/scan_in*]
  if {![llength $lane_scan_pins]} {
    flow_error "no lane scan input found"
  }
  set lane_scan_paths [find_timing_paths -path_delay min -to $lane_scan_pins -group_path_count 100 -endpoint_path_count 1]
  if {[llength $lane_scan_paths] != [llength $lane_scan_pins]} {
    flow_error "[llength $lane_scan_paths] hold paths to [llength $lane_scan_pins] lane scan inputs"
  }
  foreach path_end $lane_scan_paths {
    set points [get_property $path_end points]
    set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
    set slack [expr {[get_property $path_end slack] - $wire}]
    list_hold [db_pin_name [get_property $path_end endpoint]] $slack [expr {$hold_target_ps + $lane_scan_extra_ps}]
  }
}

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# Endpoints within 10 ps of a miss, with the cells of the path. With 3 ps,
# an endpoint at +0.8 ps went unlisted and the ECO's changes around it took
# it to -0.1 ps (run T13). Every endpoint within 100 ps is listed as well,
# so that a hold fix elsewhere can be kept off a path with no room.
#
# A buffer or inverter of drive 3 or less on such a path whose output slew
# is over 100 ps is listed to be sized up: in run T13 the miss ran through a
# BUFx2 that drove 26.5 fF with 176 ps of slew.
set setup_count 0
set weak {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 10.0] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [db_cell_name $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$mode eq "func" && [$iterm isOutputSignal]
        && [regexp {^(BUF|INV)x([1-3])_} [[[$iterm getInst] getMaster] getName] -> kind drive]} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > 100.0 && ![dict exists $weak $cell]} {
        dict set weak $cell 1
        puts $channel [format "upsize\t%s\t%.1f" $cell $slew]
      }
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
# report_check_types lists them, each once
set electrical_count 0
set electrical_listed {}
proc list_violators {text standard_cells_only} {
  global channel electrical_count electrical_listed
  foreach {line name limit value} [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      flow_error "pin $name of the electrical report not found"
    }
    if {$standard_cells_only && ([get_property $pin is_port]
        || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock])} continue
    set db_name [db_pin_name $pin]
    if {[dict exists $electrical_listed $db_name]} continue
    dict set electrical_listed $db_name 1
    puts $channel [format "electrical\t%s\t%s\t%s" $db_name $limit $value]
    incr electrical_count
  }
}
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
list_violators $text 0

# Standard-cell pins are listed from 310 ps of slew, 10 ps under Liberty's
# 320 ps: sign-off's own extraction read place7788/A at 320.1 ps at SS in
# run T14, where this session read 317.8 ps. The lanes' and SRAMs' pins
# keep their own views' limits.
set_max_transition 310 [current_design]
tee -quiet -variable text {report_check_types -max_slew -violators}
list_violators $text 1

# Clock pins of standard cells over 55 ps at TT, against the 60 ps limit.
# The SRAM clock pins are left to the schedule, since a larger leaf would
# move their arrival.
set clock_count 0
if {$corner eq "TT"} {
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55.0} {
      puts $channel [format "clock\t%s\t%.2f" [db_pin_name $pin] $slew]
      incr clock_count
    }
  }
}

# ---------------------------------------------------------------------------
# Skew schedule
# ---------------------------------------------------------------------------

# The schedule is held at SS on the extracted wires. A branch more than
# 6 ps off its target has its last driver tried at every size (the root
# gate for a lane), which keeps the extracted parasitics, and the size that
# brings it nearest is listed. In run T12 the far lanes, coefficient bank
# 7, the beam table and the output registers came out 22 to 45 ps late
# after routing, on branches whose last nets run 80 um or more.
set schedule_count 0
if {$mode eq "func" && $corner eq "SS"} {
  source [file join [file dirname [info script]] .. .. scripts skew_schedule.tcl]
  set branches [concat [schedule_branches $schedule_groups] [schedule_branches $symbol_branch]]
  proc branch_errors {} {
    global branches lane_libs
    unset_timing_derate
    sta::worst_slack_cmd max
    return [schedule_errors $branches [dict get $lane_libs SS]]
  }
  # A leaf of a clustered branch is tuned by itself, so that no cluster of
  # the output registers strays from the mean: in run T12 the latest of
  # them came 54.5 ps after it, against the 50 ps that sign-off allows the
  # registers on port paths.
  proc leaf_errors {name target} {
    set errors {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match ${name}_leaf* [$inst getName]]} continue
      set sinks {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      dict set errors [$inst getName] [expr {$target - [mean_arrival $sinks]}]
    }
    return $errors
  }
  proc branch_drivers {name} {
    set block [ord::get_db_block]
    if {[regexp {^lanes_u_lane_(\d+)$} $name -> lane]} {
      return [list [$block findInst u_root_gate_$lane.u_icg]]
    }
    set drivers {}
    set last {}
    foreach inst [$block getInsts] {
      if {[string match ${name}_leaf* [$inst getName]]} {
        lappend drivers $inst
      } elseif {[regexp "^${name}_stage(\\d+)\$" [$inst getName] -> index]} {
        if {$last eq "" || $index > [lindex $last 0]} {
          set last [list $index $inst]
        }
      }
    }
    if {![llength $drivers] && $last ne ""} {
      lappend drivers [lindex $last 1]
    }
    return $drivers
  }
  set errors [branch_errors]
  dict for {name error} $errors {
    if {abs($error) <= 6.0} continue
    set drivers [branch_drivers $name]
    if {![llength $drivers] || [string match *_leaf* [[lindex $drivers 0] getName]]} continue
    set original {}
    foreach driver $drivers {
      lappend original [[$driver getMaster] getName]
    }
    set first [lindex $original 0]
    # A late branch gets larger drivers, an early one smaller ones down to
    # BUFx4 or ICGx2, so that no leaf loses the drive that its clock pins'
    # slew limit needs.
    if {[string match ICG* $first]} {
      set sizes {ICGx2 ICGx3 ICGx4 ICGx5}
    } else {
      set sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    }
    regexp {^[A-Z]+x(\d+)} $first -> current
    set allowed {}
    foreach size $sizes {
      regexp {x(\d+)} $size -> drive
      if {($error < 0 && $drive > $current) || ($error > 0 && $drive < $current)} {
        lappend allowed $size
      }
    }
    set sizes $allowed
    regexp {_ASAP7_75t_\w+$} $first suffix
    set best [list $first $error]
    foreach size $sizes {
      set master [[ord::get_db] findMaster $size$suffix]
      if {$master eq "NULL"} continue
      foreach driver $drivers {
        $driver swapMaster $master
      }
      set trial [dict get [branch_errors] $name]
      if {abs($trial) < abs([lindex $best 1]) - 2.0} {
        set best [list $size$suffix $trial]
      }
    }
    # A lane that its root gate's best size still leaves late has its delay
    # buffers tried at a faster threshold voltage too, with that size in
    # place. In run T14 the lanes of the trunk's two outer columns (0, 3, 4
    # and 7) came 12 to 16 ps late after routing, 14 to 20 ps later than the
    # clock stage's estimate, and the root gate's size moved them 2 ps.
    set pad_masters {}
    if {[regexp {^lanes_u_lane_\d+$} $name] && [lindex $best 1] < -6.0} {
      set pads {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${name}_pad\\d+\$" [$inst getName]]} {
          lappend pads $inst
        }
      }
      foreach driver $drivers {
        $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      }
      set pad_original {}
      foreach pad $pads {
        lappend pad_original [[$pad getMaster] getName]
      }
      foreach vt {L SL} {
        set trial_masters {}
        foreach pad $pads master $pad_original {
          regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$vt faster
          set found [[ord::get_db] findMaster $faster]
          if {$found eq "NULL"} {
            flow_error "no master $faster for the delay buffer [$pad getName]"
          }
          $pad swapMaster $found
          lappend trial_masters $faster
        }
        set trial [dict get [branch_errors] $name]
        if {abs($trial) < abs([lindex $best 1]) - 2.0} {
          set best [list [lindex $best 0] $trial]
          set pad_masters {}
          foreach pad $pads master $trial_masters {
            lappend pad_masters [$pad getName] $master
          }
        }
      }
      foreach pad $pads master $pad_original {
        $pad swapMaster [[ord::get_db] findMaster $master]
      }
    }
    foreach driver $drivers master $original {
      $driver swapMaster [[ord::get_db] findMaster $master]
    }
    if {[lindex $best 0] ne $first} {
      set names {}
      foreach driver $drivers {
        lappend names [$driver getName]
      }
      puts $channel [format "resize\t%s\t%s\t%.2f\t%.2f" [join $names " "] [lindex $best 0] $error [lindex $best 1]]
      incr schedule_count
    }
    foreach {pad master} $pad_masters {
      puts $channel [format "resize\t%s\t%s\t%.2f\t%.2f" $pad $master $error [lindex $best 1]]
      incr schedule_count
    }
  }

  # Leaves of the clustered branches, one at a time
  set leaf_masters {}
  set means [domain_means]
  foreach branch $branches {
    lassign $branch name measured driven offset
    set target [expr {[dict get $means [domain_of $name]] + $offset}]
    dict for {leaf error} [leaf_errors $name $target] {
      if {abs($error) <= 6.0} continue
      set inst [[ord::get_db_block] findInst $leaf]
      set first [[$inst getMaster] getName]
      regexp {^[A-Z]+x(\d+)} $first -> current
      regexp {_ASAP7_75t_\w+$} $first suffix
      set best [list $first $error]
      foreach size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24} {
        regexp {x(\d+)} $size -> drive
        if {!(($error < 0 && $drive > $current) || ($error > 0 && $drive < $current))} continue
        $inst swapMaster [[ord::get_db] findMaster $size$suffix]
        unset_timing_derate
        sta::worst_slack_cmd max
        set trial [dict get [leaf_errors $name $target] $leaf]
        if {abs($trial) < abs([lindex $best 1]) - 2.0} {
          set best [list $size$suffix $trial]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $first]
      if {[lindex $best 0] ne $first} {
        puts $channel [format "resize\t%s\t%s\t%.2f\t%.2f" $leaf [lindex $best 0] $error [lindex $best 1]]
        dict set leaf_masters $leaf [lindex $best 0]
        incr schedule_count
      }
    }
  }

  # Sign-off holds the registers on port paths within 50 ps of their mean
  # arrival. In run T16 it read smp_data[11] 50.1 ps after the mean at SS,
  # on sample_out_leaf2, a BUFx24 that the sizing above cannot make
  # larger. A register of clk_core on an output port's path that lies more
  # than 38 ps after the mean of those registers has its leaf driver
  # listed one threshold voltage faster, on the size chosen above. The
  # check reads output ports only: tracing the input ports' fanout this way
  # did not end within 15 minutes. On run T16's final layout it read the
  # latest of them 44.2 ps after its mean, where sign-off, whose mean also
  # counts the input ports' registers, read 50.1 ps; hence 38 ps.
  set port_registers {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    set clock [get_property $path_end startpoint_clock]
    if {[get_property $start is_port] || $clock eq "" || [get_name $clock] ne "clk_core"} continue
    # The path starts at the register's output; its clock pin is measured
    set clock_pin [[[sta::sta_to_db_pin $start] getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      dict set port_registers $clock_pin 1
    }
  }
  if {![dict size $port_registers]} {
    flow_error "no register of clk_core found on an output port's path"
  }
  unset_timing_derate
  sta::worst_slack_cmd max
  set port_mean [mean_arrival [dict keys $port_registers]]
  set late_leaves {}
  foreach iterm [dict keys $port_registers] {
    set excess [expr {[clock_arrival $iterm] - $port_mean}]
    if {$excess <= 38.0} continue
    set leaf NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf [$candidate getInst]
      }
    }
    if {$leaf eq "NULL"} {
      flow_error "no clock driver for [iterm_name $iterm]"
    }
    set name [$leaf getName]
    if {![dict exists $late_leaves $name] || [dict get $late_leaves $name] < $excess} {
      dict set late_leaves $name $excess
    }
  }
  puts [format "Port registers of clk_core on output paths: %d, mean %.1f ps, %d leaves over 38 ps" \
    [dict size $port_registers] $port_mean [dict size $late_leaves]]

  # A late leaf behind delay buffers of its branch loses the nearest of
  # them, one at a time, while it stays more than 38 ps after the mean,
  # as long as no port register behind the buffer then comes more than
  # 38 ps before it. In run T19 the output registers' west subtree came
  # 52.6 to 72.8 ps (sign-off's figures) after the east one, because the
  # clock wire of 119 um in front of its two delay buffers routed 34 ps
  # slower than the clock stage had estimated; the leaf sizes could not
  # make that up.
  proc behind_pad {pad} {
    set found {}
    set nets [list [[$pad findITerm Y] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          } else {
            lappend found $iterm
          }
        }
      }
      set nets $next
    }
    return $found
  }
  proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  }
  set removed_pads {}
  foreach item [lsort -real -decreasing -index 1 [lmap {name excess} $late_leaves {list $name $excess}]] {
    lassign $item name excess
    set pads {}
    set inst [[ord::get_db_block] findInst $name]
    for {set depth 0} {$depth < 16} {incr depth} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver NULL
      foreach candidate [[$input getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "NULL" || [string match *_branch_root [$driver getName]]} break
      if {[regexp {_pad\d+$} [$driver getName]] && ![string match *_tree_pad* [$driver getName]]} {
        lappend pads $driver
      }
      set inst $driver
    }
    set removed 0.0
    foreach pad $pads {
      if {[dict exists $removed_pads [$pad getName]]} {
        set removed [expr {$removed + [dict get $removed_pads [$pad getName]]}]
      }
    }
    foreach pad $pads {
      if {[dict exists $removed_pads [$pad getName]]} continue
      if {$excess - $removed <= 38.0} break
      set delay [expr {[pin_arrival $pad Y] - [pin_arrival $pad A]}]
      set earliest {}
      foreach iterm [behind_pad $pad] {
        if {[dict exists $port_registers $iterm]} {
          set arrival [clock_arrival $iterm]
          if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        }
      }
      if {$earliest eq "" || $earliest - $removed - $delay - $port_mean < -38.0} continue
      dict set removed_pads [$pad getName] $delay
      set removed [expr {$removed + $delay}]
      puts $channel [format "unpad\t%s\t%.2f\t%.2f" [$pad getName] $delay $excess]
      incr schedule_count
    }
  }
  puts "Delay buffers taken out of late subtrees: [dict size $removed_pads]"
  dict for {name excess} $late_leaves {
    set master [expr {[dict exists $leaf_masters $name] ? [dict get $leaf_masters $name]
                      : [[[[ord::get_db_block] findInst $name] getMaster] getName]}]
    if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L faster] || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
      puts $channel [format "resize\t%s\t%s\t%.2f\t%.2f" $name $faster [expr {-$excess}] [expr {-$excess}]]
      incr schedule_count
    }
  }
}

close $channel
file rename -force $report.partial $report
puts [format "ECO check %s %s: %d hold, %d setup, %d electrical, %d clock pins, %d branch drivers; hold buffer %.1f ps" \
  $mode $corner $hold_count $setup_count $electrical_count $clock_count $schedule_count $buffer_ps]
