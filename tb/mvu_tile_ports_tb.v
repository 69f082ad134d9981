// Four-state check of mvu_tile's ports under seeded random inputs
`timescale 1ns/1ps

module mvu_tile_ports_tb;
    parameter LANES = 4;
    localparam TILE_CHAINS = 8;
    localparam RESET_CYCLES = 4;
    localparam CYCLES = 4000;
    localparam REPORTED = 8;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    reg bc_valid = 1'b0;
    reg [15:0] bc_act = 16'd0;
    reg [1:0] bc_ctx = 2'd0;
    reg bc_bank = 1'b0;
    reg wt_load = 1'b0;
    reg [16 * LANES - 1:0] wt_data = {16 * LANES{1'b0}};
    reg pre_valid = 1'b0;
    reg pre_bank = 1'b0;
    reg [1:0] pre_lane = 2'd0;
    reg [31:0] pre_data = 32'd0;
    reg drn_valid = 1'b0;
    reg drn_bank = 1'b0;
    reg [1:0] drn_ctx = 2'd0;
    reg [1:0] drn_lane = 2'd0;
    wire [36:0] drn_data;
    reg scan_en = 1'b0;
    reg [TILE_CHAINS - 1:0] scan_in = {TILE_CHAINS{1'b0}};
    wire [TILE_CHAINS - 1:0] scan_out;

    always #0.588 clk = ~clk;

    mvu_tile #(.LANES(LANES)) dut (
        .clk(clk), .rst_n(rst_n),
        .bc_valid(bc_valid), .bc_act(bc_act), .bc_ctx(bc_ctx), .bc_bank(bc_bank),
        .wt_load(wt_load), .wt_data(wt_data),
        .pre_valid(pre_valid), .pre_bank(pre_bank), .pre_lane(pre_lane), .pre_data(pre_data),
        .drn_valid(drn_valid), .drn_bank(drn_bank), .drn_ctx(drn_ctx), .drn_lane(drn_lane), .drn_data(drn_data),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // requests accepted at the pins, index 0 is the previous cycle
    reg [4:0] op_valid = 5'd0;
    reg [4:0] op_bank = 5'd0;
    reg [9:0] op_ctx = 10'd0;
    reg [1:0] read_valid = 2'd0;

    integer seed = 1;
    integer first_seed;
    integer operations = 0;
    integer preloads = 0;
    integer reads = 0;
    integer cycle = 0;
    integer scan_errors = 0;
    integer drain_errors = 0;
    integer index;
    reg context_busy;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        first_seed = seed;
    end

    // random inputs in every cycle
    always @(negedge clk) begin
        rst_n = cycle >= RESET_CYCLES;

        bc_act = $random(seed);
        bc_ctx = $random(seed);
        bc_bank = $random(seed);
        bc_valid = ($random(seed) & 3) != 0;
        context_busy = 1'b0;
        for (index = 0; index < 3; index = index + 1)
            if (op_valid[index] && op_bank[index] == bc_bank && op_ctx[2 * index +: 2] == bc_ctx)
                context_busy = 1'b1;
        if (context_busy)
            bc_valid = 1'b0;

        wt_load = ($random(seed) & 3) == 0;
        for (index = 0; index < LANES; index = index + 1)
            wt_data[16 * index +: 16] = $random(seed);

        // An operation and a preload five cycles after it write at the same edge, so the preload is moved to the other bank.
        pre_valid = ($random(seed) & 3) == 0;
        pre_bank = $random(seed);
        if (op_valid[4] && op_bank[4] == pre_bank)
            pre_bank = ~pre_bank;
        pre_lane = $unsigned($random(seed)) % LANES;
        pre_data = $random(seed);

        drn_valid = $random(seed);
        drn_bank = $random(seed);
        drn_ctx = $random(seed);
        drn_lane = $unsigned($random(seed)) % LANES;

        scan_en = ($random(seed) & 7) == 0;
        scan_in = $random(seed);
    end

    // history of the cycle that this edge ends
    always @(posedge clk) begin
        op_valid <= {op_valid[3:0], rst_n && bc_valid};
        op_bank <= {op_bank[3:0], bc_bank};
        op_ctx <= {op_ctx[7:0], bc_ctx};
        read_valid <= {read_valid[0], rst_n && drn_valid};
        cycle <= cycle + 1;
        operations <= operations + (rst_n && bc_valid);
        preloads <= preloads + (rst_n && pre_valid);
        reads <= reads + (rst_n && drn_valid);
    end

    // port checks from the first edge on
    always @(posedge clk) begin
        if (scan_out !== {TILE_CHAINS{1'b0}}) begin
            if (scan_errors < REPORTED)
                $display("TILE_PORTS FAIL at %0.3f ns, LANES %0d: scan_out %b, expected all low", $realtime, LANES, scan_out);
            scan_errors = scan_errors + 1;
        end

        // drn_data of this cycle answers the pins of two cycles back
        if (cycle >= 2 && !read_valid[1] && drn_data !== 37'd0) begin
            if (drain_errors < REPORTED)
                $display("TILE_PORTS FAIL at %0.3f ns, LANES %0d: drn_data %h without a read", $realtime, LANES, drn_data);
            drain_errors = drain_errors + 1;
        end
    end

    initial begin
        repeat (CYCLES) @(posedge clk);
        #0.1;
        if (scan_errors == 0 && drain_errors == 0)
            $display("TILE_PORTS PASS: LANES %0d, seed %0d, %0d cycles (%0d operations, %0d preloads, %0d reads) with scan_out low and drn_data zero without a read",
                     LANES, first_seed, CYCLES, operations, preloads, reads);
        else
            $display("TILE_PORTS FAIL: LANES %0d, %0d cycles with scan_out wrong, %0d with drn_data wrong", LANES, scan_errors, drain_errors);
        $finish;
    end
endmodule
