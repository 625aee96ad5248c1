// Link monitor registers, in the west column beside the register block. We hold MON_CTRL and
// MON_WORDS, pass starts and snapshot requests to the window, and answer reads. A count is the
// west half's snapshot plus the east half's; both arrive one bit a cycle and are added on the way in.
// The east bits pass a register at mid-spine, so the west bits and the capture wait one cycle here.
module nneq_monitor_west (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         request,
  input         request_write,
  input  [3:0]  request_address,
  input  [23:0] write_data,
  output        ack,
  output [31:0] read_data,
  output        start,
  output        snapshot,
  output [2:0]  snapshot_index,
  output [5:0]  threshold,
  output [23:0] words,
  output [2:0]  index,
  input         started,
  input         capture,
  input         west_data,
  input         east_data
);

  localparam [4:0] RESULT_BITS = 5'd30;

  wire        write_control;
  wire        write_words;
  wire        read_register;
  wire        read_count;
  wire        clk_registers;
  wire        clk_read;
  wire        sum;
  wire        carry_next;

  reg  [5:0]  threshold_value;
  reg  [23:0] words_value;
  reg         ack_flag;
  reg  [2:0]  count_index;
  reg  [4:0]  bits;
  reg  [29:0] result;
  reg         carry;
  reg         capture_late;
  reg         west_late;
  reg         start_flag;
  reg         snapshot_flag;
  reg  [2:0]  snapshot_number;

  assign write_control = request && request_write && request_address == 4'd3;
  assign write_words = request && request_write && request_address == 4'd4;
  assign read_register = request && !request_write && request_address <= 4'd4;
  assign read_count = request && !request_write && request_address >= 4'd5;

  // MON_CTRL and MON_WORDS
  nneq_clock_gate u_registers_gate (
    .clk       (clk),
    .enable    (!rst_n || write_control || write_words),
    .scan_en   (scan_en),
    .clk_gated (clk_registers)
  );

  always @(posedge clk_registers) begin
    if (!rst_n) begin
      threshold_value <= 6'd0;
      words_value <= 24'd0;
    end else begin
      if (write_control)
        threshold_value <= write_data[5:0];
      if (write_words)
        words_value <= write_data;
    end
  end

  // acknowledge and read result: a register, or the west snapshot plus the east one, bit by bit
  assign {carry_next, sum} = {1'b0, west_late} + {1'b0, east_data} + {1'b0, carry};

  nneq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (!rst_n || request || start_flag || snapshot_flag || started || capture || capture_late || bits != 5'd0
                || ack_flag),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );

  always @(posedge clk_read) begin
    if (!rst_n) begin
      ack_flag <= 1'b0;
      count_index <= 3'd0;
      bits <= 5'd0;
      result <= 30'd0;
      carry <= 1'b0;
      capture_late <= 1'b0;
      west_late <= 1'b0;
      start_flag <= 1'b0;
      snapshot_flag <= 1'b0;
      snapshot_number <= 3'd0;
    end else begin
      start_flag <= write_control;
      snapshot_flag <= read_count;
      if (read_count)
        snapshot_number <= request_address[2:0] - 3'd5;
      capture_late <= capture;
      west_late <= west_data;
      ack_flag <= write_words || read_register || started || bits == 5'd1;
      if (read_count)
        count_index <= request_address[2:0] - 3'd5;
      if (read_register) begin
        result <= request_address[2:0] == 3'd3 ? {24'd0, threshold_value} : {6'd0, words_value};
      end else if (capture_late) begin
        bits <= RESULT_BITS;
        carry <= 1'b0;
      end else if (bits > 5'd1) begin
        bits <= bits - 5'd1;
        result <= {sum, result[29:1]};
        carry <= carry_next;
      end else if (bits == 5'd1) begin
        bits <= 5'd0;
        result <= {carry, result[29:1]};
      end
    end
  end

  assign ack = ack_flag;
  assign read_data = {2'd0, result};
  // Starts and snapshot requests go to the window from registers, since it stands in the spine.
  assign start = start_flag;
  assign snapshot = snapshot_flag;
  assign snapshot_index = snapshot_number;
  assign threshold = threshold_value;
  assign words = words_value;
  assign index = count_index;

endmodule
