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
# Clock mux
# ---------------------------------------------------------------------------

# The clk_core mux is moved to the middle of the spine, above the clock
# pins, where the trunk to the lanes and the branches start. Placed among
# the west strip's logic, it left the far lanes 300 um of chain away, and
# at the west end of the spine the far lanes were still 80 ps late and the
# mux, the branch roots and the delay buffers crowded the window registers
# (the top back-end record, run T7). From the middle, the tree to the west
# strip is the longest path, and the tree is the one part that needs no
# delay of its own to meet the schedule. The mux is moved before the port
# nets are repaired, so that the repeaters of the clk_core port net stand
# between the pin and the mux, and it is fixed, because the tree builder
# moves the driver of a clock net to the middle of its sinks.
set lower_lane [[$block findInst u_lane_0] getBBox]
set upper_lane [[$block findInst u_lane_4] getBBox]
set lower_bank [[$block findInst u_coef_bank_0.u_ram] getBBox]
set east_lane [[$block findInst u_lane_3] getBBox]
set spine_y [expr {([$lower_lane yMax] + [$upper_lane yMin]) / 2}]
set spine_west [$lower_bank xMin]
set spine_centre [expr {([$lower_bank xMin] + [$east_lane xMax]) / 2}]
set mux [$block findInst u_clk_mux_core.u_mux]
$mux setLocation $spine_centre [expr {$spine_y - 1000}]
# Its select inverter goes with it: left where the placer put it, the
# test_mode net and the inverted select spanned 140 um each and reached the
# mux with 650 ps and 350 ps slews at SS (the top's sign-off, run T9).
[$block findInst u_clk_mux_core.u_select_inv] setLocation [expr {$spine_centre - 2000}] [expr {$spine_y - 1000}]
detailed_placement -max_displacement $legalise_displacement
$mux setPlacementStatus FIRM
lassign [$mux getLocation] mux_x mux_y
puts [format "Clock mux at (%.3f %.3f)" [expr {$mux_x / double($units)}] [expr {$mux_y / double($units)}]]

# Fixed buffer between a clock net and its loads
proc buffer_clock_loads {net buffer buffered_name} {
  set buffered_net [odb::dbNet_create [ord::get_db_block] $buffered_name]
  $buffered_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  global_connect
  detailed_placement -max_displacement $::legalise_displacement
  $buffer setPlacementStatus FIRM
}

# The clk_core port drives its wire to the mux through a buffer at the pin.
# Driven by the port alone, the 140 um wire took 70 ps and gave the mux a
# 91 ps slew, and the mux then took 86 ps.
set pin_box [[$block findBTerm clk_core] getBBox]
set port_buffer [make_buffer clk_core_pin_buffer BUFx16f_ASAP7_75t_R [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + 1000}]]
buffer_clock_loads [[$block findBTerm clk_core] getNet] $port_buffer clk_core_buffered

# ---------------------------------------------------------------------------
# Port buffers and scan enable
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Case analysis holds the scan enable and test_mode in both modes, so both
# are released for one repair, which builds their buffer trees. Held, the
# test_mode net to the two clock muxes stayed one unbuffered wire.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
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

# The register tree hangs on a buffer of its own beside the mux, fixed
# like the mux, so that the mux drives only short wires to this buffer, the
# branch root and the trunk. When the tree builder moved the mux to the
# west strip, the trunk's 30 fF wire back to the spine took the mux to
# 207 ps with a 317 ps slew at SS.
set tree_hub [make_buffer core_tree_hub BUFx24_ASAP7_75t_R [expr {$mux_x - 1500}] $mux_y]
buffer_clock_loads $core_root $tree_hub core_tree_hub_net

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

# The branches are tuned on estimates that match the routed clock nets.
# The tree is built with the clock wires estimated on M5 (above), but it
# routes on M4 to M7, and on the clock stage's database of run T11 the mean
# of the ordinary registers read 529.6 ps at SS with M5, 495.5 ps with M6
# and 479.5 ps with M7, against 498.0 ps on the routed extraction. Tuned
# with M5, every branch of clk_core came out 10 to 29 ps late after
# routing, because the tree came out faster than the estimate and the
# branches did not; with M6 the banks read within 12 ps of their routed
# arrivals.
set_wire_rc -clock -layer M6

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

# A branch far from the mux starts from a net of the register tree where
# the tree passes near its sinks, if that net is early enough for the
# branch's target (tree_tap). From the branch root in the middle of the
# spine, the FIFO read clocks in the west strip were 84 ps and the beam
# table 46 ps late, and delaying the whole tree for them took the mean to
# 586 ps at SS, against the 600 ps limit (run T9, first clock stage).
measure
set tree_means [domain_means]
set taps [dict create core [tree_nets $core_root] sym [tree_nets $sym_root]]

# The trunk hangs on the mux itself, which saves the lanes a stage, since
# the lanes' own trees make them the latest sinks. The other branches hang
# on the branch root or on a tap of the tree.
proc tap_branch {name driven target} {
  global branch_roots taps corridor
  set domain [domain_of $name]
  lassign [dict get $branch_roots $domain] net location
  set tap [tree_tap [dict get $taps $domain] $driven $target]
  if {[llength $tap]} {
    lassign $tap net location arrival
    puts [format "Schedule: %s starts from tree net %s (%.1f ps) for a target of %.1f ps" \
      $name [$net getName] $arrival $target]
  }
  build_branch $name $net $location $driven $corridor
}

set trunk_gates {}
foreach branch $branches {
  lassign $branch name measured driven offset
  if {[string match lanes_* $name]} {
    lappend trunk_gates {*}$driven
    continue
  }
  tap_branch $name $driven [expr {[dict get $tree_means [domain_of $name]] + $offset}]
}
build_trunk $core_root $trunk_gates $spine_y $spine_centre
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

# The chain estimate is rough, so a branch that came out late is built
# again from a tap chosen for a target earlier by its lateness and 10 ps.
# In the first clock stage of run T9 the FIFO read clocks came out 78 ps
# late from the tap that the estimate chose.
for {set round 0} {$round < 2} {incr round} {
  set rebuilt 0
  set errors [branch_errors]
  foreach branch $branches {
    lassign $branch name measured driven offset
    if {[string match lanes_* $name]} continue
    set error [dict get $errors $name]
    if {$error >= -$branch_tolerance} continue
    remove_branch $name $driven
    set target [expr {[dict get $tree_means [domain_of $name]] + $offset + $error - 10.0}]
    tap_branch $name $driven $target
    incr rebuilt
  }
  if {!$rebuilt} break
  global_connect
  detailed_placement -max_displacement $legalise_displacement
  measure
  report_branches "late branches built again, round $round"
}

# The subtrees of the clustered branches (the output registers and the
# accumulator) are brought level with each other before the branches are
# tuned as a whole. In the clock stage trials of run T14, the output
# registers' leaves spread over 41 ps on the estimate without it (480 to
# 521 ps), and over 15.5 ps with it.
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach branch $branches {
    if {[llength [lindex $branch 2]] > 30} {
      incr added [balance_subtrees [lindex $branch 0]]
    }
  }
  puts "Schedule: $added delay buffers level the subtrees, round $round"
  if {!$added} break
  global_connect
  detailed_placement -max_displacement $legalise_displacement
  measure
}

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
# 25 ps each at SS, and its leaf drivers are sized for the last few ps. A
# delay buffer that leaves its branch further from its target than
# before comes out again, and the branch gets no more; so does one that
# leaves a clustered branch late by more than the tolerance. In front of a
# BUFx24 head a BUFx2 gave 32 ps and left the output registers 15.1 ps
# late (run T14, clock stage trial), while the port skew of run T13 was
# set by the latest of them; the leaf sizes then take them later. Applied
# to every branch, the rule took the coefficient banks up to 11.7 ps late
# and the mean 5.8 ps later in the same trial.
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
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
}
set pad_count 0
set settled {}
set clustered {}
foreach branch $branches {
  dict set clustered [lindex $branch 0] [expr {[llength [lindex $branch 2]] > 30}]
}
for {set round 0} {$round < 12} {incr round} {
  set padded {}
  dict for {name error} [branch_errors] {
    if {$error <= 15 || [dict exists $settled $name]} continue
    set master [expr {$error > 50 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set pads {}
    foreach branch $branches {
      if {[lindex $branch 0] eq $name} {
        slow_branch $name [lindex $branch 2] $pad_count $master
        foreach inst [[ord::get_db_block] getInsts] {
          if {[regexp "^${name}_pad$pad_count\$" [$inst getName]]} {
            lappend pads [$inst getName]
          }
        }
      }
    }
    dict set padded $name [list $error $pads]
    incr pad_count
  }
  if {![dict size $padded]} break
  global_connect
  detailed_placement -max_displacement $legalise_displacement
  measure
  set errors [branch_errors]
  set removed 0
  dict for {name entry} $padded {
    lassign $entry before pads
    set after [dict get $errors $name]
    if {abs($after) > abs($before) || ([dict get $clustered $name] && $after < -$branch_tolerance)} {
      foreach pad $pads {
        remove_delay $pad
      }
      dict set settled $name 1
      incr removed
    }
  }
  if {$removed} {
    global_connect
    detailed_placement -max_displacement $legalise_displacement
    measure
  }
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

set leaf_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# A clustered branch has all its leaf drivers tried at one size, from
# BUFx6f up, the smallest that keeps 20 clock pins within the slew limit
proc branch_leaves {name sinks} {
  if {[llength $sinks] <= 30} {
    set leaf [branch_leaf $name]
    return [expr {$leaf eq "" ? {} : [list $leaf]}]
  }
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${name}_leaf\\d+\$" [$inst getName]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}
proc leaf_size_allowed {sinks size} {
  return [expr {[llength $sinks] <= 30 || [lsearch -exact {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R} $size] < 0}]
}
set trials {}
foreach size $leaf_sizes {
  foreach branch $branches {
    set driven [lindex $branch 2]
    if {![leaf_size_allowed $driven $size]} continue
    foreach leaf [branch_leaves [lindex $branch 0] $driven] {
      $leaf swapMaster [[ord::get_db] findMaster $size]
    }
  }
  measure
  set errors [branch_errors]
  foreach branch $branches {
    set name [lindex $branch 0]
    if {[leaf_size_allowed [lindex $branch 2] $size]} {
      dict set trials $name $size [dict get $errors $name]
    }
  }
}
foreach branch $branches {
  set name [lindex $branch 0]
  set leaves [branch_leaves $name [lindex $branch 2]]
  if {![llength $leaves]} continue
  set best {}
  dict for {size error} [dict get $trials $name] {
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $size $error]
    }
  }
  foreach leaf $leaves {
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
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

report_clock_tree $build_dir/reports/5_cts_tree.rpt {SS FF}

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

close_stage cts 5_cts
