// Behavioural models of the kit's clock gate and clock mux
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
