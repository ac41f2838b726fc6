// Dead-quad stage, lane registers and credit give-back.
module hsr_dispatcher
  import hsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_l,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic [3:0][LANE_BITS-1:0] lane_in,
  output logic [3:0]                disp_valid,
  output logic [4*LANE_BITS-1:0]    disp_quad,
  output logic [3:0]                give_back
);

  logic                      dispatch_clk;
  logic [3:0][3:0]           dead_coverage;   // D1 coverage
  logic [3:0][LANE_BITS-5:0] dead_payload;    // D1 above the coverage
  logic [3:0]                covered;

  hsr_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst_l),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  // D1 AND D2
  always_ff @(posedge dispatch_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_l) begin
        dead_coverage[lane] <= '0;
      end else begin
        dead_coverage[lane] <= lane_in[lane][Q_COV +: 4];
      end
      dead_payload[lane] <= lane_in[lane][LANE_BITS-1:4];
      disp_quad[lane*LANE_BITS +: LANE_BITS] <= {dead_payload[lane], dead_coverage[lane]};
    end
  end

  // VALID AND GIVE-BACK
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      covered[lane] = dead_coverage[lane] != '0;
    end
  end

  assign give_back = {4{advance}} & ~covered;

  always_ff @(posedge clk) begin
    if (rst_l) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= {4{advance}} & covered;
    end
  end

endmodule
