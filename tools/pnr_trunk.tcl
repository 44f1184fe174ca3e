# TRUNK LAYERS
# The router keeps a net to a layer range only when the net is named. The clock layer range alone
# left 11 of the trunk's 18 wide nets on M2 to M4 for up to 200 um, some of it in short M2 and M3
# steps, and slices took their clock 40 ps late (run R12). The range is kept in the database, so
# global and detailed routing and the ECO's routing all read it.
set_net_routing -layers $min_clock_routing_layer-$max_routing_layer $wide_nets
