`timescale 1ns/1ps
module test_clocks_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic test_clk = 0;
  logic test_rst_n = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [3:0] clk_group;
  bit monitor_on = 0;
  int errors = 0;
  int spacing_ps = 2500;                        // +spacing_ps=N replaces the expected rise spacing
  always #0.588ns clk = ~clk;
  always #1.25ns test_clk = ~test_clk;

  test_clocks dut (.clk, .test_clk, .test_rst_n, .test_mode, .scan_en, .clk_group);

  initial void'($value$plusargs("spacing_ps=%d", spacing_ps));

  // EDGE COUNTS PER GROUP
  // In shift, group g follows phase g, which rises a quarter of the test clock period after phase g-1.
  int rises [4];
  realtime last_rise [4];

  for (genvar g = 0; g < 4; g++) begin : g_count
    always @(posedge clk_group[g]) begin
      if (monitor_on && test_mode && scan_en) begin
        rises[g]++;
        if (g > 0 && rises[g] == rises[g-1] && ($realtime - last_rise[g-1]) != spacing_ps * 1ps) begin
          $display("FAIL group %0d rises %0d ps after group %0d", g, int'(($realtime - last_rise[g-1]) / 1ps), g - 1);
          errors++;
        end
        last_rise[g] = $realtime;
      end
    end
  end

  // PHASE PATTERN
  // Sampled in the middle of each test clock quarter, a running generator shows one of four patterns.
  int checked_quarters = 0;

  always @(negedge test_clk) begin
    if (monitor_on && test_mode && scan_en && clk_group != 0 && rises[3] >= 1 && rises[0] > rises[3]) begin
      if (!(clk_group inside {4'b1001, 4'b0011, 4'b0110, 4'b1100})) begin
        $display("FAIL phase pattern %b at %0t", clk_group, $realtime);
        errors++;
      end
      checked_quarters++;
    end
  end

  // STOP RULE
  // test_rst_n falls at any offset, and every group must end with the same number of rises.
  task automatic stop_at(int offset_ps);
    #(offset_ps * 1ps);
    test_rst_n = 0;
    #40ns;
    if (clk_group != 0) begin
      $display("FAIL offset %0d ps: groups not stopped (%b)", offset_ps, clk_group);
      errors++;
    end
    if (!(rises[0] == rises[1] && rises[1] == rises[2] && rises[2] == rises[3])) begin
      $display("FAIL offset %0d ps: unequal rises %0d %0d %0d %0d", offset_ps, rises[0], rises[1], rises[2], rises[3]);
      errors++;
    end
  endtask

  initial begin
    // POWER-UP
    // The phase state starts unknown and clears with test_rst_n low.
    #30ns;
    if (clk_group != 0) begin
      $display("FAIL phases not low in reset (%b)", clk_group);
      errors++;
    end
    monitor_on = 1;

    // FUNCTIONAL MODE
    test_mode = 0;
    #3ns;
    for (int g = 0; g < 4; g++) begin
      if (clk_group[g] !== clk) begin
        $display("FAIL group %0d does not follow clk in functional mode", g);
        errors++;
      end
    end
    test_mode = 1;
    scan_en = 1;

    // SHIFT, STOPPED AT 40 OFFSETS
    // The offsets sweep 0 to 9.75 ns in 250 ps steps, a whole test clock period and more.
    for (int trial = 0; trial < 40; trial++) begin
      for (int g = 0; g < 4; g++) rises[g] = 0;
      @(posedge test_clk);
      #0.3ns;
      test_rst_n = 1;
      #30ns;
      stop_at(trial * 250);
      if (rises[0] < 3) begin
        $display("FAIL offset %0d ps: only %0d pulses", trial * 250, rises[0]);
        errors++;
      end
    end

    // CAPTURE
    // Every group follows phase 0.
    scan_en = 0;
    for (int g = 0; g < 4; g++) rises[g] = 0;
    test_rst_n = 1;
    repeat (20) begin
      @(negedge test_clk);
      for (int g = 1; g < 4; g++) begin
        if (clk_group[g] !== clk_group[0]) begin
          $display("FAIL group %0d does not follow group 0 in capture", g);
          errors++;
        end
      end
    end
    test_rst_n = 0;
    #40ns;

    $display("checked quarters %0d", checked_quarters);
    if (checked_quarters == 0) begin
      $display("FAIL no phase pattern checked");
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
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
