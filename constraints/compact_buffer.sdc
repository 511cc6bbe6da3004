# Range-gate buffer of photinia-compact: two-cycle read path

# Each 2048x64 macro is accessed at most every other edge, with its inputs
# held through the edge after the access, and its DOUT register is enabled
# only at the second edge after a read. The read path from A_CLK through
# A_DOUT to that register therefore has two core_clk cycles, and its hold
# check stays at the launch edge.
foreach bank {0 1} {
    set read_data [get_pins "core.buffer.g_bank\[$bank\].sram.macro/A_DOUT*"]
    set read_register [get_cells "core.buffer.g_bank\[$bank\].sram.dout\[*"]
    set_multicycle_path -setup 2 -through $read_data -to $read_register
    set_multicycle_path -hold 1 -through $read_data -to $read_register
}
