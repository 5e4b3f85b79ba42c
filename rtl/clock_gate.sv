// Latch-based clock gate, built on the library's integrated clock gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell is placed by name, because synthesis maps a behavioural latch and gate to a plain latch.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
