# The tree builder spends skew on data paths unless a limit bounds it. 40 ps leaves room for
# routing inside the 60 ps that a partition may have.
lappend ::cts_args -max_skew 40 -max_sink_slew 60
