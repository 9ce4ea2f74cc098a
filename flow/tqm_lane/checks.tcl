# Partition exit criteria

# Trunks must run on these layers, whatever range the router is given.
set trunk_check_layers {Metal4 Metal5}
