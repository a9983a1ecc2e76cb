# Stage options

# Bound the tree builder's skew at 40 ps. Without a bound it spends skew on timing, and a bound
# of 25 ps made the skew worse (run 008).
set clock_tree_options {-max_skew 40}

# Mend only the hold ends under the margin at global route. Padding the ends that met it took
# 4,119 buffers for 28 failing ends (run 013).
set global_hold_options {-hold_missed_only}
