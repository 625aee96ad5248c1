// The link monitor's counts against wide shadow sums, for every command and FEC sequence from a
// compute reset. The register block drives the monitor as in the top, with its loader and weight
// store cut out. Functional mode: scan_en is 0.
module monitor_count (
  input          clk,
  input          rst_n,
  input          hold,
  input          cmd_valid,
  input  [86:0]  cmd_data,
  input          rsp_ready,
  input  [431:0] fec_llr,
  input          fec_valid
);

  localparam [2:0] MONITOR = 3'd5;

  wire        idle;
  wire        cmd_pop;
  wire        rsp_push;
  wire [97:0] rsp_data;
  wire        bank_active;
  wire        bank_live;
  wire        bank_active_east;
  wire        bank_live_east;
  wire [15:0] wt_data;
  wire [5:0]  wt_addr;
  wire        wt_bank;
  wire        wt_we;
  wire        monitor_request;
  wire        monitor_write;
  wire [3:0]  monitor_address;
  wire [23:0] monitor_write_data;
  wire        monitor_ack;
  wire [31:0] monitor_read_data;
  wire        monitor_busy;
  wire        monitor_done;

  nneq_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .hold               (hold),
    .scan_en            (1'b0),
    .idle               (idle),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_pop            (cmd_pop),
    .rsp_ready          (rsp_ready),
    .rsp_push           (rsp_push),
    .rsp_data           (rsp_data),
    .bank_active        (bank_active),
    .bank_live          (bank_live),
    .bank_active_east   (bank_active_east),
    .bank_live_east     (bank_live_east),
    .wt_data            (wt_data),
    .wt_addr            (wt_addr),
    .wt_bank            (wt_bank),
    .wt_we              (wt_we),
    .monitor_request    (monitor_request),
    .monitor_write      (monitor_write),
    .monitor_address    (monitor_address),
    .monitor_write_data (monitor_write_data),
    .monitor_ack        (monitor_ack),
    .monitor_read_data  (monitor_read_data),
    .monitor_busy       (monitor_busy),
    .monitor_done       (monitor_done)
  );

  nneq_monitor u_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fec_llr         (fec_llr),
    .fec_valid       (fec_valid),
    .request         (monitor_request),
    .request_write   (monitor_write),
    .request_address (monitor_address),
    .write_data      (monitor_write_data),
    .ack             (monitor_ack),
    .read_data       (monitor_read_data),
    .busy            (monitor_busy),
    .done            (monitor_done)
  );

  // from reset
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen)
      assume (!rst_n);
  end

  // window
  wire        take = u_monitor.u_window.take;
  wire        started = u_monitor.started;
  wire [3:0]  delay = u_monitor.u_window.delay;
  wire        start_delay = delay != 4'd0 && !u_monitor.u_window.delay_read;
  wire        snapshot_delay = delay != 4'd0 && u_monitor.u_window.delay_read;
  wire        window_tag = u_monitor.u_window.window_tag;
  wire        east_tag = u_monitor.u_east.window_tag;
  wire [23:0] remaining = u_monitor.u_window.remaining;
  wire        open = u_monitor.u_window.open;
  wire [2:0]  valid = {u_monitor.u_window.valid3, u_monitor.u_window.valid2, u_monitor.u_window.valid1};
  wire [2:0]  tags = {u_monitor.u_window.tag3, u_monitor.u_window.tag2, u_monitor.u_window.tag1};
  wire [2:0]  east_valid = {u_monitor.u_east.valid3, u_monitor.u_east.valid2, u_monitor.u_east.valid1};
  wire [2:0]  east_tags = {u_monitor.u_east.tag3, u_monitor.u_east.tag2, u_monitor.u_east.tag1};
  wire        count_flag = u_monitor.u_window.count_flag;
  wire        clear_flag = u_monitor.u_window.clear_flag;

  // The window's length and the words taken since it opened. A start does not clear them: the
  // east half counts the last window's words until its own clear, on the edge the window opens.
  reg  [23:0] length;
  reg  [25:0] taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      length <= 24'd0;
      taken <= 26'd0;
    end else if (started) begin
      length <= u_monitor.words;
      taken <= 26'd0;
    end else if (take) begin
      taken <= taken + 26'd1;
    end
  end

  // words counted by each half since its clear, and each total's shadow
  reg  [25:0]  west_counted;
  reg  [25:0]  east_counted;
  reg  [159:0] west_shadow;
  reg  [159:0] east_shadow;
  integer      kind;

  always @(posedge clk) begin
    if (!rst_n || u_monitor.west_clear) begin
      west_counted <= 26'd0;
      west_shadow <= 160'd0;
    end else if (u_monitor.west_count) begin
      west_counted <= west_counted + 26'd1;
      for (kind = 0; kind < 5; kind = kind + 1)
        west_shadow[32 * kind +: 32] <= west_shadow[32 * kind +: 32]
                                        + {27'd0, u_monitor.u_west_half.half_sums[5 * kind +: 5]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || u_monitor.east_clear) begin
      east_counted <= 26'd0;
      east_shadow <= 160'd0;
    end else if (u_monitor.east_count) begin
      east_counted <= east_counted + 26'd1;
      for (kind = 0; kind < 5; kind = kind + 1)
        east_shadow[32 * kind +: 32] <= east_shadow[32 * kind +: 32]
                                        + {27'd0, u_monitor.u_east_half.half_sums[5 * kind +: 5]};
    end
  end

  // count read: both halves' totals as the snapshot took them, and their wide sum
  wire        capture = u_monitor.capture;
  wire [4:0]  read_bits = u_monitor.u_west.bits;
  wire [4:0]  done_bits = 5'd30 - read_bits;
  wire        serial_idle = !u_monitor.u_west.capture_late && read_bits == 5'd0;
  reg  [28:0] west_read;
  reg  [28:0] east_read;
  reg         reading;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (capture) begin
      reading <= 1'b1;
      west_read <= u_monitor.u_west_half.selected;
      east_read <= u_monitor.u_east_half.selected;
    end else if (u_regs.monitor_ready) begin
      reading <= 1'b0;
    end
  end

  wire [30:0] read_sum = {2'd0, west_read} + {2'd0, east_read};
  wire [30:0] done_mask = (31'd1 << done_bits) - 31'd1;
  wire [30:0] done_sum = ({2'd0, west_read} & done_mask) + ({2'd0, east_read} & done_mask);
  wire [29:0] west_left = {1'b0, west_read} >> done_bits;
  wire [29:0] east_left = {1'b0, east_read} >> done_bits;
  wire [4:0]  half_bits = done_bits <= 5'd28 ? 5'd28 - done_bits : 5'd0;

  // register block and monitor phases
  wire [7:0] phases = {u_regs.monitor_ready, u_monitor.u_west.ack_flag, u_monitor.u_west.bits != 5'd0,
                       u_monitor.u_west.capture_late, snapshot_delay, u_monitor.u_west.snapshot_flag, start_delay,
                       u_monitor.u_west.start_flag};
  wire [8:0] start_frame = {window_tag, u_monitor.u_west.threshold_value, 1'b0, 1'b1};
  wire [8:0] snapshot_frame = {4'd0, u_monitor.u_west.snapshot_number, 1'b1, 1'b1};
  wire [17:0] frames = {u_monitor.u_window.frame, u_monitor.u_east.frame};

  wire [1:0] west_flight = {1'b0, valid[0] && tags[0] == window_tag} + {1'b0, valid[1] && tags[1] == window_tag}
                           + {1'b0, count_flag};
  wire [1:0] east_flight = {1'b0, east_valid[0] && east_tags[0] == east_tag}
                           + {1'b0, east_valid[1] && east_tags[1] == east_tag}
                           + {1'b0, east_valid[2] && east_tags[2] == east_tag};

`ifdef SUMS
  // column sums against a wide count of their flags, and half sums against a wide sum of the
  // column sums they took
  wire [89:0]  held_sums = {u_monitor.u_slice5.sums_held, u_monitor.u_slice4.sums_held, u_monitor.u_slice3.sums_held,
                            u_monitor.u_slice2.sums_held, u_monitor.u_slice1.sums_held, u_monitor.u_slice0.sums_held};
  wire [89:0]  column_sums = {u_monitor.u_slice5.column_sums, u_monitor.u_slice4.column_sums,
                              u_monitor.u_slice3.column_sums, u_monitor.u_slice2.column_sums,
                              u_monitor.u_slice1.column_sums, u_monitor.u_slice0.column_sums};
  wire [179:0] flags = {u_monitor.u_slice5.flags, u_monitor.u_slice4.flags, u_monitor.u_slice3.flags,
                        u_monitor.u_slice2.flags, u_monitor.u_slice1.flags, u_monitor.u_slice0.flags};
  wire [49:0]  half_sums = {u_monitor.u_east_half.half_sums, u_monitor.u_west_half.half_sums};
  reg  [79:0]  half_shadow;
  reg  [1:0]   half_loaded = 2'b00;
  integer      half;
  integer      column;
  integer      symbol;
  reg  [7:0]   flag_count;

  function automatic [7:0] half_sum(input [44:0] sums, input integer kind);
    half_sum = {5'd0, sums[3 * kind +: 3]} + {5'd0, sums[15 + 3 * kind +: 3]} + {5'd0, sums[30 + 3 * kind +: 3]};
  endfunction

  always @(posedge clk) begin
    if (u_monitor.west_half_enable) begin
      half_loaded[0] <= 1'b1;
      for (kind = 0; kind < 5; kind = kind + 1)
        half_shadow[8 * kind +: 8] <= half_sum(held_sums[44:0], kind);
    end
    if (u_monitor.east_half_enable) begin
      half_loaded[1] <= 1'b1;
      for (kind = 0; kind < 5; kind = kind + 1)
        half_shadow[40 + 8 * kind +: 8] <= half_sum(held_sums[89:45], kind);
    end
  end

  always @* begin
    for (column = 0; column < 6; column = column + 1)
      for (kind = 0; kind < 5; kind = kind + 1) begin
        flag_count = 8'd0;
        for (symbol = 0; symbol < 6; symbol = symbol + 1)
          flag_count = flag_count + {7'd0, flags[30 * column + 5 * symbol + kind]};
        assert ({5'd0, column_sums[15 * column + 3 * kind +: 3]} == flag_count);
      end
    for (half = 0; half < 2; half = half + 1)
      for (kind = 0; kind < 5; kind = kind + 1)
        if (half_loaded[half])
          assert ({3'd0, half_sums[25 * half + 5 * kind +: 5]} == half_shadow[40 * half + 8 * kind +: 8]);
  end
`else
  always @* begin
    if (reset_seen) begin
      // sequencing: one monitor access at a time, with each of its phases in turn
      assert ((phases & (phases - 8'd1)) == 8'd0);
      assert (phases == 8'd0 || u_regs.state == MONITOR);
      assert (delay <= 4'd10);
      assert (start_delay || snapshot_delay || frames == 18'd0);
      assert (!start_delay || frames == {9'd0, start_frame} << (delay - 4'd1));
      assert (!snapshot_delay || frames == {9'd0, snapshot_frame} << (delay - 4'd1));
      assert ((east_tag == window_tag) == !start_delay);

      // pipelines: the east copy follows the window's, and a start's delay drains both
      assert (east_valid == valid);
      assert ((tags & valid) == (east_tags & valid));
      assert (!valid[0] || (tags[0] == window_tag) == !start_delay);
      assert (!valid[1] || (tags[1] == window_tag) == !start_delay);
      assert (!valid[2] || (tags[2] == window_tag) == !start_delay);
      assert (!start_delay || delay > 4'd9 || !valid[0]);
      assert (!start_delay || delay > 4'd8 || !valid[1]);
      assert (!start_delay || delay > 4'd7 || !valid[2]);
      assert (!count_flag || valid[2]);
      assert ((start_delay && delay == 4'd10) || count_flag == (valid[2] && tags[2] == window_tag));
      assert (clear_flag == (start_delay && delay == 4'd10));

      // window counter: in range while open, and never taken from 0
      assert (!start_delay || !open);
      assert (!open || (remaining != 24'd0 && taken + {2'd0, remaining} == {2'd0, length}));
      assert (taken <= {2'd0, length});
      assert (!take || remaining != 24'd0);

      // words counted by each half, at most the window's
      assert (west_counted <= taken);
      assert (east_counted <= taken);
      assert (clear_flag || {1'b0, west_counted} + {25'd0, west_flight} <= {1'b0, taken});
      assert (!start_delay || clear_flag || west_counted == 26'd0);
      assert ({1'b0, east_counted} + {25'd0, east_flight} <= {1'b0, taken});

      // count reads: the two snapshots leave on the same edge with the same index, and the
      // serial sum keeps every bit of the two totals
      assert (capture == u_monitor.east_snapshot);
      assert (!(u_monitor.u_west.snapshot_flag || snapshot_delay)
              || u_monitor.u_west.count_index == u_monitor.u_west.snapshot_number);
      assert (!capture || u_monitor.east_index == u_monitor.west_index);
      assert (!reading || !serial_idle || u_monitor.u_west.ack_flag || u_regs.monitor_ready);
      assert (serial_idle || reading);
      assert (read_bits <= 5'd30);
      assert (!serial_idle || (u_monitor.u_west_half.bits == 5'd0 && u_monitor.u_west_half.snapshot_bits == 29'd0
                               && u_monitor.u_east_half.bits == 5'd0 && u_monitor.u_east_half.snapshot_bits == 29'd0
                               && !u_monitor.u_relay.held && !u_monitor.u_west.west_late));
      assert (!u_monitor.u_west.capture_late
              || (read_bits == 5'd0 && u_monitor.u_west_half.bits == 5'd29 && u_monitor.u_east_half.bits == 5'd29
                  && u_monitor.u_west_half.snapshot_bits == west_read
                  && u_monitor.u_east_half.snapshot_bits == east_read));
      assert (read_bits == 5'd0
              || (u_monitor.u_west_half.bits == half_bits && u_monitor.u_east_half.bits == half_bits
                  && {1'b0, u_monitor.u_west_half.snapshot_bits} == west_left >> 1
                  && {1'b0, u_monitor.u_east_half.snapshot_bits} == east_left >> 1
                  && u_monitor.u_west.west_late == west_left[0] && u_monitor.u_relay.held == east_left[0]
                  && {u_monitor.u_west.carry, u_monitor.u_west.result} >> (5'd30 - done_bits) == done_sum));
      assert (!reading || !(u_monitor.u_west.ack_flag || u_regs.monitor_ready)
              || {1'b0, u_monitor.u_west.result} == read_sum);
      assert (!reading || !u_regs.monitor_ready || monitor_read_data == {1'b0, read_sum});

      // Each total against its shadow. A half sum has five bits, so a total grows by less than 32
      // for each word counted.
      for (kind = 0; kind < 5; kind = kind + 1) begin
        assert ({3'd0, u_monitor.u_west_half.totals[29 * kind +: 29]} == west_shadow[32 * kind +: 32]);
        assert ({3'd0, u_monitor.u_east_half.totals[29 * kind +: 29]} == east_shadow[32 * kind +: 32]);
        assert (west_shadow[32 * kind +: 32] <= {1'b0, west_counted, 5'd0});
        assert (east_shadow[32 * kind +: 32] <= {1'b0, east_counted, 5'd0});
      end
    end
  end
`endif

endmodule
