// Real-time write port of a camera pipe.
module port_write import madeleine_pkg::*; #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PORT_INDEX = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_close,
  input  logic         scan_en,

  // AW, W AND B PINS
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic [11:0]  line,
  input  logic [15:0]  pixel,

  // CONFIGURATION AND STATUS
  input  logic         config_enable,
  input  logic         config_rearm,
  input  logic [15:0]  config_line_time,
  input  logic [3:0]   config_depth,
  input  logic [15:0]  config_threshold,
  input  logic [15:0]  config_line_bytes,
  output logic [15:0]  slack,
  output logic [15:0]  misses,
  output logic [3:0]   occupancy,
  output logic         urgent,
  output logic         outstanding,

  // ARBITRATION
  output port_req_t    req_head,
  output port_req_t    req_next,
  input  logic [1:0]   grant,
  input  alloc_t [1:0] alloc,

  // WRITE DATA AND RESPONSE
  output w_head_t      w_head,
  output w_beat_t      w_beat,
  input  logic [3:0]   fill_sel,             // one per fill lane, channel 0 lanes first
  input  bresp_t [1:0] b_in                  // crossbar output for this port, one per channel
);

  // ADDRESS INPUT AND SPLIT
  logic        piece_valid;
  logic        piece_take;
  queue_entry_t piece;
  logic        split_busy;
  logic [11:0] requested_line;
  logic        address_accepted;

  burst_splitter u_splitter (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .axvalid(awvalid),
    .axready(awready),
    .axaddr(awaddr),
    .axid(awid),
    .axlen(awlen),
    .accepted(address_accepted),
    .piece_valid(piece_valid),
    .piece_take(piece_take),
    .piece_addr(piece.addr),
    .piece_start_half(piece.start_half),
    .piece_halves(piece.halves),
    .piece_beats_m1(piece.beats_m1),
    .piece_last(piece.last),
    .piece_id(piece.id),
    .piece_channel(piece.channel),
    .piece_window(piece.window),
    .busy(split_busy)
  );

  assign piece.start_line = requested_line;

  // REQUEST QUEUE
  logic         queue_pop;
  logic         queue_full;
  logic         head_valid;
  logic         next_valid;
  logic         head_valid_next;
  logic         next_valid_next;
  queue_entry_t head;
  queue_entry_t next;
  queue_entry_t head_after;
  queue_entry_t next_after;

  assign piece_take = piece_valid & (~queue_full | queue_pop);

  request_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH($bits(queue_entry_t))
  ) u_queue (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .push(piece_take),
    .push_data(piece),
    .pop(queue_pop),
    .head_valid(head_valid),
    .head_data(head),
    .next_valid(next_valid),
    .next_data(next),
    .head_valid_next(head_valid_next),
    .head_data_next(head_after),
    .next_valid_next(next_valid_next),
    .next_data_next(next_after),
    .full(queue_full),
    .occupancy(occupancy)
  );

  // SLACK
  logic        granted;
  logic [17:0] key;

  assign granted = grant[0] | grant[1];

  slack_unit u_slack (
    .clk(clk),
    .core_reset(core_reset),
    .line(line),
    .pixel(pixel),
    .config_enable(config_enable),
    .config_rearm(config_rearm),
    .config_line_time(config_line_time),
    .config_depth(config_depth),
    .config_threshold(config_threshold),
    .config_line_bytes(config_line_bytes),
    .request_push(piece_take),
    .request_halves(piece.halves),
    .requested_line(requested_line),
    .oldest_valid(head_valid),
    .oldest_line(head.start_line),
    .granted(granted),
    .slack(slack),
    .urgent(urgent),
    .key(key),
    .misses(misses)
  );

  // PRESENTATION
  // While the port is closed, queued requests leave locally once no grant can still arrive for them.
  logic head_shown;
  logic next_shown;
  logic shown_before;
  logic local_pop;
  logic room_one;
  logic room_two;
  logic has_space;

  assign local_pop = port_close & head_valid & ~granted & ~head_shown & ~next_shown & ~shown_before & has_space;
  assign queue_pop = granted | local_pop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_shown <= 1'b0;
      next_shown <= 1'b0;
      shown_before <= 1'b0;
    end else begin
      head_shown <= head_valid_next & room_one & ~port_close;
      next_shown <= head_valid_next & next_valid_next & room_two & ~port_close;
      shown_before <= head_shown | next_shown;
    end
  end

  always_comb begin
    req_head.valid = head_shown;
    req_head.channel = head.channel;
    req_head.write = 1'b1;
    req_head.best_effort = 1'b0;
    req_head.key = key;
    req_head.beats_m1 = head.beats_m1;
    req_head.addr = head.addr;
    req_head.start_half = head.start_half;
    req_head.halves = head.halves;
    req_head.last = head.last;
    req_head.id = head.id;
    req_next.valid = next_shown;
    req_next.channel = next.channel;
    req_next.write = 1'b1;
    req_next.best_effort = 1'b0;
    req_next.key = key;
    req_next.beats_m1 = next.beats_m1;
    req_next.addr = next.addr;
    req_next.start_half = next.start_half;
    req_next.halves = next.halves;
    req_next.last = next.last;
    req_next.id = next.id;
  end

  // ALLOCATION
  logic       alloc_valid;
  logic [3:0] alloc_slot;
  logic [1:0] alloc_mine;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      alloc_mine[c] = alloc[c].valid & (alloc[c].port == 4'(PORT_INDEX));
    end
  end

  assign alloc_valid = |alloc_mine;
  assign alloc_slot = (alloc[0].slot & {4{alloc_mine[0]}}) | (alloc[1].slot & {4{alloc_mine[1]}});

  // WRITE DATA AND RESPONSES
  logic        tracker_outstanding;
  logic        config_valid;
  logic [11:0] config_offset;
  logic [31:0] config_data;
  logic [3:0]  config_strobe;

  write_tracker #(
    .CONFIG_WINDOW(1'b0),
    .BEST_EFFORT(1'b0)
  ) u_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .scan_en(scan_en),
    .aw_accepted(address_accepted),
    .push(queue_pop),
    .push_local(local_pop),
    .push_channel(head.channel),
    .push_id(head.id),
    .push_halves(head.halves),
    .push_start_half(head.start_half),
    .push_last(head.last),
    .push_offset(12'd0),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .room_one(room_one),
    .room_two(room_two),
    .has_space(has_space),
    .wvalid(wvalid),
    .wready(wready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wlast(wlast),
    .w_head(w_head),
    .w_beat(w_beat),
    .fill_sel(fill_sel),
    .b_in(b_in),
    .bvalid(bvalid),
    .bready(bready),
    .bid(bid),
    .bresp(bresp),
    .config_valid(config_valid),
    .config_ready(1'b0),
    .config_offset(config_offset),
    .config_data(config_data),
    .config_strobe(config_strobe),
    .outstanding(tracker_outstanding)
  );

  assign outstanding = split_busy | head_valid | tracker_outstanding;

endmodule
