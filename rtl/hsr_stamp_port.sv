// Stamp port register and stamp_ready at the west edge.
module hsr_stamp_port
  import hsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  rst_l,
  input  logic                  scan_en,
  input  logic                  adv_next,          // A1

  input  logic                  stamp_valid,
  input  logic [STAMP_BITS-1:0] stamp_data,
  output logic                  stamp_ready,

  output logic                  stamp_out_valid,   // P
  output logic [STAMP_BITS-1:0] stamp_out,
  output logic                  stamp_taken        // a stamp was accepted at the last edge
);

  logic port_clk;

  // ADVANCE COPY
  // stamp_ready is the west copy of the local advance. It is reset by rst_q,
  // one edge ahead of rst_l, so that no stamp is accepted at the first edge
  // of the core reset.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stamp_ready <= 1'b0;
    end else begin
      stamp_ready <= adv_next;
    end
  end

  // PORT REGISTER
  hsr_clock_gate u_gate (
    .clk         (clk),
    .enable      (stamp_ready | rst_l),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst_l) begin
      stamp_out_valid <= 1'b0;
    end else begin
      stamp_out_valid <= stamp_valid;
    end
    stamp_out <= stamp_data;
  end

  // ACCEPTED STAMPS
  always_ff @(posedge clk) begin
    if (rst_l) begin
      stamp_taken <= 1'b0;
    end else begin
      stamp_taken <= stamp_ready & stamp_valid;
    end
  end

endmodule
