`timescale 1ns/1ps

// Self-checking top-level testbench of mvu_top

module mvu_tb;

  localparam int BLOCK_BEATS = 512;
  localparam int BLOCK_ROW_BEATS = 64;
  localparam int BIAS_BEATS = 16;
  localparam int PASS_RESULTS = 64;
  localparam int RESULT_LANES = 4;
  localparam int TILES = 16;
  localparam int TOKENS = 4;
  localparam int BLOCK_ROWS = 128;
  localparam int MAX_WEIGHT_BEATS = 8192;
  localparam int MAX_ACTIVATION_BEATS = 1024;
  localparam int MAX_RESULT_BEATS = 1024;
  localparam int MAX_BLOCKS = MAX_WEIGHT_BEATS / BLOCK_BEATS;
  localparam int MAX_PASSES = MAX_RESULT_BEATS / PASS_RESULTS;
  localparam realtime RING_PERIOD = 10.0;
  localparam int STATUS_AGE = 12;
  localparam int READY_LIMIT = 48;
  localparam int IDLE_LIMIT = 6000;
  localparam int WEIGHT_GAP = 1500;
  localparam int FIRST_RESULT_STALL = 800;
  localparam int MAX_FAILURES = 3;
  localparam int RESET_PHASES = 4;
  localparam int PRELOAD_MARGIN = 50;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] wgt_data = '0;
  logic wgt_last = 1'b0;
  logic wgt_valid = 1'b0;
  wire wgt_ready;
  logic [127:0] act_data = '0;
  logic act_bias = 1'b0;
  logic act_last = 1'b0;
  logic act_valid = 1'b0;
  wire act_ready;
  wire [255:0] res_data;
  wire res_last;
  wire res_valid;
  logic res_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;

  mvu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .act_data(act_data),
    .act_bias(act_bias),
    .act_last(act_last),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Clocks
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core grid and keeps drifting against it.
  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Failures
  int failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Case files
  string test_name = "random";
  string scenario = "random";
  int unsigned seed = 1;
  int reset_beat = 2048 + 128;
  int reset_offset_ps = 700;

  logic [256:0] weight_beats [MAX_WEIGHT_BEATS];
  logic [129:0] activation_beats [MAX_ACTIVATION_BEATS];
  logic [256:0] expected_results [MAX_RESULT_BEATS];
  logic [31:0] counts [3];
  int weight_count = 0;
  int activation_count = 0;
  int result_count = 0;
  int block_count = 0;
  int pass_count = 0;
  int pass_of_block [MAX_BLOCKS];
  int blocks_in_pass [MAX_PASSES];
  int first_block_of_pass [MAX_PASSES];
  int first_activation_of_pass [MAX_PASSES];

  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder = {"tests/cases/", scenario, "/"};
    string names [4] = '{"count.hex", "wgt.hex", "act.hex", "res.hex"};

    foreach (names[i])
      if (!readable({folder, names[i]})) begin
        fail({"cannot read ", folder, names[i]});
        $display("BENCH FAIL");
        $finish;
      end

    $readmemh({folder, "count.hex"}, counts);
    weight_count = int'(counts[0]);
    activation_count = int'(counts[1]);
    result_count = int'(counts[2]);
    if (weight_count < 1 || weight_count > MAX_WEIGHT_BEATS || activation_count < 1
        || activation_count > MAX_ACTIVATION_BEATS || result_count < 1 || result_count > MAX_RESULT_BEATS) begin
      fail($sformatf("%s: counts %0d %0d %0d out of range", folder, weight_count, activation_count, result_count));
      $display("BENCH FAIL");
      $finish;
    end

    $readmemh({folder, "wgt.hex"}, weight_beats, 0, weight_count - 1);
    $readmemh({folder, "act.hex"}, activation_beats, 0, activation_count - 1);
    $readmemh({folder, "res.hex"}, expected_results, 0, result_count - 1);
    check_case();
  endtask

  // The stream layout of the case is checked here, so that a broken case
  // file is reported as such and not as a fault of the design.
  function automatic void check_case();
    int index = 0;
    bit pass_ended;
    int blocks;

    if (weight_count % BLOCK_BEATS != 0)
      fail($sformatf("case %s: %0d weight beats is not whole blocks", scenario, weight_count));
    for (int i = 0; i < weight_count; i++)
      if (weight_beats[i][256] != (i % BLOCK_BEATS == BLOCK_BEATS - 1))
        fail($sformatf("case %s: wgt_last wrong on weight beat %0d", scenario, i));

    block_count = 0;
    pass_count = 0;
    while (index < activation_count && failures == 0) begin
      pass_ended = 1'b0;
      blocks = 0;
      if (pass_count < MAX_PASSES) begin
        first_block_of_pass[pass_count] = block_count;
        first_activation_of_pass[pass_count] = index;
      end
      while (!pass_ended && failures == 0) begin
        for (int row = 0; row < BLOCK_ROW_BEATS; row++) begin
          if (index >= activation_count || activation_beats[index][129]
              || activation_beats[index][128] && row != BLOCK_ROW_BEATS - 1) begin
            fail($sformatf("case %s: activation beat %0d is not row beat %0d of a block", scenario, index, row));
            return;
          end
          pass_ended = activation_beats[index][128];
          index++;
        end
        if (block_count < MAX_BLOCKS)
          pass_of_block[block_count] = pass_count;
        block_count++;
        blocks++;

        if (blocks == 1)
          for (int tile = 0; tile < BIAS_BEATS; tile++) begin
            if (index >= activation_count || !activation_beats[index][129] || activation_beats[index][128]) begin
              fail($sformatf("case %s: activation beat %0d is not bias beat %0d", scenario, index, tile));
              return;
            end
            index++;
          end
      end
      if (pass_count < MAX_PASSES)
        blocks_in_pass[pass_count] = blocks;
      pass_count++;
    end

    if (block_count * BLOCK_BEATS != weight_count)
      fail($sformatf("case %s: %0d activation blocks against %0d weight beats", scenario, block_count, weight_count));
    if (pass_count * PASS_RESULTS != result_count)
      fail($sformatf("case %s: %0d passes against %0d result beats", scenario, pass_count, result_count));
    for (int i = 0; i < result_count; i++)
      if (expected_results[i][256] != (i % PASS_RESULTS == PASS_RESULTS - 1))
        fail($sformatf("case %s: res_last wrong on result beat %0d", scenario, i));
  endfunction

  // Random timing, one generator per stream and one for idle data
  localparam int WEIGHTS = 0;
  localparam int ACTIVATIONS = 1;
  localparam int RESULTS = 2;
  localparam int NOISE = 3;

  logic [31:0] random_state [4];
  int rate [3] = '{16, 16, 16};
  int stall [3] = '{0, 0, 0};
  bit long_stalls = 1'b0;

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  // A stream is active this cycle with a chance of rate/16. With long stalls
  // on, about one cycle in 512 starts a stall of 32 to 287 cycles.
  function automatic bit draw(input int stream);
    logic [31:0] value = next_random(stream);
    if (stall[stream] > 0) begin
      stall[stream]--;
      return 1'b0;
    end
    if (long_stalls && value[16:8] == 0) begin
      stall[stream] = 32 + int'(value[31:24]);
      return 1'b0;
    end
    return int'(value[3:0]) < rate[stream];
  endfunction

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = next_random(NOISE);
    return value;
  endfunction

  // Monitor state
  bit streams_on = 1'b0;
  bit edge_check_on = 1'b0;
  longint cycle = 0;
  realtime last_edge = 0;
  realtime epoch_start = 0;
  int reset_edge = -1;
  int release_edge = -1;
  bit weight_ready_seen = 1'b0;
  bit activation_ready_seen = 1'b0;
  int weight_sent = 0;
  int activation_sent = 0;
  int results_taken = 0;
  int passes_done = 0;
  logic [4:0] result_flags = '0;
  bit expected_enable = 1'b1;
  bit enable_off = 1'b0;
  bit expected_framing = 1'b0;
  realtime weight_time [MAX_WEIGHT_BEATS];
  realtime result_time [MAX_RESULT_BEATS];
  longint first_offer [MAX_PASSES];
  bit offer_seen = 1'b0;
  bit result_stalled = 1'b0;
  logic [256:0] held_result;
  logic [3:0] activation_window = '0;
  int idle_cycles = 0;
  int result_ready_cycles = 0;
  int result_cycles = 0;
  int exact_sums [MAX_PASSES] = '{default: 0};

  // Status values with the time from which each held
  realtime history_time [$];
  int history_passes [$];
  logic [4:0] history_flags [$];

  function automatic void record_status();
    history_time.push_back(last_edge);
    history_passes.push_back(passes_done);
    history_flags.push_back(result_flags);
  endfunction

  // Stream drivers. The limits hold a producer back at a chosen beat, and a
  // pause drops both valids.
  int weight_limit = 0;
  int activation_limit = 0;
  bit streams_paused = 1'b0;

  always @(negedge clk) begin
    if (streams_on && !streams_paused && weight_sent < weight_limit && draw(WEIGHTS)) begin
      wgt_valid <= 1'b1;
      {wgt_last, wgt_data} <= weight_beats[weight_sent];
    end else begin
      logic [255:0] junk;
      junk = noise();
      wgt_valid <= 1'b0;
      {wgt_last, wgt_data} <= {junk[7], junk};
    end
  end

  always @(negedge clk) begin
    if (streams_on && !streams_paused && activation_sent < activation_limit && draw(ACTIVATIONS)) begin
      act_valid <= 1'b1;
      {act_bias, act_last, act_data} <= activation_beats[activation_sent];
    end else begin
      logic [255:0] junk;
      junk = noise();
      act_valid <= 1'b0;
      {act_bias, act_last, act_data} <= junk[129:0];
    end
  end

  // With long stalls on, the first result beat of every pass meets res_ready
  // low from the cycle it is offered. The monitor marks the offer only at the
  // next rising edge, so the stall starts here.
  always @(negedge clk) begin
    if (long_stalls && res_valid && !offer_seen && reset_edge < 0)
      stall[RESULTS] = FIRST_RESULT_STALL + int'(next_random(RESULTS) & 511);
    res_ready <= streams_on && draw(RESULTS);
  end

  // Core-domain monitor, sampling just before every rising clk edge
  always @(posedge clk) begin
    bit weight_fire;
    bit activation_fire;
    bit result_fire;
    bit quiet;
    int index;
    longint offered;

    cycle++;
    last_edge = $realtime;

    // Core reset: E is the first edge that sees rst_n low, R the first that sees it high again
    if (!rst_n) begin
      reset_edge = reset_edge < 0 ? 0 : reset_edge + 1;
      release_edge = -1;
      if (reset_edge == 0) begin
        weight_ready_seen = 1'b0;
        activation_ready_seen = 1'b0;
      end
    end else if (reset_edge >= 0) begin
      release_edge++;
    end
    quiet = reset_edge >= 2 && release_edge <= 1;

    weight_fire = wgt_valid && wgt_ready;
    activation_fire = act_valid && act_ready;
    result_fire = res_valid && res_ready;

    if (quiet && (wgt_ready || act_ready || res_valid))
      fail($sformatf("core in reset (edge E+%0d): wgt_ready %b act_ready %b res_valid %b, all must be low",
                     reset_edge, wgt_ready, act_ready, res_valid));
    if (quiet && (weight_fire || activation_fire || result_fire))
      fail($sformatf("beat transferred while the core is in reset (edge E+%0d)", reset_edge));

    // Beats taken up to E+1 are lost, so the producers start over from here.
    if (reset_edge == 2 && release_edge < 0) begin
      weight_sent = 0;
      activation_sent = 0;
      results_taken = 0;
      passes_done = 0;
      result_flags = '0;
      offer_seen = 1'b0;
      result_stalled = 1'b0;
      exact_sums = '{default: 0};
      epoch_start = last_edge;
      record_status();
    end

    // Ready after release
    if (release_edge >= 0) begin
      if (wgt_ready && !weight_ready_seen) begin
        weight_ready_seen = 1'b1;
        $display("wgt_ready first high at R+%0d, wgt_valid %b", release_edge - 1, wgt_valid);
        if (test_name == "core_reset" && !wgt_valid)
          fail("no weight beat offered in the first cycle of wgt_ready");
      end
      if (act_ready && !activation_ready_seen) begin
        activation_ready_seen = 1'b1;
        $display("act_ready first high at R+%0d, act_valid %b", release_edge - 1, act_valid);
        if (test_name == "core_reset" && !act_valid)
          fail("no activation beat offered in the first cycle of act_ready");
      end
      if (release_edge == READY_LIMIT + 1) begin
        if (!weight_ready_seen || !activation_ready_seen)
          fail($sformatf("ready not raised within %0d clk cycles of R: wgt_ready %b act_ready %b",
                         READY_LIMIT, weight_ready_seen, activation_ready_seen));
        reset_edge = -1;
        release_edge = -1;
      end
    end

    // Weights
    if (weight_fire && !quiet) begin
      weight_time[weight_sent] = last_edge;
      weight_sent++;
    end

    // Activations
    activation_window = {activation_window[2:0], activation_fire};
    if (activation_window == 4'b1111)
      fail("act_ready took four beats in four consecutive cycles");
    if (activation_fire && !quiet)
      activation_sent++;

    if (enable_off && res_valid)
      fail($sformatf("result beat %0d offered while enable is 0 and no pass was running", results_taken));

    // Results hold while stalled
    if (result_stalled && reset_edge < 0) begin
      if (!res_valid)
        fail($sformatf("res_valid dropped without a transfer on result beat %0d", results_taken));
      else if ({res_last, res_data} != held_result)
        fail($sformatf("result beat %0d changed while res_ready was low", results_taken));
    end
    result_stalled = res_valid && !res_ready && !quiet;
    held_result = {res_last, res_data};

    // Start of each pass's results
    if (res_valid && !offer_seen && !quiet) begin
      offer_seen = 1'b1;
      if (passes_done < MAX_PASSES)
        first_offer[passes_done] = cycle;
      if (test_name == "workload" && passes_done == 0)
        stall[RESULTS] = 64;
    end
    if (release_edge < 0 && reset_edge < 0 && streams_on) begin
      result_cycles++;
      result_ready_cycles += int'(res_ready);
    end

    // Results
    if (result_fire && !quiet) begin
      index = results_taken;
      if (index >= result_count)
        fail($sformatf("result beat %0d beyond the %0d expected: %065h", index, result_count, {res_last, res_data}));
      else if ({res_last, res_data} != expected_results[index])
        fail($sformatf("result beat %0d (pass %0d tile %0d token %0d) mismatch\n  expected %065h\n  got      %065h",
                       index, index / PASS_RESULTS, index % PASS_RESULTS / 4, index % 4,
                       expected_results[index], {res_last, res_data}));
      if (index < result_count)
        for (int lane = 0; lane < RESULT_LANES; lane++)
          if (res_data[37 * lane +: 37] == expected_results[index][37 * lane +: 37])
            exact_sums[index / PASS_RESULTS]++;
      if (long_stalls && index % PASS_RESULTS == 0) begin
        offered = cycle - first_offer[index / PASS_RESULTS];
        $display("first result beat of pass %0d taken after %0d cycles on offer", index / PASS_RESULTS, offered);
        if (offered < FIRST_RESULT_STALL)
          fail($sformatf("first result beat of pass %0d taken after %0d cycles, the stall is at least %0d",
                         index / PASS_RESULTS, offered, FIRST_RESULT_STALL));
      end
      if (index < MAX_RESULT_BEATS)
        result_time[index] = last_edge;
      results_taken++;
      for (int lane = 0; lane < RESULT_LANES; lane++)
        result_flags |= res_data[37 * lane + 32 +: 5];
      if (res_last) begin
        passes_done++;
        offer_seen = 1'b0;
      end
      if (res_last || result_flags != history_flags[$])
        record_status();
    end

    // Progress
    if (!streams_on || weight_fire || activation_fire || result_fire)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles == IDLE_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: weights %0d/%0d, activations %0d/%0d, results %0d/%0d",
                     IDLE_LIMIT, weight_sent, weight_count, activation_sent, activation_count,
                     results_taken, result_count));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Core outputs may change only at rising clk edges.
  always @(wgt_ready or act_ready or res_valid or res_last or res_data)
    if (edge_check_on && $realtime != last_edge)
      fail("a core output changed away from a rising clk edge");

  // Ring access
  task automatic ring_write_shift(input logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = word[i];
    end
  endtask

  task automatic ring_write(input logic [31:0] word);
    ring_write_shift(word);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    expected_enable = word[0];
  endtask

  // Shift in a 1 for enable, then raise ring_update together with one more
  // shift. The shift must win, so enable keeps its value.
  task automatic meeting_write();
    ring_write_shift(32'h0000_0001);
    @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_read(output logic [31:0] word, output realtime capture);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    @(posedge ring_clk);
    capture = $realtime;
    for (int i = 0; i < 32; i++) begin
      @(negedge ring_clk);
      word[i] = ring_out;
      ring_shift = i < 31;
      if (i < 31)
        @(posedge ring_clk);
    end
  endtask

  // Ring reset from an asynchronous moment, held over edges E to E+6.
  // ring_out must be low from E+1 until R+1. With pulse_update set,
  // ring_update is raised at E+3 and E+4, which the ring must ignore. Returns
  // just after edge R+1, so the caller's next edge is R+2.
  task automatic ring_reset(input bit pulse_update);
    @(posedge ring_clk);
    #3.7 ring_rst_n = 1'b0;
    @(posedge ring_clk);
    for (int k = 1; k <= 6; k++) begin
      @(negedge ring_clk);
      if (k >= 2 && ring_out !== 1'b0)
        fail($sformatf("ring_out high after ring edge E+%0d of a ring reset", k - 1));
      ring_update = pulse_update && (k == 3 || k == 4);
      @(posedge ring_clk);
    end
    #2.3 ring_rst_n = 1'b1;
    @(negedge ring_clk);
    if (ring_out !== 1'b0)
      fail("ring_out high after ring edge E+6 of a ring reset");
    @(posedge ring_clk);
    @(negedge ring_clk);
    if (ring_out !== 1'b0)
      fail("ring_out high after ring edge R of a ring reset");
    @(posedge ring_clk);
    #1;
    if (ring_out !== 1'b0)
      fail("ring_out high after ring edge R+1 of a ring reset");
    expected_enable = 1'b1;
  endtask

  // Status check. A mid-traffic read must show one state that the core held
  // within 12 ring_clk cycles before the capture (one clk period added for
  // the edge on which a beat counts). An idle read must match exactly. With
  // zero_allowed, a capture in the first 11 ring_clk edges after a ring reset
  // may also show every status field at zero.
  task automatic check_status(input logic [31:0] word, input realtime capture, input bit idle,
                              input bit zero_allowed = 1'b0);
    bit enable = word[0];
    bit busy = word[8];
    bit framing = word[9];
    logic [4:0] flags = word[14:10];
    int passes = int'(word[31:16]);
    realtime lower = capture - STATUS_AGE * RING_PERIOD - period_ns;
    bit found = 1'b0;
    int taken = 0;
    int delivered = 0;

    $display("status at %0.1f ns: enable %b busy %b framing_error %b result_flags %05b passes_done %0d",
             capture, enable, busy, framing, flags, passes);
    if (enable != expected_enable)
      fail($sformatf("status: enable %b, expected %b", enable, expected_enable));
    if (word[7:1] != 0 || word[15])
      fail($sformatf("status: reserved bits set in %08h", word));
    if (zero_allowed && word[31:8] == 0)
      return;

    if (idle) begin
      if (busy)
        fail("status: busy with every beat used and every result taken");
      if (framing != expected_framing)
        fail($sformatf("status: framing_error %b, expected %b", framing, expected_framing));
      if (flags != result_flags)
        fail($sformatf("status: result_flags %05b, the results sent give %05b", flags, result_flags));
      if (passes != passes_done % 65536)
        fail($sformatf("status: passes_done %0d, %0d passes taken", passes, passes_done));
      return;
    end

    if (framing && !expected_framing)
      fail("status: framing_error set with correct framing");
    for (int i = history_time.size() - 1; i >= 0; i--) begin
      if (history_time[i] <= capture && history_passes[i] == passes && history_flags[i] == flags)
        found = 1'b1;
      if (history_time[i] <= lower)
        break;
    end
    if (!found)
      fail($sformatf("status: passes_done %0d with result_flags %05b was never the state within the last %0d ring_clk cycles",
                     passes, flags, STATUS_AGE));

    // Busy must hold from a beat taken before the window until its pass's last result is taken.
    if (lower >= epoch_start) begin
      for (int i = 0; i < weight_sent; i++)
        if (weight_time[i] <= lower)
          taken = i + 1;
      for (int i = 0; i < results_taken; i++)
        if (result_time[i] <= capture)
          delivered = i + 1;
      if (taken > 0 && delivered < PASS_RESULTS * (pass_of_block[(taken - 1) / BLOCK_BEATS] + 1) && !busy)
        fail($sformatf("status: busy low with weight beat %0d taken and %0d results delivered", taken - 1, delivered));
    end
  endtask

  task automatic read_status(input bit idle, input bit zero_allowed = 1'b0);
    logic [31:0] word;
    realtime capture;
    ring_read(word, capture);
    check_status(word, capture, idle, zero_allowed);
  endtask

  // Both valids low for a while, whatever the stream position
  task automatic pause_streams(input int cycles);
    $display("producers idle for %0d cycles after weight beat %0d and activation beat %0d",
             cycles, weight_sent, activation_sent);
    streams_paused = 1'b1;
    repeat (cycles) @(posedge clk);
    streams_paused = 1'b0;
  endtask

  // Core reset from an asynchronous moment, offset after a clk edge. We wait
  // up to 600 cycles for a result on offer, so that all three streams are
  // valid at the edge E.
  task automatic core_reset(input realtime offset, input int low_cycles);
    int tries = 0;
    do begin
      @(posedge clk);
      #(offset);
      tries++;
    end while (!res_valid && tries < 600);
    rst_n = 1'b0;
    $display("rst_n low at %0.3f ns: wgt_valid %b act_valid %b res_valid %b res_ready %b, weights %0d activations %0d results %0d",
             $realtime, wgt_valid, act_valid, res_valid, res_ready, weight_sent, activation_sent, results_taken);
    repeat (low_cycles) @(posedge clk);
    #(0.37 * period_ns) rst_n = 1'b1;
  endtask

  // Run to the end and check the totals and the idle status
  task automatic finish_run();
    wait (results_taken >= result_count);
    repeat (300) @(posedge clk);
    if (weight_sent != weight_count || activation_sent != activation_count)
      fail($sformatf("stimulus left over: weights %0d/%0d activations %0d/%0d",
                     weight_sent, weight_count, activation_sent, activation_count));
    if (results_taken != result_count)
      fail($sformatf("%0d result beats taken, %0d expected", results_taken, result_count));
    read_status(1'b1);
  endtask

  // Steady-state rate: the first result of a pass is offered a fixed time
  // after the pass's last operation, so the distance between the first
  // results of two passes is the later pass's own length. The operations are
  // counted from the result port, where every exact lane sum of a pass holds
  // one fused operation for each row of the pass's blocks.
  task automatic report_figures();
    longint cycles = first_offer[1] - first_offer[0];
    int blocks = blocks_in_pass[1];
    longint operations = longint'(exact_sums[1]) * BLOCK_ROWS * blocks;
    longint planned = longint'(TILES) * RESULT_LANES * TOKENS * BLOCK_ROWS * blocks;
    real ready_share = real'(result_ready_cycles) / real'(result_cycles);

    if (pass_count < 2) begin
      fail("the workload case needs two passes");
      return;
    end

    $display("pass 1: %0d blocks in %0d cycles, res_ready high on %0.1f%% of cycles", blocks, cycles, 100.0 * ready_share);
    $display("pass 1: %0d of %0d lane sums exact, %0d fused operations against %0d for %0d tiles of %0d lanes",
             exact_sums[1], TILES * RESULT_LANES * TOKENS, operations, planned, TILES, RESULT_LANES);
    $display("FIGURE fma_per_cycle %0.2f", real'(operations) / real'(cycles));
    $display("FIGURE block_cycles %0.1f", real'(cycles) / blocks);
    if (operations != planned)
      fail($sformatf("pass 1: %0d fused operations delivered exact, %0d expected", operations, planned));
    if (ready_share < 0.5)
      fail("res_ready was high on less than half of the cycles");
    if (cycles > longint'(BLOCK_BEATS) * blocks)
      fail($sformatf("pass 1 took %0d cycles for %0d blocks, more than 512 a block", cycles, blocks));
  endtask

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: 20 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    logic [31:0] word;
    realtime capture;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    void'($value$plusargs("reset_offset_ps=%d", reset_offset_ps));
    random_state[WEIGHTS] = 32'h9e3779b9 ^ seed;
    random_state[ACTIVATIONS] = 32'h7f4a7c15 ^ (seed << 8);
    random_state[RESULTS] = 32'h94d049bb ^ (seed << 16);
    random_state[NOISE] = 32'hbf58476d ^ (seed << 24);

    // Scenario and stream timing per test
    case (test_name)
      "ieee": begin
        scenario = "ieee";
        rate[WEIGHTS] = 15;
        rate[ACTIVATIONS] = 15;
        rate[RESULTS] = 15;
      end
      "random": begin
        scenario = "random";
        rate[WEIGHTS] = 11;
        rate[ACTIVATIONS] = 10;
        rate[RESULTS] = 10;
      end
      "workload": begin
        scenario = "workload";
        rate[RESULTS] = 10;
      end
      "backpressure": begin
        scenario = "random";
        rate[WEIGHTS] = 8;
        rate[ACTIVATIONS] = 6;
        rate[RESULTS] = 6;
        long_stalls = 1'b1;
      end
      "multiblock": begin
        scenario = "multiblock";
        rate[WEIGHTS] = 14;
        rate[ACTIVATIONS] = 12;
        rate[RESULTS] = 12;
      end
      "core_reset": begin
        scenario = "multiblock";
        rate[RESULTS] = 12;
      end
      "ring_reset": begin
        scenario = "multiblock";
        rate[WEIGHTS] = 14;
        rate[ACTIVATIONS] = 14;
        rate[RESULTS] = 12;
      end
      "ring_update": begin
        scenario = "multiblock";
        rate[RESULTS] = 12;
      end
      "framing": begin
        scenario = "random";
        rate[WEIGHTS] = 12;
        rate[ACTIVATIONS] = 12;
        rate[RESULTS] = 12;
      end
      "reset_phase": begin
        scenario = "ieee";
        rate[RESULTS] = 12;
      end
      default: begin
        fail({"unknown test ", test_name});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, scenario, seed, period_ns);
    load_case();
    if (failures != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("%0d weight beats, %0d activation beats, %0d result beats, %0d blocks in %0d passes",
             weight_count, activation_count, result_count, block_count, pass_count);

    // Misplaced wgt_last: one beat early in the second block
    if (test_name == "framing") begin
      weight_beats[2 * BLOCK_BEATS - 2][256] = 1'b1;
      weight_beats[2 * BLOCK_BEATS - 1][256] = 1'b0;
      expected_framing = 1'b1;
    end

    // Only the first four passes, two on each bank
    if (test_name == "reset_phase") begin
      if (pass_count < 4) begin
        fail($sformatf("test %s needs four passes, case %s has %0d", test_name, scenario, pass_count));
        $display("BENCH FAIL");
        $finish;
      end
      weight_count = BLOCK_BEATS * (first_block_of_pass[3] + blocks_in_pass[3]);
      if (pass_count > 4)
        activation_count = first_activation_of_pass[4];
      result_count = 4 * PASS_RESULTS;
      pass_count = 4;
    end

    // Stream limits
    weight_limit = weight_count;
    activation_limit = activation_count;
    if ((test_name == "ieee" || test_name == "ring_update") && pass_count < 3) begin
      fail($sformatf("test %s needs three passes, case %s has %0d", test_name, scenario, pass_count));
      $display("BENCH FAIL");
      $finish;
    end
    if (test_name == "reset_phase")
      weight_limit = 0;
    if (test_name == "ieee")
      weight_limit = BLOCK_BEATS * blocks_in_pass[0];
    if (test_name == "ring_update") begin
      weight_limit = BLOCK_BEATS * first_block_of_pass[2];
      activation_limit = first_activation_of_pass[2];
    end

    // Both resets from time zero, ring released first
    record_status();
    repeat (4) @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    #(0.43 * period_ns) rst_n = 1'b1;
    streams_on = 1'b1;
    edge_check_on = 1'b1;

    case (test_name)
      // The weights stop after the first pass for WEIGHT_GAP cycles while the
      // activations keep coming. Pass 0 ends, and the rows and biases of
      // passes 1 and 2 land with no operation in flight.
      "ieee": begin
        longint gap_start;
        wait (weight_sent >= weight_limit);
        gap_start = cycle;
        repeat (WEIGHT_GAP - 500) @(posedge clk);
        $display("weights held for %0d cycles: activations %0d/%0d, results %0d",
                 cycle - gap_start, activation_sent, activation_count, results_taken);
        // The activation memory holds two blocks, so only passes 1 and 2 can be taken here.
        if (activation_sent < (pass_count > 3 ? first_activation_of_pass[3] : activation_count))
          fail($sformatf("%0d of %0d activation beats taken while the weights were held",
                         activation_sent, pass_count > 3 ? first_activation_of_pass[3] : activation_count));
        ring_read(word, capture);
        check_status(word, capture, 1'b0);
        if (!word[8])
          fail("status: busy low with activation beats taken for passes that have not run");
        wait (cycle >= gap_start + WEIGHT_GAP);
        weight_limit = weight_count;
        finish_run();
      end

      // Both producers fall silent in the middle of pass 0 and of pass 2.
      "multiblock": begin
        wait (weight_sent >= BLOCK_BEATS + 200);
        pause_streams(400);
        wait (weight_sent >= 4 * BLOCK_BEATS + 200);
        fork
          pause_streams(400);
          read_status(1'b0);
        join
        finish_run();
      end

      // By default rst_n falls while block 4's weights are taken and pass 1 drains.
      "core_reset": begin
        wait (weight_sent >= reset_beat);
        core_reset(reset_offset_ps / 1000.0, 5);
        #150;
        ring_read(word, capture);
        check_status(word, capture, 1'b0);
        if (word[31:16] != 0 || word[14:9] != 0)
          fail($sformatf("status after core reset not cleared: %08h", word));
        finish_run();
      end

      // A core reset leaves each lane's L3 registers holding an operation with
      // its valid cleared. The weights wait after each reset until the biases
      // of passes 0 and 1 are in, so bank 1 is preloaded under that operation.
      // The resets fall one cycle apart against the row windows of pass 3.
      "reset_phase": begin
        for (int phase = 0; phase <= RESET_PHASES; phase++) begin
          wait (activation_sent >= first_activation_of_pass[2]);
          repeat (PRELOAD_MARGIN) @(posedge clk);
          $display("weights released with %0d activation beats taken, at cycle %0d", activation_sent, cycle);
          weight_limit = weight_count;
          if (phase == RESET_PHASES)
            break;

          wait (passes_done == 2 && offer_seen);
          repeat (phase) @(posedge clk);
          #(reset_offset_ps / 1000.0) rst_n = 1'b0;
          weight_limit = 0;
          $display("rst_n low at %0.3f ns, %0d cycles after the first result of pass 2 was offered",
                   $realtime, cycle - first_offer[2]);
          repeat (5) @(posedge clk);
          #(0.37 * period_ns) rst_n = 1'b1;
        end
        finish_run();
      end

      // First ring reset after enable = 0 was written, with ring_update raised
      // inside the reset. Its read captures at R+2, where the status fields
      // may still be zero. The second is followed by a write whose first shift
      // is at R+2. Its bit 1 is 0, so a lost first shift would write enable = 0
      // and stop the engine. The third is read with the capture at R+12, the
      // first edge at which the status must be the core's again.
      "ring_reset": begin
        wait (weight_sent >= 300);
        ring_write(32'h0000_0000);
        read_status(1'b0);
        ring_reset(1'b1);
        read_status(1'b0, 1'b1);

        wait (weight_sent >= 3 * BLOCK_BEATS + 300);
        ring_reset(1'b0);
        ring_write(32'h0000_0001);
        read_status(1'b0);

        wait (weight_sent >= 5 * BLOCK_BEATS);
        ring_reset(1'b0);
        repeat (10) @(posedge ring_clk);
        read_status(1'b0);
        finish_run();
      end

      // enable = 0 lands in pass 0 of three blocks. That pass must finish, and
      // pass 1 may finish too only if its start beat the copy to the core.
      // Pass 2 is held back by the limits until the engine is idle after
      // pass 1. Then enable goes to 0, all of pass 2 is sent, and nothing may
      // start until enable is back at 1.
      "ring_update": begin
        int stopped_at;
        int results_before;
        int weights_needed;
        int activations_needed;
        wait (weight_sent >= BLOCK_BEATS + 32);
        ring_write(32'h0000_0000);
        read_status(1'b0);

        stopped_at = -1;
        for (int i = 0; i < 80 && stopped_at < 0; i++) begin
          results_before = results_taken;
          repeat (100) @(posedge clk);
          if (results_taken == results_before && idle_cycles >= 1500)
            stopped_at = results_taken;
        end
        $display("with enable = 0 the results stop at beat %0d, %0d passes, at cycle %0d", stopped_at, passes_done, cycle);
        if (stopped_at % PASS_RESULTS != 0 || stopped_at < PASS_RESULTS || stopped_at > 2 * PASS_RESULTS)
          fail($sformatf("with enable = 0 the results stopped at beat %0d, expected the end of pass 0 or 1", stopped_at));
        enable_off = 1'b1;
        read_status(1'b0);

        meeting_write();
        read_status(1'b0);
        ring_write(32'h0000_0001);
        enable_off = 1'b0;

        wait (results_taken >= 2 * PASS_RESULTS);
        repeat (200) @(posedge clk);
        ring_write(32'h0000_0000);
        read_status(1'b1);
        enable_off = 1'b1;
        weight_limit = weight_count;
        activation_limit = activation_count;
        repeat (2500) @(posedge clk);

        weights_needed = BLOCK_BEATS * (first_block_of_pass[2] + 1);
        activations_needed = first_activation_of_pass[2] + BLOCK_ROW_BEATS + BIAS_BEATS;
        $display("pass 2 held with enable = 0: weights %0d/%0d, activations %0d/%0d, results %0d",
                 weight_sent, weight_count, activation_sent, activation_count, results_taken);
        if (weight_sent < weights_needed || activation_sent < activations_needed)
          fail($sformatf("pass 2 not ready with enable = 0: weights %0d of %0d, activations %0d of %0d taken",
                         weight_sent, weights_needed, activation_sent, activations_needed));
        ring_read(word, capture);
        check_status(word, capture, 1'b0);
        if (!word[8])
          fail("status: busy low with the beats of pass 2 taken and not used");
        ring_write(32'h0000_0001);
        enable_off = 1'b0;
        finish_run();
      end

      default:
        finish_run();
    endcase

    if (test_name == "workload")
      report_figures();

    $display("cycles %0d, weights %0d, activations %0d, results %0d, passes %0d", cycle, weight_sent,
             activation_sent, results_taken, passes_done);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
