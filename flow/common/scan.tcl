proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  return $nets
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces each DFFHQNxN by SDFHxN of the same threshold voltage, keeping its
# name and nets, and ties SE to the scan_en port. The instance is rebuilt
# because the two masters have different pin lists. The kit's scan flops have
# only QN and no reset, so chains invert at every stage and flops with an
# asynchronous reset stay out of them.
proc swap_scan_flops {keep_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      if {[regexp {^DFFHQx4|^DFFL} $master]} {
        error "[$inst getName]: $master has no scan flip-flop of the same kind"
      }
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $keep_patterns]} {
      incr kept
      continue
    }
    set nets [signal_nets $inst]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped, $kept kept as they are"
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Orders flops along a path that sweeps the core in horizontal bands, turning
# at each band's end, so that neighbours in a chain are neighbours on the die.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The RTL drives each scan_out from a tie, directly or through a port buffer.
# A port buffer is kept and takes the chain's last QN, a bare tie gives way to
# a new buffer, and a tie left driving nothing is removed.
proc drive_scan_out {port source} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set out_net [port_net $block $port]
  set driver [$out_net getFirstOutput]
  set buffer NULL
  set tie NULL
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
    }
  } elseif {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
  }
  if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
    set tie_net [[$tie findITerm [expr {[$tie findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL" && ![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }
  if {$buffer eq "NULL"} {
    regexp {(\d+)\]?$} $port -> bit
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$bit]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $source
  return $buffer
}

# Moves a port onto the north edge right above a point, within the stretch of
# that edge that the other pins already use, on the nearest M5 track that
# keeps two tracks from every other pin.
proc place_north_pin {port x} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set top [[$block getDieArea] yMax]
  set from 1e12
  set to -1e12
  set taken {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] == $top && [$bterm getName] ne $port} {
      set from [expr {min($from, [$box xMin])}]
      set to [expr {max($to, [$box xMax])}]
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set pitch [expr {round(0.048 * $units)}]
  set offset [expr {round(0.012 * $units)}]
  set x [expr {round((min(max($x, $from), $to) - $offset) / double($pitch)) * $pitch + $offset}]
  for {set step 0} {$step < 1000} {incr step} {
    set candidate [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $pitch}]
    set free 1
    foreach other $taken {
      if {abs($other - $candidate) < 2 * $pitch} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  place_pin -pin_name $port -layer M5 -location [list [expr {$candidate / double($units)}] [expr {$top / double($units)}]] -force_to_die_boundary
}

# Stitches the scan flops of one clock into the chains listed in ports
# ({scan_in scan_out} pairs), in equal parts of the snake order, and appends
# the chains to the order file for the shift simulation. Each chain starts at
# its northern end, and its ports move to the north edge above its two ends,
# because the ports have no load when the pins are first placed.
proc stitch_scan_chains {clock ports order_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set flops [snake_order $flops $band]
  set count [llength $ports]
  set total [llength $flops]
  set channel [open $order_file a]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    if {[lindex [[lindex $members end] getLocation] 1] > [lindex [[lindex $members 0] getLocation] 1]} {
      set members [lreverse $members]
    }
    set previous [port_net $block $scan_in]
    puts $channel "chain $scan_in $scan_out $clock [llength $members]"
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        $output connect $previous
      }
      puts $channel "  [string map {\\ {}} [$inst getName]]"
    }

    set head [lindex $members 0]
    set tail [lindex $members end]
    set buffer [drive_scan_out $scan_out $previous]
    if {[$buffer getPlacementStatus] eq "NONE"} {
      lassign [$tail getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    place_north_pin $scan_in [lindex [$head getLocation] 0]
    place_north_pin $scan_out [lindex [$buffer getLocation] 0]
  }
  close $channel
  puts "scan: $total flip-flops on $clock in $count chains"
}
