// Link monitor control, east of mid-spine. We decode the frames from the window (a start with
// THRESHOLD and the window tag, or a snapshot of one count), run the east half's valid and tag
// pipeline from the window's open flag and tag, and have the east half take a snapshot.
module nneq_monitor_east (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         command,
  input         fec_valid,
  input         open,
  input         tag,
  output [5:0]  start_threshold,
  output        column_enable,
  output        half_enable,
  output        count,
  output        clear,
  output [2:0]  index,
  output        snapshot
);

  wire        take;
  wire        frame_seen;
  wire        start;
  wire        clk_receive;
  wire        clk_window;
  wire        clk_pipeline;

  reg  [8:0]  frame;
  reg         window_tag;
  reg         valid1;
  reg         tag1;
  reg         valid2;
  reg         tag2;
  reg         valid3;
  reg         tag3;

  assign take = open && fec_valid;

  // frames
  assign frame_seen = frame[0];
  assign start = frame_seen && !frame[1];
  assign snapshot = frame_seen && frame[1];

  nneq_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (!rst_n || command || frame != 9'd0),
    .scan_en   (scan_en),
    .clk_gated (clk_receive)
  );

  always @(posedge clk_receive) begin
    if (!rst_n || frame_seen)
      frame <= 9'd0;
    else
      frame <= {command, frame[8:1]};
  end

  // window tag
  nneq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (!rst_n || start),
    .scan_en   (scan_en),
    .clk_gated (clk_window)
  );

  always @(posedge clk_window) begin
    if (!rst_n)
      window_tag <= 1'b0;
    else
      window_tag <= frame[8];
  end

  // valid and tag pipeline
  nneq_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (!rst_n || take || valid1 || valid2 || valid3),
    .scan_en   (scan_en),
    .clk_gated (clk_pipeline)
  );

  always @(posedge clk_pipeline) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      tag1 <= 1'b0;
      valid2 <= 1'b0;
      tag2 <= 1'b0;
      valid3 <= 1'b0;
      tag3 <= 1'b0;
    end else begin
      valid1 <= take;
      tag1 <= tag;
      valid2 <= valid1;
      tag2 <= tag1;
      valid3 <= valid2;
      tag3 <= tag2;
    end
  end

  assign start_threshold = frame[7:2];
  assign column_enable = valid1;
  assign half_enable = valid2;
  assign count = valid3 && tag3 == window_tag;
  assign clear = start;
  assign index = frame[4:2];

endmodule
