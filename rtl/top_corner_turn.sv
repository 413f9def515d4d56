// Corner turn: tiles of 64 steps by 32 positions in, per-position spectra out.
// Each tile is written into one pair of single-port SRAMs while the previous
// tile is read from the other pair, and the pairs swap when both are done.
// Word pair q of step s sits in SRAM (q + s) mod 2 of its pair at address
// 8s + q/2, so a tile beat writes one word into each SRAM of the pair, and a
// read fetches steps 2r and 2r + 1 of one word pair, one from each SRAM.
// A three-beat skid in front of the SRAMs keeps taking the next tile while
// the last reads of the previous one are issued.
module top_corner_turn (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        tile_valid,
    output logic        tile_ready,
    input  logic [63:0] tile_data,
    input  logic [1:0]  tile_chan,
    input  logic [5:0]  tile_step,
    input  logic [9:0]  tile_pos,
    input  logic        tile_last,
    output logic        spec_valid,
    input  logic        spec_ready,
    output logic [63:0] spec_data,
    output logic [1:0]  spec_chan,
    output logic [9:0]  spec_pos,
    output logic [5:0]  spec_step,
    output logic        spec_last,
    output logic        tiles_in_count_pulse,
    output logic        tiles_out_count_pulse
);

    localparam int QUEUE_DEPTH = 3;

    typedef struct packed {
        logic        last;
        logic [1:0]  chan;
        logic [4:0]  group;
        logic [8:0]  address;
        logic [63:0] data;
    } tile_beat_t;

    // Input registers
    logic       in_valid;
    tile_beat_t in_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_beat  <= '0;
        end else begin
            in_valid        <= tile_valid & tile_ready;
            in_beat.last    <= tile_last;
            in_beat.chan    <= tile_chan;
            in_beat.group   <= tile_pos[9:5];
            in_beat.address <= {tile_step, tile_pos[4:2]};
            in_beat.data    <= tile_data;
        end
    end

    assign tiles_in_count_pulse = in_valid & in_beat.last;

    // Write-side skid
    tile_beat_t queue_entry [QUEUE_DEPTH];
    logic [1:0] queue_write_index;
    logic [1:0] queue_read_index;
    logic [1:0] queue_count;
    tile_beat_t head;
    logic       write_enable;
    logic [2:0] queue_demand;
    logic       tile_ready_next;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_queue
        logic       entry_clk;
        tile_beat_t entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (in_valid && queue_write_index == 2'(k)),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= in_beat;
            end
        end

        assign queue_entry[k] = entry;
    end

    assign head = queue_entry[queue_read_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_index <= '0;
            queue_read_index  <= '0;
            queue_count       <= '0;
        end else begin
            if (in_valid) begin
                queue_write_index <= (queue_write_index == 2'(QUEUE_DEPTH - 1)) ? '0 : queue_write_index + 1'b1;
            end
            if (write_enable) begin
                queue_read_index <= (queue_read_index == 2'(QUEUE_DEPTH - 1)) ? '0 : queue_read_index + 1'b1;
            end
            queue_count <= queue_count + 2'(in_valid) - 2'(write_enable);
        end
    end

    // Keep room for the beats that can still arrive once tile_ready falls,
    // one in the input register and one on the pins in this cycle.
    assign queue_demand    = 3'(queue_count) + 3'(in_valid) + 3'(tile_ready);
    assign tile_ready_next = write_enable ? (queue_demand <= 3'(QUEUE_DEPTH)) : (queue_demand <= 3'(QUEUE_DEPTH - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_ready <= 1'b0;
        end else begin
            tile_ready <= tile_ready_next;
        end
    end

    // Pair state
    logic            write_pair;
    logic [1:0]      pair_full;
    logic [1:0][1:0] pair_chan;
    logic [1:0][4:0] pair_group;
    logic            read_pair;
    logic [3:0]      read_word_pair;
    logic [4:0]      read_step_pair;
    logic            slot_credit;
    logic            read_issue;
    logic            read_done;

    assign write_enable = (queue_count != 2'd0) && !pair_full[write_pair];
    assign read_issue   = pair_full[read_pair] && (read_step_pair[0] || slot_credit);
    assign read_done    = read_issue && read_word_pair == 4'd15 && read_step_pair == 5'd31;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pair     <= 1'b0;
            pair_full      <= '0;
            pair_chan      <= '0;
            pair_group     <= '0;
            read_pair      <= 1'b0;
            read_word_pair <= '0;
            read_step_pair <= '0;
        end else begin
            if (write_enable && head.last) begin
                write_pair             <= !write_pair;
                pair_full[write_pair]  <= 1'b1;
                pair_chan[write_pair]  <= head.chan;
                pair_group[write_pair] <= head.group;
            end
            if (read_done) begin
                pair_full[read_pair] <= 1'b0;
            end
            if (read_issue) begin
                {read_pair, read_word_pair, read_step_pair} <= {read_pair, read_word_pair, read_step_pair} + 1'b1;
            end
        end
    end

    // SRAM banks
    logic [3:0]  bank_enable;
    logic [3:0]  bank_write;
    logic [8:0]  bank_address [4];
    logic [31:0] bank_write_data [4];
    logic [31:0] bank_read_data [4];

    for (genvar b = 0; b < 4; b++) begin : gen_bank_control
        localparam logic PAIR = 1'(b / 2);
        localparam logic INDEX = 1'(b % 2);
        logic bank_read;

        assign bank_read          = read_issue && read_pair == PAIR;
        assign bank_write[b]      = write_enable && write_pair == PAIR;
        assign bank_enable[b]     = bank_read || bank_write[b];
        assign bank_address[b]    = bank_write[b] ? head.address
                                                  : {read_step_pair, INDEX ^ read_word_pair[0], read_word_pair[3:1]};
        // Even word pair of step s to SRAM s mod 2, odd word pair to the other
        assign bank_write_data[b] = (INDEX == head.address[3]) ? head.data[31:0] : head.data[63:32];

        always @(posedge clk) begin
            if (rst_n) begin
                assert ((bank_read && bank_write[b]) !== 1'b1)
                    else $error("top_corner_turn: read and write of bank %0d in one cycle", b);
            end
        end
    end

    sram_1p_512x32 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    sram_1p_512x32 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    sram_1p_512x32 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    sram_1p_512x32 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    // Read pipeline and capture at the SRAM pins
    logic        access_valid;
    logic        access_pair;
    logic        access_word_lsb;
    logic [4:0]  access_step_pair;
    logic        capture_valid;
    logic        capture_pair;
    logic        capture_word_lsb;
    logic [4:0]  capture_step_pair;
    logic [31:0] capture_data [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid      <= 1'b0;
            access_pair       <= 1'b0;
            access_word_lsb   <= 1'b0;
            access_step_pair  <= '0;
            capture_valid     <= 1'b0;
            capture_pair      <= 1'b0;
            capture_word_lsb  <= 1'b0;
            capture_step_pair <= '0;
            for (int b = 0; b < 4; b++) begin
                capture_data[b] <= '0;
            end
        end else begin
            access_valid      <= read_issue;
            access_pair       <= read_pair;
            access_word_lsb   <= read_word_pair[0];
            access_step_pair  <= read_step_pair;
            capture_valid     <= access_valid;
            capture_pair      <= access_pair;
            capture_word_lsb  <= access_word_lsb;
            capture_step_pair <= access_step_pair;
            for (int b = 0; b < 4; b++) begin
                capture_data[b] <= bank_read_data[b];
            end
        end
    end

    // Positions 2q and 2q + 1 of the two steps
    logic [31:0] even_step_word;
    logic [31:0] odd_step_word;
    logic [31:0] first_position_data;
    logic [31:0] second_position_data;

    assign even_step_word       = capture_data[{capture_pair, capture_word_lsb}];
    assign odd_step_word        = capture_data[{capture_pair, !capture_word_lsb}];
    assign first_position_data  = {odd_step_word[15:0], even_step_word[15:0]};
    assign second_position_data = {odd_step_word[31:16], even_step_word[31:16]};

    top_corner_turn_reorder u_reorder (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .word_valid            (capture_valid),
        .word_pair_lsb         (capture_word_lsb),
        .word_second_half      (capture_step_pair[0]),
        .word_beat             (capture_step_pair[4:1]),
        .first_position_data   (first_position_data),
        .second_position_data  (second_position_data),
        .read_position         ({read_pair, read_word_pair, read_step_pair}),
        .read_reserve          (read_issue && !read_step_pair[0]),
        .slot_credit           (slot_credit),
        .pair_chan             (pair_chan),
        .pair_group            (pair_group),
        .spec_valid            (spec_valid),
        .spec_ready            (spec_ready),
        .spec_data             (spec_data),
        .spec_chan             (spec_chan),
        .spec_pos              (spec_pos),
        .spec_step             (spec_step),
        .spec_last             (spec_last),
        .tiles_out_count_pulse (tiles_out_count_pulse)
    );

endmodule
