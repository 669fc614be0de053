// Verdict latency bound testbench

`timescale 1ns / 1ps

module verdict_bound_tb;

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_CHUNK_SIZE  = 12'h004;
  localparam logic [11:0] ADDR_RING_SIZE   = 12'h008;
  localparam logic [11:0] ADDR_RING_POS    = 12'h00C;
  localparam logic [11:0] ADDR_START_ROUND = 12'h010;
  localparam logic [11:0] ADDR_RETRY_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_STATUS      = 12'h018;
  localparam logic [11:0] ADDR_INJ_LANE    = 12'h040;
  localparam logic [11:0] ADDR_INJ_OUTBUF  = 12'h048;

  localparam int CLEAN         = 0;
  localparam int RETRY         = 1;
  localparam int REPLAY_CLEAN  = 2;
  localparam int FAILED        = 3;
  localparam int UNCHECKED     = 4;
  localparam int PARITY_RETRY  = 5;
  localparam int PARITY_FAILED = 6;
  localparam int CODES         = 16;

  localparam int BOUND         = 24;
  localparam int MISSING_LIMIT = 2000;
  localparam int MAX_CHUNKS    = 64;
  localparam int HISTORY       = 1024;

  // Downstream ready patterns
  localparam int DN_HIGH     = 0;
  localparam int DN_DUTY     = 1;
  localparam int DN_BURST    = 2;
  localparam int DN_PERIODIC = 3;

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
  initial forever #0.5 clk = !clk;

  initial begin
    #2.37;
    forever #5.0 pclk = !pclk;
  end

  // Results
  string  test_name = "";
  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit     trace = 0;

  // Figures
  int worst_latency = 0;
  int worst_origin = 0;
  int worst_upstream = 0;
  int chunks_judged = 0;
  int chunks_over = 0;
  int kind_count[CODES];
  bit halted = 0;

  function automatic void check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("ERROR [%s] edge %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s", test_name, message);
  endfunction

  task automatic finish_run();
    note($sformatf("verdict kinds:%s", kinds_seen()));
    $display("FIGURE worst %0d cycles (step 0: %0d, later steps: %0d), %0d of %0d chunks over %0d",
             (worst_origin > worst_upstream) ? worst_origin : worst_upstream, worst_origin,
             worst_upstream, chunks_over, chunks_judged, BOUND);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  function automatic string code_name(input int code);
    case (code)
      CLEAN: return "CLEAN";
      RETRY: return "RETRY";
      REPLAY_CLEAN: return "REPLAY_CLEAN";
      FAILED: return "FAILED";
      UNCHECKED: return "UNCHECKED";
      PARITY_RETRY: return "PARITY_RETRY";
      PARITY_FAILED: return "PARITY_FAILED";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string kinds_seen();
    string text;
    text = "";
    for (int code = 0; code < CODES; code++)
      if (kind_count[code] > 0)
        text = {text, $sformatf(" %s %0d", code_name(code), kind_count[code])};
    return text;
  endfunction

  // Random numbers
  // The bench draws from its own generator so that a seed gives the same run on any simulator.
  int unsigned random_state = 1;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_below(input int limit);
    return int'(draw() % limit);
  endfunction

  function automatic void seed_random(input int seed);
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(draw());
  endfunction

  // Draw a beat of moderate BF16 values
  function automatic logic [255:0] draw_beat();
    logic [255:0] beat;
    for (int i = 0; i < 16; i++)
      beat[16*i +: 16] = {1'(draw()), 8'(120 + draw_below(14)), 7'(draw())};
    return beat;
  endfunction

  // Trace history
  string  history_line [HISTORY];
  longint history_cycle[HISTORY];
  int     history_count = 0;
  bit     history_dumped = 0;

  function automatic void record(input string line);
    history_line[history_count % HISTORY] = line;
    history_cycle[history_count % HISTORY] = cycle;
    history_count++;
    if (trace)
      $display("[%s] edge %0d: %s", test_name, cycle, line);
  endfunction

  function automatic void dump_history(input longint from);
    int first;
    if (history_dumped)
      return;
    history_dumped = 1;
    first = (history_count > HISTORY) ? history_count - HISTORY : 0;
    $display("[%s] trace from edge %0d to edge %0d:", test_name, from, cycle);
    for (int n = first; n < history_count; n++)
      if (history_cycle[n % HISTORY] >= from)
        $display("  edge %0d: %s", history_cycle[n % HISTORY], history_line[n % HISTORY]);
  endfunction

  // Chunks of the current phase, in ring order
  int         chunk_count = 0;
  logic [7:0] chunk_id       [MAX_CHUNKS];
  int         chunk_step     [MAX_CHUNKS];
  int         chunk_size     [MAX_CHUNKS];
  int         chunk_hold     [MAX_CHUNKS];
  int         chunk_pause    [MAX_CHUNKS];
  bit         chunk_opened   [MAX_CHUNKS];
  longint     chunk_t_open   [MAX_CHUNKS];
  int         chunk_local    [MAX_CHUNKS];
  int         chunk_upstream [MAX_CHUNKS];
  longint     chunk_t_last   [MAX_CHUNKS];
  bit         chunk_judged   [MAX_CHUNKS];
  bit         chunk_late     [MAX_CHUNKS];
  int         chunk_latency  [MAX_CHUNKS];
  int         chunk_code     [MAX_CHUNKS];
  longint     chunk_t_verdict[MAX_CHUNKS];
  int         chunk_passes   [MAX_CHUNKS];
  int         chunk_dn_beats [MAX_CHUNKS];

  // Phase settings
  int ring_size = 2;
  int ring_pos = 0;
  int size = 1;
  int dn_pattern = DN_HIGH;
  int dn_duty = 100;
  int dn_high_max = 1;
  int dn_low_max = 1;
  int dn_period = 1;
  int dma_gap_pct = 0;
  int up_gap_pct = 0;
  bit up_early = 0;

  // Plan the chunks of a phase as the sequencer numbers them after a reset or restart
  function automatic void plan_chunks(input int count, input int start_round);
    int step;
    int round;
    step = 0;
    round = start_round;
    chunk_count = count;
    for (int o = 0; o < count; o++) begin
      chunk_id[o] = {5'(round), 3'(((ring_pos - step) % ring_size + ring_size) % ring_size)};
      chunk_step[o] = step;
      chunk_size[o] = size;
      chunk_hold[o] = 0;
      chunk_pause[o] = 0;
      chunk_opened[o] = 0;
      chunk_t_open[o] = -1;
      chunk_local[o] = 0;
      chunk_upstream[o] = 0;
      chunk_t_last[o] = -1;
      chunk_judged[o] = 0;
      chunk_late[o] = 0;
      chunk_latency[o] = -1;
      chunk_code[o] = -1;
      chunk_t_verdict[o] = -1;
      chunk_passes[o] = 1;
      chunk_dn_beats[o] = 0;
      if (step + 1 < ring_size) begin
        step++;
      end else begin
        step = 0;
        round = (round + 1) % 32;
      end
    end
  endfunction

  function automatic string last_mark(input bit last);
    return last ? " last" : "";
  endfunction

  function automatic string last_port(input int o);
    return (chunk_step[o] == 0) ? "local" : "upstream";
  endfunction

  function automatic int find_chunk(input logic [7:0] id);
    for (int o = 0; o < chunk_count; o++)
      if (chunk_id[o] == id)
        return o;
    return -1;
  endfunction

  // Stream drivers
  // Stimulus changes on the falling edge of clk, and the monitor on the rising edge moves the
  // drivers on after each transfer.
  bit streams_on = 0;
  int dma_next = 0;
  int dma_beat = 0;
  bit dma_sent = 0;
  longint dma_previous = -1;
  int up_next = 0;
  int up_beat = 0;
  bit up_sent = 0;
  longint up_allowed = -1;
  int dn_left = 0;
  bit dn_level = 1;

  always @(negedge clk) begin
    case (dn_pattern)
      DN_DUTY: dn_ready <= (draw_below(100) < dn_duty);
      DN_BURST: begin
        if (dn_left == 0) begin
          dn_level = !dn_level;
          dn_left = 1 + draw_below(dn_level ? dn_high_max : dn_low_max);
        end
        dn_left--;
        dn_ready <= dn_level;
      end
      DN_PERIODIC: dn_ready <= (cycle % dn_period == 0);
      default: dn_ready <= 1'b1;
    endcase
  end

  always @(negedge clk) begin
    if (dma_sent) begin
      dma_sent = 0;
      dma_valid = 1'b0;
    end
    if (!dma_valid && streams_on && dma_next < chunk_count &&
        !(dma_beat == 0 && (halted || cycle < dma_previous + chunk_pause[dma_next])) &&
        !(dma_gap_pct > 0 && draw_below(100) < dma_gap_pct)) begin
      dma_valid = 1'b1;
      dma_data = draw_beat();
    end
  end

  always @(negedge clk) begin
    if (up_sent) begin
      up_sent = 0;
      up_valid = 1'b0;
    end
    while (up_next < chunk_count && chunk_step[up_next] == 0) begin
      up_next++;
      up_allowed = -1;
    end
    if (!up_valid && streams_on && up_next < chunk_count) begin

      // Hold the chunk's first beat for its hold time from its opening, or from now if early
      if (up_beat == 0 && up_allowed < 0 && (up_early || chunk_opened[up_next]))
        up_allowed = cycle + chunk_hold[up_next];
      if ((up_beat > 0 || (up_allowed >= 0 && cycle >= up_allowed)) &&
          !(up_gap_pct > 0 && draw_below(100) < up_gap_pct)) begin
        up_valid = 1'b1;
        up_data = draw_beat();
        up_chunk = chunk_id[up_next];
        up_last = (up_beat == chunk_size[up_next] - 1);
      end
    end
  end

  // Monitor
  function automatic void on_upstream();
    int o;
    int k;
    o = up_next;
    k = up_beat;
    record($sformatf("up chunk %02h beat %0d%s", chunk_id[o], k, last_mark(up_last)));
    check(chunk_local[o] > k, $sformatf("upstream beat %0d of chunk %02h accepted before its local beat",
                                        k, chunk_id[o]));
    chunk_upstream[o]++;
    if (k == chunk_size[o] - 1)
      chunk_t_last[o] = cycle;
    up_sent = 1;
    up_beat++;
    if (up_beat == chunk_size[o]) begin
      up_beat = 0;
      up_next++;
      up_allowed = -1;
    end
  endfunction

  function automatic void on_local();
    int o;
    int k;
    o = dma_next;
    k = dma_beat;
    record($sformatf("dma chunk %02h beat %0d%s", chunk_id[o], k,
                     last_mark(k == chunk_size[o] - 1)));
    if (k == 0) begin
      chunk_opened[o] = 1;
      chunk_t_open[o] = cycle;
    end
    chunk_local[o]++;
    if (k == chunk_size[o] - 1 && chunk_step[o] == 0)
      chunk_t_last[o] = cycle;
    dma_sent = 1;
    dma_beat++;
    if (dma_beat == chunk_size[o]) begin
      dma_beat = 0;
      dma_next++;
      dma_previous = cycle;
    end
  endfunction

  function automatic void on_downstream();
    int o;
    record($sformatf("dn chunk %02h%s", dn_chunk, last_mark(dn_last)));
    o = find_chunk(dn_chunk);
    check(o >= 0 && chunk_opened[o], $sformatf("downstream beat of chunk %02h, which is not open", dn_chunk));
    if (o >= 0)
      chunk_dn_beats[o]++;
  endfunction

  function automatic void on_event();
    int o;
    int code;
    code = int'(evt_code);
    record($sformatf("event %s chunk %02h error %b", code_name(code), evt_chunk, evt_error));
    kind_count[code]++;
    o = find_chunk(evt_chunk);
    if (o < 0 || !chunk_opened[o]) begin
      check(0, $sformatf("event %s for chunk %02h, which is not open", code_name(code), evt_chunk));
      return;
    end
    if (code == FAILED || code == PARITY_FAILED)
      halted = 1;
    if (code == RETRY || code == PARITY_RETRY)
      chunk_passes[o]++;
    if (chunk_judged[o])
      return;

    // Judge the first-pass verdict
    chunk_judged[o] = 1;
    chunk_code[o] = code;
    chunk_t_verdict[o] = cycle;
    if (chunk_t_last[o] < 0) begin
      check(0, $sformatf("verdict %s of chunk %02h before its last beat", code_name(code), evt_chunk));
      return;
    end
    check(code == CLEAN || code == RETRY || code == FAILED || code == UNCHECKED,
          $sformatf("first event of chunk %02h is %s", evt_chunk, code_name(code)));
    chunk_latency[o] = int'(cycle - chunk_t_last[o]);
    chunks_judged++;
    if (chunk_latency[o] > BOUND)
      chunks_over++;
    if (chunk_latency[o] > worst_latency)
      worst_latency = chunk_latency[o];
    if (chunk_step[o] == 0 && chunk_latency[o] > worst_origin)
      worst_origin = chunk_latency[o];
    if (chunk_step[o] != 0 && chunk_latency[o] > worst_upstream)
      worst_upstream = chunk_latency[o];
    check(chunk_latency[o] <= BOUND,
          $sformatf("chunk %02h (step %0d, %0d beats): %s at edge %0d, %0d cycles after its last %s beat at edge %0d, bound %0d",
                    evt_chunk, chunk_step[o], chunk_size[o], code_name(code), cycle,
                    chunk_latency[o], last_port(o), chunk_t_last[o], BOUND));
    if (chunk_latency[o] > BOUND)
      dump_history(chunk_t_last[o] - 4);
  endfunction

  bit judge = 0;

  always @(posedge clk) begin
    cycle++;
    if (judge) begin
      if ($isunknown({up_ready, dma_ready, dn_valid, evt_valid}))
        check(0, $sformatf("unknown stream control: up_ready %b dma_ready %b dn_valid %b evt_valid %b",
                           up_ready, dma_ready, dn_valid, evt_valid));
      if (up_valid && up_ready === 1'b1)
        on_upstream();
      if (dma_valid && dma_ready === 1'b1)
        on_local();
      if (dn_valid === 1'b1 && dn_ready)
        on_downstream();
      if (evt_valid === 1'b1)
        on_event();

      // Report a verdict that is overdue without waiting for it
      for (int o = 0; o < chunk_count; o++) begin
        if (chunk_t_last[o] >= 0 && !chunk_judged[o] && !chunk_late[o] &&
            cycle - chunk_t_last[o] > MISSING_LIMIT) begin
          chunk_late[o] = 1;
          chunks_over++;
          check(0, $sformatf("chunk %02h: no verdict %0d cycles after its last beat at edge %0d",
                             chunk_id[o], MISSING_LIMIT, chunk_t_last[o]));
          dump_history(chunk_t_last[o] - 4);
        end
      end
    end
    if (cycle > watchdog_cycles) begin
      check(0, $sformatf("watchdog: %0d clk cycles", watchdog_cycles));
      finish_run();
    end
  end

  // APB master
  bit apb_busy = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 30) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    error = (apb_pready === 1'b1) ? apb_pslverr : 1'b1;
    check(apb_pready === 1'b1, $sformatf("APB access to %03h: no pready after %0d wait states", addr, waits));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input int value);
    logic [31:0] rdata;
    logic        error;
    apb_access(1, addr, 32'(value), rdata, error);
    check(error === 1'b0, $sformatf("write %0d to %03h: pslverr %b", value, addr, error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    apb_access(0, addr, 32'h0, value, error);
    check(error === 1'b0, $sformatf("read of %03h: pslverr %b", addr, error));
  endtask

  // Error injection during traffic
  // A lane flip of an exponent bit makes the pass RETRY, and an output buffer flip gives a
  // parity event, so that replays and parity events share the lanes and the event queue
  // with the chunks under test.
  int injections_left = 0;
  int injections_armed = 0;

  initial begin : injector
    logic [11:0] target;
    int          beat;
    int          bit_index;
    forever begin
      @(posedge clk);
      if (streams_on && injections_left > 0 && draw_below(150) == 0) begin
        injections_left--;
        target = draw_below(2) ? ADDR_INJ_OUTBUF : ADDR_INJ_LANE;
        beat = draw_below(size);
        bit_index = 16 * draw_below(16) + 14;
        if (target == ADDR_INJ_LANE)
          record($sformatf("arm INJ_LANE beat %0d bit %0d", beat, bit_index));
        else
          record($sformatf("arm INJ_OUTBUF beat %0d bit %0d", beat, bit_index));
        apb_write(target, {9'h0, 7'(beat), 8'(bit_index), 7'h0, 1'b1});
        injections_armed++;
      end
    end
  end

  // Wait for the phase's verdicts and for an idle unit
  task automatic finish_phase(input string what, input int limit);
    longint      start;
    bit          done;
    logic [31:0] status;
    start = cycle;
    forever begin
      @(posedge clk);
      if (dma_next == chunk_count)
        injections_left = 0;
      done = 1;
      for (int o = 0; o < chunk_count; o++) begin
        if (!chunk_opened[o] && halted)
          continue;
        if (!chunk_judged[o] && !chunk_late[o])
          done = 0;
      end
      if (done)
        break;
      if (cycle - start > limit) begin
        check(0, $sformatf("%s: verdicts missing after %0d cycles (DMA at chunk %0d beat %0d, link at chunk %0d beat %0d, %0d chunks)",
                           what, limit, dma_next, dma_beat, up_next, up_beat, chunk_count));
        finish_run();
      end
    end
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[1] && status[4:2] == 3'b000)
        break;
      if (cycle - start > limit) begin
        check(0, $sformatf("%s: STATUS %08h, not idle after %0d cycles", what, status, limit));
        finish_run();
      end
    end

    // Stop the drivers and check each chunk's downstream beats
    streams_on = 0;
    @(negedge clk);
    dma_valid = 1'b0;
    up_valid = 1'b0;
    for (int o = 0; o < chunk_count; o++) begin
      if (!chunk_opened[o])
        continue;
      check(chunk_dn_beats[o] == chunk_size[o] * chunk_passes[o],
            $sformatf("chunk %02h: %0d downstream beats for %0d passes of %0d beats", chunk_id[o],
                      chunk_dn_beats[o], chunk_passes[o], chunk_size[o]));
    end
  endtask

  // Tests

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    judge = 1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic start_streams(input int start_round, input bit restart);
    dma_next = 0;
    dma_beat = 0;
    dma_previous = -1;
    up_next = 0;
    up_beat = 0;
    up_allowed = -1;
    halted = 0;
    if (restart)
      apb_write(ADDR_CTRL, 3);
    else
      apb_write(ADDR_CTRL, 1);
    @(negedge clk);
    streams_on = 1;
  endtask

  // Item of the issue: a step-0 chunk behind an upstream chunk that the link holds
  // The first phase repeats the issue's edges relative to the first local beat. The DMA pauses
  // 25 cycles before chunk 00, and the link sends chunk 00 82 cycles after its local beat. The
  // second phase gives the DMA no pause, and the link holds chunk 00 for 80 cycles.
  task automatic test_held_link();
    ring_size = 2;
    ring_pos = 1;
    size = 1;
    apb_write(ADDR_CHUNK_SIZE, 1);
    apb_write(ADDR_RING_SIZE, 2);
    apb_write(ADDR_RING_POS, 1);
    apb_write(ADDR_RETRY_LIMIT, 1);
    apb_write(ADDR_START_ROUND, 0);
    for (int phase = 0; phase < 2; phase++) begin
      plan_chunks(8, 0);
      chunk_pause[1] = (phase == 0) ? 25 : 0;
      chunk_hold[1] = (phase == 0) ? 81 : 80;
      note($sformatf("phase %0d: DMA pause of %0d cycles before chunk 00, link hold of %0d cycles",
                     phase, chunk_pause[1], chunk_hold[1]));
      start_streams(0, phase > 0);
      finish_phase($sformatf("held_link phase %0d", phase), 5000);
      for (int o = 0; o < chunk_count; o++)
        note($sformatf("phase %0d chunk %02h step %0d: last %s beat at edge %0d, %s at edge %0d, %0d cycles",
                       phase, chunk_id[o], chunk_step[o], last_port(o), chunk_t_last[o],
                       code_name(chunk_code[o]), chunk_t_verdict[o], chunk_latency[o]));
    end
  endtask

  // Random back pressure, gaps and link holds over several ring and chunk sizes
  task automatic test_backpressure(input int first_seed, input int seeds, input int phases);
    int sizes[10] = '{1, 2, 3, 4, 5, 8, 13, 16, 33, 64};
    int seed_worst;
    int phase_worst;
    int retry_limit;
    int start_round;
    int count;
    for (int seed = first_seed; seed < first_seed + seeds; seed++) begin
      seed_random(seed);
      seed_worst = 0;
      for (int phase = 0; phase < phases; phase++) begin

        // Draw the phase
        ring_size = 2 + draw_below(7);
        ring_pos = draw_below(ring_size);
        size = sizes[draw_below(10)];
        retry_limit = 1 + draw_below(3);
        start_round = draw_below(32);
        count = (size >= 33) ? 6 + draw_below(5) : 12 + draw_below(20);
        dn_pattern = draw_below(4);
        dn_duty = 15 + draw_below(80);
        dn_high_max = 1 + draw_below(40);
        dn_low_max = 1 + draw_below(80);
        dn_period = 2 + draw_below(5);
        dma_gap_pct = (draw_below(3) == 0) ? 0 : draw_below(50);
        up_gap_pct = (draw_below(3) == 0) ? 0 : draw_below(50);
        up_early = draw_below(2);
        injections_left = draw_below(2) ? 0 : 1 + draw_below(4);

        // Configure from idle, then restart the ring
        apb_write(ADDR_RING_SIZE, 8);
        apb_write(ADDR_RING_POS, ring_pos);
        apb_write(ADDR_RING_SIZE, ring_size);
        apb_write(ADDR_CHUNK_SIZE, size);
        apb_write(ADDR_RETRY_LIMIT, retry_limit);
        apb_write(ADDR_START_ROUND, start_round);
        plan_chunks(count, start_round);
        for (int o = 0; o < count; o++)
          if (chunk_step[o] != 0 && draw_below(4) == 0)
            chunk_hold[o] = draw_below(120);
        worst_latency = 0;
        note($sformatf("seed %0d phase %0d: ring %0d at %0d, %0d chunks of %0d beats from round %0d, dn_ready pattern %0d (duty %0d, bursts %0d/%0d, period %0d), gaps %0d%%/%0d%%, early link %0d, up to %0d injections",
                       seed, phase, ring_size, ring_pos, count, size, start_round, dn_pattern, dn_duty,
                       dn_high_max, dn_low_max, dn_period, dma_gap_pct, up_gap_pct, up_early,
                       injections_left));
        start_streams(start_round, 1);
        finish_phase($sformatf("seed %0d phase %0d", seed, phase), 60000);
        dn_pattern = DN_HIGH;
        phase_worst = worst_latency;
        if (phase_worst > seed_worst)
          seed_worst = phase_worst;
        if (halted)
          note($sformatf("seed %0d phase %0d: worst %0d cycles, halted by a FAILED event", seed,
                         phase, phase_worst));
        else
          note($sformatf("seed %0d phase %0d: worst %0d cycles", seed, phase, phase_worst));
      end
      note($sformatf("seed %0d: worst %0d cycles", seed, seed_worst));
    end
    note($sformatf("%0d injections armed", injections_armed));
  endtask

  initial begin
    int first_seed;
    int seeds;
    int phases;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", first_seed))
      first_seed = 1;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 8;
    if (!$value$plusargs("phases=%d", phases))
      phases = 30;
    trace = $test$plusargs("trace");
    watchdog_cycles = (test_name == "backpressure") ? 20000 * seeds * phases : 20000;
    for (int code = 0; code < CODES; code++)
      kind_count[code] = 0;

    power_on();
    case (test_name)
      "held_link": test_held_link();
      "backpressure": test_backpressure(first_seed, seeds, phases);
      default: check(0, $sformatf("unknown test '%s' (held_link, backpressure)", test_name));
    endcase
    finish_run();
  end

endmodule
