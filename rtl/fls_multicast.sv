// Multicast lookup
module fls_multicast
  import fls_pkg::*;
(
  input  logic [CLOCK_SLOTS-1:0]            slot_clock,
  input  logic                              reset,
  input  logic [TOP_LANES-1:0]              mcr_valid,
  input  logic [TOP_LANES-1:0][GROUP_W-1:0] mcr_group,
  input  logic [TOP_LANES-1:0][SRC_W-1:0]   mcr_src,
  input  logic [TOP_LANES-1:0][TAG_W-1:0]   mcr_tag,
  output logic [TOP_LANES-1:0]              mcr_credit,
  input  logic [LINKS-1:0]                  eligible,
  input  logic                              write_active,
  input  logic [1:0]                        write_macro,
  input  logic [ROW_W-1:0]                  write_row,
  input  logic [MC_ROW_W-1:0]               write_data,
  output logic [MC_PORTS-1:0]               mc_valid,
  output logic [MC_PORTS-1:0][LINK_W-1:0]   mc_src,
  output logic [MC_PORTS-1:0][TAG_W-1:0]    mc_tag,
  output logic [MC_PORTS-1:0][LINKS-1:0]    mc_bitmap
);

  localparam int COLUMNS = MC_ROW_W / LINKS;

  logic [TOP_LANES-1:0][MC_MACROS-1:0]              head_valid;
  logic [TOP_LANES-1:0][MC_MACROS-1:0][GROUP_W-1:0] head_group;
  logic [TOP_LANES-1:0][MC_MACROS-1:0][SRC_W-1:0]   head_src;
  logic [TOP_LANES-1:0][MC_MACROS-1:0][TAG_W-1:0]   head_tag;
  logic [TOP_LANES-1:0][MC_MACROS-1:0]              served;
  logic [MC_MACROS-1:0]                   read_valid;
  logic [MC_MACROS-1:0][ROW_W-1:0]        read_row;
  logic [MC_MACROS-1:0][MC_ROW_W-1:0]     read_data;
  logic [MC_MACROS*COLUMNS-1:0][LINKS-1:0] piece;
  logic [MC_PORTS-1:0]                    fetch_valid;
  logic [MC_PORTS-1:0][1:0]               fetch_macro;
  logic [MC_PORTS-1:0][1:0]               fetch_column;
  logic [MC_PORTS-1:0][LINK_W-1:0]        fetch_src;
  logic [MC_PORTS-1:0][TAG_W-1:0]         fetch_tag;

  // queue each lane's requests
  for (genvar lane = 0; lane < TOP_LANES; lane++) begin : gen_lane
    fls_mc_lane u_lane (
      .clk           (slot_clock[lane / LANES]),
      .reset         (reset),
      .request_valid (mcr_valid[lane]),
      .request_group (mcr_group[lane]),
      .request_src   (mcr_src[lane]),
      .request_tag   (mcr_tag[lane]),
      .served        (served[lane]),
      .head_valid    (head_valid[lane]),
      .head_group    (head_group[lane]),
      .head_src      (head_src[lane]),
      .head_tag      (head_tag[lane]),
      .credit        (mcr_credit[lane])
    );
  end

  // choose the reads and fill the ports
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

  // read or write each macro, the write first
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_macro
    logic writing;

    assign writing = write_active && write_macro == 2'(macro);

    fls_ram_256x256 u_ram (
      .clk     (slot_clock[macro]),
      .ce_in   (writing | read_valid[macro]),
      .we_in   (writing),
      .addr_in (writing ? write_row : read_row[macro]),
      .wd_in   (write_data),
      .rd_out  (read_data[macro])
    );
  end

  // cut each macro row into its four bitmaps
  for (genvar macro = 0; macro < MC_MACROS; macro++) begin : gen_piece_macro
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
      assign piece[macro*COLUMNS + column] = read_data[macro][column*LINKS +: LINKS];
    end
  end

  // select and mask each port's bitmap
  for (genvar port = 0; port < MC_PORTS; port++) begin : gen_port
    logic [LINKS-1:0]  bitmap;
    logic              valid_q;
    logic [LINKS-1:0]  bitmap_inverted_q;
    logic [LINK_W-1:0] src_inverted_q;
    logic [TAG_W-1:0]  tag_inverted_q;

    always_comb begin
      bitmap = '0;
      for (int index = 0; index < MC_MACROS*COLUMNS; index++) begin
        if ({fetch_macro[port], fetch_column[port]} == 4'(index)) begin
          bitmap = bitmap | piece[index];
        end
      end
      bitmap = bitmap & eligible & {LINKS{fetch_valid[port]}};
    end

    // Store the output fields inverted, which saves an inverter behind every
    // flop because the kit flop has only an inverted output.
    always_ff @(posedge slot_clock[port]) begin
      if (reset) begin
        valid_q <= 1'b0;
        bitmap_inverted_q <= '1;
      end else begin
        valid_q <= fetch_valid[port];
        bitmap_inverted_q <= ~bitmap;
      end
      src_inverted_q <= ~fetch_src[port];
      tag_inverted_q <= ~fetch_tag[port];
    end

    assign mc_valid[port] = valid_q;
    assign mc_bitmap[port] = ~bitmap_inverted_q;
    assign mc_src[port] = ~src_inverted_q;
    assign mc_tag[port] = ~tag_inverted_q;
  end

endmodule
