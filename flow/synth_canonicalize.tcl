# Drop the RTL's assertions before synthesis proper
chformal -remove

# Arrays that take a write to every word in one cycle, such as the delay
# line of rx_cfir, become registers here. Left as memories, synthesis
# merges their write ports into one wide word and names the registers
# after it (line[0][100]), which the comparison with the RTL cannot pair.
yosys proc
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>=2
