# ---------------------------------------------------------------------------
# lane_view_compare.tcl
# Slack at each lane pin, timing view or flat
# ---------------------------------------------------------------------------

# The lanes are read either as macros of their timing view at one corner
# (model view) or flat, with their own netlist and SPEF as in flat timing
# (model flat).

set start_time  [clock seconds]
set mode        $::env(COMPARE_MODE)
set corner      $::env(COMPARE_CORNER)
set model       $::env(COMPARE_MODEL)
set clocks      $::env(FLAT_CLOCKS)
set flat_work   $::env(COMPARE_WORK)
set run         ${model}_${mode}_$corner
set check_label "lane_view_compare $run"
set output      $flat_work/$run.tsv

source [file join [file dirname [info script]] flat_timing_design.tcl]

file mkdir $flat_work
file delete $output
if {$mode ni {func shift} || $corner ni {SS FF} || $model ni {view flat} || $clocks ni {propagated ideal}} {
  flat_fail "mode $mode, corner $corner, model $model or clocks $clocks is not known"
}

# The views carry the lane's own clock tree, which flat timing leaves out
# with ideal clocks, so only a layout with the top's tree is compared.
if {$clocks ne "propagated"} {
  flat_fail "clocks $clocks: the lane views hold the lane's clock tree, so the top's tree must be built"
}
set sdc constraints/gahnite_rrc_$mode.sdc
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Both models read the kit's Liberty as flat timing does, so that the
# lane's model is the only difference between the two sessions.
read_flat_liberty $corner

# The top's SPEF alone, with the lanes as macros. Its nets are held to
# the same coverage as in the flat session.
proc read_view_parasitics {top_spef} {
  require_files [list $top_spef]
  set messages [warnings_in [captured [list read_spef $top_spef]]]
  if {[llength $messages]} {
    puts [join [lrange $messages 0 9] \n]
    flat_fail "[llength $messages] warnings while reading $top_spef"
  }
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
    if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated [string trim $name]
    }
  }
  if {[llength $unannotated]} {
    puts [join [lrange $unannotated 0 9] \n]
    flat_fail "[llength $unannotated] connected drivers have no parasitics"
  }
  return [list "top parasitics [spef_kind $top_spef] ([file tail $top_spef])"]
}

if {$model eq "view"} {
  set lane_view $::env(COMPARE_LANE_VIEW)
  require_files [list $lane_view $top_netlist]
  set text [captured [list read_liberty $lane_view]]
  if {[llength [warnings_in $text]] || ![llength [get_lib_cells -quiet */$lane_module]]} {
    puts $text
    flat_fail "$lane_view holds no clean view of $lane_module"
  }
  read_verilog $top_netlist
  set text [captured {link_design gahnite_rrc}]
  if {[llength [warnings_in $text]]} {
    puts $text
    flat_fail "the top netlist does not link with $lane_view"
  }
  set lanes {}
  for {set k 0} {$k < $lane_count} {incr k} {
    set lane [get_cells -quiet u_lane_$k]
    if {![llength $lane] || [get_property $lane ref_name] ne $lane_module} {
      flat_fail "u_lane_$k is not an instance of $lane_module"
    }
    lappend lanes $lane
  }
  set notes [read_view_parasitics $top_spef]
  lappend notes "lane view [file tail $lane_view]"
} else {
  set lanes [read_flat_netlists $top_netlist $::env(FLAT_LANE_NETLIST)]
  set notes [read_flat_parasitics $top_spef $::env(FLAT_LANE_SPEF) $lanes]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_flat_constraints $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean arrival in the SDC reduces the parasitics before the port loads
# are set, so the SPEF files are read again.
if {$model eq "view"} {
  read_view_parasitics $top_spef
} else {
  read_flat_parasitics $top_spef $::env(FLAT_LANE_SPEF) $lanes
}

# The port budgets count from the register nearest the mean clock arrival.
# A lane's registers are among those in flat timing and its clock pin in
# the view, so the two models can pick different registers.
set references {}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  set reference [get_pins $pin]
  lappend references [list $clock $pin [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

# ---------------------------------------------------------------------------
# Slack at each lane pin
# ---------------------------------------------------------------------------

set classes {
  coef_data   {coef_data*}
  window      {win_data* win_offset*}
  in_valid    {in_valid}
  lane_rst_n  {lane_rst_n}
  samples     {smp_data* smp_valid}
  scan_in     {scan_in*}
  scan_out    {scan_out*}
  scan_en     {scan_en}
}

# Loads of the net at a lane pin, inside the lane or outside it. An
# output port of the top counts as a load.
proc net_loads {pin lane_name inside} {
  set loads {}
  set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[get_property $other is_hierarchical]} continue
    set direction [get_property $other direction]
    set name [get_full_name $other]
    if {[get_property $other is_port]} {
      if {$direction eq "output" && !$inside} {
        lappend loads $other
      }
    } elseif {$direction eq "input" && [string match $lane_name/* $name] == $inside} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

# Slack is read from the worst path through the pin's loads. The pin slack
# property can read above that path, and is not used: on the clock-tree
# layout of run T18, the load of u_lane_5/smp_data[14] read 264.0 ps of
# hold at SS in shift mode, and the path through it 209.6 ps.
#
# A filtered search takes about as long for many pins as for one, so pins
# whose loads reach no common endpoint are timed together, and each path
# is counted to the pin that reaches its endpoint. A macro input of the
# view is its own endpoint.
set pins {}
set batches {}
set owners {}
dict for {class patterns} $classes {
  set per_lane {}
  foreach lane $lanes {
    set lane_name [get_full_name $lane]
    set found {}
    foreach pattern $patterns {
      lappend found {*}[get_pins -quiet $lane_name/$pattern]
    }
    if {![llength $found]} {
      flat_fail "$lane_name has no pin of class $class ($patterns)"
    }
    lappend per_lane [llength $found]
    foreach pin $found {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction eq "input" && $model eq "view"} {
        set loads [list $pin]
        set endpoints [list $name]
      } else {
        set loads [net_loads $pin $lane_name [expr {$direction eq "input"}]]
        set endpoints [lmap endpoint [get_fanout -from $loads -endpoints_only -flat] {get_full_name $endpoint}]
      }
      if {![llength $loads] && $class ne "scan_en"} {
        flat_fail "$name ($direction) has no load [expr {$direction eq "input" ? "inside" : "outside"}] the lane"
      }
      dict set pins $name [list $class $direction [llength $loads] - - - -]
      if {![llength $endpoints]} continue

      # First batch that shares no endpoint with the pin
      set index 0
      foreach owned $owners {
        set shared 0
        foreach endpoint $endpoints {
          if {[dict exists $owned $endpoint]} {
            set shared 1
            break
          }
        }
        if {!$shared} break
        incr index
      }
      if {$index == [llength $owners]} {
        lappend owners {}
        lappend batches {}
      }
      set owned [lindex $owners $index]
      foreach endpoint $endpoints {
        dict set owned $endpoint $name
      }
      lset owners $index $owned
      lset batches $index [concat [lindex $batches $index] $loads]
    }
  }
  if {[llength [lsort -unique $per_lane]] != 1} {
    flat_fail "the lanes have different numbers of $class pins ($per_lane)"
  }
}

# A path from an input port or to an output port is marked with the clock
# of the port's budget
proc keep_worst {name end} {
  global pins
  set slack [get_property $end slack]
  set field [expr {[$end min_max] eq "max" ? 3 : 4}]
  set fields [dict get $pins $name]
  set worst [lindex $fields $field]
  if {$worst ne "-" && $slack >= $worst} return
  set port -
  if {[get_property [get_property $end startpoint] is_port]} {
    set port in:[get_name [get_property $end startpoint_clock]]
  } elseif {[get_property [get_property $end endpoint] is_port]} {
    set port out:[get_name [get_property $end endpoint_clock]]
  }
  lset fields $field $slack
  lset fields [expr {$field + 2}] $port
  dict set pins $name $fields
}

foreach loads $batches owned $owners {
  foreach end [find_timing_paths -path_delay min_max -through $loads -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $owned $endpoint]} {
      flat_fail "a path through [dict size $owned] lane pins ends at $endpoint, which none of them reaches"
    }
    keep_worst [dict get $owned $endpoint] $end
  }
}
lappend notes "[dict size $pins] lane pins timed in [llength $batches] path searches"

set lines {}
dict for {name fields} $pins {
  lassign $fields class direction load_count setup hold setup_port hold_port
  set setup [expr {$setup eq "-" ? "-" : [format %.2f $setup]}]
  set hold [expr {$hold eq "-" ? "-" : [format %.2f $hold]}]
  lappend lines [join [list $class $name $direction $load_count $setup $hold $setup_port $hold_port] \t]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set channel [open $output.partial w]
puts $channel "# session\t$model\t$mode\t$corner"
puts $channel "# top\t[file normalize $top_netlist]"
foreach note $notes {
  puts $channel "# note\t$note"
}
foreach reference $references {
  lassign $reference clock pin late early
  puts $channel [format "# reference\t%s\t%s\t%.2f\t%.2f" $clock $pin $late $early]
}
puts $channel "# class\tpin\tdirection\tloads\tsetup_ps\thold_ps\tsetup_port\thold_port"
puts $channel [join $lines \n]
puts $channel "# pins\t[llength $lines]\t[expr {[clock seconds] - $start_time}] s"
close $channel
file rename -force $output.partial $output
puts "PASS $check_label: [llength $lines] lane pins in [expr {[clock seconds] - $start_time}] s"
