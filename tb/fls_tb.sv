// Quthing-FLS top-level testbench
`timescale 1ns/1ps
module fls_tb;
  import fls_model_pkg::*;

  // clocks, resets and test inputs
  logic clk = 1'b0;
  logic ls_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ls_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [83:0] scan_in = '0;
  logic [83:0] scan_out;

  // functional ports
  logic [63:0]   hdr_valid = '0;
  logic [1535:0] hdr_data = '0;
  logic [63:0]   hdr_ready;
  logic [7:0]    pick_valid;
  logic [7:0]    pick_drop;
  logic [47:0]   pick_src;
  logic [47:0]   pick_link;
  logic [31:0]   pick_type;
  logic [63:0]   pick_tag;
  logic [3:0]    mc_valid;
  logic [23:0]   mc_src;
  logic [31:0]   mc_tag;
  logic [255:0]  mc_bitmap;
  logic [63:0]   deq_strobe = '0;
  logic [63:0]   bp_stop = '0;
  logic          cfg_valid = 1'b0;
  logic [31:0]   cfg_data = '0;
  logic          cfg_ready;
  logic [63:0]   ls_up = '0;

  fls dut (
    .clk        (clk),
    .ls_clk     (ls_clk),
    .test_clk   (test_clk),
    .rst_n      (rst_n),
    .ls_rst_n   (ls_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .pick_valid (pick_valid),
    .pick_drop  (pick_drop),
    .pick_src   (pick_src),
    .pick_link  (pick_link),
    .pick_type  (pick_type),
    .pick_tag   (pick_tag),
    .mc_valid   (mc_valid),
    .mc_src     (mc_src),
    .mc_tag     (mc_tag),
    .mc_bitmap  (mc_bitmap),
    .deq_strobe (deq_strobe),
    .bp_stop    (bp_stop),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .ls_up      (ls_up),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string     test_name = "workload";
  int        seed = 1;
  real       period_ns = 1.111;
  real       clk_high_ns = 0.555;
  real       clk_low_ns = 0.556;
  bit        ls_enable = 1'b1;
  bit        ls_up_apply = 1'b0;
  bit [63:0] ls_up_next = '0;
  int        cycle_limit = 20000;
  real       time_limit_ns = 60000.0;
  bit        clk_run = 1'b1;
  bit        functional = 1'b1;

  fls_model  model;
  int        cycle = -1;
  int        bench_errors = 0;
  int        bench_error_prints = 0;

  // traffic knobs
  bit [63:0] traffic_links = '0;
  bit [63:0] multicast_links = '0;
  bit [63:0] alternate_links = '0;
  int        multicast_permille = 0;
  int        error_permille = 0;
  int        hot_dest = -1;
  int        hot_group = -1;
  int        offer_period = 8;
  int        bp_on_permille = 0;
  int        bp_off_permille = 1000;
  bit [63:0] bp_fixed = '0;
  bit [63:0] bp_random = '0;
  int        deq_permille = 0;
  bit        cfg_on_ready = 1'b0;
  int        fixed_dest [64];
  int        dest_pool [$];
  int        alternate_pool [$];
  int        group_pool [$];

  // link drivers
  bit [15:0] scheduled [64][$];
  bit        offering [64];
  bit [23:0] offer_header [64];
  int        next_offer [64];
  bit [7:0]  tag_next [64];
  int        deq_more [64];
  bit [32:0] cfg_queue [$];

  // measurement
  bit        window_open = 1'b0;
  int        window_cycles = 0;
  int        window_accepted = 0;
  int        window_multicast_out = 0;
  int        window_full_multicast = 0;
  int        accepted_this_cycle = 0;
  int        first_cycle_headers = -1;
  int        held_off_prints = 0;
  int        first_cycle_words = -1;
  int        first_ready_cycle = -1;
  int        handshake_cycle [64];
  int        cfg_taken = 0;
  int        cfg_taken_cycle = -1;

  // core reset window as seen by the bench
  int        reset_from = 0;
  int        reset_to = NEVER;
  bit        checking = 1'b0;
  int        outputs_from = 0;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
    forever begin
      #(clk_low_ns);
      if (clk_run)
        clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Link status clock, stopped low; ls_up changes after a falling edge
  initial begin
    #0.37;
    forever begin
      #2.0;
      if (ls_enable || ls_clk)
        ls_clk = ~ls_clk;
      if (!ls_clk && ls_up_apply) begin
        ls_up = ls_up_next;
        ls_up_apply = 1'b0;
      end
    end
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if (cycle > cycle_limit || $realtime > time_limit_ns) begin
        $display("ERROR watchdog: run %s passed %0d cycles or %0.0f ns", test_name, cycle_limit, time_limit_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_error_prints < 40) begin
      $display("ERROR cycle %0d %s", cycle, text);
      bench_error_prints++;
    end
  endfunction

  function automatic bit chance(int permille);
    return ($urandom % 1000) < permille;
  endfunction

  // Header making
  function automatic bit [15:0] make_header(int link);
    int kind;
    int dest;
    if (multicast_links[link] || (multicast_permille > 0 && chance(multicast_permille))) begin
      dest = (hot_group >= 0) ? hot_group : group_pool[$urandom % group_pool.size()];
      return {dest[11:0], 4'd1};
    end
    if (error_permille > 0 && chance(error_permille)) begin
      if (chance(500))
        return {1'b1, 11'($urandom), 4'd0};
      kind = 2 + ($urandom % 14);
      return {12'($urandom), kind[3:0]};
    end
    if (fixed_dest[link] >= 0)
      dest = fixed_dest[link];
    else if (hot_dest >= 0)
      dest = hot_dest;
    else if (alternate_links[link])
      dest = alternate_pool[$urandom % alternate_pool.size()];
    else
      dest = dest_pool[$urandom % dest_pool.size()];
    return {1'b0, dest[10:0], 4'd0};
  endfunction

  // Observe one cycle's outputs
  task automatic observe();
    if (!checking)
      return;
    for (int lane = 0; lane < 8; lane++)
      if (pick_valid[lane] && cycle >= outputs_from)
        model.observe_pick(cycle, lane, pick_drop[lane], int'(pick_src[6 * lane +: 6]), int'(pick_link[6 * lane +: 6]),
                           int'(pick_type[4 * lane +: 4]), int'(pick_tag[8 * lane +: 8]));
    for (int port = 0; port < 4; port++)
      if (mc_valid[port] && cycle >= outputs_from)
        model.observe_multicast(cycle, port, int'(mc_src[6 * port +: 6]), int'(mc_tag[8 * port +: 8]),
                                mc_bitmap[64 * port +: 64]);
    if (window_open) begin
      window_multicast_out += $countones(mc_valid);
      if (mc_valid == 4'hf)
        window_full_multicast++;
    end

    // readies while the core logic is in reset
    if (cycle >= reset_from + 3 && (reset_to == NEVER || cycle <= reset_to + 2)) begin
      if (hdr_ready != 0)
        bench_error($sformatf("hdr_ready %h while the core is in reset", hdr_ready));
      if (cfg_ready)
        bench_error("cfg_ready high while the core is in reset");
    end
    if (reset_to != NEVER && cycle > reset_to + 3 && !cfg_ready)
      bench_error("cfg_ready low outside reset");
    if (reset_to != NEVER && cycle == reset_to + 4 && hdr_ready != '1)
      bench_error($sformatf("hdr_ready %h four cycles after reset", hdr_ready));
  endtask

  // Ready falls three cycles after rst_n, so a reset of one or two cycles
  // ends while ready still shows its value from before the reset.
  function automatic bit after_reset();
    return reset_to != NEVER && cycle > reset_to && cycle > reset_from + 3;
  endfunction

  // Drive one cycle's inputs and record its handshakes
  task automatic drive();
    bit [63:0] deq;
    bit [63:0] bp;

    // dequeue strobes
    deq = '0;
    for (int link = 0; link < 64; link++) begin
      if (deq_more[link] > 0) begin
        deq[link] = 1'b1;
        deq_more[link]--;
      end else if (deq_permille > 0 && chance(deq_permille))
        deq[link] = 1'b1;
    end
    deq_strobe = deq;

    // backpressure
    for (int link = 0; link < 64; link++)
      if (bp_random[link])
        bp_random[link] = !chance(bp_off_permille);
      else if (bp_on_permille > 0)
        bp_random[link] = chance(bp_on_permille);
    bp = bp_random | bp_fixed;
    bp_stop = bp;

    // headers
    if (first_ready_cycle < 0 && after_reset() && cfg_ready)
      first_ready_cycle = cycle;
    accepted_this_cycle = 0;
    for (int link = 0; link < 64; link++) begin
      if (!offering[link]) begin
        if (scheduled[link].size() > 0) begin
          offering[link] = 1'b1;
          offer_header[link] = {scheduled[link].pop_front(), tag_next[link]};
          tag_next[link]++;
        end else if (traffic_links[link] && cycle >= next_offer[link]) begin
          offering[link] = 1'b1;
          offer_header[link] = {make_header(link), tag_next[link]};
          tag_next[link]++;
        end
      end
      if (window_open && offering[link] && !hdr_ready[link] && held_off_prints < 8) begin
        $display("held off: link %0d in cycle %0d", link, cycle);
        held_off_prints++;
      end
      hdr_valid[link] = offering[link];
      hdr_data[24 * link +: 24] = offer_header[link];
      if (offering[link] && hdr_ready[link] && checking) begin
        model.accept_header(link, offer_header[link], cycle);
        offering[link] = 1'b0;
        next_offer[link] = cycle + offer_period;
        handshake_cycle[link] = cycle;
        accepted_this_cycle++;
      end
    end
    if (first_cycle_headers < 0 && after_reset() && hdr_ready != 0)
      first_cycle_headers = accepted_this_cycle;
    if (window_open) begin
      window_accepted += accepted_this_cycle;
      window_cycles++;
    end

    // Configuration words, or one idle cycle with noise on cfg_data. With
    // cfg_on_ready set, a word is offered only in cycles with cfg_ready high.
    if (cfg_queue.size() > 0 && cfg_queue[0][32]) begin
      cfg_valid = 1'b0;
      cfg_data = cfg_queue[0][31:0];
      void'(cfg_queue.pop_front());
    end else if (cfg_queue.size() > 0 && cfg_on_ready && !cfg_ready)
      cfg_valid = 1'b0;
    else if (cfg_queue.size() > 0) begin
      cfg_valid = 1'b1;
      cfg_data = cfg_queue[0][31:0];
      if (cfg_ready && checking) begin
        if (first_cycle_words < 0 && after_reset())
          first_cycle_words = (cycle == first_ready_cycle) ? 1 : 0;
        model.cfg_word(cfg_queue[0][31:0], cycle);
        void'(cfg_queue.pop_front());
        cfg_taken++;
        cfg_taken_cycle = cycle;
      end
    end else
      cfg_valid = 1'b0;

    model.end_cycle(cycle, deq, bp);
  endtask

  // Check and drive every cycle at the falling edge
  event cycle_done;

  always @(negedge clk) begin
    if (model != null && functional) begin
      cycle++;
      model.begin_cycle(cycle);
      if (cycle == 4)
        checking = 1'b1;
      observe();
      drive();
      if (cycle % 1000 == 0)
        $display("progress: cycle %0d accepted %0d picks %0d (%0d dropped) multicast %0d pending %0d",
                 cycle, model.accepted_total, model.picks_total, model.picks_dropped, model.multicast_total,
                 model.pending_count());
      -> cycle_done;
    end
  end

  // Advance whole clock cycles; test code then runs at the falling edge
  task automatic tick(int count = 1);
    repeat (count)
      @(cycle_done);
  endtask

  // Configuration packets, with noise in the bits that the decoder ignores
  function automatic void write_reach(int dest, bit [63:0] bitmap);
    cfg_queue.push_back({1'b1, 4'd1, 16'd0, dest[10:0]});
    cfg_queue.push_back({1'b0, bitmap[30:0]});
    cfg_queue.push_back({1'b0, bitmap[61:31]});
    cfg_queue.push_back({1'b0, 29'($urandom), bitmap[63:62]});
  endfunction

  function automatic void write_row(int macro, int row, bit [255:0] data);
    cfg_queue.push_back({1'b1, 4'd2, 15'd0, row[7:0], 2'($urandom), macro[1:0]});
    for (int word = 0; word < 8; word++)
      cfg_queue.push_back({1'b0, data[31 * word +: 31]});
    cfg_queue.push_back({1'b0, 23'($urandom), data[255:248]});
  endfunction

  function automatic void write_shift(int amount);
    cfg_queue.push_back({1'b1, 4'd3, 23'd0, amount[3:0]});
  endfunction

  function automatic void cfg_idle(bit [31:0] noise);
    cfg_queue.push_back({1'b1, noise});
  endfunction

  task automatic cfg_wait();
    while (cfg_queue.size() > 0)
      tick();
    tick();
  endtask

  function automatic bit [63:0] random_bitmap();
    bit [63:0] bitmap;
    int density;
    density = $urandom % 5;
    bitmap = {$urandom, $urandom};
    case (density)
      0: bitmap = 64'd1 << ($urandom % 64);
      1: bitmap &= {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
      2: bitmap &= {$urandom, $urandom} & {$urandom, $urandom};
      3: bitmap &= {$urandom, $urandom};
      default: ;
    endcase
    return bitmap;
  endfunction

  function automatic bit [63:0] sparse_bitmap();
    return {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
  endfunction

  // Write random destinations and multicast rows for the random runs
  task automatic setup_tables(int destinations, int rows);
    bit used [2048];
    bit used_row [1024];
    int dest;
    int row;
    bit [255:0] data;
    foreach (used[entry])
      used[entry] = 1'b0;
    foreach (used_row[entry])
      used_row[entry] = 1'b0;
    dest_pool.delete();
    group_pool.delete();
    for (int count = 0; count < destinations; count++) begin
      do
        dest = $urandom % 2048;
      while (used[dest]);
      used[dest] = 1'b1;
      dest_pool.push_back(dest);
      write_reach(dest, random_bitmap());
    end
    for (int count = 0; count < rows; count++) begin
      do
        row = $urandom % 1024;
      while (used_row[row]);
      used_row[row] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        data[64 * lane +: 64] = sparse_bitmap();
        group_pool.push_back({row[9:2], lane[1:0], row[1:0]});
      end
      write_row(row % 4, row / 4, data);
    end
    $display("setup: writing %0d destinations and %0d multicast rows", destinations, rows);
    cfg_wait();
  endtask

  // Reset both domains and wait for the links to come up
  task automatic bring_up(bit [63:0] links_up);
    ls_up = links_up;
    model.ls_change(links_up, 0);
    rst_n = 1'b0;
    ls_rst_n = 1'b0;
    reset_from = 0;
    reset_to = NEVER;

    // reset a block that an earlier test of the run left running
    if (cycle >= 0) begin
      reset_from = cycle;
      model.core_reset_assert(cycle);
      model.ls_reset_assert(cycle);
    end
    tick(10);
    rst_n = 1'b1;
    ls_rst_n = 1'b1;
    reset_to = cycle;
    model.core_reset_release(cycle);
    model.ls_reset_release(cycle);
    tick(5);
  endtask

  task automatic wait_links();
    int waited;
    waited = 0;
    while (!model.links_settled() && waited < 200) begin
      tick();
      waited++;
    end
  endtask

  function automatic void traffic_off();
    traffic_links = '0;
    multicast_links = '0;
    alternate_links = '0;
    multicast_permille = 0;
    error_permille = 0;
    hot_dest = -1;
    hot_group = -1;
    offer_period = 8;
    foreach (fixed_dest[link])
      fixed_dest[link] = -1;
    bp_on_permille = 0;
    deq_permille = 0;
  endfunction

  function automatic void traffic_on(bit [63:0] links);
    traffic_links = links;
    for (int link = 0; link < 64; link++)
      next_offer[link] = cycle + 1 + (link % 8);
  endfunction

  // Offer one header on a link once the link is free
  function automatic void send(int link, int dest, int kind);
    scheduled[link].push_back({dest[11:0], kind[3:0]});
  endfunction

  // Wait until every accepted header is accounted for
  task automatic drain(int limit = 3000);
    int waited;
    traffic_off();
    waited = 0;
    while ((model.pending_count() > 0 || cfg_queue.size() > 0 || any_offer()) && waited < limit) begin
      tick();
      waited++;
    end
    tick(12);
    if (model.pending_count() > 0)
      model.report_pending();
  endtask

  function automatic bit any_offer();
    for (int link = 0; link < 64; link++)
      if (offering[link] || scheduled[link].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain_depths();
    int waited;
    for (int link = 0; link < 64; link++)
      deq_more[link] = model.depth_of(link) + 2;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (waited < 1100 && depths_busy());
    tick(3);
  endtask

  function automatic bit depths_busy();
    for (int link = 0; link < 64; link++)
      if (deq_more[link] > 0 || model.depth_of(link) > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Measure accepted headers per cycle over a window
  task automatic measure(int cycles, output real rate);
    window_accepted = 0;
    window_cycles = 0;
    window_multicast_out = 0;
    window_full_multicast = 0;
    window_open = 1'b1;
    tick(cycles);
    window_open = 1'b0;
    rate = real'(window_accepted) / real'(window_cycles);
  endtask

  // Two links preferred in that order by both selectors of a partition on a tie
  function automatic int tie_distance(int link, int start);
    return (link - start + 64) % 64;
  endfunction

  function automatic void choose_pair(int partition, bit [63:0] avoid, output int first, output int second);
    int start0;
    int start1;
    start0 = model.start[2 * partition];
    start1 = model.start[2 * partition + 1];
    first = -1;
    second = -1;
    for (int a = 0; a < 64 && first < 0; a++)
      for (int b = 0; b < 64 && first < 0; b++)
        if (a != b && !avoid[a] && !avoid[b] &&
            tie_distance(a, start0) < tie_distance(b, start0) && tie_distance(a, start1) < tie_distance(b, start1)) begin
          first = a;
          second = b;
        end
  endfunction

  // Runs
  task automatic run_workload();
    real rate;
    bit [63:0] up;
    up = '1;
    up[13] = 1'b0;
    up[50] = 1'b0;
    bring_up(up);
    setup_tables(256, 64);
    wait_links();
    $display("workload: all 64 links every 8 cycles, one in eight multicast");
    multicast_permille = 125;
    bp_on_permille = 15;
    bp_off_permille = 120;
    deq_permille = 240;
    traffic_on('1);
    tick(200);
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    measure(2400, rate);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    $display("workload: %0d headers in %0d cycles, multicast outputs %0d", window_accepted, window_cycles, window_multicast_out);
    $display("FIGURE headers_per_cycle %0.3f", rate);
    if (rate < 8.0)
      bench_error($sformatf("workload accepted %0.3f headers a cycle, below 8", rate));
    drain();
  endtask

  task automatic run_latency();
    bring_up('1);
    for (int dest = 0; dest < 16; dest++)
      write_reach(dest, random_bitmap() | (64'd1 << dest));
    setup_groups(8);
    cfg_wait();
    wait_links();
    deq_permille = 100;
    $display("latency: single headers from every link");
    for (int member = 0; member < 16; member++) begin
      for (int partition = 0; partition < 4; partition++)
        send(16 * partition + member, (member + partition) % 16, 0);
      tick(14);
    end
    $display("latency: pairs on both lanes of every partition");
    for (int pair = 0; pair < 8; pair++) begin
      for (int partition = 0; partition < 4; partition++) begin
        send(16 * partition + 2 * pair, pair, 0);
        send(16 * partition + 2 * pair + 1, 8 + ((pair + 1 + partition) % 8), 0);
      end
      tick(14);
    end
    $display("latency: single multicast headers");
    for (int partition = 0; partition < 4; partition++)
      send(16 * partition + 5, group_pool[partition], 1);
    tick(30);
    drain();
    if (model.lanes_seen != 8'hff)
      bench_error($sformatf("lanes exercised %b, not all eight", model.lanes_seen));
    $display("latency: handshake to pick from %0d to %0d cycles", model.latency_min, model.latency_max);
    $display("FIGURE uncontended_latency_cycles %0d", model.latency_max);
  endtask

  task automatic setup_groups(int rows);
    bit [255:0] data;
    group_pool.delete();
    for (int row = 0; row < rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[64 * lane +: 64] = sparse_bitmap();
        group_pool.push_back({row[7:0] + 8'd3, lane[1:0], row[1:0]});
      end
      write_row(row % 4, row + 3, data);
    end
  endtask

  task automatic run_loop();
    int figure [8];
    int last_miss [8];
    int partner;
    int first;
    int second;
    int head_one;
    int selector;
    int gap;
    int figure_max;
    bring_up('1);
    wait_links();
    for (int index = 0; index < 8; index++) begin
      figure[index] = 99;
      last_miss[index] = -1;
    end
    for (int partition = 0; partition < 4; partition++) begin
      partner = (partition + 1) % 4;
      head_one = 16 * partner + 3;
      $display("loop: selectors %0d and %0d, first pick from link %0d", 2 * partition, 2 * partition + 1, head_one);
      for (int offset = 1; offset <= 9; offset++) begin
        drain_depths();
        choose_pair(partition, '0, first, second);
        write_reach(9, 64'd1 << first);
        write_reach(18, (64'd1 << first) | (64'd1 << second));
        cfg_wait();
        send(head_one, 9, 0);
        tick(offset);
        send(16 * partition, 18, 0);
        send(16 * partition + 1, 18, 0);
        tick(16);
        for (int member = 0; member < 2; member++) begin
          selector = model.last_pick_lane[16 * partition + member];
          gap = model.last_pick_cycle[16 * partition + member] - model.last_pick_cycle[head_one] - 1;
          if (selector < 0 || model.last_pick_cycle[head_one] < 0)
            continue;
          if (model.last_pick_link[16 * partition + member] != first) begin
            if (gap < figure[selector])
              figure[selector] = gap;
          end else if (gap > last_miss[selector])
            last_miss[selector] = gap;
        end
      end
    end
    figure_max = 0;
    for (int index = 0; index < 8; index++) begin
      $display("loop: selector %0d avoids the counted link from a gap of %0d cycles, misses it at %0d", index, figure[index], last_miss[index]);
      if (figure[index] > figure_max)
        figure_max = figure[index];
      if (figure[index] == 99)
        bench_error($sformatf("selector %0d never avoided a counted link", index));
      if (last_miss[index] > figure[index])
        bench_error($sformatf("selector %0d missed a pick counted %0d cycles earlier", index, last_miss[index]));
    end
    drain();
    $display("FIGURE level_loop_cycles %0d", figure_max);
  endtask

  // Allow one late header in a thousand, because a partition grants exactly its offered load
  task automatic full_rate_check(string name, real rate);
    $display("%s: %0d headers in %0d cycles, %0.3f a cycle, multicast outputs %0d (%0d cycles with four)",
             name, window_accepted, window_cycles, rate, window_multicast_out, window_full_multicast);
    if (rate < 7.99)
      bench_error($sformatf("%s accepted %0.3f headers a cycle, below 8", name, rate));
  endtask

  task automatic run_d1();
    real rate;
    bring_up('1);
    setup_tables(128, 32);
    wait_links();
    write_shift(2);
    cfg_wait();
    hot_dest = dest_pool[0];
    $display("d1: level shift 2, links 0 to 15 all multicast, the others unicast to destination %0d, all at full rate", hot_dest);
    multicast_links = 64'h0000_0000_0000_ffff;
    bp_on_permille = 10;
    bp_off_permille = 150;
    deq_permille = 250;
    traffic_on('1);
    tick(150);
    measure(1200, rate);
    full_rate_check("d1", rate);
    drain();
    open_row_mix();
    open_row_halves();
  endtask

  // Half the requests name the four groups of one row and half name other
  // rows, so a lane's two oldest entries go together or apart.
  function automatic void hot_row_pool(int groups [$]);
    int hot_row;
    hot_row = groups[0] >> 4;
    group_pool.delete();
    foreach (groups[index]) begin
      if ((groups[index] >> 4) == hot_row && (groups[index] & 3) == (groups[0] & 3))
        continue;
      group_pool.push_back(groups[index]);
      group_pool.push_back({hot_row[7:0], 2'(index), 2'(groups[0])});
    end
  endfunction

  task automatic open_row_mix();
    int groups [$];
    int outputs;
    $display("d1: every link multicast in every cycle, one open row mixed with other rows");
    groups = group_pool;
    hot_row_pool(groups);
    outputs = model.multicast_total;
    multicast_links = '1;
    offer_period = 1;
    deq_permille = 500;
    traffic_on('1);
    tick(400);
    drain();
    $display("d1: %0d multicast outputs from %0d groups, every header accounted for", model.multicast_total - outputs,
             group_pool.size());
    group_pool = groups;
  endtask

  // Run the mixed traffic from partitions 0 and 1 alone, then from partitions
  // 2 and 3 alone, each after a core reset and with the same random draws.
  // With hits in one half only, the halves do not take turns, and both must
  // be served alike.
  task automatic open_row_halves();
    int groups [$];
    int outputs [2];
    groups = group_pool;
    hot_row_pool(groups);
    for (int half = 0; half < 2; half++) begin
      $display("d1: links %0d to %0d multicast in every cycle, one open row mixed with other rows", 32 * half,
               32 * half + 31);
      core_reset(4);
      while (!cfg_ready)
        tick();
      wait_links();
      void'($urandom(seed + 101));
      multicast_links = half ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff;
      offer_period = 1;
      deq_permille = 500;
      traffic_on(multicast_links);
      tick(40);
      outputs[half] = model.multicast_total;
      tick(300);
      outputs[half] = model.multicast_total - outputs[half];
      drain();
    end
    $display("d1: %0d multicast outputs for partitions 0 and 1, %0d for partitions 2 and 3, in 300 cycles",
             outputs[0], outputs[1]);
    if (50 * outputs[0] > 51 * outputs[1] || 50 * outputs[1] > 51 * outputs[0])
      bench_error("the two halves of the request lanes were served differently");
    group_pool = groups;
  endtask

  task automatic run_d3();
    real rate;
    bring_up('1);
    setup_tables(128, 16);
    wait_links();
    hot_group = group_pool[5];
    hot_dest = dest_pool[0];
    $display("d3: links 0 to 31 all multicast to group %0d, the others unicast to destination %0d", hot_group, hot_dest);
    multicast_links = 64'h0000_0000_ffff_ffff;
    deq_permille = 500;
    traffic_on('1);
    tick(150);
    measure(800, rate);
    full_rate_check("d3", rate);
    if (window_multicast_out < 4 * window_cycles - 16)
      bench_error($sformatf("d3 gave %0d multicast outputs in %0d cycles, not four a cycle", window_multicast_out, window_cycles));
    drain();
    all_lanes_burst();
    burst_levels();
  endtask

  task automatic all_lanes_burst();
    bit [255:0] row_data;
    real rate;
    $display("d3: every link multicast to the four groups of one row, all eight request lanes busy");
    for (int lane = 0; lane < 4; lane++)
      row_data[64 * lane +: 64] = sparse_bitmap();
    write_row(3, 201, row_data);
    cfg_wait();
    group_pool.delete();
    for (int lane = 0; lane < 4; lane++)
      group_pool.push_back({8'd201, lane[1:0], 2'd3});
    multicast_permille = 1000;
    deq_permille = 500;
    traffic_on('1);
    tick(40);
    measure(200, rate);
    $display("d3: %0d multicast outputs in %0d cycles", window_multicast_out, window_cycles);
    if (window_multicast_out < 4 * window_cycles - 16)
      bench_error($sformatf("one row gave %0d multicast outputs in %0d cycles, not four a cycle", window_multicast_out, window_cycles));
    drain();
  endtask

  // Four outputs of one row in one cycle count four for every link of the
  // group, and tied picks over all links then expose any counter that lost them.
  task automatic burst_levels();
    bit [255:0] row_data;
    int outputs;
    $display("d3: four outputs of an all-link group in one cycle, then tied picks on every selector");
    drain_depths();
    row_data = '0;
    row_data[127:64] = '1;
    write_row(2, 200, row_data);
    write_reach(1999, '1);
    cfg_wait();
    for (int round = 0; round < 3; round++) begin
      outputs = model.multicast_total;
      for (int partition = 0; partition < 4; partition++) begin
        send(16 * partition + 9, {8'd200, 2'd1, 2'd2}, 1);
        if (round > 0)
          send(16 * partition + 10, {8'd200, 2'd1, 2'd2}, 1);
      end
      tick(30);
      if (model.multicast_total - outputs != ((round > 0) ? 8 : 4))
        bench_error($sformatf("burst round %0d gave %0d multicast outputs", round, model.multicast_total - outputs));
      for (int probe = 0; probe < 16; probe++) begin
        for (int partition = 0; partition < 4; partition++) begin
          send(16 * partition + (probe % 8), 1999, 0);
          send(16 * partition + 8 + (probe % 8), 1999, 0);
        end
        tick(7);
      end
      tick(10);
    end
    $display("d3: link 0 at depth %0d, link 63 at depth %0d", model.depth_of(0), model.depth_of(63));
  endtask

  // One link of partition 0 and one of partition 3 each feed their lane one
  // header a cycle for a row that is open on all four macros, so every request
  // rides as a hit. Two macros take the stream and the other two a lone
  // request now and then. With no new request holding a port, both lanes' hits
  // fit, and each lane sends one hit a cycle, its macros taking turns.
  task automatic run_mc_hit_turns();
    int streams [2][2] = '{'{0, 1}, '{2, 3}};
    bit [255:0] row_data;
    bring_up('1);
    wait_links();

    // write the streamed row on every macro
    for (int macro = 0; macro < 4; macro++) begin
      for (int column = 0; column < 4; column++)
        row_data[64 * column +: 64] = sparse_bitmap();
      write_row(macro, 210, row_data);
    end
    cfg_wait();

    // open the row on every macro
    for (int macro = 0; macro < 4; macro++) begin
      send(0, {8'd210, 2'd0, macro[1:0]}, 1);
      send(53, {8'd210, 2'd1, macro[1:0]}, 1);
    end
    tick(40);

    foreach (streams[phase])
      hit_turn_phase(streams[phase][0], streams[phase][1]);
    drain();
  endtask

  // Stream two macros in alternation, give each other macro one request in
  // twelve, and follow every request from its handshake to its output.
  // A lone request is its macro's head as soon as it reaches the lane, and
  // that macro's turn comes within four cycles, so at most three later
  // requests of its lane may leave before it.
  task automatic hit_turn_phase(int first, int second);
    int links [2] = '{0, 53};
    int length = 240;
    int bound = 3;
    int macro;
    int sequence_of [2][256];
    int macro_of [2][256];
    bit lone [2][256];
    bit left [2][256];
    int waiting [2][4];
    int arrived [2];
    int outputs [2];
    int per_macro [4];
    int worst [4];
    int lone_count;
    int passed_by;
    int source;
    int tag;
    int index;
    int waited;
    bit [23:0] header;
    bit [255:0] row_data;
    $display("mc_hit_turns: links 0 and 53 stream macros %0d and %0d on row 210, lone requests for the other two",
             first, second);

    // Hold back a stream hit now and then with row writes on the stream's
    // macros. The stream arrives as fast as a lane serves it, so each lost
    // cycle leaves one more request waiting, and the lone requests then meet
    // waiting heads on both stream macros.
    for (int write = 0; write < 8; write++) begin
      for (int column = 0; column < 4; column++)
        row_data[64 * column +: 64] = sparse_bitmap();
      write_row((write % 2) ? second : first, 211, row_data);
    end

    // queue the headers of both links
    for (int position = 0; position < length; position++) begin
      if (position % 12 == 5)
        macro = (first + 2) % 4;
      else if (position % 12 == 11)
        macro = (first + 3) % 4;
      else
        macro = (position % 2) ? second : first;
      foreach (links[side])
        send(links[side], {8'd210, 2'(position), macro[1:0]}, 1);
    end
    foreach (links[side]) begin
      arrived[side] = 0;
      outputs[side] = 0;
      for (int m = 0; m < 4; m++)
        waiting[side][m] = 0;
    end
    foreach (per_macro[m]) begin
      per_macro[m] = 0;
      worst[m] = 0;
    end
    lone_count = 0;

    // follow every request to its output
    waited = 0;
    while ((outputs[0] < length || outputs[1] < length) && waited < 1500) begin
      tick();
      waited++;
      if (waited == 100)
        $display("mc_hit_turns: after 100 cycles %0d and %0d requests wait", arrived[0] - outputs[0],
                 arrived[1] - outputs[1]);
      foreach (links[side])
        if (handshake_cycle[links[side]] == cycle) begin
          header = offer_header[links[side]];
          index = arrived[side];
          macro = header[13:12];
          sequence_of[side][header[7:0]] = index;
          macro_of[side][header[7:0]] = macro;
          lone[side][index] = macro != first && macro != second && waiting[side][macro] == 0;
          left[side][index] = 1'b0;
          waiting[side][macro]++;
          arrived[side]++;
        end
      for (int port = 0; port < 4; port++) begin
        if (!mc_valid[port])
          continue;
        source = mc_src[6 * port +: 6];
        tag = mc_tag[8 * port +: 8];
        for (int side = 0; side < 2; side++) begin
          if (source != links[side])
            continue;
          index = sequence_of[side][tag];
          macro = macro_of[side][tag];
          passed_by = 0;
          for (int later = index + 1; later < arrived[side]; later++)
            passed_by += left[side][later];
          left[side][index] = 1'b1;
          waiting[side][macro]--;
          outputs[side]++;
          per_macro[macro]++;
          if (!lone[side][index])
            continue;
          lone_count++;
          if (passed_by > worst[macro])
            worst[macro] = passed_by;
          if (passed_by > bound)
            bench_error($sformatf("mc_hit_turns: lone request %0d of link %0d for macro %0d left after %0d later ones",
                                  index, links[side], macro, passed_by));
        end
      end
    end
    $display("mc_hit_turns: %0d and %0d outputs in %0d cycles, by macro %0d %0d %0d %0d", outputs[0], outputs[1], waited,
             per_macro[0], per_macro[1], per_macro[2], per_macro[3]);
    $display("mc_hit_turns: %0d lone requests, most later ones before one, by macro %0d %0d %0d %0d (bound %0d)",
             lone_count, worst[0], worst[1], worst[2], worst[3], bound);
    if (outputs[0] < length || outputs[1] < length)
      bench_error($sformatf("mc_hit_turns: %0d and %0d of %0d headers left", outputs[0], outputs[1], length));
    cfg_wait();
  endtask

  task automatic run_d5();
    real rate;
    int busy_banks [8] = '{1, 1, 3, 3, 2, 2, 1, 3};
    bring_up('1);
    setup_tables(256, 2);
    wait_links();
    hot_dest = dest_pool[3];
    $display("d5: every link sends unicast to destination %0d", hot_dest);
    bp_on_permille = 10;
    bp_off_permille = 150;
    deq_permille = 150;
    traffic_on('1);
    tick(150);
    measure(800, rate);
    full_rate_check("d5", rate);
    $display("d5: second phase, links 0 to 31 on one destination, the others random");
    hot_dest = -1;
    alternate_links = 64'h0000_0000_ffff_ffff;
    alternate_pool.delete();
    alternate_pool.push_back(dest_pool[7]);
    tick(100);
    measure(400, rate);
    full_rate_check("d5", rate);
    drain();

    $display("d5: every link offers in every cycle, neighbours on different banks");
    for (int link = 0; link < 64; link++) begin
      fixed_dest[link] = 8 * (64 + link) + link % 8;
      write_reach(fixed_dest[link], 64'd1 << ((7 * link + 3) % 64));
    end
    cfg_wait();
    offer_period = 1;
    traffic_on('1);
    tick(40);
    pick_gaps("d5 round robin", 200, 16);
    drain();

    $display("d5: every link offers in every cycle, each partition on three busy banks");
    for (int link = 0; link < 64; link++) begin
      fixed_dest[link] = 8 * (16 + link) + busy_banks[link % 8];
      write_reach(fixed_dest[link], 64'd1 << ((5 * link + 1) % 64));
    end
    cfg_wait();
    offer_period = 1;
    traffic_on('1);
    tick(40);
    pick_gaps("d5 bank rotation", 300, 64);
    drain();
    same_row_pairs();
    rotation_share();
  endtask

  // Only one bank of each partition has requests, and all sixteen links keep
  // it fed, so at least two requests wait at every read. Picks of one
  // partition then leave in queue order, and a read that serves one request
  // alone must be followed by a request for the other row.
  task automatic same_row_pairs();
    int row_link [2];
    bit single [4];
    int last_row [4];
    int singles;
    int rows [2];
    int count;
    $display("d5: every link offers in every cycle to two rows of one bank, each bank in turn");
    for (int bank = 0; bank < 8; bank++) begin
      write_reach(8 * (130 + 2 * bank) + bank, 64'd1 << (8 * bank + 1));
      write_reach(8 * (131 + 2 * bank) + bank, 64'd1 << (8 * bank + 6));
    end
    cfg_wait();
    for (int bank = 0; bank < 8; bank++) begin
      row_link[0] = 8 * bank + 1;
      row_link[1] = 8 * bank + 6;
      alternate_pool.delete();
      alternate_pool.push_back(8 * (130 + 2 * bank) + bank);
      alternate_pool.push_back(8 * (131 + 2 * bank) + bank);
      alternate_links = '1;
      offer_period = 1;
      traffic_on('1);
      tick(12);

      // follow the reads of every partition
      foreach (single[partition])
        single[partition] = 1'b0;
      singles = 0;
      repeat (80) begin
        tick();
        for (int partition = 0; partition < 4; partition++) begin
          count = 0;
          for (int lane = 2 * partition; lane < 2 * partition + 2; lane++)
            if (pick_valid[lane]) begin
              rows[count] = (pick_link[6 * lane +: 6] == row_link[0]) ? 0 : 1;
              count++;
            end
          if (count == 0)
            continue;
          if (count == 2 && rows[0] != rows[1])
            bench_error($sformatf("d5 bank %0d: partition %0d read two rows in one cycle", bank, partition));
          if (single[partition] && last_row[partition] == rows[0])
            bench_error($sformatf("d5 bank %0d: partition %0d served two requests for one row in two reads", bank,
                                  partition));
          single[partition] = count == 1;
          last_row[partition] = rows[count - 1];
          singles += count == 1;
        end
      end
      $display("d5 bank %0d: %0d reads served one request", bank, singles);
      drain();
    end
  endtask

  // Fourteen links of each partition send to one row, which pairs on every
  // read, and two links send to other rows of the next bank. The hot bank
  // takes both lanes whenever it goes first, so only the rotation of the bank
  // choice reads the other bank. Rotation reads it at least every other
  // cycle, and the bound allows half of that.
  task automatic rotation_share();
    int other_bank;
    int share [4];
    int source;
    $display("d5: fourteen links of each partition on one destination, two on other rows of the next bank");
    for (int bank = 0; bank < 8; bank++) begin
      other_bank = (bank + 1) % 8;
      for (int link = 0; link < 64; link++) begin
        if (link % 16 < 14)
          fixed_dest[link] = 8 * (150 + bank) + bank;
        else
          fixed_dest[link] = 8 * (160 + 2 * (link / 16) + link % 2) + other_bank;
        write_reach(fixed_dest[link], 64'd1 << ((5 * link + 2) % 64));
      end
      cfg_wait();
      offer_period = 1;
      traffic_on('1);
      tick(30);
      foreach (share[partition])
        share[partition] = 0;
      repeat (200) begin
        tick();
        for (int lane = 0; lane < 8; lane++) begin
          source = pick_src[6 * lane +: 6];
          if (pick_valid[lane] && source % 16 >= 14)
            share[source / 16]++;
        end
      end
      $display("d5 hot bank %0d: picks of the two other links by partition %0d %0d %0d %0d in 200 cycles", bank,
               share[0], share[1], share[2], share[3]);
      foreach (share[partition])
        if (share[partition] < 50)
          bench_error($sformatf("d5 hot bank %0d: bank %0d of partition %0d gave %0d picks in 200 cycles", bank,
                                other_bank, partition, share[partition]));
      drain();
    end
  endtask

  // Every link keeps a header offered, so the round robin over each
  // partition's links and the rotating bank choice must serve every link.
  task automatic pick_gaps(string name, int cycles, int bound);
    int last_seen [64];
    int worst [64];
    int worst_all;
    int source;
    foreach (last_seen[link]) begin
      last_seen[link] = cycle;
      worst[link] = 0;
    end
    repeat (cycles) begin
      tick();
      for (int lane = 0; lane < 8; lane++)
        if (pick_valid[lane]) begin
          source = pick_src[6 * lane +: 6];
          if (cycle - last_seen[source] > worst[source])
            worst[source] = cycle - last_seen[source];
          last_seen[source] = cycle;
        end
    end
    worst_all = 0;
    foreach (worst[link]) begin
      if (cycle - last_seen[link] > worst[link])
        worst[link] = cycle - last_seen[link];
      if (worst[link] > worst_all)
        worst_all = worst[link];
      if (worst[link] > bound)
        bench_error($sformatf("%s: link %0d waited %0d cycles between picks, more than %0d", name, link, worst[link], bound));
    end
    $display("%s: longest wait between two picks of one link %0d cycles (bound %0d)", name, worst_all, bound);
  endtask

  task automatic run_d6();
    real rate;
    int conflict_dest;
    bring_up('1);
    setup_tables(64, 8);
    alternate_pool.delete();
    for (int row = 0; row < 8; row++) begin
      conflict_dest = 8 * (17 * row + 5) + 3;
      alternate_pool.push_back(conflict_dest);
      write_reach(conflict_dest, random_bitmap());
    end
    cfg_wait();
    wait_links();
    $display("d6: links 0 to 31 send to eight rows of bank 3 while bank 3 entries and multicast rows are rewritten");
    alternate_links = 64'h0000_0000_ffff_ffff;
    multicast_permille = 100;
    deq_permille = 250;
    bp_on_permille = 10;
    bp_off_permille = 150;
    traffic_on('1);
    window_accepted = 0;
    window_cycles = 0;
    window_open = 1'b1;
    for (int round = 0; round < 100; round++) begin
      write_reach(alternate_pool[$urandom % 8], random_bitmap());
      if (round % 4 == 0)
        write_reach(8 * ($urandom % 256) + 3, random_bitmap());
      if (round % 3 == 0)
        rewrite_row(group_pool[$urandom % group_pool.size()]);
      tick(8);
    end
    window_open = 1'b0;
    rate = real'(window_accepted) / real'(window_cycles);
    $display("d6: %0d headers in %0d cycles, %0.3f a cycle, %0d configuration packets", window_accepted, window_cycles,
             rate, model.cfg_packets);
    drain();

    // Full queues on two rows of one bank mix same-row and different-row
    // neighbours, and a single-link bitmap for each row shows a read of the wrong row.
    $display("d6: every link offers in every cycle to two rows of one bank, each bank in turn");
    for (int bank = 0; bank < 8; bank++) begin
      write_reach(bank, 64'd1 << (8 * bank + 2));
      write_reach(8 * (21 + 2 * bank) + bank, 64'd1 << (8 * bank + 5));
    end
    cfg_wait();
    for (int bank = 0; bank < 8; bank++) begin
      alternate_pool.delete();
      repeat (2) begin
        alternate_pool.push_back(bank);
        alternate_pool.push_back(8 * (21 + 2 * bank) + bank);
      end
      for (int other = 1; other < 4; other++)
        alternate_pool.push_back((bank + other) % 8);
      alternate_links = '1;
      offer_period = 1;
      traffic_on('1);
      tick(100);
    end
    drain();

    // A read of the opposite bank's row pair takes both lanes, so the
    // queue of the bank under test stays full while it waits a cycle.
    $display("d6: three links in four on two rows of one bank, one on a single row of the opposite bank");
    for (int bank = 0; bank < 8; bank++) begin
      alternate_pool.delete();
      alternate_pool.push_back(bank);
      alternate_pool.push_back(8 * (21 + 2 * bank) + bank);
      for (int link = 3; link < 64; link += 4)
        fixed_dest[link] = (bank + 4) % 8;
      alternate_links = '1;
      offer_period = 1;
      traffic_on('1);
      tick(100);
      drain();
    end
  endtask

  function automatic void rewrite_row(bit [11:0] group);
    bit [255:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[64 * lane +: 64] = sparse_bitmap();
    write_row(group[1:0], group[11:4], data);
  endfunction

  task automatic run_d10();
    bit [255:0] row_data;
    bit [63:0] bitmap;
    bring_up('1);
    wait_links();
    $display("d10: reference entries");
    write_reach(100, 64'd1 << 5);
    write_reach(200, 64'd1 << 9);
    write_reach(300, 64'd1 << 20);
    write_reach(400, 64'd1 << 33);
    write_reach(500, 64'd1 << 44);
    for (int lane = 0; lane < 4; lane++)
      row_data[64 * lane +: 64] = sparse_bitmap();
    write_row(2, 17, row_data);
    for (int lane = 0; lane < 4; lane++)
      row_data[64 * lane +: 64] = sparse_bitmap();
    write_row(1, 40, row_data);
    cfg_wait();

    $display("d10: truncated packet, then a complete one");
    cfg_queue.push_back({1'b1, 4'd1, 16'd0, 11'd200});
    cfg_queue.push_back({1'b0, 31'd1 << 30});
    write_reach(300, 64'd1 << 21);

    $display("d10: header word inside a multicast packet");
    cfg_queue.push_back({1'b1, 4'd2, 15'd0, 8'd40, 2'd0, 2'd1});
    repeat (4)
      cfg_queue.push_back({1'b0, 31'h7fff_ffff});
    write_reach(400, 64'd1 << 34);

    $display("d10: unknown opcodes and stray data words");
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode >= 4) begin
        cfg_queue.push_back({1'b1, opcode[3:0], 16'd0, 11'd100});
        cfg_queue.push_back({1'b0, 31'd1 << 12});
        cfg_queue.push_back({1'b0, 31'd0});
        cfg_queue.push_back({1'b0, 31'd0});
      end
    cfg_queue.push_back({1'b0, 4'd1, 16'd0, 11'd100});
    cfg_queue.push_back({1'b0, 31'd1 << 12});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_queue.push_back({1'b0, 31'd0});
    write_shift(0);
    cfg_queue.push_back({1'b0, 4'd1, 16'd0, 11'd500});
    cfg_queue.push_back({1'b0, 31'd1 << 7});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_wait();
    lookups();

    $display("d10: core reset after data word 3 of a multicast row write");
    cfg_queue.push_back({1'b1, 4'd2, 15'd0, 8'd17, 2'd0, 2'd2});
    for (int word = 0; word < 3; word++)
      cfg_queue.push_back({1'b0, 31'h5555_5555});
    cfg_wait();
    core_reset(6);
    while (!cfg_ready)
      tick();
    // the rest of the interrupted packet would write entry 100 under framing without bit 31
    cfg_queue.push_back({1'b0, 4'd1, 16'd0, 11'd100});
    cfg_queue.push_back({1'b0, 31'd1 << 19});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_queue.push_back({1'b0, 31'h7fff_ffff});
    cfg_queue.push_back({1'b0, 31'h00ff});
    cfg_wait();
    wait_links();
    lookups();

    $display("d10: a complete write after the recovery");
    bitmap = 64'd1 << 61;
    write_reach(100, bitmap);
    cfg_wait();
    lookups();

    $display("d10: header patterns on cfg_data while cfg_valid is low");
    write_reach(600, 64'd1 << 13);
    write_reach(610, 64'd1 << 14);
    write_reach(620, 64'd1 << 16);
    for (int lane = 0; lane < 4; lane++)
      row_data[64 * lane +: 64] = sparse_bitmap();
    write_row(3, 90, row_data);
    cfg_wait();
    cfg_queue.push_back({1'b1, 4'd1, 16'd0, 11'd600});
    cfg_idle({1'b1, 4'd0, 27'h5a_5a5a});
    cfg_queue.push_back({1'b0, 31'd1 << 27});
    cfg_idle({1'b1, 4'd1, 16'd0, 11'd620});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_idle({1'b1, 4'd7, 27'h3});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_idle({1'b1, 4'd3, 27'h9});
    write_reach(610, 64'd1 << 15);
    cfg_idle({1'b1, 4'd1, 16'd0, 11'd620});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_queue.push_back({1'b0, 31'd0});
    cfg_queue.push_back({1'b0, 31'd0});
    for (int lane = 0; lane < 4; lane++)
      row_data[64 * lane +: 64] = sparse_bitmap();
    cfg_queue.push_back({1'b1, 4'd2, 15'd0, 8'd90, 2'd1, 2'd3});
    for (int word = 0; word < 8; word++) begin
      cfg_queue.push_back({1'b0, row_data[31 * word +: 31]});
      if (word % 3 == 1)
        cfg_idle({1'b1, 4'(word + 4), 27'(word)});
    end
    cfg_queue.push_back({1'b0, 23'd0, row_data[255:248]});
    repeat (3)
      cfg_idle({1'b1, 4'd2, 15'd0, 8'd91, 4'd3});
    cfg_idle({1'b1, 4'd1, 16'd0, 11'd600});
    cfg_wait();
    tick(4);
    side_lookups();

    $display("d10: reachability writes on destinations that alias written multicast rows");
    write_reach({8'd17, 2'd1, 2'd2}, 64'd1 << 23);
    write_reach({8'd40, 2'd3, 2'd1}, 64'd1 << 24);
    write_reach({8'd90, 2'd0, 2'd3}, 64'd1 << 25);
    cfg_wait();
    send(7, {8'd17, 2'd1, 2'd2}, 0);
    send(23, {8'd40, 2'd3, 2'd1}, 0);
    send(39, {8'd90, 2'd0, 2'd3}, 0);
    tick(2);
    side_lookups();
    drain();
  endtask

  task automatic side_lookups();
    int entries [3] = '{600, 610, 620};
    foreach (entries[index])
      send(5 + 19 * index, entries[index], 0);
    for (int lane = 0; lane < 4; lane++) begin
      send(40 + lane, {8'd17, lane[1:0], 2'd2}, 1);
      send(50 + lane, {8'd40, lane[1:0], 2'd1}, 1);
      send(60 + lane, {8'd90, lane[1:0], 2'd3}, 1);
    end
    tick(40);
  endtask

  task automatic lookups();
    int entries [5] = '{100, 200, 300, 400, 500};
    foreach (entries[index])
      send(3 + 13 * index, entries[index], 0);
    for (int lane = 0; lane < 4; lane++) begin
      send(40 + lane, {8'd17, lane[1:0], 2'd2}, 1);
      send(50 + lane, {8'd40, lane[1:0], 2'd1}, 1);
    end
    tick(40);
  endtask

  task automatic core_reset(int length);
    first_cycle_headers = -1;
    first_cycle_words = -1;
    first_ready_cycle = -1;
    rst_n = 1'b0;
    reset_from = cycle;
    reset_to = NEVER;
    model.core_reset_assert(cycle);
    tick(length);
    rst_n = 1'b1;
    reset_to = cycle;
    model.core_reset_release(cycle);
  endtask

  task automatic run_resets();
    bit [63:0] up;
    int first_dest;
    bring_up('1);
    setup_tables(128, 32);
    wait_links();
    multicast_permille = 125;
    bp_on_permille = 10;
    bp_off_permille = 150;
    deq_permille = 250;
    traffic_on('1);
    tick(300);

    $display("resets: core reset in mid-traffic");
    deq_permille = 0;
    tick(4);
    core_reset(7);
    first_dest = 1234;
    write_reach(first_dest, 64'h0000_ffff_0000_ffff);
    cfg_wait();
    $display("resets: %0d headers and %0d configuration words accepted in cycle %0d, the first after reset",
             first_cycle_headers, first_cycle_words, first_ready_cycle);
    if (first_cycle_headers != 64 || first_cycle_words != 1)
      bench_error("the first cycle after reset did not take every waiting header and word");
    dest_pool.push_back(first_dest);
    deq_permille = 250;
    wait_links();
    tick(200);
    short_resets();

    $display("resets: link status reset with ls_clk running");
    ls_rst_n = 1'b0;
    model.ls_reset_assert(cycle);
    tick(24);
    ls_rst_n = 1'b1;
    model.ls_reset_release(cycle);
    up = '1;
    up[7] = 1'b0;
    up[40] = 1'b0;
    ls_up_next = up;
    ls_up_apply = 1'b1;
    model.ls_change(up, cycle);
    tick(60);
    wait_links();
    tick(100);

    $display("resets: link status reset with ls_clk stopped");
    ls_enable = 1'b0;
    model.ls_clock_stop(cycle);
    tick(10);
    ls_rst_n = 1'b0;
    model.ls_reset_assert(cycle);
    tick(20);
    ls_rst_n = 1'b1;
    model.ls_reset_release(cycle);
    tick(40);
    ls_up = '1;
    model.ls_change('1, cycle);
    tick(2);
    ls_enable = 1'b1;
    model.ls_clock_start(cycle);
    tick(50);
    wait_links();
    tick(100);
    drain();
    status_capture();
    run_test_mode();
    $display("resets: %0d headers dropped by the core resets", model.reset_dropped);
  endtask

  // Every link offers multicast in every cycle, so each macro holds a waiting
  // request when the core reset comes. A reset of one or two cycles must still
  // drop every request in flight, and the headers taken in the first cycle
  // after it must leave exactly once.
  task automatic short_resets();
    int outputs;
    $display("resets: core resets of one and two cycles with multicast waiting at every macro");
    traffic_off();
    multicast_links = '1;
    offer_period = 1;
    deq_permille = 250;
    traffic_on('1);
    for (int round = 0; round < 4; round++) begin
      tick(45 + 7 * round);
      core_reset(1 + round / 2);
      outputs = model.multicast_total;
      tick(4);
      $display("resets: %0d-cycle reset, %0d headers accepted in cycle %0d, the first after it", 1 + round / 2,
               first_cycle_headers, first_ready_cycle);
      if (first_cycle_headers != 64)
        bench_error($sformatf("%0d headers accepted in the first cycle after a short reset, not 64",
                              first_cycle_headers));
      wait_links();
      tick(30);
      if (model.multicast_total == outputs)
        bench_error("no multicast output after a short reset");
    end
    drain();
  endtask

  task automatic test_clock_edge();
    #1.25 test_clk = 1'b1;
    #1.25 test_clk = 1'b0;
  endtask

  function automatic bit [67:0] slot_outputs(int slot);
    return {pick_valid[2 * slot +: 2], pick_drop[2 * slot +: 2], pick_src[12 * slot +: 12], pick_link[12 * slot +: 12],
            pick_type[8 * slot +: 8], pick_tag[16 * slot +: 16], hdr_ready[16 * slot +: 16]};
  endfunction

  // Count the stream's picks that each partition shows for the first time
  function automatic void count_stream(ref bit [11:0] seen [4], ref int count [4]);
    int source;
    for (int lane = 0; lane < 8; lane++)
      if (pick_valid[lane]) begin
        source = pick_src[6 * lane +: 6];
        if (source % 16 < 12 && source / 16 == lane / 2 && !seen[lane / 2][source % 16]) begin
          seen[lane / 2][source % 16] = 1'b1;
          count[lane / 2]++;
        end
      end
  endfunction

  task automatic enter_test_mode();
    functional = 1'b0;
    clk_run = 1'b0;
    ls_enable = 1'b0;
    #10;
    test_mode = 1'b1;
    #2;
    clk_run = 1'b1;
    ls_enable = 1'b1;
  endtask

  // Leave test mode and reset both domains. The state that test mode left
  // behind is undefined, so outputs are judged from the cycle the reset clears them.
  task automatic leave_test_mode();
    @(negedge clk);
    clk_run = 1'b0;
    ls_enable = 1'b0;
    #10;
    test_mode = 1'b0;
    #2;
    rst_n = 1'b0;
    ls_rst_n = 1'b0;
    first_cycle_headers = -1;
    first_cycle_words = -1;
    first_ready_cycle = -1;
    reset_from = cycle;
    reset_to = NEVER;
    outputs_from = cycle + 4;
    model.core_reset_assert(cycle);
    model.ls_reset_assert(cycle);
    functional = 1'b1;
    clk_run = 1'b1;
    ls_enable = 1'b1;
    tick(10);
    rst_n = 1'b1;
    ls_rst_n = 1'b1;
    reset_to = cycle;
    model.core_reset_release(cycle);
    model.ls_reset_release(cycle);
  endtask

  // Give one capture window with the test clock stopped and collect the new
  // picks. An output holds its value between capture pulses, so a pick counts
  // once.
  task automatic capture_window(ref int drops [4][$], ref int links [4][$], ref bit [13:0] last [8]);
    scan_en = 1'b1;
    #48;
    @(negedge clk);
    scan_en = 1'b0;
    repeat (50) begin
      @(negedge clk);
      for (int lane = 0; lane < 8; lane++)
        if (pick_valid[lane] && {pick_src[6 * lane +: 6], pick_tag[8 * lane +: 8]} != last[lane]) begin
          last[lane] = {pick_src[6 * lane +: 6], pick_tag[8 * lane +: 8]};
          drops[lane / 2].push_back(pick_drop[lane]);
          links[lane / 2].push_back(pick_link[6 * lane +: 6]);
        end
    end
    #20;
  endtask

  // Every partition holds a backlog on one bank, with a row and a one-link
  // bitmap per header, and serves one header per capture pulse. Link 22 goes
  // down after the first window. Its status reaches the picks only through
  // capture pulses of ls_clk, and those that follow must be drops.
  task automatic status_capture();
    int watched;
    int drops [4][$];
    int links [4][$];
    int first_checked [4];
    int checked [4];
    int windows;
    bit [13:0] last [8];
    watched = 22;
    $display("resets: test mode, link status taken by the capture pulses of ls_clk");
    for (int row = 180; row < 228; row++)
      write_reach(8 * row + 5, 64'd1 << watched);
    cfg_wait();

    // fill every intake FIFO, then freeze
    for (int link = 0; link < 64; link++)
      for (int entry = 0; entry < 3; entry++)
        send(link, 8 * (180 + 3 * (link % 16) + entry) + 5, 0);
    tick();
    while (any_offer() || hdr_valid != '0)
      tick();
    enter_test_mode();

    // windows with the link up
    foreach (last[lane])
      last[lane] = '1;
    windows = 0;
    do begin
      capture_window(drops, links, last);
      windows++;
    end while ((drops[0].size() < 2 || drops[1].size() < 2 || drops[2].size() < 2 || drops[3].size() < 2) &&
               windows < 12);
    foreach (drops[partition]) begin
      if (drops[partition].size() < 2)
        bench_error($sformatf("partition %0d gave %0d picks in %0d capture windows", partition,
                              drops[partition].size(), windows));
      foreach (drops[partition][index])
        if (drops[partition][index] || links[partition][index] != watched)
          bench_error($sformatf("partition %0d: pick drop %0d link %0d with the link up", partition,
                                drops[partition][index], links[partition][index]));
    end

    // Ten picks after the window that takes the change may still carry the
    // old status, because the picks that are still in the pipeline and the
    // synchronizers account for nine capture pulses.
    ls_up[watched] = 1'b0;
    capture_window(drops, links, last);
    foreach (first_checked[partition])
      first_checked[partition] = drops[partition].size() + 10;
    windows = 0;
    do begin
      capture_window(drops, links, last);
      windows++;
      foreach (checked[partition])
        checked[partition] = drops[partition].size() - first_checked[partition];
    end while ((checked[0] < 3 || checked[1] < 3 || checked[2] < 3 || checked[3] < 3) && windows < 20);
    ls_up[watched] = 1'b1;
    $display("resets: %0d %0d %0d %0d picks checked after %0d more capture windows", checked[0], checked[1], checked[2],
             checked[3], windows);
    foreach (checked[partition]) begin
      if (checked[partition] < 3)
        bench_error($sformatf("partition %0d ran out of picks in test mode", partition));
      for (int index = first_checked[partition]; index < drops[partition].size(); index++)
        if (!drops[partition][index])
          bench_error($sformatf("partition %0d picked link %0d after the capture pulses took it down", partition,
                                links[partition][index]));
    end

    leave_test_mode();
    tick(5);
    wait_links();
  endtask

  // Scan clocking as the tester applies it. Shifting moves scan data in the
  // netlist but the functional state in RTL, so only the capture, which the
  // bench reaches without a shift, is counted through the pick pipeline.
  task automatic run_test_mode();
    int stream [12];
    bit [11:0] seen [4];
    int count [4];
    int waited;
    bit [67:0] last_outputs [4];
    int residue [4];
    bit [3:0] changed;
    int late_changes;

    $display("resets: test mode, a pick stream frozen in mid-flight");
    for (int index = 0; index < 12; index++) begin
      stream[index] = 8 * (100 + index) + index % 8;
      write_reach(stream[index], 64'd1 << (40 + index));
    end
    cfg_wait();

    // settle the shift synchronizer and the slot ring while test_mode is low
    repeat (8)
      test_clock_edge();

    // send one header a cycle into every partition
    foreach (seen[partition]) begin
      seen[partition] = '0;
      count[partition] = 0;
    end
    for (int index = 0; index < 12; index++) begin
      for (int partition = 0; partition < 4; partition++)
        send(16 * partition + index, stream[index], 0);
      tick();
      count_stream(seen, count);
    end
    // Freeze only in a cycle that offers no header, because a handshake
    // driven for the cycle in progress would repeat on every later edge.
    waited = 0;
    while ((count[0] < 4 || count[1] < 4 || count[2] < 4 || count[3] < 4 || hdr_valid != '0 || cfg_valid)
           && waited < 40) begin
      tick();
      count_stream(seen, count);
      waited++;
    end
    $display("resets: picks of the stream before test mode %0d %0d %0d %0d", count[0], count[1], count[2], count[3]);
    if (count[0] > 6 || count[1] > 6 || count[2] > 6 || count[3] > 6 || hdr_valid != '0)
      bench_error("the stream ran ahead of the freeze");

    // stop every clock, then enter test mode
    enter_test_mode();

    // arm both capture controllers, then capture without a shift
    scan_en = 1'b1;
    #48;
    foreach (count[partition])
      count[partition] = 0;
    @(negedge clk);
    scan_en = 1'b0;
    for (int clock = 1; clock <= 50; clock++) begin
      @(negedge clk);
      count_stream(seen, count);
      if (clock < 7 && (count[0] | count[1] | count[2] | count[3]) != 0)
        bench_error($sformatf("capture pulse by clk edge %0d after scan_en fell", clock));
    end
    #20;
    $display("resets: the capture advanced the partitions by %0d %0d %0d %0d picks", count[0], count[1], count[2], count[3]);
    for (int partition = 0; partition < 4; partition++)
      if (count[partition] < 1 || count[partition] > 4 || count[partition] != count[0])
        bench_error($sformatf("capture gave partition %0d %0d pulses, partition 0 %0d, not the same 1 to 4", partition,
                              count[partition], count[0]));

    // Shift with clk running, so that the capture controllers arm. Their
    // gates stay closed while scan_en is high.
    scan_en = 1'b1;
    #6;
    foreach (last_outputs[slot]) begin
      last_outputs[slot] = slot_outputs(slot);
      residue[slot] = -1;
    end
    for (int edge_index = 1; edge_index <= 24; edge_index++) begin
      #1.25 test_clk = 1'b1;
      #0.5;
      changed = '0;
      for (int slot = 0; slot < 4; slot++) begin
        changed[slot] = slot_outputs(slot) != last_outputs[slot];
        last_outputs[slot] = slot_outputs(slot);
      end
      #0.75 test_clk = 1'b0;
      if (edge_index <= 2 && changed != '0)
        bench_error($sformatf("shift edge %0d clocked slots %b before the gates open", edge_index, changed));
      if ($countones(changed) > 1)
        bench_error($sformatf("shift edge %0d clocked slots %b together", edge_index, changed));
      for (int slot = 0; slot < 4; slot++)
        if (changed[slot]) begin
          if (residue[slot] < 0)
            residue[slot] = edge_index % 4;
          else if (residue[slot] != edge_index % 4)
            bench_error($sformatf("slot %0d shifted on edges %0d and %0d, not every fourth edge", slot, residue[slot], edge_index));
          for (int other = 0; other < 4; other++)
            if (other != slot && residue[other] == residue[slot])
              bench_error($sformatf("slots %0d and %0d shift on the same edges", slot, other));
        end
    end
    $display("resets: shift edges of slots 0 to 3 modulo 4: %0d %0d %0d %0d", residue[0], residue[1], residue[2], residue[3]);

    // check that every slot shifted, because the stream is still in flight
    for (int slot = 0; slot < 4; slot++)
      if (residue[slot] < 0)
        bench_error($sformatf("slot %0d never shifted in 24 edges of test_clk", slot));

    // capture after the shift, with test_clk stopped
    @(negedge clk);
    scan_en = 1'b0;
    foreach (last_outputs[slot])
      last_outputs[slot] = slot_outputs(slot);
    late_changes = 0;
    for (int clock = 1; clock <= 50; clock++) begin
      @(negedge clk);
      for (int slot = 0; slot < 4; slot++) begin
        if ((clock < 7 || clock > 16) && slot_outputs(slot) != last_outputs[slot])
          late_changes++;
        last_outputs[slot] = slot_outputs(slot);
      end
    end
    #20;
    if (late_changes > 0)
      bench_error($sformatf("outputs changed %0d times outside the capture window", late_changes));

    leave_test_mode();

    // Capture pulses wrote the macros with shifted data, so write the tables again.
    tick(5);
    wait_links();
    setup_tables(128, 32);
    $display("resets: functional traffic after test mode");
    deq_permille = 250;
    traffic_on('1);
    tick(150);
    drain();
    for (int partition = 0; partition < 4; partition++)
      if (model.last_pick_cycle[16 * partition + 3] <= reset_to)
        bench_error($sformatf("no pick from partition %0d after test mode", partition));
  endtask

  task automatic run_errors();
    bit [63:0] up;
    bit [255:0] row_data;
    int first;
    int second;
    up = '1;
    up[60] = 1'b0;
    bring_up(up);
    setup_tables(64, 4);
    write_reach(1000, 64'd0);
    write_reach(1001, 64'd1 << 60);
    write_reach(1002, (64'd1 << 10) | (64'd1 << 11) | (64'd1 << 60));
    row_data = '0;
    row_data[63:0] = 64'd1 << 60;
    row_data[127:64] = (64'd1 << 10) | (64'd1 << 11);
    write_row(3, 200, row_data);
    cfg_wait();
    wait_links();

    $display("errors: reserved types and dest[11] among full-rate traffic");
    error_permille = 300;
    deq_permille = 200;
    multicast_permille = 60;
    traffic_on('1);
    tick(240);
    traffic_off();
    drain();

    $display("errors: empty eligible sets");
    bp_fixed = (64'd1 << 10) | (64'd1 << 11);
    tick(4);
    for (int link = 0; link < 64; link += 5) begin
      send(link, 1000 + (link % 3), 0);
      send((link + 2) % 64, {8'd200, 2'(link % 2), 2'd3}, 1);
    end
    tick(40);
    bp_fixed = '0;
    drain();

    $display("errors: counter saturation at the top");
    write_shift(4);
    write_reach(1010, 64'd1 << 20);
    write_reach(1011, 64'd1 << 21);
    write_reach(1012, (64'd1 << 20) | (64'd1 << 21));
    cfg_wait();
    drain_depths();
    hot_dest = 1011;
    traffic_on('1);
    while (model.picks_to[21] < 224)
      tick();
    traffic_off();
    tick(20);
    hot_dest = 1010;
    traffic_on('1);
    while (model.picks_to[20] < 1200)
      tick();
    traffic_off();
    drain();
    deq_more[21] = model.depth_of(21) - 224;
    while (deq_more[21] > 0)
      tick();
    tick(4);
    $display("errors: link 20 at depth %0d, link 21 at depth %0d", model.depth_of(20), model.depth_of(21));
    for (int probe = 0; probe < 4; probe++) begin
      send(probe * 16 + 2, 1012, 0);
      tick(2);
    end
    tick(12);
    deq_more[21] = model.depth_of(21) - 224;
    deq_more[20] = 1023 - 250;
    while (deq_more[20] > 0)
      tick();
    for (int probe = 0; probe < 48; probe++) begin
      if (model.depth_of(21) > 224)
        deq_more[21] = 1;
      deq_more[20] = 1;
      send((probe * 5) % 64, 1012, 0);
      tick(1);
    end
    drain();
    $display("errors: link 20 at depth %0d after the dequeues", model.depth_of(20));

    $display("errors: level shift of 11 flattens every level");
    write_shift(11);
    cfg_wait();
    deq_permille = 100;
    traffic_on('1);
    tick(80);
    traffic_off();
    drain();

    $display("errors: counter saturation at zero");
    write_shift(0);
    cfg_wait();
    drain_depths();
    choose_pair(1, '0, first, second);
    write_reach(1020, 64'd1 << second);
    write_reach(1021, (64'd1 << first) | (64'd1 << second));
    cfg_wait();
    send(3, 1020, 0);
    tick(12);
    deq_more[first] = 6;
    tick(10);
    send(16 + 4, 1021, 0);
    tick(14);
    drain();
    drain_depths();
    choose_pair(1, '0, first, second);
    write_reach(1022, 64'd1 << first);
    write_reach(1023, (64'd1 << first) | (64'd1 << second));
    cfg_wait();
    send(5, 1022, 0);
    tick(6);
    deq_more[first] = 1;
    tick(10);
    send(16 + 6, 1023, 0);
    tick(14);
    drain();
    saturate_all(up);
  endtask

  // Walk every counter up to 1023 with an all-link multicast group, then back
  // down with dequeue strobes, checking tied picks over all links on the way.
  task automatic saturate_all(bit [63:0] up);
    bit [255:0] row_data;
    int lowest;
    int waited;
    $display("errors: every counter up to 1023 and back, level shift 6");
    write_shift(6);
    row_data = '0;
    row_data[191:128] = '1;
    write_row(1, 210, row_data);
    write_reach(1990, '1);
    cfg_wait();
    drain_depths();
    hot_group = {8'd210, 2'd2, 2'd1};
    multicast_links = '1;
    traffic_on('1);
    waited = 0;
    do begin
      for (int partition = 0; partition < 4; partition++)
        send(16 * partition + (waited % 16), 1990, 0);
      tick(4);
      waited++;
      lowest = 1023;
      for (int link = 0; link < 64; link++)
        if (up[link] && model.depth_of(link) < lowest)
          lowest = model.depth_of(link);
    end while (lowest < 1023 && waited < 200);
    drain();
    $display("errors: lowest counter at %0d after %0d steps", lowest, waited);
    if (lowest < 1023)
      bench_error($sformatf("counters reached only %0d", lowest));
    for (int level = 14; level >= 0; level -= 7) begin
      for (int link = 0; link < 64; link++)
        if (up[link])
          deq_more[link] = model.depth_of(link) - (64 * level + 16);
      tick(10);
      while (depths_above(up, 64 * level + 16))
        tick();
      tick(4);
      $display("errors: tied picks at level %0d", level);
      for (int round = 0; round < 64; round++) begin
        for (int partition = 0; partition < 4; partition++)
          send(16 * partition + (round % 16), 1990, 0);
        tick(2);
      end
      drain();
    end
    write_shift(0);
    cfg_wait();
    drain_depths();
  endtask

  function automatic bit depths_above(bit [63:0] up, int limit);
    for (int link = 0; link < 64; link++)
      if (up[link] && (deq_more[link] > 0 || model.depth_of(link) > limit))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_ties();
    bit [63:0] seen;
    int distinct;
    bring_up('1);
    write_reach(777, '1);
    write_reach(778, 64'h00ff_00ff_00ff_00ff);
    cfg_wait();
    wait_links();
    $display("ties: eight selectors decide together on equal levels");
    for (int round = 0; round < 8; round++) begin
      for (int partition = 0; partition < 4; partition++) begin
        send(16 * partition + 2 * round, 777, 0);
        send(16 * partition + 2 * round + 1, 777, 0);
      end
    end
    seen = '0;
    for (int wait_cycle = 0; wait_cycle < 30; wait_cycle++) begin
      tick();
      same_cycle_check(seen);
    end
    distinct = $countones(seen);
    $display("ties: 64 tied picks went to %0d distinct links", distinct);
    if (distinct != 64)
      bench_error($sformatf("tied picks spread over %0d links, not 64", distinct));
    drain();
    $display("ties: full-rate traffic on two wide bitmaps");
    dest_pool.delete();
    dest_pool.push_back(777);
    dest_pool.push_back(778);
    deq_permille = 120;
    traffic_on('1);
    tick(300);
    drain();
  endtask

  task automatic same_cycle_check(ref bit [63:0] seen);
    bit [63:0] this_cycle;
    this_cycle = '0;
    for (int lane = 0; lane < 8; lane++)
      if (pick_valid[lane] && !pick_drop[lane]) begin
        if (this_cycle[pick_link[6 * lane +: 6]])
          bench_error($sformatf("two selectors picked link %0d in one cycle on equal levels", pick_link[6 * lane +: 6]));
        this_cycle[pick_link[6 * lane +: 6]] = 1'b1;
        seen[pick_link[6 * lane +: 6]] = 1'b1;
      end
  endtask

  task automatic run_mc_load();
    real rate;
    bring_up('1);
    setup_tables(128, 64);
    wait_links();
    write_shift(1);
    cfg_wait();
    $display("mc_load: three multicast headers a cycle on random groups, level shift 1");
    multicast_permille = 375;
    bp_on_permille = 10;
    bp_off_permille = 150;
    deq_permille = 400;
    traffic_on('1);
    tick(150);
    measure(1200, rate);
    $display("mc_load: %0d headers in %0d cycles, %0.3f a cycle, multicast outputs %0.3f a cycle", window_accepted,
             window_cycles, rate, real'(window_multicast_out) / real'(window_cycles));
    if (rate < 7.9)
      bench_error($sformatf("mc_load accepted %0.3f headers a cycle", rate));
    drain();
    for (int macro = 0; macro < 4; macro++)
      macro_rotation(macro);
    rotation_after_idle();
  endtask

  // A lone new request for a macro, then after an idle gap two at once from
  // lanes 0 and 6, each for a row not open. Rotation over the lanes must
  // serve the lane that did not have the last turn first.
  task automatic rotation_after_idle();
    bit [255:0] row_data;
    int lone [2] = '{0, 48};
    int order [$];
    int expected;
    $display("mc_load: new requests of lanes 0 and 6 after an idle gap, each macro");
    for (int macro = 0; macro < 4; macro++)
      for (int row = 240; row < 246; row++) begin
        for (int column = 0; column < 4; column++)
          row_data[64 * column +: 64] = sparse_bitmap();
        write_row(macro, row, row_data);
      end
    cfg_wait();
    for (int macro = 0; macro < 4; macro++)
      for (int round = 0; round < 2; round++) begin
        send(lone[round], {8'(240 + 3 * round), 2'd0, macro[1:0]}, 1);
        tick(30);
        send(0, {8'(241 + 3 * round), 2'd0, macro[1:0]}, 1);
        send(48, {8'(242 + 3 * round), 2'd0, macro[1:0]}, 1);
        order.delete();
        repeat (30) begin
          tick();
          if (mc_valid[macro])
            order.push_back(mc_src[6 * macro +: 6]);
        end
        expected = lone[1 - round];
        if (order.size() != 2 || order[0] != expected)
          bench_error($sformatf("macro %0d served links %p after a lone request from link %0d", macro, order,
                                lone[round]));
      end
    drain();
  endtask

  // Every link keeps a multicast header offered for one macro, on rows that
  // keep changing, so all eight request lanes wait on that macro in every
  // cycle. The macro then opens one new request a cycle, rotating across the
  // lanes, and reads it onto its own port, which hits cannot take while it
  // holds a new request. Each partition owns two lanes and must get a quarter
  // of that port's outputs. The bound allows a quarter less.
  task automatic macro_rotation(int macro);
    int groups [$];
    int share [4];
    int opened [4];
    int total;
    int opened_total;
    int window;
    bit [255:0] row_data;
    groups = group_pool;

    // write sixteen rows of the macro
    group_pool.delete();
    for (int row = 224; row < 240; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_data[64 * lane +: 64] = sparse_bitmap();
        group_pool.push_back({row[7:0], lane[1:0], macro[1:0]});
      end
      write_row(macro, row, row_data);
    end
    cfg_wait();
    $display("mc_load: every link multicast in every cycle to macro %0d, %0d groups", macro, group_pool.size());
    multicast_links = '1;
    offer_period = 1;
    deq_permille = 400;
    traffic_on('1);
    tick(60);

    // count outputs by source partition
    foreach (share[partition]) begin
      share[partition] = 0;
      opened[partition] = 0;
    end
    window = 240;
    repeat (window) begin
      tick();
      for (int port = 0; port < 4; port++)
        if (mc_valid[port]) begin
          share[mc_src[6 * port +: 6] / 16]++;
          if (port == macro)
            opened[mc_src[6 * port +: 6] / 16]++;
        end
    end
    total = share[0] + share[1] + share[2] + share[3];
    opened_total = opened[0] + opened[1] + opened[2] + opened[3];
    $display("mc_load: macro %0d gave %0d multicast outputs in %0d cycles, %0d on its own port", macro, total, window,
             opened_total);
    $display("mc_load: own port by partition %0d %0d %0d %0d, all ports %0d %0d %0d %0d", opened[0], opened[1],
             opened[2], opened[3], share[0], share[1], share[2], share[3]);

    // check one new request a cycle and the rotation
    if (opened_total < window - 8)
      bench_error($sformatf("macro %0d opened %0d new requests in %0d cycles", macro, opened_total, window));
    foreach (opened[partition])
      if (16 * opened[partition] < 3 * opened_total)
        bench_error($sformatf("macro %0d opened %0d of %0d new requests for partition %0d", macro, opened[partition],
                              opened_total, partition));
    drain();
    group_pool = groups;
  endtask

  // Table writes whose words straddle a core reset at the edge that ends
  // cycle t. cfg_ready stays high through t+2, so a packet whose last word is
  // taken in t, t+1 or t+2 is written and kept, and one whose last word would
  // fall in t+3 is cut and leaves the old contents.
  task automatic run_cfg_reset();
    int index;
    bring_up('1);
    wait_links();
    cfg_on_ready = 1'b1;
    index = 0;
    for (int length = 1; length <= 3; length += 2)
      for (int last = 0; last <= 3; last++) begin
        reach_across_reset(index, length, last);
        row_across_reset(index, length, last);
        index++;
      end
    cfg_on_ready = 1'b0;
    drain();
  endtask

  // Reset in the cycle that puts the last word of the packet just queued in
  // t+last, then check in t+3 which of its words were taken and when
  task automatic packet_across_reset(string name, int words, int length, int last);
    int taken_before;
    int reset_cycle;
    int expected_words;
    int expected_cycle;
    taken_before = cfg_taken;
    reset_cycle = cycle + words - last;
    tick(reset_cycle - cycle);
    core_reset(length);
    if (cycle < reset_cycle + 3)
      tick(reset_cycle + 3 - cycle);
    expected_words = (last <= 2) ? words : words - 1;
    expected_cycle = reset_cycle + ((last <= 2) ? last : 2);
    $display("cfg_reset: %s, %0d-cycle reset in cycle %0d, %0d of %0d words taken, the last in cycle %0d", name,
             length, reset_cycle, cfg_taken - taken_before, words, cfg_taken_cycle);
    if (cfg_taken - taken_before != expected_words || cfg_taken_cycle != expected_cycle)
      bench_error($sformatf("%s: %0d words taken, the last in cycle %0d, not %0d in cycle %0d", name,
                            cfg_taken - taken_before, cfg_taken_cycle, expected_words, expected_cycle));

    // let the rest of a cut packet go, then wait for fresh link status
    while (!cfg_ready)
      tick();
    cfg_wait();
    wait_links();
  endtask

  function automatic string straddle_name(string kind, int last);
    if (last <= 2)
      return $sformatf("%s, last word in t+%0d", kind, last);
    return $sformatf("%s, cut before its last word", kind);
  endfunction

  // Move one reachability entry from one link to another across the reset,
  // then look it up from every partition
  task automatic reach_across_reset(int index, int length, int last);
    int entry;
    int old_link;
    int new_link;
    int expected;
    int source;
    int sent;
    entry = 1200 + 9 * index;
    old_link = $urandom % 64;
    new_link = (old_link + 1 + $urandom % 63) % 64;
    write_reach(entry, 64'd1 << old_link);
    cfg_wait();
    write_reach(entry, 64'd1 << new_link);
    packet_across_reset(straddle_name("reachability", last), 4, length, last);

    expected = (last <= 2) ? new_link : old_link;
    sent = cycle;
    for (int partition = 0; partition < 4; partition++)
      send(16 * partition + (3 * index + partition) % 16, entry, 0);
    tick(24);
    for (int partition = 0; partition < 4; partition++) begin
      source = 16 * partition + (3 * index + partition) % 16;
      if (model.last_pick_cycle[source] <= sent || model.last_pick_link[source] != expected)
        bench_error($sformatf("entry %0d from link %0d: pick link %0d, not %0d (old %0d, new %0d)", entry, source,
                              model.last_pick_link[source], expected, old_link, new_link));
    end
  endtask

  // Rewrite one multicast row across the reset with every bit inverted, then
  // read all four of its groups
  task automatic row_across_reset(int index, int length, int last);
    int macro;
    int row;
    int source;
    int outputs;
    bit [255:0] old_data;
    bit [255:0] new_data;
    bit [63:0] expected;
    macro = index % 4;
    row = 100 + index;
    for (int word = 0; word < 8; word++)
      new_data[32 * word +: 32] = $urandom;
    old_data = ~new_data;
    write_row(macro, row, old_data);
    cfg_wait();
    write_row(macro, row, new_data);
    packet_across_reset(straddle_name("multicast row", last), 10, length, last);

    outputs = model.multicast_total;
    for (int lane = 0; lane < 4; lane++)
      send(16 * lane + (5 * index + lane) % 16, {row[7:0], lane[1:0], macro[1:0]}, 1);
    tick(30);
    if (model.multicast_total - outputs != 4)
      bench_error($sformatf("row %0d of macro %0d gave %0d multicast outputs, not 4", row, macro,
                            model.multicast_total - outputs));
    for (int lane = 0; lane < 4; lane++) begin
      source = 16 * lane + (5 * index + lane) % 16;
      expected = (last <= 2) ? new_data[64 * lane +: 64] : old_data[64 * lane +: 64];
      if (model.last_multicast[source] != expected)
        bench_error($sformatf("group %0d of row %0d, macro %0d: bitmap %h, not %h", lane, row, macro,
                              model.last_multicast[source], expected));
    end
  endtask

  // Multicast from all links of partition 0 and some of partition 1 on
  // uniformly random groups, the other links unicast on random destinations,
  // every link at one header in 8 cycles. Filling both tables takes about
  // 18,400 cycles, so the test raises the cycle limit.
  task automatic run_mc_split();
    int others [2] = '{4, 6};
    cycle_limit = 40000;
    bring_up('1);
    fill_tables();
    wait_links();
    foreach (others[index])
      split_rate(others[index], 4000);
  endtask

  // Write every reachability entry and every multicast row with random bitmaps
  task automatic fill_tables();
    bit [255:0] data;
    dest_pool.delete();
    group_pool.delete();
    for (int dest = 0; dest < 2048; dest++) begin
      write_reach(dest, random_bitmap());
      dest_pool.push_back(dest);
    end
    for (int row = 0; row < 1024; row++) begin
      for (int lane = 0; lane < 4; lane++)
        data[64 * lane +: 64] = sparse_bitmap();
      write_row(row % 4, row / 4, data);
    end
    for (int group = 0; group < 4096; group++)
      group_pool.push_back(group);
    $display("mc_split: writing all 2048 reachability entries and 1024 multicast rows, %0d words", cfg_queue.size());
    cfg_wait();
  endtask

  function automatic bit all_handshakes_since(int from);
    foreach (handshake_cycle[link])
      if (handshake_cycle[link] <= from)
        return 1'b0;
    return 1'b1;
  endfunction

  // Measure one split from the cycle every link has had its first handshake
  task automatic split_rate(int others, int window);
    real rate;
    int started;
    $display("mc_split: links 0 to %0d multicast, %0.2f headers a cycle, the other %0d links unicast", 15 + others,
             real'(16 + others) / 8.0, 48 - others);
    multicast_links = 64'h0000_0000_0000_ffff | (((64'd1 << others) - 1) << 16);
    deq_permille = 125;
    traffic_on('1);
    started = cycle;
    while (!all_handshakes_since(started))
      tick();
    $display("mc_split: every link took its first header by cycle %0d", cycle);
    measure(window, rate);
    $display("mc_split: %0d headers in %0d cycles, multicast outputs %0.3f a cycle (%0d cycles with four)",
             window_accepted, window_cycles, real'(window_multicast_out) / real'(window_cycles), window_full_multicast);
    // Round the figure down, so that a rate just short of 8 never prints as 8.000.
    $display("FIGURE mc_split_16_%0d_headers_per_cycle %0.3f", others, $floor(rate * 1000.0) / 1000.0);
    if (rate < 8.0)
      bench_error($sformatf("mc_split 16 and %0d accepted %0d headers in %0d cycles, %0.4f a cycle, below 8", others,
                            window_accepted, window_cycles, rate));
    drain();
  endtask

  // Every link offers a unicast header to a uniformly random destination
  // whenever its last handshake was 8 or more cycles earlier, with all links
  // up, no backpressure and each link dequeued about one cycle in eight. A
  // long window needs more than the default limits, so the test raises both.
  // The links' first offers are spread over 8 cycles as traffic_on spreads
  // them (+rate_phase=staggered, link i first in cycle i mod 8), all fall in
  // one cycle (aligned), or each link takes a random cycle of the 8 (random).
  // +rate_block=N also counts the missing headers in each block of N cycles.
  task automatic run_full_rate();
    int window;
    int allowed;
    int started;
    int missing;
    int block;
    int blocks;
    int block_accepted;
    int block_cycles;
    int total_accepted;
    int total_cycles;
    string phase;
    real rate;
    window = 4000;
    allowed = 0;
    block = 0;
    phase = "staggered";
    void'($value$plusargs("rate_cycles=%d", window));
    void'($value$plusargs("max_missing=%d", allowed));
    void'($value$plusargs("rate_block=%d", block));
    void'($value$plusargs("rate_phase=%s", phase));
    if (phase != "staggered" && phase != "aligned" && phase != "random")
      bench_error($sformatf("unknown +rate_phase=%s: staggered, aligned or random", phase));
    if (block < 0 || (block > 0 && window % block != 0))
      bench_error($sformatf("+rate_block=%0d does not divide +rate_cycles=%0d", block, window));
    cycle_limit = window + 20000;
    time_limit_ns = real'(cycle_limit) * period_ns + 1000.0;
    traffic_off();
    bring_up('1);

    // write every reachability entry
    dest_pool.delete();
    for (int dest = 0; dest < 2048; dest++) begin
      write_reach(dest, {$urandom, $urandom});
      dest_pool.push_back(dest);
    end
    $display("full_rate: writing all 2048 reachability entries, %0d words", cfg_queue.size());
    cfg_wait();
    wait_links();

    // offer from every link and wait for each link's first handshake
    $display("full_rate: all 64 links unicast every 8 cycles, first offers %s, %0d cycles measured, at most %0d headers missing",
             phase, window, allowed);
    deq_permille = 125;
    traffic_on('1);
    for (int link = 0; link < 64; link++)
      if (phase == "aligned")
        next_offer[link] = cycle + 1;
      else if (phase == "random")
        next_offer[link] = cycle + 1 + $urandom_range(7);
    started = cycle;
    while (!all_handshakes_since(started))
      tick();
    $display("full_rate: every link took its first header by cycle %0d", cycle);

    // count the window against 8 headers a cycle, block by block if asked
    blocks = block > 0 ? window / block : 1;
    total_accepted = 0;
    total_cycles = 0;
    for (int index = 0; index < blocks; index++) begin
      measure(block > 0 ? block : window, rate);
      total_accepted += window_accepted;
      total_cycles += window_cycles;
      if (block > 0)
        $display("full_rate: block %0d: %0d headers in %0d cycles, %0d missing", index, window_accepted,
                 window_cycles, 8 * window_cycles - window_accepted);
    end
    window_accepted = total_accepted;
    window_cycles = total_cycles;
    rate = real'(window_accepted) / real'(window_cycles);
    missing = 8 * window_cycles - window_accepted;
    $display("full_rate: %0d headers in %0d cycles, %0d missing against 8 a cycle, %0.1f per million", window_accepted,
             window_cycles, missing, 1.0e6 * real'(missing) / real'(8 * window_cycles));
    // Round the figure down, so that a rate just short of 8 never prints as 8.
    $display("FIGURE full_rate_headers_per_cycle %0.6f", $floor(rate * 1.0e6) / 1.0e6);
    $display("FIGURE full_rate_missing_headers %0d", missing);
    if (missing > allowed)
      bench_error($sformatf("full_rate missed %0d headers in %0d cycles, more than %0d", missing, window_cycles,
                            allowed));
    drain();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "latency":  run_latency();
      "loop":     run_loop();
      "d1_mc_partition": run_d1();
      "d3_group_burst": run_d3();
      "mc_hit_turns": run_mc_hit_turns();
      "d5_hot_dest": run_d5();
      "d6_conflicts_cfg": run_d6();
      "d10_cfg_framing": run_d10();
      "resets":   run_resets();
      "errors":   run_errors();
      "ties":     run_ties();
      "mc_load":  run_mc_load();
      "cfg_reset": run_cfg_reset();
      "mc_split": run_mc_split();
      "full_rate": run_full_rate();
      default:    bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main
  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new();
    for (int link = 0; link < 64; link++) begin
      offering[link] = 1'b0;
      offer_header[link] = '0;
      next_offer[link] = 0;
      tag_next[link] = 8'(link * 37);
      handshake_cycle[link] = -1;
      fixed_dest[link] = -1;
      deq_more[link] = 0;
    end
    $display("run %s clk period %0.3f ns", test_name, period_ns);

    // run the tests of a comma-separated list in turn
    first = 0;
    for (int position = 0; position <= test_name.len(); position++)
      if (position == test_name.len() || test_name[position] == ",") begin
        run_test(test_name.substr(first, position - 1));
        first = position + 1;
      end
    $display("summary: %0d cycles, %0d headers accepted (%0d multicast), %0d picks (%0d dropped), %0d multicast outputs (%0d empty), %0d dropped by reset, %0d exact and %0d relaxed pick checks",
             cycle, model.accepted_total, model.accepted_multicast, model.picks_total, model.picks_dropped,
             model.multicast_total, model.multicast_empty, model.reset_dropped, model.exact_checks, model.relaxed_checks);
    if (model.accepted_total == 0)
      bench_error("no header was accepted");
    if (model.errors + bench_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("errors: %0d", model.errors + bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
