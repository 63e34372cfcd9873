# expect: settings_signal_layer
# stage: placed
# Slice signals allowed onto M6, which belongs to the top.
set max_routing_layer M6
