# flop arrays
# arrays are mapped to flops here, before synthesis can widen them into
# memories whose words hold several entries. inflight (16 x 5) came out as two
# 40-bit words, so flop inflight[1][0] held entry 8, and the check against the
# RTL paired it with entry 1 of the same name
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
