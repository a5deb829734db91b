-- =============================================================================
-- credit_link.m : one credit link across resets of either side
-- =============================================================================

-- The block sends requests against credits that the peer grants. Each side
-- drives a registered up flag, and the link is active on a side while its own
-- up flag and its registered copy of the other side's flag are both high. One
-- rule is one clock edge of both sides.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  READS         : true;    -- false for a core's prefetch channel
  CREDITS       : 2;       -- peer buffer entries, granted afresh after each reset
  TAGS          : 2;
  WIRE          : 1;       -- edges from an output register to the far input register
  BLOCK_RESET   : 4;       -- minimum edges of the block's reset
  PEER_RESET    : 4;       -- minimum edges of the peer's reset
  RESET_BUDGET  : 3;       -- resets per run, so that liveness is checked without them

type
  Count         : 0..CREDITS;
  Slot          : 0..CREDITS-1;
  Tag           : 0..TAGS-1;
  Stage         : 0..WIRE;
  Cycles        : 0..8;
  Budget        : 0..RESET_BUDGET;
  Session       : 0..RESET_BUDGET;

  -- block to peer, one register stage
  Request : record
    up          : boolean;
    valid       : boolean;
    read        : boolean;
    tag         : Tag;
    session     : Session;     -- block session that sent it
    view        : Session;     -- peer session whose credit it uses
  end;

  -- peer to block, one register stage
  Answer : record
    up          : boolean;
    credit      : boolean;
    rsp         : boolean;
    tag         : Tag;
    session     : Session;     -- peer session that sent it
    view        : Session;     -- block session the credit is granted to
    rsp_view    : Session;     -- block session that sent the read
  end;

  Entry : record
    valid       : boolean;
    read        : boolean;
    tag         : Tag;
    view        : Session;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- The session numbers are ghost state. A side's session advances at each of
-- its resets, every item carries the session of its sender and the session of
-- the receiver that it is meant for, and a side may act only on items meant
-- for its current session. Each side also remembers which session of the
-- other it is working with, and must never see that session change without
-- first seeing the other side down.

var
  block_reset       : boolean;
  block_reset_time  : Cycles;
  block_session     : Session;
  block_knows       : boolean;
  block_peer        : Session;
  credits           : Count;
  tag_busy          : array [Tag] of boolean;
  downstream        : array [Stage] of Request;    -- [0] block output, [WIRE] peer input

  peer_reset        : boolean;
  peer_reset_time   : Cycles;
  peer_session      : Session;
  peer_knows        : boolean;
  peer_block        : Session;
  ungranted         : Count;
  queue             : array [Slot] of Entry;
  pending           : array [Tag] of boolean;
  pending_view      : array [Tag] of Session;
  upstream          : array [Stage] of Answer;     -- [0] peer output, [WIRE] block input

  resets_left       : Budget;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure clear_request(var r : Request; up : boolean; session : Session);
begin
  r.up      := up;
  r.valid   := false;
  r.read    := false;
  r.session := session;
  undefine r.tag;
  undefine r.view;
end;

procedure clear_answer(var a : Answer; up : boolean; session : Session);
begin
  a.up      := up;
  a.credit  := false;
  a.rsp     := false;
  a.session := session;
  undefine a.tag;
  undefine a.view;
  undefine a.rsp_view;
end;

procedure clear_entry(var e : Entry);
begin
  e.valid := false;
  e.read  := false;
  undefine e.tag;
  undefine e.view;
end;

procedure clear_peer();
begin
  ungranted  := CREDITS;
  peer_knows := false;
  undefine peer_block;
  for s : Slot do
    clear_entry(queue[s]);
  end;
  for t : Tag do
    pending[t] := false;
    undefine pending_view[t];
  end;
end;

function queued() : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if queue[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function current_in_flight() : 0..2*(WIRE+1);
var n : 0..2*(WIRE+1);
begin
  n := 0;
  for i : Stage do
    if downstream[i].valid & downstream[i].view = peer_session then
      n := n + 1;
    end;
    if upstream[i].credit & upstream[i].view = block_session then
      n := n + 1;
    end;
  end;
  return n;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "both sides in reset"
begin
  block_reset      := true;
  block_reset_time := BLOCK_RESET;
  block_session    := 0;
  block_knows      := false;
  undefine block_peer;
  credits          := 0;
  for t : Tag do
    tag_busy[t] := false;
  end;
  for i : Stage do
    clear_request(downstream[i], false, 0);
    clear_answer(upstream[i], false, 0);
  end;
  peer_reset      := true;
  peer_reset_time := PEER_RESET;
  peer_session    := 0;
  clear_peer();
  resets_left     := RESET_BUDGET;
end;

-- =============================================================================
-- One clock edge
-- =============================================================================

-- The choices name what the environment and the two sides do at this edge:
-- reset inputs, a request sent (0 none, 1 write, 2 read), a credit granted,
-- the head of the peer queue served, and a pending read answered.

ruleset
  block_reset_next : boolean;
  peer_reset_next  : boolean;
  send             : 0..2;
  send_tag         : Tag;
  grant            : boolean;
  serve            : boolean;
  answer           : 0..TAGS do

rule "edge"
  (block_reset -> (block_reset_next | block_reset_time >= BLOCK_RESET)) &
  (peer_reset  -> (peer_reset_next  | peer_reset_time  >= PEER_RESET)) &
  ((block_reset_next & !block_reset) -> resets_left > 0) &
  ((peer_reset_next  & !peer_reset)  -> resets_left > 0) &
  ((block_reset_next & !block_reset & peer_reset_next & !peer_reset) -> resets_left > 1) &
  (READS | send < 2) &
  (send = 2 | send_tag = 0) &
  (READS | answer = TAGS)
==>
var
  block_active : boolean;
  peer_active  : boolean;
  arrival      : Answer;
  request      : Request;
  out_request  : Request;
  out_answer   : Answer;
  credit_in    : 0..1;
  sent         : 0..1;
  outstanding  : 0..CREDITS;
  head         : Entry;
  n            : Count;
begin
  block_active := downstream[0].up & upstream[WIRE].up;
  peer_active  := upstream[0].up & downstream[WIRE].up;
  arrival      := upstream[WIRE];
  request      := downstream[WIRE];

  -- block side
  clear_request(out_request, !block_reset, block_session);
  if block_reset | !block_active then
    credits     := 0;
    block_knows := false;
    undefine block_peer;
    for t : Tag do
      tag_busy[t] := false;
    end;
  else
    if block_knows then
      assert block_peer = arrival.session "block missed a reset of the peer";
    end;
    block_knows := true;
    block_peer  := arrival.session;

    credit_in := 0;
    if arrival.credit then
      assert arrival.view = block_session "block counts a credit granted to an earlier session";
      credit_in := 1;
    end;
    if arrival.rsp then
      assert arrival.rsp_view = block_session "stale return answers a read";
      assert tag_busy[arrival.tag] "return for a tag not outstanding";
      tag_busy[arrival.tag] := false;
    end;

    sent := 0;
    if send > 0 & credits > 0 & (send = 1 | !tag_busy[send_tag]) then
      sent              := 1;
      out_request.valid := true;
      out_request.read  := (send = 2);
      out_request.view  := block_peer;
      if send = 2 then
        out_request.tag    := send_tag;
        tag_busy[send_tag] := true;
      end;
    end;

    assert credits + credit_in - sent <= CREDITS "block credit count above the credits granted";
    credits := credits + credit_in - sent;
  end;

  -- peer side
  clear_answer(out_answer, !peer_reset, peer_session);
  if peer_reset then
    clear_peer();
  elsif !peer_active then
    assert !request.valid "request reaches the peer while its link is down";
    clear_peer();
  else
    if peer_knows then
      assert peer_block = request.session "peer missed a reset of the block";
    end;
    peer_knows := true;
    peer_block := request.session;

    outstanding := CREDITS - ungranted - queued();
    n := queued();

    if serve & n > 0 then
      head := queue[0];
      for s : Slot do
        if s < CREDITS - 1 then
          queue[s] := queue[s + 1];
        end;
      end;
      clear_entry(queue[CREDITS - 1]);
      n         := n - 1;
      ungranted := ungranted + 1;
      if head.read then
        assert !pending[head.tag] "peer holds two reads with one tag";
        pending[head.tag]      := true;
        pending_view[head.tag] := head.view;
      end;
    end;

    if request.valid then
      assert request.view = peer_session "peer accepts a request sent on an earlier session's credit";
      assert outstanding > 0 "peer buffer overflow";
      queue[n].valid := true;
      queue[n].read  := request.read;
      queue[n].view  := request.session;
      if request.read then
        queue[n].tag := request.tag;
      end;
    end;

    if grant & ungranted > 0 then
      ungranted         := ungranted - 1;
      out_answer.credit := true;
      out_answer.view   := peer_block;
    end;

    if answer < TAGS then
      if pending[answer] then
        out_answer.rsp      := true;
        out_answer.tag      := answer;
        out_answer.rsp_view := pending_view[answer];
        pending[answer]     := false;
        undefine pending_view[answer];
      end;
    end;
  end;

  -- wires, with each input register cleared by its own side's reset
  for i := WIRE to 1 by -1 do
    downstream[i] := downstream[i - 1];
    upstream[i]   := upstream[i - 1];
  end;
  if peer_reset then
    clear_request(downstream[WIRE], false, 0);
  end;
  if block_reset then
    clear_answer(upstream[WIRE], false, 0);
  end;
  downstream[0] := out_request;
  upstream[0]   := out_answer;

  -- resets
  if block_reset_next & !block_reset then
    resets_left   := resets_left - 1;
    block_session := block_session + 1;
  end;
  if peer_reset_next & !peer_reset then
    resets_left  := resets_left - 1;
    peer_session := peer_session + 1;
  end;

  if block_reset_next then
    if block_reset & block_reset_time < BLOCK_RESET then
      block_reset_time := block_reset_time + 1;
    elsif !block_reset then
      block_reset_time := 1;
    end;
  else
    block_reset_time := 0;
  end;
  block_reset := block_reset_next;

  if peer_reset_next then
    if peer_reset & peer_reset_time < PEER_RESET then
      peer_reset_time := peer_reset_time + 1;
    elsif !peer_reset then
      peer_reset_time := 1;
    end;
  else
    peer_reset_time := 0;
  end;
  peer_reset := peer_reset_next;
end;

end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credits conserved while both sides are active"
  (!block_reset & !peer_reset & block_knows & peer_knows &
   block_peer = peer_session & peer_block = block_session)
  -> credits + current_in_flight() = CREDITS - ungranted - queued();

invariant "peer grants no more than its buffer"
  ungranted + queued() <= CREDITS;

liveness "block holds a credit again"
  credits > 0;

liveness "every read is answered"
  forall t : Tag do !tag_busy[t] end;
