module channel_arbiter_tb;
  import madeleine_pkg::*;

  logic clk = 0;
  logic reset = 1;
  always #5 clk = ~clk;

  port_req_t [11:0] head, next;
  logic [11:0] grant0, grant1;
  logic [1:0] tag_release0, tag_release1;
  logic slot_release0, slot_release1, ar_pop0, ar_pop1;
  logic drain = 0;
  int errors = 0;

  channel_arbiter #(.CHANNEL(0)) u0 (.clk, .reset, .drain, .req_head(head), .req_next(next), .grant_other(grant1),
    .tag_release(tag_release0), .slot_release(slot_release0), .ar_pop(ar_pop0), .grant(grant0));
  channel_arbiter #(.CHANNEL(1)) u1 (.clk, .reset, .drain, .req_head(head), .req_next(next), .grant_other(grant0),
    .tag_release(tag_release1), .slot_release(slot_release1), .ar_pop(ar_pop1), .grant(grant1));

  // REFERENCE
  // The lowest key wins, and ties go to the first port after the last winner. +reverse_reference makes the
  // reference pick the highest key instead, so the bench must fail.
  bit reverse_reference = 0;
  initial reverse_reference = $test$plusargs("reverse_reference");

  logic [11:0] last_grant0 = 12'h800, last_grant1 = 12'h800;
  logic auto_release = 1;

  function automatic logic [11:0] reference(input int c, input logic [11:0] own, input logic [11:0] other, input logic [11:0] last);
    logic [11:0] won;
    int best;
    logic [11:0] result;
    int order [12];
    int w;
    won = own | other;
    w = 11;
    for (int p = 0; p < 12; p++) if ((|own ? own : last) == (12'd1 << p)) w = p;
    for (int i = 0; i < 12; i++) order[i] = (w + 1 + i) % 12;

    best = -1;
    for (int i = 0; i < 12; i++) begin
      port_req_t r;
      int p;
      p = order[i];
      r = won[p] ? next[p] : head[p];
      if (r.valid && r.channel == c[0]) begin
        if (best < 0) best = p;
        else begin
          port_req_t b;
          b = won[best] ? next[best] : head[best];
          if (reverse_reference ? (r.key > b.key) : (r.key < b.key)) best = p;
        end
      end
    end
    result = (best < 0) ? 12'd0 : (12'd1 << best);
    return result;
  endfunction

  logic [11:0] expected0, expected1;
  logic check = 0;

  // COMPARE
  always @(posedge clk) begin
    if (check) begin
      expected0 = reference(0, grant0, grant1, last_grant0);
      expected1 = reference(1, grant1, grant0, last_grant1);
      #1;
      if (grant0 !== expected0 || grant1 !== expected1) begin
        errors++;
        if (errors < 10) $display("MISMATCH t=%0t grant0 %h expected %h, grant1 %h expected %h", $time, grant0, expected0, grant1, expected1);
      end
    end
  end

  always @(posedge clk) begin
    if (|grant0) last_grant0 <= grant0;
    if (|grant1) last_grant1 <= grant1;
  end

  // RELEASES
  // Resources come back one cycle after each grant while auto_release is set. The kind of
  // each grant is read from the arbiter's own record, because the random heads here change every cycle.
  always_comb begin
    logic r0, r1, w0, w1;
    r0 = u0.read_granted;
    w0 = u0.write_granted;
    r1 = u1.read_granted;
    w1 = u1.write_granted;
    tag_release0 = {1'b0, auto_release & r0};
    tag_release1 = {1'b0, auto_release & r1};
    slot_release0 = auto_release & w0;
    slot_release1 = auto_release & w1;
    ar_pop0 = auto_release & r0;
    ar_pop1 = auto_release & r1;
  end

  function automatic port_req_t random_request(input int p);
    port_req_t r;
    r = '0;
    r.valid = ($urandom % 4) != 0;
    r.channel = $urandom % 2;
    r.write = (p >= 4 && p < 8) ? 1'b1 : ((p >= 8) ? ($urandom % 2) : 1'b0);
    r.best_effort = p >= 8;
    case ($urandom % 6)
      0: r.key = 18'h00000;
      1: r.key = 18'h3FFFF;
      2: r.key = {2'($urandom % 3), 16'h8000};
      default: r.key = 18'($urandom);
    endcase
    r.addr = 35'($urandom);
    r.id = 4'(p);
    return r;
  endfunction

  function automatic logic [17:0] slack_key(input int slack);
    return {2'd0, 16'(slack) ^ 16'h8000};
  endfunction

  int grants;
  int best_effort_grants, real_time_grants;

  initial begin
    head = '0;
    next = '0;
    repeat (3) @(posedge clk);
    reset = 0;
    repeat (3) @(posedge clk);
    check = 1;

    // URGENT COMPARE OF THE PACKAGE AGAINST A SIGNED COMPARE
    begin
      logic [15:0] corners [6];
      corners = '{16'h0000, 16'h0001, 16'hFFFF, 16'h7FFF, 16'h8000, 16'h8001};
      foreach (corners[i]) foreach (corners[j]) begin
        if (signed_less(corners[i], corners[j]) !== ($signed(corners[i]) < $signed(corners[j]))) begin
          errors++;
          $display("signed_less wrong for %h %h", corners[i], corners[j]);
        end
      end
      repeat (200000) begin
        logic [15:0] a, b;
        a = 16'($urandom);
        b = ($urandom % 4 == 0) ? a ^ 16'(1 << ($urandom % 16)) : 16'($urandom);
        if (signed_less(a, b) !== ($signed(a) < $signed(b))) begin
          errors++;
          if (errors < 5) $display("signed_less wrong for %h %h", a, b);
        end
      end
    end

    // RANDOM KEYS AGAINST THE REFERENCE SORT
    repeat (20000) begin
      @(negedge clk);
      for (int p = 0; p < 12; p++) begin
        head[p] = random_request(p);
        next[p] = random_request(p);
      end
    end

    // NEGATIVE SLACK SORTS FIRST
    @(negedge clk);
    head = '0; next = '0;
    head[1].valid = 1; head[1].key = slack_key(500);
    head[2].valid = 1; head[2].key = slack_key(-40);
    next[1] = head[1]; next[2] = head[2];
    @(negedge clk);
    @(negedge clk);
    if (grant0 !== 12'h004) begin errors++; $display("slack -40 did not beat +500: %h", grant0); end
    head[2].key = slack_key(-32768);
    head[1].key = slack_key(32767);
    next[1] = head[1]; next[2] = head[2];
    @(negedge clk);
    @(negedge clk);
    if (grant0 !== 12'h004) begin errors++; $display("slack extremes wrong: %h", grant0); end

    // TIES GO ROUND ROBIN
    @(negedge clk);
    for (int p = 0; p < 12; p++) begin
      head[p] = '0; head[p].valid = 1; head[p].key = 18'h10000; head[p].write = (p >= 4 && p < 8);
      next[p] = head[p];
    end
    @(negedge clk);
    begin
      logic [11:0] seen;
      seen = 0;
      repeat (12) begin
        @(negedge clk);
        seen |= grant0;
      end
      if (seen !== 12'hFFF) begin errors++; $display("round robin missed ports: %h", seen); end
    end
    check = 0;

    // ONE PORT WINS EVERY CYCLE WITH HEAD AND NEXT
    // Port 9 streams single-beat reads alternating channels from a real queue.
    @(negedge clk);
    head = '0; next = '0;
    begin
      int popped;
      int total;
      int sequence_number;
      port_req_t queue [$];
      for (int i = 0; i < 400; i++) begin
        port_req_t r;
        r = '0; r.valid = 1; r.best_effort = 1; r.key = {2'd1, 16'hFFF0}; r.channel = i % 2 == 1; r.addr = 35'(i);
        queue.push_back(r);
      end
      grants = 0;
      sequence_number = 0;
      for (int cycle = 0; cycle < 300; cycle++) begin
        logic seen0, seen1;
        head[9] = queue.size() > 0 ? queue[0] : '0;
        next[9] = queue.size() > 1 ? queue[1] : '0;
        seen0 = grant0[9];
        seen1 = grant1[9];
        @(posedge clk);
        if (seen0 | seen1) begin
          grants++;
          if (seen0 && seen1) begin errors++; $display("stream: both channels granted"); end
          if (seen0 && queue[0].channel != 0) begin errors++; $display("stream: wrong channel"); end
          if (seen1 && queue[0].channel != 1) begin errors++; $display("stream: wrong channel"); end
          void'(queue.pop_front());
        end
        @(negedge clk);
      end
      if (grants < 295) begin errors++; $display("stream: %0d grants in 300 cycles", grants); end
      $display("FIGURE stream_grants_per_300_cycles %0d", grants);
    end

    // ELIGIBILITY
    // Reserve for real-time reads, and the tag, slot and AR limits.
    head = '0; next = '0;
    auto_release = 0;
    reset = 1;
    @(negedge clk);
    reset = 0;
    @(negedge clk);
    for (int p = 8; p < 12; p++) begin
      head[p] = '0; head[p].valid = 1; head[p].best_effort = 1; head[p].key = {2'd1, 16'h1000};
      next[p] = head[p];
    end
    best_effort_grants = 0;
    repeat (60) begin
      @(posedge clk); #1;
      best_effort_grants += $countones(grant0);
      @(negedge clk);
      // An AR pop every cycle, so the AR queue is not the limit.
      force ar_pop0 = 1;
    end
    if (best_effort_grants > 14) begin errors++; $display("best-effort reads took %0d tags", best_effort_grants); end
    $display("best-effort read grants without releases: %0d", best_effort_grants);
    for (int p = 0; p < 4; p++) begin
      head[p] = '0; head[p].valid = 1; head[p].key = {2'd2, 16'h1000};
      next[p] = head[p];
    end
    real_time_grants = 0;
    repeat (40) begin
      @(posedge clk); #1;
      real_time_grants += $countones(grant0 & 12'h00F);
      best_effort_grants += $countones(grant0 & 12'hF00);
      @(negedge clk);
    end
    release ar_pop0;
    if (real_time_grants < 2) begin errors++; $display("real-time reads found no reserve: %0d", real_time_grants); end
    if (best_effort_grants + real_time_grants > 16) begin errors++; $display("more reads than tags: %0d", best_effort_grants + real_time_grants); end
    $display("real-time read grants from the reserve: %0d", real_time_grants);

    // AR QUEUE LIMIT
    // No AR pops and fresh tags.
    head = '0; next = '0;
    reset = 1; @(negedge clk); reset = 0; @(negedge clk);
    head[0].valid = 1; head[0].key = {2'd2, 16'h0}; next[0] = head[0];
    grants = 0;
    repeat (30) begin @(posedge clk); #1; grants += $countones(grant0); @(negedge clk); end
    if (grants > 6) begin errors++; $display("AR queue overrun: %0d grants", grants); end
    $display("AR grants without pops (queue and pin slice, 6 places): %0d", grants);

    // WRITE SLOTS
    // No releases.
    head = '0; next = '0;
    reset = 1; @(negedge clk); reset = 0; @(negedge clk);
    head[4].valid = 1; head[4].write = 1; head[4].key = {2'd2, 16'h0}; next[4] = head[4];
    grants = 0;
    repeat (40) begin @(posedge clk); #1; grants += $countones(grant0); @(negedge clk); end
    if (grants > 16 || grants < 15) begin errors++; $display("write slots: %0d grants", grants); end
    $display("write grants with 16 slots and no releases: %0d", grants);
    // Best-effort writes leave two slots to the cameras.
    head = '0; next = '0;
    reset = 1; @(negedge clk); reset = 0; @(negedge clk);
    for (int p = 8; p < 12; p++) begin
      head[p] = '0; head[p].valid = 1; head[p].write = 1; head[p].best_effort = 1; head[p].key = {2'd1, 16'h1000};
      next[p] = head[p];
    end
    best_effort_grants = 0;
    repeat (40) begin @(posedge clk); #1; best_effort_grants += $countones(grant0); @(negedge clk); end
    if (best_effort_grants > 14) begin errors++; $display("best-effort writes took %0d slots", best_effort_grants); end
    $display("best-effort write grants without releases: %0d", best_effort_grants);
    head[4] = '0; head[4].valid = 1; head[4].write = 1; head[4].key = {2'd2, 16'h1000}; next[4] = head[4];
    real_time_grants = 0;
    repeat (20) begin @(posedge clk); #1; real_time_grants += $countones(grant0 & 12'h0F0); best_effort_grants += $countones(grant0 & 12'hF00); @(negedge clk); end
    if (real_time_grants < 2) begin errors++; $display("camera writes found no reserve: %0d", real_time_grants); end
    if (best_effort_grants + real_time_grants > 16) begin errors++; $display("more writes than slots: %0d", best_effort_grants + real_time_grants); end
    $display("camera write grants from the reserve: %0d", real_time_grants);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

  // +break_ties turns off the round robin among equal keys inside channel 0, so the bench must fail.
  initial if ($test$plusargs("break_ties")) force u0.after_winner = '0;

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
