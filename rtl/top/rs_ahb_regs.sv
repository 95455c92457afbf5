// AHB-Lite register block: fabric-side slave, core-side counters and read handshake, issue-disable crossing.
module rs_ahb_regs (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [9:0]       ahb_haddr_word,     // ahb_haddr[11:2]
  input  logic             ahb_htrans_active,  // ahb_htrans[1]
  input  logic             ahb_hwrite,
  input  logic [7:0]       ahb_hwdata,         // ahb_hwdata[7:0]
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,

  // CORE DOMAIN
  input  logic [7:0]       error_no_credit,
  input  logic [7:0]       error_conflict,
  input  logic [39:0]      tile_occupancy,     // 5 bits a tile
  output logic [7:0]       tile_issue_disable
);

  logic              read_request;
  logic [4:0]        read_address;
  logic              read_acknowledge;
  logic [31:0]       read_data;
  logic [7:0]        issue_disable;
  logic [31:0]       cycles;
  logic [39:0]       occupancy;
  logic [255:0]      occupancy_sum;

  // FABRIC SIDE
  rs_ahb_slave u_slave (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .hsel             (ahb_hsel),
    .haddr_word       (ahb_haddr_word),
    .htrans_active    (ahb_htrans_active),
    .hwrite           (ahb_hwrite),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hrdata           (ahb_hrdata),
    .core_rst_n       (core_rst_n),
    .issue_disable    (issue_disable),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_data)
  );

  // CORE SIDE
  rs_core_read u_core_read (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_data),
    .error_no_credit  (error_no_credit),
    .error_conflict   (error_conflict),
    .cycles           (cycles),
    .occupancy        (occupancy),
    .occupancy_sum    (occupancy_sum)
  );

  rs_core_counters u_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tile_occupancy (tile_occupancy),
    .cycles         (cycles),
    .occupancy      (occupancy),
    .occupancy_sum  (occupancy_sum)
  );

  // ISSUE DISABLE CROSSING
  for (genvar tile = 0; tile < 8; tile++) begin : gen_issue_disable
    rs_sync u_issue_disable_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (issue_disable[tile]),
      .q     (tile_issue_disable[tile])
    );
  end

endmodule
