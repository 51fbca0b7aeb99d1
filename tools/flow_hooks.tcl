# CLOCK TREE
# The router's tree builder spends skew on timing unless -max_skew bounds it.
set cts_args [list -max_skew $clock_max_skew]
