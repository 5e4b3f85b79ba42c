// Least-key arbiter of one memory channel over the twelve media ports.
module channel_arbiter
  import madeleine_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    drain,          // reset drain running: no new grants
  input  port_req_t [PORTS-1:0]   req_head,
  input  port_req_t [PORTS-1:0]   req_next,
  input  logic [PORTS-1:0]        grant_other,    // grant register of the other channel
  input  logic [1:0]              tag_release,    // reorder tags freed this cycle, one per lane
  input  logic                    slot_release,   // write-buffer slot freed this cycle
  input  logic                    ar_pop,         // AR accepted at the memory port
  output logic [PORTS-1:0]        grant,
  output logic                    best_effort_read_open,
  output logic                    best_effort_write_open
);

  localparam int AR_ENTRIES = 6;                  // AR queue of channel_issue plus its pin slice

  // HEAD OR NEXT
  logic [PORTS-1:0] won_last;
  port_req_t [PORTS-1:0] request;

  assign won_last = grant | grant_other;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request[p] = won_last[p] ? req_next[p] : req_head[p];
    end
  end

  // ELIGIBILITY
  logic tag_ok;
  logic tag_best_effort_ok;
  logic slot_ok;
  logic slot_best_effort_ok;
  logic ar_ok;
  logic [PORTS-1:0] competes;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (request[p].write & request[p].best_effort) begin
        competes[p] = request[p].valid & (request[p].channel == CHANNEL[0]) & slot_best_effort_ok;
      end else if (request[p].write) begin
        competes[p] = request[p].valid & (request[p].channel == CHANNEL[0]) & slot_ok;
      end else if (request[p].best_effort) begin
        competes[p] = request[p].valid & (request[p].channel == CHANNEL[0]) & tag_best_effort_ok & ar_ok;
      end else begin
        competes[p] = request[p].valid & (request[p].channel == CHANNEL[0]) & tag_ok & ar_ok;
      end
    end
  end

  // ROUND-ROBIN ORDER
  // Ports above the last winner come first on equal keys.
  logic [PORTS-1:0] last_winner;
  logic [PORTS-1:0] winner_before;
  logic [PORTS-1:0] after_winner;

  assign winner_before = (|grant) ? grant : last_winner;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      after_winner[p] = |(winner_before & ((PORTS'(1) << p) - PORTS'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_winner <= {1'b1, {(PORTS - 1){1'b0}}};
    end else if (|grant) begin
      last_winner <= grant;
    end
  end

  // PAIRWISE COMPARE
  logic [PORTS-1:0][PORTS-1:0] beats;             // beats[p][q]: p is preferred over q
  logic [PORTS-1:0] wins;

  always_comb begin
    beats = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        if (request[p].key < request[q].key) begin
          beats[p][q] = 1'b1;
        end else if (request[p].key == request[q].key) begin
          beats[p][q] = after_winner[p] | ~after_winner[q];
        end else begin
          beats[p][q] = 1'b0;
        end
        beats[q][p] = ~beats[p][q];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wins[p] = competes[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          wins[p] = wins[p] & (beats[p][q] | ~competes[q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
    end else begin
      grant <= wins;
    end
  end

  // RESOURCE COUNTERS
  // The counters and their thresholds are registered, so they miss the grant decided in the
  // cycle before. Each threshold is kept for two cases, and the registered kind of that
  // grant picks one, which counts every grant in flight exactly.
  logic read_granted;
  logic write_granted;
  logic [4:0] free_tags;
  logic [4:0] free_tags_next;
  logic [4:0] free_slots;
  logic [4:0] free_slots_next;
  logic [2:0] ar_used;
  logic [2:0] ar_used_next;
  logic [1:0] tags_ok_after;                      // one tag left for a real-time read, without and with a read granted
  logic [1:0] tags_best_effort_ok_after;
  logic [1:0] slots_ok_after;
  logic [1:0] slots_best_effort_ok_after;
  logic wins_read;
  logic wins_write;

  always_comb begin
    wins_read = 1'b0;
    wins_write = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      wins_read = wins_read | (wins[p] & ~request[p].write);
      wins_write = wins_write | (wins[p] & request[p].write);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_granted <= 1'b0;
      write_granted <= 1'b0;
    end else begin
      read_granted <= wins_read;
      write_granted <= wins_write;
    end
  end

  assign free_tags_next = free_tags - {4'd0, read_granted} + {4'd0, tag_release[0]} + {4'd0, tag_release[1]};
  assign free_slots_next = free_slots - {4'd0, write_granted} + {4'd0, slot_release};
  assign ar_used_next = ar_used + {2'd0, read_granted} - {2'd0, ar_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      free_tags <= 5'(TAGS);
      free_slots <= 5'(SLOTS);
      ar_used <= '0;
      tags_ok_after <= '0;
      tags_best_effort_ok_after <= '0;
      slots_ok_after <= '0;
      slots_best_effort_ok_after <= '0;
      ar_ok <= 1'b0;
    end else begin
      free_tags <= free_tags_next;
      free_slots <= free_slots_next;
      ar_used <= ar_used_next;
      tags_ok_after[0] <= ~drain & (free_tags_next >= 5'd1);
      tags_ok_after[1] <= ~drain & (free_tags_next >= 5'd2);
      tags_best_effort_ok_after[0] <= ~drain & (free_tags_next >= 5'(RESERVED_TAGS + 1));
      tags_best_effort_ok_after[1] <= ~drain & (free_tags_next >= 5'(RESERVED_TAGS + 2));
      slots_ok_after[0] <= ~drain & (free_slots_next >= 5'd1);
      slots_ok_after[1] <= ~drain & (free_slots_next >= 5'd2);
      slots_best_effort_ok_after[0] <= ~drain & (free_slots_next >= 5'(RESERVED_SLOTS + 1));
      slots_best_effort_ok_after[1] <= ~drain & (free_slots_next >= 5'(RESERVED_SLOTS + 2));
      ar_ok <= ~drain & (ar_used_next <= 3'(AR_ENTRIES - 2));
    end
  end

  assign tag_ok = tags_ok_after[read_granted];
  assign tag_best_effort_ok = tags_best_effort_ok_after[read_granted];
  assign slot_ok = slots_ok_after[write_granted];
  assign slot_best_effort_ok = slots_best_effort_ok_after[write_granted];

  // Best-effort ports order their reads and writes by these.
  assign best_effort_read_open = tag_best_effort_ok & ar_ok;
  assign best_effort_write_open = slot_best_effort_ok;

endmodule
