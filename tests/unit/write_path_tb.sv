module write_path_tb;
  import madeleine_pkg::*;

  logic clk = 0;
  logic reset = 1;
  logic reset_q = 1;                            // bready is registered and rises one cycle after reset
  always @(posedge clk) reset_q <= reset;
  always #5 clk = ~clk;
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // UNITS
  port_req_t [11:0] head, next;
  logic [11:0] grant;
  release_t [1:0] tag_release;
  release_t slot_release;
  alloc_t alloc;
  tag_write_t tag_write;
  slot_write_t slot_write;
  logic ar_pop, arvalid;
  logic [39:0] araddr;
  logic [7:0] arid, arlen;
  logic [2:0] arsize;
  logic [1:0] arburst;
  logic issue_busy, write_busy;
  w_head_t [7:0] w_head;
  w_beat_t [7:0] w_beat;
  logic [1:0][7:0] fill_sel;
  logic [3:0][15:0] write_slack, write_threshold;
  logic [3:0] write_enable;
  logic awvalid, awready, wvalid, wready, wlast, bvalid, bready;
  logic [39:0] awaddr;
  logic [7:0] awid, awlen, bid;
  logic [2:0] awsize;
  logic [1:0] awburst, bresp_code;
  logic [255:0] wdata;
  logic [31:0] wstrb;
  bresp_t bresp;
  logic [1:0][255:0] bist_read_data;

  assign tag_release = '0;

  channel_arbiter #(.CHANNEL(0)) u_arbiter (.clk, .reset, .drain(1'b0), .req_head(head), .req_next(next),
    .grant_other(12'd0), .tag_release(2'b00), .slot_release(slot_release.valid), .ar_pop, .grant);
  channel_issue u_issue (.clk, .reset, .req_head(head), .grant, .tag_release, .slot_release, .alloc, .tag_write,
    .slot_write, .ar_pop, .memory_hold(1'b0), .mem_arvalid(arvalid), .mem_arready(1'b1), .mem_araddr(araddr), .mem_arid(arid),
    .mem_arlen(arlen), .mem_arsize(arsize), .mem_arburst(arburst), .busy(issue_busy));
  write_buffer #(.CHANNEL(0)) u_wb (.clk, .reset, .drain(1'b0), .slot_write, .other_write_valid(1'b0),
    .other_write_port(4'd0), .memory_hold(1'b0), .slot_release, .w_head, .w_beat, .fill_sel,
    .write_slack, .write_threshold, .write_enable, .mem_awvalid(awvalid), .mem_awready(awready), .mem_awaddr(awaddr),
    .mem_awid(awid), .mem_awlen(awlen), .mem_awsize(awsize), .mem_awburst(awburst), .mem_wvalid(wvalid),
    .mem_wready(wready), .mem_wdata(wdata), .mem_wstrb(wstrb), .mem_wlast(wlast), .mem_bvalid(bvalid),
    .mem_bready(bready), .mem_bid(bid), .mem_bresp(bresp_code), .bresp, .busy(write_busy), .bist_mode(1'b0),
    .bist_ram_enable(1'b0), .bist_ram_write_enable(1'b0), .bist_ram_address('0), .bist_ram_write_data('0),
    .bist_ram_read_data(bist_read_data));

  function automatic logic [127:0] pattern(input logic [39:0] address, input int serial);
    return {address[39:8], 32'(serial), address[39:8] ^ 32'h5A5A_1234, 24'hBEEF00, address[7:0]};
  endfunction

  // PORTS
  typedef struct {
    logic [39:5] addr;
    logic        start_half;
    logic [4:0]  halves;
    logic [3:0]  id;
    int          serial;
    logic [15:0] strobe [16];
  } burst_t;

  burst_t requests [8][$];
  burst_t granted [8][$];
  int slots [8][$];
  int taken [8];
  int in_flight [8];
  logic [7:0] port_enable = 8'hFF;
  logic [7:0] hold_head = 0;
  logic [1:0] key_class [8];
  int bubble_percent = 0;
  logic [7:0] bubble;
  int serial_count = 0;
  burst_t by_serial [int];
  int beats_taken [8];
  int first_take_cycle [8];
  int stops = 0;

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      head[p] = '0;
      next[p] = '0;
    end
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 2; k++) begin
        port_req_t r;
        r = '0;
        if (requests[w].size() > k && port_enable[w] && in_flight[w] + k < 8) begin
          r.valid = 1;
          r.channel = 0;
          r.write = 1;
          r.best_effort = w >= 4;
          r.key = {key_class[w], 16'h0100};
          r.beats_m1 = 3'((32'(requests[w][k].start_half) + 32'(requests[w][k].halves) - 1) / 2);
          r.addr = requests[w][k].addr;
          r.start_half = requests[w][k].start_half;
          r.halves = requests[w][k].halves;
          r.last = 1;
          r.id = requests[w][k].id;
        end
        if (k == 0) head[w + 4] = r; else next[w + 4] = r;
      end
    end
  end

  // The W beat register holds the next beat of the oldest granted write whose slot is known.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      w_head[w] = '0;
      w_beat[w] = '0;
      if (granted[w].size() > 0 && slots[w].size() > 0 && !hold_head[w]) begin
        burst_t b;
        b = granted[w][0];
        w_head[w].valid = 1;
        w_head[w].channel = 0;
        w_head[w].slot = 4'(slots[w][0]);
        w_head[w].best_effort = w >= 4;
        w_head[w].halves = b.halves;
        w_head[w].start_half = b.start_half;
        if (!bubble[w]) begin
          w_beat[w].valid = 1;
          w_beat[w].data = pattern({b.addr, 5'd0} + 40'((32'(b.start_half) + taken[w]) * 16), b.serial);
          w_beat[w].strb = b.strobe[taken[w]];
          w_beat[w].last = taken[w] + 1 == int'(b.halves);
        end
      end
    end
  end

  logic [11:0] grant_sampled;
  alloc_t alloc_sampled;
  logic [1:0][7:0] fill_sampled;
  logic [7:0] beat_valid_sampled;

  always @(posedge clk) begin
    grant_sampled = grant;
    alloc_sampled = alloc;
    fill_sampled = fill_sel;
    for (int w = 0; w < 8; w++) beat_valid_sampled[w] = w_beat[w].valid;
    #1;
    for (int w = 0; w < 8; w++) begin
      if (fill_sampled[0][w] && fill_sampled[1][w]) begin errors++; $display("two lanes select port %0d", w); end
      if ((fill_sampled[0][w] | fill_sampled[1][w]) && beat_valid_sampled[w]) begin
        if (first_take_cycle[w] < 0) first_take_cycle[w] = cycle;
        beats_taken[w]++;
        taken[w]++;
        if (taken[w] == int'(granted[w][0].halves)) begin
          taken[w] = 0;
          void'(granted[w].pop_front());
          void'(slots[w].pop_front());
        end
      end
      if (grant_sampled[w + 4]) begin
        granted[w].push_back(requests[w][0]);
        void'(requests[w].pop_front());
        in_flight[w]++;
      end
      bubble[w] = ($urandom % 100) < bubble_percent;
    end
    if (alloc_sampled.valid) begin
      slots[int'(alloc_sampled.port) - 4].push_back(int'(alloc_sampled.slot));
    end
  end

  // FABRIC
  // Checks each memory burst's W beats against the port data and answers with B.
  typedef struct {
    logic [39:0] addr;
    int          beats;
    logic [7:0]  id;
  } address_write_t;

  address_write_t address_queue [$];
  int beat_index = 0;
  int write_beats = 0;
  logic [7:0] response_queue [$];
  int responses_returned [8];
  int completed [8];
  int address_ready_percent = 100;
  int data_ready_percent = 100;

  function automatic int find_burst(input logic [39:0] address, input int port);
    foreach (by_serial[s]) begin
      if ({by_serial[s].addr, 5'd0} == address && (by_serial[s].serial / 100000) == port) return s;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (awvalid && awready) begin
      address_write_t a;
      a.addr = awaddr;
      a.beats = int'(awlen) + 1;
      a.id = awid;
      address_queue.push_back(a);
      if (awsize != 3'd5 || awburst != 2'b01) begin errors++; $display("bad AW size or burst"); end
    end
    if (wvalid && wready) begin
      address_write_t a;
      int s;
      burst_t b;
      write_beats++;
      if (address_queue.size() == 0) begin
        errors++;
        $display("W beat without AW");
      end else begin
        a = address_queue[0];
        s = find_burst(a.addr, int'(a.id[7:4]) - 4);
        if (s < 0) begin
          errors++;
          $display("AW %h id %h matches no burst", a.addr, a.id);
        end else begin
          b = by_serial[s];
          if (a.id[3:0] !== b.id) begin errors++; $display("awid low bits wrong"); end
          for (int h = 0; h < 2; h++) begin
            int half;
            int j;
            logic [15:0] strobe;
            half = beat_index * 2 + h;
            j = half - int'(b.start_half);
            strobe = (j >= 0 && j < int'(b.halves)) ? b.strobe[j] : 16'h0;
            if (wstrb[h*16 +: 16] !== strobe) begin
              errors++;
              if (errors < 20) $display("cycle %0d burst %0d beat %0d half %0d: wstrb %h expected %h", cycle, s, beat_index, h, wstrb[h*16 +: 16], strobe);
            end
            for (int byte_index = 0; byte_index < 16; byte_index++) begin
              if (strobe[byte_index] && wdata[h*128 + byte_index*8 +: 8] !== pattern(a.addr + 40'(half * 16), s)[byte_index*8 +: 8]) begin
                errors++;
                if (errors < 20) $display("cycle %0d burst %0d beat %0d half %0d: data wrong, got serial %0d addr %h byte %0d, strobe %h start %0d halves %0d awaddr %h", cycle, s, beat_index, h, wdata[h*128+64 +: 32], {wdata[h*128+96 +: 32], wdata[h*128 +: 8]}, byte_index, strobe, b.start_half, b.halves, a.addr);
                break;
              end
            end
          end
        end
        if (wlast !== (beat_index + 1 == a.beats)) begin errors++; $display("wlast wrong"); end
        beat_index++;
        if (beat_index == a.beats) begin
          beat_index = 0;
          void'(address_queue.pop_front());
          response_queue.push_back(a.id);
          if (s >= 0) by_serial.delete(s);
        end
      end
    end
    awready <= ($urandom % 100) < address_ready_percent;
    wready <= (($urandom % 100) < data_ready_percent) && (address_queue.size() > 0);
    bvalid <= 0;
    if (response_queue.size() > 0 && ($urandom % 2)) begin
      bvalid <= 1;
      bid <= response_queue.pop_front();
      bresp_code <= 2'b00;
    end
    if (bresp.valid) begin
      if (bresp.port < 4 || bresp.port > 11) begin errors++; $display("B to port %0d", bresp.port); end
      else begin
        responses_returned[bresp.port - 4]++;
        in_flight[bresp.port - 4]--;
      end
    end
    if (!reset_q && bready !== 1'b1) begin errors++; $display("bready low"); end
  end

  // STIMULUS
  task automatic add_bursts(input int w, input int count, input int kind);
    logic [39:0] base;
    base = 40'h10_0000 * (w + 1);
    for (int n = 0; n < count; n++) begin
      burst_t b;
      logic [39:0] a;
      int halves;
      if (kind == 0) begin
        a = base + 40'(serial_count * 256);
        halves = 16;
      end else begin
        a = base + 40'(serial_count * 256) + 40'(($urandom % 16) * 16);
        halves = 1 + ($urandom % (16 - int'(a[7:4])));
      end
      b.addr = 35'(a >> 5);
      b.start_half = a[4];
      b.halves = 5'(halves);
      b.id = 4'($urandom);
      b.serial = w * 100000 + serial_count;
      serial_count++;
      for (int j = 0; j < 16; j++) begin
        if (kind == 2) begin
          case ($urandom % 4)
            0: b.strobe[j] = 16'hFFFF;
            1: b.strobe[j] = 16'h0000;
            default: b.strobe[j] = 16'($urandom);
          endcase
        end else begin
          b.strobe[j] = 16'hFFFF;
        end
      end
      by_serial[b.serial] = b;
      requests[w].push_back(b);
    end
  endtask

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int busy;
      busy = 0;
      for (int w = 0; w < 8; w++) busy += requests[w].size() + granted[w].size() + in_flight[w];
      if (busy == 0) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      errors++;
      $display("traffic did not finish");
      for (int w = 0; w < 8; w++) $display("  port %0d: %0d queued %0d granted %0d in flight", w, requests[w].size(), granted[w].size(), in_flight[w]);
    end
  endtask

  int window_start;
  int beats_start;
  int stop_cycle;

  initial begin
    write_slack = '0;
    write_threshold = '0;
    write_enable = 4'hF;
    for (int i = 0; i < 4; i++) write_slack[i] = 16'd1000;
    for (int w = 0; w < 8; w++) begin
      key_class[w] = w >= 4 ? 2'd1 : 2'd2;
      taken[w] = 0; in_flight[w] = 0; beats_taken[w] = 0; first_take_cycle[w] = -1; bubble[w] = 0;
    end
    repeat (4) @(posedge clk);
    reset = 0;

    // PARTIAL STROBES, OFFSETS, W BUBBLES AND FABRIC STALLS
    bubble_percent = 20;
    address_ready_percent = 70;
    data_ready_percent = 70;
    for (int w = 0; w < 8; w++) add_bursts(w, 40, 2);
    wait_empty(40000);
    $display("partial strobes and offsets: done at cycle %0d", cycle);
    for (int w = 0; w < 8; w++) add_bursts(w, 20, 1);
    wait_empty(40000);
    $display("random lengths: done at cycle %0d", cycle);

    // FULL LOAD, ALIGNED EIGHT-BEAT BURSTS
    bubble_percent = 0;
    address_ready_percent = 100;
    data_ready_percent = 100;
    for (int w = 0; w < 8; w++) add_bursts(w, 100, 0);
    repeat (300) @(posedge clk);
    window_start = cycle;
    beats_start = write_beats;
    repeat (2000) @(posedge clk);
    $display("FIGURE channel_beats_pct %0d (write-only, %0d memory beats in %0d cycles)", (write_beats - beats_start) * 100 / (cycle - window_start), write_beats - beats_start, cycle - window_start);
    if ((write_beats - beats_start) * 100 / (cycle - window_start) < 99) begin
      errors++;
      $display("write throughput below one beat per cycle");
    end
    wait_empty(40000);

    // PREEMPTION
    // Best-effort ports with partial strobes fill both lanes, and cam0 has a granted write whose
    // data waits. At one edge cam0 turns urgent. A lane filling a best-effort burst must then
    // deselect its port in the next cycle, cam0's beats follow, and the stopped burst completes
    // later with its own strobes.
    for (int w = 4; w < 8; w++) add_bursts(w, 30, 2);
    hold_head[0] = 1;
    key_class[0] = 2'd0;
    repeat (100) @(posedge clk);
    add_bursts(0, 1, 0);
    repeat (20) @(posedge clk);
    begin
      int guard;
      int stopped_lane;
      guard = 0;
      @(negedge clk);
      while (!(u_wb.lane_next_valid == 2'b11 && u_wb.lane_preemptable == 2'b11) && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (guard >= 2000) begin errors++; $display("preemption scenario not reached"); end
      first_take_cycle[0] = -1;
      hold_head[0] = 0;
      write_slack[0] = -16'sd50;
      stop_cycle = cycle;
      while (!u_wb.candidate[0] && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (u_wb.lane_stop == 2'b00) begin
        errors++;
        $display("no lane stopped in the cycle of the urgent compare");
      end
      stopped_lane = u_wb.lane_stop[1];
      @(posedge clk);
      #2;
      if ((fill_sel[stopped_lane] & 8'hF0) != 0) begin
        errors++;
        $display("stopped lane still selects a best-effort port");
      end
    end
    repeat (40) @(posedge clk);
    if (first_take_cycle[0] < 0 || first_take_cycle[0] - stop_cycle > 8) begin
      errors++;
      $display("urgent camera not served promptly: first take %0d, urgent at %0d", first_take_cycle[0], stop_cycle);
    end else begin
      $display("urgent camera's first beat taken %0d cycles after the urgent compare", first_take_cycle[0] - stop_cycle);
    end
    write_slack[0] = 16'd1000;
    wait_empty(40000);

    // TWO URGENT CAMERAS
    // Both lanes fill best-effort bursts while cam0 and cam1 each have a granted write whose
    // data waits. Both turn urgent at one edge, and both lanes must stop in the compare cycle.
    // The best-effort strobes are full, so that no lane waits for a free strobe group.
    for (int w = 4; w < 8; w++) add_bursts(w, 30, 0);
    hold_head[1:0] = 2'b11;
    key_class[0] = 2'd0;
    key_class[1] = 2'd0;
    repeat (100) @(posedge clk);
    add_bursts(0, 1, 0);
    add_bursts(1, 1, 0);
    repeat (20) @(posedge clk);
    begin
      int guard;
      guard = 0;
      @(negedge clk);
      while (!(u_wb.lane_next_valid == 2'b11 && u_wb.lane_preemptable == 2'b11) && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (guard >= 2000) begin errors++; $display("two-camera preemption scenario not reached"); end
      first_take_cycle[0] = -1;
      first_take_cycle[1] = -1;
      hold_head[1:0] = 2'b00;
      write_slack[0] = -16'sd50;
      write_slack[1] = -16'sd50;
      stop_cycle = cycle;
      while (u_wb.wanted[1:0] != 2'b11 && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (u_wb.lane_stop != 2'b11) begin
        errors++;
        $display("lane stop %b in the cycle both urgent cameras wait, not 11", u_wb.lane_stop);
      end
    end
    repeat (40) @(posedge clk);
    for (int w = 0; w < 2; w++) begin
      if (first_take_cycle[w] < 0 || first_take_cycle[w] - stop_cycle > 8) begin
        errors++;
        $display("urgent camera %0d not served promptly: first take %0d, urgent at %0d", w, first_take_cycle[w], stop_cycle);
      end else begin
        $display("urgent camera %0d's first beat taken %0d cycles after the urgent compare", w, first_take_cycle[w] - stop_cycle);
      end
    end
    write_slack[0] = 16'd1000;
    write_slack[1] = 16'd1000;
    wait_empty(40000);

    repeat (30) @(posedge clk);
    if (by_serial.size() != 0) begin errors++; $display("%0d bursts never written", by_serial.size()); end
    if (write_busy) begin errors++; $display("busy after all traffic"); end
    $display("lane stops: %0d", stops);
    if (stops == 0) begin errors++; $display("no preemption happened"); end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

  // LANE STOPS
  always @(posedge clk) if (|u_wb.lane_stop) stops++;

  // +break_stop keeps both lanes from stopping for an urgent port, so the bench must fail.
  initial if ($test$plusargs("break_stop")) force u_wb.lane_stop = 2'b00;

  // WATCHDOG
  initial begin
    #10000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
