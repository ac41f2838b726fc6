// Adige-HSR top: port stages, dispatcher, credits, ring master and partitions.
module adige_hsr
  import hsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // STAMP
  input  logic                    stamp_valid,
  input  logic [STAMP_BITS-1:0]   stamp_data,
  output logic                    stamp_ready,

  // DISPATCH
  output logic [3:0]              disp_valid,
  output logic [4*LANE_BITS-1:0]  disp_quad,
  input  logic [3:0]              credit_return,

  // TILE UPDATE
  input  logic                    tile_upd_valid,
  input  logic [TU_BITS-1:0]      tile_upd_data,

  // RING
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,

  // SCAN
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  logic                         rst_q;
  logic                         rst_l;
  logic                         ring_rst_q;
  logic                         ring_rst_l;
  logic                         adv_next;
  logic                         advance;
  logic [3:0]                   give_back;

  logic                         stamp_in_valid;
  logic [STAMP_BITS-1:0]        stamp_in;
  logic                         stamp_taken;
  logic                         tile_upd_in_valid;
  logic [TU_BITS-1:0]           tile_upd_in;

  logic [3:0][SQUAD_BITS-1:0]   coarse_quad;
  logic [3:0][LANE_BITS-1:0]    slice_quad;         // exit registers
  logic [3:0][SQUAD_BITS-1:0]   slice_through;      // through lanes
  logic [3:0][LANE_BITS-1:0]    lane;

  logic [5:0]                   ring_valid;         // out of nodes 0 to 5
  logic [5:0][RING_BITS-1:0]    ring_data;

  logic [7:0]                   unused_bits;        // scan_in of the top, class bits of the east through lanes

  // RESETS
  hsr_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .rst_q   (rst_q),
    .rst_l   (rst_l)
  );

  hsr_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .rst_q   (ring_rst_q),
    .rst_l   (ring_rst_l)
  );

  // WEST STRIP
  hsr_stamp_port u_stamp_port (
    .clk             (clk),
    .rst_q           (rst_q),
    .rst_l           (rst_l),
    .scan_en         (scan_en),
    .adv_next        (adv_next),
    .stamp_valid     (stamp_valid),
    .stamp_data      (stamp_data),
    .stamp_ready     (stamp_ready),
    .stamp_out_valid (stamp_in_valid),
    .stamp_out       (stamp_in),
    .stamp_taken     (stamp_taken)
  );

  // TILE-UPDATE PORT
  hsr_top_tile_port u_tile_port (
    .clk                (clk),
    .rst_l              (rst_l),
    .tile_upd_valid     (tile_upd_valid),
    .tile_upd_data      (tile_upd_data),
    .tile_upd_out_valid (tile_upd_in_valid),
    .tile_upd_out       (tile_upd_in)
  );

  // COARSE
  hsr_coarse u_coarse (
    .clk               (clk),
    .core_rst          (rst_q),
    .adv_next          (adv_next),
    .stamp_in_valid    (stamp_in_valid),
    .stamp_in          (stamp_in),
    .tile_upd_in_valid (tile_upd_in_valid),
    .tile_upd_in       (tile_upd_in),
    .quad_out          (coarse_quad),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst_q),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  // SLICES
  // Quads 1 and 3 cross the west slice of their row on the through lane,
  // quads 0 and 2 cross the east slice after leaving the window.
  hsr_slice u_slice0 (
    .clk            (clk),
    .core_rst       (rst_q),
    .adv_next       (adv_next),
    .slice_id       (2'd0),
    .quad_in        (coarse_quad[0]),
    .through_in     (coarse_quad[1]),
    .quad_out       (slice_quad[0]),
    .through_out    (slice_through[0]),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  hsr_slice u_slice1 (
    .clk            (clk),
    .core_rst       (rst_q),
    .adv_next       (adv_next),
    .slice_id       (2'd1),
    .quad_in        (slice_through[0]),
    .through_in     ({3'b000, slice_quad[0]}),
    .quad_out       (slice_quad[1]),
    .through_out    (slice_through[1]),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  hsr_slice u_slice2 (
    .clk            (clk),
    .core_rst       (rst_q),
    .adv_next       (adv_next),
    .slice_id       (2'd2),
    .quad_in        (coarse_quad[2]),
    .through_in     (coarse_quad[3]),
    .quad_out       (slice_quad[2]),
    .through_out    (slice_through[2]),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  hsr_slice u_slice3 (
    .clk            (clk),
    .core_rst       (rst_q),
    .adv_next       (adv_next),
    .slice_id       (2'd3),
    .quad_in        (slice_through[2]),
    .through_in     ({3'b000, slice_quad[2]}),
    .quad_out       (slice_quad[3]),
    .through_out    (slice_through[3]),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  // EAST STRIP
  assign lane[0] = slice_through[1][LANE_BITS-1:0];
  assign lane[1] = slice_quad[1];
  assign lane[2] = slice_through[3][LANE_BITS-1:0];
  assign lane[3] = slice_quad[3];

  hsr_dispatcher u_dispatcher (
    .clk        (clk),
    .rst_l      (rst_l),
    .scan_en    (scan_en),
    .advance    (advance),
    .lane_in    (lane),
    .disp_valid (disp_valid),
    .disp_quad  (disp_quad),
    .give_back  (give_back)
  );

  hsr_credit_unit u_credit_unit (
    .clk           (clk),
    .rst_l         (rst_l),
    .credit_return (credit_return),
    .give_back     (give_back),
    .adv_next      (adv_next),
    .advance       (advance)
  );

  // RING
  hsr_ring_master u_ring_master (
    .clk             (clk),
    .rst_l           (rst_l),
    .ring_clk        (ring_clk),
    .ring_rst_l      (ring_rst_l),
    .stamp_taken     (stamp_taken),
    .disp_valid      (disp_valid),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .node_out_valid  (ring_valid[0]),
    .node_out_data   (ring_data[0]),
    .ring_back_valid (ring_valid[5]),
    .ring_back_data  (ring_data[5])
  );

  // SCAN
  // The top's own chains are not stitched yet.
  assign scan_out[1:0] = 2'b00;

  // UNUSED BITS
  assign unused_bits = {scan_in[1:0], slice_through[1][SQUAD_BITS-1:LANE_BITS], slice_through[3][SQUAD_BITS-1:LANE_BITS]};

endmodule
