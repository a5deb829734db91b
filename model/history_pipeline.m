-- =============================================================================
-- history_pipeline.m : history writes, index, line cache and engine loads
-- =============================================================================

-- One core after a clk-domain reset. The cache memory and the index banks
-- keep lines and pointers from before the reset, whose pointers the new lines
-- reuse, as they do after the region wraps at the largest region size. One
-- rule is one clock edge.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  LINES             : 4;       -- lines closed after the reset (pointers 0..LINES-1)
  SLOTS             : 2;       -- region slots
  QUEUE             : 2;       -- buffer queue lines
  SETS              : 2;       -- line cache sets
  TAGS              : 2;       -- read tags
  SHARE             : 2;       -- every SHARE-th write goes to the oldest queued line (8 in the design)
  INVALIDATE_DELAY  : 0;       -- edges from the close to the line cache invalidate
  STALE_SAME_EDGE   : true;    -- a read sent at the edge of the close is marked stale
  HOLD_STAGING      : true;    -- the same-slot hold also looks at the staging register
  STALE_ENDS_STREAM : true;    -- a stale return releases the engine waiting on it
  READ_WAITS        : true;    -- a read waits for the return of the engine's read outstanding

type
  Pointer     : 0..LINES-1;
  Header      : 0..LINES;      -- LINES stands for a header of another core or region
  Slot        : 0..SLOTS-1;
  Set         : 0..SETS-1;
  Tag         : 0..TAGS-1;
  Entry       : 0..QUEUE-1;
  Count       : 0..LINES;
  Share       : 0..SHARE-1;

  -- ghost content of a line: its header pointer, and whether it was written
  -- before the reset
  Content : record
    old       : boolean;
    pointer   : Header;
  end;

  Line : record
    valid     : boolean;
    pointer   : Pointer;
  end;

  IndexWrite : record
    valid     : boolean;
    pointer   : Pointer;
    second    : boolean;       -- first bank written, mirror bank next
  end;

  CacheLine : record
    valid     : boolean;
    pointer   : Pointer;
    data      : Content;
  end;

  Read : record
    valid     : boolean;
    pointer   : Pointer;
    engine    : boolean;       -- an engine waits on it
    stale     : boolean;
    data      : Content;       -- what the cache returns, fixed when it is sent
  end;

  Phase : enum { IDLE, LINE_HELD, LOOKUP, DECIDE, WANT_READ, WAIT_READ };

  Engine : record
    phase     : Phase;
    pointer   : Pointer;
    data      : Content;       -- line cache data out, in DECIDE
    tag       : Tag;           -- in WAIT_READ
  end;

  Stream : enum { NS_IDLE, NS_INDEX, NS_LOOKUP, NS_DECIDE, NS_WANT_READ };

-- =============================================================================
-- State
-- =============================================================================

var
  write_pointer   : Count;
  registers       : array [0..1] of Line;      -- closed lines, [0] the older
  queue           : array [Entry] of Line;     -- FIFO, [0] the oldest
  staging         : Line;
  share           : Share;
  written         : array [Pointer] of boolean;
  memory          : array [Slot] of Content;

  bank            : array [0..1] of Pointer;
  index_queue     : array [0..1] of IndexWrite;
  invalidate      : Line;

  line_cache      : array [Set] of CacheLine;
  reads           : array [Tag] of Read;
  read_head       : Line;
  head_engine     : boolean;                   -- the head belongs to the engine
  engine          : Engine;

  stream          : Stream;
  stream_pointer  : Pointer;
  stream_data     : Content;

-- =============================================================================
-- Helpers
-- =============================================================================

function slot_of(p : Pointer) : Slot;
begin
  return p % SLOTS;
end;

function set_of(p : Pointer) : Set;
begin
  return p % SETS;
end;

procedure clear_line(var l : Line);
begin
  l.valid := false;
  undefine l.pointer;
end;

procedure clear_read(var r : Read);
begin
  r.valid  := false;
  r.engine := false;
  r.stale  := false;
  undefine r.pointer;
  undefine r.data;
end;

procedure set_engine(ph : Phase);
begin
  engine.phase := ph;
  undefine engine.data;
  undefine engine.tag;
  if ph = IDLE then
    undefine engine.pointer;
  end;
end;

function queue_count() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  for e : Entry do
    if queue[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- every read belongs to the one engine, whether it loads anything or not
function read_outstanding() : boolean;
begin
  return exists t : Tag do reads[t].valid end;
end;

-- a line of this pointer has closed and not yet left the block
function in_block(p : Pointer) : boolean;
begin
  for r := 0 to 1 do
    if registers[r].valid & registers[r].pointer = p then
      return true;
    end;
  end;
  for e : Entry do
    if queue[e].valid & queue[e].pointer = p then
      return true;
    end;
  end;
  return staging.valid & staging.pointer = p;
end;

-- an older line of the same region slot is waiting in the buffer
function slot_held(p : Pointer) : boolean;
begin
  for e : Entry do
    if queue[e].valid & slot_of(queue[e].pointer) = slot_of(p) then
      return true;
    end;
  end;
  return HOLD_STAGING & staging.valid & slot_of(staging.pointer) = slot_of(p);
end;

procedure write_line(p : Pointer);
begin
  assert memory[slot_of(p)].old | memory[slot_of(p)].pointer < p
    "older line overwrites a newer one in the cache";
  memory[slot_of(p)].old     := false;
  memory[slot_of(p)].pointer := p;
  assert !written[p] "line written twice";
  written[p] := true;
end;

-- the engine takes a line for pointer p; the header check discards another
procedure load_engine(p : Pointer; d : Content; closed : Count);
begin
  undefine engine.data;
  undefine engine.tag;
  if d.pointer = p then
    assert !(d.old & p < closed) "engine loaded with a line older than the last closed for its pointer";
    engine.phase   := LINE_HELD;
    engine.pointer := p;
  else
    set_engine(IDLE);
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- Every slot of the cache memory holds a line from before the reset, of any
-- lap, and the index points at any pointer.

ruleset lap0 : 0..LINES/SLOTS; lap1 : 0..LINES/SLOTS; indexed : Pointer do
startstate "after a clk-domain reset"
begin
  write_pointer := 0;
  for r := 0 to 1 do
    clear_line(registers[r]);
  end;
  for e : Entry do
    clear_line(queue[e]);
  end;
  clear_line(staging);
  share := 0;
  for p : Pointer do
    written[p] := false;
  end;
  memory[0].old := true;
  memory[1].old := true;
  if lap0 * SLOTS < LINES then
    memory[0].pointer := lap0 * SLOTS;
  else
    memory[0].pointer := LINES;
  end;
  if lap1 * SLOTS + 1 < LINES then
    memory[1].pointer := lap1 * SLOTS + 1;
  else
    memory[1].pointer := LINES;
  end;

  bank[0] := indexed;
  bank[1] := indexed;
  for i := 0 to 1 do
    index_queue[i].valid  := false;
    index_queue[i].second := false;
    undefine index_queue[i].pointer;
  end;
  clear_line(invalidate);

  for s : Set do
    line_cache[s].valid := false;
    undefine line_cache[s].pointer;
    undefine line_cache[s].data;
  end;
  for t : Tag do
    clear_read(reads[t]);
  end;
  clear_line(read_head);
  head_engine := false;
  set_engine(IDLE);

  stream := NS_IDLE;
  undefine stream_pointer;
  undefine stream_data;
end;
end;

-- =============================================================================
-- One clock edge
-- =============================================================================

-- Choices: a request credit at the cache port, a line close, a miss with no
-- engine match, an index tag hit, a read return (TAGS for none), the engine
-- finishing its line, and which requester fills an empty read head.

ruleset
  credit    : boolean;
  close     : boolean;
  miss      : boolean;
  index_hit : boolean;
  give_back : 0..TAGS;
  consume   : boolean;
  pick      : boolean do

rule "edge"
  (credit -> (registers[0].valid | staging.valid | read_head.valid)) &
  (close -> (write_pointer < LINES & !(registers[0].valid & registers[1].valid))) &
  (miss -> stream = NS_IDLE) &
  (index_hit -> stream = NS_INDEX) &
  (consume -> engine.phase = LINE_HELD) &
  (give_back < TAGS -> reads[give_back].valid) &
  (pick -> (!read_head.valid & stream = NS_WANT_READ & engine.phase = WANT_READ))
==>
var
  closed        : Count;
  new_pointer   : Pointer;
  sent_write    : boolean;
  sent_line     : Pointer;
  sent_register : 0..2;
  sent_staging  : boolean;
  sent_read     : boolean;
  read_tag      : Tag;
  buffer_busy   : boolean;
  fill          : boolean;
  port_taken    : boolean;
  free_tag      : 0..TAGS;
  queued        : boolean;
  hit           : boolean;
  target        : Set;
  ret           : Read;
  lookup_data   : Content;
  stream_load   : boolean;
  index_bank    : 0..1;
  cache_now     : array [Set] of CacheLine;
begin
  cache_now   := line_cache;
  closed      := write_pointer;
  queued      := queue_count() > 0 | staging.valid;
  sent_write  := false;
  sent_read   := false;
  sent_register := 2;
  sent_staging  := false;

  -- cache port: share slot, bypass, staging, reads
  if credit then
    if share = SHARE - 1 & staging.valid then
      sent_staging := true;
    else
      for r := 0 to 1 do
        if sent_register = 2 & registers[r].valid & !slot_held(registers[r].pointer) then
          sent_register := r;
        end;
      end;
      if sent_register = 2 & staging.valid then
        sent_staging := true;
      end;
    end;
    sent_write := sent_staging | sent_register < 2;

    free_tag := TAGS;
    for t : Tag do
      if free_tag = TAGS & !reads[t].valid then
        free_tag := t;
      end;
    end;
    if !sent_write & read_head.valid & free_tag < TAGS & !in_block(read_head.pointer) then
      sent_read := true;
      read_tag  := free_tag;
    end;
  end;

  if sent_staging then
    sent_line := staging.pointer;
    write_line(sent_line);
    clear_line(staging);
  elsif sent_register < 2 then
    sent_line := registers[sent_register].pointer;
    write_line(sent_line);
    clear_line(registers[sent_register]);
  end;

  if sent_write & queued then
    if sent_staging & share = SHARE - 1 then
      share := 0;
    elsif share < SHARE - 1 then
      share := share + 1;
    end;
  elsif !queued then
    share := 0;
  end;

  -- write buffer: a waiting line goes in, else the oldest comes out
  buffer_busy := false;
  for r := 0 to 1 do
    if !buffer_busy & registers[r].valid & queue_count() < QUEUE then
      queue[queue_count()] := registers[r];
      clear_line(registers[r]);
      buffer_busy := true;
    end;
  end;
  if !buffer_busy & !staging.valid & queue[0].valid then
    staging := queue[0];
    for e : Entry do
      if e < QUEUE - 1 then
        queue[e] := queue[e + 1];
      end;
    end;
    clear_line(queue[QUEUE - 1]);
  end;
  if registers[0].valid = false & registers[1].valid then
    registers[0] := registers[1];
    clear_line(registers[1]);
  end;

  -- read issue, the cache answers with its memory as of now
  if sent_read then
    reads[read_tag].valid   := true;
    reads[read_tag].pointer := read_head.pointer;
    reads[read_tag].stale   := false;
    reads[read_tag].data    := memory[slot_of(read_head.pointer)];
    reads[read_tag].engine  := false;
    if head_engine then
      if engine.phase = WANT_READ & engine.pointer = read_head.pointer then
        reads[read_tag].engine := true;
      end;
    else
      reads[read_tag].engine := true;
    end;
    if reads[read_tag].engine then
      for t : Tag do
        if t != read_tag then
          reads[t].engine := false;
        end;
      end;
      engine.phase   := WAIT_READ;
      engine.pointer := read_head.pointer;
      undefine engine.data;
      engine.tag     := read_tag;
    end;
    if !head_engine then
      stream := NS_IDLE;
      undefine stream_pointer;
      undefine stream_data;
    end;
    clear_line(read_head);
    head_engine := false;
  end;

  -- read return: a stale one ends the stream, others fill and may load the engine
  fill := false;
  if give_back < TAGS then
    ret := reads[give_back];
    clear_read(reads[give_back]);
    if ret.stale then
      if STALE_ENDS_STREAM & ret.engine & engine.phase = WAIT_READ & engine.tag = give_back then
        set_engine(IDLE);
      end;
    else
      fill := true;
      line_cache[set_of(ret.pointer)].valid   := true;
      line_cache[set_of(ret.pointer)].pointer := ret.pointer;
      line_cache[set_of(ret.pointer)].data    := ret.data;
      if ret.engine & engine.phase = WAIT_READ & engine.tag = give_back then
        load_engine(ret.pointer, ret.data, closed);
      end;
    end;
  end;

  -- new stream: index, line cache read, hit decided, load
  port_taken  := fill;
  stream_load := false;
  switch stream
  case NS_IDLE:
    if miss then
      stream := NS_INDEX;
    end;
  case NS_INDEX:
    if index_queue[0].valid & !index_queue[0].second then
      index_bank := 1;
    else
      index_bank := 0;
    end;
    if index_hit then
      stream         := NS_LOOKUP;
      stream_pointer := bank[index_bank];
    else
      stream := NS_IDLE;
    end;
  case NS_LOOKUP:
    if port_taken then
      stream := NS_IDLE;
      undefine stream_pointer;
    else
      port_taken  := true;
      stream      := NS_DECIDE;
      if cache_now[set_of(stream_pointer)].valid then
        stream_data := cache_now[set_of(stream_pointer)].data;
      else
        undefine stream_data;
      end;
    end;
  case NS_DECIDE:
    target := set_of(stream_pointer);
    hit    := cache_now[target].valid & cache_now[target].pointer = stream_pointer;
    if hit then
      stream_load := true;
      load_engine(stream_pointer, stream_data, closed);
      stream := NS_IDLE;
      undefine stream_pointer;
      undefine stream_data;
    elsif engine.phase = WAIT_READ & engine.pointer = stream_pointer then
      -- the engine's own read becomes the new stream's read
      stream := NS_IDLE;
      undefine stream_pointer;
      undefine stream_data;
    else
      stream := NS_WANT_READ;
      undefine stream_data;
    end;
  case NS_WANT_READ:
  end;

  -- engine refill: next line from the line cache, else a read
  if !stream_load then
    switch engine.phase
    case LINE_HELD:
      if consume then
        if engine.pointer + 1 = closed | engine.pointer + 1 = LINES then
          set_engine(IDLE);
        else
          engine.pointer := engine.pointer + 1;
          set_engine(LOOKUP);
        end;
      end;
    case LOOKUP:
      if !port_taken then
        port_taken   := true;
        engine.phase := DECIDE;
        if cache_now[set_of(engine.pointer)].valid then
          engine.data := cache_now[set_of(engine.pointer)].data;
        end;
      end;
    case DECIDE:
      target := set_of(engine.pointer);
      if cache_now[target].valid & cache_now[target].pointer = engine.pointer then
        load_engine(engine.pointer, engine.data, closed);
      else
        set_engine(WANT_READ);
      end;
    else
    end;
  end;

  -- read head fill, one requester at a time
  if !read_head.valid & !(READ_WAITS & read_outstanding()) then
    if stream = NS_WANT_READ & (pick | engine.phase != WANT_READ) then
      read_head.valid   := true;
      read_head.pointer := stream_pointer;
      head_engine       := false;
    elsif engine.phase = WANT_READ then
      read_head.valid   := true;
      read_head.pointer := engine.pointer;
      head_engine       := true;
    end;
  end;
  if head_engine & read_head.valid & engine.phase != WANT_READ then
    clear_line(read_head);
    head_engine := false;
  end;

  -- index writes, bank 0 then its mirror
  if index_queue[0].valid then
    if index_queue[0].second then
      bank[1] := index_queue[0].pointer;
      index_queue[0] := index_queue[1];
      index_queue[1].valid  := false;
      index_queue[1].second := false;
      undefine index_queue[1].pointer;
    else
      bank[0] := index_queue[0].pointer;
      index_queue[0].second := true;
    end;
  end;

  -- line cache invalidate from an earlier close
  if INVALIDATE_DELAY = 1 & invalidate.valid then
    target := set_of(invalidate.pointer);
    if line_cache[target].valid & line_cache[target].pointer = invalidate.pointer then
      line_cache[target].valid := false;
      undefine line_cache[target].pointer;
      undefine line_cache[target].data;
    end;
    clear_line(invalidate);
  end;

  -- line close: pointer, index write, invalidate, stale marks
  if close then
    new_pointer := write_pointer;
    write_pointer := write_pointer + 1;
    if registers[0].valid then
      registers[1].valid   := true;
      registers[1].pointer := new_pointer;
    else
      registers[0].valid   := true;
      registers[0].pointer := new_pointer;
    end;

    if !index_queue[0].valid then
      index_queue[0].valid   := true;
      index_queue[0].pointer := new_pointer;
    elsif !index_queue[1].valid then
      index_queue[1].valid   := true;
      index_queue[1].pointer := new_pointer;
    end;

    if INVALIDATE_DELAY = 0 then
      target := set_of(new_pointer);
      if line_cache[target].valid & line_cache[target].pointer = new_pointer then
        line_cache[target].valid := false;
        undefine line_cache[target].pointer;
        undefine line_cache[target].data;
      end;
    else
      invalidate.valid   := true;
      invalidate.pointer := new_pointer;
    end;

    for t : Tag do
      if reads[t].valid & reads[t].pointer = new_pointer &
         (STALE_SAME_EDGE | !(sent_read & t = read_tag)) then
        reads[t].stale := true;
      end;
    end;
  end;
end;

end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "each closed line has exactly one place"
  forall p : Pointer do
    (p < write_pointer) =
    ((registers[0].valid & registers[0].pointer = p) |
     (registers[1].valid & registers[1].pointer = p) |
     exists e : Entry do queue[e].valid & queue[e].pointer = p end |
     (staging.valid & staging.pointer = p) |
     written[p])
  end;

invariant "a line waits in one place only"
  forall p : Pointer do
    !((registers[0].valid & registers[0].pointer = p) &
      (registers[1].valid & registers[1].pointer = p))
  end;

invariant "the engine waits on a tag that it owns"
  engine.phase = WAIT_READ ->
    (reads[engine.tag].valid & reads[engine.tag].engine &
     reads[engine.tag].pointer = engine.pointer);

invariant "one read per engine"
  forall t : Tag do forall u : Tag do
    !(t != u & reads[t].valid & reads[u].valid)
  end end;

liveness "every closed line leaves the block"
  !registers[0].valid & queue_count() = 0 & !staging.valid;

liveness "the engine gets its line"
  engine.phase != WANT_READ & engine.phase != WAIT_READ;
