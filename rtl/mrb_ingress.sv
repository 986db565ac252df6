module mrb_ingress
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [HDR_W-1:0] ing_hdr,
  input  logic [FLIT_W-1:0] ing_data,
  input  logic ing_last,
  input  logic [TAGS-1:0] tag_busy,
  input  logic [PORTS-1:0] queue_full,
  input  logic [LINE_W-1:0] prefetch_line [2],
  input  logic [1:0] prefetch_valid,
  output logic alloc_take,
  output logic alloc_parity,
  output logic commit_valid,
  output logic [LINE_W-1:0] commit_line,
  output logic [PORTS-1:0] commit_mask,
  output logic [TAG_W-1:0] commit_tag,
  output logic commit_last_flit,
  output logic [SEQ_W-1:0] commit_seq,
  output logic bad_valid,
  output logic [TAG_W-1:0] bad_tag,
  output logic err_set_valid,
  output logic [TAG_W-1:0] err_set_tag,
  output logic wr_valid,
  output logic wr_request,
  output logic [1:0] wr_bank,
  output logic [WORD_W-1:0] wr_word,
  output logic wr_data_en,
  output logic [FLIT_W-1:0] wr_data,
  output logic wr_desc_en,
  output logic [HDR_W-1:0] wr_hdr,
  output logic [1:0] slot_bank,
  input  logic slot_wanted,
  output logic filling_valid,
  output logic [LINE_W-1:0] filling_line,
  output logic count_msg,
  output logic count_malformed,
  output logic count_dropped
);

  typedef enum logic [1:0] {
    HEAD,
    FLIT1,
    DROP_BAD,
    DROP_EXTRA
  } state_t;

  logic started;
  logic accept;
  logic in_write;
  logic in_malformed;
  logic [1:0] in_opcode;

  logic skid_valid;
  logic skid_last;
  logic skid_write;
  logic skid_malformed;
  logic [HDR_W-1:0] skid_hdr;
  logic [FLIT_W-1:0] skid_data;

  logic beat_valid;
  logic beat_last;
  logic beat_write;
  logic beat_malformed;
  logic [HDR_W-1:0] beat_hdr;
  logic [FLIT_W-1:0] beat_data;
  logic [PORTS-1:0] beat_mask;
  logic [TAG_W-1:0] beat_tag;

  state_t state;
  logic parity;
  logic [SEQ_W-1:0] seq;
  logic [LINE_W-1:0] fill_line;
  logic [TAG_W-1:0] fill_tag;

  logic at_head;
  logic tag_hold;
  logic queue_hold;
  logic line_hold;
  logic flit_write;
  logic issue;
  logic beat_free;
  logic skid_valid_next;

  // header checks on the incoming beat
  assign accept = ing_valid && ing_ready;
  assign in_opcode = ing_hdr[HDR_OP_LSB +: 2];
  assign in_write = in_opcode == OP_WRITE;

  always_comb begin
    in_malformed = 1'b0;
    if (in_opcode[1]) begin
      in_malformed = 1'b1;
    end
    if (ing_hdr[HDR_MASK_LSB +: PORTS] == '0) begin
      in_malformed = 1'b1;
    end
    if (in_opcode == OP_SNOOP && !ing_last) begin
      in_malformed = 1'b1;
    end
    if (in_opcode == OP_WRITE && ing_last) begin
      in_malformed = 1'b1;
    end
  end

  // holds and issue
  assign beat_mask = beat_hdr[HDR_MASK_LSB +: PORTS];
  assign beat_tag = beat_hdr[HDR_TAG_LSB +: TAG_W];
  assign at_head = beat_valid && state == HEAD;
  assign tag_hold = tag_busy[beat_tag];
  assign queue_hold = |(beat_mask & queue_full);
  assign line_hold = !prefetch_valid[parity];

  // a write waits while a queue head wants its bank
  assign commit_valid = at_head && !beat_malformed && !tag_hold && !queue_hold && !line_hold && !slot_wanted;
  assign bad_valid = at_head && beat_malformed && !tag_hold;
  assign flit_write = beat_valid && state == FLIT1 && !slot_wanted;
  assign issue = commit_valid || bad_valid || flit_write || (beat_valid && (state == DROP_BAD || state == DROP_EXTRA));

  // commit
  assign commit_line = prefetch_line[parity];
  assign commit_mask = beat_mask;
  assign commit_tag = beat_tag;
  assign commit_last_flit = beat_write;
  assign commit_seq = seq;
  assign alloc_take = commit_valid;
  assign alloc_parity = parity;
  assign bad_tag = beat_tag;
  assign err_set_valid = flit_write && !beat_last;
  assign err_set_tag = fill_tag;

  // write command
  assign wr_valid = commit_valid || flit_write;
  assign wr_request = (at_head && !beat_malformed) || (beat_valid && state == FLIT1);
  assign wr_bank = slot_bank;
  assign wr_word = state == FLIT1 ? fill_line[LINE_W-1:1] : commit_line[LINE_W-1:1];
  assign wr_data_en = state == FLIT1 || beat_write;
  assign wr_desc_en = state != FLIT1;
  assign wr_data = beat_data;
  assign wr_hdr = beat_hdr;

  // bank slot and line being filled
  assign slot_bank = state == FLIT1 ? {fill_line[0], 1'b1} : {parity, 1'b0};
  assign filling_valid = state == FLIT1;
  assign filling_line = fill_line;

  // skid and beat registers
  assign beat_free = !beat_valid || issue;
  assign skid_valid_next = skid_valid ? !beat_free : accept && !beat_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      ing_ready <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      started <= 1'b1;
      ing_ready <= started && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (beat_free) begin
        beat_valid <= skid_valid || accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_write <= 1'b0;
      skid_malformed <= 1'b0;
    end else if (accept) begin
      skid_last <= ing_last;
      skid_write <= in_write;
      skid_malformed <= in_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_hdr <= ing_hdr;
      skid_data <= ing_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      beat_write <= 1'b0;
      beat_malformed <= 1'b0;
    end else if (beat_free && skid_valid) begin
      beat_last <= skid_last;
      beat_write <= skid_write;
      beat_malformed <= skid_malformed;
    end else if (beat_free && accept) begin
      beat_last <= ing_last;
      beat_write <= in_write;
      beat_malformed <= in_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && skid_valid) begin
      beat_hdr <= skid_hdr;
      beat_data <= skid_data;
    end else if (beat_free && accept) begin
      beat_hdr <= ing_hdr;
      beat_data <= ing_data;
    end
  end

  // message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
      parity <= 1'b0;
      seq <= '0;
      fill_line <= '0;
      fill_tag <= '0;
    end else begin
      if (commit_valid) begin
        parity <= !parity;
        seq <= seq + 1'b1;
      end
      if (commit_valid && beat_write) begin
        fill_line <= commit_line;
        fill_tag <= beat_tag;
      end
      case (state)
        HEAD: begin
          if (commit_valid && beat_write) begin
            state <= FLIT1;
          end else if (bad_valid && !beat_last) begin
            state <= DROP_BAD;
          end
        end
        FLIT1: begin
          if (flit_write && beat_last) begin
            state <= HEAD;
          end else if (flit_write) begin
            state <= DROP_EXTRA;
          end
        end
        default: begin
          if (beat_valid && beat_last) begin
            state <= HEAD;
          end
        end
      endcase
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_msg <= 1'b0;
      count_malformed <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_msg <= commit_valid;
      count_malformed <= bad_valid;
      count_dropped <= beat_valid && state == DROP_EXTRA;
    end
  end

endmodule
