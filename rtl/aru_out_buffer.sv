// Output buffer with parity

module aru_out_buffer #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic [7:0]   write_chunk,
  input  logic         write_last,
  input  logic         write_slot,
  input  logic [1:0]   write_pass,
  input  logic [6:0]   write_beat,

  input  logic         inject_arm,
  input  logic [7:0]   inject_bit,
  input  logic [6:0]   inject_beat,
  output logic         inject_fired,

  output logic         dn_valid,
  input  logic         dn_ready,
  output logic [255:0] dn_data,
  output logic [7:0]   dn_chunk,
  output logic         dn_last,

  output logic         left_valid,
  output logic         left_slot,
  output logic         left_last,
  output logic [1:0]   left_pass,
  output logic         parity_error,
  output logic         empty
);

  localparam int STORE_DEPTH   = ENTRIES - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_WIDTH   = 277;

  logic [8:0]             write_parity;
  logic                   inject_now;
  logic [255:0]           inject_mask;
  logic [ENTRY_WIDTH-1:0] write_entry;

  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] store_entry [2**POINTER_WIDTH];
  logic                   head_valid;
  logic [COUNT_WIDTH-1:0] store_count;
  logic [POINTER_WIDTH-1:0] store_read_pointer;
  logic [POINTER_WIDTH-1:0] store_write_pointer;

  logic                   store_empty;
  logic                   store_filled;
  logic                   pop;
  logic                   push_if_ready;
  logic                   push_if_stall;
  logic                   load_if_ready;
  logic                   load_if_stall;
  logic                   head_from_store;
  logic                   head_load;
  logic                   store_push;
  logic                   store_pop;
  logic [POINTER_WIDTH-1:0] store_write_pointer_step;
  logic [POINTER_WIDTH-1:0] store_read_pointer_step;
  logic [COUNT_WIDTH-1:0] count_if_ready;
  logic [COUNT_WIDTH-1:0] count_if_stall;

  logic [255:0]           head_data;
  logic [7:0]             head_chunk;
  logic                   head_last;
  logic                   head_slot;
  logic [1:0]             head_pass;
  logic [8:0]             head_parity;
  logic [8:0]             check_parity;

  logic                   head_clock;
  logic [STORE_DEPTH-1:0] store_clock;

  // Compute parity before injection
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      write_parity[g] = ^write_data[32*g +: 32];
    end
    write_parity[8] = ^{write_chunk, write_last, write_slot, write_pass};
  end

  // Flip one bit after parity
  assign inject_now   = write_valid & inject_arm & (write_beat == inject_beat);
  assign inject_fired = inject_now;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      inject_mask[i] = inject_now & (inject_bit == 8'(i));
    end
  end

  assign write_entry = {write_parity, write_pass, write_slot, write_last, write_chunk, write_data ^ inject_mask};

  // Head register and storage ring
  // Both outcomes of dn_ready are formed first and the port picks one last, because it arrives late in the cycle.
  assign store_empty     = store_count == '0;
  assign store_filled    = ~store_empty;
  assign pop             = head_valid & dn_ready & ~rst;
  assign push_if_ready   = write_valid & store_filled;
  assign push_if_stall   = write_valid & (store_filled | head_valid);
  assign store_push      = pop ? push_if_ready : push_if_stall;
  assign store_pop       = pop & store_filled;
  assign load_if_ready   = store_filled | write_valid;
  assign load_if_stall   = ~head_valid & write_valid;
  assign head_load       = pop ? load_if_ready : load_if_stall;
  assign head_from_store = store_filled;

  assign store_write_pointer_step = (store_write_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_write_pointer + 1'b1;
  assign store_read_pointer_step  = (store_read_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_read_pointer + 1'b1;
  assign count_if_ready           = store_count + COUNT_WIDTH'(push_if_ready) - COUNT_WIDTH'(store_filled);
  assign count_if_stall           = store_count + COUNT_WIDTH'(push_if_stall);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid          <= 1'b0;
      store_count         <= '0;
      store_read_pointer  <= '0;
      store_write_pointer <= '0;
    end else begin
      head_valid  <= pop ? load_if_ready : (head_valid | write_valid);
      store_count <= pop ? count_if_ready : count_if_stall;
      if (store_push) begin
        store_write_pointer <= store_write_pointer_step;
      end
      if (store_pop) begin
        store_read_pointer <= store_read_pointer_step;
      end
    end
  end

  // Storage entries
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : store
    logic [ENTRY_WIDTH-1:0] entry;

    aru_clock_gate gate (
      .clk       (clk),
      .enable    ((store_push & (store_write_pointer == POINTER_WIDTH'(i))) | rst),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gclk      (store_clock[i])
    );

    always_ff @(posedge store_clock[i]) begin
      entry <= write_entry;
    end

    assign store_entry[i] = entry;
  end

  // Fill the unused pointer codes
  for (genvar i = STORE_DEPTH; i < 2**POINTER_WIDTH; i++) begin : unused
    assign store_entry[i] = '0;
  end

  // Head register
  aru_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_from_store ? store_entry[store_read_pointer] : write_entry;
  end

  assign head_data   = head_entry[255:0];
  assign head_chunk  = head_entry[263:256];
  assign head_last   = head_entry[264];
  assign head_slot   = head_entry[265];
  assign head_pass   = head_entry[267:266];
  assign head_parity = head_entry[276:268];

  // Downstream port
  assign dn_valid = head_valid & ~rst;
  assign dn_data  = head_data;
  assign dn_chunk = head_chunk;
  assign dn_last  = head_last;

  // Check parity as the beat leaves
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      check_parity[g] = ^head_data[32*g +: 32];
    end
    check_parity[8] = ^{head_chunk, head_last, head_slot, head_pass};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_valid   <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      left_valid   <= pop;
      parity_error <= pop & (check_parity != head_parity);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      left_slot <= head_slot;
      left_last <= head_last;
      left_pass <= head_pass;
    end
  end

  assign empty = ~head_valid;

  // Credits keep the ring from overflowing
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store_push && !store_pop && store_count == COUNT_WIDTH'(STORE_DEPTH)));

endmodule
