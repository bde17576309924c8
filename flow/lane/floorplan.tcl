# ---------------------------------------------------------------------------
# floorplan.tcl
# Lane outline, pins, taps and scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

read_platform {SS FF}
read_verilog $build_dir/1_synth.v
link_design $design
set_layer_parasitics
read_constraints [design_entry {flow sdc}]

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Each DFFHQNx<n> grows to its SDFHx<n> twin
set cell_area 0.0
set scan_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_} [$master getName] -> drive]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}
set core_area [expr {($cell_area + $scan_area) * $floorplan_growth / $floorplan_utilization}]

lassign $core_margins margin_left margin_bottom margin_right margin_top
set rows        [expr {int(($die_height - $margin_bottom - $margin_top) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$core_area / $core_height}]
set die_width   [expr {ceil(($core_width + $margin_left + $margin_right) / $die_width_step) * $die_width_step}]
set core_right  [expr {$margin_left + floor(($die_width - $margin_left - $margin_right) / $site_width) * $site_width}]

puts [format "Floorplan: cells %.1f um2, %d flops, scan %.1f um2, core %.1f um2" \
  $cell_area $flops $scan_area $core_area]
puts [format "Floorplan: die %.3f x %.3f um, %d rows" $die_width $die_height $rows]

# Synthesis buffers are rebuilt by repair after placement
remove_buffers

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom $core_right [expr {$margin_bottom + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

dict for {side plan} $pin_plan {
  set layer [dict get $plan layer]
  set names [ports_in_order [dict get $plan ports]]
  if {$side in {north south}} {
    set edge_length $die_width
  } else {
    set edge_length $die_height
  }

  # Fixed pitch, where the pins face the pins of a neighbour
  if {[dict exists $plan pitch]} {
    set position [dict get $plan start]
    foreach name $names {
      place_edge_pin $name $side $layer $position
      set position [expr {$position + [dict get $plan pitch]}]
    }
    continue
  }

  # Even spread on tracks, with the center pins in the middle slot
  set center {}
  if {[dict exists $plan center]} {
    set center [ports_in_order [dict get $plan center]]
  }
  set middle [expr {([llength $names] + 1) / 2}]
  set ordered [concat [lrange $names 0 [expr {$middle - 1}]] $center [lrange $names $middle end]]
  spread_pins $side $pin_corner_keepout [expr {$edge_length - $pin_corner_keepout}] $ordered
}

# Every signal port must have been placed by the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    flow_error "port [$bterm getName] is in no pin group"
  }
}

# ---------------------------------------------------------------------------
# Taps and ties
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
repair_ties

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

swap_scan_flops $scan_enable $scan_exclude

report_design_area
save_checkpoint 2_floorplan
