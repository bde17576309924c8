# ---------------------------------------------------------------------------
# macros.tcl
# SRAM and lane views for top-level sessions
# ---------------------------------------------------------------------------

# The SRAMs ship one typical view, which stands for every corner and is
# derated in the SDC.
proc read_macro_views {corners {with_lef 1}} {
  global platform_dir kit_macros lane_lef lane_libs
  if {$with_lef} {
    foreach macro $kit_macros {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_lef $lane_lef
  }
  foreach corner $corners {
    foreach macro $kit_macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
    read_liberty -corner $corner [dict get $lane_libs $corner]
  }
}

proc open_top_checkpoint {name {corners {SS FF}}} {
  global build_dir top_threads
  read_platform $corners
  set_thread_count $top_threads
  read_macro_views $corners 0
  read_db $build_dir/$name.odb
  set_layer_parasitics
}

# Instances of a master, sorted by the first number in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set index 0
    regexp {([0-9]+)} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {![llength $found]} {
    flow_error "no instance of $master_name"
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}
