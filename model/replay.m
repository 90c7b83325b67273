-- ============================================================================
-- replay.m : block TX replay select pipeline, cycle by cycle
-- ============================================================================

-- One rule is one core_clk edge. The block sends flits of BEATS beats
-- through select, the replay RAM or packer register (stage) and the output
-- register (output). The host receives them, and its ack_seq and nak return
-- through a header queue to the peer_ack inputs of TX. Flit data is a ghost
-- copy of the true sequence number modulo 2 * SEQ_SPACE.

-- DUPLICATE_ACK false is the receiver rule as the interface now states it,
-- which stalls the link on a lost ack.
const
  SEQ_SPACE     : 16;
  WINDOW        : 4;
  BEATS         : 4;
  RETURN_DEPTH  : 2;
  DUPLICATE_ACK : true;
  REPLAY_BUG    : false;

type
  seq_t    : 0..SEQ_SPACE-1;
  data_t   : 0..2*SEQ_SPACE-1;
  count_t  : 0..WINDOW;
  row_t    : 0..WINDOW-1;
  beat_t   : 0..BEATS-1;
  fill_t   : 0..RETURN_DEPTH;
  slot_t   : 0..RETURN_DEPTH-1;
  kind_t   : enum { NEW, REPLAY, CONTROL };
  offer_t  : enum { NOTHING, NEW_FLIT, CONTROL_FLIT };
  peer_t   : enum { QUIET, GOOD, BAD };

  ram_entry_t : record
    seq  : seq_t;
    data : data_t;
    beat : beat_t;
  end;

  beat_reg_t : record
    valid : boolean;
    kind  : kind_t;
    seq   : seq_t;
    data  : data_t;
    beat  : beat_t;
  end;

  header_t : record
    ack_seq : seq_t;
    nak     : boolean;
  end;

var
  -- replay tables
  ram          : array[row_t] of array[beat_t] of ram_entry_t;
  next_seq     : seq_t;
  next_data    : data_t;
  oldest       : seq_t;
  unacked      : count_t;
  replay_req   : boolean;
  replay_from  : seq_t;
  replaying    : boolean;
  replay_seq   : seq_t;

  -- flit being issued by select
  busy         : boolean;
  issue_kind   : kind_t;
  issue_seq    : seq_t;
  issue_data   : data_t;
  issue_beat   : beat_t;

  stage        : beat_reg_t;
  output       : beat_reg_t;

  -- host receiver
  host_beats    : 0..BEATS-1;
  host_expected : seq_t;
  host_data     : data_t;
  host_nak_sent : boolean;
  host_nak_owed : boolean;
  host_ack_owed : boolean;

  -- headers on their way back
  back_fill    : fill_t;
  back         : array[slot_t] of header_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function idle_beat() : beat_reg_t;
var b : beat_reg_t;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function can_start_new() : boolean;
begin
  return !busy & !replay_req & !replaying & unacked < WINDOW;
end;

function can_start_control() : boolean;
begin
  return !busy & !replay_req & !replaying;
end;

-- Ownership holds a row from its write until its flit is acknowledged and
-- no replay in progress or requested can still read it. A flit acknowledged
-- while it is being replayed is sent to its end.
function owned(x : seq_t) : boolean;
var back_from_next : 1..SEQ_SPACE;
var span           : 0..SEQ_SPACE;
begin
  back_from_next := (next_seq + SEQ_SPACE - x - 1) % SEQ_SPACE + 1;
  span := unacked;
  if replaying & (next_seq + SEQ_SPACE - replay_seq) % SEQ_SPACE > span then
    span := (next_seq + SEQ_SPACE - replay_seq) % SEQ_SPACE;
  end;
  if replay_req & (next_seq + SEQ_SPACE - replay_from - 1) % SEQ_SPACE + 1 > span then
    span := (next_seq + SEQ_SPACE - replay_from - 1) % SEQ_SPACE + 1;
  end;
  if busy & issue_kind = REPLAY & (next_seq + SEQ_SPACE - issue_seq - 1) % SEQ_SPACE + 1 > span then
    span := (next_seq + SEQ_SPACE - issue_seq - 1) % SEQ_SPACE + 1;
  end;
  return back_from_next <= span;
end;

procedure host_flit(flit : beat_reg_t; good : boolean);
var offset : 0..SEQ_SPACE-1;
var truth  : 0..2*SEQ_SPACE-1;
begin
  if !good then
    if !host_nak_sent then
      host_nak_sent := true;
      host_nak_owed := true;
    end;
    return;
  end;
  if flit.kind = CONTROL then
    return;
  end;

  offset := (flit.seq + SEQ_SPACE - host_expected) % SEQ_SPACE;
  truth := (flit.data + 2*SEQ_SPACE - host_data) % (2*SEQ_SPACE);
  assert truth < WINDOW | truth >= 2*SEQ_SPACE - WINDOW "flit outside the window in flight";

  if offset = 0 then
    assert truth = 0 "stale flit accepted as the expected one";
    host_expected := (host_expected + 1) % SEQ_SPACE;
    host_data := (host_data + 1) % (2*SEQ_SPACE);
    host_nak_sent := false;
    host_ack_owed := true;
  elsif offset >= SEQ_SPACE - WINDOW then
    assert truth >= 2*SEQ_SPACE - WINDOW "flit ahead taken for a duplicate";
    if DUPLICATE_ACK then
      host_ack_owed := true;
    end;
  else
    assert truth != 0 & truth < WINDOW "duplicate taken for a flit ahead";
    if !host_nak_sent then
      host_nak_sent := true;
      host_nak_owed := true;
    end;
  end;
end;

-- Turn every number so that the oldest unacknowledged flit is 0. All
-- arithmetic is modular, so this is a symmetry of the design.
procedure normalize();
var shift_data : data_t;
var shift_seq  : seq_t;
var saved      : array[row_t] of array[beat_t] of ram_entry_t;
var row        : row_t;
begin
  shift_data := (next_data + 2*SEQ_SPACE - unacked) % (2*SEQ_SPACE);
  shift_seq := shift_data % SEQ_SPACE;

  next_seq := (next_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  next_data := (next_data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
  oldest := (oldest + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  if replay_req then
    replay_from := (replay_from + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  end;
  if replaying then
    replay_seq := (replay_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  end;
  if busy & issue_kind != CONTROL then
    issue_seq := (issue_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  end;
  if busy & issue_kind = NEW then
    issue_data := (issue_data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
  end;
  if stage.valid & stage.kind != CONTROL then
    stage.seq := (stage.seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
    stage.data := (stage.data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
  end;
  if output.valid & output.kind != CONTROL then
    output.seq := (output.seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
    output.data := (output.data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
  end;

  saved := ram;
  undefine ram;
  for r : row_t do
    for b : beat_t do
      if !isundefined(saved[r][b].seq) then
        row := ((saved[r][b].seq + SEQ_SPACE - shift_seq) % SEQ_SPACE) % WINDOW;
        ram[row][b].seq := (saved[r][b].seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
        ram[row][b].data := (saved[r][b].data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
        ram[row][b].beat := saved[r][b].beat;
      end;
    end;
  end;

  host_expected := (host_expected + SEQ_SPACE - shift_seq) % SEQ_SPACE;
  host_data := (host_data + 2*SEQ_SPACE - shift_data) % (2*SEQ_SPACE);
  for i : slot_t do
    if i < back_fill then
      back[i].ack_seq := (back[i].ack_seq + SEQ_SPACE - shift_seq) % SEQ_SPACE;
    end;
  end;
end;

-- Rows that nothing can read any more hold no information.
procedure free_rows();
begin
  for r : row_t do
    for b : beat_t do
      if !isundefined(ram[r][b].seq) then
        if !owned(ram[r][b].seq) then
          undefine ram[r][b];
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Host
-- ============================================================================

rule "host sends ack_seq and nak"
  (host_ack_owed | host_nak_owed) & back_fill < RETURN_DEPTH
==>
begin
  back[back_fill].ack_seq := (host_expected + SEQ_SPACE - 1) % SEQ_SPACE;
  back[back_fill].nak := host_nak_owed;
  back_fill := back_fill + 1;
  host_ack_owed := false;
  host_nak_owed := false;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset offer : offer_t; peer : peer_t; corrupt : boolean; timeout : boolean do
  rule "core_clk edge"
    (offer = NEW_FLIT -> can_start_new()) &
    (offer = CONTROL_FLIT -> can_start_control()) &
    (peer != QUIET -> back_fill > 0) &
    (corrupt -> output.valid & output.beat = BEATS - 1) &
    (timeout -> unacked > 0)
  ==>
  var issued  : beat_reg_t;
  var header  : header_t;
  var newly   : 0..SEQ_SPACE-1;
  var row     : row_t;
  begin

    -- host takes the output register
    if output.valid then
      if output.beat = 0 then
        assert host_beats = 0 "flit cut short";
      else
        assert host_beats = output.beat "beats out of order";
      end;
      if output.beat = BEATS - 1 then
        host_beats := 0;
        host_flit(output, !corrupt);
      else
        host_beats := output.beat + 1;
      end;
    else
      assert host_beats = 0 "gap inside a flit";
    end;

    -- output and stage registers
    output := stage;
    issued := idle_beat();

    -- select: finish the current flit, then replay, then new flits
    if !busy then
      if replay_req then
        busy := true;
        issue_kind := REPLAY;
        issue_seq := replay_from;
        issue_beat := 0;
        replay_req := false;
        undefine replay_from;
        replaying := true;
        replay_seq := issue_seq;
      elsif replaying then
        busy := true;
        issue_kind := REPLAY;
        issue_seq := replay_seq;
        issue_beat := 0;
      elsif offer = NEW_FLIT then
        busy := true;
        issue_kind := NEW;
        issue_seq := next_seq;
        issue_data := next_data;
        issue_beat := 0;
        next_seq := (next_seq + 1) % SEQ_SPACE;
        next_data := (next_data + 1) % (2*SEQ_SPACE);
        unacked := unacked + 1;
      elsif offer = CONTROL_FLIT then
        busy := true;
        issue_kind := CONTROL;
        issue_beat := 0;
      end;

      if busy & issue_kind = REPLAY then
        replay_seq := (replay_seq + 1) % SEQ_SPACE;
        if replay_seq = next_seq then
          replaying := false;
          undefine replay_seq;
        end;
      end;
    end;

    if busy then
      issued.valid := true;
      issued.kind := issue_kind;
      issued.beat := issue_beat;
      if issue_kind != CONTROL then
        row := issue_seq % WINDOW;
      end;
      if issue_kind = NEW then
        if !isundefined(ram[row][issue_beat].seq) then
          assert !owned(ram[row][issue_beat].seq) "replay row overwritten while owned";
        end;
        ram[row][issue_beat].seq := issue_seq;
        ram[row][issue_beat].data := issue_data;
        ram[row][issue_beat].beat := issue_beat;
        issued.seq := issue_seq;
        issued.data := issue_data;
      elsif issue_kind = REPLAY then
        assert !isundefined(ram[row][issue_beat].seq) "replay reads a free row";
        assert ram[row][issue_beat].seq = issue_seq "replay row holds another flit";
        assert ram[row][issue_beat].beat = issue_beat "replay row holds another beat";
        issued.seq := issue_seq;
        issued.data := ram[row][issue_beat].data;
      end;

      if issue_beat = BEATS - 1 then
        busy := false;
        undefine issue_kind;
        undefine issue_seq;
        undefine issue_data;
        undefine issue_beat;
      else
        issue_beat := issue_beat + 1;
      end;
    end;
    stage := issued;

    -- peer ack_seq and nak from a good flit
    if peer != QUIET then
      header := back[0];
      for i : slot_t do
        if i + 1 < back_fill then
          back[i] := back[i + 1];
        end;
      end;
      undefine back[back_fill - 1];
      back_fill := back_fill - 1;
    end;

    if peer = GOOD then
      newly := (header.ack_seq + 1 + SEQ_SPACE - oldest) % SEQ_SPACE;
      if newly > unacked then
        error "ack_seq names no unacknowledged flit";
      end;
      oldest := (oldest + newly) % SEQ_SPACE;
      unacked := unacked - newly;

      if header.nak & unacked > 0 then
        replay_req := true;
        if REPLAY_BUG then
          replay_from := header.ack_seq;
        else
          replay_from := (header.ack_seq + 1) % SEQ_SPACE;
        end;
      end;
    end;

    -- The timer length is a register, so expiry is allowed at any edge.
    if timeout & unacked > 0 & !replay_req then
      replay_req := true;
      replay_from := oldest;
    end;

    free_rows();
    normalize();
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "link initialized"
begin
  undefine ram;
  next_seq := 0;
  next_data := 0;
  oldest := 0;
  unacked := 0;
  replay_req := false;
  undefine replay_from;
  replaying := false;
  undefine replay_seq;
  busy := false;
  undefine issue_kind;
  undefine issue_seq;
  undefine issue_data;
  undefine issue_beat;
  stage := idle_beat();
  output := idle_beat();
  host_beats := 0;
  host_expected := 0;
  host_data := 0;
  host_nak_sent := false;
  host_nak_owed := false;
  host_ack_owed := false;
  back_fill := 0;
  undefine back;
end;

-- The host has taken every acknowledged flit and none beyond the newest.
invariant "acknowledged flits were accepted"
  (host_data + 2*SEQ_SPACE + unacked - next_data) % (2*SEQ_SPACE) <= unacked;

liveness "all flits acknowledged"
  unacked = 0;
