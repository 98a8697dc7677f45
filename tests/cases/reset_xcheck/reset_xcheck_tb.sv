// Four-state reset check
`timescale 1ns/1ps

`ifndef RESET_CYCLES
`define RESET_CYCLES 16
`endif

`ifndef LS_RESET_CYCLES
`define LS_RESET_CYCLES 4
`endif

module reset_xcheck_tb;

  logic          clk = 1'b0;
  logic          ls_clk = 1'b0;
  logic          test_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ls_rst_n = 1'b0;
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
  logic [63:0]   ls_up = '1;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [83:0]   scan_in = '0;
  logic [83:0]   scan_out;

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

  // run the clocks
  initial forever begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  initial forever begin
    #2.0 ls_clk = ~ls_clk;
  end

  // Release each reset 0.2 ns after an edge, so that the next edge samples
  // it cleanly. With RESET_CYCLES at 0 the core reset ends before the first
  // edge and no register sees it.
  initial begin
    repeat (`RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    $display("reset_xcheck: rst_n released at %0.3f ns after %0d clk edges", $realtime, `RESET_CYCLES);
  end

  initial begin
    repeat (`LS_RESET_CYCLES) @(posedge ls_clk);
    #0.2 ls_rst_n = 1'b1;
    $display("reset_xcheck: ls_rst_n released at %0.3f ns after %0d ls_clk edges", $realtime, `LS_RESET_CYCLES);
  end

  // find the release edge
  int edge_count = 0;
  int release_edge = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n && release_edge == 0) begin
      release_edge = edge_count;
      $display("reset_xcheck: clk edge %0d ends cycle r, the first to sample rst_n high", edge_count);
    end
  end

  // Offer a header on every link in the first cycle with ready high, while
  // the links still read as down, and another from cycle r+40, when they are
  // up. Links take turns at unicast, multicast and a reserved type, so the
  // picks include drops. One configuration word goes in with the first.
  int          header_count [64];
  logic        config_sent = 1'b0;
  int          headers_sent = 0;

  initial begin
    foreach (header_count[link])
      header_count[link] = 0;
  end

  always @(negedge clk) begin
    for (int link = 0; link < 64; link++) begin
      if (hdr_valid[link]) begin
        hdr_valid[link] = 1'b0;
        header_count[link] = header_count[link] + 1;
        headers_sent = headers_sent + 1;
      end else if (hdr_ready[link] === 1'b1
                   && (header_count[link] == 0
                       || header_count[link] == 1 && release_edge != 0 && edge_count >= release_edge + 39)) begin
        hdr_data[24*link +: 24] = {12'(link + header_count[link]), 4'((link + header_count[link]) % 3), 8'(link)};
        hdr_valid[link] = 1'b1;
      end
    end
    if (cfg_valid) begin
      cfg_valid = 1'b0;
      config_sent = 1'b1;
    end else if (!config_sent && cfg_ready === 1'b1) begin
      cfg_data = {1'b1, 4'd3, 27'd0};
      cfg_valid = 1'b1;
    end
  end

  // check every cycle from r+4 on
  int cycles = 200;
  int checked = 0;
  int failed_cycles = 0;
  int reported = 0;
  int first_failure = 0;
  int picks = 0;
  int drops = 0;
  int multicasts = 0;
  int ready_cycle = 0;
  string unknown;

  always @(negedge clk) begin
    if (release_edge != 0 && edge_count >= release_edge + 3 && checked < cycles) begin
      int offset;
      offset = edge_count - release_edge + 1;
      unknown = "";

      // collect unknown control outputs
      if ($isunknown(hdr_ready))
        unknown = {unknown, $sformatf(" hdr_ready=%h", hdr_ready)};
      if ($isunknown(cfg_ready))
        unknown = {unknown, $sformatf(" cfg_ready=%b", cfg_ready)};
      if ($isunknown(pick_valid))
        unknown = {unknown, $sformatf(" pick_valid=%b", pick_valid)};
      if ($isunknown(mc_valid))
        unknown = {unknown, $sformatf(" mc_valid=%b", mc_valid)};
      for (int lane = 0; lane < 8; lane++) begin
        if (pick_valid[lane] === 1'b1 && $isunknown(pick_drop[lane]))
          unknown = {unknown, $sformatf(" pick_drop[%0d]=%b", lane, pick_drop[lane])};
      end

      // count the outputs seen
      for (int lane = 0; lane < 8; lane++) begin
        if (pick_valid[lane] === 1'b1) begin
          picks = picks + 1;
          if (pick_drop[lane] === 1'b1)
            drops = drops + 1;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (mc_valid[port] === 1'b1)
          multicasts = multicasts + 1;
      end
      if (ready_cycle == 0 && hdr_ready === '1 && cfg_ready === 1'b1) begin
        ready_cycle = offset;
        $display("reset_xcheck: every ready high from cycle r+%0d", offset);
      end

      // report the cycle
      if (unknown != "") begin
        failed_cycles = failed_cycles + 1;
        if (first_failure == 0)
          first_failure = offset;
        if (reported < 10) begin
          $display("reset_xcheck: cycle r+%0d (%0.3f ns) unknown:%s", offset, $realtime, unknown);
          reported = reported + 1;
        end
      end
      checked = checked + 1;
      if (checked % 50 == 0)
        $display("reset_xcheck: %0d of %0d cycles checked, %0d with an unknown control output",
                 checked, cycles, failed_cycles);

      // give the verdict
      if (checked == cycles) begin
        $display("reset_xcheck: %0d headers and %0d configuration word sent, %0d picks (%0d drops), %0d multicast outputs",
                 headers_sent, config_sent, picks, drops, multicasts);
        if (failed_cycles == 0) begin
          $display("PASS reset_xcheck: no unknown control output in cycles r+4 to r+%0d", offset);
          $finish;
        end else begin
          $display("FAIL reset_xcheck: %0d of %0d cycles have an unknown control output, the first is cycle r+%0d",
                   failed_cycles, cycles, first_failure);
          $fatal(1, "unknown control output after reset");
        end
      end
    end
  end

  // stop a run that never reaches its verdict
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #((`RESET_CYCLES + cycles + 100) * 1.111 + 100.0);
    $display("FAIL reset_xcheck: no verdict by %0.3f ns, %0d cycles checked", $realtime, checked);
    $fatal(1, "time-out");
  end

endmodule
