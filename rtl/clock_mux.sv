// Two-input clock multiplexer at a clock root, built from placed library cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select changes only while both clocks are held low, so no glitch control is built in.
  // The cells are placed by name, so that the constraints can stop the unselected arc at u_cell.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
