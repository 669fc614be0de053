// Kelvin-ARU top-level testbench

`timescale 1ns / 1ps

module kelvin_aru_tb;
  import aru_ref_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CHUNK_SIZE = 12'h004;
  localparam logic [11:0] ADDR_RING_SIZE = 12'h008;
  localparam logic [11:0] ADDR_RING_POS = 12'h00C;
  localparam logic [11:0] ADDR_START_ROUND = 12'h010;
  localparam logic [11:0] ADDR_RETRY_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_CNT_CHUNKS = 12'h020;
  localparam logic [11:0] ADDR_CNT_CLEAN = 12'h024;
  localparam logic [11:0] ADDR_CNT_RETRY = 12'h028;
  localparam logic [11:0] ADDR_CNT_FAILED = 12'h02C;
  localparam logic [11:0] ADDR_CNT_UNCHECKED = 12'h030;
  localparam logic [11:0] ADDR_CNT_FRAMING = 12'h034;
  localparam logic [11:0] ADDR_CNT_ORDER = 12'h038;
  localparam logic [11:0] ADDR_CNT_PARITY = 12'h03C;
  localparam logic [11:0] ADDR_INJ_LANE = 12'h040;
  localparam logic [11:0] ADDR_INJ_STAGING = 12'h044;
  localparam logic [11:0] ADDR_INJ_OUTBUF = 12'h048;
  localparam logic [11:0] ADDR_SIG = 12'h800;

  // Event codes
  localparam int CLEAN = 0;
  localparam int RETRY = 1;
  localparam int REPLAY_CLEAN = 2;
  localparam int FAILED = 3;
  localparam int UNCHECKED = 4;
  localparam int PARITY_RETRY = 5;
  localparam int PARITY_FAILED = 6;

  // Bounds
  localparam int PORT_LATENCY_BOUND = 8;
  localparam int VERDICT_LATENCY_BOUND = 24;
  localparam int PARITY_WINDOW = 8;
  localparam int PASS_VERDICT_BOUND = 10;
  localparam int APB_WAIT_BOUND = 8;

  // Downstream ready modes
  localparam int DN_ALWAYS = 0;
  localparam int DN_RANDOM = 1;
  localparam int DN_LINK = 2;

  localparam int RECORDS = 256;
  localparam int EVENTS = 8;
  localparam logic [255:0] STEP0_UP = {16{16'h8000}};

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         up_valid = 0;
  wire          up_ready;
  logic [255:0] up_data = '0;
  logic [7:0]   up_chunk = '0;
  logic         up_last = 0;
  wire          dn_valid;
  logic         dn_ready = 0;
  wire  [255:0] dn_data;
  wire  [7:0]   dn_chunk;
  wire          dn_last;
  logic         dma_valid = 0;
  wire          dma_ready;
  logic [255:0] dma_data = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          evt_valid;
  wire  [3:0]   evt_code;
  wire  [1:0]   evt_error;
  wire  [7:0]   evt_chunk;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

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

  // Run control
  string  test_name = "";
  int     seed = 1;
  real    period_ns = 1.0;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  bit     judge = 0;
  bit     trace = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR [%s] cycle %0d (%0t): %s", test_name, cycle, $time, message);
    if (errors == 30)
      $display("ERROR [%s] further errors are counted but not printed", test_name);
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Offset pclk by a non-integer phase so that its edges drift against clk
  initial begin
    #2.37;
    forever #5.0 pclk = !pclk;
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  // Configuration mirror
  int  cfg_chunk_size = 128;
  int  cfg_ring_size = 2;
  int  cfg_ring_pos = 0;
  int  cfg_start_round = 0;
  int  cfg_retry_limit = 1;
  int  enable_state = 0;
  int  halted_state = 0;
  longint t_halted = 0;
  bit  config_busy = 0;
  bit  seq_fresh = 1;
  int  seq_restart_round = 0;
  int  seq_round = 0;
  int  seq_step = 0;

  // Chunk records, indexed by ordinal
  logic [255:0] rec_local    [RECORDS][128];
  logic [255:0] rec_up       [RECORDS][128];
  logic [7:0]   rec_up_chunk [RECORDS][128];
  logic         rec_up_last  [RECORDS][128];
  longint       rec_t_up     [RECORDS][128];
  logic [7:0]   rec_id          [RECORDS];
  int           rec_step        [RECORDS];
  int           rec_size        [RECORDS];
  int           rec_limit       [RECORDS];
  bit           rec_order       [RECORDS];
  bit           rec_framing     [RECORDS];
  int           rec_lane_count  [RECORDS];
  int           rec_lane_pass   [RECORDS][2];
  int           rec_lane_beat   [RECORDS][2];
  int           rec_lane_bit    [RECORDS][2];
  int           rec_staging_beat[RECORDS];
  int           rec_staging_bit [RECORDS];
  int           rec_outbuf_pass [RECORDS];
  int           rec_outbuf_beat [RECORDS];
  int           rec_outbuf_bit  [RECORDS];
  int           rec_up_hold     [RECORDS];
  bit           rec_up_early    [RECORDS];
  int           rec_up_delay    [RECORDS];
  int           rec_exp_count   [RECORDS];
  int           rec_exp_codes   [RECORDS][EVENTS];
  int           rec_dma_count   [RECORDS];
  int           rec_up_count    [RECORDS];
  longint       rec_t_dma_last  [RECORDS];
  longint       rec_t_up_last   [RECORDS];
  bit           rec_opened      [RECORDS];
  longint       rec_t_open      [RECORDS];
  int           rec_sig_index   [RECORDS];
  int           rec_passes      [RECORDS];
  int           rec_pass_beats  [RECORDS];
  int           rec_dn_done     [RECORDS];
  longint       rec_t_pass_end  [RECORDS];
  int           rec_verdicts    [RECORDS];
  int           rec_events      [RECORDS];
  int           rec_codes       [RECORDS][EVENTS];
  bit           rec_clean_type  [RECORDS];
  longint       rec_t_verdict   [RECORDS];
  int           rec_bad_pass    [RECORDS];
  longint       rec_t_bad       [RECORDS];
  longint       rec_parity_due  [RECORDS];
  longint       rec_verdict_due [RECORDS];
  bit           rec_retry_wait  [RECORDS];
  longint       rec_t_retry     [RECORDS];
  bit           rec_final       [RECORDS];
  longint       rec_t_final     [RECORDS];
  bit           rec_failed      [RECORDS];
  bit           rec_closed      [RECORDS];
  bit           rec_dropped     [RECORDS];
  bit           rec_inputs_done [RECORDS];
  ext_t         rec_c_up        [RECORDS];
  ext_t         rec_c_loc       [RECORDS];
  tol_t         rec_tol_in      [RECORDS];
  bit           rec_unchecked   [RECORDS];
  int           rec_stall_mark  [RECORDS];

  int planned = 0;
  int opened = 0;
  int begun = 0;
  int dn_next = 0;
  int active_low = 0;
  int dma_next = 0;
  int dma_beat = 0;
  int up_next = 0;
  int up_beat = 0;
  int dma_bus_rec = -1;
  int dma_bus_beat = 0;
  int up_bus_rec = -1;
  int up_bus_beat = 0;

  // Stream knobs
  bit dma_auto = 1;
  int dma_limit = 0;
  int dma_gap_pct = 0;
  int up_gap_pct = 0;
  int dn_mode = DN_ALWAYS;
  int dn_ready_pct = 100;
  bit dn_hold = 0;
  bit dn_random = 1;
  bit check_port_latency = 0;
  int stall_count = 0;

  // Downstream pass tracking
  bit dn_in_pass = 0;
  int dn_pass_rec = -1;
  int replay_queue [4];
  int replay_count = 0;

  // Link model
  int link_entries [4];
  int link_count = 0;
  int link_next = 0;

  // Figures
  int     max_port_latency = 0;
  int     max_verdict_latency = 0;
  int     max_origin_latency = 0;
  int     max_upstream_latency = 0;
  int     max_apb_waits = 0;
  bit     check_apb_waits = 1;
  int     rate_first = -1;
  int     rate_last = -1;
  longint rate_start = -1;
  longint rate_end = -1;
  int     rate_beats = 0;

  // Event tallies since the last clear
  int tally_chunks = 0;
  int tally_clean = 0;
  int tally_retry = 0;
  int tally_failed = 0;
  int tally_unchecked = 0;
  int tally_framing = 0;
  int tally_order = 0;
  int tally_parity = 0;

  // Expected signature store
  logic [31:0] sig_expect [128][4];
  bit          sig_known  [128];

  // Reset tracking
  int rst_low_edges = 0;
  int rst_high_edges = 100;
  int rst_low_length = 0;
  bit rst_window = 0;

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

  // Chunk planning

  function automatic void clear_record(input int o);
    rec_order[o] = 0;
    rec_framing[o] = 0;
    rec_lane_count[o] = 0;
    rec_staging_beat[o] = -1;
    rec_staging_bit[o] = 0;
    rec_outbuf_pass[o] = 0;
    rec_outbuf_beat[o] = -1;
    rec_outbuf_bit[o] = 0;
    rec_up_hold[o] = -1;
    rec_up_early[o] = 0;
    rec_up_delay[o] = 0;
    rec_exp_count[o] = -1;
    rec_dma_count[o] = 0;
    rec_up_count[o] = 0;
    rec_t_dma_last[o] = 0;
    rec_t_up_last[o] = 0;
    rec_opened[o] = 0;
    rec_t_open[o] = 0;
    rec_sig_index[o] = 0;
    rec_passes[o] = 0;
    rec_pass_beats[o] = 0;
    rec_dn_done[o] = 0;
    rec_t_pass_end[o] = 0;
    rec_verdicts[o] = 0;
    rec_events[o] = 0;
    rec_clean_type[o] = 0;
    rec_t_verdict[o] = 0;
    rec_bad_pass[o] = 0;
    rec_t_bad[o] = 0;
    rec_parity_due[o] = 0;
    rec_verdict_due[o] = 0;
    rec_retry_wait[o] = 0;
    rec_t_retry[o] = 0;
    rec_final[o] = 0;
    rec_t_final[o] = 0;
    rec_failed[o] = 0;
    rec_closed[o] = 0;
    rec_dropped[o] = 0;
    rec_inputs_done[o] = 0;
    rec_unchecked[o] = 0;
    rec_stall_mark[o] = 0;
  endfunction

  // Plan the next chunk from the sequencer mirror, as the DMA will open it
  function automatic int plan_chunk(input int kind);
    int o;
    int step;
    int round;
    int index;
    logic [15:0] up_element;

    o = planned;
    if (o >= RECORDS) begin
      fail("too many chunks planned for one run");
      return RECORDS - 1;
    end
    if (seq_fresh) begin
      step = 0;
      round = seq_restart_round;
      seq_fresh = 0;
    end else if (seq_step + 1 < cfg_ring_size) begin
      step = seq_step + 1;
      round = seq_round;
    end else begin
      step = 0;
      round = (seq_round + 1) % 32;
    end
    seq_step = step;
    seq_round = round;
    index = ((cfg_ring_pos - step) % cfg_ring_size + cfg_ring_size) % cfg_ring_size;

    clear_record(o);
    rec_id[o] = {5'(round), 3'(index)};
    rec_step[o] = step;
    rec_size[o] = cfg_chunk_size;
    rec_limit[o] = cfg_retry_limit;
    for (int k = 0; k < cfg_chunk_size; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (kind == KIND_EDGE) begin
          rec_local[o][k][16*i +: 16] = edge_element(up_element);
          rec_up[o][k][16*i +: 16] = up_element;
        end else begin
          rec_local[o][k][16*i +: 16] = kind_element(kind);
          rec_up[o][k][16*i +: 16] = kind_element(kind);
        end
      end
      if (step == 0)
        rec_up[o][k] = STEP0_UP;
      rec_up_chunk[o][k] = rec_id[o];
      rec_up_last[o][k] = (k == cfg_chunk_size - 1);
    end
    planned++;
    return o;
  endfunction

  function automatic int next_step();
    if (seq_fresh)
      return 0;
    if (seq_step + 1 < cfg_ring_size)
      return seq_step + 1;
    return 0;
  endfunction

  function automatic void mark_order_error(input int o, input int k, input logic [7:0] id);
    rec_up_chunk[o][k] = id;
    rec_order[o] = (rec_step[o] != 0);
  endfunction

  function automatic void mark_framing_error(input int o, input int k);
    rec_up_last[o][k] = !rec_up_last[o][k];
    rec_framing[o] = (rec_step[o] != 0);
  endfunction

  function automatic void expect_codes(input int o, input int count, input int c0,
                                       input int c1 = 0, input int c2 = 0, input int c3 = 0);
    rec_exp_count[o] = count;
    rec_exp_codes[o][0] = c0;
    rec_exp_codes[o][1] = c1;
    rec_exp_codes[o][2] = c2;
    rec_exp_codes[o][3] = c3;
  endfunction

  // Expected sums

  function automatic logic [255:0] buffer_beat(input int o, input int p, input int k);
    logic [255:0] local_beat;
    logic [255:0] sum;
    local_beat = rec_local[o][k];
    if (p >= 2 && rec_staging_beat[o] == k)
      local_beat[rec_staging_bit[o]] = !local_beat[rec_staging_bit[o]];
    sum = beat_add(rec_up[o][k], local_beat);
    for (int n = 0; n < rec_lane_count[o]; n++)
      if (rec_lane_pass[o][n] == p && rec_lane_beat[o][n] == k)
        sum[rec_lane_bit[o][n]] = !sum[rec_lane_bit[o][n]];
    return sum;
  endfunction

  function automatic logic [255:0] port_beat(input int o, input int p, input int k);
    logic [255:0] sum;
    sum = buffer_beat(o, p, k);
    if (rec_outbuf_pass[o] == p && rec_outbuf_beat[o] == k)
      sum[rec_outbuf_bit[o]] = !sum[rec_outbuf_bit[o]];
    return sum;
  endfunction

  function automatic bit pass_corrupted(input int o, input int p);
    if (p >= 2 && rec_staging_beat[o] >= 0)
      return 1;
    for (int n = 0; n < rec_lane_count[o]; n++)
      if (rec_lane_pass[o][n] == p)
        return 1;
    return 0;
  endfunction

  function automatic verdict_t model_pass(input int o, input int p);
    logic [255:0] up_beats [128];
    logic [255:0] local_beats [128];
    logic [255:0] out_beats [128];
    ext_t c_up;
    ext_t c_loc;
    tol_t tol_in;
    bit   unchecked;

    if (!rec_inputs_done[o]) begin
      for (int k = 0; k < rec_size[o]; k++) begin
        up_beats[k] = rec_up[o][k];
        local_beats[k] = rec_local[o][k];
      end
      judge_inputs(up_beats, local_beats, rec_size[o], c_up, c_loc, tol_in, unchecked);
      rec_c_up[o] = c_up;
      rec_c_loc[o] = c_loc;
      rec_tol_in[o] = tol_in;
      rec_unchecked[o] = unchecked;
      rec_inputs_done[o] = 1;
    end
    for (int k = 0; k < rec_size[o]; k++)
      out_beats[k] = buffer_beat(o, p, k);
    return judge_output(out_beats, rec_size[o], rec_c_up[o], rec_c_loc[o], rec_tol_in[o],
                        rec_unchecked[o]);
  endfunction

  // Report the flipped element against the tolerance of its pass
  function automatic void report_detection(input int o, input int p, input int k,
                                           input int bit_index);
    verdict_t v;
    real      clean_value;
    real      bad_value;
    real      delta;
    real      tolerance;
    logic [255:0] clean_beat;
    logic [255:0] bad_beat;
    int       element;

    element = bit_index / 16;
    v = model_pass(o, p);
    bad_beat = buffer_beat(o, p, k);
    clean_beat = beat_add(rec_up[o][k], rec_local[o][k]);
    clean_value = bf16_value(clean_beat[16*element +: 16]);
    bad_value = bf16_value(bad_beat[16*element +: 16]);
    delta = (bad_value > clean_value) ? bad_value - clean_value : clean_value - bad_value;
    tolerance = tol_value(v.tol);
    note($sformatf("chunk %02h pass %0d beat %0d bit %0d: element %0d error %e against tolerance %e (%0.1f times)",
                   rec_id[o], p, k, bit_index, element, delta, tolerance, delta / tolerance));
    if (!(delta > 2.0 * tolerance))
      fail($sformatf("injected error %e is not above twice the tolerance %e", delta, tolerance));
    if (!v.flagged && !v.unchecked)
      fail("reference verdict does not flag an injected error above twice the tolerance");
  endfunction

  // Stimulus changes on the falling edge only, so it never races the flops that sample it

  // Downstream ready
  always @(negedge clk) begin
    dn_random = ($urandom_range(99) < dn_ready_pct);
    case (dn_mode)
      DN_RANDOM: dn_ready <= !dn_hold && dn_random;
      DN_LINK: dn_ready <= !dn_hold && (dn_in_pass || link_count < 2);
      default: dn_ready <= !dn_hold;
    endcase
  end

  // DMA driver

  function automatic bit dma_may_open(input int o);
    if (!dma_auto && o >= dma_limit)
      return 0;
    return !config_busy;
  endfunction

  initial begin : dma_driver
    bit sent;
    bit holding;
    sent = 0;
    holding = 0;
    forever begin
      @(negedge clk);
      if (sent) begin
        dma_beat++;
        if (dma_beat >= rec_size[dma_next]) begin
          dma_next++;
          dma_beat = 0;
        end
        sent = 0;
        holding = 0;
      end
      if (holding && rec_dropped[dma_bus_rec] && rst_n)
        holding = 0;
      if (!holding) begin
        while (dma_next < planned && rec_dropped[dma_next] && rst_n) begin
          dma_next++;
          dma_beat = 0;
        end
        if (dma_next < planned && !rec_dropped[dma_next] &&
            (dma_beat > 0 || dma_may_open(dma_next)) &&
            !(dma_gap_pct > 0 && $urandom_range(99) < dma_gap_pct)) begin
          dma_valid = 1;
          dma_data = rec_local[dma_next][dma_beat];
          dma_bus_rec = dma_next;
          dma_bus_beat = dma_beat;
          holding = 1;
        end else begin
          dma_valid = 0;
        end
      end
      if (holding && dma_ready === 1'b1)
        sent = 1;
    end
  end

  // Upstream driver

  function automatic bit up_may_send(input int o);
    if (!rec_opened[o] && !rec_up_early[o])
      return 0;
    if (rec_up_hold[o] >= 0 && !(rec_final[rec_up_hold[o]] && !rec_retry_wait[rec_up_hold[o]]))
      return 0;
    return 1;
  endfunction

  initial begin : up_driver
    bit     sent;
    bit     holding;
    longint last_done;
    sent = 0;
    holding = 0;
    last_done = 0;
    forever begin
      @(negedge clk);
      if (sent) begin
        up_beat++;
        if (up_beat >= rec_size[up_next]) begin
          last_done = cycle;
          up_next++;
          up_beat = 0;
        end
        sent = 0;
        holding = 0;
      end
      if (holding && rec_dropped[up_bus_rec] && rst_n)
        holding = 0;
      if (!holding) begin
        while (up_next < planned && ((rec_dropped[up_next] && rst_n) ||
                                     (!rec_dropped[up_next] && rec_step[up_next] == 0))) begin
          up_next++;
          up_beat = 0;
        end
        if (up_next < planned && !rec_dropped[up_next] && up_may_send(up_next) &&
            !(up_beat == 0 && cycle < last_done + rec_up_delay[up_next]) &&
            !(up_gap_pct > 0 && $urandom_range(99) < up_gap_pct)) begin
          up_valid = 1;
          up_data = rec_up[up_next][up_beat];
          up_chunk = rec_up_chunk[up_next][up_beat];
          up_last = rec_up_last[up_next][up_beat];
          up_bus_rec = up_next;
          up_bus_beat = up_beat;
          holding = 1;
        end else begin
          up_valid = 0;
        end
      end
      if (holding && up_ready === 1'b1)
        sent = 1;
    end
  end

  // Slot and opening rules

  function automatic bit slot_released(input int r, input longint t);
    if (!rec_opened[r] || rec_dropped[r])
      return 1;
    if (!rec_final[r] || rec_retry_wait[r] || rec_dn_done[r] < rec_verdicts[r])
      return 0;
    return (t + 1 >= rec_t_final[r]) && (t + 1 >= rec_t_pass_end[r] + PARITY_WINDOW);
  endfunction

  function automatic void on_open(input int o);
    int held;
    if (enable_state == 0)
      fail($sformatf("chunk %02h opened while CTRL.ENABLE is 0", rec_id[o]));
    if (halted_state == 1 && cycle > t_halted + 1)
      fail($sformatf("chunk %02h opened while STATUS.HALTED is set", rec_id[o]));
    held = 0;
    for (int r = active_low; r < o; r++) begin
      if (rec_closed[r] || rec_dropped[r] || !rec_opened[r])
        continue;
      if (rec_retry_wait[r] && cycle > rec_t_retry[r] + 1)
        fail($sformatf("chunk %02h opened while chunk %02h waits for its replay", rec_id[o], rec_id[r]));
      if (!slot_released(r, cycle))
        held++;
    end
    if (held >= 2)
      fail($sformatf("chunk %02h opened while both slots are held", rec_id[o]));
    rec_opened[o] = 1;
    rec_t_open[o] = cycle;
    rec_sig_index[o] = begun % 128;
    begun++;
    opened = o + 1;
    tally_chunks++;
  endfunction

  // Transfer handlers

  function automatic void on_up_transfer();
    int o;
    int k;
    o = up_bus_rec;
    k = up_bus_beat;
    if (o < 0 || rec_dropped[o])
      return;
    if (!rec_opened[o] || rec_dma_count[o] <= k)
      fail($sformatf("upstream beat %0d of chunk %02h accepted before its local beat", k, rec_id[o]));
    rec_t_up[o][k] = cycle;
    rec_up_count[o]++;
    if (k == rec_size[o] - 1)
      rec_t_up_last[o] = cycle;
  endfunction

  function automatic void on_dma_transfer();
    int o;
    int k;
    o = dma_bus_rec;
    k = dma_bus_beat;
    if (o < 0 || rec_dropped[o])
      return;
    if (k == 0)
      on_open(o);
    rec_dma_count[o]++;
    if (k == rec_size[o] - 1) begin
      rec_t_dma_last[o] = cycle;
      rec_stall_mark[o] = stall_count;
    end
  endfunction

  function automatic void link_remove(input int o);
    for (int n = 0; n < link_count; n++) begin
      if (link_entries[n] == o) begin
        for (int m = n; m < link_count - 1; m++)
          link_entries[m] = link_entries[m + 1];
        link_count--;
        return;
      end
    end
  endfunction

  function automatic void on_dn_transfer();
    int o;
    int k;
    int p;
    logic [255:0] expected;

    if (!dn_in_pass) begin
      if (replay_count > 0 && rec_id[replay_queue[0]] == dn_chunk) begin
        o = replay_queue[0];
        for (int n = 0; n < replay_count - 1; n++)
          replay_queue[n] = replay_queue[n + 1];
        replay_count--;
      end else if (dn_next < opened && rec_id[dn_next] == dn_chunk) begin
        o = dn_next;
        dn_next++;
      end else begin
        fail($sformatf("downstream beat of chunk %02h, expected %s", dn_chunk,
                       (dn_next < opened) ? $sformatf("chunk %02h%s", rec_id[dn_next],
                       replay_count > 0 ? $sformatf(" or replay of %02h", rec_id[replay_queue[0]]) : "")
                       : (replay_count > 0 ? $sformatf("replay of %02h", rec_id[replay_queue[0]]) : "no beat")));
        return;
      end
      rec_passes[o]++;
      rec_pass_beats[o] = 0;
      dn_in_pass = 1;
      dn_pass_rec = o;
      if (dn_mode == DN_LINK)
        link_entries[link_count++] = o;
    end

    o = dn_pass_rec;
    k = rec_pass_beats[o];
    p = rec_passes[o];
    expected = port_beat(o, p, k);
    if (dn_data !== expected)
      fail($sformatf("chunk %02h pass %0d beat %0d: dn_data %h, expected %h", rec_id[o], p, k,
                     dn_data, expected));
    if (dn_chunk !== rec_id[o])
      fail($sformatf("chunk %02h pass %0d beat %0d: dn_chunk %02h", rec_id[o], p, k, dn_chunk));
    if (dn_last !== (k == rec_size[o] - 1))
      fail($sformatf("chunk %02h pass %0d beat %0d: dn_last %b", rec_id[o], p, k, dn_last));

    // parity outcome of a bad beat
    if (rec_outbuf_pass[o] == p && rec_outbuf_beat[o] == k) begin
      rec_bad_pass[o] = p;
      rec_t_bad[o] = cycle;
      tally_parity++;
      if (rec_verdicts[o] >= p && rec_clean_type[o])
        rec_parity_due[o] = cycle + PARITY_WINDOW;
    end

    if (p == 1 && rec_step[o] != 0) begin
      int latency;
      latency = int'(cycle - rec_t_up[o][k]);
      if (check_port_latency) begin
        if (latency > max_port_latency)
          max_port_latency = latency;
        if (latency > PORT_LATENCY_BOUND)
          fail($sformatf("chunk %02h beat %0d: port latency %0d cycles", rec_id[o], k, latency));
      end
    end

    if (p == 1 && o == rate_first && k == 0)
      rate_start = cycle;
    if (rate_start >= 0 && rate_end < 0)
      rate_beats++;
    if (p == 1 && o == rate_last && k == rec_size[o] - 1)
      rate_end = cycle;

    rec_pass_beats[o]++;
    if (k == rec_size[o] - 1) begin
      dn_in_pass = 0;
      dn_pass_rec = -1;
      rec_dn_done[o] = p;
      rec_t_pass_end[o] = cycle;
      if (rec_verdicts[o] < p)
        rec_verdict_due[o] = cycle + PASS_VERDICT_BOUND;
    end
  endfunction

  function automatic int find_record(input logic [7:0] id);
    for (int r = active_low; r < opened; r++)
      if (!rec_closed[r] && !rec_dropped[r] && rec_opened[r] && rec_id[r] == id)
        return r;
    return -1;
  endfunction

  function automatic void replay_push(input int o);
    if (replay_count >= 2)
      fail($sformatf("chunk %02h retried while two replays wait", rec_id[o]));
    if (replay_count < 4)
      replay_queue[replay_count++] = o;
  endfunction

  function automatic void on_verdict(input int o, input int code);
    verdict_t v;
    int  p;
    int  flag_code;
    int  clean_code;
    bit  must_flag;
    bit  either;
    bit  step0;
    logic [1:0] flags;

    p = ++rec_verdicts[o];
    step0 = (rec_step[o] == 0);
    if (rec_dma_count[o] < rec_size[o] || (!step0 && rec_up_count[o] < rec_size[o]))
      fail($sformatf("chunk %02h verdict before all its beats were accepted", rec_id[o]));
    v = model_pass(o, p);

    // model consistency
    if (!v.unchecked && !pass_corrupted(o, p) && v.flagged)
      fail($sformatf("chunk %02h pass %0d: reference flags a pass with correct sums (D %h, TOL %h)",
                     rec_id[o], p, v.d, v.tol));
    if (!v.unchecked && pass_corrupted(o, p) && !v.flagged)
      fail($sformatf("chunk %02h pass %0d: injected error is within the tolerance", rec_id[o], p));

    // expected code
    flag_code = (p - 1 < rec_limit[o]) ? RETRY : FAILED;
    clean_code = v.unchecked ? UNCHECKED : ((p == 1) ? CLEAN : REPLAY_CLEAN);
    must_flag = (!v.unchecked && v.flagged);
    either = 0;
    if (rec_bad_pass[o] == p) begin
      if (cycle - rec_t_bad[o] >= 2)
        must_flag = 1;
      else if (cycle - rec_t_bad[o] == 1)
        either = 1;
    end
    if (must_flag) begin
      if (code != flag_code)
        fail($sformatf("chunk %02h pass %0d: %s, expected %s", rec_id[o], p, code_name(code),
                       code_name(flag_code)));
    end else if (either) begin
      if (code != flag_code && code != clean_code)
        fail($sformatf("chunk %02h pass %0d: %s, expected %s or %s", rec_id[o], p, code_name(code),
                       code_name(flag_code), code_name(clean_code)));
    end else if (code != clean_code) begin
      fail($sformatf("chunk %02h pass %0d: %s, expected %s (D %h, TOL %h)", rec_id[o], p,
                     code_name(code), code_name(clean_code), v.d, v.tol));
    end

    flags = step0 ? 2'b00 : {rec_framing[o], rec_order[o]};
    if (evt_error !== flags)
      fail($sformatf("chunk %02h pass %0d: evt_error %b, expected %b", rec_id[o], p, evt_error, flags));

    // latency of the first pass
    if (p == 1) begin
      int latency;
      latency = int'(cycle - (step0 ? rec_t_dma_last[o] : rec_t_up_last[o]));
      if (!step0 || rec_stall_mark[o] == stall_count) begin
        if (latency > max_verdict_latency)
          max_verdict_latency = latency;
        if (step0 && latency > max_origin_latency)
          max_origin_latency = latency;
        if (!step0 && latency > max_upstream_latency)
          max_upstream_latency = latency;
        if (latency > VERDICT_LATENCY_BOUND)
          fail($sformatf("chunk %02h: verdict latency %0d cycles", rec_id[o], latency));
      end
    end
    rec_verdict_due[o] = 0;
    rec_t_verdict[o] = cycle;

    // signature entry
    sig_expect[rec_sig_index[o]][0] = ext_signature(v.c_up);
    sig_expect[rec_sig_index[o]][1] = ext_signature(v.c_loc);
    sig_expect[rec_sig_index[o]][2] = ext_signature(v.c_out);
    sig_expect[rec_sig_index[o]][3] = {rec_id[o], 4'(code), 2'(p - 1), flags, tol_signature(v.tol)};
    sig_known[rec_sig_index[o]] = 1;

    // chunk state
    rec_clean_type[o] = (code == CLEAN || code == REPLAY_CLEAN || code == UNCHECKED);
    if (code == RETRY) begin
      rec_retry_wait[o] = 1;
      rec_t_retry[o] = cycle;
      rec_final[o] = 0;
      replay_push(o);
      link_remove(o);
      tally_retry++;
    end else if (code == FAILED) begin
      rec_retry_wait[o] = 0;
      rec_final[o] = 1;
      rec_failed[o] = 1;
      rec_t_final[o] = cycle;
      halted_state = 1;
      t_halted = cycle;
      link_remove(o);
      tally_failed++;
    end else begin
      rec_retry_wait[o] = 0;
      rec_final[o] = 1;
      rec_t_final[o] = cycle;
      if (code == UNCHECKED)
        tally_unchecked++;
      else
        tally_clean++;
      if (rec_bad_pass[o] == p)
        rec_parity_due[o] = rec_t_bad[o] + PARITY_WINDOW;
    end
    if (p == 1 && flags[1])
      tally_framing++;
    if (p == 1 && flags[0])
      tally_order++;
  endfunction

  function automatic void on_parity_event(input int o, input int code);
    int p;
    int expected;
    p = rec_verdicts[o];
    if (p == 0 || !rec_clean_type[o]) begin
      fail($sformatf("chunk %02h: %s without a clean verdict before it", rec_id[o], code_name(code)));
      return;
    end
    if (rec_bad_pass[o] != p) begin
      fail($sformatf("chunk %02h: %s with no bad beat sent in pass %0d", rec_id[o], code_name(code), p));
      return;
    end
    if (cycle - rec_t_bad[o] > PARITY_WINDOW)
      fail($sformatf("chunk %02h: parity event %0d cycles after the bad beat", rec_id[o],
                     cycle - rec_t_bad[o]));
    expected = (p - 1 < rec_limit[o]) ? PARITY_RETRY : PARITY_FAILED;
    if (code != expected)
      fail($sformatf("chunk %02h pass %0d: %s, expected %s", rec_id[o], p, code_name(code),
                     code_name(expected)));
    if (evt_error !== 2'b00)
      fail($sformatf("chunk %02h: evt_error %b on a parity event", rec_id[o], evt_error));
    rec_parity_due[o] = 0;
    rec_clean_type[o] = 0;
    if (code == PARITY_RETRY) begin
      rec_final[o] = 0;
      rec_retry_wait[o] = 1;
      rec_t_retry[o] = cycle;
      replay_push(o);
      link_remove(o);
      tally_retry++;
    end else begin
      rec_final[o] = 1;
      rec_failed[o] = 1;
      rec_t_final[o] = cycle;
      halted_state = 1;
      t_halted = cycle;
      link_remove(o);
      tally_failed++;
    end
  endfunction

  function automatic void on_event();
    int o;
    int code;
    code = int'(evt_code);
    o = find_record(evt_chunk);
    if (o < 0) begin
      fail($sformatf("event %s for chunk %02h, which has no open pass", code_name(code), evt_chunk));
      return;
    end
    if (rec_events[o] < EVENTS)
      rec_codes[o][rec_events[o]] = code;
    rec_events[o]++;
    if (code <= UNCHECKED)
      on_verdict(o, code);
    else if (code <= PARITY_FAILED)
      on_parity_event(o, code);
    else
      fail($sformatf("event code %0d for chunk %02h", code, evt_chunk));
  endfunction

  function automatic void close_record(input int o);
    rec_closed[o] = 1;
    if (rec_passes[o] != rec_verdicts[o])
      fail($sformatf("chunk %02h: %0d passes and %0d verdicts", rec_id[o], rec_passes[o],
                     rec_verdicts[o]));
    if (rec_exp_count[o] >= 0) begin
      bit same;
      same = (rec_exp_count[o] == rec_events[o]);
      for (int n = 0; n < rec_exp_count[o] && n < EVENTS; n++)
        if (rec_codes[o][n] != rec_exp_codes[o][n])
          same = 0;
      if (!same) begin
        string seen;
        string wanted;
        seen = "";
        wanted = "";
        for (int n = 0; n < rec_events[o] && n < EVENTS; n++)
          seen = {seen, " ", code_name(rec_codes[o][n])};
        for (int n = 0; n < rec_exp_count[o]; n++)
          wanted = {wanted, " ", code_name(rec_exp_codes[o][n])};
        fail($sformatf("chunk %02h events:%s, expected:%s", rec_id[o], seen, wanted));
      end
    end
  endfunction

  // Check the deadlines and close chunks that are done
  function automatic void track_records();
    for (int r = active_low; r < opened; r++) begin
      if (rec_closed[r] || rec_dropped[r])
        continue;
      if (rec_parity_due[r] != 0 && cycle > rec_parity_due[r]) begin
        fail($sformatf("chunk %02h: no parity event within %0d cycles of the bad beat", rec_id[r],
                       PARITY_WINDOW));
        rec_parity_due[r] = 0;
      end
      if (rec_verdict_due[r] != 0 && cycle > rec_verdict_due[r]) begin
        fail($sformatf("chunk %02h: no verdict within %0d cycles of the pass's last beat",
                       rec_id[r], PASS_VERDICT_BOUND));
        rec_verdict_due[r] = 0;
      end
      if (rec_final[r] && !rec_retry_wait[r] && rec_dn_done[r] == rec_verdicts[r] &&
          rec_passes[r] == rec_verdicts[r] && rec_parity_due[r] == 0 &&
          cycle >= rec_t_pass_end[r] + PARITY_WINDOW + 4 && cycle >= rec_t_final[r] + 4)
        close_record(r);
    end
    while (active_low < planned && (rec_closed[active_low] || rec_dropped[active_low]))
      active_low++;

    // link delivery in ring order
    while (link_next < opened && (rec_failed[link_next] || rec_dropped[link_next]))
      link_next++;
    for (int n = 0; n < link_count; n++) begin
      int r;
      r = link_entries[n];
      if (r == link_next && rec_final[r] && !rec_retry_wait[r] && !rec_failed[r] &&
          rec_dn_done[r] == rec_passes[r] && cycle >= rec_t_pass_end[r] + PARITY_WINDOW) begin
        link_remove(r);
        link_next++;
        break;
      end
    end
  endfunction

  // Drop every chunk in flight, as a core reset does
  function automatic void drop_all();
    for (int r = active_low; r < planned; r++)
      if (!rec_closed[r])
        rec_dropped[r] = 1;
    active_low = planned;
    opened = planned;
    dn_next = planned;
    dn_in_pass = 0;
    dn_pass_rec = -1;
    replay_count = 0;
    link_count = 0;
    link_next = planned;
    halted_state = 0;
    enable_state = 0;
    cfg_chunk_size = 128;
    cfg_ring_size = 2;
    cfg_ring_pos = 0;
    cfg_start_round = 0;
    cfg_retry_limit = 1;
    seq_fresh = 1;
    seq_restart_round = 0;
    begun = 0;
    tally_chunks = 0;
    tally_clean = 0;
    tally_retry = 0;
    tally_failed = 0;
    tally_unchecked = 0;
    tally_framing = 0;
    tally_order = 0;
    tally_parity = 0;
  endfunction

  // Monitor
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_low_edges > 0)
        rst_low_length = rst_low_edges;
      rst_low_edges = 0;
      rst_high_edges++;
    end
    rst_window = (rst_low_edges >= 4) || (rst_n && rst_high_edges <= 3 && rst_low_length >= 4);

    if (judge) begin
      if ($isunknown({up_ready, dma_ready, dn_valid, evt_valid}))
        fail($sformatf("unknown stream control: up_ready %b dma_ready %b dn_valid %b evt_valid %b",
                       up_ready, dma_ready, dn_valid, evt_valid));
      if (scan_out !== 16'h0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (rst_window && (up_ready !== 1'b0 || dma_ready !== 1'b0 || dn_valid !== 1'b0 ||
                         evt_valid !== 1'b0))
        fail($sformatf("core in reset (%0d clk edges with rst_n low, %0d high): up_ready %b dma_ready %b dn_valid %b evt_valid %b",
                       rst_low_edges, rst_high_edges, up_ready, dma_ready, dn_valid, evt_valid));
      if (!dn_ready)
        stall_count++;

      if (trace) begin
        if (up_valid && up_ready === 1'b1)
          note($sformatf("up chunk %0d beat %0d id %02h last %b", up_bus_rec, up_bus_beat, up_chunk, up_last));
        if (dma_valid && dma_ready === 1'b1)
          note($sformatf("dma chunk %0d beat %0d", dma_bus_rec, dma_bus_beat));
        if (dn_valid === 1'b1 && dn_ready)
          note($sformatf("dn id %02h last %b", dn_chunk, dn_last));
        if (evt_valid === 1'b1)
          note($sformatf("event %s id %02h error %b", code_name(int'(evt_code)), evt_chunk, evt_error));
      end
      if (up_valid && up_ready === 1'b1)
        on_up_transfer();
      if (dn_valid === 1'b1 && dn_ready)
        on_dn_transfer();
      if (evt_valid === 1'b1)
        on_event();
      if (dma_valid && dma_ready === 1'b1)
        on_dma_transfer();
      track_records();
      if (rst_low_edges == 3)
        drop_all();
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // APB reset window
  int apb_low_edges = 0;
  int apb_high_edges = 100;
  int apb_low_length = 0;
  longint pclk_edges = 0;
  longint apb_release_edge = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      if (apb_low_edges > 0)
        apb_low_length = apb_low_edges;
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (apb_high_edges == 4 && apb_low_length >= 4)
      apb_release_edge = pclk_edges;
    if (judge && (apb_low_edges >= 4 || (presetn && apb_high_edges <= 3 && apb_low_length >= 4)) &&
        apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while the APB side is in reset (%0d pclk edges with presetn low, %0d high)",
                     apb_pready, apb_low_edges, apb_high_edges));
  end

  // APB master

  bit          apb_lock = 0;
  bit          apb_abort = 0;
  bit          apb_pending = 0;
  bit          apb_request_write = 0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [3:0]  apb_request_strb = '0;
  logic [31:0] apb_response_rdata = '0;
  logic        apb_response_error = 0;
  bit          apb_response_done = 0;
  longint      apb_response_start = 0;
  longint      apb_response_end = 0;

  // Serve one access at a time, with setup and access phases and any number of wait states
  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_pending);
      apb_response_done = 0;
      apb_response_rdata = '0;
      apb_response_error = 0;
      @(negedge pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_write ? apb_request_wdata : 32'($urandom);
      apb_pstrb = apb_request_write ? apb_request_strb : 4'h0;
      apb_pprot = 3'($urandom);
      apb_response_start = pclk_edges + 1;
      @(negedge pclk);
      apb_penable = 1;
      waits = 0;
      forever begin
        if (!presetn || apb_abort)
          break;
        if (apb_pready === 1'b1) begin
          apb_response_done = 1;
          apb_response_end = pclk_edges + 1;
          apb_response_rdata = apb_prdata;
          apb_response_error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > 100) begin
          fail($sformatf("APB %s of %03h: no pready after %0d wait states",
                         apb_request_write ? "write" : "read", apb_request_addr, waits));
          break;
        end
        @(negedge pclk);
      end
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      if (apb_response_done && waits > max_apb_waits)
        max_apb_waits = waits;
      if (apb_response_done && check_apb_waits && waits > APB_WAIT_BOUND)
        fail($sformatf("APB access to %03h took %0d wait states", apb_request_addr, waits));
      if (apb_response_done && $isunknown({apb_response_error,
                                           apb_request_write ? 32'h0 : apb_response_rdata}))
        fail($sformatf("APB access to %03h: unknown response %b %h", apb_request_addr,
                       apb_response_error, apb_response_rdata));
      apb_pending = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata,
                              output logic error, output bit done);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_pending = 1;
    wait (!apb_pending);
    rdata = apb_response_rdata;
    error = apb_response_error;
    done = apb_response_done;
    apb_lock = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb_transfer(1, addr, data, 4'hF, rdata, error, done);
    if (!done || error)
      fail($sformatf("APB write %08h to %03h: %s", data, addr, done ? "PSLVERR" : "abandoned"));
  endtask

  task automatic apb_write_refused(input logic [11:0] addr, input logic [31:0] data,
                                   input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb_transfer(1, addr, data, strb, rdata, error, done);
    if (!done || !error)
      fail($sformatf("APB write %08h to %03h with strobes %h: %s, expected PSLVERR", data, addr,
                     strb, done ? "OKAY" : "abandoned"));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit   done;
    apb_transfer(0, addr, 32'h0, 4'h0, data, error, done);
    if (!done || error)
      fail($sformatf("APB read of %03h: %s", addr, done ? "PSLVERR" : "abandoned"));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input string what = "");
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("read %03h%s: %08h, expected %08h", addr, what, data, expected));
  endtask

  task automatic apb_read_refused(input logic [11:0] addr);
    logic [31:0] data;
    logic        error;
    bit          done;
    apb_transfer(0, addr, 32'h0, 4'h0, data, error, done);
    if (!done || !error || data !== 32'h0)
      fail($sformatf("APB read of %03h: done %0d pslverr %b prdata %08h, expected PSLVERR and 0",
                     addr, done, error, data));
  endtask

  // Time an access held over the end of an APB reset against one that finds the slave idle
  task automatic check_held_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input string what);
    longint      held;
    longint      idle;
    logic [31:0] rdata;
    logic        error;
    bit          done;
    held = apb_response_end - ((apb_response_start > apb_release_edge) ? apb_response_start
                                                                        : apb_release_edge);
    repeat (4) @(posedge pclk);
    apb_transfer(write, addr, wdata, 4'hF, rdata, error, done);
    idle = apb_response_end - apb_response_start;
    if (!done || error)
      fail($sformatf("APB %s of %03h to an idle slave: %s", write ? "write" : "read", addr,
                     done ? "PSLVERR" : "abandoned"));
    note($sformatf("%s: %0d pclk cycles after the APB reset fell, %0d for an access to an idle slave",
                   what, held, idle));
    if (held > idle + 1)
      fail($sformatf("%s took %0d pclk cycles after the APB reset fell, an access to an idle slave takes %0d",
                     what, held, idle));
  endtask

  // Configuration

  task automatic write_config(input logic [11:0] addr, input int value);
    config_busy = 1;
    apb_write(addr, 32'(value));
    case (addr)
      ADDR_CHUNK_SIZE: cfg_chunk_size = value;
      ADDR_RING_SIZE: cfg_ring_size = value;
      ADDR_RING_POS: cfg_ring_pos = value;
      ADDR_START_ROUND: cfg_start_round = value;
      ADDR_RETRY_LIMIT: cfg_retry_limit = value;
      default: ;
    endcase
    config_busy = 0;
  endtask

  task automatic configure(input int chunk_size, input int ring_size, input int ring_pos,
                           input int retry_limit);
    if (cfg_ring_size <= ring_pos)
      write_config(ADDR_RING_SIZE, 8);
    write_config(ADDR_RING_POS, ring_pos);
    write_config(ADDR_RING_SIZE, ring_size);
    write_config(ADDR_CHUNK_SIZE, chunk_size);
    write_config(ADDR_RETRY_LIMIT, retry_limit);
  endtask

  // Restart the ring at START_ROUND and enable it, from idle
  task automatic restart_ring(input int start_round);
    write_config(ADDR_START_ROUND, start_round);
    seq_fresh = 1;
    seq_restart_round = start_round;
    halted_state = 2;
    enable_state = 2;
    apb_write(ADDR_CTRL, 32'h3);
    halted_state = 0;
    enable_state = 1;
  endtask

  task automatic set_enable(input bit enable);
    enable_state = 2;
    apb_write(ADDR_CTRL, {31'h0, enable});
    enable_state = enable;
  endtask

  task automatic arm_injection(input logic [11:0] addr, input int beat, input int bit_index);
    apb_write(addr, {9'h0, 7'(beat), 8'(bit_index), 7'h0, 1'b1});
  endtask

  // Waiting

  function automatic bit all_done();
    if (dma_next < planned || up_next < planned || dn_in_pass || replay_count > 0)
      return 0;
    for (int r = active_low; r < planned; r++)
      if (!rec_closed[r] && !rec_dropped[r])
        return 0;
    return 1;
  endfunction

  task automatic wait_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("%s: not done after %0d cycles (DMA at chunk %0d beat %0d, upstream at %0d beat %0d, %0d of %0d planned chunks closed)",
                     what, limit, dma_next, dma_beat, up_next, up_beat, active_low, planned));
      finish_run();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_opened(input int o, input int limit);
    int waited;
    waited = 0;
    while (!rec_opened[o] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!rec_opened[o])
      fail($sformatf("chunk %02h not opened after %0d cycles", rec_id[o], limit));
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    apb_expect(ADDR_STATUS, expected, {" (STATUS ", what, ")"});
  endtask

  task automatic check_counters(input string what);
    apb_expect(ADDR_CNT_CHUNKS, tally_chunks, {" (CNT_CHUNKS ", what, ")"});
    apb_expect(ADDR_CNT_CLEAN, tally_clean, {" (CNT_CLEAN ", what, ")"});
    apb_expect(ADDR_CNT_RETRY, tally_retry, {" (CNT_RETRY ", what, ")"});
    apb_expect(ADDR_CNT_FAILED, tally_failed, {" (CNT_FAILED ", what, ")"});
    apb_expect(ADDR_CNT_UNCHECKED, tally_unchecked, {" (CNT_UNCHECKED ", what, ")"});
    apb_expect(ADDR_CNT_FRAMING, tally_framing, {" (CNT_FRAMING ", what, ")"});
    apb_expect(ADDR_CNT_ORDER, tally_order, {" (CNT_ORDER ", what, ")"});
    apb_expect(ADDR_CNT_PARITY, tally_parity, {" (CNT_PARITY ", what, ")"});
  endtask

  function automatic void dump_entry(input int entry);
    for (int r = 0; r < planned; r++)
      if (rec_opened[r] && rec_sig_index[r] == entry)
        for (int k = 0; k < rec_size[r]; k++)
          $display("DUMP ordinal %0d step %0d beat %0d up %h local %h", r, rec_step[r], k, rec_up[r][k],
                   rec_local[r][k]);
  endfunction

  task automatic check_signature(input int entry, input int words);
    logic [31:0] data;
    if (!sig_known[entry]) begin
      fail($sformatf("signature entry %0d was never written", entry));
      return;
    end
    for (int w = 4 - words; w < 4; w++) begin
      apb_read(ADDR_SIG + 12'(16 * entry + 4 * w), data);
      if (data !== sig_expect[entry][w]) begin
        fail($sformatf("signature entry %0d word %0d: %08h, expected %08h", entry, w, data,
                       sig_expect[entry][w]));
        if (trace)
          dump_entry(entry);
      end
    end
  endtask

  task automatic check_reset_values(input string what);
    apb_expect(ADDR_CTRL, 32'h0, {" (CTRL ", what, ")"});
    apb_expect(ADDR_CHUNK_SIZE, 32'd128, {" (CHUNK_SIZE ", what, ")"});
    apb_expect(ADDR_RING_SIZE, 32'd2, {" (RING_SIZE ", what, ")"});
    apb_expect(ADDR_RING_POS, 32'd0, {" (RING_POS ", what, ")"});
    apb_expect(ADDR_START_ROUND, 32'd0, {" (START_ROUND ", what, ")"});
    apb_expect(ADDR_RETRY_LIMIT, 32'd1, {" (RETRY_LIMIT ", what, ")"});
    apb_expect(ADDR_STATUS, 32'h2, {" (STATUS ", what, ")"});
    for (logic [11:0] a = ADDR_CNT_CHUNKS; a <= ADDR_CNT_PARITY; a += 4)
      apb_expect(a, 32'h0, {" (counter ", what, ")"});
    apb_expect(ADDR_INJ_LANE, 32'h0, {" (INJ_LANE ", what, ")"});
    apb_expect(ADDR_INJ_STAGING, 32'h0, {" (INJ_STAGING ", what, ")"});
    apb_expect(ADDR_INJ_OUTBUF, 32'h0, {" (INJ_OUTBUF ", what, ")"});
  endtask

  // Resets

  task automatic start_judging();
    wait_cycles(12);
    judge = 1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    apb_abort = 1;
    #0.3;
    presetn = 0;
    #(length_ns);
    presetn = 1;
    apb_abort = 0;
  endtask

  // Tests

  // Power-on reset of both domains, rst_n for a whole number of clk cycles
  task automatic power_on(input int core_cycles, input real apb_ns);
    rst_n = 0;
    presetn = 0;
    fork
      begin
        #(period_ns * (core_cycles + 0.25));
        rst_n = 1;
      end
      begin
        #(apb_ns);
        presetn = 1;
      end
    join
    start_judging();
  endtask

  task automatic wait_all_opened(input int limit);
    int waited;
    waited = 0;
    while (opened < planned && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (opened < planned)
      fail($sformatf("%0d planned chunks not opened after %0d cycles", planned - opened, limit));
  endtask

  task automatic wait_dma_beats(input int o, input int beats, input int limit);
    int waited;
    waited = 0;
    while (rec_dma_count[o] < beats && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rec_dma_count[o] < beats)
      fail($sformatf("chunk %02h: %0d local beats after %0d cycles", rec_id[o], rec_dma_count[o], limit));
  endtask

  task automatic wait_verdicts(input int o, input int count, input int limit);
    int waited;
    waited = 0;
    while (rec_verdicts[o] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rec_verdicts[o] < count)
      fail($sformatf("chunk %02h: %0d verdicts after %0d cycles", rec_id[o], rec_verdicts[o], limit));
  endtask

  function automatic void add_lane_injection(input int o, input int p, input int k, input int bit_index);
    rec_lane_pass[o][rec_lane_count[o]] = p;
    rec_lane_beat[o][rec_lane_count[o]] = k;
    rec_lane_bit[o][rec_lane_count[o]] = bit_index;
    rec_lane_count[o]++;
  endfunction

  task automatic align_next_step(input bit origin);
    while ((next_step() == 0) != origin)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(2000, "filler chunks");
  endtask

  // Beats whose input tolerances add exactly while the smaller one has bit 7 set, and whose chunk
  // tolerance then lands exactly on a step of the signature fraction
  function automatic void fill_tolerance_chunk(input int o);
    logic [15:0] up_elements [16];
    logic [15:0] local_elements [16];
    up_elements = '{16'h3796, 16'h3C17, 16'h3C76, 16'hBBF5, 16'h3C4B, 16'h3C20, 16'hBC6D, 16'h3C7F,
                    16'hBC7C, 16'hBB27, 16'h37C7, 16'h3B63, 16'h3BDF, 16'h37EB, 16'hBC12, 16'hBC37};
    local_elements = '{16'hB8D7, 16'hB7B2, 16'hB852, 16'hBC71, 16'hBC73, 16'h3B70, 16'hBB60, 16'h37FE,
                       16'hBB55, 16'h3C24, 16'hBB0D, 16'hB7CF, 16'hB839, 16'h3C18, 16'h3C3A, 16'h3B67};
    if (rec_size[o] != 16 || rec_step[o] == 0)
      fail("tolerance chunk needs 16 beats and an upstream");
    for (int k = 0; k < rec_size[o]; k++) begin
      rec_up[o][k] = {240'h0, up_elements[k]};
      rec_local[o][k] = {240'h0, local_elements[k]};
    end
  endfunction

  // Beats 0 and 14 of the even partial cancel to 2^-11 of it, and beat 15 alone is larger and of
  // the other sign
  function automatic void fill_cancellation_chunk(input int o);
    if (rec_size[o] != 16)
      fail("cancellation chunk needs 16 beats");
    for (int k = 0; k < rec_size[o]; k++) begin
      rec_up[o][k] = STEP0_UP;
      rec_local[o][k] = '0;
    end
    rec_local[o][0][15:0] = 16'h3F80;
    rec_local[o][14][31:0] = {16'h3980, 16'hBF80};
    rec_local[o][15][15:0] = 16'hBA80;
  endfunction

  function automatic int rate_figure();
    if (rate_start < 0 || rate_end < 0 || rate_end < rate_start) begin
      fail("downstream rate window was not seen");
      return 0;
    end
    return int'((64'd1000 * rate_beats) / (rate_end - rate_start + 1));
  endfunction

  // Workload at full rate on every stream
  task automatic test_workload();
    int first;
    int rate;
    watchdog_cycles = 6000;
    power_on(16, 50.0);
    configure(128, 8, 3, 1);
    check_port_latency = 1;
    first = planned;
    rate_first = first + 1;
    rate_last = first + 9;
    for (int n = 0; n < 10; n++)
      void'(plan_chunk(KIND_GRADIENT));
    note("10 chunks of 128 beats planned, ring of 8 at position 3");
    set_enable(1);
    wait_done(4000, "workload");
    check_counters("after the workload");
    rate = rate_figure();
    $display("FIGURE beats_per_kilocycle %0d", rate);
    $display("FIGURE port_latency_cycles %0d", max_port_latency);
    $display("FIGURE verdict_latency_cycles %0d", max_verdict_latency);
    note($sformatf("largest verdict latency: %0d cycles from the last upstream beat, %0d from the last local beat of a step-0 chunk",
                   max_upstream_latency, max_origin_latency));
    if (rate < 1000)
      fail($sformatf("%0d downstream beats per 1000 cycles, goal 1000", rate));
    if (max_port_latency == 0 || max_verdict_latency == 0)
      fail("latency figures were not measured");
  endtask

  // Random back pressure and gaps
  task automatic test_backpressure();
    int sizes [4];
    int counts [4];
    sizes = '{1, 17, 32, 128};
    counts = '{4, 3, 3, 2};
    watchdog_cycles = 8000;
    power_on(16, 50.0);
    configure(1, 4, 2, 1);
    dn_mode = DN_RANDOM;
    dn_ready_pct = 45 + $urandom_range(30);
    dma_gap_pct = 10 + $urandom_range(20);
    up_gap_pct = 10 + $urandom_range(20);
    note($sformatf("dn_ready high %0d%%, gaps on DMA %0d%% and upstream %0d%%", dn_ready_pct,
                   dma_gap_pct, up_gap_pct));
    set_enable(1);
    for (int g = 0; g < 4; g++) begin
      wait_all_opened(3000);
      write_config(ADDR_CHUNK_SIZE, sizes[g]);
      for (int n = 0; n < counts[g]; n++)
        void'(plan_chunk(KIND_GRADIENT));
      note($sformatf("%0d chunks of %0d beats planned", counts[g], sizes[g]));
    end
    wait_done(6000, "backpressure");
    check_counters("after back pressure");
    note($sformatf("largest verdict latency: %0d cycles from the last upstream beat, %0d from the last local beat of a step-0 chunk with dn_ready high",
                   max_upstream_latency, max_origin_latency));
  endtask

  // Ring order and chunk settings
  task automatic test_ring();
    int first;
    int rate;
    int pairs;
    int hits;
    int delay;
    int o;
    int c;
    int entries [7];
    watchdog_cycles = 16000;
    power_on(16, 50.0);
    configure(32, 3, 1, 1);
    restart_ring(30);

    // 32-beat chunks at one beat per cycle
    check_port_latency = 1;
    first = planned;
    rate_first = first + 1;
    rate_last = first + 6;
    for (int n = 0; n < 7; n++)
      void'(plan_chunk(KIND_GRADIENT));
    note("7 chunks of 32 beats at full rate, ring of 3 at position 1 from round 30");
    wait_done(2000, "32-beat chunks");
    rate = rate_figure();
    note($sformatf("%0d downstream beats per 1000 cycles at 32-beat chunks", rate));
    if (rate < 1000)
      fail($sformatf("32-beat chunks: %0d beats per 1000 cycles, expected 1000", rate));
    check_port_latency = 0;

    // order and framing errors, an order error timed against the previous verdict
    write_config(ADDR_CHUNK_SIZE, 8);
    first = planned;
    delay = 10;
    for (int n = 0; n < 36; n++) begin
      o = plan_chunk(KIND_GRADIENT);
      if (rec_step[o] == 0)
        continue;
      if (rec_step[o - 1] != 0 && o - 1 >= first && delay <= 20) begin
        mark_order_error(o, 0, rec_id[o] ^ 8'h04);
        rec_up_delay[o] = delay;
        delay++;
      end else if (n % 7 == 1) begin
        mark_framing_error(o, 2);
      end else if (n % 7 == 4) begin
        mark_framing_error(o, 7);
      end else if (n % 7 == 5) begin
        mark_order_error(o, 5, 8'hFF);
        mark_framing_error(o, 5);
      end
    end
    note($sformatf("%0d chunks of 8 beats with order and framing errors", planned - first));
    wait_done(4000, "order and framing errors");
    pairs = 0;
    hits = 0;
    for (int r = first + 1; r < planned; r++) begin
      if (rec_up_delay[r] == 0 || rec_dropped[r])
        continue;
      pairs++;
      if (rec_t_up[r][0] == rec_t_verdict[r - 1])
        hits++;
    end
    note($sformatf("order error on a first beat in the cycle of the previous verdict: %0d of %0d pairs",
                   hits, pairs));
    if (hits == 0)
      fail("no order error met the previous chunk's verdict");

    // register writes in mid-chunk take effect from the next chunk
    write_config(ADDR_CHUNK_SIZE, 128);
    dma_gap_pct = 60;
    c = plan_chunk(KIND_GRADIENT);
    wait_dma_beats(c, 12, 400);
    write_config(ADDR_CHUNK_SIZE, 16);
    if (rec_dma_count[c] >= 128)
      fail("CHUNK_SIZE write did not land in mid-chunk");
    write_config(ADDR_RING_SIZE, 5);
    write_config(ADDR_RING_POS, 3);
    if (rec_dma_count[c] >= 128 || (rec_step[c] != 0 && rec_up_count[c] >= 128))
      fail("ring writes did not land in mid-chunk");
    note($sformatf("CHUNK_SIZE, RING_SIZE and RING_POS written while chunk %02h was at local beat %0d",
                   rec_id[c], rec_dma_count[c]));
    dma_gap_pct = 0;
    for (int n = 0; n < 6; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(3000, "register writes in mid-chunk");

    // signature store indexed by the count of chunks begun
    configure(2, 3, 2, 1);
    first = planned;
    for (int n = 0; n < 130; n++)
      void'(plan_chunk(KIND_GRADIENT));
    note("130 chunks of 2 beats, ring of 3 at position 2");
    for (int n = 0; n < 13; n++) begin
      wait_until_opened(first + 10 * n, 2000);
      note($sformatf("%0d of 130 chunks opened", 10 * n + 1));
    end
    wait_done(4000, "130 chunks");
    entries = '{0, 1, 2, 47, 48, 126, 127};
    for (int n = 0; n < 7; n++)
      check_signature(rec_sig_index[first + entries[n]], (n < 2) ? 4 : 1);
    if (rec_sig_index[first + 128] != rec_sig_index[first] ||
        rec_sig_index[first + 129] != rec_sig_index[first + 1])
      fail("chunks 128 and 129 of the run should reuse the entries of chunks 0 and 1");
    note("signature entries read back");

    // a one-beat chunk straight behind a long one, with one and then two long chunks ahead of it
    for (int n = 0; n < 2; n++) begin
      write_config(ADDR_CHUNK_SIZE, 128);
      for (int m = 0; m <= n; m++)
        c = plan_chunk(KIND_GRADIENT);
      wait_until_opened(c, 1000);
      write_config(ADDR_CHUNK_SIZE, 1);
      o = plan_chunk(KIND_GRADIENT);
      wait_done(2000, "one-beat chunk behind a long one");
      note($sformatf("local beat of one-beat chunk %02h accepted %0d cycles after the last local beat of chunk %02h",
                     rec_id[o], rec_t_dma_last[o] - rec_t_dma_last[c], rec_id[c]));
    end

    // local beats ahead of the upstream into the next chunk, which is the last one offered
    write_config(ADDR_CHUNK_SIZE, 8);
    align_next_step(1);
    for (int n = 0; n < 3; n++)
      o = plan_chunk(KIND_GRADIENT);
    for (int waited = 0; waited < 400 && rec_up_count[o - 1] < 6; waited++)
      @(posedge clk);
    if (rec_up_count[o - 1] < 6)
      fail($sformatf("chunk %02h: %0d upstream beats after 400 cycles", rec_id[o - 1], rec_up_count[o - 1]));

    // hold the upstream until the next chunk has local beats staged
    up_gap_pct = 100;
    wait_dma_beats(o, 3, 200);
    wait_cycles(4);
    note($sformatf("upstream held at beat %0d of chunk %02h until chunk %02h had %0d local beats",
                   rec_up_count[o - 1], rec_id[o - 1], rec_id[o], rec_dma_count[o]));
    up_gap_pct = 0;
    wait_done(1000, "local beats ahead into the last chunk");
  endtask

  // Pass order and the offer of one opening beat
  bit         watch_on = 0;
  int         offer_record = -1;
  longint     offer_cycle = -1;
  int         offer_refused = 0;
  logic [7:0] pass_log_id    [8];
  longint     pass_log_cycle [8];
  int         pass_log_count = 0;
  bit         pass_log_start = 1;

  always @(posedge clk) begin
    if (judge && watch_on) begin
      if (offer_record >= 0 && dma_valid && dma_bus_rec == offer_record && dma_bus_beat == 0) begin
        if (offer_cycle < 0)
          offer_cycle = cycle;
        if (dma_ready !== 1'b1)
          offer_refused++;
      end
      if (dn_valid === 1'b1 && dn_ready) begin
        if (pass_log_start) begin
          if (pass_log_count < 8) begin
            pass_log_id[pass_log_count] = dn_chunk;
            pass_log_cycle[pass_log_count] = cycle;
          end
          pass_log_count++;
        end
        pass_log_start = dn_last;
      end
    end
  end

  // Error injection, retries and replays
  task automatic test_inject();
    int c;
    int c1;
    int c2;
    int n;
    int k;
    int bit_index;
    int bit_stage;
    longint t_retry;
    longint t_clean;
    longint t_parity;
    longint t_release;
    int refused_clean;
    int waited;
    string order;
    watchdog_cycles = 12000;
    power_on(16, 50.0);
    configure(32, 2, 0, 1);
    set_enable(1);
    dn_mode = DN_LINK;
    link_next = planned;

    // lane error, RETRY_LIMIT 1
    note("lane error at RETRY_LIMIT 1");
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    for (int i = 0; i < 3; i++)
      void'(plan_chunk(KIND_GRADIENT));
    k = 11;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(c, 1, k, bit_index);
    report_detection(c, 1, k, bit_index);
    expect_codes(c, 2, RETRY, REPLAY_CLEAN);
    dma_auto = 1;
    wait_done(2000, "lane error");
    apb_expect(ADDR_INJ_LANE, {9'h0, 7'(k), 8'(bit_index), 8'h00}, " (INJ_LANE after it fired)");

    // lane error, RETRY_LIMIT 0, halt and restart
    note("lane error at RETRY_LIMIT 0");
    write_config(ADDR_RETRY_LIMIT, 0);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    k = 3;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(c, 1, k, bit_index);
    report_detection(c, 1, k, bit_index);
    expect_codes(c, 1, FAILED);
    dma_auto = 1;
    wait_done(1000, "failed chunk");
    check_status(32'h3, "halted and idle");
    restart_ring(3);
    void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "restart after a failed chunk");
    check_status(32'h2, "after restart");

    // staging corruption and a lane error, RETRY_LIMIT 3
    note("persistent staging error and a lane error at RETRY_LIMIT 3");
    write_config(ADDR_RETRY_LIMIT, 3);
    align_next_step(0);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    void'(plan_chunk(KIND_GRADIENT));
    k = 7;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    bit_stage = pick_sum_flip(rec_local[c][20]);
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    arm_injection(ADDR_INJ_STAGING, 20, bit_stage);
    add_lane_injection(c, 1, k, bit_index);
    rec_staging_beat[c] = 20;
    rec_staging_bit[c] = bit_stage;
    report_detection(c, 1, k, bit_index);
    report_detection(c, 2, 20, bit_stage);
    expect_codes(c, 4, RETRY, RETRY, RETRY, FAILED);
    dma_auto = 1;
    wait_done(3000, "staging error");
    check_status(32'h3, "halted after the last replay failed");
    restart_ring(0);
    void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "restart after staging error");

    // second retry at RETRY_LIMIT 2, no newer chunk before the final verdict
    note("two lane errors at RETRY_LIMIT 2");
    write_config(ADDR_RETRY_LIMIT, 2);
    write_config(ADDR_CHUNK_SIZE, 128);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    c1 = plan_chunk(KIND_GRADIENT);
    c2 = plan_chunk(KIND_GRADIENT);
    void'(plan_chunk(KIND_GRADIENT));
    k = 5;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(c, 1, k, bit_index);
    report_detection(c, 1, k, bit_index);
    expect_codes(c, 3, RETRY, RETRY, REPLAY_CLEAN);
    dma_auto = 1;
    wait_verdicts(c, 1, 1500);
    if (rec_codes[c][0] == RETRY) begin
      if (!(dn_pass_rec == c1 && rec_pass_beats[c1] > k))
        fail("second lane error armed before chunk N+1 passed its beat");
      arm_injection(ADDR_INJ_LANE, k, bit_index);
      if (rec_passes[c] != 1 || rec_pass_beats[c1] > 100)
        fail("second lane error armed too late for the first replay");
      add_lane_injection(c, 2, k, bit_index);
      report_detection(c, 2, k, bit_index);
    end
    wait_done(4000, "second retry");
    if (rec_t_open[c2] < rec_t_final[c])
      fail("chunk N+2 opened before the final verdict of chunk N");
    note($sformatf("chunk N+2 opened %0d cycles after the final verdict of chunk N",
                   rec_t_open[c2] - rec_t_final[c]));

    // output buffer parity error after a clean verdict
    note("output buffer parity error after the clean verdict");
    dn_mode = DN_ALWAYS;
    write_config(ADDR_RETRY_LIMIT, 1);
    write_config(ADDR_CHUNK_SIZE, 32);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    arm_injection(ADDR_INJ_OUTBUF, 31, 100);
    rec_outbuf_pass[c] = 1;
    rec_outbuf_beat[c] = 31;
    rec_outbuf_bit[c] = 100;
    expect_codes(c, 3, CLEAN, PARITY_RETRY, REPLAY_CLEAN);
    dma_limit = planned;
    while (rec_pass_beats[c] < 24 || rec_passes[c] == 0)
      @(posedge clk);
    dn_hold = 1;
    write_config(ADDR_CHUNK_SIZE, 1);
    c1 = plan_chunk(KIND_GRADIENT);
    c2 = plan_chunk(KIND_GRADIENT);
    dma_limit = planned;
    wait_verdicts(c, 1, 300);
    wait_cycles(3);
    if (rec_dn_done[c] != 0)
      fail("last beats of the chunk left while dn_ready was low");
    dn_hold = 0;
    wait_done(1000, "parity error after the verdict");
    if (rec_opened[c2] && rec_t_open[c2] < rec_t_bad[c] + PARITY_WINDOW)
      fail("chunk N+2 opened within the parity window of chunk N");

    // output buffer parity error before the verdict
    note("output buffer parity error before the verdict");
    write_config(ADDR_CHUNK_SIZE, 32);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    arm_injection(ADDR_INJ_OUTBUF, 0, 37);
    rec_outbuf_pass[c] = 1;
    rec_outbuf_beat[c] = 0;
    rec_outbuf_bit[c] = 37;
    expect_codes(c, 2, RETRY, REPLAY_CLEAN);
    dma_auto = 1;
    wait_done(1000, "parity error before the verdict");

    // replay ahead of an opened chunk that has taken no upstream beat
    note("replay ahead of an opened chunk without upstream beats");
    align_next_step(1);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    c1 = plan_chunk(KIND_GRADIENT);
    k = 17;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(c, 1, k, bit_index);
    report_detection(c, 1, k, bit_index);
    expect_codes(c, 2, RETRY, REPLAY_CLEAN);
    rec_up_hold[c1] = c;
    dma_auto = 1;
    wait_done(2000, "replay ahead of an opened chunk");
    if (!(rec_t_open[c1] < rec_t_retry[c]))
      fail("the next chunk was not open when the retry came");
    check_counters("after injection");

    // no chunk opens while halted, even with its first local beat offered
    note("local beat offered while halted");
    write_config(ADDR_RETRY_LIMIT, 0);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    k = 3;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(c, 1, k, bit_index);
    expect_codes(c, 1, FAILED);
    dma_auto = 1;
    wait_done(1000, "failed chunk");
    check_status(32'h3, "halted and idle");
    write_config(ADDR_START_ROUND, 7);
    seq_fresh = 1;
    seq_restart_round = 7;
    n = plan_chunk(KIND_GRADIENT);
    wait_cycles(60);
    if (rec_opened[n])
      fail("a chunk was opened while halted");
    check_status(32'h3, "halted with a local beat offered");
    halted_state = 2;
    enable_state = 2;
    apb_write(ADDR_CTRL, 32'h3);
    halted_state = 0;
    enable_state = 1;
    void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "restart after a failed chunk");
    check_status(32'h2, "after restart");

    // output buffer parity error after a clean verdict at RETRY_LIMIT 0, in two chunks in a row
    note("output buffer parity error after the clean verdict at RETRY_LIMIT 0");
    repeat (2) begin
      dma_auto = 0;
      dma_limit = planned;
      c = plan_chunk(KIND_GRADIENT);
      arm_injection(ADDR_INJ_OUTBUF, 31, 201);
      rec_outbuf_pass[c] = 1;
      rec_outbuf_beat[c] = 31;
      rec_outbuf_bit[c] = 201;
      expect_codes(c, 2, CLEAN, PARITY_FAILED);
      dma_limit = planned;
      while (rec_pass_beats[c] < 24 || rec_passes[c] == 0)
        @(posedge clk);
      dn_hold = 1;
      wait_verdicts(c, 1, 300);
      wait_cycles(3);
      if (rec_dn_done[c] != 0)
        fail("last beats of the chunk left while dn_ready was low");
      dn_hold = 0;
      wait_done(1000, "parity error after the verdict at RETRY_LIMIT 0");
      check_status(32'h3, "halted after PARITY_FAILED");
      restart_ring(5);
    end

    // a chunk of another size opened before the retry verdict of the chunk ahead of it, twice with
    // one chunk between the pairs, so that the retried chunk takes each slot once
    note("chunk of 32 beats opened before the retry of a 128-beat chunk");
    write_config(ADDR_RETRY_LIMIT, 1);
    for (int pair = 0; pair < 2; pair++) begin
      write_config(ADDR_CHUNK_SIZE, 128);
      if (pair == 1) begin
        void'(plan_chunk(KIND_GRADIENT));
        wait_done(1000, "chunk between the pairs");
      end
      dma_auto = 0;
      dma_limit = planned;
      c = plan_chunk(KIND_GRADIENT);
      k = 4;
      bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
      arm_injection(ADDR_INJ_LANE, k, bit_index);
      add_lane_injection(c, 1, k, bit_index);
      report_detection(c, 1, k, bit_index);
      expect_codes(c, 2, RETRY, REPLAY_CLEAN);
      dma_auto = 1;
      wait_until_opened(c, 500);
      write_config(ADDR_CHUNK_SIZE, 32);
      c1 = plan_chunk(KIND_GRADIENT);
      wait_done(3000, "replay after a chunk of another size opened");
      if (!(rec_t_open[c1] < rec_t_retry[c]))
        fail($sformatf("chunk %02h opened %0d cycles after the retry of chunk %02h", rec_id[c1],
                       rec_t_open[c1] - rec_t_retry[c], rec_id[c]));
    end

    // staging error in the sign bit of element 0, RETRY_LIMIT 1
    note("staging error in the sign bit of element 0");
    write_config(ADDR_CHUNK_SIZE, 32);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    k = 6;
    n = 13;
    rec_local[c][n][15:0] = 16'h4B40;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    arm_injection(ADDR_INJ_STAGING, n, 15);
    add_lane_injection(c, 1, k, bit_index);
    rec_staging_beat[c] = n;
    rec_staging_bit[c] = 15;
    report_detection(c, 1, k, bit_index);
    report_detection(c, 2, n, 15);
    expect_codes(c, 2, RETRY, FAILED);
    dma_auto = 1;
    wait_done(1000, "staging error in a sign bit");
    check_status(32'h3, "halted after the replay failed");
    restart_ring(0);
    void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "restart after the staging error");
    check_counters("at the end");

    // A parity error in the window of a clean first replay asks for a second replay, so the
    // retried chunk must hold back newer chunks until it gives back its slot, not until a verdict
    note("newer chunk held back until a retried chunk gives back its slot");
    write_config(ADDR_RETRY_LIMIT, 2);
    write_config(ADDR_CHUNK_SIZE, 128);
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    k = 9;
    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(c, 1, k, bit_index);
    report_detection(c, 1, k, bit_index);
    rec_outbuf_pass[c] = 2;
    rec_outbuf_beat[c] = 127;
    rec_outbuf_bit[c] = 150;
    expect_codes(c, 4, RETRY, REPLAY_CLEAN, PARITY_RETRY, REPLAY_CLEAN);
    pass_log_count = 0;
    pass_log_start = 1;
    offer_cycle = -1;
    offer_refused = 0;
    watch_on = 1;
    dma_auto = 1;

    // queue two short chunks behind it, the second of which is the newer chunk to hold back
    wait_until_opened(c, 500);
    write_config(ADDR_CHUNK_SIZE, 8);
    c1 = plan_chunk(KIND_GRADIENT);
    n = plan_chunk(KIND_GRADIENT);
    expect_codes(c1, 1, CLEAN);
    expect_codes(n, 1, CLEAN);
    offer_record = n;

    // arm the parity error for the last beat of the first replay once the first pass has left
    waited = 0;
    while (rec_dn_done[c] < 1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    arm_injection(ADDR_INJ_OUTBUF, 127, 150);
    if (rec_passes[c] > 2 || (rec_passes[c] == 2 && rec_pass_beats[c] > 100))
      fail("output buffer error armed too late for the first replay");
    wait_verdicts(c, 1, 300);
    t_retry = rec_t_retry[c];
    if (!(rec_opened[c1] && rec_t_open[c1] < t_retry))
      fail($sformatf("chunk %02h was not open when chunk %02h was retried", rec_id[c1], rec_id[c]));
    if (!(offer_cycle >= 0 && offer_cycle <= t_retry + 1))
      fail($sformatf("first local beat of chunk %02h was not offered from the retry of chunk %02h",
                     rec_id[n], rec_id[c]));

    // hold the last eight beats of the first replay in the output buffer over its verdict
    waited = 0;
    while (!(rec_passes[c] == 2 && rec_pass_beats[c] >= 120) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    dn_hold = 1;
    wait_verdicts(c, 2, 300);
    t_clean = rec_t_verdict[c];
    refused_clean = offer_refused;
    if (!slot_released(c1, cycle))
      fail($sformatf("chunk %02h still holds its slot at the clean verdict of the first replay",
                     rec_id[c1]));
    wait_cycles(12);
    if (rec_dn_done[c] != 1)
      fail("last beats of the first replay left while dn_ready was low");
    dn_hold = 0;

    // release the beats, the bad one last, and wait for the second replay
    waited = 0;
    while (rec_events[c] < 3 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    t_parity = rec_t_retry[c];
    note($sformatf("first local beat of chunk %02h refused in %0d cycles from the clean verdict of the first replay to its parity event",
                   rec_id[n], offer_refused - refused_clean));
    if (!rec_opened[n] && !(dma_valid && dma_bus_rec == n && dma_bus_beat == 0))
      fail($sformatf("first local beat of chunk %02h was not offered at the parity event", rec_id[n]));
    wait_done(3000, "newer chunk held back behind a retried chunk");

    // check the opening against the release of the retried chunk
    t_release = rec_t_final[c];
    if (rec_t_pass_end[c] + PARITY_WINDOW > t_release)
      t_release = rec_t_pass_end[c] + PARITY_WINDOW;
    if (rec_t_open[n] > t_retry + 1 && rec_t_open[n] + 1 < t_release)
      fail($sformatf("chunk %02h opened at cycle %0d, chunk %02h was retried at %0d, clean after its first replay at %0d, parity-retried at %0d and gives back its slot at %0d",
                     rec_id[n], rec_t_open[n], rec_id[c], t_retry, t_clean, t_parity, t_release));
    if (rec_t_verdict[n] <= rec_t_final[c])
      fail($sformatf("verdict of chunk %02h at cycle %0d, before the final verdict of chunk %02h at %0d",
                     rec_id[n], rec_t_verdict[n], rec_id[c], rec_t_final[c]));
    note($sformatf("chunk %02h offered from cycle %0d, refused in %0d cycles, opened %0d cycles after chunk %02h gave back its slot",
                   rec_id[n], offer_cycle, offer_refused, rec_t_open[n] - t_release, rec_id[c]));

    // check the downstream order of the passes
    order = "";
    for (int p = 0; p < pass_log_count && p < 8; p++)
      order = {order, $sformatf(" %02h", pass_log_id[p])};
    note($sformatf("downstream passes:%s", order));
    if (!(pass_log_count == 5 && pass_log_id[0] == rec_id[c] && pass_log_id[1] == rec_id[c1] &&
          pass_log_id[2] == rec_id[c] && pass_log_id[3] == rec_id[c] && pass_log_id[4] == rec_id[n]))
      fail($sformatf("downstream passes:%s, expected %02h %02h %02h %02h %02h", order, rec_id[c],
                     rec_id[c1], rec_id[c], rec_id[c], rec_id[n]));
    else if (pass_log_cycle[4] <= rec_t_pass_end[c])
      fail($sformatf("chunk %02h sent downstream before the second replay of chunk %02h ended", rec_id[n],
                     rec_id[c]));
    watch_on = 0;
    offer_record = -1;
    apb_expect(ADDR_INJ_OUTBUF, {9'h0, 7'd127, 8'd150, 8'h00}, " (INJ_OUTBUF after it fired)");
    check_counters("after the held newer chunk");
  endtask

  // Special values
  task automatic test_special();
    int kinds [10];
    int o;
    int infinities;
    logic [255:0] sum;
    int k;
    int bit_index;
    kinds = '{KIND_NONFINITE, KIND_NONFINITE, KIND_SUBNORMAL, KIND_EDGE, KIND_WIDE,
              KIND_OVERFLOW, KIND_EDGE, KIND_WIDE, KIND_SUBNORMAL, KIND_OVERFLOW};
    watchdog_cycles = 6000;
    power_on(16, 50.0);
    configure(16, 2, 1, 1);
    set_enable(1);
    for (int n = 0; n < 10; n++) begin
      o = plan_chunk(kinds[n]);
      infinities = 0;
      for (int b = 0; b < rec_size[o]; b++) begin
        sum = beat_add(rec_up[o][b], rec_local[o][b]);
        for (int i = 0; i < 16; i++)
          if (sum[16*i +: 15] == 15'h7F80)
            infinities++;
      end
      if (kinds[n] == KIND_OVERFLOW) begin
        expect_codes(o, 1, CLEAN);
        if (infinities == 0)
          fail("overflow chunk has no Inf sum");
      end
      note($sformatf("chunk %02h step %0d kind %0d: %0d Inf sums", rec_id[o], rec_step[o], kinds[n],
                     infinities));
    end
    wait_done(2000, "special values");

    // tolerance and checksum corner chunks
    align_next_step(0);
    o = plan_chunk(KIND_GRADIENT);
    fill_tolerance_chunk(o);
    expect_codes(o, 1, CLEAN);
    o = plan_chunk(KIND_GRADIENT);
    fill_cancellation_chunk(o);
    expect_codes(o, 1, CLEAN);
    note("a chunk with an exact input tolerance sum and a chunk with an output partial that cancels");
    wait_done(1000, "tolerance and checksum corner chunks");
    for (int r = 0; r < planned; r++)
      check_signature(rec_sig_index[r], 4);
    note($sformatf("%0d signature entries read back", planned));

    // a lane error in an unchecked chunk is never retried
    align_next_step(0);
    dma_auto = 0;
    dma_limit = planned;
    o = plan_chunk(KIND_NONFINITE);
    k = 9;
    bit_index = pick_sum_flip(beat_add(rec_up[o][k], rec_local[o][k]));
    if (bit_index < 0)
      bit_index = 16 * 3 + 12;
    arm_injection(ADDR_INJ_LANE, k, bit_index);
    add_lane_injection(o, 1, k, bit_index);
    expect_codes(o, 1, UNCHECKED);
    dma_auto = 1;
    wait_done(1000, "lane error in an unchecked chunk");
    check_counters("after special values");
  endtask

  // Registers and signature store
  task automatic test_apb();
    int first;
    int o;
    int c;
    logic [31:0] data;
    logic [31:0] old_entries [128][4];
    bit          old_known [128];
    int          poll_entry [200];
    int          poll_word [200];
    logic [31:0] poll_value [200];
    int          polls;
    bit          polling;
    int          old_hits;
    int          new_hits;
    watchdog_cycles = 20000;
    check_apb_waits = 1;
    power_on(16, 50.0);
    check_reset_values("after reset");

    // legal, illegal and reserved values
    note("register values");
    write_config(ADDR_CHUNK_SIZE, 1);
    apb_expect(ADDR_CHUNK_SIZE, 1);
    write_config(ADDR_CHUNK_SIZE, 128);
    apb_expect(ADDR_CHUNK_SIZE, 128);
    apb_write(ADDR_CHUNK_SIZE, 32'h155);
    cfg_chunk_size = 32'h55;
    apb_expect(ADDR_CHUNK_SIZE, 32'h55, " (reserved bits written)");
    apb_write_refused(ADDR_CHUNK_SIZE, 0);
    apb_write_refused(ADDR_CHUNK_SIZE, 129);
    apb_write_refused(ADDR_CHUNK_SIZE, 32'h100);
    apb_expect(ADDR_CHUNK_SIZE, 32'h55, " (after refused writes)");
    apb_write_refused(ADDR_RING_SIZE, 1);
    apb_write_refused(ADDR_RING_SIZE, 9);
    apb_write_refused(ADDR_RING_SIZE, 32'h10);
    write_config(ADDR_RING_SIZE, 8);
    write_config(ADDR_RING_POS, 7);
    apb_write_refused(ADDR_RING_SIZE, 7);
    apb_expect(ADDR_RING_SIZE, 8);
    apb_write(ADDR_RING_POS, 8);
    cfg_ring_pos = 0;
    apb_expect(ADDR_RING_POS, 0, " (reserved bit written)");
    write_config(ADDR_RING_SIZE, 2);
    apb_write_refused(ADDR_RING_POS, 2);
    write_config(ADDR_RING_POS, 1);
    apb_expect(ADDR_RING_POS, 1);
    write_config(ADDR_START_ROUND, 31);
    apb_expect(ADDR_START_ROUND, 31);
    apb_write(ADDR_START_ROUND, 32'h3F);
    cfg_start_round = 31;
    apb_expect(ADDR_START_ROUND, 32'h1F, " (reserved bit written)");
    write_config(ADDR_RETRY_LIMIT, 3);
    apb_expect(ADDR_RETRY_LIMIT, 3);
    write_config(ADDR_RETRY_LIMIT, 0);
    apb_expect(ADDR_RETRY_LIMIT, 0);
    apb_write(ADDR_RETRY_LIMIT, 32'hFFFF_FFF6);
    cfg_retry_limit = 2;
    apb_expect(ADDR_RETRY_LIMIT, 2, " (reserved bits written)");
    set_enable(1);
    apb_expect(ADDR_CTRL, 1);
    set_enable(0);
    apb_expect(ADDR_CTRL, 0);
    apb_write(ADDR_CTRL, 32'h2);
    seq_fresh = 1;
    seq_restart_round = cfg_start_round;
    apb_expect(ADDR_CTRL, 0, " (after RESTART)");
    apb_write(ADDR_INJ_STAGING, 32'h007F_FF00);
    apb_expect(ADDR_INJ_STAGING, 32'h007F_FF00);
    apb_write(ADDR_INJ_STAGING, 32'hFF80_00FE);
    apb_expect(ADDR_INJ_STAGING, 32'h0, " (reserved bits written)");
    apb_write(ADDR_INJ_OUTBUF, 32'h0012_3400);
    apb_expect(ADDR_INJ_OUTBUF, 32'h0012_3400);
    apb_write(ADDR_INJ_OUTBUF, 0);
    apb_write(ADDR_INJ_LANE, 32'h0045_6700);
    apb_expect(ADDR_INJ_LANE, 32'h0045_6700);
    apb_write(ADDR_INJ_LANE, 0);

    // strobes, read-only and unmapped addresses
    note("refused accesses");
    apb_write_refused(ADDR_CHUNK_SIZE, 32'h40, 4'h1);
    apb_write_refused(ADDR_CHUNK_SIZE, 32'h40, 4'h7);
    apb_write_refused(ADDR_CHUNK_SIZE, 32'h40, 4'h8);
    apb_expect(ADDR_CHUNK_SIZE, 32'h55, " (after partial strobes)");
    apb_write_refused(ADDR_STATUS, 0);
    apb_write_refused(ADDR_SIG, 0);
    apb_write_refused(12'hFFC, 0);
    apb_read_refused(12'h01C);
    apb_read_refused(12'h04C);
    apb_read_refused(12'h7FC);
    apb_write_refused(12'h01C, 32'h1);
    apb_write_refused(12'h7FC, 32'h1);
    // addresses with bits 1:0 set are unmapped
    apb_read_refused(12'h005);
    apb_write_refused(12'h006, 32'h40);
    apb_expect(ADDR_CHUNK_SIZE, 32'h55, " (after a write with address bits 1:0 set)");
    apb_write(ADDR_CHUNK_SIZE, 64);
    cfg_chunk_size = 64;
    apb_expect(ADDR_CHUNK_SIZE, 64, "");
    check_status(32'h2, "idle");

    // counters with traffic
    note("counters");
    configure(4, 3, 2, 1);
    set_enable(1);
    first = planned;
    for (int n = 0; n < 9; n++) begin
      o = plan_chunk((n == 6) ? KIND_NONFINITE : KIND_GRADIENT);
      if (rec_step[o] != 0) begin
        case (n % 4)
          0: mark_framing_error(o, 1);
          1: mark_order_error(o, 2, 8'h5A);
          2: begin
            mark_order_error(o, 3, 8'h11);
            mark_framing_error(o, 3);
          end
          default: ;
        endcase
      end
    end
    wait_done(1000, "counter traffic");
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    arm_injection(ADDR_INJ_LANE, 2, pick_sum_flip(beat_add(rec_up[c][2], rec_local[c][2])));
    add_lane_injection(c, 1, 2, pick_sum_flip(beat_add(rec_up[c][2], rec_local[c][2])));
    expect_codes(c, 2, RETRY, REPLAY_CLEAN);
    dma_auto = 1;
    wait_done(1000, "lane error");
    dma_auto = 0;
    dma_limit = planned;
    c = plan_chunk(KIND_GRADIENT);
    arm_injection(ADDR_INJ_OUTBUF, 0, 200);
    rec_outbuf_pass[c] = 1;
    rec_outbuf_beat[c] = 0;
    rec_outbuf_bit[c] = 200;
    dma_auto = 1;
    wait_done(1000, "parity error");
    check_counters("after traffic");
    note("signature store");
    for (int r = first; r < planned; r++)
      check_signature(rec_sig_index[r], (r == first || r == first + 6 || r >= planned - 2) ? 4 : 1);

    // counter strobes and write-to-clear
    apb_write_refused(ADDR_CNT_CHUNKS, 32'h0, 4'h3);
    apb_expect(ADDR_CNT_CHUNKS, tally_chunks, " (after a partial-strobe write)");
    for (logic [11:0] a = ADDR_CNT_CHUNKS; a <= ADDR_CNT_PARITY; a += 4) begin
      apb_write(a, $urandom);
      apb_expect(a, 0, " (after clear)");
    end
    tally_chunks = 0;
    tally_clean = 0;
    tally_retry = 0;
    tally_failed = 0;
    tally_unchecked = 0;
    tally_framing = 0;
    tally_order = 0;
    tally_parity = 0;

    // status, refused restart and ENABLE cleared while a chunk is open
    note("status while busy");
    write_config(ADDR_CHUNK_SIZE, 128);
    dma_gap_pct = 50;
    c = plan_chunk(KIND_GRADIENT);
    wait_dma_beats(c, 8, 400);
    apb_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b00 || data[4:3] == 0 || data[31:5] != 0)
      fail($sformatf("STATUS %08h with a chunk open", data));
    apb_write_refused(ADDR_CTRL, 32'h3);
    apb_expect(ADDR_CTRL, 1, " (after a refused restart)");
    set_enable(0);
    c = plan_chunk(KIND_GRADIENT);
    while (!rec_closed[c - 1])
      @(posedge clk);
    wait_cycles(40);
    if (rec_opened[c])
      fail("a chunk opened with ENABLE cleared");
    set_enable(1);
    dma_gap_pct = 0;
    wait_done(2000, "ENABLE cleared");
    check_counters("after ENABLE cleared");

    // reads of the signature store that meet verdict writes
    note("signature reads during verdict writes");
    for (int e = 0; e < 128; e++) begin
      old_known[e] = sig_known[e];
      for (int w = 0; w < 4; w++)
        old_entries[e][w] = sig_expect[e][w];
    end
    pulse_core_reset(10);
    wait_cycles(10);
    configure(16, 2, 0, 1);
    set_enable(1);
    dma_gap_pct = 50;
    first = planned;
    for (int n = 0; n < 12; n++)
      void'(plan_chunk(KIND_GRADIENT));
    polls = 0;
    polling = 1;
    fork
      begin
        while (polling && polls < 200) begin
          int e;
          int w;
          int r;
          r = active_low + (polls % 2);
          if (r >= planned)
            r = planned - 1;
          e = rec_opened[r] ? rec_sig_index[r] : (begun + r - opened) % 128;
          w = (polls % 4 < 2) ? 3 : 2;
          apb_read(ADDR_SIG + 12'(16 * e + 4 * w), data);
          poll_entry[polls] = e;
          poll_word[polls] = w;
          poll_value[polls] = data;
          polls++;
        end
      end
      begin
        wait_done(3000, "signature polling");
        polling = 0;
      end
    join
    old_hits = 0;
    new_hits = 0;
    for (int n = 0; n < polls; n++) begin
      if (poll_value[n] === sig_expect[poll_entry[n]][poll_word[n]])
        new_hits++;
      else if (old_known[poll_entry[n]] && poll_value[n] === old_entries[poll_entry[n]][poll_word[n]])
        old_hits++;
      else
        fail($sformatf("signature entry %0d word %0d read %08h during its write, expected %08h or %08h",
                       poll_entry[n], poll_word[n], poll_value[n],
                       old_entries[poll_entry[n]][poll_word[n]], sig_expect[poll_entry[n]][poll_word[n]]));
    end
    note($sformatf("%0d signature reads during verdict writes: %0d old, %0d new", polls, old_hits,
                   new_hits));
    if (old_hits == 0 || new_hits == 0)
      fail("signature polling saw only one side of the verdict writes");
    for (int r = first; r < planned; r++)
      check_signature(rec_sig_index[r], (r == first) ? 4 : 1);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    int n0;
    int n1;
    int value;
    logic [31:0] data;
    logic        error;
    bit          done;
    watchdog_cycles = 14000;
    power_on(16, 50.0);
    configure(32, 3, 1, 2);
    apb_write(ADDR_INJ_STAGING, {9'h0, 7'd100, 8'd5, 8'h01});
    restart_ring(9);
    dma_gap_pct = 20;
    up_gap_pct = 20;
    for (int n = 0; n < 6; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_until_opened(planned - 4, 1000);
    wait_dma_beats(planned - 4, 10, 200);

    // rst_n in mid-traffic, with APB accesses during the reset
    note($sformatf("rst_n asserted in mid-traffic, %0d chunks open", opened - active_low));
    check_apb_waits = 0;
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    wait_cycles(6);
    apb_write_refused(ADDR_CHUNK_SIZE, 77);
    apb_read_refused(ADDR_CHUNK_SIZE);
    n0 = plan_chunk(KIND_GRADIENT);
    n1 = plan_chunk(KIND_GRADIENT);
    rec_up_early[n1] = 1;
    dma_gap_pct = 0;
    up_gap_pct = 0;
    wait_cycles(4);

    // access every port in the first cycle after the reset ends
    enable_state = 2;
    fork
      begin
        @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1;
      end
      begin
        @(posedge rst_n);
        apb_transfer(1, ADDR_CTRL, 32'h1, 4'hF, data, error, done);
        note($sformatf("CTRL write in the first pclk cycle after rst_n: %s",
                       !done ? "abandoned" : (error ? "PSLVERR" : "OKAY")));
        if (!done || error)
          apb_write(ADDR_CTRL, 32'h1);
        enable_state = 1;
      end
    join
    wait_done(2000, "traffic after the core reset");
    apb_expect(ADDR_CTRL, 32'h1, " (after the core reset)");
    apb_expect(ADDR_CHUNK_SIZE, 128, " (after the core reset)");
    apb_expect(ADDR_RING_SIZE, 2, " (after the core reset)");
    apb_expect(ADDR_RING_POS, 0, " (after the core reset)");
    apb_expect(ADDR_START_ROUND, 0, " (after the core reset)");
    apb_expect(ADDR_RETRY_LIMIT, 1, " (after the core reset)");
    apb_expect(ADDR_INJ_STAGING, 0, " (after the core reset)");
    check_counters("after the core reset");
    if (rec_id[n0] != 8'h00 || rec_step[n0] != 0)
      fail("first chunk after the reset is not step 0 of round 0");

    // rst_n in each cycle of an APB write and read
    note("rst_n across APB writes");
    set_enable(0);
    for (int i = 0; i < 12; i++) begin
      value = 3 + 9 * i;
      fork
        begin
          apb_transfer(1, ADDR_CHUNK_SIZE, value, 4'hF, data, error, done);
        end
        begin
          @(posedge pclk);
          #(0.4 + 5.0 * i);
          rst_n = 0;
          #(period_ns * 8);
          rst_n = 1;
        end
      join
      wait_cycles(8);
      apb_read(ADDR_CHUNK_SIZE, data);
      if (!done)
        fail($sformatf("write with rst_n at %0.1f ns was abandoned", 0.4 + 5.0 * i));
      else if (error && data != 128)
        fail($sformatf("write refused with rst_n at %0.1f ns, yet CHUNK_SIZE reads %0d", 0.4 + 5.0 * i,
                       data));
      else if (!error && data != 128 && data != value)
        fail($sformatf("write of %0d with rst_n at %0.1f ns: CHUNK_SIZE reads %0d", value,
                       0.4 + 5.0 * i, data));
      if (i % 4 == 0)
        note($sformatf("write with rst_n at %0.1f ns: %s, reads %0d", 0.4 + 5.0 * i,
                       error ? "PSLVERR" : "OKAY", data));
    end
    note("rst_n across APB reads");
    for (int i = 0; i < 12; i++) begin
      apb_write(ADDR_CHUNK_SIZE, 100);
      fork
        begin
          apb_transfer(0, ADDR_CHUNK_SIZE, 0, 4'h0, data, error, done);
        end
        begin
          @(posedge pclk);
          #(2.9 + 5.0 * i);
          rst_n = 0;
          #(period_ns * 8);
          rst_n = 1;
        end
      join
      if (!done)
        fail($sformatf("read with rst_n at %0.1f ns was abandoned", 2.9 + 5.0 * i));
      else if (error && data !== 0)
        fail($sformatf("refused read with rst_n at %0.1f ns returned %08h", 2.9 + 5.0 * i, data));
      else if (!error && data !== 100 && data !== 128)
        fail($sformatf("read with rst_n at %0.1f ns returned %08h", 2.9 + 5.0 * i, data));
      wait_cycles(8);
    end
    drop_all();
    check_apb_waits = 1;
    configure(4, 2, 1, 1);
    set_enable(1);
    for (int n = 0; n < 4; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "traffic after the reset sweep");
  endtask

  // APB reset alone
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        error;
    bit          done;
    int          first;
    watchdog_cycles = 10000;
    power_on(16, 50.0);
    configure(32, 2, 0, 1);
    apb_write(ADDR_INJ_LANE, 32'h0033_4400);
    set_enable(1);
    dma_gap_pct = 15;
    up_gap_pct = 15;
    first = planned;
    for (int n = 0; n < 8; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_until_opened(first + 2, 1000);

    // presetn in mid-traffic during a write
    note("presetn asserted in mid-traffic during an APB write");
    check_apb_waits = 0;
    fork
      begin
        apb_transfer(1, ADDR_START_ROUND, 21, 4'hF, data, error, done);
      end
      begin
        @(posedge pclk);
        #(16.1);
        pulse_apb_reset(40.0);
      end
    join
    apb_transfer(1, ADDR_START_ROUND, 13, 4'hF, data, error, done);
    if (!done || error)
      fail($sformatf("write in the first pclk cycle after presetn: %s", !done ? "abandoned" : "PSLVERR"));
    check_held_access(1, ADDR_START_ROUND, 13, "write in the first pclk cycle after presetn");
    apb_expect(ADDR_START_ROUND, 13, " (written in the first cycle after presetn)");
    wait_done(3000, "traffic across presetn");
    apb_expect(ADDR_CTRL, 1, " (after presetn)");
    apb_expect(ADDR_CHUNK_SIZE, 32, " (after presetn)");
    apb_expect(ADDR_INJ_LANE, 32'h0033_4400, " (after presetn)");
    check_counters("after presetn");

    // presetn in each phase of a write
    note("presetn across APB writes");
    old_value = 32'h0033_4400;
    for (int i = 0; i < 12; i++) begin
      new_value = old_value ^ 32'h007F_FF00;
      fork
        begin
          apb_transfer(1, ADDR_INJ_LANE, new_value, 4'hF, data, error, done);
        end
        begin
          @(posedge pclk);
          #(0.6 + 5.0 * i);
          pulse_apb_reset(40.0);
        end
      join
      apb_read(ADDR_INJ_LANE, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("INJ_LANE reads %08h after presetn at %0.1f ns, expected %08h or %08h", data,
                       0.6 + 5.0 * i, old_value, new_value));
      if (i % 4 == 0)
        note($sformatf("presetn at %0.1f ns: write %s", 0.6 + 5.0 * i,
                       (data === new_value) ? "performed" : "not performed"));
      old_value = data;
    end
    check_apb_waits = 1;
    apb_write(ADDR_INJ_LANE, 0);
    for (int n = 0; n < 2; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "traffic after the APB reset sweep");
  endtask

  // Both resets at minimum length from a random start
  task automatic test_reset_both();
    watchdog_cycles = 8000;
    power_on(8, 40.0);
    check_reset_values("after both resets at minimum length");
    configure(16, 2, 1, 1);
    set_enable(1);
    for (int n = 0; n < 4; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "traffic after power-on");

    note("rst_n alone for 8 cycles in mid-traffic");
    dma_gap_pct = 20;
    for (int n = 0; n < 4; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_until_opened(planned - 3, 500);
    pulse_core_reset(8);
    wait_cycles(8);
    check_reset_values("after rst_n alone");
    configure(16, 2, 1, 1);
    set_enable(1);
    for (int n = 0; n < 3; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "traffic after rst_n alone");

    note("presetn alone for 40 ns in mid-traffic");
    for (int n = 0; n < 4; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_until_opened(planned - 3, 500);
    pulse_apb_reset(40.0);
    apb_expect(ADDR_CHUNK_SIZE, 16, " (after presetn alone)");
    check_held_access(0, ADDR_CHUNK_SIZE, 0, "read in the first pclk cycle after presetn");
    apb_expect(ADDR_CTRL, 1, " (after presetn alone)");
    wait_done(1000, "traffic across presetn alone");
    check_counters("after presetn alone");

    note("both resets together at minimum length in mid-traffic");
    for (int n = 0; n < 4; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_until_opened(planned - 3, 500);
    fork
      pulse_core_reset(8);
      pulse_apb_reset(40.0);
    join
    wait_cycles(8);
    check_reset_values("after both resets together");
    configure(16, 2, 1, 1);
    set_enable(1);
    for (int n = 0; n < 3; n++)
      void'(plan_chunk(KIND_GRADIENT));
    wait_done(1000, "traffic after both resets");
    check_counters("at the end");
  endtask

  // Main
  bit test_started = 0;
  bit test_finished = 0;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int e = 0; e < 128; e++)
      sig_known[e] = 0;
    for (int r = 0; r < RECORDS; r++) begin
      rec_dropped[r] = 0;
      rec_closed[r] = 0;
      rec_opened[r] = 0;
      rec_final[r] = 0;
      rec_failed[r] = 0;
      rec_retry_wait[r] = 0;
    end
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

    if (!(test_name inside {"workload", "backpressure", "ring", "inject", "special", "apb",
                            "reset_core", "reset_apb", "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1;
  end

  // Each test runs in a process of its own
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "inject") begin
      test_inject();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "special") begin
      test_special();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb") begin
      test_apb();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_finished);

    note($sformatf("done after %0d cycles, at most %0d APB wait states", cycle, max_apb_waits));
    finish_run();
  end

endmodule
