# Layout and congestion pictures
#
# Usage: ODB=4_cts.odb OUT=runs/trial xvfb-run -a openroad -no_init -exit scripts/layout_images.tcl
# Writes OUT_layout.png, and with ROUTE=1 also routes globally and writes OUT_congestion.png.
# With ROUTED=1 the layout picture shows the wires of a routed database.
# WIDTH sets the picture's width in pixels (480 unless set).

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_images: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 480}]
set ::resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDX]] / double($width)}]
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
    save_image -resolution $::resolution $::env(OUT)_layout.png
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
  }
}
gui::show save_pictures false

foreach kind [expr {$::route ? {layout congestion} : {layout}}] {
  if {![file exists $::env(OUT)_$kind.png]} {
    error "layout_images: $::env(OUT)_$kind.png was not written"
  }
  puts "layout_images: wrote $::env(OUT)_$kind.png"
}
