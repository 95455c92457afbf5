// Dispatch router: lane acceptance against per-tile credits, six lane registers and the lane-to-tile crossbar.
module rs_dispatch_router (
  input  logic [5:0]   lane_clk,          // clock of each lane register
  input  logic         control_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DISPATCH PORT
  input  logic [5:0]   disp_valid,
  input  logic [17:0]  disp_tile,
  input  logic [47:0]  disp_opcode,
  input  logic [53:0]  disp_dst_tag,
  input  logic [53:0]  disp_src1_tag,
  input  logic [5:0]   disp_src1_ready,
  input  logic [383:0] disp_src1_value,
  input  logic [53:0]  disp_src2_tag,
  input  logic [5:0]   disp_src2_ready,
  input  logic [383:0] disp_src2_value,
  output logic [7:0]   disp_credit,

  // REGISTERED RESULT BUSES
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,

  // TILES
  input  logic [7:0]   credit_return,
  output logic [7:0]   tile_disp_valid,
  output logic [63:0]  tile_disp_opcode,
  output logic [71:0]  tile_disp_dst_tag,
  output logic [71:0]  tile_disp_src1_tag,
  output logic [7:0]   tile_disp_src1_ready,
  output logic [511:0] tile_disp_src1_value,
  output logic [71:0]  tile_disp_src2_tag,
  output logic [7:0]   tile_disp_src2_ready,
  output logic [511:0] tile_disp_src2_value,

  // STICKY ERRORS
  output logic [7:0]   error_no_credit,
  output logic [7:0]   error_conflict
);

  // A tile owes at most ENTRIES credits, and five bits cover the largest tile of 16 entries.
  localparam int CreditWidth = 5;

  logic [47:0]                 request;        // lane names tile, 8 bits a lane
  logic [47:0]                 taken;          // lowest lane naming the tile
  logic [47:0]                 accept;
  logic [7:0]                  claimed;
  logic [7:0]                  taken_any;
  logic [7:0]                  conflict;
  logic [7:0]                  has_credit;
  logic [7:0]                  accepted;
  logic [7:0]                  no_credit;
  logic [8*CreditWidth-1:0]    credit_count;   // credits that rename holds, per tile

  logic [47:0]                 lane_select;
  logic [47:0]                 lane_opcode;
  logic [53:0]                 lane_dst_tag;
  logic [53:0]                 lane_src1_tag;
  logic [5:0]                  lane_src1_ready;
  logic [383:0]                lane_src1_value;
  logic [53:0]                 lane_src2_tag;
  logic [5:0]                  lane_src2_ready;
  logic [383:0]                lane_src2_value;

  // TILE DECODE
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int tile = 0; tile < 8; tile++) begin
        request[lane*8 + tile] = disp_valid[lane] && (disp_tile[lane*3 +: 3] == 3'(tile));
      end
    end
  end

  // LOWEST LANE PER TILE
  always_comb begin
    claimed = 8'd0;
    for (int lane = 0; lane < 6; lane++) begin
      taken[lane*8 +: 8] = request[lane*8 +: 8] & ~claimed;
      claimed = claimed | request[lane*8 +: 8];
    end
  end

  always_comb begin
    taken_any = 8'd0;
    conflict = 8'd0;
    for (int lane = 0; lane < 6; lane++) begin
      taken_any = taken_any | taken[lane*8 +: 8];
      conflict = conflict | (request[lane*8 +: 8] & ~taken[lane*8 +: 8]);
    end
  end

  // CREDIT CHECK
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      has_credit[tile] = (credit_count[tile*CreditWidth +: CreditWidth] != '0);
    end
  end

  assign accepted = taken_any & has_credit;

  assign no_credit = taken_any & ~has_credit;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      accept[lane*8 +: 8] = taken[lane*8 +: 8] & has_credit;
    end
  end

  // CREDIT COUNTS
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        credit_count[tile*CreditWidth +: CreditWidth] <= credit_count[tile*CreditWidth +: CreditWidth] + CreditWidth'(disp_credit[tile]) - CreditWidth'(accepted[tile]);
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      disp_credit <= 8'd0;
    end else begin
      disp_credit <= credit_return;
    end
  end

  // ERROR FLAGS
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      error_no_credit <= 8'd0;
      error_conflict <= 8'd0;
    end else begin
      error_no_credit <= error_no_credit | no_credit;
      error_conflict <= error_conflict | conflict;
    end
  end

  // LANE REGISTERS
  for (genvar lane = 0; lane < 6; lane++) begin : gen_lane
    rs_dispatch_lane u_lane (
      .clk             (lane_clk[lane]),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .disp_valid      (disp_valid[lane]),
      .accept          (accept[lane*8 +: 8]),
      .disp_opcode     (disp_opcode[lane*8 +: 8]),
      .disp_dst_tag    (disp_dst_tag[lane*9 +: 9]),
      .disp_src1_tag   (disp_src1_tag[lane*9 +: 9]),
      .disp_src1_ready (disp_src1_ready[lane]),
      .disp_src1_value (disp_src1_value[lane*64 +: 64]),
      .disp_src2_tag   (disp_src2_tag[lane*9 +: 9]),
      .disp_src2_ready (disp_src2_ready[lane]),
      .disp_src2_value (disp_src2_value[lane*64 +: 64]),
      .result_valid    (result_valid),
      .result_tag      (result_tag),
      .result_value    (result_value),
      .lane_select     (lane_select[lane*8 +: 8]),
      .lane_opcode     (lane_opcode[lane*8 +: 8]),
      .lane_dst_tag    (lane_dst_tag[lane*9 +: 9]),
      .lane_src1_tag   (lane_src1_tag[lane*9 +: 9]),
      .lane_src1_ready (lane_src1_ready[lane]),
      .lane_src1_value (lane_src1_value[lane*64 +: 64]),
      .lane_src2_tag   (lane_src2_tag[lane*9 +: 9]),
      .lane_src2_ready (lane_src2_ready[lane]),
      .lane_src2_value (lane_src2_value[lane*64 +: 64])
    );
  end

  // CROSSBAR
  // At most one lane selects a tile, so each tile field is a plain AND-OR of the lanes.
  always_comb begin
    tile_disp_valid = '0;
    tile_disp_opcode = '0;
    tile_disp_dst_tag = '0;
    tile_disp_src1_tag = '0;
    tile_disp_src1_ready = '0;
    tile_disp_src1_value = '0;
    tile_disp_src2_tag = '0;
    tile_disp_src2_ready = '0;
    tile_disp_src2_value = '0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int lane = 0; lane < 6; lane++) begin
        tile_disp_valid[tile] = tile_disp_valid[tile] | lane_select[lane*8 + tile];
        tile_disp_opcode[tile*8 +: 8] = tile_disp_opcode[tile*8 +: 8] | (lane_opcode[lane*8 +: 8] & {8{lane_select[lane*8 + tile]}});
        tile_disp_dst_tag[tile*9 +: 9] = tile_disp_dst_tag[tile*9 +: 9] | (lane_dst_tag[lane*9 +: 9] & {9{lane_select[lane*8 + tile]}});
        tile_disp_src1_tag[tile*9 +: 9] = tile_disp_src1_tag[tile*9 +: 9] | (lane_src1_tag[lane*9 +: 9] & {9{lane_select[lane*8 + tile]}});
        tile_disp_src1_ready[tile] = tile_disp_src1_ready[tile] | (lane_src1_ready[lane] & lane_select[lane*8 + tile]);
        tile_disp_src1_value[tile*64 +: 64] = tile_disp_src1_value[tile*64 +: 64] | (lane_src1_value[lane*64 +: 64] & {64{lane_select[lane*8 + tile]}});
        tile_disp_src2_tag[tile*9 +: 9] = tile_disp_src2_tag[tile*9 +: 9] | (lane_src2_tag[lane*9 +: 9] & {9{lane_select[lane*8 + tile]}});
        tile_disp_src2_ready[tile] = tile_disp_src2_ready[tile] | (lane_src2_ready[lane] & lane_select[lane*8 + tile]);
        tile_disp_src2_value[tile*64 +: 64] = tile_disp_src2_value[tile*64 +: 64] | (lane_src2_value[lane*64 +: 64] & {64{lane_select[lane*8 + tile]}});
      end
    end
  end

endmodule
