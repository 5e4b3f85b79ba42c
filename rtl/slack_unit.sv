// Slack, urgency and arbitration key of a real-time port.
module slack_unit import madeleine_pkg::*; (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [11:0] line,
  input  logic [15:0] pixel,
  input  logic        config_enable,
  input  logic        config_rearm,
  input  logic [15:0] config_line_time,
  input  logic [3:0]  config_depth,
  input  logic [15:0] config_threshold,
  input  logic [15:0] config_line_bytes,
  input  logic        request_push,
  input  logic [4:0]  request_halves,
  output logic [11:0] requested_line,
  input  logic        oldest_valid,
  input  logic [11:0] oldest_line,
  input  logic        granted,
  output logic [15:0] slack,
  output logic        urgent,
  output logic [17:0] key,
  output logic [15:0] misses
);

  // POSITION AND CONFIGURATION REGISTERS
  // The configuration copies follow config_regs every cycle, so they need no reset of their own.
  logic [11:0] line_q;
  logic [15:0] pixel_q;
  logic        enable_q;
  logic        rearm_q;
  logic [15:0] time_q;
  logic [3:0]  depth_q;
  logic [15:0] threshold_q;
  logic [11:0] units_q;                    // line size in 16-byte port beats

  always_ff @(posedge clk) begin
    line_q <= line;
    pixel_q <= pixel;
    enable_q <= config_enable;
    rearm_q <= config_rearm;
    time_q <= config_line_time;
    depth_q <= config_depth;
    threshold_q <= config_threshold;
    units_q <= config_line_bytes[15:4];
  end

  // REQUESTED-LINE COUNTER
  logic [11:0] line_count;
  logic [11:0] beats_left;                 // port beats still to request in the current line
  logic [12:0] left_minus;
  logic [12:0] left_wrapped;
  logic        crossed;

  logic        push_q;
  logic [4:0]  halves_q;

  // The request is counted a cycle after its push, which can only give a later request an older line.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_q <= 1'b0;
    end else begin
      push_q <= request_push;
    end
  end

  always_ff @(posedge clk) begin
    halves_q <= request_halves;
  end

  assign left_minus = {1'b0, beats_left} - {8'd0, halves_q};
  assign left_wrapped = {1'b0, beats_left} + {1'b0, units_q} - {8'd0, halves_q};
  assign crossed = left_minus[12] | (left_minus == 13'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_count <= 12'd0;
      beats_left <= 12'd480;
    end else if (rearm_q) begin
      line_count <= line_q;
      beats_left <= units_q;
    end else if (push_q) begin
      line_count <= line_count + {11'd0, crossed};
      beats_left <= crossed ? left_wrapped[11:0] : left_minus[11:0];
    end
  end

  assign requested_line = line_count;

  // STAGE 1: LINES OF MARGIN
  logic [11:0] start_line;
  logic [11:0] margin_q;

  assign start_line = oldest_valid ? oldest_line : line_count;

  always_ff @(posedge clk) begin
    margin_q <= start_line + {8'd0, depth_q} - line_q;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Margin times each 4-bit digit of the line time, so that no stage holds a full multiplier.
  logic [3:0][15:0] partial_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial_q[k] <= 16'($signed(margin_q) * $signed({1'b0, time_q[4*k +: 4]}));
    end
  end

  // STAGE 3: PRODUCT
  logic [27:0] product_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_q <= 28'd0;
    end else begin
      product_q <= 28'($signed(partial_q[0]))
                 + (28'($signed(partial_q[1])) << 4)
                 + (28'($signed(partial_q[2])) << 8)
                 + (28'($signed(partial_q[3])) << 12);
    end
  end

  // STAGE 4: PIXEL AND SATURATION
  logic [28:0] difference;
  logic        above;
  logic        below;
  logic [15:0] slack_q;

  assign difference = {product_q[27], product_q} - {13'd0, pixel_q};
  assign above = ~difference[28] & (difference[27:15] != 13'd0);
  assign below = difference[28] & (difference[27:15] != 13'h1FFF);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slack_q <= 16'h7FFF;
    end else if (above) begin
      slack_q <= 16'h7FFF;
    end else if (below) begin
      slack_q <= 16'h8000;
    end else begin
      slack_q <= difference[15:0];
    end
  end

  assign slack = slack_q;

  // URGENCY AND KEY
  logic [17:0] key_q;

  assign urgent = enable_q & ($signed(slack_q) < $signed(threshold_q));

  always_ff @(posedge clk) begin
    if (core_reset | ~enable_q) begin
      key_q <= {CLASS_RELAXED, 16'hFFFF};
    end else if (urgent) begin
      key_q <= {CLASS_URGENT, slack_q ^ 16'h8000};
    end else begin
      key_q <= {CLASS_RELAXED, slack_q ^ 16'h8000};
    end
  end

  assign key = key_q;

  // DEADLINE MISSES
  logic [15:0] misses_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      misses_q <= 16'd0;
    end else if (granted & enable_q & slack_q[15] & (misses_q != 16'hFFFF)) begin
      misses_q <= misses_q + 16'd1;
    end
  end

  assign misses = misses_q;

endmodule
