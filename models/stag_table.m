const
  SLICES: 2;
  TAGS: 1;
  DEPTH: 2;

  -- each switch breaks one rule of the specification, and make wrong
  -- sets them one at a time and expects a counterexample
  WRONG_FENCE_FROM_ANSWER: false;
  WRONG_GRANT_ANY_ORDER: false;
  WRONG_RELEASE_WAITS_INVALIDATE: false;
  WRONG_LOOKUP_PASSES_INVALIDATE: false;

type
  slice_t: scalarset(SLICES);
  tag_t: scalarset(TAGS);
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  op_t: enum { LOOKUP, INVALIDATE };
  phase_t: enum { HELD, REQUESTED, GRANTED, ANSWERED, WRITING };

  -- one FPDU of a slice that needs the table, in stream order
  request_t: record
    op: op_t;
    tag: tag_t;
    phase: phase_t;
    pass: boolean;
    gen: boolean;
    fenced: boolean;
  end;

  -- lkr_* answer on its way back through the return crossbar
  answer_t: record
    op: op_t;
    tag: tag_t;
    pass: boolean;
    gen: boolean;
    fenced: boolean;
  end;

  slice_state_t: record
    count: count_t;
    requests: array[index_t] of request_t;
    answers: count_t;
    returning: array[index_t] of answer_t;
  end;

  entry_t: record
    valid: boolean;
    gen: boolean;
  end;

  update_op_t: enum { WRITE_ENTRY, CLEAR_ENTRY };

  update_t: record
    busy: boolean;
    op: update_op_t;
    tag: tag_t;
  end;

  fence_t: record
    active: boolean;
    by_update: boolean;
    slice: slice_t;
    tag: tag_t;
    gen: boolean;
    answer: answer_t;
  end;

var
  table: array[tag_t] of entry_t;
  slices: array[slice_t] of slice_state_t;
  update: update_t;
  fence: fence_t;
  -- regions whose invalidation has completed, used only by the checks
  freed: array[tag_t] of array[boolean] of boolean;

procedure remove_request(s: slice_t; i: index_t);
begin
  alias q: slices[s] do
    for j: index_t do
      if j >= i & j < q.count - 1 then
        q.requests[j] := q.requests[j + 1];
      endif;
    endfor;
    undefine q.requests[q.count - 1];
    q.count := q.count - 1;
  endalias;
end;

procedure send_answer(s: slice_t; a: answer_t);
begin
  alias q: slices[s] do
    assert q.answers < DEPTH "return path overflow";
    q.returning[q.answers] := a;
    q.answers := q.answers + 1;
  endalias;
end;

function oldest_unreleased(s: slice_t; i: index_t): boolean;
begin
  return forall j: index_t do
    j >= i | j >= slices[s].count | slices[s].requests[j].phase = WRITING
  endforall;
end;

function oldest_ungranted(s: slice_t; i: index_t): boolean;
begin
  return forall j: index_t do
    j >= i | j >= slices[s].count | slices[s].requests[j].phase != REQUESTED
  endforall;
end;

function marks_left(): boolean;
begin
  return exists s: slice_t do
    (exists i: index_t do
       i < slices[s].count & slices[s].requests[i].fenced
     endexists)
    | (exists i: index_t do
       i < slices[s].answers & slices[s].returning[i].fenced
     endexists)
  endexists;
end;

-- authorized and not yet resolved: answered in time or not, placed or not
function authorized_open(t: tag_t; g: boolean): boolean;
begin
  return exists s: slice_t do
    (exists i: index_t do
       i < slices[s].count & slices[s].requests[i].op = LOOKUP
       & (slices[s].requests[i].phase = ANSWERED | slices[s].requests[i].phase = WRITING)
       & slices[s].requests[i].pass
       & slices[s].requests[i].tag = t & slices[s].requests[i].gen = g
     endexists)
    | (exists i: index_t do
       i < slices[s].answers & slices[s].returning[i].op = LOOKUP
       & slices[s].returning[i].pass
       & slices[s].returning[i].tag = t & slices[s].returning[i].gen = g
     endexists)
  endexists;
end;

-- the entry is cleared: every placement authorized by a lookup that has
-- already read the table must have its B response before completion
procedure start_fence(t: tag_t);
begin
  fence.active := true;
  fence.tag := t;
  fence.gen := table[t].gen;
  table[t].valid := false;
  for s: slice_t do
    for i: index_t do
      if i < slices[s].count & slices[s].requests[i].op = LOOKUP
         & (slices[s].requests[i].phase = ANSWERED | slices[s].requests[i].phase = WRITING)
         & slices[s].requests[i].pass then
        slices[s].requests[i].fenced := true;
      endif;
      if !WRONG_FENCE_FROM_ANSWER & i < slices[s].answers
         & slices[s].returning[i].op = LOOKUP & slices[s].returning[i].pass then
        slices[s].returning[i].fenced := true;
      endif;
    endfor;
  endfor;
end;

startstate
begin
  for t: tag_t do
    table[t].valid := true;
    table[t].gen := false;
    freed[t][false] := false;
    freed[t][true] := false;
  endfor;
  for s: slice_t do
    slices[s].count := 0;
    slices[s].answers := 0;
    for i: index_t do
      undefine slices[s].requests[i];
      undefine slices[s].returning[i];
    endfor;
  endfor;
  update.busy := false;
  undefine update.op;
  undefine update.tag;
  fence.active := false;
  undefine fence.by_update;
  undefine fence.slice;
  undefine fence.tag;
  undefine fence.gen;
  undefine fence.answer;
end;

-- slice: parsed header of a tagged FPDU, whose lookup is sent at once, or of
-- a Send with Invalidate, whose invalidation waits for its release. No header
-- is parsed while a Send with Invalidate waits for its release.
ruleset s: slice_t; op: op_t; t: tag_t do
  rule "slice parses a header"
    slices[s].count < DEPTH
    & (WRONG_LOOKUP_PASSES_INVALIDATE
       | !exists j: index_t do
            j < slices[s].count & slices[s].requests[j].phase = HELD
          endexists)
  ==>
  begin
    alias q: slices[s]; r: slices[s].requests[slices[s].count] do
      r.op := op;
      r.tag := t;
      if op = LOOKUP then
        r.phase := REQUESTED;
      else
        r.phase := HELD;
      endif;
      undefine r.pass;
      undefine r.gen;
      r.fenced := false;
      q.count := q.count + 1;
    endalias;
  end;
end;

-- slice: a Send with Invalidate that is the oldest FPDU left sends its
-- invalidation once its CRC has passed, and is dropped otherwise
ruleset s: slice_t; i: index_t; crc_ok: boolean do
  rule "slice releases a Send with Invalidate"
    i < slices[s].count
    & slices[s].requests[i].phase = HELD
    & oldest_unreleased(s, i)
  ==>
  begin
    if crc_ok then
      slices[s].requests[i].phase := REQUESTED;
    else
      remove_request(s, i);
    endif;
  end;
end;

-- bank: one grant at a time, any order between requesters
ruleset s: slice_t; i: index_t do
  rule "bank grants a slice request"
    i < slices[s].count
    & slices[s].requests[i].phase = REQUESTED
    & (oldest_ungranted(s, i) | WRONG_GRANT_ANY_ORDER)
    & !(fence.active & !fence.by_update & fence.slice = s)
    & !(slices[s].requests[i].op = INVALIDATE & fence.active)
  ==>
  var
    a: answer_t;
  begin
    alias r: slices[s].requests[i]; e: table[slices[s].requests[i].tag] do
      r.phase := GRANTED;
      a.op := r.op;
      a.tag := r.tag;
      a.fenced := false;
      if r.op = LOOKUP then
        a.pass := e.valid;
        a.gen := e.gen;
        send_answer(s, a);
      elsif e.valid then
        a.pass := true;
        a.gen := e.gen;
        start_fence(r.tag);
        fence.by_update := false;
        fence.slice := s;
        fence.answer := a;
      else
        a.pass := false;
        a.gen := e.gen;
        send_answer(s, a);
      endif;
    endalias;
  end;
end;

-- memory-registration engine: a write needs a free index
ruleset t: tag_t; op: update_op_t do
  rule "update port accepts"
    !update.busy
    & (op = CLEAR_ENTRY | (!table[t].valid & !(fence.active & fence.tag = t)))
  ==>
  begin
    update.busy := true;
    update.op := op;
    update.tag := t;
  end;
end;

rule "bank grants the update"
  update.busy & !(update.op = CLEAR_ENTRY & fence.active)
==>
begin
  alias e: table[update.tag] do
    if update.op = WRITE_ENTRY then
      e.valid := true;
      e.gen := !e.gen;
      freed[update.tag][e.gen] := false;
      update.busy := false;
      undefine update.op;
      undefine update.tag;
    elsif e.valid then
      start_fence(update.tag);
      fence.by_update := true;
      undefine fence.slice;
      undefine fence.answer;
    else
      update.busy := false;
      undefine update.op;
      undefine update.tag;
    endif;
  endalias;
end;

-- rfe_table_update: completion of an invalidation
rule "fence completes"
  fence.active & !marks_left()
==>
begin
  assert !authorized_open(fence.tag, fence.gen)
    "fence: invalidation completed while an authorized placement lacks its B response";
  freed[fence.tag][fence.gen] := true;
  if fence.by_update then
    assert update.busy & update.op = CLEAR_ENTRY & update.tag = fence.tag
      "unexpected completion on the update port";
    update.busy := false;
    undefine update.op;
    undefine update.tag;
  else
    send_answer(fence.slice, fence.answer);
  endif;
  fence.active := false;
  undefine fence.by_update;
  undefine fence.slice;
  undefine fence.tag;
  undefine fence.gen;
  undefine fence.answer;
end;

-- slice: lkr_valid, which has no ready
ruleset s: slice_t do
  rule "slice takes an answer"
    slices[s].answers > 0
  ==>
  var
    found: boolean;
  begin
    alias q: slices[s]; a: slices[s].returning[0] do
      -- rfe_place counts lookup answers apart from the invalidation's answer
      found := false;
      for i: index_t do
        if !found & i < q.count & !(a.op = LOOKUP & q.requests[i].op = INVALIDATE)
           & q.requests[i].phase = GRANTED then
          found := true;
          assert q.requests[i].op = a.op & q.requests[i].tag = a.tag
            "order: answer for a request other than the oldest one waiting";
          q.requests[i].phase := ANSWERED;
          q.requests[i].pass := a.pass;
          q.requests[i].gen := a.gen;
          q.requests[i].fenced := a.fenced;
        elsif !found & i < q.count & !(a.op = LOOKUP & q.requests[i].op = INVALIDATE)
              & q.requests[i].phase = REQUESTED then
          found := true;
          error "order: answer for a request that was never granted";
        endif;
      endfor;
      if !found then
        error "answer with no request waiting";
      endif;
      for i: index_t do
        if i < q.answers - 1 then
          q.returning[i] := q.returning[i + 1];
        endif;
      endfor;
      undefine q.returning[q.answers - 1];
      q.answers := q.answers - 1;
    endalias;
  end;
end;

-- slice: an FPDU leaves staging in order once its answer is in
ruleset s: slice_t; i: index_t; crc_ok: boolean do
  rule "slice releases an FPDU"
    i < slices[s].count
    & slices[s].requests[i].phase = ANSWERED
    & oldest_unreleased(s, i)
    & (crc_ok | (slices[s].requests[i].op = LOOKUP & slices[s].requests[i].pass))
    & (crc_ok | slices[s].requests[i].op = LOOKUP)
    & !(WRONG_RELEASE_WAITS_INVALIDATE
        & exists j: index_t do
            j < slices[s].count & slices[s].requests[j].op = INVALIDATE
            & slices[s].requests[j].phase != ANSWERED
          endexists)
  ==>
  begin
    alias r: slices[s].requests[i] do
      if r.op = LOOKUP & r.pass & crc_ok then
        assert !freed[r.tag][r.gen]
          "placement written to a region after its invalidation completed";
        r.phase := WRITING;
      else
        remove_request(s, i);
      endif;
    endalias;
  end;
end;

-- host DMA engine: B responses in order on each port
ruleset s: slice_t do
  rule "write port takes a B response"
    slices[s].count > 0 & slices[s].requests[0].phase = WRITING
  ==>
  begin
    remove_request(s, 0);
  end;
end;

liveness "the fence never deadlocks: everything can drain"
  !fence.active & !update.busy
  & forall s: slice_t do slices[s].count = 0 & slices[s].answers = 0 endforall;
