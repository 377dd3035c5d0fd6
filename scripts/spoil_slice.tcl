source flow/afd_slice/setup.tcl
read_db $::env(SPOIL_FROM)
set block [ord::get_db_block]

# Each fault is one that the global placement stage must refuse.
switch $::env(SPOIL_FAULT) {
  macro {
    # The fair table moves 1.024 um north, off the M4 pitch and into row 0,
    # and the state table 2.016 um east, out of the core.
    foreach {table dx dy} {u_fair_table 0 1024 u_state_table 2016 0} {
      foreach inst [$block getInsts] {
        if {[string match *$table* [$inst getName]]} {
          lassign [$inst getOrigin] x y
          $inst setPlacementStatus PLACED
          $inst setOrigin [expr {$x + $dx}] [expr {$y + $dy}]
          $inst setPlacementStatus FIRM
        }
      }
    }
  }
  supply {
    # The global connection rules are dropped and one macro's ground is cut.
    clear_global_connect
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VSS] disconnect
        break
      }
    }
  }
  default {
    error "no fault named $::env(SPOIL_FAULT)"
  }
}

file mkdir [file dirname $::env(SPOIL_TO)]
write_db $::env(SPOIL_TO)
