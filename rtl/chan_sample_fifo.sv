// The sample FIFO carries ADC words from the ADC domain to clk_core. Storage is
// one flop word per entry behind its own clock gate, and the pointers cross as
// Gray codes. A word that finds the FIFO full is dropped, and the drops are
// counted in a Gray counter that crosses as well, so clk_core sees how many
// words were lost in each cycle. The read side delivers a word in every cycle
// in which it holds one, two cycles after it leaves storage. While the flush
// level says that the ADC side is in reset, the read side empties itself.
module chan_sample_fifo #(
    // Must be a power of two (8, 16 or 32) for the Gray pointers
    parameter int FIFO_DEPTH = 16
) (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [31:0] write_word,

    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        flush,
    output logic        word_valid,
    output logic [31:0] word,
    output logic [3:0]  dropped_increment
);

    localparam int ADDR_WIDTH = $clog2(FIFO_DEPTH);
    localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

    function automatic logic [POINTER_WIDTH-1:0] pointer_gray(input logic [POINTER_WIDTH-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] drop_gray_of(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] read_gray_sync;
    logic [POINTER_WIDTH-1:0] write_gray_sync;

    // Write side
    bit_synchronizer #(
        .WIDTH (POINTER_WIDTH)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    logic                     full;
    logic                     write_accept;
    logic                     write_drop;
    logic [POINTER_WIDTH-1:0] write_pointer_next;

    assign full = write_gray == {~read_gray_sync[POINTER_WIDTH-1 -: 2], read_gray_sync[POINTER_WIDTH-3:0]};
    assign write_accept = write_valid & ~full;
    assign write_drop = write_valid & full;
    assign write_pointer_next = write_pointer + 1'b1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= pointer_gray(write_pointer_next);
        end
    end

    // Drop counter
    logic [3:0] drop_count;
    logic [3:0] drop_gray;
    logic [3:0] drop_count_next;

    assign drop_count_next = drop_count + 4'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            drop_count <= 4'd0;
            drop_gray <= 4'd0;
        end else if (write_drop) begin
            drop_count <= drop_count_next;
            drop_gray <= drop_gray_of(drop_count_next);
        end
    end

    // Storage, one clock gate per entry
    logic [31:0] storage [FIFO_DEPTH];

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [31:0] entry_word;

        clock_gate u_entry_gate (
            .clk         (write_clk),
            .enable      (write_accept && write_pointer[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry)),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge write_rst_n) begin
            if (!write_rst_n) begin
                entry_word <= 32'd0;
            end else begin
                entry_word <= write_word;
            end
        end

        assign storage[entry] = entry_word;
    end

    // Read side. An entry is read only once the synchronized write pointer
    // shows it, so its word has been stable for at least one clk_core cycle.
    // The read side is cleared by the core reset alone. An ADC reset reaches
    // it as the flush level, a synchronized copy of the ADC side's reset.
    bit_synchronizer #(
        .WIDTH (POINTER_WIDTH)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    logic                     empty;
    logic [POINTER_WIDTH-1:0] read_pointer_next;
    logic [FIFO_DEPTH-1:0]    read_select;
    logic [31:0]              read_choice;
    logic                     read_valid;
    logic [31:0]              read_word;

    assign empty = read_gray == write_gray_sync;
    assign read_pointer_next = read_pointer + 1'b1;

    // The entry to read is kept one-hot beside the binary pointer, so the
    // read multiplexer is an AND-OR of flop outputs. A binary select spread
    // over the whole storage missed setup by 1.3 ns at the slow corner.
    always_comb begin
        read_choice = 32'd0;
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
            read_choice = read_choice | (storage[entry] & {32{read_select[entry]}});
        end
    end

    // Pointers go back to zero with a flush, in clk_core. The write side is
    // held in reset throughout, so its read pointer synchronizer never sees
    // the jump.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
            read_select <= FIFO_DEPTH'(1);
            read_valid <= 1'b0;
            read_word <= 32'd0;
        end else if (flush) begin
            read_pointer <= '0;
            read_gray <= '0;
            read_select <= FIFO_DEPTH'(1);
            read_valid <= 1'b0;
            read_word <= 32'd0;
        end else begin
            read_valid <= ~empty;
            if (!empty) begin
                read_pointer <= read_pointer_next;
                read_gray <= pointer_gray(read_pointer_next);
                read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
                read_word <= read_choice;
            end
        end
    end

    // Settling stages. An ADC reset clears the storage and the write pointer
    // at once, so a word read in the two or three cycles before the flush
    // level shows can be torn or metastable. Two stages hold every such word
    // until the flush is seen, and the flush then discards it.
    logic        settle_valid;
    logic [31:0] settle_word;
    logic        delivered_valid;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            settle_valid <= 1'b0;
            delivered_valid <= 1'b0;
        end else if (flush) begin
            settle_valid <= 1'b0;
            delivered_valid <= 1'b0;
        end else begin
            settle_valid <= read_valid;
            delivered_valid <= settle_valid;
        end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            settle_word <= 32'd0;
            word <= 32'd0;
        end else begin
            settle_word <= read_word;
            word <= settle_word;
        end
    end

    assign word_valid = delivered_valid & ~flush;

    // Drop count in clk_core, as the change since the previous cycle. The
    // write side's count also jumps to zero at an ADC reset, which is not a
    // Gray step. The change passes two registers that the flush clears, one
    // more than it takes the flush level to show, so a count torn by the
    // jump is always cleared before it reaches the channel registers.
    logic [3:0] drop_gray_sync;
    logic [3:0] drop_seen;
    logic [3:0] drop_previous;
    logic [3:0] drop_step;
    logic [3:0] drop_settle;

    bit_synchronizer #(
        .WIDTH (4)
    ) u_drop_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .async_in (drop_gray),
        .sync_out (drop_gray_sync)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            drop_seen[bit_index] = ^(drop_gray_sync >> bit_index);
        end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            drop_previous <= 4'd0;
            drop_settle <= 4'd0;
            drop_step <= 4'd0;
        end else begin
            drop_previous <= drop_seen;
            drop_settle <= flush ? 4'd0 : drop_seen - drop_previous;
            drop_step <= flush ? 4'd0 : drop_settle;
        end
    end

    assign dropped_increment = drop_step;

    always @(posedge read_clk) begin
        if (read_rst_n) begin
            assert (read_select == FIFO_DEPTH'(1) << read_pointer[ADDR_WIDTH-1:0])
                else $error("chan_sample_fifo: read select %h does not match read pointer %0d", read_select, read_pointer);
        end
    end

    always @(posedge write_clk) begin
        assert (FIFO_DEPTH >= 4 && (FIFO_DEPTH & (FIFO_DEPTH - 1)) == 0)
            else $error("chan_sample_fifo: FIFO_DEPTH %0d is not a power of two", FIFO_DEPTH);
    end

endmodule
