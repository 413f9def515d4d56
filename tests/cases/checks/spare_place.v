// A launching and a capturing flop on clk_core, a flop whose clock pin is
// tied low, and a spare cluster whose flop takes no clock
module spare_place (clk_core, rst_n, data_in, data_out);
 input clk_core;
 input rst_n;
 input data_in;
 output data_out;
 wire launch_q;
 wire zero;
 wire idle_q;
 wire spare_c00_low_0;
 wire spare_c00_high_0;

 sg13g2_dfrbpq_1 launch (.CLK(clk_core), .D(data_in), .RESET_B(rst_n), .Q(launch_q));
 sg13g2_dfrbpq_1 capture (.CLK(clk_core), .D(launch_q), .RESET_B(rst_n), .Q(data_out));
 sg13g2_tielo tie (.L_LO(zero));
 sg13g2_dfrbpq_1 idle (.CLK(zero), .D(launch_q), .RESET_B(rst_n), .Q(idle_q));

 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_low_0));
 sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_high_0));
 sg13g2_sdfrbpq_1 spare_c00_dff_0 (.CLK(spare_c00_low_0), .D(spare_c00_low_0), .SCD(spare_c00_low_0), .SCE(spare_c00_low_0),
     .RESET_B(spare_c00_high_0), .Q());
 sg13g2_sdfrbpq_1 spare_c00_dff_1 (.CLK(spare_c00_low_0), .D(spare_c00_low_0), .SCD(spare_c00_low_0), .SCE(spare_c00_low_0),
     .RESET_B(spare_c00_high_0), .Q());
 sg13g2_nand2_1 spare_c00_nand2_0 (.A(spare_c00_low_0), .B(spare_c00_low_0), .Y());
 sg13g2_dlygate4sd3_1 spare_c00_dly_0 (.A(spare_c00_low_0), .X());
endmodule
