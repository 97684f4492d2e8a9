`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD = 7.233;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_valid = 1'b0;
  logic [31:0] fe_data = '0;
  logic fe_ready;
  logic corr_valid;
  logic [47:0] corr_data;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic [19:0] scan_out;

  sync_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .fe_ready   (fe_ready),
    .corr_valid (corr_valid),
    .corr_data  (corr_data),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // packets on the front-end stream
  task automatic send_word(input logic [31:0] word);
    @(negedge clk);
    fe_valid = 1'b1;
    fe_data = word;
    do @(posedge clk); while (fe_ready !== 1'b1);
    @(negedge clk);
    fe_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [7:0] kind, input logic [23:0] payload);
    logic [31:0] header;
    header = {8'h00, 8'd1, kind, 8'h80};
    send_word(header);
    send_word({payload, 8'd1});
    send_word({header[31:8] ^ payload, 8'd2});
  endtask

  int cycles;
  int checked = 0;
  int unknown = 0;
  int report_words = 0;
  int scan_unknown = 0;
  bit reset_acted = 1'b0;

  // outputs in the middle of every cycle once reset has acted
  always @(negedge clk) begin
    if (reset_acted) begin
      checked++;
      // one signal a call, as Icarus flags some concatenations that hold no unknown bit
      if ($isunknown(fe_ready) || $isunknown(rpt_valid) || $isunknown(corr_valid)
          || rpt_valid === 1'b1 && $isunknown(rpt_data)
          || corr_valid === 1'b1 && $isunknown(corr_data)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("XPROP unknown at cycle %0d: fe_ready %b rpt_valid %b corr_valid %b rpt_data %h corr_data %h",
                   checked, fe_ready, rpt_valid, corr_valid, rpt_data, corr_data);
        end
      end
      if ($isunknown(scan_out)) begin
        scan_unknown++;
      end
      if (rpt_valid === 1'b1) begin
        report_words++;
        $display("XPROP report word %h at cycle %0d", rpt_data, checked);
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    repeat (3) @(posedge clk);
    #(PERIOD * 0.3) rst_n = 1'b0;
    @(negedge clk) reset_acted = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD * 0.4) rst_n = 1'b1;
    repeat (cycles) @(negedge clk);
    $display("XPROP END checked %0d unknown %0d report_words %0d scan_unknown %0d", checked, unknown, report_words,
             scan_unknown);
    $finish;
  end

  // AGC target, readbacks of it, of status word 1 and of a cleared table entry, then a frame mark and samples
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (10) @(posedge clk);
    send_packet(8'h05, 24'h012345);
    send_packet(8'h06, 24'h000020);
    send_packet(8'h06, 24'h000040);
    repeat (300) @(posedge clk);
    send_packet(8'h06, 24'h000105);
    send_packet(8'h07, 24'h000000);
    for (int word = 0; word < 16; word++) begin
      send_word({8'(word), 8'(3 * word), 8'(word + 1), 8'(5 - word)});
    end
  end

endmodule
