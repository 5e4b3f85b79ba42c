// AXI address input slice and splitter of port bursts into memory bursts.
module burst_splitter import madeleine_pkg::*; #(
  parameter bit CONFIG_WINDOW = 1'b0
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_close,
  input  logic        axvalid,
  output logic        axready,
  input  logic [39:0] axaddr,
  input  logic [3:0]  axid,
  input  logic [7:0]  axlen,
  output logic        accepted,            // an address was accepted at the previous edge
  output logic        piece_valid,
  input  logic        piece_take,
  output logic [39:5] piece_addr,
  output logic        piece_start_half,
  output logic [4:0]  piece_halves,
  output logic [2:0]  piece_beats_m1,
  output logic        piece_last,
  output logic [3:0]  piece_id,
  output logic        piece_channel,
  output logic        piece_window,        // configuration window access
  output logic        busy
);

  // PIN SLICE
  // An accepted address goes to the burst register when it is free and to the skid register otherwise.
  // The ready pin is the registered emptiness of the skid register.
  logic        ready_q;
  logic        accepted_q;
  logic        handshake;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [39:4] skid_addr;
  logic [7:0]  skid_len;
  logic [3:0]  skid_id;

  // BURST REGISTER
  // It holds the rest of the port burst and steps through its memory bursts in place.
  logic        burst_valid;
  logic [39:4] burst_addr;                 // first port beat of the current memory burst
  logic [7:0]  burst_left_m1;              // port beats left less one, the current memory burst included
  logic [3:0]  burst_id;
  logic        burst_free;
  logic        advance;

  // CURRENT MEMORY BURST
  logic [3:0]  offset;
  logic        fits;
  logic [3:0]  end_beat;
  logic [7:0]  left_after_m1;

  assign offset = burst_addr[7:4];
  assign fits = (burst_left_m1[7:4] == 4'd0) & (burst_left_m1[3:0] <= ~offset);
  assign end_beat = fits ? (offset + burst_left_m1[3:0]) : 4'd15;
  assign left_after_m1 = burst_left_m1 + {4'd0, offset} - 8'd16;

  // SLICE CONTROL
  assign handshake = axvalid & ready_q;
  assign burst_free = ~burst_valid | (piece_take & fits);
  assign advance = piece_take & ~fits;
  assign skid_valid_next = (skid_valid | handshake) & ~burst_free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      accepted_q <= 1'b0;
      skid_valid <= 1'b0;
      burst_valid <= 1'b0;
    end else begin
      ready_q <= ~port_close & ~skid_valid_next;
      accepted_q <= handshake;
      skid_valid <= skid_valid_next;
      burst_valid <= ~burst_free | skid_valid | handshake;
    end
  end

  // The data registers load whenever they are free, with or without a handshake, so that the valid pin
  // drives only the valid and ready registers and never the select of a wide multiplexer.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_addr <= axaddr[39:4];
      skid_len <= axlen;
      skid_id <= axid;
    end
  end

  // AXI forbids a burst across 4 KB, so the block number wraps inside its page.
  always_ff @(posedge clk) begin
    if (burst_free) begin
      burst_addr <= skid_valid ? skid_addr : axaddr[39:4];
      burst_left_m1 <= skid_valid ? skid_len : axlen;
      burst_id <= skid_valid ? skid_id : axid;
    end else if (advance) begin
      burst_addr[11:8] <= burst_addr[11:8] + 4'd1;
      burst_addr[7:4] <= 4'd0;
      burst_left_m1 <= left_after_m1;
    end
  end

  // OUTPUTS
  assign axready = ready_q;
  assign accepted = accepted_q;
  assign piece_valid = burst_valid;
  assign piece_addr = burst_addr[39:5];
  assign piece_start_half = burst_addr[4];
  assign piece_halves = {1'b0, fits ? burst_left_m1[3:0] : ~offset} + 5'd1;
  assign piece_beats_m1 = end_beat[3:1] - offset[3:1];
  assign piece_last = fits;
  assign piece_id = burst_id;
  assign piece_channel = ^burst_addr[19:12];
  assign piece_window = CONFIG_WINDOW & (burst_addr[39:16] == CONFIG_BASE[39:16]);
  assign busy = burst_valid | skid_valid;

endmodule
