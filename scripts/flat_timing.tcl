# ---------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup, hold and electrical limits across the lane boundary
# ---------------------------------------------------------------------------

# One session times one mode at one corner. With several corners loaded,
# the latency of a generated clock mixes them.

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set clocks      $::env(FLAT_CLOCKS)
set flat_work   $::env(FLAT_WORK)
set run         ${mode}_$corner
set check_label "flat_timing $run"
set report      $flat_work/$run.rpt
set path_count  5

source [file join [file dirname [info script]] flat_timing_design.tcl]

file mkdir $flat_work
file delete $report
if {$mode ni {func shift} || $corner ni {SS FF} || $clocks ni {propagated ideal}} {
  flat_fail "mode $mode, corner $corner or clocks $clocks is not known"
}
set sdc constraints/gahnite_rrc_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_flat_liberty $corner
set lanes [read_flat_netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)]
set notes [read_flat_parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $lanes]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# With ideal clocks the top's tree is not built yet, and no latency is
# counted at either level
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_flat_constraints $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  lappend notes "clocks ideal, because the top's clock tree is not built"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean arrival in the SDC has reduced each net's parasitics before the
# SDC set the port loads. Reading the SPEF files again lets those loads in.
read_flat_parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $lanes

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set file [open $flat_work/${run}_check_setup.log w]
puts $file $text
close $file
set lines [regexp -all -inline -line {^\S.*$} $text]
if {[llength $lines]} {
  puts [join [lrange $lines 0 9] \n]
  flat_fail "check_setup: [llength $lines] findings (see [file tail $flat_work/${run}_check_setup.log])"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# Lane pins by the paths that cross them
set boundary_groups {
  coef_data  {coef_data*}
  window     {win_data* win_offset* in_valid}
  control    {lane_rst_n scan_en scan_in*}
  samples    {smp_data* smp_valid}
  scan_out   {scan_out*}
}
set boundary {}
dict for {group patterns} $boundary_groups {
  set pins {}
  foreach lane $lanes {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $lane]/$pattern]
    }
  }
  if {![llength $pins]} {
    flat_fail "no lane pins of group $group"
  }
  dict set boundary $group $pins
}

# Worst slack of a check, through a set of pins if given, and its endpoint
proc worst {check {through {}}} {
  set options [list -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  set slack ""
  set endpoint ""
  foreach path_end [find_timing_paths {*}$options] {
    if {$slack eq "" || [$path_end slack] < $slack} {
      set slack [$path_end slack]
      set endpoint [get_full_name [[$path_end path] pin]]
    }
  }
  return [list $slack $endpoint]
}

set results {}
foreach {check name} {max setup min hold} {
  foreach {scope through} [list all {} {*}$boundary] {
    lassign [worst $check $through] slack endpoint
    if {$slack eq ""} {
      flat_fail "no timed $name path ($scope)"
    }
    dict set results $name $scope [list $slack $endpoint]
  }
}

# Worst path of the design, then the worst across the boundary by group
set file [open $report w]
puts $file "Flat timing of gahnite_rrc, mode $mode, corner $corner"
puts $file [join $notes \n]
close $file
foreach {check title} {max Setup min Hold} {
  set file [open $report a]
  puts $file "\n$title, worst path"
  close $file
  report_checks -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  dict for {group pins} $boundary {
    set file [open $report a]
    puts $file "\n$title, worst paths through the lane pins of group $group"
    close $file
    report_checks -path_delay $check -through $pins -group_path_count $path_count \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}

# ---------------------------------------------------------------------------
# Electrical limits
# ---------------------------------------------------------------------------

# Slew, capacitance and fanout at every pin against the Liberty's and the
# SDC's limits. A lane view carries no limit at its pins, so sign-off of the
# top does not see the slew that a top net brings to the lane cells behind a
# pin, nor the load that a lane output drives; only the flat design shows
# them. Every line of the report must be read, or the check fails.
set limits_report $flat_work/${run}_limits.rpt
set text [captured {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}]
set file [open $limits_report w]
puts $file $text
close $file
set limit_violations 0
set worst_limit ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^(max (slew|capacitance|fanout)|Pin\s+Limit.*|-+)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    flat_fail "limits: unread line in [file tail $limits_report]: $line"
  }
  incr limit_violations
  if {$worst_limit eq "" || $slack < [lindex $worst_limit 1]} {
    set worst_limit [list $pin $slack $value $limit]
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

foreach note $notes {
  puts "note: $note"
}
set negative 0
dict for {name scopes} $results {
  dict for {scope value} $scopes {
    lassign $value slack endpoint
    puts [format "FIGURE %s_%s_%s_%s_ps %s (%s)" $mode $corner $name $scope [ps $slack] $endpoint]
    if {$slack < 0} {
      incr negative
    }
  }
}
if {$clocks eq "ideal" || [lsearch -glob $notes "*estimated*"] >= 0} {
  set check_label "$check_label (estimate)"
}
puts "FIGURE ${mode}_${corner}_limit_violations $limit_violations"
if {$negative && $limit_violations} {
  flat_fail "$negative negative slacks (see [file tail $report]); $limit_violations pins over their slew, capacitance or fanout limit, worst [lindex $worst_limit 0] at [lindex $worst_limit 2] against [lindex $worst_limit 3] (see [file tail $limits_report])"
}
if {$negative} {
  flat_fail "$negative negative slacks (see [file tail $report])"
}
if {$limit_violations} {
  flat_fail "$limit_violations pins over their slew, capacitance or fanout limit, worst [lindex $worst_limit 0] at [lindex $worst_limit 2] against [lindex $worst_limit 3] (see [file tail $limits_report])"
}
puts "PASS $check_label"
