// ----------------------------------------------------------------------
// orx_tb.sv  Self-checking chip testbench of the receiver
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module orx_tb;
  import orx_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Chip
  // ----------------------------------------------------------------------
  logic        core_clk    = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_smp_n   = 1'b0;
  logic        rst_ring_n  = 1'b0;
  logic        smp_clk     = 1'b0;
  logic        smp_valid   = 1'b0;
  logic        smp_sop     = 1'b0;
  logic [1:0]  smp_elem    = 2'd0;
  logic        smp_q       = 1'b0;
  logic [15:0] smp_data    = 16'd0;
  logic        ring_clk    = 1'b0;
  logic        ring_in     = 1'b0;
  logic        ring_update = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = 8'd0;
  logic        bist_done;
  logic        bist_fail;
  logic        out_clk;
  logic        out_valid;
  logic        out_start;
  logic [15:0] out_data;
  logic        ring_out;
  logic [3:0]  scan_out;

  orx_chip dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_ring_n  (rst_ring_n),
    .smp_clk     (smp_clk),
    .smp_valid   (smp_valid),
    .smp_sop     (smp_sop),
    .smp_elem    (smp_elem),
    .smp_q       (smp_q),
    .smp_data    (smp_data),
    .ring_clk    (ring_clk),
    .ring_in     (ring_in),
    .ring_update (ring_update),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .ring_out    (ring_out),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run control and failure reporting
  // ----------------------------------------------------------------------
  string       test_name    = "";
  int          seed         = 1;
  int          failures     = 0;
  int          checks       = 0;
  real         deadline_ns  = 1.0e6;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % int'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_next() % 100000) / 100000.0;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (failures == 40)
      $display("BENCH FAIL %s: further failures are counted only", test_name);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    for (int slot = 0; slot < SLOTS; slot++)
      if (bits_judged[slot] > 0)
        $display("%s: case %s, %0d of %0d bits in error against the transmitted bits", test_name, case_name[slot],
                 bit_errors[slot], bits_judged[slot]);
    if (failures == 0) begin
      $display("%s: %0d checks, no failure", test_name, checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d failures in %0d checks", test_name, failures, checks);
      $error("%s failed", test_name);
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    forever begin
      #(10000.0);
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run still busy at %0.0f ns", deadline_ns));
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  real core_period  = 8.474;
  real smp_period   = 40.0;
  real ring_period  = 100.0;
  real core_phase   = 1.313;
  real smp_phase    = 3.137;
  real ring_phase   = 11.71;
  bit  phases_set   = 1'b0;
  bit  smp_stopped  = 1'b0;
  bit  ring_stopped = 1'b0;
  real smp_gap_ns   = 0.0;
  real ring_gap_ns  = 0.0;
  real core_edge_ns = 0.0;
  real smp_edge_ns  = 0.0;
  real ring_edge_ns = 0.0;
  longint cycle     = 0;

  // The generators wait for setup() to draw the phases, because initial blocks at time 0 run in no fixed order
  initial begin
    wait (phases_set);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // smp_clk stops low and restarts with a full low phase. A gap lengthens one low phase.
  initial begin
    wait (phases_set);
    #(smp_phase);
    forever begin
      #(smp_period / 2.0);
      if (!smp_clk && smp_gap_ns > 0.0) begin
        #(smp_gap_ns);
        smp_gap_ns = 0.0;
      end
      if (smp_clk || !smp_stopped)
        smp_clk = ~smp_clk;
    end
  end

  initial begin
    wait (phases_set);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      if (!ring_clk && ring_gap_ns > 0.0) begin
        #(ring_gap_ns);
        ring_gap_ns = 0.0;
      end
      if (ring_clk || !ring_stopped)
        ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_edge_ns = $realtime;
  end

  always @(posedge smp_clk)
    smp_edge_ns = $realtime;

  always @(posedge ring_clk)
    ring_edge_ns = $realtime;

  // First rising edge of core_clk after a given time, from the last edge and a steady period
  function automatic real core_edge_after(input real time_ns);
    return core_edge_ns + ($floor((time_ns - core_edge_ns) / core_period) + 1.0) * core_period;
  endfunction

  // Core edges after a time up to and including one on an edge
  function automatic int edges_between(input real from_ns, input real to_ns);
    return int'($ceil((to_ns - from_ns) / core_period - 0.001));
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // One longer low phase moves the later rising edges of smp_clk or ring_clk so that one of them
  // falls on a given time, which must be at least two periods ahead
  task automatic smp_edge_at(input real time_ns);
    real from_ns;
    @(posedge smp_clk);
    #0.5;
    from_ns    = smp_edge_ns;
    smp_gap_ns = (time_ns - from_ns) - smp_period * $floor((time_ns - from_ns) / smp_period);
  endtask

  task automatic ring_edge_at(input real time_ns);
    real from_ns;
    @(posedge ring_clk);
    #1.0;
    from_ns     = ring_edge_ns;
    ring_gap_ns = (time_ns - from_ns) - ring_period * $floor((time_ns - from_ns) / ring_period);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // ----------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------
  localparam int SLOTS        = 4;
  localparam int STIM_LINES   = 16384;
  localparam int EXPECT_WORDS = 8192;
  localparam int MAX_PACKETS  = 8;
  localparam logic [127:0] STIM_EMPTY = {4{32'hdead_beef}};

  localparam logic [3:0] BITS_EMPTY = 4'hf;
  localparam int         GUARD_LINES = 64;

  logic [127:0] stim_mem   [SLOTS * STIM_LINES];
  logic [15:0]  expect_mem [SLOTS * EXPECT_WORDS];
  logic [3:0]   bits_mem   [SLOTS * EXPECT_WORDS];
  logic [31:0]  packet_mem [SLOTS * 2 * MAX_PACKETS];
  logic [15:0]  best_mem   [SLOTS * MAX_PACKETS];
  logic [39:0]  settings_mem [SLOTS];

  string        case_root     = "tests/cases";
  string        case_name     [SLOTS];
  bit           case_bits     [SLOTS];
  int           bit_errors    [SLOTS];
  int           bits_judged   [SLOTS];
  int           case_lines    [SLOTS];
  int           case_packets  [SLOTS];
  int           packet_sop    [SLOTS][MAX_PACKETS];
  int           packet_blocks [SLOTS][MAX_PACKETS];
  int           packet_lines  [SLOTS][MAX_PACKETS];
  int           packet_expect [SLOTS][MAX_PACKETS];

  // packets.txt holds decimal numbers; read as hex, each digit is one nibble
  function automatic int from_decimal_digits(input logic [31:0] value);
    int result = 0;
    for (int digit = 7; digit >= 0; digit--)
      result = result * 10 + int'(value[4 * digit +: 4]);
    return result;
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder = {case_root, "/", name, "/"};
    logic [39:0] settings_file [1];
    int words;

    for (int line = 0; line < STIM_LINES; line++)
      stim_mem[slot * STIM_LINES + line] = STIM_EMPTY;
    for (int index = 0; index < 2 * MAX_PACKETS; index++)
      packet_mem[slot * 2 * MAX_PACKETS + index] = 32'hffff_ffff;
    for (int word = 0; word < EXPECT_WORDS; word++)
      bits_mem[slot * EXPECT_WORDS + word] = BITS_EMPTY;
    settings_file[0] = 40'hff_ffff_ffff;

    $readmemh({folder, "settings.hex"}, settings_file);
    $readmemh({folder, "stim.hex"}, stim_mem, slot * STIM_LINES);
    $readmemh({folder, "expect.hex"}, expect_mem, slot * EXPECT_WORDS);
    $readmemh({folder, "packets.txt"}, packet_mem, slot * 2 * MAX_PACKETS);
    $readmemh({folder, "best.hex"}, best_mem, slot * MAX_PACKETS);
    $readmemh({folder, "bits.hex"}, bits_mem, slot * EXPECT_WORDS);

    case_name[slot]    = name;
    settings_mem[slot] = settings_file[0];
    case_lines[slot]   = 0;
    while (case_lines[slot] < STIM_LINES && stim_mem[slot * STIM_LINES + case_lines[slot]] !== STIM_EMPTY)
      case_lines[slot]++;

    case_packets[slot] = 0;
    words = 0;
    for (int packet = 0; packet < MAX_PACKETS; packet++) begin
      if (packet_mem[slot * 2 * MAX_PACKETS + 2 * packet] !== 32'hffff_ffff) begin
        packet_sop[slot][packet]    = from_decimal_digits(packet_mem[slot * 2 * MAX_PACKETS + 2 * packet]);
        packet_blocks[slot][packet] = from_decimal_digits(packet_mem[slot * 2 * MAX_PACKETS + 2 * packet + 1]);
        packet_expect[slot][packet] = slot * EXPECT_WORDS + words;
        words += WORDS_PER_BLOCK * packet_blocks[slot][packet];
        case_packets[slot]++;
      end
    end
    for (int packet = 0; packet < case_packets[slot]; packet++)
      packet_lines[slot][packet] = (packet + 1 < case_packets[slot] ? packet_sop[slot][packet + 1] : case_lines[slot])
                                   - packet_sop[slot][packet];

    case_bits[slot]   = 1'b1;
    bit_errors[slot]  = 0;
    bits_judged[slot] = 0;
    for (int word = 0; word < words && case_bits[slot]; word++)
      case_bits[slot] = bits_mem[slot * EXPECT_WORDS + word] <= 4'd3;

    if (settings_file[0] === 40'hff_ffff_ffff || case_lines[slot] == 0 || case_packets[slot] == 0 || words > EXPECT_WORDS
        || !case_bits[slot]) begin
      fail($sformatf("case %s: files missing or unreadable", name));
      finish_run();
    end
    note($sformatf("case %s: settings %010h, %0d sample lines, %0d packets, %0d output words",
                   name, settings_mem[slot], case_lines[slot], case_packets[slot], words));
  endtask

  // ----------------------------------------------------------------------
  // Sample port driver
  // ----------------------------------------------------------------------
  // Queue word: {sop, elem[1:0], q, data[15:0]}
  localparam int PORT_DEPTH = 16;

  logic [19:0] port_queue [PORT_DEPTH];
  int          port_head        = 0;
  int          port_tail        = 0;
  bit          port_hold        = 1'b0;
  longint      port_words       = 0;
  longint      port_samples     = 0;
  real         port_last_q_ns   = 0.0;

  logic [19:0] port_word;

  always @(negedge smp_clk) begin
    if (!port_hold && port_head != port_tail) begin
      port_word = port_queue[port_head % PORT_DEPTH];
      port_head++;
      smp_valid <= 1'b1;
      smp_sop   <= port_word[19];
      smp_elem  <= port_word[18:17];
      smp_q     <= port_word[16];
      smp_data  <= port_word[15:0];
      port_words++;
      if (port_word[16] && port_word[18:17] == 2'd3)
        port_samples++;
    end else begin
      smp_valid <= 1'b0;
      smp_sop   <= 1'b0;
      smp_elem  <= 2'd0;
      smp_q     <= 1'b0;
      smp_data  <= 16'd0;
    end
  end

  int  port_sops      = 0;
  bit  port_sop_open  = 1'b0;
  real port_sop_q_ns  = 0.0;

  // The Q word of element 0 completes the sop sample
  always @(posedge smp_clk) begin
    if (smp_valid && smp_q)
      port_last_q_ns = $realtime;
    if (smp_valid && smp_q && smp_elem == 2'd0 && port_sop_open) begin
      port_sop_q_ns = $realtime;
      port_sop_open = 1'b0;
    end
    if (smp_valid && smp_sop) begin
      port_sops++;
      port_sop_open = 1'b1;
    end
  end

  task automatic push_word(input logic [19:0] word);
    while (!(port_tail - port_head < PORT_DEPTH))
      @(posedge core_clk);
    port_queue[port_tail % PORT_DEPTH] = word;
    port_tail++;
  endtask

  task automatic push_sample(input logic [127:0] line, input bit sop);
    for (int element = 0; element < ELEMENTS; element++) begin
      push_word({sop && element == 0, 2'(element), 1'b0, line[127 - 32 * element -: 16]});
      push_word({1'b0, 2'(element), 1'b1, line[111 - 32 * element -: 16]});
    end
  endtask

  task automatic push_filler(input int count);
    for (int index = 0; index < count; index++)
      push_sample({random_next(), random_next(), random_next(), random_next()} & {8{16'h0fff}}, 1'b0);
  endtask

  // Returns once every queued word has been taken by the chip
  task automatic port_drain();
    while (!(port_head == port_tail))
      @(posedge core_clk);
    @(posedge smp_clk);
    #0.1;
  endtask

  task automatic port_flush();
    port_head = port_tail;
  endtask

  // ----------------------------------------------------------------------
  // Register ring and status poller
  // ----------------------------------------------------------------------
  bit          ring_poll          = 1'b0;
  bit          ring_lock          = 1'b0;
  bit          ring_active        = 1'b0;
  bit          ring_bist_request  = 1'b0;
  logic [39:0] host_settings      = SETTINGS_DEFAULT;
  logic [95:0] ring_last_written  = '0;
  bit          ring_chain         = 1'b0;
  real         ring_update_ns     = 0.0;
  int          ring_resets        = 0;
  int          ring_accesses      = 0;
  int          bist_commands      = 0;

  logic [55:0] status             = '0;
  real         status_ns          = 0.0;
  longint      status_count       = 0;
  bit          search_seen        = 1'b0;
  int          search_rises       = 0;
  int          search_falls       = 0;
  real         search_first_ns    = 0.0;
  real         search_last_ns     = 0.0;
  int          block_rises        = 0;

  // A ring reset clears the BIST toggle, so commands are counted from it
  always @(negedge rst_ring_n) begin
    ring_resets++;
    ring_chain    = 1'b0;
    bist_commands = 0;
  end

  // A capture is read only when the access starts on the edge after the update
  task automatic ring_access(input logic [95:0] data_in, output logic [95:0] data_out, output bit valid,
                             input int lead = 0);
    int  resets_before = ring_resets;
    bit  chained;
    real first_ns;

    ring_active = 1'b1;
    data_out    = '0;
    for (int index = 0; index < lead + 96; index++) begin
      @(negedge ring_clk);
      if (index == 0) begin
        first_ns = $realtime;
        chained  = ring_chain && (first_ns - ring_update_ns) < ring_period;
      end
      if (index < 96)
        data_out[index] = ring_out;
      ring_in     = index >= lead ? data_in[index - lead] : 1'b0;
      ring_update = 1'b0;
    end
    @(negedge ring_clk);
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    ring_update_ns = $realtime;
    #1.0;
    ring_update = 1'b0;

    valid      = chained && rst_ring_n && ring_resets == resets_before;
    ring_chain = rst_ring_n && ring_resets == resets_before;
    if (ring_chain && data_in[BIST_BIT])
      bist_commands++;
    ring_accesses++;
    ring_active = 1'b0;
  endtask

  function automatic logic [39:0] settings_read_back(input logic [39:0] written);
    logic [39:0] value = written;
    value[BIST_BIT] = 1'b0;
    return value;
  endfunction

  task automatic status_seen(input logic [55:0] value, input real capture_ns);
    bit busy = value[ST_SEARCH];
    if (value[ST_BLOCK] && !status[ST_BLOCK])
      block_rises++;
    status    = value;
    status_ns = capture_ns;
    status_count++;
    if (busy && !search_seen) begin
      search_seen     = 1'b1;
      search_first_ns = capture_ns;
      search_rises++;
    end
    if (busy)
      search_last_ns = capture_ns;
    if (!busy && search_seen) begin
      search_seen = 1'b0;
      search_falls++;
    end
    check(value[ST_BIST_DONE] === bist_done || bist_edge_recent(capture_ns),
          $sformatf("status bist_done %0b differs from the pad %0b", value[ST_BIST_DONE], bist_done));
    check(value[ST_BIST_FAIL] === 1'b0, "status bist_fail set");
  endtask

  // One access: writes data_in, reads the capture of the previous update
  task automatic ring_transfer(input logic [95:0] data_in, input int lead = 0);
    logic [95:0] data_out;
    logic [95:0] written = ring_last_written;
    real         capture_ns = ring_update_ns;
    bit          valid;

    ring_access(data_in, data_out, valid, lead);
    if (valid) begin
      check(data_out[39:0] === settings_read_back(written[39:0]),
            $sformatf("ring read back %010h, written %010h", data_out[39:0], written[39:0]));
      status_seen(data_out[95:40], capture_ns);
    end
    ring_last_written = data_in;
  endtask

  logic [95:0] poll_word;

  initial begin : poller
    forever begin
      while (!(ring_poll && !ring_lock))
        @(posedge core_clk);
      poll_word = {56'd0, host_settings};
      if (ring_bist_request) begin
        poll_word[BIST_BIT] = 1'b1;
        ring_bist_request   = 1'b0;
      end
      ring_transfer(poll_word);
    end
  end

  task automatic ring_take();
    ring_lock = 1'b1;
    while (!(!ring_active))
      @(posedge core_clk);
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Settings are written, then read back by a second access
  task automatic program_settings(input logic [39:0] settings);
    ring_take();
    host_settings = settings;
    ring_transfer({56'd0, settings});
    ring_transfer({56'd0, settings});
    ring_release();
  endtask

  task automatic wait_polls(input int count);
    longint target = status_count + count;
    longint limit  = cycle + longint'((count + 3) * 100.0 * ring_period / core_period);
    while (!(status_count >= target || cycle >= limit))
      @(posedge core_clk);
    if (status_count < target)
      fail("status poll stalled");
  endtask

  // Stable read of the status: two equal captures in a row
  task automatic read_status(output logic [55:0] value);
    logic [55:0] previous;
    wait_polls(1);
    previous = status;
    for (int attempt = 0; attempt < 6; attempt++) begin
      wait_polls(1);
      if (status === previous)
        break;
      previous = status;
    end
    value = status;
  endtask

  // ----------------------------------------------------------------------
  // BIST pads
  // ----------------------------------------------------------------------
  int  bist_done_rises = 0;
  int  bist_done_falls = 0;
  real bist_edge_ns    = -1.0e9;
  real bist_rise_ns    = -1.0e9;

  logic bist_done_before = 1'b0;
  bit   core_reset_acted = 1'b0;
  int   core_reset_edges = 0;

  // Pad edges count only once the first core reset has acted for a few cycles
  always @(negedge core_clk)
    if (!core_reset_acted && rst_core_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges == 4) begin
        core_reset_acted = 1'b1;
        bist_done_before = bist_done;
      end
    end

  always @(bist_done) begin
    bist_edge_ns = $realtime;
    note($sformatf("bist_done %b", bist_done));
    if (core_reset_acted) begin
      if (bist_done === 1'b1 && bist_done_before === 1'b0) begin
        bist_done_rises++;
        bist_rise_ns = $realtime;
      end
      else if (bist_done === 1'b0 && bist_done_before === 1'b1)
        bist_done_falls++;
      bist_done_before = bist_done;
    end
  end

  function automatic bit bist_edge_recent(input real capture_ns);
    return ($realtime - bist_edge_ns) < 6.0 * ring_period || (capture_ns - bist_edge_ns) < 6.0 * ring_period;
  endfunction

  always @(posedge bist_fail)
    if (rst_core_n)
      fail("bist_fail rose");

  always @(scan_out)
    if (test_mode === 1'b0 && scan_out !== 4'd0)
      fail($sformatf("scan_out %b in functional mode", scan_out));

  // ----------------------------------------------------------------------
  // Output port monitor
  // ----------------------------------------------------------------------
  localparam int EXPECT_QUEUE = 256;

  int     expect_base  [EXPECT_QUEUE];
  int     expect_slot  [EXPECT_QUEUE];
  bit     expect_cut   [EXPECT_QUEUE];
  string  expect_label [EXPECT_QUEUE];
  int     expect_head  = 0;
  int     expect_tail  = 0;

  bit     block_active   = 1'b0;
  bit     block_ignored  = 1'b0;
  bit     block_cut_ok   = 1'b0;
  int     block_base     = 0;
  int     block_slot     = 0;
  int     block_count    = 0;
  int     block_errors   = 0;
  int     block_bits     = 0;
  string  block_label    = "";
  longint ignore_until   = 0;
  int     blocks_seen    = 0;
  int     blocks_ignored = 0;
  longint words_seen     = 0;
  real    last_word_ns   = 0.0;
  real    last_start_ns  = 0.0;
  event   block_started;

  logic [17:0] port_now;
  logic [17:0] port_before = '0;
  logic        out_clk_1   = 1'b0;
  logic        out_clk_2   = 1'b0;
  bit          out_clk_running = 1'b0;
  int          port_rule_errors = 0;

  task automatic expect_block(input int base, input bit cut_ok, input string label);
    expect_base[expect_tail % EXPECT_QUEUE]  = base;
    expect_slot[expect_tail % EXPECT_QUEUE]  = base / EXPECT_WORDS;
    expect_cut[expect_tail % EXPECT_QUEUE]   = cut_ok;
    expect_label[expect_tail % EXPECT_QUEUE] = label;
    expect_tail++;
  endtask

  function automatic bit outputs_done();
    return expect_head == expect_tail && (!block_active || block_ignored || block_count >= WORDS_PER_BLOCK);
  endfunction

  int cut_words       = 0;
  int bit_error_limit = -1;

  // Hard decisions of a judged block against the transmitted bits: a negative LLR means bit 1.
  // With a limit set, every judged block is held to it.
  task automatic block_bits_seen();
    string cut = "";
    if (!block_active || block_ignored || !case_bits[block_slot])
      return;
    bit_errors[block_slot]  += block_bits;
    bits_judged[block_slot] += 2 * block_count;
    if (block_count < WORDS_PER_BLOCK)
      cut = " (block cut)";
    note($sformatf("%s: %0d of %0d bits in error against the transmitted bits%s", block_label, block_bits,
                   2 * block_count, cut));
    if (bit_error_limit >= 0)
      check(block_bits <= bit_error_limit,
            $sformatf("%s: %0d of %0d bits in error against the transmitted bits, at most %0d allowed",
                      block_label, block_bits, 2 * block_count, bit_error_limit));
  endtask

  task automatic word_seen(input logic start, input logic [15:0] data);
    words_seen++;
    last_word_ns = $realtime;
    if (start) begin
      cut_words = block_count;
      if (block_count < WORDS_PER_BLOCK)
        block_bits_seen();
      if (block_active && !block_ignored && block_count < WORDS_PER_BLOCK && !block_cut_ok)
        fail($sformatf("%s ended after %0d words", block_label, block_count));
      block_active  = 1'b1;
      block_count   = 0;
      block_errors  = 0;
      block_bits    = 0;
      last_start_ns = $realtime;
      blocks_seen++;
      if (cycle < ignore_until) begin
        block_ignored = 1'b1;
        blocks_ignored++;
      end else if (expect_head == expect_tail) begin
        fail("output block that no packet should produce");
        block_ignored = 1'b1;
      end else begin
        block_ignored = 1'b0;
        block_base    = expect_base[expect_head % EXPECT_QUEUE];
        block_slot    = expect_slot[expect_head % EXPECT_QUEUE];
        block_cut_ok  = expect_cut[expect_head % EXPECT_QUEUE];
        block_label   = expect_label[expect_head % EXPECT_QUEUE];
        expect_head++;
      end
      -> block_started;
    end else if (!block_active) begin
      fail($sformatf("output word %04h without a block start", data));
      return;
    end
    if (block_ignored)
      return;
    if (block_count >= WORDS_PER_BLOCK) begin
      fail($sformatf("%s: word %0d beyond the block", block_label, block_count));
    end else begin
      checks++;
      if (case_bits[block_slot]) begin
        logic [3:0] sent = bits_mem[block_base + block_count];
        block_bits += int'(data[15] != sent[1]) + int'(data[7] != sent[0]);
      end
      if (data !== expect_mem[block_base + block_count]) begin
        block_errors++;
        if (block_errors <= 4)
          fail($sformatf("%s word %0d: expected %04h, seen %04h", block_label, block_count,
                         expect_mem[block_base + block_count], data));
      end
    end
    block_count++;
    if (block_count == WORDS_PER_BLOCK && block_errors > 4)
      fail($sformatf("%s: %0d of 384 words differ", block_label, block_errors));
    if (block_count == WORDS_PER_BLOCK)
      block_bits_seen();
  endtask

  int port_trace = 0;

  // Port registers may change only in the core cycle after out_clk rises
  always @(negedge core_clk) begin
    port_now = {out_valid, out_start, out_data};
    if (port_trace > 0) begin
      port_trace--;
      note($sformatf("port: rst_core_n %b out_clk %b valid %b start %b data %04h", rst_core_n, out_clk,
                     out_valid, out_start, out_data));
    end
    if (rst_core_n !== 1'b1) begin
      if (port_now !== '0 || out_clk !== 1'b0) begin
        port_rule_errors++;
        if (port_rule_errors <= 4)
          fail($sformatf("output port not idle in core reset: out_clk %b valid %b start %b data %04h",
                         out_clk, out_valid, out_start, out_data));
      end
      out_clk_running = 1'b0;
    end else begin
      if (port_now !== port_before && !(out_clk_1 === 1'b1 && out_clk_2 === 1'b0)) begin
        port_rule_errors++;
        if (port_rule_errors <= 4)
          fail($sformatf("out_valid/out_start/out_data changed %05h -> %05h outside the cycle after out_clk rose",
                         port_before, port_now));
      end
      if (out_clk_running && out_clk !== ~out_clk_2) begin
        port_rule_errors++;
        if (port_rule_errors <= 4)
          fail("out_clk is not core_clk divided by four");
      end
      if (!out_valid && (out_start || out_data !== 16'd0)) begin
        port_rule_errors++;
        if (port_rule_errors <= 4)
          fail($sformatf("out_start %b, out_data %04h with out_valid low", out_start, out_data));
      end
      if (out_clk === 1'b1 && out_clk_1 === 1'b0) begin
        out_clk_running = 1'b1;
        if (out_valid === 1'b1)
          word_seen(out_start, out_data);
      end
    end
    out_clk_2   = out_clk_1;
    out_clk_1   = out_clk;
    port_before = port_now;
  end

  task automatic wait_outputs(input longint timeout_cycles, input string what);
    longint limit = cycle + timeout_cycles;
    while (!outputs_done() && cycle < limit)
      @(posedge core_clk);
    if (!outputs_done()) begin
      fail($sformatf("%s: output incomplete after %0d core cycles (%0d blocks still expected, current block %0d words)",
                     what, timeout_cycles, expect_tail - expect_head, block_count));
      expect_head = expect_tail;
    end
  endtask

  // ----------------------------------------------------------------------
  // Host packet sequence
  // ----------------------------------------------------------------------
  // Actions taken while the host pauses during the search
  localparam int PAUSE_NONE      = 0;
  localparam int PAUSE_SMP_RESET = 1;

  int     pause_action    = PAUSE_NONE;
  real    pause_offset    = 0.0;
  real    packet_sop_ns   = 0.0;
  bit     packet_cut      = 1'b0;
  real    packet_pre_ns   = 0.0;
  bit     search_timed    = 1'b0;

  task automatic expect_packet(input int slot, input int packet, input int blocks, input bit cut_last);
    for (int block = 0; block < blocks; block++)
      expect_block(packet_expect[slot][packet] + WORDS_PER_BLOCK * block, cut_last && block == blocks - 1,
                   $sformatf("%s packet %0d block %0d", case_name[slot], packet, block + 1));
  endtask

  task automatic send_lines(input int slot, input int packet, input int from, input int to, input bit paced);
    longint start = cycle;
    if (from == 0)
      packet_sop_ns = $realtime;
    for (int line = from; line < to && !packet_cut; line++) begin
      if (paced) begin
        longint target = start + longint'(line - from) * BLOCK_LIMIT / BLOCK_SAMPLES;
        while (cycle < target && !packet_cut)
          @(posedge core_clk);
      end
      push_sample(stim_mem[slot * STIM_LINES + packet_sop[slot][packet] + line], line == 0);
    end
  endtask

  task automatic pause_work();
    case (pause_action)
      PAUSE_SMP_RESET: begin
        @(posedge smp_clk);
        #(pause_offset);
        note($sformatf("rst_smp_n alone during the search pause, %0.3f ns after an smp_clk edge", pause_offset));
        rst_smp_n = 1'b0;
        #(SMP_RESET_NS);
        rst_smp_n = 1'b1;
      end
      default: ;
    endcase
    pause_action = PAUSE_NONE;
  endtask

  // Wait for the search to end: by polling, or by the cycle budget
  task automatic wait_search_end(input int candidates, input int falls_before);
    longint limit = cycle + longint'(candidates) * CANDIDATE_LIMIT * 2 + 60000;
    if (ring_poll && !search_timed) begin
      while (!(search_falls > falls_before || cycle >= limit))
        @(posedge core_clk);
      if (search_falls <= falls_before)
        fail($sformatf("search of %0d candidates did not end within %0d core cycles",
                       candidates, longint'(candidates) * CANDIDATE_LIMIT * 2 + 60000));
    end else begin
      // Every candidate reads only the preamble block, so after its last sample each candidate
      // takes at most CANDIDATE_LIMIT cycles
      real    preamble_ns = packet_sop_ns + 2.0 * ELEMENTS * BLOCK_SAMPLES * smp_period;
      real    end_ns      = preamble_ns + (real'(candidates) * CANDIDATE_LIMIT + 2000.0) * core_period;
      longint end_cycle   = cycle + (end_ns > $realtime ? longint'((end_ns - $realtime) / core_period) + 1 : 0);
      while (cycle < end_cycle && !packet_cut)
        @(posedge core_clk);
    end
  endtask

  // One packet of a case, paced by the host rules. With a block count, the samples stop after the
  // preamble and that many blocks, plus the case's guard, at the lowest ratio of 0.99.
  task automatic send_packet(input int slot, input int packet, input int blocks = -1);
    int needed     = (blocks + 1) * BLOCK_SAMPLES * 102 / 100 + GUARD_LINES;
    int lines      = blocks < 0 || needed > packet_lines[slot][packet] ? packet_lines[slot][packet] : needed;
    int candidates = search_count(host_settings);
    int first      = lines < BLOCK_SAMPLES + SEARCH_EXTRA ? lines : BLOCK_SAMPLES + SEARCH_EXTRA;
    int falls      = search_falls;

    send_lines(slot, packet, 0, first, 1'b0);
    port_drain();
    packet_pre_ns = $realtime;
    pause_work();
    wait_search_end(candidates, falls);
    send_lines(slot, packet, first, lines, 1'b1);
    port_drain();
  endtask

  task automatic run_packet(input int slot, input int packet);
    int blocks = data_blocks(host_settings);
    expect_packet(slot, packet, blocks, 1'b0);
    send_packet(slot, packet, blocks);
    wait_outputs(longint'(blocks) * 2 * BLOCK_LIMIT + 40000,
                 $sformatf("%s packet %0d", case_name[slot], packet));
  endtask

  task automatic check_best(input int slot, input int packet);
    logic [55:0] value;
    read_status(value);
    note($sformatf("%s packet %0d: candidate_cycles %0d, block_cycles %0d", case_name[slot], packet,
                   candidate_cycles(value), block_cycles(value)));
    check(value[23:8] === best_mem[slot * MAX_PACKETS + packet],
          $sformatf("%s packet %0d: best candidates %04h, expected %04h", case_name[slot], packet,
                    value[23:8], best_mem[slot * MAX_PACKETS + packet]));
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  task automatic reset_all();
    ring_poll  = 1'b0;
    while (!(!ring_active))
      @(posedge core_clk);
    port_flush();
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(600.0);
    rst_ring_n = 1'b1;
    #(random_real(10.0, 60.0));
    rst_smp_n  = 1'b1;
    #(random_real(10.0, 60.0));
    rst_core_n = 1'b1;
    wait_cycles(40);
  endtask

  task automatic core_reset_pulse(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Setup
  // ----------------------------------------------------------------------
  task automatic setup();
    real value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0193);
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("smp_ns=%f", value))
      smp_period = value;
    if ($value$plusargs("ring_ns=%f", value))
      ring_period = value;
    if (!$value$plusargs("trace_port=%d", port_trace))
      port_trace = 0;
    void'(random_next());
    core_phase = random_real(0.1, core_period);
    smp_phase  = random_real(0.1, smp_period);
    ring_phase = random_real(0.1, ring_period);
    phases_set = 1'b1;
    note($sformatf("test %s seed %0d: core %0.3f ns, smp %0.3f ns, ring %0.3f ns, phases %0.3f %0.3f %0.3f",
                   test_name, seed, core_period, smp_period, ring_period, core_phase, smp_phase, ring_phase));
  endtask

  // ----------------------------------------------------------------------
  // Common test steps
  // ----------------------------------------------------------------------
  task automatic check_sticky_clear(input string when);
    logic [55:0] value;
    read_status(value);
    check(value[7:4] === 4'b0000,
          $sformatf("%s: sticky status bits overrun/overflow/sop_abort/dropped read %b, expected 0000", when,
                    {value[ST_DROPPED], value[ST_SOP_ABORT], value[ST_OVERFLOW], value[ST_OVERRUN]}));
  endtask

  task automatic check_idle(input string when);
    logic [55:0] value;
    read_status(value);
    check(value[ST_SEARCH] === 1'b0 && value[ST_BLOCK] === 1'b0,
          $sformatf("%s: search_busy %b block_busy %b, expected idle", when, value[ST_SEARCH], value[ST_BLOCK]));
  endtask

  // Outputs of a packet hit by a reset or an abort are not judged
  task automatic ignore_outputs();
    ignore_until = 64'h7fff_ffff_ffff_ffff;
  endtask

  task automatic judge_outputs();
    ignore_until = cycle + 3000;
  endtask

  task automatic short_packet(input int slot, input string why);
    note($sformatf("short packet after %s", why));
    if (host_settings !== settings_mem[slot])
      program_settings(settings_mem[slot]);
    judge_outputs();
    run_packet(slot, 0);
  endtask

  // Pad release on an smp_clk edge, so that the next edge carries a word
  task automatic release_on_smp_edge(input bit core, input bit smp);
    @(posedge smp_clk);
    #0.1;
    if (core)
      rst_core_n = 1'b1;
    if (smp)
      rst_smp_n = 1'b1;
  endtask

  // First ring access after rst_ring_n: shifts may be lost while the ring leaves reset
  task automatic ring_first_access(input logic [39:0] settings);
    logic [95:0] data_out;
    logic [95:0] read_back;
    bit          valid;
    bit          matched = 1'b0;
    int          lost    = 0;

    ring_access({56'd0, settings}, data_out, valid);
    check(data_out === '0, $sformatf("ring shifted out %024h after rst_ring_n, expected zeros", data_out));
    ring_access({56'd0, settings}, read_back, valid);
    for (int bits = 2; bits <= 3 && !matched; bits++) begin
      logic [39:0] masked = settings_read_back(settings) & ~((40'd1 << bits) - 40'd1);
      if (read_back[39:0] === masked) begin
        matched = 1'b1;
        lost    = bits;
      end
    end
    check(matched, $sformatf("first ring access after rst_ring_n read back %010h, written %010h (2 or 3 leading shifts lost)",
                             read_back[39:0], settings));
    note($sformatf("first ring access after rst_ring_n: %0d leading shifts ignored", lost));
    ring_last_written = {56'd0, settings};
    ring_chain        = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Sustained workload
  // ----------------------------------------------------------------------
  task automatic test_workload();
    int     candidates;
    int     blocks;
    int     worst_candidate = 0;
    int     worst_block     = 0;
    real    start_ns        = 0.0;
    real    end_ns          = 0.0;
    logic [55:0] value;

    load_case(0, "workload");
    deadline_ns = 16.0e6;
    reset_all();
    program_settings(settings_mem[0]);
    ring_poll  = 1'b1;
    candidates = search_count(host_settings);
    blocks     = data_blocks(host_settings);

    for (int packet = 0; packet < case_packets[0]; packet++) begin
      int  rises = search_rises;
      real measured;
      real wait_cycles_real;
      real poll_cycles = 97.0 * ring_period / core_period;
      real lower;
      real upper;

      expect_packet(0, packet, blocks, 1'b0);
      send_packet(0, packet);
      check(search_rises > rises, $sformatf("packet %0d: search_busy never seen", packet));
      start_ns = search_first_ns;
      end_ns   = search_last_ns;
      wait_outputs(longint'(blocks) * 2 * BLOCK_LIMIT + 40000, $sformatf("workload packet %0d", packet));

      read_status(value);
      check(value[23:8] === best_mem[packet],
            $sformatf("packet %0d: best candidates %04h, expected %04h", packet, value[23:8], best_mem[packet]));
      if (candidate_cycles(value) > worst_candidate)
        worst_candidate = candidate_cycles(value);
      if (block_cycles(value) > worst_block)
        worst_block = block_cycles(value);

      // Search length seen from outside against the count times the worst candidate
      measured         = (end_ns - start_ns) / core_period;
      wait_cycles_real = 640.0 * 8.0 * smp_period / core_period;
      lower = 0.9 * candidates * candidate_cycles(value) - 2.0 * poll_cycles;
      upper = 1.02 * candidates * candidate_cycles(value) + wait_cycles_real + 2.0 * poll_cycles;
      note($sformatf("packet %0d: search busy %0.0f to %0.0f ns, %0.0f cycles; %0d x candidate_cycles %0d = %0d; block_cycles %0d",
                     packet, start_ns, end_ns, measured, candidates, candidate_cycles(value),
                     candidates * candidate_cycles(value), block_cycles(value)));
      check(candidate_cycles(value) > 0, "candidate_cycles reads 0");
      check(block_cycles(value) > 0, "block_cycles reads 0");
      check(measured >= lower && measured <= upper,
            $sformatf("packet %0d: search measured %0.0f cycles, expected %0.0f to %0.0f from candidate_cycles",
                      packet, measured, lower, upper));
    end

    $display("FIGURE block_cycles %0d", worst_block);
    $display("FIGURE candidate_cycles %0d", worst_candidate);
    $display("FIGURE search_start_ns %0d", longint'(start_ns));
    $display("FIGURE search_end_ns %0d", longint'(end_ns));
    check(worst_block <= BLOCK_LIMIT, $sformatf("block_cycles %0d above %0d", worst_block, BLOCK_LIMIT));
    check(worst_candidate <= CANDIDATE_LIMIT,
          $sformatf("candidate_cycles %0d above %0d", worst_candidate, CANDIDATE_LIMIT));
    check(worst_candidate == WORKLOAD_CANDIDATE_CYCLES && worst_block == WORKLOAD_BLOCK_CYCLES,
          $sformatf("workload pass lengths: candidate_cycles %0d, block_cycles %0d; the specification gives %0d and %0d",
                    worst_candidate, worst_block, WORKLOAD_CANDIDATE_CYCLES, WORKLOAD_BLOCK_CYCLES));
    check_idle("after the workload");
  endtask

  // ----------------------------------------------------------------------
  // Search with 1 and 4 candidates, CFO and level cases
  // ----------------------------------------------------------------------
  task automatic run_case(input int slot);
    program_settings(settings_mem[slot]);
    for (int packet = 0; packet < case_packets[slot]; packet++) begin
      note($sformatf("%s packet %0d", case_name[slot], packet));
      run_packet(slot, packet);
      check_best(slot, packet);
    end
  endtask

  // All-zero samples: every spectrum, estimate and correlation is 0, so every LLR word and best index is 0
  task automatic zero_case(input int slot, input int like);
    case_name[slot]     = "zero";
    settings_mem[slot]  = settings_mem[like];
    case_lines[slot]    = packet_lines[like][0];
    case_packets[slot]  = 1;
    packet_sop[slot][0]    = 0;
    packet_blocks[slot][0] = packet_blocks[like][0];
    packet_lines[slot][0]  = packet_lines[like][0];
    packet_expect[slot][0] = slot * EXPECT_WORDS;
    best_mem[slot * MAX_PACKETS] = 16'h0000;
    case_bits[slot]        = 1'b0;
    for (int line = 0; line < STIM_LINES; line++)
      stim_mem[slot * STIM_LINES + line] = line < case_lines[slot] ? '0 : STIM_EMPTY;
    for (int word = 0; word < EXPECT_WORDS; word++)
      expect_mem[slot * EXPECT_WORDS + word] = 16'd0;
  endtask

  task automatic test_search();
    int rises;
    load_case(0, "search1");
    load_case(1, "doppler4");
    load_case(2, "short");
    zero_case(3, 2);
    deadline_ns = 7.0e6;
    reset_all();
    ring_poll = 1'b1;
    run_case(0);
    check_sticky_clear("after search1");

    // Programmed settings survive a core reset: doppler4 goes in before rst_core_n and not again
    note("doppler4 programmed, rst_core_n alone, then the doppler4 packet");
    program_settings(settings_mem[1]);
    core_reset_pulse(CORE_RESET_NS);
    wait_cycles(200);
    rises = search_rises;
    run_packet(1, 0);
    check_best(1, 0);
    check(search_rises > rises && (search_last_ns - search_first_ns) / core_period < 8.0 * CANDIDATE_LIMIT,
          $sformatf("search after rst_core_n took %0.0f cycles, more than eight candidates",
                    (search_last_ns - search_first_ns) / core_period));

    note("all-zero packet");
    run_case(3);
    check_idle("after the all-zero packet");
    check_sticky_clear("after doppler4 and the all-zero packet");
  endtask

  task automatic test_channel();
    int blocks = 6;

    load_case(0, "level");
    load_case(1, "cfo");
    load_case(2, "track");
    deadline_ns = 10.0e6;
    reset_all();
    ring_poll = 1'b1;
    run_case(0);
    run_case(1);
    check_sticky_clear("after cfo and level");

    // Estimate tracking at a low level. The case runs for its first six blocks, enough for a
    // drift to show, and each block is held to zero bit errors.
    note($sformatf("track packet, first %0d blocks", blocks));
    program_settings({8'(blocks), settings_mem[2][31:0]});
    bit_error_limit = 0;
    run_packet(2, 0);
    check_best(2, 0);
    bit_error_limit = -1;
    check(bits_judged[2] == 2 * WORDS_PER_BLOCK * blocks,
          $sformatf("track: %0d bits judged, expected %0d from %0d blocks", bits_judged[2],
                    2 * WORDS_PER_BLOCK * blocks, blocks));
    check_sticky_clear("after the track packet");
  endtask

  // ----------------------------------------------------------------------
  // Resets alone and together, in mid-traffic
  // ----------------------------------------------------------------------
  // rst_ring_n during a packet: that packet decodes, then a ring access in the first cycle
  task automatic reset_ring_alone(input int slot);
    int rises = search_rises;
    note("rst_ring_n alone during a packet");
    program_settings(settings_mem[slot]);
    judge_outputs();
    search_timed = 1'b1;
    fork
      run_packet(slot, 0);
      begin
        while (!(search_rises > rises))
          @(posedge core_clk);
        wait_cycles(random_range(100, 15000));
        #(random_real(0.0, ring_period));
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        ring_take();
        @(posedge ring_clk);
        #1.0;
        rst_ring_n = 1'b1;
        ring_first_access(settings_mem[slot]);
        host_settings = settings_mem[slot];
        ring_release();
      end
    join
    search_timed = 1'b0;
  endtask

  // rst_core_n during a packet, samples keep streaming into the first cycle after it
  task automatic reset_core_alone(input int slot);
    int rises = search_rises;
    note("rst_core_n alone during a packet");
    program_settings(settings_mem[slot]);
    ignore_outputs();
    search_timed = 1'b1;
    fork
      send_packet(slot, 0);
      begin
        while (!(search_rises > rises))
          @(posedge core_clk);
        wait_cycles(random_range(100, 40000));
        #(random_real(0.0, core_period));
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        release_on_smp_edge(1'b1, 1'b0);

        // Samples run on past the release for a while, and the rest of the lost packet is dropped
        wait_cycles(1000);
        packet_cut = 1'b1;
      end
    join
    packet_cut   = 1'b0;
    search_timed = 1'b0;
    check_sticky_clear("after rst_core_n");
    check(bist_done === 1'b0, "bist_done set after rst_core_n");
  endtask

  // rst_smp_n with samples streaming: the packet under way is lost. The host stops sending soon
  // after the release, and the next sop, as the interface asks, ends the packet left waiting.
  task automatic reset_smp_streaming(input int slot);
    int falls = search_falls;
    note("rst_smp_n alone with samples streaming");
    program_settings(settings_mem[slot]);
    ignore_outputs();
    fork
      send_packet(slot, 0);
      begin
        while (!(search_falls > falls))
          @(posedge core_clk);
        wait_cycles(random_range(500, 12000));
        #(random_real(0.0, smp_period));
        rst_smp_n = 1'b0;
        #(SMP_RESET_NS);
        release_on_smp_edge(1'b0, 1'b1);
        wait_cycles(1000);
        packet_cut = 1'b1;
      end
    join
    packet_cut = 1'b0;
  endtask

  // rst_smp_n while the host pauses: the packet must decode untouched
  task automatic reset_smp_in_pause(input int slot, input real offset);
    note("rst_smp_n alone while the host pauses in a search");
    program_settings(settings_mem[slot]);
    judge_outputs();
    pause_action = PAUSE_SMP_RESET;
    pause_offset = offset;
    run_packet(slot, 0);
  endtask

  // All three at their minimum lengths, asserted together at a random point
  task automatic reset_together(input int slot);
    int rises = search_rises;
    note("all resets together at their minimum lengths");
    program_settings(settings_mem[slot]);
    ignore_outputs();
    search_timed = 1'b1;
    fork
      send_packet(slot, 0);
      begin
        while (!(search_rises > rises))
          @(posedge core_clk);
        wait_cycles(random_range(100, 50000));
        #(random_real(0.0, 40.0));
        rst_core_n = 1'b0;
        rst_smp_n  = 1'b0;
        rst_ring_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        rst_smp_n  = 1'b1;
        #(RING_RESET_NS - CORE_RESET_NS);
        ring_take();
        rst_ring_n = 1'b1;
        ring_first_access(settings_mem[slot]);
        ring_release();
        packet_cut = 1'b1;
      end
    join
    packet_cut   = 1'b0;
    search_timed = 1'b0;
    check_sticky_clear("after all resets");
  endtask

  task automatic test_reset();
    load_case(0, "short");
    deadline_ns = 8.0e6;
    reset_all();
    ring_poll = 1'b1;
    check_sticky_clear("after power-on reset");
    reset_ring_alone(0);
    reset_core_alone(0);

    // The packet after all resets also carries rst_smp_n in its search pause, at an offset drawn
    // here so that the later reset points stay as they were
    pause_offset = random_real(0.0, smp_period);
    reset_smp_streaming(0);
    reset_together(0);
    note("rst_smp_n alone while the host pauses in a search");
    pause_action = PAUSE_SMP_RESET;
    short_packet(0, "all resets together");
  endtask

  // ----------------------------------------------------------------------
  // Resets at each cycle offset of a transfer between clocks
  // ----------------------------------------------------------------------
  // rst_core_n k core cycles after a sample's last Q word, a packet start in the FIFO
  task automatic reset_core_at_offset(input int slot, input int offset);
    note($sformatf("rst_core_n %0d core cycles after a sample transfer", offset));
    ignore_outputs();
    push_sample(stim_mem[slot * STIM_LINES], 1'b1);
    for (int line = 1; line < 4; line++)
      push_sample(stim_mem[slot * STIM_LINES + line], 1'b0);
    port_drain();
    wait_cycles(offset);
    #(random_real(0.0, core_period));
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    push_filler(3);
    release_on_smp_edge(1'b1, 1'b0);
    port_drain();
    check_sticky_clear($sformatf("rst_core_n at offset %0d", offset));
    short_packet(slot, $sformatf("rst_core_n at offset %0d", offset));
    check_sticky_clear($sformatf("short packet after rst_core_n at offset %0d", offset));
  endtask

  // rst_core_n with smp_clk stopped after a packet start
  task automatic reset_core_smp_stopped(input int slot);
    int samples = random_range(1, 12);
    note($sformatf("rst_core_n with smp_clk stopped, %0d samples after a packet start", samples));
    ignore_outputs();
    push_sample(stim_mem[slot * STIM_LINES], 1'b1);
    for (int line = 1; line < samples; line++)
      push_sample(stim_mem[slot * STIM_LINES + line], 1'b0);
    port_drain();
    smp_stopped = 1'b1;
    while (!(!smp_clk))
      @(posedge core_clk);
    wait_cycles(random_range(2, 30));
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    wait_cycles(random_range(2, 30));
    push_filler(2);
    smp_stopped = 1'b0;
    port_drain();
    check_sticky_clear("rst_core_n with smp_clk stopped");
    short_packet(slot, "rst_core_n with smp_clk stopped");
    check_sticky_clear("short packet after rst_core_n with smp_clk stopped");
  endtask

  // rst_smp_n k core cycles after a sample transfer, core idle
  task automatic reset_smp_at_offset(input int slot, input int offset);
    note($sformatf("rst_smp_n %0d core cycles after a sample transfer", offset));
    push_filler(4);
    port_drain();
    wait_cycles(offset);
    #(random_real(0.0, core_period));
    rst_smp_n = 1'b0;
    #(SMP_RESET_NS);
    push_filler(3);
    release_on_smp_edge(1'b0, 1'b1);
    port_drain();
    short_packet(slot, $sformatf("rst_smp_n at offset %0d", offset));
    check_sticky_clear($sformatf("short packet after rst_smp_n at offset %0d", offset));
  endtask

  // A sample with smp_sop on the first two smp_clk edges after a release is dropped: no packet starts
  task automatic early_sop_after_release(input bit core, input bit smp);
    string what = core ? "rst_core_n" : "rst_smp_n";
    note($sformatf("sample with smp_sop on the first two smp_clk edges after %s", what));
    port_drain();
    if (core)
      rst_core_n = 1'b0;
    if (smp)
      rst_smp_n = 1'b0;
    #(CORE_RESET_NS);
    release_on_smp_edge(core, smp);
    push_word({1'b1, 2'd0, 1'b0, stim_mem[0][127:112]});
    push_word({1'b0, 2'd0, 1'b1, stim_mem[0][111:96]});
    port_drain();
    wait_cycles(200);
    check_idle($sformatf("sample with smp_sop on the first two smp_clk edges after %s", what));
    check_sticky_clear($sformatf("sample with smp_sop on the first two smp_clk edges after %s", what));
  endtask

  task automatic test_offset();
    int first;
    int last;
    load_case(0, "short");
    deadline_ns = 10.0e6;
    reset_all();
    ring_poll = 1'b1;
    program_settings(settings_mem[0]);
    check_sticky_clear("after power-on reset");
    if (!$value$plusargs("from=%d", first))
      first = 0;
    if (!$value$plusargs("to=%d", last))
      last = 5;
    // An rst_smp_n in the search pause rides on the next trial's short packet
    for (int offset = first; offset <= last; offset++) begin
      case (offset % 3)
        0: begin
          note($sformatf("rst_smp_n in the search pause of the next packet, offset %0d", offset));
          pause_action = PAUSE_SMP_RESET;
          pause_offset = offset * core_period + 0.37;
        end
        1: reset_core_at_offset(0, offset);
        default: reset_smp_at_offset(0, offset);
      endcase
    end
    if (pause_action != PAUSE_NONE)
      reset_smp_in_pause(0, pause_offset);
    reset_core_smp_stopped(0);
    early_sop_after_release(1'b0, 1'b1);
    early_sop_after_release(1'b1, 1'b0);
  endtask

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------
  // ----------------------------------------------------------------------
  // Capture mode: sample port and ring on core_clk
  // ----------------------------------------------------------------------
  localparam real CAPTURE_PERIOD = 40.0;

  // Inputs change on the falling edge of core_clk, ring_out is read before the rising one
  task automatic capture_ring_access(input logic [95:0] data_in, output logic [95:0] data_out);
    for (int index = 0; index < 96; index++) begin
      @(negedge core_clk);
      data_out[index] = ring_out;
      ring_in         = data_in[index];
      ring_update     = 1'b0;
    end
    @(negedge core_clk);
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge core_clk);
    #1.0;
    ring_update = 1'b0;
  endtask

  task automatic capture_sample(input logic [127:0] line, input bit sop);
    for (int element = 0; element < ELEMENTS; element++) begin
      for (int q = 0; q < 2; q++) begin
        @(negedge core_clk);
        smp_valid = 1'b1;
        smp_sop   = sop && element == 0 && q == 0;
        smp_elem  = 2'(element);
        smp_q     = q[0];
        smp_data  = q == 0 ? line[127 - 32 * element -: 16] : line[111 - 32 * element -: 16];
      end
    end
    @(negedge core_clk);
    smp_valid = 1'b0;
    smp_sop   = 1'b0;
    smp_elem  = 2'd0;
    smp_q     = 1'b0;
    smp_data  = 16'd0;
  endtask

  // smp_clk and ring_clk are stopped, so only core_clk can move the sample port and the ring
  task automatic capture_mode_check(input logic [39:0] settings);
    real         func_period = core_period;
    logic [95:0] data_out;
    logic [55:0] value;

    note("capture mode: settings through the ring and a packet start on core_clk alone");
    ring_poll = 1'b0;
    while (!(!ring_active))
      @(posedge core_clk);
    port_drain();
    rst_core_n   = 1'b0;
    rst_smp_n    = 1'b0;
    rst_ring_n   = 1'b0;
    smp_stopped  = 1'b1;
    ring_stopped = 1'b1;
    #(2.0 * ring_period);
    test_mode   = 1'b1;
    core_period = CAPTURE_PERIOD;
    wait_cycles(4);
    #(RING_RESET_NS);
    @(negedge core_clk);
    rst_ring_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_core_n = 1'b1;
    wait_cycles(8);

    capture_ring_access({56'd0, settings}, data_out);
    check(data_out === '0, $sformatf("capture mode: ring shifted out %024h after reset, expected zeros", data_out));
    capture_ring_access({56'd0, settings}, data_out);
    check(data_out[39:0] === settings_read_back(settings),
          $sformatf("capture mode: ring read back %010h, written %010h", data_out[39:0], settings));
    check(data_out[95:40] === '0, $sformatf("capture mode: status %014h after reset, expected 0", data_out[95:40]));

    capture_sample(stim_mem[0], 1'b1);
    for (int line = 1; line < 8; line++)
      capture_sample(stim_mem[line], 1'b0);
    wait_cycles(40);
    capture_ring_access({56'd0, settings}, data_out);
    capture_ring_access({56'd0, settings}, data_out);
    value = data_out[95:40];
    check(value[ST_SEARCH] === 1'b1 && value[7:4] === 4'd0,
          $sformatf("capture mode: status %014h after a packet start, expected search_busy alone", value));

    // Back to func
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(4);
    test_mode    = 1'b0;
    core_period  = func_period;
    smp_stopped  = 1'b0;
    ring_stopped = 1'b0;
    reset_all();
  endtask

  task automatic test_ring();
    logic [39:0] patterns [5];
    logic [55:0] value;
    int          rises;
    int          blocks;
    logic [39:0] old_settings;
    logic [39:0] new_settings;
    real         start_ns;
    real         preamble_ns;

    load_case(0, "short");
    load_case(2, "search1");
    load_case(3, "edge");
    deadline_ns = 16.0e6;
    reset_all();

    // Defaults: no update before the packet start, so the core runs on the reset values. The edge
    // case is built with the default settings, so its words show them all. Updates during its
    // search and inside its first block must leave the packet under way alone.
    note({"defaults after rst_ring_n: edge packet without any ring update before its start, then updates during ",
          "its search (short settings, three blocks) and inside its first block (search1 settings, one block)"});
    judge_outputs();
    host_settings = SETTINGS_DEFAULT;
    check(settings_mem[3] === SETTINGS_DEFAULT,
          $sformatf("edge case settings %010h, the defaults are %010h", settings_mem[3], SETTINGS_DEFAULT));
    blocks   = data_blocks(host_settings);
    rises    = search_rises;
    start_ns = $realtime;
    expect_packet(3, 0, blocks, 1'b0);
    fork
      send_packet(3, 0);
      begin
        wait_cycles(200);
        ring_poll = 1'b1;
      end

      // Six candidate budgets counted from the end of the preamble, which holds every sample
      // that the search reads
      begin
        preamble_ns = start_ns + 2.0 * ELEMENTS * BLOCK_SAMPLES * smp_period;
        wait_cycles(longint'((preamble_ns - $realtime) / core_period) + 6 * CANDIDATE_LIMIT);
        read_status(value);
        check(value[ST_SEARCH] === 1'b1 && search_rises > rises,
              "default search of 16 candidates ended before six candidate budgets");
      end

      begin
        int block_start = block_rises;
        while (!(search_rises > rises))
          @(posedge core_clk);
        wait_cycles(CANDIDATE_LIMIT + random_range(0, 10000));
        host_settings = {8'd3, settings_mem[0][31:0]};
        while (!(block_rises > block_start))
          @(posedge core_clk);
        wait_cycles(random_range(100, 5000));
        host_settings = {8'd1, settings_mem[2][31:0]};
      end
    join
    wait_outputs(longint'(blocks) * 2 * BLOCK_LIMIT + 40000, "edge packet on the defaults");
    check_best(3, 0);

    // A fifth block would start right after the fourth one's MRC pass and then wait for samples
    wait_cycles(2000);
    check_idle($sformatf("after the edge packet with updates (%0d blocks)", blocks));
    note("search1 packet on the settings written during the edge packet");
    judge_outputs();
    run_packet(2, 0);

    // Write and read back
    note("settings write and read back");
    patterns[0] = 40'h00_0000_0000;
    patterns[1] = 40'hff_efff_ffff;
    patterns[2] = 40'haa_aaaa_aaaa;
    patterns[3] = 40'h55_4555_5555;
    patterns[4] = {random_next(), random_next()} & 40'hff_efff_ffff;
    for (int index = 0; index < 5; index++)
      program_settings(patterns[index]);

    capture_mode_check(settings_mem[0]);
    ring_reset_copy_trials();
  endtask

  // ----------------------------------------------------------------------
  // Settings update on the packet start (second review, case 2)
  // ----------------------------------------------------------------------
  // data_blocks changes from 1 to 2 with the update edge near the sop: the packet must show 1 or 2 blocks
  task automatic update_trial(input int slot, input real offset);
    logic [39:0] old_settings = {8'd1, settings_mem[slot][31:0]};
    logic [39:0] new_settings = {8'd2, settings_mem[slot][31:0]};
    logic [95:0] data_out;
    logic [55:0] value;
    bit          valid;
    real         update_ns;
    real         sop_q_ns;
    int          blocks_before;
    int          falls;
    int          used;

    program_settings(old_settings);
    judge_outputs();
    expect_packet(slot, 0, 2, 1'b0);
    blocks_before = blocks_seen;
    falls         = search_falls;
    ring_take();
    fork
      begin
        ring_access({56'd0, new_settings}, data_out, valid);
        host_settings     = new_settings;
        ring_last_written = {56'd0, new_settings};
      end
      begin
        @(negedge ring_clk);
        update_ns = $realtime + 96.5 * ring_period;
        #(update_ns - offset - 1.5 * smp_period - $realtime);
        send_lines(slot, 0, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 1'b0);
      end
    join
    sop_q_ns = packet_pre_ns;
    ring_release();
    port_drain();
    wait_search_end(1, falls);
    send_lines(slot, 0, BLOCK_SAMPLES + SEARCH_EXTRA, packet_lines[slot][0], 1'b1);
    port_drain();

    // One block (old settings) or two (new). Block 2 would follow block 1's MRC pass at once, so
    // a core found idle once block 1 is out has ended the packet, and the wait stops there.
    begin
      longint limit = cycle + 2 * BLOCK_LIMIT;
      bit     ended = 1'b0;
      while (!outputs_done() && !ended && cycle < limit) begin
        if (blocks_seen - blocks_before == 1 && block_count == WORDS_PER_BLOCK) begin
          read_status(value);
          ended = value[ST_BLOCK] === 1'b0 && value[ST_SEARCH] === 1'b0;
        end else begin
          @(posedge core_clk);
        end
      end
    end
    used = blocks_seen - blocks_before;
    if (expect_head != expect_tail && used == 1)
      expect_head = expect_tail;
    read_status(value);
    check(value[ST_BLOCK] === 1'b0 && value[ST_SEARCH] === 1'b0,
          $sformatf("update %0.1f ns from the sop: core still busy after %0d blocks (mixed data_blocks)",
                    offset, used));
    check(used == 1 || used == 2, $sformatf("update %0.1f ns from the sop: %0d blocks", offset, used));
    check(offset < 1000.0 || used == 1,
          $sformatf("update %0.1f ns after the sop word, inside the search, changed the packet to %0d blocks",
                    offset, used));
    note($sformatf("update edge %0.1f ns after the sop word: packet used the %s settings (%0d blocks)",
                   offset, used == 2 ? "new" : "old", used));
  endtask

  task automatic test_update();
    int  trials;
    real first_ns;
    real step_ns;
    load_case(0, "search1");
    deadline_ns = 10.0e6;
    reset_all();
    ring_poll = 1'b1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 4;
    if (!$value$plusargs("first_ns=%f", first_ns))
      first_ns = -10.0;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 30.0;
    for (int trial = 0; trial < trials; trial++)
      update_trial(0, first_ns + trial * step_ns + random_real(0.0, core_period));
    update_trial(0, 3000.0 + random_real(0.0, core_period));
  endtask

  // ----------------------------------------------------------------------
  // Ring reset next to a settings copy
  // ----------------------------------------------------------------------
  // Written frame with every field off its default and a single candidate, so that a packet on it
  // ends its search long before one on the defaults (16 candidates)
  localparam logic [39:0] RING_COPY_NEW = {8'd2, 3'd0, 1'b0, 3'd4, 8'd5, 13'd2052, 4'd0};

  // Full check: words, block count and best candidates of the edge case
  task automatic check_defaults_packet(input int slot, input int blocks_before, input string what);
    int blocks = data_blocks(SETTINGS_DEFAULT);
    wait_outputs(longint'(blocks) * 2 * BLOCK_LIMIT + 40000, what);
    check(blocks_seen - blocks_before == blocks,
          $sformatf("%s: %0d blocks, the defaults give %0d", what, blocks_seen - blocks_before, blocks));
    check_best(slot, 0);
    check_idle(what);
  endtask

  // Short check: the search must still be busy two candidate budgets after the preamble, which
  // the written frame's single candidate never is. rst_core_n then ends the packet.
  task automatic check_defaults_search(input int rises, input string what);
    logic [55:0] value;
    wait_until(packet_sop_ns + 2.0 * ELEMENTS * BLOCK_SAMPLES * smp_period + 2.0 * CANDIDATE_LIMIT * core_period);
    read_status(value);
    check(search_rises > rises, $sformatf("%s: search_busy never seen, no packet started", what));
    check(value[ST_SEARCH] === 1'b1,
          $sformatf("%s: search over within two candidate budgets, so the packet did not run on the defaults", what));
    core_reset_pulse(CORE_RESET_NS);
    check_idle($sformatf("%s, after rst_core_n", what));
  endtask

  // Preamble alone, enough for a whole search
  task automatic send_preamble(input int slot);
    send_lines(slot, 0, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 1'b0);
    port_drain();
  endtask

  // Settings written, then rst_ring_n 100 core cycles later, and a sop sampled 13 core cycles
  // after it falls. The ring is still in reset at the packet start, so the packet runs on the defaults.
  task automatic ring_reset_before_start(input int slot);
    logic [95:0] data_out;
    bit          valid;
    real         sop_ns;
    real         fall_ns;
    real         release_ns;
    int          rises = search_rises;
    string       what  = "edge packet started during rst_ring_n";

    note($sformatf("settings %010h, rst_ring_n 100 core cycles after the update, sop 13 core cycles later",
                   RING_COPY_NEW));
    ignore_outputs();
    ring_take();
    ring_access({56'd0, RING_COPY_NEW}, data_out, valid);
    ring_last_written = {56'd0, RING_COPY_NEW};
    sop_ns        = ring_update_ns + 113.5 * core_period;
    fall_ns       = sop_ns - 13.0 * core_period;
    host_settings = SETTINGS_DEFAULT;
    fork
      begin
        smp_edge_at(sop_ns);
        wait_until(sop_ns - 1.75 * smp_period);
        send_preamble(slot);
      end
      begin
        wait_until(fall_ns);
        rst_ring_n = 1'b0;
        wait_until(fall_ns + RING_RESET_NS + 200.0);
        @(posedge ring_clk);
        #1.0;
        rst_ring_n = 1'b1;
        release_ns = $realtime;
        ring_first_access(SETTINGS_DEFAULT);
        ring_release();
      end
    join

    check(port_sop_q_ns > sop_ns - 0.01 && port_sop_q_ns < sop_ns + 0.01
          && port_sop_q_ns + 20.0 * core_period < release_ns,
          $sformatf("%s: sop at %0.3f ns, aimed at %0.3f ns, or near the ring release: stimulus off its cycle", what,
                    port_sop_q_ns, sop_ns));
    check_defaults_search(rises, what);
  endtask

  // An update, rst_ring_n falling at an offset from the core edge that copies it, and a sop taken
  // between the copy and the core's first sight of the reset. The sop is aimed at the edge after
  // the copy, the sixth core edge after its Q word (four write pointer flops, the read and the
  // intake register), so that one edge of error either way stays inside that window. The ring
  // holds the defaults before the update, so the packet must run on the defaults wherever its sop
  // falls.
  task automatic ring_reset_at_copy(input int slot, input real offset, input bit full);
    logic [95:0] data_out;
    bit          valid;
    real         update_ns;
    real         updated_ns;
    real         copy_ns;
    real         fall_ns;
    real         sop_ns;
    real         margin;
    int          rises         = search_rises;
    int          blocks_before = blocks_seen;
    string       what;

    what = $sformatf("edge packet with rst_ring_n %0.1f core cycles from the copy edge", offset);
    note($sformatf("update to %010h, rst_ring_n %0.1f core cycles from its copy edge, sop taken on the edge after the copy",
                   RING_COPY_NEW, offset));
    if (full) begin
      judge_outputs();
      expect_packet(slot, 0, data_blocks(SETTINGS_DEFAULT), 1'b0);
    end else begin
      ignore_outputs();
    end
    ring_take();

    // The update edge must stay clear of the core edges, so that the first core edge after it is
    // the one that samples the toggle
    do begin
      @(posedge ring_clk);
      #1.0;
      update_ns = ring_edge_ns + 97.0 * ring_period;
      margin    = core_edge_after(update_ns) - update_ns;
    end while (margin < 0.3 || margin > core_period - 0.3);
    copy_ns       = core_edge_after(update_ns) + 3.0 * core_period;
    fall_ns       = copy_ns + offset * core_period;
    sop_ns        = copy_ns - 4.5 * core_period;
    search_timed  = 1'b1;
    host_settings = SETTINGS_DEFAULT;
    fork
      begin
        ring_access({56'd0, RING_COPY_NEW}, data_out, valid);
        ring_last_written = {56'd0, RING_COPY_NEW};
        updated_ns        = ring_update_ns;
      end
      begin
        smp_edge_at(sop_ns);
        wait_until(sop_ns - 1.75 * smp_period);
        if (full)
          send_packet(slot, 0);
        else
          send_preamble(slot);
      end
      begin
        wait_until(fall_ns);
        rst_ring_n = 1'b0;
        wait_until(fall_ns + RING_RESET_NS + 200.0);
        @(posedge ring_clk);
        #1.0;
        rst_ring_n = 1'b1;
        ring_first_access(SETTINGS_DEFAULT);
        ring_release();
      end
    join
    search_timed = 1'b0;

    check(updated_ns > update_ns - 0.01 && updated_ns < update_ns + 0.01
          && port_sop_q_ns > sop_ns - 0.01 && port_sop_q_ns < sop_ns + 0.01,
          $sformatf("%s: update at %0.3f ns (aimed at %0.3f), sop's Q word at %0.3f ns (aimed at %0.3f): stimulus off its cycle",
                    what, updated_ns, update_ns, port_sop_q_ns, sop_ns));
    if (full)
      check_defaults_packet(slot, blocks_before, what);
    else
      check_defaults_search(rises, what);
  endtask

  // rst_ring_n half a cycle before the copy edge, then half a cycle and one and a half cycles
  // after it. The core sees the later two within the four-cycle check that follows the copy.
  task automatic ring_reset_copy_trials();
    note("ring reset next to a settings copy");
    ring_poll = 1'b1;
    program_settings(SETTINGS_DEFAULT);
    ring_reset_before_start(3);
    ring_reset_at_copy(3, -0.5, 1'b0);
    ring_reset_at_copy(3, 0.5, 1'b1);
    ring_reset_at_copy(3, 1.5, 1'b0);
  endtask

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------
  int bist_rises_at_request = 0;

  task automatic wait_bist_done(input string what, output longint took);
    longint start = cycle;
    longint limit = cycle + 400000;
    while (!(bist_done_rises > bist_rises_at_request || cycle >= limit))
      @(posedge core_clk);
    took = cycle - start;
    check(bist_done === 1'b1 && bist_done_rises > bist_rises_at_request,
          $sformatf("%s: bist_done did not rise within 400000 core cycles of the command", what));
    check(bist_fail === 1'b0, $sformatf("%s: bist_fail set", what));
  endtask

  // A run clears bist_done within about 30 cycles of its command, so a run started by a poll
  // or by the end of a packet shows within two more polls
  task automatic wait_stray_run();
    wait_polls(2);
    wait_cycles(500);
  endtask

  // Returns after the update that carries the command
  task automatic request_bist();
    int accesses;
    bist_rises_at_request = bist_done_rises;
    ring_bist_request     = 1'b1;
    while (ring_bist_request)
      @(posedge core_clk);
    accesses = ring_accesses;
    while (ring_accesses == accesses)
      @(posedge core_clk);
  endtask

  // A command by a direct ring access; returns just after its update
  task automatic bist_command_direct();
    logic [95:0] frame = {56'd0, host_settings};
    logic [95:0] data_out;
    bit          valid;
    frame[BIST_BIT] = 1'b1;
    ring_access(frame, data_out, valid);
    ring_last_written = frame;
  endtask

  // rst_core_n a given number of cycles into a run, then a second command whose update comes
  // at least lag_ns after the release. The second run must complete, alone and without a fault.
  task automatic bist_reset_trial(input longint reset_after, input real lag_ns);
    real         command_ns;
    real         release_ns;
    real         start_ns;
    longint      took;
    int          rises;
    int          falls;

    note($sformatf("rst_core_n %0d cycles after a BIST command, next command %0.0f ns after the release",
                   reset_after, lag_ns));
    ring_take();
    bist_rises_at_request = bist_done_rises;
    bist_command_direct();
    command_ns = ring_update_ns;
    fork
      begin
        wait_cycles(reset_after);
        #(random_real(0.0, core_period));
        check(reset_after < 100 || bist_done === 1'b0, $sformatf("bist_done set %0d cycles into a run", reset_after));
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        release_ns = $realtime;
        wait_cycles(20);
        check(bist_done === 1'b0 && bist_fail === 1'b0,
              $sformatf("rst_core_n %0d cycles into a run: bist_done %b bist_fail %b after the release",
                        reset_after, bist_done, bist_fail));
      end
      begin
        start_ns = command_ns + reset_after * core_period + CORE_RESET_NS + lag_ns + 3.0 * core_period
                   - 96.5 * ring_period;
        if (start_ns > $realtime)
          #(start_ns - $realtime);
        bist_rises_at_request = bist_done_rises;
        bist_command_direct();
      end
    join
    ring_release();
    check(ring_update_ns > release_ns + 100.0,
          $sformatf("second command %0.0f ns after the release, too early to be judged", ring_update_ns - release_ns));
    note($sformatf("second command %0.0f ns after the release of rst_core_n", ring_update_ns - release_ns));
    rises = bist_done_rises;
    falls = bist_done_falls;
    wait_bist_done($sformatf("command after rst_core_n %0d cycles into a run", reset_after), took);
    check(bist_done_rises == rises + 1 && bist_done_falls == falls,
          $sformatf("command after rst_core_n %0d cycles into a run: %0d rises, %0d falls", reset_after,
                    bist_done_rises - rises, bist_done_falls - falls));
    wait_cycles(2000);
    check(bist_done === 1'b1 && bist_done_rises == rises + 1 && bist_done_falls == falls,
          $sformatf("command after rst_core_n %0d cycles into a run: another run followed (rises %0d, falls %0d)",
                    reset_after, bist_done_rises - rises, bist_done_falls - falls));
  endtask

  task automatic test_bist();
    int     rises;
    int     falls;
    longint took;
    longint bist_cycles;
    longint idle_cycles;
    bit     streaming = 1'b1;
    logic [55:0] value;

    load_case(0, "short");
    load_case(1, "doppler4");
    deadline_ns = 14.0e6;
    reset_all();
    ring_poll = 1'b1;
    check(bist_done === 1'b0, "bist_done set after reset");

    // Started mid-search with samples streaming. Only the samples that the search needs go in
    // at the port rate, and the trickle after them stays far inside the window, so no overrun
    // can end the packet ahead of the command.
    note("BIST started during a doppler4 search with samples streaming");
    program_settings(settings_mem[1]);
    rises = search_rises;
    fork
      begin
        push_sample(stim_mem[STIM_LINES], 1'b1);
        for (int line = 1; line < BLOCK_SAMPLES + 20; line++)
          push_sample(stim_mem[STIM_LINES + line], 1'b0);
        while (streaming) begin
          push_filler(1);
          wait_cycles(400);
        end
        port_drain();
      end
      begin
        while (!(search_rises > rises))
          @(posedge core_clk);
        wait_cycles(random_range(CANDIDATE_LIMIT, 2 * CANDIDATE_LIMIT));
        read_status(value);
        check(value[ST_SEARCH] === 1'b1, "search no longer busy when BIST is requested");
        request_bist();
        wait_bist_done("BIST during the search", bist_cycles);
        note($sformatf("BIST done %0d core cycles after the request left the ring", bist_cycles));
        wait_cycles(2000);
        streaming = 1'b0;
      end
    join
    read_status(value);
    check(value[ST_BIST_DONE] === 1'b1 && value[ST_BIST_FAIL] === 1'b0,
          $sformatf("status after BIST: done %b fail %b", value[ST_BIST_DONE], value[ST_BIST_FAIL]));
    check(value[ST_DROPPED] === 1'b1, "samples during BIST not flagged as dropped");
    check(value[ST_SEARCH] === 1'b0, "search still busy after BIST");
    check(value[ST_OVERRUN] === 1'b0 && value[ST_SOP_ABORT] === 1'b0 && value[ST_OVERFLOW] === 1'b0,
          $sformatf("BIST during a search: overrun %b sop_abort %b fifo_overflow %b, expected the command alone to end the packet",
                    value[ST_OVERRUN], value[ST_SOP_ABORT], value[ST_OVERFLOW]));

    // The run starts at once: the drain waits for at most one pilot pass of 518 cycles
    check(bist_cycles < BIST_RUN_CYCLES + 2000,
          $sformatf("BIST during a search done %0d cycles after the command, more than a run of %0d and a drain",
                    bist_cycles, BIST_RUN_CYCLES));
    check(bist_done_rises == 1, $sformatf("%0d bist_done rises for one request", bist_done_rises));

    // Decoding resumes at the next sop; packet starts never repeat the command
    short_packet(0, "BIST");
    wait_stray_run();
    check(bist_done === 1'b1 && bist_done_falls == 0 && bist_done_rises == 1,
          $sformatf("BIST repeated after a packet start or a poll (rises %0d, falls %0d)",
                    bist_done_rises, bist_done_falls));

    // Core reset clears the result and never starts a run
    note("rst_core_n after BIST");
    core_reset_pulse(CORE_RESET_NS);
    wait_cycles(20);
    check(bist_done === 1'b0, "bist_done not cleared by rst_core_n");

    // bist_done is already 0, so a stray run would show only when it ends
    wait_cycles(bist_cycles + 2000);
    check(bist_done === 1'b0 && bist_done_rises == 1,
          $sformatf("BIST started by rst_core_n (bist_done %b, rises %0d)", bist_done, bist_done_rises));
    short_packet(0, "rst_core_n after BIST");
    check(bist_done === 1'b0 && bist_done_rises == 1, "BIST started by a packet start after rst_core_n");

    // Each update with the bit set starts exactly one run, at once and without a packet
    for (int run = 0; run < 2; run++) begin
      falls = bist_done_falls;
      rises = bist_done_rises;
      note($sformatf("BIST command %0d with the chip idle", run + 1));
      request_bist();
      wait_bist_done($sformatf("idle BIST command %0d", run + 1), took);
      note($sformatf("idle BIST command %0d done %0d core cycles after the update", run + 1, took));
      check(took >= BIST_IDLE_CYCLES - 2 && took <= BIST_IDLE_CYCLES + 1,
            $sformatf("idle BIST command %0d: bist_done %0d core cycles after the update, expected %0d to %0d",
                      run + 1, took, BIST_IDLE_CYCLES - 2, BIST_IDLE_CYCLES + 1));
      check(bist_done_rises == rises + 1, $sformatf("idle BIST command %0d: %0d runs", run + 1, bist_done_rises - rises));
      check(run == 0 || bist_done_falls == falls + 1,
            $sformatf("idle BIST command %0d: bist_done did not clear at the start", run + 1));
    end
    wait_stray_run();
    check(bist_done_rises == 3, $sformatf("%0d BIST runs for three commands", bist_done_rises));

    // A ring reset is no command. After an odd count the toggle stands at 1, so the reset
    // clears it and the core sees a toggle change, which must not start a run.
    note($sformatf("rst_ring_n after %0d BIST commands", bist_commands));
    check(bist_commands % 2 == 1, $sformatf("%0d BIST commands before the ring reset, expected an odd count",
                                            bist_commands));
    rises = bist_done_rises;
    falls = bist_done_falls;
    ring_take();
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    ring_release();

    // A run would clear bist_done within about 30 cycles of the toggle reaching the core
    wait_cycles(2000);
    check(bist_done === 1'b1 && bist_done_rises == rises && bist_done_falls == falls,
          $sformatf("rst_ring_n started a BIST run (bist_done %b, rises %0d, falls %0d)", bist_done,
                    bist_done_rises - rises, bist_done_falls - falls));
    program_settings(settings_mem[0]);
    short_packet(0, "rst_ring_n after BIST");

    // rst_core_n at points of an idle run: bank entry, early, middle, last cycles
    idle_cycles = took;
    bist_reset_trial(random_range(0, 40), random_real(150.0, 400.0));
    bist_reset_trial(random_range(40, 400), random_real(150.0, 400.0));
    bist_reset_trial(random_range(400, int'(idle_cycles) - 400), random_real(150.0, 400.0));
    bist_reset_trial(idle_cycles - random_range(4, 30), random_real(150.0, 400.0));
    check_sticky_clear("BIST runs cut by rst_core_n");
    short_packet(0, "BIST runs cut by rst_core_n");

    // A command and an smp_sop during a run are both ignored
    note("BIST command and smp_sop during a run");
    rises = bist_done_rises;
    falls = bist_done_falls;
    request_bist();
    fork
      begin
        wait_bist_done("BIST with a second command during the run", took);
      end
      begin
        int accesses = ring_accesses;
        wait_cycles(100);
        ring_bist_request = 1'b1;
        while (ring_accesses == accesses || ring_bist_request)
          @(posedge core_clk);
        while (ring_accesses == accesses + 1)
          @(posedge core_clk);
        check(bist_done === 1'b0, "second command came after the run, nothing judged");
        push_word({1'b1, 2'd0, 1'b0, stim_mem[0][127:112]});
        push_word({1'b0, 2'd0, 1'b1, stim_mem[0][111:96]});
      end
    join
    wait_stray_run();
    check(bist_done_rises == rises + 1 && bist_done_falls == falls + 1,
          $sformatf("command during a run: %0d rises, %0d falls, expected one run", bist_done_rises - rises,
                    bist_done_falls - falls));
    read_status(value);
    check(value[ST_DROPPED] === 1'b1, "sample with smp_sop during a run not flagged as dropped");
    check(value[ST_SEARCH] === 1'b0 && value[ST_BLOCK] === 1'b0, "smp_sop during a run started a packet");
    short_packet(0, "smp_sop during a run");

    bist_after_run();
  endtask

  // ----------------------------------------------------------------------
  // Command and packet start right after a BIST run
  // ----------------------------------------------------------------------
  int  bist_rise_edges = 0;
  real run_update_ns   = 0.0;
  real run_edge_ns     = 0.0;

  // Idle run from a direct command, with the ring already taken
  task automatic bist_idle_start();
    bist_rises_at_request = bist_done_rises;
    bist_command_direct();
    run_update_ns = ring_update_ns;
    run_edge_ns   = core_edge_after(run_update_ns);
  endtask

  // bist_done rises on the bist_rise_edges-th core edge after the update edge of the command
  function automatic real bist_rise_expected();
    return run_edge_ns + real'(bist_rise_edges - 1) * core_period;
  endfunction

  task automatic wait_bist_rise(input int rises);
    longint limit = cycle + 400000;
    while (!(bist_done_rises > rises || cycle >= limit))
      @(posedge core_clk);
  endtask

  // The run of the last command has ended with one rise, within the idle run length
  task automatic bist_run_ended(input int rises, input string what);
    int edges = edges_between(run_update_ns, bist_rise_ns);
    check(bist_done_rises == rises + 1 && bist_done === 1'b1,
          $sformatf("%s: %0d bist_done rises, expected one", what, bist_done_rises - rises));
    check(edges >= BIST_IDLE_CYCLES - 2 && edges <= BIST_IDLE_CYCLES + 1,
          $sformatf("%s: bist_done rose %0d core cycles after the update edge, expected %0d to %0d", what, edges,
                    BIST_IDLE_CYCLES - 2, BIST_IDLE_CYCLES + 1));
    check(bist_fail === 1'b0, $sformatf("%s: bist_fail set", what));
  endtask

  // A command whose update edge comes a given number of core cycles after bist_done rose. The run
  // under way was started by bist_idle_start or by the previous call, and the ring is taken.
  task automatic bist_command_at_done(input int offset);
    real   target_ns = bist_rise_expected() + (real'(offset) + 0.5) * core_period;
    real   update_ns;
    real   late;
    int    rises     = bist_done_rises;
    int    falls;
    string what;

    ring_edge_at(target_ns);
    wait_until(target_ns - 97.0 * ring_period + 1.0);
    bist_command_direct();
    update_ns = ring_update_ns;
    late      = (update_ns - bist_rise_ns) / core_period;
    what      = $sformatf("command %0.1f core cycles after bist_done rose", late);
    bist_run_ended(rises, $sformatf("run before the %s", what));
    check(late > 0.0 && late < real'(offset) + 1.0,
          $sformatf("%s, aimed at %0d.5: stimulus off its cycle", what, offset));

    // A run clears bist_done within about 30 cycles of its command
    falls = bist_done_falls;
    wait_cycles(200);
    if (bist_done_falls == falls + 1 && bist_done === 1'b0) begin
      note($sformatf("%s started a run", what));
      run_update_ns = update_ns;
      run_edge_ns   = core_edge_after(update_ns);
    end else begin
      fail($sformatf("%s started no run: bist_done %b, bist_fail %b", what, bist_done, bist_fail));
      bist_idle_start();
    end
  endtask

  // A packet whose sop sample is completed a given number of core cycles after bist_done rose
  task automatic bist_sop_at_done(input int offset);
    real         target_ns;
    real         late;
    int          rises;
    logic [55:0] value;

    ring_take();
    rises = bist_done_rises;
    bist_idle_start();
    ring_release();
    target_ns = bist_rise_expected() + (real'(offset) + 0.5) * core_period;
    smp_edge_at(target_ns);
    wait_until(target_ns - 1.75 * smp_period);
    judge_outputs();
    run_packet(0, 0);

    late = (port_sop_q_ns - bist_rise_ns) / core_period;
    note($sformatf("sop's Q word sampled %0.1f core cycles after bist_done rose", late));
    bist_run_ended(rises, "run before the sop");
    check(port_sop_q_ns > target_ns - 0.01 && port_sop_q_ns < target_ns + 0.01 && late >= 2.0 && late <= 11.0,
          $sformatf("sop's Q word %0.1f core cycles after bist_done rose, aimed at %0d.5: stimulus off its cycle",
                    late, offset));
    check_best(0, 0);
    read_status(value);
    check(value[ST_DROPPED] === 1'b0,
          $sformatf("sop %0.1f core cycles after bist_done rose: dropped set, the intake was still held", late));
    check(value[6:4] === 3'b000, $sformatf("sop %0.1f core cycles after bist_done rose: sticky status %b", late,
                                           value[7:4]));
    check(bist_done === 1'b1 && bist_done_rises == rises + 1, "packet after a BIST run started another run");

    // The next trial starts from clear sticky bits
    core_reset_pulse(CORE_RESET_NS);
    wait_cycles(200);
  endtask

  task automatic bist_after_run();
    int offsets [4] = '{0, 6, 13, 14};
    int rises;

    // Sticky dropped of the last step cleared
    core_reset_pulse(CORE_RESET_NS);
    wait_cycles(200);

    // Rise latency of an idle run in core edges, for the timing of every later trial
    note("idle BIST run to time the end of a run");
    ring_take();
    rises = bist_done_rises;
    bist_idle_start();
    wait_bist_rise(rises);
    bist_rise_edges = edges_between(run_update_ns, bist_rise_ns);
    note($sformatf("idle run: bist_done rose on core edge %0d after the update edge", bist_rise_edges));
    bist_run_ended(rises, "idle run");

    // Each command starts the run that the next one follows
    note("BIST commands 0, 6, 13 and 14 core cycles after bist_done rose");
    bist_idle_start();
    foreach (offsets[index])
      bist_command_at_done(offsets[index]);
    rises = bist_done_rises;
    wait_bist_rise(rises);
    bist_run_ended(rises, "run of the last command");
    ring_release();
    wait_stray_run();
    check(bist_done === 1'b1 && bist_done_rises == rises + 1, "a run followed the last one");
    check_sticky_clear("after commands at the end of runs");

    note("sop 2 and 10 core cycles after bist_done rose");
    bist_sop_at_done(2);
    bist_sop_at_done(10);
  endtask

  // ----------------------------------------------------------------------
  // Packet aborts, window overrun and FIFO overflow
  // ----------------------------------------------------------------------
  task automatic test_abort();
    int          rises;
    int          falls;
    int          starts;
    logic [55:0] value;

    load_case(0, "short");
    load_case(1, "doppler4");
    load_case(2, "search1");
    deadline_ns = 10.0e6;
    reset_all();
    ring_poll = 1'b1;

    // smp_sop inside a search
    note("smp_sop inside a doppler4 search");
    program_settings(settings_mem[1]);
    rises = search_rises;
    send_lines(1, 0, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 1'b0);
    port_drain();
    while (!(search_rises > rises))
      @(posedge core_clk);
    program_settings(settings_mem[0]);
    read_status(value);
    check(value[ST_SEARCH] === 1'b1, "doppler4 search over before the new sop");
    run_packet(0, 0);
    read_status(value);
    check(value[ST_SOP_ABORT] === 1'b1, "sop_abort not set by a sop inside a search");
    check(value[ST_OVERRUN] === 1'b0, "overrun set by a sop abort");

    // smp_sop inside a block, lane pass still waiting for samples
    note("smp_sop inside a search1 block");
    program_settings(settings_mem[2]);
    falls = search_falls;
    rises = block_rises;
    send_lines(2, 0, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 1'b0);
    port_drain();
    wait_search_end(1, falls);
    send_lines(2, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 2 * BLOCK_SAMPLES - 100, 1'b1);
    port_drain();
    while (!(block_rises > rises))
      @(posedge core_clk);
    program_settings(settings_mem[0]);
    read_status(value);
    check(value[ST_BLOCK] === 1'b1, "search1 block not busy before the new sop");
    run_packet(0, 0);

    // smp_sop while a block is being sent: its words are cut, the next packet decodes
    note("smp_sop while a search1 block is on the output port, a second one during the drain");
    program_settings(settings_mem[2]);
    falls  = search_falls;
    starts = blocks_seen;
    expect_block(packet_expect[2][0], 1'b1, "search1 packet 0 block 1 (cut)");
    send_lines(2, 0, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 1'b0);
    port_drain();
    wait_search_end(1, falls);

    // The next packet's settings go in during this block; the packet under way keeps its own
    host_settings = settings_mem[0];
    send_lines(2, 0, BLOCK_SAMPLES + SEARCH_EXTRA, 2 * BLOCK_SAMPLES + 200, 1'b1);
    port_drain();
    while (blocks_seen == starts)
      @(posedge core_clk);

    // A first sop on filler ends the packet. The MRC pass runs on for up to 2,100 cycles, and a
    // second sop, DRAIN_LINES samples later, falls inside that drain and must give s0.
    fork
      begin
        push_sample({random_next(), random_next(), random_next(), random_next()} & {8{16'h0fff}}, 1'b1);
        push_filler(DRAIN_LINES);
        run_packet(0, 0);
      end
      begin
        int words_at_sop;
        int sops = port_sops;
        while (port_sops == sops)
          @(posedge core_clk);
        words_at_sop = block_count;
        while (blocks_seen == starts + 1)
          @(posedge core_clk);
        note($sformatf("new sop on the port after %0d words of the search1 block, which carried %0d words",
                       words_at_sop, cut_words));
        check(words_at_sop > 100 || cut_words < WORDS_PER_BLOCK,
              $sformatf("search1 block not cut by a sop sent after its word %0d", words_at_sop));
        check(cut_words < WORDS_PER_BLOCK / 2,
              $sformatf("search1 block carried %0d words, so the second sop may have come after the drain",
                        cut_words));
      end
    join

    // Window overrun: doppler4 at the port rate during its four-candidate search. Sample
    // s0 + 1,023 arrives about 39,000 cycles in, long before the search can end.
    note("window overrun: doppler4 sent without the search pause");
    program_settings(settings_mem[1]);
    send_lines(1, 0, 0, BLOCK_SAMPLES + 400, 1'b0);
    port_drain();
    wait_cycles(2000);
    read_status(value);
    check(value[ST_OVERRUN] === 1'b1, "overrun not flagged");
    check(value[ST_SEARCH] === 1'b0, "search still busy after an overrun");

    // FIFO overflow: smp_clk far above its limit. One packet then shows that decoding resumes
    // after both the overrun and the overflow.
    note("sample FIFO overflow: smp_clk at 2 ns");
    check(status[ST_OVERFLOW] === 1'b0, "fifo_overflow set before the burst");
    @(posedge smp_clk);
    smp_period = 2.0;
    for (int index = 0; index < 400; index++) begin
      push_word({1'b0, 2'd0, 1'b0, 16'(random_next())});
      push_word({1'b0, 2'd0, 1'b1, 16'(random_next())});
    end
    port_drain();
    smp_period = 40.0;
    wait_cycles(200);
    read_status(value);
    check(value[ST_OVERFLOW] === 1'b1, "fifo_overflow not flagged");
    check(value[ST_DROPPED] === 1'b0, "dropped set without BIST");
    short_packet(0, "window overrun and FIFO overflow");

    // Sticky flags clear on rst_core_n only
    core_reset_pulse(CORE_RESET_NS);
    wait_cycles(100);
    check_sticky_clear("rst_core_n after the aborts");
  endtask

  // ----------------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------------
  task automatic run_test();
    case (test_name)
      "workload":  test_workload();
      "search":    test_search();
      "channel":   test_channel();
      "reset":     test_reset();
      "offset":    test_offset();
      "ring":      test_ring();
      "update":    test_update();
      "bist":      test_bist();
      "abort":     test_abort();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if (!outputs_done())
      fail($sformatf("%0d expected blocks never came out", expect_tail - expect_head));
  endtask

  initial begin : main
    setup();
    run_test();
    finish_run();
  end

endmodule
