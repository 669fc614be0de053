// APB slave, pclk side

module aru_apb_slave (
  input  logic        pclk,
  input  logic        reset,
  // APB
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // Crossing
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    RESPOND,
    WAIT_RELEASE
  } state_type;

  state_type state;
  logic      acknowledge_sync;
  logic      response_ready;

  // Synchronize acknowledge
  aru_sync acknowledge_synchronizer (
    .clk(pclk),
    .reset(reset),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Hold pready low from the first cycle of the synchronized reset, so no
  // transfer completes while the slave is in reset.
  assign apb_pready = response_ready & ~reset;

  // Handshake
  // An access is taken when psel is seen, in its setup or its access phase, so
  // penable carries nothing that the slave needs.
  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      response_ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (apb_psel) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            response_ready <= 1'b1;
            apb_prdata <= response_rdata;
            apb_pslverr <= response_error;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          response_ready <= 1'b0;
          state <= WAIT_RELEASE;
        end
        WAIT_RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_RELEASE;
        end
      endcase
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_strb <= apb_pstrb;
    end
  end

endmodule
