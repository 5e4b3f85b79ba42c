// Request selection, tag and slot allocation and AR issue of one memory channel.
module channel_issue
  import madeleine_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  port_req_t [PORTS-1:0]   req_head,
  input  logic [PORTS-1:0]        grant,          // own grant register
  input  release_t [1:0]          tag_release,
  input  release_t                slot_release,
  output alloc_t                  alloc,
  output tag_write_t              tag_write,
  output slot_write_t             slot_write,
  output logic                    ar_pop,         // AR accepted at the memory port, one cycle late
  input  logic                    memory_hold,    // power-on or core reset: memory valids low
  output logic                    mem_arvalid,
  input  logic                    mem_arready,
  output logic [39:0]             mem_araddr,
  output logic [7:0]              mem_arid,
  output logic [7:0]              mem_arlen,
  output logic [2:0]              mem_arsize,
  output logic [1:0]              mem_arburst,
  output logic                    busy            // AR waiting toward the memory port
);

  localparam int QUEUE_ENTRIES = 4;

  // WINNER SELECT
  // The winner's request is at its port's head in the cycle after the grant, because a
  // port granted in the cycle before has popped by then.
  port_req_t selected;
  logic [3:0] selected_port;
  logic granted;

  always_comb begin
    selected = '0;
    selected_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      selected = selected | (req_head[p] & {$bits(port_req_t){grant[p]}});
      selected_port = selected_port | (4'(p) & {4{grant[p]}});
    end
  end

  assign granted = |grant;

  // FREE TAGS AND SLOTS
  logic [TAGS-1:0] tag_free;
  logic [SLOTS-1:0] slot_free;
  logic [3:0] free_tag;
  logic [3:0] free_slot;
  logic take_tag;
  logic take_slot;

  always_comb begin
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (tag_free[t]) begin
        free_tag = 4'(t);
      end
    end
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign take_tag = granted & ~selected.write;
  assign take_slot = granted & selected.write;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_free <= '1;
      slot_free <= '1;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if ((tag_release[0].valid & (tag_release[0].index == 4'(t))) | (tag_release[1].valid & (tag_release[1].index == 4'(t)))) begin
          tag_free[t] <= 1'b1;
        end else if (take_tag & (free_tag == 4'(t))) begin
          tag_free[t] <= 1'b0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_release.valid & (slot_release.index == 4'(s))) begin
          slot_free[s] <= 1'b1;
        end else if (take_slot & (free_slot == 4'(s))) begin
          slot_free[s] <= 1'b0;
        end
      end
    end
  end

  // ALLOCATION RETURN AND TABLE WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc <= '0;
      tag_write <= '0;
      slot_write <= '0;
    end else begin
      alloc.valid <= granted;
      alloc.port <= selected_port;
      alloc.slot <= selected.write ? free_slot : free_tag;
      tag_write.valid <= take_tag;
      tag_write.tag <= free_tag;
      tag_write.port <= selected_port;
      tag_write.id <= selected.id;
      tag_write.beats_m1 <= selected.beats_m1;
      tag_write.start_half <= selected.start_half;
      tag_write.halves <= selected.halves;
      tag_write.last <= selected.last;
      tag_write.best_effort <= selected.best_effort;
      slot_write.valid <= take_slot;
      slot_write.slot <= free_slot;
      slot_write.port <= selected_port;
      slot_write.id <= selected.id;
      slot_write.beats_m1 <= selected.beats_m1;
      slot_write.addr <= selected.addr;
      slot_write.start_half <= selected.start_half;
      slot_write.halves <= selected.halves;
    end
  end

  // AR QUEUE
  typedef struct packed {
    logic [39:5] addr;
    logic [2:0]  beats_m1;
    logic [3:0]  tag;
  } read_address_t;

  read_address_t incoming;
  read_address_t [QUEUE_ENTRIES-1:0] queue;
  read_address_t queue_head;
  read_address_t pin;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic pin_valid;
  logic queue_push;
  logic queue_pop;

  assign incoming.addr = selected.addr;
  assign incoming.beats_m1 = selected.beats_m1;
  assign incoming.tag = free_tag;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_head = queue_head | (queue[i] & {$bits(read_address_t){queue_read == 2'(i)}});
    end
  end

  // The queue feeds the pin slice whenever its skid register is empty, so arready reaches
  // no further than the slice's own load enables.
  logic slice_ready;
  logic slice_push;
  logic pin_load;
  logic skid_valid;
  read_address_t slice_in;
  read_address_t skid;

  assign slice_ready = ~skid_valid;
  assign slice_push = slice_ready & ((queue_count != 3'd0) | take_tag);
  assign slice_in = (queue_count != 3'd0) ? queue_head : incoming;
  assign queue_pop = slice_ready & (queue_count != 3'd0);
  assign queue_push = take_tag & ~(slice_ready & (queue_count == 3'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (queue_push & (queue_write == 2'(i))) begin
        queue[i] <= incoming;
      end
    end
  end

  // AR PIN SLICE
  // Output register and skid register. The hold from the reset control clears both valids,
  // so no AR leaves before the core has been reset.
  assign pin_load = ~pin_valid | mem_arready;

  always_ff @(posedge clk) begin
    if (reset | memory_hold) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pin_load) begin
      pin_valid <= skid_valid | slice_push;
      skid_valid <= 1'b0;
    end else if (slice_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_load) begin
      pin <= skid_valid ? skid : slice_in;
    end
    if (slice_push) begin
      skid <= slice_in;
    end
  end

  assign mem_arvalid = pin_valid;
  assign mem_araddr = {pin.addr, 5'd0};
  assign mem_arid = {4'd0, pin.tag};
  assign mem_arlen = {5'd0, pin.beats_m1};
  assign mem_arsize = 3'd5;
  assign mem_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_pop <= 1'b0;
      busy <= 1'b0;
    end else begin
      ar_pop <= pin_valid & mem_arready;
      busy <= pin_valid | skid_valid | (queue_count != 3'd0) | take_tag;
    end
  end

endmodule
