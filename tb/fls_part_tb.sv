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
    .mcr_credit (2'b00),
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

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "tbl_reset": run_tbl_reset();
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
