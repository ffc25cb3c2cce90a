const
  DEPTH : 2;
  LINK : 3;
  RESETS : 8;
  FLIGHT_ADVANCES : 2;

  SESSION_CHECK : true;
  CORE_RESET_CLEARS_SESSION : false;
  ADVANCE_ON_LOAD : false;
  RECEIVE_RESET_COUNTS_OFFERED : true;
  SEARCH_BY_SESSION : true;
  SPLIT_AT_RELEASE : true;

  CHECK_EPISODE : true;
  CHECK_CREDITS : true;

type
  Count : 0..DEPTH;
  -- wider than the queue, so that variants without credit checks still run
  DieCount : 0..2 * DEPTH;
  Total : 0..(LINK + 5) * DEPTH + LINK;
  Session : 0..3;
  Episode : 0..RESETS;
  Age : 0..FLIGHT_ADVANCES;
  Cell : 0..LINK - 1;
  Fill : 0..LINK;

  TransmitKind : enum { INIT, CREDIT };

  -- episode numbers the port's resets and is read only by the checks
  -- age counts advancing episodes and is undefined until the round trip begins
  ReceiveFlit : record
    session : Session;
    marked : boolean;
    split : boolean;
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
  taken : boolean;
  aligned : boolean;
  half_held : boolean;
  waiting : boolean;
  queue : Count;
  freed : Count;
  init_pending : boolean;
  episode : Episode;

  -- transmit register at the pins, undefined when empty
  offered : TransmitFlit;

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

-- a round trip begins when an initialization flit crosses the transmit pins and covers every die flit sent before
-- the die takes it, so a die flit's round trip begins at the oldest initialization flit still on its way to the die
function init_on_way() : boolean;
begin
  for c : Cell do
    if !isundefined(transmit_link[c].kind) then
      if transmit_link[c].kind = INIT then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function oldest_age() : Age;
var n : Age;
begin
  n := 0;
  for c : Cell do
    if !isundefined(receive_link[c].age) then
      if receive_link[c].age > n then
        n := receive_link[c].age;
      endif;
    endif;
    if !isundefined(transmit_link[c].age) then
      if transmit_link[c].age > n then
        n := transmit_link[c].age;
      endif;
    endif;
  end;
  return n;
end;

procedure open_round_trips();
begin
  for c : Cell do
    if !isundefined(receive_link[c].marked) & isundefined(receive_link[c].age) then
      receive_link[c].age := 0;
    endif;
  end;
end;

procedure age_flights();
begin
  for c : Cell do
    if !isundefined(receive_link[c].age) then
      receive_link[c].age := receive_link[c].age + 1;
    endif;
    if !isundefined(transmit_link[c].age) then
      transmit_link[c].age := transmit_link[c].age + 1;
    endif;
  end;
end;

-- port state

function current(flit : ReceiveFlit) : boolean;
begin
  return !SESSION_CHECK | flit.session = session;
end;

function init_offered() : boolean;
begin
  if isundefined(offered.kind) then
    return false;
  endif;
  return offered.kind = INIT & offered.session = session;
end;

-- session advance
function core_advances() : boolean;
begin
  return !CORE_RESET_CLEARS_SESSION & taken;
end;

function receive_advances() : boolean;
begin
  return taken | (RECEIVE_RESET_COUNTS_OFFERED & init_offered());
end;

-- credits that the current episode has granted and not yet taken back
function granted() : Total;
var n : Total;
begin
  n := queue + freed;
  if init_pending then
    n := n + DEPTH - queue;
  endif;
  if !isundefined(offered.kind) then
    if offered.episode = episode then
      n := n + offered.count;
    endif;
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

procedure restart_search();
begin
  aligned := false;
  half_held := false;
  waiting := false;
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
  taken := false;
  restart_search();
  queue := 0;
  freed := 0;
  init_pending := true;
  episode := 0;
  undefine offered;
  retrain();
end;

-- die

rule "die takes the offered flit at the pins"
  !isundefined(offered.kind) & transmit_fill() < LINK
==>
var cell : Cell;
begin
  cell := transmit_fill();
  transmit_link[cell] := offered;
  if offered.kind = INIT then
    transmit_link[cell].age := 0;
    open_round_trips();
    if offered.session = session then
      taken := true;
    endif;
  endif;
  undefine offered;
end;

rule "die link layer takes a transmit flit"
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
  elsif die_training then
    -- credit flit held across a receive reset
    if flit.episode = episode then
      error "credit flit ahead of the initialization flit";
    endif;
  else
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
  receive_link[cell].split := false;
  receive_link[cell].episode := die_episode;
  if init_on_way() then
    receive_link[cell].age := oldest_age();
  endif;
  die_credits := die_credits - 1;
  die_marker := false;
end;

-- port

rule "port takes a receive flit"
  receive_fill() > 0
==>
var
  flit : ReceiveFlit;
  accept : boolean;
begin
  flit := receive_link[0];
  pop_receive();

  -- marker search on both lane groups
  -- a group keeps a marked entry until the other group has one too. once one group holds the entry of a split
  -- flit, the other group's next marked entry belongs to another flit.
  accept := aligned;
  if !aligned & flit.marked & (!SEARCH_BY_SESSION | current(flit)) then
    if flit.split then
      half_held := true;
    elsif half_held then
      error "lane groups paired the entries of two flits";
    else
      aligned := true;
      waiting := !SEARCH_BY_SESSION;
      accept := true;
    endif;
  endif;

  -- unpack wait of the earlier design
  if accept & waiting then
    if current(flit) then
      waiting := false;
    else
      accept := false;
    endif;
  endif;

  if accept then
    if !current(flit) then
      error "flit of another session after the marker search";
    endif;
    if CHECK_EPISODE & flit.episode != episode then
      error "port accepted a flit sent before its last reset";
    endif;
    if queue = DEPTH then
      error "transaction arrived at a full ingress queue";
    endif;
    queue := queue + 1;
  endif;
end;

rule "ing takes the queue head"
  queue > 0
==>
begin
  queue := queue - 1;
  if !init_pending then
    freed := freed + 1;
  endif;
end;

-- counts formed at the load
rule "port loads the initialization flit"
  init_pending & isundefined(offered.kind)
==>
begin
  offered.kind := INIT;
  offered.count := DEPTH - queue;
  offered.session := session;
  offered.episode := episode;
  init_pending := false;
  if ADVANCE_ON_LOAD then
    taken := true;
  endif;
end;

rule "port loads a credit flit"
  !init_pending & freed > 0 & isundefined(offered.kind)
==>
begin
  offered.kind := CREDIT;
  offered.count := freed;
  offered.episode := episode;
  freed := 0;
end;

-- resets, each taken as one step from assertion to release

-- the release may keep one group's entries of the first flits while the other group still drops them
ruleset split : Fill do
  rule "core reset"
    episode < RESETS & split <= receive_fill() & (SPLIT_AT_RELEASE | split = 0)
    & (!core_advances() | oldest_age() < FLIGHT_ADVANCES)
  ==>
  begin
    episode := episode + 1;
    if CORE_RESET_CLEARS_SESSION then
      session := 0;
      taken := false;
    elsif core_advances() then
      session := (session + 1) % 4;
      taken := false;
      age_flights();
    endif;
    restart_search();
    queue := 0;
    freed := 0;
    init_pending := true;
    undefine offered;
    for c : Cell do
      if c < split then
        receive_link[c].split := true;
      endif;
    end;
  end;
end;

-- a receive reset ends every round trip, so the flight bound does not hold it back
rule "receive reset"
  episode < RESETS
==>
begin
  episode := episode + 1;
  if receive_advances() then
    session := (session + 1) % 4;
    taken := false;
  endif;
  restart_search();
  freed := 0;
  init_pending := true;
  retrain();
end;

rule "power-on reset"
  episode < RESETS
==>
begin
  episode := episode + 1;
  session := 0;
  taken := false;
  restart_search();
  queue := 0;
  freed := 0;
  init_pending := true;
  undefine offered;
  retrain();
end;

-- properties

invariant "credits and queued entries add up to the depth"
  !CHECK_CREDITS | granted() = DEPTH;

liveness "link returns to full credit with the port open"
  receive_fill() = 0 & transmit_fill() = 0 & isundefined(offered.kind)
  & queue = 0 & freed = 0 & !init_pending & aligned
  & !die_training & die_credits = DEPTH & die_episode = episode;

cover "flit of an earlier session waits behind the port's reset"
  !aligned & receive_fill() > 0 & receive_link[0].episode != episode;

cover "marked flit of another session reaches the marker search"
  !aligned & receive_fill() > 0 & receive_link[0].marked & receive_link[0].session != session;

cover "marked flit split by a core reset release reaches the marker search"
  !aligned & receive_fill() > 0 & receive_link[0].marked & receive_link[0].split;

cover "die sends in the new session with an older flit still in flight"
  !die_training & die_episode = episode & receive_fill() >= 2
  & receive_link[0].episode != episode & receive_link[1].episode = episode;

cover "initialization flit grants less than the depth"
  !isundefined(offered.kind) & offered.kind = INIT & offered.count < DEPTH;

cover "initialization flit still offered after a receive reset"
  !isundefined(offered.kind) & offered.kind = INIT & offered.episode != episode;

cover "credit flit still offered after a receive reset"
  !isundefined(offered.kind) & offered.kind = CREDIT & offered.episode != episode;

cover "ingress queue full"
  queue = DEPTH;

cover "session value used again after power-on"
  aligned & episode > session;

cover "die keeps the power-on session across four resets"
  !die_training & die_episode = 0 & episode >= 4;

cover "flit from four resets back reaches the port"
  receive_fill() > 0 & receive_link[0].episode + 4 <= episode;

cover "round trip holds the most advancing episodes allowed"
  oldest_age() = FLIGHT_ADVANCES;
