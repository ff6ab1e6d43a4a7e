-- Aracari-WQU bank pipeline cycle by cycle: window, cursor loop with bypass, descriptor slots, fill buffer

const
  DEPTH: 4;
  CURSORS: 8;
  LINES: CURSORS / 4;
  -- a claim past P: refused whole in a0, granted what is left in b0
  REVISION_B0: false;

  -- parts of the model that each run switches on
  WINDOW: 3;
  GROUP: 3;
  KINDS: 7;
  SLOTS: true;
  NORMALIZE: true;

  -- readings of the plan; false is the reading that failed
  CLAIM_WINS_OVER_FILL: true;
  VALID_NEEDS_CLEAR_CONSUMED: true;

  -- Each false leaves out a part of the bypass that the lost update check must
  -- catch: the B2 bypass from the cursor register in B5, and the change of A
  -- that B3 adds to the A taken in B2 behind an update of its own queue.
  BYPASS_B5: true;
  CHANGE_AHEAD: true;

type
  queue_t: 0..1;
  cursor_t: 0..CURSORS-1;
  line_t: 0..LINES-1;
  slot_t: 0..3;
  sram_t: 0..1;
  count_t: 1..2;
  amount_t: 0..DEPTH;
  change_t: -DEPTH..DEPTH;
  position_t: 0..GROUP-1;
  input_t: 0..7;

  op_t: enum { CLAIM, PUBLISH, CURSOR_WRITE };

  entry_t: record
    op: op_t;
    queue: queue_t;
    count: count_t;
    value: cursor_t;
    expected_old: cursor_t;
    expected_granted: amount_t;
  end;

  cursors_t: record
    p: cursor_t;
    c: cursor_t;
  end;

  -- Only some fields are defined in each stage: read in B2, before, bypass and
  -- start in B3, after, change and the decisions in B4, after in B5. start is the
  -- A that the group ahead of its own queue started from, and change is what a
  -- group did to A.
  group_t: record
    valid: boolean;
    queue: queue_t;
    op: op_t;
    size: 1..GROUP;
    count: array[position_t] of count_t;
    value: cursor_t;
    expected_old: array[position_t] of cursor_t;
    expected_granted: array[position_t] of amount_t;
    read: cursors_t;
    before: cursors_t;
    bypass: boolean;
    start: amount_t;
    after: cursors_t;
    change: change_t;
    old: array[position_t] of cursor_t;
    granted: array[position_t] of amount_t;
  end;

  fill_t: record
    valid: boolean;
    failed: boolean;
    line: line_t;
    done: array[slot_t] of boolean;
    written: array[slot_t] of boolean;
  end;

var
  window: array[0..WINDOW-1] of entry_t;
  entries: 0..WINDOW;
  b2: group_t;
  b3: group_t;
  b4: group_t;
  b5: group_t;
  cursor_sram: array[queue_t] of cursors_t;

  -- progress
  waited: 0..4;

  -- descriptor slots of queue 0, queue 1 has cursors only
  valid: array[slot_t] of boolean;
  consumed: array[slot_t] of boolean;
  pending: boolean;
  hold: boolean;
  words: array[slot_t] of cursor_t;

  -- refill side
  requested: boolean;
  requested_line: line_t;
  fill: fill_t;

  -- sequential reference
  reference: array[queue_t] of cursors_t;
  published: array[queue_t] of array[cursor_t] of boolean;

function line_of(x: cursor_t): line_t;
begin
  return x / 4;
end;

function available(x: cursors_t): 0..CURSORS-1;
begin
  return (x.p + CURSORS - x.c) % CURSORS;
end;

procedure clear_group(var g: group_t);
begin
  undefine g;
  g.valid := false;
end;

-- one claim or publish taking effect on cursors x, decided on A = avail, which
-- it updates
procedure apply(op: op_t; n: count_t; var avail: change_t; var x: cursors_t; var old: cursor_t; var granted: amount_t);
begin
  if op = CLAIM then
    old := x.c;
    if n <= avail then
      granted := n;
    elsif REVISION_B0 then
      granted := avail;
    else
      granted := 0;
    end;
    x.c := (x.c + granted) % CURSORS;
    avail := avail - granted;
  else
    old := x.p;
    if avail + n <= DEPTH then
      granted := n;
      x.p := (x.p + n) % CURSORS;
      avail := avail + n;
    else
      granted := 0;
    end;
  end;
end;

-- A ring write of C drops every entry between the old C and the new one. The
-- model always writes C = P, which drops everything available.
procedure write_c(value: cursor_t; var x: cursors_t; var old: cursor_t; var dropped: amount_t);
begin
  old := x.c;
  dropped := available(x);
  x.c := value;
end;

-- B1: the oldest entry and up to GROUP - 1 younger claims to its queue, with
-- no publish or cursor write to that queue between them
procedure pick(var g: group_t);
var
  taken: array[0..WINDOW-1] of boolean;
  blocked: boolean;
  size: 0..GROUP;
  kept: 0..WINDOW;
begin
  for i: 0..WINDOW-1 do
    taken[i] := false;
  end;
  g.valid := true;
  g.queue := window[0].queue;
  g.op := window[0].op;
  if g.op = CURSOR_WRITE then
    g.value := window[0].value;
  else
    g.count[0] := window[0].count;
  end;
  g.expected_old[0] := window[0].expected_old;
  g.expected_granted[0] := window[0].expected_granted;
  taken[0] := true;
  size := 1;
  blocked := window[0].op != CLAIM;
  for i: 1..WINDOW-1 do
    if i < entries & !blocked & window[i].queue = g.queue then
      if window[i].op != CLAIM then
        blocked := true;
      elsif size < GROUP then
        g.count[size] := window[i].count;
        g.expected_old[size] := window[i].expected_old;
        g.expected_granted[size] := window[i].expected_granted;
        taken[i] := true;
        size := size + 1;
      end;
    end;
  end;
  g.size := size;

  kept := 0;
  for i: 0..WINDOW-1 do
    if i < entries & !taken[i] then
      window[kept] := window[i];
      kept := kept + 1;
    end;
  end;
  for i: 0..WINDOW-1 do
    if i >= kept then
      undefine window[i];
    end;
  end;
  entries := kept;
end;

-- B2: take the cursor register in B4 or B5 over the SRAM data, which raced their
-- writes, and flag a match with B3 for the bypass in B3. Behind an update of its
-- own queue, the group takes the A that the group in B3 started from, which B3
-- has just decided.
procedure settle(var g: group_t);
begin
  if b4.valid & b4.queue = g.queue then
    g.before := b4.after;
  elsif BYPASS_B5 & b5.valid & b5.queue = g.queue then
    g.before := b5.after;
  else
    g.before := g.read;
  end;
  undefine g.read;
  g.bypass := b3.valid & b3.queue = g.queue;
  if g.bypass then
    g.start := available(b3.before);
  end;
end;

-- B3: decide in age order, on the B2 cursors, or behind an update of its own
-- queue on the cursor register with the A of B2 and the change of the update
-- ahead
procedure update(var g: group_t);
var
  x: cursors_t;
  avail: change_t;
  index: cursor_t;
begin
  if g.bypass then
    assert g.op != CURSOR_WRITE "a cursor write right behind its own queue";
    assert b4.valid & b4.queue = g.queue "B3 bypass without an update ahead";
    assert b4.op != CURSOR_WRITE "a group right behind a cursor write";
    x := b4.after;
    avail := g.start;
    if CHANGE_AHEAD then
      avail := avail + b4.change;
    end;
  else
    x := g.before;
    avail := available(x);
  end;
  g.before := x;
  for i: position_t do
    if i < g.size then
      if g.op = CURSOR_WRITE then
        write_c(g.value, x, g.old[i], g.granted[i]);
      else
        apply(g.op, g.count[i], avail, x, g.old[i], g.granted[i]);
      end;
      assert g.old[i] = g.expected_old[i] & g.granted[i] = g.expected_granted[i]
        "cursor update lost or taken twice";
      for j: 0..DEPTH-1 do
        if j < g.granted[i] then
          index := (g.old[i] + j) % CURSORS;
          if g.op = PUBLISH then
            assert !published[g.queue][index] "index published twice";
            published[g.queue][index] := true;
          else
            assert published[g.queue][index] "index granted twice or never published";
            published[g.queue][index] := false;
          end;
        end;
      end;
    end;
  end;
  g.after := x;
  g.change := available(x) - available(g.before);
end;

-- A cursor write issues only into an empty B2, and nothing issues right behind
-- it.
function issuable(): boolean;
begin
  return entries > 0 & !(b2.valid & (window[0].op = CURSOR_WRITE | b2.op = CURSOR_WRITE));
end;

-- A queue behaves the same when all its cursors move together, by whole lines
-- for queue 0 and by any amount for queue 1, which has no slots. Each queue is
-- shifted until the reference C is in line 0, or is 0 for queue 1. Traces of
-- the original cursors come out with NORMALIZE off.

procedure shift_cursor(var x: cursor_t; shift: cursor_t);
begin
  if !isundefined(x) then
    x := (x + CURSORS - shift) % CURSORS;
  end;
end;

procedure shift_group(var g: group_t; q: queue_t; shift: cursor_t);
begin
  if g.valid then
    if g.queue = q then
      shift_cursor(g.value, shift);
      shift_cursor(g.read.p, shift);
      shift_cursor(g.read.c, shift);
      shift_cursor(g.before.p, shift);
      shift_cursor(g.before.c, shift);
      shift_cursor(g.after.p, shift);
      shift_cursor(g.after.c, shift);
      for i: position_t do
        shift_cursor(g.old[i], shift);
        shift_cursor(g.expected_old[i], shift);
      end;
    end;
  end;
end;

procedure normalize();
var
  shift: cursor_t;
  moved: array[cursor_t] of boolean;
begin
  for q: queue_t do
    if q = 0 then
      shift := 4 * line_of(reference[0].c);
    else
      shift := reference[1].c;
    end;
    if NORMALIZE & shift != 0 then
      shift_cursor(cursor_sram[q].p, shift);
      shift_cursor(cursor_sram[q].c, shift);
      shift_cursor(reference[q].p, shift);
      shift_cursor(reference[q].c, shift);
      shift_group(b2, q, shift);
      shift_group(b3, q, shift);
      shift_group(b4, q, shift);
      shift_group(b5, q, shift);
      for i: 0..WINDOW-1 do
        if i < entries then
          if window[i].queue = q then
            shift_cursor(window[i].value, shift);
            shift_cursor(window[i].expected_old, shift);
          end;
        end;
      end;
      for i: cursor_t do
        moved[i] := published[q][(i + shift) % CURSORS];
      end;
      for i: cursor_t do
        published[q][i] := moved[i];
      end;
      if q = 0 then
        for k: slot_t do
          shift_cursor(words[k], shift);
        end;
        if requested then
          requested_line := (requested_line + LINES - shift / 4) % LINES;
        end;
        if fill.valid then
          if !fill.failed then
            fill.line := (fill.line + LINES - shift / 4) % LINES;
          end;
        end;
      end;
    end;
  end;
end;

startstate "idle bank"
begin
  undefine window;
  entries := 0;
  clear_group(b2);
  clear_group(b3);
  clear_group(b4);
  clear_group(b5);
  waited := 0;
  for q: queue_t do
    cursor_sram[q].p := 0;
    cursor_sram[q].c := 0;
    reference[q].p := 0;
    reference[q].c := 0;
    for i: cursor_t do
      published[q][i] := false;
    end;
  end;
  for k: slot_t do
    valid[k] := false;
    consumed[k] := false;
  end;
  undefine words;
  pending := false;
  hold := false;
  requested := false;
  undefine requested_line;
  undefine fill;
  fill.valid := false;
end;

-- Inputs of one cycle: a new request (0 none, or one of the kinds below whose
-- bit input - 1 is set in KINDS), whether the window issues when it can (the
-- response buffer has room), a completion for the line request (0 none, 1 line,
-- 2 error), and the descriptor SRAMs that B4 reads of other queues take (bit s
-- for SRAM s).
procedure request_kind(input: input_t; var entry: entry_t);
begin
  switch input
    case 1: entry.op := CLAIM;        entry.queue := 0; entry.count := 1;
    case 2: entry.op := PUBLISH;      entry.queue := 0; entry.count := 2;
    case 3: entry.op := CLAIM;        entry.queue := 0; entry.count := 2;
    case 4: entry.op := PUBLISH;      entry.queue := 0; entry.count := 1;
    case 5: entry.op := CLAIM;        entry.queue := 1; entry.count := 1;
    case 6: entry.op := PUBLISH;      entry.queue := 1; entry.count := 1;
    case 7: entry.op := CURSOR_WRITE; entry.queue := 1; entry.value := reference[1].p;
  end;
end;

ruleset input: input_t; issue: boolean; arrival: 0..2; busy: 0..3 do
  rule "clock"
    (input = 0 | entries < WINDOW & ((KINDS >> (input - 1)) & 1) = 1)
    & (!issue | issuable())
    & (arrival = 0 | requested & !fill.valid)
    & (busy = 0 | fill.valid & !fill.failed)
  ==>
  var
    entry: entry_t;
    avail: change_t;
    group: group_t;
    read: array[sram_t] of boolean;
    clear_valid: array[slot_t] of boolean;
    set_valid: array[slot_t] of boolean;
    set_consumed: array[slot_t] of boolean;
    clear_hold: boolean;
    set_hold: boolean;
    finished: boolean;
    ask: boolean;
    k: slot_t;
    index: cursor_t;
    line: line_t;
  begin
    for i: slot_t do
      clear_valid[i] := false;
      set_valid[i] := false;
      set_consumed[i] := false;
    end;
    read[0] := false;
    read[1] := false;
    clear_hold := false;
    set_hold := false;
    finished := false;
    ask := false;

    -- B4: slot check and descriptor reads for queue 0
    if SLOTS & b4.valid & b4.queue = 0 then
      if b4.op = CLAIM then
        for i: position_t do
          if i < b4.size & b4.granted[i] >= 1 then
            k := b4.old[i] % 4;
            if valid[k] & !read[k % 2] then
              assert words[k] = b4.old[i] "staged descriptor is not the one of index old C";
              read[k % 2] := true;
            end;
            for j: 0..DEPTH-1 do
              if j < b4.granted[i] then
                index := (b4.old[i] + j) % CURSORS;
                clear_valid[index % 4] := true;
                if pending then
                  set_consumed[index % 4] := true;
                end;
              end;
            end;
          end;
        end;
        if line_of(b4.after.c) != line_of(b4.before.c) then
          clear_hold := true;
        end;
      end;
      line := line_of(b4.after.c);
      if (forall i: slot_t do !valid[i] | clear_valid[i] end) & !pending & !(hold & !clear_hold)
         & (b4.after.p + CURSORS - 4 * line) % CURSORS >= 4 then
        ask := true;
      end;
    end;

    -- fill buffer: words go into the SRAMs that B4 leaves free
    if fill.valid then
      if fill.failed then
        set_hold := exists i: slot_t do !consumed[i] end;
        finished := true;
      elsif forall i: slot_t do fill.done[i] end then
        for i: slot_t do
          set_valid[i] := fill.written[i] & (!VALID_NEEDS_CLEAR_CONSUMED | !consumed[i]);
        end;
        finished := true;
      else
        for s: sram_t do
          for half: 0..1 do
            k := s + 2 * half;
            if !fill.done[k] & consumed[k] then
              fill.done[k] := true;
            end;
          end;
          if !read[s] & (busy / (s + 1)) % 2 = 0 then
            for half: 0..1 do
              k := s + 2 * half;
              if !fill.done[k] & !read[s] then
                words[k] := 4 * fill.line + k;
                fill.done[k] := true;
                fill.written[k] := true;
                read[s] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- slot flops
    for i: slot_t do
      if CLAIM_WINS_OVER_FILL then
        valid[i] := (valid[i] | set_valid[i]) & !clear_valid[i];
      else
        valid[i] := (valid[i] & !clear_valid[i]) | set_valid[i];
      end;
      if !valid[i] & !(fill.valid & !fill.failed & !finished & fill.written[i]) then
        undefine words[i];
      end;
      consumed[i] := consumed[i] | set_consumed[i];
    end;
    -- a claim that moves C out of the line wins over a failed line in the same cycle
    hold := !clear_hold & (hold | set_hold);
    if finished then
      pending := false;
      requested := false;
      undefine requested_line;
      undefine fill;
      fill.valid := false;
    end;
    if ask then
      pending := true;
      requested := true;
      requested_line := line_of(b4.after.c);
      for i: slot_t do
        consumed[i] := i < b4.after.c % 4;
      end;
    end;

    -- progress counters
    if entries > 0 & !issuable() then
      if waited < 4 then
        waited := waited + 1;
      end;
    else
      waited := 0;
    end;

    -- B1 to B4. The 1R1W cursor SRAM returns the word from before the write
    -- of this cycle, which comes from the cursor register in B4.
    clear_group(group);
    if issue then
      pick(group);
      group.read := cursor_sram[group.queue];
    end;
    if b3.valid then
      update(b3);
    end;
    if b2.valid then
      settle(b2);
    end;
    if b4.valid then
      cursor_sram[b4.queue] := b4.after;
    end;
    b5 := b4;
    b4 := b3;
    b3 := b2;
    b2 := group;

    -- Keep only what the next cycle reads: B3 reads its own cursors, or the
    -- register in B4 with its kind and change of A, B2 reads B4 or B5, and the
    -- slot check reads the decisions of a queue 0 claim group in B4.
    if b3.valid then
      if b3.bypass then
        undefine b3.before;
      end;
    end;
    if b4.valid then
      undefine b4.count;
      undefine b4.value;
      undefine b4.expected_old;
      undefine b4.expected_granted;
      undefine b4.bypass;
      undefine b4.start;
      if !(b3.valid & b3.bypass) then
        undefine b4.change;
      end;
      if (!SLOTS | b4.queue = 1) & !(b3.valid & b3.bypass) then
        undefine b4.op;
      end;
      if isundefined(b4.op) | b4.op != CLAIM then
        undefine b4.size;
        undefine b4.before;
        undefine b4.old;
        undefine b4.granted;
      end;
    end;
    if b5.valid & b2.valid & BYPASS_B5 & b5.queue = b2.queue & !(b4.valid & b4.queue = b2.queue) then
      group := b5;
      clear_group(b5);
      b5.valid := true;
      b5.queue := group.queue;
      b5.after := group.after;
    else
      clear_group(b5);
    end;

    -- window insert
    if input != 0 then
      -- the reference decides every request in the order it arrives
      request_kind(input, entry);
      if entry.op = CURSOR_WRITE then
        write_c(entry.value, reference[entry.queue], entry.expected_old, entry.expected_granted);
      else
        avail := available(reference[entry.queue]);
        apply(entry.op, entry.count, avail, reference[entry.queue], entry.expected_old, entry.expected_granted);
      end;
      window[entries] := entry;
      entries := entries + 1;
    end;

    -- a completion arrives on the fill bus
    if arrival != 0 then
      fill.valid := true;
      fill.failed := arrival = 2;
      if arrival = 1 then
        fill.line := requested_line;
        for i: slot_t do
          fill.done[i] := false;
          fill.written[i] := false;
        end;
      end;
    end;

    normalize();
  end;
end;

-- properties

invariant "the cursor SRAM matches the reference when nothing is in flight"
  forall q: queue_t do
    (b2.valid & b2.queue = q) | (b3.valid & b3.queue = q) | (b4.valid & b4.queue = q)
    | (exists i: 0..WINDOW-1 do i < entries & window[i].queue = q end)
    | cursor_sram[q] = reference[q]
  end;

invariant "available entries stay within the depth"
  forall q: queue_t do available(reference[q]) <= DEPTH end;

invariant "a line is pending exactly while it is requested"
  pending = requested;

-- Any stall that could repeat for ever breaks this bound. The window waits only
-- around a cursor write, and never for A.
invariant "the window waits at most one cycle for the cursor loop"
  waited <= 1;

-- the group in B3 asks for more than its cursors leave, and they leave some
function asks_past_p(): boolean;
var
  x: cursors_t;
  total: 0..2*GROUP;
begin
  if !b3.valid | b3.op != CLAIM then
    return false;
  end;
  if b3.bypass then
    x := b4.after;
  else
    x := b3.before;
  end;
  total := 0;
  for i: position_t do
    if i < b3.size then
      total := total + b3.count[i];
    end;
  end;
  return available(x) >= 1 & total > available(x);
end;

function staging(i: position_t): boolean;
begin
  return b4.valid & b4.queue = 0 & b4.op = CLAIM & i < b4.size & b4.granted[i] >= 1 & valid[b4.old[i] % 4];
end;

function has_kind(input: input_t): boolean;
begin
  return ((KINDS >> (input - 1)) & 1) = 1;
end;

cover "a merged group of the window's size"
  b3.valid & b3.size = GROUP;

cover "a claim group asks for more than A with A above zero"
  asks_past_p();

cover "B2 takes the cursors from B4"
  b2.valid & b4.valid & b4.queue = b2.queue;

cover "B2 takes the cursors from B5"
  b2.valid & b5.valid;

cover "a claim group behind its own queue asks for more than A"
  b3.valid & b3.bypass & asks_past_p();

cover "a claim group behind its own queue follows a publish"
  b3.valid & b3.bypass & b3.op = CLAIM & b4.op = PUBLISH;

cover "a publish behind its own queue"
  b3.valid & b3.bypass & b3.op = PUBLISH;

cover "a publish behind its own queue does not fit"
  b3.valid & b3.bypass & b3.op = PUBLISH & available(b4.after) + b3.count[0] > DEPTH;

cover "three groups of one queue in a row"
  b2.valid & b3.valid & b3.bypass & b2.queue = b3.queue;

cover "a cursor write waits for B2 to empty"
  !has_kind(7) | entries > 0 & window[0].op = CURSOR_WRITE & b2.valid;

cover "the window waits behind a cursor write"
  !has_kind(7) | entries > 0 & b2.valid & b2.op = CURSOR_WRITE;

cover "a claim in B4 finds its slot valid"
  !SLOTS | exists i: position_t do staging(i) end;

cover "two claims of a group find their slots valid in one descriptor SRAM"
  !SLOTS | exists i: position_t do exists j: position_t do
             i < j & staging(i) & staging(j) & b4.old[i] % 2 = b4.old[j] % 2
           end end;

cover "a line completes while a claim is in B4"
  !SLOTS | fill.valid & !fill.failed & (forall i: slot_t do fill.done[i] end)
           & b4.valid & b4.queue = 0 & b4.op = CLAIM;

cover "a line is written over more than one cycle"
  !SLOTS | fill.valid & !fill.failed & (exists i: slot_t do fill.done[i] end)
           & exists i: slot_t do !fill.done[i] end;
