// Top-level testbench of ssb_top, self-checking against the model's test cases
module ssb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TX_SIZE = 1 << 17;
  localparam int RX_SIZE = 1 << 16;
  localparam int FRAME_LOG_SIZE = 256;
  localparam int MAX_FAILURES = 10;
  // A slice that was never loaded walks 2,560 words of arbitrary entries in
  // every frame, up to 10 us each with bank conflicts, so the idle limit
  // covers several such frames.
  localparam int WATCHDOG_IDLE_NS = 60000;
  localparam int RUN_LIMIT_NS = 1000000;
  localparam int SETTLE_CORE_CYCLES = 2000;
  localparam int READOUT_WORDS = 2048;

  // A reset takes effect two or three edges after its pin falls, and a
  // transfer in that window completes normally.
  localparam int RESET_SYNC_EDGES = 3;

  localparam logic [3:0] TYPE_KERNEL = 4'd1;
  localparam logic [3:0] TYPE_LISTS = 4'd2;
  localparam logic [3:0] TYPE_GEOMETRY = 4'd3;
  localparam logic [3:0] TYPE_CLEAR = 4'd4;
  localparam logic [3:0] TYPE_FRAME = 4'd5;
  localparam logic [3:0] TYPE_READOUT = 4'd6;

  typedef struct {
    int tx_first;
    int tx_end;
    int rx_first;
    int rx_end;
    int frames;
    int kernel_words_max;
  } case_span_t;

  // Ports
  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [63:0] in_data = 64'd0;
  wire in_ready;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire out_valid;
  wire [63:0] out_data;
  logic out_ready = 1'b1;
  wire [5:0] scan_out;

  ssb_top dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // Run arguments
  string test_name = "";
  int unsigned seed = 1;
  string expect_file = "expect.hex";

  // Clocks
  // The link clock starts 1.37 ns in. With 4000 and 943 ps coprime, the
  // rising edges of the two clocks pass through every relative phase.
  real core_period = 0.943;
  real link_period = 4.0;
  real core_start = 0.2;
  real link_start = 1.37;
  real core_high = 0.471;
  real link_high = 2.0;

  initial begin : clock_generator
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    fork
      begin
        #(core_start);
        forever begin
          core_clk = 1'b1;
          #(core_high);
          core_clk = 1'b0;
          #(core_period - core_high);
        end
      end
      begin
        #(link_start);
        forever begin
          link_clk = 1'b1;
          #(link_high);
          link_clk = 1'b0;
          #(link_period - link_high);
        end
      end
    join_none
  end

  // Failure reporting
  int failures = 0;
  bit run_done = 1'b0;

  task automatic end_run();
    if (run_done) begin
      return;
    end
    run_done = 1'b1;
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failure(s)", test_name, failures);
      $error("ssb_tb: %0d failure(s)", failures);
      $finish;
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(failures) begin
    if (failures >= MAX_FAILURES) begin
      end_run();
    end
  end

  // Pseudo-random numbers
  // Own xorshift generators keep every run identical across simulators and
  // independent of how a simulator seeds $urandom.
  int unsigned link_random_state = 32'h1234_5678;
  int unsigned core_random_state = 32'h8765_4321;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Stimulus and expected results
  // Cases load into the front of these buffers as a library. The words
  // sent, and the results expected, are copies appended behind it.
  logic [63:0] tx_word [TX_SIZE];
  bit tx_head [TX_SIZE];
  int tx_count = 0;
  logic [63:0] rx_word [RX_SIZE];
  bit rx_care [RX_SIZE];
  int rx_count = 0;

  function automatic logic [3:0] packet_type(input int index);
    return tx_word[index][63:60];
  endfunction

  function automatic int packet_end(input int index);
    return index + 1 + int'(tx_word[index][15:0]);
  endfunction

  // Header index of the n-th packet of one type (n from 0) in [first, last)
  function automatic int find_packet(input int first, input int last, input logic [3:0] kind, input int n);
    int index;
    int seen;
    index = first;
    seen = 0;
    while (index < last) begin
      if (packet_type(index) == kind) begin
        if (seen == n) begin
          return index;
        end
        seen++;
      end
      index = packet_end(index);
    end
    return -1;
  endfunction

  // Marks the headers of words [first, last) by following packet lengths
  task automatic mark_headers(input int first, input int last, input string origin);
    int index;
    for (int i = first; i < last; i++) begin
      tx_head[i] = 1'b0;
    end
    index = first;
    while (index < last) begin
      tx_head[index] = 1'b1;
      index = packet_end(index);
    end
    if (index != last) begin
      fail($sformatf("%s: the last packet runs %0d words past the end of the stream", origin, index - last));
    end
  endtask

  task automatic append_word(input logic [63:0] word);
    if (tx_count >= TX_SIZE) begin
      fail("stimulus buffer full");
      end_run();
    end
    tx_word[tx_count] = word;
    tx_head[tx_count] = 1'b0;
    tx_count++;
  endtask

  // Appends a copy of words [first, last), which must be whole packets
  task automatic append_copy(input int first, input int last);
    int start;
    start = tx_count;
    for (int i = first; i < last; i++) begin
      append_word(tx_word[i]);
    end
    mark_headers(start, tx_count, "copy");
  endtask

  task automatic append_expect_copy(input int first, input int last);
    for (int i = first; i < last; i++) begin
      if (rx_count >= RX_SIZE) begin
        fail("result buffer full");
        end_run();
      end
      rx_word[rx_count] = rx_word[i];
      rx_care[rx_count] = rx_care[i];
      rx_count++;
    end
  endtask

  // Appends a case's stream and results, and returns where the copy lies
  task automatic append_case(input case_span_t from, output case_span_t copy);
    copy = from;
    copy.tx_first = tx_count;
    copy.rx_first = rx_count;
    append_copy(from.tx_first, from.tx_end);
    append_expect_copy(from.rx_first, from.rx_end);
    copy.tx_end = tx_count;
    copy.rx_end = rx_count;
  endtask

  // Reads one hex value per line, skipping comment lines
  task automatic read_hex(input string path, input int target, output int count);
    int file;
    int status;
    string line;
    logic [63:0] value;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      end_run();
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "/" || line[0] == "#" || line[0] == "\n" || line[0] == " ") begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s: unreadable line '%s'", path, line));
        continue;
      end
      case (target)
        0: begin
          if (tx_count + count >= TX_SIZE) begin
            fail("stimulus buffer full");
            end_run();
          end
          tx_word[tx_count + count] = value;
        end
        1: begin
          if (rx_count + count >= RX_SIZE) begin
            fail("result buffer full");
            end_run();
          end
          rx_word[rx_count + count] = value;
        end
        default: begin
          rx_care[rx_count + count] = (value[3:0] != 4'd0);
        end
      endcase
      count++;
    end
    $fclose(file);
  endtask

  // Loads tests/cases/NAME into the library
  task automatic load_case(input string name, output case_span_t span);
    string folder;
    string line;
    string key;
    string kind;
    int file;
    int status;
    int value;
    int words;
    int results;
    int stream_count;
    int expect_count;
    int care_count;
    int packets_listed;
    int packet_number;
    int packet_first;
    int packet_length;
    int header;

    folder = {"tests/cases/", name};
    words = -1;
    results = -1;
    span.frames = -1;
    span.kernel_words_max = -1;
    packets_listed = 0;

    file = $fopen({folder, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/meta.txt", folder));
      end_run();
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        continue;
      end
      case (key)
        "words": words = value;
        "results": results = value;
        "frames": span.frames = value;
        "kernel_words_max": span.kernel_words_max = value;
        default: ;
      endcase
    end
    $fclose(file);
    if (words < 0 || results < 0 || span.frames < 0 || span.kernel_words_max < 0) begin
      fail($sformatf("%s/meta.txt lacks words, results, frames or kernel_words_max", folder));
      end_run();
    end

    span.tx_first = tx_count;
    span.rx_first = rx_count;
    read_hex({folder, "/stream.hex"}, 0, stream_count);
    read_hex({folder, "/", expect_file}, 1, expect_count);
    read_hex({folder, "/care.hex"}, 2, care_count);
    if (stream_count != words || expect_count != results || care_count != results) begin
      fail($sformatf("%s: %0d stream words, %0d results, %0d care digits against meta.txt %0d and %0d",
                     name, stream_count, expect_count, care_count, words, results));
      end_run();
    end
    tx_count += stream_count;
    rx_count += expect_count;
    span.tx_end = tx_count;
    span.rx_end = rx_count;
    mark_headers(span.tx_first, span.tx_end, name);

    // Packet list of meta.txt against the lengths in the stream
    file = $fopen({folder, "/meta.txt"}, "r");
    header = span.tx_first;
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if ($sscanf(line, "packet %d %s %d %d", packet_number, kind, packet_first, packet_length) != 4) begin
        continue;
      end
      packets_listed++;
      if (header >= span.tx_end || span.tx_first + packet_first != header || packet_end(header) != header + 1 + packet_length) begin
        fail($sformatf("%s: packet %0d of meta.txt (word %0d, length %0d) disagrees with the stream",
                       name, packet_number, packet_first, packet_length));
      end else begin
        header = packet_end(header);
      end
    end
    $fclose(file);
    if (packets_listed == 0 || header != span.tx_end) begin
      fail($sformatf("%s/meta.txt does not list every packet of the stream", folder));
    end
    $display("INFO case %s: %0d words, %0d packets, %0d results, %0d frames, kernel_words_max %0d",
             name, words, packets_listed, results, span.frames, span.kernel_words_max);
  endtask

  // A number that meta.txt of a case gives under a key of its own
  task automatic meta_number(input string name, input string key, output int value);
    string line;
    string found;
    int file;
    int status;
    int number;
    bit seen;
    seen = 1'b0;
    value = -1;
    file = $fopen({"tests/cases/", name, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s/meta.txt", name));
      end_run();
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if ($sscanf(line, "%s %d", found, number) == 2 && found == key) begin
        value = number;
        seen = 1'b1;
      end
    end
    $fclose(file);
    if (!seen) begin
      fail($sformatf("tests/cases/%s/meta.txt has no %s", name, key));
      end_run();
    end
  endtask

  // Reset and input port
  // Consecutive link edges that sampled the raw link reset low
  int link_low_edges = 0;
  bit link_reset_seen = 1'b0;

  int tx_next = 0;
  int tx_limit = 0;
  int tx_restart = 0;
  bit tx_rewind = 1'b0;
  bit tx_hold = 1'b0;
  int tx_gap_percent = 0;
  int tx_long_gap_permille = 0;
  int tx_gap_left = 0;
  bit tx_stall_seen = 1'b0;
  int tx_accepted = 0;
  int tx_accepted_in_reset = 0;
  int tx_packets = 0;
  longint unsigned progress = 0;

  // Accepted FRAME headers, for the frame period
  real frame_time [FRAME_LOG_SIZE];
  bit frame_waited [FRAME_LOG_SIZE];
  int frame_packet [FRAME_LOG_SIZE];
  int frames_accepted = 0;

  // First acceptance after a reset
  real link_release_time = 0.0;
  bit link_release_pending = 1'b0;
  int link_cycles_to_first = -1;
  bit check_first_after_core = 1'b0;

  always @(posedge link_clk) begin : link_side
    bit accepted;
    bit start;
    accepted = link_reset_seen && (in_valid === 1'b1) && (in_ready === 1'b1);

    // Port held while in reset
    if (link_rst_n === 1'b0 && link_low_edges >= RESET_SYNC_EDGES && in_ready !== 1'b0) begin
      fail($sformatf("in_ready is %b on link edge %0d of a link reset", in_ready, link_low_edges + 1));
    end
    if (link_reset_seen && $isunknown(in_ready)) begin
      fail("in_ready unknown after reset");
    end
    if (link_rst_n === 1'b0) begin
      link_low_edges++;
      if (link_low_edges > RESET_SYNC_EDGES) begin
        link_reset_seen = 1'b1;
      end
    end else begin
      link_low_edges = 0;
    end

    // Acceptance
    if (accepted) begin
      progress++;
      if (link_rst_n !== 1'b1) begin
        tx_accepted_in_reset++;
      end else begin
        if (tx_head[tx_next]) begin
          tx_packets++;
          if (packet_type(tx_next) == TYPE_FRAME && frames_accepted < FRAME_LOG_SIZE) begin
            frame_time[frames_accepted] = $realtime;
            frame_waited[frames_accepted] = tx_stall_seen;
            frame_packet[frames_accepted] = tx_packets;
            frames_accepted++;
          end
          tx_stall_seen = 1'b0;
        end
        if (link_release_pending) begin
          link_release_pending = 1'b0;
          link_cycles_to_first = int'($ceil(($realtime - link_release_time) / link_period));
        end
        tx_next++;
        tx_accepted++;
      end
    end else if (in_valid === 1'b1) begin
      tx_stall_seen = 1'b1;
    end

    // A core reset must leave the input port accepting on the first link edge
    if (check_first_after_core) begin
      check_first_after_core = 1'b0;
      if (!accepted) begin
        fail($sformatf("no transfer on the first link edge after a core reset (in_valid %b, in_ready %b)",
                       in_valid, in_ready));
      end
    end

    // Next word
    if (link_rst_n !== 1'b1 && tx_rewind) begin
      tx_next = tx_restart;
      in_valid <= (tx_next < tx_limit);
      in_data <= tx_word[tx_next];
      tx_gap_left = 0;
    end else if (link_rst_n !== 1'b1 && tx_hold) begin
      in_valid <= 1'b0;
    end else if (in_valid === 1'b1 && !accepted && link_rst_n === 1'b1) begin
      in_valid <= 1'b1;
    end else begin
      start = !tx_hold && tx_next < tx_limit;
      if (start && tx_gap_left > 0) begin
        tx_gap_left--;
        start = 1'b0;
      end else if (start && tx_gap_percent > 0) begin
        if (xorshift(link_random_state) % 1000 < tx_long_gap_permille) begin
          tx_gap_left = 10 + int'(xorshift(link_random_state) % 90);
          start = 1'b0;
        end else if (xorshift(link_random_state) % 100 < tx_gap_percent) begin
          start = 1'b0;
        end
      end
      in_valid <= start;
      if (start) begin
        in_data <= tx_word[tx_next];
      end
    end
  end

  // Reset and result port
  int core_low_edges = 0;
  bit core_reset_seen = 1'b0;

  int rx_next = 0;
  int rx_skip_to = -1;
  int ready_mode = 0;
  int ready_pattern = 0;
  int ready_left = 0;
  bit ready_hold = 1'b0;
  logic held_valid = 1'b0;
  logic [63:0] held_data = 64'd0;
  int out_in_link_reset = 0;
  real first_result_time = -1.0;

  always @(posedge core_clk) begin : core_side
    bit taken;
    int unsigned draw;

    // Nothing counts before the power-up reset has acted
    taken = core_reset_seen && (out_valid === 1'b1) && (out_ready === 1'b1);

    // Port held while in reset
    if (core_rst_n === 1'b0 && core_low_edges >= RESET_SYNC_EDGES && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b on core edge %0d of a core reset", out_valid, core_low_edges + 1));
    end
    if (core_reset_seen && $isunknown(out_valid)) begin
      fail("out_valid unknown after reset");
    end

    // Word held by out_ready
    if (held_valid && core_rst_n === 1'b1 && core_low_edges == 0) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid dropped before out_ready took the word");
      end else if (out_data !== held_data) begin
        fail($sformatf("out_data changed while held: %h became %h", held_data, out_data));
      end
    end
    held_valid = core_reset_seen && (out_valid === 1'b1) && (out_ready !== 1'b1);
    held_data = out_data;

    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      if (core_low_edges > RESET_SYNC_EDGES) begin
        core_reset_seen = 1'b1;
      end
    end else begin
      core_low_edges = 0;
    end

    // Compare
    if (taken) begin
      progress++;
      if (first_result_time < 0.0) begin
        first_result_time = $realtime;
      end
      if (link_rst_n === 1'b0) begin
        out_in_link_reset++;
      end
      if (rx_next >= rx_count) begin
        fail($sformatf("unexpected result word %h after the %0d expected", out_data, rx_count));
      end else if (rx_care[rx_next] && out_data !== rx_word[rx_next]) begin
        fail($sformatf("result %0d (f = %0d): expected %h, got %h", rx_next, rx_next % READOUT_WORDS,
                       rx_word[rx_next], out_data));
      end
      rx_next++;
    end
    if (rx_skip_to >= 0 && core_rst_n === 1'b1) begin
      rx_next = rx_skip_to;
      rx_skip_to = -1;
    end

    // out_ready for the next edge
    if (ready_hold) begin
      out_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      out_ready <= 1'b1;
    end else begin
      if (ready_left == 0) begin
        ready_pattern = int'(xorshift(core_random_state) % 4);
        ready_left = 8 + int'(xorshift(core_random_state) % 200);
      end
      ready_left--;
      draw = xorshift(core_random_state);
      case (ready_pattern)
        0: out_ready <= 1'b1;
        1: out_ready <= 1'b0;
        2: out_ready <= draw[7];
        default: out_ready <= (draw[9:8] != 2'b00);
      endcase
    end
  end

  // Watchdog
  initial begin : watchdog
    longint unsigned seen;
    real idle_since;
    seen = 0;
    idle_since = 0.0;
    forever begin
      #1000;
      if (progress != seen) begin
        seen = progress;
        idle_since = $realtime;
      end else if (!run_done && $realtime - idle_since > WATCHDOG_IDLE_NS) begin
        fail($sformatf("watchdog: no transfer for %0d ns (sent %0d of %0d words, received %0d of %0d results)",
                       WATCHDOG_IDLE_NS, tx_next, tx_limit, rx_next, rx_count));
        end_run();
      end
      if (!run_done && $realtime > RUN_LIMIT_NS) begin
        fail($sformatf("watchdog: run longer than %0d ns", RUN_LIMIT_NS));
        end_run();
      end
    end
  end

  // Sending starts behind the library
  int rx_first_sent = 0;

  task automatic start_sending();
    tx_next = tx_count;
    tx_limit = tx_count;
    tx_restart = tx_count;
    rx_next = rx_count;
    rx_first_sent = rx_count;
  endtask

  // Reset helpers
  // Reset edges are kept 3 ps or more away from any rising clock edge, so no
  // edge of the bench races a flip-flop's sampling.
  function automatic real clear_of_edges(input real at);
    real shifted;
    real core_offset;
    real link_offset;
    shifted = at;
    for (int attempt = 0; attempt < 8; attempt++) begin
      core_offset = shifted - core_start - core_period * $floor((shifted - core_start) / core_period);
      link_offset = shifted - link_start - link_period * $floor((shifted - link_start) / link_period);
      if (core_offset < 0.003 || core_period - core_offset < 0.003 || link_offset < 0.003 || link_period - link_offset < 0.003) begin
        shifted += 0.007;
      end else begin
        break;
      end
    end
    return shifted;
  endfunction

  task automatic wait_until(input real at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  function automatic real next_link_edge();
    return link_start + link_period * ($floor(($realtime - link_start) / link_period) + 1.0);
  endfunction

  function automatic real next_core_edge(input real after);
    return core_start + core_period * ($floor((after - core_start) / core_period) + 1.0);
  endfunction

  // Core reset low for the minimum of 8 core cycles
  task automatic core_reset_pulse(input real at);
    wait_until(clear_of_edges(at));
    core_rst_n = 1'b0;
    #(8.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  // Link reset low for the minimum of 4 link cycles
  task automatic link_reset_pulse(input real at);
    wait_until(clear_of_edges(at));
    link_rst_n = 1'b0;
    #(4.0 * link_period);
    link_rst_n = 1'b1;
    link_release_time = $realtime;
    link_release_pending = 1'b1;
  endtask

  // Both resets from power-up for the minimum of 32 ns with both clocks
  // running. The first word is offered from inside the reset, so it goes in
  // on the first edge that in_ready allows.
  // The design's own assertions are held off until the power-up reset has
  // reached every register, because they judge state that only reset defines.
  task automatic power_up();
    $assertoff;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    wait (link_low_edges >= RESET_SYNC_EDGES);
    tx_limit = tx_count;
    wait_until(clear_of_edges(32.0));
    $asserton;
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    link_release_time = $realtime;
    link_release_pending = 1'b1;
  endtask

  task automatic wait_sent(input int last);
    wait (tx_next >= last);
  endtask

  task automatic wait_results(input int last);
    wait (rx_next >= last);
  endtask

  function automatic real fraction(input real value);
    return value - $floor(value);
  endfunction

  // Golden-ratio sequences spread the reset phases evenly over all rounds
  function automatic real spread(input int index, input real step, input real offset);
    return fraction(offset + step * real'(index));
  endfunction

  // Tests

  // One case at full rate, every readout compared
  task automatic run_case(input string name);
    case_span_t source;
    case_span_t sent;
    load_case(name, source);
    start_sending();
    append_case(source, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);
  endtask

  // Steady-state frame period
  // An interval between FRAME headers counts when the interval before it
  // also ran from a FRAME header, and in_ready held the link back in both.
  // The FIFO then refills only as the broadcaster takes a frame on a
  // returned credit, so both headers went in a fixed time after a frame
  // left the slices.
  task automatic steady_intervals(output int intervals, output real longest, output real shortest);
    real interval;
    bit steady;
    string steady_note [2];
    steady_note[0] = "";
    steady_note[1] = " (steady state)";
    intervals = 0;
    longest = 0.0;
    shortest = 0.0;
    for (int i = 1; i < frames_accepted; i++) begin
      interval = frame_time[i] - frame_time[i - 1];
      steady = i >= 2 && frame_waited[i] && frame_waited[i - 1] &&
               frame_packet[i] == frame_packet[i - 1] + 1 && frame_packet[i - 1] == frame_packet[i - 2] + 1;
      $display("INFO FRAME header %0d accepted at %0.3f ns, %0.1f core cycles after the previous one%s",
               i, frame_time[i], interval / core_period, steady_note[steady]);
      if (steady) begin
        if (intervals == 0 || interval < shortest) begin
          shortest = interval;
        end
        if (interval > longest) begin
          longest = interval;
        end
        intervals++;
      end
    end
  endtask

  function automatic int core_cycles(input real interval);
    return int'($ceil(interval / core_period - 0.001));
  endfunction

  task automatic run_workload();
    case_span_t source;
    case_span_t sent;
    real longest;
    real shortest;
    int intervals;
    int frame_cycles;
    real stall_pct;

    load_case("workload", source);
    start_sending();
    append_case(source, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);

    steady_intervals(intervals, longest, shortest);
    if (frames_accepted != source.frames) begin
      fail($sformatf("%0d FRAME headers accepted, the case has %0d", frames_accepted, source.frames));
    end
    if (intervals == 0) begin
      fail("no steady-state frame interval, so the frame period cannot be measured");
    end else begin
      frame_cycles = core_cycles(longest);
      stall_pct = 100.0 * real'(frame_cycles - source.kernel_words_max) / real'(frame_cycles);
      $display("INFO %0d steady-state intervals, kernel_words_max %0d", intervals, source.kernel_words_max);
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE stall_pct %0.2f", stall_pct);
      $display("FIGURE frames_from_ns %0.0f", frame_time[0]);
      $display("FIGURE frames_to_ns %0.0f", first_result_time);
    end
  endtask

  // Frame trains of a case: first FRAME, count, and the issue cycles of the
  // slowest slice when no bank conflict can occur (0 otherwise)
  localparam int MAX_TRAINS = 16;
  int train_first [MAX_TRAINS];
  int train_frames [MAX_TRAINS];
  int train_words [MAX_TRAINS];
  int trains = 0;

  task automatic load_trains(input string name);
    string line;
    int file;
    int status;
    int first;
    int frames;
    int words;
    trains = 0;
    file = $fopen({"tests/cases/", name, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s/meta.txt", name));
      end_run();
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if ($sscanf(line, "train %d %d %d", first, frames, words) == 3 && trains < MAX_TRAINS) begin
        train_first[trains] = first;
        train_frames[trains] = frames;
        train_words[trains] = words;
        trains++;
      end
    end
    $fclose(file);
  endtask

  // Frame pace
  // Every frame of a train walks the same words, and the link sends faster
  // than the slices take them. The first two FRAMEs fill the two buffers and
  // the third waits for a credit, so from the fifth header on each header is
  // taken as a frame leaves the slices. Those intervals must all be equal,
  // give or take the link cycle that a header waits for, and where no bank
  // conflict can occur a frame takes exactly its issue cycles. A credit that
  // comes back late shows as a longer interval, and one of every two in a
  // train when only one frame parity is affected.
  localparam int PACED_FROM = 4;
  localparam int PACED_TRAIN_MIN = 6;

  task automatic check_pace();
    int checked;
    int last;
    real interval;
    real longest;
    real shortest;
    real limit;
    checked = 0;
    for (int t = 0; t < trains; t++) begin
      if (train_frames[t] < PACED_TRAIN_MIN) begin
        continue;
      end
      last = train_first[t] + train_frames[t] - 1;
      if (last >= frames_accepted) begin
        fail($sformatf("train %0d: %0d FRAME headers accepted, the train ends at FRAME %0d", t, frames_accepted, last));
        continue;
      end
      longest = 0.0;
      shortest = 0.0;
      for (int i = train_first[t] + PACED_FROM; i <= last; i++) begin
        interval = frame_time[i] - frame_time[i - 1];
        if (i == train_first[t] + PACED_FROM || interval < shortest) begin
          shortest = interval;
        end
        if (interval > longest) begin
          longest = interval;
        end
      end
      $display("INFO train %0d: FRAMEs %0d to %0d, paced intervals %0.1f to %0.1f core cycles, %0d issue cycles without conflicts",
               t, train_first[t], last, shortest / core_period, longest / core_period, train_words[t]);
      if (longest - shortest > link_period + core_period + 0.001) begin
        fail($sformatf("train %0d: paced FRAME intervals range from %0.1f to %0.1f core cycles, more than a link cycle apart",
                       t, shortest / core_period, longest / core_period));
      end
      limit = real'(train_words[t] + 1) * core_period + link_period;
      if (train_words[t] > 0 && longest > limit + 0.001) begin
        fail($sformatf("train %0d: a FRAME interval of %0.1f core cycles for frames of %0d issue cycles without a possible bank conflict",
                       t, longest / core_period, train_words[t]));
      end
      checked++;
    end
    if (checked == 0) begin
      fail("no train of back-to-back FRAMEs long enough to measure the pace");
    end
  endtask

  task automatic run_pace();
    case_span_t source;
    case_span_t sent;
    load_case("pace", source);
    load_trains("pace");
    start_sending();
    append_case(source, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);
    if (frames_accepted != source.frames) begin
      fail($sformatf("%0d FRAME headers accepted, the case has %0d", frames_accepted, source.frames));
    end
    check_pace();
  endtask

  // Paced trains under bank conflicts
  // The case gives the model's steady frame period of the slowest slice with
  // its conflict and credit stalls. A header waits for a link edge, so every
  // interval may be off by about a link cycle, and so may the span of the
  // whole train. A stall that the model does not make, or one that it makes
  // and the slice skips, adds up over the train until the span shows it.
  int paced_first [MAX_TRAINS];
  int paced_frames [MAX_TRAINS];
  int paced_cycles [MAX_TRAINS];
  int paced_trains = 0;

  task automatic load_paced(input string name);
    string line;
    int file;
    int status;
    int first;
    int frames;
    int cycles;
    paced_trains = 0;
    file = $fopen({"tests/cases/", name, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s/meta.txt", name));
      end_run();
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if ($sscanf(line, "paced %d %d %d", first, frames, cycles) == 3 && paced_trains < MAX_TRAINS) begin
        paced_first[paced_trains] = first;
        paced_frames[paced_trains] = frames;
        paced_cycles[paced_trains] = cycles;
        paced_trains++;
      end
    end
    $fclose(file);
    if (paced_trains == 0) begin
      fail($sformatf("tests/cases/%s/meta.txt has no paced train", name));
      end_run();
    end
  endtask

  task automatic check_paced_cycles(input int frame_offset);
    int first;
    int last;
    real expected;
    real interval;
    real span;
    real margin;
    margin = link_period + core_period + 0.001;
    for (int t = 0; t < paced_trains; t++) begin
      first = frame_offset + paced_first[t] + PACED_FROM;
      last = frame_offset + paced_first[t] + paced_frames[t] - 1;
      if (paced_frames[t] < PACED_TRAIN_MIN || last >= frames_accepted) begin
        fail($sformatf("paced train %0d: %0d FRAME headers accepted, the train of %0d ends at FRAME %0d",
                       t, frames_accepted, paced_frames[t], last));
        continue;
      end
      expected = real'(paced_cycles[t]) * core_period;
      for (int i = first; i <= last; i++) begin
        interval = frame_time[i] - frame_time[i - 1];
        if (interval < expected - margin || interval > expected + margin) begin
          fail($sformatf("paced train %0d: FRAME %0d came %0.1f core cycles after the one before, the model gives %0d",
                         t, i, interval / core_period, paced_cycles[t]));
        end
      end
      span = frame_time[last] - frame_time[first - 1];
      $display("INFO paced train %0d: FRAMEs %0d to %0d, %0.2f core cycles a frame on average, the model gives %0d",
               t, first, last, span / core_period / real'(last - first + 1), paced_cycles[t]);
      if (span < real'(last - first + 1) * expected - margin || span > real'(last - first + 1) * expected + margin) begin
        fail($sformatf("paced train %0d: %0d frames took %0.1f core cycles, the model gives %0d",
                       t, last - first + 1, span / core_period, (last - first + 1) * paced_cycles[t]));
      end
    end
  endtask

  function automatic int count_packets(input int first, input int last, input logic [3:0] kind);
    int count;
    count = 0;
    for (int index = first; index < last; index = packet_end(index)) begin
      if (packet_type(index) == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // Bank conflicts, then frames that fill the lane queues behind lane 0
  task automatic run_conflicts();
    case_span_t conflicts;
    case_span_t fill;
    case_span_t sent;
    int frames_before;
    load_case("conflicts", conflicts);
    load_case("queue_fill", fill);
    load_paced("queue_fill");
    frames_before = count_packets(conflicts.tx_first, conflicts.tx_end, TYPE_FRAME);
    start_sending();
    append_case(conflicts, sent);
    append_case(fill, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);
    if (frames_accepted != frames_before + fill.frames) begin
      fail($sformatf("%0d FRAME headers accepted, the cases have %0d", frames_accepted, frames_before + fill.frames));
    end
    check_paced_cycles(frames_before);
  endtask

  task automatic run_flow();
    case_span_t source;
    case_span_t sent;
    link_random_state ^= seed * 32'h9E37_79B9;
    core_random_state ^= seed * 32'h85EB_CA6B;
    void'(xorshift(link_random_state));
    void'(xorshift(core_random_state));
    tx_gap_percent = 30;
    tx_long_gap_permille = 20;
    ready_mode = 1;
    load_case("small", source);
    start_sending();
    append_case(source, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);
  endtask

  task automatic run_core_reset();
    case_span_t base;
    case_span_t tail;
    case_span_t sent;
    int frame_source;
    int kernel_source;
    int kernel_length;
    int candidate;
    bit [7:0] reloaded;
    int frame_copy;
    int kernel_copy;
    int readout_last;
    int held_readout;

    load_case("small", base);
    load_case("reset_tail", tail);
    frame_source = find_packet(base.tx_first, base.tx_end, TYPE_FRAME, 0);

    // Slices that reset_tail loads again
    reloaded = 8'd0;
    for (int index = tail.tx_first; index < tail.tx_end; index = packet_end(index)) begin
      if (packet_type(index) == TYPE_KERNEL || packet_type(index) == TYPE_LISTS) begin
        reloaded[tx_word[index][50:48]] = 1'b1;
      end
    end

    // The longest KERNEL of small for a slice that reset_tail does not reload
    kernel_source = -1;
    kernel_length = 0;
    for (int n = 0; n < 64; n++) begin
      candidate = find_packet(base.tx_first, base.tx_end, TYPE_KERNEL, n);
      if (candidate < 0) begin
        break;
      end
      if (!reloaded[tx_word[candidate][50:48]] && int'(tx_word[candidate][15:0]) > kernel_length) begin
        kernel_source = candidate;
        kernel_length = int'(tx_word[candidate][15:0]);
      end
    end
    if (frame_source < 0 || kernel_source < 0 || kernel_length < 40 || base.rx_end - base.rx_first < 2 * READOUT_WORDS) begin
      fail("small needs a FRAME, two readouts and a KERNEL of 40 words or more for a slice that reset_tail keeps");
      end_run();
    end
    start_sending();
    append_case(base, sent);
    readout_last = sent.rx_end - READOUT_WORDS;
    power_up();

    // During the last readout of small
    wait_sent(sent.tx_end);
    wait_results(readout_last + 700);
    core_reset_pulse($realtime + 0.35);
    if (rx_next >= sent.rx_end) begin
      fail("the readout ended before the core reset");
    end
    $display("INFO core reset in a readout, after %0d of its words", rx_next - readout_last);
    rx_skip_to = sent.rx_end;
    wait (rx_skip_to < 0);

    // CLEAR, a FRAME of small, that KERNEL again, then reset_tail
    append_word({TYPE_CLEAR, 60'd0});
    mark_headers(tx_count - 1, tx_count, "CLEAR");
    frame_copy = tx_count;
    append_copy(frame_source, packet_end(frame_source));
    kernel_copy = tx_count;
    append_copy(kernel_source, packet_end(kernel_source));
    append_case(tail, sent);
    $display("INFO KERNEL of slice %0d, %0d words, sent again", tx_word[kernel_source][50:48], kernel_length);
    tx_limit = tx_count;

    // Mid-FRAME, with the next word offered as the reset ends
    wait_sent(frame_copy + 24);
    core_reset_pulse(next_link_edge() + 1.3);
    check_first_after_core = 1'b1;

    // Mid-KERNEL
    wait_sent(kernel_copy + kernel_length / 2);
    core_reset_pulse(next_link_edge() + 2.9);
    check_first_after_core = 1'b1;

    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);

    // A word that out_ready holds is lost in a core reset. The READOUTs that
    // follow send the accumulators of reset_tail again.
    readout_last = sent.rx_end - READOUT_WORDS;
    held_readout = rx_count;
    append_word({TYPE_READOUT, 60'd0});
    mark_headers(tx_count - 1, tx_count, "READOUT");
    append_expect_copy(readout_last, readout_last + READOUT_WORDS);
    tx_limit = tx_count;
    wait_results(held_readout + 300);
    ready_hold = 1'b1;
    repeat (6) @(posedge core_clk);
    if (out_valid !== 1'b1) begin
      fail("no result word waiting for out_ready before the core reset");
    end
    $display("INFO core reset with a word held by out_ready, after %0d words of a readout", rx_next - held_readout);
    core_reset_pulse($realtime + 0.29);
    rx_skip_to = rx_count;
    wait (rx_skip_to < 0);
    repeat (6) @(posedge core_clk);
    if (out_valid !== 1'b0) begin
      fail("the word held by out_ready is still offered after the core reset");
    end
    ready_hold = 1'b0;

    append_word({TYPE_READOUT, 60'd0});
    mark_headers(tx_count - 1, tx_count, "READOUT");
    append_expect_copy(readout_last, readout_last + READOUT_WORDS);
    tx_limit = tx_count;
    wait_sent(tx_count);
    wait_results(rx_count);
  endtask

  // Sends what was appended, lets the parser read it, then a link reset
  localparam int PARSER_SETTLE_CYCLES = 24;

  task automatic cut_by_link_reset(input real offset);
    tx_limit = tx_count;
    tx_restart = tx_count;
    wait_sent(tx_count);
    repeat (PARSER_SETTLE_CYCLES) @(posedge core_clk);
    link_reset_pulse(next_link_edge() + offset);
  endtask

  task automatic run_link_reset();
    case_span_t base;
    case_span_t tail;
    case_span_t first_sent;
    int tail_frame;
    int frame_header;
    int kernel_header;
    int held_readout;
    int readout_last;
    int out_before;
    case_span_t cut;
    int geometry_header;
    int lists_header;
    int lists_words;

    load_case("small", base);
    load_case("reset_tail", tail);
    load_case("link_cut", cut);
    meta_number("link_cut", "lists_cut_words", lists_words);
    geometry_header = find_packet(cut.tx_first, cut.tx_end, TYPE_GEOMETRY, 0);
    lists_header = find_packet(cut.tx_first, cut.tx_end, TYPE_LISTS, 0);
    if (geometry_header < 0 || lists_header < 0 || lists_words < 1 || lists_words >= int'(tx_word[lists_header][15:0])) begin
      fail("link_cut needs a GEOMETRY and a LISTS cut inside its payload");
      end_run();
    end
    tail_frame = find_packet(tail.tx_first, tail.tx_end, TYPE_FRAME, 1);
    if (find_packet(base.tx_first, base.tx_end, TYPE_FRAME, 0) < 0 || base.rx_end - base.rx_first < 2 * READOUT_WORDS ||
        find_packet(tail.tx_first, tail.tx_end, TYPE_KERNEL, 0) < 0 || tail_frame < 0) begin
      fail("small needs a FRAME and two readouts, reset_tail a KERNEL and two FRAMEs");
      end_run();
    end

    // small, then reset_tail with whole packets behind its second FRAME that
    // a link reset must discard
    start_sending();
    append_case(base, first_sent);
    readout_last = first_sent.rx_end - READOUT_WORDS;
    frame_header = find_packet(first_sent.tx_first, first_sent.tx_end, TYPE_FRAME, 0);
    kernel_header = tx_count;
    append_copy(tail.tx_first, packet_end(tail_frame));
    append_word({TYPE_KERNEL, 60'd0});
    for (int n = 0; n < 12; n++) begin
      append_word({4'hF, 60'd0});
    end
    held_readout = tx_count;
    append_word({TYPE_READOUT, 60'd0});
    mark_headers(packet_end(tail_frame) - tail.tx_first + kernel_header, tx_count, "held packets");
    append_copy(packet_end(tail_frame), tail.tx_end);
    append_expect_copy(tail.rx_first, tail.rx_end);
    if (packet_end(kernel_header) - kernel_header < 8) begin
      fail("the first KERNEL of reset_tail is shorter than 7 words");
      end_run();
    end
    tx_rewind = 1'b1;
    power_up();

    // Mid-FRAME, with the parser inside the frame
    // 22 words in, every earlier packet has left the 16-word FIFO, so the
    // reset can only cut this frame.
    wait_sent(frame_header + 22);
    tx_restart = frame_header;
    link_reset_pulse(next_link_edge() + 0.61);
    wait (link_release_pending == 1'b0);
    $display("INFO link reset in a FRAME: %0d word(s) taken before in_ready fell, first transfer %0d link cycles after it",
             tx_accepted_in_reset, link_cycles_to_first);

    // During the last readout of small, with the KERNEL behind it held in the FIFO
    wait_results(readout_last + 300);
    if (tx_next <= kernel_header || tx_next >= packet_end(kernel_header) - 3) begin
      fail($sformatf("the KERNEL of reset_tail is not in flight at the second link reset (word %0d)", tx_next - kernel_header));
    end
    tx_restart = kernel_header;
    out_before = out_in_link_reset;
    link_reset_pulse(next_link_edge() + 2.23);
    wait (link_release_pending == 1'b0);
    $display("INFO link reset in a readout: %0d result words moved during it, first transfer %0d link cycles after it",
             out_in_link_reset - out_before, link_cycles_to_first);
    if (out_in_link_reset == out_before) begin
      fail("no result word moved while the link reset was held");
    end
    if (rx_next >= first_sent.rx_end) begin
      fail("the readout ended before the second link reset");
    end

    // Whole packets in the FIFO
    // An empty KERNEL waits in the parser until both frames before it are
    // walked, several hundred core cycles. The twelve one-word packets of an
    // unknown type keep the READOUT behind them in the FIFO, since the parser
    // reads no further than a few words past a waiting packet. The READOUT
    // must be discarded.
    wait_sent(held_readout + 1);
    tx_restart = held_readout + 1;
    link_reset_pulse(next_link_edge() + 0.37);
    wait (link_release_pending == 1'b0);
    $display("INFO link reset with a READOUT in the FIFO: first transfer %0d link cycles after it", link_cycles_to_first);

    wait_sent(tx_count);
    wait_results(rx_count);

    // GEOMETRY cut after its header, then LISTS cut inside its payload
    // Nothing is offered during these resets, and the slices are idle, so the
    // parser has read every word sent before each reset. The counts in those
    // words are written, and the GEOMETRY changes nothing.
    append_word(tx_word[geometry_header]);
    tx_head[tx_count - 1] = 1'b1;
    cut_by_link_reset(1.71);
    append_word(tx_word[lists_header]);
    tx_head[tx_count - 1] = 1'b1;
    for (int i = 1; i <= lists_words; i++) begin
      append_word(tx_word[lists_header + i]);
    end
    cut_by_link_reset(0.83);
    $display("INFO link resets after a GEOMETRY header and after %0d words of a LISTS", lists_words);

    append_copy(packet_end(lists_header), cut.tx_end);
    append_expect_copy(cut.rx_first, cut.rx_end);
    tx_limit = tx_count;
    wait_sent(tx_count);
    wait_results(rx_count);
  endtask

  task automatic run_both_resets();
    localparam int ROUNDS = 6;
    case_span_t base;
    case_span_t tail;
    case_span_t sent;
    int tail_readout;
    int disturb_first;
    int disturb_end;
    int trigger;
    int round_index;
    int link_cycles_apart;
    real link_assert;
    real core_assert;

    load_case("small", base);
    load_case("reset_tail", tail);
    tail_readout = find_packet(tail.tx_first, tail.tx_end, TYPE_READOUT, 0);
    if (tail_readout < 0) begin
      fail("reset_tail has no READOUT");
      end_run();
    end
    start_sending();
    append_case(base, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);

    for (int round = 0; round < ROUNDS; round++) begin
      round_index = (int'(seed) - 1) * ROUNDS + round;

      // reset_tail up to its READOUT is cut by the resets, then sent whole
      disturb_first = tx_count;
      append_copy(tail.tx_first, tail_readout);
      disturb_end = tx_count;
      tx_limit = disturb_end;
      trigger = disturb_first + 1 + int'(spread(round_index, 0.381966, 0.1) * real'(disturb_end - disturb_first - 2));
      wait_sent(trigger);

      // Link reset anywhere in a link cycle, the core reset from 2 link
      // cycles before it to 6 after, anywhere in a core cycle
      link_cycles_apart = (round_index % 9) - 2;
      link_assert = next_link_edge() + link_period * spread(round_index, 0.7548777, 0.3);
      core_assert = link_assert + link_period * real'(link_cycles_apart);
      while (core_assert < $realtime + 0.1) begin
        link_assert += link_period;
        core_assert += link_period;
      end
      core_assert = next_core_edge(core_assert) + core_period * spread(round_index, 0.618034, 0.05);
      link_assert = clear_of_edges(link_assert);
      core_assert = clear_of_edges(core_assert);
      $display("INFO round %0d: word %0d of %0d, link reset at %0.3f ns (link phase %0.2f), core reset %0.2f link cycles later (core phase %0.2f), %s reset ends first",
               round_index, tx_next - disturb_first, disturb_end - disturb_first, link_assert,
               fraction((link_assert - link_start) / link_period), (core_assert - link_assert) / link_period,
               fraction((core_assert - core_start) / core_period),
               core_assert + 8.0 * core_period < link_assert + 4.0 * link_period ? "core" : "link");
      tx_hold = 1'b1;
      fork
        link_reset_pulse(link_assert);
        core_reset_pulse(core_assert);
      join

      // First transfer right after the later release
      append_case(tail, sent);
      tx_next = sent.tx_first;
      tx_limit = sent.tx_end;
      link_release_time = $realtime;
      link_release_pending = 1'b1;
      tx_hold = 1'b0;
      wait_sent(sent.tx_end);
      wait_results(sent.rx_end);
      $display("INFO round %0d: first transfer %0d link cycles after both resets", round_index, link_cycles_to_first);
    end
  endtask

  // A slice that was never loaded holds arbitrary list counts. The bench
  // sends it the worst of them, 1,023 for every pixel, so its walk runs into
  // word 2,559 with pixels left, in every simulator and from any start.
  task automatic run_empty_slice();
    case_span_t source;
    case_span_t sent;
    bit [7:0] loaded;
    int unloaded;

    load_case("empty_slice", source);
    loaded = 8'd0;
    for (int index = source.tx_first; index < source.tx_end; index = packet_end(index)) begin
      if (packet_type(index) == TYPE_KERNEL || packet_type(index) == TYPE_LISTS) begin
        loaded[tx_word[index][50:48]] = 1'b1;
      end
    end
    unloaded = -1;
    for (int slice = 7; slice >= 0; slice--) begin
      if (!loaded[slice]) begin
        unloaded = slice;
      end
    end
    if (unloaded < 0) begin
      fail("empty_slice loads every slice");
      end_run();
    end
    $display("INFO slice %0d is never loaded and gets list counts of 1,023", unloaded);

    start_sending();
    append_word({TYPE_LISTS, 9'd0, 3'(unloaded), 32'd0, 16'd24});
    for (int word = 0; word < 24; word++) begin
      append_word({4'd0, {6{10'h3FF}}});
    end
    mark_headers(tx_count - 25, tx_count, "LISTS");
    append_case(source, sent);
    power_up();
    wait_sent(sent.tx_end);
    wait_results(sent.rx_end);
  endtask

  // Run selection
  initial begin : stimulus
    int unsigned seed_argument;
    string rounding;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("seed=%d", seed_argument)) begin
      seed = seed_argument;
    end

    // Lanes that round half to even compare against the model's other results
    if ($value$plusargs("rounding=%s", rounding)) begin
      if (rounding == "even") begin
        expect_file = "expect_even.hex";
      end else if (rounding != "up") begin
        fail($sformatf("unknown rounding '%s'", rounding));
        end_run();
      end
    end

    // The clock generator reads +period_ns at time 0
    #0.001;
    $display("INFO test %s, seed %0d, core_clk %0.3f ns, link_clk %0.3f ns", test_name, seed, core_period, link_period);
    case (test_name)
      "workload": run_workload();
      "flow": run_flow();
      "last_frame": run_case("last_frame");
      "empty_slice": run_empty_slice();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "both_resets": run_both_resets();
      "conflicts": run_conflicts();
      "packets": run_case("packets");
      "pace": run_pace();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        end_run();
      end
    endcase

    // Nothing more may come out
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    if (tx_next != tx_limit) begin
      fail($sformatf("%0d of %0d words sent", tx_next, tx_limit));
    end
    if (rx_next != rx_count) begin
      fail($sformatf("%0d of %0d results received", rx_next, rx_count));
    end
    $display("INFO %0d words sent, %0d results compared, %0.1f us simulated", tx_accepted, rx_next - rx_first_sent, $realtime / 1000.0);
    end_run();
  end

endmodule
