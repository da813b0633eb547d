-- Read staging buffer pointers, clk_mem to clk_dsp, cycle by cycle, with skip
--
-- Left out: the ring contents (every requested word has been written), the window
-- depth (two positions), read error responses, backward jumps, stream restart,
-- and read latencies beyond a quarter of the position range.

const
  SLOTS: 4;        -- 256 in the design
  POINTER: 8;      -- Gray pointer range, 2 * SLOTS
  POSITIONS: 32;   -- ring positions are kept modulo POSITIONS
  WINDOW: 2;       -- positions the window may read, from the oldest needed
  JUMP: 6;         -- largest forward jump of the oldest needed position
  AHEAD: 12;       -- longest lead of the window over clk_mem
  STALE: 3;        -- longest lag of a synchronized pointer, in positions
  IN_FLIGHT: 2;    -- read words requested and not yet returned
  EMPTY: 32;

type
  position_t: 0..POSITIONS-1;
  tag_t: 0..EMPTY;
  step_t: 1..POINTER-1;
  jump_t: 2..JUMP;
  offset_t: 0..WINDOW-1;

var
  written: position_t;        -- A, next position clk_mem writes
  written_sync: position_t;   -- A as clk_dsp sees it
  fetch: position_t;          -- next position clk_mem requests
  in_flight: array[0..IN_FLIGHT-1] of position_t;
  in_flight_count: 0..IN_FLIGHT;
  keep: position_t;           -- U, oldest position clk_dsp still needs
  keep_sync: position_t;      -- U as clk_mem sees it
  needed: position_t;         -- oldest position the window needs now
  slot: array[0..SLOTS-1] of tag_t;

function distance(later: position_t; earlier: position_t): position_t;
begin
  return (later + POSITIONS - earlier) % POSITIONS;
end;

-- Each side rebuilds the other's pointer from its low bits. A lies in
-- [U - SLOTS + 1, U + SLOTS] and U in [A - SLOTS, A + SLOTS - 1].
function rebuilt(own: position_t; seen: position_t; below: position_t): position_t;
var
  low: position_t;
begin
  low := (own + POSITIONS - below) % POSITIONS;
  return (low + (seen % POINTER + POINTER - low % POINTER) % POINTER) % POSITIONS;
end;

function keep_seen(): position_t;
begin
  return rebuilt(written, keep_sync, SLOTS);
end;

function written_seen(): position_t;
begin
  return rebuilt(keep, written_sync, SLOTS - 1);
end;

-- later >= earlier, for positions less than half the modulus apart
function at_or_after(later: position_t; earlier: position_t): boolean;
begin
  return distance(later, earlier) < POSITIONS / 2;
end;

procedure pop_in_flight();
begin
  for i: 0..IN_FLIGHT-2 do
    if i + 1 < in_flight_count then
      in_flight[i] := in_flight[i + 1];
    else
      undefine in_flight[i];
    end;
  end;
  undefine in_flight[IN_FLIGHT-1];
  in_flight_count := in_flight_count - 1;
end;

startstate "reset"
  written := 0;
  written_sync := 0;
  fetch := 0;
  undefine in_flight;
  in_flight_count := 0;
  keep := 0;
  keep_sync := 0;
  needed := 0;
  for s: 0..SLOTS-1 do
    slot[s] := EMPTY;
  end;
end;

-- clk_mem side

rule "clk_mem requests a word"
  in_flight_count < IN_FLIGHT
  & distance(fetch, written) < SLOTS + IN_FLIGHT
==>
begin
  in_flight[in_flight_count] := fetch;
  in_flight_count := in_flight_count + 1;
  fetch := (fetch + 1) % POSITIONS;
end;

-- Writes stop while the slot still holds a needed word; a word for a skipped position is dropped
rule "clk_mem word returns"
  in_flight_count > 0
  & distance(written, written_sync) < STALE
==>
var
  position: position_t;
  oldest: position_t;
begin
  position := in_flight[0];
  oldest := keep_seen();
  if position != written then
    if at_or_after(position, written) then
      error "returned word is ahead of the write position";
    end;
    pop_in_flight();
  elsif distance(written, oldest) < SLOTS & at_or_after(written, oldest) then
    slot[written % SLOTS] := position;
    written := (written + 1) % POSITIONS;
    pop_in_flight();
  end;
end;

-- A skip waits for words more than a quarter of the position range behind, to bound read latency
rule "clk_mem skips"
  at_or_after(keep_seen(), written)
  & keep_seen() != written
  & distance(written, written_sync) < STALE
  & (in_flight_count = 0 | distance(written, in_flight[0]) < POSITIONS / 4)
==>
begin
  slot[written % SLOTS] := EMPTY;
  written := (written + 1) % POSITIONS;
  if !at_or_after(fetch, written) then
    fetch := written;
  end;
end;

-- clk_dsp side

rule "window advances"
  distance((needed + 1) % POSITIONS, written) <= AHEAD
==>
begin
  needed := (needed + 1) % POSITIONS;
end;

ruleset jump: jump_t do
  rule "window jumps forward"
    distance((needed + jump) % POSITIONS, written) <= AHEAD
    | distance(written, (needed + jump) % POSITIONS) <= SLOTS
  ==>
  begin
    needed := (needed + jump) % POSITIONS;
  end;
end;

-- U follows the window one step per cycle and stays within SLOTS - 1 of A
rule "keep pointer steps"
  keep != needed
  & (!at_or_after((keep + 1) % POSITIONS, written_seen())
     | distance((keep + 1) % POSITIONS, written_seen()) <= SLOTS - 1)
  & distance(keep, keep_sync) < STALE
==>
begin
  keep := (keep + 1) % POSITIONS;
end;

ruleset offset: offset_t do
  rule "window reads a position"
    true
  ==>
  var
    position: position_t;
    newest: position_t;
  begin
    position := (needed + offset) % POSITIONS;
    newest := written_seen();
    if at_or_after(position, keep)
       & distance(newest, position) <= SLOTS
       & distance(newest, position) > 0 then
      if slot[position % SLOTS] != position then
        error "window marks a word ok that is not its position's";
      end;
    end;
  end;
end;

-- Synchronizers deliver an older value, never a wrong one
ruleset step: step_t do
  rule "clk_dsp sees write position"
    distance(written, written_sync) >= step
  ==>
  begin
    written_sync := (written_sync + step) % POSITIONS;
  end;

  rule "clk_mem sees keep position"
    distance(keep, keep_sync) >= step
  ==>
  begin
    keep_sync := (keep_sync + step) % POSITIONS;
  end;
end;

invariant "pointers stay within the Gray range"
  distance((keep_sync + SLOTS) % POSITIONS, written) < POINTER
  & distance((written_sync + SLOTS - 1) % POSITIONS, keep) < POINTER;
