# ---------------------------------------------------------------------------
# skew_schedule.tcl
# Clock skew schedule, branch building and arrival dump
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

# Offsets are in ps from the mean clk_core arrival at the ordinary
# registers. A branch is built for each pin (each), for all pins together
# (group), or as taps of the spine trunk (trunk), which feeds each lane
# through its root gate. Groups with a branch of their own are taken off the tree before
# it is built. The output registers in the east strip get a branch as
# well, because the tree reaches them across the lane array 150 ps after
# the rest. The window and gearbox pointer stay on the tree and are listed
# only to be reported.
set schedule_groups {
  coef_banks   {offset -100 branch each  pins {u_coef_bank_*.u_ram/clk}}
  beam_table   {offset -100 branch each  pins {u_beam_table.u_ram/clk}}
  accumulator  {offset -60  branch group pins {u_phase_acc.frac_q*/CLK u_phase_acc.step_q*/CLK}}
  sample_out   {offset 0    branch group pins {smp_*/CLK}}
  lanes        {offset 0    branch trunk pins {u_lane_*/clk_lane}}
  fifo_read    {offset 0    branch group pins {u_axis_fifo.*.u_ram/rclk}}
  window       {offset 0    branch none  pins {u_window.window_q*/CLK u_gearbox.read_pointer_q*/CLK}}
}

# The FIFO write clocks are hung on the clk_sym tree at its mean arrival
set symbol_branch {fifo_write {offset 0 branch group pins {u_axis_fifo.*.u_ram/wclk}}}

set branch_stage_um   100.0
set branch_tolerance  5.0

# Sinks a leaf driver of a large branch. With 30, one leaf of the output
# registers in the east strip took 101 ps at SS (run T7).
set leaf_cluster_size 20
set leaf_cluster_span_um 30.0

# Leaf drivers on one net of a clustered branch, above which mid drivers
# are added
set leaf_fanout 4

# ---------------------------------------------------------------------------
# Pins and arrivals
# ---------------------------------------------------------------------------

# ITerms that match a group's patterns, sorted by name
proc schedule_iterms {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set full $name/[[$iterm getMTerm] getName]
      if {[matches_any $patterns $full]} {
        lappend found [list $full $iterm]
      }
    }
  }
  set sorted {}
  foreach item [lsort -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Latest rising arrival at a clock pin, in ps, on the corners loaded
proc clock_arrival {iterm} {
  set pin [get_pins [iterm_name $iterm]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    flow_error "no clock arrival at [iterm_name $iterm]"
  }
  return $arrival
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Register clock pins on a clock net tree, below the given driver net,
# through buffers and inverters but not through clock gates
proc tree_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Registers of a clock root's tree that are on no branch of their own
proc ordinary_registers {root} {
  global schedule_groups
  set branch_pins {}
  dict for {group entry} $schedule_groups {
    if {[dict get $entry branch] ne "none"} {
      lappend branch_pins {*}[dict get $entry pins]
    }
  }
  set registers {}
  foreach iterm [tree_registers $root] {
    if {![matches_any $branch_pins [iterm_name $iterm]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Clock tree delay inside a hardened block, from its Liberty view
proc block_insertion {liberty_file pin_name} {
  set channel [open $liberty_file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    flow_error "$liberty_file has no pin $pin_name"
  }
  set section [string range $text $start [expr {$start + 4000}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
         $section -> delay]} {
    flow_error "$liberty_file gives no clock tree delay for $pin_name"
  }
  return $delay
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

proc make_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Splits sinks into clusters of at most cluster_size by halving them, by
# count, across the longer side of their bounding box until each part is
# small enough. Slices taken along one axis of the whole branch let a leaf
# of the output registers span 125 um, from the east strip to the lane 0
# registers in the middle, and gave its far clock pins 124.7 ps of slew at
# TT (the top's sign-off, run T9).
#
# A cluster is also split while its bounding box is wider or taller than
# leaf_cluster_span_um. One output register placed 88 um west of the rest
# of its cluster hung on a 125 um leaf wire and got 95.9 ps of clock slew
# at TT, against 60 ps (the top's sign-off, run T11).
proc sink_clusters {sinks cluster_size} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend keyed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {$::leaf_cluster_span_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $sinks] <= $cluster_size && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set ordered {}
  foreach item [lsort -integer -index $index $keyed] {
    lappend ordered [lindex $item 0]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat \
    [sink_clusters [lrange $ordered 0 [expr {$half - 1}]] $cluster_size] \
    [sink_clusters [lrange $ordered $half end] $cluster_size]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Builds a chain of buffers from the source net to the sinks, one buffer
# every branch_stage_um. A chain that crosses the lane array runs along the
# spine (corridor_y), which is free of macros. More than 30 sinks get one
# leaf driver per cluster, fed by the chain's last stage at their centre.
# The sinks must already be off their old net.
proc build_branch {name source_net source_xy sinks corridor} {
  global branch_stage_um
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $source_xy source_x source_y
  lassign [centroid $sinks] sink_x sink_y
  lassign $corridor corridor_y corridor_x0 corridor_x1

  # Corners of the path
  set corners [list [list $source_x $source_y]]
  if {$sink_x > $corridor_x0 && abs($sink_y - $corridor_y) > 20 * $units} {
    lappend corners [list $source_x $corridor_y] [list $sink_x $corridor_y]
  } else {
    lappend corners [list $source_x $sink_y]
  }
  lappend corners [list $sink_x $sink_y]

  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set stages [expr {max(0, int(ceil($length / $units / $branch_stage_um)) - 1)}]

  # The head stands beside the source, so that the root net stays short
  # however many branches it feeds. Stage buffers follow along the path,
  # the last one at the sinks.
  set points [list [list $source_x $source_y]]
  for {set i 1} {$i <= $stages + 1} {incr i} {
    set distance [expr {$i * $length / ($stages + 1)}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set segment [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$distance <= $segment || $b eq [lindex $corners end]} {
        set fraction [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
        lappend points [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
                             [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set distance [expr {$distance - $segment}]
    }
  }

  # A last stage that feeds leaf drivers spread over a strip gets the
  # strongest buffer: a BUFx12 there reached a leaf 140 um away with 139 ps
  # of slew at TT (run T9).
  if {[llength $sinks] > 30} {
    set leaf_master BUFx24_ASAP7_75t_R
  } elseif {[llength $sinks] > 8} {
    set leaf_master BUFx12_ASAP7_75t_R
  } else {
    set leaf_master BUFx4_ASAP7_75t_R
  }
  set input_net $source_net
  set index 0
  foreach point $points {
    lassign $point x y
    set master [expr {$index == [llength $points] - 1 ? $leaf_master : "BUFx24_ASAP7_75t_R"}]
    set buffer [make_buffer ${name}_stage$index $master $x $y]
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net$index]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
    incr index
  }

  if {[llength $sinks] <= 30} {
    foreach iterm $sinks {
      $iterm connect $input_net
    }
    return
  }
  set ::leaf_index 0
  set ::mid_index 0
  build_leaf_level $name $input_net [sink_clusters $sinks $::leaf_cluster_size]
}

# Leaf drivers of a clustered branch hang below a binary tree of mid
# drivers, each at the centre of its half of the sinks, so that every leaf
# lies about as far from the last stage as the others. Fed from one net, the
# leaves of the output registers spread over the 230 um east strip came 47
# to 53 ps after the group's target at the far ends, against -7 ps near the
# last stage, and the port skew missed (the top's sign-off, run T13).
proc build_leaf_level {name input_net clusters} {
  set block [ord::get_db_block]
  if {[llength $clusters] <= $::leaf_fanout} {
    foreach cluster $clusters {
      lassign [centroid $cluster] x y
      set leaf [make_buffer ${name}_leaf$::leaf_index BUFx12_ASAP7_75t_R $x $y]
      [$leaf findITerm A] connect $input_net
      set leaf_net [odb::dbNet_create $block ${name}_leafnet$::leaf_index]
      $leaf_net setSigType CLOCK
      [$leaf findITerm Y] connect $leaf_net
      foreach iterm $cluster {
        $iterm connect $leaf_net
      }
      incr ::leaf_index
    }
    return
  }

  # Halves at the middle of the longer side of the clusters' centres. The
  # output registers lie in the east strip and along the spine, 90 um
  # apart; halves by count put part of each into one half and ran its mid
  # drivers' nets back and forth between them.
  set keyed {}
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    lappend keyed [list $cluster $x $y]
  }
  set xs [lmap item $keyed {lindex $item 1}]
  set ys [lmap item $keyed {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width > $height ? 1 : 2}]
  set values [expr {$index == 1 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set low {}
  set high {}
  foreach item $keyed {
    if {[lindex $item $index] < $middle} {
      lappend low [lindex $item 0]
    } else {
      lappend high [lindex $item 0]
    }
  }
  if {![llength $low] || ![llength $high]} {
    set ordered [lmap item [lsort -integer -index $index $keyed] {lindex $item 0}]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
  }
  foreach part [list $low $high] {
    lassign [centroid [concat {*}$part]] x y
    set mid [make_buffer ${name}_mid$::mid_index BUFx12_ASAP7_75t_R $x $y]
    [$mid findITerm A] connect $input_net
    set mid_net [odb::dbNet_create $block ${name}_midnet$::mid_index]
    $mid_net setSigType CLOCK
    [$mid findITerm Y] connect $mid_net
    incr ::mid_index
    build_leaf_level $name $mid_net $part
  }
}

# Sinks of the schedule below an instance of a branch
proc subtree_sinks {name inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set child [$iterm getInst]
    if {[regexp "^${name}_(mid|leaf|pad)\\d+\$" [$child getName]]} {
      lappend sinks {*}[subtree_sinks $name $child]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Subtrees of a clustered branch that come earlier than their latest
# sibling are slowed by a delay buffer in front of them, about 18 ps
# (BUFx2) or 25 ps (BUFx4) at SS, until all siblings are within 10 ps.
# Returns the number of buffers added; pads are numbered from 100 up,
# apart from the head's.
proc balance_subtrees {name} {
  set block [ord::get_db_block]
  if {![info exists ::subtree_pads($name)]} {
    set ::subtree_pads($name) 100
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp "^${name}_(stage|mid)\\d+\$" [$inst getName]]} continue
    set children {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp "^${name}_(mid|leaf|pad)\\d+\$" [[$iterm getInst] getName]]} {
        lappend children [list $iterm [mean_arrival [subtree_sinks $name [$iterm getInst]]]]
      }
    }
    if {[llength $children] < 2} continue
    set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    foreach child $children {
      lassign $child iterm arrival
      set gap [expr {$latest - $arrival}]
      if {$gap <= 10.0} continue
      set master [expr {$gap > 30.0 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      insert_delay [[$iterm getInst] findITerm A] ${name}_pad$::subtree_pads($name) $master
      incr ::subtree_pads($name)
      incr added
    }
  }
  return $added
}

# Nets of a clock tree below a root net, through buffers, each with its
# driver's location
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend found [list [$output getNet] $output]
      lappend pending [$output getNet]
    }
  }
  return $found
}

# Estimated delay of a branch chain, in ps a um at SS, and of its head and
# leaf together, from the chains of run T9. The leaf of the FIFO read
# clocks drove 55 fF and took 83 ps, so the fixed part allows for that.
set chain_ps_per_um   0.60
set chain_fixed_ps    80.0

# The tree net nearest the sinks from which a chain can still reach the
# target, as {net location arrival}, or nothing when no net can
proc tree_tap {nets sinks target} {
  global chain_ps_per_um chain_fixed_ps
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centroid $sinks] sink_x sink_y
  set best {}
  foreach item $nets {
    lassign $item net output
    lassign [[$output getInst] getLocation] x y
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($units)}]
    set arrival [get_property [get_pins [iterm_name $output]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set estimate [expr {$arrival + $chain_fixed_ps + $chain_ps_per_um * $distance}]
    if {$estimate > $target - 5} continue
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $net [list $x $y] $arrival $distance]
    }
  }
  return [lrange $best 0 2]
}

# Takes a branch's chain out, leaving its sinks unconnected
proc remove_branch {name sinks} {
  set block [ord::get_db_block]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_(stage|leaf|mid|pad)\\d+\$" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[regexp "^${name}_(net|leafnet|midnet|pad\\d+_net)\\d*\$" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Puts a delay buffer in front of a pin, beside its instance
proc insert_delay {iterm name master} {
  set block [ord::get_db_block]
  set source_net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set pad [make_buffer $name $master $x $y]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $iterm disconnect
  [$pad findITerm A] connect $source_net
  [$pad findITerm Y] connect $pad_net
  $iterm connect $pad_net
}

# Slows a branch by a delay buffer at its head
proc pad_branch {name pad_index master} {
  set head [[ord::get_db_block] findInst ${name}_stage0]
  insert_delay [$head findITerm A] ${name}_pad$pad_index $master
}

# Branches of the schedule: name, measured pins, driven pins, offset. A
# lane is measured at its clock pin and driven at its root gate.
proc schedule_branches {groups} {
  set block [ord::get_db_block]
  set branches {}
  dict for {group entry} $groups {
    set kind [dict get $entry branch]
    if {$kind eq "none"} continue
    set measured [schedule_iterms [dict get $entry pins]]
    if {![llength $measured]} {
      flow_error "schedule group $group matches no pin"
    }
    if {$kind eq "group"} {
      lappend branches [list $group $measured $measured [dict get $entry offset]]
      continue
    }
    foreach iterm $measured {
      set driven $iterm
      if {$kind eq "trunk"} {
        regexp {u_lane_([0-9]+)} [iterm_name $iterm] -> lane
        set driven [[$block findInst u_root_gate_$lane.u_icg] findITerm CLK]
      }
      set name [string map {. _ / _} [[$iterm getInst] getName]]
      lappend branches [list ${group}_$name [list $iterm] [list $driven] [dict get $entry offset]]
    }
  }
  return $branches
}

# Spine trunk: a BUFx24 on each side of the middle of the spine, then one
# BUFx24 a lane column, nearest the middle first, each feeding the next and
# the root gates of its column. With one BUFx24 a side driving its four root
# gates along 100 um, the far lanes came out 36 ps later after routing than
# on the estimate (run T12). A chain fed from the west end reached the far
# column three stages (about 150 ps at SS) after the near one.
proc build_trunk {source_net gates corridor_y centre_x} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sides {}
  foreach iterm $gates {
    lassign [$iterm getAvgXY] ok x y
    dict lappend sides [expr {$x < $centre_x ? "west" : "east"}] $iterm
  }
  foreach side {west east} {
    if {![dict exists $sides $side]} continue
    set x [expr {$side eq "west" ? $centre_x - 1500 : $centre_x + 1500}]
    set node [make_buffer spine_trunk_$side BUFx24_ASAP7_75t_R $x $corridor_y]
    [$node findITerm A] connect $source_net
    set net [odb::dbNet_create $block spine_trunk_net_$side]
    $net setSigType CLOCK
    [$node findITerm Y] connect $net

    # Lane columns, nearest the middle first
    set columns {}
    foreach iterm [dict get $sides $side] {
      lassign [$iterm getAvgXY] ok gate_x gate_y
      dict lappend columns [expr {round($gate_x / (5.0 * $units))}] $iterm
    }
    set ordered [lsort -integer -index 0 [lmap key [dict keys $columns] {list [expr {abs($key * 5 * $units - $centre_x)}] $key}]]
    set index 0
    foreach item $ordered {
      set column [dict get $columns [lindex $item 1]]
      lassign [centroid $column] column_x column_y
      set tap [make_buffer spine_trunk_${side}_$index BUFx24_ASAP7_75t_R $column_x $corridor_y]
      [$tap findITerm A] connect $net
      set net [odb::dbNet_create $block spine_trunk_net_${side}_$index]
      $net setSigType CLOCK
      [$tap findITerm Y] connect $net
      foreach iterm $column {
        $iterm connect $net
      }
      incr index
    }
  }
}

# Slows a branch by one delay buffer: at the head of its chain, or for a
# tap of the trunk in front of the root gate
proc slow_branch {name driven pad_index master} {
  set head [[ord::get_db_block] findInst ${name}_stage0]
  if {$head ne "NULL"} {
    insert_delay [$head findITerm A] ${name}_pad$pad_index $master
    return
  }
  foreach iterm $driven {
    insert_delay $iterm ${name}_pad$pad_index $master
  }
}

# Error of each branch against its target, in ps (positive when early).
# The target is the offset from the mean of its domain's ordinary
# registers, less the clock tree inside a lane, which the lane's view gives.
proc clock_root {mux} {
  return [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
}

proc domain_of {name} {
  return [expr {[string match fifo_write* $name] ? "sym" : "core"}]
}

proc domain_means {} {
  return [list \
    core [mean_arrival [ordinary_registers [clock_root u_clk_mux_core.u_mux]]] \
    sym  [mean_arrival [ordinary_registers [clock_root u_clk_mux_sym.u_mux]]]]
}

proc schedule_errors {branches lane_liberty} {
  set means [domain_means]
  set insertion [block_insertion $lane_liberty clk_lane]
  set errors {}
  foreach branch $branches {
    lassign $branch name measured driven offset
    set target [expr {[dict get $means [domain_of $name]] + $offset}]
    if {[string match lanes_* $name]} {
      set target [expr {$target - $insertion}]
    }
    dict set errors $name [expr {$target - [mean_arrival $measured]}]
  }
  return $errors
}

proc report_schedule {title branches lane_liberty} {
  set means [domain_means]
  puts [format "Schedule, %s: clk_core mean %.1f ps, clk_sym mean %.1f ps" $title \
    [dict get $means core] [dict get $means sym]]
  dict for {name error} [schedule_errors $branches $lane_liberty] {
    puts [format "  %-40s %+7.1f ps to its target" $name $error]
  }
}

# ---------------------------------------------------------------------------
# Arrival dump
# ---------------------------------------------------------------------------

# Writes one line per clock pin of the schedule: group, pin, corner, offset,
# arrival, and the clock tree delay inside a block (the lane's, from its
# view). The ordinary registers form the reference group.
proc write_schedule_arrivals {file corner reference_iterms block_liberty} {
  global schedule_groups
  set channel [open $file a]
  set listed {}
  dict for {group entry} $schedule_groups {
    set internal 0.0
    if {$group eq "lanes"} {
      set internal [block_insertion $block_liberty clk_lane]
    }
    foreach iterm [schedule_iterms [dict get $entry pins]] {
      puts $channel [format "%s\t%s\t%s\t%d\t%.1f\t%.1f" $group [iterm_name $iterm] $corner \
        [dict get $entry offset] [clock_arrival $iterm] $internal]
      dict set listed [iterm_name $iterm] 1
    }
  }
  foreach iterm $reference_iterms {
    if {[dict exists $listed [iterm_name $iterm]]} continue
    puts $channel [format "%s\t%s\t%s\t%d\t%.1f\t%.1f" ordinary [iterm_name $iterm] $corner 0 \
      [clock_arrival $iterm] 0.0]
  }
  close $channel
}
