// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam int CHUNK_BEATS = 4;
  localparam int WATCHDOG_NS = 20000;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;

  logic         up_valid = 0;
  logic         up_ready;
  logic [255:0] up_data = '0;
  logic [7:0]   up_chunk = '0;
  logic         up_last = 0;

  logic         dn_valid;
  logic         dn_ready = 1;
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

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kelvin_aru dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Watch the control outputs once both resets are released
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"up_ready", "dma_ready", "dn_valid", "dn_last", "evt_valid", "evt_code",
                                       "evt_error", "apb_pready", "apb_pslverr", "scan_out"};
  bit checking = 0;
  int unknown_samples = 0;
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int dn_beats = 0;
  int events = 0;
  int apb_done = 0;

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] unknown;
    if (checking) begin
      unknown[0] = $isunknown(up_ready);
      unknown[1] = $isunknown(dma_ready);
      unknown[2] = $isunknown(dn_valid);
      unknown[3] = $isunknown(dn_last);
      unknown[4] = $isunknown(evt_valid);
      unknown[5] = $isunknown(evt_code);
      unknown[6] = $isunknown(evt_error);
      unknown[7] = $isunknown(apb_pready);
      unknown[8] = $isunknown(apb_pslverr);
      unknown[9] = $isunknown(scan_out);
      if (unknown != '0) begin
        unknown_samples++;
        if (unknown_samples <= 3)
          $display("xprop: %0.1f ns unknown: up_ready %b dma_ready %b dn_valid %b dn_last %b evt_valid %b evt_code %b evt_error %b apb_pready %b apb_pslverr %b scan_out %b",
                   $realtime, up_ready, dma_ready, dn_valid, dn_last, evt_valid, evt_code, evt_error,
                   apb_pready, apb_pslverr, scan_out);
      end
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = $realtime;
          last_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
    end
  end

  // Count beats and events
  always @(posedge clk) begin
    if (checking && dn_valid === 1'b1 && dn_ready)
      dn_beats++;
    if (checking && evt_valid === 1'b1) begin
      events++;
      $display("xprop: %0.1f ns event code %0d chunk %02h error %b", $realtime, evt_code, evt_chunk, evt_error);
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    if (apb_pready === 1'b1) begin
      apb_done++;
      $display("xprop: APB %s %03h: pslverr %b prdata %h", write ? "write" : "read", addr, apb_pslverr, apb_prdata);
    end else begin
      $display("xprop: APB %s %03h: no pready after %0d cycles", write ? "write" : "read", addr, waited);
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Send one chunk of known beats, with upstream beats from step 1 on
  task automatic send_chunk(input bit upstream, input logic [7:0] chunk);
    fork
      begin
        for (int beat = 0; beat < CHUNK_BEATS; beat++) begin
          dma_data = {16{16'h3F80 + 16'(beat)}};
          dma_valid = 1;
          do @(posedge clk); while (dma_ready !== 1'b1);
          #0.1;
        end
        dma_valid = 0;
      end
      begin
        if (upstream) begin
          for (int beat = 0; beat < CHUNK_BEATS; beat++) begin
            up_data = {16{16'h4000 + 16'(beat)}};
            up_chunk = chunk;
            up_last = (beat == CHUNK_BEATS - 1);
            up_valid = 1;
            do @(posedge clk); while (up_ready !== 1'b1);
            #0.1;
          end
          up_valid = 0;
          up_last = 0;
        end
      end
    join
  endtask

  // Report the unknown outputs and give the verdict
  function automatic void conclude(string problem);
    $display("xprop: %0d downstream beats, %0d events, %0d APB accesses, %0d unknown samples",
             dn_beats, events, apb_done, unknown_samples);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0)
        $display("xprop: %s unknown in %0d samples, from %0.1f to %0.1f ns", NAMES[i], unknown_count[i],
                 first_unknown[i], last_unknown[i]);
    end
    if (unknown_samples != 0)
      problem = $sformatf("control outputs were unknown in %0d samples", unknown_samples);
    if (problem != "") begin
      $display("xprop: %s", problem);
      $error("%s", problem);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
  endfunction

  initial begin
    $display("xprop: resets low");
    #100;
    rst_n = 1;
    presetn = 1;
    checking = 1;
    $display("xprop: resets released at %0.1f ns, checking control outputs", $realtime);

    repeat (50) @(posedge clk);
    $display("xprop: register access");
    apb_access(1, 12'h004, CHUNK_BEATS);
    apb_access(1, 12'h000, 32'h1);
    apb_access(0, 12'h018, 32'h0);

    $display("xprop: two chunks of %0d beats", CHUNK_BEATS);
    send_chunk(0, 8'h00);
    send_chunk(1, 8'h01);
    repeat (100) @(posedge clk);
    apb_access(0, 12'h018, 32'h0);

    if (apb_done != 4 || dn_beats != 2 * CHUNK_BEATS || events != 2)
      conclude("the stimulus did not reach the logic");
    else
      conclude("");
    $finish;
  end

  initial begin
    #WATCHDOG_NS;
    conclude($sformatf("watchdog at %0d ns", WATCHDOG_NS));
    $finish;
  end

endmodule
