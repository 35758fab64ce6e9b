const
  REGISTERS: 2;
  ENTRIES: 2;
  PARK_PER_THREAD: 2;
  BUFFER_DEPTH: 2;
  WINDOW_CYCLES: 3;
  OWED_MAX: 15;
  PROGRESS_CYCLES: 10;

  -- fixes, 1 = in place
  SCOREBOARD_FIRST: 1;
  PORT_WATCH: 1;
  BUFFER_SNOOP: 1;
  SAME_CYCLE_CLEAR: 1;

type
  register_t: 0..REGISTERS-1;
  value_t: 0..1;
  entry_t: 0..ENTRIES-1;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  history_t: 0..WINDOW_CYCLES;
  owed_t: 0..OWED_MAX;

  -- expected and result are the checker's own, not hardware
  command_t: record
    rd: register_t;
    rs: register_t;
    operand: value_t;
    expected: value_t;
    result: value_t;
  end;

  stage_t: record
    valid: boolean;
    fire: boolean;
    command: command_t;
  end;

  capture_t: record
    captured: boolean;
    value: value_t;
  end;

  buffered_t: record
    command: command_t;
    capture: capture_t;
  end;

  entry_state_t: enum { idle, waiting, ready };

  entry_rec_t: record
    state: entry_state_t;
    command: command_t;
  end;

  result_t: record
    valid: boolean;
    rd: register_t;
    value: value_t;
  end;

  flight_t: record
    valid: boolean;
    result: value_t;
  end;

  machine_t: record
    -- core
    register_file: array[register_t] of value_t;
    latest: array[register_t] of value_t;
    owed: array[register_t] of owed_t;
    core_valid: boolean;
    core_command: command_t;

    -- top port register and slice pin flop
    top_port: stage_t;
    pin: stage_t;

    -- ready flop, top ready register, and the one before
    ready_now: boolean;
    ready_top: boolean;
    ready_older: boolean;

    -- port watch
    pin_waiting: boolean;
    watch: capture_t;

    -- input buffer, head at 0
    buffer: array[buffer_index_t] of buffered_t;
    buffer_count: 0..BUFFER_DEPTH;

    -- scoreboard and entries
    pending: array[register_t] of boolean;
    entry: array[entry_t] of entry_rec_t;

    -- commands at the accelerators, at most one per rd
    flight: array[register_t] of flight_t;

    -- result input register, then write-back flop and window
    broadcast: result_t;
    history: array[history_t] of result_t;
  end;

var
  model: machine_t;

function parked_count(var m: machine_t): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if m.entry[e].state != idle then
      count := count + 1;
    end;
  end;
  return count;
end;

-- window: this cycle's broadcast, then the write-back flop, then D driven cycles
function window_hit(var m: machine_t; r: register_t): boolean;
begin
  if m.broadcast.valid then
    if m.broadcast.rd = r then
      return true;
    end;
  end;
  for k: history_t do
    if m.history[k].valid then
      if m.history[k].rd = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function window_value(var m: machine_t; r: register_t): value_t;
var
  value: value_t;
begin
  for k := WINDOW_CYCLES to 0 by -1 do
    if m.history[k].valid then
      if m.history[k].rd = r then
        value := m.history[k].value;
      end;
    end;
  end;
  if m.broadcast.valid then
    if m.broadcast.rd = r then
      value := m.broadcast.value;
    end;
  end;
  return value;
end;

function window_capture(var m: machine_t; command: command_t): capture_t;
var
  capture: capture_t;
begin
  capture.captured := false;
  undefine capture.value;
  if window_hit(m, command.rs) then
    capture.captured := true;
    capture.value := window_value(m, command.rs);
  end;
  return capture;
end;

function snoop(var m: machine_t; command: command_t; capture: capture_t): capture_t;
var
  next: capture_t;
begin
  next := capture;
  if m.broadcast.valid then
    if command.rs = m.broadcast.rd then
      next.captured := true;
      next.value := m.broadcast.value;
    end;
  end;
  return next;
end;

function pending_now(var m: machine_t; r: register_t): boolean;
begin
  if m.broadcast.valid & SAME_CYCLE_CLEAR = 1 then
    if m.broadcast.rd = r then
      return false;
    end;
  end;
  return m.pending[r];
end;

function ready_after_wakeup(var m: machine_t; e: entry_t): boolean;
begin
  if m.entry[e].state = ready then
    return true;
  end;
  if m.entry[e].state = waiting & m.broadcast.valid then
    return m.entry[e].command.rs = m.broadcast.rd;
  end;
  return false;
end;

-- one write at a time carries the value 1, which is enough to tell any two writes apart
function nothing_marked(var m: machine_t): boolean;
begin
  return forall r: register_t do m.latest[r] = 0 & m.register_file[r] = 0 end;
end;

function on_the_way(var m: machine_t; r: register_t): 0..ENTRIES + 2;
var
  count: 0..ENTRIES + 2;
begin
  count := 0;
  for e: entry_t do
    if m.entry[e].state != idle then
      if m.entry[e].command.rd = r then
        count := count + 1;
      end;
    end;
  end;
  if m.flight[r].valid then
    count := count + 1;
  end;
  if m.broadcast.valid then
    if m.broadcast.rd = r then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(var m: machine_t): boolean;
begin
  return !m.core_valid
       & !m.top_port.valid
       & !m.pin.valid
       & m.buffer_count = 0
       & !m.broadcast.valid
       & forall e: entry_t do m.entry[e].state = idle end
       & forall r: register_t do !m.pending[r] & !m.flight[r].valid & m.owed[r] = 0 end
       & forall k: history_t do !m.history[k].valid end;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
  stage.fire := false;
end;

procedure clear_capture(var capture: capture_t);
begin
  undefine capture;
  capture.captured := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

-- one clock cycle: the core may present, the slice may select a ready entry,
-- and one result may come back from the accelerators
procedure cycle(var m: machine_t; present: boolean; rd: register_t; rs: register_t;
                result: value_t; pick: 0..ENTRIES; returned: 0..REGISTERS; checked: boolean);
var
  fire: boolean;
  arriving: stage_t;
  written: result_t;
  capture: capture_t;
  head: buffered_t;
  accepted: boolean;
  fresh: entry_rec_t;
  used: 0..ENTRIES;
  placed: boolean;
  reserved: 0..3;
begin
  arriving := m.pin;
  written := m.history[1];
  used := parked_count(m);

  -- core presents, reading its own register file
  if present then
    m.core_valid := true;
    m.core_command.rd := rd;
    m.core_command.rs := rs;
    m.core_command.operand := m.register_file[rs];
    m.core_command.expected := m.latest[rs];
    m.core_command.result := result;
    m.latest[rd] := result;
    assert "owed write-backs within range" !checked | m.owed[rd] < OWED_MAX;
    m.owed[rd] := m.owed[rd] + 1;
  end;

  fire := m.core_valid & m.ready_top;

  -- port register and pin flop
  m.pin := m.top_port;
  if m.core_valid then
    m.top_port.valid := true;
    m.top_port.fire := fire;
    m.top_port.command := m.core_command;
  else
    clear_stage(m.top_port);
  end;

  if fire then
    undefine m.core_command;
    m.core_valid := false;
  end;

  -- port watch
  clear_capture(capture);
  if arriving.valid then
    if PORT_WATCH = 1 then
      if m.pin_waiting then
        capture := snoop(m, arriving.command, m.watch);
      else
        capture := window_capture(m, arriving.command);
      end;
    elsif arriving.fire then
      capture := window_capture(m, arriving.command);
    end;
  end;

  if checked & arriving.valid & capture.captured then
    cover "port watch captures at first sight" !m.pin_waiting;
    cover "port watch captures while the command waits" m.pin_waiting & !m.watch.captured;
  end;

  if arriving.valid & !arriving.fire then
    m.watch := capture;
    m.pin_waiting := true;
  else
    clear_capture(m.watch);
    m.pin_waiting := false;
  end;

  -- buffer snoop, seen by this cycle's accept
  if BUFFER_SNOOP = 1 then
    for k: buffer_index_t do
      if k < m.buffer_count then
        m.buffer[k].capture := snoop(m, m.buffer[k].command, m.buffer[k].capture);
      end;
    end;
  end;

  -- accept, scoreboard first with this cycle's broadcast cleared
  accepted := false;
  if m.buffer_count > 0 then
    head := m.buffer[0];
    if checked then
      cover "head held by a pending rd" pending_now(m, head.command.rd);
      cover "head held by a full pool" used = ENTRIES;
    end;
    if used < ENTRIES & used < PARK_PER_THREAD & !pending_now(m, head.command.rd) then
      accepted := true;
      if checked then
        cover "accept in the cycle that its source is broadcast"
          m.pending[head.command.rs] & !pending_now(m, head.command.rs);
        cover "accept in the cycle that its rd is broadcast"
          m.pending[head.command.rd];
        cover "accept waits on its source" pending_now(m, head.command.rs);
        cover "buffered command captured a broadcast" head.capture.captured;
      end;
      fresh.command := head.command;
      fresh.state := ready;
      if SCOREBOARD_FIRST = 1 then
        if pending_now(m, head.command.rs) then
          fresh.state := waiting;
        elsif head.capture.captured then
          fresh.command.operand := head.capture.value;
        elsif window_hit(m, head.command.rs) then
          fresh.command.operand := window_value(m, head.command.rs);
        end;
      else
        if head.capture.captured then
          fresh.command.operand := head.capture.value;
        elsif window_hit(m, head.command.rs) then
          fresh.command.operand := window_value(m, head.command.rs);
        elsif pending_now(m, head.command.rs) then
          fresh.state := waiting;
        end;
      end;

      -- a waiting entry takes its operand from the broadcast
      if fresh.state = waiting then
        undefine fresh.command.operand;
      end;

      for k := 0 to BUFFER_DEPTH - 2 do
        m.buffer[k] := m.buffer[k + 1];
      end;
      undefine m.buffer[BUFFER_DEPTH - 1];
      m.buffer_count := m.buffer_count - 1;
    end;
  end;

  -- buffer write
  if arriving.fire then
    assert "input buffer never overflows" !checked | m.buffer_count < BUFFER_DEPTH;
    m.buffer[m.buffer_count].command := arriving.command;
    m.buffer[m.buffer_count].capture := capture;
    m.buffer_count := m.buffer_count + 1;
  end;

  -- result input register, write-back flop and window move on
  for k := WINDOW_CYCLES to 1 by -1 do
    m.history[k] := m.history[k - 1];
  end;
  m.history[0] := m.broadcast;

  if returned < REGISTERS then
    m.broadcast.valid := true;
    m.broadcast.rd := returned;
    m.broadcast.value := m.flight[returned].result;
    undefine m.flight[returned];
    m.flight[returned].valid := false;
  else
    clear_result(m.broadcast);
  end;

  -- the rest of this cycle sees its broadcast in history 0
  alias seen: m.history[0] do

    -- wakeup
    if seen.valid then
      for e: entry_t do
        if m.entry[e].state = waiting then
          if m.entry[e].command.rs = seen.rd then
            if checked then
              cover "entry woken and selected in one cycle" e = pick;
            end;
            m.entry[e].command.operand := seen.value;
            m.entry[e].state := ready;
          end;
        end;
      end;
    end;

    -- select and issue
    if checked then
      cover "command held at the port" m.core_valid & !m.ready_top;
      cover "write-back while a younger write to its register is on the way"
        written.valid & m.owed[written.rd] > 1;
    end;

    if pick < ENTRIES then
      assert "selected entry is ready" !checked | m.entry[pick].state = ready;
      alias command: m.entry[pick].command do
        assert "issued operand is the latest earlier write" !checked | command.operand = command.expected;
        assert "one command per rd at the accelerators" !checked | !m.flight[command.rd].valid;
        m.flight[command.rd].valid := true;
        m.flight[command.rd].result := command.result;
      end;
      undefine m.entry[pick];
      m.entry[pick].state := idle;
    end;

    -- scoreboard clear
    if seen.valid then
      assert "broadcast clears a pending register" !checked | m.pending[seen.rd];
      m.pending[seen.rd] := false;
    end;
  end;

  -- an entry freed by this cycle's select is offered to accept from the next cycle
  if accepted then
    placed := false;
    for e: entry_t do
      if !placed & m.entry[e].state = idle & e != pick then
        m.entry[e] := fresh;
        placed := true;
      end;
    end;
    assert "accept found a free entry" !checked | placed;
    m.pending[fresh.command.rd] := true;
  end;

  -- top write-back register onto the core's register file
  if written.valid then
    assert "write-back that the core expects" !checked | m.owed[written.rd] > 0;
    m.register_file[written.rd] := written.value;
    m.owed[written.rd] := m.owed[written.rd] - 1;
  end;

  -- ready from free space less every cycle whose fire is still to come
  reserved := (m.ready_older ? 1 : 0) + (m.ready_top ? 1 : 0) + (m.ready_now ? 1 : 0);
  m.ready_older := m.ready_top;
  m.ready_top := m.ready_now;
  m.ready_now := m.buffer_count + reserved < BUFFER_DEPTH;
end;

function owed_total(var m: machine_t): 0..REGISTERS * OWED_MAX;
var
  total: 0..REGISTERS * OWED_MAX;
begin
  total := 0;
  for r: register_t do
    total := total + m.owed[r];
  end;
  return total;
end;

-- the core stops presenting, the first ready entry issues and a result returns each
-- cycle; a write-back must then reach the core within PROGRESS_CYCLES, so by induction
-- over the owed count every state drains
function progresses(var m: machine_t): boolean;
var
  d: machine_t;
  pick: 0..ENTRIES;
  returned: 0..REGISTERS;
  owed: 0..REGISTERS * OWED_MAX;
begin
  if quiet(m) then
    return true;
  end;

  -- a result past select reaches the core in a fixed number of cycles
  if m.broadcast.valid | m.history[0].valid | m.history[1].valid
     | exists r: register_t do m.flight[r].valid end then
    return true;
  end;

  d := m;
  owed := owed_total(m);
  for i := 1 to PROGRESS_CYCLES do
    pick := ENTRIES;
    for e: entry_t do
      if pick = ENTRIES & ready_after_wakeup(d, e) then
        pick := e;
      end;
    end;

    returned := REGISTERS;
    for r: register_t do
      if returned = REGISTERS & d.flight[r].valid then
        returned := r;
      end;
    end;

    -- its states are reachable, so the explored rule reports any failure with its trace
    cycle(d, false, 0, 0, 0, pick, returned, false);
    if owed_total(d) < owed | quiet(d) then
      return true;
    end;
  end;
  return false;
end;

startstate begin
  undefine model;

  for r: register_t do
    model.register_file[r] := 0;
    model.latest[r] := 0;
    model.owed[r] := 0;
    model.pending[r] := false;
    model.flight[r].valid := false;
  end;

  model.core_valid := false;
  clear_stage(model.top_port);
  clear_stage(model.pin);

  model.ready_now := false;
  model.ready_top := false;
  model.ready_older := false;

  model.pin_waiting := false;
  clear_capture(model.watch);

  model.buffer_count := 0;

  for e: entry_t do
    model.entry[e].state := idle;
  end;

  clear_result(model.broadcast);
  for k: history_t do
    clear_result(model.history[k]);
  end;
end;

-- choice 0 is an idle core, the others present (rd, rs, result)
ruleset choice: 0..2 * REGISTERS * REGISTERS; pick: 0..ENTRIES; returned: 0..REGISTERS do
rule "cycle"
  (choice = 0 | !model.core_valid)
  & (returned = REGISTERS | model.flight[returned].valid)
  & (pick = ENTRIES | ready_after_wakeup(model, pick))
  & (choice <= REGISTERS * REGISTERS | nothing_marked(model))
==>
begin
  if choice = 0 then
    cycle(model, false, 0, 0, 0, pick, returned, true);
  else
    cycle(model, true,
          ((choice - 1) / REGISTERS) % REGISTERS,
          (choice - 1) % REGISTERS,
          (choice - 1) / (REGISTERS * REGISTERS),
          pick, returned, true);
  end;
end;
end;

invariant "waiting entry has its source on the way"
  forall e: entry_t do
    model.entry[e].state = waiting -> model.pending[model.entry[e].command.rs]
  end;

invariant "every pending register has exactly one result on the way"
  forall r: register_t do
    on_the_way(model, r) = (model.pending[r] ? 1 : 0)
  end;

invariant "register file holds the latest write once nothing is owed"
  forall r: register_t do
    model.owed[r] = 0 -> model.register_file[r] = model.latest[r]
  end;

invariant "a write-back reaches the core within a bound once the core stops presenting"
  progresses(model);
