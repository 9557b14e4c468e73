const
  LINES   : 2;
  COLORS  : 2;
  TILES   : 2;       -- tiles of a slot, both in the color's one SRAM
  SLOTS   : 4;
  LANES   : 1;
  BATCHES : 2;       -- batches the sensor starts in all
  SHOWN   : 2;       -- lines the pixel source sends before it stops
  UP_WAIT : 1;       -- cycles an update access waits for a fill at most
  WR_WAIT : 2;       -- cycles a write-back read waits for a fill at most

  -- RULE SWITCHES
  -- Each is true in the design. A case in tests/cases turns one off.
  RELEASE_AFTER_RESPONSES : true;
  RELEASE_AFTER_COPIES    : true;
  HOLD_FOR_PREFETCH       : true;

type
  line_t    : 0..LINES-1;
  color_t   : 0..COLORS-1;
  tile_t    : 0..TILES-1;
  count_t   : 0..TILES;
  slot_t    : 0..SLOTS-1;
  lane_t    : 0..LANES-1;
  version_t : 0..BATCHES;

  word_t : record
    line    : line_t;
    version : version_t;
  end;

  role_t : enum { DISP, PREF, UPD, WB };
  pf_t   : enum { P_EMPTY, P_DRAM, P_COPY, P_FULL };
  src_t  : enum { S_NONE, S_DISP, S_WB, S_COPY, S_LANE };

  -- read in flight, two cycles from grant to data
  read_t : record
    src  : src_t;
    lane : lane_t;
    tile : tile_t;
    data : word_t;
  end;

  batch_t : enum { B_IDLE, B_FETCH, B_RUN, B_DONE };
  lane_step_t : enum { READ, WAIT, WRITE };
  engine_t : enum { E_IDLE, E_HOLD, E_RUN };

var
  -- SLOT_MGR ROLE TABLE
  slot_of    : array [color_t] of array [role_t] of slot_t;
  d_full     : array [color_t] of boolean;
  p_state    : array [color_t] of pf_t;
  p_line     : array [color_t] of line_t;
  w_busy     : array [color_t] of boolean;
  w_acked    : array [color_t] of boolean;
  w_copy     : array [color_t] of boolean;
  w_line     : array [color_t] of line_t;
  go_pending : boolean;
  disp_go_q  : boolean;
  conv_done_q : boolean;

  -- SLOT_MGR ARBITRATION
  up_wait : array [color_t] of 0..UP_WAIT;
  wr_wait : array [color_t] of 0..WR_WAIT;
  rr_last : array [color_t] of 0..2;      -- 0 update, 1 write-back, 2 copy
  pipe1   : array [color_t] of read_t;
  pipe2   : array [color_t] of read_t;

  -- TILE SRAMS AND DRAM
  mem    : array [color_t] of array [slot_t] of array [tile_t] of word_t;
  dram   : array [line_t] of array [color_t] of array [tile_t] of word_t;
  latest : array [line_t] of array [color_t] of version_t;

  -- DISPLAY
  d_line     : line_t;                  -- line that the displayed slots hold or will hold
  reading    : boolean;
  d_asked    : array [color_t] of count_t;
  d_got      : array [color_t] of count_t;
  d_seen     : array [color_t] of word_t;
  lines_left : 0..SHOWN;

  -- PREFETCH
  sq_line   : line_t;
  sq_color  : color_t;
  pf_expect : array [color_t] of version_t;
  pf_asked  : array [color_t] of count_t;     -- DRAM tiles that have arrived
  pf_wrote  : array [color_t] of count_t;
  dram_done : array [color_t] of boolean;
  fq : record                             -- fill queue head
    valid : boolean;
    upd   : boolean;
    color : color_t;
    tile  : tile_t;
    data  : word_t;
  end;
  cp_busy     : boolean;
  cp_color    : color_t;
  cp_ridx     : count_t;
  cp_widx     : count_t;
  cp_inflight : boolean;
  cp_buf      : word_t;
  cp_bv       : boolean;
  cp_end_q    : boolean;
  copy_done   : array [color_t] of boolean;

  -- BATCHES
  opened : 0..BATCHES;
  fetching : boolean;
  bat : array [lane_t] of record
    phase   : batch_t;
    color   : color_t;
    line    : line_t;
    base    : version_t;
    fetched : count_t;
    tile    : tile_t;
    step    : lane_step_t;
    wrote   : count_t;
  end;
  conv_req : boolean;
  conv_lane : lane_t;

  -- WRITEBACK
  wq : array [color_t] of record          -- handed over, waiting for the engine
    valid   : boolean;
    line    : line_t;
    version : version_t;
  end;
  engine : record
    phase   : engine_t;
    color   : color_t;
    line    : line_t;
    version : version_t;
    asked   : count_t;
    got     : count_t;
    landed  : count_t;
    data    : array [tile_t] of word_t;
  end;
  retire_q : boolean;
  retire_color : color_t;
  retire_line : line_t;

  ended : boolean;

-- HELPERS

function word(l : line_t; v : version_t) : word_t;
var w : word_t;
begin
  w.line := l;
  w.version := v;
  return w;
end;

function one_version(c : color_t; s : slot_t; l : line_t; v : version_t) : boolean;
begin
  return forall t : tile_t do
    !isundefined(mem[c][s][t].line) & mem[c][s][t].line = l & mem[c][s][t].version = v
  endforall;
end;

function same_version(c : color_t; s : slot_t; l : line_t) : boolean;
begin
  return forall t : tile_t do
    !isundefined(mem[c][s][t].line) & mem[c][s][t].line = l
    & mem[c][s][t].version = mem[c][s][0].version
  endforall;
end;

function color_held(c : color_t) : boolean;
begin
  return exists l : lane_t do bat[l].phase != B_IDLE & bat[l].color = c endexists;
end;

function quiet() : boolean;
begin
  return opened = BATCHES & lines_left = 0 & !fetching & !fq.valid & !cp_busy & !cp_end_q
         & !conv_req & !conv_done_q & !retire_q & engine.phase = E_IDLE & !disp_go_q
         & (forall l : lane_t do bat[l].phase = B_IDLE endforall)
         & (forall c : color_t do
              !wq[c].valid & !w_busy[c] & p_state[c] != P_DRAM & p_state[c] != P_COPY
              & !dram_done[c] & !copy_done[c] & pipe1[c].src = S_NONE & pipe2[c].src = S_NONE
            endforall);
end;

procedure no_read(var r : read_t);
begin
  undefine r;
  r.src := S_NONE;
end;

-- START

startstate
begin
  for c : color_t do
    slot_of[c][DISP] := 0;
    slot_of[c][PREF] := 1;
    slot_of[c][UPD]  := 2;
    slot_of[c][WB]   := 3;
    d_full[c] := false;
    p_state[c] := P_EMPTY;
    undefine p_line[c];
    w_busy[c] := false;
    w_acked[c] := false;
    w_copy[c] := false;
    undefine w_line[c];
    up_wait[c] := 0;
    wr_wait[c] := 0;
    rr_last[c] := 0;
    no_read(pipe1[c]);
    no_read(pipe2[c]);
    undefine mem[c];
    d_asked[c] := 0;
    d_got[c] := 0;
    undefine d_seen[c];
    undefine pf_expect[c];
    pf_asked[c] := 0;
    pf_wrote[c] := 0;
    dram_done[c] := false;
    copy_done[c] := false;
    undefine wq[c];
    wq[c].valid := false;
  endfor;
  go_pending := true;
  disp_go_q := false;
  conv_done_q := false;
  for l : line_t do
    for c : color_t do
      for t : tile_t do
        dram[l][c][t] := word(l, 0);
      endfor;
      latest[l][c] := 0;
    endfor;
  endfor;

  d_line := 0;
  reading := false;
  lines_left := SHOWN;

  sq_line := 0;
  sq_color := 0;
  undefine fq;
  fq.valid := false;
  cp_busy := false;
  undefine cp_color;
  cp_ridx := 0;
  cp_widx := 0;
  cp_inflight := false;
  undefine cp_buf;
  cp_bv := false;
  cp_end_q := false;

  opened := 0;
  fetching := false;
  for l : lane_t do
    undefine bat[l];
    bat[l].phase := B_IDLE;
  endfor;
  conv_req := false;
  undefine conv_lane;

  undefine engine;
  engine.phase := E_IDLE;
  retire_q := false;
  undefine retire_color;
  undefine retire_line;
  ended := false;
end;

-- ONE CLOCK CYCLE
-- The choices are what the surroundings may do in a cycle: a read beat
-- arrives (prefetch or batch), the pixels of the line end, the last write
-- response comes back, and the sensor starts a batch. The display reads its
-- tiles as soon as the line starts, and a write lands in the cycle after
-- its data is read.

procedure cycle(beat : 0..COLORS+1; line_end : boolean; respond : boolean;
                start : 0..LINES*COLORS);
var
  req_disp, req_fill, fill_upd, req_cw, req_up, up_we, req_wr, req_cr : array [color_t] of boolean;
  g_disp, g_fill, g_cw, g_up, g_wr, g_cr : array [color_t] of boolean;
  up_lane : array [color_t] of lane_t;
  up_first, wr_first, c3, pick_up, pick_wr, pick_cr : boolean;
  swap_dp, conv_fire, copy_select, w_release : array [color_t] of boolean;
  hit, sq_begin, pf_begin_copy : boolean;
  n : 0..6;
  s : slot_t;
  r : read_t;
  ret : array [color_t] of read_t;
  cv : color_t;
  sl : line_t;
  old_slot_of : array [color_t] of array [role_t] of slot_t;
begin
  -- REQUESTS
  hit := w_busy[sq_color] & w_line[sq_color] = sq_line;
  sq_begin := p_state[sq_color] = P_EMPTY & !(hit & cp_busy);
  pf_begin_copy := sq_begin & hit;

  for c : color_t do
    req_disp[c] := reading & d_asked[c] < TILES;
    req_fill[c] := fq.valid & fq.color = c & (fq.upd | cp_busy);
    fill_upd[c] := fq.valid & fq.upd;
    if cp_busy then
      req_cw[c] := cp_color = c & cp_bv;
      req_cr[c] := cp_color = c & cp_ridx < TILES & !cp_inflight & !cp_bv;
    else
      req_cw[c] := fq.valid & !fq.upd & fq.color = c;
      req_cr[c] := false;
    endif;
    req_up[c] := false;
    up_we[c] := false;
    undefine up_lane[c];
    for l : lane_t do
      if bat[l].phase = B_RUN & bat[l].color = c & bat[l].step != WAIT then
        req_up[c] := true;
        up_we[c] := bat[l].step = WRITE;
        up_lane[c] := l;
      endif;
    endfor;
    req_wr[c] := engine.phase != E_IDLE & engine.color = c & engine.asked < TILES;
  endfor;

  -- ARBITRATION
  for c : color_t do
    pick_up := false;
    pick_wr := false;
    pick_cr := false;
    switch rr_last[c]
    case 0:
      pick_wr := req_wr[c];
      pick_cr := !req_wr[c] & req_cr[c];
      pick_up := !req_wr[c] & !req_cr[c] & req_up[c];
    case 1:
      pick_cr := req_cr[c];
      pick_up := !req_cr[c] & req_up[c];
      pick_wr := !req_cr[c] & !req_up[c] & req_wr[c];
    else
      pick_up := req_up[c];
      pick_wr := !req_up[c] & req_wr[c];
      pick_cr := !req_up[c] & !req_wr[c] & req_cr[c];
    endswitch;
    up_first := up_wait[c] = UP_WAIT;
    wr_first := wr_wait[c] = WR_WAIT & !up_first;
    g_disp[c] := req_disp[c];
    g_fill[c] := !req_disp[c] & req_fill[c] & !up_first & !wr_first;
    g_cw[c]   := !req_disp[c] & !req_fill[c] & req_cw[c] & !up_first & !wr_first;
    c3        := !req_disp[c] & !req_fill[c] & !req_cw[c] & !up_first & !wr_first;
    g_up[c]   := (!req_disp[c] & up_first & req_up[c]) | (c3 & pick_up);
    g_wr[c]   := (!req_disp[c] & wr_first & req_wr[c]) | (c3 & pick_wr);
    g_cr[c]   := c3 & pick_cr;

    n := 0;
    if g_disp[c] then n := n + 1; endif;
    if g_fill[c] then n := n + 1; endif;
    if g_cw[c] then n := n + 1; endif;
    if g_up[c] then n := n + 1; endif;
    if g_wr[c] then n := n + 1; endif;
    if g_cr[c] then n := n + 1; endif;
    assert n <= 1 "two grants on one tile SRAM";
    if req_disp[c] & !g_disp[c] then error "display read not granted"; endif;
  endfor;

  -- READ RETURNS OF THIS CYCLE
  for c : color_t do
    ret[c] := pipe2[c];
  endfor;

  -- SRAM ACCESS AT THE GRANT
  -- Addresses come from the role table as it stands in this cycle.
  for c : color_t do
    no_read(r);
    if g_disp[c] then
      s := slot_of[c][DISP];
      r.src := S_DISP;
      r.tile := d_asked[c];
      r.data := mem[c][s][d_asked[c]];
    elsif g_fill[c] then
      if fill_upd[c] then s := slot_of[c][UPD]; else s := slot_of[c][PREF]; endif;
      mem[c][s][fq.tile] := fq.data;
    elsif g_cw[c] then
      s := slot_of[c][PREF];
      if cp_busy then
        mem[c][s][cp_widx] := cp_buf;
      else
        mem[c][s][fq.tile] := fq.data;
      endif;
    elsif g_up[c] then
      s := slot_of[c][UPD];
      if up_we[c] then
        mem[c][s][bat[up_lane[c]].tile] := word(bat[up_lane[c]].line, bat[up_lane[c]].base + 1);
      else
        r.src := S_LANE;
        r.lane := up_lane[c];
        r.tile := bat[up_lane[c]].tile;
        r.data := mem[c][s][bat[up_lane[c]].tile];
      endif;
    elsif g_wr[c] then
      s := slot_of[c][WB];
      r.src := S_WB;
      r.tile := engine.asked;
      r.data := mem[c][s][engine.asked];
    elsif g_cr[c] then
      s := slot_of[c][WB];
      r.src := S_COPY;
      r.tile := cp_ridx;
      r.data := mem[c][s][cp_ridx];
    endif;
    pipe2[c] := pipe1[c];
    pipe1[c] := r;
  endfor;

  -- ROLE TABLE
  for c : color_t do
    swap_dp[c] := !d_full[c] & p_state[c] = P_FULL & !line_end;
    conv_fire[c] := conv_req & !conv_done_q & bat[conv_lane].color = c & !w_busy[c];
    copy_select[c] := pf_begin_copy & sq_color = c;
    w_release[c] := w_busy[c] & (w_acked[c] | !RELEASE_AFTER_RESPONSES)
                    & (!w_copy[c] | !RELEASE_AFTER_COPIES) & !copy_select[c];
  endfor;
  old_slot_of := slot_of;
  for c : color_t do
    -- display slots
    if line_end then
      d_full[c] := false;
    elsif swap_dp[c] then
      slot_of[c][DISP] := old_slot_of[c][PREF];
      slot_of[c][PREF] := old_slot_of[c][DISP];
      d_full[c] := true;
      p_state[c] := P_EMPTY;
      if !one_version(c, old_slot_of[c][PREF], d_line, pf_expect[c]) then
        error "prefetched slot does not hold one version of the next line";
      endif;
      undefine p_line[c];
      undefine pf_expect[c];
    endif;
    if sq_begin & sq_color = c then
      if hit then p_state[c] := P_COPY; else p_state[c] := P_DRAM; endif;
      p_line[c] := sq_line;
      pf_expect[c] := latest[sq_line][c];
    elsif (dram_done[c] | copy_done[c]) & (p_state[c] = P_DRAM | p_state[c] = P_COPY) then
      p_state[c] := P_FULL;
      if !one_version(c, slot_of[c][PREF], p_line[c], pf_expect[c]) then
        error "prefetch ends without one version of the newest tiles";
      endif;
    endif;

    -- updating and writing-back slots
    if cp_end_q then w_copy[c] := false; endif;
    if copy_select[c] then w_copy[c] := true; endif;
    if conv_fire[c] then
      slot_of[c][UPD] := old_slot_of[c][WB];
      slot_of[c][WB] := old_slot_of[c][UPD];
      w_busy[c] := true;
      w_acked[c] := false;
      w_line[c] := bat[conv_lane].line;
      latest[bat[conv_lane].line][c] := bat[conv_lane].base + 1;
    else
      if retire_q & retire_color = c then
        w_acked[c] := true;
      endif;
      if w_release[c] then
        w_busy[c] := false;
        w_acked[c] := false;
        undefine w_line[c];
      endif;
    endif;
  endfor;

  -- line start
  disp_go_q := false;
  if line_end then
    go_pending := true;
  elsif go_pending & forall c : color_t do d_full[c] endforall then
    go_pending := false;
    disp_go_q := true;
  endif;

  -- arbitration registers
  for c : color_t do
    if req_up[c] & !g_up[c] then
      if up_wait[c] < UP_WAIT then up_wait[c] := up_wait[c] + 1; endif;
    else
      up_wait[c] := 0;
    endif;
    if req_wr[c] & !g_wr[c] then
      if wr_wait[c] < WR_WAIT then wr_wait[c] := wr_wait[c] + 1; endif;
    else
      wr_wait[c] := 0;
    endif;
    if g_up[c] then
      rr_last[c] := 0;
    elsif g_wr[c] then
      rr_last[c] := 1;
    elsif g_cr[c] then
      rr_last[c] := 2;
    endif;
  endfor;

  -- DISPLAY
  for c : color_t do
    if g_disp[c] then d_asked[c] := d_asked[c] + 1; endif;
    if ret[c].src = S_DISP then
      if ret[c].data.line != d_line
         | (!isundefined(d_seen[c].line) & d_seen[c].version != ret[c].data.version) then
        error "display reads tiles of two versions or of another line";
      endif;
      d_seen[c] := ret[c].data;
      d_got[c] := d_got[c] + 1;
    endif;
  endfor;
  if line_end then
    reading := false;
    lines_left := lines_left - 1;
    d_line := (d_line + 1) % LINES;
    for c : color_t do
      d_asked[c] := 0;
      d_got[c] := 0;
      undefine d_seen[c];
    endfor;
  endif;

  -- PREFETCH: FILL QUEUE AND DRAM BEATS
  for c : color_t do
    dram_done[c] := false;
    copy_done[c] := false;
  endfor;
  if fq.valid & (g_fill[fq.color] | (g_cw[fq.color] & !cp_busy)) then
    if !fq.upd then
      pf_wrote[fq.color] := pf_wrote[fq.color] + 1;
      if pf_wrote[fq.color] = TILES then
        dram_done[fq.color] := true;
        pf_wrote[fq.color] := 0;
      endif;
    endif;
    undefine fq;
    fq.valid := false;
  endif;
  if beat < COLORS then
    fq.valid := true;
    fq.upd := false;
    fq.color := beat;
    fq.tile := pf_asked[beat];
    fq.data := dram[p_line[beat]][beat][pf_asked[beat]];
    pf_asked[beat] := pf_asked[beat] + 1;
  elsif beat = COLORS then
    for l : lane_t do
      if bat[l].phase = B_FETCH then
        fq.valid := true;
        fq.upd := true;
        fq.color := bat[l].color;
        fq.tile := bat[l].fetched;
        fq.data := dram[bat[l].line][bat[l].color][bat[l].fetched];
        if fq.data.version != latest[bat[l].line][bat[l].color] then
          error "batch reads tiles that are not the newest";
        endif;
        bat[l].fetched := bat[l].fetched + 1;
        bat[l].base := fq.data.version;
      endif;
    endfor;
  endif;

  -- PREFETCH: COPY ENGINE
  cp_end_q := false;
  if sq_begin & hit then
    cp_busy := true;
    cp_color := sq_color;
    cp_ridx := 0;
    cp_widx := 0;
    cp_inflight := false;
    cp_bv := false;
  elsif cp_busy & cp_widx = TILES then
    cp_busy := false;
    cp_end_q := true;
    copy_done[cp_color] := true;
    undefine cp_color;
    cp_ridx := 0;
    cp_widx := 0;
  elsif cp_busy then
    if g_cr[cp_color] then
      cp_ridx := cp_ridx + 1;
      cp_inflight := true;
    endif;
    if ret[cp_color].src = S_COPY & cp_inflight then
      cp_inflight := false;
      cp_bv := true;
      cp_buf := ret[cp_color].data;
    endif;
    if g_cw[cp_color] then
      cp_bv := false;
      undefine cp_buf;
      cp_widx := cp_widx + 1;
    endif;
  endif;

  -- PREFETCH: SEQUENCER
  if sq_begin then
    if !hit then
      pf_asked[sq_color] := 0;
      pf_wrote[sq_color] := 0;
    endif;
    if sq_color = COLORS - 1 then sq_line := (sq_line + 1) % LINES; endif;
    sq_color := (sq_color + 1) % COLORS;
  endif;

  -- UPDATE LANES
  for l : lane_t do
    if bat[l].phase = B_FETCH & bat[l].fetched = TILES & !(fq.valid & fq.upd) then
      -- every batch tile is in the updating slot
      bat[l].phase := B_RUN;
      bat[l].tile := 0;
      bat[l].step := READ;
      bat[l].wrote := 0;
      fetching := false;
    elsif bat[l].phase = B_RUN then
      cv := bat[l].color;
      if g_up[cv] & bat[l].step = READ then
        bat[l].step := WAIT;
      elsif bat[l].step = WAIT & ret[cv].src = S_LANE & ret[cv].lane = l then
        if ret[cv].data.line != bat[l].line | ret[cv].data.version != bat[l].base then
          error "lane reads a tile it did not fetch";
        endif;
        bat[l].step := WRITE;
      elsif g_up[cv] & bat[l].step = WRITE then
        bat[l].wrote := bat[l].wrote + 1;
        if bat[l].wrote = TILES then
          bat[l].phase := B_DONE;
          undefine bat[l].tile;
          undefine bat[l].step;
        else
          bat[l].tile := bat[l].tile + 1;
          bat[l].step := READ;
        endif;
      endif;
    endif;
  endfor;

  -- HAND-OVER
  if conv_done_q then
    cv := bat[conv_lane].color;
    wq[cv].valid := true;
    wq[cv].line := bat[conv_lane].line;
    wq[cv].version := bat[conv_lane].base + 1;
    undefine bat[conv_lane];
    bat[conv_lane].phase := B_IDLE;
    conv_req := false;
    undefine conv_lane;
  endif;
  conv_done_q := exists c : color_t do conv_fire[c] endexists;
  if !conv_req then
    for l : lane_t do
      if !conv_req & bat[l].phase = B_DONE then
        conv_req := true;
        conv_lane := l;
      endif;
    endfor;
  endif;

  -- WRITEBACK
  retire_q := false;
  if engine.phase = E_IDLE then
    for c : color_t do
      if engine.phase = E_IDLE & wq[c].valid then
        engine.phase := E_HOLD;
        engine.color := c;
        engine.line := wq[c].line;
        engine.version := wq[c].version;
        engine.asked := 0;
        engine.got := 0;
        engine.landed := 0;
        undefine wq[c];
        wq[c].valid := false;
      endif;
    endfor;
  else
    cv := engine.color;
    if g_wr[cv] then engine.asked := engine.asked + 1; endif;
    if ret[cv].src = S_WB then
      if ret[cv].data.line != engine.line | ret[cv].data.version != engine.version then
        error "write-back reads tiles of another batch";
      endif;
      engine.data[ret[cv].tile] := ret[cv].data;
      engine.got := engine.got + 1;
    endif;
    if engine.phase = E_HOLD
       & !(HOLD_FOR_PREFETCH & p_state[cv] = P_DRAM & p_line[cv] = engine.line) then
      engine.phase := E_RUN;
    elsif engine.phase = E_RUN & engine.landed < engine.got then
      sl := engine.line;
      if dram[sl][cv][engine.landed].version + 1 != engine.version then
        error "tile write out of order";
      endif;
      dram[sl][cv][engine.landed] := engine.data[engine.landed];
      engine.landed := engine.landed + 1;
    elsif respond & engine.phase = E_RUN & engine.landed = TILES then
      retire_q := true;
      retire_color := cv;
      retire_line := engine.line;
      undefine engine;
      engine.phase := E_IDLE;
    endif;
  endif;
  if !retire_q then
    undefine retire_color;
    undefine retire_line;
  endif;

  -- SENSOR
  if start < LINES * COLORS then
    for l : lane_t do
      if !fetching & bat[l].phase = B_IDLE then
        fetching := true;
        opened := opened + 1;
        bat[l].phase := B_FETCH;
        bat[l].line := start / COLORS;
        bat[l].color := start % COLORS;
        bat[l].fetched := 0;
      endif;
    endfor;
  endif;

  -- DISPLAY LINE
  if disp_go_q then
    reading := true;
  endif;
end;

-- CHOICES THAT CHANGE SOMETHING

function beat_ok(beat : 0..COLORS+1) : boolean;
begin
  if beat < COLORS then
    return !fq.valid & p_state[beat] = P_DRAM & pf_asked[beat] < TILES;
  elsif beat = COLORS then
    return !fq.valid & exists l : lane_t do bat[l].phase = B_FETCH & bat[l].fetched < TILES endexists;
  else
    return true;
  endif;
end;

-- A batch may start when its color's updating slot is free and no batch of
-- its line and color writes back.
function start_ok(start : 0..LINES*COLORS) : boolean;
var l : line_t; c : color_t;
begin
  if start = LINES * COLORS then return true; endif;
  l := start / COLORS;
  c := start % COLORS;
  return opened < BATCHES & !fetching & (exists k : lane_t do bat[k].phase = B_IDLE endexists)
         & !color_held(c)
         & !(wq[c].valid & wq[c].line = l)
         & !(engine.phase != E_IDLE & engine.color = c & engine.line = l)
         & !(retire_q & retire_color = c & retire_line = l);
end;

ruleset beat : 0..COLORS+1; line_end : boolean; respond : boolean; start : 0..LINES*COLORS do
  rule "clock"
    !ended
    & (!respond | (engine.phase = E_RUN & engine.landed = TILES))
    & (!line_end | (reading & lines_left > 0
                    & forall c : color_t do d_got[c] = TILES endforall))
    & beat_ok(beat)
    & start_ok(start)
  ==>
  begin
    cycle(beat, line_end, respond, start);
  end;
end;

-- END OF A RUN
-- Once every batch has retired and the pixel source has stopped, the run
-- ends. Any earlier state whose every cycle leaves it as it is counts as a
-- deadlock.

rule "run ends"
  !ended & quiet()
==>
begin
  ended := true;
end;

rule "after the end"
  ended
==>
begin
  ended := false;
end;

-- INVARIANTS

invariant "slot roles of a color are a permutation"
  forall c : color_t do
    forall a : role_t do forall b : role_t do
      a != b -> slot_of[c][a] != slot_of[c][b]
    endforall endforall
  endforall;

invariant "displayed slots hold one version of the displayed line"
  forall c : color_t do
    d_full[c] -> same_version(c, slot_of[c][DISP], d_line)
  endforall;

invariant "writing-back slot keeps its batch's results"
  forall c : color_t do
    w_busy[c] -> one_version(c, slot_of[c][WB], w_line[c], latest[w_line[c]][c])
  endforall;
