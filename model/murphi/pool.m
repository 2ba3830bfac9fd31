const
  LANES: 2;
  LANE_CHANNELS: 2;
  LANE_BLOCKS: 2;
  WORDS: 3;                      -- word 0 is the timestamp
  WEIGHT_MAX: 1;                 -- channel 0 takes two blocks a visit, the others one
  CHANNELS: LANES * LANE_CHANNELS;
  BLOCKS: LANES * LANE_BLOCKS;

  -- Readings of the specification that the model rejects. Each one set to
  -- true gives the counterexample listed in Block pool protocol models, section Decisions.
  FLUSH_CLOSES_IN_ROUND_ONE: false;
  SEARCH_SKIPS_CURRENT: false;

type
  lane_t: 0..LANES-1;
  chan_t: 0..CHANNELS-1;
  block_t: 0..BLOCKS-1;
  word_t: 0..WORDS-1;
  age_t: 0..LANE_BLOCKS-1;
  weight_t: 0..WEIGHT_MAX;
  state_t: enum { BLOCK_FREE, BLOCK_OPEN, BLOCK_QUEUED, BLOCK_SENDING };
  phase_t: enum { RUNNING, ROUND_ONE, ROUND_TWO };

  record_t: record
    open: boolean;
    block: block_t;
    word: word_t;                -- open word, 1 to WORDS-1
    pad_next: boolean;           -- flush left fewer than 25 bits, next word still to write
  end;

var
  -- BLOCK MANAGER
  block_state: array[block_t] of state_t;
  free_list: array[block_t] of boolean;
  owner: array[block_t] of chan_t;
  age: array[block_t] of age_t;          -- blocks of the same channel closed after this one
  last_word: array[block_t] of word_t;   -- last word a decoder reads
  next_block: array[block_t] of block_t;
  queue_head: array[chan_t] of block_t;
  queue_tail: array[chan_t] of block_t;
  queue_empty: array[chan_t] of boolean;

  -- LANES AND POOL
  records: array[chan_t] of record_t;
  pool: array[block_t] of array[word_t] of chan_t;   -- writer of each word, undefined once returned
  flush_phase: phase_t;
  flush_chan: chan_t;

  -- DRAIN
  weight: array[chan_t] of weight_t;
  last_lane: lane_t;                     -- lane of the last block taken
  visit_chan: array[lane_t] of chan_t;   -- each lane's current channel
  visit_count: array[lane_t] of 0..WEIGHT_MAX+1;
  sending: boolean;
  send_block: block_t;
  send_word: word_t;
  return_pending: boolean;
  return_block: block_t;

-- FUNCTIONS

function chan_lane(c: chan_t): lane_t;
begin
  return c % LANES;
end;

function block_lane(b: block_t): lane_t;
begin
  return b / LANE_BLOCKS;
end;

function lane_has_free(l: lane_t): boolean;
begin
  return exists b: block_t do free_list[b] & block_lane(b) = l endexists;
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

function holders(b: block_t): 0..CHANNELS+CHANNELS+3;
var
  count: 0..CHANNELS+CHANNELS+3;
begin
  count := 0;
  if free_list[b] then
    count := count + 1;
  end;
  for c: chan_t do
    if records[c].open & records[c].block = b then
      count := count + 1;
    end;
    if in_queue(c, b) then
      count := count + 1;
    end;
  end;
  if sending & send_block = b then
    count := count + 1;
  end;
  if return_pending & return_block = b then
    count := count + 1;
  end;
  return count;
end;

-- MESSAGES TO THE BLOCK MANAGER

procedure take_free(c: chan_t; b: block_t);
begin
  if block_state[b] != BLOCK_FREE | !free_list[b] then
    error "take of a block that is not free";
  end;
  if block_lane(b) != chan_lane(c) then
    error "take of another lane's block";
  end;
  free_list[b] := false;
  block_state[b] := BLOCK_OPEN;
  owner[b] := c;
end;

procedure close_block(c: chan_t; last: word_t);
var
  b: block_t;
begin
  b := records[c].block;
  if block_state[b] != BLOCK_OPEN | owner[b] != c then
    error "close of a block that the channel does not hold open";
  end;
  block_state[b] := BLOCK_QUEUED;
  for x: block_t do
    if block_state[x] = BLOCK_QUEUED & owner[x] = c & x != b then
      age[x] := age[x] + 1;
    end;
  end;
  age[b] := 0;
  last_word[b] := last;
  if queue_empty[c] then
    queue_head[c] := b;
    queue_empty[c] := false;
  else
    next_block[queue_tail[c]] := b;
  end;
  queue_tail[c] := b;

  records[c].open := false;
  records[c].pad_next := false;
  undefine records[c].block;
  undefine records[c].word;
end;

procedure take_queued(c: chan_t);
var
  b: block_t;
begin
  if queue_empty[c] then
    error "take from an empty queue";
  end;
  b := queue_head[c];
  if block_state[b] != BLOCK_QUEUED | owner[b] != c then
    error "take of a block that is not queued for the channel";
  end;
  if exists x: block_t do block_state[x] = BLOCK_QUEUED & owner[x] = c & age[x] > age[b] endexists then
    error "blocks of a channel leave out of close order";
  end;
  undefine age[b];

  if b = queue_tail[c] then
    queue_empty[c] := true;
    undefine queue_head[c];
    undefine queue_tail[c];
  else
    queue_head[c] := next_block[b];
  end;
  undefine next_block[b];
  block_state[b] := BLOCK_SENDING;
  sending := true;
  send_block := b;
  send_word := 0;
end;

procedure return_free(b: block_t);
begin
  if block_state[b] != BLOCK_SENDING then
    error "return of a block that is not sending";
  end;
  block_state[b] := BLOCK_FREE;
  free_list[b] := true;
  undefine owner[b];
  undefine last_word[b];
  undefine pool[b];
end;

-- MESSAGES TO THE POOL

procedure write_word(c: chan_t; w: word_t);
var
  b: block_t;
begin
  b := records[c].block;
  if block_state[b] != BLOCK_OPEN | owner[b] != c then
    error "write to a block that the channel does not hold open";
  end;
  pool[b][w] := c;
end;

procedure read_word(b: block_t; w: word_t);
begin
  if block_state[b] != BLOCK_SENDING then
    error "read of a block that is not sending";
  end;
  if w <= last_word[b] then
    if isundefined(pool[b][w]) then
      error "read of a word that this fill never wrote";
    end;
    if pool[b][w] != owner[b] then
      error "read of a word written for another fill";
    end;
  end;
end;

-- START

startstate "reset"
begin
  for b: block_t do
    block_state[b] := BLOCK_FREE;
    free_list[b] := true;
    undefine owner[b];
    undefine age[b];
    undefine last_word[b];
    undefine next_block[b];
    undefine pool[b];
  end;
  for c: chan_t do
    undefine queue_head[c];
    undefine queue_tail[c];
    queue_empty[c] := true;
    records[c].open := false;
    records[c].pad_next := false;
    undefine records[c].block;
    undefine records[c].word;
  end;
  flush_phase := RUNNING;
  flush_chan := 0;

  for c: chan_t do
    weight[c] := (c = 0 ? WEIGHT_MAX : 0);
  end;
  last_lane := LANES - 1;
  for l: lane_t do
    visit_chan[l] := l;
    visit_count[l] := 0;
  endfor;
  sending := false;
  undefine send_block;
  undefine send_word;
  return_pending := false;
  undefine return_block;
end;

-- LANE

ruleset c: chan_t; b: block_t do
  rule "sample opens a block"
    flush_phase = RUNNING & !records[c].open & free_list[b] & block_lane(b) = chan_lane(c)
  ==>
  begin
    take_free(c, b);
    records[c].open := true;
    records[c].block := b;
    records[c].word := 1;
    write_word(c, 0);
  end;
end;

ruleset c: chan_t do
  rule "sample dropped"
    flush_phase = RUNNING & !records[c].open & !lane_has_free(chan_lane(c))
  ==>
  begin
    -- The gap flag is left out, so a drop changes no state here.
    assert !lane_has_free(chan_lane(c)) "sample dropped with a free block in the lane";
  end;

  rule "sample completes a word"
    flush_phase = RUNNING & records[c].open & records[c].word < WORDS-1
  ==>
  begin
    write_word(c, records[c].word);
    records[c].word := records[c].word + 1;
  end;

  rule "sample closes the block"
    flush_phase = RUNNING & records[c].open & records[c].word = WORDS-1
  ==>
  begin
    write_word(c, WORDS-1);
    close_block(c, WORDS-1);
  end;
end;

-- FLUSH

rule "flush starts"
  flush_phase = RUNNING
==>
begin
  flush_phase := ROUND_ONE;
  flush_chan := 0;
end;

ruleset short: boolean do
  rule "flush operation"
    flush_phase != RUNNING
    & (short -> flush_phase = ROUND_ONE & records[flush_chan].open & records[flush_chan].word < WORDS-1)
  ==>
  var
    c: chan_t;
    w: word_t;
  begin
    c := flush_chan;
    if records[c].open then
      w := records[c].word;
      if flush_phase = ROUND_ONE then
        write_word(c, w);
        if !short then
          close_block(c, w);
        elsif FLUSH_CLOSES_IN_ROUND_ONE then
          close_block(c, w + 1);
        else
          records[c].word := w + 1;
          records[c].pad_next := true;
        end;
      else
        if !records[c].pad_next then
          error "block still open in the second flush round without a word to pad";
        end;
        write_word(c, w);
        close_block(c, w);
      end;
    end;

    if c < CHANNELS-1 then
      flush_chan := c + 1;
    elsif flush_phase = ROUND_ONE then
      flush_phase := ROUND_TWO;
      flush_chan := 0;
    else
      flush_phase := RUNNING;
      flush_chan := 0;
    end;
  end;
end;

-- DRAIN

rule "drain takes a block"
  !sending & exists c: chan_t do !queue_empty[c] endexists
==>
var
  found: boolean;
  pick: chan_t;
  lane: lane_t;
  candidate: chan_t;
  span: 0..CHANNELS;
begin
  -- The lane other than the last one's goes first when both have a block.
  lane := (last_lane + 1) % LANES;
  if !(exists c: chan_t do !queue_empty[c] & chan_lane(c) = lane endexists) then
    lane := last_lane;
  end;

  -- Weighted round robin over the lane's channels, in lane channel order.
  found := false;
  if !queue_empty[visit_chan[lane]] & visit_count[lane] < weight[visit_chan[lane]] + 1 then
    found := true;
    pick := visit_chan[lane];
    visit_count[lane] := visit_count[lane] + 1;
  else
    span := SEARCH_SKIPS_CURRENT ? CHANNELS - LANES : CHANNELS;
    for offset: 1..CHANNELS do
      if offset % LANES = 0 then
        candidate := (visit_chan[lane] + offset) % CHANNELS;
        if !found & offset <= span & !queue_empty[candidate] then
          found := true;
          pick := candidate;
        end;
      end;
    end;
    if found then
      visit_chan[lane] := pick;
      visit_count[lane] := 1;
    end;
  end;
  if !found then
    error "drain waits while a block is queued";
  end;

  last_lane := lane;
  take_queued(pick);
end;

rule "drain reads a word"
  sending & !(send_word = WORDS-1 & return_pending)
==>
begin
  read_word(send_block, send_word);
  if send_word = WORDS-1 then
    return_pending := true;
    return_block := send_block;
    sending := false;
    undefine send_block;
    undefine send_word;
  else
    send_word := send_word + 1;
  end;
end;

rule "drain returns a block"
  return_pending
==>
begin
  return_free(return_block);
  return_pending := false;
  undefine return_block;
end;

-- OWNERSHIP

invariant "every block is in exactly one place"
  forall b: block_t do holders(b) = 1 endforall;

invariant "block state agrees with its holder"
  forall b: block_t do
    (block_state[b] = BLOCK_FREE) = free_list[b]
    & (block_state[b] = BLOCK_OPEN)
      = (exists c: chan_t do records[c].open & records[c].block = b endexists)
    & (block_state[b] = BLOCK_QUEUED) = (exists c: chan_t do in_queue(c, b) endexists)
    & (block_state[b] = BLOCK_SENDING)
      = ((sending & send_block = b) | (return_pending & return_block = b))
    & (block_state[b] = BLOCK_OPEN -> records[owner[b]].open & records[owner[b]].block = b)
    & (block_state[b] = BLOCK_QUEUED -> in_queue(owner[b], b))
  endforall;

invariant "a lane holds only its own blocks"
  forall c: chan_t do
    (records[c].open -> block_lane(records[c].block) = chan_lane(c))
    & forall b: block_t do in_queue(c, b) -> block_lane(b) = chan_lane(c) endforall
  endforall;

invariant "queues are well formed"
  forall c: chan_t do
    !queue_empty[c] -> in_queue(c, queue_tail[c]) & isundefined(next_block[queue_tail[c]])
  endforall;

-- PROGRESS

liveness "every block can return to its free list"
  flush_phase = RUNNING & forall b: block_t do free_list[b] endforall;

liveness "every lane can open a block"
  forall l: lane_t do lane_has_free(l) endforall;
