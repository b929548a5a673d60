// Shared encodings and types of the snoop and lock agent.
package sla_pkg;

  // SIZES
  localparam int CORES = 4;
  localparam int WAYS = 8;
  localparam int SETS = 512;
  localparam int LINE_BITS = 34;        // PA[38:5]
  localparam int TAG_BITS = 24;         // PA[38:15]
  localparam int WAY_PAYLOAD_BITS = 33;
  localparam int WAY_BITS = 40;
  localparam int ROW_BITS = WAYS * WAY_BITS;
  localparam int DATA_BITS = 256;
  localparam int WORDS = 4;

  // OPCODES
  localparam logic [3:0] OP_READ_SHARED = 4'd0;
  localparam logic [3:0] OP_READ_UNIQUE = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;
  localparam logic [3:0] OP_INVALIDATE = 4'd4;

  // RESPONSE OUTCOMES
  localparam logic [2:0] RSP_MISS = 3'd0;
  localparam logic [2:0] RSP_HIT = 3'd1;
  localparam logic [2:0] RSP_UPDATE = 3'd2;
  localparam logic [2:0] RSP_LOCKED = 3'd3;
  localparam logic [2:0] RSP_RETRY = 3'd4;
  localparam logic [2:0] RSP_NO_VICTIM = 3'd5;
  localparam logic [2:0] RSP_BAD_CMD = 3'd6;
  localparam logic [2:0] RSP_MISS_REPLACE = 3'd7;

  // MESI STATES
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // CORE MESSAGE KINDS
  localparam logic [1:0] MSG_SNOOP_SHARED = 2'd0;
  localparam logic [1:0] MSG_SNOOP_INVALIDATE = 2'd1;
  localparam logic [1:0] MSG_UPDATE = 2'd2;

  // LOCK STATUS
  localparam logic [1:0] LOCK_GRANTED = 2'd0;
  localparam logic [1:0] LOCK_ABSENT = 2'd1;
  localparam logic [1:0] LOCK_LOCKED_OTHER = 2'd2;
  localparam logic [1:0] LOCK_LAST_WAY = 2'd3;
  localparam logic [1:0] UNLOCK_DONE = 2'd0;
  localparam logic [1:0] UNLOCK_NOT_OWNER = 2'd1;

  // POISONED BEAT CHECK BYTE FLIP
  localparam logic [7:0] POISON_FLIP = 8'h03;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SLOT_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERR_INJECT = 8'h03;
  localparam logic [7:0] REG_TAG_CE = 8'h04;
  localparam logic [7:0] REG_TAG_UE = 8'h05;
  localparam logic [7:0] REG_LINE_CE = 8'h06;
  localparam logic [7:0] REG_LINE_UE = 8'h07;
  localparam logic [7:0] REG_RETRIES = 8'h08;
  localparam logic [7:0] REG_SLOT_BASE = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h534C_4101;

  // WAY PAYLOAD
  typedef struct packed {
    logic [3:0] presence;
    logic [1:0] owner;
    logic lock;
    logic [1:0] state;
    logic [TAG_BITS-1:0] tag;
  } way_t;

  // BUS SNOOP AS SEEN BY A BANK (data stays in ingress staging)
  typedef struct packed {
    logic [3:0] opcode;
    logic [2:0] source;
    logic [7:0] id;
    logic [2:0] size;
    logic [LINE_BITS-1:0] line;
  } snoop_t;

endpackage
