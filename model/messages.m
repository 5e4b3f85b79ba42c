const
  CHANNELS: 2;
  TAGS: 2;                 -- reorder tags per channel
  SLOTS: 2;                -- write-buffer slots per channel
  READ_RESERVE: 1;         -- tags a best-effort read must leave free
  WRITE_RESERVE: 1;        -- slots a best-effort write must leave free
  BEATS: 2;                -- beats of every memory burst
  SEGMENTS: 2;             -- memory bursts of a port burst, at most
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  WRITE_FIFO_DEPTH: 2;
  R_BUFFER_DEPTH: 1;
  MAX_BURSTS: 2;
  FABRIC_WRITES: 4;
  REAL_TIME: 0;            -- display read and camera write streams
  BEST_EFFORT: 1;

  -- Set to true to give writes the slot as memory ID (the plan before R2).
  WRITE_ID_FROM_SLOT: false;

type
  port_t: 0..1;
  channel_t: 0..CHANNELS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  segment_t: 0..SEGMENTS-1;
  segment_count_t: 0..SEGMENTS;
  sequence_t: 0..MAX_BURSTS;          -- 0 is the value memory holds at reset
  burst_count_t: 0..MAX_BURSTS;
  resp_t: enum {OKAY, SLVERR};
  workload_t: enum {READ_MIX, WRITE_MIX};

  data_t: record
    channel: channel_t;
    segment: segment_t;
    writer: port_t;
    sequence: sequence_t;
  end;

  -- MASTERS
  read_burst_t: record
    channel: channel_t;
    segments: segment_count_t;
    received: 0..SEGMENTS*BEATS;
    floor: array[segment_t] of array[port_t] of sequence_t;
  end;

  write_burst_t: record
    channel: channel_t;
    segments: segment_count_t;
    sequence: sequence_t;
    committed: segment_count_t;
    worst: resp_t;
  end;

  master_t: record
    reads_issued: burst_count_t;
    writes_issued: burst_count_t;
    reads: array[0..MAX_BURSTS-1] of read_burst_t;
    read_count: burst_count_t;
    writes: array[0..MAX_BURSTS-1] of write_burst_t;
    write_count: burst_count_t;
    acked: array[channel_t] of array[segment_t] of sequence_t;
    stalled: boolean;
  end;

  -- PORT FRONT END
  request_t: record
    channel: channel_t;
    segment: segment_t;
    last: boolean;
    sequence: sequence_t;
  end;

  response_entry_t: record
    channel: channel_t;
    tag: tag_t;
  end;

  write_stage_t: enum {W_WAITING, W_FILLED, W_ISSUED, W_DONE};

  write_entry_t: record
    channel: channel_t;
    slot: slot_t;
    last: boolean;
    stage: write_stage_t;
    resp: resp_t;
    sequence: sequence_t;             -- model only
    segment: segment_t;               -- model only
  end;

  r_beat_t: record
    data: data_t;
    last: boolean;
  end;

  port_state_t: record
    read_queue: array[0..QUEUE_DEPTH-1] of request_t;
    read_queued: 0..QUEUE_DEPTH;
    write_queue: array[0..QUEUE_DEPTH-1] of request_t;
    write_queued: 0..QUEUE_DEPTH;
    responses: array[0..RESPONSE_DEPTH-1] of response_entry_t;
    response_count: 0..RESPONSE_DEPTH;
    r_buffer: array[0..R_BUFFER_DEPTH-1] of r_beat_t;
    r_count: 0..R_BUFFER_DEPTH;
    write_fifo: array[0..WRITE_FIFO_DEPTH-1] of write_entry_t;
    write_count: 0..WRITE_FIFO_DEPTH;
  end;

  -- CHANNEL
  tag_entry_t: record
    busy: boolean;
    port: port_t;
    segment: segment_t;
    last: boolean;
    returned: beat_count_t;
    sent: beat_count_t;
    data: array[beat_t] of data_t;
  end;

  slot_state_t: enum {SLOT_FREE, SLOT_WAITING, SLOT_FULL};

  slot_entry_t: record
    state: slot_state_t;
    port: port_t;
    segment: segment_t;
    sequence: sequence_t;
    data: data_t;
  end;

  memory_id_t: record
    port: port_t;
    key: slot_t;
  end;

  fabric_read_t: record
    pending: boolean;
    segment: segment_t;
    sent: beat_count_t;
  end;

  fabric_write_t: record
    id: memory_id_t;
    segment: segment_t;
    data: data_t;
    sequence: sequence_t;             -- model only
  end;

  channel_state_t: record
    tags: array[tag_t] of tag_entry_t;
    slots: array[slot_t] of slot_entry_t;
    aw_queue: array[0..SLOTS-1] of slot_t;
    aw_count: 0..SLOTS;
    fabric_reads: array[tag_t] of fabric_read_t;
    fabric_writes: array[0..FABRIC_WRITES-1] of fabric_write_t;
    fabric_write_count: 0..FABRIC_WRITES;
    memory: array[segment_t] of data_t;
  end;

var
  masters: array[port_t] of master_t;
  ports: array[port_t] of port_state_t;
  channels: array[channel_t] of channel_state_t;
  workload: workload_t;
  stall_allowed: boolean;

-- LIMITS
function read_limit(p: port_t): burst_count_t;
begin
  if workload = READ_MIX then
    if p = REAL_TIME then return 2; else return 1; endif;
  else
    if p = REAL_TIME then return 0; else return 1; endif;
  endif;
end;

function write_limit(p: port_t): burst_count_t;
begin
  if workload = READ_MIX then
    if p = REAL_TIME then return 0; else return 1; endif;
  else
    if p = REAL_TIME then return 1; else return 2; endif;
  endif;
end;

-- Only the best-effort port splits bursts, and only where the workload
-- needs it: its reads in the read mix and its writes in the write mix.
function segment_limit(p: port_t; write: boolean): segment_count_t;
begin
  if p = REAL_TIME then
    return 1;
  elsif write = (workload = WRITE_MIX) then
    return SEGMENTS;
  else
    return 1;
  endif;
end;

function free_tags(c: channel_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if !channels[c].tags[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(c: channel_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if channels[c].slots[s].state = SLOT_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function best_effort_tags(c: channel_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if channels[c].tags[t].busy then
      if channels[c].tags[t].port = BEST_EFFORT then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function best_effort_slots(c: channel_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if channels[c].slots[s].state != SLOT_FREE then
      if channels[c].slots[s].port = BEST_EFFORT then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function worse(a: resp_t; b: resp_t): resp_t;
begin
  if a = SLVERR | b = SLVERR then return SLVERR; else return OKAY; endif;
end;

-- QUEUE POPS
procedure pop_read_queue(p: port_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < ports[p].read_queued then
      ports[p].read_queue[i] := ports[p].read_queue[i+1];
    endif;
  endfor;
  undefine ports[p].read_queue[ports[p].read_queued - 1];
  ports[p].read_queued := ports[p].read_queued - 1;
end;

procedure pop_write_queue(p: port_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < ports[p].write_queued then
      ports[p].write_queue[i] := ports[p].write_queue[i+1];
    endif;
  endfor;
  undefine ports[p].write_queue[ports[p].write_queued - 1];
  ports[p].write_queued := ports[p].write_queued - 1;
end;

procedure pop_response(p: port_t);
begin
  for i := 0 to RESPONSE_DEPTH-1 do
    if i + 1 < ports[p].response_count then
      ports[p].responses[i] := ports[p].responses[i+1];
    endif;
  endfor;
  undefine ports[p].responses[ports[p].response_count - 1];
  ports[p].response_count := ports[p].response_count - 1;
end;

procedure pop_master_read(p: port_t);
begin
  for i := 0 to MAX_BURSTS-1 do
    if i + 1 < masters[p].read_count then
      masters[p].reads[i] := masters[p].reads[i+1];
    endif;
  endfor;
  undefine masters[p].reads[masters[p].read_count - 1];
  masters[p].read_count := masters[p].read_count - 1;
end;

procedure pop_master_write(p: port_t);
begin
  for i := 0 to MAX_BURSTS-1 do
    if i + 1 < masters[p].write_count then
      masters[p].writes[i] := masters[p].writes[i+1];
    endif;
  endfor;
  undefine masters[p].writes[masters[p].write_count - 1];
  masters[p].write_count := masters[p].write_count - 1;
end;

procedure pop_r_buffer(p: port_t);
begin
  for i := 0 to R_BUFFER_DEPTH-1 do
    if i + 1 < ports[p].r_count then
      ports[p].r_buffer[i] := ports[p].r_buffer[i+1];
    endif;
  endfor;
  undefine ports[p].r_buffer[ports[p].r_count - 1];
  ports[p].r_count := ports[p].r_count - 1;
end;

procedure pop_aw_queue(c: channel_t);
begin
  for i := 0 to SLOTS-1 do
    if i + 1 < channels[c].aw_count then
      channels[c].aw_queue[i] := channels[c].aw_queue[i+1];
    endif;
  endfor;
  undefine channels[c].aw_queue[channels[c].aw_count - 1];
  channels[c].aw_count := channels[c].aw_count - 1;
end;

procedure remove_fabric_write(c: channel_t; k: 0..FABRIC_WRITES-1);
begin
  for i := 0 to FABRIC_WRITES-1 do
    if i >= k & i + 1 < channels[c].fabric_write_count then
      channels[c].fabric_writes[i] := channels[c].fabric_writes[i+1];
    endif;
  endfor;
  undefine channels[c].fabric_writes[channels[c].fabric_write_count - 1];
  channels[c].fabric_write_count := channels[c].fabric_write_count - 1;
end;

-- RESET
ruleset mix: workload_t; stall: boolean do
  startstate "reset"
  begin
    undefine masters;
    undefine ports;
    undefine channels;
    workload := mix;
    stall_allowed := stall;
    for p: port_t do
      masters[p].reads_issued := 0;
      masters[p].writes_issued := 0;
      masters[p].read_count := 0;
      masters[p].write_count := 0;
      masters[p].stalled := false;
      for c: channel_t do
        for s: segment_t do
          masters[p].acked[c][s] := 0;
        endfor;
      endfor;
      ports[p].read_queued := 0;
      ports[p].write_queued := 0;
      ports[p].response_count := 0;
      ports[p].r_count := 0;
      ports[p].write_count := 0;
    endfor;
    for c: channel_t do
      for t: tag_t do
        channels[c].tags[t].busy := false;
        channels[c].fabric_reads[t].pending := false;
      endfor;
      for s: slot_t do
        channels[c].slots[s].state := SLOT_FREE;
      endfor;
      channels[c].aw_count := 0;
      channels[c].fabric_write_count := 0;
      for s: segment_t do
        channels[c].memory[s].channel := c;
        channels[c].memory[s].segment := s;
        channels[c].memory[s].writer := REAL_TIME;
        channels[c].memory[s].sequence := 0;
      endfor;
    endfor;
  end;
end;

-- MASTERS
ruleset p: port_t; c: channel_t; n: 1..SEGMENTS do
  rule "master issues a read burst"
    masters[p].reads_issued < read_limit(p) & n <= segment_limit(p, false) &
    ports[p].read_queued + n <= QUEUE_DEPTH
  ==>
  var k: burst_count_t;
  begin
    masters[p].reads_issued := masters[p].reads_issued + 1;
    k := masters[p].read_count;
    masters[p].reads[k].channel := c;
    masters[p].reads[k].segments := n;
    masters[p].reads[k].received := 0;
    for s: segment_t do
      if s < n then
        for w: port_t do
          masters[p].reads[k].floor[s][w] := masters[w].acked[c][s];
        endfor;
      endif;
    endfor;
    masters[p].read_count := k + 1;

    -- burst split
    for s: segment_t do
      if s < n then
        alias entry: ports[p].read_queue[ports[p].read_queued] do
          entry.channel := c;
          entry.segment := s;
          entry.last := (s = n - 1);
          entry.sequence := masters[p].reads_issued;
        end;
        ports[p].read_queued := ports[p].read_queued + 1;
      endif;
    endfor;
  end;

  rule "master issues a write burst"
    masters[p].writes_issued < write_limit(p) & n <= segment_limit(p, true) &
    ports[p].write_queued + n <= QUEUE_DEPTH
  ==>
  var k: burst_count_t;
  begin
    masters[p].writes_issued := masters[p].writes_issued + 1;
    k := masters[p].write_count;
    masters[p].writes[k].channel := c;
    masters[p].writes[k].segments := n;
    masters[p].writes[k].sequence := masters[p].writes_issued;
    masters[p].writes[k].committed := 0;
    masters[p].writes[k].worst := OKAY;
    masters[p].write_count := k + 1;

    for s: segment_t do
      if s < n then
        alias entry: ports[p].write_queue[ports[p].write_queued] do
          entry.channel := c;
          entry.segment := s;
          entry.last := (s = n - 1);
          entry.sequence := masters[p].writes_issued;
        end;
        ports[p].write_queued := ports[p].write_queued + 1;
      endif;
    endfor;
  end;
end;

-- A best-effort master that stops holds rready and wvalid low for good.
rule "best-effort master stops"
  stall_allowed & !masters[BEST_EFFORT].stalled
==>
begin
  masters[BEST_EFFORT].stalled := true;
end;

-- GRANT AND ALLOCATION
ruleset c: channel_t; p: port_t do
  rule "grant read, allocate tag"
    ports[p].read_queued > 0 &
    ports[p].read_queue[0].channel = c &
    ports[p].response_count < RESPONSE_DEPTH &
    free_tags(c) > 0 &
    (p = REAL_TIME | free_tags(c) - 1 >= READ_RESERVE)
  ==>
  var t: tag_t;
  var found: boolean;
  begin
    -- lowest free tag, as the priority encoder picks it
    found := false;
    for i: tag_t do
      if !found & !channels[c].tags[i].busy then
        t := i;
        found := true;
      endif;
    endfor;

    alias request: ports[p].read_queue[0]; tag: channels[c].tags[t] do
      assert !tag.busy "tag allocated twice";
      tag.busy := true;
      tag.port := p;
      tag.segment := request.segment;
      tag.last := request.last;
      tag.returned := 0;
      tag.sent := 0;

      -- AR to the fabric with the tag as ID
      assert !channels[c].fabric_reads[t].pending "AR for a tag already in flight";
      channels[c].fabric_reads[t].pending := true;
      channels[c].fabric_reads[t].segment := request.segment;
      channels[c].fabric_reads[t].sent := 0;
    end;

    -- allocation return
    ports[p].responses[ports[p].response_count].channel := c;
    ports[p].responses[ports[p].response_count].tag := t;
    ports[p].response_count := ports[p].response_count + 1;
    pop_read_queue(p);
  end;

  rule "grant write, allocate slot"
    ports[p].write_queued > 0 &
    ports[p].write_queue[0].channel = c &
    ports[p].write_count < WRITE_FIFO_DEPTH &
    free_slots(c) > 0 &
    (p = REAL_TIME | free_slots(c) - 1 >= WRITE_RESERVE)
  ==>
  var s: slot_t;
  var found: boolean;
  begin
    found := false;
    for i: slot_t do
      if !found & channels[c].slots[i].state = SLOT_FREE then
        s := i;
        found := true;
      endif;
    endfor;

    alias request: ports[p].write_queue[0]; slot: channels[c].slots[s];
          entry: ports[p].write_fifo[ports[p].write_count] do
      slot.state := SLOT_WAITING;
      slot.port := p;
      slot.segment := request.segment;
      slot.sequence := request.sequence;
      entry.channel := c;
      entry.slot := s;
      entry.last := request.last;
      entry.stage := W_WAITING;
      entry.resp := OKAY;
      entry.sequence := request.sequence;
      entry.segment := request.segment;
    end;
    ports[p].write_count := ports[p].write_count + 1;
    pop_write_queue(p);
  end;
end;

-- WRITE DATA
-- W beats arrive in AW order, so only the oldest granted write whose data
-- has not all arrived can take them.
ruleset p: port_t do
  rule "master sends the W beats of a memory burst"
    !masters[p].stalled &
    exists i: 0..WRITE_FIFO_DEPTH-1 do
      i < ports[p].write_count & ports[p].write_fifo[i].stage = W_WAITING
    endexists
  ==>
  var k: 0..WRITE_FIFO_DEPTH-1;
  var found: boolean;
  begin
    found := false;
    for i := 0 to WRITE_FIFO_DEPTH-1 do
      if !found & i < ports[p].write_count then
        if ports[p].write_fifo[i].stage = W_WAITING then
          k := i;
          found := true;
        endif;
      endif;
    endfor;

    alias entry: ports[p].write_fifo[k];
          slot: channels[ports[p].write_fifo[k].channel].slots[ports[p].write_fifo[k].slot];
          aw: channels[ports[p].write_fifo[k].channel] do
      if slot.state != SLOT_WAITING then
        error "W for a slot that does not wait for data";
      endif;
      assert slot.port = p & slot.sequence = entry.sequence & slot.segment = entry.segment
        "W for a slot owned by another burst";
      slot.state := SLOT_FULL;
      slot.data.channel := entry.channel;
      slot.data.segment := entry.segment;
      slot.data.writer := p;
      slot.data.sequence := entry.sequence;
      entry.stage := W_FILLED;

      -- AW queue in completion order
      aw.aw_queue[aw.aw_count] := entry.slot;
      aw.aw_count := aw.aw_count + 1;
    end;
  end;
end;

-- AW AND W ISSUE
ruleset c: channel_t do
  rule "issue AW and W of the oldest full slot"
    channels[c].aw_count > 0 &
    channels[c].fabric_write_count < FABRIC_WRITES
  ==>
  var s: slot_t;
  var found: boolean;
  begin
    s := channels[c].aw_queue[0];
    alias slot: channels[c].slots[s];
          write: channels[c].fabric_writes[channels[c].fabric_write_count] do
      if slot.state != SLOT_FULL then
        error "AW for a slot that is not full";
      endif;
      write.id.port := slot.port;
      if WRITE_ID_FROM_SLOT then
        write.id.key := s;
      else
        write.id.key := 0;
      endif;
      write.segment := slot.segment;
      write.data := slot.data;
      write.sequence := slot.sequence;

      found := false;
      for i := 0 to WRITE_FIFO_DEPTH-1 do
        if !found & i < ports[slot.port].write_count then
          alias entry: ports[slot.port].write_fifo[i] do
            if entry.stage = W_FILLED & entry.channel = c & entry.slot = s then
              entry.stage := W_ISSUED;
              found := true;
            endif;
          end;
        endif;
      endfor;
      assert found "full slot with no port entry";

      -- slot freed once drained to W
      slot.state := SLOT_FREE;
      undefine slot.port;
      undefine slot.segment;
      undefine slot.sequence;
      undefine slot.data;
    end;
    channels[c].fabric_write_count := channels[c].fabric_write_count + 1;
    pop_aw_queue(c);
  end;
end;

-- FABRIC
-- Reads return in any order with the beats of different tags interleaved.
-- Writes complete in any order, except behind an older write with the same
-- memory ID. Only a second memory burst may get SLVERR, to keep the state
-- space small.
ruleset c: channel_t; t: tag_t do
  rule "fabric returns a read beat"
    channels[c].fabric_reads[t].pending
  ==>
  var data: data_t;
  var last: boolean;
  begin
    alias read: channels[c].fabric_reads[t]; tag: channels[c].tags[t] do
      data := channels[c].memory[read.segment];
      last := (read.sent = BEATS - 1);
      read.sent := read.sent + 1;
      if last then
        undefine read.segment;
        undefine read.sent;
        read.pending := false;
      endif;

      -- reorder buffer takes R at the tag's next entry
      if !tag.busy then
        error "R beat for a free tag";
      endif;
      if tag.returned = BEATS then
        error "R beat beyond the burst";
      endif;
      assert last = (tag.returned = BEATS - 1) "RLAST out of place";
      tag.data[tag.returned] := data;
      tag.returned := tag.returned + 1;
    end;
  end;
end;

ruleset c: channel_t; k: 0..FABRIC_WRITES-1; resp: resp_t do
  rule "fabric completes a write"
    k < channels[c].fabric_write_count &
    (resp = OKAY | channels[c].fabric_writes[k].segment = SEGMENTS - 1) &
    forall j: 0..FABRIC_WRITES-1 do
      j < k -> channels[c].fabric_writes[j].id != channels[c].fabric_writes[k].id
    endforall
  ==>
  var p: port_t;
  var found: boolean;
  var sequence: sequence_t;
  var segment: segment_t;
  begin
    alias write: channels[c].fabric_writes[k] do
      p := write.id.port;
      sequence := write.sequence;
      segment := write.segment;
      if resp = OKAY then
        channels[c].memory[write.segment] := write.data;
      endif;

      -- B: the port marks its oldest matching entry
      found := false;
      for i := 0 to WRITE_FIFO_DEPTH-1 do
        if !found & i < ports[p].write_count then
          alias entry: ports[p].write_fifo[i] do
            if entry.stage = W_ISSUED & entry.channel = c &
               (!WRITE_ID_FROM_SLOT | entry.slot = write.id.key) then
              found := true;
              assert entry.sequence = sequence & entry.segment = segment
                "B taken by another memory burst";
              entry.stage := W_DONE;
              entry.resp := resp;
            endif;
          end;
        endif;
      endfor;
      if !found then
        error "B with no write waiting for it";
      endif;
    end;
    remove_fabric_write(c, k);

    -- model only: completed memory bursts of the port burst
    for i := 0 to MAX_BURSTS-1 do
      if i < masters[p].write_count then
        if masters[p].writes[i].sequence = sequence then
          masters[p].writes[i].committed := masters[p].writes[i].committed + 1;
          masters[p].writes[i].worst := worse(masters[p].writes[i].worst, resp);
        endif;
      endif;
    endfor;
  end;
end;

-- READ RELEASE
-- A tag drains only when it heads its port's response FIFO.
ruleset c: channel_t; p: port_t do
  rule "reorder buffer sends a beat to the port"
    ports[p].response_count > 0 &
    ports[p].responses[0].channel = c &
    ports[p].r_count < R_BUFFER_DEPTH &
    channels[c].tags[ports[p].responses[0].tag].busy &
    channels[c].tags[ports[p].responses[0].tag].returned >
      channels[c].tags[ports[p].responses[0].tag].sent
  ==>
  var t: tag_t;
  begin
    t := ports[p].responses[0].tag;
    alias tag: channels[c].tags[t]; beat: ports[p].r_buffer[ports[p].r_count] do
      assert tag.port = p "tag drained to a port that does not own it";
      beat.data := tag.data[tag.sent];
      beat.last := tag.last & tag.sent = BEATS - 1;
      ports[p].r_count := ports[p].r_count + 1;
      tag.sent := tag.sent + 1;
      if tag.sent = BEATS then
        undefine tag;
        tag.busy := false;
        pop_response(p);
      endif;
    end;
  end;
end;

-- MASTER RESPONSES
ruleset p: port_t do
  rule "master takes an R beat"
    ports[p].r_count > 0 & !masters[p].stalled
  ==>
  var segment: segment_t;
  var done: boolean;
  begin
    if masters[p].read_count = 0 then
      error "R beat with no read outstanding";
    endif;
    alias beat: ports[p].r_buffer[0]; burst: masters[p].reads[0] do
      segment := burst.received / BEATS;
      done := (burst.received + 1 = burst.segments * BEATS);

      -- order
      assert beat.data.channel = burst.channel & beat.data.segment = segment
        "R beat of another burst";
      assert beat.last = done "RLAST on the wrong beat";

      -- data: never older than a write acknowledged before the read
      if beat.data.sequence = 0 then
        for w: port_t do
          assert burst.floor[segment][w] = 0 "read returned reset data after an acknowledged write";
        endfor;
      else
        assert beat.data.sequence >= burst.floor[segment][beat.data.writer]
          "read returned data older than an acknowledged write";
      endif;

      burst.received := burst.received + 1;
    end;
    pop_r_buffer(p);
    if done then
      pop_master_read(p);
    endif;
  end;

  -- One B per port burst, after all its memory bursts, with the worst response.
  rule "port returns B"
    ports[p].write_count > 0 &
    exists i: 0..WRITE_FIFO_DEPTH-1 do
      i < ports[p].write_count & ports[p].write_fifo[i].last &
      forall j: 0..WRITE_FIFO_DEPTH-1 do
        j <= i -> ports[p].write_fifo[j].stage = W_DONE
      endforall
    endexists
  ==>
  var resp: resp_t;
  var count: 0..WRITE_FIFO_DEPTH;
  var finished: boolean;
  begin
    resp := OKAY;
    count := 0;
    finished := false;
    for i := 0 to WRITE_FIFO_DEPTH-1 do
      if !finished then
        resp := worse(resp, ports[p].write_fifo[i].resp);
        count := count + 1;
        finished := ports[p].write_fifo[i].last;
      endif;
    endfor;

    if masters[p].write_count = 0 then
      error "B with no write outstanding";
    endif;
    alias burst: masters[p].writes[0] do
      assert ports[p].write_fifo[0].sequence = burst.sequence "B of another burst";
      assert count = burst.segments "B before every memory burst was merged";
      assert burst.committed = burst.segments "B before the fabric completed every memory burst";
      assert resp = burst.worst "B without the worst response";
      if resp = OKAY then
        for s: segment_t do
          if s < burst.segments then
            masters[p].acked[burst.channel][s] := burst.sequence;
          endif;
        endfor;
      endif;
    end;
    pop_master_write(p);

    for n := 1 to WRITE_FIFO_DEPTH do
      if n <= count then
        for i := 0 to WRITE_FIFO_DEPTH-1 do
          if i + 1 < ports[p].write_count then
            ports[p].write_fifo[i] := ports[p].write_fifo[i+1];
          endif;
        endfor;
        undefine ports[p].write_fifo[ports[p].write_count - 1];
        ports[p].write_count := ports[p].write_count - 1;
      endif;
    endfor;
  end;
end;

-- OWNERSHIP
invariant "a busy tag heads exactly one response entry, a free tag none"
  forall c: channel_t do forall t: tag_t do
    (channels[c].tags[t].busy ->
       exists i: 0..RESPONSE_DEPTH-1 do
         i < ports[channels[c].tags[t].port].response_count &
         ports[channels[c].tags[t].port].responses[i].channel = c &
         ports[channels[c].tags[t].port].responses[i].tag = t
       endexists) &
    forall p: port_t do forall i: 0..RESPONSE_DEPTH-1 do forall j: 0..RESPONSE_DEPTH-1 do
      (i < ports[p].response_count & ports[p].responses[i].channel = c &
       ports[p].responses[i].tag = t) ->
        (channels[c].tags[t].busy & channels[c].tags[t].port = p &
         ((j < ports[p].response_count & j != i) ->
            !(ports[p].responses[j].channel = c & ports[p].responses[j].tag = t)))
    endforall endforall endforall
  endforall endforall;

invariant "a slot is owned by exactly one write until it is issued"
  forall c: channel_t do forall s: slot_t do
    channels[c].slots[s].state != SLOT_FREE ->
      exists i: 0..WRITE_FIFO_DEPTH-1 do
        i < ports[channels[c].slots[s].port].write_count &
        ports[channels[c].slots[s].port].write_fifo[i].channel = c &
        ports[channels[c].slots[s].port].write_fifo[i].slot = s &
        (ports[channels[c].slots[s].port].write_fifo[i].stage = W_WAITING |
         ports[channels[c].slots[s].port].write_fifo[i].stage = W_FILLED)
      endexists
  endforall endforall;

invariant "the best-effort port leaves the reserve free"
  forall c: channel_t do
    best_effort_tags(c) <= TAGS - READ_RESERVE & best_effort_slots(c) <= SLOTS - WRITE_RESERVE
  endforall;

-- PROGRESS
liveness "real-time reads and writes complete"
  masters[REAL_TIME].read_count = 0 & masters[REAL_TIME].write_count = 0;

liveness "all traffic completes while the best-effort master runs"
  stall_allowed |
  (masters[REAL_TIME].read_count = 0 & masters[REAL_TIME].write_count = 0 &
   masters[BEST_EFFORT].read_count = 0 & masters[BEST_EFFORT].write_count = 0);
