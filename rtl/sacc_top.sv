// Mbabane-SACC top level
module sacc_top (
    input  logic        clk_core,
    input  logic        core_rst_n,

    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        synth_req,
    output logic [5:0]  synth_step,
    input  logic        synth_ack,
    output logic        synth_trig,
    output logic        synth_pump_on,

    input  logic        adc0_clk,
    input  logic        adc0_rst_n,
    input  logic [27:0] adc0_data,
    input  logic [1:0]  adc0_ovr,

    input  logic        adc1_clk,
    input  logic        adc1_rst_n,
    input  logic [27:0] adc1_data,
    input  logic [1:0]  adc1_ovr,

    input  logic        adc2_clk,
    input  logic        adc2_rst_n,
    input  logic [27:0] adc2_data,
    input  logic [1:0]  adc2_ovr,

    input  logic        adc3_clk,
    input  logic        adc3_rst_n,
    input  logic [27:0] adc3_data,
    input  logic [1:0]  adc3_ovr,

    output logic        row_valid,
    input  logic        row_ready,
    output logic [63:0] row_data,
    output logic [1:0]  row_chan,
    output logic [5:0]  row_step,
    output logic [9:0]  row_pos,
    output logic        row_last,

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

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [33:0] scan_in,
    output logic [33:0] scan_out
);

    logic             cfg_clk_root;
    logic             core_rst_n_sync;
    logic             cfg_rst_n_sync;
    logic             core_running_at_cfg;
    logic             cfg_running_at_core;

    logic             access_valid;
    logic             access_write;
    logic [15:0]      access_addr;
    logic [31:0]      access_wdata;
    logic             access_done;
    logic [31:0]      access_rdata;

    logic             seq_start;
    logic             seq_stop;
    logic             seq_continuous;
    logic [7:0]       traces_per_step;
    logic [23:0]      trigger_interval;
    logic             sweep_active;
    logic             waiting_synth;
    logic             waiting_channels;
    logic [15:0]      completed_sweeps;
    logic             interval_error;
    logic             tiles_in_count_pulse;
    logic             tiles_out_count_pulse;

    logic [3:0]       trig_valid;
    logic [3:0]       trig_pump_on;
    logic [3:0]       trig_first;
    logic [3:0]       trig_last;
    logic [3:0][5:0]  trig_step;
    logic [3:0]       chan_free;
    logic [3:0]       chan_busy;

    logic [3:0]       csr_req;
    logic [3:0]       csr_write;
    logic [3:0][7:0]  csr_addr;
    logic [3:0][31:0] csr_wdata;
    logic [3:0]       csr_ack;
    logic [3:0][31:0] csr_rdata;

    logic [3:0]       chan_row_valid;
    logic [3:0]       chan_row_ready;
    logic [3:0][63:0] chan_row_data;
    logic [3:0][5:0]  chan_row_step;
    logic [3:0][9:0]  chan_row_pos;
    logic [3:0]       chan_row_last;

    // The channel ties csr_rdata[31:22] and row_pos[1:0] to zero (its widest
    // register has 22 bits, and a beat starts at a multiple of 4). Those pins
    // have no timing arc in the channel's view, so they are not captured here.
    logic [3:0][31:0] csr_rdata_used;
    logic [3:0][9:0]  chan_row_pos_used;

    for (genvar channel = 0; channel < 4; channel++) begin : g_tied_bits
        assign csr_rdata_used[channel] = {10'd0, csr_rdata[channel][21:0]};
        assign chan_row_pos_used[channel] = {chan_row_pos[channel][9:2], 2'b00};
    end

    // clocks and resets
    clock_mux u_cfg_clock_mux (
        .functional_clk (cfg_clk),
        .test_clk       (clk_core),
        .test_mode      (test_mode),
        .clk_out        (cfg_clk_root)
    );

    reset_synchronizer u_core_rst_sync (
        .clk         (clk_core),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n_sync)
    );

    reset_synchronizer u_cfg_rst_sync (
        .clk         (cfg_clk_root),
        .async_rst_n (cfg_rst_n),
        .test_mode   (test_mode),
        .rst_n       (cfg_rst_n_sync)
    );

    // Each side of the register port sees the other side's reset as a level,
    // synchronized and cleared by its own reset, so that it can drop or
    // retake a handshake that the reset broke.
    bit_synchronizer #(
        .WIDTH (1)
    ) u_core_state_sync (
        .clk      (cfg_clk_root),
        .rst_n    (cfg_rst_n_sync),
        .async_in (core_rst_n),
        .sync_out (core_running_at_cfg)
    );

    bit_synchronizer #(
        .WIDTH (1)
    ) u_cfg_state_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n_sync),
        .async_in (cfg_rst_n),
        .sync_out (cfg_running_at_core)
    );

    // register port and top registers
    top_cfg_port u_cfg_port (
        .cfg_clk             (cfg_clk_root),
        .cfg_rst_n           (cfg_rst_n_sync),
        .core_running_at_cfg (core_running_at_cfg),
        .clk_core            (clk_core),
        .core_rst_n          (core_rst_n_sync),
        .cfg_running_at_core (cfg_running_at_core),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_addr         (access_addr),
        .access_wdata        (access_wdata),
        .access_done         (access_done),
        .access_rdata        (access_rdata)
    );

    top_csr u_csr (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n_sync),
        .access_valid          (access_valid),
        .access_write          (access_write),
        .access_addr           (access_addr),
        .access_wdata          (access_wdata),
        .access_done           (access_done),
        .access_rdata          (access_rdata),
        .seq_start             (seq_start),
        .seq_stop              (seq_stop),
        .seq_continuous        (seq_continuous),
        .traces_per_step       (traces_per_step),
        .trigger_interval      (trigger_interval),
        .sweep_active          (sweep_active),
        .waiting_synth         (waiting_synth),
        .waiting_channels      (waiting_channels),
        .step                  (synth_step),
        .completed_sweeps      (completed_sweeps),
        .interval_error        (interval_error),
        .tiles_in_count_pulse  (tiles_in_count_pulse),
        .tiles_out_count_pulse (tiles_out_count_pulse),
        .csr_req               (csr_req),
        .csr_write             (csr_write),
        .csr_addr              (csr_addr),
        .csr_wdata             (csr_wdata),
        .csr_ack               (csr_ack),
        .csr_rdata             (csr_rdata_used)
    );

    // sequencer
    top_sequencer u_sequencer (
        .clk              (clk_core),
        .rst_n            (core_rst_n_sync),
        .seq_start        (seq_start),
        .seq_stop         (seq_stop),
        .seq_continuous   (seq_continuous),
        .traces_per_step  (traces_per_step),
        .trigger_interval (trigger_interval),
        .sweep_active     (sweep_active),
        .waiting_synth    (waiting_synth),
        .waiting_channels (waiting_channels),
        .completed_sweeps (completed_sweeps),
        .interval_error   (interval_error),
        .synth_req        (synth_req),
        .synth_step       (synth_step),
        .synth_ack        (synth_ack),
        .synth_trig       (synth_trig),
        .synth_pump_on    (synth_pump_on),
        .trig_valid       (trig_valid),
        .trig_pump_on     (trig_pump_on),
        .trig_first       (trig_first),
        .trig_last        (trig_last),
        .trig_step        (trig_step),
        .chan_free        (chan_free),
        .chan_busy        (chan_busy)
    );

    // row stream
    top_row_arbiter u_row_arbiter (
        .clk            (clk_core),
        .rst_n          (core_rst_n_sync),
        .scan_en        (scan_en),
        .chan_row_ready (chan_row_ready),
        .chan_row_valid (chan_row_valid),
        .chan_row_data  (chan_row_data),
        .chan_row_step  (chan_row_step),
        .chan_row_pos   (chan_row_pos_used),
        .chan_row_last  (chan_row_last),
        .row_valid      (row_valid),
        .row_ready      (row_ready),
        .row_data       (row_data),
        .row_chan       (row_chan),
        .row_step       (row_step),
        .row_pos        (row_pos),
        .row_last       (row_last)
    );

    // tiles and spectra
    top_corner_turn u_corner_turn (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n_sync),
        .scan_en               (scan_en),
        .tile_valid            (tile_valid),
        .tile_ready            (tile_ready),
        .tile_data             (tile_data),
        .tile_chan             (tile_chan),
        .tile_step             (tile_step),
        .tile_pos              (tile_pos),
        .tile_last             (tile_last),
        .spec_valid            (spec_valid),
        .spec_ready            (spec_ready),
        .spec_data             (spec_data),
        .spec_chan             (spec_chan),
        .spec_pos              (spec_pos),
        .spec_step             (spec_step),
        .spec_last             (spec_last),
        .tiles_in_count_pulse  (tiles_in_count_pulse),
        .tiles_out_count_pulse (tiles_out_count_pulse)
    );

    // channel partitions
    sacc_channel u_chan0 (
        .adc_clk      (adc0_clk),
        .adc_rst_n    (adc0_rst_n),
        .adc_data     (adc0_data),
        .adc_ovr      (adc0_ovr),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:0]),
        .scan_out     (scan_out[5:0]),
        .trig_valid   (trig_valid[0]),
        .trig_pump_on (trig_pump_on[0]),
        .trig_first   (trig_first[0]),
        .trig_last    (trig_last[0]),
        .trig_step    (trig_step[0]),
        .chan_free    (chan_free[0]),
        .chan_busy    (chan_busy[0]),
        .csr_req      (csr_req[0]),
        .csr_write    (csr_write[0]),
        .csr_addr     (csr_addr[0]),
        .csr_wdata    (csr_wdata[0]),
        .csr_ack      (csr_ack[0]),
        .csr_rdata    (csr_rdata[0]),
        .row_valid    (chan_row_valid[0]),
        .row_ready    (chan_row_ready[0]),
        .row_data     (chan_row_data[0]),
        .row_step     (chan_row_step[0]),
        .row_pos      (chan_row_pos[0]),
        .row_last     (chan_row_last[0])
    );

    sacc_channel u_chan1 (
        .adc_clk      (adc1_clk),
        .adc_rst_n    (adc1_rst_n),
        .adc_data     (adc1_data),
        .adc_ovr      (adc1_ovr),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:6]),
        .scan_out     (scan_out[11:6]),
        .trig_valid   (trig_valid[1]),
        .trig_pump_on (trig_pump_on[1]),
        .trig_first   (trig_first[1]),
        .trig_last    (trig_last[1]),
        .trig_step    (trig_step[1]),
        .chan_free    (chan_free[1]),
        .chan_busy    (chan_busy[1]),
        .csr_req      (csr_req[1]),
        .csr_write    (csr_write[1]),
        .csr_addr     (csr_addr[1]),
        .csr_wdata    (csr_wdata[1]),
        .csr_ack      (csr_ack[1]),
        .csr_rdata    (csr_rdata[1]),
        .row_valid    (chan_row_valid[1]),
        .row_ready    (chan_row_ready[1]),
        .row_data     (chan_row_data[1]),
        .row_step     (chan_row_step[1]),
        .row_pos      (chan_row_pos[1]),
        .row_last     (chan_row_last[1])
    );

    sacc_channel u_chan2 (
        .adc_clk      (adc2_clk),
        .adc_rst_n    (adc2_rst_n),
        .adc_data     (adc2_data),
        .adc_ovr      (adc2_ovr),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[17:12]),
        .scan_out     (scan_out[17:12]),
        .trig_valid   (trig_valid[2]),
        .trig_pump_on (trig_pump_on[2]),
        .trig_first   (trig_first[2]),
        .trig_last    (trig_last[2]),
        .trig_step    (trig_step[2]),
        .chan_free    (chan_free[2]),
        .chan_busy    (chan_busy[2]),
        .csr_req      (csr_req[2]),
        .csr_write    (csr_write[2]),
        .csr_addr     (csr_addr[2]),
        .csr_wdata    (csr_wdata[2]),
        .csr_ack      (csr_ack[2]),
        .csr_rdata    (csr_rdata[2]),
        .row_valid    (chan_row_valid[2]),
        .row_ready    (chan_row_ready[2]),
        .row_data     (chan_row_data[2]),
        .row_step     (chan_row_step[2]),
        .row_pos      (chan_row_pos[2]),
        .row_last     (chan_row_last[2])
    );

    sacc_channel u_chan3 (
        .adc_clk      (adc3_clk),
        .adc_rst_n    (adc3_rst_n),
        .adc_data     (adc3_data),
        .adc_ovr      (adc3_ovr),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:18]),
        .scan_out     (scan_out[23:18]),
        .trig_valid   (trig_valid[3]),
        .trig_pump_on (trig_pump_on[3]),
        .trig_first   (trig_first[3]),
        .trig_last    (trig_last[3]),
        .trig_step    (trig_step[3]),
        .chan_free    (chan_free[3]),
        .chan_busy    (chan_busy[3]),
        .csr_req      (csr_req[3]),
        .csr_write    (csr_write[3]),
        .csr_addr     (csr_addr[3]),
        .csr_wdata    (csr_wdata[3]),
        .csr_ack      (csr_ack[3]),
        .csr_rdata    (csr_rdata[3]),
        .row_valid    (chan_row_valid[3]),
        .row_ready    (chan_row_ready[3]),
        .row_data     (chan_row_data[3]),
        .row_step     (chan_row_step[3]),
        .row_pos      (chan_row_pos[3]),
        .row_last     (chan_row_last[3])
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[33:24] = '0;

endmodule
