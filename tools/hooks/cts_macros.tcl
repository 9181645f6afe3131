# Even out the tree once the macro buffers hang on it
repair_clock_tree -max_skew 40
