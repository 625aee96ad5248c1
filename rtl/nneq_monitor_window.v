// Link monitor window, in the west column beside the monitor's registers. We decide which live
// words the window takes and run the west half's count pipeline with a valid bit, a last bit and
// the window tag, so that MON_BUSY and MON_DONE change where the counts land. The columns and the
// east half get the open flag and the tag, and the east half gets starts and snapshot requests as
// frames on a serial wire.
module nneq_monitor_window (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input  [5:0]  start_threshold,
  input         snapshot,
  input  [2:0]  snapshot_index,
  input  [23:0] words,
  input         fec_valid,
  output        open_flag,
  output        tag,
  output        column_enable,
  output        half_enable,
  output        count,
  output        clear,
  output        busy,
  output        done,
  output        started,
  output        capture,
  output        command
);

  // Frames reach the east half's decoder 10 edges after they are loaded, and the east half acts
  // on the next edge; the window's first take and both snapshots wait for that edge.
  localparam [3:0] LINK_DELAY = 4'd10;

  wire        take;
  wire        last;
  wire        landed;
  wire        clk_control;
  wire        clk_remaining;

  reg         window_tag;
  reg  [3:0]  delay;
  reg         delay_read;
  reg         open;
  reg         empty;
  reg  [23:0] remaining;
  reg         valid1;
  reg         last1;
  reg         tag1;
  reg         valid2;
  reg         last2;
  reg         tag2;
  reg         valid3;
  reg         last3;
  reg         tag3;
  reg         busy_flag;
  reg         done_flag;
  reg  [8:0]  frame;
  reg         count_flag;
  reg         clear_flag;

  // take and window pipeline
  assign take = open && fec_valid;
  assign last = (take && remaining == 24'd1) || empty;
  assign landed = tag3 == window_tag;

  nneq_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || start || snapshot || delay != 4'd0 || open || empty || valid1 || last1 || valid2
                || last2 || valid3 || last3 || frame != 9'd0 || count_flag || clear_flag),
    .scan_en   (scan_en),
    .clk_gated (clk_control)
  );

  always @(posedge clk_control) begin
    if (!rst_n) begin
      window_tag <= 1'b0;
      delay <= 4'd0;
      delay_read <= 1'b0;
      open <= 1'b0;
      empty <= 1'b0;
      valid1 <= 1'b0;
      last1 <= 1'b0;
      tag1 <= 1'b0;
      valid2 <= 1'b0;
      last2 <= 1'b0;
      tag2 <= 1'b0;
      valid3 <= 1'b0;
      last3 <= 1'b0;
      tag3 <= 1'b0;
      busy_flag <= 1'b0;
      done_flag <= 1'b0;
      frame <= 9'd0;
      count_flag <= 1'b0;
      clear_flag <= 1'b0;
    end else begin
      count_flag <= valid2 && tag2 == window_tag;
      clear_flag <= start;
      valid1 <= take;
      last1 <= last;
      tag1 <= window_tag;
      valid2 <= valid1;
      last2 <= last1;
      tag2 <= tag1;
      valid3 <= valid2;
      last3 <= last2;
      tag3 <= tag2;
      frame <= {1'b0, frame[8:1]};
      empty <= 1'b0;
      if (take && remaining == 24'd1)
        open <= 1'b0;
      if (delay != 4'd0)
        delay <= delay - 4'd1;

      // A start flips the tag, so that words of the window before it are dropped as they land.
      if (start) begin
        window_tag <= !window_tag;
        open <= 1'b0;
        busy_flag <= 1'b1;
        done_flag <= 1'b0;
        delay <= LINK_DELAY;
        delay_read <= 1'b0;
        frame <= {!window_tag, start_threshold, 1'b0, 1'b1};
      end else if (snapshot) begin
        delay <= LINK_DELAY;
        delay_read <= 1'b1;
        frame <= {1'b0, 3'd0, snapshot_index, 1'b1, 1'b1};
      end

      if (delay == 4'd1 && !delay_read) begin
        open <= words != 24'd0;
        empty <= words == 24'd0;
      end

      // The window's last word lands, unless a start on the same edge abandons the window.
      if (last3 && landed && !start) begin
        busy_flag <= 1'b0;
        done_flag <= 1'b1;
      end
    end
  end

  // words left in the window
  nneq_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (!rst_n || (delay == 4'd1 && !delay_read) || take),
    .scan_en   (scan_en),
    .clk_gated (clk_remaining)
  );

  always @(posedge clk_remaining) begin
    if (!rst_n)
      remaining <= 24'd0;
    else if (take)
      remaining <= remaining - 24'd1;
    else
      remaining <= words;
  end

  assign open_flag = open;
  assign tag = window_tag;
  assign column_enable = valid1;
  assign half_enable = valid2;
  // The totals' gate enables come from registers here, since their gates sit early on the tree.
  // A word counted on the edge after a start lands with the clear, which wins.
  assign count = count_flag;
  assign clear = clear_flag;
  assign busy = busy_flag;
  assign done = done_flag;
  assign started = delay == 4'd1 && !delay_read;
  assign capture = delay == 4'd1 && delay_read;
  assign command = frame[0];

endmodule
