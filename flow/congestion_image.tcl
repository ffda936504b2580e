# Routing congestion picture

# Route the stage's database again, since the heat map reads the router's own data
source flow/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(TRUNK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

# Show usage against capacity over all layers, without wires or cells
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.2 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(OUTPUT_IMAGE)
puts "congestion image: wrote $::env(OUTPUT_IMAGE)"
