type
  end_id: 0..1;
  epoch_t: 0..1;
  stage_t: enum { EMPTY, AT_SOURCE, AT_DESTINATION };

  -- one end of a crossing group and the logic behind it
  end_t: record
    domain_reset: boolean;     -- this domain's own reset, held
    group_reset: boolean;      -- grp_rst_n low as this end sees it
    up: boolean;
    peer_up: boolean;          -- sync_bit of the other end's up
    busy: boolean;             -- frame in flight with the other side
    busy_epoch: epoch_t;
  end;

  -- a transfer from end e to the other end
  transfer_t: record
    stage: stage_t;
    epoch: epoch_t;
  end;

var
  side: array [end_id] of end_t;
  transfer: array [end_id] of transfer_t;
  epoch: epoch_t;              -- advances with every domain reset
  quiet: boolean;
  both_open: boolean;

function open_at(e: end_id): boolean;
begin
  return !side[e].group_reset & side[e].up & side[e].peer_up;
end;

procedure group_down();
begin
  for e: end_id do
    side[e].group_reset := true;
    side[e].up := false;
    side[e].peer_up := false;
    transfer[e].stage := EMPTY;
    undefine transfer[e].epoch;
  endfor;
end;

procedure note_open();
begin
  both_open := open_at(0) & open_at(1);
end;

startstate "power on"
begin
  for e: end_id do
    side[e].domain_reset := true;
    side[e].busy := false;
    undefine side[e].busy_epoch;
    transfer[e].stage := EMPTY;
  endfor;
  group_down();
  epoch := 0;
  quiet := false;
  both_open := false;
end;

ruleset e: end_id do

  -- RESETS
  rule "domain reset asserted"
    !quiet
  ==>
  begin
    side[e].domain_reset := true;
    side[e].busy := false;
    undefine side[e].busy_epoch;
    epoch := (epoch + 1) % 2;
    group_down();
    note_open();
  end;

  rule "domain reset released"
    side[e].domain_reset
  ==>
  begin
    side[e].domain_reset := false;
    note_open();
  end;

  -- reset_sync holds grp_rst_n low for two cycles of this end's clock, and the
  -- logic behind the end aborts in one, so release waits for the abort.
  rule "group reset released"
    side[e].group_reset & !side[0].domain_reset & !side[1].domain_reset & !side[e].busy
  ==>
  begin
    side[e].group_reset := false;
    note_open();
  end;

  -- LOGIC BEHIND THE END
  rule "abort on group reset"
    side[e].group_reset & side[e].busy
  ==>
  begin
    side[e].busy := false;
    undefine side[e].busy_epoch;
    note_open();
  end;

  rule "up set"
    !side[e].group_reset & !side[e].up
  ==>
  begin
    side[e].up := true;
    note_open();
  end;

  rule "peer up synchronized"
    !side[e].group_reset & side[e].peer_up != side[1 - e].up
  ==>
  begin
    side[e].peer_up := side[1 - e].up;
    note_open();
  end;

  rule "start a frame"
    open_at(e) & !side[e].busy & transfer[e].stage = EMPTY
  ==>
  begin
    side[e].busy := true;
    side[e].busy_epoch := epoch;
    transfer[e].stage := AT_SOURCE;
    transfer[e].epoch := epoch;
    note_open();
  end;

  rule "transfer crosses"
    transfer[e].stage = AT_SOURCE
  ==>
  begin
    assert !side[1 - e].group_reset "transfer into an end in reset";
    transfer[e].stage := AT_DESTINATION;
    note_open();
  end;

  rule "transfer taken"
    transfer[e].stage = AT_DESTINATION
  ==>
  begin
    assert transfer[e].epoch = epoch "message from before a reset";
    side[1 - e].busy := true;
    side[1 - e].busy_epoch := epoch;
    transfer[e].stage := EMPTY;
    undefine transfer[e].epoch;
    note_open();
  end;

  rule "frame ends"
    side[e].busy & transfer[e].stage = EMPTY & transfer[1 - e].stage = EMPTY
  ==>
  begin
    side[e].busy := false;
    undefine side[e].busy_epoch;
    note_open();
  end;

endruleset;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
  note_open();
end;

-- PROPERTIES
invariant "open end holds no frame from before a reset"
  forall e: end_id do
    open_at(e) & side[e].busy -> side[e].busy_epoch = epoch
  endforall;

liveness "the group reopens"
  both_open;
