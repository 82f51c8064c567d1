# Congested global route

# Routes the global-route database again with 90% of every layer's tracks
# taken away, which overflows the whole core, so that the overflow check
# must fail on the central network.
read_db $::env(FLOW_DIR)/grt.odb
file mkdir $::env(FLOW_DIR)/bad
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.9
global_route -allow_congestion -verbose -congestion_iterations 1 \
  -congestion_report_file $::env(FLOW_DIR)/bad/congested.rpt
write_db $::env(FLOW_DIR)/bad/congested.odb
