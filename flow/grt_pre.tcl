# Global-route layer adjustments
# Run 05's first detailed-routing pass left 50,628 violations, most of them on M2 (end-of-line
# keep-out, shorts), where global routing had put 47% of its capacity against 3% on M7.
# Less M2 and M3 capacity moves wires up to the emptier layers. The placer never sees these
# figures: they are set only ahead of global routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
