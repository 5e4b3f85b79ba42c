module slack_unit_tb;
  logic clk = 0;
  always #5 clk = ~clk;

  logic core_reset;
  logic [11:0] line;
  logic [15:0] pixel;
  logic enable;
  logic rearm;
  logic [15:0] line_time;
  logic [15:0] threshold;
  logic [15:0] line_bytes;
  logic [3:0] depth;
  logic push;
  logic [4:0] halves;
  logic [11:0] requested_line;
  logic oldest_valid;
  logic [11:0] oldest_line;
  logic granted;
  logic [15:0] slack;
  logic [15:0] misses;
  logic urgent;
  logic [17:0] key;
  int errors = 0;

  slack_unit dut (.clk, .core_reset, .line, .pixel, .config_enable(enable), .config_rearm(rearm),
    .config_line_time(line_time), .config_depth(depth), .config_threshold(threshold),
    .config_line_bytes(line_bytes), .request_push(push), .request_halves(halves),
    .requested_line, .oldest_valid, .oldest_line, .granted, .slack, .urgent, .key, .misses);

  // Slack = (L0 + D - L) * T - x, with the line margin taken modulo 4096 as a signed 12-bit number.
  task automatic check(input string name, input int l0, input int d, input int l, input int x, input int t,
                       input int expected);
    oldest_valid = 1;
    oldest_line = 12'(l0);
    depth = 4'(d);
    line = 12'(l);
    pixel = 16'(x);
    line_time = 16'(t);
    repeat (7) @(negedge clk);
    #1;
    if ($signed(slack) !== 16'(expected)) begin
      $display("FAIL %s: slack %0d expected %0d (L0 %0d D %0d L %0d x %0d T %0d)", name, $signed(slack), expected,
               l0, d, l, x, t);
      errors++;
    end
  endtask

  initial begin
    core_reset = 1;
    line = 0;
    pixel = 0;
    enable = 1;
    rearm = 0;
    line_time = 12593;
    threshold = 2000;
    line_bytes = 7680;
    depth = 4;
    push = 0;
    halves = 0;
    oldest_valid = 0;
    oldest_line = 0;
    granted = 0;
    repeat (3) @(negedge clk);
    core_reset = 0;

    // CORNERS AT 1080P60
    // T = 12593 cycles covers the pixel count past the old 8192 wrap.
    check("two lines margin",        10, 4, 12, 1000, 12593, 24186);
    check("zero lines margin",       10, 4, 14, 5000, 12593, -5000);
    check("negative one line",       10, 4, 15, 100,  12593, -12693);
    check("saturate low",            10, 4, 20, 0,    12593, -32768);
    check("saturate high",           10, 4, 11, 0,    12593, 32767);
    check("pixel past 8192",         10, 4, 13, 9000, 12593, 3593);
    check("exactly max",             0,  1, 0,  0,    32767, 32767);
    check("max minus pixel",         0,  2, 0,  65535, 49151, 32767);
    check("just below high sat",     0,  2, 0,  65535, 49150, 32765);
    check("wrap 4094+4-1",           4094, 4, 1, 200, 12593, 12393);
    check("wrap 4095+2-0",           4095, 2, 0, 93, 12593, 12500);
    check("wrap 2+1-4095",           2, 1, 4095, 300, 1000, 3700);
    check("wrap negative 4095+0-3",  4095, 0, 3, 10, 1000, -4010);
    check("large negative margin",   0, 0, 2047, 0, 1, -2047);
    check("margin -2048",            0, 0, 2048, 0, 16, -32768);
    check("margin 2047 small T",     2047, 0, 0, 5, 16, 32747);

    // RANDOM CASES AGAINST THE FORMULA
    for (int i = 0; i < 300; i++) begin
      int l0;
      int d;
      int l;
      int x;
      int t;
      int margin;
      longint result;
      l0 = $urandom_range(4095);
      d = $urandom_range(15);
      l = $urandom_range(4095);
      x = $urandom_range(65535);
      t = (i % 3 == 0) ? 65535 : $urandom_range(65535);
      if (i % 5 == 0) l = (l0 + d + 2048) % 4096;
      margin = (l0 + d - l) & 12'hFFF;
      if (margin >= 2048) margin = margin - 4096;
      result = longint'(margin) * t - x;
      if (result > 32767) result = 32767;
      if (result < -32768) result = -32768;
      check($sformatf("random %0d", i), l0, d, l, x, t, int'(result));
    end

    // URGENCY AND KEY
    // Class 0 holds urgent ports and class 2 relaxed ones, with slack in offset binary below.
    check("urgent slack", 10, 4, 13, 11093, 12593, 1500);
    if (urgent !== 1'b1 || key !== {2'd0, 16'(1500) ^ 16'h8000}) begin
      $display("FAIL urgent key: urgent %b key %h", urgent, key);
      errors++;
    end
    threshold = 16'(-6000);
    repeat (3) @(negedge clk);
    #1;
    if (urgent !== 1'b0 || key !== {2'd2, 16'(1500) ^ 16'h8000}) begin
      $display("FAIL relaxed key: urgent %b key %h", urgent, key);
      errors++;
    end
    check("negative against negative threshold", 10, 4, 15, 100, 12593, -12693);
    if (urgent !== 1'b1) begin
      $display("FAIL not urgent below a negative threshold");
      errors++;
    end
    enable = 0;
    repeat (3) @(negedge clk);
    #1;
    if (urgent !== 1'b0 || key !== {2'd2, 16'hFFFF}) begin
      $display("FAIL disabled key: urgent %b key %h", urgent, key);
      errors++;
    end

    // MISSES
    // A grant taken with negative slack while enabled counts one miss.
    enable = 1;
    repeat (3) @(negedge clk);
    granted = 1;
    @(negedge clk);
    granted = 0;
    @(negedge clk);
    #1;
    if (misses !== 16'd1) begin
      $display("FAIL misses %0d", misses);
      errors++;
    end

    // REQUESTED LINE COUNTER
    // 7680 bytes per line: 30 full bursts of 16 halves advance it by one.
    oldest_valid = 0;
    for (int i = 0; i < 29; i++) begin
      push = 1;
      halves = 16;
      @(negedge clk);
    end
    push = 0;
    @(negedge clk);
    if (requested_line !== 12'd0) begin
      $display("FAIL line counter early %0d", requested_line);
      errors++;
    end
    push = 1;
    halves = 16;
    @(negedge clk);
    push = 0;
    @(negedge clk);
    if (requested_line !== 12'd1) begin
      $display("FAIL line counter %0d after 7680 bytes", requested_line);
      errors++;
    end
    for (int i = 0; i < 60; i++) begin
      push = 1;
      halves = 8;
      @(negedge clk);
    end
    push = 0;
    @(negedge clk);
    if (requested_line !== 12'd2) begin
      $display("FAIL line counter %0d with half bursts", requested_line);
      errors++;
    end

    // IDLE PORT
    // With no request queued the slack comes from the requested line, here L0 = 2.
    line = 3;
    pixel = 593;
    depth = 4;
    line_time = 12593;
    repeat (7) @(negedge clk);
    #1;
    if ($signed(slack) !== 16'(32767)) begin
      $display("FAIL idle slack %0d", $signed(slack));
      errors++;
    end
    line_time = 10000;
    repeat (7) @(negedge clk);
    #1;
    if ($signed(slack) !== 16'(29407)) begin
      $display("FAIL idle slack %0d", $signed(slack));
      errors++;
    end

    // REARM
    line = 100;
    rearm = 1;
    @(negedge clk);
    rearm = 0;
    repeat (3) @(negedge clk);
    #1;
    if (requested_line !== 12'd100) begin
      $display("FAIL rearm: requested line %0d", requested_line);
      errors++;
    end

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
    #100000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
