module read_path_tb;
  import madeleine_pkg::*;

  logic clk = 0;
  logic reset = 1;
  logic reset_q = 1;                            // rready is registered and rises one cycle after reset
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
  logic ar_pop;
  logic arvalid, arready;
  logic [39:0] araddr;
  logic [7:0] arid, arlen;
  logic [2:0] arsize;
  logic [1:0] arburst;
  logic issue_busy, rob_busy;
  logic rvalid, rready, rlast;
  logic [255:0] rdata;
  logic [7:0] rid;
  logic [1:0] rresp;
  rsp_head_t [7:0] rsp_head;
  logic [7:0] r_space_ok;
  logic [3:0][15:0] read_slack, read_threshold;
  logic [3:0] read_enable;
  rsp_beat_t [1:0] lane;
  logic [3:0][63:0] bist_read_data;

  assign slot_release = '0;

  channel_arbiter #(.CHANNEL(0)) u_arbiter (.clk, .reset, .drain(1'b0), .req_head(head), .req_next(next),
    .grant_other(12'd0), .tag_release({tag_release[1].valid, tag_release[0].valid}), .slot_release(1'b0),
    .ar_pop, .grant);
  channel_issue u_issue (.clk, .reset, .req_head(head), .grant, .tag_release, .slot_release, .alloc, .tag_write,
    .slot_write, .ar_pop, .memory_hold(1'b0), .mem_arvalid(arvalid), .mem_arready(arready), .mem_araddr(araddr), .mem_arid(arid),
    .mem_arlen(arlen), .mem_arsize(arsize), .mem_arburst(arburst), .busy(issue_busy));
  reorder_buffer #(.CHANNEL(0)) u_rob (.clk, .reset, .tag_write, .other_read_valid(1'b0), .other_read_port(4'd0),
    .other_read_tag(4'd0), .other_release('0), .tag_release, .memory_hold(1'b0), .mem_rvalid(rvalid), .mem_rready(rready),
    .mem_rdata(rdata), .mem_rid(rid), .mem_rresp(rresp), .mem_rlast(rlast), .rsp_head, .r_space_ok, .read_slack,
    .read_threshold, .read_enable, .lane, .busy(rob_busy), .bist_mode(1'b0), .bist_rf_read_enable(1'b0),
    .bist_rf_read_address('0), .bist_rf_write_enable(1'b0), .bist_rf_write_address('0), .bist_rf_write_data('0),
    .bist_rf_read_data(bist_read_data));

  function automatic logic [127:0] pattern(input logic [39:0] address);
    return {address[39:8], ~address[39:8], address[39:8] ^ 32'h5A5A_1234, 24'hC0FFEE, address[7:0]};
  endfunction

  // PORTS
  typedef struct {
    logic [39:5] addr;
    logic        start_half;
    logic [4:0]  halves;
    logic        last;
    logic [3:0]  id;
  } burst_t;

  burst_t requests [8][$];
  burst_t expected [8][$];
  int tags [8][$];
  int in_flight [8];
  int half_index [8];
  int rsp_free [8];
  logic [7:0] hold_space = 0;
  logic [7:0] grant_seen;
  int beats_delivered [8];
  logic [3:0] enable_requests = 0;
  logic [7:0] port_enable = 8'hFF;
  int first_beat_cycle [8];
  int stops = 0;

  function automatic int port_index(input int i);
    return i < 4 ? i : i + 4;
  endfunction

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      head[p] = '0;
      next[p] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      int p;
      p = port_index(i);
      for (int k = 0; k < 2; k++) begin
        port_req_t r;
        r = '0;
        if (requests[i].size() > k && port_enable[i] && in_flight[i] + k < 8) begin
          r.valid = 1;
          r.channel = 0;
          r.best_effort = i >= 4;
          r.key = i >= 4 ? {2'd1, 16'h0100} : {2'd2, 16'h0100};
          r.beats_m1 = 3'((32'(requests[i][k].start_half) + 32'(requests[i][k].halves) - 1) / 2);
          r.addr = requests[i][k].addr;
          r.start_half = requests[i][k].start_half;
          r.halves = requests[i][k].halves;
          r.last = requests[i][k].last;
          r.id = requests[i][k].id;
        end
        if (k == 0) head[p] = r; else next[p] = r;
      end
    end
  end

  // Response lanes reach the ports one cycle later, as through the crossbar register.
  rsp_beat_t [1:0] crossbar;
  rsp_beat_t [1:0] lane_sampled;

  always @(posedge clk) lane_sampled <= lane;
  int r_buffer [8];

  alloc_t alloc_sampled;

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      grant_seen[i] = grant[port_index(i)];
    end
    alloc_sampled = alloc;
    #1;
    crossbar = lane_sampled;
    for (int i = 0; i < 8; i++) begin
      // A grant seen in this cycle pops the request at the end of the cycle.
      if (grant_seen[i]) begin
        expected[i].push_back(requests[i][0]);
        void'(requests[i].pop_front());
        in_flight[i]++;
      end
    end
    if (alloc_sampled.valid) begin
      int i;
      i = alloc_sampled.port < 4 ? int'(alloc_sampled.port) : int'(alloc_sampled.port) - 4;
      for (int j = 0; j < 8; j++) foreach (tags[j][n]) if (tags[j][n] == int'(alloc_sampled.slot)) begin
        errors++;
        $display("cycle %0d tag %0d allocated to port %0d while port %0d holds it", cycle, alloc_sampled.slot, i, j);
      end
      tags[i].push_back(int'(alloc_sampled.slot));
    end
    for (int l = 0; l < 2; l++) begin
      if (crossbar[l].valid) begin
        int p, i;
        burst_t b;
        logic [39:0] address;
        p = int'(crossbar[l].port);
        i = p < 4 ? p : p - 4;
        if (p >= 4 && p < 8 || expected[i].size() == 0) begin
          errors++;
          $display("beat for a port with nothing expected: %0d", p);
        end else begin
          b = expected[i][0];
          address = {b.addr, 5'd0} + 40'((32'(b.start_half) + half_index[i]) * 16);
          if (crossbar[l].data !== pattern(address) || crossbar[l].id !== b.id) begin
            errors++;
            if (errors < 10) $display("cycle %0d port %0d lane %0d: wrong data or id at %h got %h id %h/%h half %0d of %0d", cycle, p, l, address, {crossbar[l].data[127:96], crossbar[l].data[7:0]}, crossbar[l].id, b.id, half_index[i], b.halves);
          end
          if (crossbar[l].done !== (half_index[i] + 1 == int'(b.halves))) begin
            errors++;
            $display("port %0d: done flag wrong", p);
          end
          if (crossbar[l].last !== (b.last && half_index[i] + 1 == int'(b.halves))) begin
            errors++;
            $display("port %0d: last flag wrong", p);
          end
          if (first_beat_cycle[i] < 0) first_beat_cycle[i] = cycle;
          beats_delivered[i]++;
          half_index[i]++;
          r_buffer[i]++;
          if (crossbar[l].done) begin
            half_index[i] = 0;
            void'(expected[i].pop_front());
            void'(tags[i].pop_front());
            in_flight[i]--;
          end
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (r_buffer[i] > 8) begin
        errors++;
        $display("port %0d R buffer overflow", i);
      end
      if (r_buffer[i] > 0 && !hold_space[i]) r_buffer[i]--;
      r_space_ok[i] = (8 - r_buffer[i] >= 4) && !hold_space[i];
      rsp_head[i].valid = tags[i].size() > 0;
      rsp_head[i].channel = 0;
      rsp_head[i].tag = tags[i].size() > 0 ? 4'(tags[i][0]) : 4'd0;
    end
  end

  // FABRIC
  // Accepts AR when it has room and returns R beats of different bursts in random order.
  logic [39:0] fabric_address [64];
  int fabric_beats [64];
  int fabric_sent [64];
  int fabric_ready [64];
  logic [7:0] fabric_id [64];
  bit fabric_valid [64];
  int fabric_order [64];
  int fabric_sequence = 0;
  int r_beats = 0;
  bit interleave = 1;
  int latency_base = 8;
  int latency_spread = 16;
  int current = -1;
  int accept_percent = 100;

  always @(posedge clk) begin
    if (arvalid && arready) begin
      int k;
      k = 0;
      while (fabric_valid[k]) k++;
      fabric_valid[k] = 1;
      fabric_address[k] = araddr;
      fabric_beats[k] = int'(arlen) + 1;
      fabric_sent[k] = 0;
      fabric_ready[k] = cycle + latency_base + ($urandom % latency_spread);
      fabric_id[k] = arid;
      if (arsize != 3'd5 || arburst != 2'b01) begin errors++; $display("bad AR size or burst"); end
    end
    arready <= ($urandom % 100) < accept_percent;
    rvalid <= 0;
    begin
      int ready [$];
      ready.delete();
      for (int k = 0; k < 64; k++) begin
        if (fabric_valid[k] && fabric_ready[k] <= cycle) ready.push_back(k);
      end
      if (ready.size() > 0) begin
        int k;
        k = ready[$urandom % ready.size()];
        if (!interleave && current >= 0 && fabric_valid[current]) k = current;
        current = k;
        rvalid <= 1;
        rid <= fabric_id[k];
        rresp <= 2'b00;
        rdata <= {pattern(fabric_address[k] + 40'(fabric_sent[k] * 32 + 16)), pattern(fabric_address[k] + 40'(fabric_sent[k] * 32))};
        rlast <= fabric_sent[k] + 1 == fabric_beats[k];
        fabric_sent[k]++;
        r_beats++;
        if (fabric_sent[k] == fabric_beats[k]) fabric_valid[k] = 0;
      end
    end
    if (!reset_q && rready !== 1'b1) begin errors++; $display("rready low"); end
  end

  // STIMULUS
  task automatic add_bursts(input int i, input int count, input logic aligned);
    logic [39:0] base;
    base = 40'h10_0000 * (i + 1) + 40'(i * 64);
    for (int n = 0; n < count; n++) begin
      burst_t b;
      if (aligned) begin
        b.addr = 35'((base + 40'(n * 256)) >> 5);
        b.start_half = 0;
        b.halves = 16;
        b.last = (n % 4) == 3;
      end else begin
        logic [39:0] a;
        int halves;
        a = base + 40'(n * 4096) + 40'(($urandom % 16) * 16);
        halves = 1 + ($urandom % (16 - int'(a[7:4])));
        b.addr = 35'(a >> 5);
        b.start_half = a[4];
        b.halves = 5'(halves);
        b.last = $urandom % 2;
      end
      b.id = 4'($urandom);
      requests[i].push_back(b);
    end
  endtask

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int busy;
      busy = 0;
      for (int i = 0; i < 8; i++) busy += requests[i].size() + expected[i].size();
      if (busy == 0) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      errors++;
      $display("traffic did not finish");
      for (int i = 0; i < 8; i++) $display("  port %0d: %0d queued %0d expected", i, requests[i].size(), expected[i].size());
    end
  endtask

  int window_start;
  int beats_start;
  int delivered_start;
  int stop_cycle;

  initial begin
    read_slack = '0;
    read_threshold = '0;
    read_enable = 4'hF;
    for (int i = 0; i < 4; i++) read_slack[i] = 16'd1000;
    for (int i = 0; i < 8; i++) begin
      in_flight[i] = 0; half_index[i] = 0; r_buffer[i] = 0; beats_delivered[i] = 0; first_beat_cycle[i] = -1;
    end
    repeat (4) @(posedge clk);
    reset = 0;

    // LATENCY FROM A PRESENTED REQUEST TO ARVALID ON AN IDLE CHANNEL
    repeat (5) @(negedge clk);
    add_bursts(2, 1, 1);
    begin
      int presented;
      presented = cycle;
      while (!arvalid && cycle < presented + 50) @(negedge clk);
      $display("FIGURE request_to_arvalid_cycles %0d (request presented in cycle %0d, arvalid in cycle %0d)", cycle - presented, presented, cycle);
      if (cycle - presented > 3) begin errors++; $display("read issue latency above plan"); end
    end
    wait_empty(2000);

    // MIXED LENGTHS AND OFFSETS, AR BACK-PRESSURE
    accept_percent = 60;
    for (int i = 0; i < 8; i++) add_bursts(i, 40, 0);
    wait_empty(20000);
    accept_percent = 100;
    $display("mixed lengths: done at cycle %0d", cycle);

    // FULL LOAD, ALIGNED EIGHT-BEAT BURSTS
    // The fabric returns whole bursts in random order here. The other runs interleave beats.
    interleave = 0;
    for (int i = 0; i < 8; i++) add_bursts(i, 120, 1);
    repeat (300) @(posedge clk);
    window_start = cycle;
    beats_start = r_beats;
    delivered_start = 0;
    for (int i = 0; i < 8; i++) delivered_start += beats_delivered[i];
    repeat (2000) @(posedge clk);
    begin
      int delivered;
      delivered = 0;
      for (int i = 0; i < 8; i++) delivered += beats_delivered[i];
      $display("FIGURE channel_beats_pct %0d (read-only, %0d memory beats in %0d cycles)", (r_beats - beats_start) * 100 / (cycle - window_start), r_beats - beats_start, cycle - window_start);
      $display("port beats per cycle x100: %0d", (delivered - delivered_start) * 100 / (cycle - window_start));
      if ((r_beats - beats_start) * 100 / (cycle - window_start) < 99) begin
        errors++;
        $display("read throughput below one beat per cycle");
      end
    end
    wait_empty(20000);

    // FIXED FABRIC LATENCY OF 20 CYCLES
    latency_base = 20;
    latency_spread = 1;
    for (int i = 0; i < 8; i++) add_bursts(i, 60, 1);
    repeat (200) @(posedge clk);
    window_start = cycle;
    beats_start = r_beats;
    repeat (1000) @(posedge clk);
    $display("FIGURE channel_beats_pct %0d (read-only, fixed latency 20, %0d memory beats in %0d cycles)", (r_beats - beats_start) * 100 / (cycle - window_start), r_beats - beats_start, cycle - window_start);
    wait_empty(20000);
    latency_base = 8;
    latency_spread = 16;
    interleave = 1;

    // PREEMPTION
    // Four best-effort ports keep both lanes busy, and disp0's data waits while its port has no
    // space. At one edge the port frees space and turns urgent, and the lane serving a
    // best-effort port must then send no beat in the next cycle.
    for (int i = 4; i < 8; i++) add_bursts(i, 30, 1);
    hold_space[0] = 1;
    repeat (200) @(posedge clk);
    add_bursts(0, 1, 1);
    repeat (80) @(posedge clk);
    if (beats_delivered[0] != 0 && first_beat_cycle[0] >= 0 && expected[0].size() == 0) begin
      errors++;
      $display("preemption scenario not reached");
    end
    begin
      int guard;
      int stopped_lane;
      guard = 0;
      @(negedge clk);
      while (!(u_rob.context_valid == 4'b1111 && u_rob.lane_preemptable == 2'b11) && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (guard >= 2000) begin errors++; $display("preemption scenario not reached"); end
      hold_space[0] = 0;
      r_space_ok[0] = 1;
      read_slack[0] = -16'sd50;
      stop_cycle = cycle;
      first_beat_cycle[0] = -1;
      // The stop must come in the cycle in which disp0 turns candidate.
      while (!u_rob.candidate[0] && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (u_rob.lane_stop == 2'b00) begin
        errors++;
        $display("no lane stopped in the cycle of the urgent compare");
      end
      stopped_lane = u_rob.lane_stop[1];
      @(posedge clk);
      #1;
      if (lane[stopped_lane].valid) begin
        errors++;
        $display("stopped lane sent a beat after the stop");
      end
    end
    repeat (40) @(posedge clk);
    if (first_beat_cycle[0] < 0 || first_beat_cycle[0] - stop_cycle > 8) begin
      errors++;
      $display("urgent display not served promptly: first beat %0d, urgent at %0d", first_beat_cycle[0], stop_cycle);
    end else begin
      $display("urgent display's first beat %0d cycles after the urgent compare", first_beat_cycle[0] - stop_cycle);
    end
    read_slack[0] = 16'd1000;
    wait_empty(20000);

    repeat (20) @(posedge clk);
    if (rob_busy || issue_busy) begin errors++; $display("busy after all traffic"); end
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
  always @(posedge clk) if (|u_rob.lane_stop) stops++;

  // +break_stop keeps both lanes from stopping for an urgent port, so the bench must fail.
  initial if ($test$plusargs("break_stop")) force u_rob.lane_stop = 2'b00;

  // WATCHDOG
  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
