-- ============================================================================
--  xip_messages.m    Read, write, drain and fill message protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
--  Sizes and rule switches
-- ----------------------------------------------------------------------------

-- Both lines are RAM lines in different write-buffer lines and one cache
-- set. Port 0 fetches only, port 1 reads and writes. Each rule switch is
-- true in the checked model; make turns one off at a time to show why the
-- rule is needed. STARVE makes port 1 a writer that posts to the line of the
-- waiting fetch at every drain start, and is checked with the rules on.

const
  LINES:        2;
  PARTS:        2;
  WAYS:         2;
  ENTRIES:      2;
  PORTS:        2;

  FILL_GUARD:   true;
  CLEAR_FIRST:  true;
  KEEP_WAKE:    true;
  FREE_AFTER_INVAL: true;
  NEWEST_ONLY:  true;
  OLDER_ONLY:   true;
  STARVE:       false;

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
  Value: record
    cur:    boolean;
    ok:     array [Port] of boolean;
  end;

  Block:  array [Part] of Value;
  Mask:   array [Part] of boolean;

  PortState: enum { P_IDLE, P_LOOKUP, P_WAIT };
  Reply:     enum { R_NONE, R_DATA, R_RETRY };
  FillState: enum { F_IDLE, F_REQ, F_DATA };

  -- waiting: the read waits for entry older to be freed
  -- drained: every entry older than the read has drained
  -- stalled, frees: frees seen since the first retry on an entry
  PortRec: record
    state:   PortState;
    line:    Line;
    part:    Part;
    woken:   boolean;
    request: boolean;
    reply:   Reply;
    good:    boolean;
    waiting: boolean;
    older:   Entry;
    drained: boolean;
    stalled: boolean;
    frees:   Frees;
  end;

  WayRec: record
    valid:     boolean;
    tag:       Line;
    data_line: Line;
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

  FillRec: record
    state:  FillState;
    line:   Line;
    way:    Way;
  end;

  LineMsg: record
    full:   boolean;
    line:   Line;
  end;

  DataMsg: record
    full:   boolean;
    data:   Block;
  end;

  DrainMsg: record
    full:   boolean;
    line:   Line;
    mask:   Mask;
    data:   Block;
  end;

var
  device:     array [Line] of Block;
  port:       array [Port] of PortRec;
  way:        array [Way] of WayRec;
  entry:      array [Entry] of EntryRec;
  fill:       FillRec;

  fill_req:   LineMsg;
  fill_data:  DataMsg;
  drain_req:  DrainMsg;
  drain_done: boolean;
  inval_req:  LineMsg;
  inval_done: boolean;

-- ----------------------------------------------------------------------------
--  Data copies
-- ----------------------------------------------------------------------------

procedure Mark(var v: Value; p: Port; own: boolean);
begin
  v.ok[p] := own & v.cur;
end;

procedure ClearOk(var v: Value; p: Port);
begin
  v.ok[p] := false;
end;

-- Visit every copy held anywhere. Mode 0 marks copies of (l, q) for port p
-- and clears the rest, mode 1 clears port p everywhere, mode 2 makes the
-- copies of (l, q) old after a write.
procedure Visit(mode: 0..2; p: Port; l: Line; q: Part);
begin
  for m: Line do
    for r: Part do
      if mode = 0 then
        Mark(device[m][r], p, m = l & r = q);
      elsif mode = 1 then
        ClearOk(device[m][r], p);
      elsif m = l & r = q then
        device[m][r].cur := false;
      endif;
    end;
  end;

  for w: Way do
    if !isundefined(way[w].data_line) then
      for r: Part do
        if mode = 0 then
          Mark(way[w].data[r], p, way[w].data_line = l & r = q);
        elsif mode = 1 then
          ClearOk(way[w].data[r], p);
        elsif way[w].data_line = l & r = q then
          way[w].data[r].cur := false;
        endif;
      end;
    endif;
  end;

  for e: Entry do
    if entry[e].valid then
      for r: Part do
        if entry[e].mask[r] then
          if mode = 0 then
            Mark(entry[e].data[r], p, entry[e].line = l & r = q);
          elsif mode = 1 then
            ClearOk(entry[e].data[r], p);
          elsif entry[e].line = l & r = q then
            entry[e].data[r].cur := false;
          endif;
        endif;
      end;
    endif;
  end;

  if fill_data.full then
    for r: Part do
      if mode = 0 then
        Mark(fill_data.data[r], p, fill.line = l & r = q);
      elsif mode = 1 then
        ClearOk(fill_data.data[r], p);
      elsif fill.line = l & r = q then
        fill_data.data[r].cur := false;
      endif;
    end;
  endif;

  if drain_req.full then
    for r: Part do
      if drain_req.mask[r] then
        if mode = 0 then
          Mark(drain_req.data[r], p, drain_req.line = l & r = q);
        elsif mode = 1 then
          ClearOk(drain_req.data[r], p);
        elsif drain_req.line = l & r = q then
          drain_req.data[r].cur := false;
        endif;
      endif;
    end;
  endif;
end;

-- ----------------------------------------------------------------------------
--  Helpers
-- ----------------------------------------------------------------------------

function Pending(p: Port): boolean;
begin
  return port[p].state != P_IDLE;
end;

function LineMatch(l: Line): boolean;
begin
  return exists e: Entry do entry[e].valid & entry[e].line = l end;
end;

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

procedure Wake();
begin
  for p: Port do
    if port[p].state != P_IDLE then
      port[p].woken := true;
    endif;
  end;
end;

function AnyDrained(): boolean;
begin
  return exists p: Port do port[p].drained end;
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

procedure ClearWay(w: Way);
begin
  undefine way[w].tag;
  undefine way[w].data_line;
  undefine way[w].data;
end;

procedure Respond(p: Port; kind: Reply; good: boolean);
begin
  if port[p].reply != R_NONE then
    error "reply channel overrun";
  endif;
  port[p].reply := kind;
  if kind = R_DATA then
    port[p].good := good;
  endif;
end;

-- Write one word. Merge into the non-draining entry of the line, else
-- allocate the next entry in age order.
procedure Write(l: Line; q: Part);
var fresh: Value;
var target: Entry;
var found: boolean;
begin
  Visit(2, 0, l, q);
  fresh.cur := true;
  for p: Port do
    fresh.ok[p] := Pending(p) & port[p].line = l & port[p].part = q;
  end;

  found := false;
  for e: Entry do
    if entry[e].valid & !entry[e].draining & entry[e].line = l then
      if found then
        error "two open entries for one line";
      endif;
      found := true;
      target := e;
    endif;
  end;

  if !found then
    for e: Entry do
      if !found & !entry[e].valid then
        found := true;
        target := e;
      endif;
    end;
    if !found then
      error "write accepted without a free entry";
    endif;
    entry[target].age := Used() + 1;
    entry[target].valid := true;
    entry[target].draining := false;
    entry[target].drained := false;
    entry[target].invalidated := false;
    entry[target].line := l;
    for r: Part do
      entry[target].mask[r] := false;
    end;
  endif;

  entry[target].mask[q] := true;
  entry[target].data[q] := fresh;
end;

-- ----------------------------------------------------------------------------
--  Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l: Line do
    for q: Part do
      device[l][q].cur := true;
      for p: Port do
        device[l][q].ok[p] := false;
      end;
    end;
  end;

  for p: Port do
    port[p].state := P_IDLE;
    undefine port[p].line;
    undefine port[p].part;
    port[p].woken := false;
    port[p].request := false;
    port[p].reply := R_NONE;
    undefine port[p].good;
    port[p].waiting := false;
    undefine port[p].older;
    port[p].drained := false;
    port[p].stalled := false;
    port[p].frees := 0;
  end;

  for w: Way do
    way[w].valid := false;
    ClearWay(w);
  end;

  for e: Entry do
    entry[e].valid := false;
    entry[e].draining := false;
    entry[e].drained := false;
    entry[e].invalidated := false;
    undefine entry[e].age;
    undefine entry[e].line;
    undefine entry[e].mask;
    undefine entry[e].data;
  end;

  fill.state := F_IDLE;
  undefine fill.line;
  undefine fill.way;

  fill_req.full := false;
  undefine fill_req.line;
  fill_data.full := false;
  undefine fill_data.data;
  drain_req.full := false;
  undefine drain_req.line;
  undefine drain_req.mask;
  undefine drain_req.data;
  drain_done := false;
  inval_req.full := false;
  undefine inval_req.line;
  inval_done := false;
end;

-- ----------------------------------------------------------------------------
--  Ports
-- ----------------------------------------------------------------------------

ruleset p: Port; l: Line; q: Part do
  rule "read address phase"
    port[p].state = P_IDLE & !(STARVE & p = 1)
  ==>
  begin
    port[p].state := P_LOOKUP;
    port[p].line := l;
    port[p].part := q;
    port[p].woken := false;
    port[p].request := true;
    Visit(0, p, l, q);
  end;
end;

-- Posted write on port 1. It is accepted only with a free entry, a merge
-- counting as an allocation.
ruleset l: Line; q: Part do
  rule "posted write"
    port[1].state = P_IDLE & Used() < ENTRIES
    & (STARVE -> (Pending(0) & port[0].line = l & port[0].part != q))
  ==>
  begin
    Write(l, q);
  end;
end;

ruleset p: Port do
  rule "reply received"
    port[p].reply != R_NONE
  ==>
  begin
    if port[p].state != P_LOOKUP then
      error "reply to a port with no lookup";
    endif;

    if port[p].reply = R_DATA then
      if !port[p].good then
        if p = 0 then
          error "fetch returned data older than a completed write";
        else
          error "read returned data older than a completed write";
        endif;
      endif;
      Visit(1, p, 0, 0);
      port[p].state := P_IDLE;
      undefine port[p].line;
      undefine port[p].part;
      port[p].woken := false;
      port[p].waiting := false;
      undefine port[p].older;
      port[p].drained := false;
      port[p].stalled := false;
      port[p].frees := 0;
    elsif KEEP_WAKE & port[p].woken then
      port[p].woken := false;
      port[p].request := true;
    else
      port[p].woken := false;
      port[p].state := P_WAIT;
    endif;

    port[p].reply := R_NONE;
    undefine port[p].good;
  end;

  rule "woken retry"
    port[p].state = P_WAIT & port[p].woken
  ==>
  begin
    port[p].woken := false;
    port[p].state := P_LOOKUP;
    port[p].request := true;
  end;
end;

-- ----------------------------------------------------------------------------
--  Lookup
-- ----------------------------------------------------------------------------

function OpenCovers(l: Line; q: Part): boolean;
begin
  return exists e: Entry do
    entry[e].valid & !entry[e].draining & entry[e].line = l & entry[e].mask[q]
  end;
end;

function AnyCovers(l: Line; q: Part): boolean;
begin
  return exists e: Entry do
    entry[e].valid & entry[e].line = l & entry[e].mask[q]
  end;
end;

function Hit(l: Line): boolean;
begin
  return exists w: Way do way[w].valid & way[w].tag = l end;
end;

-- A read whose older entries have drained no longer searches the entries.
function Searched(p: Port): boolean;
begin
  return LineMatch(port[p].line) & !(OLDER_ONLY & port[p].drained);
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

ruleset p: Port do
  rule "lookup without miss start"
    port[p].request
    & (Searched(p) | Hit(port[p].line) | fill.state != F_IDLE)
  ==>
  var l: Line;
  var q: Part;
  var good: boolean;
  begin
    l := port[p].line;
    q := port[p].part;
    port[p].request := false;

    if Searched(p) then
      if OpenCovers(l, q) | (!NEWEST_ONLY & AnyCovers(l, q)) then
        good := false;
        for e: Entry do
          if entry[e].valid & entry[e].line = l & entry[e].mask[q] then
            if !NEWEST_ONLY | !entry[e].draining then
              good := entry[e].data[q].ok[p];
            endif;
          endif;
        end;
        Respond(p, R_DATA, good);
      else
        if OLDER_ONLY & !port[p].waiting then
          port[p].waiting := true;
          port[p].older := Newest(l);
        endif;
        port[p].stalled := true;
        Respond(p, R_RETRY, false);
      endif;
    elsif Hit(l) then
      for w: Way do
        if way[w].valid & way[w].tag = l then
          good := way[w].data_line = l & way[w].data[q].ok[p];
        endif;
      end;
      Respond(p, R_DATA, good);
    else
      Respond(p, R_RETRY, false);
    endif;
  end;
end;

-- Miss with the fill engine idle. The victim is any way, which covers the
-- pseudo-LRU choice.
ruleset p: Port; w: Way do
  rule "lookup miss starts fill"
    port[p].request
    & !Searched(p) & !Hit(port[p].line) & fill.state = F_IDLE
  ==>
  begin
    port[p].request := false;
    fill.state := F_REQ;
    fill.line := port[p].line;
    fill.way := w;
    if CLEAR_FIRST then
      way[w].valid := false;
      ClearWay(w);
    endif;
    if fill_req.full then
      error "fill request overrun";
    endif;
    fill_req.full := true;
    fill_req.line := port[p].line;
    Respond(p, R_RETRY, false);
  end;
end;

-- ----------------------------------------------------------------------------
--  Fill engine
-- ----------------------------------------------------------------------------

rule "fill data received"
  fill_data.full
==>
var w: Way;
begin
  if fill.state != F_REQ then
    error "fill data with no fill waiting";
  endif;
  w := fill.way;
  way[w].data_line := fill.line;
  way[w].data := fill_data.data;
  fill.state := F_DATA;
  fill_data.full := false;
  undefine fill_data.data;
end;

rule "fill tag and valid written"
  fill.state = F_DATA
==>
var w: Way;
begin
  w := fill.way;
  way[w].tag := fill.line;
  way[w].valid := true;
  fill.state := F_IDLE;
  undefine fill.line;
  undefine fill.way;
  Wake();
end;

-- ----------------------------------------------------------------------------
--  Invalidation
-- ----------------------------------------------------------------------------

rule "invalidate line"
  inval_req.full
==>
begin
  for w: Way do
    if way[w].valid & way[w].tag = inval_req.line then
      way[w].valid := false;
      if !(fill.state != F_IDLE & fill.way = w) then
        ClearWay(w);
      endif;
    endif;
  end;
  if inval_done then
    error "invalidation done overrun";
  endif;
  inval_done := true;
  inval_req.full := false;
  undefine inval_req.line;
end;

-- ----------------------------------------------------------------------------
--  Write buffer drain
-- ----------------------------------------------------------------------------

function Draining(): boolean;
begin
  return exists e: Entry do entry[e].valid & entry[e].draining end;
end;

ruleset e: Entry do
  rule "drain start"
    entry[e].valid & !entry[e].draining & entry[e].age = 1 & !Draining()
    & !drain_req.full & !inval_req.full
    & !(FILL_GUARD & fill.state != F_IDLE & fill.line = entry[e].line)
    & !(OLDER_ONLY & AnyDrained())
  ==>
  var l: Line;
  begin
    l := entry[e].line;
    entry[e].draining := true;
    drain_req.full := true;
    drain_req.line := l;
    drain_req.mask := entry[e].mask;
    drain_req.data := entry[e].data;
    inval_req.full := true;
    inval_req.line := l;

    -- a writer that posts to the other word of the line at every drain
    if STARVE & Pending(0) & port[0].line = l & Used() < ENTRIES then
      Write(l, 1 - port[0].part);
    endif;
  end;

  rule "entry freed"
    entry[e].valid & entry[e].draining & entry[e].drained
    & (entry[e].invalidated | !FREE_AFTER_INVAL)
  ==>
  begin
    entry[e].valid := false;
    entry[e].draining := false;
    entry[e].drained := false;
    entry[e].invalidated := false;
    undefine entry[e].age;
    undefine entry[e].line;
    undefine entry[e].mask;
    undefine entry[e].data;
    for f: Entry do
      if entry[f].valid then
        entry[f].age := entry[f].age - 1;
      endif;
    end;
    Freed(e);
    Wake();
  end;
end;

rule "drain done received"
  drain_done
==>
begin
  if !Draining() then
    error "drain done with no drain";
  endif;
  for e: Entry do
    if entry[e].valid & entry[e].draining then
      entry[e].drained := true;
    endif;
  end;
  drain_done := false;
end;

-- With FREE_AFTER_INVAL off the entry may be gone when the done arrives.
rule "invalidation done received"
  inval_done
==>
begin
  if Draining() then
    for e: Entry do
      if entry[e].valid & entry[e].draining then
        entry[e].invalidated := true;
      endif;
    end;
  elsif FREE_AFTER_INVAL then
    error "invalidation done with no drain";
  endif;
  inval_done := false;
end;

-- ----------------------------------------------------------------------------
--  HyperRAM sequencer
-- ----------------------------------------------------------------------------

rule "device read"
  fill_req.full & !fill_data.full
==>
begin
  fill_data.full := true;
  fill_data.data := device[fill_req.line];
  fill_req.full := false;
  undefine fill_req.line;
end;

rule "device write"
  drain_req.full & !drain_done
==>
begin
  for q: Part do
    if drain_req.mask[q] then
      device[drain_req.line][q] := drain_req.data[q];
    endif;
  end;
  drain_done := true;
  drain_req.full := false;
  undefine drain_req.line;
  undefine drain_req.mask;
  undefine drain_req.data;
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
    (way[w].valid & !LineMatch(way[w].tag))
    -> (way[w].data_line = way[w].tag
        & forall q: Part do way[w].data[q].cur end)
  end;

invariant "ownership: at most one draining entry"
  forall e: Entry do
    forall f: Entry do
      (entry[e].valid & entry[e].draining & entry[f].valid & entry[f].draining) -> e = f
    end
  end;

-- A stalled read waits for the entries that its line had at the stall, at
-- most ENTRIES, and no drain starts after them until it is served.
invariant "bound: a stalled read sees at most ENTRIES frees"
  forall p: Port do port[p].frees <= ENTRIES end;

liveness "every read completes"
  forall p: Port do port[p].state = P_IDLE end;
