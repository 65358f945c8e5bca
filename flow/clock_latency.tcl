# Clock arrival at register pins on the loaded parasitics

# Latest arrival at a pin, in ps, or "" where no clock reaches it
proc pin_latency {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"]
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

# Register and SRAM clock pins below a clock net, through buffers and inverters
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { set pins [concat $pins [register_clock_pins [$output getNet]]] }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
