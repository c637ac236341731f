-- =============================================================================
-- lane_search.m
-- Receive lane search, read side, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  RULES      : 1;
  SPACING    : 8;
  GAP        : 12;
  COPIES     : 0;
  RECOVERY   : false;
  COPY_WAIT  : 1;
  MAX_SKEW   : 4;
  HISTORY    : 11;
  FILL_LIMIT : 12;
  CRC_DELAY  : 11;
  REF_LIMIT  : MAX_SKEW + 4;

  RELEASED   : 0;
  REVISED    : 1;

type
  Lane   : 0..3;
  Other  : 1..3;
  Count  : 0..7;
  Skew   : 0..MAX_SKEW;
  Fill   : 0..16;
  Offset : 0..15;
  Place  : 0..HISTORY-1;
  Age    : -1..2*HISTORY;

  Kind   : enum { DATA, IDLE, COPY };
  Mode   : enum { HOLD, SEARCH, ALIGNED };

  -- A copy is the lane 2 word of beat 0 (sequence low byte 0xBC and an
  -- acknowledge of 0x80 to 0xB8). Its count is kept relative to the frame's
  -- own count, as every count in the model is.
  Frame : record
    kind      : Kind;
    copy      : Count;
    reference : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- Frame 0 is the newest frame, and beat is its newest beat visible on a lane
-- of skew 0. A fill is the number of visible words that a lane has not read.
-- Counts are relative to the count of frame 0, so that a state does not
-- repeat itself for each of the eight frame counts.
var
  frames        : array [Place] of Frame;
  beat          : 0..1;
  interval      : 0..GAP-1;
  in_gap        : boolean;
  gap_done      : boolean;
  skew          : array [Lane] of Skew;

  mode          : Mode;
  request       : boolean;
  fill          : array [Lane] of Fill;
  fill_late     : array [Lane] of Fill;
  fill_reg      : array [Lane] of Fill;
  stopped       : array [Lane] of boolean;
  stopped_late  : array [Lane] of boolean;
  striding      : array [Lane] of boolean;
  behind_late   : array [Lane] of boolean;
  jump_late     : array [Lane] of boolean;
  jump_later    : array [Lane] of boolean;
  marker_count  : array [Lane] of Count;
  spread_ok     : boolean;
  last_held     : boolean;
  last_armed    : boolean;
  last          : array [Other] of Offset;
  earlier_held  : boolean;
  earlier_armed : boolean;
  earlier       : array [Other] of Offset;
  hit           : boolean;
  same_last     : boolean;
  same_earlier  : boolean;

  good          : boolean;
  crc_wait      : 0..CRC_DELAY+1;
  idles_since   : 0..2;
  ref_pending   : 0..COPY_WAIT+1;
  copies_left   : 0..COPIES;

-- -----------------------------------------------------------------------------
-- Word stream
-- -----------------------------------------------------------------------------

function age_of(k : Place; b : 0..1) : Age;
begin
  return 2 * k - b + beat;
end;

function frame_at(a : Age) : Place;
begin
  return (a + 1 - beat) / 2;
end;

function beat_at(a : Age) : 0..1;
begin
  return 1 - (a + 1 - beat) % 2;
end;

-- Lane 0 carries its marker in beat 0, the other lanes in beat 1
function marker_beat(l : Lane) : 0..1;
begin
  if l = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function is_marker(l : Lane; a : Age) : boolean;
var k : Place;
begin
  k := frame_at(a);
  switch frames[k].kind
  case IDLE:
    return beat_at(a) = marker_beat(l);
  case COPY:
    return l = 2 & beat_at(a) = 0;
  else
    return false;
  endswitch;
end;

function word_count(a : Age) : Count;
var k : Place;
begin
  k := frame_at(a);
  if frames[k].kind = COPY then
    return (16 - k % 8 + frames[k].copy) % 8;
  else
    return (8 - k % 8) % 8;
  endif;
end;

-- Word at the read pointer
function word_age(l : Lane) : Age;
begin
  return skew[l] + fill[l] - 1;
end;

-- Marker on which a stopped lane stands. Lane 0 has already read past it.
function stop_age(l : Lane) : Age;
begin
  if l = 0 then
    return skew[l] + fill[l];
  else
    return skew[l] + fill[l] - 1;
  endif;
end;

function ahead(b : Count; a : Count) : Count;
begin
  return (b + 8 - a) % 8;
end;

-- Read pointer of lane o less that of lane l, one cycle old. Every lane is
-- written on the same edge, so the difference of two fills is exact.
function lead(l : Lane; o : Lane) : -16..16;
begin
  return fill_late[l] - fill_late[o];
end;

function offset(o : Other) : Offset;
begin
  return (16 + fill[0] - fill[o]) % 16;
end;

-- -----------------------------------------------------------------------------
-- Reference frame
-- -----------------------------------------------------------------------------

-- A new search must align no later than on the oldest IDLE whose markers all
-- lie at or after the pointers that it starts from, which are the newest
-- visible words (interface specification, section 4.3).
procedure choose_reference();
var whole : boolean;
begin
  ref_pending := 1;
  for k : Place do
    frames[k].reference := false;
  endfor;
  for k : Place do
    if frames[k].kind = IDLE then
      whole := true;
      for l : Lane do
        if age_of(k, marker_beat(l)) > skew[l] then
          whole := false;
        endif;
      endfor;
      if whole then
        ref_pending := 0;
        for j : Place do
          frames[j].reference := (j = k);
        endfor;
      endif;
    endif;
  endfor;
end;

procedure clear_reference();
begin
  ref_pending := 0;
  for k : Place do
    frames[k].reference := false;
  endfor;
end;

-- A lane that stops on a copy may lose the next COPY_WAIT IDLEs, so the
-- search is then held to the IDLE after those.
procedure note_stop(l : Lane);
begin
  if frames[frame_at(word_age(l))].kind = COPY then
    clear_reference();
    ref_pending := COPY_WAIT + 1;
  endif;
end;

function reference_age() : Age;
begin
  for k : Place do
    if frames[k].reference then
      return age_of(k, 1);
    endif;
  endfor;
  return -1;
end;

-- -----------------------------------------------------------------------------
-- Read side
-- -----------------------------------------------------------------------------

-- A jump loads the write pointer one cycle late, so the lane then points at
-- its newest visible word.
procedure jump(l : Lane);
begin
  fill[l] := 1;
  stopped[l] := false;
  stopped_late[l] := false;
  striding[l] := false;
  undefine marker_count[l];
end;

procedure clear_memory();
begin
  last_held := false;
  last_armed := false;
  undefine last;
  earlier_held := false;
  earlier_armed := false;
  undefine earlier;
  hit := false;
  same_last := false;
  same_earlier := false;
end;

-- Aligned lanes read at the writer's pace with fills of a few words, spread
-- within the skew. Those fills reach the next search only through registers
-- that the two cycles after a jump mask, so they are set alike to keep the
-- aligned states few.
procedure settle_aligned();
begin
  for l : Lane do
    fill[l] := 2;
    fill_late[l] := 2;
    fill_reg[l] := 2;
    stopped[l] := false;
    stopped_late[l] := false;
    striding[l] := false;
    behind_late[l] := false;
    jump_late[l] := false;
    jump_later[l] := false;
    undefine marker_count[l];
  endfor;
  spread_ok := true;
  clear_memory();
end;

function at_offsets(var entry : array [Other] of Offset) : boolean;
begin
  for o : Other do
    if offset(o) != entry[o] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure check_alignment();
var k : Place;
var first : Place;
var on_copy : boolean;
begin
  on_copy := false;
  first := frame_at(stop_age(0));
  for l : Lane do
    k := frame_at(stop_age(l));
    if frames[k].kind = COPY then
      on_copy := true;
    else
      assert frames[k].kind = IDLE "lane stopped on a word that is no marker";
      assert k = first "aligned on markers of different frames";
    endif;
  endfor;
  if on_copy then
    assert RECOVERY "aligned on a marker copy";
    if last_held then
      assert !at_offsets(last) "aligned again on the offsets that failed";
    endif;
  endif;
  good := !on_copy;
end;

procedure lane_view(var vis_one : array [Lane] of boolean;
                    var vis_two : array [Lane] of boolean;
                    var marker  : array [Lane] of boolean;
                    var count   : array [Lane] of Count);
begin
  for l : Lane do
    vis_one[l] := fill[l] >= 1;
    vis_two[l] := fill[l] >= 2;
    marker[l] := vis_one[l] & is_marker(l, word_age(l));
    if marker[l] then
      count[l] := word_count(word_age(l));
    else
      undefine count[l];
    endif;
  endfor;
end;

procedure start_search();
begin
  if mode != SEARCH then
    choose_reference();
  endif;
  mode := SEARCH;
  idles_since := 0;
  for l : Lane do
    jump(l);
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Released rules
-- -----------------------------------------------------------------------------

procedure step_released();
var vis_one    : array [Lane] of boolean;
var vis_two    : array [Lane] of boolean;
var marker     : array [Lane] of boolean;
var count      : array [Lane] of Count;
var stop_now   : array [Lane] of boolean;
var pass_now   : array [Lane] of boolean;
var resume     : array [Lane] of boolean;
var older      : boolean;
var stale      : boolean;
var all_stop   : boolean;
var equal      : boolean;
var lost       : boolean;
var misaligned : boolean;
var restart    : boolean;
var aligning   : boolean;
var wide       : boolean;
var a          : Count;
begin
  lane_view(vis_one, vis_two, marker, count);

  all_stop := true;
  equal := true;
  for l : Lane do
    all_stop := all_stop & stopped[l];
  endfor;
  if all_stop then
    for l : Lane do
      equal := equal & marker_count[l] = marker_count[0];
    endfor;
  endif;

  -- Marker age, counts 1 to 4 ahead taken as newer
  for l : Lane do
    older := false;
    stale := false;
    for o : Lane do
      if o != l & stopped[o] then
        if stopped[l] then
          a := ahead(marker_count[o], marker_count[l]);
          older := older | (a >= 1 & a <= 4);
        endif;
        if marker[l] then
          a := ahead(marker_count[o], count[l]);
          stale := stale | (a >= 1 & a <= 4);
        endif;
      endif;
    endfor;
    stop_now[l] := !stopped[l] & vis_one[l] & marker[l] & !stale & (l != 0 | vis_two[l]);
    pass_now[l] := !stopped[l] & vis_one[l] & (!marker[l] | stale);
    resume[l] := stopped[l] & older;
  endfor;

  -- Search control
  lost := false;
  if mode != HOLD then
    for l : Lane do
      lost := lost | (fill_reg[l] > FILL_LIMIT & !jump_late[l] & !jump_later[l]);
    endfor;
  endif;
  misaligned := mode = SEARCH & all_stop & equal & !spread_ok;
  restart := mode = HOLD | request | lost | misaligned;
  aligning := !restart & mode = SEARCH & all_stop & equal & spread_ok;

  wide := false;
  for i : Lane do
    for j : Lane do
      wide := wide | fill_reg[i] > fill_reg[j] + 8;
    endfor;
  endfor;

  -- Registers
  spread_ok := !wide;
  fill_reg := fill_late;
  fill_late := fill;
  jump_later := jump_late;
  for l : Lane do
    jump_late[l] := restart;
  endfor;
  request := false;

  if restart then
    start_search();
  elsif aligning then
    check_alignment();
    mode := ALIGNED;
  elsif mode = SEARCH then
    for l : Lane do
      if stop_now[l] then
        stopped[l] := true;
        marker_count[l] := count[l];
        note_stop(l);
      endif;
      if resume[l] then
        stopped[l] := false;
        undefine marker_count[l];
      endif;
      if pass_now[l] | (stop_now[l] & l = 0) | (resume[l] & l != 0) then
        fill[l] := fill[l] - 1;
      endif;
    endfor;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Revised rules
-- -----------------------------------------------------------------------------

procedure step_revised();
var vis_one     : array [Lane] of boolean;
var vis_two     : array [Lane] of boolean;
var marker      : array [Lane] of boolean;
var count       : array [Lane] of Count;
var settled     : array [Lane] of boolean;
var earliest    : array [Lane] of boolean;
var older       : array [Lane] of boolean;
var left_behind : array [Lane] of boolean;
var stop_now    : boolean;
var pass_now    : boolean;
var resume      : boolean;
var freed       : boolean;
var rejoin      : boolean;
var step        : 0..2;
var all_settled : boolean;
var equal       : boolean;
var within      : boolean;
var lost        : boolean;
var restart     : boolean;
var match       : boolean;
var refused     : boolean;
var aligning    : boolean;
var now_last    : boolean;
var now_earlier : boolean;
var a           : Count;
var d           : -16..16;
begin
  lane_view(vis_one, vis_two, marker, count);

  -- Lane order, registered from the pointers
  within := true;
  for l : Lane do
    settled[l] := stopped[l] & stopped_late[l];
    earliest[l] := true;
    left_behind[l] := false;
    for o : Lane do
      d := lead(l, o);
      if d >= 5 & d <= 15 then
        within := false;
        left_behind[l] := settled[l];
      endif;
      if d <= -1 & d >= -15 then
        earliest[l] := false;
      endif;
    endfor;
  endfor;

  -- Marker age. A settled lane that another has passed by 5 words or more
  -- is not compared by it, since its count may have wrapped.
  for l : Lane do
    older[l] := false;
    if stopped[l] then
      for o : Lane do
        if o != l & stopped[o] & !(settled[o] & lead(o, l) >= 5 & lead(o, l) <= 15) then
          a := ahead(marker_count[o], marker_count[l]);
          d := lead(l, o);
          older[l] := older[l] | (a >= 1 & a <= 3) | (a = 4 & d >= 1 & d <= 15);
        endif;
      endfor;
    endif;
  endfor;

  -- Search control
  lost := false;
  if mode != HOLD then
    for l : Lane do
      lost := lost | (fill_reg[l] > FILL_LIMIT & !jump_late[l] & !jump_later[l]);
    endfor;
  endif;
  restart := mode = HOLD | request | lost;

  all_settled := true;
  equal := true;
  for l : Lane do
    all_settled := all_settled & settled[l];
  endfor;
  if all_settled then
    for l : Lane do
      equal := equal & marker_count[l] = marker_count[0];
    endfor;
  endif;
  match := !restart & mode = SEARCH & all_settled & equal & within;

  refused := match & hit;
  aligning := match & !refused;

  -- Refusal memory. The hit and the compares are registered from the
  -- pointers of the cycle before.
  now_last := false;
  now_earlier := false;
  if last_held then
    now_last := at_offsets(last);
  endif;
  if earlier_held then
    now_earlier := at_offsets(earlier);
  endif;
  hit := (last_armed & now_last) | (earlier_armed & now_earlier);

  if request & mode = ALIGNED & !good then
    if last_held then
      earlier := last;
    endif;
    earlier_held := last_held;
    earlier_armed := last_held;
    for o : Other do
      last[o] := offset(o);
    endfor;
    last_held := true;
    last_armed := true;
  elsif restart then
    last_armed := last_held;
    earlier_armed := earlier_held;
  elsif refused then
    last_armed := last_armed & !same_last;
    earlier_armed := earlier_armed & !same_earlier;
  endif;
  same_last := now_last;
  same_earlier := now_earlier;

  -- Registers
  fill_reg := fill_late;
  fill_late := fill;
  jump_later := jump_late;
  request := false;

  if restart then
    for l : Lane do
      jump_late[l] := true;
      behind_late[l] := false;
    endfor;
    start_search();
    return;
  endif;

  if aligning then
    check_alignment();
    mode := ALIGNED;
    idles_since := 0;
    for l : Lane do
      jump_late[l] := false;
    endfor;
    return;
  endif;

  for l : Lane do
    stop_now := !stopped[l] & vis_one[l] & marker[l] & (l != 0 | vis_two[l]);
    pass_now := !stopped[l] & vis_one[l] & !marker[l];
    resume := stopped[l] & older[l] & (l = 0 | vis_two[l]);
    freed := refused & earliest[l];
    rejoin := stopped[l] & !older[l] & left_behind[l] & behind_late[l];

    jump_late[l] := rejoin;
    behind_late[l] := left_behind[l] & !rejoin;

    if rejoin then
      jump(l);
    else
      step := 0;
      if (pass_now & striding[l] & vis_two[l]) | (resume & l != 0) then
        step := 2;
      elsif pass_now | (stop_now & l = 0) | (resume & l = 0) | (freed & l != 0) then
        step := 1;
      endif;
      fill[l] := fill[l] - step;

      -- A stride keeps the beat that the lane resumed to, which is not the
      -- marker's beat after a stop on a copy in the other beat. It therefore
      -- ends once the lane has caught up with the writer.
      if pass_now & !vis_two[l] then
        striding[l] := false;
      endif;

      stopped_late[l] := stopped[l];
      if stop_now then
        stopped[l] := true;
        marker_count[l] := count[l];
        note_stop(l);
      endif;
      if resume then
        stopped[l] := false;
        striding[l] := true;
        undefine marker_count[l];
      endif;
      if freed then
        stopped[l] := false;
        striding[l] := false;
        undefine marker_count[l];
      endif;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

function idle_due() : boolean;
begin
  if in_gap then
    return interval = GAP - 1;
  else
    return interval = SPACING - 1;
  endif;
end;

function searching() : boolean;
begin
  return mode != ALIGNED;
end;

function recovered() : boolean;
begin
  return mode = ALIGNED & good & !request;
end;

-- Aligned lanes read in step with the writer, so their fills hold. A wrong
-- alignment ends with a realignment request once its first four frames have
-- failed the CRC. The released search discards one frame more.
procedure read_side();
begin
  if mode = ALIGNED & !good & !request then
    crc_wait := crc_wait - 1;
    if crc_wait = 0 then
      request := true;
    endif;
  endif;
  if mode = ALIGNED & !request then
    return;
  endif;

  if RULES = RELEASED then
    step_released();
  else
    step_revised();
  endif;

  if mode = ALIGNED then
    clear_reference();
    if good then
      settle_aligned();
      copies_left := COPIES;
    else
      crc_wait := CRC_DELAY;
      if RULES = RELEASED then
        crc_wait := CRC_DELAY + 1;
      endif;
      for l : Lane do
        stopped[l] := false;
        stopped_late[l] := false;
        striding[l] := false;
        behind_late[l] := false;
        undefine marker_count[l];
      endfor;
    endif;
  else
    for l : Lane do
      assert fill[l] < 16 "elastic buffer overrun";
      fill[l] := fill[l] + 1;
    endfor;
  endif;
end;

-- The far end sends one beat on every lane. A new frame is data unless an
-- IDLE is due, a copy is chosen or the long gap starts.
procedure send(kind : Kind; copy : Count; start_gap : boolean);
var f : Frame;
begin
  if beat = 0 then
    beat := 1;
    return;
  endif;

  for k : Place do
    if k > 0 then
      frames[HISTORY - k] := frames[HISTORY - 1 - k];
    endif;
  endfor;
  undefine f;
  f.kind := kind;
  f.reference := false;
  if kind = COPY then
    f.copy := copy;
    copies_left := copies_left - 1;
  endif;
  if kind = IDLE then
    if mode = ALIGNED & !good & idles_since < 2 then
      idles_since := idles_since + 1;
    endif;
    f.reference := ref_pending = 1;
    if ref_pending > 0 then
      ref_pending := ref_pending - 1;
    endif;
    interval := 0;
    in_gap := false;
  else
    interval := interval + 1;
  endif;
  if start_gap then
    in_gap := true;
    gap_done := true;
  endif;
  frames[0] := f;
  beat := 0;

  for l : Lane do
    if !isundefined(marker_count[l]) then
      marker_count[l] := (marker_count[l] + 7) % 8;
    endif;
  endfor;
end;

-- A copy that lane 2 can no longer read is taken for data. Pointers only
-- move to newer words, and a new search starts no further back than the
-- skew, so such a copy plays no further part.
procedure forget_copies();
var a : Age;
begin
  for k : Place do
    if frames[k].kind = COPY then
      a := age_of(k, 0);
      if mode = ALIGNED then
        if a > MAX_SKEW then
          frames[k].kind := DATA;
          undefine frames[k].copy;
        endif;
      elsif word_age(2) < a & !(stopped[2] & stop_age(2) = a) then
        frames[k].kind := DATA;
        undefine frames[k].copy;
      endif;
    endif;
  endfor;
end;

rule "beat"
  true
==>
begin
  read_side();
  if beat = 1 & idle_due() then
    send(IDLE, 0, false);
  else
    send(DATA, 0, false);
  endif;
  forget_copies();
end;

-- Copies are sent only while the port is not aligned on true markers
ruleset c : Count do
  rule "frame with a marker copy"
    beat = 1 & !idle_due() & copies_left > 0 & !recovered()
  ==>
  begin
    read_side();
    send(COPY, c, false);
    forget_copies();
  end;
end;

rule "long gap"
  GAP > SPACING & beat = 1 & !in_gap & !gap_done & interval = SPACING - 1
==>
begin
  read_side();
  send(DATA, 0, true);
  forget_copies();
end;

-- -----------------------------------------------------------------------------
-- Faults
-- -----------------------------------------------------------------------------

function least_skew() : Skew;
var least : Skew;
begin
  least := MAX_SKEW;
  for l : Lane do
    if skew[l] < least then
      least := skew[l];
    endif;
  endfor;
  return least;
end;

rule "CRC burst"
  recovered()
==>
begin
  request := true;
end;

-- A wrong alignment fails the IDLE check of every IDLE that it reads whole.
-- The second such IDLE may end it before the CRC errors do. Its exact cycle
-- depends on drops and fills, so any cycle after it has been sent is taken.
rule "IDLE check fails twice"
  RULES = REVISED & mode = ALIGNED & !good & !request & idles_since = 2
==>
begin
  request := true;
end;

-- Skews are kept with the earliest lane at 0. A slip that leaves every lane
-- late is taken as the other lanes one beat early, and the reverse.
ruleset l : Lane; late : boolean do
  rule "lane slip"
    recovered()
    & (late -> skew[l] < MAX_SKEW)
    & (!late -> (skew[l] > 0 | forall o : Lane do o = l | skew[o] < MAX_SKEW endforall))
  ==>
  var least : Skew;
  begin
    if late then
      skew[l] := skew[l] + 1;
      least := least_skew();
      for o : Lane do
        skew[o] := skew[o] - least;
      endfor;
    elsif skew[l] > 0 then
      skew[l] := skew[l] - 1;
    else
      for o : Lane do
        if o != l then
          skew[o] := skew[o] + 1;
        endif;
      endfor;
    endif;
    request := true;
  end;
end;

-- The reset holds the search until it is released, then starts it from the
-- write pointers with the new skews.
ruleset s0 : Skew; s1 : Skew; s2 : Skew; s3 : Skew do
  rule "receive reset"
    recovered() & (s0 = 0 | s1 = 0 | s2 = 0 | s3 = 0)
  ==>
  begin
    skew[0] := s0;
    skew[1] := s1;
    skew[2] := s2;
    skew[3] := s3;
    mode := HOLD;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

ruleset s0 : Skew; s1 : Skew; s2 : Skew; s3 : Skew; phase : 0..SPACING-1 do
  startstate "aligned"
  var least : Skew;
  begin
    skew[0] := s0;
    skew[1] := s1;
    skew[2] := s2;
    skew[3] := s3;
    least := least_skew();
    for l : Lane do
      skew[l] := skew[l] - least;
    endfor;
    for k : Place do
      undefine frames[k];
      frames[k].reference := false;
      if (k % SPACING + SPACING - phase) % SPACING = 0 then
        frames[k].kind := IDLE;
      else
        frames[k].kind := DATA;
      endif;
    endfor;
    beat := 1;
    interval := phase;
    in_gap := false;
    gap_done := false;
    settle_aligned();
    mode := ALIGNED;
    request := false;
    good := true;
    crc_wait := 0;
    idles_since := 0;
    ref_pending := 0;
    copies_left := COPIES;
  end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

invariant "skews within the tolerance"
  least_skew() = 0;

invariant "search misses its reference IDLE"
  searching() -> reference_age() <= REF_LIMIT;
