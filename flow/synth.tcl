# Synthesis of one level to a mapped netlist at the slow corner

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# Libraries
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL
set files {}
set list [open $::env(FILE_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list

# A sizing run replaces the package's PREFIX_BYTES in a copy of the package, so the RTL stays as written.
if {[info exists ::env(PREFIX_BYTES)] && $::env(PREFIX_BYTES) ne ""} {
  set index [lsearch -glob $files *l1i_pkg.sv]
  set source [open [lindex $files $index]]
  set text [read $source]
  close $source
  if {![regsub {(parameter\s+int\s+PREFIX_BYTES\s*=\s*)\d+} $text "\\1$::env(PREFIX_BYTES)" text]} {
    error "PREFIX_BYTES not found in [lindex $files $index]"
  }
  set copy [file join $out l1i_pkg.sv]
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  lset files $index $copy
}

# The top takes the slice as a hardened block
set blackboxes {}
if {$design eq "l1i_top"} {
  set blackboxes {--blackboxed-module l1i_slice}
}
read_slang --top $design --ignore-assertions {*}$blackboxes {*}$files
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten -run :fine
synth -top $design -run fine: -noabc
opt -purge

# Flops keep their register names, which helps equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops from the first Vt only, and never DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

# Logic mapped for delay over every Vt
set constr [file join $out abc.constr]
set sink [open $constr w]
puts $sink "set_driving_cell $driver_cell"
puts $sink "set_load $port_load_ff"
close $sink
set liberty {}
foreach lib $cell_libs { lappend liberty -liberty $lib }
abc -D $abc_period_ps -constr $constr {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# The slice instances keep no parameters: the hardened block takes none
if {[llength $blackboxes]} {
  set dump [tee -q -s result.string dump t:l1i_slice]
  set unset {}
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $dump]] {
    if {![string match {parameter*} $name]} { lappend unset -unset $name }
  }
  if {[llength $unset]} { setparam {*}$unset t:l1i_slice }
}

tee -o [file join $out synth_stat.txt] stat {*}$liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v]
