-- Killdeer-ROB tracker pipeline model, cycle by cycle

-- sizes
const
  PSN_SPACE: 4;           -- stands for 2^24
  HALF_SPACE: 2;          -- stands for 2^23, so no PSN lands beyond the window here
  WINDOW: 2;              -- stands for 128
  FLOWS: 2;               -- flows f and f+128, lanes 0 and 1 of one macro word
  WORDS: 4;               -- sweep addresses, stands for 128
  INIT_PSN: 3;
  ACK_EVERY: 2;
  HOLE_FILL_ACK: false;   -- eco1 trigger
  WB_PATCH: true;
  FULL_FLOW_COMPARE: true;

type
  psn_t: 0..PSN_SPACE-1;
  flow_t: scalarset(FLOWS);
  word_t: 0..WORDS-1;
  advance_t: 0..WINDOW;
  class_t: enum { ACCEPT, DUPLICATE, OLD_DUPLICATE, OVERRUN };
  kind_t: enum { EMPTY, PACKET, INIT, SWEEP };

  state_t: record
    epsn: psn_t;
    bitmap: array [0..WINDOW-1] of boolean;
    count: 0..ACK_EVERY-1;
  end;

  -- one lane of the state and bitmap macros, poison stands for X
  lane_t: record
    poison: boolean;
    value: state_t;
  end;

  -- Packet and init slots always belong to our word, so only sweep slots carry flow[6:0] (word).
  slot_t: record
    kind: kind_t;
    flow: flow_t;
    word: word_t;
    psn: psn_t;
    match: array [1..3] of boolean;
    data: lane_t;
    result: state_t;
  end;

var
  sweeping: boolean;
  sweep_addr: word_t;
  own_word: word_t;
  swept: boolean;

  -- macros and their read data register
  memory: array [flow_t] of lane_t;
  read_data: array [flow_t] of lane_t;

  -- stage registers
  parse: slot_t;
  rd: slot_t;
  rdq: slot_t;
  upd: slot_t;
  wb: slot_t;

  -- sequential model, updated in order at UPD
  reference: array [flow_t] of state_t;

procedure empty_slot(var s: slot_t);
begin
  undefine s;
  s.kind := EMPTY;
end;

procedure clear_state(var s: state_t; epsn: psn_t);
begin
  s.epsn := epsn;
  for b: 0..WINDOW-1 do s.bitmap[b] := false; end;
  s.count := 0;
end;

function own_sweep(s: slot_t): boolean;
begin
  if s.kind = SWEEP then return s.word = own_word; end;
  return false;
end;

function writes_flow(s: slot_t; flow: flow_t): boolean;
begin
  if s.kind = PACKET | s.kind = INIT then return s.flow = flow; end;
  return own_sweep(s);
end;

-- overwrites() of u_parse
function slot_match(ahead: slot_t; flow: flow_t): boolean;
begin
  if ahead.kind = SWEEP then return ahead.word = own_word; end;
  if ahead.kind = PACKET | ahead.kind = INIT then
    if FULL_FLOW_COMPARE then return ahead.flow = flow; end;
    return true;
  end;
  return false;
end;

function clean(value: state_t): lane_t;
var l: lane_t;
begin
  l.poison := false;
  l.value := value;
  return l;
end;

-- classification, bit set, advance and ACK count of one packet
procedure update(var s: state_t; psn: psn_t; var class: class_t; var advance: advance_t; var ack: boolean);
var d: psn_t;
    stopped: boolean;
begin
  d := (psn + PSN_SPACE - s.epsn) % PSN_SPACE;
  advance := 0;
  if d >= HALF_SPACE then
    class := OLD_DUPLICATE;
  elsif d >= WINDOW then
    class := OVERRUN;
  elsif s.bitmap[psn % WINDOW] then
    class := DUPLICATE;
  else
    class := ACCEPT;
    s.bitmap[psn % WINDOW] := true;
    stopped := false;
    for offset: 0..WINDOW-1 do
      if !stopped & s.bitmap[(s.epsn + offset) % WINDOW] then
        advance := advance + 1;
      else
        stopped := true;
      end;
    end;
    for offset: 0..WINDOW-1 do
      if offset < advance then
        s.bitmap[(s.epsn + offset) % WINDOW] := false;
      end;
    end;
    s.epsn := (s.epsn + advance) % PSN_SPACE;
  end;

  ack := s.count + 1 >= ACK_EVERY | (HOLE_FILL_ACK & advance > 1);
  if ack then
    s.count := 0;
  else
    s.count := s.count + 1;
  end;
end;

-- sequential state of a flow as the next header will see it
procedure apply(var s: state_t; slot: slot_t; flow: flow_t);
var class: class_t;
    advance: advance_t;
    ack: boolean;
begin
  if slot.kind = PACKET & slot.flow = flow then update(s, slot.psn, class, advance, ack); end;
  if slot.kind = INIT & slot.flow = flow then clear_state(s, INIT_PSN); end;
  if own_sweep(slot) then clear_state(s, 0); end;
end;

function view(flow: flow_t): state_t;
var s: state_t;
begin
  s := reference[flow];
  apply(s, rdq, flow);
  apply(s, rd, flow);
  apply(s, parse, flow);
  return s;
end;

-- one clock edge with a new slot entering PARSE
procedure clock(incoming: slot_t);
var next_parse: slot_t;
    next_rdq: slot_t;
    next_upd: slot_t;
    next_read: array [flow_t] of lane_t;
    input: lane_t;
    expected: state_t;
    class: class_t;
    expected_class: class_t;
    advance: advance_t;
    expected_advance: advance_t;
    ack: boolean;
    expected_ack: boolean;
begin
  -- UPD: the slot just ahead from the UPD register, else the RDQ data
  next_upd := rdq;
  undefine next_upd.match;
  undefine next_upd.data;
  undefine next_upd.psn;
  if rdq.kind = PACKET then
    if rdq.match[1] then
      cover "forward from UPD" upd.kind = PACKET;
      cover "forward sweep from UPD" upd.kind = SWEEP;
      cover "forward init from UPD" upd.kind = INIT;
      input := clean(upd.result);
    else
      input := rdq.data;
    end;
    assert !input.poison "UPD used X from the macro";

    next_upd.result := input.value;
    update(next_upd.result, rdq.psn, class, advance, ack);
    expected := reference[rdq.flow];
    update(expected, rdq.psn, expected_class, expected_advance, expected_ack);
    assert class = expected_class "classification differs from the sequential model";
    assert ack = expected_ack "ACK request differs from the sequential model";
    assert next_upd.result = expected "updated state differs from the sequential model";
    cover "hole fill" advance > 1;
    cover "ACK raised" ack;
    reference[rdq.flow] := expected;
  elsif rdq.kind = INIT then
    clear_state(next_upd.result, INIT_PSN);
    reference[rdq.flow] := next_upd.result;
  elsif rdq.kind = SWEEP then
    clear_state(next_upd.result, 0);
    if own_sweep(rdq) then
      for f: flow_t do clear_state(reference[f], 0); end;
      swept := true;
    end;
  end;

  -- RDQ: lane select, then the slot two ahead from the UPD register over the one three ahead
  -- from the WB register, whose write lands on the read edge
  next_rdq := rd;
  undefine next_rdq.match[2];
  undefine next_rdq.match[3];
  if rd.kind = PACKET then
    cover "read on the edge of a write to the other lane"
      !rd.match[3] & wb.kind = PACKET & !read_data[rd.flow].poison;
    if rd.match[2] then
      cover "patch from UPD" upd.kind = PACKET;
      cover "patch sweep from UPD" upd.kind = SWEEP;
      cover "patch init from UPD" upd.kind = INIT;
      cover "patch from UPD over WB" rd.match[3];
      next_rdq.data := clean(upd.result);
    elsif WB_PATCH & rd.match[3] then
      cover "patch from WB" wb.kind = PACKET;
      cover "patch sweep from WB" wb.kind = SWEEP;
      cover "patch init from WB" wb.kind = INIT;
      next_rdq.data := clean(wb.result);
    else
      next_rdq.data := read_data[rd.flow];
    end;
  end;

  -- RD: macros read only for packets, X on the lanes written on the same edge
  for f: flow_t do
    if parse.kind = PACKET then
      if writes_flow(upd, f) then
        undefine next_read[f];
        next_read[f].poison := true;
      else
        next_read[f] := memory[f];
      end;
    else
      undefine next_read[f];
    end;
  end;

  -- PARSE: compares against the three slots ahead
  next_parse := incoming;
  if incoming.kind = PACKET then
    cover "sweep of another word ahead"
      (parse.kind = SWEEP & !own_sweep(parse)) | (rd.kind = SWEEP & !own_sweep(rd))
      | (rdq.kind = SWEEP & !own_sweep(rdq));
    next_parse.match[1] := slot_match(parse, incoming.flow);
    next_parse.match[2] := slot_match(rd, incoming.flow);
    next_parse.match[3] := slot_match(rdq, incoming.flow);
  end;

  -- WB: masked write of the lanes that belong to the slot
  for f: flow_t do
    if writes_flow(upd, f) then
      memory[f] := clean(upd.result);
    end;
  end;

  wb := upd;
  undefine wb.flow;
  undefine wb.word;
  upd := next_upd;
  rdq := next_rdq;
  rd := parse;
  read_data := next_read;
  parse := next_parse;

  -- Forget our word once no sweep slot can still be compared or written, so that the states
  -- after the sweep merge.
  if !sweeping & parse.kind != SWEEP & rd.kind != SWEEP & rdq.kind != SWEEP & upd.kind != SWEEP then
    undefine own_word;
  end;
end;

ruleset word: word_t do
  startstate
  begin
    for f: flow_t do
      undefine memory[f];
      memory[f].poison := true;
      undefine reference[f];
    end;
    undefine read_data;
    empty_slot(parse);
    empty_slot(rd);
    empty_slot(rdq);
    empty_slot(upd);
    empty_slot(wb);
    sweeping := true;
    sweep_addr := 0;
    own_word := word;
    swept := false;
  end;
end;

-- slot sources
rule "sweep slot"
  sweeping
==>
var s: slot_t;
begin
  empty_slot(s);
  s.kind := SWEEP;
  s.word := sweep_addr;
  if sweep_addr = WORDS-1 then
    sweeping := false;
    undefine sweep_addr;
  else
    sweep_addr := sweep_addr + 1;
  end;
  clock(s);
end;

rule "idle slot"
  !sweeping
==>
var s: slot_t;
begin
  empty_slot(s);
  clock(s);
end;

ruleset flow: flow_t; choice: 0..2 do
  rule "header"
    !sweeping
  ==>
  var s: slot_t;
      ahead: state_t;
  begin
    -- next in order, one past it, just behind
    empty_slot(s);
    s.kind := PACKET;
    s.flow := flow;
    ahead := view(flow);
    s.psn := (ahead.epsn + choice + (choice = 2 ? PSN_SPACE - 3 : 0)) % PSN_SPACE;
    clock(s);
  end;
end;

ruleset flow: flow_t do
  rule "flow init slot"
    !sweeping
  ==>
  var s: slot_t;
  begin
    empty_slot(s);
    s.kind := INIT;
    s.flow := flow;
    clock(s);
  end;
end;

invariant "written-back state equals the sequential model"
  swept -> forall f: flow_t do
    writes_flow(upd, f) | (!memory[f].poison & memory[f].value = reference[f])
  endforall;
