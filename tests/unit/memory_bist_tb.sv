`timescale 1ns/1ps
module memory_bist_tb;
  import sram_fault_pkg::*;

  logic clk = 0;
  always #0.588ns clk = ~clk;
  logic reset = 1;
  logic bist_mode = 0;
  logic bist_select;
  logic rf_read_enable;
  logic rf_write_enable;
  logic [6:0] rf_read_address;
  logic [6:0] rf_write_address;
  logic [63:0] rf_write_data;
  logic [1:0][3:0][63:0] rf_read_data;
  logic ram_enable;
  logic ram_write_enable;
  logic [5:0] ram_address;
  logic [255:0] ram_write_data;
  logic [1:0][1:0][255:0] ram_read_data;
  logic done;
  logic fail;
  logic [11:0] macro_fail;
  int errors = 0;

  memory_bist dut (.clk, .reset, .bist_mode, .bist_select, .rf_read_enable, .rf_read_address, .rf_write_enable,
    .rf_write_address, .rf_write_data, .rf_read_data, .ram_enable, .ram_write_enable, .ram_address, .ram_write_data,
    .ram_read_data, .bist_done(done), .bist_fail(fail), .macro_fail);

  // MACROS
  // Two channels, each with four register files and two RAMs behind their wrappers.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar f = 0; f < 4; f++) begin : g_rf
      sram_regfile_128x64 u_wrap (.clk, .bist_mode(bist_select), .read_enable(1'b0), .read_address('0),
        .read_data(rf_read_data[c][f]), .write_enable(1'b0), .write_address('0), .write_data('0),
        .bist_read_enable(rf_read_enable), .bist_read_address(rf_read_address), .bist_write_enable(rf_write_enable),
        .bist_write_address(rf_write_address), .bist_write_data(rf_write_data));
    end
    for (genvar r = 0; r < 2; r++) begin : g_ram
      sram_64x256 u_wrap (.clk, .bist_mode(bist_select), .enable(1'b0), .write_enable(1'b0), .address('0),
        .write_data('0), .read_data(ram_read_data[c][r]), .bist_enable(ram_enable),
        .bist_write_enable(ram_write_enable), .bist_address(ram_address), .bist_write_data(ram_write_data));
    end
  end

  // One run of the BIST with at most one fault in the models. macro_fail must name exactly the macros
  // that hold the fault, and the result must stay after bist_mode falls.
  task automatic run_case(string name, fault_kind_t kind, string instance_path, int row, int bit_index, int coupling_row, int coupling_bit,
                          bit rising, bit value, logic [11:0] expected_fail);
    int cycles;
    fault_kind = kind;
    fault_instance = instance_path;
    fault_row = row;
    fault_bit = bit_index;
    aggressor_row = coupling_row;
    aggressor_bit = coupling_bit;
    aggressor_rising = rising;
    coupling_value = value;
    fault_hits = 0;
    reset = 1;
    bist_mode = 0;
    repeat (3) @(posedge clk);
    reset = 0;
    @(posedge clk);
    bist_mode = 1;
    cycles = 0;
    while (!done && cycles < 20000) begin @(posedge clk); cycles++; end
    $display("%-38s cycles=%0d done=%0d fail=%0d macro_fail=%03h hits=%0d", name, cycles, done, fail, macro_fail, fault_hits);
    if (!done || macro_fail !== expected_fail || fail !== (expected_fail != 0)) begin
      $display("  MISMATCH: expected macro_fail=%03h", expected_fail);
      errors++;
    end
    bist_mode = 0;
    repeat (4) @(posedge clk);
    if (!done || macro_fail !== expected_fail) begin $display("  results not held"); errors++; end
  endtask

  initial begin
    // +faulty_clean puts a stuck-at 1 into the clean runs, which must then fail.
    fault_kind_t clean_kind;
    clean_kind = $test$plusargs("faulty_clean") ? FAULT_STUCK_AT_1 : FAULT_NONE;

    // CLEAN MODELS
    run_case("clean",                               clean_kind,            "g_channel[0].g_rf[1]", 3, 3, 0, 0, 1, 0, 12'h000);

    // STUCK-AT, TRANSITION AND COUPLING FAULTS
    // Coupling faults cover an aggressor below and above the victim, both transitions, inverting and
    // forcing effects, and aggressor and victim inside one word.
    run_case("rf stuck-at 0 c0 f2",                 FAULT_STUCK_AT_0,      "g_channel[0].g_rf[2]", 17, 5, 0, 0, 1, 0, 12'h004);
    run_case("rf stuck-at 1 c1 f3",                 FAULT_STUCK_AT_1,      "g_channel[1].g_rf[3]", 127, 63, 0, 0, 1, 0, 12'h080);
    run_case("ram stuck-at 0 c0 r1",                FAULT_STUCK_AT_0,      "g_channel[0].g_ram[1]", 63, 255, 0, 0, 1, 0, 12'h200);
    run_case("ram stuck-at 1 c1 r0",                FAULT_STUCK_AT_1,      "g_channel[1].g_ram[0]", 0, 0, 0, 0, 1, 0, 12'h400);
    run_case("rf transition up c0 f0",              FAULT_TRANSITION_UP,   "g_channel[0].g_rf[0]", 64, 31, 0, 0, 1, 0, 12'h001);
    run_case("rf transition down c1 f1",            FAULT_TRANSITION_DOWN, "g_channel[1].g_rf[1]", 3, 2, 0, 0, 1, 0, 12'h020);
    run_case("ram transition up c1 r1",             FAULT_TRANSITION_UP,   "g_channel[1].g_ram[1]", 40, 100, 0, 0, 1, 0, 12'h800);
    run_case("ram transition down c0 r0",           FAULT_TRANSITION_DOWN, "g_channel[0].g_ram[0]", 7, 8, 0, 0, 1, 0, 12'h100);
    run_case("rf coupling invert up below",         FAULT_COUPLING_INVERT, "g_channel[0].g_rf[1]", 90, 7, 10, 7, 1, 0, 12'h002);
    run_case("rf coupling invert down above",       FAULT_COUPLING_INVERT, "g_channel[1].g_rf[0]", 10, 7, 90, 7, 0, 0, 12'h010);
    run_case("rf coupling force up to 1 above",     FAULT_COUPLING_FORCE,  "g_channel[0].g_rf[3]", 5, 60, 6, 60, 1, 1, 12'h008);
    run_case("rf coupling force down to 0",         FAULT_COUPLING_FORCE,  "g_channel[1].g_rf[2]", 100, 0, 2, 1, 0, 0, 12'h040);
    run_case("ram coupling invert up below",        FAULT_COUPLING_INVERT, "g_channel[0].g_ram[0]", 50, 200, 12, 3, 1, 0, 12'h100);
    run_case("ram coupling force down to 1",        FAULT_COUPLING_FORCE,  "g_channel[1].g_ram[1]", 1, 9, 33, 9, 0, 1, 12'h800);
    run_case("ram coupling in a word",              FAULT_COUPLING_INVERT, "g_channel[0].g_ram[1]", 20, 4, 20, 5, 1, 0, 12'h200);
    run_case("rf coupling in a word",               FAULT_COUPLING_FORCE,  "g_channel[1].g_rf[3]", 77, 10, 77, 11, 0, 1, 12'h080);

    // CLEAN AGAIN
    run_case("clean again",                         clean_kind,            "g_channel[1].g_ram[0]", 3, 3, 0, 0, 1, 0, 12'h000);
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
    #2ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
