# PIN ROWS
proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

# Spreads the ports, in the order given, along the south or north edge between
# two x positions, one to an M5 track.
proc place_pin_row {ports edge from to} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {double($edge eq "south" ? [$die yMin] : [$die yMax]) / $units}]
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
