# Threshold swaps: the variants of a cell and the cells on the data part of a
# path, for the swap stages (flow/eco_swap.tcl, flow/shift_swap.tcl)

# Threshold variants, slowest first
set thresholds {R L SL}
proc variant {inst step} {
  global thresholds
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem threshold]} { return "" }
  set index [expr {[lsearch -exact $thresholds $threshold] + $step}]
  if {$index < 0 || $index >= [llength $thresholds]} { return "" }
  set other [[ord::get_db] findMaster $stem[lindex $thresholds $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# The output pins of the cells on the data part of each path: the path's
# pins run from its endpoint back to its start, and the data part begins
# after the last port, register or block on the way
proc data_drivers {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    set drivers {}
    foreach pin [lreverse [[$path_end path] pins]] {
      if {![$pin is_driver]} continue
      if {[$pin is_top_level_port]} {
        set drivers {}
        continue
      }
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        set drivers {}
        continue
      }
      lappend drivers [get_full_name $pin]
    }
    lappend paths [list [get_full_name [$path_end pin]] $drivers]
  }
  return $paths
}
