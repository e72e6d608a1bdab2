-- ============================================================================
-- claim_pipeline.m    Claim table pipeline, cycle by cycle
-- ============================================================================

const
  BINS        : 2;
  SLOTS       : 2;
  SEEDS       : 3;
  FRAMES      : 4;
  CUT         : 2;      -- a chi-square of 2 is a winner rejected by the cut
  FREE        : 3;

  -- edges after the partner-row read
  FLAG_EDGE   : 13;     -- flag row sampled
  READ_EDGE   : 14;     -- claim SRAM read, flag bits taken from the row
  WRITE_EDGE  : 16;     -- claim write, flag set, count release, record

type
  bin_t       : 0..BINS-1;
  slot_t      : 0..SLOTS-1;
  seed_t      : 0..SEEDS-1;
  seed_count_t: 0..SEEDS;
  frame_t     : 0..FRAMES-1;
  parity_t    : 0..1;
  age_t       : 0..WRITE_EDGE-1;

  -- claims are chi-squares, FREE stands for 8'hFF
  claim_t     : 0..FREE;
  chi2_t      : 0..CUT;
  word_t      : array [slot_t] of claim_t;

  -- winner numbers a candidate as bin * SLOTS + slot, BINS * SLOTS is none
  winner_t    : 0..BINS*SLOTS;

  seed_data_t : record
    frame     : frame_t;
    age       : age_t;
  end;

  result_t    : record
    full      : boolean;
    write     : boolean;
    replaces  : boolean;
    bin       : bin_t;
    word      : word_t;
  end;

  loading_t   : enum { OPEN, EMPTY, FILLED };
  op_t        : enum { IDLE, SEED_BIN, PARTNER, PARTNER_HOLD, NEIGHBOR };
  action_t    : enum { BUBBLE, PULL, ISSUE };

var
  -- claim table
  sram        : array [bin_t] of word_t;
  flag        : array [bin_t] of array [parity_t] of boolean;
  flag_row    : array [bin_t] of boolean;
  result      : result_t;

  -- seeds in flight, by seed number
  seeds       : array [seed_t] of seed_data_t;

  -- frame control
  frame         : frame_t;
  linked_done   : boolean;
  loading       : loading_t;
  in_flight     : array [parity_t] of seed_count_t;
  clear_pending : boolean;
  clear_parity  : parity_t;
  clear_strobe  : boolean;

  -- seed reader
  op          : op_t;
  bin_counted : boolean;
  frame_open  : boolean;
  last_seed   : boolean;
  next_seed   : seed_count_t;

  -- sequential claim table and live links of the frame being recorded
  record_frame : frame_t;
  next_record : seed_count_t;
  shadow      : array [bin_t] of word_t;
  held        : array [bin_t] of array [slot_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function parity(f: frame_t): parity_t;
begin
  return f % 2;
end;

function seed_at(age: age_t): seed_count_t;
begin
  for s: seed_t do
    if !isundefined(seeds[s].age) then
      if seeds[s].age = age then
        return s;
      endif;
    endif;
  endfor;
  return SEEDS;
end;

function pipeline_empty(): boolean;
begin
  for s: seed_t do
    if !isundefined(seeds[s].age) then
      return false;
    endif;
  endfor;
  return !result.full;
end;

procedure empty_result();
begin
  result.full := false;
  undefine result.write;
  undefine result.replaces;
  undefine result.bin;
  undefine result.word;
end;

-- the swap into frame f, whose seeds are still in the loading half
procedure link_frame(kind: loading_t; f: frame_t);
begin
  frame         := f;
  linked_done   := (kind = EMPTY);
  frame_open    := (kind = FILLED);
  bin_counted   := false;
  loading       := OPEN;
  clear_pending := true;
  clear_parity  := parity(f);
end;

procedure reset_model(kind: loading_t);
begin
  -- the claim SRAMs are not reset, so they start holding the strongest claim
  -- to make any stale word that leaks past a clear flag visible
  for b: bin_t do
    for s: slot_t do
      sram[b][s] := 0;
    endfor;
    for p: parity_t do
      flag[b][p] := false;
    endfor;
  endfor;
  undefine flag_row;
  empty_result();
  undefine seeds;

  in_flight[0] := 0;
  in_flight[1] := 0;
  clear_strobe := false;
  op           := IDLE;
  undefine last_seed;
  next_seed    := 0;
  link_frame(kind, 0);

  undefine record_frame;
  next_record := 0;
  undefine shadow;
  undefine held;
end;

-- ----------------------------------------------------------------------------
-- Record check against the sequential claim table
-- ----------------------------------------------------------------------------

procedure check_record(seed: seed_t; f: frame_t; found: boolean; bin: bin_t;
                       slot: slot_t; chi2: chi2_t; linked: boolean;
                       replaces: boolean);
var
  expect   : boolean;
  withdraw : boolean;
begin
  -- order
  if seed != next_record then
    error "record out of seed order";
  endif;
  next_record := next_record + 1;
  if isundefined(record_frame) | record_frame != f then
    if !isundefined(record_frame) & record_frame > f then
      error "record of an older frame";
    endif;
    record_frame := f;
    for b: bin_t do
      for s: slot_t do
        shadow[b][s] := FREE;
        held[b][s]   := false;
      endfor;
    endfor;
  endif;

  -- data
  expect   := false;
  withdraw := false;
  if found then
    expect   := chi2 < CUT & chi2 < shadow[bin][slot];
    withdraw := expect & shadow[bin][slot] != FREE;
    if expect then
      shadow[bin][slot] := chi2;
    endif;
  endif;
  if linked != expect then
    error "linked differs from the sequential claim table";
  endif;
  if replaces != withdraw then
    error "replaces differs from the sequential claim table";
  endif;

  -- ownership
  if linked then
    if held[bin][slot] & !replaces then
      error "partner slot held by two live links";
    endif;
    if !held[bin][slot] & replaces then
      error "replaces with no live link to withdraw";
    endif;
    held[bin][slot] := true;
  endif;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

function swap_due(): boolean;
begin
  return linked_done & loading != OPEN;
end;

procedure clock(action: action_t; last: boolean; winner: winner_t;
                chi2: chi2_t; close: loading_t);
var
  clear_next   : boolean;
  swap         : boolean;
  writer       : seed_count_t;
  reader       : seed_count_t;
  sampler      : seed_count_t;
  write_enable : boolean;
  write_bin    : bin_t;
  write_parity : parity_t;
  write_word   : word_t;
  captured     : array [bin_t] of word_t;
  found        : boolean;
  bin          : bin_t;
  slot         : slot_t;
  old_claim    : claim_t;
  linked       : boolean;
  replaces     : boolean;
  p            : parity_t;
begin
  -- decisions from the registers before the edge
  clear_next   := clear_pending & in_flight[clear_parity] = 0;
  swap         := swap_due();

  -- claim write and count release, written or not
  write_enable := false;
  writer := seed_at(WRITE_EDGE - 1);
  if writer != SEEDS then
    p := parity(seeds[writer].frame);
    if result.write then
      write_enable := true;
      write_bin    := result.bin;
      write_parity := p;
      write_word   := result.word;
    endif;
    in_flight[p] := in_flight[p] - 1;
    undefine seeds[writer];
    empty_result();
  endif;

  -- claim read, with the SRAM contents from before this edge
  reader := seed_at(READ_EDGE - 1);
  if reader != SEEDS then
    for b: bin_t do
      if flag_row[b] then
        captured[b] := sram[b];
      else
        for s: slot_t do
          captured[b][s] := FREE;
        endfor;
      endif;
    endfor;
    undefine flag_row;

    -- The tree result reaches the compare one cycle after this read and
    -- nothing earlier depends on it, so the winner is chosen here.
    found    := winner < BINS * SLOTS;
    bin      := 0;
    slot     := 0;
    linked   := false;
    replaces := false;
    if found then
      bin       := winner / SLOTS;
      slot      := winner % SLOTS;
      old_claim := captured[bin][slot];
      linked    := chi2 < CUT & chi2 < old_claim;
      replaces  := linked & old_claim != FREE;
    endif;

    -- records leave in claim-read order, so each is checked as it is decided
    check_record(reader, seeds[reader].frame, found, bin, slot, chi2,
                 linked, replaces);

    result.full     := true;
    result.write    := linked;
    result.replaces := replaces;
    if linked then
      result.bin        := bin;
      result.word       := captured[bin];
      result.word[slot] := chi2;
    endif;
  endif;

  -- flag row lookup
  sampler := seed_at(FLAG_EDGE - 1);
  if sampler != SEEDS then
    for b: bin_t do
      flag_row[b] := flag[b][parity(seeds[sampler].frame)];
    endfor;
  endif;

  -- claim table update
  if clear_strobe then
    if write_enable & write_parity = clear_parity then
      error "flag set and cleared at one edge";
    endif;
    for b: bin_t do
      flag[b][clear_parity] := false;
    endfor;
  endif;
  if write_enable then
    sram[write_bin] := write_word;
    flag[write_bin][write_parity] := true;
  endif;

  -- seeds age, and a partner-row read starts a new one
  for s: seed_t do
    if !isundefined(seeds[s].age) then
      seeds[s].age := seeds[s].age + 1;
    endif;
  endfor;
  if op = PARTNER then
    seeds[next_seed - 1].frame := frame;
    seeds[next_seed - 1].age   := 0;
    in_flight[parity(frame)]   := in_flight[parity(frame)] + 1;
  endif;

  -- flag clear strobe
  clear_strobe := clear_next;
  if !swap & clear_next then
    clear_pending := false;
  endif;

  -- seed reader
  switch op
  case PARTNER:
    op := PARTNER_HOLD;
  case PARTNER_HOLD:
    -- the last entry is freed here, so the frame is done from the neighbor
    -- row's cycle on
    op := NEIGHBOR;
    if last_seed then
      linked_done := true;
    endif;
  case NEIGHBOR:
    op := IDLE;
    undefine last_seed;
  else
    if op = SEED_BIN then
      bin_counted := true;
    endif;
    switch action
    case PULL:
      op := SEED_BIN;
    case ISSUE:
      op         := PARTNER;
      next_seed  := next_seed + 1;
      last_seed  := last;
      frame_open := !last;
    else
      op := IDLE;
    endswitch;
  endswitch;

  -- swap at the earliest on the edge that captures the last neighbor row
  if swap then
    link_frame(loading, frame + 1);
  elsif close != OPEN then
    loading := close;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset empty: boolean do
  startstate "frame 0 swapped in"
  begin
    reset_model(empty ? EMPTY : FILLED);
  end;
endruleset;

-- the next frame's first seed bin may be read from the swap cycle on
function may_pull(): boolean;
begin
  return op = IDLE &
         ((!linked_done & frame_open & !bin_counted) |
          (swap_due() & loading = FILLED));
end;

function may_issue(): boolean;
begin
  return op = IDLE & bin_counted & frame_open & !clear_pending &
         next_seed < SEEDS;
end;

-- seeds still owed to the linked and loading frames must remain
function feasible(action: action_t; last: boolean; close: loading_t): boolean;
var
  issued : seed_count_t;
  owed   : seed_count_t;
begin
  issued := (action = ISSUE ? 1 : 0);
  owed   := 0;
  if frame_open & !(action = ISSUE & last) then
    owed := owed + 1;
  endif;
  if loading = FILLED | close = FILLED then
    owed := owed + 1;
  endif;
  return next_seed + issued + owed <= SEEDS;
end;

function may_close(close: loading_t): boolean;
begin
  return close = OPEN | (loading = OPEN & frame < FRAMES - 1);
end;

-- a winner is offered only on an edge with a claim read
function result_offered(winner: winner_t; chi2: chi2_t): boolean;
begin
  if seed_at(READ_EDGE - 1) != SEEDS then
    return winner < BINS * SLOTS | chi2 = 0;
  else
    return winner = BINS * SLOTS & chi2 = 0;
  endif;
end;

ruleset close: loading_t; winner: winner_t; chi2: chi2_t do

  rule "cycle"
    may_close(close) & feasible(BUBBLE, false, close) & result_offered(winner, chi2)
  ==>
  begin
    clock(BUBBLE, false, winner, chi2, close);
  end;

  rule "cycle, seed bin read"
    may_pull() & may_close(close) & feasible(PULL, false, close) &
    result_offered(winner, chi2)
  ==>
  begin
    clock(PULL, false, winner, chi2, close);
  end;

  ruleset last: boolean do
    rule "cycle, seed issued"
      may_issue() & may_close(close) & feasible(ISSUE, last, close) &
      result_offered(winner, chi2)
    ==>
    begin
      clock(ISSUE, last, winner, chi2, close);
    end;
  endruleset;

endruleset;

-- start over once the last frame has drained, so that only a stuck pipeline
-- is left without a successor state
ruleset empty: boolean do
  rule "run complete"
    frame = FRAMES - 1 & linked_done & op = IDLE & pipeline_empty() &
    !clear_pending & !clear_strobe
  ==>
  begin
    reset_model(empty ? EMPTY : FILLED);
  end;
endruleset;

-- ============================================================================
-- Coverage
-- ============================================================================

function writes_ahead_of_lookup(): boolean;
var
  writer  : seed_count_t;
  sampler : seed_count_t;
begin
  writer  := seed_at(WRITE_EDGE - 1);
  sampler := seed_at(FLAG_EDGE - 2);
  if writer = SEEDS | sampler = SEEDS then
    return false;
  endif;
  return result.write &
         parity(seeds[writer].frame) = parity(seeds[sampler].frame);
end;

cover "claim write one edge before the next flag lookup"
  writes_ahead_of_lookup();

cover "link replaced"
  result.full & result.replaces;

cover "swap waits for seeds of its parity"
  clear_pending & in_flight[clear_parity] > 0;

cover "seeds of both parities in flight"
  in_flight[0] > 0 & in_flight[1] > 0;

cover "first seed ready in the clear cycle"
  clear_strobe & !clear_pending & bin_counted & frame_open & op = IDLE;

-- an empty frame's pending clear meets the next swap, and the strobe then
-- clears the new frame's parity
cover "clear strobe under a new pending clear"
  clear_strobe & clear_pending;
