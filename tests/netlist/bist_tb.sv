`timescale 1ns/1ps
module bist_tb;
  import sram_fault_pkg::*;

  localparam int DONE_LIMIT = 4000;             // cycles from bist_mode to bist_done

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

  // FAULT
  // +fault=KIND puts one fault into the macro model whose path contains +fault_instance.
  string kind_name = "none";

  initial begin
    void'($value$plusargs("fault=%s", kind_name));
    void'($value$plusargs("fault_instance=%s", fault_instance));
    void'($value$plusargs("fault_row=%d", fault_row));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("aggressor_row=%d", aggressor_row));
    void'($value$plusargs("aggressor_bit=%d", aggressor_bit));
    case (kind_name)
      "none": fault_kind = FAULT_NONE;
      "stuck_at_0": fault_kind = FAULT_STUCK_AT_0;
      "stuck_at_1": fault_kind = FAULT_STUCK_AT_1;
      "transition_up": fault_kind = FAULT_TRANSITION_UP;
      "transition_down": fault_kind = FAULT_TRANSITION_DOWN;
      "coupling_invert": fault_kind = FAULT_COUPLING_INVERT;
      default: $fatal(1, "unknown fault %s", kind_name);
    endcase
  end

  int errors = 0;
  int cycles = 0;

  initial begin
    // POWER-ON RESET
    repeat (16) @(posedge clk);
    por_n <= 1;
    repeat (16) @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("FAIL after reset: bist_done %b, bist_fail %b", bist_done, bist_fail);
      errors++;
    end

    // RUN
    bist_mode <= 1;
    while (bist_done !== 1'b1 && cycles < 2 * DONE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    $display("bist run: %0d cycles, bist_done %b, bist_fail %b, fault %s in '%s', %0d fault hits", cycles, bist_done,
             bist_fail, kind_name, fault_instance, fault_hits);
    if (bist_done !== 1'b1 || cycles > DONE_LIMIT) begin
      $display("FAIL bist_done not high within %0d cycles", DONE_LIMIT);
      errors++;
    end
    if (bist_fail !== 1'b0) begin
      $display("FAIL bist_fail %b", bist_fail);
      errors++;
    end

    // RESULT HELD AFTER BIST MODE
    bist_mode <= 0;
    repeat (16) @(posedge clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      $display("FAIL after bist_mode fell: bist_done %b, bist_fail %b", bist_done, bist_fail);
      errors++;
    end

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
