// Verdict and event queue

module aru_verdict (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic            scan_en,

  input  logic            result_valid,
  input  logic            result_slot,
  input  logic            result_flag,
  input  logic            result_unchecked,
  input  logic [31:0]     result_up_sig,
  input  logic [31:0]     result_loc_sig,
  input  logic [31:0]     result_out_sig,
  input  logic [15:0]     result_tol_sig,

  input  logic [1:0][7:0] slot_chunk,
  input  logic [1:0][6:0] slot_index,
  input  logic [1:0][1:0] slot_replays,
  input  logic [1:0][1:0] slot_limit,
  input  logic [1:0]      slot_origin,
  input  logic [1:0]      slot_order,
  input  logic [1:0]      slot_framing,
  input  logic            pass_start,
  input  logic            pass_start_slot,

  input  logic            parity_valid,
  input  logic            parity_slot,
  input  logic [1:0]      parity_pass,

  output logic [1:0]      retry_request,
  output logic [1:0]      final_verdict,
  output logic            halt_request,

  output logic            evt_valid,
  output logic [3:0]      evt_code,
  output logic [1:0]      evt_error,
  output logic [7:0]      evt_chunk,

  output logic            signature_write,
  output logic [6:0]      signature_index,
  output logic [127:0]    signature_data,

  output logic            cnt_clean_inc,
  output logic            cnt_retry_inc,
  output logic            cnt_failed_inc,
  output logic            cnt_unchecked_inc,
  output logic            cnt_framing_inc,
  output logic            cnt_order_inc,
  output logic            cnt_parity_inc,
  output logic            queue_empty
);

  import aru_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int EVENT_WIDTH = 15;

  // Pass state per slot
  logic [1:0]             verdict_sent;
  logic [1:0]             pass_good;
  logic [1:0]             parity_hit;
  logic [1:0]             parity_done;

  // Verdict of a finished pass
  logic                   slot;
  logic                   parity_match;
  logic                   parity_on_result;
  logic                   result_hit;
  logic                   result_at_limit;
  logic                   result_flagged;
  logic [3:0]             result_code;
  logic [1:0]             result_error;
  logic                   result_first_pass;

  // Parity error after the verdict
  logic                   parity_event;
  logic                   parity_at_limit;
  logic [3:0]             parity_code;

  // Event queue
  logic [EVENT_WIDTH-1:0] verdict_entry;
  logic [EVENT_WIDTH-1:0] parity_entry;
  logic [EVENT_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [2:0]             queue_count;
  logic                   queue_pop;
  logic                   push_verdict;
  logic                   push_parity;
  logic [1:0]             verdict_position;
  logic [1:0]             parity_position;
  logic [2:0]             queue_count_next;
  logic [EVENT_WIDTH-1:0] out_entry_next;
  logic                   out_valid;
  logic [EVENT_WIDTH-1:0] out_entry;

  logic                   queue_clock;
  logic                   signature_clock;

  // Judge the pass
  assign slot              = result_slot;
  assign parity_match      = parity_valid & (parity_pass == slot_replays[parity_slot]);
  assign parity_on_result  = parity_match & result_valid & (parity_slot == slot);
  assign result_hit        = parity_hit[slot] | parity_on_result;
  assign result_at_limit   = slot_replays[slot] == slot_limit[slot];
  assign result_flagged    = (result_flag & ~result_unchecked) | result_hit;
  assign result_error      = slot_origin[slot] ? 2'b00 : {slot_framing[slot], slot_order[slot]};
  assign result_first_pass = slot_replays[slot] == 2'd0;

  always_comb begin
    if (result_flagged) begin
      result_code = result_at_limit ? EVT_FAILED : EVT_RETRY;
    end else if (result_unchecked) begin
      result_code = EVT_UNCHECKED;
    end else if (result_first_pass) begin
      result_code = EVT_CLEAN;
    end else begin
      result_code = EVT_REPLAY_CLEAN;
    end
  end

  // Judge a parity error that follows a good verdict
  assign parity_event    = parity_match & ~parity_on_result & pass_good[parity_slot] & ~parity_done[parity_slot];
  assign parity_at_limit = slot_replays[parity_slot] == slot_limit[parity_slot];
  assign parity_code     = parity_at_limit ? EVT_PARITY_FAILED : EVT_PARITY_RETRY;

  // Decide retry or final for the sequencer
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      retry_request[s] = (result_valid & (slot == 1'(s)) & result_flagged & ~result_at_limit)
                       | (parity_event & (parity_slot == 1'(s)) & ~parity_at_limit);
      final_verdict[s] = result_valid & (slot == 1'(s)) & (~result_flagged | result_at_limit);
    end
  end

  assign halt_request = (result_valid & result_flagged & result_at_limit) | (parity_event & parity_at_limit);

  // Track each pass
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_sent <= '0;
      pass_good    <= '0;
      parity_hit   <= '0;
      parity_done  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pass_start & (pass_start_slot == 1'(s))) begin
          verdict_sent[s] <= 1'b0;
          pass_good[s]    <= 1'b0;
          parity_hit[s]   <= 1'b0;
          parity_done[s]  <= 1'b0;
        end else begin
          if (result_valid & (slot == 1'(s))) begin
            verdict_sent[s] <= 1'b1;
            pass_good[s]    <= ~result_flagged;
          end
          if (parity_event & (parity_slot == 1'(s))) begin
            parity_done[s] <= 1'b1;
          end
          if (parity_match & (parity_slot == 1'(s)) & ~verdict_sent[s]) begin
            parity_hit[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Build queue entries
  assign verdict_entry = {result_first_pass, slot_chunk[slot], result_error, result_code};
  assign parity_entry  = {1'b0, slot_chunk[parity_slot], 2'b00, parity_code};

  // Queue events, bypassing an empty queue
  assign queue_pop    = queue_count != 3'd0;
  assign push_verdict = result_valid & queue_pop;
  assign push_parity  = parity_event & (queue_pop | result_valid);

  assign verdict_position = queue_head + queue_count[1:0];
  assign parity_position  = queue_head + queue_count[1:0] + 2'(push_verdict);
  assign queue_count_next = queue_count - 3'(queue_pop) + 3'(push_verdict) + 3'(push_parity);

  always_comb begin
    if (queue_pop) begin
      out_entry_next = queue_entry[queue_head];
    end else if (result_valid) begin
      out_entry_next = verdict_entry;
    end else begin
      out_entry_next = parity_entry;
    end
  end

  aru_clock_gate queue_gate (
    .clk       (clk),
    .enable    (push_verdict | push_parity | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (push_verdict) begin
      queue_entry[verdict_position] <= verdict_entry;
    end
    if (push_parity) begin
      queue_entry[parity_position] <= parity_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_count <= '0;
      out_valid   <= 1'b0;
    end else begin
      queue_head  <= queue_head + 2'(queue_pop);
      queue_count <= queue_count_next;
      out_valid   <= queue_pop | result_valid | parity_event;
    end
  end

  // Load the event word only with an event, so evt_code stays known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      out_entry <= '0;
    end else if (queue_pop | result_valid | parity_event) begin
      out_entry <= out_entry_next;
    end
  end

  assign evt_valid   = out_valid & ~rst;
  assign evt_code    = out_entry[3:0];
  assign evt_error   = out_entry[5:4];
  assign evt_chunk   = out_entry[13:6];
  assign queue_empty = (queue_count == 3'd0) & ~out_valid;

  // Count events as they leave
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_clean_inc     <= 1'b0;
      cnt_retry_inc     <= 1'b0;
      cnt_failed_inc    <= 1'b0;
      cnt_unchecked_inc <= 1'b0;
      cnt_framing_inc   <= 1'b0;
      cnt_order_inc     <= 1'b0;
      cnt_parity_inc    <= 1'b0;
    end else begin
      cnt_clean_inc     <= evt_valid & ((evt_code == EVT_CLEAN) | (evt_code == EVT_REPLAY_CLEAN));
      cnt_retry_inc     <= evt_valid & ((evt_code == EVT_RETRY) | (evt_code == EVT_PARITY_RETRY));
      cnt_failed_inc    <= evt_valid & ((evt_code == EVT_FAILED) | (evt_code == EVT_PARITY_FAILED));
      cnt_unchecked_inc <= evt_valid & (evt_code == EVT_UNCHECKED);
      cnt_framing_inc   <= evt_valid & out_entry[14] & evt_error[1];
      cnt_order_inc     <= evt_valid & out_entry[14] & evt_error[0];
      cnt_parity_inc    <= parity_valid;
    end
  end

  // Write the signature entry
  always_ff @(posedge clk) begin
    if (rst) begin
      signature_write <= 1'b0;
    end else begin
      signature_write <= result_valid;
    end
  end

  aru_clock_gate signature_gate (
    .clk       (clk),
    .enable    (result_valid | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (signature_clock)
  );

  always_ff @(posedge signature_clock) begin
    signature_index <= slot_index[slot];
    signature_data  <= {slot_chunk[slot], result_code, slot_replays[slot], result_error, result_tol_sig,
                        result_out_sig, result_loc_sig, result_up_sig};
  end

  // The queue never overflows
  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count_next <= 3'(QUEUE_DEPTH));

endmodule
