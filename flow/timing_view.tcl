# ---------------------------------------------------------------------------
# timing_view.tcl
# Block timing models with derated check arcs
# ---------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside while it builds a model.
# Its setup and hold arcs then hold the block's clock latency and data delay
# without on-chip variation, and a parent derates only delay arcs, so it
# never adds that back: on the lane's routed layout a scan input's hold arc
# read 5% of the clock latency and data delay too little at each end. Each
# check arc is therefore timed again here with the derates on and written
# over the model's value.

# Worst check margin of each input, input edge, check and clock edge, in
# the definition of write_timing_model: for setup the data delay less the
# clock latency plus the check, for hold the reverse. The data delay counts
# from the input's own arrival, so the port budgets drop out.
proc check_arc_margins {names} {
  # Timed in full first: at the top, the first search from an input with
  # the arrivals out of date had not ended after 25 minutes.
  sta::worst_slack_cmd max

  set margins {}
  foreach name $names {
    set port [get_ports $name]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained] || [$end is_output_delay]} continue
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set check [$end margin]
          if {$delay eq "max"} {
            set margin [expr {$data - $latency + $check}]
          } else {
            set margin [expr {$latency - $data + $check}]
          }
          set key [list $name $edge $delay [[$end target_clk_edge] transition]]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# Inputs with a setup or hold arc in the model. Only these are timed again:
# at the top, enumerating every path from every input had not ended after
# 30 minutes.
proc checked_inputs {text} {
  set names {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(setup|hold)_(rising|falling)"?} $line]} {
      dict set names $pin 1
    }
  }
  return [dict keys $names]
}

# Liberty text with every scalar setup and hold value replaced from the
# margins. Each value must first equal the underated margin that this
# session finds for it, or the paths timed here are not the model's.
proc replace_check_arcs {text derated underated} {
  set out {}
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(setup|hold)_(rising|falling)"?} $line -> check clock_edge]} {
      set type [expr {$check eq "setup" ? "max" : "min"}]
      set clock_edge [expr {$clock_edge eq "rising" ? "^" : "v"}]
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set type ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(\s*scalar\s*\)} $line -> edge]} {
    } elseif {$type ne "" && $edge ne ""
              && [regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\)\s*;\s*)$} $line -> head value tail]} {
      set key [list $pin $edge $type $clock_edge]
      if {![dict exists $derated $key] || ![dict exists $underated $key]} {
        flow_error "timing view: no path for the $check arc of $pin ($edge input, clock $clock_edge)"
      }
      set model [sta::time_sta_ui [dict get $underated $key]]
      if {abs($model - $value) > 0.01 + 1e-4 * abs($value)} {
        flow_error "timing view: $pin $check arc ($edge input) reads $value in the model and $model here"
      }
      set line "$head[format %.3f [sta::time_sta_ui [dict get $derated $key]]]$tail"
      set edge ""
      incr replaced
    }
    lappend out $line
  }
  return [list [join $out \n] $replaced]
}

# The model carries the routed tree's latency and the extracted wires, and
# the SDC is read without its driving cell, which write_timing_model would
# count into every arc.
proc write_block_view {sdc_files library output} {
  set ::timing_view 1
  set ::clock_tree_built 1
  read_constraints $sdc_files
  write_timing_model -library_name $library -cell_name $::design $output.model

  set channel [open $output.model r]
  set text [read $channel]
  close $channel

  set inputs [checked_inputs $text]
  set derated [check_arc_margins $inputs]
  unset_timing_derate
  set underated [check_arc_margins $inputs]
  lassign [replace_check_arcs $text $derated $underated] text replaced
  if {$replaced == 0} {
    flow_error "timing view: $output.model has no setup or hold arc"
  }

  set largest 0.0
  dict for {key margin} $derated {
    set shift [sta::time_sta_ui [expr {$margin - [dict get $underated $key]}]]
    if {abs($shift) > abs($largest)} {
      set largest $shift
      set where $key
    }
  }
  puts "Timing view: $replaced check values derated, largest change [format %+.1f $largest] ps ($where)"

  set channel [open $output w]
  puts -nonewline $channel $text
  close $channel
  file delete $output.model
}
