// Core register file

module aru_regfile
  import aru_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  // Register access
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic [3:0]  acc_strb,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error,
  // Signature store read
  output logic        sig_rd_valid,
  output logic [6:0]  sig_rd_index,
  output logic [1:0]  sig_rd_word,
  input  logic        sig_rd_done,
  input  logic [31:0] sig_rd_data,
  // Configuration
  output logic        ctrl_enable,
  output logic        restart_pulse,
  output logic [7:0]  chunk_size,
  output logic [3:0]  ring_size,
  output logic [2:0]  ring_pos,
  output logic [4:0]  start_round,
  output logic [1:0]  retry_limit,
  // Error injection
  output logic        inj_lane_arm,
  output logic [7:0]  inj_lane_bit,
  output logic [6:0]  inj_lane_beat,
  input  logic        inj_lane_fired,
  output logic        inj_staging_arm,
  output logic [7:0]  inj_staging_bit,
  output logic [6:0]  inj_staging_beat,
  input  logic        inj_staging_fired,
  output logic        inj_outbuf_arm,
  output logic [7:0]  inj_outbuf_bit,
  output logic [6:0]  inj_outbuf_beat,
  input  logic        inj_outbuf_fired,
  // Status
  input  logic        status_halted,
  input  logic        status_idle,
  input  logic        status_replay_pending,
  input  logic [1:0]  status_open_chunks,
  // Counter increments
  input  logic        cnt_chunk_inc,
  input  logic        cnt_clean_inc,
  input  logic        cnt_retry_inc,
  input  logic        cnt_failed_inc,
  input  logic        cnt_unchecked_inc,
  input  logic        cnt_framing_inc,
  input  logic        cnt_order_inc,
  input  logic        cnt_parity_inc
);

  localparam int COUNTERS = 8;
  localparam int INJECTORS = 3;

  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_increment;
  logic [COUNTERS-1:0] counter_clear;
  logic [INJECTORS-1:0] injector_arm;
  logic [7:0] injector_bit [INJECTORS];
  logic [6:0] injector_beat [INJECTORS];
  logic [INJECTORS-1:0] injector_fired;
  logic [INJECTORS-1:0] injector_write;

  logic        signature_access;
  logic        register_mapped;
  logic        register_writable;
  logic        value_legal;
  logic [31:0] register_value;
  logic        write_legal;
  logic        access_legal;
  logic        register_write;
  logic        signature_wait;

  // Decode the signature window
  assign signature_access = acc_addr[11] && acc_addr[1:0] == 2'b00;

  // Decode registers
  always_comb begin
    register_mapped = 1'b1;
    register_writable = 1'b1;
    value_legal = 1'b1;
    register_value = '0;
    unique case (acc_addr)
      REG_CTRL: begin
        register_value[CTRL_ENABLE] = ctrl_enable;
        value_legal = !acc_wdata[CTRL_RESTART] || status_idle;
      end
      REG_CHUNK_SIZE: begin
        register_value[7:0] = chunk_size;
        value_legal = acc_wdata[7:0] != 8'd0 && acc_wdata[7:0] <= 8'(MAX_CHUNK_SIZE);
      end
      REG_RING_SIZE: begin
        register_value[3:0] = ring_size;
        value_legal = acc_wdata[3:0] >= 4'd2 && acc_wdata[3:0] <= 4'd8 && acc_wdata[3:0] > {1'b0, ring_pos};
      end
      REG_RING_POS: begin
        register_value[2:0] = ring_pos;
        value_legal = {1'b0, acc_wdata[2:0]} < ring_size;
      end
      REG_START_ROUND: begin
        register_value[4:0] = start_round;
      end
      REG_RETRY_LIMIT: begin
        register_value[1:0] = retry_limit;
      end
      REG_STATUS: begin
        register_value[STATUS_HALTED] = status_halted;
        register_value[STATUS_IDLE] = status_idle;
        register_value[STATUS_REPLAY_PENDING] = status_replay_pending;
        register_value[4:3] = status_open_chunks;
        register_writable = 1'b0;
      end
      REG_CNT_CHUNKS: begin
        register_value = counter[0];
      end
      REG_CNT_CLEAN: begin
        register_value = counter[1];
      end
      REG_CNT_RETRY: begin
        register_value = counter[2];
      end
      REG_CNT_FAILED: begin
        register_value = counter[3];
      end
      REG_CNT_UNCHECKED: begin
        register_value = counter[4];
      end
      REG_CNT_FRAMING: begin
        register_value = counter[5];
      end
      REG_CNT_ORDER: begin
        register_value = counter[6];
      end
      REG_CNT_PARITY: begin
        register_value = counter[7];
      end
      REG_INJ_LANE: begin
        register_value = {9'd0, injector_beat[0], injector_bit[0], 7'd0, injector_arm[0]};
      end
      REG_INJ_STAGING: begin
        register_value = {9'd0, injector_beat[1], injector_bit[1], 7'd0, injector_arm[1]};
      end
      REG_INJ_OUTBUF: begin
        register_value = {9'd0, injector_beat[2], injector_bit[2], 7'd0, injector_arm[2]};
      end
      default: begin
        register_mapped = 1'b0;
        register_writable = 1'b0;
      end
    endcase
  end

  // Check legality
  assign write_legal = acc_strb == 4'hF && register_writable && value_legal;
  assign access_legal = acc_write ? write_legal : register_mapped;
  assign register_write = acc_valid && acc_write && write_legal;

  // Dispatch signature reads
  assign sig_rd_valid = acc_valid && !acc_write && signature_access;
  assign sig_rd_index = acc_addr[10:4];
  assign sig_rd_word = acc_addr[3:2];

  // Answer the access
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
      acc_error <= 1'b0;
      signature_wait <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      if (sig_rd_valid) begin
        signature_wait <= 1'b1;
      end else if (signature_wait && sig_rd_done) begin
        signature_wait <= 1'b0;
        acc_done <= 1'b1;
        acc_rdata <= sig_rd_data;
        acc_error <= 1'b0;
      end else if (acc_valid) begin
        acc_done <= 1'b1;
        acc_rdata <= (!acc_write && access_legal) ? register_value : '0;
        acc_error <= !access_legal;
      end
    end
  end

  // Control and configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      restart_pulse <= 1'b0;
      chunk_size <= CHUNK_SIZE_RESET;
      ring_size <= RING_SIZE_RESET;
      ring_pos <= '0;
      start_round <= '0;
      retry_limit <= RETRY_LIMIT_RESET;
    end else begin
      restart_pulse <= register_write && acc_addr == REG_CTRL && acc_wdata[CTRL_RESTART];
      if (register_write && acc_addr == REG_CTRL) begin
        ctrl_enable <= acc_wdata[CTRL_ENABLE];
      end
      if (register_write && acc_addr == REG_CHUNK_SIZE) begin
        chunk_size <= acc_wdata[7:0];
      end
      if (register_write && acc_addr == REG_RING_SIZE) begin
        ring_size <= acc_wdata[3:0];
      end
      if (register_write && acc_addr == REG_RING_POS) begin
        ring_pos <= acc_wdata[2:0];
      end
      if (register_write && acc_addr == REG_START_ROUND) begin
        start_round <= acc_wdata[4:0];
      end
      if (register_write && acc_addr == REG_RETRY_LIMIT) begin
        retry_limit <= acc_wdata[1:0];
      end
    end
  end

  // Counters
  assign counter_increment = {
    cnt_parity_inc,
    cnt_order_inc,
    cnt_framing_inc,
    cnt_unchecked_inc,
    cnt_failed_inc,
    cnt_retry_inc,
    cnt_clean_inc,
    cnt_chunk_inc
  };

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = register_write && acc_addr == REG_CNT_CHUNKS + 12'(4 * i);
    end
  end

  // Clear on write, saturate at all ones
  // A clear wins over an increment in the same cycle, which is then lost.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset || counter_clear[i]) begin
        counter[i] <= '0;
      end else if (counter_increment[i] && counter[i] != '1) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Error injection
  assign injector_fired = {inj_outbuf_fired, inj_staging_fired, inj_lane_fired};

  always_comb begin
    for (int i = 0; i < INJECTORS; i++) begin
      injector_write[i] = register_write && acc_addr == REG_INJ_LANE + 12'(4 * i);
    end
  end

  // Write wins over a firing in the same cycle, so a new arming is never lost
  always_ff @(posedge clk) begin
    for (int i = 0; i < INJECTORS; i++) begin
      if (reset) begin
        injector_arm[i] <= 1'b0;
        injector_bit[i] <= '0;
        injector_beat[i] <= '0;
      end else if (injector_write[i]) begin
        injector_arm[i] <= acc_wdata[INJ_ARM];
        injector_bit[i] <= acc_wdata[15:8];
        injector_beat[i] <= acc_wdata[22:16];
      end else if (injector_fired[i]) begin
        injector_arm[i] <= 1'b0;
      end
    end
  end

  assign inj_lane_arm = injector_arm[0];
  assign inj_lane_bit = injector_bit[0];
  assign inj_lane_beat = injector_beat[0];
  assign inj_staging_arm = injector_arm[1];
  assign inj_staging_bit = injector_bit[1];
  assign inj_staging_beat = injector_beat[1];
  assign inj_outbuf_arm = injector_arm[2];
  assign inj_outbuf_bit = injector_bit[2];
  assign inj_outbuf_beat = injector_beat[2];

endmodule
