# ---------------------------------------------------------------------------
# cts.tcl
# Top clock tree to the skew schedule, then repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] .. .. scripts skew_schedule.tcl]

open_top_checkpoint 4_place
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy data

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Port buffers and scan enable
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Case analysis holds the scan enable in both modes, so it is released for
# one repair, which builds its buffer tree.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]
global_connect
detailed_placement -max_displacement $legalise_displacement

# ---------------------------------------------------------------------------
# Scheduled sinks off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree, so every scheduled
# sink is disconnected here and hung on a branch of its own after the tree.
set core_root [clock_root u_clk_mux_core.u_mux]
set sym_root  [clock_root u_clk_mux_sym.u_mux]

set branches [concat [schedule_branches $schedule_groups] [schedule_branches $symbol_branch]]

foreach branch $branches {
  foreach iterm [lindex $branch 2] {
    $iterm disconnect
  }
}
puts "Schedule: [llength $branches] branches taken off the tree"

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

# The clk_core mux is moved to the west end of the spine, where the trunk
# to the lanes and the branches to the banks start. Placed among the
# west strip's logic, it left the far lanes 300 um of chain away.
set lower_lane [[$block findInst u_lane_0] getBBox]
set upper_lane [[$block findInst u_lane_4] getBBox]
set lower_bank [[$block findInst u_coef_bank_0.u_ram] getBBox]
set spine_y [expr {([$lower_lane yMax] + [$upper_lane yMin]) / 2}]
set spine_west [$lower_bank xMin]
set mux [$block findInst u_clk_mux_core.u_mux]
$mux setLocation [expr {$spine_west + 2000}] [expr {$spine_y - 1000}]

# The repeaters that placement put on the clk_core port net are spread
# evenly between the pin and the mux's new place.
set pin_box [[$block findBTerm clk_core] getBBox]
set repeaters {}
set net [[$block findBTerm clk_core] getNet]
while {1} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend repeaters $next
  set net [[$next findITerm Y] getNet]
}
lassign [$mux getLocation] mux_x mux_y
set count [llength $repeaters]
for {set i 0} {$i < $count} {incr i} {
  set fraction [expr {($i + 1.0) / ($count + 1)}]
  [lindex $repeaters $i] setLocation \
    [expr {round([$pin_box xMin] + $fraction * ($mux_x - [$pin_box xMin]))}] \
    [expr {round([$pin_box yMax] + $fraction * ($mux_y - [$pin_box yMax]))}]
}
puts "Clock mux moved to the spine, with $count repeaters on the clk_core port net"
detailed_placement -max_displacement $legalise_displacement

# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers, while the tree routes on M4 and above (19 ohm/um on M5).
set_wire_rc -clock -layer M5

# Large clusters and strong buffers keep the tree to four levels. With the
# lane flow's clusters of 24 and BUFx12 it took seven, and 500 ps at SS.
set tree_buffers {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
unset_dont_use [get_lib_cells $tree_buffers]

clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

global_connect
detailed_placement -max_displacement $legalise_displacement

# ---------------------------------------------------------------------------
# Branches to the schedule
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Arrivals are tuned without the OCV derates, which would stretch every
# offset by 5% of the latency.
proc measure {} {
  estimate_parasitics -placement
  unset_timing_derate
  sta::worst_slack_cmd max
}

# The chains to the spine and the east strip run along the spine, between
# the lower and the upper lane row.
set corridor [list $spine_y $spine_west [$lower_lane xMax]]

# The branch heads hang on a buffer of their own beside each clock mux.
# On the mux output itself their 40 fF slowed the whole tree by 200 ps,
# since the mux is an AO22x2.
set branch_roots {}
foreach {domain mux root} [list core u_clk_mux_core.u_mux $core_root sym u_clk_mux_sym.u_mux $sym_root] {
  lassign [[$block findInst $mux] getLocation] x y
  set driver [make_buffer ${domain}_branch_root BUFx24_ASAP7_75t_R $x $y]
  [$driver findITerm A] connect $root
  set net [odb::dbNet_create $block ${domain}_branch_root_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  dict set branch_roots $domain [list $net [list $x $y]]
}

# The trunk hangs on the mux itself, which saves the lanes a stage. The
# other branches hang on the branch root.
set trunk_gates {}
foreach branch $branches {
  lassign $branch name measured driven offset
  if {[string match lanes_* $name]} {
    lappend trunk_gates {*}$driven
    continue
  }
  lassign [dict get $branch_roots [expr {[string match fifo_write* $name] ? "sym" : "core"}]] net location
  build_branch $name $net $location $driven $corridor
}
build_trunk $core_root $trunk_gates $spine_y
global_connect
detailed_placement -max_displacement $legalise_displacement
measure

proc branch_errors {} {
  global branches lane_libs
  return [schedule_errors $branches [dict get $lane_libs SS]]
}

proc report_branches {title} {
  global branches lane_libs
  report_schedule $title $branches [dict get $lane_libs SS]
}
report_branches "branches built"

# A branch can only be slowed down, so a tree whose branches cannot reach
# their targets is delayed at its root, up to a mean of 580 ps. That keeps
# 20 ps below the 600 ps insertion limit for what routing adds.
set mean_limit 580.0
proc tree_root_input {root} {
  global branches
  set heads {}
  foreach branch $branches {
    lappend heads "[lindex $branch 0]_*"
  }
  lappend heads *_branch_root spine_trunk_*
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![matches_any $heads [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  flow_error "no tree root buffer on [$root getName]"
}

foreach domain {core sym} {
  set root [expr {$domain eq "core" ? $core_root : $sym_root}]
  set pads 0
  for {set round 0} {$round < 30} {incr round} {
    set mean [dict get [domain_means] $domain]
    set late {}
    dict for {name error} [branch_errors] {
      if {[domain_of $name] eq $domain && $error < $branch_tolerance && $mean - $error < $mean_limit} {
        lappend late $error
      }
    }
    if {![llength $late] || $mean > $mean_limit - 25} break
    insert_delay [tree_root_input $root] ${domain}_tree_pad$pads BUFx4_ASAP7_75t_R
    incr pads
    measure
  }
  puts "Schedule: $pads delay buffers at the root of the $domain tree"
}

# Each early branch is then slowed by delay buffers at its head, about
# 25 ps each at SS, and its leaf driver is sized for the last few ps.
set pad_count 0
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  dict for {name error} [branch_errors] {
    if {$error <= 15} continue
    set master [expr {$error > 50 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    foreach branch $branches {
      if {[lindex $branch 0] eq $name} {
        slow_branch $name [lindex $branch 2] $pad_count $master
      }
    }
    incr pad_count
    set changed 1
  }
  if {!$changed} break
  global_connect
  detailed_placement -max_displacement $legalise_displacement
  measure
}

# Leaf sizes are tried for all branches at once, because each changes
# only its own branch's arrival.
proc branch_leaf {name} {
  set block [ord::get_db_block]
  set last {}
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_stage(\\d+)\$" [$inst getName] -> index]} {
      if {$last eq "" || $index > [lindex $last 0]} {
        set last [list $index $inst]
      }
    }
  }
  return [lindex $last 1]
}

set leaf_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set trials {}
foreach size $leaf_sizes {
  foreach branch $branches {
    set leaf [branch_leaf [lindex $branch 0]]
    if {$leaf ne "" && [llength [lindex $branch 2]] <= 30} {
      $leaf swapMaster [[ord::get_db] findMaster $size]
    }
  }
  measure
  dict for {name error} [branch_errors] {
    dict set trials $name $size $error
  }
}
foreach branch $branches {
  set name [lindex $branch 0]
  if {[branch_leaf $name] eq "" || [llength [lindex $branch 2]] > 30} {
    continue
  }
  set best {}
  dict for {size error} [dict get $trials $name] {
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $size $error]
    }
  }
  [branch_leaf $name] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
global_connect
detailed_placement -max_displacement $legalise_displacement
measure
report_branches "after $pad_count delay buffers"

# ---------------------------------------------------------------------------
# Propagated clock
# ---------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the port budgets count
# from the register nearest the mean arrival.
estimate_parasitics -placement
read_constraints [design_entry {flow sdc}]

set tree_report $build_dir/reports/5_cts_tree.rpt
file delete $tree_report
foreach corner {SS FF} {
  tee -quiet -append -file $tree_report [list report_clock_latency -scenes $corner -digits 1]
  tee -quiet -append -file $tree_report [list report_clock_skew -scenes $corner -digits 1]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

unset_dont_use [get_lib_cells -quiet *_ASAP7_75t_SL]
apply_vt_policy timing

# Hold is left to the routed database. Repaired here, 3,345 endpoints at
# the lane pins took hold buffers into the spine until legalisation failed.
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
global_connect
detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
check_stage cts 1
report_stage 5_cts
save_checkpoint 5_cts
