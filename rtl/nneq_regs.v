// Register block in the compute clock domain.
// We pop one command at a time from the command FIFO, execute it on the registers, the weight
// store or the loader, and push one whole response into the response FIFO. While the reset
// handshake holds the link we pop nothing, but a command already taken is finished and its
// response dropped, and only when idle do we let the handshake go on.
module nneq_regs (
  input         clk,
  input         rst_n,
  input         hold,
  input         scan_en,
  output        idle,
  input         cmd_valid,
  input  [86:0] cmd_data,
  output        cmd_pop,
  input         rsp_ready,
  output        rsp_push,
  output [97:0] rsp_data,
  output reg    bank_active,
  output reg    bank_live,
  output reg    bank_active_east,
  output reg    bank_live_east,
  output [15:0] wt_data,
  output [5:0]  wt_addr,
  output        wt_bank,
  output        wt_we,
  output        monitor_request,
  output        monitor_write,
  output [3:0]  monitor_address,
  output [23:0] monitor_write_data,
  input         monitor_ack,
  input  [31:0] monitor_read_data,
  input         monitor_busy,
  input         monitor_done
);

`include "nneq_defs.vh"

  localparam [3:0] HIDDEN = `NNEQ_HIDDEN;
  localparam [31:0] ID = 32'h4E4E_4551;

  localparam IDLE = 3'd0;
  localparam EXEC = 3'd1;
  localparam READ = 3'd2;
  localparam LOAD = 3'd3;
  localparam REPLY = 3'd4;
  localparam MONITOR = 3'd5;

  localparam OP_REG_WRITE = 4'd1;
  localparam OP_REG_READ = 4'd2;
  localparam OP_MEM_WRITE = 4'd3;
  localparam OP_MEM_READ = 4'd4;
  localparam OP_LOAD = 4'd5;
  localparam OP_SWAP = 4'd6;

  reg  [2:0]  state;
  reg  [2:0]  status;
  reg  [3:0]  opcode;
  reg  [15:0] address;
  reg  [63:0] data;
  reg  [31:0] scratch;
  reg  [1:0]  loaded;
  reg  [2:0]  set0;
  reg  [2:0]  set1;
  wire        ok;
  wire        execute;
  wire [31:0] status_register;
  reg  [31:0] read_value;
  reg  [1:0]  count;
  reg         monitor_ready;
  wire        enable;
  wire        clk_command;
  wire        load_start;
  wire        swap;
  wire        load_done;
  wire        loader_read;
  wire [6:0]  loader_address;
  wire        store_access;
  wire        store_write;
  wire [63:0] store_data;

  assign ok = (status == 3'd0);
  assign execute = (state == EXEC) && ok;

  // sequence
  assign idle = (state == IDLE);
  assign cmd_pop = idle && cmd_valid && !hold;
  assign rsp_push = (state == REPLY);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (cmd_pop)
            state <= EXEC;
        EXEC:
          if (execute && opcode == OP_MEM_READ)
            state <= READ;
          else if (execute && opcode == OP_LOAD)
            state <= LOAD;
          else if (monitor_request)
            state <= MONITOR;
          else
            state <= REPLY;
        READ:
          state <= REPLY;
        LOAD:
          if (load_done)
            state <= REPLY;
        MONITOR:
          if (monitor_ready)
            state <= REPLY;
        // REPLY, and the unused codes. While the link is held the response FIFO is cleared and
        // refuses the push, so the response of a command finished under a fabric reset is dropped.
        default:
          if (hold || rsp_ready)
            state <= IDLE;
      endcase
    end
  end

  // command and data registers, gated
  assign enable = !rst_n || cmd_pop || (state == EXEC) || (state == READ) || (state == MONITOR && monitor_ready);

  nneq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (clk_command)
  );

  always @(posedge clk_command) begin
    if (cmd_pop) begin
      status <= cmd_data[86:84];
      opcode <= cmd_data[83:80];
      address <= cmd_data[79:64];
    end
  end

  always @(posedge clk_command) begin
    if (cmd_pop)
      data <= cmd_data[63:0];
    else if (execute && opcode == OP_REG_READ)
      data[31:0] <= read_value;
    else if (state == READ)
      data <= store_data;
    else if (state == MONITOR && monitor_ready && opcode == OP_REG_READ)
      data[31:0] <= monitor_read_data;
  end

  always @(posedge clk_command) begin
    if (!rst_n)
      scratch <= 32'd0;
    else if (execute && opcode == OP_REG_WRITE && address == 16'd2)
      scratch <= data[31:0];
  end

  // register reads
  assign status_register = {12'd0, HIDDEN, 2'd0, monitor_done, monitor_busy, 1'b0, set1, 1'b0, set0, 1'b0,
                            loaded, bank_active};

  always @(*) begin
    case (address[1:0])
      2'd0: read_value = ID;
      2'd1: read_value = status_register;
      default: read_value = scratch;
    endcase
  end

  // link monitor, registers 3 to 9
  // The address checks have passed, so any register access above SCRATCH is the monitor's.
  assign monitor_request = execute && (opcode == OP_REG_WRITE || opcode == OP_REG_READ) && address >= 16'd3;
  assign monitor_write = opcode == OP_REG_WRITE;
  assign monitor_address = address[3:0];
  assign monitor_write_data = data[23:0];

  // The monitor's acknowledge comes from mid-spine, so it is registered here before it steers
  // the state and the data register.
  always @(posedge clk) begin
    monitor_ready <= rst_n && state == MONITOR && monitor_ack;
  end

  // banks
  // The live bit is kept beside ACTIVE rather than decoded from it, so that both reach the tiles
  // from flops and change on the same edge. Both have a copy for the east tiles, so that each copy
  // drives only its own half of the spine's width within the cycle.
  assign swap = execute && (opcode == OP_SWAP);
  assign load_start = execute && (opcode == OP_LOAD);

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      bank_live <= 1'b0;
      bank_active_east <= 1'b0;
      bank_live_east <= 1'b0;
      loaded <= 2'b00;
      set0 <= 3'd0;
      set1 <= 3'd0;
    end else if (swap) begin
      bank_active <= !bank_active;
      bank_live <= bank_active ? loaded[0] : loaded[1];
      bank_active_east <= !bank_active;
      bank_live_east <= bank_active ? loaded[0] : loaded[1];
    end else if (load_start) begin
      if (bank_active)
        loaded[0] <= 1'b0;
      else
        loaded[1] <= 1'b0;
    end else if (state == LOAD && load_done) begin
      if (bank_active) begin
        loaded[0] <= 1'b1;
        set0 <= address[2:0];
      end else begin
        loaded[1] <= 1'b1;
        set1 <= address[2:0];
      end
    end
  end

  nneq_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (load_start),
    .set           (address[2:0]),
    .bank          (!bank_active),
    .swap          (swap),
    .store_read    (loader_read),
    .store_address (loader_address),
    .store_data    (store_data),
    .done          (load_done),
    .wt_data       (wt_data),
    .wt_addr       (wt_addr),
    .wt_bank       (wt_bank),
    .wt_we         (wt_we)
  );

  // weight store
  // Commands run one at a time, so the loader and a store access never meet on the port.
  assign store_write = execute && (opcode == OP_MEM_WRITE);
  assign store_access = store_write || (execute && opcode == OP_MEM_READ) || loader_read;

  nneq_weight_store u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (store_access),
    .write      (store_write),
    .address    (loader_read ? loader_address : address[6:0]),
    .write_data (data),
    .read_data  (store_data)
  );

  // response
  always @(*) begin
    if (!ok)
      count = 2'd1;
    else if (opcode == OP_REG_READ)
      count = 2'd2;
    else if (opcode == OP_MEM_READ)
      count = 2'd3;
    else
      count = 2'd1;
  end

  assign rsp_data = {count, data, opcode, 4'd0, 5'd0, status, address};

endmodule
