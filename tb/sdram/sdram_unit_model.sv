// 32-bit SDR SDRAM model for the controller unit test, with timing and protocol checks.
module sdram_unit_model #(
  parameter realtime T_INIT        = 100us,
  parameter realtime REFRESH_LIMIT = 9us              // longest REF to REF gap the controller allows
) (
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

  // TIMING OF A -7 PART
  localparam realtime T_RCD  = 15ns;
  localparam realtime T_RP   = 15ns;
  localparam realtime T_RAS  = 42ns;
  localparam realtime T_RAS_MAX = 100us;
  localparam realtime T_RC   = 60ns;
  localparam realtime T_RRD  = 14ns;
  localparam realtime T_WR   = 14ns;
  localparam realtime T_RFC  = 66ns;
  localparam realtime T_AC   = 5.4ns;
  localparam realtime T_OH   = 2.7ns;
  localparam realtime T_IS   = 1.5ns;
  localparam realtime T_IH   = 0.8ns;
  localparam int      T_MRD  = 2;

  // INPUT TIMING
  // Every input change is stamped, and a command edge checks setup and hold
  // of the command, address and (for a write) data pins against it.
  realtime last_input_change = -1.0e9;
  realtime last_clock_edge   = -1.0e9;

  always @(cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    last_input_change = $realtime;
    if ($realtime - last_clock_edge < T_IH && last_clock_edge > 0 && cke === 1'b1) violation("input hold time");
  end

  // STORAGE
  logic [31:0] memory[int unsigned];

  function automatic int unsigned word_address(int row, int bank, int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  // RECORD
  int      violations = 0;
  string   messages[$];
  int      activates = 0;
  int      precharges = 0;
  int      reads = 0;
  int      writes = 0;
  int      refreshes = 0;
  int      mode_loads = 0;
  realtime longest_gap = 0.0;
  bit      init_done = 1'b0;
  realtime init_done_time = 0.0;
  logic [12:0] mode_register = '0;

  function automatic void violation(string message);
    violations++;
    if (messages.size() < 20) messages.push_back($sformatf("%0.1f ns: %s", $realtime, message));
  endfunction

  // BANK STATE
  bit      bank_open[4];
  int      bank_row[4];
  realtime last_activate[4]  = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime last_precharge[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime last_write[4]     = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime any_activate      = -1.0e9;
  realtime last_refresh      = -1.0e9;
  realtime last_precharge_all = -1.0e9;
  realtime first_command     = -1.0;
  longint  edge_count        = 0;
  longint  mode_edge         = -100;
  realtime first_edge        = -1.0;
  bit      precharged        = 1'b0;
  int      init_refreshes    = 0;
  bit      row_too_long[4];
  bit      refresh_late      = 1'b0;
  bit      refresh_excused   = 1'b0;
  logic    cke_last          = 1'b0;

  function automatic bit too_soon(realtime since, realtime minimum);
    return $realtime - since < minimum - 0.01ns;
  endfunction

  // READ DATA
  bit          read_queued = 1'b0;
  logic [31:0] read_queued_data;
  bit          drive_next = 1'b0;
  logic [31:0] drive_next_data;
  logic        drive_enable = 1'b0;
  logic [31:0] drive_value;

  assign dq = drive_enable ? drive_value : 32'bz;

  always @(posedge clk) begin : hold_window
    #(T_OH);
    if (!drive_next) drive_enable = 1'b0;
  end

  always @(posedge clk) begin : access_window
    #(T_AC);
    if (drive_next) begin
      drive_value  = drive_next_data;
      drive_enable = 1'b1;
    end
  end

  // COMMANDS
  always @(posedge clk) begin
    logic [2:0]  command;
    int unsigned address;

    edge_count++;
    last_clock_edge = $realtime;
    if (first_edge < 0.0) first_edge = $realtime;
    drive_next      = read_queued;
    drive_next_data = read_queued_data;
    read_queued     = 1'b0;

    // A controller reset drops CKE, which puts the part in power-down with its
    // banks as they are, so the open-row and refresh limits are checked on
    // every edge, CKE or not.
    if (cke !== 1'b1 && init_done && cs_n !== 1'b1) violation("command with CKE low after initialisation");
    if (cke === 1'b1 && cke_last !== 1'b1 && init_done && cs_n === 1'b0 && {ras_n, cas_n, we_n} != 3'b111)
      violation("command on the power-down exit edge");
    cke_last = cke;
    for (int bank = 0; bank < 4; bank++)
      if (bank_open[bank] && !row_too_long[bank] && $realtime - last_activate[bank] > T_RAS_MAX) begin
        violation($sformatf("tRAS max bank %0d, row open since %0.1f ns", bank, last_activate[bank]));
        row_too_long[bank] = 1'b1;
      end
    if (init_done && !refresh_late && !refresh_excused && $realtime - last_refresh > REFRESH_LIMIT) begin
      violation($sformatf("no REF since %0.1f ns", last_refresh));
      refresh_late = 1'b1;
    end

    if (cke === 1'b1 && cs_n === 1'b0) begin
      if ($realtime - last_input_change < T_IS) violation("command setup time");
      command = {ras_n, cas_n, we_n};
      if (command != 3'b111 && first_command < 0.0) first_command = $realtime;
      if (command != 3'b111 && $realtime - first_edge < T_INIT) violation("command during the power-up wait");
      if (command != 3'b111 && command != 3'b000 && edge_count - mode_edge < T_MRD) violation("tMRD");
      if (command != 3'b111 && too_soon(last_refresh, T_RFC)) violation("tRFC");

      case (command)
        3'b011: begin
          if (!init_done) violation("ACT before initialisation");
          if (bank_open[ba]) violation($sformatf("ACT to open bank %0d", ba));
          if (too_soon(last_activate[ba], T_RC)) violation($sformatf("tRC bank %0d", ba));
          if (too_soon(last_precharge[ba], T_RP)) violation($sformatf("tRP bank %0d", ba));
          if (too_soon(any_activate, T_RRD)) violation("tRRD");
          bank_open[ba]     = 1'b1;
          row_too_long[ba]  = 1'b0;
          bank_row[ba]      = a;
          last_activate[ba] = $realtime;
          any_activate      = $realtime;
          activates++;
        end
        3'b101: begin
          if (!bank_open[ba]) violation($sformatf("READ from closed bank %0d", ba));
          else if (too_soon(last_activate[ba], T_RCD)) violation($sformatf("tRCD READ bank %0d", ba));
          if (a[10]) violation("READ with auto precharge");
          address          = word_address(bank_row[ba], ba, a[8:0]);
          read_queued      = 1'b1;
          read_queued_data = memory.exists(address) ? memory[address] : 32'hdead_beef;
          reads++;
        end
        3'b100: begin
          if (!bank_open[ba]) violation($sformatf("WRITE to closed bank %0d", ba));
          else if (too_soon(last_activate[ba], T_RCD)) violation($sformatf("tRCD WRITE bank %0d", ba));
          if (a[10]) violation("WRITE with auto precharge");
          if (drive_enable || drive_next) violation("WRITE while read data is on the bus");
          if ($isunknown(dq)) violation("WRITE with unknown data");
          if (dqm != 4'b0000) violation("WRITE with byte mask");
          address         = word_address(bank_row[ba], ba, a[8:0]);
          memory[address] = dq;
          last_write[ba]  = $realtime;
          writes++;
        end
        3'b010: begin
          for (int bank = 0; bank < 4; bank++)
            if (a[10] || bank == int'(ba)) begin
              if (bank_open[bank] && too_soon(last_activate[bank], T_RAS)) violation($sformatf("tRAS bank %0d", bank));
              if (bank_open[bank] && too_soon(last_write[bank], T_WR)) violation($sformatf("tWR bank %0d", bank));
              bank_open[bank]      = 1'b0;
              last_precharge[bank] = $realtime;
            end
          if (a[10] && !init_done) precharged = 1'b1;
          if (a[10]) last_precharge_all = $realtime;
          precharges++;
        end
        3'b001: begin
          for (int bank = 0; bank < 4; bank++) begin
            if (bank_open[bank]) violation($sformatf("REF with bank %0d open", bank));
            if (too_soon(last_precharge[bank], T_RP)) violation("tRP before REF");
          end
          if (!init_done) begin
            if (!precharged) violation("REF before PALL");
            init_refreshes++;
          end else begin
            refreshes++;
            if (!refresh_excused && $realtime - last_refresh > longest_gap) longest_gap = $realtime - last_refresh;
          end
          last_refresh = $realtime;
          refresh_late = 1'b0;
        end
        3'b000: begin
          for (int bank = 0; bank < 4; bank++)
            if (bank_open[bank]) violation("MRS with a bank open");
          if (init_refreshes < 2) violation("MRS before two refreshes");
          if (a != 13'h020) violation($sformatf("mode register 0x%03x, CL2 BL1 expects 0x020", a));
          mode_register  = a;
          mode_loads++;
          mode_edge      = edge_count;
          init_done      = 1'b1;
          init_done_time = $realtime;
          refresh_excused = 1'b0;
        end
        3'b110: violation("BURST TERMINATE");
        default: ;
      endcase
    end
  end

  // REFRESH SUMMARY
  function automatic realtime longest_refresh_gap();
    if (!refresh_excused && $realtime - last_refresh > longest_gap) return $realtime - last_refresh;
    return longest_gap;
  endfunction

  // A PLL lock loss stops the clock and takes the controller through a full
  // initialisation, so the SDRAM contents are given up. Refresh is not owed
  // again until the mode register load that ends that initialisation.
  function automatic void lock_lost();
    refresh_excused = 1'b1;
  endfunction

endmodule
