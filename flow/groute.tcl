source flow/setup.tcl
read_views slow
load_stage 3_place.odb func
plan_lane_clocks

# global route
# The platform's quarter of each layer held back for detailed routing.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/congestion.rpt

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end

save_stage 4_groute.odb
