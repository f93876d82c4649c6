source flow/setup.tcl
read_views slow
read_db $build_dir/7_5_groute.odb
set_cell_rules
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $build_dir/route_antennas.rpt]} { error "antenna violations after detailed routing" }
save_stage 7_6_route.odb
