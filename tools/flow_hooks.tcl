# CLOCK TREE
# The router's tree builder spends skew on timing unless -max_skew bounds it.
# The bound is added to the options of the settings, never in their place.
lappend cts_args -max_skew $clock_max_skew

# HOLD REPAIR
# By default the repair also pads ends that meet the hold margin narrowly,
# which doubles the margin in effect; it repairs only the ends that miss it.
lappend hold_repair_args -hold_missed_only
