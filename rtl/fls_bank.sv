// Reachability bank with request queue
module fls_bank
  import fls_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic [LANES-1:0]                hit,
  input  logic [LANES-1:0][ENTRY_W-1:0]   slot_entry,
  input  logic                            slots_same_row,
  input  logic [1:0]                      served,
  input  logic                            read,
  input  logic                            write,
  input  logic [ROW_W-1:0]                write_row,
  input  logic [LINKS-1:0]                write_bitmap,
  output logic [2:0]                      queue_count,
  output logic                            want,
  output logic                            pair,
  output logic [META_W-1:0]               oldest_meta,
  output logic [META_W-1:0]               second_meta,
  output logic [LINKS-1:0]                read_data
);

  localparam int POINTER_W = $clog2(BANK_QUEUE);
  localparam int COUNT_W = $clog2(BANK_QUEUE + 1);

  logic [BANK_QUEUE-1:0][ENTRY_W-1:0] entry;
  logic [BANK_QUEUE-1:0]              entry_same_row;
  logic [ROW_W-1:0]                   tail_row;
  logic [POINTER_W-1:0]               head;
  logic [COUNT_W-1:0]                 count;

  logic [1:0]                         arrivals;
  logic [ENTRY_W-1:0]                 first_arrival;
  logic                               first_same_row;
  logic [POINTER_W-1:0]               tail;
  logic [ENTRY_W-1:0]                 oldest;
  logic [ENTRY_W-1:0]                 second;
  logic [COUNT_W:0]                   load;
  logic [COUNT_W:0]                   count_next;

  assign arrivals = 2'(hit[0]) + 2'(hit[1]);
  assign first_arrival = hit[0] ? slot_entry[0] : slot_entry[1];

  // find the two oldest requests
  assign oldest = (count != '0) ? entry[head] : first_arrival;

  assign second = (count > COUNT_W'(1)) ? entry[head + 1'b1]
                : (count == COUNT_W'(1)) ? first_arrival
                : slot_entry[1];

  assign want = (count != '0 || hit != '0) && !write;

  // Flag each entry on its way in when it shares the row of the entry before it.
  // The read decision then takes a stored flag instead of comparing rows behind
  // the head mux. The last row written stands for the entry before an arrival.
  assign first_same_row = first_arrival[ENTRY_W-1 -: ROW_W] == tail_row;

  assign pair = (count > COUNT_W'(1)) ? entry_same_row[head + 1'b1]
              : (count == COUNT_W'(1)) ? arrivals != '0 && first_same_row
              : arrivals == 2'd2 && slots_same_row;

  assign oldest_meta = oldest[META_W-1:0];
  assign second_meta = second[META_W-1:0];

  // Write every arrival behind the live entries, even one that the bypass serves
  // in this cycle. Reservation at grant keeps the total within the queue, and the
  // head then skips the served entry.
  assign tail = head + POINTER_W'(count);

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANK_QUEUE; k++) begin
      if (arrivals != '0 && tail == POINTER_W'(k)) begin
        entry[k] <= first_arrival;
        entry_same_row[k] <= first_same_row;
      end else if (arrivals == 2'd2 && tail + 1'b1 == POINTER_W'(k)) begin
        entry[k] <= slot_entry[1];
        entry_same_row[k] <= slots_same_row;
      end
    end
    if (arrivals == 2'd2) begin
      tail_row <= slot_entry[1][ENTRY_W-1 -: ROW_W];
    end else if (arrivals != '0) begin
      tail_row <= first_arrival[ENTRY_W-1 -: ROW_W];
    end
  end

  // advance the queue
  assign load = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(arrivals);

  // prepare every outcome of the late read decision
  always_comb begin
    case (served)
      2'd1: count_next = load - (COUNT_W + 1)'(1);
      2'd2: count_next = load - (COUNT_W + 1)'(2);
      default: count_next = load;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_W'(served);
      count <= COUNT_W'(count_next);
    end
  end

  assign queue_count = 3'(count);

`ifndef SYNTHESIS
  // Check only after the first reset, because the flops may start at any value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // check for queue overflow and the stored row flags
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (count_next <= (COUNT_W + 1)'(BANK_QUEUE));
      assert (pair == (load > (COUNT_W + 1)'(1)
                       && oldest[ENTRY_W-1 -: ROW_W] == second[ENTRY_W-1 -: ROW_W]));
    end
  end
`endif

  // drive the macro
  fls_ram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (write | read),
    .we_in   (write),
    .addr_in (write ? write_row : oldest[ENTRY_W-1 -: ROW_W]),
    .wd_in   (write_bitmap),
    .rd_out  (read_data)
  );

endmodule
