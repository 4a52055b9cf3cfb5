# Layout and congestion pictures
#
# Usage: ODB=4_cts.odb OUT=runs/trial xvfb-run -a openroad -no_init -exit scripts/layout_images.tcl
# Writes OUT_layout.png, and with ROUTE=1 also routes globally and writes OUT_congestion.png.
# With ROUTED=1 the layout picture shows the wires of a routed database.
# WIDTH sets the picture's width in pixels (480 unless set).
# With ROUTE=1 and HEATMAP=FILE the routing congestion map is also written to
# FILE (CSV) and summed up by floorplan region.
# AREA="x1 y1 x2 y2" (um) draws that part of the die alone, and HIGHLIGHT
# names cells (a pattern) to highlight in it.

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_images: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 480}]
set ::resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDX]] / double($width)}]
set ::area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set ::area [list -area $::env(AREA)]
  lassign $::env(AREA) x1 y1 x2 y2
  set ::resolution [expr {($x2 - $x1) / double($width)}]
}
set ::route [expr {[info exists ::env(ROUTE)] && $::env(ROUTE)}]
set ::routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

# Save the pictures from the GUI, which draws only once it is shown
proc save_pictures {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Show the wires of a routed database, else the placement density
  if {$::routed} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    # Show the highlighted cells and their nets over the other cells alone
    if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
      gui::set_display_controls "Shape Types/Routing/*" visible false
      select -type Inst -name $::env(HIGHLIGHT) -highlight 0
      select -type Net -name $::env(HIGHLIGHT) -highlight 1
    }
    save_image {*}$::area -resolution $::resolution $::env(OUT)_layout.png
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
    save_image -resolution $::resolution $::env(OUT)_layout.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
  }

  # Route globally with the flow's layer settings
  if {$::route} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion -congestion_report_file $::env(OUT)_congestion.rpt
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -resolution $::resolution $::env(OUT)_congestion.png
    if {[info exists ::env(HEATMAP)] && $::env(HEATMAP) ne ""} {
      gui::dump_heatmap Routing $::env(HEATMAP)
    }
  }
}
gui::show save_pictures false

# Sum up the congestion map by floorplan region
# The macro rows span the macros with their keep-outs, the south band lies
# below them, the north band is the top 35 um of the core, and the channel
# columns lie between the macro rows and the north band.
proc region_congestion {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set rows_bottom $core_top
  set rows_top $core_bottom
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set rows_bottom [expr {min($rows_bottom, [ord::dbu_to_microns [$box yMin]] - 0.54)}]
    set rows_top [expr {max($rows_top, [ord::dbu_to_microns [$box yMax]] + 0.54)}]
  }
  set north_bottom [expr {$core_top - 35.0}]
  set regions [list \
    "south band" $core_bottom $rows_bottom \
    "macro rows" $rows_bottom $rows_top \
    "channel columns" $rows_top $north_bottom \
    "north band" $north_bottom $core_top]
  set sums [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set middle [expr {($y0 + $y1) / 2.0}]
    foreach {name bottom top} $regions {
      if {$middle < $bottom || $middle >= $top} continue
      dict lappend sums $name $value
    }
  }
  close $file
  foreach {name bottom top} $regions {
    if {![dict exists $sums $name]} {
      error "layout_images: no congestion cell in the $name"
    }
    set values [dict get $sums $name]
    set total 0.0
    set over 0
    foreach value $values {
      set total [expr {$total + $value}]
      if {$value > 100.0} { incr over }
    }
    puts [format "layout_images: %-15s y %6.1f to %6.1f um, congestion mean %5.1f%%, max %5.1f%%, %d of %d cells over 100%%" \
      $name $bottom $top [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] $over [llength $values]]
  }
}
if {$::route && [info exists ::env(HEATMAP)] && $::env(HEATMAP) ne ""} {
  if {![file exists $::env(HEATMAP)]} {
    error "layout_images: $::env(HEATMAP) was not written"
  }
  region_congestion $::env(HEATMAP)
}

foreach kind [expr {$::route ? {layout congestion} : {layout}}] {
  if {![file exists $::env(OUT)_$kind.png]} {
    error "layout_images: $::env(OUT)_$kind.png was not written"
  }
  puts "layout_images: wrote $::env(OUT)_$kind.png"
}
