// Channel partition: ADC capture, sample FIFO, trace control, binner, two accumulate lanes, readout and registers
module sacc_channel (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [27:0] adc_data,
    input  logic [1:0]  adc_ovr,

    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out,

    input  logic        trig_valid,
    input  logic        trig_pump_on,
    input  logic        trig_first,
    input  logic        trig_last,
    input  logic [5:0]  trig_step,
    output logic        chan_free,
    output logic        chan_busy,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    output logic        row_valid,
    input  logic        row_ready,
    output logic [63:0] row_data,
    output logic [5:0]  row_step,
    output logic [9:0]  row_pos,
    output logic        row_last
);

    // Scan chains are stitched by the flow
    assign scan_out = 6'd0;

    // Clocks and resets
    logic adc_domain_clk;
    logic adc_async_rst_n;
    logic core_rst_sync_n;
    logic adc_rst_sync_n;
    logic adc_running;

    clock_mux u_adc_clock_mux (
        .functional_clk (adc_clk),
        .test_clk       (clk_core),
        .test_mode      (test_mode),
        .clk_out        (adc_domain_clk)
    );

    assign adc_async_rst_n = adc_rst_n & core_rst_n;

    reset_synchronizer u_core_rst_sync (
        .clk         (clk_core),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_sync_n)
    );

    reset_synchronizer u_adc_rst_sync (
        .clk         (adc_domain_clk),
        .async_rst_n (adc_async_rst_n),
        .test_mode   (test_mode),
        .rst_n       (adc_rst_sync_n)
    );

    // The ADC reset reaches clk_core as a level, cleared by the core reset to
    // "in reset". The FIFO read side and trace control use it as data, so no
    // clk_core register changes at the moment an ADC reset falls. The core
    // reset needs no path here, because it clears the synchronizer itself.
    bit_synchronizer #(
        .WIDTH (1)
    ) u_adc_state_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_sync_n),
        .async_in (adc_rst_n),
        .sync_out (adc_running)
    );

    // ADC domain
    logic [1:0]  trigger_count;
    logic        write_valid;
    logic [31:0] write_word;

    chan_adc_capture u_adc_capture (
        .clk           (adc_domain_clk),
        .rst_n         (adc_rst_sync_n),
        .adc_data      (adc_data),
        .adc_ovr       (adc_ovr),
        .trigger_count (trigger_count),
        .write_valid   (write_valid),
        .write_word    (write_word)
    );

    logic        read_valid;
    logic [31:0] read_word;
    logic [3:0]  dropped_increment;

    chan_sample_fifo u_sample_fifo (
        .write_clk         (adc_domain_clk),
        .write_rst_n       (adc_rst_sync_n),
        .scan_en           (scan_en),
        .write_valid       (write_valid),
        .write_word        (write_word),
        .read_clk          (clk_core),
        .read_rst_n        (core_rst_sync_n),
        .flush             (~adc_running),
        .word_valid        (read_valid),
        .word              (read_word),
        .dropped_increment (dropped_increment)
    );

    // Trace control
    logic [1:0]  bin_select;
    logic [15:0] range_offset;
    logic [4:0]  readout_shift;
    logic        word_valid;
    logic [13:0] word_sample0;
    logic [13:0] word_sample1;
    logic        trace_start;
    logic [1:0]  trace_bin_select;
    logic [15:0] trace_offset;
    logic        trace_first;
    logic        trace_pump_on;
    logic        trace_buffer;
    logic        trace_abort;
    logic        trace_active;
    logic        clear_history;
    logic        even_lane_idle;
    logic        odd_lane_idle;
    logic        row_start;
    logic        row_buffer;
    logic [5:0]  row_start_step;
    logic        row_empty;
    logic        readout_active;
    logic [2:0]  missed_traces;
    logic [1:0]  refused_triggers;
    logic        marked_row;
    logic [5:0]  marked_step;
    logic [1:0]  overrange_samples;
    logic        adc_resuming;

    chan_trace_ctrl u_trace_ctrl (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .adc_running       (adc_running),
        .trig_valid        (trig_valid),
        .trig_pump_on      (trig_pump_on),
        .trig_first        (trig_first),
        .trig_last         (trig_last),
        .trig_step         (trig_step),
        .chan_free         (chan_free),
        .chan_busy         (chan_busy),
        .trigger_count     (trigger_count),
        .read_valid        (read_valid),
        .read_word         (read_word),
        .bin_select        (bin_select),
        .range_offset      (range_offset),
        .word_valid        (word_valid),
        .word_sample0      (word_sample0),
        .word_sample1      (word_sample1),
        .trace_start       (trace_start),
        .trace_bin_select  (trace_bin_select),
        .trace_offset      (trace_offset),
        .trace_first       (trace_first),
        .trace_pump_on     (trace_pump_on),
        .trace_buffer      (trace_buffer),
        .trace_abort       (trace_abort),
        .trace_active      (trace_active),
        .clear_history     (clear_history),
        .even_lane_idle    (even_lane_idle),
        .odd_lane_idle     (odd_lane_idle),
        .row_start         (row_start),
        .row_buffer        (row_buffer),
        .row_step          (row_start_step),
        .row_empty         (row_empty),
        .readout_active    (readout_active),
        .missed_traces     (missed_traces),
        .refused_triggers  (refused_triggers),
        .marked_row        (marked_row),
        .marked_step       (marked_step),
        .overrange_samples (overrange_samples),
        .adc_resuming      (adc_resuming)
    );

    // Binner
    logic        even_valid;
    logic [8:0]  even_address;
    logic [15:0] even_value;
    logic        even_subtract;
    logic        even_first;
    logic        even_buffer;
    logic        odd_valid;
    logic [8:0]  odd_address;
    logic [15:0] odd_value;
    logic        odd_subtract;
    logic        odd_first;
    logic        odd_buffer;

    chan_binner u_binner (
        .clk              (clk_core),
        .rst_n            (core_rst_sync_n),
        .word_valid       (word_valid),
        .word_sample0     (word_sample0),
        .word_sample1     (word_sample1),
        .trace_start      (trace_start),
        .trace_bin_select (trace_bin_select),
        .trace_offset     (trace_offset),
        .trace_first      (trace_first),
        .trace_pump_on    (trace_pump_on),
        .trace_buffer     (trace_buffer),
        .trace_abort      (trace_abort),
        .trace_active     (trace_active),
        .even_valid       (even_valid),
        .even_address     (even_address),
        .even_value       (even_value),
        .even_subtract    (even_subtract),
        .even_first       (even_first),
        .even_buffer      (even_buffer),
        .odd_valid        (odd_valid),
        .odd_address      (odd_address),
        .odd_value        (odd_value),
        .odd_subtract     (odd_subtract),
        .odd_first        (odd_first),
        .odd_buffer       (odd_buffer)
    );

    // Accumulate lanes
    logic        readout_read_enable;
    logic        readout_buffer;
    logic [8:0]  readout_address;
    logic [31:0] even_readout_data;
    logic [31:0] odd_readout_data;

    chan_accum_lane u_lane_even (
        .clk                   (clk_core),
        .rst_n                 (core_rst_sync_n),
        .contribution_valid    (even_valid),
        .contribution_address  (even_address),
        .contribution_value    (even_value),
        .contribution_subtract (even_subtract),
        .contribution_first    (even_first),
        .contribution_buffer   (even_buffer),
        .clear_history         (clear_history),
        .lane_idle             (even_lane_idle),
        .readout_read_enable   (readout_read_enable),
        .readout_buffer        (readout_buffer),
        .readout_address       (readout_address),
        .readout_data          (even_readout_data)
    );

    chan_accum_lane u_lane_odd (
        .clk                   (clk_core),
        .rst_n                 (core_rst_sync_n),
        .contribution_valid    (odd_valid),
        .contribution_address  (odd_address),
        .contribution_value    (odd_value),
        .contribution_subtract (odd_subtract),
        .contribution_first    (odd_first),
        .contribution_buffer   (odd_buffer),
        .clear_history         (clear_history),
        .lane_idle             (odd_lane_idle),
        .readout_read_enable   (readout_read_enable),
        .readout_buffer        (readout_buffer),
        .readout_address       (readout_address),
        .readout_data          (odd_readout_data)
    );

    // Readout
    chan_readout u_readout (
        .clk                 (clk_core),
        .rst_n               (core_rst_sync_n),
        .row_start           (row_start),
        .row_buffer          (row_buffer),
        .row_start_step      (row_start_step),
        .row_empty           (row_empty),
        .readout_shift       (readout_shift),
        .readout_active      (readout_active),
        .readout_read_enable (readout_read_enable),
        .readout_buffer      (readout_buffer),
        .readout_address     (readout_address),
        .even_readout_data   (even_readout_data),
        .odd_readout_data    (odd_readout_data),
        .row_ready           (row_ready),
        .row_valid           (row_valid),
        .row_data            (row_data),
        .row_step            (row_step),
        .row_pos             (row_pos),
        .row_last            (row_last)
    );

    // Registers
    chan_csr u_csr (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .csr_req           (csr_req),
        .csr_write         (csr_write),
        .csr_addr          (csr_addr),
        .csr_wdata         (csr_wdata),
        .csr_ack           (csr_ack),
        .csr_rdata         (csr_rdata),
        .bin_select        (bin_select),
        .range_offset      (range_offset),
        .readout_shift     (readout_shift),
        .missed_traces     (missed_traces),
        .refused_triggers  (refused_triggers),
        .dropped_increment (dropped_increment),
        .overrange_samples (overrange_samples),
        .marked_row        (marked_row),
        .marked_step       (marked_step),
        .chan_free         (chan_free),
        .chan_busy         (chan_busy),
        .trace_active      (trace_active),
        .adc_resuming      (adc_resuming),
        .readout_active    (readout_active)
    );

endmodule
