const
  TENSOR_COUNT: 2;                       -- both in table bank 0
  ID_COUNT: 2;
  SLICE_COUNT: 2;
  TAG_COUNT: 2;                          -- tags per slice
  LINE_MAX: 1;                           -- largest line count of a pass
  VERSION_MAX: 1;                        -- stands for 2^48-1
  KEY_LOADS: 2;
  QUEUE_DEPTH: 2;

type
  Tensor: scalarset(TENSOR_COUNT);
  NocId: scalarset(ID_COUNT);
  Slice: scalarset(SLICE_COUNT);
  Tag: scalarset(TAG_COUNT);
  Address: 0..LINE_MAX-1;
  Count: 0..LINE_MAX;
  Lines: 0..LINE_MAX+1;
  Version: 0..VERSION_MAX;
  Epoch: 0..KEY_LOADS-1;
  Token: 0..VERSION_MAX+2;               -- 0 none, 1 garbage, else the value made with one version
  QueueIndex: 0..QUEUE_DEPTH-1;

  Operation: enum { OPEN_WRITE, OPEN_READ, OPEN_BAD };
  Response: enum { OKAY, SLVERR };
  Kind: enum { READ_LINE, WRITE_LINE, PAD, HASH_KEY };
  Stage: enum { WAITING, RESULT };
  Phase: enum { IDLE, WRITING, READ_OPENING, READING, CLOSING };
  Request: enum { OPEN, LINE, REFUSED };
  Owed: enum { NOTHING, OWES_B, OWES_R };

  -- TABLES

  Entry: record
    version: Version;
    lines: Lines;
    write: boolean;
    poison: boolean;
  end;

  Mac: record
    reference_pad: Token;
    reference_line: array [Address] of Token;
    fold_pad: Token;
    fold_line: array [Address] of Token;
  end;

  TableWrite: record
    tensor: Tensor;
    entry: Entry;
    mac: Mac;
  end;

  -- REQUEST UNIT

  AwRegister: record
    valid: boolean;
    config: boolean;
    operation: Operation;
    count: Count;
    tensor: Tensor;
    address: Address;
    id: NocId;
    bad: boolean;                        -- a beat without full strobes
    epoch: Epoch;                        -- key in force when it was accepted
    expect: boolean;                     -- the master expects it to be taken
  end;

  ArRegister: record
    valid: boolean;
    tensor: Tensor;
    address: Address;
    id: NocId;
    epoch: Epoch;
    in_pass: boolean;
  end;

  -- SLICES

  TagState: record
    busy: boolean;
    kind: Kind;
    stage: Stage;
    tensor: Tensor;
    id: NocId;
    address: Address;
    version: Version;
    epoch: Epoch;
    fold: boolean;
    bad: boolean;
    token: Token;
    good: boolean;                       -- read line is what the last write pass left
  end;

  SliceState: record
    tags: array [Tag] of TagState;
    key_epoch: Epoch;
    hash_epoch: Epoch;
    hash_key_pending: boolean;
  end;

  KeyState: record
    loaded: boolean;
    epoch: Epoch;
    loads: 0..KEY_LOADS;
    install: boolean;                    -- AW and AR acceptance stopped
  end;

  -- MASTER, MEMORY AND EXPECTED OUTCOMES

  View: record
    phase: Phase;
    count: Count;
    issued: Count;
    pending: Lines;                      -- responses still due in this pass
    accepted: boolean;
    committed: Version;
    wrote_last: boolean;                 -- last pass was a write pass
  end;

  Outstanding: record
    busy: boolean;
    kind: Request;
    tensor: Tensor;
    expect: Response;
  end;

  Line: record
    written: boolean;
    version: Version;
    intact: boolean;
  end;

  Ghost: record
    clean: boolean;                      -- every line read in the open pass is as written
    folded: array [Address] of boolean;  -- lines folded in the open pass
    written: array [Address] of boolean; -- lines folded in the last write pass
    verdict: boolean;                    -- last read pass must clear poison
  end;

var
  table: array [Tensor] of Entry;
  mac: array [Tensor] of Mac;
  queue: array [QueueIndex] of TableWrite;
  queue_count: 0..QUEUE_DEPTH;
  aw: AwRegister;
  ar: ArRegister;
  slices: array [Slice] of SliceState;
  controller: array [Slice] of array [Tag] of Owed;  -- response the controller owes a tag
  key: KeyState;
  view: array [Tensor] of View;
  write_ids: array [NocId] of Outstanding;
  read_ids: array [NocId] of Outstanding;
  memory: array [Tensor] of array [Address] of Line;
  ghost: array [Tensor] of Ghost;

-- TABLE VIEWS

function keyed(version: Version): Token;
begin
  return 2 + version;
end;

function latest(tensor: Tensor): Entry;
var entry: Entry;
begin
  entry := table[tensor];
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].tensor = tensor then
        entry := queue[i].entry;
      end;
    end;
  end;
  return entry;
end;

function latest_mac(tensor: Tensor): Mac;
var value: Mac;
begin
  value := mac[tensor];
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].tensor = tensor then
        value := queue[i].mac;
      end;
    end;
  end;
  return value;
end;

function write_pending(tensor: Tensor): boolean;
begin
  return exists i: QueueIndex do i < queue_count & queue[i].tensor = tensor end;
end;

procedure push(tensor: Tensor; entry: Entry; value: Mac);
begin
  if queue_count = QUEUE_DEPTH then
    error "table write register overrun";
  end;
  queue[queue_count].tensor := tensor;
  queue[queue_count].entry := entry;
  queue[queue_count].mac := value;
  queue_count := queue_count + 1;
end;

-- TAGS AND IDS

function all_tags_free(): boolean;
begin
  return forall s: Slice do forall g: Tag do !slices[s].tags[g].busy end end;
end;

function reading(tensor: Tensor): boolean;
begin
  return exists id: NocId do read_ids[id].busy & read_ids[id].tensor = tensor end;
end;

-- A tag is given to a new request only once the controller owes it nothing.
procedure claim(s: Slice; g: Tag; owed: Owed);
begin
  if slices[s].tags[g].busy | controller[s][g] != NOTHING then
    error "tag given to a second request";
  end;
  slices[s].tags[g].busy := true;
  controller[s][g] := owed;
end;

procedure free_tag(var state: TagState);
begin
  undefine state;
  state.busy := false;
end;

procedure retire(var state: Outstanding);
begin
  undefine state;
  state.busy := false;
end;

procedure clear_view(var state: View);
begin
  state.phase := IDLE;
  undefine state.count;
  undefine state.issued;
  undefine state.pending;
  undefine state.accepted;
end;

procedure clear_aw();
begin
  undefine aw;
  aw.valid := false;
end;

procedure clear_ar();
begin
  undefine ar;
  ar.valid := false;
end;

-- MASTER: WRITE RESPONSES

-- The NoC master takes every B as it is released.
procedure receive_b(id: NocId; response: Response);
var t: Tensor;
var entry: Entry;
begin
  if !write_ids[id].busy then
    error "B on an ID with no write outstanding";
  end;
  t := write_ids[id].tensor;
  if response != write_ids[id].expect then
    error "B response differs from the expected one";
  end;

  if write_ids[id].kind = OPEN & view[t].phase = READ_OPENING then
    if response = OKAY then
      entry := latest(t);
      if entry.lines != view[t].count then
        error "B of a read pass open released before its pad was folded";
      end;
      view[t].phase := READING;
      view[t].issued := 0;
      view[t].pending := view[t].count;
    else
      clear_view(view[t]);
    end;
  elsif write_ids[id].kind != REFUSED then
    view[t].pending := view[t].pending - 1;
  end;

  -- Last B of a write pass: its close must already stand in the table write register
  if view[t].phase = WRITING & view[t].pending = 0 then
    if view[t].accepted then
      entry := latest(t);
      if entry.lines != 0 | entry.version != view[t].committed + 1 then
        error "last B of a write pass released before its close was queued";
      end;
      view[t].committed := view[t].committed + 1;
      view[t].wrote_last := true;
    end;
    clear_view(view[t]);
  end;

  retire(write_ids[id]);
end;

-- MASTER: CONFIGURATION PACKETS

-- No read of the tensor may be outstanding at an open, because it would be looked up inside the
-- new pass: counted in a read pass, or decrypted with either version across a write pass.
ruleset t: Tensor; id: NocId; count: 1..LINE_MAX; write: boolean do
  rule "open pass"
    view[t].phase = IDLE & !reading(t)
    & !aw.valid & !key.install & !write_ids[id].busy
  ==>
  begin
    aw.valid := true;
    aw.config := true;
    aw.operation := write ? OPEN_WRITE : OPEN_READ;
    aw.count := count;
    aw.tensor := t;
    aw.id := id;
    aw.epoch := key.epoch;
    aw.expect := key.loaded & (!write | view[t].committed < VERSION_MAX);
    view[t].phase := write ? WRITING : READ_OPENING;
    view[t].count := count;
    view[t].issued := 0;
    view[t].pending := write ? count + 1 : 1;
    view[t].accepted := false;
    write_ids[id].busy := true;
    write_ids[id].kind := OPEN;
    write_ids[id].tensor := t;
    write_ids[id].expect := aw.expect ? OKAY : SLVERR;
  end;
end;

-- Variant 0 is malformed (bad operation, count 0 or a count that does not fit), variant 1 opens an open pass.
ruleset t: Tensor; id: NocId; variant: 0..1 do
  rule "refused configuration packet"
    !aw.valid & !key.install & !write_ids[id].busy
    & (variant = 0 ? view[t].phase = IDLE
                   : view[t].phase = WRITING & view[t].accepted & view[t].issued < view[t].count)
  ==>
  begin
    aw.valid := true;
    aw.config := true;
    aw.operation := variant = 0 ? OPEN_BAD : OPEN_READ;
    aw.count := 1;
    aw.tensor := t;
    aw.id := id;
    aw.epoch := key.epoch;
    aw.expect := false;
    write_ids[id].busy := true;
    write_ids[id].kind := REFUSED;
    write_ids[id].tensor := t;
    write_ids[id].expect := SLVERR;
  end;
end;

-- MASTER: LINES

ruleset t: Tensor; id: NocId; bad: boolean do
  rule "write line"
    view[t].phase = WRITING & view[t].issued < view[t].count
    & !aw.valid & !key.install & !write_ids[id].busy
  ==>
  begin
    aw.valid := true;
    aw.config := false;
    aw.tensor := t;
    aw.address := view[t].issued;
    aw.id := id;
    aw.epoch := key.epoch;
    aw.bad := bad;
    aw.expect := true;
    view[t].issued := view[t].issued + 1;
    write_ids[id].busy := true;
    write_ids[id].kind := LINE;
    write_ids[id].tensor := t;
  end;
end;

ruleset t: Tensor; id: NocId; a: Address do
  rule "write line outside a pass"
    view[t].phase = IDLE & !aw.valid & !key.install & !write_ids[id].busy
  ==>
  begin
    aw.valid := true;
    aw.config := false;
    aw.tensor := t;
    aw.address := a;
    aw.id := id;
    aw.epoch := key.epoch;
    aw.bad := false;
    aw.expect := false;
    write_ids[id].busy := true;
    write_ids[id].kind := REFUSED;
    write_ids[id].tensor := t;
    write_ids[id].expect := SLVERR;
  end;

  rule "read line"
    (view[t].phase = IDLE | view[t].phase = READING & view[t].issued < view[t].count & a = view[t].issued)
    & !ar.valid & !key.install & !read_ids[id].busy
  ==>
  begin
    ar.valid := true;
    ar.tensor := t;
    ar.address := a;
    ar.id := id;
    ar.epoch := key.epoch;
    ar.in_pass := view[t].phase = READING;
    if ar.in_pass then
      view[t].issued := view[t].issued + 1;
    end;
    read_ids[id].busy := true;
    read_ids[id].kind := LINE;
    read_ids[id].tensor := t;
    read_ids[id].expect := key.loaded ? OKAY : SLVERR;
  end;
end;

-- MASTER: POISON QUERY

-- The query reads the table itself, so a write still in the table write register is not seen.
ruleset t: Tensor do
  rule "poison query"
    true
  ==>
  var entry: Entry;
  begin
    entry := table[t];
    if view[t].phase = CLOSING & entry.lines = 0 then
      if entry.poison = ghost[t].verdict then
        error "poison response differs from the read pass's verdict";
      end;
      clear_view(view[t]);
      view[t].wrote_last := false;
    elsif view[t].phase = IDLE & view[t].wrote_last & !write_pending(t) then
      if !entry.poison | entry.lines != 0 then
        error "tensor just written reads clear or open";
      end;
    end;
  end;
end;

-- REQUEST UNIT: WRITE CHANNEL

function open_refused(): boolean;
var entry: Entry;
begin
  entry := latest(aw.tensor);
  return !key.loaded
         | aw.operation = OPEN_BAD
         | entry.lines != 0
         | aw.operation = OPEN_WRITE & entry.version = VERSION_MAX;
end;

function line_taken(): boolean;
var entry: Entry;
begin
  entry := latest(aw.tensor);
  return key.loaded & entry.lines != 0 & entry.write;
end;

rule "refuse configuration packet"
  aw.valid & aw.config & open_refused()
==>
var entry: Entry;
begin
  entry := latest(aw.tensor);
  cover "open refused on an open pass" key.loaded & entry.lines != 0;
  cover "write pass refused at the last version"
    key.loaded & entry.lines = 0 & aw.operation = OPEN_WRITE & entry.version = VERSION_MAX;
  cover "configuration packet refused before the first key load" !key.loaded;
  if aw.expect then
    error "open refused although the pass had closed";
  end;
  receive_b(aw.id, SLVERR);
  clear_aw();
end;

ruleset s: Slice; g: Tag do
  rule "open pass and request its pad"
    aw.valid & aw.config & !open_refused()
    & !slices[s].tags[g].busy & queue_count < QUEUE_DEPTH
  ==>
  var t: Tensor;
  var entry: Entry;
  var value: Mac;
  begin
    if !aw.expect then
      error "open taken although it must be refused";
    end;
    t := aw.tensor;

    -- Table entry and cleared fold
    entry := latest(t);
    entry.lines := aw.count + 1;
    entry.write := aw.operation = OPEN_WRITE;
    entry.poison := true;
    value := latest_mac(t);
    value.fold_pad := 0;
    for a: Address do
      value.fold_line[a] := 0;
    end;
    push(t, entry, value);

    claim(s, g, NOTHING);
    alias state: slices[s].tags[g] do
      state.kind := PAD;
      state.stage := WAITING;
      state.tensor := t;
      state.id := aw.id;
      state.version := entry.write ? entry.version + 1 : entry.version;
      state.epoch := aw.epoch;
      state.fold := true;
      state.bad := false;
    end;

    ghost[t].clean := true;
    for a: Address do
      ghost[t].folded[a] := false;
    end;
    view[t].accepted := true;
    clear_aw();
  end;
end;

rule "refuse write line"
  aw.valid & !aw.config & !line_taken()
==>
begin
  cover "write outside a pass refused" key.loaded & !aw.expect;
  if aw.expect then
    if view[aw.tensor].accepted then
      error "write line of an open pass refused";
    end;
    write_ids[aw.id].expect := SLVERR;
  end;
  receive_b(aw.id, SLVERR);
  clear_aw();
end;

ruleset s: Slice; g: Tag do
  rule "take write line"
    aw.valid & !aw.config & line_taken() & !slices[s].tags[g].busy
  ==>
  var entry: Entry;
  begin
    if !aw.expect then
      error "write outside a write pass taken";
    end;
    if !view[aw.tensor].accepted then
      error "write line taken into a pass that was refused";
    end;
    write_ids[aw.id].expect := aw.bad ? SLVERR : OKAY;
    cover "write line looked up while its open was queued" write_pending(aw.tensor);

    -- Encrypt with the pass version
    entry := latest(aw.tensor);
    claim(s, g, OWES_B);
    alias state: slices[s].tags[g] do
      state.kind := WRITE_LINE;
      state.stage := WAITING;
      state.tensor := aw.tensor;
      state.id := aw.id;
      state.address := aw.address;
      state.version := entry.version + 1;
      state.epoch := aw.epoch;
      state.fold := !aw.bad;
      state.bad := aw.bad;
    end;
    clear_aw();
  end;
end;

-- REQUEST UNIT: READ CHANNEL

rule "refuse read line"
  ar.valid & !key.loaded
==>
begin
  if read_ids[ar.id].expect != SLVERR then
    error "read refused although its slot is loaded";
  end;
  retire(read_ids[ar.id]);
  clear_ar();
end;

ruleset s: Slice; g: Tag do
  rule "take read line"
    ar.valid & key.loaded & !slices[s].tags[g].busy
  ==>
  var t: Tensor;
  var entry: Entry;
  var newest: Entry;
  begin
    t := ar.tensor;
    newest := latest(t);

    -- Base revision: a read looks up the table alone, not the table write register
    entry := table[t];

    if ar.in_pass & !(entry.lines != 0 & !entry.write) then
      error "read of a read pass found no open read pass";
    end;
    if !ar.in_pass & entry.lines != 0 & !entry.write then
      error "read outside a pass found a read pass open";
    end;

    -- Only inside the stale window may a read miss the committed version
    if entry.version != view[t].committed then
      if newest.version != view[t].committed | !write_pending(t) then
        error "read used a version other than the committed one";
      end;
      cover "read looked up while the close of its tensor was queued" true;
    end;

    claim(s, g, OWES_R);
    alias state: slices[s].tags[g] do
      state.kind := READ_LINE;
      state.stage := WAITING;
      state.tensor := t;
      state.id := ar.id;
      state.address := ar.address;
      state.version := entry.version;
      state.epoch := ar.epoch;
      state.fold := entry.lines != 0 & !entry.write;
      state.bad := false;
    end;
    clear_ar();
  end;
end;

-- SLICES AND CONTROLLER

-- Slice work takes many cycles, so a queued table write lands before any of it completes.
-- The hash-key request is queued ahead of every later line of its slice.
ruleset s: Slice; g: Tag do
  rule "controller write and B"
    controller[s][g] = OWES_B & !slices[s].hash_key_pending & queue_count = 0
  ==>
  begin
    controller[s][g] := NOTHING;
    alias state: slices[s].tags[g] do
      if !state.busy | state.kind != WRITE_LINE | state.stage != WAITING then
        error "controller B for a tag that does not wait for one";
      end;
      if slices[s].key_epoch != state.epoch | slices[s].hash_epoch != state.epoch then
        error "write line computed with a key other than its request's";
      end;
      if !state.bad then
        memory[state.tensor][state.address].written := true;
        memory[state.tensor][state.address].version := state.version;
        memory[state.tensor][state.address].intact := true;
        state.token := keyed(state.version);
      else
        state.token := 0;
      end;
      state.stage := RESULT;
    end;
  end;

  rule "controller read and R"
    controller[s][g] = OWES_R & !slices[s].hash_key_pending & queue_count = 0
  ==>
  var t: Tensor;
  var matches: boolean;
  begin
    controller[s][g] := NOTHING;
    alias state: slices[s].tags[g] do
      if !state.busy | state.kind != READ_LINE | state.stage != WAITING then
        error "controller R for a tag that does not wait for one";
      end;
      t := state.tensor;
      if slices[s].key_epoch != state.epoch | slices[s].hash_epoch != state.epoch then
        error "read line computed with a key other than its request's";
      end;

      -- Hash of what memory holds now
      alias line: memory[t][state.address] do
        matches := line.written;
        state.good := line.written;
        if line.written then
          matches := line.intact & line.version = state.version;
          state.good := line.intact & line.version = view[t].committed;
        end;
      end;
      state.token := matches ? keyed(state.version) : 1;

      -- R beats
      if !read_ids[state.id].busy then
        error "R on an ID with no read outstanding";
      end;
      if view[t].phase = READING & state.fold then
        view[t].pending := view[t].pending - 1;
        if view[t].pending = 0 then
          view[t].phase := CLOSING;
        end;
      end;
      retire(read_ids[state.id]);

      if state.fold then
        state.stage := RESULT;
      else
        free_tag(state);
      end;
    end;
  end;

  rule "pad computed"
    slices[s].tags[g].busy
    & slices[s].tags[g].kind = PAD & slices[s].tags[g].stage = WAITING
    & queue_count = 0
  ==>
  begin
    alias state: slices[s].tags[g] do
      if slices[s].key_epoch != state.epoch then
        error "pad computed with a key other than its request's";
      end;
      state.token := keyed(state.version);
      state.stage := RESULT;
    end;
  end;

  rule "hash key computed"
    slices[s].tags[g].busy & slices[s].tags[g].kind = HASH_KEY
    & queue_count = 0
  ==>
  begin
    slices[s].hash_epoch := slices[s].tags[g].epoch;
    slices[s].hash_key_pending := false;
    free_tag(slices[s].tags[g]);
  end;
end;

-- INTEGRITY UNIT

ruleset s: Slice; g: Tag do
  rule "integrate result"
    slices[s].tags[g].busy & slices[s].tags[g].stage = RESULT
    & queue_count < QUEUE_DEPTH
  ==>
  var t: Tensor;
  var entry: Entry;
  var value: Mac;
  var verdict: boolean;
  begin
    alias state: slices[s].tags[g] do
      t := state.tensor;
      entry := latest(t);
      value := latest_mac(t);

      if entry.lines = 0 then
        error "result for a closed pass";
      end;
      if state.kind = WRITE_LINE & !entry.write | state.kind = READ_LINE & entry.write then
        error "result of the other direction's pass";
      end;
      if state.version != (entry.write ? entry.version + 1 : entry.version) then
        error "result made with a version other than its pass's";
      end;

      cover "pad folded first" state.kind = PAD & entry.lines = LINE_MAX + 1;
      cover "pad folded last" state.kind = PAD & entry.lines = 1;
      cover "line with a bad strobe counted without folding" state.bad;

      -- Fold
      if state.fold then
        if state.kind = PAD then
          if value.fold_pad != 0 then
            error "second pad in one pass";
          end;
          value.fold_pad := state.token;
        else
          if value.fold_line[state.address] != 0 then
            error "line folded twice in one pass";
          end;
          value.fold_line[state.address] := state.token;
          ghost[t].folded[state.address] := true;
        end;
      end;
      if state.kind = READ_LINE then
        ghost[t].clean := ghost[t].clean & state.fold & state.good;
      end;
      entry.lines := entry.lines - 1;

      -- Close
      if entry.lines = 0 then
        if entry.write then
          value.reference_pad := value.fold_pad;
          value.reference_line := value.fold_line;
          entry.version := entry.version + 1;
          ghost[t].written := ghost[t].folded;
        else
          entry.poison := !(value.fold_pad = value.reference_pad & value.fold_line = value.reference_line);
          verdict := ghost[t].clean & ghost[t].written = ghost[t].folded;
          if entry.poison = verdict then
            if verdict then
              error "intact read pass left poison set";
            else
              error "read pass of a changed tensor cleared poison";
            end;
          end;
          ghost[t].verdict := verdict;
          cover "read pass of an intact tensor cleared poison" verdict;
          cover "read pass that met a changed line kept poison" !ghost[t].clean;
        end;
        undefine ghost[t].clean;
        undefine ghost[t].folded;
      end;

      -- B once the update stands in the table write register
      push(t, entry, value);
      if state.kind != READ_LINE then
        receive_b(state.id, state.bad ? SLVERR : OKAY);
      end;
      free_tag(state);
    end;
  end;
end;

-- TABLE WRITE REGISTER

rule "table write takes the port"
  queue_count > 0
==>
begin
  table[queue[0].tensor] := queue[0].entry;
  mac[queue[0].tensor] := queue[0].mac;
  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- KEY INSTALL

rule "key load from the root of trust"
  !key.install & key.loads < KEY_LOADS
==>
begin
  cover "key load while tags are busy" !all_tags_free();
  cover "key load while a pass is open" exists t: Tensor do table[t].lines != 0 end;
  key.install := true;
end;

-- The install drains the request unit and every tag so that no request accepted before it uses the new key.
rule "install key"
  key.install & !aw.valid & !ar.valid & all_tags_free()
==>
var placed: boolean;
begin
  key.epoch := key.loads;
  key.loads := key.loads + 1;
  key.loaded := true;
  for s: Slice do
    slices[s].key_epoch := key.epoch;
    slices[s].hash_key_pending := true;
    placed := false;
    for g: Tag do
      if !placed then
        placed := true;
        claim(s, g, NOTHING);
        alias state: slices[s].tags[g] do
          state.kind := HASH_KEY;
          state.stage := WAITING;
          state.epoch := key.epoch;
        end;
      end;
    end;
  end;
  key.install := false;
end;

-- ATTACKER

ruleset t: Tensor; a: Address do
  rule "tamper with a line in memory"
    memory[t][a].written & memory[t][a].intact
  ==>
  begin
    memory[t][a].intact := false;
  end;
end;

-- START

startstate
begin
  undefine table;
  undefine mac;
  undefine memory;
  undefine ghost;
  for t: Tensor do
    table[t].version := 0;
    table[t].lines := 0;
    table[t].write := false;
    table[t].poison := true;
    mac[t].reference_pad := 0;
    mac[t].fold_pad := 0;
    for a: Address do
      mac[t].reference_line[a] := 0;
      mac[t].fold_line[a] := 0;
      memory[t][a].written := false;
      ghost[t].written[a] := false;
    end;
    ghost[t].verdict := false;
    clear_view(view[t]);
    view[t].committed := 0;
    view[t].wrote_last := false;
  end;
  undefine queue;
  queue_count := 0;
  clear_aw();
  clear_ar();
  for s: Slice do
    for g: Tag do
      free_tag(slices[s].tags[g]);
      controller[s][g] := NOTHING;
    end;
    slices[s].key_epoch := 0;
    slices[s].hash_epoch := 0;
    slices[s].hash_key_pending := false;
  end;
  key.loaded := false;
  key.epoch := 0;
  key.loads := 0;
  key.install := false;
  for id: NocId do
    retire(write_ids[id]);
    retire(read_ids[id]);
  end;
end;

-- PROPERTIES

liveness "every request answered and every pass closed"
  queue_count = 0 & !aw.valid & !ar.valid & !key.install & all_tags_free()
  & forall t: Tensor do table[t].lines = 0 & view[t].phase = IDLE end
  & forall id: NocId do !write_ids[id].busy & !read_ids[id].busy end;
