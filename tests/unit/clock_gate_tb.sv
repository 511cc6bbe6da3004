// Clock gate unit test on the kit's gate cell

`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire  gated_clk;
  int   errors = 0;

  clock_gate dut (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always #5 clk = ~clk;

  // gated_clk in the middle of the high and of the low half of the next n cycles
  task automatic expect_cycles(input int n, input bit running, input string what);
    for (int i = 0; i < n; i++) begin
      @(posedge clk);
      #2.5;
      if (gated_clk !== running) begin
        $display("ERROR %s: gated_clk %b in a high half, expected %b", what, gated_clk, running);
        errors++;
      end
      @(negedge clk);
      #2.5;
      if (gated_clk !== 1'b0) begin
        $display("ERROR %s: gated_clk %b in a low half", what, gated_clk);
        errors++;
      end
    end
  endtask

  initial begin
    // settle the latch
    repeat (2) @(posedge clk);

    expect_cycles(4, 1'b0, "both enables low");

    @(negedge clk);
    #1 enable = 1'b1;
    expect_cycles(4, 1'b1, "enable high");

    // enable falling in a high half ends only the next pulse
    @(posedge clk);
    #1 enable = 1'b0;
    #2.5;
    if (gated_clk !== 1'b1) begin
      $display("ERROR enable falling while clk is high cut the pulse");
      errors++;
    end
    expect_cycles(3, 1'b0, "enable low again");

    // enable rising in a high half gives no pulse until the next edge
    @(posedge clk);
    #1 enable = 1'b1;
    #2.5;
    if (gated_clk !== 1'b0) begin
      $display("ERROR enable rising while clk is high gave a pulse");
      errors++;
    end
    expect_cycles(2, 1'b1, "enable high after a rise in a high half");
    @(negedge clk);
    #1 enable = 1'b0;

    // scan test enable alone, and with enable
    @(negedge clk);
    #1 test_enable = 1'b1;
    expect_cycles(4, 1'b1, "test_enable high");
    @(negedge clk);
    #1 enable = 1'b1;
    expect_cycles(2, 1'b1, "both enables high");
    @(negedge clk);
    #1 begin
      enable = 1'b0;
      test_enable = 1'b0;
    end
    expect_cycles(3, 1'b0, "both enables low at the end");

    if (errors == 0)
      $display("PASS clock_gate");
    else
      $display("FAIL clock_gate, %0d errors", errors);
    $finish;
  end

endmodule
