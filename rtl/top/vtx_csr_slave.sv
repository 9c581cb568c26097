// AXI4-Lite slave in csr_clk

module vtx_csr_slave (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        rst_n,

  input  logic [7:0]  csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [7:0]  csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_full,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    S_DRAIN,
    S_IDLE,
    S_ACCEPT_WRITE,
    S_ACCEPT_READ,
    S_LAUNCH,
    S_WAIT_ACK,
    S_RESPOND
  } state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic csr_rst_sync_n;
  logic core_pin_sync_n;
  logic csr_reset;
  logic core_ready_sync;
  logic core_alive_sync;
  logic acknowledge_sync;
  logic open_port;
  logic [1:0] quiet_count;
  state_t state;

  // Synchronize both resets into csr_clk
  vtx_sync2 u_csr_rst_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (csr_rst_n),
    .q     (csr_rst_sync_n)
  );

  vtx_sync2 u_core_rst_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_pin_sync_n)
  );

  assign csr_reset = ~csr_rst_sync_n;

  // Synchronize the core status, held at "in reset" by either reset
  vtx_sync2 u_ready_sync (
    .clk   (csr_clk),
    .clear (csr_reset | ~core_pin_sync_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Synchronize the core status again without the pin clear, so that a transfer accepted
  // before rst_n fell still completes while the delayed core reset has not arrived
  vtx_sync2 u_alive_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (core_ready),
    .q     (core_alive_sync)
  );

  // Synchronize the acknowledge
  vtx_sync2 u_ack_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign open_port = core_pin_sync_n & core_ready_sync;

  // Count quiet acknowledge cycles before a new request
  // The count also stays cleared while rst_n is low: the core's acknowledge is only reset
  // once the delayed core reset arrives, so it is unknown until then.
  always_ff @(posedge csr_clk) begin
    if (csr_reset || acknowledge_sync || !core_pin_sync_n) begin
      quiet_count <= 2'd0;
    end else if (state == S_DRAIN && quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // Transfer sequence
  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      state <= S_DRAIN;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_rvalid <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        S_DRAIN: begin
          if (quiet_count == 2'd3 && !acknowledge_sync) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (open_port && csr_awvalid && csr_wvalid) begin
            csr_awready <= 1'b1;
            csr_wready <= 1'b1;
            state <= S_ACCEPT_WRITE;
          end else if (open_port && csr_arvalid) begin
            csr_arready <= 1'b1;
            state <= S_ACCEPT_READ;
          end
        end
        S_ACCEPT_WRITE: begin
          csr_awready <= 1'b0;
          csr_wready <= 1'b0;
          state <= S_LAUNCH;
        end
        S_ACCEPT_READ: begin
          csr_arready <= 1'b0;
          state <= S_LAUNCH;
        end
        S_LAUNCH: begin
          request <= 1'b1;
          state <= S_WAIT_ACK;
        end
        S_WAIT_ACK: begin
          if (acknowledge_sync || !core_alive_sync) begin
            request <= 1'b0;
            csr_bvalid <= request_write;
            csr_rvalid <= ~request_write;
            state <= S_RESPOND;
          end
        end
        S_RESPOND: begin
          if ((csr_bvalid && csr_bready) || (csr_rvalid && csr_rready)) begin
            csr_bvalid <= 1'b0;
            csr_rvalid <= 1'b0;
            state <= S_DRAIN;
          end
        end
        default: begin
          state <= S_DRAIN;
        end
      endcase
    end
  end

  // Load the crossing registers only in an accept cycle, after the handshake has drained
  always_ff @(posedge csr_clk) begin
    if (state == S_ACCEPT_WRITE) begin
      request_write <= 1'b1;
      request_address <= csr_awaddr;
      request_data <= csr_wdata;
      request_strobe_full <= &csr_wstrb;
    end else if (state == S_ACCEPT_READ) begin
      request_write <= 1'b0;
      request_address <= csr_araddr;
      request_data <= 32'd0;
      request_strobe_full <= 1'b1;
    end
  end

  // Capture the response, or answer SLVERR if the core went into reset
  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      csr_bresp <= RESP_OKAY;
      csr_rresp <= RESP_OKAY;
    end else if (state == S_WAIT_ACK && (acknowledge_sync || !core_alive_sync)) begin
      if (acknowledge_sync) begin
        csr_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        csr_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        csr_rdata <= response_data;
      end else begin
        csr_bresp <= RESP_SLVERR;
        csr_rresp <= RESP_SLVERR;
        csr_rdata <= 32'd0;
      end
    end
  end

endmodule
