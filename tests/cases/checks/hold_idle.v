// Two hold cells between a launching and a capturing flop, a third whose
// only load is a gate that drives nothing, and a spare delay cell
module hold_idle (clk_core, rst_n, data_in, data_out);
 input clk_core;
 input rst_n;
 input data_in;
 output data_out;
 wire launch_q;
 wire padded_1;
 wire padded_2;
 wire stray_in;
 wire stray_out;
 wire spare_c00_low_0;

 sg13g2_dfrbpq_1 launch (.CLK(clk_core), .D(data_in), .RESET_B(rst_n), .Q(launch_q));
 sg13g2_dlygate4sd3_1 hold1 (.A(launch_q), .X(padded_1));
 sg13g2_dlygate4sd3_1 hold2 (.A(padded_1), .X(padded_2));
 sg13g2_dfrbpq_1 capture (.CLK(clk_core), .D(padded_2), .RESET_B(rst_n), .Q(data_out));
 sg13g2_dlygate4sd3_1 hold3 (.A(launch_q), .X(stray_in));
 sg13g2_nand2_1 stray (.A(stray_in), .B(rst_n), .Y(stray_out));
 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_low_0));
 sg13g2_dlygate4sd3_1 spare_c00_dly_0 (.A(spare_c00_low_0), .X());
endmodule
