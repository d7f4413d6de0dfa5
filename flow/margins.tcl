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

# Input paths lost a median of 94 ps from placement to sign-off, against 30
# for the others, mostly to the hold cells that the clock tree stage puts
# behind the inputs. Placement therefore times the registers that the inputs
# reach with 100 ps added to the clock's 21 ps of setup uncertainty.
set ::input_setup_uncertainty(place) 121
