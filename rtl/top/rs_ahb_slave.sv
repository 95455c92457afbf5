// AHB-Lite slave front end in the fabric domain, with the fabric side of the core register read handshake.
module rs_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [9:0]  haddr_word,          // haddr[11:2]
  input  logic        htrans_active,       // htrans[1], NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [7:0]  hwdata,             // hwdata[7:0], the only bits written
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,

  // FABRIC REGISTERS
  input  logic        core_rst_n,
  output logic [7:0]  issue_disable,

  // CORE READ HANDSHAKE
  output logic        read_request,
  output logic [4:0]  read_address,        // stable while read_request is high
  input  logic        read_acknowledge,    // from the core domain
  input  logic [31:0] read_data            // held by the core domain while read_acknowledge is high
);

  logic        transfer;
  logic        read_transfer;
  logic        select_issue_disable;
  logic        select_status;
  logic        select_core;
  logic        start_core_read;
  logic        core_running;
  logic        core_reset_flag;
  logic        acknowledge;
  logic        write_issue_disable;  // data phase of an ISSUE_DISABLE write
  logic        waiting;
  logic        requested;            // the waiting read's own request is out
  logic        raise_request;
  logic        complete_core_read;
  logic        abandon_core_read;
  logic [4:0]  held_address;
  logic [7:0]  issue_disable_next;
  logic [31:0] fabric_read_data;

  // ADDRESS PHASE
  assign transfer = hsel && htrans_active && hready;

  assign read_transfer = transfer && !hwrite;

  assign select_issue_disable = (haddr_word == 10'd0);

  assign select_status = (haddr_word == 10'd1);

  assign select_core = ((haddr_word >= 10'd2) && (haddr_word <= 10'd11)) || ((haddr_word >= 10'd16) && (haddr_word <= 10'd23));

  assign start_core_read = read_transfer && select_core && !core_reset_flag;

  // CORE RESET FLAG
  // No reset, so that the flag follows core_rst_n through a fabric reset and clears the
  // request while the core side is held in reset.
  rs_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_reset_flag = !core_running;

  // ACKNOWLEDGE SYNC
  // No reset, so that an acknowledge left high across a fabric reset is still seen and waited out.
  rs_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_acknowledge),
    .q     (acknowledge)
  );

  // ISSUE DISABLE
  assign issue_disable_next = write_issue_disable ? hwdata : issue_disable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_issue_disable <= 1'b0;
      issue_disable <= 8'd0;
    end else begin
      write_issue_disable <= transfer && hwrite && select_issue_disable;
      issue_disable <= issue_disable_next;
    end
  end

  // CORE READ HANDSHAKE
  // The request is never withdrawn before its acknowledge has risen, and a new one is raised
  // only once that acknowledge has fallen, so a reset of either domain cannot leave a stale
  // acknowledge or change the address under the core side. Fabric reset ends the read but
  // leaves the request to finish its handshake. Only the core-reset flag clears it, while
  // the core side is held in reset.
  assign raise_request = !read_request && !acknowledge && (start_core_read || (waiting && !requested));

  assign complete_core_read = requested && read_request && acknowledge && !core_reset_flag;

  assign abandon_core_read = waiting && core_reset_flag;

  always_ff @(posedge clk) begin
    if (core_reset_flag) begin
      read_request <= 1'b0;
    end else if (read_request && acknowledge) begin
      read_request <= 1'b0;
    end else if (rst_n && raise_request) begin
      read_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_reset_flag) begin
      waiting <= 1'b0;
      requested <= 1'b0;
    end else if (start_core_read) begin
      waiting <= 1'b1;
      requested <= raise_request;
    end else if (complete_core_read) begin
      waiting <= 1'b0;
      requested <= 1'b0;
    end else if (raise_request) begin
      requested <= 1'b1;
    end
  end

  // No reset, because the core side looks at the address only while the request is high.
  always_ff @(posedge clk) begin
    if (start_core_read) begin
      held_address <= haddr_word[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && raise_request) begin
      read_address <= start_core_read ? haddr_word[4:0] : held_address;
    end
  end

  assign hreadyout = !waiting;

  // FABRIC READ MUX
  // A write in its data phase is forwarded, so a read right behind it returns the written data.
  always_comb begin
    fabric_read_data = 32'd0;
    if (select_issue_disable) begin
      fabric_read_data[7:0] = issue_disable_next;
    end
    if (select_status) begin
      fabric_read_data[0] = core_reset_flag;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (read_transfer && !select_core) begin
      hrdata <= fabric_read_data;
    end else if (read_transfer && core_reset_flag) begin
      hrdata <= 32'd0;
    end else if (abandon_core_read) begin
      hrdata <= 32'd0;
    end else if (complete_core_read) begin
      hrdata <= read_data;
    end
  end

endmodule
