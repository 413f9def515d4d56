// Channel registers on the four-phase csr bus
module chan_csr (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    output logic [1:0]  bin_select,
    output logic [15:0] range_offset,
    output logic [4:0]  readout_shift,

    input  logic [2:0]  missed_traces,
    input  logic [1:0]  refused_triggers,
    input  logic [3:0]  dropped_increment,
    input  logic [1:0]  overrange_samples,
    input  logic        marked_row,
    input  logic [5:0]  marked_step,

    input  logic        chan_free,
    input  logic        chan_busy,
    input  logic        trace_active,
    input  logic        adc_resuming,
    input  logic        readout_active
);

    localparam logic [7:0] BIN_SELECT = 8'h00;
    localparam logic [7:0] RANGE_OFFSET = 8'h01;
    localparam logic [7:0] READOUT_SHIFT = 8'h02;
    localparam logic [7:0] CHAN_STATUS = 8'h03;
    localparam logic [7:0] MISSED_TRACES = 8'h04;
    localparam logic [7:0] REFUSED_TRIGGERS = 8'h05;
    localparam logic [7:0] DROPPED_WORDS = 8'h06;
    localparam logic [7:0] OVERRANGE_SAMPLES = 8'h07;
    localparam logic [7:0] MARKED_ROWS = 8'h08;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {13'd0, increment};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // Bus registers
    logic        request;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= 8'd0;
            request_data <= 32'd0;
        end else begin
            request <= csr_req;
            request_write <= csr_write;
            request_address <= csr_addr;
            request_data <= csr_wdata;
        end
    end

    // One access for each rising request
    logic access;
    logic write_strobe;

    assign access = request & ~csr_ack;
    assign write_strobe = access & request_write;

    // Settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_select <= 2'd0;
            range_offset <= 16'd0;
            readout_shift <= 5'd0;
        end else if (write_strobe) begin
            case (request_address)
                BIN_SELECT: bin_select <= request_data[1:0];
                RANGE_OFFSET: range_offset <= request_data[15:0];
                READOUT_SHIFT: readout_shift <= request_data[4:0];
                default: begin
                end
            endcase
        end
    end

    // Counters, where a write clears and wins over a count
    logic [15:0] missed_count;
    logic [15:0] refused_count;
    logic [15:0] dropped_count;
    logic [15:0] overrange_count;
    logic [15:0] marked_count;
    logic [5:0]  marked_last_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missed_count <= 16'd0;
            refused_count <= 16'd0;
            dropped_count <= 16'd0;
            overrange_count <= 16'd0;
            marked_count <= 16'd0;
            marked_last_step <= 6'd0;
        end else begin
            if (write_strobe && request_address == MISSED_TRACES) begin
                missed_count <= 16'd0;
            end else begin
                missed_count <= saturating_add(missed_count, {1'b0, missed_traces});
            end

            if (write_strobe && request_address == REFUSED_TRIGGERS) begin
                refused_count <= 16'd0;
            end else begin
                refused_count <= saturating_add(refused_count, {2'b00, refused_triggers});
            end

            if (write_strobe && request_address == DROPPED_WORDS) begin
                dropped_count <= 16'd0;
            end else begin
                dropped_count <= saturating_add(dropped_count, dropped_increment);
            end

            if (write_strobe && request_address == OVERRANGE_SAMPLES) begin
                overrange_count <= 16'd0;
            end else begin
                overrange_count <= saturating_add(overrange_count, {2'b00, overrange_samples});
            end

            if (write_strobe && request_address == MARKED_ROWS) begin
                marked_count <= 16'd0;
                marked_last_step <= 6'd0;
            end else if (marked_row) begin
                marked_count <= saturating_add(marked_count, 4'd1);
                marked_last_step <= marked_step;
            end
        end
    end

    // Read data
    logic [31:0] read_value;

    always_comb begin
        case (request_address)
            BIN_SELECT: read_value = {30'd0, bin_select};
            RANGE_OFFSET: read_value = {16'd0, range_offset};
            READOUT_SHIFT: read_value = {27'd0, readout_shift};
            CHAN_STATUS: read_value = {27'd0, readout_active, adc_resuming, trace_active, chan_busy, chan_free};
            MISSED_TRACES: read_value = {16'd0, missed_count};
            REFUSED_TRIGGERS: read_value = {16'd0, refused_count};
            DROPPED_WORDS: read_value = {16'd0, dropped_count};
            OVERRANGE_SAMPLES: read_value = {16'd0, overrange_count};
            MARKED_ROWS: read_value = {10'd0, marked_last_step, marked_count};
            default: read_value = 32'd0;
        endcase
    end

    // Acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csr_ack <= 1'b0;
            csr_rdata <= 32'd0;
        end else begin
            csr_ack <= request;
            if (access && !request_write) begin
                csr_rdata <= read_value;
            end
        end
    end

endmodule
