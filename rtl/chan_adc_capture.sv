// ADC pin registers and FIFO words tagged with the synchronized trigger count
module chan_adc_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [27:0] adc_data,
    input  logic [1:0]  adc_ovr,
    input  logic [1:0]  trigger_count,

    output logic        write_valid,
    output logic [31:0] write_word
);

    // Pin registers
    logic [27:0] data_in;
    logic [1:0]  ovr_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_in <= 28'd0;
            ovr_in <= 2'd0;
        end else begin
            data_in <= adc_data;
            ovr_in <= adc_ovr;
        end
    end

    // Trigger count crossing, a Gray code from a clk_core flop
    logic [1:0] count_sync;

    bit_synchronizer #(
        .WIDTH (2)
    ) u_count_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (trigger_count),
        .sync_out (count_sync)
    );

    // Write nothing for the first four cycles after reset, so that the
    // count synchronizer has refilled before the first word leaves.
    logic [1:0] startup_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup_count <= 2'd0;
            write_valid <= 1'b0;
        end else if (!write_valid) begin
            startup_count <= startup_count + 2'd1;
            write_valid <= startup_count == 2'd3;
        end
    end

    assign write_word = {count_sync, ovr_in, data_in};

endmodule
