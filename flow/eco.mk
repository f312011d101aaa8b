# Timing ECO on the routed design (eco.tcl), run by the final stage when 1

# Off: its incremental detailed routing reported 738,000 violations a third
# of the way into the first pass on the run 10 database, so it does not yet
# serve the last misses.
ECO = 0
