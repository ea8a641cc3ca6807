# bluegill_rob extraction of the routed database

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/hier.tcl
read_db $build_dir/7_route.odb
extract_stage 7_route $build_dir/7_route.spef
