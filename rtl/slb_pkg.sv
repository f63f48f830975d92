// every unit takes the package whole, so each uses only some of the constants
// verilator lint_off UNUSEDPARAM
package slb_pkg;

  // descriptor fields
  localparam int DESC_WIDTH = 384;
  localparam int TUPLE_WIDTH = 296;
  localparam int DESC_SRC_ADDR_LSB = 0;
  localparam int DESC_DST_ADDR_LSB = 128;
  localparam int DESC_SRC_PORT_LSB = 256;
  localparam int DESC_DST_PORT_LSB = 272;
  localparam int DESC_PROTOCOL_LSB = 288;
  localparam int DESC_SYN = 296;
  localparam int DESC_ACK = 297;
  localparam int DESC_FIN = 298;
  localparam int DESC_RST = 299;
  localparam int DESC_IPV6 = 300;
  localparam int DESC_MSS_CODE_LSB = 301;
  localparam int DESC_SEQ_LSB = 304;
  localparam int DESC_ACK_NUMBER_LSB = 336;
  localparam int DESC_HANDLE_LSB = 368;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;

  // decision fields
  localparam int DEC_WIDTH = 96;
  localparam int DEC_HANDLE_LSB = 0;
  localparam int DEC_ENGINE_LSB = 16;
  localparam int DEC_ACTION_LSB = 24;
  localparam int DEC_COOKIE_LSB = 26;
  localparam int DEC_BANK_LSB = 58;
  localparam int DEC_BUCKET_LSB = 61;
  localparam int DEC_WAY_LSB = 69;
  localparam int DEC_HIT = 71;
  localparam int DEC_INSTALLED = 72;
  localparam int DEC_RELEASED = 73;
  localparam int DEC_UNVALIDATED = 74;
  localparam int DEC_FULL = 75;
  localparam int DEC_CLOSED = 76;
  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_SYNACK = 2'd1;
  localparam logic [1:0] ACTION_STEER = 2'd2;
  localparam logic [1:0] ACTION_DROP = 2'd3;

  // flow hash: bit j of the hash is the parity of tuple[i] & key[i + j]
  localparam int HASH_WIDTH = 103;
  localparam int HASH_KEY_WIDTH = 398;
  localparam logic [HASH_KEY_WIDTH-1:0] HASH_KEY =
    398'h2829b003210108082a115c70220081481b04001206001604f123311911a148000424e86006446924300810041142d4d122;
  localparam int HASH_BANK_LSB = 0;
  localparam int HASH_BUCKET_LSB = 3;
  localparam int HASH_TAG_LSB = 11;
  localparam int HASH_HAZARD_TAG_LSB = 59;
  localparam int HASH_MAP_INDEX_LSB = 91;

  // cookie rotations, round r at index r - 1
  localparam logic [3:0][4:0] COOKIE_ROTATION = {5'd25, 5'd19, 5'd12, 5'd7};

  // command opcodes; CONTROL writes travel as OP_CONTROL, which COMMAND does not accept
  localparam logic [3:0] OP_MAP_WRITE = 4'd1;
  localparam logic [3:0] OP_MAP_SWAP = 4'd2;
  localparam logic [3:0] OP_KEY_STAGE = 4'd3;
  localparam logic [3:0] OP_SLOT_ADVANCE = 4'd4;
  localparam logic [3:0] OP_EPOCH_ADVANCE = 4'd5;
  localparam logic [3:0] OP_SNAPSHOT = 4'd6;
  localparam logic [3:0] OP_KEY_LOAD = 4'd7;
  localparam logic [3:0] OP_CONTROL = 4'd8;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_DATA0 = 12'h010;
  localparam logic [11:0] REG_TIME = 12'h020;
  localparam logic [11:0] REG_COUNT0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h534C_4201;
  localparam int COUNTERS = 8;

endpackage
// verilator lint_on UNUSEDPARAM
