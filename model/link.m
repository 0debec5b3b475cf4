-- Fabric link credit protocol

const
  BUFFER_SIZE: 3;
  MAX_UPDATES: 2;
  PICK_CREDITS: 2;
  CHANNEL_DEPTH: 2;
  MODULUS: 8;

type
  Side: scalarset(2);
  Counter: 0..MODULUS - 1;
  Updates: 0..MAX_UPDATES;
  Entries: 0..BUFFER_SIZE;
  LinkState: enum { TRAINING, UP };

  Packet: record
    count: Updates;
    ready: boolean;
    ack: boolean;
    sent: Counter;
    freed: Counter;
    old: boolean;
    unsafe: boolean;
  end;

  Channel: record
    length: 0..CHANNEL_DEPTH;
    packets: array [0..CHANNEL_DEPTH - 1] of Packet;
  end;

  Port: record
    link: LinkState;
    ack: boolean;
    blanking: boolean;
    status_due: boolean;
    freed_changed: boolean;
    sent: Counter;
    received: Counter;
    freed: Counter;
    peer_freed: Counter;
    committed: Entries;
    partial: Updates;
  end;

var
  port: array [Side] of Port;
  channel: array [Side] of Channel;
  calm: boolean;

function other(e: Side): Side;
begin
  for p: Side do
    if p != e then
      return p;
    endif;
  endfor;
  error "an end has no peer";
end;

function credit(e: Side): Counter;
begin
  return (port[e].peer_freed + MODULUS - port[e].sent) % MODULUS;
end;

function in_use(e: Side): 0..BUFFER_SIZE + MAX_UPDATES;
begin
  return port[e].committed + port[e].partial;
end;

function in_flight(e: Side): 0..CHANNEL_DEPTH * MAX_UPDATES;
var
  total: 0..CHANNEL_DEPTH * MAX_UPDATES;
begin
  total := 0;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[e].length then
      total := total + channel[e].packets[i].count;
    endif;
  endfor;
  return total;
end;

-- Channel

function old_in(e: Side): boolean;
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[e].length then
      if channel[e].packets[i].old then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function unsafe_in(e: Side): boolean;
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[e].length then
      if channel[e].packets[i].unsafe then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push(e: Side; packet: Packet);
var
  marked: Packet;
begin
  assert channel[e].length < CHANNEL_DEPTH "push on a full channel";

  -- mark a packet sent before the sender has seen the last of the receiver's old packets
  marked := packet;
  marked.old := false;
  marked.unsafe := old_in(other(e));
  channel[e].packets[channel[e].length] := marked;
  channel[e].length := channel[e].length + 1;
end;

procedure pop(e: Side);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < channel[e].length then
      channel[e].packets[i] := channel[e].packets[i + 1];
    else
      undefine channel[e].packets[i];
    endif;
  endfor;
  undefine channel[e].packets[CHANNEL_DEPTH - 1];
  channel[e].length := channel[e].length - 1;
end;

-- Link state changes

procedure enter_training(e: Side; ack: boolean);
begin
  port[e].link := TRAINING;
  port[e].ack := ack;
  port[e].status_due := false;
  port[e].freed_changed := false;
  undefine port[e].sent;
  undefine port[e].received;
  undefine port[e].freed;
  undefine port[e].peer_freed;
end;

procedure enter_up(e: Side);
begin
  port[e].link := UP;
  port[e].sent := 0;
  port[e].received := 0;
  port[e].peer_freed := 0;
  port[e].freed := BUFFER_SIZE - in_use(e);
  port[e].status_due := true;
  port[e].freed_changed := false;
end;

-- Receive buffer

procedure write_updates(e: Side; count: Updates);
begin
  -- clear the updates of an earlier damaged packet at this header
  port[e].partial := 0;
  assert in_use(e) + count <= BUFFER_SIZE "receive buffer overrun";
  port[e].partial := count;
end;

procedure commit(e: Side; packet: Packet);
begin
  port[e].committed := port[e].committed + packet.count;
  port[e].partial := 0;
end;

procedure use_counts(e: Side; packet: Packet);
var
  missed: Counter;
begin
  port[e].received := (port[e].received + packet.count) % MODULUS;

  -- credit the updates the peer sent and this end never committed
  missed := (packet.sent + MODULUS - port[e].received) % MODULUS;
  assert missed < MODULUS / 2 "trailer sent count behind the received count";
  if missed > 0 then
    port[e].freed := (port[e].freed + missed) % MODULUS;
    port[e].freed_changed := true;
  endif;
  port[e].received := packet.sent;
  port[e].peer_freed := packet.freed;
  assert credit(e) <= BUFFER_SIZE "peer freed count gives more credit than the buffer holds";
end;

procedure receive_good(e: Side; packet: Packet);
begin
  write_updates(e, packet.count);

  if port[e].link = TRAINING then
    if !packet.ready then
      assert packet.count = 0 "status packet carries updates";
      port[e].ack := true;
      if packet.ack then
        enter_up(e);
      endif;
      port[e].partial := 0;
    elsif port[e].ack then
      -- the packet that brings the link up is used after the counts restart
      enter_up(e);
      commit(e, packet);
      use_counts(e, packet);
    else
      -- drop a ready packet left over from the peer's last session
      port[e].partial := 0;
    endif;
  else
    if packet.ready & packet.ack then
      commit(e, packet);
      use_counts(e, packet);
    elsif !packet.ready & !packet.ack then
      port[e].partial := 0;
      enter_training(e, true);
    elsif !packet.ready & packet.ack then
      port[e].partial := 0;
    else
      error "ready packet without ack";
    endif;
  endif;
end;

procedure restart(e: Side);
begin
  enter_training(e, false);
  port[e].blanking := true;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[e].length then
      channel[e].packets[i].unsafe := true;
    endif;
    if i < channel[other(e)].length then
      channel[other(e)].packets[i].old := true;
    endif;
  endfor;
end;

startstate "both ends leave reset"
begin
  calm := false;
  for e: Side do
    undefine port[e];
    enter_training(e, false);
    port[e].blanking := false;
    port[e].committed := 0;
    port[e].partial := 0;
    channel[e].length := 0;
    undefine channel[e].packets;
  endfor;
end;

ruleset e: Side do

  -- Transmit

  rule "send status packet"
    port[e].link = TRAINING & channel[other(e)].length < CHANNEL_DEPTH
  ==>
  var
    packet: Packet;
  begin
    undefine packet;
    packet.count := 0;
    packet.ready := false;
    packet.ack := port[e].ack;
    push(other(e), packet);
  end;

  -- the 256-cycle timer is far longer than a flight, so it is taken as firing only on an empty channel
  rule "send count-0 packet"
    port[e].link = UP & channel[other(e)].length < CHANNEL_DEPTH
    & (port[e].status_due | port[e].freed_changed | channel[other(e)].length = 0)
  ==>
  var
    packet: Packet;
  begin
    undefine packet;
    packet.count := 0;
    packet.ready := true;
    packet.ack := true;
    packet.sent := port[e].sent;
    packet.freed := port[e].freed;
    push(other(e), packet);
    port[e].status_due := false;
    port[e].freed_changed := false;
  end;

  ruleset count: 1..MAX_UPDATES do
    rule "send update packet"
      !calm & port[e].link = UP & !port[e].status_due
      & credit(e) >= PICK_CREDITS
      & channel[other(e)].length < CHANNEL_DEPTH
    ==>
    var
      packet: Packet;
    begin
      undefine packet;
      packet.count := count;
      packet.ready := true;
      packet.ack := true;
      port[e].sent := (port[e].sent + count) % MODULUS;
      packet.sent := port[e].sent;
      packet.freed := port[e].freed;
      push(other(e), packet);
      port[e].freed_changed := false;
    end;
  endruleset;

  -- Receive

  rule "receive good packet"
    channel[e].length > 0 & !port[e].blanking
  ==>
  begin
    receive_good(e, channel[e].packets[0]);
    pop(e);
  end;

  rule "drop packet while blanking"
    port[e].blanking & channel[e].length > 0
  ==>
  begin
    pop(e);
  end;

  rule "lose packet"
    !calm & channel[e].length > 0
  ==>
  begin
    pop(e);
  end;

  rule "lose trailer"
    !calm & channel[e].length > 0 & channel[e].packets[0].count > 0 & !port[e].blanking
  ==>
  begin
    write_updates(e, channel[e].packets[0].count);
    pop(e);
  end;

  rule "pass update to the top"
    port[e].committed > 0
  ==>
  begin
    port[e].committed := port[e].committed - 1;
    if port[e].link = UP then
      port[e].freed := (port[e].freed + 1) % MODULUS;
      port[e].freed_changed := true;
    endif;
  end;

  -- Resets

  rule "core reset"
    !calm
  ==>
  begin
    restart(e);
    port[e].committed := 0;
    port[e].partial := 0;
  end;

  rule "receive reset"
    !calm
  ==>
  begin
    restart(e);
    port[e].partial := 0;
  end;

  -- Drop received packets after a restart until every packet sent before the peer could see it is gone
  rule "blanking ends"
    port[e].blanking & !unsafe_in(e) & !old_in(other(e))
  ==>
  begin
    port[e].blanking := false;
  end;

endruleset;

-- Errors, resets and new updates stop for good, so that the liveness property
-- below is checked on the runs that follow
rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

-- Properties

invariant "sender credits, buffer entries and updates in flight within the buffer size"
  forall e: Side do
    port[other(e)].link = UP -> credit(other(e)) + in_use(e) + in_flight(e) <= BUFFER_SIZE
  end;

liveness "once errors, resets and traffic stop, both ends come up, idle, with every credit back"
  !calm | forall e: Side do
    port[e].link = UP & !port[e].blanking & channel[e].length = 0 & in_use(e) = 0
    & credit(e) = BUFFER_SIZE
  end;
