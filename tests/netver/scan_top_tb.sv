module scan_top_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  int cycles;

  sync_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_valid   (1'b0),
    .fe_data    (32'd0),
    .fe_ready   (),
    .corr_valid (),
    .corr_data  (),
    .rpt_valid  (),
    .rpt_data   (),
    .rpt_ready  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clock, 25 MHz
  always #20 clk = !clk;

  // scan_out before each edge, then the bits shifted in at it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 20'($urandom);
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
