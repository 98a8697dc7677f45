// Quthing-FLS reference model
`timescale 1ns/1ps
package fls_model_pkg;

  localparam int LINKS = 64;
  localparam int LANES = 8;
  localparam int MC_PORTS = 4;
  localparam int HISTORY = 256;
  localparam int VERSIONS = 4;
  localparam int DEPTH_MAX = 1023;
  localparam int NEVER = 32'h7fff_ffff;

  // Headers of one link still owed an output, oldest first
  typedef struct {
    bit [23:0] header;
    int        accepted;
    bit        doomed;
  } pending_t;

  // Link-up phases seen from the core domain
  typedef enum int {LINK_FOLLOW, LINK_GOING_DOWN, LINK_DOWN, LINK_WINDOW} link_phase_t;

  class fls_model;

    int cycle;
    int errors;
    int error_prints;

    // table versions and write cycles
    bit [63:0] reach_value [2048][VERSIONS];
    int        reach_cycle [2048][VERSIONS];
    int        reach_count [2048];
    bit [63:0] group_value [4096][VERSIONS];
    int        group_cycle [4096][VERSIONS];
    int        group_count [4096];

    // configuration decoder
    bit        cfg_in_packet;
    int        cfg_opcode;
    bit [31:0] cfg_header;
    bit [30:0] cfg_data [9];
    int        cfg_words;
    int        cfg_packets;
    int        shift_now;
    int        shift_next;
    int        shift_from;
    int        relax_from;
    int        relax_to;

    // Keep two counter sets, because a multicast bit may be counted in the cycle
    // it shows or one cycle later; the first pick that tells them apart retires one.
    int        depth [2][LINKS];
    bit        hypothesis_alive [2];
    int        depth_history [2][HISTORY][LINKS];
    int        shift_history [HISTORY];
    bit [63:0] bp_history [HISTORY];
    bit [63:0] deq_history [HISTORY];
    bit [63:0] up_low_history [HISTORY];
    bit [63:0] up_high_history [HISTORY];
    int        unicast_add [LINKS];
    int        multicast_add [LINKS];
    int        multicast_add_previous [LINKS];

    // selectors
    int        start [LANES];

    // scoreboard
    pending_t  pending [LINKS][$];
    int        accepted_total;
    int        accepted_multicast;
    int        picks_total;
    int        picks_dropped;
    int        multicast_total;
    int        multicast_empty;
    int        reset_dropped;
    int        relaxed_checks;
    int        exact_checks;
    int        latency_max;
    int        latency_min;
    bit [7:0]  lanes_seen;
    int        picks_to [LINKS];
    int        last_pick_cycle [LINKS];
    int        last_pick_link [LINKS];
    bit        last_pick_drop [LINKS];
    int        last_pick_lane [LINKS];
    bit [63:0] last_multicast [LINKS];

    // resets and link status
    int        core_reset_from;
    int        core_reset_to;
    bit        core_reset_active;
    bit        ls_reset_active;
    bit        ls_running;
    link_phase_t link_phase;
    int        link_down_at;
    bit        fresh_armed;
    int        fresh_from;
    int        fresh_until;
    bit [63:0] ls_value;
    bit [63:0] ls_low;
    bit [63:0] ls_high;
    int        ls_settle;

    function new();
      cycle = 0;
      errors = 0;
      error_prints = 0;
      for (int entry = 0; entry < 2048; entry++)
        reach_count[entry] = 0;
      for (int entry = 0; entry < 4096; entry++)
        group_count[entry] = 0;
      cfg_in_packet = 0;
      cfg_opcode = 0;
      cfg_header = 0;
      cfg_words = 0;
      cfg_packets = 0;
      shift_now = 0;
      shift_next = 0;
      shift_from = NEVER;
      relax_from = NEVER;
      relax_to = NEVER;
      hypothesis_alive[0] = 1;
      hypothesis_alive[1] = 1;
      for (int link = 0; link < LINKS; link++) begin
        depth[0][link] = 0;
        depth[1][link] = 0;
        unicast_add[link] = 0;
        multicast_add[link] = 0;
        multicast_add_previous[link] = 0;
        picks_to[link] = 0;
        last_pick_cycle[link] = -1;
        last_pick_link[link] = -1;
        last_pick_drop[link] = 0;
        last_pick_lane[link] = -1;
        last_multicast[link] = 0;
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        shift_history[slot] = 0;
        bp_history[slot] = 0;
        deq_history[slot] = 0;
        up_low_history[slot] = 0;
        up_high_history[slot] = 0;
        for (int link = 0; link < LINKS; link++) begin
          depth_history[0][slot][link] = 0;
          depth_history[1][slot][link] = 0;
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        start[lane] = 8 * lane;
      accepted_total = 0;
      accepted_multicast = 0;
      picks_total = 0;
      picks_dropped = 0;
      multicast_total = 0;
      multicast_empty = 0;
      reset_dropped = 0;
      relaxed_checks = 0;
      exact_checks = 0;
      latency_max = 0;
      latency_min = NEVER;
      lanes_seen = 0;
      core_reset_from = -8;
      core_reset_to = NEVER;
      core_reset_active = 1;
      ls_reset_active = 1;
      ls_running = 1;
      link_phase = LINK_DOWN;
      link_down_at = 0;
      fresh_armed = 0;
      fresh_from = NEVER;
      fresh_until = NEVER;
      ls_value = 0;
      ls_low = 0;
      ls_high = 0;
      ls_settle = 0;
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 40) begin
        $display("ERROR cycle %0d %s", cycle, text);
        error_prints++;
      end
    endfunction

    // Look up history
    function int slot(int at);
      if (at < 0)
        return 0;
      return at % HISTORY;
    endfunction

    function int level_of(int hypothesis, int at, int link);
      int value;
      int amount;
      value = depth_history[hypothesis][slot(at)][link];
      amount = shift_history[slot(at)];
      if (amount >= 10)
        return 0;
      value = value >> amount;
      return (value > 15) ? 15 : value;
    endfunction

    // Pick the lowest level, first at or after the start position
    function int select_link(bit [63:0] candidates, int hypothesis, int at, int start_position);
      int best;
      int best_level;
      int link;
      int level;
      best = -1;
      best_level = 16;
      for (int step = 0; step < LINKS; step++) begin
        link = (start_position + step) % LINKS;
        if (candidates[link]) begin
          level = level_of(hypothesis, at, link);
          if (level < best_level) begin
            best = link;
            best_level = level;
          end
        end
      end
      return best;
    endfunction

    // Find the table versions a header may read
    function void reach_options(int dest, int accepted, ref bit [63:0] options [$]);
      int first;
      options.delete();
      first = 0;
      for (int version = 0; version < reach_count[dest]; version++)
        if (reach_cycle[dest][version] < accepted)
          first = version;
      for (int version = first; version < reach_count[dest]; version++)
        options.push_back(reach_value[dest][version]);
    endfunction

    function void group_options(int group, int accepted, ref bit [63:0] options [$]);
      int first;
      options.delete();
      first = 0;
      for (int version = 0; version < group_count[group]; version++)
        if (group_cycle[group][version] < accepted)
          first = version;
      for (int version = first; version < group_count[group]; version++)
        options.push_back(group_value[group][version]);
    endfunction

    function void push_reach(int dest, bit [63:0] bitmap, int at);
      if (reach_count[dest] == VERSIONS) begin
        for (int version = 1; version < VERSIONS; version++) begin
          reach_value[dest][version - 1] = reach_value[dest][version];
          reach_cycle[dest][version - 1] = reach_cycle[dest][version];
        end
        reach_count[dest]--;
      end
      reach_value[dest][reach_count[dest]] = bitmap;
      reach_cycle[dest][reach_count[dest]] = at;
      reach_count[dest]++;
    endfunction

    function void push_group(int group, bit [63:0] bitmap, int at);
      if (group_count[group] == VERSIONS) begin
        for (int version = 1; version < VERSIONS; version++) begin
          group_value[group][version - 1] = group_value[group][version];
          group_cycle[group][version - 1] = group_cycle[group][version];
        end
        group_count[group]--;
      end
      group_value[group][group_count[group]] = bitmap;
      group_cycle[group][group_count[group]] = at;
      group_count[group]++;
    endfunction

    function bit reach_known(int dest);
      return reach_count[dest] > 0;
    endfunction

    function bit group_known(int group);
      return group_count[group] > 0;
    endfunction

    function bit [63:0] reach_latest(int dest);
      return reach_value[dest][reach_count[dest] - 1];
    endfunction

    function bit [63:0] group_latest(int group);
      return group_value[group][group_count[group] - 1];
    endfunction

    // Decode configuration words
    function void cfg_word(bit [31:0] word, int at);
      bit [63:0] bitmap;
      bit [255:0] row;
      int group;
      if (word[31]) begin
        cfg_in_packet = 0;
        case (word[30:27])
          4'd1, 4'd2: begin
            cfg_in_packet = 1;
            cfg_opcode = word[30:27];
            cfg_header = word;
            cfg_words = 0;
          end
          4'd3: begin
            shift_next = word[3:0];
            shift_from = at + 1;
            relax_from = at - 2;
            relax_to = at + 4;
            cfg_packets++;
          end
          default: ;
        endcase
        return;
      end
      if (!cfg_in_packet)
        return;
      cfg_data[cfg_words] = word[30:0];
      cfg_words++;
      if (cfg_opcode == 1 && cfg_words == 3) begin
        bitmap = {cfg_data[2][1:0], cfg_data[1], cfg_data[0]};
        push_reach(cfg_header[10:0], bitmap, at);
        cfg_in_packet = 0;
        cfg_packets++;
      end
      if (cfg_opcode == 2 && cfg_words == 9) begin
        for (int word_index = 0; word_index < 8; word_index++)
          row[31 * word_index +: 31] = cfg_data[word_index];
        row[255:248] = cfg_data[8][7:0];
        for (int lane = 0; lane < 4; lane++) begin
          group = {cfg_header[11:4], lane[1:0], cfg_header[1:0]};
          push_group(group, row[64 * lane +: 64], at);
        end
        cfg_in_packet = 0;
        cfg_packets++;
      end
    endfunction

    // Track reset and link status events
    function void core_reset_assert(int at);
      core_reset_from = at;
      core_reset_to = NEVER;
      core_reset_active = 1;
      shift_from = NEVER;
      for (int link = 0; link < LINKS; link++)
        foreach (pending[link][index])
          pending[link][index].doomed = 1;
      if (link_phase != LINK_DOWN) begin
        link_phase = LINK_GOING_DOWN;
        link_down_at = at + 5;
      end
      fresh_armed = 0;
    endfunction

    function void core_reset_release(int at);
      core_reset_to = at;
      core_reset_active = 0;
      if (ls_running && !ls_reset_active) begin
        fresh_armed = 1;
        fresh_from = at + 3;
        fresh_until = at + 30;
      end
    endfunction

    function void ls_reset_assert(int at);
      ls_reset_active = 1;
      if (link_phase != LINK_DOWN) begin
        link_phase = LINK_GOING_DOWN;
        link_down_at = at + 5;
      end
      fresh_armed = 0;
    endfunction

    function void ls_reset_release(int at);
      ls_reset_active = 0;
      if (ls_running && !core_reset_active) begin
        fresh_armed = 1;
        fresh_from = at + 2;
        fresh_until = at + 45;
      end
    endfunction

    function void ls_clock_stop(int at);
      ls_running = 0;
    endfunction

    function void ls_clock_start(int at);
      ls_running = 1;
      if (!ls_reset_active && !core_reset_active && link_phase != LINK_FOLLOW) begin
        fresh_armed = 1;
        fresh_from = at;
        fresh_until = at + 35;
      end
    endfunction

    // Hold changed bits uncertain while they cross into the core domain
    function void ls_change(bit [63:0] value, int at);
      if (at < ls_settle) begin
        ls_low &= value;
        ls_high |= value;
      end else begin
        ls_low = ls_value & value;
        ls_high = ls_value | value;
      end
      ls_value = value;
      ls_settle = at + 12;
    endfunction

    function bit in_core_clear(int at);
      return at >= core_reset_from + 4 && at <= ((core_reset_to == NEVER) ? NEVER : core_reset_to + 3);
    endfunction

    // Open a cycle
    function void begin_cycle(int at);
      cycle = at;

      // Drop a partial packet three cycles after the reset edge, not at it,
      // because cfg_ready stays high for two more cycles and their words count.
      if (at == core_reset_from + 3)
        cfg_in_packet = 0;
      if (at >= shift_from) begin
        shift_now = shift_next;
        shift_from = NEVER;
      end
      if (at == core_reset_from + 4) begin
        for (int lane = 0; lane < LANES; lane++)
          start[lane] = 8 * lane;
        shift_now = 0;
        for (int link = 0; link < LINKS; link++) begin
          for (int index = pending[link].size() - 1; index >= 0; index--)
            if (pending[link][index].doomed) begin
              pending[link].delete(index);
              reset_dropped++;
            end
        end
      end
    endfunction

    function void accept_header(int link, bit [23:0] header, int at);
      pending_t entry;
      entry.header = header;
      entry.accepted = at;
      entry.doomed = core_reset_active || (at <= core_reset_from + 3);
      if (header[11:8] == 0 && !header[23] && !reach_known(header[22:12]))
        error($sformatf("bench sent link %0d to unwritten destination %0d", link, header[22:12]));
      if (header[11:8] == 1 && !group_known(header[23:12]))
        error($sformatf("bench sent link %0d to unwritten group %0d", link, header[23:12]));
      pending[link].push_back(entry);
      accepted_total++;
      if (header[11:8] == 1)
        accepted_multicast++;
    endfunction

    function int find_pending(int link, int tag, bit multicast);
      foreach (pending[link][index]) begin
        if (pending[link][index].header[7:0] == tag && (pending[link][index].header[11:8] == 1) == multicast)
          return index;
      end
      return -1;
    endfunction

    // Check one pick
    function void observe_pick(int at, int lane, bit drop, int source, int link, int kind, int tag);
      int index;
      pending_t entry;
      bit [23:0] header;
      bit [63:0] options [$];
      bit [63:0] up_low;
      bit [63:0] up_high;
      bit [63:0] bp;
      bit [63:0] candidates;
      bit relaxed;
      bit matched [2];
      int expected [2];
      int dest;
      int choice;

      picks_total++;
      if (drop)
        picks_dropped++;
      index = find_pending(source, tag, 0);
      if (index < 0) begin
        error($sformatf("lane %0d pick src %0d tag %0d type %0d drop %0d link %0d matches no header", lane, source, tag, kind, drop, link));
        start[lane] = (start[lane] + 1) % LINKS;
        if (!drop && link < LINKS)
          unicast_add[link]++;
        return;
      end
      entry = pending[source][index];
      header = entry.header;
      dest = header[23:12];
      pending[source].delete(index);

      if (source / 16 != lane / 2)
        error($sformatf("lane %0d carries src %0d from another partition", lane, source));
      if (kind != header[11:8])
        error($sformatf("lane %0d pick src %0d tag %0d type %0d, header type %0d", lane, source, tag, kind, header[11:8]));
      if (drop && link != 0)
        error($sformatf("lane %0d dropped pick with link %0d", lane, link));

      // check unicast order per link and destination
      if (header[11:8] == 0 && !header[23])
        for (int older = 0; older < index; older++)
          if (!pending[source][older].doomed && pending[source][older].header[11:8] == 0 &&
              pending[source][older].header[23:12] == header[23:12])
            error($sformatf("lane %0d src %0d tag %0d overtook tag %0d to destination %0d", lane, source, tag,
                            pending[source][older].header[7:0], dest));

      last_pick_cycle[source] = at;
      last_pick_link[source] = drop ? -1 : link;
      last_pick_drop[source] = drop;
      last_pick_lane[source] = lane;
      lanes_seen[lane] = 1;
      if (!entry.doomed) begin
        if (at - entry.accepted > latency_max)
          latency_max = at - entry.accepted;
        if (at - entry.accepted < latency_min)
          latency_min = at - entry.accepted;
      end

      if (entry.doomed) begin
        // in flight at a core reset, so only the fields are judged
      end else if (header[11:8] != 0 || header[23]) begin
        if (!drop)
          error($sformatf("lane %0d src %0d tag %0d type %0d dest %0h must drop, picked %0d", lane, source, tag, header[11:8], dest, link));
      end else begin
        // Take levels six cycles and bp_stop seven cycles before the pick shows,
        // since every stage after the bank read has a fixed delay.
        reach_options(dest, entry.accepted, options);
        up_low = up_low_history[slot(at - 6)];
        up_high = up_high_history[slot(at - 6)];
        bp = bp_history[slot(at - 7)];
        relaxed = (up_low != up_high) || (at - 6 >= relax_from && at - 6 <= relax_to) || (at < 8);
        matched[0] = 0;
        matched[1] = 0;
        expected[0] = -2;
        expected[1] = -2;
        if (relaxed) begin
          relaxed_checks++;
          foreach (options[option]) begin
            if (drop && (options[option] & up_low & ~bp) == 0)
              matched[0] = 1;
            if (!drop && link < LINKS && (options[option] & up_high & ~bp) != 0 && options[option][link] && up_high[link] && !bp[link])
              matched[0] = 1;
          end
          if (!matched[0])
            error($sformatf("lane %0d src %0d tag %0d dest %0d drop %0d link %0d is not eligible (bitmap %h up %h..%h bp %h)",
                            lane, source, tag, dest, drop, link, options[options.size() - 1], up_low, up_high, bp));
        end else begin
          exact_checks++;
          for (int hypothesis = 0; hypothesis < 2; hypothesis++) begin
            if (!hypothesis_alive[hypothesis])
              continue;
            foreach (options[option]) begin
              candidates = options[option] & up_low & ~bp;
              choice = (candidates == 0) ? -1 : select_link(candidates, hypothesis, at - 6, start[lane]);
              if (option == options.size() - 1)
                expected[hypothesis] = choice;
              if ((choice < 0 && drop) || (choice >= 0 && !drop && choice == link))
                matched[hypothesis] = 1;
            end
          end
          if (!matched[0] && !matched[1]) begin
            error($sformatf("lane %0d src %0d tag %0d dest %0d accepted %0d: got drop %0d link %0d, expected %0d (start %0d, bitmap %h, eligible %h)",
                            lane, source, tag, dest, entry.accepted, drop, link, expected[hypothesis_alive[0] ? 0 : 1], start[lane],
                            options[options.size() - 1], up_low & ~bp));
            if (!drop && link < LINKS)
              $display("       levels used: picked link %0d level %0d, expected link level %0d",
                       link, level_of(hypothesis_alive[0] ? 0 : 1, at - 6, link),
                       (expected[0] >= 0) ? level_of(hypothesis_alive[0] ? 0 : 1, at - 6, expected[0]) : -1);
          end else begin
            for (int hypothesis = 0; hypothesis < 2; hypothesis++)
              if (hypothesis_alive[hypothesis] && !matched[hypothesis]) begin
                hypothesis_alive[hypothesis] = 0;
                $display("model: cycle %0d multicast bits reach the counters %s", at,
                         hypothesis ? "one cycle after the output shows them" : "in the cycle the output shows them");
              end
          end
        end
      end

      start[lane] = (start[lane] + 1) % LINKS;
      if (!drop && link < LINKS) begin
        unicast_add[link]++;
        picks_to[link]++;
      end
    endfunction

    // Check one multicast output
    function void observe_multicast(int at, int port, int source, int tag, bit [63:0] bitmap);
      int index;
      pending_t entry;
      bit [63:0] options [$];
      bit [63:0] low;
      bit [63:0] high;
      bit matched;
      int group;

      multicast_total++;
      if (bitmap == 0)
        multicast_empty++;
      for (int link = 0; link < LINKS; link++)
        if (bitmap[link])
          multicast_add[link]++;
      index = find_pending(source, tag, 1);
      if (index < 0) begin
        error($sformatf("multicast port %0d src %0d tag %0d matches no header", port, source, tag));
        return;
      end
      entry = pending[source][index];
      pending[source].delete(index);
      group = entry.header[23:12];
      last_multicast[source] = bitmap;
      if (entry.doomed)
        return;

      // bound the mask by eligibility between acceptance and output
      low = '1;
      high = '0;
      if (at - entry.accepted + 3 < HISTORY) begin
        for (int back = entry.accepted - 1; back <= at; back++) begin
          low &= up_low_history[slot(back)] & ~bp_history[slot(back - 1)];
          high |= up_high_history[slot(back)] & ~bp_history[slot(back - 1)];
        end
      end else begin
        low = '0;
        high = '1;
      end
      group_options(group, entry.accepted, options);
      matched = 0;
      foreach (options[option])
        if ((bitmap & ~(options[option] & high)) == 0 && ((options[option] & low) & ~bitmap) == 0)
          matched = 1;
      if (!matched)
        error($sformatf("multicast port %0d src %0d tag %0d group %0d: bitmap %h, group %h, eligible %h..%h",
                        port, source, tag, group, bitmap, options[options.size() - 1], low, high));
    endfunction

    // Count and record a cycle
    function void end_cycle(int at, bit [63:0] deq, bit [63:0] bp);
      bit [63:0] deq_counted;
      int value;
      int here;

      here = slot(at);
      bp_history[here] = bp;
      deq_history[here] = deq;
      deq_counted = (at >= 2) ? deq_history[slot(at - 2)] : '0;
      for (int hypothesis = 0; hypothesis < 2; hypothesis++)
        for (int link = 0; link < LINKS; link++) begin
          value = depth[hypothesis][link] + unicast_add[link] - int'(deq_counted[link]);
          value += hypothesis ? multicast_add[link] : multicast_add_previous[link];
          if (value < 0)
            value = 0;
          if (value > DEPTH_MAX)
            value = DEPTH_MAX;
          if (in_core_clear(at))
            value = 0;
          depth[hypothesis][link] = value;
          depth_history[hypothesis][here][link] = value;
        end
      for (int link = 0; link < LINKS; link++) begin
        multicast_add_previous[link] = multicast_add[link];
        multicast_add[link] = 0;
        unicast_add[link] = 0;
      end
      shift_history[here] = in_core_clear(at) ? 0 : shift_now;

      // derive the core's link-up vector
      if (link_phase == LINK_GOING_DOWN && at >= link_down_at)
        link_phase = LINK_DOWN;
      if (fresh_armed && at >= fresh_from && (link_phase == LINK_DOWN || link_phase == LINK_GOING_DOWN))
        link_phase = LINK_WINDOW;
      if (link_phase == LINK_WINDOW && at > fresh_until) begin
        link_phase = LINK_FOLLOW;
        fresh_armed = 0;
      end
      case (link_phase)
        LINK_FOLLOW: begin
          up_low_history[here] = (at < ls_settle) ? ls_low : ls_value;
          up_high_history[here] = (at < ls_settle) ? ls_high : ls_value;
        end
        LINK_GOING_DOWN, LINK_WINDOW: begin
          up_low_history[here] = '0;
          up_high_history[here] = (at < ls_settle) ? ls_high : ls_value;
        end
        default: begin
          up_low_history[here] = '0;
          up_high_history[here] = '0;
        end
      endcase
    endfunction

    function int depth_of(int link);
      return depth[hypothesis_alive[0] ? 0 : 1][link];
    endfunction

    function bit links_settled();
      return link_phase == LINK_FOLLOW && cycle >= ls_settle;
    endfunction

    function int pending_count();
      int total;
      total = 0;
      for (int link = 0; link < LINKS; link++)
        total += pending[link].size();
      return total;
    endfunction

    function void report_pending();
      int shown;
      shown = 0;
      for (int link = 0; link < LINKS; link++)
        foreach (pending[link][index])
          if (shown < 10) begin
            error($sformatf("header lost: link %0d tag %0d type %0d dest %0h accepted in cycle %0d",
                            link, pending[link][index].header[7:0], pending[link][index].header[11:8],
                            pending[link][index].header[23:12], pending[link][index].accepted));
            shown++;
          end else
            errors++;
    endfunction

  endclass

endpackage
