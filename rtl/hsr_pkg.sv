// Sizes, field positions and helpers shared by every Adige-HSR level.
package hsr_pkg;

  // Not every level reads every field, so unused parameters are waived here.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int SB_ENTRIES  = 128;              // scoreboard entries per slice
  localparam int SB_BITS     = $clog2(SB_ENTRIES);
  localparam int WINDOW      = 128;              // window slots per slice
  localparam int SLOT_BITS   = 7;
  localparam int R_MAX       = 2048;             // late-depth round trip, clk cycles
  localparam int GUARD_LOAD  = R_MAX + 139;      // advances, 137 from a stamp's read edge to the receiver, 2 from an update to its write
  localparam int GUARD_BITS  = $clog2(GUARD_LOAD + 1);
  localparam int EPOCH_BITS  = 6;
  localparam int CREDIT_BITS = 6;
  localparam int COUNT_BITS  = 32;

  // STAMP
  localparam int STAMP_BITS  = 560;
  localparam int QUAD_BITS   = 134;
  localparam int DEPTH_BITS  = 24;
  localparam int HANDLE_BITS = 32;
  localparam int POS_BITS    = 10;

  localparam int ST_X        = 0;
  localparam int ST_Y        = 10;
  localparam int ST_CLEAR    = 20;
  localparam int ST_ZTEST    = 21;
  localparam int ST_ZWRITE   = 22;
  localparam int ST_ZFAIL    = 23;
  localparam int ST_QUAD0    = 24;

  // QUAD AND LANE FIELDS
  localparam int Q_COV       = 0;
  localparam int Q_DEPTH     = 4;
  localparam int Q_BLEND     = 100;
  localparam int Q_DISCARD   = 101;
  localparam int Q_HANDLE    = 102;
  localparam int L_X         = 134;
  localparam int L_Y         = 144;
  localparam int L_EPOCH     = 154;
  localparam int LANE_BITS   = 160;

  // SLICE INPUT QUAD: lane bits, then class and invalidate
  localparam int SQ_CLASS    = 160;              // two bits
  localparam int SQ_INVAL    = 162;
  localparam int SQUAD_BITS  = 163;

  // QUAD CLASSES
  localparam logic [1:0] CLASS_UNTESTED = 2'd0;
  localparam logic [1:0] CLASS_KILLABLE = 2'd1;
  localparam logic [1:0] CLASS_KILLER   = 2'd2;
  localparam logic [1:0] CLASS_OBSERVER = 2'd3;

  // TILE UPDATE
  localparam int TU_ZFAR     = 0;
  localparam int TU_X        = 24;
  localparam int TU_Y        = 32;
  localparam int TU_EPOCH    = 40;
  localparam int TU_BITS     = 46;

  // RING
  localparam int RING_BITS   = 8;
  localparam int OP_READ     = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_READ_RSP = 2;
  localparam int OP_WRITE_RSP = 3;

  // SCAN CHAINS PER LEVEL: clk, then ring_clk
  localparam int LEVEL_CHAINS = 2;
  localparam int TOP_CHAINS   = 12;

  // Scoreboard index: XOR of the position's SB_BITS-wide groups.
  function automatic logic [SB_BITS-1:0] sb_index(input logic [2*POS_BITS-1:0] pos);
    logic [SB_BITS-1:0] folded;
    folded = '0;
    for (int bit_index = 0; bit_index < 2*POS_BITS; bit_index++) begin
      folded[bit_index % SB_BITS] = folded[bit_index % SB_BITS] ^ pos[bit_index];
    end
    return folded;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
