const
  SLOTS : 2;
  TRANSACTIONS : 3;

  ACK_RETIRES_ON_SEND : false;
  HAZARD_BY_ADDRESS : false;
  CORE_RESET : true;
  SYNC_AFTER_RESET : true;
  FRESH_TAGS : false;

  CHECK_READ_DATA : true;
  CHECK_FLAG_DATA : true;
  CHECK_ORDER : true;
  CHECK_OWNERSHIP : true;

type
  Slot : scalarset(SLOTS);
  Index : 1..TRANSACTIONS;
  Value : 0..TRANSACTIONS;

  Kind : enum { WRITE_DATA, WRITE_FLAG, COMPLETION, READ_DATA };
  Progress : enum { QUEUED, ISSUED, EFFECTIVE, ANSWERED, VOID };
  Home : enum { DATA_HOME, FLAG_HOME };
  EntryState : enum { WAITING, DONE, ACKED, CONFIRMED };
  SyncPhase : enum { SYNC_IDLE, SYNC_REQUEST, SYNC_ACKNOWLEDGED, SYNC_RELEASE };

  Entry : record
    state : EntryState;
    txn : Index;
  end;

  Response : record
    txn : Index;
    value : Value;
  end;

var
  -- die program, filled as the die sends
  program : array [Index] of Kind;
  progress : array [Index] of Progress;
  sent : Value;

  -- proxy tracker, one stream
  entry : array [Slot] of Entry;

  -- fabric channels, one cell per tag
  request : array [Slot] of Index;
  response : array [Slot] of Response;
  ack : array [Slot] of Index;
  confirm : array [Slot] of Index;
  result : array [Index] of Value;

  -- homes and consumer
  held : array [Slot] of Index;
  memory : array [Home] of Value;
  delivered : Value;
  observed : Value;

  sync : SyncPhase;
  resets : 0..1;
  used : array [Slot] of boolean;

-- transaction attributes

function posted(k : Index) : boolean;
begin
  return program[k] = WRITE_DATA | program[k] = WRITE_FLAG;
end;

function ordered(k : Index) : boolean;
begin
  return program[k] != READ_DATA;
end;

function home(k : Index) : Home;
begin
  if program[k] = WRITE_DATA | program[k] = READ_DATA then
    return DATA_HOME;
  endif;
  return FLAG_HOME;
end;

-- proxy state

function busy(t : Slot) : boolean;
begin
  return !isundefined(entry[t].state);
end;

function head(want_ordered : boolean) : Value;
begin
  for k : Index do
    if k <= sent then
      if progress[k] = QUEUED & ordered(k) = want_ordered then
        return k;
      endif;
    endif;
  end;
  return 0;
end;

function unconfirmed_older(k : Index; posted_only : boolean) : boolean;
begin
  return exists t : Slot do
    busy(t) & entry[t].txn < k & ordered(entry[t].txn) & entry[t].state != CONFIRMED
    & (!posted_only | posted(entry[t].txn))
  endexists;
end;

function read_may_issue(r : Index) : boolean;
begin
  if HAZARD_BY_ADDRESS then
    return !exists t : Slot do
      busy(t) & posted(entry[t].txn) & home(entry[t].txn) = home(r) & entry[t].state != CONFIRMED
    endexists;
  endif;
  return !exists t : Slot do
    busy(t) & ordered(entry[t].txn) & entry[t].state != CONFIRMED
  endexists;
end;

-- a variant may hand each transaction a tag never used before
function may_allocate(t : Slot) : boolean;
begin
  return !busy(t) & (!FRESH_TAGS | !used[t]);
end;

function fabric_holds(t : Slot) : boolean;
begin
  return !isundefined(request[t]) | !isundefined(response[t].txn) | !isundefined(ack[t])
    | !isundefined(confirm[t]) | !isundefined(held[t]);
end;

function fabric_empty() : boolean;
begin
  return forall t : Slot do !fabric_holds(t) endforall;
end;

-- reference values for the checks

function latest_write(kind : Kind; k : Index) : Value;
var latest : Value;
begin
  latest := 0;
  for j : Index do
    if j < k then
      if program[j] = kind & progress[j] != VOID then
        latest := j;
      endif;
    endif;
  end;
  return latest;
end;

function older_pending(k : Index; posted_only : boolean) : boolean;
begin
  return exists j : Index do
    j < k & ordered(j) & (!posted_only | posted(j))
    & progress[j] != EFFECTIVE & progress[j] != VOID
  endexists;
end;

-- channel writes

procedure post_request(t : Slot; k : Index);
begin
  if !isundefined(request[t]) then
    error "two fab_req messages with one tag in flight";
  endif;
  request[t] := k;
end;

procedure post_response(t : Slot; k : Index; is_read : boolean; v : Value);
begin
  if !isundefined(response[t].txn) then
    error "two fab_rsp messages with one tag in flight";
  endif;
  response[t].txn := k;
  if is_read then
    response[t].value := v;
  endif;
end;

procedure post_ack(t : Slot; k : Index);
begin
  if !isundefined(ack[t]) then
    error "two fab_ack messages with one tag in flight";
  endif;
  ack[t] := k;
end;

procedure post_confirm(t : Slot; k : Index);
begin
  if !isundefined(confirm[t]) then
    error "two fab_done messages with one tag in flight";
  endif;
  confirm[t] := k;
end;

-- proxy actions

procedure allocate(t : Slot; k : Index);
begin
  if CHECK_OWNERSHIP & fabric_holds(t) then
    error "tag reused while the fabric can still answer it";
  endif;
  if FRESH_TAGS then
    used[t] := true;
  endif;
  entry[t].state := WAITING;
  entry[t].txn := k;
  progress[k] := ISSUED;
  post_request(t, k);
end;

procedure advance_head();
var leaving : array [Slot] of boolean;
begin
  for t : Slot do
    leaving[t] := busy(t);
    if leaving[t] then
      leaving[t] := ordered(entry[t].txn) & entry[t].state = CONFIRMED
        & !unconfirmed_older(entry[t].txn, false);
    endif;
  end;
  for t : Slot do
    if leaving[t] then
      undefine entry[t];
    endif;
  end;
end;

startstate
begin
  undefine program;
  undefine progress;
  sent := 0;
  undefine entry;
  undefine request;
  undefine response;
  undefine ack;
  undefine confirm;
  undefine result;
  undefine held;
  for h : Home do
    memory[h] := 0;
  end;
  delivered := 0;
  observed := 0;
  sync := SYNC_IDLE;
  resets := 0;
  for t : Slot do
    used[t] := false;
  end;
end;

-- die

ruleset kind : Kind do
  rule "die sends a transaction"
    sent < TRANSACTIONS
  ==>
  begin
    sent := sent + 1;
    program[sent] := kind;
    progress[sent] := QUEUED;
  end;
end;

ruleset k : Index do
  rule "die takes a read result"
    !isundefined(result[k])
  ==>
  begin
    if k > sent then
      error "read result the die does not expect";
    endif;
    if progress[k] != ISSUED | program[k] != READ_DATA then
      error "read result the die does not expect";
    endif;
    if CHECK_READ_DATA & result[k] < latest_write(WRITE_DATA, k) then
      error "read returned data older than a posted write ahead of it";
    endif;
    progress[k] := ANSWERED;
    undefine result[k];
  end;
end;

-- proxy

ruleset t : Slot do
  rule "proxy issues a posted write or completion"
    sync = SYNC_IDLE & head(true) != 0 & may_allocate(t)
  ==>
  begin
    allocate(t, head(true));
  end;

  rule "proxy issues a read"
    sync = SYNC_IDLE & head(true) = 0 & head(false) != 0 & may_allocate(t)
    & read_may_issue(head(false))
  ==>
  begin
    allocate(t, head(false));
  end;

  rule "proxy takes fab_rsp"
    !isundefined(response[t].txn)
  ==>
  var response_copy : Response;
  begin
    response_copy := response[t];
    undefine response[t];
    -- stale responses before fab_sync_ack are dropped unchecked
    if sync = SYNC_IDLE then
      if !busy(t) then
        error "fab_rsp for a tag with no request outstanding";
      endif;
      if entry[t].state != WAITING then
        error "fab_rsp for a tag with no request outstanding";
      endif;
      if entry[t].txn != response_copy.txn then
        error "fab_rsp answered a reused tag";
      endif;
      if program[response_copy.txn] = READ_DATA then
        result[response_copy.txn] := response_copy.value;
        undefine entry[t];
      else
        entry[t].state := DONE;
      endif;
    endif;
  end;

  rule "proxy sends fab_ack"
    busy(t) & entry[t].state = DONE & !unconfirmed_older(entry[t].txn, true)
  ==>
  begin
    post_ack(t, entry[t].txn);
    if ACK_RETIRES_ON_SEND then
      entry[t].state := CONFIRMED;
    else
      entry[t].state := ACKED;
    endif;
    advance_head();
  end;

  rule "proxy takes fab_done"
    !isundefined(confirm[t])
  ==>
  var k : Index;
  begin
    k := confirm[t];
    undefine confirm[t];
    if sync = SYNC_IDLE then
      if !busy(t) then
        error "fab_done for a tag with no acknowledgement outstanding";
      endif;
      if entry[t].state != ACKED then
        error "fab_done for a tag with no acknowledgement outstanding";
      endif;
      if entry[t].txn != k then
        error "fab_done answered a reused tag";
      endif;
      entry[t].state := CONFIRMED;
      advance_head();
    endif;
  end;
end;

-- homes

ruleset t : Slot do
  rule "home takes fab_req"
    !isundefined(request[t])
  ==>
  var k : Index;
  begin
    k := request[t];
    undefine request[t];
    if program[k] = READ_DATA then
      if CHECK_ORDER & older_pending(k, false) then
        error "read performed ahead of an older posted write or completion";
      endif;
      post_response(t, k, true, memory[DATA_HOME]);
    else
      if !isundefined(held[t]) then
        error "fab_req for a tag its home still holds";
      endif;
      held[t] := k;
      post_response(t, k, false, 0);
    endif;
  end;

  rule "home takes fab_ack"
    !isundefined(ack[t])
  ==>
  var k : Index;
  begin
    k := ack[t];
    undefine ack[t];
    if isundefined(held[t]) then
      error "fab_ack for a tag its home does not hold";
    endif;
    if held[t] != k then
      error "fab_ack reached another transaction's write";
    endif;
    if CHECK_ORDER & older_pending(k, true) then
      error "write took effect ahead of an older posted write";
    endif;
    switch program[k]
      case WRITE_DATA:
        memory[DATA_HOME] := k;
      case WRITE_FLAG:
        memory[FLAG_HOME] := k;
      case COMPLETION:
        delivered := k;
    endswitch;
    progress[k] := EFFECTIVE;
    undefine held[t];
    if !ACK_RETIRES_ON_SEND then
      post_confirm(t, k);
    endif;
  end;
end;

-- consumer polls the flag home, then reads the data home

rule "consumer sees the flag"
  observed = 0 & memory[FLAG_HOME] != 0
==>
begin
  observed := memory[FLAG_HOME];
end;

rule "consumer sees a completion"
  observed = 0 & delivered != 0
==>
begin
  observed := delivered;
end;

rule "consumer reads the data"
  observed != 0
==>
begin
  if CHECK_FLAG_DATA & memory[DATA_HOME] < latest_write(WRITE_DATA, observed) then
    error "consumer saw the flag before the data written ahead of it";
  endif;
  observed := 0;
end;

-- core reset and fabric synchronization

rule "core reset"
  CORE_RESET & resets = 0 & sent > 0
==>
begin
  resets := 1;
  undefine entry;
  undefine result;
  for k : Index do
    if k <= sent then
      if progress[k] = QUEUED | progress[k] = ISSUED then
        progress[k] := VOID;
      endif;
    endif;
  end;
  if SYNC_AFTER_RESET then
    sync := SYNC_REQUEST;
  endif;
end;

ruleset t : Slot do
  rule "fabric drops an old fab_req"
    sync = SYNC_REQUEST & !isundefined(request[t])
  ==>
  begin
    undefine request[t];
  end;

  rule "fabric drops an old fab_ack"
    sync = SYNC_REQUEST & !isundefined(ack[t])
  ==>
  begin
    undefine ack[t];
  end;

  rule "home drops an old write"
    sync = SYNC_REQUEST & !isundefined(held[t]) & isundefined(ack[t])
  ==>
  begin
    undefine held[t];
  end;
end;

rule "fabric raises fab_sync_ack"
  sync = SYNC_REQUEST & fabric_empty()
==>
begin
  sync := SYNC_ACKNOWLEDGED;
end;

rule "proxy drops fab_sync_req"
  sync = SYNC_ACKNOWLEDGED
==>
begin
  sync := SYNC_RELEASE;
end;

rule "fabric drops fab_sync_ack"
  sync = SYNC_RELEASE
==>
begin
  sync := SYNC_IDLE;
end;

-- properties

invariant "each slot owned by one transaction"
  !CHECK_OWNERSHIP | forall t : Slot do
    busy(t) ->
      (isundefined(request[t]) | request[t] = entry[t].txn)
      & (isundefined(response[t].txn) | response[t].txn = entry[t].txn)
      & (isundefined(ack[t]) | ack[t] = entry[t].txn)
      & (isundefined(confirm[t]) | confirm[t] = entry[t].txn)
      & (isundefined(held[t]) | held[t] = entry[t].txn)
  endforall;

liveness "every transaction finishes"
  sent = TRANSACTIONS & sync = SYNC_IDLE & fabric_empty()
  & forall k : Index do
      progress[k] = EFFECTIVE | progress[k] = ANSWERED | progress[k] = VOID
    endforall
  & forall t : Slot do !busy(t) endforall
  & forall k : Index do isundefined(result[k]) endforall;

cover "consumer holds a flag with data written ahead of it"
  observed != 0 & latest_write(WRITE_DATA, observed) != 0;

cover "read result behind a posted write to its address"
  exists k : Index do
    !isundefined(result[k]) & latest_write(WRITE_DATA, k) != 0
  endexists;

cover "read returns data of a younger posted write"
  exists k : Index do
    !isundefined(result[k]) & result[k] > k
  endexists;

cover "read held at issue"
  head(true) = 0 & head(false) != 0 & !read_may_issue(head(false))
  & exists t : Slot do !busy(t) endexists;

cover "two acknowledgements awaiting confirmation"
  exists t : Slot do
    exists u : Slot do
      t != u & busy(t) & busy(u) & entry[t].state = ACKED & entry[u].state = ACKED
    endexists
  endexists;

cover "stale response dropped before fab_sync_ack"
  !CORE_RESET
  | (sync = SYNC_REQUEST & exists t : Slot do !isundefined(response[t].txn) endexists);
