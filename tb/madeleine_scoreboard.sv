package madeleine_scoreboard;
  import madeleine_reference::*;

  // RESULT
  int errors = 0;
  int reported = 0;
  int report_limit = 40;
  longint cycle = 0;
  bit verbose = 0;

  function automatic void fail(input string message);
    errors++;
    if (reported < report_limit) begin
      reported++;
      $display("[cycle %0d] ERROR %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // MEMORY
  // The fabric holds what the block wrote; the reference holds what the media
  // masters were told.
  memory_image fabric_memory = new();
  memory_image reference_memory = new();

  // ADDRESS LOCKS
  // Random traffic never lets a read meet an outstanding write, or two writes meet,
  // on one 256-byte block, because AXI leaves those outcomes open. Directed tests
  // bypass the locks where the specification fixes the outcome.
  class address_locks;
    int readers[logic [31:0]];
    int writers[logic [31:0]];

    function bit free_for(input logic [39:0] address, input int bytes, input bit write);
      for (logic [39:0] block = {address[39:8], 8'd0}; block < address + 40'(bytes); block += 40'd256) begin
        if (writers.exists(block[39:8]) && writers[block[39:8]] > 0)
          return 0;
        if (write && readers.exists(block[39:8]) && readers[block[39:8]] > 0)
          return 0;
      end
      return 1;
    endfunction

    function void take(input logic [39:0] address, input int bytes, input bit write, input int delta);
      for (logic [39:0] block = {address[39:8], 8'd0}; block < address + 40'(bytes); block += 40'd256) begin
        if (write) begin
          if (!writers.exists(block[39:8]))
            writers[block[39:8]] = 0;
          writers[block[39:8]] += delta;
        end else begin
          if (!readers.exists(block[39:8]))
            readers[block[39:8]] = 0;
          readers[block[39:8]] += delta;
        end
      end
    endfunction
  endclass

  address_locks locks = new();

  // FABRIC ERROR REGION
  // Memory beats inside [error_low, error_high) are answered with error_code,
  // and a memory beat named in beat_error with its own code. R carries the
  // response of each memory beat, and B the worst over its burst's beats.
  logic [39:0] error_low = 40'd0;
  logic [39:0] error_high = 40'd0;
  logic [1:0]  error_code = 2'b10;
  logic [1:0]  beat_error[logic [34:0]];    // by address bits 39 to 5

  function automatic logic [1:0] fabric_response(input logic [39:0] address);
    if (beat_error.exists(address[39:5]))
      return beat_error[address[39:5]];
    return (address >= error_low && address < error_high) ? error_code : 2'b00;
  endfunction

  function automatic void expect_responses(transfer item);
    logic [1:0] response;
    item.beat_resp.delete();
    item.expected_bresp = 2'b00;
    if (is_config(item.address) && item.port == 8)
      return;
    for (int beat = 0; beat <= item.len; beat++) begin
      response = fabric_response(item.beat_address(beat));
      item.beat_resp.push_back(response);
      if (response > item.expected_bresp)
        item.expected_bresp = response;
    end
  endfunction

  // RESET WINDOW
  // Set from rst_n assertion until the ports reopen. Transfers outstanding then, or
  // accepted then, may end with SLVERR.
  bit reset_window = 0;

  // MEMORY PORT LOG
  class memory_event;
    int          channel;
    bit          write;
    logic [39:0] address;
    logic [7:0]  id;
    int          len;
    longint      cycle;
    longint      first_data_cycle = -1;
    longint      last_data_cycle = -1;
    longint      response_cycle = -1;
  endclass

  bit log_memory = 0;
  memory_event memory_log[$];

  function automatic memory_event log_request(input int channel, input bit write, input logic [39:0] address,
                                              input logic [7:0] id, input int len);
    memory_event entry;
    if (!log_memory)
      return null;
    entry = new();
    entry.channel = channel;
    entry.write = write;
    entry.address = address;
    entry.id = id;
    entry.len = len;
    entry.cycle = cycle;
    memory_log.push_back(entry);
    return entry;
  endfunction

  // First logged memory request inside [low, high)
  function automatic memory_event find_request(input logic [39:0] low, input logic [39:0] high, input bit write);
    foreach (memory_log[index])
      if (memory_log[index].write == write && memory_log[index].address >= low && memory_log[index].address < high)
        return memory_log[index];
    return null;
  endfunction

  // FABRIC BURSTS
  class fabric_burst;
    logic [7:0]   id;
    logic [39:0]  address;
    int           beats;
    int           done_beats;      // R beats sent, or W beats taken
    longint       ready_cycle;
    bit           data_complete;
    bit           committed;
    logic [255:0] data[8];
    logic [31:0]  strobe[8];
    logic [1:0]   response;
    memory_event  entry;
  endclass

  // THROUGHPUT COUNTERS
  longint channel_beats[2] = '{0, 0};
  bit count_beats = 0;

  // PORT AGENT
  // What one media master is asked to do and what it has outstanding.
  class port_agent;
    int port;
    bit has_read;
    bit has_write;

    transfer read_queue[$];
    transfer write_queue[$];
    transfer reads_out[$];
    transfer writes_out[$];
    transfer failed_writes[$];  // ended with SLVERR in a drain; their memory bursts may still leave

    bit random_reads;
    bit random_writes;
    int read_percent;
    int write_percent;
    int max_reads;
    int max_writes;
    int min_len;
    int max_len;
    bit block_bursts;          // whole 256-byte blocks, 16 beats each
    int min_blocks;
    int max_blocks;
    int channel_mode;          // -1 random, 0 or 1 fixed, 2 alternate
    int next_channel;
    logic [39:0] read_base;
    logic [39:0] write_base;
    int window_pages;          // 4 KB pages in each region
    int strobe_mode;
    int id_count;

    int rready_percent;
    int bready_percent;
    int wvalid_percent;
    bit hold_rready_low;
    bit early_w;
    bit strict_order;

    int window_beats;          // R and W beats in the throughput window
    int window_stalls;         // cycles in the window with AR or AW valid and not ready
    int reads_issued;
    int writes_issued;
    int reads_completed;
    int writes_completed;
    int sequence_number;

    function new(input int index);
      port = index;
      has_read = (port_kind(index) != CAMERA);
      has_write = (port_kind(index) != DISPLAY);
      random_reads = 0;
      random_writes = 0;
      read_percent = 100;
      write_percent = 100;
      max_reads = 8;
      max_writes = 8;
      min_len = 0;
      max_len = 15;
      block_bursts = 0;
      min_blocks = 1;
      max_blocks = 1;
      channel_mode = -1;
      next_channel = 0;
      read_base = 40'h01_0000_0000 + 40'(index) * 40'h0100_0000;
      write_base = read_base;
      window_pages = 64;
      strobe_mode = 1;
      id_count = 4;
      rready_percent = 100;
      bready_percent = 100;
      wvalid_percent = 100;
      hold_rready_low = 0;
      early_w = 0;
      strict_order = 1;
      window_beats = 0;
      window_stalls = 0;
      reads_issued = 0;
      writes_issued = 0;
      reads_completed = 0;
      writes_completed = 0;
      sequence_number = 0;
    endfunction

    function int choose_channel();
      int channel;
      case (channel_mode)
        0, 1: channel = channel_mode;
        2: begin
          channel = next_channel;
          next_channel = 1 - next_channel;
        end
        default: channel = $urandom_range(0, 1);
      endcase
      return channel;
    endfunction

    // Random burst inside the port's region that stays in one 4 KB page
    function transfer make_random(input bit write);
      transfer item;
      int len;
      int bytes;
      int offset;
      logic [39:0] page;
      logic [39:0] address;
      if (block_bursts) begin
        bytes = $urandom_range(min_blocks, max_blocks);
        len = 16 * bytes - 1;
        offset = $urandom_range(0, 16 - bytes) * 256;
      end else begin
        len = $urandom_range(min_len, max_len);
        bytes = (len + 1) * 16;
        offset = $urandom_range(0, (4096 - bytes) / 16) * 16;
      end
      page = (write ? write_base : read_base) + 40'($urandom_range(0, window_pages - 1)) * 40'h1000;
      address = page + 40'(offset);
      if (channel_of(address) != choose_channel())
        address[12] = ~address[12];
      item = new(port, write, address, len, 4'($urandom_range(0, id_count - 1)));
      if (write)
        item.fill_random(strobe_mode);
      return item;
    endfunction

    function int outstanding_reads();
      return reads_out.size();
    endfunction

    function int outstanding_writes();
      return writes_out.size();
    endfunction

    function bit idle();
      return read_queue.size() == 0 && write_queue.size() == 0 && reads_out.size() == 0 && writes_out.size() == 0;
    endfunction

    function void allow_slverr();
      foreach (reads_out[index])
        reads_out[index].slverr_allowed = 1;
      foreach (writes_out[index])
        writes_out[index].slverr_allowed = 1;
    endfunction
  endclass

  port_agent agents[PORTS];

  function automatic void create_agents();
    for (int port = 0; port < PORTS; port++)
      agents[port] = new(port);
  endfunction

  function automatic bit all_idle();
    for (int port = 0; port < PORTS; port++)
      if (!agents[port].idle())
        return 0;
    return 1;
  endfunction

  // Every memory burst must belong to a port burst that is outstanding: a read of
  // any read port that covers it, or a write of the port and AWID that its ID names.
  function automatic bit request_known(input bit write, input logic [39:0] address, input logic [7:0] id);
    int first;
    int last;
    transfer item;
    first = write ? int'(id[7:4]) : 0;
    last = write ? int'(id[7:4]) : PORTS - 1;
    if (first >= PORTS)
      return 0;
    for (int port = first; port <= last; port++) begin
      if (agents[port] == null)
        continue;
      if (write) begin
        foreach (agents[port].writes_out[index]) begin
          item = agents[port].writes_out[index];
          if (item.id == id[3:0] && {address[39:8], 8'h00} <= item.beat_address(item.len) &&
              {address[39:8], 8'hFF} >= item.beat_address(0))
            return 1;
        end
        foreach (agents[port].failed_writes[index]) begin
          item = agents[port].failed_writes[index];
          if (item.id == id[3:0] && {address[39:8], 8'h00} <= item.beat_address(item.len) &&
              {address[39:8], 8'hFF} >= item.beat_address(0))
            return 1;
        end
      end else begin
        foreach (agents[port].reads_out[index]) begin
          item = agents[port].reads_out[index];
          if ({address[39:8], 8'h00} <= item.beat_address(item.len) && {address[39:8], 8'hFF} >= item.beat_address(0))
            return 1;
        end
      end
    end
    return 0;
  endfunction

endpackage
