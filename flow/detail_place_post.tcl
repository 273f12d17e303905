# Setup repair on estimated wires, then legalization

# Placed timing is judged here with the scan flops and clock gates in, so the
# resizer works on setup before the tree. Hold waits for the tree.

# ORFS's detailed placement step does not apply the don't-use list, so it is
# applied here before the repair. Without it the repair's VT swap moved 91
# scan flops to SLVT in run m14. Once one SLVT flop is in the design, the
# resizer offers SLVT to its LVT twins despite the list, so the tree and
# global route stages of that run added 140 and 102 more.
set_dont_use $::env(DONT_USE_CELLS)
global_connect
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
report_tns
report_wns
