module port_best_effort_tb;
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
  logic awvalid, awready, wvalid, wready, wlast, bvalid, bready;
  logic [39:0] awaddr;
  logic [3:0] awid, bid;
  logic [7:0] awlen;
  logic [127:0] wdata;
  logic [15:0] wstrb;
  logic [1:0] bresp;
  logic [7:0] occupancy;
  logic outstanding;
  port_req_t req_head, req_next;
  logic [1:0] grant;
  alloc_t [1:0] alloc;
  logic [1:0] read_open, write_open;
  rsp_head_t rsp_head;
  rsp_beat_t rsp_beat;
  logic r_space_ok;
  w_head_t w_head;
  w_beat_t w_beat;
  logic [3:0] fill_sel;
  bresp_t [1:0] channel_b;
  bresp_t [1:0] b_in;
  rsp_beat_t [3:0] lane;
  rsp_beat_t [7:0] read_port_beat;
  bresp_t [7:0][1:0] write_port_b;
  logic config_request_valid, config_request_write, config_response_valid;
  logic [11:0] config_request_offset;
  logic [31:0] config_request_data, config_response_data;
  logic [7:0] port_enable, port_rearm;
  logic [7:0][15:0] line_time, threshold, line_bytes;
  logic [7:0][3:0] depth;
  int errors = 0;
  int grant_percent = 70;
  int read_open_percent = 80;
  int write_open_percent = 80;
  int ready_percent = 80;
  int ar_percent = 20;
  int aw_percent = 20;
  int w_percent = 80;
  int window_percent = 10;
  logic [15:0] forced_strobe = 16'd0;

  port_best_effort #(.QUEUE_DEPTH(4), .PORT_INDEX(8), .CONFIG_WINDOW(1'b1)) dut (
    .clk, .core_reset, .port_close, .scan_en,
    .arvalid, .arready, .araddr, .arid, .arlen, .rvalid, .rready, .rdata, .rid, .rresp, .rlast,
    .awvalid, .awready, .awaddr, .awid, .awlen, .wvalid, .wready, .wdata, .wstrb, .wlast,
    .bvalid, .bready, .bid, .bresp, .occupancy, .outstanding, .req_head, .req_next, .grant, .alloc,
    .read_open, .write_open,
    .rsp_head, .rsp_beat, .r_space_ok, .w_head, .w_beat, .fill_sel, .b_in,
    .config_request_valid, .config_request_write, .config_request_offset, .config_request_data,
    .config_response_valid, .config_response_data);

  config_regs u_config (
    .clk, .core_reset, .request_valid(config_request_valid), .request_write(config_request_write),
    .request_offset(config_request_offset), .request_data(config_request_data),
    .response_valid(config_response_valid), .response_data(config_response_data),
    .port_enable, .port_rearm, .line_time, .depth, .threshold, .line_bytes,
    .slack({8{16'h1234}}), .misses({8{16'h0007}}), .occupancy({occupancy, 88'h0}),
    .bist_done(1'b1), .bist_fail(1'b0), .bist_macro_fail(12'h000));

  response_crossbar u_crossbar (.lane(lane), .read_port_beat(read_port_beat), .channel_b(channel_b), .write_port_b(write_port_b));
  assign rsp_beat = read_port_beat[4];
  assign b_in = write_port_b[4];

  function automatic logic [127:0] pattern(input logic [39:0] address);
    return {address[31:0] ^ 32'hA5A5_5A5A, ~address[31:0], address[31:0], 24'h0, address[39:32]};
  endfunction
  function automatic logic [127:0] w_pattern(input int burst, input int beat);
    return {32'(burst), 32'(beat), 32'hC0DE_0000 ^ 32'(burst * 977 + beat), 32'(beat * 3)};
  endfunction
  function automatic logic [15:0] s_pattern(input int burst, input int beat);
    return 16'((burst * 31 + beat * 7) ^ 16'hF0F0) | 16'h000F;
  endfunction

  typedef struct {
    logic [39:0] addr;
    int len;
    logic [3:0] id;
    bit window;
    logic [127:0] window_data;   // expected read data of a window read (single beat)
  } burst_t;

  // PLANS
  burst_t read_plan [$];
  burst_t write_plan [$];
  int read_sent = 0;
  int write_sent = 0;

  // CHANNEL GRANTS AND ALLOCATION
  typedef struct {
    int burst;
    int first_beat;
    int halves;
    bit last;
    logic [3:0] id;
    logic [39:0] addr;
    int ready_time;
  } memory_t;
  port_req_t granted_request;
  logic granted_channel;
  int cycle = 0;
  int grants = 0;
  int read_grant_burst = 0, read_grant_beat = 0;
  int write_grant_burst = 0, write_grant_beat = 0;
  memory_t tags [2][16];
  bit tag_busy [2][16];
  memory_t slots [2][16];
  bit slot_busy [2][16];
  int alternations = 0;
  logic last_kind;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int skip_window_reads(input int b);
    while (b < read_plan.size() && read_plan[b].window) b++;
    return b;
  endfunction
  function automatic int skip_window_writes(input int b);
    while (b < write_plan.size() && write_plan[b].window) b++;
    return b;
  endfunction

  always @(posedge clk) begin
    port_req_t chosen;
    if (core_reset) begin
      grant <= 2'b00;
      alloc <= '0;
      read_open <= 2'b11;
      write_open <= 2'b11;
    end else begin
      // The port pops its head in a cycle that shows a grant, and it must be the granted request.
      if (grant != 2'b00 && (req_head.addr !== granted_request.addr || req_head.id !== granted_request.id
                             || req_head.write !== granted_request.write || !granted_request.best_effort)) begin
        $display("FAIL popped head differs from the granted request at cycle %0d", cycle); errors++;
      end
      chosen = (grant != 2'b00) ? req_next : req_head;
      grant <= 2'b00;
      // Like the channel, grant only a kind that can compete on its channel in this cycle.
      if (chosen.valid && (chosen.write ? write_open[chosen.channel] : read_open[chosen.channel])
          && ($urandom_range(99) < grant_percent)) begin
        grant[chosen.channel] <= 1'b1;
        granted_request <= chosen;
        granted_channel <= chosen.channel;
        grants <= grants + 1;
      end
      for (int c = 0; c < 2; c++) begin
        read_open[c] <= $urandom_range(99) < read_open_percent;
        write_open[c] <= $urandom_range(99) < write_open_percent;
      end
      alloc <= '0;
      if (grant != 2'b00) begin
        int t;
        memory_t m;
        t = -1;
        if (granted_request.write !== last_kind) alternations++;
        last_kind = granted_request.write;
        m.halves = granted_request.halves;
        m.last = granted_request.last;
        m.id = granted_request.id;
        m.addr = {granted_request.addr, granted_request.start_half, 4'h0};
        if (!granted_request.write) begin
          read_grant_burst = skip_window_reads(read_grant_burst);
          m.burst = read_grant_burst;
          m.first_beat = read_grant_beat;
          if (m.addr !== read_plan[m.burst].addr + 40'(m.first_beat * 16) || m.id !== read_plan[m.burst].id) begin
            $display("FAIL read grant order"); errors++;
          end
          read_grant_beat += m.halves;
          if (m.last) begin read_grant_burst++; read_grant_beat = 0; end
          for (int i = 15; i >= 0; i--) if (!tag_busy[granted_channel][i]) t = i;
          m.ready_time = cycle + 3 + $urandom_range(20);
          tag_busy[granted_channel][t] = 1;
          tags[granted_channel][t] = m;
        end else begin
          write_grant_burst = skip_window_writes(write_grant_burst);
          m.burst = write_grant_burst;
          m.first_beat = write_grant_beat;
          if (m.addr !== write_plan[m.burst].addr + 40'(m.first_beat * 16) || m.id !== write_plan[m.burst].id) begin
            $display("FAIL write grant order"); errors++;
          end
          write_grant_beat += m.halves;
          if (m.last) begin write_grant_burst++; write_grant_beat = 0; end
          for (int i = 15; i >= 0; i--) if (!slot_busy[granted_channel][i]) t = i;
          slot_busy[granted_channel][t] = 1;
          slots[granted_channel][t] = m;
        end
        alloc[granted_channel].valid <= 1'b1;
        alloc[granted_channel].port <= 4'd8;
        alloc[granted_channel].slot <= 4'(t);
      end
    end
  end

  // READ LANES
  bit lane_bound [2];
  int lane_tag [2];
  int lane_index [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      lane[c*2] <= '0;
      lane[c*2+1] <= '0;
      if (port_close) lane_bound[c] = 0;
      if (!lane_bound[c] && rsp_head.valid && rsp_head.channel == 1'(c) && tag_busy[c][rsp_head.tag]
          && cycle >= tags[c][rsp_head.tag].ready_time) begin
        lane_bound[c] = 1;
        lane_tag[c] = rsp_head.tag;
        lane_index[c] = 0;
      end
      if (lane_bound[c] && r_space_ok) begin
        memory_t t;
        t = tags[c][lane_tag[c]];
        lane[c*2].valid <= 1'b1;
        lane[c*2].port <= 4'd8;
        lane[c*2].data <= pattern(t.addr + 40'(lane_index[c] * 16));
        lane[c*2].id <= t.id;
        lane[c*2].resp <= RESP_OKAY;
        lane[c*2].last <= t.last && (lane_index[c] == t.halves - 1);
        lane[c*2].done <= (lane_index[c] == t.halves - 1);
        lane_index[c]++;
        if (lane_index[c] == t.halves) begin
          lane_bound[c] = 0;
          tag_busy[c][lane_tag[c]] = 0;
        end
      end
    end
  end

  // FILL LANES AND MEMORY B
  bit fill_bound [2];
  int fill_slot [2];
  int fill_taken [2];
  memory_t completions [2][$];
  int completion_time [2][$];
  logic [3:0] fill_sel_q;
  int worst [int];
  assign fill_sel = fill_sel_q;

  always @(posedge clk) begin
    if (core_reset) begin
      fill_sel_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        bit finished;
        finished = 0;
        if (fill_sel_q[c*2] && w_beat.valid) begin
          memory_t m;
          int beat;
          m = slots[c][fill_slot[c]];
          beat = m.first_beat + fill_taken[c];
          if (w_beat.data !== w_pattern(m.burst, beat) || w_beat.strb !== s_pattern(m.burst, beat)
              || w_beat.last !== (beat == write_plan[m.burst].len - 1)) begin
            $display("FAIL W beat %0d of burst %0d cycle %0d close %b data %h", beat, m.burst, cycle, port_close, w_beat.data); errors++;
          end
          fill_taken[c]++;
          if (fill_taken[c] == m.halves) begin
            fill_bound[c] = 0;
            finished = 1;
            completions[c].push_back(m);
            completion_time[c].push_back(cycle + $urandom_range(20, 2));
          end
        end
        if (port_close) fill_bound[c] = 0;
        if (!fill_bound[c] && !finished && !port_close && w_head.valid && w_head.channel == 1'(c)) begin
          if (!w_head.best_effort || w_head.halves != 5'(slots[c][w_head.slot].halves)) begin
            $display("FAIL w_head"); errors++;
          end
          fill_bound[c] = 1;
          fill_slot[c] = w_head.slot;
          fill_taken[c] = 0;
        end
        fill_sel_q[c*2] <= fill_bound[c] && ($urandom_range(99) < 85);
        fill_sel_q[c*2+1] <= 1'b0;
      end
    end
  end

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
          r = ($urandom_range(99) < 5) ? RESP_SLVERR : RESP_OKAY;
          channel_b[c].valid <= 1'b1;
          channel_b[c].port <= 4'd8;
          channel_b[c].id <= m.id;
          channel_b[c].resp <= r;
          if (!worst.exists(m.burst) || worst[m.burst] < int'(r)) worst[m.burst] = int'(r);
          for (int s = 0; s < 16; s++) if (slot_busy[c][s] && slots[c][s].burst == m.burst
                                           && slots[c][s].first_beat == m.first_beat) slot_busy[c][s] = 0;
          completions[c].delete(i);
          completion_time[c].delete(i);
          break;
        end
      end
    end
  end

  // MASTER READS
  int r_burst = 0;
  int r_beat = 0;
  int r_accepted = 0;
  int slverr_beats = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      arvalid <= 1'b0;
      rready <= 1'b0;
    end else begin
      rready <= ($urandom_range(99) < ready_percent);
      if (arvalid && arready) begin
        r_accepted++;
        read_sent++;
      end
      if (!arvalid || arready) begin
        if (read_sent < read_plan.size() && !port_close && ($urandom_range(99) < ar_percent)) begin
          arvalid <= 1'b1;
          araddr <= read_plan[read_sent].addr;
          arlen <= 8'(read_plan[read_sent].len - 1);
          arid <= read_plan[read_sent].id;
        end else begin
          arvalid <= 1'b0;
        end
      end
      if (rvalid && rready) begin
        burst_t b;
        logic [127:0] expected;
        b = read_plan[r_burst];
        expected = b.window ? b.window_data + 128'(r_beat) : pattern(b.addr + 40'(r_beat * 16));
        if (b.window && (b.addr[7:4] + 4'(r_beat)) == 4'h2) expected = expected & 128'hF;
        if (b.window && (b.addr[7:4] + 4'(r_beat)) == 4'h4) expected = expected & 128'hFFF0;
        if (r_burst >= r_accepted || rid !== b.id || rlast !== (r_beat == b.len - 1)
            || (rresp == RESP_OKAY && rdata !== expected) || (rresp != RESP_OKAY && !port_close)) begin
          $display("FAIL R beat %0d of read %0d (window %b): id %h/%h last %b resp %0d data %h/%h", r_beat, r_burst,
                   b.window, rid, b.id, rlast, rresp, rdata, expected);
          errors++;
        end
        if (rresp != RESP_OKAY) slverr_beats++;
        r_beat++;
        if (r_beat == b.len) begin r_beat = 0; r_burst++; end
      end
    end
  end

  // MASTER WRITES
  int aw_accepted = 0;
  int w_burst = 0;
  int w_beat_index = 0;
  int b_next = 0;
  int slverr_b = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
    end else begin
      bready <= ($urandom_range(99) < ready_percent);
      if (awvalid && awready) begin
        aw_accepted++;
        write_sent++;
      end
      if (!awvalid || awready) begin
        if (write_sent < write_plan.size() && !port_close && ($urandom_range(99) < aw_percent)) begin
          awvalid <= 1'b1;
          awaddr <= write_plan[write_sent].addr;
          awlen <= 8'(write_plan[write_sent].len - 1);
          awid <= write_plan[write_sent].id;
        end else begin
          awvalid <= 1'b0;
        end
      end
      if (wvalid && wready) begin
        if (w_burst >= aw_accepted) begin $display("FAIL W accepted before its AW"); errors++; end
        w_beat_index++;
        if (w_beat_index == write_plan[w_burst].len) begin w_beat_index = 0; w_burst++; end
      end
      if (!wvalid || wready) begin
        if (w_burst < write_plan.size() && ($urandom_range(99) < w_percent)) begin
          wvalid <= 1'b1;
          wdata <= write_plan[w_burst].window ? {96'd0, 32'(write_plan[w_burst].window_data) + 32'(w_beat_index)} : w_pattern(w_burst, w_beat_index);
          wstrb <= (forced_strobe != 16'd0) ? forced_strobe : s_pattern(w_burst, w_beat_index);
          wlast <= (w_beat_index == write_plan[w_burst].len - 1);
        end else begin
          wvalid <= 1'b0;
        end
      end
      if (bvalid && bready) begin
        int expected;
        expected = (write_plan[b_next].window || !worst.exists(b_next)) ? 0 : worst[b_next];
        if (b_next >= aw_accepted || b_next >= w_burst) begin $display("FAIL B before AW or WLAST"); errors++; end
        else if (bid !== write_plan[b_next].id || (!port_close && int'(bresp) != expected)
                 || (port_close && bresp != RESP_SLVERR && int'(bresp) != expected)) begin
          $display("FAIL B %0d: id %h/%h resp %0d/%0d", b_next, bid, write_plan[b_next].id, bresp, expected); errors++;
        end
        if (bresp == RESP_SLVERR) slverr_b++;
        b_next++;
      end
    end
  end

  task automatic plan_memory(input bit write, input int count);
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
      b.window = 0;
      b.window_data = '0;
      if ($urandom_range(99) < window_percent) begin
        // Configuration accesses read the ID register and write a register that best-effort ports do not have.
        b.window = 1;
        b.len = 1;
        b.addr = write ? 40'hFF_FFFF_0910 : 40'hFF_FFFF_0C00;
        b.window_data = write ? 128'h5555 : {96'd0, 32'h4D41_5242};
      end
      if (write) write_plan.push_back(b); else read_plan.push_back(b);
    end
  endtask

  task automatic add(input bit write, input logic [39:0] addr, input int len, input logic [127:0] data);
    burst_t b;
    b.addr = addr; b.len = len; b.id = 4'(len); b.window = addr >= 40'hFF_FFFF_0000; b.window_data = data;
    if (write) write_plan.push_back(b); else read_plan.push_back(b);
  endtask

  initial begin
    core_reset = 1; port_close = 0; scan_en = 0;
    repeat (4) @(negedge clk);
    core_reset = 0;

    // DIRECTED CONFIGURATION
    // Port 2 LINE_TIME is written and read back, then ID and BIST are read.
    add(1, 40'hFF_FFFF_0210, 1, 128'h0000_1234);
    repeat (60) @(negedge clk);
    if (line_time[2] !== 16'h1234) begin $display("FAIL LINE_TIME of port 2 %h", line_time[2]); errors++; end
    add(0, 40'hFF_FFFF_0210, 1, 128'h0000_1234);
    add(0, 40'hFF_FFFF_0C00, 1, 128'h4D41_5242);
    add(0, 40'hFF_FFFF_0C10, 1, 128'h1);
    repeat (80) @(negedge clk);
    // Multi-beat write of port 3 LINE_TIME, DEPTH, THRESHOLD, LINE_BYTES and rearm.
    add(1, 40'hFF_FFFF_0310, 4, 128'h100);
    repeat (80) @(negedge clk);
    if (line_time[3] !== 16'h100 || depth[3] !== 4'h1 || threshold[3] !== 16'h102 || line_bytes[3] !== 16'h100) begin
      $display("FAIL port 3 after burst: time %h depth %h threshold %h bytes %h", line_time[3], depth[3], threshold[3], line_bytes[3]);
      errors++;
    end
    add(0, 40'hFF_FFFF_0310, 4, 128'h100);

    // BYTE STROBES
    // Only byte 0 of a LINE_TIME write changes the register.
    forced_strobe = 16'h0001;
    add(1, 40'hFF_FFFF_0210, 1, 128'h0000_5678);
    repeat (80) @(negedge clk);
    forced_strobe = 16'h0006;
    add(1, 40'hFF_FFFF_0210, 1, 128'h00AB_CD00);
    repeat (80) @(negedge clk);
    forced_strobe = 16'd0;
    if (line_time[2] !== 16'hCD78) begin $display("FAIL LINE_TIME strobes %h", line_time[2]); errors++; end
    add(1, 40'hFF_FFFF_0300, 1, 128'h2);
    repeat (80) @(negedge clk);
    if (port_enable[3] !== 1'b0) begin $display("FAIL CTRL write"); errors++; end
    plan_memory(0, 120);
    plan_memory(1, 120);
    repeat (40000) @(negedge clk);
    $display("normal traffic: reads %0d/%0d done, writes %0d/%0d done, %0d grants, %0d read-write alternations",
             r_burst, read_plan.size(), b_next, write_plan.size(), grants, alternations);
    if (r_burst != read_plan.size() || b_next != write_plan.size()) begin $display("FAIL not all done"); errors++; end

    // INDEPENDENT STREAMS
    // Reads are served while no write can compete on either channel, and writes while no read can.
    write_open_percent = 0;
    plan_memory(1, 6);
    plan_memory(0, 12);
    repeat (8000) @(negedge clk);
    if (r_burst != read_plan.size()) begin
      $display("FAIL reads %0d/%0d done while writes could not compete", r_burst, read_plan.size()); errors++;
    end
    write_open_percent = 80;
    read_open_percent = 0;
    repeat (200) @(negedge clk);
    plan_memory(1, 12);
    plan_memory(0, 6);
    repeat (8000) @(negedge clk);
    if (b_next != write_plan.size()) begin
      $display("FAIL writes %0d/%0d done while reads could not compete", b_next, write_plan.size()); errors++;
    end
    read_open_percent = 80;
    repeat (8000) @(negedge clk);
    $display("independent streams: reads %0d/%0d done, writes %0d/%0d done", r_burst, read_plan.size(), b_next,
             write_plan.size());
    if (r_burst != read_plan.size() || b_next != write_plan.size()) begin $display("FAIL not all done"); errors++; end
    plan_memory(0, 40);
    plan_memory(1, 40);
    repeat (800) @(negedge clk);
    port_close = 1;
    repeat (3) @(negedge clk);
    if (arready || awready) begin $display("FAIL ready while closed"); errors++; end
    repeat (8000) @(negedge clk);
    if (outstanding) begin $display("FAIL still outstanding after the drain"); errors++; end
    if (r_burst != r_accepted || b_next != aw_accepted) begin $display("FAIL responses missing after the drain"); errors++; end
    $display("drain: reads %0d accepted %0d done (%0d SLVERR beats), writes %0d accepted %0d done (%0d SLVERR)",
             r_accepted, r_burst, slverr_beats, aw_accepted, b_next, slverr_b);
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
