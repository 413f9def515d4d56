// The same word loaded under the valid alone, with rst_a_n's synchronizer clearing a flag
module reset_sync_enable_good (clk, rst_a_n, rst_b_n, test_mode, scan_en, load, d, q, flag);
 input clk;
 input rst_a_n;
 input rst_b_n;
 input test_mode;
 input scan_en;
 input load;
 input d;
 output q;
 output flag;
 wire one;
 wire stage1;
 wire stage2;
 wire rst_a_sync_n;
 wire valid_b;
 wire held_next;

 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dfrbpq_1 \u_sync_a.stage1 (.CLK(clk), .D(one), .RESET_B(rst_a_n), .Q(stage1));
 sg13g2_dfrbpq_1 \u_sync_a.stage2 (.CLK(clk), .D(stage1), .RESET_B(rst_a_n), .Q(stage2));
 sg13g2_mux2_1 \u_sync_a.bypass (.A0(stage2), .A1(rst_a_n), .S(test_mode), .X(rst_a_sync_n));
 sg13g2_dfrbpq_1 flag_a_reg (.CLK(clk), .D(load), .RESET_B(rst_a_sync_n), .Q(flag));
 sg13g2_dfrbpq_1 valid_b_reg (.CLK(clk), .D(load), .RESET_B(rst_b_n), .Q(valid_b));
 sg13g2_mux2_1 held_mux (.A0(q), .A1(d), .S(valid_b), .X(held_next));
 sg13g2_dfrbpq_1 held_reg (.CLK(clk), .D(held_next), .RESET_B(one), .Q(q));
endmodule
