// APB bridge, core side

module aru_apb_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  // Crossing
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  // Register access
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_strb,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_type;

  state_type state;
  logic      request_sync;

  // Synchronize request
  aru_sync request_synchronizer (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_sync)
  );

  // Handshake
  // An access that meets the core reset is answered with an error. The register
  // file ignores the access in reset, so it never answers and must not be waited for.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      acc_valid <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      unique case (state)
        IDLE: begin
          if (request_sync) begin
            acc_valid <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (core_reset) begin
            response_rdata <= '0;
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (acc_done) begin
            response_rdata <= acc_rdata;
            response_error <= acc_error;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the held access
  // The holding registers are stable while request is high, and request_sync has
  // passed two stages since they changed, so they are sampled without a synchronizer.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      acc_write <= request_write;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
      acc_strb <= request_strb;
    end
  end

endmodule
