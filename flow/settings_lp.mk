# Flow settings of release 1.2 over the common ones, by stage

# Clock trees. The routed tree took the SRAM pins 0.29 ns further ahead
# of the registers than the estimate after the tree did.
SRAM_CLOCK_MARGIN = 0.3
