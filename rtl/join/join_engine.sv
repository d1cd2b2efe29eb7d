// Code join engine with two code maps, probe stream and result frame assembly.
module join_engine
  import tureen_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                clock,
  input  logic                reset_n,

  // BUILD
  input  logic                commit_valid,
  input  logic                commit_ready,
  input  commit_t             commit,
  input  logic                build_map,              // job index parity of the encoding job

  // JOIN CONTROL
  input  logic                join_start,
  input  logic [15:0]         join_job,
  input  logic                join_map,               // job index parity of the joined job
  input  logic [ROW_BITS:0]   join_rows,              // probe rows, 0 to 2,097,151
  input  logic                join_abort,
  output logic                join_busy,
  output logic                join_done,
  output logic [1:0]          map_clear_busy,

  // READ DMA
  output logic                read_request_valid,
  input  logic                read_request_ready,
  output logic [23:0]         read_request_address,
  output logic [21:0]         read_request_count,
  input  logic                read_data_valid,
  output logic                read_data_ready,
  input  logic [31:0]         read_data,

  // TRANSMIT BUFFER
  input  logic                tx_buffer_free,
  output logic                tx_write_enable,
  output logic [6:0]          tx_write_address,
  output logic [63:0]         tx_write_data,
  output logic                tx_commit,
  output logic [9:0]          tx_commit_length,

  // EVENTS
  output logic [6:0]          pairs_sent,             // pairs of the frame committed this cycle
  output logic [1:0]          map_corrected,          // probe 1, build 0
  output logic                map_uncorrectable,

  // FAULT INJECTION
  input  logic                inject_armed,
  input  logic [CODE_BITS-1:0] inject_address,
  input  logic [26:0]         inject_mask,            // map codeword, 21 data and 6 check bits
  output logic                inject_applied
);

  localparam int MAP_CHECK_BITS = secded_pkg::check_bits(ROW_BITS);
  localparam int MAP_WORD_BITS  = ROW_BITS + MAP_CHECK_BITS;
  localparam int PAIR_SLOTS     = 8;
  localparam logic [ROW_BITS-1:0] NO_ENTRY = ROW_BITS'(ROW_NONE);

  function automatic logic is_code(logic [31:0] word);
    return word < 32'(CODES);
  endfunction

  function automatic logic [63:0] pair_word(logic [ROW_BITS-1:0] probe, logic [ROW_BITS-1:0] build);
    logic [31:0] probe_row;
    logic [31:0] build_row;
    probe_row = 32'(probe);
    build_row = 32'(build);
    return {build_row[7:0], build_row[15:8], build_row[23:16], build_row[31:24],
            probe_row[7:0], probe_row[15:8], probe_row[23:16], probe_row[31:24]};
  endfunction

  typedef enum logic [2:0] {
    JOIN_IDLE,
    JOIN_REQUEST,
    JOIN_STREAM,
    JOIN_FINISH
  } join_state_t;

  join_state_t         join_state;
  logic [15:0]         join_job_held;
  logic                join_map_held;
  logic [ROW_BITS:0]   join_rows_held;
  logic [ROW_BITS:0]   probe_received;
  logic                probe_accept;
  logic                last_committed;

  // CODE MAPS
  logic [1:0]                  map_write_enable;
  logic [1:0][CODE_BITS-1:0]   map_write_address;
  logic [1:0][ROW_BITS-1:0]    map_write_data;
  logic [1:0][MAP_WORD_BITS-1:0] map_write_flip;
  logic [1:0]                  map_read_enable;
  logic [1:0][CODE_BITS-1:0]   map_read_address;
  logic [1:0][ROW_BITS-1:0]    map_read_data;
  logic [1:0]                  map_read_corrected;
  logic [1:0]                  map_read_uncorrectable;

  for (genvar m = 0; m < 2; m++) begin : g_map
    ecc_ram #(.DEPTH(CODES), .DATA_BITS(ROW_BITS)) map (
      .write_clock        (clock),
      .write_enable       (map_write_enable[m]),
      .write_address      (map_write_address[m]),
      .write_data         (map_write_data[m]),
      .write_flip         (map_write_flip[m]),
      .read_clock         (clock),
      .read_enable        (map_read_enable[m]),
      .read_address       (map_read_address[m]),
      .read_data          (map_read_data[m]),
      .read_corrected     (map_read_corrected[m]),
      .read_uncorrectable (map_read_uncorrectable[m])
    );
  end

  // MAP CLEAR
  logic [1:0]                clear_active;
  logic [1:0][CODE_BITS-1:0] clear_address;
  logic                      clear_request;      // the joined map, after its last frame

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      clear_active  <= 2'b11;
      clear_address <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (clear_active[m]) begin
          clear_address[m] <= clear_address[m] + 1'b1;
          if (clear_address[m] == CODE_BITS'(CODES - 1)) clear_active[m] <= 1'b0;
        end
        if (clear_request && join_map_held == 1'(m)) begin
          clear_active[m]  <= 1'b1;
          clear_address[m] <= '0;
        end
      end
    end

  // BUILD PIPELINE
  // A code is read in stage a, its word is decoded at the end of stage b and
  // written in stage c. A commit whose code is still in stage b or c skips
  // its read, which could meet the stage c write on the same edge, and never
  // writes. The earlier row has either written the word, found it taken or
  // found it uncorrectable, so the first build row always wins.
  logic                 build_a_valid;
  logic [CODE_BITS-1:0] build_a_code;
  logic [ROW_BITS-1:0]  build_a_row;
  logic                 build_a_map;
  logic                 build_a_shadowed;
  logic                 build_b_valid;
  logic                 build_b_shadowed;
  logic [CODE_BITS-1:0] build_b_code;
  logic [ROW_BITS-1:0]  build_b_row;
  logic                 build_b_map;
  logic                 build_b_read;
  logic                 build_c_valid;
  logic [CODE_BITS-1:0] build_c_code;
  logic [ROW_BITS-1:0]  build_c_row;
  logic                 build_c_map;
  logic                 build_c_empty;
  logic                 build_c_uncorrectable;
  logic                 build_c_corrected;
  logic                 build_write;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      build_a_valid    <= 1'b0;
      build_b_valid    <= 1'b0;
      build_b_shadowed <= 1'b0;
      build_c_valid    <= 1'b0;
    end else begin
      build_a_valid    <= commit_valid && commit_ready && commit.port == 1'(1 - ENGINE)
                          && is_code(commit.code_word);
      build_b_valid    <= build_a_valid;
      build_b_shadowed <= build_a_shadowed;
      build_c_valid    <= build_b_read;
    end

  always_ff @(posedge clock) begin
    build_a_code          <= commit.code_word[CODE_BITS-1:0];
    build_a_row           <= commit.row;
    build_a_map           <= build_map;
    build_b_code          <= build_a_code;
    build_b_row           <= build_a_row;
    build_b_map           <= build_a_map;
    build_c_code          <= build_b_code;
    build_c_row           <= build_b_row;
    build_c_map           <= build_b_map;
    build_c_empty         <= map_read_data[build_b_map] == NO_ENTRY;
    build_c_uncorrectable <= map_read_uncorrectable[build_b_map];
    build_c_corrected     <= map_read_corrected[build_b_map];
  end

  assign build_a_shadowed = build_a_valid
                            && ((build_b_valid && build_a_code == build_b_code && build_a_map == build_b_map)
                             || (build_c_valid && build_a_code == build_c_code && build_a_map == build_c_map));
  assign build_b_read     = build_b_valid && !build_b_shadowed;
  assign build_write      = build_c_valid && build_c_empty && !build_c_uncorrectable;

  // JOIN CONTROL
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      join_state     <= JOIN_IDLE;
      join_job_held  <= '0;
      join_map_held  <= 1'b0;
      join_rows_held <= '0;
      probe_received <= '0;
    end else if (join_abort) begin
      join_state <= JOIN_IDLE;
    end else begin
      case (join_state)
        JOIN_IDLE:
          if (join_start) begin
            join_job_held  <= join_job;
            join_map_held  <= join_map;
            join_rows_held <= join_rows;
            probe_received <= '0;
            if (join_rows == '0) join_state <= JOIN_STREAM;
            else                 join_state <= JOIN_REQUEST;
          end
        JOIN_REQUEST:
          if (read_request_ready) join_state <= JOIN_STREAM;
        JOIN_STREAM: begin
          if (probe_accept) probe_received <= probe_received + 1'b1;
          if (last_committed) join_state <= JOIN_FINISH;
        end
        default:
          join_state <= JOIN_IDLE;
      endcase
    end

  assign read_request_valid   = join_state == JOIN_REQUEST;
  assign read_request_address = {1'b0, join_map_held, 1'(ENGINE), ROW_BITS'(0)};
  assign read_request_count   = 22'(join_rows_held);
  assign join_busy            = join_state != JOIN_IDLE;
  assign join_done            = join_state == JOIN_FINISH;
  assign clear_request        = join_state == JOIN_FINISH || (join_abort && join_busy);

  for (genvar m = 0; m < 2; m++) begin : g_busy
    assign map_clear_busy[m] = clear_active[m] || (join_busy && join_map_held == 1'(m));
  end

  // PROBE PIPELINE
  // Stage 1 holds the probe word and reads the map, stage 2 decodes the map
  // word and stage 3 pushes a pair. A word is taken only when the pair buffer
  // has a slot for it and for every word already in the stages.
  logic                 probe_1_valid;
  logic [ROW_BITS-1:0]  probe_1_row;
  logic [CODE_BITS-1:0] probe_1_code;
  logic                 probe_2_valid;
  logic [ROW_BITS-1:0]  probe_2_row;
  logic                 probe_3_valid;
  logic [ROW_BITS-1:0]  probe_3_row;
  logic [ROW_BITS-1:0]  probe_3_build_row;
  logic                 probe_3_uncorrectable;
  logic                 probe_3_corrected;
  logic                 probe_found;
  logic [3:0]           pair_count;
  logic [3:0]           pair_committed;
  logic                 stream_done;

  assign pair_committed = pair_count + 4'(probe_1_valid) + 4'(probe_2_valid) + 4'(probe_3_valid);
  assign read_data_ready = join_state == JOIN_STREAM && probe_received != join_rows_held
                           && pair_committed < 4'(PAIR_SLOTS);
  assign probe_accept    = read_data_valid && read_data_ready;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      probe_1_valid <= 1'b0;
      probe_2_valid <= 1'b0;
      probe_3_valid <= 1'b0;
    end else begin
      probe_1_valid <= probe_accept && is_code(read_data) && !join_abort;
      probe_2_valid <= probe_1_valid && !join_abort;
      probe_3_valid <= probe_2_valid && !join_abort;
    end

  always_ff @(posedge clock) begin
    probe_1_row           <= probe_received[ROW_BITS-1:0];
    probe_1_code          <= read_data[CODE_BITS-1:0];
    probe_2_row           <= probe_1_row;
    probe_3_row           <= probe_2_row;
    probe_3_build_row     <= map_read_data[join_map_held];
    probe_3_uncorrectable <= map_read_uncorrectable[join_map_held];
    probe_3_corrected     <= map_read_corrected[join_map_held];
  end

  assign probe_found = probe_3_valid && !probe_3_uncorrectable && probe_3_build_row != NO_ENTRY;
  assign stream_done = join_state == JOIN_STREAM && probe_received == join_rows_held
                       && !probe_1_valid && !probe_2_valid && !probe_3_valid;

  // MAP PORTS
  always_comb
    for (int m = 0; m < 2; m++) begin
      map_write_enable[m]  = clear_active[m] || (build_write && build_c_map == 1'(m));
      map_write_address[m] = clear_active[m] ? clear_address[m] : build_c_code;
      map_write_data[m]    = clear_active[m] ? NO_ENTRY : build_c_row;
      map_write_flip[m]    = '0;
      if (!clear_active[m] && inject_applied && build_c_map == 1'(m))
        map_write_flip[m] = inject_mask;

      map_read_enable[m]  = (build_a_valid && !build_a_shadowed && build_a_map == 1'(m))
                            || (probe_1_valid && join_map_held == 1'(m));
      map_read_address[m] = probe_1_valid && join_map_held == 1'(m) ? probe_1_code : build_a_code;
    end

  assign inject_applied = inject_armed && build_write && build_c_code == inject_address
                          && !clear_active[build_c_map];

  // EVENTS
  // A build and a probe read the two maps in the same cycle while one job
  // builds and the previous job joins, so each has its own corrected bit.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      map_corrected     <= '0;
      map_uncorrectable <= 1'b0;
    end else begin
      map_corrected     <= {probe_3_valid && probe_3_corrected, build_c_valid && build_c_corrected};
      map_uncorrectable <= (build_c_valid && build_c_uncorrectable)
                           || (probe_3_valid && probe_3_uncorrectable);
    end

  // PAIR BUFFER
  logic [2:0]                 pair_write_pointer;
  logic [2:0]                 pair_read_pointer;
  logic [2*ROW_BITS-1:0]      pair_head;
  logic                       pair_pop;

  lut_ram #(.DEPTH(PAIR_SLOTS), .WIDTH(2 * ROW_BITS)) pair_buffer (
    .clock         (clock),
    .write_enable  (probe_found),
    .write_address (pair_write_pointer),
    .write_data    ({probe_3_row, probe_3_build_row}),
    .read_address  (pair_read_pointer),
    .read_data     (pair_head)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      pair_write_pointer <= '0;
      pair_read_pointer  <= '0;
      pair_count         <= '0;
    end else if (join_state == JOIN_IDLE) begin
      pair_write_pointer <= '0;
      pair_read_pointer  <= '0;
      pair_count         <= '0;
    end else begin
      if (probe_found) pair_write_pointer <= pair_write_pointer + 1'b1;
      if (pair_pop)    pair_read_pointer  <= pair_read_pointer + 1'b1;
      pair_count <= pair_count + 4'(probe_found) - 4'(pair_pop);
    end

  // FRAME ASSEMBLY
  // A full frame is closed only when the next pair turns up, because a frame
  // of exactly 70 pairs at the end of the join must carry the last flag.
  // Assembly stalls in every state while the buffer is not free, because a
  // tx or core reset sets its refuse in mid-frame and a refused word or
  // commit is dropped.
  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_WAIT,
    FRAME_PAIRS,
    FRAME_HEADER,
    FRAME_COMMIT
  } frame_state_t;

  frame_state_t frame_state;
  logic [6:0]   frame_pairs;
  logic [15:0]  frame_sequence;
  logic         frame_last;
  logic [1:0]   header_word;
  logic [7:0]   flags_byte;
  logic [7:0]   engine_byte;
  logic [15:0]  pairs_field;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frame_state    <= FRAME_IDLE;
      frame_pairs    <= '0;
      frame_sequence <= '0;
      frame_last     <= 1'b0;
      header_word    <= '0;
    end else if (join_abort || join_state == JOIN_IDLE) begin
      if (join_start && !join_abort) frame_state <= FRAME_WAIT;
      else                           frame_state <= FRAME_IDLE;
      frame_pairs    <= '0;
      frame_sequence <= '0;
      frame_last     <= 1'b0;
      header_word    <= '0;
    end else if (tx_buffer_free) begin
      case (frame_state)
        FRAME_WAIT:
          frame_state <= FRAME_PAIRS;
        FRAME_PAIRS:
          if (pair_count != '0) begin
            if (frame_pairs == 7'(PAIRS_PER_FRAME)) frame_state <= FRAME_HEADER;
            else                                    frame_pairs <= frame_pairs + 1'b1;
          end else if (stream_done) begin
            frame_last  <= 1'b1;
            frame_state <= FRAME_HEADER;
          end
        FRAME_HEADER: begin
          header_word <= header_word + 1'b1;
          if (header_word == 2'd3) frame_state <= FRAME_COMMIT;
        end
        FRAME_COMMIT: begin
          frame_pairs    <= '0;
          frame_sequence <= frame_sequence + 1'b1;
          if (frame_last) frame_state <= FRAME_IDLE;
          else            frame_state <= FRAME_WAIT;
        end
        default: ;
      endcase
    end

  assign pair_pop       = frame_state == FRAME_PAIRS && tx_buffer_free && pair_count != '0
                          && frame_pairs != 7'(PAIRS_PER_FRAME);
  assign last_committed = tx_commit && frame_last;

  assign flags_byte  = {7'd0, frame_last};
  assign engine_byte = 8'(ENGINE);
  assign pairs_field = 16'(frame_pairs);

  always_comb begin
    tx_write_enable  = 1'b0;
    tx_write_address = 7'(RESULT_HEADER_WORDS) + frame_pairs;
    tx_write_data    = pair_word(pair_head[2*ROW_BITS-1:ROW_BITS], pair_head[ROW_BITS-1:0]);
    if (pair_pop) tx_write_enable = 1'b1;

    if (frame_state == FRAME_HEADER) begin
      tx_write_enable  = tx_buffer_free;
      tx_write_address = 7'(header_word);
      case (header_word)
        2'd0: tx_write_data = {8'h00, 8'h02, 48'hffff_ffff_ffff};
        2'd1: tx_write_data = {flags_byte, 8'h02, ETHERTYPE_RESULT[7:0], ETHERTYPE_RESULT[15:8],
                               engine_byte, 8'h00, 8'h52, 8'h54};
        2'd2: tx_write_data = {pairs_field[7:0], pairs_field[15:8],
                               frame_sequence[7:0], frame_sequence[15:8],
                               8'h00, engine_byte, join_job_held[7:0], join_job_held[15:8]};
        default: tx_write_data = '0;
      endcase
    end
  end

  assign tx_commit        = frame_state == FRAME_COMMIT && tx_buffer_free;
  assign tx_commit_length = 10'(RESULT_HEADER_WORDS * 8) + {frame_pairs, 3'b000};

  // PAIR COUNT
  // Pairs are counted when their frame is committed, so a frame that an
  // abort cuts while it is assembled adds none. A commit in the cycle of an
  // abort still counts, because the buffer takes it.
  assign pairs_sent = tx_commit ? frame_pairs : '0;

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (build_write && clear_active[build_c_map])
      $error("join_engine %m: build write into a map that is being cleared");
    if (build_a_valid && !build_a_shadowed && probe_1_valid && build_a_map == join_map_held)
      $error("join_engine %m: build and probe read the same map");
    if (join_start && (join_busy || clear_active[join_map]))
      $error("join_engine %m: join started while busy or its map is clearing");
  end
`endif

endmodule
