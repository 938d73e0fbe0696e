-- ============================================================================
-- link_pipeline.m  Cycle model of one end's link pipeline
-- ============================================================================

-- Sizes
const
  NUM_VC       : 1;    -- virtual channels
  WINDOW       : 2;    -- retry buffer frames
  SEQ_MOD      : 4;    -- sequence numbers, modulo twice the window
  SLOTS        : 1;    -- receive slots per VC at the far end
  COUNT_MOD    : 2;    -- FCT counts, modulo twice the slots
  FRAMES       : 2;    -- frames each VC takes from its transmit buffer
  TO_FAR       : 4;    -- words of this end in lane_tx_cdc or on the lane
  TO_NEAR      : 2;    -- words in flight back

  -- lane_tx_cdc and its reservation
  DEPTH        : 8;
  FRAME_LIMIT  : 2;    -- SDF, data and EDF below this use
  CTRL_LIMIT   : 6;    -- FCT and INIT
  URGENT_LIMIT : 8;    -- ACK, NACK and the first word of a NACK replay

  READ_LATENCY : 2;    -- frame and retry buffer reads
  DECIDE       : 2;    -- cycles from the elastic buffer to a decision
  BOUND        : 8;

type
  vc_t     : scalarset(NUM_VC);
  seq_t    : 0..SEQ_MOD-1;
  count_t  : 0..COUNT_MOD-1;
  tag_t    : 0..FRAMES;
  used_t   : 0..DEPTH;
  age_t    : 0..BOUND + 1;
  kind_t   : enum { SDF, DATA, EDF, ACK, NACK, FCT, OTHER_EDF };
  step_t   : enum { IDLE, SEND_SDF, SEND_DATA, SEND_EDF };

  -- Fields a word does not carry stay undefined
  word_t : record
    kind  : kind_t;
    vc    : vc_t;       -- SDF, DATA, EDF, FCT
    seq   : seq_t;      -- EDF, ACK, NACK
    tag   : tag_t;      -- DATA, EDF: index of the frame in its VC
    new   : boolean;    -- SDF: first send of the frame
    good  : boolean;    -- DATA: false when a bit error will fail the CRC-16
    count : count_t;    -- FCT
  end;

  stage_t : record
    valid : boolean;
    word  : word_t;
  end;

  entry_t : record
    vc  : vc_t;
    tag : tag_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- link_tx
  tx_step      : step_t;
  tx_replay    : boolean;       -- the frame being sent is a replay
  tx_vc        : vc_t;
  tx_tag       : tag_t;
  tx_seq       : seq_t;         -- sequence number of the replayed frame
  tx_wait      : 0..READ_LATENCY;
  tx_count     : array [vc_t] of count_t;
  tx_sent      : array [vc_t] of count_t;
  tx_taken     : array [vc_t] of tag_t;

  -- retry_ctrl
  tx_base      : seq_t;
  tx_out       : 0..WINDOW;
  tx_retry     : array [0..WINDOW-1] of entry_t;
  tx_timeout   : boolean;
  rp_active    : boolean;       -- a replay round is in progress
  rp_first     : boolean;       -- its first SDF is not written yet
  rp_urgent    : boolean;       -- that SDF answers a NACK
  rp_next      : seq_t;
  rp_age       : age_t;         -- cycles since the NACK left the elastic buffer

  -- link_rx: two stages, and the answer to the far end's own frames
  rx_in        : stage_t;
  rx_check     : stage_t;
  rx_answer    : boolean;
  answer_age   : age_t;         -- cycles since the EDF left the elastic buffer
  rx_since_edf : 0..2;          -- words since the far end's last EDF

  -- lane_tx_cdc as link_tx sees it. A word leaves the elastic buffer only
  -- after a lane read since the word before, because both lane directions
  -- carry one word per lane word time.
  fifo_used    : used_t;
  fifo_fresh   : boolean;

  lane_far     : array [0..TO_FAR-1] of word_t;
  lane_far_n   : 0..TO_FAR;
  lane_near    : array [0..TO_NEAR-1] of word_t;
  lane_near_n  : 0..TO_NEAR;

  -- Far end, at message level
  far_frame    : boolean;
  far_vc       : vc_t;
  far_store    : boolean;
  far_words    : 0..2;
  far_good     : boolean;
  far_data_vc  : vc_t;
  far_tag      : tag_t;
  far_expect   : seq_t;
  far_nacked   : boolean;
  far_filled   : array [vc_t] of 0..SLOTS;
  far_freed    : array [vc_t] of count_t;

  -- Either the lane has faults, or this end carries its own receive traffic
  -- at the most that the lane allows
  loaded       : boolean;

  -- Reference and progress, as in the message model
  ref_next     : array [vc_t] of tag_t;
  faults       : boolean;
  progress     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function running() : boolean;
begin
  return faults | !progress;
end;

procedure send_far(w : word_t);
begin
  assert lane_far_n < TO_FAR "model lane to the far end too short";
  lane_far[lane_far_n] := w;
  lane_far_n := lane_far_n + 1;
end;

procedure take_far();
begin
  for i : 0..TO_FAR-2 do
    if i + 1 < lane_far_n then
      lane_far[i] := lane_far[i + 1];
    end;
  end;
  lane_far_n := lane_far_n - 1;
  undefine lane_far[lane_far_n];
end;

procedure send_near(w : word_t);
begin
  if lane_near_n < TO_NEAR then
    lane_near[lane_near_n] := w;
    lane_near_n := lane_near_n + 1;
  end;
end;

procedure take_near();
begin
  for i : 0..TO_NEAR-2 do
    if i + 1 < lane_near_n then
      lane_near[i] := lane_near[i + 1];
    end;
  end;
  lane_near_n := lane_near_n - 1;
  undefine lane_near[lane_near_n];
end;

procedure write_fifo(limit : used_t);
begin
  assert fifo_used < limit "lane word written above its reservation";
  fifo_used := fifo_used + 1;
end;

function older(a : age_t) : age_t;
begin
  if a <= BOUND then return a + 1; else return a; end;
end;

function credit(v : vc_t) : count_t;
begin
  return (tx_count[v] + COUNT_MOD - tx_sent[v]) % COUNT_MOD;
end;

-- ----------------------------------------------------------------------------
-- retry_ctrl: release on ACK and NACK, replay start
-- ----------------------------------------------------------------------------
-- A replay abandons the frame being sent. A NACK that finds the first SDF of
-- a replay still waiting keeps its age.
procedure start_replay(urgent : boolean);
begin
  tx_step := IDLE;
  tx_replay := false;
  undefine tx_vc;
  undefine tx_tag;
  undefine tx_seq;
  tx_wait := READ_LATENCY;
  if urgent & !(rp_first & rp_urgent) then
    rp_age := DECIDE;
  end;
  rp_active := true;
  rp_urgent := urgent | rp_first & rp_urgent;
  rp_first := true;
  rp_next := tx_base;
end;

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
  if rp_active then
    if (rp_next + SEQ_MOD - tx_base) % SEQ_MOD < done then
      rp_next := (tx_base + done) % SEQ_MOD;
    end;
  end;
  if done > 0 & !faults then
    progress := true;
  end;
  tx_base := (tx_base + done) % SEQ_MOD;
  tx_out := tx_out - done;
  if tx_out = 0 then
    rp_active := false;
    rp_first := false;
    rp_urgent := false;
    rp_age := BOUND + 1;
    undefine rp_next;
  end;
end;

-- Stage 2 of link_rx
procedure decide(w : word_t);
begin
  switch w.kind
  case ACK:
    release(w.seq);
  case NACK:
    release(w.seq);
    if tx_out > 0 then
      start_replay(true);
    end;
  case FCT:
    tx_count[w.vc] := w.count;
  case OTHER_EDF:
    assert !rx_answer "answer still waiting when the next EDF is decided";
    rx_answer := true;
    answer_age := DECIDE;
  else
    error "frame word of this end's own direction received";
  end;
end;

-- ----------------------------------------------------------------------------
-- Far end
-- ----------------------------------------------------------------------------
procedure far_answer(nack : boolean);
var w : word_t;
begin
  undefine w;
  w.kind := ACK;
  if nack & !far_nacked then
    w.kind := NACK;
    far_nacked := true;
  end;
  w.seq := (far_expect + SEQ_MOD - 1) % SEQ_MOD;
  send_near(w);
end;

procedure far_receive(w : word_t);
var ahead : seq_t;
begin
  switch w.kind
  case SDF:
    -- A frame cut short by a new SDF is discarded without an answer
    assert !w.new | far_filled[w.vc] < SLOTS "new frame sent with no free receive slot";
    far_frame := true;
    far_vc := w.vc;
    far_store := far_filled[w.vc] < SLOTS;
    far_words := 0;
    far_good := true;
    undefine far_data_vc;
    undefine far_tag;
  case DATA:
    if far_frame then
      if far_words < 2 then
        far_words := far_words + 1;
      end;
      far_good := far_good & w.good;
      far_data_vc := w.vc;
      far_tag := w.tag;
    end;
  case EDF:
    -- The CRC-16 covers the SDF fields, the data and the sequence number, so
    -- words of two different frames never pass as one
    ahead := (w.seq + SEQ_MOD - far_expect) % SEQ_MOD;
    if far_frame & far_words = 1 then
      far_good := far_good & far_vc = w.vc & far_data_vc = w.vc & far_tag = w.tag;
    end;
    -- A frame whose SDF found no free slot was not written: an SDF lost
    -- after a replayed one with equal fields lets its data and EDF pass
    if !far_frame | !far_good | far_words != 1 then
      far_answer(true);
    elsif ahead = 0 & !far_store then
      far_answer(true);
    elsif ahead = 0 then
      assert far_store "frame committed whose data was not written";
      assert far_tag = ref_next[far_vc] "frame delivered out of order";
      ref_next[far_vc] := far_tag + 1;
      far_filled[far_vc] := far_filled[far_vc] + 1;
      far_expect := (far_expect + 1) % SEQ_MOD;
      far_nacked := false;
      far_answer(false);
    elsif ahead >= SEQ_MOD / 2 then
      -- Duplicate: not written, acknowledged again
      far_answer(false);
    else
      far_answer(true);
    end;
    far_frame := false;
    undefine far_vc;
    far_store := false;
    far_words := 0;
    far_good := false;
    undefine far_data_vc;
    undefine far_tag;
  else
    error "far end received a word it never receives";
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
ruleset load : boolean do
startstate
begin
  loaded := load;
  undefine tx_vc;
  undefine tx_tag;
  undefine tx_seq;
  undefine tx_retry;
  undefine rp_next;
  undefine rx_in;
  undefine rx_check;
  undefine lane_far;
  undefine lane_near;
  undefine far_vc;
  undefine far_data_vc;
  undefine far_tag;
  tx_step := IDLE;
  tx_replay := false;
  tx_wait := 0;
  tx_base := 0;
  tx_out := 0;
  tx_timeout := false;
  rp_active := false;
  rp_first := false;
  rp_urgent := false;
  rp_age := BOUND + 1;
  rx_in.valid := false;
  rx_check.valid := false;
  rx_answer := false;
  answer_age := BOUND + 1;
  rx_since_edf := 2;
  fifo_used := 0;
  fifo_fresh := true;
  lane_far_n := 0;
  lane_near_n := 0;
  far_frame := false;
  far_store := false;
  far_words := 0;
  far_good := false;
  far_expect := 0;
  far_nacked := false;
  faults := true;
  progress := false;
  for v : vc_t do
    tx_count[v] := SLOTS % COUNT_MOD;
    tx_sent[v] := 0;
    tx_taken[v] := 0;
    far_filled[v] := 0;
    far_freed[v] := SLOTS % COUNT_MOD;
    ref_next[v] := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle of the near end
-- ----------------------------------------------------------------------------
-- arrive: 0 no word out of the elastic buffer, 1 the next word from the far
-- end, 2 that word lost, 3 an EDF of the far end's own frames, 4 another word
-- of them. read: a lane read frees an entry of lane_tx_cdc. fct: an FCT of
-- the near end's own receive traffic wants to go; it is not kept if it loses.
-- lost, corrupt: a word that the lane read forces out is lost, or a data
-- word gets a bit error.
ruleset arrive : 0..4; read : boolean; fct : boolean; pick : vc_t;
        lost : boolean; corrupt : boolean do
rule "clock"
  running()
  & (arrive = 0 | fifo_fresh)
  & (arrive != 1 & arrive != 2 | lane_near_n > 0)
  & (arrive != 2 | faults)
  & (arrive < 3 & !fct & read | loaded)
  & (arrive != 3 | rx_since_edf = 2)
  & (faults | !corrupt) & (faults & !loaded | !lost) & !(lost & corrupt)
==>
var w : word_t;
    written : boolean;
    offset : 0..SEQ_MOD-1;
begin
  -- Ages of the two bounded words
  rp_age := older(rp_age);
  answer_age := older(answer_age);

  -- Transmit arbitration, each word below its reservation. A word selected
  -- here enters lane_tx_cdc from the output register in the next cycle.
  written := false;
  if rx_answer & fifo_used < URGENT_LIMIT then
    assert answer_age + 1 <= BOUND "ACK or NACK later than the bound after the EDF";
    write_fifo(URGENT_LIMIT);
    rx_answer := false;
    answer_age := BOUND + 1;
    written := true;
  end;
  if !written & rp_first & (rp_urgent & fifo_used < URGENT_LIMIT
                            | !rp_urgent & fifo_used < FRAME_LIMIT) then
    -- The replay's SDF comes from the retry descriptor and needs no read
    if rp_urgent then
      assert rp_age + 1 <= BOUND "first replayed word later than the bound after the NACK";
      write_fifo(URGENT_LIMIT);
    else
      write_fifo(FRAME_LIMIT);
    end;
    written := true;
    offset := (rp_next + SEQ_MOD - tx_base) % SEQ_MOD;
    undefine w;
    w.kind := SDF;
    w.vc := tx_retry[offset].vc;
    w.new := false;
    send_far(w);
    tx_replay := true;
    tx_vc := tx_retry[offset].vc;
    tx_tag := tx_retry[offset].tag;
    tx_seq := rp_next;
    tx_step := SEND_DATA;
    rp_first := false;
    rp_urgent := false;
    rp_age := BOUND + 1;
  end;
  if !written & fct & fifo_used < CTRL_LIMIT then
    write_fifo(CTRL_LIMIT);
    written := true;
  end;
  if !written & fifo_used < FRAME_LIMIT then
    switch tx_step
    case SEND_SDF:
      undefine w;
      w.kind := SDF;
      w.vc := tx_vc;
      w.new := !tx_replay;
      send_far(w);
      write_fifo(FRAME_LIMIT);
      tx_step := SEND_DATA;
    case SEND_DATA:
      if tx_wait = 0 then
        undefine w;
        w.kind := DATA;
        w.vc := tx_vc;
        w.tag := tx_tag;
        w.good := true;
        send_far(w);
        write_fifo(FRAME_LIMIT);
        tx_step := SEND_EDF;
      end;
    case SEND_EDF:
      undefine w;
      w.kind := EDF;
      w.vc := tx_vc;
      w.tag := tx_tag;
      if tx_replay then
        w.seq := tx_seq;
        rp_next := (tx_seq + 1) % SEQ_MOD;
      else
        -- New frame: sequence number, retry descriptor and credit at its EDF
        w.seq := (tx_base + tx_out) % SEQ_MOD;
        tx_retry[tx_out].vc := tx_vc;
        tx_retry[tx_out].tag := tx_tag;
        tx_out := tx_out + 1;
        tx_sent[tx_vc] := (tx_sent[tx_vc] + 1) % COUNT_MOD;
        tx_taken[tx_vc] := tx_taken[tx_vc] + 1;
      end;
      send_far(w);
      write_fifo(FRAME_LIMIT);
      tx_step := IDLE;
      tx_replay := false;
      undefine tx_vc;
      undefine tx_tag;
      undefine tx_seq;
    else
    end;
  end;
  if tx_wait > 0 then
    tx_wait := tx_wait - 1;
  end;

  -- Next frame: a replayed one, or a new one on a VC with credit
  if tx_step = IDLE & rp_active & !rp_first then
    offset := (rp_next + SEQ_MOD - tx_base) % SEQ_MOD;
    if offset < tx_out then
      tx_replay := true;
      tx_vc := tx_retry[offset].vc;
      tx_tag := tx_retry[offset].tag;
      tx_seq := rp_next;
      tx_wait := READ_LATENCY;
      tx_step := SEND_SDF;
    else
      rp_active := false;
      undefine rp_next;
    end;
  end;
  if tx_step = IDLE & !rp_active & tx_out < WINDOW
     & tx_taken[pick] < FRAMES & credit(pick) > 0
     & (!loaded | tx_taken[pick] = 0) then
    tx_vc := pick;
    tx_tag := tx_taken[pick];
    tx_wait := READ_LATENCY;
    tx_step := SEND_SDF;
  end;

  -- Acknowledge timer, held over a replay being sent
  if tx_timeout & !rp_active then
    if tx_out > 0 then
      start_replay(false);
    end;
    tx_timeout := false;
  end;

  -- Stage 2 of link_rx: decisions that the next cycle's arbitration sees
  if rx_check.valid then
    decide(rx_check.word);
  end;

  -- Stage 1 of link_rx, fed by the elastic buffer
  rx_check := rx_in;
  undefine rx_in;
  rx_in.valid := false;
  if arrive > 0 then
    fifo_fresh := false;
    if rx_since_edf < 2 then
      rx_since_edf := rx_since_edf + 1;
    end;
  end;
  switch arrive
  case 1:
    rx_in.valid := true;
    rx_in.word := lane_near[0];
    take_near();
  case 2:
    take_near();
  case 3:
    rx_in.valid := true;
    undefine w;
    w.kind := OTHER_EDF;
    rx_in.word := w;
    rx_since_edf := 0;
  else
  end;

  -- Lane read. Words of this end leave lane_tx_cdc in order, so when the
  -- entries left cannot hold all of them, the oldest is on its way.
  if read then
    if fifo_used > 0 then
      fifo_used := fifo_used - 1;
    end;
    fifo_fresh := true;
    if lane_far_n > fifo_used then
      w := lane_far[0];
      take_far();
      if faults & lost then
      elsif faults & corrupt & w.kind = DATA then
        w.good := false;
        far_receive(w);
      else
        far_receive(w);
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Events between cycles
-- ----------------------------------------------------------------------------
rule "acknowledge timer expires"
  running() & tx_out > 0 & !tx_timeout
==>
begin
  tx_timeout := true;
end;

ruleset v : vc_t do
  rule "far receive slot read out"
    running() & !loaded & far_filled[v] > 0
  ==>
  begin
    far_filled[v] := far_filled[v] - 1;
    far_freed[v] := (far_freed[v] + 1) % COUNT_MOD;
  end;

  -- On a freed slot and at the FCT interval, with at most one in flight
  rule "far end sends FCT"
    running() & !loaded & lane_near_n < TO_NEAR
    & !exists i : 0..TO_NEAR-1 do
        i < lane_near_n & lane_near[i].kind = FCT & lane_near[i].vc = v
      end
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := FCT;
    w.vc := v;
    w.count := far_freed[v];
    send_near(w);
  end;
end;

rule "faults stop"
  faults & !loaded
==>
begin
  faults := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "sequence window"
  tx_out <= WINDOW;

-- Without further faults, a frame can still be acknowledged until every
-- frame has been. Under load the model checks the bounds alone.
liveness "progress without faults"
  loaded | progress | tx_out = 0 & forall v : vc_t do tx_taken[v] = FRAMES end;
