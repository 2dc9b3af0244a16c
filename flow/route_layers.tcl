# Global routing capacity by layer

# Crowded Metal2 slows detailed routing most, so global routing holds half
# of it back, and less of the layers above.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
# Over the SRAMs Metal5 is the only free layer across, and the macro grid
# takes 30% of it, so none of it is held back.
set_global_routing_layer_adjustment Metal5 0.0
