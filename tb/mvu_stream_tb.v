// Stream bench of mvu_top: one producer held back, with core resets between the holds
`timescale 1ns/1ps

module mvu_stream_tb;
    localparam SCAN = 140;
    localparam BLOCK_BEATS = 512;
    localparam ROW_BEATS = 64;
    localparam BIAS_BEATS = 16;
    localparam PASS_RESULTS = 64;
    localparam FIRST_PASS_BLOCKS = 3;
    localparam MAX_WEIGHTS = 4096;
    localparam MAX_ACTIVATIONS = 1024;
    localparam MAX_RESULTS = 512;
    localparam READY_LIMIT = 48;
    localparam STATUS_AGE = 12;
    localparam READ_BEAT = 16;
    localparam RESET_BEAT = 24;
    localparam FAULTY_BEATS = 48;
    localparam RESET_PHASES = 8;
    localparam HOLD_STARTS = 4;
    localparam HOLD_CYCLES = 300;
    localparam MAX_FAILURES = 3;
    localparam IDLE_LIMIT = 5000;
    localparam real RING_PERIOD = 10.0;
    localparam real WATCHDOG_NS = 30000.0;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_clk = 1'b0;
    reg ring_rst_n = 1'b0;

    reg wgt_valid = 1'b0;
    reg wgt_last = 1'b0;
    reg [255:0] wgt_data = 256'd0;
    reg act_valid = 1'b0;
    reg act_bias = 1'b0;
    reg act_last = 1'b0;
    reg [127:0] act_data = 128'd0;
    reg res_ready = 1'b0;
    reg ring_shift = 1'b0;
    reg ring_update = 1'b0;
    reg ring_in = 1'b0;
    wire wgt_ready;
    wire act_ready;
    wire res_valid;
    wire res_last;
    wire [255:0] res_data;
    wire ring_out;
    wire [SCAN-1:0] scan_out;

    mvu_top dut (
        .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .wgt_valid(wgt_valid), .wgt_ready(wgt_ready), .wgt_last(wgt_last), .wgt_data(wgt_data),
        .act_valid(act_valid), .act_ready(act_ready), .act_bias(act_bias), .act_last(act_last), .act_data(act_data),
        .res_valid(res_valid), .res_ready(res_ready), .res_last(res_last), .res_data(res_data),
        .ring_shift(ring_shift), .ring_update(ring_update), .ring_in(ring_in), .ring_out(ring_out),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in({SCAN{1'b0}}), .scan_out(scan_out)
    );

    // clocks
    real period_ns = 1.176;
    integer found;

    initial begin
        found = $value$plusargs("period_ns=%f", period_ns);
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.1;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // failures
    integer failures = 0;

    task failed;
        begin
            failures = failures + 1;
            if (failures >= MAX_FAILURES) begin
                $display("BENCH FAIL: %0d failures", failures);
                $finish;
            end
        end
    endtask

    // multiblock case
    reg [256:0] weights [0:MAX_WEIGHTS-1];
    reg [129:0] activations [0:MAX_ACTIVATIONS-1];
    reg [256:0] results [0:MAX_RESULTS-1];
    reg [31:0] counts [0:2];
    integer weight_count = 0;
    integer activation_count = 0;
    integer result_count = 0;

    task load_case;
        integer i;
        integer handle;
        integer misplaced;
        begin
            counts[0] = 32'd0;
            counts[1] = 32'd0;
            counts[2] = 32'd0;
            handle = $fopen("tests/cases/multiblock/count.hex", "r");
            if (handle != 0) begin
                $fclose(handle);
                $readmemh("tests/cases/multiblock/count.hex", counts);
            end
            weight_count = counts[0];
            activation_count = counts[1];
            result_count = counts[2];
            if (weight_count < FIRST_PASS_BLOCKS * BLOCK_BEATS || weight_count > MAX_WEIGHTS
                || activation_count < FIRST_PASS_BLOCKS * ROW_BEATS + BIAS_BEATS || activation_count > MAX_ACTIVATIONS
                || result_count < PASS_RESULTS || result_count > MAX_RESULTS) begin
                $display("BENCH FAIL: tests/cases/multiblock/count.hex unread or out of range: %0d %0d %0d",
                         weight_count, activation_count, result_count);
                failures = failures + 1;
            end else begin
                // Unread lines keep the fill, which the framing checks below reject.
                for (i = 0; i < MAX_WEIGHTS; i = i + 1)
                    weights[i] = {257{1'b1}};
                for (i = 0; i < MAX_ACTIVATIONS; i = i + 1)
                    activations[i] = {130{1'b1}};
                for (i = 0; i < MAX_RESULTS; i = i + 1)
                    results[i] = {257{1'b1}};
                $readmemh("tests/cases/multiblock/wgt.hex", weights, 0, weight_count - 1);
                $readmemh("tests/cases/multiblock/act.hex", activations, 0, activation_count - 1);
                $readmemh("tests/cases/multiblock/res.hex", results, 0, result_count - 1);

                misplaced = 0;
                for (i = 0; i < weight_count; i = i + 1)
                    misplaced = misplaced + (weights[i][256] !== (i % BLOCK_BEATS == BLOCK_BEATS - 1));
                for (i = 0; i < result_count; i = i + 1)
                    misplaced = misplaced + (results[i][256] !== (i % PASS_RESULTS == PASS_RESULTS - 1));
                for (i = 0; i < FIRST_PASS_BLOCKS * ROW_BEATS + BIAS_BEATS; i = i + 1)
                    misplaced = misplaced + (activations[i][129:128] !== {i >= ROW_BEATS && i < ROW_BEATS + BIAS_BEATS,
                                                                         i == FIRST_PASS_BLOCKS * ROW_BEATS + BIAS_BEATS - 1});
                if (misplaced != 0) begin
                    $display("BENCH FAIL: multiblock case with %0d misplaced markers, or a first pass not of %0d blocks",
                             misplaced, FIRST_PASS_BLOCKS);
                    failures = failures + 1;
                end
            end
        end
    endtask

    // stream drivers
    integer weight_limit = 0;
    integer activation_limit = 0;
    integer weight_start = 0;
    reg bias_marked = 1'b0;
    reg results_on = 1'b0;
    integer weight_taken = 0;
    integer activation_taken = 0;
    integer result_taken = 0;
    integer expected_results = 0;
    integer cycle = 0;
    integer after_fall = -1;
    integer after_rise = -1;

    // The first beat after a release meets the edge R + weight_start.
    always @(negedge clk) begin
        if (weight_taken < weight_limit && after_rise >= weight_start - 1) begin
            wgt_valid <= 1'b1;
            {wgt_last, wgt_data} <= weights[weight_taken];
        end else begin
            wgt_valid <= 1'b0;
        end
    end

    always @(negedge clk) begin
        if (activation_taken < activation_limit) begin
            act_valid <= 1'b1;
            {act_bias, act_last, act_data} <= activations[activation_taken] | {bias_marked, 129'd0};
        end else begin
            act_valid <= 1'b0;
        end
    end

    always @(negedge clk)
        res_ready <= results_on && cycle % 3 != 0;

    // core domain monitor
    integer passes_done = 0;
    reg [4:0] result_flags = 5'd0;
    reg weight_ready_seen = 1'b0;
    reg activation_ready_seen = 1'b0;
    reg [3:0] activation_window = 4'd0;
    reg result_stalled = 1'b0;
    reg [256:0] result_held = 257'd0;
    reg quiet;
    integer lane;
    integer idle_cycles = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;

        // E is the first edge that sees rst_n low, R the first that sees it high again
        if (!rst_n) begin
            after_fall = after_fall < 0 || after_rise >= 0 ? 0 : after_fall + 1;
            after_rise = -1;
        end else if (after_fall >= 0) begin
            after_rise = after_rise + 1;
        end
        quiet = after_fall >= 2 && after_rise <= 1;

        if (quiet && {wgt_ready, act_ready, res_valid} !== 3'b000) begin
            $display("BENCH FAIL at %0.3f ns: wgt_ready %b act_ready %b res_valid %b at edge E+%0d of a core reset",
                     $realtime, wgt_ready, act_ready, res_valid, after_fall + after_rise + 1);
            failed;
        end

        // Beats taken up to E+1 are discarded, so the producers start over.
        if (after_fall == 2 && !rst_n) begin
            weight_taken = 0;
            activation_taken = 0;
            result_taken = 0;
            passes_done = 0;
            result_flags = 5'd0;
            weight_ready_seen = 1'b0;
            activation_ready_seen = 1'b0;
        end

        // ready after release
        if (after_rise >= 0 && after_rise <= READY_LIMIT + 1) begin
            weight_ready_seen = weight_ready_seen | wgt_ready === 1'b1;
            activation_ready_seen = activation_ready_seen | act_ready === 1'b1;
            if (after_rise == READY_LIMIT + 1 && !(weight_ready_seen && activation_ready_seen)) begin
                $display("BENCH FAIL at %0.3f ns: ready not raised within %0d clk cycles of R: wgt_ready %b act_ready %b",
                         $realtime, READY_LIMIT, weight_ready_seen, activation_ready_seen);
                failed;
            end
        end

        if (!quiet && wgt_valid && wgt_ready === 1'b1)
            weight_taken = weight_taken + 1;

        activation_window = {activation_window[2:0], act_valid && act_ready === 1'b1};
        if (activation_window == 4'b1111) begin
            $display("BENCH FAIL at %0.3f ns: act_ready took four beats in four consecutive cycles", $realtime);
            failed;
        end
        if (!quiet && act_valid && act_ready === 1'b1)
            activation_taken = activation_taken + 1;

        // results hold while stalled
        if (result_stalled && after_rise > 1 && (res_valid !== 1'b1 || {res_last, res_data} !== result_held)) begin
            $display("BENCH FAIL at %0.3f ns: result beat %0d changed or dropped while res_ready was low",
                     $realtime, result_taken);
            failed;
        end
        result_stalled = res_valid === 1'b1 && !res_ready;
        result_held = {res_last, res_data};

        if (!quiet && res_valid === 1'b1 && res_ready) begin
            if (result_taken >= expected_results) begin
                $display("BENCH FAIL at %0.3f ns: result beat %0d beyond the %0d expected: %065h",
                         $realtime, result_taken, expected_results, {res_last, res_data});
                failed;
            end else if ({res_last, res_data} !== results[result_taken]) begin
                $display("BENCH FAIL at %0.3f ns: result beat %0d (pass %0d tile %0d token %0d) mismatch\n  expected %065h\n  got      %065h",
                         $realtime, result_taken, result_taken / PASS_RESULTS, result_taken % PASS_RESULTS / 4,
                         result_taken % 4, results[result_taken], {res_last, res_data});
                failed;
            end
            for (lane = 0; lane < 4; lane = lane + 1)
                result_flags = result_flags | res_data[37 * lane + 32 +: 5];
            if (res_last)
                passes_done = passes_done + 1;
            result_taken = result_taken + 1;
        end

        // progress
        if (wgt_valid && wgt_ready === 1'b1 || act_valid && act_ready === 1'b1 || res_valid === 1'b1 && res_ready
            || weight_taken >= weight_limit && activation_taken >= activation_limit && result_taken >= expected_results)
            idle_cycles = 0;
        else
            idle_cycles = idle_cycles + 1;
        if (idle_cycles == IDLE_LIMIT) begin
            $display("BENCH FAIL at %0.3f ns: no transfer for %0d cycles, weights %0d/%0d activations %0d/%0d results %0d/%0d taken",
                     $realtime, IDLE_LIMIT, weight_taken, weight_limit, activation_taken, activation_limit,
                     result_taken, expected_results);
            failures = failures + 1;
            $finish;
        end
    end

    // ring read, captured at the edge before the first shift
    reg [31:0] status_word = 32'd0;
    real capture_time = 0.0;

    task ring_read;
        integer i;
        begin
            @(negedge ring_clk);
            ring_shift = 1'b0;
            @(posedge ring_clk);
            capture_time = $realtime;
            for (i = 0; i < 32; i = i + 1) begin
                @(negedge ring_clk);
                status_word[i] = ring_out;
                ring_shift = i < 31;
            end
        end
    endtask

    // status read once the ring's copy is at least 12 ring_clk cycles old
    task check_status;
        input busy;
        input framing;
        input [15:0] passes;
        input [4:0] flags;
        begin
            repeat (STATUS_AGE + 1) @(posedge ring_clk);
            ring_read;
            $display("status captured at %0.1f ns: enable %b busy %b framing_error %b result_flags %05b passes_done %0d",
                     capture_time, status_word[0], status_word[8], status_word[9], status_word[14:10], status_word[31:16]);
            if (status_word[0] !== 1'b1 || status_word[7:1] !== 7'd0 || status_word[15] !== 1'b0) begin
                $display("BENCH FAIL at %0.3f ns: status %08h, enable must be 1 and the reserved bits 0",
                         $realtime, status_word);
                failed;
            end
            if (status_word[8] !== busy) begin
                $display("BENCH FAIL at %0.3f ns: status busy %b, expected %b", $realtime, status_word[8], busy);
                failed;
            end
            if (status_word[9] !== framing) begin
                if (framing)
                    $display("BENCH FAIL at %0.3f ns: framing_error clear after %0d row beats taken with act_bias set",
                             $realtime, activation_taken);
                else
                    $display("BENCH FAIL at %0.3f ns: framing_error set with no faulty beat taken since the core reset",
                             $realtime);
                failed;
            end
            if (status_word[14:10] !== flags || status_word[31:16] !== passes) begin
                $display("BENCH FAIL at %0.3f ns: status result_flags %05b passes_done %0d, expected %05b and %0d",
                         $realtime, status_word[14:10], status_word[31:16], flags, passes);
                failed;
            end
        end
    endtask

    // Both resets from time zero, the ring released first
    task power_on;
        begin
            repeat (4) @(posedge ring_clk);
            #3.3 ring_rst_n = 1'b1;
            repeat (4) @(posedge ring_clk);
            @(posedge clk);
            #(0.43 * period_ns) rst_n = 1'b1;
            results_on = 1'b1;
            wait (after_rise >= 0);
        end
    endtask

    // core reset from the current edge, both producers stopped until the caller restarts them
    task core_reset;
        begin
            #(0.6 * period_ns) rst_n = 1'b0;
            weight_limit = 0;
            activation_limit = 0;
            repeat (5) @(posedge clk);
            #(0.37 * period_ns) rst_n = 1'b1;
            wait (after_rise >= 0);
        end
    endtask

    // framing_reset: row beats of pass 0 with act_bias set, and core resets among them.
    // framing_error is registered as a beat leaves the activation port register, and those moves
    // follow the activation memory's write slots, which repeat every eight cycles. The resets
    // therefore step one clk cycle at a time over eight cycles from the same beat.
    task framing_reset;
        integer phase;
        begin
            bias_marked = 1'b1;
            power_on;
            activation_limit = READ_BEAT;
            wait (activation_taken >= READ_BEAT);
            check_status(1'b1, 1'b1, 16'd0, 5'd0);

            for (phase = 0; phase < RESET_PHASES; phase = phase + 1) begin
                activation_limit = FAULTY_BEATS;
                wait (activation_taken >= RESET_BEAT);
                repeat (phase) @(posedge clk);
                $display("core reset %0d cycles after activation beat %0d was taken", phase, RESET_BEAT - 1);
                core_reset;
                check_status(1'b0, 1'b0, 16'd0, 5'd0);
            end
            $display("BENCH framing_reset: %0d core resets, each one clk cycle later after activation beat %0d",
                     RESET_PHASES, RESET_BEAT - 1);
        end
    endtask

    // weight_hold: with no row read, the weight memories take blocks 0 and 1, and block 2 may
    // only fill the port and staging registers. A beat goes to the staging register only when it
    // meets its group's read slot, and the slots restart with the core, so the hold is repeated
    // with the first beat at each of R+49 to R+52. The last start, R+50, is one at which block 2
    // stops on the port register's own row check, and the whole case then runs on from the
    // memories that it guarded.
    integer held [0:HOLD_STARTS-1];

    task weight_hold;
        integer phase;
        integer previous;
        integer still;
        begin
            power_on;
            for (phase = 0; phase < HOLD_STARTS; phase = phase + 1) begin
                if (phase > 0) begin
                    @(posedge clk);
                    core_reset;
                end
                weight_start = READY_LIMIT + 1 + (phase + 2) % HOLD_STARTS;
                weight_limit = FIRST_PASS_BLOCKS * BLOCK_BEATS;

                previous = -1;
                still = 0;
                while (still < HOLD_CYCLES) begin
                    @(negedge clk);
                    still = weight_taken == previous ? still + 1 : 0;
                    previous = weight_taken;
                end
                held[phase] = weight_taken;
                $display("weights from R+%0d with the activations held: %0d beats taken, none for %0d cycles",
                         weight_start, weight_taken, HOLD_CYCLES);
                if (weight_taken < 2 * BLOCK_BEATS) begin
                    $display("BENCH FAIL at %0.3f ns: wgt_ready held the weights at beat %0d, before blocks 0 and 1 were in",
                             $realtime, weight_taken);
                    failed;
                end
                if (weight_taken > 2 * BLOCK_BEATS + 2) begin
                    $display("BENCH FAIL at %0.3f ns: %0d weight beats taken from R+%0d with the activations held, more than blocks 0 and 1 and the port and staging registers",
                             $realtime, weight_taken, weight_start);
                    failed;
                end
            end

            expected_results = result_count;
            weight_limit = weight_count;
            activation_limit = activation_count;
            wait (result_taken >= result_count);
            check_status(1'b0, 1'b0, passes_done, result_flags);
            if (weight_taken != weight_count || activation_taken != activation_count) begin
                $display("BENCH FAIL at %0.3f ns: every result taken with weights %0d/%0d and activations %0d/%0d",
                         $realtime, weight_taken, weight_count, activation_taken, activation_count);
                failed;
            end
            $display("BENCH weight_hold: holds at %0d, %0d, %0d and %0d beats, then %0d result beats exact",
                     held[0], held[1], held[2], held[3], result_taken);
        end
    endtask

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL at %0.3f ns: watchdog, weights %0d activations %0d results %0d taken",
                 $realtime, weight_taken, activation_taken, result_taken);
        failures = failures + 1;
        $finish;
    end

    reg [8*16-1:0] test_name = 0;

    initial begin
        found = $value$plusargs("test=%s", test_name);
        $display("test %0s, clk period %0.3f ns", test_name, period_ns);
        load_case;
        if (failures == 0) begin
            if (test_name == "framing_reset") begin
                framing_reset;
            end else if (test_name == "weight_hold") begin
                weight_hold;
            end else begin
                $display("BENCH FAIL: no test %0s, give +test=framing_reset or +test=weight_hold", test_name);
                failures = failures + 1;
            end
        end

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end

endmodule
