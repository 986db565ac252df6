module mrb_payload_buffer
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic wr_request,
  input  logic [1:0] wr_bank,
  input  logic [WORD_W-1:0] wr_word,
  input  logic [FLIT_W-1:0] wr_data,

  input  logic [BANKS-1:0] rd_valid,
  input  logic [WORD_W-1:0] rd_word [BANKS],
  output logic [FLIT_W-1:0] bank_rdata [BANKS]
);

  localparam int HALF_W = FLIT_W / 2;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_here;
    logic load_here;
    logic command_ce;
    logic command_we;
    logic [WORD_W-1:0] command_word;
    logic [FLIT_W-1:0] command_data;
    logic write_clk;
    logic read_done;
    logic read_clk;
    logic [FLIT_W-1:0] sram_rdata;
    logic [FLIT_W-1:0] read_data;

    assign write_here = wr_valid && wr_bank == 2'(b);

    // the data register loads whenever the ingress beat asks for this bank,
    // written or not, so that the bank hold stays off the clock gate enable
    assign load_here = wr_request && wr_bank == 2'(b);

    // command register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_ce <= 1'b0;
        command_we <= 1'b0;
      end else begin
        command_ce <= write_here || rd_valid[b];
        command_we <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        command_word <= wr_word;
      end else begin
        command_word <= rd_word[b];
      end
    end

    mrb_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      command_data <= wr_data;
    end

    // macros
    mrb_sram_256x128 u_sram_low (
      .clk   (clk),
      .ce    (command_ce),
      .we    (command_we),
      .addr  (command_word),
      .wdata (command_data[HALF_W-1:0]),
      .rdata (sram_rdata[HALF_W-1:0])
    );

    mrb_sram_256x128 u_sram_high (
      .clk   (clk),
      .ce    (command_ce),
      .we    (command_we),
      .addr  (command_word),
      .wdata (command_data[FLIT_W-1:HALF_W]),
      .rdata (sram_rdata[FLIT_W-1:HALF_W])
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

    assign bank_rdata[b] = read_data;
  end

endmodule
