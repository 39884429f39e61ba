// Templemore-CTE reset skew testbench

`timescale 1ns / 1ps

module cte_reset_skew_tb;
  import cte_pkg::*;
  import reset_skew_pkg::*;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam int ACK_TIMEOUT = 2000;
  localparam int MEMORIES = 10;
  localparam int WORD_REPORT_LIMIT = 4;
  localparam int SETUP_DEPTH = 4096;
  localparam int REGISTERS = 169;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic crank_valid = 1'b0;
  logic crank_ready;
  logic [31:0] crank_data = '0;
  logic event_valid = 1'b0;
  logic event_ready;
  logic [31:0] event_data = '0;
  logic result_valid;
  logic [63:0] result_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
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
    .result_ready(1'b1),
    .result_data(result_data),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Start the host clock with an odd offset so that its edges drift across the core clock's
  initial begin
    #3.7;
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // Options
  string scenario = "a";
  int scenario_code = 0;
  int trials = 0;
  int seed = 1;
  int offset_max_ps = 1200;
  bit verbose = 1'b0;
  string case_dir = "tests/cases/short";

  // Trial state
  int trial = 0;
  int trial_errors = 0;
  int total_errors = 0;
  int failed_trials = 0;
  int mixed_trials = 0;
  int changed_trials = 0;
  int bench_errors = 0;
  realtime offset_ns = 0.0;
  string timing = "";
  bit reset_fired = 1'b0;
  bit reset_done = 1'b0;
  realtime reset_time = 0.0;
  int unsigned mixed_at_reset = 0;
  int unsigned changed_at_start = 0;

  // Count clock edges that find a reset partly arrived
  int unsigned mixed_edges = 0;

  always @(posedge clk or posedge host_clk)
    if (skew_pending_bits > 0 && skew_held_bits > 0)
      mixed_edges++;

  // Random numbers
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a ^ (b * 32'h9E37_79B9);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] draw32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int draw(input int range);
    logic [31:0] x;
    x = draw32();
    return (range <= 1) ? 0 : int'(x % range);
  endfunction

  // Draw the trial's stimulus, reset arrival delays and reset offset from the seed alone
  function automatic void start_trial(input int number);
    trial = number;
    trial_errors = 0;
    random_state = mix(mix(seed, scenario_code), number) | 32'h1;
    skew_seed = mix(random_state, 32'h5EED);
    offset_ns = draw(offset_max_ps + 1) / 1000.0;
    reset_fired = 1'b0;
    reset_done = 1'b0;
    timing = "";
    changed_at_start = skew_changed_inputs;
  endfunction

  // Failure reporting
  function automatic void trial_fail(input string message);
    trial_errors++;
    total_errors++;
    $display("FAIL %s trial %0d seed %0d skew 0x%08h offset %0.3f ns %s: %s", scenario, trial, seed, skew_seed,
             offset_ns, timing, message);
  endfunction

  function automatic void bench_fail(input string message);
    bench_errors++;
    $display("FAIL %s bench: %s", scenario, message);
  endfunction

  function automatic void end_trial();
    bit mixed;
    mixed = reset_fired && mixed_edges != mixed_at_reset;
    if (trial_errors > 0)
      failed_trials++;
    if (mixed)
      mixed_trials++;
    if (skew_changed_inputs != changed_at_start)
      changed_trials++;
    if (verbose)
      $display("%s trial %0d: reset at %0.3f ns, offset %0.3f ns %s, %0d mixed edges, %0d SRAM input flops mixed, %0d errors",
               scenario, trial, reset_time, offset_ns, timing, mixed_edges - mixed_at_reset,
               skew_changed_inputs - changed_at_start, trial_errors);
  endfunction

  // Memory names and sizes, numbered as TABLE_SELECT minus one
  function automatic int depth(input int memory);
    case (memory % 5)
      0, 1: return 64;
      2, 3: return 512;
      default: return 256;
    endcase
  endfunction

  function automatic bit is_state_memory(input int memory);
    return memory % 5 < 2;
  endfunction

  function automatic string memory_name(input int memory);
    string kinds [5] = '{"unburned state", "burned state", "property", "geometry", "log/exp"};
    return $sformatf("lane %0d %s (select %0d)", memory / 5, kinds[memory % 5], memory + 1);
  endfunction

  // Backdoor access to the SRAM models
  // Yosys flattens the design, so each macro is an instance of cte_top named after its RTL path.
  function automatic logic [63:0] peek(input int memory, input int index);
    case (memory)
      0: return dut.\lanes[0].u_lane.u_state_unburned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      1: return dut.\lanes[0].u_lane.u_state_burned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      2: return dut.\lanes[0].u_lane.u_property_map.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      3: return dut.\lanes[0].u_lane.u_geometry_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      4: return dut.\lanes[0].u_lane.u_log_exp_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      5: return dut.\lanes[1].u_lane.u_state_unburned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      6: return dut.\lanes[1].u_lane.u_state_burned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      7: return dut.\lanes[1].u_lane.u_property_map.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      8: return dut.\lanes[1].u_lane.u_geometry_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
      default: return dut.\lanes[1].u_lane.u_log_exp_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index];
    endcase
  endfunction

  task automatic poke(input int memory, input int index, input logic [63:0] word);
    case (memory)
      0: dut.\lanes[0].u_lane.u_state_unburned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      1: dut.\lanes[0].u_lane.u_state_burned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      2: dut.\lanes[0].u_lane.u_property_map.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      3: dut.\lanes[0].u_lane.u_geometry_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      4: dut.\lanes[0].u_lane.u_log_exp_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      5: dut.\lanes[1].u_lane.u_state_unburned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      6: dut.\lanes[1].u_lane.u_state_burned.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      7: dut.\lanes[1].u_lane.u_property_map.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      8: dut.\lanes[1].u_lane.u_geometry_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
      default: dut.\lanes[1].u_lane.u_log_exp_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[index] = word;
    endcase
  endtask

  // Expected memory contents
  logic [63:0] image [MEMORIES][512];

  function automatic logic [63:0] pattern(input int memory, input int index);
    logic [31:0] salt;
    salt = mix(mix(seed, trial), memory * 1024 + index);
    return {mix(salt, 32'h1), mix(salt, 32'h2)};
  endfunction

  task automatic load_memories();
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int index = 0; index < depth(memory); index++)
        poke(memory, index, image[memory][index]);
  endtask

  // Compare every word with the image. The target word may also hold the new word, and live state
  // words are skipped while running.
  task automatic check_memories(input bit skip_live, input int target_memory, input int target_index,
                                input logic [63:0] new_word, output int live_changed);
    int reported;
    int wrong;
    reported = 0;
    wrong = 0;
    live_changed = 0;
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int index = 0; index < depth(memory); index++) begin
        logic [63:0] word;
        word = peek(memory, index);
        if (word === image[memory][index])
          continue;
        if (memory == target_memory && index == target_index && word === new_word)
          continue;
        if (skip_live && is_state_memory(memory) && index % 8 == 0) begin
          live_changed++;
          continue;
        end
        wrong++;
        if (reported < WORD_REPORT_LIMIT) begin
          reported++;
          if (memory == target_memory && index == target_index)
            trial_fail($sformatf("%s word %0d holds 0x%016h, expected old 0x%016h or new 0x%016h",
                                 memory_name(memory), index, word, image[memory][index], new_word));
          else
            trial_fail($sformatf("%s word %0d holds 0x%016h, expected 0x%016h", memory_name(memory), index,
                                 word, image[memory][index]));
        end
      end
    if (wrong > reported)
      trial_fail($sformatf("%0d more words differ", wrong - reported));
  endtask

  // Register port
  bit request_open = 1'b0;
  bit port_checks = 1'b0;
  realtime ack_taken = -1.0;
  event request_raised;

  // Flag acknowledges that no open request explains, after the driver has taken its own
  always @(negedge host_clk) begin
    realtime sampled;
    sampled = $realtime;
    #0.1;
    if (port_checks && ack_taken != sampled) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        trial_fail("reg_ack unknown");
      else if (reg_ack && !host_rst_n)
        trial_fail("reg_ack high during host reset");
      else if (reg_ack && !request_open)
        trial_fail($sformatf("reg_ack with no request outstanding (reg_rdata 0x%08h)", reg_rdata));
    end
  end

  // Issue one access and wait for its acknowledge. A host reset abandons the access.
  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit completed);
    int waited;
    @(negedge host_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : draw32();
    reg_req = 1'b1;
    request_open = 1'b1;
    -> request_raised;
    completed = 1'b0;
    rdata = 'x;
    waited = 0;
    forever begin
      @(negedge host_clk);
      waited++;
      if (!host_rst_n)
        break;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        completed = 1'b1;
        ack_taken = $realtime;
        break;
      end
      if (waited >= ACK_TIMEOUT) begin
        trial_fail($sformatf("no acknowledge for the %s of 0x%03h after %0d host cycles",
                             write ? "write" : "read", address, ACK_TIMEOUT));
        break;
      end
    end
    reg_req = 1'b0;
    request_open = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    host_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    host_access(1'b0, address, 'x, data, completed);
  endtask

  function automatic logic [11:0] window_address(input int index, input bit half);
    return 12'h400 | 12'(index << 1) | 12'(half);
  endfunction

  // Reset timing
  // The rise of the request in the core's synchronizer marks edge E0, one clock edge before the regfile
  // captures the command (E1). The access finishes at E2, where a window access also reaches the SRAM
  // wrapper's input flops, and the macro writes at E3. Random timing counts clock edges from the host's
  // request (edge_index -1) or from the call (edge_index -2) instead. With edge_index -3 it then waits up
  // to 64 more edges for an edge at which a state memory wrapper samples a write.
  function automatic bit request_rising();
    return dut.\u_regfile.u_request_sync.first_stage  === 1'b1 && dut.\u_regfile.u_request_sync.q  === 1'b0;
  endfunction

  // A state memory wrapper samples a write at the next clock edge
  function automatic bit state_write_next();
    return dut.\lanes[0].u_lane.u_state_unburned.write  === 1'b1 || dut.\lanes[0].u_lane.u_state_burned.write  === 1'b1
        || dut.\lanes[1].u_lane.u_state_unburned.write  === 1'b1 || dut.\lanes[1].u_lane.u_state_burned.write  === 1'b1;
  endfunction

  task automatic wait_reset_edge(input int edge_index, input int random_edges, input int my_trial);
    if (edge_index >= 0) begin
      do
        @(negedge clk);
      while (!(request_rising() || trial != my_trial));
      repeat (edge_index) @(negedge clk);
    end else begin
      if (edge_index == -1)
        @(request_raised);
      repeat (random_edges + 1) @(negedge clk);
      for (int k = 0; edge_index == -3 && k < 64 && !state_write_next(); k++)
        @(negedge clk);
    end
    #(CLK_PERIOD_NS / 2.0 - offset_ns);
  endtask

  function automatic string describe_timing(input int edge_index, input int random_edges);
    if (edge_index >= 0)
      return $sformatf("before E%0d", edge_index);
    if (edge_index == -1)
      return $sformatf("before edge %0d after the request", random_edges + 1);
    if (edge_index == -3)
      return $sformatf("before the first state write from edge %0d of the run", random_edges + 1);
    return $sformatf("before edge %0d of the run", random_edges + 1);
  endfunction

  task automatic core_reset_process(input int edge_index, input int random_edges, input int hold_cycles);
    int my_trial;
    my_trial = trial;
    wait_reset_edge(edge_index, random_edges, my_trial);
    if (trial != my_trial)
      return;
    mixed_at_reset = mixed_edges;
    rst_n = 1'b0;
    reset_fired = 1'b1;
    reset_time = $realtime;
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  task automatic host_reset_process(input int edge_index, input int random_edges, input int hold_cycles);
    int my_trial;
    my_trial = trial;
    wait_reset_edge(edge_index, random_edges, my_trial);
    if (trial != my_trial)
      return;
    mixed_at_reset = mixed_edges;
    host_rst_n = 1'b0;
    reset_fired = 1'b1;
    reset_time = $realtime;
    repeat (hold_cycles) @(negedge host_clk);
    host_rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // Wait for the reset to end and for the core to settle, or fail the trial
  task automatic finish_reset();
    int waited;
    waited = 0;
    while (!reset_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!reset_done)
      trial_fail("the reset was never applied");
    repeat (40) @(negedge clk);
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    #1;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (6) @(negedge host_clk);
    host_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge host_clk);
  endtask

  // Check the backdoor against the table window once in every memory
  task automatic check_backdoor();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int index;
      logic [63:0] word;
      logic [31:0] low;
      logic [31:0] high;
      index = draw(depth(memory));
      word = {draw32(), draw32()};
      write_register(ADDR_TABLE_SELECT, 32'(memory + 1));
      write_register(window_address(index, 1'b0), word[31:0]);
      write_register(window_address(index, 1'b1), word[63:32]);
      repeat (4) @(negedge clk);
      if (peek(memory, index) !== word)
        bench_fail($sformatf("%s word %0d written through the window as 0x%016h, backdoor reads 0x%016h",
                             memory_name(memory), index, word, peek(memory, index)));
      word = ~word;
      poke(memory, index, word);
      read_register(window_address(index, 1'b0), low);
      read_register(window_address(index, 1'b1), high);
      if ({high, low} !== word)
        bench_fail($sformatf("%s word %0d written through the backdoor as 0x%016h, window reads 0x%016h",
                             memory_name(memory), index, word, {high, low}));
    end
    write_register(ADDR_TABLE_SELECT, 32'd0);
  endtask

  // Scenario a: core reset during a table write while halted
  // Select codes that become another memory's code when one bit clears come up most often.
  int select_choices [16] = '{7, 3, 10, 2, 6, 2, 8, 4, 9, 5, 1, 7, 10, 6, 3, 8};

  task automatic table_write_trial();
    int select;
    int memory;
    int index;
    int edge_index;
    int live_changed;
    logic [63:0] new_word;

    // Fill every memory with the trial's pattern
    for (int m = 0; m < MEMORIES; m++)
      for (int i = 0; i < depth(m); i++)
        image[m][i] = pattern(m, i);
    load_memories();

    // Pick the word, with many address bits set in half of the trials
    select = select_choices[draw(16)];
    memory = select - 1;
    index = draw(2) ? depth(memory) - 1 - draw(8) : draw(depth(memory));
    new_word = {draw32(), draw32()};
    case (draw(20))
      0, 1: edge_index = 0;
      2, 3, 4: edge_index = 1;
      5, 6, 7, 8, 9, 10, 11: edge_index = 2;
      12, 13, 14, 15, 16, 17: edge_index = 3;
      default: edge_index = 4;
    endcase
    timing = $sformatf("%s, writing %s word %0d", describe_timing(edge_index, 0), memory_name(memory), index);

    // Write the word and reset the core while the high half is in flight
    write_register(ADDR_TABLE_SELECT, 32'(select));
    write_register(window_address(index, 1'b0), new_word[31:0]);
    fork
      core_reset_process(edge_index, 0, 2 + draw(4));
    join_none
    write_register(window_address(index, 1'b1), new_word[63:32]);
    finish_reset();

    check_memories(1'b0, memory, index, new_word, live_changed);
  endtask

  // Scenario b: core reset while running
  logic [63:0] setup_words [SETUP_DEPTH];
  logic [63:0] stream_words [64];
  logic [63:0] case_image [MEMORIES][512];
  bit case_loaded [MEMORIES][512];
  int setup_count = 0;
  int stream_count = 0;
  bit stream_enable = 1'b0;
  int live_total = 0;

  // Read the word count on the first line of a case file
  function automatic int word_count(input string path);
    int file;
    logic [63:0] first;
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    if ($fscanf(file, "%h", first) != 1)
      first = '0;
    $fclose(file);
    return int'(first);
  endfunction

  // Read the case and keep an image of every table word that its setup loads
  task automatic read_case();
    int select;
    logic [31:0] held_low;
    setup_count = word_count({case_dir, "/setup.hex"});
    stream_count = word_count({case_dir, "/stream.hex"});
    if (setup_count == 0 || setup_count >= SETUP_DEPTH || stream_count == 0 || stream_count >= 64) begin
      bench_fail($sformatf("cannot use the case in %s (%0d setup and %0d stream words)", case_dir,
                           setup_count, stream_count));
      return;
    end
    $readmemh({case_dir, "/setup.hex"}, setup_words, 0, setup_count);
    $readmemh({case_dir, "/stream.hex"}, stream_words, 0, stream_count);
    select = 0;
    held_low = '0;
    for (int m = 0; m < MEMORIES; m++)
      for (int i = 0; i < 512; i++)
        case_loaded[m][i] = 1'b0;
    for (int i = 1; i <= setup_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = setup_words[i][43:32];
      data = setup_words[i][31:0];
      if (setup_words[i][63:60] != 4'd1)
        continue;
      if (address == ADDR_TABLE_SELECT)
        select = int'(data[3:0]);
      else if (address[11:10] == 2'b01 && select >= 1 && select <= MEMORIES) begin
        if (!address[0])
          held_low = data;
        else begin
          case_image[select - 1][int'(address[9:1]) % depth(select - 1)] = {data, held_low};
          case_loaded[select - 1][int'(address[9:1]) % depth(select - 1)] = 1'b1;
        end
      end
    end
  endtask

  // Present the crank words and events in order until the stream ends or a reset stops it
  task automatic present_stream();
    for (int i = 1; i <= stream_count && stream_enable; i++) begin
      @(negedge clk);
      if (stream_words[i][63:60] == 4'd1) begin
        crank_data = stream_words[i][31:0];
        crank_valid = 1'b1;
        do
          @(posedge clk);
        while (!(crank_ready === 1'b1) && stream_enable);
      end else begin
        event_data = stream_words[i][31:0];
        event_valid = 1'b1;
        do
          @(posedge clk);
        while (!(event_ready === 1'b1) && stream_enable);
      end
      @(negedge clk);
      crank_valid = 1'b0;
      event_valid = 1'b0;
    end
  endtask

  task automatic running_trial();
    int live_changed;
    int select;
    int index;
    bit window_write;
    int wait_edges;

    // Load the case's tables and fill the rest of every memory with the pattern
    for (int m = 0; m < MEMORIES; m++)
      for (int i = 0; i < depth(m); i++)
        image[m][i] = case_loaded[m][i] ? case_image[m][i] : pattern(m, i);
    load_memories();

    // Write the case's registers
    for (int i = 1; i <= setup_count; i++) begin
      logic [11:0] address;
      address = setup_words[i][43:32];
      if (setup_words[i][63:60] == 4'd1 && address[11:10] != 2'b01 && address != ADDR_TABLE_SELECT)
        write_register(address, setup_words[i][31:0]);
    end

    // Start the run and the stream
    window_write = draw(2);
    wait_edges = 20 + draw(600);
    select = 1 + draw(MEMORIES);
    index = draw(depth(select - 1));
    write_register(ADDR_CONTROL, 32'h1);
    stream_enable = 1'b1;
    fork
      present_stream();
    join_none

    // Reset at the first state write from a random edge, after a parameter read has left its index on the
    // table bus, or while a refused window write is in flight
    if (window_write) begin
      timing = $sformatf("before E2, refused write of %s word %0d while running", memory_name(select - 1), index);
      repeat (wait_edges) @(negedge clk);
      write_register(ADDR_TABLE_SELECT, 32'(select));
      fork
        core_reset_process(2, 0, 2 + draw(4));
      join_none
      write_register(window_address(index, 1'b1), draw32());
    end else begin
      logic [31:0] ignored;
      timing = describe_timing(-3, wait_edges);
      read_register(12'h100 + 12'(draw(CYLINDERS * 16)), ignored);
      fork
        core_reset_process(-3, wait_edges, 2 + draw(4));
      join_none
    end
    wait (reset_fired);
    stream_enable = 1'b0;
    finish_reset();

    check_memories(1'b1, -1, -1, 'x, live_changed);
    live_total += live_changed;
  endtask

  // Register map for scenarios c and d
  logic [11:0] register_address [REGISTERS];
  logic [31:0] register_mask [REGISTERS];
  logic [31:0] register_value [REGISTERS];
  bit register_writable [REGISTERS];

  int register_count = 0;

  function automatic void add_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                       input bit writable);
    register_address[register_count] = address;
    register_mask[register_count] = mask;
    register_value[register_count] = value;
    register_writable[register_count] = writable;
    register_count++;
  endfunction

  function automatic void build_register_map();
    int widths [10] = '{13, 13, 13, 16, 12, 18, 16, 16, 18, 32};
    register_count = 0;
    add_register(ADDR_ID, '0, ID_VALUE, 1'b0);
    add_register(ADDR_REVISION, '0, 32'(WIEBE_COUNT), 1'b0);
    add_register(ADDR_CONTROL, '0, '0, 1'b0);
    add_register(ADDR_START_ANGLE, 32'h1FFF, '0, 1'b1);
    add_register(ADDR_START_PRESSURE, 32'hFFFF_FFFF, '0, 1'b1);
    add_register(ADDR_WALL_TEMPERATURE, 32'hFF_FFFF, '0, 1'b1);
    add_register(ADDR_WOSCHNI_CONSTANT, 32'hFF_FFFF, '0, 1'b1);
    add_register(ADDR_GAS_CONSTANT_LOG, 32'hFF_FFFF, '0, 1'b1);
    add_register(ADDR_TABLE_SELECT, 32'hF, '0, 1'b1);
    for (int cylinder = 0; cylinder < CYLINDERS; cylinder++)
      for (int r = 0; r < 10; r++)
        add_register(12'h100 + 12'(16 * cylinder + r), (widths[r] == 32) ? 32'hFFFF_FFFF : (32'h1 << widths[r]) - 1,
                     '0, 1'b1);
  endfunction

  // Write every writable register with a random value
  task automatic load_registers();
    for (int k = 0; k < REGISTERS; k++)
      if (register_writable[k]) begin
        register_value[k] = draw32() & register_mask[k];
        write_register(register_address[k], register_value[k]);
      end
  endtask

  // Read every register, report values that differ and write the expected value back
  task automatic check_registers(input int target, input logic [31:0] new_value);
    for (int k = 0; k < REGISTERS; k++) begin
      logic [31:0] data;
      read_register(register_address[k], data);
      if (data === register_value[k])
        continue;
      if (k == target && data === new_value) begin
        register_value[k] = new_value;
        continue;
      end
      if (k == target)
        trial_fail($sformatf("register 0x%03h reads 0x%08h, expected old 0x%08h or new 0x%08h",
                             register_address[k], data, register_value[k], new_value));
      else
        trial_fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", register_address[k], data,
                             register_value[k]));
      if (register_writable[k] || register_address[k] == ADDR_CONTROL)
        write_register(register_address[k], register_value[k]);
    end
  endtask

  // Scenario c: host reset during a register write
  task automatic host_reset_trial();
    int target;
    int edge_index;
    int random_edges;
    logic [31:0] new_value;
    logic [31:0] ignored;
    bit completed;

    // Pick a per-cylinder register in most trials, otherwise a core register
    if (draw(4) != 0)
      target = 9 + draw(160);
    else
      target = 3 + draw(6);
    do
      new_value = draw32() & register_mask[target];
    while (new_value == register_value[target]);

    // Time the reset at the command capture or at a random edge before the acknowledge
    random_edges = 0;
    case (draw(8))
      0: edge_index = 0;
      1, 2, 3: edge_index = 1;
      4: edge_index = 2;
      default: begin
        edge_index = -1;
        random_edges = draw(16);
      end
    endcase
    timing = $sformatf("%s, writing 0x%08h to 0x%03h", describe_timing(edge_index, random_edges), new_value,
                       register_address[target]);

    fork
      host_reset_process(edge_index, random_edges, 2 + draw(3));
    join_none
    host_access(1'b1, register_address[target], new_value, ignored, completed);
    wait (reset_fired);
    wait (reset_done);
    repeat (8) @(negedge host_clk);

    check_registers(target, new_value);
  endtask

  // Scenario d: core reset during reads
  task automatic read_trial();
    int target;
    int reset_read;
    int edge_index;
    int random_edges;
    logic [31:0] value;
    bit read_id [4];

    // Set a register that the core reset clears
    case (draw(3))
      0: target = 4;
      1: target = 5;
      default: target = 9 + 10 * draw(CYLINDERS) + draw(9);
    endcase
    do
      value = draw32() & register_mask[target];
    while (value == 0);
    write_register(register_address[target], value);

    reset_read = draw(4);
    for (int k = 0; k < 4; k++)
      read_id[k] = draw(2);
    random_edges = 0;
    case (draw(7))
      0: edge_index = 1;
      1: edge_index = 2;
      2: edge_index = 3;
      3: edge_index = 4;
      default: begin
        edge_index = -1;
        random_edges = draw(14);
      end
    endcase
    timing = $sformatf("%s of read %0d", describe_timing(edge_index, random_edges), reset_read);

    // Read ID and the register, with the reset during one of the reads
    for (int k = 0; k < 4; k++) begin
      logic [11:0] address;
      logic [31:0] data;
      bit completed;
      bit after_reset;
      address = read_id[k] ? ADDR_ID : register_address[target];
      after_reset = reset_fired;
      if (k == reset_read)
        fork
          core_reset_process(edge_index, random_edges, 2 + draw(4));
        join_none
      host_access(1'b0, address, 'x, data, completed);
      if (!completed)
        continue;
      if (read_id[k]) begin
        if (data !== ID_VALUE)
          trial_fail($sformatf("read %0d of ID returned 0x%08h, expected 0x%08h", k, data, ID_VALUE));
      end else if (after_reset) begin
        if (data !== 32'd0)
          trial_fail($sformatf("read %0d of 0x%03h after the reset returned 0x%08h, expected 0", k, address, data));
      end else if (reset_fired) begin
        if (data !== value && data !== 32'd0)
          trial_fail($sformatf("read %0d of 0x%03h returned 0x%08h, expected 0x%08h or 0", k, address, data, value));
      end else if (data !== value)
        trial_fail($sformatf("read %0d of 0x%03h returned 0x%08h, expected 0x%08h", k, address, data, value));
    end
    finish_reset();
  endtask

  // Progress and verdict
  task automatic report_progress(input int done);
    if (done % ((trials >= 8) ? trials / 8 : 1) == 0 || done == trials)
      $display("[%0.1f us] %s: %0d of %0d trials, %0d failed", $realtime / 1000.0, scenario, done, trials,
               failed_trials);
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offset_max_ps=%d", offset_max_ps));
    void'($value$plusargs("spread_ps=%d", skew_spread_ps));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("mix_inputs=%d", skew_mix_inputs));
    verbose = $test$plusargs("verbose");

    // Compare the scenario name with == because Icarus mishandles case statements on strings
    scenario_code = (scenario == "a") ? 1 : (scenario == "b") ? 2 : (scenario == "c") ? 3 : (scenario == "d") ? 4 : 0;
    if (!$value$plusargs("trials=%d", trials))
      case (scenario_code)
        1: trials = 200;
        2: trials = 24;
        3: trials = 36;
        default: trials = 200;
      endcase
    $display("%s: %0d trials, seed %0d, reset offsets 0 to %0d ps, reset arrival spread %0d ps, SRAM inputs %s",
             scenario, trials, seed, offset_max_ps, skew_spread_ps, skew_mix_inputs ? "old or new" : "new");
    random_state = mix(seed, 32'hB0B) | 32'h1;

    power_on_reset();
    port_checks = 1'b1;
    build_register_map();
    if (register_count != REGISTERS)
      bench_fail($sformatf("register map holds %0d registers, expected %0d", register_count, REGISTERS));

    case (scenario_code)
      1: begin
        check_backdoor();
        for (int k = 1; k <= trials; k++) begin
          start_trial(k);
          table_write_trial();
          end_trial();
          report_progress(k);
        end
      end
      2: begin
        read_case();
        check_backdoor();
        for (int k = 1; k <= trials && bench_errors == 0; k++) begin
          start_trial(k);
          running_trial();
          end_trial();
          report_progress(k);
        end
        if (bench_errors == 0 && live_total == 0)
          bench_fail("no run wrote a live state word, so the check saw no memory activity");
        $display("%s: %0d live state words rewritten by the runs", scenario, live_total);
      end
      3: begin
        load_registers();
        check_registers(-1, '0);
        if (total_errors > 0)
          bench_fail("registers do not read back before the first trial");
        for (int k = 1; k <= trials; k++) begin
          start_trial(k);
          host_reset_trial();
          end_trial();
          report_progress(k);
        end
      end
      4: begin
        for (int k = 1; k <= trials; k++) begin
          start_trial(k);
          read_trial();
          end_trial();
          report_progress(k);
        end
      end
      default: bench_fail($sformatf("unknown scenario '%s'", scenario));
    endcase

    $display("SUMMARY %s: %0d trials, %0d with a mixed reset edge, %0d with a changed SRAM input, %0d failed, %0d bench errors",
             scenario, trials, mixed_trials, changed_trials, failed_trials, bench_errors);
    if (total_errors == 0 && bench_errors == 0 && trials > 0) begin
      $display("RESET PASS");
      $finish;
    end
    $display("RESET FAIL");
    $fatal(1, "reset skew check failed");
  end

  // Stop a run that hangs, allowing 200 us of simulated time per trial
  initial begin
    #1;
    #(1000.0 * (1000 + 200 * trials));
    bench_fail("watchdog expired");
    $display("RESET FAIL");
    $fatal(1, "watchdog expired");
  end

endmodule
