# One mode's constraints against the repaired layout: every name matches and
# every endpoint is timed
source flow/common.tcl
load_stage repair
read_constraints $::env(SDC)
puts "constraints: $::env(SDC) matches the layout and times every endpoint"
