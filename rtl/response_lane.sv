// One response lane: drains read tags as 128-bit port beats, with a second tag queued behind.
module response_lane
  import madeleine_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               read_slot,          // the register files read for this lane this cycle
  input  logic               claim,              // take the tag below at the end of this cycle
  input  logic [2:0]         claim_port,         // read port 0..7
  input  logic [3:0]         claim_tag,
  input  logic [3:0]         claim_id,
  input  logic [4:0]         claim_next_half,    // next half of the tag to send
  input  logic [4:0]         claim_end_half,     // start_half + halves
  input  logic               claim_last,
  input  logic               claim_best_effort,
  input  logic               stop,               // preempted: no beat at this boundary, drop both tags
  input  logic               drop_queued,        // the queued tag moves to the other lane
  input  logic               space_ok,           // r_space_ok of the head tag's port
  input  logic [1:0][3:0]    returned,           // memory beats returned: head, queued
  input  logic [255:0]       read_data,
  input  logic [1:0]         read_resp,          // rresp of the entry in read_data
  output logic               fetch,
  output logic [6:0]         fetch_address,
  output logic [1:0]         context_valid,      // head, queued
  output logic [1:0][2:0]    context_port,
  output logic [1:0][3:0]    context_tag,
  output logic               head_best_effort,
  output logic [4:0]         head_next_half,     // saved into the tag table when stopped
  output logic               head_fetching,      // head has entries left to read, so the queued tag has none in the lane
  output logic               queued_movable,     // no entry of the queued tag read and the head not finishing
  output logic               finish,             // last beat of the head tag leaves this cycle, not stopped
  output rsp_beat_t          beat
);

  // CONTEXTS
  // Context 0 sends; context 1 waits behind it and moves up when the head finishes.
  logic [1:0][3:0] context_id;
  logic [1:0][4:0] context_end;
  logic [1:0] context_last;
  logic [1:0] context_best_effort;
  logic [1:0][4:0] context_next_half;
  logic [1:0] context_final;                      // next half is the tag's last
  logic [1:0][4:0] context_fetch_half;
  logic [1:0] context_fetch_more;                 // entries left to fetch

  // SEND
  // A stop acts only at the registers: it drops the beat and clears the contexts, so the
  // urgent compare reaches no other logic of the lane.
  logic in_flight;
  logic flight_queued;
  logic [3:0] flight_entry;
  logic [255:0] entry_data;
  logic [1:0] entry_resp;
  logic entry_queued;
  logic [3:0] entry_index;
  logic [1:0] entry_valid;
  logic [4:0] next_half;
  logic from_entry;
  logic from_read;
  logic send;
  logic head_done;
  logic [4:0] next_half_after;
  logic [255:0] source;
  logic [1:0] source_resp;
  logic [127:0] half_data;

  assign next_half = context_next_half[0];
  assign from_entry = entry_valid[next_half[0]] & ~entry_queued & (entry_index == next_half[4:1]);
  assign from_read = in_flight & ~flight_queued & (flight_entry == next_half[4:1]);
  assign send = context_valid[0] & (from_entry | from_read) & space_ok;
  assign head_done = send & context_final[0];
  assign finish = head_done & ~stop;
  assign next_half_after = next_half + {4'd0, send};
  assign source = from_entry ? entry_data : read_data;
  assign source_resp = from_entry ? entry_resp : read_resp;
  assign half_data = next_half[0] ? source[255:128] : source[127:0];
  assign head_best_effort = context_best_effort[0];
  assign head_next_half = next_half;
  assign head_fetching = context_fetch_more[0];

  // HOLDING REGISTER
  logic [1:0] entry_valid_next;
  logic [1:0] entry_left;
  logic [4:0] arriving_from;
  logic [4:0] arriving_end;

  assign arriving_from = flight_queued ? context_next_half[1] : next_half_after;
  assign arriving_end = context_end[flight_queued];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      entry_left[b] = entry_valid[b] & ~(send & from_entry & (next_half[0] == 1'(b)));
      if (in_flight) begin
        entry_valid_next[b] = ({flight_entry, 1'(b)} >= arriving_from) & ({flight_entry, 1'(b)} < arriving_end);
      end else begin
        entry_valid_next[b] = entry_left[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | stop) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // An entry of the queued tag belongs to the head once the head finishes.
  always_ff @(posedge clk) begin
    if (in_flight) begin
      entry_data <= read_data;
      entry_resp <= read_resp;
      entry_index <= flight_entry;
      entry_queued <= flight_queued & ~head_done;
    end else if (head_done) begin
      entry_queued <= 1'b0;
    end
  end

  // FETCH
  // A lane reads an entry only when its holding register is empty by the end of the
  // cycle, so the arriving entry never overwrites an unsent half. The head tag fetches
  // first, then the queued one.
  logic fetch_queued;
  logic [4:0] fetch_half;

  assign fetch_queued = ~(context_valid[0] & context_fetch_more[0]);
  assign fetch_half = context_fetch_half[fetch_queued];
  assign fetch = read_slot & context_valid[fetch_queued] & context_fetch_more[fetch_queued] & ({1'b0, fetch_half[4:1]} < {1'b0, returned[fetch_queued]}) & (entry_left == 2'b00);
  assign fetch_address = {context_tag[fetch_queued], fetch_half[3:1]};
  assign queued_movable = (context_fetch_half[1] == context_next_half[1]) & ~(fetch & fetch_queued) & ~head_done;

  always_ff @(posedge clk) begin
    if (reset | stop) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= fetch;
    end
    flight_queued <= fetch_queued & ~head_done;
    flight_entry <= fetch_half[4:1];
  end

  // CONTEXT UPDATE
  // A finished head hands over to the queued tag; a claim fills the head when it is free
  // at the end of the cycle, else the queued place.
  logic head_free;
  logic [4:0] fetch_next;

  assign head_free = ~context_valid[0] | (head_done & ~context_valid[1]);
  assign fetch_next = {fetch_half[4:1] + 4'd1, 1'b0};

  always_ff @(posedge clk) begin
    if (reset | stop) begin
      context_valid <= '0;
    end else begin
      if (head_done) begin
        context_valid[0] <= context_valid[1];
        context_valid[1] <= 1'b0;
      end
      if (claim) begin
        context_valid[head_free ? 0 : 1] <= 1'b1;
      end
      if (drop_queued) begin
        context_valid[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim & head_free) begin
      context_port[0] <= claim_port;
      context_tag[0] <= claim_tag;
      context_id[0] <= claim_id;
      context_end[0] <= claim_end_half;
      context_last[0] <= claim_last;
      context_best_effort[0] <= claim_best_effort;
      context_next_half[0] <= claim_next_half;
      context_final[0] <= claim_next_half + 5'd1 == claim_end_half;
      context_fetch_half[0] <= claim_next_half;
      context_fetch_more[0] <= 1'b1;
    end else if (head_done) begin
      context_port[0] <= context_port[1];
      context_tag[0] <= context_tag[1];
      context_id[0] <= context_id[1];
      context_end[0] <= context_end[1];
      context_last[0] <= context_last[1];
      context_best_effort[0] <= context_best_effort[1];
      context_next_half[0] <= context_next_half[1];
      context_final[0] <= context_final[1];
      context_fetch_half[0] <= (fetch & fetch_queued) ? fetch_next : context_fetch_half[1];
      context_fetch_more[0] <= (fetch & fetch_queued) ? (fetch_next < context_end[1]) : context_fetch_more[1];
    end else begin
      context_next_half[0] <= next_half_after;
      if (send) begin
        context_final[0] <= next_half + 5'd2 == context_end[0];
      end
      if (fetch & ~fetch_queued) begin
        context_fetch_half[0] <= fetch_next;
        context_fetch_more[0] <= fetch_next < context_end[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim & ~head_free) begin
      context_port[1] <= claim_port;
      context_tag[1] <= claim_tag;
      context_id[1] <= claim_id;
      context_end[1] <= claim_end_half;
      context_last[1] <= claim_last;
      context_best_effort[1] <= claim_best_effort;
      context_next_half[1] <= claim_next_half;
      context_final[1] <= claim_next_half + 5'd1 == claim_end_half;
      context_fetch_half[1] <= claim_next_half;
      context_fetch_more[1] <= 1'b1;
    end else if (fetch & fetch_queued) begin
      context_fetch_half[1] <= fetch_next;
      context_fetch_more[1] <= fetch_next < context_end[1];
    end
  end

  // OUTPUT BEAT
  always_ff @(posedge clk) begin
    if (reset) begin
      beat.valid <= 1'b0;
    end else begin
      beat.valid <= send & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      beat.port <= context_port[0][2] ? {2'b10, context_port[0][1:0]} : {2'b00, context_port[0][1:0]};
      beat.data <= half_data;
      beat.id <= context_id[0];
      beat.resp <= source_resp;
      beat.last <= head_done & context_last[0];
      beat.done <= head_done;
    end
  end

endmodule
