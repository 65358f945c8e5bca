# Power grid

set input_db $::env(OUT)/floorplan.odb
source [file join [file dirname [info script]] open.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "l1i_slice"} {
  # Rails on M1 and M2, straps on M5 that are the slice's power pins
  define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # SRAM supply pins run on M4 and meet the straps above them
  define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_256x34} -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # Rails on M1 and M2 and M5 straps in the spine, M6 and M7 straps over the
  # whole die that drop onto the slices' M5 straps, and a mesh on M8 and M9
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
  # VDD and VSS straps of the mesh alternate 25 um apart, so that each crossing
  # of a rail's M8 and M9 straps has room for a bump pad of 16 um. At 0.8 um
  # apart, a VDD bump and a VSS bump would have stood on one spot.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The default via arrays break the V6 and V8 spacing rules of the deck
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name slice -voltage_domains CORE -macro -cells l1i_slice -halo {0 0 0 0}
  add_pdn_connect -grid slice -layers {M5 M6}
}

pdngen

write_db $out/pdn.odb
