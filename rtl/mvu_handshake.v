// Core side of the ring crossings: configuration copies in, status copies out
module mvu_handshake (
    input  wire        clk,
    input  wire        rst_n,

    // configuration from the ring
    output reg         cfg_request,
    input  wire        cfg_acknowledge,
    input  wire        cfg_enable_hold,
    input  wire        cfg_changed,
    output reg         cfg_enable,
    output reg         cfg_valid,

    // status to the ring
    input  wire        status_request,
    output reg         status_acknowledge,
    output reg  [22:0] status_hold,
    input  wire [22:0] status
);

    wire acknowledge_seen;
    wire changed_seen;
    wire request_seen;

    mvu_sync u_cfg_acknowledge_sync (
        .clk (clk),
        .d   (cfg_acknowledge),
        .q   (acknowledge_seen)
    );

    mvu_sync u_cfg_changed_sync (
        .clk (clk),
        .d   (cfg_changed),
        .q   (changed_seen)
    );

    mvu_sync u_status_request_sync (
        .clk (clk),
        .d   (status_request),
        .q   (request_seen)
    );

    reg cfg_waiting_q;
    reg cfg_first_q;

    // A request is made against the acknowledge as last seen, so the first request after a core reset
    // works whatever state the ring was left in. A copy taken twice is harmless.
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_request <= 1'b0;
            cfg_waiting_q <= 1'b0;
            cfg_first_q <= 1'b1;
            cfg_enable <= 1'b0;
            cfg_valid <= 1'b0;
        end else if (cfg_waiting_q) begin
            if (acknowledge_seen == cfg_request) begin
                cfg_enable <= cfg_enable_hold;
                cfg_valid <= 1'b1;
                cfg_waiting_q <= 1'b0;
            end
        end else if (cfg_first_q | changed_seen) begin
            cfg_request <= ~acknowledge_seen;
            cfg_waiting_q <= 1'b1;
            cfg_first_q <= 1'b0;
        end
    end

    // status responses
    // The acknowledge has no reset and follows the request through a core reset, which the ring
    // sees answered with the copy held from before. Out of reset no answer is pending, so the
    // core never rewrites status_hold while the ring may be taking it.
    wire status_respond = request_seen != status_acknowledge;

    always @(posedge clk) begin
        status_acknowledge <= request_seen;
    end

    // the hold register has no reset, so a core reset never changes a copy the ring is taking
    always @(posedge clk) begin
        if (rst_n & status_respond) begin
            status_hold <= status;
        end
    end

endmodule
