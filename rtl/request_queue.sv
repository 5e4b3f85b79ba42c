// Shift-register request queue whose first two entries are visible to arbitration.
module request_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             head_valid_next,   // state after this cycle's push and pop
  output logic [WIDTH-1:0] head_data_next,
  output logic             next_valid_next,
  output logic [WIDTH-1:0] next_data_next,
  output logic             full,
  output logic [3:0]       occupancy
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            shifted;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            write_here;
  logic [DEPTH-1:0]            take_above;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_in;
  logic                        do_pop;

  // OCCUPANCY
  assign do_pop = pop & valid[0];
  assign shifted = do_pop ? (valid >> 1) : valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = push & ~shifted[i];
      end else begin
        write_here[i] = push & ~shifted[i] & shifted[i-1];
      end
    end
  end

  assign valid_next = shifted | write_here;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // ENTRIES
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        take_above[i] = 1'b0;
        entry_in[i] = push_data;
      end else begin
        take_above[i] = do_pop & valid[i+1];
        entry_in[i] = take_above[i] ? entry[i+1] : push_data;
      end
      load[i] = take_above[i] | write_here[i];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= entry_in[i];
    end

    assign entry[i] = value;
  end

  // OUTPUTS
  assign head_valid = valid[0];
  assign head_data = entry[0];
  assign next_valid = valid[1];
  assign next_data = entry[1];
  assign head_valid_next = valid_next[0];
  assign head_data_next = load[0] ? entry_in[0] : entry[0];
  assign next_valid_next = valid_next[1];
  assign next_data_next = load[1] ? entry_in[1] : entry[1];
  assign full = valid[DEPTH-1];

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + {3'b000, valid[i]};
    end
  end

endmodule
