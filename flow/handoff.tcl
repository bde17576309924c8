# ---------------------------------------------------------------------------
# handoff.tcl
# Timing models and constraints for chip integration
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_view.tcl]

# The top's own stages time the lane at SS and FF only
if {$level eq "top"} {
  source [file join $flow_dir top macros.tcl]
  dict set lane_libs TT $lane_views/${lane_module}_TT.lib
}

# One view per OpenROAD process, written to OUTPUT
set view   $::env(VIEW)
set sdc    $::env(MODE_SDC)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# The source constraints are audited where the SDC is written and the
# written ones on read-back, and both must leave the same endpoints
# unchecked.
set audit {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops}
set audit_report $build_dir/reports/[file rootname [file tail $output]]_audit.rpt

proc read_views {corners with_lef} {
  read_platform $corners
  if {$::level eq "top"} {
    read_macro_views $corners $with_lef
  }
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# One corner per process, because with several loaded every model takes
# the slow corner's clock-to-output.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  read_views [list $corner] 0
  open_final_layout
  write_block_view [list $sdc] [file rootname [file tail $output]] $output
  exit
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The source SDC measures its port budgets from the mean clock arrival
# through the sign-off installation. Read on the final layout with every
# corner loaded, each budget is written against the one register whose
# clock pin stays nearest the mean at all three corners.
if {$view eq "sdc"} {
  read_views {SS TT FF} 0
  open_final_layout
  set ::clock_tree_built 1
  read_constraints [list $sdc]
  tee -quiet -file $audit_report $audit
  write_sdc -no_timestamp $output.body

  set channel [open $output.body r]
  set body [read $channel]
  close $channel
  set channel [open $output w]
  puts $channel "# [file tail $output]: written by flow/handoff.tcl from $sdc on the final layout"
  puts $channel "# Times in ps and capacitances in fF, as in the ASAP7 Liberty files."
  puts $channel "# The reason for each exception is given in $sdc."
  puts -nonewline $channel $body
  close $channel
  file delete $output.body
  exit
}

# ---------------------------------------------------------------------------
# Read-back of the written constraints
# ---------------------------------------------------------------------------

# A fresh process on the final netlist, as an integrator has it
if {$view eq "readback"} {
  read_views {SS} 1
  read_verilog $build_dir/7_final.v
  link_design $design
  tee -quiet -variable messages [list read_sdc $output]
  set complaints [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  puts "Read-back of $output: [llength $complaints] warnings or errors"
  puts $messages
  if {[llength $complaints]} {
    flow_error "$output does not read back cleanly"
  }

  tee -quiet -variable report $audit
  set channel [open $audit_report r]
  set expected [read $channel]
  close $channel
  set found [string trim $report]
  puts "Audit of the written constraints: [expr {$found eq {} ? {nothing unchecked} : "\n$found"}]"
  if {[lsort [split $found \n]] ne [lsort [split [string trim $expected] \n]]} {
    puts "Audit of $sdc on the final layout:\n$expected"
    flow_error "$output leaves other endpoints unchecked than $sdc"
  }
  exit
}

flow_error "unknown view $view"
