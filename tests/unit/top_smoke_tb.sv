// Top-level smoke testbench

`timescale 1ns / 1ps

module top_smoke_tb;

  import bf16_reference_pkg::*;

  parameter int LANES = 16;

  localparam int CHUNKS         = 12;
  localparam int CHUNK_BEATS    = 128;
  parameter int RING = 4;
  localparam int MEASURED_FIRST = 1;
  localparam int MEASURED_LAST  = 7;
  localparam int INJECT_AFTER   = 8;
  localparam int INJECT_BEAT    = 37;
  localparam int INJECT_BIT     = 14;
  localparam int TIMEOUT        = 20000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         up_valid = 1'b0;
  logic         up_ready;
  logic [255:0] up_data = '0;
  logic [7:0]   up_chunk = '0;
  logic         up_last = 1'b0;
  logic         dn_valid;
  logic         dn_ready = 1'b1;
  logic [255:0] dn_data;
  logic [7:0]   dn_chunk;
  logic         dn_last;
  logic         dma_valid = 1'b0;
  logic         dma_ready;
  logic [255:0] dma_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = 4'hF;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         evt_valid;
  logic [3:0]   evt_code;
  logic [1:0]   evt_error;
  logic [7:0]   evt_chunk;
  logic [15:0]  scan_out;

  kelvin_aru #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .up_chunk(up_chunk),
    .up_last(up_last),
    .dn_valid(dn_valid),
    .dn_ready(dn_ready),
    .dn_data(dn_data),
    .dn_chunk(dn_chunk),
    .dn_last(dn_last),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_data(dma_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .evt_valid(evt_valid),
    .evt_code(evt_code),
    .evt_error(evt_error),
    .evt_chunk(evt_chunk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

  // Chunk plan and reference sums
  logic [255:0] local_beat [CHUNKS][CHUNK_BEATS];
  logic [255:0] up_beat [CHUNKS][CHUNK_BEATS];
  logic [255:0] expected [CHUNKS][CHUNK_BEATS];
  logic [7:0]   chunk_id [CHUNKS];
  bit           origin [CHUNKS];

  int passed = 0;
  int failed = 0;

  // Keep exponents close together, so the chunk tolerance stays small and a flipped exponent bit flags.
  function automatic logic [15:0] finite_operand();
    return {1'($urandom), 8'($urandom_range(118, 126)), 7'($urandom)};
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    for (int n = 0; n < CHUNKS; n++) begin
      int step;
      step = n % RING;
      origin[n] = step == 0;
      chunk_id[n] = {5'(n / RING), 3'((RING - step) % RING)};
      for (int k = 0; k < CHUNK_BEATS; k++) begin
        for (int e = 0; e < 16; e++) begin
          local_beat[n][k][16*e +: 16] = finite_operand();
          up_beat[n][k][16*e +: 16] = origin[n] ? 16'h8000 : finite_operand();
          expected[n][k][16*e +: 16] = reference_add(up_beat[n][k][16*e +: 16], local_beat[n][k][16*e +: 16]);
        end
      end
    end
  end

  // Stream drivers and monitors
  int cycle = 0;
  int dma_chunk = 0;
  int dma_index = 0;
  int up_chunk_number = 1;
  int up_index = 0;
  bit streaming = 1'b0;

  int up_time [CHUNKS][CHUNK_BEATS];
  int dn_first_time [CHUNKS];
  int dn_last_time [CHUNKS];
  int port_latency_max = 0;
  int verdict_latency_max = 0;

  int dn_number = -1;
  int dn_index = 0;
  int dn_pass [CHUNKS];
  int dn_beats_total = 0;
  int mismatches = 0;
  int mismatch_chunk = -1;
  int mismatch_beat = -1;
  int mismatch_pass = -1;
  logic [255:0] mismatch_bits;
  int framing_errors = 0;

  int events_total = 0;
  int events_count [CHUNKS];
  int events_code [CHUNKS][4];
  int last_local_time [CHUNKS];

  function automatic int number_of(input logic [7:0] id);
    for (int n = 0; n < CHUNKS; n++) begin
      if (chunk_id[n] == id) begin
        return n;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Local beats
    if (dma_valid && dma_ready) begin
      if (dma_index == CHUNK_BEATS - 1) begin
        last_local_time[dma_chunk] = cycle;
        dma_chunk = dma_chunk + 1;
        dma_index = 0;
      end else begin
        dma_index = dma_index + 1;
      end
    end
    if (streaming && dma_chunk < CHUNKS) begin
      dma_valid <= 1'b1;
      dma_data <= local_beat[dma_chunk][dma_index];
    end else begin
      dma_valid <= 1'b0;
    end

    // Upstream beats for every chunk past step 0
    if (up_valid && up_ready) begin
      up_time[up_chunk_number][up_index] = cycle;
      if (up_index == CHUNK_BEATS - 1) begin
        up_chunk_number = up_chunk_number + 1;
        if (up_chunk_number < CHUNKS && origin[up_chunk_number]) begin
          up_chunk_number = up_chunk_number + 1;
        end
        up_index = 0;
      end else begin
        up_index = up_index + 1;
      end
    end
    if (streaming && up_chunk_number < CHUNKS) begin
      up_valid <= 1'b1;
      up_data <= up_beat[up_chunk_number][up_index];
      up_chunk <= chunk_id[up_chunk_number];
      up_last <= up_index == CHUNK_BEATS - 1;
    end else begin
      up_valid <= 1'b0;
    end

    // Downstream beats against the reference
    if (dn_valid && dn_ready) begin
      if (dn_index == 0) begin
        dn_number = number_of(dn_chunk);
        if (dn_number >= 0) begin
          dn_pass[dn_number]++;
          if (dn_pass[dn_number] == 1) begin
            dn_first_time[dn_number] = cycle;
          end
        end
      end
      dn_beats_total++;
      if (dn_number < 0 || number_of(dn_chunk) != dn_number) begin
        mismatches++;
        $display("unexpected downstream chunk %h at cycle %0d", dn_chunk, cycle);
      end else begin
        if (dn_pass[dn_number] == 1) begin
          dn_last_time[dn_number] = cycle;
          if (!origin[dn_number] && cycle - up_time[dn_number][dn_index] > port_latency_max) begin
            port_latency_max = cycle - up_time[dn_number][dn_index];
          end
        end
        if (dn_data != expected[dn_number][dn_index]) begin
          mismatches++;
          mismatch_chunk = dn_number;
          mismatch_beat = dn_index;
          mismatch_pass = dn_pass[dn_number];
          mismatch_bits = dn_data ^ expected[dn_number][dn_index];
        end
        if (dn_last != (dn_index == CHUNK_BEATS - 1)) begin
          framing_errors++;
        end
      end
      dn_index = dn_last ? 0 : dn_index + 1;
    end

    // Events
    if (evt_valid) begin
      int n;
      int latency;
      n = number_of(evt_chunk);
      events_total++;
      $display("event code %0d chunk %h error %b at cycle %0d", evt_code, evt_chunk, evt_error, cycle);
      if (n >= 0) begin
        if (events_count[n] < 4) begin
          events_code[n][events_count[n]] = int'(evt_code);
        end
        events_count[n]++;
        if (events_count[n] == 1) begin
          latency = origin[n] ? cycle - last_local_time[n] : cycle - up_time[n][CHUNK_BEATS - 1];
          if (latency > verdict_latency_max) begin
            verdict_latency_max = latency;
          end
        end
      end
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        read_value = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, value, ignored, error);
    check(!error, $sformatf("write 0x%03h accepted", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    check(!error, $sformatf("read 0x%03h accepted", address));
  endtask

  // Sequence
  initial begin
    logic [31:0] value;
    int          measured_beats;
    int          measured_cycles;
    int          kilocycle;
    int          retry_chunks;
    bit          events_right;

    $display("smoke: LANES=%0d, %0d chunks of %0d beats, ring of %0d", LANES, CHUNKS, CHUNK_BEATS, RING);
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    $display("smoke: configuring");
    apb_write(12'h008, RING);
    apb_write(12'h00C, 0);
    apb_write(12'h000, 1);

    $display("smoke: streaming");
    streaming = 1'b1;

    wait (dma_chunk >= INJECT_AFTER);
    $display("smoke: arming lane injection at beat %0d bit %0d (cycle %0d)", INJECT_BEAT, INJECT_BIT, cycle);
    apb_write(12'h040, (INJECT_BEAT << 16) | (INJECT_BIT << 8) | 1);

    fork
      begin
        wait (events_total >= CHUNKS + 1 && dn_beats_total >= (CHUNKS + 1) * CHUNK_BEATS);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("smoke: timed out at cycle %0d", cycle);
      end
    join_any
    disable fork;
    repeat (40) @(posedge clk);

    $display("smoke: checking");
    check(dn_beats_total == (CHUNKS + 1) * CHUNK_BEATS, $sformatf("downstream beats %0d", dn_beats_total));
    check(framing_errors == 0, "dn_last on the final beat of every chunk");
    check(mismatches == 1, $sformatf("exactly one wrong downstream beat (%0d)", mismatches));
    check(mismatch_beat == INJECT_BEAT && mismatch_pass == 1 && mismatch_bits == (256'd1 << INJECT_BIT),
          $sformatf("injected bit in chunk %0d beat %0d pass %0d", mismatch_chunk, mismatch_beat, mismatch_pass));

    retry_chunks = 0;
    events_right = 1'b1;
    for (int n = 0; n < CHUNKS; n++) begin
      if (n == mismatch_chunk) begin
        retry_chunks++;
        events_right &= events_count[n] == 2 && events_code[n][0] == 1 && events_code[n][1] == 2;
        events_right &= dn_pass[n] == 2;
      end else begin
        events_right &= events_count[n] == 1 && events_code[n][0] == 0;
        events_right &= dn_pass[n] == 1;
      end
    end
    if (!events_right) begin
      for (int n = 0; n < CHUNKS; n++) begin
        $display("chunk %0d id %h passes %0d events %0d first code %0d", n, chunk_id[n], dn_pass[n], events_count[n], events_code[n][0]);
      end
    end
    check(events_right && retry_chunks == 1, "CLEAN for every chunk, RETRY then REPLAY_CLEAN for the injected one");

    measured_beats = (MEASURED_LAST - MEASURED_FIRST + 1) * CHUNK_BEATS;
    measured_cycles = dn_last_time[MEASURED_LAST] - dn_first_time[MEASURED_FIRST] + 1;
    kilocycle = (1000 * measured_beats) / measured_cycles;
    $display("FIGURE beats_per_kilocycle %0d", kilocycle);
    $display("FIGURE port_latency_cycles %0d", port_latency_max);
    $display("FIGURE verdict_latency_cycles %0d", verdict_latency_max);
    check(kilocycle == 1000 * LANES / 16, $sformatf("throughput %0d beats per kilocycle", kilocycle));
    check(port_latency_max <= 8, $sformatf("port latency %0d cycles", port_latency_max));
    check(verdict_latency_max <= 24, $sformatf("verdict latency %0d cycles", verdict_latency_max));

    apb_read(12'h020, value);
    check(value == CHUNKS, $sformatf("CNT_CHUNKS %0d", value));
    apb_read(12'h024, value);
    check(value == CHUNKS, $sformatf("CNT_CLEAN %0d", value));
    apb_read(12'h028, value);
    check(value == 1, $sformatf("CNT_RETRY %0d", value));
    apb_read(12'h040, value);
    check(value[0] == 1'b0, "INJ_LANE disarmed after firing");
    apb_read(12'h018, value);
    check(value[1] == 1'b1 && value[0] == 1'b0 && value[4:3] == 2'd0, $sformatf("STATUS 0x%0h idle", value));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
