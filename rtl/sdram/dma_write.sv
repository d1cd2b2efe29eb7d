// Write DMA channel: code words from the core clock into two SDRAM write queues.
module dma_write #(
  parameter int QUEUE_BITS   = 6,                     // 64 words per queue
  parameter int URGENT_LEVEL = 32,
  parameter int URGENT_AGE   = 2047                   // sdram cycles a queued word may wait
) (
  // CORE SIDE
  input  logic                 core_clock,
  input  logic                 core_reset_n,
  input  logic                 core_refuse,
  input  logic                 core_clear,
  input  logic                 dma_write_valid,
  output logic                 dma_write_ready,
  input  logic [23:0]          dma_write_address,
  input  logic [31:0]          dma_write_data,
  output logic                 dma_write_idle,

  // SDRAM SIDE
  input  logic                 sdram_clock,
  input  logic                 sdram_reset_n,
  input  logic                 sdram_refuse,
  input  logic                 sdram_clear,
  output logic [1:0]           client_valid,
  output logic [1:0]           client_urgent,
  output logic [1:0][23:0]     client_address,
  output logic [1:0][31:0]     client_data,
  input  logic [1:0]           client_pop
);

  // One queue per column region parity, so that the two columns of a job,
  // which sit in the same bank at different rows, are written in batches
  // instead of alternating rows on every word.
  logic [1:0]                  queue_full;
  logic [1:0][QUEUE_BITS:0]    queue_write_level;
  logic [1:0]                  queue_empty;
  logic [1:0][QUEUE_BITS:0]    queue_read_level;
  logic [1:0][55:0]            queue_head;
  logic                        queue_select;

  // REFUSE COPY
  // The refuse synchronizer feeds every client of the controller. Each
  // channel takes its own flop of it, placed near its queues, so that the
  // sequencer's net is not routed into the command choice. The sequencer's
  // acknowledge is registered on the same edge, so it never leaves before
  // this copy is set.
  logic refused;

  (* keep *)
  always_ff @(posedge sdram_clock or negedge sdram_reset_n)
    if (!sdram_reset_n) refused <= 1'b1;
    else                refused <= sdram_refuse;

  assign queue_select    = dma_write_address[21];
  assign dma_write_ready = !core_refuse && !queue_full[queue_select];
  assign dma_write_idle  = queue_write_level[0] == '0 && queue_write_level[1] == '0;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [11:0] age;
    logic        urgent;

    gray_fifo #(.WIDTH(56), .ADDR_BITS(QUEUE_BITS)) queue (
      .write_clock   (core_clock),
      .write_reset_n (core_reset_n),
      .write_clear   (core_clear),
      .write_enable  (dma_write_valid && dma_write_ready && queue_select == 1'(q)),
      .write_data    ({dma_write_address, dma_write_data}),
      .write_full    (queue_full[q]),
      .write_level   (queue_write_level[q]),
      .read_clock    (sdram_clock),
      .read_reset_n  (sdram_reset_n),
      .read_clear    (sdram_clear),
      .read_enable   (client_pop[q]),
      .read_data     (queue_head[q]),
      .read_empty    (queue_empty[q]),
      .read_level    (queue_read_level[q])
    );

    always_ff @(posedge sdram_clock or negedge sdram_reset_n)
      if (!sdram_reset_n) begin
        age    <= '0;
        urgent <= 1'b0;
      end else begin
        if (queue_empty[q] || client_pop[q]) age <= '0;
        else if (age != 12'(URGENT_AGE))     age <= age + 1'b1;
        urgent <= queue_read_level[q] >= (QUEUE_BITS + 1)'(URGENT_LEVEL) || age == 12'(URGENT_AGE);
      end

    assign client_valid[q]   = !queue_empty[q] && !refused;
    assign client_urgent[q]  = urgent;
    assign client_address[q] = queue_head[q][55:32];
    assign client_data[q]    = queue_head[q][31:0];
  end

endmodule
