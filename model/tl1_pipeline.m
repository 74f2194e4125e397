-- Glasgow-TL1 sequencer and slice pipeline at one set, one clock cycle a step

const
  WAYS: 2;
  LANES: 4;
  WORDS: 2;
  QUADS: 1;
  REPLAY_MAX: 6;

  -- extra cycles a fill may wait for the fabric
  FILL_STALL_MAX: 0;

  -- rules (1 is the chosen rule, 0 the plan's original or the literal text)
  DONE_LANES: 1;
  FILL_AFTER_RECHECK: 1;
  RACE_SAME_WAY: 0;
  SPLIT_WHOLE_LINE: 1;

  -- with the fill requested at the miss, restart after the fill at the
  -- oldest unfinished quad (0) or at the quad that missed (1)
  REPLAY_FROM_MISS: 0;

  -- tag upsets: 0 none, 1 in the entry a fill writes (as the tag injection
  -- does), 2 in any entry at any cycle
  UPSET: 1;

  -- liveness proof (0 leaves only the replay bound)
  PROGRESS: 1;

type
  Line: scalarset(3);
  Way: 0..WAYS-1;
  Lane: 0..LANES-1;
  LaneCount: 0..LANES;
  Word: 0..WORDS-1;
  Port: 0..1;
  Quad: 0..QUADS-1;
  QuadCount: 0..QUADS;
  Age: 0..6;
  Slot: 0..5;
  Copy: 0..1;
  Mask: array[Lane] of boolean;

  Tag: record
    valid: boolean;
    line: Line;
  end;
  Store: array[Way] of Tag;

  -- line whose data a way holds; good is false while a fill overwrites it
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

  PortState: record
    valid: boolean;
    line: Line;
    lanes: Mask;
    hit: boolean;
    way: Way;
    multi: boolean;
    victim: Way;
    race: boolean;
    fault: boolean;
    data: Data;
  end;
  Ports: array[Port] of PortState;

  Pass: record
    valid: boolean;
    quad: Quad;
    holds: boolean;
    hold_port: Port;
    port: Ports;
  end;

  Mode: enum { RUN, HOLD, FILLING, REPLAY };
  FillState: enum { F_IDLE, F_WAIT, F_BEAT0, F_BEAT1, F_BEAT2, F_BEAT3, F_DONE };
  WriteKind: enum { W_NONE, W_FILL, W_INV };

  TagWrite: record
    kind: WriteKind;
    way: Way;
    line: Line;
  end;

  Held: record
    valid: boolean;
    data: Data;
  end;

var
  -- slice: tags, replacement pointer, data identity
  prim: Store;
  shad: Store;
  ptr: Way;
  data: array[Way] of Data;

  -- quads of this round (entry index = quad number)
  quads: array[Quad] of QuadState;
  next_quad: QuadCount;
  offering: boolean;
  offer_count: LaneCount;

  -- request register
  rq_valid: boolean;
  rq_quad: Quad;
  rq_pending: Mask;
  rq_first: boolean;

  -- passes in flight, by cycles since issue
  pipe: array[Age] of Pass;

  -- sequencer
  mode: Mode;
  rp_quad: Quad;
  rp_pending: Mask;
  miss_quad: Quad;
  replays: 0..REPLAY_MAX;

  -- fill unit and tag write bus, slot s is s cycles after the bus cycle
  fill_state: FillState;
  fill_stalls: 0..FILL_STALL_MAX;
  fill_line: Line;
  fill_way: Way;
  tw: array[Slot] of TagWrite;
  prim_now: boolean;
  prim_way: Way;
  shadow_now: boolean;
  shadow_way: Way;

  -- response register
  rsp: array[Lane] of Held;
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

function Eligible(q: Quad; pend: Mask; first: PortState; l: Lane): boolean;
begin
  for m: Lane do
    if first.lanes[m] then
      if SPLIT_WHOLE_LINE = 1 then
        for n: Lane do
          if pend[n] & quads[q].lanes[n].line = quads[q].lanes[l].line
             & Conflict(quads[q].lanes[m], quads[q].lanes[n]) then
            return false;
          endif;
        end;
      else
        if Conflict(quads[q].lanes[m], quads[q].lanes[l]) then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

procedure ClearPort(var p: PortState);
begin
  undefine p;
  p.valid := false;
end;

-- pass split over the pending lanes of one quad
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

  -- two lanes of one pass never share a bank
  for a: Lane do
    for b: Lane do
      if ps[0].lanes[a] & ps[1].lanes[b] then
        assert !Conflict(quads[q].lanes[a], quads[q].lanes[b]) "bank conflict inside one pass";
      endif;
    end;
  end;

  for p: Port do
    if ps[p].valid then
      ps[p].race := false;
    endif;
  end;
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

function ReqReady(): boolean;
var ps: Ports;
begin
  if mode != RUN then
    return false;
  endif;
  if !rq_valid then
    return true;
  endif;
  Split(rq_quad, rq_pending, ps);
  return !Remaining(rq_pending, ps);
end;

function Idle(): boolean;
begin
  return !rq_valid & mode = RUN & fill_state = F_IDLE
         & forall a: Age do !pipe[a].valid end
         & forall s: Slot do tw[s].kind = W_NONE end;
end;

function Excluded(copy: Copy; w: Way): boolean;
begin
  return upset_live & upset_copy = copy & upset_way = w;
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
      assert rsp[l].data.good "lane answered with data of a way under fill";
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

procedure ApplyWrite(var st: Store; copy: Copy; w: TagWrite);
begin
  if w.kind = W_FILL then
    st[w.way].valid := true;
    st[w.way].line := w.line;
    if Excluded(copy, w.way) then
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
  for q: Quad do
    undefine quads[q];
    quads[q].accepted := false;
    quads[q].allocated := false;
    quads[q].committed := false;
  end;
  next_quad := 0;
  offering := false;
  offer_count := 0;
  rq_valid := false;
  undefine rq_quad;
  undefine rq_pending;
  undefine rq_first;
  for a: Age do
    undefine pipe[a];
    pipe[a].valid := false;
  end;
  mode := RUN;
  undefine rp_quad;
  undefine rp_pending;
  undefine miss_quad;
  replays := 0;
  fill_state := F_IDLE;
  fill_stalls := 0;
  undefine fill_line;
  undefine fill_way;
  for s: Slot do
    undefine tw[s];
    tw[s].kind := W_NONE;
  end;
  prim_now := false;
  undefine prim_way;
  shadow_now := false;
  undefine shadow_way;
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

-- source: offer the next quad in a cycle with req_ready high

rule "offer a quad"
  !offering & next_quad < QUADS & ReqReady()
==>
begin
  offering := true;
  offer_count := 0;
end;

ruleset valid: boolean; line: Line; word: Word do
  rule "choose a lane"
    offering & offer_count < LANES
  ==>
  begin
    alias r: quads[next_quad].lanes[offer_count] do
      r.valid := valid;
      if valid then
        r.line := line;
        r.word := word;
      else
        undefine r.line;
        undefine r.word;
      endif;
    end;
    offer_count := offer_count + 1;
  end;
end;

rule "next round"
  !offering & next_quad = QUADS & Idle()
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

-- one stored tag entry changes in one copy, at most once a round
ruleset copy: Copy; w: Way; valid: boolean; line: Line do
  rule "tag upset"
    !upset_used & !upset_live & !offering
    & (UPSET = 2 | (UPSET = 1 & ((copy = 0 & prim_now & w = prim_way)
                                 | (copy = 1 & shadow_now & w = shadow_way))))
    & (copy = 0 -> (prim[w].valid != valid | (valid & prim[w].line != line)))
    & (copy = 1 -> (shad[w].valid != valid | (valid & shad[w].line != line)))
  ==>
  begin
    if copy = 0 then
      prim[w].valid := valid;
      if valid then
        prim[w].line := line;
      else
        undefine prim[w].line;
      endif;
    else
      shad[w].valid := valid;
      if valid then
        shad[w].line := line;
      else
        undefine shad[w].line;
      endif;
    endif;
    upset_used := true;
    upset_live := true;
    upset_copy := copy;
    upset_way := w;
  end;
end;

ruleset stall: boolean do
  rule "clock"
    (offering -> offer_count = LANES)
    & (!offering -> !(next_quad < QUADS & Idle()))
    & (stall -> (fill_state = F_WAIT & fill_stalls < FILL_STALL_MAX))
  ==>
  var
    k_event: boolean;
    k_fault: boolean;
    release: boolean;
    h_miss: boolean;
    fill_done: boolean;
    fill_idle: boolean;
    issue: boolean;
    issue_pass: Pass;
    replay_end: boolean;
    last: boolean;
    hit: boolean;
    way: Way;
    multi: boolean;
    next_write: TagWrite;
  begin
    -- primary lookup
    alias ps: pipe[1] do
      if ps.valid then
        for p: Port do
          if ps.port[p].valid then
            Lookup(prim, ps.port[p].line, hit, way, multi);
            ps.port[p].hit := hit;
            ps.port[p].multi := multi;
            if hit then
              ps.port[p].way := way;
            else
              ps.port[p].victim := Victim();
            endif;
          endif;
        end;
      endif;
    end;

    -- data read
    alias ps: pipe[3] do
      if ps.valid then
        for p: Port do
          if ps.port[p].valid & ps.port[p].hit then
            ps.port[p].data := data[ps.port[p].way];
          endif;
        end;
      endif;
    end;

    -- fill race: a shadow write at offsets 1 to 3 of the window
    if shadow_now then
      for a: Age do
        if a >= 2 & a <= 4 & pipe[a].valid then
          for p: Port do
            if pipe[a].port[p].valid & pipe[a].port[p].hit then
              if RACE_SAME_WAY = 0 | pipe[a].port[p].way = shadow_way then
                pipe[a].port[p].race := true;
              endif;
            endif;
          end;
        endif;
      end;
    endif;

    -- shadow re-check
    alias ps: pipe[5] do
      if ps.valid then
        for p: Port do
          if ps.port[p].valid then
            Lookup(shad, ps.port[p].line, hit, way, multi);
            ps.port[p].fault := ps.port[p].multi | multi | ps.port[p].hit != hit
                                | (hit & ps.port[p].hit & ps.port[p].way != way);
          endif;
        end;
      endif;
    end;

    -- re-check stage
    k_event := false;
    k_fault := false;
    release := false;
    alias ks: pipe[6] do
      if ks.valid then
        for p: Port do
          if ks.port[p].valid then
            if ks.port[p].fault then
              k_event := true;
              k_fault := true;
            elsif ks.port[p].hit & ks.port[p].race then
              k_event := true;
            elsif ks.port[p].hit then
              MarkDone(ks.quad, ks.port[p]);
            endif;
          endif;
        end;
        if !k_event & ks.holds then
          release := true;
          fill_line := ks.port[ks.hold_port].line;
          fill_way := ks.port[ks.hold_port].victim;
        endif;
        if !quads[ks.quad].committed & Complete(ks.quad) then
          Commit(ks.quad);
        endif;
      endif;
    end;

    -- hit stage
    h_miss := false;
    alias hs: pipe[2] do
      if hs.valid & !k_event then
        if hs.port[0].valid & !hs.port[0].hit then
          h_miss := true;
          hs.holds := true;
          hs.hold_port := 0;
          ClearPort(hs.port[1]);
        elsif hs.port[1].valid & !hs.port[1].hit then
          h_miss := true;
          hs.holds := true;
          hs.hold_port := 1;
        endif;
        if h_miss then
          miss_quad := hs.quad;
          if FILL_AFTER_RECHECK = 0 then
            -- plan's original rule: the miss goes to the fill unit at once
            assert fill_state = F_IDLE "second fill requested while one is outstanding";
            hs.holds := false;
            fill_line := hs.port[hs.hold_port].line;
            fill_way := hs.port[hs.hold_port].victim;
            undefine hs.hold_port;
          endif;
        endif;
      endif;
    end;

    -- fill done goes out with the last data beat, a cycle ahead of the tag write
    fill_done := fill_state = F_BEAT3;
    if fill_done & FILL_AFTER_RECHECK = 1 then
      assert mode = FILLING "fill done while no fill was awaited";
      assert forall a: Age do !pipe[a].valid end "fill done with passes in flight";
    endif;

    -- issue
    issue := false;
    replay_end := false;
    undefine issue_pass;
    issue_pass.valid := false;
    if mode = REPLAY then
      issue := true;
      issue_pass.valid := true;
      issue_pass.quad := rp_quad;
      issue_pass.holds := false;
      Split(rp_quad, rp_pending, issue_pass.port);
      for l: Lane do
        if issue_pass.port[0].lanes[l] | issue_pass.port[1].lanes[l] then
          rp_pending[l] := false;
        endif;
      end;
      if !exists l: Lane do rp_pending[l] end then
        if rp_quad + 1 < QUADS then
          if quads[rp_quad + 1].allocated & !quads[rp_quad + 1].committed then
            LoadReplay(rp_quad + 1);
          else
            replay_end := true;
          endif;
        else
          replay_end := true;
        endif;
      endif;
    elsif mode = RUN & rq_valid then
      issue := true;
      issue_pass.valid := true;
      issue_pass.quad := rq_quad;
      issue_pass.holds := false;
      Split(rq_quad, rq_pending, issue_pass.port);
      last := !Remaining(rq_pending, issue_pass.port);
      if rq_first then
        quads[rq_quad].allocated := true;
        for l: Lane do
          quads[rq_quad].done[l] := false;
        end;
        rq_first := false;
      endif;
      for l: Lane do
        if issue_pass.port[0].lanes[l] | issue_pass.port[1].lanes[l] then
          rq_pending[l] := false;
        endif;
      end;
      if last then
        rq_valid := false;
        undefine rq_quad;
        undefine rq_pending;
        undefine rq_first;
      endif;
    endif;

    -- accept the offered quad into the request register
    if offering then
      assert !rq_valid "quad accepted over a held one";
      quads[next_quad].accepted := true;
      rq_valid := true;
      rq_quad := next_quad;
      rq_first := true;
      for l: Lane do
        rq_pending[l] := quads[next_quad].lanes[l].valid;
      end;
      next_quad := next_quad + 1;
      offering := false;
      offer_count := 0;
    endif;

    -- stop: squash younger passes and drop a partly issued quad
    if k_event | h_miss then
      for a: Age do
        if a < 6 & (k_event | a < 2) then
          undefine pipe[a];
          pipe[a].valid := false;
        endif;
      end;
      issue := false;
      if rq_valid & !rq_first then
        rq_valid := false;
        undefine rq_quad;
        undefine rq_pending;
        undefine rq_first;
      endif;
    endif;

    undefine next_write;
    next_write.kind := W_NONE;
    fill_idle := fill_state = F_IDLE;

    -- Fill unit, one data beat a cycle on the bus. It runs ahead of the
    -- sequencer so that a request made in this cycle starts in the next.
    -- The macros take each beat two edges after its bus cycle.
    switch fill_state
      case F_WAIT:
        if stall then
          fill_stalls := fill_stalls + 1;
        else
          fill_state := F_BEAT0;
        endif;
      case F_BEAT0:
        fill_state := F_BEAT1;
      case F_BEAT1:
        data[fill_way].good := false;
        undefine data[fill_way].line;
        fill_state := F_BEAT2;
      case F_BEAT2:
        fill_state := F_BEAT3;
      case F_BEAT3:
        fill_state := F_DONE;
        next_write.kind := W_FILL;
        next_write.way := fill_way;
        next_write.line := fill_line;
      case F_DONE:
        data[fill_way].good := true;
        data[fill_way].line := fill_line;
        fill_state := F_IDLE;
        fill_stalls := 0;
        undefine fill_line;
        undefine fill_way;
    endswitch;

    -- sequencer mode
    if mode = REPLAY & replay_end then
      mode := RUN;
      undefine rp_quad;
      undefine rp_pending;
    endif;
    if k_event then
      if k_fault then
        assert fill_idle "invalidation while a fill is outstanding";
        next_write.kind := W_INV;
      endif;
      StartReplay(OldestOpen());
    elsif release then
      assert fill_idle "second fill requested while one is outstanding";
      fill_state := F_WAIT;
      fill_stalls := 0;
      mode := FILLING;
    endif;
    if h_miss then
      if FILL_AFTER_RECHECK = 1 then
        mode := HOLD;
      else
        fill_state := F_WAIT;
        fill_stalls := 0;
        mode := FILLING;
      endif;
      undefine rp_quad;
      undefine rp_pending;
    endif;
    if fill_done then
      if FILL_AFTER_RECHECK = 1 then
        assert miss_quad = OldestOpen() "fill for a quad that is not the oldest unfinished";
        StartReplay(OldestOpen());
      else
        -- plan's original rule: the fill restarts issue at once
        for a: Age do
          undefine pipe[a];
          pipe[a].valid := false;
        end;
        issue := false;
        if REPLAY_FROM_MISS = 1 then
          StartReplay(miss_quad);
        else
          StartReplay(OldestOpen());
        endif;
      endif;
      undefine miss_quad;
    endif;

    -- tag writes: primary two cycles after the bus, shadow four after that
    prim_now := false;
    undefine prim_way;
    if tw[1].kind != W_NONE then
      if tw[1].kind = W_FILL then
        ptr := (ptr + 1) % WAYS;
      endif;
      ApplyWrite(prim, 0, tw[1]);
      if tw[1].kind = W_FILL then
        prim_now := true;
        prim_way := tw[1].way;
      endif;
    endif;
    shadow_now := false;
    undefine shadow_way;
    if tw[5].kind != W_NONE then
      ApplyWrite(shad, 1, tw[5]);
      if tw[5].kind = W_FILL then
        shadow_now := true;
        shadow_way := tw[5].way;
      endif;
    endif;
    for s: Slot do
      if s < 5 then
        tw[5 - s] := tw[4 - s];
      endif;
    end;
    tw[0] := next_write;

    -- advance the passes
    for s: Slot do
      pipe[6 - s] := pipe[5 - s];
    end;
    if issue then
      pipe[0] := issue_pass;
    else
      undefine pipe[0];
      pipe[0].valid := false;
    endif;
  end;
end;

-- ownership: one line is never in two ways of one copy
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

-- every round ends with all its quads answered
liveness "round completes" PROGRESS = 0 | (next_quad = QUADS & Idle());

cover "fill race" exists a: Age do pipe[a].valid & exists p: Port do
  pipe[a].port[p].valid & pipe[a].port[p].race end end;
cover "re-check fault" exists p: Port do pipe[6].valid & pipe[6].port[p].valid
  & pipe[6].port[p].fault end;
