// Small harq_lane for the bad cases of scripts/scan_top.sh: one chain of three flops.
module harq_lane (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;

  wire zero;
  wire head;
  wire q0, q1;

  sg13g2_tielo tie_zero (.L_LO(zero));
  sg13g2_buf_1 in_buffer (.A(scan_in), .X(head));
  sg13g2_sdfrbpq_1 l0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(head), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 l1 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 l2 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(scan_out));
endmodule
