-- Capture, replay, feedback and reweight protocol of the retry combiner

const
  PASSES : 2;
  TRACKS : 2;
  BEATS : 2;
  ROUNDS : 2;

  -- decoder ends the round of a frame before it takes the last beat of the next
  DECODER_IN_ORDER : true;

  -- 0 is the design; each other value swaps in one known wrong rule
  WRONG_RULE : 0;

type
  pass_t : 0..PASSES-1;
  track_t : 0..TRACKS-1;
  beat_count_t : 0..BEATS;
  round_count_t : 0..ROUNDS;
  round_index_t : 0..ROUNDS-1;

  pass_state_t : enum { EMPTY, OPEN, COMPLETING, VALID };
  weight_t : enum { UNITY, FED, STALE };
  weight_state_t : enum { WU_IDLE, WU_WAIT, WU_APPLY };
  master_t : enum { M_IDLE, M_REQUEST, M_RELEASE };
  command_kind_t : enum { CMD_CAPTURE, CMD_CLOSE, CMD_REPLAY, CMD_AUTO_ON, CMD_AUTO_OFF };

  command_t : record
    kind : command_kind_t;
    pass : pass_t;
  end;

  -- current: the beat belongs to the replay whose counts are latched
  feedback_beat_t : record
    track : track_t;
    last : boolean;
    current : boolean;
  end;

  round_t : record
    next_track : track_t;
    current : boolean;
  end;

  -- alive: no replay start or reset has ended the round since the beat was taken
  work_t : record
    track : track_t;
    last : boolean;
    current : boolean;
    alive : boolean;
  end;

var
  -- register port, reg_clk side
  master : master_t;
  reg_req : boolean;
  reg_command : command_t;
  reg_ack_sync : boolean;
  executions : 0..2;

  -- register port, core side
  core_req_sync : boolean;
  core_ack : boolean;

  -- core
  core_reset : boolean;
  auto : boolean;

  -- store and sequencer
  pass_state : array [pass_t] of pass_state_t;
  replaying : boolean;
  replay_mask : array [pass_t] of boolean;
  beats_moved : beat_count_t;
  replay_pending : boolean;
  opened : array [pass_t] of boolean;

  -- weight unit
  weight_state : weight_state_t;
  latched_mask : array [pass_t] of boolean;
  work_busy : boolean;
  work : work_t;
  pending : array [pass_t] of array [track_t] of weight_t;
  active : array [pass_t] of array [track_t] of weight_t;

  -- decoder
  rounds : array [round_index_t] of round_t;
  round_count : round_count_t;
  fb_valid : boolean;
  fb_beat : feedback_beat_t;

  -- ghosts
  content_read : array [pass_t] of boolean;
  weights_owed : boolean;

function capture_busy() : boolean;
begin
  for p : pass_t do
    if pass_state[p] = OPEN | pass_state[p] = COMPLETING then
      return true;
    endif;
  endfor;
  return false;
end;

function fb_ready() : boolean;
begin
  return !core_reset & !work_busy;
end;

procedure clear_work();
begin
  work_busy := false;
  undefine work;
end;

procedure revert_pending();
begin
  for p : pass_t do
    for t : track_t do
      pending[p][t] := active[p][t];
    endfor;
  endfor;
end;

-- ends the round in flight, so that its last write can no longer land
procedure end_round();
begin
  if weight_state = WU_WAIT then
    revert_pending();
    weight_state := WU_IDLE;
  endif;
  if work_busy then
    if WRONG_RULE = 4 then
      work.alive := false;
    else
      clear_work();
    endif;
  endif;
end;

procedure start_replay();
var
  empty : boolean;
begin
  empty := true;
  for p : pass_t do
    if pass_state[p] = VALID then
      empty := false;
    endif;
  endfor;

  if !empty then
    assert !weights_owed "replay starts before the weights of complete feedback apply";
    end_round();
    replaying := true;
    beats_moved := 0;
    for p : pass_t do
      replay_mask[p] := pass_state[p] = VALID;
      opened[p] := false;
    endfor;
  endif;
end;

procedure open_capture(p : pass_t);
begin
  pass_state[p] := OPEN;
  opened[p] := true;
  content_read[p] := false;
  for t : track_t do
    active[p][t] := UNITY;
    pending[p][t] := UNITY;
  endfor;
end;

procedure execute(command : command_t);
begin
  assert executions = 0 "register command executed twice";
  executions := executions + 1;

  switch command.kind
  case CMD_CAPTURE:
    if !capture_busy() & !(replaying & replay_mask[command.pass] & WRONG_RULE != 3) then
      open_capture(command.pass);
    endif;

  case CMD_CLOSE:
    for p : pass_t do
      if pass_state[p] = OPEN then
        pass_state[p] := COMPLETING;
      endif;
    endfor;

  case CMD_REPLAY:
    if replaying | replay_pending then
      -- refused
    elsif weight_state = WU_APPLY & WRONG_RULE != 2 then
      replay_pending := true;
    else
      start_replay();
    endif;

  case CMD_AUTO_ON:
    auto := true;

  case CMD_AUTO_OFF:
    auto := false;
  endswitch;
end;

procedure reset_core();
begin
  core_reset := true;
  auto := false;
  for p : pass_t do
    pass_state[p] := EMPTY;
    opened[p] := false;
    latched_mask[p] := false;
    content_read[p] := false;
    undefine replay_mask[p];
    for t : track_t do
      pending[p][t] := UNITY;
      active[p][t] := UNITY;
    endfor;
  endfor;
  replaying := false;
  undefine beats_moved;
  replay_pending := false;
  weight_state := WU_IDLE;
  clear_work();
  weights_owed := false;

  -- handshake state belongs to reg_rst_n
  if WRONG_RULE = 1 then
    core_ack := false;
  endif;
end;

startstate
begin
  master := M_IDLE;
  reg_req := false;
  undefine reg_command;
  reg_ack_sync := false;
  executions := 0;
  core_req_sync := false;
  core_ack := false;

  reset_core();
  core_reset := false;

  for i : round_index_t do
    undefine rounds[i];
  endfor;
  round_count := 0;
  fb_valid := false;
  undefine fb_beat;
end;

-- firmware
ruleset kind : command_kind_t; p : pass_t do
  rule "firmware raises request"
    master = M_IDLE & !reg_ack_sync & (kind = CMD_CAPTURE | p = 0)
  ==>
  begin
    reg_command.kind := kind;
    if kind = CMD_CAPTURE then
      reg_command.pass := p;
    endif;
    reg_req := true;
    master := M_REQUEST;
  end;
end;

rule "firmware sees acknowledge"
  master = M_REQUEST & reg_ack_sync
==>
begin
  assert executions = 1 "acknowledge without exactly one execution";
  reg_req := false;
  master := M_RELEASE;
end;

rule "firmware sees release"
  master = M_RELEASE & !reg_ack_sync
==>
begin
  undefine reg_command;
  executions := 0;
  master := M_IDLE;
end;

-- synchronizers
rule "request crosses to core"
  core_req_sync != reg_req
==>
begin
  core_req_sync := reg_req;
end;

rule "acknowledge crosses to reg_clk"
  reg_ack_sync != core_ack
==>
begin
  reg_ack_sync := core_ack;
end;

-- core side of the handshake
rule "core performs access"
  !core_reset & core_req_sync & !core_ack
==>
begin
  execute(reg_command);
  core_ack := true;
end;

rule "core releases acknowledge"
  !core_reset & !core_req_sync & core_ack
==>
begin
  core_ack := false;
end;

-- capture close and completion
ruleset p : pass_t do
  rule "skew or idle limit closes capture"
    !core_reset & pass_state[p] = OPEN
  ==>
  begin
    pass_state[p] := COMPLETING;
  end;

  rule "capture completes"
    !core_reset & pass_state[p] = COMPLETING
  ==>
  begin
    pass_state[p] := VALID;
  end;
end;

-- decoder stream
rule "beat moves"
  !core_reset & replaying & beats_moved < BEATS - 1
==>
begin
  beats_moved := beats_moved + 1;
end;

rule "last beat moves"
  !core_reset & replaying & beats_moved = BEATS - 1 & round_count < ROUNDS
  & (!DECODER_IN_ORDER | (round_count = 0 & !fb_valid))
==>
begin
  -- counts latch as the replay completes
  for i : round_index_t do
    if i < round_count then
      rounds[i].current := false;
    endif;
  endfor;
  if fb_valid then
    fb_beat.current := false;
  endif;
  if work_busy then
    work.current := false;
  endif;
  for p : pass_t do
    latched_mask[p] := replay_mask[p];
    content_read[p] := replay_mask[p];
  endfor;
  replaying := false;
  undefine beats_moved;
  for p : pass_t do
    undefine replay_mask[p];
  endfor;
  weight_state := WU_WAIT;

  -- the decoder owes a round for every frame it received whole
  rounds[round_count].next_track := 0;
  rounds[round_count].current := true;
  round_count := round_count + 1;
end;

-- decoder feedback, which the core reset does not stop
rule "decoder drives feedback beat"
  !fb_valid & round_count > 0
==>
begin
  fb_valid := true;
  fb_beat.track := rounds[0].next_track;
  fb_beat.last := rounds[0].next_track = TRACKS - 1;
  fb_beat.current := rounds[0].current;
  if rounds[0].next_track = TRACKS - 1 then
    for i : round_index_t do
      if i < ROUNDS - 1 then
        rounds[i] := rounds[i + 1];
      endif;
    endfor;
    undefine rounds[ROUNDS - 1];
    round_count := round_count - 1;
  else
    rounds[0].next_track := rounds[0].next_track + 1;
  endif;
end;

rule "feedback beat taken"
  fb_valid & fb_ready()
==>
begin
  if weight_state = WU_WAIT then
    work_busy := true;
    work.track := fb_beat.track;
    work.last := fb_beat.last;
    work.current := fb_beat.current;
    work.alive := true;
  endif;
  fb_valid := false;
  undefine fb_beat;
end;

-- weight unit
rule "weight unit writes pending weights"
  work_busy
==>
begin
  for p : pass_t do
    if latched_mask[p] & !opened[p] then
      if work.current & work.alive & content_read[p] then
        pending[p][work.track] := FED;
      else
        pending[p][work.track] := STALE;
      endif;
    endif;
  endfor;
  if work.last & work.alive then
    weight_state := WU_APPLY;
    weights_owed := true;
  endif;
  clear_work();
end;

rule "weight unit commits"
  !core_reset & weight_state = WU_APPLY
==>
begin
  assert !replaying "weights change in the middle of a replay";
  for p : pass_t do
    for t : track_t do
      active[p][t] := pending[p][t];
    endfor;
  endfor;
  weight_state := WU_IDLE;
  weights_owed := false;
  if replay_pending | auto then
    replay_pending := false;
    start_replay();
  endif;
end;

-- resets
rule "core reset asserted"
  !core_reset
==>
begin
  reset_core();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- properties
invariant "replay reads only completed captures"
  replaying ->
    forall p : pass_t do replay_mask[p] -> pass_state[p] = VALID endforall;

invariant "pass opened for capture holds unity weights"
  forall p : pass_t do
    (pass_state[p] = OPEN | pass_state[p] = COMPLETING) ->
      forall t : track_t do active[p][t] = UNITY endforall
  endforall;

invariant "no stale weight pending or active"
  forall p : pass_t do
    forall t : track_t do
      pending[p][t] != STALE & active[p][t] != STALE
    endforall
  endforall;

invariant "feedback is used only against its own counts"
  work_busy -> (work.alive -> work.current);

invariant "decoder owes at most one round per frame"
  round_count <= ROUNDS;

liveness "idle is reachable"
  !core_reset & master = M_IDLE & !reg_req & !core_ack & !replaying & !replay_pending
  & weight_state = WU_IDLE & !work_busy & !capture_busy() & round_count = 0 & !fb_valid;

-- collisions the run must reach
cover "replay while a capture is open"
  replaying & capture_busy();

cover "capture opens while a feedback beat is worked on"
  work_busy & exists p : pass_t do latched_mask[p] & opened[p] & pass_state[p] = OPEN endexists;

cover "feedback beat dropped during the next replay"
  replaying & fb_valid & fb_ready();

cover "feedback beat held by a core reset"
  core_reset & fb_valid;

cover "commanded replay held while the weights apply"
  replay_pending & weight_state = WU_APPLY;

cover "request pending across a core reset"
  core_reset & core_req_sync & !core_ack;

cover "acknowledged request across a core reset"
  core_reset & core_ack & reg_req;
