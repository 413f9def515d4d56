// Four-state check of sacc_top: no single-bit output is X or Z after reset
`timescale 1ns/1ps
module four_state_tb;

    localparam real CORE_NS = 8.695;
    localparam real CFG_NS = 20.0;
    localparam real ADC_NS = 12.5;
    // Every reset pin is held for 16 core cycles (139 ns), over the specified 100 ns.
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 400;
    localparam int SETTLE_CYCLES = 80;

    logic        clk_core = 0;
    logic        core_rst_n = 1;
    logic        cfg_clk = 0;
    logic        cfg_rst_n = 1;
    logic        reg_req = 0;
    logic        reg_write = 0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        synth_req;
    logic [5:0]  synth_step;
    logic        synth_ack = 0;
    logic        synth_trig;
    logic        synth_pump_on;
    logic        adc0_clk = 0;
    logic        adc1_clk = 0;
    logic        adc2_clk = 0;
    logic        adc3_clk = 0;
    logic        adc0_rst_n = 1;
    logic        adc1_rst_n = 1;
    logic        adc2_rst_n = 1;
    logic        adc3_rst_n = 1;
    logic [27:0] adc0_data = '0;
    logic [27:0] adc1_data = '0;
    logic [27:0] adc2_data = '0;
    logic [27:0] adc3_data = '0;
    logic [1:0]  adc0_ovr = '0;
    logic [1:0]  adc1_ovr = '0;
    logic [1:0]  adc2_ovr = '0;
    logic [1:0]  adc3_ovr = '0;
    logic        row_valid;
    logic        row_ready = 1;
    logic [63:0] row_data;
    logic [1:0]  row_chan;
    logic [5:0]  row_step;
    logic [9:0]  row_pos;
    logic        row_last;
    logic        tile_valid = 0;
    logic        tile_ready;
    logic [63:0] tile_data = '0;
    logic [1:0]  tile_chan = '0;
    logic [5:0]  tile_step = '0;
    logic [9:0]  tile_pos = '0;
    logic        tile_last = 0;
    logic        spec_valid;
    logic        spec_ready = 1;
    logic [63:0] spec_data;
    logic [1:0]  spec_chan;
    logic [9:0]  spec_pos;
    logic [5:0]  spec_step;
    logic        spec_last;
    logic        test_mode = 0;
    logic        scan_en = 0;
    logic [33:0] scan_in = '0;
    logic [33:0] scan_out;

    sacc_top dut (.*);

    // clocks, each ADC at its own phase
    always #(CORE_NS / 2) clk_core = !clk_core;
    always #(CFG_NS / 2) cfg_clk = !cfg_clk;
    initial begin
        #1.3 forever #(ADC_NS / 2) adc0_clk = !adc0_clk;
    end
    initial begin
        #4.1 forever #(ADC_NS / 2) adc1_clk = !adc1_clk;
    end
    initial begin
        #7.7 forever #(ADC_NS / 2) adc2_clk = !adc2_clk;
    end
    initial begin
        #10.9 forever #(ADC_NS / 2) adc3_clk = !adc3_clk;
    end

    // ADC samples: a known ramp on each channel
    always @(posedge adc0_clk) #1 adc0_data <= adc0_data + 28'h0010_003;
    always @(posedge adc1_clk) #1 adc1_data <= adc1_data + 28'h0020_005;
    always @(posedge adc2_clk) #1 adc2_data <= adc2_data + 28'h0030_007;
    always @(posedge adc3_clk) #1 adc3_data <= adc3_data + 28'h0040_009;

    // synthesizer: acknowledges two cycles after the request
    logic [1:0] request_delay = '0;
    always @(posedge clk_core) begin
        request_delay <= {request_delay[0], synth_req === 1'b1};
        #1 synth_ack <= request_delay[1];
    end

    // output check on every core cycle
    logic [8:0] watched;
    assign watched = {reg_ack, synth_req, synth_trig, synth_pump_on, row_valid, row_last, tile_ready, spec_valid, spec_last};

    function automatic string watched_name(input int index);
        case (index)
            0: return "reg_ack";
            1: return "synth_req";
            2: return "synth_trig";
            3: return "synth_pump_on";
            4: return "row_valid";
            5: return "row_last";
            6: return "tile_ready";
            7: return "spec_valid";
            default: return "spec_last";
        endcase
    endfunction

    bit checking = 0;
    int cycles = 0;
    int unknown = 0;
    int seen_high[9];
    int unknown_count[9];

    always @(negedge clk_core) begin
        if (checking) begin
            cycles++;
            for (int bit_index = 0; bit_index < 9; bit_index++) begin
                if (watched[8 - bit_index] === 1'bx || watched[8 - bit_index] === 1'bz) begin
                    unknown++;
                    unknown_count[bit_index]++;
                    if (unknown_count[bit_index] == 1)
                        $display("UNKNOWN %s = %b at %0t ps", watched_name(bit_index), watched[8 - bit_index], $time);
                end else if (watched[8 - bit_index] === 1'b1) begin
                    seen_high[bit_index]++;
                end
            end
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] value);
        @(posedge cfg_clk);
        #1;
        reg_write = 1;
        reg_addr = address;
        reg_wdata = value;
        reg_req = 1;
        wait (reg_ack === 1'b1);
        @(posedge cfg_clk);
        #1;
        reg_req = 0;
        wait (reg_ack === 1'b0);
    endtask

    // one reset pin low, in the order core, cfg, adc0 to adc3
    task automatic pulse_reset(input int index, input string name);
        @(posedge clk_core);
        #2;
        {core_rst_n, cfg_rst_n, adc0_rst_n, adc1_rst_n, adc2_rst_n, adc3_rst_n} = ~(6'b100000 >> index);
        core_cycles(RESET_CYCLES);
        #2;
        {core_rst_n, cfg_rst_n, adc0_rst_n, adc1_rst_n, adc2_rst_n, adc3_rst_n} = '1;
        $display("reset %s released at %0t ps", name, $time);
        core_cycles(SETTLE_CYCLES);
    endtask

    // A handshake that never completes ends the run without its summary line.
    initial begin
        core_cycles(4000);
        $display("run stopped after 4000 core cycles");
        $finish;
    end

    // The pins fall after time 0, so that every asynchronous reset sees its edge.
    initial begin
        #1;
        {core_rst_n, cfg_rst_n, adc0_rst_n, adc1_rst_n, adc2_rst_n, adc3_rst_n} = '0;
        core_cycles(RESET_CYCLES);
        #2;
        {core_rst_n, cfg_rst_n, adc0_rst_n, adc1_rst_n, adc2_rst_n, adc3_rst_n} = '1;
        checking = 1;
        $display("every reset released at %0t ps", $time);

        // a sweep with short trigger intervals, so that the control outputs move
        register_write(16'h0003, 32'd16);
        register_write(16'h0002, 32'd4);
        register_write(16'h0001, 32'd1);
        core_cycles(RUN_CYCLES);

        // each reset alone, in mid-sweep
        pulse_reset(0, "core_rst_n");
        register_write(16'h0001, 32'd1);
        core_cycles(SETTLE_CYCLES);
        pulse_reset(1, "cfg_rst_n");
        pulse_reset(2, "adc0_rst_n");
        pulse_reset(3, "adc1_rst_n");
        pulse_reset(4, "adc2_rst_n");
        pulse_reset(5, "adc3_rst_n");

        for (int bit_index = 0; bit_index < 9; bit_index++)
            $display("OUTPUT %s high %0d unknown %0d", watched_name(bit_index), seen_high[bit_index],
                     unknown_count[bit_index]);
        $display("FOUR_STATE cycles %0d outputs 9 unknown %0d", cycles, unknown);
        $finish;
    end

endmodule
