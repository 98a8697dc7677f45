// Multicast lane queue mutant against the original
module fls_mc_lane_pair
  import fls_pkg::*;
(
  input logic               clk,
  input logic               reset,
  input logic               request_valid,
  input logic [GROUP_W-1:0] request_group,
  input logic [SRC_W-1:0]   request_src,
  input logic [TAG_W-1:0]   request_tag,
  input logic [MC_MACROS-1:0] served
);

  logic                    first_step;
  logic                    original_credit;
  logic                    mutant_credit;
  logic [MC_MACROS-1:0]              original_valid;
  logic [MC_MACROS-1:0]              mutant_valid;
  logic [MC_MACROS-1:0][GROUP_W-1:0] original_group;
  logic [MC_MACROS-1:0][GROUP_W-1:0] mutant_group;
  logic [MC_MACROS-1:0][SRC_W-1:0]   original_src;
  logic [MC_MACROS-1:0][SRC_W-1:0]   mutant_src;
  logic [MC_MACROS-1:0][TAG_W-1:0]   original_tag;
  logic [MC_MACROS-1:0][TAG_W-1:0]   mutant_tag;

  // both queues on the same inputs
  fls_mc_lane u_original (
    .clk           (clk),
    .reset         (reset),
    .request_valid (request_valid),
    .request_group (request_group),
    .request_src   (request_src),
    .request_tag   (request_tag),
    .served        (served),
    .head_valid    (original_valid),
    .head_group    (original_group),
    .head_src      (original_src),
    .head_tag      (original_tag),
    .credit        (original_credit)
  );

  fls_mc_lane_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .request_valid (request_valid),
    .request_group (request_group),
    .request_src   (request_src),
    .request_tag   (request_tag),
    .served        (served),
    .head_valid    (mutant_valid),
    .head_group    (mutant_group),
    .head_src      (mutant_src),
    .head_tag      (mutant_tag),
    .credit        (mutant_credit)
  );

  // start both copies from one state
  fls_initial_step u_first (
    .active (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (u_original.view_valid == u_mutant.view_valid);
      assume (u_original.spill_valid == u_mutant.spill_valid);
      assume (u_original.served_q == u_mutant.served_q);
      assume (u_original.pending == u_mutant.pending);
      assume (original_credit == mutant_credit);
      assume (u_original.view_entry == u_mutant.view_entry);
      assume (u_original.spill_macro == u_mutant.spill_macro);
      assume (u_original.spill_entry == u_mutant.spill_entry);
    end
  end

  // compare what the scheduler and the partition can see
  always_comb begin
    assert (original_credit == mutant_credit);
    assert (original_valid == mutant_valid);
    for (int macro = 0; macro < MC_MACROS; macro++) begin
      if (original_valid[macro]) begin
        assert (original_group[macro] == mutant_group[macro]);
        assert (original_src[macro] == mutant_src[macro]);
        assert (original_tag[macro] == mutant_tag[macro]);
      end
    end
  end

  // Hold the valid entries equal, which makes the comparison inductive.
  // Entries whose valid bit is low may differ.
  always_comb begin
    assert (u_original.view_valid == u_mutant.view_valid);
    assert (u_original.spill_valid == u_mutant.spill_valid);
    assert (u_original.served_q == u_mutant.served_q);
    assert (u_original.pending == u_mutant.pending);
    for (int macro = 0; macro < MC_MACROS; macro++) begin
      for (int index = 0; index < 2; index++) begin
        if (u_original.view_valid[macro][index]) begin
          assert (u_original.view_entry[macro][index] == u_mutant.view_entry[macro][index]);
        end
      end
    end
    for (int slot = 0; slot < MC_LANE_SLOTS - 2; slot++) begin
      if (u_original.spill_valid[slot]) begin
        assert (u_original.spill_macro[slot] == u_mutant.spill_macro[slot]);
        assert (u_original.spill_entry[slot] == u_mutant.spill_entry[slot]);
      end
    end
  end

endmodule
