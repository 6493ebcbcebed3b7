const
  MODULUS: 8;
  WINDOW: 4;
  PARTITION: 3;
  MAX_CREDITS: 2;
  OUTSTANDING: 2;
  FORWARD_DEPTH: 3;
  REVERSE_DEPTH: 2;
  THRESHOLD: 2;
  SEQUENCES: 4;

  -- the broken variant advances FCTBS at the grant instead of at the frame start
  FCTBS_AT_GRANT: false;

  -- without the periodic flow-control packet a lost one is never replaced
  PERIODIC_FC: true;

  -- off, the broken variant runs on past the earlier checks to the overflow itself
  EARLY_CHECKS: true;

  -- the receiver may apply a resync before the ABR update of the data frame ahead of it
  RESYNC_OVERTAKES: false;

type
  count_t: 0..MODULUS-1;
  credits_t: 1..MAX_CREDITS;
  seq_t: 0..SEQUENCES-1;
  occupancy_t: 0..PARTITION;
  kind_t: enum { DATA, FLOW };

  granted_t: record
    credits: credits_t;
    seq: seq_t;
  end;

  frame_t: record
    kind: kind_t;
    credits: credits_t;
    seq: seq_t;
    fctbs: count_t;
  end;

var
  -- transmit end
  head: credits_t;
  next_seq: seq_t;
  granted: count_t;
  fctbs: count_t;
  fccl_tx: count_t;
  init: boolean;
  queue: array [0..OUTSTANDING-1] of granted_t;
  queued: 0..OUTSTANDING;

  -- link, one FIFO each way
  forward: array [0..FORWARD_DEPTH-1] of frame_t;
  forward_count: 0..FORWARD_DEPTH;
  reverse: array [0..REVERSE_DEPTH-1] of count_t;
  reverse_count: 0..REVERSE_DEPTH;

  -- receive end
  abr: count_t;
  occupied: occupancy_t;
  stored: array [0..PARTITION-1] of credits_t;
  stored_count: 0..PARTITION;
  freed: 0..PARTITION;
  fc_pending: boolean;
  period_due: boolean;
  expect_seq: seq_t;

function distance(high: count_t; low: count_t): count_t;
begin
  return (high + MODULUS - low) % MODULUS;
end;

function eligible(credits: credits_t): boolean;
begin
  return init & distance(fccl_tx, (granted + credits) % MODULUS) <= WINDOW;
end;

function fccl_rx(): count_t;
begin
  return (abr + PARTITION - occupied) % MODULUS;
end;

-- credits a limit still allows beyond the granted count, 0 when behind
function allowance(limit: count_t): 0..WINDOW;
var d: count_t;
begin
  d := distance(limit, granted);
  if d <= WINDOW then
    return d;
  end;
  return 0;
end;

function in_flight(): 0..(OUTSTANDING + FORWARD_DEPTH) * MAX_CREDITS;
var total: 0..(OUTSTANDING + FORWARD_DEPTH) * MAX_CREDITS;
begin
  total := 0;
  for i: 0..OUTSTANDING-1 do
    if i < queued then
      total := total + queue[i].credits;
    end;
  end;
  for i: 0..FORWARD_DEPTH-1 do
    if i < forward_count then
      if forward[i].kind = DATA then
        total := total + forward[i].credits;
      end;
    end;
  end;
  return total;
end;

procedure push_forward(frame: frame_t);
begin
  forward[forward_count] := frame;
  forward_count := forward_count + 1;
end;

procedure pop_forward();
begin
  for i: 0..FORWARD_DEPTH-2 do
    if i + 1 < forward_count then
      forward[i] := forward[i+1];
    else
      undefine forward[i];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[FORWARD_DEPTH-1];
end;

procedure pop_reverse();
begin
  for i: 0..REVERSE_DEPTH-2 do
    if i + 1 < reverse_count then
      reverse[i] := reverse[i+1];
    else
      undefine reverse[i];
    end;
  end;
  reverse_count := reverse_count - 1;
  undefine reverse[REVERSE_DEPTH-1];
end;

-- admission at the frame start, then order
procedure arrive(credits: credits_t; seq: seq_t);
begin
  assert PARTITION - occupied >= credits "receive buffer overflow";
  assert seq = expect_seq "data out of order";
  expect_seq := (expect_seq + 1) % SEQUENCES;
end;

ruleset first: credits_t do
  startstate "link up"
  begin
    head := first;
    next_seq := 0;
    granted := 0;
    fctbs := 0;
    fccl_tx := 0;
    init := false;
    undefine queue;
    queued := 0;
    undefine forward;
    forward_count := 0;
    undefine reverse;
    reverse_count := 0;
    abr := 0;
    occupied := 0;
    undefine stored;
    stored_count := 0;
    freed := 0;
    fc_pending := true;
    period_due := false;
    expect_seq := 0;
  end;
end;

-- transmit end

ruleset next: credits_t do
  rule "grant"
    queued < OUTSTANDING & eligible(head)
  ==>
  begin
    queue[queued].credits := head;
    queue[queued].seq := next_seq;
    queued := queued + 1;
    granted := (granted + head) % MODULUS;
    if FCTBS_AT_GRANT then
      fctbs := (fctbs + head) % MODULUS;
    end;
    next_seq := (next_seq + 1) % SEQUENCES;
    head := next;
  end;
end;

rule "frame start of the oldest granted packet"
  queued > 0 & forward_count < FORWARD_DEPTH
==>
var frame: frame_t;
begin
  frame.kind := DATA;
  frame.credits := queue[0].credits;
  frame.seq := queue[0].seq;
  undefine frame.fctbs;
  if !FCTBS_AT_GRANT then
    fctbs := (fctbs + frame.credits) % MODULUS;
  end;
  push_forward(frame);
  for i: 0..OUTSTANDING-2 do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    end;
  end;
  queued := queued - 1;
  undefine queue[OUTSTANDING-1];
end;

-- the transmit end sends its own flow-control packets on its period and on
-- its receive-side threshold, so any time between frames
rule "insert flow-control packet"
  PERIODIC_FC & forward_count < FORWARD_DEPTH
==>
var frame: frame_t;
begin
  frame.kind := FLOW;
  undefine frame.credits;
  undefine frame.seq;
  frame.fctbs := fctbs;
  push_forward(frame);
end;

rule "receive flow-control packet"
  reverse_count > 0
==>
begin
  if init then
    assert !EARLY_CHECKS | distance(reverse[0], fccl_tx) <= WINDOW "credit limit moved back";
  end;
  fccl_tx := reverse[0];
  init := true;
  pop_reverse();
end;

rule "lose flow-control packet, bad LPCRC"
  reverse_count > 0
==>
begin
  pop_reverse();
end;

-- receive end

rule "receive data packet, good VCRC"
  forward_count > 0 & forward[0].kind = DATA
==>
begin
  arrive(forward[0].credits, forward[0].seq);
  abr := (abr + forward[0].credits) % MODULUS;
  occupied := occupied + forward[0].credits;
  stored[stored_count] := forward[0].credits;
  stored_count := stored_count + 1;
  pop_forward();
end;

-- ABR counts a frame with a bad VCRC, and its write is rewound
rule "receive data packet, bad VCRC"
  forward_count > 0 & forward[0].kind = DATA
==>
begin
  arrive(forward[0].credits, forward[0].seq);
  abr := (abr + forward[0].credits) % MODULUS;
  pop_forward();
end;

-- a malformed length is not counted in ABR, so only a resync recovers it
rule "lose data packet, malformed length"
  forward_count > 0 & forward[0].kind = DATA
==>
begin
  expect_seq := (expect_seq + 1) % SEQUENCES;
  pop_forward();
end;

rule "receive flow-control packet, resync ABR"
  forward_count > 0 & forward[0].kind = FLOW
==>
begin
  assert !EARLY_CHECKS | distance(forward[0].fctbs, abr) <= WINDOW "FCTBS behind ABR";
  abr := forward[0].fctbs;
  pop_forward();
end;

rule "resync ABR ahead of the data frame before it"
  RESYNC_OVERTAKES & forward_count > 1 & forward[0].kind = DATA & forward[1].kind = FLOW
==>
begin
  abr := forward[1].fctbs;
  for i: 1..FORWARD_DEPTH-2 do
    if i + 1 < forward_count then
      forward[i] := forward[i+1];
    else
      undefine forward[i];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[FORWARD_DEPTH-1];
end;

rule "lose flow-control packet on the data side, bad LPCRC"
  forward_count > 0 & forward[0].kind = FLOW
==>
begin
  pop_forward();
end;

rule "read oldest packet"
  stored_count > 0
==>
begin
  occupied := occupied - stored[0];
  if freed + stored[0] >= PARTITION then
    freed := PARTITION;
  else
    freed := freed + stored[0];
  end;
  if freed >= THRESHOLD then
    fc_pending := true;
  end;
  for i: 0..PARTITION-2 do
    if i + 1 < stored_count then
      stored[i] := stored[i+1];
    else
      undefine stored[i];
    end;
  end;
  stored_count := stored_count - 1;
  undefine stored[PARTITION-1];
end;

rule "flow-control period elapses"
  PERIODIC_FC & !period_due
==>
begin
  period_due := true;
end;

rule "send flow-control packet"
  (fc_pending | period_due) & reverse_count < REVERSE_DEPTH
==>
begin
  reverse[reverse_count] := fccl_rx();
  reverse_count := reverse_count + 1;
  fc_pending := false;
  period_due := false;
  freed := 0;
end;

-- properties

invariant "credits owned once"
  !EARLY_CHECKS
  | occupied + in_flight() + allowance(fccl_tx) <= PARTITION
    & forall i: 0..REVERSE_DEPTH-1 do
        i >= reverse_count | occupied + in_flight() + allowance(reverse[i]) <= PARTITION
      end;

invariant "limit within the window"
  !EARLY_CHECKS | distance(fccl_tx, granted) <= WINDOW;

invariant "quiet link admits the head packet"
  (queued = 0 & forward_count = 0 & reverse_count = 0 & stored_count = 0 & abr = fctbs)
  -> distance(fccl_rx(), (granted + head) % MODULUS) <= WINDOW;

liveness "a grant can always be reached"
  queued < OUTSTANDING & eligible(head);
