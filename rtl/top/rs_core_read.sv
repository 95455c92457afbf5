// Core side of the register read handshake, holding the value that the fabric side collects.
module rs_core_read (
  input  logic               clk,
  input  logic               rst_n,

  // HANDSHAKE
  input  logic               read_request,     // from the fabric domain
  input  logic [4:0]         read_address,     // stable while the request is high
  output logic               read_acknowledge,
  output logic [31:0]        read_data,

  // CORE REGISTERS
  input  logic [7:0]         error_no_credit,
  input  logic [7:0]         error_conflict,
  input  logic [31:0]        cycles,
  input  logic [39:0]        occupancy,        // 5 bits a tile
  input  logic [255:0]       occupancy_sum     // 32 bits a tile
);

  logic        request;
  logic [2:0]  occupancy_index;
  logic [31:0] selected;

  // REQUEST SYNC
  rs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_request),
    .q     (request)
  );

  // REGISTER SELECT
  // The fabric side forwards only core register addresses: 2, 3, 4 to 11 and 16 to 23.
  assign occupancy_index = 3'(read_address - 5'd4);

  always_comb begin
    selected = 32'd0;
    if (read_address[4]) begin
      selected = occupancy_sum[read_address[2:0]*32 +: 32];
    end else if (read_address[3:2] != 2'b00) begin
      selected[4:0] = occupancy[occupancy_index*5 +: 5];
    end else if (read_address[0]) begin
      selected = cycles;
    end else begin
      selected[15:0] = {error_conflict, error_no_credit};
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_acknowledge <= 1'b0;
    end else begin
      read_acknowledge <= request;
    end
  end

  // HELD DATA
  // No reset, so that a core reset alone never changes a value that the fabric side may be loading.
  always_ff @(posedge clk) begin
    if (request && !read_acknowledge) begin
      read_data <= selected;
    end
  end

endmodule
