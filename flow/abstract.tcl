# Slice views for the top: abstract LEF and a timing model of one corner a session

set input_db $::env(OUT)/place.odb
# The view's arcs must not hold the clock driver's delay: the SDC leaves it out
set ::timing_view 1
source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement
write_timing_model -library_name l1i_slice -cell_name l1i_slice $out/l1i_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/l1i_slice.lef
}
