module madeleine_tb_checker #(
  parameter string NAME = "port",
  parameter int INDEX = -1,          // port number within its kind, printed after NAME
  parameter int DATA = 128,
  parameter int ID = 4,
  parameter bit READ = 1,
  parameter bit WRITE = 1
) (
  input logic              clk,
  input logic              armed,
  input logic              clear,
  input logic              arvalid,
  input logic              arready,
  input logic [39:0]       araddr,
  input logic [ID-1:0]     arid,
  input logic [7:0]        arlen,
  input logic [2:0]        arsize,
  input logic [1:0]        arburst,
  input logic              rvalid,
  input logic              rready,
  input logic [DATA-1:0]   rdata,
  input logic [ID-1:0]     rid,
  input logic [1:0]        rresp,
  input logic              rlast,
  input logic              awvalid,
  input logic              awready,
  input logic [39:0]       awaddr,
  input logic [ID-1:0]     awid,
  input logic [7:0]        awlen,
  input logic [2:0]        awsize,
  input logic [1:0]        awburst,
  input logic              wvalid,
  input logic              wready,
  input logic [DATA-1:0]   wdata,
  input logic [DATA/8-1:0] wstrb,
  input logic              wlast,
  input logic              bvalid,
  input logic              bready,
  input logic [ID-1:0]     bid,
  input logic [1:0]        bresp
);
  import madeleine_scoreboard::*;

  string label;

  initial
    label = (INDEX < 0) ? NAME : $sformatf("%s%0d", NAME, INDEX);

  localparam int AR_BITS = 40 + ID + 8 + 3 + 2;
  localparam int R_BITS = DATA + ID + 2 + 1;
  localparam int W_BITS = DATA + DATA / 8 + 1;
  localparam int B_BITS = ID + 2;

  logic [AR_BITS-1:0] ar_payload;
  logic [AR_BITS-1:0] aw_payload;
  logic [R_BITS-1:0]  r_payload;
  logic [W_BITS-1:0]  w_payload;
  logic [B_BITS-1:0]  b_payload;

  assign ar_payload = {araddr, arid, arlen, arsize, arburst};
  assign aw_payload = {awaddr, awid, awlen, awsize, awburst};
  assign r_payload = {rdata, rid, rresp, rlast};
  assign w_payload = {wdata, wstrb, wlast};
  assign b_payload = {bid, bresp};

  // Previous cycle, for the hold rules
  logic               ar_waiting = 0;
  logic               aw_waiting = 0;
  logic               r_waiting = 0;
  logic               w_waiting = 0;
  logic               b_waiting = 0;
  logic [AR_BITS-1:0] ar_held = 0;
  logic [AR_BITS-1:0] aw_held = 0;
  logic [R_BITS-1:0]  r_held = 0;
  logic [W_BITS-1:0]  w_held = 0;
  logic [B_BITS-1:0]  b_held = 0;

  // Outstanding bursts
  int read_beats_left[int][$];   // by ID, beats of each accepted read
  int read_beat_count[int];
  int aw_length[$];              // AW lengths whose W burst has not ended
  int aw_ident[$];
  int early_w_length[$];         // W bursts that ended before their AW
  int w_count = 0;
  int b_owed[int];               // by ID, writes with AW and WLAST seen
  int writes_open = 0;

  function automatic void hold_rule(input bit waiting, input bit valid, input logic [W_BITS-1:0] now,
                                    input logic [W_BITS-1:0] held, input string channel);
    if (!waiting)
      return;
    if (!valid)
      fail($sformatf("%s %svalid dropped before %sready", label, channel, channel));
    else if (now != held)
      fail($sformatf("%s %s payload changed while waiting for %sready", label, channel, channel));
  endfunction

  function automatic logic [DATA-1:0] strobe_mask(input logic [DATA/8-1:0] strobe);
    logic [DATA-1:0] mask;
    for (int b = 0; b < DATA / 8; b++)
      mask[b*8 +: 8] = {8{strobe[b] === 1'b1}};
    return mask;
  endfunction

  function automatic void reset_state();
    read_beats_left.delete();
    read_beat_count.delete();
    aw_length.delete();
    aw_ident.delete();
    early_w_length.delete();
    w_count = 0;
    b_owed.delete();
    writes_open = 0;
  endfunction

  function automatic void end_w_burst(input int beats);
    if (aw_length.size() == 0) begin
      early_w_length.push_back(beats);
      return;
    end
    if (!b_owed.exists(aw_ident[0]))
      b_owed[aw_ident[0]] = 0;
    b_owed[aw_ident[0]]++;
    void'(aw_length.pop_front());
    void'(aw_ident.pop_front());
  endfunction

  always @(posedge clk) begin
    int key;
    if (clear) begin
      reset_state();
      ar_waiting <= 0;
      aw_waiting <= 0;
      r_waiting <= 0;
      w_waiting <= 0;
      b_waiting <= 0;
    end else if (armed) begin

      // SIGNAL VALUES
      if ($isunknown({arvalid, arready, rvalid, rready, awvalid, awready, wvalid, wready, bvalid, bready}))
        fail($sformatf("%s valid or ready unknown", label));
      if (arvalid && $isunknown(ar_payload))
        fail($sformatf("%s AR payload unknown while valid: %h", label, ar_payload));
      if (awvalid && $isunknown(aw_payload))
        fail($sformatf("%s AW payload unknown while valid: %h", label, aw_payload));
      if (rvalid && $isunknown(r_payload))
        fail($sformatf("%s R payload unknown while valid: %h", label, r_payload));
      if (bvalid && $isunknown(b_payload))
        fail($sformatf("%s B payload unknown while valid: %h", label, b_payload));
      // Bytes without their strobe carry no data, so only strobed bytes must be known
      if (wvalid && ($isunknown({wstrb, wlast}) || $isunknown(wdata & strobe_mask(wstrb))))
        fail($sformatf("%s W strobe, WLAST or strobed data unknown while valid", label));

      // HOLD UNTIL READY
      hold_rule(ar_waiting, arvalid, W_BITS'(ar_payload), W_BITS'(ar_held), "ar");
      hold_rule(aw_waiting, awvalid, W_BITS'(aw_payload), W_BITS'(aw_held), "aw");
      hold_rule(r_waiting, rvalid, W_BITS'(r_payload), W_BITS'(r_held), "r");
      hold_rule(w_waiting, wvalid, w_payload, w_held, "w");
      hold_rule(b_waiting, bvalid, W_BITS'(b_payload), W_BITS'(b_held), "b");

      // READ BURSTS
      if (READ && arvalid && arready) begin
        key = int'(arid);
        read_beats_left[key].push_back(int'(arlen) + 1);
      end
      if (READ && rvalid && rready) begin
        key = int'(rid);
        if (!read_beats_left.exists(key) || read_beats_left[key].size() == 0)
          fail($sformatf("%s R with id %0h and no read outstanding", label, rid));
        else begin
          if (!read_beat_count.exists(key))
            read_beat_count[key] = 0;
          read_beat_count[key]++;
          if (rlast != (read_beat_count[key] == read_beats_left[key][0]))
            fail($sformatf("%s RLAST %0d on beat %0d of %0d, id %0h", label, rlast, read_beat_count[key],
                           read_beats_left[key][0], rid));
          if (rlast || read_beat_count[key] == read_beats_left[key][0]) begin
            void'(read_beats_left[key].pop_front());
            read_beat_count[key] = 0;
          end
        end
      end

      // WRITE BURSTS
      if (WRITE && awvalid && awready) begin
        if (early_w_length.size() > 0) begin
          if (early_w_length[0] != int'(awlen) + 1)
            fail($sformatf("%s W burst of %0d beats for AW of %0d", label, early_w_length[0], awlen + 1));
          void'(early_w_length.pop_front());
          if (!b_owed.exists(int'(awid)))
            b_owed[int'(awid)] = 0;
          b_owed[int'(awid)]++;
        end else begin
          aw_length.push_back(int'(awlen) + 1);
          aw_ident.push_back(int'(awid));
        end
      end
      if (WRITE && wvalid && wready) begin
        w_count++;
        if (aw_length.size() > 0 && wlast != (w_count == aw_length[0]))
          fail($sformatf("%s WLAST %0d on beat %0d of %0d", label, wlast, w_count, aw_length[0]));
        if (wlast || (aw_length.size() > 0 && w_count == aw_length[0])) begin
          end_w_burst(w_count);
          w_count = 0;
        end
      end
      if (WRITE && bvalid && bready) begin
        key = int'(bid);
        if (!b_owed.exists(key) || b_owed[key] == 0)
          fail($sformatf("%s B with id %0h before its AW and WLAST", label, bid));
        else
          b_owed[key]--;
      end

      ar_waiting <= arvalid && !arready;
      aw_waiting <= awvalid && !awready;
      r_waiting <= rvalid && !rready;
      w_waiting <= wvalid && !wready;
      b_waiting <= bvalid && !bready;
      ar_held <= ar_payload;
      aw_held <= aw_payload;
      r_held <= r_payload;
      w_held <= w_payload;
      b_held <= b_payload;
    end
  end

endmodule
