// Multicast request lane queue
module fls_mc_lane
  import fls_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    request_valid,
  input  logic [GROUP_W-1:0]      request_group,
  input  logic [SRC_W-1:0]        request_src,
  input  logic [TAG_W-1:0]        request_tag,
  input  logic [1:0]              served,
  output logic [1:0]              front_valid,
  output logic [1:0][GROUP_W-1:0] front_group,
  output logic [1:0][SRC_W-1:0]   front_src,
  output logic [1:0][TAG_W-1:0]   front_tag,
  output logic                    credit
);

  localparam int REQUEST_W = GROUP_W + SRC_W + TAG_W;
  localparam int COUNT_W = $clog2(MC_LANE_SLOTS + 1);

  logic [MC_LANE_SLOTS-1:0]                valid;
  logic [MC_LANE_SLOTS-1:0][REQUEST_W-1:0] entry;
  logic [MC_LANE_SLOTS+1:0]                valid_after;
  logic [MC_LANE_SLOTS+1:0][REQUEST_W-1:0] entry_after;
  logic [1:0]                              served_q;
  logic [MC_LANE_SLOTS-1:0]                kept;
  logic [MC_LANE_SLOTS-1:0]                append;
  logic                                    returning;
  logic [COUNT_W-1:0]                      pending;

  // Register the served entries and drop them in the next cycle, which keeps
  // the scheduler's decision off the wide queue update. Until then the
  // fronts skip them.
  always_ff @(posedge clk) begin
    if (reset) begin
      served_q <= '0;
    end else begin
      served_q <= served;
    end
  end

  assign valid_after = {2'b00, valid};
  assign entry_after = {{2*REQUEST_W{1'b0}}, entry};

  // Only the two oldest entries can be served. Entry 0 stays when only entry 1
  // leaves, and every other entry moves down by the number served.
  always_comb begin
    for (int slot = 0; slot < MC_LANE_SLOTS; slot++) begin
      if (slot == 0 && !served_q[0]) begin
        kept[slot] = valid_after[0];
      end else if (served_q[0] && served_q[1]) begin
        kept[slot] = valid_after[slot + 2];
      end else if (served_q[0] || served_q[1]) begin
        kept[slot] = valid_after[slot + 1];
      end else begin
        kept[slot] = valid_after[slot];
      end
    end
  end

  // present the two oldest entries not yet served
  for (genvar index = 0; index < 2; index++) begin : gen_front
    if (index == 0) begin : gen_first
      always_comb begin
        if (!served_q[0]) begin
          front_valid[index] = valid_after[0];
          {front_group[index], front_src[index], front_tag[index]} = entry_after[0];
        end else if (!served_q[1]) begin
          front_valid[index] = valid_after[1];
          {front_group[index], front_src[index], front_tag[index]} = entry_after[1];
        end else begin
          front_valid[index] = valid_after[2];
          {front_group[index], front_src[index], front_tag[index]} = entry_after[2];
        end
      end
    end else begin : gen_second
      always_comb begin
        if (served_q[0] && served_q[1]) begin
          front_valid[index] = valid_after[3];
          {front_group[index], front_src[index], front_tag[index]} = entry_after[3];
        end else if (served_q[0] || served_q[1]) begin
          front_valid[index] = valid_after[2];
          {front_group[index], front_src[index], front_tag[index]} = entry_after[2];
        end else begin
          front_valid[index] = valid_after[1];
          {front_group[index], front_src[index], front_tag[index]} = entry_after[1];
        end
      end
    end
  end

  // append behind the last kept entry
  always_comb begin
    append[0] = request_valid & ~kept[0];
    for (int slot = 1; slot < MC_LANE_SLOTS; slot++) begin
      append[slot] = request_valid & ~kept[slot] & kept[slot - 1];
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

  // credits guarantee a free slot
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && request_valid) begin
      assert (!kept[MC_LANE_SLOTS-1]);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= kept | append;
    end
  end

  for (genvar slot = 0; slot < MC_LANE_SLOTS; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (append[slot]) begin
        entry[slot] <= {request_group, request_src, request_tag};
      end else if (slot == 0 && !served_q[0]) begin
        entry[slot] <= entry_after[0];
      end else if (served_q[0] && served_q[1]) begin
        entry[slot] <= entry_after[slot + 2];
      end else if (served_q[0] || served_q[1]) begin
        entry[slot] <= entry_after[slot + 1];
      end
    end
  end

  // return one credit a cycle and owe the rest
  assign returning = (|served_q) | (pending != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      credit <= 1'b0;
    end else begin
      pending <= pending + COUNT_W'(served_q[0]) + COUNT_W'(served_q[1]) - COUNT_W'(returning);
      credit <= returning;
    end
  end

endmodule
