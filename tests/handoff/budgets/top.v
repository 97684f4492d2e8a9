module sync_top (clk);
  input clk;
  pss_search u_search0 (
    .clk(clk));
  pss_search u_search1 (.clk(clk));
endmodule
