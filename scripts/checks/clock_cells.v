// Behavioural models of the kit's clock gate, clock mux and tie cells
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_tiehi (output L_HI);
    assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output L_LO);
    assign L_LO = 1'b0;
endmodule
