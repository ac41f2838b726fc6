// Window slice: scoreboard, kill array, delay FIFO, through lane and ring node.
module hsr_slice
  import hsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,        // synchronous, from the top's rst_q
  input  logic                  adv_next,        // advance for the next cycle (A1)
  input  logic [1:0]            slice_id,        // tied at the top, ring node 2 + slice_id

  // WEST EDGE
  input  logic [SQUAD_BITS-1:0] quad_in,         // own input quad
  input  logic [SQUAD_BITS-1:0] through_in,      // quad crossing this slice

  // EAST EDGE
  output logic [LANE_BITS-1:0]  quad_out,        // exit register
  output logic [SQUAD_BITS-1:0] through_out,     // through lane register

  // RING
  input  logic                  ring_clk,
  input  logic                  ring_rst,        // synchronous, from the top's ring rst_q
  input  logic                  ring_in_valid,
  input  logic [RING_BITS-1:0]  ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_BITS-1:0]  ring_out_data,

  // SCAN
  input  logic                  scan_en,
  input  logic [LEVEL_CHAINS-1:0] scan_in,
  output logic [LEVEL_CHAINS-1:0] scan_out
);
  // LOCAL RESET AND ADVANCE
  logic rst_l;
  logic ring_rst_l;
  logic advance;
  logic advance_q;   // the last edge was an advance edge

  always_ff @(posedge clk) begin
    rst_l <= core_rst;
    advance <= adv_next;
  end

  always_ff @(posedge clk) begin
    if (rst_l) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_l <= ring_rst;
  end

  // THROUGH LANE
  logic through_clk;

  hsr_clock_gate u_through_gate (
    .clk         (clk),
    .enable      (advance | rst_l),
    .test_enable (scan_en),
    .gated_clk   (through_clk)
  );

  always_ff @(posedge through_clk) begin
    if (rst_l) begin
      through_out[Q_COV +: 4] <= '0;
      through_out[SQ_INVAL:SQ_CLASS] <= '0;
    end else begin
      through_out[Q_COV +: 4] <= through_in[Q_COV +: 4];
      through_out[SQ_INVAL:SQ_CLASS] <= through_in[SQ_INVAL:SQ_CLASS];
    end
    through_out[LANE_BITS-1:Q_DEPTH] <= through_in[LANE_BITS-1:Q_DEPTH];
  end

  // SCOREBOARD
  logic                      kill_enable;
  logic [SLOT_BITS-1:0]      wr_ptr;
  logic [LANE_BITS-1:0]      r3_quad;
  logic                      r3_entered;
  logic [3:0]                r3_take;
  logic                      r3_replace;
  logic                      r3_inval;
  logic [SB_BITS-1:0]        r3_index;
  logic [3:0]                r3_loss;
  logic [3:0]                r3_kill_valid;
  logic [3:0]                r3_release_valid;
  logic [3:0][SLOT_BITS-1:0] r3_kill_owner;

  hsr_slice_scoreboard u_scoreboard (
    .clk              (clk),
    .rst_l            (rst_l),
    .advance          (advance),
    .scan_en          (scan_en),
    .kill_enable      (kill_enable),
    .quad_in          (quad_in),
    .wr_ptr           (wr_ptr),
    .r3_quad          (r3_quad),
    .r3_entered       (r3_entered),
    .r3_take          (r3_take),
    .r3_replace       (r3_replace),
    .r3_inval         (r3_inval),
    .r3_index         (r3_index),
    .r3_loss          (r3_loss),
    .r3_kill_valid    (r3_kill_valid),
    .r3_release_valid (r3_release_valid),
    .r3_kill_owner    (r3_kill_owner)
  );

  // WINDOW
  logic [3:0] kill_applied;
  logic       exit_entered;

  hsr_slice_window u_window (
    .clk              (clk),
    .rst_l            (rst_l),
    .advance          (advance),
    .scan_en          (scan_en),
    .r3_quad          (r3_quad),
    .r3_entered       (r3_entered),
    .r3_take          (r3_take),
    .r3_replace       (r3_replace),
    .r3_inval         (r3_inval),
    .r3_index         (r3_index),
    .r3_kill_valid    (r3_kill_valid),
    .r3_release_valid (r3_release_valid),
    .r3_kill_owner    (r3_kill_owner),
    .wr_ptr           (wr_ptr),
    .quad_out         (quad_out),
    .kill_applied     (kill_applied),
    .exit_entered     (exit_entered)
  );

  // EVENT COUNTS
  // Losses sit in R3 and applied kills in the window until the next advance,
  // so both are counted once, in the cycle after the edge that produced them.
  logic [3:0]      killed_add;
  logic            dropped_add;
  logic [1:0][3:0] count_add;

  always_ff @(posedge clk) begin
    if (rst_l || !advance_q) begin
      killed_add <= '0;
      dropped_add <= 1'b0;
    end else begin
      killed_add <= 4'(r3_loss[0]) + 4'(r3_loss[1]) + 4'(r3_loss[2]) + 4'(r3_loss[3])
                  + 4'(kill_applied[0]) + 4'(kill_applied[1]) + 4'(kill_applied[2]) + 4'(kill_applied[3]);
      dropped_add <= exit_entered & (quad_out[Q_COV +: 4] == 4'd0);
    end
  end

  assign count_add[0] = killed_add;
  assign count_add[1] = {3'd0, dropped_add};

  // RING NODE
  hsr_ring_node #(
    .COUNTERS   (2),
    .HAS_ENABLE (1)
  ) u_ring_node (
    .clk            (clk),
    .rst            (rst_l),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_l),
    .node_id        (3'd2 + 3'(slice_id)),
    .count_add      (count_add),
    .enable         (kill_enable),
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
