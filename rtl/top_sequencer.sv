// Step sequencer: 64 frequency steps a sweep, each with its own traces.
// A step waits until every channel is free and none is busy, retunes the pump
// through the synth request and acknowledge, then issues its triggers one
// interval apart, pump-on and pump-off alternating. A trigger that finds a
// channel busy is held until none is and counted as an interval error.
module top_sequencer (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            seq_start,
    input  logic            seq_stop,
    input  logic            seq_continuous,
    input  logic [7:0]      traces_per_step,
    input  logic [23:0]     trigger_interval,
    output logic            sweep_active,
    output logic            waiting_synth,
    output logic            waiting_channels,
    output logic [15:0]     completed_sweeps,
    output logic            interval_error,

    output logic            synth_req,
    output logic [5:0]      synth_step,
    input  logic            synth_ack,
    output logic            synth_trig,
    output logic            synth_pump_on,

    output logic [3:0]      trig_valid,
    output logic [3:0]      trig_pump_on,
    output logic [3:0]      trig_first,
    output logic [3:0]      trig_last,
    output logic [3:0][5:0] trig_step,
    input  logic [3:0]      chan_free,
    input  logic [3:0]      chan_busy
);

    localparam logic [5:0] LAST_STEP = 6'd63;

    // Channel status returns through two boundary registers and the channel's
    // own pipeline, so it is read only from this many cycles after a trigger.
    localparam logic [3:0] SETTLE_CYCLES = 4'd8;

    typedef enum logic [1:0] {
        SEQ_IDLE,
        SEQ_WAIT_CHANNELS,
        SEQ_REQUEST,
        SEQ_TRIGGERS
    } seq_state_t;

    seq_state_t  state;
    logic [3:0]  chan_free_q;
    logic [3:0]  chan_busy_q;
    logic        synth_ack_q;
    logic [3:0]  settle_count;
    logic [7:0]  traces_left;
    logic        next_pump_on;
    logic        next_first;
    logic [23:0] interval_count;
    logic        trigger_held;
    logic        stop_pending;
    logic        channels_ready;
    logic        interval_due;
    logic        fire;
    logic        last_trace;
    logic        last_of_sweep;
    logic [23:0] interval_load;

    // conditions
    assign channels_ready = settle_count == 4'd0 && chan_free_q == 4'hF && chan_busy_q == 4'h0;
    assign interval_due = interval_count == 24'd1;
    assign last_trace = traces_left == 8'd1;
    assign last_of_sweep = stop_pending || seq_stop || synth_step == LAST_STEP;
    assign interval_load = trigger_interval[23:4] == 20'd0 ? 24'd16 : trigger_interval;

    // The first trigger of a step follows synth_ack straight from the pin.
    // Later triggers come at least 16 cycles apart, past the settle time, so
    // they read chan_busy without waiting for the settle count.
    always_comb begin
        fire = 1'b0;
        if (state == SEQ_REQUEST) begin
            fire = synth_ack;
        end else if (state == SEQ_TRIGGERS) begin
            fire = interval_due && chan_busy_q == 4'h0;
        end
    end

    // status
    assign sweep_active = state != SEQ_IDLE;
    assign waiting_synth = state == SEQ_REQUEST;
    assign waiting_channels = state == SEQ_WAIT_CHANNELS || trigger_held;

    // boundary registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_free_q <= 4'h0;
            chan_busy_q <= 4'h0;
            synth_ack_q <= 1'b0;
        end else begin
            chan_free_q <= chan_free;
            chan_busy_q <= chan_busy;
            synth_ack_q <= synth_ack;
        end
    end

    // step and trace control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEQ_IDLE;
            synth_req <= 1'b0;
            synth_step <= 6'd0;
            traces_left <= 8'd0;
            next_pump_on <= 1'b1;
            next_first <= 1'b1;
            stop_pending <= 1'b0;
            completed_sweeps <= 16'd0;
        end else begin
            if (seq_stop && state != SEQ_IDLE) begin
                stop_pending <= 1'b1;
            end

            case (state)
                SEQ_IDLE: begin
                    if (seq_start && !seq_stop) begin
                        synth_step <= 6'd0;
                        stop_pending <= 1'b0;
                        state <= SEQ_WAIT_CHANNELS;
                    end
                end
                SEQ_WAIT_CHANNELS: begin
                    if (channels_ready && !synth_ack_q) begin
                        synth_req <= 1'b1;
                        traces_left <= traces_per_step == 8'd0 ? 8'd1 : traces_per_step;
                        next_pump_on <= 1'b1;
                        next_first <= 1'b1;
                        state <= SEQ_REQUEST;
                    end
                end
                SEQ_REQUEST: begin
                    if (synth_ack) begin
                        synth_req <= 1'b0;
                    end
                end
                default: begin
                end
            endcase

            if (fire) begin
                traces_left <= traces_left - 8'd1;
                next_pump_on <= !next_pump_on;
                next_first <= 1'b0;
                if (!last_trace) begin
                    state <= SEQ_TRIGGERS;
                end else if (!last_of_sweep) begin
                    synth_step <= synth_step + 6'd1;
                    state <= SEQ_WAIT_CHANNELS;
                end else begin
                    if (synth_step == LAST_STEP) begin
                        completed_sweeps <= completed_sweeps + 16'd1;
                    end
                    stop_pending <= 1'b0;
                    if (seq_continuous && !stop_pending && !seq_stop) begin
                        synth_step <= 6'd0;
                        state <= SEQ_WAIT_CHANNELS;
                    end else begin
                        state <= SEQ_IDLE;
                    end
                end
            end
        end
    end

    // interval timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_count <= 24'd0;
            settle_count <= 4'd0;
            trigger_held <= 1'b0;
            interval_error <= 1'b0;
        end else begin
            interval_error <= 1'b0;
            if (fire) begin
                interval_count <= interval_load;
                settle_count <= SETTLE_CYCLES;
                trigger_held <= 1'b0;
            end else begin
                if (!interval_due && interval_count != 24'd0) begin
                    interval_count <= interval_count - 24'd1;
                end
                if (settle_count != 4'd0) begin
                    settle_count <= settle_count - 4'd1;
                end
                if (state == SEQ_TRIGGERS && interval_due && !trigger_held) begin
                    trigger_held <= 1'b1;
                    interval_error <= 1'b1;
                end
            end
        end
    end

    // trigger outputs
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synth_trig <= 1'b0;
            synth_pump_on <= 1'b0;
        end else begin
            synth_trig <= fire;
            if (fire) begin
                synth_pump_on <= next_pump_on;
            end
        end
    end

    // One register set per partition, kept apart in synthesis so that each
    // can sit beside its own partition's pins.
    for (genvar n = 0; n < 4; n++) begin : g_trigger
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                trig_valid[n] <= 1'b0;
                trig_pump_on[n] <= 1'b0;
                trig_first[n] <= 1'b0;
                trig_last[n] <= 1'b0;
                trig_step[n] <= 6'd0;
            end else begin
                trig_valid[n] <= fire;
                trig_pump_on[n] <= next_pump_on;
                trig_first[n] <= next_first;
                trig_last[n] <= last_trace;
                trig_step[n] <= synth_step;
            end
        end
    end

endmodule
