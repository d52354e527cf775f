# The abstract keeps each level's own shapes within 1 um of its edges and closes the rest of
# the busy layers. A block closed to its edges left the level above no way to its pins but
# from above, through the block's own metal (over 2,000 router markers along the partition's
# north and south edges).
write_abstract_lef -edge_detail 1.0 $abstract_lef
