// Read reorder buffer of one memory channel with two response lanes.
module reorder_buffer
  import madeleine_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  tag_write_t                 tag_write,
  input  logic                       other_read_valid,  // read granted on the other channel
  input  logic [3:0]                 other_read_port,
  input  logic [3:0]                 other_read_tag,
  input  release_t [1:0]             other_release,     // tags freed on the other channel
  output release_t [1:0]             tag_release,
  input  logic                       memory_hold,
  input  logic                       mem_rvalid,
  output logic                       mem_rready,
  input  logic [255:0]               mem_rdata,
  input  logic [7:0]                 mem_rid,
  input  logic [1:0]                 mem_rresp,
  input  logic                       mem_rlast,
  input  rsp_head_t [READ_PORTS-1:0] rsp_head,       // read port order: disp0..3, be0..3
  input  logic [READ_PORTS-1:0]      r_space_ok,
  input  logic [3:0][15:0]           read_slack,     // disp0..3, registered
  input  logic [3:0][15:0]           read_threshold,
  input  logic [3:0]                 read_enable,
  output rsp_beat_t [1:0]            lane,
  output logic                       busy,           // read data still owed by the memory
  input  logic                       bist_mode,
  input  logic                       bist_rf_read_enable,
  input  logic [6:0]                 bist_rf_read_address,
  input  logic                       bist_rf_write_enable,
  input  logic [6:0]                 bist_rf_write_address,
  input  logic [63:0]                bist_rf_write_data,
  output logic [3:0][63:0]           bist_rf_read_data
);

  // MEMORY R INPUT REGISTER
  // Space for every beat was reserved at allocation, so rready is high whenever the core
  // is out of reset.
  logic return_valid;
  logic [255:0] return_data;
  logic [3:0] return_tag;
  logic [1:0] return_resp;

  always_ff @(posedge clk) begin
    mem_rready <= ~reset & ~memory_hold;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mem_rvalid;
    end
    return_data <= mem_rdata;
    return_tag <= mem_rid[3:0];
    return_resp <= mem_rresp;
  end

  // TAG TABLE
  logic [TAGS-1:0] allocated;
  logic [TAGS-1:0][3:0] tag_id;
  logic [TAGS-1:0][2:0] tag_beats_m1;
  logic [TAGS-1:0][4:0] tag_end_half;
  logic [TAGS-1:0] tag_last;
  logic [TAGS-1:0] tag_best_effort;
  logic [TAGS-1:0][3:0] returned;
  logic [TAGS-1:0][4:0] next_half;
  logic [TAGS-1:0] outstanding;

  logic [1:0] lane_stop;
  logic [1:0] lane_finish;
  logic [1:0][3:0] lane_tag;
  logic [1:0][4:0] lane_next_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (tag_write.valid & (tag_write.tag == 4'(t))) begin
          allocated[t] <= 1'b1;
        end else if ((lane_finish[0] & (lane_tag[0] == 4'(t))) | (lane_finish[1] & (lane_tag[1] == 4'(t)))) begin
          allocated[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (tag_write.valid & (tag_write.tag == 4'(t))) begin
        tag_id[t] <= tag_write.id;
        tag_beats_m1[t] <= tag_write.beats_m1;
        tag_end_half[t] <= {4'd0, tag_write.start_half} + tag_write.halves;
        tag_last[t] <= tag_write.last;
        tag_best_effort[t] <= tag_write.best_effort;
        returned[t] <= '0;
        next_half[t] <= {4'd0, tag_write.start_half};
      end else begin
        if (return_valid & (return_tag == 4'(t))) begin
          returned[t] <= returned[t] + 4'd1;
        end
        if (lane_stop[0] & (lane_tag[0] == 4'(t))) begin
          next_half[t] <= lane_next_half[0];
        end else if (lane_stop[1] & (lane_tag[1] == 4'(t))) begin
          next_half[t] <= lane_next_half[1];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      outstanding[t] = allocated[t] & (returned[t] != {1'b0, tag_beats_m1[t]} + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= |outstanding;
    end
  end

  // REGISTER FILES
  logic [6:0] write_address;
  logic read_lane;                                // lane whose read slot is this cycle
  logic [1:0] lane_fetch;
  logic [1:0][6:0] lane_fetch_address;
  logic read_enable_any;
  logic [6:0] read_address;
  logic [3:0][63:0] read_data;

  assign write_address = {return_tag, returned[return_tag][2:0]};
  assign read_enable_any = read_lane ? lane_fetch[1] : lane_fetch[0];
  assign read_address = read_lane ? lane_fetch_address[1] : lane_fetch_address[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_lane <= 1'b0;
    end else begin
      read_lane <= ~read_lane;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : gen_register_file
    sram_regfile_128x64 u_register_file (
      .clk                (clk),
      .bist_mode          (bist_mode),
      .read_enable        (read_enable_any),
      .read_address       (read_address),
      .read_data          (read_data[r]),
      .write_enable       (return_valid),
      .write_address      (write_address),
      .write_data         (return_data[r*64 +: 64]),
      .bist_read_enable   (bist_rf_read_enable),
      .bist_read_address  (bist_rf_read_address),
      .bist_write_enable  (bist_rf_write_enable),
      .bist_write_address (bist_rf_write_address),
      .bist_write_data    (bist_rf_write_data)
    );
  end

  assign bist_rf_read_data = read_data;

  // ENTRY RESPONSES
  // Each entry keeps its memory beat's own rresp in flops beside the register files,
  // which have no spare bits. The read address is registered like the register files'
  // own, so the response arrives in the same cycle as the data.
  logic [TAGS*8-1:0][1:0] entry_resp;
  logic [6:0] resp_address;
  logic [1:0] read_resp;

  always_ff @(posedge clk) begin
    if (return_valid) begin
      entry_resp[write_address] <= return_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable_any) begin
      resp_address <= read_address;
    end
  end

  assign read_resp = entry_resp[resp_address];

  // LANE CANDIDATES
  // A read port is a candidate when its response head is a tag of this channel with
  // returned data beyond what was sent and no lane holds it.
  logic [1:0][1:0] context_valid;
  logic [1:0][1:0][2:0] context_port;
  logic [1:0][1:0][3:0] context_tag;
  logic [1:0] lane_best_effort;
  logic claim_pending;
  logic claim_lane;
  logic [2:0] claim_port;
  logic [3:0] claim_tag;
  logic [READ_PORTS-1:0] served;
  logic [READ_PORTS-1:0] available;
  logic [READ_PORTS-1:0] waiting;
  logic [READ_PORTS-1:0] candidate;
  logic [3:0] urgent;
  logic [3:0] urgent_seen;                        // urgent one cycle ago, for the claim choice
  logic [3:0] wanted;
  logic [3:0] wanted_claim;

  // Local copies of the displays' slack, threshold and enable keep the long wires from the
  // port band off the one-cycle stop path.
  logic [3:0][15:0] slack_copy;
  logic [3:0][15:0] threshold_copy;
  logic [3:0] enable_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_copy <= '0;
    end else begin
      enable_copy <= read_enable;
    end
    slack_copy <= read_slack;
    threshold_copy <= read_threshold;
  end

  always_comb begin
    for (int i = 0; i < READ_PORTS; i++) begin
      served[i] = (claim_pending & (claim_port == 3'(i))) | (chain_pending[0] & (chain_port[0] == 3'(i))) | (chain_pending[1] & (chain_port[1] == 3'(i)));
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 2; c++) begin
          served[i] = served[i] | (context_valid[l][c] & (context_port[l][c] == 3'(i)));
        end
      end
      available[i] = rsp_head[i].valid & (rsp_head[i].channel == CHANNEL[0]) & allocated[rsp_head[i].tag] & ({1'b0, next_half[rsp_head[i].tag][4:1]} < {1'b0, returned[rsp_head[i].tag]}) & r_space_ok[i];
      candidate[i] = waiting[i] & ~served[i];
    end
    for (int i = 0; i < 4; i++) begin
      urgent[i] = enable_copy[i] & signed_less(slack_copy[i], threshold_copy[i]);
      wanted[i] = urgent[i] & candidate[i];
      wanted_claim[i] = urgent_seen[i] & candidate[i];
    end
  end

  // The table lookups behind a candidate are registered, which keeps them off the urgent
  // stop path. Ports held by a lane in either cycle are masked, so a stale entry never claims.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      urgent_seen <= '0;
    end else begin
      waiting <= available & ~served;
      urgent_seen <= urgent;
    end
  end

  // READ ORDER OF EACH PORT
  // A port's next read in this channel directly follows its latest one when no read of the
  // port was granted on the other channel in between. The tag table links the two, and a
  // lane then takes the next tag behind the current one, once its first beat has returned,
  // without waiting for the port's response head to move. be0 is left out because its configuration reads hold places in
  // its response order that no channel grants.
  logic [READ_PORTS-1:0] order_open;              // latest read of the port is ours and not finished
  logic [READ_PORTS-1:0][3:0] order_tag;
  logic [TAGS-1:0] link_valid;
  logic [TAGS-1:0][3:0] link_tag;
  logic [2:0] own_read_port;
  logic [2:0] other_port;
  logic [READ_PORTS-1:0] order_finished;
  logic link_set;

  assign own_read_port = {tag_write.port[3], tag_write.port[1:0]};
  assign other_port = {other_read_port[3], other_read_port[1:0]};

  always_comb begin
    for (int i = 0; i < READ_PORTS; i++) begin
      order_finished[i] = (lane_finish[0] & (lane_tag[0] == order_tag[i])) | (lane_finish[1] & (lane_tag[1] == order_tag[i]));
    end
  end

  assign link_set = tag_write.valid & order_open[own_read_port] & ~order_finished[own_read_port];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_open <= '0;
      link_valid <= '0;
    end else begin
      for (int i = 0; i < READ_PORTS; i++) begin
        if (tag_write.valid & (own_read_port == 3'(i))) begin
          order_open[i] <= (i != 4);
        end else if ((other_read_valid & (other_port == 3'(i))) | order_finished[i]) begin
          order_open[i] <= 1'b0;
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        if (tag_write.valid & (tag_write.tag == 4'(t))) begin
          link_valid[t] <= 1'b0;
        end else if (link_set & (order_tag[own_read_port] == 4'(t))) begin
          link_valid[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_PORTS; i++) begin
      if (tag_write.valid & (own_read_port == 3'(i))) begin
        order_tag[i] <= tag_write.tag;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (link_set & (order_tag[own_read_port] == 4'(t))) begin
        link_tag[t] <= tag_write.tag;
      end
    end
  end

  // A read whose predecessor in its port's order is on the other channel can only leave
  // once that predecessor has left. When the port has no older tag left in this channel,
  // such a tag is claimed early into an idle lane, and held there with its
  // data read ahead until the other channel frees the predecessor. This keeps the port's
  // R stream going when its order crosses channels.
  logic [READ_PORTS-1:0] other_open;              // latest read of the port is on the other channel
  logic [READ_PORTS-1:0][3:0] other_tag;
  logic [READ_PORTS-1:0] own_open;                // latest read of the port in this channel not finished
  logic [READ_PORTS-1:0][3:0] own_tag;
  logic [TAGS-1:0][2:0] tag_port;
  logic [TAGS-1:0] cross_valid;                   // predecessor on the other channel not finished
  logic [TAGS-1:0][3:0] cross_tag;
  logic [TAGS-1:0] before_valid;                  // older tag of the port in this channel not finished
  logic [TAGS-1:0][3:0] before_tag;
  logic [TAGS-1:0] early_ready;
  logic [READ_PORTS-1:0] other_done;
  logic [READ_PORTS-1:0] own_done;

  function automatic logic released(input release_t [1:0] release_event, input logic [3:0] tag);
    return (release_event[0].valid & (release_event[0].index == tag)) | (release_event[1].valid & (release_event[1].index == tag));
  endfunction

  always_comb begin
    for (int i = 0; i < READ_PORTS; i++) begin
      other_done[i] = released(other_release, other_tag[i]);
      own_done[i] = (lane_finish[0] & (lane_tag[0] == own_tag[i])) | (lane_finish[1] & (lane_tag[1] == own_tag[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      other_open <= '0;
      own_open <= '0;
      cross_valid <= '0;
      before_valid <= '0;
      early_ready <= '0;
    end else begin
      for (int i = 0; i < READ_PORTS; i++) begin
        if (other_read_valid & (other_port == 3'(i))) begin
          other_open[i] <= (i != 4);
        end else if ((tag_write.valid & (own_read_port == 3'(i))) | other_done[i]) begin
          other_open[i] <= 1'b0;
        end
        if (tag_write.valid & (own_read_port == 3'(i))) begin
          own_open[i] <= 1'b1;
        end else if (own_done[i]) begin
          own_open[i] <= 1'b0;
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        if (tag_write.valid & (tag_write.tag == 4'(t))) begin
          cross_valid[t] <= other_open[own_read_port] & ~other_done[own_read_port];
          before_valid[t] <= own_open[own_read_port] & ~own_done[own_read_port];
        end else begin
          if (released(other_release, cross_tag[t])) begin
            cross_valid[t] <= 1'b0;
          end
          if ((lane_finish[0] & (lane_tag[0] == before_tag[t])) | (lane_finish[1] & (lane_tag[1] == before_tag[t]))) begin
            before_valid[t] <= 1'b0;
          end
        end
        early_ready[t] <= allocated[t] & cross_valid[t] & ~before_valid[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_PORTS; i++) begin
      if (other_read_valid & (other_port == 3'(i))) begin
        other_tag[i] <= other_read_tag;
      end
      if (tag_write.valid & (own_read_port == 3'(i))) begin
        own_tag[i] <= tag_write.tag;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (tag_write.valid & (tag_write.tag == 4'(t))) begin
        cross_tag[t] <= other_tag[own_read_port];
        before_tag[t] <= own_tag[own_read_port];
      end
    end
  end

  // The early claim reads every tag's port, valid or not, so the ports start
  // known after reset.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset) begin
        tag_port[t] <= '0;
      end else if (tag_write.valid & (tag_write.tag == 4'(t))) begin
        tag_port[t] <= own_read_port;
      end
    end
  end

  // CLAIM
  // One tag is claimed a cycle, into an idle lane first. An urgent display with no idle
  // lane stops a lane whose head serves a best-effort port; the stop clears that lane's
  // beat enable in the same cycle, and two urgent displays stop both such lanes at once.
  // Otherwise the tag queues behind a lane's head.
  // An urgent display already queued behind a best-effort head stops that head and is
  // claimed again into the same lane in the same cycle. One queued behind another display
  // moves to the other lane, which it stops when that lane serves a best-effort port.
  logic [READ_PORTS-1:0] rotate_after;
  logic [READ_PORTS-1:0] late_candidate;
  logic [READ_PORTS-1:0] pick;
  logic [2:0] pick_port;
  logic any_pick;
  logic any_wanted;
  logic two_wanted;                               // at least two urgent ports need a lane
  logic any_wanted_claim;
  logic [1:0] lane_pending;
  logic [1:0] lane_idle;
  logic [1:0] lane_room;
  logic [1:0] lane_preemptable;
  logic [1:0] lane_open;                          // preemptable and not requeued this cycle
  logic [1:0] urgent_stop;
  logic [1:0] queued_urgent;
  logic [1:0] queued_behind;                      // urgent behind another display, the other lane idle or best-effort
  logic [1:0] queued_movable;
  logic [1:0][2:0] queued_port;
  logic requeue;
  logic requeue_same;
  logic requeue_lane;                             // lane that holds the urgent port
  logic requeue_target;                           // lane that takes it
  logic [1:0] lane_fetching;
  logic [1:0] stealable;
  logic [1:0] drop_queued;
  logic steal;
  logic steal_from;
  logic claim_from_lane;
  logic claim_source_lane;
  logic [1:0] lane_blocked;
  logic [READ_PORTS-1:0] early_candidate;
  logic [READ_PORTS-1:0] early_pick;
  logic [2:0] early_port;
  logic [3:0] early_tag;
  logic early_claim;
  logic early_lane;
  logic early_pending;
  logic displace;
  logic displace_lane;
  logic claim;
  logic claim_lane_next;
  logic [1:0] chain_want;
  logic [1:0] chain_pending;
  logic [1:0][2:0] chain_port;
  logic [1:0][3:0] chain_tag;

  assign late_candidate = candidate & rotate_after;
  assign any_wanted = |wanted;
  assign two_wanted = (wanted[0] & (|wanted[3:1])) | (wanted[1] & (|wanted[3:2])) | (wanted[2] & wanted[3]);
  assign any_wanted_claim = |wanted_claim;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_pending[l] = (claim_pending & (claim_lane == 1'(l))) | chain_pending[l];
      lane_idle[l] = ~(|context_valid[l]) & ~lane_pending[l];
      lane_preemptable[l] = context_valid[l][0] & lane_best_effort[l] & ~lane_pending[l];
      chain_want[l] = context_valid[l][0] & ~context_valid[l][1] & ~lane_pending[l] & link_valid[context_tag[l][0]] & (returned[link_tag[context_tag[l][0]]] != 4'd0);
      lane_blocked[l] = context_valid[l][0] & cross_valid[context_tag[l][0]];
      lane_room[l] = ~(&context_valid[l]) & ~lane_pending[l] & ~chain_want[l] & ~lane_blocked[l];
      queued_port[l] = context_port[l][1];
      queued_urgent[l] = lane_preemptable[l] & context_valid[l][1] & ~queued_port[l][2] & urgent[queued_port[l][1:0]];
      queued_behind[l] = context_valid[l][0] & ~lane_best_effort[l] & context_valid[l][1] & ~lane_pending[l]
                       & queued_movable[l] & ~queued_port[l][2] & urgent[queued_port[l][1:0]]
                       & (queued_port[l] != context_port[l][0]) & (lane_preemptable[l ^ 1] | lane_idle[l ^ 1]);
      stealable[l] = context_valid[l][0] & context_valid[l][1] & lane_fetching[l] & (context_port[l][1] != context_port[l][0]) & ~lane_pending[l];
    end
  end

  assign requeue_same = |queued_urgent;
  assign requeue = requeue_same | (|queued_behind);
  assign requeue_lane = requeue_same ? ~queued_urgent[0] : ~queued_behind[0];
  assign requeue_target = requeue_same ? requeue_lane : ~requeue_lane;

  // Every preemptable lane that an urgent port needs stops in the same cycle. Lane 0 is
  // taken first, and lane 1 as well when two ports wait or lane 0 cannot serve. A lane
  // that takes a requeued urgent port serves no other.
  assign lane_open[0] = lane_preemptable[0] & ~(requeue & ~requeue_target);
  assign lane_open[1] = lane_preemptable[1] & ~(requeue & requeue_target);
  assign urgent_stop[0] = lane_open[0] & (two_wanted | (any_wanted & ~lane_idle[1]));
  assign urgent_stop[1] = lane_open[1] & (two_wanted | (any_wanted & ~lane_idle[0] & ~lane_open[0]));

  // A tag queued behind one lane's head, and not yet read, moves to the other lane when that
  // lane is idle and no other port waits.
  assign steal = ~requeue & ~any_pick & ((lane_idle[1] & stealable[0]) | (lane_idle[0] & stealable[1]));
  assign steal_from = ~(lane_idle[1] & stealable[0]);
  assign drop_queued = {(steal & steal_from) | (requeue & ~requeue_same & requeue_lane),
                        (steal & ~steal_from) | (requeue & ~requeue_same & ~requeue_lane)};
  assign claim_from_lane = requeue | steal;

  always_comb begin
    early_candidate = '0;
    for (int t = 0; t < TAGS; t++) begin
      early_candidate[tag_port[t]] = early_candidate[tag_port[t]] | early_ready[t];
    end
    early_candidate = early_candidate & ~served;
    early_pick = '0;
    for (int i = READ_PORTS - 1; i >= 0; i--) begin
      if (early_candidate[i]) begin
        early_pick = READ_PORTS'(1) << i;
      end
    end
    early_port = '0;
    for (int i = 0; i < READ_PORTS; i++) begin
      early_port = early_port | (3'(i) & {3{early_pick[i]}});
    end
    early_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      early_tag = early_tag | (4'(t) & {4{early_ready[t] & (tag_port[t] == early_port)}});
    end
  end

  // At most one lane holds a tag, so the other always serves ports that can send.
  assign early_lane = lane_idle[1];
  assign early_claim = ~requeue & ~steal & ~any_pick & lane_idle[early_lane] & ~lane_blocked[~early_lane] & ~early_pending & (|early_candidate);

  // A held tag gives its lane up to a port that can send now.
  assign displace_lane = lane_blocked[1];
  assign displace = ~requeue & any_pick & ~lane_idle[~displace_lane] & lane_blocked[displace_lane] & ~lane_pending[displace_lane];
  assign claim_source_lane = requeue ? requeue_lane : steal_from;

  always_comb begin
    pick = '0;
    if (requeue) begin
      pick = READ_PORTS'(1) << queued_port[requeue_lane];
    end else if (any_wanted_claim) begin
      for (int i = 3; i >= 0; i--) begin
        if (wanted_claim[i]) begin
          pick = READ_PORTS'(1) << i;
        end
      end
    end else if (|late_candidate) begin
      for (int i = READ_PORTS - 1; i >= 0; i--) begin
        if (late_candidate[i]) begin
          pick = READ_PORTS'(1) << i;
        end
      end
    end else begin
      for (int i = READ_PORTS - 1; i >= 0; i--) begin
        if (candidate[i]) begin
          pick = READ_PORTS'(1) << i;
        end
      end
    end
    pick_port = '0;
    for (int i = 0; i < READ_PORTS; i++) begin
      pick_port = pick_port | (3'(i) & {3{pick[i]}});
    end
  end

  assign any_pick = |pick;

  // The stop needs no claim of its own: the stopped lane is idle in the next cycle, and the
  // urgent port is claimed into it then. With both lanes idle the claim takes the lane whose
  // read slot comes first after the claim, so that two urgent ports claimed on consecutive
  // cycles both fetch without waiting for a slot.
  always_comb begin
    lane_stop = urgent_stop;
    claim = 1'b0;
    claim_lane_next = 1'b0;
    if (requeue) begin
      lane_stop[requeue_target] = lane_preemptable[requeue_target];
      claim = 1'b1;
      claim_lane_next = requeue_target;
    end else if (steal) begin
      claim = 1'b1;
      claim_lane_next = ~steal_from;
    end else if (early_claim) begin
      claim = 1'b1;
      claim_lane_next = early_lane;
    end else if (displace) begin
      lane_stop[displace_lane] = 1'b1;
      claim = 1'b1;
      claim_lane_next = displace_lane;
    end else begin
      if (any_pick & (lane_idle[0] | lane_idle[1])) begin
        claim = 1'b1;
        claim_lane_next = lane_idle[1] & (~lane_idle[0] | read_lane);
      end else if (any_pick & ~(any_wanted_claim & (|lane_preemptable)) & lane_room[0]) begin
        claim = 1'b1;
      end else if (any_pick & ~(any_wanted_claim & (|lane_preemptable)) & lane_room[1]) begin
        claim = 1'b1;
        claim_lane_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_pending <= 1'b0;
      early_pending <= 1'b0;
      chain_pending <= '0;
      rotate_after <= '0;
    end else begin
      claim_pending <= claim_from_lane | early_claim | displace | (claim & (~(|lane_stop) | lane_idle[claim_lane_next]));
      early_pending <= early_claim;
      chain_pending <= chain_want & ~lane_stop;
      if (claim & ~any_wanted_claim & ~claim_from_lane & ~early_claim) begin
        for (int i = 0; i < READ_PORTS; i++) begin
          rotate_after[i] <= (3'(i) > pick_port);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claim_lane <= claim_lane_next;
      if (claim_from_lane) begin
        claim_port <= queued_port[claim_source_lane];
        claim_tag <= context_tag[claim_source_lane][1];
      end else if (early_claim) begin
        claim_port <= early_port;
        claim_tag <= early_tag;
      end else begin
        claim_port <= pick_port;
        claim_tag <= rsp_head[pick_port].tag;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (chain_want[l]) begin
        chain_port[l] <= context_port[l][0];
        chain_tag[l] <= link_tag[context_tag[l][0]];
      end
    end
  end

  // LANES
  logic [1:0][1:0][3:0] lane_returned;
  logic [1:0] lane_space_ok;
  logic [1:0] lane_claim;
  logic [1:0][2:0] lane_claim_port;
  logic [1:0][3:0] lane_claim_tag;

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    assign lane_returned[l][0] = returned[context_tag[l][0]];
    assign lane_returned[l][1] = returned[context_tag[l][1]];
    assign lane_space_ok[l] = r_space_ok[context_port[l][0]] & ~lane_blocked[l];
    assign lane_tag[l] = context_tag[l][0];
    assign lane_claim[l] = lane_pending[l];
    assign lane_claim_port[l] = chain_pending[l] ? chain_port[l] : claim_port;
    assign lane_claim_tag[l] = chain_pending[l] ? chain_tag[l] : claim_tag;

    response_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .read_slot        (read_lane == 1'(l)),
      .claim            (lane_claim[l]),
      .claim_port       (lane_claim_port[l]),
      .claim_tag        (lane_claim_tag[l]),
      .claim_id         (tag_id[lane_claim_tag[l]]),
      .claim_next_half  (next_half[lane_claim_tag[l]]),
      .claim_end_half   (tag_end_half[lane_claim_tag[l]]),
      .claim_last       (tag_last[lane_claim_tag[l]]),
      .claim_best_effort(tag_best_effort[lane_claim_tag[l]]),
      .stop             (lane_stop[l]),
      .drop_queued      (drop_queued[l]),
      .space_ok         (lane_space_ok[l]),
      .returned         (lane_returned[l]),
      .read_data        (read_data),
      .read_resp        (read_resp),
      .fetch            (lane_fetch[l]),
      .fetch_address    (lane_fetch_address[l]),
      .context_valid    (context_valid[l]),
      .context_port     (context_port[l]),
      .context_tag      (context_tag[l]),
      .head_best_effort (lane_best_effort[l]),
      .head_next_half   (lane_next_half[l]),
      .head_fetching    (lane_fetching[l]),
      .queued_movable   (queued_movable[l]),
      .finish           (lane_finish[l]),
      .beat             (lane[l])
    );

    // A stop at an edge leaves the stopped lane without a beat after that edge.
    assert property (@(posedge clk) disable iff (reset) lane_stop[l] |=> ~lane[l].valid);

    // Two urgent ports waiting for a lane stop every preemptable lane in the compare cycle.
    assert property (@(posedge clk) disable iff (reset) two_wanted & lane_preemptable[l] |-> lane_stop[l]);
  end

  // TAG RELEASE
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_release <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        tag_release[l].valid <= lane_finish[l];
        tag_release[l].index <= lane_tag[l];
      end
    end
  end

endmodule
