# the slice is hardened with its own defaults, and a parameter on its black box
# would not read back as a netlist
setparam -unset CTX_CACHE_ENTRIES t:rfe_slice

# flop arrays
# arrays are mapped to flops before synthesis can widen them into memories
# whose words hold several entries, which gives flops the names of other
# entries (as in the slice's rfe_place)
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
