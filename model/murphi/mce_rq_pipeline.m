-- lookup and update pipeline of the request queue, one clock a rule
--
-- One metadata set, so every request meets every other in the set.  Groups 0 to 2
-- collide in the two ways.  Line 0 and line 1 share group 0 (one way word) and
-- line 2 is in group 1.  Group 2 is reached only by the next-group fill.
-- Issue requests the macro read, P holds it at the macro pins, R waits for the
-- capture register, C forwards from the write history and D decides.  A write
-- decided in D is registered (W), requested of the wrapper in the next cycle and
-- written at the end of the cycle after that.

const
  NGROUP: 3;
  NLINE: 3;
  NREQ: 3;
  QD: 2;
  CD: 3;
  SW: 4;
  WATCHDOG: 120;
  -- planted faults for make model-bug, 0 for the design
  --   1: no fix-up in D from the write made in the cycle before
  --   2: no forwarding at all
  --   3: writes win the issue over older reads, and a write does not wait for an
  --      older read of its line
  --   4: a read that finds no staging space is skipped instead of replayed
  BUG: 0;

type
  group_t: 0..NGROUP-1;
  line_t: 0..NLINE-1;
  way_t: 0..1;
  val_t: 0..1;
  code_t: 0..1;
  seq_t: 0..NREQ-1;
  wayword_t: array [0..1] of code_t;
  tagword_t: record
    tag: array [way_t] of group_t;
    valid: array [way_t] of boolean;
    dirty: array [way_t] of boolean;
    lru: way_t;
  end;
  op_kind_t: enum { OP_READ, OP_WRITE, OP_REGION, OP_PREFETCH };
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    line: line_t;
    group: group_t;
    tw: tagword_t;
    ww: array [way_t] of wayword_t;
  end;
  write_t: record
    valid: boolean;
    tag_we: boolean;
    way_we: array [way_t] of boolean;
    tw: tagword_t;
    ww: array [way_t] of wayword_t;
  end;
  cmd_kind_t: enum { C_READ, C_WRITE, C_FILL, C_WB, C_REGION };
  cmd_t: record
    kind: cmd_kind_t;
    line: line_t;
    group: group_t;
    value: val_t;
    code: code_t;
    ww: wayword_t;
  end;
  read_entry_t: record
    region: boolean;
    line: line_t;
    seq: seq_t;
  end;
  write_entry_t: record
    line: line_t;
    value: val_t;
    seq: seq_t;
    sized: boolean;
    code: code_t;
  end;
  fill_t: record
    way: way_t;
    group: group_t;
  end;
  rsp_t: record
    region: boolean;
    value: val_t;
    garbage: boolean;
    words: 1..SW;
  end;

var
  -- fabric
  issued: 0..NREQ;
  drain: boolean;
  stuck: 0..WATCHDOG;
  shadow: array [line_t] of val_t;
  expect: array [0..NREQ-1] of val_t;
  expect_region: array [0..NREQ-1] of boolean;
  expect_count: 0..NREQ;

  -- request queue
  rq: array [0..QD-1] of read_entry_t;
  rq_count: 0..QD;
  rq_issued: 0..QD;
  wq: array [0..QD-1] of write_entry_t;
  wq_count: 0..QD;
  wq_issued: 0..QD;
  stage_p: op_t;
  stage_r: op_t;
  stage_c: op_t;
  stage_d: op_t;
  wreg: write_t;
  wpins: write_t;
  hist: write_t;
  mtag: tagword_t;
  mway: array [way_t] of wayword_t;
  fills: array [0..1] of fill_t;
  fill_count: 0..2;
  fill_valid: boolean;
  fill_word: wayword_t;
  pf_valid: boolean;
  pf_issued: boolean;
  pf_group: group_t;
  touched_valid: boolean;
  touched_group: group_t;
  staging_free: 0..SW;
  meta_shadow: array [line_t] of code_t;

  -- controller
  cmds: array [0..CD-1] of cmd_t;
  cmd_count: 0..CD;
  rsps: array [0..SW-1] of rsp_t;
  rsp_count: 0..SW;
  mem_value: array [line_t] of val_t;
  mem_code: array [line_t] of code_t;
  region: array [group_t] of wayword_t;

function group_of(l: line_t): group_t;
begin
  if l = 2 then return 1; end;
  return 0;
end;

function index_of(l: line_t): 0..1;
begin
  if l = 1 then return 1; end;
  return 0;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure push_cmd(kind: cmd_kind_t; l: line_t; g: group_t; v: val_t; c: code_t; w: wayword_t);
begin
  assert cmd_count < CD "command queue overflow";
  cmds[cmd_count].kind := kind;
  cmds[cmd_count].line := l;
  cmds[cmd_count].group := g;
  cmds[cmd_count].value := v;
  cmds[cmd_count].code := c;
  cmds[cmd_count].ww := w;
  cmd_count := cmd_count + 1;
end;

function way_pending(w: way_t): boolean;
begin
  for i: 0..1 do
    if i < fill_count then
      if fills[i].way = w then return true; end;
    end;
  end;
  return false;
end;

function zero_word(): wayword_t;
var w: wayword_t;
begin
  w[0] := 0;
  w[1] := 0;
  return w;
end;

function quiescent(): boolean;
begin
  return rq_count = 0 & wq_count = 0 & !stage_p.valid & !stage_r.valid
       & !stage_c.valid & !stage_d.valid & !wreg.valid & !wpins.valid & fill_count = 0
       & !fill_valid & !pf_valid & cmd_count = 0 & rsp_count = 0;
end;

-- older un-issued write of this line ahead of the read at the head
function read_blocked(): boolean;
begin
  for j: 0..QD-1 do
    if j >= wq_issued & j < wq_count then
      if !rq[rq_issued].region & wq[j].line = rq[rq_issued].line & wq[j].seq < rq[rq_issued].seq then
        return true;
      end;
    end;
  end;
  return false;
end;

-- older un-issued read of this line ahead of the write at the head
function write_blocked(): boolean;
begin
  if BUG = 3 then return false; end;
  for j: 0..QD-1 do
    if j >= rq_issued & j < rq_count then
      if !rq[j].region & rq[j].line = wq[wq_issued].line & rq[j].seq < wq[wq_issued].seq then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate
begin
  issued := 0;
  drain := false;
  stuck := 0;
  for l: line_t do
    shadow[l] := 0;
    mem_value[l] := 0;
    mem_code[l] := 1;
    meta_shadow[l] := 1;
  end;
  for g: group_t do
    region[g][0] := 1;
    region[g][1] := 1;
  end;
  undefine expect;
  undefine expect_region;
  expect_count := 0;
  undefine rq;
  rq_count := 0;
  rq_issued := 0;
  undefine wq;
  wq_count := 0;
  wq_issued := 0;
  clear_op(stage_p);
  clear_op(stage_r);
  clear_op(stage_c);
  clear_op(stage_d);
  undefine wreg;
  wreg.valid := false;
  undefine wpins;
  wpins.valid := false;
  undefine hist;
  hist.valid := false;
  hist.tag_we := false;
  hist.way_we[0] := false;
  hist.way_we[1] := false;
  for w: way_t do
    mtag.tag[w] := 0;
    mtag.valid[w] := false;
    mtag.dirty[w] := false;
    mway[w] := zero_word();
  end;
  mtag.lru := 0;
  undefine fills;
  fill_count := 0;
  fill_valid := false;
  undefine fill_word;
  pf_valid := false;
  pf_issued := false;
  undefine pf_group;
  touched_valid := false;
  undefine touched_group;
  staging_free := SW;
  undefine cmds;
  cmd_count := 0;
  undefine rsps;
  rsp_count := 0;
end;

-- fab: 0 none, 1 to 3 read line, 4 region read, 5 to 10 write line and value,
--      11 stop requesting, after which the controller, the encoder and the fabric
--      always cooperate and every request must drain within WATCHDOG cycles
-- enc: 0 none, 1 size the oldest unsized write as one burst, 2 as raw
ruleset fab: 0..11; enc: 0..2; ctl: boolean; rdy: boolean do
  rule "clock"
    (fab = 0 | (fab < 11 & issued < NREQ) | (fab = 11 & !drain))
    & (!drain | fab = 0 & enc != 0 & ctl & rdy)
  ==>
  var
    d: op_t;
    w: 0..2;
    hit: 0..2;
    replay: boolean;
    commit: boolean;
    nw: write_t;
    tw: tagword_t;
    ww: wayword_t;
    n: 1..SW;
    v: way_t;
    fire: boolean;
    nxt: op_t;
    found: boolean;
    take_read: boolean;
    take_write: boolean;
    c: cmd_t;
  begin
    if fab = 11 then
      drain := true;
    end;
    if drain & !quiescent() then
      assert stuck < WATCHDOG "requests do not drain";
      stuck := stuck + 1;
    end;

    -- fabric takes a response
    if rdy & rsp_count > 0 then
      assert expect_count > 0 "response with no read outstanding";
      assert expect_region[0] = rsps[0].region "responses out of request order";
      if !rsps[0].region then
        assert !rsps[0].garbage "line read with the wrong burst count";
        assert rsps[0].value = expect[0] "read returned data other than the last earlier write";
      end;
      staging_free := staging_free + rsps[0].words;
      for i: 0..SW-2 do
        if i + 1 < rsp_count then rsps[i] := rsps[i+1]; else undefine rsps[i]; end;
      end;
      undefine rsps[SW-1];
      rsp_count := rsp_count - 1;
      for i: 0..NREQ-2 do
        if i + 1 < expect_count then
          expect[i] := expect[i+1];
          expect_region[i] := expect_region[i+1];
        else
          undefine expect[i];
          undefine expect_region[i];
        end;
      end;
      undefine expect[NREQ-1];
      undefine expect_region[NREQ-1];
      expect_count := expect_count - 1;
    end;

    -- write at the macro pins lands; a read at the pins sees the old word
    if wpins.valid then
      assert !stage_p.valid "macro read and write in one cycle";
      if wpins.tag_we then mtag := wpins.tw; end;
      for x: way_t do
        if wpins.way_we[x] then mway[x] := wpins.ww[x]; end;
      end;
    end;

    -- decide in D
    d := stage_d;
    replay := false;
    commit := false;
    undefine nw;
    nw.valid := false;
    nw.tag_we := false;
    nw.way_we[0] := false;
    nw.way_we[1] := false;
    if d.valid then
      if wreg.valid & BUG != 1 & BUG != 2 then
        if wreg.tag_we then d.tw := wreg.tw; end;
        for x: way_t do
          if wreg.way_we[x] then d.ww[x] := wreg.ww[x]; end;
        end;
      end;
      tw := d.tw;
      hit := 2;
      if d.kind != OP_REGION then
        for x: way_t do
          if tw.valid[x] & tw.tag[x] = d.group then hit := x; end;
        end;
      end;
      if cmd_count + 2 > CD then
        replay := true;
      elsif d.kind = OP_REGION then
        if staging_free < SW then
          replay := true;
        else
          staging_free := 0;
          push_cmd(C_REGION, 0, 0, 0, 0, zero_word());
          commit := true;
        end;
      elsif hit != 2 then
        if way_pending(hit) then
          if d.kind = OP_PREFETCH then
            commit := true;
          else
            replay := true;
          end;
        elsif d.kind = OP_PREFETCH then
          commit := true;
        elsif d.kind = OP_READ then
          n := (d.ww[hit][index_of(d.line)] = 1) ? SW : 1;
          if staging_free < n then
            if BUG = 4 then
              commit := true;
            else
              replay := true;
            end;
          else
            staging_free := staging_free - n;
            push_cmd(C_READ, d.line, 0, 0, d.ww[hit][index_of(d.line)], zero_word());
            commit := true;
            if tw.lru = hit then
              tw.lru := 1 - hit;
              nw.valid := true;
              nw.tag_we := true;
              nw.tw := tw;
            end;
            if touched_valid & touched_group = d.group & !pf_valid then
              pf_valid := true;
              pf_issued := false;
              pf_group := (d.group + 1) % NGROUP;
              touched_valid := false;
              undefine touched_group;
            end;
          end;
        else
          ww := d.ww[hit];
          ww[index_of(d.line)] := wq[0].code;
          tw.dirty[hit] := true;
          tw.lru := 1 - hit;
          nw.valid := true;
          nw.tag_we := true;
          nw.tw := tw;
          nw.way_we[hit] := true;
          nw.ww[hit] := ww;
          push_cmd(C_WRITE, d.line, 0, wq[0].value, wq[0].code, zero_word());
          meta_shadow[d.line] := wq[0].code;
          commit := true;
        end;
      else
        -- miss: allocate the LRU way unless both fills are out or it is waiting
        v := tw.lru;
        if fill_count = 2 | way_pending(v) then
          if d.kind = OP_PREFETCH then commit := true; else replay := true; end;
        else
          if tw.valid[v] & tw.dirty[v] then
            push_cmd(C_WB, 0, tw.tag[v], 0, 0, d.ww[v]);
          end;
          push_cmd(C_FILL, 0, d.group, 0, 0, zero_word());
          fills[fill_count].way := v;
          fills[fill_count].group := d.group;
          fill_count := fill_count + 1;
          tw.tag[v] := d.group;
          tw.valid[v] := true;
          tw.dirty[v] := false;
          tw.lru := 1 - v;
          nw.valid := true;
          nw.tag_we := true;
          nw.tw := tw;
          if d.kind = OP_PREFETCH then
            commit := true;
            touched_valid := true;
            touched_group := d.group;
          else
            replay := true;
            if d.kind = OP_READ & !pf_valid then
              pf_valid := true;
              pf_issued := false;
              pf_group := (d.group + 1) % NGROUP;
            end;
          end;
        end;
      end;
    end;

    -- fill word takes a free write slot
    if !nw.valid & fill_valid then
      nw.valid := true;
      nw.way_we[fills[0].way] := true;
      nw.ww[fills[0].way] := fill_word;
      fill_valid := false;
      undefine fill_word;
      if fill_count = 2 then fills[0] := fills[1]; else undefine fills[0]; end;
      undefine fills[1];
      fill_count := fill_count - 1;
    end;

    -- commit pops the queue the op came from
    if commit then
      if d.kind = OP_READ | d.kind = OP_REGION then
        for i: 0..QD-2 do
          if i + 1 < rq_count then rq[i] := rq[i+1]; else undefine rq[i]; end;
        end;
        undefine rq[QD-1];
        rq_count := rq_count - 1;
        rq_issued := rq_issued - 1;
      elsif d.kind = OP_WRITE then
        for i: 0..QD-2 do
          if i + 1 < wq_count then wq[i] := wq[i+1]; else undefine wq[i]; end;
        end;
        undefine wq[QD-1];
        wq_count := wq_count - 1;
        wq_issued := wq_issued - 1;
      else
        pf_valid := false;
        pf_issued := false;
        undefine pf_group;
      end;
    end;

    -- issue, unless the wrapper takes a write this cycle
    clear_op(nxt);
    fire := !wreg.valid & !replay;
    if fire then
      if pf_valid & !pf_issued then
        nxt.valid := true;
        nxt.kind := OP_PREFETCH;
        nxt.group := pf_group;
        nxt.line := 0;
        pf_issued := true;
      else
        take_read := rq_issued < rq_count;
        if take_read then take_read := !read_blocked(); end;
        take_write := wq_issued < wq_count;
        if take_write then take_write := wq[wq_issued].sized; end;
        if take_write then take_write := !write_blocked(); end;
        if take_read & take_write then
          if wq[wq_issued].seq < rq[rq_issued].seq | BUG = 3 then take_read := false; else take_write := false; end;
        end;
        if take_read then
          nxt.valid := true;
          nxt.kind := rq[rq_issued].region ? OP_REGION : OP_READ;
          nxt.line := rq[rq_issued].line;
          nxt.group := group_of(rq[rq_issued].line);
          rq_issued := rq_issued + 1;
        elsif take_write then
          nxt.valid := true;
          nxt.kind := OP_WRITE;
          nxt.line := wq[wq_issued].line;
          nxt.group := group_of(wq[wq_issued].line);
          wq_issued := wq_issued + 1;
        end;
      end;
    end;

    -- C forwards from the newest write, then the stages move
    if stage_c.valid & BUG != 2 then
      if hist.tag_we then stage_c.tw := hist.tw; end;
      for x: way_t do
        if hist.way_we[x] then stage_c.ww[x] := hist.ww[x]; end;
      end;
    end;
    if replay then
      clear_op(stage_d);
      clear_op(stage_c);
      clear_op(stage_r);
      clear_op(stage_p);
      rq_issued := 0;
      wq_issued := 0;
      pf_issued := false;
    else
      stage_d := stage_c;
      stage_c := stage_r;
      stage_r := stage_p;
      if stage_r.valid & stage_r.kind != OP_REGION then
        stage_r.tw := mtag;
        stage_r.ww := mway;
      end;
      stage_p := nxt;
    end;

    -- write pipe and history
    wpins := wreg;
    wreg := nw;
    if nw.valid then
      if nw.tag_we then
        hist.tag_we := true;
        hist.tw := nw.tw;
      end;
      for x: way_t do
        if nw.way_we[x] then
          hist.way_we[x] := true;
          hist.ww[x] := nw.ww[x];
        end;
      end;
    end;

    -- controller, in command order
    if ctl & cmd_count > 0 then
      c := cmds[0];
      found := true;
      switch c.kind
        case C_READ:
          rsps[rsp_count].region := false;
          rsps[rsp_count].value := mem_value[c.line];
          rsps[rsp_count].garbage := mem_code[c.line] != c.code;
          rsps[rsp_count].words := (c.code = 1) ? SW : 1;
          rsp_count := rsp_count + 1;
        case C_REGION:
          rsps[rsp_count].region := true;
          rsps[rsp_count].value := 0;
          rsps[rsp_count].garbage := false;
          rsps[rsp_count].words := SW;
          rsp_count := rsp_count + 1;
        case C_WRITE:
          mem_value[c.line] := c.value;
          mem_code[c.line] := c.code;
        case C_WB:
          region[c.group] := c.ww;
        case C_FILL:
          if fill_valid then
            found := false;
          else
            fill_valid := true;
            fill_word := region[c.group];
            for l: line_t do
              if group_of(l) = c.group then
                assert region[c.group][index_of(l)] = meta_shadow[l] "fill returned a stale way word";
              end;
            end;
          end;
      end;
      if found then
        for i: 0..CD-2 do
          if i + 1 < cmd_count then cmds[i] := cmds[i+1]; else undefine cmds[i]; end;
        end;
        undefine cmds[CD-1];
        cmd_count := cmd_count - 1;
      end;
    end;

    -- encoder sizes writes in order
    if enc != 0 then
      found := false;
      for j: 0..QD-1 do
        if j < wq_count & !found then
          if !wq[j].sized then
            wq[j].sized := true;
            wq[j].code := enc - 1;
            found := true;
          end;
        end;
      end;
    end;

    -- fabric request
    if fab >= 1 & fab <= 4 then
      if rq_count < QD then
        rq[rq_count].region := fab = 4;
        rq[rq_count].line := (fab = 4) ? 0 : fab - 1;
        rq[rq_count].seq := issued;
        rq_count := rq_count + 1;
        expect_region[expect_count] := fab = 4;
        expect[expect_count] := (fab = 4) ? 0 : shadow[fab - 1];
        expect_count := expect_count + 1;
        issued := issued + 1;
      end;
    elsif fab >= 5 & fab <= 10 then
      if wq_count < QD then
        wq[wq_count].line := (fab - 5) / 2;
        wq[wq_count].value := (fab - 5) % 2;
        wq[wq_count].seq := issued;
        wq[wq_count].sized := false;
        wq[wq_count].code := 0;
        wq_count := wq_count + 1;
        shadow[(fab - 5) / 2] := (fab - 5) % 2;
        issued := issued + 1;
      end;
    end;
  end;
end;


invariant "one way per group"
  !(mtag.valid[0] & mtag.valid[1] & mtag.tag[0] = mtag.tag[1]);

invariant "memory holds the last write once drained"
  !quiescent() | forall l: line_t do mem_value[l] = shadow[l] & mem_code[l] = meta_shadow[l] end;
