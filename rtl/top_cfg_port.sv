// Register port: four-phase handshake in cfg_clk, carried into clk_core.
// The cfg side takes a request into held words and raises a request level,
// which the core side copies in the first cycle its synchronizer shows it.
// The core side performs the access and raises an acknowledge level that
// comes back the same way, with the read data held beside it.
module top_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_rst_n_at_cfg,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        cfg_rst_n_at_core,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        access_valid,
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic        request_level;
    logic        held_write;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    logic        ack_seen;
    logic        core_ready;
    logic        take_request;
    logic        give_ack;
    logic        drop_ack;
    logic        request_seen;
    logic        ack_level;
    logic        abandoned;
    logic        take_access;

    // The acknowledge synchronizer is cleared by the core reset alone, so that
    // it still shows an acknowledge of a request taken before a cfg reset.
    bit_synchronizer #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (cfg_clk),
        .rst_n    (core_rst_n_at_cfg),
        .async_in (ack_level),
        .sync_out (ack_seen)
    );

    // core out of reset, in cfg_clk
    always_ff @(posedge cfg_clk or negedge core_rst_n_at_cfg) begin
        if (!core_rst_n_at_cfg) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // cfg side
    assign take_request = reg_req && !request_level && !reg_ack && !ack_seen && core_ready;
    assign give_ack = request_level && ack_seen && core_ready;
    assign drop_ack = reg_ack && !reg_req && !ack_seen;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (take_request) begin
                request_level <= 1'b1;
            end else if (give_ack || !core_ready) begin
                request_level <= 1'b0;
            end

            if (give_ack) begin
                reg_ack <= 1'b1;
            end else if (drop_ack) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Held words have no reset: a reset must not change them while the other
    // side may still be copying them.
    always_ff @(posedge cfg_clk) begin
        if (take_request) begin
            held_write <= reg_write;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (give_ack) begin
            reg_rdata <= access_rdata;
        end
    end

    // core side
    bit_synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (request_level),
        .sync_out (request_seen)
    );

    assign take_access = request_seen && !access_valid && !ack_level && cfg_rst_n_at_core;

    // An access taken before a cfg reset runs to its end with its own words,
    // but raises no acknowledge that a later request could mistake for its own.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_valid <= 1'b0;
            ack_level <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            if (take_access) begin
                access_valid <= 1'b1;
            end else if (access_done) begin
                access_valid <= 1'b0;
            end

            if (access_valid && access_done && !abandoned && cfg_rst_n_at_core) begin
                ack_level <= 1'b1;
            end else if (!request_seen) begin
                ack_level <= 1'b0;
            end

            if (take_access) begin
                abandoned <= 1'b0;
            end else if (access_valid && !cfg_rst_n_at_core) begin
                abandoned <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (take_access) begin
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
        end
    end

endmodule
