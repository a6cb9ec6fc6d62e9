// Self-checking top-level testbench of the gather datatype engine
`timescale 1ns / 1ps

module gather_engine_tb;

  localparam int DEPTH = 65536;
  localparam int MAX_FAILS = 8;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam longint unsigned CYCLE_LIMIT = 200000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] TABLE_BASE_LO = 12'h00C;
  localparam logic [11:0] TABLE_BASE_HI = 12'h010;

  localparam logic [3:0] ERROR_LIST = 4'b0001;
  localparam logic [3:0] ERROR_TAG = 4'b0010;
  localparam logic [3:0] ERROR_KEEP = 4'b0100;
  localparam logic [3:0] ERROR_REQUEST = 4'b1000;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [127:0] wr_data = '0;

  logic rreq_valid;
  logic rreq_ready = 1'b0;
  logic [95:0] rreq_data;

  logic rd_tvalid = 1'b0;
  logic rd_tready;
  logic [511:0] rd_tdata = '0;
  logic [63:0] rd_tkeep = '0;
  logic rd_tlast = 1'b0;
  logic [7:0] rd_tid = '0;

  logic tx_tvalid;
  logic tx_tready = 1'b0;
  logic [511:0] tx_tdata;
  logic [63:0] tx_tkeep;
  logic tx_tlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gather_engine dut (.*);

  // clocks
  real period_ns = 0.98;

  always #(period_ns / 2.0) clk = ~clk;

  always #5.0 pclk = ~pclk;

  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int fails = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    fails++;
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // payload bytes are a fixed function of the host address
  function automatic logic [7:0] payload_byte(input logic [63:0] address);
    logic [7:0] value;
    value = address[7:0];
    value ^= 8'(address[15:8] * 8'd29);
    value ^= 8'(address[23:16] * 8'd59);
    value ^= 8'(address[31:24] * 8'd83);
    value ^= 8'(address[39:32] * 8'd101);
    return value;
  endfunction

  // case file from model/make_cases.py
  logic [127:0] case_words [DEPTH];

  logic [63:0] table_base_a;
  logic [63:0] table_base_b;
  logic [63:0] table_region;
  int table_at;
  int table_words;
  int request_at;
  int request_count;
  int index_at;
  int read_at;
  int read_count;
  int span_at;
  int span_count;
  int parameter_0;
  int parameter_1;
  int parameter_2;
  int parameter_3;

  function automatic logic [127:0] request_word(input int index);
    return case_words[request_at + index];
  endfunction

  function automatic int first_read_of(input int index);
    return int'(case_words[index_at + index][31:0]);
  endfunction

  function automatic int read_count_of(input int index);
    return int'(case_words[index_at + index][63:32]);
  endfunction

  function automatic int first_span_of(input int index);
    return int'(case_words[index_at + index][95:64]);
  endfunction

  function automatic logic [3:0] errors_of(input int index);
    logic [127:0] word;
    word = case_words[index_at + index];
    return {word[97], 2'b00, word[96]};
  endfunction

  task automatic load_case();
    string file_name;
    for (int index = 0; index < DEPTH; index++) case_words[index] = '0;
    file_name = {"tests/cases/", case_name, ".hex"};
    $readmemh(file_name, case_words);
    table_base_a = case_words[0][63:0];
    table_base_b = case_words[1][63:0];
    table_region = case_words[2][63:0];
    table_at = int'(case_words[3]);
    table_words = int'(case_words[4]);
    request_at = int'(case_words[5]);
    request_count = int'(case_words[6]);
    index_at = int'(case_words[7]);
    read_at = int'(case_words[8]);
    read_count = int'(case_words[9]);
    span_at = int'(case_words[10]);
    span_count = int'(case_words[11]);
    parameter_0 = int'(case_words[12]);
    parameter_1 = int'(case_words[13]);
    parameter_2 = int'(case_words[14]);
    parameter_3 = int'(case_words[15]);
    if (request_count == 0 || span_count == 0) fail({"empty or missing case file ", file_name});
  endtask

  // host behaviour, set per run
  int rreq_ready_percent = 100;
  bit rreq_ready_bursts = 1'b0;
  int tx_ready_percent = 100;

  // a read's latency counts from its request's transfer to the first edge that can take its first beat
  int latency_min = 13;
  int latency_max = 13;
  int quick_percent = 0;
  int beat_stall_percent = 0;
  int beat_gap = 0;
  int page_stall = 0;
  int request_gap_percent = 0;
  bit hold_at_last = 1'b0;
  int refill_pause_at = -1;
  int refill_pause_cycles = 0;
  int gate_at_read = -1;
  int tag_error_read = -1;
  int keep_error_read = -1;
  logic [63:0] table_base;

  // The case's table is at table_base_a. With a nonzero shift the host also answers a refill at address a from
  // address a - table_shift, so that a test can use table bases far from the case's table.
  logic [63:0] table_shift = '0;

  // work request driver
  int feed_next = 0;
  int feed_end = 0;

  always @(posedge clk) begin
    if (wr_valid && wr_ready && rst_n) begin
      note_lookup(feed_next);
      feed_next++;
      wr_valid <= 1'b0;
    end

    if (!rst_n) begin
      // the next work request is offered through reset, so the first cycle after it is an access
      wr_valid <= feed_next < feed_end;
      wr_data <= request_word(feed_next);
    end else if (!wr_valid || wr_ready) begin
      if (feed_next < feed_end && $urandom_range(99) >= request_gap_percent) begin
        wr_valid <= 1'b1;
        wr_data <= request_word(feed_next);
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  // read requests
  typedef struct {
    logic [63:0] address;
    int length;
    logic [7:0] tag;
    int read_index;
    longint unsigned taken_cycle;
    longint unsigned ready_cycle;
  } host_read_t;

  host_read_t payload_queue[$];
  host_read_t refill_queue[$];
  int payload_tag_count = 0;
  int phase_first_read = 0;
  int payload_outstanding = 0;
  int payload_outstanding_max = 0;
  int refill_count = 0;
  int refills_of_handle[int];
  longint unsigned last_payload_ready = 0;
  longint unsigned last_refill_ready = 0;
  longint unsigned gate_opened = 0;
  bit payload_gate = 1'b0;
  bit refill_paused = 1'b0;
  longint unsigned refill_resume = 0;
  logic [95:0] held_request;
  bit request_held = 1'b0;
  int next_cycle_answers = 0;
  int packets_done = 0;
  longint unsigned last_activity = 0;

  // cache model: tags, LRU order and the slots that may be held or filling
  typedef struct {
    bit clear;
    int request;
    int handle;
    int open_from;
    longint unsigned accepted;
    logic [63:0] base;
  } lookup_t;

  lookup_t lookups[$];
  int lru_order[$];
  int tag_handle_model[32];
  bit tag_valid_model[32];
  longint unsigned fill_end[32];
  int slot_of_request[int];
  logic [1:0] ctrl_written = 2'b00;

  task automatic reset_cache_model();
    lookups.delete();
    lru_order.delete();
    for (int slot = 0; slot < 32; slot++) begin
      lru_order.push_back(slot);
      tag_valid_model[slot] = 1'b0;
      fill_end[slot] = 0;
    end
  endtask

  task automatic note_lookup(input int request);
    lookup_t lookup;
    lookup.clear = 1'b0;
    lookup.request = request;
    lookup.handle = int'(request_word(request)[79:64]);
    lookup.open_from = packets_done;
    lookup.accepted = cycle;
    lookup.base = table_base;
    lookups.push_back(lookup);
    settle_lookups();
  endtask

  task automatic note_ctrl_write(input logic [31:0] data);
    lookup_t marker;
    // a rising ENABLE samples a new table base and a rising FLUSH clears the tags
    if ((data[0] && !ctrl_written[0]) || (data[1] && !ctrl_written[1])) begin
      marker.clear = 1'b1;
      lookups.push_back(marker);
    end
    ctrl_written = data[1:0];
    settle_lookups();
  endtask

  function automatic int cached_slot(input int handle);
    for (int slot = 0; slot < 32; slot++) if (tag_valid_model[slot] && tag_handle_model[slot] == handle) return slot;
    return -1;
  endfunction

  task automatic touch_slot(input int slot);
    foreach (lru_order[position]) begin
      if (lru_order[position] == slot) begin
        lru_order.delete(position);
        break;
      end
    end
    lru_order.push_back(slot);
  endtask

  // hits and clears at the head take effect at once; a miss waits for its refill read
  task automatic settle_lookups();
    int slot;
    while (lookups.size() > 0) begin
      if (lookups[0].clear) begin
        for (int index = 0; index < 32; index++) tag_valid_model[index] = 1'b0;
      end else begin
        slot = cached_slot(lookups[0].handle);
        if (slot < 0) break;
        touch_slot(slot);
        slot_of_request[lookups[0].request] = slot;
      end
      void'(lookups.pop_front());
    end
  endtask

  function automatic bit maybe_held(input int slot, input lookup_t lookup);
    for (int request = lookup.open_from; request < lookup.request; request++)
      if (slot_of_request.exists(request) && slot_of_request[request] == slot) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_refill_slot(input int handle, input int slot);
    lookup_t lookup;
    settle_lookups();
    if (lookups.size() == 0) begin
      fail($sformatf("refill read for handle %0d, but every held work request hits", handle));
      return;
    end
    lookup = lookups.pop_front();
    if (lookup.handle != handle)
      fail($sformatf("refill read for handle %0d, expected handle %0d of work request %0d", handle, lookup.handle,
                     lookup.request));

    // no slot older than the victim may have been free
    foreach (lru_order[position]) begin
      if (lru_order[position] == slot) break;
      if (!maybe_held(lru_order[position], lookup) && fill_end[lru_order[position]] < lookup.accepted) begin
        fail($sformatf("refill for handle %0d took slot %0d, but slot %0d is less recent and free", handle, slot,
                       lru_order[position]));
        break;
      end
    end

    for (int index = 0; index < 32; index++)
      if (tag_valid_model[index] && tag_handle_model[index] == handle) tag_valid_model[index] = 1'b0;
    tag_handle_model[slot] = handle;
    tag_valid_model[slot] = 1'b1;
    fill_end[slot] = '1;
    touch_slot(slot);
    slot_of_request[lookup.request] = slot;
    settle_lookups();
  endtask

  function automatic bit slot_filling(input logic [4:0] slot);
    foreach (refill_queue[index]) if (refill_queue[index].tag[4:0] == slot) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit live_handle(input int handle);
    for (int index = packets_done; index < feed_next; index++) if (int'(request_word(index)[79:64]) == handle) return 1'b1;
    return 1'b0;
  endfunction

  // a fast host answers three reads in four in the cycle after the request
  task automatic use_fast_host();
    latency_min = 1;
    quick_percent = 75;
  endtask

  function automatic int draw_latency();
    if (quick_percent > 0 && $urandom_range(99) < quick_percent) return latency_min;
    return int'($urandom_range(latency_max, latency_min));
  endfunction

  task automatic check_payload_read(input logic [95:0] request);
    host_read_t read;
    int expected;
    logic [127:0] word;
    read.address = request[63:0];
    read.length = int'(request[75:64]) + 1;
    read.tag = request[95:88];
    expected = phase_first_read + payload_tag_count;
    read.read_index = expected;

    if (read.tag != {1'b0, 7'(payload_tag_count)})
      fail($sformatf("payload read tag %02x, expected %02x", read.tag, 7'(payload_tag_count)));
    if (payload_outstanding >= 128) fail("payload read issued with 128 reads outstanding");
    if (expected >= read_count) begin
      fail($sformatf("unexpected payload read %0d at %016x", expected, read.address));
    end else begin
      word = case_words[read_at + expected];
      if (read.address != word[63:0] || read.length != int'(word[75:64]) + 1)
        fail($sformatf("payload read %0d is %016x+%0d, expected %016x+%0d", expected, read.address,
                       read.length, word[63:0], int'(word[75:64]) + 1));
    end

    if (expected == gate_at_read) begin
      payload_gate = 1'b1;
      gate_opened = cycle + 800;
    end

    read.taken_cycle = cycle;
    read.ready_cycle = cycle + longint'(draw_latency()) - 1;
    if (read.ready_cycle < last_payload_ready) read.ready_cycle = last_payload_ready;
    last_payload_ready = read.ready_cycle;
    payload_queue.push_back(read);
    payload_tag_count++;
    payload_outstanding++;
    if (payload_outstanding > payload_outstanding_max) payload_outstanding_max = payload_outstanding;
  endtask

  task automatic check_refill_read(input logic [95:0] request);
    host_read_t read;
    logic [63:0] base;
    logic [63:0] expected;
    logic [63:0] offset;
    int handle;
    read.address = request[63:0];
    read.length = int'(request[75:64]) + 1;
    read.tag = request[95:88];

    // A list is read at the base that the core held when its work request was taken. A refill elsewhere is
    // answered from the right list, so that the checks after it still judge the rest of the run.
    settle_lookups();
    base = lookups.size() > 0 ? lookups[0].base : table_base;
    if (lookups.size() > 0) begin
      expected = base + 64'(512 * lookups[0].handle);
      if (read.address != expected) begin
        fail($sformatf("refill of work request %0d (handle %0d) at %016x, expected %016x: table base %016x + 512 x %0d",
                       lookups[0].request, lookups[0].handle, read.address, expected, base, lookups[0].handle));
        read.address = expected;
      end
    end
    offset = read.address - base;
    handle = int'(offset[63:9]);

    if (read.tag[6:5] != 2'b00) fail($sformatf("refill tag %02x", read.tag));
    if (read.length != 512) fail($sformatf("refill length %0d", read.length));
    if (offset[8:0] != 0 || offset >= 64'h10000 || !live_handle(handle))
      fail($sformatf("refill at %016x is no list of a held work request", read.address));
    if (read.address - table_shift < table_region ||
        read.address - table_shift + 512 > table_region + 64'(8 * table_words))
      fail($sformatf("refill at %016x is outside the list tables", read.address));
    if (slot_filling(read.tag[4:0])) fail($sformatf("refill to slot %0d while it is filling", read.tag[4:0]));
    check_refill_slot(handle, int'(read.tag[4:0]));

    read.read_index = handle;
    read.taken_cycle = cycle;
    read.ready_cycle = cycle + longint'(draw_latency()) - 1;
    if (read.ready_cycle < last_refill_ready) read.ready_cycle = last_refill_ready;
    last_refill_ready = read.ready_cycle;
    refill_queue.push_back(read);
    refill_count++;
    if (refills_of_handle.exists(handle)) refills_of_handle[handle]++;
    else refills_of_handle[handle] = 1;

    if (refill_count == refill_pause_at) begin
      refill_paused = 1'b1;
      refill_resume = cycle + longint'(refill_pause_cycles);
    end
  endtask

  task automatic take_request();
    if (!rst_n) begin
      request_held = 1'b0;
    end else begin
      if (request_held && (!rreq_valid || rreq_data != held_request)) fail("read request changed before it was taken");

      if (rreq_valid && rreq_ready) begin
        last_activity = cycle;
        if (rreq_data[87:76] != 0) fail("read request bits 87:76 are not zero");
        if (64'(rreq_data[11:0]) + 64'(rreq_data[75:64]) >= 64'd4096) fail("read request crosses a 4 KiB boundary");
        if (rreq_data[95]) check_refill_read(rreq_data);
        else check_payload_read(rreq_data);
      end

      request_held = rreq_valid && !rreq_ready;
      held_request = rreq_data;
    end

    // long stalls make a lookup wait for the refill request before it
    if (rreq_ready_bursts && cycle % 48 < 14) rreq_ready <= 1'b0;
    else rreq_ready <= $urandom_range(99) < rreq_ready_percent;
  endtask

  // read data
  bit responding = 1'b0;
  bit responding_refill = 1'b0;
  host_read_t response;
  int response_beat = 0;
  int response_beats = 0;
  int stall_left = 0;
  bit junk_offer = 1'b1;
  longint unsigned arrival[longint];

  // One beat of the read-data stream, counted from 0 at stream_beats = 0, can carry a fault: a wrong tag or a
  // keep with a hole on a payload beat, or an unasked refill beat offered between two responses.
  typedef enum {MARK_NONE, MARK_TAG, MARK_KEEP, MARK_REFILL_SLOT, MARK_REFILL_FORMAT} mark_t;

  function automatic string mark_text(input mark_t kind);
    case (kind)
      MARK_TAG: return "payload beat with a wrong rd_tid";
      MARK_KEEP: return "payload beat with a hole in rd_tkeep";
      MARK_REFILL_SLOT: return "refill beat for a slot that is not filling";
      MARK_REFILL_FORMAT: return "refill beat with rd_tid[6:5] nonzero and half its keep";
      default: return "no fault";
    endcase
  endfunction

  int stream_beats = 0;
  longint unsigned stream_cycle = 0;
  int marked_beat = -1;
  mark_t marked_kind = MARK_NONE;
  longint unsigned marked_cycle = 0;
  bit stray_offered = 1'b0;

  function automatic int beats_of(input host_read_t read);
    return (int'(read.address[5:0]) + read.length + 63) / 64;
  endfunction

  task automatic drive_beat();
    logic [63:0] beat_address;
    logic [63:0] address;
    int word;

    beat_address = {response.address[63:6], 6'd0} + 64'(64 * response_beat);
    rd_tlast <= response_beat == response_beats - 1;
    rd_tid <= response.tag;

    if (responding_refill) begin
      for (int lane = 0; lane < 8; lane++) begin
        word = table_at + int'((beat_address - table_shift - table_region) >> 3) + lane;
        rd_tdata[64 * lane +: 64] <= case_words[word][63:0];
      end
      rd_tkeep <= '1;
    end else begin
      for (int lane = 0; lane < 64; lane++) begin
        address = beat_address + 64'(lane);
        if (address >= response.address && address < response.address + 64'(response.length)) begin
          rd_tdata[8 * lane +: 8] <= payload_byte(address);
          rd_tkeep[lane] <= 1'b1;
        end else begin
          rd_tdata[8 * lane +: 8] <= 8'($urandom);
          rd_tkeep[lane] <= 1'b0;
        end
      end

      // injected faults
      if (response.read_index == tag_error_read) rd_tid <= response.tag ^ 8'h05;
      if (response.read_index == keep_error_read && response_beat == 0) rd_tkeep[0] <= 1'b1;
      if (stream_beats == marked_beat && marked_kind == MARK_TAG) rd_tid <= response.tag ^ 8'h05;
      if (stream_beats == marked_beat && marked_kind == MARK_KEEP) rd_tkeep[20] <= 1'b0;
    end

    rd_tvalid <= 1'b1;
  endtask

  // Slot 31 is not filling, so the beat is dropped. The format fault adds a nonzero rd_tid[6:5] and a keep
  // that is not all ones.
  task automatic drive_stray_refill();
    rd_tdata <= '0;
    rd_tlast <= 1'b1;
    if (marked_kind == MARK_REFILL_FORMAT) begin
      rd_tid <= 8'hBF;
      rd_tkeep <= {32'd0, {32{1'b1}}};
    end else begin
      rd_tid <= 8'h9F;
      rd_tkeep <= '1;
    end
    rd_tvalid <= 1'b1;
    stray_offered = 1'b1;
  endtask

  task automatic drive_read_data();
    if (!rst_n) begin
      payload_queue.delete();
      refill_queue.delete();
      responding = 1'b0;
      payload_outstanding = 0;
      payload_gate = 1'b0;
      refill_paused = 1'b0;
      stray_offered = 1'b0;

      // junk is offered during reset, so a taken beat shows, and withdrawn before the release
      rd_tvalid <= junk_offer;
      rd_tdata <= {16{$urandom}};
      rd_tkeep <= '1;
      rd_tlast <= 1'b1;
      rd_tid <= 8'($urandom);
    end else begin
      if (rd_tvalid && rd_tready) begin
        if (stream_beats == marked_beat) marked_cycle = cycle;
        stream_beats++;
        stream_cycle = cycle;
      end

      if (rd_tvalid && rd_tready && stray_offered) begin
        last_activity = cycle;
        stray_offered = 1'b0;
      end

      if (rd_tvalid && rd_tready && responding) begin
        last_activity = cycle;
        if (response_beat == 0 && cycle == response.taken_cycle + 1) next_cycle_answers++;
        if (!responding_refill) arrival[longint'(response.read_index) * 128 + longint'(response_beat)] = cycle;
        response_beat++;
        if (beat_gap > 0) stall_left = beat_gap;
        else if ($urandom_range(99) < beat_stall_percent) stall_left = 1 + int'($urandom_range(3));
        if (response_beat == response_beats) begin
          responding = 1'b0;
          if (responding_refill) begin
            fill_end[response.tag[4:0]] = cycle;
            void'(refill_queue.pop_front());
          end else begin
            void'(payload_queue.pop_front());
            payload_outstanding--;
          end
        end
      end

      if (payload_gate && (payload_outstanding >= 128 || cycle >= gate_opened)) payload_gate = 1'b0;
      if (refill_paused && cycle >= refill_resume) refill_paused = 1'b0;

      if (rd_tvalid && !rd_tready && (responding || stray_offered)) begin
        // offered beat stays until taken
      end else if (stall_left > 0) begin
        stall_left--;
        rd_tvalid <= 1'b0;
      end else if (responding) begin
        drive_beat();
      end else if (stream_beats == marked_beat && marked_kind inside {MARK_REFILL_SLOT, MARK_REFILL_FORMAT}) begin
        drive_stray_refill();
      end else begin
        bit payload_ready;
        bit refill_ready;
        payload_ready = payload_queue.size() > 0 && !payload_gate && cycle >= payload_queue[0].ready_cycle;
        refill_ready = refill_queue.size() > 0 && !refill_paused && cycle >= refill_queue[0].ready_cycle;
        rd_tvalid <= 1'b0;
        if (payload_ready && (!refill_ready || $urandom_range(1) == 0)) begin
          response = payload_queue[0];
          responding_refill = 1'b0;
        end else if (refill_ready) begin
          response = refill_queue[0];
          responding_refill = 1'b1;
        end
        if (payload_ready || refill_ready) begin
          responding = 1'b1;
          response_beat = 0;
          response_beats = beats_of(response);
          stall_left = 0;
          if (page_stall > 0 && !responding_refill && response.address[11:0] == 0) stall_left = page_stall;
          if (beat_gap > 0) stall_left = beat_gap;
          if (stall_left == 0) drive_beat();
        end
      end
    end
  endtask

  // a request is taken before data is driven in the same edge, so its read can be answered in the next cycle
  always @(posedge clk) begin
    take_request();
    drive_read_data();
  end

  // output scoreboard
  int span_next = 0;
  int span_offset = 0;
  int packet_beat = 0;
  int latency_max_seen = 0;
  bit measure_latency = 1'b0;
  int timed_from = -1;
  int timed_packets = 0;
  bit tx_held = 1'b0;
  logic [576:0] tx_held_beat;
  int hold_left = 0;
  bit hold_done = 1'b0;

  // throughput windows: packet and beat where each starts and ends
  int window_first_packet = -1;
  int window_first_beat = 0;
  int window_last_packet = -1;
  bit window_every_cycle = 1'b0;
  bit window_open = 1'b0;
  longint unsigned window_start = 0;
  longint unsigned window_cycle = 0;
  int window_beats = 0;

  task automatic check_tx_beat();
    logic [127:0] span;
    logic [127:0] read;
    logic [63:0] address;
    logic [63:0] keep;
    longint unsigned completing;
    longint unsigned expected;
    longint key;
    bit ended;
    int beat_in_read;

    keep = '0;
    ended = 1'b0;
    completing = 0;

    for (int lane = 0; lane < 64 && !ended; lane++) begin
      if (span_next >= span_count) begin
        fail("output beat beyond the expected packets");
        return;
      end
      span = case_words[span_at + span_next];
      address = span[63:0] + 64'(span_offset);
      keep[lane] = 1'b1;
      if (tx_tkeep[lane] && tx_tdata[8 * lane +: 8] != payload_byte(address))
        fail($sformatf("packet %0d beat %0d lane %0d is %02x, expected %02x (address %016x)", packets_done,
                       packet_beat, lane, tx_tdata[8 * lane +: 8], payload_byte(address), address));

      read = case_words[read_at + int'(span[127:96])];
      beat_in_read = int'((address - {read[63:6], 6'd0}) >> 6);
      key = longint'(span[127:96]) * 128 + longint'(beat_in_read);
      if (arrival.exists(key) && arrival[key] > completing) completing = arrival[key];

      span_offset++;
      if (span_offset == int'(span[76:64])) begin
        span_offset = 0;
        span_next++;
        ended = span[77];
      end
    end

    if (tx_tkeep != keep) fail($sformatf("packet %0d beat %0d keep %016x, expected %016x", packets_done, packet_beat,
                                         tx_tkeep, keep));
    if (tx_tlast != ended) fail($sformatf("packet %0d beat %0d last %0b, expected %0b", packets_done, packet_beat,
                                          tx_tlast, ended));

    if (measure_latency && completing > 0 && int'(cycle - completing) > latency_max_seen)
      latency_max_seen = int'(cycle - completing);

    // A timed packet's group starts two beats after the previous packet's last group, which issued three cycles
    // before the previous beat left. The window moves one beat a cycle and the completing beat takes five
    // cycles, so the beat leaves at the later of the two times, and not a cycle after it.
    if (timed_from >= 0 && packets_done >= timed_from && (packets_done - timed_from) % 2 == 1) begin
      expected = window_cycle + 2 > completing + 5 ? window_cycle + 2 : completing + 5;
      if (cycle != expected)
        fail($sformatf("packet %0d left %0d cycles after the previous beat and %0d after its read data, expected cycle %0d",
                       packets_done, cycle - window_cycle, cycle - completing, expected));
      timed_packets++;
    end

    // throughput window
    if (packets_done == window_first_packet && packet_beat == window_first_beat) begin
      window_open = 1'b1;
      window_start = cycle;
      window_beats = 0;
    end else if (window_open) begin
      if (window_every_cycle && cycle != window_cycle + 1)
        fail($sformatf("no output beat for %0d cycles in the sustained window", cycle - window_cycle - 1));
      window_beats++;
      if (packets_done == window_last_packet && ended) window_open = 1'b0;
    end
    window_cycle = cycle;

    packet_beat++;
    if (ended) begin
      packets_done++;
      packet_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (tx_held && (!tx_tvalid || {tx_tdata, tx_tkeep, tx_tlast} != tx_held_beat))
        fail("output beat changed before it was taken");

      if (tx_tvalid) begin
        if (!tx_tlast && tx_tkeep != '1) fail("output beat without last is not full");
        if (tx_tlast && (tx_tkeep == 0 || (tx_tkeep & (tx_tkeep + 64'd1)) != 0))
          fail("last output beat keep is not contiguous from lane 0");
      end

      if (tx_tvalid && tx_tready) begin
        last_activity = cycle;
        check_tx_beat();
      end

      tx_held = tx_tvalid && !tx_tready;
      tx_held_beat = {tx_tdata, tx_tkeep, tx_tlast};
    end else begin
      tx_held = 1'b0;
    end

    // a packet boundary waits with tx_tready low
    if (hold_at_last && tx_tvalid && tx_tlast && !hold_done && hold_left == 0) begin
      hold_left = 4;
      hold_done = 1'b1;
      tx_tready <= 1'b0;
    end else if (hold_left > 0) begin
      hold_left--;
      tx_tready <= 1'b0;
    end else begin
      if (tx_tvalid && tx_tready && tx_tlast) hold_done = 1'b0;
      tx_tready <= $urandom_range(99) < tx_ready_percent;
    end
  end

  // reset assertions
  always @(posedge clk) begin
    if (!rst_n) begin
      assert (!wr_ready && !rreq_valid && !rd_tready && !tx_tvalid)
      else $error("handshake output high during core reset");
      assert (!(wr_valid && wr_ready) && !(rreq_valid && rreq_ready) && !(rd_tvalid && rd_tready) &&
              !(tx_tvalid && tx_tready))
      else $error("transfer during core reset");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      assert (!apb_pready)
      else $error("apb_pready high during APB reset");
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (rst_n && packets_done < feed_end && cycle > last_activity + 64'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no progress for %0d cycles with %0d packets open", WATCHDOG_CYCLES,
                     feed_next - packets_done));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic slave_error);
    int wait_cycles;
    logic ready_seen;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;

    @(posedge pclk);
    apb_penable <= 1'b1;

    // sample the response half a cycle before the edge that completes the access
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      ready_seen = apb_pready;
      read_data = apb_prdata;
      slave_error = apb_pslverr;
      @(posedge pclk);
      wait_cycles++;
    end while (!ready_seen && wait_cycles < 16);
    if (!ready_seen) fail($sformatf("APB access to %03x got no pready", address));
    if (wait_cycles > 1) fail($sformatf("APB access to %03x took wait states", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic slave_error;
    if (address == CTRL) note_ctrl_write(data);
    apb_transfer(1'b1, address, data, read_data, slave_error);
    if (slave_error) fail($sformatf("APB write to %03x got pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    apb_transfer(1'b0, address, 32'd0, data, slave_error);
    if (slave_error) fail($sformatf("APB read of %03x got pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value)
      fail($sformatf("APB %03x reads %08x, expected %08x under mask %08x", address, data, value, mask));
  endtask

  // sequences
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic enable_engine(input logic [63:0] base);
    table_base = base;
    apb_write(TABLE_BASE_LO, base[31:0]);
    apb_write(TABLE_BASE_HI, base[63:32]);
    apb_write(CTRL, 32'h1);
  endtask

  task automatic feed(input int last);
    feed_end = last;
  endtask

  task automatic wait_packets(input int count);
    while (packets_done < count) @(posedge clk);
  endtask

  task automatic run_requests(input int first, input int last);
    if (feed_next != first) fail($sformatf("work request %0d taken before its turn", feed_next));
    feed(last);
    wait_packets(last);
  endtask

  task automatic expect_error(input logic [3:0] bits);
    core_cycles(40);
    apb_expect(ERROR, 32'hF, 32'(bits));
    apb_write(ERROR, 32'hF);
    apb_expect(ERROR, 32'hF, 32'h0);
  endtask

  task automatic expect_idle();
    core_cycles(60);
    if (payload_queue.size() != 0 || refill_queue.size() != 0) fail("reads still unanswered at the end");
    settle_lookups();
    if (lookups.size() != 0) fail($sformatf("%0d work requests missed the cache without a refill read", lookups.size()));
    apb_expect(STATUS, 32'h7, 32'h5);
  endtask

  task automatic all_reads_issued(input int first_request, input int last_request);
    int expected;
    expected = first_read_of(last_request - 1) + read_count_of(last_request - 1);
    if (phase_first_read + payload_tag_count != expected)
      fail($sformatf("%0d payload reads issued, expected %0d", phase_first_read + payload_tag_count - first_read_of(first_request),
                     expected - first_read_of(first_request)));
  endtask

  task automatic request_errors(input int count);
    for (int index = 0; index < count; index++) begin
      run_requests(index, index + 1);
      expect_error(ERROR_REQUEST);
    end
  endtask

  task automatic core_reset_pulse(input int resume_request);
    // assert away from the clock edge, as a pin reset would
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_cycles(2);

    // STATUS lags the core by up to three pclk cycles
    repeat (3) @(posedge pclk);
    apb_expect(STATUS, 32'h2, 32'h2);

    // the open packet and the held work requests are dropped
    feed_next = resume_request;
    packets_done = resume_request;
    span_next = first_span_of(resume_request);
    span_offset = 0;
    packet_beat = 0;
    phase_first_read = first_read_of(resume_request);
    payload_tag_count = 0;
    reset_cache_model();
    feed(parameter_2);
    junk_offer = 1'b1;
    core_cycles(20);
    junk_offer = 1'b0;
    core_cycles(2);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= CTRL;
    @(posedge pclk);
    apb_penable <= 1'b1;
    #2.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    ctrl_written = 2'b00;

    // the reset ends at the second edge, and the caller's access starts in the cycle after it
    @(posedge pclk);
  endtask

  // APB reset alone for about the given number of pclk cycles, with no access open
  task automatic apb_reset_alone(input int low_cycles);
    @(negedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    ctrl_written = 2'b00;
    @(posedge pclk);
  endtask

  // core reset alone while the engine is idle, so nothing is dropped
  task automatic core_reset_alone(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    junk_offer = 1'b1;
    reset_cache_model();
    phase_first_read = first_read_of(feed_next);
    payload_tag_count = 0;
    core_cycles(low_cycles - 3);
    junk_offer = 1'b0;
    core_cycles(2);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // clear ENABLE and wait until the core has seen it and is idle
  task automatic disable_engine();
    apb_write(CTRL, 32'h0);
    core_cycles(20);
    apb_expect(STATUS, 32'h7, 32'h1);
  endtask

  // enable at a base where the host mirrors the case's table
  task automatic enable_engine_mirrored(input logic [63:0] base);
    table_shift = base - table_base_a;
    enable_engine(base);
  endtask

  task automatic print_gbps(input string name);
    real gbps;
    if (window_open || window_beats == 0) begin
      fail("throughput window did not close");
      return;
    end
    gbps = real'(window_beats) * 512.0 / (real'(window_cycle - window_start) * period_ns);
    $display("window of %0d beats in %0d cycles", window_beats, window_cycle - window_start);
    $display("FIGURE %s %0.1f", name, gbps);
  endtask

  // Count the read-data beats that one work request's stream has taken when rd_tready stays low with
  // tx_tready low, then let it finish.
  task automatic count_held_beats(input int request, output int count);
    tx_ready_percent = 0;
    core_cycles(2);
    stream_beats = 0;
    feed(request + 1);
    while (stream_beats == 0 || cycle < stream_cycle + 200) @(posedge clk);
    count = stream_beats;
    $display("%0d read-data beats taken before rd_tready stays low", count);
    tx_ready_percent = 100;
    wait_packets(request + 1);
    expect_error(4'h0);
  endtask

  // The marked beat is among the last taken before rd_tready stays low, so it stays at the input while
  // tx_tready is low. Its error must show in ERROR all the same.
  task automatic held_beat_error(input int request, input int beat, input mark_t kind, input logic [3:0] bits);
    logic [31:0] data;
    tx_ready_percent = 0;
    core_cycles(2);
    stream_beats = 0;
    marked_beat = beat;
    marked_kind = kind;
    marked_cycle = 0;
    feed(request + 1);
    while (marked_cycle == 0 && (stream_beats == 0 || cycle < stream_cycle + 200)) @(posedge clk);

    if (marked_cycle == 0) begin
      fail($sformatf("read-data beat %0d (%s) was not taken with tx_tready low", beat + 1, mark_text(kind)));
    end else begin
      // the read's setup phase ends at the ninth pclk edge after the transfer
      repeat (7) @(posedge pclk);
      apb_read(ERROR, data);
      if ((data[3:0] & bits) != bits)
        fail($sformatf("ERROR reads %04b 9 pclk edges after taking read-data beat %0d, expected %04b: %s held at the input",
                       data[3:0], beat + 1, bits, mark_text(kind)));
    end

    tx_ready_percent = 100;
    wait_packets(request + 1);
    marked_beat = -1;
    marked_kind = MARK_NONE;
    expect_error(bits);
  endtask

  // runs
  task automatic run_workload();
    // request 0 warms the cache; request 1 measures 129-byte fragments; 2 onwards is the sustained window
    window_first_packet = parameter_0;
    window_first_beat = 8;
    window_last_packet = parameter_0;
    enable_engine(table_base_a);
    feed(parameter_0 + 1);
    wait_packets(parameter_0 + 1);
    if (real'(window_beats) < 0.9 * real'(window_cycle - window_start))
      fail($sformatf("129-byte fragments ran %0d beats in %0d cycles", window_beats, window_cycle - window_start));
    $display("129-byte fragments: %0d beats in %0d cycles", window_beats, window_cycle - window_start);

    window_first_packet = parameter_0 + 1;
    window_first_beat = 16;
    window_last_packet = request_count - 1;
    window_every_cycle = 1'b1;
    feed(request_count);
    wait_packets(request_count);
    print_gbps("gbps");
  endtask

  task automatic run_short();
    window_first_packet = 1;
    window_first_beat = 0;
    window_last_packet = parameter_0 - 1;
    enable_engine(table_base_a);
    feed(parameter_1);
    wait_packets(parameter_0);
    print_gbps("gbps_short");

    // sparse 64-byte fragments keep one beat a cycle across entries and packets
    window_first_packet = parameter_0 + 1;
    window_first_beat = 0;
    window_last_packet = parameter_1 - 1;
    window_every_cycle = 1'b1;
    wait_packets(parameter_1);
    if (window_open || window_beats == 0) fail("sparse window did not close");
    $display("sparse 64-byte fragments: %0d beats in %0d cycles", window_beats, window_cycle - window_start);

    // Three lists of 48 one-beat entries back to back from a warm cache, with the host answering 20 cycles
    // after each read, must leave 144 beats in 144 cycles. The walk then moves from list to list without a gap.
    window_every_cycle = 1'b0;
    latency_min = 20;
    latency_max = 20;
    for (int form = 0; form < 2; form++) begin
      int first;
      first = parameter_1 + 4 * form;
      run_requests(first, first + 1);
      core_cycles(40);
      window_first_packet = first + 1;
      window_first_beat = 0;
      window_last_packet = first + 3;
      feed(first + 4);
      wait_packets(first + 4);
      $display("one-beat entries, list %0d: %0d beats in %0d cycles", form, window_beats + 1,
               window_cycle - window_start + 1);
      if (window_open || window_beats != 143 || window_cycle - window_start != 143)
        fail($sformatf("one-beat entries of handle %0d: %0d beats in %0d cycles, first to last, expected 144 in 144",
                       int'(request_word(first)[79:64]), window_beats + 1, window_cycle - window_start + 1));
    end

    // two single-entry lists between lists of one-beat entries, one beat every cycle from first to last
    core_cycles(40);
    window_first_packet = parameter_2;
    window_first_beat = 0;
    window_last_packet = parameter_2 + 3;
    window_every_cycle = 1'b1;
    run_requests(parameter_2, parameter_2 + 4);
    if (window_open || window_beats == 0) fail("single-entry window did not close");
    $display("single-entry lists between one-beat entries: %0d beats in %0d cycles", window_beats + 1,
             window_cycle - window_start + 1);
  endtask

  task automatic run_cache();
    enable_engine(table_base_a);
    feed(parameter_1);
    wait_packets(parameter_1);
    core_cycles(100);

    // every handle misses again after a flush
    apb_write(CTRL, 32'h3);
    apb_write(CTRL, 32'h1);
    core_cycles(20);
    run_requests(parameter_1, parameter_2);

    // long lists that miss while another list is read from the cache, so that refill beats arrive while
    // the expander reads entries of every bank; the host answers after a fixed latency and never stalls,
    // so this part does not rest on the random draws
    rreq_ready_percent = 100;
    rreq_ready_bursts = 1'b0;
    tx_ready_percent = 100;
    latency_min = 13;
    latency_max = 13;
    core_cycles(20);
    run_requests(parameter_2, parameter_3);

    // Nine-entry lists that miss while the host pauses 2 to 13 cycles between refill beats. At one pause the
    // expander reads entry 7 as beat 1 is written, so it learns that entry 8 ends the list only when entry 8
    // arrives, and the read that it was granted in that cycle must not become a tenth entry.
    core_cycles(20);
    for (int request = parameter_3; request < request_count; request++) begin
      beat_gap = 2 + request - parameter_3;
      run_requests(request, request + 1);
    end
    beat_gap = 0;
  endtask

  task automatic run_latency();
    measure_latency = 1'b1;
    enable_engine(table_base_a);
    feed(request_count);
    wait_packets(request_count);
    $display("FIGURE latency_cycles %0d", latency_max_seen);
  endtask

  task automatic run_errors();
    logic [3:0] expected;
    int held;
    tag_error_read = first_read_of(parameter_0);
    keep_error_read = first_read_of(parameter_1);
    enable_engine(table_base_a);
    for (int index = 0; index < parameter_2; index++) begin
      run_requests(index, index + 1);
      expected = errors_of(index);
      if (index == parameter_0) expected |= ERROR_TAG;
      if (index == parameter_1) expected |= ERROR_KEEP;
      expect_error(expected);
    end

    // errors on the last two beats taken before rd_tready stays low, with a steady host
    latency_min = 13;
    latency_max = 13;
    beat_stall_percent = 0;
    tx_ready_percent = 100;
    run_requests(parameter_2, parameter_2 + 1);
    count_held_beats(parameter_2 + 1, held);
    held_beat_error(parameter_2 + 2, held - 2, MARK_TAG, ERROR_TAG);
    held_beat_error(parameter_2 + 3, held - 1, MARK_TAG, ERROR_TAG);
    held_beat_error(parameter_2 + 4, held - 2, MARK_KEEP, ERROR_KEEP);
    held_beat_error(parameter_2 + 5, held - 1, MARK_KEEP, ERROR_KEEP);

    // an unasked refill beat taken last, behind a payload beat that cannot leave
    run_requests(parameter_3, parameter_3 + 1);
    count_held_beats(parameter_3 + 1, held);
    held_beat_error(parameter_3 + 2, held - 1, MARK_REFILL_SLOT, ERROR_TAG);
    held_beat_error(parameter_3 + 3, held - 1, MARK_REFILL_FORMAT, ERROR_TAG | ERROR_KEEP);
  endtask

  task automatic run_core_reset();
    enable_engine(table_base_a);
    request_errors(parameter_0);

    // reset in the middle of the second long packet
    feed(parameter_1);
    while (packets_done < parameter_0 + 1 || packet_beat < 40) @(posedge clk);
    core_reset_pulse(parameter_1);

    // the held work request is offered from the first cycle after reset
    feed(parameter_2);
    wait_packets(parameter_2);
    all_reads_issued(parameter_1, parameter_2);
    apb_expect(STATUS, 32'h6, 32'h4);
    apb_expect(ERROR, 32'hF, 32'h0);

    // A core reset alone between the two halves of a base written while enabled. The core must keep the base
    // committed by the write that raised ENABLE, not a mix of the old high half and the new low half.
    for (int step = 0; step < 2; step++) begin
      int first;
      first = parameter_2 + 2 * step;
      disable_engine();
      enable_engine_mirrored(64'h0000_00AA_1111_1000);
      run_requests(first, first + 1);
      apb_write(TABLE_BASE_LO, 32'h2222_2000);
      core_cycles(step == 0 ? 4 : 40);
      core_reset_alone(step == 0 ? 21 : 30);
      core_cycles(step == 0 ? 10 : 60);
      apb_write(TABLE_BASE_HI, 32'h0000_00BB);
      run_requests(first + 1, first + 2);
    end
  endtask

  task automatic run_apb_reset();
    int taken;
    enable_engine(table_base_a);
    request_errors(parameter_0);

    feed(parameter_2);
    wait_packets(parameter_0 + 2);
    apb_reset_pulse();

    // first access after reset
    apb_expect(CTRL, 32'h3, 32'h0);
    apb_expect(ERROR, 32'hF, 32'h0);
    apb_expect(TABLE_BASE_LO, 32'hFFFF_FFFF, 32'h0);

    // the core finishes what it holds and takes nothing more
    taken = feed_next;
    wait_packets(taken);
    core_cycles(200);
    if (feed_next != taken) fail("work request taken after the APB reset");
    apb_expect(STATUS, 32'h7, 32'h1);

    enable_engine(table_base_a);
    wait_packets(parameter_2);
    all_reads_issued(0, parameter_2);
    apb_expect(ERROR, 32'hF, 32'h0);

    // STATUS.CORE_RESET stays 0 after an APB reset alone, from the first access after it
    core_cycles(2000);
    for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
      apb_reset_alone(low_cycles);
      for (int read = 1; read <= 4; read++) begin
        logic [31:0] data;
        apb_read(STATUS, data);
        if (data[1])
          fail($sformatf("STATUS read %0d after an APB reset alone of %0d pclk cycles is %08x, expected CORE_RESET 0",
                         read, low_cycles, data));
      end
    end

    // An APB reset alone just as the core leaves a core reset, with a work request held on wr_*. A request
    // taken then must read its list at the base that the driver wrote, and so must one taken after ENABLE.
    for (int attempt = 0; attempt < 4; attempt++) begin
      int request;
      real lead;
      request = parameter_2 + attempt;
      lead = 2.0 + 0.5 * real'(attempt);
      disable_engine();
      enable_engine_mirrored(64'h0000_0066_5555_4000);
      core_cycles(20);

      // rst_n is low for 25 cycles and rises 2.0 to 3.5 ns before a pclk edge, and presetn falls just before it
      @(posedge pclk);
      #(30.0 - lead - 25.0 * period_ns);
      rst_n = 1'b0;
      reset_cache_model();
      phase_first_read = first_read_of(feed_next);
      payload_tag_count = 0;
      feed(request + 1);
      #(25.0 * period_ns);
      rst_n = 1'b1;
      #(lead - 0.2);
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      ctrl_written = 2'b00;
      repeat (2) @(posedge pclk);
      core_cycles(100);
      if (feed_next > request) $display("table base case %0d: work request taken as the core left its reset", attempt);
      else $display("table base case %0d: work request waits for ENABLE", attempt);

      enable_engine_mirrored(64'h0000_0066_5555_4000);
      wait_packets(request + 1);
    end
  endtask

  task automatic run_control();
    logic [31:0] data;
    logic slave_error;
    int refills_before;

    // nothing is taken while disabled
    feed(1);
    core_cycles(200);
    if (feed_next != 0) fail("work request taken while disabled");
    apb_expect(STATUS, 32'h7, 32'h1);
    apb_transfer(1'b0, 12'h020, 32'd0, data, slave_error);
    if (!slave_error) fail("no pslverr on an unmapped address");
    apb_write(TABLE_BASE_LO, 32'hFFFF_FFFF);
    apb_expect(TABLE_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FE00);
    apb_write(TABLE_BASE_HI, 32'hA5A5_0001);
    apb_expect(TABLE_BASE_HI, 32'hFFFF_FFFF, 32'hA5A5_0001);

    enable_engine(table_base_a);
    apb_expect(CTRL, 32'h3, 32'h1);
    apb_expect(STATUS, 32'h4, 32'h4);
    feed(parameter_0);
    wait_packets(parameter_0);

    // disable and enable again
    apb_write(CTRL, 32'h0);
    core_cycles(20);
    feed(parameter_1);
    core_cycles(200);
    if (feed_next != parameter_0) fail("work request taken after disable");
    apb_expect(STATUS, 32'h4, 32'h0);
    apb_write(CTRL, 32'h1);
    wait_packets(parameter_1);

    // a flush forces a refill of a cached list
    refills_before = refills_of_handle.exists(100) ? refills_of_handle[100] : 0;
    apb_write(CTRL, 32'h3);
    apb_write(CTRL, 32'h1);
    core_cycles(20);
    run_requests(parameter_1, parameter_2);
    if (!refills_of_handle.exists(100) || refills_of_handle[100] == refills_before) fail("no refill after flush");

    // a new table base replaces every cached list
    apb_write(CTRL, 32'h0);
    core_cycles(20);
    enable_engine(table_base_b);
    run_requests(parameter_2, request_count);
  endtask

  task automatic run_directed();
    enable_engine(table_base_a);
    feed(parameter_0);
    wait_packets(parameter_0);

    // Each list again with a fast host, one work request at a time. The expander runs far ahead of the data, so
    // a read finds the host idle mostly when the engine was idle before it.
    use_fast_host();
    for (int request = parameter_0; request < request_count; request++) run_requests(request, request + 1);
  endtask

  task automatic run_random();
    enable_engine(table_base_a);
    for (int request = 1; request <= request_count; request++) begin
      // with a fast host, one work request in three waits for an idle engine
      if (quick_percent > 0 && $urandom_range(2) == 0) wait_packets(request - 1);
      feed(request);
    end
    wait_packets(request_count);
  endtask

  task automatic run_next_cycle();
    enable_engine(table_base_a);
    feed(parameter_0);
    wait_packets(parameter_0);
    core_cycles(20);

    // the second request of each pair follows one cycle later each time
    timed_from = parameter_0;
    for (int pair = 0; parameter_0 + 2 * pair + 1 < request_count; pair++) begin
      int first;
      first = parameter_0 + 2 * pair;
      feed(first + 1);
      while (feed_next <= first) @(posedge clk);
      core_cycles(pair);
      feed(first + 2);
      wait_packets(first + 2);
      core_cycles(30);
    end
    $display("%0d packets timed", timed_packets);
    if (timed_packets != (request_count - parameter_0) / 2) fail("not every packet was timed");
  endtask

  task automatic run_default();
    enable_engine(table_base_a);
    feed(request_count);
    wait_packets(request_count);
  endtask

  // bench state as at time zero, before the next seed of a run
  task automatic clear_bench();
    rreq_ready_percent = 100;
    rreq_ready_bursts = 1'b0;
    tx_ready_percent = 100;
    latency_min = 13;
    latency_max = 13;
    quick_percent = 0;
    beat_stall_percent = 0;
    beat_gap = 0;
    page_stall = 0;
    request_gap_percent = 0;
    hold_at_last = 1'b0;
    refill_pause_at = -1;
    refill_pause_cycles = 0;
    gate_at_read = -1;
    tag_error_read = -1;
    keep_error_read = -1;
    table_shift = '0;
    stream_beats = 0;
    stream_cycle = 0;
    marked_beat = -1;
    marked_kind = MARK_NONE;
    marked_cycle = 0;
    stray_offered = 1'b0;

    feed_next = 0;
    feed_end = 0;
    payload_queue.delete();
    refill_queue.delete();
    payload_tag_count = 0;
    phase_first_read = 0;
    payload_outstanding = 0;
    payload_outstanding_max = 0;
    refill_count = 0;
    refills_of_handle.delete();
    last_payload_ready = 0;
    last_refill_ready = 0;
    gate_opened = 0;
    payload_gate = 1'b0;
    refill_paused = 1'b0;
    refill_resume = 0;
    request_held = 1'b0;
    next_cycle_answers = 0;
    packets_done = 0;
    last_activity = cycle;
    slot_of_request.delete();
    ctrl_written = 2'b00;

    responding = 1'b0;
    responding_refill = 1'b0;
    response_beat = 0;
    response_beats = 0;
    stall_left = 0;
    arrival.delete();

    span_next = 0;
    span_offset = 0;
    packet_beat = 0;
    latency_max_seen = 0;
    measure_latency = 1'b0;
    timed_from = -1;
    timed_packets = 0;
    tx_held = 1'b0;
    hold_left = 0;
    hold_done = 1'b0;
    window_first_packet = -1;
    window_first_beat = 0;
    window_last_packet = -1;
    window_every_cycle = 1'b0;
    window_open = 1'b0;
    window_start = 0;
    window_cycle = 0;
    window_beats = 0;
  endtask

  // host behaviour of each test
  task automatic set_host();
    case (test_name)
      "workload", "short": begin
      end
      "latency": begin
        latency_min = 21;
        latency_max = 21;
        beat_gap = 14;
      end
      "random": begin
        rreq_ready_percent = 80;
        tx_ready_percent = 70;
        latency_min = 5;
        latency_max = 61;
        beat_stall_percent = 15;
        request_gap_percent = 30;
        if (seed == 2) use_fast_host();
      end
      "next_cycle": begin
        latency_min = 1;
        latency_max = 1;
      end
      "directed": begin
        rreq_ready_percent = 60;
        tx_ready_percent = 85;
        latency_min = 9;
        latency_max = 31;
        beat_stall_percent = 5;
        hold_at_last = 1'b1;
      end
      "cache": begin
        rreq_ready_percent = 60;
        rreq_ready_bursts = 1'b1;
        latency_min = 9;
        latency_max = 41;
        tx_ready_percent = 90;
        refill_pause_at = parameter_0;
        refill_pause_cycles = 400;
      end
      "pages": begin
        latency_min = 7;
        latency_max = 31;
        beat_stall_percent = 20;
        page_stall = 24;
        gate_at_read = first_read_of(parameter_0);
      end
      default: begin
        latency_min = 7;
        latency_max = 25;
        tx_ready_percent = 90;
        beat_stall_percent = 5;
      end
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "short": run_short();
      "latency": run_latency();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "control": run_control();
      "cache": run_cache();
      "directed": run_directed();
      "random": run_random();
      "next_cycle": run_next_cycle();
      default: run_default();
    endcase

    if (test_name != "core_reset" && test_name != "apb_reset") all_reads_issued(0, request_count);
    if (test_name == "pages") begin
      $display("payload reads outstanding at most %0d", payload_outstanding_max);
      if (payload_outstanding_max < 100) fail("the outstanding-read limit was not reached");
    end
    if (test_name == "cache" && refill_count <= 40) fail($sformatf("only %0d refills for 41 lists", refill_count));
    if (quick_percent > 0) begin
      $display("%0d reads answered in the cycle after their request", next_cycle_answers);
      if (next_cycle_answers == 0) fail("the fast host answered no read in the cycle after its request");
    end
    expect_idle();
    if (test_name != "errors") apb_expect(ERROR, 32'hF, 32'h0);
    $display("%s: %0d packets, %0d cycles", case_name, packets_done, cycle);
  endtask

  initial begin
    string seed_list;
    int seeds[$];
    int piece_start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // +seeds=1,2 runs the test once for each seed, with both resets between them
    if ($value$plusargs("seeds=%s", seed_list)) begin
      piece_start = 0;
      for (int index = 0; index <= seed_list.len(); index++) begin
        if (index == seed_list.len() || seed_list.getc(index) == ",") begin
          seeds.push_back(seed_list.substr(piece_start, index - 1).atoi());
          piece_start = index + 1;
        end
      end
    end else begin
      seeds.push_back(seed);
    end

    foreach (seeds[step]) begin
      // both resets again before the next seed
      if (step > 0) begin
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        presetn = 1'b0;
        junk_offer = 1'b1;
        core_cycles(2);
        clear_bench();
      end

      seed = seeds[step];
      void'($urandom(seed));
      case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
      table_base = '0;
      load_case();
      reset_cache_model();
      set_host();

      // both resets, released apart
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #1.3;
      presetn = 1'b1;
      @(posedge pclk);
      junk_offer = 1'b0;
      core_cycles(5);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      core_cycles(4);

      run_test();
    end

    if (fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
