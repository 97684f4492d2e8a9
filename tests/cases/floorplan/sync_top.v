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
  sg13g2_sdfrbpq_1 u_flop16 (.CLK(clk), .D(ready), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[16]), .Q(scan_out[16]));
  sg13g2_sdfrbpq_1 u_flop17 (.CLK(clk), .D(ready), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[17]), .Q(scan_out[17]));
  sg13g2_sdfrbpq_1 u_flop18 (.CLK(clk), .D(ready), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[18]), .Q(scan_out[18]));
  sg13g2_sdfrbpq_1 u_flop19 (.CLK(clk), .D(ready), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[19]), .Q(scan_out[19]));
  pss_search u_search0 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_valid(valid), .peak_ready(ready),
                        .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
  pss_search u_search1 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_ready(ready),
                        .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
  pss_search u_search2 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_ready(ready),
                        .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
  pss_search u_search3 (.clk(clk), .rst_n(rst_n), .bc_valid(ready), .peak_ready(ready),
                        .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));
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

module pss_search_cells (clk, rst_n, scan_en, a, y, scan_in, scan_out);
  input clk, rst_n, scan_en, a;
  input [3:0] scan_in;
  output y;
  output [3:0] scan_out;
  wire b, link;
  sg13g2_buf_1 u_first (.A(a), .X(b));
  sg13g2_buf_1 u_second (.A(b), .X(y));
  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk), .D(b), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[0]), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk), .D(b), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[1]), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 u_flop2 (.CLK(clk), .D(b), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[2]), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 u_flop3 (.CLK(clk), .D(b), .RESET_B(rst_n), .SCE(scan_en), .SCD(scan_in[3]), .Q(link));
  sg13g2_buf_1 u_link (.A(link), .X(scan_out[3]));
endmodule
