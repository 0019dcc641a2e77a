# The router's own repair on extracted wires: it routes and extracts again after each round and
# takes back the rounds that lose.
repair_routed_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin -hold_args $hold_repair_options -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $out_dir/route_drc.rpt -or_seed 0]
