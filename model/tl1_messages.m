-- Glasgow-TL1 sequencer, slice and fill unit as processes that exchange messages

const
  WAYS: 2;
  LANES: 2;
  WORDS: 1;
  QUADS: 2;
  PASSES: 2;
  INPUT_DEPTH: 2;
  SHADOW_DEPTH: 3;
  REPLAY_MAX: 4;

  -- rules (1 is the chosen rule, 0 the plan's original)
  DONE_LANES: 1;
  FILL_AFTER_RECHECK: 1;
  RACE_SAME_WAY: 0;

  -- a tag upset in the entry that a fill writes, in either copy
  UPSET: 1;

type
  Line: scalarset(3);
  Way: 0..WAYS-1;
  Lane: 0..LANES-1;
  LaneCount: 0..LANES;
  Word: 0..WORDS-1;
  Port: 0..1;
  Quad: 0..QUADS-1;
  QuadCount: 0..QUADS;
  Copy: 0..1;
  PassIndex: 0..PASSES-1;
  PassCount: 0..PASSES;
  PassId: 0..3;
  Mask: array[Lane] of boolean;

  Tag: record
    valid: boolean;
    line: Line;
  end;
  Store: array[Way] of Tag;

  Data: record
    good: boolean;
    line: Line;
  end;

  Request: record
    valid: boolean;
    line: Line;
    word: Word;
  end;

  QuadState: record
    accepted: boolean;
    allocated: boolean;
    committed: boolean;
    lanes: array[Lane] of Request;
    done: Mask;
  end;

  -- what a lookup asks for and what comes back for each port
  PortState: record
    valid: boolean;
    line: Line;
    lanes: Mask;
    hit: boolean;
    way: Way;
    victim: Way;
    data: Data;
  end;
  Ports: array[Port] of PortState;

  -- the sequencer's record of a pass in flight
  Pass: record
    id: PassId;
    quad: Quad;
    squashed: boolean;
    answered: boolean;
    holds: boolean;
    hold_port: Port;
    port: Ports;
  end;

  Kind: enum { M_LOOKUP, M_INVALIDATE, M_DATA, M_TAG };

  -- a message on the slice's input channel, and on its shadow queue, where
  -- a lookup also carries its primary result
  SliceMessage: record
    kind: Kind;
    id: PassId;
    port: Ports;
    multi: array[Port] of boolean;
    race: array[Port] of boolean;
    way: Way;
    line: Line;
  end;

  Result: record
    id: PassId;
    port: Ports;
  end;

  Recheck: record
    id: PassId;
    fault: array[Port] of boolean;
    race: array[Port] of boolean;
  end;

  Mode: enum { RUN, HOLD, FILLING, REPLAY };
  FillState: enum { F_IDLE, F_REQUESTED, F_DATA, F_TAG };

var
  -- slice
  prim: Store;
  shad: Store;
  ptr: Way;
  data: array[Way] of Data;
  input: array[0..INPUT_DEPTH-1] of SliceMessage;
  input_count: 0..INPUT_DEPTH;

  -- the shadow copy's four-cycle delay, as a queue in input order
  shadow: array[0..SHADOW_DEPTH-1] of SliceMessage;
  shadow_count: 0..SHADOW_DEPTH;

  -- the last message taken was a fill's tag write
  tag_taken_last: boolean;

  -- slice to sequencer
  results: array[PassIndex] of Result;
  result_count: PassCount;
  rechecks: array[PassIndex] of Recheck;
  recheck_count: PassCount;

  -- quads of this round
  quads: array[Quad] of QuadState;
  next_quad: QuadCount;

  -- sequencer
  rq_valid: boolean;
  rq_quad: Quad;
  rq_pending: Mask;
  rq_first: boolean;
  passes: array[PassIndex] of Pass;
  pass_count: PassCount;
  next_id: PassId;
  mode: Mode;
  rp_quad: Quad;
  rp_pending: Mask;
  invalidate_pending: boolean;
  replays: 0..REPLAY_MAX;

  -- sequencer to fill unit and back
  fill_req: boolean;
  fill_state: FillState;
  fill_line: Line;
  fill_way: Way;
  fill_done: boolean;

  -- response register
  rsp: array[Lane] of record valid: boolean; data: Data; end;
  rsp_busy: boolean;
  rsp_owner: Quad;

  -- one tag upset per round
  upset_used: boolean;
  upset_live: boolean;
  upset_copy: Copy;
  upset_way: Way;

-- functions

function Conflict(a: Request; b: Request): boolean;
begin
  return a.word = b.word & a.line != b.line;
end;

-- the second line takes only a line none of whose lanes conflicts with the first
function Eligible(q: Quad; pend: Mask; first: PortState; l: Lane): boolean;
begin
  for m: Lane do
    for n: Lane do
      if first.lanes[m] & pend[n] & quads[q].lanes[n].line = quads[q].lanes[l].line
         & Conflict(quads[q].lanes[m], quads[q].lanes[n]) then
        return false;
      endif;
    end;
  end;
  return true;
end;

procedure Split(q: Quad; pend: Mask; var ps: Ports);
begin
  for p: Port do
    undefine ps[p];
    ps[p].valid := false;
    for l: Lane do
      ps[p].lanes[l] := false;
    end;
  end;
  for l: Lane do
    if pend[l] & !ps[0].valid then
      ps[0].valid := true;
      ps[0].line := quads[q].lanes[l].line;
    endif;
  end;
  if ps[0].valid then
    for l: Lane do
      if pend[l] & quads[q].lanes[l].line = ps[0].line then
        ps[0].lanes[l] := true;
      endif;
    end;
    for l: Lane do
      if pend[l] & !ps[1].valid & quads[q].lanes[l].line != ps[0].line
         & Eligible(q, pend, ps[0], l) then
        ps[1].valid := true;
        ps[1].line := quads[q].lanes[l].line;
      endif;
    end;
  endif;
  if ps[1].valid then
    for l: Lane do
      if pend[l] & quads[q].lanes[l].line = ps[1].line then
        ps[1].lanes[l] := true;
      endif;
    end;
  endif;
end;

function Remaining(pend: Mask; ps: Ports): boolean;
begin
  for l: Lane do
    if pend[l] & !ps[0].lanes[l] & !ps[1].lanes[l] then
      return true;
    endif;
  end;
  return false;
end;

function Undone(q: Quad): Mask;
var m: Mask;
begin
  for l: Lane do
    m[l] := quads[q].lanes[l].valid & !quads[q].done[l];
  end;
  return m;
end;

function Complete(q: Quad): boolean;
begin
  for l: Lane do
    if quads[q].lanes[l].valid & !quads[q].done[l] then
      return false;
    endif;
  end;
  return true;
end;

function OldestOpen(): QuadCount;
begin
  for q: Quad do
    if quads[q].allocated & !quads[q].committed then
      return q;
    endif;
  end;
  return QUADS;
end;

function Excluded(copy: Copy; w: Way): boolean;
begin
  return upset_live & upset_copy = copy & upset_way = w;
end;

function Idle(): boolean;
begin
  return !rq_valid & mode = RUN & pass_count = 0 & input_count = 0
         & shadow_count = 0 & fill_state = F_IDLE & !fill_req & !fill_done;
end;

procedure Lookup(st: Store; line: Line; var hit: boolean; var way: Way; var multi: boolean);
begin
  hit := false;
  multi := false;
  undefine way;
  for w: Way do
    if st[w].valid then
      if st[w].line = line then
        if hit then
          multi := true;
        else
          hit := true;
          way := w;
        endif;
      endif;
    endif;
  end;
end;

function Victim(): Way;
begin
  for w: Way do
    if !prim[w].valid then
      return w;
    endif;
  end;
  return ptr;
end;

procedure Send(m: SliceMessage);
begin
  assert input_count < INPUT_DEPTH "slice input channel overflow";
  input[input_count] := m;
  input_count := input_count + 1;
end;

procedure PushShadow(m: SliceMessage);
begin
  assert shadow_count < SHADOW_DEPTH "shadow queue overflow";
  shadow[shadow_count] := m;
  shadow_count := shadow_count + 1;
end;

procedure SquashAfter(i: PassIndex);
begin
  for j: PassIndex do
    if j > i & j < pass_count then
      passes[j].squashed := true;
      passes[j].holds := false;
      undefine passes[j].hold_port;
    endif;
  end;
end;

procedure DropRequest();
begin
  if rq_valid & !rq_first then
    rq_valid := false;
    undefine rq_quad;
    undefine rq_pending;
    undefine rq_first;
  endif;
end;

procedure MarkDone(q: Quad; ps: PortState);
begin
  for l: Lane do
    if ps.lanes[l] then
      assert !quads[q].done[l] "lane served twice";
      if rsp_busy then
        assert rsp_owner = q "response register holds lanes of another quad";
      endif;
      quads[q].done[l] := true;
      rsp[l].valid := true;
      rsp[l].data := ps.data;
      rsp_busy := true;
      rsp_owner := q;
    endif;
  end;
end;

procedure Commit(q: Quad);
begin
  assert OldestOpen() = q "response out of order";
  for l: Lane do
    if quads[q].lanes[l].valid then
      assert rsp[l].valid "lane answered without data";
      assert rsp[l].data.good "lane answered with data never filled";
      assert rsp[l].data.line = quads[q].lanes[l].line "lane answered with another line";
    endif;
  end;
  for l: Lane do
    undefine rsp[l];
    rsp[l].valid := false;
  end;
  rsp_busy := false;
  undefine rsp_owner;
  quads[q].committed := true;
  replays := 0;
end;

procedure LoadReplay(q: Quad);
begin
  rp_quad := q;
  if DONE_LANES = 0 then
    for l: Lane do
      quads[q].done[l] := false;
      undefine rsp[l];
      rsp[l].valid := false;
    end;
    rsp_busy := false;
    undefine rsp_owner;
  endif;
  rp_pending := Undone(q);
end;

procedure StartReplay(q: QuadCount);
begin
  assert q < QUADS "replay with no unfinished quad";
  assert replays < REPLAY_MAX "quad replayed without end";
  replays := replays + 1;
  LoadReplay(q);
  mode := REPLAY;
end;

procedure ApplyTag(var st: Store; copy: Copy; m: SliceMessage);
begin
  if m.kind = M_TAG then
    st[m.way].valid := true;
    st[m.way].line := m.line;
    if Excluded(copy, m.way) then
      upset_live := false;
    endif;
  else
    for v: Way do
      st[v].valid := false;
      undefine st[v].line;
    end;
    if upset_live & upset_copy = copy then
      upset_live := false;
    endif;
  endif;
end;

-- tag injection: the written entry comes out invalid or with another tag
procedure Flip(var st: Store; copy: Copy; w: Way; flip: 0..2; line: Line);
begin
  if flip != 0 then
    if flip = 1 then
      st[w].valid := false;
      undefine st[w].line;
    else
      st[w].line := line;
    endif;
    upset_used := true;
    upset_live := true;
    upset_copy := copy;
    upset_way := w;
  endif;
end;

startstate "empty cache"
begin
  for w: Way do
    prim[w].valid := false;
    undefine prim[w].line;
    shad[w].valid := false;
    undefine shad[w].line;
    data[w].good := false;
    undefine data[w].line;
  end;
  ptr := 0;
  undefine input;
  input_count := 0;
  undefine shadow;
  shadow_count := 0;
  tag_taken_last := false;
  undefine results;
  result_count := 0;
  undefine rechecks;
  recheck_count := 0;
  for q: Quad do
    undefine quads[q];
    quads[q].accepted := false;
    quads[q].allocated := false;
    quads[q].committed := false;
  end;
  next_quad := 0;
  rq_valid := false;
  undefine rq_quad;
  undefine rq_pending;
  undefine rq_first;
  undefine passes;
  pass_count := 0;
  next_id := 0;
  mode := RUN;
  undefine rp_quad;
  undefine rp_pending;
  invalidate_pending := false;
  replays := 0;
  fill_req := false;
  fill_state := F_IDLE;
  undefine fill_line;
  undefine fill_way;
  fill_done := false;
  for l: Lane do
    undefine rsp[l];
    rsp[l].valid := false;
  end;
  rsp_busy := false;
  undefine rsp_owner;
  upset_used := false;
  upset_live := false;
  undefine upset_copy;
  undefine upset_way;
end;

-- source

ruleset v0: boolean; l0: Line; w0: Word; v1: boolean; l1: Line; w1: Word do
  rule "offer a quad"
    next_quad < QUADS & !rq_valid
  ==>
  begin
    alias q: quads[next_quad] do
      q.lanes[0].valid := v0;
      if v0 then
        q.lanes[0].line := l0;
        q.lanes[0].word := w0;
      endif;
      q.lanes[1].valid := v1;
      if v1 then
        q.lanes[1].line := l1;
        q.lanes[1].word := w1;
      endif;
      q.accepted := true;
      for l: Lane do
        rq_pending[l] := q.lanes[l].valid;
      end;
    end;
    rq_valid := true;
    rq_quad := next_quad;
    rq_first := true;
    next_quad := next_quad + 1;
  end;
end;

rule "next round"
  next_quad = QUADS & Idle()
==>
begin
  assert forall q: Quad do quads[q].committed end "round ended with a quad unanswered";
  for q: Quad do
    undefine quads[q];
    quads[q].accepted := false;
    quads[q].allocated := false;
    quads[q].committed := false;
  end;
  next_quad := 0;
  replays := 0;

  -- an upset still in place counts against the next round
  if !upset_live then
    upset_used := false;
  endif;
end;

-- sequencer: issue one pass, from the replay or from the request register

rule "sequencer sends a lookup"
  (mode = REPLAY | (mode = RUN & rq_valid)) & !invalidate_pending
  & pass_count < PASSES & input_count < INPUT_DEPTH
==>
var
  m: SliceMessage;
  q: Quad;
begin
  undefine m;
  m.kind := M_LOOKUP;
  m.id := next_id;
  if mode = REPLAY then
    q := rp_quad;
    Split(q, rp_pending, m.port);
    for l: Lane do
      if m.port[0].lanes[l] | m.port[1].lanes[l] then
        rp_pending[l] := false;
      endif;
    end;
    if !exists l: Lane do rp_pending[l] end then
      if rp_quad + 1 < QUADS then
        if quads[rp_quad + 1].allocated & !quads[rp_quad + 1].committed then
          LoadReplay(rp_quad + 1);
        else
          mode := RUN;
          undefine rp_quad;
          undefine rp_pending;
        endif;
      else
        mode := RUN;
        undefine rp_quad;
        undefine rp_pending;
      endif;
    endif;
  else
    q := rq_quad;
    Split(q, rq_pending, m.port);
    if rq_first then
      quads[q].allocated := true;
      for l: Lane do
        quads[q].done[l] := false;
      end;
      rq_first := false;
    endif;
    if Remaining(rq_pending, m.port) then
      for l: Lane do
        if m.port[0].lanes[l] | m.port[1].lanes[l] then
          rq_pending[l] := false;
        endif;
      end;
    else
      rq_valid := false;
      undefine rq_quad;
      undefine rq_pending;
      undefine rq_first;
    endif;
  endif;

  alias ps: passes[pass_count] do
    undefine ps;
    ps.id := next_id;
    ps.quad := q;
    ps.squashed := false;
    ps.answered := false;
    ps.holds := false;
    for p: Port do
      ps.port[p].valid := m.port[p].valid;
      if m.port[p].valid then
        ps.port[p].line := m.port[p].line;
        ps.port[p].lanes := m.port[p].lanes;
      endif;
    end;
  end;
  pass_count := pass_count + 1;
  next_id := (next_id + 1) % 4;
  Send(m);
end;

rule "sequencer sends the invalidation"
  invalidate_pending & input_count < INPUT_DEPTH
==>
var
  m: SliceMessage;
begin
  assert fill_state = F_IDLE & !fill_req "invalidation while a fill is outstanding";
  undefine m;
  m.kind := M_INVALIDATE;
  Send(m);
  invalidate_pending := false;
end;

-- slice: primary copy and data, in input order

ruleset flip: 0..2; flip_line: Line do
rule "slice takes its input"
  input_count > 0 & result_count < PASSES & shadow_count < SHADOW_DEPTH
  & (flip = 0 | (UPSET = 1 & !upset_used & !upset_live & input[0].kind = M_TAG
                 & (flip = 2 -> flip_line != input[0].line)))
==>
var
  m: SliceMessage;
  r: Result;
  hit: boolean;
  way: Way;
  multi: boolean;
begin
  m := input[0];
  for i: 0..INPUT_DEPTH-1 do
    if i + 1 < input_count then
      input[i] := input[i + 1];
    endif;
  end;
  input_count := input_count - 1;
  undefine input[input_count];

  switch m.kind
    case M_LOOKUP:
      undefine r;
      r.id := m.id;
      for p: Port do
        r.port[p].valid := m.port[p].valid;
        m.race[p] := false;
        if m.port[p].valid then
          Lookup(prim, m.port[p].line, hit, way, multi);
          m.port[p].hit := hit;
          m.multi[p] := multi;
          r.port[p].hit := hit;
          if hit then
            m.port[p].way := way;
            r.port[p].way := way;
            r.port[p].data := data[way];
            -- A fill's tag write still on its way to the shadow races this
            -- hit, unless the hit is the lookup taken right after it. That
            -- one reads the primary in the cycle of the write, at offset 4.
            for s: 0..SHADOW_DEPTH-1 do
              if s < shadow_count then
                if shadow[s].kind = M_TAG
                   & !(tag_taken_last & s = shadow_count - 1)
                   & (RACE_SAME_WAY = 0 | shadow[s].way = way) then
                  m.race[p] := true;
                endif;
              endif;
            end;
          else
            r.port[p].victim := Victim();
          endif;
        endif;
      end;
      results[result_count] := r;
      result_count := result_count + 1;
      PushShadow(m);
    case M_DATA:
      data[m.way].good := true;
      data[m.way].line := m.line;
    case M_TAG:
      ptr := (ptr + 1) % WAYS;
      ApplyTag(prim, 0, m);
      Flip(prim, 0, m.way, flip, flip_line);
      PushShadow(m);
    case M_INVALIDATE:
      ApplyTag(prim, 0, m);
      PushShadow(m);
  endswitch;
  tag_taken_last := m.kind = M_TAG;
end;
end;

ruleset flip: 0..2; flip_line: Line do
rule "slice shadow copy takes the next entry"
  shadow_count > 0 & recheck_count < PASSES
  & (flip = 0 | (UPSET = 1 & !upset_used & !upset_live & shadow[0].kind = M_TAG
                 & (flip = 2 -> flip_line != shadow[0].line)))
==>
var
  m: SliceMessage;
  c: Recheck;
  hit: boolean;
  way: Way;
  multi: boolean;
begin
  m := shadow[0];
  for i: 0..SHADOW_DEPTH-1 do
    if i + 1 < shadow_count then
      shadow[i] := shadow[i + 1];
    endif;
  end;
  shadow_count := shadow_count - 1;
  undefine shadow[shadow_count];

  if m.kind = M_LOOKUP then
    undefine c;
    c.id := m.id;
    for p: Port do
      c.fault[p] := false;
      c.race[p] := false;
      if m.port[p].valid then
        Lookup(shad, m.port[p].line, hit, way, multi);
        c.fault[p] := m.multi[p] | multi | m.port[p].hit != hit
                      | (hit & m.port[p].hit & m.port[p].way != way);
        c.race[p] := m.race[p];
      endif;
    end;
    rechecks[recheck_count] := c;
    recheck_count := recheck_count + 1;
  else
    ApplyTag(shad, 1, m);
    if m.kind = M_TAG then
      Flip(shad, 1, m.way, flip, flip_line);
    endif;
  endif;
end;
end;

-- sequencer: hit stage

rule "sequencer takes a lookup result"
  result_count > 0
==>
var
  r: Result;
  i: PassCount;
  miss_port: 0..2;
begin
  r := results[0];
  for j: PassIndex do
    if j + 1 < result_count then
      results[j] := results[j + 1];
    endif;
  end;
  result_count := result_count - 1;
  undefine results[result_count];

  i := PASSES;
  for j: PassIndex do
    if i = PASSES & j < pass_count then
      if !passes[j].answered then
        i := j;
      endif;
    endif;
  end;
  assert i < PASSES "lookup result for no pass in flight";
  alias ps: passes[i] do
    assert ps.id = r.id "lookup results out of order";
    ps.answered := true;
    if !ps.squashed then
      miss_port := 2;
      for p: Port do
        if ps.port[p].valid then
          ps.port[p].hit := r.port[p].hit;
          if r.port[p].hit then
            ps.port[p].way := r.port[p].way;
            ps.port[p].data := r.port[p].data;
          else
            ps.port[p].victim := r.port[p].victim;
            if miss_port = 2 then
              miss_port := p;
            endif;
          endif;
        endif;
      end;
      if miss_port != 2 then
        assert mode = RUN | mode = REPLAY "miss while a fill is pending";
        SquashAfter(i);
        if miss_port = 0 then
          undefine ps.port[1];
          ps.port[1].valid := false;
        endif;
        DropRequest();
        undefine rp_quad;
        undefine rp_pending;
        if FILL_AFTER_RECHECK = 1 then
          ps.holds := true;
          ps.hold_port := miss_port;
          mode := HOLD;
        else
          assert !fill_req & fill_state = F_IDLE "second fill requested while one is outstanding";
          fill_req := true;
          fill_line := ps.port[miss_port].line;
          fill_way := ps.port[miss_port].victim;
          mode := FILLING;
        endif;
      endif;
    endif;
  end;
end;

-- sequencer: re-check stage

rule "sequencer takes a re-check result"
  recheck_count > 0 & pass_count > 0 & passes[0].answered
==>
var
  c: Recheck;
  event: boolean;
  fault: boolean;
  q: Quad;
begin
  c := rechecks[0];
  for j: PassIndex do
    if j + 1 < recheck_count then
      rechecks[j] := rechecks[j + 1];
    endif;
  end;
  recheck_count := recheck_count - 1;
  undefine rechecks[recheck_count];

  alias ps: passes[0] do
    assert ps.answered "re-check before the lookup result";
    assert ps.id = c.id "re-check results out of order";
    q := ps.quad;
    event := false;
    fault := false;
    if !ps.squashed then
      for p: Port do
        if ps.port[p].valid then
          if c.fault[p] then
            event := true;
            fault := true;
          elsif ps.port[p].hit & c.race[p] then
            event := true;
          elsif ps.port[p].hit then
            MarkDone(q, ps.port[p]);
          endif;
        endif;
      end;
      if event then
        SquashAfter(0);
        DropRequest();
        if fault then
          invalidate_pending := true;
        endif;
        StartReplay(OldestOpen());
      elsif ps.holds then
        assert !fill_req & fill_state = F_IDLE "second fill requested while one is outstanding";
        fill_req := true;
        fill_line := ps.port[ps.hold_port].line;
        fill_way := ps.port[ps.hold_port].victim;
        mode := FILLING;
      endif;
      if !quads[q].committed & Complete(q) then
        Commit(q);
      endif;
    endif;
  end;

  for j: PassIndex do
    if j + 1 < pass_count then
      passes[j] := passes[j + 1];
    endif;
  end;
  pass_count := pass_count - 1;
  undefine passes[pass_count];
end;

-- fill unit

rule "fill unit takes the request"
  fill_req
==>
begin
  assert fill_state = F_IDLE "fill request while the fill unit is busy";
  fill_req := false;
  fill_state := F_REQUESTED;
end;

rule "fill unit writes the data"
  fill_state = F_REQUESTED & input_count < INPUT_DEPTH
==>
var
  m: SliceMessage;
begin
  undefine m;
  m.kind := M_DATA;
  m.way := fill_way;
  m.line := fill_line;
  Send(m);
  fill_state := F_DATA;
end;

rule "fill unit writes the tag"
  fill_state = F_DATA & input_count < INPUT_DEPTH
==>
var
  m: SliceMessage;
begin
  undefine m;
  m.kind := M_TAG;
  m.way := fill_way;
  m.line := fill_line;
  Send(m);
  fill_state := F_TAG;
end;

rule "fill unit reports the fill done"
  fill_state = F_TAG
==>
begin
  fill_state := F_IDLE;
  undefine fill_line;
  undefine fill_way;
  fill_done := true;
end;

rule "sequencer takes fill done"
  fill_done
==>
begin
  assert mode = FILLING "fill done while no fill was awaited";
  fill_done := false;
  StartReplay(OldestOpen());
end;

-- ownership

invariant "line in two ways of the primary"
  forall v: Way do forall w: Way do
    (v < w & prim[v].valid & prim[w].valid & !Excluded(0, v) & !Excluded(0, w))
    -> prim[v].line != prim[w].line
  end end;

invariant "line in two ways of the shadow"
  forall v: Way do forall w: Way do
    (v < w & shad[v].valid & shad[w].valid & !Excluded(1, v) & !Excluded(1, w))
    -> shad[v].line != shad[w].line
  end end;

liveness "round completes" next_quad = QUADS & Idle();

cover "fill race" exists s: 0..SHADOW_DEPTH-1 do s < shadow_count
  & shadow[s].kind = M_LOOKUP & (shadow[s].race[0] | shadow[s].race[1]) end;
cover "re-check fault" exists r: PassIndex do r < recheck_count
  & (rechecks[r].fault[0] | rechecks[r].fault[1]) end;
