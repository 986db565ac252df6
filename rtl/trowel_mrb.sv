module trowel_mrb
  import mrb_pkg::*;
#(
  parameter int REPLICA_QUEUE_DEPTH = 32
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic ing_valid,
  output logic ing_ready,
  input  logic [HDR_W-1:0] ing_hdr,
  input  logic [FLIT_W-1:0] ing_data,
  input  logic ing_last,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [TAG_W-1:0] cpl_tag,
  output logic cpl_error,

  output logic eg0_valid,
  output logic eg0_last,
  output logic [HDR_W-1:0] eg0_hdr,
  output logic [FLIT_W-1:0] eg0_data,
  input  logic eg0_credit,
  input  logic eg0_ack_valid,
  input  logic [TAG_W-1:0] eg0_ack_tag,

  output logic eg1_valid,
  output logic eg1_last,
  output logic [HDR_W-1:0] eg1_hdr,
  output logic [FLIT_W-1:0] eg1_data,
  input  logic eg1_credit,
  input  logic eg1_ack_valid,
  input  logic [TAG_W-1:0] eg1_ack_tag,

  output logic eg2_valid,
  output logic eg2_last,
  output logic [HDR_W-1:0] eg2_hdr,
  output logic [FLIT_W-1:0] eg2_data,
  input  logic eg2_credit,
  input  logic eg2_ack_valid,
  input  logic [TAG_W-1:0] eg2_ack_tag,

  output logic eg3_valid,
  output logic eg3_last,
  output logic [HDR_W-1:0] eg3_hdr,
  output logic [FLIT_W-1:0] eg3_data,
  input  logic eg3_credit,
  input  logic eg3_ack_valid,
  input  logic [TAG_W-1:0] eg3_ack_tag,

  input  logic ring_rx_valid,
  input  logic [7:0] ring_rx_data,
  output logic ring_tx_valid,
  output logic [7:0] ring_tx_data,

  input  logic test_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  output logic [1:0] scan_phase
);

  // clocks
  logic [3:0] shift_clk;
  logic [3:0] core_group_clk;
  logic [3:0] ring_group_clk;
  logic clk;
  logic rclk;

  mrb_shift_clock u_shift_clock (
    .test_clk  (test_clk),
    .scan_mode (scan_mode),
    .shift_clk (shift_clk),
    .phase     (scan_phase)
  );

  // one mux per group at the root of each tree; the scan script moves
  // registers onto groups 1 to 3 after placement
  for (genvar g = 0; g < 4; g++) begin : g_group
    mrb_clock_mux u_core_mux (
      .clk0    (core_clk),
      .clk1    (shift_clk[g]),
      .sel     (scan_mode),
      .clk_out (core_group_clk[g])
    );
    mrb_clock_mux u_ring_mux (
      .clk0    (ring_clk),
      .clk1    (shift_clk[g]),
      .sel     (scan_mode),
      .clk_out (ring_group_clk[g])
    );
  end

  assign clk = core_group_clk[0];
  assign rclk = ring_group_clk[0];

  // resets
  logic rst_n;
  logic ring_side_rst_n;
  logic core_seen_by_ring_n;

  mrb_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_n)
  );

  mrb_reset_sync u_ring_rst_sync (
    .clk       (rclk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_side_rst_n)
  );

  // the ring side refuses accesses while the core is in reset
  mrb_reset_sync u_core_rst_ring_sync (
    .clk       (rclk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_seen_by_ring_n)
  );

  // ingress to allocator
  logic [LINE_W-1:0] prefetch_line [2];
  logic [1:0] prefetch_valid;
  logic alloc_take;
  logic alloc_parity;

  // ingress commit
  logic commit_valid;
  logic [LINE_W-1:0] commit_line;
  logic [PORTS-1:0] commit_mask;
  logic [TAG_W-1:0] commit_tag;
  logic commit_last_flit;
  logic [SEQ_W-1:0] commit_seq;
  logic bad_valid;
  logic [TAG_W-1:0] bad_tag;
  logic err_set_valid;
  logic [TAG_W-1:0] err_set_tag;

  // ingress write command
  logic wr_valid;
  logic wr_request;
  logic [1:0] wr_bank;
  logic [WORD_W-1:0] wr_word;
  logic wr_data_en;
  logic [FLIT_W-1:0] wr_data;
  logic wr_desc_en;
  logic [HDR_W-1:0] wr_hdr;

  // ingress and scheduler
  logic slot_wanted;
  logic [1:0] slot_bank;
  logic filling_valid;
  logic [LINE_W-1:0] filling_line;

  // holds
  logic [TAGS-1:0] tag_busy;
  logic [PORTS-1:0] queue_full;

  // counters
  logic count_msg;
  logic count_malformed;
  logic count_dropped;

  mrb_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_hdr          (ing_hdr),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .tag_busy         (tag_busy),
    .queue_full       (queue_full),
    .prefetch_line    (prefetch_line),
    .prefetch_valid   (prefetch_valid),
    .alloc_take       (alloc_take),
    .alloc_parity     (alloc_parity),
    .commit_valid     (commit_valid),
    .commit_line      (commit_line),
    .commit_mask      (commit_mask),
    .commit_tag       (commit_tag),
    .commit_last_flit (commit_last_flit),
    .commit_seq       (commit_seq),
    .bad_valid        (bad_valid),
    .bad_tag          (bad_tag),
    .err_set_valid    (err_set_valid),
    .err_set_tag      (err_set_tag),
    .wr_valid         (wr_valid),
    .wr_request       (wr_request),
    .wr_bank          (wr_bank),
    .wr_word          (wr_word),
    .wr_data_en       (wr_data_en),
    .wr_data          (wr_data),
    .wr_desc_en       (wr_desc_en),
    .wr_hdr           (wr_hdr),
    .slot_wanted      (slot_wanted),
    .slot_bank        (slot_bank),
    .filling_valid    (filling_valid),
    .filling_line     (filling_line),
    .count_msg        (count_msg),
    .count_malformed  (count_malformed),
    .count_dropped    (count_dropped)
  );

  // line release from the counts
  logic [LINES-1:0] release_line;

  mrb_line_alloc u_line_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_line   (release_line),
    .alloc_take     (alloc_take),
    .alloc_parity   (alloc_parity),
    .prefetch_line  (prefetch_line),
    .prefetch_valid (prefetch_valid)
  );

  // egress to counts and completions
  logic [PORTS-1:0] done_valid;
  logic [LINE_W-1:0] done_line [PORTS];
  logic [TAG_W-1:0] done_tag [PORTS];
  logic [PORTS-1:0] ack_valid;
  logic [TAG_W-1:0] ack_tag [PORTS];

  mrb_refcount u_refcount (
    .clk          (clk),
    .rst_n        (rst_n),
    .set_valid    (commit_valid),
    .set_line     (commit_line),
    .set_mask     (commit_mask),
    .dec_valid    (done_valid),
    .dec_line     (done_line),
    .release_line (release_line)
  );

  // replica queues
  logic [PORTS-1:0] head_valid;
  queue_entry_t head [PORTS];
  logic [PORTS-1:0] pop;
  queue_entry_t push_entry;

  assign push_entry.line = commit_line;
  assign push_entry.last_flit = commit_last_flit;
  assign push_entry.seq = commit_seq;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    mrb_replica_queue #(
      .DEPTH (REPLICA_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (commit_valid & commit_mask[p]),
      .push_entry (push_entry),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head       (head[p]),
      .full       (queue_full[p])
    );
  end

  // scheduler
  logic [PORTS-1:0] credit_in;
  logic [PORTS-1:0] depth_load;
  logic [CREDIT_W-1:0] depth_value;
  logic [CREDIT_W-1:0] credit_count [PORTS];
  logic [BANKS-1:0] rd_valid;
  logic [WORD_W-1:0] rd_word [BANKS];
  logic [PORTS-1:0] grant_valid;
  logic [1:0] grant_bank [PORTS];
  logic [LINE_W-1:0] grant_line [PORTS];
  logic [PORTS-1:0] grant_last;

  mrb_fanout_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head          (head),
    .pop           (pop),
    .slot_wanted   (slot_wanted),
    .slot_bank     (slot_bank),
    .filling_valid (filling_valid),
    .filling_line  (filling_line),
    .credit_in     (credit_in),
    .depth_load    (depth_load),
    .depth_value   (depth_value),
    .credit_count  (credit_count),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .grant_valid   (grant_valid),
    .grant_bank    (grant_bank),
    .grant_line    (grant_line),
    .grant_last    (grant_last)
  );

  // memories
  logic [FLIT_W-1:0] bank_rdata [BANKS];
  logic [HDR_W-1:0] desc_rdata [2];

  // every write command of the ingress writes the data bank: a write's
  // flits carry the beat's data, and the command of a snoop writes a zero
  // flit 0 into the even bank of its line, so that a snoop copy's beat carries
  // zero data on every port (interface manual, section Egress framing)
  logic [FLIT_W-1:0] bank_wr_data;

  assign bank_wr_data = wr_data_en ? wr_data : '0;

  mrb_payload_buffer u_payload_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_request (wr_request),
    .wr_bank    (wr_bank),
    .wr_word    (wr_word),
    .wr_data    (bank_wr_data),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .bank_rdata (bank_rdata)
  );

  mrb_descriptor_store u_descriptor_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid & wr_desc_en),
    .wr_request (wr_request & wr_desc_en),
    .wr_parity  (wr_bank[1]),
    .wr_word    (wr_word),
    .wr_hdr     (wr_hdr),
    .rd_valid   ({rd_valid[2], rd_valid[0]}),
    .rd_word    ('{rd_word[0], rd_word[2]}),
    .desc_rdata (desc_rdata)
  );

  // crossbar and egress
  logic [1:0] xbar_sel [PORTS];
  logic [FLIT_W-1:0] xbar_data [PORTS];
  logic [HDR_W-1:0] xbar_hdr [PORTS];

  mrb_crossbar u_crossbar (
    .bank_rdata (bank_rdata),
    .desc_rdata (desc_rdata),
    .sel        (xbar_sel),
    .data       (xbar_data),
    .hdr        (xbar_hdr)
  );

  logic [PORTS-1:0] eg_valid;
  logic [PORTS-1:0] eg_last;
  logic [HDR_W-1:0] eg_hdr [PORTS];
  logic [FLIT_W-1:0] eg_data [PORTS];
  logic [PORTS-1:0] eg_credit;
  logic [PORTS-1:0] eg_ack_valid;
  logic [TAG_W-1:0] eg_ack_tag [PORTS];
  logic [PORTS-1:0] count_beat;

  assign eg_credit = {eg3_credit, eg2_credit, eg1_credit, eg0_credit};
  assign eg_ack_valid = {eg3_ack_valid, eg2_ack_valid, eg1_ack_valid, eg0_ack_valid};
  assign eg_ack_tag[0] = eg0_ack_tag;
  assign eg_ack_tag[1] = eg1_ack_tag;
  assign eg_ack_tag[2] = eg2_ack_tag;
  assign eg_ack_tag[3] = eg3_ack_tag;

  for (genvar p = 0; p < PORTS; p++) begin : g_egress
    mrb_egress_port u_egress (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .grant_valid  (grant_valid[p]),
      .grant_bank   (grant_bank[p]),
      .grant_line   (grant_line[p]),
      .grant_last   (grant_last[p]),
      .xbar_sel     (xbar_sel[p]),
      .xbar_data    (xbar_data[p]),
      .xbar_hdr     (xbar_hdr[p]),
      .eg_valid     (eg_valid[p]),
      .eg_last      (eg_last[p]),
      .eg_hdr       (eg_hdr[p]),
      .eg_data      (eg_data[p]),
      .eg_credit    (eg_credit[p]),
      .eg_ack_valid (eg_ack_valid[p]),
      .eg_ack_tag   (eg_ack_tag[p]),
      .credit_out   (credit_in[p]),
      .ack_valid    (ack_valid[p]),
      .ack_tag      (ack_tag[p]),
      .done_valid   (done_valid[p]),
      .done_line    (done_line[p]),
      .done_tag     (done_tag[p]),
      .count_beat   (count_beat[p])
    );
  end

  assign eg0_valid = eg_valid[0];
  assign eg0_last = eg_last[0];
  assign eg0_hdr = eg_hdr[0];
  assign eg0_data = eg_data[0];
  assign eg1_valid = eg_valid[1];
  assign eg1_last = eg_last[1];
  assign eg1_hdr = eg_hdr[1];
  assign eg1_data = eg_data[1];
  assign eg2_valid = eg_valid[2];
  assign eg2_last = eg_last[2];
  assign eg2_hdr = eg_hdr[2];
  assign eg2_data = eg_data[2];
  assign eg3_valid = eg_valid[3];
  assign eg3_last = eg_last[3];
  assign eg3_hdr = eg_hdr[3];
  assign eg3_data = eg_data[3];

  // completions
  logic [PORTS-1:0] count_spurious;

  mrb_completion u_completion (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_valid   (commit_valid),
    .commit_tag     (commit_tag),
    .commit_mask    (commit_mask),
    .bad_valid      (bad_valid),
    .bad_tag        (bad_tag),
    .err_set_valid  (err_set_valid),
    .err_set_tag    (err_set_tag),
    .sent_valid     (done_valid),
    .sent_tag       (done_tag),
    .ack_valid      (ack_valid),
    .ack_tag        (ack_tag),
    .tag_busy       (tag_busy),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .cpl_error      (cpl_error),
    .count_spurious (count_spurious)
  );

  // register ring
  logic csr_req;
  logic csr_write;
  logic [CSR_ADDR_W-1:0] csr_addr;
  logic [CSR_DATA_W-1:0] csr_wdata;
  logic csr_ack;
  logic [CSR_DATA_W-1:0] csr_rdata;
  logic csr_error;

  mrb_ring_node u_ring_node (
    .clk            (rclk),
    .rst_n          (ring_side_rst_n),
    .core_ready_n   (core_seen_by_ring_n),
    .ring_rx_valid  (ring_rx_valid),
    .ring_rx_data   (ring_rx_data),
    .ring_tx_valid  (ring_tx_valid),
    .ring_tx_data   (ring_tx_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .csr_error      (csr_error)
  );

  mrb_csr u_csr (
    .clk             (clk),
    .rst_n           (rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .depth_load      (depth_load),
    .depth_value     (depth_value),
    .credit_count    (credit_count),
    .count_msg       (count_msg),
    .count_malformed (count_malformed),
    .count_dropped   (count_dropped),
    .count_spurious  (count_spurious),
    .count_beat      (count_beat)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
