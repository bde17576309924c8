# ---------------------------------------------------------------------------
# idle_ratio.tcl
# Flat standard-cell power of one testbench run
# ---------------------------------------------------------------------------

set test                $::env(POWER_TEST)
set flat_work           $::env(FLAT_WORK)
set check_label         "idle_ratio $test"
set vcd_scope           gahnite_rrc_power_tb/bench/dut
set least_annotated_pct 95.0

source [file join [file dirname [info script]] flat_timing_design.tcl]

file mkdir $flat_work

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_flat_liberty TT
set lanes [read_flat_netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)]
set notes [read_flat_parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $lanes]

# Port loads, drivers and clocks of the functional mode. The SPEF files are
# read again, as in the flat timing session, so that the port loads reach
# the nets that the mean arrival in the SDC has already reduced.
read_flat_constraints constraints/gahnite_rrc_func.sdc
read_flat_parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $lanes

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# The lane clocks are generated, and their periods are derived only when
# the clocks are first reported. Before that read_vcd compares the dump
# with a period of 0 and warns.
captured {report_clock_properties}

# A clock that a closed gate stops has no transitions in the dump (1453),
# which is the point of the idle run
require_files [list $::env(POWER_VCD)]
set text [captured [list read_vcd -scope $vcd_scope $::env(POWER_VCD)]]
set stopped [regexp -all -inline -line {^Warning 1453: clock (\S+) .*$} $text]
set messages [lsearch -all -inline -not -regexp [warnings_in $text] {^Warning 1453:}]
if {[llength $messages]} {
  puts [join [lrange $messages 0 9] \n]
  flat_fail "$::env(POWER_VCD) does not match the netlists or the SDC"
}
foreach {line clock} $stopped {
  lappend notes "$clock stopped in the dump"
}

set text [captured {report_activity_annotation}]
if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  puts $text
  flat_fail "no activity annotation figures"
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$annotated_pct < $least_annotated_pct} {
  flat_fail [format "the dump gives the activity of %.1f%% of the pins, at least %.0f%% are needed" \
    $annotated_pct $least_annotated_pct]
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Standard cells are the sequential, combinational and clock groups. The
# SRAMs make up the macro group, which the limit leaves out.
set text [captured {report_power -digits 6}]
set power {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
    puts $text
    flat_fail "report_power gave no $group figure"
  }
  dict set power $group $watts
}
set standard_cell [expr {[dict get $power Sequential] + [dict get $power Combinational] + [dict get $power Clock]}]

# OpenSTA takes at most one transition per slew from the dump. A register
# clock pin slower than half a clock period would lose clock power, as the
# sinks of an unbuilt tree do.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set slow_pins 0
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $half_period} {
    incr slow_pins
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
}
if {$slow_pins} {
  set message [format "%d register clock pins have slews over %.0f ps, up to %.0f ps, and their clock power is understated" \
    $slow_pins $half_period $worst_slew]
  if {[spef_kind $::env(FLAT_TOP_SPEF)] eq "extracted" && [spef_kind $::env(FLAT_LANE_SPEF)] eq "extracted"} {
    flat_fail $message
  }
  lappend notes $message
}

set file [open $flat_work/power_$test.rpt w]
puts $file "Flat power of gahnite_rrc, $test run, corner TT"
puts $file [join $notes \n]
puts $file $text
close $file

foreach note $notes {
  puts "note: $note"
}
puts [format "FIGURE %s_annotated_pct %.1f" $test $annotated_pct]
foreach group {Sequential Combinational Clock Macro} {
  puts [format "FIGURE %s_%s_mw %.4f" $test [string tolower $group] [expr {[dict get $power $group] * 1e3}]]
}
puts [format "FIGURE %s_standard_cell_mw %.4f" $test [expr {$standard_cell * 1e3}]]
