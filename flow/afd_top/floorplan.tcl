source flow/afd_top/setup.tcl
read_verilog $::env(NETLIST)
link_design afd_top
read_sdc_strict $::env(SDC)

# OUTLINE
# From the south: a margin, a strip for the port buffers, the slice row, the
# channel of the write-back and read-return buses, a band for the top's logic
# and a margin. From the west: a margin, the row of eight slices and a
# clearance. The keep-out is a square of 6% of the outline at the north-east
# corner, side s = sqrt(0.06 W H), placed where the die comes out smaller:
#   beside slice 7, so that W - s = margin + row + clearance, and with W = 2H
#     H = (margin + row + clearance) / (2 - sqrt(0.12))
#   over the whole row, its south edge on the channel, so that H - s = stack
#     (margin, strip, slice and channel), and with W = 2H
#     H = stack / (1 - sqrt(0.12))
# H is rounded up to rows, and W beside slice 7 then solves the first equation
# exactly. The channel and the band must still hold the top's own cells, taps
# and repair (about 4,000 um2), so the band is at least 21.6 um. The placed
# slice gives 597.888 x 300.240 um with a 103.680 um keep-out beside slice 7,
# against 734.832 x 367.200 um with it over the row.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "afd_slice"} {
    regexp {u_slice(\d+)$} [$inst getName] -> pipe
    dict set slices $pipe $inst
  }
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]
set gap 10.368            ;# between slices, 24 sites
set clearance 4.32        ;# slice 7 to the keep-out
set margin 2.16
set strip 8.64
set channel 21.6
set band_min 21.6
set stack [expr {$margin + $strip + $slice_height + $channel}]
set pitch [expr {$slice_width + $gap}]
set row_width [expr {[dict size $slices] * $pitch - $gap}]

set beside [expr {$margin + $row_width + $clearance}]
set height [expr {max($beside / (2 - sqrt(0.12)), $stack + $band_min + $margin)}]
set height [expr {ceil($height / 2.16) * 2.16}]
set root [expr {(sqrt(0.06 * $height) + sqrt(0.06 * $height + 4 * $beside)) / 2}]
set width [expr {ceil($root * $root / 0.432) * 0.432}]

set beside_row 1
set over_height [expr {ceil($stack / (1 - sqrt(0.12)) / 2.16) * 2.16}]
set over_width [expr {ceil(max(2 * $over_height, $row_width + 2 * $margin) / 0.432) * 0.432}]
if {$over_width * $over_height < $width * $height} {
  set width $over_width
  set height $over_height
  set beside_row 0
  puts "floorplan: the keep-out stands over the slice row"
}
set keepout [expr {floor(sqrt(0.06 * $width * $height) / 0.432) * 0.432}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), keep-out %.3f um square (%.2f%%), slice row %.3f um, logic band %.3f um" \
  $width $height [expr {$width * $height}] $keepout [expr {100 * $keepout * $keepout / ($width * $height)}] $row_width \
  [expr {$height - $stack - $margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SLICE ROW
# Pipe 0 is at the west. Each origin sits on the 0.432 um grid of sites and
# M5 tracks and on the 2.16 um grid of rows and M4 tracks, so that the
# slices' own pins and grid land on the top's tracks.
set slice_y [expr {$margin + $strip}]
dict for {pipe inst} $slices {
  set x [expr {$margin + $pipe * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: slices at x %.3f to %.3f, y %.3f, pitch %.3f um, gap %.3f um" \
  $margin [expr {$margin + $row_width}] $slice_y $pitch $gap]

# KEEP-OUT
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout_box -layer $layer
}

# Rows are taken out of the keep-out, the channels between slices and the
# clearance east of slice 7, so that no tap or cell lands there. The channels
# are left to routing.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($x0 - $x) / $spacing)}]
    set east_x [expr {$x + int(ceil(double($x1 - $x) / $spacing)) * $spacing}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $spacing)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
# Rows stop 1.08 um short of the keep-out. A rail along its south edge would
# be cut off the grid by the obstructions.
lassign $keepout_box keepout_x keepout_y
clear_rows [expr {$keepout_x - 1.08}] [expr {$keepout_y - 1.08}] $width $height
dict for {pipe inst} $slices {
  set from [expr {[[$inst getBBox] xMax] / double($units)}]
  if {[dict exists $slices [expr {$pipe + 1}]]} {
    set to [expr {[[[dict get $slices [expr {$pipe + 1}]] getBBox] xMin] / double($units)}]
  } elseif {$beside_row} {
    set to [expr {$width - $keepout}]
  } else {
    continue
  }
  clear_rows $from $slice_y $to [expr {$slice_y + $slice_height}]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# PINS
# Each pipe's descriptor and decision pins sit right under its slice's own,
# in the same span and order. The depth stream enters on the west edge above
# the slice row, where the controller is, and everything else on the north
# edge west of the keep-out, the AHB pins east of the controller's quarter of
# the width.
# Regions that held the controller and the registers at these places cost
# 150 ps on the step's paths to the probe registers, so the placer is left to
# follow the pins alone.
set span_from 1e9
set span_to -1e9
foreach mterm [$slice_master getMTerms] {
  if {[string match desc_* [$mterm getName]] || [string match dec_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set span_from [expr {min($span_from, [$box xMin] / double($units))}]
    set span_to [expr {max($span_to, [$box xMax] / double($units))}]
  }
}
set placed {}
dict for {pipe inst} $slices {
  set south [ports_in_order [list desc${pipe}_valid desc${pipe}_sig* desc${pipe}_queue* desc${pipe}_len* desc${pipe}_tag* \
    dec${pipe}_valid dec${pipe}_drop dec${pipe}_tag*]]
  set x [expr {[lindex [$inst getOrigin] 0] / double($units)}]
  place_pin_row $south south [expr {$x + $span_from}] [expr {$x + $span_to}]
  lappend placed {*}$south
}
set depth [ports_in_order depth_*]
set north {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $placed && $name ni $depth} {
    lappend north $name
  }
}
set ahb {}
foreach name $north {
  if {[string match ahb_* $name]} {
    lappend ahb $name
  }
}
set_io_pin_constraint -pin_names $depth -region left:[expr {$slice_y + $slice_height}]-[expr {$height - $margin}]
set ahb_from [expr {round(0.25 * $width / 0.432) * 0.432}]
set_io_pin_constraint -pin_names $ahb -region top:$ahb_from-[expr {$width - $keepout - $margin}]
set_io_pin_constraint -pin_names [lmap name $north {expr {$name in $ahb ? [continue] : $name}}] \
  -region top:$margin-[expr {$width - $keepout - $margin}]
exclude_io_pin_region -region bottom:* -region right:* -region top:[expr {$width - $keepout}]-$width
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

# SCAN SWAP
# Synchronizer first stages stay plain flops, out of every chain. The reset
# synchronizers' flops have an asynchronous clear and are never swapped.
swap_scan_flops {*.meta$*}

save_stage floorplan
