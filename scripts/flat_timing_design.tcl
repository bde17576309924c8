# ---------------------------------------------------------------------------
# flat_timing_design.tcl
# Flat design with each level's parasitics, for sta
# ---------------------------------------------------------------------------

# A session sets check_label and flat_work before it sources this file.

set ::env(LEVEL)     top
set ::env(BUILD_DIR) $flat_work
source [file join [file dirname [info script]] .. flow common.tcl]

set lane_count 8

proc flat_fail {message} {
  puts "FAIL $::check_label: $message"
  exit 1
}

# Runs a command at the global level and returns what it printed
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    flat_fail "$command: $message"
  }
  return $text
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      flat_fail "$file is missing"
    }
  }
}

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# The kit's clock gates put a condition on their falling arc that disables
# the default arc. A gate held open by SE then passes no rising edge in
# OpenSTA, and every register behind it goes untimed in shift mode. A copy
# without that condition is read instead.
proc read_flat_liberty {corner} {
  global flow_vts kit_macros platform_dir flat_work
  suppress_msg 1212
  set liberty_dir $flat_work/liberty
  file mkdir $liberty_dir
  set files [kit_libs $corner $flow_vts]
  require_files $files
  foreach file $files {
    if {[file extension $file] eq ".lib"} {
      set channel [open $file r]
      set text [read $channel]
      close $channel
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        # Sessions at the same corner run side by side, so each writes its
        # own copy and renames it into place
        set file $liberty_dir/[file tail $file]
        set channel [open $file.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $file.[pid] $file
      }
    }
    read_liberty $file
  }

  # The SRAMs have only a typical view, which the SDC derates by 10%
  foreach macro $kit_macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

proc read_flat_netlists {top_netlist lane_netlist} {
  global lane_count lane_module
  require_files [list $top_netlist $lane_netlist]
  read_verilog $lane_netlist
  read_verilog $top_netlist
  set text [captured {link_design gahnite_rrc}]
  if {[llength [warnings_in $text]]} {
    puts $text
    flat_fail "the netlists do not link"
  }
  set lanes {}
  for {set k 0} {$k < $lane_count} {incr k} {
    set lane [get_cells -quiet u_lane_$k]
    if {![llength $lane] || [get_property $lane ref_name] ne $lane_module} {
      flat_fail "u_lane_$k is not an instance of $lane_module"
    }
    lappend lanes $lane
  }
  return $lanes
}

# A SPEF written from an estimate says so on its first line
proc spef_kind {file} {
  set channel [open $file r]
  gets $channel first
  close $channel
  return [expr {[string match "*estimate*" $first] ? "estimated" : "extracted"}]
}

# The lane's SPEF is read once per instance. A SPEF of another netlist names
# nets that are not there or leaves nets without parasitics, and either
# stops the session.
proc read_flat_parasitics {top_spef lane_spef lanes} {
  require_files [list $top_spef $lane_spef]
  set messages [warnings_in [captured [list read_spef $top_spef]]]
  foreach lane $lanes {
    set path [get_full_name $lane]
    lappend messages {*}[warnings_in [captured [list read_spef -path $path $lane_spef]]]
  }
  if {[llength $messages]} {
    puts [join [lrange $messages 0 9] \n]
    flat_fail "[llength $messages] warnings while reading the SPEF files"
  }

  # SRAM outputs that are not read drive nets without loads, which have no
  # parasitics
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    puts $text
    flat_fail "no parasitic annotation figure"
  }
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
  return [list "top parasitics [spef_kind $top_spef] ([file tail $top_spef])" \
               "lane parasitics [spef_kind $lane_spef] ([file tail $lane_spef])"]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The top's SDC names only ports and top-level cells, so it applies to the
# flat design as written
proc read_flat_constraints {sdc} {
  require_files [list $sdc]
  set messages [warnings_in [captured [list source $sdc]]]
  if {[llength $messages]} {
    puts [join $messages \n]
    flat_fail "$sdc: [llength $messages] commands matched nothing or failed"
  }
}
