// One accumulate lane holds the even or the odd bank of both row buffers and
// adds contributions into them in four stages: C0 reads the old sum, C1
// captures it at the SRAM pins, C2 adds or subtracts with saturation into the
// sum register, and C3 writes the sum register back through port B. A
// contribution to the same address and buffer as the lane's previous one takes
// the sum register instead (forwarding, ahead of the zero of a first trace),
// and neither a forwarding nor a first contribution enables port A.
module chan_accum_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        contribution_valid,
    input  logic [8:0]  contribution_address,
    input  logic [15:0] contribution_value,
    input  logic        contribution_subtract,
    input  logic        contribution_first,
    input  logic        contribution_buffer,
    input  logic        clear_history,
    output logic        lane_idle,

    input  logic        readout_read_enable,
    input  logic        readout_buffer,
    input  logic [8:0]  readout_address,
    output logic [31:0] readout_data
);

    // C0: forwarding decision
    logic       history_valid;
    logic [8:0] history_address;
    logic       history_buffer;
    logic       forward;
    logic       lane_read;

    assign forward = history_valid & (history_address == contribution_address) & (history_buffer == contribution_buffer);
    assign lane_read = contribution_valid & ~forward & ~contribution_first;

    // A contribution in the cycle of clear_history still forwards from the
    // one before, and no later contribution forwards from either.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= 1'b0;
        end else begin
            history_valid <= ~clear_history & (history_valid | contribution_valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_address <= 9'd0;
            history_buffer <= 1'b0;
        end else if (contribution_valid) begin
            history_address <= contribution_address;
            history_buffer <= contribution_buffer;
        end
    end

    // C0: port A of both banks
    logic        lane_on_bank0;
    logic        lane_on_bank1;
    logic        readout_on_bank0;
    logic        readout_on_bank1;
    logic        bank0_read_enable;
    logic        bank1_read_enable;
    logic [8:0]  bank0_read_address;
    logic [8:0]  bank1_read_address;
    logic [31:0] bank0_read_data;
    logic [31:0] bank1_read_data;

    assign lane_on_bank0 = contribution_valid & ~contribution_buffer;
    assign lane_on_bank1 = contribution_valid & contribution_buffer;
    assign readout_on_bank0 = readout_read_enable & ~readout_buffer;
    assign readout_on_bank1 = readout_read_enable & readout_buffer;

    assign bank0_read_enable = (lane_read & ~contribution_buffer) | readout_on_bank0;
    assign bank1_read_enable = (lane_read & contribution_buffer) | readout_on_bank1;
    assign bank0_read_address = lane_on_bank0 ? contribution_address : readout_address;
    assign bank1_read_address = lane_on_bank1 ? contribution_address : readout_address;

    // C1
    logic        c1_valid;
    logic [8:0]  c1_address;
    logic        c1_buffer;
    logic [15:0] c1_value;
    logic        c1_subtract;
    logic        c1_forward;
    logic        c1_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
            c1_address <= 9'd0;
            c1_buffer <= 1'b0;
            c1_value <= 16'd0;
            c1_subtract <= 1'b0;
            c1_forward <= 1'b0;
            c1_read <= 1'b0;
        end else begin
            c1_valid <= contribution_valid;
            c1_address <= contribution_address;
            c1_buffer <= contribution_buffer;
            c1_value <= contribution_value;
            c1_subtract <= contribution_subtract;
            c1_forward <= forward;
            c1_read <= lane_read;
        end
    end

    // Read data straight into flops at the SRAM pins
    logic [31:0] bank0_capture;
    logic [31:0] bank1_capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_capture <= 32'd0;
            bank1_capture <= 32'd0;
        end else begin
            bank0_capture <= bank0_read_data;
            bank1_capture <= bank1_read_data;
        end
    end

    // C2 operands. A cycle without a contribution adds zero to the sum
    // register, so the loop needs no load enable.
    logic [16:0] c1_addend;
    logic        c2_valid;
    logic [8:0]  c2_address;
    logic        c2_buffer;
    logic [16:0] c2_addend;
    logic        c2_take_sum;
    logic        c2_take_bank0;
    logic        c2_take_bank1;

    assign c1_addend = c1_subtract ? -{c1_value[15], c1_value} : {c1_value[15], c1_value};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
            c2_address <= 9'd0;
            c2_buffer <= 1'b0;
            c2_addend <= 17'd0;
            c2_take_sum <= 1'b1;
            c2_take_bank0 <= 1'b0;
            c2_take_bank1 <= 1'b0;
        end else begin
            c2_valid <= c1_valid;
            c2_address <= c1_address;
            c2_buffer <= c1_buffer;
            c2_addend <= c1_valid ? c1_addend : 17'd0;
            c2_take_sum <= c1_forward | ~c1_valid;
            c2_take_bank0 <= c1_read & ~c1_buffer;
            c2_take_bank1 <= c1_read & c1_buffer;
        end
    end

    // C2: add loop, old sum is zero when no select is set
    logic [31:0] sum;
    logic [31:0] old_sum;

    assign old_sum = ({32{c2_take_sum}} & sum) | ({32{c2_take_bank0}} & bank0_capture) | ({32{c2_take_bank1}} & bank1_capture);

    // The addend has 17 bits, so the upper 15 bits of the sum only step by
    // one. Both steps and their overflow are formed beside the low add and
    // picked by its carry, which keeps a 17-bit carry chain in the loop.
    logic [17:0] low_total;
    logic [14:0] old_high;
    logic [14:0] high_up;
    logic [14:0] high_down;
    logic        high_at_top;
    logic        high_at_bottom;
    logic        carry;
    logic        negative;
    logic [14:0] high;
    logic        overflow_up;
    logic        overflow_down;

    assign low_total = {1'b0, old_sum[16:0]} + {1'b0, c2_addend};
    assign old_high = old_sum[31:17];
    assign high_up = old_high + 15'd1;
    assign high_down = old_high - 15'd1;
    assign high_at_top = old_high == 15'h3fff;
    assign high_at_bottom = old_high == 15'h4000;
    assign carry = low_total[17];
    assign negative = c2_addend[16];
    assign high = (carry == negative) ? old_high : (carry ? high_up : high_down);
    assign overflow_up = carry & ~negative & high_at_top;
    assign overflow_down = ~carry & negative & high_at_bottom;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= 32'd0;
        end else if (overflow_up) begin
            sum <= 32'h7fffffff;
        end else if (overflow_down) begin
            sum <= 32'h80000000;
        end else begin
            sum <= {high, low_total[16:0]};
        end
    end

    // C3
    logic       c3_valid;
    logic [8:0] c3_address;
    logic       c3_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c3_valid <= 1'b0;
            c3_address <= 9'd0;
            c3_buffer <= 1'b0;
        end else begin
            c3_valid <= c2_valid;
            c3_address <= c2_address;
            c3_buffer <= c2_buffer;
        end
    end

    // Banks. Port B data is the sum register alone, so hold buffers on that
    // branch stay out of the loop.
    sram_2p_512x32 u_bank0 (
        .clk           (clk),
        .read_enable   (bank0_read_enable),
        .read_address  (bank0_read_address),
        .read_data     (bank0_read_data),
        .write_enable  (c3_valid & ~c3_buffer),
        .write_address (c3_address),
        .write_data    (sum)
    );

    sram_2p_512x32 u_bank1 (
        .clk           (clk),
        .read_enable   (bank1_read_enable),
        .read_address  (bank1_read_address),
        .read_data     (bank1_read_data),
        .write_enable  (c3_valid & c3_buffer),
        .write_address (c3_address),
        .write_data    (sum)
    );

    // Readout data, two cycles after the request
    logic readout_select1;
    logic readout_select2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_select1 <= 1'b0;
            readout_select2 <= 1'b0;
        end else begin
            readout_select1 <= readout_buffer;
            readout_select2 <= readout_select1;
        end
    end

    assign readout_data = readout_select2 ? bank1_capture : bank0_capture;

    assign lane_idle = ~(contribution_valid | c1_valid | c2_valid | c3_valid);

    // The readout reads only the buffer that is not being accumulated
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(lane_on_bank0 && readout_on_bank0) && !(lane_on_bank1 && readout_on_bank1))
                else $error("chan_accum_lane: readout and contribution on one bank");
        end
    end

endmodule
