// The binner turns the FIFO words of a trace into contributions for the even
// and odd accumulate lanes. It skips the range offset, pairs the samples across
// words when the offset is odd, and counts sample pairs to find the position,
// lane and bank address of each contribution. It takes one word every cycle,
// and the contributions of a word leave from registers in the next cycle.
module chan_binner (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        word_valid,
    input  logic [13:0] word_sample0,
    input  logic [13:0] word_sample1,
    input  logic        trace_start,
    input  logic [1:0]  trace_bin_select,
    input  logic [15:0] trace_offset,
    input  logic        trace_first,
    input  logic        trace_pump_on,
    input  logic        trace_buffer,
    input  logic        trace_abort,
    output logic        trace_active,

    output logic        even_valid,
    output logic [8:0]  even_address,
    output logic [15:0] even_value,
    output logic        even_subtract,
    output logic        even_first,
    output logic        even_buffer,

    output logic        odd_valid,
    output logic [8:0]  odd_address,
    output logic [15:0] odd_value,
    output logic        odd_subtract,
    output logic        odd_first,
    output logic        odd_buffer
);

    logic        trace_open;
    logic [1:0]  bin_select;
    logic        odd_offset;
    logic        trace_first_held;
    logic        trace_subtract;
    logic        trace_buffer_held;
    logic [14:0] skip_count;
    logic [11:0] pair_count;
    logic [13:0] held_sample;
    logic [8:0]  contribution_address;

    // Word of the trace
    logic start_word;
    logic trace_word;

    assign start_word = word_valid & trace_start & ~trace_abort;
    assign trace_word = start_word | (word_valid & trace_open & ~trace_abort);

    // Settings of this word
    logic [1:0] word_bin_select;
    logic       word_odd_offset;
    logic       word_skipped;
    logic       emit;

    assign word_bin_select = trace_start ? trace_bin_select : bin_select;
    assign word_odd_offset = trace_start ? trace_offset[0] : odd_offset;
    assign word_skipped = trace_start ? (trace_offset != 16'd0) : (skip_count != 15'd0);
    assign emit = trace_word & ~word_skipped;

    // Sample pair, realigned for an odd offset
    logic [13:0] pair_first;
    logic [13:0] pair_second;
    logic [14:0] pair_sum;

    assign pair_first = word_odd_offset ? held_sample : word_sample0;
    assign pair_second = word_odd_offset ? word_sample0 : word_sample1;
    assign pair_sum = {pair_first[13], pair_first} + {pair_second[13], pair_second};

    // Position of the pair. A trace has 512 B pairs, and at bins of two or
    // more the lane is the lowest bit of the position.
    logic [3:0]  lane_bits;
    logic [11:0] final_pair;
    logic [8:0]  pair_address;
    logic        pair_odd_lane;
    logic        last_pair;

    assign pair_address = 9'(pair_count >> word_bin_select);
    assign lane_bits = {pair_count[2:0], 1'b0};
    assign pair_odd_lane = lane_bits[word_bin_select];
    assign final_pair = (12'd512 << word_bin_select) - 12'd1;
    assign last_pair = pair_count == final_pair;

    logic trace_end;

    assign trace_end = emit & last_pair;

    // A single-sample bin gives one contribution to each lane, wider bins
    // give the pair sum to the lane of the position.
    logic        single_bin;
    logic [15:0] even_value_next;
    logic [15:0] odd_value_next;

    assign single_bin = word_bin_select == 2'd0;
    assign even_value_next = single_bin ? {{2{pair_first[13]}}, pair_first} : {pair_sum[14], pair_sum};
    assign odd_value_next = single_bin ? {{2{pair_second[13]}}, pair_second} : {pair_sum[14], pair_sum};

    // Trace state
    logic trace_open_next;

    assign trace_open_next = (start_word | (trace_open & ~trace_abort)) & ~trace_end;

    // The trace takes the next word while this is high, so a count change in
    // the word right after the last one can already start a trace.
    assign trace_active = trace_open_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_open <= 1'b0;
        end else begin
            trace_open <= trace_open_next;
        end
    end

    // Trace settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_select <= 2'd0;
            odd_offset <= 1'b0;
            trace_first_held <= 1'b0;
            trace_subtract <= 1'b0;
            trace_buffer_held <= 1'b0;
        end else if (start_word) begin
            bin_select <= trace_bin_select;
            odd_offset <= trace_offset[0];
            trace_first_held <= trace_first;
            trace_subtract <= ~trace_pump_on;
            trace_buffer_held <= trace_buffer;
        end
    end

    // Offset words still to skip after the start word, ceil(offset / 2) - 1
    logic [14:0] start_skip_count;

    assign start_skip_count = trace_offset[15:1] - {14'd0, ~trace_offset[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_count <= 15'd0;
        end else if (start_word) begin
            skip_count <= word_skipped ? start_skip_count : 15'd0;
        end else if (trace_word && word_skipped) begin
            skip_count <= skip_count - 15'd1;
        end
    end

    // Pair counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 12'd0;
        end else if (trace_end || trace_abort) begin
            pair_count <= 12'd0;
        end else if (emit) begin
            pair_count <= pair_count + 12'd1;
        end
    end

    // Later sample of the previous word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sample <= 14'd0;
        end else if (word_valid) begin
            held_sample <= word_sample1;
        end
    end

    // Contributions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_valid <= 1'b0;
            odd_valid <= 1'b0;
        end else begin
            even_valid <= emit & (single_bin | ~pair_odd_lane);
            odd_valid <= emit & (single_bin | pair_odd_lane);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            contribution_address <= 9'd0;
            even_value <= 16'd0;
            odd_value <= 16'd0;
        end else if (emit) begin
            contribution_address <= pair_address;
            even_value <= even_value_next;
            odd_value <= odd_value_next;
        end
    end

    assign even_address = contribution_address;
    assign even_subtract = trace_subtract;
    assign even_first = trace_first_held;
    assign even_buffer = trace_buffer_held;

    assign odd_address = contribution_address;
    assign odd_subtract = trace_subtract;
    assign odd_first = trace_first_held;
    assign odd_buffer = trace_buffer_held;

    // Trace control starts no trace while one is open
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(start_word && trace_open))
                else $error("chan_binner: trace_start while a trace is open");
        end
    end

endmodule
