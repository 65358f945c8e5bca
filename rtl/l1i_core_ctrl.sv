// Core side of the register block
//
// Control levels and the flush request arrive from fabric_clk through synchronizers. A snapshot
// request copies the six event counters and the last parity error into holding registers and
// raises the acknowledge, which stays up, with the held values stable, until the request falls.

module l1i_core_ctrl
  import l1i_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                predecode_disable,
  input  logic                                parity_disable,
  output logic                                predecode_enable,
  output logic                                parity_enable,

  input  logic                                flush_req_fabric,
  output logic                                flush_req,

  input  logic                                snapshot_req,
  output logic                                snapshot_ack,
  output logic [COUNTERS-1:0][COUNTER_W-1:0]  snapshot_counts,
  output parity_info_t                        snapshot_parity_info,

  output logic                                core_in_reset,

  input  logic                                event_line_filled,
  input  logic                                event_second_pass,
  input  logic                                event_repredecode,
  input  logic                                event_fetch,
  input  logic                                event_parity_error,
  input  logic [SLOT_W-1:0]                   event_parity_slot,
  input  logic [2:0]                          event_parity_slice,
  input  logic                                event_carry_hit
);

  // Levels from the fabric side
  logic [1:0] disable_level;
  logic       snapshot_level;

  l1i_sync #(
    .WIDTH (2)
  ) u_sync_ctrl (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({parity_disable, predecode_disable}),
    .q     (disable_level)
  );

  assign predecode_enable = ~disable_level[0];
  assign parity_enable = ~disable_level[1];

  l1i_sync u_sync_flush (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_req_fabric),
    .q     (flush_req)
  );

  l1i_sync u_sync_snapshot (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (snapshot_level)
  );

  // Reset indication for the fabric side
  always_ff @(posedge clk) begin
    core_in_reset <= ~rst_n;
  end

  // Event counters
  // The pulses are registered first because some arrive late in their cycle, so a count and the
  // last parity error follow their event one cycle later.
  logic [COUNTERS-1:0]                events;
  logic [SLOT_W-1:0]                  parity_slot;
  logic [2:0]                         parity_slice;
  logic [COUNTERS-1:0][COUNTER_W-1:0] counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[EVENT_LINE_FILLED] <= event_line_filled;
      events[EVENT_SECOND_PASS] <= event_second_pass;
      events[EVENT_REPREDECODE] <= event_repredecode;
      events[EVENT_FETCH] <= event_fetch;
      events[EVENT_PARITY_ERROR] <= event_parity_error;
      events[EVENT_CARRY_HIT] <= event_carry_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (event_parity_error) begin
      parity_slot <= event_parity_slot;
      parity_slice <= event_parity_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (events[i]) begin
          counts[i] <= counts[i] + 1'b1;
        end
      end
    end
  end

  // Last parity error
  parity_info_t parity_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_info <= '0;
    end else if (events[EVENT_PARITY_ERROR]) begin
      parity_info.valid <= 1'b1;
      parity_info.slot <= parity_slot;
      parity_info.slice <= parity_slice;
    end
  end

  // Snapshot handshake
  // The acknowledge is the request delayed by one cycle, so its rising edge is where the values are
  // taken, and it falls once the fabric side has withdrawn the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_level;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_level & ~snapshot_ack) begin
      snapshot_counts <= counts;
      snapshot_parity_info <= parity_info;
    end
  end

endmodule
