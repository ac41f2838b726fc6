// Valid flags of the 1,024 coarse tiles, cleared together and set one at a time.
module hsr_coarse_tile_valid (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,        // wins over set
  input  logic        set,
  input  logic [31:0] set_row,      // one-hot index [9:5]
  input  logic [31:0] set_column,   // one-hot index [4:0]
  input  logic [31:0] read_row,     // one-hot index [9:5]
  input  logic [31:0] read_column,  // one-hot index [4:0]
  output logic        read_valid
);

  logic [1023:0] tile_valid;
  logic          valid_clk;

  hsr_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (clear | set),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // SET DECODE
  logic [1023:0] set_tile;

  always_comb begin
    for (int i = 0; i < 1024; i++) begin
      set_tile[i] = set & set_row[i / 32] & set_column[i % 32];
    end
  end

  // FLAGS
  always_ff @(posedge valid_clk) begin
    if (clear) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= tile_valid | set_tile;
    end
  end

  // READ
  logic [31:0] row_valid;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      row_valid[r] = |(tile_valid[32*r +: 32] & read_column);
    end
  end

  assign read_valid = |(row_valid & read_row);

endmodule
