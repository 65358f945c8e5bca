# Libraries, design and constraints for an OpenROAD stage

source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }

# The top reads the slice as a hardened block
if {$design eq "l1i_top"} {
  read_liberty $::env(SLICE_LIB)
}

if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  if {$design eq "l1i_top"} { read_lef $::env(SLICE_LEF) }
  read_verilog $::env(OUT)/synth.v
  link_design $design
}

# The flow leaves the test controls free, so its repair also sees the shift paths
set ::flow_scan_free 1
read_sdc $::env(SDC)

source $platform/setRC.tcl
# Clock nets are estimated on M5, whose resistance is a third of the platform's default
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
