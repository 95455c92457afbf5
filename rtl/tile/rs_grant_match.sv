// Compare of one operand tag with the grants of all eight tiles.
module rs_grant_match (
  input  logic [8:0]  tag,
  input  logic [7:0]  wake_valid,
  input  logic [71:0] wake_tag,
  output logic        hit
);

  localparam int TILES = 8;

  logic [TILES-1:0] tile_hit;

  // TAG COMPARE
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_hit[tile] = wake_valid[tile] & (wake_tag[tile*9 +: 9] == tag);
    end
  end

  assign hit = |tile_hit;

endmodule
