// Engine top four-state reset check

`timescale 1ns/1ps

module four_state_coulee_vtx_tb;

  localparam string LEVEL = "coulee_vtx";
  localparam real PERIOD_NS = 1.111;
  localparam real CSR_PERIOD_NS = 2.222;
  localparam int CSR_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  `include "coulee_vtx_idle_pins.svh"

  coulee_vtx dut (.*);

  // Both clocks run from time 0, and csr_clk starts out of phase with clk.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin : csr_clock
    #0.317;
    forever #(CSR_PERIOD_NS / 2.0) csr_clk = ~csr_clk;
  end

  initial begin : csr_reset
    $display("four-state: csr_rst_n low for %0d csr_clk cycles", CSR_RESET_CYCLES);
    repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
  end

  // list the unknown control outputs
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(trk_tready)) names = {names, " trk_tready"};
    if ($isunknown(vtx_tvalid)) names = {names, " vtx_tvalid"};
    if ($isunknown(vtx_tlast)) names = {names, " vtx_tlast"};
    if ($isunknown(csr_awready)) names = {names, " csr_awready"};
    if ($isunknown(csr_wready)) names = {names, " csr_wready"};
    if ($isunknown(csr_bvalid)) names = {names, " csr_bvalid"};
    if ($isunknown(csr_arready)) names = {names, " csr_arready"};
    if ($isunknown(csr_rvalid)) names = {names, " csr_rvalid"};
    if (vtx_tvalid === 1'b1 && $isunknown(vtx_tdata)) names = {names, " vtx_tdata"};
    if (csr_bvalid === 1'b1 && $isunknown(csr_bresp)) names = {names, " csr_bresp"};
    if (csr_rvalid === 1'b1 && $isunknown({csr_rdata, csr_rresp})) names = {names, " csr_rdata"};
    return names;
  endfunction

  `include "four_state_reset.svh"

  initial check_reset();

endmodule
