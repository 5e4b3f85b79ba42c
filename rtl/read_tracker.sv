// Response FIFO, local responses and R buffer of a read port.
module read_tracker import madeleine_pkg::*; #(
  parameter bit CONFIG_WINDOW = 1'b0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_close,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_local,
  input  logic         push_channel,
  input  logic [3:0]   push_id,
  input  logic [4:0]   push_halves,
  input  logic         push_last,
  input  logic [11:0]  push_offset,
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_tag,
  output logic         room_one,
  output logic         room_two,
  output logic         has_space,           // a local push fits in this cycle
  output rsp_head_t    rsp_head,
  input  rsp_beat_t    rsp_beat,
  output logic         r_space_ok,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         config_valid,
  input  logic         config_ready,
  output logic [11:0]  config_offset,
  input  logic         config_response_valid,
  input  logic [31:0]  config_response_data,
  output logic         outstanding
);

  localparam int ENTRIES = RESPONSE_FIFO_DEPTH;

  // RESPONSE FIFO
  logic [ENTRIES-1:0]        head_pointer;
  logic [ENTRIES-1:0]        head_pointer_next;
  logic [ENTRIES-1:0]        tail_pointer;
  logic [ENTRIES-1:0]        newest_pointer;     // entry of the latest push, waiting for its tag
  logic [3:0]                count;
  logic [3:0]                count_next;
  logic [ENTRIES-1:0]        entry_channel;
  logic [ENTRIES-1:0][3:0]   entry_tag;
  logic [ENTRIES-1:0]        entry_tagged;
  logic [ENTRIES-1:0]        entry_local;
  logic [ENTRIES-1:0][3:0]   entry_id;
  logic [ENTRIES-1:0][4:0]   entry_halves;
  logic [ENTRIES-1:0]        entry_last;
  logic                      pop;

  assign count_next = count + {3'd0, push} - {3'd0, pop};
  assign head_pointer_next = pop ? {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]} : head_pointer;
  assign room_one = count_next <= 4'(ENTRIES - 1);
  assign room_two = count_next <= 4'(ENTRIES - 2);
  assign has_space = count != 4'(ENTRIES);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_pointer <= ENTRIES'(1);
      tail_pointer <= ENTRIES'(1);
      newest_pointer <= ENTRIES'(1);
      count <= 4'd0;
    end else begin
      head_pointer <= head_pointer_next;
      if (push) begin
        tail_pointer <= {tail_pointer[ENTRIES-2:0], tail_pointer[ENTRIES-1]};
        newest_pointer <= tail_pointer;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (core_reset) begin
        entry_tagged[i] <= 1'b0;
      end else if (push & tail_pointer[i]) begin
        entry_tagged[i] <= 1'b0;
      end else if (alloc_valid & newest_pointer[i]) begin
        entry_tagged[i] <= 1'b1;
      end else if (pop & head_pointer[i]) begin
        entry_tagged[i] <= 1'b0;
      end
      if (push & tail_pointer[i]) begin
        entry_channel[i] <= push_channel;
        entry_local[i] <= push_local;
        entry_id[i] <= push_id;
        entry_halves[i] <= push_halves;
        entry_last[i] <= push_last;
      end
      if (alloc_valid & newest_pointer[i]) begin
        entry_tag[i] <= alloc_tag;
      end
    end
  end

  // HEAD ENTRY
  logic        head_local;
  logic [3:0]  head_id;
  logic [4:0]  head_halves;
  logic        head_last;
  logic [11:0] head_offset;
  logic        next_channel;
  logic [3:0]  next_tag;
  logic        next_usable;

  always_comb begin
    head_local = 1'b0;
    head_id = '0;
    head_halves = '0;
    head_last = 1'b0;
    next_channel = 1'b0;
    next_tag = '0;
    next_usable = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_local = head_local | (entry_local[i] & head_pointer[i]);
      head_id = head_id | (entry_id[i] & {4{head_pointer[i]}});
      head_halves = head_halves | (entry_halves[i] & {5{head_pointer[i]}});
      head_last = head_last | (entry_last[i] & head_pointer[i]);
      next_channel = next_channel | (entry_channel[i] & head_pointer_next[i]);
      next_tag = next_tag | (entry_tag[i] & {4{head_pointer_next[i]}});
      next_usable = next_usable | (entry_tagged[i] & ~(push & tail_pointer[i]) & ~entry_local[i] & head_pointer_next[i]);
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
      head_offset = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        head_offset = head_offset | (entry_offset[i] & {12{head_pointer[i]}});
      end
    end
  end else begin : g_no_offset
    assign head_offset = 12'd0;
  end

  // RESPONSE HEAD TOWARD THE CHANNELS
  rsp_head_t rsp_head_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_head_q <= '0;
    end else begin
      rsp_head_q.valid <= (count_next != 4'd0) & next_usable & ~port_close;
      rsp_head_q.channel <= next_channel;
      rsp_head_q.tag <= next_tag;
    end
  end

  assign rsp_head = rsp_head_q;

  // BEATS OF THE HEAD ENTRY
  // Lane beats are dropped while the port is closed, and the port then ends every entry itself with SLVERR.
  logic         lane_beat;
  logic         local_active;
  logic         local_beat;
  logic         config_mode;
  logic         config_waiting;
  logic [4:0]   head_beats;
  logic         head_final;
  logic         buffer_not_full;
  logic         buffer_empty;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_id;
  logic [1:0]   beat_resp;
  logic         beat_last;

  assign lane_beat = rsp_beat.valid & ~port_close;
  assign local_active = (count != 4'd0) & (head_local | port_close);
  assign config_mode = CONFIG_WINDOW & head_local & ~port_close;
  assign head_final = head_beats == (head_halves - 5'd1);

  assign config_valid = CONFIG_WINDOW & local_active & config_mode & ~config_waiting & buffer_not_full;
  assign config_offset = CONFIG_WINDOW ? (head_offset + {7'd0, head_beats}) : 12'd0;

  always_comb begin
    if (config_waiting) begin
      local_beat = config_response_valid;
    end else begin
      local_beat = local_active & ~config_mode & buffer_not_full;
    end
  end

  if (CONFIG_WINDOW) begin : g_config_wait
    always_ff @(posedge clk) begin
      if (core_reset) begin
        config_waiting <= 1'b0;
      end else if (config_valid & config_ready) begin
        config_waiting <= 1'b1;
      end else if (config_response_valid) begin
        config_waiting <= 1'b0;
      end
    end
  end else begin : g_no_config_wait
    assign config_waiting = 1'b0;
  end


  assign pop = (lane_beat & rsp_beat.done) | (local_beat & head_final);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_beats <= 5'd0;
    end else if (pop) begin
      head_beats <= 5'd0;
    end else if (lane_beat | local_beat) begin
      head_beats <= head_beats + 5'd1;
    end
  end

  // R BUFFER
  assign beat_valid = lane_beat | local_beat;
  assign beat_data = lane_beat ? rsp_beat.data : {96'd0, config_waiting ? config_response_data : 32'd0};
  assign beat_id = lane_beat ? rsp_beat.id : head_id;
  assign beat_resp = lane_beat ? rsp_beat.resp : ((port_close | ~head_local) ? RESP_SLVERR : RESP_OKAY);
  assign beat_last = lane_beat ? rsp_beat.last : (head_last & head_final);

  r_buffer u_r_buffer (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(beat_valid),
    .in_data(beat_data),
    .in_id(beat_id),
    .in_resp(beat_resp),
    .in_last(beat_last),
    .space_ok(r_space_ok),
    .not_full(buffer_not_full),
    .empty(buffer_empty),
    .rvalid(rvalid),
    .rready(rready),
    .rdata(rdata),
    .rid(rid),
    .rresp(rresp),
    .rlast(rlast)
  );

  assign outstanding = (count != 4'd0) | ~buffer_empty;

endmodule
