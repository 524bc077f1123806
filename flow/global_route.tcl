# routing resources
# The platform reserves a quarter of every layer. M2 also carries the cell
# pins' access and the rails' vias, so it keeps 40%. The macros block M1 to
# M4, so M6 is the only horizontal layer across them, and the 256-bit buses
# between the stream-out and the far bank channel cross a whole bank there.
# M6 keeps a tenth, because with every track counted the detailed router found
# more nets than tracks over the lower half of banks 1 and 2 at 833 ps, where
# the far banks' read data crosses them. M2 and M4 carry the buses under the
# banks, in the strip between the die edge and the macros, where no cell
# stands either, and M4 keeps a fifth.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.25
