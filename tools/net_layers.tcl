# NET LAYERS
# The router keeps chosen nets to a range of layers with a command of its own.
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
