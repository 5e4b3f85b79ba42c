module port_read_tb;
  import madeleine_pkg::*;
  logic clk = 0;
  always #5 clk = ~clk;
  logic core_reset, port_close, scan_en;
  logic arvalid, arready, rvalid, rready, rlast;
  logic [39:0] araddr;
  logic [3:0] arid, rid;
  logic [7:0] arlen;
  logic [127:0] rdata;
  logic [1:0] rresp;
  logic [11:0] line;
  logic [15:0] pixel;
  logic [15:0] slack, misses;
  logic [3:0] occupancy;
  logic urgent, outstanding;
  port_req_t req_head, req_next;
  logic [1:0] grant;
  alloc_t [1:0] alloc;
  rsp_head_t rsp_head;
  rsp_beat_t rsp_beat;
  logic r_space_ok;
  rsp_beat_t [3:0] lane;
  rsp_beat_t [7:0] read_port_beat;
  bresp_t [7:0][1:0] write_port_b;
  int errors = 0;
  int grant_percent = 70;
  int rready_percent = 80;
  bit single_stream = 0;
  int latency_max = 30;
  int ar_percent = 40;

  port_read #(.QUEUE_DEPTH(4), .PORT_INDEX(0)) dut (
    .clk, .core_reset, .port_close, .scan_en, .arvalid, .arready, .araddr, .arid, .arlen,
    .rvalid, .rready, .rdata, .rid, .rresp, .rlast, .line, .pixel,
    .config_enable(1'b1), .config_rearm(1'b0), .config_line_time(16'd12593), .config_depth(4'd4),
    .config_threshold(16'd2000), .config_line_bytes(16'd7680),
    .slack, .misses, .occupancy, .urgent, .outstanding, .req_head, .req_next, .grant, .alloc,
    .rsp_head, .rsp_beat, .r_space_ok);

  response_crossbar u_crossbar (.lane(lane), .read_port_beat(read_port_beat), .channel_b('0), .write_port_b(write_port_b));
  assign rsp_beat = read_port_beat[0];

  function automatic logic [127:0] pattern(input logic [39:0] address);
    return {address[31:0] ^ 32'hA5A5_5A5A, ~address[31:0], address[31:0], 24'h0, address[39:32]};
  endfunction

  // CHANNEL MODEL
  typedef struct {
    logic [39:0] addr;
    int halves;
    bit last;
    logic [3:0] id;
    int ready_time;
  } tag_t;
  tag_t tags [2][16];
  bit tag_busy [2][16];
  port_req_t granted_request;
  logic granted_channel;
  int cycle = 0;
  int grants = 0;
  int run = 0;
  int longest_run = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (grant != 2'b00) begin
      run <= run + 1;
      if (run + 1 > longest_run) longest_run <= run + 1;
    end else begin
      run <= 0;
    end
  end

  always @(posedge clk) begin
    port_req_t chosen;
    if (core_reset) begin
      grant <= 2'b00;
      alloc <= '0;
    end else begin
      chosen = (grant != 2'b00) ? req_next : req_head;
      grant <= 2'b00;
      if (chosen.valid && ($urandom_range(99) < grant_percent)) begin
        grant[chosen.channel] <= 1'b1;
        granted_request <= chosen;
        granted_channel <= chosen.channel;
        grants <= grants + 1;
        if (chosen.write || chosen.best_effort) begin $display("FAIL request kind"); errors++; end
      end
      alloc <= '0;
      if (grant != 2'b00) begin
        int t;
        t = -1;
        for (int i = 15; i >= 0; i--) if (!tag_busy[granted_channel][i]) t = i;
        if (t < 0) begin $display("FAIL no tag"); errors++; end
        else begin
          tag_busy[granted_channel][t] = 1;
          tags[granted_channel][t].addr = {granted_request.addr, granted_request.start_half, 4'h0};
          tags[granted_channel][t].halves = granted_request.halves;
          tags[granted_channel][t].last = granted_request.last;
          tags[granted_channel][t].id = granted_request.id;
          tags[granted_channel][t].ready_time = cycle + 3 + $urandom_range(latency_max, 0);
          alloc[granted_channel].valid <= 1'b1;
          alloc[granted_channel].port <= 4'd0;
          alloc[granted_channel].slot <= 4'(t);
          if (granted_request.beats_m1 != 3'((granted_request.start_half + granted_request.halves - 1) / 2)) begin
            $display("FAIL beats_m1"); errors++;
          end
        end
      end
    end
  end

  // RESPONSE LANES
  // One lane per channel.
  bit lane_bound [2];
  int lane_tag [2];
  int lane_beat_index [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      lane[c*2] <= '0;
      lane[c*2+1] <= '0;
      if (!lane_bound[c] && rsp_head.valid && rsp_head.channel == 1'(c) && tag_busy[c][rsp_head.tag]
          && cycle >= tags[c][rsp_head.tag].ready_time) begin
        lane_bound[c] = 1;
        lane_tag[c] = rsp_head.tag;
        lane_beat_index[c] = 0;
      end
      if (lane_bound[c] && r_space_ok && !port_close && !(rsp_head.valid && rsp_head.channel == 1'(c) && rsp_head.tag == 4'(lane_tag[c])) ) begin
        $display("FAIL lane bound to a tag that is not the response head"); errors++;
      end
      if (port_close) lane_bound[c] = 0;
      if (lane_bound[c] && r_space_ok) begin
        tag_t t;
        t = tags[c][lane_tag[c]];
        lane[c*2].valid <= 1'b1;
        lane[c*2].port <= 4'd0;
        lane[c*2].data <= pattern(t.addr + 40'(lane_beat_index[c] * 16));
        lane[c*2].id <= t.id;
        lane[c*2].resp <= RESP_OKAY;
        lane[c*2].last <= t.last && (lane_beat_index[c] == t.halves - 1);
        lane[c*2].done <= (lane_beat_index[c] == t.halves - 1);
        lane_beat_index[c]++;
        if (lane_beat_index[c] == t.halves) begin
          lane_bound[c] = 0;
          tag_busy[c][lane_tag[c]] = 0;
        end
      end
    end
  end

  // MASTER
  logic [39:0] expected_address [$];
  int expected_length [$];
  logic [3:0] expected_id [$];
  int beat_index = 0;
  int bursts_done = 0;
  int slverr_beats = 0;
  int sent = 0;

  always @(posedge clk) begin
    if (rvalid && rready) begin
      if (expected_address.size() == 0) begin $display("FAIL unexpected R beat"); errors++; end
      else begin
        logic [39:0] a;
        a = expected_address[0] + 40'(beat_index * 16);
        if (rid !== expected_id[0] || rlast !== (beat_index == expected_length[0] - 1)
            || (rresp == RESP_OKAY && rdata !== pattern(a)) || (rresp != RESP_OKAY && !port_close)) begin
          $display("FAIL R beat %0d of burst at %h: id %h/%h last %b resp %0d data %h/%h", beat_index, expected_address[0],
                   rid, expected_id[0], rlast, rresp, rdata, pattern(a));
          errors++;
        end
        if (rresp != RESP_OKAY) slverr_beats++;
        beat_index++;
        if (beat_index == expected_length[0]) begin
          beat_index = 0;
          void'(expected_address.pop_front());
          void'(expected_length.pop_front());
          void'(expected_id.pop_front());
          bursts_done++;
        end
      end
    end
    if (arvalid && arready) begin
      expected_address.push_back({araddr[39:4], 4'h0});
      expected_length.push_back(arlen + 1);
      expected_id.push_back(arid);
      sent++;
    end
    if (dut.u_tracker.u_r_buffer.store && dut.u_tracker.u_r_buffer.stored == 3'd7 && !dut.u_tracker.u_r_buffer.unstore) begin
      $display("FAIL R buffer overflow"); errors++;
    end
  end

  always @(posedge clk) begin
    rready <= ($urandom_range(99) < rready_percent);
    if (!arvalid || arready) begin
      if ($urandom_range(99) < ar_percent) begin
        logic [39:0] a;
        int l;
        arvalid <= 1'b1;
        a = {8'h00, $urandom} & 40'h00_FFFF_FFF0;
        case (single_stream ? 0 : $urandom_range(3))
          0: l = 0;
          1: l = $urandom_range(7);
          2: l = $urandom_range(40);
          default: l = $urandom_range(255);
        endcase
        if (int'(a[11:4]) + l > 255) l = 255 - int'(a[11:4]);
        araddr <= a;
        arlen <= 8'(l);
        arid <= 4'($urandom);
      end else begin
        arvalid <= 1'b0;
      end
    end
  end

  initial begin
    core_reset = 1; port_close = 0; scan_en = 0; line = 0; pixel = 0;
    arvalid = 0; araddr = 0; arlen = 0; arid = 0;
    repeat (4) @(negedge clk);
    core_reset = 0;

    // NORMAL TRAFFIC
    repeat (6000) @(negedge clk);
    $display("normal traffic: %0d bursts accepted, %0d completed, %0d grants", sent, bursts_done, grants);

    // SINGLE-BEAT STREAM
    // Every request is granted.
    ar_percent = 0;
    latency_max = 0;
    repeat (400) @(negedge clk);
    while (outstanding || arvalid) @(negedge clk);
    longest_run = 0;
    single_stream = 1; ar_percent = 100; grant_percent = 100; rready_percent = 100; latency_max = 0;
    begin
      int grants_before;
      grants_before = grants;
      repeat (1000) @(negedge clk);
      $display("single-beat stream: %0d grants in 1000 cycles, longest run of back-to-back grants %0d", grants - grants_before, longest_run);
      if (grants - grants_before < 450) begin $display("FAIL single-beat grant rate"); errors++; end
      if (longest_run < 7) begin $display("FAIL back-to-back grants"); errors++; end
    end
    single_stream = 0; ar_percent = 40; grant_percent = 70; rready_percent = 80; latency_max = 30;
    repeat (2000) @(negedge clk);

    // DRAIN
    port_close = 1;
    repeat (3) @(negedge clk);
    if (arready) begin $display("FAIL arready while closed"); errors++; end
    repeat (3000) @(negedge clk);
    if (outstanding) begin $display("FAIL still outstanding after the drain"); errors++; end
    if (expected_address.size() != 0) begin $display("FAIL %0d bursts without response", expected_address.size()); errors++; end
    $display("drain: %0d bursts accepted, %0d completed, %0d SLVERR beats", sent, bursts_done, slverr_beats);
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
