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
  output logic [LANES-1:0][GROUP_W-1:0]     grant_dest,
  output logic [LANES-1:0][TYPE_W-1:0]      grant_type,
  output logic [LANES-1:0][SRC_W-1:0]       grant_src,
  output logic [LANES-1:0][TAG_W-1:0]       grant_tag,
  output logic [LANES-1:0]                  multicast_valid,
  output logic [LANES-1:0][GROUP_W-1:0]     multicast_group,
  output logic [LANES-1:0][SRC_W-1:0]       multicast_src,
  output logic [LANES-1:0][TAG_W-1:0]       multicast_tag
);

  localparam int POINTER_W = $clog2(PART_LINKS);
  localparam int BANK_W = $clog2(BANKS);
  localparam int FREE_W = $clog2(BANK_QUEUE + 1);
  localparam int CREDIT_W = $clog2(MC_LANE_SLOTS + 1);
  localparam int KIND_W = BANKS + 1;

  logic [LANES-1:0][CREDIT_W-1:0]    credit;
  logic [LANES-1:0]                  credit_open;
  logic                              lane_any;
  logic                              lane_both;
  logic [PART_LINKS-1:0]             start_mask;

  logic [BANKS-1:0][FREE_W-1:0]      free;
  logic [BANKS-1:0]                  bank_one;
  logic [BANKS-1:0]                  bank_two;
  logic [PART_LINKS-1:0]             head_multicast;
  logic [BANKS-1:0][PART_LINKS-1:0]  head_bank;
  logic [PART_LINKS-1:0]             head_one;
  logic [PART_LINKS-1:0]             head_two;
  logic [PART_LINKS-1:0]             request_first;
  logic [PART_LINKS-1:0]             request_after_multicast;
  logic [BANKS-1:0][PART_LINKS-1:0]  request_after_bank;

  logic [PART_LINKS-1:0]             first_grant;
  logic [PART_LINKS-1:0]             first_after;
  logic                              first_found;
  logic [PART_LINKS-1:0]             near_first;
  logic                              near_found;
  logic [PART_LINKS-1:0][KIND_W-1:0] head_kind;
  logic [KIND_W-1:0]                 first_kind;
  logic                              first_multicast;
  logic [BANKS-1:0]                  first_bank;
  logic [PART_LINKS-1:0]             after_multicast_grant;
  logic [BANKS-1:0][PART_LINKS-1:0]  after_bank_grant;
  logic [PART_LINKS-1:0]             second_grant;
  logic                              second_granted;
  logic                              second_multicast;

  logic [HDR_W-1:0]                  first_header;
  logic [HDR_W-1:0]                  second_header;
  logic [POINTER_W-1:0]              first_index;
  logic [POINTER_W-1:0]              second_index;
  logic                              lanes_crossed_next;
  logic                              lanes_crossed;
  logic [LANES-1:0]                  position_multicast;
  logic [LANES-1:0]                  grant_valid;
  logic [LANES-1:0]                  grant_multicast;
  logic [LANES-1:0][HDR_W-1:0]       grant_header;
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

  assign lane_any = credit_open[0] | credit_open[1];
  assign lane_both = credit_open[0] & credit_open[1];

  // classify the heads
  for (genvar i = 0; i < PART_LINKS; i++) begin : g_head
    assign head_multicast[i] = head_data[i][11:8] == TYPE_W'(TYPE_MULTICAST);
    assign head_one[i] = bank_one[head_data[i][14:12]];
    assign head_two[i] = bank_two[head_data[i][14:12]];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign head_bank[b][i] = ~head_multicast[i] && head_data[i][14:12] == BANK_W'(b);
    end
  end

  // A head can be granted alone when its bank has a free slot, or for a
  // multicast head, when either lane has a credit.
  assign request_first = head_valid & ((head_multicast & {PART_LINKS{lane_any}})
                                     | (~head_multicast & head_one));

  // The heads that can go with the first grant depend on its bank or lane, so
  // the second search runs once for each kind of first grant, in parallel with
  // the first search, and the first grant selects one result. After a
  // multicast grant another multicast head needs both lanes. After a unicast
  // grant to bank b a head for bank b needs two free slots.
  assign request_after_multicast = head_valid & ((head_multicast & {PART_LINKS{lane_both}})
                                               | (~head_multicast & head_one));

  for (genvar b = 0; b < BANKS; b++) begin : g_after_bank
    assign request_after_bank[b] = head_valid & ((head_multicast & {PART_LINKS{lane_any}})
                                               | (~head_multicast & ~head_bank[b] & head_one)
                                               | (head_bank[b] & {PART_LINKS{bank_two[b]}}));
  end

  // search upward for the first grant
  fls_rotate_pick #(
    .WIDTH    (PART_LINKS),
    .DOWNWARD (1'b0)
  ) u_first (
    .request    (request_first),
    .start_mask (start_mask),
    .grant      (first_grant),
    .after_mask (first_after)
  );

  // search downward for the second grant
  fls_rotate_pick #(
    .WIDTH    (PART_LINKS),
    .DOWNWARD (1'b1)
  ) u_after_multicast (
    .request    (request_after_multicast),
    .start_mask (start_mask),
    .grant      (after_multicast_grant),
    .after_mask ()
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_after_pick
    fls_rotate_pick #(
      .WIDTH    (PART_LINKS),
      .DOWNWARD (1'b1)
    ) u_after_bank (
      .request    (request_after_bank[b]),
      .start_mask (start_mask),
      .grant      (after_bank_grant[b]),
      .after_mask ()
    );
  end

  // Find the kind of the first grant with a tree beside the search, so that
  // the second search's result is selected without waiting for the grant.
  assign first_found = |request_first;
  assign near_first = request_first & start_mask;
  assign near_found = |near_first;

  for (genvar i = 0; i < PART_LINKS; i++) begin : g_kind
    assign head_kind[i][BANKS] = head_multicast[i];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign head_kind[i][b] = head_bank[b][i];
    end
  end

  always_comb begin
    logic [PART_LINKS-1:0]             found;
    logic [PART_LINKS-1:0][KIND_W-1:0] kind;
    for (int i = 0; i < PART_LINKS; i++) begin
      found[i] = near_found ? near_first[i] : request_first[i];
      kind[i] = {KIND_W{found[i]}} & head_kind[i];
    end
    for (int width = 1; width < PART_LINKS; width *= 2) begin
      for (int i = 0; i < PART_LINKS; i += 2 * width) begin
        kind[i] = kind[i] | ({KIND_W{~found[i]}} & kind[i + width]);
        found[i] = found[i] | found[i + width];
      end
    end
    first_kind = kind[0];
  end

  assign first_multicast = first_kind[BANKS];
  assign first_bank = first_kind[BANKS-1:0];

  always_comb begin
    second_grant = {PART_LINKS{first_multicast}} & after_multicast_grant;
    for (int b = 0; b < BANKS; b++) begin
      second_grant = second_grant | ({PART_LINKS{first_bank[b]}} & after_bank_grant[b]);
    end
  end

  // Drop the second grant when its search found only the first grant's head.
  // Every set that the second search reads lies inside the first search's set,
  // and the two searches run in opposite directions from one start, so they
  // meet only on a set of one head.
  assign second_granted = |second_grant & ~|(first_grant & second_grant);
  assign second_multicast = |(second_grant & head_multicast);

  assign pop = first_grant | second_grant;

  // read the granted heads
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

  // The first grant takes position 0 and the second position 1. A unicast
  // grant fills the bank slot of its position. Decode the bank before the
  // grant register to give the scheduler one flop per bank and slot.
  assign grant_valid[0] = first_found;
  assign grant_valid[1] = second_granted;
  assign grant_multicast[0] = first_multicast;
  assign grant_multicast[1] = second_multicast;
  assign grant_header[0] = first_header;
  assign grant_header[1] = second_header;

  for (genvar s = 0; s < LANES; s++) begin : g_hit
    assign multicast_next[s] = grant_valid[s] & grant_multicast[s];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign hit_next[s][b] = grant_valid[s] && !grant_multicast[s] && grant_header[s][14:12] == BANK_W'(b);
    end
  end

  // A multicast grant goes to the lane of its position unless that lane has
  // no credit. The crossing is decided from the first grant's kind alone and
  // applied after the grant register to keep it off the grant path.
  assign lanes_crossed_next = first_multicast ? ~credit_open[0] : ~credit_open[1];

  // grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_hit <= '0;
      position_multicast <= '0;
    end else begin
      slot_hit <= hit_next;
      position_multicast <= multicast_next;
    end
  end

  always_ff @(posedge clk) begin
    lanes_crossed <= lanes_crossed_next;
    grant_dest[0] <= first_header[23:12];
    grant_type[0] <= first_header[11:8];
    grant_tag[0] <= first_header[7:0];
    grant_src[0] <= first_index;
    grant_dest[1] <= second_header[23:12];
    grant_type[1] <= second_header[11:8];
    grant_tag[1] <= second_header[7:0];
    grant_src[1] <= second_index;
  end

  // place the multicast grants on their lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign multicast_valid[l] = lanes_crossed ? position_multicast[LANES-1-l] : position_multicast[l];
    assign multicast_group[l] = lanes_crossed ? grant_dest[LANES-1-l] : grant_dest[l];
    assign multicast_src[l] = lanes_crossed ? grant_src[LANES-1-l] : grant_src[l];
    assign multicast_tag[l] = lanes_crossed ? grant_tag[LANES-1-l] : grant_tag[l];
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

  // move the start past the first grant
  always_ff @(posedge clk) begin
    if (reset) begin
      start_mask <= '1;
    end else if (first_found) begin
      start_mask <= first_after;
    end
  end

endmodule
