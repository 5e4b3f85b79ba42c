// Real-time read port of a display pipe.
module port_read import madeleine_pkg::*; #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PORT_INDEX = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_close,
  input  logic         scan_en,

  // AR AND R PINS
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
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
  input  logic [1:0]   grant,                // grant_0[p], grant_1[p]
  input  alloc_t [1:0] alloc,                // alloc_0, alloc_1

  // RESPONSE
  output rsp_head_t    rsp_head,
  input  rsp_beat_t    rsp_beat,             // crossbar output for this port
  output logic         r_space_ok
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
    .axvalid(arvalid),
    .axready(arready),
    .axaddr(araddr),
    .axid(arid),
    .axlen(arlen),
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
    req_head.write = 1'b0;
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
    req_next.write = 1'b0;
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
  logic [3:0] alloc_tag;
  logic [1:0] alloc_mine;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      alloc_mine[c] = alloc[c].valid & (alloc[c].port == 4'(PORT_INDEX));
    end
  end

  assign alloc_valid = |alloc_mine;
  assign alloc_tag = (alloc[0].slot & {4{alloc_mine[0]}}) | (alloc[1].slot & {4{alloc_mine[1]}});

  // RESPONSES
  logic        tracker_outstanding;
  logic        config_valid;
  logic [11:0] config_offset;

  read_tracker #(
    .CONFIG_WINDOW(1'b0)
  ) u_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .scan_en(scan_en),
    .push(queue_pop),
    .push_local(local_pop),
    .push_channel(head.channel),
    .push_id(head.id),
    .push_halves(head.halves),
    .push_last(head.last),
    .push_offset(12'd0),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .room_one(room_one),
    .room_two(room_two),
    .has_space(has_space),
    .rsp_head(rsp_head),
    .rsp_beat(rsp_beat),
    .r_space_ok(r_space_ok),
    .rvalid(rvalid),
    .rready(rready),
    .rdata(rdata),
    .rid(rid),
    .rresp(rresp),
    .rlast(rlast),
    .config_valid(config_valid),
    .config_ready(1'b0),
    .config_offset(config_offset),
    .config_response_valid(1'b0),
    .config_response_data(32'd0),
    .outstanding(tracker_outstanding)
  );

  assign outstanding = split_busy | head_valid | tracker_outstanding;

endmodule
