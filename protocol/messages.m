-- Both texture caches, the shared L2 port and the reorder buffer, one message at a time

const
  -- 0 as planned, 1 with a victim chosen whatever its count
  VARIANT: 0;

  -- 0 releases a read's references with the read, 1 from a register of each cache in a
  -- later step, as both caches' RTL does
  RELEASE: 1;

  PIXELS: 3;
  CLASSES: 2;
  LINES: 2;
  BLOCKS: LINES + 1;

  -- classes a first-cache footprint may use; the second cache is looked up in class 0 only
  FIRST_CLASSES: 1;
  L2_DEPTH: 2;
  QUEUE_DEPTH: 2;

type
  pixel_t: 0..PIXELS-1;
  cache_t: 0..1;
  class_t: 0..CLASSES-1;
  line_t: scalarset(LINES);
  block_t: scalarset(BLOCKS);
  -- every pixel and the release register
  count_t: 0..PIXELS + 1;
  request_index_t: 0..L2_DEPTH-1;
  queue_index_t: 0..QUEUE_DEPTH-1;

  need_t: record
    used: boolean;
    block: block_t;
  end;

  phase_t: enum { Free, Lookup1, Parked, Ready1, Lookup2, Waiting, Ready2, Done };

  pixel_r: record
    phase: phase_t;
    need: array [class_t] of need_t;
    line: array [class_t] of line_t;
    committed: array [class_t] of boolean;
  end;

  line_r: record
    valid: boolean;
    tag: block_t;
    filled: boolean;
    data: block_t;
    count: count_t;
  end;

  request_r: record
    cache: cache_t;
    class: class_t;
    line: line_t;
    block: block_t;
  end;

  stage_r: record
    busy: boolean;
    pixel: pixel_t;
  end;

  release_r: record
    busy: boolean;
    used: array [class_t] of boolean;
    line: array [class_t] of line_t;
  end;

var
  pixels: array [pixel_t] of pixel_r;
  lines: array [cache_t] of array [class_t] of array [line_t] of line_r;
  requests: array [request_index_t] of request_r;
  request_count: 0..L2_DEPTH;
  queue: array [queue_index_t] of pixel_t;
  queue_count: 0..QUEUE_DEPTH;
  lookup: array [cache_t] of stage_r;
  releases: array [cache_t] of release_r;
  in_next: pixel_t;
  out_next: pixel_t;

-- which cache a pixel holds references in
function holder(phase: phase_t): cache_t;
begin
  if phase = Lookup1 | phase = Parked | phase = Ready1 then
    return 0;
  end;
  return 1;
end;

function in_cache(phase: phase_t; c: cache_t): boolean;
begin
  if phase = Free | phase = Done then
    return false;
  end;
  return holder(phase) = c;
end;

function references(p: pixel_t; c: cache_t; k: class_t; l: line_t): boolean;
begin
  return in_cache(pixels[p].phase, c)
       & pixels[p].need[k].used
       & pixels[p].committed[k]
       & pixels[p].line[k] = l;
end;

function reference_count(c: cache_t; k: class_t; l: line_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: pixel_t do
    if references(p, c, k, l) then
      n := n + 1;
    end;
  end;
  if releases[c].busy then
    if releases[c].used[k] & releases[c].line[k] = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function request_matches(c: cache_t; k: class_t; l: line_t): 0..L2_DEPTH;
var n: 0..L2_DEPTH;
begin
  n := 0;
  for i: request_index_t do
    if i < request_count then
      if requests[i].cache = c & requests[i].class = k & requests[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function all_filled(p: pixel_t; c: cache_t): boolean;
begin
  for k: class_t do
    if pixels[p].need[k].used then
      if !lines[c][k][pixels[p].line[k]].filled then
        return false;
      end;
    end;
  end;
  return true;
end;

function all_committed(p: pixel_t): boolean;
begin
  for k: class_t do
    if !pixels[p].committed[k] then
      return false;
    end;
  end;
  return true;
end;

function hit_line(c: cache_t; k: class_t; b: block_t): boolean;
begin
  return exists l: line_t do lines[c][k][l].valid & lines[c][k][l].tag = b end;
end;

procedure start_lookup(p: pixel_t; c: cache_t; used0: boolean; block0: block_t; used1: boolean; block1: block_t);
begin
  undefine pixels[p].need;
  pixels[p].need[0].used := used0;
  if used0 then
    pixels[p].need[0].block := block0;
  end;
  pixels[p].need[1].used := used1;
  if used1 then
    pixels[p].need[1].block := block1;
  end;
  undefine pixels[p].line;
  for k: class_t do
    pixels[p].committed[k] := !pixels[p].need[k].used;
  end;
  lookup[c].busy := true;
  lookup[c].pixel := p;
end;

-- Only the victim search reads a count, so every other step is taken after the pending
-- releases, with which it commutes. That keeps the states to those the later release adds.
function settled(): boolean;
begin
  return !releases[0].busy & !releases[1].busy;
end;

procedure release_line(c: cache_t; k: class_t; l: line_t);
begin
  alias entry: lines[c][k][l] do
    assert entry.count > 0 "release of a line with no reference";
    entry.count := entry.count - 1;
  end;
end;

-- data read: check the block, then drop the references now or hand them to the register
procedure read_banks(p: pixel_t; c: cache_t);
begin
  for k: class_t do
    if pixels[p].need[k].used then
      alias entry: lines[c][k][pixels[p].line[k]] do
        assert entry.valid & entry.filled "read of a line that is not filled";
        assert entry.data = pixels[p].need[k].block "pixel read another block";
      end;
      if RELEASE = 0 then
        release_line(c, k, pixels[p].line[k]);
      end;
    end;
  end;
  if RELEASE != 0 then
    releases[c].busy := true;
    for k: class_t do
      releases[c].used[k] := pixels[p].need[k].used;
      if pixels[p].need[k].used then
        releases[c].line[k] := pixels[p].line[k];
      else
        undefine releases[c].line[k];
      end;
    end;
  end;
end;

procedure clear_pixel(p: pixel_t);
begin
  undefine pixels[p];
  pixels[p].phase := Free;
end;

startstate
begin
  undefine pixels;
  undefine lines;
  undefine requests;
  undefine queue;
  undefine lookup;
  for p: pixel_t do
    pixels[p].phase := Free;
  end;
  for c: cache_t do
    for k: class_t do
      for l: line_t do
        lines[c][k][l].valid := false;
        lines[c][k][l].filled := false;
        lines[c][k][l].count := 0;
      end;
    end;
    lookup[c].busy := false;
    undefine releases[c];
    releases[c].busy := false;
  end;
  request_count := 0;
  queue_count := 0;
  in_next := 0;
  out_next := 0;
end;

-- admission: a place in the reorder buffer is free
ruleset used0: boolean; block0: block_t; used1: boolean; block1: block_t do
  rule "pixel arrives"
    pixels[in_next].phase = Free & !lookup[0].busy & settled()
  ==>
  begin
    start_lookup(in_next, 0, used0, block0, used1 & FIRST_CLASSES = 2, block1);
    pixels[in_next].phase := Lookup1;
    in_next := (in_next + 1) % PIXELS;
  end;
end;

-- tag stage, one class at a time
ruleset c: cache_t; k: class_t do
  rule "lookup hits"
    settled()
    & lookup[c].busy
    & !pixels[lookup[c].pixel].committed[k]
    & hit_line(c, k, pixels[lookup[c].pixel].need[k].block)
  ==>
  begin
    alias p: lookup[c].pixel do
      for l: line_t do
        if lines[c][k][l].valid & lines[c][k][l].tag = pixels[p].need[k].block then
          lines[c][k][l].count := lines[c][k][l].count + 1;
          pixels[p].line[k] := l;
        end;
      end;
      pixels[p].committed[k] := true;
    end;
  end;
end;

-- any victim with a zero count, which covers every pseudo-LRU choice
ruleset c: cache_t; k: class_t; v: line_t do
  rule "lookup allocates"
    !releases[1 - c].busy
    & lookup[c].busy
    & !pixels[lookup[c].pixel].committed[k]
    & !hit_line(c, k, pixels[lookup[c].pixel].need[k].block)
    & (lines[c][k][v].count = 0 | VARIANT = 1)
    & request_count < L2_DEPTH
  ==>
  begin
    alias p: lookup[c].pixel do
      assert !(lines[c][k][v].valid & !lines[c][k][v].filled) "victim still waits for its fill";
      lines[c][k][v].valid := true;
      lines[c][k][v].tag := pixels[p].need[k].block;
      lines[c][k][v].filled := false;
      undefine lines[c][k][v].data;
      lines[c][k][v].count := 1;
      requests[request_count].cache := c;
      requests[request_count].class := k;
      requests[request_count].line := v;
      requests[request_count].block := pixels[p].need[k].block;
      request_count := request_count + 1;
      pixels[p].line[k] := v;
      pixels[p].committed[k] := true;
    end;
  end;
end;

-- first cache: hit goes to the banks, anything else parks
rule "first lookup done"
  settled() & lookup[0].busy & all_committed(lookup[0].pixel)
==>
begin
  alias p: lookup[0].pixel do
    if all_filled(p, 0) then
      pixels[p].phase := Ready1;
    else
      cover exists k: class_t do
        pixels[p].need[k].used & lines[0][k][pixels[p].line[k]].count > 1
        & !lines[0][k][pixels[p].line[k]].filled
      end "pixel parks on a line another pixel is waiting for";
      pixels[p].phase := Parked;
    end;
  end;
  undefine lookup[0].pixel;
  lookup[0].busy := false;
end;

-- second cache: only an all-filled pixel with an empty queue goes around it
rule "second lookup done"
  settled() & lookup[1].busy & all_committed(lookup[1].pixel)
  & ((all_filled(lookup[1].pixel, 1) & queue_count = 0) | queue_count < QUEUE_DEPTH)
==>
begin
  alias p: lookup[1].pixel do
    if all_filled(p, 1) & queue_count = 0 then
      pixels[p].phase := Ready2;
    else
      pixels[p].phase := Waiting;
      queue[queue_count] := p;
      queue_count := queue_count + 1;
    end;
  end;
  undefine lookup[1].pixel;
  lookup[1].busy := false;
end;

-- first-cache bank read, hit or replay; the bump pipeline has no slack here
ruleset p: pixel_t; used0: boolean; block0: block_t do
  rule "first cache read"
    (pixels[p].phase = Ready1 | pixels[p].phase = Parked)
    & all_filled(p, 0)
    & !lookup[1].busy
    & settled()
  ==>
  begin
    read_banks(p, 0);
    start_lookup(p, 1, used0, block0, false, block0);
    pixels[p].phase := Lookup2;
  end;
end;

-- second-cache bank read
ruleset p: pixel_t do
  rule "bypass read"
    pixels[p].phase = Ready2 & settled()
  ==>
  begin
    read_banks(p, 1);
    pixels[p].phase := Done;
  end;
end;

rule "queue head read"
  queue_count > 0 & all_filled(queue[0], 1) & settled()
==>
begin
  read_banks(queue[0], 1);
  pixels[queue[0]].phase := Done;
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- the clock after the read
ruleset c: cache_t do
  rule "references released"
    releases[c].busy
  ==>
  begin
    for k: class_t do
      if releases[c].used[k] then
        release_line(c, k, releases[c].line[k]);
      end;
    end;
    undefine releases[c];
    releases[c].busy := false;
  end;
end;

-- L2 returns in request order
rule "L2 returns"
  request_count > 0 & settled()
==>
begin
  alias request: requests[0] do
    alias entry: lines[request.cache][request.class][request.line] do
      assert entry.valid & !entry.filled "fill for a line that waits for none";
      assert entry.tag = request.block "fill for a line that now holds another block";
      entry.filled := true;
      entry.data := request.block;
    end;
  end;
  for i: request_index_t do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- reorder buffer read in arrival order
rule "result leaves"
  pixels[out_next].phase = Done & settled()
==>
begin
  clear_pixel(out_next);
  out_next := (out_next + 1) % PIXELS;
end;

-- state write: only with no quad in flight, which is long after the last release
ruleset c: cache_t do
  rule "invalidate"
    forall p: pixel_t do pixels[p].phase = Free end & settled()
  ==>
  begin
    for i: request_index_t do
      if i < request_count then
        assert requests[i].cache != c "invalidation with a fill outstanding";
      end;
    end;
    cover true "invalidation";
    for k: class_t do
      for l: line_t do
        assert lines[c][k][l].count = 0 "invalidation of a referenced line";
        undefine lines[c][k][l];
        lines[c][k][l].valid := false;
        lines[c][k][l].filled := false;
        lines[c][k][l].count := 0;
      end;
    end;
  end;
end;

-- ownership
invariant "count equals references"
  forall c: cache_t do forall k: class_t do forall l: line_t do
    lines[c][k][l].count = reference_count(c, k, l)
  end end end;

invariant "referenced line holds the block"
  forall p: pixel_t do forall k: class_t do
    (in_cache(pixels[p].phase, holder(pixels[p].phase))
     & pixels[p].need[k].used & pixels[p].committed[k])
    ->
    (lines[holder(pixels[p].phase)][k][pixels[p].line[k]].valid
     & lines[holder(pixels[p].phase)][k][pixels[p].line[k]].tag = pixels[p].need[k].block)
  end end;

invariant "one line a block"
  forall c: cache_t do forall k: class_t do forall l: line_t do forall m: line_t do
    (l != m & lines[c][k][l].valid & lines[c][k][m].valid)
    -> lines[c][k][l].tag != lines[c][k][m].tag
  end end end end;

invariant "every unfilled line has its request"
  forall c: cache_t do forall k: class_t do forall l: line_t do
    (lines[c][k][l].valid & !lines[c][k][l].filled)
    ->
    request_matches(c, k, l) = 1
  end end end;

-- order and progress
invariant "pixels in flight follow the output pointer"
  forall p: pixel_t do
    pixels[p].phase != Free
    -> (p + PIXELS - out_next) % PIXELS < (in_next + PIXELS - 1 - out_next) % PIXELS + 1
  end;

cover "lookup waits for a zero count"
  exists c: cache_t do exists k: class_t do
    lookup[c].busy & !pixels[lookup[c].pixel].committed[k]
    & forall l: line_t do lines[c][k][l].count > 0 end
  end end;

cover "two pixels parked"
  exists p: pixel_t do exists q: pixel_t do
    p != q & pixels[p].phase = Parked & pixels[q].phase = Parked
  end end;

cover "release waits while another pixel holds its line"
  RELEASE = 0 | exists c: cache_t do exists k: class_t do
    releases[c].busy & releases[c].used[k] & lines[c][k][releases[c].line[k]].count > 1
  end end;

cover "second lookup waits for the queue"
  lookup[1].busy & queue_count = QUEUE_DEPTH;

liveness "every pixel leaves"
  forall p: pixel_t do pixels[p].phase = Free end;
