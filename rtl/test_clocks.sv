// Quarter-phase shift clocks from the test clock and the four scan group clock multiplexers.
module test_clocks (
  input  logic       clk,
  input  logic       test_clk,
  input  logic       test_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group
);

  // TEST RESET SYNCHRONIZER
  logic run;

  sync_cell u_test_reset_sync (
    .clk(test_clk),
    .data_in(test_rst_n),
    .data_out(run)
  );

  // PHASE GENERATOR
  // Phase g is high in quarters g and g+1 of the 10 ns period. A period starts with phase 0 only while run
  // is high, and a started period always ends with the full pulse of phase 3, so every group gets the same
  // number of edges.
  logic [3:0] phase_q;
  logic [5:0] run_history;
  logic stopped;

  // A period ends at most five cycles after run falls, so the clear after seven low samples changes no
  // edge. It brings the generator out of an unknown power-up state.
  always_ff @(posedge test_clk) begin
    run_history <= {run_history[4:0], run};
  end

  assign stopped = ~run & ~(|run_history);

  always_ff @(posedge test_clk) begin
    if (stopped) begin
      phase_q <= '0;
    end else begin
      phase_q[0] <= ~phase_q[1] & (phase_q[0] | run);
      phase_q[1] <= phase_q[0];
      phase_q[2] <= phase_q[1];
      phase_q[3] <= phase_q[2];
    end
  end

  // PHASE BUFFERS
  // The shift and capture clocks are defined at these buffer outputs.
  logic [3:0] phase;

  for (genvar g = 0; g < 4; g++) begin : g_phase
    BUFx2_ASAP7_75t_R u_phase_buffer (
      .A(phase_q[g]),
      .Y(phase[g])
    );
  end

  // GROUP CLOCK MULTIPLEXERS
  // Shift takes phase g, capture takes phase 0 on every group, functional and BIST modes take clk.
  logic [3:0] test_phase;

  assign test_phase[0] = phase[0];

  for (genvar g = 1; g < 4; g++) begin : g_test_select
    clock_mux u_shift_mux (
      .clk0(phase[0]),
      .clk1(phase[g]),
      .select(scan_en),
      .clk_out(test_phase[g])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    clock_mux u_mode_mux (
      .clk0(clk),
      .clk1(test_phase[g]),
      .select(test_mode),
      .clk_out(clk_group[g])
    );
  end

endmodule
