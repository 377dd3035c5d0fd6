# KIT VIEWS
set kit $::env(FLOW_HOME)/platforms/asap7
set vts {R L SL}
set macros {fakeregfile_128x64 fakeregfile_64x64}

proc read_kit_lefs {} {
  global kit vts macros
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }
}

# Cell libraries come first, because the first Liberty read sets the time unit
# (ps for the cells, ns for the register files).
proc read_kit_libs {corner} {
  global kit vts macros
  foreach vt $vts {
    foreach pattern {AO_%v_%c_nldm_211120.lib.gz INVBUF_%v_%c_nldm_220122.lib.gz OA_%v_%c_nldm_211120.lib.gz SEQ_%v_%c_nldm_220123.lib SIMPLE_%v_%c_nldm_211120.lib.gz} {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list %v ${vt}VT %c $corner] $pattern]
    }
  }
  foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
}

# STRICT CONSTRAINTS
# An SDC query that matches nothing is an error here, so that a renamed
# register or port cannot silently drop a constraint.
proc read_sdc_strict {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# STAGE OUTPUT
proc save_stage {stage} {
  set dir $::env(RESULTS)/$stage
  file mkdir $dir
  set name [[ord::get_db_block] getName]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}
