-- =============================================================================
-- link.m
-- Link protocol of one port and its far end
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  QUEUE_DEPTH : 2;
  WINDOW      : 2;
  SEQ_SIZE    : 8;
  FIELD_SIZE  : 4;
  CHANNEL     : 2;
  MAX_RESETS  : 2;
  REQUESTS    : 2;

type
  LinkState : enum { SEND_INIT, SEEN_INIT, FLUSH, RUN };
  FrameKind : enum { IDLE, LINK_INIT, REQUEST, RSP, ACK, NAK };
  Seq       : 0..SEQ_SIZE-1;
  Field     : 0..FIELD_SIZE-1;
  Id        : 0..2*SEQ_SIZE-1;
  Slot      : 0..CHANNEL-1;
  Entry     : 0..QUEUE_DEPTH-1;
  Place     : 0..WINDOW-1;

  -- Frame fields that a kind does not carry stay undefined. The id, prior
  -- and early fields exist only for the checks.
  Frame : record
    kind   : FrameKind;
    seq    : Seq;
    seen   : boolean;
    ack    : Field;
    credit : Field;
    id     : Id;
    prior  : boolean;
    early  : boolean;
  end;

  Channel : record
    count : 0..CHANNEL;
    frame : array [Slot] of Frame;
  end;

  Station : record
    state       : LinkState;
    quiet       : boolean;
    expected    : Seq;
    waiting     : boolean;
    nak_due     : boolean;
    next_seq    : Seq;
    unacked     : 0..WINDOW;
    sent        : 0..WINDOW;
    window      : array [Place] of Id;
    credit      : Field;
    flushes     : 0..MAX_RESETS;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  port        : Station;
  far         : Station;
  to_port     : Channel;
  to_far      : Channel;

  queue_count : 0..QUEUE_DEPTH;
  queue_id    : array [Entry] of Id;
  rob_count   : 0..QUEUE_DEPTH;
  rob_id      : array [Entry] of Id;
  rob_done    : array [Entry] of boolean;

  epoch       : 0..1;
  answered    : Seq;
  resets      : 0..MAX_RESETS;
  requests    : 0..REQUESTS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function ahead(s : Seq; e : Seq) : 0..SEQ_SIZE-1;
begin
  return (s + SEQ_SIZE - e) % SEQ_SIZE;
end;

-- A request is named by its sequence number and the epoch of the far end,
-- which changes whenever the far end gives up its requests.
function outstanding() : Seq;
begin
  return (far.next_seq + SEQ_SIZE - answered) % SEQ_SIZE;
end;

function has_prior(var ch : Channel) : boolean;
begin
  for i : Slot do
    if i < ch.count & ch.frame[i].prior then
      return true;
    endif;
  endfor;
  return false;
end;

function has_early(var ch : Channel) : boolean;
begin
  for i : Slot do
    if i < ch.count & ch.frame[i].early then
      return true;
    endif;
  endfor;
  return false;
end;

procedure pop(var ch : Channel);
begin
  for i : Slot do
    if i + 1 < ch.count then
      ch.frame[i] := ch.frame[i + 1];
    endif;
  endfor;
  ch.count := ch.count - 1;
  undefine ch.frame[ch.count];
end;

-- A frame sent while the other end's frames from before its reset are still
-- on the wire is marked early, because it may answer one of them.
procedure push(var ch : Channel; var back : Channel; f : Frame);
begin
  ch.frame[ch.count] := f;
  ch.frame[ch.count].prior := false;
  ch.frame[ch.count].early := has_prior(back);
  ch.count := ch.count + 1;
end;

-- Window
procedure retire(var me : Station; n : 0..WINDOW);
begin
  for i : Place do
    if i + n < me.unacked then
      me.window[i] := me.window[i + n];
    endif;
  endfor;
  for i : Place do
    if i + n >= me.unacked & i < me.unacked then
      undefine me.window[i];
    endif;
  endfor;
  me.unacked := me.unacked - n;
  if me.sent > n then
    me.sent := me.sent - n;
  else
    me.sent := 0;
  endif;
end;

procedure take_ack(var me : Station; a : Field);
var base : Seq;
begin
  base := (me.next_seq + SEQ_SIZE - me.unacked) % SEQ_SIZE;
  for n : 1..WINDOW do
    if n <= me.unacked & (base + n) % FIELD_SIZE = a then
      retire(me, n);
      return;
    endif;
  endfor;
end;

procedure take_nak(var me : Station; s : Seq);
var base : Seq;
var n : 0..SEQ_SIZE-1;
begin
  base := (me.next_seq + SEQ_SIZE - me.unacked) % SEQ_SIZE;
  n := ahead(s, base);
  if n <= me.unacked then
    retire(me, n);
    me.sent := 0;
  endif;
end;

-- Receiver
procedure gap(var me : Station);
begin
  if !me.waiting then
    me.nak_due := true;
    me.waiting := true;
  endif;
end;

-- Link states
procedure enter_seen(var me : Station);
begin
  me.state := SEEN_INIT;
  me.expected := 0;
  me.waiting := false;
  me.nak_due := false;
  me.next_seq := 0;
  me.unacked := 0;
  me.sent := 0;
  undefine me.window;
  me.credit := 0;
end;

-- Each reset of one end allows the other exactly one flush. A station that
-- comes up on a frame sent after the reset can owe none.
procedure enter_flush(var me : Station);
begin
  assert me.flushes > 0 "flush without a reset of the other end";
  me.state := FLUSH;
  me.flushes := me.flushes - 1;
end;

procedure enter_run(var me : Station; f : Frame);
begin
  me.state := RUN;
  if !f.prior then
    me.flushes := 0;
  endif;
end;

procedure owe_flush(var me : Station);
begin
  if me.flushes < MAX_RESETS then
    me.flushes := me.flushes + 1;
  endif;
end;

procedure clear_station(var me : Station);
begin
  enter_seen(me);
  me.state := SEND_INIT;
  me.quiet := true;
  me.flushes := 0;
end;

procedure clear_port();
begin
  clear_station(port);
  queue_count := 0;
  undefine queue_id;
  rob_count := 0;
  undefine rob_id;
  undefine rob_done;
end;

-- The far end gives up its requests when the port or itself is reset.
procedure abandon();
begin
  epoch := 1 - epoch;
  answered := 0;
  far.next_seq := 0;
  far.unacked := 0;
  far.sent := 0;
  undefine far.window;
end;

-- Frame building
procedure fill(var me : Station; var f : Frame; k : FrameKind);
begin
  undefine f;
  f.kind := k;
  f.ack := me.expected % FIELD_SIZE;
end;

-- -----------------------------------------------------------------------------
-- Port receiver
-- -----------------------------------------------------------------------------

procedure port_accept(f : Frame);
var d : 0..SEQ_SIZE-1;
begin
  take_ack(port, f.ack);

  switch f.kind
  case IDLE, ACK:
  case NAK:
    take_nak(port, f.seq);
  case REQUEST:
    d := ahead(f.seq, port.expected);
    if d = 0 then
      assert queue_count < QUEUE_DEPTH "request beyond the credits";
      port.waiting := false;
      queue_id[queue_count] := f.id;
      queue_count := queue_count + 1;
      port.expected := (port.expected + 1) % SEQ_SIZE;
    elsif d < SEQ_SIZE / 2 then
      gap(port);
    endif;
  else
    error "port received a frame kind it never expects";
  endswitch;
end;

procedure port_receive(f : Frame; corrupt : boolean);
begin
  if corrupt then
    if port.state = RUN then
      gap(port);
    endif;
    return;
  endif;

  switch port.state
  case SEND_INIT:
    if f.kind = LINK_INIT & !port.quiet then
      enter_seen(port);
    endif;
  case SEEN_INIT:
    if f.kind = LINK_INIT then
      if f.seen then
        enter_run(port, f);
      endif;
    else
      enter_run(port, f);
      port_accept(f);
    endif;
  case FLUSH:
  case RUN:
    if f.kind = LINK_INIT then
      if !f.seen then
        enter_flush(port);
        queue_count := 0;
        undefine queue_id;
      endif;
    else
      port_accept(f);
    endif;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Far-end receiver
-- -----------------------------------------------------------------------------

procedure far_accept(f : Frame);
var d : 0..SEQ_SIZE-1;
begin
  take_ack(far, f.ack);
  far.credit := f.credit;

  switch f.kind
  case IDLE, ACK:
  case NAK:
    take_nak(far, f.seq);
  case RSP:
    d := ahead(f.seq, far.expected);
    if d = 0 then
      assert outstanding() > 0 "response without a request";
      assert f.id = epoch * SEQ_SIZE + answered "response answers another request";
      far.waiting := false;
      answered := (answered + 1) % SEQ_SIZE;
      far.expected := (far.expected + 1) % SEQ_SIZE;
    elsif d < SEQ_SIZE / 2 then
      gap(far);
    endif;
  else
    error "far end received a frame kind it never expects";
  endswitch;
end;

procedure far_receive(f : Frame; corrupt : boolean);
begin
  if corrupt then
    if far.state = RUN then
      gap(far);
    endif;
    return;
  endif;

  switch far.state
  case SEND_INIT:
    if f.kind = LINK_INIT & !far.quiet then
      enter_seen(far);
    endif;
  case SEEN_INIT:
    if f.kind = LINK_INIT then
      if f.seen then
        enter_run(far, f);
      endif;
    else
      enter_run(far, f);
      far_accept(f);
    endif;
  case FLUSH:
  case RUN:
    if f.kind = LINK_INIT then
      if !f.seen then
        enter_flush(far);
        abandon();
      endif;
    else
      far_accept(f);
    endif;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Transmit frame choice
-- -----------------------------------------------------------------------------

-- Priority as in the transmit frame choice. New requests of the far end have
-- their own rule, because the far end chooses when to send them.
procedure choose(var me : Station; is_port : boolean; var f : Frame);
var base : Seq;
begin
  switch me.state
  case SEND_INIT:
    fill(me, f, LINK_INIT);
    f.seen := false;
  case SEEN_INIT:
    fill(me, f, LINK_INIT);
    f.seen := true;
  case FLUSH:
    fill(me, f, IDLE);
  case RUN:
    base := (me.next_seq + SEQ_SIZE - me.unacked) % SEQ_SIZE;
    if me.nak_due then
      fill(me, f, NAK);
      f.seq := me.expected;
      me.nak_due := false;
    elsif me.sent < me.unacked then
      if is_port then
        fill(me, f, RSP);
      else
        fill(me, f, REQUEST);
      endif;
      f.seq := (base + me.sent) % SEQ_SIZE;
      f.id := me.window[me.sent];
      me.sent := me.sent + 1;
    elsif is_port & rob_count > 0 & rob_done[0] & me.unacked < WINDOW then
      fill(me, f, RSP);
      f.seq := me.next_seq;
      f.id := rob_id[0];
      me.window[me.unacked] := rob_id[0];
      me.unacked := me.unacked + 1;
      me.sent := me.sent + 1;
      me.next_seq := (me.next_seq + 1) % SEQ_SIZE;
      for i : Entry do
        if i + 1 < rob_count then
          rob_id[i] := rob_id[i + 1];
          rob_done[i] := rob_done[i + 1];
        endif;
      endfor;
      rob_count := rob_count - 1;
      undefine rob_id[rob_count];
      undefine rob_done[rob_count];
    else
      fill(me, f, ACK);
    endif;
  endswitch;

  if is_port then
    f.credit := me.credit;
  endif;
end;

-- ACK and IDLE in RUN carry the current fields and are taken alike, so the
-- model sends one ACK for both, and only while the wire is empty. The IDLE
-- insertion of the frame choice only delays other frames, which an untimed
-- model does anyway, and is left out.
function idle(var me : Station; is_port : boolean) : boolean;
begin
  return me.state = RUN & !me.nak_due & me.sent = me.unacked
         & !(is_port & rob_count > 0 & rob_done[0] & me.unacked < WINDOW);
end;

-- -----------------------------------------------------------------------------
-- Rules: transmit
-- -----------------------------------------------------------------------------

rule "port sends"
  to_far.count < CHANNEL & (to_far.count = 0 | !idle(port, true))
==>
var f : Frame;
begin
  choose(port, true, f);
  push(to_far, to_port, f);
end;

rule "far end sends"
  to_port.count < CHANNEL & (to_port.count = 0 | !idle(far, false))
==>
var f : Frame;
begin
  choose(far, false, f);
  push(to_port, to_far, f);
end;

rule "far end sends a new request"
  requests < REQUESTS & to_port.count < CHANNEL & far.state = RUN & !far.nak_due
  & far.sent = far.unacked & far.unacked < WINDOW
  & (far.next_seq + SEQ_SIZE - far.credit) % FIELD_SIZE < QUEUE_DEPTH
==>
var f : Frame;
begin
  assert outstanding() < SEQ_SIZE - 1 "model too small for the requests in flight";
  fill(far, f, REQUEST);
  f.seq := far.next_seq;
  f.id := epoch * SEQ_SIZE + far.next_seq;
  far.window[far.unacked] := f.id;
  far.unacked := far.unacked + 1;
  far.sent := far.sent + 1;
  far.next_seq := (far.next_seq + 1) % SEQ_SIZE;
  requests := requests + 1;
  push(to_port, to_far, f);
end;

-- -----------------------------------------------------------------------------
-- Rules: receive, loss and corruption
-- -----------------------------------------------------------------------------

rule "port receives"
  to_port.count > 0
==>
var f : Frame;
begin
  f := to_port.frame[0];
  pop(to_port);
  port_receive(f, false);
end;

rule "port receives a CRC error"
  to_port.count > 0
==>
var f : Frame;
begin
  f := to_port.frame[0];
  pop(to_port);
  port_receive(f, true);
end;

rule "far end receives"
  to_far.count > 0
==>
var f : Frame;
begin
  f := to_far.frame[0];
  pop(to_far);
  far_receive(f, false);
end;

rule "far end receives a CRC error"
  to_far.count > 0
==>
var f : Frame;
begin
  f := to_far.frame[0];
  pop(to_far);
  far_receive(f, true);
end;

rule "frame to the port lost"
  to_port.count > 0
==>
begin
  pop(to_port);
end;

rule "frame to the far end lost"
  to_far.count > 0
==>
begin
  pop(to_far);
end;

-- -----------------------------------------------------------------------------
-- Rules: queue, banks and reorder buffer
-- -----------------------------------------------------------------------------

rule "port issues a request"
  port.state = RUN & queue_count > 0 & rob_count < QUEUE_DEPTH
==>
begin
  rob_id[rob_count] := queue_id[0];
  rob_done[rob_count] := false;
  rob_count := rob_count + 1;
  for i : Entry do
    if i + 1 < queue_count then
      queue_id[i] := queue_id[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue_id[queue_count];
  port.credit := (port.credit + 1) % FIELD_SIZE;
end;

ruleset i : Entry do
  rule "bank answers"
    i < rob_count & !rob_done[i]
  ==>
  begin
    rob_done[i] := true;
  end;
end;

rule "port drops a flushed response"
  port.state = FLUSH & rob_count > 0 & rob_done[0]
==>
begin
  for i : Entry do
    if i + 1 < rob_count then
      rob_id[i] := rob_id[i + 1];
      rob_done[i] := rob_done[i + 1];
    endif;
  endfor;
  rob_count := rob_count - 1;
  undefine rob_id[rob_count];
  undefine rob_done[rob_count];
end;

rule "port flush ends"
  port.state = FLUSH & queue_count = 0 & rob_count = 0
==>
begin
  enter_seen(port);
end;

rule "far-end flush ends"
  far.state = FLUSH
==>
begin
  enter_seen(far);
end;

-- -----------------------------------------------------------------------------
-- Rules: replay timeout
-- -----------------------------------------------------------------------------

-- The timeout may fire whenever the window is not empty, which covers every
-- setting of the replay timeout.
rule "port replay timeout"
  port.state = RUN & port.sent > 0
==>
begin
  port.sent := 0;
end;

rule "far-end replay timeout"
  far.state = RUN & far.sent > 0
==>
begin
  far.sent := 0;
end;

-- -----------------------------------------------------------------------------
-- Rules: resets and the quiet time
-- -----------------------------------------------------------------------------

procedure mark(var own : Channel; var back : Channel);
begin
  for i : Slot do
    if i < own.count then
      own.frame[i].prior := true;
    endif;
    if i < back.count then
      back.frame[i].early := true;
    endif;
  endfor;
end;

rule "port reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  clear_port();
  mark(to_far, to_port);
  owe_flush(far);
end;

rule "far-end reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  clear_station(far);
  abandon();
  mark(to_port, to_far);
  owe_flush(port);
end;

-- The quiet time ends after one round trip. By then the frames that either
-- end sent before the reset have left the wire, and so have the other end's
-- answers to them.
rule "port quiet time ends"
  port.quiet & !has_prior(to_far) & !has_early(to_port)
==>
begin
  port.quiet := false;
end;

rule "far-end quiet time ends"
  far.quiet & !has_prior(to_port) & !has_early(to_far)
==>
begin
  far.quiet := false;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "both ends out of reset"
begin
  undefine to_port;
  undefine to_far;
  to_port.count := 0;
  to_far.count := 0;
  clear_port();
  clear_station(far);
  epoch := 0;
  answered := 0;
  resets := 0;
  requests := 0;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

invariant "no request lost"
  (port.state = RUN & far.state = RUN & to_port.count = 0 & to_far.count = 0
   & queue_count = 0 & rob_count = 0 & port.unacked = 0 & far.unacked = 0)
  -> outstanding() = 0;

liveness "every request answered"
  port.state = RUN & far.state = RUN & outstanding() = 0;
