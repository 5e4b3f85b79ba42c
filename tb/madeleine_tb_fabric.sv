module madeleine_tb_fabric #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         fabric_reset,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [7:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp
);
  import madeleine_reference::*;
  import madeleine_scoreboard::*;

  // SETTINGS
  // Changed by the tests at run time.
  int read_latency_min = 12;
  int read_latency_max = 40;
  int write_latency_min = 4;
  int write_latency_max = 30;
  int order_mode = 1;              // 0 oldest first, 1 random across IDs, 2 newest first
  bit interleave = 1;              // read data of different IDs may alternate beat by beat
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int rvalid_percent = 100;
  int bvalid_percent = 100;
  int max_reads = 40;
  int max_writes = 40;
  bit check_ready = 0;             // rready and bready must be high whenever a response waits
  longint ready_from = 6;          // por_n quiets the memory valids by edge 6; before that they may hold anything

  fabric_burst reads[$];
  fabric_burst writes[$];
  fabric_burst r_current = null;
  fabric_burst b_current = null;
  logic [255:0] orphan_data[$];
  logic [31:0] orphan_strobe[$];
  logic orphan_last[$];
  longint read_beats = 0;
  longint write_beats = 0;
  longint corrupt_beat = -1;       // +corrupt_beat=N flips one data bit of R beat N, to see the checks fail
  longint outstanding_sum = 0;     // reads plus writes outstanding, summed over the throughput window
  longint aw_count = 0;
  longint w_burst_count = 0;
  bit w_in_burst = 0;

  initial begin
    if (CHANNEL == 0)
      void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
    arready = 0;
    rvalid = 0;
    rdata = 0;
    rid = 0;
    rresp = 0;
    rlast = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  function automatic string label();
    return $sformatf("mem%0d", CHANNEL);
  endfunction

  function automatic longint latency(input int low, input int high);
    return longint'($urandom_range(low, high));
  endfunction

  // MEMORY BURST RULES
  function automatic void check_request(input bit write, input logic [39:0] address, input logic [7:0] id,
                                        input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst);
    string kind = write ? "AW" : "AR";
    if (size != 3'd5 || burst != 2'd1)
      fail($sformatf("%s %s size %0d burst %0d at %h", label(), kind, size, burst, address));
    if (len > 8'd7)
      fail($sformatf("%s %s of %0d beats at %h", label(), kind, len + 1, address));
    if (address[4:0] != 5'd0)
      fail($sformatf("%s %s not 32-byte aligned: %h", label(), kind, address));
    if (int'(address[7:5]) + int'(len) > 7)
      fail($sformatf("%s %s crosses 256 bytes: %h len %0d", label(), kind, address, len));
    if (channel_of(address) != CHANNEL)
      fail($sformatf("%s %s address %h belongs to the other channel", label(), kind, address));
    if (!write && id[7:4] != 4'd0)
      fail($sformatf("%s AR id %h is not a reorder tag", label(), id));
    if (write && (id[7:4] < 4'd4 || id[7:4] > 4'd11))
      fail($sformatf("%s AW id %h names no write port", label(), id));
    else if (!request_known(write, address, id))
      fail($sformatf("%s %s at %h id %h matches no outstanding port burst", label(), kind, address, id));
    if (!write)
      foreach (reads[index])
        if (reads[index].id == id)
          fail($sformatf("%s AR reuses tag %h while a read with it is outstanding", label(), id));
  endfunction

  function automatic void attach_beat(input logic [255:0] data, input logic [31:0] strobe, input logic last);
    foreach (writes[index])
      if (writes[index].done_beats < writes[index].beats) begin
        if (writes[index].entry != null) begin
          if (writes[index].done_beats == 0)
            writes[index].entry.first_data_cycle = cycle;
          writes[index].entry.last_data_cycle = cycle;
        end
        writes[index].data[writes[index].done_beats] = data;
        writes[index].strobe[writes[index].done_beats] = strobe;
        writes[index].done_beats++;
        if (last != (writes[index].done_beats == writes[index].beats))
          fail($sformatf("%s WLAST %0d on beat %0d of %0d at %h", label(), last, writes[index].done_beats,
                         writes[index].beats, writes[index].address));
        if (writes[index].done_beats == writes[index].beats) begin
          writes[index].data_complete = 1;
          writes[index].ready_cycle = cycle + latency(write_latency_min, write_latency_max);
        end
        return;
      end
    orphan_data.push_back(data);
    orphan_strobe.push_back(strobe);
    orphan_last.push_back(last);
  endfunction

  // Oldest-of-its-ID bursts whose latency has passed, chosen by the order mode
  function automatic fabric_burst choose(ref fabric_burst list[$], input bit need_data);
    fabric_burst eligible[$];
    bit blocked;
    foreach (list[index]) begin
      if (list[index].ready_cycle > cycle || (need_data && !list[index].data_complete))
        continue;
      blocked = 0;
      for (int older = 0; older < index; older++)
        if (list[older].id == list[index].id)
          blocked = 1;
      if (!blocked)
        eligible.push_back(list[index]);
    end
    if (eligible.size() == 0)
      return null;
    case (order_mode)
      0: return eligible[0];
      2: return eligible[eligible.size() - 1];
      default: return eligible[$urandom_range(0, eligible.size() - 1)];
    endcase
  endfunction

  function automatic void remove(ref fabric_burst list[$], input fabric_burst item);
    foreach (list[index])
      if (list[index] == item) begin
        list.delete(index);
        return;
      end
  endfunction

  function automatic void clear();
    reads.delete();
    writes.delete();
    r_current = null;
    b_current = null;
    orphan_data.delete();
    orphan_strobe.delete();
    orphan_last.delete();
    aw_count = 0;
    w_burst_count = 0;
    w_in_burst = 0;
  endfunction

  // Nothing left half done at the end of a run
  function automatic void check_idle();
    if (reads.size() != 0)
      fail($sformatf("%s %0d reads never answered", label(), reads.size()));
    foreach (writes[index])
      fail($sformatf("%s write at %h has %0d of %0d W beats and no B", label(), writes[index].address,
                     writes[index].done_beats, writes[index].beats));
    if (orphan_data.size() != 0)
      fail($sformatf("%s %0d W beats without an AW", label(), orphan_data.size()));
  endfunction

  always @(posedge clk) begin
    fabric_burst item;
    if (fabric_reset) begin
      clear();
      arready <= 0;
      rvalid <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin

      // HANDSHAKES AT THIS EDGE
      if (arvalid && arready) begin
        check_request(0, araddr, arid, arlen, arsize, arburst);
        item = new();
        item.entry = log_request(CHANNEL, 0, araddr, arid, int'(arlen));
        item.id = arid;
        item.address = {araddr[39:5], 5'd0};
        item.beats = int'(arlen) + 1;
        item.done_beats = 0;
        item.ready_cycle = cycle + latency(read_latency_min, read_latency_max);
        reads.push_back(item);
        if (reads.size() > 16)
          fail($sformatf("%s has %0d reads outstanding", label(), reads.size()));
      end
      if (rvalid && rready) begin
        if (r_current.entry != null) begin
          if (r_current.done_beats == 0)
            r_current.entry.first_data_cycle = cycle;
          r_current.entry.last_data_cycle = cycle;
        end
        r_current.done_beats++;
        read_beats++;
        if (count_beats)
          channel_beats[CHANNEL]++;
        if (r_current.done_beats == r_current.beats)
          remove(reads, r_current);
        r_current = null;
      end
      if (awvalid && awready) begin
        check_request(1, awaddr, awid, awlen, awsize, awburst);
        item = new();
        item.entry = log_request(CHANNEL, 1, awaddr, awid, int'(awlen));
        item.id = awid;
        item.address = {awaddr[39:5], 5'd0};
        item.beats = int'(awlen) + 1;
        item.done_beats = 0;
        item.ready_cycle = cycle;
        item.response = 2'b00;
        for (int beat = 0; beat < item.beats; beat++)
          if (fabric_response(item.address + 40'(beat * 32)) > item.response)
            item.response = fabric_response(item.address + 40'(beat * 32));
        writes.push_back(item);
        aw_count++;
        if (writes.size() > 64)
          fail($sformatf("%s has %0d writes outstanding", label(), writes.size()));
        while (orphan_data.size() > 0 && item.done_beats < item.beats)
          attach_beat(orphan_data.pop_front(), orphan_strobe.pop_front(), orphan_last.pop_front());
      end
      if (cycle >= ready_from && wvalid && !w_in_burst && w_burst_count >= aw_count + longint'(awvalid))
        fail($sformatf("%s first W beat of a burst before its AW", label()));
      if (wvalid && wready) begin
        if (!w_in_burst)
          w_burst_count++;
        w_in_burst = !wlast;
        write_beats++;
        if (count_beats)
          channel_beats[CHANNEL]++;
        attach_beat(wdata, wstrb, wlast);
      end
      if (bvalid && bready) begin
        if (b_current.entry != null)
          b_current.entry.response_cycle = cycle;
        remove(writes, b_current);
        b_current = null;
      end

      // R
      if (!(rvalid && !rready)) begin
        r_current = null;
        if (!interleave)
          foreach (reads[index])
            if (reads[index].done_beats > 0)
              r_current = reads[index];
        if (r_current == null)
          r_current = choose(reads, 0);
        if (r_current != null && $urandom_range(1, 100) > rvalid_percent)
          r_current = null;
        rvalid <= (r_current != null);
        if (r_current != null) begin
          rdata <= fabric_memory.line(r_current.address[39:5] + 35'(r_current.done_beats)) ^
                   256'(read_beats == corrupt_beat);
          rid <= r_current.id;
          rresp <= fabric_response(r_current.address + 40'(r_current.done_beats * 32));
          rlast <= (r_current.done_beats == r_current.beats - 1);
        end
      end

      // B: the write reaches memory when its response is chosen
      if (!(bvalid && !bready)) begin
        b_current = choose(writes, 1);
        if (b_current != null && $urandom_range(1, 100) > bvalid_percent)
          b_current = null;
        if (b_current != null && !b_current.committed && b_current.response == 2'b00) begin
          for (int beat = 0; beat < b_current.beats; beat++)
            fabric_memory.write_line(b_current.address[39:5] + 35'(beat), b_current.data[beat],
                                     b_current.strobe[beat]);
          b_current.committed = 1;
        end
        bvalid <= (b_current != null);
        if (b_current != null) begin
          bid <= b_current.id;
          bresp <= b_current.response;
        end
      end

      if (count_beats)
        outstanding_sum += longint'(reads.size() + writes.size());
      if (check_ready && ((rvalid && !rready) || (bvalid && !bready)))
        fail($sformatf("%s rready or bready low with a response waiting", label()));

      // READY
      arready <= (reads.size() < max_reads) && ($urandom_range(1, 100) <= arready_percent) && cycle >= ready_from;
      awready <= (writes.size() < max_writes) && ($urandom_range(1, 100) <= awready_percent) && cycle >= ready_from;
      wready <= ($urandom_range(1, 100) <= wready_percent) && cycle >= ready_from;
    end
  end

endmodule
