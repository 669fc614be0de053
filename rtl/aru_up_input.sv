// Upstream input port

module aru_up_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [255:0] up_data,
  input  logic [7:0]   up_chunk,
  input  logic         up_last,

  input  logic         permit_if_idle,
  input  logic         permit_if_fire,
  output logic         fire,
  output logic         ready_now,

  input  logic         offer_valid,
  input  logic         offer_slot,
  input  logic [7:0]   offer_chunk,
  input  logic [6:0]   offer_final_beat,
  output logic         take_if_idle,
  output logic         take_if_fire,
  output logic         offer_take,

  output logic         flags_valid,
  output logic         flags_slot,
  output logic         flags_order,
  output logic         flags_framing,

  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_pop,
  output logic         empty
);

  logic         ready;

  logic         context_valid;
  logic         context_slot;
  logic [7:0]   context_chunk;
  logic [6:0]   context_final_beat;
  logic [6:0]   beat;
  logic         order_seen;
  logic         framing_seen;

  logic         final_beat;
  logic         order_error;
  logic         framing_error;
  logic         context_done;
  logic         valid_if_idle;
  logic         valid_if_fire;

  logic [1:0]   skid_count;
  logic         skid_read_pointer;
  logic         skid_write_pointer;
  logic [255:0] skid_data [2];

  logic         skid_empty;
  logic         head_from_port;
  logic         head_from_skid;
  logic         head_load;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   occupancy_if_idle;
  logic         ready_if_idle;
  logic         ready_if_fire;

  logic         head_clock;
  logic [1:0]   skid_clock;

  // Transfer
  // Every next-state value is formed for both outcomes first, and up_valid picks one last, because the port
  // arrives late in the cycle.
  assign fire      = up_valid & ready & ~rst;
  assign ready_now = ready;

  // Check each beat against its chunk
  assign final_beat    = beat == context_final_beat;
  assign order_error   = up_chunk != context_chunk;
  assign framing_error = up_last != final_beat;
  assign context_done  = fire & final_beat;

  // Take the next chunk when the current one ends
  assign take_if_idle = offer_valid & ~context_valid;
  assign take_if_fire = offer_valid & final_beat;
  assign offer_take   = fire ? take_if_fire : take_if_idle;

  assign valid_if_idle = context_valid | offer_valid;
  assign valid_if_fire = ~final_beat | offer_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= 1'b0;
      beat          <= '0;
      order_seen    <= 1'b0;
      framing_seen  <= 1'b0;
      flags_valid   <= 1'b0;
    end else begin
      context_valid <= fire ? valid_if_fire : valid_if_idle;
      flags_valid   <= context_done;
      if (fire) begin
        beat         <= final_beat ? 7'd0 : beat + 7'd1;
        order_seen   <= ~final_beat & (order_seen | order_error);
        framing_seen <= ~final_beat & (framing_seen | framing_error);
      end else if (take_if_idle) begin
        beat         <= 7'd0;
        order_seen   <= 1'b0;
        framing_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take) begin
      context_slot       <= offer_slot;
      context_chunk      <= offer_chunk;
      context_final_beat <= offer_final_beat;
    end
    if (context_done) begin
      flags_slot    <= context_slot;
      flags_order   <= order_seen | order_error;
      flags_framing <= framing_seen | framing_error;
    end
  end

  // Input register and skid entries
  assign skid_empty     = skid_count == 2'd0;
  assign head_from_port = fire & skid_empty & (~head_valid | head_pop);
  assign head_from_skid = head_pop & ~skid_empty;
  assign head_load      = head_from_port | head_from_skid;
  assign skid_push      = fire & ~(skid_empty & (~head_valid | head_pop));
  assign skid_pop       = head_from_skid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid         <= 1'b0;
      skid_count         <= '0;
      skid_read_pointer  <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_pop) | head_load;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // Gate the data registers
  aru_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (head_clock)
  );

  for (genvar i = 0; i < 2; i++) begin : skid_entry
    logic [255:0] entry;

    aru_clock_gate gate (
      .clk       (clk),
      .enable    ((skid_push & (skid_write_pointer == 1'(i))) | rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gclk      (skid_clock[i])
    );

    always_ff @(posedge skid_clock[i]) begin
      entry <= up_data;
    end

    assign skid_data[i] = entry;
  end

  always_ff @(posedge head_clock) begin
    head_data <= head_from_skid ? skid_data[skid_read_pointer] : up_data;
  end

  // Register the ready
  assign occupancy_if_idle = {1'b0, head_valid & ~head_pop} + skid_count;
  assign ready_if_idle     = permit_if_idle & valid_if_idle & (occupancy_if_idle != 2'd3);
  assign ready_if_fire     = permit_if_fire & valid_if_fire & (occupancy_if_idle < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= fire ? ready_if_fire : ready_if_idle;
    end
  end

  assign up_ready = ready & ~rst;
  assign empty    = ~head_valid & skid_empty;

endmodule
