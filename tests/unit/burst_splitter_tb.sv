module burst_splitter_tb;
  logic clk = 0;
  always #5 clk = ~clk;
  logic core_reset, port_close;
  logic axvalid, axready;
  logic [39:0] axaddr;
  logic [3:0] axid;
  logic [7:0] axlen;
  logic accepted, piece_valid, piece_take;
  logic [39:5] piece_addr;
  logic piece_start_half, piece_last, piece_channel, piece_window, busy;
  logic [4:0] piece_halves;
  logic [2:0] piece_beats_m1;
  logic [3:0] piece_id;
  int errors = 0;
  int stall_percent = 0;

  burst_splitter #(.CONFIG_WINDOW(1'b1)) dut (.*);

  // EXPECTED PORT BURSTS
  logic [39:0] expected_address [$];
  int expected_length [$];
  int expected_id [$];
  logic [39:0] current_address;
  int current_left;
  int current_id;
  bit current_active = 0;
  int pieces = 0;
  int accepts = 0;

  // QUEUE SIDE
  // Pieces are taken with a random stall.
  logic take_future = 1'b1;
  logic take_now;
  always @(negedge clk) begin
    take_now = take_future;
    take_future = ($urandom_range(99) >= stall_percent);
  end
  assign piece_take = piece_valid & take_now;

  always @(posedge clk) begin
    if (accepted) accepts++;
    if (piece_valid & piece_take) begin
      int expected_halves;
      int offset;
      if (!current_active) begin
        if (expected_address.size() == 0) begin $display("FAIL piece without burst"); errors++; end
        else begin
          current_address = expected_address.pop_front(); current_left = expected_length.pop_front(); current_id = expected_id.pop_front(); current_active = 1;
        end
      end
      offset = current_address[7:4];
      expected_halves = (current_left < 16 - offset) ? current_left : 16 - offset;
      if ({piece_addr, piece_start_half} !== current_address[39:4] || piece_halves !== 5'(expected_halves)
          || piece_beats_m1 !== 3'((offset % 2 + expected_halves - 1) / 2) || piece_id !== 4'(current_id)
          || piece_last !== (current_left == expected_halves) || piece_channel !== ^current_address[19:12]
          || piece_window !== (current_address >= 40'hFF_FFFF_0000)) begin
        $display("FAIL piece addr %h/%h halves %0d/%0d beats_m1 %0d last %b id %0d", {piece_addr, piece_start_half, 4'h0},
                 current_address, piece_halves, expected_halves, piece_beats_m1, piece_last, piece_id);
        errors++;
      end
      pieces++;
      // A burst that would cross 4 KB wraps inside its page.
      current_address = {current_address[39:12], 12'(current_address[11:0] + 12'(expected_halves * 16))};
      current_left = current_left - expected_halves;
      if (current_left == 0) current_active = 0;
    end
  end

  task automatic send(input logic [39:0] addr, input int len, input int id);
    bit ready_seen;
    axvalid = 1; axaddr = addr; axlen = 8'(len); axid = 4'(id);
    expected_address.push_back({addr[39:4], 4'h0}); expected_length.push_back(len + 1); expected_id.push_back(id);
    do begin ready_seen = axready; @(negedge clk); end while (!ready_seen);
    axvalid = 0;
  endtask

  initial begin
    int cycles;
    core_reset = 1; port_close = 0; axvalid = 0; axaddr = 0; axlen = 0; axid = 0;
    repeat (3) @(negedge clk);
    core_reset = 0;

    // AXLEN 255 AND 127
    // Aligned and at a 16-byte offset, every piece at most 8 beats inside 256 bytes.
    send(40'h00_0000_1000, 255, 1);
    send(40'h00_0000_2010, 255, 2);
    send(40'h00_0000_4010, 254, 10);
    send(40'h00_0000_3000, 127, 3);
    send(40'h00_0000_4010, 127, 4);
    send(40'h00_0000_50F0, 0, 5);
    send(40'h00_0000_60F0, 1, 6);
    send(40'h00_0000_7FF0, 0, 7);
    send(40'h00_0000_8E10, 30, 8);
    send(40'hFF_FFFF_0100, 3, 9);
    repeat (300) @(posedge clk);
    if (pieces != 16 + 17 + 16 + 8 + 9 + 1 + 2 + 1 + 2 + 1) begin $display("FAIL piece count %0d", pieces); errors++; end
    else $display("AxLEN 255 and 127 bursts split into %0d memory bursts", pieces);

    // SINGLE-BEAT STREAM
    // Back to back with the queue always taking, one burst a cycle. Addresses are driven from a
    // falling edge, as in every section, to avoid a race with the rising edge.
    cycles = 0;
    accepts = 0;
    @(negedge clk);
    fork
      begin
        int start;
        start = int'($time);
        for (int i = 0; i < 40; i++) send(40'h00_0000_A000 + 40'(i * 16), 0, i % 16);
        cycles = (int'($time) - start) / 10;
        if (cycles > 41) begin $display("FAIL single-beat stream slower than one a cycle"); errors++; end
      end
      begin
        repeat (44) @(posedge clk);
      end
    join
    repeat (5) @(posedge clk);
    if (accepts != 40) begin $display("FAIL accepts %0d", accepts); errors++; end
    $display("single-beat stream: 40 accepted in %0d cycles", cycles);

    // RANDOM BURSTS WITH QUEUE STALLS
    stall_percent = 30;
    @(negedge clk);
    for (int i = 0; i < 300; i++) begin
      logic [39:0] a;
      int l;
      a = {$urandom, $urandom} & 40'hFF_FFFF_FFF0;
      l = $urandom_range(255);
      if (a[11:4] + l > 255) l = 255 - a[11:4];
      send(a, l, i % 16);
    end
    repeat (3000) @(posedge clk);
    if (expected_address.size() != 0 || current_active) begin $display("FAIL bursts left %0d", expected_address.size()); errors++; end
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
    #10000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end
endmodule
