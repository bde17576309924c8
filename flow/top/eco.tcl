# ---------------------------------------------------------------------------
# eco.tcl
# Top ECO on the finished route, fill and GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# The ECO's detailed route can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch: in run T14 the first ECO
# route stopped at u_parser.bank_mask_q[1]/SE after 7 minutes. The stage
# then lists the pins and stops, and make runs it again (up to three times
# in all); see record_access_pins in eco_route.tcl. Run in the same
# session, the second detailed route left 4,709 violations that did not
# fall in 64 iterations (run T14).
set access_file $build_dir/eco/access_pins.txt
set access_pins [read_access_pins $access_file]
record_access_pins $access_file

open_top_checkpoint 7_2_finish {FF}
read_spef $build_dir/7_2_finish.spef
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy timing
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Misses of every mode and corner
# ---------------------------------------------------------------------------

set hold_buffers {}
set setup_paths {}
set room {}
set electrical {}
set clock_pins {}
set branch_sizes {}
set weak_drivers {}
set unpads {}
set buffer_ps {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set channel [open $build_dir/eco/check_${mode}_$corner.tsv r]
    foreach line [split [string trim [read $channel]] \n] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        buffer {
          dict set buffer_ps $mode $corner [lindex $fields 2]
        }
        hold {
          lassign $fields kind pin slack count
          if {![dict exists $hold_buffers $pin] || [dict get $hold_buffers $pin] < $count} {
            dict set hold_buffers $pin $count
          }
        }
        setup {
          dict set setup_paths [lindex $fields 1] [lindex $fields 3]
        }
        room {
          if {$corner eq "SS"} {
            lassign $fields kind pin slack
            if {![dict exists $room $pin] || [dict get $room $pin] > $slack} {
              dict set room $pin $slack
            }
          }
        }
        electrical {
          dict set electrical [lindex $fields 1] 1
        }
        upsize {
          dict set weak_drivers [lindex $fields 1] 1
        }
        clock {
          dict set clock_pins [lindex $fields 1] 1
        }
        resize {
          dict set branch_sizes [lindex $fields 1] [lindex $fields 2]
        }
        unpad {
          dict set unpads [lindex $fields 1] [lindex $fields 2]
        }
        default {
          flow_error "unknown line in check_${mode}_$corner.tsv: $line"
        }
      }
    }
    close $channel
  }
}
puts "ECO: [dict size $setup_paths] setup endpoints, [dict size $hold_buffers] hold endpoints, [dict size $electrical] electrical pins, [dict size $clock_pins] clock pins"

# A database that was filled already gets its fillers out first
remove_fillers
set before [lock_placed_cells]
start_eco_route

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# Every cell on a missing path goes to SLVT, which keeps its footprint and
# pins, so that no wire changes.
proc to_slvt {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
    return 0
  }
  set target [[ord::get_db] findMaster $faster]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  return 1
}
set swapped 0
dict for {pin cells} $setup_paths {
  foreach cell $cells {
    incr swapped [to_slvt $cell]
  }
}
puts "ECO: $swapped cells on missing setup paths swapped to SLVT"

# ---------------------------------------------------------------------------
# Electrical
# ---------------------------------------------------------------------------

# The driver of a pin over its slew or capacitance limit is sized up
proc find_iterm {pin_name} {
  set split [string last / $pin_name]
  if {$split < 0} {
    return NULL
  }
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

proc driver_of {pin_name} {
  set iterm [find_iterm $pin_name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return NULL
}

proc size_up {inst sizes} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
    return 0
  }
  foreach size $sizes {
    regexp {x(\d+)} $size -> next
    if {$next > $drive} {
      set target [[ord::get_db] findMaster ${kind}${size}_ASAP7_75t_$vt]
      if {$target ne "NULL"} {
        $inst swapMaster $target
        $inst setPlacementStatus PLACED
        return 1
      }
    }
  }
  return 0
}

set sized 0
set electrical_drivers {}
foreach pin [dict keys $electrical] {
  set driver [driver_of $pin]
  if {$driver eq "NULL"} {
    puts "ECO: no driver found for $pin"
    continue
  }
  # A driver with several listed loads is changed once
  if {[dict exists $electrical_drivers [$driver getName]]} continue
  dict set electrical_drivers [$driver getName] 1
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    incr sized [size_up $driver {x6f x12f x16f x24}]
  } elseif {[string match INV* $master]} {
    incr sized [size_up $driver {x4 x6 x8 x11 x13}]
  } elseif {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    # Any other cell goes one threshold voltage faster, and a scan flop also
    # goes to the largest drive. In run T14 place7788/A, at 320.1 ps at SS,
    # hung on the scan flop phase_valid (SDFHx4 at RVT) with 33 loads. In
    # run T24 the flop frac_q[22] (SDFHx2) still gave 350.8 ps at LVT to
    # six loads within 60 um, which no repeater rule reached.
    if {[string match SDFH* $master] && [size_up $driver {x4}]} {
      set master [[$driver getMaster] getName]
      regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt
    }
    set faster [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
    if {$faster eq "NULL"} {
      flow_error "no faster master for [$driver getName] ($master)"
    }
    $driver swapMaster $faster
    $driver setPlacementStatus PLACED
    incr sized
  } else {
    puts "ECO: $pin is driven by [$driver getName] ($master), left as it is"
  }
}

# A net with listed loads and eight loads or more is split as well: the
# half of its loads farthest from its driver gets a BUFx12f of its own at
# their centre, since on such a net the wire's own delay binds. In release
# 1.2's run the finishing stage left net7506, a BUFx10 driving 64 OA222
# inputs, at 331.9 ps at FF against the kit's 320 ps; with the driver at
# BUFx24 the same wires still read 323.8 ps.
# The nets are found before any is split, so that a split net's new half
# is not split again.
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set listed_nets {}
foreach pin [dict keys $electrical] {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set listed_nets [$net getName] $net
  }
}
set split_nets {}

# A listed net of fewer loads gets a repeater halfway from its driver to
# its listed loads that lie more than 60 um away, and every load nearer to
# the repeater than half its distance to the driver moves to it. On such a
# net the wire's resistance binds: in run T19, net6289 (three loads on
# about 230 um) read 347.9 ps at place6288/A, 149 um from its driver, and
# 430.4 ps once the ECO had sized the driver from BUFx6f to BUFx12f and
# the net was routed again.
set repeater_reach 60.0
proc add_repeater {net source loads} {
  global electrical split_master split_nets repeater_reach block
  set units [$block getDbUnitsPerMicron]
  lassign [$source getAvgXY] ok x0 y0
  set far {}
  foreach load $loads {
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {![dict exists $electrical $name]} continue
    lassign [$load getAvgXY] ok x y
    if {(abs($x - $x0) + abs($y - $y0)) / double($units) > $repeater_reach} {
      lappend far $load
    }
  }
  if {![llength $far]} return
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign [$load getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set bx [expr {round(($x0 + $sum_x / [llength $far]) / 2.0)}]
  set by [expr {round(($y0 + $sum_y / [llength $far]) / 2.0)}]
  # The far loads move, and so does every other load that lies nearer to
  # the repeater than half its distance to the driver
  set moved {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    if {[lsearch -exact $far $load] >= 0 || abs($x - $bx) + abs($y - $by) < (abs($x - $x0) + abs($y - $y0)) / 2.0} {
      lappend moved $load
    }
  }
  dict set split_nets [$net getName] 1
  set name split_eco_[dict size $split_nets]
  set buffer [odb::dbInst_create $block $split_master $name]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $moved {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts [format "ECO: %s gets repeater %s at (%.1f %.1f), %d of %d loads on it" [$net getName] $name \
    [expr {$bx / double($units)}] [expr {$by / double($units)}] [llength $moved] [llength $loads]]
}

dict for {net_name net} $listed_nets {
  set loads {}
  set source NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set source $other
    } elseif {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  if {$source eq "NULL" || [llength [$net getBTerms]]} continue
  if {[llength $loads] < 8} {
    add_repeater $net $source $loads
    continue
  }
  dict set split_nets [$net getName] 1
  lassign [$source getAvgXY] ok x0 y0
  set ranked {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $far {
    lassign [[lindex $item 1] getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name split_eco_[dict size $split_nets]
  set buffer [odb::dbInst_create $block $split_master $name]
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach item $far {
    set load [lindex $item 1]
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts "ECO: [$net getName] split, [llength $far] of [llength $loads] loads on $name"
}

# Weak buffers and inverters with a slow output on a path near a setup
# miss go to drive 6 or 4
foreach name [dict keys $weak_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "weak driver $name not found"
  }
  if {[string match BUF* [[$inst getMaster] getName]]} {
    incr sized [size_up $inst {x6f}]
  } else {
    incr sized [size_up $inst {x4}]
  }
}

# Hold slack at this session's corner before the clock edits below, which
# move clock arrivals that the checks did not see: in run T20, taking out a
# delay buffer of the sample_out branch and a second driver on a window
# leaf brought the final hold at FF from run T19's 8.4 ps to 0.5 ps, on a
# scan path from an output register (smp_data[7]) to
# u_phase_acc.lane_offset_q[13]/SI.
proc db_pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set hold_target_ps 8.0
set clock_edit_margin_ps 5.0
set hold_before {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 60.0] {
  dict set hold_before [db_pin_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# Nets that the ECO changes without changing a cell on them, routed again
set rerouted_nets {}

# A clock leaf net of 16 sinks or more with listed clock pins is split by
# place: its sinks fall into groups of about 16 (k-means on their
# locations), the group nearest the driver stays on it, and each other
# group gets a buffer of its own at the group's centre, a copy of the
# leaf's driver, which the leaf net drives. Such a net's edge is bound by
# its wire: in run T19, clknet_leaf_60_core_tree_hub_net (40 window
# registers, 103 um of wire, 86 of it on M2 and M3) read 69.8 ps at SS in
# the finishing stage and 75.7 ps once its driver had been sized from
# BUFx16f to BUFx24. Copies of the driver on its own input net (runs T20
# and T21) left that net to be routed again: in run T21 it grew from 67.6
# to 119.6 um, 40 of them on M2 and M3, and the other leaves on it came
# 47 ps later at FF, which broke hold behind them by up to 37.5 ps. A
# buffer below the leaf leaves the tree above it as routed, at the cost of
# one buffer's delay to the groups that move, which the hold check after
# the clock edits sees. Smaller leaf nets' drivers go one size up.
# The drivers are found before any net is changed, so that a new buffer's
# net is not split again.
proc cluster_sinks {sinks count} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y]
  }
  # Farthest-point start: the first sink, then each time the sink farthest
  # from the centres chosen so far
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set best -1.0
    set best_point {}
    foreach point $points {
      set nearest 1e30
      foreach centre $centres {
        set d [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        set nearest [expr {min($nearest, $d)}]
      }
      if {$nearest > $best} {
        set best $nearest
        set best_point $point
      }
    }
    lappend centres $best_point
  }
  for {set round 0} {$round < 50} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points iterm $sinks {
      set nearest 1e30
      set index 0
      for {set k 0} {$k < $count} {incr k} {
        set centre [lindex $centres $k]
        set d [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$d < $nearest} {
          set nearest $d
          set index $k
        }
      }
      lset groups $index [concat [lindex $groups $index] [list [list $iterm {*}$point]]]
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $groups $k]
      if {![llength $group]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$centre ne [lindex $centres $k]} {
        set moved 1
      }
      lset centres $k $centre
    }
    if {!$moved} break
  }
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $groups $k]
    if {![llength $group]} continue
    set members {}
    foreach item $group {
      lappend members [lindex $item 0]
    }
    lappend result [list [lindex $centres $k] $members]
  }
  return $result
}

set clock_drivers {}
foreach pin [dict keys $clock_pins] {
  set driver [driver_of $pin]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "ECO: clock pin $pin has no buffer to size"
    continue
  }
  dict set clock_drivers [$driver getName] $driver
}
set cloned_nets {}
set clock_clones 0
set clone_sinks {}
dict for {driver_name driver} $clock_drivers {
  set net [[$driver findITerm Y] getNet]
  if {[dict exists $cloned_nets [$net getName]]} continue
  dict set cloned_nets [$net getName] 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 16} {
    incr sized [size_up $driver {x4 x8 x12 x16f x24}]
    continue
  }
  set groups [cluster_sinks $sinks [expr {int(ceil([llength $sinks] / 16.0))}]]
  lassign [[$driver findITerm Y] getAvgXY] ok x0 y0
  set kept -1
  set nearest 1e30
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k 0] x y
    set d [expr {hypot($x - $x0, $y - $y0)}]
    if {$d < $nearest} {
      set nearest $d
      set kept $k
    }
  }
  set sizes {}
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k] centre members
    lappend sizes [llength $members]
    if {$k == $kept} continue
    set name clock_eco_$clock_clones
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
      dict set clone_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr clock_clones
    puts [format "ECO: clock net %s: buffer %s for %d sinks at (%.1f, %.1f)" [$net getName] $name [llength $members] [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]]
  }
  dict set rerouted_nets [$net getName] $net
  puts "ECO: clock net [$net getName] split into groups of [join $sizes {, }] sinks"
}

# Delay buffers that the SS check takes out of late subtrees of the skew
# schedule's branches: their loads move to their input net.
foreach pad [dict keys $unpads] {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    flow_error "delay buffer $pad not found"
  }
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
  dict set rerouted_nets [$input_net getName] $input_net
  puts [format "ECO: delay buffer %s taken out (%.1f ps)" $pad [dict get $unpads $pad]]
}

# Branch drivers at the size that the SS check found nearest the schedule
foreach {names master} $branch_sizes {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_error "branch driver $name not found"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setPlacementStatus PLACED
    incr sized
  }
}
puts "ECO: $sized drivers sized"

# Hold again after the clock edits, at this session's corner with the
# finishing parasitics: the new and changed clock nets have none, so a
# sink moved to a new driver is held to 5 ps more, for its wires. An
# endpoint whose slack fell through the edits and now lies under the
# target gets the buffers that it lacks, unless the checks gave it more.
# The lanes' scan inputs and the scan enables keep the checks' own rules.
set corner_ps [dict get $buffer_ps func FF]
set recheck 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {$hold_target_ps + $clock_edit_margin_ps}]] {
  set pin [db_pin_name [get_property $path_end endpoint]]
  if {[string match */SE $pin] || [string match {u_lane_*/scan_in*} $pin]} continue
  set slack [get_property $path_end slack]
  if {![dict exists $hold_before $pin] || [dict get $hold_before $pin] - $slack < 0.5} continue
  set target $hold_target_ps
  if {[dict exists $clone_sinks [file dirname $pin]/CLK]} {
    set target [expr {$hold_target_ps + $clock_edit_margin_ps}]
  }
  if {$slack >= $target} continue
  set count [expr {int(ceil(($target - $slack) / $corner_ps))}]
  if {![dict exists $hold_buffers $pin] || [dict get $hold_buffers $pin] < $count} {
    dict set hold_buffers $pin $count
    incr recheck
    puts [format "ECO: hold at %s fell from %.1f to %.1f ps with the clock edits: %d buffers" $pin [dict get $hold_before $pin] $slack $count]
  }
}
puts "ECO: $recheck hold endpoints added or raised after the clock edits"

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# Delay buffers go in front of the missing pin, as many as its worst corner
# asks for. An endpoint with a setup path at SS keeps 5 ps of it.
set added 0
set held_back {}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {pin count} $hold_buffers {
  set slow_ps [dict get $buffer_ps func SS]
  if {[dict exists $room $pin]} {
    set allowed [expr {int(floor(([dict get $room $pin] - 5.0) / $slow_ps))}]
    if {$allowed < $count} {
      lappend held_back [format "%s (%d of %d buffers, %.1f ps of setup at SS)" $pin [expr {max(0, $allowed)}] $count [dict get $room $pin]]
      set count [expr {max(0, $allowed)}]
    }
  }
  if {$count <= 0} continue

  # An instance pin or an output port
  set iterm [find_iterm $pin]
  set bterm NULL
  #
  # At an output port the buffers go in front of the port's own net, which
  # keeps the port: the instance pins on it move to a new source net. Moving
  # the port to a new net instead left the old net with the port's name
  # inside the block, and the written netlist then assigned the port from
  # the end of the chain while its driver drove a wire of the same name,
  # a loop that Verilator, the equivalence check and the structure check
  # rejected (run T14, s_axis_tready and scan_out[16]).
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      flow_error "hold endpoint $pin not found"
    }
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [odb::dbNet_create $block hold_eco_${added}_source]
    foreach other [$port_net getITerms] {
      $other disconnect
      $other connect $net
    }
  } else {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
  }
  for {set index 0} {$index < $count} {incr index} {
    set name hold_eco_${added}
    set buffer [odb::dbInst_create $block $hold_master $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    if {$iterm eq "NULL" && $index == $count - 1} {
      set output $port_net
    } else {
      set output [odb::dbNet_create $block ${name}_net]
    }
    if {$iterm ne "NULL"} {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    incr added
  }
}
puts "ECO: $added hold buffers on [dict size $hold_buffers] endpoints"
foreach item $held_back {
  puts "ECO: hold fix limited by setup at $item"
}

# ---------------------------------------------------------------------------
# Route the changes
# ---------------------------------------------------------------------------

# Nets on the instances of pins that an earlier run of this stage found
# without an access point
set access_nets [access_pin_nets $access_pins $access_file]
if {[llength $access_pins]} {
  puts "ECO: [dict size $access_nets] nets on [llength $access_pins] pin(s) without access in an earlier run are routed again"
}

if {$added || $sized || [dict size $split_nets] || [dict size $access_nets] || [dict size $rerouted_nets]} {
  finish_eco_route $before [dict merge $access_nets $rerouted_nets] 7_3_eco
} else {
  unlock_cells
  global_route -end_incremental
}
check_placement

# ---------------------------------------------------------------------------
# Fill and final checks
# ---------------------------------------------------------------------------

fill_rows
check_stage final 1

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

write_final_layout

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
write_cell_figures $figures
puts [exec cat $figures]

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

# The lane's layout is merged from its own GDS. The kit's SRAMs have no
# layout, so they stay empty cells, as the sign-off decks expect.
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

# M2, M4, M6 and M7. The SRAMs have no layout and show as gaps.
write_picture {20 0xb0b0b0 40 0xe09030 60 0x3aa050 70 0x4a78d0} 1000 506
