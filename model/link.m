-- ============================================================================
-- link.m : go-back-N host link, both directions, lossy channels
-- ============================================================================

-- Side 0 is the host and side 1 the block. link[s] carries the flits that
-- side s sends. Every flit carries a ghost copy of its true sequence number
-- modulo 2 * SEQ_SPACE (data), so a stale flit taken for a new one is caught.

-- DUPLICATE_ACK false is the receiver rule as the interface now states it,
-- which stalls the link on a lost ack.

-- FENCE_LAYER adds the fence, RESTART and both resets above the link. It is
-- run at the smallest link (SEQ_SPACE 2, WINDOW 1), because it multiplies the
-- states. COUNT_CHECK false is the fence as it stood before the reset count:
-- any RESTART ends it.
const
  SEQ_SPACE     : 8;
  WINDOW        : 2;
  LINK_DEPTH    : 1;
  DUPLICATE_ACK : true;
  FENCE_LAYER   : false;
  COUNT_CHECK   : true;
  COUNT_SPACE   : 2;

type
  side_t  : 0..1;
  seq_t   : 0..SEQ_SPACE-1;
  data_t  : 0..2*SEQ_SPACE-1;
  count_t : 0..WINDOW;
  row_t   : 0..WINDOW-1;
  slot_t  : 0..LINK_DEPTH-1;
  fill_t  : 0..LINK_DEPTH;
  kind_t  : enum { SEQUENCED, CONTROL };

  reset_count_t : 0..COUNT_SPACE-1;
  epoch_t       : 0..2*COUNT_SPACE-1;
  command_t     : enum { NO_COMMAND, RESTART };

  -- restart_epoch and epoch are ghosts: the true number of resets, modulo
  -- 2 * COUNT_SPACE, that the host knew of when it sent the RESTART, and that
  -- lay behind the block's header
  flit_t : record
    kind          : kind_t;
    seq           : seq_t;
    data          : data_t;
    ack_seq       : seq_t;
    nak           : boolean;
    command       : command_t;
    restart_count : reset_count_t;
    restart_epoch : epoch_t;
    fence         : boolean;
    reset_count   : reset_count_t;
    epoch         : epoch_t;
  end;

  row_entry_t : record
    seq           : seq_t;
    data          : data_t;
    command       : command_t;
    restart_count : reset_count_t;
    restart_epoch : epoch_t;
  end;

  channel_t : record
    fill : fill_t;
    flit : array[slot_t] of flit_t;
  end;

  side_state_t : record
    next_seq      : seq_t;
    next_data     : data_t;
    oldest        : seq_t;
    unacked       : count_t;
    replaying     : boolean;
    replay_seq    : seq_t;
    buffer        : array[row_t] of row_entry_t;
    expected      : seq_t;
    expected_data : data_t;
    nak_sent      : boolean;
    nak_owed      : boolean;
    ack_owed      : boolean;
  end;

var
  side : array[side_t] of side_state_t;
  link : array[side_t] of channel_t;
  stopped : boolean;

  -- fence layer: block
  fence        : boolean;
  reset_count  : reset_count_t;
  epoch        : epoch_t;
  opened_epoch : epoch_t;

  -- fence layer: host
  host_fence        : boolean;
  host_count        : reset_count_t;
  host_epoch        : epoch_t;
  host_restart_sent : boolean;
  resend            : boolean;
  resend_count      : reset_count_t;
  resend_epoch      : epoch_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- distance of seq x behind the next new seq, 1 to SEQ_SPACE
function behind(s : side_t; x : seq_t) : 1..SEQ_SPACE;
begin
  return (side[s].next_seq + SEQ_SPACE - x - 1) % SEQ_SPACE + 1;
end;

-- A row stays owned while its flit is unacknowledged or a replay in
-- progress can still read it. Every other row is undefined.
procedure free_rows(s : side_t);
var span : 0..SEQ_SPACE;
begin
  span := side[s].unacked;
  if side[s].replaying & behind(s, side[s].replay_seq) > span then
    span := behind(s, side[s].replay_seq);
  end;
  for r : row_t do
    if !isundefined(side[s].buffer[r].seq) then
      if behind(s, side[s].buffer[r].seq) > span then
        undefine side[s].buffer[r];
      end;
    end;
  end;
end;

procedure push(s : side_t; var f : flit_t);
begin
  if FENCE_LAYER & s = 1 then
    f.fence := fence;
    f.reset_count := reset_count;
    f.epoch := epoch;
  else
    undefine f.fence;
    undefine f.reset_count;
    undefine f.epoch;
  end;
  link[s].flit[link[s].fill] := f;
  link[s].fill := link[s].fill + 1;
  side[s].ack_owed := false;
  side[s].nak_owed := false;
end;

procedure pop(s : side_t);
begin
  for i : slot_t do
    if i + 1 < link[s].fill then
      link[s].flit[i] := link[s].flit[i + 1];
    end;
  end;
  undefine link[s].flit[link[s].fill - 1];
  link[s].fill := link[s].fill - 1;
end;

-- header fields of every good flit
procedure take_header(r : side_t; f : flit_t);
var newly : 0..SEQ_SPACE-1;
begin
  newly := (f.ack_seq + 1 + SEQ_SPACE - side[r].oldest) % SEQ_SPACE;
  if newly > side[r].unacked then
    error "ack_seq names no unacknowledged flit";
  end;
  side[r].oldest := (side[r].oldest + newly) % SEQ_SPACE;
  side[r].unacked := side[r].unacked - newly;

  if f.nak & side[r].unacked > 0 then
    side[r].replaying := true;
    side[r].replay_seq := side[r].oldest;
  end;
  free_rows(r);

  if FENCE_LAYER & r = 0 then
    if f.reset_count != host_count then
      host_restart_sent := false;
    end;
    host_fence := f.fence;
    host_count := f.reset_count;
    host_epoch := f.epoch;
  end;
end;

-- RESTART at command decode
procedure decode(f : flit_t);
begin
  if COUNT_CHECK & f.restart_count != reset_count then
    return;
  end;
  if fence then
    fence := false;
    opened_epoch := f.restart_epoch;
  end;
end;

procedure receive(r : side_t; f : flit_t; good : boolean);
var offset : 0..SEQ_SPACE-1;
var truth  : 0..2*SEQ_SPACE-1;
begin
  if !good then
    if !side[r].nak_sent then
      side[r].nak_sent := true;
      side[r].nak_owed := true;
    end;
    return;
  end;

  take_header(r, f);
  if f.kind = CONTROL then
    return;
  end;

  offset := (f.seq + SEQ_SPACE - side[r].expected) % SEQ_SPACE;
  truth := (f.data + 2*SEQ_SPACE - side[r].expected_data) % (2*SEQ_SPACE);
  assert truth < WINDOW | truth >= 2*SEQ_SPACE - WINDOW "flit outside the window in flight";

  if offset = 0 then
    assert truth = 0 "stale flit accepted as the expected one";
    side[r].expected := (side[r].expected + 1) % SEQ_SPACE;
    side[r].expected_data := (side[r].expected_data + 1) % (2*SEQ_SPACE);
    side[r].nak_sent := false;
    side[r].ack_owed := true;
    if FENCE_LAYER & r = 1 then
      if f.command = RESTART then
        decode(f);
      end;
    end;
  elsif offset >= SEQ_SPACE - WINDOW then
    assert truth >= 2*SEQ_SPACE - WINDOW "flit ahead taken for a duplicate";
    if DUPLICATE_ACK then
      side[r].ack_owed := true;
    end;
  else
    assert truth != 0 & truth < WINDOW "duplicate taken for a flit ahead";
    if !side[r].nak_sent then
      side[r].nak_sent := true;
      side[r].nak_owed := true;
    end;
  end;
end;

-- Every rule ends by turning the numbers of each direction so that its
-- oldest unacknowledged flit is 0. All arithmetic is modular, so this is a
-- symmetry of the protocol and cuts the states by 2 * SEQ_SPACE a direction.
procedure rotate(s : side_t);
var shift_data : data_t;
var shift_seq  : seq_t;
var saved      : array[row_t] of row_entry_t;
var row        : row_t;
begin
  shift_data := (side[s].next_data + 2*SEQ_SPACE - side[s].unacked) % (2*SEQ_SPACE);
  shift_seq := shift_data % SEQ_SPACE;

  side[s].next_seq := (side[s].next_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  side[s].next_data := (side[s].next_data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
  side[s].oldest := (side[s].oldest + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  if side[s].replaying then
    side[s].replay_seq := (side[s].replay_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  end;

  saved := side[s].buffer;
  undefine side[s].buffer;
  for r : row_t do
    if !isundefined(saved[r].seq) then
      row := ((saved[r].seq + SEQ_SPACE - shift_seq) % SEQ_SPACE) % WINDOW;
      side[s].buffer[row] := saved[r];
      side[s].buffer[row].seq := (saved[r].seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
      side[s].buffer[row].data := (saved[r].data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
    end;
  end;

  side[1 - s].expected := (side[1 - s].expected + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  side[1 - s].expected_data := (side[1 - s].expected_data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);

  for i : slot_t do
    if i < link[s].fill then
      if link[s].flit[i].kind = SEQUENCED then
        link[s].flit[i].seq := (link[s].flit[i].seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
        link[s].flit[i].data := (link[s].flit[i].data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
      end;
    end;
    if i < link[1 - s].fill then
      link[1 - s].flit[i].ack_seq := (link[1 - s].flit[i].ack_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
    end;
  end;
end;

-- The resets are turned the same way, so that the block's epoch is 0. The
-- count is compared only for equality, and COUNT_SPACE divides the epoch
-- space, so the count turns with it.
function turn_epoch(x : epoch_t; shift : epoch_t) : epoch_t;
begin
  return (x + 2*COUNT_SPACE - shift) % (2*COUNT_SPACE);
end;

function turn_count(x : reset_count_t; shift : epoch_t) : reset_count_t;
begin
  return (x + 2*COUNT_SPACE - shift) % COUNT_SPACE;
end;

procedure rotate_resets();
var shift : epoch_t;
begin
  shift := epoch;
  epoch := 0;
  opened_epoch := turn_epoch(opened_epoch, shift);
  reset_count := turn_count(reset_count, shift);
  host_epoch := turn_epoch(host_epoch, shift);
  host_count := turn_count(host_count, shift);
  if resend then
    resend_epoch := turn_epoch(resend_epoch, shift);
    resend_count := turn_count(resend_count, shift);
  end;
  for r : row_t do
    if !isundefined(side[0].buffer[r].seq) then
      if side[0].buffer[r].command = RESTART then
        side[0].buffer[r].restart_epoch := turn_epoch(side[0].buffer[r].restart_epoch, shift);
        side[0].buffer[r].restart_count := turn_count(side[0].buffer[r].restart_count, shift);
      end;
    end;
  end;
  for i : slot_t do
    if i < link[0].fill then
      if link[0].flit[i].kind = SEQUENCED then
        if link[0].flit[i].command = RESTART then
          link[0].flit[i].restart_epoch := turn_epoch(link[0].flit[i].restart_epoch, shift);
          link[0].flit[i].restart_count := turn_count(link[0].flit[i].restart_count, shift);
        end;
      end;
    end;
    if i < link[1].fill then
      link[1].flit[i].epoch := turn_epoch(link[1].flit[i].epoch, shift);
      link[1].flit[i].reset_count := turn_count(link[1].flit[i].reset_count, shift);
    end;
  end;
end;

procedure normalize();
begin
  rotate(0);
  rotate(1);
  if FENCE_LAYER then
    rotate_resets();
  end;
end;

-- ============================================================================
-- Senders
-- ============================================================================

function can_send_new(s : side_t) : boolean;
begin
  return !stopped & !side[s].replaying & side[s].unacked < WINDOW &
         link[s].fill < LINK_DEPTH;
end;

procedure send_new(s : side_t; command : command_t; count : reset_count_t; known : epoch_t);
var f   : flit_t;
var row : row_t;
begin
  row := side[s].next_seq % WINDOW;
  assert isundefined(side[s].buffer[row].seq) "replay row overwritten while owned";
  side[s].buffer[row].seq := side[s].next_seq;
  side[s].buffer[row].data := side[s].next_data;
  side[s].buffer[row].command := command;
  if command = RESTART then
    side[s].buffer[row].restart_count := count;
    side[s].buffer[row].restart_epoch := known;
  end;

  f.kind := SEQUENCED;
  f.seq := side[s].next_seq;
  f.data := side[s].next_data;
  f.ack_seq := (side[s].expected + SEQ_SPACE - 1) % SEQ_SPACE;
  f.nak := side[s].nak_owed;
  f.command := command;
  if command = RESTART then
    f.restart_count := count;
    f.restart_epoch := known;
  end;
  push(s, f);

  side[s].next_seq := (side[s].next_seq + 1) % SEQ_SPACE;
  side[s].next_data := (side[s].next_data + 1) % (2*SEQ_SPACE);
  side[s].unacked := side[s].unacked + 1;
  normalize();
end;

ruleset s : side_t do

  rule "send new flit"
    can_send_new(s)
  ==>
  begin
    send_new(s, NO_COMMAND, 0, 0);
  end;

  rule "send replayed flit"
    side[s].replaying & link[s].fill < LINK_DEPTH
  ==>
  var f   : flit_t;
  var row : row_t;
  begin
    row := side[s].replay_seq % WINDOW;
    assert !isundefined(side[s].buffer[row].seq) "replay reads a free row";
    assert side[s].buffer[row].seq = side[s].replay_seq "replay row holds another flit";

    f.kind := SEQUENCED;
    f.seq := side[s].replay_seq;
    f.data := side[s].buffer[row].data;
    f.command := side[s].buffer[row].command;
    if f.command = RESTART then
      f.restart_count := side[s].buffer[row].restart_count;
      f.restart_epoch := side[s].buffer[row].restart_epoch;
    end;
    f.ack_seq := (side[s].expected + SEQ_SPACE - 1) % SEQ_SPACE;
    f.nak := side[s].nak_owed;
    push(s, f);

    side[s].replay_seq := (side[s].replay_seq + 1) % SEQ_SPACE;
    if side[s].replay_seq = side[s].next_seq then
      side[s].replaying := false;
      undefine side[s].replay_seq;
    end;
    free_rows(s);
    normalize();
  end;

  rule "send control flit"
    !side[s].replaying & (side[s].ack_owed | side[s].nak_owed) &
    link[s].fill < LINK_DEPTH
  ==>
  var f : flit_t;
  begin
    f.kind := CONTROL;
    undefine f.seq;
    undefine f.data;
    f.ack_seq := (side[s].expected + SEQ_SPACE - 1) % SEQ_SPACE;
    f.nak := side[s].nak_owed;
    push(s, f);
    normalize();
  end;

  -- The timer length is a register, so expiry is allowed at any time.
  rule "replay timeout"
    side[s].unacked > 0
  ==>
  begin
    side[s].replaying := true;
    side[s].replay_seq := side[s].oldest;
  end;

-- ============================================================================
-- Channels
-- ============================================================================

  rule "deliver"
    link[s].fill > 0
  ==>
  var f : flit_t;
  begin
    f := link[s].flit[0];
    pop(s);
    receive(1 - s, f, true);
    normalize();
  end;

  rule "corrupt"
    link[s].fill > 0
  ==>
  var f : flit_t;
  begin
    f := link[s].flit[0];
    pop(s);
    receive(1 - s, f, false);
    normalize();
  end;

  rule "lose"
    link[s].fill > 0
  ==>
  begin
    pop(s);
    normalize();
  end;

  rule "duplicate"
    link[s].fill > 0
  ==>
  begin
    receive(1 - s, link[s].flit[0], true);
    normalize();
  end;

end;

-- ============================================================================
-- Fence layer: RESTART and resets
-- ============================================================================

-- The host sends RESTART with the newest count it has seen, once for each
-- count, while it sees the fence.
rule "host sends RESTART"
  FENCE_LAYER & can_send_new(0) & host_fence & !host_restart_sent
==>
begin
  host_restart_sent := true;
  send_new(0, RESTART, host_count, host_epoch);
end;

-- A RESTART from before a core reset, sent again after initialization
rule "host resends RESTART"
  FENCE_LAYER & can_send_new(0) & resend
==>
begin
  resend := false;
  send_new(0, RESTART, resend_count, resend_epoch);
  undefine resend_count;
  undefine resend_epoch;
end;

function restart_unacked() : boolean;
begin
  for r : row_t do
    if !isundefined(side[0].buffer[r].seq) then
      if side[0].buffer[r].command = RESTART then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Resets are allowed only while the host and every RESTART it can still
-- deliver know the latest one, so at most one reset lies between a RESTART's
-- send and its decode. COUNT_SPACE 2 tells exactly that many apart.
function reset_allowed() : boolean;
begin
  if host_epoch != epoch | resend then
    return false;
  end;
  for r : row_t do
    if !isundefined(side[0].buffer[r].seq) then
      if side[0].buffer[r].command = RESTART then
        if side[0].buffer[r].restart_epoch != epoch then
          return false;
        end;
      end;
    end;
  end;
  for i : slot_t do
    if i < link[0].fill then
      if link[0].flit[i].kind = SEQUENCED then
        if link[0].flit[i].command = RESTART then
          if link[0].flit[i].restart_epoch != epoch then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

procedure link_start();
begin
  for s : side_t do
    side[s].next_seq := 0;
    side[s].next_data := 0;
    side[s].oldest := 0;
    side[s].unacked := 0;
    side[s].replaying := false;
    undefine side[s].replay_seq;
    undefine side[s].buffer;
    side[s].expected := 0;
    side[s].expected_data := 0;
    side[s].nak_sent := false;
    side[s].nak_owed := false;
    side[s].ack_owed := false;
    link[s].fill := 0;
    undefine link[s].flit;
  end;
end;

rule "dfi reset"
  FENCE_LAYER & !stopped & reset_allowed()
==>
begin
  epoch := (epoch + 1) % (2*COUNT_SPACE);
  reset_count := (reset_count + 1) % COUNT_SPACE;
  fence := true;
  opened_epoch := epoch;
  -- a new fence or count owes a flit
  side[1].ack_owed := true;
  normalize();
end;

-- Link initialization is taken as one step. Flits in flight are lost, the
-- host's INIT names one more than the last count it saw, and with keep the
-- host will send an unacknowledged RESTART again.
ruleset keep : boolean do
  rule "core reset"
    FENCE_LAYER & !stopped & reset_allowed() & (!keep | restart_unacked())
  ==>
  begin
    if keep then
      for r : row_t do
        if !isundefined(side[0].buffer[r].seq) & !resend then
          if side[0].buffer[r].command = RESTART then
            resend := true;
            resend_count := side[0].buffer[r].restart_count;
            resend_epoch := side[0].buffer[r].restart_epoch;
          end;
        end;
      end;
    end;
    link_start();
    epoch := (epoch + 1) % (2*COUNT_SPACE);
    reset_count := (host_count + 1) % COUNT_SPACE;
    fence := true;
    opened_epoch := epoch;
    host_fence := true;
    host_count := reset_count;
    host_epoch := epoch;
    host_restart_sent := false;
    normalize();
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "link initialized"
begin
  link_start();
  stopped := false;
  fence := true;
  reset_count := 0;
  epoch := 0;
  opened_epoch := 0;
  host_fence := true;
  host_count := 0;
  host_epoch := 0;
  host_restart_sent := false;
  resend := false;
  undefine resend_count;
  undefine resend_epoch;
end;

-- Both sources stop offering new flits for good.
rule "sources stop"
  !stopped
==>
begin
  stopped := true;
end;

-- The receiver has taken every acknowledged flit and none beyond the newest.
invariant "acknowledged flits were accepted"
  forall s : side_t do
    (side[1 - s].expected_data + 2*SEQ_SPACE + side[s].unacked - side[s].next_data)
      % (2*SEQ_SPACE) <= side[s].unacked
  end;

-- While the fence is down, it was ended by a RESTART that the host sent after
-- it had seen the latest reset.
invariant "fence ended only by a current RESTART"
  fence | opened_epoch = epoch;

-- Every sent flit can still be acknowledged, also after both sources stop.
liveness "all flits acknowledged"
  side[0].unacked = 0 & side[1].unacked = 0;
