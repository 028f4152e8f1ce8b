const
  MSGS:     2;
  PKTS:     2;
  GENS:     2;
  FIFO:     2;     -- header FIFO entries
  WQ:       2;     -- packets issued to the host and not yet answered
  CQ:       2;     -- completion queue entries
  FLUSHES:  1;

  -- transport choices: nothing, datatype write, datatype write again, then per message a post of each
  -- nonzero length, the post again, each data packet and a framing-error marker
  PER_MSG:  PKTS + 1 + PKTS + 1;
  CHOICES:  3 + MSGS * PER_MSG;

type
  msg_t:     0..MSGS-1;
  pkt_t:     0..PKTS-1;
  gen_t:     0..GENS-1;
  hgen_t:    0..GENS;
  ver_t:     0..2;
  len_t:     0..PKTS;
  remain_t:  -PKTS..PKTS;
  outst_t:   0..PKTS;
  count_t:   0..2*PKTS;
  fslot_t:   0..FIFO-1;
  wslot_t:   0..WQ-1;
  cslot_t:   0..CQ-1;
  choice_t:  0..CHOICES-1;
  sub_t:     0..PER_MSG-1;

  kind_t:    enum { K_DATA, K_MARKER, K_POST, K_SNAP, K_DTWRITE };
  status_t:  enum { ST_OK, ST_DATATYPE, ST_BEYOND, ST_FRAMING };
  cstate_t:  enum { FREE, ACTIVE, COMPLETING };
  hstate_t:  enum { H_IDLE, H_POSTED, H_DONE };
  phase_t:   enum { P_IDLE, P_RUN, P_RETIRE };
  dphase_t:  enum { D_IDLE, D_WAIT, D_DATA, D_WRITE };
  fstate_t:  enum { F_IDLE, F_STOP, F_CLEAR };

  header_t: record
    kind: kind_t;
    msg:  msg_t;
    gen:  gen_t;     -- ghost
    pkt:  pkt_t;     -- data: offset in units
    len:  len_t;     -- post: message length
    ver:  ver_t;     -- datatype write: contents
  end;

  packet_t: record
    msg:  msg_t;
    gen:  gen_t;
    pkt:  pkt_t;
  end;

  write_t: record
    msg:  msg_t;
    gen:  gen_t;
    pkt:  pkt_t;
    sent: boolean;
  end;

  context_t: record
    state:   cstate_t;
    status:  status_t;
    len:     len_t;
    remain:  remain_t;
    outst:   outst_t;
    gen:     gen_t;    -- ghost: owning instance
    ver:     ver_t;    -- ghost: datatype contents at the post
    acked:   count_t;  -- ghost: units of counted responses
    dropped: count_t;  -- ghost: units of counted drops
  end;

  record_t: record
    msg:    msg_t;
    gen:    gen_t;     -- ghost tag, read from the context memory
    status: status_t;
  end;

  host_t: record
    state:     hstate_t;
    gen:       hgen_t;
    len:       len_t;
    ver:       ver_t;
    post_sent: boolean;
    marked:    boolean;   -- a framing-error marker was sent for this instance
    sent:      array [pkt_t] of boolean;
    written:   array [pkt_t] of boolean;
  end;

var
  -- TRANSPORT AND HOST
  host:       array [msg_t] of host_t;
  host_dt:    ver_t;
  dt_sent:    boolean;

  -- HEADER FIFO
  fifo:       array [fslot_t] of header_t;
  fifo_n:     0..FIFO;

  -- DISPATCH
  hold_valid: boolean;
  hold:       header_t;
  phase:      phase_t;
  cfg_busy:   boolean;
  req_valid:  boolean;
  req:        packet_t;

  -- ENGINE AND WRITE PATH
  eng_valid:  boolean;
  eng_read:   boolean;
  eng:        packet_t;
  wq:         array [wslot_t] of write_t;
  wq_n:       0..WQ;
  done_valid: boolean;    -- write master's done register
  done_pkt:   packet_t;

  -- TRACKER
  ctx:        array [msg_t] of context_t;
  u_valid:    boolean;
  u_msg:      msg_t;
  u_accept:   boolean;
  u_marker:   boolean;
  u_beyond:   boolean;
  d_valid:    boolean;
  d_msg:      msg_t;
  ready_q:    array [msg_t] of boolean;
  rr_last:    msg_t;
  p1_valid:   boolean;
  p1_msg:     msg_t;
  p2_valid:   boolean;
  p2_rec:     record_t;
  cq:         array [cslot_t] of record_t;
  cq_n:       0..CQ;
  reserved:   0..CQ;
  port_valid: boolean;
  port:       record_t;
  drained_q:  boolean;

  -- DECODER AND MEMORIES
  dphase:     dphase_t;
  dhdr:       header_t;
  ctx_ram:    array [msg_t] of gen_t;
  dt_ver:     ver_t;
  snap_gen:   array [msg_t] of gen_t;
  snap_set:   array [msg_t] of boolean;

  -- FLUSH
  fstate:     fstate_t;
  flushes:    0..FLUSHES;

-- SHARED FUNCTIONS

function positive(m: msg_t): boolean;
begin
  return ctx[m].state != FREE & ctx[m].remain > 0;
end;

function finished(m: msg_t): boolean;
begin
  return ctx[m].state = ACTIVE & ctx[m].remain <= 0 & ctx[m].outst = 0;
end;

function any_ready_q(): boolean;
begin
  for m: msg_t do
    if ready_q[m] then
      return true;
    end;
  end;
  return false;
end;

function datatype_in_use(): boolean;
begin
  for m: msg_t do
    if ctx[m].state != FREE then
      return true;
    end;
  end;
  return false;
end;

function all_sent(m: msg_t): boolean;
begin
  for k: pkt_t do
    if !host[m].sent[k] then
      return false;
    end;
  end;
  return true;
end;

-- Anything of this instance still on its way to a counted response
function instance_busy(m: msg_t; g: gen_t): boolean;
begin
  if req_valid & req.msg = m & req.gen = g then return true; end;
  if eng_valid & eng.msg = m & eng.gen = g then return true; end;
  for i: wslot_t do
    if i < wq_n then
      if wq[i].msg = m & wq[i].gen = g then return true; end;
    end;
  end;
  if done_valid & done_pkt.msg = m & done_pkt.gen = g then return true; end;
  return false;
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

procedure push_fifo(h: header_t);
begin
  assert fifo_n < FIFO "header FIFO overflow";
  fifo[fifo_n] := h;
  fifo_n := fifo_n + 1;
end;

procedure pop_fifo();
begin
  for i: fslot_t do
    if i < fifo_n - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_n := fifo_n - 1;
  undefine fifo[fifo_n];
end;

-- TRANSPORT
-- Message 0 has two instances and may be posted short (so its last packet lies beyond the length) and
-- get a framing-error marker. Message 1 has one instance of full length and only competes for the
-- pipeline, the completion queue and the datatype.
-- The host rewrites the datatype only while none of its messages waits for a completion, and posts a
-- message ID again only after every packet of its last instance has been sent. A post and its snapshot
-- write enter the FIFO together. Data comes from the far side in any order.

function instances(m: msg_t): hgen_t;
begin
  return (m = 0) ? GENS : 1;
end;

function choice_msg(c: choice_t): msg_t;
begin
  return (c - 3) / PER_MSG;
end;

function choice_sub(c: choice_t): sub_t;
begin
  return (c - 3) % PER_MSG;
end;

function can_send(c: choice_t; room: 0..FIFO): boolean;
var
  m: msg_t;
  s: sub_t;
begin
  if c = 0 then
    return true;
  end;
  if fstate != F_IDLE then
    return false;
  end;
  if c = 1 then
    return host_dt < 2 & room >= 1 & (forall k: msg_t do host[k].state != H_POSTED end);
  end;
  if c = 2 then
    return !dt_sent & host_dt > 0 & room >= 1;
  end;
  m := choice_msg(c);
  s := choice_sub(c);
  if s < PKTS then
    return host[m].state = H_IDLE & host[m].gen < instances(m) & (m = 0 | s = PKTS - 1) & dt_sent &
           room >= 2;
  elsif s = PKTS then
    return host[m].state = H_POSTED & !host[m].post_sent & dt_sent & room >= 2;
  elsif s < PKTS + 1 + PKTS then
    return host[m].state != H_IDLE & host[m].post_sent & !host[m].sent[s - PKTS - 1] & room >= 1;
  else
    return m = 0 & host[m].state = H_POSTED & host[m].post_sent & !host[m].marked &
           (exists k: pkt_t do host[m].sent[k] end) & room >= 1;
  end;
end;

procedure send(c: choice_t);
var
  m: msg_t;
  s: sub_t;
  h: header_t;
begin
  if c = 0 then
    return;
  end;
  undefine h;
  if c = 1 | c = 2 then
    if c = 1 then
      host_dt := host_dt + 1;
    end;
    h.kind := K_DTWRITE;
    h.msg := 0;
    h.ver := host_dt;
    push_fifo(h);
    dt_sent := true;
    return;
  end;
  m := choice_msg(c);
  s := choice_sub(c);
  if s < PKTS then
    host[m].state := H_POSTED;
    host[m].len := s + 1;
    host[m].ver := host_dt;
    host[m].marked := false;
    for k: pkt_t do
      host[m].sent[k] := false;
      host[m].written[k] := false;
    end;
  end;
  h.msg := m;
  h.gen := host[m].gen;
  if s <= PKTS then
    host[m].post_sent := true;
    h.kind := K_POST;
    h.len := host[m].len;
    push_fifo(h);
    undefine h.len;
    h.kind := K_SNAP;
    push_fifo(h);
  elsif s < PKTS + 1 + PKTS then
    host[m].sent[s - PKTS - 1] := true;
    h.kind := K_DATA;
    h.pkt := s - PKTS - 1;
    push_fifo(h);
  else
    host[m].marked := true;
    h.kind := K_MARKER;
    push_fifo(h);
  end;
end;

-- START

procedure reset_state();
begin
  for m: msg_t do
    host[m].state := H_IDLE;
    host[m].gen := 0;
    undefine host[m].len;
    undefine host[m].ver;
    host[m].post_sent := false;
    host[m].marked := false;
    for k: pkt_t do
      host[m].sent[k] := false;
      host[m].written[k] := false;
    end;
    free_context(m);
    ready_q[m] := false;
    undefine ctx_ram[m];
    undefine snap_gen[m];
    snap_set[m] := false;
  end;
  host_dt := 0;
  dt_sent := false;
  undefine fifo;
  fifo_n := 0;
  hold_valid := false;
  undefine hold;
  phase := P_IDLE;
  cfg_busy := false;
  req_valid := false;
  undefine req;
  eng_valid := false;
  eng_read := false;
  undefine eng;
  undefine wq;
  wq_n := 0;
  done_valid := false;
  undefine done_pkt;
  u_valid := false;
  undefine u_msg;
  undefine u_accept;
  undefine u_marker;
  undefine u_beyond;
  d_valid := false;
  undefine d_msg;
  rr_last := MSGS - 1;
  p1_valid := false;
  undefine p1_msg;
  p2_valid := false;
  undefine p2_rec;
  undefine cq;
  cq_n := 0;
  reserved := 0;
  port_valid := false;
  undefine port;
  drained_q := false;
  dphase := D_IDLE;
  undefine dhdr;
  dt_ver := 0;
  fstate := F_IDLE;
  flushes := 0;
end;

startstate
begin
  reset_state();
end;

-- ONE CORE CYCLE
-- One firing is one core clock cycle, and its parameters are the inputs of that cycle. Every value is
-- computed from the registers as they stand at the start of the cycle, then the registers are written.
-- One engine and one datatype; a packet is one length unit; ghost fields serve the checks only.
-- The cycle rule can always fire with idle inputs. A cycle that changes nothing whatever its inputs is a
-- stuck pipeline, which the checker reports as a deadlock; once every instance has finished and the
-- pipeline is empty, the block starts again from reset.
-- Inputs that cannot matter in a state are held at one value, so that equal successors are not
-- generated twice.

ruleset c: choice_t; response: boolean; cpl_ready: boolean; beat_in: boolean; reset: boolean do
  rule "core cycle"
    (!cpl_ready | port_valid) &
    (!beat_in | dphase = D_WAIT) &
    (!reset | fstate = F_IDLE & flushes < FLUSHES) &
    (!response | wq_n > 0 & wq[0].sent) &
    can_send(c, FIFO - fifo_n)
  ==>
  var
    flush_stop:     boolean;
    flush_clear:    boolean;
    ff_ready:       boolean;
    reads_pending:  boolean;
    pkt_valid:      boolean;
    cfg_start:      boolean;
    consumed:       boolean;
    pop:            boolean;
    sel:            msg_t;
    status_ok:      boolean;
    accept:         boolean;
    beyond:         boolean;
    counted:        boolean;
    set_u:          boolean;
    same:           boolean;
    remain_u:       remain_t;
    remain_d:       remain_t;
    outst_u:        0..PKTS+1;
    outst_d:        -1..PKTS;
    pick:           boolean;
    pick_msg:       msg_t;
    port_load:      boolean;
    q_pop:          boolean;
    transfer:       boolean;
    ready_next:     array [msg_t] of boolean;
    drained_next:   boolean;
    cfg_done:       boolean;
    post_valid:     boolean;
    engine_take:    boolean;
    engine_move:    boolean;
    send_index:     0..WQ;
    answered:       write_t;
    head:           header_t;
    decided:        header_t;
    nm:             msg_t;
  begin
    flush_stop := fstate != F_IDLE;
    flush_clear := fstate = F_CLEAR;

    -- DISPATCH
    ff_ready := !eng_valid;
    reads_pending := eng_valid & !eng_read;
    pkt_valid := hold_valid & !flush_stop &
                 (hold.kind = K_MARKER | hold.kind = K_DATA & (!req_valid | ff_ready));
    cfg_start := hold_valid & !flush_stop & phase = P_IDLE & !req_valid & !reads_pending &
                 (hold.kind = K_POST | hold.kind = K_SNAP | hold.kind = K_DTWRITE);
    consumed := pkt_valid | phase = P_RETIRE & !flush_stop;
    undefine decided;
    if pkt_valid then
      decided := hold;
    end;
    pop := fifo_n > 0 & !flush_stop & (!hold_valid | consumed);

    -- TRACKER DECISION, against the registers in the same cycle
    -- Only the status that the U stage may set for the same message is forwarded.
    accept := false;
    beyond := false;
    if pkt_valid then
      sel := hold.msg;
      status_ok := ctx[sel].state != FREE & ctx[sel].status = ST_OK &
                   !(u_valid & u_msg = sel & (u_marker | u_beyond));
      if hold.kind = K_DATA & ctx[sel].state != FREE then
        beyond := hold.pkt + 1 > ctx[sel].len;
      end;
      accept := hold.kind = K_DATA & ctx[sel].state = ACTIVE & status_ok & positive(sel) & !beyond;
      if accept & ctx[sel].gen != hold.gen then
        error "packet of one instance accepted for another";
      end;
    end;

    -- TRACKER U STAGE: the decision of the last cycle and the response registered in the last cycle
    counted := false;
    set_u := false;
    if u_valid then
      counted := !u_accept & !u_marker & ctx[u_msg].state = ACTIVE & positive(u_msg);
      set_u := ctx[u_msg].state = ACTIVE & ctx[u_msg].status = ST_OK &
               (u_marker | u_beyond & positive(u_msg));
    end;
    same := u_valid & d_valid & u_msg = d_msg;
    if u_valid & u_accept & ctx[u_msg].status != ST_OK then
      error "packet accepted after an error of its message";
    end;
    if d_valid then
      if ctx[d_msg].state != ACTIVE | ctx[d_msg].outst = 0 then
        error "write response for a message with nothing outstanding";
      end;
    end;
    -- one adder for the decided message, which also takes a response to the same message, one for the
    -- response
    if u_valid & (counted | same) then
      remain_u := ctx[u_msg].remain - (counted ? 1 : 0) - (same ? 1 : 0);
    end;
    if u_valid & (u_accept | same) then
      outst_u := ctx[u_msg].outst + (u_accept ? 1 : 0) - (same ? 1 : 0);
    end;
    if d_valid then
      remain_d := ctx[d_msg].remain - 1;
      outst_d := ctx[d_msg].outst - 1;
    end;

    -- COMPLETION PICK, round robin over the registered ready vector
    pick := false;
    if any_ready_q() & reserved < CQ & !flush_clear then
      pick := true;
      pick_msg := rr_last;
      for k: msg_t do
        nm := (rr_last + MSGS - k) % MSGS;
        if ready_q[nm] then
          pick_msg := nm;
        end;
      end;
    end;
    port_load := !port_valid | cpl_ready;
    q_pop := port_load & cq_n > 0;
    transfer := port_valid & cpl_ready;

    -- DECODER WRITE CYCLE, against the registers in the same cycle
    cfg_done := dphase = D_WRITE & !flush_stop;
    post_valid := false;
    if cfg_done & dhdr.kind = K_POST then
      post_valid := ctx[dhdr.msg].state = FREE;
      if ctx[dhdr.msg].state != FREE & ctx[dhdr.msg].gen != dhdr.gen then
        error "post of a new instance meets a busy context";
      end;
    end;
    if cfg_done & dhdr.kind = K_SNAP & ctx[dhdr.msg].state = ACTIVE then
      if ctx[dhdr.msg].status = ST_OK & ctx[dhdr.msg].gen != dhdr.gen then
        error "snapshot write of another instance reaches an active context";
      end;
    end;

    -- WRITE PATH
    engine_take := req_valid & ff_ready;
    engine_move := eng_valid & eng_read & (wq_n < WQ | response) & !flush_stop;
    send_index := WQ;
    for i: wslot_t do
      if i < wq_n & send_index = WQ then
        if !wq[i].sent then
          send_index := i;
        end;
      end;
    end;

    -- CHECKS AT THE COMPLETION PORT
    if transfer then
      if ctx[port.msg].state != COMPLETING | ctx[port.msg].gen != port.gen then
        error "completion record for a context that is not completing";
      end;
      if host[port.msg].state != H_POSTED | host[port.msg].gen != port.gen then
        error "completion for an instance the host is not waiting for";
      end;
      if instance_busy(port.msg, port.gen) | d_valid & d_msg = port.msg then
        error "completion before every write response of its message";
      end;
      if port.status = ST_OK then
        for k: pkt_t do
          if k < host[port.msg].len & !host[port.msg].written[k] then
            error "completion with status OK before every byte is written";
          end;
        end;
      end;
    end;

    -- READY AND DRAINED, from the registers before this cycle's writes
    for m: msg_t do
      ready_next[m] := finished(m) & !(u_valid & u_accept & u_msg = m) & !(pick & pick_msg = m) &
                       !flush_clear;
    end;
    drained_next := flush_stop & !any_ready_q() & !u_valid & !d_valid;
    for m: msg_t do
      if finished(m) | ctx[m].state = COMPLETING then
        drained_next := false;
      end;
    end;

    ------------------------------------------------------------------------ REGISTER WRITES

    -- TRANSPORT, deciding on the state at the start of the cycle
    send(c);

    -- WRITE PATH: one burst a cycle, oldest first, with no strobes during a flush
    if send_index != WQ then
      nm := wq[send_index].msg;
      wq[send_index].sent := true;
      if !flush_stop then
        if host[nm].state != H_POSTED | host[nm].gen != wq[send_index].gen then
          error "write of a message after its completion";
        end;
        host[nm].written[wq[send_index].pkt] := true;
      end;
    end;
    if response then
      answered := wq[0];
      for i: wslot_t do
        if i < wq_n - 1 then
          wq[i] := wq[i + 1];
        end;
      end;
      wq_n := wq_n - 1;
      undefine wq[wq_n];
    end;

    if engine_move then
      wq[wq_n].msg := eng.msg;
      wq[wq_n].gen := eng.gen;
      wq[wq_n].pkt := eng.pkt;
      wq[wq_n].sent := false;
      wq_n := wq_n + 1;
      eng_valid := false;
      eng_read := false;
      undefine eng;
    end;

    -- The engine reads its datatype and snapshot in the first cycle that the decoder does not own the
    -- memories.
    if eng_valid & !eng_read & !cfg_busy then
      eng_read := true;
      if ctx[eng.msg].state = FREE then
        error "engine reads for a free message";
      end;
      if dt_ver != ctx[eng.msg].ver | dt_ver != host[eng.msg].ver then
        error "packet uses datatype contents other than its post's";
      end;
      if !snap_set[eng.msg] then
        error "packet reads a snapshot never written";
      elsif snap_gen[eng.msg] != eng.gen then
        error "packet reads a snapshot of another instance";
      end;
    end;

    if engine_take then
      eng_valid := true;
      eng_read := false;
      eng := req;
    end;

    -- DISPATCH
    if pkt_valid & accept then
      req_valid := true;
      req.msg := hold.msg;
      req.gen := hold.gen;
      req.pkt := hold.pkt;
    elsif engine_take then
      req_valid := false;
      undefine req;
    end;

    if cfg_start then
      phase := P_RUN;
      cfg_busy := true;
      dphase := D_WAIT;
      dhdr := hold;
    elsif phase = P_RUN & cfg_done then
      phase := P_RETIRE;
      cfg_busy := false;
    elsif phase = P_RETIRE & consumed then
      phase := P_IDLE;
    end;

    if pop then
      head := fifo[0];
      pop_fifo();
      hold_valid := true;
      hold := head;
    elsif consumed then
      hold_valid := false;
      undefine hold;
    end;

    -- DECODER
    if flush_stop then
      dphase := D_IDLE;
      undefine dhdr;
    elsif dphase = D_WAIT & beat_in then
      dphase := D_DATA;
    elsif dphase = D_DATA then
      dphase := D_WRITE;
    elsif dphase = D_WRITE then
      switch dhdr.kind
      case K_POST:
        if post_valid then
          nm := dhdr.msg;
          ctx_ram[nm] := dhdr.gen;
          ctx[nm].state := ACTIVE;
          ctx[nm].len := dhdr.len;
          ctx[nm].remain := dhdr.len;
          ctx[nm].outst := 0;
          ctx[nm].gen := dhdr.gen;
          ctx[nm].ver := dt_ver;
          ctx[nm].acked := 0;
          ctx[nm].dropped := 0;
          ctx[nm].status := (dt_ver = 0) ? ST_DATATYPE : ST_OK;
        end;
      case K_SNAP:
        if ctx[dhdr.msg].state = ACTIVE & ctx[dhdr.msg].status = ST_OK then
          snap_gen[dhdr.msg] := dhdr.gen;
          snap_set[dhdr.msg] := true;
        end;
      case K_DTWRITE:
        if !datatype_in_use() then
          dt_ver := dhdr.ver;
        end;
      end;
      dphase := D_IDLE;
      undefine dhdr;
    end;

    -- TRACKER REGISTERS
    for m: msg_t do
      if u_valid & u_msg = m & (counted | same) then
        ctx[m].remain := remain_u;
      elsif d_valid & d_msg = m then
        ctx[m].remain := remain_d;
      end;
      if u_valid & u_msg = m & (u_accept | same) then
        ctx[m].outst := outst_u;
      elsif d_valid & d_msg = m then
        ctx[m].outst := outst_d;
      end;
    end;
    if counted then
      ctx[u_msg].dropped := ctx[u_msg].dropped + 1;
    end;
    if d_valid then
      ctx[d_msg].acked := ctx[d_msg].acked + 1;
    end;
    if set_u then
      ctx[u_msg].status := u_marker ? ST_FRAMING : ST_BEYOND;
    end;

    -- tracker D stage: responses collected during a flush are not counted
    if done_valid & !flush_stop then
      d_valid := true;
      d_msg := done_pkt.msg;
    else
      d_valid := false;
      undefine d_msg;
    end;

    if response then
      done_valid := true;
      done_pkt.msg := answered.msg;
      done_pkt.gen := answered.gen;
      done_pkt.pkt := answered.pkt;
    else
      done_valid := false;
      undefine done_pkt;
    end;

    if pkt_valid then
      u_valid := true;
      u_msg := decided.msg;
      u_accept := accept;
      u_marker := decided.kind = K_MARKER;
      u_beyond := beyond;
    else
      u_valid := false;
      undefine u_msg;
      undefine u_accept;
      undefine u_marker;
      undefine u_beyond;
    end;

    -- COMPLETION PIPELINE: pick, context memory read, queue, port
    if transfer then
      free_context(port.msg);
      host[port.msg].state := H_DONE;
    end;
    if port_load then
      if q_pop then
        port_valid := true;
        port := cq[0];
        for i: cslot_t do
          if i < cq_n - 1 then
            cq[i] := cq[i + 1];
          end;
        end;
        cq_n := cq_n - 1;
        undefine cq[cq_n];
      else
        port_valid := false;
        undefine port;
      end;
    end;
    if p2_valid then
      cq[cq_n] := p2_rec;
      cq_n := cq_n + 1;
    end;
    if p1_valid then
      p2_valid := true;
      p2_rec.msg := p1_msg;
      p2_rec.gen := ctx_ram[p1_msg];
      p2_rec.status := ctx[p1_msg].status;
    else
      p2_valid := false;
      undefine p2_rec;
    end;
    if pick then
      p1_valid := true;
      p1_msg := pick_msg;
      ctx[pick_msg].state := COMPLETING;
      rr_last := pick_msg;
    else
      p1_valid := false;
      undefine p1_msg;
    end;
    reserved := reserved + (pick ? 1 : 0) - (q_pop ? 1 : 0);

    for m: msg_t do
      ready_q[m] := ready_next[m];
    end;
    drained_q := drained_next;

    -- FLUSH
    -- The clear discards every header and request, and sets every active message back to its full
    -- length. The transport then sends again every packet of every message whose completion it has not
    -- received.
    if flush_clear then
      assert wq_n = 0 & !done_valid "flush clear with responses outstanding";
      undefine fifo;
      fifo_n := 0;
      hold_valid := false;
      undefine hold;
      phase := P_IDLE;
      cfg_busy := false;
      req_valid := false;
      undefine req;
      eng_valid := false;
      eng_read := false;
      undefine eng;
      u_valid := false;
      undefine u_msg;
      undefine u_accept;
      undefine u_marker;
      undefine u_beyond;
      d_valid := false;
      undefine d_msg;
      for m: msg_t do
        if ctx[m].state = ACTIVE then
          ctx[m].remain := ctx[m].len;
          ctx[m].outst := 0;
          ctx[m].acked := 0;
          ctx[m].dropped := 0;
        end;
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
      fstate := F_IDLE;
    elsif fstate = F_STOP then
      if wq_n = 0 & !done_valid & drained_q then
        fstate := F_CLEAR;
      end;
    elsif reset then
      fstate := F_STOP;
      flushes := flushes + 1;
    end;

    -- HOST: an instance is finished once its completion is in and its last packet has been sent
    for m: msg_t do
      if host[m].state = H_DONE & all_sent(m) then
        host[m].gen := host[m].gen + 1;
        host[m].state := H_IDLE;
        undefine host[m].len;
        undefine host[m].ver;
        host[m].post_sent := false;
        host[m].marked := false;
        for k: pkt_t do
          host[m].sent[k] := false;
          host[m].written[k] := false;
        end;
      end;
    end;
  end;
end;

rule "every instance finished, start again"
  (forall m: msg_t do host[m].gen = instances(m) & ctx[m].state = FREE end) &
  fifo_n = 0 & !hold_valid & phase = P_IDLE & !req_valid & !eng_valid & wq_n = 0 & !done_valid &
  !u_valid & !d_valid & !p1_valid & !p2_valid & cq_n = 0 & !port_valid & dphase = D_IDLE &
  fstate = F_IDLE
==>
begin
  reset_state();
end;

-- PROPERTIES

invariant "accounted count equals counted responses and drops"
  forall m: msg_t do
    ctx[m].state = ACTIVE -> ctx[m].len - ctx[m].remain = ctx[m].acked + ctx[m].dropped
  end;

invariant "a context is owned by the instance the host is waiting for"
  forall m: msg_t do
    ctx[m].state != FREE -> host[m].state = H_POSTED & host[m].gen = ctx[m].gen
  end;

invariant "the completion queue never overflows"
  cq_n + (p1_valid ? 1 : 0) + (p2_valid ? 1 : 0) <= CQ;

