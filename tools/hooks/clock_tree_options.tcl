# Bounds for the tree builder below the taps. Without a skew bound it spends skew on timing, and
# the slew aim keeps the trees below the largest gates shallow.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
