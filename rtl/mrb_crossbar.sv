module mrb_crossbar
  import mrb_pkg::*;
(
  input  logic [FLIT_W-1:0] bank_rdata [BANKS],
  input  logic [HDR_W-1:0] desc_rdata [2],
  input  logic [1:0] sel [PORTS],
  output logic [FLIT_W-1:0] data [PORTS],
  output logic [HDR_W-1:0] hdr [PORTS]
);

  // the header of a line sits in the descriptor macro of its parity, which
  // is read together with the even bank of that parity
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      data[p] = bank_rdata[sel[p]];
      hdr[p] = desc_rdata[sel[p][1]];
    end
  end

endmodule
