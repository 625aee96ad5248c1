// Configuration packet parser in the fabric clock domain.
// We take one packet at a time, keep its header and first two data beats, and count its beats up
// to the last one. Opcode, length and address are then checked in that order, and the packet goes
// into the command FIFO as one command, either good or an error token carrying its status code.
// A packet whose header came before a compute reset and whose last beat comes after it is cut, so
// its remaining beats are dropped and it goes into the FIFO as a RESET token.
module nneq_cfg_rx (
  input         clk,
  input         rst_n,
  input         hold,
  input         backlog_full,
  input  [31:0] in_tdata,
  input         in_tvalid,
  input         in_tlast,
  output        in_tready,
  output        packet_end,
  output        cmd_push,
  output [86:0] cmd_data,
  input         cmd_ready
);

  localparam HEADER = 2'd0;
  localparam BODY = 2'd1;
  localparam PUSH = 2'd2;

  localparam OP_REG_WRITE = 4'd1;
  localparam OP_REG_READ = 4'd2;
  localparam OP_MEM_WRITE = 4'd3;
  localparam OP_MEM_READ = 4'd4;
  localparam OP_LOAD = 4'd5;
  localparam OP_SWAP = 4'd6;

  localparam ST_OK = 3'd0;
  localparam ST_BAD_OPCODE = 3'd1;
  localparam ST_BAD_LENGTH = 3'd2;
  localparam ST_BAD_ADDRESS = 3'd3;
  localparam ST_RESET = 3'd4;

  reg  [1:0]  state;
  reg  [3:0]  opcode;
  reg  [15:0] address;
  reg  [63:0] data;
  reg  [1:0]  beats;
  reg         cut;
  reg         known;
  reg  [1:0]  expected;
  reg         address_ok;
  reg  [2:0]  status;
  wire        take;

  // input handshake
  assign in_tready = !hold && (state == BODY || (state == HEADER && !backlog_full));
  assign take = in_tvalid && in_tready;
  assign packet_end = take && in_tlast;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER:
          if (take)
            state <= in_tlast ? PUSH : BODY;
        BODY:
          if (packet_end)
            state <= PUSH;
        default:
          if (hold || cmd_ready)
            state <= HEADER;
      endcase
    end
  end

  // packet fields
  // Data beats past the second are counted but not kept. The count saturates at three, which is
  // already too long for every opcode.
  always @(posedge clk) begin
    if (state == HEADER && take) begin
      opcode <= in_tdata[31:28];
      address <= in_tdata[15:0];
      beats <= 2'd0;
    end else if (state == BODY && take) begin
      if (beats == 2'd0)
        data[31:0] <= in_tdata;
      if (beats == 2'd1)
        data[63:32] <= in_tdata;
      if (beats != 2'd3)
        beats <= beats + 2'd1;
    end
  end

  // cut by a compute reset
  always @(posedge clk) begin
    if (state == HEADER)
      cut <= 1'b0;
    else if (state == BODY && hold)
      cut <= 1'b1;
  end

  // checks
  always @(*) begin
    known = 1'b1;
    expected = 2'd0;
    address_ok = 1'b1;
    case (opcode)
      OP_REG_WRITE: begin
        expected = 2'd1;
        address_ok = (address >= 16'd2 && address <= 16'd4);
      end
      OP_REG_READ:
        address_ok = (address <= 16'd9);
      OP_MEM_WRITE: begin
        expected = 2'd2;
        address_ok = (address <= 16'd127);
      end
      OP_MEM_READ:
        address_ok = (address <= 16'd127);
      OP_LOAD:
        address_ok = (address <= 16'd7);
      OP_SWAP:
        address_ok = 1'b1;
      default:
        known = 1'b0;
    endcase
  end

  always @(*) begin
    if (cut)
      status = ST_RESET;
    else if (!known)
      status = ST_BAD_OPCODE;
    else if (beats != expected)
      status = ST_BAD_LENGTH;
    else if (!address_ok)
      status = ST_BAD_ADDRESS;
    else
      status = ST_OK;
  end

  // command out
  // A held link keeps the command FIFO cleared, which refuses the push, so a packet completed
  // under a compute reset is dropped here and answered from the sender's count. A reset-error
  // token carries opcode and address 0, as its response does.
  assign cmd_push = (state == PUSH);
  assign cmd_data = {status, cut ? 4'd0 : opcode, cut ? 16'd0 : address, data};

endmodule
