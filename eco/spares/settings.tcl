# Spare cell stage settings

# The spare nets and the joined clock leaves and scan enables are routed on the release's own
# layers, and M8 and M9 stay as they were.
set spare_signal_layers M2-M7
set spare_clock_layers M4-M7
