-- pelmo-rcc refit pipeline, one step per clk_pixel edge

const
  CPP : 2;
  GRID : 2 * CPP;
  LANES : 4;
  SAMPLE_LANES : 2;
  READBACK_LANE : 0;
  READ_LANE : 1;
  NODES : 4;
  VALUES : 2;
  VERTICES : 3;
  BANKS : 3;
  STORE_SLOTS : 3;
  STORE_DEPTH : 3;
  MAX_LATENCY : 10;

  -- edges after the sample register loads (edge 0)
  PORT_READ_EDGE : 1;
  SELECT_EDGE : 4;
  LMS_EDGE : 6;
  EXTRA_DELAY : 0;
  PORT_WRITE_EDGE : 5 + CPP + EXTRA_DELAY;
  WRITE_EDGE : PORT_WRITE_EDGE + 1;
  PIPE_LENGTH : WRITE_EDGE;

  -- bad variant: lane 3 loads its write one edge late
  LANE3_SKEW : 0;

type
  lane_t : 0..LANES-1;
  sample_lane_t : 0..SAMPLE_LANES-1;
  node_t : 0..NODES-1;
  value_t : 0..VALUES-1;
  vertex_t : 0..VERTICES-1;
  width_t : 1..VERTICES;
  base_t : 0..NODES-VERTICES;
  bank_t : 0..BANKS-1;
  age_t : 0..PIPE_LENGTH-1;
  latency_t : 0..PIPE_LENGTH+1;
  grid_t : 0..GRID-1;
  slot_t : 0..CPP-1;
  store_slot_t : 0..STORE_SLOTS-1;

  kind_t : enum { SAMPLE, FORCE, READBACK };
  op_t : enum { IDLE, READ, WRITE };

  entry_t : record
    valid : boolean;
    kind : kind_t;
    lane : lane_t;
    width : width_t;
    nodes : array[vertex_t] of node_t;
    values : array[vertex_t] of value_t;
    expect : array[vertex_t] of value_t;
    age : latency_t;
  end;

  port_t : record
    op : op_t;
    width : width_t;
    nodes : array[vertex_t] of node_t;
    data : array[vertex_t] of value_t;
    age : latency_t;
  end;

  store_entry_t : record
    valid : boolean;
    width : width_t;
    nodes : array[vertex_t] of node_t;
    values : array[vertex_t] of value_t;
  end;

  -- content of an entry, chosen when it enters the grid
  choice_t : record
    kind : kind_t;
    base : base_t;
    node : node_t;
    value : value_t;
  end;

var
  -- counters
  grid : grid_t;
  slot : array[lane_t] of slot_t;
  mirror_slot : slot_t;

  -- top
  pipe : array[age_t] of entry_t;
  store : array[store_slot_t] of store_entry_t;
  pending : array[sample_lane_t] of boolean;
  arbiter_next : sample_lane_t;
  host_pending : boolean;
  host_busy : boolean;

  -- lanes
  port : array[lane_t] of port_t;
  late_port : port_t;
  sram_q : array[lane_t] of array[vertex_t] of value_t;
  capture : array[lane_t] of array[vertex_t] of value_t;
  table : array[lane_t] of array[node_t] of value_t;

  -- shadows
  golden : array[node_t] of value_t;
  committed : array[node_t] of value_t;

function lms(old : value_t) : value_t;
begin
  return (old + 1) % VALUES;
end;

function bank_of(n : node_t) : bank_t;
begin
  return n % BANKS;
end;

-- vertices 0 to 2 on port A, 3 and 4 on port B
function port_b(k : vertex_t) : boolean;
begin
  return k >= 3;
end;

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

procedure idle_port(var p : port_t);
begin
  undefine p;
  p.op := IDLE;
end;

procedure empty_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_store();
begin
  for i : store_slot_t do
    undefine store[i];
    store[i].valid := false;
  end;
end;

-- bank ports used in the interval that ends at this edge
procedure check_ports(l : lane_t; p : port_t);
var
  used_a : array[bank_t] of boolean;
  used_b : array[bank_t] of boolean;
  b : bank_t;
begin
  for i : bank_t do
    used_a[i] := slot[l] = 0;
    used_b[i] := slot[l] = 0;
  end;
  if p.op != IDLE then
    for k : vertex_t do
      if k < p.width then
        b := bank_of(p.nodes[k]);
        if port_b(k) then
          assert !used_b[b] "bank port used twice in one interval";
          used_b[b] := true;
        else
          assert !used_a[b] "bank port used twice in one interval";
          used_a[b] := true;
        end;
      end;
    end;
  end;
end;

procedure write_port(var p : port_t; e : entry_t);
begin
  p.op := WRITE;
  p.width := e.width;
  for k : vertex_t do
    if k < e.width then
      p.nodes[k] := e.nodes[k];
      p.data[k] := e.values[k];
    end;
  end;
  p.age := e.age + 1;
end;

procedure clock(reset : boolean; c : choice_t);
var
  next_port : array[lane_t] of port_t;
  next_late : port_t;
  captured : array[lane_t] of array[vertex_t] of value_t;
  e : entry_t;
  l : sample_lane_t;
  v : value_t;
begin
  -- interval checks
  for i : lane_t do
    check_ports(i, port[i]);
  end;

  -- SRAM edge, capture flops first
  captured := capture;
  for i : lane_t do
    capture[i] := sram_q[i];
    undefine sram_q[i];
    if port[i].op = READ then
      for k : vertex_t do
        if k < port[i].width then
          sram_q[i][k] := table[i][port[i].nodes[k]];
        end;
      end;
    elsif port[i].op = WRITE then
      assert port[i].age + 1 <= MAX_LATENCY "sample-to-write latency over 10 cycles";
      for k : vertex_t do
        if k < port[i].width then
          table[i][port[i].nodes[k]] := port[i].data[k];
        end;
      end;
    end;
  end;

  -- writes that land at this edge
  alias w : pipe[WRITE_EDGE-1] do
    if w.valid & w.kind != READBACK then
      for k : vertex_t do
        if k < w.width then
          committed[w.nodes[k]] := w.expect[k];
        end;
      end;
      if w.kind = FORCE then
        host_busy := false;
      end;
    end;
  end;

  -- table-port registers
  for i : lane_t do
    idle_port(next_port[i]);
  end;
  idle_port(next_late);
  alias r : pipe[PORT_READ_EDGE-1] do
    if r.valid & r.kind != FORCE then
      next_port[r.lane].op := READ;
      next_port[r.lane].width := r.width;
      for k : vertex_t do
        if k < r.width then
          next_port[r.lane].nodes[k] := r.nodes[k];
        end;
      end;
    end;
  end;
  alias w : pipe[PORT_WRITE_EDGE-1] do
    if w.valid & w.kind != READBACK then
      for i : lane_t do
        if i = 3 & LANE3_SKEW = 1 then
          write_port(next_late, w);
        else
          assert next_port[i].op = IDLE "refit read and write in one interval";
          write_port(next_port[i], w);
        end;
      end;
    end;
  end;
  if late_port.op = WRITE then
    assert next_port[3].op = IDLE "refit read and write in one interval";
    next_port[3] := late_port;
    next_port[3].age := late_port.age + 1;
  end;

  -- in-flight select
  alias s : pipe[SELECT_EDGE-1] do
    if s.valid & s.kind != FORCE then
      for k : vertex_t do
        if k < s.width then
          v := select_value(s.nodes[k], captured[s.lane][k]);
          assert v = golden[s.nodes[k]] "selected value is not the newest write of its node";
          s.values[k] := v;
        end;
      end;
      if s.kind = READBACK then
        host_busy := false;
      else
        for k : vertex_t do
          if k < s.width then
            s.expect[k] := lms(golden[s.nodes[k]]);
            golden[s.nodes[k]] := s.expect[k];
          end;
        end;
      end;
    elsif s.valid then
      s.expect[0] := s.values[0];
      golden[s.nodes[0]] := s.values[0];
    end;
  end;

  -- LMS result and in-flight store, one shift per grid slot
  alias u : pipe[LMS_EDGE-1] do
    if u.valid & u.kind = SAMPLE then
      for k : vertex_t do
        if k < u.width then
          u.values[k] := lms(u.values[k]);
        end;
      end;
    end;
    if (LMS_EDGE - 1) % GRID = grid then
      for i := STORE_SLOTS-1 to 1 by -1 do
        store[i] := store[i-1];
      end;
      undefine store[0];
      store[0].valid := u.valid & u.kind != READBACK;
      if store[0].valid then
        store[0].width := u.width;
        for k : vertex_t do
          if k < u.width then
            store[0].nodes[k] := u.nodes[k];
            store[0].values[k] := u.values[k];
          end;
        end;
      end;
    end;
  end;

  -- pipeline shift and grid entry, host first
  for a := PIPE_LENGTH-1 to 1 by -1 do
    pipe[a] := pipe[a-1];
    if pipe[a].valid then
      pipe[a].age := pipe[a].age + 1;
    end;
  end;
  empty_entry(e);
  if !reset & grid = GRID-1 & host_pending then
    e.valid := true;
    e.kind := c.kind;
    e.width := 1;
    e.nodes[0] := c.node;
    if c.kind = FORCE then
      e.values[0] := c.value;
      e.lane := READ_LANE;
    else
      e.lane := READBACK_LANE;
    end;
    e.age := 0;
    host_pending := false;
  elsif !reset & grid = GRID-1 & exists i : sample_lane_t do pending[i] end then
    l := arbiter_next;
    while !pending[l] do
      l := (l + 1) % SAMPLE_LANES;
    end;
    e.valid := true;
    e.kind := SAMPLE;
    e.lane := READ_LANE;
    e.width := VERTICES;
    for k : vertex_t do
      e.nodes[k] := c.base + k;
    end;
    e.age := 0;
    pending[l] := false;
    arbiter_next := (l + 1) % SAMPLE_LANES;
  end;
  pipe[0] := e;
  port := next_port;
  late_port := next_late;

  -- counters
  grid := (grid + 1) % GRID;
  for i : lane_t do
    slot[i] := (slot[i] + 1) % CPP;
  end;
  mirror_slot := (mirror_slot + 1) % CPP;

  -- synchronous reset, the SRAM edge above still happens
  if reset then
    grid := 0;
    for i : lane_t do
      slot[i] := 0;
      idle_port(port[i]);
      undefine sram_q[i];
      undefine capture[i];
    end;
    mirror_slot := 0;
    idle_port(late_port);
    for a : age_t do
      empty_entry(pipe[a]);
    end;
    clear_store();
    for i : sample_lane_t do
      pending[i] := false;
    end;
    arbiter_next := 0;
    host_pending := false;
    host_busy := false;
    golden := committed;
  end;
end;

startstate
begin
  grid := 0;
  for i : lane_t do
    slot[i] := 0;
    idle_port(port[i]);
    undefine sram_q[i];
    undefine capture[i];
    for n : node_t do
      table[i][n] := 0;
    end;
  end;
  mirror_slot := 0;
  idle_port(late_port);
  for a : age_t do
    empty_entry(pipe[a]);
  end;
  clear_store();
  for i : sample_lane_t do
    pending[i] := false;
  end;
  arbiter_next := 0;
  host_pending := false;
  host_busy := false;
  for n : node_t do
    golden[n] := 0;
    committed[n] := 0;
  end;
end;

-- clock edges
function grid_entry_due() : boolean;
begin
  return grid = GRID-1 & (host_pending | exists i : sample_lane_t do pending[i] end);
end;

rule "clock"
  !grid_entry_due()
==>
var
  c : choice_t;
begin
  undefine c;
  clock(false, c);
end;

ruleset b : base_t do
  rule "clock, sample enters"
    grid_entry_due() & !host_pending
  ==>
  var
    c : choice_t;
  begin
    undefine c;
    c.kind := SAMPLE;
    c.base := b;
    clock(false, c);
  end;
end;

ruleset n : node_t; v : value_t do
  rule "clock, host write enters"
    grid_entry_due() & host_pending
  ==>
  var
    c : choice_t;
  begin
    undefine c;
    c.kind := FORCE;
    c.node := n;
    c.value := v;
    clock(false, c);
  end;
end;

ruleset n : node_t do
  rule "clock, host read-back enters"
    grid_entry_due() & host_pending
  ==>
  var
    c : choice_t;
  begin
    undefine c;
    c.kind := READBACK;
    c.node := n;
    clock(false, c);
  end;
end;

rule "clock with pixel reset"
  true
==>
var
  c : choice_t;
begin
  undefine c;
  clock(true, c);
end;

-- arrivals between edges
ruleset i : sample_lane_t do
  rule "lane raises sample"
    !pending[i]
  ==>
  begin
    pending[i] := true;
  end;
end;

rule "host request arrives"
  !host_busy
==>
begin
  host_pending := true;
  host_busy := true;
end;

-- properties
invariant "slot counters equal"
  forall i : lane_t do slot[i] = mirror_slot end
  & grid % CPP = mirror_slot;

invariant "four copies equal"
  forall i : lane_t do table[i] = table[0] end;

invariant "tables hold the landed writes"
  table[READ_LANE] = committed;
