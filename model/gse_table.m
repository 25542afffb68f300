const
  ELEMENTS: 5;               -- gather elements in one run
  LANES: 2;
  ENTRIES: 2;
  CAPACITY: 2;               -- elements per entry, eight in the design
  WORDS: 2;                  -- words per dense line, eight in the design
  ABANKS: 2;                 -- assembly banks, four in the design
  PER_BANK: 1;               -- elements of one entry in one assembly bank, two in the design
  SLOTS: 2;                  -- open lines, 64 in the design
  TAGS: 2;
  BURSTS: 4;                 -- in address order: rank 0 bank 0 row 0, rank 0 bank 1 row 0,
                             -- rank 0 bank 0 row 1, rank 1 bank 0 row 0
  LINES: ELEMENTS + 1;

  -- The plan's rules. DROP_ON_SLOT_WAIT, OFFER_WHEN_REFUSED and TAG_AFTER_GRANT each give a
  -- counterexample when false. HOLD_EQUAL and BANK_BY_SLOT pass either way, because they only
  -- change how often a burst is requested twice.
  HOLD_EQUAL: true;          -- an entry is held when its burst equals the frontier
  DROP_ON_SLOT_WAIT: true;   -- the hold drops while the generator waits for an assembly slot
  OFFER_WHEN_REFUSED: true;  -- held entries are offered while the table refuses a bundle
  TAG_AFTER_GRANT: true;     -- the pick for the granted case leaves a tag for itself
  BANK_BY_SLOT: false;       -- assembly bank from word and slot, as first planned

type
  element_id: 0..ELEMENTS-1;
  element_count: 0..ELEMENTS;
  entry_id: 0..ENTRIES-1;
  entry_or_none: 0..ENTRIES;
  tag_id: 0..TAGS-1;
  tag_count: 0..TAGS;
  burst_id: 0..BURSTS-1;
  line_id: 0..LINES-1;
  word_id: 0..WORDS-1;
  slot_id: 0..SLOTS-1;
  fill_t: 0..CAPACITY;
  lane_id: 0..LANES-1;
  lane_count: 0..LANES;
  abank_id: 0..ABANKS-1;

  element_state_t: enum { E_NONE, E_BUNDLE, E_ENTRY, E_TAG, E_DONE };
  element_t: record
    state: element_state_t;
    burst: burst_id;
    line: line_id;
    word: word_id;
  end;

  entry_t: record
    valid: boolean;
    burst: burst_id;
    fill: fill_t;
    member: array [0..CAPACITY-1] of element_id;
    age: entry_id;           -- 0 is the oldest valid entry
    row_hit: boolean;
  end;
  table_t: array [entry_id] of entry_t;

  tag_state_t: enum { T_FREE, T_OUT, T_RELEASE };
  tag_t: record
    state: tag_state_t;
    burst: burst_id;
    fill: fill_t;
    member: array [0..CAPACITY-1] of element_id;
  end;

  slot_t: record
    open: boolean;
    line: line_id;
    closed: boolean;         -- line information sent: no more elements will join
    count: 0..WORDS;
    arrived: 0..WORDS;
  end;

var
  element: array [element_id] of element_t;
  entry: table_t;
  presented: entry_or_none;
  tag: array [tag_id] of tag_t;
  recent_valid: boolean;     -- recent-bank list, one bank
  recent_bank: 0..3;
  recent_row: 0..1;

  -- generator
  frontier_mode: array [0..1] of boolean;
  desc_size: array [0..1] of element_count;
  desc: 0..2;
  position: element_count;   -- element index in the running descriptor
  next_element: element_count;
  next_line: line_id;
  ahead: array [lane_id] of burst_id;    -- bursts of the next elements, chosen by the environment
  ahead_count: lane_count;
  bundle_first: element_id;
  bundle_size: lane_count;
  bundle_desc: 0..1;

  -- assembly
  slot: array [slot_id] of slot_t;
  deliver_line: line_id;

-- ADDRESS FIELDS

function burst_rank(b: burst_id): 0..1;
begin
  return b = 3 ? 1 : 0;
end;

function burst_bank(b: burst_id): 0..3;
begin
  return burst_rank(b) * 2 + (b = 1 ? 1 : 0);
end;

function burst_row(b: burst_id): 0..1;
begin
  return b = 2 ? 1 : 0;
end;

-- The slot number is the line number modulo 64, so the line number stands in for it.
function assembly_bank(e: element_id): abank_id;
begin
  if BANK_BY_SLOT then
    return (element[e].word + element[e].line) % ABANKS;
  else
    return element[e].word % ABANKS;
  endif;
end;

-- GENERATOR

function generating(): boolean;
begin
  return desc < 2 & position < desc_size[desc];
end;

function lanes_due(): lane_count;
begin
  if !generating() then
    return 0;
  elsif desc_size[desc] - position < LANES then
    return desc_size[desc] - position;
  else
    return LANES;
  endif;
end;

function needs_slot(): boolean;
begin
  return generating() & position % WORDS = 0;
end;

function waiting_for_slot(): boolean;
begin
  return bundle_size = 0 & needs_slot() & slot[next_line % SLOTS].open;
end;

-- The frontier is the burst of the oldest element that the table has not taken, while its
-- descriptor is contiguous or strided.
function hold_valid(): boolean;
begin
  if bundle_size > 0 then
    return frontier_mode[bundle_desc];
  else
    return generating() & frontier_mode[desc] & !(DROP_ON_SLOT_WAIT & waiting_for_slot());
  endif;
end;

function hold_burst(): burst_id;
begin
  if bundle_size > 0 then
    return element[bundle_first].burst;
  else
    return ahead[0];
  endif;
end;

-- TABLE

function table_bank_use(table: table_t; x: entry_id; b: abank_id): fill_t;
var n: fill_t;
begin
  n := 0;
  for k: 0..CAPACITY-1 do
    if k < table[x].fill then
      if assembly_bank(table[x].member[k]) = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function held(x: entry_id): boolean;
begin
  if !hold_valid() then
    return false;
  elsif HOLD_EQUAL then
    return entry[x].burst = hold_burst();
  else
    return entry[x].burst >= hold_burst();
  endif;
end;

function free_tags(): tag_count;
var n: tag_count;
begin
  n := 0;
  for t: tag_id do
    if tag[t].state = T_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function better(a: entry_id; b: entry_or_none): boolean;
begin
  if b = ENTRIES then
    return true;
  elsif entry[a].row_hit != entry[b].row_hit then
    return entry[a].row_hit;
  else
    return entry[a].age < entry[b].age;
  endif;
end;

-- Place every lane of the bundle in a copy of the table, oldest matching entry first, or report
-- that the bundle must wait. The presented entry is closed to merges, and an entry retired in
-- this cycle is not yet free.
procedure place_bundle(var table: table_t; var ok: boolean);
var target: entry_or_none;
var e: element_id;
var valid_count: 0..ENTRIES;
begin
  table := entry;
  ok := true;
  for l: lane_id do
    if ok & l < bundle_size then
      e := bundle_first + l;
      target := ENTRIES;
      for x: entry_id do
        if table[x].valid then
          if x != presented & table[x].burst = element[e].burst & table[x].fill < CAPACITY then
            if table_bank_use(table, x, assembly_bank(e)) < PER_BANK then
              if target = ENTRIES then
                target := x;
              elsif table[x].age < table[target].age then
                target := x;
              endif;
            endif;
          endif;
        endif;
      endfor;
      if target = ENTRIES then
        valid_count := 0;
        for x: entry_id do
          if table[x].valid then
            valid_count := valid_count + 1;
          endif;
        endfor;
        for x: entry_id do
          if target = ENTRIES & !table[x].valid then
            target := x;
            table[x].valid := true;
            table[x].burst := element[e].burst;
            table[x].fill := 0;
            table[x].age := valid_count;
            table[x].row_hit := recent_valid & recent_bank = burst_bank(element[e].burst) &
              recent_row = burst_row(element[e].burst);
          endif;
        endfor;
      endif;
      if target = ENTRIES then
        ok := false;
      else
        table[target].member[table[target].fill] := e;
        table[target].fill := table[target].fill + 1;
      endif;
    endif;
  endfor;
end;

-- START

ruleset first_frontier: boolean; second_frontier: boolean; first_size: 1..ELEMENTS do
  startstate "reset"
  begin
    undefine element;
    for e: element_id do
      element[e].state := E_NONE;
    endfor;
    undefine entry;
    for x: entry_id do
      entry[x].valid := false;
    endfor;
    presented := ENTRIES;
    undefine tag;
    for t: tag_id do
      tag[t].state := T_FREE;
    endfor;
    recent_valid := false;
    undefine recent_bank;
    undefine recent_row;
    frontier_mode[0] := first_frontier;
    frontier_mode[1] := second_frontier;
    desc_size[0] := first_size;
    desc_size[1] := ELEMENTS - first_size;
    desc := 0;
    position := 0;
    next_element := 0;
    next_line := 0;
    undefine ahead;
    ahead_count := 0;
    undefine bundle_first;
    bundle_size := 0;
    undefine bundle_desc;
    undefine slot;
    for s: slot_id do
      slot[s].open := false;
    endfor;
    deliver_line := 0;
  end;
endruleset;

-- ADDRESSES AHEAD
-- A contiguous or strided descriptor stays on its burst or moves to the next one. An indexed one
-- may go anywhere.

ruleset b: burst_id do
  rule "choose the burst of a coming element"
    ahead_count < lanes_due() &
    (frontier_mode[desc] & (position > 0 | ahead_count > 0) ->
      (ahead_count > 0 ? (b = ahead[ahead_count - 1] | b = ahead[ahead_count - 1] + 1)
                       : (b = element[next_element - 1].burst | b = element[next_element - 1].burst + 1)))
  ==>
  begin
    ahead[ahead_count] := b;
    ahead_count := ahead_count + 1;
  end;
endruleset;

-- ONE CYCLE
-- Inputs: the grant, the registered rank vector used by this cycle's picks (1 rank 0 only,
-- 2 rank 1 only, 3 both), and a read return (a tag, or TAGS for none).

ruleset grant: boolean; avail: 1..3; returned: 0..TAGS do
  rule "cycle"
    ahead_count = lanes_due() &
    (returned = TAGS | tag[returned].state = T_OUT) &
    (presented = ENTRIES -> !grant)
  ==>
  var table: table_t;
  var accepted: boolean;
  var refused: boolean;
  var pick_granted: entry_or_none;
  var pick_waiting: entry_or_none;
  var t: tag_count;
  var need: tag_count;
  var freed: boolean;
  var leaving: slot_id;
  var produced: lane_count;
  var stop: boolean;
  var s: slot_id;
  var m: element_id;
  var removed_age: entry_id;
  begin
    -- read data: the words reach their slots
    if returned < TAGS then
      for k: 0..CAPACITY-1 do
        if k < tag[returned].fill then
          m := tag[returned].member[k];
          if element[m].state != E_TAG then
            error "element delivered twice";
          endif;
          if element[m].burst != tag[returned].burst then
            error "element got another burst's word";
          endif;
          element[m].state := E_DONE;
          s := element[m].line % SLOTS;
          if !slot[s].open then
            error "word for a slot that is not open";
          elsif slot[s].line != element[m].line then
            error "word for a slot that holds another line";
          endif;
          slot[s].arrived := slot[s].arrived + 1;
        endif;
      endfor;
    endif;

    -- both picks from the registered state
    refused := false;
    if bundle_size > 0 then
      place_bundle(table, accepted);
      refused := !accepted;
    endif;
    pick_granted := ENTRIES;
    pick_waiting := ENTRIES;
    need := TAG_AFTER_GRANT ? 2 : 1;
    for x: entry_id do
      if entry[x].valid then
        if (avail = 3 | avail = burst_rank(entry[x].burst) + 1) &
           (!held(x) | entry[x].fill = CAPACITY | (OFFER_WHEN_REFUSED & refused)) then
          if free_tags() >= 1 & better(x, pick_waiting) then
            pick_waiting := x;
          endif;
          if x != presented & free_tags() >= need & better(x, pick_granted) then
            pick_granted := x;
          endif;
        endif;
      endif;
    endfor;

    -- tags: a returned tag is released by a pulse in the next cycle
    for x: tag_id do
      if tag[x].state = T_RELEASE then
        undefine tag[x];
        tag[x].state := T_FREE;
      endif;
    endfor;
    if returned < TAGS then
      tag[returned].state := T_RELEASE;
    endif;

    -- grant: tag allocation, metadata, recent-bank list
    if grant then
      t := TAGS;
      for x: tag_id do
        if t = TAGS & tag[x].state = T_FREE then
          t := x;
        endif;
      endfor;
      if t = TAGS then
        error "request granted with no free tag";
      endif;
      tag[t].state := T_OUT;
      tag[t].burst := entry[presented].burst;
      tag[t].fill := entry[presented].fill;
      undefine tag[t].member;
      for k: 0..CAPACITY-1 do
        if k < entry[presented].fill then
          tag[t].member[k] := entry[presented].member[k];
          element[entry[presented].member[k]].state := E_TAG;
        endif;
      endfor;
      recent_valid := true;
      recent_bank := burst_bank(entry[presented].burst);
      recent_row := burst_row(entry[presented].burst);
      for x: entry_id do
        if entry[x].valid & x != presented then
          entry[x].row_hit := burst_bank(entry[x].burst) = recent_bank & burst_row(entry[x].burst) = recent_row;
        endif;
      endfor;
    endif;

    -- bundle into the table
    if bundle_size > 0 & !refused then
      for x: entry_id do
        if table[x].valid & !entry[x].valid then
          entry[x] := table[x];
        elsif entry[x].valid & x != presented then
          entry[x].member := table[x].member;
          entry[x].fill := table[x].fill;
        endif;
      endfor;
      for l: lane_id do
        if l < bundle_size then
          element[bundle_first + l].state := E_ENTRY;
        endif;
      endfor;
      bundle_size := 0;
      undefine bundle_first;
      undefine bundle_desc;
    endif;

    -- retire the granted entry and present the pick
    if grant then
      removed_age := entry[presented].age;
      undefine entry[presented];
      entry[presented].valid := false;
      for x: entry_id do
        if entry[x].valid & entry[x].age > removed_age then
          entry[x].age := entry[x].age - 1;
        endif;
      endfor;
      presented := pick_granted;
    else
      presented := pick_waiting;
    endif;

    -- assembly: the oldest line leaves when it has all its words
    leaving := deliver_line % SLOTS;
    freed := slot[leaving].open & slot[leaving].line = deliver_line & slot[leaving].closed &
      slot[leaving].arrived = slot[leaving].count;
    if freed then
      deliver_line := deliver_line + 1;
    endif;

    -- generator: a new bundle when the register is empty, stopping at a slot that is not free
    -- and at the end of a descriptor
    if bundle_size = 0 then
      produced := 0;
      stop := false;
      for l: lane_id do
        if !stop & generating() then
          if needs_slot() & slot[next_line % SLOTS].open then
            stop := true;
          else
            if needs_slot() then
              s := next_line % SLOTS;
              slot[s].open := true;
              slot[s].line := next_line;
              slot[s].closed := false;
              slot[s].count := 0;
              slot[s].arrived := 0;
              next_line := next_line + 1;
            endif;
            s := (next_line - 1) % SLOTS;
            element[next_element].state := E_BUNDLE;
            element[next_element].burst := ahead[produced];
            element[next_element].line := next_line - 1;
            element[next_element].word := position % WORDS;
            slot[s].count := slot[s].count + 1;
            if produced = 0 then
              bundle_first := next_element;
              bundle_desc := desc;
            endif;
            produced := produced + 1;
            next_element := next_element + 1;
            position := position + 1;
            if position % WORDS = 0 | position = desc_size[desc] then
              slot[s].closed := true;
            endif;
            if position = desc_size[desc] then
              desc := desc + 1;
              position := 0;
              stop := true;
            endif;
          endif;
        endif;
      endfor;
      bundle_size := produced;
      if produced > 0 then
        for l: lane_id do
          if l + produced < ahead_count then
            ahead[l] := ahead[l + produced];
          endif;
        endfor;
        ahead_count := ahead_count - produced;
        for l: lane_id do
          if l >= ahead_count then
            undefine ahead[l];
          endif;
        endfor;
      endif;
      if desc = 2 then
        undefine ahead;
        ahead_count := 0;
      endif;
    endif;

    -- a delivered line frees its slot at the end of the cycle
    if freed then
      undefine slot[leaving];
      slot[leaving].open := false;
    endif;
  end;
endruleset;

-- PROPERTIES

function copies(e: element_id): 0..ENTRIES * CAPACITY + TAGS * CAPACITY + LANES;
var n: 0..ENTRIES * CAPACITY + TAGS * CAPACITY + LANES;
begin
  n := 0;
  for x: entry_id do
    if entry[x].valid then
      for k: 0..CAPACITY-1 do
        if k < entry[x].fill then
          if entry[x].member[k] = e then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for t: tag_id do
    if tag[t].state = T_OUT then
      for k: 0..CAPACITY-1 do
        if k < tag[t].fill then
          if tag[t].member[k] = e then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if bundle_size > 0 then
    if e >= bundle_first & e < bundle_first + bundle_size then
      n := n + 1;
    endif;
  endif;
  return n;
end;

invariant "every element in exactly one place"
  forall e: element_id do
    (element[e].state = E_NONE | element[e].state = E_DONE) ? copies(e) = 0 : copies(e) = 1
  endforall;

invariant "entry members share the entry's burst"
  forall x: entry_id do forall k: 0..CAPACITY-1 do
    (entry[x].valid & k < entry[x].fill) -> element[entry[x].member[k]].burst = entry[x].burst
  endforall endforall;

invariant "assembly bank limit per entry"
  forall x: entry_id do forall b: abank_id do
    entry[x].valid -> table_bank_use(entry, x, b) <= PER_BANK
  endforall endforall;

invariant "entry ages are distinct"
  forall x: entry_id do forall y: entry_id do
    (entry[x].valid & entry[y].valid & x != y) -> entry[x].age != entry[y].age
  endforall endforall;

invariant "presented entry is valid"
  presented < ENTRIES -> entry[presented].valid;

invariant "lines leave in order with all their words"
  forall e: element_id do
    (element[e].state != E_NONE & element[e].line < deliver_line) -> element[e].state = E_DONE
  endforall;

liveness "every element delivered and every line left"
  next_element = ELEMENTS & bundle_size = 0 & deliver_line = next_line;
