`timescale 1ns/1ps

module adu_tb;

  import adu_model_pkg::*;

  localparam int HISTORY = 65536;
  localparam int RESET_SETTLE = 2;
  localparam int PROGRESS_LIMIT = 2500;
  localparam int ERROR_LIMIT = 20;
  localparam int COMMAND_LATENCY_LIMIT = 11;
  localparam int RESULT_LATENCY_LIMIT = 7;
  localparam int ALARM_THROTTLE_LIMIT = 4;
  localparam int WAKEUP_PORT_CYCLES = 10;
  localparam int THROUGHPUT_GOAL = 3990;
  localparam int INPUT_BUFFER = 5;
  localparam int PARK_PER_THREAD = 4;
  localparam int POOL_ENTRIES = 32;

  typedef struct {
    command_t command;
    longint not_before;
    int label;
    bit only_when_ready;
  } program_entry_t;

  typedef struct {
    logic [79:0] data;
    longint due;
    int id;
  } pending_result_t;

  logic clk;
  logic rst_n;
  real period_ns;

  logic [23:0] scan_out;

  logic core_cmd_valid [CORES];
  logic core_cmd_ready [CORES];
  logic [127:0] core_cmd_data [CORES];
  logic core_wb_valid [CORES];
  logic [63:0] core_wb_data [CORES];
  logic [5:0] core_wb_reg [CORES];
  logic [2:0] core_wb_thread [CORES];

  logic acc_cmd_valid [ACCELERATORS];
  logic acc_cmd_ready [ACCELERATORS];
  logic [127:0] acc_cmd_data [ACCELERATORS];
  logic acc_res_valid [ACCELERATORS];
  logic [79:0] acc_res_data [ACCELERATORS];
  logic acc_res_credit [ACCELERATORS];

  adu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out),

    .core0_cmd_valid (core_cmd_valid[0]),
    .core0_cmd_ready (core_cmd_ready[0]),
    .core0_cmd_data  (core_cmd_data[0]),
    .core0_wb_valid  (core_wb_valid[0]),
    .core0_wb_data   (core_wb_data[0]),
    .core0_wb_reg    (core_wb_reg[0]),
    .core0_wb_thread (core_wb_thread[0]),

    .core1_cmd_valid (core_cmd_valid[1]),
    .core1_cmd_ready (core_cmd_ready[1]),
    .core1_cmd_data  (core_cmd_data[1]),
    .core1_wb_valid  (core_wb_valid[1]),
    .core1_wb_data   (core_wb_data[1]),
    .core1_wb_reg    (core_wb_reg[1]),
    .core1_wb_thread (core_wb_thread[1]),

    .core2_cmd_valid (core_cmd_valid[2]),
    .core2_cmd_ready (core_cmd_ready[2]),
    .core2_cmd_data  (core_cmd_data[2]),
    .core2_wb_valid  (core_wb_valid[2]),
    .core2_wb_data   (core_wb_data[2]),
    .core2_wb_reg    (core_wb_reg[2]),
    .core2_wb_thread (core_wb_thread[2]),

    .core3_cmd_valid (core_cmd_valid[3]),
    .core3_cmd_ready (core_cmd_ready[3]),
    .core3_cmd_data  (core_cmd_data[3]),
    .core3_wb_valid  (core_wb_valid[3]),
    .core3_wb_data   (core_wb_data[3]),
    .core3_wb_reg    (core_wb_reg[3]),
    .core3_wb_thread (core_wb_thread[3]),

    .core4_cmd_valid (core_cmd_valid[4]),
    .core4_cmd_ready (core_cmd_ready[4]),
    .core4_cmd_data  (core_cmd_data[4]),
    .core4_wb_valid  (core_wb_valid[4]),
    .core4_wb_data   (core_wb_data[4]),
    .core4_wb_reg    (core_wb_reg[4]),
    .core4_wb_thread (core_wb_thread[4]),

    .core5_cmd_valid (core_cmd_valid[5]),
    .core5_cmd_ready (core_cmd_ready[5]),
    .core5_cmd_data  (core_cmd_data[5]),
    .core5_wb_valid  (core_wb_valid[5]),
    .core5_wb_data   (core_wb_data[5]),
    .core5_wb_reg    (core_wb_reg[5]),
    .core5_wb_thread (core_wb_thread[5]),

    .core6_cmd_valid (core_cmd_valid[6]),
    .core6_cmd_ready (core_cmd_ready[6]),
    .core6_cmd_data  (core_cmd_data[6]),
    .core6_wb_valid  (core_wb_valid[6]),
    .core6_wb_data   (core_wb_data[6]),
    .core6_wb_reg    (core_wb_reg[6]),
    .core6_wb_thread (core_wb_thread[6]),

    .core7_cmd_valid (core_cmd_valid[7]),
    .core7_cmd_ready (core_cmd_ready[7]),
    .core7_cmd_data  (core_cmd_data[7]),
    .core7_wb_valid  (core_wb_valid[7]),
    .core7_wb_data   (core_wb_data[7]),
    .core7_wb_reg    (core_wb_reg[7]),
    .core7_wb_thread (core_wb_thread[7]),

    .acc0_cmd_valid  (acc_cmd_valid[0]),
    .acc0_cmd_ready  (acc_cmd_ready[0]),
    .acc0_cmd_data   (acc_cmd_data[0]),
    .acc0_res_valid  (acc_res_valid[0]),
    .acc0_res_data   (acc_res_data[0]),
    .acc0_res_credit (acc_res_credit[0]),

    .acc1_cmd_valid  (acc_cmd_valid[1]),
    .acc1_cmd_ready  (acc_cmd_ready[1]),
    .acc1_cmd_data   (acc_cmd_data[1]),
    .acc1_res_valid  (acc_res_valid[1]),
    .acc1_res_data   (acc_res_data[1]),
    .acc1_res_credit (acc_res_credit[1]),

    .acc2_cmd_valid  (acc_cmd_valid[2]),
    .acc2_cmd_ready  (acc_cmd_ready[2]),
    .acc2_cmd_data   (acc_cmd_data[2]),
    .acc2_res_valid  (acc_res_valid[2]),
    .acc2_res_data   (acc_res_data[2]),
    .acc2_res_credit (acc_res_credit[2]),

    .acc3_cmd_valid  (acc_cmd_valid[3]),
    .acc3_cmd_ready  (acc_cmd_ready[3]),
    .acc3_cmd_data   (acc_cmd_data[3]),
    .acc3_res_valid  (acc_res_valid[3]),
    .acc3_res_data   (acc_res_data[3]),
    .acc3_res_credit (acc_res_credit[3])
  );

  // run state
  string test_name;
  int seed;
  longint cycle;
  longint cycle_limit;
  longint last_progress;
  int errors;
  bit running;
  bit finished;
  reference_model model;
  random_source random;
  int next_label;
  int id_of_label [int];

  // requests applied at the falling edge
  bit reset_request;
  bit in_reset;
  longint reset_start;
  longint release_at;
  bit alarm_request;
  bit alarm_level;
  longint alarm_change_cycle;

  // core models
  program_entry_t program_queue [CORES][THREADS][$];
  logic [63:0] core_register [CORES][THREADS][REGISTERS];
  bit core_presenting [CORES];
  int core_present_id [CORES];
  logic [127:0] core_present_data [CORES];
  int core_last_thread [CORES];
  int core_transfers [CORES];
  int core_writebacks [CORES];
  int ready_low_run [CORES];
  longint first_ready [CORES];
  longint first_show;
  longint noise_until;
  int stray_accelerator;
  longint stray_cycle;
  logic [79:0] stray_result;
  int stray_core;
  longint stray_writeback;
  longint stray_credit;
  longint trace_from;
  longint trace_to;

  // traffic generators
  bit generate_on [CORES];
  int generate_targets [CORES];
  int generate_last_thread [CORES];
  logic [3:0] present_phases [CORES];
  int dependent_percent [CORES];
  int config_percent [CORES];
  int register_span [CORES];
  int target_stream [CORES][$];
  int rotation [CORES][THREADS];
  int recent [CORES][THREADS][$];

  // accelerator models
  pending_result_t result_pipe [ACCELERATORS][$];
  longint results_sent [ACCELERATORS][$];
  int results_sent_id [ACCELERATORS][$];
  longint first_take [ACCELERATORS];
  bit credit_order_check;
  int credits_low [ACCELERATORS];
  int credits [ACCELERATORS];
  int latency_low [ACCELERATORS];
  int latency_high [ACCELERATORS];
  longint last_due [ACCELERATORS];
  bit stopped [ACCELERATORS];
  longint own_reset_until [ACCELERATORS];
  int drop_percent [ACCELERATORS];
  int drop_period [ACCELERATORS];
  int burst_percent [ACCELERATORS];
  int burst_longest [ACCELERATORS];
  int burst_left [ACCELERATORS];
  bit port_waiting [ACCELERATORS];
  logic [127:0] port_held [ACCELERATORS];
  int port_show_id [ACCELERATORS];
  int last_independent [CORES][ACCELERATORS];
  int target_backlog [ACCELERATORS];
  bit holding [ACCELERATORS];

  // measurements
  byte unsigned port_shows [HISTORY];
  int cycle_shows;
  int cycle_transfers;
  int cycle_writebacks;
  longint window_start;
  longint window_end;
  int window_issue;
  int window_writeback;
  int backlog_ready [ACCELERATORS];
  int backlog_transfers [ACCELERATORS];
  int writebacks_from [ACCELERATORS];
  int shows_from [ACCELERATORS][4];

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR test %s seed %0d cycle %0d: %s", test_name, seed, cycle, text);
    end
    if (errors == ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    running = 1'b0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void expect_value(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
    end
  endfunction

  function automatic string describe(command_record record);
    return $sformatf("core %0d thread %0d rd %0d target %0d id %0d (presented %0d, transferred %0d, port %0d, result %0d)",
                     record.core, record.command.thread, record.command.rd, record.command.target, record.id,
                     record.present_cycle, record.transfer_cycle, record.port_cycle, record.result_cycle);
  endfunction

  // clock
  initial begin
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      // counted before the edge, so that code woken by the edge sees the new cycle
      if (!clk) begin
        cycle++;
      end
      clk = ~clk;
    end
  end

  // gate runs start every variable at random, so each one is set here
  // errors count over every test and seed of a run, the rest starts again for each
  function automatic void initialize();
    running = 1'b1;
    cycle = 0;
    cycle_limit = 20000;
    last_progress = 0;
    next_label = 0;
    model = new();
    random = new(64'(seed) * 64'd1000003 + 64'd17);
    id_of_label.delete();

    rst_n = 1'b0;
    reset_request = 1'b1;
    in_reset = 1'b1;
    reset_start = 0;
    release_at = 0;
    alarm_request = 1'b0;
    alarm_level = 1'b0;
    alarm_change_cycle = 0;
    adu_sensor_drive_pkg::alarm_level = 1'b0;
    adu_sensor_drive_pkg::temperature = 10'h2a5;

    for (int core = 0; core < CORES; core++) begin
      core_cmd_valid[core] = 1'b0;
      core_cmd_data[core] = '0;
      core_presenting[core] = 1'b0;
      core_present_id[core] = -1;
      core_present_data[core] = '0;
      core_last_thread[core] = THREADS - 1;
      core_transfers[core] = 0;
      core_writebacks[core] = 0;
      ready_low_run[core] = 0;
      first_ready[core] = -1;
      generate_on[core] = 1'b0;
      generate_targets[core] = 4'hf;
      generate_last_thread[core] = THREADS - 1;
      present_phases[core] = 4'hf;
      dependent_percent[core] = 0;
      config_percent[core] = 0;
      register_span[core] = REGISTERS;
      target_stream[core].delete();
      for (int thread = 0; thread < THREADS; thread++) begin
        program_queue[core][thread].delete();
        rotation[core][thread] = 0;
        recent[core][thread].delete();
        for (int register = 0; register < REGISTERS; register++) begin
          core_register[core][thread][register] = initial_value(core, thread, register);
        end
      end
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        last_independent[core][accelerator] = -1;
      end
    end

    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      acc_cmd_ready[accelerator] = 1'b0;
      acc_res_valid[accelerator] = 1'b0;
      acc_res_data[accelerator] = '0;
      result_pipe[accelerator].delete();
      results_sent[accelerator].delete();
      results_sent_id[accelerator].delete();
      first_take[accelerator] = -1;
      credits[accelerator] = RESULT_CREDITS;
      credits_low[accelerator] = RESULT_CREDITS;
      latency_low[accelerator] = 4;
      latency_high[accelerator] = 4;
      last_due[accelerator] = 0;
      stopped[accelerator] = 1'b0;
      own_reset_until[accelerator] = 0;
      drop_percent[accelerator] = 0;
      drop_period[accelerator] = 0;
      burst_percent[accelerator] = 0;
      burst_longest[accelerator] = 1;
      burst_left[accelerator] = 0;
      port_waiting[accelerator] = 1'b0;
      port_held[accelerator] = '0;
      port_show_id[accelerator] = -1;
      target_backlog[accelerator] = 0;
      backlog_ready[accelerator] = 0;
      backlog_transfers[accelerator] = 0;
      holding[accelerator] = 1'b0;
      writebacks_from[accelerator] = 0;
      for (int slice = 0; slice < 4; slice++) begin
        shows_from[accelerator][slice] = 0;
      end
    end

    for (int index = 0; index < HISTORY; index++) begin
      port_shows[index] = 0;
    end
    first_show = -1;
    noise_until = -1;
    credit_order_check = 1'b0;
    stray_accelerator = -1;
    stray_cycle = -1;
    stray_result = '0;
    stray_core = -1;
    stray_writeback = -1;
    stray_credit = -1;
    trace_from = 0;
    trace_to = 0;
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 200;
    end
    cycle_shows = 0;
    cycle_transfers = 0;
    cycle_writebacks = 0;
    window_start = -1;
    window_end = -1;
    window_issue = 0;
    window_writeback = 0;
  endfunction

  // unit, core and accelerator reset
  function automatic void reset_models();
    model.reset(core_register);
    for (int core = 0; core < CORES; core++) begin
      core_presenting[core] = 1'b0;
      core_present_id[core] = -1;
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        last_independent[core][accelerator] = -1;
      end
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      result_pipe[accelerator].delete();
      results_sent[accelerator].delete();
      results_sent_id[accelerator].delete();
      first_take[accelerator] = -1;
      credits[accelerator] = RESULT_CREDITS;
      credits_low[accelerator] = RESULT_CREDITS;
      last_due[accelerator] = 0;
      burst_left[accelerator] = 0;
      port_waiting[accelerator] = 1'b0;
      port_show_id[accelerator] = -1;
      target_backlog[accelerator] = 0;
    end
  endfunction

  function automatic void update_reset();
    if (reset_request && !in_reset) begin
      rst_n = 1'b0;
      in_reset = 1'b1;
      reset_start = cycle;
      reset_models();
    end else if (!reset_request && in_reset) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      release_at = cycle;
      last_progress = cycle;
      first_show = -1;
      for (int core = 0; core < CORES; core++) begin
        first_ready[core] = -1;
      end
    end
  endfunction

  // the sensor model launches the level 200 ps after the next rising edge
  function automatic void update_alarm();
    if (alarm_request != alarm_level) begin
      alarm_level = alarm_request;
      adu_sensor_drive_pkg::alarm_level = alarm_level;
      model.alarm_change(alarm_level);
      alarm_change_cycle = cycle;
    end else if (!model.alarm_settled && cycle >= alarm_change_cycle + 12) begin
      model.alarm_settle();
    end
  endfunction

  function automatic void refill_targets(int core);
    int choices[$];
    for (int target = 0; target < ACCELERATORS; target++) begin
      if (generate_targets[core][target]) begin
        choices.push_back(target);
      end
    end
    for (int index = choices.size() - 1; index > 0; index--) begin
      int other;
      int swap;
      other = random.below(index + 1);
      swap = choices[index];
      choices[index] = choices[other];
      choices[other] = swap;
    end
    foreach (choices[index]) begin
      target_stream[core].push_back(choices[index]);
    end
  endfunction

  function automatic command_t generate_command(int core, int thread);
    command_t command;
    int target;
    if (config_percent[core] > 0 && random.chance(config_percent[core])) begin
      command = config_command(thread, rotation[core][thread] % register_span[core], 1'b0, ADDRESS_ID, '0);
      rotation[core][thread]++;
      return command;
    end

    if (target_stream[core].size() == 0) begin
      refill_targets(core);
    end
    target = target_stream[core].pop_front();
    command.target = 3'(target);
    command.thread = 3'(thread);
    command.rd = 6'(rotation[core][thread] % register_span[core]);
    rotation[core][thread]++;
    command.source_valid = recent[core][thread].size() > 0 && random.chance(dependent_percent[core]);
    if (command.source_valid) begin
      command.rs = 6'(recent[core][thread][random.below(recent[core][thread].size())]);
    end else begin
      command.rs = 6'(random.below(REGISTERS));
    end
    command.opcode = 5'(random.below(32));
    command.operand_b = 40'(random.next64());
    command.operand_a = random.next64();
    recent[core][thread].push_back(int'(command.rd));
    if (recent[core][thread].size() > 3) begin
      void'(recent[core][thread].pop_front());
    end
    return command;
  endfunction

  // scripted entries before generated ones
  function automatic bit choose_command(int core, output command_t command, output int label);
    command = '0;
    label = -1;
    for (int step = 1; step <= THREADS; step++) begin
      int thread;
      thread = (core_last_thread[core] + step) % THREADS;
      while (program_queue[core][thread].size() > 0) begin
        program_entry_t entry;
        entry = program_queue[core][thread][0];
        if (entry.not_before > cycle) begin
          break;
        end
        if (entry.only_when_ready && !core_cmd_ready[core]) begin
          if (ready_low_run[core] < 3) begin
            break;
          end
          void'(program_queue[core][thread].pop_front());
          continue;
        end
        void'(program_queue[core][thread].pop_front());
        command = entry.command;
        label = entry.label;
        core_last_thread[core] = thread;
        return 1'b1;
      end
    end
    if (generate_on[core]) begin
      generate_last_thread[core] = (generate_last_thread[core] + 1) % THREADS;
      command = generate_command(core, generate_last_thread[core]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // a new presentation reads the register file as it stood after the previous cycle
  function automatic void step_core(int core);
    command_t command;
    int label;
    int id;
    // inputs are ignored from the second edge of reset, so they carry noise there
    if (in_reset) begin
      core_presenting[core] = 1'b0;
      core_cmd_valid[core] = cycle >= reset_start + RESET_SETTLE && random.chance(50);
      core_cmd_data[core] = {random.next64(), random.next64()};
      return;
    end

    if (core_cmd_ready[core]) begin
      ready_low_run[core] = 0;
      if (first_ready[core] < 0) begin
        first_ready[core] = cycle;
      end
    end else begin
      ready_low_run[core]++;
    end

    // a paced core presents only in its own phases
    if (!core_presenting[core] && present_phases[core][cycle % 4] && choose_command(core, command, label)) begin
      if (command.source_valid) begin
        command.operand_a = core_register[core][command.thread][command.rs];
      end
      id = model.present(core, command, cycle, label);
      if (label >= 0) begin
        id_of_label[label] = id;
      end
      core_presenting[core] = 1'b1;
      core_present_id[core] = id;
      core_present_data[core] = command;
    end

    core_cmd_valid[core] = core_presenting[core];
    if (core_presenting[core]) begin
      core_cmd_data[core] = core_present_data[core];
    end else begin
      core_cmd_data[core] = {random.next64(), random.next64()};
    end

    if (core_presenting[core] && core_cmd_ready[core]) begin
      command_record record;
      record = model.records[core_present_id[core]];
      record.transferred = 1'b1;
      record.transfer_cycle = cycle;
      core_presenting[core] = 1'b0;
      core_transfers[core]++;
      if (record.is_accelerator()) begin
        target_backlog[record.command.target]++;
      end
      last_progress = cycle;
    end
  endfunction

  function automatic void step_writeback(int core);
    command_record record;
    int id;
    int thread;
    int register;
    logic [63:0] data;
    if (in_reset || !core_wb_valid[core]) begin
      return;
    end
    thread = int'(core_wb_thread[core]);
    register = int'(core_wb_reg[core]);
    data = core_wb_data[core];
    cycle_writebacks++;
    core_writebacks[core]++;
    last_progress = cycle;

    // a result that the bench sent without a command, right after a reset
    if (stray_core == core && stray_writeback < 0 && thread == int'(stray_result[76:74])
        && register == int'(stray_result[73:68])) begin
      stray_writeback = cycle;
      if (data != stray_result[63:0]) begin
        fail($sformatf("core %0d write-back of the result sent after the reset: data %h, expected %h", core, data,
                       stray_result[63:0]));
      end
      model.base_value[core][thread][register] = data;
      core_register[core][thread][register] = data;
      return;
    end

    id = model.match_writeback(core, thread, register);
    if (id < 0) begin
      fail($sformatf("core %0d write-back thread %0d r%0d data %h matches no command", core, thread, register, data));
    end else begin
      record = model.records[id];
      model.resolve(id);
      if (record.is_accelerator()) begin
        writebacks_from[record.command.target]++;
      end
      if (!record.transferred) begin
        fail($sformatf("write-back before its command was transferred: %s", describe(record)));
      end else if (record.is_accelerator() && !record.returned) begin
        fail($sformatf("write-back before the accelerator returned the result: %s", describe(record)));
      end else if (((data ^ record.result) & record.result_mask) != 0) begin
        fail($sformatf("write-back data %h, expected %h (mask %h): %s", data, record.result, record.result_mask,
                       describe(record)));
      end
      if (!record.result_known()) begin
        model.learn(id, data);
      end
      record.writeback_data = data;
      record.writeback_cycle = cycle;
      model.retire(id);

      // a result leaves its buffer 2 cycles before its credit pulse and 4 before its write-back,
      // however long it waited for its channel. credits are matched to results in order, which
      // holds only while each accelerator returns results to one channel
      if (credit_order_check && record.is_accelerator() && record.credit_cycle != cycle - 2) begin
        fail($sformatf("credit of a result in cycle %0d, its write-back in cycle %0d, expected 2 cycles apart: %s",
                       record.credit_cycle, cycle, describe(record)));
      end
    end
    core_register[core][thread][register] = data;
  endfunction

  function automatic bit decide_ready(int accelerator);
    if (stopped[accelerator]) begin
      return 1'b0;
    end
    if (burst_left[accelerator] > 0) begin
      burst_left[accelerator]--;
      return 1'b0;
    end
    if (burst_percent[accelerator] > 0 && random.chance(burst_percent[accelerator])) begin
      burst_left[accelerator] = random.range(1, burst_longest[accelerator]) - 1;
      return 1'b0;
    end
    if (drop_percent[accelerator] > 0 && random.chance(drop_percent[accelerator])) begin
      return 1'b0;
    end
    if (drop_period[accelerator] > 0 && cycle % drop_period[accelerator] == 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // first show at an accelerator port
  function automatic int check_issue(int accelerator, issued_t issued);
    command_record record;
    int core;
    int id;
    core = int'(issued.slice) * 2 + int'(issued.channel);
    id = model.match_issue(core, int'(issued.thread), int'(issued.rd));
    if (id < 0) begin
      fail($sformatf("accelerator %0d command %h matches no outstanding command", accelerator, issued));
      return -1;
    end
    record = model.records[id];
    model.resolve(id);
    if (!record.transferred) begin
      fail($sformatf("accelerator %0d shows a command before its transfer: %s", accelerator, describe(record)));
    end
    if (issued.zero != 0 || int'(issued.target) != accelerator || int'(record.command.target) != accelerator) begin
      fail($sformatf("accelerator %0d tag or target wrong, seen %h: %s", accelerator, issued, describe(record)));
    end
    if (issued.opcode != record.command.opcode || issued.operand_b != record.command.operand_b) begin
      fail($sformatf("accelerator %0d payload wrong, opcode %h operand B %h, expected %h %h: %s", accelerator,
                     issued.opcode, issued.operand_b, record.command.opcode, record.command.operand_b,
                     describe(record)));
    end
    if (!record.operand_a_known) begin
      fail($sformatf("operand A cannot be predicted: %s", describe(record)));
    end else if (issued.operand_a != record.operand_a) begin
      fail($sformatf("accelerator %0d operand A %h, expected %h, sent %h: %s", accelerator, issued.operand_a,
                     record.operand_a, record.command.operand_a, describe(record)));
    end
    if (!record.command.source_valid) begin
      if (last_independent[core][accelerator] > id) begin
        fail($sformatf("accelerator %0d order: id %0d after id %0d of core %0d", accelerator, id,
                       last_independent[core][accelerator], core));
      end
      last_independent[core][accelerator] = id;
    end
    record.issued = 1'b1;
    record.port_cycle = cycle;
    shows_from[accelerator][issued.slice]++;
    target_backlog[accelerator]--;
    return id;
  endfunction

  function automatic void step_accelerator(int accelerator);
    bit ready;
    // an accelerator may stay in its own reset after the unit, and then starts with its credits
    // the unit ignores its inputs until it leaves reset in cycle 4, so noise runs on to cycle 3
    if (in_reset || cycle < own_reset_until[accelerator] || cycle <= noise_until) begin
      bit noise;
      noise = (in_reset && cycle >= reset_start + RESET_SETTLE) || (!in_reset && cycle <= noise_until);
      acc_cmd_ready[accelerator] = noise && random.chance(50);
      acc_res_valid[accelerator] = noise && random.chance(50);
      acc_res_data[accelerator] = {random.next64()[15:0], random.next64()};
      if (acc_res_credit[accelerator] && !in_reset) begin
        fail($sformatf("accelerator %0d credit pulse before its own first result after reset", accelerator));
      end
      return;
    end

    // command port
    ready = decide_ready(accelerator);
    acc_cmd_ready[accelerator] = ready;
    if (window_start >= 0 && cycle >= window_start && cycle < window_end
        && target_backlog[accelerator] >= 16 && ready) begin
      backlog_ready[accelerator]++;
    end
    if (acc_cmd_valid[accelerator]) begin
      if (port_waiting[accelerator]) begin
        if (acc_cmd_data[accelerator] != port_held[accelerator]) begin
          fail($sformatf("accelerator %0d command changed before its transfer: %h, was %h", accelerator,
                         acc_cmd_data[accelerator], port_held[accelerator]));
        end
      end else begin
        port_show_id[accelerator] = check_issue(accelerator, issued_t'(acc_cmd_data[accelerator]));
        cycle_shows++;
        if (first_show < 0) begin
          first_show = cycle;
        end
      end
      if (ready) begin
        issued_t issued;
        pending_result_t pending;
        longint due;
        issued = issued_t'(acc_cmd_data[accelerator]);
        due = cycle + longint'(random.range(latency_low[accelerator], latency_high[accelerator]));
        if (due < last_due[accelerator]) begin
          due = last_due[accelerator];
        end
        last_due[accelerator] = due;
        pending.data = {issued[127:112], accelerator_result(accelerator, issued.opcode, issued.operand_a,
                                                            issued.operand_b)};
        pending.due = due;
        pending.id = port_show_id[accelerator];
        result_pipe[accelerator].push_back(pending);
        port_waiting[accelerator] = 1'b0;
        if (first_take[accelerator] < 0) begin
          first_take[accelerator] = cycle;
        end
        cycle_transfers++;
        last_progress = cycle;
        if (window_start >= 0 && cycle >= window_start && cycle < window_end
            && target_backlog[accelerator] >= 15) begin
          backlog_transfers[accelerator]++;
        end
      end else begin
        port_waiting[accelerator] = 1'b1;
        port_held[accelerator] = acc_cmd_data[accelerator];
      end
    end else if (port_waiting[accelerator]) begin
      fail($sformatf("accelerator %0d valid dropped before the transfer", accelerator));
      port_waiting[accelerator] = 1'b0;
    end

    // result port
    if (accelerator == stray_accelerator && cycle == stray_cycle) begin
      acc_res_valid[accelerator] = 1'b1;
      acc_res_data[accelerator] = stray_result;
      credits[accelerator]--;
      results_sent[accelerator].push_back(cycle);
      results_sent_id[accelerator].push_back(-2);
    end else if (!holding[accelerator] && credits[accelerator] > 0 && result_pipe[accelerator].size() > 0
        && result_pipe[accelerator][0].due <= cycle) begin
      pending_result_t pending;
      pending = result_pipe[accelerator].pop_front();
      acc_res_valid[accelerator] = 1'b1;
      acc_res_data[accelerator] = pending.data;
      credits[accelerator]--;
      if (credits[accelerator] < credits_low[accelerator]) begin
        credits_low[accelerator] = credits[accelerator];
      end
      results_sent[accelerator].push_back(cycle);
      results_sent_id[accelerator].push_back(pending.id);
      if (pending.id >= 0) begin
        model.records[pending.id].returned = 1'b1;
        model.records[pending.id].result_cycle = cycle;
      end
    end else begin
      acc_res_valid[accelerator] = 1'b0;
      acc_res_data[accelerator] = 80'(random.next64());
    end

    // the credit of a result sent in cycle r comes back in r+4 at the earliest
    if (acc_res_credit[accelerator]) begin
      if (results_sent[accelerator].size() == 0) begin
        fail($sformatf("accelerator %0d credit pulse with no result outstanding", accelerator));
      end else begin
        int id;
        id = results_sent_id[accelerator].pop_front();
        if (id >= 0) begin
          model.records[id].credit_cycle = cycle;
        end else if (id == -2) begin
          stray_credit = cycle;
        end
        if (cycle - results_sent[accelerator].pop_front() < 4) begin
          fail($sformatf("accelerator %0d credit pulse less than 4 cycles after its result", accelerator));
        end
      end
      credits[accelerator]++;
      if (credits[accelerator] > RESULT_CREDITS) begin
        fail($sformatf("accelerator %0d would hold %0d result credits", accelerator, credits[accelerator]));
        credits[accelerator] = RESULT_CREDITS;
      end
    end
  endfunction

  // from the second edge after rst_n falls every ready, valid and credit output is low
  function automatic void check_quiet();
    if (cycle < reset_start + RESET_SETTLE) begin
      return;
    end
    for (int core = 0; core < CORES; core++) begin
      if (core_cmd_ready[core] !== 1'b0 || core_wb_valid[core] !== 1'b0) begin
        fail($sformatf("core %0d port not quiet in reset (ready %b, write-back valid %b)", core,
                       core_cmd_ready[core], core_wb_valid[core]));
      end
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      if (acc_cmd_valid[accelerator] !== 1'b0 || acc_res_credit[accelerator] !== 1'b0) begin
        fail($sformatf("accelerator %0d port not quiet in reset (valid %b, credit %b)", accelerator,
                       acc_cmd_valid[accelerator], acc_res_credit[accelerator]));
      end
    end
  endfunction

  function automatic void step();
    cycle_shows = 0;
    cycle_transfers = 0;
    cycle_writebacks = 0;
    update_reset();
    update_alarm();
    for (int core = 0; core < CORES; core++) begin
      step_core(core);
    end
    for (int core = 0; core < CORES; core++) begin
      step_writeback(core);
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      step_accelerator(accelerator);
    end
    if (in_reset) begin
      check_quiet();
    end
    if (cycle >= trace_from && cycle < trace_to) begin
      trace();
    end
    if (cycle < HISTORY) begin
      port_shows[cycle] = 8'(cycle_shows);
    end
    if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
      window_issue += cycle_transfers;
      window_writeback += cycle_writebacks;
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (!in_reset && model.outstanding > 0 && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no transfer or write-back for %0d cycles with %0d commands outstanding", PROGRESS_LIMIT,
                     model.outstanding));
      report_outstanding();
      finish_run();
    end
  endfunction

  always @(negedge clk) begin
    if (running) begin
      step();
    end
  end

  // per core valid, ready and write-back, per accelerator valid, ready, result, credit and commands held
  function automatic void trace();
    string line;
    line = $sformatf("trace %0d cores", cycle);
    for (int core = 0; core < CORES; core++) begin
      line = {line, $sformatf(" %b%b%b", core_cmd_valid[core], core_cmd_ready[core], core_wb_valid[core])};
    end
    line = {line, " accelerators"};
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      line = {line, $sformatf(" %b%b%b%b/%0d", acc_cmd_valid[accelerator], acc_cmd_ready[accelerator],
                              acc_res_valid[accelerator], acc_res_credit[accelerator], target_backlog[accelerator])};
    end
    $display("%s", line);
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (model.records[index]) begin
      command_record record;
      record = model.records[index];
      if (!record.written_back && !record.dropped && shown < 8) begin
        $display("  outstanding: %s", describe(record));
        shown++;
      end
    end
  endfunction

  // scenario helpers, called after a rising edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic command_t make_command(int target, int thread, int rd, bit source_valid, int rs);
    command_t command;
    command.target = 3'(target);
    command.thread = 3'(thread);
    command.rd = 6'(rd);
    command.source_valid = source_valid;
    command.rs = 6'(rs);
    command.opcode = 5'(random.below(32));
    command.operand_b = 40'(random.next64());
    command.operand_a = random.next64();
    return command;
  endfunction

  function automatic command_t config_command(int thread, int rd, bit write, logic [7:0] address, logic [63:0] data);
    command_t command;
    command = make_command(7, thread, rd, 1'b0, 0);
    if (write) begin
      command.opcode = OPCODE_WRITE;
    end else begin
      command.opcode = 5'(random.range(2, 32) % 32);
    end
    command.operand_b[7:0] = address;
    command.operand_a = data;
    return command;
  endfunction

  function automatic int push_entry(int core, command_t command, longint not_before, bit only_when_ready);
    program_entry_t entry;
    entry.command = command;
    entry.not_before = not_before;
    entry.label = next_label;
    entry.only_when_ready = only_when_ready;
    next_label++;
    program_queue[core][command.thread].push_back(entry);
    return entry.label;
  endfunction

  function automatic int push(int core, command_t command, longint not_before);
    return push_entry(core, command, not_before, 1'b0);
  endfunction

  // presented only into a ready port, and dropped once ready has stayed low for three cycles
  function automatic int push_when_ready(int core, command_t command);
    return push_entry(core, command, 0, 1'b1);
  endfunction

  function automatic command_record record_of(int label);
    if (!id_of_label.exists(label)) begin
      return null;
    end
    return model.records[id_of_label[label]];
  endfunction

  function automatic bit done(int label);
    command_record record;
    record = record_of(label);
    return record != null && record.written_back;
  endfunction

  task automatic wait_done(int label, int limit, string what);
    longint start;
    start = cycle;
    while (!done(label)) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s not written back within %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic config_access(int core, int thread, int rd, bit write, logic [7:0] address, logic [63:0] data,
                               output logic [63:0] reply);
    int label;
    command_record record;
    label = push(core, config_command(thread, rd, write, address, data), 0);
    wait_done(label, 600, $sformatf("configuration access to %h", address));
    record = record_of(label);
    reply = (record != null) ? record.writeback_data : 64'hdead_dead_dead_dead;
  endtask

  task automatic config_read(string what, logic [7:0] address, logic [63:0] expected);
    logic [63:0] reply;
    config_access(0, 0, 1 + random.below(60), 1'b0, address, '0, reply);
    expect_value(what, reply, expected);
  endtask

  task automatic config_write(logic [7:0] address, logic [63:0] data);
    logic [63:0] reply;
    config_access(0, 0, 1 + random.below(60), 1'b1, address, data, reply);
    expect_value($sformatf("reply to a write of register %h", address), reply, '0);
  endtask

  function automatic bit idle();
    if (model.outstanding > 0) begin
      return 1'b0;
    end
    for (int core = 0; core < CORES; core++) begin
      if (core_presenting[core]) begin
        return 1'b0;
      end
      for (int thread = 0; thread < THREADS; thread++) begin
        if (program_queue[core][thread].size() > 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // drain, then stay idle
  task automatic drain(int limit);
    longint start;
    for (int core = 0; core < CORES; core++) begin
      generate_on[core] = 1'b0;
    end
    start = cycle;
    while (!idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d commands outstanding after %0d cycles", model.outstanding, limit));
        report_outstanding();
        return;
      end
      @(posedge clk);
    end
    wait_cycles(24);

    // every result that left has returned its credit by now
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      if (!in_reset && credits[accelerator] != RESULT_CREDITS) begin
        fail($sformatf("accelerator %0d holds %0d result credits after the drain", accelerator,
                       credits[accelerator]));
      end
    end
  endtask

  task automatic start_run();
    wait_cycles(12);
    reset_request = 1'b0;
    wait_cycles(12);
    model.temperature_settle(adu_sensor_drive_pkg::temperature);
  endtask

  task automatic measure_window(int warmup, int length, output int issue, output int writeback);
    wait_cycles(warmup);
    window_issue = 0;
    window_writeback = 0;
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      backlog_ready[accelerator] = 0;
      backlog_transfers[accelerator] = 0;
    end
    window_start = cycle + 1;
    window_end = window_start + length;
    wait_cycles(length + 2);
    issue = window_issue * 1000 / length;
    writeback = window_writeback * 1000 / length;
    window_start = -1;
  endtask

  function automatic void set_latency(int accelerator, int low, int high);
    latency_low[accelerator] = low;
    latency_high[accelerator] = high;
  endfunction

  function automatic void generate_traffic(int core, int targets, int dependent, int span);
    generate_on[core] = 1'b1;
    generate_targets[core] = targets;
    dependent_percent[core] = dependent;
    register_span[core] = span;
    target_stream[core].delete();
  endfunction

  function automatic int shows_between(longint first, longint last);
    int total;
    total = 0;
    for (longint index = first; index <= last; index++) begin
      if (index >= 0 && index < HISTORY) begin
        total += int'(port_shows[index]);
      end
    end
    return total;
  endfunction

  // +test=NAME[,NAME...] and +seed=N or +seed=FIRST..LAST run every test at every seed in turn,
  // each from its own reset
  string test_list;
  string seed_text;
  string test_names [$];
  int first_seed;
  int last_seed;

  // full independent traffic on every core, the worst seed of the run gives the figures
  int workload_issue;
  int workload_writeback;

  task automatic test_workload();
    int issue;
    int writeback;
    cycle_limit = 6000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3 + accelerator, 3 + accelerator);
    end
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 0, REGISTERS);
    end
    measure_window(300, 2000, issue, writeback);
    $display("workload seed %0d: %0d issued and %0d written back per kcycle", seed, issue, writeback);
    if (issue < THROUGHPUT_GOAL || writeback < THROUGHPUT_GOAL) begin
      fail($sformatf("workload: %0d issued and %0d written back per kcycle, below %0d", issue, writeback,
                     THROUGHPUT_GOAL));
    end
    if (seed == first_seed || issue < workload_issue) begin
      workload_issue = issue;
    end
    if (seed == first_seed || writeback < workload_writeback) begin
      workload_writeback = writeback;
    end
    if (seed == last_seed) begin
      $display("FIGURE issue_per_kcycle %0d", workload_issue);
      $display("FIGURE writeback_per_kcycle %0d", workload_writeback);
    end
    drain(2000);
  endtask

  // lone commands at every slot phase
  task automatic test_latency();
    int worst_command;
    int worst_result;
    cycle_limit = 6000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2 + accelerator, 2 + accelerator);
    end
    worst_command = 0;
    worst_result = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int target = 0; target < ACCELERATORS; target++) begin
        for (int phase = 0; phase < 4; phase++) begin
          int core;
          int label;
          longint start;
          command_record record;
          core = 2 * slice + (target + phase) % 2;
          start = cycle + 2;
          while (start % 4 != phase) begin
            start++;
          end
          label = push(core, make_command(target, random.below(THREADS), random.below(REGISTERS), 1'b0, 0), start);
          wait_done(label, 200, "lone command");
          record = record_of(label);
          if (record != null && record.written_back) begin
            int command_latency;
            int result_latency;
            command_latency = int'(record.port_cycle - record.transfer_cycle);
            result_latency = int'(record.writeback_cycle - record.result_cycle);
            if (record.transfer_cycle != start) begin
              fail($sformatf("lone command on core %0d not taken at once (presented %0d, transferred %0d)", core,
                             start, record.transfer_cycle));
            end
            if (command_latency > worst_command) begin
              worst_command = command_latency;
            end
            if (result_latency > worst_result) begin
              worst_result = result_latency;
            end
            if (command_latency > COMMAND_LATENCY_LIMIT || result_latency > RESULT_LATENCY_LIMIT) begin
              fail($sformatf("latency over the limit: command %0d, result %0d: %s", command_latency, result_latency,
                             describe(record)));
            end
          end
          wait_cycles(5);
        end
      end
    end
    $display("FIGURE cmd_latency_cycles %0d", worst_command);
    $display("FIGURE result_latency_cycles %0d", worst_result);
    drain(200);
  endtask

  // alarm throttle at every slot phase
  task automatic alarm_episode(int length, output longint launch, output longint fall);
    alarm_request = 1'b1;
    launch = cycle + 1;
    wait_cycles(length);
    alarm_request = 1'b0;
    fall = cycle + 1;
  endtask

  // lone commands to the slice's own accelerator, by core and transfer phase
  int uncontended_latency [CORES][4];

  task automatic measure_uncontended();
    int shortest;
    int longest;
    shortest = 1000;
    longest = 0;
    for (int core = 0; core < CORES; core++) begin
      for (int phase = 0; phase < 4; phase++) begin
        int label;
        int latency;
        longint start;
        command_record record;
        uncontended_latency[core][phase] = -1;
        start = cycle + 2;
        while (start % 4 != phase) begin
          start++;
        end
        label = push(core, make_command(core / 2, random.below(THREADS), random.below(REGISTERS), 1'b0, 0), start);
        wait_done(label, 200, "lone command");
        record = record_of(label);
        if (record != null && record.written_back) begin
          if (record.transfer_cycle != start) begin
            fail($sformatf("lone command on core %0d not taken at once (presented %0d, transferred %0d)", core,
                           start, record.transfer_cycle));
          end
          latency = int'(record.port_cycle - record.transfer_cycle);
          uncontended_latency[core][phase] = latency;
          if (latency < shortest) begin
            shortest = latency;
          end
          if (latency > longest) begin
            longest = latency;
          end
        end
        wait_cycles(5);
      end
    end
    $display("lone commands to their own slice's accelerator: %0d to %0d cycles to the port", shortest, longest);
  endtask

  // commands shown in these cycles with a longer path than a lone command's
  function automatic int delayed_commands(longint first, longint last);
    int delayed;
    delayed = 0;
    foreach (model.records[index]) begin
      command_record record;
      int expected;
      record = model.records[index];
      if (!record.issued || record.port_cycle < first || record.port_cycle > last) begin
        continue;
      end
      expected = uncontended_latency[record.core][int'(record.transfer_cycle % 4)];
      if (record.port_cycle - record.transfer_cycle != longint'(expected)) begin
        if (delayed == 0) begin
          $display("  delayed: %0d cycles to the port, a lone command takes %0d: %s",
                   record.port_cycle - record.transfer_cycle, expected, describe(record));
        end
        delayed++;
      end
    end
    return delayed;
  endfunction

  // the slot phases in which each accelerator shows commands
  function automatic int port_phase_faults(longint first, longint last);
    int phase_of [ACCELERATORS];
    int faults;
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      phase_of[accelerator] = -1;
    end
    faults = 0;
    foreach (model.records[index]) begin
      command_record record;
      int accelerator;
      int phase;
      record = model.records[index];
      if (!record.issued || record.port_cycle < first || record.port_cycle > last) begin
        continue;
      end
      accelerator = int'(record.command.target);
      phase = int'(record.port_cycle % 4);
      if (phase_of[accelerator] < 0) begin
        phase_of[accelerator] = phase;
      end else if (phase_of[accelerator] != phase) begin
        faults++;
      end
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      for (int other = 0; other < accelerator; other++) begin
        if (phase_of[accelerator] >= 0 && phase_of[accelerator] == phase_of[other]) begin
          faults++;
        end
      end
    end
    return faults;
  endfunction

  task automatic test_alarm();
    int worst;
    int average;
    longint launch;
    longint fall;
    logic [63:0] reply;
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 4, 4);
    end
    measure_uncontended();

    // the ports show slice issue 3 cycles late only while the queues stay empty, so each slice sends to its
    // own accelerator and takes a command in three cycles of four, idle in a phase of its own
    for (int core = 0; core < CORES; core++) begin
      int slice;
      slice = core / 2;
      if (core % 2 == 0) begin
        present_phases[core] = 4'((1 << ((slice + 1) % 4)) | (1 << ((slice + 2) % 4)));
      end else begin
        present_phases[core] = 4'(1 << ((slice + 3) % 4));
      end
      generate_traffic(core, 1 << slice, 0, REGISTERS);
    end
    wait_cycles(200);

    worst = 0;
    for (int episode = 0; episode < 8; episode++) begin
      longint first;
      longint last;
      int throttle;
      int idle_cycles;
      int busy_cycles;
      int delayed;
      int phase_faults;
      while ((cycle + 1) % 4 != episode % 4) begin
        wait_cycles(1);
      end
      alarm_episode(32, launch, fall);
      wait_cycles(40);

      // first cycle of the last run of single issues before the fall
      last = fall + 3;
      first = last;
      while (first - 1 >= launch && port_shows[first - 1] <= 1) begin
        first--;
      end
      throttle = int'(first - 3 - launch);

      // the offset of 3 holds only for commands that met no queue
      busy_cycles = 0;
      for (longint index = launch - 8; index <= launch + 3; index++) begin
        if (port_shows[index] > 1) begin
          busy_cycles++;
        end
      end
      delayed = delayed_commands(launch - 8, first - 1);
      phase_faults = port_phase_faults(first, last);
      idle_cycles = 0;
      for (longint index = first; index <= last; index++) begin
        if (port_shows[index] == 0) begin
          idle_cycles++;
        end
      end
      $display("alarm episode %0d: launch edge %0d, throttle cycles %0d, %0d of 12 cycles from edge -8 to +3 with more than one command, %0d commands delayed, %0d throttled cycles without a command",
               episode, launch, throttle, busy_cycles, delayed, idle_cycles);
      if (busy_cycles < 12 || delayed > 0) begin
        fail($sformatf("alarm episode %0d: cannot measure, %0d of 12 cycles from edge -8 to +3 with more than one command and %0d commands slower than a lone one",
                       episode, busy_cycles, delayed));
      end
      if (phase_faults > 0) begin
        fail($sformatf("alarm episode %0d: cannot measure, %0d commands at their ports out of their slice's slot phase while throttled",
                       episode, phase_faults));
      end
      if (idle_cycles > 0) begin
        fail($sformatf("alarm episode %0d: no command in %0d cycles while throttled", episode, idle_cycles));
      end
      if (throttle > worst) begin
        worst = throttle;
      end

      // the backlog built while throttled drains at a quarter of a command per cycle
      wait_cycles(80);
    end
    $display("FIGURE alarm_throttle_cycles %0d", worst);
    if (worst > ALARM_THROTTLE_LIMIT) begin
      fail($sformatf("alarm throttle took %0d cycles", worst));
    end

    config_read("alarm count after eight alarms", ADDRESS_ALARM_COUNT, 64'd8);
    config_read("status after eight alarms", ADDRESS_STATUS, 64'd2);

    // alarm response disabled
    config_write(ADDRESS_CONTROL, 64'd0);
    alarm_episode(32, launch, fall);
    wait_cycles(8);
    average = shows_between(launch + 8, fall + 3) * 1000 / int'(fall + 3 - launch - 7);
    $display("alarm with the response disabled: %0d commands per kcycle", average);
    if (average < 2000) begin
      fail($sformatf("alarm throttled issue with CONTROL[0] clear (%0d per kcycle)", average));
    end
    wait_cycles(20);

    // forced throttle
    // commands queued before the write drain first, so the window opens later
    config_write(ADDRESS_CONTROL, 64'd3);
    wait_cycles(100);
    begin
      int idle_cycles;
      int over_cycles;
      idle_cycles = 0;
      over_cycles = 0;
      for (longint index = cycle - 40; index < cycle; index++) begin
        if (port_shows[index] == 0) begin
          idle_cycles++;
        end else if (port_shows[index] > 1) begin
          over_cycles++;
        end
      end
      $display("forced throttle: of 40 cycles %0d without a command and %0d with more than one", idle_cycles,
               over_cycles);
      if (idle_cycles > 0 || over_cycles > 0) begin
        fail($sformatf("forced throttle: %0d cycles without a command, %0d with more than one", idle_cycles,
                       over_cycles));
      end
    end
    config_access(5, 3, 17, 1'b1, ADDRESS_CONTROL, 64'd1, reply);
    wait_cycles(50);
    average = shows_between(cycle - 40, cycle - 1) * 1000 / 40;
    $display("after forced throttle cleared: %0d commands per kcycle", average);
    if (average < 2000) begin
      fail($sformatf("issue did not recover after forced throttle was cleared (%0d per kcycle)", average));
    end
    config_read("control", ADDRESS_CONTROL, 64'd1);
    config_read("alarm count with the response disabled", ADDRESS_ALARM_COUNT, 64'd9);
    drain(2000);

    // registers while the alarm is held
    config_write(ADDRESS_ALARM_COUNT, 64'd0);
    config_read("alarm count cleared", ADDRESS_ALARM_COUNT, 64'd0);
    config_write(ADDRESS_STATUS, 64'd2);
    config_read("status cleared", ADDRESS_STATUS, 64'd0);
    alarm_request = 1'b1;
    wait_cycles(16);
    config_read("status with the alarm high", ADDRESS_STATUS, 64'd3);
    config_read("alarm count with the alarm high", ADDRESS_ALARM_COUNT, 64'd1);
    config_write(ADDRESS_ALARM_COUNT, 64'd0);
    config_read("alarm count cleared while the alarm is high", ADDRESS_ALARM_COUNT, 64'd0);
    alarm_request = 1'b0;
    wait_cycles(16);
    config_read("status after the alarm fell", ADDRESS_STATUS, 64'd2);
    drain(200);
  endtask

  // window hazards, port watch and wakeup
  int sequences_done;

  task automatic r2_sequence(int core, int first, int count);
    for (int combination = first; combination < first + count; combination++) begin
      int family;
      int gap_b;
      int gap_c;
      int thread;
      int label_a;
      int label_b;
      int label_c;
      command_record record;
      family = combination / 49;
      gap_b = (combination % 49) / 7;
      gap_c = combination % 7;
      thread = combination % THREADS;
      label_a = push(core, make_command(random.below(4), thread, 5, 1'b0, 0), 0);
      if (family == 0) begin
        while (record_of(label_a) == null) begin
          @(posedge clk);
        end
        record = record_of(label_a);
        label_b = push(core, make_command(random.below(4), thread, 5, 1'b0, 0), record.present_cycle + gap_b);
        label_c = push(core, make_command(random.below(4), thread, 9, 1'b1, 5),
                       record.present_cycle + gap_b + gap_c);
      end else begin
        while (record_of(label_a) == null || record_of(label_a).result_cycle < 0) begin
          @(posedge clk);
        end
        record = record_of(label_a);
        label_b = push(core, make_command(random.below(4), thread, 5, 1'b0, 0), record.result_cycle + 1 + gap_b);
        label_c = push(core, make_command(random.below(4), thread, 9, 1'b1, 5),
                       record.result_cycle + 1 + gap_b + gap_c);
      end
      wait_done(label_c, 400, "R2 reader");
    end
    sequences_done++;
  endtask

  task automatic test_hazards();
    int labels_p [6];
    int labels_x [6];
    int labels_q [6];
    int worst;
    int capped;
    longint restart;
    cycle_limit = 9000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3, 3);
    end

    // R1 with the reader at its thread's cap or stalled at the port
    // cores 0 to 3 park 1 to 4 blockers, so at least one of them reaches any cap from 1 to 4
    capped = 0;
    stopped[1] = 1'b1;
    for (int core = 0; core < 6; core++) begin
      int blockers;
      labels_q[core] = push(core, make_command(1, 2, 40, 1'b0, 0), 0);
      labels_p[core] = push(core, make_command(0, 2, 5, 1'b0, 0), 0);
      blockers = (core < 4) ? core + 1 : 12;
      for (int index = 0; index < blockers; index++) begin
        if (core < 4) begin
          void'(push(core, make_command(2 + index % 2, 2, 20 + index, 1'b1, 40), 0));
        end else begin
          void'(push_when_ready(core, make_command(2 + index % 2, 2, 20 + index, 1'b1, 40)));
        end
      end
      labels_x[core] = push(core, make_command((core == 5) ? 2 : 0, 2, 50, 1'b1, 5), 0);
    end
    wait_cycles(160);
    stopped[1] = 1'b0;
    restart = cycle;
    for (int core = 0; core < 6; core++) begin
      wait_done(labels_x[core], 600, "R1 reader");
    end
    for (int core = 0; core < 6; core++) begin
      command_record p;
      command_record x;
      p = record_of(labels_p[core]);
      x = record_of(labels_x[core]);
      if (p == null || x == null || !x.written_back) begin
        fail($sformatf("R1 case on core %0d did not complete", core));
        continue;
      end
      $display("R1 core %0d: x presented %0d, stale %0b, held at the port %0d cycles, source write-back %0d, x at accelerator %0d",
               core, x.present_cycle, x.command.operand_a != x.operand_a, x.transfer_cycle - x.present_cycle,
               p.writeback_cycle, x.port_cycle);
      if (x.command.operand_a == x.operand_a || x.present_cycle >= p.writeback_cycle) begin
        fail($sformatf("R1 precondition: core %0d reader not presented stale before its source's write-back", core));
      end
      if (core >= 4 && x.transfer_cycle <= p.writeback_cycle + 8) begin
        fail($sformatf("port watch precondition: core %0d reader left the port before the window closed", core));
      end

      // a reader behind its thread's cap waits for a blocker, which waits for accelerator 1
      if (core < 4 && x.port_cycle > restart) begin
        capped++;
      end
    end
    $display("R1: %0d of cores 0 to 3 held their reader at its thread's cap", capped);
    if (capped == 0) begin
      fail("R1 precondition: no reader was held at its thread's cap");
    end
    drain(400);

    // R2 at every spacing from 0 to 6 cycles
    sequences_done = 0;
    for (int core = 0; core < CORES; core++) begin
      automatic int index = core;
      fork
        r2_sequence(index, index * 13, (index == CORES - 1) ? 98 - 13 * (CORES - 1) : 13);
      join_none
    end
    while (sequences_done < CORES) begin
      @(posedge clk);
    end
    drain(400);

    // one-cycle wakeup
    worst = 0;
    for (int phase = 0; phase < 8; phase++) begin
      int label_source;
      int label_dependent;
      int cycles;
      longint start;
      command_record source;
      command_record dependent;
      start = cycle + 2;
      while (start % 4 != phase % 4) begin
        start++;
      end
      label_source = push(phase, make_command(phase % 4, 1, 9, 1'b0, 0), start);
      label_dependent = push(phase, make_command((phase + 1) % 4, 1, 10, 1'b1, 9), start);
      wait_done(label_dependent, 200, "dependent command");
      source = record_of(label_source);
      dependent = record_of(label_dependent);
      if (source != null && dependent != null && dependent.written_back) begin
        cycles = int'(dependent.port_cycle - source.result_cycle);
        $display("wakeup core %0d: source result %0d, dependent at its accelerator %0d, %0d cycles", phase,
                 source.result_cycle, dependent.port_cycle, cycles);
        if (cycles > worst) begin
          worst = cycles;
        end
      end
      wait_cycles(4);
    end
    $display("FIGURE wakeup_to_port_cycles %0d", worst);
    if (worst > WAKEUP_PORT_CYCLES) begin
      fail($sformatf("dependent command reached its port %0d cycles after its source's result", worst));
    end

    // dense dependences with random latencies and ready drops
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 1, 12);
      drop_percent[accelerator] = 5;
    end
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 70, 6);
    end
    wait_cycles(800);
    drain(2000);
  endtask

  // configuration registers and replies
  task automatic test_config();
    logic [63:0] reply;
    logic [63:0] data;
    logic [7:0] unmapped [6];
    int labels [CORES];
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3, 3);
    end

    // identification from every core at once
    for (int core = 0; core < CORES; core++) begin
      labels[core] = push(core, config_command(core, 1, 1'b0, ADDRESS_ID, random.next64()), 0);
    end
    for (int core = 0; core < CORES; core++) begin
      wait_done(labels[core], 200, "identification read");
      if (done(labels[core])) begin
        expect_value($sformatf("identification on core %0d", core), record_of(labels[core]).writeback_data, ID_VALUE);
      end
    end

    // control and scratch
    config_read("control after reset", ADDRESS_CONTROL, 64'd1);
    config_write(ADDRESS_CONTROL, '1);
    config_read("control written with ones", ADDRESS_CONTROL, 64'd3);
    config_write(ADDRESS_CONTROL, 64'hffff_ffff_ffff_fffc);
    config_read("control written with zeros in the used bits", ADDRESS_CONTROL, 64'd0);
    config_write(ADDRESS_CONTROL, 64'd1);
    config_read("control", ADDRESS_CONTROL, 64'd1);
    config_read("scratch after reset", ADDRESS_SCRATCH, 64'd0);
    data = random.next64();
    config_write(ADDRESS_SCRATCH, data);
    config_read("scratch", ADDRESS_SCRATCH, data);

    // a write whose data comes from a result still in flight
    begin
      int label_source;
      int label_write;
      command_t command;
      command = make_command(7, 4, 13, 1'b1, 12);
      command.opcode = OPCODE_WRITE;
      command.operand_b[7:0] = ADDRESS_SCRATCH;
      label_source = push(2, make_command(2, 4, 12, 1'b0, 0), 0);
      label_write = push(2, command, 0);
      wait_done(label_write, 300, "scratch write from a result");
      if (done(label_source)) begin
        config_read("scratch written from a result", ADDRESS_SCRATCH, record_of(label_source).result);
      end
    end

    // unmapped addresses read zero and ignore writes
    unmapped = '{8'h06, 8'h07, 8'h10, 8'h3f, 8'h80, 8'hff};
    foreach (unmapped[index]) begin
      config_write(unmapped[index], random.next64());
      config_read($sformatf("unmapped register %h", unmapped[index]), unmapped[index], 64'd0);
    end
    config_write(ADDRESS_ID, random.next64());
    config_read("identification after a write", ADDRESS_ID, ID_VALUE);
    config_write(ADDRESS_TEMPERATURE, random.next64());
    config_read("temperature after a write", ADDRESS_TEMPERATURE, 64'h2a5);
    config_write(ADDRESS_STATUS, 64'd1);
    config_read("control after unmapped writes", ADDRESS_CONTROL, 64'd1);
    config_read("status after unmapped writes", ADDRESS_STATUS, 64'd0);

    // R4 for every reserved target and the configuration target
    for (int target = 4; target < 8; target++) begin
      int core;
      int label_reply;
      int label_read;
      int label_write;
      command_t command;
      core = 2 * (target - 4) + target % 2;
      command = config_command(5, 10, 1'b0, ADDRESS_SCRATCH, random.next64());
      command.target = 3'(target);
      label_reply = push(core, command, 0);
      label_read = push(core, make_command(target % 4, 5, 11, 1'b1, 10), 0);
      label_write = push(core, make_command((target + 1) % 4, 5, 10, 1'b0, 0), 0);
      wait_done(label_write, 300, $sformatf("R4 sequence for target %0d", target));
      wait_done(label_read, 300, $sformatf("R4 reader for target %0d", target));
      if (target < 7) begin
        if (done(label_reply)) begin
          expect_value($sformatf("reply of reserved target %0d", target), record_of(label_reply).writeback_data, '0);
        end
        config_read($sformatf("status after reserved target %0d", target), ADDRESS_STATUS, 64'd4);
        config_write(ADDRESS_STATUS, 64'd2);
        config_read("status after clearing only the sticky alarm", ADDRESS_STATUS, 64'd4);
        config_write(ADDRESS_STATUS, 64'd4);
        config_read("status after clearing the target error", ADDRESS_STATUS, 64'd0);
      end else if (done(label_reply)) begin
        expect_value("scratch read into r10", record_of(label_reply).writeback_data, model.scratch);
      end
    end

    // temperature filter
    adu_sensor_drive_pkg::temperature = 10'h15a;
    model.temperature_change();
    wait_cycles(12);
    model.temperature_settle(10'h15a);
    config_read("temperature after a change", ADDRESS_TEMPERATURE, 64'h15a);
    // the word is changed away from the clock edge, and held for two or three cycles
    for (int toggle = 0; toggle < 32; toggle++) begin
      #(period_ns * 0.3);
      adu_sensor_drive_pkg::temperature = toggle[0] ? 10'h0f0 : 10'h30f;
      if (toggle == 8 || toggle == 20) begin
        void'(push(1, config_command(2, 20 + toggle, 1'b0, ADDRESS_TEMPERATURE, '0), 0));
      end
      wait_cycles(2 + toggle % 3 / 2);
    end
    drain(200);
    adu_sensor_drive_pkg::temperature = 10'h0f0;
    wait_cycles(12);
    model.temperature_settle(10'h0f0);
    config_read("temperature after the word settled", ADDRESS_TEMPERATURE, 64'h0f0);

    // alarm count and sticky alarm
    config_read("alarm count after reset", ADDRESS_ALARM_COUNT, 64'd0);
    for (int pulse = 0; pulse < 3; pulse++) begin
      alarm_request = 1'b1;
      wait_cycles(3);
      alarm_request = 1'b0;
      wait_cycles(6);
    end
    wait_cycles(14);
    config_read("alarm count after three pulses", ADDRESS_ALARM_COUNT, 64'd3);
    config_read("status after three pulses", ADDRESS_STATUS, 64'd2);
    config_write(ADDRESS_ALARM_COUNT, 64'd0);
    config_read("alarm count cleared", ADDRESS_ALARM_COUNT, 64'd0);
    config_write(ADDRESS_STATUS, 64'd2);
    config_read("status cleared", ADDRESS_STATUS, 64'd0);

    // a clearing write loses against the alarm held high
    alarm_request = 1'b1;
    wait_cycles(16);
    config_read("status with the alarm held", ADDRESS_STATUS, 64'd3);
    config_write(ADDRESS_STATUS, 64'd2);
    config_read("sticky alarm cleared while the alarm is held", ADDRESS_STATUS, 64'd3);
    config_write(ADDRESS_ALARM_COUNT, 64'd0);
    config_read("alarm count cleared while the alarm is held", ADDRESS_ALARM_COUNT, 64'd0);
    alarm_request = 1'b0;
    wait_cycles(16);
    config_read("status after the alarm fell", ADDRESS_STATUS, 64'd2);
    config_write(ADDRESS_STATUS, 64'd2);
    config_read("status cleared after the alarm", ADDRESS_STATUS, 64'd0);
    config_write(ADDRESS_STATUS, 64'd0);
    drain(400);

    // forced throttle set and cleared under full load
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 0, REGISTERS);
    end
    wait_cycles(100);
    config_write(ADDRESS_CONTROL, 64'd3);
    wait_cycles(60);
    begin
      int label;
      label = push(3, config_command(6, 2, 1'b1, ADDRESS_CONTROL, 64'd1), 0);
      wait_done(label, 300, "control write that clears forced throttle under load");
    end
    config_read("control after forced throttle under load", ADDRESS_CONTROL, 64'd1);
    drain(2000);
  endtask

  // temperature word through in-band configuration
  // the word changes 0.3 of a period after an edge, so a value held for k periods stands for exactly
  // k cycles at the synchronizers' outputs
  task automatic temperature_at(longint when, logic [9:0] value);
    while (cycle < when) begin
      @(posedge clk);
    end
    #(period_ns * 0.3);
    adu_sensor_drive_pkg::temperature = value;
  endtask

  task automatic alarm_at(longint when, bit level);
    while (cycle < when) begin
      @(posedge clk);
    end
    alarm_request = level;
  endtask

  // a lone read from core 0, transferred in the given cycle
  task automatic timed_read(logic [7:0] address, longint start, output logic [63:0] reply);
    int label;
    command_record record;
    label = push(0, config_command(0, 1 + random.below(60), 1'b0, address, '0), start);
    wait_done(label, 300, "timed configuration read");
    record = record_of(label);
    reply = '0;
    if (record != null && record.written_back) begin
      reply = record.writeback_data;
      if (record.transfer_cycle != start) begin
        fail($sformatf("timed read precondition: presented for cycle %0d, transferred in %0d", start,
                       record.transfer_cycle));
      end
    end
  endtask

  // reads of TEMPERATURE spread over a window, each expected to return one value
  task automatic temperature_reads(longint first, int count, int spacing, ref int labels [$]);
    for (int index = 0; index < count; index++) begin
      int core;
      core = 2 + index % 4;
      labels.push_back(push(core, config_command(index % THREADS, 8 + index / 4, 1'b0, ADDRESS_TEMPERATURE, '0),
                            first + longint'(index * spacing)));
    end
  endtask

  function automatic int temperature_misses(int labels [$], logic [9:0] expected, string what);
    int misses;
    misses = 0;
    foreach (labels[index]) begin
      command_record record;
      record = record_of(labels[index]);
      if (record == null || !record.written_back) begin
        continue;
      end
      if (record.writeback_data !== {54'd0, expected}) begin
        if (misses == 0) begin
          fail($sformatf("%s: TEMPERATURE read %h, expected %h (read transferred in cycle %0d)", what,
                         record.writeback_data, expected, record.transfer_cycle));
        end
        misses++;
      end
    end
    return misses;
  endfunction

  task automatic test_temperature();
    logic [9:0] settled;
    logic [9:0] held;
    logic [63:0] reply;
    int labels [$];
    int misses;
    int temperature_last;
    int alarm_last;
    longint start;
    longint change;
    cycle_limit = 9000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3, 3);
    end
    settled = adu_sensor_drive_pkg::temperature;
    config_read("temperature after reset", ADDRESS_TEMPERATURE, {54'd0, settled});

    // values held for 1 to 3 cycles are never readable
    model.temperature_change();
    start = cycle + 4;
    temperature_reads(start, 40, 3, labels);
    change = start;
    for (int step = 0; step < 48; step++) begin
      temperature_at(change, 10'h200 + 10'(step));
      change += 1 + step % 3;
    end
    temperature_at(change, settled);
    drain(400);
    model.temperature_settle(settled);
    misses = temperature_misses(labels, settled, "words held for 1 to 3 cycles");
    $display("temperature: %0d reads while the word changed every 1 to 3 cycles, %0d returned another value than the settled %h",
             labels.size(), misses, settled);
    labels.delete();

    // a value held for exactly 4 cycles is readable and stays so while shorter ones follow
    held = 10'h0c3;
    model.temperature_change();
    start = cycle + 4;
    temperature_at(start, held);
    change = start + 4;
    temperature_reads(start + 16, 30, 3, labels);
    for (int step = 0; step < 40; step++) begin
      temperature_at(change, 10'h300 + 10'(step));
      change += 1 + (step + 1) % 3;
    end
    temperature_at(change, held);
    drain(400);
    model.temperature_settle(held);
    misses = temperature_misses(labels, held, "a word held for 4 cycles, then words held for 1 to 3");
    $display("temperature: %0d reads after a word held for 4 cycles, %0d returned another value", labels.size(),
             misses);
    labels.delete();
    settled = held;

    // the cycle in which a new word becomes readable, against the alarm register that STATUS[0] reads
    // a read samples both in the same cycle S. a word that changes in cycle c is on the
    // synchronizers' outputs in c+2 and readable from c+6, an alarm that the bench raises in cycle c
    // is launched after edge c+1 and held by the alarm register from c+2, so the last offsets at
    // which each is seen differ by 4
    config_write(ADDRESS_CONTROL, 64'd0);
    temperature_last = -100;
    alarm_last = -100;
    for (int offset = -4; offset <= 16; offset++) begin
      logic [9:0] value;
      value = 10'h100 + 10'(offset + 4);
      model.temperature_change();
      start = cycle + 24;
      while (start % 4 != 0) begin
        start++;
      end
      fork
        temperature_at(start + offset, value);
      join_none
      timed_read(ADDRESS_TEMPERATURE, start, reply);
      while (cycle <= start + offset) begin
        @(posedge clk);
      end
      wait_cycles(12);
      model.temperature_settle(value);
      if (reply[9:0] == value) begin
        if (temperature_last != offset - 1 && offset != -4) begin
          fail($sformatf("temperature changed in cycle %0d after the read's transfer is seen, an earlier change was not",
                         offset));
        end
        temperature_last = offset;
      end else if (reply[9:0] != settled) begin
        fail($sformatf("temperature read %h while the word changed from %h to %h", reply[9:0], settled, value));
      end
      settled = value;
    end
    for (int offset = -4; offset <= 16; offset++) begin
      start = cycle + 24;
      while (start % 4 != 0) begin
        start++;
      end
      // the alarm may rise after the read is presented, so the model leaves STATUS open from here
      model.alarm_change(1'b1);
      alarm_change_cycle = start + offset;
      fork
        alarm_at(start + offset, 1'b1);
      join_none
      timed_read(ADDRESS_STATUS, start, reply);
      while (cycle <= start + offset) begin
        @(posedge clk);
      end
      alarm_request = 1'b0;
      wait_cycles(20);
      if (reply[0]) begin
        if (alarm_last != offset - 1 && offset != -4) begin
          fail($sformatf("alarm raised in cycle %0d after the read's transfer is seen, an earlier one was not", offset));
        end
        alarm_last = offset;
      end
    end
    $display("temperature: a word changed up to cycle %0d after a read's transfer is read, an alarm raised up to cycle %0d",
             temperature_last, alarm_last);
    $display("FIGURE temperature_to_alarm_offset %0d", alarm_last - temperature_last);
    if (alarm_last - temperature_last != 4) begin
      fail($sformatf("a new temperature word is readable %0d cycles after the alarm register would hold it, expected 4",
                     alarm_last - temperature_last));
    end
    config_write(ADDRESS_CONTROL, 64'd1);
    config_write(ADDRESS_STATUS, 64'd2);
    config_write(ADDRESS_ALARM_COUNT, 64'd0);
    drain(400);
  endtask

  // queue partition input buffers
  // lone results return their credit 4 cycles after they reach the unit, since they leave the result
  // buffer at once, as their write-back 6 cycles after them shows
  task automatic lone_credits();
    for (int round = 0; round < 2; round++) begin
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        int label;
        command_record record;
        label = push((accelerator * 3 + round) % CORES, make_command(accelerator, random.below(THREADS),
                                                                      random.below(REGISTERS), 1'b0, 0), 0);
        wait_done(label, 200, "lone command");
        wait_cycles(4);
        record = record_of(label);
        if (record == null || !record.written_back) begin
          continue;
        end
        if (record.writeback_cycle - record.result_cycle != 6) begin
          fail($sformatf("lone result written back %0d cycles after it reached the unit, expected 6: %s",
                         record.writeback_cycle - record.result_cycle, describe(record)));
        end else if (record.credit_cycle - record.result_cycle != 4) begin
          fail($sformatf("lone result of accelerator %0d returned its credit %0d cycles after it reached the unit, expected 4",
                         accelerator, record.credit_cycle - record.result_cycle));
        end
      end
    end

    // two accelerators return six results each at once to one core, so half of them wait in
    // their result buffers for the channel
    credit_order_check = 1'b1;
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      int labels [$];
      int other;
      int core;
      other = (accelerator + 1) % ACCELERATORS;
      core = (2 * accelerator + 1) % CORES;
      holding[accelerator] = 1'b1;
      holding[other] = 1'b1;
      for (int index = 0; index < 12; index++) begin
        labels.push_back(push(core, make_command((index % 2 == 0) ? accelerator : other, index % THREADS,
                                                 30 + index / THREADS, 1'b0, 0), 0));
      end
      foreach (labels[index]) begin
        while (record_of(labels[index]) == null || !record_of(labels[index]).issued) begin
          @(posedge clk);
        end
      end
      wait_cycles(6);
      holding[accelerator] = 1'b0;
      holding[other] = 1'b0;
      foreach (labels[index]) begin
        wait_done(labels[index], 200, "result that waits for its channel");
      end
    end
    wait_cycles(8);
    credit_order_check = 1'b0;
  endtask

  // the tested slice sends from one core only, so every command of its that an accelerator shows can
  // be held to that core's order. the other three slices flood the same queue, so the tested slice
  // writes into it only in its own slot cycles and its input buffer fills to the last entry
  task automatic flood_one_queue(int slice, int accelerator);
    int share;
    int total;
    for (int core = 0; core < CORES; core++) begin
      if (core / 2 != slice) begin
        generate_traffic(core, 1 << accelerator, 0, REGISTERS);
      end
    end
    generate_traffic(2 * slice, 1 << accelerator, 0, REGISTERS);
    wait_cycles(60);
    for (int other = 0; other < 4; other++) begin
      shows_from[accelerator][other] = 0;
    end
    wait_cycles(200);
    share = shows_from[accelerator][slice] * 1000 / 200;
    total = 0;
    for (int other = 0; other < 4; other++) begin
      total += shows_from[accelerator][other];
    end
    total = total * 1000 / 200;
    if (share < 240 || total < 980) begin
      fail($sformatf("queue %0d flooded by four slices: slice %0d wrote %0d per kcycle of %0d, expected its slot's 250 of 1000",
                     accelerator, slice, share, total));
    end

    // bursts and pauses move the oldest command through every buffer entry
    for (int burst = 0; burst < 12; burst++) begin
      generate_on[2 * slice] = 1'b0;
      wait_cycles(random.range(1, 12));
      generate_on[2 * slice] = 1'b1;
      if (burst % 3 == 2) begin
        for (int core = 0; core < CORES; core++) begin
          if (core / 2 != slice) begin
            generate_on[core] = 1'b0;
          end
        end
        wait_cycles(random.range(2, 10));
        for (int core = 0; core < CORES; core++) begin
          if (core / 2 != slice) begin
            generate_on[core] = 1'b1;
          end
        end
      end
      wait_cycles(random.range(4, 30));
    end
    drain(2000);
  endtask

  // the tested slice sends to two queues while the other slices keep every queue claimed by its
  // slot holder, so the tested slice's oldest stored command decides its offer
  task automatic flood_two_queues(int slice, int accelerator);
    for (int core = 0; core < CORES; core++) begin
      if (core / 2 != slice) begin
        generate_traffic(core, 4'hf, 0, REGISTERS);
      end
    end
    generate_traffic(2 * slice, (1 << accelerator) | (1 << ((accelerator + 1) % 4)), 0, REGISTERS);
    for (int burst = 0; burst < 8; burst++) begin
      wait_cycles(random.range(10, 40));
      generate_on[2 * slice] = 1'b0;
      wait_cycles(random.range(1, 8));
      generate_on[2 * slice] = 1'b1;
    end
    drain(2000);
  endtask

  task automatic test_queue_order();
    cycle_limit = 20000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end
    lone_credits();
    for (int slice = 0; slice < 4; slice++) begin
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        flood_one_queue(slice, accelerator);
      end
      flood_two_queues(slice, slice);
      flood_two_queues(slice, (slice + 2) % 4);
    end
  endtask

  // slice issue policy
  // the order in which eight entries that were ready together leave, by the specification's rules
  // for some preferred target p0 in the first cycle and some pass count k before it
  function automatic bit select_order_fits(int targets [8], int order [8], int p0, int k);
    bit waiting [8];
    int count;
    count = k;
    for (int entry = 0; entry < 8; entry++) begin
      waiting[entry] = 1'b1;
    end
    for (int step = 0; step < 8; step++) begin
      int pick;
      int oldest;
      oldest = -1;
      pick = -1;
      for (int entry = 7; entry >= 0; entry--) begin
        if (waiting[entry]) begin
          oldest = entry;
          if (targets[entry] == (p0 + step) % 4) begin
            pick = entry;
          end
        end
      end
      if (count >= 4) begin
        pick = oldest;
        count = 0;
      end else if (pick < 0) begin
        pick = oldest;
      end else if (pick != oldest) begin
        count++;
      end
      if (order[step] != pick) begin
        return 1'b0;
      end
      waiting[pick] = 1'b0;
    end
    return 1'b1;
  endfunction

  // slot phases, as offsets between the bench's cycle and T, that fit every episode so far
  logic [3:0] phase_fits;

  // the slice's two cores park a configuration read C and seven commands behind one source each,
  // C first. both sources' results are held and released in one cycle, so all eight entries are
  // ready together with C the oldest, and the slice issues one of them per cycle. with below set,
  // that many entries wait on held results of accelerator 3 in the pool's lowest entries, so C is
  // parked in entry below
  task automatic pass_episode(int slice, int delay, int below);
    int targets [8];
    int order [8];
    int labels [8];
    int label_first;
    int label_second;
    int position_of_config;
    int shown;
    bit fits;
    logic [3:0] episode_fits;
    longint woken;
    command_record first;
    command_record second;
    command_t command;
    int fillers [$];
    int filler_sources [6];
    targets = '{4, 3, 2, 1, 0, 3, 2, 1};

    // waiting entries below C, from threads 1 to 3 of both cores
    if (below > 0) begin
      holding[3] = 1'b1;
      for (int source = 0; source < 6; source++) begin
        filler_sources[source] = push(2 * slice + source % 2, make_command(3, 1 + source / 2, 7, 1'b0, 0), 0);
      end
      foreach (filler_sources[source]) begin
        while (record_of(filler_sources[source]) == null || !record_of(filler_sources[source]).issued) begin
          @(posedge clk);
        end
      end
      for (int index = 0; index < below; index++) begin
        fillers.push_back(push(2 * slice + index % 2, make_command(index % 3, 1 + (index / 2) % 3, 24 + index / 6,
                                                                   1'b1, 7), 0));
      end
      while (record_of(fillers[below - 1]) == null || record_of(fillers[below - 1]).transfer_cycle < 0) begin
        @(posedge clk);
      end
      wait_cycles(4);
    end

    holding[0] = 1'b1;
    holding[1] = 1'b1;
    label_first = push(2 * slice, make_command(0, 0, 7, 1'b0, 0), 0);
    label_second = push(2 * slice + 1, make_command(1, 0, 7, 1'b0, 0), 0);
    while (record_of(label_first) == null || record_of(label_second) == null || !record_of(label_first).issued
           || !record_of(label_second).issued) begin
      @(posedge clk);
    end

    command = config_command(0, 20, 1'b0, ADDRESS_ID, '0);
    command.source_valid = 1'b1;
    command.rs = 6'd7;
    labels[0] = push(2 * slice, command, 0);
    for (int entry = 1; entry < 4; entry++) begin
      labels[entry] = push(2 * slice, make_command(targets[entry], 0, 20 + entry, 1'b1, 7), 0);
    end
    while (record_of(labels[3]) == null || record_of(labels[3]).transfer_cycle < 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    for (int entry = 4; entry < 8; entry++) begin
      labels[entry] = push(2 * slice + 1, make_command(targets[entry], 0, 16 + entry, 1'b1, 7), 0);
    end
    while (record_of(labels[7]) == null || record_of(labels[7]).transfer_cycle < 0) begin
      @(posedge clk);
    end
    wait_cycles(6 + delay);
    holding[0] = 1'b0;
    holding[1] = 1'b0;

    // accelerator 3 holds its results until the eight have issued, so the entries below C stay
    // parked through every issue
    if (below > 0) begin
      wait_cycles(30);
      foreach (fillers[index]) begin
        if (record_of(fillers[index]) == null || record_of(fillers[index]).issued) begin
          fail($sformatf("pass counter precondition: entry %0d below C issued before its source's result", index));
          break;
        end
      end
      holding[3] = 1'b0;
      foreach (fillers[index]) begin
        wait_done(fillers[index], 300, "entry parked below C");
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      wait_done(labels[entry], 300, "entry woken with seven others");
    end
    wait_done(label_first, 300, "source");
    wait_done(label_second, 300, "source");
    first = record_of(label_first);
    second = record_of(label_second);
    if (first == null || second == null || first.result_cycle != second.result_cycle) begin
      fail("pass counter precondition: the two sources' results did not arrive in one cycle");
      return;
    end

    // a woken entry is on its port 10 cycles after the result, the next ones a cycle apart
    woken = first.result_cycle;
    for (int step = 0; step < 8; step++) begin
      order[step] = -1;
    end
    shown = 0;
    for (int entry = 1; entry < 8; entry++) begin
      command_record record;
      int step;
      record = record_of(labels[entry]);
      if (record == null || !record.issued) begin
        continue;
      end
      step = int'(record.port_cycle - woken - 10);
      if (step >= 0 && step < 8 && order[step] < 0) begin
        order[step] = entry;
        shown++;
      end
    end
    position_of_config = -1;
    for (int step = 0; step < 8; step++) begin
      if (order[step] < 0) begin
        position_of_config = step;
        order[step] = 0;
      end
    end
    if (shown != 7) begin
      fail($sformatf("pass counter precondition: slice %0d showed %0d of 7 woken commands in the 8 cycles from cycle 10 after the results",
                     slice, shown));
      return;
    end

    fits = 1'b0;
    episode_fits = '0;
    for (int p0 = 0; p0 < 4; p0++) begin
      for (int k = 0; k <= 4; k++) begin
        if (select_order_fits(targets, order, p0, k)) begin
          fits = 1'b1;
          episode_fits[(p0 - slice - int'(woken % 4) + 8) % 4] = 1'b1;
        end
      end
    end
    phase_fits &= episode_fits;
    $display("pass counter: slice %0d, C in pool entry %0d, results in cycle %0d, issue order by age %0d %0d %0d %0d %0d %0d %0d %0d, configuration read passed %0d times",
             slice, below, woken, order[0], order[1], order[2], order[3], order[4], order[5], order[6], order[7],
             position_of_config);
    if (position_of_config > 4) begin
      fail($sformatf("slice %0d passed over its oldest ready entry %0d times", slice, position_of_config));
    end else if (!fits) begin
      fail($sformatf("slice %0d issued eight ready entries in an order that no preferred target and pass count explain",
                     slice));
    end
  endtask

  // the order in which entries woken together leave by the specification's rules, for a preferred
  // target p0 in the first cycle and a pass count k before it, with the entries from first_late on
  // ready a cycle later. an issue that takes the oldest ready entry is no pass and leaves the count
  // alone
  function automatic bit issue_order_fits(int targets [$], int order [$], int first_late, int p0, int k);
    bit waiting [$];
    int count;
    count = k;
    foreach (targets[entry]) begin
      waiting.push_back(1'b1);
    end
    foreach (order[step]) begin
      int pick;
      int oldest;
      oldest = -1;
      pick = -1;
      for (int entry = targets.size() - 1; entry >= 0; entry--) begin
        if (waiting[entry] && (step > 0 || entry < first_late)) begin
          oldest = entry;
          if (targets[entry] == (p0 + step) % 4) begin
            pick = entry;
          end
        end
      end
      if (count >= 4) begin
        pick = oldest;
        count = 0;
      end else if (pick < 0) begin
        pick = oldest;
      end else if (pick != oldest) begin
        count++;
      end
      if (order[step] != pick) begin
        return 1'b0;
      end
      waiting[pick] = 1'b0;
    end
    return 1'b1;
  endfunction

  // ten entries wait on three held sources. a slice broadcasts one result per channel in a cycle,
  // so the third source is released a cycle after the other two, and its two entries are ready a
  // cycle later. the targets are chosen against the preferred target of the first select, so that
  // for every starting count the specification gives an order that differs from one in which
  // issues of the oldest ready entry were counted as passes
  task automatic count_episode(int slice);
    int targets [$];
    int order [$];
    int labels [10];
    int sources [3];
    int shown;
    int fitted;
    longint woken;
    bit complete;
    targets = '{2, 3, 2, 0, 4, 0, 1, 1, 0, 3};

    for (int accelerator = 0; accelerator < 3; accelerator++) begin
      holding[accelerator] = 1'b1;
    end
    sources[0] = push(2 * slice, make_command(0, 0, 7, 1'b0, 0), 0);
    sources[1] = push(2 * slice + 1, make_command(1, 0, 7, 1'b0, 0), 0);
    sources[2] = push(2 * slice, make_command(2, 1, 7, 1'b0, 0), 0);
    foreach (sources[index]) begin
      while (record_of(sources[index]) == null || !record_of(sources[index]).issued) begin
        @(posedge clk);
      end
    end

    // parked one at a time, so that age follows the list
    foreach (labels[entry]) begin
      int core;
      int thread;
      command_t command;
      core = 2 * slice + ((entry >= 4 && entry < 8) ? 1 : 0);
      thread = (entry >= 8) ? 1 : 0;
      if (targets[entry] == 4) begin
        command = config_command(thread, 20 + entry, 1'b0, ADDRESS_ID, '0);
        command.source_valid = 1'b1;
        command.rs = 6'd7;
      end else begin
        command = make_command(targets[entry], thread, 20 + entry, 1'b1, 7);
      end
      labels[entry] = push(core, command, 0);
      while (record_of(labels[entry]) == null || record_of(labels[entry]).transfer_cycle < 0) begin
        @(posedge clk);
      end
      wait_cycles(3);
    end
    wait_cycles(4);

    // the results leave in the cycle the hold ends, and the entries are first selected 5 cycles
    // later under slot T, so that cycle is chosen for a preferred target of 0
    while ((slice + slot_of(cycle + 5)) % 4 != 0) begin
      @(posedge clk);
    end
    holding[0] = 1'b0;
    holding[1] = 1'b0;
    wait_cycles(1);
    holding[2] = 1'b0;
    foreach (labels[entry]) begin
      wait_done(labels[entry], 300, "entry woken with nine others");
    end
    foreach (sources[index]) begin
      wait_done(sources[index], 300, "source");
    end
    woken = record_of(sources[0]).result_cycle;
    complete = 1'b1;
    foreach (sources[index]) begin
      if (record_of(sources[index]) == null || record_of(sources[index]).result_cycle != woken + index / 2) begin
        complete = 1'b0;
      end
    end
    if (!complete) begin
      fail("pass count precondition: the sources' results did not arrive in their cycles");
      return;
    end

    foreach (labels[entry]) begin
      order.push_back(-1);
    end
    shown = 0;
    foreach (labels[entry]) begin
      command_record record;
      int step;
      record = record_of(labels[entry]);
      if (targets[entry] == 4 || record == null || !record.issued) begin
        continue;
      end
      step = int'(record.port_cycle - woken - 10);
      if (step >= 0 && step < 10 && order[step] < 0) begin
        order[step] = entry;
        shown++;
      end
    end
    foreach (order[step]) begin
      if (order[step] < 0) begin
        foreach (targets[entry]) begin
          if (targets[entry] == 4) begin
            order[step] = entry;
          end
        end
      end
    end
    if (shown != 9) begin
      fail($sformatf("pass count precondition: slice %0d showed %0d of 9 woken commands in the 10 cycles from cycle 10 after the results",
                     slice, shown));
      return;
    end

    fitted = -1;
    for (int p0 = 0; p0 < 4; p0++) begin
      for (int k = 0; k <= 4; k++) begin
        if (issue_order_fits(targets, order, 8, p0, k)) begin
          fitted = p0;
        end
      end
    end
    $display("pass count: slice %0d, results in cycle %0d, issue order by age %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             slice, woken, order[0], order[1], order[2], order[3], order[4], order[5], order[6], order[7], order[8],
             order[9]);
    if (fitted < 0) begin
      fail($sformatf("slice %0d issued ten ready entries in an order that no preferred target and pass count explain",
                     slice));
    end else if (fitted != 0) begin
      fail($sformatf("pass count precondition: slice %0d preferred target %0d in the first select, expected 0", slice,
                     fitted));
    end
  endtask

  task automatic test_pass_counter();
    cycle_limit = 6000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3, 3);
    end
    phase_fits = 4'hf;
    for (int slice = 0; slice < 4; slice++) begin
      for (int delay = 0; delay < 4; delay++) begin
        pass_episode(slice, delay, 0);
        drain(200);
      end
    end

    // C in entry 11, above eleven parked entries
    for (int slice = 0; slice < 4; slice++) begin
      for (int delay = 0; delay < 4; delay++) begin
        pass_episode(slice, delay, 11);
        drain(300);
      end
    end

    for (int slice = 0; slice < 4; slice++) begin
      for (int round = 0; round < 2; round++) begin
        count_episode(slice);
        drain(300);
      end
    end

    // every slice prefers (S + T) mod 4, so one offset between the bench's cycle and T fits every episode
    $display("pass counter: slot phases that fit every episode %b", phase_fits);
    if (phase_fits == '0) begin
      fail("no single slot phase explains the issue order of every slice");
    end
  endtask

  // with issue_oldest the slice issues its oldest ready entry. a single core fills the pool with 32
  // entries waiting on eight held results under forced throttle, and once every entry is ready they
  // must leave by age
  task automatic oldest_episode(int slice);
    int sources [8];
    int labels [32];
    longint last_ready;
    int checked;
    int core;
    core = 2 * slice;
    holding[0] = 1'b1;
    for (int thread = 0; thread < THREADS; thread++) begin
      sources[thread] = push(core, make_command(0, thread, 7, 1'b0, 0), 0);
    end
    for (int entry = 0; entry < 32; entry++) begin
      labels[entry] = push(core, make_command(1 + entry % 3, entry % THREADS, 20 + entry / THREADS, 1'b1, 7), 0);
    end
    while (record_of(labels[31]) == null || record_of(labels[31]).transfer_cycle < 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
    holding[0] = 1'b0;
    foreach (labels[entry]) begin
      wait_done(labels[entry], 600, "entry of a full pool under forced throttle");
    end
    last_ready = 0;
    foreach (sources[thread]) begin
      command_record record;
      record = record_of(sources[thread]);
      if (record != null && record.result_cycle + 5 > last_ready) begin
        last_ready = record.result_cycle + 5;
      end
    end

    // selected 5 cycles before the port. one core sends them all, so their age is their transfer order
    checked = 0;
    foreach (labels[entry]) begin
      command_record record;
      record = record_of(labels[entry]);
      if (record == null || !record.issued || record.port_cycle - 5 < last_ready) begin
        continue;
      end
      checked++;
      foreach (labels[other]) begin
        command_record younger;
        younger = record_of(labels[other]);
        if (younger != null && younger.issued && younger.port_cycle - 5 >= last_ready
            && younger.transfer_cycle > record.transfer_cycle && younger.port_cycle < record.port_cycle) begin
          fail($sformatf("slice %0d under forced throttle issued an entry transferred in cycle %0d before one transferred in cycle %0d",
                         slice, younger.transfer_cycle, record.transfer_cycle));
        end
      end
    end
    $display("oldest select: slice %0d issued %0d of 32 ready entries by age", slice, checked);
    if (checked < 20) begin
      fail($sformatf("oldest select precondition: only %0d of 32 entries were selected after all were ready", checked));
    end
  endtask

  task automatic test_oldest_select();
    logic [63:0] reply;
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3, 3);
    end
    config_write(ADDRESS_CONTROL, 64'd3);
    for (int slice = 0; slice < 4; slice++) begin
      oldest_episode(slice);
    end
    config_access(1, 1, 3, 1'b1, ADDRESS_CONTROL, 64'd1, reply);
    drain(1000);
  endtask

  // one core per slice, varied latencies
  task automatic test_four_cores();
    int issue;
    int writeback;
    cycle_limit = 6000;
    start_run();
    set_latency(0, 2, 2);
    set_latency(1, 9, 9);
    set_latency(2, 17, 17);
    set_latency(3, 30, 30);
    generate_traffic(0, 4'hf, 0, REGISTERS);
    generate_traffic(3, 4'hf, 0, REGISTERS);
    generate_traffic(4, 4'hf, 0, REGISTERS);
    generate_traffic(7, 4'hf, 0, REGISTERS);
    measure_window(300, 1500, issue, writeback);
    $display("FIGURE four_core_issue_per_kcycle %0d", issue);
    $display("FIGURE four_core_writeback_per_kcycle %0d", writeback);
    if (issue < THROUGHPUT_GOAL || writeback < THROUGHPUT_GOAL) begin
      fail($sformatf("four cores: %0d issued and %0d written back per kcycle, below %0d", issue, writeback,
                     THROUGHPUT_GOAL));
    end
    drain(2000);
  endtask

  // one accelerator per slice
  task automatic test_one_acc_per_slice();
    int issue;
    int writeback;
    int target_of_slice [4];
    cycle_limit = 24000;
    start_run();
    target_of_slice = '{2, 0, 3, 1};
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 5, 5);
    end
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 1 << target_of_slice[core / 2], 0, REGISTERS);
    end
    measure_window(300, 1500, issue, writeback);
    $display("FIGURE one_acc_issue_per_kcycle %0d", issue);
    $display("FIGURE one_acc_writeback_per_kcycle %0d", writeback);
    if (issue < THROUGHPUT_GOAL || writeback < THROUGHPUT_GOAL) begin
      fail($sformatf("one accelerator per slice: %0d issued and %0d written back per kcycle, below %0d", issue,
                     writeback, THROUGHPUT_GOAL));
    end
    drain(2000);

    slice_arbitration();
  endtask

  // ready drops in single cycles and bursts
  task automatic test_ready_drop();
    int issue;
    int writeback;
    int worst_use;
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 8);
    end
    drop_percent[0] = 10;
    burst_percent[1] = 3;
    burst_longest[1] = 16;
    drop_percent[2] = 5;
    burst_percent[2] = 2;
    burst_longest[2] = 8;
    drop_period[3] = 7;
    drop_percent[3] = 5;
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 20, 32);
    end
    measure_window(300, 1500, issue, writeback);
    $display("FIGURE ready_drop_issue_per_kcycle %0d", issue);
    $display("FIGURE ready_drop_writeback_per_kcycle %0d", writeback);
    worst_use = 1000;
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      int use_per_kcycle;
      if (backlog_ready[accelerator] == 0) begin
        fail($sformatf("accelerator %0d never had a backlog to measure", accelerator));
        continue;
      end
      use_per_kcycle = backlog_transfers[accelerator] * 1000 / backlog_ready[accelerator];
      $display("accelerator %0d: %0d transfers in %0d ready cycles with a backlog", accelerator,
               backlog_transfers[accelerator], backlog_ready[accelerator]);
      if (use_per_kcycle < worst_use) begin
        worst_use = use_per_kcycle;
      end
    end
    $display("FIGURE ready_drop_port_use_per_kcycle %0d", worst_use);
    if (worst_use < 900) begin
      fail($sformatf("accelerator ports idle while ready with a backlog (%0d transfers per kcycle of ready)",
                     worst_use));
    end
    drain(3000);
  endtask

  // full pools, capped threads, full queues and starvation
  task automatic test_full();
    int labels [8];
    int earlier_writebacks;
    int earlier_transfers;
    int through;
    logic [63:0] reply;
    cycle_limit = 12000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 3, 6);
    end

    // full pools behind a stopped accelerator, with a configuration read among the waiting commands
    stopped[1] = 1'b1;
    for (int core = 0; core < CORES; core++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        void'(push(core, make_command(1, thread, 60, 1'b0, 0), 0));
        for (int index = 0; index < 5; index++) begin
          command_t command;
          command = make_command((index % 3 == 0) ? 0 : 1 + index % 3, thread, 50 + index, 1'b1, 60);
          if (index == 1) begin
            command = config_command(thread, 50 + index, 1'b0, ADDRESS_ID, '0);
            command.source_valid = 1'b1;
            command.rs = 6'd60;
          end
          void'(push(core, command, 0));
        end
      end
    end
    wait_cycles(200);
    through = 0;
    for (int core = 0; core < CORES; core++) begin
      through += core_transfers[core];
    end
    $display("full pools: %0d commands taken while accelerator 1 was stopped", through);

    // each thread's first command has left for the queue, and five more wait in each input buffer
    for (int slice = 0; slice < 4; slice++) begin
      int parked;
      parked = core_transfers[2 * slice] + core_transfers[2 * slice + 1] - 2 * THREADS - 2 * INPUT_BUFFER;
      if (parked < POOL_ENTRIES || ready_low_run[2 * slice] < 100 || ready_low_run[2 * slice + 1] < 100) begin
        fail($sformatf("full pools precondition: slice %0d parked %0d commands, ready low for %0d and %0d cycles",
                       slice, parked, ready_low_run[2 * slice], ready_low_run[2 * slice + 1]));
      end
    end
    stopped[1] = 1'b0;
    drain(2000);

    // a capped thread stops its own core, while the other core of the slice goes on
    // the core gets in its blocker, which leaves for the queue, the cap's readers and five more in the buffer
    for (int capped = 0; capped < 2; capped++) begin
      int other;
      other = 1 - capped;
      stopped[1] = 1'b1;
      earlier_transfers = core_transfers[capped];
      void'(push(capped, make_command(1, 0, 60, 1'b0, 0), 0));

      // more readers than a cap of 4 and the five buffer entries hold, so some stay at the port
      for (int index = 0; index < 12; index++) begin
        void'(push(capped, make_command(0, 0, 40 + index, 1'b1, 60), 0));
      end
      generate_traffic(other, 4'b1101, 0, REGISTERS);
      wait_cycles(100);
      earlier_writebacks = core_writebacks[other];
      wait_cycles(200);
      $display("capped thread on core %0d: %0d of 13 commands taken, ready low for %0d cycles", capped,
               core_transfers[capped] - earlier_transfers, ready_low_run[capped]);
      if (ready_low_run[capped] < 200) begin
        fail($sformatf("capped thread precondition: core %0d not stopped (ready low for only %0d cycles)", capped,
                       ready_low_run[capped]));
      end
      if (core_transfers[capped] - earlier_transfers != 1 + PARK_PER_THREAD + INPUT_BUFFER) begin
        fail($sformatf("capped thread on core %0d: %0d commands taken, expected %0d", capped,
                       core_transfers[capped] - earlier_transfers, 1 + PARK_PER_THREAD + INPUT_BUFFER));
      end
      $display("capped thread on core %0d: core %0d wrote back %0d results in 200 cycles", capped, other,
               core_writebacks[other] - earlier_writebacks);
      if (core_writebacks[other] - earlier_writebacks < 100) begin
        fail($sformatf("core %0d slowed to %0d results in 200 cycles behind a capped thread on core %0d", other,
                       core_writebacks[other] - earlier_writebacks, capped));
      end
      generate_on[other] = 1'b0;
      stopped[1] = 1'b0;
      drain(2000);
    end

    // a stopped accelerator fills its queue
    stopped[2] = 1'b1;
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 0, REGISTERS);
    end
    wait_cycles(400);
    $display("full queue: %0d commands for accelerator 2 held in the unit", target_backlog[2]);
    if (target_backlog[2] < 132) begin
      fail($sformatf("accelerator 2 queue precondition: only %0d commands held", target_backlog[2]));
    end
    for (int core = 0; core < CORES; core++) begin
      generate_on[core] = 1'b0;
    end
    stopped[2] = 1'b0;
    drain(3000);

    // configuration reads under full load are passed over at most four times
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 0, REGISTERS);
    end
    wait_cycles(200);
    for (int index = 0; index < 4; index++) begin
      labels[index] = push(2 * index + index % 2, config_command(7, 63, 1'b0, ADDRESS_ID, '0), 0);
    end
    for (int index = 0; index < 4; index++) begin
      wait_done(labels[index], 600, "configuration read under full load");
      if (done(labels[index])) begin
        command_record record;
        record = record_of(labels[index]);
        $display("configuration read under load: transferred %0d, written back %0d", record.transfer_cycle,
                 record.writeback_cycle);
        if (record.writeback_cycle - record.transfer_cycle > 300) begin
          fail($sformatf("configuration read waited %0d cycles under full load",
                         record.writeback_cycle - record.transfer_cycle));
        end
      end
    end
    drain(2000);

    // forced throttle cleared by a write that must pass older entries for a busy accelerator
    config_access(7, 7, 2, 1'b1, ADDRESS_CONTROL, 64'd3, reply);
    stopped[3] = 1'b1;
    for (int core = 0; core < 7; core++) begin
      for (int thread = 0; thread < 4; thread++) begin
        for (int index = 0; index < 10; index++) begin
          void'(push(core, make_command(3, thread, 30 + index, 1'b0, 0), 0));
        end
      end
    end
    wait_cycles(400);
    begin
      int label;
      command_record record;
      label = push(7, config_command(1, 3, 1'b1, ADDRESS_CONTROL, 64'd1), 0);
      wait_done(label, 600, "control write under forced throttle");
      record = record_of(label);
      if (record != null && record.written_back) begin
        int older;
        older = 0;
        foreach (model.records[index]) begin
          command_record other;
          other = model.records[index];
          if (other.core == 6 && other.transferred && other.transfer_cycle < record.transfer_cycle
              && (!other.issued || other.port_cycle > record.writeback_cycle)) begin
            older++;
          end
        end
        $display("forced throttle cleared: %0d older commands of core 6 for accelerator 3 still held", older);
        if (older == 0) begin
          fail("starvation precondition: no older command for the busy accelerator in the slice");
        end
        $display("forced throttle cleared: write transferred %0d, written back %0d", record.transfer_cycle,
                 record.writeback_cycle);
        if (record.writeback_cycle - record.transfer_cycle > 300) begin
          fail($sformatf("control write waited %0d cycles behind a busy accelerator",
                         record.writeback_cycle - record.transfer_cycle));
        end
      end
    end
    config_access(7, 2, 4, 1'b0, ADDRESS_CONTROL, '0, reply);
    expect_value("control after the forced throttle was cleared", reply, 64'd1);
    stopped[3] = 1'b0;
    drain(3000);

    result_bursts();
  endtask

  // reset in mid traffic, with a command presented as reset ends
  // cycle n after the release follows edge n, the first edge that samples rst_n high. a result
  // without a command arrives in cycle 4, and the late accelerator leaves its own reset in cycle 30
  // with ten commands waiting for it. every accelerator holds its results to cycle 46 and then
  // returns them to one core, so the late one spends all 8 of its first credits
  task automatic reset_episode(int hold, int present_delay, int late_accelerator, int stray);
    int labels [CORES];
    int late_labels [$];
    int late_core;
    int late_drop;
    longint release_cycle;
    longint first_port;
    reset_request = 1'b1;
    for (int core = 0; core < CORES; core++) begin
      generate_on[core] = 1'b0;
    end
    wait_cycles(hold);
    release_cycle = cycle;
    noise_until = release_cycle + 3;
    for (int core = 0; core < CORES; core++) begin
      labels[core] = push(core, make_command(core % 4, core, 33, 1'b0, 0), release_cycle + present_delay);
    end

    if (stray >= 0) begin
      stray_accelerator = stray;
      stray_cycle = release_cycle + 4;
      stray_core = (2 * stray + 3) % CORES;
      stray_result = {2'(stray_core / 2), 1'(stray_core % 2), 3'd7, 6'd62, 4'd0, random.next64()};
      stray_writeback = -1;
      stray_credit = -1;
    end

    late_core = -1;
    late_drop = 0;
    if (late_accelerator >= 0) begin
      int others;
      late_core = (2 * late_accelerator + 1) % CORES;
      late_drop = drop_percent[late_accelerator];
      drop_percent[late_accelerator] = 0;
      set_latency(late_accelerator, 2, 2);
      own_reset_until[late_accelerator] = release_cycle + 30;
      for (int index = 0; index < 10; index++) begin
        late_labels.push_back(push(late_core, make_command(late_accelerator, index % THREADS, 40 + index / THREADS,
                                                           1'b0, 0), release_cycle + 7));
      end
      others = 0;
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        holding[accelerator] = 1'b1;
        if (accelerator != late_accelerator) begin
          for (int index = 0; index < 6; index++) begin
            void'(push(late_core, make_command(accelerator, others % THREADS, 44 + others / THREADS, 1'b0, 0),
                       release_cycle + 7));
            others++;
          end
        end
      end
    end
    reset_request = 1'b0;
    wait_cycles(40);
    if (late_accelerator >= 0) begin
      while (cycle < release_cycle + 46) begin
        @(posedge clk);
      end
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        holding[accelerator] = 1'b0;
      end
    end

    // the first command reaches its port 9 cycles after its transfer in cycle 6
    first_port = (first_show < 0) ? -1 : first_show - release_cycle;
    $display("reset of %0d edges released at %0d: first accelerator command in cycle %0d", hold, release_cycle,
             first_port);
    if (first_port != 15) begin
      fail($sformatf("first accelerator command in cycle %0d after the release, expected 15", first_port));
    end
    for (int core = 0; core < CORES; core++) begin
      command_record record;
      wait_done(labels[core], 300, $sformatf("first command after reset on core %0d", core));
      record = record_of(labels[core]);
      if (record != null && record.written_back) begin
        $display("after reset: core %0d ready from cycle %0d, command presented in cycle %0d, transferred in %0d",
                 core, first_ready[core] - release_cycle, record.present_cycle - release_cycle,
                 record.transfer_cycle - release_cycle);
        if (first_ready[core] - release_cycle != 6 || record.transfer_cycle - release_cycle != 6) begin
          fail($sformatf("core %0d ready from cycle %0d after the release, transfer in %0d, expected both in 6", core,
                         first_ready[core] - release_cycle, record.transfer_cycle - release_cycle));
        end
      end
    end

    // a result in cycle 4 is taken, one in cycles 1 to 3 is not
    if (stray >= 0) begin
      $display("result of accelerator %0d in cycle 4: written back on core %0d in cycle %0d, credit in cycle %0d",
               stray, stray_core, (stray_writeback < 0) ? -1 : stray_writeback - release_cycle,
               (stray_credit < 0) ? -1 : stray_credit - release_cycle);
      if (stray_writeback - release_cycle != 10 || stray_credit - release_cycle != 8) begin
        fail($sformatf("result of accelerator %0d in cycle 4 after the release: write-back in cycle %0d, credit in %0d, expected 10 and 8",
                       stray, (stray_writeback < 0) ? -1 : stray_writeback - release_cycle,
                       (stray_credit < 0) ? -1 : stray_credit - release_cycle));
      end
      stray_accelerator = -1;
      stray_core = -1;
    end

    // the late accelerator takes a command in its first cycle and spends all of its first credits
    if (late_accelerator >= 0) begin
      foreach (late_labels[index]) begin
        wait_done(late_labels[index], 400, $sformatf("command %0d for the late accelerator %0d", index,
                                                     late_accelerator));
      end
      $display("accelerator %0d out of its own reset in cycle 30: first command taken in cycle %0d, fewest credits held %0d",
               late_accelerator, first_take[late_accelerator] - release_cycle, credits_low[late_accelerator]);
      if (first_take[late_accelerator] - release_cycle != 30) begin
        fail($sformatf("accelerator %0d took its first command in cycle %0d after the release, its own reset ended in 30",
                       late_accelerator, first_take[late_accelerator] - release_cycle));
      end
      if (credits_low[late_accelerator] != 0) begin
        fail($sformatf("late accelerator precondition: accelerator %0d never spent all 8 credits (fewest held %0d)",
                       late_accelerator, credits_low[late_accelerator]));
      end
      drop_percent[late_accelerator] = late_drop;
    end
  endtask

  // each episode resets mid traffic with reset lengths down to the shortest of three edges, and a
  // different accelerator leaves its own reset late
  task automatic test_reset();
    int holds [4];
    cycle_limit = 8000;
    start_run();
    holds = '{14, 3, 5, 8};
    for (int episode = 0; episode < 4; episode++) begin
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        set_latency(accelerator, 2, 10);
        drop_percent[accelerator] = 3;
      end
      for (int core = 0; core < CORES; core++) begin
        generate_traffic(core, 4'hf, 30, 16);
      end
      wait_cycles(200 + random.below(40));
      reset_episode(holds[episode], episode % 2, episode, (episode + 1) % 4);

      // results bunch behind a long latency, so the first eight use the credits held since reset
      if (episode == 0) begin
        for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
          set_latency(accelerator, 20, 20);
        end
        for (int core = 0; core < CORES; core++) begin
          generate_traffic(core, 4'hf, 0, REGISTERS);
        end
        wait_cycles(120);
      end
    end
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 30, 16);
    end
    wait_cycles(200);
    drain(2000);
  endtask

  // results held in every accelerator, then returned at once to one core
  task automatic result_burst(int core, int per_accelerator);
    int labels [$];
    longint start;
    longint present;
    int total;

    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      holding[accelerator] = 1'b1;
    end
    for (int index = 0; index < per_accelerator * ACCELERATORS; index++) begin
      command_t command;
      int rd;
      rd = (core * 7 + index / THREADS) % REGISTERS;
      command = make_command(index % ACCELERATORS, index % THREADS, rd, 1'b0, 0);
      labels.push_back(push(core, command, 0));
    end

    start = cycle;
    foreach (labels[index]) begin
      while (record_of(labels[index]) == null || !record_of(labels[index]).issued) begin
        if (cycle - start > 1000) begin
          fail($sformatf("core %0d: burst commands not at the accelerator ports", core));
          return;
        end
        @(posedge clk);
      end
    end
    wait_cycles(4);

    // configuration replies at uneven gaps take write-back cycles, so the result buffers fill to the last
    // entry and release at uneven times
    present = cycle;
    for (int index = 0; index < 6 * THREADS; index++) begin
      int rd;
      rd = (core * 7 + 16 + index / THREADS) % REGISTERS;
      present += longint'(random.range(1, 3));
      void'(push(core, config_command(index % THREADS, rd, 1'b0, ADDRESS_ID, '0), present));
    end
    wait_cycles(16);

    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      writebacks_from[accelerator] = 0;
      holding[accelerator] = 1'b0;
    end
    start = cycle;
    total = 0;
    while (total < 8 * ACCELERATORS && cycle - start < 200) begin
      @(posedge clk);
      total = 0;
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        total += writebacks_from[accelerator];
      end
    end

    // all four buffers stay full here, so round-robin gives each a quarter
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      if (writebacks_from[accelerator] < 6 || writebacks_from[accelerator] > 10) begin
        fail($sformatf("core %0d: accelerator %0d has %0d of the first %0d write-backs, expected 8 +- 2", core,
                       accelerator, writebacks_from[accelerator], total));
      end
    end

    foreach (labels[index]) begin
      wait_done(labels[index], 400, $sformatf("core %0d burst command %0d", core, index));
    end
  endtask

  // full result buffers for every channel, and commands trickling into a stopped accelerator
  task automatic result_bursts();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 1, 3);
    end
    for (int core = 0; core < CORES; core++) begin
      result_burst(core, 24);
    end
    drain(1000);

    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      stopped[accelerator] = 1'b1;
      for (int index = 0; index < 10; index++) begin
        int core;
        core = (accelerator + index) % CORES;
        void'(push(core, make_command(accelerator, index % THREADS, 40 + index, 1'b0, 0), cycle + 8 * index));
      end
      wait_cycles(120);
      stopped[accelerator] = 1'b0;
      drain(1000);
    end
  endtask

  // two slices contend for one queue, so the round-robin cycles alternate between them
  task automatic slice_shares(int accelerator, int first_slice, int second_slice);
    int total;

    for (int core = 0; core < CORES; core++) begin
      if (core / 2 == first_slice || core / 2 == second_slice) begin
        generate_traffic(core, 1 << accelerator, 0, REGISTERS);
      end
    end
    wait_cycles(200);
    for (int slice = 0; slice < 4; slice++) begin
      shows_from[accelerator][slice] = 0;
    end
    wait_cycles(400);

    total = shows_from[accelerator][first_slice] + shows_from[accelerator][second_slice];
    $display("queue %0d: slice %0d wrote %0d and slice %0d wrote %0d", accelerator, first_slice,
             shows_from[accelerator][first_slice], second_slice, shows_from[accelerator][second_slice]);
    if (total < 380 || shows_from[accelerator][first_slice] * 2 < total - 8
        || shows_from[accelerator][second_slice] * 2 < total - 8) begin
      fail($sformatf("queue %0d: slices %0d and %0d do not share the writes evenly", accelerator, first_slice,
                     second_slice));
    end
    drain(2000);
  endtask

  // one slice with a single core mixes every target and configuration reads into contended queues
  task automatic mixed_classes(int core);
    for (int other = 0; other < CORES; other++) begin
      if (other / 2 != core / 2) begin
        generate_traffic(other, 4'hf, 0, REGISTERS);
      end
    end
    generate_traffic(core, 4'hf, 0, REGISTERS);
    config_percent[core] = 20;
    wait_cycles(600);
    config_percent[core] = 0;
    drain(2000);
  endtask

  // lone commands of two slices meet at one queue, two cycles after a lone command of a third slice
  // the slot owner goes first, else the slice that follows the earlier writer in round-robin order,
  // and the other one follows in the next cycle. the slot phase is not known here, so the owner is
  // counted over the four phases, in which each slice owns the queue once
  task automatic queue_collisions();
    int pairs [6][2];
    int collisions;
    int faults;
    pairs = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
    collisions = 0;
    faults = 0;
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      foreach (pairs[pair]) begin
        int low;
        int high;
        int earlier_slice;
        int earlier_core;
        int round_robin_first;
        int high_first;
        int expected_high_first;
        low = pairs[pair][0];
        high = pairs[pair][1];

        // the earlier writer is never the slot owner of its own cycle when neither of the pair owns the queue
        earlier_slice = low;
        for (int slice = 3; slice >= 0; slice--) begin
          bit owner_clash;
          owner_clash = 1'b0;
          for (int other = 0; other < 4; other++) begin
            if (other != low && other != high && slice == (other + 2) % 4) begin
              owner_clash = 1'b1;
            end
          end
          if (slice != low && slice != high && !owner_clash) begin
            earlier_slice = slice;
          end
        end
        earlier_core = (earlier_slice == low) ? 2 * low + 1 : 2 * earlier_slice;
        round_robin_first = -1;
        for (int step = 1; step <= 4; step++) begin
          if (round_robin_first < 0 && ((earlier_slice + step) % 4 == low || (earlier_slice + step) % 4 == high)) begin
            round_robin_first = (earlier_slice + step) % 4;
          end
        end
        expected_high_first = (round_robin_first == high) ? 3 : 1;

        high_first = 0;
        for (int phase = 0; phase < 4; phase++) begin
          int label_earlier;
          int label_low;
          int label_high;
          longint start;
          command_record earlier;
          command_record first;
          command_record second;
          start = cycle + 4;
          while (start % 4 != phase) begin
            start++;
          end
          label_earlier = push(earlier_core, make_command(accelerator, random.below(THREADS), random.below(REGISTERS),
                                                          1'b0, 0), start - 2);
          label_low = push(2 * low, make_command(accelerator, random.below(THREADS), random.below(REGISTERS), 1'b0, 0),
                           start);
          label_high = push(2 * high, make_command(accelerator, random.below(THREADS), random.below(REGISTERS), 1'b0,
                                                   0), start);
          wait_done(label_earlier, 200, "lone command before a collision");
          wait_done(label_low, 200, "colliding command");
          wait_done(label_high, 200, "colliding command");
          wait_cycles(4);
          earlier = record_of(label_earlier);
          first = record_of(label_low);
          second = record_of(label_high);
          if (earlier == null || first == null || second == null || !earlier.issued || !first.issued || !second.issued) begin
            continue;
          end
          if (first.transfer_cycle != start || second.transfer_cycle != start || earlier.transfer_cycle != start - 2) begin
            fail($sformatf("collision precondition: lone commands not taken at once (transfers %0d, %0d and %0d, expected %0d)",
                           earlier.transfer_cycle, first.transfer_cycle, second.transfer_cycle, start));
            continue;
          end
          collisions++;
          if (second.port_cycle < first.port_cycle) begin
            high_first++;
            first = record_of(label_high);
            second = record_of(label_low);
          end
          if (second.port_cycle != first.port_cycle + 1 || first.port_cycle < earlier.port_cycle + 2) begin
            faults++;
            fail($sformatf("queue %0d: slices %0d and %0d met after slice %0d, ports in cycles %0d and %0d after %0d, expected one behind the other",
                           accelerator, low, high, earlier_slice, first.port_cycle, second.port_cycle,
                           earlier.port_cycle));
          end
        end
        if (high_first != expected_high_first) begin
          faults++;
          fail($sformatf("queue %0d: slice %0d went before slice %0d in %0d of 4 slot phases after slice %0d wrote, expected %0d",
                         accelerator, high, low, high_first, earlier_slice, expected_high_first));
        end
      end
    end
    $display("queue collisions: %0d pairs of lone commands met, %0d faults", collisions, faults);
  endtask

  // lone configuration reads of two slices meet at the configuration path, two cycles after one of a
  // third slice. the path has no slot owner, so the slice that follows the earlier one in round-robin
  // order must be answered first
  task automatic configuration_collisions();
    int pairs [6][2];
    int faults;
    pairs = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
    faults = 0;
    foreach (pairs[pair]) begin
      for (int earlier_slice = 0; earlier_slice < 4; earlier_slice++) begin
        int low;
        int high;
        int expected_first;
        int labels [3];
        int slices [3];
        longint start;
        command_record records [3];
        low = pairs[pair][0];
        high = pairs[pair][1];
        if (earlier_slice == low || earlier_slice == high) begin
          continue;
        end
        expected_first = -1;
        for (int step = 1; step <= 4; step++) begin
          if (expected_first < 0 && ((earlier_slice + step) % 4 == low || (earlier_slice + step) % 4 == high)) begin
            expected_first = (earlier_slice + step) % 4;
          end
        end
        slices = '{earlier_slice, low, high};
        start = cycle + 4;
        for (int index = 0; index < 3; index++) begin
          labels[index] = push(2 * slices[index] + index % 2,
                               config_command(random.below(THREADS), random.below(REGISTERS), 1'b0, ADDRESS_ID, '0),
                               (index == 0) ? start - 2 : start);
        end
        for (int index = 0; index < 3; index++) begin
          wait_done(labels[index], 200, "colliding configuration read");
          records[index] = record_of(labels[index]);
        end
        wait_cycles(4);
        if (records[0] == null || records[1] == null || records[2] == null || !records[0].written_back
            || !records[1].written_back || !records[2].written_back) begin
          continue;
        end
        if (records[1].transfer_cycle != start || records[2].transfer_cycle != start
            || records[0].transfer_cycle != start - 2) begin
          fail($sformatf("configuration collision precondition: reads not taken at once (transfers %0d, %0d and %0d)",
                         records[0].transfer_cycle, records[1].transfer_cycle, records[2].transfer_cycle));
          continue;
        end
        if (records[0].writeback_cycle >= records[1].writeback_cycle
            || records[0].writeback_cycle >= records[2].writeback_cycle
            || (records[1].writeback_cycle < records[2].writeback_cycle) != (expected_first == low)) begin
          faults++;
          fail($sformatf("configuration reads of slices %0d and %0d after slice %0d answered in cycles %0d and %0d after %0d, expected slice %0d first",
                         low, high, earlier_slice, records[1].writeback_cycle, records[2].writeback_cycle,
                         records[0].writeback_cycle, expected_first));
        end
      end
    end
    $display("configuration collisions: %0d faults", faults);
  endtask

  // every core mixes configuration reads into full traffic, and the configuration path takes one
  // command in every other cycle, so the slices' input buffers in the queue partition fill to the
  // last entry with commands of every class
  task automatic configuration_flood();
    for (int core = 0; core < CORES; core++) begin
      generate_traffic(core, 4'hf, 0, REGISTERS);
      config_percent[core] = 30;
    end
    wait_cycles(600);
    for (int core = 0; core < CORES; core++) begin
      config_percent[core] = 0;
    end
    drain(3000);
  endtask

  task automatic slice_arbitration();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end
    queue_collisions();
    configuration_collisions();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      slice_shares(accelerator, (accelerator + 1) % 4, (accelerator + 2) % 4);
      slice_shares(accelerator, (accelerator + 3) % 4, accelerator);
    end
    for (int slice = 0; slice < 4; slice++) begin
      mixed_classes(2 * slice + 1);
    end
    configuration_flood();
  endtask

  // slot phase of the queue partition
  // the partitions take the top's slot count through their pin flops, so the slot T of cycle c
  // after the release is 0 in cycles 4 and 5 and (c - 5) mod 4 from cycle 5 on
  localparam int PARTITION_ARRIVAL = 7;

  function automatic int slot_of(longint when);
    longint since;
    since = when - release_at;
    if (since < 5) begin
      return 0;
    end
    return int'((since - 5) % 4);
  endfunction

  function automatic int partition_slot(longint when);
    return (slot_of(when) + 1) % 4;
  endfunction

  // lone commands transferred in one cycle t meet at queue M in cycle c = t + 7. the slot holder,
  // slice (M - T - 1) mod 4, must show in cycle c + 2 and every other one after it. rivals names
  // the contenders from the holder on, bit k for slice holder + k
  int slot_contests;
  int slot_faults;

  task automatic slot_contest(int accelerator, int phase, logic [3:0] rivals);
    int labels [4];
    int holder;
    int first_slice;
    longint start;
    longint meet;
    longint first_port;
    command_record records [4];
    bit complete;

    start = cycle + 4;
    while (slot_of(start + PARTITION_ARRIVAL) != phase) begin
      start++;
    end
    meet = start + PARTITION_ARRIVAL;
    holder = (accelerator - slot_of(meet) - 1 + 8) % 4;
    for (int slice = 0; slice < 4; slice++) begin
      labels[slice] = -1;
      if (rivals[(slice - holder + 4) % 4]) begin
        labels[slice] = push(2 * slice + (slice + phase) % 2, make_command(accelerator, random.below(THREADS),
                                                                          random.below(REGISTERS), 1'b0, 0), start);
      end
    end
    complete = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      records[slice] = null;
      if (labels[slice] >= 0) begin
        wait_done(labels[slice], 200, "contending command");
        records[slice] = record_of(labels[slice]);
        if (records[slice] == null || !records[slice].issued) begin
          complete = 1'b0;
        end else if (records[slice].transfer_cycle != start) begin
          fail($sformatf("slot phase precondition: slice %0d presented for cycle %0d, transferred in %0d", slice,
                         start, records[slice].transfer_cycle));
          complete = 1'b0;
        end
      end
    end
    wait_cycles(4);
    if (!complete) begin
      return;
    end

    slot_contests++;
    first_slice = holder;
    first_port = records[holder].port_cycle;
    for (int slice = 0; slice < 4; slice++) begin
      if (records[slice] != null && records[slice].port_cycle < first_port) begin
        first_slice = slice;
        first_port = records[slice].port_cycle;
      end
    end
    if (first_slice != holder || records[holder].port_cycle != meet + 2) begin
      slot_faults++;
      fail($sformatf("queue %0d, slices met in cycle %0d after the release with slot T %0d: slice %0d shown first in cycle %0d, expected slice %0d in cycle %0d",
                     accelerator, meet - release_at, slot_of(meet), first_slice, first_port - release_at, holder,
                     meet + 2 - release_at));
      return;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (slice != holder && records[slice] != null && records[slice].port_cycle == first_port) begin
        slot_faults++;
        fail($sformatf("queue %0d: slices %0d and %0d shown in the same cycle", accelerator, holder, slice));
      end
    end
  endtask

  // every queue, slot phase and holder, with all four slices and with the holder beside the slice
  // on either side of it. the second round follows a reset that ends two cycles later in the
  // bench's count of four, so the expected slot follows the release and not the bench
  task automatic test_slot_phase();
    logic [3:0] rivals [3];
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end
    rivals = '{4'b1111, 4'b0011, 4'b1001};
    slot_contests = 0;
    slot_faults = 0;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        drain(400);
        while ((cycle - release_at) % 4 != 1) begin
          wait_cycles(1);
        end
        reset_request = 1'b1;
        wait_cycles(5);
        reset_request = 1'b0;
        wait_cycles(12);
      end
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        for (int phase = 0; phase < 4; phase++) begin
          foreach (rivals[set]) begin
            slot_contest(accelerator, phase, rivals[set]);
          end
        end
      end
    end
    $display("slot phase: %0d contests at the queues, %0d faults", slot_contests, slot_faults);
    if (slot_contests < 90) begin
      fail($sformatf("slot phase precondition: only %0d of 96 contests completed", slot_contests));
    end
    drain(400);
  endtask

  // input buffer order
  // slices 1 to 3 park four configuration reads each in their input buffers, which keeps the
  // configuration path busy for about 24 cycles, and then send one lone command in every cycle,
  // each for the queue whose slot the slice holds when it arrives. each such command is its queue's
  // slot holder and is written in the cycle it arrives, so every queue has a command from its slot
  // holder in every cycle except those in which slice 0 holds it
  int stream_labels [$];
  longint stream_arrival [$];
  int stream_queue [$];

  task automatic hold_every_queue(longint first, longint last);
    stream_labels.delete();
    stream_arrival.delete();
    stream_queue.delete();
    for (int slice = 1; slice < 4; slice++) begin
      for (int index = 0; index < 4; index++) begin
        void'(push(2 * slice + 1, config_command(index, 40 + slice, 1'b0, ADDRESS_ID, '0), first + index));
      end
      for (longint start = first + 4; start <= last; start++) begin
        int index;
        int queue;
        index = int'(start - first - 4);
        queue = (slice + partition_slot(start + PARTITION_ARRIVAL)) % 4;
        stream_labels.push_back(push(2 * slice, make_command(queue, index % THREADS, 8 + index / THREADS, 1'b0, 0),
                                     start));
        stream_arrival.push_back(start + PARTITION_ARRIVAL);
        stream_queue.push_back(queue);
      end
    end
  endtask

  // a command of slice 0 written into its queue by cycle deadline shows at its port before every
  // stream command written into that queue after the deadline, since a queue keeps the order of
  // its writes
  function automatic int written_late(int label, longint deadline, string what);
    command_record record;
    int queue;
    int later;
    int late;
    record = record_of(label);
    if (record == null || !record.issued) begin
      fail($sformatf("config order: %s never shown", what));
      return 1;
    end
    queue = int'(record.command.target);
    later = 0;
    late = 0;
    foreach (stream_labels[index]) begin
      command_record other;
      if (stream_queue[index] != queue || stream_arrival[index] <= deadline) begin
        continue;
      end
      other = record_of(stream_labels[index]);
      later++;
      if (other != null && other.issued && other.port_cycle < record.port_cycle) begin
        if (late == 0) begin
          fail($sformatf("config order: %s for queue %0d, due by cycle %0d after the release, shown in cycle %0d after a command of slice %0d written in cycle %0d",
                         what, queue, deadline - release_at, record.port_cycle - release_at, other.core / 2,
                         stream_arrival[index] - release_at));
        end
        late++;
      end
    end
    if (later < 2) begin
      fail($sformatf("config order precondition: %0d commands for queue %0d written after the deadline of %s", later,
                     queue, what));
    end
    return late;
  endfunction

  // slice 0 sends A for queue 1, then configuration reads, one in every other cycle, and B for
  // queue 2 in the cycle after the first read. A arrives at the queue partition in cycle a. By the
  // input buffer's rule a configuration command holds back the slot's class only while it is the
  // oldest stored command, so A leaves at the first cycle from a on in which slice 0 holds queue
  // 1's slot, at most a + 3. B waits behind the first read C, which is the oldest stored command
  // from cycle n, the cycle after A leaves or after C is stored, and is written by cycle n + 12
  task automatic order_episode(int phase, int reads, bit with_b);
    int label_a;
    int label_b;
    int labels_c [$];
    longint first;
    longint start;
    longint arrival;
    longint deadline_a;
    longint deadline_b;
    longint oldest_c;
    command_record record_a;
    command_record record_b;

    first = cycle + 4;
    start = first + 7;
    while (partition_slot(start + PARTITION_ARRIVAL) != phase) begin
      start++;
    end
    arrival = start + PARTITION_ARRIVAL;
    hold_every_queue(first, start + 24 + 2 * reads);

    label_a = push(0, make_command(1, 0, 30, 1'b0, 0), start);
    for (int index = 0; index < reads; index++) begin
      labels_c.push_back(push(0, config_command(2 + index % 6, 31 + index / 6, 1'b0, ADDRESS_ID, '0),
                              start + 1 + 2 * index));
    end
    label_b = -1;
    if (with_b) begin
      label_b = push(0, make_command(2, 1, 30, 1'b0, 0), start + 2);
    end

    deadline_a = arrival;
    while (partition_slot(deadline_a) != 1) begin
      deadline_a++;
    end
    oldest_c = (deadline_a + 1 > arrival + 2) ? deadline_a + 1 : arrival + 2;
    deadline_b = oldest_c + 12;

    wait_done(label_a, 600, "A");
    foreach (labels_c[index]) begin
      wait_done(labels_c[index], 600, "configuration read behind A");
    end
    if (with_b) begin
      wait_done(label_b, 600, "B");
    end
    foreach (stream_labels[index]) begin
      wait_done(stream_labels[index], 600, "command for the slot's queue");
    end
    wait_cycles(4);

    foreach (stream_labels[index]) begin
      command_record record;
      record = record_of(stream_labels[index]);
      if (record != null && record.transfer_cycle != stream_arrival[index] - PARTITION_ARRIVAL) begin
        fail($sformatf("config order precondition: slot command of core %0d presented for cycle %0d, transferred in %0d",
                       record.core, stream_arrival[index] - PARTITION_ARRIVAL, record.transfer_cycle));
        break;
      end
    end
    record_a = record_of(label_a);
    if (record_a == null || record_a.transfer_cycle != start) begin
      fail("config order precondition: A not transferred in its cycle");
      return;
    end
    foreach (labels_c[index]) begin
      command_record record;
      record = record_of(labels_c[index]);
      if (record == null || record.transfer_cycle != start + 1 + 2 * index) begin
        fail($sformatf("config order precondition: configuration read %0d not transferred in its cycle", index));
        return;
      end
    end

    void'(written_late(label_a, deadline_a, $sformatf("A behind %0d younger configuration reads", reads)));
    $display("config order: %0d reads behind A, A on the partition's pin flop in cycle %0d with slot U %0d, due by %0d, shown in %0d",
             reads, arrival - release_at, phase, deadline_a - release_at, record_a.port_cycle - release_at);
    if (with_b) begin
      record_b = record_of(label_b);
      if (record_b == null || record_b.transfer_cycle != start + 2) begin
        fail("config order precondition: B not transferred in its cycle");
        return;
      end
      void'(written_late(label_b, deadline_b, "B behind the older configuration read C"));
      $display("config order: B on the pin flop in cycle %0d, due by %0d, shown in %0d", arrival + 2 - release_at,
               deadline_b - release_at, record_b.port_cycle - release_at);
    end
  endtask

  task automatic test_config_order();
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end
    for (int phase = 0; phase < 4; phase++) begin
      order_episode(phase, 1, 1'b1);
      drain(600);
    end
    for (int phase = 0; phase < 4; phase++) begin
      order_episode(phase, 8, 1'b0);
      drain(600);
    end
  endtask

  // input buffer drains
  // the other slices park configuration reads, which keep the configuration path busy, and hold
  // queue K with a command from its slot holder in every cycle around the arrival of slice S's
  // first command for it. slice S sends configuration reads and then commands for queue K in
  // consecutive cycles, all from core 2S. while a read is its oldest stored command nothing else
  // stored leaves, so the commands take the free entries in order of arrival. once the reads have
  // gone, the commands leave one per cycle as the oldest eligible, and a command sent later can
  // arrive while they drain. queues keep the order of their writes, so the bench's order check at
  // the port sees any command of the class that leaves ahead of an older one, and the commands
  // must show in consecutive cycles
  int drained_in_a_row;

  task automatic drain_episode(int slice, int queue, int reads, int count, int phase, int late);
    int labels [$];
    int index;
    longint first_port;
    bit in_a_row;
    longint first;
    longint start;
    longint hold_last;

    first = cycle + 4;
    for (int other = 0; other < 4; other++) begin
      if (other != slice) begin
        for (int read = 0; read < 6; read++) begin
          void'(push(2 * other + 1, config_command(read, 40 + other, 1'b0, ADDRESS_ID, '0), first + read));
        end
      end
    end

    // the first command for queue K must not arrive in a cycle in which slice S holds its slot
    start = first + 4 + phase;
    while ((slice + partition_slot(start + reads + PARTITION_ARRIVAL)) % 4 == queue) begin
      start++;
    end
    hold_last = start + reads + 2;
    index = 0;
    for (longint when = first + 2; when <= hold_last; when++) begin
      for (int other = 0; other < 4; other++) begin
        if (other != slice && (other + partition_slot(when + PARTITION_ARRIVAL)) % 4 == queue) begin
          void'(push(2 * other, make_command(queue, index % THREADS, 8 + index / THREADS, 1'b0, 0), when));
          index++;
        end
      end
    end

    for (int read = 0; read < reads; read++) begin
      labels.push_back(push(2 * slice, config_command(6 + read % 2, 50 + read / 2, 1'b0, ADDRESS_ID, '0), start + read));
    end
    for (int command = 0; command < count; command++) begin
      labels.push_back(push(2 * slice, make_command(queue, command % 6, 30 + command / 6, 1'b0, 0),
                            start + reads + command));
    end
    if (late >= 0) begin
      labels.push_back(push(2 * slice, make_command((queue + 1) % 4, 5, 40, 1'b0, 0), start + reads + late));
    end
    foreach (labels[label]) begin
      wait_done(labels[label], 600, $sformatf("command %0d of slice %0d behind configuration reads", label, slice));
    end

    // the commands behind the reads show in consecutive cycles when they were stored and drained
    in_a_row = 1'b1;
    first_port = -1;
    for (int command = 0; command < count; command++) begin
      command_record record;
      record = record_of(labels[reads + command]);
      if (record == null || !record.issued) begin
        in_a_row = 1'b0;
      end else if (command == 0) begin
        first_port = record.port_cycle;
      end else if (record.port_cycle != first_port + command) begin
        in_a_row = 1'b0;
      end
    end
    if (in_a_row) begin
      drained_in_a_row++;
    end else if (late >= 0) begin
      fail($sformatf("slice %0d's %0d commands for queue %0d not shown in consecutive cycles while a command for queue %0d left beside them",
                     slice, count, queue, (queue + 1) % 4));
    end else begin
      fail($sformatf("slice %0d's %0d commands for queue %0d not shown in consecutive cycles", slice, count, queue));
    end
    $display("buffer drain: slice %0d, %0d commands for queue %0d sent from cycle %0d after the release%s, shown from cycle %0d%s",
             slice, count, queue, start + reads - release_at,
             (late >= 0) ? $sformatf(" and one for queue %0d in cycle %0d", (queue + 1) % 4, start + reads + late - release_at) : "",
             first_port - release_at, in_a_row ? " in consecutive cycles" : "");
  endtask

  task automatic test_buffer_drain();
    cycle_limit = 20000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end

    // eight commands behind two reads, drained past entries 7 and 8
    drained_in_a_row = 0;
    for (int slice = 0; slice < 2; slice++) begin
      for (int phase = 0; phase < 8; phase++) begin
        drain_episode(slice, 3, 2, 8, phase, -1);
        drain(600);
      end
    end

    // four commands, the last of them in entry 5 when the reads are still stored at its arrival,
    // and one for the next queue, which finds its class empty and leaves from the pin flop in one
    // of the cycles of the drain. the four must still leave in consecutive cycles
    for (int phase = 0; phase < 8; phase++) begin
      for (int late = 8; late < 22; late++) begin
        drain_episode(1, 2, 2 + phase % 2, 4, phase, late);
        drain(600);
      end
    end
    $display("buffer drain: commands drained in consecutive cycles in %0d of 128 episodes", drained_in_a_row);
  endtask

  // input buffer refill
  // slice 1 fills entries 0 to 8 of its input buffer with configuration reads while the other
  // slices keep the configuration path busy, so that one of its reads leaves in every eighth
  // cycle. three more reads take entries 1 to 3 once the reads there have left, X for queue K
  // takes entry 9, and the read C takes entry 4 once the read there has left. when the last read
  // ahead of X leaves, X is the oldest stored command and C in entry 4 the next. the other slot
  // holders of queue K write a command into it in each of their slots, so X must be written at
  // the first slot of its own from the second cycle after that read left
  int refill_labels [$];
  longint refill_arrival [$];
  int refill_checked;

  task automatic refill_episode(int queue, int phase);
    int label_lone;
    int labels_ahead [$];
    longint arrival_ahead [$];
    int label_x;
    int label_c;
    longint start;
    longint last_left;
    longint deadline;
    int reply_delay;
    int later;
    int late;
    command_record record_x;
    command_record record_lone;

    start = cycle + 12;
    while (partition_slot(start) != phase) begin
      start++;
    end

    // other slices: reads from cycle start + 1, and the slot holders' commands for queue K
    refill_labels.delete();
    refill_arrival.delete();
    for (int other = 0; other < 4; other++) begin
      int index;
      if (other == 1) begin
        continue;
      end
      for (int read = 0; read < 16; read++) begin
        longint arrival;
        arrival = (read < 3) ? start + 1 + read : start + 8 * (read - 2);
        void'(push(2 * other + 1, config_command(read % THREADS, 40 + read / THREADS, 1'b0, ADDRESS_ID, '0),
                   arrival - PARTITION_ARRIVAL));
      end
      index = 0;
      for (longint arrival = start + 28; arrival <= start + 124; arrival++) begin
        if ((other + partition_slot(arrival)) % 4 == queue) begin
          refill_labels.push_back(push(2 * other, make_command(queue, index % THREADS, 8 + index / THREADS, 1'b0, 0),
                                       arrival - PARTITION_ARRIVAL));
          refill_arrival.push_back(arrival);
          index++;
        end
      end
    end

    // slice 1: a lone read, ten reads, three reads, X and C
    // the lone read finds the configuration path idle and leaves from the pin flop in the cycle
    // it arrives, so its reply gives the block's fixed delay, and the other slices' reads then
    // take the path in turn until slice 1's next read leaves in cycle start + 8
    label_lone = push(3, config_command(0, 19, 1'b0, ADDRESS_ID, '0), start - PARTITION_ARRIVAL);
    for (int read = 0; read < 10; read++) begin
      labels_ahead.push_back(push(3, config_command((read + 1) % THREADS, 20 + (read + 1) / THREADS, 1'b0, ADDRESS_ID,
                                                    '0), start + 1 + read - PARTITION_ARRIVAL));
      arrival_ahead.push_back(start + 1 + read);
    end
    for (int read = 0; read < 3; read++) begin
      labels_ahead.push_back(push(3, config_command(read + 2, 24, 1'b0, ADDRESS_ID, '0),
                                  start + 33 + read - PARTITION_ARRIVAL));
      arrival_ahead.push_back(start + 33 + read);
    end
    label_x = push(2, make_command(queue, 0, 30, 1'b0, 0), start + 37 - PARTITION_ARRIVAL);
    label_c = push(2, config_command(0, 31, 1'b0, ADDRESS_ID, '0), start + 38 - PARTITION_ARRIVAL);

    wait_done(label_lone, 600, "lone configuration read");
    foreach (labels_ahead[index]) begin
      wait_done(labels_ahead[index], 600, "configuration read ahead of X");
    end
    wait_done(label_x, 600, "X");
    wait_done(label_c, 600, "C");
    foreach (refill_labels[index]) begin
      wait_done(refill_labels[index], 600, "command for queue K");
    end
    wait_cycles(4);

    // preconditions
    record_lone = record_of(label_lone);
    if (record_lone == null || record_lone.transfer_cycle != start - PARTITION_ARRIVAL) begin
      fail("buffer refill precondition: lone read not transferred in its cycle");
      return;
    end
    foreach (labels_ahead[index]) begin
      command_record record;
      record = record_of(labels_ahead[index]);
      if (record == null || record.transfer_cycle != arrival_ahead[index] - PARTITION_ARRIVAL) begin
        fail($sformatf("buffer refill precondition: read %0d ahead of X not transferred in its cycle", index));
        return;
      end
    end
    record_x = record_of(label_x);
    if (record_x == null || record_x.transfer_cycle != start + 37 - PARTITION_ARRIVAL) begin
      fail("buffer refill precondition: X not transferred in its cycle");
      return;
    end
    foreach (refill_labels[index]) begin
      command_record record;
      record = record_of(refill_labels[index]);
      if (record != null && record.transfer_cycle != refill_arrival[index] - PARTITION_ARRIVAL) begin
        fail($sformatf("buffer refill precondition: command of core %0d for queue %0d presented for cycle %0d, transferred in %0d",
                       record.core, queue, refill_arrival[index] - PARTITION_ARRIVAL, record.transfer_cycle));
        return;
      end
    end

    // X is written by the deadline and so shows before every command written into queue K after it
    reply_delay = int'(record_lone.writeback_cycle - start);
    last_left = record_of(labels_ahead[labels_ahead.size() - 1]).writeback_cycle - reply_delay;
    deadline = last_left + 2;
    while ((1 + partition_slot(deadline)) % 4 != queue) begin
      deadline++;
    end
    later = 0;
    late = 0;
    foreach (refill_labels[index]) begin
      command_record other;
      if (refill_arrival[index] <= deadline) begin
        continue;
      end
      other = record_of(refill_labels[index]);
      later++;
      if (other != null && other.issued && other.port_cycle < record_x.port_cycle) begin
        if (late == 0) begin
          fail($sformatf("buffer refill: X for queue %0d, due by cycle %0d after the release, shown in cycle %0d after a command of slice %0d written in cycle %0d",
                         queue, deadline - release_at, record_x.port_cycle - release_at, other.core / 2,
                         refill_arrival[index] - release_at));
        end
        late++;
      end
    end
    if (later < 2) begin
      fail($sformatf("buffer refill precondition: %0d commands for queue %0d written after the deadline of X", later,
                     queue));
    end
    refill_checked++;
    $display("buffer refill: queue %0d, lone read in cycle %0d after the release with slot U %0d, last read ahead of X left in %0d, X due by %0d, shown in %0d",
             queue, start - release_at, phase, last_left - release_at, deadline - release_at,
             record_x.port_cycle - release_at);
  endtask

  // every queue at every slot phase, except where X arrives in its own slot and is written from
  // the pin flop
  task automatic test_buffer_refill();
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end
    refill_checked = 0;
    for (int queue = 0; queue < ACCELERATORS; queue++) begin
      for (int phase = 0; phase < 4; phase++) begin
        if ((1 + phase + 37) % 4 == queue) begin
          continue;
        end
        refill_episode(queue, phase);
        drain(600);
      end
    end
    $display("buffer refill: X checked in %0d of 12 episodes", refill_checked);
  endtask

  // queue claims
  // slice S stores P for queue K and, a cycle later, Q for queue J, where J is the queue that S holds
  // when P arrives in cycle a and K the one that it holds in cycle a + 3. the slot holders of K in
  // cycles a and a + 1 and the holder of J in cycle a + 1 write commands that arrive then, so P and
  // Q both lose and are stored. the holder of K in cycle a + 2 has a command for K in cycle a, so K
  // is claimed for cycle a + 2, while the holder of J then had nothing for J. S holds neither queue
  // in cycle a + 2, so Q is its oldest eligible stored command and is written then. the holder of J
  // in cycle a + 3 writes R into J in that cycle, and a queue keeps the order of its writes, so Q
  // must show at the port before R. offering P instead loses it to the holder of K and leaves Q for
  // the slot of S at J in cycle a + 4, after R.
  // with by_stored clear, the claiming command C is on the pin flop of the holder of K in cycle a.
  // with by_stored set, C arrives in cycle a - 1 together with P0 of S for K, which S writes as the
  // holder of K then, so C is stored and, with nothing for K on that pin flop in cycle a, claims K
  // as a stored command alone
  int claim_checked;

  task automatic claim_episode(int slice, int phase, bit by_stored);
    int label_p;
    int label_q;
    int label_r;
    int labels [$];
    longint planned [$];
    longint start;
    longint arrival;
    int queue_k;
    int queue_j;
    command_record record_q;
    command_record record_r;
    string claim_kind;

    if (by_stored) begin
      claim_kind = "stored";
    end else begin
      claim_kind = "pin";
    end
    start = cycle + 4;
    while (partition_slot(start + PARTITION_ARRIVAL) != phase) begin
      start++;
    end
    arrival = start + PARTITION_ARRIVAL;
    queue_k = (slice + phase + 3) % 4;
    queue_j = (slice + phase) % 4;

    // the holders of K in cycles a, a + 1 and a + 2 are slices S + 3, S + 2 and S + 1, and those
    // of J in cycles a + 1, a + 2 and a + 3 are slices S + 3, S + 2 and S + 1
    label_p = push(2 * slice, make_command(queue_k, 0, 30, 1'b0, 0), start);
    label_q = push(2 * slice, make_command(queue_j, 1, 30, 1'b0, 0), start + 1);
    labels.push_back(label_p);
    planned.push_back(start);
    labels.push_back(label_q);
    planned.push_back(start + 1);
    labels.push_back(push(2 * ((slice + 3) % 4), make_command(queue_k, 2, 30, 1'b0, 0), start));
    planned.push_back(start);
    labels.push_back(push(2 * ((slice + 3) % 4), make_command(queue_j, 3, 30, 1'b0, 0), start + 1));
    planned.push_back(start + 1);
    labels.push_back(push(2 * ((slice + 2) % 4), make_command(queue_k, 4, 30, 1'b0, 0), start + 1));
    planned.push_back(start + 1);
    if (by_stored) begin
      labels.push_back(push(2 * ((slice + 1) % 4), make_command(queue_k, 5, 30, 1'b0, 0), start - 1));
      planned.push_back(start - 1);
      labels.push_back(push(2 * slice, make_command(queue_k, 7, 30, 1'b0, 0), start - 1));
      planned.push_back(start - 1);
    end else begin
      labels.push_back(push(2 * ((slice + 1) % 4), make_command(queue_k, 5, 30, 1'b0, 0), start));
      planned.push_back(start);
    end
    label_r = push(2 * ((slice + 1) % 4), make_command(queue_j, 6, 30, 1'b0, 0), start + 3);
    labels.push_back(label_r);
    planned.push_back(start + 3);

    foreach (labels[index]) begin
      wait_done(labels[index], 300, "command of the claim episode");
    end
    wait_cycles(4);

    foreach (labels[index]) begin
      command_record record;
      record = record_of(labels[index]);
      if (record == null || !record.issued || record.transfer_cycle != planned[index]) begin
        fail($sformatf("queue claim precondition: command %0d of the %s episode of slice %0d not transferred in cycle %0d",
                       index, claim_kind, slice, planned[index] - release_at));
        return;
      end
    end

    record_q = record_of(label_q);
    record_r = record_of(label_r);
    if (record_r.port_cycle < record_q.port_cycle) begin
      fail($sformatf("queue claim: slice %0d's Q for queue %0d, due in cycle %0d after the release while queue %0d was claimed by a %s command, shown in cycle %0d after R of slice %0d written in cycle %0d",
                     slice, queue_j, arrival + 2 - release_at, queue_k, claim_kind,
                     record_q.port_cycle - release_at, (slice + 1) % 4, arrival + 3 - release_at));
    end
    claim_checked++;
    $display("queue claim: slice %0d, claim by a %s command, P for queue %0d and Q for queue %0d on the pin flop from cycle %0d after the release with slot U %0d, Q shown in %0d, R in %0d",
             slice, claim_kind, queue_k, queue_j, arrival - release_at, phase,
             record_q.port_cycle - release_at, record_r.port_cycle - release_at);
  endtask

  // every slice at every slot phase, with the claim made by a pin command and by a stored one
  task automatic test_queue_claim();
    cycle_limit = 8000;
    start_run();
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      set_latency(accelerator, 2, 2);
    end
    claim_checked = 0;
    for (int by_stored = 0; by_stored < 2; by_stored++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int phase = 0; phase < 4; phase++) begin
          claim_episode(slice, phase, by_stored[0]);
          drain(600);
        end
      end
    end
    $display("queue claim: Q checked in %0d of 32 episodes", claim_checked);
    if (claim_checked < 32) begin
      fail($sformatf("queue claim precondition: only %0d of 32 episodes completed", claim_checked));
    end
  endtask

  function automatic void check_test_end();
    int stale;
    if (model.outstanding > 0) begin
      fail($sformatf("%0d commands never written back", model.outstanding));
    end
    stale = 0;
    foreach (model.records[index]) begin
      if (model.records[index].command.source_valid
          && model.records[index].command.operand_a != model.records[index].operand_a) begin
        stale++;
      end
    end
    $display("test %s seed %0d: %0d commands checked in %0d cycles, %0d of them sent with a stale operand A",
             test_name, seed, model.records.size(), cycle, stale);
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "alarm": test_alarm();
      "hazards": test_hazards();
      "config": test_config();
      "four_cores": test_four_cores();
      "one_acc_per_slice": test_one_acc_per_slice();
      "ready_drop": test_ready_drop();
      "full": test_full();
      "reset": test_reset();
      "temperature": test_temperature();
      "queue_order": test_queue_order();
      "pass_counter": test_pass_counter();
      "oldest_select": test_oldest_select();
      "config_order": test_config_order();
      "slot_phase": test_slot_phase();
      "buffer_drain": test_buffer_drain();
      "buffer_refill": test_buffer_refill();
      "queue_claim": test_queue_claim();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_test_end();
  endtask

  // each run ends after its last test, with the workload's figures from its worst seed
  initial begin
    errors = 0;
    finished = 1'b0;
    running = 1'b0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%s", seed_text)) begin
      seed_text = "1";
    end
    begin
      int mark;
      mark = 0;
      for (int index = 0; index <= test_list.len(); index++) begin
        if (index == test_list.len() || test_list[index] == ",") begin
          test_names.push_back(test_list.substr(mark, index - 1));
          mark = index + 1;
        end
      end
      first_seed = seed_text.atoi();
      last_seed = first_seed;
      for (int index = 0; index + 1 < seed_text.len(); index++) begin
        if (seed_text[index] == "." && seed_text[index + 1] == ".") begin
          last_seed = seed_text.substr(index + 2, seed_text.len() - 1).atoi();
        end
      end
    end
    foreach (test_names[index]) begin
      for (int run_seed = first_seed; run_seed <= last_seed; run_seed++) begin
        test_name = test_names[index];
        seed = run_seed;
        initialize();
        $display("test %s seed %0d", test_name, seed);
        run_test();
      end
    end
    finish_run();
  end

endmodule
