// Memory BIST controller

module bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       engine_stop,
  output logic       running,
  output logic       done,
  output logic       fail,
  output logic       finished,
  output logic       bist_enable,
  output logic       bist_write,
  output logic       bist_read,
  output logic [5:0] bist_address,
  output logic [1:0] bist_background,
  input  logic [3:0] spine_fail,
  input  logic [3:0] partition_fail
);

  // Wait this long after engine_stop rises so that every bin in flight has
  // left the partition banks before the collars take the macros.
  localparam int DRAIN_CYCLES = 48;

  // Read the fail bits 11 cycles after the last operation leaves here. The
  // last read reaches a partition's collars 2 cycles later, and its fail bit
  // is back 7 cycles later, which leaves 4 cycles of margin.
  localparam int SETTLE_CYCLES = 12;

  localparam int COUNT_WIDTH = 6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                   active;
  logic                   settling;
  logic                   marching;
  logic [COUNT_WIDTH-1:0] count;

  // position of the next operation
  logic                   checkerboard;
  logic [2:0]             element;
  logic                   second;
  logic [5:0]             row;

  logic                   next_write;
  logic                   next_read;
  logic                   next_value;
  logic [5:0]             next_address;
  logic                   paired;
  logic                   last_operation;

  // decode the operation at the current position
  always_comb begin
    paired = element != 3'd0 && element != LAST_ELEMENT;
    next_write = element == 3'd0 || second;
    next_read = !next_write;
    case (element)
      3'd0: next_value = 1'b0;
      3'd1: next_value = second;
      3'd2: next_value = !second;
      3'd3: next_value = second;
      3'd4: next_value = !second;
      default: next_value = 1'b0;
    endcase
    next_address = (element == 3'd3 || element == 3'd4) ? ~row : row;
    last_operation = checkerboard && element == LAST_ELEMENT && row == 6'd63;
  end

  // Sequence the run. bist_enable is a state bit itself, so that no other
  // register equals it and synthesis keeps it as its own register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bist_enable <= 1'b0;
      settling <= 1'b0;
      count <= '0;
      done <= 1'b0;
      fail <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (!active) begin
        if (start) begin
          active <= 1'b1;
          count <= COUNT_WIDTH'(DRAIN_CYCLES - 1);
          done <= 1'b0;
          fail <= 1'b0;
        end
      end else if (!bist_enable) begin
        count <= count - 1'b1;
        if (count == '0)
          bist_enable <= 1'b1;
      end else if (!settling) begin
        if (last_operation) begin
          settling <= 1'b1;
          count <= COUNT_WIDTH'(SETTLE_CYCLES - 1);
        end
      end else begin
        count <= count - 1'b1;
        if (count == '0) begin
          active <= 1'b0;
          bist_enable <= 1'b0;
          settling <= 1'b0;
          done <= 1'b1;
          fail <= |{spine_fail, partition_fail};
          finished <= 1'b1;
        end
      end
    end
  end

  assign marching = bist_enable && !settling;

  // step through March C-, solid and then checkerboard
  always_ff @(posedge clk) begin
    if (!rst_n || !marching) begin
      checkerboard <= 1'b0;
      element <= '0;
      second <= 1'b0;
      row <= '0;
    end else if (paired && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      row <= row + 1'b1;
      if (row == 6'd63) begin
        if (element == LAST_ELEMENT) begin
          element <= '0;
          checkerboard <= 1'b1;
        end else begin
          element <= element + 1'b1;
        end
      end
    end
  end

  // register the operation
  always_ff @(posedge clk) begin
    if (!rst_n || !marching) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_background <= '0;
    end else begin
      bist_write <= next_write;
      bist_read <= next_read;
      bist_address <= next_address;
      bist_background <= {checkerboard, next_value};
    end
  end

  assign engine_stop = active;
  assign running = active;

endmodule
