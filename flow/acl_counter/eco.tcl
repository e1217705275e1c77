# Registers whose next state the threshold patch changes: the flip_sent bit of the result register
# and the per-stage flip message valids of every bank. Equivalence of the two synthesized netlists
# differs at these 40 registers and no others.
set eco_registers {*.u_rmw.result_burst?63?* *.u_rmw.message_valid?*}

# setup aim of the flavour swaps at the slow corner and hold kept at the fast one, ps
set eco_setup_aim 60.0
