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

  // A queued request without its macro, which the queue holding it implies
  localparam int REQUEST_W = GROUP_W - 2 + SRC_W + TAG_W;
  localparam int STORE_SLOTS = MC_LANE_SLOTS - 2;
  localparam int COUNT_W = $clog2(MC_LANE_SLOTS + 1);

  logic [MC_MACROS-1:0][1:0]                view_valid;
  logic [MC_MACROS-1:0][1:0][REQUEST_W-1:0] view_entry;
  logic [STORE_SLOTS-1:0]                   store_valid;
  logic [STORE_SLOTS-1:0][1:0]              store_macro;
  logic [STORE_SLOTS-1:0][REQUEST_W-1:0]    store_entry;
  logic [STORE_SLOTS-1:0][STORE_SLOTS-1:0]  store_older;
  logic [MC_MACROS-1:0]                     served_q;
  logic [REQUEST_W-1:0]                     request;
  logic [1:0]                               request_macro;
  logic [MC_MACROS-1:0]                     room;
  logic [MC_MACROS-1:0]                     stored;
  logic [MC_MACROS-1:0][STORE_SLOTS-1:0]    oldest;
  logic [MC_MACROS-1:0]                     move;
  logic [MC_MACROS-1:0]                     bypass;
  logic [MC_MACROS-1:0][REQUEST_W-1:0]      moved_entry;
  logic [STORE_SLOTS-1:0]                   leaving;
  logic [STORE_SLOTS-1:0]                   free;
  logic [STORE_SLOTS-1:0]                   write;
  logic                                     to_store;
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

  // Find the oldest stored entry of each macro. Slot i is older than slot j
  // where store_older[i][j] is set.
  always_comb begin
    for (int macro = 0; macro < MC_MACROS; macro++) begin
      for (int slot = 0; slot < STORE_SLOTS; slot++) begin
        oldest[macro][slot] = store_valid[slot] && store_macro[slot] == 2'(macro);
        for (int other = 0; other < STORE_SLOTS; other++) begin
          if (other != slot && store_valid[other] && store_macro[other] == 2'(macro)
              && store_older[other][slot]) begin
            oldest[macro][slot] = 1'b0;
          end
        end
      end
      stored[macro] = |oldest[macro];
    end
  end

  // Refill each macro's two view entries from the store, or straight from
  // the request when the store holds nothing older for that macro.
  always_comb begin
    leaving = '0;
    for (int macro = 0; macro < MC_MACROS; macro++) begin
      room[macro] = !(view_valid[macro][1] && !served_q[macro]);
      move[macro] = room[macro] && stored[macro];
      bypass[macro] = room[macro] && !stored[macro] && request_valid && request_macro == 2'(macro);
      moved_entry[macro] = '0;
      for (int slot = 0; slot < STORE_SLOTS; slot++) begin
        if (oldest[macro][slot]) begin
          moved_entry[macro] = moved_entry[macro] | store_entry[slot];
        end
      end
      if (move[macro]) begin
        leaving = leaving | oldest[macro];
      end
    end
  end

  // store the request in the lowest free slot, which may be one just left
  assign to_store = request_valid && !(|bypass);
  assign free = ~store_valid | leaving;

  always_comb begin
    logic taken;
    taken = !to_store;
    for (int slot = 0; slot < STORE_SLOTS; slot++) begin
      write[slot] = !taken && free[slot];
      taken = taken || free[slot];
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
      assert (!to_store || (|free));
      assert ((served & ~head_valid) == '0);
    end
  end
`endif

  // shift each view past its served entry and append behind the last kept one
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_view
    logic [1:0]           kept;
    logic                 incoming;
    logic [REQUEST_W-1:0] incoming_entry;

    assign kept = served_q[macro] ? {1'b0, view_valid[macro][1]} : view_valid[macro];
    assign incoming = move[macro] | bypass[macro];
    assign incoming_entry = move[macro] ? moved_entry[macro] : request;

    always_ff @(posedge clk) begin
      if (reset) begin
        view_valid[macro] <= '0;
      end else begin
        view_valid[macro] <= kept | {incoming & kept[0], incoming & ~kept[0]};
      end
    end

    always_ff @(posedge clk) begin
      if (incoming && !kept[0]) begin
        view_entry[macro][0] <= incoming_entry;
      end else if (served_q[macro]) begin
        view_entry[macro][0] <= view_entry[macro][1];
      end
      if (incoming && kept[0]) begin
        view_entry[macro][1] <= incoming_entry;
      end
    end
  end

  // Keep the store's age order. A written slot is younger than every other.
  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= '0;
    end else begin
      store_valid <= (store_valid & ~leaving) | write;
    end
  end

  for (genvar slot = 0; slot < STORE_SLOTS; slot++) begin : gen_store
    always_ff @(posedge clk) begin
      if (write[slot]) begin
        store_macro[slot] <= request_macro;
        store_entry[slot] <= request;
      end
    end

    for (genvar other = 0; other < STORE_SLOTS; other++) begin : gen_age
      if (other < slot) begin : gen_lower
        logic older_q;

        always_ff @(posedge clk) begin
          if (write[slot]) begin
            older_q <= 1'b0;
          end else if (write[other]) begin
            older_q <= 1'b1;
          end
        end

        assign store_older[slot][other] = older_q;
      end else if (other > slot) begin : gen_upper
        assign store_older[slot][other] = !store_older[other][slot];
      end else begin : gen_self
        assign store_older[slot][other] = 1'b0;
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
