// Row arbiter: four credit-based channel row ports onto one valid/ready stream.
// Each channel has a small buffer and gets a credit only while the buffer can
// hold every beat that its outstanding credits may still bring. The output
// sends one channel's segment of eight beats (32 positions) at a time and
// takes the channels with data in round-robin order. A beat can leave straight
// from the input register, and a segment starts in the cycle its channel is
// chosen, so four entries keep up with a segment at one beat a cycle.
module top_row_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    output logic [3:0]       chan_row_ready,
    input  logic [3:0]       chan_row_valid,
    input  logic [3:0][63:0] chan_row_data,
    input  logic [3:0][5:0]  chan_row_step,
    input  logic [3:0][9:0]  chan_row_pos,
    input  logic [3:0]       chan_row_last,

    output logic             row_valid,
    input  logic             row_ready,
    output logic [63:0]      row_data,
    output logic [1:0]       row_chan,
    output logic [5:0]       row_step,
    output logic [9:0]       row_pos,
    output logic             row_last
);

    // A credit given in cycle c brings its beat into the input register in
    // cycle c+3. The credit for c+1 is decided on what the buffer will hold in
    // c+1, after this cycle's input beat and pop, plus the credits of c-2 to c.
    localparam int DEPTH = 4;
    localparam int START_BEATS = 4;
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    // A beat's position is a multiple of four (Mbabane-SACC interface,
    // Streams), so its two low bits are not kept.
    localparam int BEAT_BITS = 64 + 6 + 8 + 1;
    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

    typedef logic [BEAT_BITS-1:0] beat_t;

    beat_t [3:0]                  beat_in_q;
    logic [3:0]                   valid_in_q;
    logic [3:0]                   head_first;
    beat_t [3:0][DEPTH-1:0]       buffer;
    logic [3:0][POINTER_BITS-1:0] write_ptr;
    logic [3:0][POINTER_BITS-1:0] read_ptr;
    logic [3:0][COUNT_BITS-1:0]   count;
    logic [3:0][1:0]              credit_history;
    logic [3:0][2:0]              in_flight;
    logic [3:0][COUNT_BITS:0]     reserved;
    logic [3:0]                   not_empty;
    logic [3:0]                   has_data;
    logic [3:0]                   row_begins;
    beat_t [3:0]                  head;

    logic                         in_segment;
    logic [1:0]                   current;
    logic                         load_output;
    logic                         pop;
    logic                         segment_end;
    logic [3:0]                   pop_channel;
    beat_t                        selected;
    logic [63:0]                  selected_data;
    logic [5:0]                   selected_step;
    logic [7:0]                   selected_pos;
    logic                         selected_last;
    logic                         next_found;
    logic [1:0]                   next_channel;
    logic [1:0]                   grant;
    logic                         bypass;

    // input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in_q <= '0;
            beat_in_q <= '0;
        end else begin
            for (int n = 0; n < 4; n++) begin
                valid_in_q[n] <= chan_row_valid[n];
                beat_in_q[n] <= {chan_row_data[n], chan_row_step[n], 8'(chan_row_pos[n] >> 2), chan_row_last[n]};
            end
        end
    end

    // buffer state and credits
    for (genvar n = 0; n < 4; n++) begin : g_channel
        assign not_empty[n] = count[n] != '0 || valid_in_q[n];
        assign head[n] = buffer[n][read_ptr[n]];
        // A channel sends its rows whole and in order, so the beat after a
        // row's last beat is the first beat of the next row. One flag a
        // channel follows that, and the choice of the next segment needs no
        // read of the head beat.
        assign row_begins[n] = head_first[n];
        assign in_flight[n] = 3'(chan_row_ready[n]) + 3'(credit_history[n][0]) + 3'(credit_history[n][1]) + 3'(valid_in_q[n]);
        assign reserved[n] = (COUNT_BITS+1)'(count[n]) + (COUNT_BITS+1)'(in_flight[n]) - (COUNT_BITS+1)'(pop_channel[n]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr[n] <= '0;
                read_ptr[n] <= '0;
                count[n] <= '0;
                credit_history[n] <= '0;
                chan_row_ready[n] <= 1'b0;
                head_first[n] <= 1'b1;
            end else begin
                if (valid_in_q[n]) begin
                    write_ptr[n] <= write_ptr[n] == LAST_ENTRY ? '0 : write_ptr[n] + 1'b1;
                end
                if (pop_channel[n]) begin
                    read_ptr[n] <= read_ptr[n] == LAST_ENTRY ? '0 : read_ptr[n] + 1'b1;
                    head_first[n] <= selected_last;
                end
                if (valid_in_q[n] && !pop_channel[n]) begin
                    count[n] <= count[n] + 1'b1;
                end else if (pop_channel[n] && !valid_in_q[n]) begin
                    count[n] <= count[n] - 1'b1;
                end
                credit_history[n] <= {credit_history[n][0], chan_row_ready[n]};
                chan_row_ready[n] <= reserved[n] < (COUNT_BITS+1)'(DEPTH);
            end
        end

        // A lapsed credit frees its entry once the input register shows no
        // beat, so a beat without a credit could overrun the buffer.
        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (!(chan_row_valid[n] && !credit_history[n][1]))
                    else $error("top_row_arbiter: beat from channel %0d without a credit", n);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                buffer[n] <= '0;
            end else if (valid_in_q[n]) begin
                buffer[n][write_ptr[n]] <= beat_in_q[n];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (rst_n) begin
                assert (!(valid_in_q[n] && count[n] == COUNT_BITS'(DEPTH) && !pop_channel[n]))
                    else $error("top_row_arbiter: beat from channel %0d with its buffer full", n);
            end
        end
        if (rst_n) begin
            assert (!(pop && !in_segment && selected_pos[2:0] != 3'd0))
                else $error("top_row_arbiter: segment of channel %0d starts inside its eight beats", grant);
        end
    end

    // The first segment of a row waits until four beats are held. By then the
    // readout's own queue has filled behind them, so the segment leaves at one
    // beat a cycle instead of at the readout's rate of one every two cycles.
    // The beat that ends a segment still counts as held, so the channel just
    // served competes only with a further beat. This looks at the current
    // channel rather than the pop, because the pop of an idle output follows
    // the choice made here.
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            if (in_segment && current == 2'(n)) begin
                has_data[n] = (COUNT_BITS+1)'(count[n]) + (COUNT_BITS+1)'(valid_in_q[n]) > (COUNT_BITS+1)'(1);
            end else if (row_begins[n]) begin
                has_data[n] = (COUNT_BITS+1)'(count[n]) + (COUNT_BITS+1)'(valid_in_q[n]) >= (COUNT_BITS+1)'(START_BEATS);
            end else begin
                has_data[n] = not_empty[n];
            end
        end
    end

    always_comb begin
        next_found = 1'b0;
        next_channel = current;
        for (int k = 1; k <= 4; k++) begin
            if (!next_found && has_data[current + 2'(k)]) begin
                next_found = 1'b1;
                next_channel = current + 2'(k);
            end
        end
    end

    // segment selection
    assign grant = in_segment ? current : next_channel;
    assign bypass = count[grant] == '0;
    assign selected = bypass ? beat_in_q[grant] : head[grant];
    assign {selected_data, selected_step, selected_pos, selected_last} = selected;
    assign load_output = !row_valid || row_ready;
    assign pop = load_output && (in_segment ? not_empty[current] : next_found);
    assign segment_end = pop && selected_pos[2:0] == 3'd7;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            pop_channel[n] = pop && grant == 2'(n);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_segment <= 1'b0;
            current <= 2'd0;
        end else begin
            if (!in_segment || segment_end) begin
                in_segment <= next_found;
                current <= next_channel;
            end
        end
    end

    // output register
    // The beat loads through a clock gate that the pop opens. row_ready comes
    // late through its port budget, and as the select of 83 word flops it
    // needed a buffer tree that missed setup by 1.1 ns at global route.
    logic       output_clk;
    logic [7:0] row_pos_beat;

    assign row_pos = {row_pos_beat, 2'b00};

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pop),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else if (load_output) begin
            row_valid <= pop;
        end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_data <= '0;
            row_chan <= 2'd0;
            row_step <= 6'd0;
            row_pos_beat <= 8'd0;
            row_last <= 1'b0;
        end else begin
            row_data <= selected_data;
            row_chan <= grant;
            row_step <= selected_step;
            row_pos_beat <= selected_pos;
            row_last <= selected_last;
        end
    end

endmodule
