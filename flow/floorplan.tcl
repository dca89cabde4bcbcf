# Salon-ITU floorplan
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $out_dir/synth.v
link_design $::env(DESIGN_TOP)
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Remove the synthesis buffers. ABC chains BUFx2 cells on wide fanouts, ten
# loads a stage, which cost 800 ps on one path; repair_design rebuffers each
# net once cells are placed.
remove_buffers

# Set the frozen outline. The die is the 2:1 rectangle of the RTL freeze,
# less its northeast corner, and the core is the die less a margin on every
# side, notch edges included. The notch corner sits on the site and row
# grids (106.92 um is 396 rows).
set width 356.4
set height 178.2
set notch_x 237.6
set notch_y 106.92
set margin 2.16
set site_width 0.054
set row_height 0.27
set core_llx $margin
set core_lly $margin
set core_urx [expr {$width - $margin}]
set core_ury [expr {$height - $margin}]
set core_l_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) \
  - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]
puts [format "Die %.3f x %.3f um, notch from x %.3f y %.3f, core L %.1f um2, starting utilization %.1f%%" \
  $width $height $notch_x $notch_y $core_l_area [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Cut the rows that reach into the notch, keeping the margin to its edges
set notch_core_x [expr {$notch_x - $margin}]
set notch_core_y [expr {$notch_y - $margin}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_y [lindex $origin 1]
  if {$row_y + [um $row_height] <= [um $notch_core_y]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x [lindex $origin 0]
  set sites [expr {([um $notch_core_x] - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# Block placement and routing over the notch on every layer
set blockage [odb::dbBlockage_create $block [um $notch_core_x] [um $notch_core_y] [um $width] [um $height]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $width] [um $height]
  }
}

# Find the macros by master and name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place the ray-state row flush with the south and west core edges, pins east.
# u_ray_dir is read only by triangle dispatch and goes west; u_hit_rec sits
# nearest the commit logic and goes east. Each macro has a 2 um halo all round
# and a 7 um channel for its registers and hold buffers beyond the east halo.
set halo 2.0
set channel 7.0
set macro_x $core_llx
foreach pattern {*u_ray_dir* *u_ray_org* *u_ray_rcp* *u_hit_rec*} {
  set inst [find_macro fakeram_256x128 $pattern]
  set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  place_macro -macro_name [$inst getName] -location [list $macro_x $core_lly] -orientation MY
  set row_top [expr {$core_lly + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  set macro_x [expr {ceil(($macro_x + $macro_width + 2 * $halo + $channel) / $site_width) * $site_width}]
}
set row_east [expr {$macro_x - $halo}]

# Centre the micromap cache in the south band between the row and the notch
set inst [find_macro fakeram7_64x256 *u_omm_cache*]
set omm_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
set omm_span [expr {$halo + $omm_width + $halo + $channel}]
set omm_x [expr {$row_east + ($notch_x - $row_east - $omm_span) / 2.0 + $halo}]
set omm_x [expr {round($omm_x / $site_width) * $site_width}]
place_macro -macro_name [$inst getName] -location [list $omm_x $core_lly] -orientation MY
set omm_east [expr {$omm_x + $omm_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Insert taps and end caps, cutting rows around each macro's halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Record the outline for the later stages and the floorplan check
set outline [open $out_dir/outline.tcl w]
puts $outline "set outline_width $width"
puts $outline "set outline_height $height"
puts $outline "set outline_notch_x $notch_x"
puts $outline "set outline_notch_y $notch_y"
puts $outline "set outline_margin $margin"
puts $outline "set outline_halo $halo"
puts $outline "set outline_channel $channel"
puts $outline "set outline_row_east $row_east"
puts $outline "set outline_row_top $row_top"
close $outline

# Place the pins by interface
source $out_dir/outline.tcl
source flow/pins.tcl

# Report
set report [open $out_dir/floorplan.rpt w]
puts $report [format "cells_um2 %.1f" $cell_area]
puts $report [format "macros_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "notch_um %.3f %.3f" $notch_x $notch_y]
puts $report [format "core_l_um2 %.1f" $core_l_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $report
puts [exec cat $out_dir/floorplan.rpt]

write_db $out_dir/floorplan.odb
