`timescale 1ns/1ps
module madeleine_arb_bist_tb;
  import sram_fault_pkg::*;
  logic clk = 0;
  logic test_clk = 0;
  always #0.588ns clk = ~clk;
  always #1.25ns test_clk = ~test_clk;
  logic rst_n = 0, por_n = 0, test_rst_n = 0, test_mode = 0, scan_en = 0, bist_mode = 0;
  logic [127:0] scan_in = '0;
  logic [127:0] scan_out;
  logic bist_done, bist_fail;
  logic  disp0_arvalid = '0;
  logic  disp0_arready;
  logic [39:0] disp0_araddr = '0;
  logic [3:0] disp0_arid = '0;
  logic [7:0] disp0_arlen = '0;
  logic [2:0] disp0_arsize = '0;
  logic [1:0] disp0_arburst = '0;
  logic  disp0_rvalid;
  logic  disp0_rready = '1;
  logic [127:0] disp0_rdata;
  logic [3:0] disp0_rid;
  logic [1:0] disp0_rresp;
  logic  disp0_rlast;
  logic [11:0] disp0_line = '0;
  logic [15:0] disp0_pixel = '0;
  logic  disp1_arvalid = '0;
  logic  disp1_arready;
  logic [39:0] disp1_araddr = '0;
  logic [3:0] disp1_arid = '0;
  logic [7:0] disp1_arlen = '0;
  logic [2:0] disp1_arsize = '0;
  logic [1:0] disp1_arburst = '0;
  logic  disp1_rvalid;
  logic  disp1_rready = '1;
  logic [127:0] disp1_rdata;
  logic [3:0] disp1_rid;
  logic [1:0] disp1_rresp;
  logic  disp1_rlast;
  logic [11:0] disp1_line = '0;
  logic [15:0] disp1_pixel = '0;
  logic  disp2_arvalid = '0;
  logic  disp2_arready;
  logic [39:0] disp2_araddr = '0;
  logic [3:0] disp2_arid = '0;
  logic [7:0] disp2_arlen = '0;
  logic [2:0] disp2_arsize = '0;
  logic [1:0] disp2_arburst = '0;
  logic  disp2_rvalid;
  logic  disp2_rready = '1;
  logic [127:0] disp2_rdata;
  logic [3:0] disp2_rid;
  logic [1:0] disp2_rresp;
  logic  disp2_rlast;
  logic [11:0] disp2_line = '0;
  logic [15:0] disp2_pixel = '0;
  logic  disp3_arvalid = '0;
  logic  disp3_arready;
  logic [39:0] disp3_araddr = '0;
  logic [3:0] disp3_arid = '0;
  logic [7:0] disp3_arlen = '0;
  logic [2:0] disp3_arsize = '0;
  logic [1:0] disp3_arburst = '0;
  logic  disp3_rvalid;
  logic  disp3_rready = '1;
  logic [127:0] disp3_rdata;
  logic [3:0] disp3_rid;
  logic [1:0] disp3_rresp;
  logic  disp3_rlast;
  logic [11:0] disp3_line = '0;
  logic [15:0] disp3_pixel = '0;
  logic  cam0_awvalid = '0;
  logic  cam0_awready;
  logic [39:0] cam0_awaddr = '0;
  logic [3:0] cam0_awid = '0;
  logic [7:0] cam0_awlen = '0;
  logic [2:0] cam0_awsize = '0;
  logic [1:0] cam0_awburst = '0;
  logic  cam0_wvalid = '0;
  logic  cam0_wready;
  logic [127:0] cam0_wdata = '0;
  logic [15:0] cam0_wstrb = '0;
  logic  cam0_wlast = '0;
  logic  cam0_bvalid;
  logic  cam0_bready = '1;
  logic [3:0] cam0_bid;
  logic [1:0] cam0_bresp;
  logic [11:0] cam0_line = '0;
  logic [15:0] cam0_pixel = '0;
  logic  cam1_awvalid = '0;
  logic  cam1_awready;
  logic [39:0] cam1_awaddr = '0;
  logic [3:0] cam1_awid = '0;
  logic [7:0] cam1_awlen = '0;
  logic [2:0] cam1_awsize = '0;
  logic [1:0] cam1_awburst = '0;
  logic  cam1_wvalid = '0;
  logic  cam1_wready;
  logic [127:0] cam1_wdata = '0;
  logic [15:0] cam1_wstrb = '0;
  logic  cam1_wlast = '0;
  logic  cam1_bvalid;
  logic  cam1_bready = '1;
  logic [3:0] cam1_bid;
  logic [1:0] cam1_bresp;
  logic [11:0] cam1_line = '0;
  logic [15:0] cam1_pixel = '0;
  logic  cam2_awvalid = '0;
  logic  cam2_awready;
  logic [39:0] cam2_awaddr = '0;
  logic [3:0] cam2_awid = '0;
  logic [7:0] cam2_awlen = '0;
  logic [2:0] cam2_awsize = '0;
  logic [1:0] cam2_awburst = '0;
  logic  cam2_wvalid = '0;
  logic  cam2_wready;
  logic [127:0] cam2_wdata = '0;
  logic [15:0] cam2_wstrb = '0;
  logic  cam2_wlast = '0;
  logic  cam2_bvalid;
  logic  cam2_bready = '1;
  logic [3:0] cam2_bid;
  logic [1:0] cam2_bresp;
  logic [11:0] cam2_line = '0;
  logic [15:0] cam2_pixel = '0;
  logic  cam3_awvalid = '0;
  logic  cam3_awready;
  logic [39:0] cam3_awaddr = '0;
  logic [3:0] cam3_awid = '0;
  logic [7:0] cam3_awlen = '0;
  logic [2:0] cam3_awsize = '0;
  logic [1:0] cam3_awburst = '0;
  logic  cam3_wvalid = '0;
  logic  cam3_wready;
  logic [127:0] cam3_wdata = '0;
  logic [15:0] cam3_wstrb = '0;
  logic  cam3_wlast = '0;
  logic  cam3_bvalid;
  logic  cam3_bready = '1;
  logic [3:0] cam3_bid;
  logic [1:0] cam3_bresp;
  logic [11:0] cam3_line = '0;
  logic [15:0] cam3_pixel = '0;
  logic  be0_arvalid = '0;
  logic  be0_arready;
  logic [39:0] be0_araddr = '0;
  logic [3:0] be0_arid = '0;
  logic [7:0] be0_arlen = '0;
  logic [2:0] be0_arsize = '0;
  logic [1:0] be0_arburst = '0;
  logic  be0_rvalid;
  logic  be0_rready = '1;
  logic [127:0] be0_rdata;
  logic [3:0] be0_rid;
  logic [1:0] be0_rresp;
  logic  be0_rlast;
  logic  be0_awvalid = '0;
  logic  be0_awready;
  logic [39:0] be0_awaddr = '0;
  logic [3:0] be0_awid = '0;
  logic [7:0] be0_awlen = '0;
  logic [2:0] be0_awsize = '0;
  logic [1:0] be0_awburst = '0;
  logic  be0_wvalid = '0;
  logic  be0_wready;
  logic [127:0] be0_wdata = '0;
  logic [15:0] be0_wstrb = '0;
  logic  be0_wlast = '0;
  logic  be0_bvalid;
  logic  be0_bready = '1;
  logic [3:0] be0_bid;
  logic [1:0] be0_bresp;
  logic  be1_arvalid = '0;
  logic  be1_arready;
  logic [39:0] be1_araddr = '0;
  logic [3:0] be1_arid = '0;
  logic [7:0] be1_arlen = '0;
  logic [2:0] be1_arsize = '0;
  logic [1:0] be1_arburst = '0;
  logic  be1_rvalid;
  logic  be1_rready = '1;
  logic [127:0] be1_rdata;
  logic [3:0] be1_rid;
  logic [1:0] be1_rresp;
  logic  be1_rlast;
  logic  be1_awvalid = '0;
  logic  be1_awready;
  logic [39:0] be1_awaddr = '0;
  logic [3:0] be1_awid = '0;
  logic [7:0] be1_awlen = '0;
  logic [2:0] be1_awsize = '0;
  logic [1:0] be1_awburst = '0;
  logic  be1_wvalid = '0;
  logic  be1_wready;
  logic [127:0] be1_wdata = '0;
  logic [15:0] be1_wstrb = '0;
  logic  be1_wlast = '0;
  logic  be1_bvalid;
  logic  be1_bready = '1;
  logic [3:0] be1_bid;
  logic [1:0] be1_bresp;
  logic  be2_arvalid = '0;
  logic  be2_arready;
  logic [39:0] be2_araddr = '0;
  logic [3:0] be2_arid = '0;
  logic [7:0] be2_arlen = '0;
  logic [2:0] be2_arsize = '0;
  logic [1:0] be2_arburst = '0;
  logic  be2_rvalid;
  logic  be2_rready = '1;
  logic [127:0] be2_rdata;
  logic [3:0] be2_rid;
  logic [1:0] be2_rresp;
  logic  be2_rlast;
  logic  be2_awvalid = '0;
  logic  be2_awready;
  logic [39:0] be2_awaddr = '0;
  logic [3:0] be2_awid = '0;
  logic [7:0] be2_awlen = '0;
  logic [2:0] be2_awsize = '0;
  logic [1:0] be2_awburst = '0;
  logic  be2_wvalid = '0;
  logic  be2_wready;
  logic [127:0] be2_wdata = '0;
  logic [15:0] be2_wstrb = '0;
  logic  be2_wlast = '0;
  logic  be2_bvalid;
  logic  be2_bready = '1;
  logic [3:0] be2_bid;
  logic [1:0] be2_bresp;
  logic  be3_arvalid = '0;
  logic  be3_arready;
  logic [39:0] be3_araddr = '0;
  logic [3:0] be3_arid = '0;
  logic [7:0] be3_arlen = '0;
  logic [2:0] be3_arsize = '0;
  logic [1:0] be3_arburst = '0;
  logic  be3_rvalid;
  logic  be3_rready = '1;
  logic [127:0] be3_rdata;
  logic [3:0] be3_rid;
  logic [1:0] be3_rresp;
  logic  be3_rlast;
  logic  be3_awvalid = '0;
  logic  be3_awready;
  logic [39:0] be3_awaddr = '0;
  logic [3:0] be3_awid = '0;
  logic [7:0] be3_awlen = '0;
  logic [2:0] be3_awsize = '0;
  logic [1:0] be3_awburst = '0;
  logic  be3_wvalid = '0;
  logic  be3_wready;
  logic [127:0] be3_wdata = '0;
  logic [15:0] be3_wstrb = '0;
  logic  be3_wlast = '0;
  logic  be3_bvalid;
  logic  be3_bready = '1;
  logic [3:0] be3_bid;
  logic [1:0] be3_bresp;
  logic  mem0_arvalid;
  logic  mem0_arready = '1;
  logic [39:0] mem0_araddr;
  logic [7:0] mem0_arid;
  logic [7:0] mem0_arlen;
  logic [2:0] mem0_arsize;
  logic [1:0] mem0_arburst;
  logic  mem0_rvalid = '0;
  logic  mem0_rready;
  logic [255:0] mem0_rdata = '0;
  logic [7:0] mem0_rid = '0;
  logic [1:0] mem0_rresp = '0;
  logic  mem0_rlast = '0;
  logic  mem0_awvalid;
  logic  mem0_awready = '1;
  logic [39:0] mem0_awaddr;
  logic [7:0] mem0_awid;
  logic [7:0] mem0_awlen;
  logic [2:0] mem0_awsize;
  logic [1:0] mem0_awburst;
  logic  mem0_wvalid;
  logic  mem0_wready = '1;
  logic [255:0] mem0_wdata;
  logic [31:0] mem0_wstrb;
  logic  mem0_wlast;
  logic  mem0_bvalid = '0;
  logic  mem0_bready;
  logic [7:0] mem0_bid = '0;
  logic [1:0] mem0_bresp = '0;
  logic  mem1_arvalid;
  logic  mem1_arready = '1;
  logic [39:0] mem1_araddr;
  logic [7:0] mem1_arid;
  logic [7:0] mem1_arlen;
  logic [2:0] mem1_arsize;
  logic [1:0] mem1_arburst;
  logic  mem1_rvalid = '0;
  logic  mem1_rready;
  logic [255:0] mem1_rdata = '0;
  logic [7:0] mem1_rid = '0;
  logic [1:0] mem1_rresp = '0;
  logic  mem1_rlast = '0;
  logic  mem1_awvalid;
  logic  mem1_awready = '1;
  logic [39:0] mem1_awaddr;
  logic [7:0] mem1_awid;
  logic [7:0] mem1_awlen;
  logic [2:0] mem1_awsize;
  logic [1:0] mem1_awburst;
  logic  mem1_wvalid;
  logic  mem1_wready = '1;
  logic [255:0] mem1_wdata;
  logic [31:0] mem1_wstrb;
  logic  mem1_wlast;
  logic  mem1_bvalid = '0;
  logic  mem1_bready;
  logic [7:0] mem1_bid = '0;
  logic [1:0] mem1_bresp = '0;
  madeleine_arb dut (.*);
  int errors = 0;

  // One BIST run from a core reset, with at most one fault in the models. The fault is named by its
  // macro's place in the design.
  task automatic run_case(string name, fault_kind_t kind, string instance_path, int row, int bit_index, int coupling_row, int coupling_bit, bit expected_fail);
    int cycles;
    fault_kind = kind;
    fault_instance = instance_path;
    fault_row = row;
    fault_bit = bit_index;
    aggressor_row = coupling_row;
    aggressor_bit = coupling_bit;
    aggressor_rising = 1;
    coupling_value = 0;
    fault_hits = 0;
    bist_mode = 0;
    rst_n = 0;
    repeat (20) @(posedge clk);
    rst_n = 1;
    repeat (10) @(posedge clk);
    bist_mode = 1;
    cycles = 0;
    while (!bist_done && cycles < 10000) begin @(posedge clk); cycles++; end
    $display("%-24s cycles=%0d done=%0d fail=%0d hits=%0d", name, cycles, bist_done, bist_fail, fault_hits);
    if (!bist_done || bist_fail !== expected_fail) begin
      $display("FAIL %s: expected fail=%0d", name, expected_fail);
      errors++;
    end
    bist_mode = 0;
  endtask

  int unknown = 0;
  initial begin
    // OUTPUTS AFTER POWER-ON
    // Every valid and ready at the pins is known once por_n has acted.
    repeat (5) @(posedge clk);
    por_n = 1;
    repeat (12) @(posedge clk);
    if ($isunknown(disp0_arready)) begin $display("unknown output disp0_arready"); unknown++; end
    if ($isunknown(disp0_rvalid)) begin $display("unknown output disp0_rvalid"); unknown++; end
    if ($isunknown(disp1_arready)) begin $display("unknown output disp1_arready"); unknown++; end
    if ($isunknown(disp1_rvalid)) begin $display("unknown output disp1_rvalid"); unknown++; end
    if ($isunknown(disp2_arready)) begin $display("unknown output disp2_arready"); unknown++; end
    if ($isunknown(disp2_rvalid)) begin $display("unknown output disp2_rvalid"); unknown++; end
    if ($isunknown(disp3_arready)) begin $display("unknown output disp3_arready"); unknown++; end
    if ($isunknown(disp3_rvalid)) begin $display("unknown output disp3_rvalid"); unknown++; end
    if ($isunknown(cam0_awready)) begin $display("unknown output cam0_awready"); unknown++; end
    if ($isunknown(cam0_wready)) begin $display("unknown output cam0_wready"); unknown++; end
    if ($isunknown(cam0_bvalid)) begin $display("unknown output cam0_bvalid"); unknown++; end
    if ($isunknown(cam1_awready)) begin $display("unknown output cam1_awready"); unknown++; end
    if ($isunknown(cam1_wready)) begin $display("unknown output cam1_wready"); unknown++; end
    if ($isunknown(cam1_bvalid)) begin $display("unknown output cam1_bvalid"); unknown++; end
    if ($isunknown(cam2_awready)) begin $display("unknown output cam2_awready"); unknown++; end
    if ($isunknown(cam2_wready)) begin $display("unknown output cam2_wready"); unknown++; end
    if ($isunknown(cam2_bvalid)) begin $display("unknown output cam2_bvalid"); unknown++; end
    if ($isunknown(cam3_awready)) begin $display("unknown output cam3_awready"); unknown++; end
    if ($isunknown(cam3_wready)) begin $display("unknown output cam3_wready"); unknown++; end
    if ($isunknown(cam3_bvalid)) begin $display("unknown output cam3_bvalid"); unknown++; end
    if ($isunknown(be0_arready)) begin $display("unknown output be0_arready"); unknown++; end
    if ($isunknown(be0_rvalid)) begin $display("unknown output be0_rvalid"); unknown++; end
    if ($isunknown(be0_awready)) begin $display("unknown output be0_awready"); unknown++; end
    if ($isunknown(be0_wready)) begin $display("unknown output be0_wready"); unknown++; end
    if ($isunknown(be0_bvalid)) begin $display("unknown output be0_bvalid"); unknown++; end
    if ($isunknown(be1_arready)) begin $display("unknown output be1_arready"); unknown++; end
    if ($isunknown(be1_rvalid)) begin $display("unknown output be1_rvalid"); unknown++; end
    if ($isunknown(be1_awready)) begin $display("unknown output be1_awready"); unknown++; end
    if ($isunknown(be1_wready)) begin $display("unknown output be1_wready"); unknown++; end
    if ($isunknown(be1_bvalid)) begin $display("unknown output be1_bvalid"); unknown++; end
    if ($isunknown(be2_arready)) begin $display("unknown output be2_arready"); unknown++; end
    if ($isunknown(be2_rvalid)) begin $display("unknown output be2_rvalid"); unknown++; end
    if ($isunknown(be2_awready)) begin $display("unknown output be2_awready"); unknown++; end
    if ($isunknown(be2_wready)) begin $display("unknown output be2_wready"); unknown++; end
    if ($isunknown(be2_bvalid)) begin $display("unknown output be2_bvalid"); unknown++; end
    if ($isunknown(be3_arready)) begin $display("unknown output be3_arready"); unknown++; end
    if ($isunknown(be3_rvalid)) begin $display("unknown output be3_rvalid"); unknown++; end
    if ($isunknown(be3_awready)) begin $display("unknown output be3_awready"); unknown++; end
    if ($isunknown(be3_wready)) begin $display("unknown output be3_wready"); unknown++; end
    if ($isunknown(be3_bvalid)) begin $display("unknown output be3_bvalid"); unknown++; end
    if ($isunknown(mem0_arvalid)) begin $display("unknown output mem0_arvalid"); unknown++; end
    if ($isunknown(mem0_rready)) begin $display("unknown output mem0_rready"); unknown++; end
    if ($isunknown(mem0_awvalid)) begin $display("unknown output mem0_awvalid"); unknown++; end
    if ($isunknown(mem0_wvalid)) begin $display("unknown output mem0_wvalid"); unknown++; end
    if ($isunknown(mem0_bready)) begin $display("unknown output mem0_bready"); unknown++; end
    if ($isunknown(mem1_arvalid)) begin $display("unknown output mem1_arvalid"); unknown++; end
    if ($isunknown(mem1_rready)) begin $display("unknown output mem1_rready"); unknown++; end
    if ($isunknown(mem1_awvalid)) begin $display("unknown output mem1_awvalid"); unknown++; end
    if ($isunknown(mem1_wvalid)) begin $display("unknown output mem1_wvalid"); unknown++; end
    if ($isunknown(mem1_bready)) begin $display("unknown output mem1_bready"); unknown++; end
    if ($isunknown({bist_done, bist_fail, scan_out})) begin $display("unknown test output"); unknown++; end
    $display("unknown outputs after reset: %0d", unknown);
    if (unknown != 0) errors++;

    // BIST RUNS
    run_case("clean", FAULT_NONE, "", 0, 0, 0, 0, 0);
    run_case("rob1 rf2 stuck-at-0", FAULT_STUCK_AT_0, "u_reorder_buffer_1.gen_register_file[2]", 9, 9, 0, 0, 1);
    run_case("wb0 ram1 transition", FAULT_TRANSITION_UP, "u_write_buffer_0.gen_ram[1]", 60, 128, 0, 0, 1);
    run_case("rob0 rf0 coupling", FAULT_COUPLING_INVERT, "u_reorder_buffer_0.gen_register_file[0]", 70, 3, 20, 3, 1);
    run_case("wb1 ram0 coupling", FAULT_COUPLING_INVERT, "u_write_buffer_1.gen_ram[0]", 2, 255, 50, 1, 1);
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
    #1ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
