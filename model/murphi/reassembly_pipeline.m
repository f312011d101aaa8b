-- Haddock-OBR reassembly pipeline, cycle by cycle

const
  SOURCES: 2;
  PAGES: 4;
  PAGE_WORDS: 2;
  BURST_WORDS: 2;
  FRAME_WORDS: 3;
  QUEUE: 4;
  -- An aged frame waits at most one free cycle for the first pick and one for
  -- each other source.
  SWEEP_CYCLES: SOURCES;

type
  source_t: 0..SOURCES-1;
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES;
  words_t: 0..FRAME_WORDS;
  length_t: 0..BURST_WORDS;
  index_t: 0..FRAME_WORDS-1;
  offset_t: 0..PAGE_WORDS-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  word_t: record
    source: source_t;
    index: index_t;
  end;

  -- one source's frame as the per-source table holds it
  frame_t: record
    open: boolean;
    head: page_t;
    tail: page_t;
    count: words_t;
    committed: boolean;
  end;

  header_t: record
    source: source_t;
    first: boolean;
    last: boolean;
    length: length_t;
    match: boolean;
  end;

  -- bank write register (a bank is the word offset here)
  write_t: record
    valid: boolean;
    waited: boolean;
    page: page_t;
    data: word_t;
  end;

  descriptor_t: record
    source: source_t;
    head: page_t;
    count: words_t;
  end;

  event_t: enum {NoEvent, HeaderEvent, WordEvent, EndEvent};

  input_t: record
    event: event_t;
    header: header_t;
    good: boolean;
    epoch: boolean;
  end;

  -- spec-level ghost, the rules of the message model
  ghost_frame_t: record
    open: boolean;
    words: words_t;
    committed: boolean;
  end;

  ghost_phase_t: enum {Idle, Admitted, Ignored};

  ghost_burst_t: record
    phase: ghost_phase_t;
    source: source_t;
    first: boolean;
    last: boolean;
    words: words_t;
  end;

  ghost_descriptor_t: record
    source: source_t;
    count: words_t;
  end;

var
  -- header stage registers
  h1_valid: boolean;
  h1: header_t;
  h1_frame: frame_t;
  h1_aged: boolean;

  -- burst context
  b_admitted: boolean;
  b_source: source_t;
  b_first: boolean;
  b_last: boolean;
  b_head: page_t;
  b_tail: page_t;
  b_count: words_t;

  e_valid: boolean;
  e_good: boolean;
  boundary_now: boolean;

  frames: array[source_t] of frame_t;
  aged: array[source_t] of boolean;
  sweep_source: source_t;
  sweep_target_valid: boolean;
  sweep_target: source_t;
  sweep_wait: array[source_t] of 0..SWEEP_CYCLES + 1;

  free_head: page_t;
  free_tail: page_t;
  free_count: page_count_t;
  link: array[page_t] of page_t;

  -- a frame's link to its new page, written in the cycle after the pop
  grow_write: boolean;
  grow_page: page_t;
  grow_next: page_t;

  writes: array[offset_t] of write_t;
  memory: array[page_t] of array[offset_t] of word_t;

  queue: array[queue_index_t] of descriptor_t;
  queue_head: queue_index_t;
  queued: queue_count_t;
  marked: queue_count_t;

  -- release
  r_active: boolean;
  r_source: source_t;
  r_page: page_t;
  r_offset: offset_t;
  r_left: words_t;
  r_index: index_t;

  -- slot check side
  sending: boolean;
  send_length: length_t;
  sent: length_t;
  header_last_cycle: boolean;

  -- ghost
  g_frames: array[source_t] of ghost_frame_t;
  g_burst: ghost_burst_t;
  g_queue: array[queue_index_t] of ghost_descriptor_t;
  g_queued: queue_count_t;
  g_marked: queue_count_t;

-- a page's successor, with the link write that is still pending
function follow(p: page_t): page_t;
begin
  if grow_write & grow_page = p then
    return grow_next;
  end;
  return link[p];
end;

function pages_of(count: words_t): page_count_t;
begin
  if count = 0 then
    return 1;
  end;
  return (count + PAGE_WORDS - 1) / PAGE_WORDS;
end;

-- first aged source after the given one, wrapping round to source 0
procedure next_aged(pending: array[source_t] of boolean; after: source_t;
                    var found: boolean; var target: source_t);
begin
  found := false;
  undefine target;
  for s: source_t do
    if !found & s > after & pending[s] then
      found := true;
      target := s;
    end;
  end;
  for s: source_t do
    if !found & pending[s] then
      found := true;
      target := s;
    end;
  end;
end;

-- ghost: the specification applied to the port events in their order

procedure ghost_drop(s: source_t);
begin
  undefine g_frames[s];
  g_frames[s].open := false;
  g_frames[s].committed := false;
end;

procedure ghost_boundary();
var flight: boolean;
begin
  g_marked := g_queued;
  for s: source_t do
    flight := g_burst.phase = Admitted & g_burst.source = s;
    if g_frames[s].open & !g_frames[s].committed & !flight then
      ghost_drop(s);
    end;
    g_frames[s].committed := false;
  end;
end;

procedure ghost_header(h: header_t; available: page_count_t);
var admit: boolean;
begin
  assert g_burst.phase = Idle "header while a burst is open";
  admit := false;
  if !h.match then
    if g_frames[h.source].open then
      ghost_drop(h.source);
    end;
  elsif h.first then
    if g_frames[h.source].open then
      ghost_drop(h.source);
    end;
    admit := available >= 1 & available * PAGE_WORDS >= h.length;
  elsif !g_frames[h.source].open then
    if g_frames[h.source].open then
      ghost_drop(h.source);
    end;
  elsif g_frames[h.source].words + h.length > FRAME_WORDS then
    ghost_drop(h.source);
  else
    admit := (available + pages_of(g_frames[h.source].words)) * PAGE_WORDS
             >= g_frames[h.source].words + h.length;
    if !admit then
      ghost_drop(h.source);
    end;
  end;

  if h.match then
    g_burst.source := h.source;
    g_burst.first := h.first;
    g_burst.last := h.last;
    if admit then
      g_burst.phase := Admitted;
      if h.first then
        g_burst.words := 0;
      else
        g_burst.words := g_frames[h.source].words;
      end;
    else
      g_burst.phase := Ignored;
    end;
  end;
end;

procedure ghost_end(good: boolean);
var s: source_t;
begin
  assert g_burst.phase != Idle "end without an accepted header";
  if g_burst.phase = Admitted then
    s := g_burst.source;
    assert g_burst.first | g_frames[s].open "continuation lost its frame";
    if !good | (g_burst.last & g_burst.words = 0) then
      ghost_drop(s);
    elsif g_burst.last then
      g_queue[(queue_head + g_queued) % QUEUE].source := s;
      g_queue[(queue_head + g_queued) % QUEUE].count := g_burst.words;
      g_queued := g_queued + 1;
      ghost_drop(s);
    else
      g_frames[s].open := true;
      g_frames[s].words := g_burst.words;
    end;
    if good then
      g_frames[s].committed := true;
    end;
  end;
  undefine g_burst;
  g_burst.phase := Idle;
end;

-- events of one cycle in port order (an end, then a boundary, then a
-- header), after the cycle, so that a header sees the free count of H1
procedure ghost_step(i: input_t);
begin
  if i.event = EndEvent then
    ghost_end(i.good);
  end;
  if i.epoch then
    ghost_boundary();
  end;
  if i.event = HeaderEvent then
    ghost_header(i.header, free_count);
  end;
  if i.event = WordEvent & g_burst.phase = Admitted then
    g_burst.words := g_burst.words + 1;
  end;
end;

-- free list

procedure pop_page(var page: page_t);
begin
  assert free_count > 0 "page taken from an empty free list";
  page := free_head;
  if free_count > 1 then
    free_head := link[page];
  else
    undefine free_head;
    undefine free_tail;
  end;
  undefine link[page];
  free_count := free_count - 1;
end;

procedure append_chain(head: page_t; tail: page_t; count: page_count_t);
var walk: page_t;
begin
  walk := head;
  for k: 1..PAGES do
    if k <= count then
      undefine memory[walk];
      if k < count then
        walk := follow(walk);
      end;
    end;
  end;
  -- The RTL also writes the link of a page that a pop has just taken from a
  -- one-page list. Here that link stays undefined, so any read of it before the
  -- frame writes it again stops the check.
  if free_count = 0 then
    free_head := head;
  else
    link[free_tail] := head;
  end;
  free_tail := tail;
  undefine link[tail];
  free_count := free_count + count;
end;

procedure clear_frame(s: source_t; committed: boolean);
begin
  undefine frames[s];
  frames[s].open := false;
  frames[s].committed := committed;
end;

-- one core clock cycle

procedure cycle(i: input_t);
var old: array[source_t] of frame_t;
var old_aged: array[source_t] of boolean;
var old_link: array[page_t] of page_t;
var old_writes: array[offset_t] of write_t;
var snapshot: frame_t;
var snapshot_aged: boolean;
var busy: boolean;
var was_admitted: boolean;

var aged_now: boolean;
var open_now: boolean;
var admit: boolean;
var drop_old: boolean;
var head_pop: boolean;

var accepted: boolean;
var fresh: boolean;
var word_pop: boolean;
var word_page: page_t;
var word_offset: offset_t;
var data: word_t;

var e_commit: boolean;
var e_drop: boolean;
var e_queue: boolean;

var chain_valid: boolean;
var chain_head: page_t;
var chain_tail: page_t;
var chain_pages: page_count_t;
var sweep_blocked: boolean;
var sweep_taken: boolean;
var sweep_drop: boolean;
var sweep_move: boolean;
var pending: array[source_t] of boolean;
var after: source_t;
var found: boolean;
var target: source_t;

var read_request: boolean;
var read_go: boolean;
var read_bank: offset_t;
var write_go: array[offset_t] of boolean;
var next_page: page_t;
var page_done: boolean;
var frame_done: boolean;
var start: boolean;
var popped: page_t;
var read_word: word_t;
begin
  old := frames;
  old_aged := aged;
  was_admitted := b_admitted;
  old_link := link;
  old_writes := writes;

  -- end stage: commit or drop the burst context
  e_commit := e_valid & b_admitted & e_good;
  e_drop := e_valid & b_admitted & !e_good;
  e_queue := e_commit & b_last & b_count > 0;
  if e_commit & b_last & b_count = 0 then
    e_drop := true;
    e_commit := false;
  end;

  -- H1: admission decision on the registered snapshot
  admit := false;
  drop_old := false;
  aged_now := false;
  head_pop := false;
  if h1_valid then
    aged_now := h1_aged | (boundary_now & h1_frame.open & !h1_frame.committed);
    open_now := h1_frame.open & !aged_now;
    if !h1.match then
      drop_old := open_now;
    elsif h1.first then
      drop_old := open_now;
      admit := free_count >= 1 & free_count * PAGE_WORDS >= h1.length;
    elsif !open_now then
      drop_old := open_now;
    elsif h1_frame.count + h1.length > FRAME_WORDS then
      drop_old := true;
    else
      admit := (free_count + pages_of(h1_frame.count)) * PAGE_WORDS
               >= h1_frame.count + h1.length;
      drop_old := !admit;
    end;
    head_pop := admit & h1.first;
  end;

  -- payload word into its bank write register
  accepted := false;
  word_pop := false;
  if i.event = WordEvent then
    if h1_valid then
      accepted := admit;
    else
      accepted := b_admitted;
    end;
  end;
  if accepted then
    fresh := h1_valid & h1.first;
    word_offset := b_count % PAGE_WORDS;
    word_pop := !fresh & word_offset = 0 & b_count != 0;
    if fresh | word_pop then
      word_page := free_head;
    else
      word_page := b_tail;
    end;
    if g_burst.phase = Admitted then
      data.source := g_burst.source;
      data.index := g_burst.words;
    else
      undefine data;
    end;
  end;

  -- release read request and bank arbitration; a write that has waited
  -- wins its bank, otherwise the read wins
  read_request := r_active;
  read_go := false;
  if read_request then
    read_bank := r_offset;
    read_go := !(old_writes[read_bank].valid & old_writes[read_bank].waited);
  end;
  for b: offset_t do
    write_go[b] := old_writes[b].valid
                   & (old_writes[b].waited | !(read_request & read_bank = b));
    if old_writes[b].valid & old_writes[b].waited then
      assert write_go[b] "a waiting write lost its bank twice";
    end;
  end;

  -- chain return port: H1 drop, then end-stage drop, then the ageing sweep
  chain_valid := false;
  if h1_valid & h1_frame.open & (aged_now | drop_old) then
    chain_valid := true;
    chain_head := h1_frame.head;
    chain_tail := h1_frame.tail;
    chain_pages := pages_of(h1_frame.count);
  end;
  if e_drop then
    assert !chain_valid "two chain returns in one cycle";
    chain_valid := true;
    chain_head := b_head;
    chain_tail := b_tail;
    chain_pages := pages_of(b_count);
  end;

  -- The sweep waits only for the chain port. A header of the swept source in H0
  -- drops the aged frame itself in H1, so the sweep moves on without it.
  sweep_blocked := h1_valid | e_drop;
  sweep_taken := i.event = HeaderEvent & i.header.source = sweep_source;
  sweep_drop := old_aged[sweep_source] & !sweep_blocked & !sweep_taken;
  sweep_move := !old_aged[sweep_source] | sweep_taken | !sweep_blocked;
  if sweep_drop then
    assert !chain_valid "two chain returns in one cycle";
    chain_valid := true;
    chain_head := old[sweep_source].head;
    chain_tail := old[sweep_source].tail;
    chain_pages := pages_of(old[sweep_source].count);
  end;

  -- macro cycle: writes that won their bank land, the read samples its word
  if read_go then
    read_word := memory[r_page][r_offset];
    assert !isundefined(read_word.index) "word read before it was written";
    assert read_word.source = r_source "word of another source";
    assert read_word.index = r_index "word out of order";
    undefine memory[r_page][r_offset];
  end;
  for b: offset_t do
    if write_go[b] then
      memory[old_writes[b].page][b] := old_writes[b].data;
      undefine writes[b];
      writes[b].valid := false;
    elsif old_writes[b].valid then
      writes[b].waited := true;
    end;
  end;
  if accepted then
    assert !writes[word_offset].valid "bank write register overrun";
    writes[word_offset].valid := true;
    writes[word_offset].waited := false;
    writes[word_offset].page := word_page;
    writes[word_offset].data := data;
  end;

  -- release bookkeeping on a granted read
  page_done := false;
  frame_done := false;
  if read_go then
    frame_done := r_left = 1;
    page_done := r_offset = PAGE_WORDS - 1 | frame_done;
    if page_done & !frame_done then
      next_page := old_link[r_page];
    end;
  end;

  -- free list: one pop, then the chain, then the page from the release
  if grow_write then
    link[grow_page] := grow_next;
  end;
  if head_pop | word_pop then
    pop_page(popped);
  end;
  if chain_valid then
    append_chain(chain_head, chain_tail, chain_pages);
  end;
  if page_done then
    append_chain(r_page, r_page, 1);
  end;
  grow_write := word_pop;
  if word_pop then
    grow_page := b_tail;
    grow_next := popped;
  else
    undefine grow_page;
    undefine grow_next;
  end;

  -- per-source table, aged flags and sweep
  if e_commit then
    frames[b_source].open := !b_last;
    if b_last then
      undefine frames[b_source].head;
      undefine frames[b_source].tail;
      undefine frames[b_source].count;
    else
      frames[b_source].head := b_head;
      frames[b_source].tail := b_tail;
      frames[b_source].count := b_count;
    end;
    frames[b_source].committed := true;
  end;
  if e_drop then
    clear_frame(b_source, old[b_source].committed);
    if e_good then
      frames[b_source].committed := true;
    end;
  end;
  if h1_valid & h1_frame.open & (aged_now | drop_old) then
    clear_frame(h1.source, old[h1.source].committed);
  end;
  if h1_valid then
    aged[h1.source] := false;
  end;
  if sweep_drop then
    clear_frame(sweep_source, old[sweep_source].committed);
    aged[sweep_source] := false;
  end;

  -- descriptor queue
  if e_queue then
    assert queued < QUEUE "descriptor queue overflow";
    queue[(queue_head + queued) % QUEUE].source := b_source;
    queue[(queue_head + queued) % QUEUE].head := b_head;
    queue[(queue_head + queued) % QUEUE].count := b_count;
    queued := queued + 1;
  end;

  -- boundary: the end stage of this cycle counts before it, and the burst in
  -- flight, the header in H1 and the frame that the sweep drops keep clear
  if boundary_now then
    marked := queued;
    for s: source_t do
      busy := (b_admitted & b_source = s) | (h1_valid & h1.source = s)
              | (sweep_drop & sweep_source = s);
      aged[s] := old[s].open & !old[s].committed & !busy;
      frames[s].committed := false;
    end;
  end;

  -- sweep target, picked a cycle ahead from the registered aged flags
  for s: source_t do
    pending[s] := old_aged[s] & s != sweep_source;
  end;
  if sweep_move & sweep_target_valid then
    after := sweep_target;
    sweep_source := sweep_target;
  else
    after := sweep_source;
  end;
  next_aged(pending, after, found, target);
  sweep_target_valid := found;
  if found then
    sweep_target := target;
  else
    undefine sweep_target;
  end;

  -- A cycle with the frame's own header in H0 is not counted, because H1 drops
  -- the frame in the next cycle.
  for s: source_t do
    if !aged[s] then
      sweep_wait[s] := 0;
    elsif old_aged[s] & !sweep_blocked
          & !(i.event = HeaderEvent & i.header.source = s) then
      sweep_wait[s] := sweep_wait[s] + 1;
    end;
  end;

  -- release state
  start := (!r_active | frame_done) & marked > 0;
  if read_go then
    if frame_done then
      undefine r_page;
      undefine r_offset;
      undefine r_left;
      undefine r_index;
      undefine r_source;
      r_active := false;
    else
      if page_done then
        r_page := next_page;
        r_offset := 0;
      else
        r_offset := r_offset + 1;
      end;
      r_left := r_left - 1;
      r_index := r_index + 1;
    end;
  end;
  if start then
    assert g_marked > 0 "frame released before its boundary";
    assert queue[queue_head].source = g_queue[queue_head].source "frame of another source released";
    assert queue[queue_head].count = g_queue[queue_head].count "frame of the wrong length released";
    r_active := true;
    r_source := queue[queue_head].source;
    r_page := queue[queue_head].head;
    r_offset := 0;
    r_left := queue[queue_head].count;
    r_index := 0;
    undefine queue[queue_head];
    undefine g_queue[queue_head];
    queue_head := (queue_head + 1) % QUEUE;
    queued := queued - 1;
    marked := marked - 1;
    g_queued := g_queued - 1;
    g_marked := g_marked - 1;
  end;

  -- burst context: words, end, and the decision of H1
  if accepted then
    b_tail := word_page;
    b_count := b_count + 1;
  end;
  if h1_valid then
    b_admitted := admit;
    if head_pop then
      b_head := popped;
      b_tail := popped;
    end;
  end;
  if e_valid then
    b_admitted := false;
  end;

  -- H0: header snapshot with the end-stage bypass, then the burst context
  h1_valid := false;
  undefine h1;
  undefine h1_frame;
  undefine h1_aged;
  if i.event = HeaderEvent then
    snapshot := old[i.header.source];
    if e_valid & was_admitted & b_source = i.header.source then
      snapshot := frames[i.header.source];
    end;
    if boundary_now then
      snapshot.committed := false;
    end;
    if boundary_now then
      busy := was_admitted & b_source = i.header.source;
      snapshot_aged := old[i.header.source].open & !old[i.header.source].committed & !busy;
    else
      snapshot_aged := old_aged[i.header.source];
    end;
    h1_valid := true;
    h1 := i.header;
    h1_frame := snapshot;
    h1_aged := snapshot_aged;
    if i.header.match then
      b_admitted := false;
      b_source := i.header.source;
      b_first := i.header.first;
      b_last := i.header.last;
      if i.header.first | !snapshot.open then
        undefine b_head;
        undefine b_tail;
        b_count := 0;
      else
        b_head := snapshot.head;
        b_tail := snapshot.tail;
        b_count := snapshot.count;
      end;
    end;
  end;

  if !b_admitted & !h1_valid then
    undefine b_source;
    undefine b_first;
    undefine b_last;
    undefine b_head;
    undefine b_tail;
    undefine b_count;
  end;

  e_valid := i.event = EndEvent;
  if e_valid then
    e_good := i.good;
  else
    undefine e_good;
  end;
  boundary_now := i.epoch;

  ghost_step(i);
end;

startstate
begin
  h1_valid := false;
  undefine h1;
  undefine h1_frame;
  undefine h1_aged;
  b_admitted := false;
  undefine b_source;
  undefine b_first;
  undefine b_last;
  undefine b_head;
  undefine b_tail;
  undefine b_count;
  e_valid := false;
  undefine e_good;
  boundary_now := false;

  for s: source_t do
    clear_frame(s, false);
    aged[s] := false;
    sweep_wait[s] := 0;
  end;
  sweep_source := 0;
  sweep_target_valid := false;
  undefine sweep_target;

  undefine link;
  grow_write := false;
  undefine grow_page;
  undefine grow_next;
  free_count := 0;
  for p: page_t do
    append_chain(p, p, 1);
  end;

  for b: offset_t do
    undefine writes[b];
    writes[b].valid := false;
  end;
  undefine memory;

  undefine queue;
  queue_head := 0;
  queued := 0;
  marked := 0;

  r_active := false;
  undefine r_source;
  undefine r_page;
  undefine r_offset;
  undefine r_left;
  undefine r_index;

  sending := false;
  undefine send_length;
  undefine sent;
  header_last_cycle := false;

  for s: source_t do
    ghost_drop(s);
  end;
  undefine g_burst;
  g_burst.phase := Idle;
  undefine g_queue;
  g_queued := 0;
  g_marked := 0;
end;

-- slot check: one header, payload word or end a cycle, with any boundary

ruleset s: source_t; first: boolean; last: boolean; length: length_t;
        epoch: boolean do
  rule "matched header"
    !sending & !header_last_cycle & (s = 0 | first & last & length <= 1)
  ==>
  var i: input_t;
  begin
    i.event := HeaderEvent;
    i.header.source := s;
    i.header.first := first;
    i.header.last := last;
    i.header.length := length;
    i.header.match := true;
    undefine i.good;
    i.epoch := epoch;
    cycle(i);
    sending := true;
    send_length := length;
    sent := 0;
    header_last_cycle := true;
  end;
end;

ruleset s: source_t; epoch: boolean do
  rule "dropped header"
    !sending & !header_last_cycle
  ==>
  var i: input_t;
  begin
    i.event := HeaderEvent;
    undefine i.header;
    i.header.source := s;
    i.header.match := false;
    undefine i.good;
    i.epoch := epoch;
    cycle(i);
    header_last_cycle := true;
  end;
end;

rule "payload word"
    sending & sent < send_length
  ==>
  var i: input_t;
  begin
    i.event := WordEvent;
    undefine i.header;
    undefine i.good;
    i.epoch := false;
    cycle(i);
    sent := sent + 1;
    header_last_cycle := false;
  end;

ruleset good: boolean; epoch: boolean do
  rule "burst end"
    sending & sent = send_length
  ==>
  var i: input_t;
  begin
    i.event := EndEvent;
    undefine i.header;
    i.good := good;
    i.epoch := epoch;
    cycle(i);
    sending := false;
    undefine send_length;
    undefine sent;
    header_last_cycle := false;
  end;
end;

ruleset epoch: boolean do
  rule "idle cycle"
    true
  ==>
  var i: input_t;
  begin
    i.event := NoEvent;
    undefine i.header;
    undefine i.good;
    i.epoch := epoch;
    cycle(i);
    header_last_cycle := false;
  end;
end;

-- ownership: every page is on the free list, in one frame or descriptor,
-- or in the part of a frame that the release has not read yet


function owners(p: page_t): 0..4 * PAGES;
var n: 0..4 * PAGES;
var walk: page_t;
var steps: page_count_t;
var continuing: boolean;
begin
  n := 0;

  if free_count > 0 then
    walk := free_head;
    for k: 1..PAGES do
      if k <= free_count then
        if walk = p then
          n := n + 1;
        end;
        if k < free_count then
          walk := follow(walk);
        end;
      end;
    end;
  end;

  for s: source_t do
    continuing := b_admitted & b_source = s & !b_first;
    if frames[s].open & !continuing then
      walk := frames[s].head;
      steps := pages_of(frames[s].count);
      for k: 1..PAGES do
        if k <= steps then
          if walk = p then
            n := n + 1;
          end;
          if k < steps then
            walk := follow(walk);
          end;
        end;
      end;
    end;
  end;

  if b_admitted then
    walk := b_head;
    steps := pages_of(b_count);
    for k: 1..PAGES do
      if k <= steps then
        if walk = p then
          n := n + 1;
        end;
        if k < steps then
          walk := follow(walk);
        end;
      end;
    end;
  end;

  for q: queue_index_t do
    if (q + QUEUE - queue_head) % QUEUE < queued then
      walk := queue[q].head;
      steps := pages_of(queue[q].count);
      for k: 1..PAGES do
        if k <= steps then
          if walk = p then
            n := n + 1;
          end;
          if k < steps then
            walk := follow(walk);
          end;
        end;
      end;
    end;
  end;

  if r_active then
    walk := r_page;
    steps := (r_offset + r_left + PAGE_WORDS - 1) / PAGE_WORDS;
    for k: 1..PAGES do
      if k <= steps then
        if walk = p then
          n := n + 1;
        end;
        if k < steps then
          walk := follow(walk);
        end;
      end;
    end;
  end;

  return n;
end;

function on_free_list(p: page_t): boolean;
var walk: page_t;
var found: boolean;
begin
  found := false;
  if free_count > 0 then
    walk := free_head;
    for k: 1..PAGES do
      if k <= free_count then
        if walk = p then
          found := true;
        end;
        if k < free_count then
          walk := follow(walk);
        end;
      end;
    end;
  end;
  return found;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

invariant "no write is pending to a free page"
  forall b: offset_t do
    writes[b].valid -> !on_free_list(writes[b].page)
  end;

invariant "the mark never passes the queue tail"
  marked <= queued & g_marked <= g_queued;

invariant "the queue holds what the specification completed"
  queued + (e_valid & b_admitted & e_good & b_last & b_count > 0 ? 1 : 0)
  >= g_queued;

invariant "every aged flag belongs to an open frame"
  forall s: source_t do
    aged[s] -> frames[s].open
  end;

invariant "the sweep reaches every aged frame in bounded time"
  forall s: source_t do
    sweep_wait[s] <= SWEEP_CYCLES
  end;

liveness "the buffer can always drain"
  free_count = PAGES;
