// Engine top four-state reset check

`timescale 1ns/1ps

module four_state_coulee_vtx_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real CSR_PERIOD_NS = 2.222;
  localparam int RESET_CYCLES = 64;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic trk_tready;
  logic [127:0] vtx_tdata;
  logic vtx_tvalid;
  logic vtx_tlast;
  logic csr_awready;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic [9:0] scan_out;

  coulee_vtx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  // Both clocks run from time 0, and csr_clk starts out of phase with clk.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin : csr_clock
    #0.317;
    forever #(CSR_PERIOD_NS / 2.0) csr_clk = ~csr_clk;
  end

  initial begin : csr_reset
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

  initial begin : run
    int bad_cycles;
    int known_from;
    string names;
    bad_cycles = 0;
    known_from = -1;

    // hold each reset for its own minimum length
    $display("four-state: coulee_vtx from all X, rst_n low for %0d clk cycles, csr_rst_n for %0d csr_clk cycles",
             RESET_CYCLES, CSR_RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (unknown_outputs() == "") begin
        if (known_from < 0) known_from = cycle + 1;
      end else begin
        known_from = -1;
      end
    end

    // release the core reset and watch the outputs
    rst_n = 1'b1;
    $display("four-state: rst_n released, outputs known from reset cycle %0d", known_from);
    for (int cycle = 0; cycle <= CHECK_CYCLES; cycle++) begin
      names = unknown_outputs();
      if (names != "") begin
        if (bad_cycles < 10) $display("four-state: cycle %0d after reset, unknown:%s", cycle, names);
        bad_cycles++;
      end
      @(negedge clk);
    end

    // report
    if (bad_cycles == 0 && known_from > 0) begin
      $display("four-state: PASS coulee_vtx control outputs known from reset cycle %0d of %0d and for %0d cycles after",
               known_from, RESET_CYCLES, CHECK_CYCLES);
    end else begin
      $display("four-state: FAIL coulee_vtx %0d cycles with an unknown control output after a reset of %0d cycles",
               bad_cycles, RESET_CYCLES);
    end
    $finish;
  end

endmodule
