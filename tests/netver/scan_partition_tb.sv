module scan_partition_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  int cycles;

  pss_search dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (1'b0),
    .bc_first   (1'b0),
    .bc_last    (1'b0),
    .bc_data    (8'd0),
    .seed_valid (1'b0),
    .seed_data  (40'd0),
    .peak_valid (),
    .peak_data  (),
    .peak_ready (1'b0),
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
      scan_in = 4'($urandom);
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
