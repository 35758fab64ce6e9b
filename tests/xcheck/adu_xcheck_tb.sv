module adu_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import adu_sensor_drive_pkg::*;

  localparam int CORES = 8;
  localparam int ACCELERATORS = 4;
  localparam int RESULT_CREDITS = 8;
  localparam int RESET_EDGES = 8;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int DRAIN_CYCLES = 150;
  localparam int PENDING_LIMIT = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [23:0] scan_out;

  logic         core_cmd_valid [CORES];
  logic         core_cmd_ready [CORES];
  logic [127:0] core_cmd_data [CORES];
  logic         core_wb_valid [CORES];
  logic [63:0]  core_wb_data [CORES];
  logic [5:0]   core_wb_reg [CORES];
  logic [2:0]   core_wb_thread [CORES];

  logic         acc_cmd_valid [ACCELERATORS];
  logic         acc_cmd_ready [ACCELERATORS];
  logic [127:0] acc_cmd_data [ACCELERATORS];
  logic         acc_res_valid [ACCELERATORS];
  logic [79:0]  acc_res_data [ACCELERATORS];
  logic         acc_res_credit [ACCELERATORS];

  adu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out),

    .core0_cmd_valid(core_cmd_valid[0]),
    .core0_cmd_ready(core_cmd_ready[0]),
    .core0_cmd_data(core_cmd_data[0]),
    .core0_wb_valid(core_wb_valid[0]),
    .core0_wb_data(core_wb_data[0]),
    .core0_wb_reg(core_wb_reg[0]),
    .core0_wb_thread(core_wb_thread[0]),

    .core1_cmd_valid(core_cmd_valid[1]),
    .core1_cmd_ready(core_cmd_ready[1]),
    .core1_cmd_data(core_cmd_data[1]),
    .core1_wb_valid(core_wb_valid[1]),
    .core1_wb_data(core_wb_data[1]),
    .core1_wb_reg(core_wb_reg[1]),
    .core1_wb_thread(core_wb_thread[1]),

    .core2_cmd_valid(core_cmd_valid[2]),
    .core2_cmd_ready(core_cmd_ready[2]),
    .core2_cmd_data(core_cmd_data[2]),
    .core2_wb_valid(core_wb_valid[2]),
    .core2_wb_data(core_wb_data[2]),
    .core2_wb_reg(core_wb_reg[2]),
    .core2_wb_thread(core_wb_thread[2]),

    .core3_cmd_valid(core_cmd_valid[3]),
    .core3_cmd_ready(core_cmd_ready[3]),
    .core3_cmd_data(core_cmd_data[3]),
    .core3_wb_valid(core_wb_valid[3]),
    .core3_wb_data(core_wb_data[3]),
    .core3_wb_reg(core_wb_reg[3]),
    .core3_wb_thread(core_wb_thread[3]),

    .core4_cmd_valid(core_cmd_valid[4]),
    .core4_cmd_ready(core_cmd_ready[4]),
    .core4_cmd_data(core_cmd_data[4]),
    .core4_wb_valid(core_wb_valid[4]),
    .core4_wb_data(core_wb_data[4]),
    .core4_wb_reg(core_wb_reg[4]),
    .core4_wb_thread(core_wb_thread[4]),

    .core5_cmd_valid(core_cmd_valid[5]),
    .core5_cmd_ready(core_cmd_ready[5]),
    .core5_cmd_data(core_cmd_data[5]),
    .core5_wb_valid(core_wb_valid[5]),
    .core5_wb_data(core_wb_data[5]),
    .core5_wb_reg(core_wb_reg[5]),
    .core5_wb_thread(core_wb_thread[5]),

    .core6_cmd_valid(core_cmd_valid[6]),
    .core6_cmd_ready(core_cmd_ready[6]),
    .core6_cmd_data(core_cmd_data[6]),
    .core6_wb_valid(core_wb_valid[6]),
    .core6_wb_data(core_wb_data[6]),
    .core6_wb_reg(core_wb_reg[6]),
    .core6_wb_thread(core_wb_thread[6]),

    .core7_cmd_valid(core_cmd_valid[7]),
    .core7_cmd_ready(core_cmd_ready[7]),
    .core7_cmd_data(core_cmd_data[7]),
    .core7_wb_valid(core_wb_valid[7]),
    .core7_wb_data(core_wb_data[7]),
    .core7_wb_reg(core_wb_reg[7]),
    .core7_wb_thread(core_wb_thread[7]),

    .acc0_cmd_valid(acc_cmd_valid[0]),
    .acc0_cmd_ready(acc_cmd_ready[0]),
    .acc0_cmd_data(acc_cmd_data[0]),
    .acc0_res_valid(acc_res_valid[0]),
    .acc0_res_data(acc_res_data[0]),
    .acc0_res_credit(acc_res_credit[0]),

    .acc1_cmd_valid(acc_cmd_valid[1]),
    .acc1_cmd_ready(acc_cmd_ready[1]),
    .acc1_cmd_data(acc_cmd_data[1]),
    .acc1_res_valid(acc_res_valid[1]),
    .acc1_res_data(acc_res_data[1]),
    .acc1_res_credit(acc_res_credit[1]),

    .acc2_cmd_valid(acc_cmd_valid[2]),
    .acc2_cmd_ready(acc_cmd_ready[2]),
    .acc2_cmd_data(acc_cmd_data[2]),
    .acc2_res_valid(acc_res_valid[2]),
    .acc2_res_data(acc_res_data[2]),
    .acc2_res_credit(acc_res_credit[2]),

    .acc3_cmd_valid(acc_cmd_valid[3]),
    .acc3_cmd_ready(acc_cmd_ready[3]),
    .acc3_cmd_data(acc_cmd_data[3]),
    .acc3_res_valid(acc_res_valid[3]),
    .acc3_res_data(acc_res_data[3]),
    .acc3_res_credit(acc_res_credit[3])
  );

  // 850 MHz
  always #0.588 clk = ~clk;

  // reset state: edges seen since rst_n fell, and whether the unit's inputs are driven yet
  int  reset_edges = 0;
  bit  in_reset = 1'b0;
  bit  driving = 1'b0;
  bit  traffic = 1'b0;
  int  cycle = 0;

  // counts
  int unknown_controls = 0;
  int busy_in_reset = 0;
  int unknown_data = 0;
  int commands_sent [CORES];
  int writebacks [CORES];
  int results_sent [ACCELERATORS];

  // accelerator model: tags waiting to return, and result credits
  logic [15:0] pending_tag [ACCELERATORS][PENDING_LIMIT];
  int          pending_due [ACCELERATORS][PENDING_LIMIT];
  int          pending_count [ACCELERATORS];
  int          credits [ACCELERATORS];

  function automatic logic [127:0] random_command();
    logic [127:0] command;
    logic [2:0]   target;
    int           pick;
    command = {$urandom, $urandom, $urandom, $urandom};
    pick = $urandom_range(0, 19);
    if (pick < 16) begin
      target = pick[1:0];
    end else if (pick < 19) begin
      target = 3'd7;
    end else begin
      target = 3'd4 + 3'($urandom_range(0, 2));
    end
    command[127:125] = target;

    // configuration: reads of any register, writes only to scratch
    if (target == 3'd7) begin
      command[108:104] = $urandom_range(0, 1);
      command[71:64] = command[104] ? 8'h05 : 8'($urandom_range(0, 6));
    end
    return command;
  endfunction

  function automatic void report_unknown(string name, logic value);
    unknown_controls++;
    if (unknown_controls <= 10) begin
      $display("cycle %0d after reset acted: %s is %b", cycle, name, value);
    end
  endfunction

  // reset with every core and accelerator input unknown
  initial begin
    for (int core = 0; core < CORES; core++) begin
      core_cmd_valid[core] = 1'bx;
      core_cmd_data[core] = 'x;
      commands_sent[core] = 0;
      writebacks[core] = 0;
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      acc_cmd_ready[accelerator] = 1'bx;
      acc_res_valid[accelerator] = 1'bx;
      acc_res_data[accelerator] = 'x;
      pending_count[accelerator] = 0;
      credits[accelerator] = RESULT_CREDITS;
      results_sent[accelerator] = 0;
    end
    temperature = 10'd300;
    alarm_level = 1'b0;

    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    #0.3 rst_n = 1'b1;
    in_reset = 1'b0;

    // quiet, known inputs from the release, traffic a little later
    for (int core = 0; core < CORES; core++) begin
      core_cmd_valid[core] = 1'b0;
      core_cmd_data[core] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      acc_cmd_ready[accelerator] = 1'b1;
      acc_res_valid[accelerator] = 1'b0;
      acc_res_data[accelerator] = {$urandom, $urandom, $urandom};
    end
    driving = 1'b1;
    repeat (12) @(posedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES / 3) @(posedge clk);

    // a droop alarm and a new temperature in mid-traffic
    alarm_level = 1'b1;
    temperature = 10'd517;
    repeat (TRAFFIC_CYCLES / 6) @(posedge clk);
    alarm_level = 1'b0;
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

  always @(posedge clk) begin
    if (in_reset) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // outputs, checked in the middle of every cycle once reset has acted (from the second edge after
  // rst_n falls); while rst_n is low every ready, valid and credit output must also be low
  always @(negedge clk) begin
    if (reset_edges >= 2) begin
      cycle++;
      for (int core = 0; core < CORES; core++) begin
        if ($isunknown(core_cmd_ready[core])) begin
          report_unknown($sformatf("core%0d_cmd_ready", core), core_cmd_ready[core]);
        end
        if ($isunknown(core_wb_valid[core])) begin
          report_unknown($sformatf("core%0d_wb_valid", core), core_wb_valid[core]);
        end
        if (core_wb_valid[core] === 1'b1 && $isunknown({core_wb_data[core], core_wb_reg[core], core_wb_thread[core]})) begin
          unknown_data++;
        end
        if (in_reset && (core_cmd_ready[core] !== 1'b0 || core_wb_valid[core] !== 1'b0)) begin
          busy_in_reset++;
        end
      end
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        if ($isunknown(acc_cmd_valid[accelerator])) begin
          report_unknown($sformatf("acc%0d_cmd_valid", accelerator), acc_cmd_valid[accelerator]);
        end
        if ($isunknown(acc_res_credit[accelerator])) begin
          report_unknown($sformatf("acc%0d_res_credit", accelerator), acc_res_credit[accelerator]);
        end
        if (acc_cmd_valid[accelerator] === 1'b1 && $isunknown(acc_cmd_data[accelerator])) begin
          unknown_data++;
        end
        if (in_reset && (acc_cmd_valid[accelerator] !== 1'b0 || acc_res_credit[accelerator] !== 1'b0)) begin
          busy_in_reset++;
        end
      end
      for (int chain = 0; chain < 24; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
        end
      end
    end
  end

  // cores: a command stays presented until it transfers
  always @(posedge clk) begin
    if (driving) begin
      for (int core = 0; core < CORES; core++) begin
        if (core_cmd_valid[core] && core_cmd_ready[core]) begin
          commands_sent[core]++;
        end
        if (core_wb_valid[core] === 1'b1) begin
          writebacks[core]++;
        end
        if (!core_cmd_valid[core] || core_cmd_ready[core]) begin
          if (traffic && $urandom_range(0, 99) < 30) begin
            core_cmd_valid[core] <= 1'b1;
            core_cmd_data[core] <= random_command();
          end else begin
            core_cmd_valid[core] <= 1'b0;
            core_cmd_data[core] <= {$urandom, $urandom, $urandom, $urandom};
          end
        end
      end
    end
  end

  // accelerators: each command returns its tag 3 to 10 cycles later, against result credits
  always @(posedge clk) begin
    if (driving) begin
      for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
        if (acc_res_credit[accelerator] === 1'b1) begin
          credits[accelerator]++;
        end
        if (acc_cmd_valid[accelerator] === 1'b1 && acc_cmd_ready[accelerator]) begin
          if (pending_count[accelerator] < PENDING_LIMIT) begin
            pending_tag[accelerator][pending_count[accelerator]] = acc_cmd_data[accelerator][127:112];
            pending_due[accelerator][pending_count[accelerator]] = cycle + $urandom_range(3, 10);
            pending_count[accelerator]++;
          end
        end
        acc_cmd_ready[accelerator] <= $urandom_range(0, 99) < 85;

        if (pending_count[accelerator] > 0 && pending_due[accelerator][0] <= cycle && credits[accelerator] > 0) begin
          acc_res_valid[accelerator] <= 1'b1;
          acc_res_data[accelerator] <= {pending_tag[accelerator][0], $urandom, $urandom};
          credits[accelerator]--;
          results_sent[accelerator]++;
          for (int entry = 1; entry < PENDING_LIMIT; entry++) begin
            pending_tag[accelerator][entry - 1] = pending_tag[accelerator][entry];
            pending_due[accelerator][entry - 1] = pending_due[accelerator][entry];
          end
          pending_count[accelerator]--;
        end else begin
          acc_res_valid[accelerator] <= 1'b0;
          acc_res_data[accelerator] <= {$urandom, $urandom, $urandom};
        end
      end
    end
  end

  task automatic finish_run();
    int sent;
    int returned;
    int written;
    int idle_cores;
    sent = 0;
    returned = 0;
    written = 0;
    idle_cores = 0;
    for (int core = 0; core < CORES; core++) begin
      sent += commands_sent[core];
      written += writebacks[core];
      if (commands_sent[core] == 0) begin
        idle_cores++;
      end
    end
    for (int accelerator = 0; accelerator < ACCELERATORS; accelerator++) begin
      returned += results_sent[accelerator];
    end
    $display("%0d cycles checked: %0d commands sent, %0d results returned, %0d write-backs", cycle, sent, returned, written);
    $display("%0d unknown control outputs, %0d outputs busy during reset, %0d unknown data words under valid",
             unknown_controls, busy_in_reset, unknown_data);

    // a run without traffic would pass for nothing
    if (unknown_controls || busy_in_reset || unknown_data || idle_cores || written == 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

endmodule
