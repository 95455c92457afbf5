`timescale 1ns/100fs

// AHB-Lite master for the cluster testbench, stepped once per fabric edge.
package rs_ahb_master_pkg;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] id;
  } transfer_t;

  typedef struct packed {
    transfer_t   transfer;
    logic [31:0] rdata;
    logic [63:0] start;
    logic [63:0] finish;
    logic        abandoned;
  } completion_t;

  typedef struct packed {
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
  } bus_t;

  class rs_ahb_master;

    transfer_t    requests [$];
    transfer_t    address_phase;
    logic         address_valid;
    transfer_t    data_phase;
    logic         data_valid;
    logic [63:0]  data_start;
    completion_t  done [logic [31:0]];
    logic [31:0]  next_id;
    logic [63:0]  last_start;       // edge that ended the last accepted address phase
    logic         idle_noise;       // drive IDLE and BUSY with random fields between transfers

    function new();
      next_id = 1;
      address_valid = 1'b0;
      data_valid = 1'b0;
      data_start = 0;
      last_start = 0;
      idle_noise = 1'b1;
    endfunction

    function logic [31:0] push(logic write, logic [11:0] addr, logic [31:0] wdata, logic sel);
      transfer_t transfer;
      transfer.sel = sel;
      transfer.trans = $urandom_range(1) ? 2'b10 : 2'b11;
      transfer.write = write;
      transfer.addr = addr;
      transfer.size = 3'($urandom);
      transfer.wdata = wdata;
      transfer.id = next_id;
      next_id++;
      requests.push_back(transfer);
      return transfer.id;
    endfunction

    function logic busy();
      return requests.size() != 0 || address_valid || data_valid;
    endfunction

    function logic data_ours();
      return data_valid && data_phase.sel;
    endfunction

    // Just before fabric edge f, with the bus as it stands in cycle f
    function void edge_sample(logic [63:0] f, logic rst_n, logic hready, logic [31:0] hrdata);
      completion_t completion;
      if (!rst_n) begin
        if (data_valid) begin
          completion.transfer = data_phase;
          completion.rdata = hrdata;
          completion.start = data_start;
          completion.finish = f;
          completion.abandoned = 1'b1;
          done[data_phase.id] = completion;
        end
        if (address_valid) begin
          completion.transfer = address_phase;
          completion.rdata = 32'd0;
          completion.start = f;
          completion.finish = f;
          completion.abandoned = 1'b1;
          done[address_phase.id] = completion;
        end
        data_valid = 1'b0;
        address_valid = 1'b0;
        return;
      end
      if (data_valid && hready) begin
        completion.transfer = data_phase;
        completion.rdata = hrdata;
        completion.start = data_start;
        completion.finish = f;
        completion.abandoned = 1'b0;
        done[data_phase.id] = completion;
        data_valid = 1'b0;
      end
      if (address_valid && hready) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        data_start = f;
        last_start = f;
        address_valid = 1'b0;
      end
    endfunction

    // After fabric edge f, the bus for cycle f+1
    function bus_t drive(logic next_rst_n);
      bus_t bus;
      if (!address_valid && next_rst_n && requests.size() > 0) begin
        address_phase = requests.pop_front();
        address_valid = 1'b1;
      end
      if (address_valid) begin
        bus.hsel = address_phase.sel;
        bus.haddr = address_phase.addr;
        bus.htrans = address_phase.trans;
        bus.hwrite = address_phase.write;
        bus.hsize = address_phase.size;
      end else if (idle_noise) begin
        bus.hsel = 1'($urandom);
        bus.haddr = 12'($urandom);
        bus.htrans = 2'($urandom_range(1));
        bus.hwrite = 1'($urandom);
        bus.hsize = 3'($urandom);
      end else begin
        bus.hsel = 1'b0;
        bus.haddr = 12'd0;
        bus.htrans = 2'b00;
        bus.hwrite = 1'b0;
        bus.hsize = 3'd2;
      end
      bus.hwdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
      return bus;
    endfunction

  endclass

endpackage
