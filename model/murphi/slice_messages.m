const
  MBS: 4;
  WIDTH: 2;
  PICTURES: 2;
  QUEUE: 4;
  RESETS: 1;
  -- where a picture's first record waits for the last picture to commit:
  -- 1 at the head of the block's queue, 2 at the port
  HOLD: 2;

type
  mb_t: 0..MBS-1;
  position_t: 0..MBS;
  picture_t: 0..PICTURES-1;
  picture_position_t: 0..PICTURES;
  queue_t: 0..QUEUE;
  beat_kind_t: enum { HEADER, BLOCK };
  beat_t: record
    kind: beat_kind_t;
    picture: picture_t;
    mb: mb_t;
    slice_mb: mb_t;
  end;
  mode_t: enum { RUN, DROP_PICTURE, DROP_REDO };

var
  -- quantizer
  intra: array [picture_t] of array [mb_t] of boolean;
  q_picture: picture_position_t;
  q_mb: mb_t;
  q_block: boolean;
  q_slice: mb_t;
  q_sent: array [picture_t] of position_t;
  q_last: picture_t;

  -- beats accepted by the block and not yet taken by control
  queue: array [queue_t] of beat_t;
  queue_length: queue_t;

  -- macroblock control and packer
  mode: mode_t;
  b_picture: picture_t;
  b_next: position_t;
  b_slice: mb_t;
  b_header: boolean;
  b_complete: boolean;
  b_version: mb_t;
  b_record_picture: picture_t;
  match_mb: mb_t;
  match_slice: mb_t;

  -- notice and re-request port
  redo_valid: boolean;
  redo_replay: boolean;
  redo_slice: mb_t;
  redo_mb: mb_t;
  redo_picture: picture_t;

  -- packet DMA
  out_picture: picture_t;
  out_next: position_t;
  out_started: boolean;

  resets: 0..RESETS;

-- neighbour k of macroblock m (A, B, C, D of clause 6.4.11), or -1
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

-- the availability of every neighbour is the same under both slice starts
function same_availability(m: mb_t; first: mb_t; other: mb_t): boolean;
var n: -1..MBS-1;
begin
  for k: 0..3 do
    n := neighbour(m, k);
    if n >= 0 & ((n >= first) != (n >= other)) then return false; endif;
  endfor;
  return true;
end;

procedure push(kind: beat_kind_t; picture: picture_t; mb: mb_t; slice_mb: mb_t);
begin
  queue[queue_length].kind := kind;
  queue[queue_length].picture := picture;
  queue[queue_length].mb := mb;
  queue[queue_length].slice_mb := slice_mb;
  queue_length := queue_length + 1;
end;

procedure pop();
begin
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue_length := queue_length - 1;
end;

-- beats accepted after the re-requested macroblock are dropped
procedure flush();
begin
  undefine queue;
  queue_length := 0;
end;

procedure post(replay: boolean; slice_mb: mb_t; mb: mb_t);
begin
  assert !redo_valid "a second notice overtakes the first";
  redo_valid := true;
  redo_replay := replay;
  redo_slice := slice_mb;
  redo_mb := mb;
  redo_picture := b_picture;
end;

procedure idle_control();
begin
  b_header := false;
  b_complete := false;
  undefine b_version;
  undefine b_record_picture;
end;

procedure commit(m: mb_t);
begin
  assert out_started & out_picture = b_picture & out_next = m "macroblock out of order";
  assert b_record_picture = b_picture "macroblock of another picture";
  assert !intra[b_picture][m] | same_availability(m, b_slice, b_version)
    "intra macroblock coded from the wrong version";
  out_next := out_next + 1;
  b_next := b_next + 1;
  idle_control();
end;

procedure start_quantizer();
begin
  q_picture := 0;
  q_mb := 0;
  q_block := false;
  q_slice := 0;
  for p: picture_t do q_sent[p] := 0; endfor;
  undefine q_last;
end;

procedure start_block();
begin
  flush();
  mode := DROP_PICTURE;
  undefine b_picture;
  undefine b_next;
  undefine b_slice;
  undefine match_mb;
  undefine match_slice;
  idle_control();
  redo_valid := false;
  undefine redo_replay;
  undefine redo_slice;
  undefine redo_mb;
  undefine redo_picture;
  out_started := false;
  undefine out_picture;
  undefine out_next;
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

-- quantizer

rule "quantizer sends a beat"
  q_picture < PICTURES & queue_length < QUEUE
  -- the quantizer takes a pending re-request before it sends a record
  -- that matches it
  & !(redo_valid & redo_replay & !q_block & q_mb = redo_mb & q_slice = redo_slice)
  -- barrier at the port: a picture's first record is not transferred while
  -- a macroblock of the last picture is undecided or a transfer waits on
  -- the q_redo_ port
  & (HOLD != 2 | q_block | q_mb != 0
     | (!redo_valid & (mode = DROP_PICTURE | (mode = RUN & b_next = MBS))))
==>
begin
  if !q_block then
    push(HEADER, q_picture, q_mb, q_slice);
    q_last := q_picture;
    if q_sent[q_picture] <= q_mb then q_sent[q_picture] := q_mb + 1; endif;
    q_block := true;
  else
    push(BLOCK, q_picture, q_mb, q_slice);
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

-- the quantizer ties a transfer to the picture of the last record that it
-- transferred
rule "quantizer takes a notice or re-request"
  redo_valid
==>
begin
  assert q_sent[q_last] > redo_mb "re-request of a macroblock never sent";
  assert q_last = redo_picture "notice or re-request taken for another picture";
  if redo_replay then
    q_picture := q_last;
    q_mb := redo_mb;
    q_block := false;
    q_slice := redo_slice;
  elsif q_picture = q_last then
    q_slice := redo_slice;
  else
    cover "notice taken after the last record of its picture" true;
  endif;
  redo_valid := false;
  undefine redo_replay;
  undefine redo_slice;
  undefine redo_mb;
  undefine redo_picture;
end;

-- block

rule "block takes a beat"
  queue_length > 0 & !b_complete
  -- a picture's first record waits at the head while a macroblock of the
  -- last picture is undecided
  & (HOLD != 1 | mode != RUN | queue[0].kind != HEADER | queue[0].mb != 0 | b_next = MBS)
==>
var beat: beat_t;
begin
  beat := queue[0];
  pop();
  switch mode
  case DROP_PICTURE:
    if beat.kind = HEADER & beat.mb = 0 then
      mode := RUN;
      b_picture := beat.picture;
      b_next := 0;
      b_slice := 0;
      out_started := true;
      out_picture := beat.picture;
      out_next := 0;
      b_header := true;
      b_version := beat.slice_mb;
      b_record_picture := beat.picture;
    endif;
  case DROP_REDO:
    cover "beat dropped after a re-request" true;
    if beat.kind = HEADER & beat.mb = match_mb & beat.slice_mb = match_slice then
      cover "resent record taken" true;
      mode := RUN;
      undefine match_mb;
      undefine match_slice;
      b_header := true;
      b_version := beat.slice_mb;
      b_record_picture := beat.picture;
    endif;
  case RUN:
    if !b_header then
      assert beat.kind = HEADER "block beat where a header record is due";
      if b_next = MBS then
        -- next picture
        assert beat.mb = 0 "record inside a picture where a picture start is due";
        assert beat.picture != b_picture "picture sent twice";
        b_picture := beat.picture;
        b_next := 0;
        b_slice := 0;
        out_picture := beat.picture;
        out_next := 0;
      else
        assert beat.mb = b_next "record out of order";
      endif;
      b_header := true;
      b_version := beat.slice_mb;
      b_record_picture := beat.picture;
    else
      assert beat.kind = BLOCK "header record where a block is due";
      b_complete := true;
    endif;
  endswitch;
end;

procedure rerequest(slice_mb: mb_t; m: mb_t);
begin
  post(true, slice_mb, m);
  mode := DROP_REDO;
  match_mb := m;
  match_slice := slice_mb;
  flush();
  idle_control();
end;

-- an intra macroblock whose recorded slice start changes a neighbour's
-- availability is re-requested, not coded
rule "control re-requests a stale intra macroblock"
  b_complete & intra[b_record_picture][b_next]
  & !same_availability(b_next, b_slice, b_version) & !redo_valid
==>
begin
  cover "stale intra macroblock re-requested" true;
  rerequest(b_slice, b_next);
end;

ruleset close: boolean do
  rule "packer decides"
    b_complete & (!intra[b_record_picture][b_next] | same_availability(b_next, b_slice, b_version))
    -- the first macroblock of a slice always commits
    & (!close | b_next != b_slice)
    -- a close waits while the port holds the last notice
    & (!close | !redo_valid)
  ==>
  var m: mb_t;
  begin
    m := b_next;
    if !close then
      commit(m);
    else
      b_slice := m;
      if intra[b_record_picture][m] then
        cover "close with a re-request" true;
        rerequest(m, m);
      else
        cover "close with a notice" true;
        -- an inter macroblock is coded again as the first of the new slice
        post(false, m, m);
        commit(m);
      endif;
    endif;
  end;
end;

rule "core reset"
  resets < RESETS
==>
begin
  cover "core reset with a notice or re-request pending" redo_valid;
  cover "core reset while dropping after a re-request" mode = DROP_REDO;
  resets := resets + 1;
  start_block();
end;

-- everything sent and coded: start again, so that the end is no deadlock
rule "pictures done"
  q_picture = PICTURES & queue_length = 0 & !redo_valid & !b_header
  & (mode = DROP_PICTURE | (mode = RUN & b_next = MBS))
==>
begin
  start_quantizer();
  start_block();
  resets := 0;
end;

cover "picture start held back"
  q_picture < PICTURES & !q_block & q_mb = 0 & mode = RUN & b_next < MBS;

cover "second picture complete"
  out_started & out_picture = PICTURES - 1 & out_next = MBS;

liveness "pictures finish"
  q_picture = PICTURES & queue_length = 0 & !redo_valid;
