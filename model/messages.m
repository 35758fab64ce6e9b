const
  THREADS: 1;
  REGISTERS: 2;
  ENTRIES: 2;
  PARK_PER_THREAD: 2;
  RESULT_CREDITS: 2;
  ACCEL_SLOTS: 2;
  WRITEBACK_DEPTH: 2;
  OWED_MAX: 7;

type
  thread_t: 0..THREADS-1;
  register_t: 0..REGISTERS-1;
  value_t: 0..1;
  entry_t: 0..ENTRIES-1;
  owed_t: 0..OWED_MAX;
  credit_t: 0..RESULT_CREDITS;

  -- expected and result are the checker's own, not hardware
  command_t: record
    thread: thread_t;
    rd: register_t;
    has_source: boolean;
    rs: register_t;
    operand: value_t;
    expected: value_t;
    result: value_t;
  end;

  port_t: record
    valid: boolean;
    command: command_t;
    captured: boolean;
    value: value_t;
  end;

  entry_state_t: enum { idle, waiting, ready };

  entry_rec_t: record
    state: entry_state_t;
    command: command_t;
  end;

  slot_t: record
    valid: boolean;
    value: value_t;
  end;

  writeback_t: record
    thread: thread_t;
    rd: register_t;
    value: value_t;
  end;

  reg_state_t: enum { free, parked, issued };

var
  -- core
  register_file: array[thread_t] of array[register_t] of value_t;
  latest: array[thread_t] of array[register_t] of value_t;
  owed: array[thread_t] of array[register_t] of owed_t;
  port: port_t;

  -- unit
  scoreboard: array[thread_t] of array[register_t] of reg_state_t;
  entry: array[entry_t] of entry_rec_t;
  held: array[thread_t] of array[register_t] of slot_t;
  writeback: array[0..WRITEBACK_DEPTH-1] of writeback_t;
  writeback_count: 0..WRITEBACK_DEPTH;

  -- accelerator and the wires to it
  to_accel: record
    valid: boolean;
    thread: thread_t;
    rd: register_t;
    result: value_t;
  end;
  working: array[thread_t] of array[register_t] of slot_t;
  result_wire: array[thread_t] of array[register_t] of slot_t;
  accel_credits: credit_t;
  credit_wire: credit_t;

function parked_count(t: thread_t): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entry[e].state != idle & entry[e].command.thread = t then
      count := count + 1;
    end;
  end;
  return count;
end;

function working_count(): 0..THREADS * REGISTERS;
var
  count: 0..THREADS * REGISTERS;
begin
  count := 0;
  for t: thread_t do
    for r: register_t do
      if working[t][r].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- youngest write-back to (t, r) that the core has not yet written
function window_hit(t: thread_t; r: register_t): boolean;
begin
  for k := 0 to WRITEBACK_DEPTH - 1 do
    if k < writeback_count then
      if writeback[k].thread = t & writeback[k].rd = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function window_value(t: thread_t; r: register_t): value_t;
var
  value: value_t;
begin
  for k := 0 to WRITEBACK_DEPTH - 1 do
    if k < writeback_count then
      if writeback[k].thread = t & writeback[k].rd = r then
        value := writeback[k].value;
      end;
    end;
  end;
  return value;
end;

function results_owned(): 0..2 * THREADS * REGISTERS;
var
  count: 0..2 * THREADS * REGISTERS;
begin
  count := 0;
  for t: thread_t do
    for r: register_t do
      if result_wire[t][r].valid then
        count := count + 1;
      end;
      if held[t][r].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- one write at a time carries the value 1, which is enough to tell any two writes apart
function nothing_marked(): boolean;
begin
  return forall t: thread_t do forall r: register_t do
           latest[t][r] = 0 & register_file[t][r] = 0
         end end;
end;

function quiet(): boolean;
begin
  return !port.valid
       & writeback_count = 0
       & !to_accel.valid
       & credit_wire = 0
       & forall e: entry_t do entry[e].state = idle end
       & forall t: thread_t do forall r: register_t do
           scoreboard[t][r] = free & !held[t][r].valid & !working[t][r].valid
           & !result_wire[t][r].valid & owed[t][r] = 0
         end end;
end;

startstate begin
  for t: thread_t do
    for r: register_t do
      register_file[t][r] := 0;
      latest[t][r] := 0;
      owed[t][r] := 0;
      scoreboard[t][r] := free;
      held[t][r].valid := false;
      undefine held[t][r].value;
      working[t][r].valid := false;
      undefine working[t][r].value;
      result_wire[t][r].valid := false;
      undefine result_wire[t][r].value;
    end;
  end;

  undefine port;
  port.valid := false;
  port.captured := false;

  for e: entry_t do
    undefine entry[e];
    entry[e].state := idle;
  end;

  undefine writeback;
  writeback_count := 0;

  undefine to_accel;
  to_accel.valid := false;
  accel_credits := RESULT_CREDITS;
  credit_wire := 0;
end;

-- core presents a command, read from its own register file
ruleset t: thread_t; rd: register_t; source: 0..REGISTERS; result: value_t do
rule "core presents"
  !port.valid
  & (result = 1 -> nothing_marked())
==>
begin
  port.valid := true;
  port.command.thread := t;
  port.command.rd := rd;
  port.command.has_source := source < REGISTERS;
  port.command.result := result;
  port.captured := false;
  undefine port.value;

  if source < REGISTERS then
    port.command.rs := source;
    port.command.operand := register_file[t][source];
    port.command.expected := latest[t][source];
  else
    undefine port.command.rs;
    undefine port.command.operand;
    undefine port.command.expected;
  end;

  -- port watch, compared when first seen
  if source < REGISTERS then
    if window_hit(t, source) then
      cover "port watch takes a value from the window" true;
      port.captured := true;
      port.value := window_value(t, source);
    end;
  end;

  latest[t][rd] := result;
  assert "owed write-backs within range" owed[t][rd] < OWED_MAX;
  owed[t][rd] := owed[t][rd] + 1;
end;
end;

-- unit accepts the presented command into a free entry
ruleset e: entry_t do
rule "unit accepts"
  port.valid
  & entry[e].state = idle
  & parked_count(port.command.thread) < PARK_PER_THREAD
  & scoreboard[port.command.thread][port.command.rd] = free
==>
var
  command: command_t;
begin
  command := port.command;
  entry[e].state := ready;

  -- scoreboard first, then captured value, then window
  if command.has_source then
    if scoreboard[command.thread][command.rs] != free then
      cover "accepted command waits on its source" true;
      entry[e].state := waiting;
      undefine command.operand;
    elsif port.captured then
      command.operand := port.value;
    elsif window_hit(command.thread, command.rs) then
      command.operand := window_value(command.thread, command.rs);
    end;
  end;

  entry[e].command := command;
  scoreboard[command.thread][command.rd] := parked;

  undefine port;
  port.valid := false;
  port.captured := false;
end;
end;

-- unit issues any ready entry, so every select order is covered
ruleset e: entry_t do
rule "unit issues"
  entry[e].state = ready
  & !to_accel.valid
==>
begin
  alias command: entry[e].command do
    if command.has_source then
      assert "issued operand is the latest earlier write" command.operand = command.expected;
    end;

    if scoreboard[command.thread][command.rd] != parked then
      error "issue of a register that is not parked";
    end;

    to_accel.valid := true;
    to_accel.thread := command.thread;
    to_accel.rd := command.rd;
    to_accel.result := command.result;
    scoreboard[command.thread][command.rd] := issued;
  end;

  undefine entry[e];
  entry[e].state := idle;
end;
end;

rule "accelerator takes a command"
  to_accel.valid
  & working_count() < ACCEL_SLOTS
==>
begin
  if working[to_accel.thread][to_accel.rd].valid then
    error "accelerator got a second command for one tag";
  end;

  working[to_accel.thread][to_accel.rd].valid := true;
  working[to_accel.thread][to_accel.rd].value := to_accel.result;

  undefine to_accel;
  to_accel.valid := false;
end;

-- results leave in any order, each against a credit
ruleset t: thread_t; r: register_t do
rule "accelerator returns a result"
  working[t][r].valid
  & accel_credits > 0
==>
begin
  if result_wire[t][r].valid then
    error "second result for one tag on the wire";
  end;

  cover "result leaves while another command is at the accelerator"
    exists t2: thread_t do exists r2: register_t do working[t2][r2].valid & !(t2 = t & r2 = r) end end;
  result_wire[t][r] := working[t][r];
  accel_credits := accel_credits - 1;

  working[t][r].valid := false;
  undefine working[t][r].value;
end;
end;

ruleset t: thread_t; r: register_t do
rule "unit receives a result"
  result_wire[t][r].valid
==>
begin
  if scoreboard[t][r] != issued then
    error "result for a tag that was not issued";
  end;

  if held[t][r].valid then
    error "second result held for one tag";
  end;

  held[t][r] := result_wire[t][r];

  result_wire[t][r].valid := false;
  undefine result_wire[t][r].value;
end;
end;

-- broadcast, write back, return the credit
ruleset t: thread_t; r: register_t do
rule "unit writes back"
  held[t][r].valid
  & writeback_count < WRITEBACK_DEPTH
==>
var
  value: value_t;
begin
  value := held[t][r].value;
  scoreboard[t][r] := free;

  -- wakeup
  for e: entry_t do
    if entry[e].state = waiting then
      if entry[e].command.thread = t & entry[e].command.rs = r then
        entry[e].command.operand := value;
        entry[e].state := ready;
      end;
    end;
  end;

  -- port watch snoop
  if port.valid then
    if port.command.has_source & port.command.thread = t & port.command.rs = r then
      cover "port watch snoops a broadcast" true;
      port.captured := true;
      port.value := value;
    end;
  end;

  writeback[writeback_count].thread := t;
  writeback[writeback_count].rd := r;
  writeback[writeback_count].value := value;
  writeback_count := writeback_count + 1;

  credit_wire := credit_wire + 1;

  held[t][r].valid := false;
  undefine held[t][r].value;
end;
end;

rule "accelerator gets a credit"
  credit_wire > 0
==>
begin
  cover "accelerator out of credits" accel_credits = 0;
  if accel_credits = RESULT_CREDITS then
    error "credit beyond the accelerator's own";
  end;

  accel_credits := accel_credits + 1;
  credit_wire := credit_wire - 1;
end;

rule "core writes its register file"
  writeback_count > 0
==>
begin
  alias head: writeback[0] do
    if owed[head.thread][head.rd] = 0 then
      error "write-back that the core does not expect";
    end;

    register_file[head.thread][head.rd] := head.value;
    owed[head.thread][head.rd] := owed[head.thread][head.rd] - 1;
  end;

  for k := 1 to WRITEBACK_DEPTH - 1 do
    writeback[k - 1] := writeback[k];
  end;
  undefine writeback[WRITEBACK_DEPTH - 1];
  writeback_count := writeback_count - 1;
end;

invariant "waiting entry has its source on the way"
  forall e: entry_t do
    entry[e].state = waiting
    -> scoreboard[entry[e].command.thread][entry[e].command.rs] != free
  end;

invariant "every busy tag has exactly one result on the way"
  forall t: thread_t do forall r: register_t do
    (scoreboard[t][r] = parked)
      = exists e: entry_t do entry[e].state != idle & entry[e].command.thread = t & entry[e].command.rd = r end
    &
    (scoreboard[t][r] = issued)
      = ((to_accel.valid & to_accel.thread = t & to_accel.rd = r)
         | working[t][r].valid | result_wire[t][r].valid | held[t][r].valid)
  end end;

invariant "result credits are conserved"
  accel_credits + credit_wire + results_owned() = RESULT_CREDITS;

invariant "register file holds the latest write once nothing is owed"
  forall t: thread_t do forall r: register_t do
    owed[t][r] = 0 -> register_file[t][r] = latest[t][r]
  end end;

liveness "everything drains" quiet();
