// Top level of the equalizer.
// The sample stream runs in the compute clock domain through the align stage, the twelve tiles,
// the decision network and the FEC port. Configuration packets are parsed in the fabric clock
// domain and cross to the register block through a command FIFO, and responses come back
// through a response FIFO. Either reset clears both sides of both FIFOs through a request and
// acknowledge handshake, so that no side leaves reset before the other has seen it.
module nneq (
  input          clk,
  input          rst_n,
  input          fab_clk,
  input          fab_rst_n,
  input  [215:0] smp_data,
  input          smp_valid,
  output [431:0] fec_llr,
  output         fec_valid,
  input  [31:0]  cfg_in_tdata,
  input          cfg_in_tvalid,
  input          cfg_in_tlast,
  output         cfg_in_tready,
  output [31:0]  cfg_out_tdata,
  output         cfg_out_tvalid,
  output         cfg_out_tlast,
  input          cfg_out_tready,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  localparam [1:0] LINK_RUN = 2'b00;
  localparam [1:0] LINK_REQUEST = 2'b01;
  localparam [1:0] LINK_CLEAR = 2'b10;

  wire         compute_rst_n;
  wire         fabric_rst_n;
  reg  [5:0]   tile_rst_n;

  reg  [1:0]   compute_link;
  reg          compute_ack;
  reg          compute_settle;
  wire         compute_clear;
  wire         compute_hold;
  wire         fabric_request_seen;
  wire         fabric_ack_seen;
  reg  [1:0]   fabric_link;
  reg          fabric_ack;
  reg          fabric_settle;
  wire         fabric_clear;
  wire         fabric_hold;
  wire         compute_request_seen;
  wire         compute_ack_seen;

  wire         packet_end;
  wire         backlog_full;
  wire         cmd_push;
  wire [86:0]  cmd_push_data;
  wire         cmd_ready;
  wire         cmd_valid;
  wire [86:0]  cmd_data;
  wire         cmd_pop;
  wire         rsp_push;
  wire [97:0]  rsp_push_data;
  wire         rsp_ready;
  wire         rsp_valid;
  wire [97:0]  rsp_data;
  wire         rsp_pop;
  wire         regs_idle;

  wire         bank_active;
  wire         bank_live;
  wire         bank_active_east;
  wire         bank_live_east;
  wire [15:0]  wt_data;
  wire [5:0]   wt_addr;
  wire         wt_bank;
  wire         wt_we;
  wire [15:0]  west_wt_data;
  wire [5:0]   west_wt_addr;
  wire         west_wt_bank;
  wire         west_wt_we;
  wire [15:0]  east_wt_data;
  wire [5:0]   east_wt_addr;
  wire         east_wt_bank;
  wire         east_wt_we;
  wire         monitor_request;
  wire         monitor_write;
  wire [3:0]   monitor_address;
  wire [23:0]  monitor_write_data;
  wire         monitor_ack;
  wire [31:0]  monitor_read_data;
  wire         monitor_busy;
  wire         monitor_done;

  wire [647:0] win_data;
  wire         win_valid;
  wire         win_valid_east;
  wire         win_live;
  wire         win_bank;
  wire [95:0]  map_all;
  wire [95:0]  pre_map_all;
  wire [23:0]  dec_state_all;
  wire [431:0] llr_all;
  wire         out_valid;

  wire [1:0]   tile_scan_0;
  wire [1:0]   tile_scan_1;
  wire [1:0]   tile_scan_2;
  wire [1:0]   tile_scan_3;
  wire [1:0]   tile_scan_4;
  wire [1:0]   tile_scan_5;
  wire [1:0]   tile_scan_6;
  wire [1:0]   tile_scan_7;
  wire [1:0]   tile_scan_8;
  wire [1:0]   tile_scan_9;
  wire [1:0]   tile_scan_10;
  wire [1:0]   tile_scan_11;
  wire [1:0]   unused_scan;

  // reset synchronizers
  nneq_reset_sync u_compute_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_n       (compute_rst_n)
  );

  nneq_reset_sync u_fabric_reset (
    .clk         (fab_clk),
    .rst_async_n (fab_rst_n),
    .rst_n       (fabric_rst_n)
  );

  // tile resets, one register per column
  always @(posedge clk) begin
    tile_rst_n <= {6{compute_rst_n}};
  end

  // link handshake crossings
  nneq_sync u_compute_request_sync (
    .clk (fab_clk),
    .d   (compute_link[0]),
    .q   (compute_request_seen)
  );

  nneq_sync u_compute_ack_sync (
    .clk (fab_clk),
    .d   (compute_ack),
    .q   (compute_ack_seen)
  );

  nneq_sync u_fabric_request_sync (
    .clk (clk),
    .d   (fabric_link[0]),
    .q   (fabric_request_seen)
  );

  nneq_sync u_fabric_ack_sync (
    .clk (clk),
    .d   (fabric_ack),
    .q   (fabric_ack_seen)
  );

  // link handshake, compute side
  // Our own reset raises a request, held until the fabric side acknowledges. We clear our FIFO
  // pointers from the cycle the acknowledge is seen, so that they are zero by the edge that drops
  // the request, and keep them cleared until the acknowledge falls. A request from the fabric side
  // clears our pointers at once and is acknowledged once the register block is idle. The settle
  // flop holds the link one cycle longer, while the other side's zeroed pointers may still be
  // passing the synchronizers. The fabric side below is the same, but acknowledges at once.
  always @(posedge clk) begin
    if (!compute_rst_n)
      compute_link <= LINK_REQUEST;
    else if (compute_link == LINK_REQUEST && fabric_ack_seen)
      compute_link <= LINK_CLEAR;
    else if (compute_link == LINK_CLEAR && !fabric_ack_seen)
      compute_link <= LINK_RUN;
  end

  always @(posedge clk) begin
    compute_ack <= fabric_request_seen && regs_idle;
    compute_settle <= compute_ack;
  end

  assign compute_clear = (compute_link[0] && fabric_ack_seen) || compute_link[1]
                         || fabric_request_seen || compute_ack || compute_settle;
  assign compute_hold = !compute_rst_n || compute_link[0] || compute_clear;

  // link handshake, fabric side
  always @(posedge fab_clk) begin
    if (!fabric_rst_n)
      fabric_link <= LINK_REQUEST;
    else if (fabric_link == LINK_REQUEST && compute_ack_seen)
      fabric_link <= LINK_CLEAR;
    else if (fabric_link == LINK_CLEAR && !compute_ack_seen)
      fabric_link <= LINK_RUN;
  end

  always @(posedge fab_clk) begin
    fabric_ack <= compute_request_seen;
    fabric_settle <= fabric_ack;
  end

  assign fabric_clear = (fabric_link[0] && compute_ack_seen) || fabric_link[1]
                        || compute_request_seen || fabric_ack || fabric_settle;
  assign fabric_hold = !fabric_rst_n || fabric_link[0] || fabric_clear;

  // configuration path
  nneq_cfg_rx u_cfg_rx (
    .clk          (fab_clk),
    .rst_n        (fabric_rst_n),
    .hold         (fabric_hold),
    .backlog_full (backlog_full),
    .in_tdata     (cfg_in_tdata),
    .in_tvalid    (cfg_in_tvalid),
    .in_tlast     (cfg_in_tlast),
    .in_tready    (cfg_in_tready),
    .packet_end   (packet_end),
    .cmd_push     (cmd_push),
    .cmd_data     (cmd_push_data),
    .cmd_ready    (cmd_ready)
  );

  nneq_cdc_fifo #(
    .WIDTH (87)
  ) u_cmd_fifo (
    .wr_clk   (fab_clk),
    .wr_clear (fabric_clear),
    .wr_push  (cmd_push),
    .wr_data  (cmd_push_data),
    .wr_ready (cmd_ready),
    .rd_clk   (clk),
    .rd_clear (compute_clear),
    .rd_pop   (cmd_pop),
    .rd_data  (cmd_data),
    .rd_valid (cmd_valid),
    .scan_en  (scan_en)
  );

  nneq_regs u_regs (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .hold        (compute_hold),
    .scan_en     (scan_en),
    .idle        (regs_idle),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_pop     (cmd_pop),
    .rsp_ready   (rsp_ready),
    .rsp_push    (rsp_push),
    .rsp_data    (rsp_push_data),
    .bank_active (bank_active),
    .bank_live   (bank_live),
    .bank_active_east (bank_active_east),
    .bank_live_east   (bank_live_east),
    .wt_data     (wt_data),
    .wt_addr     (wt_addr),
    .wt_bank     (wt_bank),
    .wt_we       (wt_we),
    .monitor_request    (monitor_request),
    .monitor_write      (monitor_write),
    .monitor_address    (monitor_address),
    .monitor_write_data (monitor_write_data),
    .monitor_ack        (monitor_ack),
    .monitor_read_data  (monitor_read_data),
    .monitor_busy       (monitor_busy),
    .monitor_done       (monitor_done)
  );

  nneq_cdc_fifo #(
    .WIDTH (98)
  ) u_rsp_fifo (
    .wr_clk   (clk),
    .wr_clear (compute_clear),
    .wr_push  (rsp_push),
    .wr_data  (rsp_push_data),
    .wr_ready (rsp_ready),
    .rd_clk   (fab_clk),
    .rd_clear (fabric_clear),
    .rd_pop   (rsp_pop),
    .rd_data  (rsp_data),
    .rd_valid (rsp_valid),
    .scan_en  (scan_en)
  );

  nneq_cfg_tx u_cfg_tx (
    .clk          (fab_clk),
    .rst_n        (fabric_rst_n),
    .hold         (fabric_hold),
    .packet_end   (packet_end),
    .backlog_full (backlog_full),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_pop      (rsp_pop),
    .out_tdata    (cfg_out_tdata),
    .out_tvalid   (cfg_out_tvalid),
    .out_tlast    (cfg_out_tlast),
    .out_tready   (cfg_out_tready)
  );

  // stream
  nneq_align u_align (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .bank_active (bank_active),
    .bank_live   (bank_live),
    .win_data    (win_data),
    .win_valid   (win_valid),
    .win_valid_east (win_valid_east),
    .win_live    (win_live),
    .win_bank    (win_bank)
  );

  // weight beats, one register stage in each half of the spine
  // The loader stands beside the weight store in the west column. The west stage feeds the west
  // tiles and the east stage, which feeds the east tiles, so that no wire crosses more than half of
  // the spine in a cycle.
  nneq_weight_stage u_weight_west (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .wt_data_in (wt_data),
    .wt_addr_in (wt_addr),
    .wt_bank_in (wt_bank),
    .wt_we_in   (wt_we),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we)
  );

  nneq_weight_stage u_weight_east (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .wt_data_in (west_wt_data),
    .wt_addr_in (west_wt_addr),
    .wt_bank_in (west_wt_bank),
    .wt_we_in   (west_wt_we),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we)
  );

  // tiles, two per column
  nneq_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .win_data  (win_data[53:0]),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we),
    .map_out   (map_all[7:0]),
    .pre_map   (pre_map_all[7:0]),
    .dec_state (dec_state_all[1:0]),
    .llr_out   (llr_all[35:0]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_0[0], scan_in[2]}),
    .scan_out  (tile_scan_0)
  );

  nneq_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .win_data  (win_data[107:54]),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we),
    .map_out   (map_all[15:8]),
    .pre_map   (pre_map_all[15:8]),
    .dec_state (dec_state_all[3:2]),
    .llr_out   (llr_all[71:36]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_1[0], tile_scan_0[1]}),
    .scan_out  (tile_scan_1)
  );

  nneq_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .win_data  (win_data[161:108]),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we),
    .map_out   (map_all[23:16]),
    .pre_map   (pre_map_all[23:16]),
    .dec_state (dec_state_all[5:4]),
    .llr_out   (llr_all[107:72]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_2[0], scan_in[3]}),
    .scan_out  (tile_scan_2)
  );

  nneq_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .win_data  (win_data[215:162]),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we),
    .map_out   (map_all[31:24]),
    .pre_map   (pre_map_all[31:24]),
    .dec_state (dec_state_all[7:6]),
    .llr_out   (llr_all[143:108]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_3[0], tile_scan_2[1]}),
    .scan_out  (tile_scan_3)
  );

  nneq_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .win_data  (win_data[269:216]),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we),
    .map_out   (map_all[39:32]),
    .pre_map   (pre_map_all[39:32]),
    .dec_state (dec_state_all[9:8]),
    .llr_out   (llr_all[179:144]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_4[0], scan_in[4]}),
    .scan_out  (tile_scan_4)
  );

  nneq_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .win_data  (win_data[323:270]),
    .win_valid (win_valid),
    .win_live  (win_live),
    .win_bank  (win_bank),
    .wt_data   (west_wt_data),
    .wt_addr   (west_wt_addr),
    .wt_bank   (west_wt_bank),
    .wt_we     (west_wt_we),
    .map_out   (map_all[47:40]),
    .pre_map   (pre_map_all[47:40]),
    .dec_state (dec_state_all[11:10]),
    .llr_out   (llr_all[215:180]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_5[0], tile_scan_4[1]}),
    .scan_out  (tile_scan_5)
  );

  nneq_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .win_data  (win_data[377:324]),
    .win_valid (win_valid_east),
    .win_live  (bank_live_east),
    .win_bank  (bank_active_east),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we),
    .map_out   (map_all[55:48]),
    .pre_map   (pre_map_all[55:48]),
    .dec_state (dec_state_all[13:12]),
    .llr_out   (llr_all[251:216]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_6[0], scan_in[5]}),
    .scan_out  (tile_scan_6)
  );

  nneq_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .win_data  (win_data[431:378]),
    .win_valid (win_valid_east),
    .win_live  (bank_live_east),
    .win_bank  (bank_active_east),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we),
    .map_out   (map_all[63:56]),
    .pre_map   (pre_map_all[63:56]),
    .dec_state (dec_state_all[15:14]),
    .llr_out   (llr_all[287:252]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_7[0], tile_scan_6[1]}),
    .scan_out  (tile_scan_7)
  );

  nneq_tile u_tile8 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .win_data  (win_data[485:432]),
    .win_valid (win_valid_east),
    .win_live  (bank_live_east),
    .win_bank  (bank_active_east),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we),
    .map_out   (map_all[71:64]),
    .pre_map   (pre_map_all[71:64]),
    .dec_state (dec_state_all[17:16]),
    .llr_out   (llr_all[323:288]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_8[0], scan_in[6]}),
    .scan_out  (tile_scan_8)
  );

  nneq_tile u_tile9 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .win_data  (win_data[539:486]),
    .win_valid (win_valid_east),
    .win_live  (bank_live_east),
    .win_bank  (bank_active_east),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we),
    .map_out   (map_all[79:72]),
    .pre_map   (pre_map_all[79:72]),
    .dec_state (dec_state_all[19:18]),
    .llr_out   (llr_all[359:324]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_9[0], tile_scan_8[1]}),
    .scan_out  (tile_scan_9)
  );

  nneq_tile u_tile10 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .win_data  (win_data[593:540]),
    .win_valid (win_valid_east),
    .win_live  (bank_live_east),
    .win_bank  (bank_active_east),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we),
    .map_out   (map_all[87:80]),
    .pre_map   (pre_map_all[87:80]),
    .dec_state (dec_state_all[21:20]),
    .llr_out   (llr_all[395:360]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_10[0], scan_in[7]}),
    .scan_out  (tile_scan_10)
  );

  nneq_tile u_tile11 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .win_data  (win_data[647:594]),
    .win_valid (win_valid_east),
    .win_live  (bank_live_east),
    .win_bank  (bank_active_east),
    .wt_data   (east_wt_data),
    .wt_addr   (east_wt_addr),
    .wt_bank   (east_wt_bank),
    .wt_we     (east_wt_we),
    .map_out   (map_all[95:88]),
    .pre_map   (pre_map_all[95:88]),
    .dec_state (dec_state_all[23:22]),
    .llr_out   (llr_all[431:396]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_11[0], tile_scan_10[1]}),
    .scan_out  (tile_scan_11)
  );

  nneq_decide u_decide (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .win_valid     (win_valid),
    .win_live      (win_live),
    .map_all       (map_all),
    .pre_map_all   (pre_map_all),
    .dec_state_all (dec_state_all),
    .out_valid     (out_valid)
  );

  nneq_fec_out u_fec_out (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .llr_all   (llr_all),
    .out_valid (out_valid),
    .fec_llr   (fec_llr),
    .fec_valid (fec_valid)
  );

  nneq_monitor u_monitor (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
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

  // scan
  // Chains 0 and 1 of the top are stitched in layout.
  assign unused_scan = scan_in[1:0];
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = 1'b0;
  assign scan_out[2] = tile_scan_1[1];
  assign scan_out[3] = tile_scan_3[1];
  assign scan_out[4] = tile_scan_5[1];
  assign scan_out[5] = tile_scan_7[1];
  assign scan_out[6] = tile_scan_9[1];
  assign scan_out[7] = tile_scan_11[1];

endmodule
