# NET ROUTING RULES
# The routers and repairs keep the given nets to a range of layers, and the
# nets of one call to the length of the longest of them, less the slack in
# microns.
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

proc match_net_lengths {nets slack} {
    set_net_routing -match_length $slack $nets
}
