-- Ring buffer traffic of both legs through the shared AXI4 master
--
-- Left out: staging buffers, burst addresses beyond the ring slot, error responses,
-- the drain after a reset, the skip of a jumping reader (every burst is read once),
-- and bursts of eight beats (two are kept, first and last).

const
  LEGS: 2;
  RING: 4;          -- bursts per ring
  BEATS: 2;         -- beats per burst, first and last of the eight
  OUTSTANDING: 2;   -- per leg and direction
  NUMBERS: 8;       -- burst numbers are kept modulo 2 * RING
  CHANNEL: 2;       -- depth of the AW, W and AR channels
  SLAVE_WRITES: 4;  -- LEGS * OUTSTANDING

type
  leg_t: 0..LEGS-1;
  number_t: 0..NUMBERS-1;
  beat_t: 0..BEATS-1;
  slot_t: 0..RING-1;
  count_t: 0..OUTSTANDING;
  word_t: 0..NUMBERS;  -- NUMBERS marks a word never written

  request_t: record
    leg: leg_t;
    number: number_t;
  end;

  -- AXI4 W carries no ID; leg and number are what the master meant to send
  write_beat_t: record
    leg: leg_t;
    number: number_t;
    beat: beat_t;
    last: boolean;
  end;

var
  -- master
  write_next: array[leg_t] of number_t;
  write_acked: array[leg_t] of number_t;
  read_next: array[leg_t] of number_t;
  read_done: array[leg_t] of number_t;
  read_beat: array[leg_t] of beat_t;
  w_order: array[0..SLAVE_WRITES-1] of request_t;
  w_order_count: 0..SLAVE_WRITES;
  w_order_beat: beat_t;

  -- channels
  w_channel: array[0..CHANNEL-1] of write_beat_t;
  w_count: 0..CHANNEL;
  ar_channel: array[0..CHANNEL-1] of request_t;
  ar_count: 0..CHANNEL;

  -- memory and interconnect
  slave_writes: array[0..SLAVE_WRITES-1] of request_t;
  slave_write_count: 0..SLAVE_WRITES;
  slave_write_beat: beat_t;
  b_ready: array[leg_t] of count_t;
  slave_reads: array[leg_t] of array[0..OUTSTANDING-1] of number_t;
  slave_read_count: array[leg_t] of count_t;
  slave_read_beat: array[leg_t] of beat_t;
  memory: array[leg_t] of array[slot_t] of array[beat_t] of word_t;

function distance(later: number_t; earlier: number_t): 0..NUMBERS-1;
begin
  return (later + NUMBERS - earlier) % NUMBERS;
end;

function next_number(n: number_t): number_t;
begin
  return (n + 1) % NUMBERS;
end;

function slot_of(n: number_t): slot_t;
begin
  return n % RING;
end;

-- Queue helpers

procedure pop_w_order();
begin
  for i: 0..SLAVE_WRITES-2 do
    if i + 1 < w_order_count then
      w_order[i] := w_order[i + 1];
    else
      undefine w_order[i];
    end;
  end;
  undefine w_order[SLAVE_WRITES-1];
  w_order_count := w_order_count - 1;
end;

procedure pop_w();
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < w_count then
      w_channel[i] := w_channel[i + 1];
    else
      undefine w_channel[i];
    end;
  end;
  undefine w_channel[CHANNEL-1];
  w_count := w_count - 1;
end;

procedure pop_ar();
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < ar_count then
      ar_channel[i] := ar_channel[i + 1];
    else
      undefine ar_channel[i];
    end;
  end;
  undefine ar_channel[CHANNEL-1];
  ar_count := ar_count - 1;
end;

procedure pop_slave_write();
begin
  for i: 0..SLAVE_WRITES-2 do
    if i + 1 < slave_write_count then
      slave_writes[i] := slave_writes[i + 1];
    else
      undefine slave_writes[i];
    end;
  end;
  undefine slave_writes[SLAVE_WRITES-1];
  slave_write_count := slave_write_count - 1;
end;

procedure pop_slave_read(l: leg_t);
begin
  for i: 0..OUTSTANDING-2 do
    if i + 1 < slave_read_count[l] then
      slave_reads[l][i] := slave_reads[l][i + 1];
    else
      undefine slave_reads[l][i];
    end;
  end;
  undefine slave_reads[l][OUTSTANDING-1];
  slave_read_count[l] := slave_read_count[l] - 1;
end;

startstate "reset"
  for l: leg_t do
    write_next[l] := 0;
    write_acked[l] := 0;
    read_next[l] := 0;
    read_done[l] := 0;
    read_beat[l] := 0;
    b_ready[l] := 0;
    slave_read_count[l] := 0;
    slave_read_beat[l] := 0;
    undefine slave_reads[l];
    for s: slot_t do
      for b: beat_t do
        memory[l][s][b] := NUMBERS;
      end;
    end;
  end;
  undefine w_order;
  w_order_count := 0;
  w_order_beat := 0;
  undefine w_channel;
  w_count := 0;
  undefine ar_channel;
  ar_count := 0;
  undefine slave_writes;
  slave_write_count := 0;
  slave_write_beat := 0;
end;

ruleset l: leg_t do

  -- A slot is written again only after the read of its previous burst has completed
  rule "master issues AW"
    distance(write_next[l], write_acked[l]) < OUTSTANDING
    & distance(write_next[l], read_done[l]) < RING
  ==>
  begin
    slave_writes[slave_write_count].leg := l;
    slave_writes[slave_write_count].number := write_next[l];
    slave_write_count := slave_write_count + 1;
    w_order[w_order_count].leg := l;
    w_order[w_order_count].number := write_next[l];
    w_order_count := w_order_count + 1;
    write_next[l] := next_number(write_next[l]);
  end;

  -- Reads only bursts whose write response has returned
  rule "master issues AR"
    distance(read_next[l], read_done[l]) < OUTSTANDING
    & distance(write_acked[l], read_next[l]) > 0
    & ar_count < CHANNEL
  ==>
  begin
    ar_channel[ar_count].leg := l;
    ar_channel[ar_count].number := read_next[l];
    ar_count := ar_count + 1;
    read_next[l] := next_number(read_next[l]);
  end;

  rule "B response"
    b_ready[l] > 0
  ==>
  begin
    b_ready[l] := b_ready[l] - 1;
    if distance(write_next[l], write_acked[l]) = 0 then
      error "B response with no write outstanding";
    end;
    for i: 0..SLAVE_WRITES-1 do
      if i < w_order_count then
        if w_order[i].leg = l & w_order[i].number = write_acked[l] then
          error "B response before the last W beat was sent";
        end;
      end;
    end;
    write_acked[l] := next_number(write_acked[l]);
  end;

  rule "slave accepts AR"
    ar_count > 0
    & ar_channel[0].leg = l
    & slave_read_count[l] < OUTSTANDING
  ==>
  begin
    slave_reads[l][slave_read_count[l]] := ar_channel[0].number;
    slave_read_count[l] := slave_read_count[l] + 1;
    pop_ar();
  end;

  -- R beats of the two IDs interleave in any order
  rule "R beat"
    slave_read_count[l] > 0
  ==>
  var
    number: number_t;
    beat: beat_t;
    data: word_t;
    last: boolean;
  begin
    number := slave_reads[l][0];
    beat := slave_read_beat[l];
    data := memory[l][slot_of(number)][beat];
    last := beat = BEATS - 1;
    if last then
      pop_slave_read(l);
      slave_read_beat[l] := 0;
    else
      slave_read_beat[l] := beat + 1;
    end;

    if distance(read_next[l], read_done[l]) = 0 then
      error "R beat with no read outstanding";
    end;
    if beat != read_beat[l] then
      error "R beat out of order";
    end;
    if data != read_done[l] then
      error "read returned a word of another burst";
    end;
    if last != (read_beat[l] = BEATS - 1) then
      error "RLAST on the wrong beat";
    end;
    if last then
      read_beat[l] := 0;
      read_done[l] := next_number(read_done[l]);
    else
      read_beat[l] := read_beat[l] + 1;
    end;
  end;

end;

-- W beats leave in AW order
rule "master sends W beat"
  w_order_count > 0
  & w_count < CHANNEL
==>
begin
  w_channel[w_count].leg := w_order[0].leg;
  w_channel[w_count].number := w_order[0].number;
  w_channel[w_count].beat := w_order_beat;
  w_channel[w_count].last := w_order_beat = BEATS - 1;
  w_count := w_count + 1;
  if w_order_beat = BEATS - 1 then
    pop_w_order();
    w_order_beat := 0;
  else
    w_order_beat := w_order_beat + 1;
  end;
end;

-- The slave pairs each W beat with the oldest AW that still needs data
rule "slave accepts W beat"
  w_count > 0
  & slave_write_count > 0
==>
var
  target: request_t;
  beat: write_beat_t;
begin
  target := slave_writes[0];
  beat := w_channel[0];
  pop_w();
  if beat.leg != target.leg | beat.number != target.number then
    error "W beat does not belong to the oldest AW";
  end;
  if beat.last != (slave_write_beat = BEATS - 1) then
    error "WLAST on the wrong beat";
  end;
  memory[target.leg][slot_of(target.number)][slave_write_beat] := beat.number;
  if slave_write_beat = BEATS - 1 then
    pop_slave_write();
    slave_write_beat := 0;
    b_ready[target.leg] := b_ready[target.leg] + 1;
  else
    slave_write_beat := slave_write_beat + 1;
  end;
end;

-- Every acknowledged burst stays in memory until its read completes
invariant "acknowledged bursts are intact"
  forall l: leg_t do
    forall k: 0..RING-1 do
      forall b: beat_t do
        k < distance(write_acked[l], read_done[l])
        -> memory[l][slot_of((read_done[l] + k) % NUMBERS)][b] = (read_done[l] + k) % NUMBERS
      end
    end
  end;
