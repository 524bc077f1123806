# The floorplan's timing repair runs before any step of the flow bars cells, so
# the bars are set here for it too.
set_dont_use $::env(DONT_USE_CELLS)
