// Ring input and output registers around ring node 0.
module hsr_ring_master
  import hsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_l,
  input  logic                 ring_clk,
  input  logic                 ring_rst_l,

  // COUNTED EVENTS
  input  logic                 stamp_taken,
  input  logic [3:0]           disp_valid,

  // PORTS
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // TO AND FROM THE PARTITIONS
  output logic                 node_out_valid,
  output logic [RING_BITS-1:0] node_out_data,
  input  logic                 ring_back_valid,
  input  logic [RING_BITS-1:0] ring_back_data
);

  logic                 input_valid;
  logic [RING_BITS-1:0] input_data;
  logic [1:0][3:0]      count_add;
  logic                 unused_enable;

  // INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst_l) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
    input_data <= ring_in_data;
  end

  // NODE 0
  assign count_add[0] = {3'b000, stamp_taken};
  assign count_add[1] = 4'(disp_valid[0]) + 4'(disp_valid[1]) + 4'(disp_valid[2]) + 4'(disp_valid[3]);

  hsr_ring_node #(
    .COUNTERS   (2),
    .HAS_ENABLE (0)
  ) u_node (
    .clk            (clk),
    .rst            (rst_l),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_l),
    .node_id        (3'd0),
    .count_add      (count_add),
    .enable         (unused_enable),
    .ring_in_valid  (input_valid),
    .ring_in_data   (input_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst_l) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_back_valid;
    end
    ring_out_data <= ring_back_data;
  end

endmodule
