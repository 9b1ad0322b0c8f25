-- Second-cache allocate loop, one set in each of two classes, one clock a rule

const
  -- 0 as planned, 1 without the hit-vector patch, 2 without the commit bits,
  -- 3 with the patch but not written back into its register
  VARIANT: 0;

  -- reference release of a bank read: 0 in the clock that issues the read; 1 from a
  -- register in the next clock, counted in that clock's zero test (second cache); 2 from
  -- the register, with the zero test on the count alone (first cache)
  RELEASE: 1;

  CLASSES: 2;
  WAYS: 2;
  TAGS: 3;
  QUEUE_DEPTH: 1;
  L2_DEPTH: 2;

  -- References are held by the wait queue, the allocate and bypass stages and the release
  -- register. The register adds nothing to the bound, because the read that loads it leaves
  -- the queue short of full, the bypass stage empty or the allocate stage uncommitted. A
  -- count past the bound fails the model.
  COUNT_MAX: QUEUE_DEPTH + 2;

type
  class_t: 0..CLASSES-1;
  way_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..COUNT_MAX;
  queue_index_t: 0..QUEUE_DEPTH-1;
  request_index_t: 0..L2_DEPTH-1;

  -- input choice TAGS means the class is not looked up; class 1 sees one block only
  input_t: 0..TAGS;
  input1_t: 0..1;

  need_r: record
    used: boolean;
    tag: tag_t;
  end;

  way_r: record
    valid: boolean;
    tag: tag_t;
    filled: boolean;
    count: count_t;
  end;

  table_r: record
    ways: array [way_t] of way_r;
    lru: way_t;
  end;

  pixel_r: record
    valid: boolean;
    need: array [class_t] of need_r;
    way: array [class_t] of way_t;
  end;

  hit_t: array [way_t] of boolean;

  allocating_r: record
    valid: boolean;
    need: array [class_t] of need_r;
    way: array [class_t] of way_t;
    hit: array [class_t] of hit_t;
    committed: array [class_t] of boolean;
  end;

  allocation_r: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
  end;

  request_r: record
    class: class_t;
    way: way_t;
    tag: tag_t;
  end;

var
  tables: array [class_t] of table_r;
  tag_stage: pixel_r;
  allocate: allocating_r;
  last: array [class_t] of allocation_r;
  bypass: pixel_r;
  queue: array [queue_index_t] of pixel_r;
  queue_count: 0..QUEUE_DEPTH;
  requests: array [request_index_t] of request_r;
  request_count: 0..L2_DEPTH;
  pending: array [class_t] of 0..WAYS;

function tag_hits(k: class_t; t: tag_t): hit_t;
var v: hit_t;
begin
  for w: way_t do
    v[w] := tables[k].ways[w].valid & tables[k].ways[w].tag = t;
  end;
  return v;
end;

function ready_to_read(p: pixel_r): boolean;
begin
  for k: class_t do
    if p.need[k].used then
      if !tables[k].ways[p.way[k]].filled then
        return false;
      end;
    end;
  end;
  return true;
end;

function holds(p: pixel_r; k: class_t; w: way_t): 0..1;
begin
  if p.valid then
    if p.need[k].used then
      if p.way[k] = w then
        return 1;
      end;
    end;
  end;
  return 0;
end;

function references(k: class_t; w: way_t): 0..COUNT_MAX;
var n: 0..COUNT_MAX;
begin
  n := holds(bypass, k, w);
  if pending[k] = w then
    n := n + 1;
  end;
  for i: queue_index_t do
    if i < queue_count then
      n := n + holds(queue[i], k, w);
    end;
  end;
  if allocate.valid then
    if allocate.need[k].used & allocate.committed[k] then
      if allocate.way[k] = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_pixel(var p: pixel_r);
begin
  undefine p;
  p.valid := false;
end;

startstate
begin
  undefine tables;
  undefine last;
  undefine queue;
  undefine requests;
  for k: class_t do
    for w: way_t do
      tables[k].ways[w].valid := false;
      tables[k].ways[w].filled := false;
      tables[k].ways[w].count := 0;
    end;
    tables[k].lru := 0;
    last[k].valid := false;
    pending[k] := WAYS;
  end;
  clear_pixel(tag_stage);
  undefine allocate;
  allocate.valid := false;
  clear_pixel(bypass);
  queue_count := 0;
  request_count := 0;
end;

-- one clock: an optional new pixel, an optional L2 fill
ruleset input0: input_t; input1: input1_t; fill: boolean do
  rule "clock"
    true
  ==>
  var
    ahead: array [class_t] of hit_t;
    vector: hit_t;
    filling: boolean;
    reader: 0..2;
    issued: array [class_t] of 0..WAYS;
    release: array [class_t] of 0..WAYS;
    take: array [class_t] of 0..WAYS;
    allocated: array [class_t] of allocation_r;
    pushes: 0..CLASSES;
    count: 0..COUNT_MAX + 1;
    victim: 0..WAYS;
    free_way: array [way_t] of boolean;
    done: boolean;
    bypass_free: boolean;
    head: pixel_r;
  begin
    -- hit vector one cycle ahead, from the tag flops before this clock's allocation
    for k: class_t do
      if tag_stage.valid & tag_stage.need[k].used then
        ahead[k] := tag_hits(k, tag_stage.need[k].tag);
      else
        undefine ahead[k];
      end;
    end;

    -- fills win the banks
    filling := fill & request_count > 0;
    if filling then
      alias request: requests[0] do
        alias entry: tables[request.class].ways[request.way] do
          assert entry.valid & !entry.filled "fill for a way that waits for none";
          assert entry.tag = request.tag "fill for a way that now holds another block";
        end;
      end;
    end;

    -- bank read by the queue head, or by the bypass stage when the queue is empty
    reader := 0;
    if !filling then
      if queue_count > 0 then
        if ready_to_read(queue[0]) then
          reader := 1;
        end;
      elsif bypass.valid then
        if ready_to_read(bypass) then
          reader := 2;
        end;
      end;
    end;
    for k: class_t do
      issued[k] := WAYS;
    end;
    if reader != 0 then
      if reader = 1 then
        head := queue[0];
      else
        head := bypass;
      end;
      for k: class_t do
        if head.need[k].used then
          alias entry: tables[k].ways[head.way[k]] do
            assert entry.valid & entry.filled & entry.tag = head.need[k].tag "pixel read another block";
          end;
          issued[k] := head.way[k];
        end;
      end;
      if reader = 1 then
        for i: queue_index_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        clear_pixel(queue[queue_count - 1]);
        queue_count := queue_count - 1;
      else
        clear_pixel(bypass);
      end;
    end;

    -- release seen by this clock's counts
    for k: class_t do
      if RELEASE = 0 then
        release[k] := issued[k];
      else
        release[k] := pending[k];
      end;
    end;

    -- bypass stage joins the queue unless it read
    if bypass.valid & queue_count < QUEUE_DEPTH then
      queue[queue_count] := bypass;
      queue_count := queue_count + 1;
      clear_pixel(bypass);
    end;

    -- allocate loop
    pushes := 0;
    for k: class_t do
      take[k] := WAYS;
      allocated[k].valid := false;
      undefine allocated[k].way;
      undefine allocated[k].tag;
      if allocate.valid & allocate.need[k].used & (VARIANT = 2 | !allocate.committed[k]) then
        alias need: allocate.need[k] do
        alias table: tables[k] do
          vector := allocate.hit[k];
          if VARIANT != 1 & last[k].valid then
            vector[last[k].way] := last[k].tag = need.tag;
          end;
          if VARIANT != 3 then
            allocate.hit[k] := vector;
          end;

          for w: way_t do
            if vector[w] then
              assert take[k] = WAYS "two ways hit";
              take[k] := w;
            end;
          end;

          if take[k] != WAYS then
            cover release[k] = take[k] "hit on the way released in the same clock";
            cover last[k].valid & last[k].way = take[k] "hit on the way allocated in the previous clock";
            assert table.ways[take[k]].valid & table.ways[take[k]].tag = need.tag
              "hit on a way that holds another block";
          else
            for w: way_t do
              free_way[w] := table.ways[w].count = 0
                           | (RELEASE != 2 & table.ways[w].count = 1 & release[k] = w);
            end;
            victim := WAYS;
            if free_way[table.lru] then
              victim := table.lru;
            else
              for w: way_t do
                if free_way[w] & victim = WAYS then
                  victim := w;
                end;
              end;
            end;
            if victim != WAYS & request_count + pushes < L2_DEPTH then
              assert !(table.ways[victim].valid & !table.ways[victim].filled) "victim still waits for its fill";
              cover RELEASE = 2 | table.ways[victim].count = 1 "victim freed by this clock's release";
              take[k] := victim;
              table.ways[victim].valid := true;
              table.ways[victim].tag := need.tag;
              table.ways[victim].filled := false;
              requests[request_count + pushes].class := k;
              requests[request_count + pushes].way := victim;
              requests[request_count + pushes].tag := need.tag;
              pushes := pushes + 1;
              allocated[k].valid := true;
              allocated[k].way := victim;
              allocated[k].tag := need.tag;
            end;
          end;

          if take[k] != WAYS then
            allocate.way[k] := take[k];
            allocate.committed[k] := true;
            table.lru := (take[k] + 1) % WAYS;
          elsif VARIANT = 2 then
            allocate.committed[k] := false;
          end;
        end;
        end;
      end;

      -- count update, with the release
      for w: way_t do
        count := tables[k].ways[w].count;
        if take[k] = w then
          count := count + 1;
        end;
        if release[k] = w then
          assert count > 0 "release of a way with no reference";
          count := count - 1;
        end;
        assert count <= COUNT_MAX "reference count wraps";
        tables[k].ways[w].count := count;
      end;
    end;
    request_count := request_count + pushes;

    -- pixel leaves the allocate stage when every class has committed
    if allocate.valid then
      done := true;
      for k: class_t do
        if !allocate.committed[k] then
          done := false;
        end;
      end;
      if done & !bypass.valid then
        bypass.valid := true;
        bypass.need := allocate.need;
        bypass.way := allocate.way;
        for k: class_t do
          if !bypass.need[k].used then
            undefine bypass.way[k];
          end;
        end;
        undefine allocate;
        allocate.valid := false;
      end;
    end;

    -- tag stage moves on into a free allocate stage
    if tag_stage.valid & !allocate.valid then
      allocate.valid := true;
      allocate.need := tag_stage.need;
      undefine allocate.way;
      for k: class_t do
        allocate.committed[k] := !tag_stage.need[k].used;
        allocate.hit[k] := ahead[k];
      end;
      clear_pixel(tag_stage);
    end;

    -- new pixel
    if !tag_stage.valid & (input0 != TAGS | input1 = 0) then
      tag_stage.valid := true;
      undefine tag_stage.way;
      tag_stage.need[0].used := input0 != TAGS;
      if input0 != TAGS then
        tag_stage.need[0].tag := input0;
      else
        undefine tag_stage.need[0].tag;
      end;
      tag_stage.need[1].used := input1 = 0;
      if input1 = 0 then
        tag_stage.need[1].tag := 0;
      else
        undefine tag_stage.need[1].tag;
      end;
    end;

    -- fill sets the filled bit at the end of the clock
    if filling then
      tables[requests[0].class].ways[requests[0].way].filled := true;
      for i: request_index_t do
        if i + 1 < request_count then
          requests[i] := requests[i + 1];
        end;
      end;
      undefine requests[request_count - 1];
      request_count := request_count - 1;
    end;

    if RELEASE != 0 then
      pending := issued;
    end;
    last := allocated;
  end;
end;

invariant "count equals references"
  forall k: class_t do forall w: way_t do
    tables[k].ways[w].count = references(k, w)
  end end;

invariant "one way a block"
  forall k: class_t do forall v: way_t do forall w: way_t do
    (v != w & tables[k].ways[v].valid & tables[k].ways[w].valid)
    -> tables[k].ways[v].tag != tables[k].ways[w].tag
  end end end;

invariant "referenced way holds the block"
  forall k: class_t do
    (bypass.valid & bypass.need[k].used)
    -> (tables[k].ways[bypass.way[k]].valid & tables[k].ways[bypass.way[k]].tag = bypass.need[k].tag)
  end;

cover "pixel held in the allocate stage two clocks after a patch"
  allocate.valid & exists k: class_t do !allocate.committed[k] end & !last[0].valid & !last[1].valid;

cover "release waits in its register while its way is referenced again"
  RELEASE = 0 | exists k: class_t do pending[k] != WAYS & tables[k].ways[pending[k]].count > 1 end;

cover "count at its bound"
  exists k: class_t do exists w: way_t do tables[k].ways[w].count = COUNT_MAX end end;

liveness "pipeline drains"
  !tag_stage.valid & !allocate.valid & !bypass.valid & queue_count = 0;
