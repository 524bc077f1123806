# supply stacks thinned once the cells are placed
# On the L the stacks over the banks also steer global placement, so a layout
# can take them off here instead of after the grid (SRAM_STACK_BEFORE_ROUTE),
# which leaves its placement and tree as they were.
if {[info exists ::env(SRAM_STACK_BEFORE_ROUTE)] && $::env(SRAM_STACK_BEFORE_ROUTE)} {
  source [file join [file dirname [info script]] stack_cut.tcl]
}

# routing resources
# The platform reserves a quarter of every layer, and each layout sets its own
# share for each layer (ROUTING_ADJUSTMENTS), with the reasons in the
# specification. M2 also carries the cell pins' access and the rails' vias, so
# it keeps 40% in both layouts. On the L, M6 keeps a tenth, because with every
# track counted the detailed router found more nets than tracks over the lower
# half of banks 1 and 2 at 833 ps, where the far banks' read data crosses
# them, and M4 keeps a fifth for the buses under the banks.
# The log names each layer's share, which the own layout check reads.
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
  puts "global route: $layer keeps back $share of its tracks"
}

source [file join [file dirname [info script]] repair_options.tcl]
