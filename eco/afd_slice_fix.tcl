source eco/round.tcl

# METAL FIX
# The patch moves the pins that its connect lines name: spare inputs off their
# tie net, spare outputs onto new nets and one register's data pin. No cell is
# added, moved or resized, so only the nets whose pins changed are routed
# again, with every other wire held.
open_round afd_slice
begin_edits
set block [ord::get_db_block]
set channel [open $::env(FIX_PATCH)]
foreach line [split [read $channel] \n] {
  set words [split $line \t]
  if {[lindex $words 0] ne "connect"} {
    continue
  }
  lassign $words - instance pin name
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "patch: no pin $instance/$pin"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  # Spares and their tie nets are dont_touch, which stays once they are
  # connected.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set tied [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tied
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}
close $channel

set reports $::env(ECO_RESULTS)
file mkdir $reports
route_touched $reports
check_placement
check_supplies

puts [format "round end: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
set ::env(RESULTS) $reports
save_stage final

# The base is extracted as the flow extracted it, the ECO database as its
# rounds were, by the make rule.
if {$::env(FIX_EXTRACTION) eq "flow"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $reports/final/afd_slice.spef
}
