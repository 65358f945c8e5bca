// AHB-Lite register block on fabric_clk
//
// Every access completes with zero wait states, except a non-word access or a CMD write while the
// core is in reset, which gets the two-cycle ERROR response. Read data is registered at the end of
// the address phase, so a write in the data phase is forwarded to a read that follows it. Control
// bits leave as levels, and the flush and snapshot commands as level requests that stay up until
// the synchronized acknowledge is seen.

module l1i_regs
  import l1i_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Word accesses only, so the low address bits, SEQ against NONSEQ and write data above the
  // command bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hresp,

  output logic                                predecode_disable,
  output logic                                parity_disable,
  output logic                                flush_req,
  input  logic                                flush_ack,
  output logic                                snapshot_req,
  input  logic                                snapshot_ack,
  input  logic                                core_in_reset,
  input  logic [COUNTERS-1:0][COUNTER_W-1:0]  snapshot_counts,
  input  parity_info_t                        snapshot_parity_info
);

  localparam logic [31:0] ID_VALUE = 32'h4C31_4901;

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CTRL = 10'h001;
  localparam logic [9:0] INDEX_CMD = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_COUNTS = 10'h004;
  localparam logic [9:0] INDEX_PARITY_INFO = INDEX_COUNTS + 10'(COUNTERS);

  localparam int FLUSH = 0;
  localparam int SNAPSHOT = 1;

  // Core side levels
  logic [1:0] ack;
  logic       core_reset_seen;

  l1i_sync #(
    .WIDTH (2)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({snapshot_ack, flush_ack}),
    .q     (ack)
  );

  l1i_sync u_sync_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // Address phase
  logic [9:0] index;
  logic       transfer;
  logic       word;
  logic       error_start;

  assign index = ahb_haddr[11:2];
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_hsize == 3'b010;
  assign error_start = transfer & (~word | (ahb_hwrite & (index == INDEX_CMD) & core_reset_seen));

  logic write_ctrl;
  logic write_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl <= 1'b0;
      write_cmd <= 1'b0;
    end else begin
      write_ctrl <= transfer & ahb_hwrite & word & (index == INDEX_CTRL);
      write_cmd <= transfer & ahb_hwrite & ~error_start & (index == INDEX_CMD);
    end
  end

  // Response: the first ERROR cycle holds hreadyout low, the second raises it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= ~error_start;
      ahb_hresp <= error_start | ~ahb_hreadyout;
    end
  end

  // Control register, stored inverted so that a synchronizer in reset reads as enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predecode_disable <= 1'b0;
      parity_disable <= 1'b0;
    end else if (write_ctrl) begin
      predecode_disable <= ~ahb_hwdata[0];
      parity_disable <= ~ahb_hwdata[1];
    end
  end

  // Flush and snapshot handshakes
  // A command written while its handshake is still busy is kept pending and starts a new
  // handshake once the acknowledge has fallen, so that no write is merged with one that the core
  // may already have served.
  logic [1:0] request;
  logic [1:0] pending;
  logic [1:0] command_set;
  logic [1:0] start;

  assign command_set = {2{write_cmd}} & ahb_hwdata[1:0];
  assign start = (pending | command_set) & ~request & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 2'b00;
      pending <= 2'b00;
    end else begin
      request <= start | (request & ~ack);
      pending <= (pending | command_set) & ~start;
    end
  end

  assign flush_req = request[FLUSH];
  assign snapshot_req = request[SNAPSHOT];

  // Snapshot copy, taken while the core holds its values behind the acknowledge
  logic [COUNTERS-1:0][COUNTER_W-1:0] counts;
  parity_info_t                       parity_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
      parity_info <= '0;
    end else if (request[SNAPSHOT] & ack[SNAPSHOT]) begin
      counts <= snapshot_counts;
      parity_info <= snapshot_parity_info;
    end
  end

  // Read data, with the CTRL or CMD write of the current data phase forwarded
  logic [1:0] control;
  logic [1:0] command;
  logic [1:0] busy;
  logic [31:0] read_data;

  assign control = write_ctrl ? ahb_hwdata[1:0] : {~parity_disable, ~predecode_disable};
  assign command = request | pending | command_set;
  assign busy = command | ack;

  always_comb begin
    read_data = '0;
    if (index == INDEX_ID) begin
      read_data = ID_VALUE;
    end
    if (index == INDEX_CTRL) begin
      read_data[1:0] = control;
    end
    if (index == INDEX_CMD) begin
      read_data[1:0] = command;
    end
    if (index == INDEX_STATUS) begin
      read_data[2:0] = {busy, core_reset_seen};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (index == INDEX_COUNTS + 10'(i)) begin
        read_data = counts[i];
      end
    end
    if (index == INDEX_PARITY_INFO) begin
      read_data[31] = parity_info.valid;
      read_data[11:3] = parity_info.slot;
      read_data[2:0] = parity_info.slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
