// Best-effort read and write port, optionally carrying the configuration window.
module port_best_effort import madeleine_pkg::*; #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PORT_INDEX = 8,
  parameter bit CONFIG_WINDOW = 1'b0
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

  // STATUS
  output logic [7:0]   occupancy,            // read queue [3:0], write queue [7:4]
  output logic         outstanding,

  // ARBITRATION
  output port_req_t    req_head,
  output port_req_t    req_next,
  input  logic [1:0]   grant,
  input  alloc_t [1:0] alloc,
  input  logic [1:0]   read_open,            // a best-effort read or write can compete, per channel
  input  logic [1:0]   write_open,

  // READ RESPONSE
  output rsp_head_t    rsp_head,
  input  rsp_beat_t    rsp_beat,
  output logic         r_space_ok,

  // WRITE DATA AND RESPONSE
  output w_head_t      w_head,
  output w_beat_t      w_beat,
  input  logic [3:0]   fill_sel,
  input  bresp_t [1:0] b_in,

  // CONFIGURATION ACCESS
  output logic         config_request_valid,
  output logic         config_request_write,
  output logic [11:0]  config_request_offset, // address bits [15:4]
  output logic [31:0]  config_request_data,
  input  logic         config_response_valid,
  input  logic [31:0]  config_response_data
);

  // The start line of a queue entry is not kept for best-effort requests.
  localparam int ENTRY_WIDTH = $bits(queue_entry_t) - 12;

  // READ ADDRESS INPUT, SPLIT AND QUEUE
  logic                   read_accepted;
  logic                   read_piece_valid;
  logic                   read_piece_take;
  queue_entry_t           read_piece;
  logic                   read_split_busy;
  logic                   read_pop;
  logic                   read_full;
  logic                   read_head_valid;
  logic                   read_next_valid;
  logic                   read_head_valid_next;
  logic                   read_next_valid_next;
  logic [ENTRY_WIDTH-1:0] read_head_bits;
  logic [ENTRY_WIDTH-1:0] read_next_bits;
  queue_entry_t           read_head_after;
  queue_entry_t           read_next_after;
  logic [3:0]             read_occupancy;

  burst_splitter #(
    .CONFIG_WINDOW(CONFIG_WINDOW)
  ) u_read_splitter (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .axvalid(arvalid),
    .axready(arready),
    .axaddr(araddr),
    .axid(arid),
    .axlen(arlen),
    .accepted(read_accepted),
    .piece_valid(read_piece_valid),
    .piece_take(read_piece_take),
    .piece_addr(read_piece.addr),
    .piece_start_half(read_piece.start_half),
    .piece_halves(read_piece.halves),
    .piece_beats_m1(read_piece.beats_m1),
    .piece_last(read_piece.last),
    .piece_id(read_piece.id),
    .piece_channel(read_piece.channel),
    .piece_window(read_piece.window),
    .busy(read_split_busy)
  );

  assign read_piece.start_line = 12'd0;
  assign read_piece_take = read_piece_valid & (~read_full | read_pop);

  request_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(ENTRY_WIDTH)
  ) u_read_queue (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .push(read_piece_take),
    .push_data(read_piece[$bits(queue_entry_t)-1:12]),
    .pop(read_pop),
    .head_valid(read_head_valid),
    .head_data(read_head_bits),
    .next_valid(read_next_valid),
    .next_data(read_next_bits),
    .head_valid_next(read_head_valid_next),
    .head_data_next(read_head_after[$bits(queue_entry_t)-1:12]),
    .next_valid_next(read_next_valid_next),
    .next_data_next(read_next_after[$bits(queue_entry_t)-1:12]),
    .full(read_full),
    .occupancy(read_occupancy)
  );

  assign read_head_after.start_line = 12'd0;
  assign read_next_after.start_line = 12'd0;

  // WRITE ADDRESS INPUT, SPLIT AND QUEUE
  logic                   write_accepted;
  logic                   write_piece_valid;
  logic                   write_piece_take;
  queue_entry_t           write_piece;
  logic                   write_split_busy;
  logic                   write_pop;
  logic                   write_full;
  logic                   write_head_valid;
  logic                   write_next_valid;
  logic                   write_head_valid_next;
  logic                   write_next_valid_next;
  logic [ENTRY_WIDTH-1:0] write_head_bits;
  logic [ENTRY_WIDTH-1:0] write_next_bits;
  queue_entry_t           write_head_after;
  queue_entry_t           write_next_after;
  logic [3:0]             write_occupancy;

  burst_splitter #(
    .CONFIG_WINDOW(CONFIG_WINDOW)
  ) u_write_splitter (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .axvalid(awvalid),
    .axready(awready),
    .axaddr(awaddr),
    .axid(awid),
    .axlen(awlen),
    .accepted(write_accepted),
    .piece_valid(write_piece_valid),
    .piece_take(write_piece_take),
    .piece_addr(write_piece.addr),
    .piece_start_half(write_piece.start_half),
    .piece_halves(write_piece.halves),
    .piece_beats_m1(write_piece.beats_m1),
    .piece_last(write_piece.last),
    .piece_id(write_piece.id),
    .piece_channel(write_piece.channel),
    .piece_window(write_piece.window),
    .busy(write_split_busy)
  );

  assign write_piece.start_line = 12'd0;
  assign write_piece_take = write_piece_valid & (~write_full | write_pop);

  request_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(ENTRY_WIDTH)
  ) u_write_queue (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .push(write_piece_take),
    .push_data(write_piece[$bits(queue_entry_t)-1:12]),
    .pop(write_pop),
    .head_valid(write_head_valid),
    .head_data(write_head_bits),
    .next_valid(write_next_valid),
    .next_data(write_next_bits),
    .head_valid_next(write_head_valid_next),
    .head_data_next(write_head_after[$bits(queue_entry_t)-1:12]),
    .next_valid_next(write_next_valid_next),
    .next_data_next(write_next_after[$bits(queue_entry_t)-1:12]),
    .full(write_full),
    .occupancy(write_occupancy)
  );

  assign write_head_after.start_line = 12'd0;
  assign write_next_after.start_line = 12'd0;

  assign occupancy = {write_occupancy, read_occupancy};

  // PRESENTATION ORDER
  // Reads and writes take turns after each grant, and a request shown as next becomes the head when the
  // head leaves. A kind that cannot compete, for want of room in its tracker or of tags or slots on its
  // channel, gives both places to the other kind, so that neither stream waits behind the other.
  port_req_t   head_q;
  port_req_t   next_q;
  logic        head_valid_q;
  logic        next_valid_q;
  logic        head_channel_q;
  logic        next_channel_q;
  logic [15:0] head_age_q;               // inverted age, counting down to zero
  logic [15:0] next_age_q;
  logic      head_exists;
  logic      next_exists;
  logic      head_is_write;
  logic      next_is_write;
  logic      head_window;
  logic      shown_before;
  logic      granted;
  logic      local_pop;
  logic      pop;
  logic      read_room_one;
  logic      read_room_two;
  logic      read_has_space;
  logic      write_room_one;
  logic      write_room_two;
  logic      write_has_space;
  logic      head_has_space;

  assign granted = grant[0] | grant[1];
  assign head_has_space = head_is_write ? write_has_space : read_has_space;
  assign local_pop = head_exists & (head_window | port_close) & ~granted & ~head_valid_q & ~next_valid_q
                   & ~shown_before & head_has_space;
  assign pop = granted | local_pop;
  assign read_pop = pop & ~head_is_write;
  assign write_pop = pop & head_is_write;

  // Kinds that can compete
  // These come from registers alone, a cycle old, so they only pick the order and stay off the grant
  // paths. A head changes kind without a grant only in a cycle in which it is not shown, because a shown
  // head may have won in that cycle.
  logic [1:0]   read_open_q;
  logic [1:0]   write_open_q;
  queue_entry_t read_first;
  queue_entry_t write_first;
  logic         read_ready;
  logic         write_ready;
  logic         head_ready;
  logic         other_ready;
  logic         turn_wanted;
  logic         turn;                     // the other kind becomes the head
  logic         withdraw;                 // the head is not shown next cycle, so that it can turn then

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_open_q <= 2'b00;
      write_open_q <= 2'b00;
    end else begin
      read_open_q <= read_open;
      write_open_q <= write_open;
    end
  end

  assign read_first = {read_head_bits, 12'd0};
  assign write_first = {write_head_bits, 12'd0};
  // A head in the configuration window pops only with room in its tracker, like any other, so it
  // counts as ready only then and never holds the other kind while its tracker is full.
  assign read_ready = read_head_valid & read_has_space & (read_first.window | read_open_q[read_first.channel]);
  assign write_ready = write_head_valid & write_has_space & (write_first.window | write_open_q[write_first.channel]);
  assign head_ready = head_is_write ? write_ready : read_ready;
  assign other_ready = head_is_write ? read_ready : write_ready;
  assign turn_wanted = head_exists & ~port_close & ~head_ready & other_ready;
  assign turn = turn_wanted & ~head_valid_q & ~pop;
  assign withdraw = turn_wanted & head_valid_q & ~pop;

  logic         side;                     // queue of the new head, 1 for writes
  logic         side_nonempty;
  logic         other_nonempty;
  logic         other_shown;
  logic         side_second;
  logic         head_exists_next;
  logic         next_exists_next;
  logic         next_is_write_next;
  queue_entry_t head_entry;
  queue_entry_t next_entry;
  logic [15:0]  head_age_next;
  logic [15:0]  next_age_next;
  logic         head_same;
  logic         head_moved;
  logic         next_same;
  logic         next_from_head;

  always_comb begin
    if (pop & next_exists) begin
      side = next_is_write;
    end else if (~pop & head_exists) begin
      side = head_is_write ^ turn;
    end else if (read_head_valid_next & write_head_valid_next & (read_ready != write_ready)) begin
      side = write_ready;
    end else if (read_head_valid_next & write_head_valid_next) begin
      side = ~head_is_write;
    end else begin
      side = write_head_valid_next;
    end
    side_nonempty = side ? write_head_valid_next : read_head_valid_next;
    other_nonempty = side ? read_head_valid_next : write_head_valid_next;
    side_second = side ? write_next_valid_next : read_next_valid_next;
    other_shown = other_nonempty & ((side ? read_ready : write_ready) | ~side_second);
    head_exists_next = side_nonempty;
    next_exists_next = side_nonempty & (other_nonempty | side_second);
    next_is_write_next = other_shown ? ~side : side;
    head_entry = side ? write_head_after : read_head_after;
    if (other_shown) begin
      next_entry = side ? read_head_after : write_head_after;
    end else begin
      next_entry = side ? write_next_after : read_next_after;
    end
  end

  // Age of a request shown again, in either place, keeps counting, a new one starts at zero.
  assign head_same = ~pop & head_exists & ~turn;
  assign head_moved = pop ? next_exists : (turn & next_exists & (next_is_write != head_is_write));
  assign next_same = ~pop & next_exists & next_exists_next & (next_is_write_next == next_is_write)
                   & ((next_is_write != head_is_write) ? (next_is_write_next != side) : ~turn);
  assign next_from_head = turn & next_exists_next & (next_is_write_next == head_is_write);

  always_comb begin
    if (head_same) begin
      head_age_next = head_age_q - {15'd0, head_age_q != 16'd0};
    end else if (head_moved) begin
      head_age_next = next_age_q - {15'd0, next_age_q != 16'd0};
    end else begin
      head_age_next = 16'hFFFF;
    end
    if (next_same) begin
      next_age_next = next_age_q - {15'd0, next_age_q != 16'd0};
    end else if (next_from_head) begin
      next_age_next = head_age_q - {15'd0, head_age_q != 16'd0};
    end else begin
      next_age_next = 16'hFFFF;
    end
  end

  logic head_room;
  logic next_room;
  logic head_shown_next;

  assign head_room = side ? write_room_one : read_room_one;
  assign next_room = (next_is_write_next == side) ? (side ? write_room_two : read_room_two)
                                                  : (next_is_write_next ? write_room_one : read_room_one);
  assign head_shown_next = head_exists_next & ~head_entry.window & head_room & ~port_close & ~withdraw;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_exists <= 1'b0;
      next_exists <= 1'b0;
      head_is_write <= 1'b0;
      next_is_write <= 1'b0;
      head_window <= 1'b0;
      shown_before <= 1'b0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      head_age_q <= 16'hFFFF;
      next_age_q <= 16'hFFFF;
    end else begin
      head_exists <= head_exists_next;
      next_exists <= next_exists_next;
      head_is_write <= side;
      next_is_write <= next_is_write_next;
      head_window <= head_entry.window;
      shown_before <= head_valid_q | next_valid_q;
      head_valid_q <= head_shown_next;
      next_valid_q <= head_shown_next & next_exists_next & ~next_entry.window & next_room;
      head_age_q <= head_age_next;
      next_age_q <= next_age_next;
    end
  end

  always_ff @(posedge clk) begin
    head_channel_q <= head_entry.channel;
    next_channel_q <= next_entry.channel;
  end

  // The fields that only the issue stage reads come straight from the queue registers, picked by the
  // registered side of each request, so that they are not kept twice.
  queue_entry_t read_head_view;
  queue_entry_t read_next_view;
  queue_entry_t write_head_view;
  queue_entry_t write_next_view;
  queue_entry_t head_view;
  queue_entry_t next_view;
  logic         head_view_write;           // copies of the side registers for the field selects only
  logic         next_view_write;
  logic         next_view_second;          // next is entry 1 of the head's queue

  always_ff @(posedge clk) begin
    head_view_write <= side;
    next_view_write <= next_is_write_next;
    next_view_second <= next_is_write_next == side;
  end

  assign read_head_view = {read_head_bits, 12'd0};
  assign read_next_view = {read_next_bits, 12'd0};
  assign write_head_view = {write_head_bits, 12'd0};
  assign write_next_view = {write_next_bits, 12'd0};
  assign head_view = head_view_write ? write_head_view : read_head_view;

  always_comb begin
    if (next_view_write) begin
      next_view = next_view_second ? write_next_view : write_head_view;
    end else begin
      next_view = next_view_second ? read_next_view : read_head_view;
    end
  end

  always_comb begin
    head_q.valid = head_valid_q;
    head_q.channel = head_channel_q;
    head_q.write = head_is_write;
    head_q.best_effort = 1'b1;
    head_q.key = {CLASS_BEST_EFFORT, head_age_q};
    head_q.beats_m1 = head_view.beats_m1;
    head_q.addr = head_view.addr;
    head_q.start_half = head_view.start_half;
    head_q.halves = head_view.halves;
    head_q.last = head_view.last;
    head_q.id = head_view.id;
    next_q.valid = next_valid_q;
    next_q.channel = next_channel_q;
    next_q.write = next_is_write;
    next_q.best_effort = 1'b1;
    next_q.key = {CLASS_BEST_EFFORT, next_age_q};
    next_q.beats_m1 = next_view.beats_m1;
    next_q.addr = next_view.addr;
    next_q.start_half = next_view.start_half;
    next_q.halves = next_view.halves;
    next_q.last = next_view.last;
    next_q.id = next_view.id;
  end

  assign req_head = head_q;
  assign req_next = next_q;

  // ALLOCATION
  logic       granted_write;
  logic [1:0] alloc_mine;
  logic       alloc_valid;
  logic [3:0] alloc_slot;

  always_ff @(posedge clk) begin
    granted_write <= head_is_write;
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      alloc_mine[c] = alloc[c].valid & (alloc[c].port == 4'(PORT_INDEX));
    end
  end

  assign alloc_valid = |alloc_mine;
  assign alloc_slot = (alloc[0].slot & {4{alloc_mine[0]}}) | (alloc[1].slot & {4{alloc_mine[1]}});

  // READ RESPONSES
  logic        read_outstanding;
  logic        read_config_valid;
  logic        read_config_ready;
  logic [11:0] read_config_offset;
  logic        read_config_response;

  read_tracker #(
    .CONFIG_WINDOW(CONFIG_WINDOW)
  ) u_read_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .scan_en(scan_en),
    .push(read_pop),
    .push_local(local_pop),
    .push_channel(head_q.channel),
    .push_id(head_q.id),
    .push_halves(head_q.halves),
    .push_last(head_q.last),
    .push_offset({head_q.addr[15:5], head_q.start_half}),
    .alloc_valid(alloc_valid & ~granted_write),
    .alloc_tag(alloc_slot),
    .room_one(read_room_one),
    .room_two(read_room_two),
    .has_space(read_has_space),
    .rsp_head(rsp_head),
    .rsp_beat(rsp_beat),
    .r_space_ok(r_space_ok),
    .rvalid(rvalid),
    .rready(rready),
    .rdata(rdata),
    .rid(rid),
    .rresp(rresp),
    .rlast(rlast),
    .config_valid(read_config_valid),
    .config_ready(read_config_ready),
    .config_offset(read_config_offset),
    .config_response_valid(read_config_response),
    .config_response_data(config_response_data),
    .outstanding(read_outstanding)
  );

  // WRITE DATA AND RESPONSES
  logic        write_outstanding;
  logic        write_config_valid;
  logic [11:0] write_config_offset;
  logic [31:0] write_config_data;
  logic [3:0]  write_config_strobe;
  logic        write_config_ready;

  write_tracker #(
    .CONFIG_WINDOW(CONFIG_WINDOW),
    .BEST_EFFORT(1'b1)
  ) u_write_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .port_close(port_close),
    .scan_en(scan_en),
    .aw_accepted(write_accepted),
    .push(write_pop),
    .push_local(local_pop),
    .push_channel(head_q.channel),
    .push_id(head_q.id),
    .push_halves(head_q.halves),
    .push_start_half(head_q.start_half),
    .push_last(head_q.last),
    .push_offset({head_q.addr[15:5], head_q.start_half}),
    .alloc_valid(alloc_valid & granted_write),
    .alloc_slot(alloc_slot),
    .room_one(write_room_one),
    .room_two(write_room_two),
    .has_space(write_has_space),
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
    .config_valid(write_config_valid),
    .config_ready(write_config_ready),
    .config_offset(write_config_offset),
    .config_data(write_config_data),
    .config_strobe(write_config_strobe),
    .outstanding(write_outstanding)
  );

  // CONFIGURATION REQUEST
  // Writes go first, and a read waits a cycle when both ask together. A write that leaves some of
  // the bytes 3 to 0 unstrobed reads its register first and writes the merged word, which is safe
  // because this port is the only one that writes the registers and its W beat waits meanwhile.
  logic merge_busy;

  if (CONFIG_WINDOW) begin : g_config
    logic        request_valid_q;
    logic        request_write_q;
    logic        request_merge_q;
    logic [11:0] request_offset_q;
    logic [31:0] request_data_q;
    logic [1:0]  merge_response;            // the merge read's response is due in 2 and 1 cycles
    logic        merge_start;
    logic        merge_done;
    logic        write_whole;
    logic        request_new;
    logic [31:0] strobe_mask;
    logic [31:0] merged_data;

    assign write_whole = write_config_strobe == 4'hF;
    assign merge_start = write_config_valid & ~write_whole & ~merge_busy;
    assign merge_done = config_response_valid & merge_response[0];
    assign write_config_ready = (write_whole & ~merge_busy) | merge_done;
    assign read_config_ready = ~write_config_valid & ~merge_busy;
    assign read_config_response = config_response_valid & ~merge_response[0];
    assign request_new = ((write_config_valid & (write_config_ready | merge_start)) | (read_config_valid & read_config_ready));

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        strobe_mask[8*b +: 8] = {8{write_config_strobe[b]}};
      end
    end

    assign merged_data = merge_done ? ((config_response_data & ~strobe_mask) | (write_config_data & strobe_mask))
                                    : write_config_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        request_valid_q <= 1'b0;
        request_merge_q <= 1'b0;
        merge_busy <= 1'b0;
        merge_response <= 2'd0;
      end else begin
        request_valid_q <= request_new;
        request_merge_q <= merge_start;
        if (merge_start) begin
          merge_busy <= 1'b1;
        end else if (merge_done) begin
          merge_busy <= 1'b0;
        end
        merge_response <= {request_valid_q & request_merge_q, merge_response[1]};
      end
    end

    always_ff @(posedge clk) begin
      if (request_new) begin
        request_write_q <= write_config_valid & write_config_ready;
        request_offset_q <= write_config_valid ? write_config_offset : read_config_offset;
        request_data_q <= merged_data;
      end
    end

    assign config_request_valid = request_valid_q;
    assign config_request_write = request_write_q;
    assign config_request_offset = request_offset_q;
    assign config_request_data = request_data_q;
  end else begin : g_no_config
    assign merge_busy = 1'b0;
    assign write_config_ready = 1'b0;
    assign read_config_ready = 1'b0;
    assign read_config_response = 1'b0;
    assign config_request_valid = 1'b0;
    assign config_request_write = 1'b0;
    assign config_request_offset = 12'd0;
    assign config_request_data = 32'd0;
  end

  assign outstanding = read_split_busy | write_split_busy | read_head_valid | write_head_valid
                     | read_outstanding | write_outstanding | merge_busy;

endmodule
