// Coarse-depth unit: tile lookup, depth cull and tile updates.
module hsr_coarse
  import hsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst,      // synchronous, from the top's rst_q
  input  logic                    adv_next,      // advance for the next cycle (A1)

  // WEST EDGE: stamp port register
  input  logic                    stamp_in_valid,
  input  logic [STAMP_BITS-1:0]   stamp_in,

  // NORTH EDGE: tile-update port register
  input  logic                    tile_upd_in_valid,
  input  logic [TU_BITS-1:0]      tile_upd_in,

  // EAST EDGE: quads 0 to 3
  output logic [4*SQUAD_BITS-1:0] quad_out,

  // RING
  input  logic                    ring_clk,
  input  logic                    ring_rst,
  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,

  // SCAN
  input  logic                    scan_en,
  input  logic [LEVEL_CHAINS-1:0] scan_in,
  output logic [LEVEL_CHAINS-1:0] scan_out
);

  // LOCAL RESET AND ADVANCE
  logic rst_l;
  logic ring_rst_l;
  logic advance;

  always_ff @(posedge clk) begin
    rst_l <= core_rst;
    advance <= adv_next;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_l <= ring_rst;
  end

  // PIPELINE CLOCK GATES
  logic pipe_enable;
  logic c1_clk;
  logic c2_clk;
  logic c3_clk;

  assign pipe_enable = advance | rst_l;

  hsr_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  hsr_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  hsr_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  // C1 INPUT REGISTER
  // The tile row and column are decoded ahead of C1, because a binary select
  // of the 1,024 valid flags needs large buffer trees on its low bits.
  logic                  c1_valid;
  logic [STAMP_BITS-1:0] c1_stamp;
  logic [31:0]           c1_row;          // one-hot tile index [9:5]
  logic [31:0]           c1_column;       // one-hot tile index [4:0]

  always_ff @(posedge c1_clk) begin
    if (rst_l) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= stamp_in_valid;
    end
  end

  always_ff @(posedge c1_clk) begin
    c1_stamp <= stamp_in;
    c1_row <= 32'd1 << stamp_in[ST_Y + 2 +: 5];
    c1_column <= 32'd1 << stamp_in[ST_X + 2 +: 5];
  end

  // C1 TILE ADDRESS
  logic [POS_BITS-1:0] c1_x;
  logic [POS_BITS-1:0] c1_y;
  logic [9:0]          c1_index;
  logic [5:0]          c1_tag;
  logic [1:0]          c1_bank;
  logic [6:0]          c1_word;
  logic                c1_half;

  assign c1_x = c1_stamp[ST_X +: POS_BITS];
  assign c1_y = c1_stamp[ST_Y +: POS_BITS];
  assign c1_index = {c1_y[6:2], c1_x[6:2]};
  assign c1_tag = {c1_y[9:7], c1_x[9:7]};
  assign c1_bank = c1_index[1:0];
  assign c1_word = c1_index[8:2];
  assign c1_half = c1_index[9];

  // C1 CLASSES
  logic                      c1_ztest;
  logic                      c1_zwrite;
  logic                      c1_zfail_effects;
  logic                      c1_clear;
  logic                      c1_poison;
  logic                      c1_inval;
  logic [3:0][1:0]           c1_class;
  logic [3:0][QUAD_BITS-1:0] c1_quad;

  assign c1_ztest = c1_stamp[ST_ZTEST];
  assign c1_zwrite = c1_stamp[ST_ZWRITE];
  assign c1_zfail_effects = c1_stamp[ST_ZFAIL];
  assign c1_clear = c1_valid & c1_stamp[ST_CLEAR];
  assign c1_poison = c1_valid & c1_zwrite & ~c1_ztest;
  assign c1_inval = c1_clear | c1_poison;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      c1_quad[q] = c1_stamp[ST_QUAD0 + q*QUAD_BITS +: QUAD_BITS];
      if (!c1_valid) begin
        c1_class[q] = CLASS_UNTESTED;
      end else if (c1_zfail_effects) begin
        c1_class[q] = CLASS_OBSERVER;
      end else if (!c1_ztest) begin
        c1_class[q] = CLASS_UNTESTED;
      end else if (c1_zwrite && !c1_quad[q][Q_BLEND] && !c1_quad[q][Q_DISCARD]) begin
        c1_class[q] = CLASS_KILLER;
      end else begin
        c1_class[q] = CLASS_KILLABLE;
      end
    end
  end

  // DEPTH COMPARE
  // Written as a two-level tree of 4-bit groups because a plain compare maps
  // to a ripple chain, which is too slow behind the SRAM read and in the
  // minimum tree.
  function automatic logic farther(input logic [DEPTH_BITS-1:0] a, input logic [DEPTH_BITS-1:0] b);
    logic [DEPTH_BITS-1:0]   bit_greater;
    logic [DEPTH_BITS-1:0]   bit_equal;
    logic [DEPTH_BITS/4-1:0] group_greater;
    logic [DEPTH_BITS/4-1:0] group_equal;
    logic                    greater;
    logic                    equal_above;
    bit_greater = a & ~b;
    bit_equal = ~(a ^ b);
    for (int g = 0; g < DEPTH_BITS/4; g++) begin
      group_greater[g] = bit_greater[4*g+3]
                       | bit_equal[4*g+3] & bit_greater[4*g+2]
                       | bit_equal[4*g+3] & bit_equal[4*g+2] & bit_greater[4*g+1]
                       | bit_equal[4*g+3] & bit_equal[4*g+2] & bit_equal[4*g+1] & bit_greater[4*g];
      group_equal[g] = &bit_equal[4*g +: 4];
    end
    greater = 1'b0;
    equal_above = 1'b1;
    for (int g = DEPTH_BITS/4 - 1; g >= 0; g--) begin
      greater = greater | equal_above & group_greater[g];
      equal_above = equal_above & group_equal[g];
    end
    return greater;
  endfunction

  // C1 NEAREST COVERED DEPTH
  // All six pairwise compares run in parallel and select the first covered
  // pixel that no other covered pixel beats. Coverage enters only the
  // selection to keep its fanout small, so a quad without coverage yields 0.
  logic [3:0][DEPTH_BITS-1:0] c1_min_depth;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0][DEPTH_BITS-1:0] depth;
      logic [3:0]                 covered;
      logic [3:0][3:0]            nearer;       // nearer[i][j]: pixel i is nearer than pixel j
      logic [3:0]                 pick;
      for (int p = 0; p < 4; p++) begin
        depth[p] = c1_quad[q][Q_DEPTH + p*DEPTH_BITS +: DEPTH_BITS];
        covered[p] = c1_quad[q][Q_COV + p];
      end
      nearer = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < i; j++) begin
          nearer[i][j] = farther(depth[j], depth[i]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        pick[i] = covered[i];
        for (int j = 0; j < 4; j++) begin
          if (j < i) begin
            pick[i] = pick[i] & (~covered[j] | nearer[i][j]);
          end else if (j > i) begin
            pick[i] = pick[i] & (~covered[j] | ~nearer[j][i]);
          end
        end
      end
      c1_min_depth[q] = '0;
      for (int p = 0; p < 4; p++) begin
        c1_min_depth[q] = c1_min_depth[q] | ({DEPTH_BITS{pick[p]}} & depth[p]);
      end
    end
  end

  // EPOCH AND GUARD
  logic [EPOCH_BITS-1:0] epoch;
  logic [EPOCH_BITS-1:0] epoch_next;
  logic [GUARD_BITS-1:0] guard;
  logic                  guard_load;
  logic                  guard_idle;       // guard is zero
  logic                  epoch_wrap;       // a clear from epoch 63 to 0

  // Late updates of a frame can arrive until GUARD_LOAD advances after the
  // clear that ends it, and its epoch comes round again only after a clear
  // from 63 to 0. That clear starts the guard as well.
  assign epoch_wrap = advance & c1_clear & (epoch == '1);
  assign guard_load = rst_l | (advance & c1_poison) | epoch_wrap;

  always_comb begin
    epoch_next = epoch;
    if (rst_l) begin
      epoch_next = '0;
    end else if (advance & c1_clear) begin
      epoch_next = epoch + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    epoch <= epoch_next;
  end

  // The guard counts advances, not cycles, so that a stall between a
  // poisoning stamp and its dispatch cannot shorten it.
  always_ff @(posedge clk) begin
    if (guard_load) begin
      guard <= GUARD_BITS'(GUARD_LOAD);
      guard_idle <= 1'b0;
    end else begin
      if (advance && guard != '0) begin
        guard <= guard - 1'b1;
      end
      guard_idle <= (guard == '0) | (advance & (guard == GUARD_BITS'(1)));
    end
  end

  // TILE-UPDATE REGISTER (U1)
  // The epoch match, the valid-flag decode and the half-word masks are
  // registered with the update, which keeps the write edge short. The match
  // is against the epoch that U1 will see.
  logic               u1_valid;
  logic [1:0]         u1_bank;
  logic [6:0]         u1_word;
  logic [31:0]        u1_entry;            // {2'b00, tag, zfar}
  logic               u1_epoch_match;
  logic [31:0]        u1_row;              // one-hot tile index [9:5]
  logic [31:0]        u1_column;           // one-hot tile index [4:0]
  logic [3:0]         u1_upper_mask;       // bank b writes its upper half
  logic [3:0]         u1_lower_mask;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= tile_upd_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_bank <= tile_upd_in[TU_X +: 2];
    u1_word <= {tile_upd_in[TU_Y +: 4], tile_upd_in[TU_X + 2 +: 3]};
    u1_entry <= {2'b00, tile_upd_in[TU_Y + 5 +: 3], tile_upd_in[TU_X + 5 +: 3], tile_upd_in[TU_ZFAR +: DEPTH_BITS]};
    u1_epoch_match <= tile_upd_in[TU_EPOCH +: EPOCH_BITS] == epoch_next;
    u1_row <= 32'd1 << tile_upd_in[TU_Y +: 5];
    u1_column <= 32'd1 << tile_upd_in[TU_X +: 5];
    for (int b = 0; b < 4; b++) begin
      u1_upper_mask[b] <= tile_upd_in[TU_Y + 4] & (tile_upd_in[TU_X +: 2] == 2'(b));
      u1_lower_mask[b] <= ~tile_upd_in[TU_Y + 4] & (tile_upd_in[TU_X +: 2] == 2'(b));
    end
  end

  // TILE-UPDATE WRITE
  logic       u1_write;
  logic [3:0] bank_write;

  assign u1_write = u1_valid & u1_epoch_match & guard_idle & ~rst_l;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = u1_write & (u1_bank == 2'(b));
    end
  end

  // READ EDGE EVENTS
  logic read_edge;
  logic inval_edge;
  logic c1_conflict;

  assign read_edge = advance & c1_valid;
  assign inval_edge = advance & c1_inval;
  assign c1_conflict = u1_write & (u1_bank == c1_bank) & (u1_word == c1_word);

  // TILE VALID FLAGS
  logic c1_tile_valid;

  hsr_coarse_tile_valid u_tile_valid (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear       (rst_l | inval_edge),
    .set         (u1_write),
    .set_row     (u1_row),
    .set_column  (u1_column),
    .read_row    (c1_row),
    .read_column (c1_column),
    .read_valid  (c1_tile_valid)
  );

  // TILE SRAMS
  logic [3:0][63:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hsr_sram_2p u_sram (
      .clk           (clk),
      .read_enable   (read_edge & (c1_bank == 2'(b))),
      .read_address  (c1_word),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write[b]),
      .write_address (u1_word),
      .write_data    ({u1_entry, u1_entry}),
      .write_mask    ({{32{u1_upper_mask[b]}}, {32{u1_lower_mask[b]}}})
    );
  end

  // C2 REGISTER
  logic                       c2_valid;
  logic [3:0][QUAD_BITS-1:0]  c2_quad;
  logic [2*POS_BITS-1:0]      c2_position;
  logic [3:0][DEPTH_BITS-1:0] c2_min_depth;
  logic [3:0][1:0]            c2_class;
  logic                       c2_inval;
  logic [7:0]                 c2_select;       // one-hot {half, bank}
  logic [5:0]                 c2_tag;
  logic                       c2_tile_valid;
  logic                       c2_conflict;

  always_ff @(posedge c2_clk) begin
    if (rst_l) begin
      c2_valid <= 1'b0;
      c2_class <= '0;
      c2_inval <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_class <= c1_class;
      c2_inval <= c1_inval;
    end
  end

  // An invalidating stamp clears every flag at its own read edge, so it is
  // given a cleared flag rather than the old one of its tile.
  always_ff @(posedge c2_clk) begin
    c2_quad <= c1_quad;
    c2_position <= {c1_y, c1_x};
    c2_min_depth <= c1_min_depth;
    c2_select <= 8'd1 << {c1_half, c1_bank};
    c2_tag <= c1_tag;
    c2_tile_valid <= c1_tile_valid & ~c1_inval;
    c2_conflict <= c1_conflict;
  end

  // C2 TAG AND DEPTH TEST
  // Each bank tests its own word beside its pins and only the results are
  // gathered. The banks span the partition's height, and a gathered 32-bit
  // entry lost about 120 ps on the wires from the SRAM pins.
  logic [3:0][31:0] bank_entry;
  logic [3:0]       bank_match;
  logic [3:0][3:0]  bank_farther;
  logic             c2_hit;
  logic [3:0]       c2_farther;
  logic             cull_enable;
  logic [3:0]       c2_tested;
  logic [3:0]       c2_conflicted;
  logic [3:0]       c2_missed;
  logic [3:0]       c2_culled;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_entry[b] = c2_select[4 + b] ? bank_data[b][63:32] : bank_data[b][31:0];
      bank_match[b] = (c2_select[b] | c2_select[4 + b]) & (bank_entry[b][31:24] == {2'b00, c2_tag});
      for (int q = 0; q < 4; q++) begin
        bank_farther[b][q] = bank_match[b] & farther(c2_min_depth[q], bank_entry[b][DEPTH_BITS-1:0]);
      end
    end
  end

  assign c2_hit = c2_tile_valid & (|bank_match);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      c2_farther[q] = bank_farther[0][q] | bank_farther[1][q] | bank_farther[2][q] | bank_farther[3][q];
      c2_tested[q] = (c2_class[q] == CLASS_KILLER || c2_class[q] == CLASS_KILLABLE)
                   & (c2_quad[q][Q_COV +: 4] != 4'd0);
      c2_conflicted[q] = c2_tested[q] & c2_conflict;
      c2_missed[q] = c2_tested[q] & ~c2_conflict & ~c2_hit;
      c2_culled[q] = c2_tested[q] & ~c2_conflict & c2_hit & cull_enable & c2_farther[q];
    end
  end

  // EVENT COUNTS
  // The quad masks are registered before the popcount, and the counts once
  // more, to keep both the popcount and the counter adders off the SRAM read
  // path.
  logic [3:0]      event_culled;
  logic [3:0]      event_missed;
  logic [3:0]      event_conflicted;
  logic [2:0][3:0] count_add;

  function automatic logic [3:0] popcount(input logic [3:0] quads);
    return 4'(quads[0]) + 4'(quads[1]) + 4'(quads[2]) + 4'(quads[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (rst_l | ~advance) begin
      event_culled <= '0;
      event_missed <= '0;
      event_conflicted <= '0;
    end else begin
      event_culled <= c2_culled;
      event_missed <= c2_missed;
      event_conflicted <= c2_conflicted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_l) begin
      count_add <= '0;
    end else begin
      count_add[0] <= popcount(event_culled);
      count_add[1] <= popcount(event_missed);
      count_add[2] <= popcount(event_conflicted);
    end
  end

  // C3 OUTPUT REGISTER
  logic [3:0][3:0]                   c3_coverage;
  logic [3:0][1:0]                   c3_class;
  logic                              c3_inval;
  logic [3:0][QUAD_BITS-Q_DEPTH-1:0] c3_payload;    // depths, blend, discard, handle
  logic [2*POS_BITS-1:0]             c3_position;
  logic [EPOCH_BITS-1:0]             c3_epoch;

  always_ff @(posedge c3_clk) begin
    if (rst_l) begin
      c3_coverage <= '0;
      c3_class <= '0;
      c3_inval <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        c3_coverage[q] <= c2_valid & ~c2_culled[q] ? c2_quad[q][Q_COV +: 4] : 4'd0;
      end
      c3_class <= c2_class;
      c3_inval <= c2_inval;
    end
  end

  always_ff @(posedge c3_clk) begin
    for (int q = 0; q < 4; q++) begin
      c3_payload[q] <= c2_quad[q][QUAD_BITS-1:Q_DEPTH];
    end
    c3_position <= c2_position;
    c3_epoch <= epoch;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_out[q*SQUAD_BITS + Q_COV +: 4] = c3_coverage[q];
      quad_out[q*SQUAD_BITS + Q_DEPTH +: QUAD_BITS - Q_DEPTH] = c3_payload[q];
      quad_out[q*SQUAD_BITS + L_X +: POS_BITS] = c3_position[0 +: POS_BITS];
      quad_out[q*SQUAD_BITS + L_Y +: POS_BITS] = c3_position[POS_BITS +: POS_BITS];
      quad_out[q*SQUAD_BITS + L_EPOCH +: EPOCH_BITS] = c3_epoch;
      quad_out[q*SQUAD_BITS + SQ_CLASS +: 2] = c3_class[q];
      quad_out[q*SQUAD_BITS + SQ_INVAL] = c3_inval;
    end
  end

  // RING NODE
  hsr_ring_node #(
    .COUNTERS   (3),
    .HAS_ENABLE (1)
  ) u_ring_node (
    .clk            (clk),
    .rst            (rst_l),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_l),
    .node_id        (3'd1),
    .count_add      (count_add),
    .enable         (cull_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // SCAN
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
