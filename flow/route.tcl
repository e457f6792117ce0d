# clock nets on M5 and above, as the tree was estimated
set_routing_layers -clock M5-M7
