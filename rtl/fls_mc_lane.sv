// Multicast request lane queue
module fls_mc_lane
  import fls_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            request_valid,
  input  logic [GROUP_W-1:0]              request_group,
  input  logic [SRC_W-1:0]                request_src,
  input  logic [TAG_W-1:0]                request_tag,
  input  logic [MC_MACROS-1:0]            served,
  output logic [MC_MACROS-1:0]            head_valid,
  output logic [MC_MACROS-1:0][GROUP_W-1:0] head_group,
  output logic [MC_MACROS-1:0][SRC_W-1:0] head_src,
  output logic [MC_MACROS-1:0][TAG_W-1:0] head_tag,
  output logic                            credit
);

  // A queued request without its macro, which the view holding it implies
  localparam int REQUEST_W = GROUP_W - 2 + SRC_W + TAG_W;
  localparam int SPILL_SLOTS = MC_LANE_SLOTS - 2;
  localparam int COUNT_W = $clog2(MC_LANE_SLOTS + 1);

  logic [MC_MACROS-1:0][1:0]                view_valid;
  logic [MC_MACROS-1:0][1:0][REQUEST_W-1:0] view_entry;
  logic [SPILL_SLOTS-1:0]                   spill_valid;
  logic [SPILL_SLOTS-1:0][1:0]              spill_macro;
  logic [SPILL_SLOTS-1:0][REQUEST_W-1:0]    spill_entry;
  logic [MC_MACROS-1:0]                     served_q;
  logic [REQUEST_W-1:0]                     request;
  logic [1:0]                               request_macro;
  logic [MC_MACROS-1:0]                     room;
  logic [MC_MACROS-1:0]                     spilled;
  logic [MC_MACROS-1:0]                     move;
  logic [MC_MACROS-1:0]                     bypass;
  logic                                     leave;
  logic                                     to_spill;
  logic [SPILL_SLOTS-1:0]                   kept;
  logic [SPILL_SLOTS-1:0]                   append;
  logic                                     returning;
  logic [COUNT_W-1:0]                       pending;
  logic [COUNT_W-1:0]                       served_count;

  assign request = {request_group[GROUP_W-1:2], request_src, request_tag};
  assign request_macro = request_group[1:0];

  // Register the served heads and drop them in the next cycle, which keeps
  // the scheduler's decision off the queue update. Until then each head skips
  // to the second entry of its macro.
  always_ff @(posedge clk) begin
    if (reset) begin
      served_q <= '0;
    end else begin
      served_q <= served;
    end
  end

  // present the oldest entry of each macro not yet served
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_head
    logic [REQUEST_W-1:0] shown;

    assign head_valid[macro] = served_q[macro] ? view_valid[macro][1] : view_valid[macro][0];
    assign shown = served_q[macro] ? view_entry[macro][1] : view_entry[macro][0];
    assign {head_group[macro][GROUP_W-1:2], head_src[macro], head_tag[macro]} = shown;
    assign head_group[macro][1:0] = 2'(macro);
  end

  // Each macro's view takes the spill queue's oldest entry when that is for
  // the macro, or the request when the spill queue holds none for it. A
  // request that finds no room waits in the spill queue in arrival order.
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_route
    logic [SPILL_SLOTS-1:0] match;

    for (genvar slot = 0; slot < SPILL_SLOTS; slot++) begin : gen_slot
      assign match[slot] = spill_valid[slot] && spill_macro[slot] == 2'(macro);
    end

    assign spilled[macro] = |match;
    assign room[macro] = !(view_valid[macro][1] && !served_q[macro]);
    assign move[macro] = room[macro] && match[0];
    assign bypass[macro] = room[macro] && !spilled[macro] && request_valid && request_macro == 2'(macro);
  end

  assign leave = |move;
  assign to_spill = request_valid && !(|bypass);

  // shift the spill queue past a leaving entry and append behind the last kept one
  always_comb begin
    kept = leave ? spill_valid >> 1 : spill_valid;
    append[0] = to_spill & ~kept[0];
    for (int slot = 1; slot < SPILL_SLOTS; slot++) begin
      append[slot] = to_spill & ~kept[slot] & kept[slot - 1];
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops may start at any value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // credits guarantee a free slot, and only shown heads are served
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!to_spill || !kept[SPILL_SLOTS-1]);
      assert ((served & ~head_valid) == '0);
    end
  end
`endif

  // shift each view past its served entry and append behind the last kept one
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_view
    logic [1:0]           view_kept;
    logic                 incoming;
    logic [REQUEST_W-1:0] incoming_entry;

    assign view_kept = served_q[macro] ? {1'b0, view_valid[macro][1]} : view_valid[macro];
    assign incoming = move[macro] | bypass[macro];
    assign incoming_entry = move[macro] ? spill_entry[0] : request;

    always_ff @(posedge clk) begin
      if (reset) begin
        view_valid[macro] <= '0;
      end else begin
        view_valid[macro] <= view_kept | {incoming & view_kept[0], incoming & ~view_kept[0]};
      end
    end

    always_ff @(posedge clk) begin
      if (incoming && !view_kept[0]) begin
        view_entry[macro][0] <= incoming_entry;
      end else if (served_q[macro]) begin
        view_entry[macro][0] <= view_entry[macro][1];
      end
      if (incoming && view_kept[0]) begin
        view_entry[macro][1] <= incoming_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_valid <= '0;
    end else begin
      spill_valid <= kept | append;
    end
  end

  for (genvar slot = 0; slot < SPILL_SLOTS; slot++) begin : gen_spill
    always_ff @(posedge clk) begin
      if (append[slot]) begin
        spill_macro[slot] <= request_macro;
        spill_entry[slot] <= request;
      end else if (leave && slot < SPILL_SLOTS - 1) begin
        spill_macro[slot] <= spill_macro[(slot + 1) % SPILL_SLOTS];
        spill_entry[slot] <= spill_entry[(slot + 1) % SPILL_SLOTS];
      end
    end
  end

  // return one credit a cycle and owe the rest
  always_comb begin
    served_count = '0;
    for (int macro = 0; macro < MC_MACROS; macro++) begin
      served_count = served_count + COUNT_W'(served_q[macro]);
    end
  end

  assign returning = (|served_q) | (pending != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      credit <= 1'b0;
    end else begin
      pending <= pending + served_count - COUNT_W'(returning);
      credit <= returning;
    end
  end

endmodule
