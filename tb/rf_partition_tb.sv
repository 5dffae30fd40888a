// ============================================================================
// rf_partition_tb.sv   debug read port bench of rf_partition
// ============================================================================

`timescale 1ns/1ps

module rf_partition_tb;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  real          period_ns = 1.176;
  bit           clk = 1'b0;

  bit           rst_n = 1'b0;
  bit           stall = 1'b1;
  bit   [2:0]   res_valid = '0;
  bit   [23:0]  res_index = '0;
  bit   [245:0] res_data = '0;
  bit           res_debug = 1'b0;
  bit           debug_read = 1'b0;
  bit   [7:0]   debug_index = '0;
  bit   [1:0]   debug_word = '0;
  bit           inject_parity = 1'b0;

  logic [3:0]   scan_out;
  logic         opr_valid;
  logic [81:0]  opr_data;
  logic         opr_parity_error;
  logic [7:0]   opr_index;
  logic [3:0]   bank_stall;
  logic [3:0]   overflow;
  logic         init_busy;
  logic         quiet;
  logic [31:0]  debug_data;
  logic         debug_parity_error;

  rf_partition dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .stall              (stall),
    .req_valid          (1'b0),
    .req_file           (1'b0),
    .req_reg            (7'd0),
    .bof                (7'd0),
    .sof                (7'd96),
    .sor                (7'd0),
    .rrb_gr             (7'd0),
    .rrb_fr             (7'd0),
    .res_valid          (res_valid),
    .res_index          (res_index),
    .res_data           (res_data),
    .res_debug          (res_debug),
    .opr_valid          (opr_valid),
    .opr_data           (opr_data),
    .opr_parity_error   (opr_parity_error),
    .opr_index          (opr_index),
    .bank_stall         (bank_stall),
    .overflow           (overflow),
    .init_busy          (init_busy),
    .quiet              (quiet),
    .debug_read         (debug_read),
    .debug_index        (debug_index),
    .debug_word         (debug_word),
    .debug_data         (debug_data),
    .debug_parity_error (debug_parity_error),
    .inject_parity      (inject_parity)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int           seed = 1;
  bit   [63:0]  random_state;
  int           errors = 0;
  int           cycle = 0;

  // macro rows as the debug read must return them once the partition is quiet
  bit   [81:0]  row_value [256];
  bit           row_bad [256];

  // next cycle's inputs, set by the tasks before each step
  bit           debug_stall = 1'b0;
  bit           reset_now = 1'b0;
  bit           read_now = 1'b0;
  bit   [2:0]   next_valid = '0;
  bit   [23:0]  next_index = '0;
  bit   [245:0] next_data = '0;
  bit           next_debug = 1'b0;
  bit           held = 1'b1;

  // traffic between accesses
  int           result_pct = 0;
  int           targets [$];

  // debug read port
  bit   [2:0]   reads_in_flight = '0;
  bit   [31:0]  expect_data [3];
  bit           expect_bad [3];
  bit           armed = 1'b0;
  bit   [31:0]  held_data = '0;
  bit           held_bad = 1'b0;
  int           held_index = 0;
  int           held_word = 0;
  int           captures = 0;
  int           bad_captures = 0;
  longint       held_cycles = 0;
  longint       changed_cycles = 0;
  int           resets = 0;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR t=%0t cycle=%0d: %s", $realtime, cycle, message);
  endfunction

  function bit [63:0] random_next();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random_next() % 64'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(random_next() % 64'd100) < percent;
  endfunction

  function bit [81:0] random_value();
    bit [127:0] wide;
    wide = {random_next(), random_next()};
    return wide[81:0];
  endfunction

  function bit is_constant(int index);
    return index == 0 || index == 128 || index == 129;
  endfunction

  function bit [31:0] word_of(bit [81:0] value, int word);
    case (word)
      0:       return value[31:0];
      1:       return value[63:32];
      default: return {14'd0, value[81:64]};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One cycle, checked then driven
  // --------------------------------------------------------------------------

  // The partition's debug_data and debug_parity_error take a new value in
  // the third cycle after its debug_read and keep it until the third cycle
  // after the next one. A core reset clears the flag, so the comparison
  // starts again at the next capture.
  function void check_debug_port();
    if (reads_in_flight[2]) begin
      if (debug_data !== expect_data[2] || debug_parity_error !== expect_bad[2])
        fail($sformatf("debug read of %02h: debug_data %h debug_parity_error %b, expected %h %b",
                       held_index, debug_data, debug_parity_error, expect_data[2], expect_bad[2]));
      armed     = 1'b1;
      held_data = expect_data[2];
      held_bad  = expect_bad[2];
      captures++;
      if (expect_bad[2])
        bad_captures++;
    end else if (armed) begin
      held_cycles++;
      if (word_of(row_value[held_index], held_word) != held_data || row_bad[held_index] != held_bad)
        changed_cycles++;
      if (debug_data !== held_data || debug_parity_error !== held_bad)
        fail($sformatf("debug_data %h debug_parity_error %b changed from %h %b before the next debug_read",
                       debug_data, debug_parity_error, held_data, held_bad));
    end
  endfunction

  function void add_result(int bus, int index, bit [81:0] value);
    next_valid[bus]          = 1'b1;
    next_index[8*bus +: 8]   = index[7:0];
    next_data[82*bus +: 82]  = value;
  endfunction

  function void traffic();
    int index;
    for (int bus = 0; bus < 3; bus++) begin
      if (!chance(result_pct))
        continue;
      if (targets.size() > 0 && chance(60))
        index = targets[random_range(0, targets.size() - 1)];
      else
        index = random_range(0, 255);
      add_result(bus, index, random_value());
    end
  endfunction

  // A result of a lower bus is superseded by one of a higher bus on the
  // same index, and constant registers are never stored.
  function void take_results();
    int index;
    for (int bus = 0; bus < 3; bus++) begin
      if (!next_valid[bus])
        continue;
      index = next_index[8*bus +: 8];
      if (is_constant(index))
        continue;
      row_value[index] = next_data[82*bus +: 82];
      row_bad[index]   = inject_parity;
    end
  endfunction

  task step();
    @(negedge clk);
    cycle++;

    if (rst_n) begin
      check_debug_port();
      if (overflow !== 4'd0)
        fail($sformatf("overflow %b under the stall contract", overflow));
    end

    // results only in advance cycles, apart from the debug write
    if (!held && !reset_now && next_valid == 0)
      traffic();
    if ((held && !next_debug) || reset_now)
      next_valid = '0;
    take_results();
    res_valid  = next_valid;
    res_index  = next_index;
    res_data   = next_data;
    res_debug  = next_debug;
    debug_read = read_now;
    rst_n      = !reset_now;

    reads_in_flight = {reads_in_flight[1:0], read_now};
    expect_data     = '{word_of(row_value[debug_index], debug_word), expect_data[0], expect_data[1]};
    expect_bad      = '{row_bad[debug_index], expect_bad[0], expect_bad[1]};
    if (reset_now) begin
      reads_in_flight = '0;
      armed           = 1'b0;
      foreach (row_value[i]) begin
        row_value[i] = '0;
        row_bad[i]   = 1'b0;
      end
    end

    // the stall that the top returns for the next cycle
    stall = reset_now || bank_stall != 4'd0 || debug_stall;
    held  = stall;

    next_valid = '0;
    next_index = '0;
    next_data  = '0;
    next_debug = 1'b0;
    read_now   = 1'b0;
  endtask

  task steps(int n);
    repeat (n)
      step();
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  task wait_quiet();
    int waited;
    steps(3);
    waited = 0;
    while (quiet !== 1'b1) begin
      step();
      waited++;
      if (waited == 200) begin
        fail("quiet not raised 200 cycles after the stall");
        return;
      end
    end
  endtask

  task core_reset(int cycles);
    int waited;
    reset_now = 1'b1;
    steps(cycles);
    reset_now = 1'b0;
    resets++;
    waited = 0;
    while (init_busy !== 1'b0 || bank_stall !== 4'd0) begin
      step();
      waited++;
      if (waited == 200) begin
        fail("rows not cleared 200 cycles after the core reset");
        return;
      end
    end
  endtask

  // A debug access as the top makes it: the stall, quiet, one debug_read
  // pulse with the index and word stable until the capture. A core reset
  // may follow the pulse by a given number of cycles.
  task debug_access(int index, int word, int reset_offset);
    debug_stall = 1'b1;
    wait_quiet();
    debug_index = 8'(index);
    debug_word  = 2'(word);
    held_index  = index;
    held_word   = word;
    read_now    = 1'b1;
    if (reset_offset >= 0) begin
      steps(reset_offset + 1);
      debug_stall = 1'b0;
      core_reset(random_range(1, 4));
      return;
    end
    steps(4);

    // Within the same stall: new fields, a change of injection, and a debug
    // write of the row just read, none of which may reach the held outputs.
    if (chance(50))
      inject_parity = !inject_parity;
    if (chance(40)) begin
      add_result(0, index, random_value());
      next_debug = 1'b1;
      step();
      steps(2);
      wait_quiet();
    end
    debug_index = 8'(random_range(0, 255));
    debug_word  = 2'(random_range(0, 2));
    steps(random_range(1, 4));
    debug_stall = 1'b0;
  endtask

  // Injection changes only while the partition is quiet, so that every
  // macro write of a result sees the value that the result was taken with.
  task set_inject(bit value);
    debug_stall = 1'b1;
    wait_quiet();
    inject_parity = value;
    step();
    debug_stall = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  task run();
    int index;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'd1000003 ^ 64'h9E37_79B9_7F4A_7C15;
    foreach (row_value[i]) begin
      row_value[i] = '0;
      row_bad[i]   = 1'b0;
    end

    core_reset(8);
    for (int n = 0; n < 6; n++)
      targets.push_back(random_range(1, 127) + 128 * (n % 2));

    for (int access = 0; access < 60; access++) begin
      result_pct = random_range(20, 100);
      if (access % 6 == 2)
        set_inject(!inject_parity);
      steps(random_range(4, 40));
      if (access % 10 == 9)
        targets[random_range(0, targets.size() - 1)] = random_range(1, 255);
      index = chance(80) ? targets[random_range(0, targets.size() - 1)] : random_range(0, 255);
      case (access % 15)
        4:       debug_access(index, random_range(0, 2), random_range(0, 4));
        11:      core_reset(random_range(1, 6));
        default: debug_access(index, random_range(0, 2), -1);
      endcase
    end
    result_pct = 0;
    set_inject(1'b0);
    steps(20);

    $display("partition debug port: %0d captures, %0d with a parity error, %0d held cycles checked, %0d of them with the row changed, %0d core resets",
             captures, bad_captures, held_cycles, changed_cycles, resets);
    if (bad_captures < 5 || changed_cycles == 0)
      fail("bench: too few captures with a parity error or held cycles after a change of the row");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial
    run();

  initial begin
    #30us;
    fail("watchdog: run did not finish in 30 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
