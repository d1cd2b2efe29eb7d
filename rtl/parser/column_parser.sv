// Column frame parser that checks each frame and splits its strings into 8-byte segments.
module column_parser
  import tureen_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                         clock,
  input  logic                         reset_n,

  // MAC DESCRIPTORS AND WORDS
  input  logic                         frame_valid,
  output logic                         frame_ready,
  input  logic [FRAME_LENGTH_BITS-1:0] frame_length,
  input  logic [15:0]                  frame_job,
  input  logic                         word_valid,
  output logic                         word_ready,
  input  logic [63:0]                  word_data,
  input  logic                         word_uncorrectable,
  input  logic                         fifo_empty,
  input  logic [7:0]                   frames_waiting,
  input  logic [7:0]                   descriptor_read,    // descriptors taken, mod 256
  input  logic                         pause_active,

  // CUT-OFF EVENTS
  input  logic                         event_valid,
  output logic                         event_ready,
  input  logic [7:0]                   event_point,        // descriptor write pointer at the event
  input  logic [1:0]                   event_cause,
  input  logic                         core_restart_n,

  // JOB CONTROL
  input  logic                         job_begin,
  input  logic                         job_active,
  input  logic [15:0]                  job_number,
  input  logic                         clock_lost,
  input  logic                         link_down,
  input  logic [31:0]                  idle_timeout,

  // ITEMS
  output logic                         item_valid,
  input  logic                         item_ready,
  output logic [1:0]                   item_kind,
  output logic [ROW_BITS-1:0]          item_row,
  output logic [LENGTH_BITS-1:0]       item_length,
  output logic [63:0]                  item_data,
  output logic                         item_first,
  output logic                         item_last,
  output logic                         item_poisoned,      // with the last beat of a string
  output logic                         end_valid,
  output logic [ROW_BITS:0]            end_rows,
  output logic                         column_open,

  // FLAG PULSES
  output logic                         drop_header,
  output logic                         drop_backwards,
  output logic                         drop_row_limit,
  output logic                         drop_late,
  output logic                         row_gap,
  output logic                         malformed,
  output logic                         too_long,
  output logic                         cut_superseded,
  output logic                         cut_clock_lost,
  output logic                         cut_link_down,
  output logic                         cut_idle,
  output logic                         cut_abort,
  output logic                         frame_taken,
  output logic                         frame_dropped,
  output logic                         fifo_uncorrectable,
  output logic [ROW_BITS-1:0]          frame_row          // first row of the frame last checked
);

  localparam logic [1:0] KIND_STRING   = 2'd0;
  localparam logic [1:0] KIND_TOO_LONG = 2'd1;
  localparam logic [1:0] KIND_ABSENT   = 2'd2;
  localparam logic [1:0] KIND_ECC      = 2'd3;             // an uncorrectable RX FIFO word

  localparam int STRINGS_START = 30;                       // byte offset of the first length field

  localparam logic [1:0] CAUSE_ABORT = 2'd0;
  localparam logic [1:0] CAUSE_LINK  = 2'd1;
  localparam logic [1:0] CAUSE_CLOCK = 2'd2;

  localparam int HELD_CUTS = 128;                          // one behind each RX FIFO descriptor

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    CHECK,
    GAP,
    STRINGS,
    SKIP,
    ABSENT,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [1:0]             kind;
    logic [ROW_BITS-1:0]    row;
    logic [LENGTH_BITS-1:0] length;
    logic [63:0]            data;
    logic                   first;
    logic                   last;
    logic                   poisoned;
  } beat_t;

  state_t state;

  // FRAME
  logic [FRAME_LENGTH_BITS-1:0] frame_bytes;
  logic [7:0]                   total_words;
  logic [7:0]                   words_read;
  logic                         all_loaded;
  logic [1:0]                   header_index;
  logic                         header_error;
  logic                         header_bad;               // an uncorrectable header word
  logic                         poisoned;                 // an uncorrectable word inside the string
  logic                         end_of_column;
  logic [15:0]                  header_job;
  logic [31:0]                  first_row;
  logic [15:0]                  string_count;
  logic                         past_row_limit;
  logic                         taken;

  // COLUMN
  logic [ROW_BITS:0]            expected_row;
  logic [15:0]                  strings_left;
  logic                         end_pending;
  logic                         abort_pending;
  logic [7:0]                   abort_frames;             // complete frames ahead of the abort
  logic [1:0]                   abort_cause;
  logic                         abort_armed;              // the column had opened when the cut came
  logic                         later_armed;              // a later cut at the same point found it open
  logic [1:0]                   later_cause;
  logic                         next_open;                // the next column has begun in the stream
  logic [31:0]                  idle_count;

  // WORD BUFFER
  logic [63:0]                  slot [3];                  // the window's three words
  logic [3:0]                   word_bad;                  // uncorrectable flag of each buffer word
  logic [2:0]                   slot_bad;
  logic [2:0]                   slot_count;
  logic [2:0]                   write_slot;
  logic [2:0]                   read_slot;
  logic [2:0]                   offset;                    // byte of slot 0 where the stream resumes
  logic signed [11:0]           bytes_left;                // frame bytes from the resume point on
  logic [16:0]                  skip_bytes;
  logic                         in_string;
  logic [LENGTH_BITS-1:0]       string_length;
  logic [LENGTH_BITS-1:0]       string_left;
  logic [1:0]                   drop_words;
  logic                         word_accept;

  // OUTPUT BUFFER
  beat_t                        head_beat;
  beat_t                        next_beat;
  logic [1:0]                   skid_count;
  logic                         can_push;
  logic                         push;
  beat_t                        push_beat;

  // ---------------------------------------------------------------------------
  // BYTE WINDOW
  // ---------------------------------------------------------------------------
  logic [191:0]           window;
  logic [7:0]             window_byte [24];
  logic [15:0]            length_field;
  logic [3:0]             extract_offset;
  logic [63:0]            segment;
  logic [3:0]             valid_bytes;
  logic [63:0]            byte_mask;
  logic                   buffer_ready;
  logic                   length_fits;
  logic [3:0]             consumed;
  logic [4:0]             resume;

  // A first beat takes its 2-byte length and 8 data bytes from any byte offset, so
  // the window spans three words.
  assign window = {slot[2], slot[1], slot[0]};

  always_comb
    for (int i = 0; i < 24; i++) window_byte[i] = window[8*i +: 8];

  assign length_field   = {window_byte[5'(offset)], window_byte[5'(offset) + 5'd1]};
  assign extract_offset = 4'(offset) + (in_string ? 4'd0 : 4'd2);
  assign segment        = 64'(window >> {extract_offset, 3'b000});

  // Fewer than three words are enough only once the frame's last word is in.
  assign all_loaded   = (words_read == total_words);
  assign buffer_ready = (slot_count >= 3'd3) || all_loaded;

  assign length_fits = (bytes_left >= 12'sd2) &&
                       (length_field <= 16'(unsigned'(bytes_left - 12'sd2)));

  always_comb begin
    if (in_string)
      valid_bytes = (string_left >= 10'd8) ? 4'd8 : string_left[3:0];
    else
      valid_bytes = (length_field >= 16'd8) ? 4'd8 : length_field[3:0];
    for (int i = 0; i < 8; i++) byte_mask[8*i +: 8] = (4'(i) < valid_bytes) ? 8'hff : 8'h00;
  end

  assign consumed   = in_string ? valid_bytes : valid_bytes + 4'd2;
  assign resume     = 5'(offset) + 5'(consumed);

  // UNCORRECTABLE WORDS
  // A first beat sees every window word that holds the length field or the
  // string. A bad word further on is only met by a later beat, after the
  // first has gone, so the last beat carries it as poison to the commit.
  logic        length_bad;
  logic        string_bad;
  logic        first_bad;
  logic        beat_bad;
  logic        reach_second;
  logic        reach_third;

  // The reach tests use the low length bits only, to keep a carry chain off
  // the path from the length field to push.
  assign reach_second = |length_field[15:3] || (4'(length_field[2:0]) + 4'(offset) >= 4'd7);
  assign reach_third  = |length_field[15:4] || (5'(length_field[3:0]) + 5'(offset) >= 5'd15);
  assign length_bad   = slot_bad[0] || (offset == 3'd7 && slot_bad[1]);
  assign string_bad   = slot_bad[0] || (slot_bad[1] && reach_second) || (slot_bad[2] && reach_third);
  assign first_bad    = (bytes_left >= 12'sd2) && (length_bad || (length_fits && string_bad));
  assign beat_bad     = slot_bad[0] || (resume > 5'd8 && slot_bad[1]);

  // The last word of a skipped string is checked before the skip ends.
  logic skip_done;
  logic tail_bad;

  assign skip_done = skip_bytes == '0 || slot_count != 3'd0 || all_loaded;
  assign tail_bad  = skip_bytes != '0 && slot_count != 3'd0 && slot_bad[0];

  // ---------------------------------------------------------------------------
  // FRAME AND STRING SEQUENCER
  // ---------------------------------------------------------------------------
  logic        job_same;
  logic        job_newer;
  logic [15:0] job_difference;
  logic        row_backwards;
  logic        idle_running;
  logic        cut_due;
  logic        cut_request;
  logic        cut_now;
  logic        cut_event;                                // an abort, link drop or clock loss

  assign job_difference = header_job - job_number;
  assign job_same       = (job_difference == 16'd0);
  assign job_newer      = !job_same && !job_difference[15];
  assign row_backwards  = (first_row < 32'(expected_row));

  // A column left open by an abandoned job is neither timed nor cut, and the next
  // job_begin reopens it.
  assign idle_running = column_open && job_active && !end_pending && state == IDLE &&
                        !frame_valid && fifo_empty && !pause_active && core_restart_n;
  assign cut_due      = abort_pending && (abort_armed || later_armed) && abort_frames == '0;
  assign cut_request  = clock_lost || link_down || cut_due || (idle_running && idle_count == 32'd0);
  assign cut_now      = state == IDLE && column_open && job_active && !end_pending && cut_request &&
                        (!frame_valid || cut_due) && !cut_event && core_restart_n;

  // HELD CUTS
  // An abort, link drop or clock loss waits behind the frames already in the
  // FIFO. It is armed if the column had opened by then. Otherwise it is decided
  // when the frames ahead of it are checked, which can be after the begin. The
  // cut at the head is held in registers and every later one in a queue, one
  // entry per point in the frame stream. A point is the RX FIFO's descriptor
  // write pointer when the cut came, so cuts with no frame between them share one.
  logic        ahead;                                    // a frame ahead of the cut is still unchecked
  logic        accept;
  logic        open_now;                                 // a cut arriving now finds a column open
  logic        drain_end;
  logic        disarm;
  logic        discard;
  logic        head_leaves;
  logic [1:0]  due_cause;
  logic [7:0]  event_ahead;
  logic        event_waits;                              // its point is still in the FIFO
  logic [7:0]  event_frames;
  logic [7:0]  cut_point;

  // An event whose point the parser has already passed, because a frame came
  // in while the event crossed or a flush emptied the FIFO, cuts where the
  // parser stands.
  assign event_ready   = core_restart_n;
  assign cut_event     = event_valid && event_ready;
  assign event_ahead   = event_point - descriptor_read;
  assign event_waits   = event_ahead <= frames_waiting;
  assign event_frames  = event_waits ? event_ahead : 8'd0;
  assign cut_point     = event_waits ? event_point : descriptor_read;
  assign ahead         = abort_frames != '0 || state != IDLE;
  assign accept        = frame_valid && frame_ready;
  assign due_cause     = abort_armed ? abort_cause : later_cause;

  // An end-of-column frame or a cut closes the column at every held point.
  // A cut arriving in that cycle sees the column already closed.
  assign drain_end   = state == DRAIN && all_loaded && taken && column_open && end_of_column;
  assign disarm      = drain_end || cut_now;
  assign open_now    = (column_open || next_open) && !disarm;
  assign discard     = abort_pending && !abort_armed && !later_armed && !ahead && !cut_event;
  assign head_leaves = abort_pending && (cut_now || discard);

  // No frame behind a held cut is taken before that cut is decided, and
  // events go ahead of frames.
  assign frame_ready = (state == IDLE) && job_active && !(abort_pending && abort_frames == '0) &&
                       !event_valid && core_restart_n;
  assign word_ready  = !all_loaded &&
                       ((state == DRAIN) || (state != IDLE && slot_count != 3'd4));
  assign word_accept = word_valid && word_ready;
  assign can_push    = (skid_count != 2'd2);

  always_comb begin
    push       = 1'b0;
    push_beat       = '0;
    push_beat.kind  = KIND_ABSENT;
    push_beat.row   = expected_row[ROW_BITS-1:0];
    push_beat.first = 1'b1;
    push_beat.last  = 1'b1;
    drop_words = 2'd0;

    case (state)
      HEADER:
        if (slot_count != 3'd0 && header_index != 2'd3) drop_words = 2'd1;

      GAP:
        push = can_push && (32'(expected_row) != first_row);

      ABSENT:
        push = can_push && (strings_left != 16'd0);

      // The too-long row goes out once the skip has passed every word of the
      // string, so that a bad word anywhere in it still gives the ECC code.
      SKIP:
        if (skip_bytes >= 17'd8) begin
          if (slot_count != 3'd0) drop_words = 2'd1;
        end else if (skip_done && can_push) begin
          push           = 1'b1;
          push_beat.kind = (poisoned || tail_bad) ? KIND_ECC : KIND_TOO_LONG;
        end

      STRINGS:
        if (buffer_ready && can_push && (in_string || strings_left != 16'd0)) begin
          if (in_string) begin
            push             = 1'b1;
            push_beat.kind   = KIND_STRING;
            push_beat.length = string_length;
            push_beat.data   = segment & byte_mask;
            push_beat.first  = 1'b0;
            push_beat.last   = (string_left <= 10'd8);
            push_beat.poisoned = poisoned || beat_bad;
            drop_words       = resume[4:3];
          end else if (first_bad) begin
            push             = 1'b1;
            push_beat.kind   = KIND_ECC;
          end else if (length_fits && length_field <= 16'(MAX_STRING_BYTES)) begin
            push             = 1'b1;
            push_beat.kind   = KIND_STRING;
            push_beat.length = length_field[LENGTH_BITS-1:0];
            push_beat.data   = segment & byte_mask;
            push_beat.last   = (length_field <= 16'd8);
            drop_words       = resume[4:3];
          end
        end

      default: ;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state          <= IDLE;
      frame_bytes    <= '0;
      total_words    <= '0;
      words_read     <= '0;
      header_index   <= '0;
      header_error   <= 1'b0;
      header_bad     <= 1'b0;
      poisoned       <= 1'b0;
      end_of_column  <= 1'b0;
      header_job     <= '0;
      first_row      <= '0;
      string_count   <= '0;
      past_row_limit <= 1'b0;
      taken          <= 1'b0;
      expected_row   <= '0;
      strings_left   <= '0;
      column_open    <= 1'b0;
      end_pending    <= 1'b0;
      idle_count     <= '0;
      offset         <= '0;
      bytes_left     <= '0;
      skip_bytes     <= '0;
      in_string      <= 1'b0;
      string_length  <= '0;
      string_left    <= '0;
      end_valid      <= 1'b0;
      end_rows       <= '0;
      drop_header    <= 1'b0;
      drop_backwards <= 1'b0;
      drop_row_limit <= 1'b0;
      drop_late      <= 1'b0;
      row_gap        <= 1'b0;
      malformed      <= 1'b0;
      too_long       <= 1'b0;
      cut_superseded <= 1'b0;
      cut_clock_lost <= 1'b0;
      cut_link_down  <= 1'b0;
      cut_idle       <= 1'b0;
      cut_abort      <= 1'b0;
      frame_taken    <= 1'b0;
      frame_dropped  <= 1'b0;
      fifo_uncorrectable <= 1'b0;
    end else begin
      end_valid      <= 1'b0;
      drop_header    <= 1'b0;
      drop_backwards <= 1'b0;
      drop_row_limit <= 1'b0;
      drop_late      <= 1'b0;
      row_gap        <= 1'b0;
      malformed      <= 1'b0;
      too_long       <= 1'b0;
      cut_superseded <= 1'b0;
      cut_clock_lost <= 1'b0;
      cut_link_down  <= 1'b0;
      cut_idle       <= 1'b0;
      cut_abort      <= 1'b0;
      frame_taken    <= 1'b0;
      frame_dropped  <= 1'b0;
      fifo_uncorrectable <= 1'b0;

      if (word_accept) words_read <= words_read + 8'd1;

      // Column end goes out once every item ahead of it has left.
      if (end_pending && skid_count == 2'd0 && !push) begin
        end_valid   <= 1'b1;
        end_rows    <= expected_row;
        end_pending <= 1'b0;
      end

      // IDLE TIMER
      if (!idle_running)               idle_count <= idle_timeout;
      else if (idle_count != 32'd0)    idle_count <= idle_count - 32'd1;

      case (state)
        IDLE:
          if (cut_now) begin
            column_open    <= 1'b0;
            end_pending    <= 1'b1;
            if (cut_due) begin
              cut_clock_lost <= due_cause == CAUSE_CLOCK;
              cut_link_down  <= due_cause == CAUSE_LINK;
              cut_abort      <= due_cause == CAUSE_ABORT;
            end else if (clock_lost) begin
              cut_clock_lost <= 1'b1;
            end else if (link_down) begin
              cut_link_down  <= 1'b1;
            end else begin
              cut_idle       <= 1'b1;
            end
          end else if (frame_valid && frame_ready) begin
            frame_bytes  <= frame_length;
            total_words  <= 8'((12'(frame_length) + 12'd7) >> 3);
            words_read   <= '0;
            header_index <= '0;
            header_error <= (frame_length < FRAME_LENGTH_BITS'(32));
            header_bad   <= 1'b0;
            poisoned     <= 1'b0;
            in_string    <= 1'b0;
            taken        <= 1'b0;
            state        <= HEADER;
            if (frame_length < FRAME_LENGTH_BITS'(32)) begin
              state         <= DRAIN;
              drop_header   <= 1'b1;
              frame_dropped <= 1'b1;
            end
          end

        HEADER:
          if (slot_count != 3'd0) begin
            header_index <= header_index + 2'd1;
            if (slot_bad[0]) begin
              header_error <= 1'b1;
              header_bad   <= 1'b1;
            end
            case (header_index)
              2'd1: begin
                if (slot[0][47:32] != {ETHERTYPE_COLUMN[7:0], ETHERTYPE_COLUMN[15:8]} ||
                    slot[0][55:48] != 8'h01 || slot[0][63:57] != 7'd0)
                  header_error <= 1'b1;
                end_of_column <= slot[0][56];
              end
              2'd2: begin
                if (slot[0][23:16] != 8'(PORT) || slot[0][31:24] != 8'd0) header_error <= 1'b1;
                header_job      <= {slot[0][7:0], slot[0][15:8]};
                first_row[31:16] <= {slot[0][55:48], slot[0][63:56]};
              end
              2'd3: begin
                if (slot[0][47:32] != 16'd0) header_error <= 1'b1;
                first_row[15:0] <= {slot[0][7:0], slot[0][15:8]};
                string_count    <= {slot[0][23:16], slot[0][31:24]};
                past_row_limit  <= (33'({first_row[31:16], slot[0][7:0], slot[0][15:8]}) +
                                    33'({slot[0][23:16], slot[0][31:24]})) > 33'(ROW_NONE);
                offset          <= 3'(STRINGS_START % 8);
                bytes_left      <= 12'(frame_bytes) - 12'(STRINGS_START);
                state           <= CHECK;
              end
              default: ;
            endcase
          end

        CHECK:
          if (header_error) begin
            drop_header        <= 1'b1;
            frame_dropped      <= 1'b1;
            fifo_uncorrectable <= header_bad;
            state              <= DRAIN;
          end else if (job_active && !job_begin && !end_pending) begin
            if (job_same && column_open) begin
              if (row_backwards) begin
                drop_backwards <= 1'b1;
                frame_dropped  <= 1'b1;
                state          <= DRAIN;
              end else if (past_row_limit) begin
                drop_row_limit <= 1'b1;
                frame_dropped  <= 1'b1;
                state          <= DRAIN;
              end else begin
                frame_taken  <= 1'b1;
                taken        <= 1'b1;
                strings_left <= string_count;
                row_gap      <= (first_row != 32'(expected_row));
                state        <= GAP;
              end
            end else if (job_newer && column_open) begin
              column_open    <= 1'b0;
              end_pending    <= 1'b1;
              cut_superseded <= 1'b1;
            end else if (!job_newer) begin
              drop_late     <= 1'b1;
              frame_dropped <= 1'b1;
              state         <= DRAIN;
            end
          end

        GAP:
          if (push) expected_row <= expected_row + 22'd1;
          else if (32'(expected_row) == first_row) state <= STRINGS;

        STRINGS:
          if (buffer_ready && can_push) begin
            if (in_string) begin
              offset     <= resume[2:0];
              bytes_left <= bytes_left - 12'(consumed);
              string_left <= string_left - 10'(valid_bytes);
              if (beat_bad) poisoned <= 1'b1;
              if (string_left <= 10'd8) begin
                in_string    <= 1'b0;
                expected_row <= expected_row + 22'd1;
                strings_left <= strings_left - 16'd1;
                if (poisoned || beat_bad) begin
                  fifo_uncorrectable <= 1'b1;
                  state              <= ABSENT;
                end
              end
            end else if (strings_left == 16'd0) begin
              state <= DRAIN;
            end else if (first_bad) begin
              fifo_uncorrectable <= 1'b1;
              expected_row       <= expected_row + 22'd1;
              strings_left       <= strings_left - 16'd1;
              state              <= ABSENT;
            end else if (!length_fits) begin
              malformed <= 1'b1;
              state     <= ABSENT;
            end else if (length_field > 16'(MAX_STRING_BYTES)) begin
              skip_bytes   <= 17'(offset) + 17'd2 + 17'(length_field);
              bytes_left   <= bytes_left - 12'sd2 - 12'(length_field);
              state        <= SKIP;
            end else begin
              offset        <= resume[2:0];
              bytes_left    <= bytes_left - 12'(consumed);
              string_length <= length_field[LENGTH_BITS-1:0];
              string_left   <= length_field[LENGTH_BITS-1:0] - 10'(valid_bytes);
              if (length_field > 16'd8) begin
                in_string <= 1'b1;
              end else begin
                expected_row <= expected_row + 22'd1;
                strings_left <= strings_left - 16'd1;
              end
            end
          end

        SKIP:
          if (skip_bytes >= 17'd8) begin
            if (slot_count != 3'd0) begin
              skip_bytes <= skip_bytes - 17'd8;
              if (slot_bad[0]) poisoned <= 1'b1;
            end else if (all_loaded) begin
              skip_bytes <= '0;
            end
          end else if (push) begin
            offset       <= skip_bytes[2:0];
            expected_row <= expected_row + 22'd1;
            strings_left <= strings_left - 16'd1;
            if (poisoned || tail_bad) begin
              fifo_uncorrectable <= 1'b1;
              state              <= ABSENT;
            end else begin
              too_long <= 1'b1;
              state    <= STRINGS;
            end
          end

        ABSENT:
          if (strings_left == 16'd0) begin
            state <= DRAIN;
          end else if (push) begin
            expected_row <= expected_row + 22'd1;
            strings_left <= strings_left - 16'd1;
          end

        DRAIN:
          if (all_loaded) begin
            state <= IDLE;
            if (drain_end) begin
              column_open   <= 1'b0;
              end_pending   <= 1'b1;
            end
          end

        default: state <= IDLE;
      endcase

      // A new job opens the column whatever the sequencer is doing.
      if (job_begin) begin
        column_open   <= 1'b1;
        expected_row  <= '0;
        end_pending   <= 1'b0;
      end
    end

  // CUT QUEUE
  // Only the entry at armed_from can have been armed by a later cut at its
  // point, because a column once open stays open until the next disarm, so
  // every entry after it arrived with the column open.
  logic [7:0] queue_read;                                  // pointers with a wrap bit
  logic [7:0] queue_write;
  logic [9:0] queue_front;                                 // {point, cause}
  logic       queue_empty;
  logic       queue_full;
  logic [7:0] tail_point;
  logic       armed_valid;                                 // entries from armed_from on are armed
  logic [7:0] armed_from;
  logic       armed_merged;                                // by a later cut, with merged_cause
  logic [1:0] merged_cause;
  logic       tail_armed;
  logic       front_armed;
  logic       queue_push;
  logic       queue_merge;
  logic       flush;

  assign queue_empty = queue_read == queue_write;
  assign queue_full  = queue_write - queue_read == 8'(HELD_CUTS);
  assign tail_armed  = queue_empty ? abort_armed || later_armed
                                   : armed_valid && armed_from != queue_write;
  assign front_armed = armed_valid && armed_from == queue_read;

  // A begin that reopens a column left open by an abandoned job drops every cut.
  assign flush = job_begin && column_open;
  assign queue_merge = cut_event && !flush && abort_pending && cut_point == tail_point;
  assign queue_push  = cut_event && !flush && abort_pending && cut_point != tail_point;

  lut_ram #(.DEPTH(HELD_CUTS), .WIDTH(10)) held_cuts (
    .clock         (clock),
    .write_enable  (queue_push),
    .write_address (queue_write[6:0]),
    .write_data    ({cut_point, event_cause}),
    .read_address  (queue_read[6:0]),
    .read_data     (queue_front)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      abort_pending   <= 1'b0;
      abort_frames    <= '0;
      abort_cause     <= CAUSE_ABORT;
      abort_armed     <= 1'b0;
      later_armed     <= 1'b0;
      later_cause     <= CAUSE_ABORT;
      queue_read      <= '0;
      queue_write     <= '0;
      tail_point      <= '0;
      armed_valid     <= 1'b0;
      armed_from      <= '0;
      armed_merged    <= 1'b0;
      merged_cause    <= CAUSE_ABORT;
    end else begin
      // HEAD
      if (cut_event && !abort_pending) begin
        abort_pending <= 1'b1;
        abort_frames  <= event_frames;
        abort_cause   <= event_cause;
        abort_armed   <= open_now;
        later_armed   <= 1'b0;
        tail_point    <= cut_point;
      end else if (head_leaves && queue_empty) begin
        abort_pending <= 1'b0;
        abort_armed   <= 1'b0;
        later_armed   <= 1'b0;
      end else if (head_leaves) begin
        abort_frames  <= queue_front[9:2] - descriptor_read;
        abort_cause   <= queue_front[1:0];
        abort_armed   <= front_armed && !armed_merged && !disarm;
        later_armed   <= front_armed && armed_merged && !disarm;
        later_cause   <= merged_cause;
        queue_read    <= queue_read + 8'd1;
        if (front_armed) begin
          armed_from   <= queue_read + 8'd1;
          armed_merged <= 1'b0;
        end
      end else begin
        if (accept && abort_frames != '0) abort_frames <= abort_frames - 8'd1;
        if (disarm) begin
          abort_armed <= 1'b0;
          later_armed <= 1'b0;
        end
        if (queue_merge && queue_empty && !tail_armed && open_now) begin
          later_armed <= 1'b1;
          later_cause <= event_cause;
        end
      end

      // The frame being checked is ahead of the head, and it shows whether the
      // column was open at the head's point.
      if (state == CHECK && !header_error && job_active && !job_begin && !end_pending &&
          ((job_same && column_open) || job_newer))
        abort_armed <= 1'b1;

      // LATER CUTS
      if (queue_push) begin
        queue_write <= queue_write + 8'd1;
        tail_point  <= cut_point;
        if (open_now && !armed_valid) begin
          armed_valid  <= 1'b1;
          armed_from   <= queue_write;
          armed_merged <= 1'b0;
        end else if (!open_now && armed_from == queue_write) begin
          armed_valid  <= 1'b0;
        end
      end else if (queue_merge && !queue_empty && !tail_armed && open_now) begin
        armed_valid  <= 1'b1;
        armed_from   <= queue_write - 8'd1;
        armed_merged <= 1'b1;
        merged_cause <= event_cause;
      end
      if (disarm) armed_valid <= 1'b0;

      if (flush) begin
        abort_pending <= 1'b0;
        abort_armed   <= 1'b0;
        later_armed   <= 1'b0;
        queue_read    <= queue_write;
        armed_valid   <= 1'b0;
      end
    end

  // NEXT COLUMN AND FIRST ROW
  // Only a checked header opens the next column, because the job field of a
  // frame with a header error means nothing.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      next_open       <= 1'b0;
      frame_row       <= '0;
    end else begin
      if (job_begin) next_open <= 1'b0;
      else if (state == CHECK && !header_error && job_active && job_newer) next_open <= 1'b1;
      if (state == CHECK) frame_row <= first_row[ROW_BITS-1:0];
    end

  // ---------------------------------------------------------------------------
  // WORD BUFFER
  // ---------------------------------------------------------------------------
  // Each window word has its own copy of the buffer, so that no word ever moves.
  for (genvar copy = 0; copy < 3; copy++) begin : buffer_copy
    lut_ram #(.DEPTH(4), .WIDTH(64)) words (
      .clock         (clock),
      .write_enable  (word_accept && state != DRAIN),
      .write_address (write_slot[1:0]),
      .write_data    (word_data),
      .read_address  (read_slot[1:0] + 2'(copy)),
      .read_data     (slot[copy])
    );
  end

  assign slot_count = write_slot - read_slot;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                           word_bad <= '0;
    else if (word_accept && state != DRAIN) word_bad[write_slot[1:0]] <= word_uncorrectable;

  always_comb
    for (int copy = 0; copy < 3; copy++) slot_bad[copy] = word_bad[read_slot[1:0] + 2'(copy)];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      write_slot <= '0;
      read_slot  <= '0;
    end else if (state == DRAIN || state == IDLE) begin
      read_slot <= write_slot;
    end else begin
      if (word_accept) write_slot <= write_slot + 3'd1;
      read_slot <= read_slot + 3'(drop_words);
    end

  // ---------------------------------------------------------------------------
  // OUTPUT BUFFER
  // ---------------------------------------------------------------------------
  logic pop;

  assign pop = item_valid && item_ready;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      skid_count <= '0;
      head_beat  <= '0;
      next_beat  <= '0;
    end else begin
      if (pop) head_beat <= next_beat;
      if (push) begin
        if (skid_count == 2'd0 || (skid_count == 2'd1 && pop)) head_beat <= push_beat;
        else                                                   next_beat <= push_beat;
      end
      skid_count <= skid_count + 2'(push) - 2'(pop);
    end

  assign item_valid  = (skid_count != 2'd0);
  assign item_kind   = head_beat.kind;
  assign item_row    = head_beat.row;
  assign item_length = head_beat.length;
  assign item_data   = head_beat.data;
  assign item_first  = head_beat.first;
  assign item_last   = head_beat.last;
  assign item_poisoned = head_beat.poisoned;

  // ---------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Every queued cut has a frame between it and the one before, and no more
  // frames than the FIFO's descriptors can wait, so the queue never overflows.
  always @(posedge clock)
    if (queue_push)
      assert (!queue_full)
        else $error("column_parser %0d: cut queue overflow, %0d frames waiting", PORT, frames_waiting);

  // A frame is never taken in the cycle in which the head moves on, so the
  // next head's count needs no correction for it.
  always @(posedge clock)
    assert (!(head_leaves && accept))
      else $error("column_parser %0d: frame taken as the held cut moved on", PORT);

  logic [15:0] descriptor_job;

  always @(posedge clock)
    if (frame_valid && frame_ready) descriptor_job <= frame_job;

  always @(posedge clock)
    if (state == HEADER && slot_count != 3'd0 && header_index == 2'd3 && !header_error)
      assert (header_job == descriptor_job)
        else $error("column_parser %0d: descriptor job %h differs from header job %h", PORT,
                    descriptor_job, header_job);
`endif

endmodule
