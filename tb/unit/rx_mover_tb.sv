// ----------------------------------------------------------------------------
// rx_mover_tb.sv  Unit testbench of the receive mover
// ----------------------------------------------------------------------------

module rx_mover_tb;
  import kite_dma_pkg::*;

  // ----------------------------------------------------------------------------
  // Clock, reset and DUT
  // ----------------------------------------------------------------------------
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                     reset_n;
  logic                     rx_enable;
  logic                     init_busy;
  logic                     rx_valid;
  logic                     rx_ready;
  logic [255:0]             rx_data;
  logic                     rx_last;
  logic [5:0]               rx_bytes;
  logic                     lookup_valid;
  logic                     lookup_ready;
  logic [2:0]               lookup_domain;
  logic [PAGE_BITS-1:0]     lookup_page;
  logic [3:0]               lookup_tag;
  logic                     result_valid;
  logic [3:0]               result_tag;
  logic                     result_allowed;
  logic [PAGE_BITS-1:0]     result_page;
  logic                     result_epoch;
  logic                     release_valid;
  logic                     release_epoch;
  logic                     prefetch_valid;
  logic                     prefetch_ready;
  logic [2:0]               prefetch_domain;
  logic [PAGE_BITS-1:0]     prefetch_page;
  logic                     write_aw_valid;
  logic                     write_aw_ready;
  logic [ADDRESS_BITS-1:0]  write_aw_address;
  logic [2:0]               write_aw_length;
  logic                     write_w_valid;
  logic                     write_w_ready;
  logic [255:0]             write_w_data;
  logic [31:0]              write_w_strobe;
  logic                     write_w_last;
  logic                     write_b_valid;
  logic [1:0]               write_b_response;
  logic                     rx_record_valid;
  logic                     rx_record_ready;
  logic [2:0]               rx_record_domain;
  logic [3:0]               rx_record_kind;
  logic [7:0]               rx_record_status;
  logic [2:0]               rx_record_peer;
  logic [15:0]              rx_record_bytes;
  logic [ADDRESS_BITS-1:0]  rx_record_address;
  logic [SEQUENCE_BITS-1:0] rx_record_sequence;
  logic                     count_drop_sequence;
  logic                     count_drop_permission;
  logic                     count_drop_malformed;

  kite_rx_mover u_rx_mover (.*);

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------------
  // Translation responder
  // ----------------------------------------------------------------------------
  // Remote pages without a WRITE mapping have their own window entries, and
  // every other page is mapped with READ and WRITE. Odd pages answer late, as
  // a miss would, so results return out of order.
  localparam logic [PAGE_BITS-1:0] DENIED_PAGE  = 28'h0000BAD;
  localparam logic [PAGE_BITS-1:0] INVALID_PAGE = 28'h0000B0A;
  localparam logic [PAGE_BITS-1:0] READ_PAGE    = 28'h0000B0D;

  typedef struct {
    bit valid;
    bit read;
    bit write;
  } entry_t;

  entry_t window[logic [PAGE_BITS-1:0]];

  initial begin
    window[DENIED_PAGE]  = '{valid: 1'b1, read: 1'b0, write: 1'b0};
    window[INVALID_PAGE] = '{valid: 1'b0, read: 1'b1, write: 1'b1};
    window[READ_PAGE]    = '{valid: 1'b1, read: 1'b1, write: 1'b0};
  end

  // A read of a missing key adds it in Verilator, so the key is tested on
  // its own before the entry is read.
  function automatic bit writable(input logic [PAGE_BITS-1:0] page);
    if (!window.exists(page)) return 1;
    return window[page].valid && window[page].write;
  endfunction

  // Writes to remote page FAULT_PAGE are answered with SLVERR
  localparam logic [PAGE_BITS-1:0] FAULT_PAGE = 28'h0000FA0;

  function automatic logic [PAGE_BITS-1:0] local_page(input int domain, input logic [PAGE_BITS-1:0] page);
    return page + 28'h0100000 * (domain + 1);
  endfunction

  typedef struct {
    int                   due;
    logic [3:0]           tag;
    logic                 allowed;
    logic [PAGE_BITS-1:0] page;
  } answer_t;

  typedef logic [PAGE_BITS+2:0] lookup_key_t;

  answer_t     answers[$];
  lookup_key_t looked_up[$];
  int          translations_out = 0;
  int          lookups_seen     = 0;
  int          prefetches_seen  = 0;
  bit          lookup_stall     = 0;

  assign lookup_ready   = !lookup_stall;
  assign prefetch_ready = 1'b1;

  always @(posedge clk) begin
    answer_t answer;
    int      pick;
    result_valid <= 1'b0;
    if (!reset_n) begin
      answers.delete();
      translations_out = 0;
    end
    else begin
      if (lookup_valid && lookup_ready) begin
        answer.due     = cycle + 4 + (lookup_page[0] ? 14 : 0);
        answer.tag     = lookup_tag;
        answer.allowed = writable(lookup_page);
        answer.page    = local_page(int'(lookup_domain), lookup_page);
        answers.push_back(answer);
        looked_up.push_back({lookup_domain, lookup_page});
        lookups_seen++;
      end
      pick = -1;
      foreach (answers[i]) begin
        if (pick < 0 && answers[i].due <= cycle) pick = i;
      end
      if (pick >= 0) begin
        result_valid   <= 1'b1;
        result_tag     <= answers[pick].tag;
        result_allowed <= answers[pick].allowed;
        result_page    <= answers[pick].page;
        result_epoch   <= 1'b0;
        if (answers[pick].allowed) translations_out++;
        answers.delete(pick);
      end
      if (release_valid) begin
        translations_out--;
        if (release_epoch != 1'b0) begin
          $display("ERROR release with epoch %0d", release_epoch);
          errors++;
        end
      end
      if (prefetch_valid && prefetch_ready) prefetches_seen++;
    end
  end

  // ----------------------------------------------------------------------------
  // AXI write sink
  // ----------------------------------------------------------------------------
  // Write responses return in order, a few cycles after the last beat.
  typedef struct {
    logic [ADDRESS_BITS-1:0] address;
    int                      length;
    bit                      fault;
  } burst_t;

  burst_t          bursts[$];
  int              response_due[$];
  bit              response_fault[$];
  int              w_beat = 0;
  int              bursts_seen = 0;
  bit              aw_stall = 0;
  bit              w_stall = 0;
  logic [7:0]      memory[longint];
  bit              written[longint];

  assign write_aw_ready = !aw_stall;
  assign write_w_ready  = !w_stall && (bursts.size() > 0);

  always @(posedge clk) begin
    burst_t burst;
    write_b_valid    <= 1'b0;
    write_b_response <= RESP_OKAY;
    if (!reset_n) begin
      bursts.delete();
      response_due.delete();
      w_beat = 0;
    end
    else begin
      if (write_w_valid && write_w_ready) begin
        burst = bursts[0];
        for (int k = 0; k < 32; k++) begin
          if (write_w_strobe[k]) begin
            memory[longint'(burst.address) + 32 * w_beat + k]  = write_w_data[8*k +: 8];
            written[longint'(burst.address) + 32 * w_beat + k] = 1'b1;
          end
        end
        if (write_w_last != (w_beat == burst.length)) begin
          $display("ERROR W last at beat %0d of a %0d-beat burst", w_beat, burst.length + 1);
          errors++;
        end
        if (write_w_last) begin
          w_beat = 0;
          response_fault.push_back(bursts[0].fault);
          void'(bursts.pop_front());
          response_due.push_back(cycle + 3);
        end
        else begin
          w_beat++;
        end
      end
      if (write_aw_valid && write_aw_ready) begin
        burst.address = write_aw_address;
        burst.length  = int'(write_aw_length);
        burst.fault   = write_aw_address[31:12] == FAULT_PAGE[19:0];
        if (write_aw_address[4:0] != 5'd0 || (write_aw_address[11:0] + 32 * (burst.length + 1)) > 4096) begin
          $display("ERROR AW address %h length %0d", write_aw_address, write_aw_length);
          errors++;
        end
        bursts.push_back(burst);
        bursts_seen++;
      end
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        write_b_valid    <= 1'b1;
        write_b_response <= response_fault[0] ? RESP_SLVERR : RESP_OKAY;
        void'(response_due.pop_front());
        void'(response_fault.pop_front());
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record sink and drop counters
  // ----------------------------------------------------------------------------
  typedef struct {
    int                      domain;
    int                      kind;
    int                      status;
    int                      peer;
    int                      bytes;
    logic [ADDRESS_BITS-1:0] address;
    int                      number;
  } record_t;

  record_t records[$];
  int      drops_sequence   = 0;
  int      drops_permission = 0;
  int      drops_malformed  = 0;
  int      bypass_updates   = 0;
  bit      previous_check_valid = 0;
  logic [5:0] previous_check_pair = '0;

  assign rx_record_ready = 1'b1;

  always @(posedge clk) begin
    record_t record;
    if (reset_n) begin
      if (rx_record_valid && rx_record_ready) begin
        record.domain   = int'(rx_record_domain);
        record.kind     = int'(rx_record_kind);
        record.status   = int'(rx_record_status);
        record.peer     = int'(rx_record_peer);
        record.bytes    = int'(rx_record_bytes);
        record.address  = rx_record_address;
        record.number = int'(rx_record_sequence);
        records.push_back(record);
      end
      drops_sequence   += int'(count_drop_sequence);
      drops_permission += int'(count_drop_permission);
      drops_malformed  += int'(count_drop_malformed);
      if (u_rx_mover.check_valid_q && previous_check_valid && u_rx_mover.check_pair_q == previous_check_pair) begin
        bypass_updates++;
      end
      previous_check_valid = u_rx_mover.check_valid_q;
      previous_check_pair  = u_rx_mover.check_pair_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Reference behaviour
  // ----------------------------------------------------------------------------
  typedef struct {
    int                      kind;
    bit                      first;
    bit                      last;
    bit                      restart;
    int                      source;
    int                      dest;
    int                      length;
    int                      number;
    logic [ADDRESS_BITS-1:0] address;
    int                      beats;
    int                      last_bytes;
    int                      id;
  } packet_t;

  bit                      pair_synced[64];
  bit                      pair_waiting[64];
  int                      pair_expected[64];
  bit                      message_open[64];
  int                      message_status[64];
  int                      message_bytes[64];
  logic [ADDRESS_BITS-1:0] message_address[64];

  logic [7:0]  expected_memory[longint];
  record_t     expected_records[$];
  lookup_key_t expected_lookups[$];
  int          expected_sequence   = 0;
  int          expected_permission = 0;
  int          expected_malformed  = 0;
  int          expected_bursts     = 0;
  int          packet_count        = 0;

  function automatic logic [7:0] payload_byte(input int id, input int index);
    return 8'((id * 37 + index * 11 + 5) & 255);
  endfunction

  function automatic int natural_beats(input packet_t p);
    return (16 + p.length + 31) / 32;
  endfunction

  function automatic void expect_record(input packet_t p, input int kind, input int status,
                                        input int bytes, input logic [ADDRESS_BITS-1:0] address,
                                        input int number);
    record_t record;
    record.domain   = p.dest;
    record.kind     = kind;
    record.status   = status;
    record.peer     = p.source;
    record.bytes    = bytes;
    record.address  = address;
    record.number = number;
    expected_records.push_back(record);
  endfunction

  function automatic bit is_malformed(input packet_t p);
    int offset = int'(p.address[4:0]);
    int page_offset = int'(p.address[11:0]);
    int last_bytes = 16 + p.length - 32 * (natural_beats(p) - 1);
    if (p.kind != 1 && p.kind != 2) return 1;
    if (p.length > 240) return 1;
    if (p.beats != natural_beats(p) || p.last_bytes != last_bytes) return 1;
    if (p.length > 0 && (offset + p.length - 1) / 32 + 1 > 8) return 1;
    if (p.length > 0 && page_offset + p.length > 4096) return 1;
    if (p.kind == 2 && p.length != 0) return 1;
    return 0;
  endfunction

  function automatic void model_packet(input packet_t p);
    int  pair = p.source * 8 + p.dest;
    bit  accepted;
    bit  matched;
    logic [PAGE_BITS-1:0] page;
    longint target;

    if (is_malformed(p)) begin
      expected_malformed++;
      expect_record(p, 2, 9, 0, p.address, p.number);
      matched = pair_synced[pair] && p.number == pair_expected[pair];
      if (matched) pair_expected[pair] = (pair_expected[pair] + 1) & 16'hFFFF;
      // A malformed FIRST ends the open message without a record, matched or not
      if (p.first) message_open[pair] = 0;
      else if (matched && message_open[pair] && message_status[pair] == 0) message_status[pair] = 9;
      return;
    end

    if (p.restart) begin
      accepted = 1;
      pair_waiting[pair] = 0;
    end
    else if (!pair_synced[pair]) begin
      accepted = p.first;
      pair_waiting[pair] = !p.first;
    end
    else if (pair_waiting[pair] && !p.first) begin
      accepted = 0;
    end
    else if (p.number == pair_expected[pair]) begin
      accepted = 1;
      pair_waiting[pair] = 0;
    end
    else begin
      expected_sequence++;
      expect_record(p, 2, 8, 0, p.address, p.number);
      pair_waiting[pair]  = 1;
      pair_synced[pair]   = 1;
      pair_expected[pair] = (p.number + 1) & 16'hFFFF;
      message_open[pair]  = 0;
      return;
    end
    if (!accepted) expected_sequence++;
    pair_synced[pair]   = 1;
    pair_expected[pair] = (p.number + 1) & 16'hFFFF;
    if (!accepted) return;

    page = p.address[39:12];
    if (p.kind == 1) expected_lookups.push_back({3'(p.source), page});

    // Message membership. A RESTART that is not FIRST ends the open message
    // and joins none.
    if (p.first) begin
      message_open[pair]    = 1;
      message_status[pair]  = 0;
      message_bytes[pair]   = 0;
      message_address[pair] = p.address;
    end
    else if (p.restart) begin
      message_open[pair] = 0;
    end
    if (!message_open[pair]) return;

    if (p.kind == 2) begin
      if (message_status[pair] == 0) message_status[pair] = 6;
    end
    else begin
      if (!writable(page)) begin
        expected_permission++;
        expect_record(p, 2, 7, 0, p.address, p.number);
        if (message_status[pair] == 0) message_status[pair] = 7;
      end
      else if (p.length > 0) begin
        target = longint'({local_page(p.source, page), p.address[11:0]});
        for (int k = 0; k < p.length; k++) begin
          expected_memory[target + k] = payload_byte(p.id, k);
        end
        message_bytes[pair] += p.length;
        expected_bursts++;
        if (page == FAULT_PAGE && message_status[pair] == 0) message_status[pair] = 5;
      end
    end
    if (p.last || p.kind == 2) begin
      expect_record(p, 1, message_status[pair], message_bytes[pair], message_address[pair], 0);
      message_open[pair] = 0;
    end
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 64; i++) begin
      pair_synced[i]  = 0;
      pair_waiting[i] = 0;
      message_open[i] = 0;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stream driver
  // ----------------------------------------------------------------------------
  typedef struct {
    logic [255:0] data;
    logic         last;
    logic [5:0]   bytes;
  } beat_t;

  beat_t pending_beats[$];

  function automatic packet_t make_packet(input int kind, input bit first, input bit last,
                                          input bit restart, input int source, input int dest,
                                          input int length, input int number,
                                          input logic [ADDRESS_BITS-1:0] address);
    packet_t p;
    p.kind     = kind;
    p.first    = first;
    p.last     = last;
    p.restart  = restart;
    p.source   = source;
    p.dest     = dest;
    p.length   = length;
    p.number = number & 16'hFFFF;
    p.address  = address;
    p.beats    = (16 + length + 31) / 32;
    p.last_bytes = 16 + length - 32 * (p.beats - 1);
    p.id       = packet_count;
    return p;
  endfunction

  // Queue the beats of a packet and model what it must cause
  function automatic void queue_packet(input packet_t p);
    logic [7:0] bytes[$];
    beat_t      beat;
    int         total;
    bytes.push_back(8'(p.kind));
    bytes.push_back({5'd0, p.restart, p.last, p.first});
    bytes.push_back({1'b0, 3'(p.dest), 1'b0, 3'(p.source)});
    bytes.push_back(8'(p.length));
    bytes.push_back(8'(p.number));
    bytes.push_back(8'(p.number >> 8));
    bytes.push_back(8'd0);
    bytes.push_back(8'd0);
    for (int k = 0; k < 5; k++) bytes.push_back(p.address[8*k +: 8]);
    for (int k = 0; k < 3; k++) bytes.push_back(8'd0);
    for (int k = 0; k < p.length; k++) bytes.push_back(payload_byte(p.id, k));
    total = bytes.size();
    for (int j = 0; j < p.beats; j++) begin
      beat.data = '0;
      for (int k = 0; k < 32; k++) begin
        if (32 * j + k < total) beat.data[8*k +: 8] = bytes[32 * j + k];
      end
      beat.last  = j == p.beats - 1;
      beat.bytes = beat.last ? 6'(p.last_bytes) : 6'd32;
      pending_beats.push_back(beat);
    end
    packet_count++;
    model_packet(p);
  endfunction

  int stall_cycles = 0;

  // Send every queued beat, one per cycle while rx_ready allows
  task automatic stream();
    while (pending_beats.size() > 0) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_data  = pending_beats[0].data;
      rx_last  = pending_beats[0].last;
      rx_bytes = pending_beats[0].bytes;
      // rx_ready changes only at rising edges, so at the falling edge it
      // tells whether the next rising edge takes the beat
      while (!rx_ready) begin
        stall_cycles++;
        @(negedge clk);
      end
      @(posedge clk);
      void'(pending_beats.pop_front());
    end
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  task automatic drain();
    int quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (u_rx_mover.pending_q != 0 || rx_record_valid || write_aw_valid || write_w_valid
          || bursts.size() > 0 || response_due.size() > 0 || answers.size() > 0) begin
        quiet = 0;
      end
      else begin
        quiet++;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  int records_checked = 0;

  function automatic bit same_record(input record_t a, input record_t b);
    return a.domain == b.domain && a.kind == b.kind && a.status == b.status && a.peer == b.peer
           && a.bytes == b.bytes && a.address == b.address && a.number == b.number;
  endfunction

  task automatic check_results(input string name);
    int errors_before = errors;
    drain();
    if (records.size() != expected_records.size()) begin
      $display("ERROR %s: %0d records, expected %0d", name, records.size(), expected_records.size());
      errors++;
    end
    while (records.size() > 0 && expected_records.size() > 0) begin
      if (!same_record(records[0], expected_records[0])) begin
        $display("ERROR %s: record domain %0d kind %0d status %0d peer %0d bytes %0d address %h number %0d",
                 name, records[0].domain, records[0].kind, records[0].status, records[0].peer,
                 records[0].bytes, records[0].address, records[0].number);
        $display("      expected domain %0d kind %0d status %0d peer %0d bytes %0d address %h number %0d",
                 expected_records[0].domain, expected_records[0].kind, expected_records[0].status,
                 expected_records[0].peer, expected_records[0].bytes, expected_records[0].address,
                 expected_records[0].number);
        errors++;
      end
      void'(records.pop_front());
      void'(expected_records.pop_front());
      records_checked++;
    end
    foreach (records[i]) begin
      $display("ERROR %s: extra record domain %0d kind %0d status %0d peer %0d bytes %0d address %h number %0d",
               name, records[i].domain, records[i].kind, records[i].status, records[i].peer,
               records[i].bytes, records[i].address, records[i].number);
    end
    foreach (expected_records[i]) begin
      $display("ERROR %s: missing record domain %0d kind %0d status %0d peer %0d bytes %0d address %h number %0d",
               name, expected_records[i].domain, expected_records[i].kind, expected_records[i].status,
               expected_records[i].peer, expected_records[i].bytes, expected_records[i].address,
               expected_records[i].number);
    end
    records.delete();
    expected_records.delete();
    foreach (expected_lookups[i]) begin
      int found[$];
      found = looked_up.find_first_index(key) with (key == expected_lookups[i]);
      if (found.size() == 0) begin
        $display("ERROR %s: no lookup of domain %0d page %h", name, expected_lookups[i][PAGE_BITS +: 3],
                 expected_lookups[i][PAGE_BITS-1:0]);
        errors++;
      end
      else begin
        looked_up.delete(found[0]);
      end
    end
    looked_up.delete();
    expected_lookups.delete();
    foreach (expected_memory[address]) begin
      if (!written.exists(address) || memory[address] !== expected_memory[address]) begin
        if (errors - errors_before < 8) begin
          $display("ERROR %s: byte %h is %h, expected %h", name, address,
                   written.exists(address) ? memory[address] : 8'hxx, expected_memory[address]);
        end
        errors++;
      end
    end
    foreach (written[address]) begin
      if (!expected_memory.exists(address)) begin
        if (errors - errors_before < 8) $display("ERROR %s: byte %h written without strobe reason", name, address);
        errors++;
      end
    end
    if (drops_sequence != expected_sequence || drops_permission != expected_permission
        || drops_malformed != expected_malformed) begin
      $display("ERROR %s: drop counts %0d %0d %0d, expected %0d %0d %0d", name, drops_sequence,
               drops_permission, drops_malformed, expected_sequence, expected_permission, expected_malformed);
      errors++;
    end
    if (bursts_seen != expected_bursts) begin
      $display("ERROR %s: %0d bursts, expected %0d", name, bursts_seen, expected_bursts);
      errors++;
    end
    if (translations_out != 0) begin
      $display("ERROR %s: %0d translations not released", name, translations_out);
      errors++;
    end
    $display("%s: %s (%0d errors)", name, errors == errors_before ? "pass" : "FAIL", errors - errors_before);

    // The next test starts from what was seen, so that an error is reported once
    expected_memory     = memory;
    expected_bursts     = bursts_seen;
    expected_sequence   = drops_sequence;
    expected_permission = drops_permission;
    expected_malformed  = drops_malformed;
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------
  logic [ADDRESS_BITS-1:0] base;
  int                      sequence_a;
  int                      sequence_b;
  int                      start_cycle;
  int                      lengths[8];
  int                      messages[6][4];
  packet_t                 p;
  int                      full_seen;

  initial begin
    reset_n   = 1'b0;
    rx_enable = 1'b0;
    init_busy = 1'b1;
    rx_valid  = 1'b0;
    rx_data   = '0;
    rx_last   = 1'b0;
    rx_bytes  = '0;
    model_reset();
    repeat (5) @(posedge clk);
    if (rx_ready) begin
      $display("ERROR rx_ready in reset");
      errors++;
    end
    reset_n = 1'b1;
    repeat (3) @(posedge clk);
    rx_enable = 1'b1;
    repeat (3) @(posedge clk);
    if (rx_ready) begin
      $display("ERROR rx_ready while init_busy");
      errors++;
    end
    init_busy = 1'b0;
    repeat (3) @(posedge clk);
    if (!rx_ready) begin
      $display("ERROR rx_ready low when idle");
      errors++;
    end

    // Destination offsets 0 to 31, single-packet messages of several lengths
    lengths = '{1, 15, 16, 17, 33, 100, 200, 240};
    sequence_a = 0;
    for (int offset = 0; offset < 32; offset++) begin
      foreach (lengths[i]) begin
        int length;
        length = lengths[i];
        if (offset + length > 256) length = 256 - offset;
        base = {28'h0001000 + 28'(offset * 8 + i), 12'h000} + 40'(offset) + 40'(32 * (i % 4));
        p = make_packet(1, 1, 1, sequence_a == 0, 1, 2, length, sequence_a, base);
        queue_packet(p);
        sequence_a++;
      end
    end
    stream();
    check_results("offsets 0 to 31");

    // Multi-packet messages cut by the transmit rule, every offset
    for (int offset = 0; offset < 32; offset++) begin
      int remaining;
      logic [ADDRESS_BITS-1:0] address;
      remaining = 700;
      address = {28'h0002000 + 28'(offset), 12'h100} + 40'(offset);
      while (remaining > 0) begin
        int room;
        int size;
        room = 240;
        if (address[11:0] + room > 4096) room = 4096 - int'(address[11:0]);
        if (remaining <= room && int'(address[4:0]) + remaining <= 256) size = remaining;
        else size = int'(((address + 40'(room)) & ~40'd31) - address);
        p = make_packet(1, remaining == 700, remaining == size, 0, 1, 2, size, sequence_a,
                        address);
        queue_packet(p);
        sequence_a++;
        address += 40'(size);
        remaining -= size;
      end
    end
    stream();
    check_results("messages at every offset");

    // Case 3: malformed packets, dropped errors_before any write
    base = {28'h0003000, 12'hFF0};
    p = make_packet(1, 1, 1, 0, 1, 2, 32, sequence_a, base);          // crosses a page
    queue_packet(p);
    sequence_a++;
    p = make_packet(1, 1, 1, 0, 1, 2, 240, sequence_a, base - 12'hFF0 + 40'd20);  // nine rows
    queue_packet(p);
    sequence_a++;
    p = make_packet(1, 1, 1, 0, 1, 2, 40, sequence_a, base - 12'hFF0 + 40'd64);
    p.beats = 3;                                                      // one beat too many
    queue_packet(p);
    sequence_a++;
    p = make_packet(1, 1, 1, 0, 1, 2, 40, sequence_a, base - 12'hFF0 + 40'd64);
    p.last_bytes = 32;                                                // wrong last-beat count
    queue_packet(p);
    sequence_a++;
    p = make_packet(3, 1, 1, 0, 1, 2, 0, sequence_a, base);          // unknown type
    queue_packet(p);
    sequence_a++;
    p = make_packet(2, 1, 1, 0, 1, 2, 8, sequence_a, base);          // abort with payload
    queue_packet(p);
    sequence_a++;
    p = make_packet(1, 1, 1, 0, 1, 2, 64, sequence_a, base - 12'hFF0 + 40'd128);  // good one after
    queue_packet(p);
    sequence_a++;
    stream();
    check_results("case 3 malformed");

    // Case 1: a lost packet, then a resync at the next FIRST
    sequence_b = 16'hFFF0;
    base = {28'h0004000, 12'h000};
    for (int k = 0; k < 6; k++) begin
      if (k != 2) begin
        p = make_packet(1, k == 0 || k == 5, k == 5, k == 0, 3, 4, 224, sequence_b + k, base + 40'(224 * k));
        queue_packet(p);
      end
    end
    p = make_packet(1, 1, 1, 0, 3, 4, 96, sequence_b + 6, base + 40'd2048);
    queue_packet(p);
    stream();
    check_results("case 1 lost packet");

    // Case 1: receiver reset, the pair loads its number from the next FIRST
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_n = 1'b1;
    model_reset();
    drops_sequence = 0;
    drops_permission = 0;
    drops_malformed = 0;
    expected_sequence = 0;
    expected_permission = 0;
    expected_malformed = 0;
    bursts_seen = 0;
    expected_bursts = 0;
    repeat (4) @(posedge clk);
    p = make_packet(1, 0, 0, 0, 3, 4, 48, 16'h1234, base + 40'd512);
    queue_packet(p);
    p = make_packet(1, 0, 1, 0, 3, 4, 48, 16'h1235, base + 40'd560);
    queue_packet(p);
    p = make_packet(1, 1, 0, 0, 3, 4, 48, 16'h1236, base + 40'd1024);
    queue_packet(p);
    p = make_packet(1, 0, 1, 0, 3, 4, 48, 16'h1237, base + 40'd1072);
    queue_packet(p);
    stream();
    check_results("case 1 receiver reset");

    // Case 2: two sources to one destination, interleaved, own numbers each
    sequence_a = 100;
    sequence_b = 9000;
    for (int k = 0; k < 6; k++) begin
      p = make_packet(1, k == 0, k == 5, k == 0, 1, 5, 224, sequence_a + k, {28'h0005000, 12'h000} + 40'(224 * k));
      queue_packet(p);
      p = make_packet(1, k == 0, k == 5, k == 0, 2, 5, 224, sequence_b + k, {28'h0005000, 12'h000} + 40'(224 * k));
      queue_packet(p);
    end
    stream();
    check_results("case 2 two sources");

    // Permission fault inside a message, last packet denied
    p = make_packet(1, 1, 0, 0, 1, 5, 100, sequence_a + 6, {28'h0005001, 12'h000});
    queue_packet(p);
    p = make_packet(1, 0, 1, 0, 1, 5, 100, sequence_a + 7, {DENIED_PAGE, 12'h000});
    queue_packet(p);
    p = make_packet(2, 1, 1, 0, 2, 5, 0, sequence_b + 6, {28'h0005001, 12'h000});
    queue_packet(p);
    stream();
    check_results("permission and abort");

    // Write errors against the other message errors, in both orders, and a
    // message abandoned after a write error that must not taint the next one
    sequence_b = 700;
    messages = '{'{1, FAULT_PAGE, DENIED_PAGE, 1}, '{1, DENIED_PAGE, FAULT_PAGE, 1},
                 '{1, FAULT_PAGE, 28'h0008002, 1}, '{1, FAULT_PAGE, 28'h0008003, 2},
                 '{4, FAULT_PAGE, 28'h0008004, 1}, '{1, FAULT_PAGE, 28'h0008005, 3}};
    foreach (messages[m]) begin
      for (int k = 0; k < 4; k++) begin
        logic [PAGE_BITS-1:0] page;
        page = k == 1 ? messages[m][1] : (k == 2 ? messages[m][2] : 28'h0008000 + 28'(m));
        if (k == 2 && messages[m][3] == 2) begin
          p = make_packet(1, 0, 0, 0, 6, 3, 40, sequence_b, {page, 12'h020});
          p.beats = 3;                                                // malformed, counts
        end
        else if (k == 3 && messages[m][3] == 3) begin
          p = make_packet(1, 0, 1, 0, 6, 3, 40, sequence_b + 5, {page, 12'h040});
        end                                                           // lost: abandons
        else if (k == 3) begin
          p = make_packet(messages[m][0] == 4 ? 2 : 1, 0, 1, 0, 6, 3, messages[m][0] == 4 ? 0 : 64,
                          sequence_b, {page, 12'h040});
        end
        else begin
          p = make_packet(1, k == 0, 0, m == 0 && k == 0, 6, 3, 40, sequence_b, {page, 12'h000} + 40'(k * 64));
        end
        queue_packet(p);
        sequence_b = messages[m][3] == 3 && k == 3 ? sequence_b + 6 : sequence_b + 1;
      end
    end
    p = make_packet(1, 1, 0, 0, 6, 3, 0, sequence_b, {28'h0008009, 12'h000});
    queue_packet(p);
    p = make_packet(1, 0, 1, 0, 6, 3, 80, sequence_b + 1, {28'h0008009, 12'h100});
    queue_packet(p);
    stream();
    check_results("write errors");

    // Back-to-back single-beat packets, one pair after another and the same
    // pair in a row, with no stall allowed on the stream
    sequence_a = 200;
    for (int k = 0; k < 96; k++) begin
      int source;
      int number;
      bit restart;
      source  = (k / 8) % 2 == 0 ? 6 : k % 6;
      number  = source == 6 ? sequence_a : 500 + k;
      restart = source != 6 || k == 0;
      p = make_packet(1, 1, 1, restart, source, 7, 16, number,
                      {28'h0006000 + 28'(2 * (k % 3)), 12'h000} + 40'((k * 32) % 4064) + 40'((k % 2) * 16));
      queue_packet(p);
      if (source == 6) sequence_a++;
    end
    stall_cycles = 0;
    start_cycle = cycle;
    stream();
    $display("single-beat packets: 96 in %0d cycles, %0d stall cycles, %0d same-pair decisions in a row",
             cycle - start_cycle, stall_cycles, bypass_updates);
    if (stall_cycles != 0) begin
      $display("ERROR single-beat packets stalled the stream");
      errors++;
    end
    if (bypass_updates == 0) begin
      $display("ERROR no back-to-back decision of one pair was seen");
      errors++;
    end
    check_results("single-beat back to back");

    // Back pressure everywhere, results out of order
    aw_stall = 1'b0;
    for (int k = 0; k < 40; k++) begin
      p = make_packet(1, 1, 1, 0, 1, 2, 8 + 5 * k, sequence_a, {28'h0007001 + 28'(k), 12'h000} + 40'(k));
      p.source = 4;
      p.restart = k == 0;
      p.number = 300 + k;
      queue_packet(p);
    end
    fork
      stream();
      begin
        repeat (200) begin
          @(negedge clk);
          aw_stall     = ($urandom % 4) == 0;
          w_stall      = ($urandom % 3) == 0;
          lookup_stall = ($urandom % 5) == 0;
        end
        aw_stall     = 1'b0;
        w_stall      = 1'b0;
        lookup_stall = 1'b0;
      end
    join
    check_results("back pressure");

    // Every slot busy behind a held AW channel, so allocation waits on a
    // slot freed in the same cycle
    full_seen = 0;
    for (int k = 0; k < 40; k++) begin
      p = make_packet(1, 1, 1, k == 0, 5, 1, 24, 900 + k, {28'h0007100 + 28'(k % 4), 12'h000} + 40'(32 * k));
      queue_packet(p);
    end
    fork
      stream();
      begin
        aw_stall = 1'b1;
        repeat (60) begin
          @(negedge clk);
          if (&u_rx_mover.busy_q) full_seen++;
        end
        aw_stall = 1'b0;
        repeat (60) begin
          @(negedge clk);
          if (&u_rx_mover.busy_q) full_seen++;
        end
      end
    join
    if (full_seen == 0) begin
      $display("ERROR the slots never all filled");
      errors++;
    end
    check_results("all slots busy");

    // Malformed FIRST inside an open message, pair 3 to 2
    p = make_packet(1, 1, 1, 1, 3, 2, 32, 5, {28'h0009000, 12'h000});
    queue_packet(p);
    p = make_packet(1, 1, 0, 0, 3, 2, 40, 6, {28'h0009001, 12'h000});
    queue_packet(p);
    p = make_packet(9, 1, 0, 0, 3, 2, 0, 7, {28'h0009001, 12'h040});
    queue_packet(p);
    p = make_packet(1, 0, 1, 0, 3, 2, 40, 8, {28'h0009001, 12'h040});
    queue_packet(p);
    stream();
    check_results("malformed FIRST in a message");

    // RESTART with FIRST 0 inside an open message, pair 1 to 2
    p = make_packet(1, 1, 1, 1, 1, 2, 32, 4, {28'h0009002, 12'h000});
    queue_packet(p);
    p = make_packet(1, 1, 0, 0, 1, 2, 32, 5, {28'h0009003, 12'h000});
    queue_packet(p);
    p = make_packet(1, 0, 0, 1, 1, 2, 32, 100, {28'h0009004, 12'h000});
    queue_packet(p);
    p = make_packet(1, 0, 1, 0, 1, 2, 32, 101, {28'h0009004, 12'h020});
    queue_packet(p);
    stream();
    check_results("RESTART inside a message");

    // LENGTH 0 DATA to pages with and without write permission, pair 4 to 2
    p = make_packet(1, 1, 1, 1, 4, 2, 32, 20, {28'h0009005, 12'h000});
    queue_packet(p);
    p = make_packet(1, 1, 1, 0, 4, 2, 0, 21, {28'h0009006, 12'h080});
    queue_packet(p);
    p = make_packet(1, 1, 1, 0, 4, 2, 0, 22, {INVALID_PAGE, 12'h080});
    queue_packet(p);
    p = make_packet(1, 1, 1, 0, 4, 2, 0, 23, {READ_PAGE, 12'h080});
    queue_packet(p);
    stream();
    check_results("LENGTH 0 permission");

    $display("records checked %0d, lookups %0d, prefetches %0d", records_checked, lookups_seen, prefetches_seen);
    if (prefetches_seen == 0) begin
      $display("ERROR no next-page prefetch");
      errors++;
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
