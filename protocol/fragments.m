-- Fragment messages, context states and page ownership of the reassembly engine

const
  PAGES: 4;
  MAX_FRAME: 2;
  FRAGMENT_PAGES: 2;
  RELEASE_DEPTH: 2;
  AGE_LIMIT: 1;

type
  page_t: scalarset(PAGES);
  channel_t: scalarset(2);
  context_t: scalarset(2);
  position_t: 0..MAX_FRAME;
  state_t: enum { IDLE, IN_FRAME, DISCARD, STALE };

  -- ghost contents of a page, as the source sent it
  tag_t: record
    context: context_t;
    parity: boolean;
    position: position_t;
    last: boolean;
  end;

  source_t: record
    parity: boolean;
    position: position_t;
  end;

  op_t: record
    valid: boolean;
    context: context_t;
    last_fragment: boolean;
    errored: boolean;
    truncated: boolean;
    has_pages: boolean;
    first: page_t;
    last: page_t;
    bytes: 1..FRAGMENT_PAGES;
  end;

  context_word_t: record
    state: state_t;
    head: page_t;
    tail: page_t;
    bytes: 1..MAX_FRAME;
    age: 0..AGE_LIMIT;
  end;

  completion_t: record
    head: page_t;
    bytes: 1..MAX_FRAME;
    context: context_t;
    older: 0..PAGES-2;
  end;

  -- Each waiting frame holds a page of its own, so a channel never has more
  -- than the usable pages waiting.
  completion_queue_t: record
    count: 0..PAGES-1;
    entry: array [0..PAGES-2] of completion_t;
  end;

  chain_t: record
    head: page_t;
    tail: page_t;
  end;

  reader_t: record
    busy: boolean;
    page: page_t;
    index: 0..MAX_FRAME-1;
    bytes: 1..MAX_FRAME;
    context: context_t;
    parity: boolean;
  end;

  owners_t: array [page_t] of 0..2;

var
  link: array [page_t] of page_t;
  tag: array [page_t] of tag_t;
  free_head: page_t;
  free_tail: page_t;
  free_count: 0..PAGES-1;
  count_page: page_t;
  release_queue: array [0..RELEASE_DEPTH-1] of chain_t;
  release_count: 0..RELEASE_DEPTH;
  source: array [context_t] of source_t;
  intake: array [channel_t] of op_t;
  context: array [context_t] of context_word_t;
  completion: array [channel_t] of completion_queue_t;
  reader: reader_t;

-- page pool

function pool_empty(): boolean;
begin
  return free_head = free_tail;
end;

-- Released pages are never read again, so their ghost contents are dropped
-- at once. A frame parity matters only against pages that still hold one,
-- so it is set to a fixed value once none do.
procedure forget_contents(head: page_t; tail: page_t);
var
  page: page_t;
  steps: 0..PAGES;
begin
  page := head;
  steps := 0;
  undefine tag[page];
  while page != tail & steps < PAGES do
    page := link[page];
    steps := steps + 1;
    undefine tag[page];
  end;

  for k: context_t do
    if forall p: page_t do isundefined(tag[p].context) | tag[p].context != k end then
      source[k].parity := false;
    end;
  end;
end;

procedure release(head: page_t; tail: page_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  forget_contents(head, tail);
  release_queue[release_count].head := head;
  release_queue[release_count].tail := tail;
  release_count := release_count + 1;
end;

-- intake

procedure clear_op(c: channel_t);
begin
  undefine intake[c];
  intake[c].valid := false;
end;

procedure advance_source(k: context_t; frame_ends: boolean);
begin
  if source[k].position < MAX_FRAME then
    source[k].position := source[k].position + 1;
  end;
  if frame_ends then
    source[k].parity := !source[k].parity;
    source[k].position := 0;
  end;
end;

-- The intake writes a whole fragment and offers its op. A page that finds
-- the pool empty cuts the fragment, and the rest of it is dropped.
procedure receive_fragment(c: channel_t; k: context_t; length: 1..FRAGMENT_PAGES; last_fragment: boolean; errored: boolean);
var
  page: page_t;
  sent: 0..FRAGMENT_PAGES;
begin
  alias op: intake[c] do
    op.valid := true;
    op.context := k;
    op.last_fragment := last_fragment;
    op.errored := errored;
    op.truncated := false;
    op.has_pages := false;
    op.bytes := length;

    sent := 0;
    while sent < length do
      if pool_empty() then
        op.truncated := true;
      end;

      if !op.truncated then
        page := free_head;
        free_head := link[page];
        undefine link[page];
        -- the count pointer never falls behind the head
        if count_page = page then
          count_page := free_head;
        else
          free_count := free_count - 1;
        end;

        if op.has_pages then
          link[op.last] := page;
        else
          op.first := page;
          op.has_pages := true;
        end;
        op.last := page;

        tag[page].context := k;
        tag[page].parity := source[k].parity;
        if errored then
          tag[page].position := MAX_FRAME;
        else
          tag[page].position := source[k].position;
        end;
        tag[page].last := last_fragment & sent + 1 = length;
      end;

      sent := sent + 1;
      advance_source(k, last_fragment & sent = length);
    end;
  end;
end;

function waits(c: channel_t; k: context_t): boolean;
begin
  return exists i: 0..PAGES-2 do
    i < completion[c].count & completion[c].entry[i].context = k
  end;
end;

function older_frames(c: channel_t; k: context_t): 0..PAGES-1;
var
  older: 0..PAGES-1;
begin
  older := 0;
  for d: channel_t do
    for i := 0 to PAGES-2 do
      if d != c & i < completion[d].count & completion[d].entry[i].context = k then
        older := older + 1;
      end;
    end;
  end;
  return older;
end;

-- A context moves to another channel only when nothing of it waits there.
function movable(k: context_t; c: channel_t): boolean;
begin
  return forall d: channel_t do
    d = c |
    (!(intake[d].valid & intake[d].context = k) &
     !waits(d, k))
  end;
end;

-- context engine

procedure end_frame(k: context_t; state: state_t);
begin
  undefine context[k];
  context[k].state := state;
end;

procedure complete(c: channel_t; k: context_t; head: page_t; last: page_t; bytes: 1..MAX_FRAME);
begin
  assert completion[c].count < PAGES-1 "completion queue full";
  alias slot: completion[c].entry[completion[c].count] do
    slot.head := head;
    slot.bytes := bytes;
    slot.context := k;
    slot.older := older_frames(c, k);
  end;
  completion[c].count := completion[c].count + 1;
end;

procedure apply_op(c: channel_t);
var
  total: 0..MAX_FRAME+FRAGMENT_PAGES;
  bad: boolean;
begin
  alias op: intake[c]; word: context[intake[c].context] do
    assert op.has_pages | op.truncated "fragment without pages or truncation";

    switch word.state
    case IDLE, IN_FRAME:
      if word.state = IDLE then
        total := op.bytes;
      else
        total := word.bytes + op.bytes;
      end;
      bad := op.errored | op.truncated | total > MAX_FRAME;

      if bad then
        if word.state = IN_FRAME then
          if op.has_pages then
            link[word.tail] := op.first;
            release(word.head, op.last);
          else
            release(word.head, word.tail);
          end;
        elsif op.has_pages then
          release(op.first, op.last);
        end;
        if op.last_fragment then
          end_frame(op.context, IDLE);
        else
          end_frame(op.context, DISCARD);
        end;

      else
        if word.state = IDLE then
          word.head := op.first;
        else
          link[word.tail] := op.first;
        end;
        word.tail := op.last;
        word.bytes := total;
        word.age := 0;
        if op.last_fragment then
          complete(c, op.context, word.head, word.tail, total);
          end_frame(op.context, IDLE);
        else
          word.state := IN_FRAME;
        end;
      end;

    case DISCARD, STALE:
      if op.has_pages then
        release(op.first, op.last);
      end;
      if op.last_fragment then
        end_frame(op.context, IDLE);
      end;

    else
      error "op in an unknown context state";
    end;
  end;
  clear_op(c);
end;

-- ownership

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
    page := link[page];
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
    page := link[page];
    length := length + 1;
    claim(owners, page);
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

function ownership_ok(): boolean;
var
  owners: owners_t;
  length: 0..PAGES+1;
begin
  for p: page_t do
    owners[p] := 0;
  end;

  length := claim_chain(owners, free_head, free_tail);
  if length > PAGES | count_position() != free_count then
    return false;
  end;

  for c: channel_t do
    if intake[c].valid & intake[c].has_pages then
      length := claim_chain(owners, intake[c].first, intake[c].last);
    end;
    for i := 0 to PAGES-2 do
      if i < completion[c].count then
        claim_count(owners, completion[c].entry[i].head, completion[c].entry[i].bytes);
      end;
    end;
  end;

  for k: context_t do
    if context[k].state = IN_FRAME then
      length := claim_chain(owners, context[k].head, context[k].tail);
    end;
  end;

  for i := 0 to RELEASE_DEPTH-1 do
    if i < release_count then
      length := claim_chain(owners, release_queue[i].head, release_queue[i].tail);
    end;
  end;

  if reader.busy then
    claim_count(owners, reader.page, reader.bytes - reader.index);
  end;

  return forall p: page_t do owners[p] = 1 end;
end;

-- reset

ruleset first_position: position_t; second_position: position_t do
  startstate "core reset"
  var
    previous: page_t;
    first: boolean;
  begin
    undefine link;
    undefine tag;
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

    -- The source may be anywhere in a frame when the reset ends.
    undefine source;
    first := true;
    for k: context_t do
      source[k].parity := false;
      if first then
        source[k].position := first_position;
      else
        source[k].position := second_position;
      end;
      first := false;
    end;

    for c: channel_t do
      clear_op(c);
      undefine completion[c];
      completion[c].count := 0;
    end;

    for k: context_t do
      end_frame(k, STALE);
    end;

    undefine reader;
    reader.busy := false;
  end;
end;

-- intake rules

ruleset c: channel_t do
  ruleset k: context_t; length: 1..FRAGMENT_PAGES; last_fragment: boolean; errored: boolean do
    rule "fragment arrives"
      !intake[c].valid & movable(k, c)
    ==>
    begin
      receive_fragment(c, k, length, last_fragment, errored);
    end;
  end;

  -- The bank takes an op only when its release has a place to go.
  rule "bank takes op"
    intake[c].valid & release_count < RELEASE_DEPTH
  ==>
  begin
    apply_op(c);
  end;
end;

-- ageing

ruleset k: context_t do
  rule "sweep visits context"
    context[k].state = IN_FRAME & release_count < RELEASE_DEPTH
  ==>
  begin
    if context[k].age < AGE_LIMIT then
      context[k].age := context[k].age + 1;
    else
      release(context[k].head, context[k].tail);
      end_frame(k, DISCARD);
    end;
  end;
end;

-- uplink reader

ruleset c: channel_t do
  rule "reader takes frame"
    !reader.busy & completion[c].count > 0
  ==>
  begin
    alias oldest: completion[c].entry[0] do
      assert oldest.older = 0 "frame overtakes an older frame of its context";

      reader.busy := true;
      reader.page := oldest.head;
      reader.index := 0;
      reader.bytes := oldest.bytes;
      reader.context := oldest.context;
      reader.parity := tag[oldest.head].parity;
    end;

    for d: channel_t do
      for i := 0 to PAGES-2 do
        if d != c & i < completion[d].count & completion[d].entry[i].context = reader.context then
          completion[d].entry[i].older := completion[d].entry[i].older - 1;
        end;
      end;
    end;

    for i := 1 to PAGES-2 do
      completion[c].entry[i-1] := completion[c].entry[i];
    end;
    undefine completion[c].entry[PAGES-2];
    completion[c].count := completion[c].count - 1;
  end;
end;

-- The reader hands each page straight to the free list.
rule "reader sends page"
  reader.busy
==>
var
  page: page_t;
begin
  page := reader.page;
  alias word: tag[page] do
    assert word.context = reader.context "page of another context";
    assert word.parity = reader.parity "page of another frame";
    assert word.position = reader.index "page out of order, missing or errored";
    assert word.last = (reader.index + 1 = reader.bytes) "frame does not end on its last fragment";
  end;

  if reader.index + 1 < reader.bytes then
    reader.page := link[page];
    reader.index := reader.index + 1;
  else
    undefine reader;
    reader.busy := false;
  end;
  forget_contents(page, page);
  link[free_tail] := page;
  free_tail := page;
  undefine link[page];
end;

-- free list splice and count pointer

rule "splice appends chain"
  release_count > 0
==>
begin
  link[free_tail] := release_queue[0].head;
  free_tail := release_queue[0].tail;
  undefine link[free_tail];
  if RELEASE_DEPTH > 1 then
    for i := 1 to RELEASE_DEPTH-1 do
      release_queue[i-1] := release_queue[i];
    end;
  end;
  undefine release_queue[RELEASE_DEPTH-1];
  release_count := release_count - 1;
end;

rule "count pointer steps"
  count_page != free_tail
==>
begin
  count_page := link[count_page];
  free_count := free_count + 1;
end;

-- properties

invariant "every page has exactly one owner"
  ownership_ok();

liveness "every page returns to the free list"
  free_count = PAGES - 1;
