-- Aracari-WQU claims, publishes and descriptor refill: one bank and the refill engine as messages

const
  QUEUES: 1;
  PORTS: 2;
  DEPTH: 4;
  CURSORS: 32;
  LINES: CURSORS / 4;
  STALE: CURSORS;
  IDS: 2;
  CREDITS: 2;
  PORT_REQUESTS: 2;
  LINE_REQUESTS: 1;
  RESPONSES: 2;
  -- a claim past P: refused whole in a0, granted what is left in b0
  REVISION_B0: false;

  -- parts of the model that each run switches on
  ORDER_PATH: false;
  REFILL: true;
  RING_QUEUES: 1;
  PLAIN_FROM: QUEUES;
  RESETS: 1;
  NORMALIZE: true;

  -- readings of the plan; false is the reading that failed
  PENDING_CLEARS_ON_WRITE: true;
  LANE_HOLD_COVERS_TOP: true;
  EVERY_COMPLETION_RETURNS_CREDIT: true;
  RESTART_RIDES_ON_REQUEST: true;
  HOLD_NEEDS_UNCONSUMED: true;

type
  queue_t: 0..QUEUES-1;
  port_t: 0..PORTS-1;
  cursor_t: 0..CURSORS-1;
  line_t: 0..LINES-1;
  slot_t: 0..3;
  id_t: 0..IDS-1;
  lane_t: 0..1;
  tag_t: 0..PORT_REQUESTS-1;
  count_t: 1..2;
  descriptor_t: 0..STALE;

  fill_status_t: enum { LINE, AXI_ERROR, DROPPED };
  read_state_t: enum { FREE, READING, RETURNED };

  line_data_t: array[slot_t] of descriptor_t;

  response_t: record
    port: port_t;
    queue: queue_t;
    tag: tag_t;
  end;

  issued_t: record
    queue: queue_t;
    tag: tag_t;
  end;

  port_state_t: record
    outstanding: 0..PORT_REQUESTS;
    issued: array[tag_t] of issued_t;
  end;

  queue_state_t: record
    p: cursor_t;
    c: cursor_t;
    valid: array[slot_t] of boolean;
    data: line_data_t;
    pending: boolean;
    consumed: array[slot_t] of boolean;
    hold: boolean;
    restart: boolean;
  end;

  -- older is no part of the request. It marks a request made before the
  -- latest cursor write of its queue.
  line_request_t: record
    queue: queue_t;
    line: line_t;
    restart: boolean;
    older: boolean;
  end;

  fill_t: record
    queue: queue_t;
    status: fill_status_t;
    data: line_data_t;
  end;

  read_t: record
    state: read_state_t;
    queue: queue_t;
    failed: boolean;
    data: line_data_t;
  end;

  -- older marks a fetch cursor set by a request from before the latest
  -- cursor write of its queue
  fetch_t: record
    valid: boolean;
    line: line_t;
    older: boolean;
  end;

var
  -- bank
  queues: array[queue_t] of queue_state_t;
  line_requests: 0..LINE_REQUESTS;
  line_request_queue: array[0..LINE_REQUESTS-1] of line_request_t;
  fills: 0..CREDITS;
  fill_buffer: array[0..CREDITS-1] of fill_t;
  responses: 0..RESPONSES;
  response_buffer: array[0..RESPONSES-1] of response_t;
  lane: array[lane_t] of response_t;
  top: array[lane_t] of response_t;

  -- refill engine
  fetch: array[queue_t] of fetch_t;
  reads: array[id_t] of read_t;
  dropped: boolean;
  dropped_queue: queue_t;
  credits: 0..CREDITS;

  -- ring station
  ring_bank: boolean;
  ring_refill: boolean;
  ring_queue: queue_t;
  ring_cursor: cursor_t;
  ring_producer: cursor_t;

  -- ports and software
  ports: array[port_t] of port_state_t;
  memory: array[queue_t] of line_data_t;
  unread: array[queue_t] of array[slot_t] of boolean;
  published: array[queue_t] of array[cursor_t] of boolean;
  resets_left: 0..RESETS;

-- helpers

function line_of(x: cursor_t): line_t;
begin
  return x / 4;
end;

function available(q: queue_t): 0..CURSORS-1;
begin
  return (queues[q].p + CURSORS - queues[q].c) % CURSORS;
end;

function ring_busy(q: queue_t): boolean;
begin
  return (ring_bank | ring_refill) & ring_queue = q;
end;

function port_uses(q: queue_t): boolean;
begin
  return exists p: port_t do
           exists t: tag_t do t < ports[p].outstanding & ports[p].issued[t].queue = q end
         end;
end;

function quiescent(): boolean;
begin
  return responses = 0 & line_requests = 0 & fills = 0
       & credits = CREDITS & !dropped & !ring_bank & !ring_refill
       & isundefined(lane[0].port) & isundefined(lane[1].port)
       & isundefined(top[0].port) & isundefined(top[1].port)
       & (forall q: queue_t do !queues[q].pending end)
       & (forall e: id_t do reads[e].state = FREE end)
       & (forall p: port_t do ports[p].outstanding = 0 end);
end;

procedure clear_slots(q: queue_t);
begin
  for k: slot_t do
    queues[q].valid[k] := false;
    undefine queues[q].data[k];
  end;
end;

-- Queues behave the same when every cursor of one queue moves by whole lines,
-- so each queue is shifted until C is in line 0. Traces of the original
-- cursors come out with NORMALIZE off.

procedure shift_line(var data: line_data_t; shift: cursor_t);
begin
  for k: slot_t do
    if !isundefined(data[k]) then
      if data[k] != STALE then
        data[k] := (data[k] + CURSORS - shift) % CURSORS;
      end;
    end;
  end;
end;

procedure normalize(q: queue_t);
var
  lines: line_t;
  shift: cursor_t;
  moved: array[cursor_t] of boolean;
begin
  lines := line_of(queues[q].c);
  shift := 4 * lines;
  if NORMALIZE & shift != 0 then
    alias s: queues[q] do
      s.p := (s.p + CURSORS - shift) % CURSORS;
      s.c := (s.c + CURSORS - shift) % CURSORS;
      shift_line(s.data, shift);
    end;
    if fetch[q].valid then
      fetch[q].line := (fetch[q].line + LINES - lines) % LINES;
    end;
    for i: 0..LINE_REQUESTS-1 do
      if i < line_requests then
        if line_request_queue[i].queue = q then
          line_request_queue[i].line := (line_request_queue[i].line + LINES - lines) % LINES;
        end;
      end;
    end;
    for e: id_t do
      if reads[e].state != FREE then
        if reads[e].queue = q then
          shift_line(reads[e].data, shift);
        end;
      end;
    end;
    for i: 0..CREDITS-1 do
      if i < fills then
        if fill_buffer[i].queue = q then
          shift_line(fill_buffer[i].data, shift);
        end;
      end;
    end;
    if ring_bank & ring_queue = q then
      ring_cursor := (ring_cursor + CURSORS - shift) % CURSORS;
      ring_producer := (ring_producer + CURSORS - shift) % CURSORS;
    end;
    shift_line(memory[q], shift);
    for i: cursor_t do
      moved[i] := published[q][(i + shift) % CURSORS];
    end;
    for i: cursor_t do
      published[q][i] := moved[i];
    end;
  end;
end;

-- When software starts a queue afresh, every descriptor of the old epoch, in
-- memory or on its way to the bank, differs from the one that software will
-- publish for its index, so all of them become STALE.

procedure stale_line(var data: line_data_t);
begin
  for k: slot_t do
    if !isundefined(data[k]) then
      data[k] := STALE;
    end;
  end;
end;

procedure restart_software(q: queue_t);
begin
  stale_line(memory[q]);
  for e: id_t do
    if reads[e].state != FREE then
      if reads[e].queue = q then
        stale_line(reads[e].data);
      end;
    end;
  end;
  for i: 0..CREDITS-1 do
    if i < fills then
      if fill_buffer[i].queue = q then
        stale_line(fill_buffer[i].data);
      end;
    end;
  end;
  for k: slot_t do
    unread[q][k] := false;
  end;
  for i: cursor_t do
    published[q][i] := false;
  end;
end;

-- A consumed bit stays set until the line of the pending request is written,
-- so the descriptors of consumed slots in a line on its way are never used.
-- They become STALE, which can only make a wrong use show up sooner.
procedure forget_consumed(q: queue_t);
begin
  for k: slot_t do
    if queues[q].consumed[k] then
      for e: id_t do
        if reads[e].state != FREE then
          if reads[e].queue = q & !isundefined(reads[e].data[k]) then
            reads[e].data[k] := STALE;
          end;
        end;
      end;
      for i: 0..CREDITS-1 do
        if i < fills then
          if fill_buffer[i].queue = q & !isundefined(fill_buffer[i].data[k]) then
            fill_buffer[i].data[k] := STALE;
          end;
        end;
      end;
    end;
  end;
end;

-- responses

procedure issue(p: port_t; q: queue_t);
var
  t: tag_t;
begin
  if ORDER_PATH then
    t := 0;
    while exists i: tag_t do i < ports[p].outstanding & ports[p].issued[i].tag = t end do
      t := t + 1;
    end;
    ports[p].issued[ports[p].outstanding].queue := q;
    ports[p].issued[ports[p].outstanding].tag := t;
    ports[p].outstanding := ports[p].outstanding + 1;
    assert responses < RESPONSES "response buffer overflow";
    response_buffer[responses].port := p;
    response_buffer[responses].queue := q;
    response_buffer[responses].tag := t;
    responses := responses + 1;
  end;
end;

-- cursor update in the bank

procedure decide_claim(p: port_t; q: queue_t; n: count_t; var sram_read: array[0..1] of boolean);
var
  granted: 0..DEPTH;
  old: cursor_t;
  index: cursor_t;
  k: slot_t;
begin
  alias s: queues[q] do
    old := s.c;
    if n <= available(q) then
      granted := n;
    elsif REVISION_B0 then
      granted := available(q);
    else
      granted := 0;
    end;

    -- staging looks at the slots before this claim
    k := old % 4;
    if granted >= 1 & s.valid[k] & !sram_read[k % 2] then
      assert s.data[k] = old "staged descriptor is not the one published";
      sram_read[k % 2] := true;
    end;

    for j: 0..DEPTH-1 do
      if j < granted then
        index := (old + j) % CURSORS;
        assert published[q][index] "index granted twice or never published";
        published[q][index] := false;
        unread[q][index % 4] := false;
        s.valid[index % 4] := false;
        undefine s.data[index % 4];
        if s.pending then
          s.consumed[index % 4] := true;
        end;
      end;
    end;

    s.c := (old + granted) % CURSORS;
    if line_of(s.c) != line_of(old) then
      s.hold := false;
    end;
  end;
  issue(p, q);
end;

procedure decide_publish(p: port_t; q: queue_t; n: count_t);
var
  index: cursor_t;
begin
  alias s: queues[q] do
    if available(q) + n <= DEPTH then
      for j: 0..1 do
        if j < n then
          index := (s.p + j) % CURSORS;
          assert !published[q][index] "index published twice";
          published[q][index] := true;
          memory[q][index % 4] := index;
          unread[q][index % 4] := true;
        end;
      end;
      s.p := (s.p + n) % CURSORS;
    end;
  end;
  issue(p, q);
end;

function wants_line(q: queue_t): boolean;
begin
  alias s: queues[q] do
    return (forall k: slot_t do !s.valid[k] end) & !s.pending & !s.hold
         & (s.p + CURSORS - 4 * line_of(s.c)) % CURSORS >= 4;
  end;
end;

-- A full request queue asks nothing now, and the next update tries again.
procedure ask_for_line(q: queue_t);
begin
  alias s: queues[q] do
    if REFILL & wants_line(q) then
      if line_requests < LINE_REQUESTS then
        line_request_queue[line_requests].queue := q;
        line_request_queue[line_requests].line := line_of(s.c);
        line_request_queue[line_requests].restart := s.restart;
        line_request_queue[line_requests].older := false;
        line_requests := line_requests + 1;
        s.pending := true;
        s.restart := false;
        for k: slot_t do
          s.consumed[k] := k < s.c % 4;
        end;
      end;
    end;
  end;
end;

-- core reset

procedure reset_block();
begin
  for q: queue_t do
    queues[q].p := 0;
    queues[q].c := 0;
    clear_slots(q);
    queues[q].pending := false;
    for k: slot_t do
      queues[q].consumed[k] := false;
    end;
    queues[q].hold := false;
    queues[q].restart := false;
    fetch[q].valid := false;
    undefine fetch[q].line;
    fetch[q].older := false;
  end;
  line_requests := 0;
  undefine line_request_queue;
  fills := 0;
  undefine fill_buffer;
  responses := 0;
  undefine response_buffer;
  undefine lane;
  undefine top;
  for e: id_t do
    reads[e].state := FREE;
    undefine reads[e].queue;
    undefine reads[e].failed;
    undefine reads[e].data;
  end;
  dropped := false;
  undefine dropped_queue;
  credits := CREDITS;
  ring_bank := false;
  ring_refill := false;
  undefine ring_queue;
  undefine ring_cursor;
  undefine ring_producer;
  for p: port_t do
    ports[p].outstanding := 0;
    undefine ports[p].issued;
  end;
end;

-- Memory starts stale, so a reset returns exactly to the start state.
startstate "configured queues, idle block"
begin
  reset_block();
  for q: queue_t do
    for k: slot_t do
      memory[q][k] := STALE;
    end;
    restart_software(q);
  end;
  resets_left := RESETS;
end;

-- software and ports

-- Without the response path the two ports are alike, and port 0 stands for both.
function port_free(p: port_t; requests: 1..2): boolean;
begin
  return ORDER_PATH & ports[p].outstanding < PORT_REQUESTS & responses + requests <= RESPONSES
       | !ORDER_PATH & p = 0;
end;

-- Queues from PLAIN_FROM on take only claims of one entry and publishes of two.
ruleset p: port_t; q: queue_t; n: count_t do
  rule "port claims"
    port_free(p, 1) & !ring_busy(q) & (q < PLAIN_FROM | n = 1)
  ==>
  var
    sram_read: array[0..1] of boolean;
  begin
    sram_read[0] := false;
    sram_read[1] := false;
    decide_claim(p, q, n, sram_read);
    ask_for_line(q);
    forget_consumed(q);
    normalize(q);
  end;

  -- The producer writes the n descriptors just before it publishes them, into
  -- entries that their consumers have read. A write any earlier could only
  -- put a newer descriptor into a slot that is already consumed.
  rule "port publishes"
    port_free(p, 1) & !ring_busy(q) & (q < PLAIN_FROM | n = 2)
    & forall j: count_t do j > n | !unread[q][(queues[q].p + j - 1) % 4] end
  ==>
  begin
    decide_publish(p, q, n);
    ask_for_line(q);
  end;
end;

-- a group of two claims, the one from port p the older
ruleset p: port_t; q: queue_t; first: count_t; second: count_t do
  rule "bank merges two claims"
    port_free(p, 2) & (!ORDER_PATH | port_free(1 - p, 2)) & !ring_busy(q) & q < PLAIN_FROM
  ==>
  var
    sram_read: array[0..1] of boolean;
  begin
    sram_read[0] := false;
    sram_read[1] := false;
    decide_claim(p, q, first, sram_read);
    decide_claim(1 - p, q, second, sram_read);
    ask_for_line(q);
    forget_consumed(q);
    normalize(q);
  end;
end;

-- bank: fill buffer and ring writes

rule "bank writes the oldest completion"
  fills > 0
==>
var
  f_status: fill_status_t;
begin
  f_status := fill_buffer[0].status;
  alias f: fill_buffer[0]; s: queues[fill_buffer[0].queue] do
    if PENDING_CLEARS_ON_WRITE then
      assert s.pending "completion without a line request";
      s.pending := false;
    end;
    if f.status = LINE then
      for k: slot_t do
        if !s.consumed[k] then
          s.data[k] := f.data[k];
          s.valid[k] := true;
        end;
      end;
    elsif !HOLD_NEEDS_UNCONSUMED | exists k: slot_t do !s.consumed[k] end then
      s.hold := true;
    end;
  end;
  for i: 0..CREDITS-2 do
    fill_buffer[i] := fill_buffer[i + 1];
  end;
  undefine fill_buffer[CREDITS - 1];
  fills := fills - 1;
  if EVERY_COMPLETION_RETURNS_CREDIT | f_status = LINE then
    assert credits < CREDITS "credit overflow";
    credits := credits + 1;
  end;
end;

rule "ring cursor write reaches the bank"
  ring_bank
==>
var
  q: queue_t;
begin
  q := ring_queue;
  alias s: queues[q] do
    s.p := ring_producer;
    s.c := ring_cursor;
    clear_slots(q);
    for k: slot_t do
      s.consumed[k] := true;
    end;
    s.hold := false;
    if RESTART_RIDES_ON_REQUEST then
      s.restart := true;
    end;
  end;

  -- ghost marks for the order check
  for i: 0..LINE_REQUESTS-1 do
    if i < line_requests then
      if line_request_queue[i].queue = q then
        line_request_queue[i].older := true;
      end;
    end;
  end;
  if fetch[q].valid then
    fetch[q].older := true;
  end;

  ring_bank := false;
  undefine ring_cursor;
  undefine ring_producer;
  if !ring_refill then
    undefine ring_queue;
  end;
  ask_for_line(q);
  forget_consumed(q);
  normalize(q);
end;

-- bank: response buffer and the two output lanes

ruleset j: lane_t do
  rule "bank moves the oldest response into a lane"
    responses > 0 & isundefined(lane[j].port)
    & (isundefined(lane[1 - j].port) | lane[1 - j].port != response_buffer[0].port)
    & (!LANE_HOLD_COVERS_TOP | isundefined(top[1 - j].port) | top[1 - j].port != response_buffer[0].port)
  ==>
  begin
    lane[j] := response_buffer[0];
    for i: 0..RESPONSES-2 do
      response_buffer[i] := response_buffer[i + 1];
    end;
    undefine response_buffer[RESPONSES - 1];
    responses := responses - 1;
  end;

  rule "top takes a lane into its buffer"
    !isundefined(lane[j].port) & isundefined(top[j].port)
  ==>
  begin
    top[j] := lane[j];
    undefine lane[j];
  end;

  rule "top presents a response to its port"
    !isundefined(top[j].port)
  ==>
  var
    position: tag_t;
  begin
    alias r: top[j]; o: ports[top[j].port] do
      assert o.outstanding > 0 "response without a request";
      position := 0;
      while o.issued[position].tag != r.tag do
        assert position + 1 < o.outstanding "response with an unknown tag";
        position := position + 1;
      end;
      assert o.issued[position].queue = r.queue "response for the wrong queue";
      for i: tag_t do
        if i < position then
          assert o.issued[i].queue != r.queue "responses of one queue out of order";
        end;
      end;
      for i: tag_t do
        if i >= position & i + 1 < o.outstanding then
          o.issued[i] := o.issued[i + 1];
        end;
      end;
      undefine o.issued[o.outstanding - 1];
      o.outstanding := o.outstanding - 1;
    end;
    undefine top[j];
  end;
end;

-- refill engine

-- the line difference is negative modulo the line count
function below_fetch(r: line_request_t): boolean;
begin
  return fetch[r.queue].valid & (r.line + LINES - fetch[r.queue].line) % LINES >= LINES / 2;
end;

-- A request made after a cursor write must never be dropped by a fetch cursor
-- that a request from before the write set, or the line of the written C stays
-- unstaged until C leaves it.
rule "refill drops a line request"
  line_requests > 0 & !dropped & !line_request_queue[0].restart & below_fetch(line_request_queue[0])
==>
begin
  assert line_request_queue[0].older | !fetch[line_request_queue[0].queue].older
    "a line request is dropped by a fetch cursor from before a cursor write";
  dropped := true;
  dropped_queue := line_request_queue[0].queue;
  line_requests := line_requests - 1;
  undefine line_request_queue[0];
end;

rule "refill issues a read"
  line_requests > 0 & (line_request_queue[0].restart | !below_fetch(line_request_queue[0]))
  & exists i: id_t do reads[i].state = FREE end
==>
var
  q: queue_t;
  e: id_t;
begin
  q := line_request_queue[0].queue;
  e := 0;
  while reads[e].state != FREE do
    e := e + 1;
  end;
  fetch[q].valid := true;
  fetch[q].line := (line_request_queue[0].line + 1) % LINES;
  fetch[q].older := line_request_queue[0].older;
  -- The slave reads memory as the read is issued, the most adverse point,
  -- because a later read could only find newer descriptors.
  reads[e].state := READING;
  reads[e].queue := q;
  reads[e].data := memory[q];
  forget_consumed(q);
  line_requests := line_requests - 1;
  undefine line_request_queue[0];
end;

ruleset e: id_t; failed: boolean do
  rule "AXI read response"
    reads[e].state = READING
  ==>
  begin
    reads[e].state := RETURNED;
    reads[e].failed := failed;
    if failed then
      undefine reads[e].data;
    end;
  end;
end;

-- A completion enters the fill buffer as it leaves the refill engine. The
-- register stages of the fill bus only delay it.
procedure send_fill(q: queue_t; status: fill_status_t);
begin
  assert fills < CREDITS "fill buffer overflow";
  assert queues[q].pending "completion without a line request";
  if !PENDING_CLEARS_ON_WRITE then
    queues[q].pending := false;
  end;
  fill_buffer[fills].queue := q;
  fill_buffer[fills].status := status;
  fills := fills + 1;
  credits := credits - 1;
end;

ruleset e: id_t do
  rule "refill sends a read completion"
    reads[e].state = RETURNED & credits > 0
  ==>
  begin
    if reads[e].failed then
      send_fill(reads[e].queue, AXI_ERROR);
    else
      fill_buffer[fills].data := reads[e].data;
      send_fill(reads[e].queue, LINE);
    end;
    reads[e].state := FREE;
    undefine reads[e].queue;
    undefine reads[e].failed;
    undefine reads[e].data;
  end;
end;

rule "refill sends a dropped completion"
  dropped & credits > 0
==>
begin
  send_fill(dropped_queue, DROPPED);
  dropped := false;
  undefine dropped_queue;
end;

-- the invalidation of the reading that failed, sent apart from the line requests
rule "ring invalidation reaches the refill engine"
  ring_refill
==>
begin
  fetch[ring_queue].valid := false;
  undefine fetch[ring_queue].line;
  fetch[ring_queue].older := false;
  ring_refill := false;
  if !ring_bank then
    undefine ring_queue;
  end;
end;

-- ring: software restarts a queue that has no request in flight, with C at x
-- and P either at x or DEPTH entries on. The entries in between are written
-- and published first, so a write of the second kind asks for the line of x.

ruleset q: queue_t; x: cursor_t; full: boolean do
  rule "ring writes both cursors of a queue"
    q < RING_QUEUES & !ring_bank & !ring_refill & (!ORDER_PATH | !port_uses(q))
  ==>
  var
    index: cursor_t;
  begin
    restart_software(q);
    for j: 0..DEPTH-1 do
      if full then
        index := (x + j) % CURSORS;
        published[q][index] := true;
        memory[q][index % 4] := index;
        unread[q][index % 4] := true;
      end;
    end;
    ring_bank := true;
    ring_refill := !RESTART_RIDES_ON_REQUEST;
    ring_queue := q;
    ring_cursor := x;
    ring_producer := x;
    if full then
      ring_producer := (x + DEPTH) % CURSORS;
    end;
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  reset_block();
  for q: queue_t do
    restart_software(q);
  end;
  resets_left := resets_left - 1;
end;

-- properties

invariant "credits are conserved"
  !EVERY_COMPLETION_RETURNS_CREDIT | credits + fills = CREDITS;

invariant "available entries stay within the depth"
  forall q: queue_t do available(q) <= DEPTH end;

invariant "a valid slot holds its own index in the line of C"
  forall q: queue_t do
    (ring_bank & ring_queue = q)
    | forall k: slot_t do
        queues[q].valid[k] ->
          (k >= queues[q].c % 4 & queues[q].data[k] = 4 * line_of(queues[q].c) + k)
      end
  end;

-- A failed read leaves C in its line exactly while the slot of C is
-- unconsumed. A hold of any other line keeps the bank from asking for the line
-- that C is in now.
invariant "a hold stands only for the line of C"
  forall q: queue_t do queues[q].hold -> !queues[q].consumed[queues[q].c % 4] end;

ruleset q: queue_t do
  liveness "fill pending can always clear" !queues[q].pending;
end;

liveness "the block can always return to quiescence" quiescent();

-- Each cover names the part of the model that reaches it, so that a run
-- without that part counts it as met.

function in_fill_buffer(status: fill_status_t): boolean;
begin
  return exists i: 0..CREDITS-1 do i < fills & fill_buffer[i].status = status end;
end;

cover "a claim can be staged"
  !REFILL | exists q: queue_t do queues[q].valid[queues[q].c % 4] end;

cover "two claims of a group can need one descriptor SRAM"
  !REFILL | exists q: queue_t do
              queues[q].c % 4 < 2 & queues[q].valid[queues[q].c % 4] & queues[q].valid[queues[q].c % 4 + 2]
            end;

cover "a line arrives with some slots consumed"
  !REFILL | exists i: 0..CREDITS-1 do
              i < fills & fill_buffer[i].status = LINE
              & (exists k: slot_t do queues[fill_buffer[i].queue].consumed[k] end)
              & (exists k: slot_t do !queues[fill_buffer[i].queue].consumed[k] end)
            end;

cover "an AXI error completion"
  !REFILL | in_fill_buffer(AXI_ERROR);

-- With the restart bit a request is dropped only when C has run half the
-- cursor range past the fetch cursor while a request of its queue was in
-- flight, which only the model's small cursors make short. It stays as a
-- cover of the drop path.
cover "a dropped completion"
  !REFILL | RING_QUEUES = 0 | in_fill_buffer(DROPPED);

cover "a cursor write while the line request of its queue waits"
  !REFILL | RING_QUEUES = 0
  | ring_bank & exists i: 0..LINE_REQUESTS-1 do i < line_requests & line_request_queue[i].queue = ring_queue end;

cover "a cursor write while a read of its queue is outstanding"
  !REFILL | RING_QUEUES = 0
  | ring_bank & exists e: id_t do reads[e].state != FREE & reads[e].queue = ring_queue end;

cover "a restart request that the fetch cursor would drop"
  !REFILL | RING_QUEUES = 0 | !RESTART_RIDES_ON_REQUEST
  | exists i: 0..LINE_REQUESTS-1 do
      i < line_requests & line_request_queue[i].restart & below_fetch(line_request_queue[i])
    end;

cover "every AXI ID in use"
  !REFILL | QUEUES < 2 | forall e: id_t do reads[e].state != FREE end;

cover "a line request waits for the request queue"
  !REFILL | QUEUES < 2 | (line_requests = LINE_REQUESTS & exists q: queue_t do wants_line(q) end);

cover "a response waits for the other lane"
  !ORDER_PATH | (responses > 0 & isundefined(lane[0].port) != isundefined(lane[1].port)
                 & exists j: lane_t do
                     !isundefined(lane[j].port) & lane[j].port = response_buffer[0].port
                   end);
