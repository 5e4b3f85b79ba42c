const
  TAGS: 2;
  RESERVE: 1;              -- tags a best-effort read must leave free
  LANES: 2;
  HALVES: 2;               -- 128-bit port beats per 256-bit entry
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  R_BUFFER_DEPTH: 3;
  SPACE_NEEDED: 2;         -- free R buffer places behind r_space_ok
  BURSTS: 3;               -- memory bursts each port reads
  REAL_TIME: 0;            -- display
  BEST_EFFORT: 1;

type
  port_t: 0..1;
  tag_t: 0..TAGS-1;
  lane_t: 0..LANES-1;
  half_t: 0..HALVES-1;
  half_count_t: 0..HALVES;
  sequence_t: 1..BURSTS;
  burst_count_t: 0..BURSTS;

  request_t: record
    sequence: sequence_t;              -- memory burst number, model only
    last: boolean;                     -- last memory burst of its port burst
  end;

  fifo_entry_t: record
    tag: tag_t;
    sequence: sequence_t;              -- model only
  end;

  beat_t: record
    valid: boolean;
    port: port_t;
    sequence: sequence_t;              -- stands for the data
    half: half_t;
    last: boolean;
    done: boolean;
  end;

  buffered_beat_t: record
    sequence: sequence_t;
    half: half_t;
    last: boolean;
  end;

  port_state_t: record
    -- master, model only
    issued: burst_count_t;
    received: burst_count_t;
    expected_half: half_t;
    last_of: array[sequence_t] of boolean;

    -- port
    queue: array[0..QUEUE_DEPTH-1] of request_t;
    queued: 0..QUEUE_DEPTH;
    allocs_pending: 0..RESPONSE_DEPTH;
    fifo: array[0..RESPONSE_DEPTH-1] of fifo_entry_t;
    fifo_count: 0..RESPONSE_DEPTH;
    r_buffer: array[0..R_BUFFER_DEPTH-1] of buffered_beat_t;
    r_count: 0..R_BUFFER_DEPTH;
    space_ok: boolean;                 -- r_space_ok register
    port_in: beat_t;                   -- lane beat registered at the port
  end;

  tag_entry_t: record
    busy: boolean;
    port: port_t;
    sequence: sequence_t;
    last: boolean;
    returned: boolean;
    sent: half_count_t;
  end;

  lane_state_t: record
    bound: boolean;
    port: port_t;
    tag: tag_t;
    loaded: boolean;                   -- entry in the lane's holding register
  end;

  grant_t: record
    valid: boolean;
    port: port_t;
  end;

  alloc_t: record
    valid: boolean;
    port: port_t;
    tag: tag_t;
    sequence: sequence_t;
  end;

  ar_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  ports: array[port_t] of port_state_t;
  tags: array[tag_t] of tag_entry_t;
  free_count: 0..TAGS;                 -- decremented at grant
  grant: grant_t;
  alloc: alloc_t;
  ar: ar_t;
  fabric_pending: array[tag_t] of boolean;
  lanes: array[lane_t] of lane_state_t;
  lane_out: array[lane_t] of beat_t;
  ram_phase: lane_t;
  stall_allowed: boolean;
  stalled: boolean;

-- PORT FUNCTIONS
function room(p: port_t): 0..RESPONSE_DEPTH;
begin
  return RESPONSE_DEPTH - ports[p].fifo_count - ports[p].allocs_pending;
end;

-- The arbiter takes next instead of head for a port it granted last cycle.
function presented(p: port_t): boolean;
var index: 0..1;
begin
  if grant.valid & grant.port = p then index := 1; else index := 0; endif;
  return ports[p].queued > index & room(p) > index;
end;

function free_bitmap(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if !tags[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function best_effort_tags(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if tags[t].busy then
      if tags[t].port = BEST_EFFORT then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function eligible(p: port_t): boolean;
begin
  return presented(p) & free_count > 0 & (p = REAL_TIME | free_count - 1 >= RESERVE);
end;

function serving(p: port_t): boolean;
begin
  return exists l: lane_t do lanes[l].bound & lanes[l].port = p endexists;
end;

-- Head of the response FIFO with data waiting in the bank.
function head_ready(p: port_t): boolean;
begin
  if ports[p].fifo_count = 0 then return false; endif;
  return tags[ports[p].fifo[0].tag].busy &
         tags[ports[p].fifo[0].tag].returned &
         tags[ports[p].fifo[0].tag].sent < HALVES;
end;

function can_issue(p: port_t; n: burst_count_t): boolean;
begin
  if n = 0 then return true; endif;
  if p = REAL_TIME & n > 1 then return false; endif;
  return ports[p].issued + n <= BURSTS & ports[p].queued + n <= QUEUE_DEPTH;
end;

-- RESET
ruleset stall: boolean do
  startstate "reset"
  begin
    undefine ports;
    undefine tags;
    undefine lanes;
    undefine lane_out;
    undefine alloc;
    undefine ar;
    undefine grant;
    for p: port_t do
      ports[p].issued := 0;
      ports[p].received := 0;
      ports[p].expected_half := 0;
      ports[p].queued := 0;
      ports[p].allocs_pending := 0;
      ports[p].fifo_count := 0;
      ports[p].r_count := 0;
      ports[p].space_ok := true;
      ports[p].port_in.valid := false;
    endfor;
    for t: tag_t do
      tags[t].busy := false;
      fabric_pending[t] := false;
    endfor;
    for l: lane_t do
      lanes[l].bound := false;
      lane_out[l].valid := false;
    endfor;
    free_count := TAGS;
    grant.valid := false;
    alloc.valid := false;
    ar.valid := false;
    ram_phase := 0;
    stall_allowed := stall;
    stalled := false;
  end;
end;

-- A stopped best-effort master holds rready low for good.
rule "best-effort master stops"
  stall_allowed & !stalled
==>
begin
  stalled := true;
end;

-- CLOCK CYCLE
-- One firing is one cycle. Every next value is computed from the current
-- registers and written back at the end.
ruleset real_time_issue: 0..1; best_effort_issue: 0..2; fabric: 0..TAGS;
        best_effort_ready: boolean; urgent: boolean; pick: port_t do
  rule "cycle"
    can_issue(REAL_TIME, real_time_issue) &
    can_issue(BEST_EFFORT, best_effort_issue) &
    (fabric = TAGS | fabric_pending[fabric]) &
    (!best_effort_ready | (!stalled & ports[BEST_EFFORT].r_count > 0)) &
    (pick = REAL_TIME | (eligible(REAL_TIME) & eligible(BEST_EFFORT) &
                         !(urgent & eligible(REAL_TIME))))
  ==>
  var next_ports: array[port_t] of port_state_t;
  var next_tags: array[tag_t] of tag_entry_t;
  var next_free: 0..TAGS + 1;
  var next_grant: grant_t;
  var next_alloc: alloc_t;
  var next_ar: ar_t;
  var next_pending: array[tag_t] of boolean;
  var next_lanes: array[lane_t] of lane_state_t;
  var next_out: array[lane_t] of beat_t;
  var winner: port_t;
  var any_winner: boolean;
  var t: tag_t;
  var found: boolean;
  var ready: boolean;
  var preempted: boolean;
  var taken: array[port_t] of boolean;
  var half: half_t;
  begin
    next_ports := ports;
    next_tags := tags;
    next_free := free_count;
    next_pending := fabric_pending;
    next_lanes := lanes;

    -- MASTERS TAKE R
    for p: port_t do
      ready := (p = REAL_TIME) | best_effort_ready;
      if ready & ports[p].r_count > 0 then
        alias beat: ports[p].r_buffer[0]; np: next_ports[p] do
          assert beat.sequence = ports[p].received + 1 & beat.half = ports[p].expected_half
            "beat lost, repeated or out of order";
          assert beat.last = (ports[p].last_of[beat.sequence] & beat.half = HALVES - 1)
            "RLAST on the wrong beat";
          if beat.half = HALVES - 1 then
            np.received := np.received + 1;
            np.expected_half := 0;
          else
            np.expected_half := np.expected_half + 1;
          endif;
          for i := 0 to R_BUFFER_DEPTH-1 do
            if i + 1 < ports[p].r_count then
              np.r_buffer[i] := ports[p].r_buffer[i+1];
            endif;
          endfor;
          undefine np.r_buffer[ports[p].r_count - 1];
          np.r_count := ports[p].r_count - 1;
        end;
      endif;
    endfor;

    -- PORT INPUT REGISTER TO R BUFFER
    for p: port_t do
      alias beat: ports[p].port_in; np: next_ports[p] do
        if beat.valid then
          if np.r_count = R_BUFFER_DEPTH then
            error "R buffer overflow";
          endif;
          np.r_buffer[np.r_count].sequence := beat.sequence;
          np.r_buffer[np.r_count].half := beat.half;
          np.r_buffer[np.r_count].last := beat.last;
          np.r_count := np.r_count + 1;
          if beat.done then
            if ports[p].fifo_count = 0 then
              error "done with an empty response FIFO";
            endif;
            assert ports[p].fifo[0].sequence = beat.sequence "done pops another burst";
            for i := 0 to RESPONSE_DEPTH-1 do
              if i + 1 < ports[p].fifo_count then
                np.fifo[i] := ports[p].fifo[i+1];
              endif;
            endfor;
            undefine np.fifo[ports[p].fifo_count - 1];
            np.fifo_count := ports[p].fifo_count - 1;
          endif;
        endif;
        undefine np.port_in;
        np.port_in.valid := false;
      end;
    endfor;

    -- LANE OUTPUT REGISTERS TO PORTS
    for l: lane_t do
      if lane_out[l].valid then
        alias np: next_ports[lane_out[l].port] do
          assert !np.port_in.valid "two lanes drive one port";
          np.port_in := lane_out[l];
        end;
      endif;
    endfor;

    -- ALLOCATION RETURN
    if alloc.valid then
      alias np: next_ports[alloc.port] do
        if np.fifo_count = RESPONSE_DEPTH then
          error "response FIFO overflow";
        endif;
        np.fifo[np.fifo_count].tag := alloc.tag;
        np.fifo[np.fifo_count].sequence := alloc.sequence;
        np.fifo_count := np.fifo_count + 1;
        np.allocs_pending := np.allocs_pending - 1;
      end;
    endif;

    -- ISSUE STAGE
    -- The port pops at the end of the cycle in which it sees the grant, so
    -- the granted request is always its head here.
    undefine next_alloc;
    undefine next_ar;
    next_alloc.valid := false;
    next_ar.valid := false;
    if grant.valid then
      found := false;
      for i: tag_t do
        if !found & !tags[i].busy then
          t := i;
          found := true;
        endif;
      endfor;
      if !found then
        error "grant with no free tag";
      endif;
      alias np: next_ports[grant.port]; request: ports[grant.port].queue[0] do
        next_tags[t].busy := true;
        next_tags[t].port := grant.port;
        next_tags[t].sequence := request.sequence;
        next_tags[t].last := request.last;
        next_tags[t].returned := false;
        next_tags[t].sent := 0;
        next_alloc.valid := true;
        next_alloc.port := grant.port;
        next_alloc.tag := t;
        next_alloc.sequence := request.sequence;
        next_ar.valid := true;
        next_ar.tag := t;

        for i := 0 to QUEUE_DEPTH-1 do
          if i + 1 < ports[grant.port].queued then
            np.queue[i] := ports[grant.port].queue[i+1];
          endif;
        endfor;
        undefine np.queue[ports[grant.port].queued - 1];
        np.queued := ports[grant.port].queued - 1;
        np.allocs_pending := np.allocs_pending + 1;
      end;
    endif;

    -- FABRIC
    if ar.valid then
      assert !fabric_pending[ar.tag] "AR for a tag already in flight";
      next_pending[ar.tag] := true;
    endif;
    if fabric < TAGS then
      if !tags[fabric].busy then
        error "R for a free tag";
      endif;
      if tags[fabric].returned then
        error "R beyond the burst";
      endif;
      next_tags[fabric].returned := true;
      next_pending[fabric] := false;
    endif;

    -- ARBITRATION
    any_winner := false;
    if eligible(REAL_TIME) & (urgent | !eligible(BEST_EFFORT) | pick = REAL_TIME) then
      winner := REAL_TIME;
      any_winner := true;
    elsif eligible(BEST_EFFORT) then
      winner := BEST_EFFORT;
      any_winner := true;
    endif;
    undefine next_grant;
    next_grant.valid := any_winner;
    if any_winner then
      next_grant.port := winner;
      next_free := next_free - 1;
    endif;

    -- LANES
    -- An urgent real-time port with data waiting and no lane takes a lane
    -- from the best-effort port at the next beat boundary.
    undefine next_out;
    for l: lane_t do
      next_out[l].valid := false;
    endfor;
    preempted := false;
    for p: port_t do
      taken[p] := serving(p);
    endfor;
    for l: lane_t do
      alias lane: lanes[l]; nl: next_lanes[l] do
        if lane.bound then
          alias tag: tags[lane.tag] do
            assert tag.busy & tag.port = lane.port "lane holds a tag it does not own";
            if !preempted & lane.port = BEST_EFFORT & urgent & head_ready(REAL_TIME) &
               !taken[REAL_TIME] & forall k: lane_t do lanes[k].bound endforall then
              preempted := true;
              taken[REAL_TIME] := true;
              nl.port := REAL_TIME;
              nl.tag := ports[REAL_TIME].fifo[0].tag;
              nl.loaded := false;
            elsif lane.loaded & ports[lane.port].space_ok then
              assert ports[lane.port].fifo_count > 0 &
                     ports[lane.port].fifo[0].tag = lane.tag &
                     ports[lane.port].fifo[0].sequence = tag.sequence
                "lane drains a tag that is not its port's head";
              half := tag.sent;
              next_out[l].valid := true;
              next_out[l].port := lane.port;
              next_out[l].sequence := tag.sequence;
              next_out[l].half := half;
              next_out[l].last := tag.last & half = HALVES - 1;
              next_out[l].done := (half = HALVES - 1);
              next_tags[lane.tag].sent := half + 1;
              if half = HALVES - 1 then
                undefine next_tags[lane.tag];
                next_tags[lane.tag].busy := false;
                next_free := next_free + 1;
                undefine nl;
                nl.bound := false;
              endif;
            elsif !lane.loaded & tag.returned & (LANES = 1 | ram_phase = l) then
              nl.loaded := true;
            endif;
          end;
        else
          found := false;
          for p: port_t do
            if !found & !taken[p] & head_ready(p) then
              found := true;
              taken[p] := true;
              assert tags[ports[p].fifo[0].tag].port = p &
                     tags[ports[p].fifo[0].tag].sequence = ports[p].fifo[0].sequence
                "lane takes a tag that is not its port's head";
              nl.bound := true;
              nl.port := p;
              nl.tag := ports[p].fifo[0].tag;
              nl.loaded := false;
            endif;
          endfor;
        endif;
      end;
    endfor;

    -- R SPACE
    for p: port_t do
      next_ports[p].space_ok := R_BUFFER_DEPTH - next_ports[p].r_count >= SPACE_NEEDED;
    endfor;

    -- MASTERS ISSUE
    for p: port_t do
      alias np: next_ports[p] do
        for k := 1 to 2 do
          if (p = REAL_TIME & k <= real_time_issue) | (p = BEST_EFFORT & k <= best_effort_issue) then
            np.issued := np.issued + 1;
            np.queue[np.queued].sequence := np.issued;
            if p = REAL_TIME then
              np.queue[np.queued].last := true;
            else
              np.queue[np.queued].last := (k = best_effort_issue);
            endif;
            np.last_of[np.issued] := np.queue[np.queued].last;
            np.queued := np.queued + 1;
          endif;
        endfor;
      end;
    endfor;

    if next_free > TAGS then
      error "tag counter overflow";
    endif;
    ports := next_ports;
    tags := next_tags;
    free_count := next_free;
    grant := next_grant;
    alloc := next_alloc;
    ar := next_ar;
    fabric_pending := next_pending;
    lanes := next_lanes;
    lane_out := next_out;
    if LANES > 1 then
      ram_phase := (ram_phase + 1) % LANES;
    endif;
  end;
end;

-- OWNERSHIP
invariant "free counter matches the bitmap less the grant in flight"
  free_count + (grant.valid ? 1 : 0) = free_bitmap();

invariant "two lanes never hold one tag or one port"
  forall l: lane_t do forall k: lane_t do
    (l != k & lanes[l].bound & lanes[k].bound) ->
      (lanes[l].tag != lanes[k].tag & lanes[l].port != lanes[k].port)
  endforall endforall;

invariant "no beat leaves before it returns"
  forall t: tag_t do
    tags[t].busy -> (tags[t].sent = 0 | tags[t].returned)
  endforall;

invariant "the best-effort port leaves the reserve free"
  best_effort_tags() <= TAGS - RESERVE;

-- PROGRESS
liveness "real-time reads complete"
  ports[REAL_TIME].received = ports[REAL_TIME].issued;

liveness "all reads complete while the best-effort master runs"
  stall_allowed |
  (ports[REAL_TIME].received = ports[REAL_TIME].issued &
   ports[BEST_EFFORT].received = ports[BEST_EFFORT].issued);
