-- Cache messages

const
  TILES: 2;
  LINES: 2;
  BEATS: 2;
  VERSIONS: 2;
  READS: 2;
  RESETS: 2;

  -- Design rules that have expected-failure variants
  HOLD_READ_BEHIND_WRITE: true;
  DRAIN_AFTER_RESET: true;

type
  tile_t: scalarset(TILES);
  line_t: scalarset(LINES);
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  version_t: 0..VERSIONS-1;
  epoch_t: 0..1;
  read_index_t: 0..READS-1;
  read_count_t: 0..READS;
  outstanding_t: 0..READS*BEATS;
  resets_t: 0..RESETS;

  phase_t: enum { READY, EVICT_WAIT, EVICT_READ, MISS_WAIT };
  job_t: enum { MISS_JOB, FLUSH_JOB };
  miss_t: enum { NO_MISS, HELD, ISSUED };

  -- Beat data carries the line it was written from, so that a beat
  -- reaching the wrong line is seen.
  payload_t: record
    tile: tile_t;
    line: line_t;
    version: version_t;
  end;

  tile_state_t: record
    phase: phase_t;
    job: job_t;
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: array [beat_t] of version_t;
    target: line_t;
    beat: beat_t;
  end;

  message_t: record
    valid: boolean;
    line: line_t;
  end;

  unit_miss_t: record
    state: miss_t;
    line: line_t;
  end;

  buffer_t: record
    busy: boolean;
    owner: tile_t;
    line: line_t;
    data: array [beat_t] of payload_t;
    filled: beats_t;
    written: beats_t;
  end;

  request_t: record
    valid: boolean;
    tile: tile_t;
    line: line_t;
    epoch: epoch_t;
  end;

  read_t: record
    tile: tile_t;
    line: line_t;
    epoch: epoch_t;
    data: array [beat_t] of payload_t;
  end;

var
  -- Versions are kept for one watched line. Every other line keeps only
  -- the line its data came from.
  watched: array [tile_t] of array [line_t] of boolean;

  -- tiles and the tile boundary
  tile: array [tile_t] of tile_state_t;
  evict_request: array [tile_t] of message_t;
  grant: array [tile_t] of boolean;
  miss_request: array [tile_t] of message_t;

  -- memory unit, reset with the block
  miss: array [tile_t] of unit_miss_t;
  buffer: buffer_t;
  request: request_t;
  arriving_beat: beat_t;

  -- memory unit, kept through a core reset
  epoch: epoch_t;
  outstanding: outstanding_t;
  draining: boolean;

  -- memory controller, never reset
  memory: array [tile_t] of array [line_t] of array [beat_t] of payload_t;
  reads: array [read_index_t] of read_t;
  read_count: read_count_t;
  return_beat: beat_t;

  resets: resets_t;

-- Copy a version of the watched line
procedure copy_version(var target: version_t; source: version_t; keep: boolean);
begin
  if keep then
    target := source;
  else
    undefine target;
  endif;
end;

-- Data the line should hold
function truth(t: tile_t; l: line_t; b: beat_t): version_t;
begin
  if buffer.busy & buffer.owner = t & buffer.line = l & b >= buffer.written & b < buffer.filled then
    return buffer.data[b].version;
  endif;
  return memory[t][l][b].version;
end;

-- Write of the line held in the block
function write_held(t: tile_t; l: line_t): boolean;
begin
  return buffer.busy & buffer.owner = t & buffer.line = l;
end;

function beats_in_flight(): outstanding_t;
var
  total: outstanding_t;
begin
  total := 0;
  for i: read_index_t do
    if i < read_count then
      total := total + BEATS;
    endif;
  endfor;
  if read_count > 0 then
    total := total - return_beat;
  endif;
  return total;
end;

procedure drop_line(t: tile_t);
begin
  tile[t].valid := false;
  undefine tile[t].dirty;
  undefine tile[t].line;
  undefine tile[t].data;
end;

procedure clear_tile(t: tile_t);
begin
  undefine tile[t];
  tile[t].phase := READY;
  tile[t].valid := false;
  undefine evict_request[t];
  evict_request[t].valid := false;
  grant[t] := false;
  undefine miss_request[t];
  miss_request[t].valid := false;
  undefine miss[t];
  miss[t].state := NO_MISS;
end;

procedure free_buffer();
begin
  undefine buffer;
  buffer.busy := false;
end;

ruleset watched_tile: tile_t; watched_line: line_t do
startstate "power on"
begin
  for t: tile_t do
    for l: line_t do
      watched[t][l] := t = watched_tile & l = watched_line;
    endfor;
  endfor;
  for t: tile_t do
    clear_tile(t);
  endfor;
  free_buffer();
  undefine request;
  request.valid := false;
  arriving_beat := 0;
  epoch := 0;
  outstanding := 0;
  draining := false;

  for t: tile_t do
    for l: line_t do
      for b: beat_t do
        memory[t][l][b].tile := t;
        memory[t][l][b].line := l;
        if watched[t][l] then
          memory[t][l][b].version := 0;
        else
          undefine memory[t][l][b].version;
        endif;
      endfor;
    endfor;
  endfor;
  undefine reads;
  read_count := 0;
  return_beat := 0;
  resets := 0;
end;
endruleset;

-- Tile side

ruleset t: tile_t; b: beat_t do
  rule "quad updates a cached word"
    tile[t].phase = READY & tile[t].valid & (b = 0 | watched[t][tile[t].line])
  ==>
  begin
    if watched[t][tile[t].line] then
      tile[t].data[b] := (tile[t].data[b] + 1) % VERSIONS;
    endif;
    tile[t].dirty := true;
  end;
endruleset;

ruleset t: tile_t; l: line_t do
  rule "quad misses"
    tile[t].phase = READY & !(tile[t].valid & tile[t].line = l)
  ==>
  begin
    tile[t].target := l;
    if tile[t].valid & tile[t].dirty then
      assert !evict_request[t].valid "tile sends a second eviction request";
      evict_request[t].valid := true;
      evict_request[t].line := tile[t].line;
      tile[t].job := MISS_JOB;
      tile[t].phase := EVICT_WAIT;
    else
      drop_line(t);
      assert !miss_request[t].valid "tile sends a second miss";
      miss_request[t].valid := true;
      miss_request[t].line := l;
      tile[t].beat := 0;
      tile[t].phase := MISS_WAIT;
    endif;
  end;
endruleset;

ruleset t: tile_t do
  rule "flush writes a dirty line back"
    tile[t].phase = READY & tile[t].valid & tile[t].dirty
  ==>
  begin
    assert !evict_request[t].valid "tile sends a second eviction request";
    evict_request[t].valid := true;
    evict_request[t].line := tile[t].line;
    tile[t].job := FLUSH_JOB;
    tile[t].phase := EVICT_WAIT;
  end;

  rule "invalidate drops the line"
    tile[t].phase = READY & tile[t].valid
  ==>
  begin
    drop_line(t);
  end;

  rule "tile takes the grant"
    grant[t]
  ==>
  begin
    grant[t] := false;
    if tile[t].phase != EVICT_WAIT then
      error "grant reaches a tile that is not waiting for one";
    endif;
    tile[t].beat := 0;
    tile[t].phase := EVICT_READ;
  end;

  rule "tile reads a beat into the eviction buffer"
    tile[t].phase = EVICT_READ
  ==>
  var
    b: beat_t;
  begin
    b := tile[t].beat;
    assert buffer.busy & buffer.owner = t "eviction read goes to a buffer that another tile owns";
    assert buffer.filled = b "eviction reads arrive in word order";
    buffer.data[b].tile := t;
    buffer.data[b].line := tile[t].line;
    copy_version(buffer.data[b].version, tile[t].data[b], watched[t][tile[t].line]);
    buffer.filled := buffer.filled + 1;

    if b < BEATS - 1 then
      tile[t].beat := b + 1;
    elsif tile[t].job = MISS_JOB then
      drop_line(t);
      assert !miss_request[t].valid "tile sends a second miss";
      miss_request[t].valid := true;
      miss_request[t].line := tile[t].target;
      tile[t].beat := 0;
      tile[t].phase := MISS_WAIT;
    else
      tile[t].dirty := false;
      undefine tile[t].beat;
      undefine tile[t].job;
      undefine tile[t].target;
      tile[t].phase := READY;
    endif;
  end;
endruleset;

-- Memory unit

ruleset t: tile_t do
  rule "memory unit grants the eviction buffer"
    evict_request[t].valid & !buffer.busy
  ==>
  begin
    assert !grant[t] "second grant to one tile";
    buffer.busy := true;
    buffer.owner := t;
    buffer.line := evict_request[t].line;
    buffer.filled := 0;
    buffer.written := 0;
    grant[t] := true;
    undefine evict_request[t];
    evict_request[t].valid := false;
  end;

  rule "memory unit takes a miss"
    miss_request[t].valid
  ==>
  begin
    assert miss[t].state = NO_MISS "tile has two misses outstanding";
    miss[t].state := HELD;
    miss[t].line := miss_request[t].line;
    undefine miss_request[t];
    miss_request[t].valid := false;
  end;

  rule "memory unit issues a read"
    miss[t].state = HELD & !request.valid
    & (!DRAIN_AFTER_RESET | !draining)
    & (!HOLD_READ_BEHIND_WRITE | !write_held(t, miss[t].line))
  ==>
  begin
    request.valid := true;
    request.tile := t;
    request.line := miss[t].line;
    request.epoch := epoch;
    miss[t].state := ISSUED;
  end;
endruleset;

-- Memory controller

rule "controller takes a read request"
  request.valid & read_count < READS
==>
begin
  reads[read_count].tile := request.tile;
  reads[read_count].line := request.line;
  reads[read_count].epoch := request.epoch;
  reads[read_count].data := memory[request.tile][request.line];
  read_count := read_count + 1;
  outstanding := outstanding + BEATS;
  undefine request;
  request.valid := false;
end;

rule "controller returns a read beat"
  read_count > 0
==>
var
  b: beat_t;
  t: tile_t;
  data: payload_t;
begin
  b := return_beat;
  t := reads[0].tile;
  data := reads[0].data[b];

  -- Count the beat, then drop or deliver it
  outstanding := outstanding - 1;
  if DRAIN_AFTER_RESET & draining then
    if outstanding = 0 then
      draining := false;
    endif;
  elsif reads[0].epoch != epoch then
    assert !DRAIN_AFTER_RESET "beat of an earlier epoch arrives after the drain";
  else
    assert arriving_beat = b "memory unit numbers a beat as the controller sent it";
    if tile[t].phase != MISS_WAIT then
      error "fill reaches a tile that is not waiting for one";
    endif;
    assert tile[t].beat = b "fill words arrive in order";
    assert data.tile = t & data.line = tile[t].target "fill carries the line that was asked for";
    if watched[t][tile[t].target] then
      assert data.version = truth(t, tile[t].target, b) "fill returns the last data written to the line";
    endif;
    copy_version(tile[t].data[b], data.version, watched[t][tile[t].target]);
    if b < BEATS - 1 then
      arriving_beat := b + 1;
      tile[t].beat := b + 1;
    else
      arriving_beat := 0;
      tile[t].valid := true;
      tile[t].dirty := false;
      tile[t].line := tile[t].target;
      undefine tile[t].target;
      undefine tile[t].beat;
      tile[t].phase := READY;
      undefine miss[t];
      miss[t].state := NO_MISS;
    endif;
  endif;

  -- Step to the next beat of the read queue
  if b < BEATS - 1 then
    return_beat := b + 1;
  else
    return_beat := 0;
    for i: read_index_t do
      if i < READS - 1 then
        reads[i] := reads[i + 1];
      endif;
    endfor;
    undefine reads[READS - 1];
    read_count := read_count - 1;
  endif;
end;

rule "controller takes a write beat"
  buffer.busy & buffer.written < buffer.filled
==>
var
  b: beat_t;
begin
  b := buffer.written;
  assert buffer.data[b].tile = buffer.owner & buffer.data[b].line = buffer.line "eviction buffer mixes two lines";
  memory[buffer.owner][buffer.line][b] := buffer.data[b];
  buffer.written := buffer.written + 1;
  if buffer.written = BEATS then
    free_buffer();
  endif;
end;

-- Core reset of the block alone

rule "core reset"
  resets < RESETS
==>
begin
  for t: tile_t do
    clear_tile(t);
  endfor;
  free_buffer();
  undefine request;
  request.valid := false;
  arriving_beat := 0;
  epoch := 1 - epoch;
  if DRAIN_AFTER_RESET then
    draining := outstanding > 0;
  endif;
  resets := resets + 1;
end;

invariant "memory holds every line at its own address"
  forall t: tile_t do forall l: line_t do forall b: beat_t do
    memory[t][l][b].tile = t & memory[t][l][b].line = l
  endforall endforall endforall;

invariant "eviction buffer has one owner"
  forall t: tile_t do
    (grant[t] | tile[t].phase = EVICT_READ) -> (buffer.busy & buffer.owner = t)
  endforall;

invariant "tile has at most one miss outstanding"
  forall t: tile_t do
    (miss[t].state != NO_MISS -> (tile[t].phase = MISS_WAIT & !miss_request[t].valid))
    & (miss_request[t].valid -> tile[t].phase = MISS_WAIT)
  endforall;

invariant "eviction wait has its grant on the way"
  forall t: tile_t do
    tile[t].phase = EVICT_WAIT -> (evict_request[t].valid | grant[t])
  endforall;

invariant "fill wait has its read on the way"
  forall t: tile_t do
    tile[t].phase = MISS_WAIT -> (miss_request[t].valid | miss[t].state != NO_MISS)
  endforall;

invariant "outstanding count matches the beats in flight"
  outstanding = beats_in_flight();

liveness "memory traffic drains"
  !request.valid & read_count = 0 & !buffer.busy & !draining
  & forall t: tile_t do tile[t].phase = READY endforall;
