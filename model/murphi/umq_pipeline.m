-- ============================================================================
-- umq_pipeline.m : one bank and its post pipeline, cycle by cycle
-- ============================================================================

const
  ROWS      : 3;
  SLOTS     : 2;
  KEYS      : 2;
  COUNTERS  : 2;
  SATURATED : 2;
  LOSSES    : 2;
  RECORDS   : 1;
  STAGES    : 2;
  ENTRIES   : 6;
  NO_ROW    : 3;
  NO_INSERT : 2;

  -- the bank is free in the cycle after the model's report, as in the cycle
  -- its report is on its pins, and the removal is five cycles behind that
  REMOVE_AFTER : 6;

  -- exact posts look up key 0, whose counter 0 key 1 shares
  POST_KEY  : 0;

type
  Row       : 0..ROWS-1;
  RowPtr    : 0..ROWS;
  Slot      : 0..SLOTS-1;
  Staged    : 0..SLOTS;
  Key       : 0..KEYS-1;
  Counter   : 0..COUNTERS-1;
  Level     : 0..SATURATED;
  Lost      : 0..LOSSES;
  RecIndex  : 0..RECORDS-1;
  RecCount  : 0..RECORDS;
  Entry     : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  InsInput  : 0..NO_INSERT;
  Delta     : 0..3;
  Stage     : 0..STAGES-1;
  Wait      : 0..REMOVE_AFTER-1;

  Post      : enum { NO_POST, EXACT, WILD };
  Command   : enum { IDLE_CMD, SCAN_CMD, REMOVE_CMD };
  Grid      : array [Row] of array [Slot] of boolean;
  Keys      : array [Row] of array [Slot] of Key;
  RowKeys   : array [Slot] of Key;

  -- post record, with the entries the post must see
  PostRecord : record
    row  : RowPtr;
    fill : Staged;
    post : Post;
    seen : Grid;
  end;

var
  -- row list and keys
  head     : Row;
  fill_row : Row;
  next     : array [Row] of RowPtr;
  prev     : array [Row] of RowPtr;
  in_list  : array [Row] of boolean;
  staged   : Staged;
  written  : boolean;
  staging  : RowKeys;
  sram     : Keys;
  valid    : Grid;

  -- filter
  level    : array [Counter] of Level;
  lost     : Lost;

  -- rebuild
  rebuilding   : boolean;
  walk_row     : Row;
  walk_slot    : Slot;
  walk_done    : boolean;
  counted      : array [Row] of boolean;
  rebuild_row  : Row;
  rebuild_fill : Staged;
  rehash_on    : array [Stage] of boolean;
  rehash_key   : array [Stage] of Key;

  -- post records, oldest first
  records      : array [RecIndex] of PostRecord;
  record_count : RecCount;

  -- scan
  scanning : boolean;
  scan     : PostRecord;
  scan_row : Row;
  lent     : boolean;

  -- top; a draining top takes no more inserts or posts
  draining    : boolean;
  credit      : Staged;
  removable   : boolean;
  remove_wait : Wait;
  remove_row  : Row;
  remove_slot : Slot;
  remove_key  : Key;

  -- reference
  true_key  : Keys;
  age       : array [Entry] of Entry;
  age_count : EntryCount;

-- ----------------------------------------------------------------------------
-- Hashes and matching
-- ----------------------------------------------------------------------------

-- key 0 has equal indices, key 1 shares counter 0 with it
function index_a(k : Key) : Counter;
begin
  return 0;
end;

function index_b(k : Key) : Counter;
begin
  return k;
end;

function hashes_to(k : Key; c : Counter) : boolean;
begin
  return index_a(k) = c | index_b(k) = c;
end;

function matches(k : Key; p : Post) : boolean;
begin
  return p = WILD | (p = EXACT & k = POST_KEY);
end;

function entry_of(r : Row; s : Slot) : Entry;
begin
  return r * SLOTS + s;
end;

function live_count() : EntryCount;
var
  n : EntryCount;
begin
  n := 0;
  for r : Row do
    for s : Slot do
      if valid[r][s] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_waits() : boolean;
begin
  return staged = SLOTS & !written;
end;

function link_waits() : boolean;
begin
  return staged = SLOTS & written & exists r : Row do !in_list[r] end;
end;

function idle() : boolean;
begin
  return record_count = 0 & !scanning & !rebuilding & lost < LOSSES
       & !write_waits() & !link_waits();
end;

-- ----------------------------------------------------------------------------
-- Reference
-- ----------------------------------------------------------------------------

function true_count(c : Counter) : EntryCount;
var
  n : EntryCount;
begin
  n := 0;
  for r : Row do
    for s : Slot do
      if valid[r][s] then
        if hashes_to(true_key[r][s], c) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function rank(e : Entry) : EntryCount;
var
  position : EntryCount;
begin
  position := age_count;
  for i : Entry do
    if i < age_count then
      if age[i] = e then
        position := i;
      end;
    end;
  end;
  return position;
end;

function must_see(seen : Grid; p : Post; r : Row; s : Slot) : boolean;
begin
  return valid[r][s] & seen[r][s] & matches(true_key[r][s], p);
end;

procedure age_append(e : Entry);
begin
  age[age_count] := e;
  age_count := age_count + 1;
end;

procedure age_drop(e : Entry);
var
  gone : boolean;
begin
  gone := false;
  for i : Entry do
    if i < age_count then
      if age[i] = e then
        gone := true;
      end;
      if gone & i < age_count - 1 then
        age[i] := age[i + 1];
      end;
    end;
  end;
  age_count := age_count - 1;
  undefine age[age_count];
end;

procedure check_report(hit : boolean; r0 : Row; s0 : Slot; k0 : Key);
begin
  if hit then
    assert valid[r0][s0] "report names a dead entry";
    assert scan.seen[r0][s0] "report names an entry the post must not see";
    assert k0 = true_key[r0][s0] "compare read a stale key";
    assert matches(k0, scan.post) "report does not match";
    assert !exists r : Row do exists s : Slot do
             must_see(scan.seen, scan.post, r, s)
             & rank(entry_of(r, s)) < rank(entry_of(r0, s0))
           end end
      "an older entry that the post must see matches";
  else
    assert !exists r : Row do exists s : Slot do
             must_see(scan.seen, scan.post, r, s)
           end end
      "scan missed an entry that the post must see";
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- inputs are the bank's input registers in this cycle
ruleset insert : InsInput; probe : Post; command : Command do
  rule "clock"
    (insert != NO_INSERT -> credit > 0 & !draining)
    & (probe != NO_POST -> record_count < RECORDS & !draining)
    & (command = SCAN_CMD -> !scanning & record_count > 0)
    & (command = REMOVE_CMD -> !scanning & removable & remove_wait = 0)
  ==>
  var
    -- state at the start of the cycle
    live0       : EntryCount;
    level0      : array [Counter] of Level;
    lost0       : Lost;
    staged0     : Staged;
    fill0       : Row;
    written0    : boolean;
    waits0      : boolean;
    head0       : Row;
    valid0      : Grid;
    staging0    : RowKeys;
    sram0       : Keys;
    rebuilding0 : boolean;
    walk_row0   : Row;
    walk_slot0  : Slot;
    walk_done0  : boolean;
    rehash_on0  : array [Stage] of boolean;
    busy0       : boolean;

    -- this cycle's events
    up          : array [Counter] of Delta;
    down        : array [Counter] of Delta;
    insert_up   : array [Counter] of Delta;
    lost_event  : boolean;
    zero_counters : boolean;
    rebuild_go  : boolean;
    row_write   : boolean;
    flag        : boolean;
    free_row    : RowPtr;
    new_row     : RowPtr;
    limit       : Staged;
    report      : boolean;
    hit         : boolean;
    hit_slot    : Slot;
    hit_key     : Key;
    read_key    : Key;
    value       : 0..SATURATED + 3;
  begin
    live0 := live_count();
    level0 := level;
    lost0 := lost;
    staged0 := staged;
    fill0 := fill_row;
    written0 := written;
    waits0 := write_waits();
    head0 := head;
    valid0 := valid;
    staging0 := staging;
    sram0 := sram;
    rebuilding0 := rebuilding;
    rehash_on0 := rehash_on;
    if rebuilding then
      walk_row0 := walk_row;
      walk_slot0 := walk_slot;
      walk_done0 := walk_done;
    end;

    -- a bank scans from the cycle its input register holds the command
    busy0 := scanning | command = SCAN_CMD;
    for c : Counter do
      up[c] := 0;
      down[c] := 0;
      insert_up[c] := 0;
    end;
    lost_event := false;

    -- probe: counters and tail as they stood at the start of the cycle
    if probe != NO_POST then
      if probe = WILD then
        flag := live0 > 0 | rebuilding0;
      else
        flag := (live0 > 0 & level0[index_a(POST_KEY)] > 0 & level0[index_b(POST_KEY)] > 0)
              | rebuilding0;
      end;
      if flag then
        cover "probe flags during a rebuild" rebuilding0;
        records[record_count].row := fill0;
        records[record_count].fill := staged0;
        records[record_count].post := probe;
        records[record_count].seen := valid0;
        record_count := record_count + 1;
      else
        assert !exists r : Row do exists s : Slot do
                 valid0[r][s] & matches(true_key[r][s], probe)
               end end
          "post not flagged although a live entry matches";
      end;
    end;

    -- insert lands in the fill row
    if insert != NO_INSERT then
      if staged0 = SLOTS then
        error "insert without a free slot";
      end;
      cover "insert lands with a probe" probe != NO_POST;
      staging[staged0] := insert;
      valid[fill0][staged0] := true;
      true_key[fill0][staged0] := insert;
      for q : RecIndex do
        if q < record_count then
          records[q].seen[fill0][staged0] := false;
        end;
      end;
      if scanning then
        scan.seen[fill0][staged0] := false;
      end;
      age_append(entry_of(fill0, staged0));
      staged := staged0 + 1;
      credit := credit - 1;
      insert_up[index_a(insert)] := 1;
      if index_b(insert) != index_a(insert) then
        insert_up[index_b(insert)] := 1;
      end;
      for c : Counter do
        up[c] := insert_up[c];
      end;
    end;

    -- removal, counted entries only during a rebuild
    if command = REMOVE_CMD then
      if !valid0[remove_row][remove_slot] then
        error "removal of a dead entry";
      end;
      valid[remove_row][remove_slot] := false;
      undefine true_key[remove_row][remove_slot];
      if remove_row = fill0 & !written0 then
        undefine staging[remove_slot];
      else
        undefine sram[remove_row][remove_slot];
      end;
      age_drop(entry_of(remove_row, remove_slot));
      for q : RecIndex do
        if q < record_count then
          records[q].seen[remove_row][remove_slot] := false;
        end;
      end;

      if !rebuilding0
         | counted[remove_row]
         | (remove_row = walk_row0 & remove_slot < walk_slot0) then
        down[index_a(remove_key)] := 1;
        if index_b(remove_key) != index_a(remove_key) then
          down[index_b(remove_key)] := 1;
        end;
        for c : Counter do
          if down[c] > 0 & level0[c] = SATURATED then
            lost_event := true;
          end;
        end;
      else
        cover "removal skips an uncounted entry" true;
      end;
      cover "removal during a rebuild walk" rebuilding0 & !walk_done0;
      removable := false;
      undefine remove_wait;
      undefine remove_row;
      undefine remove_slot;
      undefine remove_key;
    end;

    -- rebuild increment lands
    if rehash_on[STAGES - 1] then
      up[index_a(rehash_key[STAGES - 1])] := up[index_a(rehash_key[STAGES - 1])] + 1;
      if index_b(rehash_key[STAGES - 1]) != index_a(rehash_key[STAGES - 1]) then
        up[index_b(rehash_key[STAGES - 1])] := up[index_b(rehash_key[STAGES - 1])] + 1;
      end;
    end;
    for i : Stage do
      if i > 0 then
        rehash_on[STAGES - i] := rehash_on[STAGES - 1 - i];
        if rehash_on[STAGES - i] then
          rehash_key[STAGES - i] := rehash_key[STAGES - 1 - i];
        else
          undefine rehash_key[STAGES - i];
        end;
      end;
    end;
    rehash_on[0] := false;
    undefine rehash_key[0];

    -- row write: next cycle between scans, one lent cycle during a scan
    row_write := waits0 & (!busy0 | !lent);
    if row_write then
      for s : Slot do
        if valid[fill0][s] then
          sram[fill0][s] := staging[s];
        end;
      end;
      written := true;
      if busy0 then
        cover "row write lent to a scan" true;
        lent := true;
      end;
    end;

    -- rebuild start and counter clears
    rebuild_go := !rebuilding0 & lost0 = LOSSES & !waits0 & !busy0;
    zero_counters := live0 = 0 | rebuild_go;
    for c : Counter do
      if zero_counters then
        level[c] := insert_up[c];
      elsif level0[c] = SATURATED then
        level[c] := SATURATED;
      else
        value := level0[c] + up[c];
        if value < down[c] then
          level[c] := 0;
        elsif value - down[c] >= SATURATED then
          level[c] := SATURATED;
        else
          level[c] := value - down[c];
        end;
      end;
    end;
    if zero_counters then
      lost := 0;
    elsif lost_event & lost0 < LOSSES then
      lost := lost0 + 1;
    end;

    if rebuild_go then
      cover "rebuild starts" true;
      rebuilding := true;
      rebuild_row := fill0;
      rebuild_fill := staged0;
      for r : Row do
        counted[r] := !in_list[r];
      end;
      walk_row := head0;
      walk_slot := 0;
      walk_done := false;
    end;

    -- rebuild walk, one slot a cycle, stopped by scans and row writes
    if rebuilding0 & !walk_done0 & !busy0 & !row_write then
      if walk_row0 = rebuild_row then
        limit := rebuild_fill;
      else
        limit := SLOTS;
      end;
      if walk_slot0 < limit then
        if valid0[walk_row0][walk_slot0] then
          rehash_on[0] := true;
          if walk_row0 = fill0 & !written0 then
            rehash_key[0] := staging0[walk_slot0];
          else
            rehash_key[0] := sram0[walk_row0][walk_slot0];
          end;
        end;
      end;
      if walk_slot0 + 1 >= limit then
        counted[walk_row0] := true;
        if walk_row0 = rebuild_row then
          cover "rebuild walk ends" true;
          walk_done := true;
        else
          walk_row := next[walk_row0];
          walk_slot := 0;
        end;
      else
        walk_slot := walk_slot0 + 1;
      end;
    end;

    -- the last key's increment lands before the bank stops flagging every post
    if rebuilding0 & walk_done0
       & forall i : Stage do i = STAGES - 1 | !rehash_on0[i] end then
      rebuilding := false;
    end;
    if !rebuilding then
      undefine walk_row;
      undefine walk_slot;
      undefine walk_done;
      undefine counted;
      undefine rebuild_row;
      undefine rebuild_fill;
    end;

    -- new fill row once the old one is written
    new_row := NO_ROW;
    if staged0 = SLOTS & written0 then
      for r : Row do
        if new_row = NO_ROW & !in_list[r] then
          new_row := r;
        end;
      end;
    end;

    -- free the lowest empty row between scans and rebuilds
    free_row := NO_ROW;
    if !busy0 & !rebuilding0 & !rebuild_go then
      for r : Row do
        if free_row = NO_ROW & in_list[r] & r != fill0
           & !exists s : Slot do valid0[r][s] end then
          free_row := r;
        end;
      end;
    end;

    if free_row != NO_ROW then
      cover "row freed with a record on it"
        exists q : RecIndex do q < record_count & records[q].row = free_row end;
      if prev[free_row] = NO_ROW then
        head := next[free_row];
      else
        next[prev[free_row]] := next[free_row];
      end;
      prev[next[free_row]] := prev[free_row];
      for q : RecIndex do
        if q < record_count then
          if records[q].row = free_row then
            records[q].row := prev[free_row];
            records[q].fill := SLOTS;
          end;
        end;
      end;
      in_list[free_row] := false;
      undefine next[free_row];
      undefine prev[free_row];
      undefine sram[free_row];
    end;

    -- the credit reaches the top before any insert can use it
    if new_row != NO_ROW then
      in_list[new_row] := true;
      next[fill0] := new_row;
      prev[new_row] := fill0;
      next[new_row] := NO_ROW;
      fill_row := new_row;
      staged := 0;
      written := false;
      undefine staging;
      credit := credit + SLOTS;
      if rebuilding then
        counted[new_row] := true;
      end;
    end;

    -- scan: one row a cycle from the head to the recorded tail
    if command = SCAN_CMD then
      scan := records[0];
      for q : RecIndex do
        if q < record_count - 1 then
          records[q] := records[q + 1];
        end;
      end;
      record_count := record_count - 1;
      undefine records[record_count];
      scanning := true;
      if scan.row != NO_ROW then
        scan_row := head0;
      end;
    end;

    report := false;
    hit := false;
    if scanning then
      if scan.row = NO_ROW then
        cover "record points to no row" true;
        report := true;
      elsif !row_write then
        for s : Slot do
          if !hit & valid0[scan_row][s]
             & (scan_row != scan.row | s < scan.fill) then
            if scan_row = fill0 & !written0 then
              read_key := staging0[s];
            else
              read_key := sram0[scan_row][s];
            end;
            if matches(read_key, scan.post) then
              hit := true;
              hit_slot := s;
              hit_key := read_key;
            end;
          end;
        end;
        if hit | scan_row = scan.row then
          report := true;
        else
          scan_row := next[scan_row];
        end;
      end;
    end;

    -- the top removes from REMOVE_AFTER cycles after the report on, later
    -- while the answer waits for a result place, or never when a scan
    -- command shows that another bank's entry won
    if removable & command = SCAN_CMD then
      removable := false;
      undefine remove_wait;
      undefine remove_row;
      undefine remove_slot;
      undefine remove_key;
    elsif removable & command != REMOVE_CMD then
      if remove_wait > 0 then
        remove_wait := remove_wait - 1;
      else
        cover "removal waits for a result place" true;
      end;
    end;

    -- report to the top
    if report then
      check_report(hit, scan_row, hit_slot, hit_key);
      if hit then
        cover "scan hits" true;
        removable := true;
        remove_wait := REMOVE_AFTER - 1;
        remove_row := scan_row;
        remove_slot := hit_slot;
        remove_key := hit_key;
      end;
      scanning := false;
      undefine scan;
      undefine scan_row;
      lent := false;
    end;
  end;
end;

rule "top drains"
  !draining
==>
begin
  draining := true;
end;

-- every drain ends idle, with inserts taken again
rule "top drained"
  draining & idle()
==>
begin
  assert credit > 0 | forall r : Row do in_list[r] end
    "no credit although a row is free";
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  head := 0;
  fill_row := 0;
  undefine next;
  undefine prev;
  next[0] := NO_ROW;
  prev[0] := NO_ROW;
  for r : Row do
    in_list[r] := r = 0;
    for s : Slot do
      valid[r][s] := false;
    end;
  end;
  staged := 0;
  written := false;
  undefine staging;
  undefine sram;

  for c : Counter do
    level[c] := 0;
  end;
  lost := 0;

  rebuilding := false;
  undefine walk_row;
  undefine walk_slot;
  undefine walk_done;
  undefine counted;
  undefine rebuild_row;
  undefine rebuild_fill;
  for i : Stage do
    rehash_on[i] := false;
  end;
  undefine rehash_key;

  undefine records;
  record_count := 0;

  scanning := false;
  undefine scan;
  undefine scan_row;
  lent := false;

  draining := false;
  credit := SLOTS;
  removable := false;
  undefine remove_wait;
  undefine remove_row;
  undefine remove_slot;
  undefine remove_key;

  undefine true_key;
  undefine age;
  age_count := 0;
end;

invariant "no record points to a freed row"
  forall q : RecIndex do
    q < record_count -> (records[q].row = NO_ROW | in_list[records[q].row])
  end;

invariant "the scan walks rows in the list"
  scanning & scan.row != NO_ROW -> in_list[scan.row] & in_list[scan_row];

invariant "the rebuild tail stays in the list"
  rebuilding -> in_list[rebuild_row];

invariant "counters cover the live entries outside a rebuild"
  !rebuilding ->
    forall c : Counter do
      level[c] = SATURATED | level[c] >= true_count(c)
    end;

invariant "credits match the free slots of the fill row"
  credit + staged <= SLOTS;
