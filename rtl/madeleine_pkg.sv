// Shared types and sizes of the arbiter core.
package madeleine_pkg;

  // PORTS AND CHANNELS
  localparam int PORTS = 12;
  localparam int READ_PORTS = 8;
  localparam int WRITE_PORTS = 8;

  // BUFFERS
  localparam int TAGS = 16;          // reorder tags per channel
  localparam int SLOTS = 16;         // write-buffer slots per channel
  localparam int RESERVED_TAGS = 2;  // held back from best-effort reads
  localparam int RESERVED_SLOTS = 2; // held back from best-effort writes
  localparam int RESPONSE_FIFO_DEPTH = 8;
  localparam int WRITE_FIFO_DEPTH = 8;
  localparam int R_BUFFER_DEPTH = 8;

  // KEY CLASSES
  localparam logic [1:0] CLASS_URGENT = 2'd0;
  localparam logic [1:0] CLASS_BEST_EFFORT = 2'd1;
  localparam logic [1:0] CLASS_RELAXED = 2'd2;

  // CONFIGURATION WINDOW
  localparam logic [39:0] CONFIG_BASE = 40'hFF_FFFF_0000;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Port index of each media port: disp 0-3, cam 4-7, be 8-11.
  function automatic int read_port_index(input int read_port);
    return (read_port < 4) ? read_port : read_port + 4;
  endfunction

  function automatic int write_port_index(input int write_port);
    return write_port + 4;
  endfunction

  // Memory burst request as presented by a port
  typedef struct packed {
    logic        valid;
    logic        channel;
    logic        write;
    logic        best_effort;
    logic [17:0] key;
    logic [2:0]  beats_m1;
    logic [39:5] addr;
    logic        start_half;
    logic [4:0]  halves;
    logic        last;
    logic [3:0]  id;
  } port_req_t;

  // Tag or slot returned for a grant
  typedef struct packed {
    logic       valid;
    logic [3:0] port;
    logic [3:0] slot;
  } alloc_t;

  // Head of a read port's response FIFO
  typedef struct packed {
    logic       valid;
    logic       channel;
    logic [3:0] tag;
  } rsp_head_t;

  // One 128-bit beat from a response lane
  typedef struct packed {
    logic         valid;
    logic [3:0]   port;
    logic [127:0] data;
    logic [3:0]   id;
    logic [1:0]   resp;
    logic         last;
    logic         done;
  } rsp_beat_t;

  // Oldest granted write of a port whose data is still to come
  typedef struct packed {
    logic       valid;
    logic       channel;
    logic [3:0] slot;
    logic       best_effort;
    logic [4:0] halves;
    logic       start_half;
  } w_head_t;

  // One registered W beat of a port
  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } w_beat_t;

  // Write response toward a port
  typedef struct packed {
    logic       valid;
    logic [3:0] port;
    logic [3:0] id;
    logic [1:0] resp;
  } bresp_t;

  // Tag table entry written at allocation
  typedef struct packed {
    logic       valid;
    logic [3:0] tag;
    logic [3:0] port;
    logic [3:0] id;
    logic [2:0] beats_m1;
    logic       start_half;
    logic [4:0] halves;
    logic       last;
    logic       best_effort;
  } tag_write_t;

  // Write-buffer slot entry written at allocation
  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [3:0]  port;
    logic [3:0]  id;
    logic [2:0]  beats_m1;
    logic [39:5] addr;
    logic        start_half;
    logic [4:0]  halves;
  } slot_write_t;

  // Tag or slot handed back to its free list
  typedef struct packed {
    logic       valid;
    logic [3:0] index;
  } release_t;

  // STROBE CODES
  // The write buffer keeps 8 bits of strobe code per 128-bit half, {first, second}. With first
  // above second the half has no strobe (second even) or every strobe (second odd). With both
  // equal, only byte first is off. With first below second, bytes first and second are the
  // half's two lowest bytes that are off, and they carry the half's 16 strobes, low byte in
  // byte first, so no strobe table is needed beside the buffer.
  localparam logic [7:0] STROBE_CODE_NONE = 8'h10;
  localparam logic [7:0] STROBE_CODE_ALL = 8'h21;

  // The two lowest bytes that are off are found by a tree over pairs, fours, eights and the
  // half, which keeps the code about eight gates deep.
  function automatic logic [7:0] strobe_encode(logic [15:0] strobe);
    logic [15:0] found;
    logic [15:0] two;
    logic [15:0][3:0] first;
    logic [15:0][3:0] second;

    for (int i = 0; i < 16; i++) begin
      found[i] = ~strobe[i];
      two[i] = 1'b0;
      first[i] = 4'(i);
      second[i] = 4'(i);
    end

    for (int width = 8; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        second[j] = two[2*j] ? second[2*j] : (found[2*j] ? first[2*j+1] : second[2*j+1]);
        first[j] = found[2*j] ? first[2*j] : first[2*j+1];
        two[j] = two[2*j] | (found[2*j] & found[2*j+1]) | two[2*j+1];
        found[j] = found[2*j] | found[2*j+1];
      end
    end

    if (~found[0]) begin
      strobe_encode = STROBE_CODE_ALL;
    end else if (strobe == 16'h0000) begin
      strobe_encode = STROBE_CODE_NONE;
    end else if (~two[0]) begin
      strobe_encode = {first[0], first[0]};
    end else begin
      strobe_encode = {first[0], second[0]};
    end
  endfunction

  // The W beat's data as the buffer keeps it: the strobes go into the two lowest bytes that are
  // off. With one byte off, or none on, those bytes carry no data either.
  function automatic logic [127:0] strobe_spread(logic [127:0] data, logic [15:0] strobe);
    logic [15:0] off;
    logic [15:0] one_below;
    logic [15:0] two_below;

    off = ~strobe;
    strobe_spread = data;
    for (int b = 0; b < 16; b++) begin
      one_below[b] = |(off & ((16'd1 << b) - 16'd1));
      two_below[b] = |(off & one_below & ((16'd1 << b) - 16'd1));
      if (off[b] & ~one_below[b]) begin
        strobe_spread[b*8 +: 8] = strobe[7:0];
      end
      if (off[b] & one_below[b] & ~two_below[b]) begin
        strobe_spread[b*8 +: 8] = strobe[15:8];
      end
    end
  endfunction

  function automatic logic [15:0] strobe_decode(logic [7:0] code, logic [127:0] data);
    logic [3:0] first_index;
    logic [3:0] second_index;

    first_index = code[7:4];
    second_index = code[3:0];
    if (first_index > second_index) begin
      strobe_decode = {16{second_index[0]}};
    end else if (first_index == second_index) begin
      strobe_decode = ~(16'd1 << first_index);
    end else begin
      strobe_decode = {data[second_index*8 +: 8], data[first_index*8 +: 8]};
    end
  endfunction

  // Memory burst waiting in a port's request queue
  typedef struct packed {
    logic [39:5] addr;
    logic        start_half;
    logic [4:0]  halves;
    logic [2:0]  beats_m1;
    logic        last;
    logic [3:0]  id;
    logic        channel;
    logic        window;       // configuration access, answered inside the port
    logic [11:0] start_line;   // requested line at acceptance (L0)
  } queue_entry_t;

  // Signed 16-bit a < b as a two-level compare of 4-bit groups, which keeps the urgent
  // compare short on the preemption paths.
  function automatic logic signed_less(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] a_offset;
    logic [15:0] b_offset;
    logic [3:0] group_less;
    logic [3:0] group_equal;
    a_offset = a ^ 16'h8000;
    b_offset = b ^ 16'h8000;
    for (int g = 0; g < 4; g++) begin
      group_less[g] = a_offset[g*4 +: 4] < b_offset[g*4 +: 4];
      group_equal[g] = a_offset[g*4 +: 4] == b_offset[g*4 +: 4];
    end
    return group_less[3] | (group_equal[3] & group_less[2]) | (group_equal[3] & group_equal[2] & group_less[1]) | (group_equal[3] & group_equal[2] & group_equal[1] & group_less[0]);
  endfunction

endpackage
