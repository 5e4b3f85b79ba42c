// Read reorder buffer of one memory channel with two response lanes.
module reorder_buffer
  import madeleine_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  tag_write_t                 tag_write,
  output release_t [1:0]             tag_release,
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
  // Space for every beat was reserved at allocation, so rready stays high.
  logic return_valid;
  logic [255:0] return_data;
  logic [3:0] return_tag;
  logic [1:0] return_resp;

  assign mem_rready = 1'b1;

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
  logic [TAGS-1:0][1:0] tag_resp;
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
        tag_resp[t] <= RESP_OKAY;
      end else begin
        if (return_valid & (return_tag == 4'(t))) begin
          returned[t] <= returned[t] + 4'd1;
          tag_resp[t] <= tag_resp[t] | return_resp;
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

  always_comb begin
    for (int i = 0; i < READ_PORTS; i++) begin
      served[i] = claim_pending & (claim_port == 3'(i));
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 2; c++) begin
          served[i] = served[i] | (context_valid[l][c] & (context_port[l][c] == 3'(i)));
        end
      end
      available[i] = rsp_head[i].valid & (rsp_head[i].channel == CHANNEL[0]) & allocated[rsp_head[i].tag] & ({1'b0, next_half[rsp_head[i].tag][4:1]} < {1'b0, returned[rsp_head[i].tag]}) & r_space_ok[i];
      candidate[i] = waiting[i] & ~served[i];
    end
    for (int i = 0; i < 4; i++) begin
      urgent[i] = read_enable[i] & signed_less(read_slack[i], read_threshold[i]);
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

  // CLAIM
  // One tag is claimed a cycle, into an idle lane first. An urgent display with no idle
  // lane stops a lane whose head serves a best-effort port; the stop clears that lane's
  // beat enable in the same cycle. Otherwise the tag queues behind a lane's head.
  logic [READ_PORTS-1:0] rotate_after;
  logic [READ_PORTS-1:0] late_candidate;
  logic [READ_PORTS-1:0] pick;
  logic [2:0] pick_port;
  logic any_pick;
  logic any_wanted;
  logic any_wanted_claim;
  logic [1:0] lane_pending;
  logic [1:0] lane_idle;
  logic [1:0] lane_room;
  logic [1:0] lane_preemptable;
  logic claim;
  logic claim_lane_next;

  assign late_candidate = candidate & rotate_after;
  assign any_wanted = |wanted;
  assign any_wanted_claim = |wanted_claim;

  always_comb begin
    pick = '0;
    if (any_wanted_claim) begin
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

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_pending[l] = claim_pending & (claim_lane == 1'(l));
      lane_idle[l] = ~(|context_valid[l]) & ~lane_pending[l];
      lane_room[l] = ~(&context_valid[l]) & ~lane_pending[l];
      lane_preemptable[l] = context_valid[l][0] & lane_best_effort[l] & ~lane_pending[l];
    end
  end

  // The stop needs no claim of its own: the stopped lane is idle in the next cycle, and the
  // urgent port is claimed into it then.
  always_comb begin
    lane_stop = '0;
    if (any_wanted & ~lane_idle[0] & ~lane_idle[1]) begin
      if (lane_preemptable[0]) begin
        lane_stop[0] = 1'b1;
      end else if (lane_preemptable[1]) begin
        lane_stop[1] = 1'b1;
      end
    end
    claim = 1'b0;
    claim_lane_next = 1'b0;
    if (any_pick & lane_idle[0]) begin
      claim = 1'b1;
    end else if (any_pick & lane_idle[1]) begin
      claim = 1'b1;
      claim_lane_next = 1'b1;
    end else if (any_pick & ~(any_wanted_claim & (|lane_preemptable)) & lane_room[0]) begin
      claim = 1'b1;
    end else if (any_pick & ~(any_wanted_claim & (|lane_preemptable)) & lane_room[1]) begin
      claim = 1'b1;
      claim_lane_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_pending <= 1'b0;
      rotate_after <= '0;
    end else begin
      claim_pending <= claim & ~(|lane_stop);
      if (claim & ~any_wanted_claim) begin
        for (int i = 0; i < READ_PORTS; i++) begin
          rotate_after[i] <= (3'(i) > pick_port);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claim_lane <= claim_lane_next;
      claim_port <= pick_port;
      claim_tag <= rsp_head[pick_port].tag;
    end
  end

  // LANES
  logic [1:0][1:0][3:0] lane_returned;
  logic [1:0][1:0] lane_resp;
  logic [1:0] lane_space_ok;
  logic [1:0] lane_claim;

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    assign lane_returned[l][0] = returned[context_tag[l][0]];
    assign lane_returned[l][1] = returned[context_tag[l][1]];
    assign lane_resp[l] = tag_resp[context_tag[l][0]];
    assign lane_space_ok[l] = r_space_ok[context_port[l][0]];
    assign lane_tag[l] = context_tag[l][0];
    assign lane_claim[l] = lane_pending[l];

    response_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .read_slot        (read_lane == 1'(l)),
      .claim            (lane_claim[l]),
      .claim_port       (claim_port),
      .claim_tag        (claim_tag),
      .claim_id         (tag_id[claim_tag]),
      .claim_next_half  (next_half[claim_tag]),
      .claim_end_half   (tag_end_half[claim_tag]),
      .claim_last       (tag_last[claim_tag]),
      .claim_best_effort(tag_best_effort[claim_tag]),
      .stop             (lane_stop[l]),
      .space_ok         (lane_space_ok[l]),
      .returned         (lane_returned[l]),
      .resp             (lane_resp[l]),
      .read_data        (read_data),
      .fetch            (lane_fetch[l]),
      .fetch_address    (lane_fetch_address[l]),
      .context_valid    (context_valid[l]),
      .context_port     (context_port[l]),
      .context_tag      (context_tag[l]),
      .head_best_effort (lane_best_effort[l]),
      .head_next_half   (lane_next_half[l]),
      .finish           (lane_finish[l]),
      .beat             (lane[l])
    );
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
