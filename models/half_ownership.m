-- ============================================================================
-- half_ownership.m    Half ownership, trailer token and queue credits
-- ============================================================================

const
  SEGMENTS     : 2;
  FRAME_COUNT  : 4;
  LANE_DEPTH   : 2 * SEGMENTS;
  PIPE_DEPTH   : LANE_DEPTH + 1;
  QUEUE_DEPTH  : 2;

type
  half_t      : 0..1;
  parity_t    : 0..1;
  frame_t     : 0..FRAME_COUNT-1;
  segment_t   : 0..SEGMENTS;
  depth_t     : 0..LANE_DEPTH;
  pipe_t      : 0..PIPE_DEPTH;
  lane_t      : 0..PIPE_DEPTH-1;
  place_t     : 0..QUEUE_DEPTH;

  -- one credit more than the queue holds, so that a token issued without a
  -- free credit shows as an overflow rather than a range error
  credit_t    : 0..QUEUE_DEPTH+1;

  owner_t     : enum { NOBODY, BINNER, READER };

-- ----------------------------------------------------------------------------
-- Messages
-- ----------------------------------------------------------------------------

  kind_t      : enum { CLOSE, LOAD, LINK, DONE, CLEAR_VALID, VALID_CLEARED };

  channel_t   : record
    full      : boolean;
    kind      : kind_t;
    half      : half_t;
    frame     : frame_t;
  end;

-- ----------------------------------------------------------------------------
-- Units
-- ----------------------------------------------------------------------------

  item_kind_t : enum { PLAIN, RMW, TOKEN };

  item_t      : record
    full      : boolean;
    kind      : item_kind_t;
    read_done : boolean;
    frame     : frame_t;
  end;

  binner_state_t : enum { LOADING, ENDING, CLOSED };

  binner_t    : record
    state     : binner_state_t;
    half      : half_t;
    accepted  : segment_t;
    skid      : item_t;
    bank      : item_t;
    count     : item_t;
  end;

  link_state_t : enum { IDLE, WAIT_COUNT, CLEARING, LINKING };

  ctrl_t      : record
    load_half         : half_t;
    closed            : boolean;
    closed_frame      : frame_t;
    next_frame        : frame_t;
    link_state        : link_state_t;
    linked_frame      : frame_t;
    in_flight         : array [parity_t] of depth_t;
    clear_pending     : boolean;
    clear_frame       : frame_t;
    clear_outstanding : boolean;
    reader_done       : boolean;
    trailer_owed      : boolean;
    frame_seeds       : segment_t;
    links_frame       : boolean;
    links_table       : array [parity_t] of boolean;
  end;

  reader_state_t : enum { WAITING, PARTNER, NEIGHBOR };

  reader_t    : record
    state     : reader_state_t;
    half      : half_t;
    frame     : frame_t;
    seeds     : segment_t;
    next      : segment_t;
  end;

  flight_kind_t : enum { SEED, TRAILER };

  flight_t    : record
    kind      : flight_kind_t;
    frame     : frame_t;
    parity    : parity_t;
    links     : boolean;
  end;

  claim_t     : record
    epoch     : array [parity_t] of frame_t;
    lane      : array [lane_t] of flight_t;
    used      : pipe_t;
  end;

  link_t      : record
    occupancy     : credit_t;
    queued        : place_t;
    trailer_frame : frame_t;
    trailer_links : boolean;
    returning     : place_t;
  end;

  -- the linked frame as the specification defines it
  expect_t    : record
    valid          : boolean;
    committed      : boolean;
    frame          : frame_t;
    seeds          : segment_t;
    issued         : segment_t;
    trailer        : boolean;
    trailer_issued : boolean;
    links          : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  binner_to_ctrl : channel_t;
  ctrl_to_binner : channel_t;
  ctrl_to_reader : channel_t;
  reader_to_ctrl : channel_t;
  ctrl_to_claim  : channel_t;
  claim_to_ctrl  : channel_t;

  binner      : binner_t;
  ctrl        : ctrl_t;
  reader      : reader_t;
  claim       : claim_t;
  link        : link_t;

  -- active trailer and links-only enables of FORMAT
  format_on   : boolean;
  links_on    : boolean;

  -- bin store halves, as the checks see them
  counts      : array [half_t] of segment_t;
  owner       : array [half_t] of owner_t;
  half_frame  : array [half_t] of frame_t;
  written     : array [half_t] of segment_t;

  -- stimulus and checks
  input_frame : frame_t;
  last_linked : frame_t;
  expect      : expect_t;
  resets_left : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure send(var channel: channel_t; kind: kind_t; half: half_t; frame: frame_t);
begin
  if channel.full then
    error "message sent into a full channel";
  endif;
  channel.full  := true;
  channel.kind  := kind;
  channel.half  := half;
  channel.frame := frame;
end;

procedure take(var channel: channel_t);
begin
  channel.full := false;
  undefine channel.kind;
  undefine channel.half;
  undefine channel.frame;
end;

procedure empty_item(var item: item_t);
begin
  item.full := false;
  undefine item.kind;
  undefine item.read_done;
  undefine item.frame;
end;

function holds_frame(item: item_t; frame: frame_t): boolean;
begin
  return item.full & item.frame = frame;
end;

function parity(frame: frame_t): parity_t;
begin
  return frame % 2;
end;

function next_of(frame: frame_t): frame_t;
begin
  return (frame + 1) % FRAME_COUNT;
end;

function token_in_flight(): boolean;
begin
  for i: lane_t do
    if i < claim.used then
      if claim.lane[i].kind = TRAILER then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function seed_behind_token(): boolean;
var
  token : boolean;
begin
  token := false;
  for i: lane_t do
    if i < claim.used then
      if claim.lane[i].kind = TRAILER then
        token := true;
      elsif token then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure core_reset();
begin
  take(binner_to_ctrl);
  take(ctrl_to_binner);
  take(ctrl_to_reader);
  take(reader_to_ctrl);
  take(ctrl_to_claim);
  take(claim_to_ctrl);

  -- half A loads frame 0, nothing linked
  binner.state    := LOADING;
  binner.half     := 0;
  binner.accepted := 0;
  empty_item(binner.skid);
  empty_item(binner.bank);
  empty_item(binner.count);

  ctrl.load_half  := 0;
  ctrl.closed     := false;
  undefine ctrl.closed_frame;
  ctrl.next_frame := 0;
  ctrl.link_state := IDLE;
  undefine ctrl.linked_frame;
  for p: parity_t do
    ctrl.in_flight[p] := 0;
  endfor;
  ctrl.clear_pending     := false;
  undefine ctrl.clear_frame;
  ctrl.clear_outstanding := false;
  ctrl.reader_done       := false;
  ctrl.trailer_owed      := false;
  ctrl.frame_seeds       := 0;
  ctrl.links_frame       := false;
  for p: parity_t do
    ctrl.links_table[p] := false;
  endfor;

  reader.state := WAITING;
  undefine reader.half;
  undefine reader.frame;
  undefine reader.seeds;
  undefine reader.next;

  -- the reset clears the valid flops, so no parity belongs to a frame yet
  for p: parity_t do
    undefine claim.epoch[p];
  endfor;
  for i: lane_t do
    undefine claim.lane[i];
  endfor;
  claim.used := 0;

  -- tokens and records in flight or queued are discarded
  link.occupancy := 0;
  link.queued    := 0;
  link.returning := 0;
  undefine link.trailer_frame;
  undefine link.trailer_links;

  format_on := false;
  links_on  := false;

  -- the bin store itself is not reset, only its counts
  for h: half_t do
    counts[h] := 0;
    undefine half_frame[h];
    undefine written[h];
  endfor;
  owner[0]      := BINNER;
  owner[1]      := NOBODY;
  half_frame[0] := 0;
  written[0]    := 0;

  input_frame := 0;
  undefine last_linked;
  expect.valid := false;
  undefine expect.committed;
  undefine expect.links;
  undefine expect.frame;
  undefine expect.seeds;
  undefine expect.issued;
  undefine expect.trailer;
  undefine expect.trailer_issued;
end;

startstate "core reset released"
begin
  core_reset();
  resets_left := 1;
end;

-- ============================================================================
-- Segment input
-- ============================================================================

ruleset kind: item_kind_t do
  rule "segment beat"
    binner.state = LOADING & !binner.skid.full &
    (kind = TOKEN | binner.accepted < SEGMENTS)
  ==>
  begin
    binner.skid.full      := true;
    binner.skid.kind      := kind;
    binner.skid.read_done := false;
    binner.skid.frame     := input_frame;
    -- seg_ready falls with the marker beat, not at the close, so that no
    -- beat of the next frame enters the pipeline behind the token
    if kind = TOKEN then
      binner.state := ENDING;
      input_frame  := next_of(input_frame);
    else
      binner.accepted := binner.accepted + 1;
    endif;
  end;
endruleset;

-- ============================================================================
-- Binner pipeline
-- ============================================================================

rule "binner skid to bank stage"
  binner.skid.full & !binner.bank.full
==>
begin
  binner.bank := binner.skid;
  empty_item(binner.skid);
end;

rule "binner bank read"
  binner.bank.full & binner.bank.kind = RMW & !binner.bank.read_done
==>
begin
  if owner[binner.half] != BINNER then
    error "binner read a half it does not own";
  endif;
  binner.bank.read_done := true;
end;

rule "binner bank write"
  binner.bank.full & !binner.count.full &
  (binner.bank.kind = PLAIN | (binner.bank.kind = RMW & binner.bank.read_done))
==>
begin
  if owner[binner.half] != BINNER then
    error "binner wrote a half it does not own";
  endif;
  if half_frame[binner.half] != binner.bank.frame then
    error "segment written into the half of another frame";
  endif;
  written[binner.half] := written[binner.half] + 1;
  binner.count := binner.bank;
  empty_item(binner.bank);
end;

rule "binner token past bank stage"
  binner.bank.full & binner.bank.kind = TOKEN & !binner.count.full
==>
begin
  binner.count := binner.bank;
  empty_item(binner.bank);
end;

rule "binner count update"
  binner.count.full & binner.count.kind != TOKEN
==>
begin
  if owner[binner.half] != BINNER then
    error "binner counted into a half it does not own";
  endif;
  counts[binner.half] := counts[binner.half] + 1;
  empty_item(binner.count);
end;

rule "binner token past count stage"
  binner.count.full & binner.count.kind = TOKEN
==>
begin
  send(binner_to_ctrl, CLOSE, binner.half, binner.count.frame);
  binner.state := CLOSED;
  empty_item(binner.count);
end;

rule "binner receive"
  ctrl_to_binner.full
==>
begin
  switch ctrl_to_binner.kind
  case LOAD:
    if binner.state != CLOSED then
      error "LOAD while the binner is not closed";
    endif;
    binner.state    := LOADING;
    binner.half     := ctrl_to_binner.half;
    binner.accepted := 0;
    counts[binner.half]     := 0;
    written[binner.half]    := 0;
    half_frame[binner.half] := ctrl_to_binner.frame;
  else
    error "binner received an unexpected message";
  endswitch;
  take(ctrl_to_binner);
end;

-- ============================================================================
-- Frame control
-- ============================================================================

-- Only a swap or a copy at once reads the pending bit, so a commit is
-- modelled in the step that takes it. A commit with the swap toggles the
-- enable.
ruleset commit: boolean; links_commit: boolean do
  rule "swap"
    ctrl.closed & ctrl.link_state = IDLE
  ==>
  var
    loaded : half_t;
  begin
    loaded := ctrl.load_half;

    if expect.valid then
      error "frame swapped in before the linked frame finished";
    endif;

    -- A commit pending at the swap counts for the frame that swaps in. The
    -- commit is kept for the cover points of empty frames alone.
    expect.valid          := true;
    expect.frame          := ctrl.closed_frame;
    expect.seeds          := counts[loaded];
    expect.issued         := 0;
    expect.trailer        := commit ? !format_on : format_on;
    expect.trailer_issued := false;
    expect.links          := expect.trailer & (links_commit ? !links_on : links_on);
    if counts[loaded] = 0 then
      expect.committed := commit;
    else
      undefine expect.committed;
    endif;

    owner[loaded]     := READER;
    owner[1 - loaded] := BINNER;
    ctrl.load_half    := 1 - loaded;
    ctrl.linked_frame := ctrl.closed_frame;
    ctrl.closed       := false;
    undefine ctrl.closed_frame;
    send(ctrl_to_binner, LOAD, 1 - loaded, ctrl.next_frame);

    -- Every swap arms a clear, and a pending clear of an empty frame is
    -- replaced. An empty frame is linked at once without waiting for it.
    ctrl.clear_pending := true;
    ctrl.clear_frame   := ctrl.linked_frame;

    -- The copy and the trailer decision fall at the edge after the swap. No
    -- other step reads or writes the enable or the flag in that cycle, so
    -- both are taken here, the decision from the value the copy leaves.
    if commit then
      format_on := !format_on;
    endif;
    if links_commit then
      links_on := !links_on;
    endif;
    ctrl.trailer_owed  := format_on;
    ctrl.links_frame   := format_on & links_on;
    ctrl.reader_done   := false;
    ctrl.frame_seeds   := 0;

    if counts[loaded] = 0 then
      ctrl.link_state := LINKING;
      send(ctrl_to_reader, LINK, loaded, ctrl.linked_frame);
    else
      ctrl.link_state := WAIT_COUNT;
    endif;
  end;
endruleset;

rule "clear valid flops"
  ctrl.clear_pending & !ctrl.clear_outstanding &
  ctrl.in_flight[parity(ctrl.clear_frame)] = 0
==>
begin
  send(ctrl_to_claim, CLEAR_VALID, 1 - ctrl.load_half, ctrl.clear_frame);
  -- the link stage reads each record's links-only decision by its parity
  ctrl.links_table[parity(ctrl.clear_frame)] := ctrl.links_frame;
  ctrl.clear_pending     := false;
  ctrl.clear_outstanding := true;
  if ctrl.link_state = WAIT_COUNT then
    ctrl.link_state := CLEARING;
  endif;
end;

rule "frame_ctrl receive from binner"
  binner_to_ctrl.full
==>
begin
  switch binner_to_ctrl.kind
  case CLOSE:
    if ctrl.closed then
      error "CLOSE while a closed frame waits";
    endif;
    if binner_to_ctrl.half != ctrl.load_half then
      error "CLOSE for a half that is not loading";
    endif;
    if binner_to_ctrl.frame != ctrl.next_frame then
      error "frames closed out of order";
    endif;
    ctrl.closed       := true;
    ctrl.closed_frame := ctrl.next_frame;
    ctrl.next_frame   := next_of(ctrl.next_frame);
  else
    error "frame_ctrl received an unexpected message from the binner";
  endswitch;
  take(binner_to_ctrl);
end;

rule "frame_ctrl receive from claim table"
  claim_to_ctrl.full
==>
begin
  switch claim_to_ctrl.kind
  case VALID_CLEARED:
    if !ctrl.clear_outstanding then
      error "VALID_CLEARED while no clear is pending";
    endif;
    ctrl.clear_outstanding := false;

    -- an empty frame's clear holds back nothing
    if ctrl.link_state = CLEARING then
      if claim_to_ctrl.frame != ctrl.linked_frame then
        error "VALID_CLEARED for another frame";
      endif;
      ctrl.link_state := LINKING;
      send(ctrl_to_reader, LINK, 1 - ctrl.load_half, ctrl.linked_frame);
    endif;
  else
    error "frame_ctrl received an unexpected message from the claim table";
  endswitch;
  take(claim_to_ctrl);
end;

rule "frame_ctrl receive from seed reader"
  reader_to_ctrl.full
==>
begin
  switch reader_to_ctrl.kind
  case DONE:
    if ctrl.link_state != LINKING then
      error "DONE while no frame is linked";
    endif;
    if ctrl.reader_done then
      error "second DONE for a frame";
    endif;
    ctrl.reader_done := true;
  else
    error "frame_ctrl received an unexpected message from the seed reader";
  endswitch;
  take(reader_to_ctrl);
end;

-- The token takes a queue place of its own and is not counted in the
-- seeds-in-flight counts, which only a claim stage releases
rule "trailer token issue"
  ctrl.trailer_owed & ctrl.reader_done &
  link.occupancy < QUEUE_DEPTH & !token_in_flight()
==>
begin
  if !expect.valid then
    error "trailer token while no frame is linked";
  endif;
  if !expect.trailer then
    error "trailer token for a frame without the enable";
  endif;
  if expect.trailer_issued then
    error "second trailer token for a frame";
  endif;
  if expect.issued != expect.seeds then
    error "trailer token before the frame's last seed";
  endif;
  if ctrl.frame_seeds != expect.seeds then
    error "trailer count differs from the frame's seeds";
  endif;
  if claim.used = PIPE_DEPTH then
    error "more seeds and tokens in flight than the lanes hold";
  endif;
  claim.lane[claim.used].kind  := TRAILER;
  claim.lane[claim.used].frame := expect.frame;
  claim.lane[claim.used].links := expect.links;
  undefine claim.lane[claim.used].parity;
  claim.used := claim.used + 1;
  link.occupancy     := link.occupancy + 1;
  link.trailer_frame := ctrl.linked_frame;
  link.trailer_links := ctrl.links_frame;
  expect.trailer_issued := true;
  ctrl.trailer_owed     := false;
end;

rule "frame finished"
  ctrl.link_state = LINKING & ctrl.reader_done & !ctrl.trailer_owed
==>
begin
  if expect.issued != expect.seeds then
    error "frame finished before its last seed issued";
  endif;
  if expect.trailer & !expect.trailer_issued then
    error "frame finished before its trailer issued";
  endif;
  expect.valid := false;
  undefine expect.committed;
  undefine expect.links;
  undefine expect.frame;
  undefine expect.seeds;
  undefine expect.issued;
  undefine expect.trailer;
  undefine expect.trailer_issued;

  ctrl.link_state  := IDLE;
  ctrl.reader_done := false;
  ctrl.frame_seeds := 0;
  undefine ctrl.linked_frame;
end;

-- ============================================================================
-- Seed reader
-- ============================================================================

rule "seed reader receive"
  ctrl_to_reader.full
==>
begin
  switch ctrl_to_reader.kind
  case LINK:
    if reader.state != WAITING then
      error "LINK while a frame is being linked";
    endif;
    if owner[ctrl_to_reader.half] != READER then
      error "seed reader read the counts of a half it does not own";
    endif;

    -- frames in order, complete
    if isundefined(last_linked) then
      if ctrl_to_reader.frame != 0 then
        error "first frame after reset is not frame 0";
      endif;
    elsif ctrl_to_reader.frame != next_of(last_linked) then
      error "frames linked out of order";
    endif;
    if half_frame[ctrl_to_reader.half] != ctrl_to_reader.frame then
      error "linked half holds another frame";
    endif;
    if written[ctrl_to_reader.half] != counts[ctrl_to_reader.half] then
      error "frame linked before its last bank write";
    endif;
    last_linked := ctrl_to_reader.frame;

    if counts[ctrl_to_reader.half] = 0 then
      send(reader_to_ctrl, DONE, ctrl_to_reader.half, ctrl_to_reader.frame);
    else
      reader.state := PARTNER;
      reader.half  := ctrl_to_reader.half;
      reader.frame := ctrl_to_reader.frame;
      reader.seeds := counts[ctrl_to_reader.half];
      reader.next  := 0;
    endif;
  else
    error "seed reader received an unexpected message";
  endswitch;
  take(ctrl_to_reader);
end;

rule "partner row read"
  reader.state = PARTNER & link.occupancy < QUEUE_DEPTH
==>
begin
  if owner[reader.half] != READER then
    error "partner row read from a half the seed reader does not own";
  endif;
  if !expect.valid | expect.frame != reader.frame then
    error "seed issued for a frame that is not linked";
  endif;
  if expect.trailer_issued then
    error "seed issued after its frame's trailer";
  endif;
  if expect.issued = expect.seeds then
    error "more seeds issued than the frame holds";
  endif;
  if claim.used = PIPE_DEPTH then
    error "more seeds and tokens in flight than the lanes hold";
  endif;
  claim.lane[claim.used].kind   := SEED;
  claim.lane[claim.used].frame  := reader.frame;
  claim.lane[claim.used].parity := parity(reader.frame);
  claim.lane[claim.used].links  := expect.links;
  claim.used := claim.used + 1;
  ctrl.in_flight[parity(reader.frame)] := ctrl.in_flight[parity(reader.frame)] + 1;
  link.occupancy   := link.occupancy + 1;
  ctrl.frame_seeds := ctrl.frame_seeds + 1;
  expect.issued    := expect.issued + 1;
  reader.state := NEIGHBOR;
end;

rule "neighbor row and counts read"
  reader.state = NEIGHBOR
==>
begin
  if owner[reader.half] != READER then
    error "neighbor row read from a half the seed reader does not own";
  endif;
  reader.next := reader.next + 1;
  if reader.next = reader.seeds then
    send(reader_to_ctrl, DONE, reader.half, reader.frame);
    reader.state := WAITING;
    undefine reader.half;
    undefine reader.frame;
    undefine reader.seeds;
    undefine reader.next;
  else
    reader.state := PARTNER;
  endif;
end;

-- ============================================================================
-- Claim table
-- ============================================================================

-- Every seed leaves the count at its claim stage, whether it writes or not.
-- Seeds and tokens take the same number of edges from issue to the link
-- stage, so they reach it in issue order, and no record is held back on
-- its way there, full queue or not.
-- A seed record without an accepted link is dropped in a links-only frame:
-- it takes no queue place, and its credit returns at a later step.
ruleset linked: boolean do
  rule "claim and link stage"
    claim.used > 0
  ==>
  var
    head : flight_t;
    drop : boolean;
  begin
    head := claim.lane[0];
    drop := false;
    if head.kind = SEED then
      if isundefined(claim.epoch[head.parity]) then
        error "claim of a frame whose valid flops were never cleared";
      elsif claim.epoch[head.parity] != head.frame then
        error "claim read valid flops that belong to another frame";
      endif;
      if ctrl.links_table[head.parity] != head.links then
        error "record read another frame's links-only decision";
      endif;
      ctrl.in_flight[head.parity] := ctrl.in_flight[head.parity] - 1;
      drop := head.links & !linked;
    else
      if isundefined(link.trailer_frame) then
        error "trailer without a frame number";
      elsif link.trailer_frame != head.frame then
        error "trailer carries the number of another frame";
      endif;
      if link.trailer_links != head.links then
        error "trailer marked with another frame's links-only decision";
      endif;
      undefine link.trailer_frame;
      undefine link.trailer_links;
    endif;

    if drop then
      link.returning := link.returning + 1;
    else
      if link.queued = QUEUE_DEPTH then
        error "output queue overflow";
      endif;
      link.queued := link.queued + 1;
    endif;

    for i: lane_t do
      if i < PIPE_DEPTH - 1 then
        claim.lane[i] := claim.lane[i + 1];
      endif;
    endfor;
    undefine claim.lane[PIPE_DEPTH - 1];
    claim.used := claim.used - 1;
  end;
endruleset;

rule "dropped record's credit returned"
  link.returning > 0
==>
begin
  if link.occupancy = 0 then
    error "credit returned that was never taken";
  endif;
  link.returning := link.returning - 1;
  link.occupancy := link.occupancy - 1;
end;

rule "claim table receive"
  ctrl_to_claim.full
==>
begin
  switch ctrl_to_claim.kind
  case CLEAR_VALID:
    for i: lane_t do
      if i < claim.used then
        if claim.lane[i].kind = SEED &
           claim.lane[i].parity = parity(ctrl_to_claim.frame) then
          error "valid flops cleared under a seed in flight";
        endif;
      endif;
    endfor;
    claim.epoch[parity(ctrl_to_claim.frame)] := ctrl_to_claim.frame;
    send(claim_to_ctrl, VALID_CLEARED, ctrl_to_claim.half, ctrl_to_claim.frame);
  else
    error "claim table received an unexpected message";
  endswitch;
  take(ctrl_to_claim);
end;

-- ============================================================================
-- Link side
-- ============================================================================

-- link_ready may stay at 0 for any time
rule "link side takes a record"
  link.queued > 0
==>
begin
  if link.occupancy = 0 then
    error "credit returned that was never taken";
  endif;
  link.queued    := link.queued - 1;
  link.occupancy := link.occupancy - 1;
end;

-- ============================================================================
-- Control port
-- ============================================================================

-- with no frame linked and no seed in flight the copy is made at once
rule "FORMAT commit copied at once"
  ctrl.link_state = IDLE & ctrl.in_flight[0] = 0 & ctrl.in_flight[1] = 0
==>
begin
  format_on := !format_on;
end;

rule "links-only commit copied at once"
  ctrl.link_state = IDLE & ctrl.in_flight[0] = 0 & ctrl.in_flight[1] = 0
==>
begin
  links_on := !links_on;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := 0;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "one owner a half"
  owner[0] = NOBODY | owner[0] != owner[1];

invariant "binner owns its half until the close"
  binner.state != CLOSED -> owner[binner.half] = BINNER;

invariant "seed reader owns its half while walking"
  reader.state != WAITING -> owner[reader.half] = READER;

invariant "no frame closed before its last bank write"
  ctrl.closed ->
    !(holds_frame(binner.skid, ctrl.closed_frame) |
      holds_frame(binner.bank, ctrl.closed_frame) |
      holds_frame(binner.count, ctrl.closed_frame));

-- ============================================================================
-- Coverage
-- ============================================================================

cover "swap waits for seeds of its parity"
  ctrl.link_state = WAIT_COUNT & ctrl.in_flight[parity(ctrl.linked_frame)] > 0;

cover "marker right behind a read-modify-write"
  binner.bank.full & binner.bank.kind = RMW & binner.skid.full & binner.skid.kind = TOKEN;

cover "close while the last seed is in flight"
  ctrl.closed & reader.state = NEIGHBOR & reader.next + 1 = reader.seeds;

cover "seeds of both parities in flight"
  ctrl.in_flight[0] > 0 & ctrl.in_flight[1] > 0;

cover "seeds in flight after a core reset"
  resets_left = 0 & claim.used > 0;

cover "empty frame's clear replaced at the next swap"
  ctrl.clear_pending & ctrl.link_state = IDLE & ctrl.closed;

cover "trailer token waits for a credit"
  ctrl.trailer_owed & ctrl.reader_done & link.occupancy = QUEUE_DEPTH;

cover "trailer token waits for the token ahead"
  ctrl.trailer_owed & ctrl.reader_done & token_in_flight();

cover "empty frame's trailer token waits for a credit"
  ctrl.trailer_owed & expect.seeds = 0 & link.occupancy = QUEUE_DEPTH;

cover "output queue full"
  link.queued = QUEUE_DEPTH;

cover "seed of the next frame behind a trailer token"
  seed_behind_token();

cover "commit at an empty frame's swap turns the trailer on"
  expect.valid & expect.seeds = 0 & expect.committed & expect.trailer;

cover "commit at an empty frame's swap turns the trailer off"
  expect.valid & expect.seeds = 0 & expect.committed & !expect.trailer;

cover "trailer tokens discarded by a core reset"
  resets_left > 0 & token_in_flight() & link.queued > 0;

cover "dropped record's credit returned while a record waits to be taken"
  link.returning > 0 & link.queued > 0;

cover "records of an earlier frame queued while a later frame is linked"
  link.queued > 0 & expect.valid & ctrl.links_table[0] != ctrl.links_table[1];

cover "links-only trailer token waits for a credit"
  ctrl.trailer_owed & ctrl.reader_done & ctrl.links_frame & link.occupancy = QUEUE_DEPTH;

