// Signature store

module aru_sig_store (
  input  logic         clk,
  input  logic         reset,
  // Verdict write
  input  logic         wr_valid,
  input  logic [6:0]   wr_index,
  input  logic [127:0] wr_data,
  // Register read
  input  logic         rd_valid,
  input  logic [6:0]   rd_index,
  input  logic [1:0]   rd_word,
  output logic         rd_done,
  output logic [31:0]  rd_data
);

  logic        read_pending;
  logic [6:0]  pending_index;
  logic [1:0]  pending_word;
  logic        read_request;
  logic [6:0]  read_index;
  logic [1:0]  read_word;
  logic        read_issue;
  logic [1:0]  word_selected;
  logic        low_ce;
  logic        high_ce;
  logic [6:0]  macro_addr;
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;

  // Choose the read
  assign read_request = rd_valid || read_pending;
  assign read_index = read_pending ? pending_index : rd_index;
  assign read_word = read_pending ? pending_word : rd_word;

  // The macros are single ported and the verdict write has no stall,
  // so a read that meets a write waits and then sees the new entry.
  assign read_issue = read_request && !wr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request && wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && wr_valid) begin
      pending_index <= read_index;
      pending_word <= read_word;
    end
  end

  // Enable only the macro that holds the word
  assign low_ce = wr_valid || (read_issue && !read_word[1]);
  assign high_ce = wr_valid || (read_issue && read_word[1]);
  assign macro_addr = wr_valid ? wr_index : read_index;

  aru_sram_128x64 low_words (
    .clk(clk),
    .ce(low_ce),
    .we(wr_valid),
    .addr(macro_addr),
    .wdata(wr_data[63:0]),
    .rdata(low_rdata)
  );

  aru_sram_128x64 high_words (
    .clk(clk),
    .ce(high_ce),
    .we(wr_valid),
    .addr(macro_addr),
    .wdata(wr_data[127:64]),
    .rdata(high_rdata)
  );

  // Select the word
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_done <= 1'b0;
    end else begin
      rd_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      word_selected <= read_word;
    end
  end

  always_comb begin
    unique case (word_selected)
      2'd0: rd_data = low_rdata[31:0];
      2'd1: rd_data = low_rdata[63:32];
      2'd2: rd_data = high_rdata[31:0];
      default: rd_data = high_rdata[63:32];
    endcase
  end

endmodule
