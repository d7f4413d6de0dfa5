# ===========================================================================
# layout_options.tcl : laypnr options that the flow scripts pass on
# ===========================================================================

# Clock tree: buffers only, and a bound on skew, without which the tree
# builder spends skew on timing.
set ::tree_options {-no_inverters -max_skew 20}

# Hold repair leaves ends that already meet the margin alone. Without this,
# global route's repair padded 1,247 buffers onto ends that met it, for 15
# that did not.
set ::hold_repair_options {-hold_missed_only}

# The ECO's setup repair: threshold swaps and sizing only
set ::eco_setup_moves {-sequence vt_swap,size}
