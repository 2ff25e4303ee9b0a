# Router options of the top's back end (flow/backend_top.mk)

# Clock tree
# As in the partition, -max_skew bounds the skew that laypnr's tree builder would otherwise spend
# on timing, and CTS_ARGS repeats the cluster size and cell list. The builder counts the insertion
# delay of a partition's timing view (max_clock_tree_path) into the arrival at its clk pin, so the
# partitions' registers are balanced against the top's.
TOP_TREE_ARGS = -sink_clustering_size 8 -max_skew 0.1 -buf_list {$(CTS_BUF_LIST)}
