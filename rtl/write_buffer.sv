// Write buffer of one memory channel: fill lanes, strobes, AW and W issue, B return.
module write_buffer
  import madeleine_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       drain,          // reset drain running: no new AW
  input  slot_write_t                slot_write,
  input  logic                       other_write_valid, // write granted on the other channel
  input  logic [3:0]                 other_write_port,
  input  logic                       memory_hold,
  output release_t                   slot_release,
  input  w_head_t [WRITE_PORTS-1:0]  w_head,         // write port order: cam0..3, be0..3
  input  w_beat_t [WRITE_PORTS-1:0]  w_beat,
  output logic [1:0][WRITE_PORTS-1:0] fill_sel,      // per fill lane, one-hot over the write ports
  input  logic [3:0][15:0]           write_slack,    // cam0..3, registered
  input  logic [3:0][15:0]           write_threshold,
  input  logic [3:0]                 write_enable,
  output logic                       mem_awvalid,
  input  logic                       mem_awready,
  output logic [39:0]                mem_awaddr,
  output logic [7:0]                 mem_awid,
  output logic [7:0]                 mem_awlen,
  output logic [2:0]                 mem_awsize,
  output logic [1:0]                 mem_awburst,
  output logic                       mem_wvalid,
  input  logic                       mem_wready,
  output logic [255:0]               mem_wdata,
  output logic [31:0]                mem_wstrb,
  output logic                       mem_wlast,
  input  logic                       mem_bvalid,
  output logic                       mem_bready,
  input  logic [7:0]                 mem_bid,
  input  logic [1:0]                 mem_bresp,
  output bresp_t                     bresp,
  output logic                       busy,           // W owed or B outstanding
  input  logic                       bist_mode,
  input  logic                       bist_ram_enable,
  input  logic                       bist_ram_write_enable,
  input  logic [5:0]                 bist_ram_address,
  input  logic [255:0]               bist_ram_write_data,
  output logic [1:0][255:0]          bist_ram_read_data
);
  localparam int QUEUE_ENTRIES = 16;

  // SLOT TABLE
  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0][39:5] slot_addr;
  logic [SLOTS-1:0][2:0] slot_beats_m1;
  logic [SLOTS-1:0][3:0] slot_port;
  logic [SLOTS-1:0][3:0] slot_id;
  logic [SLOTS-1:0][4:0] slot_start;
  logic [SLOTS-1:0][4:0] slot_end;
  logic [SLOTS-1:0][15:0][7:0] slot_code;       // strobe code per 128-bit half

  logic [1:0] lane_filled;
  logic [1:0][3:0] lane_filled_slot;
  logic [1:0] lane_complete;
  logic [1:0][3:0] lane_complete_slot;
  logic [1:0] lane_code_write;
  logic [1:0][3:0] lane_code_slot;
  logic [1:0][3:0] lane_code_half;
  logic [1:0][7:0] lane_code;
  logic drained;
  logic [3:0] drained_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      complete <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_write.valid & (slot_write.slot == 4'(s))) begin
          allocated[s] <= 1'b1;
          complete[s] <= 1'b0;
        end else begin
          if (drained & (drained_slot == 4'(s))) begin
            allocated[s] <= 1'b0;
          end
          if ((lane_filled[0] & (lane_filled_slot[0] == 4'(s))) | (lane_filled[1] & (lane_filled_slot[1] == 4'(s)))) begin
            complete[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_write.valid & (slot_write.slot == 4'(s))) begin
        slot_addr[s] <= slot_write.addr;
        slot_beats_m1[s] <= slot_write.beats_m1;
        slot_port[s] <= slot_write.port;
        slot_id[s] <= slot_write.id;
        slot_start[s] <= {4'd0, slot_write.start_half};
        slot_end[s] <= {4'd0, slot_write.start_half} + slot_write.halves;
      end
    end
  end

  // STROBE CODES
  // A slot's codes are not cleared at the grant. The drain takes only the halves between the
  // burst's start and end, and every one of them has been written by a lane before it drains.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < 16; h++) begin
        for (int l = 0; l < 2; l++) begin
          if (lane_code_write[l] & (lane_code_slot[l] == 4'(s)) & (lane_code_half[l] == 4'(h))) begin
            slot_code[s][h] <= lane_code[l];
          end
        end
      end
    end
  end


  // WRITE HEADS
  // The heads arrive over long wires and are registered here before the slot lookups. The
  // end half of each head is added up here too, which keeps the adder off the claim.
  w_head_t [WRITE_PORTS-1:0] head;
  logic [WRITE_PORTS-1:0][4:0] head_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else begin
      head <= w_head;
    end
    for (int i = 0; i < WRITE_PORTS; i++) begin
      head_end[i] <= {4'd0, w_head[i].start_half} + w_head[i].halves;
    end
  end

  // FILL CANDIDATES
  // A write port is a candidate when its oldest unfilled write is a slot of this channel
  // still waiting for data and no lane holds it.
  logic [1:0][2:0] lane_context_valid;
  logic [1:0][2:0][2:0] lane_context_port;
  logic [1:0] lane_running_valid;
  logic [1:0] lane_running_best_effort;
  logic [1:0][2:0] lane_running_port;
  logic [1:0][3:0] lane_running_slot;
  logic [1:0] lane_next_valid;
  logic [1:0][3:0] lane_next_slot;
  logic [1:0][4:0] lane_next_start;
  logic [1:0][4:0] lane_next_end;
  logic [1:0] lane_next_best_effort;
  logic [1:0] lane_stopped_valid;
  logic claim_pending;
  logic claim_lane;
  logic [2:0] claim_port;
  logic [3:0] claim_slot;
  logic [4:0] claim_start;
  logic [4:0] claim_end;
  logic claim_best_effort;
  logic [1:0] chain_pending;
  logic [1:0][2:0] chain_port;
  logic [1:0][3:0] chain_slot;
  logic [1:0][4:0] chain_start;
  logic [1:0][4:0] chain_end;
  logic [1:0] chain_best_effort;
  logic [WRITE_PORTS-1:0] served;
  logic [WRITE_PORTS-1:0] available;
  logic [WRITE_PORTS-1:0] waiting;
  logic [WRITE_PORTS-1:0] candidate;
  logic [3:0] urgent;
  logic [3:0] urgent_seen;                        // urgent one cycle ago, for the claim choice
  logic [3:0] wanted;
  logic [3:0] wanted_claim;

  // Local copies of the cameras' slack, threshold and enable keep the long wires from the
  // port band off the one-cycle stop path.
  logic [3:0][15:0] slack_copy;
  logic [3:0][15:0] threshold_copy;
  logic [3:0] enable_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_copy <= '0;
    end else begin
      enable_copy <= write_enable;
    end
    slack_copy <= write_slack;
    threshold_copy <= write_threshold;
  end

  always_comb begin
    for (int i = 0; i < WRITE_PORTS; i++) begin
      served[i] = (claim_pending & (claim_port == 3'(i))) | (chain_pending[0] & (chain_port[0] == 3'(i))) | (chain_pending[1] & (chain_port[1] == 3'(i)));
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 3; c++) begin
          served[i] = served[i] | (lane_context_valid[l][c] & (lane_context_port[l][c] == 3'(i)));
        end
      end
      available[i] = head[i].valid & (head[i].channel == CHANNEL[0]) & allocated[head[i].slot] & ~complete[head[i].slot];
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

  // WRITE ORDER OF EACH PORT
  // A port's next write in this channel directly follows its latest one when no write of
  // the port was granted on the other channel in between. The slot table links the two, and
  // the lane filling the first queues the second behind it without waiting for the port's
  // write head to move. be0 is left out because its configuration writes take W beats that
  // no channel grants.
  logic [WRITE_PORTS-1:0] order_open;             // latest write of the port is ours and not filled
  logic [WRITE_PORTS-1:0][3:0] order_slot;
  logic [SLOTS-1:0] link_valid;
  logic [SLOTS-1:0][3:0] link_slot;
  logic [2:0] own_write_port;
  logic [2:0] other_port;
  logic [WRITE_PORTS-1:0] order_filled;
  logic link_set;

  assign own_write_port = 3'(slot_write.port - 4'd4);
  assign other_port = 3'(other_write_port - 4'd4);

  // The fill events are taken a cycle late here, which keeps the W beat wires off the
  // links. A link made in that cycle points from a filled slot, and no lane follows it.
  logic [1:0] filled_seen;
  logic [1:0][3:0] filled_seen_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled_seen <= '0;
    end else begin
      filled_seen <= lane_filled;
    end
    filled_seen_slot <= lane_filled_slot;
  end

  always_comb begin
    for (int i = 0; i < WRITE_PORTS; i++) begin
      order_filled[i] = (filled_seen[0] & (filled_seen_slot[0] == order_slot[i])) | (filled_seen[1] & (filled_seen_slot[1] == order_slot[i]));
    end
  end

  assign link_set = slot_write.valid & order_open[own_write_port] & ~order_filled[own_write_port];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_open <= '0;
      link_valid <= '0;
    end else begin
      for (int i = 0; i < WRITE_PORTS; i++) begin
        if (slot_write.valid & (own_write_port == 3'(i))) begin
          order_open[i] <= (i != 4);
        end else if ((other_write_valid & (other_port == 3'(i))) | order_filled[i]) begin
          order_open[i] <= 1'b0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_write.valid & (slot_write.slot == 4'(s))) begin
          link_valid[s] <= 1'b0;
        end else if (link_set & (order_slot[own_write_port] == 4'(s))) begin
          link_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_PORTS; i++) begin
      if (slot_write.valid & (own_write_port == 3'(i))) begin
        order_slot[i] <= slot_write.slot;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (link_set & (order_slot[own_write_port] == 4'(s))) begin
        link_slot[s] <= slot_write.slot;
      end
    end
  end

  // CLAIM
  // One burst is claimed a cycle, into an idle lane first. An urgent camera with no idle
  // lane stops a lane that fills a best-effort burst; the lane's fill select drops in the
  // same cycle, and two urgent cameras stop both such lanes at once. Otherwise the burst
  // queues behind a lane's running burst. An urgent camera already queued behind a
  // best-effort burst stops that burst and is claimed again into the same lane in the same
  // cycle. One queued behind another camera moves to the other lane, which it stops when that
  // lane fills a best-effort burst.
  logic [WRITE_PORTS-1:0] rotate_after;
  logic [WRITE_PORTS-1:0] late_candidate;
  logic [WRITE_PORTS-1:0] pick;
  logic [2:0] pick_port;
  logic any_pick;
  logic any_wanted;
  logic two_wanted;                               // at least two urgent ports need a lane
  logic any_wanted_claim;
  logic [1:0] lane_pending;
  logic [1:0] lane_idle;
  logic [1:0] lane_room;
  logic [1:0] lane_open;                          // no running or queued burst: a claim runs at once
  logic [1:0] lane_preemptable;
  logic [1:0] lane_stoppable;                     // preemptable and not requeued this cycle
  logic [1:0] urgent_stop;
  logic [1:0] lane_stop;
  logic [1:0] queued_urgent;
  logic [1:0] queued_behind;                      // urgent behind another camera, the other lane free or best-effort
  logic [1:0][2:0] queued_port;
  logic [1:0] chain_want;
  logic requeue;
  logic requeue_same;
  logic requeue_lane;                             // lane that holds the urgent port
  logic requeue_target;                           // lane that takes it
  logic [1:0] stealable;
  logic [1:0] drop_next;
  logic steal;
  logic steal_from;
  logic claim_from_lane;
  logic claim_source_lane;
  logic claim;
  logic claim_lane_next;

  assign late_candidate = candidate & rotate_after;
  assign any_wanted = |wanted;
  assign two_wanted = (wanted[0] & (|wanted[3:1])) | (wanted[1] & (|wanted[3:2])) | (wanted[2] & wanted[3]);
  assign any_wanted_claim = |wanted_claim;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_pending[l] = (claim_pending & (claim_lane == 1'(l))) | chain_pending[l];
      lane_idle[l] = ~(|lane_context_valid[l]) & ~lane_pending[l];
      chain_want[l] = lane_running_valid[l] & ~lane_next_valid[l] & ~lane_pending[l] & link_valid[lane_running_slot[l]];
      lane_room[l] = ~lane_next_valid[l] & ~lane_pending[l] & ~chain_want[l];
      lane_open[l] = ~lane_running_valid[l] & ~lane_next_valid[l] & ~lane_pending[l];
      lane_preemptable[l] = lane_running_valid[l] & lane_running_best_effort[l] & ~lane_stopped_valid[l] & ~lane_pending[l];
      queued_port[l] = lane_context_port[l][1];
      queued_urgent[l] = lane_preemptable[l] & lane_next_valid[l] & ~queued_port[l][2] & urgent[queued_port[l][1:0]];
      queued_behind[l] = lane_running_valid[l] & ~lane_running_best_effort[l] & lane_next_valid[l] & ~lane_pending[l]
                       & ~queued_port[l][2] & urgent[queued_port[l][1:0]] & (queued_port[l] != lane_running_port[l])
                       & (lane_preemptable[l ^ 1] | lane_open[l ^ 1]);
      stealable[l] = lane_next_valid[l] & (queued_port[l] != lane_running_port[l]) & ~lane_pending[l];
    end
  end

  assign requeue_same = |queued_urgent;
  assign requeue = requeue_same | (|queued_behind);
  assign requeue_lane = requeue_same ? ~queued_urgent[0] : ~queued_behind[0];
  assign requeue_target = requeue_same ? requeue_lane : ~requeue_lane;

  // Every preemptable lane that an urgent port needs stops in the same cycle. Lane 0 is
  // taken first, and lane 1 as well when two ports wait or lane 0 cannot serve. A lane
  // that takes a requeued urgent port serves no other.
  assign lane_stoppable[0] = lane_preemptable[0] & ~(requeue & ~requeue_target);
  assign lane_stoppable[1] = lane_preemptable[1] & ~(requeue & requeue_target);
  assign urgent_stop[0] = lane_stoppable[0] & (two_wanted | (any_wanted & ~lane_open[1]));
  assign urgent_stop[1] = lane_stoppable[1] & (two_wanted | (any_wanted & ~lane_open[0] & ~lane_stoppable[0]));

  // A burst queued behind another port's burst moves to the other lane when that lane has
  // no running or queued burst and no other port waits.
  assign steal = ~requeue & ~any_pick & ((lane_open[1] & stealable[0]) | (lane_open[0] & stealable[1]));
  assign steal_from = ~(lane_open[1] & stealable[0]);
  assign drop_next = {(steal & steal_from) | (requeue & ~requeue_same & requeue_lane),
                     (steal & ~steal_from) | (requeue & ~requeue_same & ~requeue_lane)};
  assign claim_from_lane = requeue | steal;
  assign claim_source_lane = requeue ? requeue_lane : steal_from;

  always_comb begin
    pick = '0;
    if (requeue) begin
      pick = WRITE_PORTS'(1) << queued_port[requeue_lane];
    end else if (any_wanted_claim) begin
      for (int i = 3; i >= 0; i--) begin
        if (wanted_claim[i]) begin
          pick = WRITE_PORTS'(1) << i;
        end
      end
    end else if (|late_candidate) begin
      for (int i = WRITE_PORTS - 1; i >= 0; i--) begin
        if (late_candidate[i]) begin
          pick = WRITE_PORTS'(1) << i;
        end
      end
    end else begin
      for (int i = WRITE_PORTS - 1; i >= 0; i--) begin
        if (candidate[i]) begin
          pick = WRITE_PORTS'(1) << i;
        end
      end
    end
    pick_port = '0;
    for (int i = 0; i < WRITE_PORTS; i++) begin
      pick_port = pick_port | (3'(i) & {3{pick[i]}});
    end
  end

  assign any_pick = |pick;

  // The stop needs no claim of its own: the stopped lane has no running burst in the next
  // cycle, and the urgent port is claimed into it then.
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
    end else begin
      if (any_pick & lane_idle[0]) begin
        claim = 1'b1;
      end else if (any_pick & lane_idle[1]) begin
        claim = 1'b1;
        claim_lane_next = 1'b1;
      end else if (any_pick & lane_open[0]) begin
        claim = 1'b1;
      end else if (any_pick & lane_open[1]) begin
        claim = 1'b1;
        claim_lane_next = 1'b1;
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
      chain_pending <= '0;
      rotate_after <= '0;
    end else begin
      claim_pending <= claim_from_lane | (claim & (~(|lane_stop) | lane_open[claim_lane_next]));
      chain_pending <= chain_want & ~lane_stop;
      if (claim & ~any_wanted_claim & ~claim_from_lane) begin
        for (int i = 0; i < WRITE_PORTS; i++) begin
          rotate_after[i] <= (3'(i) > pick_port);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claim_lane <= claim_lane_next;
      claim_port <= claim_from_lane ? queued_port[claim_source_lane] : pick_port;
      claim_slot <= claim_from_lane ? lane_next_slot[claim_source_lane] : head[pick_port].slot;
      claim_start <= claim_from_lane ? lane_next_start[claim_source_lane] : {4'd0, head[pick_port].start_half};
      claim_end <= claim_from_lane ? lane_next_end[claim_source_lane] : head_end[pick_port];
      claim_best_effort <= claim_from_lane ? lane_next_best_effort[claim_source_lane] : head[pick_port].best_effort;
    end
    for (int l = 0; l < 2; l++) begin
      if (chain_want[l]) begin
        chain_port[l] <= lane_running_port[l];
        chain_slot[l] <= link_slot[lane_running_slot[l]];
        chain_start[l] <= slot_start[link_slot[lane_running_slot[l]]];
        chain_end[l] <= slot_end[link_slot[lane_running_slot[l]]];
        chain_best_effort[l] <= lane_running_best_effort[l];
      end
    end
  end

  // FILL LANES
  logic phase;                                    // 0: drain reads the RAM, 1: a holding register is written
  logic [1:0][1:0] buffer_pending;
  logic [1:0][1:0][5:0] buffer_row;
  logic [1:0][1:0][511:0] buffer_data;
  logic [1:0] buffer_first;
  logic [1:0][1:0] buffer_written;
  w_beat_t [1:0] bus;
  logic [WRITE_PORTS-1:0] beat_valid;

  always_comb begin
    for (int i = 0; i < WRITE_PORTS; i++) begin
      beat_valid[i] = w_beat[i].valid;
    end
    for (int l = 0; l < 2; l++) begin
      bus[l] = '0;
      for (int i = 0; i < WRITE_PORTS; i++) begin
        bus[l] = bus[l] | (w_beat[i] & {$bits(w_beat_t){fill_sel[l][i]}});
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    fill_lane u_lane (
      .clk                (clk),
      .reset              (reset),
      .claim              (lane_pending[l]),
      .claim_port         (chain_pending[l] ? chain_port[l] : claim_port),
      .claim_slot         (chain_pending[l] ? chain_slot[l] : claim_slot),
      .claim_start        (chain_pending[l] ? chain_start[l] : claim_start),
      .claim_end          (chain_pending[l] ? chain_end[l] : claim_end),
      .claim_best_effort  (chain_pending[l] ? chain_best_effort[l] : claim_best_effort),
      .stop               (lane_stop[l]),
      .drop_next          (drop_next[l]),
      .bus                (bus[l]),
      .beat_valid         (beat_valid),
      .fill_sel           (fill_sel[l]),
      .buffer_written     (buffer_written[l]),
      .buffer_pending     (buffer_pending[l]),
      .buffer_row         (buffer_row[l]),
      .buffer_data        (buffer_data[l]),
      .buffer_first       (buffer_first[l]),
      .code_write         (lane_code_write[l]),
      .code_slot          (lane_code_slot[l]),
      .code_half          (lane_code_half[l]),
      .code               (lane_code[l]),
      .filled             (lane_filled[l]),
      .filled_slot        (lane_filled_slot[l]),
      .complete           (lane_complete[l]),
      .complete_slot      (lane_complete_slot[l]),
      .running_valid      (lane_running_valid[l]),
      .running_best_effort(lane_running_best_effort[l]),
      .running_port       (lane_running_port[l]),
      .running_slot       (lane_running_slot[l]),
      .next_valid         (lane_next_valid[l]),
      .next_slot          (lane_next_slot[l]),
      .next_start         (lane_next_start[l]),
      .next_end           (lane_next_end[l]),
      .next_best_effort   (lane_next_best_effort[l]),
      .stopped_valid      (lane_stopped_valid[l]),
      .context_port       (lane_context_port[l]),
      .context_valid      (lane_context_valid[l])
    );

    // A stop at an edge leaves the stopped lane without a fill select after that edge, so
    // the preempted port moves no beat at the next edge.
    assert property (@(posedge clk) disable iff (reset) lane_stop[l] |=> (fill_sel[l] == '0));

    // Two urgent ports waiting for a lane stop every preemptable lane in the compare cycle.
    assert property (@(posedge clk) disable iff (reset) two_wanted & lane_preemptable[l] |-> lane_stop[l]);
  end

  // ROW WRITE
  // Odd cycles write one pending holding register; the lanes take turns when both wait.
  logic write_turn;
  logic [1:0] lane_waiting;
  logic write_lane;
  logic write_buffer_index;
  logic write_go;
  logic [5:0] write_row;
  logic [511:0] write_data;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_waiting[l] = |buffer_pending[l];
    end
    write_go = phase & (|lane_waiting);
    write_lane = (&lane_waiting) ? write_turn : lane_waiting[1];
    write_buffer_index = (&buffer_pending[write_lane]) ? buffer_first[write_lane] : buffer_pending[write_lane][1];
    buffer_written = '0;
    buffer_written[write_lane][write_buffer_index] = write_go;
    write_row = '0;
    write_data = '0;
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 2; b++) begin
        write_row = write_row | (buffer_row[l][b] & {6{buffer_written[l][b]}});
        write_data = write_data | (buffer_data[l][b] & {512{buffer_written[l][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      write_turn <= 1'b0;
    end else begin
      phase <= ~phase;
      if (write_go & (&lane_waiting)) begin
        write_turn <= ~write_lane;
      end
    end
  end

  // AW QUEUE
  // Complete slots wait here in completion order; sixteen places hold every slot. One row
  // is written a cycle, so at most one slot completes a cycle. The oldest slot is held in a
  // register ahead of the AW pin register, which keeps the queue read off the table lookup.
  logic [QUEUE_ENTRIES-1:0][3:0] ready_queue;
  logic [3:0] ready_read;
  logic [3:0] ready_write;
  logic [4:0] ready_count;
  logic ready_pop;
  logic aw_valid;
  logic aw_push;
  logic aw_skid_valid;
  logic [3:0] aw_slot;

  // The AW slice takes a slot whenever its skid register is empty, so awready reaches no
  // further than the slice's own load enables.
  assign aw_push = aw_valid & ~aw_skid_valid & ~drain;
  assign ready_pop = (~aw_valid | aw_push) & (ready_count != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_read <= '0;
      ready_write <= '0;
      ready_count <= '0;
      aw_valid <= 1'b0;
    end else begin
      ready_write <= ready_write + 4'(|lane_complete);
      ready_read <= ready_read + 4'(ready_pop);
      ready_count <= ready_count + 5'(|lane_complete) - 5'(ready_pop);
      if (~aw_valid | aw_push) begin
        aw_valid <= ready_count != 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|lane_complete) begin
      ready_queue[ready_write] <= lane_complete[1] ? lane_complete_slot[1] : lane_complete_slot[0];
    end
    if (ready_pop) begin
      aw_slot <= ready_queue[ready_read];
    end
  end

  // AW PIN SLICE
  // Output register and skid register. The hold from the reset control clears both valids,
  // so no AW leaves before the core has been reset.
  typedef struct packed {
    logic [39:5] addr;
    logic [7:0]  id;
    logic [2:0]  beats_m1;
  } write_address_t;

  write_address_t aw_in;
  write_address_t aw_skid;
  write_address_t aw_pin;
  logic aw_pin_load;

  assign aw_in.addr = slot_addr[aw_slot];
  assign aw_in.id = {slot_port[aw_slot], slot_id[aw_slot]};
  assign aw_in.beats_m1 = slot_beats_m1[aw_slot];
  assign aw_pin_load = ~mem_awvalid | mem_awready;

  always_ff @(posedge clk) begin
    if (reset | memory_hold) begin
      mem_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_pin_load) begin
      mem_awvalid <= aw_skid_valid | aw_push;
      aw_skid_valid <= 1'b0;
    end else if (aw_push) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pin_load) begin
      aw_pin <= aw_skid_valid ? aw_skid : aw_in;
    end
    if (aw_push) begin
      aw_skid <= aw_in;
    end
  end

  assign mem_awaddr = {aw_pin.addr, 5'd0};
  assign mem_awid = aw_pin.id;
  assign mem_awlen = {5'd0, aw_pin.beats_m1};
  assign mem_awsize = 3'd5;
  assign mem_awburst = 2'b01;

  // W QUEUE
  // Slots whose AW has been issued, in AW order.
  logic [QUEUE_ENTRIES-1:0][3:0] drain_queue;
  logic [3:0] drain_read;
  logic [3:0] drain_write;
  logic [4:0] drain_count;
  logic fetch;
  logic fetch_last_row;
  logic [3:0] fetch_slot;
  logic [2:0] fetch_beat;

  assign fetch_slot = drain_queue[drain_read];
  assign fetch_last_row = {1'b0, fetch_beat} + 4'd1 >= {1'b0, slot_beats_m1[fetch_slot]};

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_read <= '0;
      drain_write <= '0;
      drain_count <= '0;
      fetch_beat <= '0;
    end else begin
      drain_write <= drain_write + 4'(aw_push);
      drain_read <= drain_read + 4'(fetch & fetch_last_row);
      drain_count <= drain_count + 5'(aw_push) - 5'(fetch & fetch_last_row);
      if (fetch) begin
        fetch_beat <= fetch_last_row ? 3'd0 : fetch_beat + 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      drain_queue[drain_write] <= aw_slot;
    end
  end

  // W DRAIN
  // The macros hold their read data until the next read, so the row just read stays at
  // their outputs while its two beats move to the pin register. The next row is read on an
  // even cycle once both beats have left.
  logic [1:0][255:0] read_data;
  logic [1:0] row_valid;
  logic [3:0] row_slot;
  logic [2:0] row_beat;
  logic load_pin;
  logic w_skid_valid;
  logic source_index;
  logic [255:0] source_data;
  logic [3:0] source_slot;
  logic [2:0] source_beat;
  logic [1:0] row_left;
  logic [31:0] source_strobe;
  logic [1:0][7:0] source_code;

  // The W slice takes a beat whenever its skid register is empty, so wready reaches no
  // further than the slice's own load enables.
  assign load_pin = ~w_skid_valid & (|row_valid);
  assign source_index = ~row_valid[0];
  assign source_data = read_data[source_index];
  assign source_slot = row_slot;
  assign source_beat = row_beat + 3'(source_index);

  always_comb begin
    row_left = row_valid;
    if (load_pin) begin
      row_left[source_index] = 1'b0;
    end
  end

  // A burst whose AW still waits in the AW skid register is the newest in the W queue. Its
  // first row is not read until that AW is on the pins, so no W beat leaves ahead of its AW.
  assign fetch = ~phase & (drain_count != 5'd0) & (row_left == 2'b00) & ~(aw_skid_valid & (drain_count == 5'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '0;
    end else if (fetch) begin
      row_valid <= {fetch_beat != slot_beats_m1[fetch_slot], 1'b1};
    end else begin
      row_valid <= row_left;
    end
  end

  // The row's four strobe codes are read with the row, and a half outside the burst reads as
  // no strobe.
  logic [3:0][7:0] row_code;
  logic [3:0][7:0] fetch_code;
  logic [3:0][4:0] fetch_half;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      fetch_half[q] = {1'b0, fetch_beat[2:1], 2'(q)};
      fetch_code[q] = ((fetch_half[q] >= slot_start[fetch_slot]) & (fetch_half[q] < slot_end[fetch_slot]))
                    ? slot_code[fetch_slot][fetch_half[q][3:0]] : STROBE_CODE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      row_slot <= fetch_slot;
      row_beat <= fetch_beat;
      row_code <= fetch_code;
    end
  end

  // Strobes of the beat, from the codes of its two halves and the bytes that they name
  always_comb begin
    source_code = source_index ? row_code[3:2] : row_code[1:0];
    for (int h = 0; h < 2; h++) begin
      source_strobe[h*16 +: 16] = strobe_decode(source_code[h], source_data[h*128 +: 128]);
    end
  end

  // W PIN SLICE
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    logic [3:0]   slot;
  } write_beat_t;

  write_beat_t w_in;
  write_beat_t w_skid;
  logic [255:0] w_pin_data;
  logic [31:0] w_pin_strobe;
  logic [3:0] w_pin_slot;
  logic w_pin_last;
  logic w_pin_load;

  assign w_in.data = source_data;
  assign w_in.strobe = source_strobe;
  assign w_in.last = source_beat == slot_beats_m1[source_slot];
  assign w_in.slot = source_slot;
  assign w_pin_load = ~mem_wvalid | mem_wready;

  always_ff @(posedge clk) begin
    if (reset | memory_hold) begin
      mem_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_pin_load) begin
      mem_wvalid <= w_skid_valid | load_pin;
      w_skid_valid <= 1'b0;
    end else if (load_pin) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_pin_load) begin
      w_pin_data <= w_skid_valid ? w_skid.data : w_in.data;
      w_pin_strobe <= w_skid_valid ? w_skid.strobe : w_in.strobe;
      w_pin_slot <= w_skid_valid ? w_skid.slot : w_in.slot;
    end
    if (load_pin) begin
      w_skid <= w_in;
    end
  end

  // WLAST is a control output, so it is low from reset and stays low while
  // WVALID is: it takes a beat's last flag only with the beat itself, since
  // the beat counters behind w_in.last hold no value before the first write.
  // The rest of the beat needs no reset.
  always_ff @(posedge clk) begin
    if (reset | memory_hold) begin
      w_pin_last <= 1'b0;
    end else if (w_pin_load) begin
      w_pin_last <= w_skid_valid ? w_skid.last : load_pin & w_in.last;
    end
  end

  assign mem_wdata = w_pin_data;
  assign mem_wstrb = w_pin_strobe;
  assign mem_wlast = w_pin_last;

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= mem_wvalid & mem_wready & mem_wlast;
    end
    drained_slot <= w_pin_slot;
  end

  assign slot_release.valid = drained;
  assign slot_release.index = drained_slot;

  // RAM
  logic ram_enable;
  logic [5:0] ram_address;

  assign ram_enable = fetch | write_go;
  assign ram_address = phase ? write_row : {fetch_slot, fetch_beat[2:1]};

  for (genvar m = 0; m < 2; m++) begin : gen_ram
    sram_64x256 u_ram (
      .clk              (clk),
      .bist_mode        (bist_mode),
      .enable           (ram_enable),
      .write_enable     (phase),
      .address          (ram_address),
      .write_data       (write_data[m*256 +: 256]),
      .read_data        (read_data[m]),
      .bist_enable      (bist_ram_enable),
      .bist_write_enable(bist_ram_write_enable),
      .bist_address     (bist_ram_address),
      .bist_write_data  (bist_ram_write_data)
    );
  end

  assign bist_ram_read_data = read_data;

  // B
  // The memory ID carries the port, so B goes straight back to it. Room for every B is
  // reserved, so bready is high whenever the core is out of reset. A slot is freed once its
  // W beats have left, so up to 64 writes wait for their B: eight per write port.
  logic [6:0] b_outstanding;
  logic aw_accepted;

  always_ff @(posedge clk) begin
    mem_bready <= ~reset & ~memory_hold;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bresp <= '0;
      b_outstanding <= '0;
      aw_accepted <= 1'b0;
    end else begin
      bresp.valid <= mem_bvalid;
      bresp.port <= mem_bid[7:4];
      bresp.id <= mem_bid[3:0];
      bresp.resp <= mem_bresp;
      aw_accepted <= mem_awvalid & mem_awready;
      b_outstanding <= b_outstanding + 7'(aw_accepted) - 7'(bresp.valid);
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= mem_awvalid | aw_skid_valid | aw_accepted | (drain_count != 5'd0) | (|row_valid) | mem_wvalid | w_skid_valid | (b_outstanding != 7'd0);
    end
  end

endmodule
