# NET LAYERS
# A layer range for single nets is a command of the router's own. Routing and the later repairs
# keep to it, and new buffers on such a net take it over.
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
