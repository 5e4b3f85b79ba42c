module channel_mixed_tb;
  import madeleine_pkg::*;

  logic clk = 0;
  logic reset = 1;
  logic reset_q = 1;                            // rready and bready are registered and rise one cycle after reset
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

  logic rvalid, rready, rlast;
  logic [255:0] rdata;
  logic [7:0] rid;
  logic [1:0] rresp;
  rsp_head_t [7:0] rsp_head;
  logic [7:0] r_space_ok;
  logic [3:0][15:0] read_slack, read_threshold;
  rsp_beat_t [1:0] lane;
  logic [3:0][63:0] rf_bist;
  logic rob_busy;
  logic arready = 1;
  logic drain = 0;

  channel_arbiter #(.CHANNEL(0)) u_arbiter (.clk, .reset, .drain(drain), .req_head(head), .req_next(next),
    .grant_other(12'd0), .tag_release({tag_release[1].valid, tag_release[0].valid}), .slot_release(slot_release.valid), .ar_pop, .grant);
  channel_issue u_issue (.clk, .reset, .req_head(head), .grant, .tag_release, .slot_release, .alloc, .tag_write,
    .slot_write, .ar_pop, .memory_hold(1'b0), .mem_arvalid(arvalid), .mem_arready(arready), .mem_araddr(araddr), .mem_arid(arid),
    .mem_arlen(arlen), .mem_arsize(arsize), .mem_arburst(arburst), .busy(issue_busy));
  write_buffer #(.CHANNEL(0)) u_wb (.clk, .reset, .drain(drain), .slot_write, .other_write_valid(1'b0), .other_write_port(4'd0), .memory_hold(1'b0), .slot_release, .w_head, .w_beat, .fill_sel,
    .write_slack, .write_threshold, .write_enable, .mem_awvalid(awvalid), .mem_awready(awready), .mem_awaddr(awaddr),
    .mem_awid(awid), .mem_awlen(awlen), .mem_awsize(awsize), .mem_awburst(awburst), .mem_wvalid(wvalid),
    .mem_wready(wready), .mem_wdata(wdata), .mem_wstrb(wstrb), .mem_wlast(wlast), .mem_bvalid(bvalid),
    .mem_bready(bready), .mem_bid(bid), .mem_bresp(bresp_code), .bresp, .busy(write_busy), .bist_mode(1'b0),
    .bist_ram_enable(1'b0), .bist_ram_write_enable(1'b0), .bist_ram_address('0), .bist_ram_write_data('0),
    .bist_ram_read_data(bist_read_data));

  reorder_buffer #(.CHANNEL(0)) u_rob (.clk, .reset, .tag_write, .other_read_valid(1'b0), .other_read_port(4'd0),
    .other_read_tag(4'd0), .other_release('0), .tag_release, .memory_hold(1'b0), .mem_rvalid(rvalid), .mem_rready(rready),
    .mem_rdata(rdata), .mem_rid(rid), .mem_rresp(rresp), .mem_rlast(rlast), .rsp_head, .r_space_ok, .read_slack,
    .read_threshold, .read_enable(4'hF), .lane, .busy(rob_busy), .bist_mode(1'b0), .bist_rf_read_enable(1'b0),
    .bist_rf_read_address('0), .bist_rf_write_enable(1'b0), .bist_rf_write_address('0), .bist_rf_write_data('0),
    .bist_rf_read_data(rf_bist));

  // READ PORTS
  typedef struct {
    logic [39:5] addr;
    logic [3:0]  id;
  } read_burst_t;

  read_burst_t read_requests [4][$];
  read_burst_t read_expected [4][$];
  int read_tags [4][$];
  int read_in_flight [4];
  int read_half [4];
  rsp_beat_t [1:0] crossbar;
  int r_beats = 0;

  function automatic logic [127:0] read_pattern(input logic [39:0] address);
    return {address[39:8], ~address[39:8], address[39:8] ^ 32'h5A5A_1234, 24'hC0FFEE, address[7:0]};
  endfunction

  always @(posedge clk) begin
    logic [3:0] seen;
    alloc_t a;
    rsp_beat_t [1:0] beats;
    for (int i = 0; i < 4; i++) seen[i] = grant[i];
    a = alloc;
    beats = crossbar;
    crossbar <= lane;
    #1;
    for (int i = 0; i < 4; i++) begin
      if (seen[i]) begin
        read_expected[i].push_back(read_requests[i][0]);
        void'(read_requests[i].pop_front());
        read_in_flight[i]++;
      end
    end
    if (a.valid && a.port < 4) read_tags[a.port].push_back(int'(a.slot));
    for (int l = 0; l < 2; l++) begin
      if (beats[l].valid) begin
        int i;
        logic [39:0] address;
        i = int'(beats[l].port);
        if (i >= 4 || read_expected[i].size() == 0) begin
          errors++;
          $display("unexpected read beat for port %0d", i);
        end else begin
          address = {read_expected[i][0].addr, 5'd0} + 40'(read_half[i] * 16);
          if (beats[l].data !== read_pattern(address)) begin
            errors++;
            if (errors < 10) $display("read data wrong at %h", address);
          end
          read_half[i]++;
          if (beats[l].done) begin
            read_half[i] = 0;
            void'(read_expected[i].pop_front());
            void'(read_tags[i].pop_front());
            read_in_flight[i]--;
          end
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      r_space_ok[i] = 1;
      rsp_head[i] = '0;
      if (i < 4 && read_tags[i].size() > 0) begin
        rsp_head[i].valid = 1;
        rsp_head[i].tag = 4'(read_tags[i][0]);
      end
    end
  end

  // READ FABRIC
  // Fixed latency, and whole bursts in random order.
  logic [39:0] fabric_address [64];
  int fabric_beats [64];
  int fabric_sent [64];
  int fabric_ready [64];
  logic [7:0] fabric_id [64];
  bit fabric_valid [64];
  int current = -1;

  always @(posedge clk) begin
    if (arvalid && arready) begin
      int k;
      k = 0;
      while (fabric_valid[k]) k++;
      fabric_valid[k] = 1;
      fabric_address[k] = araddr;
      fabric_beats[k] = int'(arlen) + 1;
      fabric_sent[k] = 0;
      fabric_ready[k] = cycle + 20;
      fabric_id[k] = arid;
    end
    rvalid <= 0;
    begin
      int ready [$];
      ready.delete();
      for (int k = 0; k < 64; k++) if (fabric_valid[k] && fabric_ready[k] <= cycle) ready.push_back(k);
      if (ready.size() > 0) begin
        int k;
        k = ready[$urandom % ready.size()];
        if (current >= 0 && fabric_valid[current] && fabric_ready[current] <= cycle) k = current;
        current = k;
        rvalid <= 1;
        rid <= fabric_id[k];
        rresp <= 0;
        rdata <= {read_pattern(fabric_address[k] + 40'(fabric_sent[k] * 32 + 16)), read_pattern(fabric_address[k] + 40'(fabric_sent[k] * 32))};
        rlast <= fabric_sent[k] + 1 == fabric_beats[k];
        fabric_sent[k]++;
        r_beats++;
        if (fabric_sent[k] == fabric_beats[k]) fabric_valid[k] = 0;
      end
    end
  end

  function automatic logic [127:0] pattern(input logic [39:0] address, input int serial);
    return {address[39:8], 32'(serial), address[39:8] ^ 32'h5A5A_1234, 24'hBEEF00, address[7:0]};
  endfunction

  // WRITE PORTS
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
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        port_req_t r;
        r = '0;
        if (read_requests[i].size() > k && read_in_flight[i] + k < 8) begin
          r.valid = 1;
          r.key = {2'd2, 16'h0100};
          r.beats_m1 = 3'd7;
          r.addr = read_requests[i][k].addr;
          r.halves = 5'd16;
          r.last = 1;
          r.id = read_requests[i][k].id;
        end
        if (k == 0) head[i] = r; else next[i] = r;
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
    if (alloc_sampled.valid && alloc_sampled.port >= 4) begin
      slots[int'(alloc_sampled.port) - 4].push_back(int'(alloc_sampled.slot));
    end
  end

  // WRITE FABRIC
  // Checks each memory burst's W beats against the port data and answers with B.
  typedef struct {
    logic [39:0] addr;
    int          beats;
    logic [7:0]  id;
  } address_write_t;

  address_write_t address_queue [$];
  int aw_handshakes = 0;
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
      aw_handshakes++;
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
  int read_start;

  initial begin
    write_slack = '0;
    write_threshold = '0;
    write_enable = 4'hF;
    read_slack = '0;
    read_threshold = '0;
    for (int i = 0; i < 4; i++) begin
      write_slack[i] = 16'd1000;
      read_slack[i] = 16'd1000;
      read_in_flight[i] = 0;
      read_half[i] = 0;
    end
    for (int w = 0; w < 8; w++) begin
      key_class[w] = w >= 4 ? 2'd1 : 2'd2;
      taken[w] = 0; in_flight[w] = 0; beats_taken[w] = 0; first_take_cycle[w] = -1; bubble[w] = 0;
    end
    repeat (4) @(posedge clk);
    reset = 0;

    // MIXED FULL LOAD
    // Four display ports read and eight ports write, all in aligned eight-beat bursts.
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 150; n++) begin
        read_burst_t r;
        r.addr = 35'((40'h80_0000 * (i + 1) + 40'(n * 256)) >> 5);
        r.id = 4'(n);
        read_requests[i].push_back(r);
      end
    end
    for (int w = 0; w < 8; w++) add_bursts(w, 80, 0);
    repeat (300) @(posedge clk);
    window_start = cycle;
    beats_start = write_beats;
    read_start = r_beats;
    repeat (1500) @(posedge clk);
    $display("FIGURE channel_beats_pct %0d (mixed: %0d R and %0d W memory beats in %0d cycles)",
      (write_beats - beats_start + r_beats - read_start) * 100 / (cycle - window_start), r_beats - read_start, write_beats - beats_start, cycle - window_start);
    if ((write_beats - beats_start + r_beats - read_start) * 100 / (cycle - window_start) < 100) begin
      errors++;
      $display("mixed throughput below one beat per cycle");
    end
    wait_empty(40000);
    while (read_requests[0].size() + read_requests[1].size() + read_requests[2].size() + read_requests[3].size()
           + read_expected[0].size() + read_expected[1].size() + read_expected[2].size() + read_expected[3].size() > 0 && cycle < 60000) @(posedge clk);
    repeat (40) @(posedge clk);
    if (by_serial.size() != 0) begin errors++; $display("%0d bursts never written", by_serial.size()); end
    if (write_busy || rob_busy || issue_busy) begin errors++; $display("busy after all traffic"); end

    // RESET DRAIN IN MID-TRAFFIC
    // Grants and AW issue stop, and issued bursts finish on the memory side while the fabric keeps
    // running. The core then resets, and new traffic must run cleanly.
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 40; n++) begin
        read_burst_t r;
        r.addr = 35'((40'h90_0000 * (i + 1) + 40'(n * 256)) >> 5);
        r.id = 4'(n);
        read_requests[i].push_back(r);
      end
    end
    for (int w = 0; w < 8; w++) add_bursts(w, 20, 2);
    repeat (150) @(posedge clk);
    @(negedge clk);
    drain = 1;
    begin
      int handshakes_before;
      int waited;
      @(posedge clk);
      #2;
      handshakes_before = aw_handshakes;
      repeat (2) @(posedge clk);
      #2;
      if (grant != 0) begin errors++; $display("grant during the drain"); end
      waited = 0;
      while ((write_busy || rob_busy || issue_busy) && waited < 4096) begin
        @(posedge clk);
        #2;
        if (grant != 0) begin errors++; $display("grant during the drain"); end
        waited++;
      end
      if (waited >= 4096) begin errors++; $display("drain did not finish"); end
      if (aw_handshakes > handshakes_before + 1) begin errors++; $display("new AW during the drain: %0d", aw_handshakes - handshakes_before); end
      if (address_queue.size() != 0) begin errors++; $display("issued AW left without its W beats"); end
      $display("drain finished after %0d cycles", waited);
    end
    @(negedge clk);
    reset = 1;
    drain = 0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      read_requests[i].delete(); read_expected[i].delete(); read_tags[i].delete(); read_in_flight[i] = 0; read_half[i] = 0;
    end
    for (int w = 0; w < 8; w++) begin
      requests[w].delete(); granted[w].delete(); slots[w].delete(); taken[w] = 0; in_flight[w] = 0;
    end
    by_serial.delete();
    response_queue.delete();
    repeat (3) @(negedge clk);
    reset = 0;
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 10; n++) begin
        read_burst_t r;
        r.addr = 35'((40'hA0_0000 * (i + 1) + 40'(n * 256)) >> 5);
        r.id = 4'(n);
        read_requests[i].push_back(r);
      end
    end
    for (int w = 0; w < 8; w++) add_bursts(w, 10, 2);
    wait_empty(20000);
    while (read_requests[0].size() + read_requests[1].size() + read_requests[2].size() + read_requests[3].size()
           + read_expected[0].size() + read_expected[1].size() + read_expected[2].size() + read_expected[3].size() > 0 && cycle < 90000) @(posedge clk);
    repeat (40) @(posedge clk);
    if (by_serial.size() != 0) begin errors++; $display("%0d bursts never written after reset", by_serial.size()); end
    if (write_busy || rob_busy || issue_busy) begin errors++; $display("busy after traffic following reset"); end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

  // WATCHDOG
  initial begin
    #10000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
