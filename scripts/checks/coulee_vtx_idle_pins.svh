// Engine top pins held idle by the check benches

  // Inputs
  logic [127:0] trk_tdata = '0;
  logic trk_tvalid = 1'b0;
  logic trk_tlast = 1'b0;
  logic vtx_tready = 1'b0;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_bready = 1'b0;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_rready = 1'b0;

  // Outputs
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
