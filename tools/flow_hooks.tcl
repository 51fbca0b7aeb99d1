# CLOCK TREE
# The router's tree builder spends skew on timing unless -max_skew bounds it.
# The bound is added to the options of the settings, never in their place.
lappend cts_args -max_skew $clock_max_skew
