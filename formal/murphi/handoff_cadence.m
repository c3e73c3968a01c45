type
  slot_id: 0..1;
  count_t: 0..3;
  seq_t: 0..3;

  slot_state_t: enum { FREE, WRITING, COMMITTED, READING, READ_DONE };
  vid_state_t: enum { V_IDLE, V_CAPTURE };

var
  -- CAPTURE, clk_vid
  vid_state: vid_state_t;
  vid_held: boolean;          -- vid domain in reset (watchdog or soft reset)
  settings_valid: boolean;

  -- SLOT CONTROLLER, clk_mem
  slot: array [slot_id] of slot_state_t;
  seq: array [slot_id] of seq_t;
  next_seq: seq_t;
  cadence: count_t;

  -- CHECKING
  starts_since_commit: count_t;   -- frame starts the source really sent since the last committed capture
  count_exact: boolean;           -- no marker lost since the last commit
  quiet: boolean;
  committed: boolean;

function holds_frame(s: slot_id): boolean;
begin
  return slot[s] = COMMITTED | slot[s] = READING | slot[s] = READ_DONE;
end;

function in_state(state: slot_state_t): boolean;
begin
  return exists s: slot_id do slot[s] = state endexists;
end;

function older(a: seq_t; b: seq_t): boolean;
begin
  return (b + 4 - a) % 4 = 1;
end;

function in_readout(s: slot_id): boolean;
begin
  return slot[s] = READING | slot[s] = READ_DONE;
end;

function oldest_in_readout(): slot_id;
begin
  if older(seq[0], seq[1]) then return 0; else return 1; endif;
end;

function no_readout(): boolean;
begin
  return !in_state(READING);
end;

function grant_allowed(): boolean;
begin
  return cadence = 3
       & !in_state(WRITING)
       & !in_state(COMMITTED)
       & no_readout()
       & in_state(FREE);
end;

function oldest_in(state: slot_state_t): slot_id;
begin
  if slot[0] = state & slot[1] = state then
    if older(seq[0], seq[1]) then return 0; else return 1; endif;
  elsif slot[0] = state then
    return 0;
  else
    return 1;
  endif;
end;

procedure free_writing();
begin
  for s: slot_id do
    if slot[s] = WRITING then slot[s] := FREE; undefine seq[s]; endif;
  endfor;
end;

procedure count_start();
begin
  if starts_since_commit < 3 then starts_since_commit := starts_since_commit + 1; endif;
end;

startstate "power on"
begin
  vid_state := V_IDLE;
  vid_held := false;
  settings_valid := false;
  for s: slot_id do slot[s] := FREE; undefine seq[s]; endfor;
  next_seq := 0;
  cadence := 3;
  starts_since_commit := 3;
  count_exact := true;
  quiet := false;
  committed := false;
end;

-- FRAME START
-- One step covers the FS marker, the grant and the ANSWER, since the round trip is far
-- shorter than the blanking. late: the ANSWER came after the first active pixel and is declined.
ruleset late: boolean do
  rule "frame start"
    true
  ==>
  var eligible: boolean;
      s: slot_id;
  begin
    committed := false;

    if vid_held then
      count_start();
      count_exact := false;

    elsif vid_state = V_CAPTURE then
      -- EOF, also a frame start
      s := 0;
      if slot[1] = WRITING then s := 1; endif;
      assert slot[s] = WRITING "EOF with no WRITING slot";
      slot[s] := COMMITTED;
      seq[s] := next_seq;
      next_seq := (next_seq + 1) % 4;
      cadence := 1;
      starts_since_commit := 1;
      count_exact := true;
      committed := true;
      vid_state := V_IDLE;

    else
      -- FS, request when ready
      count_start();
      eligible := settings_valid & count_exact & starts_since_commit = 3
                & !in_state(WRITING) & !in_state(COMMITTED) & no_readout() & in_state(FREE);
      if cadence < 3 then cadence := cadence + 1; endif;
      if settings_valid & grant_allowed() then
        assert starts_since_commit = 3 "grant less than three frame starts after the last commit";
        if slot[0] = FREE then s := 0; else s := 1; endif;
        if !late then
          slot[s] := WRITING;
          vid_state := V_CAPTURE;
        endif;
      else
        assert !eligible "eligible frame start without a grant";
      endif;
    endif;
  end;
endruleset;

-- FAULTS AND RESETS
rule "source fault"
  vid_state = V_CAPTURE & !vid_held
==>
begin
  committed := false;
  free_writing();
  vid_state := V_IDLE;
end;

rule "vid reset asserted"
  !quiet
==>
begin
  committed := false;
  vid_held := true;
  vid_state := V_IDLE;
  settings_valid := false;
  free_writing();
end;

rule "vid reset released"
  vid_held
==>
begin
  committed := false;
  vid_held := false;
end;

rule "settings re-sent"
  !vid_held & !settings_valid
==>
begin
  committed := false;
  settings_valid := true;
end;

rule "mem reset"
  !quiet
==>
begin
  committed := false;
  for s: slot_id do slot[s] := FREE; undefine seq[s]; endfor;
  next_seq := 0;
  cadence := 3;
  starts_since_commit := 3;
  count_exact := true;
  vid_state := V_IDLE;
end;

rule "core reset"
  !quiet
==>
var finished: slot_id;
begin
  committed := false;
  settings_valid := false;
  if in_readout(0) & in_readout(1) then
    finished := oldest_in_readout();
    slot[finished] := FREE;
    undefine seq[finished];
  endif;
  for s: slot_id do
    if in_readout(s) then slot[s] := COMMITTED; endif;
  endfor;
end;

rule "resets stop"
  !quiet
==>
begin
  committed := false;
  quiet := true;
end;

-- READOUT
rule "core takes the oldest frame"
  in_state(COMMITTED) & !in_state(WRITING) & no_readout()
==>
var s: slot_id;
begin
  committed := false;
  s := oldest_in(COMMITTED);
  if holds_frame(1 - s) & slot[1 - s] = COMMITTED then
    assert older(seq[s], seq[1 - s]) "readout out of commit order";
  endif;
  slot[s] := READING;
end;

rule "readout DMA finishes"
  in_state(READING)
==>
begin
  committed := false;
  slot[oldest_in(READING)] := READ_DONE;
end;

rule "core reports frame_done"
  in_state(READ_DONE)
==>
var s: slot_id;
begin
  committed := false;
  s := oldest_in(READ_DONE);
  slot[s] := FREE;
  undefine seq[s];
end;

-- PROPERTIES
invariant "no capture during readout"
  !(in_state(WRITING) & in_state(READING));

invariant "capture holds the WRITING slot"
  (vid_state = V_CAPTURE) = in_state(WRITING);

liveness "a capture can still commit"
  committed;
