// Multicast read scheduler
module fls_mc_scheduler
  import fls_pkg::*;
(
  input  logic [CLOCK_SLOTS-1:0]                   slot_clock,
  input  logic                                     reset,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0]              head_valid,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] head_group,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   head_src,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   head_tag,
  input  logic                                     write_active,
  input  logic [1:0]                               write_macro,
  output logic [TOP_LANES-1:0][MC_MACROS-1:0]              served,
  output logic [MC_MACROS-1:0]                     read_valid,
  output logic [MC_MACROS-1:0][ROW_W-1:0]          read_row,
  output logic [MC_PORTS-1:0]                      fetch_valid,
  output logic [MC_PORTS-1:0][1:0]                 fetch_macro,
  output logic [MC_PORTS-1:0][1:0]                 fetch_column,
  output logic [MC_PORTS-1:0][LINK_W-1:0]          fetch_src,
  output logic [MC_PORTS-1:0][TAG_W-1:0]           fetch_tag
);

  // column, source link and tag of a request
  localparam int PAYLOAD_W = 2 + LINK_W + TAG_W;

  logic [TOP_LANES-1:0][MC_MACROS-1:0][PAYLOAD_W-1:0] payload;
  logic [TOP_LANES-1:0][MC_MACROS-1:0]                same_row;
  logic [TOP_LANES-1:0][MC_MACROS-1:0]                hit;
  logic [TOP_LANES-1:0][MC_MACROS-1:0]                candidate;
  logic [TOP_LANES-1:0][MC_MACROS-1:0]                hit_pick;
  logic [TOP_LANES-1:0]                               has_hit;
  logic [TOP_LANES-1:0][PAYLOAD_W-1:0]                hit_payload;
  logic [TOP_LANES-1:0][1:0]                          hit_macro;
  logic [TOP_LANES-1:0][2:0]                          rank;
  logic [TOP_LANES-1:0]                               rank_served;
  logic [MC_MACROS-1:0][TOP_LANES-1:0]                primary_taken;
  logic [MC_MACROS-1:0]                               blocked;
  logic [MC_MACROS-1:0]                               open_row;
  logic [MC_MACROS-1:0][ROW_W-1:0]                    row;
  logic [MC_MACROS-1:0]                               pending;
  logic [MC_MACROS-1:0][PAYLOAD_W-1:0]                pending_payload;
  logic [1:0]                                         hit_turn;
  logic [MC_MACROS-1:0]                               hit_start;
  logic [2:0]                                         idle_count;
  logic [3:0]                                         hit_count;
  logic                                               fits;
  logic                                               upper_half;
  logic                                               upper_turn;
  logic [TOP_LANES-1:0]                               own_turn;

  // A macro written in this cycle is not read. Its pending primary and the
  // requests for its open row wait one cycle.
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_blocked
    assign blocked[macro] = write_active && write_macro == 2'(macro);
  end

  // Compare each lane's head for a macro with that macro's open row. A match
  // rides on the read of that row in this cycle and is called a hit.
  for (genvar lane = 0; lane < TOP_LANES; lane++) begin : gen_head
    for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_macro
      assign payload[lane][macro] = {head_group[lane][macro][3:2], 2'(lane / LANES),
                                     head_src[lane][macro], head_tag[lane][macro]};
      assign same_row[lane][macro] = open_row[macro]
                                   && head_group[lane][macro][GROUP_W-1:4] == row[macro];
      assign hit[lane][macro] = head_valid[lane][macro] & same_row[lane][macro] & ~blocked[macro];
      assign candidate[lane][macro] = head_valid[lane][macro] & ~same_row[lane][macro];
    end

    // take one hit of the lane, the macros in rotation
    fls_rotate_pick #(
      .WIDTH    (MC_MACROS),
      .DOWNWARD (1'b0)
    ) u_hit_pick (
      .request    (hit[lane]),
      .start_mask (hit_start),
      .grant      (hit_pick[lane]),
      .after_mask ()
    );

    assign has_hit[lane] = |hit[lane];

    // Select the hit's payload and macro from flat copies, as below.
    always_comb begin : gather_hit
      logic [MC_MACROS*PAYLOAD_W-1:0] payload_bits;
      logic [MC_MACROS-1:0] pick_bits;
      logic [PAYLOAD_W-1:0] picked_payload;
      logic [1:0] picked_macro;
      payload_bits = payload[lane];
      pick_bits = hit_pick[lane];
      picked_payload = '0;
      picked_macro = '0;
      for (int macro = 0; macro < MC_MACROS; macro++) begin
        if (pick_bits[macro]) begin
          picked_payload = picked_payload | payload_bits[macro*PAYLOAD_W +: PAYLOAD_W];
          picked_macro = picked_macro | 2'(macro);
        end
      end
      hit_payload[lane] = picked_payload;
      hit_macro[lane] = picked_macro;
    end
  end

  // Ports without a pending primary serve hits, one lane each. When all hits
  // fit, they go to the idle ports in lane order. Otherwise one half of the
  // lanes is served, each lane on its own port, so no ranking lies on the
  // path to the queues. The half with hits alternates.
  always_comb begin
    idle_count = '0;
    hit_count = '0;
    for (int port = 0; port < MC_PORTS; port++) begin
      idle_count = idle_count + 3'(!pending[port]);
    end
    for (int lane = 0; lane < TOP_LANES; lane++) begin
      hit_count = hit_count + 4'(has_hit[lane]);
    end
  end

  assign fits = hit_count <= 4'(idle_count);
  assign upper_half = (|has_hit[TOP_LANES-1:MC_PORTS]) && (upper_turn || !(|has_hit[MC_PORTS-1:0]));

  for (genvar lane = 0; lane < TOP_LANES; lane++) begin : gen_rank
    localparam int OWN_PORT = lane % MC_PORTS;

    always_comb begin
      rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        rank[lane] = rank[lane] + 3'(has_hit[lower]);
      end
    end

    assign own_turn[lane] = (lane >= MC_PORTS) == upper_half && !pending[OWN_PORT];
    assign rank_served[lane] = has_hit[lane] && (fits || own_turn[lane]);
  end

  always_ff @(posedge slot_clock[0]) begin
    if (reset) begin
      upper_turn <= 1'b0;
      hit_turn <= '0;
    end else begin
      upper_turn <= !upper_turn;
      hit_turn <= hit_turn + 2'd1;
    end
  end

  // start each lane's hit search at the macro of this cycle's turn
  assign hit_start = {MC_MACROS{1'b1}} << hit_turn;

  // Choose a new primary per macro among the lanes' heads that miss its open
  // row, the lanes in rotation.
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_choose
    logic [TOP_LANES-1:0]    request;
    logic [TOP_LANES-1:0]    grant;
    logic [TOP_LANES-1:0]    after;
    logic [TOP_LANES-1:0]    after_q;
    logic                    found;
    logic [ROW_W-1:0]        chosen_row;
    logic [PAYLOAD_W-1:0]    chosen_payload;
    logic                    open_q;
    logic                    pending_q;
    logic [ROW_W-1:0]        row_q;
    logic [PAYLOAD_W-1:0]    payload_q;

    for (genvar lane = 0; lane < TOP_LANES; lane++) begin : gen_lane
      assign request[lane] = candidate[lane][macro];
    end

    assign primary_taken[macro] = grant;

    fls_rotate_pick #(
      .WIDTH    (TOP_LANES),
      .DOWNWARD (1'b0)
    ) u_pick (
      .request    (request & {TOP_LANES{!blocked[macro]}}),
      .start_mask (after_q),
      .grant      (grant),
      .after_mask (after)
    );

    assign found = |grant;

    // Select the chosen row and payload. The loop indexes flat copies of the
    // arrays, because Icarus cannot index an inner dimension with a loop
    // variable, and the reset check runs in Icarus.
    always_comb begin : gather_chosen
      logic [TOP_LANES*MC_MACROS*GROUP_W-1:0] group_bits;
      logic [TOP_LANES*MC_MACROS*PAYLOAD_W-1:0] payload_bits;
      group_bits = head_group;
      payload_bits = payload;
      chosen_row = '0;
      chosen_payload = '0;
      for (int lane = 0; lane < TOP_LANES; lane++) begin
        if (grant[lane]) begin
          chosen_row = chosen_row | group_bits[(MC_MACROS*lane+macro)*GROUP_W+4 +: GROUP_W-4];
          chosen_payload = chosen_payload | payload_bits[(MC_MACROS*lane+macro)*PAYLOAD_W +: PAYLOAD_W];
        end
      end
    end

    // A new primary opens its row for the next cycle. Without one the row
    // stays open for later hits.
    always_ff @(posedge slot_clock[macro]) begin
      if (reset) begin
        after_q <= '1;
        open_q <= 1'b0;
        pending_q <= 1'b0;
      end else begin
        if (found) begin
          after_q <= after;
          open_q <= 1'b1;
        end
        if (!blocked[macro]) begin
          pending_q <= found;
        end
      end
      if (found) begin
        row_q <= chosen_row;
        payload_q <= chosen_payload;
      end
    end

    assign open_row[macro] = open_q;
    assign pending[macro] = pending_q;
    assign row[macro] = row_q;
    assign pending_payload[macro] = payload_q;

    // Read an open row in every cycle, so the hit search stays off the macro
    // enable. A read that no port takes is only spare.
    assign read_valid[macro] = open_row[macro] && !blocked[macro];
    assign read_row[macro] = row[macro];
  end

  // free the served entries
  for (genvar lane = 0; lane < TOP_LANES; lane++) begin : gen_served
    for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_macro
      assign served[lane][macro] = primary_taken[macro][lane] | (hit_pick[lane][macro] & rank_served[lane]);
    end
  end

  // Give each pending primary its own macro's port, and the other ports to
  // the served hits.
  for (genvar port = 0; port < MC_PORTS; port++) begin : gen_port
    logic [2:0]           idle_below;
    logic                 take_valid;
    logic [PAYLOAD_W-1:0] take_payload;
    logic [1:0]           take_macro;
    logic                 valid_q;
    logic [1:0]           macro_q;
    logic [PAYLOAD_W-1:0] payload_q;

    always_comb begin
      idle_below = '0;
      for (int lower = 0; lower < port; lower++) begin
        idle_below = idle_below + 3'(!pending[lower]);
      end
    end

    // take a served hit for this port
    always_comb begin
      take_valid = 1'b0;
      take_payload = '0;
      take_macro = '0;
      for (int lane = 0; lane < TOP_LANES; lane++) begin
        if (rank_served[lane] && (fits ? rank[lane] == idle_below : lane % MC_PORTS == port)) begin
          take_valid = 1'b1;
          take_payload = take_payload | hit_payload[lane];
          take_macro = take_macro | hit_macro[lane];
        end
      end
    end

    always_ff @(posedge slot_clock[port]) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pending[port] ? !blocked[port] : take_valid;
      end
      macro_q <= pending[port] ? 2'(port) : take_macro;
      payload_q <= pending[port] ? pending_payload[port] : take_payload;
    end

    assign fetch_valid[port] = valid_q;
    assign fetch_macro[port] = macro_q;
    assign {fetch_column[port], fetch_src[port], fetch_tag[port]} = payload_q;
  end

endmodule
