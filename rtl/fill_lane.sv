// One write fill lane: takes a port's W beats over the fill bus into two row holding registers.
module fill_lane
  import madeleine_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    claim,              // load the burst below at the end of this cycle
  input  logic [2:0]              claim_port,         // write port 0..7
  input  logic [3:0]              claim_slot,
  input  logic [4:0]              claim_start,        // start_half
  input  logic [4:0]              claim_end,          // start_half + halves
  input  logic                    claim_best_effort,
  input  logic                    stop,               // preempted: save the running burst
  input  logic                    drop_next,          // the queued burst moves to the other lane
  input  w_beat_t                 bus,                // W beat of the port that fill_sel selects
  input  logic [WRITE_PORTS-1:0]  beat_valid,         // W beat valid of every write port
  output logic [WRITE_PORTS-1:0]  fill_sel,
  input  logic [1:0]              buffer_written,     // holding register written to the RAM this cycle
  output logic [1:0]              buffer_pending,
  output logic [1:0][5:0]         buffer_row,
  output logic [1:0][511:0]       buffer_data,
  output logic                    buffer_first,       // older of two pending registers
  output logic                    code_write,
  output logic [3:0]              code_slot,
  output logic [3:0]              code_half,
  output logic [7:0]              code,
  output logic                    filled,             // last beat of the running burst taken
  output logic [3:0]              filled_slot,
  output logic                    complete,           // last row of a burst written to the RAM
  output logic [3:0]              complete_slot,
  output logic                    running_valid,
  output logic                    running_best_effort,
  output logic [2:0]              running_port,
  output logic [3:0]              running_slot,
  output logic                    next_valid,
  output logic [3:0]              next_slot,
  output logic [4:0]              next_start,
  output logic [4:0]              next_end,
  output logic                    next_best_effort,
  output logic                    stopped_valid,
  output logic [2:0][2:0]         context_port,       // running, next, stopped
  output logic [2:0]              context_valid
);

  typedef struct packed {
    logic       valid;
    logic [2:0] port;
    logic [3:0] slot;
    logic [4:0] position;
    logic [4:0] end_half;
    logic       final_half;                         // position is the burst's last half
    logic       best_effort;
    logic       has_buffer;
    logic       buffer;
  } fill_context_t;

  fill_context_t running;
  fill_context_t next;
  fill_context_t stopped;

  assign running_valid = running.valid;
  assign running_best_effort = running.best_effort;
  assign running_port = running.port;
  assign running_slot = running.slot;
  assign next_valid = next.valid;
  assign next_slot = next.slot;
  assign next_start = next.position;
  assign next_end = next.end_half;
  assign next_best_effort = next.best_effort;
  assign stopped_valid = stopped.valid;
  assign context_port = {stopped.port, next.port, running.port};
  assign context_valid = {stopped.valid, next.valid, running.valid};

  // TAKE
  logic take;
  logic [4:0] position_next;
  logic row_done;
  logic burst_done;

  // The fill select drives the wide W bus, so a copy of it decides the take from the valid
  // flags of every port, which keeps that fan-out off the lane's own loop.
  logic [WRITE_PORTS-1:0] take_sel;

  assign take = |(take_sel & beat_valid);
  assign position_next = running.position + 5'd1;
  assign row_done = take & ((running.position[1:0] == 2'd3) | running.final_half);
  assign burst_done = take & running.final_half;


  assign filled = burst_done;
  assign filled_slot = running.slot;

  // STROBE CODE
  // The code reaches the slot a cycle after its beat is taken. The slot drains only after its
  // last row has been written to the RAM, which comes later.
  always_ff @(posedge clk) begin
    if (reset) begin
      code_write <= 1'b0;
    end else begin
      code_write <= take;
    end
    code_slot <= running.slot;
    code_half <= running.position[3:0];
    code <= strobe_encode(bus.strb);
  end

  // HOLDING REGISTERS
  // A burst is complete only when its last row has reached the RAM, so the drain never
  // reads a row that still sits in a holding register.
  logic [1:0] pending_after;
  logic [1:0] buffer_final;

  assign complete = |(buffer_written & buffer_final);
  assign complete_slot = buffer_written[1] ? buffer_row[1][5:2] : buffer_row[0][5:2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pending_after[b] = (buffer_pending[b] & ~buffer_written[b]) | (row_done & (running.buffer == 1'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_pending <= '0;
      buffer_first <= 1'b0;
    end else begin
      buffer_pending <= pending_after;
      if (row_done) begin
        buffer_first <= pending_after[~running.buffer] ? ~running.buffer : running.buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (row_done & (running.buffer == 1'(b))) begin
        buffer_row[b] <= {running.slot, running.position[3:2]};
        buffer_final[b] <= burst_done;
      end
      for (int q = 0; q < 4; q++) begin
        if (take & (running.buffer == 1'(b)) & (running.position[1:0] == 2'(q))) begin
          buffer_data[b][q*128 +: 128] <= strobe_spread(bus.data, bus.strb);
        end
      end
    end
  end

  // CONTEXTS
  // A stopped burst keeps its holding register and resumes before any queued burst.
  fill_context_t advanced;
  fill_context_t claimed;
  fill_context_t running_next;
  fill_context_t next_kept;
  fill_context_t next_next;
  fill_context_t stopped_next;
  logic [1:0] spare;

  always_comb begin
    advanced = running;
    if (take) begin
      advanced.position = position_next;
      advanced.final_half = running.position + 5'd2 == running.end_half;
    end
    if (row_done) begin
      advanced.has_buffer = 1'b0;
    end

    claimed = '0;
    claimed.valid = 1'b1;
    claimed.port = claim_port;
    claimed.slot = claim_slot;
    claimed.position = claim_start;
    claimed.end_half = claim_end;
    claimed.final_half = claim_start + 5'd1 == claim_end;
    claimed.best_effort = claim_best_effort;

    next_kept = drop_next ? '0 : next;
    running_next = advanced;
    next_next = next_kept;
    stopped_next = stopped;
    if (burst_done) begin
      if (stopped.valid) begin
        running_next = stopped;
        stopped_next = '0;
      end else begin
        running_next = next_kept;
        next_next = '0;
      end
    end
    if (claim) begin
      if (~running_next.valid) begin
        running_next = claimed;
      end else begin
        next_next = claimed;
      end
    end

    for (int b = 0; b < 2; b++) begin
      spare[b] = ~pending_after[b] & ~(stopped_next.valid & stopped_next.has_buffer & (stopped_next.buffer == 1'(b)));
    end
    if (running_next.valid & ~running_next.has_buffer & (|spare)) begin
      running_next.has_buffer = 1'b1;
      running_next.buffer = ~spare[0];
    end
  end

  // A stop acts only at the registers: the running burst, as advanced by this cycle's beat,
  // becomes the stopped one, the queued burst is dropped and the fill select falls. A lane is
  // never stopped while a claim for it is pending.
  fill_context_t stopping;

  always_comb begin
    stopping = advanced;
    stopping.valid = running.valid & ~burst_done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= '0;
      next <= '0;
      stopped <= '0;
      fill_sel <= '0;
      take_sel <= '0;
    end else if (stop) begin
      running <= '0;
      next <= '0;
      stopped <= stopping;
      fill_sel <= '0;
      take_sel <= '0;
    end else begin
      running <= running_next;
      next <= next_next;
      stopped <= stopped_next;
      for (int i = 0; i < WRITE_PORTS; i++) begin
        fill_sel[i] <= running_next.valid & running_next.has_buffer & (running_next.port == 3'(i));
        take_sel[i] <= running_next.valid & running_next.has_buffer & (running_next.port == 3'(i));
      end
    end
  end

endmodule
