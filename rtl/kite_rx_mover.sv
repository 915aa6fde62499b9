// ----------------------------------------------------------------------------
// kite_rx_mover.sv  Receive path from stream to fabric writes
// ----------------------------------------------------------------------------

module kite_rx_mover
  import kite_dma_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     rx_enable,
  input  logic                     init_busy,

  // Receive stream
  input  logic                     rx_valid,
  output logic                     rx_ready,
  input  logic [255:0]             rx_data,
  input  logic                     rx_last,
  input  logic [5:0]               rx_bytes,

  // Translation
  output logic                     lookup_valid,
  input  logic                     lookup_ready,
  output logic [2:0]               lookup_domain,
  output logic [PAGE_BITS-1:0]     lookup_page,
  output logic [3:0]               lookup_tag,
  input  logic                     result_valid,
  input  logic [3:0]               result_tag,
  input  logic                     result_allowed,
  input  logic [PAGE_BITS-1:0]     result_page,
  input  logic                     result_epoch,
  output logic                     release_valid,
  output logic                     release_epoch,
  output logic                     prefetch_valid,
  input  logic                     prefetch_ready,
  output logic [2:0]               prefetch_domain,
  output logic [PAGE_BITS-1:0]     prefetch_page,

  // Payload writes
  output logic                     write_aw_valid,
  input  logic                     write_aw_ready,
  output logic [ADDRESS_BITS-1:0]  write_aw_address,
  output logic [2:0]               write_aw_length,
  output logic                     write_w_valid,
  input  logic                     write_w_ready,
  output logic [255:0]             write_w_data,
  output logic [31:0]              write_w_strobe,
  output logic                     write_w_last,
  input  logic                     write_b_valid,
  input  logic [1:0]               write_b_response,

  // Records
  output logic                     rx_record_valid,
  input  logic                     rx_record_ready,
  output logic [2:0]               rx_record_domain,
  output logic [3:0]               rx_record_kind,
  output logic [7:0]               rx_record_status,
  output logic [2:0]               rx_record_peer,
  output logic [15:0]              rx_record_bytes,
  output logic [ADDRESS_BITS-1:0]  rx_record_address,
  output logic [SEQUENCE_BITS-1:0] rx_record_sequence,

  // Drop counters
  output logic                     count_drop_sequence,
  output logic                     count_drop_permission,
  output logic                     count_drop_malformed
);

  localparam int SLOTS   = RX_SLOTS;
  localparam int LOOKUPS = 4;
  localparam int PAIRS   = DOMAINS * DOMAINS;

  // Retire classes
  localparam logic [1:0] CLASS_ACCEPTED   = 2'd0;
  localparam logic [1:0] CLASS_PERMISSION = 2'd1;
  localparam logic [1:0] CLASS_SEQUENCE   = 2'd2;
  localparam logic [1:0] CLASS_MALFORMED  = 2'd3;

  // ----------------------------------------------------------------------------
  // Stream input register
  // ----------------------------------------------------------------------------
  logic         ready_q;
  logic         input_valid_q;
  logic [255:0] input_data_q;
  logic         input_last_q;
  logic [5:0]   input_bytes_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end
    else begin
      input_valid_q <= rx_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q  <= rx_data;
    input_last_q  <= rx_last;
    input_bytes_q <= rx_bytes;
  end

  assign rx_ready = ready_q && reset_n;

  // ----------------------------------------------------------------------------
  // Skid queue
  // ----------------------------------------------------------------------------
  // rx_ready is a flop and the input register adds a cycle, so two beats can
  // still arrive after the parse stage stalls. The queue holds both. An entry
  // is written from the input register whenever it is valid, even if the beat
  // is taken at once, so the wide write enables come straight from flops.
  logic [1:0][255:0] skid_data_q;
  logic [1:0]        skid_last_q;
  logic [1:0][5:0]   skid_bytes_q;
  logic              skid_write_q;
  logic              skid_read_q;
  logic [1:0]        skid_count_q;
  logic [1:0]        skid_count_next;
  logic              skid_push;
  logic              skid_pop;
  logic              skid_read_next;
  logic [2:0]        head_select_q;
  logic              beat_go;
  logic              beat_valid;
  logic              beat_advance;
  logic [255:0]      beat_data;
  logic              beat_last;
  logic [5:0]        beat_bytes;

  assign beat_valid      = input_valid_q || skid_count_q != 2'd0;
  assign beat_advance    = beat_valid && beat_go;
  assign skid_pop        = skid_count_q != 2'd0 && beat_go;
  assign skid_push       = input_valid_q && !(skid_count_q == 2'd0 && beat_go);
  assign skid_count_next = skid_count_q + 2'(skid_push) - 2'(skid_pop);
  assign skid_read_next  = skid_read_q ^ skid_pop;

  // Ready again only if two more beats would still fit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      skid_write_q  <= 1'b0;
      skid_read_q   <= 1'b0;
      skid_count_q  <= '0;
      head_select_q <= 3'b001;
    end
    else begin
      ready_q       <= rx_enable && !init_busy && 3'(skid_count_next) + 3'(ready_q) <= 3'd1;
      skid_write_q  <= skid_write_q ^ skid_push;
      skid_read_q   <= skid_read_next;
      skid_count_q  <= skid_count_next;
      head_select_q <= skid_count_next == 2'd0 ? 3'b001 : (skid_read_next ? 3'b100 : 3'b010);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (input_valid_q && skid_write_q == 1'(i)) begin
        skid_data_q[i]  <= input_data_q;
        skid_last_q[i]  <= input_last_q;
        skid_bytes_q[i] <= input_bytes_q;
      end
    end
  end

  // Head beat, one-hot select of the input register or a queue entry
  assign beat_data  = ({256{head_select_q[0]}} & input_data_q)
                      | ({256{head_select_q[1]}} & skid_data_q[0])
                      | ({256{head_select_q[2]}} & skid_data_q[1]);
  assign beat_last  = (head_select_q[0] & input_last_q)
                      | (head_select_q[1] & skid_last_q[0])
                      | (head_select_q[2] & skid_last_q[1]);
  assign beat_bytes = ({6{head_select_q[0]}} & input_bytes_q)
                      | ({6{head_select_q[1]}} & skid_bytes_q[0])
                      | ({6{head_select_q[2]}} & skid_bytes_q[1]);

  // ----------------------------------------------------------------------------
  // Header parse
  // ----------------------------------------------------------------------------
  logic [7:0]               header_type;
  logic                     header_first;
  logic                     header_last;
  logic                     header_restart;
  logic [2:0]               header_source;
  logic [2:0]               header_dest;
  logic [7:0]               header_length;
  logic [SEQUENCE_BITS-1:0] header_sequence;
  logic [ADDRESS_BITS-1:0]  header_address;

  assign header_type     = beat_data[7:0];
  assign header_first    = beat_data[8];
  assign header_last     = beat_data[9];
  assign header_restart  = beat_data[10];
  assign header_source   = beat_data[18:16];
  assign header_dest     = beat_data[22:20];
  assign header_length   = beat_data[31:24];
  assign header_sequence = beat_data[47:32];
  assign header_address  = beat_data[103:64];

  // Derived packet shape
  logic [8:0]  row_end;
  logic [3:0]  header_rows;
  logic [12:0] page_end;
  logic        header_abort;
  logic        header_payload;
  logic        header_translate;
  logic        header_bad;
  logic        header_page_high;
  logic [3:0]  header_beats;
  logic [5:0]  header_last_bytes;
  logic [8:0]  length_sum;

  assign row_end           = 9'(header_address[4:0]) + 9'(header_length);
  assign header_rows       = header_length == 8'd0 ? 4'd0 : 4'((row_end + 9'd31) >> 5);
  assign page_end          = 13'(header_address[11:0]) + 13'(header_length);
  assign header_abort      = header_type == TYPE_ABORT;
  assign header_payload    = header_type == TYPE_DATA && header_length != 8'd0;
  // Every DATA packet is translated with write permission, LENGTH 0 included,
  // although one of LENGTH 0 writes nothing.
  assign header_translate  = header_type == TYPE_DATA;
  assign header_page_high  = page_end > 13'd2048;
  assign length_sum        = 9'(header_length) + 9'd47;
  assign header_beats      = 4'(length_sum >> 5);
  assign header_last_bytes = 6'(5'(header_length + 8'd15)) + 6'd1;

  assign header_bad = (header_type != TYPE_DATA && header_type != TYPE_ABORT)
                      || header_length > 8'(MAX_PAYLOAD)
                      || header_rows > 4'd8
                      || (header_length != 8'd0 && page_end > 13'd4096)
                      || (header_abort && header_length != 8'd0);

  // ----------------------------------------------------------------------------
  // Packet in progress
  // ----------------------------------------------------------------------------
  logic                     in_packet_q;
  logic [3:0]               beat_count_q;
  logic [3:0]               packet_slot_q;
  logic [4:0]               packet_rotate_q;
  logic                     packet_low_q;
  logic [3:0]               packet_rows_q;
  logic [3:0]               packet_beats_q;
  logic [5:0]               packet_last_bytes_q;
  logic                     packet_bad_q;
  logic [5:0]               packet_pair_q;
  logic [SEQUENCE_BITS-1:0] packet_sequence_q;
  logic                     packet_first_q;
  logic                     packet_restart_q;
  logic                     packet_end_q;
  logic                     packet_payload_q;
  logic                     packet_page_high_q;

  logic                     start;
  logic [3:0]               slot;
  logic [4:0]               rotate;
  logic                     low;
  logic [3:0]               rows;
  logic [3:0]               beats;
  logic [5:0]               last_bytes;
  logic                     bad;
  logic [3:0]               beat_index;

  assign start      = !in_packet_q;
  assign rotate     = start ? {~header_address[4], header_address[3:0]} : packet_rotate_q;
  assign low        = start ? !header_address[4] : packet_low_q;
  assign rows       = start ? header_rows : packet_rows_q;
  assign beats      = start ? header_beats : packet_beats_q;
  assign last_bytes = start ? header_last_bytes : packet_last_bytes_q;
  assign bad        = start ? header_bad : packet_bad_q;
  assign beat_index = start ? 4'd0 : beat_count_q;

  // Row placement: a packet whose destination offset is below 16 fills its
  // first row only with the second beat, and the bytes left in the rotation
  // register after the last beat form one more row when the payload needs it.
  logic [4:0] row_index;
  logic [4:0] flush_index;
  logic       row_valid;
  logic       flush_valid;
  logic       length_bad;

  logic       direct;
  logic       row_number_valid;
  logic       flush_number_valid;

  assign row_index          = 5'(beat_index) - 5'(low);
  assign flush_index        = 5'(beat_index) + 5'd1 - 5'(low);
  assign row_number_valid   = !(low && beat_index == 4'd0) && row_index < 5'(rows) && row_index < 5'd8;
  assign flush_number_valid = beat_last && flush_index < 5'(rows) && flush_index < 5'd8;

  // A one-beat packet below offset 16 has no row of its own, so its only row
  // is written straight from the rotated beat. This keeps the write port free
  // for the next packet and one-beat packets at full rate.
  assign direct      = low && beat_index == 4'd0 && beat_last;
  assign row_valid   = direct ? flush_number_valid : row_number_valid;
  assign flush_valid = flush_number_valid && !direct;
  assign length_bad  = (5'(beat_index) + 5'd1 != 5'(beats)) || (beat_bytes != last_bytes);

  // ----------------------------------------------------------------------------
  // Slot allocation
  // ----------------------------------------------------------------------------
  logic [SLOTS-1:0] busy_q;
  logic [3:0]       allocate_q;
  logic [4:0]       pending_q;
  logic             lookup_space;
  logic             align_ready;
  logic             allocate;
  logic             take;
  logic [3:0]       head;
  logic             head_write;
  logic             write_free_valid;
  logic [3:0]       write_free_slot;
  logic             slot_free_q;
  logic [3:0]       allocate_following;
  logic             clear_current;
  logic             clear_following;

  assign slot     = start ? allocate_q : packet_slot_q;
  assign beat_go  = align_ready && (!start || (slot_free_q && lookup_space));
  assign allocate = beat_advance && start;

  // The free flag of the slot under allocate_q is kept in a flop, so the
  // slot select stays off the beat handshake.
  assign allocate_following = allocate_q + 1'b1;
  assign clear_current      = (take && !head_write && head == allocate_q)
                              || (write_free_valid && write_free_slot == allocate_q);
  assign clear_following    = (take && !head_write && head == allocate_following)
                              || (write_free_valid && write_free_slot == allocate_following);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_packet_q  <= 1'b0;
      beat_count_q <= '0;
      allocate_q   <= '0;
      slot_free_q  <= 1'b1;
      pending_q    <= '0;
    end
    else begin
      if (beat_advance) begin
        in_packet_q  <= !beat_last;
        beat_count_q <= beat_last ? 4'd0 : (beat_index == 4'd15 ? 4'd15 : beat_index + 1'b1);
      end
      if (allocate) begin
        allocate_q  <= allocate_following;
        slot_free_q <= !busy_q[allocate_following] || clear_following;
      end
      else begin
        slot_free_q <= slot_free_q || clear_current;
      end
      pending_q <= pending_q + 5'(allocate) - 5'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      packet_slot_q       <= allocate_q;
      packet_rotate_q     <= rotate;
      packet_low_q        <= low;
      packet_rows_q       <= header_rows;
      packet_beats_q      <= header_beats;
      packet_last_bytes_q <= header_last_bytes;
      packet_bad_q        <= header_bad;
      packet_pair_q       <= {header_source, header_dest};
      packet_sequence_q   <= header_sequence;
      packet_first_q      <= header_first;
      packet_restart_q    <= header_restart;
      packet_end_q        <= header_last || header_abort;
      packet_payload_q    <= header_payload;
      packet_page_high_q  <= header_page_high;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot table
  // ----------------------------------------------------------------------------
  logic [SLOTS-1:0][2:0]               slot_source_q;
  logic [SLOTS-1:0][2:0]               slot_dest_q;
  logic [SLOTS-1:0]                    slot_first_q;
  logic [SLOTS-1:0]                    slot_end_q;
  logic [SLOTS-1:0]                    slot_abort_q;
  logic [SLOTS-1:0][7:0]               slot_length_q;
  logic [SLOTS-1:0][SEQUENCE_BITS-1:0] slot_sequence_q;
  logic [SLOTS-1:0][ADDRESS_BITS-1:0]  slot_address_q;
  logic [SLOTS-1:0]                    slot_lookup_q;
  logic [SLOTS-1:0]                    slot_filled_q;
  logic [SLOTS-1:0]                    slot_decided_q;
  logic [SLOTS-1:0]                    slot_answered_q;
  logic [SLOTS-1:0]                    slot_message_q;
  logic [SLOTS-1:0]                    slot_sequence_drop_q;
  logic [SLOTS-1:0]                    slot_malformed_q;
  logic [SLOTS-1:0]                    slot_matched_q;
  logic [SLOTS-1:0]                    slot_allowed_q;
  logic [SLOTS-1:0][PAGE_BITS-1:0]     slot_page_q;
  logic [SLOTS-1:0]                    slot_epoch_q;

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_source_q[allocate_q]    <= header_source;
      slot_dest_q[allocate_q]      <= header_dest;
      slot_first_q[allocate_q]     <= header_first;
      slot_end_q[allocate_q]       <= header_last || header_abort;
      slot_abort_q[allocate_q]     <= header_abort;
      slot_length_q[allocate_q]    <= header_length;
      slot_sequence_q[allocate_q]  <= header_sequence;
      slot_address_q[allocate_q]   <= header_address;
      slot_lookup_q[allocate_q]    <= header_translate && !header_bad;
    end
  end

  // ----------------------------------------------------------------------------
  // Realignment into the staging buffer
  // ----------------------------------------------------------------------------
  logic         stage_write_enable;
  logic [6:0]   stage_write_address;
  logic [255:0] stage_write_data;
  logic         stage_read_enable;
  logic [6:0]   stage_read_address;
  logic [255:0] stage_read_data;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic         flush_done_valid;
  logic [3:0]   flush_done_slot;

  kite_rx_align u_align (
    .clk              (clk),
    .reset_n          (reset_n),
    .in_valid         (beat_advance),
    .in_ready         (align_ready),
    .in_data          (beat_data),
    .in_rotate        (rotate),
    .in_row_valid     (row_valid),
    .in_direct        (direct),
    .in_row_address   ({slot, direct ? flush_index[2:0] : row_index[2:0]}),
    .in_flush_valid   (flush_valid),
    .in_flush_address ({slot, flush_index[2:0]}),
    .in_done          (beat_last),
    .in_slot          (slot),
    .write_enable     (stage_write_enable),
    .write_address    (stage_write_address),
    .write_data       (stage_write_data),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .flush_done_valid (flush_done_valid),
    .flush_done_slot  (flush_done_slot)
  );

  // Rows are written whole; the write strobes select the payload bytes
  kite_stage_ram u_stage (
    .clk               (clk),
    .write_enable      (stage_write_enable),
    .write_address     (stage_write_address),
    .write_data        (stage_write_data),
    .write_byte_enable ({32{1'b1}}),
    .read_enable       (stage_read_enable),
    .read_address      (stage_read_address),
    .read_data         (stage_read_data)
  );

  // ----------------------------------------------------------------------------
  // Sequence check
  // ----------------------------------------------------------------------------
  logic                     check_valid_q;
  logic [5:0]               check_pair;
  logic [5:0]               check_pair_q;
  logic [PAIRS-1:0]         check_select_q;
  logic [SEQUENCE_BITS-1:0] check_sequence_q;
  logic                     check_first_q;
  logic                     check_restart_q;
  logic                     check_last_q;
  logic                     check_malformed_q;
  logic                     check_payload_q;
  logic                     check_page_high_q;
  logic [3:0]               check_slot_q;
  logic [3:0]               decide_slot_q;

  // The pair is decoded here, a cycle ahead of the sequence table read
  assign check_pair = start ? {header_source, header_dest} : packet_pair_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid_q <= 1'b0;
    end
    else begin
      check_valid_q <= beat_advance && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    check_pair_q      <= check_pair;
    check_select_q    <= PAIRS'(1) << check_pair;
    check_sequence_q  <= start ? header_sequence : packet_sequence_q;
    check_first_q     <= start ? header_first : packet_first_q;
    check_restart_q   <= start ? header_restart : packet_restart_q;
    check_last_q      <= start ? (header_last || header_abort) : packet_end_q;
    check_malformed_q <= bad || length_bad;
    check_payload_q   <= start ? header_payload : packet_payload_q;
    check_page_high_q <= start ? header_page_high : packet_page_high_q;
    check_slot_q      <= slot;
    decide_slot_q     <= check_slot_q;
  end

  logic decide_valid;
  logic decide_discard;
  logic decide_drop;
  logic decide_malformed;
  logic decide_matched;
  logic decide_message;
  logic decide_prefetch;

  kite_rx_sequence u_sequence (
    .clk              (clk),
    .reset_n          (reset_n),
    .check_valid      (check_valid_q),
    .check_pair       (check_pair_q),
    .check_select     (check_select_q),
    .check_sequence   (check_sequence_q),
    .check_first      (check_first_q),
    .check_restart    (check_restart_q),
    .check_last       (check_last_q),
    .check_malformed  (check_malformed_q),
    .check_payload    (check_payload_q),
    .check_page_high  (check_page_high_q),
    .result_valid     (decide_valid),
    .result_discard   (decide_discard),
    .result_drop      (decide_drop),
    .result_malformed (decide_malformed),
    .result_matched   (decide_matched),
    .result_message   (decide_message),
    .result_prefetch  (decide_prefetch)
  );

  // ----------------------------------------------------------------------------
  // Slot state updates
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= '0;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((take && !head_write && head == 4'(i)) || (write_free_valid && write_free_slot == 4'(i))) begin
          busy_q[i] <= 1'b0;
        end
        if (allocate && allocate_q == 4'(i)) begin
          busy_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate && allocate_q == 4'(i)) begin
        slot_filled_q[i]   <= 1'b0;
        slot_decided_q[i]  <= 1'b0;
        slot_answered_q[i] <= 1'b0;
      end
      else begin
        if ((done_valid && done_slot == 4'(i)) || (flush_done_valid && flush_done_slot == 4'(i))) begin
          slot_filled_q[i] <= 1'b1;
        end
        if (decide_valid && decide_slot_q == 4'(i)) begin
          slot_decided_q[i] <= 1'b1;
        end
        if (result_valid && result_tag == 4'(i)) begin
          slot_answered_q[i] <= 1'b1;
        end
      end
      if (decide_valid && decide_slot_q == 4'(i)) begin
        slot_message_q[i]       <= decide_message;
        slot_sequence_drop_q[i] <= decide_drop;
        slot_malformed_q[i]     <= decide_malformed;
        slot_matched_q[i]       <= decide_matched;
      end
      if (result_valid && result_tag == 4'(i)) begin
        slot_allowed_q[i] <= result_allowed;
        slot_page_q[i]    <= result_page;
        slot_epoch_q[i]   <= result_epoch;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lookup requests
  // ----------------------------------------------------------------------------
  logic [LOOKUPS-1:0][3:0]           lookup_slot_q;
  logic [LOOKUPS-1:0][2:0]           lookup_domain_q;
  logic [LOOKUPS-1:0][PAGE_BITS-1:0] lookup_page_q;
  logic [1:0]                        lookup_write_q;
  logic [1:0]                        lookup_read_q;
  logic [2:0]                        lookup_count_q;
  logic                              lookup_push;
  logic                              lookup_pop;

  assign lookup_push  = allocate && header_translate && !header_bad;
  assign lookup_pop   = lookup_valid && lookup_ready;
  assign lookup_space = lookup_count_q != 3'(LOOKUPS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_write_q <= '0;
      lookup_read_q  <= '0;
      lookup_count_q <= '0;
    end
    else begin
      if (lookup_push) begin
        lookup_write_q <= lookup_write_q + 1'b1;
      end
      if (lookup_pop) begin
        lookup_read_q <= lookup_read_q + 1'b1;
      end
      lookup_count_q <= lookup_count_q + 3'(lookup_push) - 3'(lookup_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      lookup_slot_q[lookup_write_q]   <= allocate_q;
      lookup_domain_q[lookup_write_q] <= header_source;
      lookup_page_q[lookup_write_q]   <= header_address[39:12];
    end
  end

  assign lookup_valid  = lookup_count_q != 3'd0;
  assign lookup_tag    = lookup_slot_q[lookup_read_q];
  assign lookup_domain = lookup_domain_q[lookup_read_q];
  assign lookup_page   = lookup_page_q[lookup_read_q];

  // ----------------------------------------------------------------------------
  // Next-page prefetch
  // ----------------------------------------------------------------------------
  // A prefetch is only a hint, so one that meets a busy request is dropped.
  logic                 prefetch_valid_q;
  logic [2:0]           prefetch_domain_q;
  logic [PAGE_BITS-1:0] prefetch_page_q;
  logic                 prefetch_load;

  assign prefetch_load = decide_valid && decide_prefetch && (!prefetch_valid_q || prefetch_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_valid_q <= 1'b0;
    end
    else if (prefetch_load) begin
      prefetch_valid_q <= 1'b1;
    end
    else if (prefetch_ready) begin
      prefetch_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_load) begin
      prefetch_domain_q <= slot_source_q[decide_slot_q];
      prefetch_page_q   <= slot_address_q[decide_slot_q][39:12] + 1'b1;
    end
  end

  assign prefetch_valid  = prefetch_valid_q;
  assign prefetch_domain = prefetch_domain_q;
  assign prefetch_page   = prefetch_page_q;

  // ----------------------------------------------------------------------------
  // Issue in arrival order
  // ----------------------------------------------------------------------------
  logic [3:0] issue_q;
  logic       split_q;
  logic       head_ready;
  logic       head_lookup;
  logic       head_allowed;
  logic       head_message;
  logic       head_permission;
  logic       head_record;
  logic       head_release;
  logic       head_split;
  logic       head_reserve;
  logic       entry_space;
  logic       burst_space;
  logic       job_ready;
  logic       step;
  logic [1:0] head_class;
  logic [1:0] entry_class;
  logic       entry_last;

  assign head            = issue_q;
  assign head_lookup     = slot_lookup_q[head];
  assign head_allowed    = slot_allowed_q[head];
  assign head_message    = slot_message_q[head];
  assign head_ready      = pending_q != 5'd0 && slot_decided_q[head] && slot_filled_q[head]
                           && (!head_lookup || slot_answered_q[head]);
  assign head_write      = head_message && head_lookup && head_allowed && slot_length_q[head] != 8'd0;
  assign head_permission = head_message && head_lookup && !head_allowed;
  assign head_record     = head_message || slot_sequence_drop_q[head] || slot_malformed_q[head];
  assign head_release    = head_lookup && head_allowed && !head_write;

  always_comb begin
    if (head_permission) begin
      head_class = CLASS_PERMISSION;
    end
    else if (slot_sequence_drop_q[head]) begin
      head_class = CLASS_SEQUENCE;
    end
    else if (slot_malformed_q[head]) begin
      head_class = CLASS_MALFORMED;
    end
    else begin
      head_class = CLASS_ACCEPTED;
    end
  end

  // A dropped LAST packet of a message makes two records, so it is handed
  // over twice, first as the drop and then as the end of its message.
  assign head_split   = head_permission && slot_end_q[head];
  assign entry_class  = split_q ? CLASS_ACCEPTED : head_class;
  assign entry_last   = slot_end_q[head] && !(head_split && !split_q);
  assign head_reserve = head_record && (entry_class != CLASS_ACCEPTED || entry_last);

  // A translation thrown away shares the release port with the B responses,
  // so it waits out a cycle with a response.
  assign step = head_ready
                && (!head_reserve || entry_space)
                && (!head_write || (job_ready && burst_space))
                && (!head_release || !write_b_valid);
  assign take = step && !(head_split && !split_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_q <= '0;
      split_q <= 1'b0;
    end
    else begin
      if (take) begin
        issue_q <= issue_q + 1'b1;
      end
      if (step && head_split) begin
        split_q <= !split_q;
      end
    end
  end

  // Burst shape
  logic [7:0] head_last_byte;
  logic [2:0] head_last_row;
  logic [4:0] head_last_lane;

  assign head_last_byte = 8'(slot_address_q[head][4:0]) + slot_length_q[head] - 8'd1;
  assign head_last_row  = head_last_byte[7:5];
  assign head_last_lane = head_last_byte[4:0];

  kite_rx_write u_write (
    .clk              (clk),
    .reset_n          (reset_n),
    .job_valid        (step && head_write),
    .job_ready        (job_ready),
    .job_slot         (head),
    .job_address      ({slot_page_q[head], slot_address_q[head][11:5], 5'd0}),
    .job_length       (head_last_row),
    .job_first_lane   (slot_address_q[head][4:0]),
    .job_last_lane    (head_last_lane),
    .slot_free_valid  (write_free_valid),
    .slot_free        (write_free_slot),
    .read_enable      (stage_read_enable),
    .read_address     (stage_read_address),
    .read_data        (stage_read_data),
    .write_aw_valid   (write_aw_valid),
    .write_aw_ready   (write_aw_ready),
    .write_aw_address (write_aw_address),
    .write_aw_length  (write_aw_length),
    .write_w_valid    (write_w_valid),
    .write_w_ready    (write_w_ready),
    .write_w_data     (write_w_data),
    .write_w_strobe   (write_w_strobe),
    .write_w_last     (write_w_last)
  );

  // ----------------------------------------------------------------------------
  // Responses and records
  // ----------------------------------------------------------------------------
  logic retire_release_valid;
  logic retire_release_epoch;
  logic drop_release_q;
  logic drop_epoch_q;

  // The retire stage runs from its own registered copy of the reset, one
  // cycle behind, to keep the reset net short. Nothing reaches it in that
  // cycle: the mover, the AXI manager and the ring engine are already in
  // reset at the same edge, and they leave it hundreds of cycles before the
  // first packet while the translation cache clears.
  logic retire_reset_n_q;

  always_ff @(posedge clk) begin
    retire_reset_n_q <= reset_n;
  end

  kite_rx_retire u_retire (
    .clk              (clk),
    .reset_n          (retire_reset_n_q),
    .entry_valid      (step && head_record),
    .entry_space      (entry_space),
    .entry_source     (slot_source_q[head]),
    .entry_dest       (slot_dest_q[head]),
    .entry_first      (slot_first_q[head] && !split_q),
    .entry_last       (entry_last),
    .entry_abort      (slot_abort_q[head]),
    .entry_class      (entry_class),
    .entry_matched    (slot_matched_q[head]),
    .entry_burst      (head_write),
    .entry_length     (slot_length_q[head]),
    .entry_sequence   (slot_sequence_q[head]),
    .entry_address    (slot_address_q[head]),
    .burst_epoch      (slot_epoch_q[head]),
    .burst_space      (burst_space),
    .write_b_valid    (write_b_valid),
    .write_b_response (write_b_response),
    .release_valid    (retire_release_valid),
    .release_epoch    (retire_release_epoch),
    .record_valid     (rx_record_valid),
    .record_ready     (rx_record_ready),
    .record_domain    (rx_record_domain),
    .record_kind      (rx_record_kind),
    .record_status    (rx_record_status),
    .record_peer      (rx_record_peer),
    .record_bytes     (rx_record_bytes),
    .record_address   (rx_record_address),
    .record_sequence  (rx_record_sequence)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_release_q <= 1'b0;
    end
    else begin
      drop_release_q <= step && head_release;
    end
  end

  always_ff @(posedge clk) begin
    drop_epoch_q <= slot_epoch_q[head];
  end

  assign release_valid = retire_release_valid || drop_release_q;
  assign release_epoch = drop_release_q ? drop_epoch_q : retire_release_epoch;

  // ----------------------------------------------------------------------------
  // Drop counters
  // ----------------------------------------------------------------------------
  logic count_sequence_q;
  logic count_permission_q;
  logic count_malformed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_sequence_q   <= 1'b0;
      count_permission_q <= 1'b0;
      count_malformed_q  <= 1'b0;
    end
    else begin
      count_sequence_q   <= decide_valid && (decide_discard || decide_drop);
      count_permission_q <= step && head_permission && !split_q;
      count_malformed_q  <= decide_valid && decide_malformed;
    end
  end

  assign count_drop_sequence   = count_sequence_q;
  assign count_drop_permission = count_permission_q;
  assign count_drop_malformed  = count_malformed_q;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n) !(retire_release_valid && drop_release_q));
  assert property (@(posedge clk) disable iff (!reset_n) pending_q <= 5'(SLOTS));
  assert property (@(posedge clk) disable iff (!reset_n) !(input_valid_q && skid_count_q == 2'd2));
  assert property (@(posedge clk) disable iff (!reset_n) skid_count_q <= 2'd2);
  assert property (@(posedge clk) disable iff (!reset_n) slot_free_q == !busy_q[allocate_q]);
  assert property (@(posedge clk) disable iff (!reset_n) !(result_valid && !busy_q[result_tag]));
  assert property (@(posedge clk) disable iff (!reset_n) !(take && !busy_q[head]));

endmodule
