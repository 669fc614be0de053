// Signature store testbench

module tb_sig_store;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         reset;
  logic         wr_valid;
  logic [6:0]   wr_index;
  logic [127:0] wr_data;
  logic         rd_valid;
  logic [6:0]   rd_index;
  logic [1:0]   rd_word;
  logic         rd_done;
  logic [31:0]  rd_data;
  logic [127:0] reference [128];
  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  aru_sig_store dut (
    .clk(clk),
    .reset(reset),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .rd_word(rd_word),
    .rd_done(rd_done),
    .rd_data(rd_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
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
    if (mismatches <= 5) begin
      $display("  %s at %0t", what, $time);
    end
  endtask

  function automatic logic [127:0] random_entry();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive one cycle of the ports
  task automatic cycle(input bit write, input logic [6:0] write_index, input logic [127:0] write_data,
                       input bit read, input logic [6:0] read_index, input logic [1:0] read_word);
    wr_valid = write;
    wr_index = write_index;
    wr_data = write_data;
    rd_valid = read;
    rd_index = read_index;
    rd_word = read_word;
    @(posedge clk);
    #0.1;
    if (write) begin
      reference[write_index] = write_data;
    end
    wr_valid = 1'b0;
    rd_valid = 1'b0;
  endtask

  // Wait for the read and compare
  task automatic expect_read(input logic [6:0] index, input logic [1:0] word, input int latency,
                             input string what);
    int waited;
    waited = 1;
    while (!rd_done && waited < 10) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (!rd_done) begin
      mismatch({what, ": no rd_done"});
    end else begin
      if (waited != latency) begin
        mismatch($sformatf("%s: rd_done after %0d cycles, expected %0d", what, waited, latency));
      end
      if (rd_data !== reference[index][32 * word +: 32]) begin
        mismatch($sformatf("%s: entry %0d word %0d read %h, expected %h", what, index, word, rd_data,
                           reference[index][32 * word +: 32]));
      end
    end
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    $display("signature store testbench");
    reset = 1'b1;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    wr_index = '0;
    wr_data = '0;
    rd_index = '0;
    rd_word = '0;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    @(posedge clk);
    #0.1;

    // Write every entry and read every word
    $display("fill and read every word");
    for (int i = 0; i < 128; i++) begin
      cycle(1'b1, 7'(i), random_entry(), 1'b0, '0, '0);
    end
    for (int i = 0; i < 128; i++) begin
      for (int w = 0; w < 4; w++) begin
        cycle(1'b0, '0, '0, 1'b1, 7'(i), 2'(w));
        expect_read(7'(i), 2'(w), 1, "fill");
      end
    end
    finish_test("fill_and_read");

    // Read meets a write to the same entry
    $display("read meets a write to the same entry");
    for (int n = 0; n < 64; n++) begin
      logic [6:0] index;
      logic [1:0] word;
      index = 7'($urandom_range(0, 127));
      word = 2'($urandom_range(0, 3));
      cycle(1'b1, index, random_entry(), 1'b1, index, word);
      expect_read(index, word, 2, "same entry");
    end
    finish_test("collision_same_entry");

    // Read meets a write to another entry
    $display("read meets a write to another entry");
    for (int n = 0; n < 64; n++) begin
      logic [6:0] index;
      logic [6:0] other;
      logic [1:0] word;
      index = 7'($urandom_range(0, 127));
      other = index + 7'($urandom_range(1, 127));
      word = 2'($urandom_range(0, 3));
      cycle(1'b1, other, random_entry(), 1'b1, index, word);
      expect_read(index, word, 2, "other entry");
      cycle(1'b0, '0, '0, 1'b1, other, word);
      expect_read(other, word, 1, "written entry");
    end
    finish_test("collision_other_entry");

    // Write in the cycle after the read was taken
    $display("write in the cycle after a read");
    for (int n = 0; n < 64; n++) begin
      logic [6:0] index;
      logic [1:0] word;
      logic [127:0] old_entry;
      index = 7'($urandom_range(0, 127));
      word = 2'($urandom_range(0, 3));
      old_entry = reference[index];
      cycle(1'b0, '0, '0, 1'b1, index, word);
      wr_valid = 1'b1;
      wr_index = index;
      wr_data = random_entry();
      if (!rd_done || rd_data !== old_entry[32 * word +: 32]) begin
        mismatch("read taken before a write lost its data");
      end
      @(posedge clk);
      #0.1;
      reference[index] = wr_data;
      wr_valid = 1'b0;
      @(posedge clk);
      #0.1;
    end
    finish_test("write_after_read");

    // Random traffic with one read in flight
    $display("random traffic");
    for (int n = 0; n < 3000; n++) begin
      bit write;
      logic [6:0] write_index;
      logic [6:0] read_index;
      logic [1:0] read_word;
      bit collide;
      write = $urandom_range(0, 3) == 0;
      write_index = 7'($urandom_range(0, 127));
      read_index = ($urandom_range(0, 1) != 0) ? write_index : 7'($urandom_range(0, 127));
      read_word = 2'($urandom_range(0, 3));
      collide = write;
      cycle(write, write_index, random_entry(), 1'b1, read_index, read_word);
      expect_read(read_index, read_word, collide ? 2 : 1, "random");
    end
    finish_test("random_traffic");

    // Read waits through a second write
    $display("read waits while writes continue");
    for (int n = 0; n < 32; n++) begin
      logic [6:0] index;
      logic [1:0] word;
      index = 7'($urandom_range(0, 127));
      word = 2'($urandom_range(0, 3));
      cycle(1'b1, index, random_entry(), 1'b1, index, word);
      cycle(1'b1, index, random_entry(), 1'b0, '0, '0);
      expect_read(index, word, 2, "two writes");
    end
    finish_test("back_to_back_writes");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
