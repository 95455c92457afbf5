// Core-domain cycle count and per-tile occupancy counters.
module rs_core_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [39:0]  tile_occupancy,  // 5 bits a tile
  output logic [31:0]  cycles,
  output logic [39:0]  occupancy,
  output logic [255:0] occupancy_sum    // 32 bits a tile
);

  logic counter_rst_n;

  // RESET STAGE
  // The counters leave reset one edge after core_rst_n, so CYCLES still reads zero in the first cycle after release.
  always_ff @(posedge clk) begin
    counter_rst_n <= rst_n;
  end

  // CYCLE COUNT
  always_ff @(posedge clk) begin
    if (!counter_rst_n) begin
      cycles <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!counter_rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= tile_occupancy;
    end
  end

  // OCCUPANCY SUMS
  always_ff @(posedge clk) begin
    if (!counter_rst_n) begin
      occupancy_sum <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        occupancy_sum[tile*32 +: 32] <= occupancy_sum[tile*32 +: 32] + 32'(occupancy[tile*5 +: 5]);
      end
    end
  end

endmodule
