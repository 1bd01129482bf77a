// March tracking at the register file pins

package macro_march_pkg;

  // one record a register file instance, by name (PARTITION.BANK or spine.INDEX)
  class macro_record;
    string name;
    string path;
    int rows;
    int march_length;
    int progress;
    int best_progress;
    int march_writes;
    int march_reads;
    int marches;
    int complete_writes;
    int complete_reads;
    int total_reads;
    int total_writes;
    bit stuck;
  endclass

  macro_record records [string];
  string unnamed [$];
  string repeated [$];

  // Spine fail bits 103 to 106 belong to the 32, 64 and 128 delay lines and the overlap buffer.
  localparam string SPINE_UNITS [4] = '{"u_delay_3.", "u_delay_2.", "u_delay_1.", "u_overlap_buffer."};
  localparam string PARTITION_UNITS [4] = '{"nw", "ne", "sw", "se"};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // name a register file from its instance path
  function automatic string macro_name(string path);
    for (int p = 0; p < 4; p++)
      if (contains(path, $sformatf("u_accum_%s.", PARTITION_UNITS[p])))
        for (int b = 0; b < 8; b++)
          if (contains(path, $sformatf("g_bank[%0d].", b)))
            return $sformatf("%s.%0d", PARTITION_UNITS[p], b);
    for (int s = 0; s < 4; s++)
      if (contains(path, SPINE_UNITS[s]) && !contains(path, "u_accum_"))
        return $sformatf("spine.%0d", s);
    return "";
  endfunction

  // does a comma-separated list hold a name
  function automatic bit listed(string list, string name);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start && list.substr(start, i - 1) == name)
          return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Give operation k of March C- over the present rows, solid background first, as
  // (w0 up) (r0 w1 up) (r1 w0 up) (r0 w1 down) (r1 w0 down) (r0 up).
  function automatic void march_operation(input int k, input int rows, output bit write, output int address,
                                          output bit value, output bit checkerboard);
    int position;
    int row;
    checkerboard = k >= 10 * rows;
    position = k % (10 * rows);
    if (position < rows) begin
      write = 1'b1;
      address = position;
      value = 1'b0;
    end else if (position < 9 * rows) begin
      int element;
      int offset;
      element = 1 + (position - rows) / (2 * rows);
      offset = (position - rows) % (2 * rows);
      row = offset / 2;
      write = offset % 2;
      address = (element >= 3) ? rows - 1 - row : row;
      value = (element == 1 || element == 3) ? write : !write;
    end else begin
      write = 1'b0;
      address = position - 9 * rows;
      value = 1'b0;
    end
  endfunction

endpackage

module macro_march_probe #(
  parameter int ROWS = 64,
  parameter int WIDTH = 64,
  parameter int ADDRESS_WIDTH = 6
) (
  input wire                     rclk,
  input wire                     ren_in,
  input wire [ADDRESS_WIDTH-1:0] raddr_in,
  input wire                     wclk,
  input wire                     wen_in,
  input wire [ADDRESS_WIDTH-1:0] waddr_in,
  input wire [WIDTH-1:0]         wdata_in,
  input wire [WIDTH-1:0]         wmask_in
);
  import macro_march_pkg::*;

  macro_record record;
  string stuck_list;
  int stuck_bit;
  int stuck_value;

  // register this instance
  initial begin
    record = new();
    record.path = $sformatf("%m");
    record.name = macro_name(record.path);
    record.rows = ROWS;
    record.march_length = 20 * ROWS;
    if (record.name == "")
      unnamed.push_back(record.path);
    else if (records.exists(record.name))
      repeated.push_back(record.name);
    else
      records[record.name] = record;
    if (!$value$plusargs("stuck=%s", stuck_list))
      stuck_list = "";
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
      stuck_value = 0;
    record.stuck = record.name != "" && listed(stuck_list, record.name);
  end

  // reach the read mask of the model this probe sits in
  if (WIDTH == 64) begin : g_model
    task automatic plant(int bit_index, bit value);
      fakeregfile_64x64.stuck_mask[bit_index] = 1'b1;
      fakeregfile_64x64.stuck_value[bit_index] = value;
    endtask
  end else begin : g_model
    task automatic plant(int bit_index, bit value);
      fakeregfile_32x46.stuck_mask[bit_index] = 1'b1;
      fakeregfile_32x46.stuck_value[bit_index] = value;
    endtask
  end

  // Plant the stuck bit through the model's own read mask, once the model has cleared it at time 0.
  initial begin
    #1;
    if (record.stuck) begin
      g_model.plant(stuck_bit, stuck_value[0]);
      $display("[%0t] %s: read bit %0d stuck at %0d", $time, record.name, stuck_bit, stuck_value[0]);
    end
  end

  // build the row pattern the collar writes
  function automatic logic [WIDTH-1:0] pattern(bit value, bit checkerboard, int address);
    logic [WIDTH-1:0] result;
    for (int i = 0; i < WIDTH; i++)
      result[i] = value ^ (checkerboard & ((i % 2 == 0) ? address[0] : !address[0]));
    return result;
  endfunction

  // Follow the march one access at a time. An access that is not the next operation starts the
  // count again, so only the whole march in order completes it.
  function automatic void access(bit write, int address, logic [WIDTH-1:0] data);
    bit next_write;
    int next_address;
    bit next_value;
    bit next_checkerboard;
    bit follows;
    march_operation(record.progress, ROWS, next_write, next_address, next_value, next_checkerboard);
    follows = write == next_write && address == next_address
      && (!write || data === pattern(next_value, next_checkerboard, next_address));
    if (!follows) begin
      record.progress = 0;
      record.march_writes = 0;
      record.march_reads = 0;
      march_operation(0, ROWS, next_write, next_address, next_value, next_checkerboard);
      follows = write && address == next_address && data === pattern(next_value, next_checkerboard, next_address);
    end
    if (!follows)
      return;
    record.progress++;
    record.best_progress = record.progress > record.best_progress ? record.progress : record.best_progress;
    if (write)
      record.march_writes++;
    else
      record.march_reads++;
    if (record.progress == record.march_length) begin
      record.marches++;
      record.complete_writes = record.march_writes;
      record.complete_reads = record.march_reads;
      $display("[%0t] %s: march complete, %0d writes and %0d reads", $time, record.name, record.march_writes, record.march_reads);
      record.progress = 0;
      record.march_writes = 0;
      record.march_reads = 0;
    end
  endfunction

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      record.total_reads++;
      access(1'b0, $isunknown(raddr_in) ? -1 : int'(raddr_in), '0);
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      record.total_writes++;
      access(1'b1, ($isunknown(waddr_in) || wmask_in !== '1) ? -1 : int'(waddr_in), wdata_in);
    end
  end

endmodule
