// Read beat buffer of a port with its R output slice at the pins.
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

  // Six stored beats, the output register and its skid register make the eight places.
  localparam int ENTRIES = R_BUFFER_DEPTH - 2;
  localparam int BEAT = 135;

  logic [BEAT-1:0]               in_beat;
  logic [ENTRIES-1:0][BEAT-1:0]  entry;
  logic [ENTRIES-1:0]            entry_clk;
  logic [ENTRIES-1:0]            write_pointer;
  logic [ENTRIES-1:0]            read_pointer;
  logic [2:0]                    stored;
  logic [2:0]                    stored_next;
  logic [BEAT-1:0]               stored_head;
  logic [BEAT-1:0]               slice_in;
  logic                          slice_ready_q;
  logic                          slice_push;
  logic                          bypass;
  logic                          store;
  logic                          unstore;
  logic [3:0]                    used_bound;

  assign in_beat = {in_data, in_id, in_resp, in_last};

  // FIFO CONTROL
  // The FIFO side sees only the registered readiness of the slice, so rready stops at the slice.
  assign slice_push = slice_ready_q & ((stored != 3'd0) | in_valid);
  assign bypass = in_valid & slice_ready_q & (stored == 3'd0);
  assign store = in_valid & ~bypass;
  assign unstore = slice_ready_q & (stored != 3'd0);
  assign stored_next = stored + {2'd0, store} - {2'd0, unstore};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      stored <= 3'd0;
    end else begin
      if (store) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (unstore) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      stored <= stored_next;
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

  assign slice_in = (stored != 3'd0) ? stored_head : in_beat;

  // OUTPUT SLICE
  logic            out_valid;
  logic            out_load;
  logic            out_fill;
  logic            out_clk;
  logic [127:0]    out_data;
  logic [6:0]      out_fields;
  logic            skid_valid;
  logic            skid_valid_next;
  logic            skid_clk;
  logic [BEAT-1:0] skid_beat;
  logic [BEAT-1:0] out_next;

  assign out_load = ~out_valid | rready;
  assign out_fill = out_load & (skid_valid | slice_push);
  assign skid_valid_next = skid_valid ? ~out_load : (slice_push & ~out_load);
  assign out_next = skid_valid ? skid_beat : slice_in;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      slice_ready_q <= 1'b1;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | slice_push;
      end
      skid_valid <= skid_valid_next;
      slice_ready_q <= ~skid_valid_next;
    end
  end

  // The skid register takes every beat pushed into the slice, and holds it only when the pins stall.
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(slice_push),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= slice_in;
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_fill),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next[BEAT-1:7];
  end

  // The response fields reset, so that the pins show no unknown value before the first beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_fields <= '0;
    end else if (out_fill) begin
      out_fields <= out_next[6:0];
    end
  end

  // SPACE
  // Beats leaving at the pins are counted a cycle late, which only understates the free places.
  assign used_bound = {1'b0, stored} + {3'd0, out_valid} + {3'd0, skid_valid} + {3'd0, in_valid};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      space_ok <= 1'b1;
      not_full <= 1'b1;
    end else begin
      space_ok <= used_bound <= 4'd4;
      not_full <= used_bound != 4'(R_BUFFER_DEPTH);
    end
  end

  assign empty = ~out_valid & ~skid_valid & (stored == 3'd0);
  assign rvalid = out_valid;
  assign rdata = out_data;
  assign rid = out_fields[6:3];
  assign rresp = out_fields[2:1];
  assign rlast = out_fields[0];

endmodule
