// ---------------------------------------------------------------------------
// sdm_ring_node.sv : register ring node on the ring clock
// ---------------------------------------------------------------------------
module sdm_ring_node
  import sdm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_node_rst_n,
  input  logic        ring_core_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Write to the core registers
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  input  logic        write_acknowledge,

  // Copy of the core registers
  output logic        copy_request,
  input  logic        copy_acknowledge,
  input  logic        copy_est_enable,
  input  logic [15:0] copy_frame_len,
  input  logic [1:0]  copy_status,
  input  logic [15:0] copy_frame_count,
  input  logic [63:0] copy_pilot
);

  localparam logic [15:0] BLOCK_ID = 16'h5D40;

  localparam int BIT_WRITE    = 15;
  localparam int BIT_DONE     = 14;
  localparam int BIT_REFUSED  = 13;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_DATA,
    EXPECT_IDLE
  } parse_t;

  parse_t      parse;
  logic        header;
  logic        for_this_node;
  logic        served;
  logic [4:0]  hop;
  logic        write_busy;
  logic        write_acknowledge_sync;
  logic        copy_acknowledge_sync;
  logic        pending_read;
  logic        pending_write;
  logic [7:0]  pending_address;
  logic [15:0] read_value;
  logic [15:0] header_out;
  logic [15:0] word_out;
  logic        header_held;
  logic [15:0] header_served;
  logic [15:0] word_held;

  // Register copy in the ring domain
  logic        ring_est_enable;
  logic [15:0] ring_frame_len;
  logic [1:0]  ring_status;
  logic [15:0] ring_frame_count;
  logic [15:0] ring_pilot [4];

  // ---------------------------------------------------------------------------
  // Packet parsing
  // ---------------------------------------------------------------------------
  // A header is the first valid word after an idle cycle. Reset cycles
  // count as idle, since the words in them are dropped.
  assign header        = ring_in_valid & (parse == EXPECT_HEADER);
  assign served        = ring_in_data[BIT_DONE] | ring_in_data[BIT_REFUSED];
  assign hop           = ring_in_data[12:8];
  assign for_this_node = ~served & (hop == 5'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      parse <= EXPECT_HEADER;
    end else if (!ring_in_valid) begin
      parse <= EXPECT_HEADER;
    end else if (parse == EXPECT_HEADER) begin
      parse <= EXPECT_DATA;
    end else begin
      parse <= EXPECT_IDLE;
    end
  end

  // Header rewrite
  always_comb begin
    header_out = ring_in_data;
    if (for_this_node) begin
      if (ring_in_data[BIT_WRITE] && write_busy) begin
        header_out[BIT_REFUSED] = 1'b1;
      end else begin
        header_out[BIT_DONE] = 1'b1;
      end
    end else if (!served) begin
      header_out[12:8] = hop - 5'd1;
    end
  end

  // Request of the packet now passing
  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      pending_read  <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      pending_read  <= header & for_this_node & ~ring_in_data[BIT_WRITE];
      pending_write <= header & for_this_node & ring_in_data[BIT_WRITE] & ~write_busy;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      pending_address <= ring_in_data[7:0];
    end
  end

  // Read value
  always_comb begin
    case (pending_address)
      8'h00:   read_value = BLOCK_ID;
      8'h01:   read_value = {15'd0, ring_est_enable};
      8'h02:   read_value = ring_frame_len;
      8'h03:   read_value = {14'd0, ring_status};
      8'h04:   read_value = ring_frame_count;
      8'h05:   read_value = ring_pilot[0];
      8'h06:   read_value = ring_pilot[1];
      8'h07:   read_value = ring_pilot[2];
      8'h08:   read_value = ring_pilot[3];
      default: read_value = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  always_comb begin
    if (ring_in_valid && pending_read) begin
      word_out = read_value;
    end else begin
      word_out = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      ring_out_valid <= 1'b0;
      word_held      <= '0;
      header_held    <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      word_held      <= word_out;
      header_held    <= header;
    end
  end

  always_ff @(posedge ring_clk) begin
    header_served <= header_out;
  end

  // A header is served only when the node takes its data word, which is
  // known in the cycle that the header leaves: the word is valid and the
  // node is out of reset. Both forms are held, and ring_in_valid picks one on
  // its way to ring_out, a path within the two ring budgets; the reset comes
  // from a register.
  assign ring_out_data = (header_held && ring_node_rst_n && ring_in_valid) ? header_served : word_held;

  // ---------------------------------------------------------------------------
  // Write handshake
  // ---------------------------------------------------------------------------
  // A ring reset drops a write in flight. The core has then taken it in full
  // or not at all, because the address and data never change while the core
  // may sample them. A write held over a core reset is applied when the core
  // leaves reset.
  assign write_busy = write_request | write_acknowledge_sync;

  sdm_sync u_write_sync (
    .clk   (ring_clk),
    .rst_n (ring_node_rst_n),
    .d     (write_acknowledge),
    .q     (write_acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      write_request <= 1'b0;
    end else if (pending_write && ring_in_valid) begin
      write_request <= 1'b1;
    end else if (write_acknowledge_sync) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pending_write && ring_in_valid) begin
      write_address <= pending_address;
      write_data    <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Register copy
  // ---------------------------------------------------------------------------
  // The copy runs on the core reset alone, so a ring reset leaves it fresh.
  // While the core is in reset it shows the reset values.
  sdm_sync u_copy_sync (
    .clk   (ring_clk),
    .rst_n (ring_core_rst_n),
    .d     (copy_acknowledge),
    .q     (copy_acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      copy_request <= 1'b0;
    end else if (copy_request && copy_acknowledge_sync) begin
      copy_request <= 1'b0;
    end else if (!copy_request && !copy_acknowledge_sync) begin
      copy_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      ring_est_enable  <= 1'b1;
      ring_frame_len   <= 16'(FRAME_LEN_DEFAULT);
      ring_status      <= '0;
      ring_frame_count <= '0;
      for (int d = 0; d < 4; d++) begin
        ring_pilot[d] <= '0;
      end
    end else if (copy_request && copy_acknowledge_sync) begin
      ring_est_enable  <= copy_est_enable;
      ring_frame_len   <= copy_frame_len;
      ring_status      <= copy_status;
      ring_frame_count <= copy_frame_count;
      for (int d = 0; d < 4; d++) begin
        ring_pilot[d] <= copy_pilot[16*d +: 16];
      end
    end
  end

endmodule
