const
  W: 2;
  SEQ_MOD: 4;
  FMAX: 2;
  RB: 4;
  CRED_MOD: 4;
  VCS: 2;
  PMAX: 2;
  TMAX: 3;

  -- stage that owns next: 0 READ (at EDF or ABORT), 1 SELECT (at SDF, undone on an empty abort)
  NEXT_AT_SELECT: 1;

  -- data packets: 0 (1, 2) words on VC 0 and (1) on VC 1, 1 (2) words on VC 0 alone
  TRAFFIC: 0;

  -- broadcast messages of two data words each, BC credits the partner's receive BC queue holds
  BC: 0;
  BC_CAP: 1;

  -- planted fault: 0 none, 1 abort cuts the frame length at READ, 2 ACK leaves replay_seq behind base,
  -- 3 a BC frame is cut on abort as a data frame is, 4 withdrawal keeps the BC credit consumed,
  -- 5 the message leaves the transmit BC queue at READ of the EDF, 6 withdrawal keeps the retry
  -- write address
  FAULT: 0;

type
  vc_t: 0..VCS-1;
  seq_t: 0..SEQ_MOD-1;
  pos_t: 0..TMAX;
  len_t: 0..FMAX;
  addr_t: 0..RB-1;
  cred_t: 0..CRED_MOD-1;
  kind_t: enum { IDLE, SDF, DATA, EDF, ABORT, CTL, NACK };

  data_t: record
    bc: boolean;
    vc: vc_t;
    pos: pos_t;
  end;

  -- one pipeline slot
  slot_t: record
    kind: kind_t;
    replay: boolean;
    bc: boolean;
    vc: vc_t;
    seq: seq_t;
    len: len_t;
    pos: pos_t;
    addr: addr_t;
    data: data_t;
    write: boolean;
  end;

  entry_t: record
    bc: boolean;
    vc: vc_t;
    seq: seq_t;
    start: addr_t;
    len: len_t;
    first: pos_t;
  end;

var
  -- TX VC buffers: words below avail were written by the crossbar, words below rd were read
  avail: array [vc_t] of pos_t;
  rd: array [vc_t] of pos_t;
  pkt_in: array [vc_t] of 0..PMAX;

  retry: array [addr_t] of data_t;
  rb_head: addr_t;
  ft: array [0..W-1] of entry_t;
  base: seq_t;
  next: seq_t;
  replay_seq: seq_t;
  granted_seen: array [vc_t] of cred_t;
  consumed: array [vc_t] of cred_t;
  rr: vc_t;
  nack_due: boolean;
  ctl_due: boolean;

  -- transmit BC queue: messages below bc_avail were written, bc_head is the message at the head
  bc_avail: 0..BC;
  bc_head: 0..BC;
  bc_granted_seen: cred_t;
  bc_consumed: cred_t;

  -- SELECT context
  sel_in: boolean;
  sel_replay: boolean;
  sel_bc: boolean;
  sel_vc: vc_t;
  sel_seq: seq_t;
  sel_len: len_t;
  sel_cnt: len_t;
  sel_pos: pos_t;
  sel_start: addr_t;
  abort_req: boolean;
  ctl_sent: boolean;

  -- READ stage: copied counts first-time words read in the frame
  read_reg: slot_t;
  read_copied: len_t;
  out_reg: slot_t;

  -- CRC accumulated at OUT, counted in data words
  crc_cnt: len_t;

  -- partner
  expected: seq_t;
  granted: array [vc_t] of cred_t;
  committed: array [vc_t] of cred_t;
  delivered: array [vc_t] of pos_t;
  p_in: boolean;
  p_take: boolean;
  p_vc: vc_t;
  p_cnt: len_t;
  p_first: data_t;
  p_bad: boolean;
  p_bc: boolean;
  bc_granted: cred_t;
  bc_committed: cred_t;
  bc_delivered: 0..BC;

-- traffic

function npkt(v: vc_t): 0..PMAX;
begin
  if TRAFFIC = 1 then
    if v = 0 then return 1; end;
    return 0;
  end;
  if v = 0 then return 2; end;
  return 1;
end;

function plen(v: vc_t; p: 0..PMAX): len_t;
begin
  if TRAFFIC = 1 then return 2; end;
  if v = 0 & p = 1 then return 2; end;
  return 1;
end;

function total(v: vc_t): pos_t;
begin
  if TRAFFIC = 1 then
    if v = 0 then return 2; end;
    return 0;
  end;
  if v = 0 then return 3; end;
  return 1;
end;

function cap(v: vc_t): cred_t;
begin
  if v = 0 then return 2; end;
  return 1;
end;

-- arithmetic

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function cdiff(a: cred_t; b: cred_t): cred_t;
begin
  return (a + CRED_MOD - b) % CRED_MOD;
end;

function in_window(s: seq_t): boolean;
begin
  return dist(base, s) < dist(base, next);
end;

function idle_slot(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.kind := IDLE;
  return s;
end;

-- SELECT

function has_credit(v: vc_t): boolean;
var d: cred_t;
begin
  d := cdiff(granted_seen[v], consumed[v]);
  return d >= 1 & d <= CRED_MOD / 2;
end;

-- the first-time frame in progress counts against the window when SELECT owns next
function window_open(): boolean;
begin
  return dist(base, next) < W;
end;

function eligible(v: vc_t): boolean;
begin
  return window_open() & has_credit(v) & avail[v] > rd[v];
end;

function bc_eligible(): boolean;
var d: cred_t;
begin
  d := cdiff(bc_granted_seen, bc_consumed);
  return window_open() & d >= 1 & d <= CRED_MOD / 2 & bc_avail > bc_head;
end;

function frames_waiting(): boolean;
begin
  if replay_seq != next then return true; end;
  if bc_eligible() then return true; end;
  for v: vc_t do
    if eligible(v) then return true; end;
  end;
  return false;
end;

-- stages run as SELECT, READ, OUT so that each reads what the previous cycle left;
-- where two stages update one counter in a cycle both updates are relative
procedure clock();
var
  sel: slot_t;
  rdo: slot_t;
  v: vc_t;
  len: len_t;
  s: seq_t;
begin
  -- SELECT
  sel := idle_slot();
  if sel_in then
    if nack_due then
      sel.kind := NACK;
      nack_due := false;
    elsif abort_req then
      sel.kind := ABORT;
      sel.replay := sel_replay;
      sel.bc := sel_bc;
      sel.vc := sel_vc;
      sel.seq := sel_seq;

      -- a first-time BC frame is withdrawn whole, whatever it has issued
      if !sel_replay & sel_bc & FAULT != 3 then
        next := sel_seq;
      else
        if !sel_replay & sel_cnt = 0 & NEXT_AT_SELECT = 1 then
          next := sel_seq;
        end;
        if !sel_replay & sel_cnt > 0 & FAULT != 1 then
          ft[sel_seq % W].len := sel_cnt;
        end;
      end;
      cover "first-time frame aborted after a word" !sel_replay & !sel_bc & sel_cnt > 0;
      cover "first-time frame rolled back" !sel_replay & !sel_bc & sel_cnt = 0;
      cover "replay aborted" sel_replay;
      cover "BC frame withdrawn after its BC word" BC = 0 | !sel_replay & sel_bc & sel_cnt = 0;
      cover "BC frame withdrawn after one data word" BC = 0 | !sel_replay & sel_bc & sel_cnt = 1;
      cover "BC frame withdrawn after two data words" BC = 0 | !sel_replay & sel_bc & sel_cnt = 2;
      cover "BC frame withdrawn after a control word inside it" BC = 0 | !sel_replay & sel_bc & ctl_sent;
      sel_in := false;
      abort_req := false;
    elsif ctl_due & !ctl_sent then
      sel.kind := CTL;
      ctl_due := false;
      ctl_sent := true;
    elsif sel_cnt < sel_len then
      sel.kind := DATA;
      sel.replay := sel_replay;
      sel.bc := sel_bc;
      sel.vc := sel_vc;
      sel.seq := sel_seq;
      if sel_replay then
        sel.addr := (sel_start + sel_cnt) % RB;
      else
        sel.pos := sel_pos + sel_cnt;
      end;
      sel_cnt := sel_cnt + 1;
    else
      sel.kind := EDF;
      sel.replay := sel_replay;
      sel.bc := sel_bc;
      sel.vc := sel_vc;
      sel.seq := sel_seq;
      sel_in := false;

      -- the message leaves the queue as its EDF is selected
      if !sel_replay & sel_bc & FAULT != 5 then
        bc_head := bc_head + 1;
      end;
    end;
  else
    if nack_due then
      sel.kind := NACK;
      nack_due := false;
    elsif ctl_due & (!ctl_sent | !frames_waiting()) then
      sel.kind := CTL;
      ctl_due := false;
      ctl_sent := frames_waiting();
    elsif replay_seq != next then
      s := replay_seq;
      assert in_window(s) "replay_seq outside the window";
      assert !isundefined(ft[s % W].seq) & ft[s % W].seq = s "replay of a frame table entry not written";
      sel.kind := SDF;
      sel.replay := true;
      sel.bc := ft[s % W].bc;
      sel.vc := ft[s % W].vc;
      sel.seq := s;
      sel.len := ft[s % W].len;
      sel_in := true;
      sel_replay := true;
      sel_bc := ft[s % W].bc;
      sel_vc := ft[s % W].vc;
      sel_seq := s;
      sel_len := ft[s % W].len;
      sel_cnt := 0;
      sel_start := ft[s % W].start;
      undefine sel_pos;
      replay_seq := (s + 1) % SEQ_MOD;
      ctl_sent := false;
      cover "replay of a frame cut by an abort" ft[s % W].len < FMAX & ft[s % W].first + FMAX <= total(ft[s % W].vc);
    elsif bc_eligible() then
      bc_consumed := (bc_consumed + 1) % CRED_MOD;
      sel.kind := SDF;
      sel.replay := false;
      sel.bc := true;
      sel.vc := 0;
      sel.seq := next;
      sel.len := 2;
      sel.pos := bc_head * 2;
      sel_in := true;
      sel_replay := false;
      sel_bc := true;
      sel_vc := 0;
      sel_seq := next;
      sel_len := 2;
      sel_cnt := 0;
      sel_pos := bc_head * 2;
      undefine sel_start;
      next := (next + 1) % SEQ_MOD;
      replay_seq := next;
      ctl_sent := false;
    elsif eligible(rr) | eligible((rr + 1) % VCS) then
      v := rr;
      if !eligible(v) then v := (v + 1) % VCS; end;
      rr := (v + 1) % VCS;
      if avail[v] - rd[v] > FMAX then len := FMAX; else len := avail[v] - rd[v]; end;
      consumed[v] := (consumed[v] + 1) % CRED_MOD;
      sel.kind := SDF;
      sel.replay := false;
      sel.bc := false;
      sel.vc := v;
      sel.seq := next;
      sel.len := len;
      sel.pos := rd[v];
      sel_in := true;
      sel_replay := false;
      sel_bc := false;
      sel_vc := v;
      sel_seq := next;
      sel_len := len;
      sel_cnt := 0;
      sel_pos := rd[v];
      undefine sel_start;
      if NEXT_AT_SELECT = 1 then
        next := (next + 1) % SEQ_MOD;
        replay_seq := next;
      end;
      ctl_sent := false;
    end;
  end;

  -- READ: issue the RAM read, write the frame table, next and the TX VC read pointer
  rdo := read_reg;
  switch read_reg.kind
  case SDF:
    read_copied := 0;
    if !read_reg.replay then
      ft[read_reg.seq % W].bc := read_reg.bc;
      ft[read_reg.seq % W].vc := read_reg.vc;
      ft[read_reg.seq % W].seq := read_reg.seq;
      ft[read_reg.seq % W].start := rb_head;
      ft[read_reg.seq % W].len := read_reg.len;
      ft[read_reg.seq % W].first := read_reg.pos;
    end;
  case DATA:
    if read_reg.replay then
      assert !isundefined(retry[read_reg.addr].pos) "replay read of a word never written";
      rdo.data := retry[read_reg.addr];
      rdo.write := false;
    elsif read_reg.bc then
      assert read_reg.pos / 2 < bc_avail "BC queue read beyond the written messages";
      rdo.data.bc := true;
      rdo.data.vc := 0;
      rdo.data.pos := read_reg.pos;
      rdo.write := true;
      rdo.addr := rb_head;
      rb_head := (rb_head + 1) % RB;
      read_copied := read_copied + 1;
    else
      assert read_reg.pos < avail[read_reg.vc] "TX VC read beyond the written words";
      assert read_reg.pos = rd[read_reg.vc] "TX VC read out of order";
      rdo.data.bc := false;
      rdo.data.vc := read_reg.vc;
      rdo.data.pos := read_reg.pos;
      rdo.write := true;
      rdo.addr := rb_head;
      rb_head := (rb_head + 1) % RB;
      rd[read_reg.vc] := rd[read_reg.vc] + 1;
      read_copied := read_copied + 1;
    end;
  case EDF:
    if !read_reg.replay & NEXT_AT_SELECT = 0 then
      next := (next + 1) % SEQ_MOD;
    end;
    if !read_reg.replay & read_reg.bc & FAULT = 5 then
      bc_head := bc_head + 1;
    end;
    undefine read_copied;
  case ABORT:
    if !read_reg.replay & read_reg.bc & FAULT != 3 then
      if FAULT != 4 then
        bc_consumed := cdiff(bc_consumed, 1);
      end;
      if FAULT != 6 then
        rb_head := (rb_head + RB - read_copied) % RB;
      end;
      undefine ft[read_reg.seq % W];
    elsif !read_reg.replay then
      if read_copied > 0 then
        if FAULT = 1 then
          ft[read_reg.seq % W].len := read_copied;
        end;
        if NEXT_AT_SELECT = 0 then
          next := (next + 1) % SEQ_MOD;
        end;
      elsif read_reg.bc then
        bc_consumed := cdiff(bc_consumed, 1);
        undefine ft[read_reg.seq % W];
      else
        consumed[read_reg.vc] := cdiff(consumed[read_reg.vc], 1);
        undefine ft[read_reg.seq % W];
      end;
    end;
    undefine read_copied;
  else
  end;

  -- OUT: emit, copy first-time data into the retry buffer, accumulate CRC
  if out_reg.kind = DATA & out_reg.write then
    retry[out_reg.addr] := out_reg.data;
  end;

  if !sel_in then
    undefine sel_replay;
    undefine sel_bc;
    undefine sel_vc;
    undefine sel_seq;
    undefine sel_len;
    undefine sel_cnt;
    undefine sel_pos;
    undefine sel_start;
  end;

  out_reg := rdo;
  read_reg := sel;
end;

-- partner receiver: takes the word leaving OUT

procedure partner_take(w: slot_t);
var v: vc_t;
begin
  switch w.kind
  case SDF:
    assert !p_in "SDF inside a frame";
    assert dist(w.seq, expected) <= W "frame numbered ahead of the receiver";
    p_in := true;
    p_take := w.seq = expected;
    p_bc := w.bc;
    p_vc := w.vc;
    p_cnt := 0;
    p_bad := false;
    undefine p_first;
  case DATA:
    assert p_in "DATA outside a frame";
    assert p_cnt < FMAX "frame longer than its limit";
    if p_cnt = 0 then p_first := w.data; end;
    if w.data.bc != p_bc | w.data.vc != p_vc | w.data.pos != p_first.pos + p_cnt then p_bad := true; end;
    p_cnt := p_cnt + 1;
  case EDF:
    assert p_in "EDF outside a frame";
    assert crc_cnt = p_cnt "EDF CRC over other words than the frame";
    cover "duplicate frame reaches the receiver" !p_take;
    assert !p_bc | p_cnt = 2 "BC frame sent with other than two data words";
    if p_take & p_bc then
      assert !p_bad "frame words not consecutive";
      assert p_first.pos = bc_delivered * 2 "BC message lost or sent twice";
      assert cdiff(bc_granted, bc_committed) >= 1 "BC frame committed without BC credit";
      bc_delivered := bc_delivered + 1;
      bc_committed := (bc_committed + 1) % CRED_MOD;
      expected := (expected + 1) % SEQ_MOD;
    elsif p_take then
      v := p_vc;
      assert !p_bad "frame words not consecutive";
      assert p_cnt > 0 "empty frame committed";
      assert p_first.pos = delivered[v] "word lost or sent twice";
      assert cdiff(granted[v], committed[v]) >= 1 "frame committed without credit";
      delivered[v] := delivered[v] + p_cnt;
      committed[v] := (committed[v] + 1) % CRED_MOD;
      expected := (expected + 1) % SEQ_MOD;
    end;
    p_in := false;
  case ABORT:
    assert p_in "ABORT outside a frame";
    p_in := false;
  else
  end;
  if !p_in then
    undefine p_take;
    undefine p_vc;
    undefine p_cnt;
    undefine p_first;
    undefine p_bad;
    undefine p_bc;
  end;
end;

procedure acknowledge(n: seq_t; is_nack: boolean);
var s: seq_t;
begin
  assert dist(base, n) <= dist(base, next) "ACK or NACK outside [base, next]";
  s := base;
  while s != n do
    undefine ft[s % W];
    s := (s + 1) % SEQ_MOD;
  end;
  if dist(base, replay_seq) < dist(base, n) & FAULT != 2 then
    cover "ACK passes replay_seq" !is_nack;
    replay_seq := n;
  end;
  base := n;
  if is_nack then
    replay_seq := n;
    if sel_in then abort_req := true; end;
  end;
end;

startstate
begin
  undefine retry;
  undefine ft;
  for v: vc_t do
    avail[v] := 0;
    rd[v] := 0;
    pkt_in[v] := 0;
    granted_seen[v] := 0;
    consumed[v] := 0;
    granted[v] := 0;
    committed[v] := 0;
    delivered[v] := 0;
  end;
  rb_head := 0;
  base := 0;
  next := 0;
  replay_seq := 0;
  rr := 0;
  nack_due := false;
  ctl_due := false;
  sel_in := false;
  undefine sel_replay;
  undefine sel_bc;
  undefine sel_vc;
  undefine sel_seq;
  undefine sel_len;
  undefine sel_cnt;
  undefine sel_pos;
  undefine sel_start;
  abort_req := false;
  ctl_sent := false;
  read_reg := idle_slot();
  undefine read_copied;
  out_reg := idle_slot();
  crc_cnt := 0;
  expected := 0;
  p_in := false;
  undefine p_take;
  undefine p_vc;
  undefine p_cnt;
  undefine p_first;
  undefine p_bad;
  undefine p_bc;
  bc_avail := 0;
  bc_head := 0;
  bc_granted_seen := 0;
  bc_consumed := 0;
  bc_granted := 0;
  bc_committed := 0;
  bc_delivered := 0;
end;

-- one clock with the multi-lane layer ready; a stalled clock changes nothing

rule "clock"
  !(read_reg.kind = IDLE & out_reg.kind = IDLE & !sel_in & !nack_due & !ctl_due
    & replay_seq = next & !eligible(0) & !eligible(1) & !bc_eligible())
==>
var w: slot_t;
begin
  w := out_reg;
  if w.kind = SDF then
    crc_cnt := 0;
  elsif w.kind = DATA then
    crc_cnt := crc_cnt + 1;
  end;
  partner_take(w);
  if w.kind = EDF | w.kind = ABORT then crc_cnt := 0; end;
  clock();
end;

-- updates from the receive side, at any cycle

ruleset n: seq_t do
  rule "ACK arrives"
    n != base & dist(base, n) <= dist(base, expected)
  ==>
  begin
    acknowledge(n, false);
  end;

  rule "NACK arrives"
    dist(base, n) <= dist(base, expected)
  ==>
  begin
    acknowledge(n, true);
  end;
end;

-- with broadcast the timer also aborts the frame in progress, as a NACK does
rule "retry timer"
  base != next
==>
begin
  replay_seq := base;
  if sel_in & BC > 0 then abort_req := true; end;
end;

rule "crossbar writes a BC message"
  bc_avail < BC
==>
begin
  bc_avail := bc_avail + 1;
end;

rule "partner frees a BC credit"
  cdiff(bc_granted, bc_committed) < BC_CAP & bc_delivered + cdiff(bc_granted, bc_committed) < BC
==>
begin
  bc_granted := (bc_granted + 1) % CRED_MOD;
end;

rule "BC FCT arrives"
  bc_granted_seen != bc_granted
==>
begin
  bc_granted_seen := bc_granted;
end;

ruleset v: vc_t do
  rule "partner frees a credit"
    cdiff(granted[v], committed[v]) < cap(v) & delivered[v] < total(v)
  ==>
  begin
    granted[v] := (granted[v] + 1) % CRED_MOD;
  end;

  rule "FCT arrives"
    granted_seen[v] != granted[v]
  ==>
  begin
    granted_seen[v] := granted[v];
  end;

  rule "crossbar writes a packet"
    pkt_in[v] < npkt(v)
  ==>
  begin
    avail[v] := avail[v] + plen(v, pkt_in[v]);
    pkt_in[v] := pkt_in[v] + 1;
  end;
end;

rule "own receiver wants a NACK"
  !nack_due
==>
begin
  nack_due := true;
end;

rule "own receiver wants an ACK or FCT"
  !ctl_due
==>
begin
  ctl_due := true;
end;

-- properties

invariant "window never exceeded"
  dist(base, next) <= W & dist(base, replay_seq) <= dist(base, next);

invariant "credit never over-consumed"
  forall v: vc_t do
    cdiff(granted[v], consumed[v]) <= cap(v)
    & cdiff(granted_seen[v], consumed[v]) <= cap(v)
  end;

invariant "BC credit never over-consumed"
  cdiff(bc_granted, bc_consumed) <= BC_CAP & cdiff(bc_granted_seen, bc_consumed) <= BC_CAP;

function first_time_in_flight(q: seq_t): boolean;
begin
  if sel_in & !sel_replay & sel_seq = q then return true; end;
  if read_reg.kind != IDLE & read_reg.kind != CTL & read_reg.kind != NACK then
    if !read_reg.replay & read_reg.seq = q then return true; end;
  end;
  if out_reg.kind != IDLE & out_reg.kind != CTL & out_reg.kind != NACK then
    if !out_reg.replay & out_reg.seq = q then return true; end;
  end;
  return false;
end;

invariant "frame table length equals the words held for it"
  forall i: 0..W-1 do
    isundefined(ft[i].seq) | !in_window(ft[i].seq) | first_time_in_flight(ft[i].seq) |
    (ft[i].len >= 1 &
     forall j: 0..FMAX-1 do
       j >= ft[i].len |
       (!isundefined(retry[(ft[i].start + j) % RB].pos)
        & retry[(ft[i].start + j) % RB].bc = ft[i].bc
        & retry[(ft[i].start + j) % RB].vc = ft[i].vc
        & retry[(ft[i].start + j) % RB].pos = ft[i].first + j)
     end)
  end;

invariant "every frame in the window has its table entry"
  forall q: seq_t do
    !in_window(q) | first_time_in_flight(q) | (!isundefined(ft[q % W].seq) & ft[q % W].seq = q)
  end;

cover "window full" dist(base, next) = W & avail[0] + avail[1] > rd[0] + rd[1];
cover "waiting for credit" dist(base, next) < W & avail[0] > rd[0] & !has_credit(0);

liveness "every word delivered"
  delivered[0] = total(0) & delivered[1] = total(1) & bc_delivered = BC & base = next;
