module port_write_tb;
  import madeleine_pkg::*;
  `include "strobe_code.svh"
  logic clk = 0;
  always #5 clk = ~clk;
  logic core_reset, port_close, scan_en;
  logic awvalid, awready, wvalid, wready, wlast, bvalid, bready;
  logic [39:0] awaddr;
  logic [3:0] awid, bid;
  logic [7:0] awlen;
  logic [127:0] wdata;
  logic [15:0] wstrb;
  logic [1:0] bresp;
  logic [15:0] slack, misses;
  logic [3:0] occupancy;
  logic urgent, outstanding;
  port_req_t req_head, req_next;
  logic [1:0] grant;
  alloc_t [1:0] alloc;
  w_head_t w_head;
  w_beat_t w_beat;
  logic [3:0] fill_sel;
  bresp_t [1:0] channel_b;
  bresp_t [1:0] b_in;
  rsp_beat_t [7:0] read_port_beat;
  bresp_t [7:0][1:0] write_port_b;
  int errors = 0;
  int grant_percent = 70;
  int bready_percent = 80;
  int aw_percent = 30;
  int w_percent = 80;
  int error_percent = 5;

  port_write #(.QUEUE_DEPTH(4), .PORT_INDEX(4)) dut (
    .clk, .core_reset, .port_close, .scan_en, .awvalid, .awready, .awaddr, .awid, .awlen,
    .wvalid, .wready, .wdata, .wstrb, .wlast, .bvalid, .bready, .bid, .bresp,
    .line(12'd0), .pixel(16'd0),
    .config_enable(1'b1), .config_rearm(1'b0), .config_line_time(16'd12593), .config_depth(4'd4),
    .config_threshold(16'd2000), .config_line_bytes(16'd7680),
    .slack, .misses, .occupancy, .urgent, .outstanding, .req_head, .req_next, .grant, .alloc,
    .w_head, .w_beat, .fill_sel, .b_in);

  response_crossbar u_crossbar (.lane('0), .read_port_beat(read_port_beat), .channel_b(channel_b), .write_port_b(write_port_b));
  assign b_in = write_port_b[0];

  // MASTER PLAN
  typedef struct {
    logic [39:0] addr;
    int len;
    logic [3:0] id;
  } burst_t;
  burst_t plan [$];                             // AWs generated, in order
  int address_next = 0;                         // next AW to present
  int addresses_accepted = 0;                   // AWs accepted by the port
  int data_burst = 0;                           // burst of the next W beat
  int w_beat_index = 0;
  int response_next = 0;                        // burst index of the next B expected
  int worst [int];
  int memory_bursts_left [int];

  function automatic logic [127:0] w_pattern(input int burst, input int beat);
    return {32'(burst), 32'(beat), 32'hC0DE_0000 ^ 32'(burst * 977 + beat), 32'(beat * 3)};
  endfunction
  function automatic logic [15:0] s_pattern(input int burst, input int beat);
    return 16'((burst * 31 + beat * 7) ^ 16'hF0F0);
  endfunction

  // CHANNEL MODEL
  // Grants, slots, fill lanes and B.
  typedef struct {
    int burst;         // port burst
    int first_beat;    // index of its first port beat in the port burst
    int halves;
    bit last;
    logic [3:0] id;
    bit channel;
  } memory_t;
  memory_t granted_list [$];     // in grant order
  port_req_t granted_req;
  logic granted_channel;
  int cycle = 0;
  int grants = 0;
  int grant_burst = 0;
  int grant_beat = 0;
  int slot_owner [2][16];
  bit slot_busy [2][16];
  memory_t slot_info [2][16];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    port_req_t chosen;
    if (core_reset) begin
      grant <= 2'b00;
      alloc <= '0;
      for (int c = 0; c < 2; c++) for (int s = 0; s < 16; s++) slot_busy[c][s] = 0;
    end else begin
      chosen = (grant != 2'b00) ? req_next : req_head;
      grant <= 2'b00;
      if (chosen.valid && ($urandom_range(99) < grant_percent)) begin
        grant[chosen.channel] <= 1'b1;
        granted_req <= chosen;
        granted_channel <= chosen.channel;
        grants <= grants + 1;
        if (!chosen.write || chosen.best_effort) begin $display("FAIL request kind"); errors++; end
      end
      alloc <= '0;
      if (grant != 2'b00) begin
        int s;
        memory_t m;
        s = -1;
        for (int i = 15; i >= 0; i--) if (!slot_busy[granted_channel][i]) s = i;
        m.burst = grant_burst;
        m.first_beat = grant_beat;
        m.halves = granted_req.halves;
        m.last = granted_req.last;
        m.id = granted_req.id;
        m.channel = granted_channel;
        if (granted_req.id !== plan[grant_burst].id
            || {granted_req.addr, granted_req.start_half, 4'h0} !== plan[grant_burst].addr + 40'(grant_beat * 16)) begin
          $display("FAIL granted memory burst of burst %0d beat %0d", grant_burst, grant_beat); errors++;
        end
        grant_beat += granted_req.halves;
        if (granted_req.last) begin
          if (grant_beat != plan[grant_burst].len) begin $display("FAIL split length"); errors++; end
          grant_burst++;
          grant_beat = 0;
        end
        slot_busy[granted_channel][s] = 1;
        slot_info[granted_channel][s] = m;
        alloc[granted_channel].valid <= 1'b1;
        alloc[granted_channel].port <= 4'd4;
        alloc[granted_channel].slot <= 4'(s);
      end
    end
  end

  // FILL LANES
  // One lane per channel.
  bit lane_bound [2];
  int lane_slot [2];
  int lane_taken [2];
  memory_t completions [2][$];
  int completion_time [2][$];
  logic [3:0] fill_sel_q;
  assign fill_sel = fill_sel_q;

  always @(posedge clk) begin
    if (core_reset) begin
      fill_sel_q <= '0;
      lane_bound[0] = 0;
      lane_bound[1] = 0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        bit finished;
        finished = 0;
        // Transfer in this cycle.
        if (fill_sel_q[c*2] && w_beat.valid) begin
          memory_t m;
          int beat;
          m = slot_info[c][lane_slot[c]];
          beat = m.first_beat + lane_taken[c];
          if (w_beat.data !== w_pattern(m.burst, beat) || w_beat.strb !== s_pattern(m.burst, beat)
              || w_beat.last !== (beat == plan[m.burst].len - 1)) begin
            $display("FAIL W beat %0d of burst %0d: %h cycle %0d lane %0d slot %0d close %b", beat, m.burst, w_beat.data, cycle, c, lane_slot[c], port_close); errors++;
          end
          lane_taken[c]++;
          if (lane_taken[c] == m.halves) begin
            lane_bound[c] = 0;
            finished = 1;
            if (cycle > 11900 && cycle < 12020) $display("done cycle %0d lane %0d burst %0d", cycle, c, m.burst);
            completions[c].push_back(m);
            completion_time[c].push_back(cycle + $urandom_range(20, 2));
          end
        end
        // w_head still shows the finished burst in the cycle of its last beat.
        if (!lane_bound[c] && !finished && w_head.valid && w_head.channel == 1'(c) && !port_close) begin
          memory_t m;
          m = slot_info[c][w_head.slot];
          if (w_head.halves != 5'(m.halves) || w_head.best_effort) begin $display("FAIL w_head"); errors++; end
          lane_bound[c] = 1;
          if (cycle > 11900 && cycle < 12020) $display("bind cycle %0d lane %0d slot %0d burst %0d first %0d", cycle, c, w_head.slot, m.burst, m.first_beat);
          lane_slot[c] = w_head.slot;
          lane_taken[c] = 0;
        end
        if (port_close) lane_bound[c] = 0;
        fill_sel_q[c*2] <= lane_bound[c] && ($urandom_range(99) < 85);
        fill_sel_q[c*2+1] <= 1'b0;
      end
    end
  end

  // MEMORY B
  // Per channel, any ready completion whose ID has no older one waiting.
  always @(posedge clk) begin
    channel_b <= '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < completions[c].size(); i++) begin
        bit older_same_id;
        older_same_id = 0;
        for (int j = 0; j < i; j++) if (completions[c][j].id == completions[c][i].id) older_same_id = 1;
        if (!older_same_id && cycle >= completion_time[c][i] && ($urandom_range(99) < 50)) begin
          memory_t m;
          logic [1:0] r;
          m = completions[c][i];
          r = ($urandom_range(99) < error_percent) ? RESP_SLVERR : RESP_OKAY;
          channel_b[c].valid <= 1'b1;
          channel_b[c].port <= 4'd4;
          channel_b[c].id <= m.id;
          channel_b[c].resp <= r;
          if (!worst.exists(m.burst) || worst[m.burst] < int'(r)) worst[m.burst] = int'(r);
          for (int s = 0; s < 16; s++) if (slot_busy[c][s] && slot_info[c][s].burst == m.burst
                                           && slot_info[c][s].first_beat == m.first_beat) slot_busy[c][s] = 0;
          completions[c].delete(i);
          completion_time[c].delete(i);
          break;
        end
      end
    end
  end

  // MASTER
  int b_count = 0;
  int slverr_b = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
    end else begin
      bready <= ($urandom_range(99) < bready_percent);

      // AW
      if (awvalid && awready) begin
        addresses_accepted++;
        address_next++;
      end
      if (!awvalid || awready) begin
        if (address_next < plan.size() && !port_close) begin
          awvalid <= 1'b1;
          awaddr <= plan[address_next].addr;
          awlen <= 8'(plan[address_next].len - 1);
          awid <= plan[address_next].id;
        end else begin
          awvalid <= 1'b0;
        end
      end
      // W
      // The master offers beats of any planned burst, even before its AW is accepted.
      if (wvalid && wready) begin
        if (data_burst >= addresses_accepted) begin $display("FAIL W accepted before its AW"); errors++; end
        w_beat_index++;
        if (w_beat_index == plan[data_burst].len) begin
          w_beat_index = 0;
          data_burst++;
        end
      end
      if (!wvalid || wready) begin
        if (data_burst < plan.size() && ($urandom_range(99) < w_percent)) begin
          wvalid <= 1'b1;
          wdata <= w_pattern(data_burst, w_beat_index);
          wstrb <= s_pattern(data_burst, w_beat_index);
          wlast <= (w_beat_index == plan[data_burst].len - 1);
        end else begin
          wvalid <= 1'b0;
        end
      end
      // B
      if (bvalid && bready) begin
        int expected;
        expected = worst.exists(response_next) ? worst[response_next] : 0;
        if (response_next >= addresses_accepted || response_next >= data_burst) begin $display("FAIL B before AW or WLAST"); errors++; end
        else if (bid !== plan[response_next].id || (!port_close && int'(bresp) != expected)
                 || (port_close && bresp != RESP_SLVERR && int'(bresp) != expected)) begin
          $display("FAIL B %0d: id %h/%h resp %0d/%0d", response_next, bid, plan[response_next].id, bresp, expected); errors++;
        end
        if (bresp == RESP_SLVERR) slverr_b++;
        response_next++;
      end
    end
  end

  task automatic plan_bursts(input int count);
    for (int i = 0; i < count; i++) begin
      burst_t b;
      int l;
      b.addr = {8'h00, $urandom} & 40'h00_FFFF_FFF0;
      case ($urandom_range(4))
        0: l = 0;
        1: l = $urandom_range(7);
        2: l = $urandom_range(40);
        3: l = 255;
        default: l = $urandom_range(255);
      endcase
      if (int'(b.addr[11:4]) + l > 255) l = 255 - int'(b.addr[11:4]);
      b.len = l + 1;
      b.id = 4'($urandom);
      plan.push_back(b);
    end
  endtask

  initial begin
    core_reset = 1; port_close = 0; scan_en = 0;
    repeat (4) @(negedge clk);
    core_reset = 0;

    // AXLEN 255 AND 127
    begin
      burst_t b;
      b.addr = 40'h00_0000_1000; b.len = 256; b.id = 1; plan.push_back(b);
      b.addr = 40'h00_0000_2010; b.len = 128; b.id = 2; plan.push_back(b);
      b.addr = 40'h00_0000_3000; b.len = 128; b.id = 3; plan.push_back(b);
    end
    plan_bursts(150);
    // STROBE CODES
    // Every strobe pattern gets the code of the plan, and the bytes that the fill lane writes
    // give the strobes back.
    for (int value = 0; value < 65536; value++) begin
      logic [7:0] expected_code;
      logic [7:0] made;
      logic [127:0] spread_data;

      expected_code = bench_strobe_code(16'(value));
      made = strobe_encode(16'(value));
      spread_data = strobe_spread({4{$urandom}}, 16'(value));
      if (made !== expected_code || bench_strobe_decode(spread_data, made) !== 16'(value)) begin
        if (errors < 20) $display("FAIL strobes %h: code %h", 16'(value), made);
        errors++;
      end
    end

    repeat (30000) @(negedge clk);
    $display("normal traffic: %0d planned, %0d AWs accepted, %0d B, %0d grants", plan.size(), addresses_accepted, response_next, grants);
    if (response_next != plan.size()) begin $display("FAIL not all bursts completed"); errors++; end

    // DRAIN IN MID-TRAFFIC
    plan_bursts(60);
    repeat (1500) @(negedge clk);
    port_close = 1;
    repeat (3) @(negedge clk);
    if (awready) begin $display("FAIL awready while closed"); errors++; end
    repeat (6000) @(negedge clk);
    if (outstanding) begin $display("FAIL still outstanding after the drain"); errors++; end
    if (response_next != addresses_accepted) begin $display("FAIL %0d accepted AWs without B", addresses_accepted - response_next); errors++; end
    $display("drain: %0d AWs accepted, %0d B, %0d SLVERR", addresses_accepted, response_next, slverr_b);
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
    #100000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
