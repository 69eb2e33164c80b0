# ============================================================================
# place_repair.tcl    Setup repair on the legal placement
# ============================================================================

# The stock flow repairs setup only once the clock tree is built. Repairing
# the placed netlist first, with ideal clocks, brings placement within the 5%
# of the period that the plan allows before routing. The worst tenth of the
# failing endpoints is enough to reach that and keeps the step under ten minutes.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -verbose

detailed_placement
global_connect
