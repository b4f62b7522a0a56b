const
  TENSOR_COUNT: 2;                       -- both in bank 0, so every access meets on one port
  LINE_COUNT: 2;                         -- lines of every pass
  VERSION_MAX: 1;
  ECO: false;                            -- lookups take a matching table write still in flight
  STALE_CYCLES: 3;                       -- from the close's B on, cycles in which a read may miss it
  QUERY_WAIT_MAX: 6;                     -- cycles a poison query may wait for the port

type
  Tensor: scalarset(TENSOR_COUNT);
  Version: 0..VERSION_MAX;
  Lines: 0..LINE_COUNT+1;
  Item: 0..LINE_COUNT;                   -- 0 the pad, a + 1 the line at address a
  Distance: 0..STALE_CYCLES;             -- STALE_CYCLES stands for every later cycle
  Wait: 0..QUERY_WAIT_MAX;

  Kind: enum { OPEN_WRITE, OPEN_READ, WRITE_LINE, READ_LINE };
  Result: enum { NONE, WITHOUT_B, WITH_B };
  Phase: enum { IDLE, WRITING, READ_OPENING, READING, CLOSING };

  Entry: record
    version: Version;
    lines: Lines;
    write: boolean;
    poison: boolean;
  end;

  Mac: record
    reference: array [Item] of boolean;  -- items as XOR terms
    fold: array [Item] of boolean;
  end;

  -- REQUEST UNIT

  Request: record
    valid: boolean;
    kind: Kind;
    tensor: Tensor;
    item: Item;
    data: Entry;                         -- macro data, then the table data register
    closed: boolean;                     -- write-pass close missed by the lookup
    expect: boolean;                     -- open or line: taken; read: in its pass
    checked: boolean;                    -- read issued at or after the close's B
    version: Version;                    -- read: version committed at its handshake
    after_b: Distance;                   -- read: cycles from the close's B to its handshake
  end;

  -- INTEGRITY UNIT

  Update: record
    valid: boolean;
    tensor: Tensor;
    item: Item;
    b: boolean;
    data: Entry;
    mac: Mac;
    forward_update: boolean;             -- take the update register
    forward_open: boolean;               -- take the pass open in the write register
  end;

  Queued: record
    valid: boolean;
    tensor: Tensor;
    item: Item;
    data: Entry;
    mac: Mac;
    b: boolean;
    closing_write: boolean;
  end;

  TableWrite: record
    valid: boolean;
    tensor: Tensor;
    data: Entry;
    mac_valid: boolean;
    mac: Mac;
  end;

  -- POISON QUERY

  Query: record
    valid: boolean;                      -- waiting for the port
    tensor: Tensor;
    wait: Wait;
  end;

  -- MASTER

  View: record
    phase: Phase;
    issued: 0..LINE_COUNT;
    responses: Lines;                    -- B responses still due
    accepted: boolean;
    committed: Version;
    since_b: Distance;                   -- cycles since the last close's B
  end;

var
  table: array [Tensor] of Entry;
  mac: array [Tensor] of Mac;
  reference: array [Tensor] of Entry;    -- the table once every queued write has landed
  reference_mac: array [Tensor] of Mac;
  write: TableWrite;

  aw: Request;                           -- NoC input registers
  ar: Request;
  prefer_aw: boolean;
  stage2: Request;
  stage3: Request;
  close_seen: boolean;
  close_tensor: Tensor;

  grant: Update;                         -- result granted, taken this cycle
  result: Update;
  stage_iu2: Update;
  stage_iu3: Update;
  queued: Queued;
  integrity_read_last: boolean;
  b_first: Queued;                       -- write response path to noc_b
  b_second: Queued;

  query: Query;
  available: array [Tensor] of array [Item] of Result;
  view: array [Tensor] of View;

-- HELPERS

procedure clear_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_update(var update: Update);
begin
  undefine update;
  update.valid := false;
end;

procedure clear_queued(var update: Queued);
begin
  undefine update;
  update.valid := false;
end;

function is_open(kind: Kind): boolean;
begin
  return kind = OPEN_WRITE | kind = OPEN_READ;
end;

function reading(tensor: Tensor): boolean;
begin
  return ar.valid & ar.tensor = tensor
         | stage2.valid & stage2.kind = READ_LINE & stage2.tensor = tensor
         | stage3.valid & stage3.kind = READ_LINE & stage3.tensor = tensor;
end;

function pipeline_empty(): boolean;
begin
  return !write.valid & !aw.valid & !ar.valid & !stage2.valid & !stage3.valid
         & !grant.valid & !result.valid & !stage_iu2.valid & !stage_iu3.valid & !queued.valid
         & !b_first.valid & !b_second.valid & !query.valid;
end;

-- The master counts the responses of its write pass, and the last one of an accepted pass
-- starts the stale window.
procedure response_done(t: Tensor);
begin
  view[t].responses := view[t].responses - 1;
  if view[t].responses = 0 then
    if view[t].accepted then
      view[t].committed := view[t].committed + 1;
      view[t].since_b := 0;
    end;
    view[t].phase := IDLE;
    undefine view[t].issued;
    undefine view[t].responses;
    undefine view[t].accepted;
  end;
end;

-- Integrity unit's update of one item, also used for the reference.
procedure integrate(var entry: Entry; var value: Mac; item: Item);
var closing: boolean;
begin
  closing := entry.lines = 1;
  value.fold[item] := !value.fold[item];
  if closing then
    if entry.write then
      entry.version := entry.version + 1;
      value.reference := value.fold;
    else
      entry.poison := value.fold != value.reference;
    end;
    for i: Item do
      value.fold[i] := false;
    end;
  end;
  entry.lines := entry.lines - 1;
end;

-- MASTER REQUESTS

-- An open waits until no read of its tensor is outstanding, because such a read would be looked
-- up inside the new pass. A read outside a pass may also be sent while a write pass closes, to
-- meet its last B.
function allowed(t: Tensor; event: 0..6+LINE_COUNT): boolean;
begin
  switch event
  case 1:
    return view[t].phase = IDLE & !reading(t) & view[t].committed < VERSION_MAX;
  case 2:
    return view[t].phase = IDLE & !reading(t);
  case 3:
    return view[t].phase = WRITING & view[t].issued < LINE_COUNT;
  case 4:
    return view[t].phase = IDLE
           | view[t].phase = WRITING & view[t].issued = LINE_COUNT
           | view[t].phase = READING & view[t].issued < LINE_COUNT;
  case 0, 5:
    return true;
  else
    return available[t][event - 6] != NONE;
  end;
end;

-- CLOCK

-- At most one new request a cycle from outside: an open of a write pass (event 1) or a read
-- pass (2), a write line (3), a read (4), a poison query (5) or a slice result (6 and up, by item).
ruleset t: Tensor; event: 0..6+LINE_COUNT do
rule "clock"
  allowed(t, event)
==>
var integrity_on: boolean;
var query_urgent: boolean;
var query_first: boolean;
var lookup_free: boolean;
var both_waiting: boolean;
var bank_for_aw: boolean;
var bank_for_ar: boolean;
var open_in_flight: boolean;
var aw_in_flight: boolean;
var hazard: boolean;
var aw_go: boolean;
var ar_go: boolean;
var pick_aw: boolean;
var pick_ar: boolean;
var lookup_on: boolean;
var query_on: boolean;
var open_valid: boolean;
var open_tensor: Tensor;
var open_data: Entry;
var closing_now: boolean;
var open_before: Entry;
var expected: Entry;
var entry: Entry;
var value: Mac;
var next_write: TableWrite;
var next_queued: Queued;
var next_stage2: Request;
var next_stage3: Request;
var next_iu2: Update;
var next_result: Update;
var next_grant: Update;
var next_query: Query;
var admit: boolean;
var taken: boolean;
begin
  -- PORT ARBITRATION
  -- Order: queued write, integrity read, poison query that has waited three cycles, lookup, poison query.
  integrity_on := result.valid & !write.valid;
  query_urgent := query.valid & query.wait >= 3;
  query_first := query_urgent & !write.valid & !integrity_on;
  lookup_free := !write.valid & !integrity_on & !query_first & !integrity_read_last;

  -- STAGE 1 SELECTION
  -- One lookup a cycle. An AW waits while a pass open is in stages 2 and 3, and a pass open
  -- also waits for every AW ahead of it and for an integrity update of its tensor.
  both_waiting := aw.valid & ar.valid;
  bank_for_aw := aw.valid & (!ar.valid | prefer_aw);
  bank_for_ar := ar.valid & (!aw.valid | !prefer_aw);
  open_in_flight := stage2.valid & is_open(stage2.kind) | stage3.valid & is_open(stage3.kind);
  aw_in_flight := stage2.valid & stage2.kind != READ_LINE | stage3.valid & stage3.kind != READ_LINE;
  hazard := false;
  if aw.valid then
    hazard := stage_iu2.valid & stage_iu2.tensor = aw.tensor
              | stage_iu3.valid & stage_iu3.tensor = aw.tensor
              | queued.valid & queued.tensor = aw.tensor;
  end;
  aw_go := bank_for_aw & lookup_free & !open_in_flight
           & (!is_open(aw.kind) | !aw_in_flight & !hazard);
  cover "write line held behind a pass open" bank_for_aw & lookup_free & aw.kind = WRITE_LINE & open_in_flight;
  cover "lookup held in the cycle after an integrity read"
    (bank_for_aw | bank_for_ar) & !write.valid & !integrity_on & !query_first & integrity_read_last;
  cover "poison query ahead of a waiting lookup" query_first & (aw.valid | ar.valid);
  ar_go := bank_for_ar & lookup_free;
  pick_aw := aw_go;
  pick_ar := ar_go;
  lookup_on := (bank_for_aw | bank_for_ar) & lookup_free;
  query_on := query.valid & !write.valid & !integrity_on & (query_first | !lookup_on);

  if (write.valid ? 1 : 0) + (integrity_on ? 1 : 0) + (lookup_on ? 1 : 0) + (query_on ? 1 : 0) > 1 then
    error "two accesses on one table port in one cycle";
  end;

  -- REQUEST UNIT STAGE 3
  open_valid := false;
  next_write.valid := false;
  if stage3.valid then
    alias request: stage3 do
      alias data: request.data do
        switch request.kind
        case OPEN_WRITE, OPEN_READ:
          if data.lines = 0 & !(request.kind = OPEN_WRITE & data.version = VERSION_MAX) then
            open_valid := true;
            open_tensor := request.tensor;
            open_data.version := data.version;
            open_data.lines := LINE_COUNT + 1;
            open_data.write := request.kind = OPEN_WRITE;
            open_data.poison := true;
            available[request.tensor][0] := WITH_B;
            view[request.tensor].accepted := true;
          else
            if request.expect then
              error "open refused outside the stale window";
            end;
            if request.kind = OPEN_WRITE then
              response_done(request.tensor);
            else
              view[request.tensor].phase := IDLE;
              undefine view[request.tensor].issued;
              undefine view[request.tensor].responses;
              undefine view[request.tensor].accepted;
            end;
          end;

        case WRITE_LINE:
          if data.lines != 0 & data.write & !request.closed then
            if !view[request.tensor].accepted then
              error "write line taken into a pass that was refused";
            end;
            if data.version != reference[request.tensor].version then
              error "write line encrypted with a version other than its pass's";
            end;
            available[request.tensor][request.item] := WITH_B;
          else
            if view[request.tensor].accepted then
              error "write line of an open pass refused";
            end;
            response_done(request.tensor);
          end;

        case READ_LINE:
          if request.expect & !(data.lines != 0 & !data.write) then
            error "read of a read pass found no open read pass";
          end;
          if !request.expect & data.lines != 0 & !data.write then
            error "read outside a pass found a read pass open";
          end;
          cover "read sent in the cycle of the close's B" request.checked & request.after_b = 0 & request.version != 0;
          cover "read sent before the close's B used the older version"
            !request.checked & data.version = request.version;
          cover "read sent before the close's B used the committed version"
            !request.checked & data.version != request.version;
          if request.checked & data.version != request.version then
            if ECO | request.after_b >= STALE_CYCLES then
              error "read used a version from before the close";
            end;
          end;
          if data.lines != 0 & !data.write then
            available[request.tensor][request.item] := WITHOUT_B;
          end;
        end;
      end;
    end;
  end;

  -- INTEGRITY UNIT STAGE 3
  -- The update register keeps its data for one cycle after it is queued, which is what a read
  -- three cycles behind it is forwarded from.
  if queued.valid then
    next_queued := queued;
    next_queued.valid := false;
  else
    clear_queued(next_queued);
  end;
  if stage_iu3.valid then
    alias update: stage_iu3 do
      entry := update.data;
      value := update.mac;
      if entry.lines = 0 then
        error "result for a closed pass";
      end;
      integrate(entry, value, update.item);
      next_queued.valid := true;
      next_queued.tensor := update.tensor;
      next_queued.item := update.item;
      next_queued.data := entry;
      next_queued.mac := value;
      next_queued.b := update.b;
      next_queued.closing_write := update.data.lines = 1 & update.data.write;
    end;
  end;

  -- TABLE WRITE REGISTER
  -- A write queued now takes the port in the next cycle, ahead of every read.
  if open_valid & queued.valid then
    error "two table writes queued in one cycle";
  end;
  if open_valid then
    next_write.valid := true;
    next_write.tensor := open_tensor;
    next_write.data := open_data;
    next_write.mac_valid := false;
    undefine next_write.mac;
    if reference[open_tensor].lines != 0 then
      error "pass opened over an open pass";
    end;
    if exists i: Item do reference_mac[open_tensor].fold[i] end then
      error "pass opened on a fold that was not cleared";
    end;
    if open_data.version != reference[open_tensor].version then
      error "pass open wrote back a version other than the committed one";
    end;
    open_before := reference[open_tensor];
    reference[open_tensor] := open_data;
  elsif queued.valid then
    next_write.valid := true;
    next_write.tensor := queued.tensor;
    next_write.data := queued.data;
    next_write.mac_valid := true;
    next_write.mac := queued.mac;
  else
    undefine next_write;
    next_write.valid := false;
  end;

  -- Every update must equal the reference, which applies the results one by one in their order
  if queued.valid then
    entry := reference[queued.tensor];
    value := reference_mac[queued.tensor];
    integrate(entry, value, queued.item);
    if queued.data != entry | queued.mac != value then
      error "integrity update lost or applied twice";
    end;
    reference[queued.tensor] := entry;
    reference_mac[queued.tensor] := value;
  end;

  -- REQUEST UNIT STAGE 2
  -- The table data register takes the macro data. The ECO revision's bypass takes a matching
  -- write from the table write register, queued in the lookup's read cycle, and then from the
  -- integrity update register, queued now. A pass open queued now is not forwarded, so the
  -- lookup is held to the table as it stood before that open.
  closing_now := queued.valid & queued.closing_write;
  if stage2.valid then
    next_stage3 := stage2;
    next_stage3.closed := close_seen & close_tensor = stage2.tensor
                          | closing_now & queued.tensor = stage2.tensor;
    if ECO then
      if write.valid & write.tensor = stage2.tensor then
        next_stage3.data := write.data;
      end;
      if queued.valid & queued.tensor = stage2.tensor then
        next_stage3.data := queued.data;
      end;
    end;
    expected := reference[stage2.tensor];
    if open_valid & open_tensor = stage2.tensor then
      expected := open_before;
    end;
    if ECO & next_stage3.data != expected then
      error "lookup missed a table write queued before its data register";
    end;
  else
    clear_request(next_stage3);
  end;

  -- INTEGRITY UNIT STAGE 2
  if stage_iu2.valid then
    alias update: stage_iu2 do
      cover "integrity read forwarded from the update register" update.forward_update;
      if update.forward_update then
        update.data := queued.data;
        update.mac := queued.mac;
      elsif update.forward_open then
        update.data := write.data;
      end;
    end;
  end;

  -- PORT ACCESSES
  clear_request(next_stage2);
  if pick_aw then
    next_stage2 := aw;
    next_stage2.data := table[aw.tensor];
  elsif pick_ar then
    next_stage2 := ar;
    next_stage2.data := table[ar.tensor];
  end;

  clear_update(next_iu2);
  if integrity_on then
    next_iu2 := result;
    next_iu2.data := table[result.tensor];
    next_iu2.mac := mac[result.tensor];
    next_iu2.forward_update := stage_iu3.valid & stage_iu3.tensor = result.tensor
                               | queued.valid & queued.tensor = result.tensor;
    cover "integrity read two cycles behind an update of its tensor" stage_iu3.valid & stage_iu3.tensor = result.tensor;
    cover "integrity read three cycles behind an update of its tensor" queued.valid & queued.tensor = result.tensor;
    next_iu2.forward_open := open_valid & open_tensor = result.tensor;
  end;

  -- The master acts on the response as the port is granted, two cycles early, which can only
  -- make it faster than the hardware allows.
  next_query := query;
  if query_on then
    alias t: query.tensor do
      cover "read pass cleared poison" view[t].phase = CLOSING & table[t].lines = 0 & !table[t].poison;
      cover "read pass kept poison" view[t].phase = CLOSING & table[t].lines = 0 & table[t].poison;
      if view[t].phase = CLOSING & table[t].lines = 0 then
        if table[t].poison != reference[t].poison then
          error "poison response differs from the closed pass";
        end;
        view[t].phase := IDLE;
        view[t].committed := reference[t].version;
        view[t].since_b := STALE_CYCLES;
            undefine view[t].issued;
        undefine view[t].responses;
        undefine view[t].accepted;
      end;
    end;
    undefine next_query;
    next_query.valid := false;
  elsif query.valid then
    if query.wait = QUERY_WAIT_MAX then
      error "poison query waited too long for the port";
    end;
    next_query.wait := query.wait + 1;
  end;

  -- MACRO WRITE
  if write.valid then
    table[write.tensor] := write.data;
    if write.mac_valid then
      mac[write.tensor] := write.mac;
    end;
  end;

  -- INTEGRITY UNIT ADMISSION
  -- A grant is given only when the result register is free or leaving, so table reads of the
  -- integrity unit are at least two cycles apart.
  admit := !grant.valid & (!result.valid | integrity_on);
  clear_update(next_grant);
  if admit & event >= 6 then
    next_grant.valid := true;
    next_grant.tensor := t;
    next_grant.item := event - 6;
    next_grant.b := available[t][event - 6] = WITH_B;
    available[t][event - 6] := NONE;
  end;
  if grant.valid then
    next_result := grant;
  elsif integrity_on then
    clear_update(next_result);
  else
    next_result := result;
  end;

  -- WRITE RESPONSES
  for t: Tensor do
    if view[t].since_b < STALE_CYCLES then
      view[t].since_b := view[t].since_b + 1;
    end;
  end;
  if b_second.valid then
    alias t: b_second.tensor do
      if view[t].phase = READ_OPENING then
        view[t].phase := READING;
        view[t].issued := 0;
      elsif view[t].phase = WRITING then
        response_done(t);
      else
        error "B for a tensor with no write outstanding";
      end;
    end;
  end;

  -- INPUT REGISTERS
  if pick_aw then
    clear_request(aw);
  end;
  if pick_ar then
    clear_request(ar);
  end;
  if event >= 1 & event <= 3 & !aw.valid then
    aw.valid := true;
    aw.tensor := t;
    aw.closed := false;
    if event != 3 then
      cover "pass open sent within the stale window" view[t].since_b < STALE_CYCLES;
      aw.kind := event = 1 ? OPEN_WRITE : OPEN_READ;
      aw.item := 0;
      aw.expect := ECO | view[t].since_b >= STALE_CYCLES;
      view[t].phase := aw.kind = OPEN_WRITE ? WRITING : READ_OPENING;
      view[t].issued := 0;
      view[t].responses := aw.kind = OPEN_WRITE ? LINE_COUNT + 1 : 1;
      view[t].accepted := false;
    else
      aw.kind := WRITE_LINE;
      aw.item := view[t].issued + 1;
      aw.expect := true;
      view[t].issued := view[t].issued + 1;
    end;
  end;
  if event = 4 & !ar.valid then
    ar.valid := true;
    ar.kind := READ_LINE;
    ar.tensor := t;
    ar.item := view[t].phase = READING ? view[t].issued + 1 : 0;
    ar.closed := false;
    ar.expect := view[t].phase = READING;
    ar.checked := view[t].phase != WRITING;
    ar.version := view[t].committed;
    ar.after_b := view[t].since_b;
    if view[t].phase = READING then
      view[t].issued := view[t].issued + 1;
      if view[t].issued = LINE_COUNT then
        view[t].phase := CLOSING;
      end;
    end;
  end;
  if event = 5 & !query.valid then
    next_query.valid := true;
    next_query.tensor := t;
    next_query.wait := 0;
  end;

  if both_waiting then
    prefer_aw := !prefer_aw;
  elsif pick_aw then
    prefer_aw := false;
  elsif pick_ar then
    prefer_aw := true;
  end;

  -- NEXT STATE
  write := next_write;
  stage3 := next_stage3;
  stage2 := next_stage2;
  close_seen := closing_now;
  if closing_now then
    close_tensor := queued.tensor;
  else
    undefine close_tensor;
  end;
  b_second := b_first;
  if queued.valid & queued.b then
    b_first := queued;
  else
    clear_queued(b_first);
  end;
  queued := next_queued;
  stage_iu3 := stage_iu2;
  stage_iu2 := next_iu2;
  integrity_read_last := integrity_on;
  result := next_result;
  grant := next_grant;
  query := next_query;
end;
end;

-- START

startstate
begin
  undefine table;
  undefine mac;
  for t: Tensor do
    table[t].version := 0;
    table[t].lines := 0;
    table[t].write := false;
    table[t].poison := true;
    for i: Item do
      mac[t].reference[i] := false;
      mac[t].fold[i] := false;
      available[t][i] := NONE;
    end;
    undefine view[t];
    view[t].phase := IDLE;
    view[t].committed := 0;
    view[t].since_b := STALE_CYCLES;
  end;
  reference := table;
  reference_mac := mac;
  undefine write;
  write.valid := false;
  clear_request(aw);
  clear_request(ar);
  prefer_aw := false;
  clear_request(stage2);
  clear_request(stage3);
  close_seen := false;
  undefine close_tensor;
  clear_update(grant);
  clear_update(result);
  clear_update(stage_iu2);
  clear_update(stage_iu3);
  clear_queued(queued);
  integrity_read_last := false;
  clear_queued(b_first);
  clear_queued(b_second);
  undefine query;
  query.valid := false;
end;

-- PROPERTIES

liveness "every request served and every pass closed"
  pipeline_empty()
  & forall t: Tensor do
      table[t].lines = 0 & view[t].phase = IDLE
      & forall i: Item do available[t][i] = NONE end
    end;
