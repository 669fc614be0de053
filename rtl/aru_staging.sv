// Local staging buffer

module aru_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [6:0]   write_beat,
  input  logic [255:0] write_data,

  input  logic         inject_arm,
  input  logic [7:0]   inject_bit,
  input  logic [6:0]   inject_beat,
  output logic         inject_fired,
  output logic         write_pending,

  input  logic         replay_mode,
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [6:0]   read_beat,
  output logic [255:0] read_data
);

  logic         inject_now;
  logic [255:0] inject_mask;
  logic [1:0]   bank_write;
  logic [6:0]   pending_beat;
  logic [255:0] pending_data;
  logic         pending_clock;
  logic [6:0]   address;
  logic [1:0]   bank_enable;

  logic         read_pending;
  logic         read_pending_bank;
  logic [255:0] bank_data [2];
  logic         read_clock;

  // Flip one bit as it is written
  assign inject_now   = write_valid & inject_arm & (write_beat == inject_beat);
  assign inject_fired = inject_now;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      inject_mask[i] = inject_now & (inject_bit == 8'(i));
    end
  end

  // Register the write
  // The macros are written one cycle after the beat is staged, so their pins are driven from flops. Each bank
  // has its own write flop, which keeps the macro pin load off write_pending.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      bank_write    <= '0;
    end else begin
      write_pending <= write_valid;
      bank_write[0] <= write_valid & ~write_bank;
      bank_write[1] <= write_valid & write_bank;
    end
  end

  aru_clock_gate pending_gate (
    .clk       (clk),
    .enable    (write_valid | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_beat <= write_beat;
    pending_data <= write_data ^ inject_mask;
  end

  // Select bank and address
  // Reads happen only in replay mode and writes only outside it, so a register selects the address.
  assign address        = replay_mode ? read_beat : pending_beat;
  assign bank_enable[0] = bank_write[0] | (read_valid & ~read_bank);
  assign bank_enable[1] = bank_write[1] | (read_valid & read_bank);

  // Macros, four per bank
  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar m = 0; m < 4; m++) begin : macro
      aru_sram_128x64 ram (
        .clk   (clk),
        .ce    (bank_enable[b]),
        .we    (bank_write[b]),
        .addr  (address),
        .wdata (pending_data[64*m +: 64]),
        .rdata (bank_data[b][64*m +: 64])
      );
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_pending_bank <= read_bank;
    end
  end

  aru_clock_gate read_gate (
    .clk       (clk),
    .enable    (read_pending | rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= bank_data[read_pending_bank];
  end

  // A write and a read never meet in one cycle
  no_read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_pending && read_valid));

endmodule
