# The chip takes release 1.2 in the place of 1.0, so its footprint is held
# to the routed 1.0 layout. Placement, clock trees and routing are new.
[frozen]
start = "build/sts_che/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout on the 1.0 outline and pins, so only the footprint is kept"
