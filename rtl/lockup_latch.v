// Scan lockup latch between clock domains of one chain

module lockup_latch (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Transparent while clk is low, so the value launched on one domain's
    // rising edge is held across the next domain's capture edge.
    sg13g2_dllrq_1 latch_cell (
        .D(d),
        .GATE_N(clk),
        .RESET_B(1'b1),
        .Q(q)
    );

endmodule
