# The grid's M2-to-M5 via stacks stand every 2.7 um on every rail, and the detailed router spent
# most of its time on M2 and M3 spacing beside them. Global routing leaves room there and lifts
# the long wires onto M4 to M7, which carried little. Set here rather than at the floorplan,
# so that the placer's routability mode does not inflate cells for it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
