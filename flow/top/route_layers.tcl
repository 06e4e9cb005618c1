# SIGNAL LAYERS
set_routing_layers -signal Metal2-TopMetal1

# CAPACITY ADJUSTMENT
# Metal2 carries the pin access of the rows and loses most. The band count
# of the floorplan reads the same table, so it is kept in one variable.
set ::top_layer_adjustment {Metal2 0.65 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
dict for {layer adjustment} $::top_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
