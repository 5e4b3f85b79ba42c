// Write FIFO, W beat register, B merging and B output of a write port.
module write_tracker import madeleine_pkg::*; #(
  parameter bit CONFIG_WINDOW = 1'b0,
  parameter bit BEST_EFFORT = 1'b0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_close,
  input  logic         scan_en,
  input  logic         aw_accepted,
  input  logic         push,
  input  logic         push_local,
  input  logic         push_channel,
  input  logic [3:0]   push_id,
  input  logic [4:0]   push_halves,
  input  logic         push_start_half,
  input  logic         push_last,
  input  logic [11:0]  push_offset,
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_slot,
  output logic         room_one,
  output logic         room_two,
  output logic         has_space,           // a local push fits in this cycle
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output w_head_t      w_head,
  output w_beat_t      w_beat,
  input  logic [3:0]   fill_sel,
  input  bresp_t [1:0] b_in,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         config_valid,
  input  logic         config_ready,
  output logic [11:0]  config_offset,
  output logic [31:0]  config_data,
  output logic [3:0]   config_strobe,
  output logic         outstanding
);

  localparam int ENTRIES = WRITE_FIFO_DEPTH;
  localparam int BEAT = 145;

  // WRITE FIFO STATE
  logic [ENTRIES-1:0]        head_pointer;
  logic [ENTRIES-1:0]        from_head;           // entries at and above the head
  logic [ENTRIES-1:0]        tail_pointer;
  logic [ENTRIES-1:0]        newest_pointer;
  logic [ENTRIES-1:0]        data_pointer;        // oldest entry still taking W beats
  logic [ENTRIES-1:0]        data_pointer_next;
  logic [3:0]                count;
  logic [3:0]                count_next;
  logic [3:0]                data_waiting;
  logic [3:0]                data_waiting_next;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_channel;
  logic [ENTRIES-1:0][3:0]   entry_slot;
  logic [ENTRIES-1:0]        entry_slotted;
  logic [ENTRIES-1:0][3:0]   entry_id;
  logic [ENTRIES-1:0]        entry_last;
  logic [ENTRIES-1:0][4:0]   entry_halves;
  logic [ENTRIES-1:0]        entry_start_half;
  logic [ENTRIES-1:0]        entry_local;
  logic [ENTRIES-1:0]        entry_done;
  logic [ENTRIES-1:0][1:0]   entry_resp;
  logic                      pop;
  logic                      data_advance;

  // W INPUT SLICE
  // The W pins reach only the two beat registers, their valid bits, the ready register and the WLAST
  // event register. Bursts still owed their WLAST are counted from registered events, and the ready
  // register allows for a WLAST arriving in this cycle.
  logic                      wready_q;
  logic                      w_handshake;
  logic [BEAT-1:0]           pin_beat;
  logic                      first_valid;
  logic [BEAT-1:0]           first_beat;
  logic                      second_valid;
  logic [BEAT-1:0]           second_beat;
  logic                      first_clk;
  logic                      second_clk;
  logic                      take;
  logic                      first_kept;
  logic                      first_load;
  logic                      second_load;
  logic                      second_valid_next;
  logic                      wlast_event;           // a WLAST was accepted at the previous edge
  logic [4:0]                bursts_open;           // accepted AWs still owed their WLAST, events counted
  logic [4:0]                bursts_base;           // the same with the events of the previous edge
  logic                      base_many;
  logic                      base_one;

  assign w_handshake = wvalid & wready_q;
  assign wready = wready_q;
  assign pin_beat = {wdata, wstrb, wlast};

  assign first_kept = first_valid & ~take;
  assign first_load = ~first_kept & (second_valid | w_handshake);
  assign second_load = w_handshake & first_kept;
  assign second_valid_next = (second_valid & first_kept) | second_load;

  assign bursts_base = bursts_open + {4'd0, aw_accepted} - {4'd0, wlast_event};
  assign base_many = bursts_base > 5'd1;
  assign base_one = bursts_base == 5'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wready_q <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      wlast_event <= 1'b0;
      bursts_open <= 5'd0;
    end else begin
      wready_q <= ~second_valid_next & (base_many | (base_one & ~(w_handshake & wlast)));
      first_valid <= first_kept | first_load;
      second_valid <= second_valid_next;
      wlast_event <= w_handshake & wlast;
      bursts_open <= bursts_base;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= second_valid ? second_beat : pin_beat;
  end

  always_ff @(posedge second_clk) begin
    second_beat <= pin_beat;
  end

  // DATA ENTRY
  logic        data_local;
  logic [4:0]  data_halves;
  logic [11:0] data_offset;
  logic [4:0]  data_beats;
  logic        data_final;
  logic        local_take;
  logic        lane_take;
  logic        any_strobe;

  always_comb begin
    data_local = 1'b0;
    data_halves = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      data_local = data_local | (entry_local[i] & data_pointer[i]);
      data_halves = data_halves | (entry_halves[i] & {5{data_pointer[i]}});
    end
  end

  // Only the port with the configuration window keeps a register offset per entry.
  if (CONFIG_WINDOW) begin : g_offset
    logic [ENTRIES-1:0][11:0] entry_offset;

    always_ff @(posedge clk) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push & tail_pointer[i]) begin
          entry_offset[i] <= push_offset;
        end
      end
    end

    always_comb begin
      data_offset = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        data_offset = data_offset | (entry_offset[i] & {12{data_pointer[i]}});
      end
    end
  end else begin : g_no_offset
    assign data_offset = 12'd0;
  end

  assign data_final = data_beats == (data_halves - 5'd1);
  assign any_strobe = first_beat[4:1] != 4'd0;
  assign lane_take = first_valid & (|fill_sel);
  assign config_valid = CONFIG_WINDOW & first_valid & ~port_close & (data_waiting != 4'd0) & data_local & any_strobe;
  assign local_take = CONFIG_WINDOW & first_valid & ~port_close & (data_waiting != 4'd0) & data_local
                    & (config_ready | ~any_strobe);
  assign config_offset = CONFIG_WINDOW ? (data_offset + {7'd0, data_beats}) : 12'd0;
  assign config_data = CONFIG_WINDOW ? first_beat[48:17] : 32'd0;
  assign config_strobe = CONFIG_WINDOW ? first_beat[4:1] : 4'd0;

  // Beats are dropped while the port is closed. A lane bound before the close may still take some,
  // and the channel discards them.
  assign take = (first_valid & port_close) | lane_take | local_take;
  assign data_advance = ~port_close & (lane_take | local_take) & data_final;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_beats <= 5'd0;
    end else if (data_advance) begin
      data_beats <= 5'd0;
    end else if (~port_close & (lane_take | local_take)) begin
      data_beats <= data_beats + 5'd1;
    end
  end

  assign w_beat.valid = first_valid;
  assign w_beat.data = first_beat[144:17];
  assign w_beat.strb = first_beat[16:1];
  assign w_beat.last = first_beat[0];

  // FIFO POINTERS
  assign count_next = count + {3'd0, push} - {3'd0, pop};
  assign data_waiting_next = data_waiting + {3'd0, push} - {3'd0, data_advance};
  assign data_pointer_next = data_advance ? {data_pointer[ENTRIES-2:0], data_pointer[ENTRIES-1]} : data_pointer;
  assign room_one = count_next <= 4'(ENTRIES - 1);
  assign room_two = count_next <= 4'(ENTRIES - 2);
  assign has_space = count != 4'(ENTRIES);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_pointer <= ENTRIES'(1);
      from_head <= '1;
      tail_pointer <= ENTRIES'(1);
      newest_pointer <= ENTRIES'(1);
      data_pointer <= ENTRIES'(1);
      count <= 4'd0;
      data_waiting <= 4'd0;
    end else begin
      if (pop) begin
        head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
        from_head <= head_pointer[ENTRIES-1] ? '1 : {from_head[ENTRIES-2:0], 1'b0};
      end
      if (push) begin
        tail_pointer <= {tail_pointer[ENTRIES-2:0], tail_pointer[ENTRIES-1]};
        newest_pointer <= tail_pointer;
      end
      data_pointer <= data_pointer_next;
      count <= count_next;
      data_waiting <= data_waiting_next;
    end
  end

  // B MATCHING
  // The channels' B responses are registered at the port first, because they arrive over the long
  // response wires. Each then marks the oldest waiting entry of its channel and ID.
  logic [1:0]      b_valid_q;
  logic [1:0][3:0] b_id_q;
  logic [1:0][1:0] b_resp_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (core_reset) begin
        b_valid_q[c] <= 1'b0;
      end else begin
        b_valid_q[c] <= b_in[c].valid;
      end
      b_id_q[c] <= b_in[c].id;
      b_resp_q[c] <= b_in[c].resp;
    end
  end

  logic [1:0][ENTRIES-1:0] match;
  logic [1:0][ENTRIES-1:0] match_upper;
  logic [1:0][ENTRIES-1:0] match_chosen;
  logic [1:0][ENTRIES-1:0] oldest;


  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[c][i] = b_valid_q[c] & ~port_close & entry_valid[i] & ~entry_done[i] & ~entry_local[i]
                    & (entry_channel[i] == 1'(c)) & (entry_id[i] == b_id_q[c]);
      end
      match_upper[c] = match[c] & from_head;
      match_chosen[c] = (match_upper[c] != '0) ? match_upper[c] : match[c];
      oldest[c] = match_chosen[c] & (~match_chosen[c] + ENTRIES'(1));
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (core_reset) begin
        entry_valid[i] <= 1'b0;
        entry_slotted[i] <= 1'b0;
        entry_done[i] <= 1'b0;
      end else begin
        if (push & tail_pointer[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop & head_pointer[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (push & tail_pointer[i]) begin
          entry_slotted[i] <= 1'b0;
        end else if (alloc_valid & newest_pointer[i]) begin
          entry_slotted[i] <= 1'b1;
        end else if (pop & head_pointer[i]) begin
          entry_slotted[i] <= 1'b0;
        end
        if (push & tail_pointer[i]) begin
          entry_done[i] <= 1'b0;
        end else if (oldest[0][i] | oldest[1][i] | (data_advance & data_local & data_pointer[i])) begin
          entry_done[i] <= 1'b1;
        end
      end
      if (push & tail_pointer[i]) begin
        entry_channel[i] <= push_channel;
        entry_id[i] <= push_id;
        entry_last[i] <= push_last;
        entry_halves[i] <= push_halves;
        entry_start_half[i] <= push_start_half;
        entry_local[i] <= push_local;
      end
      if (alloc_valid & newest_pointer[i]) begin
        entry_slot[i] <= alloc_slot;
      end
      if (push & tail_pointer[i]) begin
        entry_resp[i] <= RESP_OKAY;
      end else if (oldest[0][i]) begin
        entry_resp[i] <= b_resp_q[0];
      end else if (oldest[1][i]) begin
        entry_resp[i] <= b_resp_q[1];
      end
    end
  end

  // WRITE HEAD TOWARD THE FILL LANES
  w_head_t w_head_next;
  logic    next_data_usable;

  always_comb begin
    w_head_next.valid = 1'b0;
    w_head_next.channel = 1'b0;
    w_head_next.slot = '0;
    w_head_next.best_effort = BEST_EFFORT;
    w_head_next.halves = '0;
    w_head_next.start_half = 1'b0;
    next_data_usable = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      next_data_usable = next_data_usable | (entry_slotted[i] & ~(push & tail_pointer[i]) & ~entry_local[i] & data_pointer_next[i]);
      w_head_next.channel = w_head_next.channel | (entry_channel[i] & data_pointer_next[i]);
      w_head_next.slot = w_head_next.slot | (entry_slot[i] & {4{data_pointer_next[i]}});
      w_head_next.halves = w_head_next.halves | (entry_halves[i] & {5{data_pointer_next[i]}});
      w_head_next.start_half = w_head_next.start_half | (entry_start_half[i] & data_pointer_next[i]);
    end
    w_head_next.valid = (data_waiting_next != 4'd0) & next_data_usable & ~port_close;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      w_head <= '0;
    end else begin
      w_head <= w_head_next;
    end
  end

  // B OUTPUT
  logic       head_done;
  logic       head_last;
  logic [3:0] head_id;
  logic [1:0] head_resp;
  logic [1:0] burst_resp;
  logic [1:0] merged_resp;
  logic [3:0] wlast_seen;                 // port bursts whose W has ended and whose B is still owed
  logic       b_free;                     // the B slice takes a response in this cycle
  logic       b_send;
  logic       bvalid_q;
  logic [3:0] bid_q;
  logic [1:0] bresp_q;

  // A configuration write answers only once the registers, and the slack units that copy them,
  // have taken it, so that a master which waits for B sees the new setting in effect.
  logic [2:0] settle;
  logic       head_local;
  logic       head_ready;

  if (CONFIG_WINDOW) begin : g_settle
    always_ff @(posedge clk) begin
      if (core_reset) begin
        settle <= 3'd0;
      end else if (config_valid & config_ready) begin
        settle <= 3'd4;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end else begin : g_no_settle
    assign settle = 3'd0;
  end

  always_comb begin
    head_done = 1'b0;
    head_last = 1'b0;
    head_local = 1'b0;
    head_id = '0;
    head_resp = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_done = head_done | (entry_done[i] & head_pointer[i]);
      head_last = head_last | (entry_last[i] & head_pointer[i]);
      head_local = head_local | (entry_local[i] & head_pointer[i]);
      head_id = head_id | (entry_id[i] & {4{head_pointer[i]}});
      head_resp = head_resp | (entry_resp[i] & {2{head_pointer[i]}});
    end
  end

  assign merged_resp = port_close ? RESP_SLVERR : ((head_resp > burst_resp) ? head_resp : burst_resp);
  assign head_ready = head_done & (~head_local | (settle == 3'd0));
  assign b_send = (count != 4'd0) & (head_ready | port_close) & head_last & (wlast_seen != 4'd0) & b_free;
  assign pop = b_send | ((count != 4'd0) & (head_ready | port_close) & ~head_last);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_resp <= RESP_OKAY;
      wlast_seen <= 4'd0;
    end else begin
      if (b_send) begin
        burst_resp <= RESP_OKAY;
      end else if (pop) begin
        burst_resp <= merged_resp;
      end
      wlast_seen <= wlast_seen + {3'd0, wlast_event} - {3'd0, b_send};
    end
  end

  // B OUTPUT SLICE
  // bready reaches only the output register, the skid register and the registered free flag.
  logic       b_load;
  logic       b_skid_valid;
  logic       b_skid_valid_next;
  logic [3:0] b_skid_id;
  logic [1:0] b_skid_resp;

  assign b_load = ~bvalid_q | bready;
  assign b_skid_valid_next = b_skid_valid ? ~b_load : (b_send & ~b_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bvalid_q <= 1'b0;
      bid_q <= 4'd0;
      bresp_q <= RESP_OKAY;
      b_skid_valid <= 1'b0;
      b_free <= 1'b1;
    end else begin
      if (b_load) begin
        bvalid_q <= b_skid_valid | b_send;
        if (b_skid_valid) begin
          bid_q <= b_skid_id;
          bresp_q <= b_skid_resp;
        end else if (b_send) begin
          bid_q <= head_id;
          bresp_q <= merged_resp;
        end
      end
      b_skid_valid <= b_skid_valid_next;
      b_free <= ~b_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (b_send) begin
      b_skid_id <= head_id;
      b_skid_resp <= merged_resp;
    end
  end

  assign bvalid = bvalid_q;
  assign bid = bid_q;
  assign bresp = bresp_q;

  assign outstanding = (count != 4'd0) | first_valid | second_valid | (bursts_base != 5'd0) | wlast_event
                     | bvalid_q | b_skid_valid | (wlast_seen != 4'd0);

endmodule
