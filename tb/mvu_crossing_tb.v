// Timed check of the configuration and status crossings against resets of one domain alone
`timescale 1ns/1ps

module mvu_crossing_tb;
    localparam SCAN = 140;
    localparam RESETS = 200;
    localparam real CLK_PERIOD = 1.176;
    localparam real RING_PERIOD = 10.0;
    localparam real STEP = 0.15;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    reg [255:0] wgt_data = 256'd0;
    reg wgt_last = 1'b0;
    reg wgt_valid = 1'b0;
    wire wgt_ready;
    wire act_ready;
    wire [255:0] res_data;
    wire res_last;
    wire res_valid;
    reg ring_in = 1'b0;
    reg ring_shift = 1'b0;
    reg ring_update = 1'b0;
    wire ring_out;
    wire [SCAN-1:0] scan_out;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    mvu_top dut (
        .clk(clk), .rst_n(rst_n),
        .wgt_data(wgt_data), .wgt_last(wgt_last), .wgt_valid(wgt_valid), .wgt_ready(wgt_ready),
        .act_data(128'd0), .act_bias(1'b0), .act_last(1'b0), .act_valid(1'b0), .act_ready(act_ready),
        .res_data(res_data), .res_last(res_last), .res_valid(res_valid), .res_ready(1'b1),
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(ring_in), .ring_shift(ring_shift),
        .ring_update(ring_update), .ring_out(ring_out),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in({SCAN{1'b0}}), .scan_out(scan_out)
    );

    // writes and takes of the two hold registers
    // A take fails when its hold register was written less than one clk period before it.
    // Writes are recorded in the edge's own time step and takes are judged 1 ps after their
    // edge, so that a write on the same instant as a take counts.
    real status_written = -1.0e6;
    real cfg_written = -1.0e6;
    real status_gap = 1.0e6;
    real cfg_gap = 1.0e6;
    integer status_takes = 0;
    integer cfg_takes = 0;
    integer errors = 0;

    wire status_write = dut.u_handshake.rst_n & dut.u_handshake.status_respond;
    wire status_take = dut.u_ring.ring_run & dut.u_ring.status_arrived & dut.u_ring.status_started_q;
    wire cfg_write = dut.u_ring.ring_run & dut.u_ring.cfg_respond;
    wire cfg_take = dut.u_handshake.rst_n & dut.u_handshake.cfg_waiting_q
                    & (dut.u_handshake.acknowledge_seen == dut.u_handshake.cfg_request);

    always @(posedge clk)
        if (status_write === 1'b1)
            status_written = $realtime;

    always @(posedge ring_clk)
        if (cfg_write === 1'b1)
            cfg_written = $realtime;

    always @(posedge ring_clk)
        if (status_take === 1'b1) begin : judge_status
            real taken;
            taken = $realtime;
            #0.001;
            status_takes = status_takes + 1;
            if (taken - status_written < status_gap)
                status_gap = taken - status_written;
            if (taken - status_written < CLK_PERIOD) begin
                $display("CROSSING FAIL at %.3f ns: the ring takes status_hold %.3f ns after the core wrote it",
                         taken, taken - status_written);
                errors = errors + 1;
            end
        end

    always @(posedge clk)
        if (cfg_take === 1'b1) begin : judge_cfg
            real taken;
            taken = $realtime;
            #0.001;
            cfg_takes = cfg_takes + 1;
            if (taken - cfg_written < cfg_gap)
                cfg_gap = taken - cfg_written;
            if (taken - cfg_written < CLK_PERIOD) begin
                $display("CROSSING FAIL at %.3f ns: the core takes cfg_enable_hold %.3f ns after the ring wrote it",
                         taken, taken - cfg_written);
                errors = errors + 1;
            end
        end

    // one weight beat marked last, which sets busy and the framing error
    task framing_beat;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            @(negedge clk);
            while (wgt_ready !== 1'b1 && wait_cycles < 200) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (wgt_ready !== 1'b1) begin
                $display("CROSSING FAIL at %.3f ns: wgt_ready low 200 cycles after reset", $realtime);
                errors = errors + 1;
            end
            wgt_data = {$random, $random, $random, $random, $random, $random, $random, $random};
            wgt_last = 1'b1;
            wgt_valid = 1'b1;
            @(negedge clk);
            wgt_valid = 1'b0;
            wgt_last = 1'b0;
        end
    endtask

    // a ring update that sets enable to the given value
    task ring_write(input enable);
        integer bit_index;
        begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                ring_in = bit_index == 0 ? enable : 1'b0;
                @(negedge ring_clk);
            end
            ring_shift = 1'b0;
            ring_update = 1'b1;
            @(negedge ring_clk);
            ring_update = 1'b0;
        end
    endtask

    integer index;
    real offset;

    initial begin
        repeat (4) @(posedge ring_clk);
        #1.0 ring_rst_n = 1'b1;
        repeat (6) @(posedge clk);
        #0.3 rst_n = 1'b1;
        #200.0;

        // core resets of 3 to 6 cycles, stepped across ring_clk
        for (index = 0; index < RESETS; index = index + 1) begin
            framing_beat;
            #100.0;
            @(posedge ring_clk);
            offset = STEP * index;
            while (offset >= RING_PERIOD)
                offset = offset - RING_PERIOD;
            #(offset);
            rst_n = 1'b0;
            #(CLK_PERIOD * (3 + index % 4));
            rst_n = 1'b1;
            #100.0;
        end

        $display("CROSSING core resets: %0d status takes and %0d configuration takes by %.0f ns",
                 status_takes, cfg_takes, $realtime);

        // ring resets of 3 to 5 ring_clk edges, stepped across clk, each followed by an update
        for (index = 0; index < RESETS; index = index + 1) begin
            ring_write(index % 2);
            #50.0;
            @(posedge clk);
            offset = STEP * index;
            while (offset >= CLK_PERIOD)
                offset = offset - CLK_PERIOD;
            #(offset + RING_PERIOD * (index % 10) / 10.0);
            ring_rst_n = 1'b0;
            #(RING_PERIOD * (3 + index % 3));
            ring_rst_n = 1'b1;
            #100.0;
        end

        $display("CROSSING ring resets: done by %.0f ns", $realtime);
        $display("CROSSING status_hold: %0d takes, the closest %.3f ns after a write", status_takes, status_gap);
        $display("CROSSING cfg_enable_hold: %0d takes, the closest %.3f ns after a write", cfg_takes, cfg_gap);
        if (status_takes < RESETS || cfg_takes < RESETS) begin
            $display("CROSSING FAIL: too few takes to judge");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("CROSSING PASS: %0d core resets and %0d ring resets, every take at least one clk period after its write",
                     RESETS, RESETS);
        else
            $display("CROSSING FAIL: %0d errors", errors);
        $finish;
    end

endmodule
