# Timing ECO on the routed design (eco.tcl), run by the final stage when 1

# It swaps cells to their SLVT and RVT twins, which have the same outline and
# pins, so the routing stays as it is. The final stage then loads all three
# flavors, for its reports and the merged layout.
ECO = 1
FINAL_VT := $(if $(filter 1,$(ECO)),LVT SLVT RVT,LVT)
# Setup rounds, each on the endpoints still short of ECO_SETUP_MARGIN, and the
# number of paths of each such endpoint whose cells a round swaps
export ECO_ROUNDS = 8
export ECO_SETUP_PATHS = 20
# Functional setup slack that a cell keeps when it takes its RVT twin for hold
export ECO_HOLD_SETUP_ROOM = 40
# Slew at SS, in ps, over which a net's driver takes its faster flavor: the
# library's 320 ps less 10%, for the difference between this SPEF and the
# final one.
export ECO_SLEW_LIMIT = 290
# Register clock pins at SS that stand within about 2 ps of the sign-off's
# 60 ps at TT, from run 28's ratio of 62.1 ps at TT to 90.6 ps at SS
export ECO_CLOCK_SLEW = 84
