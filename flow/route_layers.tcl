# Routing layers and the global router's reserve, shared by global routing
# and the congestion map. 0.2 on every layer is the kit's usual setting.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met5 0.2
