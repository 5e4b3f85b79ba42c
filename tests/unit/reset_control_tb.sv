`timescale 1ns/1ps
module reset_control_tb;
  logic clk = 0;
  always #0.588ns clk = ~clk;
  logic por_n = 0, rst_n = 1, test_mode = 0, bist_mode = 0;
  logic [17:0] busy = '0;
  logic port_close, drain, memory_hold;
  logic [3:0] core_reset_q;
  int errors = 0;
  int cycle = 0;

  reset_control #(.BUSY_COUNT(18)) dut (.clk, .por_n, .rst_n, .test_mode, .bist_mode, .busy, .port_close, .drain, .memory_hold, .core_reset_q);

  // INVARIANTS
  logic any_reset_previous = 0;
  always @(posedge clk) begin
    cycle++;
    if (!test_mode && cycle > 6) begin
      if ((|core_reset_q || any_reset_previous) && !port_close) begin $display("%0d: port open during or right after reset", cycle); errors++; end
      if (drain && |core_reset_q) begin $display("%0d: drain and reset together", cycle); errors++; end
      if (core_reset_q != 4'h0 && core_reset_q != 4'hF) begin $display("%0d: quarters differ", cycle); errors++; end
    end
    any_reset_previous <= |core_reset_q;
  end

  function automatic void check(bit condition, string what);
    if (!condition) begin $display("%0d: FAIL %s (close=%0d drain=%0d hold=%0d reset=%b)", cycle, what, port_close, drain, memory_hold, core_reset_q); errors++; end
  endfunction

  task automatic wait_cycles(int n); repeat (n) @(posedge clk); #0.1ns; endtask

  int count;
  initial begin
    // POWER-ON
    wait_cycles(4);
    check(memory_hold && port_close && core_reset_q == 4'hF, "power-on reset within four cycles");
    check(!drain, "no drain at power-on");
    por_n = 1;
    count = 0;
    while (core_reset_q != 0 && count < 20) begin wait_cycles(1); count++; end
    check(count <= 4, "power-on release");
    check(port_close, "ports still closed in the cycle after the last stage releases");
    wait_cycles(1);
    check(!port_close && !memory_hold, "ports open after release");

    // RST_N WITH OUTSTANDING WORK
    wait_cycles(10);
    busy[7] = 1;
    @(negedge clk); rst_n = 0;
    wait_cycles(3);
    check(port_close, "ports closed within three cycles of rst_n");
    wait_cycles(1);
    check(drain && core_reset_q == 0, "drain running, core not reset");
    wait_cycles(100);
    check(drain && core_reset_q == 0, "drain waits for busy");
    busy[7] = 0;
    count = 0;
    while (core_reset_q == 0 && count < 20) begin wait_cycles(1); count++; end
    check(count <= 6, "core reset follows the end of busy");
    check(!drain, "drain ends at reset");
    wait_cycles(50);
    check(core_reset_q == 4'hF, "reset held while rst_n low");
    @(negedge clk); rst_n = 1;
    count = 0;
    while (core_reset_q != 0 && count < 20) begin wait_cycles(1); count++; end
    check(count <= 4, "release after rst_n");
    wait_cycles(1);
    check(!port_close, "ports open");

    // TIME-OUT
    wait_cycles(5);
    busy[0] = 1;
    @(negedge clk); rst_n = 0;
    count = 0;
    while (core_reset_q == 0 && count < 5000) begin wait_cycles(1); count++; end
    $display("time-out reset after %0d cycles", count);
    check(count >= 4096 && count <= 4096 + 6, "time-out of 4096 cycles");
    busy[0] = 0;

    // SHORT RST_N PULSE DURING DRAIN
    // The drain still ends in a reset.
    @(negedge clk); rst_n = 1;
    wait_cycles(10);
    busy[17] = 1;
    @(negedge clk); rst_n = 0;
    wait_cycles(4);
    @(negedge clk); rst_n = 1;
    wait_cycles(20);
    check(drain && port_close, "drain continues after rst_n returns");
    busy[17] = 0;
    count = 0;
    while (core_reset_q == 0 && count < 20) begin wait_cycles(1); count++; end
    check(core_reset_q == 4'hF, "reset applied after drain");
    wait_cycles(4);
    check(core_reset_q == 0, "short reset released");
    wait_cycles(1);
    check(!port_close, "open after short reset");

    // POWER-ON DURING DRAIN
    busy[3] = 1;
    @(negedge clk); rst_n = 0;
    wait_cycles(10);
    check(drain, "drain before power-on");
    @(negedge clk); por_n = 0;
    wait_cycles(4);
    check(core_reset_q == 4'hF && !drain && memory_hold, "power-on overrides the drain");
    @(negedge clk); por_n = 1; rst_n = 1; busy = '0;
    wait_cycles(8);
    check(core_reset_q == 0 && !port_close, "released");

    // BIST RUN CLOSES THE PORTS
    // bist_mode passes a two-flop synchronizer first, so each change shows at the third edge.
    @(negedge clk); bist_mode = 1;
    wait_cycles(2);
    check(!port_close, "ports open while bist_mode is synchronized");
    wait_cycles(1);
    check(port_close && core_reset_q == 0 && !drain, "ports closed at the third edge after bist_mode");
    wait_cycles(20);
    check(port_close && core_reset_q == 0 && !drain, "ports stay closed in BIST");
    @(negedge clk); bist_mode = 0;
    wait_cycles(2);
    check(port_close, "ports closed while the fall of bist_mode is synchronized");
    wait_cycles(1);
    check(!port_close, "ports reopen at the third edge after bist_mode falls");

    // TEST MODE BYPASS
    test_mode = 1;
    #0.1ns;
    check(core_reset_q == 0 && !port_close && !drain, "test mode idle");
    rst_n = 0;
    #0.1ns;
    check(core_reset_q == 4'hF && port_close && !drain, "test mode follows rst_n at once");
    rst_n = 1; por_n = 0;
    #0.1ns;
    check(core_reset_q == 4'hF, "test mode follows por_n at once");
    por_n = 1;
    #0.1ns;
    check(core_reset_q == 0, "test mode release");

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
    #20us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
