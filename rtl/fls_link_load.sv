// Link depth counters and levels
module fls_link_load
  import fls_pkg::*;
(
  input  logic [CLOCK_SLOTS-1:0]              slot_clock,
  input  logic                                reset,
  input  logic [LINKS-1:0]                    deq_strobe,
  input  logic [LINKS-1:0]                    bp_stop,
  input  logic [LINKS-1:0][3:0]               unicast_increment,
  input  logic [MC_PORTS-1:0][LINKS-1:0]      multicast_bitmap,
  input  logic [LINKS-1:0]                    link_up,
  input  logic [DEPTH_W-1:0]                  shift_position,
  input  logic [DEPTH_W-1:0]                  shift_above,
  output logic [PARTS-1:0][LINKS*LEVEL_W-1:0] part_level,
  output logic [PARTS-1:0][LINKS-1:0]         part_eligible,
  output logic [LINKS-1:0]                    eligible
);

  logic [LINKS-1:0]                dequeue;
  logic [LINKS-1:0]                stopped;
  logic [LINKS-1:0][DEPTH_W-1:0]   depth;
  logic [LINKS-1:0][LEVEL_W-1:0]   level;
  logic [LEVEL_W-1:0][DEPTH_W-1:0] position;
  logic [DEPTH_W-1:0]              above;

  // Spread the decoded shift to all links. Level bit b takes depth bit
  // b + shift, and any depth bit at or above shift + 4 clamps the level.
  for (genvar depth_bit = 0; depth_bit < DEPTH_W; depth_bit++) begin : gen_shift
    for (genvar bit_index = 0; bit_index < LEVEL_W; bit_index++) begin : gen_level_bit
      if (depth_bit >= bit_index) begin : gen_taken
        assign position[bit_index][depth_bit] = shift_position[depth_bit - bit_index];
      end else begin : gen_below
        assign position[bit_index][depth_bit] = 1'b0;
      end
    end
    assign above[depth_bit] = shift_above[depth_bit];
  end

  for (genvar link = 0; link < LINKS; link++) begin : gen_link
    localparam int SLOT = link / PART_LINKS;

    logic                dequeue_q;
    logic                stopped_q;
    logic [MC_PORTS-1:0] multicast_bits;
    logic [2:0]          delivered;
    logic [LEVEL_W-1:0]  shifted;

    // register the east inputs
    always_ff @(posedge slot_clock[SLOT]) begin
      dequeue_q <= deq_strobe[link];
      stopped_q <= bp_stop[link];
    end

    assign dequeue[link] = dequeue_q;
    assign stopped[link] = stopped_q;

    // count the delivered multicast bits
    for (genvar port = 0; port < MC_PORTS; port++) begin : gen_port
      assign multicast_bits[port] = multicast_bitmap[port][link];
    end

    always_comb begin
      delivered = '0;
      for (int port = 0; port < MC_PORTS; port++) begin
        delivered = delivered + 3'(multicast_bits[port]);
      end
    end

    fls_depth_counter u_counter (
      .clk               (slot_clock[SLOT]),
      .reset             (reset),
      .unicast_increment (unicast_increment[link]),
      .multicast_count   (delivered),
      .dequeue           (dequeue[link]),
      .depth             (depth[link])
    );

    // quantize the depth
    always_comb begin
      for (int bit_index = 0; bit_index < LEVEL_W; bit_index++) begin
        shifted[bit_index] = |(depth[link] & position[bit_index]);
      end
      level[link] = (|(depth[link] & above)) ? '1 : shifted;
    end
  end

  assign eligible = link_up & ~stopped;

  // Register the levels beside each partition, stored inverted. The kit flop
  // has only an inverted output, so the inversion moves into the level logic
  // instead of costing an inverter behind every flop.
  for (genvar part = 0; part < PARTS; part++) begin : gen_part
    logic [LINKS*LEVEL_W-1:0] level_inverted_q;
    logic [LINKS-1:0]         eligible_inverted_q;

    always_ff @(posedge slot_clock[part]) begin
      level_inverted_q <= ~level;
      eligible_inverted_q <= ~eligible;
    end

    assign part_level[part] = ~level_inverted_q;
    assign part_eligible[part] = ~eligible_inverted_q;
  end

endmodule
