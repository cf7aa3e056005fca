# Trial global route

read_db $::env(ROUTE_ODB)

# Route signals on the flow's layers with the platform's track adjustment
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock $layers

# Finish despite overflow, so that the report shows where it lies
global_route -allow_congestion -congestion_report_file $::env(ROUTE_REPORT) -verbose
