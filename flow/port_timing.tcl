# Latest or earliest arrival at an output port, over both edges and every path of one corner
proc port_arrival {port side corner} {
  # The slack query brings the arrivals up to date after a change, which
  # reading the paths alone does not
  get_property $port [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $corner " [$path tag]]} continue
      set time [$path arrival]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
  }
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}
