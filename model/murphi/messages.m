const
  MSGS:     2;    -- message IDs
  PKTS:     2;    -- data packets of a message instance
  GENS:     2;    -- instances of each message ID (post, completion, post again)
  STREAM:   3;    -- packets in the payload buffer and header FIFO
  WRITES:   2;    -- accepted packets not yet answered
  VERSIONS: 2;    -- datatype contents the host writes in turn
  FLUSHES:  1;

type
  msg_t:     0..MSGS-1;
  pkt_t:     0..PKTS-1;
  gen_t:     0..GENS-1;
  hgen_t:    0..GENS;          -- GENS: every instance finished
  ver_t:     0..VERSIONS;      -- 0: never written, invalid
  len_t:     0..PKTS;
  remain_t:  -PKTS..PKTS;
  outst_t:   0..WRITES;
  count_t:   0..2*PKTS;
  slot_t:    0..STREAM-1;
  wslot_t:   0..WRITES-1;
  cslot_t:   0..MSGS-1;

  kind_t:    enum { POST, SNAP, DATA, DTWRITE };
  status_t:  enum { ST_OK, ST_DATATYPE, ST_LENGTH, ST_SNAPSHOT, ST_BEYOND, ST_HOST_WRITE };
  cstate_t:  enum { FREE, ACTIVE, COMPLETING };
  hstate_t:  enum { H_IDLE, H_POSTED, H_DONE };

  packet_t: record
    kind: kind_t;
    msg:  msg_t;
    gen:  gen_t;
    pkt:  pkt_t;
    len:  len_t;               -- post: message length in units
    bad:  boolean;             -- snapshot: fails the range check
    ver:  ver_t;               -- datatype write: contents
  end;

  write_t: record
    msg:     msg_t;
    gen:     gen_t;
    pkt:     pkt_t;
    sent:    boolean;          -- its bursts have gone to the host
    zero:    boolean;          -- sent with zero strobes during a flush
  end;

  context_t: record
    state:   cstate_t;
    status:  status_t;
    len:     len_t;
    remain:  remain_t;
    outst:   outst_t;
    gen:     gen_t;            -- ghost: instance that owns the context
    ver:     ver_t;            -- ghost: datatype contents when posted
    acked:   count_t;          -- ghost: units of answered packets counted
    dropped: count_t;          -- ghost: units of dropped packets counted
  end;

  record_t: record
    msg:     msg_t;
    gen:     gen_t;
    status:  status_t;
  end;

  host_t: record
    state:     hstate_t;
    gen:       hgen_t;
    len:       len_t;
    bad:       boolean;        -- its snapshot write fails the check
    ver:       ver_t;          -- datatype contents it posted against
    post_sent: boolean;        -- post and snapshot write are in the stream
    sent:      array [pkt_t] of boolean;
    written:   array [pkt_t] of boolean;   -- host memory holds the packet's data
  end;

var
  host:       array [msg_t] of host_t;
  host_dt:    ver_t;           -- last datatype contents the host wrote
  dt_sent:    boolean;         -- that write is in the stream or applied

  stream:     array [slot_t] of packet_t;
  stream_n:   0..STREAM;

  ctx:        array [msg_t] of context_t;
  dt_ver:     ver_t;           -- datatype memory contents, 0 when invalid
  snap_gen:   array [msg_t] of gen_t;  -- ghost: instance whose snapshot is stored
  snap_set:   array [msg_t] of boolean;

  writes:     array [wslot_t] of write_t;
  writes_n:   0..WRITES;

  cq:         array [cslot_t] of record_t;
  cq_n:       0..MSGS;

  flushing:   boolean;
  flushes:    0..FLUSHES;

-- SHARED FUNCTIONS

procedure push_stream(p: packet_t);
begin
  assert stream_n < STREAM "stream overflow";
  stream[stream_n] := p;
  stream_n := stream_n + 1;
end;

procedure pop_stream();
begin
  for i: slot_t do
    if i < stream_n - 1 then
      stream[i] := stream[i + 1];
    end;
  end;
  stream_n := stream_n - 1;
  undefine stream[stream_n];
end;

procedure pop_write();
begin
  for i: wslot_t do
    if i < writes_n - 1 then
      writes[i] := writes[i + 1];
    end;
  end;
  writes_n := writes_n - 1;
  undefine writes[writes_n];
end;

function all_sent(m: msg_t): boolean;
begin
  for p: pkt_t do
    if !host[m].sent[p] then
      return false;
    end;
  end;
  return true;
end;

function in_flight(m: msg_t; g: gen_t): boolean;
begin
  for i: wslot_t do
    if i < writes_n then
      if writes[i].msg = m & writes[i].gen = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function packets_in_flight(m: msg_t): outst_t;
var
  n: outst_t;
begin
  n := 0;
  for i: wslot_t do
    if i < writes_n then
      if writes[i].msg = m then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pickable(m: msg_t): boolean;
begin
  return ctx[m].state = ACTIVE & ctx[m].remain <= 0 & ctx[m].outst = 0;
end;

-- The flush ends only when no completion is waiting to be sent.
function completions_drained(): boolean;
begin
  for m: msg_t do
    if ctx[m].state = COMPLETING | pickable(m) then
      return false;
    end;
  end;
  return cq_n = 0;
end;

procedure set_error(m: msg_t; s: status_t);
begin
  if ctx[m].status = ST_OK then
    ctx[m].status := s;
  end;
end;

procedure free_context(m: msg_t);
begin
  ctx[m].state := FREE;
  undefine ctx[m].status;
  undefine ctx[m].len;
  undefine ctx[m].remain;
  undefine ctx[m].outst;
  undefine ctx[m].gen;
  undefine ctx[m].ver;
  undefine ctx[m].acked;
  undefine ctx[m].dropped;
end;

-- DISPATCH: one packet from the head of the stream, in stream order

procedure apply_post(p: packet_t);
begin
  if ctx[p.msg].state = FREE then
    ctx[p.msg].state := ACTIVE;
    ctx[p.msg].gen := p.gen;
    ctx[p.msg].ver := dt_ver;
    ctx[p.msg].outst := 0;
    ctx[p.msg].acked := 0;
    ctx[p.msg].dropped := 0;
    ctx[p.msg].len := p.len;
    ctx[p.msg].remain := p.len;
    if dt_ver = 0 then
      ctx[p.msg].status := ST_DATATYPE;
    elsif p.len = 0 then
      ctx[p.msg].status := ST_LENGTH;
    else
      ctx[p.msg].status := ST_OK;
    end;
  else
    -- Only a post sent again after a flush may meet a busy context, and only its own instance.
    if ctx[p.msg].gen != p.gen then
      error "post of a new instance meets a busy context";
    end;
  end;
end;

procedure apply_snapshot(p: packet_t);
begin
  if ctx[p.msg].state = ACTIVE & ctx[p.msg].status = ST_OK then
    if ctx[p.msg].gen != p.gen then
      error "snapshot write of another instance reaches an active context";
    end;
    if p.bad then
      ctx[p.msg].status := ST_SNAPSHOT;
    else
      snap_gen[p.msg] := p.gen;
      snap_set[p.msg] := true;
    end;
  end;
end;

procedure apply_datatype(p: packet_t);
var
  in_use: boolean;
begin
  in_use := false;
  for m: msg_t do
    if ctx[m].state != FREE then
      in_use := true;
    end;
  end;
  if !in_use then
    dt_ver := p.ver;
  end;
end;

-- Returns false when the packet would be accepted but no write slot is free.
function can_dispatch(p: packet_t): boolean;
begin
  if p.kind != DATA then
    return true;
  end;
  if ctx[p.msg].state != ACTIVE | ctx[p.msg].remain <= 0 | ctx[p.msg].status != ST_OK then
    return true;
  end;
  if p.pkt + 1 > ctx[p.msg].len then
    return true;
  end;
  return writes_n < WRITES;
end;

procedure apply_data(p: packet_t);
var
  m: msg_t;
begin
  m := p.msg;
  if ctx[m].state != ACTIVE | ctx[m].remain <= 0 then
    -- dropped, not counted
  elsif ctx[m].status != ST_OK then
    ctx[m].remain := ctx[m].remain - 1;
    ctx[m].dropped := ctx[m].dropped + 1;
  elsif p.pkt + 1 > ctx[m].len then
    ctx[m].remain := ctx[m].remain - 1;
    ctx[m].dropped := ctx[m].dropped + 1;
    ctx[m].status := ST_BEYOND;
  else
    if ctx[m].gen != p.gen then
      error "packet of one instance accepted for another";
    end;
    if dt_ver != ctx[m].ver | ctx[m].ver != host[m].ver then
      error "packet uses datatype contents other than its post's";
    end;
    if !snap_set[m] then
      error "packet accepted with no snapshot written";
    end;
    if snap_gen[m] != p.gen then
      error "packet uses a snapshot of another instance";
    end;
    ctx[m].outst := ctx[m].outst + 1;
    writes[writes_n].msg := m;
    writes[writes_n].gen := p.gen;
    writes[writes_n].pkt := p.pkt;
    writes[writes_n].sent := false;
    writes[writes_n].zero := false;
    writes_n := writes_n + 1;
  end;
end;

-- START
-- Each rule is one step of one party. A packet is one length unit; ghost fields (instance numbers,
-- datatype contents, host memory) serve the checks only.

startstate
begin
  for m: msg_t do
    host[m].state := H_IDLE;
    host[m].gen := 0;
    undefine host[m].len;
    undefine host[m].bad;
    undefine host[m].ver;
    host[m].post_sent := false;
    for p: pkt_t do
      host[m].sent[p] := false;
      host[m].written[p] := false;
    end;
    free_context(m);
    snap_set[m] := false;
    undefine snap_gen[m];
  end;
  host_dt := 0;
  dt_sent := false;
  undefine stream;
  stream_n := 0;
  dt_ver := 0;
  undefine writes;
  writes_n := 0;
  undefine cq;
  cq_n := 0;
  flushing := false;
  flushes := 0;
end;

-- TRANSPORT AND HOST
-- The host rewrites the datatype only while no message it posted is waiting for its completion. Nothing
-- enters the stream during a flush.

rule "host writes the datatype"
  !flushing & host_dt < VERSIONS & stream_n < STREAM &
  (forall m: msg_t do host[m].state != H_POSTED end)
==>
var
  p: packet_t;
begin
  undefine p;
  p.kind := DTWRITE;
  p.msg := 0;
  p.ver := host_dt + 1;
  push_stream(p);
  host_dt := host_dt + 1;
  dt_sent := true;
end;

rule "transport sends the datatype write again"
  !flushing & !dt_sent & host_dt > 0 & stream_n < STREAM
==>
var
  p: packet_t;
begin
  undefine p;
  p.kind := DTWRITE;
  p.msg := 0;
  p.ver := host_dt;
  push_stream(p);
  dt_sent := true;
end;

ruleset m: msg_t; l: len_t; b: boolean do
  rule "host posts a message and writes its snapshot"
    !flushing & host[m].state = H_IDLE & host[m].gen < GENS & (dt_sent | host_dt = 0) &
    stream_n + 2 <= STREAM
  ==>
  var
    p: packet_t;
  begin
    host[m].state := H_POSTED;
    host[m].len := l;
    host[m].bad := b;
    host[m].ver := host_dt;
    host[m].post_sent := true;
    for k: pkt_t do
      host[m].sent[k] := false;
      host[m].written[k] := false;
    end;
    undefine p;
    p.kind := POST;
    p.msg := m;
    p.gen := host[m].gen;
    p.len := l;
    push_stream(p);
    undefine p;
    p.kind := SNAP;
    p.msg := m;
    p.gen := host[m].gen;
    p.bad := b;
    push_stream(p);
  end;
end;

ruleset m: msg_t do
  rule "transport sends a post and snapshot write again"
    !flushing & host[m].state = H_POSTED & !host[m].post_sent & (dt_sent | host_dt = 0) &
    stream_n + 2 <= STREAM
  ==>
  var
    p: packet_t;
  begin
    host[m].post_sent := true;
    undefine p;
    p.kind := POST;
    p.msg := m;
    p.gen := host[m].gen;
    p.len := host[m].len;
    push_stream(p);
    undefine p;
    p.kind := SNAP;
    p.msg := m;
    p.gen := host[m].gen;
    p.bad := host[m].bad;
    push_stream(p);
  end;
end;

-- Data comes from the far side, which knows nothing of completions: it sends every packet of the
-- instance once, in any order, even after an early error completion.
ruleset m: msg_t; k: pkt_t do
  rule "transport sends a data packet"
    !flushing & host[m].state != H_IDLE & host[m].post_sent & !host[m].sent[k] & stream_n < STREAM
  ==>
  var
    p: packet_t;
  begin
    host[m].sent[k] := true;
    undefine p;
    p.kind := DATA;
    p.msg := m;
    p.gen := host[m].gen;
    p.pkt := k;
    push_stream(p);
  end;
end;

-- A message ID is posted again only after every packet of its last instance has entered the stream.
ruleset m: msg_t do
  rule "host retires a completed instance"
    host[m].state = H_DONE & all_sent(m)
  ==>
  begin
    host[m].gen := host[m].gen + 1;
    host[m].state := H_IDLE;
    undefine host[m].len;
    undefine host[m].bad;
    undefine host[m].ver;
    host[m].post_sent := false;
    for k: pkt_t do
      host[m].sent[k] := false;
      host[m].written[k] := false;
    end;
  end;
end;

-- DISPATCH

rule "dispatch applies the head of the stream"
  !flushing & stream_n > 0 & can_dispatch(stream[0])
==>
var
  p: packet_t;
begin
  p := stream[0];
  pop_stream();
  switch p.kind
  case POST:    apply_post(p);
  case SNAP:    apply_snapshot(p);
  case DTWRITE: apply_datatype(p);
  case DATA:    apply_data(p);
  end;
end;

-- WRITES AND RESPONSES
-- Bursts go out in packet order. During a flush the write master finishes what is left with zero strobes.

ruleset i: wslot_t do
  rule "write master sends a packet's bursts"
    i < writes_n & !writes[i].sent & (i = 0 | writes[i - 1].sent)
  ==>
  var
    m: msg_t;
  begin
    m := writes[i].msg;
    writes[i].sent := true;
    writes[i].zero := flushing;
    if !flushing then
      if host[m].state != H_POSTED | host[m].gen != writes[i].gen then
        error "write of a message after its completion";
      end;
      host[m].written[writes[i].pkt] := true;
    end;
  end;
end;

ruleset e: boolean do
  rule "host answers the oldest packet"
    writes_n > 0 & writes[0].sent
  ==>
  var
    w: write_t;
  begin
    w := writes[0];
    pop_write();
    -- A response collected during a flush is not counted: its packet will be sent again.
    if !flushing then
      if ctx[w.msg].state != ACTIVE | ctx[w.msg].outst = 0 then
        error "write response for a message with nothing outstanding";
      end;
      if ctx[w.msg].gen != w.gen then
        error "write response counted for another instance";
      end;
      ctx[w.msg].remain := ctx[w.msg].remain - 1;
      ctx[w.msg].outst := ctx[w.msg].outst - 1;
      ctx[w.msg].acked := ctx[w.msg].acked + 1;
      if e then
        set_error(w.msg, ST_HOST_WRITE);
      end;
    end;
  end;
end;

-- COMPLETIONS

ruleset m: msg_t do
  rule "tracker picks a finished message"
    pickable(m) & cq_n < MSGS
  ==>
  begin
    ctx[m].state := COMPLETING;
    cq[cq_n].msg := m;
    cq[cq_n].gen := ctx[m].gen;
    cq[cq_n].status := ctx[m].status;
    cq_n := cq_n + 1;
  end;
end;

rule "completion transfers to the host"
  cq_n > 0
==>
var
  r: record_t;
begin
  r := cq[0];
  for i: cslot_t do
    if i < cq_n - 1 then
      cq[i] := cq[i + 1];
    end;
  end;
  cq_n := cq_n - 1;
  undefine cq[cq_n];

  if ctx[r.msg].state != COMPLETING | ctx[r.msg].gen != r.gen then
    error "completion record for a context that is not completing";
  end;
  free_context(r.msg);

  if host[r.msg].state != H_POSTED | host[r.msg].gen != r.gen then
    error "completion for an instance the host is not waiting for";
  end;
  if in_flight(r.msg, r.gen) then
    error "completion before every write response of its message";
  end;
  if r.status = ST_OK then
    for k: pkt_t do
      if k < host[r.msg].len & !host[r.msg].written[k] then
        error "completion with status OK before every byte is written";
      end;
    end;
  end;
  host[r.msg].state := H_DONE;
end;

-- FLUSH
-- Either reset starts one. Dispatch stops, the write master drains, completions still go out. The clear
-- discards the stream and sets every active message back to its full length.

rule "a reset starts a flush"
  !flushing & flushes < FLUSHES
==>
begin
  flushing := true;
  flushes := flushes + 1;
end;

rule "flush clears the pointers and counts"
  flushing & writes_n = 0 & completions_drained()
==>
begin
  undefine stream;
  stream_n := 0;
  for m: msg_t do
    if ctx[m].state = ACTIVE then
      ctx[m].remain := ctx[m].len;
      ctx[m].outst := 0;
      ctx[m].acked := 0;
      ctx[m].dropped := 0;
    end;
    -- The transport sends again every packet of every message whose completion it has not received.
    if host[m].state = H_POSTED then
      host[m].post_sent := false;
      for k: pkt_t do
        host[m].sent[k] := false;
      end;
    end;
  end;
  if host_dt > 0 then
    dt_sent := false;
  end;
  flushing := false;
end;

rule "every instance finished"
  (forall m: msg_t do host[m].gen = GENS end) & stream_n = 0 & writes_n = 0 & cq_n = 0 & !flushing
==>
begin
end;

-- PROPERTIES

invariant "accounted count equals counted responses and drops"
  forall m: msg_t do
    ctx[m].state = ACTIVE -> ctx[m].len - ctx[m].remain = ctx[m].acked + ctx[m].dropped
  end;

invariant "outstanding count equals packets in flight"
  forall m: msg_t do
    ctx[m].state = ACTIVE & !flushing ->
      ctx[m].outst = packets_in_flight(m)
  end;

invariant "a context is owned by the instance the host is waiting for"
  forall m: msg_t do
    ctx[m].state != FREE -> host[m].state = H_POSTED & host[m].gen = ctx[m].gen
  end;

liveness "every instance can finish"
  forall m: msg_t do host[m].gen = GENS end;
