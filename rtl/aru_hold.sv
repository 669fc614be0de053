// Received-input hold buffer

module aru_hold (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_slot,
  input  logic [6:0]   write_beat,
  input  logic [255:0] write_data,

  input  logic         replay_mode,
  input  logic         read_valid,
  input  logic         read_slot,
  input  logic [6:0]   read_beat,
  output logic [255:0] read_data
);

  logic [7:0]   address;
  logic         enable;
  logic [255:0] macro_data;
  logic         read_pending;
  logic         read_clock;

  // Slot selects the upper address half
  // Reads happen only in replay mode and writes only outside it, so a register selects the address.
  assign address = replay_mode ? {read_slot, read_beat} : {write_slot, write_beat};
  assign enable  = write_valid | read_valid;

  // Macros side by side
  for (genvar m = 0; m < 4; m++) begin : macro
    aru_sram_256x64 ram (
      .clk   (clk),
      .ce    (enable),
      .we    (write_valid),
      .addr  (address),
      .wdata (write_data[64*m +: 64]),
      .rdata (macro_data[64*m +: 64])
    );
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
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
    read_data <= macro_data;
  end

  // A write and a read never meet in one cycle
  no_read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_valid && read_valid));

endmodule
