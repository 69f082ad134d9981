// Shoreline-MVU engine: 16 tiles in two rows of eight about a spine of 17 SRAMs and the control.
// Weights and activations enter at the west end, are written to the memories and read one row per four
// cycles, while the activation of each token is broadcast to every tile. Finished banks are drained along
// the spine to the collector at the east end, and the biases of the next pass are preloaded behind the drain.
module mvu_top #(
    localparam TILES = 16,
    localparam COLUMNS = 8,
    localparam TILE_CHAINS = 8,
    localparam TOP_CHAINS = 12,
    localparam SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // weights
    input  wire [255:0]           wgt_data,
    input  wire                   wgt_last,
    input  wire                   wgt_valid,
    output wire                   wgt_ready,

    // activations and biases
    input  wire [127:0]           act_data,
    input  wire                   act_bias,
    input  wire                   act_last,
    input  wire                   act_valid,
    output wire                   act_ready,

    // results
    output wire [255:0]           res_data,
    output wire                   res_last,
    output wire                   res_valid,
    input  wire                   res_ready,

    // configuration ring
    input  wire                   ring_clk,
    input  wire                   ring_rst_n,
    input  wire                   ring_in,
    input  wire                   ring_shift,
    input  wire                   ring_update,
    output wire                   ring_out,

    // test
    input  wire                   scan_en,
    input  wire                   scan_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // core reset
    wire core_rst_n;

    mvu_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    // The tile resets take one register stage per column to cut the fanout along the spine. They are
    // asserted and released one cycle after the top's own reset, and the top issues nothing that early.
    reg  [COLUMNS-1:0] tile_rst_q;
    wire [COLUMNS-1:0] tile_rst_n;

    always @(posedge clk) begin
        tile_rst_q <= {COLUMNS{core_rst_n}};
    end

    assign tile_rst_n = scan_mode ? {COLUMNS{rst_n}} : tile_rst_q;

    // configuration and status crossings
    wire        cfg_request;
    wire        cfg_acknowledge;
    wire        cfg_enable_hold;
    wire        cfg_changed;
    wire        cfg_enable;
    wire        cfg_valid;
    wire        status_request;
    wire        status_acknowledge;
    wire [22:0] status_hold;
    wire [22:0] status;

    mvu_handshake u_handshake (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cfg_request        (cfg_request),
        .cfg_acknowledge    (cfg_acknowledge),
        .cfg_enable_hold    (cfg_enable_hold),
        .cfg_changed        (cfg_changed),
        .cfg_enable         (cfg_enable),
        .cfg_valid          (cfg_valid),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_hold        (status_hold),
        .status             (status)
    );

    mvu_ring u_ring (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .ring_in            (ring_in),
        .ring_shift         (ring_shift),
        .ring_update        (ring_update),
        .ring_out           (ring_out),
        .scan_mode          (scan_mode),
        .cfg_request        (cfg_request),
        .cfg_acknowledge    (cfg_acknowledge),
        .cfg_enable_hold    (cfg_enable_hold),
        .cfg_changed        (cfg_changed),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_hold        (status_hold)
    );

    // sequencer
    wire [1:0]  slot;
    wire [1:0]  read_block;
    wire [6:0]  read_row;
    wire [1:0]  half_release;
    wire [3:0]  wgt_read;
    wire [7:0]  wgt_read_addr;
    wire        act_read;
    wire [7:0]  act_read_addr;
    wire        src_valid;
    wire [1:0]  src_ctx;
    wire        src_bank;
    wire        src_load;
    wire        pass_end;
    wire [10:0] written;
    wire [1:0]  half_full;
    wire [1:0]  half_last;
    wire [1:0]  bias_passes;
    wire        sequencer_busy;

    mvu_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cfg_enable    (cfg_enable),
        .written       (written),
        .half_full     (half_full),
        .half_last     (half_last),
        .bias_passes   (bias_passes),
        .slot          (slot),
        .read_block    (read_block),
        .read_row      (read_row),
        .half_release  (half_release),
        .wgt_read      (wgt_read),
        .wgt_read_addr (wgt_read_addr),
        .act_read      (act_read),
        .act_read_addr (act_read_addr),
        .src_valid     (src_valid),
        .src_ctx       (src_ctx),
        .src_bank      (src_bank),
        .src_load      (src_load),
        .pass_end      (pass_end),
        .busy          (sequencer_busy)
    );

    // weight ingress
    wire [3:0]    wgt_mem_write;
    wire [31:0]   wgt_mem_addr;
    wire [1023:0] wgt_mem_wdata;
    wire          wgt_framing_error;
    wire          weight_busy;

    mvu_weight_ingress u_weight_ingress (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_valid     (cfg_valid),
        .wgt_data      (wgt_data),
        .wgt_last      (wgt_last),
        .wgt_valid     (wgt_valid),
        .wgt_ready     (wgt_ready),
        .slot          (slot),
        .read_block    (read_block),
        .read_row      (read_row),
        .mem_write     (wgt_mem_write),
        .mem_addr      (wgt_mem_addr),
        .mem_wdata     (wgt_mem_wdata),
        .written       (written),
        .framing_error (wgt_framing_error),
        .busy          (weight_busy)
    );

    // activation ingress and memory
    wire         act_mem_write;
    wire [7:0]   act_mem_addr;
    wire [63:0]  act_mem_wdata;
    wire [63:0]  act_row;
    wire         bias_valid;
    wire [127:0] bias_data;
    wire         bias_taken;
    wire         act_framing_error;
    wire         activation_busy;

    mvu_act_ingress u_act_ingress (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_valid     (cfg_valid),
        .act_data      (act_data),
        .act_bias      (act_bias),
        .act_last      (act_last),
        .act_valid     (act_valid),
        .act_ready     (act_ready),
        .slot          (slot),
        .mem_write     (act_mem_write),
        .mem_addr      (act_mem_addr),
        .mem_wdata     (act_mem_wdata),
        .half_full     (half_full),
        .half_last     (half_last),
        .half_release  (half_release),
        .bias_valid    (bias_valid),
        .bias_data     (bias_data),
        .bias_taken    (bias_taken),
        .framing_error (act_framing_error),
        .busy          (activation_busy)
    );

    mvu_sram u_act_mem (
        .clk     (clk),
        .scan_en (scan_en),
        .read    (act_read),
        .write   (act_mem_write),
        .addr    (act_mem_write ? act_mem_addr : act_read_addr),
        .wdata   (act_mem_wdata),
        .rdata   (act_row)
    );

    // broadcast
    wire [COLUMNS-1:0]    bc_valid;
    wire [16*COLUMNS-1:0] bc_act;
    wire [2*COLUMNS-1:0]  bc_ctx;
    wire [COLUMNS-1:0]    bc_bank;
    wire [COLUMNS-1:0]    wt_load;

    mvu_broadcast #(
        .COLUMNS (COLUMNS)
    ) u_broadcast (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .src_valid (src_valid),
        .src_act   (act_row[16 * src_ctx +: 16]),
        .src_ctx   (src_ctx),
        .src_bank  (src_bank),
        .src_load  (src_load),
        .bc_valid  (bc_valid),
        .bc_act    (bc_act),
        .bc_ctx    (bc_ctx),
        .bc_bank   (bc_bank),
        .wt_load   (wt_load)
    );

    // drain addressing and preload
    wire        pre_valid;
    wire [3:0]  pre_tile;
    wire        pre_bank;
    wire [1:0]  pre_lane;
    wire [31:0] pre_data;
    wire        drn_valid;
    wire [3:0]  drn_tile;
    wire        drn_bank;
    wire [1:0]  drn_ctx;
    wire [1:0]  drn_lane;
    wire [1:0]  drained_passes;
    wire        draining;
    wire [3:0]  drain_tile;
    wire        credit_return;
    wire        preload_busy;
    wire        drain_busy;

    mvu_preload u_preload (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bias_valid     (bias_valid),
        .bias_data      (bias_data),
        .bias_taken     (bias_taken),
        .drained_passes (drained_passes),
        .draining       (draining),
        .drain_tile     (drain_tile),
        .pre_valid      (pre_valid),
        .pre_tile       (pre_tile),
        .pre_bank       (pre_bank),
        .pre_lane       (pre_lane),
        .pre_data       (pre_data),
        .bias_passes    (bias_passes),
        .busy           (preload_busy)
    );

    mvu_drain u_drain (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .pass_end       (pass_end),
        .credit_return  (credit_return),
        .drn_valid      (drn_valid),
        .drn_tile       (drn_tile),
        .drn_bank       (drn_bank),
        .drn_ctx        (drn_ctx),
        .drn_lane       (drn_lane),
        .drained_passes (drained_passes),
        .draining       (draining),
        .drain_tile     (drain_tile),
        .busy           (drain_busy)
    );

    // spine bus
    wire [TILES-1:0]      tile_drn_valid;
    wire [COLUMNS-1:0]    column_drn_bank;
    wire [2*COLUMNS-1:0]  column_drn_ctx;
    wire [2*COLUMNS-1:0]  column_drn_lane;
    wire [TILES-1:0]      tile_pre_valid;
    wire [COLUMNS-1:0]    column_pre_bank;
    wire [2*COLUMNS-1:0]  column_pre_lane;
    wire [32*COLUMNS-1:0] column_pre_data;
    wire [37*TILES-1:0]   tile_drn_data;
    wire                  entry_valid;
    wire [36:0]           entry_data;
    wire                  bus_busy;

    mvu_drain_bus #(
        .COLUMNS (COLUMNS)
    ) u_drain_bus (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .drn_valid       (drn_valid),
        .drn_tile        (drn_tile),
        .drn_bank        (drn_bank),
        .drn_ctx         (drn_ctx),
        .drn_lane        (drn_lane),
        .pre_valid       (pre_valid),
        .pre_tile        (pre_tile),
        .pre_bank        (pre_bank),
        .pre_lane        (pre_lane),
        .pre_data        (pre_data),
        .tile_drn_valid  (tile_drn_valid),
        .column_drn_bank (column_drn_bank),
        .column_drn_ctx  (column_drn_ctx),
        .column_drn_lane (column_drn_lane),
        .tile_pre_valid  (tile_pre_valid),
        .column_pre_bank (column_pre_bank),
        .column_pre_lane (column_pre_lane),
        .column_pre_data (column_pre_data),
        .tile_drn_data   (tile_drn_data),
        .entry_valid     (entry_valid),
        .entry_data      (entry_data),
        .busy            (bus_busy)
    );

    // collector and results
    wire [4:0]  result_flags;
    wire [15:0] passes_done;
    wire        collector_busy;

    mvu_collector u_collector (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .entry_valid   (entry_valid),
        .entry_data    (entry_data),
        .res_data      (res_data),
        .res_last      (res_last),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .credit_return (credit_return),
        .result_flags  (result_flags),
        .passes_done   (passes_done),
        .busy          (collector_busy)
    );

    // status
    reg busy_q;
    reg framing_error_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            busy_q <= 1'b0;
            framing_error_q <= 1'b0;
        end else begin
            busy_q <= sequencer_busy | weight_busy | activation_busy | preload_busy | drain_busy | bus_busy | collector_busy;
            framing_error_q <= framing_error_q | wgt_framing_error | act_framing_error;
        end
    end

    assign status = {passes_done, result_flags, framing_error_q, busy_q};

    // tile scan chain port registers
    // The far tiles sit up to 530 um from the scan pins, so every tile chain gets a register beside its
    // scan_in pin and one beside its scan_out pin. The flow ties each one's SI to its D, which keeps it in
    // its tile's chain in shift as in func, and each tile chain is two flops longer than the tile's own.
    localparam TILE_SCAN_CHAINS = TILES * TILE_CHAINS;

    reg  [TILE_SCAN_CHAINS-1:0] scan_in_port_q;
    reg  [TILE_SCAN_CHAINS-1:0] scan_out_port_q;
    wire [TILE_SCAN_CHAINS-1:0] tile_scan_out;

    always @(posedge clk) begin
        scan_in_port_q <= scan_in[TILE_SCAN_CHAINS-1:0];
        scan_out_port_q <= tile_scan_out;
    end

    assign scan_out[TILE_SCAN_CHAINS-1:0] = scan_out_port_q;

    // tiles and their weight memories
    wire [31:0] group_addr;

    genvar group;
    genvar tile;
    genvar column;

    generate
        for (group = 0; group < 4; group = group + 1) begin : groups
            assign group_addr[8 * group +: 8] = wgt_mem_write[group] ? wgt_mem_addr[8 * group +: 8] : wgt_read_addr;
        end

        for (tile = 0; tile < TILES; tile = tile + 1) begin : tiles
            localparam GROUP = tile / 4;
            localparam COLUMN = tile % COLUMNS;

            wire [63:0] wt_data;

            mvu_sram u_wgt_mem (
                .clk     (clk),
                .scan_en (scan_en),
                .read    (wgt_read[GROUP]),
                .write   (wgt_mem_write[GROUP]),
                .addr    (group_addr[8 * GROUP +: 8]),
                .wdata   (wgt_mem_wdata[256 * GROUP + 64 * (tile % 4) +: 64]),
                .rdata   (wt_data)
            );

            mvu_tile u_tile (
                .clk       (clk),
                .rst_n     (tile_rst_n[COLUMN]),
                .bc_valid  (bc_valid[COLUMN]),
                .bc_act    (bc_act[16 * COLUMN +: 16]),
                .bc_ctx    (bc_ctx[2 * COLUMN +: 2]),
                .bc_bank   (bc_bank[COLUMN]),
                .wt_load   (wt_load[COLUMN]),
                .wt_data   (wt_data),
                .pre_valid (tile_pre_valid[tile]),
                .pre_bank  (column_pre_bank[COLUMN]),
                .pre_lane  (column_pre_lane[2 * COLUMN +: 2]),
                .pre_data  (column_pre_data[32 * COLUMN +: 32]),
                .drn_valid (tile_drn_valid[tile]),
                .drn_bank  (column_drn_bank[COLUMN]),
                .drn_ctx   (column_drn_ctx[2 * COLUMN +: 2]),
                .drn_lane  (column_drn_lane[2 * COLUMN +: 2]),
                .drn_data  (tile_drn_data[37 * tile +: 37]),
                .scan_en   (scan_en),
                .scan_in   (scan_in_port_q[TILE_CHAINS * tile +: TILE_CHAINS]),
                .scan_out  (tile_scan_out[TILE_CHAINS * tile +: TILE_CHAINS])
            );
        end
    endgenerate

    // An operation at the tile pins in cycle c is written back at the end of c + 6 and a preload at
    // the end of c + 1, so a preload must never meet an operation of its bank five cycles earlier.
    reg [4:0] op_valid_history;
    reg [4:0] op_bank_history;

    // A random power-up state is not judged: the checks start once a reset has been seen.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!core_rst_n)
            checks_armed <= 1'b1;
    end

    always @(posedge clk) begin
        op_valid_history <= {op_valid_history[3:0], bc_valid[0]};
        op_bank_history <= {op_bank_history[3:0], bc_bank[0]};
    end

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : preload_checks
            always @(posedge clk) begin
                if (core_rst_n & checks_armed & (tile_pre_valid[column] | tile_pre_valid[column + COLUMNS])) begin
                    assert (!(op_valid_history[4] && op_bank_history[4] == column_pre_bank[column]))
                        else $error("preload and accumulate writes meet in column %0d", column);
                end
            end
        end
    endgenerate

    // the top's own chains are stitched after synthesis
    assign scan_out[SCAN_CHAINS-1:TILE_SCAN_CHAINS] = {TOP_CHAINS{1'b0}};

endmodule
