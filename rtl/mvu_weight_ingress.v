// Weight ingress: port register, staging register and the write side of the 16 weight memories.
// Beat i of a block is written to the four memories of group i mod 4, at row i / 4 of the block's half.
// Group q is read in slot q of every row window, so a beat that meets its group's read slot waits one
// cycle in the staging register. A row of the half still being read is written only once the reader has passed it.
module mvu_weight_ingress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          cfg_valid,

    // weight stream
    input  wire [255:0]  wgt_data,
    input  wire          wgt_last,
    input  wire          wgt_valid,
    output wire          wgt_ready,

    // reader state
    input  wire [1:0]    slot,
    input  wire [1:0]    read_block,
    input  wire [6:0]    read_row,

    // memory writes, one port per group
    output wire [3:0]    mem_write,
    output wire [31:0]   mem_addr,
    output wire [1023:0] mem_wdata,

    // beats written so far, as block and beat
    output reg  [10:0]   written,
    output reg           framing_error,
    output wire          busy
);

    // port registers
    reg         wgt_valid_port_q;
    reg [255:0] wgt_data_port_q;
    reg         wgt_last_port_q;
    reg         wgt_ready_port_q;
    reg         port_new_q;
    reg [10:0]  port_index_q;
    reg [10:0]  accept_index_q;

    // staging register
    reg         stage_valid_q;
    reg [255:0] stage_data_q;
    reg [10:0]  stage_index_q;

    // The reset synchronizer gates ready directly, so ready falls one edge before the core reset acts.
    assign wgt_ready = wgt_ready_port_q & rst_n;

    wire accept = wgt_valid & wgt_ready;

    // row handover
    wire [1:0] stage_lag = stage_index_q[10:9] - read_block;
    wire [1:0] port_lag = port_index_q[10:9] - read_block;
    wire       stage_row_free = (stage_lag != 2'd2) | (stage_index_q[8:2] < read_row);
    wire       port_row_free = (port_lag != 2'd2) | (port_index_q[8:2] < read_row);

    // write scheduling
    wire stage_write = stage_valid_q & (slot != stage_index_q[1:0]) & stage_row_free;
    wire stage_open = ~stage_valid_q | stage_write;
    wire port_write = wgt_valid_port_q & stage_open & (slot != port_index_q[1:0]) & port_row_free;
    wire port_to_stage = wgt_valid_port_q & ~port_write & stage_open;
    wire port_hold = wgt_valid_port_q & ~port_write & ~stage_open;

    // A new beat can be taken when the staging register will be free or will be written in the next cycle.
    // The row check uses the current reader position, which only moves forward.
    wire        stage_valid_next = port_to_stage | (stage_valid_q & ~stage_write);
    wire [10:0] stage_index_next = port_to_stage ? port_index_q : stage_index_q;
    wire [1:0]  slot_next = slot + 2'd1;
    wire [1:0]  next_lag = stage_index_next[10:9] - read_block;
    wire        next_row_free = (next_lag != 2'd2) | (stage_index_next[8:2] < read_row);
    wire        ready_next = ~stage_valid_next | ((slot_next != stage_index_next[1:0]) & next_row_free);

    // port control
    always @(posedge clk) begin
        if (!rst_n) begin
            wgt_valid_port_q <= 1'b0;
            wgt_ready_port_q <= 1'b0;
            port_new_q <= 1'b0;
            accept_index_q <= 11'd0;
        end else begin
            wgt_valid_port_q <= accept | port_hold;
            wgt_ready_port_q <= cfg_valid & ready_next;
            port_new_q <= accept;
            if (accept) begin
                accept_index_q <= accept_index_q + 11'd1;
            end
        end
    end

    // The port register loads in every cycle in which wgt_ready is high, whether a beat is taken or not, so that
    // the gate's enable comes from registers and not from the wgt_valid pin. While wgt_ready is high the staging
    // register is free or is being written, so the port never holds a beat then, and wgt_valid_port_q marks the
    // beats that were taken.
    wire port_clk;

    mvu_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (wgt_ready),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always @(posedge port_clk) begin
        wgt_data_port_q <= wgt_data;
        wgt_last_port_q <= wgt_last;
        port_index_q <= accept_index_q;
    end

    // staging
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid_q <= 1'b0;
        end else begin
            stage_valid_q <= stage_valid_next;
        end
    end

    wire stage_clk;

    mvu_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (port_to_stage),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data_q <= wgt_data_port_q;
        stage_index_q <= port_index_q;
    end

    // group write ports
    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : groups
            wire from_stage = stage_write & (stage_index_q[1:0] == group);
            wire from_port = port_write & (port_index_q[1:0] == group);

            assign mem_write[group] = from_stage | from_port;
            assign mem_addr[8 * group +: 8] = from_stage ? {stage_index_q[9], stage_index_q[8:2]} : {port_index_q[9], port_index_q[8:2]};
            assign mem_wdata[256 * group +: 256] = from_stage ? stage_data_q : wgt_data_port_q;
        end
    endgenerate

    // fill position and framing
    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 11'd0;
            framing_error <= 1'b0;
        end else begin
            written <= written + {10'd0, stage_write} + {10'd0, port_write};
            framing_error <= port_new_q & (wgt_last_port_q != (port_index_q[8:0] == 9'd511));
        end
    end

    assign busy = wgt_valid_port_q | stage_valid_q | (written != {read_block, read_row, 2'b00});

endmodule
