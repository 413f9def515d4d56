// Two partitions in a row between a launching and a capturing flop
module flat_top (clk_core, adc_clk, rst_n, data_in, data_out, adc_in, adc_out);
 input clk_core;
 input adc_clk;
 input rst_n;
 input data_in;
 output data_out;
 input adc_in;
 output [1:0] adc_out;
 wire [2:0] link;

 sg13g2_dfrbpq_1 top_launch (.CLK(clk_core), .D(data_in), .RESET_B(rst_n), .Q(link[0]));
 sacc_channel u_chan0 (.clk_core(clk_core), .adc_clk(adc_clk), .rst_n(rst_n), .d_in(link[0]), .q_out(link[1]),
     .adc_in(adc_in), .adc_out(adc_out[0]));
 sacc_channel u_chan1 (.clk_core(clk_core), .adc_clk(adc_clk), .rst_n(rst_n), .d_in(link[1]), .q_out(link[2]),
     .adc_in(adc_in), .adc_out(adc_out[1]));
 sg13g2_dfrbpq_1 top_capture (.CLK(clk_core), .D(link[2]), .RESET_B(rst_n), .Q(data_out));
endmodule
