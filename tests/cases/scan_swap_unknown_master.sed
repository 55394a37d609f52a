# Makes the Q-only flop of the scan swap cases a flop of drive 2, which the swap does not know
s/^  sg13g2_dfrbpq_1 q_only /  sg13g2_dfrbp_2 q_only /
