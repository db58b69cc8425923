# ============================================================================
# cts.tcl  Router options for the clock tree stage
# ============================================================================

# The tree builder trades skew for data-path slack unless it is bounded;
# without the bound one placement lost 0.7 ns of setup behind the tree.
set ::tree_options {-max_skew 0.25}
