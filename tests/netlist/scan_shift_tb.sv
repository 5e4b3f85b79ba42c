`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam int EXTRA_SHIFTS = 64;             // shifts beyond the longest chain
  localparam int SHIFTS = LONGEST_CHAIN + EXTRA_SHIFTS;
  // Phase 0 first rises at the third rising test_clk edge after test_rst_n rises: two synchronizer
  // stages and the phase flop. Group g follows g edges later and every 4 edges after that.
  localparam int FIRST_EDGE = 3;

  logic clk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic por_n = 1;
  logic test_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic bist_mode = 0;
  logic [127:0] scan_in = '0;
  logic [127:0] scan_out;
  logic bist_done;
  logic bist_fail;

  always #1.25ns test_clk = ~test_clk;

  netlist_harness harness (.*);

  // PATTERN
  bit pattern [CHAIN_COUNT][SHIFTS + 1];
  int seed = 1;

  // EDGE SCHEDULE
  int rising_edges = 0;
  int release_edge = -1;

  always @(posedge test_clk) rising_edges++;

  // Shift k of group g is at rising edge release_edge + FIRST_EDGE + g + 4k. The check runs on the
  // falling edge that follows: scan_out is compared and the next bit is put on scan_in, well inside
  // the 4 ns that the scan inputs have after their group's edge.
  int errors = 0;
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int early_changes [CHAIN_COUNT];
  logic [127:0] last_scan_out = 'x;
  int failed_chains [4];

  always @(negedge test_clk) begin
    int since;
    int group;
    int shift;
    int length;
    logic expected;
    since = (release_edge < 0) ? -1 : rising_edges - release_edge - FIRST_EDGE;
    group = (since < 0) ? -1 : since % 4;
    shift = (since < 0) ? -1 : since / 4;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = CHAIN_LENGTH[chain];
      if (CHAIN_GROUP[chain] == group && shift < SHIFTS) begin
        if (shift >= length - 1) begin
          expected = pattern[chain][shift - length + 1] ^ length[0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("FAIL chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] <= pattern[chain][shift + 1];
      end else if (since >= 0 && scan_out[chain] !== last_scan_out[chain]) begin
        if (early_changes[chain] < 3) begin
          $display("FAIL chain %0d of group %0d changed in quarter %0d of shift %0d", chain, CHAIN_GROUP[chain], group, shift);
        end
        early_changes[chain]++;
      end
    end
    last_scan_out = scan_out;
  end

  // SHIFT
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift <= SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom());
      end
      scan_in[chain] = pattern[chain][0];
    end

    // The phase state starts unknown and clears after seven low samples of the synchronized reset.
    repeat (12) @(negedge test_clk);
    test_mode = 1;
    scan_en = 1;
    repeat (6) @(negedge test_clk);

    // SHIFTS sets of four phase pulses
    release_edge = rising_edges;
    test_rst_n = 1;
    repeat (4 * SHIFTS - 2) @(negedge test_clk);
    test_rst_n = 0;
    repeat (16) @(negedge test_clk);

    // STATE AFTER THE LAST SHIFT
    // The generator has stopped, and each chain holds the last bits shifted in.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected;
      bit failed;
      expected = pattern[chain][SHIFTS - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
      failed = mismatches[chain] != 0 || early_changes[chain] != 0;
      if (scan_out[chain] !== expected) begin
        $display("FAIL chain %0d after the stop: scan_out %b, expected %b", chain, scan_out[chain], expected);
        failed = 1;
      end
      if (compared[chain] != SHIFTS - CHAIN_LENGTH[chain] + 1) begin
        $display("FAIL chain %0d: %0d bits compared", chain, compared[chain]);
        failed = 1;
      end
      if (failed) begin
        $display("chain %0d of group %0d, %0d flops: %0d mismatches, %0d changes outside its quarter", chain,
                 CHAIN_GROUP[chain], CHAIN_LENGTH[chain], mismatches[chain], early_changes[chain]);
        failed_chains[CHAIN_GROUP[chain]]++;
        errors++;
      end
    end

    $display("scan shift: %0d chains, %0d shifts, %0d to %0d bits compared per chain, failing chains by group %0d %0d %0d %0d",
             CHAIN_COUNT, SHIFTS, SHIFTS - LONGEST_CHAIN + 1, SHIFTS - SHORTEST_CHAIN + 1, failed_chains[0],
             failed_chains[1], failed_chains[2], failed_chains[3]);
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
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
