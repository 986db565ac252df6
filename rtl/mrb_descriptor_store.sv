module mrb_descriptor_store
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic wr_request,
  input  logic wr_parity,
  input  logic [WORD_W-1:0] wr_word,
  input  logic [HDR_W-1:0] wr_hdr,

  input  logic [1:0] rd_valid,
  input  logic [WORD_W-1:0] rd_word [2],
  output logic [HDR_W-1:0] desc_rdata [2]
);

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic write_here;
    logic load_here;
    logic command_ce;
    logic command_we;
    logic [WORD_W-1:0] command_word;
    logic [HDR_W-1:0] command_data;
    logic write_clk;
    logic read_done;
    logic read_clk;
    logic [HDR_W-1:0] sram_rdata;
    logic [HDR_W-1:0] read_data;

    assign write_here = wr_valid && wr_parity == 1'(k);

    // loaded whenever the ingress header asks for this macro, as in the
    // payload buffer
    assign load_here = wr_request && wr_parity == 1'(k);

    // command register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_ce <= 1'b0;
        command_we <= 1'b0;
      end else begin
        command_ce <= write_here || rd_valid[k];
        command_we <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        command_word <= wr_word;
      end else begin
        command_word <= rd_word[k];
      end
    end

    mrb_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      command_data <= wr_hdr;
    end

    mrb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (command_ce),
      .we    (command_we),
      .addr  (command_word),
      .wdata (command_data),
      .rdata (sram_rdata)
    );

    // read register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= command_ce && !command_we;
      end
    end

    mrb_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= sram_rdata;
    end

    assign desc_rdata[k] = read_data;
  end

endmodule
