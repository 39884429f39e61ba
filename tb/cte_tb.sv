// Templemore-CTE top-level testbench

`timescale 1ns / 1ps

module cte_tb;
  import cte_pkg::*;

  localparam int SETUP_DEPTH = 16384;
  localparam int STREAM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int FINAL_DEPTH = 64;
  localparam int ERROR_LIMIT = 4;
  localparam int ACK_TIMEOUT = 2000;
  localparam int STATUS_POLLS = 400;
  localparam int QUIET_CYCLES = 300;
  localparam int FIGURE_FIRST_STEP = 4;
  localparam int FIGURE_SPAN = 16;
  localparam int HOLD_CYCLES = 400;
  localparam int CREDIT_EDGES = 26;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam logic [3:0] STREAM_HALT = 4'd3;
  localparam int HALT_IN_PRIMING = 16;

  typedef enum int {READY_ALWAYS, READY_SPELLS, READY_RANDOM, READY_HOLDS} ready_policy_t;
  typedef enum int {GAP_NONE, GAP_RANDOM, GAP_EVENT_DELAY} gap_policy_t;

  // Clocks and resets
  real period_ns = 8.51;
  realtime host_negedge_time = 0.0;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  // Engine and result ports
  logic crank_valid = 1'b0;
  logic crank_ready;
  logic [31:0] crank_data = '0;
  logic event_valid = 1'b0;
  logic event_ready;
  logic [31:0] event_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [63:0] result_data;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cte_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .crank_valid(crank_valid),
    .crank_ready(crank_ready),
    .crank_data(crank_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Generate the host clock
  // The host clock starts with an odd offset so that its edges drift across the core clock's.
  initial begin
    #3.7;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      if (host_clk) host_negedge_time = $realtime;
      host_clk = ~host_clk;
    end
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Verdict
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  int watchdog_cycles = 400000;

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    $display("[%0.1f ns] ERROR: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic void fail_now(input string message);
    error_count++;
    $display("[%0.1f ns] ERROR: %s", $realtime, message);
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail_now($sformatf("watchdog expired after %0d core cycles", cycle));

  // Random sources
  // Each process draws from its own generator, so the stimulus does not depend on process order.
  localparam int RANDOM_STREAM = 0;
  localparam int RANDOM_SINK = 1;
  localparam int RANDOM_HOST = 2;
  logic [31:0] random_state [3] = '{32'h1, 32'h2, 32'h3};

  function automatic int draw(input int source, input int range);
    logic [31:0] x;
    x = random_state[source];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[source] = x;
    return (range <= 1) ? 0 : int'(x % range);
  endfunction

  // Drive random data on reg_wdata during reads, which must ignore it
  function automatic logic [31:0] noise();
    return {16'(draw(RANDOM_HOST, 65536)), 16'(draw(RANDOM_HOST, 65536))};
  endfunction

  function automatic void seed_random(input int value);
    for (int k = 0; k < 3; k++) begin
      random_state[k] = (32'h9E37_79B9 * (value + 1)) ^ (32'h85EB_CA6B * (k + 1));
      if (random_state[k] == 0)
        random_state[k] = 32'h1234_5678;
    end
  endfunction

  // Case files
  logic [63:0] setup_words [SETUP_DEPTH];
  logic [63:0] stream_words [STREAM_DEPTH];
  logic [63:0] expect_words [EXPECT_DEPTH];
  logic [63:0] final_words [FINAL_DEPTH];
  int setup_count = 0;
  int stream_count = 0;
  int expect_count = 0;
  int crank_total = 0;
  int main_event_total = 0;
  int pilot_event_total = 0;
  int case_revision = 1;
  logic [12:0] start_angle = '0;
  int halt_total = 0;
  int last_run_steps = 0;
  logic [12:0] last_run_angle = '0;
  logic [63:0] table_image [int];
  int table_keys [$];

  function automatic bit is_window(input logic [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  function automatic int table_depth(input int select);
    case (select)
      1, 2, 6, 7: return 64;
      3, 4, 8, 9: return 512;
      5, 10: return 256;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_state_table(input int select);
    return select == 1 || select == 2 || select == 6 || select == 7;
  endfunction

  function automatic string table_name(input int select);
    string names [5] = '{"unburned state", "burned state", "property", "geometry", "log/exp"};
    if (select < 1 || select > 10)
      return "none";
    return $sformatf("lane %0d %s", (select - 1) / 5, names[(select - 1) % 5]);
  endfunction

  function automatic logic [11:0] window_address(input int index, input bit half);
    return 12'h400 | 12'(index << 1) | 12'(half);
  endfunction

  function automatic logic [11:0] cylinder_address(input int cylinder, input int register);
    return 12'h100 + 12'(16 * cylinder + register);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Result cylinder order: lane 0 cylinder i, then lane 1 cylinder 8 + i
  function automatic int port_cylinder(input int position);
    int slot;
    slot = position % 16;
    return (slot % 2) * 8 + slot / 2;
  endfunction

  task automatic load_case(input string name);
    string case_files [4] = '{"setup.hex", "stream.hex", "expect.hex", "final.hex"};
    string directory;
    int select;
    logic [31:0] held_low;
    logic second_written;
    int revision_entry;

    directory = {"tests/cases/", name, "/"};
    $display("loading case %s from %s", name, directory);

    // Fill with markers that no valid entry uses
    for (int i = 0; i < SETUP_DEPTH; i++) setup_words[i] = 64'hF000_0000_0000_0000;
    for (int i = 0; i < STREAM_DEPTH; i++) stream_words[i] = 64'hF000_0000_0000_0000;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_words[i] = 64'hFFFF_FFFF_FFFF_FFFF;

    // Read the three files
    foreach (case_files[k])
      if (!file_exists({directory, case_files[k]})) begin
        fail_now($sformatf("case file %s%s is missing", directory, case_files[k]));
        return;
      end
    $readmemh({directory, "setup.hex"}, setup_words);
    $readmemh({directory, "stream.hex"}, stream_words);
    $readmemh({directory, "expect.hex"}, expect_words);
    $readmemh({directory, "final.hex"}, final_words);
    if (final_words[0] != 64'(3 * CYLINDERS))
      fail_now($sformatf("case %s has %0d final state words, the bench needs %0d", name, final_words[0],
                         3 * CYLINDERS));

    if (setup_words[0] >= 64'(SETUP_DEPTH) || stream_words[0] >= 64'(STREAM_DEPTH)
        || expect_words[0] >= 64'(EXPECT_DEPTH))
      fail_now($sformatf("case %s is larger than the bench's arrays", name));
    setup_count = int'(setup_words[0]);
    stream_count = int'(stream_words[0]);
    expect_count = int'(expect_words[0]);

    // Walk the setup and keep an image of every table word it loads
    table_image.delete();
    table_keys.delete();
    select = 0;
    held_low = '0;
    start_angle = '0;
    for (int i = 1; i <= setup_count; i++) begin
      logic [3:0] op;
      logic [11:0] address;
      logic [31:0] data;
      op = setup_words[i][63:60];
      address = setup_words[i][43:32];
      data = setup_words[i][31:0];
      if (op != 4'd1 && op != 4'd2)
        fail_now($sformatf("setup entry %0d has unknown operation %0h", i, op));
      if (op == 4'd1 && address == ADDR_TABLE_SELECT)
        select = int'(data[3:0]);
      if (op == 4'd1 && address == ADDR_START_ANGLE)
        start_angle = data[12:0];
      if (op == 4'd1 && is_window(address) && table_depth(select) > 0) begin
        if (!address[0])
          held_low = data;
        else begin
          int key;
          key = select * 1024 + int'(address[9:1]) % table_depth(select);
          if (!table_image.exists(key))
            table_keys.push_back(key);
          table_image[key] = {data, held_low};
        end
      end
    end

    // Match the case to the revision. A base case holds in diesel as long as it leaves registers 12 to 15
    // at zero, so only its REVISION read changes.
    case_revision = 1;
    second_written = 1'b0;
    revision_entry = 0;
    for (int i = 1; i <= setup_count; i++) begin
      if (setup_words[i][63:60] == 4'd2 && setup_words[i][43:32] == ADDR_REVISION) begin
        case_revision = int'(setup_words[i][31:0]);
        revision_entry = i;
      end
      if (setup_words[i][63:60] == 4'd1 && setup_words[i][43:40] == 4'h1 && setup_words[i][35:34] == 2'b11)
        second_written = 1'b1;
    end
    if (case_revision != WIEBE_COUNT) begin
      if (case_revision == 1 && !second_written && revision_entry != 0) begin
        setup_words[revision_entry][31:0] = 32'(WIEBE_COUNT);
        $display("case %s is written for the base revision and holds here, REVISION read as %0d", name,
                 WIEBE_COUNT);
      end else
        fail_now($sformatf("case %s is written for revision %0d, the design has %0d Wiebe functions", name,
                           case_revision, WIEBE_COUNT));
    end

    // Count the stream items
    // A halt item ends a run. After a halt in the priming step, the waiting crank word starts the next run.
    crank_total = 0;
    main_event_total = 0;
    pilot_event_total = 0;
    halt_total = 0;
    last_run_steps = 0;
    last_run_angle = start_angle;
    for (int i = 1; i <= stream_count; i++) begin
      case (stream_words[i][63:60])
        4'd1: begin
          crank_total++;
          last_run_steps++;
        end
        4'd2: begin
          if (stream_words[i][27])
            pilot_event_total++;
          else
            main_event_total++;
        end
        STREAM_HALT: begin
          if (i == 1 || stream_words[i - 1][63:60] != 4'd1)
            fail_now($sformatf("stream entry %0d halts a run without a crank word before it", i));
          halt_total++;
          last_run_steps = stream_words[i][HALT_IN_PRIMING] ? 1 : 0;
          last_run_angle = stream_words[i][12:0];
        end
        default: fail_now($sformatf("stream entry %0d has unknown kind %0h", i, stream_words[i][63:60]));
      endcase
    end

    // Check the expected results against the port order
    if (expect_count != CYLINDERS * crank_total)
      fail_now($sformatf("case %s has %0d results for %0d crank steps", name, expect_count, crank_total));
    for (int i = 0; i < expect_count; i++)
      if (int'(expect_words[i + 1][63:60]) != port_cylinder(i))
        fail_now($sformatf("expected result %0d is for cylinder %0d, port order needs %0d",
                           i, expect_words[i + 1][63:60], port_cylinder(i)));

    $display("case %s: %0d setup accesses, %0d table words, %0d crank steps, %0d main and %0d pilot events, %0d results",
             name, setup_count, table_keys.size(), crank_total, main_event_total, pilot_event_total, expect_count);
    if (halt_total > 0)
      $display("case %s: %0d halts, the last run has %0d steps from engine angle %0d", name, halt_total,
               last_run_steps, last_run_angle);
  endtask

  // Register port monitor
  // The monitor drops reg_req in the cycle of the acknowledge, so a caller may issue the next access at once.
  logic host_checks = 1'b0;
  logic ack_forbidden_in_core_reset = 1'b0;
  logic request_pending = 1'b0;
  logic acknowledged = 1'b0;
  logic [31:0] acknowledged_data = '0;
  logic reg_ack_previous = 1'b0;
  int request_wait = 0;

  always @(negedge host_clk) begin
    if (host_checks) begin
      if (!host_rst_n && reg_ack)
        fail("reg_ack high during host reset");
      if (reg_ack && reg_ack_previous)
        fail("reg_ack high for more than one host cycle");
      if (reg_ack && host_rst_n && !request_pending)
        fail($sformatf("reg_ack with no request outstanding (reg_rdata 0x%08h)", reg_rdata));
      if (reg_ack && ack_forbidden_in_core_reset && !rst_n)
        fail("register access acknowledged while the core is in reset");
    end
    if (reg_ack && host_rst_n && request_pending) begin
      acknowledged_data = reg_rdata;
      acknowledged = 1'b1;
      request_pending = 1'b0;
      reg_req = 1'b0;
    end
    if (request_pending) begin
      request_wait++;
      if (request_wait > ACK_TIMEOUT)
        fail_now($sformatf("no acknowledge for the %s of 0x%03h after %0d host cycles",
                           reg_write ? "write" : "read", reg_addr, ACK_TIMEOUT));
    end else
      request_wait = 0;
    reg_ack_previous = reg_ack;
  end

  // Register access tasks
  // Every access starts on a falling host clock edge. A random idle cycle is inserted before some
  // accesses, so both back-to-back requests and requests after a low cycle are exercised.
  task automatic host_align();
    if (host_clk !== 1'b0 || $realtime != host_negedge_time)
      @(negedge host_clk);
  endtask

  task automatic reg_issue(input logic write, input logic [11:0] address, input logic [31:0] data);
    host_align();
    if (draw(RANDOM_HOST, 4) == 0)
      @(negedge host_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    acknowledged = 1'b0;
    request_pending = 1'b1;
    reg_req = 1'b1;
  endtask

  task automatic reg_complete(output logic [31:0] data);
    wait (acknowledged);
    acknowledged = 1'b0;
    data = acknowledged_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_issue(1'b1, address, data);
    reg_complete(ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    reg_issue(1'b0, address, noise());
    reg_complete(data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wdata, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    reg_issue(1'b0, address, wdata);
    reg_complete(data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    expect_read(address, noise(), expected, what);
  endtask

  // Crank and event stream driver
  logic stream_enable = 1'b0;
  logic stream_presenting = 1'b0;
  logic stream_committed = 1'b0;
  int stream_position = 0;
  int stream_gap = 0;
  gap_policy_t gap_policy = GAP_NONE;

  function automatic int next_gap(input int position);
    logic is_event;
    int choice;
    if (position >= stream_count)
      return 0;
    is_event = stream_words[position + 1][63:60] == 4'd2;
    case (gap_policy)
      GAP_RANDOM: begin
        if (is_event)
          return draw(RANDOM_STREAM, 40);
        choice = draw(RANDOM_STREAM, 10);
        if (choice < 4)
          return draw(RANDOM_STREAM, 4);
        if (choice < 8)
          return 4 + draw(RANDOM_STREAM, 147);
        return 151 + draw(RANDOM_STREAM, 270);
      end
      GAP_EVENT_DELAY: return is_event ? 16 + draw(RANDOM_STREAM, 100) : 0;
      default: return 0;
    endcase
  endfunction

  // Present the stream items in order
  // The driver stops at a halt item. The halt task clears RUN, starts the next run and steps past it.
  always @(negedge clk) begin
    if (stream_committed) begin
      if (event_valid && event_ready !== 1'b0)
        fail("event_ready high in the cycle after an event was taken, with the event register full");
      stream_committed = 1'b0;
      stream_presenting = 1'b0;
      stream_position++;
      crank_valid = 1'b0;
      event_valid = 1'b0;
      stream_gap = next_gap(stream_position);
    end
    if (!stream_enable) begin
      crank_valid = 1'b0;
      event_valid = 1'b0;
      stream_presenting = 1'b0;
    end else if (!stream_presenting && stream_position < stream_count
                 && stream_words[stream_position + 1][63:60] != STREAM_HALT) begin
      if (stream_gap > 0)
        stream_gap--;
      else begin
        if (stream_words[stream_position + 1][63:60] == 4'd1) begin
          crank_data = stream_words[stream_position + 1][31:0];
          crank_valid = 1'b1;
        end else begin
          event_data = stream_words[stream_position + 1][31:0];
          event_valid = 1'b1;
        end
        stream_presenting = 1'b1;
      end
    end
    if (stream_presenting)
      stream_committed = crank_valid ? crank_ready : event_ready;
  end

  // Result sink and checker
  logic core_checks = 1'b0;
  logic sink_enable = 1'b0;
  logic result_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic spell_level = 1'b1;
  int spell_length = 0;
  int result_index = 0;
  int progress_interval = 64;
  int result_cycle [EXPECT_DEPTH];
  logic [63:0] result_log [EXPECT_DEPTH];
  ready_policy_t ready_policy = READY_ALWAYS;
  logic ready_last = 1'b1;
  int hold_points [$];
  int hold_lengths [$];
  int hold_release [$];
  int hold_next = 0;

  function automatic logic next_ready();
    case (ready_policy)
      READY_SPELLS: begin
        if (spell_length == 0) begin
          spell_level = !spell_level;
          spell_length = spell_level ? 1 + draw(RANDOM_SINK, 160) : 40 + draw(RANDOM_SINK, 500);
        end
        spell_length--;
        return spell_level;
      end
      READY_RANDOM: begin
        if (spell_length > 0) begin
          spell_length--;
          return 1'b0;
        end
        if (draw(RANDOM_SINK, 100) < 2) begin
          spell_length = 100 + draw(RANDOM_SINK, 700);
          return 1'b0;
        end
        return draw(RANDOM_SINK, 2) == 1;
      end
      READY_HOLDS: begin
        if (spell_length > 0) begin
          spell_length--;
          return 1'b0;
        end
        if (hold_next < hold_points.size() && result_index == hold_points[hold_next]) begin
          spell_length = hold_lengths[hold_next] - 1;
          hold_next++;
          return 1'b0;
        end
        if (!ready_last && hold_next > 0 && hold_release.size() < hold_next)
          hold_release.push_back(cycle);
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic string describe_result(input logic [63:0] word);
    return $sformatf("0x%016h (cylinder %0d, pressure 0x%05h, temperature 0x%04h, torque 0x%06h)",
                     word, word[63:60], word[59:40], word[39:24], word[23:0]);
  endfunction

  // With mirror_checks set, lane 1 repeats lane 0, and each result of cylinder 8 + i must equal the one of
  // cylinder i just before it in port order, apart from the cylinder field
  logic mirror_checks = 1'b0;
  logic [63:0] mirror_previous = '0;

  function automatic void accept_result(input logic [63:0] word);
    logic [63:0] expected;
    if (!sink_enable) begin
      fail($sformatf("result %s arrived while no run is active", describe_result(word)));
      return;
    end
    if (result_index >= expect_count) begin
      fail($sformatf("extra result %s after all %0d expected results", describe_result(word), expect_count));
      return;
    end
    if (mirror_checks) begin
      if (int'(word[63:60]) != port_cylinder(result_index))
        fail($sformatf("result %0d is for cylinder %0d, port order needs %0d", result_index, word[63:60],
                       port_cylinder(result_index)));
      else if (result_index % 2 == 1 && word[59:0] !== mirror_previous[59:0])
        fail($sformatf("result %0d (step %0d) differs between the mirrored lanes\n    lane 0 %s\n    lane 1 %s",
                       result_index, result_index / CYLINDERS, describe_result(mirror_previous),
                       describe_result(word)));
      mirror_previous = word;
    end else begin
      expected = expect_words[result_index + 1];
      if (word !== expected)
        fail($sformatf("result %0d (step %0d, cylinder %0d) mismatch\n    expected %s\n    got      %s",
                       result_index, result_index / CYLINDERS, port_cylinder(result_index),
                       describe_result(expected), describe_result(word)));
    end
    result_cycle[result_index] = cycle;
    result_log[result_index] = word;
    result_index++;
    if (result_index % (CYLINDERS * progress_interval) == 0 || result_index == expect_count)
      $display("[%0.1f ns] %0d of %0d crank steps received", $realtime, result_index / CYLINDERS, crank_total);
  endfunction

  always @(negedge clk) begin
    result_ready = next_ready();
    ready_last = result_ready;
    if (core_checks && rst_n) begin
      if (result_stalled && !result_valid)
        fail("result_valid dropped before its result was taken");
      else if (result_stalled && result_data !== stalled_data)
        fail("result_data changed while result_ready was low");
      if (result_valid && result_ready)
        accept_result(result_data);
    end
    result_stalled = rst_n && result_valid && !result_ready;
    stalled_data = result_data;
  end

  // A core reset may drop a result that the sink left waiting
  always @(negedge rst_n)
    result_stalled = 1'b0;

  // Port state during core reset
  always @(negedge clk)
    if (core_checks && !rst_n) begin
      if (crank_ready !== 1'b0)
        fail("crank_ready not low during core reset");
      if (event_ready !== 1'b0)
        fail("event_ready not low during core reset");
      if (result_valid !== 1'b0)
        fail("result_valid not low during core reset");
    end

  // Resets
  task automatic power_on_reset();
    #1;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    core_checks = 1'b1;
    host_checks = 1'b1;
    repeat (6) @(negedge host_clk);
    host_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge host_clk);
    $display("[%0.1f ns] both resets released", $realtime);
  endtask

  // Release the core reset on a falling edge: the event port opens at the third rising edge, and the
  // crank port stays closed because the reset cleared RUN
  task automatic release_core_reset();
    int event_edges;
    rst_n = 1'b1;
    event_edges = 0;
    for (int edge_count = 1; edge_count <= 16; edge_count++) begin
      @(negedge clk);
      if (crank_ready)
        fail($sformatf("crank_ready high %0d clock edges after the core reset ended, with RUN clear", edge_count));
      if (event_ready && event_edges == 0)
        event_edges = edge_count;
    end
    if (event_edges == 0)
      fail("event_ready did not rise within 16 clock edges after the core reset ended");
    else if (event_edges != 3)
      fail($sformatf("event_ready rose at clock edge %0d after the core reset ended, expected edge 3", event_edges));
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    release_core_reset();
  endtask

  // Setup and readback
  task automatic setup_entry(input int entry);
    logic [3:0] op;
    op = setup_words[entry][63:60];
    if (op == 4'd1)
      write_register(setup_words[entry][43:32], setup_words[entry][31:0]);
    else
      expect_register(setup_words[entry][43:32], setup_words[entry][31:0], $sformatf("setup entry %0d", entry));
  endtask

  // Apply the case setup, or with live_only just its registers and live state words
  task automatic apply_setup(input bit live_only);
    int select;
    int applied;
    select = 0;
    applied = 0;
    for (int i = 1; i <= setup_count; i++) begin
      logic [11:0] address;
      address = setup_words[i][43:32];
      if (setup_words[i][63:60] == 4'd1 && address == ADDR_TABLE_SELECT)
        select = int'(setup_words[i][3:0]);
      if (live_only && is_window(address) && !(is_state_table(select) && address[3:1] == 3'd0))
        continue;
      setup_entry(i);
      applied++;
    end
    if (live_only)
      $display("[%0.1f ns] setup applied: %0d register accesses, tables other than live state words left out",
               $realtime, applied);
    else
      $display("[%0.1f ns] setup applied: %0d register accesses", $realtime, applied);
  endtask

  // Find the last setup write to an address, or 0
  function automatic int setup_entry_of(input logic [11:0] address);
    int entry;
    entry = 0;
    for (int i = 1; i <= setup_count; i++)
      if (setup_words[i][63:60] == 4'd1 && setup_words[i][43:32] == address)
        entry = i;
    return entry;
  endfunction

  // Check that registers 12 to 15 of every cylinder read zero
  task automatic check_second_zero(input string what);
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 12; r < 16; r++)
        expect_register(cylinder_address(n, r), 32'h0, $sformatf("cylinder %0d register %0d %s", n, r, what));
    $display("[%0.1f ns] registers 12 to 15 of every cylinder read zero %s", $realtime, what);
  endtask

  // Check registers 12 to 15 of every cylinder against the setup, or against zero in base
  task automatic check_second_setup(input string what);
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 12; r < 16; r++) begin
        int entry;
        entry = setup_entry_of(cylinder_address(n, r));
        expect_register(cylinder_address(n, r),
                        (WIEBE_COUNT == 2 && entry != 0) ? setup_words[entry][31:0] : 32'h0,
                        $sformatf("cylinder %0d register %0d %s", n, r, what));
      end
    $display("[%0.1f ns] registers 12 to 15 of every cylinder checked %s", $realtime, what);
  endtask

  task automatic readback_tables(input bit include_live);
    int select;
    int checked;
    select = -1;
    checked = 0;
    foreach (table_keys[k]) begin
      int key;
      int table_select;
      int index;
      logic [31:0] low;
      logic [31:0] high;
      key = table_keys[k];
      table_select = key / 1024;
      index = key % 1024;
      if (!include_live && is_state_table(table_select) && index % 8 == 0)
        continue;
      if (table_select != select) begin
        write_register(ADDR_TABLE_SELECT, 32'(table_select));
        select = table_select;
      end
      read_register(window_address(index, 1'b0), low);
      read_register(window_address(index, 1'b1), high);
      if ({high, low} !== table_image[key])
        fail($sformatf("%s word %0d reads 0x%016h, loaded 0x%016h", table_name(table_select), index,
                       {high, low}, table_image[key]));
      checked++;
    end
    $display("[%0.1f ns] table readback: %0d words checked", $realtime, checked);
  endtask

  // Run control
  task automatic start_run(input gap_policy_t gaps, input ready_policy_t sink, input bit restart_stream = 1'b1);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS.BUSY set before the run (STATUS 0x%08h)", status));
    result_index = 0;
    progress_interval = (crank_total >= 12) ? crank_total / 6 : 1;
    ready_policy = sink;
    spell_length = 0;
    gap_policy = gaps;
    if (restart_stream) begin
      stream_position = 0;
      stream_presenting = 1'b0;
      stream_committed = 1'b0;
      stream_gap = next_gap(0);
    end
    sink_enable = 1'b1;
    write_register(ADDR_CONTROL, 32'h1);
    stream_enable = 1'b1;
    $display("[%0.1f ns] run started", $realtime);
  endtask

  task automatic wait_results(input int count);
    while (result_index < count)
      @(negedge host_clk);
  endtask

  task automatic finish_run();
    logic [31:0] status;
    int polls;

    wait_results(expect_count);
    if (stream_position != stream_count)
      fail($sformatf("%0d of %0d stream items accepted", stream_position, stream_count));

    // Watch for extra results
    ready_policy = READY_ALWAYS;
    repeat (QUIET_CYCLES) @(negedge clk);

    // Check the counters
    expect_register(ADDR_STEP_COUNT, 32'(last_run_steps), "STEP_COUNT");
    expect_register(ADDR_RESULT_COUNT, 32'(expect_count), "RESULT_COUNT");
    expect_register(ADDR_EVENT_COUNT, 32'(main_event_total), "EVENT_COUNT");
    expect_register(ADDR_PILOT_COUNT, 32'(pilot_event_total), "PILOT_COUNT");
    expect_register(ADDR_ENGINE_ANGLE, 32'((int'(last_run_angle) + last_run_steps - 1) % STEPS_PER_CYCLE),
                    "ENGINE_ANGLE");

    // Halt the sequencer
    write_register(ADDR_CONTROL, 32'h0);
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < STATUS_POLLS);
    if (status[0])
      fail("STATUS.BUSY still set after RUN was cleared");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after halt");
    stream_enable = 1'b0;
    sink_enable = 1'b0;
    check_final_state();
    $display("[%0.1f ns] run finished: %0d results checked", $realtime, result_index);
  endtask

  // Check the live state words and the pressure of every cylinder after the last step, at full width.
  // The result fields keep only the top bits, so a small error in the loop can stay hidden there.
  // In mirror mode, lane 1 is compared with lane 0 instead.
  task automatic check_final_state();
    logic [31:0] select;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] pressure;
    logic [63:0] found [3 * CYLINDERS];
    logic [63:0] expected;
    int mismatches;
    mismatches = 0;

    // Read the live words and the pressures
    read_register(ADDR_TABLE_SELECT, select);
    for (int zone = 0; zone < 2; zone++)
      for (int lane = 0; lane < LANES; lane++) begin
        write_register(ADDR_TABLE_SELECT, 32'(1 + 5 * lane + zone));
        for (int slot = 0; slot < CYLINDERS_PER_LANE; slot++) begin
          read_register(window_address(8 * slot, 1'b0), low);
          read_register(window_address(8 * slot, 1'b1), high);
          found[3 * (CYLINDERS_PER_LANE * lane + slot) + zone] = {high, low};
        end
      end
    write_register(ADDR_TABLE_SELECT, select);
    for (int n = 0; n < CYLINDERS; n++) begin
      read_register(cylinder_address(n, 9), pressure);
      found[3 * n + 2] = {32'h0, pressure};
    end

    // Compare them with the model or with the other lane
    for (int n = mirror_checks ? CYLINDERS_PER_LANE : 0; n < CYLINDERS; n++)
      for (int word = 0; word < 3; word++) begin
        string names [3] = '{"unburned live word", "burned live word", "PRESSURE"};
        expected = mirror_checks ? found[3 * (n - CYLINDERS_PER_LANE) + word] : final_words[3 * n + word + 1];
        if (word == 2)
          expected[63:32] = '0;
        if (found[3 * n + word] !== expected) begin
          mismatches++;
          if (mirror_checks)
            fail($sformatf("cylinder %0d %s after the run reads 0x%016h, cylinder %0d reads 0x%016h", n,
                           names[word], found[3 * n + word], n - CYLINDERS_PER_LANE, expected));
          else
            fail($sformatf("cylinder %0d %s after the run reads 0x%016h, expected 0x%016h", n, names[word],
                           found[3 * n + word], expected));
        end
      end
    if (mismatches == 0 && mirror_checks)
      $display("[%0.1f ns] live words and pressures of all cylinders match between the lanes", $realtime);
    else if (mismatches == 0)
      $display("[%0.1f ns] live words and pressures of all cylinders match the model", $realtime);
  endtask

  task automatic run_case(input string name, input gap_policy_t gaps, input ready_policy_t sink);
    load_case(name);
    apply_setup(1'b0);
    start_run(gaps, sink);
    finish_run();
  endtask

  // Busy and counters while running
  task automatic check_running();
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS.BUSY clear while running (STATUS 0x%08h)", data));
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL while running");
    read_register(ADDR_STEP_COUNT, data);
    if (data > 32'(crank_total) || data < 32'(result_index / CYLINDERS))
      fail($sformatf("STEP_COUNT reads %0d while running, %0d steps have full results", data,
                     result_index / CYLINDERS));
  endtask

  // Sustained workload
  task automatic test_workload();
    int first;
    int last;
    load_case(WIEBE_COUNT == 2 ? "diesel_workload" : "workload");
    if (crank_total < FIGURE_FIRST_STEP + FIGURE_SPAN + 1)
      fail_now($sformatf("workload has %0d crank steps, the figure needs %0d", crank_total,
                         FIGURE_FIRST_STEP + FIGURE_SPAN + 1));
    apply_setup(1'b0);
    start_run(GAP_NONE, READY_ALWAYS);
    wait_results(2 * CYLINDERS);
    check_running();
    finish_run();

    first = result_cycle[CYLINDERS * FIGURE_FIRST_STEP];
    last = result_cycle[CYLINDERS * (FIGURE_FIRST_STEP + FIGURE_SPAN)];
    $display("steps %0d to %0d: first results at cycles %0d and %0d", FIGURE_FIRST_STEP,
             FIGURE_FIRST_STEP + FIGURE_SPAN, first, last);
    if ((last - first) % FIGURE_SPAN == 0)
      $display("FIGURE cycles_per_crank_step %0d", (last - first) / FIGURE_SPAN);
    else
      $display("FIGURE cycles_per_crank_step %0.4f", real'(last - first) / FIGURE_SPAN);
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset(input string name);
    logic [31:0] data;
    int parameter_entry;
    load_case(name);
    apply_setup(1'b0);
    start_run(GAP_NONE, READY_ALWAYS);
    wait_results(5 * CYLINDERS / 2);
    repeat (1 + draw(RANDOM_HOST, 64)) @(negedge clk);

    // Assert the core reset alone
    ack_forbidden_in_core_reset = 1'b1;
    #1 rst_n = 1'b0;
    $display("[%0.1f ns] core reset asserted after %0d results", $realtime, result_index);

    // Issue a read while the core is in reset
    reg_issue(1'b0, ADDR_ID, noise());
    repeat (24) @(negedge clk);
    stream_enable = 1'b0;
    sink_enable = 1'b0;
    @(negedge clk);

    // Offer the first stream word of the rerun from the first cycle after the reset
    // While RUN is clear the word is taken and waits, so it becomes the rerun's first step.
    stream_position = 0;
    stream_presenting = 1'b0;
    stream_committed = 1'b0;
    stream_gap = 0;
    gap_policy = GAP_NONE;
    stream_enable = 1'b1;
    $display("[%0.1f ns] core reset released", $realtime);
    release_core_reset();
    reg_complete(data);
    if (data !== ID_VALUE)
      fail($sformatf("read of ID pending across the core reset returned 0x%08h", data));
    ack_forbidden_in_core_reset = 1'b0;

    // Check the reset values
    expect_register(ADDR_TABLE_SELECT, 32'h0, "TABLE_SELECT after core reset");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after core reset");
    expect_register(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after core reset");
    expect_register(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after core reset");
    expect_register(ADDR_START_PRESSURE, 32'h0, "START_PRESSURE after core reset");
    parameter_entry = 0;
    for (int i = 1; i <= setup_count && parameter_entry == 0; i++)
      if (setup_words[i][63:60] == 4'd1 && setup_words[i][43:40] == 4'h1 && setup_words[i][31:0] != 0)
        parameter_entry = i;
    if (parameter_entry != 0)
      expect_register(setup_words[parameter_entry][43:32], 32'h0, "cylinder parameter after core reset");
    if (WIEBE_COUNT == 2)
      check_second_zero("after core reset in mid-run");

    // Check the tables that the run never writes
    readback_tables(1'b0);

    // Reload and rerun
    apply_setup(1'b1);
    start_run(GAP_NONE, READY_ALWAYS, 1'b0);
    finish_run();
  endtask

  // Host reset in mid-access
  // The reset lands while the access is in flight. Afterwards the access is issued again in the first
  // host cycle, either the same access (variants 0 and 1) or the previous one first (variant 2).
  // In variant 1 reg_req stays high through the reset.
  task automatic host_reset_during_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                          input int delay, input int hold, input int variant,
                                          input logic [11:0] previous_address, input logic [31:0] previous_data,
                                          input logic previous_write);
    logic [31:0] read_data;
    reg_issue(write, address, data);
    repeat (delay) @(negedge host_clk);
    #2 host_rst_n = 1'b0;
    request_pending = 1'b0;
    acknowledged = 1'b0;
    if (variant != 1)
      reg_req = 1'b0;
    $display("[%0.1f ns] host reset asserted during %s of 0x%03h, variant %0d", $realtime,
             write ? "write" : "read", address, variant);
    repeat (hold) @(negedge host_clk);
    host_rst_n = 1'b1;
    if (variant == 2) begin
      reg_write = previous_write;
      reg_addr = previous_address;
      reg_wdata = previous_data;
      request_pending = 1'b1;
      reg_req = 1'b1;
      reg_complete(read_data);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_pending = 1'b1;
    reg_req = 1'b1;
    reg_complete(read_data);
  endtask

  task automatic test_host_reset(input string name);
    int window_entries [$];
    int points [3];
    int delays [3] = '{1, 3, 4};
    int holds [3] = '{3, 4, 6};
    int point;
    logic [31:0] data;

    load_case(name);
    for (int i = 2; i <= setup_count; i++)
      if (setup_words[i][63:60] == 4'd1 && is_window(setup_words[i][43:32]))
        window_entries.push_back(i);
    if (window_entries.size() < 8)
      fail_now($sformatf("%s case loads too few table words for the host reset test", name));
    points[0] = window_entries[window_entries.size() / 5];
    points[1] = window_entries[window_entries.size() / 2];

    // Repeat the previous access only where it is the low half of the same word, because repeating
    // another word's high half would pair it with whatever low half the core now holds.
    points[2] = 0;
    for (int k = window_entries.size() * 4 / 5; k < window_entries.size() && points[2] == 0; k++) begin
      int i;
      i = window_entries[k];
      if (setup_words[i][32] && setup_words[i - 1][63:60] == 4'd1
          && setup_words[i - 1][43:32] == (setup_words[i][43:32] & 12'hFFE))
        points[2] = i;
    end
    if (points[2] == 0)
      fail_now($sformatf("%s case has no low and high half pair for the host reset test", name));

    // Load the tables with three host resets
    point = 0;
    for (int i = 1; i <= setup_count; i++) begin
      if (point < 3 && i == points[point]) begin
        host_reset_during_access(1'b1, setup_words[i][43:32], setup_words[i][31:0], delays[point], holds[point],
                                 point, setup_words[i - 1][43:32], setup_words[i - 1][31:0],
                                 setup_words[i - 1][63:60] == 4'd1);
        point++;
      end else
        setup_entry(i);
    end
    $display("[%0.1f ns] setup applied with %0d host resets", $realtime, point);
    readback_tables(1'b1);

    // Reset the host side while the core runs
    start_run(GAP_NONE, READY_ALWAYS);
    wait_results(2 * CYLINDERS);
    reg_issue(1'b0, ADDR_ID, noise());
    repeat (3) @(negedge host_clk);
    #2 host_rst_n = 1'b0;
    request_pending = 1'b0;
    acknowledged = 1'b0;
    reg_req = 1'b0;
    $display("[%0.1f ns] host reset asserted during a read of ID while running", $realtime);
    repeat (4) @(negedge host_clk);
    host_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_wdata = noise();
    request_pending = 1'b1;
    reg_req = 1'b1;
    reg_complete(data);
    if (data !== 32'h1)
      fail($sformatf("first access after host reset: CONTROL reads 0x%08h, expected 0x00000001", data));

    // In diesel, cut off a write of a second-function register with the value it already holds
    if (WIEBE_COUNT == 2) begin
      int entry;
      logic [31:0] share;
      entry = setup_entry_of(cylinder_address(0, 15));
      share = (entry != 0) ? setup_words[entry][31:0] : 32'h0;
      host_reset_during_access(1'b1, cylinder_address(0, 15), share, 2, 4, 1, 12'h0, 32'h0, 1'b0);
      expect_register(cylinder_address(0, 15), share, "WIEBE_SHARE2 written across a host reset");
    end
    finish_run();
  endtask

  // Table access rules and register map
  task automatic test_tables();
    int widths [9] = '{13, 13, 13, 16, 12, 18, 16, 16, 18};
    int second_widths [4] = '{16, 12, 18, 12};
    logic [11:0] unused [$] = '{12'h00E, 12'h00F, 12'h020, 12'h03F, 12'h042, 12'h04F, 12'h080, 12'h0FF,
                                12'h10A, 12'h10B, 12'h1FA, 12'h200, 12'h3FF, 12'h800, 12'hABC, 12'hFFF};
    logic [11:0] control_registers [$] = '{ADDR_START_ANGLE, ADDR_START_PRESSURE, ADDR_WALL_TEMPERATURE,
                                           ADDR_WOSCHNI_CONSTANT, ADDR_GAS_CONSTANT_LOG, ADDR_TABLE_SELECT};
    int control_widths [6] = '{13, 32, 24, 24, 24, 4};
    int test_index [11];
    logic [63:0] test_word [11];
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int junk_key;
    int probe_key;

    load_case("short");

    // Identification and reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_REVISION, 32'(WIEBE_COUNT), "REVISION");
    write_register(ADDR_ID, 32'h0BAD_0BAD);
    write_register(ADDR_REVISION, 32'h0BAD_0BAD);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_REVISION, 32'(WIEBE_COUNT), "REVISION after a write");
    for (int a = 2; a <= 13; a++)
      expect_register(12'(a), 32'h0, "reset value");
    expect_register(ADDR_TABLE_SELECT, 32'h0, "TABLE_SELECT reset value");
    expect_register(ADDR_TABLE_STATUS, 32'h0, "TABLE_STATUS reset value");

    // Unused addresses
    foreach (unused[k]) write_register(unused[k], 32'hFFFF_FFFF);
    foreach (unused[k]) expect_register(unused[k], 32'h0, "unused address");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after unused accesses");
    $display("[%0.1f ns] identification and unused addresses checked", $realtime);

    // Register widths
    foreach (control_registers[k]) write_register(control_registers[k], 32'hFFFF_FFFF);
    foreach (control_registers[k])
      expect_register(control_registers[k], 32'((64'h1 << control_widths[k]) - 1), "register width");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL upper bits");
    write_register(ADDR_STEP_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_ENGINE_ANGLE, 32'hFFFF_FFFF);
    expect_register(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after a write");
    expect_register(ADDR_ENGINE_ANGLE, 32'h0, "ENGINE_ANGLE after a write");

    // Read every writable register twice with its inverse on reg_wdata, which a read must ignore
    foreach (control_registers[k]) begin
      logic [31:0] value;
      value = 32'h5A3C_96A5 & 32'((64'h1 << control_widths[k]) - 1);
      write_register(control_registers[k], value);
      expect_read(control_registers[k], ~value, value, "first read with the inverse on reg_wdata");
      expect_read(control_registers[k], ~value, value, "second read with the inverse on reg_wdata");
    end
    expect_read(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL read with ones on reg_wdata");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a read of CONTROL with ones on reg_wdata");
    write_register(cylinder_address(9, 9), 32'h0F1E_2D3C);
    expect_read(cylinder_address(9, 9), 32'hF0E1_D2C3, 32'h0F1E_2D3C, "PRESSURE read with the inverse on reg_wdata");
    expect_read(cylinder_address(9, 9), 32'hF0E1_D2C3, 32'h0F1E_2D3C, "PRESSURE read again");
    $display("[%0.1f ns] reads with data on reg_wdata checked", $realtime);

    // Cylinder registers, written with a distinct pattern each before any is read back
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 0; r < 16; r++)
        write_register(cylinder_address(n, r), 32'hA5C3_96E1 ^ (32'(n) * 32'h0101_0101) ^ (32'(r) * 32'h1357_9BDF));
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 0; r < 16; r++) begin
        logic [31:0] pattern;
        int width;
        pattern = 32'hA5C3_96E1 ^ (32'(n) * 32'h0101_0101) ^ (32'(r) * 32'h1357_9BDF);
        if (r < 9)
          width = widths[r];
        else if (r == 9)
          width = 32;
        else if (r >= 12 && WIEBE_COUNT == 2)
          width = second_widths[r - 12];
        else
          width = 0;
        expect_register(cylinder_address(n, r), pattern & 32'((64'h1 << width) - 1),
                        $sformatf("cylinder %0d register %0d", n, r));
      end
    $display("[%0.1f ns] register widths checked", $realtime);

    // Core reset while idle clears every register
    pulse_core_reset(12);
    expect_register(ADDR_TABLE_SELECT, 32'h0, "TABLE_SELECT after core reset");
    foreach (control_registers[k]) expect_register(control_registers[k], 32'h0, "register after core reset");
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 0; r < 10; r++)
        expect_register(cylinder_address(n, r), 32'h0, "cylinder register after core reset");
    check_second_zero("after core reset");
    $display("[%0.1f ns] core reset values checked", $realtime);

    // Write one word of every table, unused by the case where possible, aliased by the memory depth
    // A table that the case loads whole gets its last word back from the setup later.
    for (int t = 1; t <= 10; t++) begin
      int candidate;
      candidate = is_state_table(t) ? 8 * (t % 8) + 5 : table_depth(t) - 1;
      while (candidate >= 0 && table_image.exists(t * 1024 + candidate))
        candidate--;
      if (candidate < 0)
        candidate = table_depth(t) - 1;
      test_index[t] = candidate;
      test_word[t] = {32'hC0DE_0000 | 32'(t << 8) | 32'(candidate), 32'h5EED_0000 ^ 32'(t * 32'h0001_1111)};
      write_register(ADDR_TABLE_SELECT, 32'(t));
      if (candidate + table_depth(t) < 512)
        candidate += table_depth(t);
      write_register(window_address(candidate, 1'b0), test_word[t][31:0]);
      write_register(window_address(candidate, 1'b1), test_word[t][63:32]);
    end
    for (int t = 1; t <= 10; t++) begin
      write_register(ADDR_TABLE_SELECT, 32'(t));
      read_register(window_address(test_index[t], 1'b0), low);
      read_register(window_address(test_index[t], 1'b1), high);
      if ({high, low} !== test_word[t])
        fail($sformatf("%s word %0d reads 0x%016h, written 0x%016h", table_name(t), test_index[t],
                       {high, low}, test_word[t]));
    end
    expect_register(ADDR_STATUS, 32'h0, "STATUS after table writes");
    $display("[%0.1f ns] table select decode checked", $realtime);

    // Refuse window accesses with no table selected
    write_register(ADDR_TABLE_SELECT, 32'h0);
    expect_register(window_address(test_index[3], 1'b1), 32'h0, "window read with no table selected");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS.TABLE_ERROR after a refused read");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS.TABLE_ERROR after a read with ones on reg_wdata");
    expect_register(ADDR_TABLE_STATUS, 32'h1, "TABLE_STATUS after a refused read");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h2, "STATUS after writing 1 to BUSY");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing TABLE_ERROR");
    expect_register(ADDR_TABLE_STATUS, 32'h0, "TABLE_STATUS after clearing TABLE_ERROR");
    write_register(ADDR_TABLE_SELECT, 32'hFFFF_FFFD);
    expect_register(ADDR_TABLE_SELECT, 32'hD, "TABLE_SELECT width");
    expect_register(window_address(test_index[3], 1'b0), 32'h0, "window read with select 13");
    expect_register(ADDR_STATUS, 32'h2, "STATUS.TABLE_ERROR with select 13");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing TABLE_ERROR");

    // A refused low half leaves the holding register alone, a refused high half writes nothing
    write_register(ADDR_TABLE_SELECT, 32'd3);
    write_register(window_address(test_index[3], 1'b0), 32'h1111_2222);
    write_register(ADDR_TABLE_SELECT, 32'd0);
    write_register(window_address(test_index[3], 1'b0), 32'hDEAD_BEEF);
    write_register(window_address(test_index[3], 1'b1), 32'hDEAD_BEEF);
    write_register(ADDR_TABLE_SELECT, 32'd3);
    write_register(window_address(test_index[3], 1'b1), 32'h3333_4444);
    test_word[3] = 64'h3333_4444_1111_2222;
    write_register(ADDR_TABLE_SELECT, 32'd0);
    write_register(window_address(test_index[3], 1'b1), 32'hDEAD_BEEF);
    write_register(ADDR_TABLE_SELECT, 32'd3);
    expect_register(window_address(test_index[3], 1'b0), 32'h1111_2222, "low half after refused writes");
    expect_register(window_address(test_index[3], 1'b1), 32'h3333_4444, "high half after refused writes");
    expect_register(ADDR_STATUS, 32'h2, "STATUS.TABLE_ERROR after refused writes");
    write_register(ADDR_STATUS, 32'h2);
    $display("[%0.1f ns] refused window accesses checked", $realtime);

    // Refuse table accesses while running
    apply_setup(1'b0);
    for (int t = 1; t <= 10; t++)
      if (table_image.exists(t * 1024 + test_index[t]))
        test_word[t] = table_image[t * 1024 + test_index[t]];
    junk_key = table_keys[table_keys.size() / 2];
    probe_key = table_keys[0];
    start_run(GAP_NONE, READY_ALWAYS);
    wait_results(CYLINDERS);
    write_register(ADDR_TABLE_SELECT, 32'(probe_key / 1024));
    expect_register(window_address(probe_key % 1024, 1'b0), 32'h0, "window read while running");
    read_register(ADDR_STATUS, data);
    if (data !== 32'h3)
      fail($sformatf("STATUS reads 0x%08h after a window read while running, expected 0x00000003", data));
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h1, "STATUS after clearing TABLE_ERROR while running");
    write_register(ADDR_TABLE_SELECT, 32'(junk_key / 1024));
    write_register(window_address(junk_key % 1024, 1'b0), 32'hDEAD_BEEF);
    write_register(window_address(junk_key % 1024, 1'b1), 32'hDEAD_BEEF);
    expect_register(ADDR_TABLE_STATUS, 32'h1, "TABLE_STATUS after a window write while running");
    write_register(ADDR_TABLE_SELECT, 32'd7);
    expect_register(ADDR_TABLE_SELECT, 32'd7, "TABLE_SELECT written while running");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_TABLE_STATUS, 32'h0, "TABLE_STATUS cleared while running");
    finish_run();

    // Check the words after the run
    write_register(ADDR_TABLE_SELECT, 32'(junk_key / 1024));
    read_register(window_address(junk_key % 1024, 1'b0), low);
    read_register(window_address(junk_key % 1024, 1'b1), high);
    if ({high, low} !== table_image[junk_key])
      fail($sformatf("%s word %0d was changed by a write while running: 0x%016h",
                     table_name(junk_key / 1024), junk_key % 1024, {high, low}));

    // Core reset clears the sticky error and the select, and keeps the low-half holding register and the memories
    write_register(ADDR_TABLE_SELECT, 32'd4);
    write_register(window_address(test_index[4], 1'b0), 32'h3C3C_5A5A);
    write_register(ADDR_TABLE_SELECT, 32'd0);
    expect_register(window_address(0, 1'b0), 32'h0, "window read with no table selected");
    @(negedge clk);
    #1 rst_n = 1'b0;
    ack_forbidden_in_core_reset = 1'b1;
    reg_issue(1'b1, ADDR_START_PRESSURE, 32'h1357_2468);
    repeat (12) @(negedge clk);
    release_core_reset();
    reg_complete(data);
    ack_forbidden_in_core_reset = 1'b0;
    expect_register(ADDR_START_PRESSURE, 32'h1357_2468, "write pending across core reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after core reset");
    expect_register(ADDR_TABLE_SELECT, 32'h0, "TABLE_SELECT after core reset");
    write_register(ADDR_TABLE_SELECT, 32'd4);
    write_register(window_address(test_index[4], 1'b1), 32'h600D_F00D);
    test_word[4] = 64'h600D_F00D_3C3C_5A5A;
    for (int t = 1; t <= 10; t++) begin
      write_register(ADDR_TABLE_SELECT, 32'(t));
      read_register(window_address(test_index[t], 1'b0), low);
      read_register(window_address(test_index[t], 1'b1), high);
      if ({high, low} !== test_word[t])
        fail($sformatf("%s word %0d reads 0x%016h after core reset, written 0x%016h", table_name(t),
                       test_index[t], {high, low}, test_word[t]));
    end
    $display("[%0.1f ns] table words kept across core reset", $realtime);
    run_lane_mirror();
  endtask

  // Run lane 1 as a copy of lane 0, with a log/exp table that drives the top bit of f
  // True log/exp tables keep f below a half. With KERNEL at zero, cylinder 0 of the short case has dxb = 89
  // and mh = 44 in step 4, and the exponent of f falls in exp row 2 (table word 130). Loaded with its largest
  // base and slope, that row gives f = 0x200B1. The results then no longer match the model, so each lane
  // is checked against the other.
  localparam int MIRROR_EXP_WORD = 130;

  task automatic run_lane_mirror();
    logic [63:0] lane_stream [$];
    logic [63:0] held_events [$];
    logic [63:0] word;
    logic [63:0] property_word;
    int entry;

    // Reload the case registers and live words after the core reset
    apply_setup(1'b1);

    // Copy the registers of cylinders 0 to 7 to cylinders 8 to 15, then clear KERNEL of cylinders 0 and 8
    for (int n = 0; n < CYLINDERS_PER_LANE; n++)
      for (int r = 0; r < 16; r++) begin
        if (r == 10 || r == 11 || (r >= 12 && WIEBE_COUNT == 1))
          continue;
        entry = setup_entry_of(cylinder_address(n, r));
        write_register(cylinder_address(n + CYLINDERS_PER_LANE, r), entry != 0 ? setup_words[entry][31:0] : 32'h0);
      end
    write_register(cylinder_address(0, 6), 32'h0);
    write_register(cylinder_address(CYLINDERS_PER_LANE, 6), 32'h0);

    // Copy the state words and the geometry rows of lane 0 to lane 1
    foreach (table_keys[k]) begin
      int select;
      int index;
      select = table_keys[k] / 1024;
      index = table_keys[k] % 1024;
      if (select == 1 || select == 2 || select == 4) begin
        word = table_image[table_keys[k]];
        write_register(ADDR_TABLE_SELECT, 32'(select + 5));
        write_register(window_address(index, 1'b0), word[31:0]);
        write_register(window_address(index, 1'b1), word[63:32]);
      end
    end

    // Fill both property maps with one row of the case
    // The larger f drives the burned zone into rows that the case does not load, and those must not differ
    // between the lanes. The low half stays in the holding register, so each row needs only its high half.
    property_word = '0;
    foreach (table_keys[k])
      if (table_keys[k] / 1024 == 3 && property_word == '0)
        property_word = table_image[table_keys[k]];
    write_register(ADDR_TABLE_SELECT, 32'd3);
    write_register(window_address(0, 1'b0), property_word[31:0]);
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(ADDR_TABLE_SELECT, 32'(3 + 5 * lane));
      for (int index = 0; index < table_depth(3); index++)
        write_register(window_address(index, 1'b1), property_word[63:32]);
    end

    // Load the exp row with its largest base and slope in both lanes
    word = table_image[5 * 1024 + MIRROR_EXP_WORD];
    word[63:22] = {24'hFF_FFFF, 18'h3_FFFF};
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(ADDR_TABLE_SELECT, 32'(5 + 5 * lane));
      write_register(window_address(MIRROR_EXP_WORD, 1'b0), word[31:0]);
      write_register(window_address(MIRROR_EXP_WORD, 1'b1), word[63:32]);
    end
    write_register(ADDR_TABLE_SELECT, 32'h0);

    // Repeat each event of lane 0 for lane 1 after the next crank word, and drop those of lane 1
    // The copy is applied a step later, which is early enough for the event of the short case.
    for (int i = 1; i <= stream_count; i++)
      if (stream_words[i][63:60] == 4'd1) begin
        lane_stream.push_back(stream_words[i]);
        while (held_events.size() > 0)
          lane_stream.push_back(held_events.pop_front());
      end else if (stream_words[i][31] == 1'b0) begin
        lane_stream.push_back(stream_words[i]);
        word = stream_words[i];
        word[31] = 1'b1;
        held_events.push_back(word);
      end
    stream_count = lane_stream.size();
    main_event_total = 0;
    pilot_event_total = 0;
    foreach (lane_stream[i]) begin
      stream_words[i + 1] = lane_stream[i];
      if (lane_stream[i][63:60] == 4'd2) begin
        if (lane_stream[i][27])
          pilot_event_total++;
        else
          main_event_total++;
      end
    end
    $display("[%0.1f ns] lane 1 loaded as a copy of lane 0, %0d main and %0d pilot events", $realtime,
             main_event_total, pilot_event_total);

    // Run and compare the lanes
    mirror_checks = 1'b1;
    start_run(GAP_NONE, READY_ALWAYS);
    finish_run();
    mirror_checks = 1'b0;
  endtask

  // Sink holds at every FIFO position, credit timing, and a short core reset with the FIFO full
  task automatic test_holds();
    int edges;
    int first;

    // Hold the sink after each count of results modulo the FIFO depth
    // The last hold is one cycle longer, so that the two holds that leave a whole step in the FIFO
    // end on both phases of the slot schedule.
    load_case("workload");
    apply_setup(1'b0);
    hold_points.delete();
    hold_lengths.delete();
    hold_release.delete();
    hold_next = 0;
    for (int j = 0; j <= RESULT_DEPTH; j++) begin
      hold_points.push_back(21 * j + CYLINDERS - 1);
      hold_lengths.push_back(HOLD_CYCLES + int'(j == RESULT_DEPTH));
    end
    if (hold_points[RESULT_DEPTH] + CYLINDERS + 1 >= expect_count)
      fail_now("workload case is too short for the hold sweep");
    start_run(GAP_NONE, READY_HOLDS);
    finish_run();
    if (hold_release.size() != hold_points.size())
      fail($sformatf("%0d of %0d sink holds released", hold_release.size(), hold_points.size()));

    // Time the first result of each step that waited for credits behind a full FIFO
    foreach (hold_points[j])
      if (hold_points[j] % CYLINDERS == CYLINDERS - 1 && j < hold_release.size()) begin
        first = hold_points[j] + RESULT_DEPTH + 1;
        edges = result_cycle[first] - hold_release[j] + 1;
        $display("[%0.1f ns] result %0d transferred at edge %0d after result_ready rose", $realtime, first, edges);
        if (edges != CREDIT_EDGES && edges != CREDIT_EDGES + 1)
          fail($sformatf("first result of held step %0d came at edge %0d after result_ready rose, expected %0d or %0d",
                         first / CYLINDERS, edges, CREDIT_EDGES, CREDIT_EDGES + 1));
      end

    // Reset the core for one cycle while the FIFO is full
    apply_setup(1'b1);
    hold_points = '{5 * CYLINDERS + 5};
    hold_lengths = '{watchdog_cycles};
    hold_release.delete();
    hold_next = 0;
    start_run(GAP_NONE, READY_HOLDS);
    wait_results(hold_points[0]);
    repeat (HOLD_CYCLES) @(negedge clk);
    #1 rst_n = 1'b0;
    stream_enable = 1'b0;
    sink_enable = 1'b0;
    ready_policy = READY_ALWAYS;
    $display("[%0.1f ns] core reset asserted for one cycle after %0d results, with the FIFO full", $realtime,
             result_index);
    @(negedge clk);
    release_core_reset();
    repeat (QUIET_CYCLES) @(negedge clk);
    expect_register(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after core reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after core reset");

    // Reload and rerun
    apply_setup(1'b1);
    start_run(GAP_NONE, READY_ALWAYS);
    finish_run();
  endtask

  // Events presented in the middle of a crank step
  task automatic test_events();
    load_case("events");
    if (main_event_total + pilot_event_total == 0)
      fail_now("events case has no events");
    apply_setup(1'b0);
    start_run(GAP_EVENT_DELAY, READY_ALWAYS);
    finish_run();
  endtask

  // Crank words before a stream item, less the word that waits through a halt in the priming step
  function automatic int steps_before(input int item);
    int steps;
    steps = 0;
    for (int i = 1; i < item; i++)
      if (stream_words[i][63:60] == 4'd1)
        steps++;
    if (stream_words[item][63:60] == STREAM_HALT && stream_words[item][HALT_IN_PRIMING])
      steps--;
    return steps;
  endfunction

  // Clear RUN at each halt item of the stream and start the next run
  task automatic run_halts();
    logic [31:0] status;
    int polls;
    int halted_steps;
    int run_first;
    bit in_priming;

    run_first = 0;
    for (int item = 1; item <= stream_count; item++) begin
      if (stream_words[item][63:60] != STREAM_HALT)
        continue;
      in_priming = stream_words[item][HALT_IN_PRIMING];
      halted_steps = steps_before(item);

      // Wait for the crank word before the halt
      while (stream_position < item - 1)
        @(negedge clk);

      // Wait for its step to start, which empties the input register
      // In the priming step the word stays in the register, so RUN is cleared at once. The write lands a
      // few host cycles later, well inside the 128 cycles of the priming step.
      if (!in_priming) begin
        while (crank_ready !== 1'b0)
          @(negedge clk);
        while (crank_ready !== 1'b1)
          @(negedge clk);
      end
      write_register(ADDR_CONTROL, 32'h0);
      if (in_priming)
        $display("[%0.1f ns] RUN cleared in the priming step before step %0d", $realtime, halted_steps);
      else
        $display("[%0.1f ns] RUN cleared in step %0d", $realtime, halted_steps - 1);

      // Wait for the results and for BUSY to fall
      wait_results(CYLINDERS * halted_steps);
      polls = 0;
      do begin
        read_register(ADDR_STATUS, status);
        polls++;
      end while (status[0] && polls < STATUS_POLLS);
      if (status[0])
        fail_now("STATUS.BUSY still set after RUN was cleared at a halt");
      expect_register(ADDR_STEP_COUNT, 32'(halted_steps - run_first), "STEP_COUNT at a halt");
      expect_register(ADDR_RESULT_COUNT, 32'(CYLINDERS * halted_steps), "RESULT_COUNT at a halt");

      // Start the next run from the halt's angle
      write_register(ADDR_START_ANGLE, 32'(stream_words[item][12:0]));
      write_register(ADDR_CONTROL, 32'h1);
      @(negedge clk);
      stream_position++;
      run_first = halted_steps;
      $display("[%0.1f ns] run started again at engine angle %0d after %0d steps", $realtime,
               stream_words[item][12:0], halted_steps);
    end
  endtask

  // Find a cylinder with the same registers and state words as the given one and no event
  function automatic int find_twin(input int cylinder);
    for (int twin = 0; twin < CYLINDERS; twin++) begin
      bit same;
      same = twin != cylinder;
      for (int r = 0; r < 16 && same; r++) begin
        int entry;
        int twin_entry;
        entry = setup_entry_of(cylinder_address(cylinder, r));
        twin_entry = setup_entry_of(cylinder_address(twin, r));
        if (entry == 0 || twin_entry == 0)
          same = entry == twin_entry;
        else
          same = setup_words[entry][31:0] == setup_words[twin_entry][31:0];
      end
      for (int zone = 1; zone <= 2 && same; zone++)
        for (int word = 0; word < 2; word++) begin
          int key;
          int twin_key;
          key = (zone + 5 * (cylinder / CYLINDERS_PER_LANE)) * 1024 + 8 * (cylinder % CYLINDERS_PER_LANE) + word;
          twin_key = (zone + 5 * (twin / CYLINDERS_PER_LANE)) * 1024 + 8 * (twin % CYLINDERS_PER_LANE) + word;
          if (!table_image.exists(key) || !table_image.exists(twin_key))
            same = 1'b0;
          else if (table_image[key] !== table_image[twin_key])
            same = 1'b0;
        end
      for (int i = 1; i <= stream_count && same; i++)
        if (stream_words[i][63:60] == 4'd2 && int'(stream_words[i][31:28]) == twin)
          same = 1'b0;
      if (same)
        return twin;
    end
    return -1;
  endfunction

  // Received result of a cylinder in a step
  function automatic logic [63:0] logged_result(input int step, input int cylinder);
    return result_log[CYLINDERS * step + 2 * (cylinder % CYLINDERS_PER_LANE) + cylinder / CYLINDERS_PER_LANE];
  endfunction

  // Compare the cylinder of each event applied just before a halt with its twin
  // The results must be equal up to the halt and differ in every step of the next run, whose first step
  // reaches the event's SOC. This does not depend on the model's case.
  task automatic check_twins();
    int cylinder;
    int twin;
    int first;
    int last;
    int equal_steps;
    string kind;

    for (int item = 1; item <= stream_count; item++) begin
      if (stream_words[item][63:60] != STREAM_HALT)
        continue;
      if (item < 3 || stream_words[item - 2][63:60] != 4'd2)
        fail_now($sformatf("halt at stream entry %0d does not follow an event and a crank word", item));
      cylinder = int'(stream_words[item - 2][31:28]);
      kind = stream_words[item - 2][27] ? "pilot" : "main";
      twin = find_twin(cylinder);
      if (twin < 0)
        fail_now($sformatf("case gives cylinder %0d no twin", cylinder));

      // Find the run after the halt
      first = steps_before(item);
      last = crank_total;
      for (int next = item + 1; next <= stream_count && last == crank_total; next++)
        if (stream_words[next][63:60] == STREAM_HALT)
          last = steps_before(next);

      for (int step = 0; step < first; step++)
        if (logged_result(step, cylinder)[59:0] !== logged_result(step, twin)[59:0])
          fail($sformatf("%s event of cylinder %0d: step %0d before the halt differs from twin %0d\n    %s\n    %s",
                         kind, cylinder, step, twin, describe_result(logged_result(step, cylinder)),
                         describe_result(logged_result(step, twin))));
      equal_steps = 0;
      for (int step = first; step < last; step++)
        if (logged_result(step, cylinder)[59:0] === logged_result(step, twin)[59:0]) begin
          if (equal_steps == 0)
            fail($sformatf("%s event of cylinder %0d (SOC %0d): step %0d, %0d after the halt, equals twin %0d\n    %s",
                           kind, cylinder, stream_words[item - 2][24:12], step, step - first, twin,
                           describe_result(logged_result(step, cylinder))));
          equal_steps++;
        end
      $display("[%0.1f ns] cylinder %0d and twin %0d: %0d steps before the halt, %0d of %0d steps after it equal",
               $realtime, cylinder, twin, first, equal_steps, last - first);
    end
  endtask

  // Runs halted with an event armed for the step that never ran
  task automatic test_halt_resume(input string name);
    load_case(name);
    if (halt_total == 0)
      fail_now($sformatf("%s case has no halt", name));
    apply_setup(1'b0);
    start_run(GAP_NONE, READY_ALWAYS);
    run_halts();
    finish_run();
    check_twins();
  endtask

  // Torque of one step with the volume derivative interpolated inside its row
  function automatic longint slope_torque(input int lane, input int phi, input longint pressure);
    longint torque;
    torque = 0;
    for (int j = 0; j < SUB_STEPS; j++) begin
      int q;
      int position;
      int row;
      int fraction;
      bit negative;
      longint dv;
      longint dv_next;
      q = (8 * phi + j) % 28800;
      negative = q >= 14400;
      if (negative)
        q = 28800 - q;
      position = (q * 4660) >> 8;
      row = position >> 9;
      fraction = position % 512;
      dv = longint'(signed'(table_image[(4 + 5 * lane) * 1024 + row][23:0])) >>> 6;
      dv_next = longint'(signed'(table_image[(4 + 5 * lane) * 1024 + (row + 1) % 512][23:0])) >>> 6;
      dv = dv + (((dv_next - dv) * fraction) >>> 9);
      if (negative)
        dv = -dv;
      if (dv > 131071)
        dv = 131071;
      else if (dv < -131072)
        dv = -131072;
      torque += ((pressure >>> 8) * dv) >>> 21;
    end
    return torque;
  endfunction

  // Torque and pressure with a geometry table that holds only a volume derivative
  task automatic test_volume_slope();
    longint pressure [CYLINDERS];
    longint expected;
    logic [23:0] field;
    int offset [CYLINDERS];
    int mismatches;
    int phi;
    int cylinder;
    int entry;
    logic [31:0] data;

    // Check that the case is the one this run is written for
    load_case("volume_slope");
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 512; row++) begin
        int key;
        key = (4 + 5 * lane) * 1024 + row;
        if (!table_image.exists(key) || table_image[key][63:24] != 40'h0)
          fail_now($sformatf("volume_slope case: lane %0d geometry row %0d is not loaded with zero 1/V", lane, row));
      end
    for (int n = 0; n < CYLINDERS; n++) begin
      entry = setup_entry_of(cylinder_address(n, 1));
      if (entry == 0 || setup_words[entry][31:0] != 32'h0)
        fail_now($sformatf("volume_slope case: IVC of cylinder %0d is not 0", n));
      entry = setup_entry_of(cylinder_address(n, 2));
      if (entry == 0 || setup_words[entry][31:0] != 32'd7199)
        fail_now($sformatf("volume_slope case: EVO of cylinder %0d is not 7199", n));
      entry = setup_entry_of(cylinder_address(n, 0));
      offset[n] = entry != 0 ? int'(setup_words[entry][12:0]) : 0;
      entry = setup_entry_of(cylinder_address(n, 9));
      pressure[n] = entry != 0 ? longint'(setup_words[entry][31:0]) : 0;
    end

    apply_setup(1'b0);
    start_run(GAP_NONE, READY_ALWAYS);
    finish_run();

    // Compare every torque with the interpolated p dV, and every pressure with its loaded value
    mismatches = 0;
    for (int i = 0; i < expect_count; i++) begin
      cylinder = port_cylinder(i);
      phi = (int'(start_angle) + i / CYLINDERS - offset[cylinder] + STEPS_PER_CYCLE) % STEPS_PER_CYCLE;
      if (phi == STEPS_PER_CYCLE - 1)
        fail_now($sformatf("volume_slope case takes cylinder %0d out of its window in step %0d", cylinder,
                           i / CYLINDERS));
      expected = slope_torque(cylinder / CYLINDERS_PER_LANE, phi, pressure[cylinder]);
      if (expected > 64'sd8388607)
        expected = 64'sd8388607;
      else if (expected < -64'sd8388608)
        expected = -64'sd8388608;
      field = result_log[i][23:0];
      if (i == 0)
        $display("[%0.1f ns] cylinder %0d at local angle %0d: torque field %0d, interpolated p dV %0d", $realtime,
                 cylinder, phi, signed'(field), expected);
      if (field !== expected[23:0]) begin
        if (mismatches == 0)
          fail($sformatf("result %0d (step %0d, cylinder %0d, local angle %0d): torque field %0d, interpolated p dV %0d",
                         i, i / CYLINDERS, cylinder, phi, signed'(field), expected));
        mismatches++;
      end
      if (result_log[i][59:40] !== 20'(pressure[cylinder] >> 12))
        fail($sformatf("result %0d (cylinder %0d): pressure field 0x%05h, loaded 0x%05h", i, cylinder,
                       result_log[i][59:40], 20'(pressure[cylinder] >> 12)));
    end
    $display("[%0.1f ns] %0d of %0d torque fields differ from the interpolated p dV", $realtime, mismatches,
             expect_count);
    for (int n = 0; n < CYLINDERS; n++) begin
      read_register(cylinder_address(n, 9), data);
      if (longint'(data) != pressure[n])
        fail($sformatf("PRESSURE of cylinder %0d reads 0x%08h after the run, loaded 0x%08h", n, data,
                       32'(pressure[n])));
    end
    $display("[%0.1f ns] pressures checked against their loaded values", $realtime);
  endtask

  // Stop a run that needs the other revision
  function automatic void require_revision(input int count);
    if (WIEBE_COUNT != count)
      fail_now($sformatf("test %s needs the %s revision, the design has %0d Wiebe functions", test_name,
                         count == 2 ? "diesel" : "base", WIEBE_COUNT));
  endfunction

  // Pilot events and registers 12 to 15 in base, with the stimulus of the diesel events case
  task automatic test_pilot_dropped();
    require_revision(1);
    load_case("pilot_dropped");
    if (pilot_event_total == 0)
      fail_now("pilot_dropped case has no pilot events");

    // Write ones to registers 12 to 15 while halted
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 12; r < 16; r++)
        write_register(cylinder_address(n, r), 32'hFFFF_FFFF);
    check_second_zero("in base after writes while halted");

    // Run with writes to registers 12 to 15 while running
    apply_setup(1'b0);
    start_run(GAP_EVENT_DELAY, READY_ALWAYS);
    wait_results(expect_count / 2);
    for (int n = 0; n < CYLINDERS; n += 5)
      for (int r = 12; r < 16; r++) begin
        write_register(cylinder_address(n, r), 32'h5A5A_A5A5 ^ 32'(r));
        expect_register(cylinder_address(n, r), 32'h0, "register written while running in base");
      end
    finish_run();
    check_second_zero("in base after the run");
  endtask

  // Pilot and main events in the middle of the crank steps
  task automatic test_diesel_events();
    require_revision(2);
    load_case("diesel_events");
    if (pilot_event_total == 0 || main_event_total == 0)
      fail_now("diesel_events case lacks pilot or main events");
    apply_setup(1'b0);
    start_run(GAP_EVENT_DELAY, READY_ALWAYS);
    finish_run();
    check_second_setup("after the run");
  endtask

  // Registers 12 to 15: reset values, widths, separation from the other registers, writes while running
  task automatic test_diesel_registers();
    int widths [4] = '{16, 12, 18, 12};
    int quiet [2] = '{5, 13};
    logic [31:0] pattern;

    require_revision(2);
    check_second_zero("after power-on reset");

    // Write registers 12 to 15 alone, then the others, and read all back each time
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 12; r < 16; r++)
        write_register(cylinder_address(n, r), 32'h6B8E_D2F1 ^ (32'(n) * 32'h0203_0405) ^ (32'(r) * 32'h1111_1111));
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 0; r < 16; r++) begin
        pattern = 32'h6B8E_D2F1 ^ (32'(n) * 32'h0203_0405) ^ (32'(r) * 32'h1111_1111);
        expect_register(cylinder_address(n, r), r >= 12 ? pattern & 32'((64'h1 << widths[r - 12]) - 1) : 32'h0,
                        $sformatf("cylinder %0d register %0d after writes to registers 12 to 15", n, r));
      end
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 0; r < 12; r++)
        write_register(cylinder_address(n, r), 32'hFFFF_FFFF);
    for (int n = 0; n < CYLINDERS; n++)
      for (int r = 12; r < 16; r++) begin
        pattern = 32'h6B8E_D2F1 ^ (32'(n) * 32'h0203_0405) ^ (32'(r) * 32'h1111_1111);
        expect_register(cylinder_address(n, r), pattern & 32'((64'h1 << widths[r - 12]) - 1),
                        $sformatf("cylinder %0d register %0d after writes to registers 0 to 11", n, r));
      end
    $display("[%0.1f ns] registers 12 to 15 written and read back", $realtime);

    // Clear them with a core reset
    pulse_core_reset(6);
    check_second_zero("after core reset");

    // Run the short diesel case and write the registers of cylinders without pilot events meanwhile
    load_case("diesel_short");
    apply_setup(1'b0);
    check_second_setup("after the setup");
    start_run(GAP_NONE, READY_ALWAYS);
    wait_results(2 * CYLINDERS);
    foreach (quiet[k])
      for (int r = 12; r < 16; r++) begin
        int entry;
        entry = setup_entry_of(cylinder_address(quiet[k], r));
        if (entry == 0)
          fail_now($sformatf("diesel_short case does not write register %0d of cylinder %0d", r, quiet[k]));
        pattern = 32'h0F0F_0F0F ^ (32'(quiet[k]) << 8) ^ 32'(r);
        write_register(cylinder_address(quiet[k], r), pattern);
        expect_register(cylinder_address(quiet[k], r), pattern & 32'((64'h1 << widths[r - 12]) - 1),
                        $sformatf("cylinder %0d register %0d written while running", quiet[k], r));

        // Keep the new value as the one to read back after the run
        setup_words[entry][31:0] = pattern & 32'((64'h1 << widths[r - 12]) - 1);
      end
    finish_run();
    check_second_setup("after the run");
  endtask

  // Core and host reset in the middle of pilot and main burns
  task automatic test_diesel_resets();
    require_revision(2);
    test_core_reset("diesel_short");
    pulse_core_reset(6);
    test_host_reset("diesel_short");
  endtask

  // Run one test, with a watchdog from now
  task automatic run_test(input string name);
    if (name == "workload") begin
      watchdog_cycles = cycle + 300000;
      test_workload();
    end else if (name == "gaps") begin
      watchdog_cycles = cycle + 400000;
      run_case("gaps", GAP_RANDOM, READY_SPELLS);
    end else if (name == "burn") begin
      watchdog_cycles = cycle + 600000;
      run_case("burn", GAP_NONE, READY_ALWAYS);
    end else if (name == "backpressure") begin
      watchdog_cycles = cycle + 400000;
      run_case("workload", GAP_NONE, READY_RANDOM);
    end else if (name == "core_reset") begin
      watchdog_cycles = cycle + 400000;
      test_core_reset("short");
    end else if (name == "host_reset") begin
      watchdog_cycles = cycle + 400000;
      test_host_reset("short");
    end else if (name == "tables") begin
      watchdog_cycles = cycle + 400000;
      test_tables();
    end else if (name == "holds") begin
      watchdog_cycles = cycle + 400000;
      test_holds();
    end else if (name == "events") begin
      watchdog_cycles = cycle + 300000;
      test_events();
    end else if (name == "pilot_dropped") begin
      watchdog_cycles = cycle + 300000;
      test_pilot_dropped();
    end else if (name == "diesel_events") begin
      watchdog_cycles = cycle + 300000;
      test_diesel_events();
    end else if (name == "diesel_registers") begin
      watchdog_cycles = cycle + 400000;
      test_diesel_registers();
    end else if (name == "diesel_resets") begin
      watchdog_cycles = cycle + 600000;
      test_diesel_resets();
    end else if (name == "halt_resume") begin
      watchdog_cycles = cycle + 300000;
      test_halt_resume("halt_resume");
    end else if (name == "diesel_halt_resume") begin
      watchdog_cycles = cycle + 300000;
      require_revision(2);
      test_halt_resume("diesel_halt_resume");
    end else if (name == "volume_slope") begin
      watchdog_cycles = cycle + 300000;
      test_volume_slope();
    end else if (name == "short") begin
      watchdog_cycles = cycle + 200000;
      run_case("short", GAP_NONE, READY_ALWAYS);
    end else
      fail_now($sformatf("unknown test '%s'", name));
  endtask

  // Test selection
  // A run can name several tests separated by commas. Each starts after a core reset with the random
  // sources seeded afresh, so that it sees the stimulus of its own run.
  initial begin
    string names [$];
    string list;
    int from;

    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    power_on_reset();
    foreach (names[k]) begin
      if (k > 0)
        pulse_core_reset(6);
      test_name = names[k];
      seed_random(seed);
      $display("test %s, seed %0d", test_name, seed);
      run_test(test_name);
    end
    finish_bench();
  end

endmodule
