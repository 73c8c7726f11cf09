-- Context bank pipeline, release queue and free list, cycle by cycle

const
  PAGES: 3;
  MAX_FRAME: 2;
  RELEASE_DEPTH: 3;
  GRANT_LIMIT: 1;
  AGE_LIMIT: 1;

type
  page_t: scalarset(PAGES);
  channel_t: 0..1;
  context_t: enum { CONTEXT_4, CONTEXT_8 };
  position_t: 0..MAX_FRAME;
  state_t: enum { IDLE, IN_FRAME, DISCARD, STALE };
  action_t: enum { NO_ACTION, COMPLETE, RELEASE };
  request_t: enum { NO_FRAGMENT, MIDDLE_FRAGMENT, LAST_FRAGMENT, ERRORED_FRAGMENT };

  word_t: record
    state: state_t;
    head: page_t;
    tail: page_t;
    bytes: 1..MAX_FRAME;
    age: 0..AGE_LIMIT;
  end;

  op_t: record
    valid: boolean;
    sweep: boolean;
    context: context_t;
    channel: channel_t;
    last_fragment: boolean;
    errored: boolean;
    has_pages: boolean;
    page: page_t;
  end;

  read_stage_t: record
    op: op_t;
    match_b2: boolean;
    match_b3: boolean;
    data: word_t;
  end;

  write_stage_t: record
    valid: boolean;
    context: context_t;
    channel: channel_t;
    value: word_t;
    action: action_t;
    head: page_t;
    tail: page_t;
    bytes: 1..MAX_FRAME;
    link_valid: boolean;
    link_from: page_t;
    link_to: page_t;
  end;

  hold_stage_t: record
    valid: boolean;
    context: context_t;
    value: word_t;
  end;

  tag_t: record
    context: context_t;
    position: position_t;
    last: boolean;
  end;

  chain_t: record
    page: page_t;
    tail: page_t;
  end;

  link_write_t: record
    valid: boolean;
    page: page_t;
    next: page_t;
  end;

  completion_t: record
    valid: boolean;
    head: page_t;
    bytes: 1..MAX_FRAME;
    context: context_t;
  end;

  reader_t: record
    busy: boolean;
    page: page_t;
    index: 0..MAX_FRAME-1;
    bytes: 1..MAX_FRAME;
    context: context_t;
  end;

  owners_t: array [page_t] of 0..2;

var
  -- context SRAM and bank pipeline
  sram: array [context_t] of word_t;
  b0: op_t;
  b1: read_stage_t;
  b2: write_stage_t;
  b3: hold_stage_t;

  -- intake op registers (X)
  x: array [channel_t] of op_t;

  -- page pool, with the bank's link waiting one cycle in its queue
  link: array [page_t] of page_t;
  link_queued: link_write_t;
  free_head: page_t;
  free_tail: page_t;
  free_count: 0..PAGES-1;
  count_page: page_t;
  release_queue: array [0..RELEASE_DEPTH-1] of chain_t;
  release_count: 0..RELEASE_DEPTH;

  -- completion queues and reader
  completion: array [channel_t] of completion_t;
  reader: reader_t;

  -- ghost page contents
  position: array [context_t] of position_t;
  tag: array [page_t] of tag_t;

-- helpers

function channel_context(c: channel_t): context_t;
begin
  if c = 0 then
    return CONTEXT_4;
  end;
  return CONTEXT_8;
end;

function idle_word(state: state_t): word_t;
var
  word: word_t;
begin
  undefine word;
  word.state := state;
  return word;
end;

function no_op(): op_t;
var
  op: op_t;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = IN_FRAME then
    return a.head = b.head & a.tail = b.tail & a.bytes = b.bytes & a.age = b.age;
  end;
  return true;
end;

function pool_empty(): boolean;
begin
  return free_head = free_tail;
end;

function ops_in_flight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if b0.valid then count := count + 1; end;
  if b1.op.valid then count := count + 1; end;
  if b2.valid then count := count + 1; end;
  return count;
end;

-- state table, as applied in B1

function apply_op(op: op_t; word: word_t): write_stage_t;
var
  result: write_stage_t;
  total: 1..MAX_FRAME+1;
begin
  undefine result;
  result.valid := true;
  result.context := op.context;
  result.action := NO_ACTION;
  result.link_valid := false;
  result.value := word;

  if op.sweep then
    if word.state = IN_FRAME then
      if word.age < AGE_LIMIT then
        result.value.age := word.age + 1;
      else
        result.action := RELEASE;
        result.head := word.head;
        result.tail := word.tail;
        result.value := idle_word(DISCARD);
      end;
    end;
    return result;
  end;

  result.channel := op.channel;

  switch word.state
  case IDLE, IN_FRAME:
    if word.state = IDLE then
      total := 1;
    else
      total := word.bytes + 1;
    end;

    -- A fragment without pages was truncated.
    if op.errored | !op.has_pages | total > MAX_FRAME then
      if word.state = IN_FRAME then
        result.action := RELEASE;
        result.head := word.head;
        if op.has_pages then
          result.link_valid := true;
          result.link_from := word.tail;
          result.link_to := op.page;
          result.tail := op.page;
        else
          result.tail := word.tail;
        end;
      elsif op.has_pages then
        result.action := RELEASE;
        result.head := op.page;
        result.tail := op.page;
      end;
      if op.last_fragment then
        result.value := idle_word(IDLE);
      else
        result.value := idle_word(DISCARD);
      end;

    else
      if word.state = IDLE then
        result.value.head := op.page;
      else
        result.link_valid := true;
        result.link_from := word.tail;
        result.link_to := op.page;
      end;
      result.value.tail := op.page;
      result.value.bytes := total;
      result.value.age := 0;
      if op.last_fragment then
        result.action := COMPLETE;
        result.head := result.value.head;
        result.tail := op.page;
        result.bytes := total;
        result.value := idle_word(IDLE);
      else
        result.value.state := IN_FRAME;
      end;
    end;

  case DISCARD, STALE:
    if op.has_pages then
      result.action := RELEASE;
      result.head := op.page;
      result.tail := op.page;
    end;
    if op.last_fragment then
      result.value := idle_word(IDLE);
    end;

  else
    error "op in an unknown context state";
  end;
  return result;
end;

-- Link as it will be once the queued bank link is written.
function queued_next(page: page_t): page_t;
begin
  if link_queued.valid & link_queued.page = page then
    return link_queued.next;
  end;
  return link[page];
end;

function link_waits(page: page_t): boolean;
begin
  return link_queued.valid & link_queued.page = page;
end;

-- release queue

-- Released pages are never read again, so their ghost contents are dropped
-- at once.
procedure push_release(head: page_t; tail: page_t);
var
  page: page_t;
  steps: 0..PAGES;
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  release_queue[release_count].page := head;
  release_queue[release_count].tail := tail;
  release_count := release_count + 1;

  page := head;
  steps := 0;
  undefine tag[page];
  while page != tail & steps < PAGES do
    page := queued_next(page);
    steps := steps + 1;
    undefine tag[page];
  end;
end;

-- ownership

-- Links as they will be once the write in B2 and the queued one are done.
function next_page(page: page_t): page_t;
begin
  if b2.valid & b2.link_valid then
    if b2.link_from = page then
      return b2.link_to;
    end;
  end;
  return queued_next(page);
end;

procedure claim(var owners: owners_t; page: page_t);
begin
  if owners[page] < 2 then
    owners[page] := owners[page] + 1;
  end;
end;

-- Walks a chain and returns its length, or PAGES + 1 when it never reaches
-- its tail.
function claim_chain(var owners: owners_t; head: page_t; tail: page_t): 0..PAGES+1;
var
  page: page_t;
  length: 0..PAGES+1;
begin
  page := head;
  length := 1;
  claim(owners, page);
  while page != tail & length <= PAGES do
    page := next_page(page);
    length := length + 1;
    claim(owners, page);
  end;
  return length;
end;

procedure claim_count(var owners: owners_t; head: page_t; count: 1..MAX_FRAME);
var
  page: page_t;
  length: 1..MAX_FRAME;
begin
  page := head;
  length := 1;
  claim(owners, page);
  while length < count do
    page := next_page(page);
    length := length + 1;
    claim(owners, page);
  end;
end;

procedure claim_op(var owners: owners_t; op: op_t);
begin
  if op.valid & op.has_pages then
    claim(owners, op.page);
  end;
end;

-- Pages from the head to the count pointer, less one, or PAGES when the
-- pointer is not in the list.
function count_position(): 0..PAGES;
var
  page: page_t;
  steps: 0..PAGES;
begin
  page := free_head;
  steps := 0;
  while page != count_page & page != free_tail & steps < PAGES do
    page := link[page];
    steps := steps + 1;
  end;
  if page != count_page then
    return PAGES;
  end;
  return steps;
end;

-- A context's frame is the value in B2 when B2 holds that context, else the
-- SRAM word, which already contains the write from B3.
function latest_word(k: context_t): word_t;
begin
  if b2.valid & b2.context = k then
    return b2.value;
  end;
  return sram[k];
end;

function ownership_ok(): boolean;
var
  owners: owners_t;
  length: 0..PAGES+1;
  word: word_t;
begin
  for p: page_t do
    owners[p] := 0;
  end;

  length := claim_chain(owners, free_head, free_tail);
  if length > PAGES | count_position() != free_count then
    return false;
  end;

  for c: channel_t do
    claim_op(owners, x[c]);
    if completion[c].valid then
      claim_count(owners, completion[c].head, completion[c].bytes);
    end;
  end;

  claim_op(owners, b0);
  claim_op(owners, b1.op);
  if b2.valid & b2.action != NO_ACTION then
    length := claim_chain(owners, b2.head, b2.tail);
  end;

  for k: context_t do
    word := latest_word(k);
    if word.state = IN_FRAME then
      length := claim_chain(owners, word.head, word.tail);
    end;
  end;

  for i := 0 to RELEASE_DEPTH-1 do
    if i < release_count then
      length := claim_chain(owners, release_queue[i].page, release_queue[i].tail);
    end;
  end;

  if reader.busy then
    claim_count(owners, reader.page, reader.bytes - reader.index);
  end;

  return forall p: page_t do owners[p] = 1 end;
end;

-- input choices that give a distinct next state

function grants_open(): boolean;
var
  available: -3..RELEASE_DEPTH;
begin
  available := (RELEASE_DEPTH - release_count) - ops_in_flight();
  return available >= GRANT_LIMIT;
end;

-- A fragment end needs its op register free or leaving.
function can_offer(c: channel_t; request: request_t): boolean;
begin
  return request = NO_FRAGMENT | !x[c].valid | grants_open();
end;

function priority_matters(priority: channel_t; request0: request_t; request1: request_t): boolean;
begin
  return priority = 0 |
         (x[0].valid & x[1].valid) |
         (request0 != NO_FRAGMENT & request1 != NO_FRAGMENT) |
         (!reader.busy & completion[0].valid & completion[1].valid);
end;

-- reset

ruleset first_position: position_t; second_position: position_t do
  startstate "core reset"
  var
    previous: page_t;
  begin
    undefine link;
    undefine link_queued;
    link_queued.valid := false;
    undefine previous;
    for p: page_t do
      if isundefined(previous) then
        free_head := p;
      else
        link[previous] := p;
      end;
      previous := p;
    end;
    free_tail := previous;
    free_count := PAGES - 1;
    count_page := previous;
    undefine release_queue;
    release_count := 0;

    for k: context_t do
      sram[k] := idle_word(STALE);
    end;
    b0 := no_op();
    undefine b1;
    b1.op := no_op();
    undefine b2;
    b2.valid := false;
    undefine b3;
    b3.valid := false;

    for c: channel_t do
      x[c] := no_op();
      undefine completion[c];
      completion[c].valid := false;
    end;
    undefine reader;
    reader.busy := false;

    -- The source may be anywhere in a frame when the reset ends.
    undefine tag;
    position[CONTEXT_4] := first_position;
    position[CONTEXT_8] := second_position;
  end;
end;

-- one clk_core cycle

-- Channel 0 sends fragments of context 4, channel 1 single-fragment frames
-- of context 8. The uplink can hold the reader off between frames for any
-- number of cycles, and within a frame the reader frees a page every cycle.
ruleset request0: request_t; request1: request_t; uplink_ready: boolean; tick: boolean; priority: channel_t do
  rule "cycle"
    (!uplink_ready | (!reader.busy & (completion[0].valid | completion[1].valid))) &
    priority_matters(priority, request0, request1) &
    (request1 = NO_FRAGMENT | request1 = LAST_FRAGMENT) &
    (!tick | (!x[0].valid & !x[1].valid & grants_open())) &
    can_offer(0, request0) &
    can_offer(1, request1)
  ==>
  var
    available: -3..RELEASE_DEPTH;
    reader_push: boolean;
    grants_open: boolean;

    granted: array [channel_t] of boolean;
    next_b0: op_t;
    next_b1: read_stage_t;
    next_b2: write_stage_t;
    data: word_t;
    expected: word_t;

    splice: boolean;
    splice_chain: chain_t;
    counting: boolean;
    count_next: page_t;

    reader_page: page_t;
    reader_next: page_t;
    reader_takes: boolean;
    taken_channel: channel_t;

    c: channel_t;
    request: request_t;
    new_op: array [channel_t] of op_t;
    allocated: boolean;
    allocated_page: page_t;
    new_head: page_t;
    k: context_t;
  begin
    -- reservation
    available := (RELEASE_DEPTH - release_count) - ops_in_flight();
    grants_open := available >= GRANT_LIMIT;
    reader_push := reader.busy;

    -- crossbar grant or sweep op
    granted[0] := false;
    granted[1] := false;
    next_b0 := no_op();
    if grants_open then
      if x[priority].valid then
        granted[priority] := true;
        next_b0 := x[priority];
      elsif x[1-priority].valid then
        granted[1-priority] := true;
        next_b0 := x[1-priority];
      elsif tick then
        -- Context 8 only ever gets single-fragment frames, so sweeping it
        -- would change nothing and the sweep visits context 4 alone.
        next_b0.valid := true;
        next_b0.sweep := true;
        next_b0.context := CONTEXT_4;
        next_b0.has_pages := false;
      end;
    end;

    -- B0: SRAM read address, matches against B1 and B2
    undefine next_b1;
    next_b1.op := b0;
    if b0.valid then
      next_b1.match_b2 := b1.op.valid & b1.op.context = b0.context;
      next_b1.match_b3 := b2.valid & b2.context = b0.context;
      next_b1.data := sram[b0.context];
    end;

    -- B1: forward B2 first, then B3, else the SRAM data
    undefine next_b2;
    next_b2.valid := false;
    if b1.op.valid then
      if b1.match_b2 then
        data := b2.value;
      elsif b1.match_b3 then
        data := b3.value;
      else
        data := b1.data;
      end;

      if b2.valid & b2.context = b1.op.context then
        expected := b2.value;
      else
        expected := sram[b1.op.context];
      end;
      assert same_word(data, expected) "B1 uses a stale context word";

      next_b2 := apply_op(b1.op, data);
    end;

    -- splice of the oldest chain, and the count pointer behind the appends
    splice := release_count > 0;
    undefine splice_chain;
    if splice then
      splice_chain := release_queue[0];
    end;
    counting := count_page != free_tail;
    undefine count_next;
    if counting then
      assert !link_waits(count_page) "count pointer reads a link whose write is queued";
      count_next := link[count_page];
    end;

    -- reader
    reader_takes := false;
    undefine reader_page;
    undefine reader_next;
    if reader_push then
      reader_page := reader.page;
      alias word: tag[reader_page] do
        assert word.context = reader.context "page of another context";
        assert word.position = reader.index "page out of order, missing or dropped";
        assert word.last = (reader.index + 1 = reader.bytes) "frame does not end on its last fragment";
      end;
      if reader.index + 1 < reader.bytes then
        assert !link_waits(reader_page) "reader reads a link whose write is queued";
        reader_next := link[reader_page];
      end;
    elsif !reader.busy & uplink_ready then
      if completion[priority].valid then
        reader_takes := true;
        taken_channel := priority;
      elsif completion[1-priority].valid then
        reader_takes := true;
        taken_channel := 1 - priority;
      end;
    end;

    -- fragment ends, each with a page from the free list
    allocated := false;
    undefine allocated_page;
    undefine new_head;
    for turn: channel_t do
      if turn = 0 then
        c := priority;
      else
        c := 1 - priority;
      end;
      new_op[c] := no_op();
      if c = 0 then
        request := request0;
      else
        request := request1;
      end;
      if request != NO_FRAGMENT & (!x[c].valid | granted[c]) then
        new_op[c].valid := true;
        new_op[c].sweep := false;
        new_op[c].context := channel_context(c);
        new_op[c].channel := c;
        new_op[c].last_fragment := request = LAST_FRAGMENT;
        new_op[c].errored := request = ERRORED_FRAGMENT;
        if pool_empty() then
          new_op[c].has_pages := false;
        elsif !allocated then
          allocated := true;
          allocated_page := free_head;
          assert !link_waits(free_head) "allocation reads a link whose write is queued";
          new_head := link[free_head];
          new_op[c].has_pages := true;
          new_op[c].page := allocated_page;
        else
          -- one allocation a cycle, so this fragment waits
          new_op[c] := no_op();
        end;
      end;
    end;

    -- edge: link table, where only a page's owner writes its link. The
    -- bank's link goes into the queue and is written in the next cycle.
    if link_queued.valid then
      assert !(reader_push | splice) | link_queued.page != free_tail "link written by two owners";
      assert !reader_push | link_queued.page != reader_page "link written by two owners";
      assert !allocated | link_queued.page != allocated_page "link written by two owners";
      link[link_queued.page] := link_queued.next;
    end;
    undefine link_queued;
    link_queued.valid := false;
    if b2.valid & b2.link_valid then
      link_queued.valid := true;
      link_queued.page := b2.link_from;
      link_queued.next := b2.link_to;
    end;
    assert !(allocated & allocated_page = free_tail) "page allocated while the free list appends to it";
    assert !(allocated & counting & allocated_page = count_page) | count_next = new_head "count pointer left behind the head";
    if reader_push then
      link[free_tail] := reader_page;
      if splice then
        link[reader_page] := splice_chain.page;
      else
        undefine link[reader_page];
      end;
    elsif splice then
      link[free_tail] := splice_chain.page;
    end;
    if splice then
      undefine link[splice_chain.tail];
    end;
    if allocated then
      undefine link[allocated_page];
    end;

    -- edge: count pointer, free list and release queue. The count rises
    -- before it falls, because an allocation of the counted head comes with
    -- a step of the pointer.
    if counting then
      count_page := count_next;
      free_count := free_count + 1;
    end;
    if allocated then
      free_head := new_head;
      free_count := free_count - 1;
    end;
    if splice then
      free_tail := splice_chain.tail;
      for i := 1 to RELEASE_DEPTH-1 do
        release_queue[i-1] := release_queue[i];
      end;
      undefine release_queue[RELEASE_DEPTH-1];
      release_count := release_count - 1;
    elsif reader_push then
      free_tail := reader_page;
    end;

    -- edge: reader takes a frame
    if reader_takes then
      reader.busy := true;
      reader.page := completion[taken_channel].head;
      reader.index := 0;
      reader.bytes := completion[taken_channel].bytes;
      reader.context := completion[taken_channel].context;
      undefine completion[taken_channel];
      completion[taken_channel].valid := false;
    end;

    -- edge: SRAM write and B2 pushes
    if b2.valid then
      sram[b2.context] := b2.value;
      switch b2.action
      case COMPLETE:
        alias entry: completion[b2.channel] do
          if entry.valid | (reader_takes & taken_channel = b2.channel) then
            push_release(b2.head, b2.tail);
          else
            entry.valid := true;
            entry.head := b2.head;
            entry.bytes := b2.bytes;
            entry.context := b2.context;
          end;
        end;
      case RELEASE:
        push_release(b2.head, b2.tail);
      else
      end;
    end;

    -- edge: reader hands its page to the free list
    if reader_push then
      if reader.index + 1 < reader.bytes then
        reader.page := reader_next;
        reader.index := reader.index + 1;
      else
        undefine reader;
        reader.busy := false;
      end;
      undefine tag[reader_page];
    end;

    -- edge: pipeline registers
    if b2.valid then
      b3.valid := true;
      b3.context := b2.context;
      b3.value := b2.value;
    else
      undefine b3;
      b3.valid := false;
    end;
    b2 := next_b2;
    b1 := next_b1;
    b0 := next_b0;

    -- edge: intakes, with the ghost contents of each new page
    for c: channel_t do
      if granted[c] then
        x[c] := no_op();
      end;
      if new_op[c].valid then
        x[c] := new_op[c];
        k := new_op[c].context;
        if new_op[c].has_pages then
          tag[new_op[c].page].context := k;
          if new_op[c].errored then
            tag[new_op[c].page].position := MAX_FRAME;
          else
            tag[new_op[c].page].position := position[k];
          end;
          tag[new_op[c].page].last := new_op[c].last_fragment;
        end;
        if new_op[c].last_fragment then
          position[k] := 0;
        elsif position[k] < MAX_FRAME then
          position[k] := position[k] + 1;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "every page has exactly one owner"
  ownership_ok();

invariant "release reservations never exceed the free entries"
  ops_in_flight() <= RELEASE_DEPTH - release_count;

liveness "every page returns to the free list"
  free_count = PAGES - 1;
