// Two-grant header arbiter
module fls_arbiter
  import fls_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [PART_LINKS-1:0]             head_valid,
  input  logic [PART_LINKS-1:0][HDR_W-1:0]  head_data,
  output logic [PART_LINKS-1:0]             pop,
  input  logic [BANKS-1:0][2:0]             queue_count,
  input  logic [LANES-1:0]                  credit_return,
  output logic [LANES-1:0][BANKS-1:0]       slot_hit,
  output logic [LANES-1:0]                  multicast_valid,
  output logic [LANES-1:0][GROUP_W-1:0]     grant_dest,
  output logic [LANES-1:0][TYPE_W-1:0]      grant_type,
  output logic [LANES-1:0][SRC_W-1:0]       grant_src,
  output logic [LANES-1:0][TAG_W-1:0]       grant_tag
);

  localparam int POINTER_W = $clog2(PART_LINKS);
  localparam int BANK_W = $clog2(BANKS);
  localparam int FREE_W = $clog2(BANK_QUEUE + 1);
  localparam int CREDIT_W = $clog2(MC_LANE_SLOTS + 1);

  logic [LANES-1:0][CREDIT_W-1:0]    credit;
  logic [LANES-1:0]                  credit_open;
  logic [PART_LINKS-1:0]             start_mask;

  logic [BANKS-1:0][FREE_W-1:0]      free;
  logic [BANKS-1:0]                  bank_one;
  logic [BANKS-1:0]                  bank_two;
  logic [PART_LINKS-1:0]             head_multicast;
  logic [PART_LINKS-1:0]             head_one;
  logic [PART_LINKS-1:0]             head_two;
  logic [PART_LINKS-1:0]             request_first;
  logic [PART_LINKS-1:0]             request_second;

  logic [PART_LINKS-1:0]             first_grant;
  logic [POINTER_W-1:0]              first_index;
  logic [PART_LINKS-1:0]             first_after;
  logic                              first_found;
  logic [PART_LINKS-1:0]             second_grant;
  logic [POINTER_W-1:0]              second_index;
  logic [PART_LINKS-1:0]             second_after;
  logic                              second_found;

  logic [HDR_W-1:0]                  first_header;
  logic [HDR_W-1:0]                  second_header;
  logic                              first_multicast;
  logic                              second_multicast;
  logic                              second_granted;
  logic [LANES-1:0]                  slot_next;
  logic [LANES-1:0][BANKS-1:0]       hit_next;
  logic [LANES-1:0]                  multicast_next;
  logic [BANKS-1:0][FREE_W-1:0]      reserve;

  // Count the free slots of each bank from its queue and the grant register. A
  // slot is reserved while its request waits in either place and is returned
  // when the read issues.
  for (genvar b = 0; b < BANKS; b++) begin : g_free
    assign free[b] = FREE_W'(BANK_QUEUE) - FREE_W'(queue_count[b])
                   - FREE_W'(slot_hit[0][b]) - FREE_W'(slot_hit[1][b]);
    assign bank_one[b] = free[b] != '0;
    assign bank_two[b] = free[b] > FREE_W'(1);
  end

  // classify the heads
  for (genvar i = 0; i < PART_LINKS; i++) begin : g_head
    assign head_multicast[i] = head_data[i][11:8] == TYPE_W'(TYPE_MULTICAST);
    assign head_one[i] = bank_one[head_data[i][14:12]];
    assign head_two[i] = bank_two[head_data[i][14:12]];
  end

  // The second grant only takes a bank with two free slots. Two grants to one
  // bank then need no check between them. A multicast head needs a credit on the
  // lane of its grant.
  assign request_first = head_valid & ((head_multicast & {PART_LINKS{credit_open[0]}})
                                     | (~head_multicast & head_one));
  assign request_second = head_valid & ((head_multicast & {PART_LINKS{credit_open[1]}})
                                      | (~head_multicast & head_two));

  // search upward and downward in parallel
  fls_rotate_pick #(
    .WIDTH    (PART_LINKS),
    .DOWNWARD (1'b0)
  ) u_first (
    .request    (request_first),
    .start_mask (start_mask),
    .grant      (first_grant),
    .after_mask (first_after)
  );

  fls_rotate_pick #(
    .WIDTH    (PART_LINKS),
    .DOWNWARD (1'b1)
  ) u_second (
    .request    (request_second),
    .start_mask (start_mask),
    .grant      (second_grant),
    .after_mask (second_after)
  );

  assign first_found = |request_first;
  assign second_found = |request_second;

  // select the granted heads
  always_comb begin
    first_header = '0;
    second_header = '0;
    first_index = '0;
    second_index = '0;
    for (int i = 0; i < PART_LINKS; i++) begin
      first_header = first_header | ({HDR_W{first_grant[i]}} & head_data[i]);
      second_header = second_header | ({HDR_W{second_grant[i]}} & head_data[i]);
      first_index = first_index | ({POINTER_W{first_grant[i]}} & POINTER_W'(i));
      second_index = second_index | ({POINTER_W{second_grant[i]}} & POINTER_W'(i));
    end
  end

  assign first_multicast = |(first_grant & head_multicast);
  assign second_multicast = |(second_grant & head_multicast);

  // Drop the second grant when both searches found one link. Its pop is already
  // covered by the first grant.
  assign second_granted = second_found & ~|(first_grant & second_grant);

  assign pop = first_grant | second_grant;

  // sort grants into bank slots and multicast lanes
  assign slot_next[0] = first_found & ~first_multicast;
  assign slot_next[1] = second_granted & ~second_multicast;
  assign multicast_next[0] = first_found & first_multicast;
  assign multicast_next[1] = second_granted & second_multicast;

  // Decode the bank of each slot before the grant register to give the
  // scheduler one flop per bank and slot.
  for (genvar b = 0; b < BANKS; b++) begin : g_hit
    assign hit_next[0][b] = slot_next[0] && first_header[14:12] == BANK_W'(b);
    assign hit_next[1][b] = slot_next[1] && second_header[14:12] == BANK_W'(b);
  end

  // grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_hit <= '0;
      multicast_valid <= '0;
    end else begin
      slot_hit <= hit_next;
      multicast_valid <= multicast_next;
    end
  end

  always_ff @(posedge clk) begin
    grant_dest[0] <= first_header[23:12];
    grant_type[0] <= first_header[11:8];
    grant_tag[0] <= first_header[7:0];
    grant_src[0] <= first_index;
    grant_dest[1] <= second_header[23:12];
    grant_type[1] <= second_header[11:8];
    grant_tag[1] <= second_header[7:0];
    grant_src[1] <= second_index;
  end

  // check for slot-count underflow
  for (genvar b = 0; b < BANKS; b++) begin : g_reserve
    assign reserve[b] = FREE_W'(hit_next[0][b]) + FREE_W'(hit_next[1][b]);
  end

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops may start at any value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (free[b] >= reserve[b]);
      end
    end
  end
`endif

  // Take a lane's credit one cycle after its grant, from the grant register, to
  // keep the grant decision off the counter. The open check allows for that grant.
  for (genvar l = 0; l < LANES; l++) begin : g_credit
    assign credit_open[l] = credit[l] > CREDIT_W'(multicast_valid[l]);
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        credit[l] <= CREDIT_W'(MC_LANE_SLOTS);
      end else begin
        credit[l] <= credit[l] - CREDIT_W'(multicast_valid[l]) + CREDIT_W'(credit_return[l]);
      end
    end
  end

  // Move the start past the first grant, or past a lone second grant so that the
  // downward search also rotates. A lone second grant is never dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_mask <= '1;
    end else if (first_found) begin
      start_mask <= first_after;
    end else if (second_found) begin
      start_mask <= second_after;
    end
  end

endmodule
