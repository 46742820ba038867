// ---------------------------------------------------------------------------
// sdm_registers.sv : core registers and core side of the ring handshakes
// ---------------------------------------------------------------------------
module sdm_registers
  import sdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Write from the ring node, held while write_request is high
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  output logic        write_acknowledge,

  // Register copy for the ring node, held while copy_acknowledge is high
  input  logic        copy_request,
  output logic        copy_acknowledge,
  output logic        copy_est_enable,
  output logic [15:0] copy_frame_len,
  output logic [1:0]  copy_status,
  output logic [15:0] copy_frame_count,
  output logic [63:0] copy_pilot,

  // Core state
  input  logic        status_init_done,
  input  logic        status_page,
  input  logic [15:0] frame_count,
  input  logic        pilot_valid,
  input  logic [1:0]  pilot_dim,
  input  logic [15:0] pilot_count,
  output logic        est_enable,
  output logic [15:0] frame_len
);

  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_FRAME_LEN = 8'h02;

  logic        write_request_sync;
  logic        copy_request_sync;
  logic [4:0]  write_wait;
  logic        write_open;
  logic        write_apply;
  logic [15:0] pilot [4];

  // ---------------------------------------------------------------------------
  // Write handshake
  // ---------------------------------------------------------------------------
  sdm_sync u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_request),
    .q     (write_request_sync)
  );

  // Ring writes are taken from the 31st cycle after the core reset ends. At
  // power-up the ring node can hold a request from before its own reset, and
  // the ring reset, which falls no later than rst_n rises, clears it within
  // 20 ns of the rise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= '0;
    end else if (!write_open) begin
      write_wait <= write_wait + 5'd1;
    end
  end

  assign write_open = &write_wait;

  // Four-phase: apply on request, release when the request falls. A request
  // still high after a core reset is applied again, which is harmless
  // because the held word is the same.
  assign write_apply = write_open & write_request_sync & ~write_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_acknowledge <= 1'b0;
    end else begin
      write_acknowledge <= write_open & write_request_sync;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_enable <= 1'b1;
      frame_len  <= 16'(FRAME_LEN_DEFAULT);
    end else if (write_apply) begin
      if (write_address == ADDR_CTRL) begin
        est_enable <= write_data[0];
      end
      if (write_address == ADDR_FRAME_LEN) begin
        frame_len <= (write_data < 16'(FRAME_LEN_MIN)) ? 16'(FRAME_LEN_MIN) : write_data;
      end
    end
  end

  // Pilot counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        pilot[d] <= '0;
      end
    end else if (pilot_valid) begin
      pilot[pilot_dim] <= pilot_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Copy handshake
  // ---------------------------------------------------------------------------
  sdm_sync u_copy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_request),
    .q     (copy_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_acknowledge <= 1'b0;
    end else begin
      copy_acknowledge <= copy_request_sync;
    end
  end

  // The copy is taken only on a new request and then held, so the ring
  // node reads stable data. It needs no reset because the ring node takes
  // it only after a full handshake.
  always_ff @(posedge clk) begin
    if (copy_request_sync & ~copy_acknowledge) begin
      copy_est_enable  <= est_enable;
      copy_frame_len   <= frame_len;
      copy_status      <= {status_page, status_init_done};
      copy_frame_count <= frame_count;
      copy_pilot       <= {pilot[3], pilot[2], pilot[1], pilot[0]};
    end
  end

endmodule
