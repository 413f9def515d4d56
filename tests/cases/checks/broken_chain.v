// Two scan chains of three flops. The second flop of chain 1 takes scan_in[1]
// directly, so that chain shifts in two cycles instead of three.
module broken_chain (clk_core, core_rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk_core;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire clk_buffered;
 wire clk_gated;
 wire q0_0;
 wire q0_1;
 wire q1_0;
 wire q1_1;
 wire zero;

 sg13g2_tielo tie (.L_LO(zero));
 sg13g2_buf_4 clock_buffer (.A(clk_core), .X(clk_buffered));
 sg13g2_slgcp_1 clock_gate (.CLK(clk_buffered), .GATE(zero), .SCE(scan_en), .GCLK(clk_gated));
 sg13g2_sdfrbpq_1 flop0_0 (.CLK(clk_buffered), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0_0));
 sg13g2_sdfrbpq_1 flop0_1 (.CLK(clk_gated), .D(zero), .RESET_B(core_rst_n), .SCD(q0_0), .SCE(scan_en), .Q(q0_1));
 sg13g2_sdfrbpq_1 flop0_2 (.CLK(clk_buffered), .D(zero), .RESET_B(core_rst_n), .SCD(q0_1), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 flop1_0 (.CLK(clk_buffered), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q1_0));
 sg13g2_sdfrbpq_1 flop1_1 (.CLK(clk_gated), .D(q1_0), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q1_1));
 sg13g2_sdfrbpq_1 flop1_2 (.CLK(clk_buffered), .D(zero), .RESET_B(core_rst_n), .SCD(q1_1), .SCE(scan_en), .Q(scan_out[1]));
endmodule
