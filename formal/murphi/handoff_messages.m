-- SIZES
const
  WORDS: 2;                 -- data words per frame
  CAP_DEPTH: 2;             -- capture FIFO entries
  TAGS: 2;                  -- the RTL has 4, fewer tags only make aliasing easier
  SEQS: 3;

type
  slot_id: 0..1;
  tag_t: 0..TAGS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..WORDS;
  cadence_t: 0..3;
  cap_count_t: 0..CAP_DEPTH;

  slot_state_t: enum { FREE, WRITING, COMMITTED, READING, READ_DONE };
  vid_state_t: enum { V_IDLE, V_WAIT, V_ARMED, V_CAPTURE };
  raster_t: enum { BLANK, ACTIVE };
  watchdog_t: enum { WD_WATCH, WD_HOLD };
  port_state_t: enum { P_IDLE, P_OFFERED, P_RUN };
  marker_t: enum { M_FS, M_DESC, M_DATA, M_EOF };

  -- capture FIFO word, the index on DATA is for checking only
  cap_word_t: record
    kind: marker_t;
    request: boolean;
    tag: tag_t;
    index: count_t;
  end;

  slot_t: record
    state: slot_state_t;
    tag: tag_t;
    has_desc: boolean;
    words: count_t;
    seq: seq_t;             -- commit order
    read_index: count_t;    -- readout DMA position
    content: tag_t;         -- capture whose words are in the slot
    content_words: count_t;
  end;

  -- one crossing group, closed on a reset of either end until both ends acknowledge
  group_t: record
    open: boolean;
    near_clear: boolean;    -- vid end (vid group) or mem end (core group)
    far_clear: boolean;
  end;

  readout_word_t: record
    content: tag_t;
    index: count_t;
  end;

  ready_t: record
    tag: tag_t;
    seq: seq_t;
  end;

var
  -- CAPTURE, clk_vid
  vid_state: vid_state_t;
  vid_tag: tag_t;
  vid_index: count_t;
  raster: raster_t;
  request_open: boolean;    -- FS request sent, ANSWER not yet taken
  settings_valid: boolean;
  vid_clock: boolean;
  watchdog: watchdog_t;

  -- VID GROUP
  vid_group: group_t;
  cap_fifo: array [0..CAP_DEPTH-1] of cap_word_t;
  cap_count: cap_count_t;
  answer_full: boolean;
  answer_granted: boolean;
  answer_tag: tag_t;
  abort_full: boolean;
  abort_tag: tag_t;

  -- SLOT CONTROLLER, clk_mem
  slot: array [slot_id] of slot_t;
  offered: boolean;
  offer_slot: slot_id;
  cadence: cadence_t;
  next_tag: tag_t;
  next_seq: seq_t;

  -- CORE GROUP
  core_group: group_t;
  ready_full: boolean;
  ready: ready_t;
  ack_full: boolean;
  done_count: 0..2;         -- frame_done pulses in flight
  readout_full: boolean;
  readout: readout_word_t;

  -- READOUT PORT AND CORE, clk_core
  port_state: port_state_t;
  port_tag: tag_t;
  port_seq: seq_t;
  port_got: count_t;

  -- CHECKING
  done_seq: seq_t;          -- last frame the core finished
  quiet: boolean;           -- no more resets or clock stops from here on

-- FUNCTIONS
function writing_slot_exists(): boolean;
begin
  return exists s: slot_id do slot[s].state = WRITING endexists;
end;

function writing_slot(): slot_id;
begin
  for s: slot_id do
    if slot[s].state = WRITING then return s; endif;
  endfor;
  error "no WRITING slot";
end;

function holds_frame(s: slot_id): boolean;
begin
  return slot[s].state = COMMITTED | slot[s].state = READING | slot[s].state = READ_DONE;
end;

function in_readout(s: slot_id): boolean;
begin
  return slot[s].state = READING | slot[s].state = READ_DONE;
end;

-- seq a was committed before seq b (at most two frames are held)
function older(a: seq_t; b: seq_t): boolean;
begin
  return (b + SEQS - a) % SEQS = 1;
end;

procedure clear_slot(s: slot_id);
begin
  slot[s].state := FREE;
  undefine slot[s].tag;
  undefine slot[s].has_desc;
  undefine slot[s].words;
  undefine slot[s].seq;
  undefine slot[s].read_index;
  undefine slot[s].content;
  undefine slot[s].content_words;
end;

procedure cap_push(kind: marker_t; request: boolean; tag: tag_t; index: count_t);
begin
  cap_fifo[cap_count].kind := kind;
  if kind = M_FS then
    cap_fifo[cap_count].request := request;
  else
    cap_fifo[cap_count].tag := tag;
  endif;
  if kind = M_DATA then
    cap_fifo[cap_count].index := index;
  endif;
  cap_count := cap_count + 1;
end;

procedure cap_pop();
begin
  for i: 0..CAP_DEPTH-2 do
    cap_fifo[i] := cap_fifo[i + 1];
  endfor;
  undefine cap_fifo[CAP_DEPTH - 1];
  cap_count := cap_count - 1;
end;

function cap_room(): boolean;
begin
  return vid_group.open & cap_count < CAP_DEPTH;
end;

procedure send_abort(tag: tag_t);
begin
  assert !abort_full "second ABORT while one is in flight";
  abort_full := true;
  abort_tag := tag;
end;

procedure vid_to_idle();
begin
  vid_state := V_IDLE;
  undefine vid_tag;
  undefine vid_index;
end;

procedure capture_fault();
begin
  if vid_group.open then
    send_abort(vid_tag);
  endif;
  vid_to_idle();
end;

-- frame start marker from IDLE or WAIT, one request open at a time
procedure frame_start_idle();
var request: boolean;
begin
  request := settings_valid & !request_open;
  if cap_room() then
    cap_push(M_FS, request, 0, 0);
    if request then
      request_open := true;
      vid_state := V_WAIT;
    elsif vid_state != V_WAIT then
      vid_state := V_IDLE;
    endif;
  elsif vid_state != V_WAIT then
    vid_state := V_IDLE;
  endif;
end;

procedure clear_answer();
begin
  answer_full := false;
  undefine answer_granted;
  undefine answer_tag;
end;

procedure close_vid_group(vid_side: boolean);
begin
  vid_group.open := false;
  vid_group.near_clear := vid_side;
  vid_group.far_clear := !vid_side;
  for i: 0..CAP_DEPTH-1 do undefine cap_fifo[i]; endfor;
  cap_count := 0;
  clear_answer();
  abort_full := false;
  undefine abort_tag;
end;

procedure close_core_group(mem_side: boolean);
begin
  core_group.open := false;
  core_group.near_clear := mem_side;
  core_group.far_clear := !mem_side;
  ready_full := false;
  undefine ready;
  ack_full := false;
  done_count := 0;
  readout_full := false;
  undefine readout;
end;

procedure port_to_idle();
begin
  port_state := P_IDLE;
  undefine port_tag;
  undefine port_seq;
  undefine port_got;
end;

procedure reset_vid();
begin
  vid_to_idle();
  request_open := false;
  settings_valid := false;
  close_vid_group(true);
end;

procedure send_answer(granted: boolean; tag: tag_t);
begin
  assert !answer_full "ANSWER sent while the previous one is in flight";
  answer_full := true;
  answer_granted := granted;
  if granted then answer_tag := tag; endif;
end;

-- GRANT RULE
function no_readout(): boolean;
begin
  return forall s: slot_id do slot[s].state != READING endforall;
end;

function grant_allowed(): boolean;
begin
  return cadence = 3
       & !writing_slot_exists()
       & (forall s: slot_id do slot[s].state != COMMITTED endforall)
       & no_readout()
       & (exists s: slot_id do slot[s].state = FREE endexists);
end;

procedure grant();
var s: slot_id;
begin
  if slot[0].state = FREE then s := 0; else s := 1; endif;
  slot[s].state := WRITING;
  slot[s].tag := next_tag;
  slot[s].has_desc := false;
  slot[s].words := 0;
  slot[s].content := next_tag;
  slot[s].content_words := 0;
  send_answer(true, next_tag);
  next_tag := (next_tag + 1) % TAGS;
end;

procedure advance_cadence();
begin
  if cadence < 3 then cadence := cadence + 1; endif;
end;

-- START STATE
startstate "power on"
begin
  vid_to_idle();
  request_open := false;
  raster := BLANK;
  settings_valid := false;
  vid_clock := true;
  watchdog := WD_WATCH;

  vid_group.open := true;
  vid_group.near_clear := true;
  vid_group.far_clear := true;
  for i: 0..CAP_DEPTH-1 do undefine cap_fifo[i]; endfor;
  cap_count := 0;
  clear_answer();
  abort_full := false;
  undefine abort_tag;

  for s: slot_id do clear_slot(s); endfor;
  offered := false;
  undefine offer_slot;
  cadence := 3;
  next_tag := 0;
  next_seq := 0;

  core_group.open := true;
  core_group.near_clear := true;
  core_group.far_clear := true;
  ready_full := false;
  undefine ready;
  ack_full := false;
  done_count := 0;
  readout_full := false;
  undefine readout;

  port_to_idle();
  undefine done_seq;
  quiet := false;
end;

-- SOURCE AND CAPTURE
rule "vid_vs"
  vid_clock & watchdog = WD_WATCH
==>
begin
  raster := BLANK;
  switch vid_state
  case V_IDLE, V_WAIT:
    frame_start_idle();
  case V_ARMED:
    capture_fault();
    frame_start_idle();
  case V_CAPTURE:
    if vid_index = WORDS & cap_room() then
      cap_push(M_EOF, false, vid_tag, 0);
      vid_to_idle();
    elsif vid_index = WORDS & !vid_group.open then
      vid_to_idle();
    else
      capture_fault();
      frame_start_idle();
    endif;
  endswitch;
end;

rule "first active pixel"
  vid_clock & watchdog = WD_WATCH & raster = BLANK
==>
begin
  raster := ACTIVE;
  switch vid_state
  case V_WAIT:
    vid_to_idle();
  case V_ARMED:
    if cap_room() then
      cap_push(M_DESC, false, vid_tag, 0);
      vid_state := V_CAPTURE;
      vid_index := 0;
    else
      capture_fault();
    endif;
  else
  endswitch;
end;

rule "data word"
  vid_clock & watchdog = WD_WATCH & raster = ACTIVE & vid_state = V_CAPTURE
  & vid_index < WORDS
==>
begin
  if cap_room() then
    cap_push(M_DATA, false, vid_tag, vid_index);
    vid_index := vid_index + 1;
  else
    capture_fault();
  endif;
end;

-- line length, line count, sync order or too many lines
rule "source fault"
  vid_clock & watchdog = WD_WATCH & (vid_state = V_ARMED | vid_state = V_CAPTURE)
==>
begin
  capture_fault();
end;

rule "vid takes ANSWER"
  vid_clock & watchdog = WD_WATCH & answer_full
==>
begin
  if !request_open then error "ANSWER with no request open"; endif;
  switch vid_state
  case V_WAIT:
    if answer_granted & settings_valid then
      vid_state := V_ARMED;
      vid_tag := answer_tag;
    elsif answer_granted then
      send_abort(answer_tag);
      vid_state := V_IDLE;
    else
      vid_state := V_IDLE;
    endif;
  case V_IDLE:
    if answer_granted then
      send_abort(answer_tag);
    endif;
  else
    error "ANSWER in ARMED or CAPTURE";
  endswitch;
  request_open := false;
  clear_answer();
end;

rule "settings re-sent"
  vid_clock & watchdog = WD_WATCH & !settings_valid
==>
begin
  settings_valid := true;
end;

rule "vid sees group reset"
  vid_clock & watchdog = WD_WATCH & !vid_group.open & !vid_group.near_clear
==>
begin
  vid_to_idle();
  request_open := false;
  vid_group.near_clear := true;
end;

-- WATCHDOG, clk_osc
rule "source clock stops"
  vid_clock & !quiet
==>
begin
  vid_clock := false;
end;

rule "source clock returns"
  !vid_clock
==>
begin
  vid_clock := true;
end;

rule "watchdog trips"
  !vid_clock & watchdog = WD_WATCH
==>
begin
  watchdog := WD_HOLD;
  reset_vid();
end;

rule "watchdog releases"
  vid_clock & watchdog = WD_HOLD
==>
begin
  watchdog := WD_WATCH;
end;

-- SLOT CONTROLLER
rule "mem pops capture FIFO"
  cap_count > 0
==>
var word: cap_word_t;
    s: slot_id;
begin
  word := cap_fifo[0];
  cap_pop();
  switch word.kind
  case M_FS:
    advance_cadence();
    if word.request & grant_allowed() then
      grant();
    elsif word.request then
      send_answer(false, 0);
    endif;
  case M_DESC:
    if writing_slot_exists() then
      s := writing_slot();
      if slot[s].tag = word.tag then
        assert !slot[s].has_desc "second descriptor";
        slot[s].has_desc := true;
      endif;
    endif;
  case M_DATA:
    if writing_slot_exists() then
      s := writing_slot();
      if slot[s].tag = word.tag & slot[s].has_desc then
        assert word.index = slot[s].words "data out of order";
        if slot[s].words < WORDS then
          slot[s].words := slot[s].words + 1;
          slot[s].content := word.tag;
          slot[s].content_words := slot[s].words;
        endif;
      endif;
    endif;
  case M_EOF:
    advance_cadence();
    if !writing_slot_exists() then
      error "EOF with no WRITING slot";
    endif;
    s := writing_slot();
    if slot[s].tag != word.tag then
      error "EOF tag differs from the WRITING slot";
    endif;
    if slot[s].words = WORDS & slot[s].has_desc then
      slot[s].state := COMMITTED;
      slot[s].seq := next_seq;
      next_seq := (next_seq + 1) % SEQS;
      undefine slot[s].read_index;
      cadence := 1;
    else
      clear_slot(s);
    endif;
  endswitch;
end;

rule "mem takes ABORT"
  abort_full
==>
var s: slot_id;
begin
  if !writing_slot_exists() then
    error "ABORT with no WRITING slot";
  endif;
  s := writing_slot();
  if slot[s].tag != abort_tag then
    error "ABORT tag differs from the WRITING slot";
  endif;
  clear_slot(s);
  abort_full := false;
  undefine abort_tag;
end;

rule "mem sees vid group reset"
  !vid_group.open & !vid_group.far_clear
==>
begin
  for s: slot_id do
    if slot[s].state = WRITING then clear_slot(s); endif;
  endfor;
  vid_group.far_clear := true;
end;

rule "vid group reopens"
  !vid_group.open & vid_group.near_clear & vid_group.far_clear & watchdog = WD_WATCH
==>
begin
  vid_group.open := true;
end;

ruleset s: slot_id do
  rule "mem offers READY"
    core_group.open & !offered & !ready_full & slot[s].state = COMMITTED
    & (forall t: slot_id do slot[t].state != WRITING & slot[t].state != READING endforall)
    & (slot[1 - s].state != COMMITTED | older(slot[s].seq, slot[1 - s].seq))
  ==>
  begin
      ready_full := true;
    ready.tag := slot[s].tag;
    ready.seq := slot[s].seq;
    offered := true;
    offer_slot := s;
  end;
endruleset;

rule "mem takes ACK"
  ack_full
==>
begin
  if !offered then error "ACK with nothing offered"; endif;
  if slot[offer_slot].state != COMMITTED then error "ACK for a slot that is not COMMITTED"; endif;
  slot[offer_slot].state := READING;
  slot[offer_slot].read_index := 0;
  offered := false;
  undefine offer_slot;
  ack_full := false;
end;

ruleset s: slot_id do
  rule "readout DMA reads a word"
    core_group.open & slot[s].state = READING & !readout_full
  ==>
  begin
      readout_full := true;
    readout.content := slot[s].content;
    readout.index := slot[s].read_index;
    if slot[s].read_index >= slot[s].content_words then
      readout.content := (slot[s].content + 1) % TAGS;
    endif;
    slot[s].read_index := slot[s].read_index + 1;
    if slot[s].read_index = WORDS then
      slot[s].state := READ_DONE;
      undefine slot[s].read_index;
    endif;
  end;
endruleset;

-- the core finishes frames in commit order, so DONE belongs to the older READ_DONE slot
rule "mem takes DONE"
  done_count > 0
==>
var target: slot_id;
begin
  if slot[0].state = READ_DONE & slot[1].state = READ_DONE then
    if older(slot[0].seq, slot[1].seq) then target := 0; else target := 1; endif;
  elsif slot[0].state = READ_DONE then
    target := 0;
  elsif slot[1].state = READ_DONE then
    target := 1;
  else
    error "DONE with no READ_DONE slot";
  endif;
  clear_slot(target);
  done_count := done_count - 1;
end;

-- The core took the newer frame only after finishing the older one, so the older is freed.
rule "mem sees core group reset"
  !core_group.open & !core_group.near_clear
==>
var finished: slot_id;
begin
  if in_readout(0) & in_readout(1) then
    if older(slot[0].seq, slot[1].seq) then finished := 0; else finished := 1; endif;
    clear_slot(finished);
  endif;
  for s: slot_id do
    if in_readout(s) then
      slot[s].state := COMMITTED;
      undefine slot[s].read_index;
    endif;
  endfor;
  offered := false;
  undefine offer_slot;
  core_group.near_clear := true;
end;

rule "core group reopens"
  !core_group.open & core_group.near_clear & core_group.far_clear
==>
begin
  core_group.open := true;
end;

-- READOUT PORT AND CORE
rule "port takes READY"
  ready_full & port_state = P_IDLE
==>
begin
  if !isundefined(done_seq) then
    assert ready.seq = done_seq | ready.seq = (done_seq + 1) % SEQS "frame out of commit order";
  endif;
  port_state := P_OFFERED;
  port_tag := ready.tag;
  port_seq := ready.seq;
  ready_full := false;
  undefine ready;
end;

rule "core pulses desc_ack"
  port_state = P_OFFERED & core_group.open
==>
begin
  assert !ack_full "second ACK in flight";
  ack_full := true;
  port_state := P_RUN;
  port_got := 0;
end;

rule "core pops a pixel"
  readout_full
==>
begin
  if port_state != P_RUN then error "readout word outside a frame"; endif;
  assert readout.content = port_tag "word of another frame";
  assert readout.index = port_got "word missing or repeated";
  port_got := port_got + 1;
  readout_full := false;
  undefine readout;
end;

rule "core pulses frame_done"
  port_state = P_RUN & port_got = WORDS & core_group.open
==>
begin
  assert done_count < 2 "third DONE in flight";
  done_count := done_count + 1;
  done_seq := port_seq;
  port_to_idle();
end;

rule "port sees group reset"
  !core_group.open & !core_group.far_clear
==>
begin
  port_to_idle();
  core_group.far_clear := true;
end;

-- RESETS
rule "vid reset"
  !quiet
==>
begin
  reset_vid();
end;

rule "osc reset"
  !quiet
==>
begin
  watchdog := WD_HOLD;
  reset_vid();
end;

rule "mem reset"
  !quiet
==>
begin
  for s: slot_id do clear_slot(s); endfor;
  offered := false;
  undefine offer_slot;
  cadence := 3;
  next_tag := 0;
  next_seq := 0;
  undefine done_seq;
  close_vid_group(false);
  close_core_group(true);
end;

rule "core reset"
  !quiet
==>
begin
  port_to_idle();
  settings_valid := false;
  close_core_group(false);
end;

-- Resets can hide a lost message, so progress is checked on paths that stop resetting.
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- PROPERTIES
invariant "no capture during readout"
  !(writing_slot_exists() & !no_readout());

invariant "one slot WRITING at most"
  !(slot[0].state = WRITING & slot[1].state = WRITING);

invariant "WRITING slot is the one capture holds"
  (vid_state = V_ARMED | vid_state = V_CAPTURE) & vid_group.open & vid_group.near_clear
  -> (writing_slot_exists() & slot[writing_slot()].tag = vid_tag) | abort_full;

invariant "committed frame is whole"
  forall s: slot_id do
    holds_frame(s) -> slot[s].content_words = WORDS & slot[s].content = slot[s].tag & slot[s].has_desc
  endforall;

invariant "core reads a held frame"
  port_state = P_RUN & core_group.open & core_group.near_clear
  -> exists s: slot_id do holds_frame(s) & slot[s].tag = port_tag endexists;

invariant "two held frames differ in order"
  holds_frame(0) & holds_frame(1) -> slot[0].seq != slot[1].seq;

liveness "a frame can still be delivered"
  port_state = P_RUN & port_got = WORDS;
