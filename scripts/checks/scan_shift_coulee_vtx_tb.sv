// Engine top scan shift check

`timescale 1ns/1ps

module scan_shift_coulee_vtx_tb;

  localparam int CHAINS = 10;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [127:0] vtx_tdata;
  logic [31:0] csr_rdata;
  logic [1:0] csr_bresp;
  logic [1:0] csr_rresp;
  logic trk_tready;
  logic vtx_tvalid;
  logic vtx_tlast;
  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic csr_arready;
  logic csr_rvalid;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clock ports take the same 100 MHz shift clock, so chains of either domain shift together.
  coulee_vtx dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .csr_clk     (clk),
    .csr_rst_n   (1'b1),
    .trk_tdata   (128'b0),
    .trk_tvalid  (1'b0),
    .trk_tlast   (1'b0),
    .trk_tready  (trk_tready),
    .vtx_tdata   (vtx_tdata),
    .vtx_tvalid  (vtx_tvalid),
    .vtx_tlast   (vtx_tlast),
    .vtx_tready  (1'b0),
    .csr_awaddr  (8'b0),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (32'b0),
    .csr_wstrb   (4'b0),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b0),
    .csr_araddr  (8'b0),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_shift_checker #(.CHAINS(CHAINS), .LEVEL("coulee_vtx")) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
