// Quthing-FLS top level
module fls
  import fls_pkg::*;
(
  input  logic                        clk,
  input  logic                        ls_clk,
  input  logic                        test_clk,
  input  logic                        rst_n,
  input  logic                        ls_rst_n,
  input  logic [LINKS-1:0]            hdr_valid,
  input  logic [LINKS*HDR_W-1:0]      hdr_data,
  output logic [LINKS-1:0]            hdr_ready,
  output logic [TOP_LANES-1:0]        pick_valid,
  output logic [TOP_LANES-1:0]        pick_drop,
  output logic [TOP_LANES*LINK_W-1:0] pick_src,
  output logic [TOP_LANES*LINK_W-1:0] pick_link,
  output logic [TOP_LANES*TYPE_W-1:0] pick_type,
  output logic [TOP_LANES*TAG_W-1:0]  pick_tag,
  output logic [MC_PORTS-1:0]         mc_valid,
  output logic [MC_PORTS*LINK_W-1:0]  mc_src,
  output logic [MC_PORTS*TAG_W-1:0]   mc_tag,
  output logic [MC_PORTS*LINKS-1:0]   mc_bitmap,
  input  logic [LINKS-1:0]            deq_strobe,
  input  logic [LINKS-1:0]            bp_stop,
  input  logic                        cfg_valid,
  input  logic [CFG_W-1:0]            cfg_data,
  output logic                        cfg_ready,
  input  logic [LINKS-1:0]            ls_up,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // Place the shared registers so that the four shift slots stay balanced.
  // The configuration buffer is split over slots 2 and 3.
  localparam int CORE_RESET_SLOT = 0;
  localparam int CONFIG_SLOT = 1;
  localparam int CAPTURE_COUNT_SLOT = 0;

  logic [CLOCK_SLOTS-1:0] slot_clock;
  logic                   ls_slot_clock;
  logic [1:0]             capture_count;
  logic                   core_stage_n;
  logic                   core_domain_n;
  logic                   reset;

  logic [TOP_LANES-1:0]                part_pick_valid;
  logic [TOP_LANES-1:0]                part_pick_drop;
  logic [TOP_LANES-1:0][SRC_W-1:0]     part_pick_src;
  logic [TOP_LANES-1:0][LINK_W-1:0]    part_pick_link;
  logic [TOP_LANES-1:0][TYPE_W-1:0]    part_pick_type;
  logic [TOP_LANES-1:0][TAG_W-1:0]     part_pick_tag;
  logic [TOP_LANES-1:0]                mcr_valid;
  logic [TOP_LANES-1:0][GROUP_W-1:0]   mcr_group;
  logic [TOP_LANES-1:0][SRC_W-1:0]     mcr_src;
  logic [TOP_LANES-1:0][TAG_W-1:0]     mcr_tag;
  logic [TOP_LANES-1:0]                mcr_credit;
  logic [PARTS-1:0][LINKS*LEVEL_W-1:0] part_level;
  logic [PARTS-1:0][LINKS-1:0]         part_eligible;

  logic                tbl_valid;
  logic [10:0]         tbl_dest;
  logic [LINKS-1:0]    tbl_bitmap;
  logic [DEPTH_W-1:0]  shift_position;
  logic [DEPTH_W-1:0]  shift_above;
  logic                write_active;
  logic [1:0]          write_macro;
  logic [ROW_W-1:0]    write_row;
  logic [MC_ROW_W-1:0] write_data;

  logic [LINKS-1:0]               link_up;
  logic [LINKS-1:0]               eligible;
  logic [LINKS-1:0][3:0]          unicast_increment;

  // build the slot clocks
  fls_clock_control u_clocks (
    .clk           (clk),
    .ls_clk        (ls_clk),
    .test_clk      (test_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .capture_count (capture_count),
    .slot_clock    (slot_clock),
    .ls_slot_clock (ls_slot_clock)
  );

  // Hold the capture pulse count. It is loaded only through the scan chain,
  // so synthesis must keep this register although its input is its output.
  always_ff @(posedge slot_clock[CAPTURE_COUNT_SLOT]) begin
    capture_count <= capture_count;
  end

  // synchronize the core reset
  fls_reset_sync u_core_reset (
    .clk      (slot_clock[CORE_RESET_SLOT]),
    .reset_n  (rst_n),
    .stage_n  (core_stage_n),
    .domain_n (core_domain_n)
  );

  assign reset = ~core_domain_n;

  // instantiate the lookup partitions
  fls_part u_part0 (
    .clk        (slot_clock[0]),
    .rst_sync_n (core_stage_n),
    .part_index (2'd0),
    .hdr_valid  (hdr_valid[0*PART_LINKS +: PART_LINKS]),
    .hdr_data   (hdr_data[0*PART_LINKS*HDR_W +: PART_LINKS*HDR_W]),
    .hdr_ready  (hdr_ready[0*PART_LINKS +: PART_LINKS]),
    .level      (part_level[0]),
    .eligible   (part_eligible[0]),
    .tbl_valid  (tbl_valid),
    .tbl_dest   (tbl_dest),
    .tbl_bitmap (tbl_bitmap),
    .pick_valid (part_pick_valid[0*LANES +: LANES]),
    .pick_drop  (part_pick_drop[0*LANES +: LANES]),
    .pick_src   (part_pick_src[0*LANES +: LANES]),
    .pick_link  (part_pick_link[0*LANES +: LANES]),
    .pick_type  (part_pick_type[0*LANES +: LANES]),
    .pick_tag   (part_pick_tag[0*LANES +: LANES]),
    .mcr_valid  (mcr_valid[0*LANES +: LANES]),
    .mcr_group  (mcr_group[0*LANES +: LANES]),
    .mcr_src    (mcr_src[0*LANES +: LANES]),
    .mcr_tag    (mcr_tag[0*LANES +: LANES]),
    .mcr_credit (mcr_credit[0*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  fls_part u_part1 (
    .clk        (slot_clock[1]),
    .rst_sync_n (core_stage_n),
    .part_index (2'd1),
    .hdr_valid  (hdr_valid[1*PART_LINKS +: PART_LINKS]),
    .hdr_data   (hdr_data[1*PART_LINKS*HDR_W +: PART_LINKS*HDR_W]),
    .hdr_ready  (hdr_ready[1*PART_LINKS +: PART_LINKS]),
    .level      (part_level[1]),
    .eligible   (part_eligible[1]),
    .tbl_valid  (tbl_valid),
    .tbl_dest   (tbl_dest),
    .tbl_bitmap (tbl_bitmap),
    .pick_valid (part_pick_valid[1*LANES +: LANES]),
    .pick_drop  (part_pick_drop[1*LANES +: LANES]),
    .pick_src   (part_pick_src[1*LANES +: LANES]),
    .pick_link  (part_pick_link[1*LANES +: LANES]),
    .pick_type  (part_pick_type[1*LANES +: LANES]),
    .pick_tag   (part_pick_tag[1*LANES +: LANES]),
    .mcr_valid  (mcr_valid[1*LANES +: LANES]),
    .mcr_group  (mcr_group[1*LANES +: LANES]),
    .mcr_src    (mcr_src[1*LANES +: LANES]),
    .mcr_tag    (mcr_tag[1*LANES +: LANES]),
    .mcr_credit (mcr_credit[1*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  fls_part u_part2 (
    .clk        (slot_clock[2]),
    .rst_sync_n (core_stage_n),
    .part_index (2'd2),
    .hdr_valid  (hdr_valid[2*PART_LINKS +: PART_LINKS]),
    .hdr_data   (hdr_data[2*PART_LINKS*HDR_W +: PART_LINKS*HDR_W]),
    .hdr_ready  (hdr_ready[2*PART_LINKS +: PART_LINKS]),
    .level      (part_level[2]),
    .eligible   (part_eligible[2]),
    .tbl_valid  (tbl_valid),
    .tbl_dest   (tbl_dest),
    .tbl_bitmap (tbl_bitmap),
    .pick_valid (part_pick_valid[2*LANES +: LANES]),
    .pick_drop  (part_pick_drop[2*LANES +: LANES]),
    .pick_src   (part_pick_src[2*LANES +: LANES]),
    .pick_link  (part_pick_link[2*LANES +: LANES]),
    .pick_type  (part_pick_type[2*LANES +: LANES]),
    .pick_tag   (part_pick_tag[2*LANES +: LANES]),
    .mcr_valid  (mcr_valid[2*LANES +: LANES]),
    .mcr_group  (mcr_group[2*LANES +: LANES]),
    .mcr_src    (mcr_src[2*LANES +: LANES]),
    .mcr_tag    (mcr_tag[2*LANES +: LANES]),
    .mcr_credit (mcr_credit[2*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  fls_part u_part3 (
    .clk        (slot_clock[3]),
    .rst_sync_n (core_stage_n),
    .part_index (2'd3),
    .hdr_valid  (hdr_valid[3*PART_LINKS +: PART_LINKS]),
    .hdr_data   (hdr_data[3*PART_LINKS*HDR_W +: PART_LINKS*HDR_W]),
    .hdr_ready  (hdr_ready[3*PART_LINKS +: PART_LINKS]),
    .level      (part_level[3]),
    .eligible   (part_eligible[3]),
    .tbl_valid  (tbl_valid),
    .tbl_dest   (tbl_dest),
    .tbl_bitmap (tbl_bitmap),
    .pick_valid (part_pick_valid[3*LANES +: LANES]),
    .pick_drop  (part_pick_drop[3*LANES +: LANES]),
    .pick_src   (part_pick_src[3*LANES +: LANES]),
    .pick_link  (part_pick_link[3*LANES +: LANES]),
    .pick_type  (part_pick_type[3*LANES +: LANES]),
    .pick_tag   (part_pick_tag[3*LANES +: LANES]),
    .mcr_valid  (mcr_valid[3*LANES +: LANES]),
    .mcr_group  (mcr_group[3*LANES +: LANES]),
    .mcr_src    (mcr_src[3*LANES +: LANES]),
    .mcr_tag    (mcr_tag[3*LANES +: LANES]),
    .mcr_credit (mcr_credit[3*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // route the picks and count them
  fls_pick_path u_pick_path (
    .slot_clock        (slot_clock),
    .reset             (reset),
    .part_pick_valid   (part_pick_valid),
    .part_pick_drop    (part_pick_drop),
    .part_pick_src     (part_pick_src),
    .part_pick_link    (part_pick_link),
    .part_pick_type    (part_pick_type),
    .part_pick_tag     (part_pick_tag),
    .pick_valid        (pick_valid),
    .pick_drop         (pick_drop),
    .pick_src          (pick_src),
    .pick_link         (pick_link),
    .pick_type         (pick_type),
    .pick_tag          (pick_tag),
    .unicast_increment (unicast_increment)
  );

  // track link depths and levels
  fls_link_load u_link_load (
    .slot_clock        (slot_clock),
    .reset             (reset),
    .deq_strobe        (deq_strobe),
    .bp_stop           (bp_stop),
    .unicast_increment (unicast_increment),
    .multicast_bitmap  (mc_bitmap),
    .link_up           (link_up),
    .shift_position    (shift_position),
    .shift_above       (shift_above),
    .part_level        (part_level),
    .part_eligible     (part_eligible),
    .eligible          (eligible)
  );

  // serve multicast requests
  fls_multicast u_multicast (
    .slot_clock          (slot_clock),
    .reset               (reset),
    .mcr_valid           (mcr_valid),
    .mcr_group           (mcr_group),
    .mcr_src             (mcr_src),
    .mcr_tag             (mcr_tag),
    .mcr_credit          (mcr_credit),
    .eligible            (eligible),
    .write_active        (write_active),
    .write_macro         (write_macro),
    .write_row           (write_row),
    .write_data          (write_data),
    .mc_valid            (mc_valid),
    .mc_src              (mc_src),
    .mc_tag              (mc_tag),
    .mc_bitmap           (mc_bitmap)
  );

  // decode configuration packets
  fls_config u_config (
    .clk                 (slot_clock[CONFIG_SLOT]),
    .buffer_clk          (slot_clock[3:2]),
    .reset               (reset),
    .core_stage_n        (core_stage_n),
    .core_domain_n       (core_domain_n),
    .cfg_valid           (cfg_valid),
    .cfg_data            (cfg_data),
    .cfg_ready           (cfg_ready),
    .tbl_valid           (tbl_valid),
    .tbl_dest            (tbl_dest),
    .tbl_bitmap          (tbl_bitmap),
    .shift_position      (shift_position),
    .shift_above         (shift_above),
    .write_active        (write_active),
    .write_macro         (write_macro),
    .write_row           (write_row),
    .write_data          (write_data)
  );

  // capture link status
  fls_link_status u_link_status (
    .slot_clock    (slot_clock),
    .ls_slot_clock (ls_slot_clock),
    .ls_rst_n      (ls_rst_n),
    .reset         (reset),
    .ls_up         (ls_up),
    .link_up       (link_up)
  );

  // Tie the top's own chain outputs low. Scan insertion connects them.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
