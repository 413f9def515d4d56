// Bad case for the row-settings assertion of chan_readout: a second row
// starts with another shift just before the first read data are scaled.
`timescale 1ns/1ps
module readout_settings_tb;

    localparam real CORE_NS = 8.695;
    localparam int RESET_CYCLES = 4;
    localparam int WATCHDOG_CYCLES = 2000;

    logic        clk = 0;
    logic        rst_n = 0;
    logic        row_start = 0;
    logic        row_buffer = 0;
    logic [5:0]  row_start_step = '0;
    logic        row_empty = 0;
    logic [4:0]  readout_shift = '0;
    logic        readout_active;
    logic        readout_read_enable;
    logic        readout_buffer;
    logic [8:0]  readout_address;
    logic [31:0] even_readout_data;
    logic [31:0] odd_readout_data;
    logic        row_ready = 1;
    logic        row_valid;
    logic [63:0] row_data;
    logic [5:0]  row_step;
    logic [9:0]  row_pos;
    logic        row_last;

    always #(CORE_NS / 2) clk = ~clk;

    chan_readout dut (.*);

    // Read data
    assign even_readout_data = {7'd0, readout_address, 16'h0100};
    assign odd_readout_data = {7'd0, readout_address, 16'h0300};

    // Rows
    // The first read data of a row load the scaled registers at the fourth
    // edge after row_start, so a row_start at the third edge changes the
    // shift one cycle before that load.
    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1;
        repeat (2) @(negedge clk);
        row_start = 1;
        readout_shift = 5'd1;
        @(negedge clk);
        row_start = 0;
        repeat (2) @(negedge clk);
        row_start = 1;
        readout_shift = 5'd2;
        @(negedge clk);
        row_start = 0;
        @(posedge clk iff (row_valid && row_last));
        repeat (4) @(negedge clk);
        $finish;
    end

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $fatal(1, "readout_settings_tb: watchdog, no last beat after %0d cycles", WATCHDOG_CYCLES);
    end

endmodule
