// Quthing-FLS lookup partition
module fls_part
  import fls_pkg::*;
#(
  parameter int INTAKE_DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic [1:0]                    part_index,
  input  logic [PART_LINKS-1:0]         hdr_valid,
  input  logic [PART_LINKS*HDR_W-1:0]   hdr_data,
  output logic [PART_LINKS-1:0]         hdr_ready,
  input  logic [LINKS*LEVEL_W-1:0]      level,
  input  logic [LINKS-1:0]              eligible,
  input  logic                          tbl_valid,
  input  logic [10:0]                   tbl_dest,
  input  logic [LINKS-1:0]              tbl_bitmap,
  output logic [LANES-1:0]              pick_valid,
  output logic [LANES-1:0]              pick_drop,
  output logic [LANES*SRC_W-1:0]        pick_src,
  output logic [LANES*LINK_W-1:0]       pick_link,
  output logic [LANES*TYPE_W-1:0]       pick_type,
  output logic [LANES*TAG_W-1:0]        pick_tag,
  output logic [LANES-1:0]              mcr_valid,
  output logic [LANES*GROUP_W-1:0]      mcr_group,
  output logic [LANES*SRC_W-1:0]        mcr_src,
  output logic [LANES*TAG_W-1:0]        mcr_tag,
  input  logic [LANES-1:0]              mcr_credit,
  input  logic                          scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]   scan_in,
  output logic [PART_SCAN_CHAINS-1:0]   scan_out
);

  logic                                 reset;
  logic                                 ready_clear;

  logic [LINKS-1:0][LEVEL_W-1:0]        level_q;
  logic [LINKS-1:0]                     eligible_q;
  logic [LANES-1:0]                     credit_q;
  logic [BANKS-1:0]                     write_bank;
  logic [ROW_W-1:0]                     write_row;
  logic [LINKS-1:0]                     write_bitmap;

  logic [PART_LINKS-1:0]                head_valid;
  logic [PART_LINKS-1:0][HDR_W-1:0]     head_data;
  logic [PART_LINKS-1:0]                pop;

  logic [LANES-1:0][BANKS-1:0]          slot_hit;
  logic [LANES-1:0][GROUP_W-1:0]        grant_dest;
  logic [LANES-1:0][TYPE_W-1:0]         grant_type;
  logic [LANES-1:0][SRC_W-1:0]          grant_src;
  logic [LANES-1:0][TAG_W-1:0]          grant_tag;
  logic [LANES-1:0][GROUP_W-1:0]        multicast_group;
  logic [LANES-1:0][SRC_W-1:0]          multicast_src;
  logic [LANES-1:0][TAG_W-1:0]          multicast_tag;
  logic [LANES-1:0][ENTRY_W-1:0]        slot_entry;
  logic                                 slots_same_row;

  logic [BANKS-1:0][2:0]                queue_count;
  logic [BANKS-1:0]                     want;
  logic [BANKS-1:0]                     pair;
  logic [BANKS-1:0][META_W-1:0]         oldest_meta;
  logic [BANKS-1:0][META_W-1:0]         second_meta;
  logic [BANKS-1:0][LINKS-1:0]          bank_data;
  logic [BANKS-1:0]                     read;
  logic [BANKS-1:0][1:0]                served;

  logic [LANES-1:0]                     read_valid;
  logic [LANES-1:0][BANKS-1:0]          read_bank;
  logic [LANES-1:0][META_W-1:0]         read_meta;

  // Hold the logic in reset one cycle behind the synchronizer. Ready is cleared
  // from both to keep it low in every cycle in which the logic is in reset.
  always_ff @(posedge clk) begin
    reset <= ~rst_sync_n;
  end

  assign ready_clear = ~rst_sync_n | reset;

  // level input register
  always_ff @(posedge clk) begin
    level_q <= level;
    eligible_q <= eligible;
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= mcr_credit;
    end
  end

  // Decode the table write bank on entry to keep a decoder off the scheduler
  // path in the next cycle. The write strobe has no reset, so that a write
  // issued just before or during a reset still reaches the bank; the tables
  // are not reset.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] <= tbl_valid && tbl_dest[2:0] == 3'(b);
    end
    write_row <= tbl_dest[10:3];
    write_bitmap <= tbl_bitmap;
  end

  // intake FIFOs
  for (genvar i = 0; i < PART_LINKS; i++) begin : g_intake
    fls_intake_fifo #(
      .DEPTH (INTAKE_DEPTH)
    ) u_fifo (
      .clk          (clk),
      .reset        (reset),
      .ready_clear  (ready_clear),
      .header_valid (hdr_valid[i]),
      .header_data  (hdr_data[HDR_W*i +: HDR_W]),
      .header_ready (hdr_ready[i]),
      .head_valid   (head_valid[i]),
      .head_data    (head_data[i]),
      .pop          (pop[i])
    );
  end

  // arbiter and grant register
  fls_arbiter u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .queue_count     (queue_count),
    .credit_return   (credit_q),
    .slot_hit        (slot_hit),
    .grant_dest      (grant_dest),
    .grant_type      (grant_type),
    .grant_src       (grant_src),
    .grant_tag       (grant_tag),
    .multicast_valid (mcr_valid),
    .multicast_group (multicast_group),
    .multicast_src   (multicast_src),
    .multicast_tag   (multicast_tag)
  );

  // build the queue entries
  for (genvar s = 0; s < LANES; s++) begin : g_slot
    assign slot_entry[s] = {grant_dest[s][10:3],
                            grant_type[s] != TYPE_W'(TYPE_UNICAST) || grant_dest[s][11],
                            grant_type[s],
                            grant_src[s],
                            grant_tag[s]};
  end

  assign slots_same_row = grant_dest[0][10:3] == grant_dest[1][10:3];

  // banks and queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fls_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .hit            ({slot_hit[1][b], slot_hit[0][b]}),
      .slot_entry     (slot_entry),
      .slots_same_row (slots_same_row),
      .served         (served[b]),
      .read           (read[b]),
      .write          (write_bank[b]),
      .write_row      (write_row),
      .write_bitmap   (write_bitmap),
      .queue_count    (queue_count[b]),
      .want           (want[b]),
      .pair           (pair[b]),
      .oldest_meta    (oldest_meta[b]),
      .second_meta    (second_meta[b]),
      .read_data      (bank_data[b])
    );
  end

  // read scheduler
  fls_scheduler u_scheduler (
    .clk         (clk),
    .reset       (reset),
    .want        (want),
    .pair        (pair),
    .oldest_meta (oldest_meta),
    .second_meta (second_meta),
    .read        (read),
    .served      (served),
    .lane_valid  (read_valid),
    .lane_bank   (read_bank),
    .lane_meta   (read_meta)
  );

  // selectors
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fls_selector #(
      .LANE (l[0])
    ) u_selector (
      .clk        (clk),
      .reset      (reset),
      .part_index (part_index),
      .read_valid (read_valid[l]),
      .read_bank  (read_bank[l]),
      .read_meta  (read_meta[l]),
      .bank_data  (bank_data),
      .level      (level_q),
      .eligible   (eligible_q),
      .pick_valid (pick_valid[l]),
      .pick_drop  (pick_drop[l]),
      .pick_link  (pick_link[LINK_W*l +: LINK_W]),
      .pick_src   (pick_src[SRC_W*l +: SRC_W]),
      .pick_type  (pick_type[TYPE_W*l +: TYPE_W]),
      .pick_tag   (pick_tag[TAG_W*l +: TAG_W])
    );
  end

  // multicast request outputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mcr_group[GROUP_W*l +: GROUP_W] = multicast_group[l];
      mcr_src[SRC_W*l +: SRC_W] = multicast_src[l];
      mcr_tag[TAG_W*l +: TAG_W] = multicast_tag[l];
    end
  end

  // Leave scan_in unread because the chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
