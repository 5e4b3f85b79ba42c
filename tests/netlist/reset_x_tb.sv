`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;             // por_n low this long before the first check
  localparam int CHECKED_CYCLES = 40;           // cycles checked after por_n rises

  logic clk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic por_n = 0;
  logic test_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic bist_mode = 0;
  logic [127:0] scan_in = '0;
  logic [127:0] scan_out;
  logic bist_done;
  logic bist_fail;

  always #0.588ns clk = ~clk;
  always #1.25ns test_clk = ~test_clk;

  netlist_harness harness (.*);

  // CONTROL OUTPUTS
  // Each output is reported once, at the first check that finds it unknown.
  bit reported [string];
  int unknown_outputs = 0;
  int checked_outputs = 0;

  task automatic check_known(string when, string name, logic [1:0] value);
    checked_outputs++;
    if ($isunknown(value) && !reported.exists(name)) begin
      $display("FAIL %s unknown %s", name, when);
      reported[name] = 1;
      unknown_outputs++;
    end
  endtask

  task automatic check_outputs(string when);
    check_known(when, "disp0_arready", harness.disp0_arready);
    check_known(when, "disp0_rvalid", harness.disp0_rvalid);
    check_known(when, "disp0_rlast", harness.disp0_rlast);
    check_known(when, "disp0_rresp", harness.disp0_rresp);
    check_known(when, "disp1_arready", harness.disp1_arready);
    check_known(when, "disp1_rvalid", harness.disp1_rvalid);
    check_known(when, "disp1_rlast", harness.disp1_rlast);
    check_known(when, "disp1_rresp", harness.disp1_rresp);
    check_known(when, "disp2_arready", harness.disp2_arready);
    check_known(when, "disp2_rvalid", harness.disp2_rvalid);
    check_known(when, "disp2_rlast", harness.disp2_rlast);
    check_known(when, "disp2_rresp", harness.disp2_rresp);
    check_known(when, "disp3_arready", harness.disp3_arready);
    check_known(when, "disp3_rvalid", harness.disp3_rvalid);
    check_known(when, "disp3_rlast", harness.disp3_rlast);
    check_known(when, "disp3_rresp", harness.disp3_rresp);
    check_known(when, "cam0_awready", harness.cam0_awready);
    check_known(when, "cam0_wready", harness.cam0_wready);
    check_known(when, "cam0_bvalid", harness.cam0_bvalid);
    check_known(when, "cam0_bresp", harness.cam0_bresp);
    check_known(when, "cam1_awready", harness.cam1_awready);
    check_known(when, "cam1_wready", harness.cam1_wready);
    check_known(when, "cam1_bvalid", harness.cam1_bvalid);
    check_known(when, "cam1_bresp", harness.cam1_bresp);
    check_known(when, "cam2_awready", harness.cam2_awready);
    check_known(when, "cam2_wready", harness.cam2_wready);
    check_known(when, "cam2_bvalid", harness.cam2_bvalid);
    check_known(when, "cam2_bresp", harness.cam2_bresp);
    check_known(when, "cam3_awready", harness.cam3_awready);
    check_known(when, "cam3_wready", harness.cam3_wready);
    check_known(when, "cam3_bvalid", harness.cam3_bvalid);
    check_known(when, "cam3_bresp", harness.cam3_bresp);
    check_known(when, "be0_arready", harness.be0_arready);
    check_known(when, "be0_rvalid", harness.be0_rvalid);
    check_known(when, "be0_rlast", harness.be0_rlast);
    check_known(when, "be0_rresp", harness.be0_rresp);
    check_known(when, "be0_awready", harness.be0_awready);
    check_known(when, "be0_wready", harness.be0_wready);
    check_known(when, "be0_bvalid", harness.be0_bvalid);
    check_known(when, "be0_bresp", harness.be0_bresp);
    check_known(when, "be1_arready", harness.be1_arready);
    check_known(when, "be1_rvalid", harness.be1_rvalid);
    check_known(when, "be1_rlast", harness.be1_rlast);
    check_known(when, "be1_rresp", harness.be1_rresp);
    check_known(when, "be1_awready", harness.be1_awready);
    check_known(when, "be1_wready", harness.be1_wready);
    check_known(when, "be1_bvalid", harness.be1_bvalid);
    check_known(when, "be1_bresp", harness.be1_bresp);
    check_known(when, "be2_arready", harness.be2_arready);
    check_known(when, "be2_rvalid", harness.be2_rvalid);
    check_known(when, "be2_rlast", harness.be2_rlast);
    check_known(when, "be2_rresp", harness.be2_rresp);
    check_known(when, "be2_awready", harness.be2_awready);
    check_known(when, "be2_wready", harness.be2_wready);
    check_known(when, "be2_bvalid", harness.be2_bvalid);
    check_known(when, "be2_bresp", harness.be2_bresp);
    check_known(when, "be3_arready", harness.be3_arready);
    check_known(when, "be3_rvalid", harness.be3_rvalid);
    check_known(when, "be3_rlast", harness.be3_rlast);
    check_known(when, "be3_rresp", harness.be3_rresp);
    check_known(when, "be3_awready", harness.be3_awready);
    check_known(when, "be3_wready", harness.be3_wready);
    check_known(when, "be3_bvalid", harness.be3_bvalid);
    check_known(when, "be3_bresp", harness.be3_bresp);
    check_known(when, "mem0_arvalid", harness.mem0_arvalid);
    check_known(when, "mem0_awvalid", harness.mem0_awvalid);
    check_known(when, "mem0_wvalid", harness.mem0_wvalid);
    check_known(when, "mem0_wlast", harness.mem0_wlast);
    check_known(when, "mem0_rready", harness.mem0_rready);
    check_known(when, "mem0_bready", harness.mem0_bready);
    check_known(when, "mem1_arvalid", harness.mem1_arvalid);
    check_known(when, "mem1_awvalid", harness.mem1_awvalid);
    check_known(when, "mem1_wvalid", harness.mem1_wvalid);
    check_known(when, "mem1_wlast", harness.mem1_wlast);
    check_known(when, "mem1_rready", harness.mem1_rready);
    check_known(when, "mem1_bready", harness.mem1_bready);
    check_known(when, "bist_done", bist_done);
    check_known(when, "bist_fail", bist_fail);
  endtask

  // POWER-ON RESET FROM AN UNKNOWN STATE
  // Every register, clock gate latch and macro output starts unknown. Outputs are sampled in the middle
  // of each cycle.
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) begin
        check_outputs($sformatf("in reset, cycle %0d of por_n low", cycle));
      end
    end
    @(posedge clk);
    por_n <= 1;
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("%0d cycles after por_n rose", cycle));
    end

    $display("reset: %0d checks of %0d control outputs, %0d outputs unknown", checked_outputs,
             checked_outputs / (RESET_CYCLES - SETTLE_CYCLES + CHECKED_CYCLES), unknown_outputs);
    if (unknown_outputs == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d unknown outputs", unknown_outputs);
      $fatal(1, "%0d unknown outputs", unknown_outputs);
    end
  end

  // WATCHDOG
  initial begin
    #2us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
