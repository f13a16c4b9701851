-- Risle-LL sequencer and replay pipeline of one link end, cycle by cycle

const
  -- 0 is the pipeline as specified, other values select a known-bad rule for the self-test
  VARIANT : 0;

  SEQ_MOD : 8;
  WINDOW : (VARIANT = 7) ? SEQ_MOD : SEQ_MOD - 1;
  WORDS : 9;

  -- Stage registers after select: buffer, merge, LCRC and output. The two
  -- LCRC stages are one here because they only add delay.
  STAGES : 4;
  RETURN_DELAY : 4;
  ROUND_TRIP : STAGES + RETURN_DELAY;
  TIMEOUT : (VARIANT = 8) ? ROUND_TRIP : ROUND_TRIP + 1;
  FAULTS : 2;
  STAMP_MAX : 1;

type
  Seq : 0..SEQ_MOD - 1;
  Serial : 0..WORDS;
  Stamp : 0..STAMP_MAX;
  -- LOSE_OUT stands for a micropacket that the far end's receive FIFO cannot take
  Fault : enum { NO_FAULT, CORRUPT_OUT, LOSE_OUT, CORRUPT_RETURN };

  -- A stage holds IDLE (data false) or a sequenced micropacket. serial is
  -- the unwrapped tseq, for checking only. stamp stands for the rseq and
  -- credit fields, which only ever move forward.
  Stage : record
    data : boolean;
    tseq : Seq;
    serial : Serial;
    stamp : Stamp;
  end;

  ReturnSlot : record
    is_error : boolean;
    corrupt : boolean;
    rseq : Seq;
  end;

  -- stamp is stored only by the variant that replays stale fields
  Entry : record
    serial : Serial;
    stamp : Stamp;
  end;

var
  -- sequencer registers
  next_seq : Seq;
  oldest : Seq;
  unacked : 0..SEQ_MOD;
  replaying : boolean;
  replay_seq : Seq;
  timer : 0..TIMEOUT;

  -- retransmit buffer, an undefined entry is free
  retransmit : array [Seq] of Entry;

  -- pipeline after the select stage
  buffer_stage : Stage;
  merge_stage : Stage;
  crc_stage : Stage;
  out_stage : Stage;

  -- far end and return path
  far_expected : Seq;
  far_error_request : boolean;
  far_error_block : boolean;
  returns : array [0..RETURN_DELAY - 1] of ReturnSlot;

  -- environment and checker state, not hardware
  words_taken : Serial;
  stamp : Stamp;
  next_serial : Serial;
  oldest_serial : Serial;
  last_selected : Serial;
  far_serial : Serial;
  far_stamp : Stamp;
  faults_used : 0..FAULTS;
  replays : 0..FAULTS + 1;

function Plus(a : Seq; b : 0..SEQ_MOD) : Seq;
begin
  return (a + b) % SEQ_MOD;
end;

function Distance(first : Seq; last : Seq) : Seq;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

procedure Idle(var s : Stage);
begin
  undefine s;
  s.data := false;
end;

startstate "reset"
begin
  next_seq := 0;
  oldest := 0;
  unacked := 0;
  replaying := false;
  undefine replay_seq;
  timer := 0;
  undefine retransmit;
  Idle(buffer_stage);
  Idle(merge_stage);
  Idle(crc_stage);
  Idle(out_stage);
  crc_stage.stamp := 0;
  out_stage.stamp := 0;
  far_expected := 0;
  far_error_request := false;
  far_error_block := false;
  for i : 0..RETURN_DELAY - 1 do
    returns[i].is_error := false;
    returns[i].corrupt := false;
    returns[i].rseq := SEQ_MOD - 1;
  end;
  words_taken := 0;
  stamp := 0;
  next_serial := 0;
  oldest_serial := 0;
  last_selected := 0;
  far_serial := 0;
  far_stamp := 0;
  faults_used := 0;
  replays := 0;
end;

ruleset word : boolean; fault : Fault; step : boolean do
  rule "link clock"
    (word -> words_taken < WORDS)
    & (fault != NO_FAULT -> faults_used < FAULTS)
    & (step -> stamp < STAMP_MAX)
  ==>
  var
    selected : Stage;
    arriving : ReturnSlot;
    acked : Seq;
    restart : boolean;
    request : boolean;
    start_unacked : 0..SEQ_MOD;
    start_oldest_serial : Serial;
  begin
    if fault != NO_FAULT then
      faults_used := faults_used + 1;
    end;
    start_unacked := unacked;
    start_oldest_serial := oldest_serial;

    -- Select stage: replay read, new word or IDLE
    cover "word waits for the replay" word & replaying;
    cover "word waits for a full window" word & !replaying & unacked = WINDOW;
    Idle(selected);
    if replaying & !(VARIANT = 6 & word & unacked < WINDOW) then
      if isundefined(retransmit[replay_seq].serial) then
        error "replay reads a retransmit entry that is free or not yet written";
      end;
      selected.data := true;
      selected.tseq := replay_seq;
      selected.serial := retransmit[replay_seq].serial;
      if VARIANT = 2 then
        selected.stamp := retransmit[replay_seq].stamp;
      end;
      if selected.serial != last_selected + 1 & selected.serial != start_oldest_serial then
        error "replay read out of order";
      end;
      replay_seq := Plus(replay_seq, 1);
      if replay_seq = next_seq then
        replaying := false;
        undefine replay_seq;
      end;
    elsif word & unacked < WINDOW then
      if !isundefined(retransmit[next_seq].serial) then
        error "new word overwrites an unacknowledged entry";
      end;
      retransmit[next_seq].serial := next_serial;
      if VARIANT = 2 then
        retransmit[next_seq].stamp := stamp;
      end;
      words_taken := words_taken + 1;
      selected.data := true;
      selected.tseq := next_seq;
      selected.serial := next_serial;
      next_seq := Plus(next_seq, 1);
      next_serial := next_serial + 1;
      unacked := unacked + 1;
    end;
    if selected.data then
      last_selected := selected.serial;
    end;

    -- Far end takes the output register
    if fault = CORRUPT_OUT then
      if !far_error_block then
        far_error_request := true;
        far_error_block := true;
      end;
    elsif fault != LOSE_OUT then
      if out_stage.stamp < far_stamp then
        error "rseq or credit field moved backwards";
      end;
      far_stamp := out_stage.stamp;
      if out_stage.data then
        if out_stage.tseq = far_expected then
          if out_stage.serial != far_serial then
            error "tseq aliases an older micropacket";
          end;
          cover "tseq wraps" far_serial >= SEQ_MOD;
          far_expected := Plus(far_expected, 1);
          far_serial := far_serial + 1;
          far_error_block := false;
        else
          cover "far end drops a duplicate or a gap" true;
          if VARIANT = 5 & !far_error_block then
            far_error_request := true;
            far_error_block := true;
          end;
        end;
      end;
    end;

    -- Return path: the oldest return micropacket arrives, the far end sends a new one
    arriving := returns[0];
    for i : 0..RETURN_DELAY - 2 do
      returns[i] := returns[i + 1];
    end;
    returns[RETURN_DELAY - 1].rseq := Plus(far_expected, SEQ_MOD - 1);
    returns[RETURN_DELAY - 1].is_error := far_error_request;
    returns[RETURN_DELAY - 1].corrupt := false;
    far_error_request := false;
    if fault = CORRUPT_RETURN then
      arriving.corrupt := true;
    end;

    -- Acknowledgment frees entries from the oldest one
    restart := false;
    request := false;
    if !arriving.corrupt then
      acked := Distance(oldest, Plus(arriving.rseq, 1));
      if acked > unacked then
        error "acknowledgment outside the unacknowledged window";
      end;
      for i : 0..SEQ_MOD - 1 do
        if i < acked then
          undefine retransmit[Plus(oldest, i)];
        end;
      end;
      cover "acknowledgment during a replay" acked > 0 & replaying;
      oldest := Plus(oldest, acked);
      oldest_serial := oldest_serial + acked;
      unacked := unacked - acked;
      restart := acked > 0;
      if arriving.is_error then
        request := true;
      end;
    end;

    -- Replay timer on the oldest unacknowledged entry
    if VARIANT = 4 then
      restart := start_unacked = 0;
    end;
    if unacked = 0 | restart then
      timer := 0;
    elsif timer + 1 >= TIMEOUT then
      cover "timer expires" true;
      timer := 0;
      request := true;
    else
      timer := timer + 1;
    end;

    -- Replay start, or restart, from the oldest unacknowledged entry
    if request & unacked > 0 then
      cover "replay restarts a replay" replaying;
      if replays <= FAULTS then
        replays := replays + 1;
      end;
      replaying := true;
      replay_seq := oldest;
      if VARIANT != 3 then
        timer := 0;
      end;
    end;

    -- An acknowledgment that passes the replay pointer moves it to the oldest entry
    if replaying & VARIANT != 1 then
      if Distance(oldest, replay_seq) >= unacked then
        cover "acknowledgment passes the replay pointer" unacked > 0;
        replay_seq := oldest;
      end;
    end;
    if replaying & unacked = 0 then
      replaying := false;
      undefine replay_seq;
    end;

    -- Pipeline advance, with the control fields merged on the way out
    out_stage := crc_stage;
    crc_stage := merge_stage;
    if VARIANT != 2 | isundefined(crc_stage.stamp) then
      crc_stage.stamp := stamp;
    end;
    merge_stage := buffer_stage;
    buffer_stage := selected;

    if step then
      stamp := stamp + 1;
    end;
  end;
end;

invariant "at most one replay for each fault"
  replays <= faults_used;

invariant "never more than the window unacknowledged"
  unacked <= SEQ_MOD - 1;

liveness "every word is acknowledged"
  oldest_serial = WORDS;
