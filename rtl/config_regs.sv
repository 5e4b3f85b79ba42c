// Configuration and status registers behind the configuration window.
module config_regs (
  input  logic              clk,
  input  logic              core_reset,

  // ACCESS FROM BE0
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [11:0]       request_offset,
  input  logic [31:0]       request_data,
  output logic              response_valid,
  output logic [31:0]       response_data,

  // REAL-TIME PORTS 0 TO 7
  output logic [7:0]        port_enable,
  output logic [7:0]        port_rearm,
  output logic [7:0][15:0]  line_time,
  output logic [7:0][3:0]   depth,
  output logic [7:0][15:0]  threshold,
  output logic [7:0][15:0]  line_bytes,
  input  logic [7:0][15:0]  slack,
  input  logic [7:0][15:0]  misses,

  // ALL PORTS AND BIST
  input  logic [11:0][7:0]  occupancy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [15:4]       bist_macro_fail
);

  // REQUEST REGISTER
  logic        valid_q;
  logic        write_q;
  logic [7:0]  port_q;
  logic [3:0]  register_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      write_q <= request_write;
      port_q <= request_offset[11:4];
      register_q <= request_offset[3:0];
      data_q <= request_data;
    end
  end

  // REAL-TIME PORT REGISTERS
  // LINE_BYTES keeps bits 15 to 4 only, so bits 3 to 0 read 0.
  logic [7:0]       port_hit;
  logic [7:0][11:0] line_units;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_hit[p] = valid_q & (port_q == 8'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (core_reset) begin
        port_enable[p] <= 1'b1;
        port_rearm[p] <= 1'b0;
        line_time[p] <= 16'd12593;
        depth[p] <= 4'd4;
        threshold[p] <= 16'd2000;
        line_units[p] <= 12'd480;
      end else begin
        port_rearm[p] <= port_hit[p] & write_q & (register_q == 4'h0) & data_q[1];
        if (port_hit[p] & write_q) begin
          case (register_q)
            4'h0: port_enable[p] <= data_q[0];
            4'h1: line_time[p] <= data_q[15:0];
            4'h2: depth[p] <= data_q[3:0];
            4'h3: threshold[p] <= data_q[15:0];
            4'h4: line_units[p] <= data_q[15:4];
            default: ;
          endcase
        end
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_line_bytes
    assign line_bytes[p] = {line_units[p], 4'd0};
  end

  // READ DATA
  logic [11:0][31:0] port_value;
  logic [31:0]       global_value;
  logic [31:0]       read_value;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      case (register_q)
        4'h0: port_value[p] = {31'd0, port_enable[p]};
        4'h1: port_value[p] = {16'd0, line_time[p]};
        4'h2: port_value[p] = {28'd0, depth[p]};
        4'h3: port_value[p] = {16'd0, threshold[p]};
        4'h4: port_value[p] = {16'd0, line_units[p], 4'd0};
        4'h8: port_value[p] = {16'd0, slack[p]};
        4'h9: port_value[p] = {16'd0, misses[p]};
        4'hA: port_value[p] = {24'd0, occupancy[p]};
        default: port_value[p] = 32'd0;
      endcase
    end
    for (int p = 8; p < 12; p++) begin
      port_value[p] = (register_q == 4'hA) ? {24'd0, occupancy[p]} : 32'd0;
    end
  end

  always_comb begin
    case (register_q)
      4'h0: global_value = 32'h4D41_5242;
      4'h1: global_value = {16'd0, bist_macro_fail, 2'd0, bist_fail, bist_done};
      default: global_value = 32'd0;
    endcase
  end

  always_comb begin
    read_value = global_value & {32{port_q == 8'h0C}};
    for (int p = 0; p < 12; p++) begin
      read_value = read_value | (port_value[p] & {32{port_q == 8'(p)}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= valid_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q & ~write_q) begin
      response_data <= read_value;
    end
  end

endmodule
