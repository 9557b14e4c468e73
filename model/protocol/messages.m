const
  LINES   : 2;
  COLORS  : 2;
  TILES   : 2;
  LANES   : 1;
  STREAMS : 1;       -- batches the sender interleaves
  SAMPLES : 2;       -- samples of a batch
  FIRSTS  : 3;       -- first samples the sender offers in all
  SRAMS   : 4;       -- state SRAMs
  SHOWN   : 2;       -- lines the pixel source sends before it stops
  DEPTH   : 4;       -- messages an AXI ID holds
  BURSTS  : 3;       -- write bursts of a batch: state and header, tile 0, tile 1

  -- RULE SWITCHES
  -- Each is true in the design. A case in tests/cases turns one off.
  RELEASE_AFTER_RESPONSES : true;   -- writing-back slot waits for every write response
  RELEASE_AFTER_COPIES    : true;   -- and for every copy that selected it
  HOLD_FOR_PREFETCH       : true;   -- first write waits for prefetch reads of its line and color
  HOLD_SAME_LINE          : true;   -- batch waits while its line and color write back
  DISCARD_OWED_COLOR      : true;   -- first sample of an owed color is discarded, not held

type
  line_t    : 0..LINES-1;
  color_t   : 0..COLORS-1;
  tile_t    : 0..TILES-1;
  lane_t    : 0..LANES-1;
  version_t : 0..FIRSTS;
  sample_t  : 0..SAMPLES;
  stream_t  : 0..STREAMS-1;
  burst_t   : 0..BURSTS;
  fill_t    : 0..TILES;
  depth_t   : 0..DEPTH;

  word_t : record
    line    : line_t;
    version : version_t;
  end;

  tiles_t : array [tile_t] of word_t;
  role_t  : enum { DISP, PREF, UPD, WB };

  -- AXI MESSAGES
  kind_t : enum {
    AR_HDR, AR_STATE,               -- batch reads on ID 2, header first
    AR_TILE,                        -- batch tile reads on ID 1
    AR_PF,                          -- prefetch reads on ID 0
    W_STATE,                        -- state burst ending with the header, AW ID 1
    W_TILE                          -- tile burst, AW ID 0
  };

  msg_t : record
    kind  : kind_t;
    line  : line_t;
    color : color_t;
    tile  : tile_t;
    data  : word_t;
  end;

  id_t : enum { AR0, AR1, AR2, AW0, AW1 };

  queue_t : record
    count : depth_t;
    slot  : array [0..DEPTH-1] of msg_t;
  end;

  -- UNIT STATES
  upd_phase_t  : enum { U_FREE, U_FETCH, U_RUN, U_DONE };
  wb_phase_t   : enum { W_FREE, W_QUEUED, W_ACTIVE };
  lane_phase_t : enum { L_IDLE, L_OWE };
  pf_phase_t   : enum { P_EMPTY, P_DRAM, P_COPY, P_FULL };
  engine_t     : enum { E_IDLE, E_RUN };

var
  -- SENSE PORT
  port : record
    valid : boolean;
    first : boolean;
    line  : line_t;
    color : color_t;
  end;
  stream  : array [stream_t] of record
    active : boolean;
    line   : line_t;
    color  : color_t;
    sent   : sample_t;
  end;
  offered : 0..FIRSTS;

  -- BATCH_CTL AND LANES
  opening : record
    active : boolean;
    color  : color_t;
    lane   : lane_t;
    parts  : 0..TILES+2;               -- header, state and tiles fetched
  end;
  upd : array [color_t] of record       -- batch of the color's updating slot
    phase : upd_phase_t;
    line  : line_t;
    lane  : lane_t;
    state : version_t;                 -- its state SRAM
  end;
  wbd : array [color_t] of record       -- batch of the color's writing-back slot
    phase : wb_phase_t;
    line  : line_t;
    lane  : lane_t;
    state : version_t;
  end;
  lane : array [lane_t] of record
    phase    : lane_phase_t;
    color    : color_t;
    line     : line_t;
    awaiting : boolean;                -- first sample not yet taken
    taken    : sample_t;
  end;

  -- PREFETCH
  sq_line  : line_t;
  sq_color : color_t;
  pf : array [color_t] of record
    phase  : pf_phase_t;
    line   : line_t;
    expect : version_t;                -- newest results of its line and color at the start
    got    : fill_t;
  end;
  copy : record
    active : boolean;
    color  : color_t;
    done   : fill_t;
  end;

  -- SLOT_MGR
  content : array [color_t] of array [role_t] of tiles_t;
  d_full  : array [color_t] of boolean;
  wslot   : array [color_t] of record
    busy  : boolean;
    acked : boolean;
    copy  : boolean;
    line  : line_t;
  end;

  -- DISPLAY
  shown      : line_t;
  go_pending : boolean;
  lines_left : 0..SHOWN;

  -- WRITEBACK
  engine : record
    phase     : engine_t;
    color     : color_t;
    line      : line_t;
    sent      : burst_t;
    responses : burst_t;
  end;

  -- DRAM AND AXI
  dram : array [line_t] of array [color_t] of record
    tiles  : tiles_t;
    state  : version_t;
    header : version_t;
  end;
  latest : array [line_t] of array [color_t] of version_t;   -- newest results handed to write-back
  axi    : array [id_t] of queue_t;
  ended  : boolean;

-- AXI QUEUES
-- Transactions of one ID complete in order, and IDs in any order.

procedure send(k : id_t; m : msg_t);
begin
  assert axi[k].count < DEPTH "AXI queue overflow";
  axi[k].slot[axi[k].count] := m;
  axi[k].count := axi[k].count + 1;
end;

procedure pop(k : id_t);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < axi[k].count then
      axi[k].slot[i] := axi[k].slot[i + 1];
    endif;
  endfor;
  axi[k].count := axi[k].count - 1;
  undefine axi[k].slot[axi[k].count];
end;

function make(k : kind_t; l : line_t; c : color_t; t : tile_t) : msg_t;
var m : msg_t;
begin
  undefine m;
  m.kind := k;
  m.line := l;
  m.color := c;
  m.tile := t;
  return m;
end;

function word(l : line_t; v : version_t) : word_t;
var w : word_t;
begin
  w.line := l;
  w.version := v;
  return w;
end;

-- HELPERS

function owed_color(c : color_t) : boolean;
begin
  return exists l : lane_t do lane[l].phase = L_OWE & lane[l].color = c endexists;
end;

function owing() : 0..LANES;
var n : 0..LANES;
begin
  n := 0;
  for l : lane_t do
    if lane[l].phase = L_OWE then n := n + 1; endif;
  endfor;
  return n;
end;

-- Two lanes own two state SRAMs each.
function srams_held(l : lane_t) : 0..SRAMS;
var n : 0..SRAMS;
begin
  n := 0;
  for c : color_t do
    if upd[c].phase != U_FREE & upd[c].lane = l then n := n + 1; endif;
    if wbd[c].phase != W_FREE & wbd[c].lane = l then n := n + 1; endif;
  endfor;
  return n;
end;

-- A lane writes its results with its last sample, so it is busy exactly
-- while it owes samples.
function lane_busy(l : lane_t) : boolean;
begin
  return exists c : color_t do upd[c].phase = U_RUN & upd[c].lane = l endexists;
end;

function one_version(t : tiles_t; l : line_t; v : version_t) : boolean;
begin
  return forall i : tile_t do
    !isundefined(t[i].line) & t[i].line = l & t[i].version = v
  endforall;
end;

function same_version(t : tiles_t; l : line_t) : boolean;
begin
  return forall i : tile_t do
    !isundefined(t[i].line) & t[i].line = l & t[i].version = t[0].version
  endforall;
end;

-- START

startstate
begin
  undefine port;
  port.valid := false;
  for s : stream_t do
    undefine stream[s];
    stream[s].active := false;
  endfor;
  offered := 0;

  undefine opening;
  opening.active := false;
  for c : color_t do
    undefine upd[c];
    upd[c].phase := U_FREE;
    undefine wbd[c];
    wbd[c].phase := W_FREE;
    undefine pf[c];
    pf[c].phase := P_EMPTY;
    undefine wslot[c];
    wslot[c].busy := false;
    wslot[c].acked := false;
    wslot[c].copy := false;
    d_full[c] := false;
    undefine content[c];
  endfor;
  for l : lane_t do
    undefine lane[l];
    lane[l].phase := L_IDLE;
  endfor;

  sq_line := 0;
  sq_color := 0;
  undefine copy;
  copy.active := false;

  shown := 0;
  go_pending := true;
  lines_left := SHOWN;

  undefine engine;
  engine.phase := E_IDLE;

  for l : line_t do
    for c : color_t do
      for t : tile_t do
        dram[l][c].tiles[t] := word(l, 0);
      endfor;
      dram[l][c].state := 0;
      dram[l][c].header := 0;
      latest[l][c] := 0;
    endfor;
  endfor;
  for k : id_t do
    undefine axi[k];
    axi[k].count := 0;
  endfor;
  ended := false;
end;

-- SENSOR
-- The sender keeps a sample offered until the block takes or discards it.

ruleset s : stream_t; l : line_t; c : color_t do
  rule "sensor offers a first sample"
    !stream[s].active & !port.valid & offered < FIRSTS
  ==>
  begin
    stream[s].active := true;
    stream[s].line := l;
    stream[s].color := c;
    stream[s].sent := 1;
    offered := offered + 1;
    port.valid := true;
    port.first := true;
    port.line := l;
    port.color := c;
  end;
end;

ruleset s : stream_t do
  rule "sensor offers a sample"
    stream[s].active & !port.valid
  ==>
  begin
    port.valid := true;
    port.first := false;
    port.line := stream[s].line;
    port.color := stream[s].color;
    stream[s].sent := stream[s].sent + 1;
    if stream[s].sent = SAMPLES then
      undefine stream[s];
      stream[s].active := false;
    endif;
  end;
end;

-- BATCH_CTL: SAMPLES

function takes(l : lane_t) : boolean;
begin
  return port.valid & lane[l].phase = L_OWE & lane[l].line = port.line & lane[l].color = port.color
         & port.first = lane[l].awaiting;
end;

function can_open() : boolean;
begin
  return port.valid & port.first & !(exists l : lane_t do takes(l) endexists)
         & (!DISCARD_OWED_COLOR | !owed_color(port.color)) & owing() < LANES;
end;

-- The lane writes its results into the updating slot and the state SRAM
-- after the last sample.
ruleset l : lane_t do
  rule "lane takes a sample"
    takes(l)
  ==>
  var c : color_t;
  begin
    c := lane[l].color;
    lane[l].awaiting := false;
    lane[l].taken := lane[l].taken + 1;
    if lane[l].taken = SAMPLES then
      if upd[c].phase != U_RUN | upd[c].lane != l then error "lane writes a slot it does not own"; endif;
      if !one_version(content[c][UPD], upd[c].line, upd[c].state) then
        error "updating slot lost its fetched tiles";
      endif;
      for t : tile_t do
        content[c][UPD][t].version := upd[c].state + 1;
      endfor;
      upd[c].state := upd[c].state + 1;
      upd[c].phase := U_DONE;
      undefine lane[l];
      lane[l].phase := L_IDLE;
    endif;
    undefine port;
    port.valid := false;
  end;
end;

rule "batch_ctl discards a sample"
  port.valid & !(exists l : lane_t do takes(l) endexists) & !can_open()
==>
begin
  undefine port;
  port.valid := false;
end;

-- A first sample that can start a batch stays at the port until its batch
-- starts. It opens the batch once every admission condition holds, and the
-- header, state and tile reads go out.
ruleset l : lane_t do
  rule "batch_ctl opens a batch"
    can_open() & !opening.active & lane[l].phase != L_OWE & srams_held(l) < SRAMS / LANES
    & upd[port.color].phase = U_FREE
    & !(HOLD_SAME_LINE & wbd[port.color].phase != W_FREE & wbd[port.color].line = port.line)
  ==>
  var c : color_t;
  begin
    c := port.color;
    opening.active := true;
    opening.color := c;
    opening.lane := l;
    opening.parts := 0;
    upd[c].phase := U_FETCH;
    upd[c].line := port.line;
    upd[c].lane := l;
    undefine content[c][UPD];
    send(AR2, make(AR_HDR, port.line, c, 0));
    send(AR2, make(AR_STATE, port.line, c, 0));
    for t : tile_t do
      send(AR1, make(AR_TILE, port.line, c, t));
    endfor;
  end;
end;

rule "batch_ctl starts the batch"
  opening.active & opening.parts = TILES + 2 & !lane_busy(opening.lane)
==>
var c : color_t; l : lane_t;
begin
  c := opening.color;
  l := opening.lane;
  assert port.valid & port.first & port.color = c & port.line = upd[c].line "first sample left the port";
  upd[c].phase := U_RUN;
  lane[l].phase := L_OWE;
  lane[l].color := c;
  lane[l].line := upd[c].line;
  lane[l].awaiting := true;
  lane[l].taken := 0;
  undefine opening;
  opening.active := false;
end;

-- SLOT_MGR: HAND-OVER AND RELEASE
-- A finished batch's updating slot becomes the writing-back slot once the
-- color's last one has been released.

ruleset c : color_t do
  rule "slot_mgr hands the updating slot to write-back"
    upd[c].phase = U_DONE & !wslot[c].busy
  ==>
  begin
    if wbd[c].phase != W_FREE then error "second batch of a color writes back"; endif;
    content[c][WB] := content[c][UPD];
    undefine content[c][UPD];
    wslot[c].busy := true;
    wslot[c].acked := false;
    wslot[c].line := upd[c].line;
    latest[upd[c].line][c] := upd[c].state;
    wbd[c].phase := W_QUEUED;
    wbd[c].line := upd[c].line;
    wbd[c].lane := upd[c].lane;
    wbd[c].state := upd[c].state;
    undefine upd[c];
    upd[c].phase := U_FREE;
  end;

  rule "slot_mgr releases the writing-back slot"
    wslot[c].busy & wslot[c].acked & (!RELEASE_AFTER_COPIES | !wslot[c].copy)
  ==>
  begin
    wslot[c].busy := false;
    wslot[c].acked := false;
    undefine wslot[c].line;
    undefine content[c][WB];
  end;
end;

-- PREFETCH: LINE SEQUENCER
-- Lines and colors are taken in display order. A line and color that is
-- writing back is copied from its slot, one copy at a time.

rule "prefetch reads a line and color from DRAM"
  pf[sq_color].phase = P_EMPTY
  & !(wslot[sq_color].busy & wslot[sq_color].line = sq_line)
==>
var c : color_t;
begin
  c := sq_color;
  pf[c].phase := P_DRAM;
  pf[c].line := sq_line;
  pf[c].expect := latest[sq_line][c];
  pf[c].got := 0;
  for t : tile_t do
    send(AR0, make(AR_PF, sq_line, c, t));
  endfor;
  if c = COLORS - 1 then sq_line := (sq_line + 1) % LINES; endif;
  sq_color := (sq_color + 1) % COLORS;
end;

rule "prefetch selects the writing-back slot for a copy"
  pf[sq_color].phase = P_EMPTY
  & wslot[sq_color].busy & wslot[sq_color].line = sq_line & !copy.active
==>
var c : color_t;
begin
  c := sq_color;
  pf[c].phase := P_COPY;
  pf[c].line := sq_line;
  pf[c].expect := latest[sq_line][c];
  pf[c].got := 0;
  wslot[c].copy := true;
  copy.active := true;
  copy.color := c;
  copy.done := 0;
  if c = COLORS - 1 then sq_line := (sq_line + 1) % LINES; endif;
  sq_color := (sq_color + 1) % COLORS;
end;

rule "prefetch copies a tile"
  copy.active
==>
var c : color_t; t : tile_t;
begin
  c := copy.color;
  t := copy.done;
  if !wslot[c].busy then error "copy reads a released writing-back slot"; endif;
  content[c][PREF][t] := content[c][WB][t];
  copy.done := copy.done + 1;
  if copy.done = TILES then
    if !one_version(content[c][PREF], pf[c].line, pf[c].expect) then
      error "copy from the writing-back slot misses the newest tiles";
    endif;
    pf[c].phase := P_FULL;
    for i : color_t do wslot[i].copy := false; endfor;
    undefine copy;
    copy.active := false;
  endif;
end;

-- DISPLAY
-- Every color swaps its prefetched slot in after the line ends, and the next
-- line starts once all have.

ruleset c : color_t do
  rule "display swaps in the prefetched slot"
    !d_full[c] & pf[c].phase = P_FULL
  ==>
  begin
    if !one_version(content[c][PREF], shown, pf[c].expect) then
      error "prefetched slot does not hold one version of the next line";
    endif;
    content[c][DISP] := content[c][PREF];
    undefine content[c][PREF];
    d_full[c] := true;
    undefine pf[c];
    pf[c].phase := P_EMPTY;
  end;
end;

rule "display starts the line"
  go_pending & forall c : color_t do d_full[c] endforall
==>
begin
  go_pending := false;
end;

rule "display ends the line"
  !go_pending & lines_left > 0
==>
begin
  lines_left := lines_left - 1;
  for c : color_t do d_full[c] := false; endfor;
  shown := (shown + 1) % LINES;
  go_pending := true;
end;

-- WRITEBACK
-- The engine takes one queued batch at a time. Its bursts leave in the
-- order state, tile 0, tile 1, the header being the last beat of the state
-- burst, and each reads the writing-back slot or state SRAM as it leaves.
-- The first waits for prefetch reads of the same line and color.

ruleset c : color_t do
  rule "writeback takes a batch"
    wbd[c].phase = W_QUEUED & engine.phase = E_IDLE
  ==>
  begin
    wbd[c].phase := W_ACTIVE;
    engine.phase := E_RUN;
    engine.color := c;
    engine.line := wbd[c].line;
    engine.sent := 0;
    engine.responses := 0;
    if !RELEASE_AFTER_RESPONSES then
      wslot[c].acked := true;
    endif;
  end;
end;

rule "writeback sends a burst"
  engine.phase = E_RUN & engine.sent < BURSTS
  & !(HOLD_FOR_PREFETCH & engine.sent = 0
      & pf[engine.color].phase = P_DRAM & pf[engine.color].line = engine.line)
==>
var c : color_t; m : msg_t;
begin
  c := engine.color;
  if engine.sent = 0 then
    m := make(W_STATE, engine.line, c, 0);
    m.data := word(engine.line, wbd[c].state);
    send(AW1, m);
  else
    m := make(W_TILE, engine.line, c, engine.sent - 1);
    m.data := content[c][WB][engine.sent - 1];
    send(AW0, m);
  endif;
  engine.sent := engine.sent + 1;
end;

-- AXI RECEIVERS
-- The fabric answers the head transaction of an ID in one step: a read
-- returns what DRAM holds then, a write lands and its response comes back.
-- A return or response that its receiver's state does not expect is an
-- error.

procedure receive(k : id_t; m : msg_t);
var c : color_t; l : line_t; x : word_t;
begin
  c := m.color;
  l := m.line;
  switch k

  case AR2:
    if !opening.active | opening.color != c | upd[c].line != l | upd[c].phase != U_FETCH then
      error "state read returns outside its batch fetch";
    endif;
    if m.kind = AR_HDR then
      if dram[l][c].header != latest[l][c] then error "batch reads a header that is not the newest"; endif;
    elsif m.kind = AR_STATE then
      if dram[l][c].state != latest[l][c] then error "batch reads state that is not the newest"; endif;
      upd[c].state := dram[l][c].state;
    else
      error "unexpected read on ID 2";
    endif;
    opening.parts := opening.parts + 1;

  case AR1:
    if m.kind != AR_TILE | !opening.active | opening.color != c | upd[c].line != l
       | upd[c].phase != U_FETCH then
      error "tile read returns outside its batch fetch";
    endif;
    x := dram[l][c].tiles[m.tile];
    if x.version != latest[l][c] then error "batch reads a tile that is not the newest"; endif;
    content[c][UPD][m.tile] := x;
    opening.parts := opening.parts + 1;

  case AR0:
    if m.kind != AR_PF | pf[c].phase != P_DRAM | pf[c].line != l then
      error "prefetch read returns to a slot that is not fetching";
    endif;
    content[c][PREF][m.tile] := dram[l][c].tiles[m.tile];
    pf[c].got := pf[c].got + 1;
    if pf[c].got = TILES then
      if !one_version(content[c][PREF], l, pf[c].expect) then
        error "prefetch from DRAM mixes versions or misses the newest";
      endif;
      pf[c].phase := P_FULL;
    endif;

  case AW0, AW1:
    if engine.phase != E_RUN | engine.color != c | engine.line != l then
      error "write burst outside a write-back";
    endif;
    x := m.data;
    if isundefined(x.line) | x.line != l | x.version != wbd[c].state then
      error "write-back sends data of another batch";
    endif;
    if m.kind = W_STATE then
      if dram[l][c].state + 1 != x.version | dram[l][c].header + 1 != x.version then
        error "state write out of order";
      endif;
      dram[l][c].state := x.version;
      dram[l][c].header := x.version;
    else
      if dram[l][c].tiles[m.tile].version + 1 != x.version then error "tile write out of order"; endif;
      dram[l][c].tiles[m.tile] := x;
    endif;

    -- the last response retires the batch, at batch_ctl and slot_mgr alike
    engine.responses := engine.responses + 1;
    if engine.responses = BURSTS then
      if wbd[c].phase != W_ACTIVE then error "retire with no batch writing back"; endif;
      if dram[l][c].state != latest[l][c]
         | !one_version(dram[l][c].tiles, l, latest[l][c]) then
        error "batch retires before DRAM holds its results";
      endif;
      undefine wbd[c];
      wbd[c].phase := W_FREE;
      if RELEASE_AFTER_RESPONSES then
        if !wslot[c].busy | wslot[c].line != l then error "retire for a color that is not writing back"; endif;
        wslot[c].acked := true;
      endif;
      undefine engine;
      engine.phase := E_IDLE;
    endif;

  else
    error "message on an unknown ID";
  endswitch;
end;

ruleset k : id_t do
  rule "AXI answers"
    axi[k].count > 0
  ==>
  var m : msg_t;
  begin
    m := axi[k].slot[0];
    pop(k);
    receive(k, m);
  end;
end;

-- INVARIANTS

invariant "one batch of a color owes samples"
  forall a : lane_t do forall b : lane_t do
    (a != b & lane[a].phase = L_OWE & lane[b].phase = L_OWE) -> lane[a].color != lane[b].color
  endforall endforall;

invariant "displayed slots hold one version of the shown line"
  forall c : color_t do
    d_full[c] -> same_version(content[c][DISP], shown)
  endforall;

invariant "writing-back slot keeps its batch's results"
  forall c : color_t do
    wslot[c].busy -> one_version(content[c][WB], wslot[c].line, latest[wslot[c].line][c])
  endforall;

-- END OF A RUN
-- The sender has offered every first sample, the pixel source has stopped,
-- and nothing is left to do. Any other state from which no rule leads
-- elsewhere is a deadlock.

rule "after the end"
  ended
==>
begin
  ended := false;
end;

rule "run ends"
  !ended & offered = FIRSTS & lines_left = 0 & !port.valid & !opening.active & engine.phase = E_IDLE
  & !copy.active
  & (forall s : stream_t do !stream[s].active endforall)
  & (forall l : lane_t do lane[l].phase = L_IDLE endforall)
  & (forall k : id_t do axi[k].count = 0 endforall)
  & (forall c : color_t do
       upd[c].phase = U_FREE & wbd[c].phase = W_FREE & !wslot[c].busy
       & pf[c].phase != P_DRAM & pf[c].phase != P_COPY
     endforall)
==>
begin
  ended := true;
end;
