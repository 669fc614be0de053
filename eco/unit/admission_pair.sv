// Sequencer with its upstream input

module admission_pair #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            ctrl_enable,
  input  logic            restart,
  input  logic [7:0]      chunk_size,
  input  logic [3:0]      ring_size,
  input  logic [2:0]      ring_pos,
  input  logic [4:0]      start_round,
  input  logic [1:0]      retry_limit,

  input  logic            up_valid,
  input  logic [7:0]      up_chunk,
  input  logic            up_last,
  output logic            up_ready,

  input  logic            dma_ready_now,
  input  logic            dma_stage_valid,
  input  logic            staging_write_pending,
  input  logic            local_head_valid,
  input  logic            local_head_slot,
  input  logic [6:0]      local_head_beat,
  input  logic            local_head_last,
  input  logic            local_head_origin,
  input  logic            local_followed,

  input  logic            left_valid,
  input  logic            out_pop,
  input  logic            left_slot,
  input  logic            left_last,
  input  logic [1:0]      left_pass,
  input  logic [1:0]      retry_request,
  input  logic [1:0]      final_verdict,
  input  logic            halt_request,
  input  logic            ports_empty,

  output logic            dma_permit,
  output logic            dma_tag_slot,
  output logic [6:0]      dma_tag_beat,
  output logic            dma_tag_last,
  output logic            dma_tag_origin,
  output logic            up_fire,
  output logic            up_empty,
  output logic            up_head_valid,
  output logic            up_flags_valid,
  output logic            up_flags_slot,
  output logic            up_flags_order,
  output logic            up_flags_framing,
  output logic            local_pop,
  output logic            up_pop,
  output logic            hold_write,
  output logic            checker_up_valid,
  output logic            operand_replay,
  output logic            replay_origin,
  output logic            lane_valid,
  output logic            lane_slot,
  output logic [6:0]      lane_beat,
  output logic            lane_last,
  output logic            lane_replay,
  output logic [1:0]      lane_pass,
  output logic [7:0]      lane_chunk,
  output logic            replay_mode,
  output logic            hold_read,
  output logic            staging_read,
  output logic            read_slot,
  output logic [6:0]      read_beat,
  output logic            pass_start,
  output logic            pass_start_slot,
  output logic [1:0][7:0] slot_chunk,
  output logic [1:0][6:0] slot_index,
  output logic [1:0][1:0] slot_replays,
  output logic [1:0][1:0] slot_limit,
  output logic [1:0]      slot_origin,
  output logic [1:0]      slot_order,
  output logic [1:0]      slot_framing,
  output logic            chunk_opened,
  output logic            status_halted,
  output logic            status_idle,
  output logic            status_replay_pending,
  output logic [1:0]      status_open_chunks
);

  logic         up_permit_if_idle;
  logic         up_permit_if_fire;
  logic         up_last_ok_if_idle;
  logic         up_last_ok_if_fire;
  logic         up_context_open;
  logic         up_final_beat;
  logic         up_ready_now;
  logic         up_take_if_idle;
  logic         up_take_if_fire;
  logic         up_offer_valid;
  logic         up_offer_slot;
  logic [7:0]   up_offer_chunk;
  logic [6:0]   up_offer_final_beat;
  logic         up_offer_take;
  logic [255:0] up_head_data;

  // Tie off the data path, which reaches only data registers
  aru_up_input up_input (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .up_data          ('0),
    .up_chunk         (up_chunk),
    .up_last          (up_last),
    .permit_if_idle   (up_permit_if_idle),
    .permit_if_fire   (up_permit_if_fire),
    .last_ok_if_idle  (up_last_ok_if_idle),
    .last_ok_if_fire  (up_last_ok_if_fire),
    .fire             (up_fire),
    .ready_now        (up_ready_now),
    .offer_valid      (up_offer_valid),
    .offer_slot       (up_offer_slot),
    .offer_chunk      (up_offer_chunk),
    .offer_final_beat (up_offer_final_beat),
    .take_if_idle     (up_take_if_idle),
    .take_if_fire     (up_take_if_fire),
    .offer_take       (up_offer_take),
    .context_open     (up_context_open),
    .final_now        (up_final_beat),
    .flags_valid      (up_flags_valid),
    .flags_slot       (up_flags_slot),
    .flags_order      (up_flags_order),
    .flags_framing    (up_flags_framing),
    .head_valid       (up_head_valid),
    .head_data        (up_head_data),
    .head_pop         (up_pop),
    .empty            (up_empty)
  );

  aru_sequencer #(
    .LANES         (LANES),
    .CREDITS       (8),
    .PARITY_WINDOW (8)
  ) sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .ctrl_enable           (ctrl_enable),
    .restart               (restart),
    .chunk_size            (chunk_size),
    .ring_size             (ring_size),
    .ring_pos              (ring_pos),
    .start_round           (start_round),
    .retry_limit           (retry_limit),
    .dma_ready_now         (dma_ready_now),
    .dma_stage_valid       (dma_stage_valid),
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
    .up_last_ok_if_idle    (up_last_ok_if_idle),
    .up_last_ok_if_fire    (up_last_ok_if_fire),
    .up_context_open       (up_context_open),
    .up_final_beat         (up_final_beat),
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
    .out_pop               (out_pop),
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
    .chunk_opened          (chunk_opened),
    .status_halted         (status_halted),
    .status_idle           (status_idle),
    .status_replay_pending (status_replay_pending),
    .status_open_chunks    (status_open_chunks)
  );

endmodule
