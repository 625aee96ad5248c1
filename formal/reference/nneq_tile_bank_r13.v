// Generated copy of release 1.3's rtl/nneq_tile_bank.v (commit 16bff97) by formal/make_reference.sh; modules renamed with _r13.
// The tile's two weight banks and the weights of each pipeline stage.
// Beats from the weight bus are registered once and then written into the bank that they name,
// each field of which runs on its own gated clock. Only the fields of the implemented hidden units
// are kept. A stage register beside the word takes the fields of the bank named by that word's
// tag, one edge before the stage that reads them, so no bank selection lies in a datapath
// stage. The three copies share these registers.
`include "nneq_defs.vh"

module nneq_tile_bank_r13 #(
  parameter HIDDEN = `NNEQ_HIDDEN
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,
  input      [15:0]          wt_data,
  input      [5:0]           wt_addr,
  input                      wt_bank,
  input                      wt_we,
  input                      w1_clk,
  input                      w1_tag,
  input                      b1_clk,
  input                      b1_tag,
  input                      shift_clk,
  input                      shift_tag,
  input                      w2_clk,
  input                      w2_tag,
  input                      b2_clk,
  input                      b2_tag,
  input                      dfe_clk,
  input                      dfe_tag,
  output reg [HIDDEN*28-1:0] w1,
  output reg [HIDDEN*8-1:0]  b1,
  output reg [3:0]           shift,
  output reg [HIDDEN*16-1:0] w2,
  output reg [31:0]          b2,
  output reg [167:0]         dfe_difference
);

  localparam W1_BITS = HIDDEN * 28;
  localparam B1_BITS = HIDDEN * 8;
  localparam W2_BITS = HIDDEN * 16;

  // weight bus register
  reg [15:0] beat_data;
  reg [5:0]  beat_addr;
  reg        beat_bank;
  reg        beat_valid;

  always @(posedge clk) begin
    beat_data <= wt_data;
    beat_addr <= wt_addr;
    beat_bank <= wt_bank;
  end

  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= wt_we;
  end

  // beat decode, shared by both banks
  // Unit h arrives in beats 4h (w1 of samples 0..3), 4h + 1 (w1 of samples 4..6), 4h + 2 (b1)
  // and 4h + 3 (w2 of the four logits). Beats 32 to 34 carry b2 and the shift, and beats 36
  // to 43 the feedback table, two entries each. Other beats are ignored.
  wire [HIDDEN-1:0] load_w1_low;
  wire [HIDDEN-1:0] load_w1_high;
  wire [HIDDEN-1:0] load_b1;
  wire [HIDDEN-1:0] load_w2;
  wire [7:0]        load_dfe;
  wire              load_b2_low  = beat_addr == 6'd32;
  wire              load_b2_high = beat_addr == 6'd33;
  wire              load_shift   = beat_addr == 6'd34;

  genvar unit;
  generate
    for (unit = 0; unit < HIDDEN; unit = unit + 1) begin : g_unit
      localparam [5:0] BEAT = 4 * unit;
      assign load_w1_low[unit]  = beat_addr == BEAT;
      assign load_w1_high[unit] = beat_addr == BEAT + 6'd1;
      assign load_b1[unit]      = beat_addr == BEAT + 6'd2;
      assign load_w2[unit]      = beat_addr == BEAT + 6'd3;
    end
  endgenerate

  genvar dfe_beat;
  generate
    for (dfe_beat = 0; dfe_beat < 8; dfe_beat = dfe_beat + 1) begin : g_dfe_beat
      localparam [5:0] BEAT = 36 + dfe_beat;
      assign load_dfe[dfe_beat] = beat_addr == BEAT;
    end
  endgenerate

  // bank registers
  // Every field of a bank has its own clock gate, which runs only for the beat that writes it,
  // so the bank registers need no hold multiplexers.
  wire [2*W1_BITS-1:0] w1_banks;
  wire [2*B1_BITS-1:0] b1_banks;
  wire [7:0]           shift_banks;
  wire [2*W2_BITS-1:0] w2_banks;
  wire [63:0]          b2_banks;
  wire [191:0]         dfe_banks;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      localparam [0:0] TAG = bank;
      wire write = beat_valid && beat_bank == TAG;
      reg [W1_BITS-1:0] w1_store;
      reg [B1_BITS-1:0] b1_store;
      reg [3:0]         shift_store;
      reg [W2_BITS-1:0] w2_store;
      reg [31:0]        b2_store;
      reg [95:0]        dfe_store;

      // fields of each hidden unit
      for (unit = 0; unit < HIDDEN; unit = unit + 1) begin : g_unit
        wire [3:0] field_clk;

        nneq_clock_gate u_w1_low_gate (
          .clk       (clk),
          .enable    (write && load_w1_low[unit]),
          .scan_en   (scan_en),
          .clk_gated (field_clk[0])
        );

        nneq_clock_gate u_w1_high_gate (
          .clk       (clk),
          .enable    (write && load_w1_high[unit]),
          .scan_en   (scan_en),
          .clk_gated (field_clk[1])
        );

        nneq_clock_gate u_b1_gate (
          .clk       (clk),
          .enable    (write && load_b1[unit]),
          .scan_en   (scan_en),
          .clk_gated (field_clk[2])
        );

        nneq_clock_gate u_w2_gate (
          .clk       (clk),
          .enable    (write && load_w2[unit]),
          .scan_en   (scan_en),
          .clk_gated (field_clk[3])
        );

        always @(posedge field_clk[0]) begin
          w1_store[28*unit +: 16] <= beat_data;
        end

        always @(posedge field_clk[1]) begin
          w1_store[28*unit+16 +: 12] <= beat_data[11:0];
        end

        always @(posedge field_clk[2]) begin
          b1_store[8*unit +: 8] <= beat_data[7:0];
        end

        always @(posedge field_clk[3]) begin
          w2_store[16*unit +: 16] <= beat_data;
        end
      end

      // output bias and shift
      wire [2:0] output_clk;

      nneq_clock_gate u_b2_low_gate (
        .clk       (clk),
        .enable    (write && load_b2_low),
        .scan_en   (scan_en),
        .clk_gated (output_clk[0])
      );

      nneq_clock_gate u_b2_high_gate (
        .clk       (clk),
        .enable    (write && load_b2_high),
        .scan_en   (scan_en),
        .clk_gated (output_clk[1])
      );

      nneq_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (write && load_shift),
        .scan_en   (scan_en),
        .clk_gated (output_clk[2])
      );

      always @(posedge output_clk[0]) begin
        b2_store[15:0] <= beat_data;
      end

      always @(posedge output_clk[1]) begin
        b2_store[31:16] <= beat_data;
      end

      always @(posedge output_clk[2]) begin
        shift_store <= beat_data[3:0];
      end

      // feedback table, two entries a beat
      for (dfe_beat = 0; dfe_beat < 8; dfe_beat = dfe_beat + 1) begin : g_dfe
        wire dfe_clk;

        nneq_clock_gate u_dfe_gate (
          .clk       (clk),
          .enable    (write && load_dfe[dfe_beat]),
          .scan_en   (scan_en),
          .clk_gated (dfe_clk)
        );

        always @(posedge dfe_clk) begin
          dfe_store[12*dfe_beat +: 6] <= beat_data[5:0];
          dfe_store[12*dfe_beat+6 +: 6] <= beat_data[13:8];
        end
      end

      assign w1_banks[W1_BITS*bank +: W1_BITS] = w1_store;
      assign b1_banks[B1_BITS*bank +: B1_BITS] = b1_store;
      assign shift_banks[4*bank +: 4]          = shift_store;
      assign w2_banks[W2_BITS*bank +: W2_BITS] = w2_store;
      assign b2_banks[32*bank +: 32]           = b2_store;
      assign dfe_banks[96*bank +: 96]          = dfe_store;
    end
  endgenerate

  // stage weights, by the tag of the word entering each stage
  always @(posedge w1_clk) begin
    w1 <= w1_tag ? w1_banks[W1_BITS +: W1_BITS] : w1_banks[0 +: W1_BITS];
  end

  always @(posedge b1_clk) begin
    b1 <= b1_tag ? b1_banks[B1_BITS +: B1_BITS] : b1_banks[0 +: B1_BITS];
  end

  always @(posedge shift_clk) begin
    shift <= shift_tag ? shift_banks[7:4] : shift_banks[3:0];
  end

  always @(posedge w2_clk) begin
    w2 <= w2_tag ? w2_banks[W2_BITS +: W2_BITS] : w2_banks[0 +: W2_BITS];
  end

  always @(posedge b2_clk) begin
    b2 <= b2_tag ? b2_banks[63:32] : b2_banks[31:0];
  end

  // feedback differences dfe[p][i] - dfe[p][j], pairs 01, 02, 03, 12, 13, 23
  // The hypothesis stage compares logits through these, so we take them out of that stage.
  wire [95:0] dfe = dfe_tag ? dfe_banks[191:96] : dfe_banks[95:0];
  reg  [167:0] dfe_difference_next;
  reg  [6:0] dfe0;
  reg  [6:0] dfe1;
  reg  [6:0] dfe2;
  reg  [6:0] dfe3;

  always @* begin : feedback_differences
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      dfe0 = {dfe[24*p+5], dfe[24*p +: 6]};
      dfe1 = {dfe[24*p+11], dfe[24*p+6 +: 6]};
      dfe2 = {dfe[24*p+17], dfe[24*p+12 +: 6]};
      dfe3 = {dfe[24*p+23], dfe[24*p+18 +: 6]};
      dfe_difference_next[42*p +: 7] = dfe0 - dfe1;
      dfe_difference_next[42*p+7 +: 7] = dfe0 - dfe2;
      dfe_difference_next[42*p+14 +: 7] = dfe0 - dfe3;
      dfe_difference_next[42*p+21 +: 7] = dfe1 - dfe2;
      dfe_difference_next[42*p+28 +: 7] = dfe1 - dfe3;
      dfe_difference_next[42*p+35 +: 7] = dfe2 - dfe3;
    end
  end

  always @(posedge dfe_clk) begin
    dfe_difference <= dfe_difference_next;
  end

endmodule
