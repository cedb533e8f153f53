# Global routing leaves room on M2 and M3 beside the grid's via stacks, where the detailed router spent
# most of its time on spacing, and lifts long wires onto M4 to M7. It is set here rather than at the
# floorplan to keep the placer's routability mode from inflating cells for it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
