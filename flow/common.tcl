# ---------------------------------------------------------------------------
# common.tcl
# Platform files and procedures shared by every level
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

# LEF file tag of each threshold voltage
set vt_lef_tag   {RVT R   LVT L   SLVT SL}

# Liberty file groups and their release dates
set lib_groups {
  AO     {AO     211120 .lib.gz}
  INVBUF {INVBUF 220122 .lib.gz}
  OA     {OA     211120 .lib.gz}
  SIMPLE {SIMPLE 211120 .lib.gz}
  SEQ    {SEQ    220123 .lib}
}

proc kit_lef {vt} {
  global platform_dir vt_lef_tag
  return $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_1x_220121a.lef
}

# Liberty files of one corner, for the given threshold voltages and groups
proc kit_libs {corner vts {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global lib_dir lib_groups
  set files {}
  foreach vt $vts {
    foreach group $groups {
      lassign [dict get $lib_groups $group] name date ext
      lappend files $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${date}$ext
    }
  }
  return $files
}

# Cells that the platform keeps out of every netlist
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ---------------------------------------------------------------------------
# Level settings
# ---------------------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$level/settings.tcl

# Design entries are read from the design description, so that the flow and
# sign-off see the same sources, clocks and constraints.
proc design_entry {key} {
  global design_json
  package require json
  set channel [open $design_json r]
  set content [::json::json2dict [read $channel]]
  close $channel
  return [dict get $content {*}$key]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stops the run with a message that the Makefile log shows last
proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Below this line only OpenROAD sessions use the procedures
if {[info commands ord::get_db] eq ""} {
  return
}

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------

proc read_platform {corners} {
  global tech_lef flow_vts
  set_thread_count 4
  read_lef $tech_lef
  foreach vt $flow_vts {
    read_lef [kit_lef $vt]
  }
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_libs $corner $flow_vts] {
      read_liberty -corner $corner $file
    }
  }
}

proc open_checkpoint {name {corners {SS FF}}} {
  global build_dir
  read_platform $corners
  read_db $build_dir/$name.odb
  set_layer_parasitics
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# Reads the SDC and stops on a command that matched no object, because
# OpenSTA only warns about those.
proc read_constraints {files} {
  foreach file $files {
    tee -quiet -variable messages [list read_sdc $file]
    set unmatched [regexp -all -line -inline {^.*(?:not found|matches nothing|no objects).*$} $messages]
    if {[llength $unmatched]} {
      puts [join $unmatched \n]
      flow_error "$file: [llength $unmatched] constraint(s) match nothing"
    }
  }
}

# ---------------------------------------------------------------------------
# Threshold voltage policy
# ---------------------------------------------------------------------------

# Registers and clock cells are RVT and logic is LVT. SLVT is released to
# setup repair only, so that it goes where paths need it. The clock stage
# releases the RVT buffers and inverters for the tree.
proc apply_vt_policy {stage} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  set_dont_use [get_lib_cells -quiet {DFFHQx4_* DFFL* SDFL* DHL* DLL* TAPCELL* FILLER* DECAP* TIEHI* TIELO*}]
  foreach lib_cell [get_lib_cells -quiet *_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
    set register [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]
    set tree [regexp {^(BUF|INV|CLKBUF|HB)} $name]
    if {$register && $vt ne "R"} {
      set_dont_use $lib_cell
    } elseif {!$register && $vt eq "R" && !($stage eq "clock" && $tree)} {
      set_dont_use $lib_cell
    } elseif {!$register && $vt eq "SL" && $stage eq "data"} {
      set_dont_use $lib_cell
    }
  }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Swaps every DFFHQNx<n> for SDFHx<n>. Both have only QN with the same
# polarity, so D, CLK and QN move across unchanged.
proc swap_scan_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive]} continue
    if {[matches_any $exclude [$inst getName]]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    if {$scan_master eq "NULL"} {
      flow_error "no scan twin for $master_name"
    }

    # swapMaster refuses masters with more pins, so the flop is rebuilt
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set test_pin [$inst findITerm SE]
      set tie_net [$test_pin getNet]
      $test_pin disconnect
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      $test_pin connect $enable_net
    }
  }
  puts "Scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Links the scan flops by location. They are ordered in a serpentine over
# bands of rows, and the order is cut into chains of equal length, so that
# flops next to each other in a chain are also close on the die.
proc stitch_scan_chains {scan_in_port scan_out_port chains band_rows} {
  global row_height
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  if {$count < $chains} {
    flow_error "only $count scan flops for $chains chains"
  }

  # Serpentine order over bands
  set band_height [expr {round($band_rows * $row_height * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # Cut into chains of equal length
  set length [expr {($count + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
    set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      flow_error "scan ports for chain $chain are missing"
    }
    set source_net [$in_term getNet]
    foreach inst $members {
      set scan_pin [$inst findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        $scan_pin disconnect
      }
      $scan_pin connect $source_net
      set source_net [[$inst findITerm QN] getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $source_net
      }
    }

    # The scan output took a tie cell in synthesis
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    $out_term connect $source_net
    puts "Scan: chain $chain has [llength $members] flops"
  }
}

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------

# Fails the run on an unconstrained endpoint, a macro placed off the core or
# over another, or a supply pin left unconnected. Before legalisation cells
# sit off the rails, so only the grid itself is checked then.
proc check_stage {stage legal} {
  set failures {}

  # Timing constraints
  tee -quiet -variable report \
    {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks}
  set channel [open $::build_dir/logs/${stage}_check_setup.log w]
  puts $channel $report
  close $channel
  if {[regexp -nocase {unconstrained endpoints} $report]} {
    lappend failures "unconstrained endpoints (see logs/${stage}_check_setup.log)"
  }
  if {[regexp -nocase {no clock|multiple clocks} $report]} {
    lappend failures "registers without a single clock (see logs/${stage}_check_setup.log)"
  }

  # Macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend failures "macro [$inst getName] is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # Supply pins and grid
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open_supply
        if {$open_supply <= 10} {
          puts "  unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_supply} {
    lappend failures "$open_supply supply pins unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![llength [$net getSWires]]} continue
    set scope [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$scope}]} {
      lappend failures "grid of [$net getName] does not reach every cell"
    }
  }

  puts "Check $stage: [llength $macros] macros, [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  if {[llength $failures]} {
    flow_error "check after $stage failed"
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  file delete $file
  foreach command {
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 3 -digits 1}
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
    {report_design_area}
    {report_vt_mix}
    {report_cell_usage -verbose}
  } {
    tee -quiet -append -file $file $command
  }
  puts "Stage $stage: [exec grep -E {^(worst slack|tns|Design area|Vt)} $file | tr \n {;}]"
}

# Share of each threshold voltage among the placed cells, taps left out
proc report_vt_mix {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
    dict incr counts $vt
    incr total
  }
  set fields {}
  dict for {vt count} $counts {
    lappend fields [format "%s %d (%.1f%%)" [dict get {R RVT L LVT SL SLVT} $vt] $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts "Vt mix: [join $fields {, }]"
}
