module mrb_csr
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic csr_req,
  input  logic csr_write,
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  output logic csr_ack,
  output logic [CSR_DATA_W-1:0] csr_rdata,
  output logic csr_error,

  output logic [PORTS-1:0] depth_load,
  output logic [CREDIT_W-1:0] depth_value,
  input  logic [CREDIT_W-1:0] credit_count [PORTS],

  input  logic count_msg,
  input  logic count_malformed,
  input  logic count_dropped,
  input  logic [PORTS-1:0] count_spurious,
  input  logic [PORTS-1:0] count_beat
);

  localparam logic [CSR_DATA_W-1:0] ID_VALUE = 32'h4D52_4230;

  localparam logic [CSR_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [CSR_ADDR_W-1:0] ADDR_SCRATCH = 8'h01;
  localparam logic [CSR_ADDR_W-1:0] ADDR_DEPTH = 8'h04;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CREDIT = 8'h08;
  localparam logic [CSR_ADDR_W-1:0] ADDR_MSG = 8'h10;
  localparam logic [CSR_ADDR_W-1:0] ADDR_MALFORMED = 8'h11;
  localparam logic [CSR_ADDR_W-1:0] ADDR_DROPPED = 8'h12;
  localparam logic [CSR_ADDR_W-1:0] ADDR_SPURIOUS = 8'h14;
  localparam logic [CSR_ADDR_W-1:0] ADDR_BEAT = 8'h18;

  logic req_seen;
  logic access;
  logic [1:0] port;
  logic hit_depth;
  logic writable;
  logic readable;
  logic [CSR_DATA_W-1:0] read_value;
  logic [CSR_DATA_W-1:0] scratch;
  logic [CREDIT_W-1:0] depth [PORTS];
  logic [PORTS-1:0] depth_loaded;
  logic [CSR_DATA_W-1:0] msg_count;
  logic [CSR_DATA_W-1:0] malformed_count;
  logic [CSR_DATA_W-1:0] dropped_count;
  logic [CSR_DATA_W-1:0] spurious_count [PORTS];
  logic [CSR_DATA_W-1:0] beat_count [PORTS];

  mrb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (csr_req),
    .q     (req_seen)
  );

  // one access per request, in the cycle the request is first seen
  assign access = rst_n & req_seen & ~csr_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else if (access) begin
      csr_ack <= 1'b1;
    end else if (!req_seen) begin
      csr_ack <= 1'b0;
    end
  end

  // address decode
  assign port = csr_addr[1:0];
  assign hit_depth = csr_addr[7:2] == ADDR_DEPTH[7:2];

  always_comb begin
    read_value = '0;
    readable = 1'b1;
    writable = 1'b0;
    if (csr_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (csr_addr == ADDR_SCRATCH) begin
      read_value = scratch;
      writable = 1'b1;
    end else if (hit_depth) begin
      read_value[CREDIT_W-1:0] = depth[port];
      writable = 1'b1;
    end else if (csr_addr[7:2] == ADDR_CREDIT[7:2]) begin
      read_value[CREDIT_W-1:0] = credit_count[port];
    end else if (csr_addr == ADDR_MSG) begin
      read_value = msg_count;
    end else if (csr_addr == ADDR_MALFORMED) begin
      read_value = malformed_count;
    end else if (csr_addr == ADDR_DROPPED) begin
      read_value = dropped_count;
    end else if (csr_addr[7:2] == ADDR_SPURIOUS[7:2]) begin
      read_value = spurious_count[port];
    end else if (csr_addr[7:2] == ADDR_BEAT[7:2]) begin
      read_value = beat_count[port];
    end else begin
      readable = 1'b0;
    end
  end

  // The hold registers have no reset. A core reset during a ring read then
  // leaves the sampled read data in place instead of a cleared value that
  // the ring side could return as good.
  always_ff @(posedge clk) begin
    if (access) begin
      if (csr_write) begin
        csr_rdata <= '0;
        csr_error <= ~writable;
      end else begin
        csr_rdata <= read_value;
        csr_error <= ~readable;
      end
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access && csr_write && csr_addr == ADDR_SCRATCH) begin
      scratch <= csr_wdata;
    end
  end

  // The first depth write after reset also loads the port's credit counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        depth[p] <= '0;
      end
      depth_loaded <= '0;
      depth_load <= '0;
      depth_value <= '0;
    end else begin
      depth_load <= '0;
      if (access && csr_write && hit_depth) begin
        depth[port] <= csr_wdata[CREDIT_W-1:0];
        depth_loaded[port] <= 1'b1;
        depth_load[port] <= ~depth_loaded[port];
        depth_value <= csr_wdata[CREDIT_W-1:0];
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_count <= '0;
      malformed_count <= '0;
      dropped_count <= '0;
    end else begin
      if (count_msg) begin
        msg_count <= msg_count + 1'b1;
      end
      if (count_malformed) begin
        malformed_count <= malformed_count + 1'b1;
      end
      if (count_dropped) begin
        dropped_count <= dropped_count + 1'b1;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spurious_count[p] <= '0;
        beat_count[p] <= '0;
      end else begin
        if (count_spurious[p]) begin
          spurious_count[p] <= spurious_count[p] + 1'b1;
        end
        if (count_beat[p]) begin
          beat_count[p] <= beat_count[p] + 1'b1;
        end
      end
    end
  end

endmodule
