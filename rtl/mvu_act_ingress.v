// Activation ingress: port register, the split register and the write side of the activation memory.
// Each row beat is written as two rows in two free slots of the memory, which is read in slot 1 of every row window.
// The kind of every beat comes from the beat count of the pass, never from act_bias, and a bias beat waits
// in the split register until the preload engine has sent its four lanes.
module mvu_act_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_valid,

    // activation stream
    input  wire [127:0] act_data,
    input  wire         act_bias,
    input  wire         act_last,
    input  wire         act_valid,
    output wire         act_ready,

    input  wire [1:0]   slot,

    // memory write
    output wire         mem_write,
    output wire [7:0]   mem_addr,
    output wire [63:0]  mem_wdata,

    // halves, to and from the sequencer
    output reg  [1:0]   half_full,
    output reg  [1:0]   half_last,
    input  wire [1:0]   half_release,

    // bias beats to the preload engine
    output wire         bias_valid,
    output wire [127:0] bias_data,
    input  wire         bias_taken,

    output reg          framing_error,
    output wire         busy
);

    localparam READ_SLOT = 2'd1;

    // port registers
    reg         act_valid_port_q;
    reg [127:0] act_data_port_q;
    reg         act_bias_port_q;
    reg         act_last_port_q;
    reg         act_ready_port_q;

    // split register
    reg         split_valid_q;
    reg [127:0] split_data_q;
    reg         split_bias_q;
    reg         split_last_q;
    reg         split_upper_q;

    // beat count of the pass
    reg         expect_bias_q;
    reg         first_block_q;
    reg         first_was_last_q;
    reg [5:0]   row_beat_q;
    reg [3:0]   bias_beat_q;

    // write position
    reg         write_half_q;
    reg [5:0]   write_beat_q;

    // The reset synchronizer gates ready directly, so ready falls one edge before the core reset acts.
    assign act_ready = act_ready_port_q & rst_n;

    wire accept = act_valid & act_ready;

    // split register service
    wire row_write = split_valid_q & ~split_bias_q & (slot != READ_SLOT) & ~half_full[write_half_q];
    wire split_done = split_bias_q ? bias_taken : (row_write & split_upper_q);
    wire move = act_valid_port_q & (~split_valid_q | split_done);

    // A new beat can be taken when the port register or the split register will be free.
    wire port_valid_next = accept | (act_valid_port_q & ~move);
    wire split_valid_next = move | (split_valid_q & ~split_done);
    wire ready_next = ~(port_valid_next & split_valid_next);

    // framing of the moving beat
    wire block_end = row_beat_q == 6'd63;
    wire pass_end = ~expect_bias_q & block_end & act_last_port_q;
    wire kind_error = act_bias_port_q != expect_bias_q;
    wire last_error = act_last_port_q & (expect_bias_q | ~block_end);

    // port
    always @(posedge clk) begin
        if (!rst_n) begin
            act_valid_port_q <= 1'b0;
            act_ready_port_q <= 1'b0;
        end else begin
            act_valid_port_q <= port_valid_next;
            act_ready_port_q <= cfg_valid & ready_next;
        end
    end

    // The port register loads in every cycle in which act_ready is high, whether a beat is taken or not, so that
    // the gate's enable comes from registers and not from the act_valid pin. While act_ready is high the port is
    // empty or its beat moves to the split register at this edge, and act_valid_port_q marks the beats taken.
    wire port_clk;

    mvu_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (act_ready),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always @(posedge port_clk) begin
        act_data_port_q <= act_data;
        act_bias_port_q <= act_bias;
        act_last_port_q <= act_last;
    end

    // split
    always @(posedge clk) begin
        if (!rst_n) begin
            split_valid_q <= 1'b0;
            split_upper_q <= 1'b0;
        end else begin
            split_valid_q <= split_valid_next;
            if (move) begin
                split_upper_q <= 1'b0;
            end else if (row_write) begin
                split_upper_q <= 1'b1;
            end
        end
    end

    wire split_clk;

    mvu_clock_gate u_split_gate (
        .clk       (clk),
        .enable    (move),
        .scan_en   (scan_en),
        .gated_clk (split_clk)
    );

    always @(posedge split_clk) begin
        split_data_q <= act_data_port_q;
        split_bias_q <= expect_bias_q;
        split_last_q <= pass_end;
    end

    // beat count: first block rows, 16 bias beats, then the rows of later blocks
    always @(posedge clk) begin
        if (!rst_n) begin
            expect_bias_q <= 1'b0;
            first_block_q <= 1'b1;
            first_was_last_q <= 1'b0;
            row_beat_q <= 6'd0;
            bias_beat_q <= 4'd0;
            framing_error <= 1'b0;
        end else begin
            framing_error <= move & (kind_error | last_error);
            if (move & expect_bias_q) begin
                bias_beat_q <= bias_beat_q + 4'd1;
                if (bias_beat_q == 4'd15) begin
                    expect_bias_q <= 1'b0;
                    first_block_q <= first_was_last_q;
                end
            end
            if (move & ~expect_bias_q) begin
                row_beat_q <= row_beat_q + 6'd1;
                if (block_end & first_block_q) begin
                    expect_bias_q <= 1'b1;
                    first_block_q <= 1'b0;
                    first_was_last_q <= act_last_port_q;
                end else if (block_end) begin
                    first_block_q <= act_last_port_q;
                end
            end
        end
    end

    // halves
    always @(posedge clk) begin
        if (!rst_n) begin
            write_half_q <= 1'b0;
            write_beat_q <= 6'd0;
            half_full <= 2'b00;
            half_last <= 2'b00;
        end else begin
            half_full <= half_full & ~half_release;
            if (row_write & split_upper_q) begin
                write_beat_q <= write_beat_q + 6'd1;
                if (write_beat_q == 6'd63) begin
                    write_half_q <= ~write_half_q;
                    half_full[write_half_q] <= 1'b1;
                    half_last[write_half_q] <= split_last_q;
                end
            end
        end
    end

    assign mem_write = row_write;
    assign mem_addr = {write_half_q, write_beat_q, split_upper_q};
    assign mem_wdata = split_upper_q ? split_data_q[127:64] : split_data_q[63:0];

    assign bias_valid = split_valid_q & split_bias_q;
    assign bias_data = split_data_q;

    assign busy = act_valid_port_q | split_valid_q | (half_full != 2'b00) | (write_beat_q != 6'd0);

endmodule
