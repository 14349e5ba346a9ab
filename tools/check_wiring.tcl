# WIRING CHECK
# The router's own check of the routed wires, counted for the stage script.
set wiring_faults [check_wiring]
