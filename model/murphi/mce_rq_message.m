-- request queue, metadata cache and controller link as messages
--
-- One metadata set, two ways and three groups of one line each, so every group
-- collides with the other two.  All three way words sit in one region line, so
-- write-backs, fills and region requests meet on one controller address.
-- A lookup is atomic here; its pipeline is in mce_rq_pipeline.m.

const
  NGROUP: 3;
  NREQ: 5;
  QD: 2;
  CD: 3;
  RD: 3;
  -- planted faults for make model-bug, 0 for the design
  --   1: a dirty victim is dropped instead of written back
  --   2: fills are matched to the newest outstanding way, not by order
  --   3: a flush leaves dirty ways behind
  BUG: 0;

type
  group_t: 0..NGROUP-1;
  addr_t: 0..NGROUP;
  way_t: 0..1;
  val_t: 0..1;
  -- burst code: 0 one burst, 1 raw, 2 never written (region before set-up)
  code_t: 0..2;
  kind_t: enum { RD_LINE, WR_LINE, RD_REGION, WR_REGION };
  req_t: record
    kind: kind_t;
    addr: group_t;
    value: val_t;
    code: code_t;
    bypass: boolean;
  end;
  cmd_kind_t: enum { C_READ, C_WRITE, C_FILL, C_WB, C_RREAD, C_RWRITE };
  cmd_t: record
    kind: cmd_kind_t;
    addr: group_t;
    value: val_t;
    code: code_t;
  end;
  rsp_kind_t: enum { R_LINE, R_FILL, R_REGION };
  rsp_t: record
    kind: rsp_kind_t;
    value: val_t;
    code: code_t;
    garbage: boolean;
  end;
  way_state_t: record
    tag: group_t;
    valid: boolean;
    dirty: boolean;
    word: code_t;
    pending: boolean;
  end;
  flush_t: enum { F_IDLE, F_RUN, F_DONE };

var
  -- software
  issued: 0..NREQ;
  compress: boolean;
  region_set_up: boolean;
  shadow_value: array [group_t] of val_t;
  expect: array [0..RD+CD+QD] of val_t;
  expect_region: array [0..RD+CD+QD] of boolean;
  expect_count: 0..RD+CD+QD+1;
  flush: flush_t;

  -- request queue
  queue: array [0..QD-1] of req_t;
  queue_count: 0..QD;
  ways: array [way_t] of way_state_t;
  lru: way_t;
  fills: array [0..1] of way_t;
  fill_count: 0..2;
  prefetch_valid: boolean;
  prefetch_group: group_t;
  touched_valid: boolean;
  touched_group: group_t;
  order: array [0..RD+CD] of rsp_kind_t;
  order_count: 0..RD+CD+1;
  meta_shadow: array [group_t] of code_t;

  -- controller link and memory
  cmds: array [0..CD-1] of cmd_t;
  cmd_count: 0..CD;
  rsps: array [0..RD-1] of rsp_t;
  rsp_count: 0..RD;
  mem_value: array [group_t] of val_t;
  mem_code: array [group_t] of code_t;
  region: array [group_t] of code_t;

procedure push_cmd(kind: cmd_kind_t; addr: group_t; value: val_t; code: code_t);
begin
  assert cmd_count < CD "command channel overflow";
  cmds[cmd_count].kind := kind;
  cmds[cmd_count].addr := addr;
  cmds[cmd_count].value := value;
  cmds[cmd_count].code := code;
  cmd_count := cmd_count + 1;
end;

procedure push_order(kind: rsp_kind_t);
begin
  order[order_count] := kind;
  order_count := order_count + 1;
end;

procedure pop_queue();
begin
  for i: 0..QD-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QD-1];
  queue_count := queue_count - 1;
end;

procedure pop_cmd();
begin
  for i: 0..CD-2 do
    if i + 1 < cmd_count then
      cmds[i] := cmds[i+1];
    else
      undefine cmds[i];
    end;
  end;
  undefine cmds[CD-1];
  cmd_count := cmd_count - 1;
end;

procedure pop_rsp();
begin
  for i: 0..RD-2 do
    if i + 1 < rsp_count then
      rsps[i] := rsps[i+1];
    else
      undefine rsps[i];
    end;
  end;
  undefine rsps[RD-1];
  rsp_count := rsp_count - 1;
end;

procedure pop_order();
begin
  for i: 0..RD+CD-1 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    else
      undefine order[i];
    end;
  end;
  undefine order[RD+CD];
  order_count := order_count - 1;
end;

procedure pop_expect();
begin
  for i: 0..RD+CD+QD-1 do
    if i + 1 < expect_count then
      expect[i] := expect[i+1];
      expect_region[i] := expect_region[i+1];
    else
      undefine expect[i];
      undefine expect_region[i];
    end;
  end;
  undefine expect[RD+CD+QD];
  undefine expect_region[RD+CD+QD];
  expect_count := expect_count - 1;
end;

procedure push_rsp(kind: rsp_kind_t; value: val_t; code: code_t; garbage: boolean);
begin
  rsps[rsp_count].kind := kind;
  rsps[rsp_count].value := value;
  rsps[rsp_count].code := code;
  rsps[rsp_count].garbage := garbage;
  rsp_count := rsp_count + 1;
end;

procedure push_queue(kind: kind_t; addr: group_t; value: val_t; code: code_t; bypass: boolean);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].addr := addr;
  queue[queue_count].value := value;
  queue[queue_count].code := code;
  queue[queue_count].bypass := bypass;
  queue_count := queue_count + 1;
end;

function hit_way(g: group_t): 0..2;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = g then
      return w;
    end;
  end;
  return 2;
end;

-- allocate a way for group g; false when no fill slot or victim is free
function allocate(g: group_t): boolean;
var v: way_t;
begin
  v := lru;
  if fill_count = 2 | ways[v].pending then
    return false;
  end;
  if ways[v].valid & ways[v].dirty & BUG != 1 then
    push_cmd(C_WB, ways[v].tag, 0, ways[v].word);
  end;
  push_cmd(C_FILL, g, 0, 0);
  push_order(R_FILL);
  ways[v].tag := g;
  ways[v].valid := true;
  ways[v].dirty := false;
  undefine ways[v].word;
  ways[v].pending := true;
  lru := 1 - v;
  fills[fill_count] := v;
  fill_count := fill_count + 1;
  return true;
end;

function lookup_blocked(): boolean;
var r: req_t; h: 0..2;
begin
  r := queue[0];
  if r.bypass then
    return false;
  end;
  h := hit_way(r.addr);
  if h = 2 then
    return fill_count = 2 | ways[lru].pending;
  end;
  return ways[h].pending;
end;

function quiescent(): boolean;
begin
  return queue_count = 0 & cmd_count = 0 & rsp_count = 0 & fill_count = 0
       & !prefetch_valid & flush != F_RUN;
end;

startstate
begin
  issued := 0;
  compress := false;
  region_set_up := false;
  for g: group_t do
    shadow_value[g] := 0;
    mem_value[g] := 0;
    mem_code[g] := 1;
    region[g] := 2;
    meta_shadow[g] := 1;
  end;
  undefine expect;
  undefine expect_region;
  expect_count := 0;
  flush := F_IDLE;
  undefine queue;
  queue_count := 0;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].pending := false;
  end;
  lru := 0;
  undefine fills;
  fill_count := 0;
  prefetch_valid := false;
  undefine prefetch_group;
  touched_valid := false;
  undefine touched_group;
  undefine order;
  order_count := 0;
  undefine cmds;
  cmd_count := 0;
  undefine rsps;
  rsp_count := 0;
end;

-- software: line requests
ruleset g: group_t; w: boolean; v: val_t; c: 0..1 do
  rule "fabric request"
    issued < NREQ & queue_count < QD & flush = F_IDLE & (w | c = 0 & v = 0) & (!w | compress | c = 1)
  ==>
  begin
    if w then
      push_queue(WR_LINE, g, v, c, !compress);
      shadow_value[g] := v;
    else
      push_queue(RD_LINE, g, 0, 0, !compress);
      expect[expect_count] := shadow_value[g];
      expect_region[expect_count] := false;
      expect_count := expect_count + 1;
    end;
    issued := issued + 1;
  end;
end;

-- software: raw codes over the region while compression is disabled
rule "region set-up"
  !compress & !region_set_up & queue_count < QD & issued < NREQ
==>
begin
  push_queue(WR_REGION, 0, 0, 0, true);
  region_set_up := true;
  issued := issued + 1;
end;

rule "region read"
  compress & queue_count < QD & issued < NREQ & flush = F_IDLE
==>
begin
  push_queue(RD_REGION, 0, 0, 0, true);
  expect_region[expect_count] := true;
  expect[expect_count] := 0;
  expect_count := expect_count + 1;
  issued := issued + 1;
end;

-- software: compression on once the region write is accepted
rule "enable compression"
  !compress & region_set_up
==>
begin
  compress := true;
end;

rule "flush request"
  compress & flush = F_IDLE & issued < NREQ
==>
begin
  flush := F_RUN;
  issued := issued + 1;
end;

rule "flush done seen"
  flush = F_DONE
==>
begin
  flush := F_IDLE;
end;

-- request queue: head request through the lookup
rule "lookup"
  queue_count > 0 & cmd_count + 2 <= CD & !lookup_blocked()
==>
var r: req_t; h: 0..2; ok: boolean;
begin
  r := queue[0];
  if r.bypass then
    switch r.kind
      case RD_LINE:
        push_cmd(C_READ, r.addr, 0, 1);
        push_order(R_LINE);
      case WR_LINE:
        push_cmd(C_WRITE, r.addr, r.value, 1);
      case RD_REGION:
        push_cmd(C_RREAD, 0, 0, 0);
        push_order(R_REGION);
      case WR_REGION:
        push_cmd(C_RWRITE, 0, 0, 0);
    end;
    pop_queue();
  else
    h := hit_way(r.addr);
    if h = 2 then
      ok := allocate(r.addr);
      if ok & r.kind = RD_LINE & !prefetch_valid then
        prefetch_valid := true;
        prefetch_group := (r.addr + 1) % NGROUP;
      end;
    elsif !ways[h].pending then
      if r.kind = RD_LINE then
        push_cmd(C_READ, r.addr, 0, ways[h].word);
        push_order(R_LINE);
        if lru = h then
          lru := 1 - h;
        end;
        if touched_valid & touched_group = r.addr & !prefetch_valid then
          prefetch_valid := true;
          prefetch_group := (r.addr + 1) % NGROUP;
          touched_valid := false;
          undefine touched_group;
        end;
      else
        push_cmd(C_WRITE, r.addr, r.value, r.code);
        ways[h].word := r.code;
        ways[h].dirty := true;
        lru := 1 - h;
        meta_shadow[r.addr] := r.code;
      end;
      pop_queue();
    end;
  end;
end;

-- request queue: next-group fill, dropped when no slot is free
rule "prefetch"
  prefetch_valid & cmd_count + 2 <= CD
==>
var ok: boolean;
begin
  if hit_way(prefetch_group) = 2 then
    ok := allocate(prefetch_group);
    if ok then
      touched_valid := true;
      touched_group := prefetch_group;
    end;
  end;
  prefetch_valid := false;
  undefine prefetch_group;
end;

-- request queue: flush once earlier requests and fills have drained
rule "flush step"
  flush = F_RUN & queue_count = 0 & fill_count = 0 & !prefetch_valid & cmd_count < CD
==>
var done: boolean;
begin
  done := true;
  for w: way_t do
    if ways[w].valid & done then
      if ways[w].dirty & !(BUG = 3 & w = 1) then
        push_cmd(C_WB, ways[w].tag, 0, ways[w].word);
      end;
      ways[w].valid := false;
      ways[w].dirty := false;
      undefine ways[w].tag;
      undefine ways[w].word;
      done := false;
    end;
  end;
  if done & cmd_count = 0 then
    flush := F_DONE;
    touched_valid := false;
    undefine touched_group;
  end;
end;

-- controller: commands in order
rule "controller"
  cmd_count > 0 & rsp_count < RD
==>
var c: cmd_t;
begin
  c := cmds[0];
  switch c.kind
    case C_READ:
      push_rsp(R_LINE, mem_value[c.addr], 0, mem_code[c.addr] != c.code);
    case C_WRITE:
      mem_value[c.addr] := c.value;
      mem_code[c.addr] := c.code;
    case C_FILL:
      push_rsp(R_FILL, 0, region[c.addr], false);
    case C_WB:
      region[c.addr] := c.code;
    case C_RREAD:
      push_rsp(R_REGION, 0, 0, false);
    case C_RWRITE:
      for g: group_t do
        region[g] := 1;
      end;
  end;
  pop_cmd();
end;

-- request queue: responses matched by order
rule "response"
  rsp_count > 0
==>
var r: rsp_t; w: way_t;
begin
  r := rsps[0];
  assert order_count > 0 "response with nothing outstanding";
  assert order[0] = r.kind "response of an unexpected kind";
  switch r.kind
    case R_FILL:
      if BUG = 2 then
        w := fills[fill_count-1];
      else
        w := fills[0];
      end;
      assert ways[w].pending "fill for a way that is not waiting";
      assert r.code != 2 "fill from a region that was never set up";
      assert r.code = meta_shadow[ways[w].tag] "fill returned a stale way word";
      ways[w].word := r.code;
      ways[w].pending := false;
      if fill_count = 2 then
        fills[0] := fills[1];
      else
        undefine fills[0];
      end;
      undefine fills[1];
      fill_count := fill_count - 1;
    case R_LINE:
      assert expect_count > 0 & !expect_region[0] "line response out of order";
      assert !r.garbage "line read with the wrong burst count";
      assert r.value = expect[0] "read returned stale data";
      pop_expect();
    case R_REGION:
      assert expect_count > 0 & expect_region[0] "region response out of order";
      pop_expect();
  end;
  pop_order();
  pop_rsp();
end;

liveness "every request drains"
  quiescent();

invariant "one way per group"
  !(ways[0].valid & ways[1].valid & ways[0].tag = ways[1].tag);

invariant "pending ways are clean"
  forall w: way_t do !(ways[w].pending & ways[w].dirty) end;

invariant "cache agrees with the last write"
  forall w: way_t do
    !(ways[w].valid & !ways[w].pending) | ways[w].word = meta_shadow[ways[w].tag]
  end;

invariant "flushed region holds every code"
  !(flush = F_DONE) | forall g: group_t do region[g] = meta_shadow[g] | !compress end;

invariant "flushed cache is empty"
  !(flush = F_DONE) | forall w: way_t do !ways[w].valid end;
