// AXI address input register and splitter of port bursts into memory bursts.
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
  output logic        accepted,            // address handshake at the pin in this cycle
  output logic        piece_valid,
  input  logic        piece_take,
  input  logic        room_next,           // the queue takes a push in the next cycle whatever it pops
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

  // INPUT REGISTER
  // The input register holds the rest of the port burst and steps through its memory bursts in place.
  logic        ready_q;
  logic        burst_valid;
  logic [39:4] burst_addr;                 // first port beat of the current memory burst
  logic [8:0]  burst_left;                 // port beats left, the current memory burst included
  logic [3:0]  burst_id;

  // CURRENT MEMORY BURST
  logic [3:0]  offset;
  logic [4:0]  room_in_block;
  logic        fits;
  logic [3:0]  end_beat;
  logic [4:0]  halves;
  logic [8:0]  left_after;

  assign offset = burst_addr[7:4];
  assign room_in_block = 5'd16 - {1'b0, offset};
  assign fits = burst_left <= {4'd0, room_in_block};
  assign halves = fits ? burst_left[4:0] : room_in_block;
  assign end_beat = fits ? (offset + burst_left[3:0] - 4'd1) : 4'd15;
  assign left_after = burst_left - {4'd0, room_in_block};

  // NEXT STATE
  logic        advance;
  logic        valid_next;
  logic        last_next;
  logic        pin_fits;

  assign accepted = axvalid & ready_q;
  assign axready = ready_q;
  assign advance = piece_take & ~fits;
  assign valid_next = accepted | (burst_valid & ~(piece_take & fits));
  assign pin_fits = (axlen[7:4] == 4'd0) & ({1'b0, axaddr[7:4]} + {1'b0, axlen[3:0]} <= 5'd15);

  always_comb begin
    if (accepted) begin
      last_next = pin_fits;
    end else if (advance) begin
      last_next = left_after <= 9'd16;
    end else begin
      last_next = fits;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      burst_valid <= valid_next;
      ready_q <= ~port_close & (~valid_next | (last_next & room_next));
    end
  end

  // AXI forbids a burst across 4 KB, so the block number wraps inside its page.
  always_ff @(posedge clk) begin
    if (accepted) begin
      burst_addr <= axaddr[39:4];
      burst_left <= {1'b0, axlen} + 9'd1;
      burst_id <= axid;
    end else if (advance) begin
      burst_addr[11:8] <= burst_addr[11:8] + 4'd1;
      burst_addr[7:4] <= 4'd0;
      burst_left <= left_after;
    end
  end

  // OUTPUTS
  assign piece_valid = burst_valid;
  assign piece_addr = burst_addr[39:5];
  assign piece_start_half = burst_addr[4];
  assign piece_halves = halves;
  assign piece_beats_m1 = end_beat[3:1] - offset[3:1];
  assign piece_last = fits;
  assign piece_id = burst_id;
  assign piece_channel = ^burst_addr[19:12];
  assign piece_window = CONFIG_WINDOW & (burst_addr[39:16] == CONFIG_BASE[39:16]);
  assign busy = burst_valid;

endmodule
