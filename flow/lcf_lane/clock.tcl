# CLOCK TREE
# SLVT buffers keep the tree inside its insertion budget at the slow corner
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_options {}

# CLOCK TAPS
# The partition's registers hang on the tree builder's own tree
proc clock_taps {} {
}

proc clock_tap_trees {} {
}

# CLOCK ARRIVAL TARGETS
# The tree builder's balance serves the partition as built
proc clock_targets {} {
}
