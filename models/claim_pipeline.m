-- ============================================================================
-- claim_pipeline.m    Claim table pipeline, cycle by cycle
-- ============================================================================

const
  BINS        : 2;
  SLOTS       : 2;
  SEEDS       : 3;
  FRAMES      : 4;
  LANE_CYCLES : 12;
  CUT         : 2;      -- a chi-square of 2 is a winner rejected by the cut
  FREE        : 3;

type
  bin_t       : 0..BINS-1;
  slot_t      : 0..SLOTS-1;
  seed_t      : 0..SEEDS-1;
  seed_count_t: 0..SEEDS;
  frame_t     : 0..FRAMES-1;
  parity_t    : 0..1;
  lane_t      : 0..LANE_CYCLES-1;

  -- claims are chi-squares, FREE stands for 8'hFF
  claim_t     : 0..FREE;
  chi2_t      : 0..CUT;
  word_t      : array [slot_t] of claim_t;

  -- winner numbers a candidate as bin * SLOTS + slot, BINS * SLOTS is none
  winner_t    : 0..BINS*SLOTS;

  seed_data_t : record
    frame     : frame_t;
    found     : boolean;
    bin       : bin_t;
    slot      : slot_t;
    chi2      : chi2_t;
  end;

  stage_t     : record
    full      : boolean;
    seed      : seed_t;
    word      : array [bin_t] of word_t;
  end;

  ctrl_state_t : enum { WAIT_COUNT, LINKING, DONE };
  loading_t   : enum { OPEN, EMPTY, FILLED };
  action_t    : enum { BUBBLE, ISSUE };

var
  -- claim table
  sram        : array [bin_t] of word_t;
  valid       : array [bin_t] of array [parity_t] of boolean;

  -- pipeline
  lane        : array [lane_t] of stage_t;
  read_stage  : stage_t;
  compare_stage : stage_t;
  write_stage : stage_t;
  seeds       : array [seed_t] of seed_data_t;

  -- frame control and seed reader
  ctrl_state  : ctrl_state_t;
  frame       : frame_t;
  in_flight   : array [parity_t] of seed_count_t;
  loading     : loading_t;
  frame_open  : boolean;
  bin_read    : boolean;
  neighbor_due: boolean;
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

procedure empty_stage(var stage: stage_t);
begin
  stage.full := false;
  undefine stage.seed;
  undefine stage.word;
end;

function pipeline_empty(): boolean;
var
  busy : boolean;
begin
  busy := read_stage.full | compare_stage.full | write_stage.full;
  for i: lane_t do
    busy := busy | lane[i].full;
  endfor;
  return !busy;
end;

procedure reset_model();
begin
  -- the claim SRAMs are not reset, so they start holding the strongest claim
  -- to make any stale word that leaks past a clear valid flop visible
  for b: bin_t do
    for s: slot_t do
      sram[b][s] := 0;
    endfor;
    for p: parity_t do
      valid[b][p] := false;
    endfor;
  endfor;

  for i: lane_t do
    empty_stage(lane[i]);
  endfor;
  empty_stage(read_stage);
  empty_stage(compare_stage);
  empty_stage(write_stage);
  undefine seeds;

  frame        := 0;
  in_flight[0] := 0;
  in_flight[1] := 0;
  loading      := OPEN;
  neighbor_due := false;
  undefine last_seed;
  next_seed    := 0;

  undefine record_frame;
  next_record := 0;
  undefine shadow;
  undefine held;
end;

procedure link_frame(kind: loading_t);
begin
  -- an empty frame is done at once and leaves the valid flops alone
  if kind = EMPTY then
    ctrl_state := DONE;
    frame_open := false;
    undefine bin_read;
  else
    ctrl_state := WAIT_COUNT;
    frame_open := true;
    bin_read   := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Record check against the sequential claim table
-- ----------------------------------------------------------------------------

procedure check_record(seed: seed_t; linked: boolean; replaces: boolean);
var
  data     : seed_data_t;
  expect   : boolean;
  withdraw : boolean;
begin
  data := seeds[seed];

  -- order
  if seed != next_record then
    error "record out of seed order";
  endif;
  next_record := next_record + 1;
  if isundefined(record_frame) | record_frame != data.frame then
    if !isundefined(record_frame) & record_frame > data.frame then
      error "record of an older frame";
    endif;
    record_frame := data.frame;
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
  if data.found then
    expect   := data.chi2 < CUT & data.chi2 < shadow[data.bin][data.slot];
    withdraw := expect & shadow[data.bin][data.slot] != FREE;
    if expect then
      shadow[data.bin][data.slot] := data.chi2;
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
    if held[data.bin][data.slot] & !replaces then
      error "partner slot held by two live links";
    endif;
    if !held[data.bin][data.slot] & replaces then
      error "replaces with no live link to withdraw";
    endif;
    held[data.bin][data.slot] := true;
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(action: action_t; winner: winner_t; chi2: chi2_t;
                last: boolean; close: loading_t);
var
  data         : seed_data_t;
  old_claim    : claim_t;
  linked       : boolean;
  replaces     : boolean;
  write_enable : boolean;
  write_bin    : bin_t;
  write_parity : parity_t;
  write_word   : word_t;
  clear_enable : boolean;
  clear_parity : parity_t;
  captured     : stage_t;
  p            : parity_t;
  done_now     : boolean;
begin
  -- valid flop clear, from the registered count
  clear_enable := false;
  if ctrl_state = WAIT_COUNT & in_flight[parity(frame)] = 0 then
    clear_enable := true;
    clear_parity := parity(frame);
  endif;

  -- write stage: compare, write, record
  write_enable := false;
  if write_stage.full then
    data     := seeds[write_stage.seed];
    linked   := false;
    replaces := false;
    if data.found then
      old_claim := write_stage.word[data.bin][data.slot];
      linked    := data.chi2 < CUT & data.chi2 < old_claim;
      replaces  := linked & old_claim != FREE;
    endif;
    if linked then
      write_enable := true;
      write_bin    := data.bin;
      write_parity := parity(data.frame);
      write_word   := write_stage.word[data.bin];
      write_word[data.slot] := data.chi2;
    endif;

    -- every seed leaves the count here, written or not, or a rejected seed
    -- would hold its parity's count above zero for good
    in_flight[parity(data.frame)] := in_flight[parity(data.frame)] - 1;
    check_record(write_stage.seed, linked, replaces);
    undefine seeds[write_stage.seed];
  endif;

  -- read stage: claim words of both bins, with forwarding
  empty_stage(captured);
  if read_stage.full then
    captured.full := true;
    captured.seed := read_stage.seed;
    p := parity(seeds[read_stage.seed].frame);

    -- the compare result arrives with the read data, and nothing earlier
    -- depends on it, so the winner is chosen here
    if winner = BINS * SLOTS then
      seeds[read_stage.seed].found := false;
    else
      seeds[read_stage.seed].found := true;
      seeds[read_stage.seed].bin   := winner / SLOTS;
      seeds[read_stage.seed].slot  := winner % SLOTS;
      seeds[read_stage.seed].chi2  := chi2;
    endif;
    for b: bin_t do
      if write_enable & write_bin = b & write_parity = p then
        captured.word[b] := write_word;
      elsif valid[b][p] then
        captured.word[b] := sram[b];
      else
        for s: slot_t do
          captured.word[b][s] := FREE;
        endfor;
      endif;
    endfor;
  endif;

  -- claim table update
  if write_enable then
    sram[write_bin] := write_word;
    valid[write_bin][write_parity] := true;
  endif;
  if clear_enable then
    if write_enable & write_parity = clear_parity then
      error "valid flop set and cleared at one edge";
    endif;
    for b: bin_t do
      valid[b][clear_parity] := false;
    endfor;
    ctrl_state := LINKING;
  endif;

  -- pipeline advance
  write_stage   := compare_stage;
  compare_stage := captured;
  read_stage    := lane[LANE_CYCLES - 1];
  for i: lane_t do
    if i > 0 then
      lane[LANE_CYCLES - i] := lane[LANE_CYCLES - i - 1];
    endif;
  endfor;
  empty_stage(lane[0]);

  -- seed reader
  done_now := false;
  if neighbor_due then
    neighbor_due := false;
    done_now     := last_seed;
    undefine last_seed;
  elsif action = ISSUE then
    seeds[next_seed].frame := frame;
    lane[0].full := true;
    lane[0].seed := next_seed;
    in_flight[parity(frame)] := in_flight[parity(frame)] + 1;
    next_seed    := next_seed + 1;
    neighbor_due := true;
    last_seed    := last;
    if last then
      frame_open := false;
    endif;
  elsif ctrl_state != DONE & !bin_read then
    bin_read := true;
  endif;

  -- swap at the edge where the last neighbor row is captured, at the earliest
  if (done_now | ctrl_state = DONE) & loading != OPEN then
    frame := frame + 1;
    link_frame(loading);
    loading := OPEN;
  else
    if done_now then
      ctrl_state := DONE;
    endif;
    if close != OPEN then
      loading := close;
    endif;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset empty: boolean do
  startstate "frame 0 linked"
  begin
    reset_model();
    link_frame(empty ? EMPTY : FILLED);
  end;
endruleset;

function reader_free(): boolean;
begin
  return ctrl_state = LINKING & frame_open & !neighbor_due;
end;

-- seeds still owed to the linked and loading frames must remain
function feasible(action: action_t; last: boolean; close: loading_t): boolean;
var
  issued     : seed_count_t;
  owed       : seed_count_t;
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

-- a winner is offered only in a cycle with a claim read
function result_offered(winner: winner_t; chi2: chi2_t): boolean;
begin
  if read_stage.full then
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
    clock(BUBBLE, winner, chi2, false, close);
  end;

  ruleset last: boolean do
    rule "cycle, seed issued"
      reader_free() & next_seed < SEEDS &
      may_close(close) & feasible(ISSUE, last, close) & result_offered(winner, chi2)
    ==>
    begin
      clock(ISSUE, winner, chi2, last, close);
    end;
  endruleset;

endruleset;

-- start over once the last frame has drained, so that only a stuck pipeline
-- is left without a successor state
rule "run complete"
  ctrl_state = DONE & frame = FRAMES - 1 & pipeline_empty()
==>
begin
  reset_model();
  link_frame(FILLED);
end;

-- ============================================================================
-- Coverage
-- ============================================================================

function writing(): boolean;
var
  data : seed_data_t;
begin
  if !write_stage.full then
    return false;
  endif;
  data := seeds[write_stage.seed];
  return data.found & data.chi2 < CUT &
         data.chi2 < write_stage.word[data.bin][data.slot];
end;

function replacing(): boolean;
begin
  return writing() &
         write_stage.word[seeds[write_stage.seed].bin][seeds[write_stage.seed].slot] != FREE;
end;

function same_parity(): boolean;
begin
  return parity(seeds[write_stage.seed].frame) = parity(seeds[read_stage.seed].frame);
end;

cover "write forwarded to the next read"
  read_stage.full & writing() & same_parity();

cover "link replaced"
  replacing();

cover "swap waits for seeds of its parity"
  ctrl_state = WAIT_COUNT & in_flight[parity(frame)] > 0;

cover "seeds of both parities in flight"
  in_flight[0] > 0 & in_flight[1] > 0;
