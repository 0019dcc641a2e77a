# Markers that the detailed route leaves get a second pass, and the report then holds what is left.
set left [finish_route]
puts "after_detailed_route: finish_route leaves $left markers"
# The router's own check misses spacing to a RAM's supply stripes beside its pins, which the full
# design-rule check finds, so the report that the ECO rounds and the CI gate read comes from that.
drt::check_drc -output_file $out_dir/route_drc.rpt
