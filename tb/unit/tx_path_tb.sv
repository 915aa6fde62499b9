// ----------------------------------------------------------------------------
// tx_path_tb.sv  Unit testbench of the transmit path
// ----------------------------------------------------------------------------

module tx_path_tb;
  import kite_dma_pkg::*;
  import kite_bench_pkg::*;

  parameter int ENTRIES = 32;

  // ----------------------------------------------------------------------------
  // Clock, reset and knobs
  // ----------------------------------------------------------------------------
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int  ready_percent  = 70;
  int  ar_percent     = 80;
  int  lookup_percent = 70;
  int  latency_min    = 4;
  int  latency_max    = 40;
  bit  in_order       = 1'b0;
  bit  corrupt_data   = 1'b0;
  bit  trace          = 1'b0;
  int  throughput_latency = 4 * ENTRIES;
  int  errors         = 0;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------
  logic                    tx_descriptor_valid = 1'b0;
  logic                    tx_descriptor_ready;
  logic [2:0]              tx_descriptor_domain = '0;
  logic [255:0]            tx_descriptor = '0;
  logic                    tx_done_valid;
  logic                    tx_done_ready = 1'b0;
  logic [2:0]              tx_done_domain;
  logic [7:0]              tx_done_status;
  logic [15:0]             tx_done_bytes;
  logic [2:0]              tx_done_peer;
  logic [ADDRESS_BITS-1:0] tx_done_address;
  logic [63:0]             tx_done_cookie;
  logic                    lookup_valid;
  logic                    lookup_ready = 1'b0;
  logic [2:0]              lookup_domain;
  logic [PAGE_BITS-1:0]    lookup_page;
  logic [3:0]              lookup_tag;
  logic                    result_valid = 1'b0;
  logic [3:0]              result_tag = '0;
  logic                    result_allowed = 1'b0;
  logic [PAGE_BITS-1:0]    result_page = '0;
  logic                    result_epoch = 1'b0;
  logic                    release_valid;
  logic                    release_epoch;
  logic                    read_ar_valid;
  logic                    read_ar_ready = 1'b0;
  logic [4:0]              read_ar_id;
  logic [ADDRESS_BITS-1:0] read_ar_address;
  logic [1:0]              read_ar_length;
  logic                    read_r_valid = 1'b0;
  logic [4:0]              read_r_id = '0;
  logic [255:0]            read_r_data = '0;
  logic [1:0]              read_r_response = '0;
  logic                    read_r_last = 1'b0;
  logic                    tx_valid;
  logic                    tx_ready = 1'b0;
  logic [255:0]            tx_data;
  logic                    tx_last;
  logic [5:0]              tx_bytes;

  kite_tx_path #(
    .TRACKER_ENTRIES (ENTRIES)
  ) dut (
    .clk                  (clk),
    .reset_n              (reset_n),
    .tx_descriptor_valid  (tx_descriptor_valid),
    .tx_descriptor_ready  (tx_descriptor_ready),
    .tx_descriptor_domain (tx_descriptor_domain),
    .tx_descriptor        (tx_descriptor),
    .tx_done_valid        (tx_done_valid),
    .tx_done_ready        (tx_done_ready),
    .tx_done_domain       (tx_done_domain),
    .tx_done_status       (tx_done_status),
    .tx_done_bytes        (tx_done_bytes),
    .tx_done_peer         (tx_done_peer),
    .tx_done_address      (tx_done_address),
    .tx_done_cookie       (tx_done_cookie),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_domain        (lookup_domain),
    .lookup_page          (lookup_page),
    .lookup_tag           (lookup_tag),
    .result_valid         (result_valid),
    .result_tag           (result_tag),
    .result_allowed       (result_allowed),
    .result_page          (result_page),
    .result_epoch         (result_epoch),
    .release_valid        (release_valid),
    .release_epoch        (release_epoch),
    .read_ar_valid        (read_ar_valid),
    .read_ar_ready        (read_ar_ready),
    .read_ar_id           (read_ar_id),
    .read_ar_address      (read_ar_address),
    .read_ar_length       (read_ar_length),
    .read_r_valid         (read_r_valid),
    .read_r_id            (read_r_id),
    .read_r_data          (read_r_data),
    .read_r_response      (read_r_response),
    .read_r_last          (read_r_last),
    .tx_valid             (tx_valid),
    .tx_ready             (tx_ready),
    .tx_data              (tx_data),
    .tx_last              (tx_last),
    .tx_bytes             (tx_bytes)
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // ----------------------------------------------------------------------------
  // Translation table and read faults
  // ----------------------------------------------------------------------------
  typedef struct {
    logic        allowed;
    logic [27:0] local_page;
  } mapping_t;

  typedef struct {
    logic [39:0] base;
    longint      length;
    logic [1:0]  response;
  } fault_t;

  mapping_t mappings [logic [30:0]];
  fault_t   faults [$];

  function automatic logic [30:0] mapping_key(input logic [2:0] domain, input logic [27:0] page);
    return {domain, page};
  endfunction

  function automatic logic [1:0] fault_of(input logic [39:0] address, input longint count);
    logic [39:0] first;
    logic [39:0] last;
    first = {address[39:5], 5'd0};
    last  = {(address + 40'(count) + 40'd31) >> 5, 5'd0};
    foreach (faults[index]) begin
      if (first < faults[index].base + 40'(faults[index].length) && faults[index].base < last) begin
        return faults[index].response;
      end
    end
    return RESP_OKAY;
  endfunction

  // ----------------------------------------------------------------------------
  // Expected packets and completions
  // ----------------------------------------------------------------------------
  typedef struct {
    byte unsigned bytes[$];
  } packet_t;

  typedef struct {
    logic [2:0]  domain;
    logic [7:0]  status;
    logic [15:0] bytes;
    logic [2:0]  peer;
    logic [39:0] address;
    logic [63:0] cookie;
  } done_t;

  packet_t     expected_packets[$];
  done_t       expected_dones[$];
  int          pair_sequence[64];
  bit          pair_started[64];

  function automatic void add_header(ref packet_t packet, input int kind, input bit first, input bit last,
                                     input int source, input int dest, input int length, input logic [39:0] address);
    int pair;
    pair = source * 8 + dest;
    packet.bytes.push_back(byte'(kind));
    packet.bytes.push_back(byte'({5'd0, !pair_started[pair], last, first}));
    packet.bytes.push_back(byte'({1'b0, 3'(dest), 1'b0, 3'(source)}));
    packet.bytes.push_back(byte'(length));
    packet.bytes.push_back(byte'(pair_sequence[pair] & 255));
    packet.bytes.push_back(byte'((pair_sequence[pair] >> 8) & 255));
    packet.bytes.push_back(8'd0);
    packet.bytes.push_back(8'd0);
    for (int k = 0; k < 5; k++) begin
      packet.bytes.push_back(address[8*k +: 8]);
    end
    for (int k = 0; k < 3; k++) begin
      packet.bytes.push_back(8'd0);
    end
    pair_started[pair] = 1'b1;
    pair_sequence[pair] = (pair_sequence[pair] + 1) & 16'hFFFF;
  endfunction

  // Local address of a source byte, or a status when its piece fails
  function automatic logic [7:0] piece_status(input logic [39:0] source, input int count, input bit zero_copy,
                                              input int source_domain, output logic [39:0] local_address);
    logic [30:0] key;
    key = mapping_key(3'(source_domain), source[39:12]);
    local_address = source;
    if (zero_copy) begin
      if (!mappings.exists(key) || !mappings[key].allowed) begin
        return STATUS_TRANSLATION_FAULT;
      end
      local_address = {mappings[key].local_page, source[11:0]};
    end
    case (fault_of(local_address, count))
      RESP_SLVERR: return STATUS_READ_SLVERR;
      RESP_DECERR: return STATUS_READ_DECERR;
      default:     return STATUS_OK;
    endcase
  endfunction

  function automatic void expect_message(input int domain, input logic [39:0] source, input int source_domain,
                                         input bit zero_copy, input logic [39:0] destination, input int peer,
                                         input int length, input logic [63:0] cookie);
    int          offset;
    int          sent;
    logic [7:0]  status;
    done_t       done;
    offset = 0;
    sent = 0;
    status = STATUS_OK;
    if (length == 0) begin
      status = STATUS_LENGTH_ERROR;
    end
    while (status == STATUS_OK && offset < length) begin
      logic [39:0] address;
      int          remaining;
      int          room;
      int          limit;
      int          size;
      packet_t     packet;
      byte unsigned payload[$];
      int          piece_offset;
      packet.bytes.delete();
      payload.delete();
      address = destination + 40'(offset);
      remaining = length - offset;
      room = 4096 - int'(address[11:0]);
      limit = room < 240 ? room : 240;
      // A packet covers at most eight 32-byte rows of its destination.
      if (remaining <= limit && int'(address[4:0]) + remaining <= 256) begin
        size = remaining;
      end else begin
        size = int'(((address + 40'(limit)) >> 5) << 5) - int'(address[31:0]) ;
      end
      piece_offset = 0;
      while (piece_offset < size) begin
        logic [39:0] piece_source;
        logic [39:0] local_address;
        int          piece;
        piece_source = source + 40'(offset + piece_offset);
        piece = 4096 - int'(piece_source[11:0]);
        if (piece > size - piece_offset) begin
          piece = size - piece_offset;
        end
        status = piece_status(piece_source, piece, zero_copy, source_domain, local_address);
        if (status != STATUS_OK) begin
          break;
        end
        for (int k = 0; k < piece; k++) begin
          payload.push_back(pattern(local_address + 40'(k)));
        end
        piece_offset += piece;
      end
      if (status != STATUS_OK) begin
        break;
      end
      add_header(packet, TYPE_DATA, offset == 0, offset + size == length, domain, peer, size, address);
      foreach (payload[k]) begin
        packet.bytes.push_back(payload[k]);
      end
      expected_packets.push_back(packet);
      sent += size;
      offset += size;
    end
    if (status != STATUS_OK && status != STATUS_LENGTH_ERROR) begin
      packet_t packet;
      packet.bytes.delete();
      add_header(packet, TYPE_ABORT, sent == 0, 1'b1, domain, peer, 0, destination + 40'(sent));
      expected_packets.push_back(packet);
    end
    done.domain  = 3'(domain);
    done.status  = status;
    done.bytes   = 16'(sent);
    done.peer    = 3'(peer);
    done.address = destination;
    done.cookie  = cookie;
    expected_dones.push_back(done);
  endfunction

  // ----------------------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------------------
  typedef struct {
    logic [2:0]   domain;
    logic [255:0] bits;
  } descriptor_t;

  descriptor_t descriptors[$];

  task automatic post(input int domain, input logic [39:0] source, input int source_domain, input bit zero_copy,
                      input logic [39:0] destination, input int peer, input int length);
    descriptor_t descriptor;
    logic [63:0] cookie;
    cookie = {32'hC0C0_0000 | 32'(descriptors.size()), $urandom};
    descriptor.domain = 3'(domain);
    descriptor.bits = '0;
    descriptor.bits[39:0]    = source;
    descriptor.bits[50:48]   = 3'(source_domain);
    descriptor.bits[56]      = zero_copy;
    descriptor.bits[103:64]  = destination;
    descriptor.bits[114:112] = 3'(peer);
    descriptor.bits[143:128] = 16'(length);
    descriptor.bits[255:192] = cookie;
    descriptors.push_back(descriptor);
    expect_message(domain, source, zero_copy ? source_domain : domain, zero_copy, destination, peer, length, cookie);
  endtask

  always @(posedge clk) begin
    if (!reset_n) begin
      tx_descriptor_valid <= 1'b0;
    end else if (!tx_descriptor_valid || tx_descriptor_ready) begin
      if (descriptors.size() != 0 && $urandom_range(99) < 80) begin
        descriptor_t descriptor;
        descriptor = descriptors.pop_front();
        tx_descriptor_valid  <= 1'b1;
        tx_descriptor_domain <= descriptor.domain;
        tx_descriptor        <= descriptor.bits;
      end else begin
        tx_descriptor_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Translation cache model
  // ----------------------------------------------------------------------------
  typedef struct {
    longint      due;
    logic [3:0]  tag;
    logic        allowed;
    logic [27:0] page;
    logic        epoch;
  } result_t;

  result_t results[$];
  int      granted[2];
  logic    epoch_now = 1'b0;

  always @(posedge clk) begin
    result_valid <= 1'b0;
    if (!reset_n) begin
      lookup_ready <= 1'b0;
      results.delete();
    end else begin
      if (lookup_valid && lookup_ready) begin
        result_t     result;
        logic [30:0] key;
        key = mapping_key(lookup_domain, lookup_page);
        result.due     = cycle + 3 + (($urandom_range(3) == 0) ? 20 : 0);
        result.tag     = lookup_tag;
        result.allowed = mappings.exists(key) && mappings[key].allowed;
        result.page    = mappings.exists(key) ? mappings[key].local_page : '0;
        result.epoch   = epoch_now;
        results.push_back(result);
      end
      lookup_ready <= $urandom_range(99) < lookup_percent;
      // Results whose time has come return in any order, as misses do.
      begin
        int due_index[$];
        due_index.delete();
        foreach (results[index]) begin
          if (results[index].due <= cycle) begin
            due_index.push_back(index);
          end
        end
        if (due_index.size() != 0) begin
        result_t result;
        int      pick;
        pick = due_index[$urandom_range(due_index.size() - 1)];
        result = results[pick];
        results.delete(pick);
        result_valid   <= 1'b1;
        result_tag     <= result.tag;
        result_allowed <= result.allowed;
        result_page    <= result.page;
        result_epoch   <= result.epoch;
        if (result.allowed) begin
          granted[result.epoch]++;
        end
        end
      end
      if (release_valid) begin
        granted[release_epoch]--;
        if (granted[release_epoch] < 0) begin
          fail("translation released more often than granted");
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Fabric model with out-of-order returns
  // ----------------------------------------------------------------------------
  typedef struct {
    longint      due;
    logic [4:0]  id;
    logic [39:0] address;
    int          beats;
    int          sent;
  } burst_t;

  burst_t bursts[$];
  bit     id_busy[32];
  int     reads_issued = 0;
  int     corrupt_after = 40;

  always @(posedge clk) begin
    read_r_valid <= 1'b0;
    if (!reset_n) begin
      read_ar_ready <= 1'b0;
      bursts.delete();
      foreach (id_busy[index]) begin
        id_busy[index] = 1'b0;
      end
    end else begin
      // Address channel
      if (read_ar_valid && read_ar_ready) begin
        burst_t burst;
        if (read_ar_address[4:0] != 5'd0) begin
          fail("read address not 32-byte aligned");
        end
        if ((read_ar_address[6:5] + {1'b0, read_ar_length}) > 3'd3) begin
          fail("read crosses a 128-byte block");
        end
        if (id_busy[read_ar_id]) begin
          fail($sformatf("read ID %0d reused while outstanding", read_ar_id));
        end
        if (int'(read_ar_id) >= ENTRIES) begin
          fail("read ID beyond the tracker");
        end
        id_busy[read_ar_id] = 1'b1;
        if (trace) $display("%0d AR id %0d address %h length %0d", cycle, read_ar_id, read_ar_address, read_ar_length);
        burst.due     = cycle + longint'($urandom_range(latency_max, latency_min));
        burst.id      = read_ar_id;
        burst.address = read_ar_address;
        burst.beats   = int'(read_ar_length) + 1;
        burst.sent    = 0;
        bursts.push_back(burst);
        reads_issued++;
      end
      read_ar_ready <= $urandom_range(99) < ar_percent;

      // Data channel, a random ready burst each cycle
      begin
        int ready_index[$];
        ready_index.delete();
        foreach (bursts[index]) begin
          if (bursts[index].due <= cycle) begin
            ready_index.push_back(index);
          end
        end
        if (ready_index.size() != 0) begin
          int          pick;
          logic [39:0] beat_address;
          pick = in_order ? ready_index[0] : ready_index[$urandom_range(ready_index.size() - 1)];
          beat_address = bursts[pick].address + 40'(32 * bursts[pick].sent);
          read_r_valid    <= 1'b1;
          read_r_id       <= bursts[pick].id;
          read_r_data     <= pattern_line(beat_address);
          read_r_response <= fault_of(beat_address, 32);
          read_r_last     <= bursts[pick].sent + 1 == bursts[pick].beats;
          if (corrupt_data && reads_issued > corrupt_after) begin
            read_r_data      <= ~pattern_line(beat_address);
            corrupt_data     = 1'b0;
          end
          if (trace) $display("%0d R id %0d beat %0d of %0d", cycle, bursts[pick].id, bursts[pick].sent, bursts[pick].beats);
          bursts[pick].sent++;
          if (bursts[pick].sent == bursts[pick].beats) begin
            id_busy[bursts[pick].id] = 1'b0;
            bursts.delete(pick);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stream and completion checks
  // ----------------------------------------------------------------------------
  byte unsigned current[$];
  bit           stalled = 1'b0;
  logic [262:0] stalled_beat;
  int           packets_seen = 0;
  int           dones_seen = 0;
  longint       stream_beats = 0;
  bit           in_packet = 1'b0;

  // Destination rows and end of a DATA packet
  task automatic check_rows(input int number);
    logic [39:0] address;
    logic [7:0]  flags;
    int          length;
    int          rows;
    if (current.size() < 16 || current[0] != TYPE_DATA || current[3] == 8'd0) begin
      return;
    end
    flags  = current[1];
    length = int'(current[3]);
    for (int k = 0; k < 5; k++) begin
      address[8*k +: 8] = current[8 + k];
    end
    rows = (int'(address[4:0]) + length + 31) / 32;
    if (rows > 8) begin
      fail($sformatf("packet %0d at %h with LENGTH %0d covers %0d destination rows", number, address, length, rows));
    end
    if (!flags[1] && ((int'(address[4:0]) + length) % 32) != 0) begin
      fail($sformatf("packet %0d at %h with LENGTH %0d is not LAST and ends inside a row", number, address, length));
    end
  endtask

  always @(posedge clk) begin
    if (!reset_n) begin
      tx_ready <= 1'b0;
      in_packet = 1'b0;
      stalled = 1'b0;
    end else begin
      if (in_packet && !tx_valid) begin
        fail("tx_valid dropped inside a packet");
      end
      if (stalled && (!tx_valid || {tx_data, tx_last, tx_bytes} != stalled_beat)) begin
        fail("offered beat changed while tx_ready was 0");
      end
      stalled      = tx_valid && !tx_ready;
      stalled_beat = {tx_data, tx_last, tx_bytes};
      if (trace && measuring && !tx_valid && expected_packets.size() != 0) begin
        $display("%0d stream idle, issue state %0d plan %0d window %b need %0d entries %0d slots %0d", cycle, dut.u_tx_mover.issue_state_q, dut.u_tx_mover.plan_valid, dut.u_tracker.window_valid, dut.u_tx_mover.plan_need, dut.u_tracker.entries_used_q, dut.u_tracker.slots_used_q);
      end
      if (tx_valid && tx_ready) begin
        stream_beats++;
        in_packet = !tx_last;
        if (!tx_last && tx_bytes != 6'd32) begin
          fail("tx_bytes below 32 before the last beat");
        end
        if (tx_bytes == 6'd0 || tx_bytes > 6'd32) begin
          fail("tx_bytes out of range");
        end
        for (int k = 0; k < 32; k++) begin
          if (k < int'(tx_bytes)) begin
            current.push_back(tx_data[8*k +: 8]);
          end else if (tx_data[8*k +: 8] != 8'd0) begin
            fail("byte above tx_bytes is not 0");
          end
        end
        if (tx_last) begin
          packet_t expected;
          check_rows(packets_seen);
          if (expected_packets.size() == 0) begin
            fail("packet with none expected");
          end else begin
            expected = expected_packets.pop_front();
            if (expected.bytes.size() != current.size()) begin
              fail($sformatf("packet %0d has %0d bytes, expected %0d", packets_seen, current.size(), expected.bytes.size()));
            end else begin
              foreach (current[k]) begin
                if (current[k] != expected.bytes[k]) begin
                  fail($sformatf("packet %0d byte %0d is %02x, expected %02x", packets_seen, k, current[k], expected.bytes[k]));
                  break;
                end
              end
            end
          end
          packets_seen++;
          current.delete();
        end
      end
      tx_ready <= $urandom_range(99) < ready_percent;

      if (tx_done_valid && tx_done_ready) begin
        done_t expected;
        if (expected_dones.size() == 0) begin
          fail("completion with none expected");
        end else begin
          expected = expected_dones.pop_front();
          if (tx_done_domain != expected.domain || tx_done_status != expected.status || tx_done_bytes != expected.bytes
              || tx_done_peer != expected.peer || tx_done_address != expected.address || tx_done_cookie != expected.cookie) begin
            fail($sformatf("completion %0d: domain %0d status %0d bytes %0d, expected domain %0d status %0d bytes %0d",
                           dones_seen, tx_done_domain, tx_done_status, tx_done_bytes,
                           expected.domain, expected.status, expected.bytes));
          end
        end
        dones_seen++;
      end
      tx_done_ready <= $urandom_range(99) < 80;
    end
  end

  // ----------------------------------------------------------------------------
  // Scenarios
  // ----------------------------------------------------------------------------
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((descriptors.size() != 0 || expected_packets.size() != 0 || expected_dones.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("time-out with %0d descriptors, %0d packets and %0d completions left",
                     descriptors.size(), expected_packets.size(), expected_dones.size()));
      // Drop what is left, so that the next scenario is not judged against it
      descriptors.delete();
      expected_packets.delete();
      expected_dones.delete();
    end
    repeat (60) @(posedge clk);
  endtask

  task automatic set_mapping(input int domain, input logic [27:0] page, input logic [27:0] local_page, input bit allowed);
    mapping_t mapping;
    mapping.allowed = allowed;
    mapping.local_page = local_page;
    mappings[mapping_key(3'(domain), page)] = mapping;
  endtask

  task automatic reset_all();
    reset_n = 1'b0;
    foreach (pair_sequence[index]) begin
      pair_sequence[index] = 0;
      pair_started[index] = 1'b0;
    end
    repeat (4) @(posedge clk);
    reset_n = 1'b1;
  endtask

  longint first_beat_cycle;
  bit     measuring = 1'b0;
  longint last_beat_cycle;
  longint beats_at_start;
  int     errors_before;
  int     packets_before;
  int     messages;

  initial begin
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("throughput_latency=%d", throughput_latency));
    if ($test$plusargs("corrupt_data")) begin
      corrupt_data = 1'b1;
    end
    if ($test$plusargs("trace")) begin
      trace = 1'b1;
    end

    reset_all();

    // Unaligned message across a destination page
    post(1, 40'h00_1000_0013, 0, 1'b0, 40'h02_2000_0FA7, 2, 1000);
    // Aligned, single beat, and zero length
    post(1, 40'h00_1000_2000, 0, 1'b0, 40'h02_2000_3000, 2, 32);
    post(2, 40'h00_1000_4001, 0, 1'b0, 40'h02_2000_5002, 7, 1);
    post(4, 40'h00_1000_6000, 0, 1'b0, 40'h02_2000_7000, 2, 0);
    post(1, 40'h00_1000_7FF0, 0, 1'b0, 40'h02_2000_8010, 2, 300);
    wait_idle(20000);

    // Zero-copy message: page 0x3000 mapped, page 0x3001 without mapping
    set_mapping(5, 28'h0003000, 28'h0004444, 1'b1);
    set_mapping(5, 28'h0003002, 28'h0004446, 1'b0);
    post(3, 40'h00_0300_0F45, 5, 1'b1, 40'h00_5000_0020, 6, 900);
    // Zero-copy message crossing two mapped pages of domain 6
    set_mapping(6, 28'h0006000, 28'h0007000, 1'b1);
    set_mapping(6, 28'h0006001, 28'h0007123, 1'b1);
    post(3, 40'h00_0600_0E11, 6, 1'b1, 40'h00_5000_1008, 6, 1500);
    // Fault on the first page of a message
    post(0, 40'h00_0300_2010, 5, 1'b1, 40'h00_5000_2000, 1, 100);
    // Fault on a middle page: the translation of the page after it is
    // looked up ahead and must be returned unused
    set_mapping(5, 28'h0003004, 28'h0004450, 1'b1);
    set_mapping(5, 28'h0003005, 28'h0004451, 1'b0);
    set_mapping(5, 28'h0003006, 28'h0004452, 1'b1);
    post(4, 40'h00_0300_4F00, 5, 1'b1, 40'h00_5000_3000, 2, 5000);
    post(4, 40'h00_0300_6010, 5, 1'b1, 40'h00_5000_5000, 2, 200);
    wait_idle(20000);

    // Read errors in the middle of messages
    faults.push_back('{base: 40'h00_2000_0140, length: 32, response: RESP_SLVERR});
    faults.push_back('{base: 40'h00_2100_0000, length: 32, response: RESP_DECERR});
    post(2, 40'h00_2000_0008, 0, 1'b0, 40'h00_6000_0000, 3, 700);
    post(2, 40'h00_2100_0000, 0, 1'b0, 40'h00_6000_1000, 3, 64);
    post(2, 40'h00_2200_0000, 0, 1'b0, 40'h00_6000_2000, 3, 64);
    wait_idle(20000);

    // Random messages
    for (int index = 0; index < 60; index++) begin
      int domain;
      int peer;
      int length;
      domain = $urandom_range(7);
      peer = $urandom_range(7);
      length = ($urandom_range(3) == 0) ? $urandom_range(3000, 1) : $urandom_range(300, 1);
      post(domain, {8'h00, 8'h30 + 8'(index), 12'h000, 12'($urandom)}, 0, 1'b0,
           {8'h01, 8'h40 + 8'(index), 12'h000, 12'($urandom)}, peer, length);
    end
    wait_idle(200000);

    // Throughput of a long message with the stream always ready
    ready_percent = 100;
    ar_percent = 100;
    latency_min = throughput_latency;
    latency_max = throughput_latency;
    in_order = 1'b1;
    repeat (20) @(posedge clk);
    beats_at_start = stream_beats;
    post(5, 40'h00_7000_0040, 0, 1'b0, 40'h00_7100_0000, 1, 16384);
    post(5, 40'h00_7200_0013, 0, 1'b0, 40'h00_7300_0007, 1, 16384);
    // The rate is taken after the first 64 beats, once the tracker is full.
    wait (stream_beats > beats_at_start + 64);
    beats_at_start = stream_beats;
    first_beat_cycle = cycle;
    measuring = 1'b1;
    wait (expected_packets.size() == 0);
    last_beat_cycle = cycle;
    measuring = 1'b0;
    $display("THROUGHPUT %0d beats in %0d cycles (%0.4f beats per cycle)",
             stream_beats - beats_at_start, last_beat_cycle - first_beat_cycle + 1,
             real'(stream_beats - beats_at_start) / real'(last_beat_cycle - first_beat_cycle + 1));
    if (real'(stream_beats - beats_at_start) / real'(last_beat_cycle - first_beat_cycle + 1) < 0.997) begin
      fail("sustained stream rate below 0.997 beats per cycle");
    end
    wait_idle(20000);

    // Reset in mid-traffic: sequence pairs restart
    post(1, 40'h00_1000_0000, 0, 1'b0, 40'h02_2000_0000, 2, 4000);
    repeat (200) @(posedge clk);
    descriptors.delete();
    expected_packets.delete();
    expected_dones.delete();
    reset_all();
    bursts.delete();
    current.delete();
    post(1, 40'h00_1000_0100, 0, 1'b0, 40'h02_2000_0100, 2, 500);
    wait_idle(20000);

    // One-packet messages that would reach a ninth destination row go as two
    errors_before  = errors;
    packets_before = packets_seen;
    messages       = 0;
    post(2, 40'h00_1100_0000, 0, 1'b0, 40'h02_3000_011F, 4, 227);
    messages++;
    for (int length = 226; length <= 240; length++) begin
      for (int offset = 257 - length; offset < 32; offset++) begin
        post(messages % 8, {8'h00, 8'h12, 12'(messages), 12'(7 * messages % 32)}, 0, 1'b0,
             {8'h02, 8'h31, 12'(messages), 12'h100 + 12'(offset)}, 3 * messages % 8, length);
        messages++;
      end
    end
    wait_idle(100000);
    if (packets_seen - packets_before != 2 * messages) begin
      fail($sformatf("%0d one-packet messages over eight rows sent as %0d packets, expected %0d",
                     messages, packets_seen - packets_before, 2 * messages));
    end
    $display("row limit: %0d messages, %0d packets, %s (%0d errors)", messages, packets_seen - packets_before,
             errors == errors_before ? "pass" : "FAIL", errors - errors_before);

    if (granted[0] != 0 || granted[1] != 0) begin
      fail($sformatf("translations not released: %0d and %0d", granted[0], granted[1]));
    end

    $display("%0d packets and %0d completions checked", packets_seen, dones_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Counter assertion check
  // ----------------------------------------------------------------------------
  // With +break_counter a domain counter is forced back for one cycle, which
  // the one-cycle update assertion of the counter bank must report.
  initial begin
    if ($test$plusargs("break_counter")) begin
      wait (dut.u_tracker.allocation_count[1] > 5'd3);
      @(negedge clk);
      force dut.u_tracker.u_allocation_counters.count = '0;
      @(negedge clk);
      release dut.u_tracker.u_allocation_counters.count;
    end
  end

  initial begin
    #50ms;
    $display("UNIT FAIL (simulation time-out)");
    $finish;
  end

endmodule
