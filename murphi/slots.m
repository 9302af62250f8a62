-- ---------------------------------------------------------------------------
-- slots.m : frame slot ownership and pass hand-off
-- ---------------------------------------------------------------------------

-- FAULT selects one broken variant for the failure demonstration, 0 is the
-- design. The Makefile rewrites this line, so keep its spelling.
const
  FAULT : 0;

  SLOTS        : 2;
  SETS         : 3;
  LINES        : 2;
  INGEST_DEPTH : 2;
  PASS_DEPTH   : 2;
  QUEUE_DEPTH  : 2;

type
  Slot    : scalarset(SLOTS);
  SetId   : scalarset(SETS);
  Line    : 0..LINES-1;
  Pass    : 0..2;
  Rank    : 0..SLOTS-1;
  Setting : scalarset(2);

  SlotState : enum { S_FREE, S_INGEST, S_READY, S_PASS1, S_PASS2, S_WAIT, S_DRAIN };
  Current   : enum { C_NONE, C_OPEN, C_WAIT };
  Link      : enum { K_START, K_WAIT, K_PEER, K_RUN };
  Load      : enum { L_IDLE, L_LOAD };
  WriteKind : enum { W_LINE, W_END };

  -- SLOT_OPEN, SLOT_CLOSE, WRITES_DONE, DRAIN_DONE, RESET_SEEN to the core,
  -- START_PASS, START_DRAIN, SLOT_FREE, RESET_SEEN, SETTINGS to sdram
  Kind : enum { M_OPEN, M_CLOSE, M_WRITES, M_DRAIN_DONE, M_RESET,
                M_START_PASS, M_START_DRAIN, M_FREE, M_SETTINGS };

  Message : record
              kind          : Kind;
              s             : Slot;
              p             : Pass;
              flag          : boolean;
              settings_copy : Setting;
            end;

  Queue : record
            n : 0..QUEUE_DEPTH;
            m : array[0..QUEUE_DEPTH-1] of Message;
          end;

  WriteEntry : record
                 kind : WriteKind;
                 s    : Slot;
                 p    : Pass;
               end;

  WriteQueue : record
                 n : 0..INGEST_DEPTH;
                 m : array[0..INGEST_DEPTH-1] of WriteEntry;
               end;

  -- one line in the azimuth IFFT reorder buffer, opened and dead are ghosts
  OutEntry : record
               full          : boolean;
               s             : Slot;
               settings_copy : Setting;
               opened        : Setting;
               dead          : boolean;
             end;

var
  -- ctrl domain
  block_register : Setting;
  load           : Load;

  -- sdram domain: ingest and the walks of the passes and the drain
  pool         : array[Slot] of boolean;
  current      : Current;
  open         : Slot;
  placed       : array[Line] of boolean;
  capture      : Setting;
  permit       : boolean;
  sdram_link   : Link;
  walk_busy    : boolean;
  walk_slot    : Slot;
  walk_pass    : Pass;
  reader_busy  : boolean;
  reader_slot  : Slot;

  -- write queues ahead of the arbiter, pass_wr crosses from core
  ingest_wr : WriteQueue;
  pass_wr   : WriteQueue;

  -- sdram/core message crossing
  to_core  : Queue;
  to_sdram : Queue;

  -- core/link_out crossing
  out_q : OutEntry;

  -- block sequencer, core domain
  core_link      : Link;
  table          : array[Slot] of SlotState;
  settings       : array[Slot] of Setting;
  reject         : array[Slot] of boolean;
  exponent_set   : array[Slot] of SetId;
  set_busy       : array[SetId] of boolean;
  order          : array[Rank] of Slot;
  order_count    : 0..SLOTS;
  pass_slot      : Slot;
  pass_read_set  : SetId;
  pass_done      : boolean;
  pass_fenced    : boolean;
  enabled        : boolean;
  table_valid    : boolean;
  table_clean    : boolean;
  settings_dirty : boolean;

  -- pass engine, passes 1 and 2, core domain
  engine_busy   : boolean;
  engine_slot   : Slot;
  engine_pass   : Pass;
  engine_reads  : SetId;
  engine_writes : SetId;
  engine_line   : 0..LINES;

  -- drain, pass 3, core domain
  drain_busy     : boolean;
  drain_slot     : Slot;
  drain_set      : SetId;
  drain_settings : Setting;
  drain_line     : 0..LINES;
  drain_sinking  : boolean;

  -- crossing resets, one flag per side still to empty its half
  input_flush_link    : boolean;
  input_flush_sdram   : boolean;
  memory_flush_sdram  : boolean;
  memory_flush_core   : boolean;
  output_flush_core   : boolean;
  output_flush_link   : boolean;
  register_flush_ctrl : boolean;
  register_flush_core : boolean;

  -- environment stops, for the deadlock check
  quiet : boolean;

  -- ghosts: block age and settings seen at open
  rank            : array[Slot] of Rank;
  opened_settings : array[Slot] of Setting;


-- ---------------------------------------------------------------------------
-- Channels
-- ---------------------------------------------------------------------------

procedure EmptyWrites(var q: WriteQueue);
begin
  undefine q;
  q.n := 0;
end;

procedure PushWrite(var q: WriteQueue; k: WriteKind; s: Slot; p: Pass);
begin
  undefine q.m[q.n];
  q.m[q.n].kind := k;
  q.m[q.n].s := s;
  q.m[q.n].p := p;
  q.n := q.n + 1;
end;

procedure PopWrite(var q: WriteQueue);
begin
  for i := 0 to INGEST_DEPTH-1 do
    if i + 1 < q.n then
      q.m[i] := q.m[i+1];
    end;
  end;
  undefine q.m[q.n-1];
  q.n := q.n - 1;
end;

procedure EmptyQueue(var q: Queue);
begin
  undefine q;
  q.n := 0;
end;

-- Fields a message does not use stay undefined
procedure Send(var q: Queue; k: Kind; s: Slot);
begin
  undefine q.m[q.n];
  q.m[q.n].kind := k;
  q.m[q.n].s := s;
  q.n := q.n + 1;
end;

procedure SendPass(var q: Queue; k: Kind; s: Slot; p: Pass);
begin
  Send(q, k, s);
  q.m[q.n-1].p := p;
end;

procedure SendFlag(var q: Queue; k: Kind; flag: boolean);
begin
  undefine q.m[q.n];
  q.m[q.n].kind := k;
  q.m[q.n].flag := flag;
  q.n := q.n + 1;
end;

procedure Take(var q: Queue);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < q.n then
      q.m[i] := q.m[i+1];
    end;
  end;
  undefine q.m[q.n-1];
  q.n := q.n - 1;
end;

function room(q: Queue): boolean;
begin
  return q.n < QUEUE_DEPTH;
end;

procedure EmptyOut();
begin
  undefine out_q;
  out_q.full := false;
end;

procedure EmptyMemoryCrossing();
begin
  EmptyQueue(to_core);
  EmptyQueue(to_sdram);
  EmptyWrites(pass_wr);
end;


-- ---------------------------------------------------------------------------
-- Crossing state
-- ---------------------------------------------------------------------------

function input_up(): boolean;
begin
  return !input_flush_link & !input_flush_sdram;
end;

-- FAULT 2: core restarts without the sdram side's acknowledgement
function memory_up(): boolean;
begin
  if FAULT = 2 then
    return !memory_flush_core;
  end;
  return !memory_flush_sdram & !memory_flush_core;
end;

function output_up(): boolean;
begin
  return !output_flush_core & !output_flush_link;
end;

function register_up(): boolean;
begin
  return !register_flush_ctrl & !register_flush_core;
end;


-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function ingest_holds(s: Slot): boolean;
begin
  return pool[s] | (current = C_OPEN & open = s);
end;

function freed_in_flight(s: Slot): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < to_sdram.n then
      if to_sdram.m[i].kind = M_FREE & to_sdram.m[i].s = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function open_in_flight(): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < to_core.n then
      if to_core.m[i].kind = M_OPEN then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending_in(q: WriteQueue; s: Slot; p: Pass): boolean;
begin
  for i := 0 to INGEST_DEPTH-1 do
    if i < q.n then
      if q.m[i].kind = W_LINE & q.m[i].s = s & q.m[i].p = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending(s: Slot; p: Pass): boolean;
begin
  return pending_in(ingest_wr, s, p) | pending_in(pass_wr, s, p);
end;

function set_needed_elsewhere(x: SetId; s: Slot): boolean;
begin
  if drain_busy & drain_set = x then
    return true;
  end;
  for t: Slot do
    if t != s & table[t] = S_WAIT then
      if !isundefined(exponent_set[t]) then
        if exponent_set[t] = x then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function all_free(): boolean;
begin
  return forall s: Slot do table[s] = S_FREE end;
end;

function draining(): boolean;
begin
  return exists s: Slot do table[s] = S_DRAIN end;
end;

-- FAULT 1: the sequencer takes the engine's done as the end of the pass
function pass_finished(): boolean;
begin
  if FAULT = 1 then
    return pass_done;
  end;
  return pass_done & pass_fenced;
end;


-- ---------------------------------------------------------------------------
-- Ghost block order and settings
-- ---------------------------------------------------------------------------

-- Settings are data to the protocol, so only one watched block at a time
-- carries a defined record. Every other block's copies stay undefined.
procedure Copy(var target: Setting; var source: Setting);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function watching(): boolean;
begin
  return (exists s: Slot do !isundefined(opened_settings[s]) | !isundefined(settings[s]) end)
         | !isundefined(capture) | !isundefined(drain_settings)
         | (exists i: 0..QUEUE_DEPTH-1 do
              i < to_core.n & !isundefined(to_core.m[i].settings_copy) end)
         | (out_q.full & !isundefined(out_q.opened));
end;

procedure Forget(s: Slot);
begin
  if !isundefined(rank[s]) then
    for t: Slot do
      if !isundefined(rank[t]) then
        if rank[t] > rank[s] then
          rank[t] := rank[t] - 1;
        end;
      end;
    end;
    undefine rank[s];
    undefine opened_settings[s];
  end;
end;

procedure ForgetAll();
begin
  undefine rank;
  undefine opened_settings;
end;

function older_waiting(s: Slot): boolean;
begin
  for t: Slot do
    if !isundefined(rank[t]) & !isundefined(rank[s]) then
      if rank[t] < rank[s] & (table[t] = S_INGEST | table[t] = S_READY) then
        return true;
      end;
    end;
  end;
  return false;
end;


-- ---------------------------------------------------------------------------
-- Ingest, sdram domain
-- ---------------------------------------------------------------------------

function frames_flow(): boolean;
begin
  return input_up() & ingest_wr.n + 2 <= INGEST_DEPTH;
end;

-- A slot is opened only with the permission of the last SETTINGS and with
-- room for SLOT_OPEN, so that the sequencer learns of every open slot.
function can_open(): boolean;
begin
  return sdram_link = K_RUN & memory_up() & permit & room(to_core);
end;

procedure Close();
begin
  PushWrite(ingest_wr, W_END, open, 0);
  undefine open;
  undefine placed;
  undefine capture;
  current := C_NONE;
end;

procedure Place(l: Line);
begin
  PushWrite(ingest_wr, W_LINE, open, 0);
  placed[l] := true;
  if forall k: Line do placed[k] end then
    Close();
  end;
end;

procedure Open(t: Slot; l: Line; watch: boolean);
var n: 0..SLOTS;
begin
  pool[t] := false;
  open := t;
  current := C_OPEN;
  for k: Line do
    placed[k] := false;
  end;

  n := 0;
  for u: Slot do
    if !isundefined(rank[u]) then
      n := n + 1;
    end;
  end;
  rank[t] := n;

  Send(to_core, M_OPEN, t);
  if watch then
    capture := block_register;
    opened_settings[t] := block_register;
    to_core.m[to_core.n-1].settings_copy := block_register;
  end;

  Place(l);
end;

procedure IngestAbandon();
begin
  for s: Slot do
    pool[s] := false;
  end;
  current := C_NONE;
  undefine open;
  undefine placed;
  undefine capture;
  permit := false;
  walk_busy := false;
  undefine walk_slot;
  undefine walk_pass;
  reader_busy := false;
  undefine reader_slot;
  EmptyWrites(ingest_wr);
end;

-- Every slot is free at both sides after a restart
procedure IngestRestart();
begin
  for s: Slot do
    pool[s] := true;
  end;
end;

ruleset l: Line do
  rule "frame of the open block"
    !quiet & frames_flow() & current = C_OPEN & !placed[l]
  ==>
  begin
    Place(l);
  end;
end;

ruleset l: Line; t: Slot; watch: boolean do
  rule "frame of a new or waiting block opens a slot"
    !quiet & frames_flow() & current != C_OPEN & pool[t] & can_open()
    & (watch -> !watching())
  ==>
  begin
    Open(t, l, watch);
  end;

  rule "frame of a new block closes the open slot and opens another"
    !quiet & frames_flow() & current = C_OPEN & pool[t] & can_open()
    & (watch -> !watching())
  ==>
  begin
    Close();
    Open(t, l, watch);
  end;
end;

rule "frame of a new block finds no slot"
  !quiet & frames_flow() & current != C_WAIT
  & (!permit | sdram_link != K_RUN | !exists s: Slot do pool[s] end)
==>
begin
  if current = C_OPEN then
    Close();
  end;
  current := C_WAIT;
end;

rule "timeout closes the open slot"
  frames_flow() & current = C_OPEN
==>
begin
  Close();
end;

rule "timeout drops the waiting block"
  current = C_WAIT
==>
begin
  current := C_NONE;
end;

-- Restart of the message crossing, sdram side
rule "sdram side announces its reset"
  memory_up() & sdram_link = K_START & room(to_core)
==>
begin
  SendFlag(to_core, M_RESET, false);
  sdram_link := K_WAIT;
end;

rule "sdram side takes a message"
  memory_up() & to_sdram.n > 0 & sdram_link != K_START
  & (to_sdram.m[0].kind = M_RESET -> (to_sdram.m[0].flag | room(to_core)))
==>
var m: Message;
begin
  m := to_sdram.m[0];
  Take(to_sdram);
  if m.kind = M_RESET then
    if m.flag then
      if sdram_link != K_WAIT then
        error "sdram: RESET_SEEN answer without a reset";
      end;
      IngestRestart();
      sdram_link := K_RUN;
    else
      -- the core restarted: abandon and answer
      if sdram_link = K_RUN then
        IngestAbandon();
        ForgetAll();
      end;
      if sdram_link != K_WAIT then
        IngestRestart();
        sdram_link := K_RUN;
      end;
      SendFlag(to_core, M_RESET, true);
    end;
  elsif sdram_link != K_RUN then
    error "sdram: message during the restart";
  elsif m.kind = M_SETTINGS then
    permit := m.flag;
  elsif m.kind = M_FREE then
    if ingest_holds(m.s) then
      error "sdram: SLOT_FREE of a slot ingest holds";
    end;
    pool[m.s] := true;
  elsif m.kind = M_START_PASS then
    if ingest_holds(m.s) | walk_busy | (reader_busy & reader_slot = m.s) then
      error "sdram: START_PASS for a slot or walk in use";
    end;
    walk_busy := true;
    walk_slot := m.s;
    walk_pass := m.p;
  elsif m.kind = M_START_DRAIN then
    if ingest_holds(m.s) | reader_busy | (walk_busy & walk_slot = m.s) then
      error "sdram: START_DRAIN for a slot or reader in use";
    end;
    reader_busy := true;
    reader_slot := m.s;
    else
    error "sdram: unknown message";
  end;
end;


-- ---------------------------------------------------------------------------
-- Write completion, sdram domain
-- ---------------------------------------------------------------------------

-- The arbiter serves ingest ahead of the passes. An end marker follows the
-- last write of its writer through the same queue, so reaching the head of
-- the queue means that every write before it has completed.
rule "ingest write completes"
  ingest_wr.n > 0 & ingest_wr.m[0].kind = W_LINE
==>
var s: Slot;
begin
  s := ingest_wr.m[0].s;
  if (engine_busy & engine_slot = s) | (drain_busy & drain_slot = s) | pool[s] then
    error "ingest write to a slot owned by another unit";
  end;
  PopWrite(ingest_wr);
end;

rule "ingest end passes the write fence"
  memory_up() & sdram_link = K_RUN & ingest_wr.n > 0 & ingest_wr.m[0].kind = W_END
  & room(to_core)
==>
begin
  Send(to_core, M_CLOSE, ingest_wr.m[0].s);
  PopWrite(ingest_wr);
end;

rule "pass write completes"
  memory_up() & ingest_wr.n = 0 & pass_wr.n > 0 & pass_wr.m[0].kind = W_LINE
==>
var s: Slot;
begin
  s := pass_wr.m[0].s;
  if ingest_holds(s) | (drain_busy & drain_slot = s) then
    error "pass write to a slot owned by another unit";
  end;
  PopWrite(pass_wr);
end;

rule "pass end passes the write fence"
  memory_up() & sdram_link = K_RUN & ingest_wr.n = 0 & pass_wr.n > 0
  & pass_wr.m[0].kind = W_END & room(to_core)
==>
begin
  if !walk_busy | walk_slot != pass_wr.m[0].s | walk_pass != pass_wr.m[0].p then
    error "sdram: pass end without its walk";
  end;
  if FAULT != 1 then
    SendPass(to_core, M_WRITES, pass_wr.m[0].s, pass_wr.m[0].p);
  end;
  walk_busy := false;
  undefine walk_slot;
  undefine walk_pass;
  PopWrite(pass_wr);
end;


-- ---------------------------------------------------------------------------
-- Block sequencer, core domain
-- ---------------------------------------------------------------------------

procedure RemoveOrder(s: Slot);
var found: boolean;
begin
  found := false;
  for i := 0 to SLOTS-1 do
    if i < order_count then
      if order[i] = s then
        found := true;
      end;
      if found & i + 1 < order_count then
        order[i] := order[i+1];
      end;
    end;
  end;
  if found then
    undefine order[order_count-1];
    order_count := order_count - 1;
  end;
end;

-- The slot goes back to ingest with SLOT_FREE. Blocks leave in age order.
procedure Release(s: Slot);
begin
  if !isundefined(rank[s]) then
    if rank[s] != 0 then
      error "sequencer: released slot is not the oldest block";
    end;
  end;
  undefine exponent_set[s];
  undefine settings[s];
  reject[s] := false;
  table[s] := S_FREE;
  Send(to_sdram, M_FREE, s);
  Forget(s);
end;

procedure StopEngine();
begin
  engine_busy := false;
  undefine engine_slot;
  undefine engine_pass;
  undefine engine_reads;
  undefine engine_writes;
  engine_line := 0;
end;

procedure StopDrain();
begin
  drain_busy := false;
  undefine drain_slot;
  undefine drain_set;
  undefine drain_settings;
  drain_line := 0;
  drain_sinking := false;
end;

procedure CoreAbandon();
begin
  ForgetAll();
  for s: Slot do
    table[s] := S_FREE;
    reject[s] := false;
  end;
  undefine settings;
  undefine exponent_set;
  for x: SetId do
    set_busy[x] := false;
  end;
  undefine order;
  order_count := 0;
  undefine pass_slot;
  undefine pass_read_set;
  pass_done := false;
  pass_fenced := false;
  StopEngine();
  StopDrain();
  if out_q.full then
    out_q.dead := true;
  end;
  -- FAULT 5: the output crossing is left running
  if FAULT != 5 then
    output_flush_core := false;
    output_flush_link := true;
    EmptyOut();
  end;
end;

rule "sequencer announces its reset"
  memory_up() & core_link = K_START & room(to_sdram)
==>
begin
  SendFlag(to_sdram, M_RESET, false);
  core_link := K_WAIT;
end;

rule "sequencer takes a message"
  memory_up() & to_core.n > 0 & core_link != K_START & room(to_sdram)
==>
var m: Message;
begin
  m := to_core.m[0];
  Take(to_core);
  if m.kind = M_RESET then
    if m.flag then
      if core_link != K_WAIT then
        error "sequencer: RESET_SEEN answer without a reset";
      end;
      core_link := K_RUN;
      settings_dirty := true;
    else
      if core_link = K_RUN then
        CoreAbandon();
      end;
      if core_link != K_WAIT then
        core_link := K_RUN;
        settings_dirty := true;
      end;
      SendFlag(to_sdram, M_RESET, true);
    end;
  elsif core_link != K_RUN then
    error "sequencer: message during the restart";
  elsif m.kind = M_OPEN then
    if table[m.s] != S_FREE then
      error "sequencer: SLOT_OPEN of a slot that is not free";
    end;
    table[m.s] := S_INGEST;
    Copy(settings[m.s], m.settings_copy);
    reject[m.s] := !table_valid;
    order[order_count] := m.s;
    order_count := order_count + 1;
  elsif m.kind = M_CLOSE then
    if table[m.s] != S_INGEST then
      error "sequencer: SLOT_CLOSE of a slot that ingest does not own";
    end;
    -- FAULT 6: a slot opened while the table was not valid is processed
    if reject[m.s] & FAULT != 6 then
      RemoveOrder(m.s);
      Release(m.s);
    else
      table[m.s] := S_READY;
    end;
  elsif m.kind = M_WRITES then
    if isundefined(pass_slot) then
      error "sequencer: WRITES_DONE with no pass running";
    end;
    if pass_slot != m.s | pass_fenced
       | (m.p = 1 & table[m.s] != S_PASS1) | (m.p = 2 & table[m.s] != S_PASS2) then
      error "sequencer: WRITES_DONE for another pass";
    end;
    pass_fenced := true;
  elsif m.kind = M_DRAIN_DONE then
    if table[m.s] != S_DRAIN then
      error "sequencer: DRAIN_DONE of a slot that is not draining";
    end;
    Release(m.s);
  else
    error "sequencer: unknown message";
  end;
end;

rule "sequencer sends SETTINGS"
  memory_up() & core_link = K_RUN & settings_dirty & room(to_sdram)
==>
begin
  SendFlag(to_sdram, M_SETTINGS, enabled & table_valid);
  settings_dirty := false;
end;

ruleset s: Slot; x: SetId do
  rule "sequencer starts pass 1"
    core_link = K_RUN & memory_up() & isundefined(pass_slot) & !engine_busy
    & !exists t: Slot do table[t] = S_WAIT end
    & order_count > 0 & order[0] = s & table[s] = S_READY & !set_busy[x] & room(to_sdram)
  ==>
  begin
    if older_waiting(s) then
      error "pass 1 starts ahead of an older block";
    end;
    if reject[s] then
      error "a block opened while the take table was not valid is processed";
    end;
    if !isundefined(opened_settings[s]) & !isundefined(settings[s]) then
      if settings[s] != opened_settings[s] then
        error "pass 1 starts on settings other than those captured at open";
      end;
    end;
    RemoveOrder(s);
    set_busy[x] := true;
    exponent_set[s] := x;
    table[s] := S_PASS1;
    pass_slot := s;
    pass_done := false;
    pass_fenced := false;
    SendPass(to_sdram, M_START_PASS, s, 1);

    engine_busy := true;
    engine_slot := s;
    engine_pass := 1;
    engine_writes := x;
    engine_line := 0;
  end;

  rule "sequencer starts pass 2"
    core_link = K_RUN & memory_up() & !isundefined(pass_slot) & !engine_busy
    & pass_finished() & table[s] = S_PASS1 & pass_slot = s & !set_busy[x] & room(to_sdram)
  ==>
  begin
    pass_read_set := exponent_set[s];
    set_busy[x] := true;
    exponent_set[s] := x;
    table[s] := S_PASS2;
    pass_done := false;
    pass_fenced := false;
    SendPass(to_sdram, M_START_PASS, s, 2);

    engine_busy := true;
    engine_slot := s;
    engine_pass := 2;
    engine_reads := pass_read_set;
    engine_writes := x;
    engine_line := 0;
  end;
end;

ruleset s: Slot do
  rule "sequencer ends pass 2"
    core_link = K_RUN & !isundefined(pass_slot) & pass_finished()
    & table[s] = S_PASS2 & pass_slot = s
  ==>
  begin
    set_busy[pass_read_set] := false;
    undefine pass_read_set;
    table[s] := S_WAIT;
    undefine pass_slot;
    pass_done := false;
    pass_fenced := false;
  end;

  rule "sequencer starts the drain"
    core_link = K_RUN & memory_up() & !drain_busy & !draining() & table[s] = S_WAIT
    & room(to_sdram)
  ==>
  begin
    if !isundefined(rank[s]) then
      if rank[s] != 0 then
        error "drain starts on a block that is not the oldest";
      end;
    end;
    table[s] := S_DRAIN;
    drain_busy := true;
    drain_slot := s;
    drain_set := exponent_set[s];
    Copy(drain_settings, settings[s]);
    drain_line := 0;
    drain_sinking := !output_up();
    Send(to_sdram, M_START_DRAIN, s);
    -- FAULT 3: the drain's exponent set is freed as the drain starts
    if FAULT = 3 then
      set_busy[exponent_set[s]] := false;
    end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Pass engine, passes 1 and 2, core domain
-- ---------------------------------------------------------------------------

-- One step reads a line and queues its write-back, as the pipeline does
-- with every line after the first. Lines flow only once the sdram side has
-- taken START_PASS and walks the slot.
rule "engine moves a line"
  engine_busy & engine_line < LINES & memory_up() & pass_wr.n < PASS_DEPTH
  & walk_busy & walk_slot = engine_slot & walk_pass = engine_pass
==>
begin
  for q: Pass do
    if q < engine_pass & pending(engine_slot, q) then
      error "pass reads a slot before every write of the pass before has completed";
    end;
  end;
  if engine_pass = 2 then
    if engine_reads = engine_writes then
      error "pass 2 reads and writes one exponent set";
    end;
  end;
  if set_needed_elsewhere(engine_writes, engine_slot) then
    error "exponent set overwritten while a reader needs it";
  end;
  PushWrite(pass_wr, W_LINE, engine_slot, engine_pass);
  engine_line := engine_line + 1;
end;

rule "engine ends its pass"
  engine_busy & engine_line = LINES & memory_up() & pass_wr.n < PASS_DEPTH
==>
begin
  PushWrite(pass_wr, W_END, engine_slot, engine_pass);
  pass_done := true;
  StopEngine();
end;


-- ---------------------------------------------------------------------------
-- Drain, pass 3, sdram, core and link_out domains
-- ---------------------------------------------------------------------------

-- The sdram side reads the slot, and its last read sends DRAIN_DONE. The
-- line still travels through the reorder buffer, so it carries the block's
-- settings with it. A drain cut by a link_out reset sinks its lines.
rule "drain reads a line"
  drain_busy & memory_up() & reader_busy & reader_slot = drain_slot
  & (drain_sinking | (output_up() & !out_q.full))
  & (drain_line + 1 = LINES -> room(to_core))
==>
begin
  if pending(drain_slot, 1) | pending(drain_slot, 2) then
    error "drain reads a slot before every write of pass 2 has completed";
  end;
  if engine_busy & engine_writes = drain_set then
    error "drain reads an exponent set that a pass is writing";
  end;
  if !drain_sinking then
    out_q.full := true;
    out_q.s := drain_slot;
    Copy(out_q.settings_copy, drain_settings);
    Copy(out_q.opened, opened_settings[drain_slot]);
    out_q.dead := false;
  end;
  drain_line := drain_line + 1;
  if drain_line = LINES then
    Send(to_core, M_DRAIN_DONE, reader_slot);
    reader_busy := false;
    undefine reader_slot;
      if FAULT != 3 then
      set_busy[drain_set] := false;
    end;
    StopDrain();
  end;
end;

rule "output line leaves"
  output_up() & out_q.full
==>
var used: Setting;
begin
  if out_q.dead then
    error "output line of an abandoned block";
  end;
  if !isundefined(out_q.opened) then
    -- FAULT 4: the output stage applies the live register
    -- FAULT 8: the output stage reads the sequencer's slot record
    if FAULT = 4 then
      used := block_register;
    elsif FAULT = 8 then
      if isundefined(settings[out_q.s]) then
        error "block settings changed between open and last output";
      end;
      used := settings[out_q.s];
    else
      if isundefined(out_q.settings_copy) then
        error "output line without its block's settings";
      end;
      used := out_q.settings_copy;
    end;
    if used != out_q.opened then
      error "block settings changed between open and last output";
    end;
  end;
  EmptyOut();
end;


-- ---------------------------------------------------------------------------
-- Register file and table loads, ctrl and core domains
-- ---------------------------------------------------------------------------

-- Setting values are data to the protocol and symmetric, so a reset to the
-- default may leave either value.
ruleset v: Setting do
  rule "block setting written"
    !quiet & block_register != v
  ==>
  begin
    block_register := v;
  end;

  rule "ctrl reset"
    !quiet
  ==>
  begin
    block_register := v;
    load := L_IDLE;
    register_flush_ctrl := false;
    register_flush_core := true;
  end;
end;

-- The register file sends its settings again after a core reset, and the
-- sequencer passes ENABLE on in SETTINGS. The values cross as one snapshot,
-- which ingest holds in its own domain, so the model captures the register
-- at the opening of a slot.
rule "sequencer takes the settings"
  register_up() & !enabled
==>
begin
  enabled := true;
  settings_dirty := true;
end;

-- The register file starts a load only with every slot free in its STATUS
-- mirror, and the sequencer checks every table message again. TABLE_BEGIN
-- and each word clear TABLE_VALID, which the next SETTINGS withdraws from
-- ingest.
rule "table load begins"
  !quiet & register_up() & load = L_IDLE & all_free()
==>
begin
  table_valid := false;
  table_clean := true;
  settings_dirty := true;
  load := L_LOAD;
end;

rule "table word"
  register_up() & load = L_LOAD
==>
begin
  if all_free() then
    if engine_busy | drain_busy then
      error "take table written while a pass or the drain runs";
    end;
    table_valid := false;
  else
    table_clean := false;
  end;
end;

-- A load takes 0.3 s and a SLOT_OPEN crosses in microseconds, so a SLOT_OPEN
-- sent before the load began has been taken before the commit. The model
-- states this timing as the guard on the commit.
rule "table load commits"
  register_up() & load = L_LOAD & !open_in_flight()
==>
begin
  if all_free() & table_clean then
    table_valid := true;
    settings_dirty := true;
  end;
  table_clean := false;
  load := L_IDLE;
end;


-- ---------------------------------------------------------------------------
-- Resets, one domain alone
-- ---------------------------------------------------------------------------

rule "link_in reset"
  !quiet & !input_flush_sdram
==>
begin
  input_flush_link := false;
  input_flush_sdram := true;
end;

rule "ingest sees the input crossing reset"
  input_flush_sdram
==>
begin
  input_flush_sdram := false;
end;

rule "link_in sees the input crossing reset"
  input_flush_link
==>
begin
  input_flush_link := false;
end;

rule "sdram reset"
  !quiet
==>
begin
  IngestAbandon();
  ForgetAll();
  sdram_link := K_START;
  input_flush_sdram := false;
  input_flush_link := true;
  memory_flush_sdram := false;
  memory_flush_core := true;
  EmptyMemoryCrossing();
end;

rule "core sees the sdram crossing reset"
  memory_flush_core
==>
begin
  CoreAbandon();
  if core_link != K_START then
    core_link := K_PEER;
  end;
  memory_flush_core := false;
  EmptyMemoryCrossing();
end;

-- TABLE_VALID outlives a core reset, the settings do not, and a load in
-- progress is broken
rule "core reset"
  !quiet
==>
begin
  CoreAbandon();
  core_link := K_START;
  enabled := false;
  settings_dirty := false;
  table_clean := false;
  output_flush_core := false;
  output_flush_link := true;
  EmptyOut();
  memory_flush_core := false;
  memory_flush_sdram := true;
  register_flush_core := false;
  register_flush_ctrl := true;
  EmptyMemoryCrossing();
end;

rule "sdram sees the core crossing reset"
  memory_flush_sdram
==>
begin
  IngestAbandon();
  ForgetAll();
  if sdram_link != K_START then
    sdram_link := K_PEER;
  end;
  memory_flush_sdram := false;
  EmptyMemoryCrossing();
end;

rule "link_out reset"
  !quiet & !output_flush_core
==>
begin
  output_flush_link := false;
  output_flush_core := true;
  EmptyOut();
end;

rule "link_out sees the output crossing reset"
  output_flush_link
==>
begin
  output_flush_link := false;
  EmptyOut();
end;

rule "drain sees the output crossing reset"
  output_flush_core
==>
begin
  if drain_busy then
    -- FAULT 7: the cut drain stops reading, so DRAIN_DONE never comes
    if FAULT = 7 then
      StopDrain();
    else
      drain_sinking := true;
    end;
  end;
  output_flush_core := false;
  EmptyOut();
end;

rule "core sees the ctrl crossing reset"
  register_flush_core
==>
begin
  table_clean := false;
  register_flush_core := false;
end;

rule "ctrl sees the core crossing reset"
  register_flush_ctrl
==>
begin
  load := L_IDLE;
  register_flush_ctrl := false;
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

ruleset v: Setting do
startstate "after power-up"
begin
  block_register := v;
  load := L_IDLE;

  for s: Slot do
    pool[s] := false;
    table[s] := S_FREE;
    reject[s] := false;
  end;
  current := C_NONE;
  undefine open;
  undefine placed;
  undefine capture;
  permit := false;
  sdram_link := K_START;
  walk_busy := false;
  undefine walk_slot;
  undefine walk_pass;
  reader_busy := false;
  undefine reader_slot;

  EmptyWrites(ingest_wr);
  EmptyMemoryCrossing();
  EmptyOut();

  core_link := K_START;
  undefine settings;
  undefine exponent_set;
  for x: SetId do
    set_busy[x] := false;
  end;
  undefine order;
  order_count := 0;
  undefine pass_slot;
  undefine pass_read_set;
  pass_done := false;
  pass_fenced := false;
  enabled := false;
  table_valid := false;
  table_clean := false;
  settings_dirty := false;
  StopEngine();
  StopDrain();

  input_flush_link := false;
  input_flush_sdram := false;
  memory_flush_sdram := false;
  memory_flush_core := false;
  output_flush_core := false;
  output_flush_link := false;
  register_flush_ctrl := false;
  register_flush_core := false;

  ForgetAll();
  quiet := false;
end;
end;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a slot has exactly one owner"
  forall s: Slot do
    (ingest_holds(s) ? 1 : 0) + (freed_in_flight(s) ? 1 : 0)
    + ((engine_busy & engine_slot = s) ? 1 : 0) + ((drain_busy & drain_slot = s) ? 1 : 0) <= 1
  end;

invariant "the sequencer table agrees with the holders"
  (memory_up() & core_link = K_RUN & sdram_link = K_RUN) ->
    forall s: Slot do
      (pool[s] -> table[s] = S_FREE)
      & ((current = C_OPEN & open = s) -> (table[s] = S_FREE | table[s] = S_INGEST))
      & ((engine_busy & engine_slot = s) -> (table[s] = S_PASS1 | table[s] = S_PASS2))
      & ((drain_busy & drain_slot = s) -> table[s] = S_DRAIN)
    end;

invariant "a table load runs only while no pass or drain runs"
  (load = L_LOAD & register_up()) -> !engine_busy & !drain_busy;

-- The situations below must each be reached, or the run fails.
cover "every slot holds a block"
  forall s: Slot do !isundefined(rank[s]) end;

cover "a frame of a new block finds no slot"
  current = C_WAIT & permit;

-- A waiting block counts in the pass stage, so three sets always leave one
-- free for pass 2
invariant "pass 2 never waits for an exponent set"
  !(!isundefined(pass_slot) & !engine_busy & pass_finished()
    & (forall x: SetId do set_busy[x] end)
    & (exists s: Slot do table[s] = S_PASS1 & pass_slot = s end));

cover "an output line waits while its slot is open again"
  out_q.full & current = C_OPEN & open = out_q.s;

cover "a pass runs while the drain reads"
  engine_busy & drain_busy;

cover "a link loss with a slot open"
  input_flush_sdram & current = C_OPEN;

cover "a link_out reset during the drain"
  output_flush_core & drain_busy;

cover "a slot opened during a table load is rejected"
  load = L_LOAD & (exists s: Slot do reject[s] & table[s] = S_INGEST end);

-- Once frames, resets and register traffic stop, the engine must reach idle
-- with every slot back at ingest. The checker runs with deadlock detection
-- on stuck states, so a quiet state that is not idle and has no rule left
-- enabled is reported. The idle rule keeps the final state from counting.
rule "environment falls quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "engine idle"
  quiet & current != C_OPEN & load = L_IDLE
  & (forall s: Slot do pool[s] end)
  & !engine_busy & !drain_busy & order_count = 0 & !walk_busy & !reader_busy
  & ingest_wr.n = 0 & pass_wr.n = 0 & to_core.n = 0 & to_sdram.n = 0
  & !out_q.full & !settings_dirty & core_link = K_RUN & sdram_link = K_RUN
  & input_up() & memory_up() & output_up() & register_up()
==>
begin
end;
