# Picture of a layout's global routing congestion

# Read the technology, cells, macros and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Route globally with the flow's layers and adjustment
# The picture's tool cannot read the layout tool's database, so the routes are made again
# here from the DEF, and their overflow is printed beside the flow's own.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose

# Draw the cells with the congestion map over them
# The heat map is filled only in the tool's window, so this script runs there, off screen.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::fit
if {[info exists ::env(HEATMAP_CSV)]} {
  gui::dump_heatmap Routing $::env(HEATMAP_CSV)
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.2 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / double($dbu)}
}] $::env(IMAGE)
puts "congestion_image: $::env(IMAGE)"
exit
