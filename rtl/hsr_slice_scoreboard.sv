// Scoreboard pipeline of a window slice: entry lookup, bypass and depth test.
module hsr_slice_scoreboard
  import hsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_l,
  input  logic                      advance,
  input  logic                      scan_en,
  input  logic                      kill_enable,     // window kill enable, clk domain
  input  logic [SQUAD_BITS-1:0]     quad_in,
  input  logic [SLOT_BITS-1:0]      wr_ptr,          // slot written by R3 at the next advance

  output logic [LANE_BITS-1:0]      r3_quad,         // coverage after losses
  output logic                      r3_entered,      // R1 coverage was non-zero
  output logic [3:0]                r3_take,
  output logic                      r3_replace,
  output logic                      r3_inval,
  output logic [SB_BITS-1:0]        r3_index,
  output logic [3:0]                r3_loss,
  output logic [3:0]                r3_kill_valid,
  output logic [3:0]                r3_release_valid,
  output logic [3:0][SLOT_BITS-1:0] r3_kill_owner      // owner of each kill or release
);

  localparam int TAG_BITS  = 2*POS_BITS - SB_BITS;
  localparam int WORD_BITS = 1 + SLOT_BITS + DEPTH_BITS;   // pixel valid, owner, depth

  // PIPELINE CLOCK GATE
  logic pipe_clk;

  hsr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | rst_l),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // R1
  logic [3:0]                 r1_cov;
  logic [1:0]                 r1_class;
  logic                       r1_inval;
  logic [LANE_BITS-1:Q_DEPTH] r1_payload;
  logic [2*POS_BITS-1:0]      r1_pos;
  logic [3:0][DEPTH_BITS-1:0] r1_depth;
  logic [SB_BITS-1:0]         r1_index;
  logic                       r1_tested;

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      r1_cov <= '0;
      r1_class <= CLASS_UNTESTED;
      r1_inval <= 1'b0;
    end else begin
      r1_cov <= quad_in[Q_COV +: 4];
      r1_class <= quad_in[SQ_CLASS +: 2];
      r1_inval <= quad_in[SQ_INVAL];
    end
  end

  always_ff @(posedge pipe_clk) begin
    r1_payload <= quad_in[LANE_BITS-1:Q_DEPTH];
  end

  assign r1_pos = {r1_payload[L_Y +: POS_BITS], r1_payload[L_X +: POS_BITS]};
  assign r1_depth = r1_payload[Q_DEPTH +: 4*DEPTH_BITS];
  assign r1_index = sb_index(r1_pos);
  assign r1_tested = (r1_class != CLASS_UNTESTED) & (r1_cov != 4'd0);

  // R3 WRITE (W3)
  logic                             r3_write;
  logic [3:0]                       r3_mask;          // pixels written, all four on a replacement
  logic [3:0]                       r3_cov;
  logic [LANE_BITS-1:Q_DEPTH]       r3_payload;
  logic [2*POS_BITS-1:0]            r3_pos;
  logic [3:0][DEPTH_BITS-1:0]       r3_depth;
  logic [TAG_BITS-1:0]              r3_tag;
  logic [3:0][WORD_BITS-1:0]        r3_word;

  assign r3_pos = {r3_payload[L_Y +: POS_BITS], r3_payload[L_X +: POS_BITS]};
  assign r3_depth = r3_payload[Q_DEPTH +: 4*DEPTH_BITS];
  assign r3_tag = r3_pos[2*POS_BITS-1:SB_BITS];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_r3_word
    assign r3_word[pixel] = {r3_take[pixel], wr_ptr, r3_depth[pixel]};
  end

  // ENTRY TAG AND VALID FLOPS
  logic [SB_ENTRIES-1:0]                entry_valid;
  logic [SB_ENTRIES-1:0][TAG_BITS-1:0]  entry_tag;

  // A clear or poisoning quad entering R2 wins over the R3 write at that edge.
  always_ff @(posedge pipe_clk) begin
    if (rst_l || r1_inval) begin
      entry_valid <= '0;
    end else if (r3_write) begin
      entry_valid[r3_index] <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < SB_ENTRIES; entry++) begin : g_entry
    logic                tag_clk;
    logic                tag_load;
    logic [TAG_BITS-1:0] tag;

    assign tag_load = advance & r3_write & (r3_index == SB_BITS'(entry));

    hsr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load | rst_l),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= r3_tag;
    end

    assign entry_tag[entry] = tag;
  end

  // SCOREBOARD SRAMS
  // Pixels 0 and 1 in the first macro, 2 and 3 in the second.
  logic [1:0][63:0]                 sram_read_data;
  logic [1:0][63:0]                 sram_write_data;
  logic [1:0][63:0]                 sram_write_mask;

  for (genvar half = 0; half < 2; half++) begin : g_sram
    assign sram_write_data[half] = {r3_word[2*half+1], r3_word[2*half]};
    assign sram_write_mask[half] = {{32{r3_mask[2*half+1]}}, {32{r3_mask[2*half]}}};

    hsr_sram_2p u_sram (
      .clk           (clk),
      .read_enable   (advance),
      .read_address  (7'(r1_index)),
      .read_data     (sram_read_data[half]),
      .write_enable  (advance & r3_write & ~rst_l),
      .write_address (7'(r3_index)),
      .write_data    (sram_write_data[half]),
      .write_mask    (sram_write_mask[half])
    );
  end

  // R2
  // Index, position and depth compares against the two younger writes are
  // made a stage early, so only the SRAM depth compare is left in the R2 path.
  // Index and tag together are the position.
  logic [3:0]                 r2_cov;
  logic                       r2_tested;
  logic                       r2_killer;
  logic                       r2_loser;           // killer or killable, with coverage
  logic                       r2_releaser;        // killable or observer, with coverage
  logic                       r2_inval;
  logic                       r2_entered;
  logic [LANE_BITS-1:Q_DEPTH] r2_payload;
  logic [SB_BITS-1:0]         r2_index;
  logic                       r2_stored_valid;
  logic [TAG_BITS-1:0]        r2_stored_tag;
  logic                       r2_w3_same_index;
  logic                       r2_w3_same_pos;
  logic                       r2_w4_same_index;
  logic                       r2_w4_same_pos;
  logic [3:0]                 r2_w3_nearer;       // R2 depth against the R3 depth
  logic [3:0]                 r2_w3_farther;
  logic [3:0]                 r2_w4_nearer;       // R2 depth against the W4 depth
  logic [3:0]                 r2_w4_farther;
  logic [2*POS_BITS-1:0]      r2_pos;
  logic [3:0][DEPTH_BITS-1:0] r2_depth;

  assign r2_pos = {r2_payload[L_Y +: POS_BITS], r2_payload[L_X +: POS_BITS]};
  assign r2_depth = r2_payload[Q_DEPTH +: 4*DEPTH_BITS];

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      r2_cov <= '0;
      r2_tested <= 1'b0;
      r2_killer <= 1'b0;
      r2_loser <= 1'b0;
      r2_releaser <= 1'b0;
      r2_inval <= 1'b0;
      r2_entered <= 1'b0;
    end else begin
      r2_cov <= r1_cov;
      r2_tested <= r1_tested;
      r2_killer <= r1_class == CLASS_KILLER;
      r2_loser <= r1_tested & (r1_class != CLASS_OBSERVER);
      r2_releaser <= r1_tested & (r1_class == CLASS_KILLABLE || r1_class == CLASS_OBSERVER);
      r2_inval <= r1_inval;
      r2_entered <= r1_cov != 4'd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    r2_payload <= r1_payload;
    r2_index <= r1_index;
    r2_stored_valid <= entry_valid[r1_index];
    r2_stored_tag <= entry_tag[r1_index];
    r2_w3_same_index <= r2_index == r1_index;
    r2_w3_same_pos <= r2_pos == r1_pos;
    r2_w4_same_index <= r3_index == r1_index;
    r2_w4_same_pos <= r3_pos == r1_pos;
    for (int pixel = 0; pixel < 4; pixel++) begin
      r2_w3_nearer[pixel] <= r1_depth[pixel] < r2_depth[pixel];
      r2_w3_farther[pixel] <= r1_depth[pixel] > r2_depth[pixel];
      r2_w4_nearer[pixel] <= r1_depth[pixel] < r3_depth[pixel];
      r2_w4_farther[pixel] <= r1_depth[pixel] > r3_depth[pixel];
    end
  end

  // W4: the write made at the last advance edge
  logic                       w4_valid;
  logic [3:0]                 w4_mask;
  logic [3:0][SLOT_BITS:0]    w4_word;            // pixel valid and owner

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= r3_write & ~r1_inval;
    end
  end

  always_ff @(posedge pipe_clk) begin
    w4_mask <= r3_mask;
    for (int pixel = 0; pixel < 4; pixel++) begin
      w4_word[pixel] <= r3_word[pixel][WORD_BITS-1:DEPTH_BITS];
    end
  end

  // BYPASS AND DEPTH TEST
  logic                       w3_hit;
  logic                       w4_hit;
  logic                       entry_hit;
  logic [3:0][SLOT_BITS:0]    pixel_word;         // pixel valid and owner
  logic [3:0]                 nearer;
  logic [3:0]                 farther;
  logic [3:0]                 take;
  logic [3:0]                 loss;
  logic [3:0]                 kill;
  logic [3:0]                 release_owner;
  logic                       replace;
  logic                       write;

  assign w3_hit = r3_write & r2_w3_same_index;
  assign w4_hit = w4_valid & r2_w4_same_index;

  always_comb begin
    if (r2_inval) begin
      entry_hit = 1'b0;
    end else if (w3_hit) begin
      entry_hit = r2_w3_same_pos;
    end else if (w4_hit) begin
      entry_hit = r2_w4_same_pos;
    end else begin
      entry_hit = r2_stored_valid & (r2_stored_tag == r2_pos[2*POS_BITS-1:SB_BITS]);
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [WORD_BITS-1:0] sram_word;
      logic                 covered;
      logic                 stored_valid;

      sram_word = sram_read_data[pixel/2][32*(pixel%2) +: WORD_BITS];
      if (w3_hit && r3_mask[pixel]) begin
        pixel_word[pixel] = r3_word[pixel][WORD_BITS-1:DEPTH_BITS];
        nearer[pixel] = r2_w3_nearer[pixel];
        farther[pixel] = r2_w3_farther[pixel];
      end else if (w4_hit && w4_mask[pixel]) begin
        pixel_word[pixel] = w4_word[pixel];
        nearer[pixel] = r2_w4_nearer[pixel];
        farther[pixel] = r2_w4_farther[pixel];
      end else begin
        pixel_word[pixel] = sram_word[WORD_BITS-1:DEPTH_BITS];
        nearer[pixel] = r2_depth[pixel] < sram_word[DEPTH_BITS-1:0];
        farther[pixel] = r2_depth[pixel] > sram_word[DEPTH_BITS-1:0];
      end

      covered = r2_tested & r2_cov[pixel];
      stored_valid = entry_hit & pixel_word[pixel][SLOT_BITS];
      take[pixel] = covered & r2_killer & (~stored_valid | nearer[pixel]);
      loss[pixel] = r2_loser & r2_cov[pixel] & kill_enable & stored_valid & farther[pixel];
      kill[pixel] = covered & r2_killer & kill_enable & stored_valid & nearer[pixel];
      release_owner[pixel] = r2_releaser & r2_cov[pixel] & stored_valid;
    end
  end

  assign replace = r2_tested & r2_killer & ~entry_hit;
  assign write = replace | (take != 4'd0);

  // R3
  // When a clear or poisoning quad enters R2, the quad moving into R3 at that
  // edge writes nothing. Its losses, kill targets and releases are kept.
  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      r3_cov <= '0;
      r3_take <= '0;
      r3_replace <= 1'b0;
      r3_mask <= '0;
      r3_write <= 1'b0;
      r3_inval <= 1'b0;
      r3_entered <= 1'b0;
      r3_loss <= '0;
      r3_kill_valid <= '0;
      r3_release_valid <= '0;
    end else begin
      r3_cov <= r2_cov & ~loss;
      r3_take <= take & ~{4{r1_inval}};
      r3_replace <= replace & ~r1_inval;
      r3_mask <= (replace ? 4'b1111 : take) & ~{4{r1_inval}};
      r3_write <= write & ~r1_inval;
      r3_inval <= r2_inval;
      r3_entered <= r2_entered;
      r3_loss <= loss;
      r3_kill_valid <= kill;
      r3_release_valid <= release_owner;
    end
  end

  always_ff @(posedge pipe_clk) begin
    r3_payload <= r2_payload;
    r3_index <= r2_index;
    for (int pixel = 0; pixel < 4; pixel++) begin
      r3_kill_owner[pixel] <= pixel_word[pixel][SLOT_BITS-1:0];
    end
  end

  assign r3_quad = {r3_payload, r3_cov};

endmodule
