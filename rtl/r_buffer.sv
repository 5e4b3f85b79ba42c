// Read beat buffer of a port with its R output register at the pin.
module r_buffer import madeleine_pkg::*; (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_id,
  input  logic [1:0]   in_resp,
  input  logic         in_last,
  output logic         space_ok,            // at least four of the eight places free
  output logic         not_full,
  output logic         empty,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // Seven stored beats and the output register make the eight places.
  localparam int ENTRIES = R_BUFFER_DEPTH - 1;
  localparam int BEAT = 135;

  logic [BEAT-1:0]               in_beat;
  logic [ENTRIES-1:0][BEAT-1:0]  entry;
  logic [ENTRIES-1:0]            entry_clk;
  logic [ENTRIES-1:0]            write_pointer;
  logic [ENTRIES-1:0]            read_pointer;
  logic [2:0]                    stored;
  logic [2:0]                    stored_next;
  logic [BEAT-1:0]               stored_head;
  logic                          out_valid;
  logic [BEAT-1:0]               next_beat;
  logic [127:0]                  out_data;
  logic [6:0]                    out_fields;
  logic                          out_clk;
  logic                          out_load;
  logic                          out_fill;
  logic                          bypass;
  logic                          store;
  logic                          unstore;
  logic [3:0]                    used_next;

  assign in_beat = {in_data, in_id, in_resp, in_last};

  // CONTROL
  assign out_load = ~out_valid | rready;
  assign bypass = in_valid & out_load & (stored == 3'd0);
  assign store = in_valid & ~bypass;
  assign unstore = out_load & (stored != 3'd0);
  assign out_fill = out_load & ((stored != 3'd0) | in_valid);
  assign stored_next = stored + {2'd0, store} - {2'd0, unstore};
  assign used_next = {1'b0, stored_next} + {3'd0, out_fill | (out_valid & ~out_load)};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      stored <= 3'd0;
      out_valid <= 1'b0;
      space_ok <= 1'b1;
      not_full <= 1'b1;
    end else begin
      if (store) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (unstore) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      stored <= stored_next;
      if (out_load) begin
        out_valid <= out_fill;
      end
      space_ok <= used_next <= 4'd4;
      not_full <= used_next != 4'd8;
    end
  end

  // STORAGE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(store & write_pointer[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [BEAT-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= in_beat;
    end

    assign entry[i] = value;
  end

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      stored_head = stored_head | (entry[i] & {BEAT{read_pointer[i]}});
    end
  end

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_fill),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // The response fields reset, so that the pins show no unknown value before the first beat.
  assign next_beat = (stored != 3'd0) ? stored_head : in_beat;

  always_ff @(posedge out_clk) begin
    out_data <= next_beat[BEAT-1:7];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_fields <= '0;
    end else if (out_fill) begin
      out_fields <= next_beat[6:0];
    end
  end

  assign empty = ~out_valid & (stored == 3'd0);
  assign rvalid = out_valid;
  assign rdata = out_data;
  assign rid = out_fields[6:3];
  assign rresp = out_fields[2:1];
  assign rlast = out_fields[0];

endmodule
