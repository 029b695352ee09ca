# register arrays
# Arrays that are written are mapped to flip-flops here, before the memory pass of synth
# merges their constant-address ports and widens them (8 x 11 bits into 2 x 44 bits, say).
# Widening renumbers the bits, so block_code_table[1][0] would hold entry 4, and signoff's
# rtl check would pair the wrong registers. Mapped here, each bit keeps its RTL name.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i
