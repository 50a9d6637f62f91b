// Aoudad-NLB shared constants

package nlb_pkg;

  // downlink kinds
  localparam logic [2:0] DN_CMD = 3'd0;
  localparam logic [2:0] DN_Q = 3'd1;
  localparam logic [2:0] DN_K = 3'd2;
  localparam logic [2:0] DN_V = 3'd3;
  localparam logic [2:0] DN_Y = 3'd4;
  localparam logic [2:0] DN_W = 3'd5;

  // uplink kinds
  localparam logic [2:0] UP_PROJ = 3'd0;
  localparam logic [2:0] UP_SUM = 3'd1;
  localparam logic [2:0] UP_ACC = 3'd2;
  localparam logic [2:0] UP_ZP = 3'd3;

  // tile command opcodes and flags
  localparam logic [3:0] OP_PROJECT = 4'd1;
  localparam logic [3:0] OP_BLOCK = 4'd2;
  localparam logic [3:0] OP_OUTPUT = 4'd3;
  localparam int FLAG_FIRST = 4;
  localparam int FLAG_LAST = 5;

  // credit wires
  localparam int CREDIT_Q = 0;
  localparam int CREDIT_CMD = 1;
  localparam int CREDIT_K = 2;
  localparam int CREDIT_V = 3;
  localparam int CMD_FIFO_DEPTH = 4;

  // job kinds
  localparam logic [1:0] JOB_WEIGHTS = 2'd0;
  localparam logic [1:0] JOB_PROJECT = 2'd1;
  localparam logic [1:0] JOB_ATTEND = 2'd2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_JOB = 12'h00C;
  localparam logic [11:0] REG_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_4201;

  // floating-point unit latencies
  localparam int FP32_ADD_LATENCY = 4;
  localparam int FP32_MUL_LATENCY = 3;

  // row-max path, tile port to tile port
  localparam int RMAX_LATENCY = 4;

endpackage
