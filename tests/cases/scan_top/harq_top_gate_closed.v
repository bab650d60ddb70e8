// Bad case for scripts/scan_top.sh: a small harq_top whose chain 2 passes a flop
// behind a clock gate that stays closed in shift (GATE and SCE tied low). The
// trace is clean, and the shift must fail on chain 2 alone. Chain 0 has one
// inverter, and chains 4 to 7 run through the small lane of harq_lane_small.v
// and then through one flop of the top.
module harq_top (clk, rst_n, llr_valid, llr_ready, llr_data, llr_first, llr_last, llr_count,
    dec_req_valid, dec_req_ready, dec_req_slot, dec_valid, dec_ready, dec_data, dec_last,
    dec_count, pclk, presetn, psel, penable, pwrite, paddr, pwdata, pstrb, pprot, prdata,
    pready, pslverr, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input llr_valid;
  output llr_ready;
  input [47:0] llr_data;
  input llr_first;
  input llr_last;
  input [3:0] llr_count;
  input dec_req_valid;
  output dec_req_ready;
  input [2:0] dec_req_slot;
  output dec_valid;
  input dec_ready;
  output [95:0] dec_data;
  output dec_last;
  output [3:0] dec_count;
  input pclk;
  input presetn;
  input psel;
  input penable;
  input pwrite;
  input [11:0] paddr;
  input [31:0] pwdata;
  input [3:0] pstrb;
  input [2:0] pprot;
  output [31:0] prdata;
  output pready;
  output pslverr;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire zero;
  wire enable;
  wire gated_clk1;
  wire gated_clk2;
  wire c0_q0, c0_q1, c0_d2, c0_q2;
  wire c1_q0, c1_q1;
  wire c2_q0, c2_q1, c2_q2;
  wire c3_q0, c3_q1;
  wire [3:0] lane_scan_out;
  wire [3:0] tail_q;

  sg13g2_tielo tie_zero (.L_LO(zero));
  sg13g2_buf_2 enable_buffer (.A(scan_en), .X(enable));

  // chain 0
  sg13g2_sdfrbpq_1 c0_0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(enable), .Q(c0_q0));
  sg13g2_sdfrbpq_1 c0_1 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(c0_q0), .SCE(enable), .Q(c0_q1));
  sg13g2_inv_1 c0_invert (.A(c0_q1), .Y(c0_d2));
  sg13g2_sdfrbpq_1 c0_2 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(c0_d2), .SCE(enable), .Q(c0_q2));
  sg13g2_buf_1 out0 (.A(c0_q2), .X(scan_out[0]));

  // chain 1, behind a clock gate that test_mode opens
  sg13g2_slgcp_1 gate1 (.CLK(clk), .GATE(zero), .SCE(test_mode), .GCLK(gated_clk1));
  sg13g2_sdfrbpq_1 c1_0 (.CLK(gated_clk1), .D(zero), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(enable), .Q(c1_q0));
  sg13g2_sdfrbpq_1 c1_1 (.CLK(gated_clk1), .D(zero), .RESET_B(rst_n), .SCD(c1_q0), .SCE(enable), .Q(c1_q1));
  sg13g2_buf_1 out1 (.A(c1_q1), .X(scan_out[1]));

  // chain 2, with the closed clock gate
  sg13g2_slgcp_1 gate2 (.CLK(clk), .GATE(zero), .SCE(zero), .GCLK(gated_clk2));
  sg13g2_sdfrbpq_1 c2_0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(enable), .Q(c2_q0));
  sg13g2_sdfrbpq_1 c2_1 (.CLK(gated_clk2), .D(zero), .RESET_B(rst_n), .SCD(c2_q0), .SCE(enable), .Q(c2_q1));
  sg13g2_sdfrbpq_1 c2_2 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(c2_q1), .SCE(enable), .Q(c2_q2));
  sg13g2_buf_1 out2 (.A(c2_q2), .X(scan_out[2]));

  // chain 3 on pclk
  sg13g2_sdfrbpq_1 c3_0 (.CLK(pclk), .D(zero), .RESET_B(presetn), .SCD(scan_in[3]), .SCE(enable), .Q(c3_q0));
  sg13g2_sdfrbpq_1 c3_1 (.CLK(pclk), .D(zero), .RESET_B(presetn), .SCD(c3_q0), .SCE(enable), .Q(c3_q1));
  sg13g2_buf_1 out3 (.A(c3_q1), .X(scan_out[3]));

  // chains 4 to 7 through the lanes
  harq_lane u_lane0 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[4]), .scan_out(lane_scan_out[0]));
  harq_lane u_lane1 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[5]), .scan_out(lane_scan_out[1]));
  harq_lane u_lane2 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[6]), .scan_out(lane_scan_out[2]));
  harq_lane u_lane3 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in[7]), .scan_out(lane_scan_out[3]));
  sg13g2_sdfrbpq_1 c4_0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(lane_scan_out[0]), .SCE(enable), .Q(tail_q[0]));
  sg13g2_sdfrbpq_1 c5_0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(lane_scan_out[1]), .SCE(enable), .Q(tail_q[1]));
  sg13g2_sdfrbpq_1 c6_0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(lane_scan_out[2]), .SCE(enable), .Q(tail_q[2]));
  sg13g2_sdfrbpq_1 c7_0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(lane_scan_out[3]), .SCE(enable), .Q(tail_q[3]));
  sg13g2_buf_1 out4 (.A(tail_q[0]), .X(scan_out[4]));
  sg13g2_buf_1 out5 (.A(tail_q[1]), .X(scan_out[5]));
  sg13g2_buf_1 out6 (.A(tail_q[2]), .X(scan_out[6]));
  sg13g2_buf_1 out7 (.A(tail_q[3]), .X(scan_out[7]));
endmodule
