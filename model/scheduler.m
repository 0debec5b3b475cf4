-- Top scheduler and bank pipeline

const
  PORTS: 2;
  BINS: 2;
  ALL_BINS: BINS + 1;
  BANKS: 2;
  RING: 2;
  WINDOW: 2;
  PACKET: 2;
  GAP: 2;
  TX_CREDITS: 2;
  TX_LOOP: 3;

type
  PortId: 0..PORTS - 1;
  BinId: 0..BINS - 1;
  BankId: 0..BANKS - 1;
  Slot: 0..RING - 1;
  Fill: 0..RING;
  Choice: 0..BINS;
  Expiry: 0..BINS + 1;
  PortChoice: 0..PORTS;
  BankChoice: 0..BANKS;
  Entry: 0..WINDOW;

  Bin: record
    tail: Slot;
    count: Fill;
    outstanding: Fill;
    next_hop: PortId;
    written: array [Slot] of boolean;
  end;

  Window: record
    refilled: boolean;
    length: Entry;
    entries: array [0..WINDOW - 1] of BinId;
  end;

  Stream: record
    active: boolean;
    started: boolean;
    fresh: boolean;
    bin: BinId;
    slot: Slot;
    left: 0..PACKET;
  end;

  Scheduler: record
    stream: Stream;
    chosen: Choice;
    hold: 0..GAP - 1;
    round_robin: BinId;
    tx_credits: 0..TX_CREDITS;
    tx_loop: array [1..TX_LOOP - 1] of boolean;
  end;

var
  bins: array [BinId] of Bin;
  windows: array [PortId] of Window;
  schedulers: array [PortId] of Scheduler;
  write_pointer: array [BankId] of PortId;
  start_pointer: PortId;

function bank_of(b: BinId; s: Slot): BankId;
begin
  return (b + s) % BANKS;
end;

function in_loop(p: PortId): 0..TX_LOOP;
var
  total: 0..TX_LOOP;
begin
  total := 0;
  for i := 1 to TX_LOOP - 1 do
    if schedulers[p].tx_loop[i] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- A port can choose in this cycle only with no choice of its own in flight and with
-- its stream idle or on its last read
function may_choose(p: PortId): boolean;
begin
  return schedulers[p].chosen = BINS & (!schedulers[p].stream.active | schedulers[p].stream.left = 1);
end;

-- One core_clk cycle: every decision is taken from the state at the start of the
-- cycle, and the state is changed only after all of them. A port chooses a bin in
-- one cycle and takes its count in the next, and a stream's start is decided a
-- cycle ahead, so a stream can start two cycles after it is loaded. next_hop is the
-- port that the registered eligible flags offer the bin to.
procedure cycle(expired: Expiry; peer_ready: array [PortId] of boolean; blank: boolean);
var
  read_bank: array [BankId] of boolean;
  granted: array [PortId] of boolean;
  starts: array [PortId] of boolean;
  picked: array [PortId] of Choice;
  request: array [PortId] of array [BankId] of Entry;
  accepted: array [PortId] of BankChoice;
  seen: array [BinId] of boolean;
  written_bin: array [BinId] of boolean;
  best: PortChoice;
  b: BinId;
  k: BankId;
  n: 0..PACKET;
  position: Entry;
  idle: boolean;
  progress: boolean;
begin
  -- note whether the pipeline starts the cycle empty or waiting on a gap, and count
  -- a cycle blanked by a NEXT_HOP write as a move
  idle := true;
  progress := blank;
  for p: PortId do
    if windows[p].length > 0 | schedulers[p].stream.active | schedulers[p].chosen < BINS then
      idle := false;
    endif;
    if schedulers[p].hold > 0 | schedulers[p].chosen < BINS | schedulers[p].stream.fresh then
      progress := true;
    endif;
  endfor;
  for j: BinId do
    if bins[j].count > 0 | bins[j].outstanding > 0 then
      idle := false;
    endif;
  endfor;

  -- grant running streams
  for i: BankId do
    read_bank[i] := false;
  endfor;
  for p: PortId do
    granted[p] := false;
    starts[p] := false;
    if schedulers[p].stream.active & schedulers[p].stream.started then
      k := bank_of(schedulers[p].stream.bin, schedulers[p].stream.slot);
      assert !read_bank[k] "two running streams read one bank";
      assert schedulers[p].tx_credits > 0 "packet reads not on consecutive cycles: no TX credit";
      read_bank[k] := true;
      granted[p] := true;
    endif;
  endfor;

  -- start waiting streams on free banks, lowest port after the last one started
  for i: BankId do
    best := PORTS;
    for step := 1 to PORTS do
      if best = PORTS & !read_bank[i] then
        alias q: (start_pointer + step) % PORTS do
          if schedulers[q].stream.active & !schedulers[q].stream.started & !schedulers[q].stream.fresh
             & bank_of(schedulers[q].stream.bin, schedulers[q].stream.slot) = i then
            best := q;
          endif;
        endalias;
      endif;
    endfor;
    if best < PORTS then
      assert !read_bank[i] "two reads of one bank in a cycle";
      assert !granted[best] "two read grants for one port in a cycle";
      assert schedulers[best].tx_credits > 0 "stream starts without a TX credit";
      read_bank[i] := true;
      granted[best] := true;
      starts[best] := true;
    endif;
  endfor;

  -- find each window's oldest candidate for every bank
  for p: PortId do
    for i: BankId do
      request[p][i] := WINDOW;
    endfor;
    for j: BinId do
      seen[j] := false;
    endfor;
    for e := 0 to WINDOW - 1 do
      if e < windows[p].length then
        b := windows[p].entries[e];
        if !seen[b] then
          seen[b] := true;
          k := bank_of(b, bins[b].tail);
          if bins[b].count + bins[b].outstanding < RING & !read_bank[k] & request[p][k] = WINDOW then
            request[p][k] := e;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- grant each bank to one window round robin, and accept the oldest grant
  for p: PortId do
    accepted[p] := BANKS;
  endfor;
  for i: BankId do
    best := PORTS;
    for step := 1 to PORTS do
      if best = PORTS & request[(write_pointer[i] + step) % PORTS][i] < WINDOW then
        best := (write_pointer[i] + step) % PORTS;
      endif;
    endfor;
    if best < PORTS then
      if accepted[best] = BANKS then
        accepted[best] := i;
      elsif request[best][i] < request[best][accepted[best]] then
        accepted[best] := i;
      endif;
    endif;
  endfor;

  -- read the granted slots and take a TX credit for each
  for p: PortId do
    if granted[p] then
      alias stream: schedulers[p].stream do
        b := stream.bin;
        assert bins[b].written[stream.slot] "slot read twice or before it was written";
        bins[b].written[stream.slot] := false;
        bins[b].outstanding := bins[b].outstanding - 1;
        schedulers[p].tx_credits := schedulers[p].tx_credits - 1;
        if starts[p] then
          start_pointer := p;
        endif;
        stream.started := true;
        stream.slot := (stream.slot + 1) % RING;
        stream.left := stream.left - 1;
        if stream.left = 0 then
          stream.active := false;
          stream.started := false;
          undefine stream.bin;
          undefine stream.slot;
          schedulers[p].hold := GAP - 2;
        endif;
      endalias;
    elsif schedulers[p].hold > 0 & !schedulers[p].stream.active then
      schedulers[p].hold := schedulers[p].hold - 1;
    endif;
  endfor;

  -- choose one eligible bin per idle port, round robin, also in the cycle of the
  -- stream's last read
  for p: PortId do
    picked[p] := BINS;
    if !schedulers[p].stream.active & schedulers[p].hold = 0 & schedulers[p].chosen = BINS & peer_ready[p] & !blank then
      for step := 1 to BINS do
        if picked[p] = BINS then
          b := (schedulers[p].round_robin + step) % BINS;
          if bins[b].next_hop = p
             & (bins[b].count >= PACKET | (bins[b].count > 0 & (expired = b | expired = ALL_BINS))) then
            picked[p] := b;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- take the packets chosen in the last cycle, with their bin counts
  for p: PortId do
    if schedulers[p].chosen < BINS then
      b := schedulers[p].chosen;
      assert !schedulers[p].stream.active "a pick meets a stream that still reads";
      assert bins[b].count > 0 "a chosen bin is empty at its pick";
      n := PACKET;
      if bins[b].count < PACKET then
        n := bins[b].count;
      endif;
      alias stream: schedulers[p].stream do
        stream.active := true;
        stream.started := false;
        stream.fresh := true;
        stream.bin := b;
        stream.slot := (bins[b].tail + RING - bins[b].count) % RING;
        stream.left := n;
      endalias;
      schedulers[p].round_robin := b;
      bins[b].count := bins[b].count - n;
      bins[b].outstanding := bins[b].outstanding + n;
    elsif schedulers[p].stream.active then
      schedulers[p].stream.fresh := false;
    endif;
    schedulers[p].chosen := picked[p];
  endfor;

  -- write the accepted window entries
  for j: BinId do
    written_bin[j] := false;
  endfor;
  for p: PortId do
    if accepted[p] < BANKS then
      k := accepted[p];
      assert !read_bank[k] "a write meets a read on one bank";
      write_pointer[k] := p;
      position := request[p][k];
      b := windows[p].entries[position];
      assert !written_bin[b] "one bin written twice in a cycle";
      written_bin[b] := true;
      assert !bins[b].written[bins[b].tail] "slot overwritten before it was read";
      bins[b].written[bins[b].tail] := true;
      bins[b].tail := (bins[b].tail + 1) % RING;
      bins[b].count := bins[b].count + 1;
      for e := 0 to WINDOW - 2 do
        if e >= position then
          if e + 1 < windows[p].length then
            windows[p].entries[e] := windows[p].entries[e + 1];
          else
            undefine windows[p].entries[e];
          endif;
        endif;
      endfor;
      undefine windows[p].entries[WINDOW - 1];
      windows[p].length := windows[p].length - 1;
    endif;
  endfor;

  -- return TX credits that have gone round the loop
  for p: PortId do
    if schedulers[p].tx_loop[TX_LOOP - 1] then
      schedulers[p].tx_credits := schedulers[p].tx_credits + 1;
    endif;
    for i := TX_LOOP - 1 to 2 by -1 do
      schedulers[p].tx_loop[i] := schedulers[p].tx_loop[i - 1];
    endfor;
    schedulers[p].tx_loop[1] := granted[p];
    windows[p].refilled := false;
    if granted[p] | picked[p] < BINS | accepted[p] < BANKS then
      progress := true;
    endif;
  endfor;

  -- with every peer ready and every timeout expired, a cycle must move something
  if peer_ready[0] & peer_ready[1] & expired = ALL_BINS then
    assert idle | progress "deadlock: a cycle with ready inputs moves nothing";
  endif;
end;

startstate "core reset released"
begin
  for j: BinId do
    bins[j].tail := 0;
    bins[j].count := 0;
    bins[j].outstanding := 0;
    bins[j].next_hop := j % PORTS;
    for s: Slot do
      bins[j].written[s] := false;
    endfor;
  endfor;
  for p: PortId do
    windows[p].refilled := false;
    windows[p].length := 0;
    undefine windows[p].entries;
    schedulers[p].stream.active := false;
    schedulers[p].stream.started := false;
    schedulers[p].stream.fresh := false;
    undefine schedulers[p].stream.bin;
    undefine schedulers[p].stream.slot;
    schedulers[p].stream.left := 0;
    schedulers[p].chosen := BINS;
    schedulers[p].hold := 0;
    schedulers[p].round_robin := BINS - 1;
    schedulers[p].tx_credits := TX_CREDITS;
    for i := 1 to TX_LOOP - 1 do
      schedulers[p].tx_loop[i] := false;
    endfor;
  endfor;
  for i: BankId do
    write_pointer[i] := PORTS - 1;
  endfor;
  start_pointer := PORTS - 1;
end;

-- Clock edges and inputs

-- The peer credit test and the expiry of a bin's timeout are free inputs of each cycle.
-- They matter only to a port that can choose, so a port that cannot takes one value of
-- each, the one under which the deadlock check runs.
ruleset expired: Expiry; ready0: boolean; ready1: boolean do
  rule "cycle"
    (expired >= BINS | (bins[expired].count > 0 & bins[expired].count < PACKET))
    & (may_choose(0) | ready0) & (may_choose(1) | ready1)
    & (may_choose(0) | may_choose(1) | expired = ALL_BINS)
  ==>
  var
    peer_ready: array [PortId] of boolean;
  begin
    peer_ready[0] := ready0;
    peer_ready[1] := ready1;
    cycle(expired, peer_ready, false);
  end;
endruleset;

ruleset p: PortId; b: BinId do
  rule "window refill"
    !windows[p].refilled & windows[p].length < WINDOW
  ==>
  begin
    windows[p].entries[windows[p].length] := b;
    windows[p].length := windows[p].length + 1;
    windows[p].refilled := true;
  end;
endruleset;

-- A NEXT_HOP write is seen by the eligible flags in the next cycle, and that cycle
-- offers no bin to any port. The write and that cycle are one step here, since the
-- register port cannot write in two consecutive cycles. The cycle's peer and timeout
-- inputs matter only to choices, so they are fixed at the values that allow every
-- choice. Writes to bin 0 alone give both pairings of the two bins' next hops, one
-- port or two, so bin 1 keeps port 1.
rule "NEXT_HOP write"
  true
==>
var
  peer_ready: array [PortId] of boolean;
begin
  bins[0].next_hop := (bins[0].next_hop + 1) % PORTS;
  peer_ready[0] := true;
  peer_ready[1] := true;
  cycle(ALL_BINS, peer_ready, true);
end;

-- Properties

invariant "TX buffer holds no more than its credits allow"
  forall p: PortId do
    schedulers[p].tx_credits + in_loop(p) <= TX_CREDITS
  end;

invariant "ring holds only what was written and not read"
  forall j: BinId do
    bins[j].count + bins[j].outstanding <= RING
  end;
