// March C- memory BIST over all register files and RAMs with three data backgrounds.
module memory_bist (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   bist_mode,        // synchronized in reset_control
  output logic                   bist_select,      // wrappers take the BIST ports
  output logic                   rf_read_enable,
  output logic [6:0]             rf_read_address,
  output logic                   rf_write_enable,
  output logic [6:0]             rf_write_address,
  output logic [63:0]            rf_write_data,
  input  logic [1:0][3:0][63:0]  rf_read_data,     // channel, register file
  output logic                   ram_enable,
  output logic                   ram_write_enable,
  output logic [5:0]             ram_address,
  output logic [255:0]           ram_write_data,
  input  logic [1:0][1:0][255:0] ram_read_data,    // channel, RAM
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [11:0]            macro_fail        // rob0 rf0..3, rob1 rf0..3, wb0 ram0..1, wb1 ram0..1
);

  // Elements of March C-: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] ELEMENT_WRITE_ZERO = 3'd0;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [1:0] BACKGROUND_CHECKER = 2'd1;
  localparam logic [1:0] BACKGROUND_COLUMNS = 2'd2;
  localparam logic [1:0] BACKGROUND_LAST = 2'd2;

  // MODE AND START
  logic bist_mode_q;
  logic bist_mode_previous;
  logic start;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_mode_q <= 1'b0;
      bist_mode_previous <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_mode_previous <= bist_mode_q;
    end
  end

  assign start = bist_mode_q & ~bist_mode_previous;
  assign bist_select = bist_mode_q;

  // SEQUENCER
  logic running;
  logic [1:0] background;
  logic [2:0] element;
  logic [6:0] count;
  logic second_operation;

  logic two_operations;
  logic descending;
  logic is_read;
  logic operation_value;
  logic [6:0] address;
  logic row_done;
  logic element_done;
  logic last_operation;

  assign two_operations = (element != ELEMENT_WRITE_ZERO) & (element != ELEMENT_LAST);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign is_read = (element == ELEMENT_LAST) | (two_operations & ~second_operation);
  assign address = descending ? ~count : count;
  assign row_done = ~two_operations | second_operation;
  assign element_done = row_done & (count == 7'd127);
  assign last_operation = element_done & (element == ELEMENT_LAST) & (background == BACKGROUND_LAST);

  // Read value of an element is 1 in elements 2 and 4, and its write stores the complement.
  always_comb begin
    operation_value = (element == 3'd2) | (element == 3'd4);
    if (~is_read) begin
      operation_value = two_operations & ~operation_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ~bist_mode_q) begin
      running <= 1'b0;
      background <= '0;
      element <= '0;
      count <= '0;
      second_operation <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      background <= '0;
      element <= '0;
      count <= '0;
      second_operation <= 1'b0;
    end else if (running) begin
      second_operation <= two_operations & ~second_operation;
      if (row_done) begin
        count <= count + 7'd1;
      end
      if (element_done) begin
        element <= (element == ELEMENT_LAST) ? ELEMENT_WRITE_ZERO : element + 3'd1;
        if (element == ELEMENT_LAST) begin
          background <= background + 2'd1;
        end
      end
      if (last_operation) begin
        running <= 1'b0;
      end
    end
  end

  // DATA BACKGROUND
  // Bit i of a row takes value ^ pattern, with pattern 0 (solid), row[0] ^ i[0] (checkerboard) or i[0] (columns).
  logic even_value;
  logic odd_value;

  always_comb begin
    even_value = operation_value;
    odd_value = operation_value;
    if (background == BACKGROUND_CHECKER) begin
      even_value = operation_value ^ address[0];
      odd_value = operation_value ^ ~address[0];
    end
    if (background == BACKGROUND_COLUMNS) begin
      odd_value = ~operation_value;
    end
  end

  // ISSUE REGISTERS
  logic issue_read_q;
  logic issue_write_q;
  logic [6:0] address_q;
  logic even_q;
  logic odd_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_read_q <= 1'b0;
      issue_write_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      issue_read_q <= running & is_read;
      issue_write_q <= running & ~is_read;
      last_q <= running & last_operation;
    end
    address_q <= address;
    even_q <= even_value;
    odd_q <= odd_value;
  end

  assign rf_read_enable = issue_read_q;
  assign rf_read_address = address_q;
  assign rf_write_enable = issue_write_q;
  assign rf_write_address = address_q;
  assign rf_write_data = {32{odd_q, even_q}};
  assign ram_enable = (issue_read_q | issue_write_q) & ~address_q[6];
  assign ram_write_enable = issue_write_q;
  assign ram_address = address_q[5:0];
  assign ram_write_data = {128{odd_q, even_q}};

  // EXPECTED DATA
  // The macros return read data in the cycle after the issue registers.
  logic compare_rf;
  logic compare_ram;
  logic expected_even;
  logic expected_odd;
  logic last_compare;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_rf <= 1'b0;
      compare_ram <= 1'b0;
      last_compare <= 1'b0;
    end else begin
      compare_rf <= issue_read_q;
      compare_ram <= issue_read_q & ~address_q[6];
      last_compare <= last_q;
    end
    expected_even <= even_q;
    expected_odd <= odd_q;
  end

  // GROUP COMPARE
  // Each macro output is compared in 16-bit groups and registered before the per-macro reduction.
  logic [63:0] expected_rf;
  logic [255:0] expected_ram;
  logic [1:0][3:0][3:0] rf_group_mismatch;
  logic [1:0][1:0][15:0] ram_group_mismatch;
  logic [1:0][3:0][3:0] rf_group_mismatch_q;
  logic [1:0][1:0][15:0] ram_group_mismatch_q;
  logic reduce_valid;

  assign expected_rf = {32{expected_odd, expected_even}};
  assign expected_ram = {128{expected_odd, expected_even}};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int f = 0; f < 4; f++) begin
        for (int g = 0; g < 4; g++) begin
          rf_group_mismatch[c][f][g] = compare_rf & (|(rf_read_data[c][f][g*16 +: 16] ^ expected_rf[g*16 +: 16]));
        end
      end
      for (int r = 0; r < 2; r++) begin
        for (int g = 0; g < 16; g++) begin
          ram_group_mismatch[c][r][g] = compare_ram & (|(ram_read_data[c][r][g*16 +: 16] ^ expected_ram[g*16 +: 16]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      rf_group_mismatch_q <= '0;
      ram_group_mismatch_q <= '0;
      reduce_valid <= 1'b0;
    end else begin
      rf_group_mismatch_q <= rf_group_mismatch;
      ram_group_mismatch_q <= ram_group_mismatch;
      reduce_valid <= last_compare;
    end
  end

  // RESULT REGISTERS
  // Results stay until the next start or core reset, so they can be read after BIST mode ends.
  logic [11:0] macro_mismatch;
  logic [11:0] macro_fail_next;
  logic done_q;
  logic fail_q;
  logic [11:0] macro_fail_q;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int f = 0; f < 4; f++) begin
        macro_mismatch[c*4 + f] = |rf_group_mismatch_q[c][f];
      end
      for (int r = 0; r < 2; r++) begin
        macro_mismatch[8 + c*2 + r] = |ram_group_mismatch_q[c][r];
      end
    end
  end

  assign macro_fail_next = macro_fail_q | macro_mismatch;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      macro_fail_q <= '0;
    end else begin
      done_q <= done_q | reduce_valid;
      fail_q <= |macro_fail_next;
      macro_fail_q <= macro_fail_next;
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign macro_fail = macro_fail_q;

endmodule
