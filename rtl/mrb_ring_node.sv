module mrb_ring_node
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready_n,

  input  logic ring_rx_valid,
  input  logic [7:0] ring_rx_data,
  output logic ring_tx_valid,
  output logic [7:0] ring_tx_data,

  output logic csr_req,
  output logic csr_write,
  output logic [CSR_ADDR_W-1:0] csr_addr,
  output logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic csr_ack,
  input  logic [CSR_DATA_W-1:0] csr_rdata,
  input  logic csr_error
);

  localparam logic [2:0] LAST_BYTE = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    FORWARD,
    CAPTURE,
    DISCARD
  } frame_mode_t;

  state_t state;
  frame_mode_t rx_mode;
  frame_mode_t mode;
  logic [2:0] rx_count;
  logic [2:0] tx_count;
  logic ack_seen;
  logic resp_error;
  logic [CSR_DATA_W-1:0] resp_data;
  logic [CSR_DATA_W-1:0] data_word;
  logic [7:0] forward_byte;
  logic [7:0] resp_byte;
  logic first_byte;
  logic last_byte;

  mrb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (csr_ack),
    .q     (ack_seen)
  );

  // frame position and handling
  assign first_byte = ring_rx_valid & (rx_count == 3'd0);
  assign last_byte = ring_rx_valid & (rx_count == LAST_BYTE);

  // A frame that starts while an access or a response is in progress is
  // dropped whole, including its forwarding, because the transmit side is
  // not free for the full frame.
  always_comb begin
    mode = rx_mode;
    if (first_byte) begin
      if (state != IDLE) begin
        mode = DISCARD;
      end else if (!ring_rx_data[7] && ring_rx_data[4:0] == 5'd0) begin
        mode = CAPTURE;
      end else begin
        mode = FORWARD;
      end
    end
  end

  always_comb begin
    forward_byte = ring_rx_data;
    if (first_byte && !ring_rx_data[7]) begin
      forward_byte[4:0] = ring_rx_data[4:0] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_count <= 3'd0;
      rx_mode <= FORWARD;
    end else if (!ring_rx_valid || rx_count == LAST_BYTE) begin
      rx_count <= 3'd0;
    end else begin
      rx_count <= rx_count + 3'd1;
      rx_mode <= mode;
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_write <= 1'b0;
      csr_addr <= '0;
      csr_wdata <= '0;
    end else if (ring_rx_valid && mode == CAPTURE) begin
      if (rx_count == 3'd0) begin
        csr_write <= ring_rx_data[5];
      end
      if (rx_count == 3'd1) begin
        csr_addr <= ring_rx_data;
      end
      if (rx_count >= 3'd2) begin
        csr_wdata <= {ring_rx_data, csr_wdata[CSR_DATA_W-1:8]};
      end
    end
  end

  // access and handshake
  // csr_req is raised only while the synchronized csr_ack is low, so a new
  // request never meets the acknowledge of the previous one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      csr_req <= 1'b0;
      resp_error <= 1'b0;
      resp_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (last_byte && mode == CAPTURE) begin
            if (!core_ready_n) begin
              resp_error <= 1'b1;
              resp_data <= '0;
              state <= RESPOND;
            end else begin
              csr_req <= !ack_seen;
              state <= ACCESS;
            end
          end
        end
        ACCESS: begin
          if (!core_ready_n) begin
            csr_req <= 1'b0;
            resp_error <= 1'b1;
            resp_data <= '0;
            state <= RESPOND;
          end else if (csr_req && ack_seen) begin
            csr_req <= 1'b0;
            resp_error <= csr_error;
            resp_data <= csr_rdata;
            state <= RESPOND;
          end else if (!ack_seen) begin
            csr_req <= 1'b1;
          end
        end
        RESPOND: begin
          if (tx_count == LAST_BYTE) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response frame
  assign data_word = csr_write ? csr_wdata : resp_data;

  always_comb begin
    case (tx_count)
      3'd0: resp_byte = {1'b1, resp_error, csr_write, 5'd0};
      3'd1: resp_byte = csr_addr;
      3'd2: resp_byte = data_word[7:0];
      3'd3: resp_byte = data_word[15:8];
      3'd4: resp_byte = data_word[23:16];
      default: resp_byte = data_word[31:24];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != RESPOND) begin
      tx_count <= 3'd0;
    end else begin
      tx_count <= tx_count + 3'd1;
    end
  end

  // transmit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_data <= 8'd0;
    end else if (state == RESPOND) begin
      ring_tx_valid <= 1'b1;
      ring_tx_data <= resp_byte;
    end else if (ring_rx_valid && mode == FORWARD) begin
      ring_tx_valid <= 1'b1;
      ring_tx_data <= forward_byte;
    end else begin
      ring_tx_valid <= 1'b0;
    end
  end

endmodule
