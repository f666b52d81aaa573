const
  MBS: 4;
  WIDTH: 2;
  PICTURES: 2;
  RESETS: 1;
  -- where a picture's first record waits for the last picture to commit:
  -- 1 at the head of ingress, 2 at the port
  HOLD: 2;

type
  mb_t: 0..MBS-1;
  position_t: 0..MBS;
  picture_t: 0..PICTURES-1;
  picture_position_t: 0..PICTURES;
  set_t: 0..1;
  beat_kind_t: enum { HEADER, BLOCK };
  beat_t: record
    kind: beat_kind_t;
    picture: picture_t;
    mb: mb_t;
    slice_mb: mb_t;
  end;
  set_state_t: enum { FREE, FILLING, FULL };
  set_entry_t: record
    state: set_state_t;
    mb: mb_t;
    picture: picture_t;
    version: mb_t;
    live: boolean;
  end;
  control_t: enum { IDLE, CODING, RECODING, NOTICE_WAIT, REREQUEST_WAIT };
  decision_t: enum { NONE, COMMIT, CLOSE };

var
  -- quantizer; intra macroblocks send one block, inter ones none
  intra: array [picture_t] of array [mb_t] of boolean;
  q_picture: picture_position_t;
  q_mb: mb_t;
  q_block: boolean;
  q_slice: mb_t;
  q_last: picture_t;

  -- port register
  port_valid: boolean;
  port: beat_t;
  picture_end: boolean;

  -- ingress: set table, arrival order and drop modes
  sets: array [set_t] of set_entry_t;
  oldest: set_t;
  drop_picture: boolean;
  drop_redo: boolean;
  match_mb: mb_t;
  match_slice: mb_t;

  -- macroblock control
  control: control_t;
  current: set_t;
  slice_start: mb_t;
  next_mb: position_t;
  control_picture: picture_t;
  control_started: boolean;

  -- notice and re-request port
  redo_valid: boolean;
  redo_replay: boolean;
  redo_slice: mb_t;
  redo_mb: mb_t;
  redo_picture: picture_t;
  resend_due: boolean;

  resets: 0..RESETS;

function neighbour(m: mb_t; k: 0..3): -1..MBS-1;
var column: 0..WIDTH-1;
begin
  column := m % WIDTH;
  if k = 0 then
    if column != 0 then return m - 1; endif;
  elsif k = 1 then
    if m >= WIDTH then return m - WIDTH; endif;
  elsif k = 2 then
    if m >= WIDTH & column != WIDTH - 1 then return m - WIDTH + 1; endif;
  else
    if m >= WIDTH & column != 0 then return m - WIDTH - 1; endif;
  endif;
  return -1;
end;

function same_availability(m: mb_t; first: mb_t; other: mb_t): boolean;
var n: -1..MBS-1;
begin
  for k: 0..3 do
    n := neighbour(m, k);
    if n >= 0 & ((n >= first) != (n >= other)) then return false; endif;
  endfor;
  return true;
end;

procedure clear_set(s: set_t);
begin
  sets[s].state := FREE;
  undefine sets[s].mb;
  undefine sets[s].picture;
  undefine sets[s].version;
  sets[s].live := false;
end;

procedure start_quantizer();
begin
  q_picture := 0;
  q_mb := 0;
  q_block := false;
  q_slice := 0;
  undefine q_last;
end;

procedure clear_redo();
begin
  redo_valid := false;
  undefine redo_replay;
  undefine redo_slice;
  undefine redo_mb;
  undefine redo_picture;
end;

procedure start_block();
begin
  port_valid := false;
  undefine port;
  picture_end := false;
  for s: set_t do clear_set(s); endfor;
  oldest := 0;
  resend_due := false;
  drop_picture := true;
  drop_redo := false;
  undefine match_mb;
  undefine match_slice;
  control := IDLE;
  undefine current;
  undefine slice_start;
  undefine next_mb;
  undefine control_picture;
  control_started := false;
  clear_redo();
end;

ruleset kinds: 0..(1 << (MBS * PICTURES)) - 1 do
  startstate "macroblock kinds"
    for p: picture_t do
      for m: mb_t do
        intra[p][m] := ((kinds >> (p * MBS + m)) & 1) = 1;
      endfor;
    endfor;
    start_quantizer();
    start_block();
    resets := 0;
  end;
end;

function other(s: set_t): set_t;
begin
  return 1 - s;
end;

procedure post(replay: boolean; slice_mb: mb_t; m: mb_t);
begin
  redo_valid := true;
  redo_replay := replay;
  redo_slice := slice_mb;
  redo_mb := m;
  redo_picture := control_picture;
end;

-- the re-requested set and every set that arrived after it are dropped
procedure rerequest(slice_mb: mb_t);
begin
  post(true, slice_mb, sets[current].mb);
  drop_redo := true;
  match_mb := sets[current].mb;
  match_slice := slice_mb;
  clear_set(other(current));
  clear_set(current);
  control := IDLE;
  undefine current;
end;

procedure commit();
var m: mb_t;
begin
  m := sets[current].mb;
  assert control_started & m = next_mb "macroblock committed out of order";
  assert sets[current].picture = control_picture "macroblock of another picture";
  assert !intra[control_picture][m] | same_availability(m, slice_start, sets[current].version)
    "intra macroblock coded from the wrong version";
  assert sets[current].live "set freed before its macroblock was decided";
  clear_set(current);
  next_mb := next_mb + 1;
  control := IDLE;
  undefine current;
end;

-- ingress takes one beat from the port register
procedure ingress(beat: beat_t);
var s: set_t;
var taken: boolean;
begin
  -- last beat of a picture, dropped or not
  if !drop_picture & beat.mb = MBS - 1
     & (beat.kind = BLOCK | !intra[beat.picture][beat.mb]) then
    picture_end := true;
  endif;
  taken := false;
  if drop_picture then
    if beat.kind = HEADER & beat.mb = 0 then
      drop_picture := false;
      taken := true;
    endif;
  elsif drop_redo then
    if beat.kind = HEADER & beat.mb = match_mb & beat.slice_mb = match_slice then
      cover "resent record taken" true;
      drop_redo := false;
      undefine match_mb;
      undefine match_slice;
      taken := true;
    else
      cover "beat dropped after a re-request" true;
    endif;
  else
    taken := true;
  endif;
  if taken then
    if beat.kind = HEADER then
      if sets[oldest].state = FREE then
        s := oldest;
      else
        s := other(oldest);
      endif;
      assert sets[s].state = FREE & !sets[s].live "header written into a set in use";
      sets[s].mb := beat.mb;
      sets[s].picture := beat.picture;
      sets[s].version := beat.slice_mb;
      sets[s].live := true;
      if intra[beat.picture][beat.mb] then
        sets[s].state := FILLING;
      else
        sets[s].state := FULL;
      endif;
      if sets[other(s)].state = FREE then
        oldest := s;
      else
        oldest := other(s);
      endif;
    else
      if sets[oldest].state = FILLING then
        s := oldest;
      else
        s := other(oldest);
      endif;
      assert sets[s].state = FILLING & sets[s].mb = beat.mb "block written into a set in use";
      sets[s].state := FULL;
    endif;
  endif;
end;

-- ingress takes a beat only while a header has a free set to go to
function ingress_ready(): boolean;
begin
  if !port_valid then return false; endif;
  if drop_picture | drop_redo then return true; endif;
  if port.kind = BLOCK then return true; endif;
  if HOLD = 1 & port.mb = 0 then
    return sets[0].state = FREE & sets[1].state = FREE;
  endif;
  return sets[0].state = FREE | sets[1].state = FREE;
end;

function quantizer_beat(): beat_t;
var beat: beat_t;
begin
  if q_block then beat.kind := BLOCK; else beat.kind := HEADER; endif;
  beat.picture := q_picture;
  beat.mb := q_mb;
  beat.slice_mb := q_slice;
  return beat;
end;

procedure quantizer_advance();
begin
  if !q_block & intra[q_picture][q_mb] then
    q_block := true;
  else
    q_block := false;
    if q_mb = MBS - 1 then
      q_picture := q_picture + 1;
      q_mb := 0;
      q_slice := 0;
      if q_picture = PICTURES then
        undefine q_mb;
        undefine q_slice;
        undefine q_block;
      endif;
    else
      q_mb := q_mb + 1;
    endif;
  endif;
end;

function all_done(): boolean;
begin
  return q_picture = PICTURES & !port_valid & !redo_valid & control = IDLE
         & sets[0].state = FREE & sets[1].state = FREE;
end;

ruleset offer: boolean; take: boolean; decision: decision_t; reset: boolean do
  rule "core cycle"
    -- inputs that cannot happen are not offered
    (!offer | q_picture < PICTURES)
    & (!take | redo_valid)
    & (decision = NONE | control = CODING | control = RECODING)
    & (!reset | resets < RESETS)
    & !all_done()
  ==>
  var redo_free: boolean;
  var head: set_t;
  var m: mb_t;
  var beat: beat_t;
  var port_taken: boolean;
  var before: array [set_t] of set_entry_t;
  var oldest_before: set_t;
  var ready_held: boolean;
  begin
    if reset then
      cover "core reset with a notice or re-request pending" redo_valid;
      cover "core reset while dropping after a re-request" drop_redo;
      resets := resets + 1;
      start_block();
    else

      -- barrier at the port; q_ready comes from a register, so the barrier
      -- and the port register are judged as they stood at the start of the
      -- cycle
      ready_held := HOLD = 2 & picture_end
                    & ((!resend_due & !(control_started & next_mb = MBS)) | redo_valid);

      -- quantizer takes the notice or re-request, for the picture of the
      -- last record that it transferred
      if take then
        assert !isundefined(q_last) & q_last = redo_picture
          "notice or re-request taken for another picture";
        if redo_replay then
          q_picture := q_last;
          q_mb := redo_mb;
          q_block := false;
          q_slice := redo_slice;
          resend_due := true;
        elsif q_picture = q_last then
          q_slice := redo_slice;
        endif;
        clear_redo();
      endif;
      redo_free := !redo_valid;
      before := sets;
      oldest_before := oldest;

      -- ingress and the port register; neither unit sees what the other
      -- does in the same cycle, since no bypass is stated
      port_taken := false;
      if ingress_ready() then
        beat := port;
        port_valid := false;
        undefine port;
        port_taken := true;
        ingress(beat);
      endif;

      -- macroblock control
      switch control
      case IDLE:
        head := oldest_before;
        if before[head].state != FULL & before[other(head)].state = FULL then
          assert before[head].state = FREE "a younger set is ready before an older one";
          head := other(head);
        endif;
        if before[head].state = FULL then
          current := head;
          m := sets[head].mb;
          if m = 0 then
            assert !control_started | sets[head].picture != control_picture "picture coded twice";
            control_started := true;
            control_picture := sets[head].picture;
            slice_start := 0;
            next_mb := 0;
          endif;
          assert control_started & m = next_mb "macroblock out of order";
          if intra[sets[head].picture][m]
             & !same_availability(m, slice_start, sets[head].version) then
            cover "stale intra macroblock" true;
            if redo_free then
              rerequest(slice_start);
            else
              control := REREQUEST_WAIT;
            endif;
          else
            control := CODING;
          endif;
        endif;
      case CODING, RECODING:
        m := sets[current].mb;
        if decision = COMMIT | (decision = CLOSE & (m = slice_start | control = RECODING)) then
          commit();
        elsif decision = CLOSE then
          slice_start := m;
          if intra[sets[current].picture][m] then
            cover "close with a re-request" true;
            if redo_free then
              rerequest(m);
            else
              control := REREQUEST_WAIT;
            endif;
          else
            cover "close with a notice" true;
            if redo_free then
              post(false, m, m);
              control := RECODING;
            else
              control := NOTICE_WAIT;
            endif;
          endif;
        endif;
      case NOTICE_WAIT:
        if redo_free then
          cover "notice waited for the port" true;
          post(false, slice_start, sets[current].mb);
          control := RECODING;
        endif;
      case REREQUEST_WAIT:
        if redo_free then
          cover "re-request waited for the port" true;
          rerequest(slice_start);
        endif;
      endswitch;

      -- quantizer offers a beat, taken only into a port register that
      -- started the cycle empty. The quantizer takes a re-request before it
      -- sends a record that matches it.
      if offer & !port_valid & !port_taken & !ready_held
         & !(redo_valid & redo_replay & !q_block & q_mb = redo_mb & q_slice = redo_slice) then
        port_valid := true;
        port := quantizer_beat();
        if !q_block then
          q_last := q_picture;
          resend_due := false;
        endif;
        picture_end := false;
        quantizer_advance();
      endif;
    endif;
  end;
end;

rule "pictures done"
  all_done()
==>
begin
  start_quantizer();
  start_block();
  resets := 0;
end;

-- every live set holds a macroblock that is neither committed nor dropped
invariant "live sets hold undecided macroblocks"
  forall s: set_t do
    sets[s].live -> (sets[s].state != FREE
                     & (!control_started | sets[s].picture != control_picture | sets[s].mb >= next_mb))
  end;

invariant "the set being coded is live"
  (control = CODING | control = RECODING | control = NOTICE_WAIT | control = REREQUEST_WAIT)
  -> sets[current].live;

cover "beat held back at the end of a picture"
  picture_end & q_picture < PICTURES & control_started & next_mb < MBS;

cover "both sets full"
  sets[0].state = FULL & sets[1].state = FULL;

cover "second picture complete"
  control_started & control_picture = PICTURES - 1 & next_mb = MBS;

liveness "pictures finish"
  all_done();
