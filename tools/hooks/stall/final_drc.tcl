# Design rules over the whole die of the spliced layout, in the router's report format, so that the
# stage's summary counts what is left once each branch has joined its net.
drt::check_drc -output_file $::out_dir/route_drc.rpt
