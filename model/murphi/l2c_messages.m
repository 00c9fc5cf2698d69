-- ===========================================================================
-- l2c_messages.m  Core, slice and mesh message protocol model
-- ===========================================================================

const
  LINES        : 2;
  CORE_IDS     : 2;
  MSHRS        : 1;
  DAB_SIZE     : 2;
  WB_IDS       : 2;
  REQ_CREDITS  : 1;
  DOUT_CREDITS : 2;
  RSP_CREDITS  : 1;
  DIN_CREDITS  : 1;
  RESETS       : 1;

  -- The slice holds a write-back while its id is still unacknowledged.
  -- Set false to reproduce the id-reuse counterexample.
  WB_ID_GUARD  : true;

  -- 0 none, 1 mesh stop not reset with rst_n
  PLANTED_BUG  : 0;

type
  line_t   : 0..LINES-1;
  value_t  : 0..1;
  id_t     : 0..CORE_IDS-1;
  mshr_t   : 0..MSHRS-1;
  wbid_t   : 0..WB_IDS-1;
  dab_t    : 0..DAB_SIZE-1;
  beat_t   : 0..1;
  op_t     : enum { RD, WB };
  phase_t  : enum { P_RUN, P_INIT };
  mstate_t : enum { M_IDLE, M_SEND, M_WAIT, M_FULL, M_ERR };
  plan_t   : enum { DO_NOW, DO_PARK, DO_STALL };

  -- credit counters are one wider than their maximum to let the
  -- invariants, rather than a range error, report an overflow
  reqc_t   : 0..REQ_CREDITS+1;
  doutc_t  : 0..DOUT_CREDITS+1;
  rspc_t   : 0..RSP_CREDITS+1;
  dinc_t   : 0..DIN_CREDITS+1;

  request_t : record
    op    : op_t;
    line  : line_t;
    id    : id_t;
    value : value_t;
  end;

  core_read_t : record
    busy   : boolean;
    expect : value_t;
    got0   : boolean;
  end;

  mshr_rec_t : record
    state    : mstate_t;
    line     : line_t;
    id       : id_t;
    value    : value_t;
    got      : array [beat_t] of boolean;
    answered : boolean;
    written  : boolean;
  end;

  mesh_req_t : record
    op   : op_t;
    line : line_t;
    id   : 0..MSHRS+WB_IDS;
  end;

  dout_beat_t : record
    id    : wbid_t;
    beat  : beat_t;
    value : value_t;
  end;

  fill_pend_t : record
    valid : boolean;
    value : value_t;
    sent  : array [beat_t] of boolean;
  end;

var
  -- core model
  core_rd     : array [id_t] of core_read_t;
  core_wb_on  : boolean;
  core_wb     : request_t;
  ref         : array [line_t] of value_t;

  -- slice
  phase       : phase_t;
  in_valid    : boolean;
  in_req      : request_t;
  cache_valid : boolean;
  cache_line  : line_t;
  cache_dirty : boolean;
  cache_value : value_t;
  dab_count   : 0..DAB_SIZE;
  dab         : array [dab_t] of request_t;
  mshr        : array [mshr_t] of mshr_rec_t;
  rsp_busy    : boolean;
  rsp_beat1   : boolean;
  rsp_id      : id_t;
  rsp_value   : value_t;
  rsp_err     : boolean;
  wbe_busy    : boolean;
  wbe_line    : line_t;
  wbe_value   : value_t;
  wbe_id      : wbid_t;
  wbe_beats   : 0..2;
  wb_next     : wbid_t;
  wb_out      : array [wbid_t] of boolean;

  -- slice credits
  req_credits  : reqc_t;
  dout_credits : doutc_t;
  req_held     : reqc_t;
  dout_held    : doutc_t;

  -- mesh stop and memory
  req_q        : array [0..REQ_CREDITS-1] of mesh_req_t;
  req_count    : reqc_t;
  dout_q       : array [0..DOUT_CREDITS-1] of dout_beat_t;
  dout_count   : doutc_t;
  stop_rsp     : rspc_t;
  stop_din     : dinc_t;
  mem          : array [line_t] of value_t;
  fill_pend    : array [mshr_t] of fill_pend_t;
  err_pend     : array [mshr_t] of boolean;
  ack_pend     : array [wbid_t] of boolean;

  resets_left  : 0..RESETS;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function line_has_mshr(l : line_t) : boolean;
begin
  return exists m : mshr_t do mshr[m].state != M_IDLE & mshr[m].line = l endexists;
end;

function free_mshr_exists() : boolean;
begin
  return exists m : mshr_t do mshr[m].state = M_IDLE endexists;
end;

function dab_holds_line(l : line_t; before : 0..DAB_SIZE) : boolean;
begin
  for i : dab_t do
    if i < before & i < dab_count then
      if dab[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function eviction_ready() : boolean;
begin
  if wbe_busy | req_credits < 1 | dout_credits < 2 then
    return false;
  endif;
  if WB_ID_GUARD & wb_out[wb_next] then
    return false;
  endif;
  return true;
end;

function victim_blocks(l : line_t) : boolean;
begin
  return cache_valid & cache_line != l & cache_dirty & !eviction_ready();
end;

-- issue-or-park decision for one request
function plan(r : request_t; fresh : boolean; pos : 0..DAB_SIZE) : plan_t;
begin
  if line_has_mshr(r.line) then
    return DO_PARK;
  endif;
  if fresh & dab_holds_line(r.line, DAB_SIZE) then
    return DO_PARK;
  endif;
  if !fresh & dab_holds_line(r.line, pos) then
    return DO_STALL;
  endif;

  if r.op = RD then
    if cache_valid & cache_line = r.line then
      if rsp_busy then
        return DO_STALL;
      endif;
      return DO_NOW;
    endif;
    if !free_mshr_exists() then
      return DO_PARK;
    endif;
    return DO_NOW;
  endif;

  if victim_blocks(r.line) then
    return DO_STALL;
  endif;
  return DO_NOW;
end;

procedure send_mesh_req(op : op_t; l : line_t; id : 0..MSHRS+WB_IDS);
begin
  assert req_count < REQ_CREDITS "mesh request queue overrun";
  req_q[req_count].op := op;
  req_q[req_count].line := l;
  req_q[req_count].id := id;
  req_count := req_count + 1;
end;

procedure evict();
begin
  if !WB_ID_GUARD & wb_out[wb_next] then
    error "write-back id reused while still unacknowledged";
  endif;
  req_credits := req_credits - 1;
  dout_credits := dout_credits - 2;
  req_held := req_held + 1;
  dout_held := dout_held + 2;
  wbe_busy := true;
  wbe_line := cache_line;
  wbe_value := cache_value;
  wbe_id := wb_next;
  wbe_beats := 0;
  wb_out[wb_next] := true;
  wb_next := (wb_next + 1) % WB_IDS;

  -- victim request leaves with the install, ahead of any later read
  send_mesh_req(WB, wbe_line, wbe_id);
  req_held := req_held - 1;
end;

procedure install(l : line_t; v : value_t; dirty : boolean);
begin
  if cache_valid & cache_line != l & cache_dirty then
    evict();
  endif;
  cache_valid := true;
  cache_line := l;
  cache_value := v;
  cache_dirty := dirty;
end;

procedure start_response(id : id_t; v : value_t; err : boolean);
begin
  assert !rsp_busy "response engine overrun";
  rsp_busy := true;
  rsp_beat1 := false;
  rsp_id := id;
  rsp_err := err;
  if err then
    undefine rsp_value;
  else
    rsp_value := v;
  endif;
end;

procedure serve(r : request_t);
begin
  if r.op = RD then
    if cache_valid & cache_line = r.line then
      start_response(r.id, cache_value, false);
    else
      for m : mshr_t do
        if mshr[m].state = M_IDLE & !line_has_mshr(r.line) then
          mshr[m].state := M_SEND;
          mshr[m].line := r.line;
          mshr[m].id := r.id;
          mshr[m].got[0] := false;
          mshr[m].got[1] := false;
          mshr[m].answered := false;
          mshr[m].written := false;
        endif;
      endfor;
    endif;
  else
    if cache_valid & cache_line = r.line then
      cache_value := r.value;
      cache_dirty := true;
    else
      install(r.line, r.value, true);
    endif;
  endif;
end;

procedure dab_remove(pos : dab_t);
begin
  for i : dab_t do
    if i >= pos & i + 1 < dab_count then
      dab[i] := dab[i + 1];
    endif;
  endfor;
  dab_count := dab_count - 1;
  undefine dab[dab_count];
end;

procedure free_mshr(m : mshr_t);
begin
  mshr[m].state := M_IDLE;
  undefine mshr[m].line;
  undefine mshr[m].id;
  undefine mshr[m].value;
  undefine mshr[m].got;
  undefine mshr[m].answered;
  undefine mshr[m].written;
end;

procedure reset_all(cold : boolean);
begin
  -- core interface
  for i : id_t do
    core_rd[i].busy := false;
    undefine core_rd[i].expect;
    undefine core_rd[i].got0;
  endfor;
  core_wb_on := false;
  undefine core_wb;

  -- slice
  phase := P_INIT;
  in_valid := false;
  undefine in_req;
  cache_valid := false;
  undefine cache_line;
  undefine cache_dirty;
  undefine cache_value;
  dab_count := 0;
  undefine dab;
  for m : mshr_t do
    free_mshr(m);
  endfor;
  rsp_busy := false;
  undefine rsp_beat1;
  undefine rsp_id;
  undefine rsp_value;
  undefine rsp_err;
  wbe_busy := false;
  undefine wbe_line;
  undefine wbe_value;
  undefine wbe_id;
  undefine wbe_beats;
  wb_next := 0;
  for w : wbid_t do
    wb_out[w] := false;
  endfor;
  req_credits := REQ_CREDITS;
  dout_credits := DOUT_CREDITS;
  req_held := 0;
  dout_held := 0;

  -- mesh stop, memory kept
  undefine req_q;
  req_count := 0;
  undefine dout_q;
  dout_count := 0;
  if cold | PLANTED_BUG != 1 then
    stop_rsp := RSP_CREDITS;
    stop_din := DIN_CREDITS;
    for m : mshr_t do
      fill_pend[m].valid := false;
      undefine fill_pend[m].value;
      undefine fill_pend[m].sent;
      err_pend[m] := false;
    endfor;
    for w : wbid_t do
      ack_pend[w] := false;
    endfor;
  endif;

  -- every line, dirty or not, is lost
  for l : line_t do
    ref[l] := mem[l];
  endfor;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for l : line_t do
    mem[l] := 0;
  endfor;
  reset_all(true);
  phase := P_RUN;
  resets_left := RESETS;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

rule "rst_n asserted"
  resets_left > 0
==>
begin
  reset_all(false);
  resets_left := resets_left - 1;
end;

rule "tag clear done"
  phase = P_INIT
==>
begin
  phase := P_RUN;
end;

-- ===========================================================================
-- Core requests
-- ===========================================================================

ruleset l : line_t; i : id_t do
  rule "core read"
    phase = P_RUN & !in_valid & !core_wb_on & !core_rd[i].busy
  ==>
  begin
    core_rd[i].busy := true;
    core_rd[i].expect := ref[l];
    core_rd[i].got0 := false;
    in_valid := true;
    in_req.op := RD;
    in_req.line := l;
    in_req.id := i;
    undefine in_req.value;
  end;
endruleset;

-- a write-back always changes the line, so a stale read shows
ruleset l : line_t do
  rule "core write-back beat 0"
    phase = P_RUN & !in_valid & !core_wb_on
  ==>
  var v : value_t;
  begin
    v := 1 - ref[l];
    core_wb_on := true;
    core_wb.op := WB;
    core_wb.line := l;
    core_wb.value := v;
    undefine core_wb.id;
  end;
endruleset;

-- the line takes its new value when beat 1 is accepted
rule "core write-back beat 1"
  phase = P_RUN & !in_valid & core_wb_on
==>
begin
  ref[core_wb.line] := core_wb.value;
  in_valid := true;
  in_req := core_wb;
  core_wb_on := false;
  undefine core_wb;
end;

-- ===========================================================================
-- Slice arbiter and DAB
-- ===========================================================================

rule "issue new request"
  phase = P_RUN & in_valid & plan(in_req, true, 0) != DO_STALL
  & (plan(in_req, true, 0) = DO_NOW | dab_count < DAB_SIZE)
==>
begin
  if plan(in_req, true, 0) = DO_PARK then
    dab[dab_count] := in_req;
    dab_count := dab_count + 1;
  else
    serve(in_req);
  endif;
  in_valid := false;
  undefine in_req;
end;

ruleset p : dab_t do
  rule "replay parked request"
    phase = P_RUN & p < dab_count & plan(dab[p], false, p) = DO_NOW
  ==>
  begin
    serve(dab[p]);
    dab_remove(p);
  end;
endruleset;

-- ===========================================================================
-- MSHRs and fill buffer
-- ===========================================================================

ruleset m : mshr_t do
  rule "mesh read request"
    phase = P_RUN & mshr[m].state = M_SEND & req_credits > 0
  ==>
  begin
    req_credits := req_credits - 1;
    send_mesh_req(RD, mshr[m].line, m);
    mshr[m].state := M_WAIT;
  end;

  rule "fill buffer answers core"
    phase = P_RUN & mshr[m].state = M_FULL & !mshr[m].answered & !rsp_busy
  ==>
  begin
    start_response(mshr[m].id, mshr[m].value, false);
    mshr[m].answered := true;
    if mshr[m].written then
      free_mshr(m);
    endif;
  end;

  rule "fill writes bank"
    phase = P_RUN & mshr[m].state = M_FULL & !mshr[m].written
    & !victim_blocks(mshr[m].line)
  ==>
  begin
    install(mshr[m].line, mshr[m].value, false);
    mshr[m].written := true;
    if mshr[m].answered then
      free_mshr(m);
    endif;
  end;

  rule "failed read answers core"
    phase = P_RUN & mshr[m].state = M_ERR & !rsp_busy
  ==>
  begin
    start_response(mshr[m].id, 0, true);
    free_mshr(m);
  end;
endruleset;

-- ===========================================================================
-- Core response
-- ===========================================================================

rule "core response beat 0"
  rsp_busy & !rsp_beat1
==>
begin
  if !core_rd[rsp_id].busy | core_rd[rsp_id].got0 then
    error "core response beat 0 for an id not waiting";
  endif;
  if !rsp_err & rsp_value != core_rd[rsp_id].expect then
    error "read returned a value other than the latest accepted write";
  endif;
  core_rd[rsp_id].got0 := true;
  rsp_beat1 := true;
end;

rule "core response beat 1"
  rsp_busy & rsp_beat1
==>
begin
  if !core_rd[rsp_id].busy | !core_rd[rsp_id].got0 then
    error "core response beat 1 without beat 0";
  endif;
  if !rsp_err & rsp_value != core_rd[rsp_id].expect then
    error "read returned a value other than the latest accepted write";
  endif;
  core_rd[rsp_id].busy := false;
  undefine core_rd[rsp_id].expect;
  undefine core_rd[rsp_id].got0;
  rsp_busy := false;
  undefine rsp_beat1;
  undefine rsp_id;
  undefine rsp_value;
  undefine rsp_err;
end;

-- ===========================================================================
-- Victim write-back to the mesh
-- ===========================================================================

rule "victim data beat"
  phase = P_RUN & wbe_busy
==>
begin
  assert dout_count < DOUT_CREDITS "data-out queue overrun";
  dout_q[dout_count].id := wbe_id;
  dout_q[dout_count].beat := wbe_beats;
  dout_q[dout_count].value := wbe_value;
  dout_count := dout_count + 1;
  dout_held := dout_held - 1;
  wbe_beats := wbe_beats + 1;
  if wbe_beats = 2 then
    wbe_busy := false;
    undefine wbe_line;
    undefine wbe_value;
    undefine wbe_id;
      undefine wbe_beats;
  endif;
end;

-- ===========================================================================
-- Mesh stop and memory
-- ===========================================================================

procedure pop_request();
begin
  for i : 0..REQ_CREDITS-1 do
    if i + 1 < req_count then
      req_q[i] := req_q[i + 1];
    endif;
  endfor;
  req_count := req_count - 1;
  undefine req_q[req_count];
  req_credits := req_credits + 1;
end;

ruleset ok : boolean do
  rule "memory serves read"
    req_count > 0 & req_q[0].op = RD
  ==>
  var m : mshr_t;
  begin
    m := req_q[0].id;
    if fill_pend[m].valid | err_pend[m] then
      error "mesh read id reused while its read is open";
    endif;
    if ok then
      fill_pend[m].valid := true;
      fill_pend[m].value := mem[req_q[0].line];
      fill_pend[m].sent[0] := false;
      fill_pend[m].sent[1] := false;
    else
      err_pend[m] := true;
    endif;
    pop_request();
  end;
endruleset;

rule "memory takes write-back"
  req_count > 0 & req_q[0].op = WB & dout_count = 2
==>
var w : wbid_t;
begin
  w := req_q[0].id;
  if dout_q[0].id != w | dout_q[1].id != w | dout_q[0].beat != 0
     | dout_q[1].beat != 1 then
    error "write-back data does not follow its request";
  endif;
  mem[req_q[0].line] := dout_q[0].value;
  ack_pend[w] := true;
  pop_request();
  undefine dout_q;
  dout_count := 0;
  dout_credits := dout_credits + 2;
end;

ruleset m : mshr_t; b : beat_t do
  rule "mesh data in"
    fill_pend[m].valid & !fill_pend[m].sent[b] & stop_din > 0
  ==>
  begin
    stop_din := stop_din - 1;
    fill_pend[m].sent[b] := true;
    if mshr[m].state != M_WAIT | mshr[m].got[b] then
      error "fill beat for an MSHR not waiting for it";
    endif;
    mshr[m].got[b] := true;
    mshr[m].value := fill_pend[m].value;
    if mshr[m].got[0] & mshr[m].got[1] then
      mshr[m].state := M_FULL;
    endif;
    if fill_pend[m].sent[0] & fill_pend[m].sent[1] then
      fill_pend[m].valid := false;
      undefine fill_pend[m].value;
      undefine fill_pend[m].sent;
    endif;
    stop_din := stop_din + 1;
  end;
endruleset;

ruleset m : mshr_t do
  rule "mesh read error"
    err_pend[m] & stop_rsp > 0
  ==>
  begin
    stop_rsp := stop_rsp - 1;
    err_pend[m] := false;
    if mshr[m].state != M_WAIT | mshr[m].got[0] | mshr[m].got[1] then
      error "read error for an MSHR not waiting for it";
    endif;
    mshr[m].state := M_ERR;
    stop_rsp := stop_rsp + 1;
  end;
endruleset;

ruleset w : wbid_t do
  rule "mesh write-back ack"
    ack_pend[w] & stop_rsp > 0
  ==>
  begin
    stop_rsp := stop_rsp - 1;
    ack_pend[w] := false;
    if !wb_out[w] then
      error "write-back ack for an id not outstanding";
    endif;
    wb_out[w] := false;
    stop_rsp := stop_rsp + 1;
  end;
endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "request credits within range"
  req_credits <= REQ_CREDITS
  & req_credits + req_held + req_count = REQ_CREDITS;

invariant "data-out credits within range"
  dout_credits <= DOUT_CREDITS
  & dout_credits + dout_held + dout_count = DOUT_CREDITS;

invariant "response credits within range"
  stop_rsp <= RSP_CREDITS;

invariant "data-in credits within range"
  stop_din <= DIN_CREDITS;

invariant "at most one MSHR per line"
  forall a : mshr_t do forall b : mshr_t do
    (a != b & mshr[a].state != M_IDLE & mshr[b].state != M_IDLE)
    -> mshr[a].line != mshr[b].line
  endforall endforall;

-- Every reachable state can drain to an idle slice with all credits home.
-- Only states after the one reset count, since those before it reach
-- idle through the reset; the same slice states recur after it.
liveness "every request answered"
  resets_left > 0
  | (forall i : id_t do !core_rd[i].busy endforall
     & !core_wb_on & !in_valid & dab_count = 0 & !wbe_busy
     & (forall m : mshr_t do mshr[m].state = M_IDLE endforall)
     & req_credits = REQ_CREDITS & dout_credits = DOUT_CREDITS
     & stop_rsp = RSP_CREDITS & stop_din = DIN_CREDITS);
