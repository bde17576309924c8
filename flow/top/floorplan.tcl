# ---------------------------------------------------------------------------
# floorplan.tcl
# Top outline, lane array, macros, pins, taps and scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

read_platform {SS FF}
read_macro_views {SS FF}
read_verilog $build_dir/1_synth.v
link_design $design
set_layer_parasitics
read_constraints [design_entry {flow sdc}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Synthesis buffers are rebuilt by repair after placement
remove_buffers

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Largest position at or below value on a grid of pitch from offset
proc snap_down {value pitch {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$flops * ([master_area [$db findMaster SDFHx1_ASAP7_75t_R]] -
                               [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]])}]
set grown_area [expr {($cell_area + $scan_area) * $floorplan_growth}]

lassign $core_margins margin_left margin_bottom margin_right margin_top
lassign $die_size die_width die_height
set core_left   $margin_left
set core_bottom $margin_bottom
set core_right  [expr {$die_width - $margin_right}]
set core_top    [expr {$die_height - $margin_top}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set rows        [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs([snap_down $core_width $site_width] - $core_width) > 1e-6} {
  flow_error [format "core %.3f x %.3f um is not a whole number of rows and sites" $core_width $core_height]
}
set planned_utilization [expr {($grown_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.1f um2 (%d flops, scan %.1f um2, grown %.1f um2), macros %.1f um2" \
  $cell_area $flops $scan_area $grown_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows [expr {100 * $planned_utilization}]]
if {abs($planned_utilization - $floorplan_utilization) > $utilization_tolerance} {
  flow_error [format "planned utilization %.1f%% is outside %.0f%% +/- %.0f%%" [expr {100 * $planned_utilization}] \
    [expr {100 * $floorplan_utilization}] [expr {100 * $utilization_tolerance}]]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------

proc planned_orientation {name} {
  dict for {pattern orientation} $::macro_orientations {
    if {[string match $pattern $name]} {
      return $orientation
    }
  }
  flow_error "macro $name has no planned orientation"
}

proc place_macro_at {inst x y} {
  $inst setOrient [planned_orientation [$inst getName]]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-24s %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set lanes [macros_of $lane_module]
set banks [macros_of fakeram_256x128]
lassign [master_size $lane_module] lane_width lane_height
lassign [master_size fakeram_256x128] bank_width bank_height
if {[llength $lanes] != 2 * $array_columns || [llength $banks] != [llength $lanes]} {
  flow_error "expected [expr {2 * $array_columns}] lanes and banks, found [llength $lanes] and [llength $banks]"
}
if {abs($lane_height - $bank_height) > 1e-6} {
  flow_error "lane height $lane_height differs from the bank height $bank_height"
}

# Rows of the array. Lane pins on M4 lie 0.060 um above a multiple of the
# pitch, so a mirrored row starts half a pitch off to keep them on tracks.
set upper_y [snap_down [expr {$core_top - $lane_height}] $macro_pitch [expr {$macro_pitch / 2}]]
set lower_y [snap_down [expr {$upper_y - $spine_height - $lane_height}] $macro_pitch]
set spine_bottom [expr {$lower_y + $lane_height}]
set spine_top    $upper_y
if {$lower_y - $core_bottom < $south_strip_min} {
  flow_error [format "south strip of %.1f um is under %.1f um" [expr {$lower_y - $core_bottom}] $south_strip_min]
}

# Columns from the east strip westwards. Lane k stands in column k mod 4 of
# the lower row for k < 4 and of the upper row otherwise.
set column_right [expr {$core_right - $east_strip}]
set column_x {}
for {set column [expr {$array_columns - 1}]} {$column >= 0} {incr column -1} {
  set lane_x [snap_down [expr {$column_right - $lane_width}] $macro_pitch]
  set bank_x [expr {$lane_x - $coef_gap - $bank_width}]
  set column_x [linsert $column_x 0 [list $bank_x $lane_x]]
  set column_right [expr {$bank_x - $lane_gap}]
}
set array_left [lindex $column_x 0 0]
set array_right [expr {[lindex $column_x end 1] + $lane_width}]
if {$array_left - $core_left < $west_strip_min} {
  flow_error [format "west strip of %.1f um is under %.1f um" [expr {$array_left - $core_left}] $west_strip_min]
}

# Channels between partitions, as placed
set channels [list spine [expr {$spine_top - $spine_bottom}]]
for {set column 0} {$column < $array_columns} {incr column} {
  lassign [lindex $column_x $column] bank_x lane_x
  lappend channels "bank to lane $column" [expr {$lane_x - $bank_x - $bank_width}]
  if {$column > 0} {
    lappend channels "lane to bank $column" [expr {$bank_x - [lindex $column_x $column-1 1] - $lane_width}]
  }
}
foreach {name width} $channels {
  if {$width > $max_channel} {
    flow_error [format "the %s channel of %.3f um is wider than %.3f um" $name $width $max_channel]
  }
}

foreach lane $lanes bank $banks {
  regexp {([0-9]+)} [$lane getName] -> index
  lassign [lindex $column_x [expr {$index % $array_columns}]] bank_x lane_x
  set row_y [expr {$index < $array_columns ? $lower_y : $upper_y}]
  place_macro_at $bank $bank_x $row_y
  place_macro_at $lane $lane_x $row_y
}

# FIFO macros stacked by the symbol pins, centred on the spine
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set fifos [macros_of fakeregfile_64x64]
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set stack_height [expr {[llength $fifos] * $fifo_height + ([llength $fifos] - 1) * $fifo_gap}]
set fifo_x [expr {$core_left + $fifo_offset}]
set fifo_y [snap_down [expr {$spine_centre - $stack_height / 2}] $macro_pitch]
set fifo_bottom $fifo_y

# Each FIFO stands a whole number of M4 pitches above the one below, so that
# the pins of both lie on tracks. With a step of 28 + 1.08 um the upper
# FIFO's 210 pins were all 8 nm off the tracks, the only off-track pins of
# any macro, and the first detailed route of run T9 found 116 rect-only
# markers on M4.
set fifo_step [expr {ceil(($fifo_height + $fifo_gap) / $macro_pitch - 1e-9) * $macro_pitch}]
foreach fifo $fifos {
  place_macro_at $fifo $fifo_x $fifo_y
  set fifo_top [expr {$fifo_y + $fifo_height}]
  set fifo_y [expr {$fifo_y + $fifo_step}]
}

# Beam table beside the window registers at the west end of the spine
set table [lindex [macros_of fakeram7_64x256] 0]
lassign [master_size fakeram7_64x256] table_width table_height
set table_x [expr {$array_left - $table_offset - $table_width}]
set table_y [snap_down [expr {$spine_centre - $table_height / 2}] $macro_pitch]
place_macro_at $table $table_x $table_y

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

proc hard_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

lassign $macro_halo halo_x halo_y

# Lanes, and the channels between a bank and its lane and between a lane
# and the next bank: no cell has a place there.
foreach row_y [list $lower_y $upper_y] {
  set row_top [expr {$row_y + $lane_height}]
  foreach column $column_x {
    lassign $column bank_x lane_x
    hard_blockage [expr {$bank_x + $bank_width}] $row_y [expr {$lane_x + $lane_width}] $row_top
  }
  for {set column 1} {$column < $array_columns} {incr column} {
    set previous_right [expr {[lindex $column_x [expr {$column - 1}] 1] + $lane_width}]
    hard_blockage $previous_right $row_y [lindex $column_x $column 0] $row_top
  }
}
if {[llength $fifos] > 1} {
  hard_blockage $fifo_x $fifo_bottom [expr {$fifo_x + $fifo_width}] $fifo_top
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Symbol interface beside the FIFO macros, with its clock and reset in the
# middle of the group
set data_pins [ports_in_order {s_axis_tdata*}]
set symbol_pins [concat [lrange $data_pins 0 63] [ports_in_order {clk_sym rst_sym_n}] \
  [lrange $data_pins 64 end] [ports_in_order {s_axis_tvalid s_axis_tlast s_axis_tready}]]
spread_pins west [expr {$fifo_bottom - 10.0}] [expr {$fifo_top + 10.0}] $symbol_pins

# Samples along the east strip, over the height of the array
spread_pins east $lower_y [expr {$upper_y + $lane_height}] [ports_in_order {smp_data* smp_valid}]

# The top's own chains: the clk_sym chain by the symbol interface at the
# west end of the south edge, the clk_core chains by the clock pins
set sym_chains [lindex $scan_domains 1]
set sym_chain_pins {}
set core_chain_pins {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  set pins [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
  if {$chain < $scan_first_chain + $sym_chains} {
    lappend sym_chain_pins {*}$pins
  } else {
    lappend core_chain_pins {*}$pins
  }
}

# Superframe time and status under the west strip, by the dwell sequencer
spread_pins south [expr {$core_left + $pin_corner_keepout}] [expr {$table_x - $pin_corner_keepout}] \
  [concat $sym_chain_pins [ports_in_order {sf_time* stat_*}]]

# Core reset and test controls at the west end of the array
spread_pins south [expr {$table_x + $pin_corner_keepout}] [expr {$array_left + $pin_corner_keepout}] \
  [concat $core_chain_pins [ports_in_order {scan_en test_mode rst_core_n}]]

# The clocks of the clk_core tree enter under the middle of the array, below
# the clock mux in the spine, so that no branch to a lane, a bank or the east
# strip is longer than half the array. At the west end of the array the far
# lanes were 80 ps late (the top back-end record, run T7).
set array_centre [expr {($array_left + $array_right) / 2}]
spread_pins south [expr {$array_centre - $clock_pin_window / 2}] [expr {$array_centre + $clock_pin_window / 2}] \
  [ports_in_order {scan_clk clk_core}]

# Lane chains under the array, column by column: lane k holds chains 2k and
# 2k + 1, and its scan pins face the spine.
set lane_chain_pins {}
for {set column 0} {$column < $array_columns} {incr column} {
  foreach lane [list $column [expr {$column + $array_columns}]] {
    foreach chain [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
      lappend lane_chain_pins "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
    }
  }
}
set half [expr {[llength $lane_chain_pins] / 2}]
spread_pins south [expr {$array_left + 2 * $pin_corner_keepout}] \
  [expr {$array_centre - $clock_pin_window / 2 - $pin_corner_keepout}] [lrange $lane_chain_pins 0 $half-1]
spread_pins south [expr {$array_centre + $clock_pin_window / 2 + $pin_corner_keepout}] \
  [expr {$array_right - $pin_corner_keepout}] [lrange $lane_chain_pins $half end]

# Every signal port must be placed, on the side that the plan gives it
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    flow_error "port $name is not placed"
  }
  set planned ""
  dict for {side plan} $pin_plan {
    foreach pattern [dict get $plan ports] {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    flow_error "port $name is on no side of the pin plan"
  }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# Each lane's root gate stands in the spine beside its clk_lane pin, in the
# half of the spine next to its row, on the first free sites of its row.
proc free_site {row x width} {
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set y [$row_box yMin]
  for {set offset 0} {$offset < 200} {incr offset} {
    foreach candidate [list [expr {$x + $offset * [um $::site_width]}] [expr {$x - $offset * [um $::site_width]}]] {
      set candidate [expr {[$row_box xMin] + (($candidate - [$row_box xMin]) / [um $::site_width]) * [um $::site_width]}]
      if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} continue
      set clear 1
      foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $y + [um $::row_height] && $y < [$box yMax] &&
            [$box xMin] < $candidate + $width && $candidate < [$box xMax]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  flow_error "no free site near $x in row [$row getName]"
}

# Row segment at x that lies nearest to the edge y, on the side of the spine
proc spine_row {x edge direction} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {$direction > 0 ? [$box yMin] - $edge : $edge - [$box yMax]}]
    if {$distance < 0} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_error "no row in the spine at x = [expr {$x / double($::dbu)}]"
  }
  return $best
}

foreach lane $lanes {
  regexp {([0-9]+)} [$lane getName] -> index
  set gate [$block findInst u_root_gate_$index.u_icg]
  if {$gate eq "NULL"} {
    flow_error "root gate u_root_gate_$index.u_icg is missing"
  }
  set pin_box [[$lane findITerm clk_lane] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$index < $array_columns} {
    set row [spine_row $pin_x [um $spine_bottom] 1]
  } else {
    set row [spine_row $pin_x [um $spine_top] -1]
  }
  set width [[$gate getMaster] getWidth]
  set x [free_site $row [expr {$pin_x - $width / 2}] $width]
  $gate setOrient [$row getOrient]
  $gate setLocation $x [[$row getBBox] yMin]
  $gate setPlacementStatus FIRM
  puts [format "Root gate %-20s at (%.3f %.3f) for %s" [$gate getName] [expr {$x / double($dbu)}] \
    [expr {[[$row getBBox] yMin] / double($dbu)}] [$lane getName]]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

swap_scan_flops $scan_enable $scan_exclude

report_design_area
save_checkpoint 2_floorplan
