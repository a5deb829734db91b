# =============================================================================
# config_eco.mk : settings of the 1,100 MHz grade's ECO
# =============================================================================

# Setup margin in ps at SS in mode func_1100. On the sign-off's extraction
# of release 1.2 the ECO's timer read the register and gate paths within
# 0.7 ps of the sign-off's, and the engine paths up to 4 ps lower (run
# grade-1), and the sign-off's register libraries differ at the clock gates.
export ECO_SETUP_MARGIN = 5

# Hold floor in ps at FF: no endpoint falls below the lower of its slack
# before the ECO and this floor. It lies 0.5 ps above the base's hold target
# of +5.0 ps, since the ECO's timer read 0.03 ps more hold than the sign-off
# on the same SPEF (record eco-1).
export ECO_HOLD_FLOOR = 5.5

# Combinational swaps first, then flops for what they leave (attempt 2),
# then clock gates for their own enables.
export ECO_SWAP_FLOPS = 1
export ECO_SWAP_GATES = 1

# Rounds of each phase
export ECO_ROUNDS = 40
