-- -----------------------------------------------------------------------------
-- pfe_bank_pipeline.m  Bank lookup and issue pipeline by cycle
-- -----------------------------------------------------------------------------

const
  ENTRIES : 2;
  SECTORS : 2;
  TILES   : 3;
  LINES   : 2;
  PAIRS   : 3;
  TAGS    : 4;

  -- Set to true to check the earlier rules: a tile slot frees only with its
  -- entry, and no entry is freed while a registered hit points at it.
  ORIGINAL_SLOTS : false;

type
  entry_t   : 0..ENTRIES-1;
  request_t : 0..1;
  slot_t    : 0..1;
  lane_t    : 0..1;
  tile_t    : 0..TILES-1;
  line_t    : 0..LINES-1;
  sector_t  : 0..SECTORS-1;
  pair_t    : 0..PAIRS;
  tag_t     : 0..TAGS;
  total_t   : 0..8;
  code_t    : 1..3;
  mask_t    : array [sector_t] of boolean;
  hit_t     : array [entry_t] of boolean;

  request_state : enum { IDLE, QUEUED, LOCKED, ISSUED };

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

  lane_r : record
    valid  : boolean;
    tile   : tile_t;
    line   : line_t;
    mask   : mask_t;
    hit    : hit_t;
    follow : boolean;
  end;

  issue_r : record
    valid   : boolean;
    entry   : entry_t;
    request : request_t;
  end;

  bid_r : record
    valid : boolean;
    seq   : boolean;
  end;

var
  -- lookup stages
  next_pair : pair_t;
  stage2    : array [lane_t] of lane_r;
  stage3    : array [lane_t] of lane_r;

  -- entries and the slice queue
  entry       : array [entry_t] of entry_r;
  queue_count : 0..ENTRIES;
  queue       : array [0..ENTRIES-1] of entry_t;

  -- bid, arbiter and grant registers
  bid        : bid_r;
  arbiter_in : bid_r;
  busy       : boolean;
  busy_seq   : boolean;
  grant_out  : boolean;
  grant_pin  : boolean;

  -- issue pipeline after the grant pin register (c0)
  issue_c1 : issue_r;
  issue_c2 : issue_r;

  -- tracker counts and outstanding sectors, kept for the checks only
  accepted : array [tile_t] of total_t;
  landed   : array [tile_t] of total_t;
  need     : array [tile_t] of array [line_t] of mask_t;

-- -----------------------------------------------------------------------------
-- Workload
-- -----------------------------------------------------------------------------

-- Pair 0 allocates both lines. Pair 1 brings tile 1 and a third tile to
-- line 0 in one cycle, and pair 2 adds to line 1. Sector masks are chosen
-- freely by the clock rule (1 to 3, bit s for sector s).
procedure load_pair(var lane : lane_r; p : pair_t; j : lane_t; m : code_t);
begin
  undefine lane;
  lane.valid := !(p = 2 & j = 1);
  if lane.valid then
    lane.follow := false;
    lane.mask[0] := m % 2 = 1;
    lane.mask[1] := m >= 2;
    if p = 0 then
      lane.tile := j;
      lane.line := j;
    elsif p = 1 then
      lane.tile := j + 1;
      lane.line := 0;
    else
      lane.tile := 0;
      lane.line := 1;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function popcount(m : mask_t) : total_t;
var n : total_t;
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

function held_sector(e : entry_t; s : sector_t) : boolean;
begin
  return exists r : request_t do
    entry[e].request[r].state != IDLE & entry[e].request[r].mask[s]
  endexists;
end;

function tag_entry(f : tag_t) : entry_t;
begin
  return (f - 1) / 2;
end;

function tag_request(f : tag_t) : request_t;
begin
  return (f - 1) % 2;
end;

function tag_issued(f : tag_t) : boolean;
begin
  return entry[tag_entry(f)].valid
       & entry[tag_entry(f)].request[tag_request(f)].state = ISSUED;
end;

-- A registered hit counts only while its entry is valid, so that a hit on a
-- freed entry turns into a miss instead of merging into a reused one.
function effective_hit(lane : lane_r; e : entry_t) : boolean;
begin
  if ORIGINAL_SLOTS then
    return lane.hit[e];
  endif;
  return lane.hit[e] & entry[e].valid;
end;

function tile_balance(t : tile_t) : boolean;
var n : -16..16;
begin
  n := accepted[t] - landed[t];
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

function drained() : boolean;
begin
  return next_pair = PAIRS
       & !stage2[0].valid & !stage2[1].valid
       & !stage3[0].valid & !stage3[1].valid
       & (forall e : entry_t do !entry[e].valid endforall);
end;

procedure apply_fill(f : tag_t);
var e : entry_t;
var r : request_t;
var n : total_t;
begin
  e := tag_entry(f);
  r := tag_request(f);
  alias x : entry[e] do
    for t : tile_t do
      for s : sector_t do
        if x.request[r].mask[s] then
          need[t][x.line][s] := false;
        endif;
      endfor;
    endfor;

    for j : slot_t do
      if x.slot[j].used then
        n := 0;
        for s : sector_t do
          if x.slot[j].mask[s] & x.request[r].mask[s] then
            n := n + 1;
            x.slot[j].mask[s] := false;
          endif;
        endfor;
        landed[x.slot[j].tile] := landed[x.slot[j].tile] + n;
        if empty(x.slot[j].mask) & !ORIGINAL_SLOTS then
          undefine x.slot[j];
          x.slot[j].used := false;
        endif;
      endif;
    endfor;

    x.request[r].state := IDLE;
    undefine x.request[r].mask;
  endalias;
end;

procedure enqueue(e : entry_t);
begin
  if queue_count = ENTRIES then
    error "slice queue overflow";
  endif;
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(feed : boolean; grant : boolean; fill_a : tag_t; fill_b : tag_t;
                mask_0 : code_t; mask_1 : code_t);
var start_valid  : hit_t;
var start_line   : array [entry_t] of line_t;
var start_queued : 0..ENTRIES;
var merged       : hit_t;
var done         : array [lane_t] of boolean;
var target       : array [lane_t] of entry_t;
var stage3_moves : boolean;
var stage2_moves : boolean;
var e            : entry_t;
var j            : slot_t;
var r            : request_t;
var found        : boolean;
var waiting      : boolean;
var to_request   : mask_t;
var fresh        : mask_t;
var new_stage3   : array [lane_t] of lane_r;
var pop_entry    : entry_t;
var popped       : boolean;
begin
  for k : entry_t do
    start_valid[k] := entry[k].valid;
    if entry[k].valid then
      start_line[k] := entry[k].line;
    else
      undefine start_line[k];
    endif;
    merged[k] := false;
  endfor;
  start_queued := queue_count;
  undefine target;

  -- fills first
  if fill_a != 0 then
    apply_fill(fill_a);
  endif;
  if fill_b != 0 then
    apply_fill(fill_b);
  endif;

  -- issue c2: join the flop mask into the word
  if issue_c2.valid then
    alias x : entry[issue_c2.entry] do
      alias q : x.request[issue_c2.request] do
        if q.state != LOCKED then
          error "join of a request that is not locked";
        endif;
        if empty(q.mask) then
          error "request word with no sector";
        endif;
        for k : entry_t do
          for p : request_t do
            if entry[k].valid & entry[k].line = x.line & entry[k].request[p].state = ISSUED then
              for s : sector_t do
                if entry[k].request[p].mask[s] & q.mask[s] then
                  error "sector requested twice while in flight";
                endif;
              endfor;
            endif;
          endfor;
        endfor;
        q.state := ISSUED;
      endalias;
    endalias;
  endif;

  -- grant pin register (c0): pop the slice head
  popped := false;
  if grant_pin then
    if !bid.valid then
      error "grant for an empty bid slot";
    endif;
    if queue_count = 0 then
      error "grant for an empty slice queue";
    endif;
    pop_entry := queue[0];
    if queue_count > 1 then
      queue[0] := queue[1];
    endif;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    popped := true;
  endif;

  -- stage 3, lane 0 then lane 1
  for lane : lane_t do
    done[lane] := false;
    alias l : stage3[lane] do
      waiting := false;
      if !l.valid then
        done[lane] := true;
      elsif lane = 1 & !done[0] then
        waiting := true;
      elsif lane = 1 & l.follow then
        -- same line as lane 0: go next cycle with lane 0's entry as the hit
        waiting := true;
        for k : entry_t do
          l.hit[k] := k = target[0];
        endfor;
        l.follow := false;
      endif;

      if !waiting & l.valid then
        found := false;
        for k : entry_t do
          if effective_hit(l, k) then
            if found then
              error "lane hits two entries";
            endif;
            e := k;
            found := true;
          endif;
        endfor;

        if found then
          -- merge
          if !entry[e].valid then
            error "merge into a freed entry";
          endif;
          if entry[e].line != l.line then
            error "merge into an entry of another line";
          endif;
          alias x : entry[e] do
            found := false;
            for k : slot_t do
              if !found & x.slot[k].used & x.slot[k].tile = l.tile then
                j := k;
                found := true;
              endif;
            endfor;
            for k : slot_t do
              if !found & !x.slot[k].used then
                j := k;
                found := true;
              endif;
            endfor;
            if !found then
              waiting := true;
            endif;

            if !waiting then
              for s : sector_t do
                to_request[s] := l.mask[s] & !held_sector(e, s);
              endfor;
              if !empty(to_request) then
                found := false;
                for p : request_t do
                  if !found & x.request[p].state = QUEUED then
                    r := p;
                    found := true;
                  endif;
                endfor;
                for p : request_t do
                  if !found & x.request[p].state = IDLE then
                    r := p;
                    found := true;
                  endif;
                endfor;
                if !found then
                  waiting := true;
                endif;
              endif;
            endif;

            if !waiting then
              if !x.slot[j].used then
                x.slot[j].used := true;
                x.slot[j].tile := l.tile;
                for s : sector_t do
                  x.slot[j].mask[s] := false;
                endfor;
              endif;
              for s : sector_t do
                fresh[s] := l.mask[s] & !x.slot[j].mask[s];
                x.slot[j].mask[s] := x.slot[j].mask[s] | l.mask[s];
              endfor;
              accepted[l.tile] := accepted[l.tile] + popcount(fresh);
              if !empty(to_request) then
                if x.request[r].state = IDLE then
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
            endif;
          endalias;
        else
          -- allocate the lowest free entry
          found := false;
          for k : entry_t do
            if !found & !start_valid[k] & !entry[k].valid then
              e := k;
              found := true;
            endif;
          endfor;
          if !found then
            waiting := true;
          else
            alias x : entry[e] do
              undefine x;
              x.valid := true;
              x.line := l.line;
              x.request[0].state := QUEUED;
              x.request[0].mask := l.mask;
              x.request[1].state := IDLE;
              x.slot[0].used := true;
              x.slot[0].tile := l.tile;
              x.slot[0].mask := l.mask;
              x.slot[1].used := false;
            endalias;
            accepted[l.tile] := accepted[l.tile] + popcount(l.mask);
            enqueue(e);
          endif;
        endif;

        if !waiting then
          for s : sector_t do
            if l.mask[s] then
              need[l.tile][l.line][s] := true;
            endif;
          endfor;
          merged[e] := true;
          target[lane] := e;
          done[lane] := true;
        endif;
      endif;
    endalias;
  endfor;
  stage3_moves := done[0] & done[1];

  -- lock the popped request from c1 on
  if popped then
    found := false;
    for p : request_t do
      if !found & entry[pop_entry].request[p].state = QUEUED then
        r := p;
        found := true;
      endif;
    endfor;
    if !found then
      error "popped entry has no queued request";
    endif;
    entry[pop_entry].request[r].state := LOCKED;
  endif;

  -- stage 2 compare with the start-of-cycle entries and the stage-3 lanes
  stage2_moves := (stage2[0].valid | stage2[1].valid) & stage3_moves;
  for lane : lane_t do
    new_stage3[lane] := stage2[lane];
    alias l : new_stage3[lane] do
      if l.valid & stage2_moves then
        for k : entry_t do
          l.hit[k] := start_valid[k];
          if l.hit[k] then
            l.hit[k] := start_line[k] = l.line;
          endif;
        endfor;
        for m : lane_t do
          if stage3[m].valid then
            if stage3[m].line = l.line then
              for k : entry_t do
                l.hit[k] := k = target[m];
              endfor;
            endif;
          endif;
        endfor;
        l.follow := lane = 1 & stage2[0].valid;
        if l.follow then
          l.follow := stage2[0].line = l.line;
        endif;
      endif;
    endalias;
  endfor;

  -- free entries with nothing active
  for k : entry_t do
    alias x : entry[k] do
      if x.valid & !merged[k]
         & forall p : request_t do x.request[p].state = IDLE endforall then
        found := false;
        if ORIGINAL_SLOTS then
          for lane : lane_t do
            if stage3[lane].valid & !done[lane] then
              found := found | stage3[lane].hit[k];
            endif;
            if stage2_moves & new_stage3[lane].valid then
              found := found | new_stage3[lane].hit[k];
            endif;
            if !stage2_moves & stage2[lane].valid then
              found := found | stage2[lane].line = x.line;
            endif;
          endfor;
        endif;
        if !found then
          undefine x;
          x.valid := false;
        endif;
      endif;
    endalias;
  endfor;

  -- advance the lookup stages
  for lane : lane_t do
    if stage3[lane].valid & done[lane] then
      undefine stage3[lane];
      stage3[lane].valid := false;
    endif;
  endfor;
  if stage2_moves then
    stage3 := new_stage3;
    for lane : lane_t do
      undefine stage2[lane];
      stage2[lane].valid := false;
    endfor;
  endif;
  if feed & next_pair < PAIRS & !stage2[0].valid & !stage2[1].valid then
    load_pair(stage2[0], next_pair, 0, mask_0);
    load_pair(stage2[1], next_pair, 1, mask_1);
    next_pair := next_pair + 1;
  endif;

  -- issue pipeline
  issue_c2 := issue_c1;
  if popped then
    issue_c1.valid := true;
    issue_c1.entry := pop_entry;
    issue_c1.request := r;
  else
    undefine issue_c1;
    issue_c1.valid := false;
  endif;

  -- arbiter: busy bit with the seq seen at the grant
  if busy & arbiter_in.seq != busy_seq then
    busy := false;
    undefine busy_seq;
  endif;
  grant_pin := grant_out;
  grant_out := grant & arbiter_in.valid & !busy;
  if grant_out then
    busy := true;
    busy_seq := arbiter_in.seq;
  endif;
  arbiter_in := bid;

  -- bidder: empty on a grant, refill from the ready slice a cycle later
  if popped then
    bid.valid := false;
    bid.seq := !bid.seq;
  elsif !bid.valid & start_queued > 0 then
    bid.valid := true;
    bid.seq := !bid.seq;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  next_pair := 0;
  for lane : lane_t do
    undefine stage2[lane];
    stage2[lane].valid := false;
    undefine stage3[lane];
    stage3[lane].valid := false;
  endfor;
  for k : entry_t do
    undefine entry[k];
    entry[k].valid := false;
  endfor;
  queue_count := 0;
  undefine queue;

  bid.valid := false;
  bid.seq := false;
  arbiter_in := bid;
  busy := false;
  undefine busy_seq;
  grant_out := false;
  grant_pin := false;
  undefine issue_c1;
  issue_c1.valid := false;
  undefine issue_c2;
  issue_c2.valid := false;

  for t : tile_t do
    accepted[t] := 0;
    landed[t] := 0;
    for l : line_t do
      for s : sector_t do
        need[t][l][s] := false;
      endfor;
    endfor;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- Fill tags are entry * 2 + request + 1, and 0 is no fill on that lane.
ruleset feed : boolean; grant : boolean; fill_a : tag_t; fill_b : tag_t;
        mask_0 : code_t; mask_1 : code_t do
  rule "clock"
    (feed | (mask_0 = 1 & mask_1 = 1))
    & (fill_a = 0 -> fill_b = 0)
    & (fill_b != 0 -> fill_a < fill_b)
    & (fill_a != 0 -> tag_issued(fill_a))
    & (fill_b != 0 -> tag_issued(fill_b))
  ==>
  begin
    cycle(feed, grant, fill_a, fill_b, mask_0, mask_1);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "one entry a line"
  forall e : entry_t do forall k : entry_t do
    (e != k & entry[e].valid & entry[k].valid) -> entry[e].line != entry[k].line
  endforall endforall;

invariant "a registered hit points at an entry of its line"
  forall lane : lane_t do forall e : entry_t do
    (stage3[lane].valid & !stage3[lane].follow & effective_hit(stage3[lane], e))
      -> (entry[e].valid & entry[e].line = stage3[lane].line)
  endforall endforall;

invariant "the slice queue holds exactly the queued requests"
  forall e : entry_t do
    (entry[e].valid & exists r : request_t do entry[e].request[r].state = QUEUED endexists)
      = (exists i : 0..ENTRIES-1 do i < queue_count & queue[i] = e endexists)
  endforall
  & (queue_count = 2 -> queue[0] != queue[1]);

-- -----------------------------------------------------------------------------
-- Data
-- -----------------------------------------------------------------------------

invariant "requests of an entry hold disjoint sectors"
  forall e : entry_t do
    (entry[e].valid & entry[e].request[0].state != IDLE & entry[e].request[1].state != IDLE)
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

invariant "no sector of a tile is lost"
  forall t : tile_t do
    accepted[t] >= landed[t]
    & (drained() -> (accepted[t] = landed[t]
                     & forall l : line_t do empty(need[t][l]) endforall))
  endforall;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

liveness "every lookup is taken and every entry drains"
  drained();
