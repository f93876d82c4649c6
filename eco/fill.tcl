source flow/setup.tcl
read_views slow
read_db $build_dir/7_6_route.odb
set_cell_rules

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
connect_supplies
check_supplies

save_stage 6_final.odb
write_def $build_dir/6_final.def
