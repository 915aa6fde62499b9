// ----------------------------------------------------------------------------
// kite_ring_record.sv  Completion record write-back and consumer indices
// ----------------------------------------------------------------------------

module kite_ring_record
  import kite_dma_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // ----------------------------------------------------------------------------
  // Ring registers and indices
  // ----------------------------------------------------------------------------
  input  logic [RINGS-1:0][32:0]        ring_base,
  input  logic [RINGS-1:0][3:0]         ring_size,
  input  logic [RINGS-1:0][11:0]        ring_mask,
  input  logic [RINGS-1:0]              ring_enable,
  input  logic [RINGS-1:0][11:0]        ring_producer,
  output logic [RINGS-1:0][11:0]        ring_consumer,
  input  logic [RINGS-1:0][2:0]         issue_ahead,
  input  logic [RINGS-1:0][2:0]         fill_ahead,
  input  logic [RINGS-1:0][11:0]        read_index,
  input  logic [RINGS-1:0]              fetch_halted,

  // ----------------------------------------------------------------------------
  // Cookie reads from the descriptor store
  // ----------------------------------------------------------------------------
  output logic                          cookie_read,
  output logic [3:0]                    cookie_ring,
  input  logic                          cookie_grant,
  input  logic [63:0]                   cookie_data,

  // ----------------------------------------------------------------------------
  // Transmit completions
  // ----------------------------------------------------------------------------
  input  logic                          tx_done_valid,
  output logic                          tx_done_ready,
  input  logic [2:0]                    tx_done_domain,
  input  logic [7:0]                    tx_done_status,
  input  logic [15:0]                   tx_done_bytes,
  input  logic [2:0]                    tx_done_peer,
  input  logic [ADDRESS_BITS-1:0]       tx_done_address,
  input  logic [63:0]                   tx_done_cookie,

  // ----------------------------------------------------------------------------
  // Receive records
  // ----------------------------------------------------------------------------
  input  logic                          rx_record_valid,
  output logic                          rx_record_ready,
  input  logic [2:0]                    rx_record_domain,
  input  logic [3:0]                    rx_record_kind,
  input  logic [7:0]                    rx_record_status,
  input  logic [2:0]                    rx_record_peer,
  input  logic [15:0]                   rx_record_bytes,
  input  logic [ADDRESS_BITS-1:0]       rx_record_address,
  input  logic [15:0]                   rx_record_sequence,
  output logic                          count_drop_notify,

  // ----------------------------------------------------------------------------
  // Record writes
  // ----------------------------------------------------------------------------
  output logic                          record_aw_valid,
  input  logic                          record_aw_ready,
  output logic [ADDRESS_BITS-1:0]       record_aw_address,
  output logic                          record_w_valid,
  input  logic                          record_w_ready,
  output logic [255:0]                  record_w_data,
  input  logic                          record_b_valid,
  // Every response retires its slot, so the code itself is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    record_b_response
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ORDER_DEPTH = 16;

  function automatic logic [11:0] size_mask(input logic [3:0] size);
    return ~(12'hFFF << size);
  endfunction

  // ----------------------------------------------------------------------------
  // Completion sequence
  // ----------------------------------------------------------------------------
  typedef enum logic [2:0] {
    COMPLETE_IDLE,
    COMPLETE_CHECK,
    COMPLETE_COOKIE_WAIT,
    COMPLETE_COOKIE_LOAD,
    COMPLETE_DROP
  } complete_state_t;

  complete_state_t state_q;
  logic            source_receive_q;
  logic [2:0]      domain_q;
  logic            prefer_receive_q;
  logic [11:0]     receive_index_q;
  logic [3:0]      ring;
  logic            take_receive;
  logic            take_transmit;
  logic            room;
  logic [4:0]      order_count_q;

  assign ring          = {domain_q, source_receive_q};
  assign take_receive  = rx_record_valid && (prefer_receive_q || !tx_done_valid);
  assign take_transmit = tx_done_valid && !take_receive;
  assign room          = !record_aw_valid && !record_w_valid && order_count_q != 5'(ORDER_DEPTH);

  // Receive descriptor lookup
  // A receive record waits while its next descriptor is posted but not yet
  // stored. It is dropped only when no fetch can bring one, one cycle after
  // that check, so the ready into the receive slice comes from the state
  // register alone.
  logic [3:0]  receive_ring;
  logic [11:0] receive_mask;
  logic [11:0] receive_read;
  logic        stored;
  logic        in_flight;
  logic        posted;

  assign receive_ring = {domain_q, 1'b1};
  assign receive_mask = size_mask(ring_size[receive_ring]);
  assign receive_read = read_index[receive_ring];
  assign stored       = fill_ahead[receive_ring] != 3'd0;
  assign in_flight    = issue_ahead[receive_ring] != 3'd0;
  assign posted       = ring_enable[receive_ring] && !fetch_halted[receive_ring]
                        && ((ring_producer[receive_ring] ^ receive_read) & receive_mask) != 12'd0;

  logic load_transmit;
  logic load_receive;
  logic drop_receive;

  assign load_transmit = state_q == COMPLETE_CHECK && !source_receive_q && room;
  assign cookie_read   = state_q == COMPLETE_CHECK && source_receive_q && room && stored;
  assign cookie_ring   = receive_ring;
  assign drop_receive  = state_q == COMPLETE_DROP;
  assign load_receive  = state_q == COMPLETE_COOKIE_LOAD;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q          <= COMPLETE_IDLE;
      source_receive_q <= 1'b0;
      domain_q         <= 3'd0;
      prefer_receive_q <= 1'b0;
    end
    else begin
      case (state_q)
        COMPLETE_IDLE: begin
          if (take_receive || take_transmit) begin
            source_receive_q <= take_receive;
            domain_q         <= take_receive ? rx_record_domain : tx_done_domain;
            state_q          <= COMPLETE_CHECK;
          end
        end
        COMPLETE_CHECK: begin
          if (load_transmit) begin
            prefer_receive_q <= 1'b1;
            state_q          <= COMPLETE_IDLE;
          end
          else if (cookie_read && cookie_grant) begin
            state_q <= COMPLETE_COOKIE_WAIT;
          end
          else if (source_receive_q && !stored && !in_flight && !posted) begin
            state_q <= COMPLETE_DROP;
          end
          else if (source_receive_q && !stored) begin
            prefer_receive_q <= 1'b0;
            state_q          <= COMPLETE_IDLE;
          end
        end
        COMPLETE_COOKIE_WAIT: state_q <= COMPLETE_COOKIE_LOAD;
        default: begin
          prefer_receive_q <= 1'b0;
          state_q          <= COMPLETE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cookie_read && cookie_grant) begin
      receive_index_q <= receive_read;
    end
  end

  assign tx_done_ready     = load_transmit;
  assign rx_record_ready   = load_receive || drop_receive;
  assign count_drop_notify = drop_receive;

  // ----------------------------------------------------------------------------
  // Transmit record indices
  // ----------------------------------------------------------------------------
  logic [DOMAINS-1:0][11:0] transmit_index_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transmit_index_q <= '0;
    end
    else begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (load_transmit && domain_q == 3'(domain)) begin
          transmit_index_q[domain] <= (transmit_index_q[domain] + 12'd1) & ring_mask[2*domain];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record register
  // ----------------------------------------------------------------------------
  logic        load;
  logic [11:0] slot_index;
  logic        aw_valid_q;
  logic        w_valid_q;
  logic [34:0] slot_row_q;
  logic [7:0]  status_q;
  logic [2:0]  peer_q;
  logic [3:0]  kind_q;
  logic [15:0] bytes_q;
  logic [39:0] address_q;
  logic [15:0] sequence_q;
  logic [63:0] cookie_q;

  assign load       = load_transmit || load_receive;
  // The indices are masked with the ring's current size, since a value left
  // from a larger size survives a resize until the index next advances.
  assign slot_index = (source_receive_q ? receive_index_q : transmit_index_q[domain_q]) & ring_mask[ring];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
    end
    else if (load) begin
      aw_valid_q <= 1'b1;
      w_valid_q  <= 1'b1;
    end
    else begin
      if (record_aw_ready) begin
        aw_valid_q <= 1'b0;
      end
      if (record_w_ready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_row_q <= {ring_base[ring] + {23'd0, slot_index[11:2]}, slot_index[1:0]};
    end
    if (load_transmit) begin
      status_q   <= tx_done_status;
      peer_q     <= tx_done_peer;
      kind_q     <= KIND_TRANSMIT;
      bytes_q    <= tx_done_bytes;
      address_q  <= tx_done_address;
      sequence_q <= 16'd0;
      cookie_q   <= tx_done_cookie;
    end
    if (load_receive) begin
      status_q   <= rx_record_status;
      peer_q     <= rx_record_peer;
      kind_q     <= rx_record_kind;
      bytes_q    <= rx_record_bytes;
      address_q  <= rx_record_address;
      sequence_q <= rx_record_sequence;
      cookie_q   <= cookie_data;
    end
  end

  assign record_aw_valid   = aw_valid_q;
  assign record_aw_address = {slot_row_q, 5'd0};
  assign record_w_valid    = w_valid_q;

  // Record layout
  always_comb begin
    record_w_data          = '0;
    record_w_data[7:0]     = status_q;
    record_w_data[10:8]    = peer_q;
    record_w_data[15:12]   = kind_q;
    record_w_data[31]      = 1'b1;
    record_w_data[47:32]   = bytes_q;
    record_w_data[103:64]  = address_q;
    record_w_data[143:128] = sequence_q;
    record_w_data[255:192] = cookie_q;
  end

  // ----------------------------------------------------------------------------
  // Response order and consumer indices
  // ----------------------------------------------------------------------------
  logic [ORDER_DEPTH-1:0][3:0] order_ring_q;
  logic [3:0]                  order_write_q;
  logic [3:0]                  order_read_q;
  logic [3:0]                  retire_ring;
  logic [RINGS-1:0][11:0]      consumer_q;

  assign retire_ring = order_ring_q[order_read_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_write_q <= '0;
      order_read_q  <= '0;
      order_count_q <= '0;
    end
    else begin
      if (load) begin
        order_write_q <= order_write_q + 4'd1;
      end
      if (record_b_valid) begin
        order_read_q <= order_read_q + 4'd1;
      end
      order_count_q <= order_count_q + 5'(load) - 5'(record_b_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      order_ring_q[order_write_q] <= ring;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      consumer_q <= '0;
    end
    else begin
      for (int index = 0; index < RINGS; index++) begin
        if (record_b_valid && retire_ring == 4'(index)) begin
          consumer_q[index] <= (consumer_q[index] + 12'd1) & ring_mask[index];
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < RINGS; index++) begin
      ring_consumer[index] = consumer_q[index] & ring_mask[index];
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_n && record_b_valid) begin
      assert (order_count_q != 5'd0);
    end
    if (reset_n && load_transmit) begin
      assert (((transmit_index_q[domain_q] ^ read_index[{domain_q, 1'b0}]) & ring_mask[ring]) != 12'd0);
    end
  end

endmodule
