// Tile-update port register.
module hsr_top_tile_port
  import hsr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_l,
  input  logic               tile_upd_valid,
  input  logic [TU_BITS-1:0] tile_upd_data,
  output logic               tile_upd_out_valid,
  output logic [TU_BITS-1:0] tile_upd_out
);

  always_ff @(posedge clk) begin
    if (rst_l) begin
      tile_upd_out_valid <= 1'b0;
    end else begin
      tile_upd_out_valid <= tile_upd_valid;
    end
    tile_upd_out <= tile_upd_data;
  end

endmodule
