-- Held pages: a fragment continues in the page where its frame's previous fragment ended

const
  PAGES: 4;
  PAGE_WORDS: 2;
  MAX_FRAME: 3;
  FRAGMENT_WORDS: 2;
  RELEASE_DEPTH: 2;
  AGE_LIMIT: 1;

type
  page_t: scalarset(PAGES);
  channel_t: scalarset(2);
  context_t: enum { CONTEXT_4, CONTEXT_8 };
  position_t: 0..MAX_FRAME;
  word_index_t: 0..PAGE_WORDS-1;
  state_t: enum { IDLE, IN_FRAME, DISCARD, STALE };

  -- ghost contents of a word, as the source sent it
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

  -- A flush carries only its page, in first and last.
  op_t: record
    valid: boolean;
    flush: boolean;
    context: context_t;
    last_fragment: boolean;
    errored: boolean;
    truncated: boolean;
    continued: boolean;
    has_pages: boolean;
    first: page_t;
    last: page_t;
    words: 1..FRAGMENT_WORDS;
  end;

  hold_t: record
    valid: boolean;
    context: context_t;
    page: page_t;
  end;

  -- held_page is a ghost copy of the page that the frame's channel holds for
  -- it. The bank never reads it.
  context_word_t: record
    state: state_t;
    linked: boolean;
    channel: channel_t;
    head: page_t;
    tail: page_t;
    words: 1..MAX_FRAME;
    age: 0..AGE_LIMIT;
    held_page: page_t;
  end;

  completion_t: record
    head: page_t;
    words: 1..MAX_FRAME;
    context: context_t;
    older: 0..PAGES-2;
  end;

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
    words: 1..MAX_FRAME;
    context: context_t;
    parity: boolean;
  end;

  owners_t: array [page_t] of 0..2;

var
  link: array [page_t] of page_t;
  fill: array [page_t] of 1..PAGE_WORDS;
  flushed: array [page_t] of boolean;
  tag: array [page_t] of array [word_index_t] of tag_t;
  free_head: page_t;
  free_tail: page_t;
  free_count: 0..PAGES-1;
  count_page: page_t;
  release_queue: array [0..RELEASE_DEPTH-1] of chain_t;
  release_count: 0..RELEASE_DEPTH;
  source: array [context_t] of source_t;
  intake: array [channel_t] of op_t;
  hold: array [channel_t] of hold_t;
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
  undefine fill[page];
  undefine flushed[page];
  while page != tail & steps < PAGES do
    page := link[page];
    steps := steps + 1;
    undefine tag[page];
    undefine fill[page];
    undefine flushed[page];
  end;

  for k: context_t do
    if forall p: page_t do
         forall w: word_index_t do
           isundefined(tag[p][w].context) | tag[p][w].context != k
         end
       end then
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

function allocate(): page_t;
var
  page: page_t;
begin
  page := free_head;
  free_head := link[page];
  undefine link[page];
  -- the count pointer never falls behind the head
  if count_page = page then
    count_page := free_head;
  else
    free_count := free_count - 1;
  end;
  return page;
end;

-- intake

procedure clear_op(c: channel_t);
begin
  undefine intake[c];
  intake[c].valid := false;
end;

procedure clear_hold(c: channel_t);
begin
  undefine hold[c];
  hold[c].valid := false;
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

-- A fragment goes on in the page its channel holds for the context, and
-- takes fresh pages for the rest. Its last page stays held when it is only
-- partly filled, unless the fragment is LF or bad.
procedure receive_fragment(c: channel_t; k: context_t; length: 1..FRAGMENT_WORDS; last_fragment: boolean; errored: boolean);
var
  page: page_t;
  previous: page_t;
  sent: 0..FRAGMENT_WORDS;
begin
  undefine page;
  undefine previous;
  alias op: intake[c] do
    undefine op;
    op.valid := true;
    op.flush := false;
    op.context := k;
    op.last_fragment := last_fragment;
    op.errored := errored;
    op.truncated := false;
    op.continued := hold[c].valid;
    op.has_pages := false;
    op.words := length;

    if op.continued then
      page := hold[c].page;
      op.first := page;
      op.last := page;
      op.has_pages := true;
      clear_hold(c);
    end;

    sent := 0;
    while sent < length do
      if !op.truncated & (isundefined(page) | fill[page] = PAGE_WORDS) then
        if pool_empty() then
          op.truncated := true;
        else
          page := allocate();
          if op.has_pages then
            link[op.last] := page;
            previous := op.last;
          else
            op.first := page;
            op.has_pages := true;
          end;
          op.last := page;
        end;
      end;

      if !op.truncated then
        if isundefined(fill[page]) then
          fill[page] := 1;
        else
          fill[page] := fill[page] + 1;
        end;
        alias word: tag[page][fill[page]-1] do
          word.context := k;
          word.parity := source[k].parity;
          if errored then
            word.position := MAX_FRAME;
          else
            word.position := source[k].position;
          end;
          word.last := last_fragment & sent + 1 = length;
        end;
      end;

      sent := sent + 1;
      advance_source(k, last_fragment & sent = length);
    end;

    if !last_fragment & !errored & !op.truncated & fill[op.last] < PAGE_WORDS then
      hold[c].valid := true;
      hold[c].context := k;
      hold[c].page := op.last;
      if op.first = op.last then
        op.has_pages := false;
        undefine op.first;
        undefine op.last;
      else
        op.last := previous;
        undefine link[previous];
      end;
    end;
  end;
end;

procedure send_flush(c: channel_t);
begin
  alias op: intake[c] do
    undefine op;
    op.valid := true;
    op.flush := true;
    op.context := hold[c].context;
    op.has_pages := true;
    op.first := hold[c].page;
    op.last := hold[c].page;
  end;
  clear_hold(c);
end;

-- The held page joins the waiting op of the fragment that kept it, which
-- then hands it as it would have without the hold.
procedure fold_hold(c: channel_t);
begin
  alias op: intake[c] do
    if op.has_pages then
      link[op.last] := hold[c].page;
    else
      op.first := hold[c].page;
      op.has_pages := true;
    end;
    op.last := hold[c].page;
    flushed[hold[c].page] := true;
  end;
  clear_hold(c);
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

-- A context moves to another channel only when no fragment or frame of it
-- waits there. A flush or a held page does not stop it.
function movable(k: context_t; c: channel_t): boolean;
begin
  return forall d: channel_t do
    d = c |
    (!(intake[d].valid & !intake[d].flush & intake[d].context = k) &
     !waits(d, k))
  end;
end;

-- context engine

procedure end_frame(k: context_t; state: state_t);
begin
  undefine context[k];
  context[k].state := state;
end;

procedure complete(c: channel_t; k: context_t; head: page_t; words: 1..MAX_FRAME);
begin
  assert completion[c].count < PAGES-1 "completion queue full";
  alias slot: completion[c].entry[completion[c].count] do
    slot.head := head;
    slot.words := words;
    slot.context := k;
    slot.older := older_frames(c, k);
  end;
  completion[c].count := completion[c].count + 1;
end;

procedure apply_flush(c: channel_t);
begin
  alias op: intake[c]; word: context[intake[c].context] do
    if word.state = IN_FRAME & word.channel = c then
      assert !isundefined(word.held_page) & op.first = word.held_page "flush appends a page the frame does not hold";
      flushed[op.first] := true;
      if word.linked then
        link[word.tail] := op.first;
      else
        word.head := op.first;
        word.linked := true;
      end;
      word.tail := op.first;
      undefine word.held_page;
    else
      release(op.first, op.first);
    end;
  end;
end;

-- A frame takes its fragments from one channel. A continued fragment is
-- stale unless its frame is open on that channel, because its page may have
-- outlived the frame that filled it.
procedure apply_fragment(c: channel_t);
var
  total: 0..MAX_FRAME+FRAGMENT_WORDS;
  own: boolean;
  bad: boolean;
  continued_page: page_t;
begin
  alias op: intake[c]; word: context[intake[c].context] do
    assert op.has_pages | hold[c].valid | op.truncated "fragment without pages, hold or truncation";

    own := word.state = IN_FRAME & word.channel = c;
    assert op.continued | !own | isundefined(word.held_page) "fragment passes over the page its channel holds";

    switch word.state
    case IDLE, IN_FRAME:
      if word.state = IDLE then
        total := op.words;
      else
        total := word.words + op.words;
      end;
      bad := op.errored | op.truncated | total > MAX_FRAME |
             (word.state = IN_FRAME & word.channel != c) |
             (op.continued & !own);

      if bad then
        if word.state = IN_FRAME & word.linked then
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
        -- ghost checks of the held page
        if op.continued then
          if op.has_pages then
            continued_page := op.first;
          else
            continued_page := hold[c].page;
          end;
          assert !isundefined(word.held_page) & continued_page = word.held_page "continued fragment links a page the frame does not hold";
        end;

        if op.has_pages then
          if word.state = IN_FRAME & word.linked then
            link[word.tail] := op.first;
          else
            word.head := op.first;
          end;
          word.tail := op.last;
          word.linked := true;
        end;
        if word.state = IDLE then
          word.linked := op.has_pages;
        end;
        word.channel := c;
        word.words := total;
        word.age := 0;

        -- While an op of its own waits, an intake changes its hold only by
        -- folding it into that op, so a hold left here belongs to this op.
        if hold[c].valid then
          word.held_page := hold[c].page;
        else
          undefine word.held_page;
        end;

        if op.last_fragment then
          complete(c, op.context, word.head, total);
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

-- Walks a frame by the words of its pages and says whether they add up.
function claim_words(var owners: owners_t; head: page_t; words: 1..MAX_FRAME): boolean;
var
  page: page_t;
  left: 0..MAX_FRAME;
  steps: 0..PAGES;
begin
  page := head;
  left := words;
  steps := 0;
  while steps < PAGES do
    claim(owners, page);
    if isundefined(fill[page]) | fill[page] > left then
      return false;
    end;
    left := left - fill[page];
    if left = 0 then
      return true;
    end;
    if isundefined(link[page]) then
      return false;
    end;
    page := link[page];
    steps := steps + 1;
  end;
  return false;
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
    if hold[c].valid then
      claim(owners, hold[c].page);
    end;
    for i := 0 to PAGES-2 do
      if i < completion[c].count then
        if !claim_words(owners, completion[c].entry[i].head, completion[c].entry[i].words) then
          return false;
        end;
      end;
    end;
  end;

  for k: context_t do
    if context[k].state = IN_FRAME & context[k].linked then
      length := claim_chain(owners, context[k].head, context[k].tail);
    end;
  end;

  for i := 0 to RELEASE_DEPTH-1 do
    if i < release_count then
      length := claim_chain(owners, release_queue[i].head, release_queue[i].tail);
    end;
  end;

  if reader.busy then
    if !claim_words(owners, reader.page, reader.words - reader.index) then
      return false;
    end;
  end;

  return forall p: page_t do owners[p] = 1 end;
end;

-- reset

ruleset first_position: position_t; second_position: position_t do
  startstate "core reset"
  var
    previous: page_t;
  begin
    undefine link;
    undefine fill;
    undefine flushed;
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
    for k: context_t do
      source[k].parity := false;
    end;
    source[CONTEXT_4].position := first_position;
    source[CONTEXT_8].position := second_position;

    for c: channel_t do
      clear_op(c);
      clear_hold(c);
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
  -- Context 8 sends only good one-word frames, to keep the model small.
  ruleset k: context_t; length: 1..FRAGMENT_WORDS; last_fragment: boolean; errored: boolean do
    rule "fragment arrives"
      !intake[c].valid & movable(k, c) &
      (k = CONTEXT_4 | last_fragment & length = 1 & !errored) &
      (!hold[c].valid | hold[c].context = k)
    ==>
    begin
      receive_fragment(c, k, length, last_fragment, errored);
    end;
  end;

  -- The intake flushes before a fragment of another context, and may do so
  -- at any other time. While the op of the fragment that kept the page
  -- waits, the page is folded into that op instead.
  rule "intake flushes held page"
    !intake[c].valid & hold[c].valid
  ==>
  begin
    send_flush(c);
  end;

  rule "intake folds held page into its op"
    intake[c].valid & !intake[c].flush & hold[c].valid
  ==>
  begin
    fold_hold(c);
  end;

  -- The bank takes an op only when its release has a place to go.
  rule "bank takes op"
    intake[c].valid & release_count < RELEASE_DEPTH
  ==>
  begin
    if intake[c].flush then
      apply_flush(c);
    else
      apply_fragment(c);
    end;
    clear_op(c);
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
      if context[k].linked then
        release(context[k].head, context[k].tail);
      end;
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
      reader.words := oldest.words;
      reader.context := oldest.context;
      reader.parity := tag[oldest.head][0].parity;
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

-- The reader reads a page's words 0 to last and hands the page straight to
-- the free list. A flush or a fold links a partly filled page into its
-- frame, so only that page may be short in mid-frame.
rule "reader sends page"
  reader.busy
==>
var
  page: page_t;
  index: 0..MAX_FRAME+PAGE_WORDS;
begin
  page := reader.page;
  index := reader.index;
  for w: word_index_t do
    if w < fill[page] then
      alias word: tag[page][w] do
        assert word.context = reader.context "word of another context";
        assert word.parity = reader.parity "word of another frame";
        assert word.position = index "word out of order, missing or errored";
        assert word.last = (index + 1 = reader.words) "frame does not end on its last fragment";
      end;
      index := index + 1;
    end;
  end;
  assert index <= reader.words "page runs past the frame";

  if index < reader.words then
    assert fill[page] = PAGE_WORDS | !isundefined(flushed[page]) "page in mid-frame not full";
    reader.page := link[page];
    reader.index := index;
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
