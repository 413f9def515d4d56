// Top registers and the decode onto each channel's register bus.
// An access to a top register completes in two cycles. An access to a channel
// runs a four-phase handshake on that channel's csr bus, completes when the
// acknowledge comes back and then waits for the acknowledge to fall.
module top_csr (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             access_valid,
    input  logic             access_write,
    input  logic [15:0]      access_addr,
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic [31:0]      access_rdata,

    output logic             seq_start,
    output logic             seq_stop,
    output logic             seq_continuous,
    output logic [7:0]       traces_per_step,
    output logic [23:0]      trigger_interval,
    input  logic             sweep_active,
    input  logic             waiting_synth,
    input  logic             waiting_channels,
    input  logic [5:0]       step,
    input  logic [15:0]      completed_sweeps,
    input  logic             interval_error,

    input  logic             tiles_in_count_pulse,
    input  logic             tiles_out_count_pulse,

    output logic [3:0]       csr_req,
    output logic [3:0]       csr_write,
    output logic [3:0][7:0]  csr_addr,
    output logic [3:0][31:0] csr_wdata,
    input  logic [3:0]       csr_ack,
    input  logic [3:0][31:0] csr_rdata
);

    // Bits 7:0 of BLOCK_ID are the revision, which a metal-only change can set
    localparam logic [23:0] BLOCK_TYPE = 24'h5ACC00;
    localparam logic [7:0] REVISION = 8'h01;

    localparam logic [7:0] REG_BLOCK_ID = 8'h00;
    localparam logic [7:0] REG_SEQ_CONTROL = 8'h01;
    localparam logic [7:0] REG_TRACES_PER_STEP = 8'h02;
    localparam logic [7:0] REG_TRIGGER_INTERVAL = 8'h03;
    localparam logic [7:0] REG_SEQ_STATUS = 8'h04;
    localparam logic [7:0] REG_INTERVAL_ERRORS = 8'h05;
    localparam logic [7:0] REG_TILE_COUNT = 8'h06;

    typedef enum logic [1:0] {
        CSR_IDLE,
        CSR_DONE,
        CSR_CHANNEL,
        CSR_RELEASE
    } csr_state_t;

    csr_state_t       state;
    logic [1:0]       channel;
    logic [3:0]       csr_ack_q;
    logic [3:0][31:0] csr_rdata_q;
    logic [7:0]       number;
    logic             start_access;
    logic             top_hit;
    logic             channel_hit;
    logic             top_write;
    logic [31:0]      top_read_value;
    logic [7:0]       revision;
    logic [7:0]       revision_high;
    logic [7:0]       revision_low;
    logic [15:0]      interval_errors;
    logic [15:0]      tiles_in;
    logic [15:0]      tiles_out;

    // decode
    assign number = access_addr[7:0];
    assign start_access = state == CSR_IDLE && access_valid;
    assign top_hit = access_addr[15:12] == 4'd0;
    assign channel_hit = access_addr[15:12] == 4'd1 && access_addr[11:10] == 2'd0;
    assign top_write = start_access && top_hit && access_write;

    // Each revision bit has a tie-high and a tie-low cell of its own, kept
    // through synthesis and layout, and is wired to one of them. Moving the
    // wire to the other cell changes the bit in metal alone.
    for (genvar index = 0; index < 8; index++) begin : g_revision
        (* keep *) sg13g2_tiehi u_high (
            .L_HI (revision_high[index])
        );
        (* keep *) sg13g2_tielo u_low (
            .L_LO (revision_low[index])
        );
        assign revision[index] = REVISION[index] ? revision_high[index] : revision_low[index];
    end

    always_comb begin
        top_read_value = 32'd0;
        if (top_hit) begin
            case (number)
                REG_BLOCK_ID: top_read_value = {BLOCK_TYPE, revision};
                REG_SEQ_CONTROL: top_read_value = {30'd0, seq_continuous, sweep_active};
                REG_TRACES_PER_STEP: top_read_value = {24'd0, traces_per_step};
                REG_TRIGGER_INTERVAL: top_read_value = {8'd0, trigger_interval};
                REG_SEQ_STATUS: top_read_value = {completed_sweeps, 5'd0, waiting_channels, waiting_synth, sweep_active, 2'd0, step};
                REG_INTERVAL_ERRORS: top_read_value = {16'd0, interval_errors};
                REG_TILE_COUNT: top_read_value = {tiles_out, tiles_in};
                default: top_read_value = 32'd0;
            endcase
        end
    end

    // access control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CSR_IDLE;
            channel <= 2'd0;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (state)
                CSR_IDLE: begin
                    if (access_valid) begin
                        if (channel_hit) begin
                            channel <= access_addr[9:8];
                            state <= CSR_CHANNEL;
                        end else begin
                            access_done <= 1'b1;
                            state <= CSR_DONE;
                        end
                    end
                end
                CSR_DONE: begin
                    state <= CSR_IDLE;
                end
                CSR_CHANNEL: begin
                    if (csr_ack_q[channel]) begin
                        access_done <= 1'b1;
                        state <= CSR_RELEASE;
                    end
                end
                CSR_RELEASE: begin
                    if (!csr_ack_q[channel]) begin
                        state <= CSR_IDLE;
                    end
                end
                default: begin
                    state <= CSR_IDLE;
                end
            endcase
        end
    end

    // Read data has no reset: the register port copies it after the
    // acknowledge has crossed, and a core reset must not change it meanwhile.
    // The channel read is enabled by a flag of its own, not by the state
    // code. While an acknowledge is pending the state can be CSR_RELEASE,
    // whose code passes through CSR_CHANNEL's as a reset clears its bits.
    logic channel_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_wait <= 1'b0;
        end else if (start_access && channel_hit) begin
            channel_wait <= 1'b1;
        end else if (csr_ack_q[channel]) begin
            channel_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_access && !channel_hit) begin
            access_rdata <= top_read_value;
        end else if (channel_wait && csr_ack_q[channel]) begin
            access_rdata <= csr_rdata_q[channel];
        end
    end

    // sequencer controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_start <= 1'b0;
            seq_stop <= 1'b0;
            seq_continuous <= 1'b0;
            traces_per_step <= 8'd2;
            trigger_interval <= 24'h000400;
        end else begin
            seq_start <= top_write && number == REG_SEQ_CONTROL && access_wdata[0];
            seq_stop <= top_write && number == REG_SEQ_CONTROL && access_wdata[2];
            if (top_write && number == REG_SEQ_CONTROL) begin
                seq_continuous <= access_wdata[1] && !access_wdata[2];
            end
            if (top_write && number == REG_TRACES_PER_STEP) begin
                traces_per_step <= access_wdata[7:0];
            end
            if (top_write && number == REG_TRIGGER_INTERVAL) begin
                trigger_interval <= access_wdata[23:0];
            end
        end
    end

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_errors <= 16'd0;
            tiles_in <= 16'd0;
            tiles_out <= 16'd0;
        end else begin
            if (top_write && number == REG_INTERVAL_ERRORS) begin
                interval_errors <= 16'd0;
            end else if (interval_error && interval_errors != 16'hFFFF) begin
                interval_errors <= interval_errors + 16'd1;
            end
            if (tiles_in_count_pulse) begin
                tiles_in <= tiles_in + 16'd1;
            end
            if (tiles_out_count_pulse) begin
                tiles_out <= tiles_out + 16'd1;
            end
        end
    end

    // channel register buses, one register set per partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csr_req <= '0;
            csr_write <= '0;
            csr_addr <= '0;
            csr_wdata <= '0;
            csr_ack_q <= '0;
            csr_rdata_q <= '0;
        end else begin
            csr_ack_q <= csr_ack;
            csr_rdata_q <= csr_rdata;
            for (int n = 0; n < 4; n++) begin
                if (start_access && channel_hit && access_addr[9:8] == n[1:0]) begin
                    csr_req[n] <= 1'b1;
                    csr_write[n] <= access_write;
                    csr_addr[n] <= number;
                    csr_wdata[n] <= access_wdata;
                end else if (state == CSR_CHANNEL && channel == n[1:0] && csr_ack_q[n]) begin
                    csr_req[n] <= 1'b0;
                end
            end
        end
    end

endmodule
