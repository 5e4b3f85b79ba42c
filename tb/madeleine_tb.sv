`timescale 1ns / 1ps

module madeleine_tb;
  import madeleine_reference::*;
  import madeleine_scoreboard::*;

  // LIMITS FROM THE SPECIFICATION
  localparam int READ_LATENCY_LIMIT = 8;       // port AR handshake to memory arvalid, no contention
  localparam int PREEMPT_LIMIT = 12;           // position making a port urgent to its next beat moving
  localparam int POR_QUIET_CYCLES = 6;         // por_n low at a rising edge to readies and memory valids low
  localparam int POSITION_LAG = 6;             // line and pixel sampled to the key in use
  localparam int BIST_CYCLE_LIMIT = 4000;      // bist_mode high to bist_done
  localparam int BIST_START_LIMIT = 4;         // bist_mode high at an edge to the start, which clears bist_done
  localparam int BIST_CLOSE_LIMIT = 4;         // bist_mode high at an edge to arready and awready low
  localparam int BIST_OPEN_LIMIT = 4;          // bist_mode low at an edge to the ports open
  localparam real WRITE_ONLY_BEATS_PCT = 82.0; // write-only channel_beats_pct (specification, Known limits)

  // CLOCKS
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic clk_hold = 1'b0;    // the test protocol holds clk low while test_mode changes

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      if (!clk_hold || clk)
        clk = ~clk;
    end
  end

  initial
    forever #1.25 test_clk = ~test_clk;

  // Cycle count moves on the falling edge, so every process sees one value at a rising edge
  always @(negedge clk)
    cycle++;

  // BLOCK INPUTS
  logic        rst_n = 1'b0;
  logic        por_n = 1'b0;
  logic        test_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_mode = 1'b0;
  logic [63:0] scan_in = '0;
  wire  [63:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

  // MEDIA PORTS (index: disp 0-3, cam 4-7, be 8-11)
  wire         media_arvalid[PORTS];
  wire         media_arready[PORTS];
  wire [39:0]  media_araddr[PORTS];
  wire [3:0]   media_arid[PORTS];
  wire [7:0]   media_arlen[PORTS];
  wire [2:0]   media_arsize[PORTS];
  wire [1:0]   media_arburst[PORTS];
  wire         media_rvalid[PORTS];
  wire         media_rready[PORTS];
  wire [127:0] media_rdata[PORTS];
  wire [3:0]   media_rid[PORTS];
  wire [1:0]   media_rresp[PORTS];
  wire         media_rlast[PORTS];
  wire         media_awvalid[PORTS];
  wire         media_awready[PORTS];
  wire [39:0]  media_awaddr[PORTS];
  wire [3:0]   media_awid[PORTS];
  wire [7:0]   media_awlen[PORTS];
  wire [2:0]   media_awsize[PORTS];
  wire [1:0]   media_awburst[PORTS];
  wire         media_wvalid[PORTS];
  wire         media_wready[PORTS];
  wire [127:0] media_wdata[PORTS];
  wire [15:0]  media_wstrb[PORTS];
  wire         media_wlast[PORTS];
  wire         media_bvalid[PORTS];
  wire         media_bready[PORTS];
  wire [3:0]   media_bid[PORTS];
  wire [1:0]   media_bresp[PORTS];
  logic [11:0] position_line[PORTS];
  logic [15:0] position_pixel[PORTS];

  // MEMORY PORTS
  wire         mem0_arvalid;
  wire         mem0_arready;
  wire [39:0]  mem0_araddr;
  wire [7:0]   mem0_arid;
  wire [7:0]   mem0_arlen;
  wire [2:0]   mem0_arsize;
  wire [1:0]   mem0_arburst;
  wire         mem0_rvalid;
  wire         mem0_rready;
  wire [255:0] mem0_rdata;
  wire [7:0]   mem0_rid;
  wire [1:0]   mem0_rresp;
  wire         mem0_rlast;
  wire         mem0_awvalid;
  wire         mem0_awready;
  wire [39:0]  mem0_awaddr;
  wire [7:0]   mem0_awid;
  wire [7:0]   mem0_awlen;
  wire [2:0]   mem0_awsize;
  wire [1:0]   mem0_awburst;
  wire         mem0_wvalid;
  wire         mem0_wready;
  wire [255:0] mem0_wdata;
  wire [31:0]  mem0_wstrb;
  wire         mem0_wlast;
  wire         mem0_bvalid;
  wire         mem0_bready;
  wire [7:0]   mem0_bid;
  wire [1:0]   mem0_bresp;
  wire         mem1_arvalid;
  wire         mem1_arready;
  wire [39:0]  mem1_araddr;
  wire [7:0]   mem1_arid;
  wire [7:0]   mem1_arlen;
  wire [2:0]   mem1_arsize;
  wire [1:0]   mem1_arburst;
  wire         mem1_rvalid;
  wire         mem1_rready;
  wire [255:0] mem1_rdata;
  wire [7:0]   mem1_rid;
  wire [1:0]   mem1_rresp;
  wire         mem1_rlast;
  wire         mem1_awvalid;
  wire         mem1_awready;
  wire [39:0]  mem1_awaddr;
  wire [7:0]   mem1_awid;
  wire [7:0]   mem1_awlen;
  wire [2:0]   mem1_awsize;
  wire [1:0]   mem1_awburst;
  wire         mem1_wvalid;
  wire         mem1_wready;
  wire [255:0] mem1_wdata;
  wire [31:0]  mem1_wstrb;
  wire         mem1_wlast;
  wire         mem1_bvalid;
  wire         mem1_bready;
  wire [7:0]   mem1_bid;
  wire [1:0]   mem1_bresp;

  // BENCH CONTROL
  logic run_masters = 1'b0;
  logic master_reset = 1'b0;
  logic fabric_reset = 1'b0;
  logic checkers_armed = 1'b0;
  logic checkers_clear = 1'b0;
  longint watchdog_limit = 100000;

  // DESIGN
  madeleine_arb dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .disp0_arvalid(media_arvalid[0]),
    .disp0_arready(media_arready[0]),
    .disp0_araddr(media_araddr[0]),
    .disp0_arid(media_arid[0]),
    .disp0_arlen(media_arlen[0]),
    .disp0_arsize(media_arsize[0]),
    .disp0_arburst(media_arburst[0]),
    .disp0_rvalid(media_rvalid[0]),
    .disp0_rready(media_rready[0]),
    .disp0_rdata(media_rdata[0]),
    .disp0_rid(media_rid[0]),
    .disp0_rresp(media_rresp[0]),
    .disp0_rlast(media_rlast[0]),
    .disp0_line(position_line[0]),
    .disp0_pixel(position_pixel[0]),
    .disp1_arvalid(media_arvalid[1]),
    .disp1_arready(media_arready[1]),
    .disp1_araddr(media_araddr[1]),
    .disp1_arid(media_arid[1]),
    .disp1_arlen(media_arlen[1]),
    .disp1_arsize(media_arsize[1]),
    .disp1_arburst(media_arburst[1]),
    .disp1_rvalid(media_rvalid[1]),
    .disp1_rready(media_rready[1]),
    .disp1_rdata(media_rdata[1]),
    .disp1_rid(media_rid[1]),
    .disp1_rresp(media_rresp[1]),
    .disp1_rlast(media_rlast[1]),
    .disp1_line(position_line[1]),
    .disp1_pixel(position_pixel[1]),
    .disp2_arvalid(media_arvalid[2]),
    .disp2_arready(media_arready[2]),
    .disp2_araddr(media_araddr[2]),
    .disp2_arid(media_arid[2]),
    .disp2_arlen(media_arlen[2]),
    .disp2_arsize(media_arsize[2]),
    .disp2_arburst(media_arburst[2]),
    .disp2_rvalid(media_rvalid[2]),
    .disp2_rready(media_rready[2]),
    .disp2_rdata(media_rdata[2]),
    .disp2_rid(media_rid[2]),
    .disp2_rresp(media_rresp[2]),
    .disp2_rlast(media_rlast[2]),
    .disp2_line(position_line[2]),
    .disp2_pixel(position_pixel[2]),
    .disp3_arvalid(media_arvalid[3]),
    .disp3_arready(media_arready[3]),
    .disp3_araddr(media_araddr[3]),
    .disp3_arid(media_arid[3]),
    .disp3_arlen(media_arlen[3]),
    .disp3_arsize(media_arsize[3]),
    .disp3_arburst(media_arburst[3]),
    .disp3_rvalid(media_rvalid[3]),
    .disp3_rready(media_rready[3]),
    .disp3_rdata(media_rdata[3]),
    .disp3_rid(media_rid[3]),
    .disp3_rresp(media_rresp[3]),
    .disp3_rlast(media_rlast[3]),
    .disp3_line(position_line[3]),
    .disp3_pixel(position_pixel[3]),
    .cam0_awvalid(media_awvalid[4]),
    .cam0_awready(media_awready[4]),
    .cam0_awaddr(media_awaddr[4]),
    .cam0_awid(media_awid[4]),
    .cam0_awlen(media_awlen[4]),
    .cam0_awsize(media_awsize[4]),
    .cam0_awburst(media_awburst[4]),
    .cam0_wvalid(media_wvalid[4]),
    .cam0_wready(media_wready[4]),
    .cam0_wdata(media_wdata[4]),
    .cam0_wstrb(media_wstrb[4]),
    .cam0_wlast(media_wlast[4]),
    .cam0_bvalid(media_bvalid[4]),
    .cam0_bready(media_bready[4]),
    .cam0_bid(media_bid[4]),
    .cam0_bresp(media_bresp[4]),
    .cam0_line(position_line[4]),
    .cam0_pixel(position_pixel[4]),
    .cam1_awvalid(media_awvalid[5]),
    .cam1_awready(media_awready[5]),
    .cam1_awaddr(media_awaddr[5]),
    .cam1_awid(media_awid[5]),
    .cam1_awlen(media_awlen[5]),
    .cam1_awsize(media_awsize[5]),
    .cam1_awburst(media_awburst[5]),
    .cam1_wvalid(media_wvalid[5]),
    .cam1_wready(media_wready[5]),
    .cam1_wdata(media_wdata[5]),
    .cam1_wstrb(media_wstrb[5]),
    .cam1_wlast(media_wlast[5]),
    .cam1_bvalid(media_bvalid[5]),
    .cam1_bready(media_bready[5]),
    .cam1_bid(media_bid[5]),
    .cam1_bresp(media_bresp[5]),
    .cam1_line(position_line[5]),
    .cam1_pixel(position_pixel[5]),
    .cam2_awvalid(media_awvalid[6]),
    .cam2_awready(media_awready[6]),
    .cam2_awaddr(media_awaddr[6]),
    .cam2_awid(media_awid[6]),
    .cam2_awlen(media_awlen[6]),
    .cam2_awsize(media_awsize[6]),
    .cam2_awburst(media_awburst[6]),
    .cam2_wvalid(media_wvalid[6]),
    .cam2_wready(media_wready[6]),
    .cam2_wdata(media_wdata[6]),
    .cam2_wstrb(media_wstrb[6]),
    .cam2_wlast(media_wlast[6]),
    .cam2_bvalid(media_bvalid[6]),
    .cam2_bready(media_bready[6]),
    .cam2_bid(media_bid[6]),
    .cam2_bresp(media_bresp[6]),
    .cam2_line(position_line[6]),
    .cam2_pixel(position_pixel[6]),
    .cam3_awvalid(media_awvalid[7]),
    .cam3_awready(media_awready[7]),
    .cam3_awaddr(media_awaddr[7]),
    .cam3_awid(media_awid[7]),
    .cam3_awlen(media_awlen[7]),
    .cam3_awsize(media_awsize[7]),
    .cam3_awburst(media_awburst[7]),
    .cam3_wvalid(media_wvalid[7]),
    .cam3_wready(media_wready[7]),
    .cam3_wdata(media_wdata[7]),
    .cam3_wstrb(media_wstrb[7]),
    .cam3_wlast(media_wlast[7]),
    .cam3_bvalid(media_bvalid[7]),
    .cam3_bready(media_bready[7]),
    .cam3_bid(media_bid[7]),
    .cam3_bresp(media_bresp[7]),
    .cam3_line(position_line[7]),
    .cam3_pixel(position_pixel[7]),
    .be0_arvalid(media_arvalid[8]),
    .be0_arready(media_arready[8]),
    .be0_araddr(media_araddr[8]),
    .be0_arid(media_arid[8]),
    .be0_arlen(media_arlen[8]),
    .be0_arsize(media_arsize[8]),
    .be0_arburst(media_arburst[8]),
    .be0_rvalid(media_rvalid[8]),
    .be0_rready(media_rready[8]),
    .be0_rdata(media_rdata[8]),
    .be0_rid(media_rid[8]),
    .be0_rresp(media_rresp[8]),
    .be0_rlast(media_rlast[8]),
    .be0_awvalid(media_awvalid[8]),
    .be0_awready(media_awready[8]),
    .be0_awaddr(media_awaddr[8]),
    .be0_awid(media_awid[8]),
    .be0_awlen(media_awlen[8]),
    .be0_awsize(media_awsize[8]),
    .be0_awburst(media_awburst[8]),
    .be0_wvalid(media_wvalid[8]),
    .be0_wready(media_wready[8]),
    .be0_wdata(media_wdata[8]),
    .be0_wstrb(media_wstrb[8]),
    .be0_wlast(media_wlast[8]),
    .be0_bvalid(media_bvalid[8]),
    .be0_bready(media_bready[8]),
    .be0_bid(media_bid[8]),
    .be0_bresp(media_bresp[8]),
    .be1_arvalid(media_arvalid[9]),
    .be1_arready(media_arready[9]),
    .be1_araddr(media_araddr[9]),
    .be1_arid(media_arid[9]),
    .be1_arlen(media_arlen[9]),
    .be1_arsize(media_arsize[9]),
    .be1_arburst(media_arburst[9]),
    .be1_rvalid(media_rvalid[9]),
    .be1_rready(media_rready[9]),
    .be1_rdata(media_rdata[9]),
    .be1_rid(media_rid[9]),
    .be1_rresp(media_rresp[9]),
    .be1_rlast(media_rlast[9]),
    .be1_awvalid(media_awvalid[9]),
    .be1_awready(media_awready[9]),
    .be1_awaddr(media_awaddr[9]),
    .be1_awid(media_awid[9]),
    .be1_awlen(media_awlen[9]),
    .be1_awsize(media_awsize[9]),
    .be1_awburst(media_awburst[9]),
    .be1_wvalid(media_wvalid[9]),
    .be1_wready(media_wready[9]),
    .be1_wdata(media_wdata[9]),
    .be1_wstrb(media_wstrb[9]),
    .be1_wlast(media_wlast[9]),
    .be1_bvalid(media_bvalid[9]),
    .be1_bready(media_bready[9]),
    .be1_bid(media_bid[9]),
    .be1_bresp(media_bresp[9]),
    .be2_arvalid(media_arvalid[10]),
    .be2_arready(media_arready[10]),
    .be2_araddr(media_araddr[10]),
    .be2_arid(media_arid[10]),
    .be2_arlen(media_arlen[10]),
    .be2_arsize(media_arsize[10]),
    .be2_arburst(media_arburst[10]),
    .be2_rvalid(media_rvalid[10]),
    .be2_rready(media_rready[10]),
    .be2_rdata(media_rdata[10]),
    .be2_rid(media_rid[10]),
    .be2_rresp(media_rresp[10]),
    .be2_rlast(media_rlast[10]),
    .be2_awvalid(media_awvalid[10]),
    .be2_awready(media_awready[10]),
    .be2_awaddr(media_awaddr[10]),
    .be2_awid(media_awid[10]),
    .be2_awlen(media_awlen[10]),
    .be2_awsize(media_awsize[10]),
    .be2_awburst(media_awburst[10]),
    .be2_wvalid(media_wvalid[10]),
    .be2_wready(media_wready[10]),
    .be2_wdata(media_wdata[10]),
    .be2_wstrb(media_wstrb[10]),
    .be2_wlast(media_wlast[10]),
    .be2_bvalid(media_bvalid[10]),
    .be2_bready(media_bready[10]),
    .be2_bid(media_bid[10]),
    .be2_bresp(media_bresp[10]),
    .be3_arvalid(media_arvalid[11]),
    .be3_arready(media_arready[11]),
    .be3_araddr(media_araddr[11]),
    .be3_arid(media_arid[11]),
    .be3_arlen(media_arlen[11]),
    .be3_arsize(media_arsize[11]),
    .be3_arburst(media_arburst[11]),
    .be3_rvalid(media_rvalid[11]),
    .be3_rready(media_rready[11]),
    .be3_rdata(media_rdata[11]),
    .be3_rid(media_rid[11]),
    .be3_rresp(media_rresp[11]),
    .be3_rlast(media_rlast[11]),
    .be3_awvalid(media_awvalid[11]),
    .be3_awready(media_awready[11]),
    .be3_awaddr(media_awaddr[11]),
    .be3_awid(media_awid[11]),
    .be3_awlen(media_awlen[11]),
    .be3_awsize(media_awsize[11]),
    .be3_awburst(media_awburst[11]),
    .be3_wvalid(media_wvalid[11]),
    .be3_wready(media_wready[11]),
    .be3_wdata(media_wdata[11]),
    .be3_wstrb(media_wstrb[11]),
    .be3_wlast(media_wlast[11]),
    .be3_bvalid(media_bvalid[11]),
    .be3_bready(media_bready[11]),
    .be3_bid(media_bid[11]),
    .be3_bresp(media_bresp[11]),
    .mem0_arvalid(mem0_arvalid),
    .mem0_arready(mem0_arready),
    .mem0_araddr(mem0_araddr),
    .mem0_arid(mem0_arid),
    .mem0_arlen(mem0_arlen),
    .mem0_arsize(mem0_arsize),
    .mem0_arburst(mem0_arburst),
    .mem0_rvalid(mem0_rvalid),
    .mem0_rready(mem0_rready),
    .mem0_rdata(mem0_rdata),
    .mem0_rid(mem0_rid),
    .mem0_rresp(mem0_rresp),
    .mem0_rlast(mem0_rlast),
    .mem0_awvalid(mem0_awvalid),
    .mem0_awready(mem0_awready),
    .mem0_awaddr(mem0_awaddr),
    .mem0_awid(mem0_awid),
    .mem0_awlen(mem0_awlen),
    .mem0_awsize(mem0_awsize),
    .mem0_awburst(mem0_awburst),
    .mem0_wvalid(mem0_wvalid),
    .mem0_wready(mem0_wready),
    .mem0_wdata(mem0_wdata),
    .mem0_wstrb(mem0_wstrb),
    .mem0_wlast(mem0_wlast),
    .mem0_bvalid(mem0_bvalid),
    .mem0_bready(mem0_bready),
    .mem0_bid(mem0_bid),
    .mem0_bresp(mem0_bresp),
    .mem1_arvalid(mem1_arvalid),
    .mem1_arready(mem1_arready),
    .mem1_araddr(mem1_araddr),
    .mem1_arid(mem1_arid),
    .mem1_arlen(mem1_arlen),
    .mem1_arsize(mem1_arsize),
    .mem1_arburst(mem1_arburst),
    .mem1_rvalid(mem1_rvalid),
    .mem1_rready(mem1_rready),
    .mem1_rdata(mem1_rdata),
    .mem1_rid(mem1_rid),
    .mem1_rresp(mem1_rresp),
    .mem1_rlast(mem1_rlast),
    .mem1_awvalid(mem1_awvalid),
    .mem1_awready(mem1_awready),
    .mem1_awaddr(mem1_awaddr),
    .mem1_awid(mem1_awid),
    .mem1_awlen(mem1_awlen),
    .mem1_awsize(mem1_awsize),
    .mem1_awburst(mem1_awburst),
    .mem1_wvalid(mem1_wvalid),
    .mem1_wready(mem1_wready),
    .mem1_wdata(mem1_wdata),
    .mem1_wstrb(mem1_wstrb),
    .mem1_wlast(mem1_wlast),
    .mem1_bvalid(mem1_bvalid),
    .mem1_bready(mem1_bready),
    .mem1_bid(mem1_bid),
    .mem1_bresp(mem1_bresp)
  );

  // MEDIA MASTERS AND THEIR CHECKERS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam bit READS = (port < 4) || (port >= 8);
    localparam bit WRITES = port >= 4;

    // Channels a port lacks are tied off
    if (!READS) begin : g_no_read
      assign media_arready[port] = 1'b0;
      assign media_rvalid[port] = 1'b0;
      assign media_rdata[port] = '0;
      assign media_rid[port] = '0;
      assign media_rresp[port] = '0;
      assign media_rlast[port] = 1'b0;
    end
    if (!WRITES) begin : g_no_write
      assign media_awready[port] = 1'b0;
      assign media_wready[port] = 1'b0;
      assign media_bvalid[port] = 1'b0;
      assign media_bid[port] = '0;
      assign media_bresp[port] = '0;
    end

    madeleine_tb_master #(.PORT(port)) u_master (
      .clk(clk),
      .run(run_masters),
      .master_reset(master_reset),
      .armed(checkers_armed),
      .arvalid(media_arvalid[port]),
      .arready(media_arready[port]),
      .araddr(media_araddr[port]),
      .arid(media_arid[port]),
      .arlen(media_arlen[port]),
      .arsize(media_arsize[port]),
      .arburst(media_arburst[port]),
      .rvalid(media_rvalid[port]),
      .rready(media_rready[port]),
      .rdata(media_rdata[port]),
      .rid(media_rid[port]),
      .rresp(media_rresp[port]),
      .rlast(media_rlast[port]),
      .awvalid(media_awvalid[port]),
      .awready(media_awready[port]),
      .awaddr(media_awaddr[port]),
      .awid(media_awid[port]),
      .awlen(media_awlen[port]),
      .awsize(media_awsize[port]),
      .awburst(media_awburst[port]),
      .wvalid(media_wvalid[port]),
      .wready(media_wready[port]),
      .wdata(media_wdata[port]),
      .wstrb(media_wstrb[port]),
      .wlast(media_wlast[port]),
      .bvalid(media_bvalid[port]),
      .bready(media_bready[port]),
      .bid(media_bid[port]),
      .bresp(media_bresp[port])
    );

    madeleine_tb_checker #(
      .NAME((port < 4) ? "disp" : (port < 8) ? "cam" : "be"),
      .INDEX(port % 4),
      .DATA(128),
      .ID(4),
      .READ(READS),
      .WRITE(WRITES)
    ) u_checker (
      .clk(clk),
      .armed(checkers_armed),
      .clear(checkers_clear),
      .arvalid(media_arvalid[port]),
      .arready(media_arready[port]),
      .araddr(media_araddr[port]),
      .arid(media_arid[port]),
      .arlen(media_arlen[port]),
      .arsize(media_arsize[port]),
      .arburst(media_arburst[port]),
      .rvalid(media_rvalid[port]),
      .rready(media_rready[port]),
      .rdata(media_rdata[port]),
      .rid(media_rid[port]),
      .rresp(media_rresp[port]),
      .rlast(media_rlast[port]),
      .awvalid(media_awvalid[port]),
      .awready(media_awready[port]),
      .awaddr(media_awaddr[port]),
      .awid(media_awid[port]),
      .awlen(media_awlen[port]),
      .awsize(media_awsize[port]),
      .awburst(media_awburst[port]),
      .wvalid(media_wvalid[port]),
      .wready(media_wready[port]),
      .wdata(media_wdata[port]),
      .wstrb(media_wstrb[port]),
      .wlast(media_wlast[port]),
      .bvalid(media_bvalid[port]),
      .bready(media_bready[port]),
      .bid(media_bid[port]),
      .bresp(media_bresp[port])
    );
  end

  // FABRIC CHANNELS AND THEIR CHECKERS
  madeleine_tb_fabric #(.CHANNEL(0)) u_fabric0 (
    .clk(clk),
    .fabric_reset(fabric_reset),
    .arvalid(mem0_arvalid),
    .arready(mem0_arready),
    .araddr(mem0_araddr),
    .arid(mem0_arid),
    .arlen(mem0_arlen),
    .arsize(mem0_arsize),
    .arburst(mem0_arburst),
    .rvalid(mem0_rvalid),
    .rready(mem0_rready),
    .rdata(mem0_rdata),
    .rid(mem0_rid),
    .rresp(mem0_rresp),
    .rlast(mem0_rlast),
    .awvalid(mem0_awvalid),
    .awready(mem0_awready),
    .awaddr(mem0_awaddr),
    .awid(mem0_awid),
    .awlen(mem0_awlen),
    .awsize(mem0_awsize),
    .awburst(mem0_awburst),
    .wvalid(mem0_wvalid),
    .wready(mem0_wready),
    .wdata(mem0_wdata),
    .wstrb(mem0_wstrb),
    .wlast(mem0_wlast),
    .bvalid(mem0_bvalid),
    .bready(mem0_bready),
    .bid(mem0_bid),
    .bresp(mem0_bresp)
  );

  madeleine_tb_checker #(.NAME("mem0"), .DATA(256), .ID(8), .READ(1), .WRITE(1)) u_mem0_checker (
    .clk(clk),
    .armed(checkers_armed),
    .clear(checkers_clear),
    .arvalid(mem0_arvalid),
    .arready(mem0_arready),
    .araddr(mem0_araddr),
    .arid(mem0_arid),
    .arlen(mem0_arlen),
    .arsize(mem0_arsize),
    .arburst(mem0_arburst),
    .rvalid(mem0_rvalid),
    .rready(mem0_rready),
    .rdata(mem0_rdata),
    .rid(mem0_rid),
    .rresp(mem0_rresp),
    .rlast(mem0_rlast),
    .awvalid(mem0_awvalid),
    .awready(mem0_awready),
    .awaddr(mem0_awaddr),
    .awid(mem0_awid),
    .awlen(mem0_awlen),
    .awsize(mem0_awsize),
    .awburst(mem0_awburst),
    .wvalid(mem0_wvalid),
    .wready(mem0_wready),
    .wdata(mem0_wdata),
    .wstrb(mem0_wstrb),
    .wlast(mem0_wlast),
    .bvalid(mem0_bvalid),
    .bready(mem0_bready),
    .bid(mem0_bid),
    .bresp(mem0_bresp)
  );

  madeleine_tb_fabric #(.CHANNEL(1)) u_fabric1 (
    .clk(clk),
    .fabric_reset(fabric_reset),
    .arvalid(mem1_arvalid),
    .arready(mem1_arready),
    .araddr(mem1_araddr),
    .arid(mem1_arid),
    .arlen(mem1_arlen),
    .arsize(mem1_arsize),
    .arburst(mem1_arburst),
    .rvalid(mem1_rvalid),
    .rready(mem1_rready),
    .rdata(mem1_rdata),
    .rid(mem1_rid),
    .rresp(mem1_rresp),
    .rlast(mem1_rlast),
    .awvalid(mem1_awvalid),
    .awready(mem1_awready),
    .awaddr(mem1_awaddr),
    .awid(mem1_awid),
    .awlen(mem1_awlen),
    .awsize(mem1_awsize),
    .awburst(mem1_awburst),
    .wvalid(mem1_wvalid),
    .wready(mem1_wready),
    .wdata(mem1_wdata),
    .wstrb(mem1_wstrb),
    .wlast(mem1_wlast),
    .bvalid(mem1_bvalid),
    .bready(mem1_bready),
    .bid(mem1_bid),
    .bresp(mem1_bresp)
  );

  madeleine_tb_checker #(.NAME("mem1"), .DATA(256), .ID(8), .READ(1), .WRITE(1)) u_mem1_checker (
    .clk(clk),
    .armed(checkers_armed),
    .clear(checkers_clear),
    .arvalid(mem1_arvalid),
    .arready(mem1_arready),
    .araddr(mem1_araddr),
    .arid(mem1_arid),
    .arlen(mem1_arlen),
    .arsize(mem1_arsize),
    .arburst(mem1_arburst),
    .rvalid(mem1_rvalid),
    .rready(mem1_rready),
    .rdata(mem1_rdata),
    .rid(mem1_rid),
    .rresp(mem1_rresp),
    .rlast(mem1_rlast),
    .awvalid(mem1_awvalid),
    .awready(mem1_awready),
    .awaddr(mem1_awaddr),
    .awid(mem1_awid),
    .awlen(mem1_awlen),
    .awsize(mem1_awsize),
    .awburst(mem1_awburst),
    .wvalid(mem1_wvalid),
    .wready(mem1_wready),
    .wdata(mem1_wdata),
    .wstrb(mem1_wstrb),
    .wlast(mem1_wlast),
    .bvalid(mem1_bvalid),
    .bready(mem1_bready),
    .bid(mem1_bid),
    .bresp(mem1_bresp)
  );

  // POSITION INPUTS
  // A running port counts pixels (core cycles) up to its line time and then steps
  // the line; a stopped port holds whatever a test wrote.
  logic        video_running[PORTS];
  logic [15:0] video_line_time[PORTS];

  initial
    for (int port = 0; port < PORTS; port++) begin
      position_line[port] = 12'd0;
      position_pixel[port] = 16'd0;
      video_running[port] = 1'b0;
      video_line_time[port] = 16'd12593;
    end

  always @(posedge clk)
    for (int port = 0; port < 8; port++)
      if (video_running[port]) begin
        if (32'(position_pixel[port]) + 1 >= 32'(video_line_time[port])) begin
          position_pixel[port] <= 16'd0;
          position_line[port] <= position_line[port] + 12'd1;
        end else
          position_pixel[port] <= position_pixel[port] + 16'd1;
      end

  // RESET AND MODE CHECKS
  // expect_closed: no media port may take an AR or AW. expect_quiet: the state that
  // por_n gives, every media ready and response valid and every memory valid low.
  // memory_closed: no new AR or AW may start at a memory port.
  logic expect_closed = 1'b0;
  logic expect_quiet = 1'b0;
  logic memory_closed = 1'b0;
  bit   quiet_reported = 0;
  logic mem0_ar_waiting = 1'b0;
  logic mem1_ar_waiting = 1'b0;
  logic mem0_aw_waiting = 1'b0;
  logic mem1_aw_waiting = 1'b0;

  always @(posedge clk) begin
    if (expect_closed || expect_quiet)
      for (int port = 0; port < PORTS; port++)
        if (media_arready[port] || media_awready[port])
          fail($sformatf("%s arready or awready high while the port must be closed", port_name(port)));
    if (expect_quiet) begin
      for (int port = 0; port < PORTS; port++)
        if (media_wready[port] || media_rvalid[port] || media_bvalid[port])
          fail($sformatf("%s wready %b rvalid %b bvalid %b in power-on reset", port_name(port), media_wready[port],
                         media_rvalid[port], media_bvalid[port]));
      if ((mem0_arvalid || mem0_awvalid || mem0_wvalid || mem0_rready || mem0_bready ||
           mem1_arvalid || mem1_awvalid || mem1_wvalid || mem1_rready || mem1_bready) && !quiet_reported) begin
        quiet_reported = 1;
        fail($sformatf("in power-on reset, mem0 and mem1 arvalid %b%b awvalid %b%b wvalid %b%b rready %b%b bready %b%b",
                       mem0_arvalid, mem1_arvalid, mem0_awvalid, mem1_awvalid, mem0_wvalid, mem1_wvalid,
                       mem0_rready, mem1_rready, mem0_bready, mem1_bready));
      end
    end else
      quiet_reported = 0;
    if (memory_closed && ((mem0_arvalid && !mem0_ar_waiting) || (mem1_arvalid && !mem1_ar_waiting) ||
                          (mem0_awvalid && !mem0_aw_waiting) || (mem1_awvalid && !mem1_aw_waiting)))
      fail("a memory AR or AW started during the drain");
    mem0_ar_waiting <= mem0_arvalid && !mem0_arready;
    mem1_ar_waiting <= mem1_arvalid && !mem1_arready;
    mem0_aw_waiting <= mem0_awvalid && !mem0_awready;
    mem1_aw_waiting <= mem1_awvalid && !mem1_awready;
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog_limit) begin
      $display("[cycle %0d] ERROR watchdog: the run did not finish", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end

  // CONFIGURATION MODEL
  localparam int REG_CTRL = 'h00;
  localparam int REG_LINE_TIME = 'h10;
  localparam int REG_DEPTH = 'h20;
  localparam int REG_THRESHOLD = 'h30;
  localparam int REG_LINE_BYTES = 'h40;
  localparam int REG_SLACK = 'h80;
  localparam int REG_MISSES = 'h90;
  localparam int REG_OCCUPANCY = 'hA0;
  localparam int REG_ID = 'hC00;
  localparam int REG_BIST = 'hC10;

  localparam int PORT_REGION = 'h0100_0000;   // 16 MB of address space per port

  logic        enable[PORTS];
  logic [15:0] line_time[PORTS];
  logic [3:0]  depth[PORTS];
  logic [15:0] threshold[PORTS];
  logic [15:0] line_bytes[PORTS];
  line_counter requested[PORTS];

  function automatic void configuration_reset();
    for (int port = 0; port < PORTS; port++) begin
      enable[port] = (port < 8);
      line_time[port] = 16'd12593;
      depth[port] = 4'd4;
      threshold[port] = 16'd2000;
      line_bytes[port] = 16'd7680;
      if (requested[port] == null)
        requested[port] = new();
      requested[port].rearm(12'd0);
      requested[port].line_bytes = 7680;
    end
  endfunction

  // Slack of a port whose queue is empty
  function automatic logic signed [15:0] idle_slack(input int port);
    return slack(requested[port].requested_line, depth[port], position_line[port], line_time[port],
                 position_pixel[port]);
  endfunction

  // COMMON STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pin state of every port, printed once with the first time-out
  bit pins_shown = 0;

  function automatic void show_pins();
    string text = "";
    if (pins_shown)
      return;
    pins_shown = 1;
    for (int port = 0; port < PORTS; port++)
      text = {text, $sformatf(" %s:ar%b%b r%b%b aw%b%b w%b%b b%b%b", port_name(port), media_arvalid[port],
                              media_arready[port], media_rvalid[port], media_rready[port], media_awvalid[port],
                              media_awready[port], media_wvalid[port], media_wready[port], media_bvalid[port],
                              media_bready[port])};
    note({"pins (valid, ready):", text});
    note($sformatf("pins mem0:ar%b%b r%b%b aw%b%b w%b%b b%b%b mem1:ar%b%b r%b%b aw%b%b w%b%b b%b%b, fabric outstanding %0d %0d reads %0d %0d writes",
                   mem0_arvalid, mem0_arready, mem0_rvalid, mem0_rready, mem0_awvalid, mem0_awready, mem0_wvalid,
                   mem0_wready, mem0_bvalid, mem0_bready, mem1_arvalid, mem1_arready, mem1_rvalid, mem1_rready,
                   mem1_awvalid, mem1_awready, mem1_wvalid, mem1_wready, mem1_bvalid, mem1_bready,
                   u_fabric0.reads.size(), u_fabric1.reads.size(), u_fabric0.writes.size(), u_fabric1.writes.size()));
  endfunction

  task automatic wait_done(input transfer item, input int limit, input string what);
    int waited = 0;
    while (!item.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!item.done) begin
      fail($sformatf("%s: %s not finished after %0d cycles, %s", what, item.describe(), limit, item.progress()));
      show_pins();
    end
  endtask

  // Waits for a write's AW handshake, then `count` cycles in which at most the
  // two beats of the port's W slice may move
  task automatic wait_accepted(input transfer item, input int count, input string what);
    int waited = 0;
    while (item.accept_cycle < 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (item.accept_cycle < 0) begin
      fail($sformatf("%s not accepted %s", item.describe(), what));
      show_pins();
    end
    wait_cycles(count);
    if (item.w_beats_sent > 2)
      fail($sformatf("%s moved %0d W beats %s before it was urgent, so the case is not exercised", port_name(item.port),
                     item.w_beats_sent, what));
  endtask

  function automatic transfer read_at(input int port, input logic [39:0] address, input int len,
                                      input logic [3:0] id);
    // A handle first: a queue method on an element picked by a variable index
    // loses the queue's contents in this Verilator release
    port_agent agent = agents[port];
    transfer item = new(port, 0, address, len, id);
    agent.read_queue.push_back(item);
    return item;
  endfunction

  function automatic transfer write_at(input int port, input logic [39:0] address, input int len,
                                       input logic [3:0] id, input int strobe_mode);
    port_agent agent = agents[port];
    transfer item = new(port, 1, address, len, id);
    item.fill_random(strobe_mode);
    agent.write_queue.push_back(item);
    return item;
  endfunction

  task automatic config_write(input int offset, input logic [31:0] value);
    transfer item = new(8, 1, CONFIG_BASE + 40'(offset), 0, 4'd15);
    item.data.push_back({96'd0, value});
    item.strobe.push_back(16'hFFFF);
    agents[8].write_queue.push_back(item);
    wait_done(item, 20000, "configuration write");
  endtask

  task automatic config_check(input int offset, input logic [31:0] expected, input logic [31:0] mask);
    transfer item = new(8, 0, CONFIG_BASE + 40'(offset), 0, 4'd15);
    item.data.push_back({96'd0, expected});
    item.config_mask = mask;
    agents[8].read_queue.push_back(item);
    wait_done(item, 20000, "configuration read");
  endtask

  task automatic set_timing(input int port, input int time_value, input int depth_value, input int threshold_value,
                            input logic [15:0] bytes_value);
    int base = port * 'h100;
    config_write(base + REG_LINE_TIME, 32'(time_value));
    config_write(base + REG_DEPTH, 32'(depth_value));
    config_write(base + REG_THRESHOLD, 32'(16'(threshold_value)));
    config_write(base + REG_LINE_BYTES, {16'd0, bytes_value});
    line_time[port] = 16'(time_value);
    depth[port] = 4'(depth_value);
    threshold[port] = 16'(threshold_value);
    line_bytes[port] = {bytes_value[15:4], 4'd0};
    requested[port].line_bytes = int'({bytes_value[15:4], 4'd0});
  endtask

  // Requested-line counter := the current line input, which must stay still meanwhile
  task automatic rearm(input int port);
    config_write(port * 'h100 + REG_CTRL, {30'd0, 1'b1, enable[port]});
    requested[port].rearm(position_line[port]);
  endtask

  // Returns at the rising edge that samples the new values
  task automatic set_position(input int port, input int line, input int pixel);
    position_line[port] <= 12'(line);
    position_pixel[port] <= 16'(pixel);
    @(posedge clk);
  endtask

  function automatic void stop_traffic();
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = 0;
      agents[port].random_writes = 0;
    end
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    stop_traffic();
    while (!all_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    for (int port = 0; port < PORTS; port++) begin
      foreach (agents[port].reads_out[index])
        fail($sformatf("never finished: %s, %s", agents[port].reads_out[index].describe(),
                       agents[port].reads_out[index].progress()));
      foreach (agents[port].writes_out[index])
        fail($sformatf("never finished: %s, %s", agents[port].writes_out[index].describe(),
                       agents[port].writes_out[index].progress()));
      if (agents[port].read_queue.size() + agents[port].write_queue.size() > 0)
        fail($sformatf("%s still has %0d transfers it could not present", port_name(port),
                       agents[port].read_queue.size() + agents[port].write_queue.size()));
    end
  endtask

  // Memory as the fabric holds it against the reference image
  function automatic void compare_memory();
    int lines = 0;
    int wrong = 0;
    logic [34:0] index;
    logic [255:0] seen;
    logic [255:0] expected;
    logic [255:0] mask;
    logic [31:0] unknown;
    logic [34:0] indexes[$];
    foreach (fabric_memory.lines[entry])
      indexes.push_back(entry);
    foreach (reference_memory.lines[entry])
      if (!fabric_memory.lines.exists(entry))
        indexes.push_back(entry);
    foreach (indexes[entry]) begin
      index = indexes[entry];
      seen = fabric_memory.line(index);
      expected = reference_memory.line(index);
      unknown = reference_memory.unknown.exists(index) ? reference_memory.unknown[index] : 32'd0;
      for (int b = 0; b < 32; b++)
        mask[b*8 +: 8] = unknown[b] ? 8'd0 : 8'hFF;
      lines++;
      if (((seen ^ expected) & mask) != 0) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("memory at %h: expected %h seen %h", {index, 5'd0}, expected, seen));
      end
    end
    if (wrong > 4)
      fail($sformatf("%0d memory lines differ in all", wrong));
    note($sformatf("memory image compared: %0d lines written", lines));
  endfunction

  // A run may hold several parts: each but the last ends with a drain, and
  // the next part starts from the idle block.
  int parts_left = 0;

  task automatic finish_run(input int drain_limit);
    drain(drain_limit);
    wait_cycles(60);
    if (parts_left > 0) begin
      parts_left--;
      return;
    end
    u_fabric0.check_idle();
    u_fabric1.check_idle();
    compare_memory();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // RESET AT THE START
  // Every input has its value from time 0. por_n and rst_n are held low for 32
  // cycles. The checkers arm once por_n has acted (6 cycles), and the media masters
  // present before the ports open, so the first access meets the first open cycle.
  task automatic power_on();
    wait_cycles(POR_QUIET_CYCLES);
    #(period_ns / 2.0);
    expect_quiet = 1'b1;
    wait_cycles(5);
    checkers_armed = 1'b1;
    run_masters = 1'b1;
    wait_cycles(20);
    #(period_ns / 4.0);
    expect_quiet = 1'b0;
    por_n = 1'b1;
    rst_n = 1'b1;
    configuration_reset();
    @(posedge clk);
    u_fabric0.check_ready = 1;
    u_fabric1.check_ready = 1;
  endtask

  // Edge of the first handshake at any media port, or -1
  function automatic longint first_handshake();
    longint first = -1;
    for (int port = 0; port < PORTS; port++) begin
      foreach (agents[port].reads_out[index])
        if (agents[port].reads_out[index].accept_cycle >= 0 &&
            (first < 0 || agents[port].reads_out[index].accept_cycle < first))
          first = agents[port].reads_out[index].accept_cycle;
      foreach (agents[port].writes_out[index])
        if (agents[port].writes_out[index].accept_cycle >= 0 &&
            (first < 0 || agents[port].writes_out[index].accept_cycle < first))
          first = agents[port].writes_out[index].accept_cycle;
    end
    return first;
  endfunction

  // Both channels' R and W beats over a window, as a share of the window's cycles.
  // The lower share is printed as the figure named.
  real channel_share[2];

  task automatic measure_throughput(input int warmup, input int window, input string figure);
    real share[2];
    real lowest;
    wait_cycles(warmup);
    channel_beats[0] = 0;
    channel_beats[1] = 0;
    for (int port = 0; port < PORTS; port++) begin
      agents[port].window_beats = 0;
      agents[port].window_stalls = 0;
    end
    u_fabric0.outstanding_sum = 0;
    u_fabric1.outstanding_sum = 0;
    count_beats = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(window);
    count_beats = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    for (int channel = 0; channel < 2; channel++)
      share[channel] = 100.0 * real'(channel_beats[channel]) / real'(window);
    lowest = (share[0] < share[1]) ? share[0] : share[1];
    for (int port = 0; port < PORTS; port++)
      if (agents[port].window_beats > 0 || agents[port].window_stalls > 0)
        note($sformatf("%s: %0d R or W beats, %0d cycles with AR or AW waiting for ready", port_name(port),
                       agents[port].window_beats, agents[port].window_stalls));
    note($sformatf("window of %0d cycles from cycle %0d: mem0 %0d beats, mem1 %0d beats, %0.1f and %0.1f bursts outstanding on average",
                   window, cycle - window, channel_beats[0], channel_beats[1],
                   real'(u_fabric0.outstanding_sum) / real'(window), real'(u_fabric1.outstanding_sum) / real'(window)));
    channel_share = share;
    $display("FIGURE %s %0.1f", figure, lowest);
  endtask

  function automatic void fabric_settings(input int order, input bit interleave, input int read_low,
                                          input int read_high);
    u_fabric0.order_mode = order;
    u_fabric1.order_mode = order;
    u_fabric0.interleave = interleave;
    u_fabric1.interleave = interleave;
    u_fabric0.read_latency_min = read_low;
    u_fabric1.read_latency_min = read_low;
    u_fabric0.read_latency_max = read_high;
    u_fabric1.read_latency_max = read_high;
  endfunction

  // FULL LOAD
  // The conditions under which the specification asks for one beat per cycle on
  // each channel: whole 256-byte blocks, two or more ports per channel and
  // direction, a fabric that never stalls and answers within 64 cycles with
  // back-to-back beats, and masters that never stall. The window opens 2,000
  // cycles after traffic starts and lasts 8,000 cycles.
  function automatic void full_load(input int port, input bit reads, input bit writes);
    agents[port].random_reads = reads && agents[port].has_read;
    agents[port].random_writes = writes && agents[port].has_write;
    agents[port].block_bursts = 1;
    agents[port].max_blocks = 4;
    agents[port].channel_mode = $test$plusargs("fixed_channels") ? port % 2 : 2;
    agents[port].next_channel = port % 2;
    agents[port].max_reads = 8;
    agents[port].max_writes = 8;
    agents[port].window_pages = 128;
  endfunction

  // WORKLOAD
  // All twelve ports at once: the displays read what the cameras write, and the
  // best-effort ports read and write regions of their own.
  task automatic test_workload();
    fabric_settings(1, 0, 16, 48);
    video_running = '{default: 1'b1};
    for (int port = 0; port < PORTS; port++) begin
      full_load(port, 1, 1);
      agents[port].strobe_mode = 1;
      if (port < 4)
        agents[port].read_base = agents[port + 4].write_base;
    end
    measure_throughput(2000, 8000, "channel_beats_pct");
    finish_run(20000);
  endtask

  task automatic test_read_full();
    fabric_settings(1, 0, 16, 48);
    for (int port = 0; port < PORTS; port++)
      full_load(port, 1, 0);
    measure_throughput(2000, 8000, "channel_beats_pct");
    finish_run(20000);
  endtask

  // The best-effort ports send partial strobes on every beat (R14).
  task automatic test_write_full();
    for (int port = 0; port < PORTS; port++) begin
      full_load(port, 0, 1);
      agents[port].strobe_mode = (port >= 8) ? 2 : 0;
    end
    measure_throughput(2000, 8000, "channel_beats_pct");
    finish_run(20000);
  endtask

  // CAMERA WRITE LOAD
  // The four cameras alone, with the reset configuration, each keeping three
  // 4 KB writes outstanding that alternate channels write by write. Masters send
  // W beats without gaps and the fabric answers B 2 to 6 cycles after the last
  // beat. A camera write is granted whenever its channel has a slot, whatever
  // the other cameras' strobes, so each channel must carry at least the stated
  // write-only figure.
  task automatic test_camera_writes(input int strobe_mode, input string figure, input string what);
    u_fabric0.write_latency_min = 2;
    u_fabric1.write_latency_min = 2;
    u_fabric0.write_latency_max = 6;
    u_fabric1.write_latency_max = 6;
    for (int port = 4; port < 8; port++) begin
      agents[port].random_writes = 1;
      agents[port].block_bursts = 1;
      agents[port].min_blocks = 16;
      agents[port].max_blocks = 16;
      agents[port].channel_mode = 2;
      agents[port].next_channel = port % 2;
      agents[port].max_writes = 3;
      agents[port].window_pages = 128;
      agents[port].strobe_mode = strobe_mode;
    end
    measure_throughput(2500, 6000, figure);
    for (int channel = 0; channel < 2; channel++)
      if (channel_share[channel] < WRITE_ONLY_BEATS_PCT)
        fail($sformatf("cameras alone with %s: mem%0d carried %0.1f beats per 100 cycles over the 6000 cycles to cycle %0d, below the stated write-only %0.1f",
                       what, channel, channel_share[channel], cycle, WRITE_ONLY_BEATS_PCT));
    finish_run(20000);
  endtask

  // DIRECTED ADDRESSES
  // Block of a port's own region, moved to the wanted channel by address bit 12.
  // Pages from 0x800 up are never touched by random traffic.
  function automatic logic [39:0] place(input int port, input int page, input int offset, input int channel);
    logic [39:0] address;
    address = 40'h01_0000_0000 + 40'(port) * 40'(PORT_REGION) + 40'(page) * 40'h1000 + 40'(offset);
    if (channel_of(address) != channel)
      address[12] = ~address[12];
    return address;
  endfunction

  function automatic int port_of(input logic [39:0] address);
    return int'((address - 40'h01_0000_0000) / 40'(PORT_REGION));
  endfunction

  // Memory ARs logged at or after a cycle on one channel, as port numbers
  function automatic void read_order(input longint from, input int channel, ref int ports[$]);
    ports.delete();
    foreach (memory_log[index])
      if (!memory_log[index].write && memory_log[index].channel == channel && memory_log[index].cycle >= from)
        ports.push_back(port_of(memory_log[index].address));
  endfunction

  task automatic wait_all(ref transfer items[$], input int limit, input string what);
    foreach (items[index])
      wait_done(items[index], limit, what);
  endtask

  // Cycles from a port's AR handshake to arvalid of its first memory burst
  function automatic int read_latency(input transfer item);
    memory_event entry;
    entry = find_request({item.address[39:5], 5'd0}, {item.address[39:5], 5'd0} + 40'd32, 0);
    if (entry == null) begin
      fail($sformatf("no memory AR seen for %s", item.describe()));
      return 1000;
    end
    return int'(entry.cycle - item.accept_cycle);
  endfunction

  // Position that gives a port the wanted lines left and pixel; the requested-line
  // counter stays where rearm put it
  task automatic place_position(input int port, input int lines_left, input int pixel);
    set_position(port, int'(requested[port].requested_line) + int'(depth[port]) - lines_left, pixel);
  endtask

  // Line 1 after a rearm at line 0: slack 3,000 with LINE_TIME 1000 and DEPTH 4,
  // and line 3 later gives 1,000
  task automatic start_at_line_one(input int port);
    set_position(port, 0, 0);
    rearm(port);
    set_position(port, 1, 0);
    if (idle_slack(port) != 3000)
      fail($sformatf("%s slack %0d, not 3000", port_name(port), idle_slack(port)));
  endtask

  function automatic void fabric_stall(input int channel, input bit stalled);
    if (channel == 0) begin
      u_fabric0.awready_percent = stalled ? 0 : 100;
      u_fabric0.wready_percent = stalled ? 0 : 100;
    end else begin
      u_fabric1.awready_percent = stalled ? 0 : 100;
      u_fabric1.wready_percent = stalled ? 0 : 100;
    end
  endfunction

  // Every best-effort port holds rready low with eight reads on one channel, so
  // both lanes are bound to best-effort ports that take no beat. A display read
  // still reaches the memory port within the read latency, and once its position
  // makes it urgent its first beat moves within the preemption limit.
  task automatic held_lane_preemption(input int display, input int channel, input int page);
    transfer items[$];
    transfer item;
    longint sampled;
    int latency;
    for (int port = 8; port < 12; port++) begin
      agents[port].hold_rready_low = 1;
      for (int burst = 0; burst < 8; burst++)
        items.push_back(read_at(port, place(port, page + 2 * burst, 0, channel), 15, 4'(burst)));
    end
    wait_cycles(400);
    item = read_at(display, place(display, page + 16, 0, channel), 15, 4'd1);
    wait_cycles(READ_LATENCY_LIMIT + 60);
    if (item.accept_cycle < 0)
      fail($sformatf("%s read not accepted while best-effort reads hold channel %0d", port_name(display), channel));
    else begin
      latency = read_latency(item);
      if (latency > READ_LATENCY_LIMIT)
        fail($sformatf("%s read latency %0d cycles with best-effort reads holding channel %0d", port_name(display),
                       latency, channel));
    end
    if (item.beats_done > 0)
      note($sformatf("%s data moved before it was urgent, so the preemption on channel %0d is not exercised",
                     port_name(display), channel));
    place_position(display, 0, 65535);
    sampled = cycle;
    wait_cycles(PREEMPT_LIMIT + 1);
    if (item.first_data_cycle < 0 || item.first_data_cycle > sampled + PREEMPT_LIMIT)
      fail($sformatf("urgent %s first R beat at cycle %0d on channel %0d, position sampled at %0d",
                     port_name(display), item.first_data_cycle, channel, sampled));
    wait_done(item, 500, "urgent display read");
    for (int port = 8; port < 12; port++)
      agents[port].hold_rready_low = 0;
    wait_all(items, 3000, "best-effort read held by rready");
    set_position(display, 0, 0);
  endtask

  // Two best-effort ports stream 256-beat reads on one channel while taking a
  // quarter of their beats (one port with second_be negative); a display read
  // behind them turns urgent once the fabric has returned all its data, or
  // `settle` cycles later, and its first beat must move within the preemption
  // limit. The stopped bursts complete afterwards. With `line_step` the display
  // turns urgent by moving from line 1 to line 3, otherwise by the last pixel of
  // its last line.
  task automatic read_preemption(input int display, input int channel, input int first_be, input int second_be,
                                 input int page, input int blocker, input int settle = 0, input bit line_step = 0);
    transfer items[$];
    transfer urgent;
    transfer held;
    longint sampled;
    memory_event entry;
    if (line_step)
      start_at_line_one(display);
    if (blocker >= 0) begin
      agents[blocker].hold_rready_low = 1;
      held = read_at(blocker, place(blocker, page, 0, channel), 15, 4'd3);
      wait_cycles(60);
    end
    agents[first_be].rready_percent = 25;
    if (second_be >= 0)
      agents[second_be].rready_percent = 25;
    items.push_back(read_at(first_be, place(first_be, page, 0, channel), 255, 4'd2));
    wait_cycles(3);
    if (second_be >= 0)
      items.push_back(read_at(second_be, place(second_be, page, 0, channel), 255, 4'd2));
    wait_cycles(60);
    urgent = read_at(display, place(display, page, 0, channel), 15, 4'd0);
    while (urgent.accept_cycle < 0)
      @(posedge clk);
    // Wait until the fabric has returned all of the display's beats. Two tests,
    // because this Verilator release evaluates both sides of || on a null handle.
    forever begin
      @(posedge clk);
      entry = find_request(urgent.address, urgent.address + 40'd256, 0);
      if (entry != null)
        if (entry.last_data_cycle >= 0)
          break;
    end
    if (settle > 0)
      wait_cycles(settle);
    if (urgent.first_data_cycle < 0) begin
      place_position(display, line_step ? 1 : 0, line_step ? 0 : 65535);
      sampled = cycle;
      wait_cycles(PREEMPT_LIMIT + 1);
      if (urgent.first_data_cycle < 0 || urgent.first_data_cycle > sampled + PREEMPT_LIMIT)
        fail($sformatf("urgent %s first R beat at cycle %0d on channel %0d, position sampled at %0d%s",
                       port_name(display), urgent.first_data_cycle, channel, sampled,
                       blocker >= 0 ? $sformatf(", %s holding rready low, %0d cycles after its data returned",
                                                port_name(blocker), settle) : ""));
      config_check(display * 'h100 + REG_SLACK, {16'd0, idle_slack(display)}, 32'hFFFF_FFFF);
    end else
      note($sformatf("%s found a free lane on channel %0d before it turned urgent", port_name(display), channel));
    wait_done(urgent, 500, "urgent display read");
    agents[first_be].rready_percent = 100;
    if (second_be >= 0)
      agents[second_be].rready_percent = 100;
    if (blocker >= 0) begin
      agents[blocker].hold_rready_low = 0;
      wait_done(held, 500, "display read that held rready low");
    end
    wait_all(items, 3000, "preempted best-effort read");
    set_position(display, 0, 0);
  endtask

  // Two best-effort ports write 32 beats with partial strobes and stop their W
  // after five beats, holding both fill lanes of the channel. The camera's write
  // then waits; once the position makes its slack fall below its threshold, it
  // must take a W beat within the preemption limit.
  task automatic write_preemption(input int camera, input int channel, input int first_be, input int second_be,
                                  input int page, input int lines_left, input int pixel);
    transfer items[$];
    transfer item;
    transfer urgent;
    longint sampled;
    int taken;
    for (int index = 0; index < 2; index++) begin
      int port = (index == 0) ? first_be : second_be;
      item = write_at(port, place(port, page, 0, channel), 31, 4'd5, 2);
      items.push_back(item);
    end
    while (items[0].w_beats_sent < 5 || items[1].w_beats_sent < 5) begin
      @(posedge clk);
      foreach (items[index])
        if (items[index].w_beats_sent >= 5)
          agents[items[index].port].wvalid_percent = 0;
    end
    urgent = write_at(camera, place(camera, page, 0, channel), 15, 4'd1, 2);
    wait_cycles(60);
    taken = urgent.w_beats_sent;
    if (taken > 2)
      note($sformatf("%s found a free fill lane on channel %0d before it turned urgent", port_name(camera), channel));
    place_position(camera, lines_left, pixel);
    sampled = cycle;
    if (!(idle_slack(camera) < $signed(threshold[camera])))
      fail($sformatf("%s slack %0d not below its threshold %0d", port_name(camera), idle_slack(camera),
                     $signed(threshold[camera])));
    wait_cycles(PREEMPT_LIMIT + 1);
    if (urgent.w_beats_sent == taken)
      fail($sformatf("urgent %s took no W beat within %0d cycles of the position sampled at %0d, %0d taken before",
                     port_name(camera), PREEMPT_LIMIT, sampled, taken));
    config_check(camera * 'h100 + REG_SLACK, {16'd0, idle_slack(camera)}, 32'hFFFF_FFFF);
    wait_done(urgent, 1000, "urgent camera write");
    agents[first_be].wvalid_percent = 100;
    agents[second_be].wvalid_percent = 100;
    wait_all(items, 4000, "stopped best-effort write");
    set_position(camera, 0, 0);
  endtask

  // The fabric takes no W beat on the channel, so no burst leaves the write
  // buffer; a best-effort write stopped after five beats holds one fill lane,
  // and four full-strobe bursts of the camera fill through the other. Once
  // urgent, the camera must still move a W beat of any burst left within the
  // preemption limit.
  task automatic full_strobe_preemption(input int camera, input int channel, input int best_effort, input int page);
    transfer items[$];
    transfer held;
    transfer last;
    longint sampled;
    int taken;
    if (channel == 0)
      u_fabric0.wready_percent = 0;
    else
      u_fabric1.wready_percent = 0;
    held = write_at(best_effort, place(best_effort, page, 0, channel), 31, 4'd6, 2);
    while (held.w_beats_sent < 5)
      @(posedge clk);
    agents[best_effort].wvalid_percent = 0;
    for (int burst = 0; burst < 4; burst++)
      items.push_back(write_at(camera, place(camera, page + 2 * burst, 0, channel), 15, 4'(burst), 0));
    wait_cycles(150);
    last = items[3];
    taken = last.w_beats_sent;
    place_position(camera, 0, 65535);
    sampled = cycle;
    if (!(idle_slack(camera) < $signed(threshold[camera])))
      fail($sformatf("%s slack %0d not below its threshold %0d", port_name(camera), idle_slack(camera),
                     $signed(threshold[camera])));
    wait_cycles(PREEMPT_LIMIT + 1);
    if (last.w_beats_sent == taken && taken <= last.len)
      fail($sformatf("urgent %s moved no W beat of its fourth full-strobe write on channel %0d within %0d cycles of %0d",
                     port_name(camera), channel, PREEMPT_LIMIT, sampled));
    u_fabric0.wready_percent = 100;
    u_fabric1.wready_percent = 100;
    agents[best_effort].wvalid_percent = 100;
    wait_all(items, 2000, "full-strobe camera write");
    wait_done(held, 2000, "best-effort write held beside full-strobe writes");
    set_position(camera, 0, 0);
  endtask

  // LATENCY AND PREEMPTION
  task automatic test_latency_preempt();
    transfer items[$];
    transfer item;
    transfer urgent;
    int latency;
    int worst = 0;
    int read_ports[8] = '{0, 1, 2, 3, 8, 9, 10, 11};
    longint sampled;
    longint first_cycle;
    int taken;
    memory_event entry;
    log_memory = 1;
    fabric_settings(1, 1, 16, 24);

    // Read latency without contention, every read port and channel
    foreach (read_ports[index])
      for (int channel = 0; channel < 2; channel++)
        for (int len = 0; len < 16; len += 15) begin
          item = read_at(read_ports[index], place(read_ports[index], 'h800 + channel, 16 * len, channel), len, 4'(len));
          wait_done(item, 500, "latency read");
          latency = read_latency(item);
          if (latency > READ_LATENCY_LIMIT)
            fail($sformatf("read latency %0d cycles for %s", latency, item.describe()));
          if (latency > worst)
            worst = latency;
          wait_cycles(4);
        end
    $display("FIGURE read_latency_cycles %0d", worst);

    // Grant rate: ARLEN 127 on a 256-byte boundary leaves as eight memory ARs on
    // consecutive cycles, for one port of each kind and channel
    for (int round = 0; round < 2; round++) begin
      item = read_at(round == 0 ? 2 : 11, place(round == 0 ? 2 : 11, 'h810, 0, round), 127, 4'd3);
      wait_done(item, 1000, "grant-rate read");
      first_cycle = -1;
      for (int block = 0; block < 8; block++) begin
        entry = find_request(item.address + 40'(block * 256), item.address + 40'(block * 256 + 256), 0);
        if (entry == null)
          fail($sformatf("memory burst %0d of %s not seen", block, item.describe()));
        else if (block == 0)
          first_cycle = entry.cycle;
        else if (entry.cycle != first_cycle + block)
          fail($sformatf("memory burst %0d of %s at cycle %0d, the first at %0d", block, item.describe(),
                         entry.cycle, first_cycle));
      end
    end

    // R4, R16: best-effort ports hold rready low with reads filling a channel; a
    // display read still reaches memory in time, and once urgent takes a lane
    held_lane_preemption(0, 0, 'h820);
    held_lane_preemption(1, 1, 'h8C0);

    // Read preemption of streaming best-effort bursts on both channels. The two
    // best-effort masters take only a quarter of their beats, so their lanes stay
    // bound long enough that only preemption frees one in time. Each channel runs
    // it twice, the second time with another display holding rready low first, so
    // that one lane serves a real-time port and only the other may be taken.
    read_preemption(1, 1, 9, 10, 'h840, -1);
    read_preemption(3, 0, 9, 10, 'h860, -1);
    read_preemption(2, 0, 10, 9, 'h870, 0);
    read_preemption(0, 1, 10, 9, 'h880, 3);

    // One best-effort read beside a display that holds rready low leaves room
    // in that display's lane, so the ordinary claim can queue the other
    // display's returned data behind it. Once urgent, that display must still
    // take the best-effort lane, whether it turns urgent as its data returns or
    // up to 60 cycles later.
    read_preemption(2, 0, 10, -1, 'h890, 0, 40);
    for (int display = 0; display < 4; display++)
      set_timing(display, 1000, 4, 2000, 16'd7680);
    read_preemption(2, 0, 10, -1, 'h930, 0, 0, 1);
    read_preemption(2, 0, 10, -1, 'h8D0, 0, 20, 1);
    read_preemption(2, 0, 10, -1, 'h8E0, 0, 40, 1);
    read_preemption(2, 0, 10, -1, 'h8F0, 0, 60, 1);
    read_preemption(3, 1, 10, -1, 'h900, 1, 40, 1);
    read_preemption(1, 1, 9, -1, 'h910, 3, 60, 1);
    read_preemption(0, 0, 9, -1, 'h920, 2, 20, 1);

    // R14: write preemption with partial strobes. Two best-effort ports stop
    // their W in the middle of a memory burst, so both fill lanes wait; the camera's write waits until it turns urgent. On
    // channel 1 cam1 turns urgent with its slack 16 below its threshold (1984
    // against 2000), and cam2 with a negative slack against a threshold of 1.
    write_preemption(4, 0, 9, 10, 'h850, 0, 65535);
    write_preemption(5, 1, 9, 10, 'h860, 1, 12593 - 1984);
    config_write(6 * 'h100 + REG_THRESHOLD, 32'd1);
    threshold[6] = 16'd1;
    write_preemption(6, 1, 10, 9, 'h870, 0, 5);

    // Full-strobe writes beside a held best-effort write, with no W taken by the fabric
    full_strobe_preemption(7, 0, 9, 'h8A0);
    full_strobe_preemption(7, 1, 9, 'h8B0);

    // Read back what the preempted writes left
    items.delete();
    items.push_back(read_at(9, place(9, 'h850, 0, 0), 31, 4'd0));
    items.push_back(read_at(10, place(10, 'h850, 0, 0), 31, 4'd0));
    items.push_back(read_at(8, place(4, 'h850, 0, 0), 15, 4'd0));
    wait_all(items, 3000, "read back");
    items.delete();
    items.push_back(read_at(9, place(9, 'h860, 0, 1), 31, 4'd0));
    items.push_back(read_at(10, place(10, 'h860, 0, 1), 31, 4'd0));
    items.push_back(read_at(8, place(5, 'h860, 0, 1), 15, 4'd0));
    wait_all(items, 3000, "read back");
    finish_run(5000);
  endtask

  // PER-BEAT READ RESPONSES
  // The fabric answers chosen memory beats with SLVERR or DECERR, and each port
  // beat must carry the response of the memory beat it came from. be1 reads one
  // aligned memory burst on mem0, and disp1 reads from a 16-byte offset on mem1,
  // so that its port beats straddle memory beats and two memory bursts.
  task automatic test_rresp_beats();
    transfer items[$];
    logic [1:0] aligned[8] = '{2'd0, 2'd2, 2'd0, 2'd3, 2'd0, 2'd0, 2'd2, 2'd0};
    logic [1:0] offset[9] = '{2'd3, 2'd0, 2'd2, 2'd2, 2'd0, 2'd3, 2'd0, 2'd0, 2'd2};
    logic [1:0] expected[16] = '{2'd0, 2'd0, 2'd2, 2'd2, 2'd0, 2'd0, 2'd3, 2'd3,
                                 2'd0, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd0, 2'd0};
    logic [39:0] address;
    fabric_settings(1, 1, 12, 40);

    address = place(9, 'hB00, 0, 0);
    for (int beat = 0; beat < 8; beat++)
      beat_error[address[39:5] + 35'(beat)] = aligned[beat];
    items.push_back(read_at(9, address, 15, 4'd1));
    address = place(1, 'hB10, 0, 1);
    for (int beat = 0; beat < 9; beat++)
      beat_error[address[39:5] + 35'(beat)] = offset[beat];
    items.push_back(read_at(1, address + 40'h10, 15, 4'd2));
    wait_all(items, 2000, "read with per-beat responses");

    // The reference must give the responses worked out by hand
    for (int beat = 0; beat < 16; beat++)
      if (items[0].beat_resp[beat] != expected[beat])
        fail($sformatf("reference expects resp %0d on beat %0d of %s, not %0d", items[0].beat_resp[beat], beat,
                       items[0].describe(), expected[beat]));
    beat_error.delete();
    finish_run(2000);
  endtask

  // TWO URGENT DISPLAYS ON ONE CHANNEL
  // be1 and be2 hold rready low with a 256-beat read each on one channel, so both
  // lanes of the channel serve them. disp0 and disp1 wait with returned data and a
  // slack of 3,000 against 2,000 until one edge moves both from line 1 to line
  // 3, which makes each slack 1,000. Both lanes must be stopped at once, so that
  // each display moves its first beat within the preemption limit. The lanes
  // read the bank on alternate cycles, so the case runs with the edge on either
  // cycle parity, and on both channels.
  task automatic urgent_pair(input int channel, input int page, input int parity);
    transfer held[$];
    transfer urgent[2];
    memory_event entry;
    longint sampled;
    for (int display = 0; display < 2; display++) begin
      set_position(display, 0, 0);
      rearm(display);
      set_position(display, 1, 0);
      if (idle_slack(display) != 3000)
        fail($sformatf("%s slack %0d, not 3000", port_name(display), idle_slack(display)));
    end

    for (int port = 9; port < 11; port++) begin
      agents[port].hold_rready_low = 1;
      held.push_back(read_at(port, place(port, page, 0, channel), 255, 4'd4));
    end
    wait_cycles(300);
    for (int display = 0; display < 2; display++)
      urgent[display] = read_at(display, place(display, page, 0, channel), 15, 4'd5);
    for (int display = 0; display < 2; display++)
      forever begin
        @(posedge clk);
        entry = find_request(urgent[display].address, urgent[display].address + 40'd256, 0);
        if (entry != null)
          if (entry.last_data_cycle >= 0)
            break;
      end
    wait_cycles(20);
    for (int display = 0; display < 2; display++)
      if (urgent[display].first_data_cycle >= 0)
        fail($sformatf("%s moved data before it was urgent, so the case is not exercised", port_name(display)));
    while (cycle % 2 != parity)
      @(posedge clk);

    position_line[0] <= 12'd3;
    position_line[1] <= 12'd3;
    @(posedge clk);
    sampled = cycle;
    wait_cycles(PREEMPT_LIMIT + 1);
    for (int display = 0; display < 2; display++) begin
      if (idle_slack(display) != 1000)
        fail($sformatf("%s slack %0d, not 1000", port_name(display), idle_slack(display)));
      if (urgent[display].first_data_cycle < 0 || urgent[display].first_data_cycle > sampled + PREEMPT_LIMIT)
        fail($sformatf("urgent %s moved no R beat on channel %0d within %0d cycles of the position sampled at %0d",
                       port_name(display), channel, PREEMPT_LIMIT, sampled));
    end

    for (int display = 0; display < 2; display++) begin
      wait_done(urgent[display], 500, "urgent display read");
      note($sformatf("urgent %s first R beat on channel %0d %0d cycles after the position was sampled",
                     port_name(display), channel, urgent[display].first_data_cycle - sampled));
    end
    for (int port = 9; port < 11; port++)
      agents[port].hold_rready_low = 0;
    wait_all(held, 3000, "preempted best-effort read");
  endtask

  task automatic test_preempt_pair();
    fabric_settings(1, 1, 16, 24);
    log_memory = 1;
    for (int display = 0; display < 2; display++)
      set_timing(display, 1000, 4, 2000, 16'd7680);
    urgent_pair(0, 'hC00, 0);
    urgent_pair(0, 'hC20, 1);
    urgent_pair(1, 'hC80, 0);
    urgent_pair(1, 'hCA0, 1);
    finish_run(3000);
  endtask

  // TWO URGENT CAMERAS ON ONE CHANNEL
  // be1 and be2 each write 32 beats on mem0 and stop their W after five beats,
  // so both fill lanes of the channel hold a best-effort burst with its next
  // memory burst queued behind it. cam0 and cam1 each have a granted write
  // whose first two beats sit in the port's W slice, so wready is low, and a
  // slack of 3,000 against 2,000, until one edge
  // moves both from line 1 to line 3 (slack 1,000). Both lanes must be stopped
  // at once, so that each camera sees wready within the preemption limit. The
  // case runs with the edge on either cycle parity.
  task automatic urgent_cameras(input int page, input int parity);
    transfer held[$];
    transfer urgent[2];
    longint sampled;
    longint ready_cycle[2] = '{-1, -1};
    for (int camera = 4; camera < 6; camera++) begin
      set_position(camera, 0, 0);
      rearm(camera);
      set_position(camera, 1, 0);
      if (idle_slack(camera) != 3000)
        fail($sformatf("%s slack %0d, not 3000", port_name(camera), idle_slack(camera)));
    end

    for (int port = 9; port < 11; port++)
      held.push_back(write_at(port, place(port, page, 0, 0), 31, 4'd5, 0));
    while (held[0].w_beats_sent < 5 || held[1].w_beats_sent < 5) begin
      @(posedge clk);
      foreach (held[index])
        if (held[index].w_beats_sent >= 5)
          agents[held[index].port].wvalid_percent = 0;
    end
    for (int camera = 0; camera < 2; camera++)
      urgent[camera] = write_at(camera + 4, place(camera + 4, page, 0, 0), 15, 4'd6, 0);
    wait_cycles(60);
    for (int camera = 0; camera < 2; camera++) begin
      if (urgent[camera].accept_cycle < 0)
        fail($sformatf("%s write not accepted before it was urgent", port_name(camera + 4)));
      if (urgent[camera].w_beats_sent > 2)
        fail($sformatf("%s moved %0d W beats before it was urgent, so the case is not exercised",
                       port_name(camera + 4), urgent[camera].w_beats_sent));
    end
    while (cycle % 2 != parity)
      @(posedge clk);
    for (int camera = 0; camera < 2; camera++)
      if (media_wready[camera + 4])
        fail($sformatf("%s wready high before it was urgent, so the case is not exercised", port_name(camera + 4)));

    position_line[4] <= 12'd3;
    position_line[5] <= 12'd3;
    @(posedge clk);
    sampled = cycle;
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      for (int camera = 0; camera < 2; camera++)
        if (ready_cycle[camera] < 0 && media_wready[camera + 4])
          ready_cycle[camera] = cycle;
      @(posedge clk);
    end
    for (int camera = 0; camera < 2; camera++) begin
      if (idle_slack(camera + 4) != 1000)
        fail($sformatf("%s slack %0d, not 1000", port_name(camera + 4), idle_slack(camera + 4)));
      if (ready_cycle[camera] < 0 || ready_cycle[camera] > sampled + PREEMPT_LIMIT)
        fail($sformatf("urgent %s saw no wready within %0d cycles of the position sampled at %0d, first at %0d",
                       port_name(camera + 4), PREEMPT_LIMIT, sampled, ready_cycle[camera]));
      else
        note($sformatf("urgent %s wready %0d cycles after the position was sampled", port_name(camera + 4),
                       ready_cycle[camera] - sampled));
    end

    foreach (urgent[camera])
      wait_done(urgent[camera], 1000, "urgent camera write");
    for (int port = 9; port < 11; port++)
      agents[port].wvalid_percent = 100;
    wait_all(held, 3000, "preempted best-effort write");
  endtask

  // CAMERA LANES KEPT FROM AN URGENT CAMERA
  // cam2 and cam3 each write 32 beats on one channel and stop their W after five
  // beats, so both fill lanes hold a real-time burst. cam0 then waits with a
  // granted write until one edge moves it from line 1 to line 3 (slack 1,000
  // against 2,000). An urgent port never takes a lane from another real-time
  // port, so cam0 must take no W beat beyond the two of its port's W slice until
  // cam2 and cam3 go on.
  task automatic camera_lanes_kept(input int channel, input int page);
    transfer held[$];
    transfer waiting;
    longint sampled;
    int taken;
    set_position(4, 0, 0);
    rearm(4);
    set_position(4, 1, 0);

    for (int port = 6; port < 8; port++)
      held.push_back(write_at(port, place(port, page, 0, channel), 31, 4'd7, 0));
    while (held[0].w_beats_sent < 5 || held[1].w_beats_sent < 5) begin
      @(posedge clk);
      foreach (held[index])
        if (held[index].w_beats_sent >= 5)
          agents[held[index].port].wvalid_percent = 0;
    end
    waiting = write_at(4, place(4, page, 0, channel), 15, 4'd7, 0);
    wait_cycles(60);
    taken = waiting.w_beats_sent;
    if (waiting.accept_cycle < 0)
      fail($sformatf("cam0 write not accepted beside the held camera writes on channel %0d", channel));
    if (taken > 2)
      fail($sformatf("cam0 moved %0d W beats on channel %0d before it was urgent, so the case is not exercised",
                     taken, channel));

    position_line[4] <= 12'd3;
    @(posedge clk);
    sampled = cycle;
    wait_cycles(40);
    if (idle_slack(4) != 1000)
      fail($sformatf("cam0 slack %0d, not 1000", idle_slack(4)));
    if (waiting.w_beats_sent != taken)
      fail($sformatf("urgent cam0 took %0d W beats on channel %0d from lanes that hold camera bursts, position sampled at %0d",
                     waiting.w_beats_sent - taken, channel, sampled));

    for (int port = 6; port < 8; port++)
      agents[port].wvalid_percent = 100;
    wait_done(waiting, 1000, "urgent camera write beside held camera writes");
    wait_all(held, 3000, "camera write held beside an urgent camera");
  endtask

  // Moves a camera from line 1 to line 3 and watches its wready for 60 edges
  // from the edge that samples the change, and up to 300 if it has not risen by
  // then. A fabric stalled on the channel is released `release_edge` edges after
  // that edge (never if negative).
  task automatic camera_turns_urgent(input int camera, input int channel, input int release_edge, input string what,
                                     output longint sampled, output longint ready_cycle);
    ready_cycle = -1;
    if (media_wready[camera])
      fail($sformatf("%s wready high on channel %0d before it was urgent, so the case is not exercised",
                     port_name(camera), channel));
    position_line[camera] <= 12'd3;
    @(posedge clk);
    sampled = cycle;
    for (int edge_count = 0; edge_count < 60; edge_count++) begin
      if (ready_cycle < 0 && media_wready[camera])
        ready_cycle = cycle;
      if (edge_count == release_edge)
        fabric_stall(channel, 0);
      @(posedge clk);
    end

    // How late a missing wready comes
    for (int edge_count = 60; edge_count < 300 && ready_cycle < 0; edge_count++) begin
      if (media_wready[camera])
        ready_cycle = cycle;
      @(posedge clk);
    end
    if (idle_slack(camera) != 1000)
      fail($sformatf("%s slack %0d, not 1000", port_name(camera), idle_slack(camera)));
    if (ready_cycle < 0)
      fail($sformatf("urgent %s saw no wready on channel %0d in the 300 cycles from the position sampled at %0d, limit %0d, %s",
                     port_name(camera), channel, sampled, PREEMPT_LIMIT, what));
    else if (ready_cycle > sampled + PREEMPT_LIMIT)
      fail($sformatf("urgent %s saw no wready on channel %0d within %0d cycles of the position sampled at %0d, first at %0d (s + %0d), %s",
                     port_name(camera), channel, PREEMPT_LIMIT, sampled, ready_cycle, ready_cycle - sampled, what));
    else
      note($sformatf("urgent %s wready %0d cycles after the position was sampled, channel %0d, %s", port_name(camera),
                     ready_cycle - sampled, channel, what));
  endtask

  // URGENT CAMERA BESIDE A LANE WHOSE FIRST BURST WAITS TO DRAIN
  // be1 writes 32 beats with partial strobes, two memory bursts, and stops after
  // ten beats; be2 fills the other lane with partial strobes at about one beat in
  // 30 cycles. cam0's granted write, also with partial strobes, waits behind both
  // lanes. be1 then sends beats 11 to 17 and stops: its first memory burst is
  // filled and waits to drain, and its second has started. `delay` cycles later one edge moves cam0 from line 1 to
  // line 3 (slack 1,000 against 2,000). Whichever lane it takes, wready must rise
  // within the preemption limit; with `stall` the channel's fabric holds awready
  // and wready low until 40 cycles after that edge, so no burst drains.
  task automatic group_held_preemption(input int channel, input int page, input int delay, input bit stall);
    transfer held[$];
    transfer waiting;
    longint sampled;
    longint ready_cycle;
    string what;
    start_at_line_one(4);

    agents[10].wvalid_percent = 3;
    held.push_back(write_at(9, place(9, page, 0, channel), 31, 4'd4, 2));
    held.push_back(write_at(10, place(10, page, 0, channel), 200, 4'd4, 2));
    while (held[0].w_beats_sent < 10)
      @(posedge clk);
    agents[9].wvalid_percent = 0;
    waiting = write_at(4, place(4, page, 0, channel), 15, 4'd4, 2);
    wait_cycles(40);
    if (waiting.accept_cycle < 0)
      fail($sformatf("cam0 write not accepted beside the best-effort writes on channel %0d", channel));
    if (waiting.w_beats_sent > 2)
      fail($sformatf("cam0 moved %0d W beats on channel %0d before it was urgent, so the case is not exercised",
                     waiting.w_beats_sent, channel));

    if (stall)
      fabric_stall(channel, 1);
    agents[9].wvalid_percent = 100;
    while (held[0].w_beats_sent < 17)
      @(posedge clk);
    agents[9].wvalid_percent = 0;
    wait_cycles(delay);
    what = $sformatf("be1 at beat %0d", held[0].w_beats_sent);
    if (stall)
      what = {what, ", fabric stalled"};
    camera_turns_urgent(4, channel, stall ? 40 : -1, what, sampled, ready_cycle);

    wait_done(waiting, 1000, "urgent camera write beside a burst waiting to drain");
    agents[9].wvalid_percent = 100;
    agents[10].wvalid_percent = 100;
    wait_all(held, 3000, "best-effort write beside an urgent camera");
  endtask

  // THIRD URGENT CAMERA IN A CHANNEL
  // The channel's fabric holds awready and wready low from the start. be1, then
  // be2, writes 32 beats with partial strobes and stops after beat 17, so each
  // fill lane holds a filled memory burst that cannot drain and a started one.
  // cam0 waits with a granted write with partial strobes, turns urgent, takes a
  // lane and fills its burst, which cannot drain either, and goes back to line
  // 1. 20 cycles later cam1 does the same, and then cam2. Each must see wready
  // within the preemption limit, however many real-time bursts wait to drain
  // before it. The fabric is released only 40 cycles after cam2's edge.
  task automatic urgent_cameras_in_turn(input int channel, input int page);
    transfer held[$];
    transfer item;
    transfer waiting[3];
    longint sampled;
    longint ready_cycle;
    string what[3] = '{"both lanes holding two best-effort bursts, fabric stalled",
                       "after cam0 filled a burst, fabric stalled",
                       "after cam0 and cam1 filled a burst each, fabric stalled until 40 cycles after the edge"};
    for (int camera = 4; camera < 7; camera++)
      start_at_line_one(camera);
    fabric_stall(channel, 1);

    for (int port = 9; port < 11; port++) begin
      item = write_at(port, place(port, page, 0, channel), 31, 4'd3, 2);
      held.push_back(item);
      while (item.w_beats_sent < 17)
        @(posedge clk);
      agents[port].wvalid_percent = 0;
    end

    for (int camera = 0; camera < 3; camera++) begin
      waiting[camera] = write_at(camera + 4, place(camera + 4, page, 0, channel), 15, 4'd3, 2);
      wait_accepted(waiting[camera], 40, "beside the held best-effort writes");
      camera_turns_urgent(camera + 4, channel, camera == 2 ? 40 : -1, what[camera], sampled, ready_cycle);
      if (camera < 2) begin
        if (waiting[camera].w_beats_sent <= waiting[camera].len)
          fail($sformatf("urgent %s moved only %0d W beats on channel %0d with the fabric stalled",
                         port_name(camera + 4), waiting[camera].w_beats_sent, channel));
        set_position(camera + 4, 1, 0);
        wait_cycles(20);
      end
    end

    foreach (waiting[camera])
      wait_done(waiting[camera], 1000, "urgent camera write after a stalled fabric");
    for (int port = 9; port < 11; port++)
      agents[port].wvalid_percent = 100;
    wait_all(held, 3000, "best-effort write stopped for three urgent cameras");
  endtask

  // URGENT CAMERA QUEUED BEHIND ANOTHER CAMERA
  // cam2 writes 16 beats and stops its W after five, so one fill lane serves a
  // real-time port, and be3 fills the other lane with partial strobes at about
  // one beat in 33 cycles. cam3's granted write waits 40 cycles, long enough for
  // the ordinary claim to queue it behind cam2's burst, and then turns urgent.
  // It must take be3's lane within the preemption limit, and every write must
  // complete with its data once cam2 goes on.
  task automatic camera_behind_camera(input int channel, input int page);
    transfer held[$];
    transfer item;
    transfer waiting;
    longint sampled;
    longint ready_cycle;
    for (int camera = 6; camera < 8; camera++)
      start_at_line_one(camera);

    item = write_at(6, place(6, page, 0, channel), 15, 4'd2, 0);
    held.push_back(item);
    while (item.w_beats_sent < 5)
      @(posedge clk);
    agents[6].wvalid_percent = 0;
    agents[11].wvalid_percent = 3;
    held.push_back(write_at(11, place(11, page, 0, channel), 200, 4'd2, 2));
    wait_cycles(20);

    waiting = write_at(7, place(7, page, 0, channel), 15, 4'd2, 0);
    wait_accepted(waiting, 40, "beside cam2 and be3");
    camera_turns_urgent(7, channel, -1, "cam2 holding one lane and be3 the other", sampled, ready_cycle);

    agents[6].wvalid_percent = 100;
    agents[11].wvalid_percent = 100;
    wait_done(waiting, 1000, "urgent camera write beside a held camera write");
    wait_all(held, 3000, "write beside an urgent camera");
  endtask

  // URGENT CAMERA BESIDE A CAMERA THAT PAUSES TWO BURSTS
  // cam0 writes 32 beats, two memory bursts, and stops its W after five. be3
  // fills the other lane with partial strobes at about one beat in 33 cycles.
  // cam3's write waits 40 cycles beside them and then turns urgent: it must take
  // be3's lane within the preemption limit, although cam0's second burst is
  // granted and not filled.
  task automatic camera_behind_paused_camera(input int channel, input int page);
    transfer held[$];
    transfer item;
    transfer waiting;
    longint sampled;
    longint ready_cycle;
    start_at_line_one(4);
    start_at_line_one(7);

    item = write_at(4, place(4, page, 0, channel), 31, 4'd1, 0);
    held.push_back(item);
    while (item.w_beats_sent < 5)
      @(posedge clk);
    agents[4].wvalid_percent = 0;
    agents[11].wvalid_percent = 3;
    held.push_back(write_at(11, place(11, page, 0, channel), 200, 4'd1, 2));
    wait_cycles(20);

    waiting = write_at(7, place(7, page, 0, channel), 15, 4'd1, 0);
    wait_accepted(waiting, 40, "beside cam0's paused write and be3");
    camera_turns_urgent(7, channel, -1, "cam0 paused in its first of two memory bursts, be3 in the other lane",
                        sampled, ready_cycle);

    agents[4].wvalid_percent = 100;
    agents[11].wvalid_percent = 100;
    wait_done(waiting, 1000, "urgent camera write beside a paused camera write");
    wait_all(held, 3000, "write beside an urgent camera");
  endtask

  task automatic test_preempt_cameras();
    fabric_settings(1, 1, 16, 24);
    for (int camera = 4; camera < 6; camera++)
      set_timing(camera, 1000, 4, 2000, 16'd7680);
    urgent_cameras('hC40, 0);
    urgent_cameras('hC60, 1);
    camera_lanes_kept(0, 'hCC0);
    camera_lanes_kept(1, 'hCE0);
    group_held_preemption(0, 'hD80, 0, 0);
    group_held_preemption(1, 'hD90, 1, 0);
    group_held_preemption(0, 'hDA0, 3, 1);
    group_held_preemption(1, 'hDB0, 2, 1);
    for (int camera = 6; camera < 8; camera++)
      set_timing(camera, 1000, 4, 2000, 16'd7680);
    urgent_cameras_in_turn(0, 'hDC0);
    urgent_cameras_in_turn(1, 'hDD0);
    camera_behind_camera(0, 'hDE0);
    camera_behind_camera(1, 'hDF0);
    camera_behind_paused_camera(0, 'hE00);
    camera_behind_paused_camera(1, 'hE10);
    finish_run(3000);
  endtask

  // LONG AND ODD BURSTS
  // R1 under load, with the specified handling of unsupported size, burst type
  // and address bits, and of fabric errors.
  task automatic test_bursts();
    transfer items[$];
    transfer writes[$];
    transfer item;
    int shapes_len[4] = '{255, 127, 127, 254};
    int shapes_offset[4] = '{0, 'h10, 'h800, 'h10};
    fabric_settings(1, 1, 12, 40);
    log_memory = 0;

    // background load
    for (int port = 0; port < PORTS; port++)
      if (port != 0 && port != 4 && port != 9) begin
        agents[port].random_reads = agents[port].has_read;
        agents[port].random_writes = agents[port].has_write;
        agents[port].max_len = 31;
        agents[port].max_reads = 4;
        agents[port].max_writes = 4;
      end
    wait_cycles(300);

    // cam0 and be1 write every shape on both channels
    for (int shape = 0; shape < 4; shape++)
      for (int channel = 0; channel < 2; channel++) begin
        writes.push_back(write_at(4, place(4, 'h900 + 2 * shape, shapes_offset[shape], channel), shapes_len[shape],
                                  4'(shape), 1));
        writes.push_back(write_at(9, place(9, 'h900 + 2 * shape, shapes_offset[shape], channel), shapes_len[shape],
                                  4'(shape), 1));
      end
    wait_all(writes, 8000, "long write");

    // and read them back: cam0's through disp0, be1's through be1
    for (int shape = 0; shape < 4; shape++)
      for (int channel = 0; channel < 2; channel++) begin
        items.push_back(read_at(0, place(4, 'h900 + 2 * shape, shapes_offset[shape], channel), shapes_len[shape],
                                4'(shape)));
        items.push_back(read_at(9, place(9, 'h900 + 2 * shape, shapes_offset[shape], channel), shapes_len[shape],
                                4'(shape)));
      end
    wait_all(items, 8000, "long read");

    // AxSIZE 3, FIXED and WRAP bursts and address bits 3 to 0 are served as
    // 16-byte INCR beats from the 16-byte aligned address
    items.delete();
    item = read_at(9, place(9, 'h900, 'h27, 0), 9, 4'd7);
    item.size = 3'd3;
    item.burst = 2'd0;
    items.push_back(item);
    item = write_at(9, place(9, 'h920, 'h49, 1), 6, 4'd6, 0);
    item.size = 3'd2;
    item.burst = 2'd2;
    wait_done(item, 2000, "wrap write");
    item = read_at(9, place(9, 'h920, 'h40, 1), 7, 4'd6);
    item.burst = 2'd3;
    items.push_back(item);
    wait_all(items, 2000, "odd read");

    // Fabric errors: a read and a write over an OKAY block and a SLVERR block,
    // then a DECERR block, give each beat its memory beat's response and the
    // write the worst one
    for (int code = 2; code <= 3; code++) begin
      error_low = place(9, 'hA00 + code, 'h100, 0);
      error_high = error_low + 40'h100;
      error_code = 2'(code);
      items.delete();
      items.push_back(read_at(9, error_low - 40'h100, 31, 4'd1));
      items.push_back(write_at(9, error_low - 40'h80, 15, 4'd2, 0));
      items.push_back(write_at(9, error_low - 40'h100, 15, 4'd3, 0));
      wait_all(items, 2000, "error response");
      error_low = 0;
      error_high = 0;
    end
    finish_run(10000);
  endtask

  // ORDERING
  // A fabric that answers newest first across IDs, with interleaved read data.
  task automatic test_ordering();
    transfer items[$];
    transfer first;
    transfer second;
    transfer item;
    logic [39:0] address;
    int lengths[4] = '{0, 7, 15, 30};
    fabric_settings(2, 1, 8, 80);
    u_fabric0.write_latency_max = 60;
    u_fabric1.write_latency_max = 60;
    // W back-pressure on mem0, and read masters that stall R now and then
    u_fabric0.wready_percent = 60;
    for (int port = 0; port < PORTS; port++)
      if (agents[port].has_read)
        agents[port].rready_percent = 50;
    for (int port = 1; port < PORTS; port++)
      if (port != 2 && port != 5 && port != 6 && port != 9 && port != 10 && port != 11) begin
        agents[port].random_reads = agents[port].has_read;
        agents[port].random_writes = agents[port].has_write;
        agents[port].max_reads = 3;
        agents[port].max_writes = 3;
      end

    // R2: two writes of one port with one AWID to one address; memory keeps the later
    for (int round = 0; round < 4; round++) begin
      items.delete();
      address = place(10, 'hB00 + round, 16 * round, round % 2);
      first = write_at(10, address, lengths[round], 4'd2, 1);
      second = write_at(10, address, lengths[round], 4'd2, 1);
      first.bypass_locks = 1;
      second.bypass_locks = 1;
      items.push_back(first);
      items.push_back(second);
      address = place(5, 'hB00 + round, 16 * round, round % 2);
      first = write_at(5, address, lengths[round], 4'd9, 0);
      second = write_at(5, address, lengths[round], 4'd9, 1);
      first.bypass_locks = 1;
      second.bypass_locks = 1;
      items.push_back(first);
      items.push_back(second);
      wait_all(items, 3000, "same-ID writes");
      if (items[1].response_cycle < items[0].response_cycle || items[3].response_cycle < items[2].response_cycle)
        fail("B of same-ID writes out of AW order");
      items.delete();
      items.push_back(read_at(10, place(10, 'hB00 + round, 16 * round, round % 2), lengths[round], 4'd0));
      items.push_back(read_at(1, place(5, 'hB00 + round, 16 * round, round % 2), lengths[round], 4'd0));
      wait_all(items, 3000, "read after same-ID writes");
    end

    // Different AWIDs to one address: the order in memory is free, B order is not
    items.delete();
    address = place(10, 'hB10, 0, 0);
    first = write_at(10, address, 15, 4'd1, 0);
    second = write_at(10, address, 15, 4'd2, 0);
    first.bypass_locks = 1;
    second.bypass_locks = 1;
    first.order_free = 1;
    second.order_free = 1;
    items.push_back(first);
    items.push_back(second);
    wait_all(items, 3000, "different-ID writes");

    // Reads of one port with many IDs over both channels return in AR order
    items.delete();
    for (int burst = 0; burst < 8; burst++)
      items.push_back(read_at(9, place(9, 'hB20 + burst, 0, burst % 2), 7 + 8 * (burst % 3), 4'(burst)));
    wait_all(items, 3000, "reads of many IDs");

    // be0 mixes configuration and memory accesses; each keeps its place
    items.delete();
    items.push_back(read_at(8, place(8, 'hB30, 0, 0), 63, 4'd1));
    item = new(8, 0, CONFIG_BASE + 40'(REG_ID), 0, 4'd2);
    item.data.push_back({96'd0, 32'h4D41_5242});
    agents[8].read_queue.push_back(item);
    items.push_back(item);
    items.push_back(read_at(8, place(8, 'hB31, 0, 1), 3, 4'd3));
    item = new(8, 0, CONFIG_BASE + 40'(REG_LINE_TIME), 0, 4'd4);
    item.data.push_back({96'd0, 32'd12593});
    agents[8].read_queue.push_back(item);
    items.push_back(item);
    items.push_back(write_at(8, place(8, 'hB32, 0, 1), 31, 4'd1, 1));
    item = new(8, 1, CONFIG_BASE + 40'(2 * 'h100 + REG_THRESHOLD), 0, 4'd2);
    item.data.push_back({96'd0, 32'd1500});
    item.strobe.push_back(16'hFFFF);
    agents[8].write_queue.push_back(item);
    items.push_back(item);
    items.push_back(write_at(8, place(8, 'hB33, 0, 0), 0, 4'd3, 1));
    wait_all(items, 3000, "be0 mixed accesses");
    threshold[2] = 16'd1500;

    // Two configuration writes to one register apply in AW order, and a read
    // after the second B sees the second
    items.delete();
    for (int value = 0; value < 2; value++) begin
      item = new(8, 1, CONFIG_BASE + 40'(3 * 'h100 + REG_LINE_TIME), 0, 4'(value));
      item.data.push_back({96'd0, 32'(1000 + value)});
      item.strobe.push_back(16'hFFFF);
      agents[8].write_queue.push_back(item);
      items.push_back(item);
    end
    wait_all(items, 3000, "configuration writes");
    config_check(3 * 'h100 + REG_LINE_TIME, 32'd1001, 32'hFFFF_FFFF);
    line_time[3] = 16'd1001;

    // Write then read of one address: after the B the read sees the new data,
    // by the same port and by another
    item = write_at(6, place(6, 'hB40, 0, 1), 31, 4'd0, 1);
    wait_done(item, 3000, "write before read");
    items.delete();
    items.push_back(read_at(2, place(6, 'hB40, 0, 1), 31, 4'd0));
    item = write_at(11, place(11, 'hB40, 0, 0), 15, 4'd0, 1);
    wait_done(item, 3000, "write before read");
    items.push_back(read_at(11, place(11, 'hB40, 0, 0), 15, 4'd0));
    wait_all(items, 3000, "read after B");

    // Write and read of one address in flight together: each byte old or new
    address = place(11, 'hB41, 0, 1);
    first = new(11, 1, address, 15, 4'd1);
    first.fill_random(0);
    first.bypass_locks = 1;
    second = new(11, 0, address, 15, 4'd2);
    second.bypass_locks = 1;
    second.data_given = 1;
    second.expect_from(reference_memory);
    second.alternate = second.data;
    second.data = first.data;
    agents[11].write_queue.push_back(first);
    agents[11].read_queue.push_back(second);
    wait_done(first, 3000, "write racing a read");
    wait_done(second, 3000, "read racing a write");

    // Read then write of one address in flight together: the same rule
    address = place(11, 'hB42, 0, 0);
    first = new(11, 0, address, 15, 4'd3);
    first.bypass_locks = 1;
    first.data_given = 1;
    first.expect_from(reference_memory);
    second = new(11, 1, address, 15, 4'd3);
    second.fill_random(1);
    second.bypass_locks = 1;
    first.alternate = second.data;
    for (int beat = 0; beat <= 15; beat++)
      for (int b = 0; b < 16; b++)
        if (!second.strobe[beat][b])
          first.alternate[beat][b*8 +: 8] = first.data[beat][b*8 +: 8];
    agents[11].read_queue.push_back(first);
    agents[11].write_queue.push_back(second);
    wait_done(first, 3000, "read racing a write");
    wait_done(second, 3000, "write racing a read");

    // Writes of two ports to one address, the second AW after the first B
    address = place(9, 'hB50, 0, 1);
    item = write_at(9, address, 15, 4'd0, 1);
    wait_done(item, 3000, "first writer");
    item = write_at(11, address, 15, 4'd0, 1);
    wait_done(item, 3000, "second writer");
    item = read_at(10, address, 15, 4'd0);
    wait_done(item, 3000, "read of the second writer");

    // Every read port alternates channels burst by burst while mem1 answers
    // reads late and mem0 early, so reads on channel 0 keep waiting for their
    // port's older read on channel 1 while other ports' reads there complete.
    // R data must still leave each port in AR order.
    u_fabric0.read_latency_min = 4;
    u_fabric0.read_latency_max = 12;
    u_fabric1.read_latency_min = 60;
    u_fabric1.read_latency_max = 140;
    for (int port = 0; port < PORTS; port++)
      if (agents[port].has_read) begin
        agents[port].random_reads = 1;
        agents[port].channel_mode = 2;
        agents[port].next_channel = 1;
        agents[port].max_len = 31;
        agents[port].max_reads = 6;
        agents[port].rready_percent = 100;
      end
    wait_cycles(2000);
    finish_run(10000);
  endtask

  // SLACK
  logic        record_position = 1'b0;
  logic [27:0] position_log[longint];
  int          recorded_port = 0;
  int          misses[PORTS];

  always @(posedge clk)
    if (record_position)
      position_log[cycle] = {position_line[recorded_port], position_pixel[recorded_port]};

  task automatic slack_point(input int port);
    wait_cycles(10);
    config_check(port * 'h100 + REG_SLACK, {16'd0, idle_slack(port)}, 32'hFFFF_FFFF);
  endtask

  // Slack register of an idle port against the reference over one line format
  task automatic sweep_line(input int port, input int line_time_value);
    int points[$];
    int extremes[5][2] = '{'{2047, 0}, '{-2048, 0}, '{3, 0}, '{-3, 65535}, '{0, 65535}};
    set_timing(port, line_time_value, 2, 2000, 16'hFFF0);
    set_position(port, 100, 0);
    wait_cycles(6);
    rearm(port);
    points = '{0, 1, 8191, 8192, 8193, 16383, 16384, 16385};
    for (int step = 1; step < 8; step++)
      points.push_back(line_time_value * step / 8);
    points.push_back(line_time_value - 1);
    for (int lines_left = -1; lines_left <= 2; lines_left++)
      foreach (points[index])
        if (points[index] < line_time_value) begin
          place_position(port, lines_left, points[index]);
          slack_point(port);
        end
    foreach (extremes[index]) begin
      place_position(port, extremes[index][0], extremes[index][1]);
      slack_point(port);
    end
  endtask

  // Least key first; equal keys from the round-robin pointer on
  function automatic void expected_grants(input logic [17:0] keys[PORTS], input bit wants[PORTS], inout int pointer,
                                          ref int order[$]);
    bit left[PORTS];
    int best;
    int candidate;
    left = wants;
    order.delete();
    forever begin
      best = -1;
      for (int step = 0; step < PORTS; step++) begin
        candidate = (pointer + step) % PORTS;
        if (left[candidate] && (best < 0 || keys[candidate] < keys[best]))
          best = candidate;
      end
      if (best < 0)
        break;
      order.push_back(best);
      left[best] = 0;
      pointer = (best + 1) % PORTS;
    end
  endfunction

  // One request from each listed port, presented in one cycle on channel 0
  task automatic race(input int ports[$], input logic [17:0] keys[PORTS], inout int pointer, input string what);
    transfer items[$];
    int expected[$];
    int seen[$];
    bit wants[PORTS];
    longint from;
    wants = '{default: 1'b0};
    foreach (ports[index])
      wants[ports[index]] = 1;
    expected_grants(keys, wants, pointer, expected);
    from = cycle;
    foreach (ports[index])
      items.push_back(read_at(ports[index], place(ports[index], 'hC00 + (int'(cycle) % 64) * 2, 0, 0), 0, 4'd0));
    wait_all(items, 2000, what);
    foreach (items[index])
      if (items[index].accept_cycle != items[0].accept_cycle)
        fail($sformatf("%s: requests not accepted in one cycle (%s at %0d, %s at %0d)", what, items[0].describe(),
                       items[0].accept_cycle, items[index].describe(), items[index].accept_cycle));
    read_order(from, 0, seen);
    if (seen != expected) begin
      string text = "";
      foreach (ports[index])
        text = {text, $sformatf(" %s key %h", port_name(ports[index]), keys[ports[index]])};
      fail($sformatf("%s: grant order %p, expected %p;%s", what, seen, expected, text));
    end
    foreach (ports[index]) begin
      int port = ports[index];
      if (port < 8 && enable[port] && idle_slack(port) < 0)
        misses[port] = misses[port] + 1;
    end
  endtask

  task automatic test_slack();
    transfer item;
    transfer items[$];
    logic [17:0] keys[PORTS];
    int ports[$];
    int pointer;
    int pixel;
    logic signed [15:0] low;
    logic signed [15:0] high;
    logic signed [15:0] value;
    longint start;
    int next_display;
    int next_camera;
    int data_line[$];
    logic [39:0] address;
    log_memory = 1;
    misses = '{default: 0};
    fabric_settings(1, 1, 12, 30);

    // R5: whole 1080p60, 720p60 and 480p lines through the SLACK register
    sweep_line(0, 12593);
    sweep_line(5, 18889);
    sweep_line(3, 26984);

    // A running 1080p line across the old 13-bit wrap at 8,192
    set_timing(1, 12593, 2, 2000, 16'hFFF0);
    set_position(1, 100, 0);
    wait_cycles(6);
    rearm(1);
    place_position(1, 1, 7800);
    recorded_port = 1;
    record_position = 1;
    video_line_time[1] = 16'd12593;
    video_running[1] = 1'b1;
    for (int sample = 0; sample < 40; sample++) begin
      item = new(8, 0, CONFIG_BASE + 40'(1 * 'h100 + REG_SLACK), 0, 4'd5);
      item.data.push_back(128'd0);
      item.config_mask = 32'd0;
      agents[8].read_queue.push_back(item);
      wait_done(item, 1000, "slack sample");
      low = 16'sh7FFF;
      high = -16'sh8000;
      for (longint at = item.accept_cycle - POSITION_LAG; at <= item.response_cycle; at++)
        if (position_log.exists(at)) begin
          value = slack(requested[1].requested_line, depth[1], position_log[at][27:16], line_time[1],
                        position_log[at][15:0]);
          if (value < low)
            low = value;
          if (value > high)
            high = value;
        end
      value = item.seen[0][15:0];
      if (value < low || value > high || item.seen[0][127:16] != 0)
        fail($sformatf("running slack %0d outside %0d to %0d", value, low, high));
    end
    video_running[1] = 1'b0;
    record_position = 0;
    position_log.delete();

    // R6: -40 against +500, both urgent, in both port orders. L stays at the
    // rearm line, so lines left is D and the slack is D x T - X.
    pointer = 0;
    for (int port = 0; port < 2; port++) begin
      set_timing(port, 1000, 1, 1000, 16'hFFF0);
      set_position(port, 100, 0);
    end
    wait_cycles(6);
    rearm(0);
    rearm(1);
    keys = '{default: 18'h3FFFF};
    for (int swap = 0; swap < 2; swap++) begin
      set_position(swap, 100, 1040);
      set_position(1 - swap, 100, 500);
      wait_cycles(10);
      keys[0] = realtime_key(enable[0], idle_slack(0), threshold[0]);
      keys[1] = realtime_key(enable[1], idle_slack(1), threshold[1]);
      race('{0, 1}, keys, pointer, "slack -40 against +500");
    end

    // Equal keys: disp2 alone moves the pointer to 3, then disp0 to disp3 tie
    for (int port = 0; port < 4; port++) begin
      set_timing(port, 1000, 3, 500, 16'hFFF0);
      set_position(port, 200, 0);
    end
    wait_cycles(6);
    for (int port = 0; port < 4; port++)
      rearm(port);
    for (int port = 0; port < 4; port++) begin
      set_position(port, 200, 2700);
      keys[port] = realtime_key(enable[port], idle_slack(port), threshold[port]);
    end
    wait_cycles(10);
    race('{2}, keys, pointer, "pointer set");
    race('{0, 1, 2, 3}, keys, pointer, "equal keys");

    // Random keys against the reference sort, extremes included
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < 4; port++) begin
        enable[port] = ($urandom_range(0, 9) != 0) || port == 0;
        config_write(port * 'h100 + REG_CTRL, {31'd0, enable[port]});
        if (round >= 6) begin
          set_timing(port, 65535, (port % 2) ? 0 : 15, (port % 2) ? 32767 : -32768, 16'hFFF0);
          pixel = (port < 2) ? 0 : 65535;
        end else begin
          set_timing(port, $urandom_range(100, 20000), $urandom_range(0, 8), $urandom_range(0, 6000) - 1000,
                     16'hFFF0);
          pixel = $urandom_range(0, 65535);
        end
        set_position(port, 300, 0);
        wait_cycles(6);
        rearm(port);
        set_position(port, 300, pixel);
      end
      wait_cycles(10);
      for (int port = 0; port < 4; port++)
        keys[port] = realtime_key(enable[port], idle_slack(port), threshold[port]);
      keys[10] = {CLASS_BEST_EFFORT, 16'hFFFF};
      ports = '{0, 1, 2, 3, 10};
      race(ports, keys, pointer, $sformatf("random keys, round %0d", round));
    end
    for (int port = 0; port < 4; port++) begin
      enable[port] = 1;
      config_write(port * 'h100 + REG_CTRL, 32'd1);
    end

    // Deadline misses counted so far
    for (int port = 0; port < 4; port++)
      config_check(port * 'h100 + REG_MISSES, 32'(misses[port]), 32'hFFFF_FFFF);

    // R13: a display and a camera starved by best-effort traffic still meet the
    // deadline of each request's data (T 400, D 4, four 256-byte requests a line)
    for (int port = 0; port < 8; port += 4) begin
      set_timing(port, 400, 4, 700, 16'd1024);
      config_write(port * 'h100 + REG_CTRL, 32'd1);
      set_position(port, 0, 0);
    end
    wait_cycles(6);
    rearm(0);
    rearm(4);
    for (int port = 8; port < 12; port++) begin
      agents[port].random_reads = 1;
      agents[port].random_writes = 1;
      agents[port].block_bursts = 1;
      agents[port].max_blocks = 4;
    end
    wait_cycles(400);
    config_check(0 * 'h100 + REG_MISSES, 32'(misses[0]), 32'hFFFF_FFFF);
    config_check(4 * 'h100 + REG_MISSES, 32'(misses[4]), 32'hFFFF_FFFF);
    video_line_time[0] = 16'd400;
    video_line_time[4] = 16'd400;
    video_running[0] = 1'b1;
    video_running[4] = 1'b1;
    start = cycle + 1;
    items.delete();
    next_display = 0;
    next_camera = 0;
    while (position_line[0] < 12'd12) begin
      @(posedge clk);
      if (next_display < 48 && next_display / 4 < int'(position_line[0]) + 4) begin
        address = place(0, 'hD00 + next_display / 16, (next_display % 16) * 256, next_display % 2);
        items.push_back(read_at(0, address, 15, 4'(next_display % 4)));
        data_line.push_back(next_display / 4);
        next_display++;
      end
      if (next_camera < 40 && next_camera / 4 < int'(position_line[4])) begin
        address = place(4, 'hD00 + next_camera / 16, (next_camera % 16) * 256, next_camera % 2);
        items.push_back(write_at(4, address, 15, 4'(next_camera % 4), 0));
        data_line.push_back(next_camera / 4);
        next_camera++;
      end
    end
    stop_traffic();
    wait_all(items, 4000, "real-time request under load");
    foreach (items[index]) begin
      longint deadline = start + longint'((data_line[index] + 4) * 400);
      if (items[index].response_cycle > deadline)
        fail($sformatf("%s served at cycle %0d, after its deadline %0d", items[index].describe(),
                       items[index].response_cycle, deadline));
    end
    video_running[0] = 1'b0;
    video_running[4] = 1'b0;
    config_check(0 * 'h100 + REG_MISSES, 32'(misses[0]), 32'hFFFF_FFFF);
    config_check(4 * 'h100 + REG_MISSES, 32'(misses[4]), 32'hFFFF_FFFF);

    // Best-effort age order: disp1 and disp2 hold 14 of channel 0's 16 tags
    // behind a slow fabric, so best-effort reads wait for three free tags. be1
    // presents a read, be2 one 20 cycles later, be1 a second 20 cycles after that
    // (be1's next request). When the tags free, the three are granted oldest
    // first: be1, be2, be1.
    items.delete();
    u_fabric0.read_latency_min = 300;
    u_fabric0.read_latency_max = 300;
    items.push_back(read_at(1, place(1, 'hD60, 0, 0), 127, 4'd0));
    items.push_back(read_at(2, place(2, 'hD60, 0, 0), 95, 4'd0));
    for (int port = 1; port < 3; port++)
      if (enable[port] && idle_slack(port) < 0)
        misses[port] = misses[port] + ((port == 1) ? 8 : 6);
    wait_cycles(40);
    u_fabric0.read_latency_min = 12;
    u_fabric0.read_latency_max = 30;
    start = cycle;
    items.push_back(read_at(9, place(9, 'hD60, 0, 0), 15, 4'd1));
    wait_cycles(20);
    items.push_back(read_at(10, place(10, 'hD60, 0, 0), 15, 4'd1));
    wait_cycles(20);
    items.push_back(read_at(9, place(9, 'hD61, 0, 0), 15, 4'd2));
    wait_all(items, 3000, "best-effort reads waiting for tags");
    if (items[2].accept_cycle < 0 || items[3].accept_cycle <= items[2].accept_cycle ||
        items[4].accept_cycle <= items[3].accept_cycle)
      fail("best-effort reads not accepted in the order presented");
    read_order(start, 0, ports);
    begin
      int best_effort[$];
      foreach (ports[index])
        if (ports[index] >= 8)
          best_effort.push_back(ports[index]);
      if (best_effort.size() != 3 || best_effort[0] != 9 || best_effort[1] != 10 || best_effort[2] != 9)
        fail($sformatf("best-effort grants %p on channel 0, expected oldest first: be1, be2, be1", best_effort));
    end

    // MISSES of every other real-time port: with the slack held at -1000 (one
    // line past the deadline, T 1000, D 1) each 256-byte block is one memory
    // burst granted with a negative registered slack, on either channel
    for (int port = 1; port < 8; port++)
      if (port != 4) begin
        set_timing(port, 1000, 1, 0, 16'hFFF0);
        config_write(port * 'h100 + REG_CTRL, 32'd1);
        enable[port] = 1;
        set_position(port, 500, 0);
      end
    wait_cycles(6);
    items.delete();
    for (int port = 1; port < 8; port++)
      if (port != 4) begin
        rearm(port);
        place_position(port, -1, 0);
        if (idle_slack(port) >= 0)
          fail($sformatf("%s slack %0d is not negative", port_name(port), idle_slack(port)));
      end
    wait_cycles(10);
    for (int port = 1; port < 8; port++)
      if (port != 4)
        for (int block = 0; block < 3; block++) begin
          address = place(port, 'hD40 + block, 0, (block + port) % 2);
          if (port < 4)
            items.push_back(read_at(port, address, 15, 4'(block)));
          else
            items.push_back(write_at(port, address, 15, 4'(block), 1));
          misses[port] = misses[port] + 1;
        end
    wait_all(items, 3000, "request with a negative slack");
    for (int port = 1; port < 8; port++)
      if (port != 4)
        config_check(port * 'h100 + REG_MISSES, 32'(misses[port]), 32'hFFFF_FFFF);
    finish_run(10000);
  endtask

  // RESETS
  function automatic bit old_transfers_open();
    for (int port = 0; port < PORTS; port++) begin
      foreach (agents[port].reads_out[index])
        if (agents[port].reads_out[index].slverr_allowed && agents[port].reads_out[index].accept_cycle >= 0)
          return 1;
      foreach (agents[port].writes_out[index])
        if (agents[port].writes_out[index].slverr_allowed && agents[port].writes_out[index].accept_cycle >= 0)
          return 1;
    end
    return 0;
  endfunction

  function automatic bit any_port_open();
    for (int port = 0; port < PORTS; port++)
      if (media_arready[port] || media_awready[port])
        return 1;
    return 0;
  endfunction

  // The fabric and the media masters were reset too: every burst in flight is
  // abandoned, and what the abandoned writes touched is no longer known.
  function automatic void abandon_all();
    port_agent agent;
    for (int port = 0; port < PORTS; port++) begin
      agent = agents[port];
      foreach (agent.reads_out[index])
        if (agent.reads_out[index].locked)
          locks.take(agent.reads_out[index].address, agent.reads_out[index].bytes(), 0, -1);
      foreach (agent.writes_out[index]) begin
        if (agent.writes_out[index].locked)
          locks.take(agent.writes_out[index].address, agent.writes_out[index].bytes(), 1, -1);
        if (!(port == 8 && is_config(agent.writes_out[index].address)))
          reference_memory.mark_unknown(agent.writes_out[index].address, agent.writes_out[index].len + 1);
      end
      agent.reads_out.delete();
      agent.writes_out.delete();
      agent.failed_writes.delete();
    end
  endfunction

  function automatic void forget_failed_writes();
    port_agent agent;
    for (int port = 0; port < PORTS; port++) begin
      agent = agents[port];
      agent.failed_writes.delete();
    end
  endfunction

  // A new value in one register shows that a reset reached config_regs
  task automatic mark_registers();
    config_write(6 * 'h100 + REG_LINE_TIME, 32'd777);
  endtask

  task automatic registers_were_reset();
    config_check(6 * 'h100 + REG_LINE_TIME, 32'd12593, 32'hFFFF_FFFF);
  endtask

  // rst_n low at a fraction of the cycle after a rising edge, for low_cycles.
  // Checks the closing of the media ports, the drain and the reopening.
  task automatic core_reset(input real fraction, input int low_cycles, input bit with_fabric);
    longint sampled;
    longint released;
    longint drained = -1;
    longint reopened = -1;
    transfer probe;
    mark_registers();
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    reset_window = 1;
    for (int port = 0; port < PORTS; port++)
      agents[port].allow_slverr();
    if (with_fabric) begin
      fabric_reset = 1'b1;
      master_reset = 1'b1;
      checkers_clear = 1'b1;
      u_fabric0.check_ready = 0;
      u_fabric1.check_ready = 0;
      abandon_all();
    end
    @(posedge clk);
    sampled = cycle;
    wait_cycles(3);
    #(period_ns / 2.0);
    expect_closed = 1'b1;
    wait_cycles(4);
    #(period_ns / 2.0);
    memory_closed = 1'b1;

    // A configuration read waits at be0 and must be the first access after reset
    probe = new(8, 0, CONFIG_BASE + 40'(6 * 'h100 + REG_LINE_TIME), 0, 4'd14);
    probe.data.push_back({96'd0, 32'd12593});
    agents[8].read_queue.push_front(probe);
    while (cycle < sampled + low_cycles)
      @(posedge clk);
    #(period_ns * (1.0 - fraction));
    rst_n = 1'b1;
    @(posedge clk);
    released = cycle;

    // With the fabric and the masters in reset the drain can only end by its
    // time-out, so the ports stay closed until then; both leave reset after it
    if (with_fabric) begin
      while (cycle < sampled + 4000)
        @(posedge clk);
      expect_closed = 1'b0;
      while (cycle < sampled + 4096 + 40)
        @(posedge clk);
      memory_closed = 1'b0;
      fabric_reset = 1'b0;
      master_reset = 1'b0;
      checkers_clear = 1'b0;
      reset_window = 0;
      u_fabric0.check_ready = 1;
      u_fabric1.check_ready = 1;
      wait_cycles(2);
      if (!any_port_open())
        fail($sformatf("ports still closed %0d cycles after rst_n, past the drain time-out", cycle - sampled));
      note($sformatf("rst_n low at %0d for %0d cycles with the fabric reset too", sampled, low_cycles));
    end else begin
      expect_closed = 1'b0;

      // Reopening: never while a burst from before the reset is open, and at
      // most 8 cycles after rst_n is high and both sides are idle
      while (reopened < 0 && cycle < sampled + 4096 + 400) begin
        if (drained < 0 && !old_transfers_open() && u_fabric0.reads.size() + u_fabric0.writes.size() +
            u_fabric1.reads.size() + u_fabric1.writes.size() == 0) begin
          drained = cycle;
          reset_window = 0;
        end
        if (any_port_open()) begin
          reopened = cycle;
          if (old_transfers_open())
            fail("a media port opened while bursts from before the reset were still open");
        end else
          @(posedge clk);
      end
      memory_closed = 1'b0;
      reset_window = 0;
      if (reopened < 0)
        fail($sformatf("ports still closed %0d cycles after rst_n", cycle - sampled));
      else if (drained >= 0 && reopened > ((drained > released) ? drained : released) + 8)
        fail($sformatf("ports reopened at %0d, rst_n high from %0d and the drain over at %0d", reopened, released,
                       drained));
      note($sformatf("rst_n low at %0d for %0d cycles, drain over by %0d, ports open at %0d", sampled, low_cycles,
                     drained, reopened));
    end
    forget_failed_writes();
    configuration_reset();
    wait_done(probe, 2000, "first access after reset");
  endtask

  task automatic test_reset_core();
    transfer item;
    fabric_settings(1, 1, 12, 40);
    u_fabric0.arready_percent = 85;
    u_fabric1.wready_percent = 85;
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = agents[port].has_read;
      agents[port].random_writes = agents[port].has_write;
      agents[port].max_len = 31;
      agents[port].early_w = (port % 3 == 0);
      agents[port].max_reads = 6;
      agents[port].max_writes = 6;
    end
    wait_cycles(600);

    // R9: reset after W beat 20 of a 64-beat burst, with reads outstanding
    agents[9].random_writes = 0;
    agents[9].wvalid_percent = 30;
    item = write_at(9, place(9, 'hE00, 0, 0), 63, 4'd3, 1);
    while (item.w_beats_sent < 20)
      @(posedge clk);
    agents[9].wvalid_percent = 100;
    agents[9].random_writes = 1;
    core_reset(0.1, 300, 0);
    wait_cycles(500);

    // Several offsets within the cycle; short pulses leave the drain to finish
    // after rst_n has risen
    core_reset(0.4, 8, 0);
    wait_cycles(400);
    core_reset(0.7, 60, 0);
    wait_cycles(400);
    core_reset(0.95, 12, 0);
    wait_cycles(400);

    // The fabric and the media masters reset too: the drain ends by its time-out
    core_reset(0.55, 100, 1);
    wait_cycles(600);
    reset_with_queued_reads();
    wait_cycles(200);
    finish_run(10000);
  endtask

  // A display with two memory bursts waiting for a tag when rst_n falls. disp0
  // and disp1 hold all 16 tags of mem0 while mem0 returns no data, and disp2's
  // ARLEN 31 read waits with both of its memory bursts queued. Once the port is
  // closed neither may be shown to the channel, so when mem0 returns the data
  // in the drain and tags come free, no memory AR may leave. The drain outlasts
  // rst_n, so the bounds are those of reset_with_writes.
  task automatic reset_with_queued_reads();
    transfer held[$];
    transfer waiting;
    transfer probe;
    int waited = 0;
    longint sampled;
    longint released;
    longint drained = -1;
    longint hold_seen = -1;
    longint reopened = -1;
    drain(5000);
    u_fabric0.arready_percent = 100;
    u_fabric0.rvalid_percent = 0;
    for (int port = 0; port < 2; port++)
      for (int burst = 0; burst < 8; burst++)
        held.push_back(read_at(port, place(port, 'hF50 + 2 * burst, 0, 0), 15, 4'(burst)));
    while (u_fabric0.reads.size() < 16 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (u_fabric0.reads.size() != 16)
      fail($sformatf("disp0 and disp1 hold %0d reads at mem0, not 16", u_fabric0.reads.size()));
    waiting = read_at(2, place(2, 'hF60, 0, 0), 31, 4'd1);
    wait_cycles(30);
    if (waiting.accept_cycle < 0)
      fail("disp2 read not accepted while the tags of mem0 are taken");
    if (u_fabric0.reads.size() != 16)
      fail($sformatf("mem0 holds %0d reads, so disp2 found a tag and the case is not exercised",
                     u_fabric0.reads.size()));

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_window = 1;
    for (int port = 0; port < PORTS; port++)
      agents[port].allow_slverr();
    @(posedge clk);
    sampled = cycle;
    wait_cycles(3);
    #(period_ns / 2.0);
    expect_closed = 1'b1;
    wait_cycles(4);
    #(period_ns / 2.0);
    memory_closed = 1'b1;
    probe = new(8, 0, CONFIG_BASE + 40'(6 * 'h100 + REG_LINE_TIME), 0, 4'd14);
    probe.data.push_back({96'd0, 32'd12593});
    agents[8].read_queue.push_front(probe);
    wait_cycles(30);
    u_fabric0.rvalid_percent = 100;
    while (cycle < sampled + 60)
      @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 1'b1;
    @(posedge clk);
    released = cycle;
    expect_closed = 1'b0;

    while (reopened < 0 && cycle < sampled + 4096 + 400) begin
      if (drained < 0 && !old_transfers_open() && u_fabric0.reads.size() + u_fabric0.writes.size() +
          u_fabric1.reads.size() + u_fabric1.writes.size() == 0)
        drained = cycle;
      if (drained >= 0 && hold_seen < 0 && !mem0_bready && !mem0_rready)
        hold_seen = cycle;
      if (any_port_open()) begin
        reopened = cycle;
        if (old_transfers_open() || drained < 0)
          fail("queued reads: a media port opened before the drain ended");
      end else
        @(posedge clk);
    end
    memory_closed = 1'b0;
    reset_window = 0;
    if (reopened < 0)
      fail($sformatf("queued reads: ports still closed %0d cycles after rst_n", cycle - sampled));
    else if (drained >= 0 && hold_seen > drained + 16)
      fail($sformatf("queued reads: core reset at %0d, nothing outstanding from %0d", hold_seen, drained));
    else if (hold_seen >= 0 && reopened > hold_seen + 8)
      fail($sformatf("queued reads: ports reopened at %0d, the core reset at %0d", reopened, hold_seen));
    if (reopened >= 0 && hold_seen < 0)
      fail("queued reads: no core reset seen at the memory ports between the drain and the reopening");
    note($sformatf("queued reads: rst_n low at %0d, high from %0d, drain over by %0d, core reset at %0d, ports open at %0d",
                   sampled, released, drained, hold_seen, reopened));
    configuration_reset();
    wait_done(probe, 2000, "first access after reset");
    wait_all(held, 2000, "read holding a tag over the reset");
    wait_done(waiting, 2000, "read queued for a tag over the reset");
  endtask

  // DRAIN WITH WRITES WAITING FOR B
  // While ready_watch is set and a memory burst is still outstanding at the
  // fabric, rready and bready must stay high on both memory ports until the
  // drain time-out. A low ready there is the core reset.
  logic   ready_watch = 1'b0;
  longint ready_watch_end = 0;
  bit     ready_watch_reported = 0;

  always @(negedge clk)
    if (ready_watch && cycle < ready_watch_end && !ready_watch_reported &&
        u_fabric0.reads.size() + u_fabric0.writes.size() + u_fabric1.reads.size() + u_fabric1.writes.size() > 0 &&
        !(mem0_rready && mem0_bready && mem1_rready && mem1_bready)) begin
      ready_watch_reported = 1;
      fail($sformatf("rready %b%b bready %b%b low in the drain with %0d writes outstanding at mem0",
                     mem0_rready, mem1_rready, mem0_bready, mem1_bready, u_fabric0.writes.size()));
    end

  function automatic bit writes_held(input int expected);
    if (u_fabric0.writes.size() != expected)
      return 0;
    foreach (u_fabric0.writes[index])
      if (!u_fabric0.writes[index].data_complete)
        return 0;
    return 1;
  endfunction

  // Eight one-beat writes from each listed port, all taken by mem0, which holds
  // back every B. rst_n is low for 200 cycles and the Bs return 50 cycles after
  // it rises, so the drain must outlast rst_n and end only with the last B.
  task automatic reset_with_writes(input int ports[$], input string what);
    transfer items[$];
    int expected = 8 * ports.size();
    int waited = 0;
    longint sampled;
    longint released;
    longint drained = -1;
    longint hold_seen = -1;
    longint reopened = -1;
    transfer probe;
    u_fabric0.bvalid_percent = 0;
    foreach (ports[index])
      for (int write = 0; write < 8; write++)
        items.push_back(write_at(ports[index], place(ports[index], 'hE40, write * 256, 0), 0, 4'(write), 0));
    while (!writes_held(expected) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!writes_held(expected)) begin
      fail($sformatf("%s: mem0 holds %0d of %0d writes with their data", what, u_fabric0.writes.size(), expected));
      show_pins();
    end

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_window = 1;
    for (int port = 0; port < PORTS; port++)
      agents[port].allow_slverr();
    @(posedge clk);
    sampled = cycle;
    ready_watch_end = sampled + 4096;
    ready_watch_reported = 0;
    ready_watch = 1'b1;
    wait_cycles(3);
    #(period_ns / 2.0);
    expect_closed = 1'b1;
    wait_cycles(4);
    #(period_ns / 2.0);
    memory_closed = 1'b1;
    probe = new(8, 0, CONFIG_BASE + 40'(6 * 'h100 + REG_LINE_TIME), 0, 4'd14);
    probe.data.push_back({96'd0, 32'd12593});
    agents[8].read_queue.push_front(probe);
    while (cycle < sampled + 200)
      @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 1'b1;
    @(posedge clk);
    released = cycle;
    expect_closed = 1'b0;
    wait_cycles(50);
    if (u_fabric0.writes.size() != expected)
      fail($sformatf("%s: %0d of %0d writes left at mem0 when the Bs are released", what, u_fabric0.writes.size(),
                     expected));
    u_fabric0.bvalid_percent = 100;

    // The core reset follows at most 16 cycles after the last B, and the ports
    // open at most 8 cycles after it
    while (reopened < 0 && cycle < sampled + 4096 + 400) begin
      if (drained < 0 && !old_transfers_open() && u_fabric0.reads.size() + u_fabric0.writes.size() +
          u_fabric1.reads.size() + u_fabric1.writes.size() == 0)
        drained = cycle;
      if (drained >= 0 && hold_seen < 0 && !mem0_bready && !mem0_rready)
        hold_seen = cycle;
      if (any_port_open()) begin
        reopened = cycle;
        if (old_transfers_open() || drained < 0)
          fail($sformatf("%s: a media port opened before the drain ended", what));
      end else
        @(posedge clk);
    end
    ready_watch = 1'b0;
    memory_closed = 1'b0;
    reset_window = 0;
    if (reopened < 0)
      fail($sformatf("%s: ports still closed %0d cycles after rst_n", what, cycle - sampled));
    else if (drained >= 0 && hold_seen > drained + 16)
      fail($sformatf("%s: core reset at %0d, nothing outstanding from %0d", what, hold_seen, drained));
    else if (hold_seen >= 0 && reopened > hold_seen + 8)
      fail($sformatf("%s: ports reopened at %0d, the core reset at %0d", what, reopened, hold_seen));
    if (reopened >= 0 && hold_seen < 0)
      fail($sformatf("%s: no core reset seen at the memory ports between the drain and the reopening", what));
    note($sformatf("%s: rst_n low at %0d, high from %0d, Bs from %0d, drain over by %0d, core reset at %0d, ports open at %0d",
                   what, sampled, released, released + 50, drained, hold_seen, reopened));
    forget_failed_writes();
    configuration_reset();
    wait_done(probe, 2000, "first access after reset");
    wait_all(items, 2000, what);
  endtask

  task automatic test_reset_writes();
    u_fabric0.max_writes = 64;
    reset_with_writes({4, 5, 6, 9}, "32 writes");
    wait_cycles(200);
    reset_with_writes({4, 5, 6, 7, 9}, "40 writes");
    wait_cycles(200);
    finish_run(10000);
  endtask

  // por_n low at a fraction of the cycle, with the fabric and masters reset too
  task automatic power_reset(input real fraction, input int low_cycles);
    longint sampled;
    longint released;
    longint opened;
    mark_registers();
    @(posedge clk);
    #(period_ns * fraction);
    por_n = 1'b0;
    fabric_reset = 1'b1;
    master_reset = 1'b1;
    checkers_clear = 1'b1;
    u_fabric0.check_ready = 0;
    u_fabric1.check_ready = 0;
    abandon_all();
    @(posedge clk);
    sampled = cycle;
    wait_cycles(POR_QUIET_CYCLES - 1);
    #(period_ns / 2.0);
    expect_quiet = 1'b1;
    while (cycle < sampled + low_cycles)
      @(posedge clk);
    #(period_ns * (1.0 - fraction));
    expect_quiet = 1'b0;
    por_n = 1'b1;
    fabric_reset = 1'b0;
    master_reset = 1'b0;
    checkers_clear = 1'b0;
    @(posedge clk);
    released = cycle;
    u_fabric0.check_ready = 1;
    u_fabric1.check_ready = 1;
    configuration_reset();
    while (first_handshake() < 0 && cycle < released + 50)
      @(posedge clk);
    opened = first_handshake();
    if (opened < 0 || opened > released + 8)
      fail($sformatf("first handshake after por_n at cycle %0d, por_n high from %0d", opened, released));
    registers_were_reset();
  endtask

  task automatic test_reset_power();
    // Power-up with only por_n low and the fabric running: by edge 6 every
    // memory valid is low, and it stays so until the ports open
    rst_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = agents[port].has_read;
      agents[port].random_writes = agents[port].has_write;
      agents[port].max_len = 31;
      agents[port].max_reads = 6;
      agents[port].max_writes = 6;
    end
    wait_cycles(POR_QUIET_CYCLES);
    #(period_ns / 2.0);
    expect_quiet = 1'b1;
    checkers_armed = 1'b1;
    run_masters = 1'b1;
    wait_cycles(13);
    #(period_ns * 0.3);
    expect_quiet = 1'b0;
    por_n = 1'b1;
    @(posedge clk);
    begin
      longint released = cycle;
      u_fabric0.check_ready = 1;
      u_fabric1.check_ready = 1;
      while (first_handshake() < 0 && cycle < released + 50)
        @(posedge clk);
      if (first_handshake() < 0 || first_handshake() > released + 8)
        fail($sformatf("first handshake after power-up at cycle %0d, por_n high from %0d", first_handshake(),
                       released));
    end
    fabric_settings(1, 1, 12, 40);
    wait_cycles(1200);

    // Mid-traffic power-on reset of block, fabric and masters, at two offsets
    power_reset(0.25, 12);
    if (bist_done || bist_fail)
      fail("bist_done or bist_fail high after por_n");
    wait_cycles(1200);
    power_reset(0.8, 30);
    wait_cycles(1200);
    finish_run(10000);
  endtask

  // MEMORY BIST
  // One run on an idle block: bist_mode high until bist_done, then the result at
  // the pins and in the BIST register, and a read served right after.
  task automatic bist_run(input logic [15:0] macros, input string what);
    longint start;
    longint done_at = -1;
    transfer after;
    @(posedge clk);
    bist_mode <= 1'b1;
    @(posedge clk);
    start = cycle;
    wait_cycles(4);
    if (bist_done)
      fail($sformatf("%s: bist_done still high from the previous run", what));

    // The run starts behind the bist_mode input register, hence the 4 cycles
    while (!bist_done && cycle < start + BIST_CYCLE_LIMIT + 4)
      @(posedge clk);
    done_at = cycle;
    if (!bist_done)
      fail($sformatf("%s: no bist_done %0d cycles after bist_mode", what, done_at - start));
    if (bist_fail != (macros != 0))
      fail($sformatf("%s: bist_fail %0d", what, bist_fail));
    wait_cycles(3);
    @(posedge clk);
    bist_mode <= 1'b0;
    wait_cycles(3);
    if (!bist_done || bist_fail != (macros != 0))
      fail($sformatf("%s: result did not hold after bist_mode fell", what));
    config_check(REG_BIST, {16'd0, macros[15:4], 2'b00, macros != 0, 1'b1}, 32'hFFFF_FFFF);
    after = read_at(10, place(10, 'hF00, 0, int'(start % 2)), 7, 4'd1);
    wait_done(after, 2000, "read after the BIST run");
    note($sformatf("%s: bist_done after %0d cycles", what, done_at - start));
  endtask

  task automatic test_bist();
    transfer item;
    for (int port = 0; port < PORTS; port++)
      if (agents[port].has_write)
        item = write_at(port, place(port, 'hF10, 0, port % 2), 63, 4'd0, 1);
    wait_cycles(2000);
    drain(3000);
    bist_run(16'h0000, "clean models");
    bist_run(16'h0000, "clean models, second run");

    // Traffic resumes without a reset
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = agents[port].has_read;
      agents[port].random_writes = agents[port].has_write;
    end
    wait_cycles(1500);
    finish_run(10000);
  endtask

  // BIST MODE OFF THE CLOCK EDGE
  // bist_mode may come from another clock, so each change lands at some point
  // inside a clk cycle; the bounds count from the first rising edge that sees
  // the new value. The start shows as bist_done falling, so it is measured on
  // runs after the first. A simulator shows the protocol and the bounds here,
  // never metastability.
  task automatic bist_off_edge(input real rise_fraction, input real fall_fraction, input bit from_test_clk,
                               input string what);
    longint rise_edge;
    longint fall_edge;
    longint closed_at = -1;
    longint started_at = -1;
    longint done_at = -1;
    longint opened_at = -1;
    bit done_before;
    transfer after;
    done_before = bist_done;
    if (from_test_clk)
      @(posedge test_clk);
    else
      @(posedge clk);
    #(period_ns * rise_fraction);
    bist_mode = 1'b1;
    @(posedge clk);
    rise_edge = cycle;

    // Each sample at a quarter period after edge k shows what edge k + 1 sees
    #(period_ns / 4.0);
    while (done_at < 0 && cycle < rise_edge + BIST_CYCLE_LIMIT + 8) begin
      if (closed_at < 0 && !any_port_open())
        closed_at = cycle + 1;
      if (done_before && started_at < 0 && !bist_done)
        started_at = cycle + 1;
      if ((started_at >= 0 || !done_before) && bist_done)
        done_at = cycle + 1;
      @(posedge clk);
      #(period_ns / 4.0);
    end
    if (closed_at < 0 || closed_at > rise_edge + BIST_CLOSE_LIMIT)
      fail($sformatf("%s: ports closed at edge %0d, bist_mode high from edge %0d", what, closed_at, rise_edge));
    if (done_before && (started_at < 0 || started_at > rise_edge + BIST_START_LIMIT))
      fail($sformatf("%s: bist_done cleared by the start at edge %0d, bist_mode high from edge %0d", what,
                     started_at, rise_edge));
    if (done_at < 0 || done_at > rise_edge + BIST_CYCLE_LIMIT)
      fail($sformatf("%s: bist_done at edge %0d, bist_mode high from edge %0d", what, done_at, rise_edge));
    if (bist_fail)
      fail($sformatf("%s: bist_fail with clean models", what));
    if (closed_at >= 0 && any_port_open())
      fail($sformatf("%s: a port open in BIST mode", what));

    wait_cycles(5);
    if (from_test_clk)
      @(posedge test_clk);
    else
      @(posedge clk);
    #(period_ns * fall_fraction);
    bist_mode = 1'b0;
    @(posedge clk);
    fall_edge = cycle;
    #(period_ns / 4.0);
    while (opened_at < 0 && cycle < fall_edge + 40) begin
      if (any_port_open())
        opened_at = cycle + 1;
      else begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
    end
    if (opened_at < 0 || opened_at > fall_edge + BIST_OPEN_LIMIT)
      fail($sformatf("%s: ports open at edge %0d, bist_mode low from edge %0d", what, opened_at, fall_edge));
    if (!bist_done || bist_fail)
      fail($sformatf("%s: result did not hold after bist_mode fell", what));
    note($sformatf("%s: bist_mode high at edge %0d, ports closed at +%0d, start %s, bist_done at +%0d; low at edge %0d, ports open at +%0d",
                   what, rise_edge, closed_at - rise_edge,
                   done_before ? $sformatf("at +%0d", started_at - rise_edge) : "not seen in a first run",
                   done_at - rise_edge, fall_edge, opened_at - fall_edge));
    after = read_at(10, place(10, 'hF20, 0, int'(fall_edge % 2)), 7, 4'd2);
    wait_done(after, 2000, {what, ": read after the BIST run"});
  endtask

  task automatic test_bist_async();
    transfer item;
    for (int port = 0; port < PORTS; port++)
      if (agents[port].has_write)
        item = write_at(port, place(port, 'hF30, 0, port % 2), 31, 4'd0, 1);
    wait_cycles(1000);
    drain(3000);
    bist_off_edge(0.25, 0.75, 0, "bist_mode 0.29 ns after an edge, falling 0.88 ns after one");
    bist_off_edge(0.6, 0.1, 0, "bist_mode 0.71 ns after an edge, falling 0.12 ns after one");
    bist_off_edge(0.05, 0.5, 1, "bist_mode from test_clk edges");
    bist_off_edge(0.95, 0.95, 0, "bist_mode 1.12 ns after an edge, falling the same");

    // Traffic resumes without a reset
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = agents[port].has_read;
      agents[port].random_writes = agents[port].has_write;
    end
    wait_cycles(1500);
    finish_run(10000);
  endtask

  // One fault at a time in every macro of one kind: rows 64 and up exist only in
  // the register files, bits 64 and up only in the RAMs.
  typedef struct {
    sram_fault_pkg::fault_kind_t kind;
    int row;
    int bit_index;
    int aggressor_row;
    int aggressor_bit;
    bit rising;
    bit value;
    logic [15:0] macros;
    string name;
  } fault_case_t;

  task automatic test_bist_faults();
    fault_case_t cases[$];
    cases.push_back('{sram_fault_pkg::FAULT_STUCK_AT_0, 77, 13, 0, 0, 1, 0, 16'h0FF0, "register file stuck-at 0"});
    cases.push_back('{sram_fault_pkg::FAULT_TRANSITION_UP, 64, 0, 0, 0, 1, 0, 16'h0FF0, "register file rising transition"});
    cases.push_back('{sram_fault_pkg::FAULT_COUPLING_INVERT, 90, 5, 70, 5, 1, 0, 16'h0FF0,
                      "register file inverting coupling, aggressor below"});
    cases.push_back('{sram_fault_pkg::FAULT_COUPLING_FORCE, 66, 9, 120, 9, 0, 1, 16'h0FF0,
                      "register file idempotent coupling, aggressor above"});
    cases.push_back('{sram_fault_pkg::FAULT_STUCK_AT_1, 63, 255, 0, 0, 1, 0, 16'hF000, "RAM stuck-at 1"});
    cases.push_back('{sram_fault_pkg::FAULT_TRANSITION_DOWN, 40, 100, 0, 0, 1, 0, 16'hF000, "RAM falling transition"});
    cases.push_back('{sram_fault_pkg::FAULT_COUPLING_INVERT, 20, 71, 20, 70, 1, 0, 16'hF000,
                      "RAM inverting coupling inside one word"});
    cases.push_back('{sram_fault_pkg::FAULT_COUPLING_FORCE, 50, 90, 10, 90, 1, 0, 16'hF000,
                      "RAM idempotent coupling, aggressor below"});
    drain(3000);
    bist_run(16'h0000, "clean models");
    foreach (cases[index]) begin
      sram_fault_pkg::fault_instance = "madeleine_tb.dut";
      sram_fault_pkg::fault_row = cases[index].row;
      sram_fault_pkg::fault_bit = cases[index].bit_index;
      sram_fault_pkg::aggressor_row = cases[index].aggressor_row;
      sram_fault_pkg::aggressor_bit = cases[index].aggressor_bit;
      sram_fault_pkg::aggressor_rising = cases[index].rising;
      sram_fault_pkg::coupling_value = cases[index].value;
      sram_fault_pkg::fault_hits = 0;
      sram_fault_pkg::fault_kind = cases[index].kind;
      bist_run(cases[index].macros, cases[index].name);
      if (sram_fault_pkg::fault_hits == 0)
        fail($sformatf("%s: the BIST never excited the fault", cases[index].name));
      sram_fault_pkg::fault_kind = sram_fault_pkg::FAULT_NONE;
    end
    finish_run(10000);
  endtask

  // SHIFT-MODE OUTPUT TIMING
  // In shift every group clock is its shift phase, made from test_clk, so each
  // output register changes only at a rising edge of test_clk, never with clk.
  logic    shift_watch = 1'b0;
  int      shift_changes = 0;
  realtime last_test_edge = 0.0;
  logic [69:0] watched_outputs;

  always @(posedge test_clk)
    last_test_edge = $realtime;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      watched_outputs[port] = media_arready[port];
      watched_outputs[12 + port] = media_awready[port];
      watched_outputs[24 + port] = media_wready[port];
      watched_outputs[36 + port] = media_rvalid[port];
      watched_outputs[48 + port] = media_bvalid[port];
    end
    watched_outputs[69:60] = {mem0_arvalid, mem0_awvalid, mem0_wvalid, mem0_rready, mem0_bready,
                              mem1_arvalid, mem1_awvalid, mem1_wvalid, mem1_rready, mem1_bready};
  end

  always @(watched_outputs)
    if (shift_watch) begin
      shift_changes++;
      if ($realtime != last_test_edge)
        fail($sformatf("in shift, outputs changed to %h at %0.3f ns, not at a test_clk edge (last at %0.3f ns)",
                       watched_outputs, $realtime, last_test_edge));
    end

  // STOPPED PHASES
  // Eight test_clk cycles after test_rst_n falls every phase is low, so no group
  // clock has an edge and no output moves, whatever the mode pins and resets do.
  logic phases_stopped = 1'b0;

  always @(watched_outputs)
    if (phases_stopped)
      fail($sformatf("outputs changed to %h at %0.3f ns while the shift phases were stopped", watched_outputs,
                     $realtime));

  function automatic int readies_high();
    int count = 0;
    for (int port = 0; port < PORTS; port++)
      count += int'(media_arready[port] === 1'b1) + int'(media_awready[port] === 1'b1);
    return count;
  endfunction

  // TEST RESET AND CONFIGURATION REGISTERS
  task automatic check_registers();
    transfer item;
    int base;
    int missing[8] = '{'h50, 'h60, 'hB0, 'hF0, 'hC20, 'hD00, 'hFF0, 'hFFF0};
    for (int port = 0; port < 8; port++) begin
      base = port * 'h100;
      config_check(base + REG_CTRL, 32'd1, 32'hFFFF_FFFF);
      config_check(base + REG_LINE_TIME, 32'd12593, 32'hFFFF_FFFF);
      config_check(base + REG_DEPTH, 32'd4, 32'hFFFF_FFFF);
      config_check(base + REG_THRESHOLD, 32'd2000, 32'hFFFF_FFFF);
      config_check(base + REG_LINE_BYTES, 32'd7680, 32'hFFFF_FFFF);
      config_check(base + REG_MISSES, 32'd0, 32'hFFFF_FFFF);
      config_check(base + REG_OCCUPANCY, 32'd0, 32'hFFFF_FFFF);
    end
    for (int port = 8; port < 12; port++) begin
      base = port * 'h100;
      config_write(base + REG_LINE_TIME, 32'hFFFF_FFFF);
      config_check(base + REG_CTRL, 32'd0, 32'hFFFF_FFFF);
      config_check(base + REG_LINE_TIME, 32'd0, 32'hFFFF_FFFF);
      config_check(base + REG_SLACK, 32'd0, 32'hFFFF_FFFF);
      config_check(base + REG_OCCUPANCY, 32'd0, 32'hFFFF_FFFF);
    end
    config_check(REG_ID, 32'h4D41_5242, 32'hFFFF_FFFF);
    config_check(REG_BIST, 32'd0, 32'hFFFF_FFFF);
    foreach (missing[index]) begin
      config_write(missing[index], 32'hFFFF_FFFF);
      config_check(missing[index], 32'd0, 32'hFFFF_FFFF);
    end

    // Field widths, read-only registers and write strobes on disp1
    config_write('h100 + REG_CTRL, 32'hFFFF_FFFF);
    config_check('h100 + REG_CTRL, 32'd1, 32'hFFFF_FFFF);
    config_write('h100 + REG_LINE_TIME, 32'hABCD_1234);
    config_check('h100 + REG_LINE_TIME, 32'h0000_1234, 32'hFFFF_FFFF);
    config_write('h100 + REG_DEPTH, 32'hFFFF_FFF7);
    config_check('h100 + REG_DEPTH, 32'h0000_0007, 32'hFFFF_FFFF);
    config_write('h100 + REG_THRESHOLD, 32'hFFFF_8001);
    config_check('h100 + REG_THRESHOLD, 32'h0000_8001, 32'hFFFF_FFFF);
    config_write('h100 + REG_LINE_BYTES, 32'h0000_1237);
    config_check('h100 + REG_LINE_BYTES, 32'h0000_1230, 32'hFFFF_FFFF);
    config_write('h100 + REG_MISSES, 32'h0000_00FF);
    config_check('h100 + REG_MISSES, 32'd0, 32'hFFFF_FFFF);
    config_write(REG_ID, 32'd0);
    config_check(REG_ID, 32'h4D41_5242, 32'hFFFF_FFFF);
    item = new(8, 1, CONFIG_BASE + 40'('h100 + REG_LINE_TIME), 0, 4'd1);
    item.data.push_back({96'd0, 32'h0000_5678});
    item.strobe.push_back(16'h0001);
    agents[8].write_queue.push_back(item);
    wait_done(item, 2000, "configuration write with one strobe");
    config_check('h100 + REG_LINE_TIME, 32'h0000_1278, 32'hFFFF_FFFF);

    // Bursts: each beat is the register at its own beat address
    item = new(8, 1, CONFIG_BASE + 40'('h200 + REG_LINE_TIME), 2, 4'd2);
    item.data = '{{96'd0, 32'd3000}, {96'd0, 32'd9}, {96'd0, 32'hFFFF_FC18}};
    item.strobe = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
    agents[8].write_queue.push_back(item);
    wait_done(item, 2000, "configuration burst write");
    item = new(8, 0, CONFIG_BASE + 40'('h200 + REG_CTRL), 4, 4'd3);
    item.data = '{{96'd0, 32'd1}, {96'd0, 32'd3000}, {96'd0, 32'd9}, {96'd0, 32'h0000_FC18}, {96'd0, 32'd7680}};
    agents[8].read_queue.push_back(item);
    wait_done(item, 2000, "configuration burst read");
  endtask

  task automatic pulse_test_reset(input real offset, input int high_cycles);
    @(posedge test_clk);
    #(offset);
    test_rst_n = 1'b1;
    repeat (high_cycles)
      @(posedge test_clk);
    #(offset);
    test_rst_n = 1'b0;
    repeat (10)
      @(posedge test_clk);
  endtask

  task automatic test_test_reset();
    transfer item;
    real offsets[4] = '{0.2, 0.9, 1.4, 2.3};

    // test_rst_n in func mode during traffic: no effect at any port
    config_write(2 * 'h100 + REG_LINE_TIME, 32'd4321);
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = agents[port].has_read;
      agents[port].random_writes = agents[port].has_write;
      agents[port].max_reads = 4;
      agents[port].max_writes = 4;
    end
    foreach (offsets[index])
      pulse_test_reset(offsets[index], 4 * (index + 2) - 2);
    config_check(2 * 'h100 + REG_LINE_TIME, 32'd4321, 32'hFFFF_FFFF);
    drain(5000);

    // and in bist mode
    fork
      bist_run(16'h0000, "BIST with test_rst_n pulses");
      begin
        wait_cycles(100);
        foreach (offsets[index])
          pulse_test_reset(offsets[index], 4 * (index + 1) - 2);
      end
    join

    // The test protocol: shift and capture sets with test_rst_n edges at several
    // offsets from test_clk, then back to func through por_n. Scan is stitched in
    // layout, so in test mode scan_out is 0 in the RTL and carries the chains in a
    // netlist; the chains are checked in the netlist scan simulation, and scan_out
    // outside test mode by the checker beside the run selection.
    run_masters = 1'b0;
    checkers_armed = 1'b0;
    fabric_reset = 1'b1;
    u_fabric0.check_ready = 0;
    u_fabric1.check_ready = 0;
    repeat (10)
      @(posedge test_clk);
    clk_hold = 1'b1;
    repeat (2)
      @(posedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = {$urandom, $urandom};
    repeat (4)
      @(posedge test_clk);
    clk_hold = 1'b0;
    // por_n, an ordinary pattern input in test mode, resets the core during one
    // shift and releases it during the next, so the readies and valids of the
    // ports change on the shift phases while clk keeps running
    shift_watch = 1'b1;
    shift_changes = 0;
    foreach (offsets[index]) begin
      fork
        pulse_test_reset(offsets[index], 4 * 5 - 2);
        if (index == 1 || index == 2) begin
          repeat (6)
            @(posedge test_clk);
          #0.3;
          por_n = (index == 2);
        end
      join
      scan_in = {$urandom, $urandom};
    end
    shift_watch = 1'b0;
    if (shift_changes == 0)
      fail("no output changed in shift mode, so its timing went unchecked");
    note($sformatf("%0d output changes in shift mode, each at a test_clk edge", shift_changes));
    scan_en = 1'b0;
    repeat (4)
      @(posedge test_clk);
    pulse_test_reset(offsets[1], 2);

    // Captures that reset the core and then open its ports. A netlist's flops
    // hold shifted data here, so the readies are known only after these.
    por_n = 1'b0;
    pulse_test_reset(offsets[0], 2);
    por_n = 1'b1;
    pulse_test_reset(offsets[0], 4 * 3 - 2);

    // A release one cycle short, as when its rising edge is taken a cycle late,
    // still gives one whole set: the capture with por_n low closes every port
    if (readies_high() == 0)
      fail("no media ready high before the short capture, so it went unchecked");
    por_n = 1'b0;
    pulse_test_reset(offsets[3], 1);
    if (readies_high() != 0)
      fail($sformatf("%0d media readies still high after a capture with por_n low from a release of one cycle",
                     readies_high()));

    // With the phases stopped, releasing por_n and raising scan_en give no clock
    // edge, although the next edge of any group would open its ports
    phases_stopped = 1'b1;
    #0.7;
    por_n = 1'b1;
    repeat (4)
      @(posedge test_clk);
    #0.7;
    scan_en = 1'b1;
    repeat (4)
      @(posedge test_clk);
    phases_stopped = 1'b0;
    pulse_test_reset(offsets[2], 4 * 3 - 2);
    clk_hold = 1'b1;
    repeat (2)
      @(posedge test_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4)
      @(posedge test_clk);
    clk_hold = 1'b0;
    por_n = 1'b0;
    wait_cycles(16);
    por_n = 1'b1;
    fabric_reset = 1'b0;
    checkers_clear = 1'b1;
    @(posedge clk);
    checkers_clear = 1'b0;
    checkers_armed = 1'b1;
    run_masters = 1'b1;
    u_fabric0.check_ready = 1;
    u_fabric1.check_ready = 1;
    configuration_reset();
    wait_cycles(10);

    // Configuration registers after por_n, then traffic
    check_registers();
    for (int port = 0; port < PORTS; port++) begin
      agents[port].random_reads = agents[port].has_read;
      agents[port].random_writes = agents[port].has_write;
    end
    wait_cycles(1500);
    finish_run(10000);
  endtask

  // BEST-EFFORT STREAMS
  // A be port's reads and writes are independent streams, so either kind must
  // reach its channel while the port's head of the other kind cannot compete.
  localparam int STREAM_LIMIT = 3000;

  task automatic stream_reads_served(ref transfer reads[$], input string what);
    int waited = 0;
    int left = reads.size();
    while (left > 0 && waited < STREAM_LIMIT) begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (reads[index])
        left += int'(!reads[index].done);
    end
    if (left > 0) begin
      fail($sformatf("%s: %0d of %0d accesses not served within %0d cycles", what, left, reads.size(), STREAM_LIMIT));
      show_pins();
    end else
      note($sformatf("%s: %0d accesses served in %0d cycles", what, reads.size(), waited));
  endtask

  task automatic test_be_streams();
    transfer writes[$];
    transfer reads[$];
    transfer held;

    // Case A: be2 and be3 hold back W with eight AWs each on mem1, which takes
    // the 14 slots that best-effort writes may hold. be1's write to mem1 then
    // waits for a slot, and its reads to mem0 must not wait with it.
    agents[10].wvalid_percent = 0;
    agents[11].wvalid_percent = 0;
    for (int port = 10; port < 12; port++)
      for (int burst = 0; burst < 8; burst++) begin
        held = write_at(port, place(port, 'hE00, 64 * burst, 1), 3, 4'(burst % 4), 1);
        held.bypass_locks = 1;
        writes.push_back(held);
      end
    wait_cycles(300);
    held = write_at(9, place(9, 'hE00, 0, 1), 3, 4'd0, 1);
    writes.push_back(held);
    wait_cycles(50);
    for (int burst = 0; burst < 6; burst++)
      reads.push_back(read_at(9, place(9, 'hE10, 256 * burst, 0), 15, 4'(burst % 4)));
    stream_reads_served(reads, "be1 read behind a write waiting for a mem1 slot");
    if (held.done)
      fail("be1 write finished while be2 and be3 held 14 slots of mem1");
    agents[10].wvalid_percent = 100;
    agents[11].wvalid_percent = 100;
    wait_all(reads, 2000, "be1 read");
    wait_all(writes, 2000, "write of case A");

    // Case B: a copy engine. be1 queues ten writes on mem1 and gives their data
    // only once its reads on mem0 have returned. Eight writes take the port's
    // whole write tracker, and its reads must still be presented.
    writes.delete();
    reads.delete();
    agents[9].wvalid_percent = 0;
    for (int burst = 0; burst < 10; burst++)
      writes.push_back(write_at(9, place(9, 'hE20, 256 * burst, 1), 15, 4'(burst % 4), 1));
    wait_cycles(100);
    for (int burst = 0; burst < 4; burst++)
      reads.push_back(read_at(9, place(9, 'hE30, 256 * burst, 0), 15, 4'(burst % 4)));
    stream_reads_served(reads, "be1 read behind eight writes waiting for their data");
    agents[9].wvalid_percent = 100;
    wait_all(reads, 2000, "be1 read");
    wait_all(writes, 2000, "write of case B");

    // Case C: the copy engine on be0, with a configuration write queued behind its
    // eight writes. The configuration write waits for room in the full write
    // tracker, and be0's reads must still be presented; then every write ends.
    writes.delete();
    reads.delete();
    agents[8].wvalid_percent = 0;
    for (int burst = 0; burst < 8; burst++)
      writes.push_back(write_at(8, place(8, 'hE60, 256 * burst, 1), 15, 4'(burst % 4), 1));
    wait_cycles(100);
    held = new(8, 1, CONFIG_BASE + 40'(2 * 'h100 + REG_THRESHOLD), 0, 4'd5);
    held.data.push_back({96'd0, 16'd0, threshold[2]});
    held.strobe.push_back(16'hFFFF);
    agents[8].write_queue.push_back(held);
    writes.push_back(held);
    wait_cycles(50);
    for (int burst = 0; burst < 4; burst++)
      reads.push_back(read_at(8, place(8, 'hE70, 256 * burst, 0), 15, 4'(burst % 4)));
    stream_reads_served(reads, "be0 read behind a configuration write waiting for its write tracker");
    agents[8].wvalid_percent = 100;
    wait_all(reads, 2000, "be0 read");
    wait_all(writes, 2000, "write of case C");

    // Case D, the reverse: be0 holds rready low with eight reads, which fill its
    // read tracker, and a configuration read waits behind them. be0's writes must
    // still be presented and end.
    writes.delete();
    reads.delete();
    agents[8].hold_rready_low = 1;
    for (int burst = 0; burst < 8; burst++)
      reads.push_back(read_at(8, place(8, 'hE80, 256 * burst, 0), 15, 4'(burst % 4)));
    wait_cycles(100);
    held = new(8, 0, CONFIG_BASE + 40'(REG_ID), 0, 4'd5);
    held.data.push_back({96'd0, 32'h4D41_5242});
    agents[8].read_queue.push_back(held);
    reads.push_back(held);
    wait_cycles(50);
    for (int burst = 0; burst < 4; burst++)
      writes.push_back(write_at(8, place(8, 'hE90, 256 * burst, 1), 15, 4'(burst % 4), 1));
    stream_reads_served(writes, "be0 write behind a configuration read waiting for its read tracker");
    agents[8].hold_rready_low = 0;
    wait_all(reads, 2000, "be0 read of case D");
    wait_all(writes, 2000, "write of case D");
    finish_run(5000);
  endtask

  // RUN SELECTION
  // Each run is its own process, which keeps the generated code of one run apart
  // from the others.
  string test_name = "workload";
  logic started = 1'b0;

  // Scan outputs are low whenever test_mode is: the RTL ties them low, and the
  // layout gates each chain's output with test_mode.
  always @(posedge clk)
    if (started && !test_mode && scan_out !== '0)
      fail("scan_out not 0 outside test mode");

  initial begin
    int seed;
    create_agents();
    configuration_reset();
    void'($value$plusargs("errors=%d", report_limit));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, clock period %0.3f ns", test_name, period_ns));
    if (test_name != "reset_power")
      power_on();
    started = 1'b1;
    if (!(test_name inside {"workload", "read_full", "write_full", "latency_preempt", "bursts", "ordering", "slack",
                            "reset_core", "reset_power", "bist", "bist_faults", "test_reset"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run(0);
    end
  end

  // The design's assertions hold from the first core reset on. From a random start state the
  // registers before that reset may hold any value.
  initial begin
    $assertoff;
    wait (checkers_armed);
    $asserton;
  end

  initial begin
    wait (started);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (started);
    if (test_name == "read_full")
      test_read_full();
  end

  initial begin
    wait (started);
    if (test_name == "write_full") begin
      parts_left = 2;
      test_write_full();
      test_camera_writes(0, "camera_write_beats_pct", "whole strobes");
      test_camera_writes(2, "camera_strobe_write_beats_pct", "random strobes");
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency_preempt") begin
      parts_left = 2;
      test_latency_preempt();
      test_preempt_pair();
      test_preempt_cameras();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bursts") begin
      parts_left = 1;
      test_bursts();
      test_rresp_beats();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ordering") begin
      parts_left = 1;
      test_ordering();
      test_be_streams();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slack")
      test_slack();
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      parts_left = 1;
      test_reset_core();
      test_reset_writes();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_power")
      test_reset_power();
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      parts_left = 1;
      test_bist();
      test_bist_async();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_faults")
      test_bist_faults();
  end

  initial begin
    wait (started);
    if (test_name == "test_reset")
      test_test_reset();
  end

endmodule
