module mrb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;

  // both edges of the pin are synchronized, since no scan flop of the kit
  // has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    rst_out_n <= meta_n;
  end

endmodule
