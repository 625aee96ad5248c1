// Response sender in the fabric clock domain.
// We pop one whole response from the response FIFO into our own buffer and send its beats, each
// held until it is taken, with tlast on the last. A compute reset empties the FIFOs but never this
// buffer, so a response already started always finishes. We count the packets taken through
// their last beat whose response has not started, and after a compute reset that many RESET
// responses are owed and sent before anything else from the FIFO.
module nneq_cfg_tx (
  input         clk,
  input         rst_n,
  input         hold,
  input         packet_end,
  output        backlog_full,
  input         rsp_valid,
  input  [97:0] rsp_data,
  output        rsp_pop,
  output [31:0] out_tdata,
  output        out_tvalid,
  output        out_tlast,
  input         out_tready
);

  localparam RESET_BEAT = 32'h0004_0000;

  reg         sending;
  reg  [1:0]  beat;
  reg  [1:0]  count;
  reg  [31:0] status_beat;
  reg  [31:0] data_low;
  reg  [31:0] data_high;
  reg  [4:0]  pending;
  reg  [4:0]  owed;
  wire        start_owed;
  wire        start_fifo;
  wire        started;
  wire        last;

  // start of a response
  assign start_owed = !sending && !hold && (owed != 5'd0);
  assign start_fifo = !sending && !hold && (owed == 5'd0) && rsp_valid;
  assign started = start_owed || start_fifo;
  assign rsp_pop = start_fifo;

  // packets without a started response
  // While the link is held nothing starts, and every packet counted is owed a RESET. The packet
  // parser stops taking headers at 16, so the count never wraps. With the output stalled, 10
  // packets can wait, and after one compute reset the RESET responses owed and the packets taken
  // behind them reach 16.
  assign backlog_full = pending[4];

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 5'd0;
      owed <= 5'd0;
    end else begin
      pending <= pending + {4'd0, packet_end} - {4'd0, started};
      if (hold)
        owed <= pending;
      else if (start_owed)
        owed <= owed - 5'd1;
    end
  end

  // output buffer
  always @(posedge clk) begin
    if (!rst_n)
      sending <= 1'b0;
    else if (started)
      sending <= 1'b1;
    else if (out_tready && last)
      sending <= 1'b0;
  end

  always @(posedge clk) begin
    if (started)
      beat <= 2'd0;
    else if (sending && out_tready)
      beat <= beat + 2'd1;
  end

  always @(posedge clk) begin
    if (start_owed) begin
      status_beat <= RESET_BEAT;
      count <= 2'd1;
    end else if (start_fifo) begin
      status_beat <= rsp_data[31:0];
      data_low <= rsp_data[63:32];
      data_high <= rsp_data[95:64];
      count <= rsp_data[97:96];
    end
  end

  // output beat
  assign last = (beat + 2'd1 == count);
  assign out_tvalid = sending && rst_n;
  assign out_tlast = sending && last;
  assign out_tdata = (beat == 2'd0) ? status_beat : (beat == 2'd1) ? data_low : data_high;

endmodule
