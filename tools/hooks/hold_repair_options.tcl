# Options for every hold repair. Without -hold_missed_only the repair also pads ends that meet the
# margin narrowly: at the clock tree stage of one run it put 2,982 buffers where 1,621 met a 5 ps
# margin, and left next to no end between 5 and 10 ps. The margin in the settings is already what
# sign-off reads beyond the flow.
set hold_repair_options [list -hold_missed_only]
