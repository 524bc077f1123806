# fillers before the router
# Filler and decap cells placed after routing can break spacing to the wires
# on M1, so every gap of the rows is filled first and the router sees them.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
