// Core reset sequencing with port close, drain and one reset copy per die quarter.
module reset_control #(
  parameter int BUSY_COUNT = 18
) (
  input  logic                  clk,
  input  logic                  por_n,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  bist_mode,
  input  logic [BUSY_COUNT-1:0] busy,           // registered in each unit: work accepted and not finished
  output logic                  port_close,     // media ports hold arready and awready low, also in BIST runs
  output logic                  drain,          // reset drain running
  output logic                  memory_hold,    // memory-port valids and readies forced low
  output logic [3:0]            core_reset_q,
  output logic                  bist_mode_synced
);

  localparam logic [1:0] STATE_RUN = 2'd0;
  localparam logic [1:0] STATE_DRAIN = 2'd1;
  localparam logic [1:0] STATE_RESET = 2'd2;

  // Busy flags need a few cycles to show requests accepted just before the ports closed.
  localparam logic [11:0] DRAIN_MINIMUM = 12'd8;

  // SYNCHRONIZERS
  logic power_on_synced_n;
  logic reset_synced_n;
  logic power_on;
  logic reset_request;

  sync_cell u_power_on_sync (
    .clk(clk),
    .data_in(por_n),
    .data_out(power_on_synced_n)
  );

  sync_cell u_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(reset_synced_n)
  );

  // bist_mode changes while clk runs, possibly from another clock, so it is synchronized like the resets.
  sync_cell u_bist_mode_sync (
    .clk(clk),
    .data_in(bist_mode),
    .data_out(bist_mode_synced)
  );

  assign power_on = ~power_on_synced_n;
  assign reset_request = ~reset_synced_n;

  // BUSY COLLECTION
  logic [BUSY_COUNT-1:0] busy_q;
  logic any_busy;

  always_ff @(posedge clk) begin
    busy_q <= busy;
    any_busy <= |busy_q;
  end

  // SEQUENCE
  logic [1:0] state;
  logic [11:0] drain_count;
  logic drain_finished;

  assign drain_finished = ((drain_count >= DRAIN_MINIMUM) & ~any_busy) | (drain_count == 12'hFFF);

  always_ff @(posedge clk) begin
    if (power_on) begin
      state <= STATE_RESET;
      drain_count <= '0;
    end else begin
      case (state)
        STATE_RUN: begin
          drain_count <= '0;
          if (reset_request) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 12'd1;
          if (drain_finished) begin
            state <= STATE_RESET;
          end
        end
        default: begin
          drain_count <= '0;
          if (~reset_request) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  // The quarter copies are the last reset stage, and the ports reopen one cycle after they release.
  logic [3:0] core_reset_copy;
  logic port_close_q;
  logic drain_q;
  logic memory_hold_q;
  logic core_in_reset;

  assign core_in_reset = (state == STATE_RESET) | (|core_reset_copy);

  always_ff @(posedge clk) begin
    core_reset_copy <= {4{state == STATE_RESET}};
    port_close_q <= power_on | reset_request | (state != STATE_RUN) | core_in_reset | bist_mode_synced;
    drain_q <= ~power_on & (state == STATE_DRAIN);
    memory_hold_q <= power_on | core_in_reset;
  end

  // The memory-port valids follow a register in every mode, so no input pin reaches an output pin.
  assign memory_hold = memory_hold_q;

  // TEST MODE BYPASS
  logic pin_reset;

  assign pin_reset = ~(rst_n & por_n);
  assign core_reset_q = test_mode ? {4{pin_reset}} : core_reset_copy;
  assign port_close = test_mode ? pin_reset : port_close_q;
  assign drain = test_mode ? 1'b0 : drain_q;

endmodule
