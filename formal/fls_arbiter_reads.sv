// Arbiter fed with and without the data of empty heads
module fls_arbiter_gold
  import fls_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [PART_LINKS-1:0]             head_valid,
  input  logic [PART_LINKS-1:0][HDR_W-1:0]  head_data,
  input  logic [PART_LINKS-1:0][HDR_W-1:0]  empty_data,
  input  logic [BANKS-1:0][2:0]             queue_count,
  input  logic [LANES-1:0]                  credit_return,
  output logic [PART_LINKS-1:0]             pop,
  output logic [PART_LINKS-1:0]             stray_pop,
  output logic [LANES-1:0][BANKS-1:0]       slot_hit,
  output logic [LANES-1:0]                  multicast_valid,
  output logic [LANES-1:0][GROUP_W-1:0]     grant_dest,
  output logic [LANES-1:0][TYPE_W-1:0]      grant_type,
  output logic [LANES-1:0][SRC_W-1:0]       grant_src,
  output logic [LANES-1:0][TAG_W-1:0]       grant_tag,
  output logic [LANES-1:0][GROUP_W-1:0]     multicast_group,
  output logic [LANES-1:0][SRC_W-1:0]       multicast_src,
  output logic [LANES-1:0][TAG_W-1:0]       multicast_tag
);

  fls_arbiter u_arbiter (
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
    .grant_tag       (grant_tag),
    .multicast_group (multicast_group),
    .multicast_src   (multicast_src),
    .multicast_tag   (multicast_tag)
  );

  // pops of empty heads
  assign stray_pop = pop & ~head_valid;

endmodule

module fls_arbiter_gate
  import fls_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [PART_LINKS-1:0]             head_valid,
  input  logic [PART_LINKS-1:0][HDR_W-1:0]  head_data,
  input  logic [PART_LINKS-1:0][HDR_W-1:0]  empty_data,
  input  logic [BANKS-1:0][2:0]             queue_count,
  input  logic [LANES-1:0]                  credit_return,
  output logic [PART_LINKS-1:0]             pop,
  output logic [PART_LINKS-1:0]             stray_pop,
  output logic [LANES-1:0][BANKS-1:0]       slot_hit,
  output logic [LANES-1:0]                  multicast_valid,
  output logic [LANES-1:0][GROUP_W-1:0]     grant_dest,
  output logic [LANES-1:0][TYPE_W-1:0]      grant_type,
  output logic [LANES-1:0][SRC_W-1:0]       grant_src,
  output logic [LANES-1:0][TAG_W-1:0]       grant_tag,
  output logic [LANES-1:0][GROUP_W-1:0]     multicast_group,
  output logic [LANES-1:0][SRC_W-1:0]       multicast_src,
  output logic [LANES-1:0][TAG_W-1:0]       multicast_tag
);

  logic [PART_LINKS-1:0][HDR_W-1:0] shown_data;

  // replace the data of every empty head
  for (genvar i = 0; i < PART_LINKS; i++) begin : g_shown
    assign shown_data[i] = head_valid[i] ? head_data[i] : empty_data[i];
  end

  fls_arbiter u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_data       (shown_data),
    .pop             (pop),
    .queue_count     (queue_count),
    .credit_return   (credit_return),
    .slot_hit        (slot_hit),
    .multicast_valid (multicast_valid),
    .grant_dest      (grant_dest),
    .grant_type      (grant_type),
    .grant_src       (grant_src),
    .grant_tag       (grant_tag),
    .multicast_group (multicast_group),
    .multicast_src   (multicast_src),
    .multicast_tag   (multicast_tag)
  );

  // The gate never pops an empty head, so the proof holds the gold to that.
  assign stray_pop = '0;

endmodule
