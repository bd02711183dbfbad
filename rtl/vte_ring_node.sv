// Control ring node with the CONTROL and status crossings to core_clk.
module vte_ring_node (
  // RING_CLK SIDE
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE_CLK SIDE
  input  logic        clk_free,
  input  logic        rst,

  output logic        cfg_valid,
  output logic        cfg_stop,
  output logic        cfg_halt,

  input  logic        halted,
  input  logic [10:0] wptr,
  input  logic [10:0] rptr,
  input  logic [31:0] lost_count,
  input  logic        lost_seen
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [7:0] ID_VALUE = 8'h56;
  localparam int STATUS_W = 3 + 32 + 11 + 11;

  // PACKET DECODE
  logic [1:0] byte_index_q;               // header, address, data
  logic       execute_q;
  logic       write_q;
  logic [7:0] address_q;
  logic [1:0] control_q;
  logic [STATUS_W-1:0] status_q;

  logic [1:0] operation;
  logic [5:0] hop_count;
  logic       request;
  logic       control_write;
  logic [7:0] read_value;
  logic [7:0] response_value;
  logic [7:0] out_byte;

  logic       status_halted;
  logic       status_applied;
  logic       status_lost_seen;
  logic [31:0] status_lost_count;
  logic [10:0] status_wptr;
  logic [10:0] status_rptr;

  assign {status_lost_seen, status_applied, status_halted, status_lost_count, status_wptr,
          status_rptr} = status_q;

  assign operation = ring_in_data[7:6];
  assign hop_count = ring_in_data[5:0];
  assign request = (operation == OP_WRITE) || (operation == OP_READ);

  always_comb begin
    case (address_q)
      8'h00:   read_value = {6'd0, control_q};
      8'h01:   read_value = {5'd0, status_lost_seen, status_applied, status_halted};
      8'h02:   read_value = status_lost_count[7:0];
      8'h03:   read_value = status_lost_count[15:8];
      8'h04:   read_value = status_lost_count[23:16];
      8'h05:   read_value = status_lost_count[31:24];
      8'h06:   read_value = status_wptr[7:0];
      8'h07:   read_value = {5'd0, status_wptr[10:8]};
      8'h08:   read_value = status_rptr[7:0];
      8'h09:   read_value = {5'd0, status_rptr[10:8]};
      8'h0A:   read_value = ID_VALUE;
      default: read_value = 8'd0;
    endcase
  end

  assign control_write = ring_in_valid && !ring_rst && (byte_index_q == 2'd2) && execute_q
                         && write_q && (address_q == 8'h00);
  assign response_value = control_write ? {6'd0, ring_in_data[1:0]} : read_value;

  always_comb begin
    out_byte = ring_in_data;
    if (byte_index_q == 2'd0 && request) begin
      if (hop_count == 6'd0) begin
        out_byte = {OP_RESPONSE, 6'd0};
      end else begin
        out_byte = {operation, hop_count - 6'd1};
      end
    end else if (byte_index_q == 2'd2 && execute_q) begin
      out_byte = response_value;
    end
  end

  // PACKET STATE AND OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_index_q <= 2'd0;
      execute_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        byte_index_q <= (byte_index_q == 2'd2) ? 2'd0 : byte_index_q + 2'd1;
        if (byte_index_q == 2'd0) begin
          execute_q <= request && (hop_count == 6'd0);
          write_q <= operation == OP_WRITE;
        end
        if (byte_index_q == 2'd1) begin
          address_q <= ring_in_data;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= out_byte;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_q <= 2'd0;
    end else if (control_write) begin
      control_q <= ring_in_data[1:0];
    end
  end

  // CONTROL COPY, RING SIDE
  logic       copy_request_q;
  logic [1:0] copy_data_q;
  logic       copy_pending_q;
  logic       copy_acknowledge_sync;
  logic       copy_ask_sync;
  logic       copy_idle;
  logic       copy_start;
  logic       copy_seen_q;
  logic       copy_ask_q;

  vte_sync #(.WIDTH(2)) u_copy_sync (
    .clk(ring_clk),
    .d({copy_seen_q, copy_ask_q}),
    .q({copy_acknowledge_sync, copy_ask_sync})
  );

  assign copy_idle = copy_request_q == copy_acknowledge_sync;
  assign copy_start = copy_pending_q && copy_idle && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_pending_q <= 1'b1;
    end else begin
      copy_pending_q <= (copy_pending_q && !copy_start) || control_write || copy_ask_sync;
    end
  end

  // A ring reset clears the request and the held data at the same edge. If
  // that toggles the request, the core side takes the reset value of CONTROL
  // two synchronizer edges later, with the data long settled.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_data_q <= 2'd0;
      copy_request_q <= 1'b0;
    end else if (copy_start) begin
      copy_data_q <= control_q;
      copy_request_q <= !copy_request_q;
    end
  end

  // CONTROL COPY, CORE SIDE
  logic copy_request_sync;
  logic copy_capture;

  vte_sync #(.WIDTH(1)) u_copy_request_sync (
    .clk(clk_free),
    .d(copy_request_q),
    .q(copy_request_sync)
  );

  assign copy_capture = !rst && (copy_request_sync != copy_seen_q);

  always_ff @(posedge clk_free) begin
    copy_seen_q <= copy_request_sync;
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_stop <= 1'b0;
      cfg_halt <= 1'b0;
      copy_ask_q <= 1'b1;
    end else if (copy_capture) begin
      cfg_valid <= 1'b1;
      cfg_stop <= copy_data_q[0];
      cfg_halt <= copy_data_q[1];
      copy_ask_q <= 1'b0;
    end
  end

  // STATUS COPY, CORE SIDE
  logic                status_request_q;
  logic [STATUS_W-1:0] status_data_q;
  logic                status_seen_q;
  logic                status_acknowledge_sync;
  logic                status_idle;

  vte_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk(clk_free),
    .d(status_seen_q),
    .q(status_acknowledge_sync)
  );

  assign status_idle = status_request_q == status_acknowledge_sync;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      status_data_q <= '0;
      status_request_q <= 1'b0;
    end else if (status_idle) begin
      status_data_q <= {lost_seen, cfg_valid, halted, lost_count, wptr, rptr};
      status_request_q <= !status_request_q;
    end
  end

  // STATUS COPY, RING SIDE
  logic status_request_sync;

  vte_sync #(.WIDTH(1)) u_status_request_sync (
    .clk(ring_clk),
    .d(status_request_q),
    .q(status_request_sync)
  );

  always_ff @(posedge ring_clk) begin
    status_seen_q <= status_request_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_q <= '0;
    end else if (status_request_sync != status_seen_q) begin
      status_q <= status_data_q;
    end
  end

endmodule
