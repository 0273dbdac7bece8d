-- Weight unit pipeline, one rule firing per clk edge

const
  PASSES : 2;
  TRACKS : 2;

  -- a replay lasts far longer than the pipeline; this many edges is enough to drain it
  MIN_REPLAY : 6;

  -- 0 is the design; each other value swaps in one known wrong rule
  WRONG_RULE : 0;

type
  pass_t : 0..PASSES-1;
  track_t : 0..TRACKS-1;
  age_t : 0..MIN_REPLAY;
  feedback_input_t : 0..2 * TRACKS;
  command_input_t : 0..PASSES + 1;

  -- one count read and weight write, for one track and pass
  job_t : record
    valid : boolean;
    track : track_t;
    pass : pass_t;
  end;

  capture_t : record
    valid : boolean;
    pass : pass_t;
  end;

var
  auto : boolean;

  -- sequencer
  capturing : boolean;
  open_pass : pass_t;
  replaying : boolean;
  replay_age : age_t;
  replay_mask : array [pass_t] of boolean;
  replay_pending : boolean;
  opened : array [pass_t] of boolean;
  sequencer_capture : capture_t;
  sequencer_replay : boolean;

  -- weight unit
  fb_wait : boolean;
  weights_busy : boolean;
  latched_mask : array [pass_t] of boolean;
  beat_valid : boolean;
  beat_track : track_t;
  next_pass : pass_t;
  unit_select : job_t;
  unit_write : job_t;
  unit_commit : boolean;
  unit_revert : boolean;

  -- control stations and slice
  station_select : job_t;
  slice_count : job_t;
  station_count : job_t;
  station_write : job_t;
  station_commit : boolean;
  station_revert : boolean;
  station_capture : capture_t;
  station_replay : boolean;

  -- ghosts at the slice pins
  captured_since_replay : array [pass_t] of boolean;
  round_closed : boolean;
  weights_owed : boolean;

procedure clear_job(var job : job_t);
begin
  job.valid := false;
  undefine job.track;
  undefine job.pass;
end;

procedure clear_capture(var capture : capture_t);
begin
  capture.valid := false;
  undefine capture.pass;
end;

function pipe_empty() : boolean;
begin
  return !beat_valid & !unit_select.valid & !station_select.valid
    & !slice_count.valid & !station_count.valid;
end;

ruleset automatic : boolean do
  startstate
  begin
    auto := automatic;

    capturing := false;
    undefine open_pass;
    replaying := false;
    undefine replay_age;
    replay_pending := false;
    for p : pass_t do
      undefine replay_mask[p];
      opened[p] := false;
      latched_mask[p] := true;
      captured_since_replay[p] := false;
    endfor;
    clear_capture(sequencer_capture);
    sequencer_replay := false;

    -- a replay of both passes has just completed
    fb_wait := true;
    weights_busy := false;
    beat_valid := false;
    undefine beat_track;
    undefine next_pass;
    clear_job(unit_select);
    clear_job(unit_write);
    unit_commit := false;
    unit_revert := false;

    clear_job(station_select);
    clear_job(slice_count);
    clear_job(station_count);
    clear_job(station_write);
    station_commit := false;
    station_revert := false;
    clear_capture(station_capture);
    station_replay := false;

    round_closed := false;
    weights_owed := false;
  end;
end;

ruleset feedback : feedback_input_t; command : command_input_t;
        replay_done : boolean; capture_done : boolean do
  rule "clk edge"
    (replay_done -> replaying & replay_age = MIN_REPLAY)
    & (capture_done -> capturing)
    & (feedback > 0 -> !beat_valid)
  ==>
  var
    commit_now : boolean;
    start : boolean;
    capture_pass : pass_t;
  begin
    -- slice pins, capture first because it wins over a write in the same cycle
    if station_capture.valid then
      captured_since_replay[station_capture.pass] := true;
    endif;

    if station_write.valid then
      if station_capture.valid & station_capture.pass = station_write.pass & WRONG_RULE != 4 then
      else
        assert !captured_since_replay[station_write.pass]
          "stale weight written into a pass opened for capture";
        assert !round_closed "weight written after commit or revert";
      endif;
    endif;

    if station_commit then
      assert !station_write.valid & pipe_empty() & !unit_write.valid
        "commit before the last weight write";
      round_closed := true;
      weights_owed := false;
    endif;

    if station_revert then
      round_closed := true;
    endif;

    if station_replay then
      assert !weights_owed "replay starts before the new weights apply";
      for p : pass_t do
        captured_since_replay[p] := false;
      endfor;
    endif;

    -- control stations
    station_write := unit_write;
    station_count := slice_count;
    slice_count := station_select;
    station_select := unit_select;
    station_commit := unit_commit;
    station_revert := unit_revert;
    station_capture := sequencer_capture;
    station_replay := sequencer_replay;

    -- weight unit, write stage
    -- Check the pass again here, because a capture can open after the count read was issued.
    if station_count.valid
       & (fb_wait | weights_busy | WRONG_RULE = 3)
       & (!opened[station_count.pass] | WRONG_RULE = 1) then
      unit_write := station_count;
    else
      clear_job(unit_write);
    endif;

    -- commit once the last count read has reached the write stage
    if WRONG_RULE = 2 then
      commit_now := weights_busy & !beat_valid;
    else
      commit_now := weights_busy & !beat_valid & !unit_select.valid & !station_select.valid
        & !slice_count.valid & !station_count.valid;
    endif;
    unit_commit := commit_now;
    if commit_now then
      weights_busy := false;
    endif;

    -- weight unit, issue stage
    if beat_valid & latched_mask[next_pass] & !opened[next_pass] then
      unit_select.valid := true;
      unit_select.track := beat_track;
      unit_select.pass := next_pass;
    else
      clear_job(unit_select);
    endif;
    if beat_valid then
      if next_pass = PASSES - 1 then
        beat_valid := false;
        undefine beat_track;
        undefine next_pass;
      else
        next_pass := next_pass + 1;
      endif;
    endif;

    -- feedback beat
    if feedback > 0 & fb_wait then
      beat_valid := true;
      beat_track := (feedback - 1) % TRACKS;
      next_pass := 0;
      if feedback > TRACKS then
        fb_wait := false;
        weights_busy := true;
        weights_owed := true;
      endif;
    endif;

    -- replay completion
    if replay_done then
      replaying := false;
      undefine replay_age;
      for p : pass_t do
        latched_mask[p] := replay_mask[p];
        undefine replay_mask[p];
      endfor;
      fb_wait := true;
      round_closed := false;
    elsif replaying & replay_age < MIN_REPLAY then
      replay_age := replay_age + 1;
    endif;

    -- commands
    clear_capture(sequencer_capture);
    sequencer_replay := false;
    unit_revert := false;

    if command >= 1 & command <= PASSES then
      capture_pass := command - 1;
      if !capturing & !(replaying & replay_mask[capture_pass]) then
        capturing := true;
        open_pass := capture_pass;
        opened[capture_pass] := true;
        sequencer_capture.valid := true;
        sequencer_capture.pass := capture_pass;
      endif;
    endif;

    start := false;
    if commit_now & (replay_pending | auto) then
      start := true;
      replay_pending := false;
    elsif command = PASSES + 1 & !replaying & !replay_pending & !replay_done then
      if weights_busy then
        replay_pending := true;
      else
        start := true;
      endif;
    endif;

    -- the new capture is left out of the replay
    if start then
      if fb_wait then
        fb_wait := false;
        unit_revert := true;
        beat_valid := false;
        undefine beat_track;
        undefine next_pass;
      endif;
      replaying := true;
      replay_age := 0;
      for p : pass_t do
        replay_mask[p] := !(capturing & open_pass = p);
        opened[p] := false;
      endfor;
      sequencer_replay := true;
    endif;

    if capture_done then
      capturing := false;
      undefine open_pass;
    endif;
  end;
end;

liveness "weight unit returns to idle"
  pipe_empty() & !unit_write.valid & !station_write.valid & !weights_busy & !replay_pending
  & !station_commit & !station_replay;

-- collisions the run must reach
cover "capture opens while a count read of its pass is in flight"
  station_count.valid & opened[station_count.pass] & (fb_wait | weights_busy);

cover "capture and weight write reach the slice in one cycle"
  station_capture.valid & station_write.valid & station_capture.pass = station_write.pass;

cover "revert while count reads are in flight"
  station_revert & (slice_count.valid | station_count.valid | unit_write.valid);

cover "replay held until the commit"
  replay_pending & weights_busy & unit_write.valid;

cover "commit and replay reach the slice in one cycle"
  station_commit & station_replay;
