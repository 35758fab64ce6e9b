package adu_model_pkg;

  localparam int CORES = 8;
  localparam int THREADS = 8;
  localparam int REGISTERS = 64;
  localparam int ACCELERATORS = 4;
  localparam int RESULT_CREDITS = 8;

  localparam logic [63:0] ID_VALUE = 64'h0000_0001_4144_5501;
  localparam logic [4:0] OPCODE_WRITE = 5'd1;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_TEMPERATURE = 8'h03;
  localparam logic [7:0] ADDRESS_ALARM_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;

  // core command, bit for bit as on the port
  typedef struct packed {
    logic [2:0]  target;
    logic [2:0]  thread;
    logic [5:0]  rd;
    logic        source_valid;
    logic [5:0]  rs;
    logic [4:0]  opcode;
    logic [39:0] operand_b;
    logic [63:0] operand_a;
  } command_t;

  // accelerator command, bit for bit as on the port
  typedef struct packed {
    logic [1:0]  slice;
    logic        channel;
    logic [2:0]  thread;
    logic [5:0]  rd;
    logic [3:0]  zero;
    logic [2:0]  target;
    logic [4:0]  opcode;
    logic [39:0] operand_b;
    logic [63:0] operand_a;
  } issued_t;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] initial_value(int core, int thread, int register);
    return mix64(64'(core * 4096 + thread * 64 + register) ^ 64'h5a5a_0f0f_3c3c_c3c3);
  endfunction

  // the function every accelerator model computes, one to one in operand A
  function automatic logic [63:0] accelerator_result(int accelerator, logic [4:0] opcode,
                                                     logic [63:0] operand_a, logic [39:0] operand_b);
    logic [63:0] rotated;
    logic [63:0] mixed;
    rotated = (operand_a << opcode) | (operand_a >> (7'd64 - 7'(opcode)));
    mixed = rotated + ({24'd0, operand_b} * 64'h9e37_79b9_7f4a_7c15);
    mixed = mixed ^ (64'(accelerator + 1) * 64'hc2b2_ae3d_27d4_eb4f);
    return mixed;
  endfunction

  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function logic [63:0] next64();
      state = state + 64'h9e37_79b9_7f4a_7c15;
      return mix64(state);
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class command_record;
    int id;
    int label;
    int core;
    command_t command;
    int producer;
    logic [63:0] operand_a;
    bit operand_a_known;
    logic [63:0] result;
    logic [63:0] result_mask;
    bit config_effect;
    bit transferred;
    bit issued;
    bit returned;
    bit written_back;
    bit dropped;
    logic [63:0] writeback_data;
    longint present_cycle;
    longint transfer_cycle;
    longint port_cycle;
    longint result_cycle;
    longint writeback_cycle;
    longint credit_cycle;

    function new();
      id = -1;
      label = -1;
      core = -1;
      command = '0;
      producer = -1;
      operand_a = '0;
      operand_a_known = 1'b0;
      result = '0;
      result_mask = '0;
      config_effect = 1'b0;
      transferred = 1'b0;
      issued = 1'b0;
      returned = 1'b0;
      written_back = 1'b0;
      dropped = 1'b0;
      writeback_data = '0;
      present_cycle = -1;
      transfer_cycle = -1;
      port_cycle = -1;
      result_cycle = -1;
      writeback_cycle = -1;
      credit_cycle = -1;
    endfunction

    function bit is_accelerator();
      return command.target < 3'd4;
    endfunction

    function bit result_known();
      return result_mask == '1;
    endfunction
  endclass

  class reference_model;
    command_record records[$];
    int producer [CORES][THREADS][REGISTERS];
    logic [63:0] base_value [CORES][THREADS][REGISTERS];
    int waiting [CORES][THREADS][REGISTERS][$];
    int outstanding;

    // configuration registers as the block should hold them
    logic [63:0] control;
    bit control_known;
    logic [63:0] scratch;
    bit scratch_known;
    bit sticky_alarm;
    bit sticky_alarm_known;
    bit sticky_error;
    bit sticky_error_known;
    logic [31:0] alarm_count;
    bit alarm_count_known;
    bit alarm_live;
    bit alarm_settled;
    int alarm_rises;
    logic [9:0] temperature;
    bit temperature_known;
    int config_in_flight;
    bit sticky_alarm_set_by_level;

    function new();
      for (int core = 0; core < CORES; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          for (int register = 0; register < REGISTERS; register++) begin
            producer[core][thread][register] = -1;
            base_value[core][thread][register] = initial_value(core, thread, register);
          end
        end
      end
      outstanding = 0;
      alarm_live = 1'b0;
      alarm_settled = 1'b1;
      alarm_rises = 0;
      temperature = '0;
      temperature_known = 1'b0;
      // the sticky alarm is set in every cycle that the registered alarm is high, so it survives a clear
      sticky_alarm_set_by_level = 1'b1;
      reset_registers();
    endfunction

    function void reset_registers();
      control = 64'd1;
      control_known = 1'b1;
      scratch = '0;
      scratch_known = 1'b1;
      sticky_alarm = 1'b0;
      sticky_alarm_known = alarm_settled && !alarm_live;
      sticky_error = 1'b0;
      sticky_error_known = 1'b1;
      alarm_count = '0;
      alarm_count_known = alarm_settled && !alarm_live;
      alarm_rises = 0;
      config_in_flight = 0;
    endfunction

    // commands in flight are lost, register files are kept
    function void reset(logic [63:0] core_register [CORES][THREADS][REGISTERS]);
      foreach (records[index]) begin
        if (!records[index].written_back) begin
          records[index].dropped = 1'b1;
        end
      end
      for (int core = 0; core < CORES; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          for (int register = 0; register < REGISTERS; register++) begin
            producer[core][thread][register] = -1;
            base_value[core][thread][register] = core_register[core][thread][register];
            waiting[core][thread][register].delete();
          end
        end
      end
      outstanding = 0;
      reset_registers();
    endfunction

    function bit quiet();
      return config_in_flight == 0;
    endfunction

    function void config_read(logic [7:0] address, output logic [63:0] value, output logic [63:0] mask);
      value = '0;
      mask = '1;
      case (address)
        ADDRESS_ID: begin
          value = ID_VALUE;
        end
        ADDRESS_CONTROL: begin
          value = control;
          mask = (control_known && quiet()) ? '1 : 64'hffff_ffff_ffff_fffc;
        end
        ADDRESS_STATUS: begin
          value = {61'd0, sticky_error, sticky_alarm, alarm_live};
          mask = 64'hffff_ffff_ffff_fff8;
          if (alarm_settled) begin
            mask[0] = 1'b1;
          end
          if (sticky_alarm_known && alarm_settled && quiet()) begin
            mask[1] = 1'b1;
          end
          if (sticky_error_known && quiet()) begin
            mask[2] = 1'b1;
          end
        end
        ADDRESS_TEMPERATURE: begin
          value = {54'd0, temperature};
          mask = temperature_known ? '1 : 64'hffff_ffff_ffff_fc00;
        end
        ADDRESS_ALARM_COUNT: begin
          value = {32'd0, alarm_count};
          mask = (alarm_count_known && alarm_settled && quiet()) ? '1 : 64'hffff_ffff_0000_0000;
        end
        ADDRESS_SCRATCH: begin
          value = scratch;
          mask = (scratch_known && quiet()) ? '1 : '0;
        end
        default: begin
          value = '0;
        end
      endcase
    endfunction

    // order among configuration writes in flight is not fixed, so overlapping ones leave the state unknown
    function void config_write(logic [7:0] address, logic [63:0] data, bit data_known);
      bit overlapped;
      overlapped = config_in_flight > 0;
      case (address)
        ADDRESS_CONTROL: begin
          control = {62'd0, data[1:0]};
          control_known = data_known && !overlapped;
        end
        ADDRESS_STATUS: begin
          if (!data_known || overlapped) begin
            sticky_alarm_known = 1'b0;
            sticky_error_known = 1'b0;
          end else begin
            if (data[1]) begin
              if (!alarm_settled) begin
                sticky_alarm_known = 1'b0;
              end else if (alarm_live) begin
                sticky_alarm = 1'b1;
                sticky_alarm_known = sticky_alarm_set_by_level;
              end else begin
                sticky_alarm = 1'b0;
                sticky_alarm_known = 1'b1;
              end
            end
            if (data[2]) begin
              sticky_error = 1'b0;
              sticky_error_known = 1'b1;
            end
          end
        end
        ADDRESS_ALARM_COUNT: begin
          alarm_count = '0;
          alarm_count_known = alarm_settled && !overlapped;
        end
        ADDRESS_SCRATCH: begin
          scratch = data;
          scratch_known = data_known && !overlapped;
        end
        default: begin
        end
      endcase
    endfunction

    // reads stay unknown until a new alarm level settles
    function void alarm_change(bit level);
      if (level && !alarm_live) begin
        alarm_rises++;
      end
      alarm_live = level;
      alarm_settled = 1'b0;
    endfunction

    function void alarm_settle();
      if (alarm_rises > 0 || alarm_live) begin
        sticky_alarm = 1'b1;
      end
      if (64'(alarm_count) + 64'(alarm_rises) > 64'hffff_ffff) begin
        alarm_count = 32'hffff_ffff;
      end else begin
        alarm_count = alarm_count + 32'(alarm_rises);
      end
      alarm_rises = 0;
      alarm_settled = 1'b1;
    endfunction

    function void temperature_change();
      temperature_known = 1'b0;
    endfunction

    function void temperature_settle(logic [9:0] value);
      temperature = value;
      temperature_known = 1'b1;
    endfunction

    // a command enters the model when its core first presents it
    function int present(int core, command_t command, longint cycle, int label);
      command_record record;
      logic [63:0] value;
      logic [63:0] mask;
      record = new();
      record.id = records.size();
      record.label = label;
      record.core = core;
      record.command = command;
      record.present_cycle = cycle;

      if (command.source_valid) begin
        record.producer = producer[core][command.thread][command.rs];
        if (record.producer < 0) begin
          record.operand_a = base_value[core][command.thread][command.rs];
          record.operand_a_known = 1'b1;
        end else if (records[record.producer].result_known()) begin
          record.operand_a = records[record.producer].result;
          record.operand_a_known = 1'b1;
        end
      end else begin
        record.operand_a = command.operand_a;
        record.operand_a_known = 1'b1;
      end

      if (command.target < 3'd4) begin
        if (record.operand_a_known) begin
          record.result = accelerator_result(int'(command.target), command.opcode, record.operand_a,
                                             command.operand_b);
          record.result_mask = '1;
        end
      end else if (command.target != 3'd7) begin
        record.result = '0;
        record.result_mask = '1;
        record.config_effect = 1'b1;
        if (config_in_flight > 0) begin
          sticky_error_known = 1'b0;
        end
        sticky_error = 1'b1;
        config_in_flight++;
      end else if (command.opcode == OPCODE_WRITE) begin
        record.result = '0;
        record.result_mask = '1;
        record.config_effect = 1'b1;
        config_write(command.operand_b[7:0], record.operand_a, record.operand_a_known);
        config_in_flight++;
      end else begin
        config_read(command.operand_b[7:0], value, mask);
        record.result = value;
        record.result_mask = mask;
      end

      producer[core][command.thread][command.rd] = record.id;
      waiting[core][command.thread][command.rd].push_back(record.id);
      records.push_back(record);
      outstanding++;
      return record.id;
    endfunction

    // fill in what became known through a result learned later
    function void resolve(int id);
      command_record record;
      command_record source;
      record = records[id];
      if (record.operand_a_known || record.producer < 0) begin
        return;
      end
      resolve(record.producer);
      source = records[record.producer];
      if (!source.result_known()) begin
        return;
      end
      record.operand_a = source.result;
      record.operand_a_known = 1'b1;
      if (record.is_accelerator()) begin
        record.result = accelerator_result(int'(record.command.target), record.command.opcode,
                                           record.operand_a, record.command.operand_b);
        record.result_mask = '1;
      end
    endfunction

    // oldest command of this key not yet seen at an accelerator port
    function int match_issue(int core, int thread, int rd);
      foreach (waiting[core][thread][rd][index]) begin
        command_record record;
        record = records[waiting[core][thread][rd][index]];
        if (record.is_accelerator() && !record.issued) begin
          return record.id;
        end
      end
      return -1;
    endfunction

    function int match_writeback(int core, int thread, int rd);
      if (waiting[core][thread][rd].size() == 0) begin
        return -1;
      end
      return waiting[core][thread][rd][0];
    endfunction

    function void retire(int id);
      command_record record;
      record = records[id];
      void'(waiting[record.core][record.command.thread][record.command.rd].pop_front());
      record.written_back = 1'b1;
      outstanding--;
      if (record.config_effect) begin
        config_in_flight--;
      end
    endfunction

    function void learn(int id, logic [63:0] value);
      records[id].result = value;
      records[id].result_mask = '1;
    endfunction
  endclass

endpackage
