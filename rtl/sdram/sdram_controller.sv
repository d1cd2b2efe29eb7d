// SDR SDRAM controller with open-row banks, batched clients and refresh.
module sdram_controller #(
  parameter  int INIT_CYCLES    = 20000,              // 200 us at 100 MHz, shortened in unit tests only
  parameter  int REFRESH_CYCLES = 780,                // 7.80 us, under 64 ms / 8,192 rows
  parameter  int CLIENTS        = 4,
  parameter  int BATCH_WORDS    = 32,
  localparam int CLIENT_BITS    = $clog2(CLIENTS)
) (
  input  logic                          clock,
  input  logic                          reset_n,                // sdram domain, taken through a synchronizer
  input  logic                          power_reset_n,          // PLL lock only, not the button or a soft reset
  output logic                          ready,

  // CLIENTS
  input  logic [CLIENTS-1:0]            client_valid,
  input  logic [CLIENTS-1:0]            client_urgent,
  input  logic [CLIENTS-1:0]            client_write,
  input  logic [CLIENTS-1:0][23:0]      client_address,
  input  logic [CLIENTS-1:0][31:0]      client_data,
  output logic [CLIENTS-1:0]            client_pop,
  output logic                          response_valid,
  output logic [CLIENT_BITS-1:0]        response_client,
  output logic [31:0]                   response_data,

  // PINS
  output logic                          sdram_cke,
  output logic                          sdram_cs_n,
  output logic                          sdram_ras_n,
  output logic                          sdram_cas_n,
  output logic                          sdram_we_n,
  output logic [1:0]                    sdram_ba,
  output logic [12:0]                   sdram_a,
  output logic [3:0]                    sdram_dqm,
  output logic [31:0]                   sdram_dq_out,
  output logic [31:0]                   sdram_dq_release,       // high leaves the pad to the SDRAM
  input  logic [31:0]                   sdram_dq_in
);

  // TIMING IN CYCLES OF 10 NS
  localparam int T_RCD         = 2;                   // 15 ns
  localparam int T_RP          = 2;                   // 15 ns
  localparam int T_RAS         = 5;                   // 42 ns
  localparam int T_RC          = 6;                   // 60 ns
  localparam int T_RRD         = 2;                   // 14 ns
  localparam int T_WR          = 2;                   // 14 ns
  localparam int T_RFC         = 7;                   // 66 ns
  localparam int T_MRD         = 2;
  localparam int WARM_CYCLES   = 10;                  // after a later reset
  localparam int READ_TO_WRITE = 4;                   // read data off the bus before we drive it
  localparam int READ_LATENCY  = 3;                   // command pin register to DQ input register
  localparam logic [12:0] MODE = 13'h020;             // CL2, sequential, BL1

  // The timers below hold tRCD, tRP and tWR as one cycle with the ok flag low.
  if (T_RCD != 2 || T_RP != 2 || T_WR != 2) begin : g_timing_check
    $error("sdram_controller: tRCD, tRP and tWR must be two cycles");
  end

  typedef enum logic [2:0] {
    COMMAND_NOP       = 3'b111,
    COMMAND_ACTIVE    = 3'b011,
    COMMAND_READ      = 3'b101,
    COMMAND_WRITE     = 3'b100,
    COMMAND_PRECHARGE = 3'b010,
    COMMAND_REFRESH   = 3'b001,
    COMMAND_MODE      = 3'b000
  } command_t;

  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH_1,
    INIT_REFRESH_2,
    INIT_MODE,
    INIT_DONE
  } init_state_t;

  // PIN REGISTERS
  // Every output and the DQ input are registered with no logic between the
  // register and the pad, and syn_useioff has nextpnr place them in the I/O
  // cells. Each DQ pad has its own tristate flop, because one shared flop
  // cannot be packed into 32 I/O cells.
  (* syn_useioff *)        logic        cke_register;
  (* syn_useioff *)        logic        select_n_register;
  (* syn_useioff *)        command_t    command_register;
  (* syn_useioff *)        logic [1:0]  bank_register;
  (* syn_useioff *)        logic [12:0] address_register;
  (* syn_useioff *)        logic [31:0] dq_out_register;
  (* syn_useioff *)        logic [31:0] dq_release_register;
  (* syn_useioff *)        logic [31:0] dq_in_register;

  // NEXT COMMAND
  logic        issue;
  command_t    issue_command;
  logic [1:0]  issue_bank;
  logic [12:0] issue_address;
  logic [3:0]  pending_select;                        // pending.bank, one-hot
  logic        normal;
  logic        refresh_slot;
  logic        go_access;
  logic        go_row_close;
  logic        go_row_open;
  logic        go_precharge_all;
  logic        go_refresh;
  logic        go_mode;
  logic        holding;                               // sdram domain reset, synchronized

  // BANK STATE
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][2:0]  activate_wait;                    // tRC
  logic [3:0][2:0]  precharge_wait;                   // tRAS
  logic [3:0]       activate_ok;                      // tRC and tRP
  logic [3:0]       access_ok;                        // tRCD
  logic [3:0]       precharge_ok;                     // tRAS and tWR
  logic             row_to_row_ok;
  logic             read_to_write_ok;
  logic             busy_ok;
  logic [1:0]       row_to_row_wait;
  logic [2:0]       read_to_write_wait;
  logic [2:0]       busy_wait;

  // INITIALISATION
  init_state_t       init_state;
  logic [15:0]       init_count;

  // REFRESH
  logic [9:0]        refresh_count;
  logic              refresh_pending;

  // BATCH, PREFETCH AND PENDING REQUEST
  typedef struct packed {
    logic                   write;
    logic [1:0]             bank;
    logic [12:0]            row;
    logic [8:0]             column;
    logic [31:0]            data;
    logic [CLIENT_BITS-1:0] client;
  } request_t;

  logic                   batch_active;
  logic [CLIENT_BITS-1:0] batch_client;
  logic [5:0]             batch_count;
  logic [CLIENT_BITS-1:0] last_client;
  logic                   batch_continue;
  request_t               incoming;
  request_t [1:0]         ahead;
  logic [1:0]             ahead_count;
  logic                   ahead_pop;
  logic                   ahead_hit;
  logic                   ahead_open;
  logic                   transfer;
  request_t               pending;
  logic                   pending_valid;
  logic                   pending_hit;                    // its row is open
  logic                   pending_open;                   // its bank is open
  logic                   pending_done;

  // READ RETURN
  logic [READ_LATENCY+1:0]                   tag_valid;      // from the command stage
  logic [READ_LATENCY+1:0][CLIENT_BITS-1:0]  tag_client;

  // DOMAIN RESET
  // Only PLL lock resets the controller. The button and an sdram soft reset
  // reach it through a synchronizer, so no command is cut and the rows are
  // closed and refreshed however long the reset is held.
  sync_bit #(.RESET_VALUE (1'b1)) hold_sync (
    .clock (clock), .reset_n (power_reset_n), .d (!reset_n), .q (holding)
  );

  // INITIALISATION SEQUENCE
  // The first flag is cleared only by PLL lock, so the initialisation after
  // a button or soft reset waits only WARM_CYCLES before PALL, two REF and
  // MRS. The second is set when a full 200 us wait ends and has no reset, so
  // it outlives a lock loss, after which the rows that were open are unknown.
  // PALL then goes out as soon as CKE has been high for two cycles, ahead of
  // the 200 us wait. It is not set from ready, which a random power-up state
  // can hold before any reset has reached the controller.
  logic       initialized;                            // first initialisation since PLL lock
  /* verilator lint_off PROCASSINIT */
  logic       initialized_once = 1'b0;                // a full wait since configuration
  /* verilator lint_on PROCASSINIT */
  logic [1:0] wake;                                   // cycles since the lock, up to two
  logic       close_due;

  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) initialized <= 1'b0;
    else if (ready)     initialized <= 1'b1;

  always_ff @(posedge clock)
    if (init_state == INIT_WAIT && init_count == 16'(INIT_CYCLES)) initialized_once <= 1'b1;

  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      wake      <= '0;
      close_due <= 1'b0;
    end else begin
      if (wake != 2'd2) wake <= wake + 1'b1;
      close_due <= wake == 2'd1 && initialized_once || close_due && !go_precharge_all;
    end

  // ready is a flop of its own, because it heads the command choice.
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      init_state <= INIT_WAIT;
      init_count <= '0;
      ready      <= 1'b0;
    end else if (holding) begin
      init_state <= INIT_WAIT;
      init_count <= '0;
      ready      <= 1'b0;
    end else if (init_state == INIT_WAIT) begin
      init_count <= init_count + 1'b1;
      if (init_count == 16'(INIT_CYCLES) || initialized && init_count == 16'(WARM_CYCLES))
        init_state <= INIT_PRECHARGE;
    end else if (init_state != INIT_DONE && issue) begin
      init_state <= init_state_t'(init_state + 1'b1);
      ready      <= init_state == INIT_MODE;
    end

  // REFRESH TIMER
  // The timer runs from the first initialisation on, through a held reset
  // and the initialisation after it.
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      refresh_count   <= 10'(REFRESH_CYCLES - 1);
      refresh_pending <= 1'b0;
    end else if (initialized) begin
      refresh_count <= refresh_count == '0 ? 10'(REFRESH_CYCLES - 1) : refresh_count - 1'b1;
      if (refresh_count == '0) refresh_pending <= 1'b1;
      else if (go_refresh) refresh_pending <= 1'b0;
    end

  // SCHEDULER
  logic                   any_open;
  logic                   all_precharge_ok;
  logic                   all_activate_ok;
  logic [CLIENT_BITS-1:0] choice;
  logic                   choice_valid;

  assign any_open = bank_open != '0;

  assign all_precharge_ok = (precharge_ok | ~bank_open) == 4'b1111;
  assign all_activate_ok  = activate_ok == 4'b1111;

  // Round robin, urgent clients first.
  always_comb begin
    logic [CLIENTS-1:0] candidates;
    candidates   = client_urgent & client_valid;
    if (candidates == '0) candidates = client_valid;
    choice       = last_client;
    choice_valid = candidates != '0;
    for (int step = CLIENTS; step >= 1; step--)
      if (candidates[(int'(last_client) + step) % CLIENTS])
        choice = CLIENT_BITS'((int'(last_client) + step) % CLIENTS);
  end

  // The pending request is the only one that issues commands. Its row state
  // is decided when it moves up from the prefetch stage, which happens only
  // in a cycle without ACT or PRE, and then follows its own commands, so the
  // command choice never waits on a row compare. Each command has its own
  // go term, and the bank timers load from those directly, because going
  // through the encoded command and its bank compare put ten LUT levels in
  // front of the timer enables.
  assign normal       = ready && busy_ok && pending_valid;
  assign refresh_slot = busy_ok && refresh_pending && (ready && !pending_valid && !batch_active || holding);

  assign go_access    = normal && pending_hit && (access_ok & pending_select) != '0
                        && (!pending.write || read_to_write_ok);
  assign go_row_close = normal && !pending_hit && pending_open && (precharge_ok & pending_select) != '0;
  assign go_row_open  = normal && !pending_hit && !pending_open && (activate_ok & pending_select) != '0
                        && row_to_row_ok;

  assign go_precharge_all = busy_ok && (init_state == INIT_PRECHARGE || close_due)
                            || (refresh_slot || busy_ok && holding) && any_open && all_precharge_ok;
  assign go_refresh       = busy_ok && (init_state == INIT_REFRESH_1 || init_state == INIT_REFRESH_2)
                            && all_activate_ok
                            || refresh_slot && !any_open && all_activate_ok;
  assign go_mode          = busy_ok && init_state == INIT_MODE;

  assign issue = go_access || go_row_close || go_row_open || go_precharge_all || go_refresh || go_mode;

  always_comb begin
    issue_command = COMMAND_NOP;
    issue_bank    = pending.bank;
    issue_address = {4'd0, pending.column};

    if (go_access) begin
      if (pending.write) issue_command = COMMAND_WRITE;
      else               issue_command = COMMAND_READ;
    end else if (go_row_close) begin
      issue_command = COMMAND_PRECHARGE;
    end else if (go_row_open) begin
      issue_command = COMMAND_ACTIVE;
      issue_address = pending.row;
    end else if (go_precharge_all) begin
      issue_command = COMMAND_PRECHARGE;
      issue_bank    = 2'd0;
      issue_address = 13'h400;
    end else if (go_refresh) begin
      issue_command = COMMAND_REFRESH;
      issue_bank    = 2'd0;
      issue_address = 13'h000;
    end else if (go_mode) begin
      issue_command = COMMAND_MODE;
      issue_bank    = 2'd0;
      issue_address = MODE;
    end
  end

  // PREFETCH
  // Up to two requests wait behind the pending one. A pop is decided on the
  // registered count alone, which keeps the command choice off the path into
  // the client queues.
  assign batch_continue = batch_active && batch_count != 6'(BATCH_WORDS) && !refresh_pending
                          && client_valid[batch_client];
  assign ahead_pop      = batch_continue && ahead_count != 2'd2;
  assign pending_done   = go_access;
  assign transfer       = (!pending_valid || pending_done) && ahead_count != '0;
  assign ahead_open     = bank_open[ahead[0].bank];
  assign ahead_hit      = ahead_open && bank_row[ahead[0].bank] == ahead[0].row;

  logic [23:0] incoming_address;

  always_comb begin
    incoming_address = client_address[batch_client];
    incoming.write   = client_write[batch_client];
    incoming.bank    = incoming_address[10:9];
    incoming.row     = incoming_address[23:11];
    incoming.column  = incoming_address[8:0];
    incoming.data    = client_data[batch_client];
    incoming.client  = batch_client;
  end

  always_comb begin
    client_pop = '0;
    client_pop[batch_client] = ahead_pop;
  end

  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      batch_active  <= 1'b0;
      batch_client  <= '0;
      batch_count   <= '0;
      last_client   <= '0;
      ahead_count   <= '0;
      pending_valid <= 1'b0;
    end else if (holding) begin
      batch_active  <= 1'b0;
      ahead_count   <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (ahead_pop) batch_count <= batch_count + 1'b1;
      ahead_count <= ahead_count + 2'(ahead_pop) - 2'(transfer);

      if (transfer)          pending_valid <= 1'b1;
      else if (pending_done) pending_valid <= 1'b0;

      if (batch_active && !batch_continue && ahead_count == '0 && !pending_valid) begin
        batch_active <= 1'b0;
      end else if (!batch_active && !pending_valid && ready && !refresh_pending && choice_valid) begin
        batch_active <= 1'b1;
        batch_client <= choice;
        batch_count  <= '0;
        last_client  <= choice;
      end
    end

  always_ff @(posedge clock) begin
    case ({ahead_pop, transfer})
      2'b10: ahead[ahead_count[0]] <= incoming;
      2'b01: ahead[0] <= ahead[1];
      2'b11: ahead[0] <= incoming;
      default: ;
    endcase

    if (transfer) begin
      pending        <= ahead[0];
      pending_select <= 4'b0001 << ahead[0].bank;
      pending_hit    <= ahead_hit;
      pending_open   <= ahead_open;
    end else if (go_row_open) begin
      pending_hit  <= 1'b1;
      pending_open <= 1'b1;
    end else if (go_row_close) begin
      pending_open <= 1'b0;
    end
  end

  // BANK TIMERS
  // Each wait counts down to zero and is loaded with a constant. Its ok flag
  // is registered from the same load and the count, which keeps the compares
  // off the command choice. tRCD, tRP and tWR are two cycles, so each is a
  // single cycle with its ok flag low after the command.
  function automatic logic [2:0] count_down(logic [2:0] current);
    return current == '0 ? current : current - 1'b1;
  endfunction

  logic [3:0] load_activate;
  logic [3:0] load_precharge;
  logic [3:0] load_write;
  logic       load_read;
  logic       load_busy;

  assign load_activate  = go_row_open ? pending_select : 4'b0000;
  assign load_precharge = go_row_close ? pending_select : {4{go_precharge_all}};
  assign load_write     = go_access && pending.write ? pending_select : 4'b0000;
  assign load_read      = go_access && !pending.write;
  assign load_busy      = go_refresh || go_mode;

  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      bank_open          <= '0;
      bank_row           <= '0;
      activate_wait      <= '0;
      precharge_wait     <= '0;
      row_to_row_wait    <= '0;
      read_to_write_wait <= '0;
      busy_wait          <= '0;
      activate_ok        <= '1;
      access_ok          <= '1;
      precharge_ok       <= '1;
      row_to_row_ok      <= 1'b1;
      read_to_write_ok   <= 1'b1;
      busy_ok            <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        activate_wait[b]  <= load_activate[b] ? 3'(T_RC - 1) : count_down(activate_wait[b]);
        precharge_wait[b] <= load_activate[b] ? 3'(T_RAS - 1) : count_down(precharge_wait[b]);
        activate_ok[b]    <= !load_activate[b] && !load_precharge[b] && activate_wait[b] <= 3'd1;
        access_ok[b]      <= !load_activate[b];
        precharge_ok[b]   <= !load_activate[b] && !load_write[b] && precharge_wait[b] <= 3'd1;
        if (load_activate[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= issue_address;
        end else if (load_precharge[b]) begin
          bank_open[b] <= 1'b0;
        end
      end

      row_to_row_wait    <= load_activate != '0 ? 2'(T_RRD - 1) : row_to_row_wait == '0 ? '0 : row_to_row_wait - 1'b1;
      row_to_row_ok      <= load_activate == '0 && row_to_row_wait <= 2'd1;
      read_to_write_wait <= load_read ? 3'(READ_TO_WRITE - 1) : count_down(read_to_write_wait);
      read_to_write_ok   <= !load_read && read_to_write_wait <= 3'd1;
      busy_wait          <= !load_busy ? count_down(busy_wait)
                            : go_refresh ? 3'(T_RFC - 1) : 3'(T_MRD - 1);
      busy_ok            <= !load_busy && busy_wait <= 3'd1;
    end

  // COMMAND STAGE
  // A command is registered once in the fabric and once more in the I/O
  // cells, which gives the route out to the pads a whole cycle. Every command
  // is late by the same cycle, so the bank timers stay exact.
  logic        staged_select;
  command_t    staged_command;
  logic [1:0]  staged_bank;
  logic [12:0] staged_address;
  logic        staged_write;
  logic [31:0] staged_data;

  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      staged_select  <= 1'b0;
      staged_command <= COMMAND_NOP;
      staged_bank    <= '0;
      staged_address <= '0;
      staged_write   <= 1'b0;
    end else begin
      staged_select  <= issue;
      staged_command <= issue_command;
      staged_write   <= load_write != '0;
      if (issue) begin
        staged_bank    <= issue_bank;
        staged_address <= issue_address;
      end
    end

  // The pending request has no reset, so the address, bank and data lines
  // hold their last command's value rather than follow it while no command
  // is issued. That keeps them at a known value from reset on.
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n)              staged_data <= '0;
    else if (load_write != '0) staged_data <= pending.data;

  // PIN REGISTERS
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      cke_register       <= 1'b0;
      select_n_register  <= 1'b1;
      command_register   <= COMMAND_NOP;
      bank_register      <= '0;
      address_register   <= '0;
    end else begin
      cke_register       <= 1'b1;
      select_n_register  <= !staged_select;
      command_register   <= staged_command;
      bank_register      <= staged_bank;
      address_register   <= staged_address;
    end

  // The keep attribute stops the 32 equal release flops from being merged.
  // They hold the pad's tristate input itself, so that no inverter sits
  // between them and the pad.
  for (genvar i = 0; i < 32; i++) begin : g_dq_release
    (* keep *)
    always_ff @(posedge clock or negedge power_reset_n)
      if (!power_reset_n) dq_release_register[i] <= 1'b1;
      else          dq_release_register[i] <= !staged_write;
  end

  // The data flops share the reset of the release flops, because the flops
  // of one I/O cell share their clock and reset.
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      dq_out_register <= '0;
      dq_in_register  <= '0;
    end else begin
      dq_out_register <= staged_data;
      dq_in_register  <= sdram_dq_in;
    end

  assign sdram_cke   = cke_register;
  assign sdram_cs_n  = select_n_register;
  assign sdram_ras_n = command_register[2];
  assign sdram_cas_n = command_register[1];
  assign sdram_we_n  = command_register[0];
  assign sdram_ba    = bank_register;
  assign sdram_a     = address_register;
  assign sdram_dqm   = 4'b0000;

  assign sdram_dq_out    = dq_out_register;
  assign sdram_dq_release = dq_release_register;

  // READ RETURN
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY:0], load_read};
    end

  always_ff @(posedge clock)
    tag_client <= {tag_client[READ_LATENCY:0], pending.client};

  assign response_valid  = tag_valid[READ_LATENCY + 1];
  assign response_client = tag_client[READ_LATENCY + 1];
  assign response_data   = dq_in_register;

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clock)
    if (initialized && refresh_pending && refresh_count == '0)
      $error("sdram_controller %m: a refresh was skipped");
`endif

endmodule
