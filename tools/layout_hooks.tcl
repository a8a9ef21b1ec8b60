# CLOCK TREE LIMITS
# The router's tree builder trades skew for slack unless a skew limit bounds
# it, and it may copy gates of the clock network. The design has one clock gate
# per unit branch by plan, so none is copied.
proc clock_tree_limits {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -useful_skew 0 -no_gate_clones]
}
