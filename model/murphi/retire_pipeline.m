const
  SLOTS : 4;
  WINDOW : 2;
  RESERVE : 1;
  CREDITS : 2;

  CREDIT_STOPS : true;
  READS_IN_WINDOW : false;
  FREE_AT_CONFIRM : false;
  APPEND_FROM_REGISTER : false;

type
  Slot : scalarset(SLOTS);
  Position : 0..WINDOW;
  Count : 0..SLOTS;
  Credit : 0..CREDITS;

  Kind : enum { READ, WRITE, COMPLETION };
  Phase : enum { ISSUED, DONE, ACK_QUEUED, ACKED, CONFIRMED, RETIRING };
  Offer : enum { NO_OFFER, OFFER_WRITE, OFFER_COMPLETION, OFFER_READ };
  Owed : enum { OWES_RESPONSE, OWES_CONFIRMATION };

  Entry : record
    kind : Kind;
    phase : Phase;
    retired : boolean;
  end;

var
  -- tracker and free list
  entry : array [Slot] of Entry;
  free : array [Slot] of boolean;

  -- stream head window and link list
  window : array [Position] of Slot;
  link : array [Slot] of Slot;
  list_head : Slot;
  list_tail : Slot;

  -- fab_ack output register and read return path
  ack_register : Slot;
  read_pipe : Slot;
  credit : Credit;

  -- ingress heads offered by the partition
  pc_head : Kind;
  np_head : boolean;

  withheld : boolean;

  -- what the fabric still owes each tag
  fabric : array [Slot] of Owed;

  -- age of entries in the stream, for the checks only
  older : array [Slot] of array [Slot] of boolean;

-- tracker queries

function live(s : Slot) : boolean;
begin
  return !isundefined(entry[s].kind);
end;

function listed(s : Slot) : boolean;
begin
  if !live(s) then
    return false;
  endif;
  return READS_IN_WINDOW | entry[s].kind != READ;
end;

function free_count() : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if free[s] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function unconfirmed_ordered() : boolean;
begin
  return exists s : Slot do
    live(s) & entry[s].kind != READ & entry[s].phase != CONFIRMED
  endexists;
end;

-- window queries

function occupied(p : Position) : boolean;
begin
  if p = 0 then
    return false;
  endif;
  return !isundefined(window[p]);
end;

function window_count() : Position;
var n : Position;
begin
  n := 0;
  for p : Position do
    if occupied(p) then
      n := p;
    endif;
  end;
  return n;
end;

function in_window(s : Slot) : boolean;
begin
  return exists p : Position do occupied(p) & window[p] = s endexists;
end;

function in_list(s : Slot) : boolean;
var cursor : Slot;
begin
  if isundefined(list_head) then
    return false;
  endif;
  cursor := list_head;
  for step : 1..SLOTS do
    if cursor = s then
      return true;
    endif;
    if cursor = list_tail then
      return false;
    endif;
    cursor := link[cursor];
  end;
  return false;
end;

function run_length() : Position;
var n : Position;
begin
  n := 0;
  for p : Position do
    if p = n + 1 & occupied(p) then
      if entry[window[p]].phase = CONFIRMED then
        n := p;
      endif;
    endif;
  end;
  return n;
end;

function blocked(p : Position) : boolean;
begin
  return exists q : Position do
    q > 0 & q < p & entry[window[q]].kind = WRITE & entry[window[q]].phase != CONFIRMED
  endexists;
end;

function ack_choice() : Position;
begin
  for p : Position do
    if occupied(p) then
      if entry[window[p]].kind != READ & entry[window[p]].phase = DONE & !blocked(p) then
        return p;
      endif;
    endif;
  end;
  return 0;
end;

function read_ready() : boolean;
begin
  if READS_IN_WINDOW then
    return exists p : Position do
      occupied(p) & entry[window[p]].kind = READ & entry[window[p]].phase = DONE & !blocked(p)
    endexists;
  endif;
  return exists s : Slot do
    live(s) & entry[s].kind = READ & entry[s].phase = DONE
  endexists;
end;

-- issue stage, on the registered state

function issue_kind() : Offer;
begin
  if !isundefined(pc_head) then
    if free_count() = 0 then
      return NO_OFFER;
    endif;
    if pc_head = WRITE then
      return OFFER_WRITE;
    endif;
    return OFFER_COMPLETION;
  endif;
  if np_head & free_count() > RESERVE & !unconfirmed_ordered() then
    return OFFER_READ;
  endif;
  return NO_OFFER;
end;

function offer_allowed(offer : Offer) : boolean;
begin
  switch offer
    case OFFER_WRITE, OFFER_COMPLETION:
      if isundefined(pc_head) then
        return true;
      endif;
      return issue_kind() != NO_OFFER;
    case OFFER_READ:
      if !np_head then
        return true;
      endif;
      return isundefined(pc_head) & issue_kind() = OFFER_READ;
  endswitch;
  return true;
end;

-- checks on retirement and release

procedure retire(s : Slot);
begin
  if entry[s].retired then
    error "entry retired twice";
  endif;
  entry[s].retired := true;
end;

procedure release(s : Slot);
begin
  if !entry[s].retired then
    error "slot freed before its entry retired";
  endif;
  if listed(s) then
    if entry[s].phase != CONFIRMED then
      error "head passed an unconfirmed entry";
    endif;
    for x : Slot do
      if x != s & listed(x) then
        if older[x][s] then
          error "head passed an older entry of its stream";
        endif;
      endif;
    end;
    for x : Slot do
      undefine older[x][s];
    end;
    undefine older[s];
  endif;
  undefine entry[s];
  undefine link[s];
  free[s] := true;
end;

-- one core cycle

procedure clock(offer : Offer; ack_ready : boolean; credit_return : boolean);
var
  run : Position;
  transfer : boolean;
  choice : Position;
  issued : Offer;
  second_beat : boolean;
  start_read : boolean;
  had_list : boolean;
  tail_before : Slot;
  target : Slot;
  count : Position;
  kind : Kind;
begin
  -- decisions on the registered state
  run := run_length();
  transfer := !isundefined(ack_register) & ack_ready;
  choice := 0;
  if isundefined(ack_register) | transfer then
    choice := ack_choice();
  endif;
  issued := issue_kind();
  if issued != NO_OFFER then
    for s : Slot do
      if free[s] then
        target := s;
      endif;
    end;
  endif;
  second_beat := !isundefined(read_pipe);
  start_read := !second_beat & credit >= 2 & read_ready();
  had_list := !isundefined(list_head);
  if had_list then
    tail_before := list_tail;
  endif;

  -- fab_ack register
  if transfer then
    if !isundefined(fabric[ack_register]) then
      error "fab_ack for a tag the fabric has not answered";
    endif;
    fabric[ack_register] := OWES_CONFIRMATION;
    retire(ack_register);
    entry[ack_register].phase := ACKED;
    undefine ack_register;
  endif;
  if choice != 0 then
    for x : Slot do
      if x != window[choice] & live(x) then
        if entry[x].kind = WRITE & entry[x].phase != CONFIRMED & older[x][window[choice]] then
          error "acknowledgement ahead of an older unconfirmed posted write";
        endif;
      endif;
    end;
    ack_register := window[choice];
    entry[window[choice]].phase := ACK_QUEUED;
  endif;

  -- read return path, two beats per read
  if second_beat then
    if READS_IN_WINDOW then
      entry[read_pipe].phase := CONFIRMED;
    else
      release(read_pipe);
    endif;
    undefine read_pipe;
  elsif start_read then
    if READS_IN_WINDOW then
      for p : Position do
        if occupied(p) & isundefined(read_pipe) then
          if entry[window[p]].kind = READ & entry[window[p]].phase = DONE & !blocked(p) then
            read_pipe := window[p];
          endif;
        endif;
      end;
    else
      for s : Slot do
        if live(s) & isundefined(read_pipe) then
          if entry[s].kind = READ & entry[s].phase = DONE then
            read_pipe := s;
          endif;
        endif;
      end;
    endif;
    retire(read_pipe);
    entry[read_pipe].phase := RETIRING;
    credit := credit - 2;
  endif;
  if credit_return then
    credit := credit + 1;
  endif;

  -- head advance past the leading confirmed run
  count := window_count();
  for p : Position do
    if p > 0 & p <= run then
      release(window[p]);
    endif;
  end;
  for p : Position do
    if p > 0 then
      if p + run <= count then
        window[p] := window[p + run];
      else
        undefine window[p];
      endif;
    endif;
  end;

  -- refill one position from the link list
  count := count - run;
  if count < WINDOW & !isundefined(list_head) then
    window[count + 1] := list_head;
    if list_head = list_tail then
      undefine list_head;
      undefine list_tail;
    else
      list_head := link[window[count + 1]];
    endif;
    undefine link[window[count + 1]];
  endif;

  -- allocation
  if issued != NO_OFFER then
    if !free[target] then
      error "slot allocated while held";
    endif;
    if !isundefined(fabric[target]) then
      error "tag reused while the fabric can still answer it";
    endif;
    fabric[target] := OWES_RESPONSE;
    switch issued
      case OFFER_WRITE:
        kind := WRITE;
        undefine pc_head;
      case OFFER_COMPLETION:
        kind := COMPLETION;
        undefine pc_head;
      case OFFER_READ:
        kind := READ;
        np_head := false;
    endswitch;
    free[target] := false;
    entry[target].kind := kind;
    entry[target].phase := ISSUED;
    entry[target].retired := false;
    if listed(target) then
      for x : Slot do
        if x != target & listed(x) then
          older[x][target] := true;
          older[target][x] := false;
        endif;
      end;
      -- the append must see the list as this cycle's refill left it
      if APPEND_FROM_REGISTER then
        if had_list then
          link[tail_before] := target;
        else
          list_head := target;
        endif;
      else
        if isundefined(list_head) then
          list_head := target;
        else
          link[list_tail] := target;
        endif;
      endif;
      list_tail := target;
    endif;
  endif;

  -- ingress heads for the next cycle
  switch offer
    case OFFER_WRITE:
      pc_head := WRITE;
    case OFFER_COMPLETION:
      pc_head := COMPLETION;
    case OFFER_READ:
      np_head := true;
  endswitch;
end;

procedure respond(s : Slot);
begin
  undefine fabric[s];
  if !live(s) then
    error "fab_rsp for a free slot";
  endif;
  if entry[s].phase != ISSUED then
    error "fab_rsp for an entry that is not waiting";
  endif;
  entry[s].phase := DONE;
end;

procedure confirm(s : Slot);
begin
  undefine fabric[s];
  if !live(s) then
    error "fab_done for a free slot";
  endif;
  if entry[s].phase != ACKED then
    error "fab_done for an entry with no acknowledgement outstanding";
  endif;
  entry[s].phase := CONFIRMED;
  if FREE_AT_CONFIRM then
    undefine entry[s];
    free[s] := true;
  endif;
end;

-- ack_ready and credit_return are held low where they change nothing
function inputs_allowed(offer : Offer; ack_ready : boolean; credit_return : boolean) : boolean;
begin
  return (!ack_ready | !isundefined(ack_register))
    & (!credit_return | (credit < CREDITS & !withheld))
    & offer_allowed(offer);
end;

function responding(s : Slot) : boolean;
begin
  if isundefined(fabric[s]) then
    return false;
  endif;
  return fabric[s] = OWES_RESPONSE;
end;

function confirming(s : Slot) : boolean;
begin
  if isundefined(fabric[s]) then
    return false;
  endif;
  return fabric[s] = OWES_CONFIRMATION;
end;

startstate
begin
  undefine entry;
  for s : Slot do
    free[s] := true;
  end;
  undefine window;
  undefine link;
  undefine list_head;
  undefine list_tail;
  undefine ack_register;
  undefine read_pipe;
  credit := CREDITS;
  undefine pc_head;
  np_head := false;
  withheld := false;
  undefine fabric;
  undefine older;
end;

ruleset offer : Offer; ack_ready : boolean; credit_return : boolean do
  rule "cycle"
    inputs_allowed(offer, ack_ready, credit_return)
  ==>
  begin
    clock(offer, ack_ready, credit_return);
  end;

  ruleset r : Slot do
    rule "cycle with fab_rsp"
      responding(r) & inputs_allowed(offer, ack_ready, credit_return)
    ==>
    begin
      clock(offer, ack_ready, credit_return);
      respond(r);
    end;
  end;

  ruleset c : Slot do
    rule "cycle with fab_done"
      confirming(c) & inputs_allowed(offer, ack_ready, credit_return)
    ==>
    begin
      clock(offer, ack_ready, credit_return);
      confirm(c);
    end;
  end;

  ruleset r : Slot; c : Slot do
    rule "cycle with fab_rsp and fab_done"
      responding(r) & confirming(c) & inputs_allowed(offer, ack_ready, credit_return)
    ==>
    begin
      clock(offer, ack_ready, credit_return);
      respond(r);
      confirm(c);
    end;
  end;
end;

rule "die withholds return credit for good"
  CREDIT_STOPS & !withheld
==>
begin
  withheld := true;
end;

-- properties

invariant "free list matches the tracker"
  forall s : Slot do free[s] = !live(s) endforall;

invariant "a free slot is held nowhere"
  forall s : Slot do
    free[s] ->
      !in_window(s) & !in_list(s)
      & (isundefined(ack_register) | ack_register != s)
      & (isundefined(read_pipe) | read_pipe != s)
      & isundefined(fabric[s])
  endforall;

invariant "window is filled from its head"
  forall p : Position do
    (p > 1 & occupied(p)) -> occupied(p - 1)
  endforall;

invariant "every ordered entry sits once in the window or the list"
  forall s : Slot do
    listed(s) -> (in_window(s) != in_list(s))
  endforall;

invariant "window holds the oldest entries in age order"
  forall p : Position do
    forall q : Position do
      (p > 0 & p < q & occupied(q)) -> older[window[p]][window[q]]
    endforall
  endforall
  & forall p : Position do
      forall s : Slot do
        (occupied(p) & in_list(s)) -> older[window[p]][s]
      endforall
    endforall;

liveness "posted writes and completions drain"
  isundefined(pc_head)
  & forall s : Slot do !live(s) | entry[s].kind = READ endforall;

liveness "every entry retires"
  CREDIT_STOPS
  | (isundefined(pc_head) & !np_head & forall s : Slot do free[s] endforall);

cover "window full with an entry waiting in the list"
  window_count() = WINDOW & !isundefined(list_head);

cover "posted write acknowledged past an older unconfirmed completion"
  exists x : Slot do
    exists y : Slot do
      x != y & listed(x) & listed(y)
      & entry[x].kind = COMPLETION & entry[x].phase != CONFIRMED
      & entry[y].kind = WRITE & (entry[y].phase = ACK_QUEUED | entry[y].phase = ACKED)
      & older[x][y]
    endexists
  endexists;

cover "two acknowledgements awaiting confirmation"
  exists x : Slot do
    exists y : Slot do
      x != y & live(x) & live(y) & entry[x].phase = ACKED & entry[y].phase = ACKED
    endexists
  endexists;

cover "read retires while a posted write is unconfirmed"
  !isundefined(read_pipe) & unconfirmed_ordered();

cover "reads hold every slot outside the reserve"
  !CREDIT_STOPS
  | (withheld & exists s : Slot do live(s) & entry[s].kind = READ endexists
     & free_count() <= RESERVE);
