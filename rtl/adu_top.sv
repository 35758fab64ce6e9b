module adu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         core0_cmd_valid,
  output logic         core0_cmd_ready,
  input  logic [127:0] core0_cmd_data,
  output logic         core0_wb_valid,
  output logic [63:0]  core0_wb_data,
  output logic [5:0]   core0_wb_reg,
  output logic [2:0]   core0_wb_thread,

  input  logic         core1_cmd_valid,
  output logic         core1_cmd_ready,
  input  logic [127:0] core1_cmd_data,
  output logic         core1_wb_valid,
  output logic [63:0]  core1_wb_data,
  output logic [5:0]   core1_wb_reg,
  output logic [2:0]   core1_wb_thread,

  input  logic         core2_cmd_valid,
  output logic         core2_cmd_ready,
  input  logic [127:0] core2_cmd_data,
  output logic         core2_wb_valid,
  output logic [63:0]  core2_wb_data,
  output logic [5:0]   core2_wb_reg,
  output logic [2:0]   core2_wb_thread,

  input  logic         core3_cmd_valid,
  output logic         core3_cmd_ready,
  input  logic [127:0] core3_cmd_data,
  output logic         core3_wb_valid,
  output logic [63:0]  core3_wb_data,
  output logic [5:0]   core3_wb_reg,
  output logic [2:0]   core3_wb_thread,

  input  logic         core4_cmd_valid,
  output logic         core4_cmd_ready,
  input  logic [127:0] core4_cmd_data,
  output logic         core4_wb_valid,
  output logic [63:0]  core4_wb_data,
  output logic [5:0]   core4_wb_reg,
  output logic [2:0]   core4_wb_thread,

  input  logic         core5_cmd_valid,
  output logic         core5_cmd_ready,
  input  logic [127:0] core5_cmd_data,
  output logic         core5_wb_valid,
  output logic [63:0]  core5_wb_data,
  output logic [5:0]   core5_wb_reg,
  output logic [2:0]   core5_wb_thread,

  input  logic         core6_cmd_valid,
  output logic         core6_cmd_ready,
  input  logic [127:0] core6_cmd_data,
  output logic         core6_wb_valid,
  output logic [63:0]  core6_wb_data,
  output logic [5:0]   core6_wb_reg,
  output logic [2:0]   core6_wb_thread,

  input  logic         core7_cmd_valid,
  output logic         core7_cmd_ready,
  input  logic [127:0] core7_cmd_data,
  output logic         core7_wb_valid,
  output logic [63:0]  core7_wb_data,
  output logic [5:0]   core7_wb_reg,
  output logic [2:0]   core7_wb_thread,

  output logic         acc0_cmd_valid,
  input  logic         acc0_cmd_ready,
  output logic [127:0] acc0_cmd_data,
  input  logic         acc0_res_valid,
  input  logic [79:0]  acc0_res_data,
  output logic         acc0_res_credit,

  output logic         acc1_cmd_valid,
  input  logic         acc1_cmd_ready,
  output logic [127:0] acc1_cmd_data,
  input  logic         acc1_res_valid,
  input  logic [79:0]  acc1_res_data,
  output logic         acc1_res_credit,

  output logic         acc2_cmd_valid,
  input  logic         acc2_cmd_ready,
  output logic [127:0] acc2_cmd_data,
  input  logic         acc2_res_valid,
  input  logic [79:0]  acc2_res_data,
  output logic         acc2_res_credit,

  output logic         acc3_cmd_valid,
  input  logic         acc3_cmd_ready,
  output logic [127:0] acc3_cmd_data,
  input  logic         acc3_res_valid,
  input  logic [79:0]  acc3_res_data,
  output logic         acc3_res_credit
);

  // reset
  logic [3:0] slice_rst_n;
  logic       queue_rst_n;
  logic       top_rst_n;

  // issue slot, sensor and configuration
  logic [1:0]      issue_slot;
  logic [3:0][1:0] preferred_target;
  logic [3:0]      issue_stop;
  logic [3:0]      issue_oldest;
  logic            droop_alarm;
  logic [9:0]      temp_word;
  logic            alarm;
  logic [9:0]      temperature;
  logic            alarm_response_enable;
  logic            forced_throttle;
  logic            cfg_req_valid;
  logic [127:0]    cfg_req_data;
  logic            cfg_rep_valid;
  logic [63:0]     cfg_rep_data;
  logic [15:0]     cfg_rep_tag;

  // core port registers and slices
  logic         slice0_ch0_cmd_valid;
  logic         slice0_ch0_cmd_fire;
  logic [127:0] slice0_ch0_cmd_data;
  logic         slice0_ch0_cmd_ready;
  logic         slice0_ch0_wb_valid;
  logic [63:0]  slice0_ch0_wb_data;
  logic [5:0]   slice0_ch0_wb_reg;
  logic [2:0]   slice0_ch0_wb_thread;
  logic         slice0_ch1_cmd_valid;
  logic         slice0_ch1_cmd_fire;
  logic [127:0] slice0_ch1_cmd_data;
  logic         slice0_ch1_cmd_ready;
  logic         slice0_ch1_wb_valid;
  logic [63:0]  slice0_ch1_wb_data;
  logic [5:0]   slice0_ch1_wb_reg;
  logic [2:0]   slice0_ch1_wb_thread;
  logic         slice1_ch0_cmd_valid;
  logic         slice1_ch0_cmd_fire;
  logic [127:0] slice1_ch0_cmd_data;
  logic         slice1_ch0_cmd_ready;
  logic         slice1_ch0_wb_valid;
  logic [63:0]  slice1_ch0_wb_data;
  logic [5:0]   slice1_ch0_wb_reg;
  logic [2:0]   slice1_ch0_wb_thread;
  logic         slice1_ch1_cmd_valid;
  logic         slice1_ch1_cmd_fire;
  logic [127:0] slice1_ch1_cmd_data;
  logic         slice1_ch1_cmd_ready;
  logic         slice1_ch1_wb_valid;
  logic [63:0]  slice1_ch1_wb_data;
  logic [5:0]   slice1_ch1_wb_reg;
  logic [2:0]   slice1_ch1_wb_thread;
  logic         slice2_ch0_cmd_valid;
  logic         slice2_ch0_cmd_fire;
  logic [127:0] slice2_ch0_cmd_data;
  logic         slice2_ch0_cmd_ready;
  logic         slice2_ch0_wb_valid;
  logic [63:0]  slice2_ch0_wb_data;
  logic [5:0]   slice2_ch0_wb_reg;
  logic [2:0]   slice2_ch0_wb_thread;
  logic         slice2_ch1_cmd_valid;
  logic         slice2_ch1_cmd_fire;
  logic [127:0] slice2_ch1_cmd_data;
  logic         slice2_ch1_cmd_ready;
  logic         slice2_ch1_wb_valid;
  logic [63:0]  slice2_ch1_wb_data;
  logic [5:0]   slice2_ch1_wb_reg;
  logic [2:0]   slice2_ch1_wb_thread;
  logic         slice3_ch0_cmd_valid;
  logic         slice3_ch0_cmd_fire;
  logic [127:0] slice3_ch0_cmd_data;
  logic         slice3_ch0_cmd_ready;
  logic         slice3_ch0_wb_valid;
  logic [63:0]  slice3_ch0_wb_data;
  logic [5:0]   slice3_ch0_wb_reg;
  logic [2:0]   slice3_ch0_wb_thread;
  logic         slice3_ch1_cmd_valid;
  logic         slice3_ch1_cmd_fire;
  logic [127:0] slice3_ch1_cmd_data;
  logic         slice3_ch1_cmd_ready;
  logic         slice3_ch1_wb_valid;
  logic [63:0]  slice3_ch1_wb_data;
  logic [5:0]   slice3_ch1_wb_reg;
  logic [2:0]   slice3_ch1_wb_thread;

  // slices and queue partition
  logic [4:0]   queue_space;
  logic         slice0_iss_valid;
  logic [127:0] slice0_iss_data;
  logic         slice0_iss_credit;
  logic         slice0_res0_valid;
  logic [63:0]  slice0_res0_data;
  logic [8:0]   slice0_res0_tag;
  logic         slice0_res1_valid;
  logic [63:0]  slice0_res1_data;
  logic [8:0]   slice0_res1_tag;
  logic         slice1_iss_valid;
  logic [127:0] slice1_iss_data;
  logic         slice1_iss_credit;
  logic         slice1_res0_valid;
  logic [63:0]  slice1_res0_data;
  logic [8:0]   slice1_res0_tag;
  logic         slice1_res1_valid;
  logic [63:0]  slice1_res1_data;
  logic [8:0]   slice1_res1_tag;
  logic         slice2_iss_valid;
  logic [127:0] slice2_iss_data;
  logic         slice2_iss_credit;
  logic         slice2_res0_valid;
  logic [63:0]  slice2_res0_data;
  logic [8:0]   slice2_res0_tag;
  logic         slice2_res1_valid;
  logic [63:0]  slice2_res1_data;
  logic [8:0]   slice2_res1_tag;
  logic         slice3_iss_valid;
  logic [127:0] slice3_iss_data;
  logic         slice3_iss_credit;
  logic         slice3_res0_valid;
  logic [63:0]  slice3_res0_data;
  logic [8:0]   slice3_res0_tag;
  logic         slice3_res1_valid;
  logic [63:0]  slice3_res1_data;
  logic [8:0]   slice3_res1_tag;

  // queue partition and accelerator ports
  logic         queue_acc0_cmd_valid;
  logic [127:0] queue_acc0_cmd_data;
  logic         queue_acc0_cmd_credit;
  logic         queue_acc0_res_valid;
  logic [79:0]  queue_acc0_res_data;
  logic         queue_acc0_res_credit;
  logic         queue_acc1_cmd_valid;
  logic [127:0] queue_acc1_cmd_data;
  logic         queue_acc1_cmd_credit;
  logic         queue_acc1_res_valid;
  logic [79:0]  queue_acc1_res_data;
  logic         queue_acc1_res_credit;
  logic         queue_acc2_cmd_valid;
  logic [127:0] queue_acc2_cmd_data;
  logic         queue_acc2_cmd_credit;
  logic         queue_acc2_res_valid;
  logic [79:0]  queue_acc2_res_data;
  logic         queue_acc2_res_credit;
  logic         queue_acc3_cmd_valid;
  logic [127:0] queue_acc3_cmd_data;
  logic         queue_acc3_cmd_credit;
  logic         queue_acc3_res_valid;
  logic [79:0]  queue_acc3_res_data;
  logic         queue_acc3_res_credit;

  // the top's own chains are inserted after synthesis
  logic unused_scan_in;

  assign unused_scan_in = &{1'b0, scan_in[3:0]};
  assign scan_out[3:0] = 4'd0;

  adu_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .slice_rst_n(slice_rst_n),
    .queue_rst_n(queue_rst_n),
    .top_rst_n(top_rst_n)
  );

  // sensor
  droop_thermal_sensor u_sensor (
    .clk(clk),
    .droop_alarm(droop_alarm),
    .temp_word(temp_word)
  );

  adu_top_sensor u_sensor_interface (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .droop_alarm(droop_alarm),
    .temp_word(temp_word),
    .alarm(alarm),
    .temperature(temperature)
  );

  adu_top_issue_slot u_issue_slot (
    .clk(clk),
    .rst_n(top_rst_n),
    .alarm(alarm),
    .alarm_response_enable(alarm_response_enable),
    .forced_throttle(forced_throttle),
    .slot(issue_slot),
    .preferred_target(preferred_target),
    .issue_stop(issue_stop),
    .issue_oldest(issue_oldest)
  );

  adu_top_config u_config (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .request_valid(cfg_req_valid),
    .request_data(cfg_req_data),
    .reply_valid(cfg_rep_valid),
    .reply_data(cfg_rep_data),
    .reply_tag(cfg_rep_tag),
    .alarm(alarm),
    .temperature(temperature),
    .alarm_response_enable(alarm_response_enable),
    .forced_throttle(forced_throttle)
  );

  // core port registers
  adu_top_core_port u_core0_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core0_cmd_valid),
    .port_cmd_ready(core0_cmd_ready),
    .port_cmd_data(core0_cmd_data),
    .port_wb_valid(core0_wb_valid),
    .port_wb_data(core0_wb_data),
    .port_wb_reg(core0_wb_reg),
    .port_wb_thread(core0_wb_thread),
    .slice_cmd_valid(slice0_ch0_cmd_valid),
    .slice_cmd_fire(slice0_ch0_cmd_fire),
    .slice_cmd_data(slice0_ch0_cmd_data),
    .slice_cmd_ready(slice0_ch0_cmd_ready),
    .slice_wb_valid(slice0_ch0_wb_valid),
    .slice_wb_data(slice0_ch0_wb_data),
    .slice_wb_reg(slice0_ch0_wb_reg),
    .slice_wb_thread(slice0_ch0_wb_thread)
  );

  adu_top_core_port u_core1_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core1_cmd_valid),
    .port_cmd_ready(core1_cmd_ready),
    .port_cmd_data(core1_cmd_data),
    .port_wb_valid(core1_wb_valid),
    .port_wb_data(core1_wb_data),
    .port_wb_reg(core1_wb_reg),
    .port_wb_thread(core1_wb_thread),
    .slice_cmd_valid(slice0_ch1_cmd_valid),
    .slice_cmd_fire(slice0_ch1_cmd_fire),
    .slice_cmd_data(slice0_ch1_cmd_data),
    .slice_cmd_ready(slice0_ch1_cmd_ready),
    .slice_wb_valid(slice0_ch1_wb_valid),
    .slice_wb_data(slice0_ch1_wb_data),
    .slice_wb_reg(slice0_ch1_wb_reg),
    .slice_wb_thread(slice0_ch1_wb_thread)
  );

  adu_top_core_port u_core2_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core2_cmd_valid),
    .port_cmd_ready(core2_cmd_ready),
    .port_cmd_data(core2_cmd_data),
    .port_wb_valid(core2_wb_valid),
    .port_wb_data(core2_wb_data),
    .port_wb_reg(core2_wb_reg),
    .port_wb_thread(core2_wb_thread),
    .slice_cmd_valid(slice1_ch0_cmd_valid),
    .slice_cmd_fire(slice1_ch0_cmd_fire),
    .slice_cmd_data(slice1_ch0_cmd_data),
    .slice_cmd_ready(slice1_ch0_cmd_ready),
    .slice_wb_valid(slice1_ch0_wb_valid),
    .slice_wb_data(slice1_ch0_wb_data),
    .slice_wb_reg(slice1_ch0_wb_reg),
    .slice_wb_thread(slice1_ch0_wb_thread)
  );

  adu_top_core_port u_core3_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core3_cmd_valid),
    .port_cmd_ready(core3_cmd_ready),
    .port_cmd_data(core3_cmd_data),
    .port_wb_valid(core3_wb_valid),
    .port_wb_data(core3_wb_data),
    .port_wb_reg(core3_wb_reg),
    .port_wb_thread(core3_wb_thread),
    .slice_cmd_valid(slice1_ch1_cmd_valid),
    .slice_cmd_fire(slice1_ch1_cmd_fire),
    .slice_cmd_data(slice1_ch1_cmd_data),
    .slice_cmd_ready(slice1_ch1_cmd_ready),
    .slice_wb_valid(slice1_ch1_wb_valid),
    .slice_wb_data(slice1_ch1_wb_data),
    .slice_wb_reg(slice1_ch1_wb_reg),
    .slice_wb_thread(slice1_ch1_wb_thread)
  );

  adu_top_core_port u_core4_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core4_cmd_valid),
    .port_cmd_ready(core4_cmd_ready),
    .port_cmd_data(core4_cmd_data),
    .port_wb_valid(core4_wb_valid),
    .port_wb_data(core4_wb_data),
    .port_wb_reg(core4_wb_reg),
    .port_wb_thread(core4_wb_thread),
    .slice_cmd_valid(slice2_ch0_cmd_valid),
    .slice_cmd_fire(slice2_ch0_cmd_fire),
    .slice_cmd_data(slice2_ch0_cmd_data),
    .slice_cmd_ready(slice2_ch0_cmd_ready),
    .slice_wb_valid(slice2_ch0_wb_valid),
    .slice_wb_data(slice2_ch0_wb_data),
    .slice_wb_reg(slice2_ch0_wb_reg),
    .slice_wb_thread(slice2_ch0_wb_thread)
  );

  adu_top_core_port u_core5_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core5_cmd_valid),
    .port_cmd_ready(core5_cmd_ready),
    .port_cmd_data(core5_cmd_data),
    .port_wb_valid(core5_wb_valid),
    .port_wb_data(core5_wb_data),
    .port_wb_reg(core5_wb_reg),
    .port_wb_thread(core5_wb_thread),
    .slice_cmd_valid(slice2_ch1_cmd_valid),
    .slice_cmd_fire(slice2_ch1_cmd_fire),
    .slice_cmd_data(slice2_ch1_cmd_data),
    .slice_cmd_ready(slice2_ch1_cmd_ready),
    .slice_wb_valid(slice2_ch1_wb_valid),
    .slice_wb_data(slice2_ch1_wb_data),
    .slice_wb_reg(slice2_ch1_wb_reg),
    .slice_wb_thread(slice2_ch1_wb_thread)
  );

  adu_top_core_port u_core6_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core6_cmd_valid),
    .port_cmd_ready(core6_cmd_ready),
    .port_cmd_data(core6_cmd_data),
    .port_wb_valid(core6_wb_valid),
    .port_wb_data(core6_wb_data),
    .port_wb_reg(core6_wb_reg),
    .port_wb_thread(core6_wb_thread),
    .slice_cmd_valid(slice3_ch0_cmd_valid),
    .slice_cmd_fire(slice3_ch0_cmd_fire),
    .slice_cmd_data(slice3_ch0_cmd_data),
    .slice_cmd_ready(slice3_ch0_cmd_ready),
    .slice_wb_valid(slice3_ch0_wb_valid),
    .slice_wb_data(slice3_ch0_wb_data),
    .slice_wb_reg(slice3_ch0_wb_reg),
    .slice_wb_thread(slice3_ch0_wb_thread)
  );

  adu_top_core_port u_core7_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(core7_cmd_valid),
    .port_cmd_ready(core7_cmd_ready),
    .port_cmd_data(core7_cmd_data),
    .port_wb_valid(core7_wb_valid),
    .port_wb_data(core7_wb_data),
    .port_wb_reg(core7_wb_reg),
    .port_wb_thread(core7_wb_thread),
    .slice_cmd_valid(slice3_ch1_cmd_valid),
    .slice_cmd_fire(slice3_ch1_cmd_fire),
    .slice_cmd_data(slice3_ch1_cmd_data),
    .slice_cmd_ready(slice3_ch1_cmd_ready),
    .slice_wb_valid(slice3_ch1_wb_valid),
    .slice_wb_data(slice3_ch1_wb_data),
    .slice_wb_reg(slice3_ch1_wb_reg),
    .slice_wb_thread(slice3_ch1_wb_thread)
  );

  // accelerator port registers and port fifos
  adu_top_acc_port u_acc0_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(acc0_cmd_valid),
    .port_cmd_ready(acc0_cmd_ready),
    .port_cmd_data(acc0_cmd_data),
    .port_res_valid(acc0_res_valid),
    .port_res_data(acc0_res_data),
    .port_res_credit(acc0_res_credit),
    .queue_cmd_valid(queue_acc0_cmd_valid),
    .queue_cmd_data(queue_acc0_cmd_data),
    .queue_cmd_credit(queue_acc0_cmd_credit),
    .queue_res_valid(queue_acc0_res_valid),
    .queue_res_data(queue_acc0_res_data),
    .queue_res_credit(queue_acc0_res_credit)
  );

  adu_top_acc_port u_acc1_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(acc1_cmd_valid),
    .port_cmd_ready(acc1_cmd_ready),
    .port_cmd_data(acc1_cmd_data),
    .port_res_valid(acc1_res_valid),
    .port_res_data(acc1_res_data),
    .port_res_credit(acc1_res_credit),
    .queue_cmd_valid(queue_acc1_cmd_valid),
    .queue_cmd_data(queue_acc1_cmd_data),
    .queue_cmd_credit(queue_acc1_cmd_credit),
    .queue_res_valid(queue_acc1_res_valid),
    .queue_res_data(queue_acc1_res_data),
    .queue_res_credit(queue_acc1_res_credit)
  );

  adu_top_acc_port u_acc2_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(acc2_cmd_valid),
    .port_cmd_ready(acc2_cmd_ready),
    .port_cmd_data(acc2_cmd_data),
    .port_res_valid(acc2_res_valid),
    .port_res_data(acc2_res_data),
    .port_res_credit(acc2_res_credit),
    .queue_cmd_valid(queue_acc2_cmd_valid),
    .queue_cmd_data(queue_acc2_cmd_data),
    .queue_cmd_credit(queue_acc2_cmd_credit),
    .queue_res_valid(queue_acc2_res_valid),
    .queue_res_data(queue_acc2_res_data),
    .queue_res_credit(queue_acc2_res_credit)
  );

  adu_top_acc_port u_acc3_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .port_cmd_valid(acc3_cmd_valid),
    .port_cmd_ready(acc3_cmd_ready),
    .port_cmd_data(acc3_cmd_data),
    .port_res_valid(acc3_res_valid),
    .port_res_data(acc3_res_data),
    .port_res_credit(acc3_res_credit),
    .queue_cmd_valid(queue_acc3_cmd_valid),
    .queue_cmd_data(queue_acc3_cmd_data),
    .queue_cmd_credit(queue_acc3_cmd_credit),
    .queue_res_valid(queue_acc3_res_valid),
    .queue_res_data(queue_acc3_res_data),
    .queue_res_credit(queue_acc3_res_credit)
  );

  // thread slices
  adu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .preferred_target(preferred_target[0]),
    .issue_stop(issue_stop[0]),
    .issue_oldest(issue_oldest[0]),
    .ch0_cmd_valid(slice0_ch0_cmd_valid),
    .ch0_cmd_fire(slice0_ch0_cmd_fire),
    .ch0_cmd_data(slice0_ch0_cmd_data),
    .ch0_cmd_ready(slice0_ch0_cmd_ready),
    .ch0_wb_valid(slice0_ch0_wb_valid),
    .ch0_wb_data(slice0_ch0_wb_data),
    .ch0_wb_reg(slice0_ch0_wb_reg),
    .ch0_wb_thread(slice0_ch0_wb_thread),
    .res0_valid(slice0_res0_valid),
    .res0_data(slice0_res0_data),
    .res0_tag(slice0_res0_tag),
    .ch1_cmd_valid(slice0_ch1_cmd_valid),
    .ch1_cmd_fire(slice0_ch1_cmd_fire),
    .ch1_cmd_data(slice0_ch1_cmd_data),
    .ch1_cmd_ready(slice0_ch1_cmd_ready),
    .ch1_wb_valid(slice0_ch1_wb_valid),
    .ch1_wb_data(slice0_ch1_wb_data),
    .ch1_wb_reg(slice0_ch1_wb_reg),
    .ch1_wb_thread(slice0_ch1_wb_thread),
    .res1_valid(slice0_res1_valid),
    .res1_data(slice0_res1_data),
    .res1_tag(slice0_res1_tag),
    .iss_valid(slice0_iss_valid),
    .iss_data(slice0_iss_data),
    .iss_credit(slice0_iss_credit),
    .queue_space(queue_space)
  );

  adu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .preferred_target(preferred_target[1]),
    .issue_stop(issue_stop[1]),
    .issue_oldest(issue_oldest[1]),
    .ch0_cmd_valid(slice1_ch0_cmd_valid),
    .ch0_cmd_fire(slice1_ch0_cmd_fire),
    .ch0_cmd_data(slice1_ch0_cmd_data),
    .ch0_cmd_ready(slice1_ch0_cmd_ready),
    .ch0_wb_valid(slice1_ch0_wb_valid),
    .ch0_wb_data(slice1_ch0_wb_data),
    .ch0_wb_reg(slice1_ch0_wb_reg),
    .ch0_wb_thread(slice1_ch0_wb_thread),
    .res0_valid(slice1_res0_valid),
    .res0_data(slice1_res0_data),
    .res0_tag(slice1_res0_tag),
    .ch1_cmd_valid(slice1_ch1_cmd_valid),
    .ch1_cmd_fire(slice1_ch1_cmd_fire),
    .ch1_cmd_data(slice1_ch1_cmd_data),
    .ch1_cmd_ready(slice1_ch1_cmd_ready),
    .ch1_wb_valid(slice1_ch1_wb_valid),
    .ch1_wb_data(slice1_ch1_wb_data),
    .ch1_wb_reg(slice1_ch1_wb_reg),
    .ch1_wb_thread(slice1_ch1_wb_thread),
    .res1_valid(slice1_res1_valid),
    .res1_data(slice1_res1_data),
    .res1_tag(slice1_res1_tag),
    .iss_valid(slice1_iss_valid),
    .iss_data(slice1_iss_data),
    .iss_credit(slice1_iss_credit),
    .queue_space(queue_space)
  );

  adu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .preferred_target(preferred_target[2]),
    .issue_stop(issue_stop[2]),
    .issue_oldest(issue_oldest[2]),
    .ch0_cmd_valid(slice2_ch0_cmd_valid),
    .ch0_cmd_fire(slice2_ch0_cmd_fire),
    .ch0_cmd_data(slice2_ch0_cmd_data),
    .ch0_cmd_ready(slice2_ch0_cmd_ready),
    .ch0_wb_valid(slice2_ch0_wb_valid),
    .ch0_wb_data(slice2_ch0_wb_data),
    .ch0_wb_reg(slice2_ch0_wb_reg),
    .ch0_wb_thread(slice2_ch0_wb_thread),
    .res0_valid(slice2_res0_valid),
    .res0_data(slice2_res0_data),
    .res0_tag(slice2_res0_tag),
    .ch1_cmd_valid(slice2_ch1_cmd_valid),
    .ch1_cmd_fire(slice2_ch1_cmd_fire),
    .ch1_cmd_data(slice2_ch1_cmd_data),
    .ch1_cmd_ready(slice2_ch1_cmd_ready),
    .ch1_wb_valid(slice2_ch1_wb_valid),
    .ch1_wb_data(slice2_ch1_wb_data),
    .ch1_wb_reg(slice2_ch1_wb_reg),
    .ch1_wb_thread(slice2_ch1_wb_thread),
    .res1_valid(slice2_res1_valid),
    .res1_data(slice2_res1_data),
    .res1_tag(slice2_res1_tag),
    .iss_valid(slice2_iss_valid),
    .iss_data(slice2_iss_data),
    .iss_credit(slice2_iss_credit),
    .queue_space(queue_space)
  );

  adu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .preferred_target(preferred_target[3]),
    .issue_stop(issue_stop[3]),
    .issue_oldest(issue_oldest[3]),
    .ch0_cmd_valid(slice3_ch0_cmd_valid),
    .ch0_cmd_fire(slice3_ch0_cmd_fire),
    .ch0_cmd_data(slice3_ch0_cmd_data),
    .ch0_cmd_ready(slice3_ch0_cmd_ready),
    .ch0_wb_valid(slice3_ch0_wb_valid),
    .ch0_wb_data(slice3_ch0_wb_data),
    .ch0_wb_reg(slice3_ch0_wb_reg),
    .ch0_wb_thread(slice3_ch0_wb_thread),
    .res0_valid(slice3_res0_valid),
    .res0_data(slice3_res0_data),
    .res0_tag(slice3_res0_tag),
    .ch1_cmd_valid(slice3_ch1_cmd_valid),
    .ch1_cmd_fire(slice3_ch1_cmd_fire),
    .ch1_cmd_data(slice3_ch1_cmd_data),
    .ch1_cmd_ready(slice3_ch1_cmd_ready),
    .ch1_wb_valid(slice3_ch1_wb_valid),
    .ch1_wb_data(slice3_ch1_wb_data),
    .ch1_wb_reg(slice3_ch1_wb_reg),
    .ch1_wb_thread(slice3_ch1_wb_thread),
    .res1_valid(slice3_res1_valid),
    .res1_data(slice3_res1_data),
    .res1_tag(slice3_res1_tag),
    .iss_valid(slice3_iss_valid),
    .iss_data(slice3_iss_data),
    .iss_credit(slice3_iss_credit),
    .queue_space(queue_space)
  );

  // accelerator queue partition
  adu_queue u_queue (
    .clk(clk),
    .rst_n(queue_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .issue_slot(issue_slot),
    .queue_space(queue_space),
    .slice0_iss_valid(slice0_iss_valid),
    .slice0_iss_data(slice0_iss_data),
    .slice0_iss_credit(slice0_iss_credit),
    .slice0_res0_valid(slice0_res0_valid),
    .slice0_res0_data(slice0_res0_data),
    .slice0_res0_tag(slice0_res0_tag),
    .slice0_res1_valid(slice0_res1_valid),
    .slice0_res1_data(slice0_res1_data),
    .slice0_res1_tag(slice0_res1_tag),
    .slice1_iss_valid(slice1_iss_valid),
    .slice1_iss_data(slice1_iss_data),
    .slice1_iss_credit(slice1_iss_credit),
    .slice1_res0_valid(slice1_res0_valid),
    .slice1_res0_data(slice1_res0_data),
    .slice1_res0_tag(slice1_res0_tag),
    .slice1_res1_valid(slice1_res1_valid),
    .slice1_res1_data(slice1_res1_data),
    .slice1_res1_tag(slice1_res1_tag),
    .slice2_iss_valid(slice2_iss_valid),
    .slice2_iss_data(slice2_iss_data),
    .slice2_iss_credit(slice2_iss_credit),
    .slice2_res0_valid(slice2_res0_valid),
    .slice2_res0_data(slice2_res0_data),
    .slice2_res0_tag(slice2_res0_tag),
    .slice2_res1_valid(slice2_res1_valid),
    .slice2_res1_data(slice2_res1_data),
    .slice2_res1_tag(slice2_res1_tag),
    .slice3_iss_valid(slice3_iss_valid),
    .slice3_iss_data(slice3_iss_data),
    .slice3_iss_credit(slice3_iss_credit),
    .slice3_res0_valid(slice3_res0_valid),
    .slice3_res0_data(slice3_res0_data),
    .slice3_res0_tag(slice3_res0_tag),
    .slice3_res1_valid(slice3_res1_valid),
    .slice3_res1_data(slice3_res1_data),
    .slice3_res1_tag(slice3_res1_tag),
    .acc0_cmd_valid(queue_acc0_cmd_valid),
    .acc0_cmd_data(queue_acc0_cmd_data),
    .acc0_cmd_credit(queue_acc0_cmd_credit),
    .acc0_res_valid(queue_acc0_res_valid),
    .acc0_res_data(queue_acc0_res_data),
    .acc0_res_credit(queue_acc0_res_credit),
    .acc1_cmd_valid(queue_acc1_cmd_valid),
    .acc1_cmd_data(queue_acc1_cmd_data),
    .acc1_cmd_credit(queue_acc1_cmd_credit),
    .acc1_res_valid(queue_acc1_res_valid),
    .acc1_res_data(queue_acc1_res_data),
    .acc1_res_credit(queue_acc1_res_credit),
    .acc2_cmd_valid(queue_acc2_cmd_valid),
    .acc2_cmd_data(queue_acc2_cmd_data),
    .acc2_cmd_credit(queue_acc2_cmd_credit),
    .acc2_res_valid(queue_acc2_res_valid),
    .acc2_res_data(queue_acc2_res_data),
    .acc2_res_credit(queue_acc2_res_credit),
    .acc3_cmd_valid(queue_acc3_cmd_valid),
    .acc3_cmd_data(queue_acc3_cmd_data),
    .acc3_cmd_credit(queue_acc3_cmd_credit),
    .acc3_res_valid(queue_acc3_res_valid),
    .acc3_res_data(queue_acc3_res_data),
    .acc3_res_credit(queue_acc3_res_credit),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_rep_valid(cfg_rep_valid),
    .cfg_rep_data(cfg_rep_data),
    .cfg_rep_tag(cfg_rep_tag)
  );

endmodule
