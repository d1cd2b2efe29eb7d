// Domain resets, the soft reset sequence with its bridge refuse and flush, and clock watchdogs.
module reset_sequencer #(
  parameter int HOLD_CYCLES         = 16,
  parameter int WATCHDOG_CYCLES     = 63,         // ctrl cycles, 2.52 us
  parameter int RX_TOGGLE_BITS      = 4,          // rx cycles per watchdog toggle, as a power of two
  parameter int HOST_TOGGLE_BITS    = 4,
  parameter int HOST_RETURN_TOGGLES = 16          // toggles before usb_clkout counts as back
) (
  input  logic        clock_ctrl,
  input  logic        clock_core,                 // gated
  input  logic        clock_sdram,
  input  logic        clock_tx,
  input  logic        clock_host,
  input  logic [1:0]  clock_rx,
  input  logic        global_reset_n,             // button and PLL locks, asynchronous
  input  logic        core_enable,                // ctrl, the host's stop handshake
  output logic        core_gate_open,             // ctrl, the core gate enable

  // REGISTERS
  input  logic [5:0]  soft_reset_start,
  output logic [5:0]  soft_reset_busy,
  output logic [1:0]  rx_clock_present,
  output logic        host_clock_lost,            // from a loss until the host hold ends
  output logic        host_hold,                  // host domain held, register handshake ctrl ends dropped

  // DOMAIN RESETS
  output logic        reset_n_ctrl,
  output logic        reset_n_core,
  output logic        reset_n_sdram,
  output logic [1:0]  reset_n_tx,                 // per port
  output logic [1:0]  reset_n_tx_flow,            // per port, PLL lock and button only
  output logic        reset_n_host,
  output logic [1:0]  reset_n_rx,
  output logic [1:0]  reset_n_rx_power,           // per port, PLL lock and button only

  // BRIDGE SIDES, EACH ON ITS OWN CLOCK
  output logic [13:0] side_refuse,
  output logic [13:0] side_clear,
  input  logic [13:0] side_idle,

  // CORE EVENTS
  output logic [1:0]  rx_clock_lost_core,
  output logic        sdram_reset_core            // one-cycle pulse when an sdram reset asserts
);

  // SIDES AND DOMAINS
  // 0-1 MAC RX FIFO core sides, 2 DMA core, 3 register and trace core, 4-5 rx, 6-7 tx,
  // 8 DMA sdram, 9 host, 10 host bridge ctrl, 11 register and trace ctrl, 12-13 MAC TX buffer
  // core sides. The trace crossings share sides 3 and 11 because they sit on the same clocks and
  // are refused and cleared by exactly the same resets as the register bridge.
  localparam int SIDES   = 14;
  localparam int DOMAINS = 6;                     // core, sdram, rx0, rx1, tx, host

  // An rx reset refuses only its own rx side, because the RX frame FIFO keeps
  // its committed frames and the core must drain them. No reset clears the RX
  // FIFO of a running rx domain or the TX frame buffers, whose pointers have
  // no reset, so that complete frames are kept as the specification requires.
  function automatic logic [SIDES-1:0] sides_of_domain(int domain);
    case (domain)
      0:       return 14'b11_1001_1111_1111;      // core
      1:       return 14'b00_0001_0000_0100;      // sdram
      2:       return 14'b00_0000_0001_0000;      // rx0
      3:       return 14'b00_0000_0010_0000;      // rx1
      4:       return 14'b11_0000_1100_0000;      // tx
      default: return 14'b00_0110_0000_0000;      // host
    endcase
  endfunction

  localparam logic [SIDES-1:0] KEPT_SIDES = 14'b11_0000_1100_0000;   // TX buffers, both sides

  function automatic logic [SIDES-1:0] clears_of_domain(int domain);
    return (domain == 2 || domain == 3) ? '0 : sides_of_domain(domain) & ~KEPT_SIDES;
  endfunction

  // A flush after a returning rx clock clears both sides of that port's RX FIFO.
  function automatic logic [SIDES-1:0] flush_sides(int domain);
    return domain == 2 ? 14'b00_0000_0001_0001 : 14'b00_0000_0010_0010;
  endfunction

  localparam logic [SIDES-1:0] CORE_SIDES = 14'b11_0000_0000_1111;

  logic [SIDES-1:0] side_clock;
  logic [SIDES-1:0] side_reset_n;
  logic             sides_reset_n_sdram;          // own copies of the fast domain resets
  logic             sides_reset_n_tx;
  logic [1:0]       sides_reset_n_rx;

  assign side_clock = {clock_core, clock_core, clock_ctrl, clock_ctrl, clock_host, clock_sdram,
                       clock_tx, clock_tx, clock_rx[1], clock_rx[0],
                       clock_core, clock_core, clock_core, clock_core};
  assign side_reset_n = {reset_n_core, reset_n_core, reset_n_ctrl, reset_n_ctrl, reset_n_host,
                         sides_reset_n_sdram, sides_reset_n_tx, sides_reset_n_tx,
                         sides_reset_n_rx[1], sides_reset_n_rx[0],
                         reset_n_core, reset_n_core, reset_n_core, reset_n_core};

  // CTRL RESET
  reset_sync ctrl_reset (.clock (clock_ctrl), .async_reset_n (global_reset_n), .reset_n (reset_n_ctrl));

  // RX CLOCK WATCHDOGS
  // The toggle has no reset, so it keeps running while its own rx domain is
  // held in reset by this watchdog.
  logic [1:0] clock_loss;
  logic [1:0] clock_return;
  logic [1:0] rx_lost;
  logic [1:0] clear_missed;                       // an rx side slept through a clear

  for (genvar port = 0; port < 2; port++) begin : g_watchdog
    /* verilator lint_off PROCASSINIT */
    logic [RX_TOGGLE_BITS-1:0] divider = '0;
    /* verilator lint_on PROCASSINIT */
    logic                      toggle_synced;
    logic                      toggle_seen;
    logic [6:0]                quiet_cycles;

    always_ff @(posedge clock_rx[port]) divider <= divider + 1'b1;

    sync_bit toggle_sync (
      .clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (divider[RX_TOGGLE_BITS-1]), .q (toggle_synced)
    );

    always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
      if (!reset_n_ctrl) begin
        toggle_seen            <= 1'b0;
        quiet_cycles           <= '0;
        rx_clock_present[port] <= 1'b0;
      end else begin
        toggle_seen <= toggle_synced;
        if (toggle_synced != toggle_seen) begin
          quiet_cycles           <= '0;
          rx_clock_present[port] <= 1'b1;
        end else if (quiet_cycles != 7'(WATCHDOG_CYCLES)) begin
          quiet_cycles <= quiet_cycles + 1'b1;
        end else begin
          rx_clock_present[port] <= 1'b0;
        end
      end

    // A loss runs the rx reset sequence. A returning clock runs a flush
    // without the reset, but only when a core reset cleared the core side of
    // the RX FIFO while this clock was lost, so the rx side missed its clear.
    // The first appearance after a global reset needs neither.
    logic present_last;

    always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
      if (!reset_n_ctrl) present_last <= 1'b0;
      else               present_last <= rx_clock_present[port];

    assign clock_loss[port]   = present_last && !rx_clock_present[port];
    assign clock_return[port] = !present_last && rx_clock_present[port] && clear_missed[port];
    assign rx_lost[port]        = !rx_clock_present[port];

    sync_bit lost_sync (
      .clock (clock_core), .reset_n (reset_n_core), .d (!rx_clock_present[port]), .q (rx_clock_lost_core[port])
    );
  end

  // HOST CLOCK WATCHDOG
  // The clock counts as back only after a run of toggles, because the host
  // domain and the register handshakes restart as soon as it does.
  /* verilator lint_off PROCASSINIT */
  logic [HOST_TOGGLE_BITS-1:0] host_divider = '0;
  /* verilator lint_on PROCASSINIT */
  logic                                     host_toggle_synced;
  logic                                     host_toggle_seen;
  logic [6:0]                               host_quiet_cycles;
  logic [$clog2(HOST_RETURN_TOGGLES)-1:0]   host_toggles;
  logic                                     host_clock_present;
  logic                                     host_present_last;
  logic                                     host_clock_loss;
  logic                                     host_unflushed;   // no host flush since the last loss
  logic                                     host_flush_due;

  always_ff @(posedge clock_host) host_divider <= host_divider + 1'b1;

  sync_bit host_toggle_sync (
    .clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (host_divider[HOST_TOGGLE_BITS-1]), .q (host_toggle_synced)
  );

  always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
    if (!reset_n_ctrl) begin
      host_toggle_seen   <= 1'b0;
      host_quiet_cycles  <= '0;
      host_toggles       <= '0;
      host_clock_present <= 1'b0;
      host_present_last  <= 1'b0;
    end else begin
      host_toggle_seen  <= host_toggle_synced;
      host_present_last <= host_clock_present;
      if (host_toggle_synced != host_toggle_seen) begin
        host_quiet_cycles <= '0;
        if (host_toggles == ($bits(host_toggles))'(HOST_RETURN_TOGGLES - 1)) host_clock_present <= 1'b1;
        else                                                                host_toggles <= host_toggles + 1'b1;
      end else if (host_quiet_cycles != 7'(WATCHDOG_CYCLES)) begin
        host_quiet_cycles <= host_quiet_cycles + 1'b1;
      end else begin
        host_clock_present <= 1'b0;
        host_toggles       <= '0;
      end
    end

  assign host_clock_loss = host_present_last && !host_clock_present;

  // SEQUENCE STATE
  typedef enum logic [2:0] {
    IDLE,
    REFUSE,
    RESET,
    CLEAR,
    UNCLEAR,
    RELEASE
  } state_t;

  state_t                     state;
  logic [DOMAINS-1:0]         pending;
  logic [DOMAINS-1:0]         active;
  logic [DOMAINS-1:0]         soft_assert;
  logic [DOMAINS-1:0]         flush_only;                 // pending for a clock return alone
  logic [DOMAINS-1:0]         full_request;
  logic [DOMAINS-1:0]         flush_request;
  logic                       skip_reset;
  logic [SIDES-1:0]           mask;
  logic [SIDES-1:0]           clear_mask;
  logic [SIDES-1:0]           refuse_request;
  logic [SIDES-1:0]           clear_request;
  logic [SIDES-1:0]           refuse_ack;
  logic [SIDES-1:0]           clear_ack;
  logic [SIDES-1:0]           stopped;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold_count;
  logic [DOMAINS-1:0]         next_domain;
  logic                       sequence_gate;              // the sequence runs the core clock
  logic                       gate_request;

  // The core clears act on the gated clock, so a sequence that clears a core
  // side opens the gate for its whole length and waits for the real
  // acknowledges. The register bus keeps answering core accesses as stopped.
  // The gate enable is a flop, so the gate's falling-edge register takes it
  // straight from a flop and can sit beside its DCCA on its own.
  assign gate_request = core_enable || sequence_gate;

  always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
    if (!reset_n_ctrl) core_gate_open <= 1'b1;
    else               core_gate_open <= gate_request;

  // A stopped clock counts as an acknowledge at every step. The request is
  // used rather than the gate, which follows it a cycle later, so that a
  // sequence never takes a clock it is opening as stopped. The ctrl side of
  // the host bridge (side 10) needs no such help, because the bridge drops its
  // handshake ends while host_hold is set and the register bus then comes to
  // rest by itself.
  assign stopped = (gate_request ? '0 : CORE_SIDES) |
                   {4'h0, host_hold, 3'h0, !rx_clock_present[1], !rx_clock_present[0], 4'h0};

  // A host sequence that has not finished its flush already covers a loss.
  assign host_flush_due = active[5] && (state == REFUSE || state == RESET || state == CLEAR);

  assign next_domain   = pending & -pending;
  assign full_request  = soft_reset_start | {host_clock_loss && !host_flush_due, 1'b0, clock_loss, 2'b00};
  assign flush_request = {2'b00, clock_return, 2'b00};

  always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
    if (!reset_n_ctrl) begin
      state          <= CLEAR;
      pending        <= '0;
      flush_only     <= '0;
      skip_reset     <= 1'b0;
      active         <= '0;
      soft_assert    <= '0;
      mask           <= '1;
      clear_mask     <= '1;
      sequence_gate  <= 1'b1;
      clear_missed   <= '0;
      refuse_request <= '1;
      clear_request  <= '0;
      hold_count     <= '0;
      host_unflushed <= 1'b0;
    end else begin
      pending    <= pending | full_request | flush_request;
      if (host_clock_loss) host_unflushed <= 1'b1;
      flush_only <= (flush_only | (flush_request & ~pending)) & ~full_request;

      case (state)
        IDLE:
          if (pending != '0) begin
            active     <= next_domain;
            skip_reset <= |(next_domain & flush_only);
            pending    <= (pending & ~next_domain) | full_request | flush_request;
            flush_only <= ((flush_only & ~next_domain) | (flush_request & ~(pending & ~next_domain))) &
                          ~full_request;
            for (int domain = 0; domain < DOMAINS; domain++)
              if (next_domain[domain]) begin
                if (flush_only[domain]) begin
                  mask           <= flush_sides(domain);
                  clear_mask     <= flush_sides(domain);
                  sequence_gate  <= (flush_sides(domain) & CORE_SIDES) != '0;
                  refuse_request <= refuse_request | flush_sides(domain);
                end else begin
                  mask           <= sides_of_domain(domain);
                  clear_mask     <= clears_of_domain(domain);
                  sequence_gate  <= (clears_of_domain(domain) & CORE_SIDES) != '0;
                  refuse_request <= refuse_request | sides_of_domain(domain);
                end
              end
            state <= REFUSE;
          end

        REFUSE:
          if (&(refuse_ack | stopped | ~mask)) begin
            hold_count <= ($bits(hold_count))'(HOLD_CYCLES - 1);
            if (skip_reset) begin
              clear_request <= clear_mask;
              state         <= CLEAR;
            end else begin
              soft_assert <= active;
              state       <= RESET;
            end
          end

        RESET:
          if (hold_count != '0) begin
            hold_count <= hold_count - 1'b1;
          end else begin
            soft_assert   <= '0;
            clear_request <= clear_mask;
            state         <= CLEAR;
          end

        // A side still in reset holds its clear synchronizer at zero, so the
        // acknowledge also waits for the domain to come out of reset.
        CLEAR: begin
          clear_request <= clear_mask;
          if (clear_request == clear_mask && &(clear_ack | stopped | ~clear_mask)) begin
            // A loss in this cycle needs no further flush, because side 10
            // already refuses and is idle and host_hold keeps the ends dropped.
            if (active[5]) host_unflushed <= 1'b0;
            clear_request <= '0;
            clear_missed  <= (clear_missed | (clear_mask[5:4] & stopped[5:4])) &
                             ~(clear_mask[5:4] & ~stopped[5:4]);
            state         <= UNCLEAR;
          end
        end

        UNCLEAR:
          if (&(~clear_ack | stopped | ~clear_mask)) begin
            refuse_request <= refuse_request & ~mask;
            state          <= RELEASE;
          end

        // The sequence ends only once the running core sides have seen refuse
        // fall, so that the gate never closes on a core side still refusing.
        RELEASE:
          if (&(~refuse_ack | stopped | ~(mask & CORE_SIDES))) begin
            active        <= '0;
            sequence_gate <= 1'b0;
            state         <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  assign soft_reset_busy = pending | active;

  // HOST HOLD
  // Registered so that the asynchronous reset input of the host domain sees
  // one flop and no glitch.
  always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
    if (!reset_n_ctrl) begin
      host_hold       <= 1'b1;
      host_clock_lost <= 1'b0;
    end else begin
      host_hold <= !host_clock_present || host_unflushed;
      if (host_clock_loss) host_clock_lost <= 1'b1;
      else if (!host_hold) host_clock_lost <= 1'b0;
    end

  // DOMAIN RESETS
  // The sdram, tx and rx resets have one copy for each consumer group and one
  // for their side synchronizers here, all released on the same edge.
  reset_sync core_reset  (.clock (clock_core),  .async_reset_n (global_reset_n && !soft_assert[0]),
                          .reset_n (reset_n_core));
  reset_sync host_reset  (.clock (clock_host),  .async_reset_n (global_reset_n && !soft_assert[5] && !host_hold),
                          .reset_n (reset_n_host));

  reset_sync #(.COPIES (2)) sdram_reset (
    .clock         (clock_sdram),
    .async_reset_n (global_reset_n && !soft_assert[1]),
    .reset_n       ({sides_reset_n_sdram, reset_n_sdram})
  );

  reset_sync #(.COPIES (3)) tx_reset (
    .clock         (clock_tx),
    .async_reset_n (global_reset_n && !soft_assert[4]),
    .reset_n       ({sides_reset_n_tx, reset_n_tx})
  );

  // Our own PAUSE state outlives a tx soft reset, because the partner still
  // holds to the last PAUSE that we sent.
  reset_sync #(.COPIES (2)) tx_flow_reset (
    .clock         (clock_tx),
    .async_reset_n (global_reset_n),
    .reset_n       (reset_n_tx_flow)
  );

  // The RX FIFO's rx pointers take only PLL lock and the button, which
  // reach them with no rx edge, so they start at zero with RXC stopped.
  for (genvar port = 0; port < 2; port++) begin : g_rx_reset
    reset_sync #(.COPIES (2)) rx_reset (
      .clock         (clock_rx[port]),
      .async_reset_n (global_reset_n && !soft_assert[2 + port] && !rx_lost[port]),
      .reset_n       ({sides_reset_n_rx[port], reset_n_rx[port]})
    );

    reset_sync rx_power_reset (
      .clock         (clock_rx[port]),
      .async_reset_n (global_reset_n),
      .reset_n       (reset_n_rx_power[port])
    );
  end

  // SIDE SYNCHRONIZERS
  // Refuse comes out of every reset set, as the far side of a bridge must not
  // see a transfer from a domain that has just been reset.
  for (genvar side = 0; side < SIDES; side++) begin : g_side
    logic refuse_held;
    logic clear_held;

    sync_bit #(.RESET_VALUE (1'b1)) refuse_in (
      .clock (side_clock[side]), .reset_n (side_reset_n[side]), .d (refuse_request[side]),
      .q (side_refuse[side])
    );
    sync_bit clear_in (
      .clock (side_clock[side]), .reset_n (side_reset_n[side]), .d (clear_request[side]),
      .q (side_clear[side])
    );

    always_ff @(posedge side_clock[side] or negedge side_reset_n[side])
      if (!side_reset_n[side]) begin
        refuse_held <= 1'b0;
        clear_held  <= 1'b0;
      end else begin
        refuse_held <= side_refuse[side] && side_idle[side];
        clear_held  <= side_clear[side];
      end

    sync_bit refuse_back (
      .clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (refuse_held), .q (refuse_ack[side])
    );
    sync_bit clear_back (
      .clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (clear_held), .q (clear_ack[side])
    );
  end

  // SDRAM RESET EVENT
  pulse_sync sdram_event (
    .source_clock        (clock_ctrl),
    .source_reset_n      (reset_n_ctrl),
    .source_pulse        (state == REFUSE && active[1] && !skip_reset && &(refuse_ack | stopped | ~mask)),
    .destination_clock   (clock_core),
    .destination_reset_n (reset_n_core),
    .destination_pulse   (sdram_reset_core)
  );

endmodule
