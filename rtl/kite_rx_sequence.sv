// ----------------------------------------------------------------------------
// kite_rx_sequence.sv  Receive sequence check of 64 domain pairs
// ----------------------------------------------------------------------------

module kite_rx_sequence
  import kite_dma_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // Packet under check, one cycle before the decision
  input  logic                     check_valid,
  input  logic [5:0]               check_pair,
  input  logic [63:0]              check_select,
  input  logic [SEQUENCE_BITS-1:0] check_sequence,
  input  logic                     check_first,
  input  logic                     check_restart,
  input  logic                     check_last,
  input  logic                     check_malformed,
  input  logic                     check_payload,
  input  logic                     check_page_high,

  // Decision
  output logic                     result_valid,
  output logic                     result_discard,
  output logic                     result_drop,
  output logic                     result_malformed,
  output logic                     result_matched,
  output logic                     result_message,
  output logic                     result_prefetch
);

  localparam int PAIRS = DOMAINS * DOMAINS;

  // ----------------------------------------------------------------------------
  // Pair state
  // ----------------------------------------------------------------------------
  logic [PAIRS-1:0][SEQUENCE_BITS-1:0] expected_q;
  logic [PAIRS-1:0]                    synced_q;
  logic [PAIRS-1:0]                    waiting_q;
  logic [PAIRS-1:0]                    prefetched_q;
  logic [PAIRS-1:0]                    open_q;

  // ----------------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------------
  logic [SEQUENCE_BITS-1:0] read_expected;
  logic                     read_synced;
  logic                     read_waiting;
  logic                     read_prefetched;
  logic                     read_open;

  always_comb begin
    read_expected   = '0;
    read_synced     = 1'b0;
    read_waiting    = 1'b0;
    read_prefetched = 1'b0;
    read_open       = 1'b0;
    for (int i = 0; i < PAIRS; i++) begin
      read_expected   |= expected_q[i] & {SEQUENCE_BITS{check_select[i]}};
      read_synced     |= synced_q[i] & check_select[i];
      read_waiting    |= waiting_q[i] & check_select[i];
      read_prefetched |= prefetched_q[i] & check_select[i];
      read_open       |= open_q[i] & check_select[i];
    end
  end

  // Decide stage registers
  logic                     decide_valid_q;
  logic [5:0]               decide_pair_q;
  logic [PAIRS-1:0]         decide_select_q;
  logic [SEQUENCE_BITS-1:0] decide_next_q;
  logic                     decide_first_q;
  logic                     decide_restart_q;
  logic                     decide_last_q;
  logic                     decide_malformed_q;
  logic                     decide_payload_q;
  logic                     decide_page_high_q;
  logic [SEQUENCE_BITS-1:0] decide_read_expected_q;
  logic                     decide_read_synced_q;
  logic                     decide_read_waiting_q;
  logic                     decide_read_prefetched_q;
  logic                     decide_read_open_q;
  logic                     decide_read_match_q;
  logic                     decide_bypass_q;
  logic                     decide_chain_match_q;
  logic                     decide_hold_match_q;

  // Values written by the decision of the previous cycle
  logic [SEQUENCE_BITS-1:0] last_expected_q;
  logic                     last_synced_q;
  logic                     last_waiting_q;
  logic                     last_prefetched_q;
  logic                     last_open_q;
  logic                     last_loaded_q;

  logic [SEQUENCE_BITS-1:0] current_expected;

  // The packet in the decide stage writes its pair at the end of this cycle,
  // so a packet of the same pair right behind it takes the written values
  // instead of the array. Both possible compares are made here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid_q <= 1'b0;
    end
    else begin
      decide_valid_q <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_pair_q            <= check_pair;
    decide_select_q          <= check_select;
    decide_next_q            <= check_sequence + 1'b1;
    decide_first_q           <= check_first;
    decide_restart_q         <= check_restart;
    decide_last_q            <= check_last;
    decide_malformed_q       <= check_malformed;
    decide_payload_q         <= check_payload;
    decide_page_high_q       <= check_page_high;
    decide_read_expected_q   <= read_expected;
    decide_read_synced_q     <= read_synced;
    decide_read_waiting_q    <= read_waiting;
    decide_read_prefetched_q <= read_prefetched;
    decide_read_open_q       <= read_open;
    decide_read_match_q      <= (read_expected == check_sequence);
    decide_bypass_q          <= decide_valid_q && (decide_pair_q == check_pair);
    decide_chain_match_q     <= (decide_next_q == check_sequence);
    decide_hold_match_q      <= (current_expected == check_sequence);
  end

  // ----------------------------------------------------------------------------
  // Decide stage
  // ----------------------------------------------------------------------------
  logic current_synced;
  logic current_waiting;
  logic current_prefetched;
  logic current_open;
  logic current_match;

  assign current_expected   = decide_bypass_q ? last_expected_q   : decide_read_expected_q;
  assign current_synced     = decide_bypass_q ? last_synced_q     : decide_read_synced_q;
  assign current_waiting    = decide_bypass_q ? last_waiting_q    : decide_read_waiting_q;
  assign current_prefetched = decide_bypass_q ? last_prefetched_q : decide_read_prefetched_q;
  assign current_open       = decide_bypass_q ? last_open_q       : decide_read_open_q;
  assign current_match      = decide_bypass_q ? (last_loaded_q ? decide_chain_match_q : decide_hold_match_q)
                                              : decide_read_match_q;

  logic                     accept;
  logic                     discard;
  logic                     drop;
  logic                     load;
  logic                     next_synced;
  logic                     next_waiting;
  logic                     next_prefetched;
  logic                     next_open;
  logic                     message;
  logic                     prefetch;
  logic [SEQUENCE_BITS-1:0] next_expected;

  // Sequence table
  always_comb begin
    accept       = 1'b0;
    discard      = 1'b0;
    drop         = 1'b0;
    load         = 1'b1;
    next_synced  = 1'b1;
    next_waiting = current_waiting;
    if (decide_malformed_q) begin
      load         = current_synced && current_match;
      next_synced  = current_synced;
    end
    else if (decide_restart_q) begin
      accept       = 1'b1;
      next_waiting = 1'b0;
    end
    else if (!current_synced) begin
      accept       = decide_first_q;
      discard      = !decide_first_q;
      next_waiting = !decide_first_q;
    end
    else if (current_waiting && !decide_first_q) begin
      discard      = 1'b1;
    end
    else if (current_match) begin
      accept       = 1'b1;
      next_waiting = 1'b0;
    end
    else begin
      drop         = 1'b1;
      next_waiting = 1'b1;
    end
  end

  // One prefetch per page: the flag is set in the upper half of a page and
  // cleared in the lower half, and a FIRST packet ignores it.
  assign prefetch        = accept && decide_payload_q && decide_page_high_q
                           && (!current_prefetched || decide_first_q);
  assign next_prefetched = (accept && decide_payload_q) ? decide_page_high_q : current_prefetched;
  assign next_expected   = load ? decide_next_q : current_expected;

  // Message membership: an accepted FIRST opens, LAST or ABORT closes, and a
  // sequence drop, a RESTART or a malformed FIRST ends the open message
  // without a record. A RESTART that is not FIRST joins no message.
  logic ends_open;

  assign ends_open = drop || (decide_malformed_q && decide_first_q);
  assign message   = accept && (decide_first_q || (current_open && !decide_restart_q));
  assign next_open = accept ? (message && !decide_last_q) : (current_open && !ends_open);

  // Pair update, one-hot enable from the read stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (decide_valid_q && decide_select_q[i]) begin
        expected_q[i] <= next_expected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      synced_q     <= '0;
      waiting_q    <= '0;
      prefetched_q <= '0;
      open_q       <= '0;
    end
    else begin
      for (int i = 0; i < PAIRS; i++) begin
        if (decide_valid_q && decide_select_q[i]) begin
          synced_q[i]     <= next_synced;
          waiting_q[i]    <= next_waiting;
          prefetched_q[i] <= next_prefetched;
          open_q[i]       <= next_open;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    last_expected_q   <= next_expected;
    last_synced_q     <= next_synced;
    last_waiting_q    <= next_waiting;
    last_prefetched_q <= next_prefetched;
    last_open_q       <= next_open;
    last_loaded_q     <= load;
  end

  assign result_valid    = decide_valid_q;
  assign result_discard  = discard;
  assign result_drop     = drop;
  assign result_malformed = decide_malformed_q;
  assign result_matched  = decide_malformed_q && load && current_open && !decide_first_q;
  assign result_message  = message;
  assign result_prefetch = prefetch;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The decision sees the state its pair holds, bypass included
  assert property (@(posedge clk) disable iff (!reset_n) !decide_valid_q || current_synced == synced_q[decide_pair_q]);
  assert property (@(posedge clk) disable iff (!reset_n) !decide_valid_q || current_waiting == waiting_q[decide_pair_q]);
  assert property (@(posedge clk) disable iff (!reset_n) !decide_valid_q || current_open == open_q[decide_pair_q]);
  assert property (@(posedge clk) disable iff (!reset_n) !decide_valid_q || !current_synced || current_expected == expected_q[decide_pair_q]);
  assert property (@(posedge clk) disable iff (!reset_n) !decide_valid_q || decide_select_q == (64'd1 << decide_pair_q));
  assert property (@(posedge clk) disable iff (!reset_n) !check_valid || check_select == (64'd1 << check_pair));

  // One-cycle update: the decided pair holds its new number at the next edge,
  // and a packet of the same pair right behind it is checked against that number
  assert property (@(posedge clk) disable iff (!reset_n)
                   !$past(reset_n && decide_valid_q) || expected_q[$past(decide_pair_q)] == $past(next_expected));
  assert property (@(posedge clk) disable iff (!reset_n)
                   !$past(reset_n && decide_valid_q && check_valid && check_pair == decide_pair_q)
                   || (decide_bypass_q && current_expected == $past(next_expected)));

endmodule
