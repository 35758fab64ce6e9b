package adu_pkg;

  // command fields, as presented on a core command port
  localparam int CMD_TARGET_HI = 127;
  localparam int CMD_TARGET_LO = 125;
  localparam int CMD_THREAD_HI = 124;
  localparam int CMD_THREAD_LO = 122;
  localparam int CMD_RD_HI = 121;
  localparam int CMD_RD_LO = 116;
  localparam int CMD_RS_VALID = 115;
  localparam int CMD_RS_HI = 114;
  localparam int CMD_RS_LO = 109;
  localparam int CMD_OPCODE_HI = 108;
  localparam int CMD_OPCODE_LO = 104;
  localparam int CMD_OPB_HI = 103;
  localparam int CMD_OPB_LO = 64;
  localparam int CMD_OPA_HI = 63;
  localparam int CMD_OPA_LO = 0;

  // issued command: return tag above the 112-bit payload
  localparam int ISS_TAG_HI = 127;
  localparam int ISS_TAG_LO = 112;
  localparam int ISS_TARGET_HI = 111;
  localparam int ISS_TARGET_LO = 109;
  localparam int ISS_OPCODE_HI = 108;
  localparam int ISS_OPCODE_LO = 104;

  // return tag fields, counted within the 16-bit tag
  localparam int TAG_SLICE_HI = 15;
  localparam int TAG_SLICE_LO = 14;
  localparam int TAG_CHANNEL = 13;
  localparam int TAG_THREAD_HI = 12;
  localparam int TAG_THREAD_LO = 10;
  localparam int TAG_RD_HI = 9;
  localparam int TAG_RD_LO = 4;

  // accelerator result port
  localparam int RES_TAG_HI = 79;
  localparam int RES_TAG_LO = 64;

  // targets
  localparam logic [2:0] TARGET_CONFIG = 3'd7;

  // sizes shared across partition boundaries
  localparam int PAYLOAD_BITS = 112;
  // issue credits: 5 entries cover the 5-cycle credit loop, and 5 more hold commands that wait
  // for a queue or whose credit pulse waits behind another
  localparam int ISSUE_FIFO_DEPTH = 10;
  localparam int ACC_PORT_FIFO_DEPTH = 4;
  localparam int RESULT_CREDITS = 8;

  // configuration registers (operand B [71:64] is the address, opcode 1 writes)
  localparam logic [4:0] CFG_OPCODE_WRITE = 5'd1;
  localparam logic [7:0] CFG_ADDR_ID = 8'h00;
  localparam logic [7:0] CFG_ADDR_CONTROL = 8'h01;
  localparam logic [7:0] CFG_ADDR_STATUS = 8'h02;
  localparam logic [7:0] CFG_ADDR_TEMPERATURE = 8'h03;
  localparam logic [7:0] CFG_ADDR_ALARM_COUNT = 8'h04;
  localparam logic [7:0] CFG_ADDR_SCRATCH = 8'h05;
  localparam logic [63:0] CFG_ID_VALUE = 64'h0000_0001_4144_5501;

endpackage
