// APB crossing and register file testbench

module tb_apb_crossing;

  timeunit 1ns;
  timeprecision 1ps;

  import aru_pkg::*;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic core_reset;
  logic apb_reset;
  logic bridge_reset;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Crossing
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  // Register access
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_strb;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;

  // Signature store
  logic         sig_rd_valid;
  logic [6:0]   sig_rd_index;
  logic [1:0]   sig_rd_word;
  logic         sig_rd_done;
  logic [31:0]  sig_rd_data;
  logic         sig_wr_valid;
  logic [6:0]   sig_wr_index;
  logic [127:0] sig_wr_data;

  // Register file outputs
  logic       ctrl_enable;
  logic       restart_pulse;
  logic [7:0] chunk_size;
  logic [3:0] ring_size;
  logic [2:0] ring_pos;
  logic [4:0] start_round;
  logic [1:0] retry_limit;
  logic       inj_arm [3];
  logic [7:0] inj_bit [3];
  logic [6:0] inj_beat [3];

  // Driven core-side inputs
  logic       status_halted;
  logic       status_idle;
  logic       status_replay_pending;
  logic [1:0] status_open_chunks;
  logic [7:0] manual_increment;
  logic [7:0] collide_increment;
  logic [7:0] counter_increment;
  logic [2:0] manual_fired;
  logic [2:0] collide_fired;
  logic [2:0] injector_fired;
  logic         manual_sig_write;
  logic         collide_sig_write;
  logic [6:0]   sig_write_index;
  logic [127:0] sig_write_data;

  // Bookkeeping
  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  int restart_pulses = 0;
  int double_accesses = 0;
  int pready_in_reset = 0;
  int accesses_this_request = 0;
  bit request_seen = 1'b0;
  bit apb_reset_before = 1'b0;
  bit core_reset_before = 1'b0;
  bit core_reset_two_before = 1'b0;
  bit access_after_core_reset = 1'b0;
  bit core_reset_during_access = 1'b0;
  bit monitors_armed = 1'b0;
  bit chained = 1'b0;
  logic [127:0] sig_reference [128];

  // Synchronize the resets
  aru_reset_sync core_reset_sync (
    .clk(clk),
    .test_mode(1'b0),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  aru_reset_sync apb_reset_sync (
    .clk(pclk),
    .test_mode(1'b0),
    .reset_n(presetn),
    .reset(apb_reset)
  );

  aru_reset_sync bridge_reset_sync (
    .clk(clk),
    .test_mode(1'b0),
    .reset_n(presetn),
    .reset(bridge_reset)
  );

  aru_apb_slave slave (
    .pclk(pclk),
    .reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_strb(request_strb),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  aru_apb_bridge bridge (
    .clk(clk),
    .reset(bridge_reset),
    .core_reset(core_reset),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_strb(request_strb),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_strb(acc_strb),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  aru_regfile regfile (
    .clk(clk),
    .reset(core_reset),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_strb(acc_strb),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error),
    .sig_rd_valid(sig_rd_valid),
    .sig_rd_index(sig_rd_index),
    .sig_rd_word(sig_rd_word),
    .sig_rd_done(sig_rd_done),
    .sig_rd_data(sig_rd_data),
    .ctrl_enable(ctrl_enable),
    .restart_pulse(restart_pulse),
    .chunk_size(chunk_size),
    .ring_size(ring_size),
    .ring_pos(ring_pos),
    .start_round(start_round),
    .retry_limit(retry_limit),
    .inj_lane_arm(inj_arm[0]),
    .inj_lane_bit(inj_bit[0]),
    .inj_lane_beat(inj_beat[0]),
    .inj_lane_fired(injector_fired[0]),
    .inj_staging_arm(inj_arm[1]),
    .inj_staging_bit(inj_bit[1]),
    .inj_staging_beat(inj_beat[1]),
    .inj_staging_fired(injector_fired[1]),
    .inj_outbuf_arm(inj_arm[2]),
    .inj_outbuf_bit(inj_bit[2]),
    .inj_outbuf_beat(inj_beat[2]),
    .inj_outbuf_fired(injector_fired[2]),
    .status_halted(status_halted),
    .status_idle(status_idle),
    .status_replay_pending(status_replay_pending),
    .status_open_chunks(status_open_chunks),
    .cnt_chunk_inc(counter_increment[0]),
    .cnt_clean_inc(counter_increment[1]),
    .cnt_retry_inc(counter_increment[2]),
    .cnt_failed_inc(counter_increment[3]),
    .cnt_unchecked_inc(counter_increment[4]),
    .cnt_framing_inc(counter_increment[5]),
    .cnt_order_inc(counter_increment[6]),
    .cnt_parity_inc(counter_increment[7])
  );

  aru_sig_store sig_store (
    .clk(clk),
    .reset(core_reset),
    .wr_valid(sig_wr_valid),
    .wr_index(sig_wr_index),
    .wr_data(sig_wr_data),
    .rd_valid(sig_rd_valid),
    .rd_index(sig_rd_index),
    .rd_word(sig_rd_word),
    .rd_done(sig_rd_done),
    .rd_data(sig_rd_data)
  );

  // Meet an access in its own cycle where a test asks for it
  assign counter_increment = manual_increment | (collide_increment & {8{acc_valid & acc_write}});
  assign injector_fired = manual_fired | (collide_fired & {3{acc_valid & acc_write}});
  assign sig_wr_valid = manual_sig_write | (collide_sig_write & sig_rd_valid);
  assign sig_wr_index = collide_sig_write ? sig_rd_index : sig_write_index;
  assign sig_wr_data = sig_write_data;

  // Core clock with a random phase
  real clk_half_period = 0.5;

  initial begin
    clk = 1'b0;
    #(real'($urandom_range(0, 999)) / 1000.0);
    forever begin
      #(clk_half_period) clk = !clk;
    end
  end

  // APB clock whose phase drifts against the core clock
  initial begin
    pclk = 1'b0;
    #(real'($urandom_range(0, 9999)) / 1000.0);
    forever begin
      #5.0 pclk = 1'b1;
      #(5.0 + real'($urandom_range(0, 137)) / 1000.0) pclk = 1'b0;
    end
  end

  // Count accesses per request and restart pulses
  always @(negedge clk) begin
    if (request && !request_seen) begin
      accesses_this_request = 0;
    end
    request_seen = request;
    if (acc_valid) begin
      accesses_this_request++;
      if (accesses_this_request > 1 && monitors_armed) begin
        double_accesses++;
        $display("  second access for one request at %0t", $time);
      end
      if (core_reset_two_before && !core_reset_before && !core_reset) begin
        access_after_core_reset = 1'b1;
      end
    end
    if (core_reset && !core_reset_before && bridge.state == bridge.ACCESS) begin
      core_reset_during_access = 1'b1;
    end
    core_reset_two_before = core_reset_before;
    core_reset_before = core_reset;
    if (restart_pulse) begin
      restart_pulses++;
    end
  end

  // Check that the port answers nothing in reset
  always @(negedge pclk) begin
    if (apb_reset_before && apb_reset && apb_pready && monitors_armed) begin
      pready_in_reset++;
    end
    apb_reset_before = apb_reset;
  end

  task automatic finish_test(input string name);
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, mismatches);
    end
    mismatches = 0;
  endtask

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 8) begin
      $display("  %s at %0t", what, $time);
    end
  endtask

  // One APB transfer, given up if presetn falls
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit error,
                              output bit completed);
    int cycles;
    completed = 1'b0;
    error = 1'b0;
    rdata = '0;
    if (!chained) begin
      @(posedge pclk);
      #0.05;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    @(posedge pclk);
    #0.05;
    apb_penable = 1'b1;
    cycles = 0;
    while (!completed && presetn && cycles < 300) begin
      @(negedge pclk);
      cycles++;
      if (presetn && apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
      end
      @(posedge pclk);
      #0.05;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!completed && presetn) begin
      mismatch($sformatf("APB transfer to %h hung", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit completed;
    apb_transfer(1'b1, addr, wdata, 4'hF, rdata, error, completed);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    bit completed;
    apb_transfer(1'b0, addr, '0, 4'h0, rdata, error, completed);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expected_error);
    bit error;
    apb_write(addr, wdata, error);
    if (error != expected_error) begin
      mismatch($sformatf("write %h to %h: pslverr %b, expected %b", wdata, addr, error, expected_error));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input bit expected_error);
    logic [31:0] rdata;
    bit error;
    apb_read(addr, rdata, error);
    if (error != expected_error || rdata !== expected) begin
      mismatch($sformatf("read %h: %h pslverr %b, expected %h pslverr %b", addr, rdata, error, expected,
                         expected_error));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    apb_read(addr, rdata, error);
    if (error) begin
      mismatch($sformatf("read %h: unexpected pslverr", addr));
    end
  endtask

  // Wait until every reset has settled
  task automatic wait_reset_settled();
    while (core_reset || apb_reset || bridge_reset) begin
      @(posedge clk);
    end
    repeat (4) @(posedge pclk);
  endtask

  // Pulse core-side inputs for whole cycles
  task automatic pulse_counter(input int index, input int cycles);
    @(posedge clk);
    #0.1;
    manual_increment[index] = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    manual_increment[index] = 1'b0;
  endtask

  task automatic pulse_fired(input int index);
    @(posedge clk);
    #0.1;
    manual_fired[index] = 1'b1;
    @(posedge clk);
    #0.1;
    manual_fired[index] = 1'b0;
  endtask

  task automatic write_signature(input logic [6:0] index, input logic [127:0] entry);
    @(posedge clk);
    #0.1;
    manual_sig_write = 1'b1;
    sig_write_index = index;
    sig_write_data = entry;
    @(posedge clk);
    #0.1;
    manual_sig_write = 1'b0;
    sig_reference[index] = entry;
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return REG_CNT_CHUNKS + 12'(4 * index);
  endfunction

  function automatic logic [11:0] injector_address(input int index);
    return REG_INJ_LANE + 12'(4 * index);
  endfunction

  function automatic logic [11:0] signature_address(input int index, input int word);
    return REG_SIG_BASE + 12'(16 * index) + 12'(4 * word);
  endfunction

  // Registers and their reset values
  logic [11:0] register_address [18] = '{
    REG_CTRL, REG_CHUNK_SIZE, REG_RING_SIZE, REG_RING_POS, REG_START_ROUND, REG_RETRY_LIMIT, REG_STATUS,
    REG_CNT_CHUNKS, REG_CNT_CLEAN, REG_CNT_RETRY, REG_CNT_FAILED, REG_CNT_UNCHECKED, REG_CNT_FRAMING,
    REG_CNT_ORDER, REG_CNT_PARITY, REG_INJ_LANE, REG_INJ_STAGING, REG_INJ_OUTBUF
  };

  logic [31:0] register_reset [18] = '{
    32'd0, 32'd128, 32'd2, 32'd0, 32'd0, 32'd1, 32'd2,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0
  };

  // Sweep a reset across one write transfer
  task automatic reset_sweep(input bit use_core, input bit use_apb, input int points);
    for (int point = 0; point < points; point++) begin
      real offset;
      real core_length;
      real apb_length;
      logic [31:0] value;
      logic [31:0] round_value;
      logic [31:0] rdata;
      bit error;
      bit completed;
      bit write_case;
      offset = 0.5 * real'(point);
      core_length = (point % 2 == 0) ? 8.0 : 8.0 + real'($urandom_range(0, 40));
      apb_length = (point % 2 == 0) ? 40.0 : 40.0 + real'($urandom_range(0, 30));
      write_case = !use_core || point % 3 != 2;

      // Set known values
      expect_write(REG_CHUNK_SIZE, 32'd85, 1'b0);
      expect_write(REG_START_ROUND, 32'h15, 1'b0);

      // Transfer with a reset at the offset
      fork
        begin
          if (write_case) begin
            apb_transfer(1'b1, REG_CHUNK_SIZE, 32'd42, 4'hF, rdata, error, completed);
          end else begin
            apb_transfer(1'b0, REG_START_ROUND, '0, 4'h0, rdata, error, completed);
          end
        end
        begin
          @(posedge pclk);
          #(offset);
          fork
            begin
              if (use_core) begin
                rst_n = 1'b0;
                #(core_length);
                rst_n = 1'b1;
              end
            end
            begin
              if (use_apb) begin
                presetn = 1'b0;
                #(apb_length);
                presetn = 1'b1;
              end
            end
          join
        end
      join

      // An access in the first cycle after the APB reset ends
      if (use_apb && !use_core && !completed) begin
        read_value(REG_CHUNK_SIZE, value);
      end
      wait_reset_settled();

      // Check the outcome
      if (!completed && !use_apb) begin
        mismatch($sformatf("transfer lost at offset %0.1f", offset));
      end
      read_value(REG_CHUNK_SIZE, value);
      read_value(REG_START_ROUND, round_value);
      if (use_core && use_apb) begin
        if (value != 32'd128) begin
          mismatch($sformatf("both resets, offset %0.1f: CHUNK_SIZE %0d", offset, value));
        end
      end else if (use_core) begin
        if (write_case && !(value == 32'd128 || (value == 32'd42 && !error))) begin
          mismatch($sformatf("core reset, offset %0.1f: CHUNK_SIZE %0d, pslverr %b", offset, value, error));
        end
        if (!write_case && !((rdata == 32'h15 && !error) || rdata == 32'h0)) begin
          mismatch($sformatf("core reset, offset %0.1f: read %h, pslverr %b", offset, rdata, error));
        end
        if (error && rdata != 32'h0) begin
          mismatch($sformatf("core reset, offset %0.1f: pslverr with data %h", offset, rdata));
        end
      end else begin
        if (!(value == 32'd85 || value == 32'd42)) begin
          mismatch($sformatf("APB reset, offset %0.1f: CHUNK_SIZE %0d", offset, value));
        end
        if (completed && (error || value != 32'd42)) begin
          mismatch($sformatf("APB reset, offset %0.1f: completed write left %0d", offset, value));
        end
        if (round_value != 32'h15) begin
          mismatch($sformatf("APB reset, offset %0.1f: START_ROUND changed to %h", offset, round_value));
        end
      end

      // Check that the crossing still works
      expect_write(REG_CHUNK_SIZE, 32'd17, 1'b0);
      expect_read(REG_CHUNK_SIZE, 32'd17, 1'b0);
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    $display("APB crossing testbench");
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    status_halted = 1'b0;
    status_idle = 1'b1;
    status_replay_pending = 1'b0;
    status_open_chunks = 2'd0;
    manual_increment = '0;
    collide_increment = '0;
    manual_fired = '0;
    collide_fired = '0;
    manual_sig_write = 1'b0;
    collide_sig_write = 1'b0;
    sig_write_index = '0;
    sig_write_data = '0;

    // Both resets at their minimum length from a random state
    $display("minimum-length resets from a random start state");
    #3.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #8.0;
    rst_n = 1'b1;
    #32.0;
    presetn = 1'b1;
    wait_reset_settled();
    monitors_armed = 1'b1;
    for (int i = 0; i < 18; i++) begin
      expect_read(register_address[i], register_reset[i], 1'b0);
    end
    if (chunk_size != 8'd128 || ring_size != 4'd2 || retry_limit != 2'd1 || ctrl_enable) begin
      mismatch("configuration ports not at reset values");
    end
    finish_test("reset_values");

    // Legal values in every writable register
    $display("write and read back every register");
    for (int n = 0; n < 8; n++) begin
      logic [7:0] size;
      logic [3:0] ring;
      logic [2:0] position;
      logic [4:0] round;
      logic [1:0] limit;
      size = 8'($urandom_range(1, 128));
      ring = 4'($urandom_range(2, 8));
      position = 3'($urandom_range(0, int'(ring) - 1));
      round = 5'($urandom_range(0, 31));
      limit = 2'($urandom_range(0, 3));
      expect_write(REG_RING_POS, 32'd0, 1'b0);
      expect_write(REG_CHUNK_SIZE, {16'd0, 8'($urandom_range(0, 255)), size}, 1'b0);
      expect_write(REG_RING_SIZE, {28'd0, ring}, 1'b0);
      expect_write(REG_RING_POS, {29'd0, position}, 1'b0);
      expect_write(REG_START_ROUND, {27'd0, round}, 1'b0);
      expect_write(REG_RETRY_LIMIT, {30'd0, limit}, 1'b0);
      expect_write(REG_CTRL, {31'd0, n[0]}, 1'b0);
      expect_read(REG_CHUNK_SIZE, {24'd0, size}, 1'b0);
      expect_read(REG_RING_SIZE, {28'd0, ring}, 1'b0);
      expect_read(REG_RING_POS, {29'd0, position}, 1'b0);
      expect_read(REG_START_ROUND, {27'd0, round}, 1'b0);
      expect_read(REG_RETRY_LIMIT, {30'd0, limit}, 1'b0);
      expect_read(REG_CTRL, {31'd0, n[0]}, 1'b0);
      if (chunk_size != size || ring_size != ring || ring_pos != position || start_round != round
          || retry_limit != limit || ctrl_enable != n[0]) begin
        mismatch("configuration ports differ from the registers");
      end
    end
    finish_test("register_write_read");

    // Status inputs
    $display("status register");
    for (int n = 0; n < 32; n++) begin
      status_halted = n[0];
      status_idle = n[1];
      status_replay_pending = n[2];
      status_open_chunks = n[4:3];
      expect_read(REG_STATUS, {27'd0, n[4:0]}, 1'b0);
    end
    status_halted = 1'b0;
    status_idle = 1'b1;
    status_replay_pending = 1'b0;
    status_open_chunks = 2'd0;
    finish_test("status_read");

    // Illegal accesses
    $display("illegal accesses answer pslverr and change nothing");
    expect_write(REG_RING_POS, 32'd0, 1'b0);
    expect_write(REG_RING_SIZE, 32'd4, 1'b0);
    expect_write(REG_CHUNK_SIZE, 32'd100, 1'b0);
    expect_write(REG_CHUNK_SIZE, 32'd0, 1'b1);
    expect_write(REG_CHUNK_SIZE, 32'd129, 1'b1);
    expect_write(REG_CHUNK_SIZE, 32'd255, 1'b1);
    expect_read(REG_CHUNK_SIZE, 32'd100, 1'b0);
    expect_write(REG_RING_SIZE, 32'd0, 1'b1);
    expect_write(REG_RING_SIZE, 32'd1, 1'b1);
    expect_write(REG_RING_SIZE, 32'd9, 1'b1);
    expect_write(REG_RING_SIZE, 32'd15, 1'b1);
    expect_read(REG_RING_SIZE, 32'd4, 1'b0);
    for (int strobe = 0; strobe < 15; strobe++) begin
      bit completed;
      apb_transfer(1'b1, REG_CHUNK_SIZE, 32'd7, 4'(strobe), rdata, error, completed);
      if (!completed || !error) begin
        mismatch($sformatf("write with pstrb %h accepted", strobe));
      end
    end
    expect_read(REG_CHUNK_SIZE, 32'd100, 1'b0);
    expect_write(REG_STATUS, 32'h0, 1'b1);
    expect_write(12'h01C, 32'h0, 1'b1);
    expect_read(12'h01C, 32'h0, 1'b1);
    expect_write(12'h04C, 32'h1, 1'b1);
    expect_read(12'h04C, 32'h0, 1'b1);
    expect_read(12'h100, 32'h0, 1'b1);
    expect_read(12'h7FC, 32'h0, 1'b1);
    expect_read(12'h005, 32'h0, 1'b1);
    expect_write(12'h005, 32'd5, 1'b1);
    expect_read(12'h802, 32'h0, 1'b1);
    expect_write(12'h800, 32'h1234, 1'b1);
    expect_write(12'hFFC, 32'h1234, 1'b1);
    expect_read(REG_CHUNK_SIZE, 32'd100, 1'b0);
    finish_test("illegal_accesses");

    // Ring size and position against each other
    $display("ring size and position legality");
    expect_write(REG_RING_SIZE, 32'd4, 1'b0);
    expect_write(REG_RING_POS, 32'd3, 1'b0);
    expect_write(REG_RING_POS, 32'd4, 1'b1);
    expect_write(REG_RING_POS, 32'd7, 1'b1);
    expect_write(REG_RING_SIZE, 32'd3, 1'b1);
    expect_write(REG_RING_SIZE, 32'd2, 1'b1);
    expect_write(REG_RING_SIZE, 32'd8, 1'b0);
    expect_write(REG_RING_POS, 32'd7, 1'b0);
    expect_write(REG_RING_SIZE, 32'd7, 1'b1);
    expect_read(REG_RING_SIZE, 32'd8, 1'b0);
    expect_read(REG_RING_POS, 32'd7, 1'b0);
    expect_write(REG_RING_POS, 32'd0, 1'b0);
    expect_write(REG_RING_SIZE, 32'd2, 1'b0);
    expect_write(REG_RING_POS, 32'd1, 1'b0);
    expect_write(REG_RING_POS, 32'd2, 1'b1);
    expect_read(REG_RING_POS, 32'd1, 1'b0);
    finish_test("ring_legality");

    // Restart only when idle
    $display("restart");
    restart_pulses = 0;
    expect_write(REG_CTRL, 32'd0, 1'b0);
    status_idle = 1'b0;
    expect_write(REG_CTRL, 32'd3, 1'b1);
    expect_write(REG_CTRL, 32'd2, 1'b1);
    expect_read(REG_CTRL, 32'd0, 1'b0);
    expect_write(REG_CTRL, 32'd1, 1'b0);
    expect_read(REG_CTRL, 32'd1, 1'b0);
    if (restart_pulses != 0) begin
      mismatch("restart pulse while not idle");
    end
    status_idle = 1'b1;
    expect_write(REG_CTRL, 32'd3, 1'b0);
    expect_read(REG_CTRL, 32'd1, 1'b0);
    expect_write(REG_CTRL, 32'd2, 1'b0);
    expect_read(REG_CTRL, 32'd0, 1'b0);
    if (restart_pulses != 2) begin
      mismatch($sformatf("%0d restart pulses, expected 2", restart_pulses));
    end
    finish_test("restart");

    // Counters
    $display("counters count, clear and lose a colliding increment");
    for (int i = 0; i < 8; i++) begin
      int count;
      count = $urandom_range(1, 40);
      pulse_counter(i, count);
      expect_read(counter_address(i), 32'(count), 1'b0);
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          expect_read(counter_address(j), 32'd0, 1'b0);
        end
      end
      expect_write(counter_address(i), $urandom, 1'b0);
      expect_read(counter_address(i), 32'd0, 1'b0);
      pulse_counter(i, 3);
      collide_increment[i] = 1'b1;
      expect_write(counter_address(i), 32'd0, 1'b0);
      collide_increment[i] = 1'b0;
      expect_read(counter_address(i), 32'd0, 1'b0);
      pulse_counter(i, 1);
      expect_read(counter_address(i), 32'd1, 1'b0);
      expect_write(counter_address(i), 32'd0, 1'b0);
    end
    finish_test("counters");

    // Preload two counters near the top through the hierarchy
    $display("counters saturate");
    @(negedge clk);
    force regfile.counter[0] = 32'hFFFF_FFFD;
    force regfile.counter[7] = 32'hFFFF_FFFE;
    @(negedge clk);
    release regfile.counter[0];
    release regfile.counter[7];
    pulse_counter(0, 2);
    expect_read(counter_address(0), 32'hFFFF_FFFF, 1'b0);
    pulse_counter(0, 5);
    pulse_counter(7, 9);
    expect_read(counter_address(0), 32'hFFFF_FFFF, 1'b0);
    expect_read(counter_address(7), 32'hFFFF_FFFF, 1'b0);
    expect_write(counter_address(0), 32'd0, 1'b0);
    expect_write(counter_address(7), 32'd0, 1'b0);
    expect_read(counter_address(0), 32'd0, 1'b0);
    expect_read(counter_address(7), 32'd0, 1'b0);
    finish_test("counter_saturation");

    // Error injection registers
    $display("error injection registers");
    for (int i = 0; i < 3; i++) begin
      logic [7:0] bit_index;
      logic [6:0] beat;
      bit_index = 8'($urandom_range(0, 255));
      beat = 7'($urandom_range(0, 127));
      expect_write(injector_address(i), {9'd0, beat, bit_index, 8'h01}, 1'b0);
      expect_read(injector_address(i), {9'd0, beat, bit_index, 8'h01}, 1'b0);
      if (!inj_arm[i] || inj_bit[i] != bit_index || inj_beat[i] != beat) begin
        mismatch("injection ports differ from the register");
      end
      pulse_fired(i);
      expect_read(injector_address(i), {9'd0, beat, bit_index, 8'h00}, 1'b0);
      collide_fired[i] = 1'b1;
      expect_write(injector_address(i), {9'd0, beat, bit_index, 8'h01}, 1'b0);
      collide_fired[i] = 1'b0;
      expect_read(injector_address(i), {9'd0, beat, bit_index, 8'h01}, 1'b0);
      expect_write(injector_address(i), 32'hFF80_00FE, 1'b0);
      expect_read(injector_address(i), 32'h0000_0000, 1'b0);
    end
    finish_test("injection");

    // Signature store
    $display("signature store reads");
    for (int i = 0; i < 128; i++) begin
      write_signature(7'(i), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int n = 0; n < 48; n++) begin
      int index;
      index = (n < 4) ? n * 42 % 128 : $urandom_range(0, 127);
      for (int word = 0; word < 4; word++) begin
        expect_read(signature_address(index, word), sig_reference[index][32 * word +: 32], 1'b0);
      end
    end
    finish_test("signature_read");

    // Verdict write in the cycle of the read
    $display("signature read meets a verdict write");
    for (int n = 0; n < 16; n++) begin
      int index;
      int word;
      index = $urandom_range(0, 127);
      word = $urandom_range(0, 3);
      sig_write_data = {$urandom, $urandom, $urandom, $urandom};
      collide_sig_write = 1'b1;
      expect_read(signature_address(index, word), sig_write_data[32 * word +: 32], 1'b0);
      collide_sig_write = 1'b0;
      sig_reference[index] = sig_write_data;
      for (int other = 0; other < 4; other++) begin
        expect_read(signature_address(index, other), sig_reference[index][32 * other +: 32], 1'b0);
      end
    end
    finish_test("signature_collision");

    // Every access fails while the core is in reset
    $display("pslverr while the core is in reset");
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    for (int i = 0; i < 18; i++) begin
      expect_read(register_address[i], 32'h0, 1'b1);
      expect_write(register_address[i], 32'd5, 1'b1);
    end
    expect_read(signature_address(3, 1), 32'h0, 1'b1);
    #0.3;
    rst_n = 1'b1;
    wait_reset_settled();
    if (chunk_size != 8'd128 || ring_size != 4'd2) begin
      mismatch("write during core reset took effect");
    end
    for (int i = 0; i < 18; i++) begin
      expect_read(register_address[i], register_reset[i], 1'b0);
    end
    finish_test("core_reset_errors");

    // Each reset in every cycle of a transfer
    $display("core reset in each cycle of a transfer");
    core_reset_during_access = 1'b0;
    reset_sweep(1'b1, 1'b0, 100);
    if (!core_reset_during_access) begin
      mismatch("no core reset met an access in progress");
    end
    finish_test("core_reset_each_cycle");

    // Release the core reset just before the bridge takes a request
    $display("access in the first cycle after the core reset ends");
    access_after_core_reset = 1'b0;
    for (int point = 0; point < 16; point++) begin
      real advance;
      bit completed;
      advance = 0.25 * real'(point);
      rst_n = 1'b0;
      repeat (6) @(posedge pclk);
      fork
        apb_transfer(1'b1, REG_CHUNK_SIZE, 32'd42, 4'hF, rdata, error, completed);
        begin
          @(posedge pclk);
          #(10.0 - advance);
          rst_n = 1'b1;
        end
      join
      wait_reset_settled();
      if (!completed) begin
        mismatch($sformatf("transfer lost with the release %0.2f ns early", advance));
      end
      expect_read(REG_CHUNK_SIZE, error ? 32'd128 : 32'd42, 1'b0);
    end
    if (!access_after_core_reset) begin
      mismatch("no access fell in the first cycle that the bridge can issue after the core reset");
    end
    finish_test("access_after_core_reset");

    $display("APB reset in each cycle of a transfer");
    reset_sweep(1'b0, 1'b1, 100);
    finish_test("apb_reset_each_cycle");

    $display("both resets in each cycle of a transfer");
    reset_sweep(1'b1, 1'b1, 100);
    finish_test("both_resets_each_cycle");

    // An access at each pclk edge after presetn rises
    $display("access right after the APB reset ends");
    for (int delay = 0; delay < 6; delay++) begin
      expect_write(REG_START_ROUND, 32'h0A, 1'b0);
      presetn = 1'b0;
      #40.0;
      presetn = 1'b1;
      repeat (delay) @(posedge pclk);
      expect_write(REG_START_ROUND, 32'h0B + 32'(delay), 1'b0);
      expect_read(REG_START_ROUND, 32'h0B + 32'(delay), 1'b0);
    end
    finish_test("access_after_apb_reset");

    // Back-to-back transfers with the core clock slower than pclk
    $display("back-to-back transfers on a slow core clock");
    for (int period = 0; period < 3; period++) begin
      logic [4:0] round;
      clk_half_period = (period == 0) ? 6.5 : (period == 1) ? 5.03 : 0.5;
      repeat (4) @(posedge clk);
      chained = 1'b1;
      expect_write(REG_START_ROUND, 32'h11, 1'b0);
      for (int n = 0; n < 24; n++) begin
        round = 5'($urandom_range(0, 31));
        expect_write(REG_START_ROUND, {27'd0, round}, 1'b0);
        expect_read(REG_START_ROUND, {27'd0, round}, 1'b0);
        expect_write(REG_CHUNK_SIZE, 32'd129, 1'b1);
        expect_read(12'h01C, 32'd0, 1'b1);
        expect_read(REG_CHUNK_SIZE, 32'd17, 1'b0);
      end
      chained = 1'b0;
    end
    clk_half_period = 0.5;
    finish_test("back_to_back_slow_clock");

    // Monitors
    if (double_accesses != 0) begin
      mismatch($sformatf("%0d requests performed twice", double_accesses));
    end
    if (pready_in_reset != 0) begin
      mismatch($sformatf("pready high %0d times in APB reset", pready_in_reset));
    end
    finish_test("crossing_monitors");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
