// Two-grant arbiter bench
`timescale 1ns/1ps
package fls_arbiter_check_pkg;
  import fls_pkg::*;

  // The checker lives in a class because Verilator inlines module tasks and
  // functions at every call and unrolls their loops, which grew this bench
  // to hundreds of megabytes of C++. Class methods stay out of line.
  class arbiter_check;

    // bench view of the arbiter's state
    int  cycle = 0;
    int  start = 0;
    int  credit [LANES];
    int  queue [BANKS];
    int  reserved [BANKS];
    int  reads [BANKS];
    int  free [BANKS];
    bit  open [LANES];
    bit  open_next [LANES];
    bit  open_same [LANES];
    bit  model_queues = 1'b0;

    // A lane's credit return may count in its own cycle or from the next one.
    // Either is allowed, so the bench learns which from the first cycle where
    // it matters (-1 until then) and holds the arbiter to it afterwards.
    int  return_mode = -1;

    // this cycle's inputs and pops
    logic [PART_LINKS-1:0]            head_valid;
    logic [PART_LINKS-1:0][HDR_W-1:0] head_data;
    logic [LANES-1:0]                 credit_return;
    logic [PART_LINKS-1:0]            pop;
    bit                               hold_reset = 1'b0;

    // last cycle's grants
    bit                    last_reset = 1'b1;
    int                    last_count = 0;
    int                    last_link [2];
    logic [HDR_W-1:0]      last_header [2];
    bit                    grant_open_next [LANES];
    bit                    grant_open_same [LANES];
    logic [LANES-1:0]      last_return = '0;
    logic [PART_LINKS-1:0] last_pop = '0;

    // random traffic knobs
    int unsigned random_state = 32'h2545_f491;
    int  arrive_permille = 500;
    int  multicast_permille = 200;
    int  drop_permille = 50;
    int  hot_permille = 800;
    int  hot_count = 1;
    int  hot_banks [3];
    int  read_permille = 300;
    int  return_permille [LANES];
    int  reset_left = 0;

    // counts
    int  errors = 0;
    int  error_prints = 0;
    int  grants = 0;
    int  two_grant_cycles = 0;
    int  one_grant_cycles = 0;
    int  waiting_idle_cycles = 0;
    int  one_of_several = 0;
    int  second_one_free = 0;
    int  second_multicast_one_lane = 0;
    int  pairs_one_bank = 0;
    int  pairs_multicast = 0;
    int  dropped_grants = 0;
    int  reset_count = 0;
    int  case_number = 0;
    bit  in_case = 1'b0;

    function new(int unsigned seed);
      random_state = random_state ^ (seed * 32'h9e37_79b9);
      if (random_state == 0)
        random_state = 1;
      for (int l = 0; l < LANES; l++) begin
        credit[l] = MC_LANE_SLOTS;
        return_permille[l] = 300;
      end
      for (int b = 0; b < BANKS; b++) begin
        queue[b] = 0;
        reserved[b] = 0;
        reads[b] = 0;
      end
      head_valid = '0;
      head_data = '0;
      credit_return = '0;
      pop = '0;
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 30) begin
        if (in_case)
          $display("ERROR cycle %0d, case %0d: %s", cycle, case_number, text);
        else
          $display("ERROR cycle %0d: %s", cycle, text);
        error_prints++;
      end
    endfunction

    // Random numbers from a xorshift generator. Each draw stays in a
    // statement of its own, outside ?: and &&, because simulator versions
    // differ in the order and short-circuiting of calls within one
    // expression, and a seed would then give other stimulus.
    function int unsigned draw();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int pick(int count);
      return int'(draw() % count);
    endfunction

    function bit chance(int permille);
      return pick(1000) < permille;
    endfunction

    // Headers
    function bit is_multicast(logic [HDR_W-1:0] header);
      return header[11:8] == TYPE_MULTICAST;
    endfunction

    function int bank_of(logic [HDR_W-1:0] header);
      return int'(header[14:12]);
    endfunction

    function logic [HDR_W-1:0] make_header(bit drop, int bank, int kind);
      logic [7:0] row;
      logic [7:0] tag;
      row = 8'(draw());
      tag = 8'(draw());
      return {drop, row, bank[2:0], kind[3:0], tag};
    endfunction

    function logic [HDR_W-1:0] unicast(int bank);
      return make_header(1'b0, bank, TYPE_UNICAST);
    endfunction

    // a unicast header with dest[11] set
    function logic [HDR_W-1:0] unicast_drop(int bank);
      return make_header(1'b1, bank, TYPE_UNICAST);
    endfunction

    function logic [HDR_W-1:0] multicast();
      bit top;
      int low;
      top = 1'(draw());
      low = pick(8);
      return make_header(top, low, TYPE_MULTICAST);
    endfunction

    function logic [HDR_W-1:0] dropped(int kind, int bank);
      bit drop;
      drop = 1'(draw());
      return make_header(drop, bank, kind);
    endfunction

    function string kind_text(logic [HDR_W-1:0] header);
      if (is_multicast(header))
        return "M";
      if (header[11:8] != TYPE_UNICAST)
        return $sformatf("D%0d", bank_of(header));
      return $sformatf("U%0d", bank_of(header));
    endfunction

    function string state_text();
      string text;
      text = $sformatf("start %0d, free", start);
      for (int b = 0; b < BANKS; b++)
        text = {text, $sformatf(" %0d", free[b])};
      text = {text, $sformatf(", credits %0d %0d, returns %b, heads", credit[0], credit[1], credit_return)};
      for (int link = 0; link < PART_LINKS; link++)
        if (head_valid[link])
          text = {text, $sformatf(" %0d:%s", link, kind_text(head_data[link]))};
      return text;
    endfunction

    // Rules on the bench's own free slots and credits
    function bit can_go(int link);
      if (!head_valid[link])
        return 1'b0;
      if (is_multicast(head_data[link]))
        return open[0] || open[1];
      return free[bank_of(head_data[link])] > 0;
    endfunction

    function bit together(int first, int second);
      logic [HDR_W-1:0] one;
      logic [HDR_W-1:0] two;
      one = head_data[first];
      two = head_data[second];
      if (is_multicast(one) && is_multicast(two))
        return open[0] && open[1];
      if (!is_multicast(one) && !is_multicast(two) && bank_of(one) == bank_of(two))
        return free[bank_of(one)] > 1;
      return 1'b1;
    endfunction

    function int most_grants();
      int best;
      best = 0;
      for (int first = 0; first < PART_LINKS; first++) begin
        if (!can_go(first))
          continue;
        best = 1;
        for (int second = first + 1; second < PART_LINKS; second++)
          if (can_go(second) && together(first, second))
            return 2;
      end
      return best;
    endfunction

    function logic [PART_LINKS-1:0] rule_pop();
      logic [PART_LINKS-1:0] result;
      int first;
      int link;
      result = '0;
      first = first_from(head_valid, start, 1'b1);
      if (first < 0)
        return result;
      result[first] = 1'b1;
      for (int offset = 1; offset < PART_LINKS; offset++) begin
        link = (start - offset + PART_LINKS) % PART_LINKS;
        if (link != first && can_go(link) && together(first, link)) begin
          result[link] = 1'b1;
          return result;
        end
      end
      return result;
    endfunction

    // first link of a set at or after a position, optionally only one that can go
    function int first_from(logic [PART_LINKS-1:0] links, int from, bit grantable);
      int link;
      for (int offset = 0; offset < PART_LINKS; offset++) begin
        link = (from + offset) % PART_LINKS;
        if (links[link] && (!grantable || can_go(link)))
          return link;
      end
      return -1;
    endfunction

    function void use_view(bit same);
      for (int l = 0; l < LANES; l++)
        open[l] = same ? open_same[l] : open_next[l];
    endfunction

    // Start a cycle: check the grant register, then bring the view up to date
    function void begin_cycle(logic [LANES-1:0][BANKS-1:0] slot_hit, logic [LANES-1:0][GROUP_W-1:0] grant_dest,
                              logic [LANES-1:0][TYPE_W-1:0] grant_type, logic [LANES-1:0][SRC_W-1:0] grant_src,
                              logic [LANES-1:0][TAG_W-1:0] grant_tag, logic [LANES-1:0] multicast_valid,
                              logic [LANES-1:0][GROUP_W-1:0] multicast_group, logic [LANES-1:0][SRC_W-1:0] multicast_src,
                              logic [LANES-1:0][TAG_W-1:0] multicast_tag);
      cycle++;
      check_register(slot_hit, grant_dest, grant_type, grant_src, grant_tag, multicast_valid, multicast_group,
                     multicast_src, multicast_tag);
      update_state(multicast_valid);
    endfunction

    function bit fields_match(logic [HDR_W-1:0] header, logic [GROUP_W-1:0] dest, logic [TYPE_W-1:0] kind,
                              logic [TAG_W-1:0] tag);
      return dest == header[23:12] && kind == header[11:8] && tag == header[7:0];
    endfunction

    function int last_grant_of(int link, bit multicast_grant, bit [1:0] matched);
      for (int g = 0; g < last_count; g++)
        if (!matched[g] && last_link[g] == link && is_multicast(last_header[g]) == multicast_grant)
          return g;
      return -1;
    endfunction

    function void check_register(logic [LANES-1:0][BANKS-1:0] slot_hit, logic [LANES-1:0][GROUP_W-1:0] grant_dest,
                                 logic [LANES-1:0][TYPE_W-1:0] grant_type, logic [LANES-1:0][SRC_W-1:0] grant_src,
                                 logic [LANES-1:0][TAG_W-1:0] grant_tag, logic [LANES-1:0] multicast_valid,
                                 logic [LANES-1:0][GROUP_W-1:0] multicast_group,
                                 logic [LANES-1:0][SRC_W-1:0] multicast_src, logic [LANES-1:0][TAG_W-1:0] multicast_tag);
      bit [1:0]         matched;
      int               shown;
      int               found;
      int               position;
      logic [HDR_W-1:0] header;
      if (last_reset) begin
        if (slot_hit != '0 || multicast_valid != '0)
          error($sformatf("grant register not clear after reset: slot_hit %h, multicast_valid %b", slot_hit,
                          multicast_valid));
        return;
      end
      matched = '0;
      shown = 0;

      // unicast and dropped grants on the positions with a bank hit
      for (int p = 0; p < LANES; p++) begin
        if (slot_hit[p] == '0)
          continue;
        shown++;
        found = last_grant_of(int'(grant_src[p]), 1'b0, matched);
        if (found < 0) begin
          error($sformatf("position %0d shows slot_hit %b for link %0d, which had no unicast or dropped grant", p,
                          slot_hit[p], grant_src[p]));
          continue;
        end
        matched[found] = 1'b1;
        header = last_header[found];
        if (slot_hit[p] != BANKS'(1 << bank_of(header)))
          error($sformatf("link %0d's head for bank %0d shows slot_hit[%0d] %b", grant_src[p], bank_of(header), p,
                          slot_hit[p]));
        if (!fields_match(header, grant_dest[p], grant_type[p], grant_tag[p]))
          error($sformatf("position %0d shows dest %h type %0d tag %h for link %0d, whose head is %h", p,
                          grant_dest[p], grant_type[p], grant_tag[p], grant_src[p], header));
      end

      // multicast grants on lanes with a credit, each also at a position without a bank hit
      for (int l = 0; l < LANES; l++) begin
        if (!multicast_valid[l])
          continue;
        shown++;
        found = last_grant_of(int'(multicast_src[l]), 1'b1, matched);
        if (found < 0) begin
          error($sformatf("lane %0d shows a multicast request from link %0d, which had no multicast grant", l,
                          multicast_src[l]));
          continue;
        end
        matched[found] = 1'b1;
        header = last_header[found];
        if (!grant_open_next[l] && grant_open_same[l] && return_mode != 0) begin
          if (return_mode < 0) begin
            return_mode = 1;
            $display("note: a credit return counts in its own cycle");
          end
        end else if (!grant_open_next[l])
          error($sformatf("link %0d's multicast head went on lane %0d, which had no credit", multicast_src[l], l));
        if (multicast_group[l] != header[23:12] || multicast_tag[l] != header[7:0])
          error($sformatf("lane %0d shows group %h tag %h for link %0d, whose head is %h", l, multicast_group[l],
                          multicast_tag[l], multicast_src[l], header));
        position = -1;
        for (int p = 0; p < LANES; p++)
          if (slot_hit[p] == '0 && int'(grant_src[p]) == last_link[found] &&
              fields_match(header, grant_dest[p], grant_type[p], grant_tag[p]))
            position = p;
        if (position < 0)
          error($sformatf("link %0d's multicast grant shows at no grant position", last_link[found]));
      end
      if (shown != last_count)
        error($sformatf("grant register shows %0d grants, %0d were popped", shown, last_count));
    endfunction

    // Credits spent and returned, queues filled and read, slots reserved
    function void update_state(logic [LANES-1:0] multicast_valid);
      if (last_reset) begin
        start = 0;
        for (int l = 0; l < LANES; l++)
          credit[l] = MC_LANE_SLOTS;
        for (int b = 0; b < BANKS; b++) begin
          if (model_queues)
            queue[b] = 0;
          reserved[b] = 0;
          reads[b] = 0;
        end
        return;
      end
      for (int l = 0; l < LANES; l++) begin
        credit[l] += int'(last_return[l]) - int'(multicast_valid[l]);
        if (credit[l] < 0) begin
          error($sformatf("lane %0d spent more than its %0d credits", l, MC_LANE_SLOTS));
          credit[l] = 0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (model_queues)
          queue[b] += reserved[b] - reads[b];
        reserved[b] = 0;
        reads[b] = 0;
      end
      for (int g = 0; g < last_count; g++)
        if (!is_multicast(last_header[g]))
          reserved[bank_of(last_header[g])]++;
      if (model_queues)
        for (int b = 0; b < BANKS; b++)
          if (queue[b] + reserved[b] > BANK_QUEUE)
            error($sformatf("bank %0d holds %0d requests and %0d reserved slots, more than %0d", b, queue[b],
                            reserved[b], BANK_QUEUE));
    endfunction

    // End a cycle: check the pops that the arbiter gave for this cycle's inputs
    function void end_cycle(bit in_reset, logic [PART_LINKS-1:0] valid, logic [PART_LINKS-1:0][HDR_W-1:0] data,
                            logic [LANES-1:0] returns, logic [PART_LINKS-1:0] popped);
      head_valid = valid;
      head_data = data;
      credit_return = returns;
      pop = popped;
      if (in_reset) begin
        last_reset = 1'b1;
        last_count = 0;
        last_pop = '0;
        last_return = '0;
        return;
      end
      last_reset = 1'b0;
      check_pop();
      last_pop = pop;
      last_return = credit_return;
    endfunction

    function void check_pop();
      logic [PART_LINKS-1:0] expect_next;
      logic [PART_LINKS-1:0] expect_same;
      logic [PART_LINKS-1:0] expected;
      logic [PART_LINKS-1:0] granted;
      int count;
      int most;
      int first;
      int second;
      int waiting;
      int errors_before;
      errors_before = errors;

      // free slots and open lanes
      for (int b = 0; b < BANKS; b++)
        free[b] = BANK_QUEUE - queue[b] - reserved[b];
      for (int l = 0; l < LANES; l++) begin
        open_next[l] = credit[l] > 0;
        open_same[l] = credit[l] + int'(credit_return[l]) > 0;
      end

      // expected grants under either credit return timing
      use_view(1'b0);
      expect_next = rule_pop();
      use_view(1'b1);
      expect_same = rule_pop();
      if (return_mode < 0 && expect_next != expect_same) begin
        if (pop == expect_same) begin
          return_mode = 1;
          $display("note: a credit return counts in its own cycle");
        end else if (pop == expect_next) begin
          return_mode = 0;
          $display("note: a credit return counts from the next cycle");
        end
      end
      use_view(return_mode != 0);
      expected = (return_mode == 0) ? expect_next : expect_same;
      most = most_grants();
      count = $countones(pop);
      granted = pop & head_valid;

      // each grant and the pair
      if ((pop & ~head_valid) != '0)
        error($sformatf("pop %b marks links without a valid head (%b)", pop, head_valid));
      if (count > 2)
        error($sformatf("pop %b grants %0d heads", pop, count));
      for (int link = 0; link < PART_LINKS; link++)
        if (granted[link] && !can_go(link)) begin
          if (is_multicast(head_data[link]))
            error($sformatf("link %0d's multicast head granted with no lane credit; %s", link, state_text()));
          else
            error($sformatf("link %0d's head granted on bank %0d with no free slot; %s", link,
                            bank_of(head_data[link]), state_text()));
        end
      first = first_from(granted, start, 1'b0);
      second = (first < 0) ? -1 : first_from(granted & ~(PART_LINKS'(1) << first), first, 1'b0);
      if (second >= 0 && !together(first, second))
        error($sformatf("links %0d and %0d cannot go together; %s", first, second, state_text()));

      // the most grants, then the round-robin order
      if (count != most)
        error($sformatf("%0d grants (pop %b) where %0d were possible; %s", count, pop, most, state_text()));
      if (errors == errors_before && pop != expected)
        error($sformatf("pop %b, the round-robin rule grants %b; %s", pop, expected, state_text()));

      // counts
      waiting = $countones(head_valid);
      grants += $countones(granted);
      if (count == 2)
        two_grant_cycles++;
      else if (count == 1)
        one_grant_cycles++;
      else if (waiting > 0)
        waiting_idle_cycles++;
      if (count == 1 && waiting > 1)
        one_of_several++;
      if (second >= 0) begin
        if (!is_multicast(head_data[second]) && free[bank_of(head_data[second])] == 1)
          second_one_free++;
        if (is_multicast(head_data[second]) && open[0] != open[1])
          second_multicast_one_lane++;
        if (!is_multicast(head_data[first]) && !is_multicast(head_data[second]) &&
            bank_of(head_data[first]) == bank_of(head_data[second]))
          pairs_one_bank++;
        if (is_multicast(head_data[first]) && is_multicast(head_data[second]))
          pairs_multicast++;
      end
      for (int link = 0; link < PART_LINKS; link++)
        if (granted[link] && head_data[link][11:8] != TYPE_UNICAST && !is_multicast(head_data[link]))
          dropped_grants++;

      // record the grants and move the start past the first
      last_count = 0;
      for (int link = 0; link < PART_LINKS; link++)
        if (granted[link] && last_count < 2) begin
          last_link[last_count] = link;
          last_header[last_count] = head_data[link];
          last_count++;
        end
      for (int l = 0; l < LANES; l++) begin
        grant_open_next[l] = open_next[l];
        grant_open_same[l] = open_same[l];
      end
      if (first >= 0)
        start = (first + 1) % PART_LINKS;
    endfunction

    // Random traffic
    function void new_phase();
      arrive_permille = 200 + pick(801);
      multicast_permille = 225 * pick(5);
      drop_permille = 250;
      if (pick(3) != 0)
        drop_permille = 40 * pick(2);
      hot_count = 1 + pick(3);
      for (int index = 0; index < 3; index++)
        hot_banks[index] = pick(BANKS);
      hot_permille = 500 + 250 * pick(3);
      read_permille = 50 + 250 * pick(4);
      for (int l = 0; l < LANES; l++) begin
        return_permille[l] = 0;
        if (pick(4) != 0)
          return_permille[l] = 30 + 300 * pick(4);
      end
      reset_left = 0;
      if (pick(16) == 0)
        reset_left = 1 + pick(3);
    endfunction

    function logic [HDR_W-1:0] random_header();
      int bank;
      int index;
      int kind;
      bank = pick(BANKS);
      if (chance(hot_permille)) begin
        index = pick(hot_count);
        bank = hot_banks[index];
      end
      if (chance(multicast_permille))
        return multicast();
      if (!chance(drop_permille))
        return unicast(bank);
      if (chance(500))
        return unicast_drop(bank);
      kind = 2 + pick(14);
      return dropped(kind, bank);
    endfunction

    // Draw the next cycle's heads, returns and reads into head_valid,
    // head_data, credit_return and hold_reset
    function void random_inputs();
      int first_bank;
      int banks_read;
      int b;
      int waiting;

      // hold the arbiter in reset at some phase starts
      hold_reset = reset_left > 0;
      if (hold_reset) begin
        head_valid = '0;
        credit_return = '0;
        reset_left--;
        if (reset_left == 0)
          reset_count++;
        return;
      end

      // keep waiting heads, refill the popped ones
      for (int link = 0; link < PART_LINKS; link++)
        if (!head_valid[link] || last_pop[link]) begin
          head_valid[link] = chance(arrive_permille);
          if (head_valid[link])
            head_data[link] = random_header();
        end

      // return credits that were spent
      for (int l = 0; l < LANES; l++) begin
        credit_return[l] = 1'b0;
        if (credit[l] < MC_LANE_SLOTS)
          credit_return[l] = chance(return_permille[l]);
      end

      // read up to two banks, one or two requests each
      first_bank = pick(BANKS);
      banks_read = 0;
      for (int offset = 0; offset < BANKS; offset++) begin
        b = (first_bank + offset) % BANKS;
        waiting = queue[b] + reserved[b];
        if (waiting == 0 || banks_read == 2)
          continue;
        if (chance(read_permille)) begin
          reads[b] = 1;
          if (waiting > 1)
            if (chance(200))
              reads[b] = 2;
          banks_read++;
        end
      end
    endfunction

  endclass

endpackage

module fls_arbiter_tb;
  import fls_pkg::*;
  import fls_arbiter_check_pkg::*;

  // arbiter ports
  logic                              clk = 1'b0;
  logic                              reset = 1'b1;
  logic [PART_LINKS-1:0]             head_valid = '0;
  logic [PART_LINKS-1:0][HDR_W-1:0]  head_data = '0;
  logic [PART_LINKS-1:0]             pop;
  logic [BANKS-1:0][2:0]             queue_count = '0;
  logic [LANES-1:0]                  credit_return = '0;
  logic [LANES-1:0][BANKS-1:0]       slot_hit;
  logic [LANES-1:0]                  multicast_valid;
  logic [LANES-1:0][GROUP_W-1:0]     grant_dest;
  logic [LANES-1:0][TYPE_W-1:0]      grant_type;
  logic [LANES-1:0][SRC_W-1:0]       grant_src;
  logic [LANES-1:0][TAG_W-1:0]       grant_tag;
  logic [LANES-1:0][GROUP_W-1:0]     multicast_group;
  logic [LANES-1:0][SRC_W-1:0]       multicast_src;
  logic [LANES-1:0][TAG_W-1:0]       multicast_tag;

  // An arbiter from before the lane crossing has no multicast request fields
  // of its own, and lane l's request takes grant position l's fields.
`ifdef GRANT_LANE_FIELDS
  assign multicast_group = grant_dest;
  assign multicast_src = grant_src;
  assign multicast_tag = grant_tag;
`endif

  fls_arbiter dut (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .queue_count     (queue_count),
    .credit_return   (credit_return),
    .slot_hit        (slot_hit),
    .multicast_valid (multicast_valid),
    .grant_dest      (grant_dest),
    .grant_type      (grant_type),
    .grant_src       (grant_src),
    .grant_tag       (grant_tag)
`ifndef GRANT_LANE_FIELDS
    ,
    .multicast_group (multicast_group),
    .multicast_src   (multicast_src),
    .multicast_tag   (multicast_tag)
`endif
  );

  always #5 clk = ~clk;

  // run settings
  int unsigned   seed = 1;
  int            random_cycles = 200000;
  int            cycle_limit = 0;
  arbiter_check  check;
  int            case_errors = 0;
  logic [PART_LINKS-1:0] observed_pop = '0;

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if (cycle_limit > 0 && (check.cycle > cycle_limit || $time > 20 * cycle_limit)) begin
        $display("ERROR watchdog: passed %0d cycles", cycle_limit);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Cycle steps: the register shows after the edge, the pops before the next
  task automatic begin_cycle();
    @(posedge clk);
    #1;
    check.begin_cycle(slot_hit, grant_dest, grant_type, grant_src, grant_tag, multicast_valid, multicast_group,
                      multicast_src, multicast_tag);
    reset = 1'b0;
    credit_return = '0;
    if (!check.model_queues)
      head_valid = '0;
  endtask

  task automatic end_cycle();
    for (int b = 0; b < BANKS; b++)
      queue_count[b] = 3'(check.queue[b]);
    #1;
    observed_pop = pop;
    check.end_cycle(reset, head_valid, head_data, credit_return, pop);
  endtask

  // Directed case helpers
  function automatic void put(int link, logic [HDR_W-1:0] header);
    head_valid[link] = 1'b1;
    head_data[link] = header;
  endfunction

  function automatic void clear_queues();
    for (int b = 0; b < BANKS; b++)
      check.queue[b] = 0;
  endfunction

  function automatic void expect_pop(logic [PART_LINKS-1:0] links);
    if (observed_pop !== links)
      check.error($sformatf("popped %b, expected %b", observed_pop, links));
  endfunction

  function automatic void expect_lanes(logic [LANES-1:0] lanes);
    if (multicast_valid !== lanes)
      check.error($sformatf("multicast_valid %b, expected %b", multicast_valid, lanes));
  endfunction

  task automatic open_case(string name);
    check.case_number++;
    check.in_case = 1'b1;
    case_errors = check.errors;
    $display("case %0d: %s", check.case_number, name);
  endtask

  task automatic close_case();
    $display("case %0d %s", check.case_number, (check.errors == case_errors) ? "PASS" : "FAIL");
    check.in_case = 1'b0;
  endtask

  task automatic reset_block(int count);
    repeat (count) begin
      begin_cycle();
      reset = 1'b1;
      head_valid = '0;
      end_cycle();
    end
    check.reset_count++;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      begin_cycle();
      end_cycle();
    end
  endtask

  // Show last cycle's grants with the lanes expected, then empty the queues
  task automatic follow(logic [LANES-1:0] lanes);
    begin_cycle();
    expect_lanes(lanes);
    clear_queues();
    end_cycle();
  endtask

  // Grant a lone head on link 15 so that the start returns to link 0
  task automatic park();
    begin_cycle();
    clear_queues();
    put(15, check.unicast(7));
    end_cycle();
    expect_pop(16'h8000);
    idle(1);
  endtask

  // Reset, then spend every credit with two multicast heads a cycle
  task automatic empty_lanes(output int cycles);
    reset_block(1);
    begin_cycle();
    cycles = 0;
    while ((check.credit[0] > 0 || check.credit[1] > 0) && cycles < 30) begin
      put(0, check.multicast());
      put(8, check.multicast());
      end_cycle();
      if (cycles < MC_LANE_SLOTS)
        expect_pop(16'h0101);
      cycles++;
      begin_cycle();
    end
    end_cycle();
  endtask

  // Start a case at link 0 with the lanes' credits given
  task automatic lanes_with_credit(logic [LANES-1:0] lanes);
    int cycles;
    empty_lanes(cycles);
    park();
    if (lanes != '0)
      give_credit(lanes);
  endtask

  task automatic give_credit(logic [LANES-1:0] lanes);
    begin_cycle();
    credit_return = lanes;
    end_cycle();
  endtask

  // Directed cases
  task automatic directed_cases();
    int cycles;
    check.model_queues = 1'b0;

    open_case("start at link 0, link 0 for bank 2 with four free slots, link 14 for bank 5 with one");
    reset_block(2);
    begin_cycle();
    check.queue[5] = 3;
    put(0, check.unicast(2));
    put(14, check.unicast(5));
    end_cycle();
    expect_pop(16'h4001);
    follow(2'b00);
    close_case();

    open_case("links 3 and 9 for bank 4 with one free slot");
    reset_block(1);
    begin_cycle();
    check.queue[4] = 3;
    put(3, check.unicast(4));
    put(9, check.unicast(4));
    end_cycle();
    expect_pop(16'h0008);
    follow(2'b00);
    close_case();

    open_case("links 3 and 9 for bank 4 with two free slots");
    reset_block(1);
    begin_cycle();
    check.queue[4] = 2;
    put(3, check.unicast(4));
    put(9, check.unicast(4));
    end_cycle();
    expect_pop(16'h0208);
    follow(2'b00);
    close_case();

    open_case("links 3 and 12 for bank 4 with one free slot, link 7 for bank 6");
    reset_block(1);
    begin_cycle();
    check.queue[4] = 3;
    put(3, check.unicast(4));
    put(7, check.unicast(6));
    put(12, check.unicast(4));
    end_cycle();
    expect_pop(16'h0088);
    follow(2'b00);
    close_case();

    open_case("twelve credits on each lane after reset");
    empty_lanes(cycles);
    if (cycles != MC_LANE_SLOTS)
      check.error($sformatf("both lanes ran out of credits after %0d cycles of two multicast grants", cycles));
    begin_cycle();
    put(0, check.multicast());
    end_cycle();
    expect_pop(16'h0000);
    close_case();

    open_case("link 0 unicast and link 5 multicast, only lane 0 with a credit");
    lanes_with_credit(2'b01);
    begin_cycle();
    put(0, check.unicast(1));
    put(5, check.multicast());
    end_cycle();
    expect_pop(16'h0021);
    follow(2'b01);
    close_case();

    open_case("link 0 unicast and link 5 multicast, only lane 1 with a credit");
    lanes_with_credit(2'b10);
    begin_cycle();
    put(0, check.unicast(1));
    put(5, check.multicast());
    end_cycle();
    expect_pop(16'h0021);
    follow(2'b10);
    close_case();

    open_case("links 2 and 9 multicast, only lane 0 with a credit");
    lanes_with_credit(2'b01);
    begin_cycle();
    put(2, check.multicast());
    put(9, check.multicast());
    end_cycle();
    expect_pop(16'h0004);
    follow(2'b01);
    close_case();

    open_case("links 2 and 9 multicast, both lanes with a credit");
    lanes_with_credit(2'b11);
    begin_cycle();
    put(2, check.multicast());
    put(9, check.multicast());
    end_cycle();
    expect_pop(16'h0204);
    follow(2'b11);
    close_case();

    open_case("dropped heads on full bank 3 wait, links 6 and 11 go");
    park();
    begin_cycle();
    check.queue[3] = BANK_QUEUE;
    put(2, check.dropped(2, 3));
    put(4, check.unicast_drop(3));
    put(6, check.unicast(1));
    put(11, check.dropped(7, 0));
    end_cycle();
    expect_pop(16'h0840);
    follow(2'b00);
    close_case();

    open_case("lone multicast head on link 5, only lane 1 with a credit");
    lanes_with_credit(2'b10);
    begin_cycle();
    put(5, check.multicast());
    end_cycle();
    expect_pop(16'h0020);
    follow(2'b10);
    close_case();

    open_case("lone multicast head on link 5, lane 0's credit returned in the same cycle");
    lanes_with_credit(2'b00);
    begin_cycle();
    put(5, check.multicast());
    credit_return = 2'b01;
    end_cycle();
    if (observed_pop == '0) begin
      begin_cycle();
      put(5, check.multicast());
      end_cycle();
    end
    expect_pop(16'h0020);
    follow(2'b01);
    if (check.return_mode < 0)
      check.error("the credit return timing was not seen");
    close_case();
  endtask

  // Random traffic from the checker's generator
  task automatic random_run(int count);
    int next_phase;
    $display("random: %0d cycles, seed %0d", count, seed);
    check.model_queues = 1'b1;
    reset_block(2);
    next_phase = 0;
    for (int step = 0; step < count; step++) begin
      if (step == next_phase) begin
        check.new_phase();
        next_phase = step + 200 + check.pick(1300);
      end
      begin_cycle();
      check.random_inputs();
      reset = check.hold_reset;
      head_valid = check.head_valid;
      head_data = check.head_data;
      credit_return = check.credit_return;
      end_cycle();
      if ((step + 1) % 25000 == 0)
        $display("progress: cycle %0d, %0d grants, %0d cycles with two, %0d with one, %0d errors", check.cycle,
                 check.grants, check.two_grant_cycles, check.one_grant_cycles, check.errors);
    end
    idle(2);
  endtask

  // Main
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    check = new(seed);
    cycle_limit = random_cycles + 2000;

    directed_cases();
    $display("directed: %0d cases, %0d errors", check.case_number, check.errors);

    random_run(random_cycles);
    $display("summary: %0d cycles, %0d grants, %0d cycles with two, %0d with one, %0d idle with heads waiting, %0d with one grant of several heads",
             check.cycle, check.grants, check.two_grant_cycles, check.one_grant_cycles, check.waiting_idle_cycles,
             check.one_of_several);
    $display("summary: second grants on a bank with one free slot %0d, second multicast grants with one lane open %0d, pairs on one bank %0d, multicast pairs %0d, dropped heads granted %0d, resets %0d",
             check.second_one_free, check.second_multicast_one_lane, check.pairs_one_bank, check.pairs_multicast,
             check.dropped_grants, check.reset_count);
    $display("summary: a credit return counts %s", (check.return_mode == 1) ? "in its own cycle" :
             (check.return_mode == 0) ? "from the next cycle" : "at a time not seen");

    // A short run may miss the cases that matter; a long one must not.
    if (random_cycles >= 20000 && (check.second_one_free < 100 || check.second_multicast_one_lane < 100 ||
                                   check.pairs_one_bank < 100 || check.pairs_multicast < 100 ||
                                   check.dropped_grants < 100 || check.one_of_several < 100))
      check.error("the random run missed a pairing case");
    if (check.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("errors: %0d", check.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
