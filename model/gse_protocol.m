const
  DESCS: 4;                  -- descriptors issued in one run, dropped ones included
  WORDS: 2;                  -- words of the burst
  ENTRIES: 2;                -- gather requests waiting for a grant
  TAGS: 2;                   -- gather tags
  STAGE: 2;                  -- write staging lines
  QUEUE: 6;                  -- controller queue, every source at its limit
  RESETS: 1;                 -- core resets in one run
  VALUES: 10;                -- 0 is the initial memory, scatter elements count from 1
  SERIALS: 8;

  -- The two assumptions below are the plan's. Setting either to false gives a counterexample.
  LOCK_STAGED: true;         -- an element waits while a write of its burst is staged and not granted
  CTRL_ABANDONS: true;       -- the controller drops the engine's requests, read data and write slots in reset

type
  desc_id: 0..DESCS-1;
  desc_count: 0..DESCS;
  word_id: 0..WORDS-1;
  value_t: 0..VALUES-1;
  tag_id: 0..TAGS-1;
  entry_id: 0..ENTRIES-1;
  stage_id: 0..STAGE-1;
  stage_count: 0..STAGE;
  queue_id: 0..QUEUE-1;
  queue_count: 0..QUEUE;
  serial_t: 0..SERIALS-1;
  line_count: 0..4;
  line_t: array [word_id] of value_t;
  flags_t: array [word_id] of boolean;

  kind_t: enum { GATHER, GATHER_IX, SCATTER, SCATTER_IX };
  desc_state_t: enum { D_QUEUED, D_RUN, D_DONE };

  desc_t: record
    state: desc_state_t;
    kind: kind_t;
    elements: 1..2;
    word: array [0..1] of word_id;
    value: array [0..1] of value_t;
    expect: line_t;          -- memory that a gather or an index fetch must read
    arrived: boolean;        -- gather data returned
    at_end: boolean;         -- scatter: last element taken, flush started
    lines: line_count;       -- scatter: lines not yet written on mc_wr
  end;

  entry_t: record
    valid: boolean;
    desc: desc_id;
  end;

  tag_t: record
    busy: boolean;
    desc: desc_id;
  end;

  index_state_t: enum { IX_IDLE, IX_WANT, IX_OUT, IX_DONE };
  index_t: record
    state: index_state_t;
    desc: desc_id;
  end;

  wcb_state_t: enum { L_EMPTY, L_OPEN, L_RMW_WANT, L_RMW_OUT, L_MERGED };
  wcb_t: record
    state: wcb_state_t;
    enable: flags_t;
    data: line_t;
    desc: desc_id;
  end;

  staged_t: record
    granted: boolean;
    from_rmw: boolean;
    data: line_t;
    desc: desc_id;
    serial: serial_t;
  end;

  request_kind_t: enum { Q_GATHER, Q_INDEX, Q_MERGE, Q_WRITE };
  request_t: record
    kind: request_kind_t;
    tag: tag_id;
    served: boolean;
    has_data: boolean;
    data: line_t;
    serial: serial_t;
  end;

var
  issued: desc_count;
  resets: 0..RESETS;
  next_value: value_t;
  next_serial: serial_t;
  arch: line_t;              -- memory in program order
  dram: line_t;
  desc: array [desc_id] of desc_t;
  ag_busy: boolean;
  ag_desc: desc_id;
  ag_pos: 0..2;
  entry: array [entry_id] of entry_t;
  tag: array [tag_id] of tag_t;
  ix: index_t;
  line: wcb_t;
  stage: array [stage_id] of staged_t;
  staged: stage_count;
  queue: array [queue_id] of request_t;
  queued: queue_count;

-- HELPERS

function is_gather(k: kind_t): boolean;
begin
  return k = GATHER | k = GATHER_IX;
end;

function is_indexed(k: kind_t): boolean;
begin
  return k = GATHER_IX | k = SCATTER_IX;
end;

function running_scatter_before(d: desc_id): boolean;
begin
  return exists e: desc_id do e < d & e < issued & desc[e].state = D_RUN & !is_gather(desc[e].kind) endexists;
end;

function running_gather_before(d: desc_id): boolean;
begin
  return exists e: desc_id do e < d & e < issued & desc[e].state = D_RUN & is_gather(desc[e].kind) endexists;
end;

function flushed(d: desc_id): boolean;
begin
  return desc[d].at_end & !(line.state != L_EMPTY & line.desc = d);
end;

function earlier_scatters_flushed(d: desc_id): boolean;
begin
  return forall e: desc_id do
    (e < d & e < issued & desc[e].state = D_RUN & !is_gather(desc[e].kind)) -> flushed(e)
  endforall;
end;

-- An element waits while its burst is being merged from DRAM, or while a write of the burst is
-- staged and not granted. The contract locks only the second case for lines that came from a
-- read-merge-rewrite.
function burst_locked(): boolean;
begin
  return line.state = L_RMW_WANT | line.state = L_RMW_OUT | line.state = L_MERGED |
    exists s: stage_id do s < staged & !stage[s].granted & (LOCK_STAGED | stage[s].from_rmw) endexists;
end;

function first_ungranted(): stage_count;
begin
  for s: stage_id do
    if s < staged & !stage[s].granted then
      return s;
    endif;
  endfor;
  return STAGE;
end;

function free_tag(): 0..TAGS;
begin
  for t: tag_id do
    if !tag[t].busy then
      return t;
    endif;
  endfor;
  return TAGS;
end;

procedure push_request(k: request_kind_t);
begin
  assert queued < QUEUE "controller queue overflow";
  undefine queue[queued];
  queue[queued].kind := k;
  queue[queued].served := false;
  queue[queued].has_data := false;
  queued := queued + 1;
end;

procedure pop_request(i: queue_id);
begin
  for j: queue_id do
    if j >= i & j + 1 < queued then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure stage_line(from_rmw: boolean);
begin
  assert staged < STAGE "staging overflow";
  undefine stage[staged];
  stage[staged].granted := false;
  stage[staged].from_rmw := from_rmw;
  stage[staged].data := line.data;
  stage[staged].desc := line.desc;
  stage[staged].serial := next_serial;
  next_serial := (next_serial + 1) % SERIALS;
  staged := staged + 1;
  undefine line;
  line.state := L_EMPTY;
end;

procedure clear_engine();
begin
  for d: desc_id do
    if d < issued & desc[d].state != D_DONE then
      desc[d].state := D_DONE;
    endif;
  endfor;
  ag_busy := false;
  undefine ag_desc;
  undefine ag_pos;
  for e: entry_id do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  for t: tag_id do
    undefine tag[t];
    tag[t].busy := false;
  endfor;
  undefine ix;
  ix.state := IX_IDLE;
  undefine line;
  line.state := L_EMPTY;
  undefine stage;
  staged := 0;
end;

-- START

startstate "reset"
begin
  issued := 0;
  resets := 0;
  next_value := 1;
  next_serial := 0;
  for w: word_id do
    arch[w] := 0;
    dram[w] := 0;
  endfor;
  undefine desc;
  undefine queue;
  queued := 0;
  clear_engine();
end;

-- HOST

-- choice: 0 gather, 1 indexed gather, 2 scatter of word 0, 3 of words 0 and 1,
-- 4 of word 0 twice, 5 indexed scatter of word 0
ruleset choice: 0..5 do
  rule "host sends a descriptor"
    issued < DESCS
  ==>
  var d: desc_id;
  begin
    d := issued;
    undefine desc[d];
    desc[d].state := D_QUEUED;
    desc[d].arrived := false;
    desc[d].at_end := false;
    desc[d].lines := 0;
    desc[d].expect := arch;
    switch choice
    case 0:
      desc[d].kind := GATHER;
      desc[d].elements := 1;
    case 1:
      desc[d].kind := GATHER_IX;
      desc[d].elements := 1;
    case 2, 5:
      desc[d].kind := choice = 2 ? SCATTER : SCATTER_IX;
      desc[d].elements := 1;
      desc[d].word[0] := 0;
    case 3:
      desc[d].kind := SCATTER;
      desc[d].elements := 2;
      desc[d].word[0] := 0;
      desc[d].word[1] := 1;
    case 4:
      desc[d].kind := SCATTER;
      desc[d].elements := 2;
      desc[d].word[0] := 0;
      desc[d].word[1] := 0;
    endswitch;
    if is_gather(desc[d].kind) then
      undefine desc[d].at_end;
      undefine desc[d].lines;
    else
      undefine desc[d].arrived;
      for k: 0..1 do
        if k < desc[d].elements then
          desc[d].value[k] := next_value;
          arch[desc[d].word[k]] := next_value;
          next_value := next_value + 1;
        endif;
      endfor;
    endif;
    if desc[d].kind = SCATTER then
      undefine desc[d].expect;
    endif;
    issued := issued + 1;
  end;
endruleset;

-- DESCRIPTOR QUEUE AND ADDRESS GENERATOR

ruleset d: desc_id do
  rule "start a descriptor"
    d < issued & desc[d].state = D_QUEUED & !ag_busy &
    !(exists e: desc_id do e < d & desc[e].state = D_QUEUED endexists) &
    (is_gather(desc[d].kind) -> !running_scatter_before(d)) &
    (!is_gather(desc[d].kind) -> !running_gather_before(d)) &
    (is_indexed(desc[d].kind) -> !running_scatter_before(d))
  ==>
  begin
    desc[d].state := D_RUN;
    ag_busy := true;
    ag_desc := d;
    ag_pos := 0;
    if is_indexed(desc[d].kind) then
      assert ix.state = IX_IDLE "index fetch busy at start";
      ix.state := IX_WANT;
      ix.desc := d;
    endif;
  end;
endruleset;

rule "gather element enters the table"
  ag_busy & is_gather(desc[ag_desc].kind) &
  (desc[ag_desc].kind = GATHER_IX -> ix.state = IX_DONE) &
  exists e: entry_id do !entry[e].valid endexists
==>
begin
  for e: entry_id do
    if !entry[e].valid & ag_busy then
      entry[e].valid := true;
      entry[e].desc := ag_desc;
      ag_busy := false;
    endif;
  endfor;
  if desc[ag_desc].kind = GATHER_IX then
    undefine ix;
    ix.state := IX_IDLE;
  endif;
  undefine ag_desc;
  undefine ag_pos;
end;

rule "scatter element enters the write-combine buffer"
  ag_busy & !is_gather(desc[ag_desc].kind) &
  (desc[ag_desc].kind = SCATTER_IX -> ix.state = IX_DONE) &
  earlier_scatters_flushed(ag_desc) &
  !burst_locked() & (line.state = L_EMPTY | line.state = L_OPEN) & staged < STAGE
==>
var d: desc_id;
var w: word_id;
begin
  d := ag_desc;
  w := desc[d].word[ag_pos];
  if line.state = L_EMPTY then
    line.state := L_OPEN;
    line.desc := d;
    for v: word_id do
      line.enable[v] := false;
    endfor;
    desc[d].lines := desc[d].lines + 1;
  endif;
  line.enable[w] := true;
  line.data[w] := desc[d].value[ag_pos];
  if forall v: word_id do line.enable[v] endforall then
    stage_line(false);
  endif;
  ag_pos := ag_pos + 1;
  if ag_pos = desc[d].elements then
    desc[d].at_end := true;
    if line.state = L_OPEN then
      line.state := L_RMW_WANT;
    endif;
    if desc[d].kind = SCATTER_IX then
      undefine ix;
      ix.state := IX_IDLE;
    endif;
    ag_busy := false;
    undefine ag_desc;
    undefine ag_pos;
  endif;
end;

-- Any partial line can be evicted early, which stands for a full buffer.
rule "partial line evicted"
  line.state = L_OPEN
==>
begin
  line.state := L_RMW_WANT;
end;

rule "merged line staged"
  line.state = L_MERGED & staged < STAGE
==>
begin
  stage_line(true);
end;

-- REQUEST PORT
-- The selector may grant any candidate in any order, which covers stolen ranks, refused grants
-- and the replacement of a request that was not granted.

ruleset e: entry_id do
  rule "grant gather read"
    entry[e].valid & free_tag() < TAGS
  ==>
  var t: tag_id;
  begin
    t := free_tag();
    tag[t].busy := true;
    tag[t].desc := entry[e].desc;
    undefine entry[e];
    entry[e].valid := false;
    push_request(Q_GATHER);
    queue[queued - 1].tag := t;
  end;
endruleset;

rule "grant index read"
  ix.state = IX_WANT
==>
begin
  ix.state := IX_OUT;
  push_request(Q_INDEX);
end;

rule "grant merge read"
  line.state = L_RMW_WANT
==>
begin
  line.state := L_RMW_OUT;
  push_request(Q_MERGE);
end;

rule "grant write"
  first_ungranted() < STAGE
==>
var s: stage_id;
begin
  s := first_ungranted();
  stage[s].granted := true;
  push_request(Q_WRITE);
  queue[queued - 1].serial := stage[s].serial;
end;

-- WRITE DATA

rule "write data taken on mc_wr"
  staged > 0 & stage[0].granted
==>
var found: boolean;
var d: desc_id;
begin
  found := false;
  for i: queue_id do
    if !found & i < queued & queue[i].kind = Q_WRITE & !queue[i].has_data then
      found := true;
      if queue[i].serial != stage[0].serial then
        error "write data out of grant order";
      endif;
      queue[i].has_data := true;
      queue[i].data := stage[0].data;
    endif;
  endfor;
  if !found then
    error "write data with no granted write";
  endif;
  d := stage[0].desc;
  desc[d].lines := desc[d].lines - 1;
  for s: stage_id do
    if s + 1 < staged then
      stage[s] := stage[s + 1];
    endif;
  endfor;
  staged := staged - 1;
  undefine stage[staged];
end;

-- CONTROLLER
-- Requests to one address keep grant order, except that two reads may pass each other.

ruleset i: queue_id do
  rule "controller serves a request"
    i < queued & !queue[i].served &
    (queue[i].kind = Q_WRITE -> queue[i].has_data) &
    !(exists j: queue_id do j < i & !queue[j].served &
        (queue[j].kind = Q_WRITE | queue[i].kind = Q_WRITE) endexists)
  ==>
  begin
    if queue[i].kind = Q_WRITE then
      dram := queue[i].data;
      pop_request(i);
    else
      queue[i].served := true;
      queue[i].data := dram;
    endif;
  end;

  rule "read data taken on mc_rd"
    i < queued & queue[i].served & queue[i].kind != Q_WRITE
  ==>
  var d: desc_id;
  var t: tag_id;
  begin
    switch queue[i].kind
    case Q_GATHER:
      t := queue[i].tag;
      if !tag[t].busy then
        error "read data for a free gather tag";
      endif;
      d := tag[t].desc;
      if queue[i].data != desc[d].expect then
        error "gather read stale data";
      endif;
      desc[d].arrived := true;
      undefine tag[t];
      tag[t].busy := false;
    case Q_INDEX:
      if ix.state != IX_OUT then
        error "index data not expected";
      endif;
      if queue[i].data != desc[ix.desc].expect then
        error "index fetch read stale data";
      endif;
      ix.state := IX_DONE;
    case Q_MERGE:
      if line.state != L_RMW_OUT then
        error "merge data not expected";
      endif;
      for w: word_id do
        if !line.enable[w] then
          line.data[w] := queue[i].data[w];
        endif;
      endfor;
      line.state := L_MERGED;
    endswitch;
    pop_request(i);
  end;
endruleset;

-- COMPLETIONS

ruleset d: desc_id do
  rule "descriptor completes"
    d < issued & desc[d].state = D_RUN &
    !(exists e: desc_id do e < d & e < issued & desc[e].state != D_DONE endexists) &
    (is_gather(desc[d].kind) -> desc[d].arrived) &
    (!is_gather(desc[d].kind) -> (flushed(d) & desc[d].lines = 0))
  ==>
  begin
    desc[d].state := D_DONE;
  end;
endruleset;

-- CORE RESET
-- Every queued and running descriptor is dropped. Memory then holds whatever was written, and
-- the program order restarts from it.

rule "core reset"
  resets < RESETS & issued > 0
==>
begin
  resets := resets + 1;
  clear_engine();
  if CTRL_ABANDONS then
    undefine queue;
    queued := 0;
  endif;
  arch := dram;
end;

-- PROPERTIES

invariant "gather tag held in one place"
  forall t: tag_id do
    tag[t].busy = (exists i: queue_id do i < queued & queue[i].kind = Q_GATHER & queue[i].tag = t endexists)
  endforall;

invariant "at most one read per gather tag"
  forall i: queue_id do forall j: queue_id do
    (i < queued & j < queued & i != j & queue[i].kind = Q_GATHER & queue[j].kind = Q_GATHER) ->
      queue[i].tag != queue[j].tag
  endforall endforall;

invariant "index read held in one place"
  (ix.state = IX_OUT) = (exists i: queue_id do i < queued & queue[i].kind = Q_INDEX endexists);

invariant "merge read held in one place"
  (line.state = L_RMW_OUT) = (exists i: queue_id do i < queued & queue[i].kind = Q_MERGE endexists);

invariant "every granted write gets one data beat"
  (exists i: queue_id do i < queued & queue[i].kind = Q_WRITE & !queue[i].has_data endexists) ->
    (staged > 0 & stage[0].granted);

invariant "memory holds the program's data when idle"
  (queued = 0 & staged = 0 & line.state = L_EMPTY &
   forall d: desc_id do d < issued -> desc[d].state = D_DONE endforall) -> dram = arch;

liveness "every run can finish"
  issued = DESCS & queued = 0 & forall d: desc_id do desc[d].state = D_DONE endforall;
