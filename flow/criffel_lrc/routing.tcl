# Metal2 and Metal4 are the only vertical layers, and they carry all the
# traffic along the spine between the bands and past the keep-out, so they
# keep most of their tracks here, unlike in the partition.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
