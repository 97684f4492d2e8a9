module sync_top (clk, rst_n, fe_valid, fe_data, fe_ready, corr_valid, corr_data, rpt_valid, rpt_data, rpt_ready,
                 scan_en, test_mode, scan_in, scan_out);
  input clk, rst_n, fe_valid, rpt_ready, scan_en, test_mode;
  input [31:0] fe_data;
  input [19:0] scan_in;
  output fe_ready, corr_valid, rpt_valid;
  output [47:0] corr_data;
  output [31:0] rpt_data;
  output [19:0] scan_out;
  wire ready, valid;
  sg13g2_buf_1 u_ready (.A(fe_valid), .X(ready));
  sg13g2_buf_1 u_fe_ready (.A(ready), .X(fe_ready));
  sg13g2_buf_1 u_rpt_valid (.A(rpt_ready), .X(rpt_valid));
  pss_search u_search0 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_valid(valid), .peak_ready(ready));
  pss_search u_search1 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_ready(ready));
  pss_search u_search2 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_ready(ready));
  pss_search u_search3 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_ready(ready));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram0 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram1 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram2 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram3 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram4 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram5 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram6 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram7 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram8 (.A_CLK(clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_hfb_sram9 (.A_CLK(clk));
  RM_IHPSG13_1P_256x48_c2_bm_bist u_table (.A_CLK(clk));
endmodule

module pss_search_cells (a, y);
  input a;
  output y;
  wire b;
  sg13g2_buf_1 u_first (.A(a), .X(b));
  sg13g2_buf_1 u_second (.A(b), .X(y));
endmodule
