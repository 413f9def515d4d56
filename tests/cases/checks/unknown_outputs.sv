// sacc_top with an unreset output flop and an undriven output
module sacc_top (
    input  logic        clk_core,
    input  logic        core_rst_n,

    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        synth_req,
    output logic [5:0]  synth_step,
    input  logic        synth_ack,
    output logic        synth_trig,
    output logic        synth_pump_on,

    input  logic        adc0_clk,
    input  logic        adc0_rst_n,
    input  logic [27:0] adc0_data,
    input  logic [1:0]  adc0_ovr,

    input  logic        adc1_clk,
    input  logic        adc1_rst_n,
    input  logic [27:0] adc1_data,
    input  logic [1:0]  adc1_ovr,

    input  logic        adc2_clk,
    input  logic        adc2_rst_n,
    input  logic [27:0] adc2_data,
    input  logic [1:0]  adc2_ovr,

    input  logic        adc3_clk,
    input  logic        adc3_rst_n,
    input  logic [27:0] adc3_data,
    input  logic [1:0]  adc3_ovr,

    output logic        row_valid,
    input  logic        row_ready,
    output logic [63:0] row_data,
    output logic [1:0]  row_chan,
    output logic [5:0]  row_step,
    output logic [9:0]  row_pos,
    output logic        row_last,

    input  logic        tile_valid,
    output logic        tile_ready,
    input  logic [63:0] tile_data,
    input  logic [1:0]  tile_chan,
    input  logic [5:0]  tile_step,
    input  logic [9:0]  tile_pos,
    input  logic        tile_last,

    output wire         spec_valid,
    input  logic        spec_ready,
    output logic [63:0] spec_data,
    output logic [1:0]  spec_chan,
    output logic [9:0]  spec_pos,
    output logic [5:0]  spec_step,
    output logic        spec_last,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [33:0] scan_in,
    output logic [33:0] scan_out
);

    // synth_trig comes from a flop without a reset, and spec_valid is never driven
    logic trigger_pending;

    always_ff @(posedge clk_core) begin
        trigger_pending <= !trigger_pending;
    end

    assign synth_trig = trigger_pending;
    assign reg_ack = reg_req;
    assign reg_rdata = '0;
    assign synth_req = 1'b0;
    assign synth_step = '0;
    assign synth_pump_on = 1'b0;
    assign row_valid = 1'b0;
    assign row_data = '0;
    assign row_chan = '0;
    assign row_step = '0;
    assign row_pos = '0;
    assign row_last = 1'b0;
    assign tile_ready = 1'b1;
    assign spec_data = '0;
    assign spec_chan = '0;
    assign spec_pos = '0;
    assign spec_step = '0;
    assign spec_last = 1'b0;
    assign scan_out = '0;

endmodule
