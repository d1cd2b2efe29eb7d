// 32-bit SDR SDRAM with command, timing, refresh and initialisation checks.
module sdram_model (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire  [1:0] ba,
  input  wire [12:0] a,
  input  wire  [3:0] dqm,
  inout  wire [31:0] dq
);
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING OF A -7 PART AT 100 MHZ
  localparam realtime T_RCD      = 15ns;
  localparam realtime T_RP       = 15ns;
  localparam realtime T_RAS_MIN  = 42ns;
  localparam realtime T_RAS_MAX  = 100us;
  localparam realtime T_RC       = 60ns;
  localparam realtime T_RRD      = 14ns;
  localparam realtime T_WR       = 14ns;
  localparam realtime T_RFC      = 60ns;
  localparam int      T_MRD      = 2;             // clocks
  localparam realtime T_AC       = 5.4ns;         // clock to data out at CL2
  localparam realtime T_OH       = 2.7ns;
  localparam realtime T_INIT     = 100us;
  localparam int      INIT_REFRESHES = 2;
  localparam realtime T_REFI     = 7.8125us;      // 64 ms over 8,192 rows
  localparam realtime T_REF      = 64ms;
  localparam realtime T_REFRESH_GAP   = 9us;       // 780-cycle interval and one batch
  localparam realtime T_REFRESH_LIMIT = 9 * T_REFI;  // at most eight refreshes postponed
  localparam int      ROWS       = 8192;
  localparam int      CAS_LATENCY = 2;

  // Inputs are seen through a short wire delay, so a command launched on the
  // same edge that the forwarded clock rises on is taken at the next edge, as
  // with a real board, instead of racing the clock.
  localparam realtime INPUT_DELAY = 1ns;

  wire        cke_d;
  wire        cs_n_d;
  wire        ras_n_d;
  wire        cas_n_d;
  wire        we_n_d;
  wire  [1:0] ba_d;
  wire [12:0] a_d;
  wire  [3:0] dqm_d;
  wire [31:0] dq_d;

  assign #(INPUT_DELAY) cke_d   = cke;
  assign #(INPUT_DELAY) cs_n_d  = cs_n;
  assign #(INPUT_DELAY) ras_n_d = ras_n;
  assign #(INPUT_DELAY) cas_n_d = cas_n;
  assign #(INPUT_DELAY) we_n_d  = we_n;
  assign #(INPUT_DELAY) ba_d    = ba;
  assign #(INPUT_DELAY) a_d     = a;
  assign #(INPUT_DELAY) dqm_d   = dqm;
  assign #(INPUT_DELAY) dq_d    = dq;

  // STORAGE
  // Keyed by the controller's word address {row, bank, column}.
  logic [31:0] memory[int unsigned];

  function automatic int unsigned word_address(input int row, input int bank, input int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  function automatic logic [31:0] peek(input int unsigned address);
    return memory.exists(address) ? memory[address] : 32'hdead_beef;
  endfunction

  // WRITE LOG
  // Each region's writes are cut into passes wherever the row number stops
  // rising, so a column written twice can be told apart from its successor.
  int unsigned log_row[$];
  logic [31:0] log_value[$];
  int          log_pass[$];
  int          pass_region[$];
  realtime     pass_start[$];
  int          region_pass[4] = '{-1, -1, -1, -1};
  int unsigned region_last_row[4];

  function automatic void log_write(input int unsigned address, input logic [31:0] value);
    int          region;
    int unsigned row;

    region = address >> 21;
    row    = address & 32'h1f_ffff;
    if (region_pass[region] < 0 || row <= region_last_row[region]) begin
      region_pass[region] = pass_region.size();
      pass_region.push_back(region);
      pass_start.push_back($realtime);
    end
    region_last_row[region] = row;
    log_row.push_back(row);
    log_value.push_back(value);
    log_pass.push_back(region_pass[region]);
  endfunction

  // CHECK RECORD
  int    violations = 0;
  string violation_messages[$];
  int    commands   = 0;
  int    reads      = 0;
  int    writes     = 0;

  function automatic void violation(input string message);
    violations++;
    if (violation_messages.size() < 16)
      violation_messages.push_back($sformatf("%0.1f ns: %s", $realtime / 1ns, message));
  endfunction

  // BANK STATE
  bit          bank_open[4];
  int          bank_row[4];
  realtime     last_activate[4]  = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime     last_precharge[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime     last_write[4]     = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime     any_activate      = -1.0e9;
  realtime     last_refresh      = -1.0e9;
  longint      edge_count        = 0;
  longint      last_mode_edge    = -100;

  // INITIALISATION STATE
  realtime first_edge     = -1.0;
  bit      init_precharged = 1'b0;
  int      init_refreshes  = 0;
  bit      init_done       = 1'b0;
  realtime init_done_time  = 0.0;
  realtime refresh_times[ROWS];
  longint  refresh_count   = 0;
  int      refresh_slot    = 0;
  longint  refreshes_since_init = 0;
  logic [12:0] mode_register;

  // REFRESH GAPS
  // A gap above T_REFRESH_GAP is allowed only across a reset, so it waits for
  // the mode register load of the initialisation that follows the reset.
  bit      refresh_overdue     = 1'b0;
  bit      refresh_gap_pending = 1'b0;
  string   refresh_gap_detail  = "";

  function automatic bit too_soon(input realtime since, input realtime minimum);
    return ($realtime - since) < minimum - 0.01ns;
  endfunction

  function automatic void check_all_idle(input string command);
    for (int bank = 0; bank < 4; bank++)
      if (bank_open[bank]) violation($sformatf("%s with bank %0d open", command, bank));
  endfunction

  function automatic void check_refresh_recovery(input string command);
    if (too_soon(last_refresh, T_RFC)) violation($sformatf("tRFC: %s after REF", command));
    if (edge_count - last_mode_edge < longint'(T_MRD)) violation($sformatf("tMRD: %s after MRS", command));
  endfunction

  // READ DATA
  logic [31:0] read_pipe_data[CAS_LATENCY];
  bit          read_pipe_valid[CAS_LATENCY];
  logic [31:0] drive_data  = '0;
  bit          drive_next  = 1'b0;
  logic [31:0] drive_value = '0;
  logic        drive_enable = 1'b0;

  assign dq = drive_enable ? drive_value : 32'bz;

  // The read issued CL - 1 edges ago is driven tAC after this edge. The word
  // of the edge before is held until tOH.
  always @(posedge clk) begin : hold_window
    #(T_OH);
    if (!drive_next) drive_enable = 1'b0;
  end

  always @(posedge clk) begin : access_window
    #(T_AC);
    if (drive_next) begin
      drive_value  = drive_data;
      drive_enable = 1'b1;
    end
  end

  // COMMAND DECODE
  always @(posedge clk) begin
    logic [2:0] command;
    int         bank;
    int         column;
    int unsigned address;

    edge_count++;
    if (first_edge < 0.0) first_edge = $realtime;

    // read pipeline
    drive_next = read_pipe_valid[CAS_LATENCY - 2];
    drive_data = read_pipe_data[CAS_LATENCY - 2];
    for (int stage = CAS_LATENCY - 1; stage > 0; stage--) begin
      read_pipe_valid[stage] = read_pipe_valid[stage - 1];
      read_pipe_data[stage]  = read_pipe_data[stage - 1];
    end
    read_pipe_valid[0] = 1'b0;

    // open-row limit
    for (int open_bank = 0; open_bank < 4; open_bank++)
      if (bank_open[open_bank] && ($realtime - last_activate[open_bank]) > T_RAS_MAX) begin
        violation($sformatf("tRAS max: bank %0d open for more than 100 us", open_bank));
        last_activate[open_bank] = $realtime;
      end

    // refresh limit
    if (init_done && !refresh_overdue && ($realtime - last_refresh) > T_REFRESH_LIMIT) begin
      violation($sformatf("no REF for more than %0.1f us", T_REFRESH_LIMIT / 1us));
      refresh_overdue = 1'b1;
    end

    if (cke_d === 1'b1 && cs_n_d === 1'b0) begin
      command = {ras_n_d, cas_n_d, we_n_d};
      bank    = int'(ba_d);
      column  = int'(a_d[8:0]);
      if (command != 3'b111) commands++;
      if (command != 3'b111 && !init_done && ($realtime - first_edge) < T_INIT)
        violation("command before the 100 us power-up wait ended");

      case (command)
        // NOP
        3'b111: ;

        // ACTIVE
        3'b011: begin
          if (!init_done) violation("ACT before initialisation ended");
          if (refresh_gap_pending) begin
            violation(refresh_gap_detail);
            refresh_gap_pending = 1'b0;
          end
          if (bank_open[bank]) violation($sformatf("ACT to open bank %0d", bank));
          if (too_soon(last_activate[bank], T_RC)) violation($sformatf("tRC: bank %0d", bank));
          if (too_soon(last_precharge[bank], T_RP)) violation($sformatf("tRP: ACT bank %0d", bank));
          if (too_soon(any_activate, T_RRD)) violation($sformatf("tRRD: ACT bank %0d", bank));
          check_refresh_recovery("ACT");
          bank_open[bank]     = 1'b1;
          bank_row[bank]      = int'(a_d);
          last_activate[bank] = $realtime;
          any_activate        = $realtime;
        end

        // READ
        3'b101: begin
          if (!bank_open[bank]) violation($sformatf("READ from closed bank %0d", bank));
          else if (too_soon(last_activate[bank], T_RCD)) violation($sformatf("tRCD: READ bank %0d", bank));
          if (a_d[10]) violation("READ with auto precharge");
          address = word_address(bank_row[bank], bank, column);
          read_pipe_valid[0] = 1'b1;
          read_pipe_data[0]  = peek(address);
          reads++;
        end

        // WRITE
        3'b100: begin
          logic [31:0] value;

          if (!bank_open[bank]) violation($sformatf("WRITE to closed bank %0d", bank));
          else if (too_soon(last_activate[bank], T_RCD)) violation($sformatf("tRCD: WRITE bank %0d", bank));
          if (a_d[10]) violation("WRITE with auto precharge");
          if (drive_enable || drive_next) violation("WRITE while read data is on the bus");
          address = word_address(bank_row[bank], bank, column);
          value   = peek(address);
          for (int lane = 0; lane < 4; lane++)
            if (!dqm_d[lane]) value[8 * lane +: 8] = dq_d[8 * lane +: 8];
          if (^dq_d === 1'bx) violation("WRITE with unknown data");
          memory[address]  = value;
          last_write[bank] = $realtime;
          log_write(address, value);
          writes++;
        end

        // PRECHARGE
        3'b010: begin
          for (int target = 0; target < 4; target++)
            if (a_d[10] || target == bank) begin
              if (bank_open[target]) begin
                if (too_soon(last_activate[target], T_RAS_MIN))
                  violation($sformatf("tRAS: PRE bank %0d", target));
                if (too_soon(last_write[target], T_WR))
                  violation($sformatf("tWR: PRE bank %0d", target));
              end
              bank_open[target]      = 1'b0;
              last_precharge[target] = $realtime;
            end
          if (a_d[10] && !init_done) init_precharged = 1'b1;
        end

        // AUTO REFRESH
        3'b001: begin
          check_all_idle("REF");
          for (int target = 0; target < 4; target++)
            if (too_soon(last_precharge[target], T_RP)) violation("tRP: REF");
          check_refresh_recovery("REF");
          if (init_done && !refresh_overdue && ($realtime - last_refresh) > T_REFRESH_GAP && !refresh_gap_pending) begin
            refresh_gap_pending = 1'b1;
            refresh_gap_detail  = $sformatf("REF %0.2f us after the one before, with no initialisation after it",
                                            ($realtime - last_refresh) / 1us);
          end
          refresh_overdue = 1'b0;
          last_refresh = $realtime;
          if (!init_done) begin
            if (!init_precharged) violation("REF before the first PALL");
            init_refreshes++;
          end else begin
            refreshes_since_init++;
            if (refresh_count >= longint'(ROWS) && $realtime - refresh_times[refresh_slot] > T_REF)
              violation("a row went more than 64 ms without refresh");
          end
          refresh_times[refresh_slot] = $realtime;
          refresh_slot  = (refresh_slot + 1) % ROWS;
          refresh_count++;
        end

        // LOAD MODE REGISTER
        3'b000: begin
          check_all_idle("MRS");
          for (int target = 0; target < 4; target++)
            if (too_soon(last_precharge[target], T_RP)) violation("tRP: MRS");
          check_refresh_recovery("MRS");
          if (a_d[2:0] != 3'b000) violation($sformatf("MRS burst length code %0d, BL1 expected", a_d[2:0]));
          if (a_d[3] != 1'b0) violation("MRS interleaved burst");
          if (a_d[6:4] != 3'd2) violation($sformatf("MRS CAS latency %0d, 2 expected", a_d[6:4]));
          if (a_d[8:7] != 2'b00) violation("MRS test mode");
          if (!init_done) begin
            if (init_refreshes < INIT_REFRESHES)
              violation($sformatf("MRS after %0d refreshes, %0d needed", init_refreshes, INIT_REFRESHES));
            init_done = 1'b1;
          end
          init_done_time       = $realtime;
          refreshes_since_init = 0;
          refresh_gap_pending  = 1'b0;
          mode_register        = a_d;
          last_mode_edge       = edge_count;
        end

        // BURST TERMINATE
        3'b110: violation("BURST TERMINATE is not used with BL1");
        default: ;
      endcase
    end
  end

  // REFRESH RATE
  // A short run cannot cover 64 ms, so the average interval since the last
  // mode register load is checked instead.
  function automatic bit refresh_rate_ok(output string detail);
    realtime elapsed;
    longint  needed;

    elapsed = $realtime - init_done_time;
    needed  = longint'(elapsed / T_REFI) - 1;
    detail  = $sformatf("%0d refreshes in %0.1f us since the mode register load, %0d needed",
                        refreshes_since_init, elapsed / 1us, needed < 0 ? 0 : needed);
    if (refresh_gap_pending) detail = {detail, ", ", refresh_gap_detail};
    return init_done && refreshes_since_init >= needed && !refresh_gap_pending;
  endfunction
endmodule
