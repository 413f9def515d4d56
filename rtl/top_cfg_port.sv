// Register port: four-phase handshake in cfg_clk, carried into clk_core.
// The cfg side takes a request into held words and raises a request level,
// which the core side copies once its synchronizer has shown it for two
// cycles. The core side performs the access and raises an acknowledge level
// that comes back the same way, with the read data held beside it. Each side
// sees the other side's reset only as a synchronized level.
module top_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_running_at_cfg,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        cfg_running_at_core,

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
    logic [1:0]  request_trail;
    logic        held_write;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    logic        ack_seen;
    logic        core_ready;
    logic        hold_open;
    logic        take_request;
    logic        give_ack;
    logic        drop_ack;
    logic        request_seen;
    logic        request_steady;
    logic        ack_level;
    logic        abandoned;
    logic        cfg_ready;
    logic        take_access;

    assign core_ready = core_running_at_cfg;
    assign cfg_ready = cfg_running_at_core;

    // The acknowledge synchronizer has no reset. A cfg reset leaves it
    // showing the acknowledge level of a request taken before the reset,
    // so no new request is taken until that level has fallen, and a core
    // reset reaches it only through the level itself.
    bit_synchronizer #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (cfg_clk),
        .rst_n    (1'b1),
        .async_in (ack_level),
        .sync_out (ack_seen)
    );

    // cfg side
    // The held words load on an enable that no reset changes at once: at
    // reset, each of its register terms already holds its reset value when
    // the enable is high. The trail keeps the enable low for two cycles after
    // the request level was last up, so that words the core side may still
    // copy after a cfg reset are not replaced.
    assign hold_open = !request_level && !(|request_trail) && !reg_ack && !ack_seen;
    assign take_request = reg_req && hold_open && core_ready;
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

    always_ff @(posedge cfg_clk) begin
        request_trail <= {request_trail[0], take_request | request_level};
    end

    // Held words have no reset: a reset must not change them while the other
    // side may still be copying them.
    always_ff @(posedge cfg_clk) begin
        if (reg_req && hold_open) begin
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

    // A cfg reset can leave a pulse on the request level shorter than a core
    // cycle, while the held words change. Such a pulse shows for one cycle
    // at most, so an access is taken only from a request seen in two.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_steady <= 1'b0;
        end else begin
            request_steady <= request_seen;
        end
    end

    assign take_access = request_seen && request_steady && !access_valid && !ack_level && cfg_ready;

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

            if (access_valid && access_done && !abandoned && cfg_ready) begin
                ack_level <= 1'b1;
            end else if (!request_seen) begin
                ack_level <= 1'b0;
            end

            if (take_access) begin
                abandoned <= 1'b0;
            end else if (access_valid && !cfg_ready) begin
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
