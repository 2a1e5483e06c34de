-- pelmo-rcc refit protocol at the message level

const
  LANES : 4;
  SAMPLE_LANES : 2;
  READ_LANE : 1;
  READBACK_LANES : 1;
  NODES : 2;
  VALUES : 2;
  VERTICES : 2;
  COLOURS : 1;
  INFLIGHT : 3;
  STORE_SLOTS : 3;
  STORE_DEPTH : 3;

  -- bad variants, all 0 in the committed model
  AHB_BYPASS : 0;
  ACK_BEFORE_LANDING : 0;
  FORCE_JUMPS : 0;
  SPLIT_BROADCAST : 0;
  FABRIC_RESET_DROPS_REQ : 0;
  PIXEL_SKIPS_REQ_LOW : 0;
  SHORT_PIXEL_RESET : 0;
  REQ_DURING_RESET : 0;

  -- One pixel reset per run. With more, a later reset could unstick any
  -- state and the liveness check below would prove nothing.
  PIXEL_RESETS : 1;

  -- 0 leaves the liveness check out, for the larger safety run
  CHECK_PROGRESS : 1;

type
  lane_t : 0..LANES-1;
  sample_lane_t : 0..SAMPLE_LANES-1;
  readback_lane_t : 0..READBACK_LANES-1;
  node_t : 0..NODES-1;
  value_t : 0..VALUES-1;
  vertex_t : 0..VERTICES-1;
  width_t : 1..VERTICES;
  base_t : 0..NODES-VERTICES;
  colour_t : 0..COLOURS-1;
  slot_t : 0..INFLIGHT-1;
  count_t : 0..INFLIGHT;
  store_slot_t : 0..STORE_SLOTS-1;

  kind_t : enum { SAMPLE, FORCE, READBACK };
  stage_t : enum { ENTERED, READ_DONE, UPDATED, BROADCAST };

  entry_t : record
    kind : kind_t;
    lane : lane_t;
    colour : colour_t;
    width : width_t;
    nodes : array[vertex_t] of node_t;
    values : array[vertex_t] of value_t;
    stage : stage_t;
    written : array[lane_t] of boolean;
  end;

  store_entry_t : record
    valid : boolean;
    width : width_t;
    nodes : array[vertex_t] of node_t;
    values : array[vertex_t] of value_t;
  end;

  sample_t : record
    valid : boolean;
    base : base_t;
    colour : colour_t;
  end;

  host_op_t : record
    kind : kind_t;
    node : node_t;
    value : value_t;
    lane : lane_t;
  end;

  write_msg_t : record
    valid : boolean;
    slot : slot_t;
  end;

  fabric_state_t : enum { F_IDLE, F_WAIT, F_DROP };
  pixel_state_t : enum { P_IDLE, P_QUEUED, P_BUSY, P_DONE, P_WAIT_LOW };

var
  -- tables and shadows
  table : array[lane_t] of array[node_t] of value_t;
  golden : array[node_t] of value_t;
  committed : array[node_t] of value_t;

  -- lanes and arbiter
  sample : array[sample_lane_t] of sample_t;
  arbiter_next : sample_lane_t;

  -- refit pipeline
  pipe : array[slot_t] of entry_t;
  pipe_count : count_t;
  store : array[store_slot_t] of store_entry_t;
  write_msg : array[lane_t] of write_msg_t;
  write_owner : boolean;

  -- crossing
  req : boolean;
  req_seen : boolean;
  ack : boolean;
  ack_seen : boolean;
  held_op : host_op_t;
  held_ok : boolean;
  held_value : value_t;
  pixel_state : pixel_state_t;
  queued_op : host_op_t;
  fabric_state : fabric_state_t;
  discard : boolean;
  pixel_reset : boolean;
  pixel_reset_seen : boolean;
  pixel_resets_left : 0..PIXEL_RESETS;

  -- AHB master
  issued : host_op_t;
  host_entered : boolean;
  host_superseded : boolean;
  promise_valid : boolean;
  promise_node : node_t;
  promise_value : value_t;

function lms(old : value_t; colour : colour_t) : value_t;
begin
  return (old + colour + 1) % VALUES;
end;

function writes_node(e : entry_t; n : node_t) : boolean;
begin
  if e.kind = READBACK then
    return false;
  end;
  for k : vertex_t do
    if k < e.width & e.nodes[k] = n then
      return true;
    end;
  end;
  return false;
end;

function pending_writes() : boolean;
begin
  for l : lane_t do
    if write_msg[l].valid then
      return true;
    end;
  end;
  return false;
end;

-- newest matching entry wins
function select_value(n : node_t; raw : value_t) : value_t;
begin
  for i : store_slot_t do
    if i < STORE_DEPTH & store[i].valid then
      for k : vertex_t do
        if k < store[i].width & store[i].nodes[k] = n then
          return store[i].values[k];
        end;
      end;
    end;
  end;
  return raw;
end;

procedure push_store(e : entry_t);
begin
  for i := STORE_SLOTS-1 to 1 by -1 do
    store[i] := store[i-1];
  end;
  undefine store[0];
  store[0].valid := e.kind != READBACK;
  if e.kind != READBACK then
    store[0].width := e.width;
    for k : vertex_t do
      if k < e.width then
        store[0].nodes[k] := e.nodes[k];
        store[0].values[k] := e.values[k];
      end;
    end;
  end;
end;

procedure clear_store();
begin
  for i : store_slot_t do
    undefine store[i];
    store[i].valid := false;
  end;
end;

-- single write path
procedure table_write(l : lane_t; n : node_t; v : value_t);
begin
  assert write_owner "ownership: table written outside the ordered write path";
  table[l][n] := v;
end;

procedure write_copy(l : lane_t; s : slot_t);
begin
  assert s < pipe_count "ownership: table write with no pipeline entry";
  for i : slot_t do
    if i < s & pipe[i].kind != READBACK then
      assert pipe[i].written[l] "order: copy written out of grid order";
    end;
  end;
  write_owner := true;
  for k : vertex_t do
    if k < pipe[s].width then
      table_write(l, pipe[s].nodes[k], pipe[s].values[k]);
    end;
  end;
  write_owner := false;
  pipe[s].written[l] := true;
end;

procedure respond(ok : boolean; v : value_t);
begin
  assert pixel_state = P_BUSY "crossing: response with no access in the pixel domain";
  held_ok := ok;
  held_value := v;
  ack := true;
  pixel_state := P_DONE;
end;

procedure retire(s : slot_t);
begin
  for k : vertex_t do
    if pipe[s].kind != READBACK & k < pipe[s].width then
      committed[pipe[s].nodes[k]] := pipe[s].values[k];
    end;
  end;
  if pipe[s].kind = FORCE & ACK_BEFORE_LANDING = 0 then
    respond(true, 0);
  end;
  for i : slot_t do
    if i >= s & i < INFLIGHT-1 then
      pipe[i] := pipe[i+1];
    end;
  end;
  undefine pipe[INFLIGHT-1];
  pipe_count := pipe_count - 1;
end;

procedure enter(e : entry_t);
begin
  pipe[pipe_count] := e;
  pipe[pipe_count].stage := ENTERED;
  for l : lane_t do
    pipe[pipe_count].written[l] := false;
  end;
  pipe_count := pipe_count + 1;
  if host_entered & !isundefined(issued.kind) then
    if issued.kind = FORCE & writes_node(e, issued.node) then
      host_superseded := true;
    end;
  end;
  if promise_valid & writes_node(e, promise_node) then
    promise_valid := false;
    undefine promise_node;
    undefine promise_value;
  end;
end;

procedure host_response(ok : boolean; v : value_t);
begin
  if discard then
    discard := false;
  elsif ok & issued.kind = FORCE & !host_superseded then
    promise_valid := true;
    promise_node := issued.node;
    promise_value := issued.value;
  elsif ok & issued.kind = READBACK then
    if promise_valid & promise_node = issued.node then
      assert v = promise_value "data: write answered OKAY was lost";
    end;
  end;
  undefine issued;
end;

startstate
begin
  for l : lane_t do
    for n : node_t do
      table[l][n] := 0;
    end;
    write_msg[l].valid := false;
    undefine write_msg[l].slot;
  end;
  write_owner := false;
  for n : node_t do
    golden[n] := 0;
    committed[n] := 0;
  end;
  for l : sample_lane_t do
    sample[l].valid := false;
    undefine sample[l].base;
    undefine sample[l].colour;
  end;
  arbiter_next := 0;
  undefine pipe;
  pipe_count := 0;
  clear_store();
  req := false;
  req_seen := false;
  ack := false;
  ack_seen := false;
  undefine held_op;
  held_ok := false;
  undefine held_value;
  pixel_state := P_IDLE;
  undefine queued_op;
  fabric_state := F_IDLE;
  discard := false;
  pixel_reset := false;
  pixel_reset_seen := false;
  pixel_resets_left := PIXEL_RESETS;
  undefine issued;
  host_entered := false;
  host_superseded := false;
  promise_valid := false;
  undefine promise_node;
  undefine promise_value;
end;

-- lanes offer samples
ruleset l : sample_lane_t; b : base_t; c : colour_t do
  rule "lane offers sample"
    !pixel_reset & !sample[l].valid
  ==>
  begin
    sample[l].valid := true;
    sample[l].base := b;
    sample[l].colour := c;
  end;
end;

-- grid entry, host first
rule "grid entry"
  !pixel_reset & pipe_count < INFLIGHT
  & (pixel_state = P_QUEUED | exists l : sample_lane_t do sample[l].valid end)
==>
var
  e : entry_t;
  l : sample_lane_t;
begin
  undefine e;
  if pixel_state = P_QUEUED then
    e.kind := queued_op.kind;
    e.width := 1;
    e.nodes[0] := queued_op.node;
    if queued_op.kind = FORCE then
      e.values[0] := queued_op.value;
      e.lane := READ_LANE;
    else
      e.lane := queued_op.lane;
    end;
    undefine queued_op;
    pixel_state := P_BUSY;
  else
    l := arbiter_next;
    while !sample[l].valid do
      l := (l + 1) % SAMPLE_LANES;
    end;
    e.kind := SAMPLE;
    e.lane := READ_LANE;
    e.colour := sample[l].colour;
    e.width := VERTICES;
    for k : vertex_t do
      e.nodes[k] := sample[l].base + k;
    end;
    sample[l].valid := false;
    undefine sample[l].base;
    undefine sample[l].colour;
    arbiter_next := (l + 1) % SAMPLE_LANES;
  end;
  enter(e);
  if e.kind = FORCE then
    host_entered := true;
  end;
end;

-- table read through the lane port, in grid order
ruleset s : slot_t do
  rule "read"
    !pixel_reset & s < pipe_count & pipe[s].stage = ENTERED
    & forall i : slot_t do i < s -> pipe[i].stage != ENTERED end
  ==>
  begin
    if pipe[s].kind != FORCE then
      for k : vertex_t do
        if k < pipe[s].width then
          pipe[s].values[k] := table[pipe[s].lane][pipe[s].nodes[k]];
        end;
      end;
    end;
    pipe[s].stage := READ_DONE;
  end;
end;

-- in-flight select, LMS and store
ruleset s : slot_t do
  rule "select and update"
    !pixel_reset & s < pipe_count & pipe[s].stage = READ_DONE
    & forall i : slot_t do i < s -> pipe[i].stage = UPDATED | pipe[i].stage = BROADCAST end
  ==>
  var
    v : value_t;
  begin
    if pipe[s].kind = FORCE then
      golden[pipe[s].nodes[0]] := pipe[s].values[0];
      if ACK_BEFORE_LANDING = 1 then
        respond(true, 0);
      end;
    else
      for k : vertex_t do
        if k < pipe[s].width then
          v := select_value(pipe[s].nodes[k], pipe[s].values[k]);
          assert v = golden[pipe[s].nodes[k]] "data: sample used a superseded node";
          pipe[s].values[k] := v;
        end;
      end;
      if pipe[s].kind = READBACK then
        respond(true, pipe[s].values[0]);
      else
        for k : vertex_t do
          pipe[s].values[k] := lms(pipe[s].values[k], pipe[s].colour);
          golden[pipe[s].nodes[k]] := pipe[s].values[k];
        end;
      end;
    end;
    push_store(pipe[s]);
    pipe[s].stage := UPDATED;
  end;
end;

-- broadcast to the four copies
ruleset s : slot_t do
  rule "broadcast"
    !pixel_reset & s < pipe_count & pipe[s].stage = UPDATED & !pending_writes()
    & (s = 0 | (FORCE_JUMPS = 1 & pipe[s].kind = FORCE))
  ==>
  begin
    if pipe[s].kind = READBACK then
      retire(s);
    elsif SPLIT_BROADCAST = 0 then
      for l : lane_t do
        write_copy(l, s);
      end;
      retire(s);
    else
      for l : lane_t do
        write_msg[l].valid := true;
        write_msg[l].slot := s;
      end;
      pipe[s].stage := BROADCAST;
    end;
  end;
end;

ruleset l : lane_t do
  rule "lane takes write"
    !pixel_reset & write_msg[l].valid
  ==>
  var
    s : slot_t;
  begin
    s := write_msg[l].slot;
    write_copy(l, s);
    write_msg[l].valid := false;
    undefine write_msg[l].slot;
    if !pending_writes() then
      retire(s);
    end;
  end;
end;

-- crossing, fabric side

-- An access is refused at once while the pixel reset is seen. Raising req
-- then would leave the pixel side waiting for req low after its reset.
procedure start_access();
begin
  if pixel_reset_seen & REQ_DURING_RESET = 0 then
    host_response(false, 0);
  else
    held_op := issued;
    req := true;
    fabric_state := F_WAIT;
  end;
end;

ruleset n : node_t; v : value_t do
  rule "host writes node"
    fabric_state = F_IDLE
  ==>
  begin
    issued.kind := FORCE;
    issued.node := n;
    issued.value := v;
    undefine issued.lane;
    host_entered := false;
    host_superseded := false;
    if promise_valid & promise_node = n then
      promise_valid := false;
      undefine promise_node;
      undefine promise_value;
    end;
    start_access();
  end;
end;

ruleset n : node_t; l : readback_lane_t do
  rule "host reads node back"
    fabric_state = F_IDLE
  ==>
  begin
    issued.kind := READBACK;
    issued.node := n;
    issued.lane := l;
    undefine issued.value;
    start_access();
  end;
end;

-- The fabric reacts in the cycle a synchronized level changes, so a level
-- change and its reaction are one step here.
rule "ack synchronizer"
  ack_seen != ack
==>
begin
  ack_seen := ack;
  if ack_seen then
    if fabric_state != F_WAIT then
      error "crossing: acknowledge the fabric side did not expect";
    end;
    host_response(held_ok, held_value);
    req := false;
    fabric_state := F_DROP;
  end;
end;

rule "pixel reset synchronizer"
  pixel_reset_seen != pixel_reset
==>
begin
  pixel_reset_seen := pixel_reset;
  if pixel_reset_seen & fabric_state = F_WAIT then
    host_response(false, 0);
    req := false;
    fabric_state := F_DROP;
  end;
end;

-- Holding req low until the pixel side has seen it low stands for the
-- fixed quiet time that covers the pixel synchronizer.
rule "fabric back to idle"
  fabric_state = F_DROP & !ack_seen & !req_seen & !pixel_reset_seen
==>
begin
  fabric_state := F_IDLE;
end;

rule "fabric reset"
  fabric_state != F_IDLE
==>
begin
  if FABRIC_RESET_DROPS_REQ = 1 then
    req := false;
    discard := false;
    undefine issued;
    fabric_state := F_IDLE;
  elsif fabric_state = F_WAIT then
    discard := true;
  end;
end;

-- crossing, pixel side
rule "req synchronizer"
  req_seen != req
==>
begin
  req_seen := req;
  if !pixel_reset & !req_seen then
    if pixel_state = P_DONE then
      ack := false;
      undefine held_value;
      pixel_state := P_IDLE;
    elsif pixel_state = P_WAIT_LOW then
      pixel_state := P_IDLE;
    end;
  end;
end;

rule "pixel takes request"
  !pixel_reset & pixel_state = P_IDLE & req_seen
==>
begin
  queued_op := held_op;
  if AHB_BYPASS = 1 & queued_op.kind = FORCE then
    for l : lane_t do
      table_write(l, queued_op.node, queued_op.value);
    end;
    committed[queued_op.node] := queued_op.value;
    host_entered := true;
    undefine queued_op;
    pixel_state := P_BUSY;
    respond(true, 0);
  else
    pixel_state := P_QUEUED;
  end;
end;

-- pixel reset, held until the fabric has seen it
rule "pixel reset asserted"
  !pixel_reset & pixel_resets_left > 0
==>
begin
  pixel_reset := true;
  pixel_resets_left := pixel_resets_left - 1;
  for l : sample_lane_t do
    sample[l].valid := false;
    undefine sample[l].base;
    undefine sample[l].colour;
  end;
  arbiter_next := 0;
  undefine pipe;
  pipe_count := 0;
  clear_store();
  for l : lane_t do
    write_msg[l].valid := false;
    undefine write_msg[l].slot;
  end;
  golden := committed;
  ack := false;
  undefine held_value;
  undefine queued_op;
  pixel_state := P_WAIT_LOW;
end;

rule "pixel reset released"
  pixel_reset & (pixel_reset_seen | SHORT_PIXEL_RESET = 1)
==>
begin
  pixel_reset := false;
  if !req_seen | PIXEL_SKIPS_REQ_LOW = 1 then
    pixel_state := P_IDLE;
  end;
end;

-- properties
invariant "equal copies"
  pending_writes() | forall l : lane_t do table[l] = table[0] end;

invariant "tables hold the landed writes"
  pending_writes() | table[READ_LANE] = committed;

invariant "pipeline bounded"
  pipe_count <= INFLIGHT;

liveness "host and pipeline can go idle"
  CHECK_PROGRESS = 0 | (fabric_state = F_IDLE & pipe_count = 0);
