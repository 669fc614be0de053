// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  import scan_chains_pkg::*;

  localparam int EXTRA_BITS = 64;
  localparam int SHIFTS = LONGEST + EXTRA_BITS;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 1;
  logic         presetn = 1;

  logic         up_valid = 0;
  logic         up_ready;
  logic [255:0] up_data = '0;
  logic [7:0]   up_chunk = '0;
  logic         up_last = 0;

  logic         dn_valid;
  logic         dn_ready = 0;
  logic [255:0] dn_data;
  logic [7:0]   dn_chunk;
  logic         dn_last;

  logic         dma_valid = 0;
  logic         dma_ready;
  logic [255:0] dma_data = '0;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         evt_valid;
  logic [3:0]   evt_code;
  logic [1:0]   evt_error;
  logic [7:0]   evt_chunk;

  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kelvin_aru dut (.*);

  // Shift both domains at 100 MHz on one edge
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  bit pattern [CHAINS][SHIFTS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Draw each chain's bits from its own shift register
  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h1234_5678 ^ (32'(k) * 32'h9E37_79B9);
      for (int i = 0; i < SHIFTS; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][i] = state[0];
      end
    end
  end

  initial begin
    int failed;
    int entered;
    logic expected;
    failed = 0;
    $display("scan: %0d chains, longest %0d flops, %0d shifts", CHAINS, LONGEST, SHIFTS);
    for (int i = 0; i < SHIFTS; i++) begin
      @(negedge clk);

      // Check the bit that entered LENGTH shifts ago, inverted once for each flop
      if (i > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          entered = i - LENGTH[k];
          if (entered >= 0) begin
            expected = pattern[k][entered] ^ LENGTH[k][0];
            checked[k]++;
            if (scan_out[k] !== expected) begin
              mismatches[k]++;
              if (mismatches[k] <= 3)
                $display("scan: chain %0d shift %0d: scan_out %b, expected %b", k, i, scan_out[k], expected);
            end
          end
        end
      end

      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][i];
    end
    @(negedge clk);

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d: %0d flops, %0d bits checked, %0d wrong", k, LENGTH[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] == 0)
        failed++;
    end
    if (failed != 0) begin
      $error("%0d chains failed", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
