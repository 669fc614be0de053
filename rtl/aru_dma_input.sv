// DMA input port and local FIFO

module aru_dma_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [255:0] dma_data,

  input  logic         accept_permit,
  output logic         ready_now,

  output logic         stage_valid,
  output logic [255:0] stage_data,
  input  logic         stage_slot,
  input  logic [6:0]   stage_beat,
  input  logic         stage_last,
  input  logic         stage_origin,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_slot,
  output logic [6:0]   head_beat,
  output logic         head_last,
  output logic         head_origin,
  output logic         followed,
  input  logic         head_pop,
  output logic         empty
);

  localparam int STORE_DEPTH = 3;
  localparam int ENTRY_WIDTH = 266;

  logic                   ready;
  logic                   fire;

  logic [ENTRY_WIDTH-1:0] stage_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] store_entry [4];

  logic [1:0]             store_count;
  logic [1:0]             store_read_pointer;
  logic [1:0]             store_write_pointer;

  logic                   head_from_stage;
  logic                   head_from_store;
  logic                   head_load;
  logic                   store_push;
  logic                   store_pop;
  logic                   head_valid_next;
  logic [1:0]             store_count_next;
  logic [2:0]             occupancy_next;

  logic                   stage_clock;
  logic                   head_clock;
  logic [STORE_DEPTH-1:0] store_clock;

  assign fire      = dma_valid & ready & ~rst;
  assign ready_now = ready;

  // DMA input register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fire;
    end
  end

  aru_clock_gate stage_gate (
    .clk       (clk),
    .enable    (fire | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= dma_data;
  end

  // Tag the staged beat on its way into the FIFO
  assign stage_entry = {stage_origin, stage_last, stage_beat, stage_slot, stage_data};

  assign head_from_stage = stage_valid & (store_count == 2'd0) & (~head_valid | head_pop);
  assign head_from_store = head_pop & (store_count != 2'd0);
  assign head_load       = head_from_stage | head_from_store;
  assign store_push      = stage_valid & ~head_from_stage;
  assign store_pop       = head_from_store;

  assign head_valid_next  = (head_valid & ~head_pop) | head_load;
  assign store_count_next = store_count + {1'b0, store_push} - {1'b0, store_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid          <= 1'b0;
      store_count         <= '0;
      store_read_pointer  <= '0;
      store_write_pointer <= '0;
    end else begin
      head_valid  <= head_valid_next;
      store_count <= store_count_next;
      if (store_push) begin
        store_write_pointer <= (store_write_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : store_write_pointer + 2'd1;
      end
      if (store_pop) begin
        store_read_pointer <= (store_read_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : store_read_pointer + 2'd1;
      end
    end
  end

  // FIFO storage
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : store
    logic [ENTRY_WIDTH-1:0] entry;

    aru_clock_gate gate (
      .clk       (clk),
      .enable    ((store_push & (store_write_pointer == 2'(i))) | rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gclk      (store_clock[i])
    );

    always_ff @(posedge store_clock[i]) begin
      entry <= stage_entry;
    end

    assign store_entry[i] = entry;
  end

  // Fill the unused pointer code
  assign store_entry[3] = '0;

  // FIFO head
  aru_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_from_store ? store_entry[store_read_pointer] : stage_entry;
  end

  assign head_data   = head_entry[255:0];
  assign head_slot   = head_entry[256];
  assign head_beat   = head_entry[263:257];
  assign head_last   = head_entry[264];
  assign head_origin = head_entry[265];

  // Register the ready
  // The transfer now in flight is counted as if it happens, which keeps dma_valid off this path. At full rate
  // the count is exact. The staged beat always moves on, so head, store and stage together never exceed four.
  assign occupancy_next = {2'b0, head_valid_next} + {1'b0, store_count_next} + {2'b0, ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= accept_permit & (occupancy_next < 3'd4);
    end
  end

  assign followed  = store_count != 2'd0;
  assign dma_ready = ready & ~rst;
  assign empty     = ~stage_valid & ~head_valid & (store_count == 2'd0);

endmodule
