set_routing_layers -signal M2-M9 -clock M5-M6
