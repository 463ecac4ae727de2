# flow/cts_post.tcl sources this once the memories hang on the register tree: laypnr's clock balancing, by
# wire and buffer delay alone (no skew spent on timing), evens the tree out with the memories on it
repair_clock_tree -no_timing
