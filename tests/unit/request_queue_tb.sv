module request_queue_tb;
  localparam int WIDTH = 16;
  localparam int DEPTHS [3] = '{2, 4, 8};

  logic clk = 0;
  always #5 clk = ~clk;
  logic core_reset = 1;
  logic scan_en = 0;
  int errors [3] = '{0, 0, 0};
  bit finished [3] = '{0, 0, 0};

  // One queue of each depth, each against its own model with random push and pop.
  for (genvar q = 0; q < 3; q++) begin : g_queue
    localparam int DEPTH = DEPTHS[q];

    logic push;
    logic pop;
    logic [WIDTH-1:0] push_data;
    logic [WIDTH-1:0] head_data;
    logic [WIDTH-1:0] next_data;
    logic [WIDTH-1:0] head_data_next;
    logic [WIDTH-1:0] next_data_next;
    logic head_valid;
    logic next_valid;
    logic head_valid_next;
    logic next_valid_next;
    logic full;
    logic [3:0] occupancy;
    logic [WIDTH-1:0] model [$];

    request_queue #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (.clk, .core_reset, .scan_en, .push, .push_data, .pop,
      .head_valid, .head_data, .next_valid, .next_data, .head_valid_next, .head_data_next, .next_valid_next,
      .next_data_next, .full, .occupancy);

    initial begin
      push = 0;
      pop = 0;
      push_data = 0;
      wait (!core_reset);
      for (int cycle = 0; cycle < 20000; cycle++) begin
        // STIMULUS
        pop = (model.size() > 0) && ($urandom_range(99) < 45);
        push = ((model.size() < DEPTH) || pop) && ($urandom_range(99) < 50);
        push_data = WIDTH'($urandom);
        #1;

        // OUTPUTS OF THIS CYCLE
        if (head_valid !== (model.size() > 0) || next_valid !== (model.size() > 1)
            || occupancy !== 4'(model.size()) || full !== (model.size() == DEPTH)) begin
          $display("FAIL depth %0d cycle %0d flags: head %b next %b occupancy %0d model %0d", DEPTH, cycle,
                   head_valid, next_valid, occupancy, model.size());
          errors[q]++;
        end
        if (model.size() > 0 && head_data !== model[0]) begin
          $display("FAIL depth %0d head %h expected %h", DEPTH, head_data, model[0]);
          errors[q]++;
        end
        if (model.size() > 1 && next_data !== model[1]) begin
          $display("FAIL depth %0d next %h expected %h", DEPTH, next_data, model[1]);
          errors[q]++;
        end

        // STATE AFTER THIS CYCLE
        if (pop) void'(model.pop_front());
        if (push) model.push_back(push_data);
        if (head_valid_next !== (model.size() > 0) || next_valid_next !== (model.size() > 1)) begin
          $display("FAIL depth %0d cycle %0d next-state flags", DEPTH, cycle);
          errors[q]++;
        end
        if (model.size() > 0 && head_data_next !== model[0]) begin
          $display("FAIL depth %0d head_data_next %h expected %h", DEPTH, head_data_next, model[0]);
          errors[q]++;
        end
        if (model.size() > 1 && next_data_next !== model[1]) begin
          $display("FAIL depth %0d next_data_next %h expected %h", DEPTH, next_data_next, model[1]);
          errors[q]++;
        end
        @(negedge clk);
        if (errors[q] > 10) break;
      end
      finished[q] = 1;
    end
  end

  initial begin
    int total;
    repeat (3) @(negedge clk);
    core_reset = 0;
    wait (finished[0] && finished[1] && finished[2]);
    total = errors[0] + errors[1] + errors[2];
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $fatal(1, "%0d errors", total);
    end
  end

  // WATCHDOG
  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
