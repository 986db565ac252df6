module mrb_replica_queue
  import mrb_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  queue_entry_t push_entry,
  input  logic pop,

  output logic head_valid,
  output queue_entry_t head,
  output logic full
);

  // the oldest entry sits in the head register and the others in a ring of
  // DEPTH - 1 entries behind it
  localparam int TAIL = DEPTH - 1;
  localparam int PTR_W = $clog2(TAIL);
  localparam int OCCUPANCY_W = $clog2(DEPTH + 1);

  queue_entry_t tail [TAIL];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [OCCUPANCY_W-1:0] count;

  logic tail_empty;
  logic head_free;
  logic head_load;
  logic tail_pop;
  logic tail_push;

  assign tail_empty = count <= OCCUPANCY_W'(1);
  assign head_free = !head_valid || pop;
  assign tail_pop = head_free && !tail_empty;
  assign tail_push = push && !(head_free && tail_empty);
  assign head_load = head_free && (push || !tail_empty);

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(TAIL - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= push || !tail_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (tail_empty) begin
        head <= push_entry;
      end else begin
        head <= tail[read_ptr];
      end
    end
  end

  // tail ring
  always_ff @(posedge clk) begin
    if (tail_push) begin
      tail[write_ptr] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (tail_pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (tail_push) begin
        write_ptr <= next_ptr(write_ptr);
      end
    end
  end

  // occupancy, head included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !(pop && head_valid)) begin
      count <= count + 1'b1;
    end else if (!push && pop && head_valid) begin
      count <= count - 1'b1;
    end
  end

  assign full = count == OCCUPANCY_W'(DEPTH);

endmodule
