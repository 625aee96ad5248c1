// Weight loader: copies one set from the weight store into the inactive bank of every tile.
// After a swap we count 16 cycles, the time for the last word with the old bank tag to leave the
// tiles, and a load waits for that count to run out. We then read the set's 16 store words and
// broadcast each as four 16-bit beats, least significant first, on registered outputs. The store
// is read one word ahead, on the cycle that sends the last beat of the word before.
module nneq_loader (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             start,
  input      [2:0]  set,
  input             bank,
  input             swap,
  output            store_read,
  output     [6:0]  store_address,
  input      [63:0] store_data,
  output            done,
  output reg [15:0] wt_data,
  output reg [5:0]  wt_addr,
  output reg        wt_bank,
  output reg        wt_we
);

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam SEND = 2'd2;

  reg  [1:0] state;
  reg  [4:0] drain;
  reg  [2:0] set_number;
  reg  [5:0] beat;
  wire [3:0] word;
  wire       enable;
  wire       clk_loader;

  // clock gate
  // The gate stays open for one cycle after the last beat so that wt_we falls.
  assign enable = !rst_n || start || swap || (state != IDLE) || (drain != 5'd0) || wt_we;

  nneq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (clk_loader)
  );

  // drain count after a swap
  always @(posedge clk_loader) begin
    if (!rst_n)
      drain <= 5'd0;
    else if (swap)
      drain <= 5'd16;
    else if (drain != 5'd0)
      drain <= drain - 5'd1;
  end

  // sequence
  always @(posedge clk_loader) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= WAIT;
        WAIT:
          if (drain == 5'd0)
            state <= SEND;
        default:
          if (done)
            state <= IDLE;
      endcase
    end
  end

  always @(posedge clk_loader) begin
    if (start) begin
      set_number <= set;
      wt_bank <= bank;
    end
  end

  always @(posedge clk_loader) begin
    if (state == SEND)
      beat <= beat + 6'd1;
    else
      beat <= 6'd0;
  end

  assign done = (state == SEND) && (beat == 6'd63);

  // store reads
  assign word = (state == WAIT) ? 4'd0 : beat[5:2] + 4'd1;
  assign store_read = ((state == WAIT) && (drain == 5'd0)) || ((state == SEND) && (beat[1:0] == 2'd3) && !done);
  assign store_address = {set_number, word};

  // weight beats
  always @(posedge clk_loader) begin
    if (!rst_n)
      wt_we <= 1'b0;
    else
      wt_we <= (state == SEND);
  end

  always @(posedge clk_loader) begin
    if (state == SEND) begin
      wt_addr <= beat;
      case (beat[1:0])
        2'd0: wt_data <= store_data[15:0];
        2'd1: wt_data <= store_data[31:16];
        2'd2: wt_data <= store_data[47:32];
        default: wt_data <= store_data[63:48];
      endcase
    end
  end

endmodule
