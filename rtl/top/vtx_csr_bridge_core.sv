// Core side of the register handshake

module vtx_csr_bridge_core (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        request_strobe_full,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  output logic        access_strobe_full,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    S_WAIT_LOW,
    S_IDLE,
    S_DECODE,
    S_ACCESS,
    S_ACKNOWLEDGE
  } state_t;

  logic request_sync;
  state_t state;

  vtx_sync2 u_request_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // Wait for the request to be seen low after a reset, so that a stale request is never taken
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= S_WAIT_LOW;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        S_WAIT_LOW: begin
          if (!request_sync) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (request_sync) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          access_valid <= 1'b1;
          state <= S_ACCESS;
        end
        S_ACCESS: begin
          if (access_done) begin
            acknowledge <= 1'b1;
            state <= S_ACKNOWLEDGE;
          end
        end
        S_ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_WAIT_LOW;
        end
      endcase
    end
  end

  // Capture the crossing registers, stable while the request is up
  always_ff @(posedge clk) begin
    if (state == S_IDLE && request_sync) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
      access_strobe_full <= request_strobe_full;
    end
  end

  // Hold the response while the acknowledge is up
  always_ff @(posedge clk) begin
    if (core_rst) begin
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (state == S_ACCESS && access_done) begin
      response_error <= access_error;
      response_data <= access_read_data;
    end
  end

endmodule
