// Quthing-FLS partition testbench
`timescale 1ns/1ps
module fls_part_tb;

  // clock and partition ports
  logic         clk = 1'b0;
  logic         rst_sync_n = 1'b0;
  logic [15:0]  hdr_valid = '0;
  logic [383:0] hdr_data = '0;
  logic [15:0]  hdr_ready;
  logic [255:0] level = '0;
  logic [63:0]  eligible = '1;
  logic         tbl_valid = 1'b0;
  logic [10:0]  tbl_dest = '0;
  logic [63:0]  tbl_bitmap = '0;
  logic [1:0]   pick_valid;
  logic [1:0]   pick_drop;
  logic [7:0]   pick_src;
  logic [11:0]  pick_link;
  logic [7:0]   pick_type;
  logic [15:0]  pick_tag;
  logic [1:0]   mcr_valid;
  logic [23:0]  mcr_group;
  logic [7:0]   mcr_src;
  logic [15:0]  mcr_tag;
  logic [1:0]   mcr_credit = '0;
  logic [15:0]  scan_out;

  fls_part dut (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .part_index (2'd0),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .level      (level),
    .eligible   (eligible),
    .tbl_valid  (tbl_valid),
    .tbl_dest   (tbl_dest),
    .tbl_bitmap (tbl_bitmap),
    .pick_valid (pick_valid),
    .pick_drop  (pick_drop),
    .pick_src   (pick_src),
    .pick_link  (pick_link),
    .pick_type  (pick_type),
    .pick_tag   (pick_tag),
    .mcr_valid  (mcr_valid),
    .mcr_group  (mcr_group),
    .mcr_src    (mcr_src),
    .mcr_tag    (mcr_tag),
    .mcr_credit (mcr_credit),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  string test_name = "tbl_reset";
  real   period_ns = 1.111;
  int    cycle = 0;
  int    errors = 0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns - $floor(period_ns * 500.0) / 1000.0) clk = 1'b1;
      #($floor(period_ns * 500.0) / 1000.0) clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #20000;
    $display("ERROR watchdog: run %s passed 20000 ns", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge clk)
    cycle++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d %s", cycle, text);
  endfunction

  // Advance whole cycles; inputs change after the falling edge
  task automatic tick(int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic table_write(int dest, bit [63:0] bitmap);
    tbl_valid = 1'b1;
    tbl_dest = 11'(dest);
    tbl_bitmap = bitmap;
  endtask

  task automatic table_idle();
    tbl_valid = 1'b0;
    tbl_dest = 11'($urandom);
    tbl_bitmap = {$urandom, $urandom};
  endtask

  // Send one unicast header on a local link and return the link it picks, 64
  // for a drop and -1 for no pick
  task automatic lookup(int link, int dest, bit [7:0] tag, output int picked);
    int waited;
    picked = -1;
    hdr_valid[link] = 1'b1;
    hdr_data[24 * link +: 24] = {1'b0, 11'(dest), 4'd0, tag};
    waited = 0;
    while (!hdr_ready[link] && waited < 20) begin
      tick();
      waited++;
    end
    tick();
    hdr_valid[link] = 1'b0;
    for (waited = 0; waited < 30 && picked < 0; waited++) begin
      for (int lane = 0; lane < 2; lane++)
        if (pick_valid[lane] && pick_src[4 * lane +: 4] == link && pick_tag[8 * lane +: 8] == tag)
          picked = pick_drop[lane] ? 64 : int'(pick_link[6 * lane +: 6]);
      if (picked < 0)
        tick();
    end
  endtask

  // Hold rst_sync_n low for some cycles with a table write in one of them,
  // counted from the first low cycle, then look the entry up
  task automatic write_in_reset(int index, int length, int write_at);
    int dest;
    int old_link;
    int new_link;
    int picked;
    string when;
    dest = 300 + 11 * index;
    old_link = $urandom % 64;
    new_link = (old_link + 1 + $urandom % 63) % 64;

    // write the old entry out of reset
    table_write(dest, 64'd1 << old_link);
    tick();
    table_idle();
    tick(4);

    // write the new entry during the reset pulse
    for (int step = 0; step < length + 1; step++) begin
      rst_sync_n = step >= length;
      if (step == write_at)
        table_write(dest, 64'd1 << new_link);
      else
        table_idle();
      tick();
    end
    table_idle();
    tick(8);
    lookup(index % 16, dest, 8'(index), picked);
    when = (write_at < length) ? $sformatf("in low cycle %0d", write_at + 1) : "as it rises";
    $display("tbl_reset: rst_sync_n low for %0d cycles, write %s: entry %0d picks link %0d (old %0d, new %0d)", length,
             when, dest, picked, old_link, new_link);
    if (picked != new_link)
      fail($sformatf("write on tbl_valid lost, rst_sync_n low for %0d cycles, write %s: link %0d, not %0d", length,
                     when, picked, new_link));
  endtask

  // Table writes while rst_sync_n is low, and in the cycle it rises while the
  // partition's own reset register still holds, must reach the bank, because
  // the table keeps its contents through a reset
  task automatic run_tbl_reset();
    int index;
    tick(6);
    rst_sync_n = 1'b1;
    tick(6);
    index = 0;
    for (int length = 1; length <= 3; length += 2)
      for (int write_at = 0; write_at <= length; write_at++) begin
        write_in_reset(index, length, write_at);
        index++;
      end
  endtask

  // arb_load scoreboard and knobs
  typedef struct {
    bit [23:0] header;
    int        taken;
  } sent_t;

  sent_t     sent [int];
  int        done [int];
  bit [7:0]  bank_order [128][$];
  int        table_link [int];
  bit [7:0]  rows [8][4];
  bit [7:0]  next_tag [16];
  bit [23:0] offer [16];
  bit [15:0] pending = '0;
  int        in_use [2];
  int        write_gap = 0;
  int        table_queue [$];
  bit        load_on = 1'b0;

  bit [15:0] load_links = '0;
  bit [15:0] fixed_links = '0;
  int        hot_bank = 0;
  int        hot_percent = 100;
  int        other_banks [$];
  int        offer_percent = 0;
  int        multicast_percent = 0;
  int        drop_percent = 0;
  int        credit_percent [2];

  int        taken_count = 0;
  int        pick_count = 0;
  int        drop_count = 0;
  int        request_count = 0;
  int        pair_count = 0;
  int        full_cycles = 0;
  int        credit_out [2];
  int        both_out = 0;
  int        next_hot = 0;

  // traffic mixes, shares and rates in percent
  typedef struct {
    string name;
    int    share;
    int    spread;
    int    multicast;
    int    dropped;
    int    credit0;
    int    credit1;
  } mix_t;

  mix_t      mixes [8] = '{
    '{"one bank", 100, 0, 0, 10, 50, 50},
    '{"hot bank and one more", 70, 1, 0, 20, 50, 50},
    '{"three banks, multicast", 50, 2, 25, 10, 40, 40},
    '{"multicast, lane 1 slow", 60, 1, 40, 10, 80, 8},
    '{"one bank, both lanes slow", 100, 0, 35, 10, 6, 6},
    '{"all banks", 40, 7, 20, 10, 50, 50},
    '{"one bank, multicast", 100, 0, 30, 15, 20, 60},
    '{"three banks, dropped", 60, 2, 10, 30, 50, 50}
  };

  // Draw a phase header
  function automatic bit [23:0] draw_header();
    int        bank;
    int        kind;
    bit [11:0] dest;
    bank = hot_bank;
    if (other_banks.size() > 0 && $urandom % 100 >= hot_percent)
      bank = other_banks[$urandom % other_banks.size()];
    dest = {1'b0, rows[bank][$urandom % 4], 3'(bank)};
    kind = $urandom % 100;
    if (kind < multicast_percent)
      return {12'($urandom), 4'd1, 8'd0};
    if (kind < multicast_percent + drop_percent) begin
      if ($urandom % 3 == 0)
        return {1'b1, dest[10:0], 4'd0, 8'd0};
      return {1'($urandom), dest[10:0], 4'(2 + $urandom % 14), 8'd0};
    end
    return {dest, 4'd0, 8'd0};
  endfunction

  // Retire a header and check its order within its bank. An older header
  // passed over leaves the order list, so that a lost header gives one order
  // error here and is named by the drain.
  function automatic void retire(int key, bit ordered);
    int        src;
    int        line;
    int        slot;
    bit [7:0]  tag;
    src = key / 256;
    tag = 8'(key);
    line = 8 * src + int'(sent[key].header[14:12]);
    if (ordered) begin
      slot = -1;
      for (int i = 0; i < bank_order[line].size() && slot < 0; i++)
        if (bank_order[line][i] == tag)
          slot = i;
      if (slot > 0)
        fail($sformatf("link %0d bank %0d: tag %0d out before tag %0d", src, line % 8, tag, bank_order[line][0]));
      else if (slot < 0)
        fail($sformatf("link %0d bank %0d: tag %0d out after a younger header", src, line % 8, tag));
      for (int i = 0; i <= slot; i++)
        void'(bank_order[line].pop_front());
    end
    done[key] = cycle;
    sent.delete(key);
  endfunction

  // Match an output to its header
  function automatic bit known(string what, int key);
    if (sent.exists(key))
      return 1'b1;
    if (done.exists(key))
      fail($sformatf("%s: link %0d tag %0d out a second time, first in cycle %0d", what, key / 256, key % 256,
                     done[key]));
    else
      fail($sformatf("%s: link %0d tag %0d was never taken", what, key / 256, key % 256));
    return 1'b0;
  endfunction

  // Check picks and requests
  function automatic void check_outputs();
    int        key;
    bit [23:0] header;
    bit        drop;
    int        link;
    for (int lane = 0; lane < 2; lane++) begin
      if (pick_valid[lane]) begin
        pick_count++;
        key = 256 * int'(pick_src[4 * lane +: 4]) + int'(pick_tag[8 * lane +: 8]);
        if (known($sformatf("pick lane %0d", lane), key)) begin
          header = sent[key].header;
          drop = header[11:8] != 4'd0 || header[23];
          link = drop ? 0 : table_link[int'(header[22:12])];
          drop_count += int'(drop);
          if (header[11:8] == 4'd1)
            fail($sformatf("pick lane %0d: multicast header of link %0d tag %0d came out as a pick", lane,
                           key / 256, key % 256));
          else if (pick_type[4 * lane +: 4] != header[11:8] || pick_drop[lane] != drop
                   || int'(pick_link[6 * lane +: 6]) != link)
            fail($sformatf("pick lane %0d: link %0d tag %0d type %0d drop %0d link %0d, not type %0d drop %0d link %0d",
                           lane, key / 256, key % 256, pick_type[4 * lane +: 4], pick_drop[lane],
                           pick_link[6 * lane +: 6], header[11:8], drop, link));
          retire(key, header[11:8] != 4'd1);
        end
      end
      if (mcr_valid[lane]) begin
        request_count++;
        in_use[lane]++;
        if (in_use[lane] > 12)
          fail($sformatf("request lane %0d: %0d requests hold credits, more than 12", lane, in_use[lane]));
        key = 256 * int'(mcr_src[4 * lane +: 4]) + int'(mcr_tag[8 * lane +: 8]);
        if (known($sformatf("request lane %0d", lane), key)) begin
          header = sent[key].header;
          if (header[11:8] != 4'd1)
            fail($sformatf("request lane %0d: type %0d header of link %0d tag %0d came out as a request", lane,
                           header[11:8], key / 256, key % 256));
          else if (mcr_group[12 * lane +: 12] != header[23:12])
            fail($sformatf("request lane %0d: link %0d tag %0d group %03h, not %03h", lane, key / 256, key % 256,
                           mcr_group[12 * lane +: 12], header[23:12]));
          retire(key, header[11:8] != 4'd1);
        end
      end
    end
    if (pick_valid == 2'b11)
      pair_count++;
  endfunction

  // Return spent credits
  function automatic void drive_credits();
    for (int lane = 0; lane < 2; lane++) begin
      credit_out[lane] += int'(in_use[lane] == 12);
      mcr_credit[lane] = in_use[lane] > 0 && $urandom % 100 < credit_percent[lane];
      in_use[lane] -= int'(mcr_credit[lane]);
    end
    both_out += int'(in_use[0] == 12 && in_use[1] == 12);
  endfunction

  // Offer headers until taken. A fixed link offers its set header once.
  function automatic void drive_headers();
    for (int link = 0; link < 16; link++) begin
      if (fixed_links[link]) begin
        hdr_valid[link] = 1'b1;
        hdr_data[24 * link +: 24] = offer[link];
      end else if (load_links[link] && $urandom % 100 < offer_percent) begin
        if (!pending[link]) begin
          offer[link] = draw_header();
          offer[link][7:0] = next_tag[link];
          pending[link] = 1'b1;
        end
        hdr_valid[link] = 1'b1;
        hdr_data[24 * link +: 24] = offer[link];
      end else begin
        pending[link] = 1'b0;
        hdr_valid[link] = 1'b0;
        hdr_data[24 * link +: 24] = 24'($urandom);
      end
    end
  endfunction

  // Write the queued entries, then now and then rewrite an entry with its own
  // bitmap. The writes take banks under load without changing any pick.
  task automatic drive_table();
    int bank;
    int dest;
    write_gap++;
    if (write_gap >= 4 && table_queue.size() > 0) begin
      dest = table_queue.pop_front();
      table_write(dest, 64'd1 << table_link[dest]);
      write_gap = 0;
    end else if (write_gap >= 4 && load_links != '0 && $urandom % 6 == 0) begin
      bank = $urandom % 8;
      dest = {rows[bank][$urandom % 4], 3'(bank)};
      table_write(dest, 64'd1 << table_link[dest]);
      write_gap = 0;
    end else
      table_idle();
  endtask

  // Record taken headers
  function automatic void take_headers();
    int key;
    for (int link = 0; link < 16; link++)
      if (hdr_valid[link] && hdr_ready[link]) begin
        key = 256 * link + int'(next_tag[link]);
        if (sent.exists(key))
          fail($sformatf("link %0d tag %0d taken again while still out", link, next_tag[link]));
        sent[key] = '{header: offer[link], taken: cycle};
        done.delete(key);
        if (offer[link][11:8] != 4'd1)
          bank_order[8 * link + int'(offer[link][14:12])].push_back(next_tag[link]);
        next_tag[link]++;
        pending[link] = 1'b0;
        fixed_links[link] = 1'b0;
        taken_count++;
      end
    full_cycles += int'(rst_sync_n && $countones(hdr_ready) <= 4);
  endfunction

  // Drive and check the ports once a cycle while the load runs. This is the
  // only call of the checks, because Verilator inlines a task at every call.
  always @(negedge clk)
    if (load_on) begin
      check_outputs();
      drive_credits();
      drive_headers();
      drive_table();
      take_headers();
    end

  // Run and report one phase
  task automatic load_phase(string label, mix_t mix, int cycles, bit [15:0] links, int hot);
    int       taken_before;
    int       out_before;
    int       out_now;
    int       short_before [2];
    bit [7:0] banks;
    load_links = links;
    hot_bank = hot;
    hot_percent = mix.share;
    other_banks.delete();
    banks = 8'd1 << hot;
    while (other_banks.size() < mix.spread) begin
      other_banks.push_back((hot + 1 + $urandom % 7) % 8);
      if (banks[other_banks[$]])
        void'(other_banks.pop_back());
      else
        banks[other_banks[$]] = 1'b1;
    end
    offer_percent = 97;
    multicast_percent = mix.multicast;
    drop_percent = mix.dropped;
    credit_percent[0] = mix.credit0;
    credit_percent[1] = mix.credit1;
    taken_before = taken_count;
    out_before = pick_count + request_count;
    short_before = credit_out;
    tick(cycles);
    out_now = pick_count + request_count;
    $display("arb_load: %s, %s, links %04h, bank %0d of %08b: %0d taken, %0d out, %0d waiting, %s %0d/%0d cycles",
             label, mix.name, links, hot, banks, taken_count - taken_before, out_now - out_before, sent.size(),
             "lanes out of credit", credit_out[0] - short_before[0], credit_out[1] - short_before[1]);
  endtask

  // Step the hot bank by three, so that eight steps visit every bank
  function automatic int step_hot();
    step_hot = next_hot;
    next_hot = (next_hot + 3) % 8;
  endfunction

  // Pick a few links
  function automatic bit [15:0] few_links(int count);
    bit [15:0] links;
    links = '0;
    while ($countones(links) < count)
      links[$urandom % 16] = 1'b1;
    return links;
  endfunction

  // Drain and name missing headers
  task automatic drain(int bound);
    int waited;
    load_links = '0;
    credit_percent[0] = 60;
    credit_percent[1] = 60;
    waited = 0;
    while (sent.size() > 0 && waited < bound) begin
      tick();
      waited++;
    end
    if (sent.size() == 0)
      $display("arb_load: drained in %0d cycles", waited);
    else
      $display("arb_load: %0d headers not out after %0d cycles of drain", sent.size(), bound);
    foreach (sent[key])
      fail($sformatf("drain: link %0d tag %0d type %0d taken in cycle %0d, not out after %0d cycles", key / 256,
                     key % 256, sent[key].header[11:8], sent[key].taken, bound));

    // watch for late strays
    tick(20);
  endtask

  // Pulse rst_sync_n with nothing in flight. Offers start in its second low
  // cycle, when hdr_ready must be low, because the reset may drop a header
  // taken in the first without any output.
  task automatic load_reset(int length);
    load_links = '0;
    rst_sync_n = 1'b0;
    in_use = '{0, 0};
    tick();
    load_links = '1;
    tick(length - 1);
    rst_sync_n = 1'b1;
    $display("arb_load: rst_sync_n low for %0d cycles, every link offering", length);
  endtask

  // Write one link for four rows of each bank, through the port process
  task automatic fill_table();
    int used [int];
    int dest;

    // draw the rows and links
    for (int bank = 0; bank < 8; bank++) begin
      used.delete();
      for (int slot = 0; slot < 4; slot++) begin
        do
          rows[bank][slot] = 8'($urandom);
        while (used.exists(rows[bank][slot]));
        used[rows[bank][slot]] = 1;
        dest = {rows[bank][slot], 3'(bank)};
        table_link[dest] = $urandom % 64;
        table_queue.push_back(dest);
      end
    end

    // start the port process on the table writes
    load_on = 1'b1;
    while (table_queue.size() > 0)
      tick();
    tick(4);
  endtask

  // All 16 links keep their intake FIFOs full with headers biased to few
  // banks, so that banks fill and many heads wait at every round-robin start,
  // while multicast heads spend lane credits that come back at random. Every
  // header taken must leave once, as a pick or a multicast request.
  // Count each lane's credits after the load. With every credit back and none
  // returned after that, multicast offers from every link must take exactly
  // 12 requests on each lane.
  task automatic credit_count();
    int waited;
    load_links = '0;
    credit_percent = '{100, 100};
    waited = 0;
    while ((in_use[0] > 0 || in_use[1] > 0) && waited < 100) begin
      tick();
      waited++;
    end
    if (in_use[0] > 0 || in_use[1] > 0)
      fail($sformatf("credit count: %0d and %0d credits still out after %0d cycles", in_use[0], in_use[1], waited));
    credit_percent = '{0, 0};
    offer_percent = 97;
    multicast_percent = 100;
    drop_percent = 0;
    load_links = '1;
    tick(60);
    load_links = '0;
    tick(10);
    $display("arb_load: credit count: %0d and %0d requests with no credit returned", in_use[0], in_use[1]);
    if (in_use[0] != 12 || in_use[1] != 12)
      fail($sformatf("credit count: the lanes took %0d and %0d requests with no credit returned, not 12 each",
                     in_use[0], in_use[1]));
    drain(300);
  endtask

  task automatic run_arb_load();
    // clear counts, seed tags
    credit_percent = '{0, 0};
    in_use = '{0, 0};
    credit_out = '{0, 0};
    for (int link = 0; link < 16; link++)
      next_tag[link] = 8'($urandom);
    next_hot = $urandom % 8;

    // leave reset
    tick(6);
    rst_sync_n = 1'b1;
    tick(2);

    fill_table();
    $display("arb_load: 32 table entries written, start of load at cycle %0d", cycle);

    // Each round runs every mix once at full load, its hot bank stepped so
    // that each bank is hot once a round, with a few-link phase after every
    // third. The second round starts straight out of a reset and pairs the
    // mixes with other banks.
    for (int round = 1; round <= 2; round++) begin
      if (round > 1)
        load_reset(3);
      for (int step = 0; step < 8; step++) begin
        load_phase($sformatf("round %0d", round), mixes[(step + 5 * (round - 1)) % 8], 130, '1, step_hot());
        if (step % 3 == 2)
          load_phase($sformatf("round %0d", round), mixes[$urandom % 8], 100, few_links(1 + $urandom % 4),
                     $urandom % 8);
      end
      drain(300);
    end
    credit_count();
    load_on = 1'b0;

    // summary
    $display("arb_load: %0d taken, %0d picks (%0d drops), %0d multicast requests, %0d cycles with two picks",
             taken_count, pick_count, drop_count, request_count, pair_count);
    $display("arb_load: %0d cycles with 12 or more intake FIFOs full, lanes out of credit %0d/%0d cycles, both %0d",
             full_cycles, credit_out[0], credit_out[1], both_out);
  endtask

  // arb_wrap counts
  int wrap_cases = 0;
  int wrap_first = 0;
  int wrap_tied = 0;
  int pair_together = 0;
  int multicast_latency = -1;

  // Pulse rst_sync_n, then offer three headers in one cycle: link 0 to bank
  // kind, or a multicast header for kind 8, and links k and 15 to two other
  // banks. Link 0 takes the first grant and the second search has to pass
  // over link k to reach link 15. With pair set, link 15 stays idle and link k
  // must take the second grant. With second_multicast set, link k offers a
  // multicast header, whose request must leave as early as a first grant's.
  // With wrapped set, link 15 is granted alone first, so that the start wraps
  // to link 0, and links 0, 1 and 2 offer: link 2 must take the second grant.
  task automatic wrap_case(int kind, int link, bit pair = 1'b0, bit second_multicast = 1'b0,
                           bit wrapped = 1'b0);
    int        count;
    int        links [3];
    int        banks [3];
    int        keys [3];
    bit [15:0] mask;
    bit        split;
    int        waited;
    int        offered;
    string     label;

    // pulse the reset with nothing in flight
    rst_sync_n = 1'b0;
    in_use = '{0, 0};
    tick(3);
    rst_sync_n = 1'b1;
    tick(3);

    // grant link 15 alone, so that the start wraps to link 0
    if (wrapped) begin
      offer[15] = {1'b0, rows[0][$urandom % 4], 3'd0, 4'd0, next_tag[15]};
      fixed_links = 16'h8000;
      waited = 0;
      while ((fixed_links != '0 || sent.size() > 0) && waited < 24) begin
        tick();
        waited++;
      end
      if (fixed_links != '0 || sent.size() > 0)
        fail($sformatf("link 15 alone not out after %0d cycles", waited));
      fixed_links = '0;
      tick(2);
    end

    // draw the banks
    count = pair ? 2 : 3;
    links = wrapped ? '{0, 1, 2} : '{0, link, 15};
    banks[0] = (kind < 8) ? kind : $urandom % 8;
    banks[1] = (banks[0] + 1 + link % 7) % 8;
    do
      banks[2] = $urandom % 8;
    while (banks[2] == banks[0] || banks[2] == banks[1]);

    // set the headers
    for (int i = 0; i < count; i++) begin
      offer[links[i]] = {1'b0, rows[banks[i]][$urandom % 4], 3'(banks[i]), 4'd0, next_tag[links[i]]};
      keys[i] = 256 * links[i] + int'(next_tag[links[i]]);
    end
    if (kind == 8)
      offer[0][23:8] = {12'($urandom), 4'd1};
    if (second_multicast)
      offer[link][23:8] = {12'($urandom), 4'd1};
    label = $sformatf("%s%s, link %0d %s%s", wrapped ? "after link 15, " : "",
                      (kind < 8) ? $sformatf("link 0 to bank %0d", kind) : "link 0 multicast", links[1],
                      second_multicast ? "multicast" : $sformatf("to bank %0d", banks[1]),
                      pair ? "" : $sformatf(", link %0d to bank %0d", links[2], banks[2]));

    // offer them together
    if (hdr_ready != '1)
      fail($sformatf("%s: hdr_ready %04h three cycles after reset", label, hdr_ready));
    mask = 16'h0001 | (16'd1 << links[1]) | (pair ? 16'h0000 : 16'd1 << links[2]);
    fixed_links = mask;
    offered = cycle;

    // wait for all three out
    split = 1'b0;
    waited = 0;
    while ((fixed_links != '0 || sent.size() > 0) && waited < 24) begin
      tick();
      waited++;
      split |= fixed_links != '0 && fixed_links != mask;
    end

    // watch for late strays
    tick(4);

    // check each header out once
    if (split || fixed_links != '0)
      fail($sformatf("%s: headers not taken in one cycle", label));
    fixed_links = '0;
    foreach (sent[key])
      fail($sformatf("%s: link %0d tag %0d not out after %0d cycles", label, key / 256, key % 256, waited));

    // Check link 15 out strictly before link k. With empty queues and no table
    // writes, both banks granted in the first cycle are read in the next, so a
    // tie means that link 15 missed the first cycle's second grant.
    if (!pair && done.exists(keys[1]) && done.exists(keys[2])) begin
      if (done[keys[2]] >= done[keys[1]])
        fail($sformatf("%s: link %0d tag %0d out in cycle %0d, not before link %0d tag %0d in cycle %0d", label,
                       links[2], keys[2] % 256, done[keys[2]], links[1], keys[1] % 256, done[keys[1]]));
      wrap_first += int'(done[keys[2]] < done[keys[1]]);
      wrap_tied += int'(done[keys[2]] == done[keys[1]]);
    end

    // Note how long a multicast first grant takes to leave
    if (kind == 8 && multicast_latency < 0 && done.exists(keys[0]))
      multicast_latency = done[keys[0]] - offered;

    // Check a multicast second grant after a unicast first grant out as early
    // as a first grant's request
    if (pair && second_multicast && kind < 8 && done.exists(keys[1])) begin
      if (multicast_latency < 0)
        fail($sformatf("%s: no multicast first grant timed before", label));
      else if (done[keys[1]] - offered != multicast_latency)
        fail($sformatf("%s: link %0d's request out %0d cycles after the offer, not %0d", label, link,
                       done[keys[1]] - offered, multicast_latency));
      else
        pair_together++;
    end

    // Check a lone pair out together. Both banks are granted in the first
    // cycle and read in the next, so link k leaves with link 0. Two multicast
    // requests leave together on the two lanes.
    if (pair && !(second_multicast && kind < 8) && done.exists(keys[0]) && done.exists(keys[1])) begin
      if (done[keys[0]] != done[keys[1]])
        fail($sformatf("%s: link %0d tag %0d out in cycle %0d, link 0 tag %0d in cycle %0d", label, link,
                       keys[1] % 256, done[keys[1]], keys[0] % 256, done[keys[0]]));
      else
        pair_together++;
    end
    wrap_cases++;

    // Forget the headers still out, because the next reset drops them.
    sent.delete();
    foreach (bank_order[line])
      bank_order[line].delete();
  endtask

  // Right after a reset the round-robin start is link 0, so with link 0
  // granted first the second search wraps round and must take the highest
  // link that can go with it, for a first grant to each bank and to a
  // multicast lane. Credits come back at once. Every header must leave once.
  task automatic run_arb_wrap();
    int    errors_before;
    int    first_before;
    int    tied_before;
    string grant;

    // return credits at once, seed tags
    credit_percent = '{100, 100};
    for (int link = 0; link < 16; link++)
      next_tag[link] = 8'($urandom);

    // leave reset and write the table
    tick(6);
    rst_sync_n = 1'b1;
    tick(2);
    fill_table();
    $display("arb_wrap: 32 table entries written, first case at cycle %0d", cycle);

    // run links 1 to 14 against each kind of first grant
    for (int kind = 0; kind <= 8; kind++) begin
      errors_before = errors;
      first_before = wrap_first;
      tied_before = wrap_tied;
      for (int link = 1; link <= 14; link++)
        wrap_case(kind, link);
      grant = (kind < 8) ? $sformatf("bank %0d", kind) : "multicast";
      $display("arb_wrap: link 0 to %s, links 1 to 14 each with link 15: %s %0d, tied in %0d, %0d errors", grant,
               "link 15 out first in", wrap_first - first_before, wrap_tied - tied_before, errors - errors_before);
    end

    // run lone pairs, link 0 unicast with each link 1 to 15
    for (int kind = 0; kind < 8; kind++) begin
      errors_before = errors;
      first_before = pair_together;
      for (int link = 1; link <= 15; link++)
        wrap_case(kind, link, 1'b1);
      $display("arb_wrap: link 0 to bank %0d with each link 1 to 15 alone: out together in %0d, %0d errors", kind,
               pair_together - first_before, errors - errors_before);
    end

    // run links 0, 1 and 2 after a grant to link 15 alone, for each kind of first grant
    errors_before = errors;
    first_before = wrap_first;
    for (int kind = 0; kind <= 8; kind++)
      wrap_case(kind, 1, 1'b0, 1'b0, 1'b1);
    $display("arb_wrap: links 0, 1 and 2 after a grant to link 15 alone: link 2 out first in %0d of 9, %0d errors",
             wrap_first - first_before, errors - errors_before);

    // run lone pairs with a multicast header on link 1, 8 or 15, after each kind of first grant
    for (int kind = 0; kind <= 8; kind++) begin
      errors_before = errors;
      first_before = pair_together;
      for (int link = 1; link <= 15; link += 7)
        wrap_case(kind, link, 1'b1, 1'b1);
      grant = (kind < 8) ? $sformatf("bank %0d", kind) : "multicast";
      $display("arb_wrap: link 0 to %s with a multicast header on link 1, 8 or 15: granted together in %0d, %0d errors",
               grant, pair_together - first_before, errors - errors_before);
    end
    load_on = 1'b0;

    // summary
    $display("arb_wrap: %0d cases, %0d picks, %0d multicast requests, link 15 out first in %0d cases, tied in %0d, %0d pairs out together",
             wrap_cases, pick_count, request_count, wrap_first, wrap_tied, pair_together);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "tbl_reset": run_tbl_reset();
      "arb_load":  run_arb_load();
      "arb_wrap":  run_arb_wrap();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
