const
  W: 2;
  SEQ_MOD: 4;
  FMAX: 2;
  CH: 2;
  CRED_MOD: 4;
  SESSION_MOD: 4;
  VCS: 2;
  PMAX: 2;
  TMAX: 3;
  RXCAP_MAX: 4;

  -- fault budgets: lost, corrupted words and lane map switches, and link-layer resets
  FAULTS: 1;
  RESETS: 0;
  CORRUPT: true;

  -- LINK_RESET repeat also while an own request is in flight
  REPEAT_ANY_TIME: false;

  -- packets (words each): 0 end 0 sends (1, 2) on VC 0 and (1) on VC 1, 1 end 0 sends (1, 2) on VC 0,
  -- 2 end 0 sends (2) and end 1 sends (1), both on VC 0, 3 end 0 sends (1) on each VC,
  -- 4 end 0 sends (1) on VC 0
  TRAFFIC: 0;

  -- broadcast messages that end 0 sends, of two data words each, and the size of the receive BC queue
  BC: 0;
  BC_QUEUE: 1;

  -- the EDF's CRC covers the SDF (VC and sequence number) as well as the data words
  CRC_COVERS_SDF: true;

  -- stored-word upset in the retry buffer: 0 none, 1 CRC rebuilt on replay, 2 CRC kept from the first send
  UPSET_MODE: 0;

  -- lane changes as ALIGN rounds: the receiver resynchronises until a whole round, the
  -- transmitter repeats its change round until the partner reports the new epoch
  ROUNDS: false;
  EPOCH_MOD: 4;

  -- with rounds, FAULTS counts lane changes, and ALIGN words may be lost on their own budget
  ALIGN_LOSSES: 0;

  -- NACK(E) again when the partner first reports the new transmit epoch
  NACK_AT_REPORT: true;

  -- that NACK is marked, and a transmitter ignores a marked NACK(n) once it has
  -- selected SDF n since its last resend request
  MARKED_NACK: true;

  -- retry timer; with rounds and no other word fault, every recovery must come from NACKs
  RETRY_TIMER: true;

  -- with rounds, data words of frame E that may be turned into erroneous words when the
  -- receiver had a NACK outstanding at the frame's SDF, and whether the SDF may be hit as well
  CORRUPT_RESEND: 0;
  RESEND_HIT_SDF: false;

  -- the outstanding NACK also ends when an SDF numbered E arrives, not only at the commit
  -- of frame E as in the earlier rule
  OUTSTANDING_ENDS_AT_SDF: true;

  -- a marked NACK makes a NACK outstanding, as an unmarked one does (the earlier rule)
  MARKED_NACK_OUTSTANDING: false;

  -- proposed: an erroneous word while a NACK is outstanding makes NACK(E) due again, unmarked,
  -- unless an unmarked NACK left less than a round trip before (the hold-off)
  NACK_AGAIN: false;

  -- hits of CORRUPT_RESEND may fall on any word that reaches a receiver with a NACK outstanding
  HIT_ANY_WORD: false;

  -- studied and not proposed: an EDF_ABORT also ends the outstanding NACK
  OUTSTANDING_ENDS_AT_ABORT: false;

  -- planted fault: 0 none, 1 duplicate answered by NACK, 2 one-step LINK_RESET, 3 session ignored,
  -- 4 replay pointer left behind by ACK, 5 RX tail kept on clearing, 6 new frame without credit,
  -- 7 repeat NACK sent at the own map change, 8 repeat NACK only when none is outstanding,
  -- 9 any NACK(n) ignored while resending n, 10 any NACK(n) ignored once SDF n was selected,
  -- 11 a NACK due for another reason keeps the mark of the report,
  -- 12 the outstanding NACK ends at an SDF numbered E + 1 instead of E,
  -- 13 the NACK sent again is marked, 14 the hold-off lasts until the outstanding NACK ends,
  -- 15 the hold-off starts at the NACK sent again and ends at the next SDF, EDF or EDF_ABORT,
  -- 16 a BC frame is cut on abort as a data frame is, 17 withdrawal keeps the BC credit consumed,
  -- 18 as 16, and the receiver commits a BC frame of any length, 19 a BC frame starts without
  -- a BC credit, 20 no BC FCT refresh
  FAULT: 0;

type
  end_t: 0..1;
  vc_t: 0..VCS-1;
  seq_t: 0..SEQ_MOD-1;
  pos_t: 0..TMAX;
  pkt_t: 0..PMAX;
  len_t: 0..FMAX;
  cred_t: 0..CRED_MOD-1;
  session_t: 0..SESSION_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  step_t: enum { S0, S1, DONE };
  peer_t: enum { UNKNOWN, P0, P1 };
  kind_t: enum { SDF, BCW, DATA, EDF, ABORT, ACK, NACK, FCT, LR, ERR, ALIGN };
  rxkind_t: enum { RX_NEW, RX_DUP, RX_DROP };
  choice_t: enum { C_NONE, C_ALIGN, C_LR_REQ, C_LR_ANS, C_NACK, C_ABORT, C_CTL, C_DATA, C_EDF, C_REPLAY,
                   C_NEW_BC, C_NEW };
  bcn_t: 0..BC;

  word_t: record
    kind: kind_t;
    bc: boolean;
    vc: vc_t;
    seq: seq_t;
    pos: pos_t;
    len: len_t;
    upset: boolean;
    count: cred_t;
    step: 0..1;
    answer: boolean;
    session: session_t;
    epoch: epoch_t;
    ack: epoch_t;
    repeat: boolean;
  end;

  chan_t: record
    n: 0..CH;
    w: array [0..CH-1] of word_t;
  end;

  entry_t: record
    bc: boolean;
    vc: vc_t;
    first: pos_t;
    len: len_t;
    upset: array [0..FMAX-1] of boolean;
    -- with rounds: SDF selected since the last resend request
    picked: boolean;
  end;

  rxbuf_t: record
    n: 0..RXCAP_MAX;
    w: array [0..RXCAP_MAX-1] of pos_t;
  end;

  node_t: record
    own: step_t;
    peer: peer_t;
    session: session_t;
    lr_req: boolean;
    lr_ans: array [0..1] of boolean;
    ans_session: array [0..1] of session_t;

    base: seq_t;
    next: seq_t;
    replay: seq_t;
    ft: array [0..W-1] of entry_t;
    tx_in: boolean;
    tx_replay: boolean;
    tx_bc: boolean;
    tx_abort: boolean;
    tx_upset: boolean;
    tx_seq: seq_t;
    tx_vc: vc_t;
    tx_first: pos_t;
    tx_len: len_t;
    tx_sent: len_t;
    ctl_sent: boolean;
    granted_seen: array [vc_t] of cred_t;
    consumed: array [vc_t] of cred_t;
    rd: array [vc_t] of pos_t;
    rr: vc_t;

    -- transmit BC queue: bc_rd is the message at its head; BC credits as a ninth class
    bc_rd: bcn_t;
    bc_granted_seen: cred_t;
    bc_consumed: cred_t;

    expected: seq_t;
    waiting: boolean;
    rx_in: boolean;
    rx_kind: rxkind_t;
    rx_bc: boolean;
    rx_vc: vc_t;
    rx_seq: seq_t;
    rx_first: pos_t;
    rx_data_vc: vc_t;
    rx_cnt: len_t;
    rx_bad: boolean;
    rx_upset: boolean;
    -- checker only: a NACK was outstanding at the SDF of the frame in progress
    rx_after_nack: boolean;
    ack_due: boolean;
    nack_due: boolean;
    fct_due: array [vc_t] of boolean;
    granted: array [vc_t] of cred_t;
    committed: array [vc_t] of cred_t;
    rxbuf: array [vc_t] of rxbuf_t;
    bc_granted: cred_t;
    bc_committed: cred_t;
    bc_fct_due: boolean;
    bc_held: 0..BC_QUEUE;
    -- checker only: the next message that the receive BC queue must commit
    bc_commit_next: bcn_t;

    -- multi-lane layer
    tx_epoch: epoch_t;
    repeating: boolean;
    round_due: boolean;
    rx_epoch: epoch_t;
    resync: boolean;

    -- checker only: next packet the sink may take, and packets below may_lose that a reset may drop
    sink_next: array [vc_t] of pkt_t;
    may_lose: array [vc_t] of pkt_t;

    -- checker only: the NACK due is the one of the report, and a partner's NACK was discarded
    -- while resynchronising with none taken since
    nack_repeat: boolean;
    nack_dropped: boolean;

    -- hold-off of NACK_AGAIN after an unmarked NACK left; checker only: words up to and
    -- including that NACK not yet taken by the partner, then the partner's words sent before
    -- it took the NACK that have not arrived
    nack_hold: boolean;
    hold_ahead: 0..CH;
    hold_behind: 0..CH;
  end;

var
  node: array [end_t] of node_t;
  chan: array [end_t] of chan_t;
  faults: 0..FAULTS;
  losses: 0..ALIGN_LOSSES;
  resets: 0..RESETS;
  resend_hits: 0..CORRUPT_RESEND;

-- traffic per end and VC

function npkt(e: end_t; v: vc_t): pkt_t;
begin
  if TRAFFIC = 4 then
    if e = 0 & v = 0 then return 1; end;
    return 0;
  end;
  if e = 0 & v = 0 & TRAFFIC < 2 then return 2; end;
  if e = 0 & TRAFFIC = 3 then return 1; end;
  if e = 0 & v = 1 & TRAFFIC = 0 then return 1; end;
  if v = 0 & TRAFFIC = 2 then return 1; end;
  return 0;
end;

function plen(e: end_t; v: vc_t; p: pkt_t): len_t;
begin
  if e = 0 & v = 0 & p = 1 & TRAFFIC < 2 then return 2; end;
  if e = 0 & TRAFFIC = 2 then return 2; end;
  return 1;
end;

function pkt_first(e: end_t; v: vc_t; p: pkt_t): pos_t;
var s: 0..TMAX;
begin
  s := 0;
  for q := 0 to PMAX - 1 do
    if q < p then s := s + plen(e, v, q); end;
  end;
  return s;
end;

function total(e: end_t; v: vc_t): pos_t;
begin
  return pkt_first(e, v, npkt(e, v));
end;

function pkt_of(e: end_t; v: vc_t; pos: pos_t): pkt_t;
var p: pkt_t;
begin
  p := 0;
  while p < npkt(e, v) & pkt_first(e, v, p + 1) <= pos do p := p + 1; end;
  return p;
end;

function rxcap(e: end_t; v: vc_t): 0..RXCAP_MAX;
begin
  if npkt(1 - e, v) = 0 then return 0; end;
  if v = 0 then return 4; end;
  return 2;
end;

function nbc(e: end_t): bcn_t;
begin
  if e = 0 then return BC; end;
  return 0;
end;

-- sequence and credit arithmetic

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function cdiff(a: cred_t; b: cred_t): cred_t;
begin
  return (a + CRED_MOD - b) % CRED_MOD;
end;

function is_up(e: end_t): boolean;
begin
  if FAULT = 2 then return node[e].own = DONE; end;
  return node[e].own = DONE & node[e].peer != P0;
end;

-- channel

function mkword(k: kind_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := k;
  return w;
end;

procedure push(e: end_t; w: word_t);
begin
  assert chan[e].n < CH "channel overflow";
  chan[e].w[chan[e].n] := w;
  chan[e].n := chan[e].n + 1;
end;

procedure end_hold(e: end_t);
begin
  node[e].nack_hold := false;
  node[e].hold_ahead := 0;
  node[e].hold_behind := 0;
end;

-- A fixed hold-off no longer than the shortest round trip ends by the time the first word
-- that the partner sent after taking the NACK arrives. The fence below marks that word.
procedure hold_step(c: end_t);
begin
  alias s: node[c] do
    if s.hold_ahead > 0 then
      s.hold_ahead := s.hold_ahead - 1;
      if s.hold_ahead = 0 then
        s.hold_behind := chan[1 - c].n;
        if s.hold_behind = 0 & FAULT != 14 then end_hold(c); end;
      end;
    end;
  end;
  alias r: node[1 - c] do
    if r.nack_hold & r.hold_ahead = 0 & r.hold_behind > 0 then
      r.hold_behind := r.hold_behind - 1;
      if r.hold_behind = 0 & FAULT != 14 then end_hold(1 - c); end;
    end;
  end;
end;

procedure pop(e: end_t);
begin
  for i := 0 to CH - 2 do
    if i + 1 < chan[e].n then
      chan[e].w[i] := chan[e].w[i + 1];
    end;
  end;
  undefine chan[e].w[chan[e].n - 1];
  chan[e].n := chan[e].n - 1;
  if NACK_AGAIN & FAULT != 15 then hold_step(e); end;
end;

-- transmitter

function request_in_flight(e: end_t): boolean;
begin
  for i := 0 to CH - 1 do
    if i < chan[e].n & chan[e].w[i].kind = LR then
      if !chan[e].w[i].answer then return true; end;
    end;
  end;
  return false;
end;

function fct_in_flight(e: end_t; v: vc_t): boolean;
begin
  for i := 0 to CH - 1 do
    if i < chan[e].n & chan[e].w[i].kind = FCT then
      if isundefined(chan[e].w[i].bc) then
        if chan[e].w[i].vc = v then return true; end;
      end;
    end;
  end;
  return false;
end;

function align_in_flight(e: end_t): boolean;
begin
  for i := 0 to CH - 1 do
    if i < chan[e].n & chan[e].w[i].kind = ALIGN then return true; end;
  end;
  return false;
end;

function credit(e: end_t; v: vc_t): boolean;
var d: cred_t;
begin
  d := cdiff(node[e].granted_seen[v], node[e].consumed[v]);
  return d >= 1 & d <= CRED_MOD / 2;
end;

function bc_fct_in_flight(e: end_t): boolean;
begin
  for i := 0 to CH - 1 do
    if i < chan[e].n & chan[e].w[i].kind = FCT then
      if !isundefined(chan[e].w[i].bc) then return true; end;
    end;
  end;
  return false;
end;

function bc_eligible(e: end_t): boolean;
var d: cred_t;
begin
  d := cdiff(node[e].bc_granted_seen, node[e].bc_consumed);
  return is_up(e) & !node[e].tx_in & node[e].replay = node[e].next
       & dist(node[e].base, node[e].next) < W
       & (d >= 1 & d <= CRED_MOD / 2 | FAULT = 19) & node[e].bc_rd < nbc(e);
end;

function eligible(e: end_t; v: vc_t): boolean;
begin
  return is_up(e) & !node[e].tx_in & node[e].replay = node[e].next
       & dist(node[e].base, node[e].next) < W
       & (credit(e, v) | FAULT = 6) & node[e].rd[v] < total(e, v);
end;

function frames_waiting(e: end_t): boolean;
begin
  if node[e].tx_in | node[e].replay != node[e].next then return true; end;
  if bc_eligible(e) then return true; end;
  for v: vc_t do
    if eligible(e, v) then return true; end;
  end;
  return false;
end;

function ctl_due(e: end_t): boolean;
begin
  if node[e].ack_due | node[e].bc_fct_due then return true; end;
  for v: vc_t do
    if node[e].fct_due[v] then return true; end;
  end;
  return false;
end;

function choice(e: end_t): choice_t;
begin
  alias n: node[e] do
    if n.round_due then return C_ALIGN; end;
    if n.lr_req then return C_LR_REQ; end;
    if n.lr_ans[0] | n.lr_ans[1] then return C_LR_ANS; end;
    if !is_up(e) then return C_NONE; end;
    if n.nack_due then return C_NACK; end;
    if n.tx_in & n.tx_abort then return C_ABORT; end;
    if ctl_due(e) & (!n.ctl_sent | !frames_waiting(e)) then return C_CTL; end;
    if n.tx_in then
      if n.tx_sent < n.tx_len then return C_DATA; end;
      return C_EDF;
    end;
    if n.replay != n.next then return C_REPLAY; end;
    if bc_eligible(e) then return C_NEW_BC; end;
    for v: vc_t do
      if eligible(e, v) then return C_NEW; end;
    end;
    return C_NONE;
  end;
end;

function in_window(e: end_t; s: seq_t): boolean;
begin
  return dist(node[e].base, s) < dist(node[e].base, node[e].next);
end;

-- SDF s selected since the last resend request, s in the window or in progress
function picked(e: end_t; s: seq_t): boolean;
begin
  alias n: node[e] do
    if !(in_window(e, s) | n.tx_in & n.tx_seq = s) then return false; end;
    return n.ft[s % W].picked;
  end;
end;

procedure resend_request(e: end_t);
begin
  if ROUNDS then
    for i := 0 to W - 1 do
      if !isundefined(node[e].ft[i].picked) then node[e].ft[i].picked := false; end;
    end;
  end;
end;

function ignored(e: end_t; w: word_t): boolean;
begin
  alias n: node[e] do
    if !ROUNDS then return false; end;
    if FAULT = 9 then return n.tx_in & n.tx_replay & n.tx_seq = w.seq; end;
    if FAULT = 10 then return picked(e, w.seq); end;
    return MARKED_NACK & w.repeat & picked(e, w.seq);
  end;
end;

procedure end_frame(e: end_t);
begin
  alias n: node[e] do
    if n.tx_in & n.tx_replay & !in_window(e, n.tx_seq) then
      undefine n.ft[n.tx_seq % W];
    end;
    n.tx_in := false;
    n.tx_abort := false;
    n.tx_upset := false;
    undefine n.tx_replay;
    undefine n.tx_bc;
    undefine n.tx_seq;
    undefine n.tx_vc;
    undefine n.tx_first;
    undefine n.tx_len;
    undefine n.tx_sent;
  end;
end;

procedure advance(e: end_t; a: seq_t);
var s: seq_t;
begin
  alias n: node[e] do
    s := n.base;
    while s != a do
      if !(n.tx_in & n.tx_replay & n.tx_seq = s) then
        undefine n.ft[s % W];
      end;
      s := (s + 1) % SEQ_MOD;
    end;
    if dist(n.base, n.replay) < dist(n.base, a) & FAULT != 4 then
      n.replay := a;
    end;
    n.base := a;
  end;
end;

-- receiver

procedure issue_credits(e: end_t; v: vc_t);
begin
  alias n: node[e] do
    while n.rxbuf[v].n + FMAX * cdiff(n.granted[v], n.committed[v]) + FMAX <= rxcap(e, v) do
      n.granted[v] := (n.granted[v] + 1) % CRED_MOD;
      n.fct_due[v] := true;
    end;
  end;
end;

procedure issue_bc_credits(e: end_t);
begin
  alias n: node[e] do
    if nbc(1 - e) > 0 then
      while n.bc_held + cdiff(n.bc_granted, n.bc_committed) < BC_QUEUE do
        n.bc_granted := (n.bc_granted + 1) % CRED_MOD;
        n.bc_fct_due := true;
      end;
    end;
  end;
end;

procedure drop_frame(e: end_t);
begin
  alias n: node[e] do
    n.rx_in := false;
    undefine n.rx_kind;
    undefine n.rx_bc;
    undefine n.rx_vc;
    undefine n.rx_seq;
    undefine n.rx_first;
    undefine n.rx_data_vc;
    undefine n.rx_cnt;
    undefine n.rx_bad;
    undefine n.rx_upset;
    undefine n.rx_after_nack;
  end;
end;

procedure nack_once(e: end_t);
begin
  alias n: node[e] do
    drop_frame(e);
    if !n.waiting then
      n.nack_due := true;
      n.waiting := true;
      if FAULT != 11 then n.nack_repeat := false; end;
    end;
  end;
end;

procedure commit_bc(e: end_t);
begin
  alias n: node[e] do
    assert cdiff(n.bc_granted, n.bc_committed) >= 1 "BC frame committed without BC credit";
    assert n.bc_held < BC_QUEUE "receive BC queue overflow";
    assert !n.rx_upset "upset retry word committed";
    assert n.rx_cnt = 2 "BC message committed with other than two data words";
    assert n.rx_first = 2 * n.bc_commit_next "BC message lost, duplicated or reordered";
    n.bc_commit_next := n.bc_commit_next + 1;
    n.bc_held := n.bc_held + 1;
    n.bc_committed := (n.bc_committed + 1) % CRED_MOD;
    n.expected := (n.expected + 1) % SEQ_MOD;
    n.waiting := false;
    end_hold(e);
    n.ack_due := true;
    issue_bc_credits(e);
  end;
end;

procedure commit(e: end_t);
var v: vc_t;
begin
  alias n: node[e] do
    v := n.rx_vc;
    assert cdiff(n.granted[v], n.committed[v]) >= 1 "frame committed without credit";
    assert n.rxbuf[v].n + n.rx_cnt <= rxcap(e, v) "RX VC buffer overflow";
    assert !n.rx_upset "upset retry word committed";
    assert CRC_COVERS_SDF | n.rx_data_vc = v "words of one VC committed to another";
    for i := 0 to FMAX - 1 do
      if i < n.rx_cnt then
        n.rxbuf[v].w[n.rxbuf[v].n] := n.rx_first + i;
        n.rxbuf[v].n := n.rxbuf[v].n + 1;
      end;
    end;
    n.committed[v] := (n.committed[v] + 1) % CRED_MOD;
    n.expected := (n.expected + 1) % SEQ_MOD;
    n.waiting := false;
    end_hold(e);
    n.ack_due := true;
    issue_credits(e, v);
  end;
end;

-- clearing

procedure clear_link(e: end_t);
var p: pkt_t; keep: 0..RXCAP_MAX; k: 0..RXCAP_MAX + FMAX;
begin
  alias n: node[e] do
    n.base := 0;
    n.next := 0;
    n.replay := 0;
    undefine n.ft;
    end_frame(e);
    n.ctl_sent := false;
    for v: vc_t do
      n.granted_seen[v] := 0;
      n.consumed[v] := 0;
      p := pkt_of(e, v, n.rd[v]);
      if n.rd[v] < total(e, v) & n.rd[v] != pkt_first(e, v, p) then
        p := p + 1;
        n.rd[v] := pkt_first(e, v, p);
      end;
      if node[1 - e].may_lose[v] < p then
        node[1 - e].may_lose[v] := p;
      end;
    end;

    n.expected := 0;
    n.waiting := false;
    end_hold(e);
    drop_frame(e);
    n.ack_due := false;
    n.nack_due := false;
    if ROUNDS then
      n.nack_repeat := false;
      n.nack_dropped := false;
      node[1 - e].nack_dropped := false;
    end;
    for v: vc_t do
      keep := 0;
      k := 0;
      while k < n.rxbuf[v].n do
        p := pkt_of(1 - e, v, n.rxbuf[v].w[k]);
        assert n.rxbuf[v].w[k] = pkt_first(1 - e, v, p) "RX VC buffer out of packet step";
        k := k + plen(1 - e, v, p);
        if k <= n.rxbuf[v].n then keep := k; end;
      end;
      if FAULT = 5 then keep := n.rxbuf[v].n; end;
      for i := 0 to RXCAP_MAX - 1 do
        if i >= keep then undefine n.rxbuf[v].w[i]; end;
      end;
      n.rxbuf[v].n := keep;
      n.fct_due[v] := false;
      n.granted[v] := 0;
      n.committed[v] := 0;
      issue_credits(e, v);
    end;
    n.bc_granted_seen := 0;
    n.bc_consumed := 0;
    n.bc_fct_due := false;
    n.bc_granted := 0;
    n.bc_committed := 0;
    issue_bc_credits(e);
  end;
end;

procedure reset_end(e: end_t);
begin
  clear_link(e);
  node[e].own := S0;
  node[e].peer := UNKNOWN;
  node[e].session := (node[e].session + 1) % SESSION_MOD;
  node[e].lr_req := true;
  for s := 0 to 1 do
    node[e].lr_ans[s] := false;
    undefine node[e].ans_session[s];
  end;
end;

-- multi-lane layer

-- the receive map switched: discard the frame in progress, NACK(E) at once and resend from base
procedure map_switch(e: end_t);
begin
  nack_once(e);
  node[e].nack_due := true;
  node[e].waiting := true;
  if FAULT != 11 then node[e].nack_repeat := false; end;
  resend_request(e);

  -- the partner's NACK may have gone with the lost words, so resend as on NACK(base)
  node[e].replay := node[e].base;
  if node[e].tx_in then node[e].tx_abort := true; end;
end;

-- a lane of the map left ACTIVE: the receiver resynchronises, the transmitter starts a change round
procedure lane_change(e: end_t);
begin
  alias n: node[e] do
    n.resync := true;
    n.tx_epoch := (n.tx_epoch + 1) % EPOCH_MOD;
    n.repeating := true;
    n.round_due := true;
    if FAULT = 7 & is_up(e) then
      n.nack_due := true;
      n.waiting := true;
      n.nack_repeat := true;
    end;
  end;
end;

procedure receive_round(e: end_t; w: word_t);
begin
  alias n: node[e] do
    if w.epoch != n.rx_epoch then
      n.rx_epoch := w.epoch;
      n.round_due := true;
      if is_up(e) then map_switch(e); end;
    end;
    n.resync := false;

    -- first report of the own transmit epoch
    if n.repeating & w.ack = n.tx_epoch then
      n.repeating := false;
      if is_up(e) & NACK_AT_REPORT & FAULT != 7 & (FAULT != 8 | !n.waiting) then
        -- a NACK already due for another reason goes out unmarked
        n.nack_repeat := !n.nack_due | n.nack_repeat | FAULT = 11;
        n.nack_due := true;
        if MARKED_NACK_OUTSTANDING | !n.nack_repeat then n.waiting := true; end;
      end;
      assert !(is_up(e) & is_up(1 - e) & node[1 - e].nack_dropped & !node[1 - e].resync) | n.nack_due
        "NACK discarded in resynchronisation not sent again";
    end;
  end;
end;

-- word received at end e

procedure receive(e: end_t; w: word_t);
var d: seq_t; outstanding: boolean;
begin
  alias n: node[e] do
    if w.kind = ALIGN then
      receive_round(e, w);
      return;
    end;

    -- a resynchronising receiver discards every word up to a whole round
    if n.resync then
      if w.kind = NACK then
        if w.repeat & w.epoch != n.rx_epoch then
          error "NACK of the report discarded by a receiver not yet switched";
        end;
        n.nack_dropped := true;
      end;
      return;
    end;

    if w.kind = LR then
      if w.answer & w.session != n.session & FAULT != 3 then
        return;
      end;
      if w.answer then
        if n.own = S0 & w.step = 0 then
          if FAULT = 2 then
            n.own := DONE;
            n.lr_req := false;
          else
            n.own := S1;
            n.lr_req := true;
          end;
        elsif n.own = S1 & w.step = 1 then
          n.own := DONE;
          n.lr_req := false;
        end;
      else
        n.lr_ans[w.step] := true;
        n.ans_session[w.step] := w.session;
        if w.step = 0 then
          clear_link(e);
          n.peer := P0;
        else
          n.peer := P1;
        end;
      end;
      return;
    end;

    -- a word that arrives while the end is not up is dropped
    if !is_up(e) then return; end;

    switch w.kind
    case ACK:
      if dist(n.base, w.seq) > dist(n.base, n.next) then
        error "ACK outside [base, next]";
      end;
      advance(e, w.seq);

    case NACK:
      if dist(n.base, w.seq) > dist(n.base, n.next) then
        error "NACK outside [base, next]";
      end;
      if ignored(e, w) then
        advance(e, w.seq);
      else
        advance(e, w.seq);
        n.replay := w.seq;
        if n.tx_in then n.tx_abort := true; end;
        resend_request(e);
      end;
      if ROUNDS then n.nack_dropped := false; end;

    case FCT:
      if !isundefined(w.bc) then
        d := cdiff(w.count, n.bc_granted_seen);
        if d > CRED_MOD / 2 then
          error "BC FCT older than the count held";
        end;
        n.bc_granted_seen := w.count;
      else
        d := cdiff(w.count, n.granted_seen[w.vc]);
        if d > CRED_MOD / 2 then
          error "FCT older than granted_seen";
        end;
        n.granted_seen[w.vc] := w.count;
      end;

    case SDF, BCW:
      outstanding := n.waiting;
      if FAULT = 15 then end_hold(e); end;
      if n.rx_in then nack_once(e); end;
      n.rx_in := true;
      n.rx_bc := w.kind = BCW;
      n.rx_vc := w.vc;
      n.rx_seq := w.seq;
      n.rx_cnt := 0;
      n.rx_bad := false;
      n.rx_upset := false;
      if CORRUPT_RESEND > 0 then n.rx_after_nack := n.waiting; end;
      -- The SDF ends only a NACK that was outstanding before it. The NACK that an SDF inside
      -- a frame makes stays outstanding, as the receiver sets it in preference to the end.
      if OUTSTANDING_ENDS_AT_SDF & outstanding then
        if FAULT = 12 & dist(n.expected, w.seq) = 1 | FAULT != 12 & w.seq = n.expected then
          n.waiting := false;
          end_hold(e);
        end;
      end;
      d := dist(w.seq, n.expected);
      cover "duplicate frame arrives" d >= 1 & d <= W;
      if d = 0 then
        n.rx_kind := RX_NEW;
        if w.kind = BCW & cdiff(n.bc_granted, n.bc_committed) = 0 then
          error "BC word numbered E without a BC credit outstanding";
        end;
      elsif d <= W & FAULT != 1 then
        n.rx_kind := RX_DUP;
        n.ack_due := true;
      else
        n.rx_kind := RX_DROP;
        if !n.waiting then
          n.nack_due := true;
          n.waiting := true;
          if FAULT != 11 then n.nack_repeat := false; end;
        end;
      end;

    case DATA:
      if !n.rx_in then
        nack_once(e);
      elsif n.rx_kind = RX_NEW then
        if n.rx_cnt = FMAX then
          nack_once(e);
        else
          if n.rx_cnt = 0 then
            n.rx_first := w.pos;
            if !CRC_COVERS_SDF then n.rx_data_vc := w.vc; end;
          elsif w.pos != n.rx_first + n.rx_cnt then
            n.rx_bad := true;
          end;
          if CRC_COVERS_SDF & w.vc != n.rx_vc | !CRC_COVERS_SDF & w.vc != n.rx_data_vc then
            n.rx_bad := true;
          end;
          if BC > 0 & w.bc != n.rx_bc then n.rx_bad := true; end;
          n.rx_upset := n.rx_upset | w.upset;
          n.rx_cnt := n.rx_cnt + 1;
        end;
      end;

    case EDF:
      if FAULT = 15 then end_hold(e); end;
      if !n.rx_in then
        nack_once(e);
      elsif n.rx_kind = RX_NEW then
        if n.rx_bc then
          -- framing: a BC frame has exactly two data words
          if !n.rx_bad & n.rx_cnt = w.len & (n.rx_cnt = 2 | FAULT = 18 & n.rx_cnt > 0)
             & n.rx_first = w.pos & n.rx_upset = w.upset & w.bc & n.rx_seq = w.seq then
            commit_bc(e);
            drop_frame(e);
          else
            nack_once(e);
          end;
        elsif !n.rx_bad & n.rx_cnt = w.len & n.rx_cnt > 0 & n.rx_first = w.pos & n.rx_upset = w.upset
           & (BC = 0 | !w.bc)
           & (CRC_COVERS_SDF & n.rx_vc = w.vc & n.rx_seq = w.seq | !CRC_COVERS_SDF & n.rx_data_vc = w.vc) then
          commit(e);
          drop_frame(e);
        else
          nack_once(e);
        end;
      else
        drop_frame(e);
      end;

    case ABORT:
      if FAULT = 15 then end_hold(e); end;
      if n.rx_in then drop_frame(e); end;
      if OUTSTANDING_ENDS_AT_ABORT then end_hold(e); n.waiting := false; end;

    case ERR:
      if n.rx_in then n.rx_bad := true; end;

      -- The SDF of a resend may be the word that was hit, and nothing after it would make a
      -- NACK while this one is outstanding. Sending it again unmarked makes the transmitter
      -- restart from E even when it has selected SDF E since its last resend request.
      if NACK_AGAIN & n.waiting & !n.nack_hold then
        if FAULT = 13 then
          n.nack_repeat := !n.nack_due | n.nack_repeat;
        else
          n.nack_repeat := false;
        end;
        n.nack_due := true;
        if FAULT = 15 then n.nack_hold := true; end;
      end;

    else
      error "unknown word";
    end;
  end;
end;

-- a data word of frame E, or its SDF, reaching a receiver that has a NACK outstanding; with
-- HIT_ANY_WORD any word but ALIGN, ACK and NACK, since a lost ACK or NACK is left to the retry timer
function frame_e_word_at_risk(e: end_t): boolean;
begin
  alias n: node[e] do
    alias w: chan[1 - e].w[0] do
      if n.resync | !is_up(e) then return false; end;
      if HIT_ANY_WORD & n.waiting & w.kind != ALIGN & w.kind != ERR & w.kind != ACK & w.kind != NACK then
        return true;
      end;
      if w.kind = DATA then
        return n.rx_in & n.rx_kind = RX_NEW & n.rx_after_nack;
      end;
      if w.kind = SDF & RESEND_HIT_SDF then
        return n.waiting & w.seq = n.expected;
      end;
      return false;
    end;
  end;
end;

-- initial state

startstate
begin
  undefine node;
  undefine chan;
  for e: end_t do
    chan[e].n := 0;
    node[e].tx_in := false;
    node[e].rr := 0;
    node[e].session := SESSION_MOD - 1;
    node[e].tx_epoch := 0;
    node[e].repeating := false;
    node[e].round_due := false;
    node[e].rx_epoch := 0;
    node[e].resync := false;
    node[e].nack_repeat := false;
    node[e].nack_dropped := false;
    node[e].nack_hold := false;
    node[e].hold_ahead := 0;
    node[e].hold_behind := 0;
    node[e].bc_rd := 0;
    node[e].bc_held := 0;
    node[e].bc_commit_next := 0;
    for v: vc_t do
      node[e].rd[v] := 0;
      node[e].rxbuf[v].n := 0;
      node[e].sink_next[v] := 0;
      node[e].may_lose[v] := 0;
    end;
  end;
  for e: end_t do
    reset_end(e);
  end;
  faults := 0;
  losses := 0;
  resets := 0;
  resend_hits := 0;
end;

-- transmit side

ruleset e: end_t do

  rule "send word"
    chan[e].n < CH & choice(e) != C_NONE
  ==>
  var w: word_t; c: choice_t; s: seq_t; v: vc_t; len: len_t;
  begin
    alias n: node[e] do
      c := choice(e);
      switch c
      case C_LR_REQ:
        assert n.own != DONE "LINK_RESET request while done";
        w := mkword(LR);
        if n.own = S0 then w.step := 0; else w.step := 1; end;
        w.answer := false;
        w.session := n.session;
        n.lr_req := false;

      case C_LR_ANS:
        w := mkword(LR);
        if n.lr_ans[0] then w.step := 0; else w.step := 1; end;
        w.answer := true;
        w.session := n.ans_session[w.step];
        n.lr_ans[w.step] := false;
        undefine n.ans_session[w.step];

      case C_ALIGN:
        w := mkword(ALIGN);
        w.epoch := n.tx_epoch;
        w.ack := n.rx_epoch;
        n.round_due := false;

      case C_NACK:
        w := mkword(NACK);
        w.seq := n.expected;
        n.nack_due := false;
        if ROUNDS then
          w.repeat := n.nack_repeat;
          w.epoch := n.tx_epoch;
          n.nack_repeat := false;
        end;

      case C_ABORT:
        w := mkword(ABORT);

        -- a first-time BC frame is withdrawn whole; its message stays at the head of the queue
        if !n.tx_replay & n.tx_bc & FAULT != 16 & FAULT != 18 then
          if FAULT != 17 then
            n.bc_consumed := cdiff(n.bc_consumed, 1);
          end;
          undefine n.ft[n.next % W];
        elsif !n.tx_replay & n.tx_bc & n.tx_sent = 0 then
          n.bc_consumed := cdiff(n.bc_consumed, 1);
          undefine n.ft[n.next % W];
        elsif !n.tx_replay then
          if n.tx_sent > 0 then
            n.ft[n.next % W].len := n.tx_sent;
            n.next := (n.next + 1) % SEQ_MOD;
          else
            n.consumed[n.tx_vc] := cdiff(n.consumed[n.tx_vc], 1);
            undefine n.ft[n.next % W];
          end;
        end;
        end_frame(e);

      case C_CTL:
        cover "ACK or FCT inside a frame" TRAFFIC != 2 | n.tx_in;
        if n.ack_due then
          w := mkword(ACK);
          w.seq := n.expected;
          n.ack_due := false;
        elsif n.bc_fct_due then
          w := mkword(FCT);
          w.bc := true;
          w.count := n.bc_granted;
          n.bc_fct_due := false;
        else
          w := mkword(FCT);
          for v: vc_t do
            if n.fct_due[v] & isundefined(w.vc) then
              w.vc := v;
            end;
          end;
          w.count := n.granted[w.vc];
          n.fct_due[w.vc] := false;
        end;
        n.ctl_sent := frames_waiting(e);

      case C_DATA:
        w := mkword(DATA);
        if BC > 0 then w.bc := n.tx_bc; end;
        w.vc := n.tx_vc;
        w.pos := n.tx_first + n.tx_sent;
        if n.tx_replay then
          w.upset := n.ft[n.tx_seq % W].upset[n.tx_sent];
        else
          assert n.tx_seq = n.next "first-time frame not numbered next";
          n.ft[n.next % W].upset[n.tx_sent] := false;
          if !n.tx_bc then n.rd[n.tx_vc] := n.rd[n.tx_vc] + 1; end;
          w.upset := false;
        end;
        n.tx_upset := n.tx_upset | w.upset;
        n.tx_sent := n.tx_sent + 1;

      case C_EDF:
        w := mkword(EDF);
        if BC > 0 then w.bc := n.tx_bc; end;
        w.vc := n.tx_vc;
        w.seq := n.tx_seq;
        w.pos := n.tx_first;
        w.len := n.tx_len;
        w.upset := UPSET_MODE = 1 & n.tx_upset;
        if !n.tx_replay then
          assert n.replay = n.next "resend pending at the EDF of a first-time frame";
          n.next := (n.next + 1) % SEQ_MOD;
          n.replay := n.next;
          if n.tx_bc then n.bc_rd := n.bc_rd + 1; end;
        end;
        end_frame(e);

      case C_REPLAY:
        s := n.replay;
        assert in_window(e, s) "replay outside the window";
        if n.ft[s % W].bc then w := mkword(BCW); else w := mkword(SDF); end;
        w.vc := n.ft[s % W].vc;
        w.seq := s;
        n.tx_in := true;
        n.tx_replay := true;
        n.tx_bc := n.ft[s % W].bc;
        n.tx_abort := false;
        n.tx_upset := false;
        n.tx_seq := s;
        n.tx_vc := n.ft[s % W].vc;
        n.tx_first := n.ft[s % W].first;
        n.tx_len := n.ft[s % W].len;
        n.tx_sent := 0;
        n.replay := (s + 1) % SEQ_MOD;
        n.ctl_sent := false;
        if ROUNDS then n.ft[s % W].picked := true; end;

      case C_NEW_BC:
        n.bc_consumed := (n.bc_consumed + 1) % CRED_MOD;
        n.ft[n.next % W].bc := true;
        n.ft[n.next % W].vc := 0;
        n.ft[n.next % W].first := 2 * n.bc_rd;
        n.ft[n.next % W].len := 2;
        if ROUNDS then n.ft[n.next % W].picked := true; end;
        n.tx_in := true;
        n.tx_replay := false;
        n.tx_bc := true;
        n.tx_abort := false;
        n.tx_upset := false;
        n.tx_seq := n.next;
        n.tx_vc := 0;
        n.tx_first := 2 * n.bc_rd;
        n.tx_len := 2;
        n.tx_sent := 0;
        n.ctl_sent := false;
        w := mkword(BCW);
        w.vc := 0;
        w.seq := n.next;

      case C_NEW:
        v := n.rr;
        if !eligible(e, v) then v := (v + 1) % VCS; end;
        if total(e, v) - n.rd[v] > FMAX then
          len := FMAX;
        else
          len := total(e, v) - n.rd[v];
        end;
        n.rr := (v + 1) % VCS;
        n.consumed[v] := (n.consumed[v] + 1) % CRED_MOD;
        n.ft[n.next % W].bc := false;
        n.ft[n.next % W].vc := v;
        n.ft[n.next % W].first := n.rd[v];
        n.ft[n.next % W].len := len;
        if ROUNDS then n.ft[n.next % W].picked := true; end;
        n.tx_in := true;
        n.tx_replay := false;
        n.tx_bc := false;
        n.tx_abort := false;
        n.tx_upset := false;
        n.tx_seq := n.next;
        n.tx_vc := v;
        n.tx_first := n.rd[v];
        n.tx_len := len;
        n.tx_sent := 0;
        n.ctl_sent := false;
        w := mkword(SDF);
        w.vc := v;
        w.seq := n.next;

      else
        error "bad choice";
      end;
      push(e, w);
      if NACK_AGAIN & FAULT != 15 & w.kind = NACK & n.waiting & (!ROUNDS | !w.repeat) then
        n.nack_hold := true;
        n.hold_ahead := chan[e].n;
        n.hold_behind := 0;
      end;
    end;
  end;

-- receive side and faults

  rule "receive word"
    chan[1 - e].n > 0
  ==>
  var w: word_t;
  begin
    w := chan[1 - e].w[0];
    pop(1 - e);
    receive(e, w);
  end;

  rule "lose word"
    !ROUNDS & faults < FAULTS & chan[1 - e].n > 0
  ==>
  begin
    pop(1 - e);
    faults := faults + 1;
  end;

  rule "lose ALIGN"
    losses < ALIGN_LOSSES & chan[1 - e].n > 0 & chan[1 - e].w[0].kind = ALIGN
  ==>
  begin
    pop(1 - e);
    losses := losses + 1;
  end;

  rule "corrupt word"
    CORRUPT & !ROUNDS & faults < FAULTS & chan[1 - e].n > 0 & chan[1 - e].w[0].kind != ERR
  ==>
  begin
    chan[1 - e].w[0] := mkword(ERR);
    faults := faults + 1;
  end;

  rule "corrupt word of frame E"
    ROUNDS & resend_hits < CORRUPT_RESEND & chan[1 - e].n > 0 & frame_e_word_at_risk(e)
  ==>
  begin
    chan[1 - e].w[0] := mkword(ERR);
    resend_hits := resend_hits + 1;
  end;

  -- without rounds, a lane loss is a burst of lost words and an immediate switch
  ruleset k: 0..CH do
    rule "lane loss"
      !ROUNDS & faults < FAULTS & is_up(e) & k <= chan[1 - e].n
    ==>
    begin
      for i := 1 to CH do
        if i <= k then pop(1 - e); end;
      end;
      faults := faults + 1;
      map_switch(e);
    end;
  end;

  -- The 16-row repeat is longer than the flight of a round, so one round is in flight at
  -- most. A repeat that reaches a partner already switched changes nothing there, so it is
  -- only modelled while the partner still waits for the new epoch.
  rule "change round repeat"
    node[e].repeating & !node[e].round_due & !align_in_flight(e)
    & node[1 - e].rx_epoch != node[e].tx_epoch
  ==>
  begin
    node[e].round_due := true;
  end;

  -- a periodic round is only modelled where it reports an epoch that the partner still waits for
  rule "periodic round"
    node[1 - e].repeating & node[e].rx_epoch = node[1 - e].tx_epoch & !node[e].round_due
    & !align_in_flight(e)
  ==>
  begin
    node[e].round_due := true;
  end;

-- timers

  -- a hold-off shorter than the round trip ends earlier
  rule "NACK hold-off expires"
    NACK_AGAIN & FAULT != 14 & FAULT != 15 & node[e].nack_hold
  ==>
  begin
    end_hold(e);
  end;

  -- the retry period is longer than a window and its ACK, so it expires only with
  -- nothing in progress and no resend pending
  rule "retry timer"
    RETRY_TIMER & is_up(e) & node[e].base != node[e].next & !node[e].tx_in & node[e].replay = node[e].next
  ==>
  begin
    node[e].replay := node[e].base;
    resend_request(e);
  end;

  -- the 4 us repeat is longer than a round trip, so one own request is in flight at most
  rule "LINK_RESET repeat"
    node[e].own != DONE & !node[e].lr_req & (REPEAT_ANY_TIME | !request_in_flight(e))
  ==>
  begin
    node[e].lr_req := true;
  end;

  -- a refresh is only modelled where it tells the partner something it lacks
  ruleset v: vc_t do
    rule "FCT refresh"
      is_up(e) & !node[e].fct_due[v] & node[1 - e].granted_seen[v] != node[e].granted[v] & !fct_in_flight(e, v)
    ==>
    begin
      node[e].fct_due[v] := true;
    end;
  end;

  rule "BC FCT refresh"
    BC > 0 & FAULT != 20 & is_up(e) & !node[e].bc_fct_due & node[1 - e].bc_granted_seen != node[e].bc_granted
    & !bc_fct_in_flight(e)
  ==>
  begin
    node[e].bc_fct_due := true;
  end;

-- resets

  rule "reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    reset_end(e);
  end;

-- sink: takes whole packets from the RX VC buffers

  ruleset v: vc_t do
    rule "deliver packet"
      node[e].rxbuf[v].n > 0
      & node[e].rxbuf[v].n >= plen(1 - e, v, pkt_of(1 - e, v, node[e].rxbuf[v].w[0]))
    ==>
    var p: pkt_t; l: len_t;
    begin
      alias b: node[e].rxbuf[v] do
        p := pkt_of(1 - e, v, b.w[0]);
        l := plen(1 - e, v, p);
        assert b.w[0] = pkt_first(1 - e, v, p) "packet delivered from its middle";
        for i := 0 to RXCAP_MAX - 1 do
          if i < l then
            assert b.w[i] = b.w[0] + i "packet words out of order";
          end;
        end;
        assert p >= node[e].sink_next[v] "packet duplicated or reordered";
        cover "packet dropped by a reset" RESETS = 0 | TRAFFIC = 2 | p > node[e].sink_next[v];
        assert p <= node[e].sink_next[v] | p <= node[e].may_lose[v] "packet lost without a reset";
        node[e].sink_next[v] := p + 1;
        for i := 0 to RXCAP_MAX - 1 do
          if i + l < b.n then
            b.w[i] := b.w[i + l];
          elsif i < b.n then
            undefine b.w[i];
          end;
        end;
        b.n := b.n - l;
      end;
      issue_credits(e, v);
    end;
  end;

  rule "deliver BC message"
    node[e].bc_held > 0
  ==>
  begin
    node[e].bc_held := node[e].bc_held - 1;
    issue_bc_credits(e);
  end;

-- stored-word upset, only in the upset variants

  ruleset i: 0..W-1; j: 0..FMAX-1 do
    rule "retry word upset"
      UPSET_MODE != 0 & !isundefined(node[e].ft[i].upset[j]) & !node[e].ft[i].upset[j]
    ==>
    begin
      node[e].ft[i].upset[j] := true;
    end;
  end;

end;

rule "reset both ends"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_end(0);
  reset_end(1);
end;

-- with rounds, a lane leaves ACTIVE at both ends in one step
rule "lane down"
  ROUNDS & faults < FAULTS & is_up(0) & is_up(1)
==>
begin
  faults := faults + 1;
  lane_change(0);
  lane_change(1);
end;

-- properties

function all_done(): boolean;
begin
  for e: end_t do
    if !is_up(e) | node[e].tx_in | node[e].base != node[e].next then return false; end;
    if node[e].bc_rd != nbc(e) | node[1 - e].bc_held != 0 then return false; end;
    for v: vc_t do
      if node[e].rd[v] != total(e, v) | node[1 - e].rxbuf[v].n != 0 then return false; end;
    end;
  end;
  return true;
end;

invariant "window never exceeded"
  forall e: end_t do
    dist(node[e].base, node[e].next) <= W
    & dist(node[e].base, node[e].replay) <= dist(node[e].base, node[e].next)
  end;

invariant "credit never over-consumed"
  forall e: end_t do forall v: vc_t do
    cdiff(node[e].granted_seen[v], node[e].consumed[v]) <= rxcap(1 - e, v) / FMAX
  end end;

invariant "BC credit never over-consumed"
  forall e: end_t do
    cdiff(node[e].bc_granted_seen, node[e].bc_consumed) <= BC_QUEUE
  end;

invariant "receive BC queue room reserved for every BC credit"
  forall e: end_t do
    node[e].bc_held + cdiff(node[e].bc_granted, node[e].bc_committed) <= BC_QUEUE
  end;

invariant "every BC message committed once"
  RESETS > 0 | !all_done() | forall e: end_t do node[1 - e].bc_commit_next = nbc(e) end;

invariant "RX VC space reserved for every credit"
  forall e: end_t do forall v: vc_t do
    node[e].rxbuf[v].n + FMAX * cdiff(node[e].granted[v], node[e].committed[v]) <= rxcap(e, v)
  end end;

invariant "NACK hold-off only while one is outstanding"
  forall e: end_t do node[e].nack_hold -> node[e].waiting end;

invariant "no frame while down"
  forall e: end_t do is_up(e) | !node[e].tx_in end;

invariant "receiver inside the window when both are up"
  forall e: end_t do
    (is_up(e) & is_up(1 - e))
    -> dist(node[e].base, node[1 - e].expected) <= dist(node[e].base, node[e].next)
  end;

invariant "every packet delivered or dropped by a reset"
  all_done() ->
  forall e: end_t do forall v: vc_t do
    node[1 - e].sink_next[v] = npkt(e, v) | npkt(e, v) <= node[1 - e].may_lose[v]
  end end;

cover "first-time frame cut by an abort"
  FAULTS = 0 |
  exists e: end_t do
    node[e].tx_in & node[e].tx_abort & !node[e].tx_replay & node[e].tx_sent > 0
  end;

cover "first-time frame rolled back"
  FAULTS = 0 |
  exists e: end_t do
    node[e].tx_in & node[e].tx_abort & !node[e].tx_replay & node[e].tx_sent = 0
  end;

cover "NACK on its way to a transmitter with frames outstanding"
  FAULTS = 0 |
  exists e: end_t do
    chan[e].n > 0 & chan[e].w[0].kind = NACK & node[1 - e].base != node[1 - e].next
  end;

function repeat_nack_in_flight(e: end_t): boolean;
begin
  for i := 0 to CH - 1 do
    if i < chan[e].n & chan[e].w[i].kind = NACK then
      if chan[e].w[i].repeat then return true; end;
    end;
  end;
  return false;
end;

cover "first ALIGN of a change round lost"
  !ROUNDS | ALIGN_LOSSES = 0 |
  exists e: end_t do
    node[e].resync & node[e].rx_epoch != node[1 - e].tx_epoch & !node[1 - e].round_due
    & !align_in_flight(1 - e)
  end;

cover "NACK of the report on its way to an end that discarded the switch NACK"
  !ROUNDS | ALIGN_LOSSES = 0 | !NACK_AT_REPORT | FAULT = 7 | FAULT = 8 |
  exists e: end_t do
    node[1 - e].nack_dropped & repeat_nack_in_flight(e)
  end;

cover "marked NACK reaches a transmitter that selected its SDF since the last resend request"
  !ROUNDS | !MARKED_NACK | !NACK_AT_REPORT | FAULT != 0 |
  exists e: end_t do
    chan[e].n > 0 & chan[e].w[0].kind = NACK & chan[e].w[0].repeat & picked(1 - e, chan[e].w[0].seq)
  end;

cover "resend of frame E corrupted with a NACK outstanding at its SDF"
  CORRUPT_RESEND = 0 |
  exists e: end_t do
    node[e].rx_in & node[e].rx_bad & node[e].rx_after_nack
    & node[1 - e].tx_in & node[1 - e].tx_replay & node[1 - e].tx_seq = node[e].rx_seq
  end;

cover "frame waits for credit"
  exists e: end_t do exists v: vc_t do
    is_up(e) & !node[e].tx_in & dist(node[e].base, node[e].next) < W
    & node[e].rd[v] < total(e, v) & !credit(e, v)
  end end;

cover "ACK or FCT held back until the next frame"
  TRAFFIC != 2 |
  exists e: end_t do
    is_up(e) & ctl_due(e) & node[e].ctl_sent & frames_waiting(e)
  end;

cover "first-time BC frame withdrawn after a data word"
  BC = 0 | FAULTS = 0 |
  exists e: end_t do
    node[e].tx_in & node[e].tx_abort & !node[e].tx_replay & node[e].tx_bc & node[e].tx_sent > 0
  end;

cover "BC frame resent"
  BC = 0 | FAULTS = 0 |
  exists e: end_t do node[e].tx_in & node[e].tx_replay & node[e].tx_bc end;

liveness "traffic drains" all_done();
