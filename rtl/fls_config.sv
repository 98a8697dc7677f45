// Configuration packet decoder
module fls_config
  import fls_pkg::*;
(
  input  logic                clk,
  input  logic [1:0]          buffer_clk,
  input  logic                reset,
  input  logic                core_stage_n,
  input  logic                core_domain_n,
  input  logic                cfg_valid,
  input  logic [CFG_W-1:0]    cfg_data,
  output logic                cfg_ready,
  output logic                tbl_valid,
  output logic [10:0]         tbl_dest,
  output logic [LINKS-1:0]    tbl_bitmap,
  output logic [DEPTH_W-1:0]  shift_position,
  output logic [DEPTH_W-1:0]  shift_above,
  output logic                write_active,
  output logic [1:0]          write_macro,
  output logic [ROW_W-1:0]    write_row,
  output logic [MC_ROW_W-1:0] write_data
);

  localparam int PAYLOAD_W = CFG_W - 1;
  localparam int BUFFER_WORDS = 8;
  localparam int BUFFER_W = BUFFER_WORDS * PAYLOAD_W;

  logic                accept;
  logic                word_valid;
  logic [CFG_W-1:0]    word;
  logic                header;
  logic [3:0]          opcode;
  logic                in_packet;
  logic                row_packet;
  logic [3:0]          count;
  logic [11:0]         fields;
  logic                last_word;
  logic                data_word;
  logic [BUFFER_W-1:0] buffer;
  logic [7:0]          write_tail;
  logic                write_request;
  logic                write_pending;

  // Clear ready from the last synchronizer stage and from the domain register,
  // so no word is taken while the decoder is in reset.
  always_ff @(posedge clk) begin
    cfg_ready <= core_stage_n & core_domain_n;
  end

  assign accept = cfg_valid & cfg_ready;

  // Take the level shift straight from the port, so that it applies from the
  // cycle after its handshake. It is stored decoded, so that the level logic
  // of every link starts at a register: position bit k is set when the shift
  // is k, and above bit d when depth bit d lies at or above shift + LEVEL_W.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int depth_bit = 0; depth_bit < DEPTH_W; depth_bit++) begin
        shift_position[depth_bit] <= depth_bit == 0;
        shift_above[depth_bit] <= depth_bit >= LEVEL_W;
      end
    end else if (accept && cfg_data[31] && cfg_data[30:27] == 4'(OPCODE_SHIFT)) begin
      for (int depth_bit = 0; depth_bit < DEPTH_W; depth_bit++) begin
        shift_position[depth_bit] <= 5'(depth_bit) == 5'(cfg_data[3:0]);
        shift_above[depth_bit] <= 5'(depth_bit) >= 5'(cfg_data[3:0]) + 5'(LEVEL_W);
      end
    end
  end

  // register the accepted word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
    word <= cfg_data;
  end

  assign header = word[31];
  assign opcode = word[30:27];
  assign data_word = word_valid & ~header & in_packet;
  assign last_word = row_packet ? (count == 4'd8) : (count == 4'd2);

  // frame the packets
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
    end else if (word_valid && header) begin
      in_packet <= (opcode == 4'(OPCODE_REACH)) || (opcode == 4'(OPCODE_MC_ROW));
    end else if (data_word && last_word) begin
      in_packet <= 1'b0;
    end
  end

  // keep the packet header and word count
  always_ff @(posedge clk) begin
    if (word_valid && header) begin
      row_packet <= opcode == 4'(OPCODE_MC_ROW);
      fields <= word[11:0];
      count <= '0;
    end else if (data_word) begin
      count <= count + 4'd1;
    end
  end

  // shift in every data word but the last, half the words on each clock
  for (genvar index = 0; index < BUFFER_WORDS; index++) begin : gen_buffer
    logic [PAYLOAD_W-1:0] next_word;
    logic [PAYLOAD_W-1:0] word_q;

    if (index == BUFFER_WORDS - 1) begin : gen_top
      assign next_word = word[PAYLOAD_W-1:0];
    end else begin : gen_lower
      assign next_word = buffer[(index + 1)*PAYLOAD_W +: PAYLOAD_W];
    end

    always_ff @(posedge buffer_clk[index / (BUFFER_WORDS / 2)]) begin
      if (data_word && !last_word) begin
        word_q <= next_word;
      end
    end

    assign buffer[index*PAYLOAD_W +: PAYLOAD_W] = word_q;
  end

  // Issue a reachability write. Words are taken until the cycle before the
  // reset reaches this decoder, so the write strobes that carry a taken last
  // word on to the tables have no reset: a packet whose last word was taken
  // is written whatever the reset does next. In reset the decoded word is
  // invalid, so every strobe is low from the second edge of any reset.
  always_ff @(posedge clk) begin
    tbl_valid <= data_word & last_word & ~row_packet;
    tbl_dest <= fields[10:0];
    tbl_bitmap <= {word[1:0], buffer[BUFFER_W-1 -: 2*PAYLOAD_W]};
  end

  // Write a row two cycles after its last word is decoded. The buffer holds
  // until then, because the next packet's first data word cannot shift in before.
  assign write_request = data_word & last_word & row_packet;

  // The strobes have no reset, for the reason given at the reachability write.
  always_ff @(posedge clk) begin
    write_pending <= write_request;
    write_active <= write_pending;
    if (write_request) begin
      write_macro <= fields[1:0];
      write_row <= fields[11:4];
      write_tail <= word[7:0];
    end
  end

  assign write_data = {write_tail, buffer};

endmodule
