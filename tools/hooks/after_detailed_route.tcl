# Markers that the detailed route leaves get a second pass, and the report then holds what is left.
set left [finish_route]
puts "after_detailed_route: finish_route leaves $left markers"
detailed_route -check_only -output_drc $out_dir/route_drc.rpt
