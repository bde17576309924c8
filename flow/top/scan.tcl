# ---------------------------------------------------------------------------
# scan.tcl
# Stitching of the top's own scan chains
# ---------------------------------------------------------------------------

# The instance at the root of a flop's clock, through clock gates and
# clock buffers
proc flop_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Stitches the top's scan flops into chains first_chain onwards. Each clock
# domain gets its own chains, in the order and number that domains gives
# ({root pattern chains ...}), so that no functional-mode path runs through
# a scan input between clk_sym and clk_core.
#
# A domain's flops are split into vertical strips, one per chain, west to
# east. Each chain rises through the west half of its strip and falls
# through the east half, so that both of its ends lie near the south edge,
# where its scan pins are. In functional mode the scan pins keep their port
# budgets, so the ends must stay close to them.
#
# A chain must not end on the first stage of a synchronizer, because its
# scan output would then carry a signal that has not yet settled. Such a
# flop is moved off the end.
#
# Neither end may be a register that the skew schedule clocks apart from
# the tree (the accumulator at -60 ps), because the register at each end is
# on a port path, and sign-off holds the registers on port paths within
# 50 ps of their mean arrival. In run T14 the chain of scan_out[19] ended on
# u_phase_acc.frac_q[10], 63.0 ps before the mean at SS.
proc stitch_top_chains {scan_in_port scan_out_port first_chain domains band_rows} {
  global row_height
  set block [ord::get_db_block]
  set band_height [expr {round($band_rows * $row_height * [$block getDbUnitsPerMicron])}]

  # Flops by clock domain
  set by_domain {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [flop_clock_root $inst]
    set domain ""
    foreach {pattern chains} $domains {
      if {[string match $pattern $root]} {
        set domain $pattern
        break
      }
    }
    if {$domain eq ""} {
      flow_error "scan flop [$inst getName] is clocked from $root, which is in no scan domain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_domain $domain [list $inst $x $y]
  }

  set port $first_chain
  foreach {domain chains} $domains {
    if {![dict exists $by_domain $domain]} {
      flow_error "no scan flop is clocked from $domain"
    }
    set flops [lsort -integer -index 1 [dict get $by_domain $domain]]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set half [expr {[llength $strip] / 2}]
      set members [concat \
        [serpentine [lrange $strip 0 $half-1] $band_height 1] \
        [serpentine [lrange $strip $half end] $band_height 0]]
      set members [end_near_output $members "${scan_out_port}\[$port\]"]
      set offset_registers [offset_register_patterns]
      set members [move_off_end $members $port [concat *first_stage* $offset_registers]]
      set members [lreverse [move_off_end [lreverse $members] $port $offset_registers]]
      connect_chain $scan_in_port $scan_out_port $port $members
      puts "Scan: chain $port has [llength $members] flops clocked from $domain"
      incr port
    }
  }
}

# A chain whose last flop matches one of patterns ends instead on the
# nearest flop before it that matches none, moved to the end. Synchronizer
# stages sit side by side, and so do the accumulator's registers, so
# swapping the last two flops is not enough.
proc move_off_end {members port patterns} {
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![matches_any $patterns [[lindex $members $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    flow_error "chain $port holds only flops that may not end it ($patterns)"
  }
  if {$k == $last} {
    return $members
  }
  set end [lindex $members $k]
  return [concat [lreplace $members $k $k] [list $end]]
}

# Instance patterns of the registers that the skew schedule clocks at an
# offset other than 0, from its groups' clock pins
proc offset_register_patterns {} {
  global schedule_groups
  set patterns {}
  dict for {group spec} $schedule_groups {
    if {[dict get $spec offset] == 0} continue
    foreach pin [dict get $spec pins] {
      if {[string match */CLK $pin]} {
        lappend patterns [string range $pin 0 end-4]
      }
    }
  }
  if {![llength $patterns]} {
    flow_error "the skew schedule names no register at an offset"
  }
  return $patterns
}

# The chain, turned if need be so that it ends at its end nearer the scan
# output. The path to the scan output starts with the flop's clock-to-output
# delay, so it has less time for the wire than the path from the scan input.
proc end_near_output {members out_name} {
  set out_term [[ord::get_db_block] findBTerm $out_name]
  if {$out_term eq "NULL"} {
    flow_error "scan output $out_name is missing"
  }
  set box [[lindex [$out_term getBPins] 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set distances {}
  foreach inst [list [lindex $members 0] [lindex $members end]] {
    lassign [$inst getLocation] x y
    lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  if {[lindex $distances 0] < [lindex $distances 1]} {
    return [lreverse $members]
  }
  return $members
}
