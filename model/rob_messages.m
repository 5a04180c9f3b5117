-- Killdeer-ROB message model: one flow, sprayed sender, receive window, SACK

-- sizes
const
  PSN_SPACE: 16;          -- stands for 2^24
  HALF_SPACE: 8;          -- old duplicate boundary, stands for 2^23
  WINDOW: 4;              -- stands for 128
  SEND_AHEAD: 5;          -- one beyond the window, so overruns happen
  TOTAL: 9;               -- packets the sender must deliver
  INIT_PSN: 13;           -- first PSN, so the run wraps after three packets
  DATA_SLOTS: 2;          -- copies in the fabric at once
  ACK_SLOTS: 2;           -- descriptors on the return path at once
  ACK_EVERY: 2;
  MAX_RANGES: 1;          -- stands for four
  HOLE_FILL_ACK: false;   -- eco1 trigger
  SENDER_TIMEOUT: true;
  LIFETIME: HALF_SPACE;   -- PSNs a copy may fall behind before the fabric must have dropped it

type
  psn_t: 0..PSN_SPACE-1;
  index_t: 0..TOTAL-1;
  count_t: 0..TOTAL;
  offset_t: 0..WINDOW;
  copies_t: 0..DATA_SLOTS;
  range_t: 0..MAX_RANGES-1;
  class_t: enum { ACCEPT, DUPLICATE, OLD_DUPLICATE, OVERRUN };

  descriptor_t: record
    valid: boolean;
    cum: psn_t;
    ranges: 0..MAX_RANGES;
    start: array [range_t] of offset_t;
    stop: array [range_t] of offset_t;
    more: boolean;
    cum_index: count_t;   -- ghost, never read by the sender
  end;

var
  -- fabric, one counter per packet so that copies carry no order
  copies: array [index_t] of copies_t;
  returns: array [0..ACK_SLOTS-1] of descriptor_t;

  -- receiver, as held in the tracker
  epsn: psn_t;
  bitmap: array [0..WINDOW-1] of boolean;
  ack_count: 0..ACK_EVERY-1;

  -- receiver ghosts
  placed: array [index_t] of 0..2;
  epsn_index: count_t;

  -- sender
  una: count_t;
  next: count_t;
  sacked: array [index_t] of boolean;

function psn_of(i: count_t): psn_t;
begin
  return (INIT_PSN + i) % PSN_SPACE;
end;

function in_flight(): 0..TOTAL*DATA_SLOTS;
var n: 0..TOTAL*DATA_SLOTS;
begin
  n := 0;
  for i: index_t do n := n + copies[i]; end;
  return n;
end;

function free_return(): -1..ACK_SLOTS-1;
begin
  for k: 0..ACK_SLOTS-1 do
    if !returns[k].valid then return k; end;
  end;
  return -1;
end;

procedure clear_descriptor(var m: descriptor_t);
begin
  undefine m;
  m.valid := false;
end;

-- keep the valid descriptors first and in a fixed order
function descriptor_key(m: descriptor_t): 0..100000;
var key: 0..100000;
begin
  if !m.valid then return 100000; end;
  key := m.cum_index * 1000 + m.ranges * 100;
  if m.ranges > 0 then key := key + m.start[0] * 10 + m.stop[0]; end;
  if m.more then key := key + 5000; end;
  return key;
end;

procedure sort_returns();
var swap: descriptor_t;
begin
  for pass: 1..ACK_SLOTS-1 do
    for k: 0..ACK_SLOTS-2 do
      if descriptor_key(returns[k]) > descriptor_key(returns[k+1]) then
        swap := returns[k];
        returns[k] := returns[k+1];
        returns[k+1] := swap;
      end;
    end;
  end;
end;

-- SACK encoder
procedure send_descriptor();
var m: descriptor_t;
    slot: -1..ACK_SLOTS-1;
    below: boolean;
    here: boolean;
    open: 0..WINDOW;
begin
  slot := free_return();
  if slot < 0 then
    return;
  end;

  clear_descriptor(m);
  m.valid := true;
  m.cum := epsn;
  m.cum_index := epsn_index;
  m.ranges := 0;
  m.more := false;

  -- offset 0 is clear after the advance, offset WINDOW is the constant clear bit
  assert !bitmap[epsn % WINDOW] "offset 0 set after advance";
  below := false;
  open := 0;
  for offset: 1..WINDOW do
    if offset = WINDOW then
      here := false;
    else
      here := bitmap[(epsn + offset) % WINDOW];
    end;
    if here & !below then
      open := offset;
    end;
    if below & !here then
      if m.ranges < MAX_RANGES then
        m.start[m.ranges] := open;
        m.stop[m.ranges] := offset;
        m.ranges := m.ranges + 1;
      else
        m.more := true;
        cover "more than the ranges held" true;
      end;
    end;
    below := here;
  end;
  cover "range ends at the constant clear bit" m.ranges > 0 & m.stop[0] = WINDOW;

  returns[slot] := m;
  sort_returns();
end;

-- window tracker
function classify(psn: psn_t): class_t;
var d: psn_t;
begin
  d := (psn + PSN_SPACE - epsn) % PSN_SPACE;
  if d >= HALF_SPACE then return OLD_DUPLICATE; end;
  if d < WINDOW then
    if bitmap[psn % WINDOW] then return DUPLICATE; end;
    return ACCEPT;
  end;
  return OVERRUN;
end;

function expected_class(i: index_t): class_t;
begin
  if i < epsn_index then return OLD_DUPLICATE; end;
  if i < epsn_index + WINDOW then
    if placed[i] > 0 then return DUPLICATE; end;
    return ACCEPT;
  end;
  return OVERRUN;
end;

procedure arrive(i: index_t);
var class: class_t;
    psn: psn_t;
    advance: offset_t;
    stopped: boolean;
    raise: boolean;
begin
  psn := psn_of(i);
  class := classify(psn);
  assert class = expected_class(i) "classification differs from absolute PSN order";

  advance := 0;
  if class = ACCEPT then
    assert placed[i] = 0 "packet placed twice";
    placed[i] := placed[i] + 1;
    bitmap[psn % WINDOW] := true;

    -- advance over set bits and clear them for the next window
    stopped := false;
    for offset: 0..WINDOW-1 do
      if !stopped & bitmap[(epsn + offset) % WINDOW] then
        advance := advance + 1;
      else
        stopped := true;
      end;
    end;
    for offset: 0..WINDOW-1 do
      if offset < advance then
        bitmap[(epsn + offset) % WINDOW] := false;
      end;
    end;
    cover "full window advance" advance = WINDOW;
    cover "expected PSN wraps" epsn + advance >= PSN_SPACE;
    epsn := (epsn + advance) % PSN_SPACE;
    epsn_index := epsn_index + advance;
  end;
  cover "overrun" class = OVERRUN;
  cover "old duplicate at the boundary" class = OLD_DUPLICATE & epsn_index = i + HALF_SPACE;

  -- ACK trigger, every class counts
  raise := false;
  if ack_count + 1 >= ACK_EVERY then
    raise := true;
  end;
  if HOLE_FILL_ACK & advance > 1 then
    raise := true;
  end;
  if raise then
    ack_count := 0;
    send_descriptor();
  else
    ack_count := ack_count + 1;
  end;
end;

-- sender side of a descriptor
procedure take_descriptor(m: descriptor_t);
var k: psn_t;
    cum_index: count_t;
    target: 0..TOTAL+WINDOW;
begin
  k := (m.cum + PSN_SPACE - psn_of(una)) % PSN_SPACE;
  if k > next - una then
    -- an older descriptor overtaken on the return path
    assert PSN_SPACE - k <= HALF_SPACE "cumulative PSN ahead of every PSN sent";
    cover "stale descriptor" true;
    return;
  end;

  cum_index := una + k;
  for i: index_t do
    if i < cum_index then
      assert placed[i] = 1 "cumulative PSN covers a packet never placed";
    end;
  end;

  for r: range_t do
    if r < m.ranges then
      for offset: 1..WINDOW-1 do
        if offset >= m.start[r] & offset < m.stop[r] then
          target := cum_index + offset;
          assert target < next "range covers a PSN never sent";
          assert placed[target] = 1 "range covers a packet never placed";
          sacked[target] := true;
        end;
      end;
    end;
  end;

  una := cum_index;
  for i: index_t do
    if i < una then sacked[i] := false; end;
  end;
end;

startstate
begin
  for i: index_t do
    copies[i] := 0;
    placed[i] := 0;
    sacked[i] := false;
  end;
  for k: 0..ACK_SLOTS-1 do
    clear_descriptor(returns[k]);
  end;
  epsn := INIT_PSN;
  epsn_index := 0;
  for b: 0..WINDOW-1 do bitmap[b] := false; end;
  ack_count := 0;
  una := 0;
  next := 0;
end;

-- sender
rule "send new"
  next < TOTAL & next - una < SEND_AHEAD & in_flight() < DATA_SLOTS
==>
begin
  copies[next] := copies[next] + 1;
  next := next + 1;
end;

ruleset i: index_t do
  rule "retransmit"
    i >= una & i < next & !sacked[i] & in_flight() < DATA_SLOTS
    & (SENDER_TIMEOUT | exists j: index_t do j > i & sacked[j] endexists)
  ==>
  begin
    copies[i] := copies[i] + 1;
  end;
end;

-- fabric, data direction
ruleset i: index_t do
  rule "deliver"
    copies[i] > 0
  ==>
  begin
    copies[i] := copies[i] - 1;
    arrive(i);
  end;

  rule "drop"
    copies[i] > 0
  ==>
  begin
    copies[i] := copies[i] - 1;
  end;

  rule "duplicate"
    copies[i] > 0 & in_flight() < DATA_SLOTS
  ==>
  begin
    copies[i] := copies[i] + 1;
  end;
end;

-- fabric, return direction
ruleset k: 0..ACK_SLOTS-1 do
  rule "return"
    returns[k].valid
  ==>
  var m: descriptor_t;
  begin
    m := returns[k];
    clear_descriptor(returns[k]);
    sort_returns();
    take_descriptor(m);
  end;

  rule "lose descriptor"
    returns[k].valid
  ==>
  begin
    clear_descriptor(returns[k]);
    sort_returns();
  end;

  rule "repeat descriptor"
    returns[k].valid & free_return() >= 0
  ==>
  begin
    returns[free_return()] := returns[k];
    sort_returns();
  end;
end;

rule "finished"
  una = TOTAL
==>
begin
end;

-- The fabric must drop a copy before its flow moves LIFETIME PSNs past it.
assume "fabric lifetime"
  forall i: index_t do copies[i] = 0 | i + LIFETIME >= epsn_index endforall
  & forall k: 0..ACK_SLOTS-1 do !returns[k].valid | returns[k].cum_index + LIFETIME >= una endforall;

invariant "receiver never ahead of the packets placed"
  forall i: index_t do (i < epsn_index) -> placed[i] = 1 endforall;

invariant "sender never ahead of the receiver"
  una <= epsn_index;

liveness "sender finishes"
  una = TOTAL;
