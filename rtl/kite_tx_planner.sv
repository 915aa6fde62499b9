// ----------------------------------------------------------------------------
// kite_tx_planner.sv  Transmit packet cutting, one packet plan a cycle
// ----------------------------------------------------------------------------

module kite_tx_planner
  import kite_dma_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Message at the plan pointer
  input  logic                    message_available,
  input  logic [2:0]              message_slot,
  input  logic [2:0]              message_request,
  input  logic [2:0]              message_peer,
  input  logic [ADDRESS_BITS-1:0] message_destination,
  input  logic [15:0]             message_length,
  input  logic [6:0]              message_source_low,
  input  logic [4:0]              message_base,
  output logic                    message_take,

  // Abort of a message
  input  logic                    flush_valid,
  input  logic [2:0]              flush_slot,

  // Plan of the next packet
  input  logic                    plan_take,
  output logic                    plan_valid,
  output logic                    plan_nodata,
  output logic [2:0]              plan_slot,
  output logic                    plan_first,
  output logic                    plan_last,
  output logic [2:0]              plan_request,
  output logic [2:0]              plan_peer,
  output logic                    plan_load,
  output logic [5:0]              cursor_pair,
  output logic [5:0]              plan_pair,
  output logic [7:0]              plan_size,
  output logic [ADDRESS_BITS-1:0] plan_destination,
  output logic [1:0]              plan_need,
  output logic [11:0]             plan_mask,
  output logic [4:0]              plan_rotation,
  output logic [3:0]              plan_end_row,
  output logic [3:0]              plan_high,
  output logic [3:0]              plan_unclamped,
  output logic [3:0]              plan_beats,
  output logic [5:0]              plan_last_bytes,
  output logic                    plan_shared,
  output logic [6:0]              plan_row
);

  // ----------------------------------------------------------------------------
  // Message cursor
  // ----------------------------------------------------------------------------
  logic                    cursor_active_q;
  logic                    cursor_nodata_q;
  logic                    cursor_first_q;
  logic [2:0]              cursor_slot_q;
  logic [2:0]              cursor_request_q;
  logic [2:0]              cursor_peer_q;
  logic [ADDRESS_BITS-1:0] cursor_destination_q;
  logic [15:0]             cursor_remaining_q;
  logic [11:0]             cursor_position_q;

  // ----------------------------------------------------------------------------
  // Packet size
  // ----------------------------------------------------------------------------
  // A packet that does not end the message ends on a 32-byte boundary of its
  // destination, at the page end or at most 240 bytes on.
  logic [12:0] page_room;
  logic        room_small;
  logic [7:0]  limit;
  logic        fits;
  logic [4:0]  cut_excess;
  logic [7:0]  cut;
  logic [7:0]  size;

  assign page_room  = 13'd4096 - {1'b0, cursor_destination_q[11:0]};
  assign room_small = page_room <= 13'd240;
  assign limit      = room_small ? page_room[7:0] : 8'd240;
  // The rest of a message goes in one packet only when it also covers at
  // most eight 32-byte rows of its destination.
  assign fits       = cursor_remaining_q <= {8'd0, limit}
                      && (room_small || {11'd0, cursor_destination_q[4:0]} + cursor_remaining_q <= 16'd256);
  assign cut_excess = cursor_destination_q[4:0] + 5'd16;
  assign cut        = room_small ? page_room[7:0] : 8'd240 - {3'd0, cut_excess};
  assign size       = fits ? cursor_remaining_q[7:0] : cut;

  // ----------------------------------------------------------------------------
  // Entries and rows spanned
  // ----------------------------------------------------------------------------
  logic [3:0] end_offset;
  logic [1:0] need;
  logic       skip;
  logic [11:0] mask;
  logic [4:0] offset;
  logic [3:0] end_in_row;
  logic       unclamped;
  logic [3:0] beat_sum;
  logic [4:0] last_sum;
  logic       shared;
  logic [6:0] start_row;
  logic [6:0] row;

  assign end_offset = 4'(({2'd0, cursor_position_q[6:0]} + {1'd0, size} - 9'd1) >> 5);
  assign need       = end_offset[3:2] + 2'd1;

  // A packet that starts in the last row of an entry, already read by the
  // packet before, finds that entry freed, so it is left out of the check.
  assign skip       = shared && cursor_position_q[6:5] == 2'd3;

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      mask[bit_index] = 4'(bit_index) >= {2'd0, cursor_position_q[6:5]} && 4'(bit_index) <= end_offset;
    end
  end

  assign offset     = cursor_position_q[4:0];
  assign end_in_row = 4'(({4'd0, offset} + {1'd0, size} - 9'd1) >> 5);
  assign unclamped  = offset >= 5'd17;
  assign beat_sum   = 4'(({1'd0, size} + 9'd47) >> 5);
  assign last_sum   = 5'(size + 8'd15);
  assign shared     = !cursor_first_q && offset != 5'd0;
  assign start_row  = cursor_position_q[11:5];
  assign row        = shared ? start_row + 7'd1 : start_row;

  // ----------------------------------------------------------------------------
  // Cursor advance
  // ----------------------------------------------------------------------------
  logic                    flush_hit;
  logic                    compute;
  logic                    cursor_free;
  logic [11:0]             position_next;
  logic [ADDRESS_BITS-1:0] destination_next;

  assign flush_hit     = flush_valid && cursor_active_q && flush_slot == cursor_slot_q;
  assign compute       = cursor_active_q && (!plan_valid || plan_take) && !flush_hit;
  assign cursor_free   = !cursor_active_q || flush_hit || (compute && (cursor_nodata_q || fits));
  assign message_take  = cursor_free && message_available;
  assign plan_load     = compute;
  assign cursor_pair   = {cursor_request_q, cursor_peer_q};
  assign position_next = cursor_position_q + {4'd0, size};

  always_comb begin
    destination_next = cursor_destination_q;
    if (room_small && !fits) begin
      destination_next = {cursor_destination_q[ADDRESS_BITS-1:12] + 28'd1, 12'd0};
    end else begin
      destination_next[11:0] = cursor_destination_q[11:0] + {4'd0, size};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_active_q <= 1'b0;
    end else if (message_take) begin
      cursor_active_q <= 1'b1;
    end else if (cursor_free) begin
      cursor_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (message_take) begin
      cursor_nodata_q      <= message_length == 16'd0;
      cursor_first_q       <= 1'b1;
      cursor_slot_q        <= message_slot;
      cursor_request_q     <= message_request;
      cursor_peer_q        <= message_peer;
      cursor_destination_q <= message_destination;
      cursor_remaining_q   <= message_length;
      cursor_position_q    <= {message_base, message_source_low};
    end else if (compute) begin
      cursor_first_q       <= 1'b0;
      cursor_destination_q <= destination_next;
      cursor_remaining_q   <= cursor_remaining_q - {8'd0, size};
      cursor_position_q    <= position_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Plan register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_valid <= 1'b0;
    end else if (compute) begin
      plan_valid <= 1'b1;
    end else if (plan_take) begin
      plan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      plan_nodata      <= cursor_nodata_q;
      plan_slot        <= cursor_slot_q;
      plan_first       <= cursor_first_q;
      plan_last        <= fits;
      plan_request     <= cursor_request_q;
      plan_peer        <= cursor_peer_q;
      plan_pair        <= {cursor_request_q, cursor_peer_q};
      plan_size        <= size;
      plan_destination <= cursor_destination_q;
      plan_need        <= skip ? need - 2'd1 : need;
      plan_mask        <= skip ? {4'd0, mask[11:4]} : mask;
      plan_rotation    <= {~offset[4], offset[3:0]};
      plan_end_row     <= end_in_row;
      plan_high        <= {3'd0, unclamped && end_in_row != 4'd0};
      plan_unclamped   <= {3'd0, unclamped};
      plan_beats       <= beat_sum;
      plan_last_bytes  <= {1'b0, last_sum} + 6'd1;
      plan_shared      <= shared;
      plan_row         <= row;
    end
  end

endmodule
