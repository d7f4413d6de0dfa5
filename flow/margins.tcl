# ===========================================================================
# margins.tcl : setup margin of each stage, in ps
# ===========================================================================

# Each stage repairs setup to this much slack in its own view. A margin is
# the most that the block lost from that stage to sign-off's extracted
# timing, rounded up to the next 5 ps. Synthesis and detailed route repair
# nothing, so their margins are only checked.
set ::setup_margin(synth)  20
set ::setup_margin(place)  40
set ::setup_margin(cts)    25
set ::setup_margin(grt)    20
set ::setup_margin(route)   5
set ::setup_margin(eco)     5
