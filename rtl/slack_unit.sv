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
  logic [11:0] line_count_plus;
  logic [11:0] beats_left;                 // port beats still to request in the current line
  logic [11:0] left_minus;
  logic [11:0] left_wrapped;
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

  // Both successors are formed beside the compare that chooses between them.
  assign crossed = (beats_left[11:5] == 7'd0) & (beats_left[4:0] <= halves_q);
  assign left_minus = beats_left - {7'd0, halves_q};
  assign left_wrapped = beats_left + units_q - {7'd0, halves_q};
  assign line_count_plus = line_count + 12'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_count <= 12'd0;
      beats_left <= 12'd480;
    end else if (rearm_q) begin
      line_count <= line_q;
      beats_left <= units_q;
    end else if (push_q) begin
      line_count <= crossed ? line_count_plus : line_count;
      beats_left <= crossed ? left_wrapped : left_minus;
    end
  end

  assign requested_line = line_count;

  // STAGE 1: LINES OF MARGIN
  // The margin is formed for both start lines, and the queue's valid bit only picks one at the end.
  logic [11:0] margin_oldest;
  logic [11:0] margin_counter;
  logic [1:0][11:0] margin_q;              // two copies, to halve the load on each bit

  assign margin_oldest = oldest_line + {8'd0, depth_q} - line_q;
  assign margin_counter = line_count + {8'd0, depth_q} - line_q;

  always_ff @(posedge clk) begin
    margin_q[0] <= oldest_valid ? margin_oldest : margin_counter;
    margin_q[1] <= oldest_valid ? margin_oldest : margin_counter;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Margin times each 4-bit digit of the line time, so that no stage holds a full multiplier.
  logic [3:0][15:0] partial_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial_q[k] <= 16'($signed(margin_q[k / 2]) * $signed({1'b0, time_q[4*k +: 4]}));
    end
  end

  // STAGE 3: PRODUCT
  // The four partial products are reduced to two rows, and only the low 16 bits are added through.
  // The high 12 bits are added for both values of the carry out of bit 15, and stage 4 picks one.
  logic [3:0][27:0] shifted;
  logic [27:0]      first_sum;
  logic [27:0]      first_carry;
  logic [27:0]      second_sum;
  logic [27:0]      second_carry;
  logic [16:0]      low_total;
  logic [15:0]      product_low_q;
  logic             product_carry_q;
  logic [11:0]      product_high_q;
  logic [11:0]      product_high_plus_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted[k] = 28'($signed(partial_q[k])) << (4 * k);
    end
  end

  assign first_sum = shifted[0] ^ shifted[1] ^ shifted[2];
  assign first_carry = {(shifted[0][26:0] & shifted[1][26:0]) | (shifted[0][26:0] & shifted[2][26:0])
                        | (shifted[1][26:0] & shifted[2][26:0]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ shifted[3];
  assign second_carry = {(first_sum[26:0] & first_carry[26:0]) | (first_sum[26:0] & shifted[3][26:0])
                         | (first_carry[26:0] & shifted[3][26:0]), 1'b0};
  assign low_total = {1'b0, second_sum[15:0]} + {1'b0, second_carry[15:0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_low_q <= 16'd0;
      product_carry_q <= 1'b0;
      product_high_q <= 12'd0;
      product_high_plus_q <= 12'd0;
    end else begin
      product_low_q <= low_total[15:0];
      product_carry_q <= low_total[16];
      product_high_q <= second_sum[27:16] + second_carry[27:16];
      product_high_plus_q <= second_sum[27:16] + second_carry[27:16] + 12'd1;
    end
  end

  // STAGE 4: PIXEL AND SATURATION
  // Only the low 16 bits of the product meet the pixel in a carry chain. The high part H decides the
  // saturation alone when H >= 2 or H <= -2, and otherwise adds H * 65536 to the low difference.
  logic [11:0] product_high;
  logic [16:0] low_difference;
  logic [2:0]  top;
  logic        high_big;
  logic        high_small;
  logic        above;
  logic        below;
  logic [15:0] slack_q;

  assign product_high = product_carry_q ? product_high_plus_q : product_high_q;
  assign low_difference = {1'b0, product_low_q} - {1'b0, pixel_q};
  assign high_big = ~product_high[11] & (product_high[10:1] != 10'd0);
  assign high_small = product_high[11] & (product_high[10:1] != 10'h3FF);
  assign top = product_high[2:0] + {3{low_difference[16]}};
  assign above = high_big | (~high_small & ~top[2] & ((top[1:0] != 2'd0) | low_difference[15]));
  assign below = high_small | (~high_big & top[2] & ~((top[1:0] == 2'b11) & low_difference[15]));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slack_q <= 16'h7FFF;
    end else if (above) begin
      slack_q <= 16'h7FFF;
    end else if (below) begin
      slack_q <= 16'h8000;
    end else begin
      slack_q <= low_difference[15:0];
    end
  end

  assign slack = slack_q;

  // URGENCY AND KEY
  logic [17:0] key_q;

  assign urgent = enable_q & signed_less(slack_q, threshold_q);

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
  // A grant is counted a cycle after it arrives from the channel.
  logic        miss_q;
  logic [15:0] misses_q;
  logic [15:0] misses_next;

  // The increment is split into bytes, the high byte choosing between itself and its successor.
  assign misses_next[7:0] = misses_q[7:0] + 8'd1;
  assign misses_next[15:8] = (misses_q[7:0] == 8'hFF) ? (misses_q[15:8] + 8'd1) : misses_q[15:8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_q <= 1'b0;
      misses_q <= 16'd0;
    end else begin
      miss_q <= granted & enable_q & slack_q[15];
      if (miss_q & (misses_q != 16'hFFFF)) begin
        misses_q <= misses_next;
      end
    end
  end

  assign misses = misses_q;

endmodule
