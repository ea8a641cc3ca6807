# rob_slice extraction of the routed database

source flow/rob_slice/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
read_db $build_dir/7_route.odb
extract_stage 7_route $build_dir/7_route.spef
