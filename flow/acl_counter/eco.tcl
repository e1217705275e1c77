# Registers whose next state the threshold patch changes: the flip_sent bit of the result register
# and the per-stage flip message valids of every bank. Equivalence of the two synthesized netlists
# differs at these 40 registers and no others.
set eco_registers {*.u_rmw.result_burst?63?* *.u_rmw.message_valid?*}

# setup aim of the flavour swaps at the slow corner, ps; hold keeps eco_hold_margin at the fast one
set eco_setup_aim 60.0
# A round swaps the cells of each endpoint's worst path at its start; an endpoint whose next path
# then comes up waits for the next round.
set eco_swap_rounds 12
