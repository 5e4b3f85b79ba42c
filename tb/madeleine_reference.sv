package madeleine_reference;

  // ADDRESS MAP
  localparam logic [39:0] CONFIG_BASE = 40'hFF_FFFF_0000;
  localparam int PORTS = 12;

  typedef enum int {DISPLAY, CAMERA, BEST_EFFORT} port_kind_t;

  function automatic port_kind_t port_kind(input int port);
    if (port < 4)
      return DISPLAY;
    if (port < 8)
      return CAMERA;
    return BEST_EFFORT;
  endfunction

  function automatic string port_name(input int port);
    string prefix[3] = '{"disp", "cam", "be"};
    return $sformatf("%s%0d", prefix[port / 4], port % 4);
  endfunction

  function automatic bit is_config(input logic [39:0] address);
    return address >= CONFIG_BASE;
  endfunction

  // Channel of a burst: parity of the 4 KB page bits
  function automatic int channel_of(input logic [39:0] address);
    return int'(^address[19:12]);
  endfunction

  // UNWRITTEN MEMORY PATTERN
  function automatic logic [31:0] pattern_word(input logic [39:0] address);
    logic [63:0] mix;
    mix = {24'd0, address[39:2], 2'b00} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    return mix[63:32] ^ mix[31:0];
  endfunction

  function automatic logic [255:0] pattern_line(input logic [34:0] index);
    logic [255:0] line;
    for (int word = 0; word < 8; word++)
      line[word*32 +: 32] = pattern_word({index, 5'd0} + 40'(word * 4));
    return line;
  endfunction

  // MEMORY IMAGE
  // Sparse byte image in 32-byte lines. Bytes whose value the specification leaves
  // open (a write cut short by a reset) are marked unknown and never compared.
  class memory_image;
    logic [255:0] lines[logic [34:0]];
    logic [31:0] unknown[logic [34:0]];

    function logic [255:0] line(input logic [34:0] index);
      if (lines.exists(index))
        return lines[index];
      return pattern_line(index);
    endfunction

    function void write_line(input logic [34:0] index, input logic [255:0] data, input logic [31:0] strobe);
      logic [255:0] value;
      if (strobe == 0)
        return;
      value = line(index);
      for (int b = 0; b < 32; b++)
        if (strobe[b])
          value[b*8 +: 8] = data[b*8 +: 8];
      lines[index] = value;
      if (unknown.exists(index))
        unknown[index] = unknown[index] & ~strobe;
    endfunction

    function void write_beat(input logic [39:0] address, input logic [127:0] data, input logic [15:0] strobe);
      if (address[4])
        write_line(address[39:5], {data, 128'd0}, {strobe, 16'd0});
      else
        write_line(address[39:5], {128'd0, data}, {16'd0, strobe});
    endfunction

    function logic [127:0] read_beat(input logic [39:0] address);
      logic [255:0] value;
      value = line(address[39:5]);
      return address[4] ? value[255:128] : value[127:0];
    endfunction

    function logic [15:0] unknown_beat(input logic [39:0] address);
      logic [31:0] mask;
      mask = unknown.exists(address[39:5]) ? unknown[address[39:5]] : 32'd0;
      return address[4] ? mask[31:16] : mask[15:0];
    endfunction

    function void mark_unknown(input logic [39:0] address, input int beats);
      logic [39:0] beat_address;
      for (int beat = 0; beat < beats; beat++) begin
        beat_address = address + 40'(beat * 16);
        if (!unknown.exists(beat_address[39:5]))
          unknown[beat_address[39:5]] = 32'd0;
        unknown[beat_address[39:5]] |= beat_address[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end
    endfunction
  endclass

  // BURST SPLIT
  // A port burst of 16-byte beats becomes memory bursts of at most eight 32-byte
  // beats, cut at every 256-byte boundary.
  typedef struct {
    logic [39:0] address;        // 32-byte aligned
    int          beats;
    bit          start_half;
    int          halves;
    bit          last;
  } memory_burst_t;

  function automatic void split_burst(input logic [39:0] address, input int len, ref memory_burst_t bursts[$]);
    int remaining;
    int room;
    int take;
    logic [39:0] cursor;
    memory_burst_t burst;
    bursts.delete();
    remaining = len + 1;
    cursor = {address[39:4], 4'd0};
    while (remaining > 0) begin
      room = (256 - int'(cursor[7:0])) / 16;
      take = (remaining < room) ? remaining : room;
      burst.address = {cursor[39:5], 5'd0};
      burst.start_half = cursor[4];
      burst.halves = take;
      burst.beats = (int'(cursor[4]) + take + 1) / 2;
      remaining -= take;
      burst.last = (remaining == 0);
      bursts.push_back(burst);
      cursor += 40'(take * 16);
    end
  endfunction

  // SLACK
  function automatic logic signed [15:0] saturate16(input longint value);
    if (value > 32767)
      return 16'sh7FFF;
    if (value < -32768)
      return 16'sh8000;
    return 16'(value);
  endfunction

  // slack = (L0 + D - L) * T - X, with the line difference taken modulo 4096 as a
  // signed 12-bit number and the result saturated to 16 bits
  function automatic logic signed [15:0] slack(input logic [11:0] start_line, input logic [3:0] depth,
                                               input logic [11:0] line, input logic [15:0] line_time,
                                               input logic [15:0] pixel);
    logic [11:0] lines_left;
    longint product;
    lines_left = start_line + 12'(depth) - line;
    product = longint'($signed(lines_left)) * longint'(line_time) - longint'(pixel);
    return saturate16(product);
  endfunction

  // Requested-line counter of a real-time port. A byte count adds each memory
  // burst as it enters the queue; the line steps by one when the count reaches
  // the bytes per line, which is then subtracted. A memory burst keeps the line
  // as it stood before its own bytes.
  class line_counter;
    logic [11:0] requested_line;
    int          byte_count;
    int          line_bytes;

    function new();
      requested_line = 0;
      byte_count = 0;
      line_bytes = 7680;
    endfunction

    function void rearm(input logic [11:0] line);
      requested_line = line;
      byte_count = 0;
    endfunction

    function logic [11:0] accept_memory_burst(input int halves);
      logic [11:0] start_line;
      start_line = requested_line;
      byte_count += halves * 16;
      if (byte_count >= line_bytes) begin
        requested_line += 12'd1;
        byte_count -= line_bytes;
      end
      return start_line;
    endfunction

    // L0 of each memory burst of a port burst, oldest first
    function void accept(input logic [39:0] address, input int len, ref logic [11:0] start_lines[$]);
      memory_burst_t bursts[$];
      split_burst(address, len, bursts);
      start_lines.delete();
      foreach (bursts[index])
        start_lines.push_back(accept_memory_burst(bursts[index].halves));
    endfunction
  endclass

  // KEY ORDER
  localparam logic [1:0] CLASS_URGENT = 2'd0;
  localparam logic [1:0] CLASS_BEST_EFFORT = 2'd1;
  localparam logic [1:0] CLASS_RELAXED = 2'd2;

  function automatic logic [17:0] realtime_key(input bit enabled, input logic signed [15:0] slack_value,
                                               input logic signed [15:0] threshold);
    if (!enabled)
      return {CLASS_RELAXED, 16'hFFFF};
    if (slack_value < threshold)
      return {CLASS_URGENT, slack_value ^ 16'h8000};
    return {CLASS_RELAXED, slack_value ^ 16'h8000};
  endfunction

  function automatic logic [17:0] best_effort_key(input int age);
    logic [15:0] saturated;
    saturated = (age > 65535) ? 16'hFFFF : 16'(age);
    return {CLASS_BEST_EFFORT, ~saturated};
  endfunction

  // Ports in grant order of their keys (least first); equal keys keep the given order
  function automatic void sort_by_key(input logic [17:0] keys[$], ref int order[$]);
    int position;
    order.delete();
    for (int entry = 0; entry < keys.size(); entry++) begin
      position = order.size();
      for (int placed = 0; placed < order.size(); placed++)
        if (keys[entry] < keys[order[placed]]) begin
          position = placed;
          break;
        end
      order.insert(position, entry);
    end
  endfunction

  // EXPECTED TRANSFER
  // One port burst as the bench issued it, with the data a read must return or a
  // write carries, and the times at which its phases were seen.
  class transfer;
    int          port;
    bit          write;
    logic [39:0] address;
    int          len;
    logic [3:0]  id;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [127:0] data[$];
    logic [127:0] alternate[$];  // other allowed value of each byte, where the order is free
    logic [1:0]  beat_resp[$];   // expected rresp of each beat
    logic [1:0]  expected_bresp;
    logic [127:0] seen[$];
    logic [15:0] strobe[$];
    logic [15:0] unknown[$];
    logic [31:0] config_mask;    // bits of a configuration read that are compared
    bit          slverr_allowed;
    bit          slverr_seen;
    int          beats_done;
    int          w_beats_sent;
    bit          done;
    longint      present_cycle;
    longint      accept_cycle;
    longint      first_data_cycle;
    longint      last_data_cycle;
    longint      response_cycle;
    int          sequence_number;
    bit          locked;
    bit          bypass_locks;   // a directed case where the specification fixes the outcome
    bit          data_given;     // expected read data set by the test
    bit          order_free;     // a write whose order against another is free: its bytes become unknown

    function new(input int port_index, input bit is_write, input logic [39:0] start, input int length,
                 input logic [3:0] id_value);
      port = port_index;
      write = is_write;
      address = start;
      len = length;
      id = id_value;
      size = 3'd4;
      burst = 2'd1;
      expected_bresp = 2'b00;
      config_mask = 32'hFFFF_FFFF;
      present_cycle = -1;
      accept_cycle = -1;
      first_data_cycle = -1;
      last_data_cycle = -1;
      response_cycle = -1;
    endfunction

    function logic [39:0] beat_address(input int beat);
      return {address[39:4], 4'd0} + 40'(beat * 16);
    endfunction

    function int bytes();
      return (len + 1) * 16;
    endfunction

    function string describe();
      return $sformatf("%s %s addr %h len %0d id %0d", port_name(port), write ? "write" : "read",
                       address, len, id);
    endfunction

    function string progress();
      if (accept_cycle < 0)
        return "never accepted";
      if (write)
        return $sformatf("accepted at %0d, %0d W beats taken", accept_cycle, w_beats_sent);
      return $sformatf("accepted at %0d, %0d R beats", accept_cycle, beats_done);
    endfunction

    // Expected read data from an image, taken when the read is presented
    function void expect_from(memory_image image);
      data.delete();
      unknown.delete();
      for (int beat = 0; beat <= len; beat++) begin
        data.push_back(image.read_beat(beat_address(beat)));
        unknown.push_back(image.unknown_beat(beat_address(beat)));
      end
    endfunction

    function void fill_random(input int strobe_mode);
      data.delete();
      strobe.delete();
      for (int beat = 0; beat <= len; beat++) begin
        data.push_back({$urandom, $urandom, $urandom, $urandom});
        case (strobe_mode)
          0: strobe.push_back(16'hFFFF);
          1: strobe.push_back(($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'hFFFF);
          default: strobe.push_back(16'($urandom));
        endcase
      end
    endfunction

    function void apply_to(memory_image image);
      for (int beat = 0; beat <= len; beat++)
        image.write_beat(beat_address(beat), data[beat], strobe[beat]);
    endfunction
  endclass

endpackage
