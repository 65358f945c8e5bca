# Port slack of one mode at one corner, and the constraints as the timer reads them

source [file join [file dirname [info script]] .. settings.tcl]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# The clock gates' falling CLK to GCLK arc holds only when ENA + !ENA * SE.
# With SE tied high in shift the timer disables the unconditional arc, and no
# edge passes a gate, so the SEQ libraries are read from copies without the
# condition, as sign-off and the flat timing read them.
proc clock_gates_open {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} { return $lib }
  return [condition_free_copy $lib $::work/liberty_${::mode}_$::corner]
}

# Session as sign-off sets it up: parasitics before and after the constraints,
# because the constraints time the clock tree and a later load is timed
# wrongly until the parasitics are read again
foreach lib [concat $cell_libs $macro_libs] { read_liberty [clock_gates_open $lib] }
if {$level eq "l1i_top"} { read_liberty $::env(HANDOFF_SLICE_LIB) }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

write_sdc -no_timestamp $::env(HANDOFF_SDC_READ)

# Worst path from each input and to each output, "none" where no path is timed
proc worst {side args} {
  set found none
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {$found eq "none" || $slack < $found} { set found $slack }
  }
  if {$found eq "none"} { return none }
  format %.1f $found
}

set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [get_ports [$bterm getName]]
  set direction [get_property $port direction]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  lappend rows [join [list [$bterm getName] $direction [worst max $end $port] [worst min $end $port]] \t]
}
set table [open $work/ports_${mode}_$corner.tsv w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
puts $table [join [lsort -dictionary $rows] \n]
close $table
puts "budget: [llength $rows] ports of $level in $mode at $corner"
