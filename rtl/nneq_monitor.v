// Link monitor: counts, over a window of live words, the symbol levels and the low-margin symbols
// that the FEC port carries. Each half of the spine counts its own 18 symbols on its own side of
// mid-spine; only the window's open flag, the tag, a serial command wire and a serial snapshot wire
// cross it, beside the FEC port's valid bit. The east snapshot's wire passes a register on its way
// to the west column.
module nneq_monitor (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [431:0] fec_llr,
  input          fec_valid,
  input          request,
  input          request_write,
  input  [3:0]   request_address,
  input  [23:0]  write_data,
  output         ack,
  output [31:0]  read_data,
  output         busy,
  output         done
);

  wire        open;
  wire        tag;
  wire        command;
  wire        east_data;
  wire        east_relayed;
  wire [5:0]  west_threshold;
  wire [5:0]  east_threshold;
  wire [5:0]  east_start_threshold;
  wire        west_column_enable;
  wire        east_column_enable;
  wire        west_half_enable;
  wire        east_half_enable;
  wire        west_count;
  wire        east_count;
  wire        east_clear;
  wire        west_clear;
  wire [2:0]  west_index;
  wire [2:0]  east_index;
  wire        west_data;
  wire        east_snapshot;
  wire [89:0] column_sums;
  wire        start;
  wire        snapshot;
  wire [2:0]  snapshot_index;
  wire [23:0] words;
  wire        started;
  wire [5:0]  start_threshold;
  wire        capture;

  nneq_monitor_west u_west (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .write_data      (write_data),
    .ack             (ack),
    .read_data       (read_data),
    .start           (start),
    .snapshot        (snapshot),
    .snapshot_index  (snapshot_index),
    .threshold       (start_threshold),
    .words           (words),
    .index           (west_index),
    .started         (started),
    .capture         (capture),
    .west_data       (west_data),
    .east_data       (east_relayed)
  );

  nneq_monitor_relay u_relay (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .in      (east_data),
    .out     (east_relayed)
  );

  nneq_monitor_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .start_threshold (start_threshold),
    .snapshot        (snapshot),
    .snapshot_index  (snapshot_index),
    .words           (words),
    .fec_valid       (fec_valid),
    .open_flag       (open),
    .tag             (tag),
    .column_enable   (west_column_enable),
    .half_enable     (west_half_enable),
    .count           (west_count),
    .clear           (west_clear),
    .busy            (busy),
    .done            (done),
    .started         (started),
    .capture         (capture),
    .command         (command)
  );

  nneq_monitor_east u_east (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .command       (command),
    .fec_valid     (fec_valid),
    .open          (open),
    .tag           (tag),
    .start_threshold (east_start_threshold),
    .column_enable (east_column_enable),
    .half_enable   (east_half_enable),
    .count         (east_count),
    .clear         (east_clear),
    .index         (east_index),
    .snapshot      (east_snapshot)
  );

  // columns 0 to 2 west of mid-spine, 3 to 5 east
  nneq_monitor_slice u_slice0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .llr        (fec_llr[71:0]),
    .fec_valid  (fec_valid),
    .open       (open),
    .threshold  (west_threshold),
    .sum_enable (west_column_enable),
    .sums       (column_sums[14:0])
  );

  nneq_monitor_slice u_slice1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .llr        (fec_llr[143:72]),
    .fec_valid  (fec_valid),
    .open       (open),
    .threshold  (west_threshold),
    .sum_enable (west_column_enable),
    .sums       (column_sums[29:15])
  );

  nneq_monitor_slice u_slice2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .llr        (fec_llr[215:144]),
    .fec_valid  (fec_valid),
    .open       (open),
    .threshold  (west_threshold),
    .sum_enable (west_column_enable),
    .sums       (column_sums[44:30])
  );

  nneq_monitor_slice u_slice3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .llr        (fec_llr[287:216]),
    .fec_valid  (fec_valid),
    .open       (open),
    .threshold  (east_threshold),
    .sum_enable (east_column_enable),
    .sums       (column_sums[59:45])
  );

  nneq_monitor_slice u_slice4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .llr        (fec_llr[359:288]),
    .fec_valid  (fec_valid),
    .open       (open),
    .threshold  (east_threshold),
    .sum_enable (east_column_enable),
    .sums       (column_sums[74:60])
  );

  nneq_monitor_slice u_slice5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .llr        (fec_llr[431:360]),
    .fec_valid  (fec_valid),
    .open       (open),
    .threshold  (east_threshold),
    .sum_enable (east_column_enable),
    .sums       (column_sums[89:75])
  );

  nneq_monitor_half u_west_half (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .column_sums (column_sums[44:0]),
    .sum_enable  (west_half_enable),
    .count       (west_count),
    .clear       (west_clear),
    .index       (west_index),
    .threshold_in (start_threshold),
    .threshold   (west_threshold),
    .snapshot    (capture),
    .serial      (west_data)
  );

  nneq_monitor_half u_east_half (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .column_sums (column_sums[89:45]),
    .sum_enable  (east_half_enable),
    .count       (east_count),
    .clear       (east_clear),
    .index       (east_index),
    .threshold_in (east_start_threshold),
    .threshold   (east_threshold),
    .snapshot    (east_snapshot),
    .serial      (east_data)
  );

endmodule
