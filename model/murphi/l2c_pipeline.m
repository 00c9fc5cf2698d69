-- ===========================================================================
-- l2c_pipeline.m  Issue, park, replay and miss pipeline model
-- ===========================================================================

const
  LINES        : 3;
  MSHRS        : 1;
  DAB_SIZE     : 2;
  DAB_WAKE     : 2;
  CORE_IDS     : 2;
  WAKE_DELAY   : 1;
  QUIET        : 1;
  WINDOW       : 1;
  AGED         : 2;
  REQ_CREDITS  : 1;
  DOUT_CREDITS : 2;
  TAG_ERRORS   : 1;
  REQUESTS     : 3;
  DRAIN_LIMIT  : 40;

  -- sleep mode of the run, 0 off, 1 idle-time, 2 standby
  MODE         : 2;

  -- 0 base and ECO revisions, 1 early-wake revision, in which standby mode
  -- also wakes a bank while an aged miss to it waits
  REVISION     : 0;

  -- A request that comes back from edge 4 re-enters the DAB ahead of the
  -- younger entries of its line. Set false to reproduce the order
  -- counterexample of the tag replay.
  RETURN_AHEAD : true;

  -- 0 none, 1 set scoreboard off, 2 fills reserve no read bus,
  -- 3 core write-back without credit hold, 4 standby ignores arbiter,
  -- 5 early wake left out
  PLANTED_BUG  : 0;

type
  line_t  : 0..LINES-1;
  bank_t  : 0..1;
  value_t : 0..1;
  id_t    : 0..CORE_IDS-1;
  mshr_t  : 0..MSHRS-1;
  dab_t   : 0..DAB_SIZE-1;
  age_t   : 1..8;
  slot_t  : 1..8;
  mode_t  : 0..2;
  kind_t  : enum { K_NONE, K_READ, K_WRITE, K_FILL };
  bstate_t : enum { AWAKE, STANDBY, WAKING };
  mstate_t : enum { M_IDLE, M_SEND, M_WAIT, M_DATA, M_BUSY, M_DONE };
  wait_t  : enum { W_NONE, W_MSHR, W_ANY };

  op_t : record
    kind   : kind_t;
    line   : line_t;
    id     : id_t;
    value  : value_t;
    hit    : boolean;
    vdirty : boolean;
    vline  : line_t;
    mshr   : mshr_t;
  end;

  entry_t : record
    kind  : kind_t;
    line  : line_t;
    id    : id_t;
    value : value_t;
    wait  : wait_t;
    mshr  : mshr_t;
  end;

  mshr_rec_t : record
    state    : mstate_t;
    line     : line_t;
    id       : id_t;
    value    : value_t;
    age      : 0..AGED;
    answered : boolean;
  end;

var
  mode        : mode_t;
  draining    : boolean;
  tag_budget  : 0..TAG_ERRORS;
  requests    : 0..REQUESTS;
  drain_count : 0..DRAIN_LIMIT;

  -- core model
  ref         : array [line_t] of value_t;
  rd_busy     : array [id_t] of boolean;
  rd_expect   : array [id_t] of value_t;

  -- input register
  in_valid    : boolean;
  in_req      : entry_t;

  -- banks, one set of one way each
  tag_valid   : array [bank_t] of boolean;
  tag_line    : array [bank_t] of line_t;
  tag_dirty   : array [bank_t] of boolean;
  data        : array [bank_t] of value_t;
  mem         : array [line_t] of value_t;

  -- pipeline by edge since issue
  pipe        : array [age_t] of op_t;

  -- reservation tables, index is cycles ahead
  rbus        : array [slot_t] of boolean;
  wbus        : array [slot_t] of boolean;

  -- fill buffer answer on the read bus
  ans_age     : 0..8;
  ans_id      : id_t;
  ans_value   : value_t;

  dab_count   : 0..DAB_SIZE;
  dab         : array [dab_t] of entry_t;
  mshr        : array [mshr_t] of mshr_rec_t;

  req_credits  : 0..REQ_CREDITS;
  dout_credits : 0..DOUT_CREDITS;

  -- sleep controller
  bstate      : array [bank_t] of bstate_t;
  wake_count  : array [bank_t] of 0..WAKE_DELAY;
  window      : array [bank_t] of 0..WINDOW;
  quiet       : 0..QUIET;
  act_seen    : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bank_of(l : line_t) : bank_t;
begin
  if l = LINES - 1 then
    return 1;
  endif;
  return 0;
end;

function line_mshr_busy(l : line_t) : boolean;
begin
  return exists m : mshr_t do mshr[m].state != M_IDLE & mshr[m].line = l endexists;
end;

function line_mshr(l : line_t) : mshr_t;
begin
  for m : mshr_t do
    if mshr[m].state != M_IDLE & mshr[m].line = l then
      return m;
    endif;
  endfor;
  error "no MSHR for line";
end;

function dab_has_line(l : line_t; before : 0..DAB_SIZE) : boolean;
begin
  return exists i : dab_t do i < before & i < dab_count & dab[i].line = l endexists;
end;

function held() : 0..3;
var n : 0..3;
begin
  n := 0;
  for a : age_t do
    if a <= 3 & pipe[a].kind != K_NONE & pipe[a].kind != K_FILL then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- set in flight between edges 1 and 4
function set_busy(b : bank_t) : boolean;
begin
  if PLANTED_BUG = 1 then
    return false;
  endif;
  return exists a : age_t do a <= 4 & pipe[a].kind != K_NONE
         & bank_of(pipe[a].line) = b endexists;
end;

-- bank spacing: reads two cycles, writes and fills four
function bank_spacing_ok(b : bank_t) : boolean;
begin
  return forall a : age_t do
           (pipe[a].kind != K_NONE & bank_of(pipe[a].line) = b)
           -> (a >= 3 & (pipe[a].kind = K_READ | a >= 5))
         endforall;
end;

function resources_ok(k : kind_t) : boolean;
begin
  if rbus[7] | rbus[8] then
    if !(PLANTED_BUG = 2 & k = K_FILL) then
      return false;
    endif;
  endif;
  if k = K_READ then
    return true;
  endif;
  if wbus[5] | wbus[6] then
    return false;
  endif;
  if PLANTED_BUG = 3 & k = K_WRITE then
    return true;
  endif;
  return req_credits >= 1 & dout_credits >= 2;
end;

function fill_waiting(b : bank_t) : boolean;
begin
  return exists m : mshr_t do mshr[m].state = M_DATA & bank_of(mshr[m].line) = b endexists;
end;

function parked_for(b : bank_t) : boolean;
begin
  return exists i : dab_t do i < dab_count & bank_of(dab[i].line) = b
         & dab[i].wait = W_NONE endexists;
end;

function miss_waiting() : boolean;
begin
  return exists m : mshr_t do mshr[m].state = M_SEND | mshr[m].state = M_WAIT endexists;
end;

function miss_aged() : boolean;
begin
  return exists m : mshr_t do (mshr[m].state = M_SEND | mshr[m].state = M_WAIT)
         & mshr[m].age = AGED endexists;
end;

function miss_aged_for(b : bank_t) : boolean;
begin
  return exists m : mshr_t do (mshr[m].state = M_SEND | mshr[m].state = M_WAIT)
         & mshr[m].age = AGED & bank_of(mshr[m].line) = b endexists;
end;

function bank_empty(b : bank_t) : boolean;
begin
  return forall a : age_t do pipe[a].kind = K_NONE | bank_of(pipe[a].line) != b endforall;
end;

function quiescent() : boolean;
begin
  return (forall i : id_t do !rd_busy[i] endforall) & !in_valid & dab_count = 0
         & (forall m : mshr_t do mshr[m].state = M_IDLE endforall);
end;

procedure clear_op(a : age_t);
begin
  pipe[a].kind := K_NONE;
  undefine pipe[a].line;
  undefine pipe[a].id;
  undefine pipe[a].value;
  undefine pipe[a].hit;
  undefine pipe[a].vdirty;
  undefine pipe[a].vline;
  undefine pipe[a].mshr;
end;

procedure dab_push(k : kind_t; l : line_t; id : id_t; v : value_t; w : wait_t; m : mshr_t);
begin
  if dab_count = DAB_SIZE then
    error "parked request finds no DAB entry";
  endif;
  dab[dab_count].kind := k;
  dab[dab_count].line := l;
  dab[dab_count].wait := w;
  dab[dab_count].id := id;
  dab[dab_count].value := v;
  if w = W_MSHR then
    dab[dab_count].mshr := m;
  else
    undefine dab[dab_count].mshr;
  endif;
  dab_count := dab_count + 1;
end;

-- return from edge 4, ahead of younger entries
procedure dab_return(k : kind_t; l : line_t; id : id_t; w : wait_t; m : mshr_t);
var e : entry_t;
begin
  dab_push(k, l, id, 0, w, m);
  if RETURN_AHEAD then
    e := dab[dab_count - 1];
    for i : dab_t do
      if DAB_SIZE - 1 - i > 0 & DAB_SIZE - 1 - i < dab_count then
        dab[DAB_SIZE - 1 - i] := dab[DAB_SIZE - 2 - i];
      endif;
    endfor;
    dab[0] := e;
  endif;
end;

procedure dab_remove(p : dab_t);
begin
  for i : dab_t do
    if i >= p & i + 1 < dab_count then
      dab[i] := dab[i + 1];
    endif;
  endfor;
  dab_count := dab_count - 1;
  undefine dab[dab_count];
end;

procedure respond(id : id_t; v : value_t);
begin
  if !rd_busy[id] then
    error "response for an id not waiting";
  endif;
  if v != rd_expect[id] then
    error "read returned a value other than the latest accepted write";
  endif;
  rd_busy[id] := false;
  undefine rd_expect[id];
end;

procedure issue(k : kind_t; l : line_t; id : id_t; v : value_t; m : mshr_t);
begin
  pipe[1].kind := k;
  pipe[1].line := l;
  pipe[1].id := id;
  pipe[1].value := v;
  if k = K_FILL then
    pipe[1].mshr := m;
  endif;
  if !(PLANTED_BUG = 2 & k = K_FILL) then
    rbus[7] := true;
    rbus[8] := true;
  endif;
  if k != K_READ then
    wbus[5] := true;
    wbus[6] := true;
    if !(PLANTED_BUG = 3 & k = K_WRITE) then
      req_credits := req_credits - 1;
      dout_credits := dout_credits - 2;
    endif;
  endif;
  window[bank_of(l)] := 0;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure cycle(cin : 0..2*LINES+1; fill : 0..MSHRS; credit : boolean;
                act : boolean; tag_err : boolean);
var
  b       : bank_t;
  rdrive  : 0..3;
  wdrive  : 0..2;
  done    : boolean;
  sleep   : array [bank_t] of boolean;
  wake    : array [bank_t] of boolean;
  busy    : array [bank_t] of boolean;
  pick    : 0..DAB_SIZE;
  mfree   : boolean;
begin

  -- pipeline advance
  for a : age_t do
    if a < 8 then
      pipe[9 - a] := pipe[8 - a];
    endif;
  endfor;
  clear_op(1);
  for s : slot_t do
    if s < 8 then
      rbus[s] := rbus[s + 1];
      wbus[s] := wbus[s + 1];
    endif;
  endfor;
  rbus[8] := false;
  wbus[8] := false;
  if ans_age > 0 then
    ans_age := ans_age + 1;
  endif;

  -- edge 3, tag lookup
  if pipe[3].kind != K_NONE then
    b := bank_of(pipe[3].line);
    pipe[3].hit := tag_valid[b] & tag_line[b] = pipe[3].line;
    if pipe[3].kind != K_READ then
      pipe[3].vdirty := tag_valid[b] & !pipe[3].hit & tag_dirty[b];
      if pipe[3].vdirty then
        pipe[3].vline := tag_line[b];
      endif;
    endif;
  endif;

  -- edge 4, result and MSHR re-match
  if pipe[4].kind != K_NONE then
    b := bank_of(pipe[4].line);
    if tag_err & tag_budget > 0 & pipe[4].kind = K_READ then
      tag_budget := tag_budget - 1;
      dab_return(K_READ, pipe[4].line, pipe[4].id, W_NONE, 0);
      rbus[4] := false;
      rbus[5] := false;
      clear_op(4);
    elsif pipe[4].kind = K_READ then
      if !pipe[4].hit then
        rbus[4] := false;
        rbus[5] := false;
        if line_mshr_busy(pipe[4].line) then
          dab_return(K_READ, pipe[4].line, pipe[4].id, W_MSHR, line_mshr(pipe[4].line));
        elsif forall m : mshr_t do mshr[m].state != M_IDLE endforall then
          dab_return(K_READ, pipe[4].line, pipe[4].id, W_ANY, 0);
        else
          done := false;
          for m : mshr_t do
            if !done & mshr[m].state = M_IDLE then
              mshr[m].state := M_SEND;
              mshr[m].line := pipe[4].line;
              mshr[m].id := pipe[4].id;
              mshr[m].age := 0;
              mshr[m].answered := false;
              done := true;
            endif;
          endfor;
        endif;
        clear_op(4);
      endif;
    else
      if pipe[4].vdirty then
        if PLANTED_BUG = 3 & pipe[4].kind = K_WRITE then
          if req_credits < 1 | dout_credits < 2 then
            error "dirty victim leaves without credits";
          endif;
          req_credits := req_credits - 1;
          dout_credits := dout_credits - 2;
        endif;
      else
        rbus[4] := false;
        rbus[5] := false;
        if !(PLANTED_BUG = 3 & pipe[4].kind = K_WRITE) then
          req_credits := req_credits + 1;
          dout_credits := dout_credits + 2;
        endif;
      endif;
    endif;
  endif;

  -- edge 5, tag write and data read
  if pipe[5].kind != K_NONE then
    b := bank_of(pipe[5].line);
    if pipe[5].kind = K_READ then
      pipe[5].value := data[b];
    else
      if pipe[5].vdirty then
        mem[pipe[5].vline] := data[b];
      endif;
      tag_valid[b] := true;
      tag_line[b] := pipe[5].line;
      tag_dirty[b] := pipe[5].kind = K_WRITE | (pipe[5].hit & tag_dirty[b]);
    endif;
  endif;

  -- edge 7, data write
  if pipe[7].kind = K_WRITE | pipe[7].kind = K_FILL then
    data[bank_of(pipe[7].line)] := pipe[7].value;
  endif;

  -- bus use in this cycle
  rdrive := 0;
  wdrive := 0;
  for a : age_t do
    if a >= 7 then
      if pipe[a].kind = K_READ | (pipe[a].kind != K_NONE & pipe[a].vdirty) then
        rdrive := rdrive + 1;
      endif;
    endif;
    if (a = 5 | a = 6) & (pipe[a].kind = K_WRITE | pipe[a].kind = K_FILL) then
      wdrive := wdrive + 1;
    endif;
  endfor;
  if ans_age >= 7 then
    rdrive := rdrive + 1;
  endif;
  if rdrive > 1 then
    error "read bus driven twice in one cycle";
  endif;
  if wdrive > 1 then
    error "write bus driven twice in one cycle";
  endif;

  -- edge 8, response and fill done
  if pipe[8].kind = K_READ then
    respond(pipe[8].id, pipe[8].value);
  endif;
  if pipe[8].kind = K_FILL then
    mshr[pipe[8].mshr].state := M_DONE;
  endif;
  if ans_age = 8 then
    respond(ans_id, ans_value);
    ans_age := 0;
    undefine ans_id;
    undefine ans_value;
  endif;

  -- MSHR free once filled and answered
  mfree := false;
  for m : mshr_t do
    if mshr[m].state = M_DONE & mshr[m].answered then
      for i : dab_t do
        if i < dab_count & dab[i].wait = W_MSHR then
          if dab[i].mshr = m then
            dab[i].wait := W_NONE;
            undefine dab[i].mshr;
          endif;
        endif;
      endfor;
      mshr[m].state := M_IDLE;
      undefine mshr[m].line;
      undefine mshr[m].id;
      undefine mshr[m].value;
      undefine mshr[m].age;
      undefine mshr[m].answered;
      mfree := true;
    endif;
  endfor;
  if mfree then
    for i : dab_t do
      if i < dab_count & dab[i].wait = W_ANY then
        dab[i].wait := W_NONE;
      endif;
    endfor;
  endif;
  clear_op(8);

  -- mesh side
  if credit then
    req_credits := REQ_CREDITS;
    dout_credits := DOUT_CREDITS;
    for a : age_t do
      if a <= 3 & pipe[a].kind = K_WRITE & PLANTED_BUG != 3 then
        req_credits := req_credits - 1;
        dout_credits := dout_credits - 2;
      endif;
      if a <= 3 & pipe[a].kind = K_FILL then
        req_credits := req_credits - 1;
        dout_credits := dout_credits - 2;
      endif;
    endfor;
  endif;
  for m : mshr_t do
    if mshr[m].state = M_WAIT & fill = m + 1 then
      mshr[m].state := M_DATA;
      undefine mshr[m].age;
    elsif mshr[m].state = M_SEND | mshr[m].state = M_WAIT then
      if mshr[m].age < AGED then
        mshr[m].age := mshr[m].age + 1;
      endif;
    endif;
  endfor;
  done := false;
  for m : mshr_t do
    if !done & mshr[m].state = M_SEND & req_credits > 0 then
      req_credits := req_credits - 1;
      mshr[m].state := M_WAIT;
      mshr[m].value := mem[mshr[m].line];
      done := true;
    endif;
  endfor;

  -- fill buffer answer in released read-bus cycles
  if ans_age = 0 & !rbus[7] & !rbus[8] then
    done := false;
    for m : mshr_t do
      if !done & (mshr[m].state = M_DATA | mshr[m].state = M_BUSY
                  | mshr[m].state = M_DONE)
         & !mshr[m].answered then
        mshr[m].answered := true;
        ans_age := 1;
        ans_id := mshr[m].id;
        ans_value := mshr[m].value;
        rbus[7] := true;
        rbus[8] := true;
        done := true;
      endif;
    endfor;
  endif;

  -- sleep conditions
  for bb : bank_t do
    busy[bb] := (in_valid & bank_of(in_req.line) = bb)
                | parked_for(bb) | fill_waiting(bb);
    if PLANTED_BUG = 4 then
      busy[bb] := false;
    endif;
    if mode = 2 then
      -- a request parked in this cycle counts as parked
      wake[bb] := parked_for(bb) | fill_waiting(bb)
                  | (in_valid & bank_of(in_req.line) = bb & PLANTED_BUG != 4)
                  | (REVISION = 1 & miss_aged_for(bb) & PLANTED_BUG != 5);
      sleep[bb] := bstate[bb] = AWAKE & window[bb] = WINDOW;
    elsif mode = 1 then
      wake[bb] := miss_aged() | fill_waiting(0) | fill_waiting(1)
                  | dab_count >= DAB_WAKE | !miss_waiting();
      sleep[bb] := quiet = QUIET & miss_waiting();
    else
      wake[bb] := true;
      sleep[bb] := false;
    endif;
  endfor;

  if mode = 1 then
    busy[0] := busy[0] | busy[1];
    busy[1] := busy[0];
  endif;

  -- sleep state update
  for bb : bank_t do
    if bstate[bb] = AWAKE then
      if sleep[bb] & !wake[bb] & bank_empty(bb) & !busy[bb]
         & (mode = 2 | (bank_empty(0) & bank_empty(1))) then
        bstate[bb] := STANDBY;
        undefine window[bb];
      endif;
    elsif bstate[bb] = STANDBY then
      if wake[bb] then
        bstate[bb] := WAKING;
        wake_count[bb] := 0;
      endif;
    else
      if wake_count[bb] + 1 = WAKE_DELAY then
        bstate[bb] := AWAKE;
        undefine wake_count[bb];
        window[bb] := 0;
        quiet := 0;
      else
        wake_count[bb] := wake_count[bb] + 1;
      endif;
    endif;
  endfor;

  -- arbiter: fill first
  done := false;
  for m : mshr_t do
    if !done & mshr[m].state = M_DATA then
      b := bank_of(mshr[m].line);
      if bstate[b] = AWAKE & !set_busy(b) & bank_spacing_ok(b)
         & resources_ok(K_FILL) then
        issue(K_FILL, mshr[m].line, 0, mshr[m].value, m);
        mshr[m].state := M_BUSY;
        done := true;
      endif;
    endif;
  endfor;

  -- oldest eligible replay
  pick := DAB_SIZE;
  for i : dab_t do
    if !done & pick = DAB_SIZE & i < dab_count then
      b := bank_of(dab[i].line);
      if dab[i].wait = W_NONE & !dab_has_line(dab[i].line, i)
         & bstate[b] = AWAKE & !set_busy(b) & bank_spacing_ok(b)
         & !line_mshr_busy(dab[i].line)
         & resources_ok(dab[i].kind) then
        pick := i;
      endif;
    endif;
  endfor;
  if pick < DAB_SIZE then
    issue(dab[pick].kind, dab[pick].line, dab[pick].id, dab[pick].value, 0);
    dab_remove(pick);
    done := true;
  endif;

  -- new request: issue, park or wait
  if !done & in_valid then
    b := bank_of(in_req.line);
    if bstate[b] != AWAKE | dab_has_line(in_req.line, DAB_SIZE)
       | line_mshr_busy(in_req.line) | set_busy(b) then
      if dab_count + held() < DAB_SIZE then
        if line_mshr_busy(in_req.line) then
          dab_push(in_req.kind, in_req.line, in_req.id, in_req.value, W_MSHR,
                   line_mshr(in_req.line));
        else
          dab_push(in_req.kind, in_req.line, in_req.id, in_req.value, W_NONE, 0);
        endif;
        in_valid := false;
        undefine in_req;
      endif;
    elsif bank_spacing_ok(b) & resources_ok(in_req.kind) then
      issue(in_req.kind, in_req.line, in_req.id, in_req.value, 0);
      in_valid := false;
      undefine in_req;
    endif;
  endif;

  -- activity and windows
  for bb : bank_t do
    if bstate[bb] = AWAKE & window[bb] < WINDOW then
      window[bb] := window[bb] + 1;
    endif;
  endfor;
  if act_seen then
    quiet := 0;
  elsif quiet < QUIET then
    quiet := quiet + 1;
  endif;
  act_seen := act;

  -- progress while draining
  if draining then
    if quiescent() then
      drain_count := 0;
    elsif drain_count + 1 = DRAIN_LIMIT then
      error "requests left unanswered after the drain limit";
    else
      drain_count := drain_count + 1;
    endif;
  endif;

  -- core request at edge 0
  if cin = 2 * LINES + 1 then
    draining := true;
  elsif cin > 0 & !draining & requests > 0 & !in_valid
        & dab_count + held() < DAB_SIZE then
    requests := requests - 1;
    if cin <= LINES then
      for i : id_t do
        if !in_valid & !rd_busy[i] then
          rd_busy[i] := true;
          rd_expect[i] := ref[cin - 1];
          in_valid := true;
          in_req.kind := K_READ;
          in_req.line := cin - 1;
          in_req.id := i;
          in_req.value := 0;
          in_req.wait := W_NONE;
          undefine in_req.mshr;
        endif;
      endfor;
    else
      ref[cin - LINES - 1] := 1 - ref[cin - LINES - 1];
      in_valid := true;
      in_req.kind := K_WRITE;
      in_req.line := cin - LINES - 1;
      in_req.id := 0;
      in_req.value := ref[cin - LINES - 1];
      in_req.wait := W_NONE;
      undefine in_req.mshr;
    endif;
  endif;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
  begin
    mode := MODE;
    draining := false;
    tag_budget := TAG_ERRORS;
    requests := REQUESTS;
    drain_count := 0;
    for l : line_t do
      ref[l] := 0;
      mem[l] := 0;
    endfor;
    for i : id_t do
      rd_busy[i] := false;
      undefine rd_expect[i];
    endfor;
    in_valid := false;
    undefine in_req;
    for b : bank_t do
      tag_valid[b] := false;
      undefine tag_line[b];
      undefine tag_dirty[b];
      data[b] := 0;
      bstate[b] := AWAKE;
      undefine wake_count[b];
      window[b] := 0;
    endfor;
    for a : age_t do
      clear_op(a);
    endfor;
    for s : slot_t do
      rbus[s] := false;
      wbus[s] := false;
    endfor;
    ans_age := 0;
    undefine ans_id;
    undefine ans_value;
    dab_count := 0;
    undefine dab;
    for m : mshr_t do
      mshr[m].state := M_IDLE;
      undefine mshr[m].line;
      undefine mshr[m].id;
      undefine mshr[m].value;
      undefine mshr[m].age;
      undefine mshr[m].answered;
    endfor;
    req_credits := REQ_CREDITS;
    dout_credits := DOUT_CREDITS;
    quiet := 0;
    act_seen := false;
  end;

-- ===========================================================================
-- Clock
-- ===========================================================================

ruleset cin : 0..2*LINES+1; fill : 0..MSHRS; credit : boolean;
        act : boolean; tag_err : boolean do
  rule "clk"
    (mode = 1 | !act) & (tag_budget > 0 | !tag_err)
    & (fill = 0 | mshr[fill - 1].state = M_WAIT)
    & (draining -> (cin = 0 & credit & !act & !tag_err
                    & (fill != 0 | forall m : mshr_t do mshr[m].state != M_WAIT endforall)))
  ==>
  begin
    cycle(cin, fill, credit, act, tag_err);
  end;
endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "at most one MSHR per line"
  forall a : mshr_t do forall c : mshr_t do
    (a != c & mshr[a].state != M_IDLE & mshr[c].state != M_IDLE)
    -> mshr[a].line != mshr[c].line
  endforall endforall;

invariant "no bank sleeps on a parked request or fill"
  forall b : bank_t do
    bstate[b] = STANDBY -> (!fill_waiting(b) & (mode = 1 | !parked_for(b)))
  endforall;

invariant "no bank sleeps on an aged miss in the early-wake revision"
  forall b : bank_t do
    (REVISION = 1 & mode = 2 & bstate[b] = STANDBY) -> !miss_aged_for(b)
  endforall;

invariant "issue only to an awake bank"
  forall b : bank_t do
    (pipe[1].kind != K_NONE & bank_of(pipe[1].line) = b) -> bstate[b] = AWAKE
  endforall;
