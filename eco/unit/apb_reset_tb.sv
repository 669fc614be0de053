// APB reset testbench

`timescale 1ns / 1ps

module apb_reset_tb;

  localparam logic [11:0] ADDR_CHUNK_SIZE = 12'h004;
  localparam logic [11:0] ADDR_RING_SIZE  = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'h4FC;

  localparam int  RING_VALUE   = 5;
  localparam int  CHUNK_VALUE  = 7;
  localparam real RESET_NS     = 45.0;
  localparam int  FIRST_OFFSET = -5;
  localparam int  LAST_OFFSET  = 74;
  localparam int  WAIT_LIMIT   = 30;
  localparam int  PHASES       = 4;
  localparam int  KINDS        = 6;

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
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         evt_valid;
  logic [3:0]   evt_code;
  logic [1:0]   evt_error;
  logic [7:0]   evt_chunk;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kelvin_aru dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .up_valid(up_valid), .up_ready(up_ready), .up_data(up_data), .up_chunk(up_chunk),
    .up_last(up_last),
    .dn_valid(dn_valid), .dn_ready(dn_ready), .dn_data(dn_data), .dn_chunk(dn_chunk),
    .dn_last(dn_last),
    .dma_valid(dma_valid), .dma_ready(dma_ready), .dma_data(dma_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .evt_valid(evt_valid), .evt_code(evt_code), .evt_error(evt_error), .evt_chunk(evt_chunk),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks
  // pclk starts 0.37 ns off the clk edges, and the sweep stretches single pclk cycles by a
  // quarter of a clk cycle to move the two clocks against each other.
  real pclk_stretch = 0.0;

  initial forever #0.5 clk = !clk;

  initial begin
    #5.37;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #(5.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // Results
  string test_name = "";
  int    passed = 0;
  int    failed = 0;

  function automatic void check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("ERROR [%s] %0.2f ns: %s", test_name, $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Watchdog
  initial begin
    #2ms;
    check(0, "watchdog: the test did not end within 2 ms");
    finish_run();
  end

  // APB master
  // The master keeps psel and penable up until it samples pready, through an APB reset too. An
  // access that has not completed when presetn rises again has been taken by the slave's reset,
  // so the master then drops it as abandoned.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output bit done, output logic [31:0] rdata,
                            output logic error, output int waits);
    bit reset_seen;
    done = 0;
    rdata = '0;
    error = 1'b0;
    waits = 0;
    reset_seen = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'($urandom);
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (!presetn)
        reset_seen = 1;
      if (apb_pready === 1'b1) begin
        done = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (apb_pready !== 1'b0) begin
        check(0, $sformatf("apb_pready is %b", apb_pready));
        break;
      end
      if (reset_seen && presetn)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        check(0, $sformatf("access to %03h (write %0d): no pready after %0d wait states", addr,
                           write, waits));
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    bit          done;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(1, addr, data, 4'hF, done, rdata, error, waits);
    check(done && error === 1'b0, $sformatf("write %08h to %03h: done %0d pslverr %b",
                                            data, addr, done, error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    bit          done;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(0, addr, 32'h0, 4'h0, done, rdata, error, waits);
    check(done && error === 1'b0 && rdata === expected,
          $sformatf("%s: read of %03h done %0d pslverr %b prdata %08h, expected %08h", what, addr,
                    done, error, rdata, expected));
  endtask

  // Access kinds
  string       kind_name  [KINDS] = '{"read RING_SIZE", "write CHUNK_SIZE strobes 5",
                                      "write CHUNK_SIZE strobes 9", "write STATUS",
                                      "write CHUNK_SIZE 0", "write 4FC"};
  bit          kind_write [KINDS] = '{0, 1, 1, 1, 1, 1};
  logic [11:0] kind_addr  [KINDS] = '{ADDR_RING_SIZE, ADDR_CHUNK_SIZE, ADDR_CHUNK_SIZE, ADDR_STATUS,
                                      ADDR_CHUNK_SIZE, ADDR_UNMAPPED};
  logic [31:0] kind_data  [KINDS] = '{32'h0, 32'h11, 32'h11, 32'h1, 32'h0, 32'h3};
  logic [3:0]  kind_strb  [KINDS] = '{4'h0, 4'h5, 4'h9, 4'hF, 4'hF, 4'hF};
  int          completed  [KINDS];
  int          abandoned  [KINDS];
  int          wrong      [KINDS];
  int          window_low [KINDS];
  int          window_high[KINDS];

  // Run one access with presetn falling offset ns after its setup edge
  task automatic sweep_point(input int kind, input int phase, input int offset);
    bit          done;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    realtime     setup_edge;
    bit          right;

    // Start the access and the reset together, from an idle slave
    repeat (4) @(posedge pclk);
    setup_edge = $realtime + 10.0;
    fork
      begin
        #(10.0 + offset + 0.3);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
      apb_access(kind_write[kind], kind_addr[kind], kind_data[kind], kind_strb[kind], done, rdata,
                 error, waits);
    join

    // Judge the access
    if (!done) begin
      abandoned[kind]++;
    end else begin
      completed[kind]++;
      right = kind_write[kind] ? (error === 1'b1) : (error === 1'b0 && rdata === 32'(RING_VALUE));
      check(right, $sformatf("%s, presetn falling %0d ns after the setup edge at %0.2f ns (clock phase %0d): completed after %0d wait states with prdata %08h pslverr %b",
                             kind_name[kind], offset, setup_edge, phase, waits, rdata, error));
      if (!right) begin
        wrong[kind]++;
        if (offset < window_low[kind])
          window_low[kind] = offset;
        if (offset > window_high[kind])
          window_high[kind] = offset;
      end
    end

    // Check the core registers once both sides are out of reset
    repeat (5) @(posedge pclk);
    apb_expect(ADDR_RING_SIZE, RING_VALUE, $sformatf("after the reset at %0d ns", offset));
    if (kind_write[kind] && kind_addr[kind] == ADDR_CHUNK_SIZE)
      apb_expect(ADDR_CHUNK_SIZE, CHUNK_VALUE, $sformatf("after the reset at %0d ns", offset));
  endtask

  // Sweep one kind of access against the fall of presetn
  task automatic sweep(input int kind);
    completed[kind] = 0;
    abandoned[kind] = 0;
    wrong[kind] = 0;
    window_low[kind] = LAST_OFFSET + 1;
    window_high[kind] = FIRST_OFFSET - 1;
    $display("[%s] sweeping %s, presetn falling %0d to %0d ns after the setup edge, %0d clock phases",
             test_name, kind_name[kind], FIRST_OFFSET, LAST_OFFSET, PHASES);
    for (int phase = 0; phase < PHASES; phase++) begin
      @(posedge pclk);
      pclk_stretch = 1.0 / PHASES;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        sweep_point(kind, phase, offset);
    end

    $display("[%s] %s: %0d completed, %0d abandoned, %0d wrong", test_name, kind_name[kind],
             completed[kind], abandoned[kind], wrong[kind]);
    if (wrong[kind] > 0)
      $display("[%s] %s: wrong for falls from %0d to %0d ns after the setup edge", test_name,
               kind_name[kind], window_low[kind], window_high[kind]);

    // Require both outcomes, so that the sweep spans the whole access
    check(completed[kind] > 0 && abandoned[kind] > 0,
          $sformatf("%s: the sweep gave %0d completed and %0d abandoned accesses", kind_name[kind],
                    completed[kind], abandoned[kind]));
  endtask

  initial begin
    int first;
    int last;
    int total_completed;
    int total_wrong;

    // Select the kinds
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "read": begin
        first = 0;
        last = 0;
      end
      "refused_write": begin
        first = 1;
        last = KINDS - 1;
      end
      default: begin
        check(0, $sformatf("unknown test '%s' (read, refused_write)", test_name));
        finish_run();
      end
    endcase

    // Reset both sides, then set the registers under test
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(ADDR_RING_SIZE, RING_VALUE);
    apb_write(ADDR_CHUNK_SIZE, CHUNK_VALUE);
    apb_expect(ADDR_RING_SIZE, RING_VALUE, "before the sweep");

    total_completed = 0;
    total_wrong = 0;
    for (int kind = first; kind <= last; kind++) begin
      sweep(kind);
      total_completed += completed[kind];
      total_wrong += wrong[kind];
    end
    $display("FIGURE wrong %0d of %0d completed", total_wrong, total_completed);
    finish_run();
  end

endmodule
