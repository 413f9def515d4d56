// The readout sends a finished row buffer out on the row port, one beat of four
// positions at a time. Beat b reads bank addresses 2b and 2b+1 of both lanes in
// two cycles, and each sum is shifted, rounded half up and saturated to 16 bits
// on its way into a four-beat output queue. A beat is read only when the queue
// has room for it and every beat ahead of it, and it leaves two cycles after
// the row_ready credit that allows it.
module chan_readout (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        row_start,
    input  logic        row_buffer,
    input  logic [5:0]  row_start_step,
    input  logic        row_empty,
    input  logic [4:0]  readout_shift,
    output logic        readout_active,

    output logic        readout_read_enable,
    output logic        readout_buffer,
    output logic [8:0]  readout_address,
    input  logic [31:0] even_readout_data,
    input  logic [31:0] odd_readout_data,

    input  logic        row_ready,
    output logic        row_valid,
    output logic [63:0] row_data,
    output logic [5:0]  row_step,
    output logic [9:0]  row_pos,
    output logic        row_last
);

    localparam int QUEUE_DEPTH = 4;

    // Row settings
    logic       empty_row;
    logic [4:0] shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_buffer <= 1'b0;
            row_step <= 6'd0;
            empty_row <= 1'b0;
            shift <= 5'd0;
        end else if (row_start) begin
            readout_buffer <= row_buffer;
            row_step <= row_start_step;
            empty_row <= row_empty;
            shift <= readout_shift;
        end
    end

    // Read issue. The address register starts at 511, so the first read of a
    // row is at address 0. The second read of a beat follows the first at once.
    logic       reads_pending;
    logic       issue_valid;
    logic [2:0] reserved_beats;
    logic       pop;
    logic [8:0] next_address;
    logic       issue;
    logic       beat_begins;

    assign next_address = readout_address + 9'd1;
    assign issue = reads_pending & (next_address[0] | (reserved_beats < 3'(QUEUE_DEPTH)));
    assign beat_begins = issue & ~next_address[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_pending <= 1'b0;
            readout_address <= 9'h1ff;
        end else if (row_start) begin
            reads_pending <= 1'b1;
            readout_address <= 9'h1ff;
        end else if (issue) begin
            reads_pending <= ~&next_address;
            readout_address <= next_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            readout_read_enable <= 1'b0;
        end else begin
            issue_valid <= issue;
            readout_read_enable <= issue & ~empty_row;
        end
    end

    // Beats read or queued but not yet sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_beats <= 3'd0;
        end else if (beat_begins && !pop) begin
            reserved_beats <= reserved_beats + 3'd1;
        end else if (pop && !beat_begins) begin
            reserved_beats <= reserved_beats - 3'd1;
        end
    end

    // Read tags, aligned with the lanes' read data
    logic tag1_valid;
    logic tag1_upper;
    logic tag2_valid;
    logic tag2_upper;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_upper <= 1'b0;
            tag2_valid <= 1'b0;
            tag2_upper <= 1'b0;
        end else begin
            tag1_valid <= issue_valid;
            tag1_upper <= readout_address[0];
            tag2_valid <= tag1_valid;
            tag2_upper <= tag1_upper;
        end
    end

    // Shift, with the highest bit shifted out kept below bit 0. Rounding half
    // up then adds that bit instead of a shift-dependent constant.
    logic [32:0] even_scaled_next;
    logic [32:0] odd_scaled_next;
    logic        scaled_valid;
    logic        scaled_upper;
    logic [32:0] even_scaled;
    logic [32:0] odd_scaled;

    assign even_scaled_next = $signed({even_readout_data, 1'b0}) >>> shift;
    assign odd_scaled_next = $signed({odd_readout_data, 1'b0}) >>> shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled_upper <= 1'b0;
        end else begin
            scaled_valid <= tag2_valid;
            scaled_upper <= tag2_upper;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_scaled <= 33'd0;
            odd_scaled <= 33'd0;
        end else if (empty_row) begin
            even_scaled <= 33'd0;
            odd_scaled <= 33'd0;
        end else if (tag2_valid) begin
            even_scaled <= even_scaled_next;
            odd_scaled <= odd_scaled_next;
        end
    end

    // Rounding half up, registered with a flag that says whether the result
    // fits in 16 bits. The increment cannot overflow, because the round bit
    // is 0 without a shift.
    typedef struct packed {
        logic        sign;
        logic        fits;
        logic [15:0] value;
    } rounded_t;

    function automatic rounded_t round_half_up(input logic [32:0] scaled);
        logic [31:0] sum;
        sum = scaled[32:1] + {31'd0, scaled[0]};
        round_half_up.sign = sum[31];
        round_half_up.fits = &sum[31:15] || !(|sum[31:15]);
        round_half_up.value = sum[15:0];
    endfunction

    function automatic logic [15:0] saturate(input rounded_t rounded);
        return rounded.fits ? rounded.value : {rounded.sign, {15{~rounded.sign}}};
    endfunction

    logic     rounded_valid;
    logic     rounded_upper;
    rounded_t even_rounded;
    rounded_t odd_rounded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
            rounded_upper <= 1'b0;
            even_rounded <= '0;
            odd_rounded <= '0;
        end else begin
            rounded_valid <= scaled_valid;
            rounded_upper <= scaled_upper;
            if (scaled_valid) begin
                even_rounded <= round_half_up(even_scaled);
                odd_rounded <= round_half_up(odd_scaled);
            end
        end
    end

    logic [31:0] value_pair;

    assign value_pair = {saturate(odd_rounded), saturate(even_rounded)};

    // Output queue. The lower half of a beat holds positions 4b and 4b+1, the
    // upper half 4b+2 and 4b+3, and a beat counts once its upper half is in.
    logic [31:0] queue_lower [QUEUE_DEPTH];
    logic [31:0] queue_upper [QUEUE_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_lower[i] <= 32'd0;
                queue_upper[i] <= 32'd0;
            end
        end else if (rounded_valid && !rounded_upper) begin
            queue_lower[write_pointer[1:0]] <= value_pair;
        end else if (rounded_valid && rounded_upper) begin
            queue_upper[write_pointer[1:0]] <= value_pair;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
        end else if (rounded_valid && rounded_upper) begin
            write_pointer <= write_pointer + 3'd1;
        end
    end

    // Credits and beats
    logic       credit;
    logic [7:0] beat_count;

    assign pop = credit & (write_pointer != read_pointer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            credit <= row_ready;
            row_valid <= pop;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            beat_count <= 8'd0;
        end else if (row_start) begin
            beat_count <= 8'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 3'd1;
            beat_count <= beat_count + 8'd1;
        end
    end

    logic [7:0] row_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_data <= 64'd0;
            row_beat <= 8'd0;
            row_last <= 1'b0;
        end else if (pop) begin
            row_data <= {queue_upper[read_pointer[1:0]], queue_lower[read_pointer[1:0]]};
            row_beat <= beat_count;
            row_last <= &beat_count;
        end
    end

    assign row_pos = {row_beat, 2'b00};

    // Active from row_start until the last beat has been sent
    logic active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (row_start) begin
            active <= 1'b1;
        end else if (row_valid && row_last) begin
            active <= 1'b0;
        end
    end

    assign readout_active = row_start | active;

    // The row settings reach the scaled registers on a two-cycle path in the
    // channel's constraints. They change only at row_start, so no row may
    // start while a read is one cycle away from loading them.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(row_start && tag1_valid))
                else $error("chan_readout: row settings changed one cycle before the scaled registers load");
        end
    end

    // Trace control starts no row while one is being read out
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(row_start && active))
                else $error("chan_readout: row_start while a row is being read out");
        end
    end

endmodule
