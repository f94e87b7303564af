-- Tile pipeline

const
  SLOTS: 2;
  LINES: 2;
  WORDS: 2;
  DEPTHS: 2;
  QUEUE_DEPTH: 3;
  COMPARE_AGE: 6;
  LAST_AGE: 12;
  WATCHED_LINE: 0;

  -- Design rules that have expected-failure variants
  WAIT_FOR_UPDATES: true;
  FORWARD_DEPTH: 3;
  FORWARD_WRITTEN: true;

type
  slot_t: scalarset(SLOTS);
  line_t: 0..LINES-1;
  word_t: 0..WORDS-1;
  depth_t: 0..DEPTHS-1;
  age_t: 0..LAST_AGE;
  count_t: 0..QUEUE_DEPTH;
  sent_t: 0..WORDS;
  parity_t: 0..1;

  function_t: enum { ALWAYS, LESS };
  command_t: enum { NO_COMMAND, FLUSH, INVALIDATE };
  job_t: enum { MISS_JOB, FLUSH_JOB, INVALIDATE_JOB };
  control_t: enum { RUN, DRAIN, FLUSH_SCAN, EVICT_ASK, EVICT_READ, FILL_WAIT };
  access_t: enum { NO_ACCESS, QUAD_READ, QUAD_WRITE, EVICT_READ_ACCESS, FILL_WRITE };

  quad_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    word: word_t;
    data: depth_t;
    writes: boolean;
  end;

  access_register_t: record
    kind: access_t;
    slot: slot_t;
    line: line_t;
    word: word_t;
    data: depth_t;
    age: age_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;

  fill_register_t: record
    valid: boolean;
    word: word_t;
  end;

var
  phase: parity_t;

  -- Depth data is kept for one watched word of line WATCHED_LINE. Every
  -- other word is left undefined, so a wrong word reaching the watched one
  -- reads as undefined and stops the run.
  watched_word: word_t;
  sram: array [slot_t] of depth_t;
  memory: depth_t;
  reference: depth_t;

  -- pipeline, indexed by edges since issue
  pipe: array [age_t] of quad_t;
  ram: access_register_t;
  tag: array [slot_t] of tag_t;

  -- feeder and tile queue
  credits: count_t;
  sent: boolean;
  queued: count_t;
  credit_back: boolean;
  head_known: boolean;
  head_line: line_t;
  head_word: word_t;

  -- miss and command control
  control: control_t;
  job: job_t;
  command: command_t;
  victim: slot_t;
  victim_chosen: boolean;
  evict_line: line_t;
  evict_word: word_t;
  miss_line: line_t;

  -- memory unit side of the boundary
  evict_pulse: boolean;
  evict_held: boolean;
  grant_pulse: boolean;
  grant_in: boolean;
  miss_pulse: boolean;
  miss_held: boolean;
  fill_sent: sent_t;
  fill_pulse: fill_register_t;
  fill_in: fill_register_t;

function watched(l: line_t; w: word_t): boolean;
begin
  return l = WATCHED_LINE & w = watched_word;
end;

-- Issue parity of a quad
function issue_parity(p: parity_t; age: age_t): parity_t;
begin
  return (p + age) % 2;
end;

-- Age that loads the read, on an even edge
function read_age(p: parity_t; age: age_t): age_t;
begin
  if issue_parity(p, age) = 1 then
    return 1;
  else
    return 2;
  endif;
end;

-- Age that loads the update, on an odd edge
function write_age(p: parity_t; age: age_t): age_t;
begin
  if issue_parity(p, age) = 0 then
    return COMPARE_AGE + 1;
  else
    return COMPARE_AGE + 2;
  endif;
end;

-- Update not yet in the SRAM
function pending(p: parity_t; age: age_t): boolean;
begin
  return pipe[age].valid & age >= COMPARE_AGE & pipe[age].writes & age <= write_age(p, age);
end;

-- Every update in the SRAM
function drained(p: parity_t): boolean;
begin
  for age: age_t do
    if pipe[age].valid then
      if age < COMPARE_AGE | pending(p, age) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Update still needed by a younger compare
function needed(p: parity_t; age: age_t): boolean;
begin
  for younger := 0 to COMPARE_AGE - 1 do
    if pipe[younger].valid then
      if age - write_age(p, age) <= younger - read_age(p, younger) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Newest value of the watched word
function effective(s: slot_t): depth_t;
begin
  if ram.kind = FILL_WRITE & ram.slot = s & ram.word = watched_word then
    return memory;
  endif;
  for age: age_t do
    if pending(phase, age) & pipe[age].slot = s & pipe[age].word = watched_word then
      return pipe[age].data;
    endif;
  endfor;
  return sram[s];
end;

function resident(l: line_t): boolean;
begin
  return exists s: slot_t do tag[s].valid & tag[s].line = l endexists;
end;

-- Victim on its way to memory
function in_transit(l: line_t): boolean;
begin
  return ((control = EVICT_ASK | control = EVICT_READ) & job = MISS_JOB & evict_line = l)
       | (ram.kind = EVICT_READ_ACCESS & ram.line = l);
end;

function dirty_slot(): boolean;
begin
  return exists s: slot_t do tag[s].valid & tag[s].dirty endexists;
end;

function pulses(b: boolean): 0..1;
begin
  if b then
    return 1;
  else
    return 0;
  endif;
end;

function can_look_up(): boolean;
begin
  return control = RUN & command = NO_COMMAND & queued > 0 & !pipe[0].valid;
end;

-- Job free to leave DRAIN
function job_may_start(p: parity_t): boolean;
begin
  return drained(p) | (job = MISS_JOB & !WAIT_FOR_UPDATES);
end;

function victim_due(): boolean;
begin
  return (control = DRAIN & job = MISS_JOB & job_may_start(phase))
       | (control = FLUSH_SCAN & dirty_slot());
end;

function comparing_watched(): boolean;
begin
  return pipe[COMPARE_AGE - 1].valid
       & watched(pipe[COMPARE_AGE - 1].line, pipe[COMPARE_AGE - 1].word);
end;

procedure drop_slot(s: slot_t);
begin
  undefine tag[s];
  tag[s].valid := false;
  undefine sram[s];
end;

ruleset w: word_t do
  startstate "reset"
  begin
    phase := 0;
    watched_word := w;
    undefine sram;
    memory := DEPTHS - 1;
    reference := DEPTHS - 1;

    for age: age_t do
      undefine pipe[age];
      pipe[age].valid := false;
    endfor;
    undefine ram;
    ram.kind := NO_ACCESS;
    for s: slot_t do
      undefine tag[s];
      tag[s].valid := false;
    endfor;

    credits := QUEUE_DEPTH;
    sent := false;
    queued := 0;
    credit_back := false;
    head_known := false;
    undefine head_line;
    undefine head_word;

    control := RUN;
    undefine job;
    command := NO_COMMAND;
    undefine victim;
    victim_chosen := false;
    undefine evict_line;
    undefine evict_word;
    undefine miss_line;

    evict_pulse := false;
    evict_held := false;
    grant_pulse := false;
    grant_in := false;
    miss_pulse := false;
    miss_held := false;
    fill_sent := 0;
    undefine fill_pulse;
    fill_pulse.valid := false;
    undefine fill_in;
    fill_in.valid := false;
  end;
endruleset;

-- Choose the victim for the next edge
ruleset s: slot_t do
  rule "victim chosen"
    victim_due() & !victim_chosen & (control != FLUSH_SCAN | (tag[s].valid & tag[s].dirty))
  ==>
  begin
    victim := s;
    victim_chosen := true;
  end;
endruleset;

-- Take a flush or invalidate from the registers
ruleset order: command_t do
  rule "command arrives"
    order != NO_COMMAND & command = NO_COMMAND
  ==>
  begin
    command := order;
  end;
endruleset;

-- Take one clock edge
ruleset go: boolean; line: line_t; word: word_t; test: function_t; depth: depth_t;
        grant: boolean; fill: boolean do
  rule "clock edge"
    ((go & !head_known & (line = WATCHED_LINE | word = 0)) | (line = 0 & word = 0))
    & (!grant | evict_held)
    & (!fill | (miss_held & fill_sent < WORDS))
    & (depth = 0 | comparing_watched())
    & (test = ALWAYS | pipe[COMPARE_AGE - 1].valid)
    & (!go | can_look_up())
    & (victim_chosen | !victim_due())
  ==>
  var
    p: parity_t;
    may_start: boolean;
    old_control: control_t;
    old_grant: boolean;
    old_fill: fill_register_t;
    old_evict: boolean;
    old_miss: boolean;
    old_sent: boolean;
    old_credit: boolean;
    hit: boolean;
    hit_slot: slot_t;
    stored: depth_t;
    examined: 0..LAST_AGE;
    found: boolean;
    loads: 0..4;
  begin
    -- Sample the registers of the last edge
    p := 1 - phase;
    may_start := false;
    if control = DRAIN then
      may_start := job_may_start(phase);
    endif;
    old_control := control;
    old_grant := grant_in;
    old_fill := fill_in;
    old_evict := evict_pulse;
    old_miss := miss_pulse;
    old_sent := sent;
    old_credit := credit_back;

    -- Perform the access that the macro takes at this edge
    switch ram.kind
    case QUAD_READ:
      if watched(ram.line, ram.word) then
        pipe[ram.age].data := sram[ram.slot];
      endif;
    case QUAD_WRITE:
      if ram.word = watched_word then
        if watched(ram.line, ram.word) then
          sram[ram.slot] := ram.data;
        else
          undefine sram[ram.slot];
        endif;
      endif;
    case EVICT_READ_ACCESS:
      if watched(ram.line, ram.word) then
        memory := sram[ram.slot];
      endif;
      if job = MISS_JOB & ram.word = watched_word then
        undefine sram[ram.slot];
      endif;
    case FILL_WRITE:
      if ram.word = watched_word then
        if watched(ram.line, ram.word) then
          sram[ram.slot] := memory;
        else
          undefine sram[ram.slot];
        endif;
      endif;
    else
    endswitch;
    undefine ram;
    ram.kind := NO_ACCESS;

    -- Advance the pipeline
    assert !pipe[LAST_AGE].valid "forwarding history outlived its age";
    for age := LAST_AGE to 1 by -1 do
      pipe[age] := pipe[age - 1];
    endfor;
    undefine pipe[0];
    pipe[0].valid := false;

    -- Compare, newest forwarded update first
    if pipe[COMPARE_AGE].valid then
      alias q: pipe[COMPARE_AGE] do
        assert tag[q.slot].valid & tag[q.slot].line = q.line "update goes to a slot that holds its line";
        if watched(q.line, q.word) then
          stored := q.data;
          examined := 0;
          found := false;
          for age := COMPARE_AGE + 1 to LAST_AGE do
            if !found & examined < FORWARD_DEPTH & pipe[age].valid & pipe[age].writes
               & (FORWARD_WRITTEN | pending(p, age))
               & age - write_age(p, age) <= COMPARE_AGE - read_age(p, COMPARE_AGE) then
              examined := examined + 1;
              if pipe[age].slot = q.slot & pipe[age].word = q.word then
                stored := pipe[age].data;
                found := true;
              endif;
            endif;
          endfor;
          assert stored = reference "compare sees the depth of every earlier quad";
          if test = ALWAYS | depth < stored then
            q.data := depth;
            q.writes := true;
            reference := depth;
          else
            undefine q.data;
            q.writes := false;
          endif;
        else
          q.writes := test = ALWAYS;
        endif;
        if q.writes then
          tag[q.slot].dirty := true;
        endif;
      endalias;
    endif;

    -- Load the ram_ registers
    loads := 0;
    for age := 1 to 2 do
      if p = 0 & pipe[age].valid & age = read_age(p, age) then
        assert tag[pipe[age].slot].valid & tag[pipe[age].slot].line = pipe[age].line "quad reads a slot that holds its line";
        ram.kind := QUAD_READ;
        ram.slot := pipe[age].slot;
        ram.line := pipe[age].line;
        ram.word := pipe[age].word;
        ram.age := age;
        loads := loads + 1;
      endif;
    endfor;
    for age := COMPARE_AGE + 1 to COMPARE_AGE + 2 do
      if p = 1 & pipe[age].valid & pipe[age].writes & age = write_age(p, age) then
        ram.kind := QUAD_WRITE;
        ram.slot := pipe[age].slot;
        ram.line := pipe[age].line;
        ram.word := pipe[age].word;
        if watched(pipe[age].line, pipe[age].word) then
          ram.data := pipe[age].data;
        endif;
        loads := loads + 1;
      endif;
    endfor;
    if (old_control = EVICT_ASK & old_grant) | old_control = EVICT_READ then
      if old_control = EVICT_ASK then
        evict_word := 0;
      endif;
      ram.kind := EVICT_READ_ACCESS;
      ram.slot := victim;
      ram.line := evict_line;
      ram.word := evict_word;
      loads := loads + 1;
    endif;
    if old_fill.valid then
      assert old_control = FILL_WAIT "fill word reaches a tile that is not waiting";
      ram.kind := FILL_WRITE;
      ram.slot := victim;
      ram.line := miss_line;
      ram.word := old_fill.word;
      loads := loads + 1;
    endif;
    assert loads <= 1 "SRAM port serves one access a cycle";

    -- Step the miss and command control
    evict_pulse := false;
    miss_pulse := false;
    credit_back := false;
    switch old_control
    case RUN:
      if command != NO_COMMAND then
        control := DRAIN;
        if command = FLUSH then
          job := FLUSH_JOB;
        else
          job := INVALIDATE_JOB;
        endif;
      elsif go then
        if !head_known then
          head_line := line;
          head_word := word;
        endif;
        hit := false;
        for s: slot_t do
          if tag[s].valid & tag[s].line = head_line then
            assert !hit "line held in two slots";
            hit := true;
            hit_slot := s;
          endif;
        endfor;
        if hit then
          pipe[0].valid := true;
          pipe[0].slot := hit_slot;
          pipe[0].line := head_line;
          pipe[0].word := head_word;
          queued := queued - 1;
          credit_back := true;
          head_known := false;
          undefine head_line;
          undefine head_word;
        else
          head_known := true;
          control := DRAIN;
          job := MISS_JOB;
          miss_line := head_line;
        endif;
      endif;

    case DRAIN:
      if may_start then
        switch job
        case MISS_JOB:
          victim_chosen := false;
          if tag[victim].valid & tag[victim].dirty then
            evict_line := tag[victim].line;
            undefine tag[victim];
            tag[victim].valid := false;
            evict_pulse := true;
            control := EVICT_ASK;
          else
            drop_slot(victim);
            miss_pulse := true;
            control := FILL_WAIT;
          endif;
        case FLUSH_JOB:
          control := FLUSH_SCAN;
        case INVALIDATE_JOB:
          for s: slot_t do
            if tag[s].valid then
              if tag[s].line = WATCHED_LINE then
                reference := memory;
              endif;
              drop_slot(s);
            endif;
          endfor;
          command := NO_COMMAND;
          undefine job;
          control := RUN;
        endswitch;
      endif;

    case FLUSH_SCAN:
      if dirty_slot() then
        victim_chosen := false;
        evict_line := tag[victim].line;
        evict_pulse := true;
        control := EVICT_ASK;
      else
        command := NO_COMMAND;
        undefine job;
        undefine victim;
        undefine evict_line;
        control := RUN;
      endif;

    case EVICT_ASK, EVICT_READ:
      if old_control = EVICT_READ | old_grant then
        if evict_word = WORDS - 1 then
          undefine evict_word;
          if job = MISS_JOB then
            miss_pulse := true;
            control := FILL_WAIT;
          else
            tag[victim].dirty := false;
            undefine victim;
            control := FLUSH_SCAN;
          endif;
        else
          evict_word := evict_word + 1;
          control := EVICT_READ;
        endif;
      endif;

    case FILL_WAIT:
      if old_fill.valid & old_fill.word = WORDS - 1 then
        assert !resident(miss_line) "filled line held in two slots";
        tag[victim].valid := true;
        tag[victim].line := miss_line;
        tag[victim].dirty := false;
        undefine victim;
        undefine evict_line;
        undefine miss_line;
        undefine job;
        control := RUN;
      endif;
    endswitch;

    -- Step the memory unit side
    grant_in := grant_pulse;
    grant_pulse := grant;
    if grant then
      evict_held := false;
    elsif old_evict then
      evict_held := true;
    endif;

    fill_in := fill_pulse;
    undefine fill_pulse;
    fill_pulse.valid := false;
    if fill then
      fill_pulse.valid := true;
      fill_pulse.word := fill_sent;
      fill_sent := fill_sent + 1;
      if fill_sent = WORDS then
        fill_sent := 0;
        miss_held := false;
      endif;
    elsif old_miss then
      miss_held := true;
    endif;

    -- Step the feeder, which sends whenever it holds a credit
    if old_sent then
      assert queued < QUEUE_DEPTH "tile queue overflows";
      queued := queued + 1;
    endif;
    if old_credit then
      credits := credits + 1;
    endif;
    sent := credits > 0;
    if sent then
      credits := credits - 1;
    endif;

    -- Retire forwarding history that no younger quad can use
    for age := COMPARE_AGE to LAST_AGE do
      if pipe[age].valid & !pending(p, age) then
        if !pipe[age].writes | !needed(p, age) then
          undefine pipe[age];
          pipe[age].valid := false;
        endif;
      endif;
    endfor;

    phase := p;
  end;
endruleset;

invariant "cached word equals the reference"
  forall s: slot_t do
    (tag[s].valid & tag[s].line = WATCHED_LINE) -> effective(s) = reference
  endforall;

invariant "memory equals the reference for a line not cached"
  (!resident(WATCHED_LINE) & !in_transit(WATCHED_LINE)) -> memory = reference;

invariant "feeder credits are conserved"
  credits + queued + pulses(sent) + pulses(credit_back) = QUEUE_DEPTH;

invariant "eviction wait has its grant on the way"
  control = EVICT_ASK -> (evict_pulse | evict_held | grant_pulse | grant_in);

invariant "fill wait has its words on the way"
  control = FILL_WAIT -> (miss_pulse | miss_held | fill_pulse.valid | fill_in.valid);

-- Proved on one-word lines only, because the proof does not finish in
-- time on the full model
liveness "tile returns to idle"
  control = RUN & command = NO_COMMAND
  & forall age: age_t do !pipe[age].valid endforall;
