# ---------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing on M1 to M7
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

open_top_checkpoint 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Over the lanes only M6 and M7 are free, and the buses to the lanes
# crowd M6 between its straps, so M6 and M7 keep their full capacity. With
# 0.25 below and 0.10 on M6 and M7, 154 gcells overflowed, 113 of them on
# M6 over the lane rows and 30 on M4.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# The band between a lane's edge and the first row of the spine holds no
# cells, and the global router ran window nets along its lowest M2 track.
# A via up from that track ends its M3 enclosure 13 nm from the M3
# blockage of the lane's abstract, which runs flush to the lane's edge, and
# run T10 kept such a violation from the eighth to the fiftieth pass. That
# track is blocked along each lane's edge on the spine. The blockages go in
# before global routing, whose pin access loads the design into the
# detailed router: made after it, they were never seen by the first
# detailed route of run T10, and a repair session in a new process had to
# clear the violation.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m2 [[$block getTech] findLayer M2]
set track [expr {round(0.045 * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_module} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMax] : [$box yMin] - $track}]
  odb::dbObstruction_create $block $m2 [$box xMin] $edge [$box xMax] [expr {$edge + $track}]
}

route_globally

# ---------------------------------------------------------------------------
# Timing repair on global route parasitics
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
apply_vt_policy timing

# Each cell's master, by name, to lock the unchanged ones later
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Locks every placed cell that has the master it had in cell_masters, so
# that legalisation moves only new and resized cells
proc lock_unchanged_cells {masters} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Global-route estimates read the window nets to the lanes up to 20% faster
# than sign-off's extraction at SS, where 57 pins stood 1 to 61 ps over the
# 320 ps slew limit (the top's sign-off, run T9), so the repair keeps 20%
# in hand.
set before [cell_masters]
repair_design -slew_margin 20

# The window bus fans out from the spine to the lanes of a row, and one
# net spans up to 150 um over them. Design repair drives such a net with a
# BUFx2 when the estimate reads its wire light: in run T11, place7196 drove
# 47.7 fF of extracted wire and six lane pins with 360.8 ps of slew at SS,
# and 31 such drivers were over the 320 ps limit in sign-off. Every buffer
# that drives pins of two lanes or more is therefore at least a BUFx6f,
# whose slew on 55 fF is about a third of a BUFx2's.
proc size_lane_drivers {} {
  global lane_module
  set block [ord::get_db_block]
  set sized 0
  set others 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set lanes {}
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getName] eq $lane_module} {
        dict set lanes [$inst getName] 1
      }
    }
    if {[dict size $lanes] < 2 || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {$drive < 6} {
        $driver swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
        incr sized
      }
    } else {
      incr others
    }
  }
  puts "Lane bus drivers: $sized buffers sized to BUFx6f, $others nets driven by other cells left as they are"
}
size_lane_drivers

# The coefficient write bus runs from the FIFO's beat register across the
# die to the eight banks, which the schedule clocks 100 ps early. In run
# T11 the path to u_coef_bank_7 wd_in[100] missed setup by 1.4 ps at SS
# through nine repeaters, four of them BUFx2 that took 54 to 124 ps each on
# 10 to 19 fF. Every buffer on the way back from a bank's input pin to the
# first other cell is therefore at least a BUFx6f.
proc size_bank_bus_repeaters {} {
  set block [ord::get_db_block]
  set seen {}
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match u_coef_bank_*.u_ram [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || [dict exists $seen [$driver getName]]} break
        dict set seen [$driver getName] 1
        if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> drive vt]} break
        if {$drive < 6} {
          $driver swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
          incr sized
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts "Coefficient bus: $sized repeaters sized to BUFx6f"
}
size_bank_bus_repeaters

# Placement's repair leaves buffers of drive 1 to 3 on long nets that the
# placement estimate reads light. In run T15 the worst routed path, from
# u_parser.remaining_q[1] to the address of coefficient bank 2, ran
# through three such BUFx2 in a row (place6022, place6021, place6020, 133
# to 163 ps of slew at SS on the extraction), which the repair below left
# alone because the global route read them within its margin. Every
# buffer of drive 1 to 3 with over 100 ps of output slew on a path within
# 30 ps of setup is therefore a BUFx6f before the repair: on run T15's
# clock-tree database this took 19 buffers and cut the repair's violating
# endpoints from 146 to 11.
proc size_weak_buffers {slack_ps slew_ps} {
  set sized {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_ps] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $sized [$inst getName]]} continue
      if {![regexp {^BUFx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $slew_ps} continue
      dict set sized [$inst getName] [format %.1f $slew]
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
    }
  }
  puts "Weak buffers on near-critical paths: [dict size $sized] sized to BUFx6f ($sized)"
  return [dict size $sized]
}

# The repairs, the legalisation and a global route from scratch go round
# until the global route's own estimate meets setup, at most three times.
# In run T15 the repair ended at -1.8 ps, but legalisation moved cells by
# up to 36 um and the incremental global route after it read -59.3 ps;
# with the weak buffers sized as well, the incremental route stopped on
# congestion (GRT-0116). Cells that the repair did not change are
# therefore locked while the changed ones are legalised, and the design is
# routed globally again in full, with the congestion iterations of the
# first route.
#
# The sizing swaps masters in the database, behind the parasitics that the
# global route gave. In release 1.2's first clean run the second round
# sized one buffer on the parasitics of a global route made after
# legalisation, and repair_timing then stopped on EST-0104 (inconsistent
# parasitics state); the first round, on the first global route, had sized
# 24 without it. The parasitics are therefore estimated again after any
# sizing. On the same clock-tree database the first round then ended at
# -0.3 ps on the global route, against -11.1 ps without it.
#
# The second global route of a session leaves some pins without a route
# (EST-0026), and the repair on its parasitics stopped on EST-0104 again in
# the first layout of the 32-symbol gearbox, after one round at -21.7 ps.
# One round is therefore made, and detailed routing and the ECO stages
# close what is left: in run T18 the global route read -28.9 ps and the
# detailed route +25.1 ps.
for {set round 1} {1} {incr round} {
  if {[size_weak_buffers 30.0 100.0]} {
    estimate_parasitics -global_routing
  }
  repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
  lock_unchanged_cells $before
  global_connect
  detailed_placement -max_displacement $legalise_displacement
  unlock_cells
  check_placement
  route_globally
  estimate_parasitics -global_routing
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Global route round %d: worst setup %.1f ps" $round $worst]
  if {$worst >= 0.0 || $round == 1} break
  set before [cell_masters]
}

report_stage 6_1_global_route
save_checkpoint 6_1_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

route_in_detail 6_route -drc_report_iter_step 5 -droute_end_iter 16
save_checkpoint 6_2_detail_route
