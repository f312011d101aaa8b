-- Haddock-OBR reassembly protocol, message level

const
  SOURCES: 2;
  PAGES: 4;
  PAGE_WORDS: 2;
  BURST_WORDS: 2;
  FRAME_WORDS: 3;
  FRAME_PAGES: 2;
  QUEUE: 4;

type
  source_t: scalarset(SOURCES);
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES;
  chain_index_t: 0..FRAME_PAGES-1;
  chain_count_t: 0..FRAME_PAGES;
  frame_words_t: 0..FRAME_WORDS;
  burst_words_t: 0..BURST_WORDS;
  word_index_t: 0..FRAME_WORDS-1;
  offset_t: 0..PAGE_WORDS-1;
  sequence_t: 0..1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  word_t: record
    source: source_t;
    index: word_index_t;
  end;

  chain_t: record
    pages: array[chain_index_t] of page_t;
    count: chain_count_t;
  end;

  frame_t: record
    open: boolean;
    sequence: sequence_t;
    words: frame_words_t;
    chain: chain_t;
    committed: boolean;
  end;

  burst_phase_t: enum {Idle, Admitted, Ignored};

  -- an admitted continuation keeps the frame's pages in the frame and only
  -- its own new pages here; a first fragment keeps all of its pages here
  burst_t: record
    phase: burst_phase_t;
    source: source_t;
    first: boolean;
    last: boolean;
    sequence: sequence_t;
    words: frame_words_t;
    chain: chain_t;
  end;

  descriptor_t: record
    source: source_t;
    words: frame_words_t;
    chain: chain_t;
    before_mark: boolean;
  end;

  release_t: record
    busy: boolean;
    frame: descriptor_t;
    index: frame_words_t;
  end;

  sender_t: record
    in_burst: boolean;
    length: burst_words_t;
    sent: burst_words_t;
  end;

var
  frame: array[source_t] of frame_t;
  burst: burst_t;
  free: array[page_t] of boolean;
  memory: array[page_t] of array[offset_t] of word_t;
  queue: array[queue_index_t] of descriptor_t;
  queued: queue_count_t;
  marked: queue_count_t;
  release: release_t;
  sender: sender_t;

-- page list helpers

function free_count(): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if free[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function pages_for(words: frame_words_t): chain_count_t;
begin
  return (words + PAGE_WORDS - 1) / PAGE_WORDS;
end;

procedure take_page(var chain: chain_t);
var done: boolean;
begin
  done := false;
  for p: page_t do
    if !done & free[p] then
      free[p] := false;
      chain.pages[chain.count] := p;
      chain.count := chain.count + 1;
      done := true;
    end;
  end;
  assert done "page taken from an empty free list";
end;

procedure free_page(p: page_t);
begin
  assert !free[p] "page freed twice";
  free[p] := true;
  undefine memory[p];
end;

procedure drop_chain(var chain: chain_t);
begin
  for i: chain_index_t do
    if i < chain.count then
      free_page(chain.pages[i]);
    end;
  end;
  undefine chain;
  chain.count := 0;
end;

procedure drop_frame(s: source_t);
begin
  drop_chain(frame[s].chain);
  undefine frame[s];
  frame[s].open := false;
  frame[s].committed := false;
end;

procedure clear_burst();
begin
  undefine burst;
  burst.phase := Idle;
end;

-- reassembly, one procedure for each message from the slot check

procedure header(s: source_t; first: boolean; last: boolean;
                 sequence: sequence_t; length: burst_words_t; match: boolean);
var available: page_count_t;
var held: chain_count_t;
var admit: boolean;
begin
  if burst.phase != Idle then
    error "header while a burst is open";
  end;

  -- free pages are counted before the header drops anything
  available := free_count();
  admit := false;

  if !match then
    if frame[s].open then
      drop_frame(s);
    end;
  elsif first then
    if frame[s].open then
      drop_frame(s);
    end;
    admit := available * PAGE_WORDS >= length & available >= 1;
  elsif !frame[s].open | sequence != (frame[s].sequence + 1) % 2 then
    if frame[s].open then
      drop_frame(s);
    end;
  elsif frame[s].words + length > FRAME_WORDS then
    drop_frame(s);
  else
    held := frame[s].chain.count;
    admit := (available + held) * PAGE_WORDS >= frame[s].words + length;
    if !admit then
      drop_frame(s);
    end;
  end;

  if match then
    burst.source := s;
    burst.first := first;
    burst.last := last;
    burst.sequence := sequence;
    if admit then
      burst.phase := Admitted;
      burst.chain.count := 0;
      if first then
        burst.words := 0;
        take_page(burst.chain);
      else
        burst.words := frame[s].words;
      end;
    else
      burst.phase := Ignored;
    end;
  end;
end;

procedure payload_word();
var s: source_t;
var index: word_index_t;
var page_index: 0..FRAME_PAGES;
var page: page_t;
var base: chain_count_t;
begin
  if burst.phase = Idle then
    error "payload word without an accepted header";
  end;

  if burst.phase = Admitted then
    s := burst.source;
    index := burst.words;
    page_index := index / PAGE_WORDS;
    if burst.first then
      base := 0;
    else
      if !frame[s].open then
        error "payload word for a frame that is no longer open";
      end;
      base := frame[s].chain.count;
    end;
    if page_index = base + burst.chain.count then
      take_page(burst.chain);
    end;
    if page_index < base then
      page := frame[s].chain.pages[page_index];
    else
      page := burst.chain.pages[page_index - base];
    end;
    memory[page][index % PAGE_WORDS].source := s;
    memory[page][index % PAGE_WORDS].index := index;
    burst.words := burst.words + 1;
  end;
end;

procedure burst_end(good: boolean);
var s: source_t;
var joined: chain_t;
begin
  if burst.phase = Idle then
    error "end without an accepted header";
  end;

  if burst.phase = Admitted then
    s := burst.source;
    if !burst.first & !frame[s].open then
      error "end of a continuation whose frame is no longer open";
    end;

    if burst.first then
      joined := burst.chain;
    else
      joined := frame[s].chain;
      for i: chain_index_t do
        if i < burst.chain.count then
          joined.pages[joined.count] := burst.chain.pages[i];
          joined.count := joined.count + 1;
        end;
      end;
    end;

    if !good then
      drop_chain(joined);
      undefine frame[s];
      frame[s].open := false;
      frame[s].committed := false;
    elsif burst.last & burst.words = 0 then
      drop_chain(joined);
      undefine frame[s];
      frame[s].open := false;
      frame[s].committed := true;
    elsif burst.last then
      assert queued < QUEUE "descriptor queue overflow";
      queue[queued].source := s;
      queue[queued].words := burst.words;
      queue[queued].chain := joined;
      queue[queued].before_mark := false;
      queued := queued + 1;
      undefine frame[s];
      frame[s].open := false;
      frame[s].committed := true;
    else
      frame[s].open := true;
      frame[s].sequence := burst.sequence;
      frame[s].words := burst.words;
      frame[s].chain := joined;
      frame[s].committed := true;
    end;
  end;

  clear_burst();
end;

-- The burst in flight keeps its frame at a boundary; it commits into the
-- new epoch.
procedure boundary();
var flight: boolean;
begin
  marked := queued;
  for i: queue_index_t do
    if i < queued then
      queue[i].before_mark := true;
    end;
  end;

  for s: source_t do
    flight := burst.phase = Admitted & burst.source = s;
    if frame[s].open & !frame[s].committed & !flight then
      drop_frame(s);
    end;
    frame[s].committed := false;
  end;
end;

startstate
begin
  for s: source_t do
    undefine frame[s];
    frame[s].open := false;
    frame[s].committed := false;
  end;
  clear_burst();
  for p: page_t do
    free[p] := true;
  end;
  undefine memory;
  undefine queue;
  queued := 0;
  marked := 0;
  undefine release;
  release.busy := false;
  undefine sender;
  sender.in_burst := false;
end;

-- slot check: any legal order of messages

ruleset s: source_t; first: boolean; last: boolean; sequence: sequence_t;
        length: burst_words_t; match: boolean do
  rule "header"
    !sender.in_burst
  ==>
  begin
    header(s, first, last, sequence, length, match);
    if match then
      sender.in_burst := true;
      sender.length := length;
      sender.sent := 0;
    end;
  end;
end;

rule "payload word"
  sender.in_burst & sender.sent < sender.length
==>
begin
  payload_word();
  sender.sent := sender.sent + 1;
end;

ruleset good: boolean do
  rule "burst end"
    sender.in_burst & (sender.sent = sender.length | !good)
  ==>
  begin
    burst_end(good);
    undefine sender;
    sender.in_burst := false;
  end;
end;

rule "epoch boundary"
  true
==>
begin
  boundary();
end;

-- release

rule "release starts a frame"
  !release.busy & marked > 0
==>
begin
  assert queue[0].before_mark "frame released before its epoch ended";
  release.busy := true;
  release.frame := queue[0];
  release.index := 0;
  for i: queue_index_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  marked := marked - 1;
  undefine queue[queued];
end;

rule "release reads a word"
  release.busy
==>
var page: page_t;
var offset: offset_t;
begin
  page := release.frame.chain.pages[release.index / PAGE_WORDS];
  offset := release.index % PAGE_WORDS;
  assert !free[page] "word read from a free page";
  assert !isundefined(memory[page][offset].index) "word read before it was written";
  assert memory[page][offset].source = release.frame.source "word of another source";
  assert memory[page][offset].index = release.index "word out of order";

  release.index := release.index + 1;
  if offset = PAGE_WORDS - 1 | release.index = release.frame.words then
    free_page(page);
  end;
  if release.index = release.frame.words then
    undefine release;
    release.busy := false;
  end;
end;

-- every page is free or owned by exactly one frame, burst or descriptor

function owners(p: page_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  if free[p] then
    n := n + 1;
  end;
  for s: source_t do
    if frame[s].open then
      for i: chain_index_t do
        if i < frame[s].chain.count & frame[s].chain.pages[i] = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  if burst.phase = Admitted then
    for i: chain_index_t do
      if i < burst.chain.count & burst.chain.pages[i] = p then
        n := n + 1;
      end;
    end;
  end;
  for q: queue_index_t do
    if q < queued then
      for i: chain_index_t do
        if i < queue[q].chain.count & queue[q].chain.pages[i] = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  if release.busy then
    for i: chain_index_t do
      if i < release.frame.chain.count & i >= release.index / PAGE_WORDS
         & release.frame.chain.pages[i] = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

invariant "the mark never passes the queue tail"
  marked <= queued;

liveness "the buffer can always drain"
  forall p: page_t do free[p] end;
