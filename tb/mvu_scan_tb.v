// Scan shift testbench for a stitched netlist, every chain shifting at once
`timescale 1ns / 1ps

module mvu_scan_tb;
    // chain table, design instance and clock gate forces, written by scripts/scan_trace.tcl
    `include "scan_setup.vh"

    localparam PERIOD = 10;
    localparam MARGIN = 64;
    localparam CYCLES = 2 * LONGEST + MARGIN;
    // The flow's constraints give paths from scan_en six clk periods.
    localparam SCAN_EN_PERIODS = 6;

    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    integer checked [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer start_seed;
    integer seed;
    integer scan_en_wait;
    integer cycle;
    integer chain;
    integer source;
    integer failed;
    reg expected;

    // One clk period, rising edge in the middle. Between calls the clock stays low.
    task clock_period;
        begin
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end
    endtask

    // scan_en spacing
    // A multicycle path of six periods on scan_en holds only if no clk edge follows a change
    // of scan_en within six periods.
    realtime scan_en_change = 0.0;
    integer scan_en_faults = 0;

    always @(scan_en)
        scan_en_change = $realtime;

    always @(posedge clk) begin
        assert ($realtime - scan_en_change >= SCAN_EN_PERIODS * PERIOD)
        else begin
            scan_en_faults = scan_en_faults + 1;
            $display("clk edge at %0.1f ns, %0.1f ns after scan_en changed, under %0d periods",
                     $realtime, $realtime - scan_en_change, SCAN_EN_PERIODS);
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", start_seed))
            start_seed = 1;
        if (!$value$plusargs("scan_en_wait=%d", scan_en_wait))
            scan_en_wait = SCAN_EN_PERIODS;
        seed = start_seed;
        clk = 1'b0;
        scan_en = 1'b0;
        chain_in = {CHAINS{1'b0}};

        // Every functional enable is held low, so only the test enable (scan_en) opens the gates.
        close_gates;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                pattern[cycle][chain] = $random(seed);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
        end

        // shift enable, with the clock stopped while it settles
        #(PERIOD) scan_en = 1'b1;
        #(scan_en_wait * PERIOD);

        // Inputs change while clk is low. A bit driven before rising edge k has passed
        // a chain of length L after edge k + L - 1, so it is seen before edge k + L.
        for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                source = cycle - length[chain];
                if (source >= 0) begin
                    expected = pattern[source][chain] ^ inversions[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[port[chain]] !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (first_error[chain] < 0)
                            first_error[chain] = cycle;
                    end
                end
            end
            if (cycle < CYCLES) begin
                chain_in = pattern[cycle];
                clock_period;
            end
        end

        // One capture edge after scan_en falls, so that both of its changes meet the spacing check.
        // What it captures is not checked.
        scan_en = 1'b0;
        #(scan_en_wait * PERIOD);
        clock_period;

        // results
        failed = 0;
        $display("chain  scan_in  length  inverting  cycles  bits  errors  first error  result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("%5d  %7d  %6d  %9s  %6d  %4d  %6d  %11d  %s", chain, port[chain], length[chain],
                     inversions[chain][0] ? "yes" : "no", CYCLES, checked[chain], errors[chain], first_error[chain],
                     (errors[chain] == 0 && checked[chain] > MARGIN) ? "PASS" : "FAIL");
            if (errors[chain] != 0 || checked[chain] <= MARGIN)
                failed = failed + 1;
        end
        if (scan_en_faults != 0)
            $display("scan_en: %0d clk edges within %0d periods of a change", scan_en_faults, SCAN_EN_PERIODS);
        if (failed == 0 && scan_en_faults == 0)
            $display("SCAN_SHIFT PASS: %0d chains, %0d cycles at %0d ns, %0d clock gates held closed, scan_en held %0d periods, seed %0d",
                     CHAINS, CYCLES, PERIOD, GATES, scan_en_wait, start_seed);
        else
            $display("SCAN_SHIFT FAIL: %0d of %0d chains, %0d scan_en spacing faults", failed, CHAINS, scan_en_faults);
        $finish;
    end
endmodule
