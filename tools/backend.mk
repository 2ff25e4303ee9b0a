# Router options of the partition back end (flow/backend_part.mk)

# Clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and without the bound it
# had clocked the SRAM strips up to 0.8 ns early by its own choice. CTS_ARGS replaces the flow's
# tree options, so the cluster size that the fan-out limit of 8 asks for and the cell list are
# given again here.
PART_TREE_ARGS = -sink_clustering_size 8 -max_skew 0.1 -buf_list {$(CTS_BUF_LIST)}
