// Top level of the frame-deadline memory arbiter.
module madeleine_arb
  import madeleine_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int SCAN_CHAINS = 64
) (
  // CLOCKS, RESETS AND TEST
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   por_n,
  input  logic                   test_clk,
  input  logic                   test_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   bist_mode,
  output logic                   bist_done,
  output logic                   bist_fail,

  // DISPLAY PORTS
  input  logic           disp0_arvalid,
  output logic           disp0_arready,
  input  logic [39:0]    disp0_araddr,
  input  logic [3:0]     disp0_arid,
  input  logic [7:0]     disp0_arlen,
  input  logic [2:0]     disp0_arsize,
  input  logic [1:0]     disp0_arburst,
  output logic           disp0_rvalid,
  input  logic           disp0_rready,
  output logic [127:0]   disp0_rdata,
  output logic [3:0]     disp0_rid,
  output logic [1:0]     disp0_rresp,
  output logic           disp0_rlast,
  input  logic [11:0]    disp0_line,
  input  logic [15:0]    disp0_pixel,

  input  logic           disp1_arvalid,
  output logic           disp1_arready,
  input  logic [39:0]    disp1_araddr,
  input  logic [3:0]     disp1_arid,
  input  logic [7:0]     disp1_arlen,
  input  logic [2:0]     disp1_arsize,
  input  logic [1:0]     disp1_arburst,
  output logic           disp1_rvalid,
  input  logic           disp1_rready,
  output logic [127:0]   disp1_rdata,
  output logic [3:0]     disp1_rid,
  output logic [1:0]     disp1_rresp,
  output logic           disp1_rlast,
  input  logic [11:0]    disp1_line,
  input  logic [15:0]    disp1_pixel,

  input  logic           disp2_arvalid,
  output logic           disp2_arready,
  input  logic [39:0]    disp2_araddr,
  input  logic [3:0]     disp2_arid,
  input  logic [7:0]     disp2_arlen,
  input  logic [2:0]     disp2_arsize,
  input  logic [1:0]     disp2_arburst,
  output logic           disp2_rvalid,
  input  logic           disp2_rready,
  output logic [127:0]   disp2_rdata,
  output logic [3:0]     disp2_rid,
  output logic [1:0]     disp2_rresp,
  output logic           disp2_rlast,
  input  logic [11:0]    disp2_line,
  input  logic [15:0]    disp2_pixel,

  input  logic           disp3_arvalid,
  output logic           disp3_arready,
  input  logic [39:0]    disp3_araddr,
  input  logic [3:0]     disp3_arid,
  input  logic [7:0]     disp3_arlen,
  input  logic [2:0]     disp3_arsize,
  input  logic [1:0]     disp3_arburst,
  output logic           disp3_rvalid,
  input  logic           disp3_rready,
  output logic [127:0]   disp3_rdata,
  output logic [3:0]     disp3_rid,
  output logic [1:0]     disp3_rresp,
  output logic           disp3_rlast,
  input  logic [11:0]    disp3_line,
  input  logic [15:0]    disp3_pixel,

  // CAMERA PORTS
  input  logic           cam0_awvalid,
  output logic           cam0_awready,
  input  logic [39:0]    cam0_awaddr,
  input  logic [3:0]     cam0_awid,
  input  logic [7:0]     cam0_awlen,
  input  logic [2:0]     cam0_awsize,
  input  logic [1:0]     cam0_awburst,
  input  logic           cam0_wvalid,
  output logic           cam0_wready,
  input  logic [127:0]   cam0_wdata,
  input  logic [15:0]    cam0_wstrb,
  input  logic           cam0_wlast,
  output logic           cam0_bvalid,
  input  logic           cam0_bready,
  output logic [3:0]     cam0_bid,
  output logic [1:0]     cam0_bresp,
  input  logic [11:0]    cam0_line,
  input  logic [15:0]    cam0_pixel,

  input  logic           cam1_awvalid,
  output logic           cam1_awready,
  input  logic [39:0]    cam1_awaddr,
  input  logic [3:0]     cam1_awid,
  input  logic [7:0]     cam1_awlen,
  input  logic [2:0]     cam1_awsize,
  input  logic [1:0]     cam1_awburst,
  input  logic           cam1_wvalid,
  output logic           cam1_wready,
  input  logic [127:0]   cam1_wdata,
  input  logic [15:0]    cam1_wstrb,
  input  logic           cam1_wlast,
  output logic           cam1_bvalid,
  input  logic           cam1_bready,
  output logic [3:0]     cam1_bid,
  output logic [1:0]     cam1_bresp,
  input  logic [11:0]    cam1_line,
  input  logic [15:0]    cam1_pixel,

  input  logic           cam2_awvalid,
  output logic           cam2_awready,
  input  logic [39:0]    cam2_awaddr,
  input  logic [3:0]     cam2_awid,
  input  logic [7:0]     cam2_awlen,
  input  logic [2:0]     cam2_awsize,
  input  logic [1:0]     cam2_awburst,
  input  logic           cam2_wvalid,
  output logic           cam2_wready,
  input  logic [127:0]   cam2_wdata,
  input  logic [15:0]    cam2_wstrb,
  input  logic           cam2_wlast,
  output logic           cam2_bvalid,
  input  logic           cam2_bready,
  output logic [3:0]     cam2_bid,
  output logic [1:0]     cam2_bresp,
  input  logic [11:0]    cam2_line,
  input  logic [15:0]    cam2_pixel,

  input  logic           cam3_awvalid,
  output logic           cam3_awready,
  input  logic [39:0]    cam3_awaddr,
  input  logic [3:0]     cam3_awid,
  input  logic [7:0]     cam3_awlen,
  input  logic [2:0]     cam3_awsize,
  input  logic [1:0]     cam3_awburst,
  input  logic           cam3_wvalid,
  output logic           cam3_wready,
  input  logic [127:0]   cam3_wdata,
  input  logic [15:0]    cam3_wstrb,
  input  logic           cam3_wlast,
  output logic           cam3_bvalid,
  input  logic           cam3_bready,
  output logic [3:0]     cam3_bid,
  output logic [1:0]     cam3_bresp,
  input  logic [11:0]    cam3_line,
  input  logic [15:0]    cam3_pixel,

  // BEST-EFFORT PORTS
  input  logic           be0_arvalid,
  output logic           be0_arready,
  input  logic [39:0]    be0_araddr,
  input  logic [3:0]     be0_arid,
  input  logic [7:0]     be0_arlen,
  input  logic [2:0]     be0_arsize,
  input  logic [1:0]     be0_arburst,
  output logic           be0_rvalid,
  input  logic           be0_rready,
  output logic [127:0]   be0_rdata,
  output logic [3:0]     be0_rid,
  output logic [1:0]     be0_rresp,
  output logic           be0_rlast,
  input  logic           be0_awvalid,
  output logic           be0_awready,
  input  logic [39:0]    be0_awaddr,
  input  logic [3:0]     be0_awid,
  input  logic [7:0]     be0_awlen,
  input  logic [2:0]     be0_awsize,
  input  logic [1:0]     be0_awburst,
  input  logic           be0_wvalid,
  output logic           be0_wready,
  input  logic [127:0]   be0_wdata,
  input  logic [15:0]    be0_wstrb,
  input  logic           be0_wlast,
  output logic           be0_bvalid,
  input  logic           be0_bready,
  output logic [3:0]     be0_bid,
  output logic [1:0]     be0_bresp,

  input  logic           be1_arvalid,
  output logic           be1_arready,
  input  logic [39:0]    be1_araddr,
  input  logic [3:0]     be1_arid,
  input  logic [7:0]     be1_arlen,
  input  logic [2:0]     be1_arsize,
  input  logic [1:0]     be1_arburst,
  output logic           be1_rvalid,
  input  logic           be1_rready,
  output logic [127:0]   be1_rdata,
  output logic [3:0]     be1_rid,
  output logic [1:0]     be1_rresp,
  output logic           be1_rlast,
  input  logic           be1_awvalid,
  output logic           be1_awready,
  input  logic [39:0]    be1_awaddr,
  input  logic [3:0]     be1_awid,
  input  logic [7:0]     be1_awlen,
  input  logic [2:0]     be1_awsize,
  input  logic [1:0]     be1_awburst,
  input  logic           be1_wvalid,
  output logic           be1_wready,
  input  logic [127:0]   be1_wdata,
  input  logic [15:0]    be1_wstrb,
  input  logic           be1_wlast,
  output logic           be1_bvalid,
  input  logic           be1_bready,
  output logic [3:0]     be1_bid,
  output logic [1:0]     be1_bresp,

  input  logic           be2_arvalid,
  output logic           be2_arready,
  input  logic [39:0]    be2_araddr,
  input  logic [3:0]     be2_arid,
  input  logic [7:0]     be2_arlen,
  input  logic [2:0]     be2_arsize,
  input  logic [1:0]     be2_arburst,
  output logic           be2_rvalid,
  input  logic           be2_rready,
  output logic [127:0]   be2_rdata,
  output logic [3:0]     be2_rid,
  output logic [1:0]     be2_rresp,
  output logic           be2_rlast,
  input  logic           be2_awvalid,
  output logic           be2_awready,
  input  logic [39:0]    be2_awaddr,
  input  logic [3:0]     be2_awid,
  input  logic [7:0]     be2_awlen,
  input  logic [2:0]     be2_awsize,
  input  logic [1:0]     be2_awburst,
  input  logic           be2_wvalid,
  output logic           be2_wready,
  input  logic [127:0]   be2_wdata,
  input  logic [15:0]    be2_wstrb,
  input  logic           be2_wlast,
  output logic           be2_bvalid,
  input  logic           be2_bready,
  output logic [3:0]     be2_bid,
  output logic [1:0]     be2_bresp,

  input  logic           be3_arvalid,
  output logic           be3_arready,
  input  logic [39:0]    be3_araddr,
  input  logic [3:0]     be3_arid,
  input  logic [7:0]     be3_arlen,
  input  logic [2:0]     be3_arsize,
  input  logic [1:0]     be3_arburst,
  output logic           be3_rvalid,
  input  logic           be3_rready,
  output logic [127:0]   be3_rdata,
  output logic [3:0]     be3_rid,
  output logic [1:0]     be3_rresp,
  output logic           be3_rlast,
  input  logic           be3_awvalid,
  output logic           be3_awready,
  input  logic [39:0]    be3_awaddr,
  input  logic [3:0]     be3_awid,
  input  logic [7:0]     be3_awlen,
  input  logic [2:0]     be3_awsize,
  input  logic [1:0]     be3_awburst,
  input  logic           be3_wvalid,
  output logic           be3_wready,
  input  logic [127:0]   be3_wdata,
  input  logic [15:0]    be3_wstrb,
  input  logic           be3_wlast,
  output logic           be3_bvalid,
  input  logic           be3_bready,
  output logic [3:0]     be3_bid,
  output logic [1:0]     be3_bresp,

  // MEMORY PORTS
  output logic           mem0_arvalid,
  input  logic           mem0_arready,
  output logic [39:0]    mem0_araddr,
  output logic [7:0]     mem0_arid,
  output logic [7:0]     mem0_arlen,
  output logic [2:0]     mem0_arsize,
  output logic [1:0]     mem0_arburst,
  input  logic           mem0_rvalid,
  output logic           mem0_rready,
  input  logic [255:0]   mem0_rdata,
  input  logic [7:0]     mem0_rid,
  input  logic [1:0]     mem0_rresp,
  input  logic           mem0_rlast,
  output logic           mem0_awvalid,
  input  logic           mem0_awready,
  output logic [39:0]    mem0_awaddr,
  output logic [7:0]     mem0_awid,
  output logic [7:0]     mem0_awlen,
  output logic [2:0]     mem0_awsize,
  output logic [1:0]     mem0_awburst,
  output logic           mem0_wvalid,
  input  logic           mem0_wready,
  output logic [255:0]   mem0_wdata,
  output logic [31:0]    mem0_wstrb,
  output logic           mem0_wlast,
  input  logic           mem0_bvalid,
  output logic           mem0_bready,
  input  logic [7:0]     mem0_bid,
  input  logic [1:0]     mem0_bresp,

  output logic           mem1_arvalid,
  input  logic           mem1_arready,
  output logic [39:0]    mem1_araddr,
  output logic [7:0]     mem1_arid,
  output logic [7:0]     mem1_arlen,
  output logic [2:0]     mem1_arsize,
  output logic [1:0]     mem1_arburst,
  input  logic           mem1_rvalid,
  output logic           mem1_rready,
  input  logic [255:0]   mem1_rdata,
  input  logic [7:0]     mem1_rid,
  input  logic [1:0]     mem1_rresp,
  input  logic           mem1_rlast,
  output logic           mem1_awvalid,
  input  logic           mem1_awready,
  output logic [39:0]    mem1_awaddr,
  output logic [7:0]     mem1_awid,
  output logic [7:0]     mem1_awlen,
  output logic [2:0]     mem1_awsize,
  output logic [1:0]     mem1_awburst,
  output logic           mem1_wvalid,
  input  logic           mem1_wready,
  output logic [255:0]   mem1_wdata,
  output logic [31:0]    mem1_wstrb,
  output logic           mem1_wlast,
  input  logic           mem1_bvalid,
  output logic           mem1_bready,
  input  logic [7:0]     mem1_bid,
  input  logic [1:0]     mem1_bresp
);

  // Scan chains are stitched in layout, so the scan outputs are tied low here.
  assign scan_out = '0;

  // CLOCKS
  // Each unit takes the group clock of the die quarter that it is planned in.
  logic [3:0] clk_group;

  test_clocks u_test_clocks (
    .clk(clk),
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_group(clk_group)
  );

  // RESET
  localparam int BUSY_COUNT = PORTS + 6;

  logic [3:0] core_reset_q;
  logic port_close;
  logic drain;
  logic memory_hold;
  logic [PORTS-1:0] outstanding;
  logic [1:0] issue_busy;
  logic [1:0] reorder_busy;
  logic [1:0] write_busy;

  reset_control #(
    .BUSY_COUNT(BUSY_COUNT)
  ) u_reset_control (
    .clk(clk_group[1]),
    .por_n(por_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .busy({write_busy, reorder_busy, issue_busy, outstanding}),
    .port_close(port_close),
    .drain(drain),
    .memory_hold(memory_hold),
    .core_reset_q(core_reset_q)
  );

  // ARBITRATION BUSES
  port_req_t [PORTS-1:0] req_head;
  port_req_t [PORTS-1:0] req_next;
  logic [1:0][PORTS-1:0] grant;        // channel, port
  alloc_t [1:0] alloc;

  // READ RESPONSE BUSES
  rsp_head_t [READ_PORTS-1:0] rsp_head;
  logic [READ_PORTS-1:0] r_space_ok;
  rsp_beat_t [1:0][1:0] lane;          // channel, lane
  rsp_beat_t [READ_PORTS-1:0] read_port_beat;

  // WRITE DATA AND RESPONSE BUSES
  w_head_t [WRITE_PORTS-1:0] w_head;
  w_beat_t [WRITE_PORTS-1:0] w_beat;
  logic [1:0][1:0][WRITE_PORTS-1:0] fill_sel;   // channel, lane, write port
  bresp_t [1:0] channel_b;
  bresp_t [WRITE_PORTS-1:0][1:0] write_port_b;

  // CHANNEL INTERNALS
  tag_write_t [1:0] tag_write;
  slot_write_t [1:0] slot_write;
  release_t [1:0][1:0] tag_release;    // channel, lane
  release_t [1:0] slot_release;
  logic [1:0] ar_pop;
  logic [1:0] channel_arvalid;
  logic [1:0] channel_awvalid;
  logic [1:0] channel_wvalid;
  logic [1:0] channel_rready;
  logic [1:0] channel_bready;

  // CONFIGURATION AND STATUS
  // Real-time port index: disp0 to disp3, then cam0 to cam3.
  logic [7:0] port_enable;
  logic [7:0] port_rearm;
  logic [7:0][15:0] line_time;
  logic [7:0][3:0] depth;
  logic [7:0][15:0] threshold;
  logic [7:0][15:0] line_bytes;
  logic [7:0][15:0] slack;
  logic [7:0][15:0] misses;
  logic [7:0] urgent;
  logic [7:0][3:0] realtime_occupancy;
  logic [PORTS-1:0][7:0] occupancy;
  logic [3:0] config_request_valid;   // be0 to be3, only be0 has the window
  logic [3:0] config_request_write;
  logic [3:0][11:0] config_request_offset;
  logic [3:0][31:0] config_request_data;
  logic config_response_valid;
  logic [31:0] config_response_data;

  for (genvar p = 0; p < 8; p++) begin : g_realtime_occupancy
    assign occupancy[p] = {4'd0, realtime_occupancy[p]};
  end

  // MEMORY BIST
  logic bist_select;
  logic bist_rf_read_enable;
  logic [6:0] bist_rf_read_address;
  logic bist_rf_write_enable;
  logic [6:0] bist_rf_write_address;
  logic [63:0] bist_rf_write_data;
  logic [1:0][3:0][63:0] bist_rf_read_data;
  logic bist_ram_enable;
  logic bist_ram_write_enable;
  logic [5:0] bist_ram_address;
  logic [255:0] bist_ram_write_data;
  logic [1:0][1:0][255:0] bist_ram_read_data;
  logic [11:0] bist_macro_fail;

  memory_bist u_memory_bist (
    .clk(clk_group[1]),
    .reset(core_reset_q[1]),
    .bist_mode(bist_mode),
    .bist_select(bist_select),
    .rf_read_enable(bist_rf_read_enable),
    .rf_read_address(bist_rf_read_address),
    .rf_write_enable(bist_rf_write_enable),
    .rf_write_address(bist_rf_write_address),
    .rf_write_data(bist_rf_write_data),
    .rf_read_data(bist_rf_read_data),
    .ram_enable(bist_ram_enable),
    .ram_write_enable(bist_ram_write_enable),
    .ram_address(bist_ram_address),
    .ram_write_data(bist_ram_write_data),
    .ram_read_data(bist_ram_read_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .macro_fail(bist_macro_fail)
  );

  // DISPLAY PORTS
  port_read #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(0)
  ) u_disp0 (
    .clk(clk_group[0]),
    .core_reset(core_reset_q[0]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(disp0_arvalid),
    .arready(disp0_arready),
    .araddr(disp0_araddr),
    .arid(disp0_arid),
    .arlen(disp0_arlen),
    .rvalid(disp0_rvalid),
    .rready(disp0_rready),
    .rdata(disp0_rdata),
    .rid(disp0_rid),
    .rresp(disp0_rresp),
    .rlast(disp0_rlast),
    .line(disp0_line),
    .pixel(disp0_pixel),
    .config_enable(port_enable[0]),
    .config_rearm(port_rearm[0]),
    .config_line_time(line_time[0]),
    .config_depth(depth[0]),
    .config_threshold(threshold[0]),
    .config_line_bytes(line_bytes[0]),
    .slack(slack[0]),
    .misses(misses[0]),
    .occupancy(realtime_occupancy[0]),
    .urgent(urgent[0]),
    .outstanding(outstanding[0]),
    .req_head(req_head[0]),
    .req_next(req_next[0]),
    .grant({grant[1][0], grant[0][0]}),
    .alloc(alloc),
    .rsp_head(rsp_head[0]),
    .rsp_beat(read_port_beat[0]),
    .r_space_ok(r_space_ok[0])
  );

  port_read #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(1)
  ) u_disp1 (
    .clk(clk_group[0]),
    .core_reset(core_reset_q[0]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(disp1_arvalid),
    .arready(disp1_arready),
    .araddr(disp1_araddr),
    .arid(disp1_arid),
    .arlen(disp1_arlen),
    .rvalid(disp1_rvalid),
    .rready(disp1_rready),
    .rdata(disp1_rdata),
    .rid(disp1_rid),
    .rresp(disp1_rresp),
    .rlast(disp1_rlast),
    .line(disp1_line),
    .pixel(disp1_pixel),
    .config_enable(port_enable[1]),
    .config_rearm(port_rearm[1]),
    .config_line_time(line_time[1]),
    .config_depth(depth[1]),
    .config_threshold(threshold[1]),
    .config_line_bytes(line_bytes[1]),
    .slack(slack[1]),
    .misses(misses[1]),
    .occupancy(realtime_occupancy[1]),
    .urgent(urgent[1]),
    .outstanding(outstanding[1]),
    .req_head(req_head[1]),
    .req_next(req_next[1]),
    .grant({grant[1][1], grant[0][1]}),
    .alloc(alloc),
    .rsp_head(rsp_head[1]),
    .rsp_beat(read_port_beat[1]),
    .r_space_ok(r_space_ok[1])
  );

  port_read #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(2)
  ) u_disp2 (
    .clk(clk_group[0]),
    .core_reset(core_reset_q[0]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(disp2_arvalid),
    .arready(disp2_arready),
    .araddr(disp2_araddr),
    .arid(disp2_arid),
    .arlen(disp2_arlen),
    .rvalid(disp2_rvalid),
    .rready(disp2_rready),
    .rdata(disp2_rdata),
    .rid(disp2_rid),
    .rresp(disp2_rresp),
    .rlast(disp2_rlast),
    .line(disp2_line),
    .pixel(disp2_pixel),
    .config_enable(port_enable[2]),
    .config_rearm(port_rearm[2]),
    .config_line_time(line_time[2]),
    .config_depth(depth[2]),
    .config_threshold(threshold[2]),
    .config_line_bytes(line_bytes[2]),
    .slack(slack[2]),
    .misses(misses[2]),
    .occupancy(realtime_occupancy[2]),
    .urgent(urgent[2]),
    .outstanding(outstanding[2]),
    .req_head(req_head[2]),
    .req_next(req_next[2]),
    .grant({grant[1][2], grant[0][2]}),
    .alloc(alloc),
    .rsp_head(rsp_head[2]),
    .rsp_beat(read_port_beat[2]),
    .r_space_ok(r_space_ok[2])
  );

  port_read #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(3)
  ) u_disp3 (
    .clk(clk_group[1]),
    .core_reset(core_reset_q[1]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(disp3_arvalid),
    .arready(disp3_arready),
    .araddr(disp3_araddr),
    .arid(disp3_arid),
    .arlen(disp3_arlen),
    .rvalid(disp3_rvalid),
    .rready(disp3_rready),
    .rdata(disp3_rdata),
    .rid(disp3_rid),
    .rresp(disp3_rresp),
    .rlast(disp3_rlast),
    .line(disp3_line),
    .pixel(disp3_pixel),
    .config_enable(port_enable[3]),
    .config_rearm(port_rearm[3]),
    .config_line_time(line_time[3]),
    .config_depth(depth[3]),
    .config_threshold(threshold[3]),
    .config_line_bytes(line_bytes[3]),
    .slack(slack[3]),
    .misses(misses[3]),
    .occupancy(realtime_occupancy[3]),
    .urgent(urgent[3]),
    .outstanding(outstanding[3]),
    .req_head(req_head[3]),
    .req_next(req_next[3]),
    .grant({grant[1][3], grant[0][3]}),
    .alloc(alloc),
    .rsp_head(rsp_head[3]),
    .rsp_beat(read_port_beat[3]),
    .r_space_ok(r_space_ok[3])
  );

  // CAMERA PORTS
  port_write #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(4)
  ) u_cam0 (
    .clk(clk_group[1]),
    .core_reset(core_reset_q[1]),
    .port_close(port_close),
    .scan_en(scan_en),
    .awvalid(cam0_awvalid),
    .awready(cam0_awready),
    .awaddr(cam0_awaddr),
    .awid(cam0_awid),
    .awlen(cam0_awlen),
    .wvalid(cam0_wvalid),
    .wready(cam0_wready),
    .wdata(cam0_wdata),
    .wstrb(cam0_wstrb),
    .wlast(cam0_wlast),
    .bvalid(cam0_bvalid),
    .bready(cam0_bready),
    .bid(cam0_bid),
    .bresp(cam0_bresp),
    .line(cam0_line),
    .pixel(cam0_pixel),
    .config_enable(port_enable[4]),
    .config_rearm(port_rearm[4]),
    .config_line_time(line_time[4]),
    .config_depth(depth[4]),
    .config_threshold(threshold[4]),
    .config_line_bytes(line_bytes[4]),
    .slack(slack[4]),
    .misses(misses[4]),
    .occupancy(realtime_occupancy[4]),
    .urgent(urgent[4]),
    .outstanding(outstanding[4]),
    .req_head(req_head[4]),
    .req_next(req_next[4]),
    .grant({grant[1][4], grant[0][4]}),
    .alloc(alloc),
    .w_head(w_head[0]),
    .w_beat(w_beat[0]),
    .fill_sel({fill_sel[1][1][0], fill_sel[1][0][0], fill_sel[0][1][0], fill_sel[0][0][0]}),
    .b_in(write_port_b[0])
  );

  port_write #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(5)
  ) u_cam1 (
    .clk(clk_group[1]),
    .core_reset(core_reset_q[1]),
    .port_close(port_close),
    .scan_en(scan_en),
    .awvalid(cam1_awvalid),
    .awready(cam1_awready),
    .awaddr(cam1_awaddr),
    .awid(cam1_awid),
    .awlen(cam1_awlen),
    .wvalid(cam1_wvalid),
    .wready(cam1_wready),
    .wdata(cam1_wdata),
    .wstrb(cam1_wstrb),
    .wlast(cam1_wlast),
    .bvalid(cam1_bvalid),
    .bready(cam1_bready),
    .bid(cam1_bid),
    .bresp(cam1_bresp),
    .line(cam1_line),
    .pixel(cam1_pixel),
    .config_enable(port_enable[5]),
    .config_rearm(port_rearm[5]),
    .config_line_time(line_time[5]),
    .config_depth(depth[5]),
    .config_threshold(threshold[5]),
    .config_line_bytes(line_bytes[5]),
    .slack(slack[5]),
    .misses(misses[5]),
    .occupancy(realtime_occupancy[5]),
    .urgent(urgent[5]),
    .outstanding(outstanding[5]),
    .req_head(req_head[5]),
    .req_next(req_next[5]),
    .grant({grant[1][5], grant[0][5]}),
    .alloc(alloc),
    .w_head(w_head[1]),
    .w_beat(w_beat[1]),
    .fill_sel({fill_sel[1][1][1], fill_sel[1][0][1], fill_sel[0][1][1], fill_sel[0][0][1]}),
    .b_in(write_port_b[1])
  );

  port_write #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(6)
  ) u_cam2 (
    .clk(clk_group[2]),
    .core_reset(core_reset_q[2]),
    .port_close(port_close),
    .scan_en(scan_en),
    .awvalid(cam2_awvalid),
    .awready(cam2_awready),
    .awaddr(cam2_awaddr),
    .awid(cam2_awid),
    .awlen(cam2_awlen),
    .wvalid(cam2_wvalid),
    .wready(cam2_wready),
    .wdata(cam2_wdata),
    .wstrb(cam2_wstrb),
    .wlast(cam2_wlast),
    .bvalid(cam2_bvalid),
    .bready(cam2_bready),
    .bid(cam2_bid),
    .bresp(cam2_bresp),
    .line(cam2_line),
    .pixel(cam2_pixel),
    .config_enable(port_enable[6]),
    .config_rearm(port_rearm[6]),
    .config_line_time(line_time[6]),
    .config_depth(depth[6]),
    .config_threshold(threshold[6]),
    .config_line_bytes(line_bytes[6]),
    .slack(slack[6]),
    .misses(misses[6]),
    .occupancy(realtime_occupancy[6]),
    .urgent(urgent[6]),
    .outstanding(outstanding[6]),
    .req_head(req_head[6]),
    .req_next(req_next[6]),
    .grant({grant[1][6], grant[0][6]}),
    .alloc(alloc),
    .w_head(w_head[2]),
    .w_beat(w_beat[2]),
    .fill_sel({fill_sel[1][1][2], fill_sel[1][0][2], fill_sel[0][1][2], fill_sel[0][0][2]}),
    .b_in(write_port_b[2])
  );

  port_write #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(7)
  ) u_cam3 (
    .clk(clk_group[2]),
    .core_reset(core_reset_q[2]),
    .port_close(port_close),
    .scan_en(scan_en),
    .awvalid(cam3_awvalid),
    .awready(cam3_awready),
    .awaddr(cam3_awaddr),
    .awid(cam3_awid),
    .awlen(cam3_awlen),
    .wvalid(cam3_wvalid),
    .wready(cam3_wready),
    .wdata(cam3_wdata),
    .wstrb(cam3_wstrb),
    .wlast(cam3_wlast),
    .bvalid(cam3_bvalid),
    .bready(cam3_bready),
    .bid(cam3_bid),
    .bresp(cam3_bresp),
    .line(cam3_line),
    .pixel(cam3_pixel),
    .config_enable(port_enable[7]),
    .config_rearm(port_rearm[7]),
    .config_line_time(line_time[7]),
    .config_depth(depth[7]),
    .config_threshold(threshold[7]),
    .config_line_bytes(line_bytes[7]),
    .slack(slack[7]),
    .misses(misses[7]),
    .occupancy(realtime_occupancy[7]),
    .urgent(urgent[7]),
    .outstanding(outstanding[7]),
    .req_head(req_head[7]),
    .req_next(req_next[7]),
    .grant({grant[1][7], grant[0][7]}),
    .alloc(alloc),
    .w_head(w_head[3]),
    .w_beat(w_beat[3]),
    .fill_sel({fill_sel[1][1][3], fill_sel[1][0][3], fill_sel[0][1][3], fill_sel[0][0][3]}),
    .b_in(write_port_b[3])
  );

  // BEST-EFFORT PORTS
  port_best_effort #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(8),
    .CONFIG_WINDOW(1'b1)
  ) u_be0 (
    .clk(clk_group[2]),
    .core_reset(core_reset_q[2]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(be0_arvalid),
    .arready(be0_arready),
    .araddr(be0_araddr),
    .arid(be0_arid),
    .arlen(be0_arlen),
    .rvalid(be0_rvalid),
    .rready(be0_rready),
    .rdata(be0_rdata),
    .rid(be0_rid),
    .rresp(be0_rresp),
    .rlast(be0_rlast),
    .awvalid(be0_awvalid),
    .awready(be0_awready),
    .awaddr(be0_awaddr),
    .awid(be0_awid),
    .awlen(be0_awlen),
    .wvalid(be0_wvalid),
    .wready(be0_wready),
    .wdata(be0_wdata),
    .wstrb(be0_wstrb),
    .wlast(be0_wlast),
    .bvalid(be0_bvalid),
    .bready(be0_bready),
    .bid(be0_bid),
    .bresp(be0_bresp),
    .occupancy(occupancy[8]),
    .outstanding(outstanding[8]),
    .req_head(req_head[8]),
    .req_next(req_next[8]),
    .grant({grant[1][8], grant[0][8]}),
    .alloc(alloc),
    .rsp_head(rsp_head[4]),
    .rsp_beat(read_port_beat[4]),
    .r_space_ok(r_space_ok[4]),
    .w_head(w_head[4]),
    .w_beat(w_beat[4]),
    .fill_sel({fill_sel[1][1][4], fill_sel[1][0][4], fill_sel[0][1][4], fill_sel[0][0][4]}),
    .b_in(write_port_b[4]),
    .config_request_valid(config_request_valid[0]),
    .config_request_write(config_request_write[0]),
    .config_request_offset(config_request_offset[0]),
    .config_request_data(config_request_data[0]),
    .config_response_valid(config_response_valid),
    .config_response_data(config_response_data)
  );

  port_best_effort #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(9),
    .CONFIG_WINDOW(1'b0)
  ) u_be1 (
    .clk(clk_group[3]),
    .core_reset(core_reset_q[3]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(be1_arvalid),
    .arready(be1_arready),
    .araddr(be1_araddr),
    .arid(be1_arid),
    .arlen(be1_arlen),
    .rvalid(be1_rvalid),
    .rready(be1_rready),
    .rdata(be1_rdata),
    .rid(be1_rid),
    .rresp(be1_rresp),
    .rlast(be1_rlast),
    .awvalid(be1_awvalid),
    .awready(be1_awready),
    .awaddr(be1_awaddr),
    .awid(be1_awid),
    .awlen(be1_awlen),
    .wvalid(be1_wvalid),
    .wready(be1_wready),
    .wdata(be1_wdata),
    .wstrb(be1_wstrb),
    .wlast(be1_wlast),
    .bvalid(be1_bvalid),
    .bready(be1_bready),
    .bid(be1_bid),
    .bresp(be1_bresp),
    .occupancy(occupancy[9]),
    .outstanding(outstanding[9]),
    .req_head(req_head[9]),
    .req_next(req_next[9]),
    .grant({grant[1][9], grant[0][9]}),
    .alloc(alloc),
    .rsp_head(rsp_head[5]),
    .rsp_beat(read_port_beat[5]),
    .r_space_ok(r_space_ok[5]),
    .w_head(w_head[5]),
    .w_beat(w_beat[5]),
    .fill_sel({fill_sel[1][1][5], fill_sel[1][0][5], fill_sel[0][1][5], fill_sel[0][0][5]}),
    .b_in(write_port_b[5]),
    .config_request_valid(config_request_valid[1]),
    .config_request_write(config_request_write[1]),
    .config_request_offset(config_request_offset[1]),
    .config_request_data(config_request_data[1]),
    .config_response_valid(1'b0),
    .config_response_data(32'd0)
  );

  port_best_effort #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(10),
    .CONFIG_WINDOW(1'b0)
  ) u_be2 (
    .clk(clk_group[3]),
    .core_reset(core_reset_q[3]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(be2_arvalid),
    .arready(be2_arready),
    .araddr(be2_araddr),
    .arid(be2_arid),
    .arlen(be2_arlen),
    .rvalid(be2_rvalid),
    .rready(be2_rready),
    .rdata(be2_rdata),
    .rid(be2_rid),
    .rresp(be2_rresp),
    .rlast(be2_rlast),
    .awvalid(be2_awvalid),
    .awready(be2_awready),
    .awaddr(be2_awaddr),
    .awid(be2_awid),
    .awlen(be2_awlen),
    .wvalid(be2_wvalid),
    .wready(be2_wready),
    .wdata(be2_wdata),
    .wstrb(be2_wstrb),
    .wlast(be2_wlast),
    .bvalid(be2_bvalid),
    .bready(be2_bready),
    .bid(be2_bid),
    .bresp(be2_bresp),
    .occupancy(occupancy[10]),
    .outstanding(outstanding[10]),
    .req_head(req_head[10]),
    .req_next(req_next[10]),
    .grant({grant[1][10], grant[0][10]}),
    .alloc(alloc),
    .rsp_head(rsp_head[6]),
    .rsp_beat(read_port_beat[6]),
    .r_space_ok(r_space_ok[6]),
    .w_head(w_head[6]),
    .w_beat(w_beat[6]),
    .fill_sel({fill_sel[1][1][6], fill_sel[1][0][6], fill_sel[0][1][6], fill_sel[0][0][6]}),
    .b_in(write_port_b[6]),
    .config_request_valid(config_request_valid[2]),
    .config_request_write(config_request_write[2]),
    .config_request_offset(config_request_offset[2]),
    .config_request_data(config_request_data[2]),
    .config_response_valid(1'b0),
    .config_response_data(32'd0)
  );

  port_best_effort #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT_INDEX(11),
    .CONFIG_WINDOW(1'b0)
  ) u_be3 (
    .clk(clk_group[3]),
    .core_reset(core_reset_q[3]),
    .port_close(port_close),
    .scan_en(scan_en),
    .arvalid(be3_arvalid),
    .arready(be3_arready),
    .araddr(be3_araddr),
    .arid(be3_arid),
    .arlen(be3_arlen),
    .rvalid(be3_rvalid),
    .rready(be3_rready),
    .rdata(be3_rdata),
    .rid(be3_rid),
    .rresp(be3_rresp),
    .rlast(be3_rlast),
    .awvalid(be3_awvalid),
    .awready(be3_awready),
    .awaddr(be3_awaddr),
    .awid(be3_awid),
    .awlen(be3_awlen),
    .wvalid(be3_wvalid),
    .wready(be3_wready),
    .wdata(be3_wdata),
    .wstrb(be3_wstrb),
    .wlast(be3_wlast),
    .bvalid(be3_bvalid),
    .bready(be3_bready),
    .bid(be3_bid),
    .bresp(be3_bresp),
    .occupancy(occupancy[11]),
    .outstanding(outstanding[11]),
    .req_head(req_head[11]),
    .req_next(req_next[11]),
    .grant({grant[1][11], grant[0][11]}),
    .alloc(alloc),
    .rsp_head(rsp_head[7]),
    .rsp_beat(read_port_beat[7]),
    .r_space_ok(r_space_ok[7]),
    .w_head(w_head[7]),
    .w_beat(w_beat[7]),
    .fill_sel({fill_sel[1][1][7], fill_sel[1][0][7], fill_sel[0][1][7], fill_sel[0][0][7]}),
    .b_in(write_port_b[7]),
    .config_request_valid(config_request_valid[3]),
    .config_request_write(config_request_write[3]),
    .config_request_offset(config_request_offset[3]),
    .config_request_data(config_request_data[3]),
    .config_response_valid(1'b0),
    .config_response_data(32'd0)
  );

  // CONFIGURATION REGISTERS
  config_regs u_config_regs (
    .clk(clk_group[1]),
    .core_reset(core_reset_q[1]),
    .request_valid(config_request_valid[0]),
    .request_write(config_request_write[0]),
    .request_offset(config_request_offset[0]),
    .request_data(config_request_data[0]),
    .response_valid(config_response_valid),
    .response_data(config_response_data),
    .port_enable(port_enable),
    .port_rearm(port_rearm),
    .line_time(line_time),
    .depth(depth),
    .threshold(threshold),
    .line_bytes(line_bytes),
    .slack(slack),
    .misses(misses),
    .occupancy(occupancy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_macro_fail(bist_macro_fail)
  );

  // CHANNEL 0
  channel_arbiter #(
    .CHANNEL(0)
  ) u_channel_arbiter_0 (
    .clk(clk_group[1]),
    .reset(core_reset_q[1]),
    .drain(drain),
    .req_head(req_head),
    .req_next(req_next),
    .grant_other(grant[1]),
    .tag_release({tag_release[0][1].valid, tag_release[0][0].valid}),
    .slot_release(slot_release[0].valid),
    .ar_pop(ar_pop[0]),
    .grant(grant[0])
  );

  channel_issue u_channel_issue_0 (
    .clk(clk_group[1]),
    .reset(core_reset_q[1]),
    .req_head(req_head),
    .grant(grant[0]),
    .tag_release(tag_release[0]),
    .slot_release(slot_release[0]),
    .alloc(alloc[0]),
    .tag_write(tag_write[0]),
    .slot_write(slot_write[0]),
    .ar_pop(ar_pop[0]),
    .mem_arvalid(channel_arvalid[0]),
    .mem_arready(mem0_arready),
    .mem_araddr(mem0_araddr),
    .mem_arid(mem0_arid),
    .mem_arlen(mem0_arlen),
    .mem_arsize(mem0_arsize),
    .mem_arburst(mem0_arburst),
    .busy(issue_busy[0])
  );

  reorder_buffer #(
    .CHANNEL(0)
  ) u_reorder_buffer_0 (
    .clk(clk_group[1]),
    .reset(core_reset_q[1]),
    .tag_write(tag_write[0]),
    .tag_release(tag_release[0]),
    .mem_rvalid(mem0_rvalid),
    .mem_rready(channel_rready[0]),
    .mem_rdata(mem0_rdata),
    .mem_rid(mem0_rid),
    .mem_rresp(mem0_rresp),
    .mem_rlast(mem0_rlast),
    .rsp_head(rsp_head),
    .r_space_ok(r_space_ok),
    .read_slack(slack[3:0]),
    .read_threshold(threshold[3:0]),
    .read_enable(port_enable[3:0]),
    .lane(lane[0]),
    .busy(reorder_busy[0]),
    .bist_mode(bist_select),
    .bist_rf_read_enable(bist_rf_read_enable),
    .bist_rf_read_address(bist_rf_read_address),
    .bist_rf_write_enable(bist_rf_write_enable),
    .bist_rf_write_address(bist_rf_write_address),
    .bist_rf_write_data(bist_rf_write_data),
    .bist_rf_read_data(bist_rf_read_data[0])
  );

  write_buffer #(
    .CHANNEL(0)
  ) u_write_buffer_0 (
    .clk(clk_group[1]),
    .reset(core_reset_q[1]),
    .drain(drain),
    .slot_write(slot_write[0]),
    .slot_release(slot_release[0]),
    .w_head(w_head),
    .w_beat(w_beat),
    .fill_sel(fill_sel[0]),
    .write_slack(slack[7:4]),
    .write_threshold(threshold[7:4]),
    .write_enable(port_enable[7:4]),
    .mem_awvalid(channel_awvalid[0]),
    .mem_awready(mem0_awready),
    .mem_awaddr(mem0_awaddr),
    .mem_awid(mem0_awid),
    .mem_awlen(mem0_awlen),
    .mem_awsize(mem0_awsize),
    .mem_awburst(mem0_awburst),
    .mem_wvalid(channel_wvalid[0]),
    .mem_wready(mem0_wready),
    .mem_wdata(mem0_wdata),
    .mem_wstrb(mem0_wstrb),
    .mem_wlast(mem0_wlast),
    .mem_bvalid(mem0_bvalid),
    .mem_bready(channel_bready[0]),
    .mem_bid(mem0_bid),
    .mem_bresp(mem0_bresp),
    .bresp(channel_b[0]),
    .busy(write_busy[0]),
    .bist_mode(bist_select),
    .bist_ram_enable(bist_ram_enable),
    .bist_ram_write_enable(bist_ram_write_enable),
    .bist_ram_address(bist_ram_address),
    .bist_ram_write_data(bist_ram_write_data),
    .bist_ram_read_data(bist_ram_read_data[0])
  );

  // Every memory-port valid and ready is held low from power-on and through the core reset.
  assign mem0_arvalid = channel_arvalid[0] & ~memory_hold;
  assign mem0_awvalid = channel_awvalid[0] & ~memory_hold;
  assign mem0_wvalid = channel_wvalid[0] & ~memory_hold;
  assign mem0_rready = channel_rready[0] & ~memory_hold;
  assign mem0_bready = channel_bready[0] & ~memory_hold;

  // CHANNEL 1
  channel_arbiter #(
    .CHANNEL(1)
  ) u_channel_arbiter_1 (
    .clk(clk_group[2]),
    .reset(core_reset_q[2]),
    .drain(drain),
    .req_head(req_head),
    .req_next(req_next),
    .grant_other(grant[0]),
    .tag_release({tag_release[1][1].valid, tag_release[1][0].valid}),
    .slot_release(slot_release[1].valid),
    .ar_pop(ar_pop[1]),
    .grant(grant[1])
  );

  channel_issue u_channel_issue_1 (
    .clk(clk_group[2]),
    .reset(core_reset_q[2]),
    .req_head(req_head),
    .grant(grant[1]),
    .tag_release(tag_release[1]),
    .slot_release(slot_release[1]),
    .alloc(alloc[1]),
    .tag_write(tag_write[1]),
    .slot_write(slot_write[1]),
    .ar_pop(ar_pop[1]),
    .mem_arvalid(channel_arvalid[1]),
    .mem_arready(mem1_arready),
    .mem_araddr(mem1_araddr),
    .mem_arid(mem1_arid),
    .mem_arlen(mem1_arlen),
    .mem_arsize(mem1_arsize),
    .mem_arburst(mem1_arburst),
    .busy(issue_busy[1])
  );

  reorder_buffer #(
    .CHANNEL(1)
  ) u_reorder_buffer_1 (
    .clk(clk_group[2]),
    .reset(core_reset_q[2]),
    .tag_write(tag_write[1]),
    .tag_release(tag_release[1]),
    .mem_rvalid(mem1_rvalid),
    .mem_rready(channel_rready[1]),
    .mem_rdata(mem1_rdata),
    .mem_rid(mem1_rid),
    .mem_rresp(mem1_rresp),
    .mem_rlast(mem1_rlast),
    .rsp_head(rsp_head),
    .r_space_ok(r_space_ok),
    .read_slack(slack[3:0]),
    .read_threshold(threshold[3:0]),
    .read_enable(port_enable[3:0]),
    .lane(lane[1]),
    .busy(reorder_busy[1]),
    .bist_mode(bist_select),
    .bist_rf_read_enable(bist_rf_read_enable),
    .bist_rf_read_address(bist_rf_read_address),
    .bist_rf_write_enable(bist_rf_write_enable),
    .bist_rf_write_address(bist_rf_write_address),
    .bist_rf_write_data(bist_rf_write_data),
    .bist_rf_read_data(bist_rf_read_data[1])
  );

  write_buffer #(
    .CHANNEL(1)
  ) u_write_buffer_1 (
    .clk(clk_group[2]),
    .reset(core_reset_q[2]),
    .drain(drain),
    .slot_write(slot_write[1]),
    .slot_release(slot_release[1]),
    .w_head(w_head),
    .w_beat(w_beat),
    .fill_sel(fill_sel[1]),
    .write_slack(slack[7:4]),
    .write_threshold(threshold[7:4]),
    .write_enable(port_enable[7:4]),
    .mem_awvalid(channel_awvalid[1]),
    .mem_awready(mem1_awready),
    .mem_awaddr(mem1_awaddr),
    .mem_awid(mem1_awid),
    .mem_awlen(mem1_awlen),
    .mem_awsize(mem1_awsize),
    .mem_awburst(mem1_awburst),
    .mem_wvalid(channel_wvalid[1]),
    .mem_wready(mem1_wready),
    .mem_wdata(mem1_wdata),
    .mem_wstrb(mem1_wstrb),
    .mem_wlast(mem1_wlast),
    .mem_bvalid(mem1_bvalid),
    .mem_bready(channel_bready[1]),
    .mem_bid(mem1_bid),
    .mem_bresp(mem1_bresp),
    .bresp(channel_b[1]),
    .busy(write_busy[1]),
    .bist_mode(bist_select),
    .bist_ram_enable(bist_ram_enable),
    .bist_ram_write_enable(bist_ram_write_enable),
    .bist_ram_address(bist_ram_address),
    .bist_ram_write_data(bist_ram_write_data),
    .bist_ram_read_data(bist_ram_read_data[1])
  );

  // Every memory-port valid and ready is held low from power-on and through the core reset.
  assign mem1_arvalid = channel_arvalid[1] & ~memory_hold;
  assign mem1_awvalid = channel_awvalid[1] & ~memory_hold;
  assign mem1_wvalid = channel_wvalid[1] & ~memory_hold;
  assign mem1_rready = channel_rready[1] & ~memory_hold;
  assign mem1_bready = channel_bready[1] & ~memory_hold;

  // RESPONSE CROSSBAR
  response_crossbar u_response_crossbar (
    .lane(lane),
    .read_port_beat(read_port_beat),
    .channel_b(channel_b),
    .write_port_b(write_port_b)
  );

endmodule
