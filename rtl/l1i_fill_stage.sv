// Fill port, two-beat staging and the window register of the decode command
//
// Beat 0 and beat 1 of a line are staged, and the complete line is issued to the slices in the cycle
// after its beat 1, together with bytes 0..7 of the beat on the port in that cycle when it is beat 0
// of the sequential successor. Staging therefore never waits, and a new line may follow back to back.
// The window register also takes a line read back by the store path while the fill port is idle.

module l1i_fill_stage
  import l1i_pkg::*;
(
  input  logic                                   clk,
  // fill_ready takes rst_n as an asynchronous clear so that it falls with the reset pin
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                   rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                   scan_mode,

  input  logic                                   fill_valid,
  output logic                                   fill_ready,
  input  logic                                   fill_beat,
  input  logic [4*SLICE_BYTES*8-1:0]             fill_data,
  input  logic [SLOT_W-1:0]                      fill_slot,
  input  logic [ADDR_W-1:0]                      fill_line_addr,
  input  logic [1:0]                             fill_mode,

  input  logic                                   line_allowed,

  output logic                                   issue_valid,
  output logic                                   issue_next_valid,
  output logic [ADDR_W-1:0]                      issue_addr,
  output logic [SLOT_W-1:0]                      issue_slot,
  output logic [1:0]                             issue_mode,

  output logic                                   staged_valid,
  output logic                                   staged_wait,
  output logic [SLOT_W-1:0]                      staged_slot,
  output logic [ADDR_W-1:0]                      staged_addr,

  input  logic                                   line_load,
  input  logic [LINE_BYTES*8-1:0]                line_data,

  output logic [SLICES-1:0][2*SLICE_BYTES*8-1:0] dec_window
);

  localparam int BEAT_W = 4 * SLICE_BYTES * 8;

  // Port handshake
  logic accept;
  logic accept_beat0;
  logic accept_beat1;
  logic started;
  logic wait_beat1;
  logic line_full;
  logic wait_beat1_next;
  logic line_full_next;

  assign accept = fill_valid & fill_ready;
  assign accept_beat0 = accept & ~fill_beat;
  assign accept_beat1 = accept & fill_beat & wait_beat1;

  assign wait_beat1_next = accept_beat0 | (wait_beat1 & ~accept_beat1);
  assign line_full_next = accept_beat1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      wait_beat1 <= 1'b0;
      line_full <= 1'b0;
    end else begin
      started <= 1'b1;
      wait_beat1 <= wait_beat1_next;
      line_full <= line_full_next;
    end
  end

  // Ready stays high between the beats of a line, so only a new line can be refused. The beat flag
  // arrives late, so it only picks between two prepared values.
  logic ready_beat0;
  logic ready_beat1;

  assign ready_beat0 = started & (line_allowed | accept | wait_beat1);
  assign ready_beat1 = started & (line_allowed | (~accept & wait_beat1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= fill_beat ? ready_beat1 : ready_beat0;
    end
  end

  // Staging registers on gated clocks
  logic gated_clk_beat0;
  logic gated_clk_beat1;
  logic gated_clk_window;
  logic window_load;

  // The beat registers load the bus in every cycle in which their beat can be accepted, and the
  // handshake decides which load is kept. fill_valid and fill_beat arrive 690 ps into the cycle, too
  // late for a gate enable, since the gate's clock pin is ahead of its registers by its own subtree
  // (7 to 11 ps short at global route, top-16).
  logic load_beat0;
  logic load_beat1;

  assign load_beat0 = fill_ready & ~wait_beat1;
  assign load_beat1 = wait_beat1;

  l1i_clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      (load_beat0),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_beat0)
  );

  l1i_clock_gate u_gate_beat1 (
    .clk         (clk),
    .enable      (load_beat1),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_beat1)
  );

  l1i_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_window)
  );

  logic [BEAT_W-1:0] beat0_data;
  logic [BEAT_W-1:0] beat1_data;
  logic [ADDR_W-1:0] line_addr;
  logic [ADDR_W-1:0] successor_addr;
  logic [SLOT_W-1:0] line_slot;
  logic [1:0]        line_mode;

  always_ff @(posedge gated_clk_beat0) begin
    beat0_data <= fill_data;
    line_addr <= fill_line_addr;
    line_slot <= fill_slot;
    line_mode <= fill_mode;
  end

  always_ff @(posedge gated_clk_beat1) begin
    beat1_data <= fill_data;
  end

  // The successor address is ready one cycle after beat 0, before the earliest compare
  always_ff @(posedge clk) begin
    successor_addr <= line_addr + 1'b1;
  end

  // Line issue and successor pairing. The pairing flag follows the issue by one cycle, in step with
  // the decode command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_next_valid <= 1'b0;
    end else begin
      issue_next_valid <= line_full & accept_beat0
                        & (fill_line_addr == successor_addr) & (fill_mode == line_mode);
    end
  end

  assign issue_valid = line_full;
  assign issue_addr = line_addr;
  assign issue_slot = line_slot;
  assign issue_mode = line_mode;

  assign staged_valid = wait_beat1 | line_full;
  assign staged_wait = wait_beat1;
  assign staged_slot = line_slot;
  assign staged_addr = line_addr;

  // Window register: line bytes 0..63 and the successor's bytes 0..7
  logic [LINE_BYTES*8-1:0]  window_line;
  logic [SLICE_BYTES*8-1:0] window_next;

  assign window_load = line_full | line_load;

  always_ff @(posedge gated_clk_window) begin
    window_line <= line_full ? {beat1_data, beat0_data} : line_data;
    window_next <= fill_data[SLICE_BYTES*8-1:0];
  end

  // The successor's bytes are loaded whatever the port carries, so the late fill_beat selects no
  // window register. Bytes of an unpaired or idle bus are zeroed at slice 7's input under the pairing
  // flag, which is registered in the same edge and is clear for a line from the store path. Next-valid
  // already hides them in hardware, but unknown bytes reach marks and parity in four-state simulation.
  logic [SLICE_BYTES*8-1:0] window_paired;

  assign window_paired = window_next & {SLICE_BYTES*8{issue_next_valid}};

  // Slice k sees bytes 8k..8k+15
  logic [LINE_BYTES*8+SLICE_BYTES*8-1:0] window_all;

  assign window_all = {window_paired, window_line};

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      dec_window[k] = window_all[k*SLICE_BYTES*8 +: 2*SLICE_BYTES*8];
    end
  end

endmodule
