# Lane settings with the platform's routing layers instead of the partition's
set routing_layers {Metal2 Metal5}
