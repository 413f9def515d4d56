// One scan chain of two flops, the second of them a spare flop that was
// stitched in, beside a spare flop with its pins tied
module spare_chain (clk_core, core_rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk_core;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0;
 wire zero;
 wire spare_c00_low_0;
 wire spare_c00_high_0;

 sg13g2_tielo tie (.L_LO(zero));
 sg13g2_sdfrbpq_1 flop0 (.CLK(clk_core), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 spare_c00_dff_0 (.CLK(clk_core), .D(spare_c00_low_0), .RESET_B(spare_c00_high_0), .SCD(q0), .SCE(scan_en),
     .Q(scan_out[0]));
 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_low_0));
 sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_high_0));
 sg13g2_sdfrbpq_1 spare_c00_dff_1 (.CLK(spare_c00_low_0), .D(spare_c00_low_0), .RESET_B(spare_c00_high_0),
     .SCD(spare_c00_low_0), .SCE(spare_c00_low_0), .Q());
endmodule
