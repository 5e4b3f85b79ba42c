module madeleine_tb_master #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         run,            // 0: nothing new presented
  input  logic         master_reset,   // drops every transfer in flight
  input  logic         armed,          // 0 until the block's reset has acted: no response is taken
  output logic         arvalid,
  input  logic         arready,
  output logic [39:0]  araddr,
  output logic [3:0]   arid,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  input  logic         rvalid,
  output logic         rready,
  input  logic [127:0] rdata,
  input  logic [3:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  output logic         awvalid,
  input  logic         awready,
  output logic [39:0]  awaddr,
  output logic [3:0]   awid,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  input  logic         bvalid,
  output logic         bready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp
);
  import madeleine_reference::*;
  import madeleine_scoreboard::*;

  localparam string NAME = (PORT < 4) ? "disp" : (PORT < 8) ? "cam" : "be";

  int traced_port = -1;         // +trace_port=N prints every handshake of port N
  transfer ar_current = null;
  transfer aw_current = null;
  transfer w_stream[$];

  initial begin
    void'($value$plusargs("trace_port=%d", traced_port));
    arvalid = 0;
    araddr = 0;
    arid = 0;
    arlen = 0;
    arsize = 3'd4;
    arburst = 2'd1;
    rready = 0;
    awvalid = 0;
    awaddr = 0;
    awid = 0;
    awlen = 0;
    awsize = 3'd4;
    awburst = 2'd1;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    wlast = 0;
    bready = 0;
  end

  function automatic string label();
    return $sformatf("%s%0d", NAME, PORT % 4);
  endfunction

  // Next read to present: queued first, else random if below the limit
  function automatic transfer next_read(port_agent agent);
    transfer item;
    if (agent.read_queue.size() > 0)
      item = agent.read_queue[0];
    else if (agent.random_reads && agent.reads_out.size() < agent.max_reads &&
             $urandom_range(1, 100) <= agent.read_percent) begin
      item = agent.make_random(0);
      agent.read_queue.push_back(item);
    end else
      return null;
    if (!item.locked && !item.bypass_locks && !configuration(item) && !locks.free_for(item.address, item.bytes(), 0))
      return null;
    void'(agent.read_queue.pop_front());
    if (!item.locked && !item.bypass_locks && !configuration(item)) begin
      locks.take(item.address, item.bytes(), 0, 1);
      item.locked = 1;
    end
    if (!configuration(item)) begin
      if (!item.data_given)
        item.expect_from(reference_memory);
      expect_responses(item);
    end
    return item;
  endfunction

  function automatic transfer next_write(port_agent agent);
    transfer item;
    if (agent.write_queue.size() > 0)
      item = agent.write_queue[0];
    else if (agent.random_writes && agent.writes_out.size() < agent.max_writes &&
             $urandom_range(1, 100) <= agent.write_percent) begin
      item = agent.make_random(1);
      agent.write_queue.push_back(item);
    end else
      return null;
    if (!item.locked && !item.bypass_locks && !configuration(item) && !locks.free_for(item.address, item.bytes(), 1))
      return null;
    void'(agent.write_queue.pop_front());
    if (!item.locked && !item.bypass_locks && !configuration(item)) begin
      locks.take(item.address, item.bytes(), 1, 1);
      item.locked = 1;
    end
    if (!configuration(item))
      expect_responses(item);
    return item;
  endfunction

  function automatic bit configuration(transfer item);
    return PORT == 8 && is_config(item.address);
  endfunction

  function automatic void release_lock(transfer item);
    if (item.locked) begin
      locks.take(item.address, item.bytes(), item.write, -1);
      item.locked = 0;
    end
  endfunction

  // R BEAT CHECK
  function automatic void check_r(port_agent agent);
    transfer item = null;
    logic [127:0] expected;
    logic [127:0] mask;
    logic [127:0] wrong;
    logic [1:0] response;
    int beat;
    foreach (agent.reads_out[index]) begin
      if (agent.reads_out[index].accept_cycle < 0)
        break;
      if (agent.strict_order || agent.reads_out[index].id == rid) begin
        item = agent.reads_out[index];
        break;
      end
    end
    if (item == null) begin
      fail($sformatf("%s R beat id %0d with no read outstanding", label(), rid));
      return;
    end
    if (item.id != rid) begin
      fail($sformatf("%s R beat id %0d, oldest read is %s", label(), rid, item.describe()));
      return;
    end
    beat = item.beats_done;
    response = (beat < item.beat_resp.size()) ? item.beat_resp[beat] : 2'b00;
    item.seen.push_back(rdata);
    if (rresp == response) begin
      if (rresp == 2'b00 && beat < item.data.size()) begin
        expected = item.data[beat];
        if (is_config(item.address) && PORT == 8)
          mask = {96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF, item.config_mask};
        else begin
          mask = '1;
          for (int b = 0; b < 16; b++)
            if (item.unknown[beat][b])
              mask[b*8 +: 8] = 8'd0;
        end
        wrong = (rdata ^ expected) & mask;
        if (wrong != 0 && beat < item.alternate.size())
          for (int b = 0; b < 16; b++)
            if (rdata[b*8 +: 8] == item.alternate[beat][b*8 +: 8])
              wrong[b*8 +: 8] = 8'd0;
        if (wrong != 0)
          fail($sformatf("%s R data beat %0d of %s: expected %h seen %h", label(), beat, item.describe(),
                         expected, rdata));
      end
    end else if (rresp == 2'b10 && item.slverr_allowed) begin
      item.slverr_seen = 1;
    end else
      fail($sformatf("%s R resp %0d, expected %0d, on beat %0d of %s", label(), rresp, response, beat,
                     item.describe()));
    if (rlast != (beat == item.len))
      fail($sformatf("%s RLAST %0d on beat %0d of %s", label(), rlast, beat, item.describe()));
    if (beat == 0)
      item.first_data_cycle = cycle;
    item.beats_done++;
    if (rlast || beat == item.len) begin
      item.last_data_cycle = cycle;
      item.response_cycle = cycle;
      item.done = 1;
      release_lock(item);
      agent.reads_completed++;
      foreach (agent.reads_out[index])
        if (agent.reads_out[index] == item) begin
          agent.reads_out.delete(index);
          break;
        end
    end
  endfunction

  // B CHECK
  function automatic void check_b(port_agent agent);
    transfer item = null;
    foreach (agent.writes_out[index]) begin
      if (agent.writes_out[index].accept_cycle < 0)
        break;
      if (agent.strict_order || agent.writes_out[index].id == bid) begin
        item = agent.writes_out[index];
        break;
      end
    end
    if (item == null) begin
      fail($sformatf("%s B id %0d with no write outstanding", label(), bid));
      return;
    end
    if (item.id != bid) begin
      fail($sformatf("%s B id %0d, oldest write is %s", label(), bid, item.describe()));
      return;
    end
    if (item.w_beats_sent <= item.len)
      fail($sformatf("%s B before WLAST of %s", label(), item.describe()));
    if (bresp == 2'b00 && item.expected_bresp == 2'b00) begin
      if (item.order_free)
        reference_memory.mark_unknown(item.address, item.len + 1);
      else if (!(is_config(item.address) && PORT == 8))
        item.apply_to(reference_memory);
    end else if (bresp == item.expected_bresp || (bresp == 2'b10 && item.slverr_allowed)) begin
      item.slverr_seen = (bresp == 2'b10);
      if (item.slverr_allowed && bresp == 2'b10)
        agent.failed_writes.push_back(item);
      if (!(is_config(item.address) && PORT == 8))
        reference_memory.mark_unknown(item.address, item.len + 1);
    end else
      fail($sformatf("%s B resp %0d, expected %0d, for %s", label(), bresp, item.expected_bresp, item.describe()));
    item.response_cycle = cycle;
    item.done = 1;
    release_lock(item);
    agent.writes_completed++;
    foreach (agent.writes_out[index])
      if (agent.writes_out[index] == item) begin
        agent.writes_out.delete(index);
        break;
      end
  endfunction

  always @(posedge clk) begin
    port_agent agent;
    transfer head;
    agent = agents[PORT];
    if (master_reset) begin
      ar_current = null;
      aw_current = null;
      w_stream.delete();
      arvalid <= 0;
      awvalid <= 0;
      wvalid <= 0;
      rready <= 0;
      bready <= 0;
    end else if (!armed) begin
      arvalid <= 0;
      awvalid <= 0;
      wvalid <= 0;
      rready <= 0;
      bready <= 0;
    end else begin

      // HANDSHAKES AT THIS EDGE
      if (agent != null) begin
        if (traced_port == PORT) begin
          if (arvalid && arready)
            note($sformatf("%s AR %s", label(), ar_current.describe()));
          if (awvalid && awready)
            note($sformatf("%s AW %s", label(), aw_current.describe()));
          if (wvalid && wready && wlast)
            note($sformatf("%s WLAST", label()));
          if (rvalid && rready && rlast)
            note($sformatf("%s RLAST id %0d resp %0d", label(), rid, rresp));
          if (bvalid && bready)
            note($sformatf("%s B id %0d resp %0d", label(), bid, bresp));
        end
        if (count_beats) begin
          agent.window_beats += int'(rvalid && rready) + int'(wvalid && wready);
          agent.window_stalls += int'((arvalid && !arready) || (awvalid && !awready));
        end
        if (arvalid && arready) begin
          ar_current.accept_cycle = cycle;
          if (reset_window)
            ar_current.slverr_allowed = 1;
          agent.reads_issued++;
          ar_current = null;
        end
        if (awvalid && awready) begin
          aw_current.accept_cycle = cycle;
          if (reset_window)
            aw_current.slverr_allowed = 1;
          agent.writes_issued++;
          aw_current = null;
        end
        if (wvalid && wready) begin
          head = w_stream[0];
          if (head.accept_cycle < 0)
            fail($sformatf("%s W beat taken before the AW of %s", label(), head.describe()));
          head.w_beats_sent++;
          if (head.w_beats_sent > head.len)
            void'(w_stream.pop_front());
        end
        if (rvalid && rready)
          check_r(agent);
        if (bvalid && bready)
          check_b(agent);
      end

      // AR
      if (agent != null && run && agent.has_read && ar_current == null) begin
        ar_current = next_read(agent);
        if (ar_current != null) begin
          ar_current.present_cycle = cycle;
          ar_current.sequence_number = agent.sequence_number++;
          agent.reads_out.push_back(ar_current);
        end
      end
      arvalid <= (ar_current != null);
      if (ar_current != null) begin
        araddr <= ar_current.address;
        arid <= ar_current.id;
        arlen <= 8'(ar_current.len);
        arsize <= ar_current.size;
        arburst <= ar_current.burst;
      end

      // AW
      if (agent != null && run && agent.has_write && aw_current == null) begin
        aw_current = next_write(agent);
        if (aw_current != null) begin
          aw_current.present_cycle = cycle;
          aw_current.sequence_number = agent.sequence_number++;
          agent.writes_out.push_back(aw_current);
          w_stream.push_back(aw_current);
        end
      end
      awvalid <= (aw_current != null);
      if (aw_current != null) begin
        awaddr <= aw_current.address;
        awid <= aw_current.id;
        awlen <= 8'(aw_current.len);
        awsize <= aw_current.size;
        awburst <= aw_current.burst;
      end

      // W: beats follow AW order, only after AW acceptance unless early W is asked for
      if (wvalid && !wready) begin
        wvalid <= 1;
      end else if (agent != null && w_stream.size() > 0 && (w_stream[0].accept_cycle >= 0 || agent.early_w) &&
                   $urandom_range(1, 100) <= agent.wvalid_percent) begin
        head = w_stream[0];
        wvalid <= 1;
        wdata <= head.data[head.w_beats_sent];
        wstrb <= head.strobe[head.w_beats_sent];
        wlast <= (head.w_beats_sent == head.len);
      end else begin
        wvalid <= 0;
      end

      // RESPONSE READY
      if (agent == null)
        rready <= 0;
      else if (agent.hold_rready_low)
        rready <= 0;
      else
        rready <= ($urandom_range(1, 100) <= agent.rready_percent);
      if (agent == null)
        bready <= 0;
      else
        bready <= ($urandom_range(1, 100) <= agent.bready_percent);
    end
  end

endmodule
