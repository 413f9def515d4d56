// One flop behind ten delay cells and one straight on the clock pin
module slow_clock_branch (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire [10:0] branch;
 wire [1:0] sample;
 wire one;

 assign branch[0] = clk_core;
 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dlygate4sd3_1 delay0 (.A(branch[0]), .X(branch[1]));
 sg13g2_dlygate4sd3_1 delay1 (.A(branch[1]), .X(branch[2]));
 sg13g2_dlygate4sd3_1 delay2 (.A(branch[2]), .X(branch[3]));
 sg13g2_dlygate4sd3_1 delay3 (.A(branch[3]), .X(branch[4]));
 sg13g2_dlygate4sd3_1 delay4 (.A(branch[4]), .X(branch[5]));
 sg13g2_dlygate4sd3_1 delay5 (.A(branch[5]), .X(branch[6]));
 sg13g2_dlygate4sd3_1 delay6 (.A(branch[6]), .X(branch[7]));
 sg13g2_dlygate4sd3_1 delay7 (.A(branch[7]), .X(branch[8]));
 sg13g2_dlygate4sd3_1 delay8 (.A(branch[8]), .X(branch[9]));
 sg13g2_dlygate4sd3_1 delay9 (.A(branch[9]), .X(branch[10]));
 sg13g2_dfrbpq_1 late_flop (.CLK(branch[10]), .D(data_in), .RESET_B(one), .Q(sample[0]));
 sg13g2_dfrbpq_1 early_flop (.CLK(clk_core), .D(sample[0]), .RESET_B(one), .Q(sample[1]));
 sg13g2_buf_1 out_buffer (.A(sample[1]), .X(data_out));
endmodule
