# Late paths by register, with the share of logic, wire and skew in each, for the RTL owners
report_failing_paths -format tsv -slack_max 0 -file $out_dir/failing_paths.tsv
