// Multicast scheduler fed with and without the fields of empty heads
module fls_mc_scheduler_gold
  import fls_pkg::*;
(
  input  logic [CLOCK_SLOTS-1:0]                 slot_clock,
  input  logic                                   reset,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0]              head_valid,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] head_group,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   head_src,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   head_tag,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] empty_group,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   empty_src,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   empty_tag,
  input  logic                                   write_active,
  input  logic [1:0]                             write_macro,
  output logic [TOP_LANES-1:0][MC_MACROS-1:0]              served,
  output logic [MC_MACROS-1:0]                   read_valid,
  output logic [MC_MACROS-1:0][ROW_W-1:0]        read_row,
  output logic [MC_PORTS-1:0]                    fetch_valid,
  output logic [MC_PORTS-1:0][1:0]               fetch_macro,
  output logic [MC_PORTS-1:0][1:0]               fetch_column,
  output logic [MC_PORTS-1:0][LINK_W-1:0]        fetch_src,
  output logic [MC_PORTS-1:0][TAG_W-1:0]         fetch_tag
);

  fls_mc_scheduler u_scheduler (
    .slot_clock   (slot_clock),
    .reset        (reset),
    .head_valid   (head_valid),
    .head_group   (head_group),
    .head_src     (head_src),
    .head_tag     (head_tag),
    .write_active (write_active),
    .write_macro  (write_macro),
    .served       (served),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .fetch_valid  (fetch_valid),
    .fetch_macro  (fetch_macro),
    .fetch_column (fetch_column),
    .fetch_src    (fetch_src),
    .fetch_tag    (fetch_tag)
  );

endmodule

module fls_mc_scheduler_gate
  import fls_pkg::*;
(
  input  logic [CLOCK_SLOTS-1:0]                 slot_clock,
  input  logic                                   reset,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0]              head_valid,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] head_group,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   head_src,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   head_tag,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] empty_group,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   empty_src,
  input  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   empty_tag,
  input  logic                                   write_active,
  input  logic [1:0]                             write_macro,
  output logic [TOP_LANES-1:0][MC_MACROS-1:0]              served,
  output logic [MC_MACROS-1:0]                   read_valid,
  output logic [MC_MACROS-1:0][ROW_W-1:0]        read_row,
  output logic [MC_PORTS-1:0]                    fetch_valid,
  output logic [MC_PORTS-1:0][1:0]               fetch_macro,
  output logic [MC_PORTS-1:0][1:0]               fetch_column,
  output logic [MC_PORTS-1:0][LINK_W-1:0]        fetch_src,
  output logic [MC_PORTS-1:0][TAG_W-1:0]         fetch_tag
);

  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] shown_group;
  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   shown_src;
  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   shown_tag;

  // Replace the fields of every empty head. The macro bits stay, because a
  // lane ties them to the head's macro.
  for (genvar lane = 0; lane < TOP_LANES; lane++) begin : gen_shown
    for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_macro
      assign shown_group[lane][macro] = head_valid[lane][macro] ? head_group[lane][macro]
                                                                : {empty_group[lane][macro][GROUP_W-1:2], 2'(macro)};
      assign shown_src[lane][macro] = head_valid[lane][macro] ? head_src[lane][macro]
                                                              : empty_src[lane][macro];
      assign shown_tag[lane][macro] = head_valid[lane][macro] ? head_tag[lane][macro]
                                                              : empty_tag[lane][macro];
    end
  end

  fls_mc_scheduler u_scheduler (
    .slot_clock   (slot_clock),
    .reset        (reset),
    .head_valid   (head_valid),
    .head_group   (shown_group),
    .head_src     (shown_src),
    .head_tag     (shown_tag),
    .write_active (write_active),
    .write_macro  (write_macro),
    .served       (served),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .fetch_valid  (fetch_valid),
    .fetch_macro  (fetch_macro),
    .fetch_column (fetch_column),
    .fetch_src    (fetch_src),
    .fetch_tag    (fetch_tag)
  );

endmodule
