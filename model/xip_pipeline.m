-- ============================================================================
--  xip_pipeline.m    Cycle-level lookup pipeline with CAM and fills
-- ============================================================================

-- ----------------------------------------------------------------------------
--  Sizes and rule switches
-- ----------------------------------------------------------------------------

-- Both lines are HyperRAM lines in one cache set and in different
-- write-buffer lines, so every fill write blocks every lookup. Port 0
-- fetches line 0 only, which keeps the liveness check within five minutes,
-- and port 1 reads and writes both lines. One rule fires per clk_mem cycle.
-- Each switch is true in the checked model, and make turns one off at a
-- time.

-- In a round, software changes the device content behind the cache and
-- then writes CTRL.CACHE_INV, which may reach the cache in any later cycle
-- and again before the round is over. To keep the run within five minutes,
-- the change is made in a cycle with no other input and an empty write
-- buffer, and port 1 posts no write until the round is over.

const
  LINES:        2;
  PARTS:        2;
  WAYS:         2;
  ENTRIES:      2;
  PORTS:        2;

  ARB_GUARD:    true;
  FWD_RETRY:    true;
  FILL_GUARD:   true;
  KEEP_WAKE:    true;
  CLEAR_FIRST:  true;
  OLDER_ONLY:   true;
  INV_STALE:    true;

type
  Line:   0..LINES-1;
  Part:   0..PARTS-1;
  Way:    0..WAYS-1;
  Entry:  0..ENTRIES-1;
  Port:   0..PORTS-1;
  Age:    1..ENTRIES;
  Frees:  0..ENTRIES+1;

  -- cur: the newest completed write of its word (or the reset value)
  -- ok[p]: port p may return this copy for its pending read
  -- old: read from the device before its content changed
  Value: record
    cur:    boolean;
    ok:     array [Port] of boolean;
    old:    boolean;
  end;

  Block:  array [Part] of Value;
  Mask:   array [Part] of boolean;

  -- REQ     cycle 1, requesting the read arbiter
  -- DECIDE  cycle 2, tag compare and CAM search
  -- HIT     cycle 3, way select
  -- FWD3    cycle 3, write-buffer SRAM read
  -- FWD4    cycle 4, forward data or fwd_retry
  -- RETRY   cycle 3, retry response
  -- WAIT    waiting for retry_wake
  -- waiting: the read waits for entry older to be freed
  -- drained: every entry older than the read has drained
  -- stalled, frees: frees seen since the first retry on an entry
  Stage: enum { S_IDLE, S_REQ, S_DECIDE, S_HIT, S_FWD3, S_FWD4, S_RETRY, S_WAIT };

  FillState:  enum { F_IDLE, F_REQ, F_WORD0, F_BEATS, F_WORD1, F_TAG };
  DrainState: enum { D_IDLE, D_STAGE, D_DEVICE };

  -- C_LOADED       every copy holds the device content
  -- C_CHANGED      changed behind the cache, not yet invalidated
  -- C_INVALIDATED  CACHE_INV has reached the cache since the change, and
  --                copies from before it are left
  Content:    enum { C_LOADED, C_CHANGED, C_INVALIDATED };

  PortRec: record
    stage:     Stage;
    line:      Line;
    part:      Part;
    woken:     boolean;
    tag_read:  array [Way] of Line;
    way_good:  array [Way] of boolean;
    way_old:   array [Way] of boolean;
    hit_way:   Way;
    fwd_entry: Entry;
    good:      boolean;
    retry:     boolean;
    waiting:   boolean;
    older:     Entry;
    drained:   boolean;
    stalled:   boolean;
    frees:     Frees;
  end;

  WayRec: record
    valid:     boolean;
    tag:       Line;
    data_line: array [Part] of Line;
    data:      Block;
  end;

  EntryRec: record
    valid:       boolean;
    draining:    boolean;
    age:         Age;
    line:        Line;
    mask:        Mask;
    data:        Block;
    drained:     boolean;
    invalidated: boolean;
  end;

  WriteStage: record
    valid:  boolean;
    line:   Line;
    part:   Part;
    data:   Value;
  end;

var
  device:      array [Line] of Block;
  port:        array [Port] of PortRec;
  way:         array [Way] of WayRec;
  lru:         Way;
  entry:       array [Entry] of EntryRec;
  held:        boolean;
  held_line:   Line;
  held_part:   Part;
  stage1:      WriteStage;
  stage2:      WriteStage;
  rr:          Port;

  fill_state:  FillState;
  fill_line:   Line;
  fill_way:    Way;
  fill_buffer: Block;
  fill_stale:  boolean;

  drain_state: DrainState;
  drain_entry: Entry;
  drain_data:  Block;
  inval_busy:  boolean;
  inval_line:  Line;

  fill_wake:   boolean;
  free_wake:   boolean;

  content:     Content;

-- ----------------------------------------------------------------------------
--  Data copies
-- ----------------------------------------------------------------------------

procedure Touch(var v: Value; mode: 0..2; p: Port; own: boolean);
begin
  if mode = 0 then
    v.ok[p] := own & v.cur;
  elsif mode = 1 then
    v.ok[p] := false;
  elsif own then
    v.cur := false;
  endif;
end;

-- Mode 0 marks the copies of (l, q) that port p may return, mode 1 clears
-- port p everywhere, mode 2 makes the copies of (l, q) old.
procedure Visit(mode: 0..2; p: Port; l: Line; q: Part);
begin
  for m: Line do
    for r: Part do
      Touch(device[m][r], mode, p, m = l & r = q);
    end;
  end;

  for w: Way do
    for r: Part do
      if !isundefined(way[w].data[r].cur) then
        Touch(way[w].data[r], mode, p, way[w].data_line[r] = l & r = q);
      endif;
    end;
  end;

  for e: Entry do
    if entry[e].valid then
      for r: Part do
        if entry[e].mask[r] then
          Touch(entry[e].data[r], mode, p, entry[e].line = l & r = q);
        endif;
      end;
    endif;
  end;

  if stage2.valid then
    Touch(stage2.data, mode, p, stage2.line = l & stage2.part = q);
  endif;

  if fill_state = F_WORD0 | fill_state = F_BEATS | fill_state = F_WORD1 then
    for r: Part do
      if !isundefined(fill_buffer[r].cur) then
        Touch(fill_buffer[r], mode, p, fill_line = l & r = q);
      endif;
    end;
  endif;

  if drain_state = D_DEVICE then
    for r: Part do
      if !isundefined(drain_data[r].cur) then
        Touch(drain_data[r], mode, p, entry[drain_entry].line = l & r = q);
      endif;
    end;
  endif;
end;

-- ----------------------------------------------------------------------------
--  Helpers
-- ----------------------------------------------------------------------------

function Used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entry[e].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function LineMatch(l: Line): boolean;
begin
  return exists e: Entry do entry[e].valid & entry[e].line = l end;
end;

function Pending(p: Port): boolean;
begin
  return port[p].stage != S_IDLE;
end;

procedure PortIdle(p: Port);
begin
  port[p].stage := S_IDLE;
  undefine port[p].line;
  undefine port[p].part;
  port[p].woken := false;
  undefine port[p].tag_read;
  undefine port[p].way_good;
  undefine port[p].way_old;
  undefine port[p].hit_way;
  undefine port[p].fwd_entry;
  undefine port[p].good;
  port[p].retry := false;
  port[p].waiting := false;
  undefine port[p].older;
  port[p].drained := false;
  port[p].stalled := false;
  port[p].frees := 0;
end;

-- The newest entry of the line, which drains after every older one
function Newest(l: Line): Entry;
var n: Entry;
var top: 0..ENTRIES;
begin
  top := 0;
  for e: Entry do
    if entry[e].valid & entry[e].line = l & entry[e].age > top then
      top := entry[e].age;
      n := e;
    endif;
  end;
  return n;
end;

-- A lookup that matched and did not forward waits for the newest entry of
-- its line. The record is kept until the read is served.
procedure Stall(p: Port; e: Entry);
begin
  if OLDER_ONLY & !port[p].waiting & !port[p].drained then
    port[p].waiting := true;
    port[p].older := e;
  endif;
  port[p].stalled := true;
end;

-- Counted up to one past the bound, which the invariant then reports.
procedure Freed(e: Entry);
begin
  for p: Port do
    if port[p].waiting & port[p].older = e then
      port[p].waiting := false;
      port[p].drained := true;
    endif;
    if port[p].stalled & port[p].frees < ENTRIES + 1 then
      port[p].frees := port[p].frees + 1;
    endif;
  end;
end;

procedure ClearStage(var s: WriteStage);
begin
  s.valid := false;
  undefine s.line;
  undefine s.part;
  undefine s.data;
end;

procedure ClearEntry(e: Entry);
begin
  entry[e].valid := false;
  entry[e].draining := false;
  entry[e].drained := false;
  entry[e].invalidated := false;
  undefine entry[e].age;
  undefine entry[e].line;
  undefine entry[e].mask;
  undefine entry[e].data;
end;

procedure ClearWay(w: Way);
begin
  undefine way[w].tag;
  undefine way[w].data_line;
  undefine way[w].data;
end;

function OldLeft(): boolean;
begin
  for v: Way do
    for r: Part do
      if !isundefined(way[v].data[r].cur) & way[v].data[r].old then
        return true;
      endif;
    end;
  end;
  if fill_state = F_WORD0 | fill_state = F_BEATS | fill_state = F_WORD1 then
    for r: Part do
      if !isundefined(fill_buffer[r].cur) & fill_buffer[r].old then
        return true;
      endif;
    end;
  endif;
  for p: Port do
    for v: Way do
      if !isundefined(port[p].way_old[v]) & port[p].way_old[v] then
        return true;
      endif;
    end;
  end;
  return false;
end;

procedure Deliver(p: Port; good: boolean);
begin
  if !good then
    if p = 0 then
      error "fetch returned data older than a completed write";
    else
      error "read returned data older than a completed write";
    endif;
  endif;
  Visit(1, p, 0, 0);
  PortIdle(p);
end;

-- ----------------------------------------------------------------------------
--  Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l: Line do
    for q: Part do
      device[l][q].cur := true;
      device[l][q].old := false;
      for p: Port do
        device[l][q].ok[p] := false;
      end;
    end;
  end;
  for p: Port do
    PortIdle(p);
  end;
  for w: Way do
    way[w].valid := false;
    ClearWay(w);
  end;
  lru := 0;
  for e: Entry do
    ClearEntry(e);
  end;
  held := false;
  undefine held_line;
  undefine held_part;
  ClearStage(stage1);
  ClearStage(stage2);
  rr := 0;
  fill_state := F_IDLE;
  undefine fill_line;
  undefine fill_way;
  undefine fill_buffer;
  fill_stale := false;
  drain_state := D_IDLE;
  undefine drain_entry;
  undefine drain_data;
  inval_busy := false;
  undefine inval_line;
  fill_wake := false;
  free_wake := false;
  content := C_LOADED;
end;

-- ----------------------------------------------------------------------------
--  One clk_mem cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: read0 (0 none, else the word of a fetch of line 0),
-- act1 (0 none, 1-4 read, 5-8 write), event (0 none, 1 a group of four
-- fill beats ready in the FIFO, 2 drain write done) and soft (the next
-- software step, the content change in C_LOADED and CACHE_INV reaching the
-- cache otherwise). The device read is taken at the first group, and the
-- second group may come any cycle later.
ruleset read0: 0..PARTS; act1: 0..8; event: 0..2; soft: boolean do
  rule "cycle"
    (read0 != 0 -> port[0].stage = S_IDLE)
    & (act1 != 0 -> (port[1].stage = S_IDLE & !held))
    & (event = 1 -> (fill_state = F_REQ | fill_state = F_BEATS))
    & (event = 2 -> (drain_state = D_DEVICE & !entry[drain_entry].drained))
    & (act1 >= 5 -> content = C_LOADED)
    & ((soft & content = C_LOADED)
       -> (read0 = 0 & act1 = 0 & event = 0 & !held & !stage1.valid & !stage2.valid & Used() = 0))
  ==>
  var wake:        boolean;
  var old:         boolean;
  var inval:       boolean;
  var change:      boolean;
  var next_fill:   boolean;
  var next_free:   boolean;
  var tag_write:   boolean;
  var data_write:  boolean;
  var data_word:   Part;
  var wb_write:    boolean;
  var wb_entry:    Entry;
  var wb_part:     Part;
  var fwd_read:    boolean;
  var granted:     boolean;
  var grant:       Port;
  var room:        boolean;
  var found:       boolean;
  var l:           Line;
  var q:           Part;
  var e:           Entry;
  var w:           Way;
  var victim:      Way;
  var start_fill:  boolean;
  var miss_line:   Line;
  var inval_read:  boolean;
  var new1:        WriteStage;
  var fill_active: boolean;
  var active_line: Line;
  begin
    wake := fill_wake | free_wake;
    inval := soft & content != C_LOADED;
    change := soft & content = C_LOADED;
    fill_active := fill_state != F_IDLE;
    if fill_active then
      active_line := fill_line;
    endif;
    next_fill := false;
    next_free := false;

    -- Port-0 writes of this cycle, all from registered state
    tag_write := fill_state = F_TAG;
    data_write := fill_state = F_WORD0 | fill_state = F_WORD1;
    if fill_state = F_WORD1 then
      data_word := 1;
    else
      data_word := 0;
    endif;

    -- The invalidation read shares tag port 0 with the fill tag write,
    -- which goes first.
    inval_read := inval_busy & !tag_write;

    -- Write stage 2: CAM search, merge or allocate
    wb_write := false;
    if stage2.valid then
      found := false;
      for f: Entry do
        if entry[f].valid & !entry[f].draining & entry[f].line = stage2.line then
          if found then
            error "two open entries for one line";
          endif;
          found := true;
          wb_entry := f;
        endif;
      end;
      if !found then
        for f: Entry do
          if !found & !entry[f].valid then
            found := true;
            wb_entry := f;
          endif;
        end;
        if !found then
          error "write allocated with no free entry";
        endif;
      endif;
      wb_write := true;
      wb_part := stage2.part;
    endif;

    -- Forward reads of the write-buffer SRAM port 1
    fwd_read := false;
    for p: Port do
      if port[p].stage = S_FWD3 then
        fwd_read := true;
        if wb_write & wb_entry = port[p].fwd_entry & wb_part = port[p].part then
          if FWD_RETRY then
            port[p].retry := true;
            Stall(p, port[p].fwd_entry);
          else
            error "forward read collides with a merge in the SRAM";
          endif;
        else
          port[p].good := entry[port[p].fwd_entry].data[port[p].part].ok[p];
          port[p].retry := false;
        endif;
        port[p].stage := S_FWD4;
      elsif port[p].stage = S_FWD4 then
        if port[p].retry then
          port[p].retry := false;
          port[p].stage := S_REQ;
          undefine port[p].fwd_entry;
          undefine port[p].good;
        else
          Deliver(p, port[p].good);
        endif;
      endif;
    end;

    -- Hit response in cycle 3
    for p: Port do
      if port[p].stage = S_HIT then
        Deliver(p, port[p].good);
      endif;
    end;

    -- Retry response and wait. A wake seen from the grant up to the
    -- response sends the port back at once.
    for p: Port do
      if port[p].stage = S_RETRY then
        if KEEP_WAKE & (wake | port[p].woken) then
          port[p].stage := S_REQ;
        else
          port[p].stage := S_WAIT;
        endif;
        port[p].woken := false;
      elsif port[p].stage = S_WAIT then
        if wake then
          port[p].stage := S_REQ;
        endif;
      elsif port[p].stage = S_DECIDE & wake then
        port[p].woken := true;
      endif;
    end;

    -- Decision in cycle 2, against the entries and valid bits before this
    -- edge. A read whose older entries have drained skips the entries.
    start_fill := false;
    for p: Port do
      if port[p].stage = S_DECIDE then
        l := port[p].line;
        q := port[p].part;
        if LineMatch(l) & !(OLDER_ONLY & port[p].drained) then
          found := false;
          for f: Entry do
            if entry[f].valid & !entry[f].draining & entry[f].line = l & entry[f].mask[q] then
              found := true;
              port[p].fwd_entry := f;
            endif;
          end;
          if found then
            port[p].stage := S_FWD3;
          else
            port[p].stage := S_RETRY;
            Stall(p, Newest(l));
          endif;
        else
          found := false;
          for v: Way do
            if way[v].valid & !isundefined(port[p].tag_read[v]) & port[p].tag_read[v] = l then
              found := true;
              port[p].good := port[p].way_good[v];
              old := port[p].way_old[v];
              lru := v;
            endif;
          end;
          if found then
            if content = C_INVALIDATED & old then
              error "lookup after CACHE_INV hits data older than the invalidation";
            endif;
            port[p].stage := S_HIT;
          else
            port[p].stage := S_RETRY;
            if fill_state = F_IDLE & !start_fill then
              start_fill := true;
              miss_line := l;
            endif;
          endif;
        endif;
        undefine port[p].tag_read;
        undefine port[p].way_good;
        undefine port[p].way_old;
      endif;
    end;

    -- Read arbiter, cycle 1. No lookup is granted while port 0 of the
    -- tag or data SRAMs is written, because both lines share one set.
    granted := false;
    if !(ARB_GUARD & (tag_write | data_write)) then
      for k: Port do
        if !granted & port[(rr + k) % PORTS].stage = S_REQ then
          granted := true;
          grant := (rr + k) % PORTS;
        endif;
      end;
    endif;
    if granted then
      if tag_write | (data_write & data_word = port[grant].part) then
        error "lookup reads an SRAM word written by a fill at the same edge";
      endif;
      for v: Way do
        if isundefined(way[v].tag) then
          undefine port[grant].tag_read[v];
        else
          port[grant].tag_read[v] := way[v].tag;
        endif;
        if isundefined(way[v].data[port[grant].part].cur) then
          port[grant].way_good[v] := false;
          port[grant].way_old[v] := false;
        else
          port[grant].way_good[v] := way[v].data_line[port[grant].part] = port[grant].line
                                     & way[v].data[port[grant].part].ok[grant];
          port[grant].way_old[v] := way[v].data[port[grant].part].old;
        endif;
      end;
      port[grant].stage := S_DECIDE;
      port[grant].woken := false;
      rr := (grant + 1) % PORTS;
    endif;

    -- Fill engine. A stale fill leaves its way invalid, and its tag and
    -- data are dropped because an invalid way is never read.
    if fill_state = F_TAG then
      if INV_STALE & fill_stale then
        ClearWay(fill_way);
      else
        way[fill_way].tag := fill_line;
        way[fill_way].valid := true;
      endif;
      lru := fill_way;
      fill_state := F_IDLE;
      undefine fill_line;
      undefine fill_way;
      undefine fill_buffer;
      next_fill := true;
    elsif data_write then
      way[fill_way].data_line[data_word] := fill_line;
      way[fill_way].data[data_word] := fill_buffer[data_word];
      undefine fill_buffer[data_word];
      if fill_state = F_WORD0 then
        fill_state := F_BEATS;
      else
        fill_state := F_TAG;
      endif;
    elsif event = 1 & fill_state = F_REQ then
      fill_buffer := device[fill_line];
      fill_state := F_WORD0;
    elsif event = 1 then
      fill_state := F_WORD1;
    endif;

    if start_fill then
      victim := 1 - lru;
      for v: Way do
        if !way[v].valid then
          victim := v;
        endif;
      end;
      fill_state := F_REQ;
      fill_line := miss_line;
      fill_way := victim;
      if CLEAR_FIRST then
        way[victim].valid := false;
        ClearWay(victim);
      endif;
    endif;

    -- Invalidation of a draining line
    if inval_read then
      for v: Way do
        if way[v].valid & way[v].tag = inval_line then
          way[v].valid := false;
          ClearWay(v);
        endif;
      end;
      inval_busy := false;
      undefine inval_line;
      entry[drain_entry].invalidated := true;
    endif;

    -- Drain: device write, staging read, start
    if event = 2 then
      for r: Part do
        if entry[drain_entry].mask[r] then
          device[entry[drain_entry].line][r] := drain_data[r];
        endif;
      end;
      entry[drain_entry].drained := true;
      undefine drain_data;
    endif;

    if drain_state = D_DEVICE & entry[drain_entry].drained & entry[drain_entry].invalidated then
      e := drain_entry;
      ClearEntry(e);
      for f: Entry do
        if entry[f].valid then
          entry[f].age := entry[f].age - 1;
        endif;
      end;
      Freed(e);
      drain_state := D_IDLE;
      undefine drain_entry;
      next_free := true;
    elsif drain_state = D_STAGE & !fwd_read then
      if wb_write & wb_entry = drain_entry then
        error "drain staging read collides with a merge";
      endif;
      drain_data := entry[drain_entry].data;
      drain_state := D_DEVICE;
    elsif drain_state = D_IDLE & !(OLDER_ONLY & exists p: Port do port[p].drained end) then
      found := false;
      for f: Entry do
        if entry[f].valid & entry[f].age = 1 & !entry[f].draining then
          if !(FILL_GUARD & fill_active & active_line = entry[f].line) then
            found := true;
            e := f;
          endif;
        endif;
      end;
      if found then
        entry[e].draining := true;
        drain_state := D_STAGE;
        drain_entry := e;
        inval_busy := true;
        inval_line := entry[e].line;
      endif;
    endif;

    -- Write stage 2 lands at this edge, after the drain start so that a
    -- merge into an entry marked now is still staged.
    if stage2.valid then
      if !entry[wb_entry].valid then
        entry[wb_entry].valid := true;
        entry[wb_entry].draining := false;
        entry[wb_entry].drained := false;
        entry[wb_entry].invalidated := false;
        entry[wb_entry].age := Used();
        entry[wb_entry].line := stage2.line;
        for r: Part do
          entry[wb_entry].mask[r] := false;
        end;
      endif;
      entry[wb_entry].mask[stage2.part] := true;
      entry[wb_entry].data[stage2.part] := stage2.data;
    endif;

    -- Address phases of this cycle
    if read0 != 0 then
      port[0].stage := S_REQ;
      port[0].line := (read0 - 1) / PARTS;
      port[0].part := (read0 - 1) % PARTS;
      Visit(0, 0, port[0].line, port[0].part);
    endif;
    if act1 >= 1 & act1 <= 4 then
      port[1].stage := S_REQ;
      port[1].line := (act1 - 1) / PARTS;
      port[1].part := (act1 - 1) % PARTS;
      Visit(0, 1, port[1].line, port[1].part);
    endif;

    -- The data phase of stage 1 ends at this edge, so the write becomes
    -- the newest value of its word here.
    if stage1.valid then
      Visit(2, 0, stage1.line, stage1.part);
      new1.valid := true;
      new1.line := stage1.line;
      new1.part := stage1.part;
      new1.data.cur := true;
      new1.data.old := false;
      for p: Port do
        new1.data.ok[p] := Pending(p) & port[p].line = stage1.line & port[p].part = stage1.part;
      end;
      stage2 := new1;
    else
      ClearStage(stage2);
    endif;

    -- Write grant in the address phase. Free entries must outnumber the
    -- writes granted and not yet allocated, counting merges.
    room := ENTRIES - Used() > (stage1.valid ? 1 : 0) + (stage2.valid ? 1 : 0);
    if act1 >= 5 then
      held := true;
      held_line := (act1 - 5) / PARTS;
      held_part := (act1 - 5) % PARTS;
    endif;
    if held & room then
      stage1.valid := true;
      stage1.line := held_line;
      stage1.part := held_part;
      undefine stage1.data;
      held := false;
      undefine held_line;
      undefine held_part;
    else
      ClearStage(stage1);
    endif;

    -- CACHE_INV clears every valid bit at the edge that ends its cycle,
    -- after the tag write of this cycle. A way being filled is not valid
    -- and keeps its words.
    if inval then
      for v: Way do
        if way[v].valid then
          way[v].valid := false;
          ClearWay(v);
        endif;
      end;
      content := C_INVALIDATED;
    endif;

    -- Stale flag, held while the engine is busy in this cycle
    fill_stale := INV_STALE & (inval | (fill_stale & fill_active));

    -- Content change behind the cache
    if change then
      for v: Way do
        for r: Part do
          if !isundefined(way[v].data[r].cur) then
            way[v].data[r].old := true;
          endif;
        end;
      end;
      if fill_state = F_WORD0 | fill_state = F_BEATS | fill_state = F_WORD1 then
        for r: Part do
          if !isundefined(fill_buffer[r].cur) then
            fill_buffer[r].old := true;
          endif;
        end;
      endif;
      content := C_CHANGED;
    endif;

    -- Round over once no copy from before the change is left
    if content = C_INVALIDATED & !fill_stale & !OldLeft() then
      content := C_LOADED;
    endif;

    fill_wake := next_fill;
    free_wake := next_free;
  end;
end;

-- ----------------------------------------------------------------------------
--  Properties
-- ----------------------------------------------------------------------------

invariant "ownership: one open entry per line"
  forall l: Line do
    forall e: Entry do
      forall f: Entry do
        (entry[e].valid & !entry[e].draining & entry[e].line = l
         & entry[f].valid & !entry[f].draining & entry[f].line = l) -> e = f
      end
    end
  end;

invariant "data: a valid line with no entry is current"
  forall w: Way do
    (way[w].valid & !LineMatch(way[w].tag) & !(stage2.valid & stage2.line = way[w].tag))
    -> forall q: Part do way[w].data_line[q] = way[w].tag & way[w].data[q].cur end
  end;

-- A lookup whose tag compare comes after the cycle in which CACHE_INV
-- reached the cache never hits data that the device held before its
-- content change. This is checked at the compare, in the rule above.

-- A stalled read waits for the entries that its line had at the stall, at
-- most ENTRIES, and no drain starts after them until it is served.
invariant "bound: a stalled read sees at most ENTRIES frees"
  forall p: Port do port[p].frees <= ENTRIES end;

liveness "every read completes"
  forall p: Port do port[p].stage = S_IDLE end;
