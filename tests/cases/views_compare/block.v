// A flop behind three delay cells of clock tree, with a buffer at its input and output
module block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire data_d;
  wire data_q;
  sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clk), .X(clock_1));
  sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clock_1), .X(clock_2));
  sg13g2_dlygate4sd3_1 clock_delay_3 (.A(clock_2), .X(clock_3));
  sg13g2_buf_1 input_buffer (.A(data_in), .X(data_d));
  sg13g2_dfrbpq_1 data_reg (.CLK(clock_3), .D(data_d), .RESET_B(1'b1), .Q(data_q));
  sg13g2_buf_1 output_buffer (.A(data_q), .X(data_out));
endmodule
