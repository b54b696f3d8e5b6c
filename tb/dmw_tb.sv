// Dalesman-DMW top-level testbench

module dmw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam real RING_DRIVE_DELAY_NS = 1.0;
  localparam real COPY_AGE_NS = 62.0;
  localparam int CASE_WORDS = 4096;
  localparam int EVENT_SLOTS = 16384;
  localparam int RING_SLOTS = 8192;
  localparam int PROGRESS_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 60000;
  localparam int FAILURE_LIMIT = 20;
  localparam int START_RESET_CYCLES = 110;
  localparam int START_RING_RESET_CYCLES = 12;

  // Broadcast trials. Seven parked results fill both port entries and five FIFO entries, one short
  // of the collector's stall. The case file has six parking rays before its pairs of walk and probe,
  // so the last probe is parked as the seventh. The gap and the pulse delay count from the
  // acceptance of a ray.
  localparam int PARKED_RESULTS = 7;
  localparam int FILE_PARKED_RESULTS = 6;
  localparam int PARK_SETTLE_CYCLES = 200;
  localparam int PROBE_GAP_FIRST = 19;
  localparam int PULSE_DELAY = 42;
  localparam int TRIAL_TAIL_CYCLES = 48;

  // Batch order. Each repetition queues its rays until ray_ready has been low for 50 cycles, and
  // its first 21 results are those of P, X and Y.
  localparam int BATCH_ORDER_REPETITIONS = 12;
  localparam int BATCH_ORDER_LOW_CYCLES = 50;
  localparam int BATCH_ORDER_TRACED = 21;
  localparam int ROUND_ROBIN_TRIALS = 12;

  // The collector's pointer as the bench knows it, when not a tile
  localparam int POINTER_RESET = -1;
  localparam int POINTER_UNKNOWN = -2;

  // A long result_ready low, whose last cycles must accept no ray
  localparam int FULL_HOLD_CYCLES = 400;

  // The last FIFO entry. With seven results parked, two equal walks on tiles 0 and 1 end in one
  // cycle and are granted in consecutive cycles, the second just before the stall acts, so the
  // port holds two results and the FIFO seven.
  localparam int FULL_WALK_DIFFERENCE = 0;
  localparam int FULL_PORT_RESULTS = 9;
  localparam int FULL_DRAIN_CYCLES = 40;

  // A held tile result for the last compute reset of reset_clk. With seven results parked, the
  // result of a pair's shorter walk raises the stall in the cycle in which the walk three cells
  // longer ends, so that tile holds its result through the stall and into the reset.
  localparam int HELD_WALK_DIFFERENCE = 3;
  localparam int HELD_PAIR_WINDOW = 200;
  localparam int HELD_RESET_CYCLES = 100;
  localparam int FULL_QUIET_CYCLES = 200;

  // Compute resets at the port entries: one entry full, then both full with two results in the
  // FIFO, the oldest leaving in the collector's first cycle of reset
  localparam int ENTRY_RESET_RESULTS = 4;
  localparam int LONE_RESULT_CYCLES = 400;

  // A batch waits up to 48 cycles for rays and then reads its records, so a ray accepted up to
  // about 64 cycles after a TIMEOUT write lands can still join a batch that sampled the old value.
  localparam int GATHER_MARGIN_CYCLES = 80;

  // Ring registers
  localparam logic [5:0] REG_ENABLE = 6'h00;
  localparam logic [5:0] REG_TIMEOUT = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_RAYS = 6'h03;
  localparam logic [5:0] REG_RESULTS = 6'h04;
  localparam logic [5:0] REG_HEIGHTS = 6'h05;
  localparam logic [5:0] REG_BATCHES = 6'h06;
  localparam logic [5:0] REG_STEPS = 6'h07;
  localparam logic [5:0] REG_PEAK = 6'h08;
  localparam logic [5:0] REG_CYCLES = 6'h09;

  // Ring operations
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // Case words
  localparam logic [3:0] CASE_END = 4'd0;
  localparam logic [3:0] CASE_HEIGHT = 4'd1;
  localparam logic [3:0] CASE_RAY = 4'd2;
  localparam logic [3:0] CASE_GAP = 4'd3;
  localparam logic [3:0] CASE_HEADER = 4'd5;

  // Tag states
  localparam byte TAG_ABSENT = 0;
  localparam byte TAG_WAITING = 1;
  localparam byte TAG_OUTSTANDING = 2;
  localparam byte TAG_RETURNED = 3;
  localparam byte TAG_DROPPED = 4;

  // Event kinds
  localparam int EVENT_RAY = 0;
  localparam int EVENT_HEIGHT = 1;
  localparam int EVENT_RESULT = 2;

  // Result_ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;
  localparam int READY_WINDOWS = 4;
  localparam int READY_DRIVEN = 5;
  localparam int READY_TOGGLE = 6;

  // Tiles enabled for a case file
  localparam int TILES_ALL = 0;
  localparam int TILES_UPPER = 1;

  // Ring reset states
  localparam int RING_NORMAL = 0;
  localparam int RING_QUIET = 1;
  localparam int RING_RESET = 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ray input
  logic ray_valid = 1'b0;
  wire ray_ready;
  logic [215:0] ray_data = '0;

  // Height write
  logic height_valid = 1'b0;
  wire height_ready;
  logic [8:0] height_addr = '0;
  logic [255:0] height_data = '0;

  // Result
  wire result_valid;
  logic result_ready = 1'b0;
  wire [71:0] result_data;

  // Ring
  logic ring_in_valid = 1'b0;
  logic [39:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [39:0] ring_out_data;

  // Scan
  logic scan_en = 1'b0;
  logic [44:0] scan_in = '0;
  wire [44:0] scan_out;

  dmw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .height_valid   (height_valid),
    .height_ready   (height_ready),
    .height_addr    (height_addr),
    .height_data    (height_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "directed";
  real period_ns = 1.176;
  real drive_delay_ns = 0.147;
  int unsigned seed = 1;
  bit idle_noise = 1'b1;
  int ready_mode = READY_RANDOM;

  // Case stream
  logic [373:0] cases [0:CASE_WORDS-1];
  bit item_taken [0:CASE_WORDS-1];
  int case_items = 0;
  int case_rays = 0;
  int case_heights = 0;
  logic [7:0] alternate_timeout = 8'd24;

  // Expected results by tag
  logic [71:0] expected_default [0:65535];
  logic [71:0] expected_alternate [0:65535];
  logic [4:0] steps_default [0:65535];
  logic [4:0] steps_alternate [0:65535];
  byte tag_state [0:65535];
  real tag_accept_time [0:65535];

  // Traffic state
  longint cycle = 0;
  longint last_progress_cycle = 0;
  longint ray_accept_cycle = 0;
  bit offering = 1'b0;
  bit stream_done = 1'b0;
  int stream_position = 0;
  int gap_remaining = 0;
  int ray_budget = -1;
  int stream_rays_accepted = 0;
  int rays_accepted = 0;
  int heights_accepted = 0;
  int results_received = 0;
  int outstanding = 0;
  int dropped = 0;
  int hits_since_reset = 0;
  int timeouts_since_reset = 0;
  int steps_least = 0;
  int steps_most = 0;
  int progress_step = 50;
  int alternate_only = 0;

  // Batch order, where the traffic fixes each ray's batch. In fixed order every batch has the same
  // size. In run order a batch is a run of rays of one sub-triangle, cut at the size limit.
  int order_batch_size = 0;
  bit order_by_runs = 1'b0;
  logic [7:0] order_sub = '0;
  int order_base = 0;
  int order_open = 0;
  int order_last = -1;
  int order_reported = -1;
  int order_overtaken = 0;
  int order_size [0:CASE_WORDS-1];
  int order_returned [0:CASE_WORDS-1];
  int tag_batch [0:65535];

  // Round-robin order of the collector's grants. A checked batch is one sent to an idle block
  // with result_ready high, so that every result reaches its spine register a fixed number of
  // cycles after the start and the collector grants one a cycle in round-robin order.
  bit arbiter_open = 1'b0;
  int arbiter_batch = -1;
  int arbiter_last = POINTER_RESET;
  int arbiter_time = 0;
  int arbiter_checks = 0;
  int arbiter_batches = 0;
  int arbiter_misses = 0;
  bit arbiter_waiting [0:31];
  int arbiter_due [0:31];
  int tag_tile [0:65535];
  string arbiter_order = "";

  // The first results of a repetition of batch_order, by batch
  bit tracing = 1'b0;
  int trace_batches_x = 1;
  string trace = "";

  // Height image of what was accepted
  logic [255:0] height_image [0:511];
  bit height_written [0:511];
  real height_time [0:511];

  // Replay after a compute reset
  logic [8:0] replay_address [$];
  logic [255:0] replay_data [$];
  int priority_ray = -1;

  // Event log for the ring counters
  real event_time [0:2][0:EVENT_SLOTS-1];
  int event_count [0:2];
  int event_base [0:2];

  // Compute reset state
  bit reset_asserted = 1'b1;
  int reset_cycles_left = START_RESET_CYCLES;
  int reset_request_cycles = 0;
  longint reset_start_cycle = 1;
  longint release_cycle = -1;
  real release_time = 0.0;
  bit first_release_done = 1'b0;
  bit results_quiet = 1'b0;
  bit ray_ready_seen = 1'b0;
  bit height_ready_seen = 1'b0;
  real ray_ready_deadline = 0.0;
  real ray_ready_rise_time = 0.0;

  // Result port state
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [71:0] previous_data = '0;
  int stall_low_left = 0;
  int stall_high_left = 0;
  int stall_bursts_left = 0;
  int stall_delay = -1;
  int stall_windows = 0;
  bit window_low = 1'b0;
  int window_left = 0;
  bit driven_ready = 1'b0;
  bit ready_low_pending = 1'b0;
  int first_cycle_lows = 0;
  bit take_in_reset = 1'b0;
  bit taken_in_reset = 1'b0;

  // TIMEOUT history, entry 0 being the reset value
  int timeout_entries = 1;
  int timeout_value [0:15];
  real timeout_sent [0:15];
  real timeout_known [0:15];
  int timeout_write_sequence = -1;

  // Ring state
  longint ring_cycle = 0;
  int ring_state = RING_RESET;
  int ring_state_left = START_RING_RESET_CYCLES;
  int ring_reset_request = 0;
  int ring_reset_length = 0;
  longint ring_reset_start = 0;
  longint ring_release_cycle = -1;
  bit ring_probe_pending = 1'b0;
  int ring_sequence = 0;
  logic [39:0] ring_queue_packet [$];
  int ring_queue_sequence [$];
  bit ring_sent_valid [0:3];
  bit ring_sent_expected [0:3];
  logic [39:0] ring_sent_packet [0:3];
  int ring_sent_sequence [0:3];
  bit ring_reply_done [0:RING_SLOTS-1];
  logic [31:0] ring_reply_data [0:RING_SLOTS-1];
  real ring_reply_time [0:RING_SLOTS-1];
  longint ring_send_cycle [0:RING_SLOTS-1];

  // Configuration as the bench wrote it
  logic [31:0] enable_reset_value = '0;
  bit enable_reset_known = 1'b0;
  int tiles = 0;
  logic [31:0] current_enable = '0;
  logic [7:0] current_timeout = 8'd24;

  // Run outcome
  int failures = 0;
  bit run_ended = 1'b0;

  // Reporting

  function automatic void end_run();
    if (run_ended) begin
      return;
    end
    run_ended = 1'b1;
    $display("[%s] %0d rays accepted, %0d results, %0d dropped by resets, %0d cycles",
             test_name, rays_accepted, results_received, dropped, cycle);
    $display("[%s] result_ready low in the first cycle after %0d resets", test_name, first_cycle_lows);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (run_ended) begin
      return;
    end
    failures++;
    $display("FAIL %0t cycle %0d: %s", $realtime, cycle, message);
    if (failures >= FAILURE_LIMIT) begin
      end_run();
    end
  endfunction

  function automatic void note(input string message);
    if (!run_ended) begin
      $display("[%s] %0t cycle %0d: %s", test_name, $realtime, cycle, message);
    end
  endfunction

  function automatic string describe(input logic [71:0] result);
    return $sformatf("%018h (status %0d, index %0d, entry %06h, exit %06h)",
                     result, result[17:16], result[23:18], result[47:24], result[71:48]);
  endfunction

  function automatic logic [255:0] noise();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int popcount(input logic [31:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      total += value[bit_index];
    end
    return total;
  endfunction

  // Case files

  task automatic load_cases(input string name);
    string path;
    int file;
    logic [373:0] word;
    logic [15:0] tag;
    path = {"tests/cases/", name, ".mem"};
    case_items = 0;
    case_rays = 0;
    case_heights = 0;

    // Check the file exists
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      end_run();
      return;
    end
    $fclose(file);

    // Read the words
    for (int index = 0; index < CASE_WORDS; index++) begin
      cases[index] = '0;
      item_taken[index] = 1'b0;
    end
    for (int index = 0; index < 65536; index++) begin
      tag_state[index] = TAG_ABSENT;
    end
    $readmemh(path, cases);

    // Index rays by tag
    for (int index = 0; index < CASE_WORDS; index++) begin
      word = cases[index];
      if (word[363:360] == CASE_END) begin
        break;
      end
      case_items++;
      case (word[363:360])
        CASE_HEIGHT: case_heights++;
        CASE_GAP: ;
        CASE_HEADER: begin
          if (index != 0) begin
            fail($sformatf("%s: header at item %0d", path, index));
          end
          alternate_timeout = word[7:0];
        end
        CASE_RAY: begin
          tag = word[359:344];
          if (tag_state[tag] != TAG_ABSENT) begin
            fail($sformatf("%s: tag %04h appears twice", path, tag));
          end
          tag_state[tag] = TAG_WAITING;
          expected_default[tag] = word[143:72];
          expected_alternate[tag] = word[71:0];
          steps_default[tag] = word[368:364];
          steps_alternate[tag] = word[373:369];
          case_rays++;
        end
        default: fail($sformatf("%s: unknown operation %0d at item %0d", path, word[363:360], index));
      endcase
    end
    if (case_rays == 0) begin
      fail({path, " holds no rays"});
      end_run();
    end
    progress_step = (case_rays + 7) / 8;
    note($sformatf("%s: %0d items, %0d rays, %0d height writes, alternate walk limit %0d",
                   path, case_items, case_rays, case_heights, alternate_timeout));
  endtask

  // Event log

  function automatic void log_event(input int kind);
    if (event_count[kind] >= EVENT_SLOTS) begin
      fail("event log full");
      return;
    end
    event_time[kind][event_count[kind]] = $realtime - drive_delay_ns + period_ns;
    event_count[kind]++;
  endfunction

  function automatic int count_events(input int kind, input real limit);
    int total = 0;
    for (int index = event_base[kind]; index < event_count[kind]; index++) begin
      if (event_time[kind][index] <= limit) begin
        total++;
      end
    end
    return total;
  endfunction

  // Results

  function automatic void check_expected(input logic [15:0] tag, input logic [71:0] result);
    real earliest;
    real latest;
    logic [71:0] expected;
    int steps;
    int least;
    int most;
    bit matched;
    int candidates;
    int candidate_value;
    string allowed;
    earliest = tag_accept_time[tag] - GATHER_MARGIN_CYCLES * period_ns;
    latest = $realtime;
    matched = 1'b0;
    candidates = 0;
    allowed = "";
    least = 0;
    most = 0;

    // Try every TIMEOUT the ray's batch could have sampled
    for (int entry = 0; entry < timeout_entries; entry++) begin
      if (timeout_sent[entry] > latest) begin
        continue;
      end
      if (entry + 1 < timeout_entries && timeout_known[entry + 1] <= earliest) begin
        continue;
      end
      expected = (timeout_value[entry] == 24) ? expected_default[tag] : expected_alternate[tag];
      steps = (timeout_value[entry] == 24) ? steps_default[tag] : steps_alternate[tag];

      // Keep the fewest and most steps over the values that give this result
      if (result == expected) begin
        least = matched ? ((steps < least) ? steps : least) : steps;
        most = matched ? ((steps > most) ? steps : most) : steps;
        matched = 1'b1;
      end
      candidates++;
      candidate_value = timeout_value[entry];
      allowed = {allowed, $sformatf(" %s at TIMEOUT %0d;", describe(expected), timeout_value[entry])};
    end

    if (candidates == 1 && candidate_value != 24 && expected_alternate[tag] != expected_default[tag]) begin
      alternate_only++;
    end
    if (!matched) begin
      fail($sformatf("tag %04h: got %s, expected%s", tag, describe(result), allowed));
      return;
    end
    steps_least += least;
    steps_most += most;
    if (result[17:16] == 2'd1) begin
      hits_since_reset++;
    end else if (result[17:16] == 2'd2) begin
      timeouts_since_reset++;
    end
  endfunction

  // No result of a later batch leaves before every result of an earlier one. Each overtaken batch
  // is reported once, and every result that overtakes one is counted.
  function automatic void check_batch_order(input logic [15:0] tag);
    int batch;
    batch = tag_batch[tag];
    if (batch < 0) begin
      return;
    end
    record_trace(batch);

    // Pass the batches whose results have all left
    while (order_open < batch && order_returned[order_open] == order_size[order_open]) begin
      order_open++;
    end
    if (batch > order_open) begin
      order_overtaken++;
      if (order_reported != order_open) begin
        fail($sformatf("tag %04h of batch %0d left before every result of batch %0d, %0d of %0d out",
                       tag, batch, order_open, order_returned[order_open], order_size[order_open]));
        order_reported = order_open;
      end
    end
    order_returned[batch]++;
  endfunction

  // Give a ray its batch as it is accepted
  function automatic int assign_batch(input logic [7:0] sub);
    int batch;
    if (order_batch_size == 0) begin
      return -1;
    end
    if (!order_by_runs) begin
      batch = (rays_accepted - order_base) / order_batch_size;
    end else if (order_last < 0 || sub != order_sub || order_size[order_last] == order_batch_size) begin
      batch = order_last + 1;
    end else begin
      batch = order_last;
    end
    order_sub = sub;
    if (batch >= CASE_WORDS) begin
      fail("too many batches for the order check");
      return -1;
    end
    if (batch > order_last) begin
      order_last = batch;
    end
    order_size[batch]++;
    return batch;
  endfunction

  // Name the batches of a repetition P, X and Y, and every later one by a dot
  function automatic void record_trace(input int batch);
    if (!tracing || trace.len() >= BATCH_ORDER_TRACED) begin
      return;
    end
    if (batch == 0) begin
      trace = {trace, "P"};
    end else if (batch <= trace_batches_x) begin
      trace = {trace, "X"};
    end else if (batch == trace_batches_x + 1) begin
      trace = {trace, "Y"};
    end else begin
      trace = {trace, "."};
    end
  endfunction

  // Shorten a trace to runs, such as P3 X15 Y1 X1 Y1
  function automatic string runs_of(input string text);
    string shown;
    int length;
    shown = "";
    length = 0;
    for (int position = 0; position < text.len(); position++) begin
      length++;
      if (position + 1 == text.len() || text[position + 1] != text[position]) begin
        shown = {shown, (shown.len() > 0) ? " " : "", $sformatf("%s%0d", text.substr(position, position), length)};
        length = 0;
      end
    end
    return shown;
  endfunction

  // Place the k-th ray of the checked batch on the k-th enabled tile, and note the cycle after
  // the start in which that tile raises its result
  function automatic void place_on_tile(input logic [15:0] tag);
    int position;
    int tile;
    tag_tile[tag] = -1;
    if (arbiter_open) begin
      arbiter_open = 1'b0;
      arbiter_batch = tag_batch[tag];
      arbiter_time = 0;
      arbiter_order = "";
      arbiter_batches++;
      for (int index = 0; index < 32; index++) begin
        arbiter_waiting[index] = 1'b0;
      end
    end
    if (arbiter_batch < 0 || tag_batch[tag] != arbiter_batch) begin
      return;
    end

    // Count enabled tiles up to the ray's place in its batch
    position = order_size[arbiter_batch] - 1;
    tile = -1;
    for (int index = 0; index < 32 && position >= 0; index++) begin
      if (current_enable[index]) begin
        tile = index;
        position--;
      end
    end
    if (position >= 0) begin
      fail($sformatf("tag %04h has no enabled tile in its batch", tag));
      return;
    end
    tag_tile[tag] = tile;
    arbiter_waiting[tile] = 1'b1;
    if (expected_default[tag][17:16] == 2'd2) begin
      arbiter_due[tile] = current_timeout + 5;
    end else begin
      arbiter_due[tile] = steps_default[tag] + 4;
    end
  endfunction

  // Check that a result of the checked batch comes from the first waiting tile at or after the
  // one following the last grant, cyclically. Every other result leaves the bench's pointer unknown.
  function automatic void check_round_robin(input logic [15:0] tag);
    int tile;
    int earliest;
    int expected;
    int candidate;
    tile = tag_tile[tag];
    if (tile < 0) begin
      arbiter_last = POINTER_UNKNOWN;
      return;
    end

    // Move on to the first cycle in which a result waits
    earliest = -1;
    for (int index = 0; index < tiles; index++) begin
      if (arbiter_waiting[index] && (earliest < 0 || arbiter_due[index] < earliest)) begin
        earliest = arbiter_due[index];
      end
    end
    if (arbiter_time < earliest) begin
      arbiter_time = earliest;
    end

    // Find the first waiting tile after the last grant
    expected = -1;
    for (int offset = 0; offset < tiles && expected < 0; offset++) begin
      candidate = ((arbiter_last < 0) ? offset : arbiter_last + 1 + offset) % tiles;
      if (arbiter_waiting[candidate] && arbiter_due[candidate] <= arbiter_time) begin
        expected = candidate;
      end
    end

    // Without a known pointer any waiting tile may come first
    arbiter_checks++;
    if (arbiter_last == POINTER_UNKNOWN && arbiter_waiting[tile] && arbiter_due[tile] <= arbiter_time) begin
      expected = tile;
    end
    if (tile != expected) begin
      arbiter_misses++;
      fail($sformatf("tag %04h of tile %0d left next after %s, ahead of tile %0d, which was waiting and comes first in round-robin order",
                     tag, tile, (arbiter_last == POINTER_RESET) ? "a compute reset" : $sformatf("tile %0d", arbiter_last), expected));
    end
    arbiter_order = {arbiter_order, (arbiter_order.len() > 0) ? " " : "", $sformatf("%0d", tile)};
    arbiter_waiting[tile] = 1'b0;
    arbiter_last = tile;
    arbiter_time++;
  endfunction

  function automatic void accept_result(input logic [71:0] result);
    logic [15:0] tag;
    tag = result[15:0];
    results_received++;
    log_event(EVENT_RESULT);
    last_progress_cycle = cycle;

    case (tag_state[tag])
      TAG_OUTSTANDING: begin
        tag_state[tag] = TAG_RETURNED;
        outstanding--;
        check_expected(tag, result);
        check_batch_order(tag);
        check_round_robin(tag);
      end
      TAG_RETURNED: fail($sformatf("tag %04h left a second time: %s", tag, describe(result)));
      TAG_DROPPED: fail($sformatf("tag %04h left although a compute reset dropped its ray: %s", tag, describe(result)));
      TAG_WAITING: fail($sformatf("tag %04h left before its ray was accepted: %s", tag, describe(result)));
      default: fail($sformatf("tag %04h is not in the case file: %s", tag, describe(result)));
    endcase

    if (results_received % progress_step == 0) begin
      note($sformatf("%0d results, %0d rays accepted, %0d outstanding", results_received, rays_accepted, outstanding));
    end
  endfunction

  // Long and repeated short result_ready lows, each window started a swept offset after a result appears
  function automatic bit stall_schedule();
    if (stall_low_left > 0) begin
      stall_low_left--;
      return 1'b0;
    end
    if (stall_high_left > 0) begin
      stall_high_left--;
      return 1'b1;
    end
    if (stall_bursts_left > 0) begin
      stall_bursts_left--;
      stall_low_left = $urandom_range(7, 0);
      stall_high_left = $urandom_range(4, 1);
      return 1'b0;
    end

    // Arm on a result
    if (stall_delay < 0) begin
      if (!result_valid) begin
        return 1'b1;
      end
      stall_delay = (stall_windows * 7) % 48;
      stall_windows++;
    end
    if (stall_delay > 0) begin
      stall_delay--;
      return 1'b1;
    end
    stall_delay = -1;

    // Open a window, every fourth one long
    if (stall_windows % 4 == 1) begin
      stall_low_left = $urandom_range(599, 199);
      note($sformatf("result_ready low for %0d cycles", stall_low_left + 1));
    end else begin
      stall_bursts_left = $urandom_range(7, 2);
      stall_low_left = $urandom_range(7, 0);
      stall_high_left = $urandom_range(4, 1);
    end
    return 1'b0;
  endfunction

  // Long result_ready lows, each followed by a stretch of random readies, so that the stall
  // rises and falls while the spine holds results of two batches
  function automatic bit window_schedule();
    if (window_left == 0) begin
      window_low = !window_low;
      window_left = window_low ? $urandom_range(160, 60) : $urandom_range(80, 30);
      stall_windows += window_low;
    end
    window_left--;
    return !window_low && $urandom_range(99, 0) >= 50;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_STALLS: return stall_schedule();
      READY_LOW: return 1'b0;
      READY_WINDOWS: return window_schedule();
      READY_DRIVEN: return driven_ready;
      READY_TOGGLE: return cycle[0];
      default: return $urandom_range(99, 0) >= 15;
    endcase
  endfunction

  function automatic void handle_result_port();
    bit disturbed;
    result_ready = choose_ready();
    disturbed = reset_asserted || cycle <= release_cycle + 3;

    // Hold result_ready low in the first cycle after each reset ends
    if ((release_cycle >= 0 && cycle == release_cycle + 2) || ready_low_pending) begin
      result_ready = 1'b0;
      ready_low_pending = 1'b0;
      first_cycle_lows++;
    end

    // Take a result in the collector's first cycle of reset, two edges after the pin falls
    if (take_in_reset && reset_asserted && cycle == reset_start_cycle + 2) begin
      result_ready = 1'b1;
      take_in_reset = 1'b0;
      taken_in_reset = result_valid;
      if (result_valid) begin
        note($sformatf("tag %04h leaves in the collector's first cycle of reset", result_data[15:0]));
      end else begin
        fail("no result on the port in the collector's first cycle of reset");
      end
    end

    // Check a held result
    if (previous_valid && !previous_ready && !disturbed) begin
      assert (result_valid && result_data == previous_data)
        else fail($sformatf("result changed while held: %s became %s with result_valid %b",
                            describe(previous_data), describe(result_data), result_valid));
    end

    // Check result_valid after a reset
    if (cycle == reset_start_cycle + 3) begin
      results_quiet = 1'b1;
    end
    if (cycle < 4) begin
      return;
    end
    if (results_quiet && result_valid) begin
      fail($sformatf("result_valid high after a compute reset with no ray accepted since: %s", describe(result_data)));
    end

    if (result_valid && result_ready) begin
      accept_result(result_data);
    end
    previous_valid = result_valid;
    previous_ready = result_ready;
    previous_data = result_data;
  endfunction

  // Ray and height inputs

  function automatic void accept_ray(input int index);
    logic [15:0] tag;
    tag = cases[index][359:344];
    if (tag_state[tag] != TAG_WAITING) begin
      fail($sformatf("bench offered tag %04h twice", tag));
    end
    tag_state[tag] = TAG_OUTSTANDING;
    tag_accept_time[tag] = $realtime;
    tag_batch[tag] = assign_batch(cases[index][343:336]);
    place_on_tile(tag);
    outstanding++;
    rays_accepted++;
    stream_rays_accepted++;
    ray_accept_cycle = cycle;
    log_event(EVENT_RAY);
    last_progress_cycle = cycle;
    results_quiet = 1'b0;
    if (ray_budget > 0) begin
      ray_budget--;
    end
  endfunction

  function automatic void accept_height(input logic [8:0] address, input logic [255:0] data);
    height_image[address] = data;
    height_written[address] = 1'b1;
    height_time[address] = $realtime;
    heights_accepted++;
    log_event(EVENT_HEIGHT);
    last_progress_cycle = cycle;
  endfunction

  // Skip gaps, the header and rays already taken out of order
  function automatic void advance_stream();
    logic [373:0] word;
    while (!stream_done && gap_remaining == 0) begin
      if (stream_position >= CASE_WORDS) begin
        stream_done = 1'b1;
        break;
      end
      word = cases[stream_position];
      if (word[363:360] == CASE_GAP) begin
        gap_remaining = word[31:0];
        stream_position++;
      end else if (word[363:360] == CASE_HEADER) begin
        stream_position++;
      end else if (word[363:360] == CASE_RAY && item_taken[stream_position]) begin
        stream_position++;
      end else if (word[363:360] == CASE_END) begin
        stream_done = 1'b1;
        note("stream offered in full");
      end else begin
        break;
      end
    end
  endfunction

  function automatic void drive_inputs();
    logic [373:0] word;
    ray_valid = 1'b0;
    height_valid = 1'b0;
    if (idle_noise) begin
      ray_data = noise();
      height_addr = noise();
      height_data = noise();
    end
    if (reset_asserted || !offering) begin
      return;
    end

    // Replay heights beside the first ray after a compute reset
    if (replay_address.size() > 0 || priority_ray >= 0) begin
      if (replay_address.size() > 0) begin
        height_valid = 1'b1;
        height_addr = replay_address[0];
        height_data = replay_data[0];
        if (height_ready) begin
          accept_height(replay_address[0], replay_data[0]);
          void'(replay_address.pop_front());
          void'(replay_data.pop_front());
        end
      end
      if (priority_ray >= 0) begin
        ray_valid = 1'b1;
        ray_data = cases[priority_ray][359:144];
        if (ray_ready) begin
          accept_ray(priority_ray);
          item_taken[priority_ray] = 1'b1;
          priority_ray = -1;
        end
      end
      return;
    end

    // Offer the next item of the stream
    advance_stream();
    if (stream_done) begin
      return;
    end
    if (gap_remaining > 0) begin
      gap_remaining--;
      return;
    end
    word = cases[stream_position];
    if (word[363:360] == CASE_HEIGHT) begin
      height_valid = 1'b1;
      height_addr = word[264:256];
      height_data = word[255:0];
      if (height_ready) begin
        accept_height(word[264:256], word[255:0]);
        stream_position++;
      end
    end else if (ray_budget != 0) begin
      ray_valid = 1'b1;
      ray_data = word[359:144];
      if (ray_ready) begin
        accept_ray(stream_position);
        stream_position++;
      end
    end
  endfunction

  // Compute reset

  // Pick a ray whose heights were written long before the reset and are not written again before it
  function automatic int find_priority_ray();
    logic [373:0] word;
    bit touched [0:255];
    logic [7:0] sub;
    real settled;
    settled = $realtime - 300 * period_ns;
    for (int index = 0; index < 256; index++) begin
      touched[index] = 1'b0;
    end
    for (int index = stream_position; index < stream_position + 64 && index < CASE_WORDS; index++) begin
      word = cases[index];
      if (word[363:360] == CASE_END) begin
        break;
      end
      if (word[363:360] == CASE_HEIGHT) begin
        touched[word[264:257]] = 1'b1;
      end
      if (word[363:360] == CASE_RAY && !item_taken[index]) begin
        sub = word[343:336];
        if (!touched[sub] && height_written[{sub, 1'b0}] && height_written[{sub, 1'b1}]
            && height_time[{sub, 1'b0}] < settled && height_time[{sub, 1'b1}] < settled) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  function automatic void prepare_replay();
    logic [7:0] first_sub;
    priority_ray = find_priority_ray();
    replay_address.delete();
    replay_data.delete();

    // Rewrite the first ray's sub-triangle ahead of the others
    if (priority_ray >= 0) begin
      first_sub = cases[priority_ray][343:336];
      for (int half = 0; half < 2; half++) begin
        replay_address.push_back({first_sub, half[0]});
        replay_data.push_back(height_image[{first_sub, half[0]}]);
      end
    end
    for (int address = 0; address < 512; address++) begin
      if (height_written[address] && !(priority_ray >= 0 && address[8:1] == first_sub)) begin
        replay_address.push_back(address[8:0]);
        replay_data.push_back(height_image[address]);
      end
    end

    if (priority_ray >= 0) begin
      note($sformatf("offering ray %04h and %0d height rewrites from the first cycle after the reset",
                     cases[priority_ray][359:344], replay_address.size()));
    end else begin
      note($sformatf("no ray fits the first cycle after the reset, offering %0d height rewrites", replay_address.size()));
    end
  endfunction

  function automatic void release_compute_reset();
    rst_n = 1'b1;
    reset_asserted = 1'b0;
    release_cycle = cycle;
    release_time = $realtime;
    ray_ready_seen = 1'b0;
    height_ready_seen = 1'b0;
    ray_ready_deadline = $realtime + 20 * RING_PERIOD_NS;

    // Drop rays in flight
    if (first_release_done) begin
      for (int tag = 0; tag < 65536; tag++) begin
        if (tag_state[tag] == TAG_OUTSTANDING) begin
          tag_state[tag] = TAG_DROPPED;
          outstanding--;
          dropped++;
        end
      end
    end

    // Restart the counts that the ring counters follow
    for (int kind = 0; kind < 3; kind++) begin
      event_base[kind] = event_count[kind];
    end
    hits_since_reset = 0;
    timeouts_since_reset = 0;
    steps_least = 0;
    steps_most = 0;

    // Start the collector's pointer again at tile 0
    arbiter_last = POINTER_RESET;

    if (first_release_done) begin
      note($sformatf("rst_n released after %0d cycles, %0d rays dropped so far", cycle - reset_start_cycle, dropped));
      prepare_replay();
    end
    first_release_done = 1'b1;
  endfunction

  function automatic void update_compute_reset();
    if (reset_asserted) begin
      reset_cycles_left--;
      if (reset_cycles_left == 0) begin
        release_compute_reset();
      end
    end else if (reset_request_cycles > 0) begin
      rst_n = 1'b0;
      reset_asserted = 1'b1;
      reset_start_cycle = cycle;
      reset_cycles_left = reset_request_cycles;
      reset_request_cycles = 0;
      note($sformatf("rst_n asserted for %0d cycles with %0d rays outstanding", reset_cycles_left, outstanding));
    end
  endfunction

  // The synchronizer lets outputs run on for three cycles after the pin falls and after it rises
  function automatic void check_reset_outputs();
    if (cycle >= reset_start_cycle + 3 && (reset_asserted || cycle <= release_cycle + 3) && ray_ready) begin
      fail("ray_ready high during a compute reset");
    end
    if (cycle >= reset_start_cycle + 3 && reset_asserted && height_ready) begin
      fail("height_ready high during a compute reset");
    end
    if (reset_asserted || release_cycle < 0) begin
      return;
    end

    // Check the readies come back
    if (height_ready) begin
      height_ready_seen = 1'b1;
    end
    if (cycle == release_cycle + 4 && !height_ready_seen) begin
      fail("height_ready still low in the fifth cycle after the compute reset");
    end
    if (ray_ready && !ray_ready_seen) begin
      ray_ready_seen = 1'b1;
      ray_ready_rise_time = $realtime;
    end
    if (!ray_ready_seen && $realtime > ray_ready_deadline) begin
      fail("ray_ready still low 20 ring cycles after the compute reset");
      ray_ready_seen = 1'b1;
      ray_ready_rise_time = $realtime;
    end
  endfunction

  // Clock domain

  function automatic void clock_step();
    update_compute_reset();
    check_reset_outputs();
    handle_result_port();
    drive_inputs();
  endfunction

  task automatic clock_domain_loop();
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      cycle++;
      clock_step();
    end
  endtask

  // Ring

  function automatic bit is_register_read(input logic [39:0] packet);
    return packet[39:38] == OP_READ && packet[37:32] <= REG_CYCLES;
  endfunction

  function automatic void check_register_bits(input logic [5:0] address, input logic [31:0] value);
    if (address == REG_TIMEOUT && value[31:8] != 0) begin
      fail($sformatf("TIMEOUT reads %08h with bits above 7 set", value));
    end
    if (address == REG_STATUS && value[31:2] != 0) begin
      fail($sformatf("STATUS reads %08h with bits above 1 set", value));
    end
    if (address == REG_ENABLE && enable_reset_known && (value & ~enable_reset_value) != 0) begin
      fail($sformatf("ENABLE reads %08h with bits set above the tiles", value));
    end
    if (address == REG_PEAK && tiles > 0 && value > tiles) begin
      fail($sformatf("PEAK reads %0d with %0d tiles", value, tiles));
    end
  endfunction

  // Every packet leaves exactly two ring cycles after it was sent
  function automatic void check_ring_output(input int slot);
    logic [39:0] packet;
    int index;
    if (!ring_sent_valid[slot] || !ring_sent_expected[slot]) begin
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid high with no packet due, data %010h", ring_out_data));
      end
      if (ring_sent_valid[slot] && ring_sent_sequence[slot] >= 0) begin
        index = ring_sent_sequence[slot] % RING_SLOTS;
        ring_reply_time[index] = $realtime;
        ring_reply_done[index] = 1'b1;
      end
      return;
    end

    packet = ring_sent_packet[slot];
    index = ring_sent_sequence[slot] % RING_SLOTS;
    if (!ring_out_valid) begin
      fail($sformatf("ring packet %010h did not leave two ring cycles after it arrived", packet));
    end else if (is_register_read(packet)) begin
      if (ring_out_data[39:32] != {OP_RESPONSE, packet[37:32]}) begin
        fail($sformatf("read %010h answered as %010h", packet, ring_out_data));
      end
      check_register_bits(packet[37:32], ring_out_data[31:0]);
    end else if (ring_out_data != packet) begin
      fail($sformatf("ring packet %010h left changed, as %010h", packet, ring_out_data));
    end
    ring_reply_data[index] = ring_out_data[31:0];
    ring_reply_time[index] = $realtime;
    ring_reply_done[index] = 1'b1;
  endfunction

  function automatic void update_ring_reset();
    case (ring_state)
      RING_QUIET: begin
        ring_state_left--;
        if (ring_state_left == 0) begin
          ring_state = RING_RESET;
          ring_state_left = ring_reset_length;
          ring_rst_n = 1'b0;
          ring_reset_start = ring_cycle;
          note($sformatf("ring_rst_n asserted for %0d ring cycles", ring_reset_length));
        end
      end
      RING_RESET: begin
        ring_state_left--;
        if (ring_state_left == 0) begin
          ring_state = RING_NORMAL;
          ring_rst_n = 1'b1;
          ring_release_cycle = ring_cycle;
        end
      end
      default: begin
        if (ring_reset_request > 0) begin
          ring_state = RING_QUIET;
          ring_state_left = 4;
          ring_reset_length = ring_reset_request;
          ring_reset_request = 0;
          ring_probe_pending = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void ring_step();
    int slot;
    int sequence_number;
    update_ring_reset();
    if (ring_release_cycle >= 0 && ring_cycle == ring_release_cycle + 1) begin
      ready_low_pending = 1'b1;
    end

    // Check the packet due now
    if (ring_cycle >= 4) begin
      check_ring_output(int'((ring_cycle + 2) % 4));
    end

    // Send the next packet
    slot = int'(ring_cycle % 4);
    ring_sent_valid[slot] = 1'b0;
    ring_in_valid = 1'b0;
    if (idle_noise) begin
      ring_in_data = noise();
    end
    if (ring_state == RING_RESET && ring_probe_pending && ring_cycle == ring_reset_start + 3) begin
      ring_probe_pending = 1'b0;
      ring_in_valid = 1'b1;
      ring_in_data = {OP_READ, REG_ENABLE, 32'd0};
      ring_sent_valid[slot] = 1'b1;
      ring_sent_expected[slot] = 1'b0;
      ring_sent_packet[slot] = ring_in_data;
      ring_sent_sequence[slot] = -1;
    end else if (ring_state == RING_NORMAL && ring_queue_packet.size() > 0) begin
      sequence_number = ring_queue_sequence.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue_packet.pop_front();
      ring_sent_valid[slot] = 1'b1;

      // The first edge after ring_rst_n rises still finds the synchronized reset asserted
      ring_sent_expected[slot] = ring_cycle != ring_release_cycle;
      ring_sent_packet[slot] = ring_in_data;
      ring_sent_sequence[slot] = sequence_number;
      ring_send_cycle[sequence_number % RING_SLOTS] = ring_cycle;
      if (sequence_number == timeout_write_sequence) begin
        timeout_sent[timeout_entries - 1] = $realtime;
      end
    end
  endfunction

  task automatic ring_domain_loop();
    forever begin
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY_NS);
      ring_cycle++;
      ring_step();
    end
  endtask

  // Ring accesses

  function automatic int ring_enqueue(input logic [39:0] packet);
    int sequence_number;
    sequence_number = ring_sequence;
    ring_sequence++;
    ring_reply_done[sequence_number % RING_SLOTS] = 1'b0;
    ring_queue_packet.push_back(packet);
    ring_queue_sequence.push_back(sequence_number);
    return sequence_number;
  endfunction

  task automatic ring_wait(input int sequence_number);
    while (!ring_reply_done[sequence_number % RING_SLOTS]) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] value, output real reply_time);
    int sequence_number;
    sequence_number = ring_enqueue({OP_READ, address, 32'd0});
    ring_wait(sequence_number);
    value = ring_reply_data[sequence_number % RING_SLOTS];
    reply_time = ring_reply_time[sequence_number % RING_SLOTS];
  endtask

  // Read every register in consecutive ring cycles
  task automatic ring_read_all(output logic [31:0] values [0:9], output real reply_times [0:9]);
    int sequence_numbers [0:9];
    for (int address = 0; address < 10; address++) begin
      sequence_numbers[address] = ring_enqueue({OP_READ, address[5:0], 32'd0});
    end
    ring_wait(sequence_numbers[9]);
    for (int address = 0; address < 10; address++) begin
      values[address] = ring_reply_data[sequence_numbers[address] % RING_SLOTS];
      reply_times[address] = ring_reply_time[sequence_numbers[address] % RING_SLOTS];
    end
  endtask

  // Write ENABLE or TIMEOUT and poll STATUS until the write has landed
  task automatic write_configuration(input logic [5:0] address, input logic [31:0] value);
    int write_sequence;
    int status_sequence;
    logic [31:0] status;
    real reply_time;
    real known_time;
    longint send_cycle;

    // Send the write with a STATUS read right behind it
    if (address == REG_TIMEOUT) begin
      timeout_value[timeout_entries] = value[7:0];
      timeout_sent[timeout_entries] = 1.0e30;
      timeout_known[timeout_entries] = 1.0e30;
      timeout_entries++;
    end
    write_sequence = ring_enqueue({OP_WRITE, address, value});
    if (address == REG_TIMEOUT) begin
      timeout_write_sequence = write_sequence;
    end
    status_sequence = ring_enqueue({OP_READ, REG_STATUS, 32'd0});
    ring_wait(status_sequence);
    send_cycle = ring_send_cycle[write_sequence % RING_SLOTS];
    if (!ring_reply_data[status_sequence % RING_SLOTS][1]) begin
      fail($sformatf("STATUS bit 1 clear in the ring cycle after a write to %02h", address));
    end

    // Poll until bit 1 clears
    status = 32'h2;
    known_time = 0.0;
    while (status[1]) begin
      ring_read(REG_STATUS, status, reply_time);
      known_time = reply_time;
      if (status[1] && ring_cycle - send_cycle > 18) begin
        fail($sformatf("write of %08h to %02h not landed 16 ring cycles after it was sent", value, address));
        break;
      end
    end
    if (address == REG_TIMEOUT) begin
      timeout_known[timeout_entries - 1] = known_time;
    end
    note($sformatf("wrote %08h to register %02h, STATUS clear %0d ring cycles later", value, address, ring_cycle - send_cycle));
  endtask

  // Counter checks

  // A counter read is less than 62 ns old, plus the read's own two cycles and the count's pipeline
  function automatic void check_count(input string name, input int kind, input logic [31:0] value, input real reply_time);
    int low;
    int high;
    low = count_events(kind, reply_time - 2 * RING_PERIOD_NS - COPY_AGE_NS - 16 * period_ns);
    high = count_events(kind, reply_time);
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
  endfunction

  function automatic void check_cycles(input logic [31:0] value, input real reply_time);
    int low;
    int high;
    low = $rtoi((reply_time - 2 * RING_PERIOD_NS - COPY_AGE_NS - release_time) / period_ns) - 8;
    high = $rtoi((reply_time - release_time) / period_ns) + 1;
    if (low < 0) begin
      low = 0;
    end
    if (value < low || value > high) begin
      fail($sformatf("CYCLES reads %0d, expected %0d to %0d", value, low, high));
    end
  endfunction

  task automatic check_counters_in_flight();
    logic [31:0] values [0:9];
    real reply_times [0:9];
    ring_read_all(values, reply_times);
    if (values[REG_ENABLE] != current_enable) begin
      fail($sformatf("ENABLE reads %08h, expected %08h", values[REG_ENABLE], current_enable));
    end
    if (values[REG_TIMEOUT] != current_timeout) begin
      fail($sformatf("TIMEOUT reads %0d, expected %0d", values[REG_TIMEOUT], current_timeout));
    end
    if (values[REG_STATUS] != 0) begin
      fail($sformatf("STATUS reads %08h during traffic", values[REG_STATUS]));
    end
    check_count("RAYS", EVENT_RAY, values[REG_RAYS], reply_times[REG_RAYS]);
    check_count("RESULTS", EVENT_RESULT, values[REG_RESULTS], reply_times[REG_RESULTS]);
    check_count("HEIGHTS", EVENT_HEIGHT, values[REG_HEIGHTS], reply_times[REG_HEIGHTS]);
    if (values[REG_BATCHES] > count_events(EVENT_RAY, reply_times[REG_BATCHES])) begin
      fail($sformatf("BATCHES reads %0d, more than the rays accepted", values[REG_BATCHES]));
    end
    if (values[REG_STEPS] > 16 * count_events(EVENT_RAY, reply_times[REG_STEPS])) begin
      fail($sformatf("STEPS reads %0d, more than 16 a ray", values[REG_STEPS]));
    end
    check_cycles(values[REG_CYCLES], reply_times[REG_CYCLES]);
    note($sformatf("registers in traffic: RAYS %0d RESULTS %0d HEIGHTS %0d BATCHES %0d STEPS %0d PEAK %0d CYCLES %0d",
                   values[REG_RAYS], values[REG_RESULTS], values[REG_HEIGHTS], values[REG_BATCHES],
                   values[REG_STEPS], values[REG_PEAK], values[REG_CYCLES]));
  endtask

  // With the block idle for 12 ring cycles every counter copy is exact
  task automatic check_final_counters();
    logic [31:0] values [0:9];
    real reply_times [0:9];
    int rays_counted;
    int results_counted;
    int heights_counted;
    repeat (12) @(posedge ring_clk);
    ring_read_all(values, reply_times);
    rays_counted = event_count[EVENT_RAY] - event_base[EVENT_RAY];
    results_counted = event_count[EVENT_RESULT] - event_base[EVENT_RESULT];
    heights_counted = event_count[EVENT_HEIGHT] - event_base[EVENT_HEIGHT];
    note($sformatf("registers at the end: ENABLE %08h walk limit %0d STATUS %0d RAYS %0d RESULTS %0d HEIGHTS %0d",
                   values[REG_ENABLE], values[REG_TIMEOUT], values[REG_STATUS], values[REG_RAYS],
                   values[REG_RESULTS], values[REG_HEIGHTS]));
    note($sformatf("registers at the end: BATCHES %0d STEPS %0d PEAK %0d CYCLES %0d",
                   values[REG_BATCHES], values[REG_STEPS], values[REG_PEAK], values[REG_CYCLES]));

    // Configuration and status
    if (values[REG_ENABLE] != current_enable) begin
      fail($sformatf("ENABLE reads %08h, expected %08h", values[REG_ENABLE], current_enable));
    end
    if (values[REG_TIMEOUT] != current_timeout) begin
      fail($sformatf("TIMEOUT reads %0d, expected %0d", values[REG_TIMEOUT], current_timeout));
    end
    if (values[REG_STATUS] != 0) begin
      fail($sformatf("STATUS reads %08h when idle", values[REG_STATUS]));
    end

    // Exact counts
    if (values[REG_RAYS] != rays_counted) begin
      fail($sformatf("RAYS reads %0d, expected %0d", values[REG_RAYS], rays_counted));
    end
    if (values[REG_RESULTS] != results_counted) begin
      fail($sformatf("RESULTS reads %0d, expected %0d", values[REG_RESULTS], results_counted));
    end
    if (values[REG_HEIGHTS] != heights_counted) begin
      fail($sformatf("HEIGHTS reads %0d, expected %0d", values[REG_HEIGHTS], heights_counted));
    end

    // Plausible batches and steps
    if (values[REG_BATCHES] > rays_counted || values[REG_BATCHES] * tiles < rays_counted) begin
      fail($sformatf("BATCHES reads %0d for %0d rays on %0d tiles", values[REG_BATCHES], rays_counted, tiles));
    end
    if (values[REG_STEPS] < hits_since_reset + timeouts_since_reset || values[REG_STEPS] > 16 * results_counted) begin
      fail($sformatf("STEPS reads %0d for %0d results with %0d hits and %0d timeouts",
                     values[REG_STEPS], results_counted, hits_since_reset, timeouts_since_reset));
    end

    // Match the steps of the model's walks, a range where a ray's TIMEOUT is not known
    if (values[REG_STEPS] < steps_least || values[REG_STEPS] > steps_most) begin
      fail($sformatf("STEPS reads %0d, the model's walks of the returned rays make %0d to %0d",
                     values[REG_STEPS], steps_least, steps_most));
    end else begin
      note($sformatf("STEPS matches the model's walks, %0d to %0d", steps_least, steps_most));
    end

    if (hits_since_reset + timeouts_since_reset > 0 && values[REG_PEAK] == 0) begin
      fail("PEAK reads 0 after rays were walked");
    end
    check_cycles(values[REG_CYCLES], reply_times[REG_CYCLES]);
  endtask

  // Sequencing

  task automatic wait_rays(input int count);
    while (stream_rays_accepted < count && !stream_done) begin
      @(posedge clk);
    end
  endtask

  // Offer the whole file again, the previous pass having returned every result
  function automatic void restart_stream();
    for (int index = 0; index < CASE_WORDS; index++) begin
      item_taken[index] = 1'b0;
    end
    for (int tag = 0; tag < 65536; tag++) begin
      if (tag_state[tag] == TAG_RETURNED) begin
        tag_state[tag] = TAG_WAITING;
      end
    end
    stream_position = 0;
    gap_remaining = 0;
    stream_done = 1'b0;
  endfunction

  // Offer another case file to the idle block
  task automatic switch_file(input string name);
    wait_idle();
    load_cases(name);
    restart_stream();
    stream_rays_accepted = 0;
  endtask

  // With one sub-triangle and no gap, or with one tile, batch n holds rays n * size to n * size + size - 1
  function automatic void expect_batch_order(input int size);
    order_batch_size = size;
    order_by_runs = 1'b0;
    order_base = rays_accepted;
    order_open = 0;
    order_last = -1;
    order_reported = -1;
    for (int batch = 0; batch < CASE_WORDS; batch++) begin
      order_size[batch] = 0;
      order_returned[batch] = 0;
    end
  endfunction

  // With runs of one sub-triangle, none used again while its rays can still wait, a batch is a run
  // of rays cut at the size limit
  function automatic void expect_run_order(input int limit);
    expect_batch_order(limit);
    order_by_runs = 1'b1;
  endfunction

  task automatic allow_rays(input int count);
    ray_budget = (ray_budget < 0) ? count : ray_budget + count;
  endtask

  task automatic wait_budget();
    while (ray_budget > 0 && !stream_done) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    while (outstanding > 0 || replay_address.size() > 0 || priority_ray >= 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_for_completion();
    while (!stream_done) begin
      @(posedge clk);
    end
    wait_idle();
    note($sformatf("all results in, %0d rays accepted", rays_accepted));
  endtask

  // Learn the tile count from the reset value of ENABLE
  task automatic start_checks();
    logic [31:0] values [0:9];
    real reply_times [0:9];
    while (ring_state != RING_NORMAL || reset_asserted) begin
      @(posedge ring_clk);
    end
    repeat (16) @(posedge ring_clk);
    ring_read_all(values, reply_times);
    enable_reset_value = values[REG_ENABLE];
    enable_reset_known = 1'b1;
    tiles = popcount(enable_reset_value);
    current_enable = enable_reset_value;
    if (tiles == 0 || tiles == 32 || enable_reset_value != (32'd1 << tiles) - 1) begin
      fail($sformatf("ENABLE reset value %08h is not a mask of the low tiles", enable_reset_value));
    end
    if (values[REG_TIMEOUT] != 24) begin
      fail($sformatf("TIMEOUT reset value %0d, expected 24", values[REG_TIMEOUT]));
    end
    if (values[REG_STATUS] != 0) begin
      fail($sformatf("STATUS reads %08h after the start, expected 0", values[REG_STATUS]));
    end
    check_cycles(values[REG_CYCLES], reply_times[REG_CYCLES]);
    note($sformatf("%0d tiles, ENABLE %08h, walk limit %0d", tiles, enable_reset_value, values[REG_TIMEOUT]));
  endtask

  task automatic change_timeout(input logic [7:0] value);
    logic [31:0] readback;
    real reply_time;

    // Only the low byte is TIMEOUT, so the other bits must read back as zero
    write_configuration(REG_TIMEOUT, {24'h5A5A5A, value});
    current_timeout = value;
    ring_read(REG_TIMEOUT, readback, reply_time);
    if (readback != value) begin
      fail($sformatf("TIMEOUT reads %08h after writing %0d", readback, value));
    end
  endtask

  task automatic change_enable(input logic [31:0] value);
    logic [31:0] readback;
    real reply_time;
    write_configuration(REG_ENABLE, value);
    current_enable = value & enable_reset_value;
    ring_read(REG_ENABLE, readback, reply_time);
    if (readback != current_enable) begin
      fail($sformatf("ENABLE reads %08h after writing %08h", readback, value));
    end
  endtask

  // Offer a fixed number of rays to an idle block and count its batches
  task automatic count_batches(input int rays, output int offered, output int batches);
    logic [31:0] batches_before;
    logic [31:0] batches_after;
    real reply_time;
    ray_budget = 0;
    wait_idle();
    repeat (12) @(posedge ring_clk);
    ring_read(REG_BATCHES, batches_before, reply_time);
    ray_budget = rays;
    while (ray_budget > 0 && !stream_done) begin
      @(posedge clk);
    end
    offered = rays - ray_budget;
    wait_idle();
    repeat (12) @(posedge ring_clk);
    ring_read(REG_BATCHES, batches_after, reply_time);
    batches = batches_after - batches_before;
  endtask

  task automatic check_pass_through();
    int last;
    void'(ring_enqueue({OP_NONE, 6'h15, 32'hDEAD_BEEF}));
    void'(ring_enqueue({OP_RESPONSE, REG_RESULTS, 32'h1234_5678}));
    void'(ring_enqueue({OP_READ, 6'h0A, 32'h0BAD_F00D}));
    void'(ring_enqueue({OP_READ, 6'h3F, 32'h0000_0000}));
    void'(ring_enqueue({OP_WRITE, 6'h20, 32'hCAFE_0001}));
    void'(ring_enqueue({OP_WRITE, REG_RAYS, 32'hFFFF_FFFF}));
    void'(ring_enqueue({OP_WRITE, REG_STATUS, 32'hFFFF_FFFF}));
    void'(ring_enqueue({OP_WRITE, REG_PEAK, 32'h0000_0000}));
    last = ring_enqueue({OP_WRITE, REG_CYCLES, 32'h0000_0000});
    ring_wait(last);
    note("packets for other addresses and operations passed unchanged");
  endtask

  // Read CYCLES on both sides of another counter. The copy is refreshed as a whole, so equal CYCLES
  // values show that the counter between them comes from the same refresh as they do.
  task automatic read_with_cycles(input logic [5:0] address, output logic [31:0] cycles_value, output logic [31:0] value);
    int first;
    int middle;
    int last;
    for (int attempt = 0; attempt < 32; attempt++) begin
      first = ring_enqueue({OP_READ, REG_CYCLES, 32'd0});
      middle = ring_enqueue({OP_READ, address, 32'd0});
      last = ring_enqueue({OP_READ, REG_CYCLES, 32'd0});
      ring_wait(last);
      cycles_value = ring_reply_data[first % RING_SLOTS];
      value = ring_reply_data[middle % RING_SLOTS];
      if (ring_reply_data[last % RING_SLOTS] == cycles_value) begin
        return;
      end
    end
    fail($sformatf("no two CYCLES reads around register %02h came from one refresh", address));
  endtask

  // Runs

  // Partial batches go to the lowest enabled tiles, so some runs enable others to walk every tile
  task automatic run_file(input string name, input int tile_choice);
    load_cases(name);
    ray_budget = 0;
    offering = 1'b1;
    start_checks();
    case (tile_choice)
      TILES_UPPER: change_enable(enable_reset_value & ~((32'd1 << (tiles - 4)) - 1));
      default: ;
    endcase
    ray_budget = -1;
    wait_for_completion();
    check_final_counters();
  endtask

  // Walk the directed cases on every group of four tiles in turn
  task automatic run_directed();
    load_cases("directed");
    ray_budget = 0;
    offering = 1'b1;
    start_checks();
    for (int first = 0; first < tiles; first += 4) begin
      if (first > 0) begin
        ray_budget = 0;
        restart_stream();
      end
      change_enable(enable_reset_value & (32'hF << first));
      ray_budget = -1;
      wait_for_completion();
    end
    check_final_counters();
  endtask

  task automatic run_stalls();
    int size;
    int batches_expected;
    logic [31:0] batches_before;
    logic [31:0] batches_after;
    real reply_time;
    load_cases("stream");
    ready_mode = READY_STALLS;
    offering = 1'b1;
    start_checks();
    wait_rays(case_rays / 2);
    check_counters_in_flight();
    wait_for_completion();

    // Stream one sub-triangle to every tile, so that each batch is full and its rays are known
    ray_budget = 0;
    switch_file("order");
    change_enable(enable_reset_value);
    size = popcount(current_enable);
    repeat (12) @(posedge ring_clk);
    ring_read(REG_BATCHES, batches_before, reply_time);
    expect_batch_order(size);
    ready_mode = READY_WINDOWS;
    ray_budget = -1;
    wait_for_completion();

    // Check no batch went out short
    repeat (12) @(posedge ring_clk);
    ring_read(REG_BATCHES, batches_after, reply_time);
    batches_expected = (case_rays + size - 1) / size;
    note($sformatf("%0d rays in %0d batches of up to %0d, results in batch order", case_rays,
                   batches_after - batches_before, size));
    if (batches_after - batches_before != batches_expected) begin
      fail($sformatf("%0d rays of one sub-triangle, offered without a gap, took %0d batches on %0d tiles, not %0d",
                     case_rays, batches_after - batches_before, size, batches_expected));
    end
    note($sformatf("%0d result_ready windows", stall_windows));

    // Hold result_ready low until the stall has held the block full for a while
    switch_file("stream");
    expect_batch_order(0);
    hold_through_full_fifo();
    wait_for_completion();

    // Fill the FIFO's last entry, then toggle result_ready in every cycle
    ray_budget = 0;
    switch_file("stream");
    fill_last_fifo_entry();
    ready_mode = READY_TOGGLE;
    ray_budget = -1;
    wait_for_completion();
    note("result_ready toggled in every cycle through the stream");
    check_final_counters();
  endtask

  // Keep result_ready low through a full result FIFO. A batch has more results than the port
  // entries and the FIFO can take, so the stall must engage. The block must stop taking rays,
  // and every result must leave once result_ready rises.
  task automatic hold_through_full_fifo();
    longint low_cycle;
    int rays_before;
    int results_before;
    wait_rays(2 * tiles);
    ready_mode = READY_LOW;
    low_cycle = cycle;
    results_before = results_received;
    repeat (FULL_HOLD_CYCLES - FULL_QUIET_CYCLES) @(posedge clk);
    rays_before = rays_accepted;
    repeat (FULL_QUIET_CYCLES) @(posedge clk);
    if (rays_accepted != rays_before) begin
      fail($sformatf("%0d rays accepted in the last %0d cycles of a full result FIFO",
                     rays_accepted - rays_before, FULL_QUIET_CYCLES));
    end
    if (results_received != results_before) begin
      fail("a result moved while result_ready was low");
    end
    note($sformatf("result_ready low for %0d cycles with %0d rays outstanding, none accepted in the last %0d",
                   cycle - low_cycle, outstanding, FULL_QUIET_CYCLES));
    ready_mode = READY_ALWAYS;
  endtask

  // Park seven results on tile 0, then send two equal walks to tiles 0 and 1. Both results are
  // granted before the stall acts, so the FIFO fills its last entry. Every result must wait at the
  // port until result_ready rises, and then leave once.
  task automatic fill_last_fifo_entry();
    int first;
    int second;
    int results_before;
    ray_budget = 0;
    wait_idle();
    ready_mode = READY_LOW;
    change_enable(enable_reset_value & 32'h0000_0001);
    while (outstanding < PARKED_RESULTS && !stream_done) begin
      send_ray();
    end
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);
    if (!find_walk_pair(FULL_WALK_DIFFERENCE, first, second)) begin
      fail("no pair of equal walks for the last FIFO entry");
      return;
    end

    // Send the pair as one batch
    results_before = results_received;
    change_enable(enable_reset_value & 32'h0000_0003);
    send_priority_ray(first);
    send_priority_ray(second);
    note($sformatf("walks of %0d cells, tags %04h and %04h, sent behind %0d parked results",
                   steps_default[cases[first][359:344]], cases[first][359:344], cases[second][359:344],
                   outstanding - 2));
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);

    // Check every result still waits, then let them all leave
    if (outstanding != FULL_PORT_RESULTS || results_received != results_before || !result_valid) begin
      fail($sformatf("%0d results outstanding and %0d left with result_ready low, expected %0d and none",
                     outstanding, results_received - results_before, FULL_PORT_RESULTS));
    end
    ready_mode = READY_ALWAYS;
    repeat (FULL_DRAIN_CYCLES) @(posedge clk);
    if (outstanding != 0) begin
      fail($sformatf("%0d of %0d results held with result_ready low had not left %0d cycles after it rose",
                     outstanding, FULL_PORT_RESULTS, FULL_DRAIN_CYCLES));
    end
    note($sformatf("%0d results held with result_ready low left once it rose", results_received - results_before));
    change_enable(enable_reset_value);
  endtask

  // Find two waiting rays of one sub-triangle whose walks differ by a number of cells. Both must
  // end without a timeout, and their heights must be written and not written again before them.
  function automatic bit find_walk_pair(input int difference, output int shorter, output int longer);
    logic [373:0] word;
    logic [373:0] other;
    bit touched [0:255];
    for (int index = 0; index < 256; index++) begin
      touched[index] = 1'b0;
    end
    for (int first = stream_position; first < stream_position + HELD_PAIR_WINDOW && first < CASE_WORDS; first++) begin
      word = cases[first];
      if (word[363:360] == CASE_END) begin
        break;
      end
      if (word[363:360] == CASE_HEIGHT) begin
        touched[word[264:257]] = 1'b1;
      end
      if (word[363:360] != CASE_RAY || item_taken[first] || touched[word[343:336]]
          || !height_written[{word[343:336], 1'b0}] || !height_written[{word[343:336], 1'b1}]
          || expected_default[word[359:344]][17:16] == 2'd2) begin
        continue;
      end
      for (int second = stream_position; second < first; second++) begin
        other = cases[second];
        if (other[363:360] == CASE_RAY && !item_taken[second] && other[343:336] == word[343:336]
            && expected_default[other[359:344]][17:16] != 2'd2) begin
          if (int'(steps_default[word[359:344]]) == int'(steps_default[other[359:344]]) + difference) begin
            shorter = second;
            longer = first;
            return 1'b1;
          end
          if (int'(steps_default[other[359:344]]) == int'(steps_default[word[359:344]]) + difference) begin
            shorter = first;
            longer = second;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Offer one ray out of stream order and wait until it is taken
  task automatic send_priority_ray(input int index);
    priority_ray = index;
    while (priority_ray >= 0) begin
      @(posedge clk);
    end
  endtask

  // Reset while a tile holds its result behind a stalled port. Seven results are parked on tile 0,
  // then a batch of two walks whose lengths differ by three cells goes to tiles 0 and 1. The shorter
  // walk's result raises the stall in the cycle in which the longer walk ends, so the second tile
  // holds its result, which must not leave after the reset.
  task automatic reset_with_held_result();
    int shorter;
    int longer;
    ray_budget = 0;
    wait_idle();
    ready_mode = READY_LOW;
    change_enable(enable_reset_value & 32'h0000_0001);
    while (outstanding < PARKED_RESULTS) begin
      send_ray();
    end
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);
    if (!find_walk_pair(HELD_WALK_DIFFERENCE, shorter, longer)) begin
      fail("no pair of walks for the held result");
      return;
    end
    change_enable(enable_reset_value & 32'h0000_0003);
    send_priority_ray(shorter);
    send_priority_ray(longer);
    note($sformatf("walks of %0d and %0d cells, tags %04h and %04h, sent behind %0d parked results",
                   steps_default[cases[shorter][359:344]], steps_default[cases[longer][359:344]],
                   cases[shorter][359:344], cases[longer][359:344], PARKED_RESULTS));
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);
    compute_reset(HELD_RESET_CYCLES, 1'b0, 1'b0, enable_reset_value);
    ray_budget = -1;
  endtask

  // Reset with exactly one port entry full, then with both entries full and two results in the FIFO
  // while the oldest result leaves in the collector's first cycle of reset. No result left behind
  // may leave after either reset.
  task automatic reset_at_port_entries();
    ray_budget = 0;
    wait_idle();
    ready_mode = READY_LOW;
    change_enable(enable_reset_value & 32'h0000_0001);
    send_ray();
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);
    if (outstanding != 1 || !result_valid || tag_state[result_data[15:0]] != TAG_OUTSTANDING) begin
      fail($sformatf("%0d results outstanding and result_valid %b before the reset with one port entry full",
                     outstanding, result_valid));
    end
    note($sformatf("tag %04h alone in the port entries", result_data[15:0]));
    compute_reset(HELD_RESET_CYCLES, 1'b0, 1'b0, current_enable);
    check_lone_result();

    // Park four results and take the oldest in the first cycle of reset
    ready_mode = READY_LOW;
    while (outstanding < ENTRY_RESET_RESULTS && !stream_done) begin
      send_ray();
    end
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);
    if (outstanding != ENTRY_RESET_RESULTS || !result_valid) begin
      fail($sformatf("%0d results outstanding and result_valid %b before the reset with a result leaving",
                     outstanding, result_valid));
    end
    take_in_reset = 1'b1;
    taken_in_reset = 1'b0;
    compute_reset(HELD_RESET_CYCLES, 1'b0, 1'b0, enable_reset_value);
    if (!taken_in_reset) begin
      fail("no result left in the collector's first cycle of reset");
    end
    check_lone_result();
    ray_budget = -1;
  endtask

  // Let the rays taken since the reset return, then send one ray alone. Its result leaves only if
  // the port's present and fill pointers came out of the reset in step.
  task automatic check_lone_result();
    longint sent_cycle;
    ray_budget = 0;
    wait_idle();
    if (stream_done) begin
      fail("no ray left in the stream for a lone result");
    end
    send_ray();
    sent_cycle = cycle;
    while (outstanding > 0 && cycle < sent_cycle + LONE_RESULT_CYCLES) begin
      @(posedge clk);
    end
    if (outstanding > 0) begin
      fail($sformatf("a lone result after the reset had not left %0d cycles after its ray", LONE_RESULT_CYCLES));
    end
  endtask

  // Offer the next ray of the stream and wait until it is taken
  task automatic send_ray();
    int accepted;
    accepted = stream_rays_accepted;
    allow_rays(1);
    while (stream_rays_accepted == accepted && !stream_done) begin
      @(posedge clk);
    end
  endtask

  // Return just before the clock step of a given cycle
  task automatic wait_for_cycle(input longint target);
    while (cycle + 1 < target) begin
      @(posedge clk);
    end
  endtask

  // Hold result_ready high until a number of results have left
  task automatic take_results(input int count);
    int target;
    target = results_received + count;
    driven_ready = 1'b1;
    while (results_received < target) begin
      @(posedge clk);
    end
    driven_ready = 1'b0;
  endtask

  // Stall in every phase around a broadcast, on one tile with six results parked. Each trial
  // sends a long walk and, a swept gap later, a probe ray on the other sub-triangle, so that the
  // walk's result raises the stall near the probe's broadcast. One result_ready pulse, a cycle
  // later in every other trial, ends the stall after an odd or an even number of cycles.
  task automatic run_broadcast();
    int trials;
    int gap;
    longint walk_cycle;
    longint probe_cycle;
    int last_ray;
    load_cases("broadcast");
    ready_mode = READY_DRIVEN;
    ray_budget = 0;
    offering = 1'b1;
    start_checks();
    change_enable(enable_reset_value & 32'h0000_0001);

    // Park results in the port entries and the FIFO, keeping the walk and probe pairs in step
    while (outstanding < FILE_PARKED_RESULTS) begin
      send_ray();
    end
    for (int index = 0; index < CASE_WORDS; index++) begin
      if (cases[index][363:360] == CASE_RAY) begin
        last_ray = index;
      end
    end
    priority_ray = last_ray;
    while (priority_ray >= 0) begin
      @(posedge clk);
    end
    repeat (PARK_SETTLE_CYCLES) @(posedge clk);
    note($sformatf("%0d results parked with result_ready low", outstanding));

    // Sweep the probe gap, with both pulse delays at each
    trials = (case_rays - PARKED_RESULTS) / 2;
    for (int trial = 0; trial < trials; trial++) begin
      gap = PROBE_GAP_FIRST + trial / 2;
      send_ray();
      walk_cycle = ray_accept_cycle;
      wait_for_cycle(walk_cycle + gap);
      send_ray();
      probe_cycle = ray_accept_cycle;
      wait_for_cycle(probe_cycle + PULSE_DELAY + trial % 2);
      take_results(1);

      // Let the probe's result arrive, then bring the parked count back
      repeat (TRIAL_TAIL_CYCLES) @(posedge clk);
      take_results(1);
      if (trial % 8 == 7) begin
        note($sformatf("%0d trials, probe gap up to %0d cycles", trial + 1, gap));
      end
    end

    // Drain and check, offering the walk whose probe was parked
    ready_mode = READY_RANDOM;
    ray_budget = -1;
    wait_for_completion();
    check_final_counters();
  endtask

  // Find the first ray at or after the stream position, and count the rays up to the next gap,
  // which opens the next repetition of batch_order
  function automatic void find_repetition(output int first, output int rays);
    int index;
    index = stream_position;
    first = -1;
    rays = 0;
    while (index < CASE_WORDS && cases[index][363:360] != CASE_END) begin
      if (cases[index][363:360] == CASE_GAP && first >= 0) begin
        break;
      end
      if (cases[index][363:360] == CASE_RAY && !item_taken[index]) begin
        if (first < 0) begin
          first = index;
        end
        rays++;
      end
      index++;
    end
  endfunction

  // Read BATCHES once the block has been idle for 12 ring cycles
  task automatic read_batches(output int value);
    logic [31:0] batches;
    real reply_time;
    wait_idle();
    repeat (12) @(posedge ring_clk);
    ring_read(REG_BATCHES, batches, reply_time);
    value = batches;
  endtask

  // Queue three set-up misses on P, sixteen rays on X whose fifth walks six cells, a walk of three
  // cells and a set-up miss on Y, and then rays of other sub-triangles, with every tile disabled
  // until ray_ready stays low. Once every tile is enabled, X's walk ends after the collector's
  // pointer has passed its tile, and it must still leave before either result of Y. Runs of one
  // sub-triangle and the round-robin trials follow.
  task automatic run_batch_order();
    int first;
    int rays;
    int batches_before;
    int batches_after;
    int batches_seen;
    int overtaken_before;
    int repetitions_overtaken;
    int low_cycles;
    int held;
    int settle;
    logic [7:0] sub_p;
    logic [7:0] sub_x;
    logic [7:0] sub_y;
    load_cases("batches");
    ready_mode = READY_ALWAYS;
    ray_budget = 0;
    offering = 1'b1;
    start_checks();
    while (heights_accepted < case_heights) begin
      @(posedge clk);
    end
    note($sformatf("%0d height writes accepted", heights_accepted));
    trace_batches_x = (16 + tiles - 1) / tiles;
    repetitions_overtaken = 0;

    read_batches(batches_after);
    for (int repetition = 0; repetition < BATCH_ORDER_REPETITIONS; repetition++) begin
      batches_before = batches_after;
      change_enable(32'h0000_0000);
      find_repetition(first, rays);
      if (first < 0 || rays < 21) begin
        fail($sformatf("repetition %0d: %0d rays left in the case file", repetition, rays));
        break;
      end
      sub_p = cases[first][343:336];
      sub_x = cases[first + 3][343:336];
      sub_y = cases[first + 19][343:336];

      // Fill the block until ray_ready stays low
      expect_run_order(tiles);
      tracing = 1'b1;
      trace = "";
      overtaken_before = order_overtaken;
      allow_rays(rays);
      low_cycles = 0;
      while (low_cycles < BATCH_ORDER_LOW_CYCLES && ray_budget > 0) begin
        @(posedge clk);
        low_cycles = ray_ready ? 0 : low_cycles + 1;
      end
      held = rays_accepted - order_base;
      if (ray_budget == 0) begin
        fail($sformatf("repetition %0d: all %0d rays taken with every tile disabled", repetition, rays));
      end

      // Enable every tile and let the queued rays and the rest of the repetition go
      settle = $urandom_range(300, 200);
      repeat (settle) @(posedge clk);
      change_enable(32'h0000_FFFF);
      wait_budget();
      read_batches(batches_after);
      batches_seen = batches_after - batches_before;
      if (batches_seen != order_last + 1) begin
        fail($sformatf("repetition %0d: BATCHES counted %0d batches, the order of the rays gives %0d",
                       repetition, batches_seen, order_last + 1));
      end
      if (order_overtaken > overtaken_before) begin
        repetitions_overtaken++;
      end
      note($sformatf("repetition %0d, P %0d X %0d Y %0d, %0d rays taken with every tile disabled, %0d batches: %s",
                     repetition, sub_p, sub_x, sub_y, held, batches_seen, runs_of(trace)));
    end
    tracing = 1'b0;
    note($sformatf("results overtaken in %0d of %0d repetitions", repetitions_overtaken, BATCH_ORDER_REPETITIONS));

    // Runs of one sub-triangle with result_ready at random
    batches_before = batches_after;
    expect_run_order(tiles);
    overtaken_before = order_overtaken;
    ready_mode = READY_RANDOM;
    find_repetition(first, rays);
    allow_rays(rays);
    wait_budget();
    read_batches(batches_after);
    batches_seen = batches_after - batches_before;
    note($sformatf("%0d rays in runs of one sub-triangle, %0d batches, %0d results overtook a batch",
                   rays_accepted - order_base, batches_seen, order_overtaken - overtaken_before));
    if (batches_seen != order_last + 1) begin
      fail($sformatf("BATCHES counted %0d batches for the runs, the order of the rays gives %0d",
                     batches_seen, order_last + 1));
    end

    // Send each round-robin trial to the idle block as one batch, with result_ready high
    ready_mode = READY_ALWAYS;
    for (int trial = 0; trial < ROUND_ROBIN_TRIALS; trial++) begin
      batches_before = batches_after;
      find_repetition(first, rays);
      if (first < 0) begin
        fail($sformatf("round-robin trial %0d: no rays left in the case file", trial));
        break;
      end
      expect_run_order(tiles);
      arbiter_open = 1'b1;
      allow_rays(rays);
      wait_budget();
      read_batches(batches_after);
      batches_seen = batches_after - batches_before;
      if (batches_seen != order_last + 1) begin
        fail($sformatf("round-robin trial %0d: BATCHES counted %0d batches, the order of the rays gives %0d",
                       trial, batches_seen, order_last + 1));
      end
      note($sformatf("round-robin trial %0d on sub-triangle %0d: tiles %s", trial, cases[first][343:336], arbiter_order));
    end
    arbiter_batch = -1;
    note($sformatf("round-robin order checked at %0d results of %0d batches, %0d out of order",
                   arbiter_checks, arbiter_batches, arbiter_misses));
    check_final_counters();
  endtask

  // One tile at a time, so that every batch holds one ray and results leave in arrival order
  task automatic run_heights();
    load_cases("heights");
    ray_budget = 0;
    offering = 1'b1;
    start_checks();
    change_enable(enable_reset_value & (32'd1 << (tiles - 1)));
    expect_batch_order(1);
    ray_budget = -1;
    wait_for_completion();

    // Climb out of surfaces on the same tile
    ray_budget = 0;
    switch_file("rising");
    expect_batch_order(1);
    ray_budget = -1;
    wait_for_completion();

    // Round products at ties on tile 3
    ray_budget = 0;
    switch_file("ties");
    change_enable(enable_reset_value & 32'h0000_0008);
    expect_batch_order(1);
    ray_budget = -1;
    wait_for_completion();
    check_final_counters();
  endtask

  // Pace the rays so that every change meets traffic and leaves rays for the next
  task automatic run_ring();
    int offered;
    int batches;
    int results_before;
    int rays_before;
    load_cases("timeout");
    ready_mode = READY_ALWAYS;
    ray_budget = 24;
    offering = 1'b1;
    start_checks();
    check_pass_through();
    check_counters_in_flight();
    wait_budget();

    // Change TIMEOUT in traffic, then let rays run at the new value alone
    allow_rays(40);
    change_timeout(alternate_timeout);
    repeat (GATHER_MARGIN_CYCLES) @(posedge clk);
    allow_rays(40);
    check_counters_in_flight();
    wait_budget();
    wait_idle();
    allow_rays(24);
    change_timeout(8'd24);
    repeat (GATHER_MARGIN_CYCLES) @(posedge clk);
    allow_rays(24);
    check_counters_in_flight();
    wait_budget();
    note($sformatf("%0d results differ between the two TIMEOUT values and were checked at the alternate alone",
                   alternate_only));
    if (alternate_only == 0) begin
      fail("no result was checked at the alternate TIMEOUT alone");
    end

    // Four tiles, then one
    change_enable(32'h0000_00F0);
    count_batches(12, offered, batches);
    note($sformatf("ENABLE 000000f0: %0d rays in %0d batches", offered, batches));
    if (offered == 0 || batches * 4 < offered || batches > offered) begin
      fail($sformatf("%0d rays took %0d batches on four tiles", offered, batches));
    end
    change_enable(32'h0000_0001);
    count_batches(12, offered, batches);
    note($sformatf("ENABLE 00000001: %0d rays in %0d batches", offered, batches));
    if (offered == 0 || batches != offered) begin
      fail($sformatf("%0d rays took %0d batches on one tile", offered, batches));
    end

    // No tile at all, so the queue fills and ray_ready falls
    change_enable(32'h0000_0000);
    ray_budget = -1;
    repeat (300) @(posedge clk);
    results_before = results_received;
    repeat (200) @(posedge clk);
    rays_before = rays_accepted;
    repeat (200) @(posedge clk);
    if (results_received != results_before) begin
      fail($sformatf("%0d results left while every tile was disabled", results_received - results_before));
    end
    if (!stream_done && rays_accepted != rays_before) begin
      fail($sformatf("rays still taken 500 cycles after every tile was disabled, %0d waiting", outstanding));
    end
    note($sformatf("every tile disabled: no result in 400 cycles, %0d rays waiting", outstanding));

    // All tiles again
    change_enable(32'hFFFF_FFFF);
    wait_for_completion();

    // Leave an edge on the step that reaches TIMEOUT, so that a walk carried past the edge times out
    ray_budget = 0;
    switch_file("edges");
    change_timeout(alternate_timeout);
    repeat (GATHER_MARGIN_CYCLES) @(posedge clk);
    ray_budget = -1;
    wait_for_completion();
    change_timeout(8'd24);
    check_final_counters();
  endtask

  task automatic compute_reset(input int length, input bit hold_results, input bit read_during,
                               input logic [31:0] enable_during);
    logic [31:0] values [0:9];
    real reply_times [0:9];
    logic [31:0] value;
    real reply_time;
    int write_sequence;

    // Fill every stage behind a stalled result port, so that the reset finds work everywhere
    if (hold_results) begin
      ready_mode = READY_LOW;
      repeat (200) @(posedge clk);
    end
    reset_request_cycles = length;
    while (!reset_asserted) begin
      @(posedge clk);
    end

    // Read the cleared copy
    if (read_during) begin
      repeat (12) @(posedge ring_clk);
      ring_read_all(values, reply_times);
      if (!reset_asserted) begin
        fail("compute reset ended before the ring reads");
      end
      if (values[REG_STATUS][0] != 1'b1) begin
        fail($sformatf("STATUS reads %08h during a compute reset", values[REG_STATUS]));
      end
      for (int address = REG_RAYS; address <= REG_CYCLES; address++) begin
        if (values[address] != 0) begin
          fail($sformatf("register %02h reads %0d during a compute reset", address, values[address]));
        end
      end
      note("ring reads during the compute reset answered from the cleared copy");
    end

    // Enable other tiles, so that tiles loaded before the reset are left out of the batches after it.
    // The write cannot land while the compute domain is in reset, so STATUS is not polled here.
    if (enable_during != current_enable) begin
      write_sequence = ring_enqueue({OP_WRITE, REG_ENABLE, enable_during});
      ring_wait(write_sequence);
      current_enable = enable_during & enable_reset_value;
      if (!reset_asserted) begin
        fail("compute reset ended before the ENABLE write");
      end
    end

    // Wait for ray_ready
    while (reset_asserted) begin
      @(posedge clk);
    end
    ready_mode = READY_RANDOM;
    while (!ray_ready_seen) begin
      @(posedge clk);
    end
    note($sformatf("ray_ready rose %0d cycles after rst_n was released",
                   $rtoi((ray_ready_rise_time - release_time) / period_ns)));

    // Check the configuration survived
    ring_read(REG_ENABLE, value, reply_time);
    if (value != current_enable) begin
      fail($sformatf("ENABLE reads %08h after a compute reset, expected %08h", value, current_enable));
    end
    ring_read(REG_TIMEOUT, value, reply_time);
    if (value != current_timeout) begin
      fail($sformatf("TIMEOUT reads %0d after a compute reset", value));
    end
  endtask

  // Four tiles, so that every batch loads each of them before the held reset
  task automatic run_reset_clk();
    load_cases("stream");
    offering = 1'b1;
    start_checks();
    change_enable(enable_reset_value & 32'h0000_00F0);

    // Long reset, a pulse of three cycles, a reset while a tile holds its result, and resets at the
    // port entries
    wait_rays(case_rays * 30 / 100);
    compute_reset(300, 1'b1, 1'b1, enable_reset_value);
    repeat (8) @(posedge ring_clk);
    check_counters_in_flight();
    wait_rays(case_rays * 65 / 100);
    compute_reset(3, 1'b0, 1'b0, current_enable);
    repeat (8) @(posedge ring_clk);
    check_counters_in_flight();

    reset_with_held_result();
    repeat (8) @(posedge ring_clk);
    check_counters_in_flight();

    reset_at_port_entries();
    repeat (8) @(posedge ring_clk);
    check_counters_in_flight();

    wait_for_completion();
    check_final_counters();
  endtask

  task automatic run_reset_ring();
    int early_read;
    int enable_read;
    int timeout_read;
    load_cases("stream");
    offering = 1'b1;
    start_checks();

    // Reset the ring stop with one tile disabled
    wait_rays(case_rays * 40 / 100);
    change_enable(enable_reset_value >> 1);
    ring_reset_request = 6;
    early_read = ring_enqueue({OP_READ, REG_TIMEOUT, 32'd0});
    enable_read = ring_enqueue({OP_READ, REG_ENABLE, 32'd0});
    timeout_read = ring_enqueue({OP_READ, REG_TIMEOUT, 32'd0});
    ring_wait(timeout_read);

    // Check the packets on the first two edges after the reset
    if (ring_send_cycle[early_read % RING_SLOTS] != ring_release_cycle) begin
      fail($sformatf("the packet for the first edge after the ring reset went in ring cycle %0d, not %0d",
                     ring_send_cycle[early_read % RING_SLOTS], ring_release_cycle));
    end
    if (ring_send_cycle[enable_read % RING_SLOTS] != ring_release_cycle + 1) begin
      fail($sformatf("the packet for the second edge after the ring reset went in ring cycle %0d, not %0d",
                     ring_send_cycle[enable_read % RING_SLOTS], ring_release_cycle + 1));
    end
    if (ring_reply_data[enable_read % RING_SLOTS] != enable_reset_value) begin
      fail($sformatf("ENABLE reads %08h after a ring reset", ring_reply_data[enable_read % RING_SLOTS]));
    end
    if (ring_reply_data[timeout_read % RING_SLOTS] != 24) begin
      fail($sformatf("TIMEOUT reads %0d after a ring reset", ring_reply_data[timeout_read % RING_SLOTS]));
    end
    current_enable = enable_reset_value;
    note($sformatf("ring reset: packet on the first edge dropped, reads after it gave ENABLE %08h and walk limit %0d",
                   ring_reply_data[enable_read % RING_SLOTS], ring_reply_data[timeout_read % RING_SLOTS]));

    wait_for_completion();
    check_final_counters();
  endtask

  task automatic run_workload();
    logic [31:0] start_cycles;
    logic [31:0] start_batches;
    logic [31:0] start_step_cycles;
    logic [31:0] start_steps;
    logic [31:0] end_cycles;
    logic [31:0] end_batches;
    logic [31:0] end_step_cycles;
    logic [31:0] end_steps;
    logic [31:0] peak;
    real reply_time;
    real batch_cycles;
    real mean_steps;
    load_cases("workload");
    ready_mode = READY_ALWAYS;
    idle_noise = 1'b0;
    offering = 1'b1;
    start_checks();
    $display("FIGURE tiles %0d", tiles);

    // Steady-state window from a quarter to three quarters of the rays
    wait_rays(case_rays / 4);
    read_with_cycles(REG_BATCHES, start_cycles, start_batches);
    read_with_cycles(REG_STEPS, start_step_cycles, start_steps);
    wait_rays(case_rays * 3 / 4);
    read_with_cycles(REG_BATCHES, end_cycles, end_batches);
    read_with_cycles(REG_STEPS, end_step_cycles, end_steps);
    if (stream_rays_accepted >= case_rays) begin
      fail("the steady-state window reached the drain");
    end
    note($sformatf("window: cycles %0d to %0d, batches %0d to %0d, steps %0d to %0d",
                   start_cycles, end_cycles, start_batches, end_batches, start_steps, end_steps));

    wait_for_completion();
    ring_read(REG_PEAK, peak, reply_time);
    if (end_batches == start_batches || end_step_cycles == start_step_cycles) begin
      fail("no batch started in the steady-state window");
    end else begin
      batch_cycles = real'(end_cycles - start_cycles) / real'(end_batches - start_batches);
      mean_steps = real'(end_steps - start_steps) / real'(end_step_cycles - start_step_cycles);
      $display("FIGURE batch_cycles %0.1f", batch_cycles);
      $display("FIGURE steps_per_cycle %0d", peak);
      $display("FIGURE mean_steps_per_cycle %0.2f", mean_steps);
      $display("FIGURE cycles %0d", cycle - release_cycle);
    end
    check_final_counters();
  endtask

  // Watchdog and clocks

  task automatic watchdog();
    int shown;
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("run still going after %0d cycles", CYCLE_LIMIT));
        end_run();
      end
      if (outstanding > 0 && cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        shown = 0;
        for (int tag = 0; tag < 65536 && shown < 5; tag++) begin
          if (tag_state[tag] == TAG_OUTSTANDING) begin
            fail($sformatf("no transfer for %0d cycles, tag %04h accepted at %0.3f ns has not left",
                           PROGRESS_LIMIT, tag, tag_accept_time[tag]));
            shown++;
          end
        end
        end_run();
      end
      if (offering && (!stream_done || replay_address.size() > 0 || priority_ray >= 0) && ray_budget != 0
          && cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles with the stream at item %0d", PROGRESS_LIMIT, stream_position));
        end_run();
      end
    end
  endtask

  task automatic drive_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic drive_ring_clock();
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    drive_delay_ns = period_ns / 8.0;
    timeout_value[0] = 24;
    timeout_sent[0] = 0.0;
    timeout_known[0] = 0.0;
    for (int kind = 0; kind < 3; kind++) begin
      event_count[kind] = 0;
      event_base[kind] = 0;
    end
    for (int address = 0; address < 512; address++) begin
      height_written[address] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      ring_sent_valid[slot] = 1'b0;
    end
    $display("[%s] clk %0.3f ns, ring_clk %0.1f ns, seed %0d", test_name, period_ns, RING_PERIOD_NS, seed);

    fork
      drive_clock();
      drive_ring_clock();
      clock_domain_loop();
      ring_domain_loop();
      watchdog();
    join_none

    case (test_name)
      "directed": run_directed();
      "random": run_file("random", TILES_UPPER);
      "heights": run_heights();
      "distinct": run_file("distinct", TILES_ALL);
      "stalls": run_stalls();
      "ring": run_ring();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "workload": run_workload();
      "broadcast": run_broadcast();
      "batch_order": run_batch_order();
      default: fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
