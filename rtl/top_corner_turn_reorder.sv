// Corner-turn reorder buffer and spectrum output register.
// Each read of word pair q gives two steps of position 2q and two of 2q + 1,
// so a pair yields both positions at once, half a beat a cycle each. The
// beats wait in 20 slots, tagged with the word pair's parity, the position and
// the beat number, and leave as 16 beats of position 2q and then 16 of 2q + 1.
// Slots are reserved when a beat's first read is issued, and the spectrum of
// position 2q starts only once the reads of its pair are far enough ahead for
// all 16 beats to follow without a gap.
module top_corner_turn_reorder (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            word_valid,
    input  logic            word_pair_lsb,
    input  logic            word_second_half,
    input  logic [3:0]      word_beat,
    input  logic [31:0]     first_position_data,
    input  logic [31:0]     second_position_data,
    input  logic [9:0]      read_position,
    input  logic            read_reserve,
    output logic            slot_credit,
    input  logic [1:0][1:0] pair_chan,
    input  logic [1:0][4:0] pair_group,
    output logic            spec_valid,
    input  logic            spec_ready,
    output logic [63:0]     spec_data,
    output logic [1:0]      spec_chan,
    output logic [9:0]      spec_pos,
    output logic [5:0]      spec_step,
    output logic            spec_last,
    output logic            tiles_out_count_pulse
);

    // The steady state holds 16 or 17 beats. The other slots cover the reads
    // in flight, which are reserved at issue in case spec_ready falls.
    localparam int SLOTS = 20;

    // Reads of a word pair issued before the spectrum of position 2q may
    // start. One fewer leaves a gap in the spectrum, SLOTS or more deadlocks.
    localparam logic [4:0] LEAD = 5'd19;

    // Slot state
    logic [SLOTS-1:0] slot_used;
    logic [SLOTS-1:0] slot_complete;
    logic [SLOTS-1:0] slot_pair_lsb;
    logic [SLOTS-1:0] slot_second;
    logic [3:0]       slot_beat [SLOTS];
    logic [31:0]      slot_low [SLOTS];
    logic [31:0]      slot_high [SLOTS];

    // Free slot search
    logic [SLOTS-1:0] slot_free;
    logic [SLOTS-1:0] first_free;
    logic [SLOTS-1:0] remaining_free;
    logic [SLOTS-1:0] second_free;
    logic             allocate;
    logic             fill;

    assign slot_free      = ~slot_used;
    assign first_free     = slot_free & (~slot_free + 1'b1);
    assign remaining_free = slot_free & ~first_free;
    assign second_free    = remaining_free & (~remaining_free + 1'b1);
    assign allocate       = word_valid && !word_second_half;
    assign fill           = word_valid && word_second_half;

    always @(posedge clk) begin
        if (rst_n) begin
            assert ((allocate && second_free == '0) !== 1'b1)
                else $error("top_corner_turn_reorder: no free slot for a new beat");
        end
    end

    // Output order
    logic             output_pair;
    logic [3:0]       output_word_pair;
    logic             output_second;
    logic [3:0]       output_beat;
    logic [SLOTS-1:0] match;
    logic             head_ready;
    logic             spectrum_start;
    logic             tile_start;
    logic             lead_reached;
    logic             skid_valid;
    logic             pop;

    for (genvar i = 0; i < SLOTS; i++) begin : gen_match
        assign match[i] = slot_used[i] && slot_complete[i] && slot_pair_lsb[i] == output_word_pair[0]
                          && slot_second[i] == output_second && slot_beat[i] == output_beat;
    end

    assign head_ready     = |match;
    assign spectrum_start = !output_second && output_beat == 4'd0;
    assign tile_start     = spectrum_start && output_word_pair == 4'd0;
    assign lead_reached   = read_position[9:5] != {output_pair, output_word_pair} || read_position[4:0] >= LEAD;
    assign pop            = head_ready && !skid_valid && (lead_reached || !spectrum_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {output_pair, output_word_pair, output_second, output_beat} <= '0;
        end else if (pop) begin
            {output_pair, output_word_pair, output_second, output_beat} <= {output_pair, output_word_pair, output_second, output_beat} + 1'b1;
        end
    end

    // Slot credit
    logic [4:0] slots_reserved;

    assign slot_credit = pop ? (slots_reserved <= 5'(SLOTS - 1)) : (slots_reserved <= 5'(SLOTS - 2));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_reserved <= '0;
        end else begin
            slots_reserved <= slots_reserved + (read_reserve ? 5'd2 : 5'd0) - 5'(pop);
        end
    end

    // Slots
    for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
        logic        low_enable;
        logic        high_enable;
        logic        low_clk;
        logic        high_clk;
        logic        pair_lsb_stored;
        logic        second_stored;
        logic [3:0]  beat_stored;
        logic [31:0] low_stored;
        logic [31:0] high_stored;

        assign low_enable  = allocate && (first_free[i] || second_free[i]);
        assign high_enable = fill && slot_used[i] && !slot_complete[i];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_used[i]     <= 1'b0;
                slot_complete[i] <= 1'b0;
            end else begin
                if (low_enable) begin
                    slot_used[i]     <= 1'b1;
                    slot_complete[i] <= 1'b0;
                end else if (pop && match[i]) begin
                    slot_used[i] <= 1'b0;
                end
                if (high_enable) begin
                    slot_complete[i] <= 1'b1;
                end
            end
        end

        clock_gate u_low_gate (
            .clk         (clk),
            .enable      (low_enable),
            .scan_enable (scan_en),
            .gated_clk   (low_clk)
        );

        always_ff @(posedge low_clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_lsb_stored <= 1'b0;
                second_stored   <= 1'b0;
                beat_stored     <= '0;
                low_stored      <= '0;
            end else begin
                pair_lsb_stored <= word_pair_lsb;
                second_stored   <= second_free[i];
                beat_stored     <= word_beat;
                low_stored      <= second_free[i] ? second_position_data : first_position_data;
            end
        end

        clock_gate u_high_gate (
            .clk         (clk),
            .enable      (high_enable),
            .scan_enable (scan_en),
            .gated_clk   (high_clk)
        );

        always_ff @(posedge high_clk or negedge rst_n) begin
            if (!rst_n) begin
                high_stored <= '0;
            end else begin
                high_stored <= second_stored ? second_position_data : first_position_data;
            end
        end

        assign slot_pair_lsb[i] = pair_lsb_stored;
        assign slot_second[i]   = second_stored;
        assign slot_beat[i]     = beat_stored;
        assign slot_low[i]      = low_stored;
        assign slot_high[i]     = high_stored;
    end

    // Head beat
    logic [63:0] head_data;
    logic [1:0]  tile_chan;
    logic [4:0]  tile_group;
    logic [1:0]  head_chan;
    logic [4:0]  head_group;
    logic [82:0] head_beat;

    always_comb begin
        head_data = '0;
        for (int i = 0; i < SLOTS; i++) begin
            head_data = head_data | ({64{match[i]}} & {slot_high[i], slot_low[i]});
        end
    end

    // Copy the tags when a tile's first spectrum starts, because a short tile
    // after it can rewrite its pair's tags before its last spectra have left.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_chan  <= '0;
            tile_group <= '0;
        end else if (pop && tile_start) begin
            tile_chan  <= pair_chan[output_pair];
            tile_group <= pair_group[output_pair];
        end
    end

    assign head_chan  = tile_start ? pair_chan[output_pair] : tile_chan;
    assign head_group = tile_start ? pair_group[output_pair] : tile_group;
    assign head_beat  = {output_beat == 4'd15, head_chan, head_group, output_word_pair, output_second, output_beat, 2'b00, head_data};

    // Output register and skid
    logic        output_load;
    logic        skid_load;
    logic        output_clk;
    logic        skid_clk;
    logic [82:0] skid_beat;

    assign output_load = (!spec_valid || spec_ready) && (skid_valid || pop);
    assign skid_load   = pop && spec_valid && !spec_ready;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .scan_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            {spec_last, spec_chan, spec_pos, spec_step, spec_data} <= '0;
        end else begin
            {spec_last, spec_chan, spec_pos, spec_step, spec_data} <= skid_valid ? skid_beat : head_beat;
        end
    end

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_beat <= '0;
        end else begin
            skid_beat <= head_beat;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_valid            <= 1'b0;
            skid_valid            <= 1'b0;
            tiles_out_count_pulse <= 1'b0;
        end else begin
            if (!spec_valid || spec_ready) begin
                spec_valid <= skid_valid || pop;
                skid_valid <= 1'b0;
            end else if (pop) begin
                skid_valid <= 1'b1;
            end
            tiles_out_count_pulse <= spec_valid && spec_ready && spec_last && spec_pos[4:0] == 5'd31;
        end
    end

endmodule
