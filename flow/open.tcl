# Libraries, design and constraints for an OpenROAD stage

source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# The stages load the slow corner for setup and the fast one for hold, so that
# repair sees both. A session that names CORNER (the slice's timing views)
# loads that corner alone, because with several loaded a view takes the slow
# clock-to-output at the fast corner.
if {[info exists ::env(CORNER)]} {
  set flow_corners [list $corner]
} else {
  set flow_corners {SS FF}
}
define_corners {*}$flow_corners
# A stage that times scan shift (shift_timing set) reads the SEQ libraries
# without the clock gates' condition ENA + !ENA*SE. With SE held high the
# timer takes that conditional arc and disables the unconditional CLK to GCLK
# arc, so registers behind a gate would have no clock.
foreach flow_corner $flow_corners {
  foreach lib [concat [corner_libs $flow_corner] $macro_libs] {
    if {[info exists shift_timing] && [string match *_SEQ_* [file tail $lib]]} {
      set lib [condition_free_copy $lib $out/liberty_shift]
    }
    read_liberty -corner $flow_corner $lib
  }

  # The top reads the slice as a hardened block
  if {$design eq "l1i_top"} {
    read_liberty -corner $flow_corner [string map [list _SS.lib _$flow_corner.lib] $::env(SLICE_LIB)]
  }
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

# The top's M6 and M7 from its own extraction: medians over the nets routed
# mostly on one layer (top-13, 455 nets on M6 and 342 on M7). With the
# platform's 0.176 fF/um on M6, repair left 245 slice-pin nets over the slew
# limit, where extraction read 0.214.
if {$design eq "l1i_top"} {
  set_layer_rc -layer M6 -resistance 0.0140 -capacitance 0.214
  set_layer_rc -layer M7 -resistance 0.0140 -capacitance 0.096
}
# Clock nets are estimated on the layers of their upper branches, whose
# resistance is a third of the platform's default or less
set_wire_rc -clock -layer [expr {$design eq "l1i_top" ? "M6" : "M5"}]

set_dont_use $dont_use_cells

# Electrical repair with scan_mode free. Both modes hold it constant, and
# repair_design passes over a constant net, so its buffer tree at the top
# reached 1.07 ns of slew at sign-off (top-12).
proc repair_electrical {args} {
  set scan_mode [get_ports scan_mode]
  unset_case_analysis $scan_mode
  repair_design {*}$args
  set_case_analysis 0 $scan_mode
}
