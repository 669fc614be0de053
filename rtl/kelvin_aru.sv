// Kelvin-ARU top level

module kelvin_aru #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [255:0] up_data,
  input  logic [7:0]   up_chunk,
  input  logic         up_last,

  output logic         dn_valid,
  input  logic         dn_ready,
  output logic [255:0] dn_data,
  output logic [7:0]   dn_chunk,
  output logic         dn_last,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [255:0] dma_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [1:0]   evt_error,
  output logic [7:0]   evt_chunk,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import aru_pkg::*;

  localparam int OUT_ENTRIES    = 8;
  localparam int SIDEBAND_WIDTH = 20;
  localparam int LANE_HISTORY   = 4;

  // Resets
  logic core_rst;
  logic apb_rst;
  logic bridge_rst;

  // Register interface
  logic         acc_valid;
  logic         acc_write;
  logic [11:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic [3:0]   acc_strb;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic         acc_error;
  logic         request;
  logic         request_write;
  logic [11:0]  request_addr;
  logic [31:0]  request_wdata;
  logic [3:0]   request_strb;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         sig_rd_valid;
  logic [6:0]   sig_rd_index;
  logic [1:0]   sig_rd_word;
  logic         sig_rd_done;
  logic [31:0]  sig_rd_data;

  // Configuration
  logic         ctrl_enable;
  logic         restart_pulse;
  logic [7:0]   chunk_size;
  logic [3:0]   ring_size;
  logic [2:0]   ring_pos;
  logic [4:0]   start_round;
  logic [1:0]   retry_limit;
  logic         inj_lane_arm;
  logic [7:0]   inj_lane_bit;
  logic [6:0]   inj_lane_beat;
  logic         inj_lane_fired;
  logic         inj_staging_arm;
  logic [7:0]   inj_staging_bit;
  logic [6:0]   inj_staging_beat;
  logic         inj_staging_fired;
  logic         inj_outbuf_arm;
  logic [7:0]   inj_outbuf_bit;
  logic [6:0]   inj_outbuf_beat;
  logic         inj_outbuf_fired;

  // Status and counters
  logic         status_halted;
  logic         status_idle;
  logic         status_replay_pending;
  logic [1:0]   status_open_chunks;
  logic         cnt_chunk_inc;
  logic         cnt_clean_inc;
  logic         cnt_retry_inc;
  logic         cnt_failed_inc;
  logic         cnt_unchecked_inc;
  logic         cnt_framing_inc;
  logic         cnt_order_inc;
  logic         cnt_parity_inc;

  // Upstream input
  logic         up_permit_if_idle;
  logic         up_permit_if_fire;
  logic         up_fire;
  logic         up_ready_now;
  logic         up_take_if_idle;
  logic         up_take_if_fire;
  logic         up_offer_valid;
  logic         up_offer_slot;
  logic [7:0]   up_offer_chunk;
  logic [6:0]   up_offer_final_beat;
  logic         up_offer_take;
  logic         up_flags_valid;
  logic         up_flags_slot;
  logic         up_flags_order;
  logic         up_flags_framing;
  logic         up_head_valid;
  logic [255:0] up_head_data;
  logic         up_pop;
  logic         up_empty;

  // DMA input
  logic         dma_permit;
  logic         dma_ready_now;
  logic         dma_tag_slot;
  logic [6:0]   dma_tag_beat;
  logic         dma_tag_last;
  logic         dma_tag_origin;
  logic         stage_valid;
  logic [255:0] stage_data;
  logic         local_head_valid;
  logic [255:0] local_head_data;
  logic         local_head_slot;
  logic [6:0]   local_head_beat;
  logic         local_head_last;
  logic         local_head_origin;
  logic         local_followed;
  logic         local_pop;
  logic         dma_empty;

  // Admission
  logic         hold_write;
  logic         checker_up_valid;
  logic         operand_replay;
  logic         replay_origin;
  logic         replay_mode;
  logic         lane_valid;
  logic         lane_slot;
  logic [6:0]   lane_beat;
  logic         lane_last;
  logic         lane_replay;
  logic [1:0]   lane_pass;
  logic [7:0]   lane_chunk;
  logic         hold_read;
  logic         staging_read;
  logic         read_slot;
  logic [6:0]   read_beat;
  logic [255:0] hold_read_data;
  logic [255:0] staging_read_data;
  logic         staging_write_pending;
  logic [255:0] up_operand;
  logic [255:0] local_operand;

  // Lane output
  logic [SIDEBAND_WIDTH-1:0] lane_sideband;
  logic                      sum_valid;
  logic [255:0]              sum_data;
  logic [SIDEBAND_WIDTH-1:0] sum_sideband;
  logic                      sum_slot;
  logic [6:0]                sum_beat;
  logic                      sum_last;
  logic [7:0]                sum_chunk;
  logic [1:0]                sum_pass;
  logic                      sum_replay;
  logic                      lane_inject;
  logic [255:0]              lane_inject_mask;
  logic [255:0]              out_data;
  logic [LANE_HISTORY-1:0]   lane_history;
  logic                      lane_clock;

  // Output buffer
  logic         left_valid;
  logic         left_slot;
  logic         left_last;
  logic [1:0]   left_pass;
  logic         parity_error;
  logic         out_empty;

  // Checker and verdict
  logic         result_valid;
  logic         result_slot;
  logic         result_flag;
  logic         result_unchecked;
  logic [31:0]  result_up_sig;
  logic [31:0]  result_loc_sig;
  logic [31:0]  result_out_sig;
  logic [15:0]  result_tol_sig;
  logic [1:0]   retry_request;
  logic [1:0]   final_verdict;
  logic         halt_request;
  logic         pass_start;
  logic         pass_start_slot;
  logic [1:0][7:0] slot_chunk;
  logic [1:0][6:0] slot_index;
  logic [1:0][1:0] slot_replays;
  logic [1:0][1:0] slot_limit;
  logic [1:0]   slot_origin;
  logic [1:0]   slot_order;
  logic [1:0]   slot_framing;
  logic         signature_write;
  logic [6:0]   signature_index;
  logic [127:0] signature_data;
  logic         event_queue_empty;
  logic         ports_empty;

  // Synchronize resets
  aru_reset_sync core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (rst_n),
    .reset     (core_rst)
  );

  aru_reset_sync apb_reset_sync (
    .clk       (pclk),
    .test_mode (test_mode),
    .reset_n   (presetn),
    .reset     (apb_rst)
  );

  aru_reset_sync bridge_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (presetn),
    .reset     (bridge_rst)
  );

  // APB crossing
  aru_apb_slave apb_slave (
    .pclk           (pclk),
    .reset          (apb_rst),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  aru_apb_bridge apb_bridge (
    .clk            (clk),
    .reset          (bridge_rst),
    .core_reset     (core_rst),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_strb       (acc_strb),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_error      (acc_error)
  );

  // Registers and signature store
  aru_regfile regfile (
    .clk                   (clk),
    .reset                 (core_rst),
    .acc_valid             (acc_valid),
    .acc_write             (acc_write),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_strb              (acc_strb),
    .acc_done              (acc_done),
    .acc_rdata             (acc_rdata),
    .acc_error             (acc_error),
    .sig_rd_valid          (sig_rd_valid),
    .sig_rd_index          (sig_rd_index),
    .sig_rd_word           (sig_rd_word),
    .sig_rd_done           (sig_rd_done),
    .sig_rd_data           (sig_rd_data),
    .ctrl_enable           (ctrl_enable),
    .restart_pulse         (restart_pulse),
    .chunk_size            (chunk_size),
    .ring_size             (ring_size),
    .ring_pos              (ring_pos),
    .start_round           (start_round),
    .retry_limit           (retry_limit),
    .inj_lane_arm          (inj_lane_arm),
    .inj_lane_bit          (inj_lane_bit),
    .inj_lane_beat         (inj_lane_beat),
    .inj_lane_fired        (inj_lane_fired),
    .inj_staging_arm       (inj_staging_arm),
    .inj_staging_bit       (inj_staging_bit),
    .inj_staging_beat      (inj_staging_beat),
    .inj_staging_fired     (inj_staging_fired),
    .inj_outbuf_arm        (inj_outbuf_arm),
    .inj_outbuf_bit        (inj_outbuf_bit),
    .inj_outbuf_beat       (inj_outbuf_beat),
    .inj_outbuf_fired      (inj_outbuf_fired),
    .status_halted         (status_halted),
    .status_idle           (status_idle),
    .status_replay_pending (status_replay_pending),
    .status_open_chunks    (status_open_chunks),
    .cnt_chunk_inc         (cnt_chunk_inc),
    .cnt_clean_inc         (cnt_clean_inc),
    .cnt_retry_inc         (cnt_retry_inc),
    .cnt_failed_inc        (cnt_failed_inc),
    .cnt_unchecked_inc     (cnt_unchecked_inc),
    .cnt_framing_inc       (cnt_framing_inc),
    .cnt_order_inc         (cnt_order_inc),
    .cnt_parity_inc        (cnt_parity_inc)
  );

  aru_sig_store sig_store (
    .clk      (clk),
    .reset    (core_rst),
    .wr_valid (signature_write),
    .wr_index (signature_index),
    .wr_data  (signature_data),
    .rd_valid (sig_rd_valid),
    .rd_index (sig_rd_index),
    .rd_word  (sig_rd_word),
    .rd_done  (sig_rd_done),
    .rd_data  (sig_rd_data)
  );

  // Input ports
  aru_up_input up_input (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .up_data          (up_data),
    .up_chunk         (up_chunk),
    .up_last          (up_last),
    .permit_if_idle   (up_permit_if_idle),
    .permit_if_fire   (up_permit_if_fire),
    .fire             (up_fire),
    .ready_now        (up_ready_now),
    .offer_valid      (up_offer_valid),
    .offer_slot       (up_offer_slot),
    .offer_chunk      (up_offer_chunk),
    .offer_final_beat (up_offer_final_beat),
    .take_if_idle     (up_take_if_idle),
    .take_if_fire     (up_take_if_fire),
    .offer_take       (up_offer_take),
    .flags_valid      (up_flags_valid),
    .flags_slot       (up_flags_slot),
    .flags_order      (up_flags_order),
    .flags_framing    (up_flags_framing),
    .head_valid       (up_head_valid),
    .head_data        (up_head_data),
    .head_pop         (up_pop),
    .empty            (up_empty)
  );

  aru_dma_input dma_input (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (dma_data),
    .accept_permit (dma_permit),
    .ready_now     (dma_ready_now),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data),
    .stage_slot    (dma_tag_slot),
    .stage_beat    (dma_tag_beat),
    .stage_last    (dma_tag_last),
    .stage_origin  (dma_tag_origin),
    .head_valid    (local_head_valid),
    .head_data     (local_head_data),
    .head_slot     (local_head_slot),
    .head_beat     (local_head_beat),
    .head_last     (local_head_last),
    .head_origin   (local_head_origin),
    .followed      (local_followed),
    .head_pop      (local_pop),
    .empty         (dma_empty)
  );

  // Sequencer
  assign ports_empty = up_empty & dma_empty & out_empty & event_queue_empty;

  aru_sequencer #(
    .LANES         (LANES),
    .CREDITS       (OUT_ENTRIES),
    .PARITY_WINDOW (PARITY_WINDOW)
  ) sequencer (
    .clk                   (clk),
    .rst                   (core_rst),
    .ctrl_enable           (ctrl_enable),
    .restart               (restart_pulse),
    .chunk_size            (chunk_size),
    .ring_size             (ring_size),
    .ring_pos              (ring_pos),
    .start_round           (start_round),
    .retry_limit           (retry_limit),
    .dma_ready_now         (dma_ready_now),
    .dma_stage_valid       (stage_valid),
    .staging_write_pending (staging_write_pending),
    .dma_permit            (dma_permit),
    .dma_tag_slot          (dma_tag_slot),
    .dma_tag_beat          (dma_tag_beat),
    .dma_tag_last          (dma_tag_last),
    .dma_tag_origin        (dma_tag_origin),
    .up_ready_now          (up_ready_now),
    .up_fire               (up_fire),
    .up_permit_if_idle     (up_permit_if_idle),
    .up_permit_if_fire     (up_permit_if_fire),
    .up_offer_valid        (up_offer_valid),
    .up_offer_slot         (up_offer_slot),
    .up_offer_chunk        (up_offer_chunk),
    .up_offer_final_beat   (up_offer_final_beat),
    .up_take_if_idle       (up_take_if_idle),
    .up_take_if_fire       (up_take_if_fire),
    .up_offer_take         (up_offer_take),
    .up_flags_valid        (up_flags_valid),
    .up_flags_slot         (up_flags_slot),
    .up_flags_order        (up_flags_order),
    .up_flags_framing      (up_flags_framing),
    .local_head_valid      (local_head_valid),
    .local_head_slot       (local_head_slot),
    .local_head_beat       (local_head_beat),
    .local_head_last       (local_head_last),
    .local_head_origin     (local_head_origin),
    .local_followed        (local_followed),
    .up_head_valid         (up_head_valid),
    .local_pop             (local_pop),
    .up_pop                (up_pop),
    .hold_write            (hold_write),
    .checker_up_valid      (checker_up_valid),
    .operand_replay        (operand_replay),
    .replay_origin         (replay_origin),
    .lane_valid            (lane_valid),
    .lane_slot             (lane_slot),
    .lane_beat             (lane_beat),
    .lane_last             (lane_last),
    .lane_replay           (lane_replay),
    .lane_pass             (lane_pass),
    .lane_chunk            (lane_chunk),
    .replay_mode           (replay_mode),
    .hold_read             (hold_read),
    .staging_read          (staging_read),
    .read_slot             (read_slot),
    .read_beat             (read_beat),
    .left_valid            (left_valid),
    .left_slot             (left_slot),
    .left_last             (left_last),
    .left_pass             (left_pass),
    .retry_request         (retry_request),
    .final_verdict         (final_verdict),
    .halt_request          (halt_request),
    .pass_start            (pass_start),
    .pass_start_slot       (pass_start_slot),
    .slot_chunk            (slot_chunk),
    .slot_index            (slot_index),
    .slot_replays          (slot_replays),
    .slot_limit            (slot_limit),
    .slot_origin           (slot_origin),
    .slot_order            (slot_order),
    .slot_framing          (slot_framing),
    .ports_empty           (ports_empty),
    .chunk_opened          (cnt_chunk_inc),
    .status_halted         (status_halted),
    .status_idle           (status_idle),
    .status_replay_pending (status_replay_pending),
    .status_open_chunks    (status_open_chunks)
  );

  // Hold and staging buffers
  aru_hold hold (
    .clk         (clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .write_valid (hold_write),
    .write_slot  (lane_slot),
    .write_beat  (lane_beat),
    .write_data  (up_head_data),
    .replay_mode (replay_mode),
    .read_valid  (hold_read),
    .read_slot   (read_slot),
    .read_beat   (read_beat),
    .read_data   (hold_read_data)
  );

  aru_staging staging (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_valid   (stage_valid),
    .write_bank    (dma_tag_slot),
    .write_beat    (dma_tag_beat),
    .write_data    (stage_data),
    .inject_arm    (inj_staging_arm),
    .inject_bit    (inj_staging_bit),
    .inject_beat   (inj_staging_beat),
    .inject_fired  (inj_staging_fired),
    .write_pending (staging_write_pending),
    .replay_mode   (replay_mode),
    .read_valid    (staging_read),
    .read_bank     (read_slot),
    .read_beat     (read_beat),
    .read_data     (staging_read_data)
  );

  // Select lane operands
  // A step 0 chunk adds -0.0 to every local element, which returns the element unchanged.
  assign up_operand    = operand_replay ? (replay_origin ? {ELEMENTS{BF16_NEGATIVE_ZERO}} : hold_read_data)
                                        : (local_head_origin ? {ELEMENTS{BF16_NEGATIVE_ZERO}} : up_head_data);
  assign local_operand = operand_replay ? staging_read_data : local_head_data;
  assign lane_sideband = {lane_replay, lane_pass, lane_chunk, lane_last, lane_beat, lane_slot};

  // Gate the lane array while it is empty
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_history <= '0;
    end else begin
      lane_history <= {lane_history[LANE_HISTORY-2:0], lane_valid};
    end
  end

  aru_clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_valid | (lane_history != '0) | core_rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (lane_clock)
  );

  aru_lane_array #(
    .LANES          (LANES),
    .SIDEBAND_WIDTH (SIDEBAND_WIDTH)
  ) lane_array (
    .clk          (lane_clock),
    .rst          (core_rst),
    .in_valid     (lane_valid),
    .up_data      (up_operand),
    .loc_data     (local_operand),
    .in_sideband  (lane_sideband),
    .out_valid    (sum_valid),
    .sum          (sum_data),
    .out_sideband (sum_sideband)
  );

  assign {sum_replay, sum_pass, sum_chunk, sum_last, sum_beat, sum_slot} = sum_sideband;

  // Inject a lane error as the sum leaves
  assign lane_inject    = sum_valid & inj_lane_arm & (sum_beat == inj_lane_beat);
  assign inj_lane_fired = lane_inject;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      lane_inject_mask[i] = lane_inject & (inj_lane_bit == 8'(i));
    end
  end

  assign out_data = sum_data ^ lane_inject_mask;

  // Checksum trees
  aru_checker checksum_checker (
    .clk              (clk),
    .rst              (core_rst),
    .up_valid         (checker_up_valid),
    .up_data          (up_operand),
    .up_slot          (lane_slot),
    .up_last          (lane_last),
    .loc_valid        (stage_valid),
    .loc_data         (stage_data),
    .loc_slot         (dma_tag_slot),
    .loc_last         (dma_tag_last),
    .out_valid        (sum_valid),
    .out_data         (out_data),
    .out_slot         (sum_slot),
    .out_last         (sum_last),
    .out_replay       (sum_replay),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_flag      (result_flag),
    .result_unchecked (result_unchecked),
    .result_up_sig    (result_up_sig),
    .result_loc_sig   (result_loc_sig),
    .result_out_sig   (result_out_sig),
    .result_tol_sig   (result_tol_sig)
  );

  // Output buffer
  aru_out_buffer #(
    .ENTRIES (OUT_ENTRIES)
  ) out_buffer (
    .clk          (clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write_valid  (sum_valid),
    .write_data   (out_data),
    .write_chunk  (sum_chunk),
    .write_last   (sum_last),
    .write_slot   (sum_slot),
    .write_pass   (sum_pass),
    .write_beat   (sum_beat),
    .inject_arm   (inj_outbuf_arm),
    .inject_bit   (inj_outbuf_bit),
    .inject_beat  (inj_outbuf_beat),
    .inject_fired (inj_outbuf_fired),
    .dn_valid     (dn_valid),
    .dn_ready     (dn_ready),
    .dn_data      (dn_data),
    .dn_chunk     (dn_chunk),
    .dn_last      (dn_last),
    .left_valid   (left_valid),
    .left_slot    (left_slot),
    .left_last    (left_last),
    .left_pass    (left_pass),
    .parity_error (parity_error),
    .empty        (out_empty)
  );

  // Verdict and events
  aru_verdict verdict (
    .clk               (clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_flag       (result_flag),
    .result_unchecked  (result_unchecked),
    .result_up_sig     (result_up_sig),
    .result_loc_sig    (result_loc_sig),
    .result_out_sig    (result_out_sig),
    .result_tol_sig    (result_tol_sig),
    .slot_chunk        (slot_chunk),
    .slot_index        (slot_index),
    .slot_replays      (slot_replays),
    .slot_limit        (slot_limit),
    .slot_origin       (slot_origin),
    .slot_order        (slot_order),
    .slot_framing      (slot_framing),
    .pass_start        (pass_start),
    .pass_start_slot   (pass_start_slot),
    .parity_valid      (parity_error),
    .parity_slot       (left_slot),
    .parity_pass       (left_pass),
    .retry_request     (retry_request),
    .final_verdict     (final_verdict),
    .halt_request      (halt_request),
    .evt_valid         (evt_valid),
    .evt_code          (evt_code),
    .evt_error         (evt_error),
    .evt_chunk         (evt_chunk),
    .signature_write   (signature_write),
    .signature_index   (signature_index),
    .signature_data    (signature_data),
    .cnt_clean_inc     (cnt_clean_inc),
    .cnt_retry_inc     (cnt_retry_inc),
    .cnt_failed_inc    (cnt_failed_inc),
    .cnt_unchecked_inc (cnt_unchecked_inc),
    .cnt_framing_inc   (cnt_framing_inc),
    .cnt_order_inc     (cnt_order_inc),
    .cnt_parity_inc    (cnt_parity_inc),
    .queue_empty       (event_queue_empty)
  );

  // The flow stitches the scan chains and drives these outputs
  assign scan_out = '0;

endmodule
