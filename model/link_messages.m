-- ============================================================================
-- link_messages.m  Link protocol messages, restart and loss
-- ============================================================================

-- Sizes
const
  NUM_VC     : 2;    -- virtual channels
  WINDOW     : 2;    -- retry buffer frames
  SEQ_MOD    : 4;    -- sequence numbers, modulo twice the window
  SLOTS      : 1;    -- receive slots per VC
  COUNT_MOD  : 2;    -- FCT counts, modulo twice the slots
  FRAMES     : 3;    -- frames each VC takes from its transmit buffer
  LANE_DEPTH : 2;    -- words in flight each way

type
  vc_t      : scalarset(NUM_VC);
  seq_t     : 0..SEQ_MOD-1;
  count_t   : 0..COUNT_MOD-1;
  tag_t     : 0..FRAMES;
  end_t     : enum { END_A, END_B };
  link_t    : enum { QUIET, REQUEST, ANSWER, RUN };
  kind_t    : enum { FRAME, INIT_REQ, INIT_ACK, INIT_DONE, ACK, NACK, FCT };

  -- Fields a word does not carry stay undefined
  word_t : record
    kind  : kind_t;
    vc    : vc_t;       -- FRAME, FCT
    seq   : seq_t;      -- FRAME, ACK, NACK
    tag   : tag_t;      -- FRAME: index of the frame in its VC
    count : count_t;    -- FCT
  end;

  lane_t : record
    used : 0..LANE_DEPTH;
    word : array [0..LANE_DEPTH-1] of word_t;
  end;

  entry_t : record
    vc  : vc_t;
    tag : tag_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  link      : array [end_t] of link_t;
  lane      : array [end_t] of lane_t;       -- lane[e] carries words to end e

  -- End A transmits frames
  tx_base   : seq_t;
  tx_out    : 0..WINDOW;                     -- unacknowledged frames
  tx_retry  : array [0..WINDOW-1] of entry_t;
  tx_replay : boolean;
  tx_resent : 0..WINDOW;
  tx_count  : array [vc_t] of count_t;       -- last FCT count
  tx_sent   : array [vc_t] of count_t;       -- frames first sent
  tx_taken  : array [vc_t] of tag_t;         -- frames taken from the transmit buffer

  -- End B receives them
  rx_expect : seq_t;
  rx_nacked : boolean;
  rx_filled : array [vc_t] of 0..SLOTS;
  rx_freed  : array [vc_t] of count_t;

  -- Reference: next frame to deliver, and frames a restart may have lost
  ref_next  : array [vc_t] of tag_t;
  ref_lost  : array [vc_t] of tag_t;

  -- Faults stop for good at some point, and from there the model only runs
  -- up to the next acknowledged frame
  faults    : boolean;
  progress  : boolean;

-- ----------------------------------------------------------------------------
-- Lane
-- ----------------------------------------------------------------------------
function running() : boolean;
begin
  return faults | !progress;
end;

function lane_full(e : end_t) : boolean;
begin
  return lane[e].used = LANE_DEPTH;
end;

-- A word with no room is lost, as a corrupted one would be. A control word
-- equal to the one just before it adds nothing and is not queued.
procedure send(e : end_t; w : word_t);
begin
  if lane[e].used > 0 & w.kind != FRAME then
    if lane[e].word[lane[e].used - 1] = w then
      return;
    end;
  end;
  if lane[e].used < LANE_DEPTH then
    lane[e].word[lane[e].used] := w;
    lane[e].used := lane[e].used + 1;
  end;
end;

procedure pop(e : end_t);
begin
  for i : 0..LANE_DEPTH-2 do
    if i + 1 < lane[e].used then
      lane[e].word[i] := lane[e].word[i + 1];
    end;
  end;
  lane[e].used := lane[e].used - 1;
  undefine lane[e].word[lane[e].used];
end;

function other(e : end_t) : end_t;
begin
  if e = END_A then return END_B; else return END_A; end;
end;

procedure send_kind(e : end_t; k : kind_t);
var w : word_t;
begin
  undefine w;
  w.kind := k;
  send(e, w);
end;

procedure send_seq(e : end_t; k : kind_t; s : seq_t);
var w : word_t;
begin
  undefine w;
  w.kind := k;
  w.seq := s;
  send(e, w);
end;

-- ----------------------------------------------------------------------------
-- Restart of the link state at one end
-- ----------------------------------------------------------------------------
-- Unacknowledged frames are discarded. Frames still in the transmit buffers
-- are kept and sent after the restart with new sequence numbers.
procedure restart(e : end_t);
begin
  if e = END_A then
    tx_base := 0;
    tx_out := 0;
    undefine tx_retry;
    tx_replay := false;
    tx_resent := 0;
    for v : vc_t do
      tx_count[v] := 0;
      tx_sent[v] := 0;
      ref_lost[v] := tx_taken[v];
    end;
  else
    rx_expect := 0;
    rx_nacked := false;
    for v : vc_t do
      rx_freed[v] := SLOTS - rx_filled[v];
    end;
  end;
end;

-- A reset clears the link and the frame buffers, then waits out the lane
-- round trip before it asks the far end for a restart
procedure reset(e : end_t);
begin
  restart(e);
  if e = END_B then
    for v : vc_t do
      rx_filled[v] := 0;
      rx_freed[v] := SLOTS;
    end;
  end;
  link[e] := QUIET;
end;

procedure receive_init(e : end_t; k : kind_t);
begin
  switch link[e]
  case QUIET:
    -- discarded until the lane is drained
  case REQUEST:
    switch k
    case INIT_REQ:
      link[e] := ANSWER;
    case INIT_ACK:
      link[e] := RUN;
      send_kind(other(e), INIT_DONE);
    case INIT_DONE:
      error "restart done received before any restart answer was sent";
    end;
  case ANSWER:
    switch k
    case INIT_REQ:
    case INIT_ACK:
      link[e] := RUN;
      send_kind(other(e), INIT_DONE);
    case INIT_DONE:
      link[e] := RUN;
    end;
  case RUN:
    switch k
    case INIT_REQ:
      restart(e);
      link[e] := ANSWER;
    case INIT_ACK:
      send_kind(other(e), INIT_DONE);
    case INIT_DONE:
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- End A: acknowledgements and credit
-- ----------------------------------------------------------------------------
procedure release(s : seq_t);
var done : 0..SEQ_MOD-1;
begin
  done := (s + 1 + SEQ_MOD - tx_base) % SEQ_MOD;
  assert done <= tx_out "acknowledge of a frame never sent";
  for i : 0..WINDOW-1 do
    if i < done then
      assert tx_retry[i].tag < ref_next[tx_retry[i].vc] "frame acknowledged but not delivered";
    end;
  end;
  for i : 0..WINDOW-1 do
    if i + done < tx_out then
      tx_retry[i] := tx_retry[i + done];
    end;
  end;
  for i : 0..WINDOW-1 do
    if i >= tx_out - done then
      undefine tx_retry[i];
    end;
  end;
  if done > 0 & !faults then
    progress := true;
  end;
  tx_base := (tx_base + done) % SEQ_MOD;
  tx_out := tx_out - done;
  if tx_resent > done then
    tx_resent := tx_resent - done;
  else
    tx_resent := 0;
  end;
  if tx_out = 0 then
    tx_replay := false;
  end;
end;

function credit(v : vc_t) : count_t;
begin
  return (tx_count[v] + COUNT_MOD - tx_sent[v]) % COUNT_MOD;
end;

procedure receive_at_a(w : word_t);
begin
  switch w.kind
  case INIT_REQ, INIT_ACK, INIT_DONE:
    receive_init(END_A, w.kind);
  case ACK, NACK, FCT:
    if link[END_A] = RUN then
      switch w.kind
      case ACK:
        release(w.seq);
      case NACK:
        release(w.seq);
        tx_replay := tx_out > 0;
        tx_resent := 0;
      case FCT:
        tx_count[w.vc] := w.count;
      end;
    end;
  case FRAME:
    error "frame received at the end that only acknowledges";
  end;
end;

-- ----------------------------------------------------------------------------
-- End B: frames
-- ----------------------------------------------------------------------------
procedure answer(good : boolean);
begin
  if good | rx_nacked then
    send_seq(END_A, ACK, (rx_expect + SEQ_MOD - 1) % SEQ_MOD);
  else
    send_seq(END_A, NACK, (rx_expect + SEQ_MOD - 1) % SEQ_MOD);
    rx_nacked := true;
  end;
end;

procedure deliver(v : vc_t; t : tag_t);
begin
  assert t >= ref_next[v] "frame delivered twice or out of order";
  assert t = ref_next[v] | t <= ref_lost[v] "frame lost without a restart";
  ref_next[v] := t + 1;
end;

procedure receive_frame(w : word_t; crc_good : boolean);
var ahead : seq_t;
begin
  if link[END_B] != RUN then
    return;
  end;
  ahead := (w.seq + SEQ_MOD - rx_expect) % SEQ_MOD;
  if !crc_good | (ahead > 0 & ahead < SEQ_MOD / 2) then
    answer(false);
  elsif ahead = 0 then
    assert rx_filled[w.vc] < SLOTS "new frame with no free receive slot";
    deliver(w.vc, w.tag);
    rx_filled[w.vc] := rx_filled[w.vc] + 1;
    rx_expect := (rx_expect + 1) % SEQ_MOD;
    rx_nacked := false;
    answer(true);
  else
    -- Duplicate from a replay: not written, acknowledged again
    answer(true);
  end;
end;

procedure receive_at_b(w : word_t; crc_good : boolean);
begin
  switch w.kind
  case INIT_REQ, INIT_ACK, INIT_DONE:
    receive_init(END_B, w.kind);
  case FRAME:
    receive_frame(w, crc_good);
  case ACK, NACK, FCT:
    error "acknowledge or credit received at the end that only receives frames";
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  undefine lane;
  undefine tx_retry;
  for e : end_t do
    lane[e].used := 0;
    link[e] := QUIET;
  end;
  tx_base := 0;
  tx_out := 0;
  tx_replay := false;
  tx_resent := 0;
  rx_expect := 0;
  rx_nacked := false;
  faults := true;
  progress := false;
  for v : vc_t do
    tx_count[v] := 0;
    tx_sent[v] := 0;
    tx_taken[v] := 0;
    rx_filled[v] := 0;
    rx_freed[v] := SLOTS;
    ref_next[v] := 0;
    ref_lost[v] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules of both ends
-- ----------------------------------------------------------------------------
ruleset e : end_t do

  rule "reset"
    faults
  ==>
  begin
    reset(e);
  end;

  -- The quiet time outlasts a lane round trip, so every word sent before
  -- the reset has arrived, and every answer to one has been discarded
  rule "quiet time over"
    running() & link[e] = QUIET & lane[e].used = 0 & lane[other(e)].used = 0
  ==>
  begin
    link[e] := REQUEST;
  end;

  rule "send restart request"
    running() & link[e] = REQUEST & !lane_full(other(e))
  ==>
  begin
    send_kind(other(e), INIT_REQ);
  end;

  rule "send restart answer"
    running() & link[e] = ANSWER & !lane_full(other(e))
  ==>
  begin
    send_kind(other(e), INIT_ACK);
  end;

  rule "word lost"
    running() & faults & lane[e].used > 0
  ==>
  begin
    pop(e);
  end;

  rule "word received"
    running() & lane[e].used > 0
  ==>
  var w : word_t;
  begin
    w := lane[e].word[0];
    pop(e);
    if e = END_A then
      receive_at_a(w);
    else
      receive_at_b(w, true);
    end;
  end;

  -- A corrupted control word fails its CRC-8 and is dropped, as a lost one
  rule "frame corrupted"
    running() & faults & e = END_B & lane[e].used > 0 & lane[e].word[0].kind = FRAME
  ==>
  var w : word_t;
  begin
    w := lane[e].word[0];
    pop(e);
    receive_at_b(w, false);
  end;

end;

-- ----------------------------------------------------------------------------
-- Rules of end A
-- ----------------------------------------------------------------------------
ruleset v : vc_t do
  rule "send new frame"
    running() & link[END_A] = RUN & !tx_replay & tx_out < WINDOW & tx_taken[v] < FRAMES
    & credit(v) > 0 & !lane_full(END_B)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := FRAME;
    w.vc := v;
    w.seq := (tx_base + tx_out) % SEQ_MOD;
    w.tag := tx_taken[v];
    send(END_B, w);
    tx_retry[tx_out].vc := v;
    tx_retry[tx_out].tag := tx_taken[v];
    tx_out := tx_out + 1;
    tx_sent[v] := (tx_sent[v] + 1) % COUNT_MOD;
    tx_taken[v] := tx_taken[v] + 1;
  end;
end;

-- Replays take no credit
rule "replay frame"
  running() & link[END_A] = RUN & tx_replay & tx_resent < tx_out & !lane_full(END_B)
==>
var w : word_t;
begin
  undefine w;
  w.kind := FRAME;
  w.vc := tx_retry[tx_resent].vc;
  w.seq := (tx_base + tx_resent) % SEQ_MOD;
  w.tag := tx_retry[tx_resent].tag;
  send(END_B, w);
  tx_resent := tx_resent + 1;
  if tx_resent = tx_out then
    tx_replay := false;
    tx_resent := 0;
  end;
end;

rule "acknowledge timer expires"
  running() & link[END_A] = RUN & tx_out > 0 & !tx_replay
==>
begin
  tx_replay := true;
  tx_resent := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules of end B
-- ----------------------------------------------------------------------------
ruleset v : vc_t do
  rule "receive slot read out"
    running() & rx_filled[v] > 0
  ==>
  begin
    rx_filled[v] := rx_filled[v] - 1;
    rx_freed[v] := (rx_freed[v] + 1) % COUNT_MOD;
  end;

  -- After a restart, after a slot is freed, and at the idle interval
  rule "send FCT"
    running() & link[END_B] = RUN & !lane_full(END_A)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := FCT;
    w.vc := v;
    w.count := rx_freed[v];
    send(END_A, w);
  end;
end;

rule "faults stop"
  faults
==>
begin
  faults := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "sequence window"
  tx_out <= WINDOW;

-- Without further faults, a frame can still be acknowledged, whatever was
-- lost before, until every frame has been
liveness "progress without faults"
  progress | link[END_A] = RUN & link[END_B] = RUN & tx_out = 0
  & forall v : vc_t do tx_taken[v] = FRAMES end;
