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

# Clock nets above the register clusters run on Metal4 and Metal5, which
# have the least capacitance per micron of the free layers (Metal5 about
# half of Metal2's). The tree step prices them there too.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
