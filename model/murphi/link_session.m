const
  DEPTH : 2;
  LINK : 3;
  RESETS : 8;
  FLIGHT_INITS : 2;

  SESSION_CHECK : true;
  CORE_RESET_CLEARS_SESSION : false;
  ADVANCE_WITH_INIT_UNSENT : false;

  CHECK_EPISODE : true;
  CHECK_CREDITS : true;

type
  Count : 0..DEPTH;
  -- wider than the queue, so that variants without credit checks still run
  DieCount : 0..2 * DEPTH;
  Total : 0..(LINK + 5) * DEPTH + LINK;
  Session : 0..3;
  Episode : 0..RESETS;
  Age : 0..FLIGHT_INITS;
  Cell : 0..LINK - 1;
  Fill : 0..LINK;

  Phase : enum { MARKER, OPEN };
  TransmitKind : enum { INIT, CREDIT };

  -- episode numbers the port's resets and is read only by the checks
  -- age counts the initialization flits sent during the flit's round trip
  ReceiveFlit : record
    session : Session;
    marked : boolean;
    episode : Episode;
    age : Age;
  end;

  TransmitFlit : record
    kind : TransmitKind;
    count : Count;
    session : Session;
    episode : Episode;
    age : Age;
  end;

var
  -- port
  session : Session;
  aligned : boolean;
  phase : Phase;
  queue : Count;
  freed : Count;
  -- undefined once the initialization flit is sent
  init_count : Count;
  episode : Episode;

  -- link, oldest flit in cell 0
  receive_link : array [Cell] of ReceiveFlit;
  transmit_link : array [Cell] of TransmitFlit;

  -- die link layer
  die_training : boolean;
  die_credits : DieCount;
  die_session : Session;
  die_marker : boolean;
  die_episode : Episode;

-- link channels

function receive_fill() : Fill;
var n : Fill;
begin
  n := 0;
  for c : Cell do
    if !isundefined(receive_link[c].marked) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function transmit_fill() : Fill;
var n : Fill;
begin
  n := 0;
  for c : Cell do
    if !isundefined(transmit_link[c].kind) then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure pop_receive();
begin
  for c : Cell do
    if c < LINK - 1 then
      receive_link[c] := receive_link[c + 1];
    endif;
  end;
  undefine receive_link[LINK - 1];
end;

procedure pop_transmit();
begin
  for c : Cell do
    if c < LINK - 1 then
      transmit_link[c] := transmit_link[c + 1];
    endif;
  end;
  undefine transmit_link[LINK - 1];
end;

-- flight bound

-- a die flit's round trip starts at the oldest initialization flit still on its way to the die
function window_age() : Age;
begin
  for c : Cell do
    if !isundefined(transmit_link[c].kind) then
      if transmit_link[c].kind = INIT then
        return transmit_link[c].age;
      endif;
    endif;
  end;
  return 0;
end;

function oldest_age() : Age;
var n : Age;
begin
  n := window_age();
  for c : Cell do
    if !isundefined(receive_link[c].marked) then
      if receive_link[c].age > n then
        n := receive_link[c].age;
      endif;
    endif;
  end;
  return n;
end;

procedure age_flights();
begin
  for c : Cell do
    if !isundefined(receive_link[c].marked) then
      receive_link[c].age := receive_link[c].age + 1;
    endif;
    if !isundefined(transmit_link[c].kind) then
      if transmit_link[c].kind = INIT then
        transmit_link[c].age := transmit_link[c].age + 1;
      endif;
    endif;
  end;
end;

-- port state

function current(flit : ReceiveFlit) : boolean;
begin
  return !SESSION_CHECK | flit.session = session;
end;

-- credits that the current episode has granted and not yet taken back
function granted() : Total;
var n : Total;
begin
  n := queue + freed;
  if !isundefined(init_count) then
    n := n + init_count;
  endif;
  for c : Cell do
    if !isundefined(transmit_link[c].kind) then
      if transmit_link[c].episode = episode then
        n := n + transmit_link[c].count;
      endif;
    endif;
    if !isundefined(receive_link[c].marked) then
      if receive_link[c].episode = episode then
        n := n + 1;
      endif;
    endif;
  end;
  if !die_training then
    if die_episode = episode then
      n := n + die_credits;
    endif;
  endif;
  return n;
end;

-- the die cannot have taken an initialization flit that was never sent
procedure advance_session();
begin
  if ADVANCE_WITH_INIT_UNSENT | isundefined(init_count) then
    session := (session + 1) % 4;
  endif;
end;

procedure retrain();
begin
  undefine receive_link;
  undefine transmit_link;
  die_training := true;
  undefine die_credits;
  undefine die_session;
  undefine die_marker;
  undefine die_episode;
end;

-- start after power-on, with the first initialization flit formed

startstate
begin
  session := 0;
  aligned := false;
  phase := MARKER;
  queue := 0;
  freed := 0;
  init_count := DEPTH;
  episode := 0;
  retrain();
end;

-- die

rule "die takes a transmit flit"
  transmit_fill() > 0
==>
var flit : TransmitFlit;
begin
  flit := transmit_link[0];
  pop_transmit();
  if flit.kind = INIT then
    die_training := false;
    die_credits := flit.count;
    die_session := flit.session;
    die_marker := true;
    die_episode := flit.episode;
  else
    if die_training then
      error "credit flit ahead of the initialization flit";
    endif;
    if CHECK_CREDITS & die_credits + flit.count > DEPTH then
      error "die holds more credits than the queue has entries";
    endif;
    die_credits := die_credits + flit.count;
  endif;
end;

rule "die sends a transaction"
  !die_training & die_credits > 0 & receive_fill() < LINK
==>
var cell : Cell;
begin
  cell := receive_fill();
  receive_link[cell].session := die_session;
  receive_link[cell].marked := die_marker;
  receive_link[cell].episode := die_episode;
  receive_link[cell].age := window_age();
  die_credits := die_credits - 1;
  die_marker := false;
end;

-- port

rule "port takes a receive flit"
  receive_fill() > 0
==>
var flit : ReceiveFlit;
begin
  flit := receive_link[0];
  pop_receive();

  -- lane deskew drops every flit ahead of the first marked one
  if flit.marked then
    aligned := true;
  endif;

  if aligned & phase = OPEN & !current(flit) then
    error "flit of another session after the marker";
  endif;
  if aligned & phase = MARKER & current(flit) & !flit.marked then
    error "flit of the port's session ahead of its marker";
  endif;

  -- a waiting port drops a flit of another session, which takes no credit
  if aligned & (phase = OPEN | current(flit)) then
    if CHECK_EPISODE & flit.episode != episode then
      error "port accepted a flit sent before its last reset";
    endif;
    if queue = DEPTH then
      error "transaction arrived at a full ingress queue";
    endif;
    queue := queue + 1;
    phase := OPEN;
  endif;
end;

rule "ing takes the queue head"
  queue > 0
==>
begin
  queue := queue - 1;
  freed := freed + 1;
end;

rule "port sends the initialization flit"
  !isundefined(init_count) & transmit_fill() < LINK & oldest_age() < FLIGHT_INITS
==>
var cell : Cell;
begin
  age_flights();
  cell := transmit_fill();
  transmit_link[cell].kind := INIT;
  transmit_link[cell].count := init_count;
  transmit_link[cell].session := session;
  transmit_link[cell].episode := episode;
  transmit_link[cell].age := 1;
  undefine init_count;
end;

rule "port sends credits"
  isundefined(init_count) & freed > 0 & transmit_fill() < LINK
==>
var cell : Cell;
begin
  cell := transmit_fill();
  transmit_link[cell].kind := CREDIT;
  transmit_link[cell].count := freed;
  transmit_link[cell].episode := episode;
  freed := 0;
end;

-- resets, each taken as one step from assertion to release

rule "core reset"
  episode < RESETS
==>
begin
  episode := episode + 1;
  if CORE_RESET_CLEARS_SESSION then
    session := 0;
  else
    advance_session();
  endif;
  aligned := false;
  phase := MARKER;
  queue := 0;
  freed := 0;
  init_count := DEPTH;
end;

rule "receive reset"
  episode < RESETS
==>
begin
  episode := episode + 1;
  advance_session();
  aligned := false;
  phase := MARKER;
  freed := 0;
  init_count := DEPTH - queue;
  retrain();
end;

rule "power-on reset"
  episode < RESETS
==>
begin
  episode := episode + 1;
  session := 0;
  aligned := false;
  phase := MARKER;
  queue := 0;
  freed := 0;
  init_count := DEPTH;
  retrain();
end;

-- properties

invariant "credits and queued entries add up to the depth"
  !CHECK_CREDITS | granted() = DEPTH;

liveness "link returns to full credit with the port open"
  receive_fill() = 0 & transmit_fill() = 0
  & queue = 0 & freed = 0 & isundefined(init_count) & phase = OPEN
  & !die_training & die_credits = DEPTH & die_episode = episode;

cover "flit of an earlier session waits behind the port's reset"
  phase = MARKER & receive_fill() > 0 & receive_link[0].episode != episode;

cover "lane deskew aligned on a flit of an earlier session"
  aligned & phase = MARKER;

cover "die sends in the new session with an older flit still in flight"
  !die_training & die_episode = episode & receive_fill() >= 2
  & receive_link[0].episode != episode & receive_link[1].episode = episode;

cover "initialization flit grants less than the depth"
  transmit_fill() > 0
  & transmit_link[0].kind = INIT & transmit_link[0].count < DEPTH;

cover "ingress queue full"
  queue = DEPTH;

cover "session value used again after power-on"
  phase = OPEN & episode > session;

cover "die keeps the power-on session across four resets"
  !die_training & die_episode = 0 & episode >= 4;

cover "flit from four resets back reaches the port"
  receive_fill() > 0 & receive_link[0].episode + 4 <= episode;

cover "round trip holds the most initialization flits allowed"
  oldest_age() = FLIGHT_INITS;
