// ============================================================================
// iwb_tb_ahb.sv : AHB-Lite master for the register file
// ============================================================================

`timescale 1ns/1fs

module iwb_tb_ahb
  import iwb_tb_pkg::*;
(
  input  logic        clk_fab,
  input  logic        clk_core,
  input  logic        rst_fab_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int MAX_WAITS = 16;

  longint fab_cycle;
  longint core_edge;
  longint last_address_edge;
  longint last_data_edge;
  int     last_waits;
  bit     last_aborted;
  bit     slave_runs;
  longint run_edge;
  int     low_edges;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
    fab_cycle = 0;
    core_edge = 0;
    slave_runs = 0;
    run_edge = 0;
    low_edges = 0;
  end

  always @(posedge clk_core)
    core_edge++;

  // Edge k is the first to sample rst_fab_n high; the slave is ready from cycle k + 2
  always @(posedge clk_fab) begin
    fab_cycle++;
    if (rst_fab_n === 1'b1 && !slave_runs) begin
      slave_runs = 1;
      run_edge = fab_cycle;
    end else if (rst_fab_n !== 1'b1) begin
      slave_runs = 0;
      low_edges++;
    end
    if (slave_runs)
      low_edges = 0;
  end

  // Drive point: half a core cycle after each rising clk_fab edge
  task automatic step();
    @(posedge clk_fab);
    @(negedge clk_core);
  endtask

  task automatic idle_bus();
    hsel <= 0;
    htrans <= IDLE;
    haddr <= 12'(random_word());
    hwrite <= 1'(random_word());
  endtask

  // Ready low while the slave is in reset and in the two synchronizer cycles after it, then high
  always @(posedge clk_fab) begin
    @(negedge clk_core);
    if (!slave_runs && low_edges >= 2 && hreadyout !== 1'b0)
      fail("ahb_hreadyout not low while the slave is in reset");
    else if (slave_runs && fab_cycle < run_edge + 2 && hreadyout !== 1'b0)
      fail($sformatf("ahb_hreadyout high in clk_fab cycle k+%0d after rst_fab_n rises", fab_cycle - run_edge));
    else if (slave_runs && fab_cycle == run_edge + 2 && hreadyout !== 1'b1)
      fail("ahb_hreadyout low in clk_fab cycle k+2 after rst_fab_n rises");
  end

  // One transfer, with the address phase held until the slave is ready
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit ready;
    int waits;
    error = 0;
    rdata = '0;
    last_aborted = 0;
    waits = 0;
    step();
    forever begin
      if (!rst_fab_n) begin
        last_aborted = 1;
        idle_bus();
        return;
      end
      ready = hreadyout;
      hsel <= 1;
      htrans <= NONSEQ;
      haddr <= address;
      hwrite <= write;
      hsize <= size;
      if (ready)
        break;
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("AHB address phase to %03x never taken", address));
        idle_bus();
        return;
      end
      step();
    end
    last_address_edge = core_edge + 4;

    // Data phase
    step();
    idle_bus();
    hwdata <= write ? wdata : random_word();
    waits = 0;
    forever begin
      if (!rst_fab_n) begin
        last_aborted = 1;
        return;
      end
      if (hreadyout) begin
        if (hresp)
          fail($sformatf("AHB ERROR to %03x in one cycle", address));
        rdata = hrdata;
        break;
      end
      if (hresp) begin
        step();
        if (!hresp || !hreadyout)
          fail($sformatf("AHB ERROR to %03x is not two cycles", address));
        error = 1;
        break;
      end
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("AHB data phase to %03x never ends", address));
        return;
      end
      step();
    end
    last_data_edge = core_edge + 4;
    last_waits = waits;
  endtask

  // Write, then a read of the same register whose address phase is the write's data phase
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected);
    step();
    if (hreadyout !== 1'b1)
      fail("AHB slave not ready for a pipelined write and read");
    hsel <= 1;
    htrans <= NONSEQ;
    haddr <= address;
    hwrite <= 1;
    hsize <= 3'd2;
    step();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB write to %03x not OKAY without wait state", address));
    hwdata <= value;
    hwrite <= 0;
    step();
    idle_bus();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB read of %03x behind a write not OKAY without wait state", address));
    else if (hrdata !== expected)
      fail($sformatf("read of %03x in the data phase of a write gives %08x, expected the old %08x", address, hrdata, expected));
  endtask

  // --------------------------------------------------------------------------
  // Register access with the response the interface gives
  // --------------------------------------------------------------------------

  function automatic bit checked(logic [11:0] address);
    return address == 12'h004 || address == 12'h008;
  endfunction

  task automatic write_check(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] unused;
    bit error;
    transfer(1, address, value, 3'd2, unused, error);
    if (last_aborted)
      return;
    if (error != expect_error)
      fail($sformatf("AHB write %08x to %03x: %s, expected %s", value, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (checked(address) && last_waits != 1)
      fail($sformatf("AHB write to %03x: %0d wait states, the checked write takes one", address, last_waits));
    if (!checked(address) && last_waits != 0)
      fail($sformatf("AHB write to %03x: %0d wait states, expected none", address, last_waits));
  endtask

  task automatic read_check(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    bit error;
    transfer(0, address, 32'h0, 3'd2, value, error);
    if (last_aborted)
      return;
    if (error != expect_error)
      fail($sformatf("AHB read of %03x: %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (last_waits != 0)
      fail($sformatf("AHB read of %03x: %0d wait states, expected none", address, last_waits));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_check(address, value, 0);
    if (!last_aborted && value !== expected)
      fail($sformatf("register %03x reads %08x, expected %08x", address, value, expected));
  endtask

endmodule
