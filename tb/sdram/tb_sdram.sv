// Unit testbench of the SDRAM controller and its DMA channels against the unit SDRAM model.
module tb_sdram;
  timeunit 1ns;
  timeprecision 1ps;

  // The power-up wait is the full 200 us, so that a reset that repeats it
  // shows as a row open past tRAS max in the model.
  localparam int      INIT_CYCLES = 20000;
  localparam realtime MODEL_INIT  = 199us;
  localparam realtime T_REFI      = 7.8125us;
  localparam realtime BUTTON_HOLD = 400us;
  localparam realtime LOCK_LOSS   = 12us;

  // CLOCKS AND RESETS
  logic core_clock = 1'b0;
  logic sdram_clock = 1'b0;
  logic core_reset_n = 1'b0;
  logic sdram_reset_n = 1'b0;
  logic sdram_power_reset_n = 1'b0;
  logic sdram_clock_run = 1'b1;                       // low stops the clock low, as a lost PLL lock

  always #10 core_clock = !core_clock;
  initial begin
    #3.3;
    forever begin
      #5;
      if (sdram_clock_run || sdram_clock) sdram_clock = !sdram_clock;
    end
  end

  // DUT
  logic             core_refuse = 1'b0;
  logic             core_clear = 1'b0;
  logic             sdram_refuse = 1'b0;
  logic             sdram_clear = 1'b0;
  logic             dma_write_valid = 1'b0;
  logic             dma_write_ready;
  logic [23:0]      dma_write_address = '0;
  logic [31:0]      dma_write_data = '0;
  logic             dma_write_idle;
  logic [1:0]       read_request_valid = '0;
  logic [1:0]       read_request_ready;
  logic [1:0][23:0] read_request_address = '0;
  logic [1:0][21:0] read_request_count = '0;
  logic [1:0]       read_data_valid;
  logic [1:0]       read_data_ready = '0;
  logic [1:0][31:0] read_data;
  logic             sdram_ready;
  wire              sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]       sdram_ba;
  wire  [12:0]      sdram_a;
  wire  [3:0]       sdram_dqm;
  wire  [31:0]      sdram_dq;

  sdram_subsystem #(.INIT_CYCLES(INIT_CYCLES)) dut (.*);

  sdram_unit_model #(.T_INIT(MODEL_INIT)) memory (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm),
    .dq (sdram_dq)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // EXPECTED CONTENTS
  logic [31:0] expected[int unsigned];

  // WRITE STREAM
  // Words go out as the allocator commits them, the two columns of a job
  // alternating, one word every `gap` core cycles.
  int unsigned write_queue_address[$];
  logic [31:0] write_queue_data[$];
  int          write_gap = 0;
  int          writes_accepted = 0;
  int          write_stall_cycles = 0;
  int          write_wait = 0;

  always @(posedge core_clock) begin
    if (dma_write_valid && dma_write_ready) begin
      writes_accepted++;
      void'(write_queue_address.pop_front());
      void'(write_queue_data.pop_front());
      write_wait = write_gap;
    end else if (dma_write_valid) begin
      write_stall_cycles++;
    end
    if (write_wait > 0) write_wait--;
    if ((!dma_write_valid || dma_write_ready) && write_wait == 0 && write_queue_address.size() > 0) begin
      dma_write_valid   <= 1'b1;
      dma_write_address <= 24'(write_queue_address[0]);
      dma_write_data    <= write_queue_data[0];
    end else if (dma_write_valid && dma_write_ready) begin
      dma_write_valid <= 1'b0;
    end
  end

  function automatic void queue_write(int unsigned address, logic [31:0] value);
    write_queue_address.push_back(address);
    write_queue_data.push_back(value);
    expected[address] = value;
  endfunction

  // READ STREAMS
  int          read_expected_address[2];
  int          read_left[2];
  int          read_words[2] = '{0, 0};
  int          read_errors[2] = '{0, 0};
  int          ready_percent = 100;

  for (genvar e = 0; e < 2; e++) begin : g_reader
    always @(posedge core_clock) begin
      if (read_data_valid[e] && read_data_ready[e]) begin
        logic [31:0] want;
        want = expected.exists(read_expected_address[e]) ? expected[read_expected_address[e]] : 32'hdead_beef;
        if (read_data[e] !== want || read_left[e] == 0) begin
          read_errors[e]++;
          if (read_errors[e] <= 5)
            $display("FAIL channel %0d word 0x%06x: 0x%08x, 0x%08x expected", e,
                     read_expected_address[e], read_data[e], want);
        end
        read_expected_address[e]++;
        read_left[e]--;
        read_words[e]++;
      end
      read_data_ready[e] <= $urandom_range(99) < ready_percent;
    end
  end

  task automatic start_read(int channel, int unsigned address, int unsigned count);
    read_expected_address[channel] = address;
    read_left[channel]              = count;
    @(posedge core_clock);
    read_request_valid[channel]   <= 1'b1;
    read_request_address[channel] <= 24'(address);
    read_request_count[channel]   <= 22'(count);
    do @(posedge core_clock); while (!read_request_ready[channel]);
    read_request_valid[channel] <= 1'b0;
  endtask

  task automatic wait_reads(int limit_us);
    realtime start;
    start = $realtime;
    while ((read_left[0] > 0 || read_left[1] > 0) && $realtime - start < limit_us * 1us)
      @(posedge core_clock);
  endtask

  function automatic bit any_bank_open();
    return memory.bank_open[0] || memory.bank_open[1] || memory.bank_open[2] || memory.bank_open[3];
  endfunction

  // The open bank whose row has been open longest, or -1
  function automatic int oldest_open_bank();
    int found = -1;
    for (int bank = 0; bank < 4; bank++)
      if (memory.bank_open[bank] && (found < 0 || memory.last_activate[bank] < memory.last_activate[found]))
        found = bank;
    return found;
  endfunction

  // Checks the restart after an SDRAM reset released at `release_time`
  task automatic check_restart(realtime release_time, int precharges_before, int refreshes_before,
                               int loads_before, string label);
    realtime start;
    real     pall_delay;
    start = $realtime;
    while (memory.precharges == precharges_before && $realtime - start < 2us) @(posedge sdram_clock);
    pall_delay = (memory.last_precharge[0] - release_time) / 1ns;
    check(memory.precharges > precharges_before && !any_bank_open() && pall_delay < 200.0,
          $sformatf("%s: %0d PRE, the last %0.0f ns after the release", label,
                    memory.precharges - precharges_before, pall_delay));
    while (!sdram_ready && $realtime - start < 2us) @(posedge sdram_clock);
    repeat (3) @(posedge sdram_clock);
    $display("restart after the %s: last PRE of bank 0 %0.0f ns from the release (negative inside the reset), ready %0.0f ns after it",
             label, pall_delay, ($realtime - release_time) / 1ns);
    check(sdram_ready && memory.mode_loads == loads_before + 1 && memory.refreshes >= refreshes_before + 2,
          $sformatf("%s: ready %0.0f ns after the release, %0d REF and %0d MRS", label,
                    ($realtime - release_time) / 1ns, memory.refreshes - refreshes_before,
                    memory.mode_loads - loads_before));
  endtask

  task automatic wait_writes(int limit_us);
    realtime start;
    start = $realtime;
    while ((write_queue_address.size() > 0 || dma_write_valid || !dma_write_idle)
           && $realtime - start < limit_us * 1us)
      @(posedge core_clock);
  endtask

  function automatic int region(int k);
    return k << 21;
  endfunction

  // Refuses and clears both sides after a reset, as the reset sequence does
  task automatic flush_bridges();
    sdram_refuse <= 1'b1;
    core_refuse  <= 1'b1;
    sdram_clear  <= 1'b1;
    core_clear   <= 1'b1;
    repeat (4) @(posedge core_clock);
    sdram_clear  <= 1'b0;
    core_clear   <= 1'b0;
    repeat (4) @(posedge core_clock);
    sdram_refuse <= 1'b0;
    core_refuse  <= 1'b0;
  endtask

  // Writes 16 words in each bank, one row apiece, and reads them back on both channels
  task automatic check_traffic(int unsigned base, logic [31:0] tag, string label);
    int unsigned block[4];
    int          errors;

    for (int bank = 0; bank < 4; bank++) begin
      block[bank] = base + bank * (2048 + 512);
      for (int i = 0; i < 16; i++) queue_write(block[bank] + i, tag + bank * 16 + i);
    end
    wait_writes(50);
    errors = read_errors[0] + read_errors[1];
    for (int pair = 0; pair < 2; pair++) begin
      fork
        start_read(0, block[2 * pair], 16);
        start_read(1, block[2 * pair + 1], 16);
      join
      wait_reads(50);
    end
    check(read_errors[0] + read_errors[1] == errors && read_left[0] == 0 && read_left[1] == 0,
          $sformatf("transfers resume after the %s, %0d errors and %0d words left",
                    label, read_errors[0] + read_errors[1] - errors, read_left[0] + read_left[1]));
  endtask

  // TESTS
  initial begin
    int      activates_before;
    int      refreshes_before;
    int      words_before[2];
    int      accepted_before;
    realtime start;
    realtime elapsed;
    real     read_rate;
    real     write_rate;

    repeat (4) @(posedge core_clock);
    core_reset_n  <= 1'b1;
    sdram_reset_n <= 1'b1;
    sdram_power_reset_n <= 1'b1;

    // Initialisation
    wait (sdram_ready);
    repeat (3) @(posedge sdram_clock);
    check(memory.init_done && memory.mode_register == 13'h020,
          $sformatf("initialisation done, mode register 0x%03x", memory.mode_register));
    check($realtime >= INIT_CYCLES * 10ns, $sformatf("power-up wait of %0.1f us", $realtime / 1us));
    check(memory.first_command >= INIT_CYCLES * 10ns,
          $sformatf("first initialisation: first command at %0.3f us", memory.first_command / 1us));

    // Write two interleaved columns, then read each back on its own channel
    write_gap = 0;
    for (int row = 0; row < 1500; row++) begin
      queue_write(region(0) + row, 32'h1000_0000 + row);
      queue_write(region(1) + row, 32'h2000_0000 + row);
    end
    wait_writes(400);
    check(write_queue_address.size() == 0 && dma_write_idle, "interleaved columns written, write DMA idle");
    fork
      start_read(0, region(0), 1500);
      start_read(1, region(1), 1500);
    join
    wait_reads(400);
    check(read_left[0] == 0 && read_left[1] == 0 && read_errors[0] == 0 && read_errors[1] == 0,
          $sformatf("columns read back, %0d and %0d words left, %0d and %0d errors",
                    read_left[0], read_left[1], read_errors[0], read_errors[1]));

    // Random addresses over every bank, with stalled readers
    ready_percent = 60;
    for (int i = 0; i < 600; i++) queue_write($urandom_range(24'hffffff), $urandom);
    for (int i = 0; i < 600; i++) queue_write(region(3) + 512 * i + (i % 7), $urandom);
    wait_writes(400);
    fork
      start_read(0, region(3) + 512 * 5, 3000);
      start_read(1, region(0), 700);
    join
    wait_reads(400);
    check(read_left[0] == 0 && read_left[1] == 0 && read_errors[0] == 0 && read_errors[1] == 0,
          $sformatf("row-crossing reads, %0d and %0d errors", read_errors[0], read_errors[1]));
    ready_percent = 100;

    // Bank interleaving: a write stream in bank 0 and a read stream in bank 1
    for (int i = 512; i < 1024; i++) expected[region(2) + i] = 32'h3000_0000 + i;
    for (int i = 512; i < 1024; i++) queue_write(region(2) + i, expected[region(2) + i]);
    wait_writes(200);
    activates_before = memory.activates;
    refreshes_before = memory.refreshes;
    for (int row = 2048; row < 2560; row++) queue_write(region(0) + row, 32'h4000_0000 + row);
    start_read(0, region(2) + 512, 512);
    wait_reads(200);
    wait_writes(200);
    check(read_errors[0] == 0 && read_left[0] == 0, "interleaved bank read data");
    check(memory.activates - activates_before <= 2 + 2 * (memory.refreshes - refreshes_before + 1),
          $sformatf("bank interleaving: %0d ACT for two streams in two banks over %0d refreshes",
                    memory.activates - activates_before, memory.refreshes - refreshes_before));

    // Bandwidth: both columns written at 40 MB/s while both engines read
    // their probe columns from the same banks at other rows.
    for (int i = 0; i < 12000; i++) begin
      expected[region(2) + i] = 32'h5000_0000 + i;
      expected[region(3) + i] = 32'h6000_0000 + i;
      queue_write(region(2) + i, expected[region(2) + i]);
      queue_write(region(3) + i, expected[region(3) + i]);
    end
    wait_writes(1000);
    write_gap = 5;
    for (int row = 0; row < 4000; row++) begin
      queue_write(region(0) + row, 32'h7000_0000 + row);
      queue_write(region(1) + row, 32'h7800_0000 + row);
    end
    repeat (50) @(posedge core_clock);
    fork
      start_read(0, region(2), 12000);
      start_read(1, region(3), 12000);
    join
    words_before     = read_words;
    accepted_before  = writes_accepted;
    write_stall_cycles = 0;
    start = $realtime;
    repeat (5000) @(posedge core_clock);
    elapsed    = $realtime - start;
    read_rate  = real'(read_words[0] - words_before[0] + read_words[1] - words_before[1]) * 4.0 / (elapsed / 1us);
    write_rate = real'(writes_accepted - accepted_before) * 4.0 / (elapsed / 1us);
    $display("bandwidth over %0.1f us: reads %0.1f MB/s, writes %0.1f MB/s, write stall cycles %0d",
             elapsed / 1us, read_rate, write_rate, write_stall_cycles);
    check(read_rate >= 113.0, $sformatf("read bandwidth %0.1f MB/s, 113 needed", read_rate));
    check(write_rate >= 37.0, $sformatf("write bandwidth %0.1f MB/s, 37 needed", write_rate));
    wait_reads(1000);
    wait_writes(1000);
    check(read_errors[0] == 0 && read_errors[1] == 0 && read_left[0] == 0 && read_left[1] == 0,
          "bandwidth run read data");
    write_gap = 0;

    // Every column word written in the bandwidth run reads back
    fork
      start_read(0, region(0), 4000);
      start_read(1, region(1), 4000);
    join
    wait_reads(400);
    check(read_errors[0] == 0 && read_errors[1] == 0 && read_left[0] == 0 && read_left[1] == 0,
          "bandwidth run write data");

    // Refuse holds both sides, clear empties the read channels
    sdram_refuse <= 1'b1;
    core_refuse  <= 1'b1;
    repeat (4) @(posedge core_clock);
    check(!dma_write_ready && !read_request_ready[0] && read_data_valid == '0, "refuse stops every transfer");
    sdram_clear <= 1'b1;
    core_clear  <= 1'b1;
    repeat (4) @(posedge core_clock);
    sdram_clear <= 1'b0;
    core_clear  <= 1'b0;
    repeat (4) @(posedge core_clock);
    sdram_refuse <= 1'b0;
    core_refuse  <= 1'b0;
    repeat (4) @(posedge core_clock);
    for (int i = 0; i < 10; i++) queue_write(region(1) + 100000 + i, 32'h9000_0000 + i);
    wait_writes(50);
    start_read(1, region(1) + 100000, 10);
    wait_reads(50);
    check(read_errors[1] == 0 && read_left[1] == 0, "transfers resume after the flush");

    // An sdram soft reset with rows open. The sequence refuses both sides,
    // resets the sdram domain and clears the crossings. The reset pins change
    // 2 ns after a clock edge, clear of the model's setup and hold windows.
    begin
      int      writes_before;
      int      precharges_before;
      int      refreshes_before;
      int      loads_before;
      realtime release_time;

      for (int i = 0; i < 400; i++) queue_write(region(2) + 200000 + (i % 4) * 512 + i, 32'ha000_0000 + i);
      writes_before = memory.writes;
      while (memory.writes < writes_before + 50) @(posedge sdram_clock);
      sdram_refuse <= 1'b1;
      core_refuse  <= 1'b1;
      repeat (10) @(posedge sdram_clock);
      check(any_bank_open(), "a row is open when the soft reset asserts");
      precharges_before = memory.precharges;
      refreshes_before  = memory.refreshes;
      loads_before      = memory.mode_loads;
      #2;
      sdram_reset_n = 1'b0;
      #300;
      @(posedge sdram_clock);
      #2;
      sdram_reset_n = 1'b1;
      release_time  = $realtime;
      check_restart(release_time, precharges_before, refreshes_before, loads_before, "soft reset");
      sdram_clear <= 1'b1;
      core_clear  <= 1'b1;
      repeat (4) @(posedge core_clock);
      sdram_clear <= 1'b0;
      core_clear  <= 1'b0;
      repeat (4) @(posedge core_clock);
      sdram_refuse <= 1'b0;
      core_refuse  <= 1'b0;
      wait_writes(100);
      for (int i = 0; i < 10; i++) queue_write(region(3) + 300000 + i, 32'hb000_0000 + i);
      wait_writes(50);
      start_read(0, region(3) + 300000, 10);
      wait_reads(50);
      check(read_errors[0] == 0 && read_left[0] == 0, "transfers resume after the soft reset");
    end

    // A button reset of both domains right after an ACT, with every write
    // changing rows, so a row has just opened and tRAS runs. The words in
    // flight are lost, as in the design, and only later words are read back.
    begin
      int      activates_before;
      int      precharges_before;
      int      refreshes_before;
      int      loads_before;
      realtime release_time;

      for (int i = 0; i < 400; i++) queue_write(region(0) + 400000 + i * 2048, 32'hc000_0000 + i);
      activates_before = memory.activates;
      while (memory.activates < activates_before + 20) @(posedge sdram_clock);
      @(memory.activates);
      precharges_before = memory.precharges;
      refreshes_before  = memory.refreshes;
      loads_before      = memory.mode_loads;
      #2;
      core_reset_n  = 1'b0;
      sdram_reset_n = 1'b0;
      write_queue_address.delete();
      write_queue_data.delete();
      dma_write_valid = 1'b0;
      #20;
      @(posedge sdram_clock);
      #2;
      core_reset_n  = 1'b1;
      sdram_reset_n = 1'b1;
      release_time  = $realtime;
      check_restart(release_time, precharges_before, refreshes_before, loads_before, "button reset");
      sdram_refuse <= 1'b1;
      core_refuse  <= 1'b1;
      sdram_clear  <= 1'b1;
      core_clear   <= 1'b1;
      repeat (4) @(posedge core_clock);
      sdram_clear  <= 1'b0;
      core_clear   <= 1'b0;
      repeat (4) @(posedge core_clock);
      sdram_refuse <= 1'b0;
      core_refuse  <= 1'b0;
      for (int i = 0; i < 10; i++) queue_write(region(3) + 310000 + i, 32'hd000_0000 + i);
      wait_writes(50);
      start_read(1, region(3) + 310000, 10);
      wait_reads(50);
      check(read_errors[1] == 0 && read_left[1] == 0, "transfers resume after the button reset");
    end

    // A long button press with rows open from traffic and both PLLs locked.
    // The controller must close the rows and go on refreshing for the whole
    // press, since the part stays powered.
    begin
      int      writes_before;
      int      precharges_before;
      int      refreshes_before;
      int      loads_before;
      int      bank;
      realtime opened;
      realtime press_time;
      realtime release_time;
      int      needed;

      for (int i = 0; i < 400; i++) queue_write(region(1) + 600000 + (i % 4) * 512 + i, 32'he000_0000 + i);
      writes_before = memory.writes;
      while (memory.writes < writes_before + 50) @(posedge sdram_clock);
      bank   = oldest_open_bank();
      opened = bank < 0 ? $realtime : memory.last_activate[bank];
      check(bank >= 0, "a row is open when the button is pressed");
      refreshes_before = memory.refreshes;
      #2;
      core_reset_n  = 1'b0;
      sdram_reset_n = 1'b0;
      press_time    = $realtime;
      write_queue_address.delete();
      write_queue_data.delete();
      dma_write_valid = 1'b0;
      while (any_bank_open() && $realtime - press_time < 1us) @(posedge sdram_clock);
      $display("long button press: rows closed %0.0f ns after the press", ($realtime - press_time) / 1ns);
      #(BUTTON_HOLD - ($realtime - press_time));

      needed = int'(BUTTON_HOLD / T_REFI) - 1;
      check(!any_bank_open() && memory.last_precharge_all > press_time
            && memory.last_precharge_all - opened < 100us,
            $sformatf("button held %0.0f us: row of bank %0d opened %0.0f ns before the press, %s", BUTTON_HOLD / 1us,
                      bank, (press_time - opened) / 1ns,
                      memory.last_precharge_all > press_time
                        ? $sformatf("PALL %0.0f ns after the press", (memory.last_precharge_all - press_time) / 1ns)
                        : "no PALL in the press"));
      check(memory.refreshes - refreshes_before >= needed && $realtime - memory.last_refresh < 9us,
            $sformatf("button held %0.0f us: %0d REF in the press, %0d needed, the last %0.1f us ago",
                      BUTTON_HOLD / 1us, memory.refreshes - refreshes_before, needed,
                      ($realtime - memory.last_refresh) / 1us));

      precharges_before = memory.precharges;
      refreshes_before  = memory.refreshes;
      loads_before      = memory.mode_loads;
      @(posedge sdram_clock);
      #2;
      core_reset_n  = 1'b1;
      sdram_reset_n = 1'b1;
      release_time  = $realtime;
      check_restart(release_time, precharges_before, refreshes_before, loads_before, "long button press");
      flush_bridges();
      check_traffic(region(2) + 800000, 32'he100_0000, "long button press");
    end

    // A PLL B lock loss with a row open. Both resets assert together, the
    // sdram clock stops for LOCK_LOSS and restarts, and the resets are
    // released as usual. The row open at the loss must be closed by PALL
    // before 100 us have passed since its ACT, so ahead of the 200 us wait
    // that the initialisation after a lock loss runs again.
    begin
      int      writes_before;
      int      loads_before;
      int      bank;
      realtime opened;
      realtime loss_time;
      realtime release_time;
      realtime ready_time;
      realtime closed;

      for (int i = 0; i < 400; i++) queue_write(region(3) + 900000 + (i % 4) * 512 + i, 32'hf000_0000 + i);
      writes_before = memory.writes;
      while (memory.writes < writes_before + 50) @(posedge sdram_clock);
      bank   = oldest_open_bank();
      opened = bank < 0 ? $realtime : memory.last_activate[bank];
      check(bank >= 0, "a row is open when PLL lock is lost");
      loads_before = memory.mode_loads;
      #2;
      core_reset_n        = 1'b0;
      sdram_reset_n       = 1'b0;
      sdram_power_reset_n = 1'b0;
      loss_time           = $realtime;
      memory.lock_lost();
      write_queue_address.delete();
      write_queue_data.delete();
      dma_write_valid = 1'b0;
      sdram_clock_run = 1'b0;
      #(LOCK_LOSS);
      sdram_clock_run = 1'b1;
      repeat (4) @(posedge sdram_clock);
      #2;
      core_reset_n        = 1'b1;
      sdram_reset_n       = 1'b1;
      sdram_power_reset_n = 1'b1;
      release_time        = $realtime;

      while (bank >= 0 && memory.bank_open[bank] && $realtime - opened < 110us) @(posedge sdram_clock);
      closed = memory.last_precharge_all;
      $display("lock loss: PALL %0.0f ns after the release", (closed - release_time) / 1ns);
      check(bank >= 0 && !memory.bank_open[bank] && closed > loss_time && closed - opened < 100us,
            $sformatf("lock lost for %0.0f us: row of bank %0d opened %0.0f ns before the loss, %s", LOCK_LOSS / 1us,
                      bank, (loss_time - opened) / 1ns,
                      closed > loss_time ? $sformatf("PALL %0.3f us after its ACT", (closed - opened) / 1us)
                                         : $sformatf("still open %0.1f us after its ACT", ($realtime - opened) / 1us)));

      while (!sdram_ready && $realtime - release_time < 300us) @(posedge sdram_clock);
      ready_time = $realtime;
      repeat (3) @(posedge sdram_clock);
      check(sdram_ready && ready_time - release_time >= MODEL_INIT && memory.mode_loads == loads_before + 1,
            $sformatf("lock lost: full initialisation, ready %0.1f us after the release with %0d MRS",
                      (ready_time - release_time) / 1us, memory.mode_loads - loads_before));
      flush_bridges();
      check_traffic(region(0) + 1600000, 32'hf100_0000, "PLL lock loss");
    end

    // Refresh rate since the mode register load
    begin
      realtime since;
      int      needed;
      since  = $realtime - memory.init_done_time;
      needed = int'(since / T_REFI) - 1;
      check(memory.refreshes >= needed, $sformatf("%0d refreshes in %0.1f us, %0d needed", memory.refreshes,
                                                 since / 1us, needed));
      check(memory.longest_refresh_gap() < 9us,
            $sformatf("longest refresh gap %0.2f us", memory.longest_refresh_gap() / 1us));
    end

    check(memory.violations == 0, $sformatf("%0d SDRAM protocol or timing violations", memory.violations));
    foreach (memory.messages[i]) $display("  %s", memory.messages[i]);
    $display("model: %0d ACT, %0d PRE, %0d READ, %0d WRITE, %0d REF, %0d MRS", memory.activates,
             memory.precharges, memory.reads, memory.writes, memory.refreshes, memory.mode_loads);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
