// Scan shift and capture testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // tester timing in ns
  localparam real TEST_HALF = 1.25;
  localparam real CLK_HIGH = 0.556;
  localparam real CLK_LOW = 0.555;
  localparam real LS_HALF = 2.0;
  localparam real SCAN_IN_SETTLE = 0.5;
  localparam real SCAN_EN_WAIT = 10.0;
  localparam real CAPTURE_HOLD = 80.0;
  localparam real LS_WIDTH_SPLIT = 1.5;
  localparam real SHORT_PULSE = 0.5;
  localparam int FLUSH_EXTRA = 32;
  localparam int MAX_REPORTS = 5;

  // phases
  localparam int INIT = 0;
  localparam int FLUSH = 1;
  localparam int UNLOAD = 2;
  localparam int CAPTURE = 3;
  localparam int RECOVER = 4;

  logic clk = 1'b0;
  logic ls_clk = 1'b0;
  logic test_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [1:0] capture_count = 2'd0;
  logic clk_run = 1'b0;
  logic ls_clk_run = 1'b0;

  `include "scan_probes.svh"

  // Each scan flop's wrapper in the netlist reports its clock and output here
  logic flop_qn [FLOPS];
  logic flop_clock [FLOPS];

  // chain and flop tables
  logic [31:0] chain_table [0:4*CHAINS-1];
  logic [31:0] flop_table [0:3*FLOPS-1];
  int chain_slot [CHAINS];
  int chain_length [CHAINS];
  int chain_first [CHAINS];
  logic chain_inverts [CHAINS];
  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  logic flop_parity [FLOPS];
  int slot_flops [4];

  // run state
  int phase = INIT;
  bit shifting = 1'b0;
  int pattern = 0;
  int phase_length = 0;
  bit content_known = 1'b0;
  logic content [FLOPS];
  logic before_capture [FLOPS];
  int shifts [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int misses [CHAINS];
  int failures = 0;
  int seed = 1;
  int patterns = 4;
  bit reference = 1'b0;
  string tables;
  string capture_file;
  string vcd_file;
  int vcd_start = 16;
  int vcd_cycles = 128;
  real share_limit = 0.0;
  int capture_handle;

  // clock pin monitors
  int pulses [FLOPS];
  real rise_time [FLOPS];
  real first_rise [FLOPS];
  real last_rise [FLOPS];
  real high_min [FLOPS];
  real high_max [FLOPS];
  int edge_flops = 0;
  int edge_slots = 0;
  real test_edge_time = -1.0;
  int stray_pulses = 0;
  int unknown_edges = 0;
  int extra_shifts = 0;

  // slot share
  int shift_edges = 0;
  int busy_edges = 0;
  int worst_flops = 0;
  real worst_time = 0.0;
  int worst_slots = 0;
  int split_edges = 0;

  // run the free clocks
  initial forever begin
    wait (clk_run);
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial forever begin
    wait (ls_clk_run);
    #(LS_HALF) ls_clk = 1'b1;
    #(LS_HALF) ls_clk = 1'b0;
  end

  function automatic logic stream_raw(input int pattern_number, input int chain, input int index);
    logic [31:0] x;
    x = seed ^ (pattern_number * 32'h9E3779B1) ^ (chain * 32'h85EBCA77) ^ (index * 32'hC2B2AE3D);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // Take the longest capture first and the shortest next, so that two patterns cover both ends
  function automatic int pattern_count(input int pattern_number);
    return (pattern_number + 3) % 4;
  endfunction

  // Bit shifted in at scan_in as the index-th bit of the phase. The top's capture count flops
  // get the bits that load the pattern's pulse count.
  function automatic logic stream_bit(input int pattern_number, input int chain, input int index);
    int position;
    int flop;
    int count;
    position = phase_length - 1 - index;
    if (LEVEL_TOP && position >= 0 && position < chain_length[chain]) begin
      flop = chain_first[chain] + position;
      count = pattern_count(pattern_number);
      if (flop == COUNT_FLOP_0)
        return ~count[0] ^ flop_parity[flop];
      if (flop == COUNT_FLOP_1)
        return ~count[1] ^ flop_parity[flop];
    end
    return stream_raw(pattern_number, chain, index);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  task automatic clock_event(input int flop, input logic value);
    real width;
    if (phase == INIT)
      return;
    if (value === 1'b1) begin
      pulses[flop]++;
      rise_time[flop] = $realtime;
      if (first_rise[flop] < 0.0)
        first_rise[flop] = $realtime;
      last_rise[flop] = $realtime;
      edge_flops++;
      edge_slots = edge_slots | (1 << chain_slot[flop_chain[flop]]);
      if (flop_position[flop] == 0)
        chain_edge(flop_chain[flop]);
      if (shifting && $realtime != test_edge_time)
        stray_pulses++;
      if (phase == RECOVER)
        stray_pulses++;
    end else if (value === 1'b0) begin
      width = $realtime - rise_time[flop];
      if (width < high_min[flop])
        high_min[flop] = width;
      if (width > high_max[flop])
        high_max[flop] = width;
    end else begin
      unknown_edges++;
    end
  endtask

  task automatic flop_event(input int flop, input logic clock, input logic value);
    flop_qn[flop] = value;
    if (clock !== flop_clock[flop]) begin
      flop_clock[flop] = clock;
      clock_event(flop, clock);
    end
  endtask

  task automatic check_sample(input int chain, input int index, input logic value);
    string name;
    logic expected;
    int length;
    length = chain_length[chain];
    if (!content_known && value !== 1'bx && value !== 1'bz && first_known[chain] < 0)
      first_known[chain] = index;
    if (index < length && !content_known)
      return;
    if (index < length)
      expected = content[chain_first[chain] + length - 1 - index] ^ chain_inverts[chain];
    else
      expected = stream_bit(pattern, chain, index - length) ^ chain_inverts[chain];
    checked[chain]++;
    if (value !== expected) begin
      misses[chain]++;
      if (misses[chain] <= MAX_REPORTS) begin
        name = phase == FLUSH ? "flush" : "unload";
        $display("MISS %0s chain %0d: after %0d shifts scan_out is %b, expected %b", name, chain, index,
                 value, expected);
      end
    end
  endtask

  task automatic chain_edge(input int chain);
    int index;
    if (!shifting)
      return;
    index = shifts[chain];
    if (index >= phase_length) begin
      extra_shifts++;
      return;
    end
    check_sample(chain, index, scan_out[chain]);
    shifts[chain] = index + 1;
    scan_in[chain] <= #(SCAN_IN_SETTLE) stream_bit(pattern, chain, index + 1);
  endtask

  task automatic record_edge;
    int slot;
    shift_edges++;
    if (edge_flops == 0)
      return;
    busy_edges++;
    slot = 0;
    while (slot < 3 && !edge_slots[slot])
      slot++;
    if (edge_slots != (1 << slot) || edge_flops != slot_flops[slot]) begin
      split_edges++;
      if (split_edges <= MAX_REPORTS)
        $display("MISS share: edge at %0.3f ns clocks %0d flops of slots mask %b", test_edge_time,
                 edge_flops, edge_slots[3:0]);
    end
    if (edge_flops > worst_flops) begin
      worst_flops = edge_flops;
      worst_time = test_edge_time;
      worst_slots = edge_slots;
    end
  endtask

  task automatic test_clock_cycle;
    edge_flops = 0;
    edge_slots = 0;
    test_clk = 1'b1;
    test_edge_time = $realtime;
    #(TEST_HALF);
    if (shifting)
      record_edge();
    test_clk = 1'b0;
    #(TEST_HALF);
  endtask

  task automatic clear_monitors;
    for (int flop = 0; flop < FLOPS; flop++) begin
      pulses[flop] = 0;
      first_rise[flop] = -1.0;
      last_rise[flop] = -1.0;
      high_min[flop] = 1.0e9;
      high_max[flop] = 0.0;
    end
  endtask

  task automatic shift_phase(input int kind, input int pattern_number, input int length);
    string name;
    int cycles;
    int done;
    int total_checked;
    int total_misses;
    int wrong_pulses;
    string inverts;
    string verdict;
    name = kind == FLUSH ? "flush" : "unload";
    phase = kind;
    pattern = pattern_number;
    phase_length = length;
    content_known = kind == UNLOAD;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain] = 0;
      first_known[chain] = -1;
      checked[chain] = 0;
      misses[chain] = 0;
      scan_in[chain] = stream_bit(pattern, chain, 0);
    end
    clear_monitors();
    $display("[%0.1f ns] %s: %0d shifts per chain, loading pattern %0d", $realtime, name, length, pattern);
    $fflush;
    #(TEST_HALF);
    shifting = 1'b1;
    cycles = 0;
    done = 0;
    while (done < CHAINS && cycles < 4 * length + 16) begin
      test_clock_cycle();
      cycles++;
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        done += shifts[chain] == length;
      if (vcd_file != "" && kind == UNLOAD && pattern_number == 1) begin
        if (cycles == vcd_start) begin
          $dumpfile(vcd_file);
          dump_design();
          $display("[%0.1f ns] vcd: window opens in %s", $realtime, vcd_file);
          $fflush;
        end
        if (cycles == vcd_start + vcd_cycles) begin
          $dumpflush;
          $display("[%0.1f ns] vcd: window of %0d test_clk cycles written", $realtime, vcd_cycles);
          $finish;
        end
      end
    end
    shifting = 1'b0;
    #1;

    // take the last sample of every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] != length)
        fail($sformatf("%s chain %0d: %0d shifts in %0d test_clk cycles, expected %0d", name, chain,
                       shifts[chain], cycles, length));
      else
        check_sample(chain, length, scan_out[chain]);
    end

    // check every flop's shift pulses
    wrong_pulses = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (pulses[flop] != length || high_min[flop] < SHORT_PULSE) begin
        wrong_pulses++;
        if (wrong_pulses <= MAX_REPORTS)
          $display("MISS %s: chain %0d position %0d saw %0d pulses, shortest %0.3f ns", name,
                   flop_chain[flop], flop_position[flop], pulses[flop], high_min[flop]);
      end
    end
    if (wrong_pulses)
      fail($sformatf("%s: %0d flops did not see exactly %0d full shift pulses", name, wrong_pulses, length));

    // report each chain
    total_checked = 0;
    total_misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_checked += checked[chain];
      total_misses += misses[chain];
      inverts = chain_inverts[chain] ? "yes" : "no";
      verdict = misses[chain] == 0 && checked[chain] > 0 ? "pass" : "FAIL";

      // The chains start unknown, so the first known bit must come out after exactly the length
      if (kind == FLUSH && first_known[chain] != chain_length[chain]) begin
        verdict = "FAIL";
        fail($sformatf("flush chain %0d: first known output after %0d shifts, not %0d", chain,
                       first_known[chain], chain_length[chain]));
      end
      if (kind == FLUSH)
        $display("flush: chain %0d slot %0d length %0d inverts %0s: %0d shifts, first known output after %0d, %0d bits checked, %0d wrong, %0s",
                 chain, chain_slot[chain], chain_length[chain], inverts, shifts[chain], first_known[chain],
                 checked[chain], misses[chain], verdict);
      if (misses[chain] || checked[chain] == 0)
        fail($sformatf("%s chain %0d: %0d of %0d bits wrong at scan_out", name, chain, misses[chain],
                       checked[chain]));
    end
    $display("[%0.1f ns] %s: %0d test_clk cycles, %0d bits checked at scan_out, %0d wrong", $realtime, name,
             cycles, total_checked, total_misses);
    $fflush;
    check_load(name);
  endtask

  // Hold every flop to the bit loaded for its listed position
  task automatic check_load(input string name);
    int wrong;
    logic expected;
    wrong = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      expected = stream_bit(pattern, flop_chain[flop], phase_length - 1 - flop_position[flop]) ^ flop_parity[flop];
      if (flop_qn[flop] !== expected) begin
        wrong++;
        if (wrong <= MAX_REPORTS)
          $display("MISS %s load: chain %0d position %0d holds QN %b, expected %b", name, flop_chain[flop],
                   flop_position[flop], flop_qn[flop], expected);
      end
    end
    if (wrong)
      fail($sformatf("%s: %0d flops do not hold the bit loaded for their listed position", name, wrong));
    else
      $display("%s: every flop holds the bit of its listed position", name);
    if (LEVEL_TOP)
      $display("%s: capture_count loaded as %0d", name,
               {~flop_qn[COUNT_FLOP_1], ~flop_qn[COUNT_FLOP_0]});
  endtask

  task automatic capture(input int pattern_number);
    string source;
    int count;
    count = pattern_count(pattern_number);
    phase = CAPTURE;
    clear_monitors();
    for (int flop = 0; flop < FLOPS; flop++)
      before_capture[flop] = flop_qn[flop];
    if (!LEVEL_TOP)
      capture_count = count;
    source = reference ? "reference pulses with test_mode low" : "capture controllers";
    $display("[%0.1f ns] capture %0d: capture_count %0d, %0s", $realtime, pattern_number, count, source);
    $fflush;
    if (!reference) begin
      #5 scan_en = 1'b0;
      #(CAPTURE_HOLD);
      phase = RECOVER;
      scan_en = 1'b1;
    end else begin
      clk_run = 1'b0;
      ls_clk_run = 1'b0;
      #10 test_mode = 1'b0;
      #5 scan_en = 1'b0;
      #5;
      repeat (count + 1) begin
        clk = 1'b1;
        #(CLK_HIGH) clk = 1'b0;
        #(CLK_LOW);
      end
      #5;
      repeat (count + 1) begin
        ls_clk = 1'b1;
        #(LS_HALF) ls_clk = 1'b0;
        #(LS_HALF);
      end
      #5 phase = RECOVER;
      scan_en = 1'b1;
      #5 test_mode = 1'b1;
      #5 clk_run = 1'b1;
      ls_clk_run = 1'b1;
      #(CAPTURE_HOLD);
    end
    check_capture(pattern_number, count);
    #(SCAN_EN_WAIT);
    if (stray_pulses)
      fail($sformatf("capture %0d: %0d flop clock pulses outside the capture window", pattern_number,
                     stray_pulses));
    stray_pulses = 0;
  endtask

  task automatic check_capture(input int pattern_number, input int count);
    int group_flops [8];
    int group_low [8];
    int group_high [8];
    real group_short [8];
    real group_long [8];
    real last_core;
    real first_ls;
    int group;
    int wrong;
    int unknown;
    int changed;
    string clock_name;
    for (group = 0; group < 8; group++) begin
      group_flops[group] = 0;
      group_low[group] = 1 << 30;
      group_high[group] = 0;
      group_short[group] = 1.0e9;
      group_long[group] = 0.0;
    end
    last_core = -1.0;
    first_ls = 1.0e12;
    wrong = 0;
    unknown = 0;
    changed = 0;

    // Group flops by slot and by the clock that gave their pulses (ls_clk pulses are wider)
    for (int flop = 0; flop < FLOPS; flop++) begin
      group = 2 * chain_slot[flop_chain[flop]] + (high_max[flop] > LS_WIDTH_SPLIT);
      group_flops[group]++;
      if (pulses[flop] < group_low[group])
        group_low[group] = pulses[flop];
      if (pulses[flop] > group_high[group])
        group_high[group] = pulses[flop];
      if (high_min[flop] < group_short[group])
        group_short[group] = high_min[flop];
      if (high_max[flop] > group_long[group])
        group_long[group] = high_max[flop];
      if (pulses[flop] != count + 1 || high_min[flop] < SHORT_PULSE) begin
        wrong++;
        if (wrong <= MAX_REPORTS)
          $display("MISS capture %0d: chain %0d position %0d saw %0d pulses, shortest %0.3f ns",
                   pattern_number, flop_chain[flop], flop_position[flop], pulses[flop], high_min[flop]);
      end
      if (group % 2 == 0 && last_rise[flop] > last_core)
        last_core = last_rise[flop];
      if (group % 2 == 1 && first_rise[flop] >= 0.0 && first_rise[flop] < first_ls)
        first_ls = first_rise[flop];
      if (flop_qn[flop] !== 1'b0 && flop_qn[flop] !== 1'b1)
        unknown++;
      if (flop_qn[flop] !== before_capture[flop])
        changed++;
    end
    for (group = 0; group < 8; group++) begin
      clock_name = group % 2 ? "ls_clk" : "clk";
      if (group_flops[group])
        $display("capture %0d: slot %0d %0s: %0d flops, %0d to %0d pulses (expected %0d), high %0.3f to %0.3f ns",
                 pattern_number, group / 2, clock_name, group_flops[group], group_low[group],
                 group_high[group], count + 1, group_short[group], group_long[group]);
    end
    if (wrong)
      fail($sformatf("capture %0d: %0d flops did not see exactly %0d full pulses", pattern_number, wrong,
                     count + 1));
    if (last_core >= first_ls)
      fail($sformatf("capture %0d: ls_clk pulses from %0.3f ns interleave with clk pulses up to %0.3f ns",
                     pattern_number, first_ls, last_core));
    if (unknown)
      fail($sformatf("capture %0d: %0d flops captured an unknown value", pattern_number, unknown));
    $display("capture %0d: %0d of %0d flops changed, %0d unknown", pattern_number, changed, FLOPS, unknown);

    // keep the captured values for the unload and the reference
    $fwrite(capture_handle, "%0d %0d ", pattern_number, count);
    for (int flop = 0; flop < FLOPS; flop++) begin
      content[flop] = flop_qn[flop] ^ flop_parity[flop];
      $fwrite(capture_handle, "%b", flop_qn[flop]);
    end
    $fwrite(capture_handle, "\n");
  endtask

  initial begin
    string run_name;

    // read the run's settings
    if (!$value$plusargs("tables=%s", tables))
      $fatal(1, "FAIL no +tables=DIR given");
    if (!$value$plusargs("captures=%s", capture_file))
      $fatal(1, "FAIL no +captures=FILE given");
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("vcd_start=%d", vcd_start));
    void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
    void'($value$plusargs("share_limit=%f", share_limit));
    reference = $test$plusargs("reference");

    // read the tables
    $readmemh({tables, "/chains.mem"}, chain_table);
    $readmemh({tables, "/flops.mem"}, flop_table);
    for (int slot = 0; slot < 4; slot++)
      slot_flops[slot] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_slot[chain] = chain_table[4 * chain];
      chain_inverts[chain] = chain_table[4 * chain + 1][0];
      chain_length[chain] = chain_table[4 * chain + 2];
      chain_first[chain] = chain_table[4 * chain + 3];
      if (chain_table[4 * chain + 2] === 32'bx)
        $fatal(1, "FAIL chain table ends at chain %0d", chain);
      slot_flops[chain_slot[chain]] += chain_length[chain];
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      flop_chain[flop] = flop_table[3 * flop];
      flop_position[flop] = flop_table[3 * flop + 1];
      flop_parity[flop] = flop_table[3 * flop + 2][0];
      if (flop_table[3 * flop + 2] === 32'bx)
        $fatal(1, "FAIL flop table ends at flop %0d", flop);
    end
    capture_handle = $fopen(capture_file, "w");
    if (!capture_handle)
      $fatal(1, "FAIL cannot write %s", capture_file);
    run_name = reference ? "reference" : "controller";
    $display("scan_shift_tb: %0d chains, %0d scan flops, longest chain %0d, %0d patterns, %0s run",
             CHAINS, FLOPS, MAX_LENGTH, patterns, run_name);
    $fflush;

    // Start the clocks with scan_en high, so that both capture controllers are armed, and set
    // the slot ring. The ring has no reset and stays unknown in simulation until it is forced.
    force_memories();
    clk_run = 1'b1;
    ls_clk_run = 1'b1;
    #100;
    scan_in = 'x;
    force_ring();
    repeat (4) test_clock_cycle();
    release_ring();
    #(SCAN_EN_WAIT);

    // flush every chain and load the first pattern
    shift_phase(FLUSH, 0, MAX_LENGTH + FLUSH_EXTRA);

    // capture, then unload while the next pattern goes in
    for (int number = 0; number < patterns; number++) begin
      capture(number);
      shift_phase(UNLOAD, number + 1, MAX_LENGTH);
    end
    $fclose(capture_handle);

    // report the slot share
    $display("share: %0d shift edges, %0d of them clocked scan flops, worst edge at %0.3f ns clocks %0d of %0d scan flops (%0.2f%%), slots mask %b",
             shift_edges, busy_edges, worst_time, worst_flops, FLOPS, 100.0 * worst_flops / FLOPS,
             worst_slots[3:0]);
    for (int slot = 0; slot < 4; slot++)
      if (slot_flops[slot])
        $display("share: slot %0d holds %0d scan flops (%0.2f%%)", slot, slot_flops[slot],
                 100.0 * slot_flops[slot] / FLOPS);
    if (share_limit > 0.0 && 100.0 * worst_flops / FLOPS > share_limit)
      fail($sformatf("share: an edge clocks %0.2f%% of the scan flops, more than %0.1f%%",
                     100.0 * worst_flops / FLOPS, share_limit));
    if (split_edges)
      fail($sformatf("share: %0d test_clk edges clocked other than exactly one whole slot", split_edges));
    if (unknown_edges)
      fail($sformatf("%0d unknown values on flop clock pins", unknown_edges));
    if (extra_shifts)
      fail($sformatf("%0d shift edges beyond the end of a phase", extra_shifts));

    if (failures)
      $display("FAIL scan_shift_tb: %0d failures", failures);
    else
      $display("PASS scan_shift_tb");
    $finish;
  end

endmodule
