-- Write staging buffer pointers, clk_dsp to clk_mem, cycle by cycle
--
-- Left out: the AXI4 side (clk_mem reads whenever it may), the clock ratio (any
-- interleaving of the two clocks), stream restart, and lags beyond GAP and STALE.

const
  SLOTS: 4;        -- 256 in the design
  POINTER: 8;      -- Gray pointer range, 2 * SLOTS
  POSITIONS: 32;   -- converter positions are kept modulo POSITIONS
  GAP: 12;         -- longest lag of clk_mem behind the converter
  STALE: 3;        -- longest lag of a synchronized pointer, in positions
  PERIOD: 8;       -- clk_dsp cycles per sample
  EMPTY: 32;       -- slot holds no unread sample

type
  position_t: 0..POSITIONS-1;
  tag_t: 0..EMPTY;
  step_t: 1..POINTER-1;

var
  input_position: position_t;   -- k, next converter sample
  exposed: position_t;          -- W_exposed, clk_dsp
  exposed_sync: position_t;     -- W_exposed as clk_mem sees it
  read_position: position_t;    -- R, clk_mem
  read_sync: position_t;        -- R as clk_dsp sees it
  cycle: 0..PERIOD-1;
  slot: array[0..SLOTS-1] of tag_t;
  dropped: array[position_t] of boolean;

function distance(later: position_t; earlier: position_t): position_t;
begin
  return (later + POSITIONS - earlier) % POSITIONS;
end;

-- Only the low bits of a pointer cross; each side rebuilds the full value from its own
function rebuilt_behind(own: position_t; seen: position_t): position_t;
begin
  return (own + POSITIONS - (own % POINTER + POINTER - seen % POINTER) % POINTER) % POSITIONS;
end;

function rebuilt_ahead(own: position_t; seen: position_t): position_t;
begin
  return (own + (seen % POINTER + POINTER - own % POINTER) % POINTER) % POSITIONS;
end;

startstate "reset"
  input_position := 0;
  exposed := 0;
  exposed_sync := 0;
  read_position := 0;
  read_sync := 0;
  cycle := 0;
  for s: 0..SLOTS-1 do
    slot[s] := EMPTY;
  end;
  for p: position_t do
    dropped[p] := false;
  end;
end;

-- The converter waits at cycle 0 while clk_mem lags by GAP samples, to bound the state space
rule "clk_dsp cycle"
  true
==>
var
  oldest: position_t;
  target: 0..SLOTS-1;
begin
  oldest := rebuilt_behind(exposed, read_sync);

  -- Converter sample, stored or counted as lost
  if cycle = 0 & distance(input_position, read_position) < GAP then
    target := input_position % SLOTS;
    if distance(input_position, oldest) < SLOTS then
      if slot[target] != EMPTY then
        error "stored sample overwritten before clk_mem read it";
      end;
      slot[target] := input_position;
    else
      dropped[input_position] := true;
    end;
    input_position := (input_position + 1) % POSITIONS;
    cycle := 1;
  elsif cycle != 0 then
    cycle := (cycle + 1) % PERIOD;
  end;

  -- Exposed position steps once toward the converter, at most POINTER - 1 ahead of R
  if distance(input_position, exposed) > 0
     & distance((exposed + 1) % POSITIONS, oldest) <= POINTER - 1
     & distance(exposed, exposed_sync) < STALE then
    exposed := (exposed + 1) % POSITIONS;
  end;
end;

-- Both pointer moves wait for a stale synchronizer, to bound its delay
rule "clk_mem cycle"
  distance(rebuilt_ahead(read_position, exposed_sync), read_position) > 0
  & distance(read_position, read_sync) < STALE
==>
var
  word: tag_t;
begin
  word := slot[read_position % SLOTS];
  if !dropped[read_position] & word != read_position then
    error "ring position gets the word of another sample";
  end;
  if word = read_position then
    slot[read_position % SLOTS] := EMPTY;
  end;
  dropped[read_position] := false;
  read_position := (read_position + 1) % POSITIONS;
end;

-- Synchronizers deliver an older value, never a wrong one
ruleset step: step_t do
  rule "clk_mem sees exposed position"
    distance(exposed, exposed_sync) >= step
  ==>
  begin
    exposed_sync := (exposed_sync + step) % POSITIONS;
  end;

  rule "clk_dsp sees read position"
    distance(read_position, read_sync) >= step
  ==>
  begin
    read_sync := (read_sync + step) % POSITIONS;
  end;
end;

invariant "pointers stay within the Gray range"
  distance(exposed, read_sync) < POINTER
  & distance(exposed_sync, read_position) < POINTER;
