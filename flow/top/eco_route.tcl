# ---------------------------------------------------------------------------
# eco_route.tcl
# Incremental routing of changes on the routed top
# ---------------------------------------------------------------------------

proc start_eco_route {} {
  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.0
  global_route -start_incremental
}

# The earlier sessions' new cells have no wires yet. The global router
# routes in its incremental window only nets made or changed inside it, and
# a net that is only reconnected there got no guides, which left 2,291 hold
# buffer outputs open in the GDS (run T9, first finishing run). Each listed
# net is therefore made anew inside the window, with its pins moved over.
proc renew_nets {names} {
  set block [ord::get_db_block]
  set renewed {}
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_error "net $name of the earlier sessions is missing"
    }
    set fresh [odb::dbNet_create $block ${name}__eco]
    $fresh setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $fresh setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    dict set renewed $name $fresh
  }
  return $renewed
}

# A detailed route on the routed top can stop with DRT-1231, a pin without
# an access point, on a net that the session did not touch (the first ECO
# route of run T14, the finishing stage of run T15, both at
# u_parser.bank_mask_q[1]/SE). The stage then appends the pins that the
# error names to its access file and stops, and make runs it again, up to
# three times in all: each later run routes every signal net on those pins'
# instances again, from new global routes.
proc read_access_pins {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file r]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  return $pins
}

proc record_access_pins {file} {
  if {[llength [info commands route_in_detail_once]]} return
  rename route_in_detail route_in_detail_once
  set ::access_record_file $file
  proc route_in_detail {stage args} {
    set file $::access_record_file
    if {![catch {tee -variable output [list route_in_detail_once $stage {*}$args]} message]} {
      return
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
    if {[string match *DRT-1231* $message] && [llength $pins]} {
      file mkdir [file dirname $file]
      set channel [open $file a]
      foreach {match pin} $pins {
        puts $channel $pin
      }
      close $channel
      flow_error "DRT-1231 at [expr {[llength $pins] / 2}] pin(s), listed in $file for the next run"
    }
    error $message
  }
}

# Signal nets on the instances of the listed pins, by name
proc access_pin_nets {pins file {nets {}}} {
  set block [ord::get_db_block]
  set insts {}
  foreach pin $pins {
    if {$pin eq ""} continue
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      flow_error "$file names $pin, whose instance is not in the database"
    }
    lappend insts $inst
  }
  return [signal_nets $insts $nets]
}

# Nets of one session's changes, one name a line, for the next to route
proc write_net_list {file names} {
  set channel [open $file w]
  puts $channel [join $names \n]
  close $channel
}

proc read_net_list {file} {
  set channel [open $file r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# Legalises the new and resized cells, routes every net that they touch
# and every net on a lane pin, and stops on a routing violation.
proc finish_eco_route {before touched stage} {
  global build_dir lane_module
  set block [ord::get_db_block]
  global_connect

  # Hold buffers at the lane pins can land on a lane, further from a free row
  # than repair buffers do, so they are legalised without a limit.
  detailed_placement

  set changed [changed_cells $before]
  unlock_cells
  set touched [signal_nets $changed $touched]
  remove_wires $touched
  puts "ECO: [llength $changed] cells new or resized, [dict size $touched] nets routed again"

  # The first ECO route of run T9 stopped with DRT-1231 at a lane pin whose
  # net had not been touched (u_lane_4/win_data[153]): with their neighbours'
  # wires kept, the lane pins lost their access points. Every net on a lane
  # pin is therefore routed again too, along its old guides.
  set lane_nets 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_module} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr lane_nets
      }
    }
  }
  puts "ECO: $lane_nets nets on lane pins routed again"
  global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

  # Every net to be routed again must have guides, or detailed routing skips
  # it without a word.
  set unguided 0
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    flow_error "$unguided nets to be routed again have no global route"
  }

  route_in_detail $stage
  check_detailed_route $stage " after the ECO"
}
