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

# Clock gate, ties and ABC's load model
set clock_gate_cell  ICGx1_ASAP7_75t_R
set tie_high_cell    {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell     {TIELOx1_ASAP7_75t_L L}
set abc_driver_cell  BUFx2_ASAP7_75t_L
set abc_load_ff      3.898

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

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Liberty files that synthesis maps to, at SS
proc synth_logic_libs {} {
  return [kit_libs SS $::synth_logic_vt {AO INVBUF OA SIMPLE}]
}

proc synth_flop_libs {} {
  return [kit_libs SS $::synth_flop_vt {SEQ}]
}

# The option before each value, as Yosys takes lists
proc option_list {option values} {
  set words {}
  foreach value $values {
    lappend words $option $value
  }
  return $words
}

proc read_synth_libraries {} {
  foreach file [concat [synth_logic_libs] [synth_flop_libs]] {
    read_liberty -lib $file
  }
}

proc gate_clocks {} {
  global synth_clock_gate_min_flops clock_gate_cell

  # SE is tied low here and joined to the scan enable once scan flops are in.
  if {$synth_clock_gate_min_flops > 0} {
    clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clock_gate_min_flops
  }

  # Registers keep the name of the wire they drive, for the equivalence proofs
  splitnets
  yosys rename -wire {t:$_*DFF*}
}

# DFFHQx4 has no scan twin and the DFFHQN cells do, so only DFFHQN is allowed.
proc map_flops {} {
  dfflibmap -liberty [lindex [synth_flop_libs] 0] {*}[option_list -dont_use $::kit_dont_use] \
    -dont_use DFFHQx4* -dont_use DFFL* -dont_use SDF* -dont_use ICG*
  opt
  setundef -zero
}

# Logic mapping and ties, with further ABC options
proc map_logic {args} {
  global build_dir abc_driver_cell abc_load_ff abc_period_ps kit_dont_use tie_high_cell tie_low_cell
  set constraints $build_dir/abc.constr
  set channel [open $constraints w]
  puts $channel "set_driving_cell $abc_driver_cell"
  puts $channel "set_load $abc_load_ff"
  close $channel
  abc -D $abc_period_ps -constr $constraints {*}[option_list -liberty [synth_logic_libs]] \
    {*}[option_list -dont_use $kit_dont_use] {*}$args

  splitnets
  opt_clean -purge
  hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
  opt_clean -purge
}

proc write_synth_netlist {} {
  global build_dir
  set reports $build_dir/reports
  set netlist $build_dir/1_synth.v
  file mkdir $reports
  tee -o $reports/synth_check.txt check
  tee -o $reports/synth_stat.txt stat {*}[option_list -liberty [concat [synth_logic_libs] [synth_flop_libs]]]
  check -assert -mapped
  write_verilog -noattr -noexpr -nohex -nodec $netlist.partial
  file rename -force $netlist.partial $netlist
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

# Final layout with its extracted wires
proc open_final_layout {} {
  global build_dir
  read_db $build_dir/7_final.odb
  set_layer_parasitics
  read_spef $build_dir/7_final.spef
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
# Floorplan
# ---------------------------------------------------------------------------

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}]
}

# Ports that match the patterns, each pattern in bus order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {![string match $pattern $name] || $name in $names} continue
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend matched [list $index $name]
    }
    if {![llength $matched]} {
      flow_error "pin pattern $pattern matches no port"
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

# Track positions across an edge, from the layer's first track
proc edge_tracks {layer low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set inside {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend inside $position
    }
  }
  return $inside
}

proc place_edge_pin {name side layer position} {
  global die_width die_height pin_depth
  switch $side {
    north { set location [list $position $die_height]; set size [list 0.024 $pin_depth] }
    south { set location [list $position 0];           set size [list 0.024 $pin_depth] }
    west  { set location [list 0 $position];           set size [list $pin_depth 0.024] }
    east  { set location [list $die_width $position];  set size [list $pin_depth 0.024] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Spreads the ports evenly over the tracks between low and high, on the
# layer that the pin plan gives the side
proc spread_pins {side low high names} {
  set layer [dict get $::pin_plan $side layer]
  set tracks [edge_tracks $layer $low $high]
  if {[llength $names] > [llength $tracks]} {
    flow_error "[llength $names] pins on the $side edge from $low to $high, but [llength $tracks] tracks"
  }
  set step [expr {double([llength $tracks] - 1) / max([llength $names] - 1, 1)}]
  set slot 0
  foreach name $names {
    place_edge_pin $name $side $layer [lindex $tracks [expr {int(round($slot * $step))}]]
    incr slot
  }
}

proc repair_ties {} {
  global tie_low_cell tie_high_cell tie_separation
  foreach tie [list $tie_low_cell $tie_high_cell] {
    lassign $tie cell port
    set lib_cell [lindex [get_lib_cells $cell] 0]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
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

# Orders flops in a serpentine over bands of rows, the bands rising or falling
proc serpentine {flops band_height rising} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$rising ? $band : -$band}] $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Links the members of one chain from its scan input port to its scan
# output port
proc connect_chain {scan_in_port scan_out_port port members} {
  set block [ord::get_db_block]
  set in_term  [$block findBTerm "${scan_in_port}\[$port\]"]
  set out_term [$block findBTerm "${scan_out_port}\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    flow_error "scan ports for chain $port are missing"
  }
  set source_net [$in_term getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "${scan_in_port}\[$port\]"]
    $in_term connect $source_net
  }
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
  if {$out_net ne "NULL"} {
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
  }
  $out_term connect $source_net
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
  set band_height [expr {round($band_rows * $row_height * [$block getDbUnitsPerMicron])}]
  set ordered [serpentine $flops $band_height 1]

  # Cut into chains of equal length
  set length [expr {($count + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    connect_chain $scan_in_port $scan_out_port $chain $members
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

# Checks, reports and saves a placed stage
proc close_stage {check stage} {
  estimate_parasitics -placement
  check_stage $check 1
  report_stage $stage
  save_checkpoint $stage
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Pin access loads the design into the detailed router, so every blockage
# must be in before this.
proc route_globally {} {
  pin_access
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $::build_dir/reports/6_congestion.rpt \
    -verbose
}

# Detailed route with the router's report and maze log named by the stage
proc route_in_detail {stage args} {
  global build_dir
  detailed_route \
    -output_drc $build_dir/reports/${stage}_drc.rpt \
    -output_maze $build_dir/logs/${stage}_maze.log \
    {*}$args \
    -verbose 1
}

# ---------------------------------------------------------------------------
# Changes on a routed database
# ---------------------------------------------------------------------------

# New and resized cells go in with every other cell locked, and only the
# nets that they touch are routed again.
proc lock_placed_cells {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $before
}

# Cells that are new, or have another master, since lock_placed_cells
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc unlock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Signal nets on the pins of the cells, added by name to nets
proc signal_nets {insts {nets {}}} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Nets whose wires are taken off are routed anew
proc remove_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Stops the run on violations left by the detailed router, keeping the
# database for a look. ASAP7 gives no antenna rules, so the antenna check
# finds nothing by design. It runs to show that no rule was read.
proc stop_on_route_violations {violations stage {what ""}} {
  global build_dir
  if {$violations} {
    write_db $build_dir/${stage}_failed.odb
    flow_error "detailed route$what left $violations violations (see reports/${stage}_drc.rpt)"
  }
  check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
}

# The router's own violation count, from its report of the stage
proc check_detailed_route {stage {what ""}} {
  set channel [open $::build_dir/reports/${stage}_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Detailed route$what: $violations violations"
  stop_on_route_violations $violations $stage $what
}

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------

# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# wires that are already routed. The placer fills each gap with the
# threshold voltage of its neighbours, so every flavour is offered.
proc filler_cells {} {
  global flow_vts vt_lef_tag
  set fillers {}
  foreach vt $flow_vts {
    set tag [dict get $vt_lef_tag $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  return $fillers
}

# Every row must be filled from end to end, so that each n-well reaches a
# tap. Rows are cut around macros, so each row is measured by itself.
proc fill_rows {} {
  filler_placement [filler_cells]
  global_connect
  check_placement -verbose

  set block [ord::get_db_block]
  set gaps 0
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$row getName] [$box xMin] [$box xMax] [$box yMin]]
  }
  set by_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach span $row_spans {
    lassign $span name x0 x1 y
    set covered 0
    if {[dict exists $by_y $y]} {
      foreach cell [dict get $by_y $y] {
        lassign $cell a b
        set covered [expr {$covered + max(0, min($b, $x1) - max($a, $x0))}]
      }
    }
    if {$covered != $x1 - $x0} {
      incr gaps
    }
  }
  if {$gaps} {
    flow_error "$gaps rows are not filled end to end"
  }
}

# Written before extraction, which drops the router's patches
proc write_final_layout {} {
  global build_dir
  save_checkpoint 7_final
  write_def $build_dir/7_final.def
  write_verilog -remove_cells [concat [filler_cells] TAPCELL_ASAP7_75t_R] $build_dir/7_final.v
}

# Area, hold buffers and SLVT share, appended to the figures file.
# Standard cells are counted without fill and taps; utilization counts the
# macros as well, as OpenROAD reports it.
proc write_cell_figures {file} {
  set block [ord::get_db_block]
  set square_microns [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set hold_count 0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square_microns}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square_microns}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  set channel [open $file a]
  if {$macro_area > 0} {
    puts $channel [format "Cell area %.1f um2, macros and lanes %.1f um2, core %.1f um2, utilization %.1f%%" \
      $cell_area $macro_area $core_area $utilization]
  } else {
    puts $channel [format "Cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
      $cell_area $core_area $utilization]
  }
  puts $channel [format "Hold buffers %d, %.1f um2, %.2f%% of cell area" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
  puts $channel [format "SLVT cells %d of %d, %.1f%%" \
    $slvt_cells $cells [expr {100.0 * $slvt_cells / $cells}]]
  close $channel
}

# The platform's technology file names its LEF files relative to the kit.
# A copy with full paths is written beside the DEF, because KLayout reads
# LEF paths from the DEF's folder and drops the vias of a LEF it can't find.
# The cells of the given LEF and GDS files come after the kit's own.
proc write_final_gds {lefs gds_files} {
  global platform_dir tech_lef flow_vts vt_lef_tag build_dir design
  set channel [open $platform_dir/KLayout/asap7.lyt r]
  set technology [read $channel]
  close $channel
  set lef_entries "<lef-files>$tech_lef</lef-files>"
  foreach vt $flow_vts {
    append lef_entries "<lef-files>[kit_lef $vt]</lef-files>"
  }
  foreach lef $lefs {
    append lef_entries "<lef-files>$lef</lef-files>"
  }
  regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
  set channel [open $build_dir/klayout.lyt w]
  puts -nonewline $channel $technology
  close $channel

  set cell_gds {}
  foreach vt $flow_vts {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_220121a.gds
  }
  exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build_dir/7_final.def \
    -rd in_files=[join [concat $cell_gds $gds_files] " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/7_final.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    > $build_dir/logs/7_stream.log 2>@1
}

# Picture of the GDS: the given layers ({layer colour ...}) in solid
# colours on white
proc write_picture {layers width height} {
  global build_dir
  set picture {
import sys
import klayout.lay as lay
gds, png, width, height, *layers = sys.argv[1:]
view = lay.LayoutView()
view.load_layout(gds)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, color in zip(layers[0::2], layers[1::2]):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.fill_color = int(color, 0)
    node.frame_color = int(color, 0)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, int(width), int(height))
}
  exec $::env(PYTHON_EXE) -c $picture $build_dir/7_final.gds $build_dir/7_final.png $width $height {*}$layers 2>@1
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

# Latency and skew of every clock at each corner, in a new file
proc report_clock_tree {file corners} {
  file delete $file
  foreach corner $corners {
    tee -quiet -append -file $file [list report_clock_latency -scenes $corner -digits 1]
    tee -quiet -append -file $file [list report_clock_skew -scenes $corner -digits 1]
  }
}
