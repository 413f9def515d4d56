// A hardened channel and one flop on the same clock
module wide_block_top (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire chan_clk;
 wire one;

 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_buf_8 clock_buffer (.A(clk_core), .X(chan_clk));
 sacc_channel u_chan0 (.clk_core(chan_clk));
 sg13g2_dfrbpq_1 top_flop (.CLK(clk_core), .D(data_in), .RESET_B(one), .Q(data_out));
endmodule
