// Integer scheduler cluster: dispatch router, result-bus stage, eight tiles, AHB registers and shift clocks.
module rs_cluster (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // DISPATCH FROM RENAME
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

  // RESULT BUSES FROM EXECUTION
  input  logic [5:0]   result_valid,
  input  logic [53:0]  result_tag,
  input  logic [383:0] result_value,

  // ISSUE PORTS, ONE PER TILE
  output logic [7:0]   issue_valid,
  output logic [63:0]  issue_opcode,
  output logic [71:0]  issue_dst_tag,
  output logic [71:0]  issue_src1_tag,
  output logic [7:0]   issue_src1_bypass,
  output logic [511:0] issue_src1_value,
  output logic [71:0]  issue_src2_tag,
  output logic [7:0]   issue_src2_bypass,
  output logic [511:0] issue_src2_value,

  // AHB-LITE SLAVE
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic             clk_top_0;
  logic             clk_top_1;
  logic             clk_top_2;
  logic             clk_top_3;
  logic             clk_fabric;
  logic             clk_tile_0_a;
  logic             clk_tile_0_b;
  logic             clk_tile_1_a;
  logic             clk_tile_1_b;
  logic             clk_tile_2_a;
  logic             clk_tile_2_b;
  logic             clk_tile_3_a;
  logic             clk_tile_3_b;
  logic             clk_tile_4_a;
  logic             clk_tile_4_b;
  logic             clk_tile_5_a;
  logic             clk_tile_5_b;
  logic             clk_tile_6_a;
  logic             clk_tile_6_b;
  logic             clk_tile_7_a;
  logic             clk_tile_7_b;
  // Synthesis must not merge the tile reset registers, because each is placed beside its own tile
  (* keep *) logic  tile_rst_n_0;
  (* keep *) logic  tile_rst_n_1;
  (* keep *) logic  tile_rst_n_2;
  (* keep *) logic  tile_rst_n_3;
  (* keep *) logic  tile_rst_n_4;
  (* keep *) logic  tile_rst_n_5;
  (* keep *) logic  tile_rst_n_6;
  (* keep *) logic  tile_rst_n_7;
  logic [5:0]       stage_valid;
  logic [53:0]      stage_tag;
  logic [383:0]     stage_value;
  logic [7:0]       tile_disp_valid;
  logic [63:0]      tile_disp_opcode;
  logic [71:0]      tile_disp_dst_tag;
  logic [71:0]      tile_disp_src1_tag;
  logic [7:0]       tile_disp_src1_ready;
  logic [511:0]     tile_disp_src1_value;
  logic [71:0]      tile_disp_src2_tag;
  logic [7:0]       tile_disp_src2_ready;
  logic [511:0]     tile_disp_src2_value;
  logic [7:0]       credit_return;
  logic [7:0]       grant_valid;
  logic [71:0]      grant_tag;
  logic [7:0]       tile_issue_disable;
  logic [39:0]      tile_occupancy;
  logic [7:0]       error_no_credit;
  logic [7:0]       error_conflict;

  // CLOCKS
  // Core-domain flops of the top are in four groups, one per shift phase: lanes and result buses 0 and 1 on clk_top_0,
  // 2 and 3 on clk_top_1, 4 and 5 on clk_top_2, and the control, counter and reset registers on clk_top_3.
  rs_shift_clocks u_shift_clocks (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .test_mode    (test_mode),
    .clk_tile_0_a (clk_tile_0_a),
    .clk_tile_0_b (clk_tile_0_b),
    .clk_tile_1_a (clk_tile_1_a),
    .clk_tile_1_b (clk_tile_1_b),
    .clk_tile_2_a (clk_tile_2_a),
    .clk_tile_2_b (clk_tile_2_b),
    .clk_tile_3_a (clk_tile_3_a),
    .clk_tile_3_b (clk_tile_3_b),
    .clk_tile_4_a (clk_tile_4_a),
    .clk_tile_4_b (clk_tile_4_b),
    .clk_tile_5_a (clk_tile_5_a),
    .clk_tile_5_b (clk_tile_5_b),
    .clk_tile_6_a (clk_tile_6_a),
    .clk_tile_6_b (clk_tile_6_b),
    .clk_tile_7_a (clk_tile_7_a),
    .clk_tile_7_b (clk_tile_7_b),
    .clk_top_0    (clk_top_0),
    .clk_top_1    (clk_top_1),
    .clk_top_2    (clk_top_2),
    .clk_top_3    (clk_top_3),
    .clk_fabric   (clk_fabric)
  );

  // TILE RESETS
  always_ff @(posedge clk_top_3) begin
    tile_rst_n_0 <= core_rst_n;
    tile_rst_n_1 <= core_rst_n;
    tile_rst_n_2 <= core_rst_n;
    tile_rst_n_3 <= core_rst_n;
    tile_rst_n_4 <= core_rst_n;
    tile_rst_n_5 <= core_rst_n;
    tile_rst_n_6 <= core_rst_n;
    tile_rst_n_7 <= core_rst_n;
  end

  // RESULT BUSES
  rs_result_stage u_result_stage (
    .bus_clk      ({clk_top_2, clk_top_2, clk_top_1, clk_top_1, clk_top_0, clk_top_0}),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_value (result_value),
    .stage_valid  (stage_valid),
    .stage_tag    (stage_tag),
    .stage_value  (stage_value)
  );

  // DISPATCH
  rs_dispatch_router u_dispatch_router (
    .lane_clk             ({clk_top_2, clk_top_2, clk_top_1, clk_top_1, clk_top_0, clk_top_0}),
    .control_clk          (clk_top_3),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .disp_valid           (disp_valid),
    .disp_tile            (disp_tile),
    .disp_opcode          (disp_opcode),
    .disp_dst_tag         (disp_dst_tag),
    .disp_src1_tag        (disp_src1_tag),
    .disp_src1_ready      (disp_src1_ready),
    .disp_src1_value      (disp_src1_value),
    .disp_src2_tag        (disp_src2_tag),
    .disp_src2_ready      (disp_src2_ready),
    .disp_src2_value      (disp_src2_value),
    .disp_credit          (disp_credit),
    .result_valid         (stage_valid),
    .result_tag           (stage_tag),
    .result_value         (stage_value),
    .credit_return        (credit_return),
    .tile_disp_valid      (tile_disp_valid),
    .tile_disp_opcode     (tile_disp_opcode),
    .tile_disp_dst_tag    (tile_disp_dst_tag),
    .tile_disp_src1_tag   (tile_disp_src1_tag),
    .tile_disp_src1_ready (tile_disp_src1_ready),
    .tile_disp_src1_value (tile_disp_src1_value),
    .tile_disp_src2_tag   (tile_disp_src2_tag),
    .tile_disp_src2_ready (tile_disp_src2_ready),
    .tile_disp_src2_value (tile_disp_src2_value),
    .error_no_credit      (error_no_credit),
    .error_conflict       (error_conflict)
  );

  // REGISTERS
  rs_ahb_regs u_ahb_regs (
    .fabric_clk         (clk_fabric),
    .fabric_rst_n       (fabric_rst_n),
    .core_clk           (clk_top_3),
    .core_rst_n         (core_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr_word     (ahb_haddr[11:2]),
    .ahb_htrans_active  (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata[7:0]),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .error_no_credit    (error_no_credit),
    .error_conflict     (error_conflict),
    .tile_occupancy     (tile_occupancy),
    .tile_issue_disable (tile_issue_disable)
  );

  assign ahb_hresp = 1'b0;

  // TILES
  // Every tile takes the grants of all eight tiles, its own included, so that every copy of the loop is timed alike.
  rs_tile u_tile_0 (
    .clk_a             (clk_tile_0_a),
    .clk_b             (clk_tile_0_b),
    .rst_n             (tile_rst_n_0),
    .disp_valid        (tile_disp_valid[0]),
    .disp_opcode       (tile_disp_opcode[7:0]),
    .disp_dst_tag      (tile_disp_dst_tag[8:0]),
    .disp_src1_tag     (tile_disp_src1_tag[8:0]),
    .disp_src1_ready   (tile_disp_src1_ready[0]),
    .disp_src1_value   (tile_disp_src1_value[63:0]),
    .disp_src2_tag     (tile_disp_src2_tag[8:0]),
    .disp_src2_ready   (tile_disp_src2_ready[0]),
    .disp_src2_value   (tile_disp_src2_value[63:0]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[0]),
    .grant_tag         (grant_tag[8:0]),
    .issue_valid       (issue_valid[0]),
    .issue_opcode      (issue_opcode[7:0]),
    .issue_dst_tag     (issue_dst_tag[8:0]),
    .issue_src1_tag    (issue_src1_tag[8:0]),
    .issue_src1_bypass (issue_src1_bypass[0]),
    .issue_src1_value  (issue_src1_value[63:0]),
    .issue_src2_tag    (issue_src2_tag[8:0]),
    .issue_src2_bypass (issue_src2_bypass[0]),
    .issue_src2_value  (issue_src2_value[63:0]),
    .issue_disable     (tile_issue_disable[0]),
    .credit_return     (credit_return[0]),
    .occupancy         (tile_occupancy[4:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  rs_tile u_tile_1 (
    .clk_a             (clk_tile_1_a),
    .clk_b             (clk_tile_1_b),
    .rst_n             (tile_rst_n_1),
    .disp_valid        (tile_disp_valid[1]),
    .disp_opcode       (tile_disp_opcode[15:8]),
    .disp_dst_tag      (tile_disp_dst_tag[17:9]),
    .disp_src1_tag     (tile_disp_src1_tag[17:9]),
    .disp_src1_ready   (tile_disp_src1_ready[1]),
    .disp_src1_value   (tile_disp_src1_value[127:64]),
    .disp_src2_tag     (tile_disp_src2_tag[17:9]),
    .disp_src2_ready   (tile_disp_src2_ready[1]),
    .disp_src2_value   (tile_disp_src2_value[127:64]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[1]),
    .grant_tag         (grant_tag[17:9]),
    .issue_valid       (issue_valid[1]),
    .issue_opcode      (issue_opcode[15:8]),
    .issue_dst_tag     (issue_dst_tag[17:9]),
    .issue_src1_tag    (issue_src1_tag[17:9]),
    .issue_src1_bypass (issue_src1_bypass[1]),
    .issue_src1_value  (issue_src1_value[127:64]),
    .issue_src2_tag    (issue_src2_tag[17:9]),
    .issue_src2_bypass (issue_src2_bypass[1]),
    .issue_src2_value  (issue_src2_value[127:64]),
    .issue_disable     (tile_issue_disable[1]),
    .credit_return     (credit_return[1]),
    .occupancy         (tile_occupancy[9:5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  rs_tile u_tile_2 (
    .clk_a             (clk_tile_2_a),
    .clk_b             (clk_tile_2_b),
    .rst_n             (tile_rst_n_2),
    .disp_valid        (tile_disp_valid[2]),
    .disp_opcode       (tile_disp_opcode[23:16]),
    .disp_dst_tag      (tile_disp_dst_tag[26:18]),
    .disp_src1_tag     (tile_disp_src1_tag[26:18]),
    .disp_src1_ready   (tile_disp_src1_ready[2]),
    .disp_src1_value   (tile_disp_src1_value[191:128]),
    .disp_src2_tag     (tile_disp_src2_tag[26:18]),
    .disp_src2_ready   (tile_disp_src2_ready[2]),
    .disp_src2_value   (tile_disp_src2_value[191:128]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[2]),
    .grant_tag         (grant_tag[26:18]),
    .issue_valid       (issue_valid[2]),
    .issue_opcode      (issue_opcode[23:16]),
    .issue_dst_tag     (issue_dst_tag[26:18]),
    .issue_src1_tag    (issue_src1_tag[26:18]),
    .issue_src1_bypass (issue_src1_bypass[2]),
    .issue_src1_value  (issue_src1_value[191:128]),
    .issue_src2_tag    (issue_src2_tag[26:18]),
    .issue_src2_bypass (issue_src2_bypass[2]),
    .issue_src2_value  (issue_src2_value[191:128]),
    .issue_disable     (tile_issue_disable[2]),
    .credit_return     (credit_return[2]),
    .occupancy         (tile_occupancy[14:10]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  rs_tile u_tile_3 (
    .clk_a             (clk_tile_3_a),
    .clk_b             (clk_tile_3_b),
    .rst_n             (tile_rst_n_3),
    .disp_valid        (tile_disp_valid[3]),
    .disp_opcode       (tile_disp_opcode[31:24]),
    .disp_dst_tag      (tile_disp_dst_tag[35:27]),
    .disp_src1_tag     (tile_disp_src1_tag[35:27]),
    .disp_src1_ready   (tile_disp_src1_ready[3]),
    .disp_src1_value   (tile_disp_src1_value[255:192]),
    .disp_src2_tag     (tile_disp_src2_tag[35:27]),
    .disp_src2_ready   (tile_disp_src2_ready[3]),
    .disp_src2_value   (tile_disp_src2_value[255:192]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[3]),
    .grant_tag         (grant_tag[35:27]),
    .issue_valid       (issue_valid[3]),
    .issue_opcode      (issue_opcode[31:24]),
    .issue_dst_tag     (issue_dst_tag[35:27]),
    .issue_src1_tag    (issue_src1_tag[35:27]),
    .issue_src1_bypass (issue_src1_bypass[3]),
    .issue_src1_value  (issue_src1_value[255:192]),
    .issue_src2_tag    (issue_src2_tag[35:27]),
    .issue_src2_bypass (issue_src2_bypass[3]),
    .issue_src2_value  (issue_src2_value[255:192]),
    .issue_disable     (tile_issue_disable[3]),
    .credit_return     (credit_return[3]),
    .occupancy         (tile_occupancy[19:15]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  rs_tile u_tile_4 (
    .clk_a             (clk_tile_4_a),
    .clk_b             (clk_tile_4_b),
    .rst_n             (tile_rst_n_4),
    .disp_valid        (tile_disp_valid[4]),
    .disp_opcode       (tile_disp_opcode[39:32]),
    .disp_dst_tag      (tile_disp_dst_tag[44:36]),
    .disp_src1_tag     (tile_disp_src1_tag[44:36]),
    .disp_src1_ready   (tile_disp_src1_ready[4]),
    .disp_src1_value   (tile_disp_src1_value[319:256]),
    .disp_src2_tag     (tile_disp_src2_tag[44:36]),
    .disp_src2_ready   (tile_disp_src2_ready[4]),
    .disp_src2_value   (tile_disp_src2_value[319:256]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[4]),
    .grant_tag         (grant_tag[44:36]),
    .issue_valid       (issue_valid[4]),
    .issue_opcode      (issue_opcode[39:32]),
    .issue_dst_tag     (issue_dst_tag[44:36]),
    .issue_src1_tag    (issue_src1_tag[44:36]),
    .issue_src1_bypass (issue_src1_bypass[4]),
    .issue_src1_value  (issue_src1_value[319:256]),
    .issue_src2_tag    (issue_src2_tag[44:36]),
    .issue_src2_bypass (issue_src2_bypass[4]),
    .issue_src2_value  (issue_src2_value[319:256]),
    .issue_disable     (tile_issue_disable[4]),
    .credit_return     (credit_return[4]),
    .occupancy         (tile_occupancy[24:20]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  rs_tile u_tile_5 (
    .clk_a             (clk_tile_5_a),
    .clk_b             (clk_tile_5_b),
    .rst_n             (tile_rst_n_5),
    .disp_valid        (tile_disp_valid[5]),
    .disp_opcode       (tile_disp_opcode[47:40]),
    .disp_dst_tag      (tile_disp_dst_tag[53:45]),
    .disp_src1_tag     (tile_disp_src1_tag[53:45]),
    .disp_src1_ready   (tile_disp_src1_ready[5]),
    .disp_src1_value   (tile_disp_src1_value[383:320]),
    .disp_src2_tag     (tile_disp_src2_tag[53:45]),
    .disp_src2_ready   (tile_disp_src2_ready[5]),
    .disp_src2_value   (tile_disp_src2_value[383:320]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[5]),
    .grant_tag         (grant_tag[53:45]),
    .issue_valid       (issue_valid[5]),
    .issue_opcode      (issue_opcode[47:40]),
    .issue_dst_tag     (issue_dst_tag[53:45]),
    .issue_src1_tag    (issue_src1_tag[53:45]),
    .issue_src1_bypass (issue_src1_bypass[5]),
    .issue_src1_value  (issue_src1_value[383:320]),
    .issue_src2_tag    (issue_src2_tag[53:45]),
    .issue_src2_bypass (issue_src2_bypass[5]),
    .issue_src2_value  (issue_src2_value[383:320]),
    .issue_disable     (tile_issue_disable[5]),
    .credit_return     (credit_return[5]),
    .occupancy         (tile_occupancy[29:25]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  rs_tile u_tile_6 (
    .clk_a             (clk_tile_6_a),
    .clk_b             (clk_tile_6_b),
    .rst_n             (tile_rst_n_6),
    .disp_valid        (tile_disp_valid[6]),
    .disp_opcode       (tile_disp_opcode[55:48]),
    .disp_dst_tag      (tile_disp_dst_tag[62:54]),
    .disp_src1_tag     (tile_disp_src1_tag[62:54]),
    .disp_src1_ready   (tile_disp_src1_ready[6]),
    .disp_src1_value   (tile_disp_src1_value[447:384]),
    .disp_src2_tag     (tile_disp_src2_tag[62:54]),
    .disp_src2_ready   (tile_disp_src2_ready[6]),
    .disp_src2_value   (tile_disp_src2_value[447:384]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[6]),
    .grant_tag         (grant_tag[62:54]),
    .issue_valid       (issue_valid[6]),
    .issue_opcode      (issue_opcode[55:48]),
    .issue_dst_tag     (issue_dst_tag[62:54]),
    .issue_src1_tag    (issue_src1_tag[62:54]),
    .issue_src1_bypass (issue_src1_bypass[6]),
    .issue_src1_value  (issue_src1_value[447:384]),
    .issue_src2_tag    (issue_src2_tag[62:54]),
    .issue_src2_bypass (issue_src2_bypass[6]),
    .issue_src2_value  (issue_src2_value[447:384]),
    .issue_disable     (tile_issue_disable[6]),
    .credit_return     (credit_return[6]),
    .occupancy         (tile_occupancy[34:30]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  rs_tile u_tile_7 (
    .clk_a             (clk_tile_7_a),
    .clk_b             (clk_tile_7_b),
    .rst_n             (tile_rst_n_7),
    .disp_valid        (tile_disp_valid[7]),
    .disp_opcode       (tile_disp_opcode[63:56]),
    .disp_dst_tag      (tile_disp_dst_tag[71:63]),
    .disp_src1_tag     (tile_disp_src1_tag[71:63]),
    .disp_src1_ready   (tile_disp_src1_ready[7]),
    .disp_src1_value   (tile_disp_src1_value[511:448]),
    .disp_src2_tag     (tile_disp_src2_tag[71:63]),
    .disp_src2_ready   (tile_disp_src2_ready[7]),
    .disp_src2_value   (tile_disp_src2_value[511:448]),
    .result_valid      (stage_valid),
    .result_tag        (stage_tag),
    .result_value      (stage_value),
    .wake_valid        (grant_valid),
    .wake_tag          (grant_tag),
    .grant_valid       (grant_valid[7]),
    .grant_tag         (grant_tag[71:63]),
    .issue_valid       (issue_valid[7]),
    .issue_opcode      (issue_opcode[63:56]),
    .issue_dst_tag     (issue_dst_tag[71:63]),
    .issue_src1_tag    (issue_src1_tag[71:63]),
    .issue_src1_bypass (issue_src1_bypass[7]),
    .issue_src1_value  (issue_src1_value[511:448]),
    .issue_src2_tag    (issue_src2_tag[71:63]),
    .issue_src2_bypass (issue_src2_bypass[7]),
    .issue_src2_value  (issue_src2_value[511:448]),
    .issue_disable     (tile_issue_disable[7]),
    .credit_return     (credit_return[7]),
    .occupancy         (tile_occupancy[39:35]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

endmodule
