# Platform, libraries and cell choices shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Vt flavours, the first giving flops, ties and clock buffers
set vt_list [expr {[info exists ::env(VT)] ? $::env(VT) : "LVT RVT SLVT"}]
set vt_tags {}
foreach vt $vt_list { lappend vt_tags [dict get {LVT L RVT R SLVT SL} $vt] }
set primary [lindex $vt_tags 0]

# Liberty by corner: synthesis and the flow run at SS, and the slice's timing
# views are written once for each corner
proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set cell_libs [corner_libs $corner]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x34.lib]

# Copy of a SEQ library without the clock gates' enable condition on the
# CLK to GCLK arc
proc condition_free_copy {lib folder} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]} {
    error "no clock gate condition in $lib"
  }
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# LEF
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef]

# Cells kept out of mapping and repair: the platform's weak cells, scan flops and clock gates
# until the flow places them, and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cells by role
set driver_cell BUFx2_ASAP7_75t_R
set port_load_ff 4
set abc_period_ps 1250
set tie_high [list TIEHIx1_ASAP7_75t_$primary H]
set tie_low [list TIELOx1_ASAP7_75t_$primary L]
set min_buffer [list BUFx2_ASAP7_75t_$primary A Y]
set tap_cell TAPCELL_ASAP7_75t_$primary
set clock_buffers [list BUFx12_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx4_ASAP7_75t_$primary]
set site asap7sc7p5t

# Slice power straps on M5, which are also its power pins
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# Placement
set place_density 0.65

# Highest routing layer of each level
set top_routing_layer [dict create l1i_slice M5 l1i_top M7]

# Macro keep-out: 1 um beside an SRAM or slice and four rows above and below
set halo_x 1.0
set halo_y 1.08

# Utilization of the final slice layout, and the points that the clock tree,
# hold buffers on the SRAM inputs and repair add after placement
set final_utilization 53.0
set utilization_after_place 3.0
