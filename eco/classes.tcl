# PATH CLASSES
# Each timed path falls into the first class that it matches. Shift mode is
# all scan, as is a path into a scan input in functional mode, and a path
# between clocks is a crossing.
proc path_class {design mode path} {
  if {$mode eq "shift" || [regexp {/SI$} [get_full_name [get_property $path endpoint]]]} {
    return scan
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossings
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return ports
  }
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {$design eq "afd_top"} {
    foreach name [list $start_name $end_name] {
      if {[regexp {^u_slice([0-7])/} $name -> slice]} {
        return [expr {$slice >= 6 ? "slices_6_7" : "slices_0_5"}]
      }
    }
    if {$end_clock ne "" && [get_name $end_clock] eq "hclk"} {
      return fabric
    }
    return controller
  }
  set end_master [get_property [get_cells -of_objects $end] ref_name]
  set start_master [get_property [get_cells -of_objects $start] ref_name]
  if {$end_master eq "fakeregfile_128x64" && [regexp {/(wdata_in|wmask_in)} $end_name]} {
    return sketch_loop
  }
  if {[string match fakeregfile* $end_master] || [string match fakeregfile* $start_master]} {
    return register_files
  }
  if {[regexp {^u_(decide|share)\.} $end_name]} {
    return multiply_compare
  }
  return other
}

proc is_port {object} {
  return [expr {[get_property $object is_port] ? 1 : 0}]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports $name]
  }
  return $found
}
