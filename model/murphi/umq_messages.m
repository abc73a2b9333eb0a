-- ============================================================================
-- umq_messages.m : insert, post and removal messages over two banks
-- ============================================================================

const
  BANKS      : 2;
  SLOTS      : 2;
  KEYS       : 2;
  TAGS       : 2;
  SEQS       : 8;
  HALF       : 4;
  FLAGQ      : 2;
  RESQ       : 1;
  LAND_DEPTH : 1;
  CMD_DEPTH  : 2;

type
  Bank      : 0..BANKS-1;
  Slot      : 0..SLOTS-1;
  Fill      : 0..SLOTS;
  Key       : 0..KEYS-1;
  Tag       : 0..TAGS-1;
  TagCount  : 0..TAGS;
  Seq       : 0..SEQS-1;
  FlagIndex : 0..FLAGQ-1;
  FlagCount : 0..FLAGQ;
  ResIndex  : 0..RESQ-1;
  ResCount  : 0..RESQ;
  LandIndex : 0..LAND_DEPTH-1;
  LandCount : 0..LAND_DEPTH;
  CmdIndex  : 0..CMD_DEPTH-1;
  CmdCount  : 0..CMD_DEPTH;

  Mask      : enum { EXACT, ALL };
  LandKind  : enum { INS, PROBE };
  CmdKind   : enum { SCAN, REMOVE };
  Flags     : array [Bank] of boolean;

  Entry : record
    key : Key;
    seq : Seq;
  end;

  -- insert or probe between acceptance and its landing in the banks
  Land : record
    kind : LandKind;
    bank : Bank;
    key  : Key;
    seq  : Seq;
    tag  : Tag;
  end;

  -- command of the post sequencer to one bank
  Cmd : record
    kind : CmdKind;
    tag  : Tag;
    slot : Slot;
    seq  : Seq;
  end;

  Report : record
    hit  : boolean;
    slot : Slot;
    key  : Key;
    seq  : Seq;
  end;

  Answer : record
    tag     : Tag;
    flagged : boolean;
  end;

var
  -- top to bank
  land       : array [LandIndex] of Land;
  land_count : LandCount;
  cmd        : array [Bank] of array [CmdIndex] of Cmd;
  cmd_count  : array [Bank] of CmdCount;

  -- banks, entries oldest first; a record is the entry count a post must scan
  entry        : array [Bank] of array [Slot] of Entry;
  fill         : array [Bank] of Fill;
  records      : array [Bank] of array [FlagIndex] of Fill;
  record_count : array [Bank] of FlagCount;

  -- top
  credits      : array [Bank] of Fill;
  live_count   : array [Bank] of Fill;
  live_seq     : array [Seq] of boolean;
  flag_queue   : array [FlagIndex] of Tag;
  flag_count   : FlagCount;
  flags        : array [Tag] of Flags;
  waiting      : Flags;
  reported     : Flags;
  reports      : array [Bank] of Report;
  results      : array [ResIndex] of Answer;
  result_count : ResCount;

  -- NIC and reference; a draining NIC only drains with all-ones posts
  draining     : boolean;
  post_busy    : array [Tag] of boolean;
  post_key     : array [Tag] of Key;
  post_mask    : array [Tag] of Mask;
  post_flagged : array [Tag] of boolean;
  order        : array [Tag] of Tag;
  order_count  : TagCount;
  ref_live     : array [Seq] of boolean;
  ref_key      : array [Seq] of Key;
  ref_visible  : array [Seq] of array [Tag] of boolean;

-- ----------------------------------------------------------------------------
-- Rules of the block
-- ----------------------------------------------------------------------------

function matches(entry_key : Key; tag : Tag) : boolean;
begin
  return post_mask[tag] = ALL | entry_key = post_key[tag];
end;

-- a is older than b when the top bit of (a - b) is set
function older(a : Seq; b : Seq) : boolean;
begin
  return (a + SEQS - b) % SEQS >= HALF;
end;

-- one sequence a bucket; stall while a live entry lies half the ring behind
-- the next sequence or the one after
function window_stall() : boolean;
begin
  return exists s : Seq do
    live_seq[s] & (s = HALF | s = HALF + 1)
  end;
end;

function insert_ready() : boolean;
begin
  return !window_stall()
       & land_count < LAND_DEPTH
       & exists b : Bank do credits[b] > 0 end;
end;

function live_entries() : 0..SEQS;
var
  n : 0..SEQS;
begin
  n := 0;
  for s : Seq do
    if ref_live[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function probes_in_flight() : LandCount;
var
  n : LandCount;
begin
  n := 0;
  for i : LandIndex do
    if i < land_count then
      if land[i].kind = PROBE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- room for every post in flight and the next one
function post_ready() : boolean;
begin
  return land_count < LAND_DEPTH
       & flag_count + probes_in_flight() + 1 <= FLAGQ
       & result_count + probes_in_flight() + 1 <= RESQ
       & exists t : Tag do !post_busy[t] end;
end;

-- fewest live entries among banks with a credit, lowest index on a tie
function allocate() : Bank;
var
  best  : Bank;
  found : boolean;
begin
  found := false;
  for b : Bank do
    if credits[b] > 0 then
      if !found then
        best := b;
        found := true;
      elsif live_count[b] < live_count[best] then
        best := b;
      end;
    end;
  end;
  return best;
end;

function must_flag(b : Bank; tag : Tag) : boolean;
begin
  return exists i : Slot do
    i < fill[b] & matches(entry[b][i].key, tag)
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue steps
-- ----------------------------------------------------------------------------

procedure send_land(message : Land);
begin
  if land_count = LAND_DEPTH then
    error "landing queue overflow";
  end;
  land[land_count] := message;
  land_count := land_count + 1;
end;

procedure pop_land();
begin
  for i : LandIndex do
    if i < land_count - 1 then
      land[i] := land[i + 1];
    end;
  end;
  land_count := land_count - 1;
  undefine land[land_count];
end;

procedure send_cmd(b : Bank; message : Cmd);
begin
  if cmd_count[b] = CMD_DEPTH then
    error "command channel overflow";
  end;
  cmd[b][cmd_count[b]] := message;
  cmd_count[b] := cmd_count[b] + 1;
end;

procedure pop_cmd(b : Bank);
begin
  for i : CmdIndex do
    if i < cmd_count[b] - 1 then
      cmd[b][i] := cmd[b][i + 1];
    end;
  end;
  cmd_count[b] := cmd_count[b] - 1;
  undefine cmd[b][cmd_count[b]];
end;

procedure write_result(tag : Tag; flagged : boolean);
begin
  if result_count = RESQ then
    error "result queue overflow";
  end;
  results[result_count].tag := tag;
  results[result_count].flagged := flagged;
  result_count := result_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Reference checks
-- ----------------------------------------------------------------------------

function visible_match(tag : Tag; s : Seq) : boolean;
begin
  return ref_live[s] & ref_visible[s][tag] & matches(ref_key[s], tag);
end;

procedure check_miss(tag : Tag);
begin
  assert !exists s : Seq do visible_match(tag, s) end
    "miss while a visible entry matches";
end;

procedure check_hit(tag : Tag; key : Key; s : Seq);
begin
  assert ref_live[s] "entry removed twice";
  assert ref_visible[s][tag] "entry not visible to the post";
  assert ref_key[s] = key "answer key differs from the entry";
  assert matches(key, tag) "answer does not match";
  assert !exists o : Seq do visible_match(tag, o) & older(o, s) end
    "an older visible entry matches";

  ref_live[s] := false;
  undefine ref_key[s];
  undefine ref_visible[s];
end;

-- ----------------------------------------------------------------------------
-- Sequences, kept relative to the next expected one (always 0)
-- ----------------------------------------------------------------------------

procedure rotate_sequences();
var
  newest_live    : boolean;
  newest_key     : Key;
  newest_visible : array [Tag] of boolean;
begin
  newest_live := ref_live[0];
  if newest_live then
    newest_key := ref_key[0];
    newest_visible := ref_visible[0];
  end;
  for s : Seq do
    if s < SEQS - 1 then
      live_seq[s] := live_seq[s + 1];
      ref_live[s] := ref_live[s + 1];
      if ref_live[s] then
        ref_key[s] := ref_key[s + 1];
        ref_visible[s] := ref_visible[s + 1];
      else
        undefine ref_key[s];
        undefine ref_visible[s];
      end;
    end;
  end;
  live_seq[SEQS - 1] := newest_live;
  ref_live[SEQS - 1] := newest_live;
  ref_key[SEQS - 1] := newest_key;
  ref_visible[SEQS - 1] := newest_visible;

  for b : Bank do
    for i : Slot do
      if i < fill[b] then
        entry[b][i].seq := (entry[b][i].seq + SEQS - 1) % SEQS;
      end;
    end;
    for i : CmdIndex do
      if i < cmd_count[b] then
        if cmd[b][i].kind = REMOVE then
          cmd[b][i].seq := (cmd[b][i].seq + SEQS - 1) % SEQS;
        end;
      end;
    end;
    if reported[b] then
      if reports[b].hit then
        reports[b].seq := (reports[b].seq + SEQS - 1) % SEQS;
      end;
    end;
  end;
  for i : LandIndex do
    if i < land_count then
      if land[i].kind = INS then
        land[i].seq := (land[i].seq + SEQS - 1) % SEQS;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- NIC
-- ----------------------------------------------------------------------------

ruleset k : Key do
  rule "insert accepted"
    !draining & insert_ready()
  ==>
  var
    message : Land;
    b       : Bank;
  begin
    -- modular order exact for every live entry
    for s : Seq do
      if ref_live[s] then
        assert (SEQS - s) % SEQS < HALF "sequence window exceeded";
      end;
    end;

    b := allocate();
    credits[b] := credits[b] - 1;
    live_count[b] := live_count[b] + 1;
    undefine message;
    message.kind := INS;
    message.bank := b;
    message.key := k;
    message.seq := 0;
    send_land(message);

    assert !ref_live[0] "sequence reused while live";

    ref_live[0] := true;
    ref_key[0] := k;
    for t : Tag do
      ref_visible[0][t] := false;
    end;
    live_seq[0] := true;
    rotate_sequences();
  end;
end;

-- an all-ones post ignores its key, so only key 0 is offered with it
ruleset k : Key; m : Mask do
  rule "post accepted"
    (m = EXACT | k = 0)
    & post_ready()
    & (draining -> m = ALL & live_entries() > 0)
  ==>
  var
    tag     : Tag;
    message : Land;
  begin
    -- lowest free tag
    tag := 0;
    while post_busy[tag] do
      tag := tag + 1;
    end;

    post_busy[tag] := true;
    post_key[tag] := k;
    post_mask[tag] := m;
    order[order_count] := tag;
    order_count := order_count + 1;
    for s : Seq do
      if ref_live[s] then
        ref_visible[s][tag] := true;
      end;
    end;

    undefine message;
    message.kind := PROBE;
    message.tag := tag;
    send_land(message);
  end;
end;

rule "answer taken"
  result_count > 0
==>
var
  answer : Answer;
  found  : boolean;
begin
  answer := results[0];
  for i : ResIndex do
    if i < result_count - 1 then
      results[i] := results[i + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];

  assert post_busy[answer.tag] "answer for a post not outstanding";

  -- flagged answers in acceptance order
  found := false;
  for i : Tag do
    if i < order_count & !found then
      if order[i] = answer.tag then
        found := true;
      elsif answer.flagged then
        assert !post_flagged[order[i]] "flagged answer overtakes an older flagged post";
      end;
    end;
  end;

  -- drop from acceptance order
  found := false;
  for i : Tag do
    if i < order_count then
      if order[i] = answer.tag then
        found := true;
      end;
      if found & i < order_count - 1 then
        order[i] := order[i + 1];
      end;
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];

  post_busy[answer.tag] := false;
  for s : Seq do
    if ref_live[s] then
      ref_visible[s][answer.tag] := false;
    end;
  end;
  undefine post_key[answer.tag];
  undefine post_mask[answer.tag];
  undefine post_flagged[answer.tag];
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

rule "insert lands"
  land_count > 0 & land[0].kind = INS
==>
var
  b : Bank;
begin
  b := land[0].bank;
  if fill[b] = SLOTS then
    error "insert into a full bank";
  end;
  entry[b][fill[b]].key := land[0].key;
  entry[b][fill[b]].seq := land[0].seq;
  fill[b] := fill[b] + 1;
  pop_land();
end;

-- a bank flags freely when no live entry matches, never when empty;
-- the top collects the flags as they arrive
ruleset flag0 : boolean; flag1 : boolean do
  rule "probe lands"
    land_count > 0 & land[0].kind = PROBE
    & (flag0 -> fill[0] > 0)
    & (flag1 -> fill[1] > 0)
    & (!flag0 -> !must_flag(0, land[0].tag))
    & (!flag1 -> !must_flag(1, land[0].tag))
  ==>
  var
    tag  : Tag;
    flag : Flags;
  begin
    tag := land[0].tag;
    flag[0] := flag0;
    flag[1] := flag1;
    for b : Bank do
      if flag[b] then
        if record_count[b] = FLAGQ then
          error "record queue overflow";
        end;
        records[b][record_count[b]] := fill[b];
        record_count[b] := record_count[b] + 1;
      end;
    end;
    pop_land();

    post_flagged[tag] := flag0 | flag1;
    if flag0 | flag1 then
      if flag_count = FLAGQ then
        error "flagged-post queue overflow";
      end;
      flag_queue[flag_count] := tag;
      flag_count := flag_count + 1;
      flags[tag] := flag;
    else
      check_miss(tag);
      write_result(tag, false);
    end;
  end;
end;

-- a scan ends with its report to the top
ruleset b : Bank do
  rule "bank scans"
    cmd_count[b] > 0 & cmd[b][0].kind = SCAN
  ==>
  var
    limit : Fill;
    tag   : Tag;
  begin
    if record_count[b] = 0 then
      error "scan command without a record";
    end;
    if !waiting[b] then
      error "scan that the top does not wait for";
    end;
    tag := cmd[b][0].tag;

    limit := records[b][0];
    for i : FlagIndex do
      if i < record_count[b] - 1 then
        records[b][i] := records[b][i + 1];
      end;
    end;
    record_count[b] := record_count[b] - 1;
    undefine records[b][record_count[b]];

    undefine reports[b];
    reports[b].hit := false;
    for i : Slot do
      if !reports[b].hit & i < limit then
        if matches(entry[b][i].key, tag) then
          reports[b].hit := true;
          reports[b].slot := i;
          reports[b].key := entry[b][i].key;
          reports[b].seq := entry[b][i].seq;
        end;
      end;
    end;
    waiting[b] := false;
    reported[b] := true;
    pop_cmd(b);
  end;

  rule "bank removes"
    cmd_count[b] > 0 & cmd[b][0].kind = REMOVE
  ==>
  var
    slot : Slot;
  begin
    slot := cmd[b][0].slot;
    if slot >= fill[b] then
      error "removal of an empty slot";
    end;
    assert entry[b][slot].seq = cmd[b][0].seq "removal names another entry";

    for i : Slot do
      if i >= slot & i < fill[b] - 1 then
        entry[b][i] := entry[b][i + 1];
      end;
    end;
    fill[b] := fill[b] - 1;
    undefine entry[b][fill[b]];

    -- records past the removed entry shrink by one
    for i : FlagIndex do
      if i < record_count[b] then
        if records[b][i] > slot then
          records[b][i] := records[b][i] - 1;
        end;
      end;
    end;

    if credits[b] = SLOTS then
      error "credit beyond the bank's room";
    end;
    credits[b] := credits[b] + 1;
    pop_cmd(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Top
-- ----------------------------------------------------------------------------

rule "top sends scans"
  flag_count > 0 & !exists b : Bank do waiting[b] | reported[b] end
==>
var
  tag     : Tag;
  message : Cmd;
begin
  tag := flag_queue[0];
  undefine message;
  message.kind := SCAN;
  message.tag := tag;
  for b : Bank do
    if flags[tag][b] then
      waiting[b] := true;
      send_cmd(b, message);
    end;
  end;
end;

-- the answer keeps a place for every post still in flight
rule "top answers"
  flag_count > 0
  & exists b : Bank do reported[b] end
  & !exists b : Bank do waiting[b] end
  & result_count + probes_in_flight() < RESQ
==>
var
  tag     : Tag;
  hit     : boolean;
  best    : Bank;
  message : Cmd;
begin
  tag := flag_queue[0];
  hit := false;
  for b : Bank do
    if reported[b] then
      if reports[b].hit then
        if !hit then
          hit := true;
          best := b;
        elsif older(reports[b].seq, reports[best].seq) then
          best := b;
        end;
      end;
    end;
  end;

  if hit then
    check_hit(tag, reports[best].key, reports[best].seq);
    write_result(tag, true);
    live_seq[reports[best].seq] := false;
    live_count[best] := live_count[best] - 1;
    undefine message;
    message.kind := REMOVE;
    message.slot := reports[best].slot;
    message.seq := reports[best].seq;
    send_cmd(best, message);
  else
    check_miss(tag);
    write_result(tag, true);
  end;

  for i : FlagIndex do
    if i < flag_count - 1 then
      flag_queue[i] := flag_queue[i + 1];
    end;
  end;
  flag_count := flag_count - 1;
  undefine flag_queue[flag_count];
  undefine flags[tag];
  for b : Bank do
    reported[b] := false;
  end;
  undefine reports;
end;

rule "NIC drains"
  !draining
==>
begin
  draining := true;
end;

-- every drain ends empty, with inserts taken again
rule "NIC drained"
  draining
  & live_entries() = 0
  & forall t : Tag do !post_busy[t] end
  & land_count = 0
  & forall b : Bank do cmd_count[b] = 0 end
==>
begin
  assert insert_ready() "inserts held after the block emptied";
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  undefine land;
  undefine cmd;
  undefine entry;
  undefine records;
  undefine flag_queue;
  undefine flags;
  undefine reports;
  undefine results;
  undefine post_key;
  undefine post_mask;
  undefine post_flagged;
  undefine order;
  undefine ref_key;
  undefine ref_visible;

  land_count := 0;
  for b : Bank do
    cmd_count[b] := 0;
    fill[b] := 0;
    record_count[b] := 0;
    credits[b] := SLOTS;
    live_count[b] := 0;
    waiting[b] := false;
    reported[b] := false;
  end;
  for s : Seq do
    live_seq[s] := false;
    ref_live[s] := false;
  end;
  for t : Tag do
    post_busy[t] := false;
  end;
  flag_count := 0;
  result_count := 0;
  draining := false;
  order_count := 0;
end;

invariant "top and reference agree on live entries"
  forall s : Seq do live_seq[s] = ref_live[s] end;

invariant "records never reach past the entries"
  forall b : Bank do
    forall i : FlagIndex do
      i < record_count[b] -> records[b][i] <= fill[b]
    end
  end;

cover "window guard stalls"
  window_stall() & exists b : Bank do credits[b] > 0 end;

cover "both banks report hits"
  forall b : Bank do reported[b] & reports[b].hit end;

cover "answer waits for a result place"
  flag_count > 0
  & exists b : Bank do reported[b] end
  & !exists b : Bank do waiting[b] end
  & result_count + probes_in_flight() = RESQ;

cover "flagged-post queue full"
  flag_count = FLAGQ;

cover "probe in flight behind a removal sent after it"
  land_count > 0 & land[0].kind = PROBE
  & exists b : Bank do cmd_count[b] > 0 & cmd[b][0].kind = REMOVE end;
