// A partition with a core-clock path through four buffers, and an ADC-clock
// flop pair whose capture clock runs through three delay cells
module sacc_channel (clk_core, adc_clk, rst_n, d_in, q_out, adc_in, adc_out);
 input clk_core;
 input adc_clk;
 input rst_n;
 input d_in;
 output q_out;
 input adc_in;
 output adc_out;
 wire [4:0] core_chain;
 wire [3:0] late_clock;
 wire adc_first;

 sg13g2_dfrbpq_1 core_launch (.CLK(clk_core), .D(d_in), .RESET_B(rst_n), .Q(core_chain[0]));
 sg13g2_buf_1 core_buffer0 (.A(core_chain[0]), .X(core_chain[1]));
 sg13g2_buf_1 core_buffer1 (.A(core_chain[1]), .X(core_chain[2]));
 sg13g2_buf_1 core_buffer2 (.A(core_chain[2]), .X(core_chain[3]));
 sg13g2_buf_1 core_buffer3 (.A(core_chain[3]), .X(core_chain[4]));
 sg13g2_dfrbpq_1 core_capture (.CLK(clk_core), .D(core_chain[4]), .RESET_B(rst_n), .Q(q_out));

 assign late_clock[0] = adc_clk;
 sg13g2_dlygate4sd3_1 clock_delay0 (.A(late_clock[0]), .X(late_clock[1]));
 sg13g2_dlygate4sd3_1 clock_delay1 (.A(late_clock[1]), .X(late_clock[2]));
 sg13g2_dlygate4sd3_1 clock_delay2 (.A(late_clock[2]), .X(late_clock[3]));
 sg13g2_dfrbpq_1 adc_launch (.CLK(adc_clk), .D(adc_in), .RESET_B(rst_n), .Q(adc_first));
 sg13g2_dfrbpq_1 adc_capture (.CLK(late_clock[3]), .D(adc_first), .RESET_B(rst_n), .Q(adc_out));
endmodule
