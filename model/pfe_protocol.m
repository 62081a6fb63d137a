-- -----------------------------------------------------------------------------
-- pfe_protocol.m  Walker, bank, arbiter and crossbar messages
-- -----------------------------------------------------------------------------

const
  TILES    : 2;
  LINES    : 2;
  SECTORS  : 2;
  ENTRIES  : 2;
  LOOKUPS  : 2;
  CREDITS  : 1;
  DEPTH    : 4;

  -- Set to true to check the earlier rules: a refusal leaves the bid slot
  -- free to be decided again, and credit returns reach the bank on their own
  -- path, in any order against the refusals.
  ORIGINAL_BUSY   : false;
  ORIGINAL_RETURN : false;

type
  tile_t    : 0..TILES-1;
  line_t    : 0..LINES-1;
  sector_t  : 0..SECTORS-1;
  entry_t   : 0..ENTRIES-1;
  request_t : 0..1;
  slot_t    : 0..1;
  next_t    : 0..LOOKUPS;
  count_t   : 0..SECTORS;
  pending_t : -8..8;
  fill_t    : 0..DEPTH;
  credit_t  : 0..CREDITS;
  mask_t    : array [sector_t] of boolean;

  request_state : enum { IDLE, QUEUED, ISSUED };
  slice_state   : enum { SLICE_IDLE, SLICE_READY, SLICE_BID, SLICE_DRY };

  request_r : record
    state : request_state;
    mask  : mask_t;
  end;

  tile_slot_r : record
    used : boolean;
    tile : tile_t;
    mask : mask_t;
  end;

  entry_r : record
    valid   : boolean;
    line    : line_t;
    request : array [request_t] of request_r;
    slot    : array [slot_t] of tile_slot_r;
  end;

  lookup_r : record
    tile : tile_t;
    line : line_t;
    mask : mask_t;
  end;

  count_r : record
    tile  : tile_t;
    count : count_t;
  end;

  bid_r : record
    valid : boolean;
    seq   : boolean;
  end;

  decision_r : record
    grant         : boolean;
    refuse        : boolean;
    seq           : boolean;
    credit_return : boolean;
  end;

  flight_r : record
    valid      : boolean;
    line       : line_t;
    mask       : mask_t;
    fill_due   : boolean;
    credit_due : boolean;
  end;

  tracker_r : record
    retired     : boolean;
    outstanding : next_t;
    pending     : pending_t;
  end;

  lookup_q_r   : record count : fill_t; item : array [0..DEPTH-1] of lookup_r;   end;
  count_q_r    : record count : fill_t; item : array [0..DEPTH-1] of count_r;    end;
  bid_q_r      : record count : fill_t; item : array [0..DEPTH-1] of bid_r;      end;
  decision_q_r : record count : fill_t; item : array [0..DEPTH-1] of decision_r; end;

var
  -- walker and tracker
  walker_next : array [tile_t] of next_t;
  tracker     : array [tile_t] of tracker_r;

  -- bank
  entry       : array [entry_t] of entry_r;
  queue_count : 0..ENTRIES;
  queue       : array [0..ENTRIES-1] of entry_t;
  slice       : slice_state;
  bid_seq     : boolean;

  -- arbiter
  seen     : bid_r;
  busy     : boolean;
  busy_seq : boolean;
  credit   : credit_t;

  -- crossbar
  flight      : array [entry_t] of array [request_t] of flight_r;
  returns_due : credit_t;

  -- message queues
  lookup_q     : lookup_q_r;
  ack_q        : count_q_r;
  landed_q     : count_q_r;
  bid_q        : bid_q_r;
  decision_q   : decision_q_r;
  bank_returns : fill_t;

  -- sectors each tile still waits for, kept for the checks only
  need : array [tile_t] of array [line_t] of mask_t;

-- -----------------------------------------------------------------------------
-- Workload
-- -----------------------------------------------------------------------------

-- Both tiles touch both lines with overlapping sector masks.
function script_line(t : tile_t; i : next_t) : line_t;
begin
  if i = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function script_sector(t : tile_t; i : next_t; s : sector_t) : boolean;
begin
  if t = 0 then
    return i = 1 | s = 0;
  else
    return i = 0 | s = 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Masks and queues
-- -----------------------------------------------------------------------------

function popcount(m : mask_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : sector_t do
    if m[s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function empty(m : mask_t) : boolean;
begin
  return forall s : sector_t do !m[s] endforall;
end;

function active(r : request_r) : boolean;
begin
  return r.state != IDLE;
end;

-- sectors of the line that an active request of the entry holds
function held(e : entry_t) : mask_t;
var m : mask_t;
begin
  for s : sector_t do
    m[s] := exists r : request_t do
      active(entry[e].request[r]) & entry[e].request[r].mask[s]
    endexists;
  endfor;
  return m;
end;

function held_sector(e : entry_t; s : sector_t) : boolean;
begin
  return exists r : request_t do
    active(entry[e].request[r]) & entry[e].request[r].mask[s]
  endexists;
end;

function lookup_hit(l : line_t) : boolean;
begin
  return exists e : entry_t do entry[e].valid & entry[e].line = l endexists;
end;

function hit_entry(l : line_t) : entry_t;
begin
  for e : entry_t do
    if entry[e].valid & entry[e].line = l then
      return e;
    endif;
  endfor;
  error "no entry holds the line";
end;

function free_entry_exists() : boolean;
begin
  return exists e : entry_t do !entry[e].valid endexists;
end;

function queued_request(e : entry_t) : request_t;
begin
  for r : request_t do
    if entry[e].request[r].state = QUEUED then
      return r;
    endif;
  endfor;
  error "entry on the slice queue without a queued request";
end;

procedure enqueue(e : entry_t);
begin
  queue[queue_count] := e;
  queue_count := queue_count + 1;
  if slice = SLICE_IDLE then
    slice := SLICE_READY;
  endif;
end;

procedure push_count(var q : count_q_r; t : tile_t; n : count_t);
begin
  q.item[q.count].tile := t;
  q.item[q.count].count := n;
  q.count := q.count + 1;
end;

procedure pop_count(var q : count_q_r);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure push_bid(v : boolean);
begin
  bid_seq := !bid_seq;
  bid_q.item[bid_q.count].valid := v;
  bid_q.item[bid_q.count].seq := bid_seq;
  bid_q.count := bid_q.count + 1;
end;

-- -----------------------------------------------------------------------------
-- Guards
-- -----------------------------------------------------------------------------

function can_walk(t : tile_t) : boolean;
begin
  return walker_next[t] < LOOKUPS & lookup_q.count < DEPTH;
end;

function lookup_target_ready() : boolean;
var e : entry_t;
var to_request : mask_t;
begin
  alias h : lookup_q.item[0] do
    if !lookup_hit(h.line) then
      return free_entry_exists();
    endif;
    e := hit_entry(h.line);
    if !exists j : slot_t do
         !entry[e].slot[j].used | entry[e].slot[j].tile = h.tile
       endexists then
      return false;
    endif;
    to_request := held(e);
    for s : sector_t do
      to_request[s] := h.mask[s] & !to_request[s];
    endfor;
    if empty(to_request) then
      return true;
    endif;
    return exists r : request_t do entry[e].request[r].state != ISSUED endexists;
  endalias;
end;

function can_lookup() : boolean;
begin
  return lookup_q.count > 0 & ack_q.count < DEPTH & lookup_target_ready();
end;

function can_offer() : boolean;
begin
  return slice = SLICE_READY & bid_q.count < DEPTH;
end;

function can_take_decision() : boolean;
begin
  return decision_q.count > 0 & bid_q.count < DEPTH;
end;

function can_take_return() : boolean;
begin
  return bank_returns > 0;
end;

function can_see_bid() : boolean;
begin
  return bid_q.count > 0;
end;

function can_decide(take : boolean) : boolean;
begin
  return decision_q.count < DEPTH
       & ((seen.valid & !busy) | (take & returns_due > 0 & bank_returns < DEPTH));
end;

function can_return(e : entry_t; r : request_t) : boolean;
begin
  return flight[e][r].valid & flight[e][r].credit_due;
end;

function can_fill(e : entry_t; r : request_t) : boolean;
begin
  return flight[e][r].valid & flight[e][r].fill_due & landed_q.count <= DEPTH - 2;
end;

function can_retire(t : tile_t) : boolean;
begin
  return !tracker[t].retired
       & walker_next[t] = LOOKUPS
       & tracker[t].outstanding = 0
       & tracker[t].pending = 0;
end;

function finished() : boolean;
begin
  return (forall t : tile_t do tracker[t].retired endforall)
       & lookup_q.count = 0 & ack_q.count = 0 & landed_q.count = 0
       & bid_q.count = 0 & decision_q.count = 0 & bank_returns = 0
       & returns_due = 0 & credit = CREDITS
       & (forall e : entry_t do !entry[e].valid endforall);
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  for t : tile_t do
    walker_next[t] := 0;
    tracker[t].retired := false;
    tracker[t].outstanding := 0;
    tracker[t].pending := 0;
    for l : line_t do
      for s : sector_t do
        need[t][l][s] := false;
      endfor;
    endfor;
  endfor;

  for e : entry_t do
    undefine entry[e];
    entry[e].valid := false;
    for r : request_t do
      undefine flight[e][r];
      flight[e][r].valid := false;
    endfor;
  endfor;

  queue_count := 0;
  undefine queue;
  slice := SLICE_IDLE;
  bid_seq := false;

  seen.valid := false;
  seen.seq := false;
  busy := false;
  undefine busy_seq;
  credit := CREDITS;
  returns_due := 0;

  undefine lookup_q;
  lookup_q.count := 0;
  undefine ack_q;
  ack_q.count := 0;
  undefine landed_q;
  landed_q.count := 0;
  undefine bid_q;
  bid_q.count := 0;
  undefine decision_q;
  decision_q.count := 0;
  bank_returns := 0;
end;

-- -----------------------------------------------------------------------------
-- Walker
-- -----------------------------------------------------------------------------

ruleset t : tile_t do
  rule "walker sends a lookup"
    can_walk(t)
  ==>
  begin
    alias slot : lookup_q.item[lookup_q.count] do
      slot.tile := t;
      slot.line := script_line(t, walker_next[t]);
      for s : sector_t do
        slot.mask[s] := script_sector(t, walker_next[t], s);
      endfor;
    endalias;
    lookup_q.count := lookup_q.count + 1;
    tracker[t].outstanding := tracker[t].outstanding + 1;
    walker_next[t] := walker_next[t] + 1;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Bank
-- -----------------------------------------------------------------------------

rule "bank takes a lookup"
  can_lookup()
==>
var h : lookup_r;
var e : entry_t;
var j : slot_t;
var r : request_t;
var found : boolean;
var fresh : mask_t;
var to_request : mask_t;
begin
  h := lookup_q.item[0];
  for i : 0..DEPTH-2 do
    if i + 1 < lookup_q.count then
      lookup_q.item[i] := lookup_q.item[i + 1];
    endif;
  endfor;
  lookup_q.count := lookup_q.count - 1;
  undefine lookup_q.item[lookup_q.count];

  for s : sector_t do
    if h.mask[s] then
      need[h.tile][h.line][s] := true;
    endif;
  endfor;

  if lookup_hit(h.line) then
    -- merge
    e := hit_entry(h.line);
    alias x : entry[e] do
      found := false;
      for k : slot_t do
        if !found & x.slot[k].used & x.slot[k].tile = h.tile then
          j := k;
          found := true;
        endif;
      endfor;
      for k : slot_t do
        if !found & !x.slot[k].used then
          j := k;
          found := true;
          x.slot[k].used := true;
          x.slot[k].tile := h.tile;
          for s : sector_t do
            x.slot[k].mask[s] := false;
          endfor;
        endif;
      endfor;

      to_request := held(e);
      for s : sector_t do
        fresh[s] := h.mask[s] & !x.slot[j].mask[s];
        x.slot[j].mask[s] := x.slot[j].mask[s] | h.mask[s];
        to_request[s] := h.mask[s] & !to_request[s];
      endfor;
      push_count(ack_q, h.tile, popcount(fresh));

      if !empty(to_request) then
        if exists k : request_t do x.request[k].state = QUEUED endexists then
          r := queued_request(e);
        else
          r := 0;
          if x.request[0].state != IDLE then
            r := 1;
          endif;
          if x.request[r].state != IDLE then
            error "merge into an entry with both requests issued";
          endif;
          x.request[r].state := QUEUED;
          for s : sector_t do
            x.request[r].mask[s] := false;
          endfor;
          enqueue(e);
        endif;
        for s : sector_t do
          x.request[r].mask[s] := x.request[r].mask[s] | to_request[s];
        endfor;
      endif;
    endalias;
  else
    -- allocate
    found := false;
    for k : entry_t do
      if !found & !entry[k].valid then
        e := k;
        found := true;
      endif;
    endfor;
    alias x : entry[e] do
      x.valid := true;
      x.line := h.line;
      x.request[0].state := QUEUED;
      x.request[0].mask := h.mask;
      x.request[1].state := IDLE;
      undefine x.request[1].mask;
      x.slot[0].used := true;
      x.slot[0].tile := h.tile;
      x.slot[0].mask := h.mask;
      x.slot[1].used := false;
      undefine x.slot[1].tile;
      undefine x.slot[1].mask;
    endalias;
    push_count(ack_q, h.tile, popcount(h.mask));
    enqueue(e);
  endif;
end;

rule "bidder offers the slice"
  can_offer()
==>
begin
  slice := SLICE_BID;
  push_bid(true);
end;

rule "bank takes a decision"
  can_take_decision()
==>
var d : decision_r;
var e : entry_t;
var r : request_t;
begin
  d := decision_q.item[0];
  for i : 0..DEPTH-2 do
    if i + 1 < decision_q.count then
      decision_q.item[i] := decision_q.item[i + 1];
    endif;
  endfor;
  decision_q.count := decision_q.count - 1;
  undefine decision_q.item[decision_q.count];

  if d.grant then
    if slice != SLICE_BID | d.seq != bid_seq then
      error "grant for a bid that the bank no longer holds";
    endif;

    -- pop the queue head and issue its request
    e := queue[0];
    if queue_count > 1 then
      queue[0] := queue[1];
    endif;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    r := queued_request(e);
    entry[e].request[r].state := ISSUED;

    if exists k : entry_t do exists q : request_t do
         flight[k][q].valid & flight[k][q].credit_due & (k != e | q != r)
       endexists endexists then
      error "request to a slice that has no credit";
    endif;
    if flight[e][r].valid then
      error "fill tag reused while in flight";
    endif;
    for k : entry_t do
      for q : request_t do
        if flight[k][q].valid & flight[k][q].fill_due & flight[k][q].line = entry[e].line then
          for s : sector_t do
            if flight[k][q].mask[s] & entry[e].request[r].mask[s] then
              error "sector requested twice while in flight";
            endif;
          endfor;
        endif;
      endfor;
    endfor;
    flight[e][r].valid := true;
    flight[e][r].line := entry[e].line;
    flight[e][r].mask := entry[e].request[r].mask;
    flight[e][r].fill_due := true;
    flight[e][r].credit_due := true;

    if queue_count > 0 then
      slice := SLICE_READY;
    else
      slice := SLICE_IDLE;
    endif;
    push_bid(false);
  endif;

  if d.refuse then
    if slice != SLICE_BID | d.seq != bid_seq then
      error "refusal for a bid that the bank no longer holds";
    endif;
    if d.credit_return then
      -- the return wins, so the slot keeps the slice and bids again
      push_bid(true);
    else
      slice := SLICE_DRY;
      push_bid(false);
    endif;
  elsif d.credit_return & slice = SLICE_DRY then
    slice := SLICE_READY;
  endif;
end;

rule "bank takes a credit return on its own path"
  can_take_return()
==>
begin
  bank_returns := bank_returns - 1;
  if slice = SLICE_DRY then
    slice := SLICE_READY;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Arbiter
-- -----------------------------------------------------------------------------

rule "arbiter sees a bid"
  can_see_bid()
==>
begin
  seen := bid_q.item[0];
  for i : 0..DEPTH-2 do
    if i + 1 < bid_q.count then
      bid_q.item[i] := bid_q.item[i + 1];
    endif;
  endfor;
  bid_q.count := bid_q.count - 1;
  undefine bid_q.item[bid_q.count];

  if busy & (ORIGINAL_BUSY | seen.seq != busy_seq) then
    busy := false;
    undefine busy_seq;
  endif;
end;

ruleset take : boolean do
  rule "arbiter decides"
    can_decide(take)
  ==>
  var d : decision_r;
  begin
    d.grant := seen.valid & !busy & credit > 0;
    d.refuse := seen.valid & !busy & credit = 0;
    d.seq := seen.seq;
    d.credit_return := take & returns_due > 0 & bank_returns < DEPTH;

    if d.grant then
      credit := credit - 1;
    endif;
    if d.grant | (d.refuse & !ORIGINAL_BUSY) then
      busy := true;
      busy_seq := seen.seq;
    endif;

    -- returns are applied after the decision, which used the old count
    if d.credit_return then
      returns_due := returns_due - 1;
      if credit = CREDITS then
        error "credit returned beyond the initial count";
      endif;
      credit := credit + 1;
    endif;

    if ORIGINAL_RETURN then
      if d.credit_return then
        bank_returns := bank_returns + 1;
      endif;
      d.credit_return := false;
    endif;
    if d.grant | d.refuse | d.credit_return then
      decision_q.item[decision_q.count] := d;
      decision_q.count := decision_q.count + 1;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Crossbar
-- -----------------------------------------------------------------------------

ruleset e : entry_t; r : request_t do
  rule "crossbar returns a credit"
    can_return(e, r)
  ==>
  begin
    flight[e][r].credit_due := false;
    returns_due := returns_due + 1;
    if !flight[e][r].fill_due then
      undefine flight[e][r];
      flight[e][r].valid := false;
    endif;
  end;

  rule "crossbar completes a fill"
    can_fill(e, r)
  ==>
  var n : count_t;
  begin
    alias x : entry[e] do
      if !x.valid | x.request[r].state != ISSUED | x.line != flight[e][r].line then
        error "fill for a request that is not in flight";
      endif;

      for t : tile_t do
        for s : sector_t do
          if x.request[r].mask[s] then
            need[t][x.line][s] := false;
          endif;
        endfor;
      endfor;

      -- landed reports, tile masks cleared
      for j : slot_t do
        if x.slot[j].used then
          n := 0;
          for s : sector_t do
            if x.slot[j].mask[s] & x.request[r].mask[s] then
              n := n + 1;
              x.slot[j].mask[s] := false;
            endif;
          endfor;
          if n > 0 then
            push_count(landed_q, x.slot[j].tile, n);
          endif;
          if empty(x.slot[j].mask) then
            x.slot[j].used := false;
            undefine x.slot[j].tile;
            undefine x.slot[j].mask;
          endif;
        endif;
      endfor;

      x.request[r].state := IDLE;
      undefine x.request[r].mask;
      if !active(x.request[0]) & !active(x.request[1]) then
        undefine x;
        x.valid := false;
      endif;
    endalias;

    flight[e][r].fill_due := false;
    if !flight[e][r].credit_due then
      undefine flight[e][r];
      flight[e][r].valid := false;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Tracker
-- -----------------------------------------------------------------------------

rule "tracker takes an acknowledgement"
  ack_q.count > 0
==>
begin
  alias a : ack_q.item[0] do
    if tracker[a.tile].retired | tracker[a.tile].outstanding = 0 then
      error "acknowledgement for a tile with no lookup outstanding";
    endif;
    tracker[a.tile].outstanding := tracker[a.tile].outstanding - 1;
    tracker[a.tile].pending := tracker[a.tile].pending + a.count;
  endalias;
  pop_count(ack_q);
end;

rule "tracker takes a landed report"
  landed_q.count > 0
==>
begin
  alias a : landed_q.item[0] do
    if tracker[a.tile].retired then
      error "landed report for a retired tile";
    endif;
    tracker[a.tile].pending := tracker[a.tile].pending - a.count;
  endalias;
  pop_count(landed_q);
end;

ruleset t : tile_t do
  rule "tracker retires a tile"
    can_retire(t)
  ==>
  begin
    if exists l : line_t do exists s : sector_t do need[t][l][s] endexists endexists then
      error "tile retired before all its sectors landed";
    endif;
    tracker[t].retired := true;
  end;
endruleset;

rule "all work done"
  finished()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Check functions
-- -----------------------------------------------------------------------------

function tile_balance(t : tile_t) : boolean;
var n : -16..16;
begin
  n := tracker[t].pending;
  for i : 0..DEPTH-1 do
    if i < ack_q.count then
      if ack_q.item[i].tile = t then
        n := n + ack_q.item[i].count;
      endif;
    endif;
    if i < landed_q.count then
      if landed_q.item[i].tile = t then
        n := n - landed_q.item[i].count;
      endif;
    endif;
  endfor;
  for e : entry_t do
    if entry[e].valid then
      for j : slot_t do
        if entry[e].slot[j].used then
          if entry[e].slot[j].tile = t then
            n := n - popcount(entry[e].slot[j].mask);
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return n = 0;
end;

function credits_held() : credit_t;
var n : 0..ENTRIES*2+DEPTH;
begin
  n := 0;
  for i : 0..DEPTH-1 do
    if i < decision_q.count then
      if decision_q.item[i].grant then
        n := n + 1;
      endif;
    endif;
  endfor;
  for e : entry_t do
    for r : request_t do
      if flight[e][r].valid then
        if flight[e][r].credit_due then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "one entry a line"
  forall e : entry_t do forall k : entry_t do
    (e != k & entry[e].valid & entry[k].valid) -> entry[e].line != entry[k].line
  endforall endforall;

invariant "a request in flight belongs to its entry and line"
  forall e : entry_t do forall r : request_t do
    (flight[e][r].valid & flight[e][r].fill_due)
      = (entry[e].valid & entry[e].request[r].state = ISSUED)
  endforall endforall;

invariant "the slice queue holds exactly the queued requests"
  forall e : entry_t do
    (entry[e].valid & exists r : request_t do entry[e].request[r].state = QUEUED endexists)
      = (exists i : 0..ENTRIES-1 do i < queue_count & queue[i] = e endexists)
  endforall
  & (queue_count = 2 -> queue[0] != queue[1])
  & forall e : entry_t do
      !(entry[e].valid & entry[e].request[0].state = QUEUED & entry[e].request[1].state = QUEUED)
    endforall;

-- -----------------------------------------------------------------------------
-- Data
-- -----------------------------------------------------------------------------

invariant "requests of an entry hold disjoint sectors"
  forall e : entry_t do
    (entry[e].valid & active(entry[e].request[0]) & active(entry[e].request[1]))
      -> forall s : sector_t do
           !(entry[e].request[0].mask[s] & entry[e].request[1].mask[s])
         endforall
  endforall;

invariant "a tile waits only for sectors that are queued or in flight"
  forall e : entry_t do forall j : slot_t do
    (entry[e].valid & entry[e].slot[j].used)
      -> forall s : sector_t do
           entry[e].slot[j].mask[s] -> held_sector(e, s)
         endforall
  endforall endforall;

invariant "tile counts agree with the tile masks"
  forall t : tile_t do tile_balance(t) endforall;

invariant "credits are conserved"
  credit + returns_due + credits_held() = CREDITS;

-- -----------------------------------------------------------------------------
-- Order
-- -----------------------------------------------------------------------------

-- A dry slice must see a credit return for as long as the arbiter holds one.
invariant "a dry slice has no credit left unannounced"
  slice = SLICE_DRY
    -> (credit = 0
        | bank_returns > 0
        | exists i : 0..DEPTH-1 do
            i < decision_q.count & decision_q.item[i].credit_return
          endexists);

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

invariant "some rule is enabled while work remains"
  !finished()
    -> (exists t : tile_t do can_walk(t) | can_retire(t) endexists
        | can_lookup() | can_offer() | can_take_decision() | can_take_return()
        | can_see_bid() | can_decide(true)
        | ack_q.count > 0 | landed_q.count > 0
        | exists e : entry_t do exists r : request_t do
            can_return(e, r) | can_fill(e, r)
          endexists endexists);

liveness "every tile retires"
  forall t : tile_t do tracker[t].retired endforall;
