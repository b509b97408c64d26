// Kloof-KVP shared constants, field positions and codes
package kloof_pkg;

  // Lane pipeline
  localparam int LATENCY = 10;
  localparam int REQ_W = 160;
  localparam int RSP_W = 32;
  localparam int ENTRY_W = 128;
  localparam int INDEX_W = 24;
  localparam int BUCKET_W = 9;
  localparam int ROWS = 9;
  localparam int SEED_W = ROWS * INDEX_W;
  localparam int ADDR_W = 48;
  localparam int END_W = 49;

  // Request fields
  localparam int REQ_TAG_HI = 159;
  localparam int REQ_TAG_LO = 132;
  localparam int REQ_INDEX_HI = 131;
  localparam int REQ_INDEX_LO = 108;
  localparam int REQ_GEN_HI = 107;
  localparam int REQ_GEN_LO = 100;
  localparam int REQ_PD_HI = 99;
  localparam int REQ_PD_LO = 84;
  localparam int REQ_ACC_HI = 83;
  localparam int REQ_ACC_LO = 80;
  localparam int REQ_ADDR_HI = 79;
  localparam int REQ_ADDR_LO = 32;
  localparam int REQ_LEN_HI = 31;
  localparam int REQ_LEN_LO = 0;

  // Entry fields
  localparam int ENT_INDEX_HI = 127;
  localparam int ENT_INDEX_LO = 104;
  localparam int ENT_GEN_HI = 103;
  localparam int ENT_GEN_LO = 96;
  localparam int ENT_PD_HI = 95;
  localparam int ENT_PD_LO = 80;
  localparam int ENT_RIGHTS_HI = 79;
  localparam int ENT_RIGHTS_LO = 76;
  localparam int ENT_VALID = 75;
  localparam int ENT_START_HI = 74;
  localparam int ENT_START_LO = 27;
  localparam int ENT_LEN_HI = 26;
  localparam int ENT_LEN_LO = 0;

  // Lookup status
  localparam logic [3:0] ST_SUCCESS = 4'h0;
  localparam logic [3:0] ST_NO_ENTRY = 4'h1;
  localparam logic [3:0] ST_WRONG_GEN = 4'h2;
  localparam logic [3:0] ST_WRONG_PD = 4'h3;
  localparam logic [3:0] ST_NO_RIGHTS = 4'h4;
  localparam logic [3:0] ST_OUT_OF_BOUNDS = 4'h5;

  // Maintenance command
  localparam int CMD_W = 144;
  localparam int CPL_W = 16;
  localparam logic [3:0] OP_INSERT = 4'h1;
  localparam logic [3:0] OP_INVALIDATE = 4'h2;

  // Completion status
  localparam logic [3:0] CPL_INSERTED = 4'h0;
  localparam logic [3:0] CPL_UPDATED = 4'h1;
  localparam logic [3:0] CPL_STASHED = 4'h2;
  localparam logic [3:0] CPL_INVALIDATED = 4'h3;
  localparam logic [3:0] CPL_FULL = 4'h8;
  localparam logic [3:0] CPL_NOT_FOUND = 4'h9;
  localparam logic [3:0] CPL_BAD_OPCODE = 4'hA;

  // Stash and frame
  localparam int STASH_ENTRIES = 4;
  localparam int FRAME = 16;
  localparam logic [3:0] SLOT_CYCLE = 4'd15;
  localparam int SWEEP_CYCLES = 256;

  // Reset values of the seed rows: way 0 rows 0 to 8, then way 1 rows 0 to 8
  localparam logic [2*SEED_W-1:0] SEED_RESET = {
    24'h5e188e, 24'hdefa15, 24'hef2879, 24'hbfbc6f, 24'h5a03c8, 24'h14b327,
    24'h03ae7e, 24'hf9e190, 24'hbe66b4, 24'h894970, 24'hf5cde6, 24'hc96773,
    24'h847441, 24'h4a347f, 24'h5d98d0, 24'hef7011, 24'h45d16e, 24'h36ed59
  };
  localparam logic [7:0] KICK_BOUND_RESET = 8'd32;

  // Register ring
  localparam int RING_W = 32;
  localparam logic [7:0] RING_NODE_DEFAULT = 8'h01;
  localparam logic [7:0] RA_SEED_FIRST = 8'h00;
  localparam logic [7:0] RA_SEED_LAST = 8'h11;
  localparam logic [7:0] RA_KICK_BOUND = 8'h12;
  localparam logic [7:0] RA_CONTROL = 8'h13;
  localparam logic [7:0] RA_STATUS = 8'h14;
  localparam logic [7:0] RA_INFO = 8'h15;
  localparam logic [7:0] RA_COUNTER_FIRST = 8'h20;

endpackage
