// Channel select

module channel_select
  import acq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             engine_stop,
  input  logic                             start_dwell,
  input  logic                             stream_first,
  input  logic                             stream_valid,
  input  logic                             stream_drop,
  input  logic                             fft_first,
  input  logic                             fft_valid,
  input  logic                             apply,
  input  logic [CHANNELS*BASE_WIDTH-1:0]   pending_bases,
  input  logic [BLOCK_WIDTH-1:0]           pending_dwell_last,
  output logic                             block_start,
  output logic                             in_flight,
  output logic                             bin_valid,
  output logic [INDEX_WIDTH-1:0]           bin_index,
  output logic [BLOCK_WIDTH-1:0]           bin_block,
  output logic                             bin_load
);

  localparam int TABLE_ENTRIES = 1 << BASE_WIDTH;
  localparam int CHANNEL_WIDTH = $clog2(CHANNELS);

  // blocks between the overlap buffer and the FFT output, oldest in entry 0
  logic [1:0]               queue_count;
  logic [1:0]               queue_valid;
  logic [1:0]               queue_load;
  logic [1:0]               next_count;
  logic [1:0]               next_valid;
  logic [1:0]               next_load;
  logic                     load_pending;
  logic                     load_now;

  // block leaving the FFT
  logic                     block_ok;
  logic                     block_load;
  logic                     active;
  logic                     load_armed;
  logic [7:0]               position;
  logic [BLOCK_WIDTH-1:0]   block_number;
  logic [BLOCK_WIDTH-1:0]   dwell_last;

  // position to channel table
  logic [TABLE_ENTRIES-1:0] table_hit;
  logic [CHANNEL_WIDTH-1:0] table_channel [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] build_hit;
  logic [CHANNEL_WIDTH-1:0] build_channel [TABLE_ENTRIES];
  logic                     kept;
  logic [CHANNEL_WIDTH-1:0] channel;
  logic [2:0]               offset;

  // pair each FFT first point with its queued block
  assign block_start = fft_first && queue_count != 2'd0;
  assign block_ok = queue_valid[0] && fft_valid;
  assign block_load = queue_load[0] || apply;

  // A dwell starts with the next valid block queued after a restart or after
  // a configuration applied with no block in flight.
  assign load_now = load_pending || start_dwell || (apply && !block_start);

  always_comb begin
    next_count = queue_count;
    next_valid = queue_valid;
    next_load = queue_load;

    // take the oldest block out
    if (block_start) begin
      next_count = queue_count - 1'b1;
      next_valid = {1'b0, queue_valid[1]};
      next_load = {1'b0, queue_load[1]};
    end

    // drop the newest block
    if (stream_drop)
      next_valid[next_count[0] ^ 1'b1] = 1'b0;

    // queue a new block
    if (stream_first) begin
      next_valid[next_count[0]] = stream_valid;
      next_load[next_count[0]] = load_now;
      next_count = next_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || engine_stop) begin
      queue_count <= '0;
      queue_valid <= '0;
      queue_load <= '0;
    end else begin
      queue_count <= next_count;
      queue_valid <= next_valid;
      queue_load <= next_load;
    end
  end

  // Keep the load pending past a block queued with its validity low, because
  // that block never reaches the bin bus. A block dropped after it is queued
  // needs no such care, since the restart that drops it pends the load again.
  always_ff @(posedge clk) begin
    if (start_dwell)
      load_pending <= 1'b1;
    else if (stream_first && stream_valid)
      load_pending <= 1'b0;
    else if (apply && !block_start)
      load_pending <= 1'b1;
  end

  assign in_flight = queue_count != 2'd0 || active;

  // A block that never reaches the bin bus, with a restart's load or one
  // applied at its start, must leave a load to the block queued behind it or
  // to the next one queued.
  load_passed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    block_start && !block_ok && block_load |-> (queue_count == 2'd2 ? queue_load[1] : load_now));

  // build the table from the bases
  always_comb begin
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      build_hit[entry] = 1'b0;
      build_channel[entry] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pending_bases[c*BASE_WIDTH +: BASE_WIDTH] == {<<{BASE_WIDTH'(entry)}}) begin
          build_hit[entry] = 1'b1;
          build_channel[entry] = build_channel[entry] | CHANNEL_WIDTH'(c);
        end
      end
    end
  end

  // apply the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_hit <= '0;
      dwell_last <= '0;
    end else if (apply) begin
      table_hit <= build_hit;
      dwell_last <= pending_dwell_last;
    end
  end

  always_ff @(posedge clk) begin
    if (apply)
      table_channel <= build_channel;
  end

  // follow the block through its 256 points
  always_ff @(posedge clk) begin
    if (!rst_n || engine_stop) begin
      active <= 1'b0;
      load_armed <= 1'b0;
      position <= '0;
    end else if (block_start) begin
      active <= block_ok;
      load_armed <= block_load;
      position <= '0;
    end else begin
      if (position == 8'(FFT_POINTS - 1))
        active <= 1'b0;
      if (kept)
        load_armed <= 1'b0;
      if (active)
        position <= position + 1'b1;
    end
  end

  // count blocks within the dwell
  always_ff @(posedge clk) begin
    if (!rst_n)
      block_number <= '0;
    else if (block_start && block_ok) begin
      if (block_load || block_number == dwell_last)
        block_number <= '0;
      else
        block_number <= block_number + 1'b1;
    end
  end

  // look up the kept index, bin 8a+j leaving at 32*bitrev3(j) + bitrev5(a)
  assign kept = active && table_hit[position[4:0]];
  assign channel = table_channel[position[4:0]];
  assign offset = {<<{position[7:5]}};

  // launch register of the bin bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_load <= 1'b0;
      bin_index <= '0;
      bin_block <= '0;
    end else begin
      bin_valid <= kept && !engine_stop;
      bin_load <= kept && load_armed && !engine_stop;
      if (kept) begin
        bin_index <= {channel, offset};
        bin_block <= block_number;
      end
    end
  end

endmodule
