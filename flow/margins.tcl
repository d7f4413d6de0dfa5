# ===========================================================================
# margins.tcl : setup margin of each stage, in ps
# ===========================================================================

# Each stage repairs setup to this much slack in its own view: synthesis
# by a larger setup uncertainty, the layout stages by repair, and detailed
# route through the ECO on its database. A margin is the most that the block
# lost from that stage to sign-off's extracted timing at sign-off's critical
# ends, rounded up to the next 5 ps, and never under 5 ps. With the clock
# gates of release 1.2, gating run 2 lost 144.5 ps from placement (stub
# writer port registers from their valid inputs) and 0.2 ps less than
# nothing from detailed route, and the other stages kept within theirs.
set ::setup_margin(synth)   5
set ::setup_margin(place) 145
set ::setup_margin(cts)    80
set ::setup_margin(grt)    40
set ::setup_margin(route)   5
set ::setup_margin(eco)     5

# Hold is handed off with 6 ps to spare at FF, because flat chip timing
# reads hold inside a block up to 6 ps worse than the block alone. The ECO
# times OpenRCX's extraction, as sign-off does, and the two read hold at
# the same ends within 0.1 ps, so global route and the ECO repair hold to
# the next whole picosecond above the hand-off margin. The macros' clock
# pins carry 2 ps more hold uncertainty in those stages, the gap that the
# layout tool's own extraction left there in release 1.3.
set ::hold_margin(handoff)    6
set ::hold_margin(view)       1
set ::hold_margin(macro_view) 2
set ::hold_margin(grt)        [expr {$::hold_margin(handoff) + $::hold_margin(view)}]
set ::hold_margin(eco)        [expr {$::hold_margin(handoff) + $::hold_margin(view)}]

# The ECO removes a hold cell when the hold through it stays this much
# above the ECO's hold margin without the cell's delay, because the driver
# then takes the cell's loads and its edge slows.
set ::hold_margin(removal) 3

# The ECO's hold cells leave every path that they slow this far above the
# block's worst setup slack at SS, and never below the ECO's own margin.
# Sign-off's critical ends lie within 10 ps of its worst slack, and detailed
# route must predict them within its 5 ps margin, so no hold cell of the
# ECO can make a critical end of a path that detailed route judged.
set ::eco_hold_setup_clearance 15

# The clocks' hold uncertainty in the SDC
set ::clock_hold_uncertainty 8

# The clocks' own setup uncertainty in the SDC
set ::clock_setup_uncertainty 21

# Every gate's enable must meet the gate's setup at SS with 50 ps to spare
# (plan 11.6). The ECO repairs setup to detailed route's 5 ps margin, so it
# times the gates' clock pins with the rest, 45 ps, added to the clock's
# setup uncertainty.
set ::gating_setup_allowance(eco) 45

# The registers that the inputs reach lose more than others once the clock
# tree and global route stages pad their inputs with hold cells, because
# their clocks arrive up to 48 ps after the port budgets' reference register
# at FF. Placement therefore times them with 100 ps added to the clock's
# setup uncertainty. Twice that in run 5, with 105 ps more at the clock tree
# stage, left placement 78 ps short and sign-off's slack at 3 ps, against
# 13 ps in run 4 with this value.
set ::input_setup_uncertainty(place) 121

# Macro inputs lose the delay of their hold cells in the same way, up to
# 95 ps at SS, so placement times the macros with added uncertainty too.
set ::macro_setup_uncertainty(place) 121
