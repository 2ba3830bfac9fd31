const
  LANES: 2;
  LANE_CHANNELS: 2;
  LANE_BLOCKS: 2;
  WORDS: 2;                      -- word 0 is the timestamp
  SLOTS: 4;                      -- clk_core cycles per ingest word
  WEIGHT_MAX: 1;                 -- channel 0 takes two blocks a visit, the others one
  CHANNELS: LANES * LANE_CHANNELS;
  BLOCKS: LANES * LANE_BLOCKS;

  -- A take that empties a queue in the cycle in which a close joins it makes
  -- the closing block the new head. Set to false for the plain table update,
  -- which loses the closing block.
  CLOSE_REFILLS_TAKEN_QUEUE: true;

type
  lane_t: 0..LANES-1;
  lane_chan_t: 0..LANE_CHANNELS-1;
  lane_block_t: 0..LANE_BLOCKS-1;
  chan_t: 0..CHANNELS-1;
  block_t: 0..BLOCKS-1;
  word_t: 0..WORDS-1;
  stage_t: 1..3;
  slot_t: 0..SLOTS-1;
  age_t: 0..LANE_BLOCKS-1;
  state_t: enum { BLOCK_FREE, BLOCK_OPEN, BLOCK_QUEUED, BLOCK_SENDING };

  record_t: record
    open: boolean;
    block: lane_block_t;
    word: word_t;                -- open word
  end;

  stage_reg_t: record
    valid: boolean;
    chan: lane_chan_t;
    rec: record_t;               -- record as read in L0
    opening: boolean;            -- block taken in L2, timestamp written in L3
  end;

  write_reg_t: record
    valid: boolean;
    block: block_t;
    word: word_t;
    fill: boolean;
  end;

  read_reg_t: record
    valid: boolean;
    block: block_t;
    word: word_t;
    fill: boolean;
  end;

var
  -- LANES
  slot: slot_t;
  records: array[lane_t] of array[lane_chan_t] of record_t;
  stages: array[lane_t] of array[stage_t] of stage_reg_t;
  free_list: array[lane_t] of array[lane_block_t] of boolean;

  -- POOL
  write_reg: array[lane_t] of write_reg_t;
  written: array[block_t] of array[word_t] of boolean;
  fill: array[block_t] of boolean;       -- tells a fill from the one before, undefined while free

  -- QUEUE TABLES
  next_block: array[block_t] of block_t;
  queue_head: array[chan_t] of block_t;
  queue_tail: array[chan_t] of block_t;
  queue_empty: array[chan_t] of boolean;
  age: array[block_t] of age_t;          -- blocks of the same channel closed after this one

  -- DRAIN
  last_lane: lane_t;                     -- lane of the last block taken
  visit_chan: array[lane_t] of chan_t;   -- each lane's current channel
  visit_count: array[lane_t] of 0..WEIGHT_MAX+1;
  sending: boolean;
  send_block: block_t;
  send_word: word_t;
  send_fill: boolean;
  read_reg: read_reg_t;
  return_valid: boolean;
  return_block: block_t;

  -- GHOSTS
  block_state: array[block_t] of state_t;
  owner: array[block_t] of chan_t;

-- FUNCTIONS

function global_chan(l: lane_t; c: lane_chan_t): chan_t;
begin
  return c * LANES + l;
end;

function global_block(l: lane_t; b: lane_block_t): block_t;
begin
  return l * LANE_BLOCKS + b;
end;

function block_lane(b: block_t): lane_t;
begin
  return b / LANE_BLOCKS;
end;

function lane_has_free(l: lane_t): boolean;
begin
  return exists b: lane_block_t do free_list[l][b] endexists;
end;

function weight(c: chan_t): 0..WEIGHT_MAX;
begin
  return (c = 0 ? WEIGHT_MAX : 0);
end;

function in_queue(c: chan_t; b: block_t): boolean;
var
  x: block_t;
begin
  if queue_empty[c] then
    return false;
  end;
  x := queue_head[c];
  for step: 0..BLOCKS-1 do
    if x = b then
      return true;
    end;
    if x = queue_tail[c] then
      return false;
    end;
    if isundefined(next_block[x]) then
      return false;
    end;
    x := next_block[x];
  end;
  return false;
end;

function holders(b: block_t): 0..4*CHANNELS+8;
var
  count: 0..4*CHANNELS+8;
  l: lane_t;
begin
  count := 0;
  l := block_lane(b);
  if free_list[l][b % LANE_BLOCKS] then
    count := count + 1;
  end;
  for c: lane_chan_t do
    if records[l][c].open & global_block(l, records[l][c].block) = b then
      count := count + 1;
    end;
  end;
  for s: stage_t do
    if stages[l][s].valid & stages[l][s].opening & global_block(l, stages[l][s].rec.block) = b then
      count := count + 1;
    end;
  end;
  for c: chan_t do
    if in_queue(c, b) then
      count := count + 1;
    end;
  end;
  if sending & send_block = b then
    count := count + 1;
  end;
  if return_valid & return_block = b then
    count := count + 1;
  end;
  return count;
end;

-- A block taken from a free list gets the fill value that differs from any
-- read or write of its previous fill still in flight, else false, to keep
-- states canonical.
function new_fill(b: block_t): boolean;
begin
  for l: lane_t do
    if write_reg[l].valid & write_reg[l].block = b then
      return !write_reg[l].fill;
    end;
  end;
  if read_reg.valid & read_reg.block = b then
    return !read_reg.fill;
  end;
  if sending & send_block = b then
    return !send_fill;
  end;
  return false;
end;

function takes_free(l: lane_t): boolean;
begin
  return stages[l][2].valid & !stages[l][2].rec.open & lane_has_free(l);
end;

-- START

startstate "reset"
begin
  slot := 0;
  for l: lane_t do
    for c: lane_chan_t do
      records[l][c].open := false;
      undefine records[l][c].block;
      undefine records[l][c].word;
    end;
    for s: stage_t do
      undefine stages[l][s];
      stages[l][s].valid := false;
    end;
    for b: lane_block_t do
      free_list[l][b] := true;
    end;
    undefine write_reg[l];
    write_reg[l].valid := false;
  end;

  for b: block_t do
    undefine written[b];
    undefine fill[b];
    undefine next_block[b];
    undefine age[b];
    block_state[b] := BLOCK_FREE;
    undefine owner[b];
  end;
  for c: chan_t do
    undefine queue_head[c];
    undefine queue_tail[c];
    queue_empty[c] := true;
  end;

  last_lane := LANES - 1;
  for l: lane_t do
    visit_chan[l] := global_chan(l, 0);
    visit_count[l] := 0;
  endfor;
  sending := false;
  undefine send_block;
  undefine send_word;
  undefine send_fill;
  undefine read_reg;
  read_reg.valid := false;
  return_valid := false;
  undefine return_block;
end;

-- CLOCK EDGE
-- Every register is loaded from values of the ending cycle, so the rule
-- reads state first and writes it last.

ruleset sample0: boolean; sample1: boolean; full0: boolean; full1: boolean;
        pick0: lane_block_t; pick1: lane_block_t; room: boolean do
rule "clock"
  (sample0 -> slot < LANE_CHANNELS)
  & (sample1 -> slot < LANE_CHANNELS)
  & (full0 -> stages[0][3].valid & stages[0][3].rec.open & !stages[0][3].opening)
  & (full1 -> stages[1][3].valid & stages[1][3].rec.open & !stages[1][3].opening)
  & (takes_free(0) -> free_list[0][pick0]) & (!takes_free(0) -> pick0 = 0)
  & (takes_free(1) -> free_list[1][pick1]) & (!takes_free(1) -> pick1 = 0)
  & (!room -> sending)
==>
var
  sample: array[lane_t] of boolean;
  full: array[lane_t] of boolean;
  pick: array[lane_t] of lane_block_t;
  next_stages: array[lane_t] of array[stage_t] of stage_reg_t;
  next_write: array[lane_t] of write_reg_t;
  close_valid: array[lane_t] of boolean;
  close_chan: array[lane_t] of chan_t;
  close_block: array[lane_t] of block_t;
  take_valid: boolean;
  take_lane: lane_t;
  take_chan: chan_t;
  take_block: block_t;
  found: boolean;
  span: 0..CHANNELS;
  c: chan_t;
  b: block_t;
  st: stage_reg_t;
  was_empty: array[chan_t] of boolean;
begin
  sample[0] := sample0;
  sample[1] := sample1;
  full[0] := full0;
  full[1] := full1;
  pick[0] := pick0;
  pick[1] := pick1;

  -- MACRO EDGE
  if read_reg.valid then
    b := read_reg.block;
    if block_state[b] != BLOCK_SENDING then
      error "read sampled after the block left the drain";
    end;
    if fill[b] != read_reg.fill then
      error "read sampled after the block left the drain";
    end;
    if isundefined(written[b][read_reg.word]) then
      error "read sampled before its word was written";
    end;
  end;
  for l: lane_t do
    if write_reg[l].valid then
      b := write_reg[l].block;
      if block_state[b] = BLOCK_FREE then
        error "write reached the macro after the block was returned";
      end;
      if fill[b] != write_reg[l].fill then
        error "write reached the macro after the block was returned";
      end;
      if read_reg.valid & read_reg.block = b & read_reg.word = write_reg[l].word then
        error "read and write of one row at one edge";
      end;
      if (sending & send_block = b & send_fill != write_reg[l].fill)
         | (read_reg.valid & read_reg.block = b & read_reg.fill != write_reg[l].fill) then
        error "block written by a new owner before its last read was sampled";
      end;
    end;
  end;

  -- DRAIN
  take_valid := false;
  if !sending & exists d: chan_t do !queue_empty[d] endexists then
    -- The lane other than the last one's goes first when both have a block,
    -- then the weighted round robin over that lane's channels.
    take_lane := (last_lane + 1) % LANES;
    if !(exists d: chan_t do !queue_empty[d] & d % LANES = take_lane endexists) then
      take_lane := last_lane;
    end;
    found := false;
    if !queue_empty[visit_chan[take_lane]] & visit_count[take_lane] < weight(visit_chan[take_lane]) + 1 then
      found := true;
      take_chan := visit_chan[take_lane];
    else
      for offset: 1..CHANNELS do
        if !found & offset % LANES = 0 & !queue_empty[(visit_chan[take_lane] + offset) % CHANNELS] then
          found := true;
          take_chan := (visit_chan[take_lane] + offset) % CHANNELS;
        end;
      end;
    end;
    if !found then
      error "drain waits while a block is queued";
    end;
    take_valid := true;
    take_block := queue_head[take_chan];
    if block_state[take_block] != BLOCK_QUEUED | owner[take_block] != take_chan then
      error "take of a block that is not queued for the channel";
    end;
    if exists x: block_t do
         block_state[x] = BLOCK_QUEUED & owner[x] = take_chan & age[x] > age[take_block]
       endexists then
      error "blocks of a channel leave out of close order";
    end;
  end;

  -- LANES
  for l: lane_t do
    close_valid[l] := false;
    undefine next_write[l];
    next_write[l].valid := false;

    -- L3: merge, pool write, record write-back
    st := stages[l][3];
    if st.valid & st.rec.open then
      b := global_block(l, st.rec.block);
      if block_state[b] != BLOCK_OPEN | owner[b] != global_chan(l, st.chan) then
        error "lane writes a block that the channel does not hold open";
      end;
      if st.opening | full[l] then
        next_write[l].valid := true;
        next_write[l].block := b;
        next_write[l].word := st.rec.word;
        next_write[l].fill := fill[b];
      end;
      if full[l] & st.rec.word = WORDS-1 then
        close_valid[l] := true;
        close_chan[l] := global_chan(l, st.chan);
        close_block[l] := b;
      end;
    end;

    -- L0: record read
    if sample[l] then
      for s: stage_t do
        if stages[l][s].valid & stages[l][s].chan = slot then
          error "record read before its write-back";
        end;
      end;
    end;
  end;

  -- LOAD REGISTERS
  for l: lane_t do
    next_stages[l][3] := stages[l][2];
    next_stages[l][2] := stages[l][1];
    undefine next_stages[l][1];
    next_stages[l][1].valid := sample[l];
    if sample[l] then
      next_stages[l][1].chan := slot;
      next_stages[l][1].rec := records[l][slot];
      next_stages[l][1].opening := false;
    end;

    -- L2: free block taken
    st := stages[l][2];
    if takes_free(l) then
      b := global_block(l, pick[l]);
      free_list[l][pick[l]] := false;
      block_state[b] := BLOCK_OPEN;
      owner[b] := global_chan(l, st.chan);
      fill[b] := new_fill(b);
      next_stages[l][3].rec.open := true;
      next_stages[l][3].rec.block := pick[l];
      next_stages[l][3].rec.word := 0;
      next_stages[l][3].opening := true;
    end;

    -- L3 write-back
    st := stages[l][3];
    if st.valid then
      if close_valid[l] then
        records[l][st.chan].open := false;
        undefine records[l][st.chan].block;
        undefine records[l][st.chan].word;
      elsif st.rec.open & (st.opening | full[l]) then
        records[l][st.chan] := st.rec;
        records[l][st.chan].word := st.rec.word + 1;
      else
        records[l][st.chan] := st.rec;
      end;
    end;

    if write_reg[l].valid then
      written[write_reg[l].block][write_reg[l].word] := true;
    end;
    write_reg[l] := next_write[l];
  end;

  for l: lane_t do
    stages[l] := next_stages[l];
  end;

  -- QUEUE TABLES
  was_empty := queue_empty;
  if take_valid then
    c := take_chan;
    b := take_block;
    block_state[b] := BLOCK_SENDING;
    undefine age[b];
    if b = queue_tail[c] then
      queue_empty[c] := true;
      undefine queue_head[c];
    else
      queue_head[c] := next_block[b];
    end;
    undefine next_block[b];
  end;
  for l: lane_t do
    if close_valid[l] then
      c := close_chan[l];
      b := close_block[l];
      for x: block_t do
        if block_state[x] = BLOCK_QUEUED & owner[x] = c then
          age[x] := age[x] + 1;
        end;
      end;
      age[b] := 0;
      block_state[b] := BLOCK_QUEUED;
      if was_empty[c] | (CLOSE_REFILLS_TAKEN_QUEUE & queue_empty[c]) then
        queue_head[c] := b;
        queue_empty[c] := false;
      else
        next_block[queue_tail[c]] := b;
      end;
      queue_tail[c] := b;
    end;
  end;
  for d: chan_t do
    if queue_empty[d] then
      undefine queue_tail[d];
    end;
  end;

  -- DRAIN REGISTERS
  if return_valid then
    b := return_block;
    block_state[b] := BLOCK_FREE;
    free_list[block_lane(b)][b % LANE_BLOCKS] := true;
    undefine owner[b];
    undefine written[b];
    undefine fill[b];
    return_valid := false;
    undefine return_block;
  end;

  undefine read_reg;
  read_reg.valid := false;
  if sending & room then
    read_reg.valid := true;
    read_reg.block := send_block;
    read_reg.word := send_word;
    read_reg.fill := send_fill;
    if send_word = WORDS-1 then
      return_valid := true;
      return_block := send_block;
      sending := false;
      undefine send_block;
      undefine send_word;
      undefine send_fill;
    else
      send_word := send_word + 1;
    end;
  end;

  if take_valid then
    if take_chan = visit_chan[take_lane] & visit_count[take_lane] < weight(visit_chan[take_lane]) + 1 then
      visit_count[take_lane] := visit_count[take_lane] + 1;
    else
      visit_chan[take_lane] := take_chan;
      visit_count[take_lane] := 1;
    end;
    last_lane := take_lane;
    sending := true;
    send_block := take_block;
    send_word := 0;
    send_fill := fill[take_block];
  end;

  slot := (slot + 1) % SLOTS;
end;
end;

-- OWNERSHIP

invariant "every block is in exactly one place"
  forall b: block_t do holders(b) = 1 endforall;

invariant "block state agrees with its holder"
  forall b: block_t do
    (block_state[b] = BLOCK_FREE) = free_list[block_lane(b)][b % LANE_BLOCKS]
    & (block_state[b] = BLOCK_QUEUED) = (exists c: chan_t do in_queue(c, b) endexists)
    & (block_state[b] = BLOCK_QUEUED -> in_queue(owner[b], b))
    & (block_state[b] = BLOCK_SENDING)
      = ((sending & send_block = b) | (return_valid & return_block = b))
  endforall;

invariant "queues are well formed"
  forall c: chan_t do
    !queue_empty[c] -> in_queue(c, queue_tail[c]) & isundefined(next_block[queue_tail[c]])
  endforall;

-- PROGRESS

liveness "every queued block can leave"
  !sending & !return_valid & forall c: chan_t do queue_empty[c] endforall;
