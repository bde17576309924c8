# ---------------------------------------------------------------------------
# lane_view_no_scan_out_arcs.tcl
# Lane timing view without its scan output arcs
# ---------------------------------------------------------------------------

# Every timing group of the scan_out pins is left out, so the top's loads
# of those pins go untimed when the lane is read from this view.
set channel [open $::env(CASE_INPUT) r]
set lines [split [read $channel] \n]
close $channel

set kept {}
set pin ""
set depth 0
set removed 0
foreach line $lines {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  }
  if {[string match scan_out* $pin] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set depth 1
    incr removed
    continue
  }
  lappend kept $line
}
if {!$removed} {
  puts "no scan_out timing group in $::env(CASE_INPUT)"
  exit 1
}

set channel [open $::env(CASE_OUTPUT) w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "$removed scan_out timing groups left out"
